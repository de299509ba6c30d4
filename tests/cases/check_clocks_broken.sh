#!/bin/sh
# The clock tree check must fail on a copy of a database in which one clock buffer's output is disconnected, and
# on the routed database when its parasitics are missing.
set -e
database=${1:-build/tgen/final.odb}
spef=${2:-build/tgen/final.spef}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
passed=0
failed=0

cat > "$work/cut.tcl" <<TCL
read_db $database
foreach inst [[ord::get_db_block] getInsts] {
  set output [\$inst findITerm Y]
  if {![string match BUF* [[\$inst getMaster] getName]] || \$output eq "NULL" || [\$output getNet] eq "NULL"} {
    continue
  }
  set flops 0
  foreach iterm [[\$output getNet] getITerms] {
    if {[[\$iterm getMTerm] getName] eq "CLK" && [string match SDFH* [[[\$iterm getInst] getMaster] getName]]} {
      incr flops
    }
  }
  if {\$flops > 0} {
    puts "disconnected [\$inst getName], which clocks \$flops flops"
    \$output disconnect
    break
  }
}
write_db $work/cut.odb
TCL
if ! openroad -exit -no_init "$work/cut.tcl" > "$work/cut.log" 2>&1; then
  tail -5 "$work/cut.log"
  echo "0 passed, 1 failed"
  exit 1
fi
grep disconnected "$work/cut.log"

if sh scripts/check_clocks.sh "$work/cut.odb" "$spef" "$work/cut" > "$work/cut_check.log" 2>&1; then
  echo "the clock tree check passed a disconnected clock buffer"
  failed=$((failed + 1))
elif grep -q "^FAIL: .* clock pins have no clock arrival" "$work/cut_check.log"; then
  grep "^FAIL" "$work/cut_check.log"
  passed=$((passed + 1))
else
  echo "the clock tree check failed, but not on the unclocked pins:"
  grep FAIL "$work/cut_check.log" || tail -5 "$work/cut_check.log"
  failed=$((failed + 1))
fi

if sh scripts/check_clocks.sh "$database" "$work/missing.spef" "$work/missing" > "$work/missing_check.log" 2>&1; then
  echo "the clock tree check passed without parasitics"
  failed=$((failed + 1))
elif grep -q "^FAIL: no clock tree report .* no file $work/missing.spef" "$work/missing_check.log"; then
  grep "^FAIL" "$work/missing_check.log"
  passed=$((passed + 1))
else
  echo "the clock tree check failed, but not on the missing parasitics:"
  tail -5 "$work/missing_check.log"
  failed=$((failed + 1))
fi
echo "$passed passed, $failed failed"
test "$failed" -eq 0
