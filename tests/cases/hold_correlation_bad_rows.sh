#!/bin/sh
# scripts/hold_correlation.py must join the small pair of tables here, alone and with a second database whose port
# registers had a margin of their own, and stop on a slack it cannot read, on two tables without a common endpoint,
# on a table without one of the classes, on pairs and margins that do not match and on a margin of an unknown class.
set -u
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
failed=0
estimated=tests/cases/hold_correlation_estimated.tsv
routed=tests/cases/hold_correlation_routed.tsv

if ! python3 scripts/hold_correlation.py "$estimated" "$routed" --margin 15 > "$work/table.txt"; then
  echo "FAIL: the good pair was refused"
  failed=1
elif ! grep -q "^functional .* 1 .* 43\.0 .* 43\.0$" "$work/table.txt"; then
  echo "FAIL: the functional row lacks its routed miss or its margin"
  cat "$work/table.txt"
  failed=1
fi

sed 's/\t4\.60\t/\tn\/a\t/' "$routed" > "$work/unparsed.tsv"
if python3 scripts/hold_correlation.py "$estimated" "$work/unparsed.tsv" --margin 15; then
  echo "FAIL: a slack of n/a was accepted"
  failed=1
fi

sed 's/^chain_a\./chain_b./; s/^entry/row/; s/^bank/group/; s/^rx_data/tx_data/; s/^counter/timer/' "$routed" \
  > "$work/disjoint.tsv"
if python3 scripts/hold_correlation.py "$work/disjoint.tsv" "$routed" --margin 15; then
  echo "FAIL: two tables without a common endpoint were accepted"
  failed=1
fi

grep -v port_register "$routed" > "$work/no_class.tsv"
if python3 scripts/hold_correlation.py "$estimated" "$work/no_class.tsv" --margin 15; then
  echo "FAIL: a table without port registers was accepted"
  failed=1
fi

# a second database whose port register estimate lies above the base window but inside its own class's
sed 's/\t15\.10\t/\t37.10\t/' "$estimated" > "$work/second.tsv"
if ! python3 scripts/hold_correlation.py "$estimated" "$routed" "$work/second.tsv" "$routed" --margin 15 \
     --margin 15,port_register=20 > "$work/union.txt"; then
  echo "FAIL: two good pairs were refused"
  failed=1
elif ! awk '$1 == "port_register" && $2 == 2 && $9 == "32.5" {found = 1} END {exit !found}' "$work/union.txt"; then
  echo "FAIL: the port register row of two databases lacks the second one's fall"
  cat "$work/union.txt"
  failed=1
fi
if ! python3 scripts/hold_correlation.py "$estimated" "$routed" "$work/second.tsv" "$routed" --margin 15 \
     --margin 15 > "$work/base.txt"; then
  echo "FAIL: two good pairs with base margins were refused"
  failed=1
elif ! awk '$1 == "port_register" && $2 == 2 && $9 == "10.5" {found = 1} END {exit !found}' "$work/base.txt"; then
  echo "FAIL: a port register beyond the base window set the margin"
  cat "$work/base.txt"
  failed=1
fi

if python3 scripts/hold_correlation.py "$estimated" "$routed" "$work/second.tsv" "$routed" --margin 15; then
  echo "FAIL: two pairs with one margin were accepted"
  failed=1
fi

if python3 scripts/hold_correlation.py "$estimated" "$routed" "$work/second.tsv" --margin 15 --margin 15; then
  echo "FAIL: three tables were accepted"
  failed=1
fi

if python3 scripts/hold_correlation.py "$estimated" "$routed" --margin 15,port_registers=20; then
  echo "FAIL: a margin of an unknown class was accepted"
  failed=1
fi

if [ "$failed" -eq 0 ]; then
  echo "pass: hold_correlation.py joins the good pair and two databases, and stops on the six bad inputs"
fi
exit "$failed"
