#!/bin/sh
# The metal-only stage's cell table comparison must find no difference between a database and itself, and exactly
# one after a filler of a copy moves by its own width.
# Usage: meco_cell_table_moved.sh DATABASE
set -u
database=${1:?usage: meco_cell_table_moved.sh DATABASE}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

cat > "$work/moved.tcl" <<TCL
source flow/meco_common.tcl
set start_db [odb::dbDatabase_create]
odb::read_db \$start_db $database
set db [odb::dbDatabase_create]
odb::read_db \$db $database
set start [[\$start_db getChip] getBlock]
set block [[\$db getChip] getBlock]
puts "same [llength [cell_table_differences \$start \$block]]"
foreach inst [\$block getInsts] {
  if {[[\$inst getMaster] isFiller]} {
    lassign [\$inst getLocation] x y
    \$inst setLocation [expr {\$x + [[\$inst getMaster] getWidth]}] \$y
    break
  }
}
puts "moved [llength [cell_table_differences \$start \$block]]"
TCL
output=$(openroad -exit -no_init -threads 1 "$work/moved.tcl" 2>&1)
same=$(echo "$output" | sed -n 's/^same //p')
moved=$(echo "$output" | sed -n 's/^moved //p')
if [ "$same" = 0 ] && [ "$moved" = 1 ]; then
  echo "pass: the cell table comparison finds 0 differences unchanged and 1 after a moved filler"
  exit 0
fi
echo "FAIL: cell table differences unchanged '$same', after a moved filler '$moved'"
echo "$output" | tail -5
exit 1
