source flow/common.tcl

foreach name {GROUPS_DB GROUPS_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "endpoint groups: $name is not set"
  }
}
set database $::env(GROUPS_DB)
if {![file readable $database]} {
  error "endpoint groups: cannot read $database"
}
set slack_max [expr {[info exists ::env(GROUPS_SLACK_MAX)] ? $::env(GROUPS_SLACK_MAX) : 100}]
set worst_count [expr {[info exists ::env(GROUPS_WORST)] ? $::env(GROUPS_WORST) : 3}]

read_design $database
estimate_parasitics -placement
set_case_analysis 0 [get_ports scan_en]
set period [expr {[get_property [get_clocks clk] period]}]

# a register group is the endpoint's instance path with bit and entry indices folded, down to the register's name;
# macros, clock gates and output ports keep their own class
proc endpoint_group {pin} {
  if {[get_property $pin is_port]} {
    regsub {\[[0-9]+\]$} [get_full_name $pin] {} port
    return "port $port"
  }
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  regsub -all {\[[0-9]+\]} [get_full_name $cell] {[*]} name
  regsub {\$_[A-Z_]+_$} $name {} name
  if {[string match fakeram* $master]} {
    return "macro [lindex [split $name .] end-1] [get_property $pin lib_pin_name]"
  }
  if {[string match ICG* $master]} {
    return "gate [join [lrange [split $name .] 0 end-1] .]"
  }
  return "register $name"
}

set paths [find_timing_paths -path_delay max -slack_max $slack_max -group_path_count 1000000 -endpoint_path_count 1]
set groups [dict create]
foreach path $paths {
  set endpoint [get_property $path endpoint]
  set slack [get_property $path slack]
  set group [endpoint_group $endpoint]
  dict lappend groups $group [list $slack $path]
}

# groups by worst slack, each with its endpoint count below 0 and below 5% of the period
set rows {}
dict for {group entries} $groups {
  set entries [lsort -real -index 0 $entries]
  set negative 0
  set near 0
  foreach entry $entries {
    if {[lindex $entry 0] < 0} {
      incr negative
    }
    if {[lindex $entry 0] < 0.05 * $period} {
      incr near
    }
  }
  lappend rows [list [lindex $entries 0 0] $group [llength $entries] $negative $near $entries]
}
set rows [lsort -real -index 0 $rows]

set file [open $::env(GROUPS_OUT) w]
puts $file [format "# %s at SS, scan_en 0, placement parasitics; clk %.0f ps; endpoints within %s ps of failing" \
  $database $period $slack_max]
puts $file [format "%-9s %-9s %-9s %-9s %s" worst_ps endpoints below_0 below_5pct group]
foreach row $rows {
  lassign $row worst group count negative near
  puts $file [format "%-9.1f %-9d %-9d %-9d %s" $worst $count $negative $near $group]
}
puts $file ""
puts $file "# worst paths of each group: slack, data arrival, startpoint"
foreach row $rows {
  lassign $row worst group count negative near entries
  puts $file $group
  foreach entry [lrange $entries 0 [expr {$worst_count - 1}]] {
    set path [lindex $entry 1]
    puts $file [format "  %8.1f %8.1f %s -> %s" [lindex $entry 0] [sta::format_time [$path data_arrival_time] 1] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
close $file
puts "endpoint groups: [llength $paths] endpoints in [llength $rows] groups written to $::env(GROUPS_OUT)"
