#!/bin/sh
# The floorplan check must fail on a copy of the placed database in which one spare cluster lost its NAND, another
# spare gate lost dont_touch and a spare flop was moved under a clock gate.
set -e
placed=${1:-build/tgen/7_scan_stitch.odb}
floorplan=${2:-build/tgen/4_taps.odb}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

cat > "$work/spoil.tcl" <<TCL
read_db $placed
set block [ord::get_db_block]
set nand [\$block findInst spare_0_nand]
\$nand setDoNotTouch 0
[\$block findNet spare_0_low] setDoNotTouch 0
[\$block findNet spare_0_high] setDoNotTouch 0
odb::dbInst_destroy \$nand
[\$block findInst spare_1_xor] setDoNotTouch 0
foreach inst [\$block getInsts] {
  if {[string match ICG* [[\$inst getMaster] getName]]} {
    set gated [[\$inst findITerm GCLK] getNet]
    break
  }
}
set clock [[\$block findInst spare_2_flop] findITerm CLK]
\$clock disconnect
\$clock connect \$gated
write_db $work/spoiled.odb
TCL
if ! openroad -exit -no_init "$work/spoil.tcl" > "$work/spoil.log" 2>&1; then
  tail -5 "$work/spoil.log"
  echo "0 passed, 1 failed"
  exit 1
fi

if PLACED="$work/spoiled.odb" FLOORPLAN="$floorplan" openroad -exit -no_init scripts/check_floorplan.tcl \
    > "$work/check.log" 2>&1; then
  echo "the floorplan check passed spoiled spare cells"
  echo "0 passed, 1 failed"
  exit 1
fi
missed=0
for message in "every spare cluster holds the planned cells spare_0_nand" "spare gates and ties are dont_touch spare_1_xor" \
    "spare flops clocked from the free clk tree spare_2_flop"; do
  if ! grep -q "FAIL: $message" "$work/check.log"; then
    echo "no failure: $message"
    missed=1
  fi
done
if [ $missed -ne 0 ]; then
  grep FAIL "$work/check.log" || tail -5 "$work/check.log"
  echo "0 passed, 1 failed"
  exit 1
fi
grep "FAIL" "$work/check.log"
echo "1 passed, 0 failed"
