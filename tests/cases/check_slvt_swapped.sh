#!/bin/sh
# The SLVT check must fail on a copy of a database in which enough standard cells are swapped to their SLVT
# twins to bring the share to about 35%.
set -e
database=${1:-build/tgen/final.odb}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

cat > "$work/swap.tcl" <<TCL
read_db $database
set db [ord::get_db]
set block [ord::get_db_block]
set cells 0
set slvt 0
foreach inst [\$block getInsts] {
  set master [\$inst getMaster]
  if {![\$master isBlock] && [\$master getType] eq "CORE"} {
    incr cells
    if {[string match *_SL [\$master getName]]} {
      incr slvt
    }
  }
}
set wanted [expr {int(0.35 * \$cells) - \$slvt}]
set swapped 0
foreach inst [\$block getInsts] {
  if {\$swapped >= \$wanted} {
    break
  }
  set master [\$inst getMaster]
  if {[\$master isBlock] || [\$master getType] ne "CORE" || ![regexp {^(.*_ASAP7_75t_)(L|R)\$} [\$master getName] -> stem]} {
    continue
  }
  set twin [\$db findMaster \${stem}SL]
  if {\$twin ne "NULL" && [\$inst swapMaster \$twin]} {
    incr swapped
  }
}
puts "swapped \$swapped of \$cells cells to slvt"
write_db $work/swapped.odb
TCL
if ! openroad -exit -no_init "$work/swap.tcl" > "$work/swap.log" 2>&1; then
  tail -5 "$work/swap.log"
  echo "0 passed, 1 failed"
  exit 1
fi
grep swapped "$work/swap.log"

if DATABASE="$work/swapped.odb" REPORT="$work/slvt.txt" openroad -exit -no_init scripts/check_slvt.tcl \
    > "$work/check.log" 2>&1; then
  echo "the slvt check passed a database with too many slvt cells"
  cat "$work/check.log"
  echo "0 passed, 1 failed"
  exit 1
fi
if ! grep -q "^FAIL: slvt .* (at most 28.0%)" "$work/check.log"; then
  echo "the slvt check failed, but not on the share:"
  tail -5 "$work/check.log"
  echo "0 passed, 1 failed"
  exit 1
fi
grep "^FAIL" "$work/check.log"
echo "1 passed, 0 failed"
