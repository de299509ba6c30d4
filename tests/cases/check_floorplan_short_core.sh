#!/bin/sh
# The floorplan check must fail on a copy of the placed database whose core is cut to 70% of its height, which
# raises the starting utilization to about 74% and the aspect ratio to about 2.1.
set -e
placed=${1:-build/tgen/7_scan_stitch.odb}
floorplan=${2:-build/tgen/4_taps.odb}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

cat > "$work/cut.tcl" <<TCL
read_db $placed
set block [ord::get_db_block]
set core [\$block getCoreArea]
set rect [odb::Rect]
\$rect init [\$core xMin] [\$core yMin] [\$core xMax] [expr {[\$core yMin] + ([\$core dy] * 7) / 10}]
\$block setCoreArea \$rect
write_db $work/cut.odb
TCL
if ! openroad -exit -no_init "$work/cut.tcl" > "$work/cut.log" 2>&1; then
  tail -5 "$work/cut.log"
  echo "0 passed, 1 failed"
  exit 1
fi

if PLACED="$work/cut.odb" FLOORPLAN="$floorplan" openroad -exit -no_init scripts/check_floorplan.tcl \
    > "$work/check.log" 2>&1; then
  echo "the floorplan check passed a core cut to 70% of its height"
  echo "0 passed, 1 failed"
  exit 1
fi
if ! grep -q "FAIL: starting utilization" "$work/check.log" || ! grep -q "FAIL: core .* aspect ratio" "$work/check.log"; then
  echo "the floorplan check failed, but not on both the utilization and the aspect ratio:"
  grep FAIL "$work/check.log" || tail -5 "$work/check.log"
  echo "0 passed, 1 failed"
  exit 1
fi
grep "FAIL" "$work/check.log"
echo "1 passed, 0 failed"
