#!/bin/sh
# scripts/hold_correlation.py must join the small pair of tables here, and stop on a slack it cannot read, on two
# tables without a common endpoint and on a table without one of the classes.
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

if [ "$failed" -eq 0 ]; then
  echo "pass: hold_correlation.py joins the good pair and stops on the three bad inputs"
fi
exit "$failed"
