read_db $::env(DATABASE)
set block [ord::get_db_block]

set rows {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_(\w+)$} [$inst getName] -> cluster role]} {
    continue
  }
  lassign [$inst getLocation] x y
  lappend rows [list $cluster $role [[$inst getMaster] getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
if {![llength $rows]} {
  error "no spare cells in $::env(DATABASE)"
}

set out [open $::env(LIST) w]
if {[info exists ::env(LEVEL)] && $::env(LEVEL) eq "tgen_fast"} {
  set source "(make fast-spare-list) from [file tail $::env(DATABASE)] of the 1 GHz grade's database"
} else {
  set source "(make spare-list) from [file tail $::env(DATABASE)] of the frozen database"
}
puts $out "# written by scripts/spare_list.tcl $source"
puts $out "cluster,role,cell,x_um,y_um"
foreach row [lsort -integer -index 0 [lsort -index 1 $rows]] {
  puts $out [join [lmap value $row {expr {[string is double -strict $value] && [string first . $value] >= 0 ? [format %.3f $value] : $value}}] ,]
}
close $out
puts "spare list: [llength $rows] cells in $::env(LIST)"
