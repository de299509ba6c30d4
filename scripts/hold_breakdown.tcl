# hold buffers of a routed checkpoint, the endpoints that they serve, and the clock arrivals at each scan link
# run from the checkout with BREAKDOWN_DB, BREAKDOWN_SPEF, BREAKDOWN_LOGS and BREAKDOWN_OUT set

source flow/corners.tcl
source scripts/sta_common.tcl

foreach name {BREAKDOWN_DB BREAKDOWN_SPEF BREAKDOWN_LOGS BREAKDOWN_OUT} {
  if {![info exists ::env($name)]} {
    error "hold breakdown: $name is not set"
  }
}
foreach name {BREAKDOWN_DB BREAKDOWN_SPEF} {
  if {![file readable $::env($name)]} {
    error "hold breakdown: cannot read $::env($name)"
  }
}
set report_dir $::env(BREAKDOWN_OUT)
file mkdir $report_dir

# hold buffers inserted by each stage, from the resizer's own lines
set stage_counts {}
foreach stage {10_cts 11_global_route} {
  set log_file $::env(BREAKDOWN_LOGS)/$stage.log
  if {![file readable $log_file]} {
    error "hold breakdown: cannot read $log_file"
  }
  set file [open $log_file]
  set text [read $file]
  close $file
  if {![regexp {RSZ-0046\] Found (\d+) endpoints with hold violations} $text -> found]} {
    error "hold breakdown: no RSZ-0046 line in $log_file"
  }
  if {![regexp {RSZ-0032\] Inserted (\d+) hold buffers} $text -> inserted]} {
    error "hold breakdown: no RSZ-0032 line in $log_file"
  }
  lappend stage_counts [list $stage $found $inserted]
}

read_corners $::env(BREAKDOWN_DB)
read_spef -corner slow $::env(BREAKDOWN_SPEF)
read_spef -corner fast $::env(BREAKDOWN_SPEF)
sta::worst_slack_cmd min

set block [ord::get_db_block]
proc master_area {inst} {
  set master [$inst getMaster]
  return [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

# the resizer names its hold buffers hold<n>
set hold_area 0.0
set hold_masters {}
set placed_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(CORE_SPACER|CORE_WELLTAP|ENDCAP)} [$master getType]]} {
    continue
  }
  incr placed_cells
  if {[string match hold* [$inst getName]]} {
    set hold_area [expr {$hold_area + [master_area $inst]}]
    dict incr hold_masters [$master getName]
  }
}
set holds [get_cells -quiet hold*]
if {![llength $holds]} {
  error "hold breakdown: no hold buffers in $::env(BREAKDOWN_DB)"
}
foreach cell $holds {
  set is_hold([get_full_name $cell]) 1
}

proc output_pin {cell} {
  return [get_pins -of_objects $cell -filter "direction == output"]
}
proc input_pin {cell name} {
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[pin_name $pin] eq $name} {
      return $pin
    }
  }
  error "hold breakdown: [get_full_name $cell] has no pin $name"
}

# endpoints behind each hold buffer: register and macro input pins and output ports reached through hold
# buffers, and through logic by the fast corner's hold paths
set through_logic 0
proc endpoints_of {cell} {
  set name [get_full_name $cell]
  if {[info exists ::endpoints($name)]} {
    return $::endpoints($name)
  }
  set found {}
  set net [get_nets -of_objects [output_pin $cell]]
  foreach port [get_ports -quiet -of_objects $net -filter "direction == output"] {
    lappend found [get_full_name $port]
  }
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set load [get_cells -of_objects $pin]
    if {[info exists ::is_hold([get_full_name $load])]} {
      lappend found {*}[endpoints_of $load]
    } elseif {[is_register $load] || [is_macro $load]} {
      lappend found [get_full_name $pin]
      set ::endpoint_pin([get_full_name $pin]) $pin
    } else {
      incr ::through_logic
      foreach path_end [find_timing_paths -path_delay min -corner fast -through $pin -group_path_count 200 \
                          -endpoint_path_count 1] {
        set end [get_property $path_end endpoint]
        lappend found [get_full_name $end]
        set ::endpoint_pin([get_full_name $end]) $end
      }
    }
  }
  set ::endpoints($name) [lsort -unique $found]
  return $::endpoints($name)
}
foreach cell $holds {
  endpoints_of $cell
}

proc clock_pin {cell} {
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[pin_name $pin] in {CLK clk}} {
      return $pin
    }
  }
  error "hold breakdown: [get_full_name $cell] has no clock pin"
}

# clock latency at the fast corner of every register clock pin, from the flow's own measure
set latency {}
dict for {clock corners} [clock_sinks] {
  dict for {pin value} [dict get $corners fast] {
    dict set latency $pin $value
  }
}
proc latency_of {cell} {
  set name [get_full_name [clock_pin $cell]]
  if {![dict exists $::latency $name]} {
    error "hold breakdown: no clock latency for $name"
  }
  return [dict get $::latency $name]
}

# the earliest rising clock arrival at a register clock pin at the fast corner, as the hold check launches
proc early_arrival {pin} {
  set times {}
  set paths [[lindex [$pin vertices] 0] path_iterator rise min]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop} [$path tag] -> corner clock] && $corner eq "fast"} {
      lappend times [expr {[$path arrival] * 1e12}]
    }
  }
  $paths finish
  if {![llength $times]} {
    error "hold breakdown: no early clock arrival at [get_full_name $pin]"
  }
  return [tcl::mathfunc::min {*}$times]
}

# scan links: the register or port that feeds each scan flop's SI, through buffers and inverters
proc scan_source {pin} {
  set net [get_nets -of_objects $pin]
  while 1 {
    lassign [driver_of $net] kind driver
    if {$kind eq ""} {
      error "hold breakdown: no driver for [get_full_name $net]"
    }
    if {$kind eq "port"} {
      return [list port [get_full_name $driver] 0]
    }
    set cell [get_cells -of_objects $driver]
    if {[is_register $cell]} {
      return [list register $cell [pin_name $driver]]
    }
    if {![regexp {^(BUF|INV|HB)} [ref $cell]]} {
      return [list logic [get_full_name $cell] 0]
    }
    set net [get_nets -of_objects [input_pin $cell A]]
  }
}
set links {}
foreach cell [get_cells -hierarchical *] {
  if {![string match SDF* [ref $cell]]} {
    continue
  }
  set si [input_pin $cell SI]
  lassign [scan_source $si] kind source source_pin
  if {$kind ne "register"} {
    continue
  }
  set launch [clock_place [clock_pin $source]]
  set capture [clock_place [clock_pin $cell]]
  set difference [expr {[latency_of $cell] - [latency_of $source]}]
  set endpoint_pin([get_full_name $si]) $si
  dict set links [get_full_name $si] [list [get_full_name $source] $source_pin [lindex $launch 0] [lindex $capture 0] \
    [lindex $launch 1] [lindex $capture 1] $difference]
}

# each endpoint's worst hold path at FF, with the delay of the hold buffers on it taken out
set rows {}
set buffer_paths {}
# the hold uncertainty of the flow constraints
set hold_uncertainty 8.0
set served {}
foreach cell $holds {
  foreach name $::endpoints([get_full_name $cell]) {
    dict set served $name 1
  }
}
set endpoint_names [lsort -unique [concat [dict keys $served] [dict keys $links]]]
foreach name $endpoint_names {
  if {![info exists endpoint_pin($name)]} {
    set object [get_ports $name]
  } else {
    set object $endpoint_pin($name)
  }
  set path_ends [find_timing_paths -path_delay min -corner fast -to $object]
  if {![llength $path_ends]} {
    error "hold breakdown: no hold path to $name"
  }
  set path_end [lindex $path_ends 0]
  set slack [get_property $path_end slack]
  set start [get_property $path_end startpoint]
  set points [get_property $path_end points]
  if {$start eq "" || [llength $points] < 2} {
    error "hold breakdown: the hold path to $name has no start point"
  }
  set first [lindex $points 0]
  if {$first eq ""} {
    error "hold breakdown: the hold path to $name has an empty first point ([llength $points] points)"
  }
  set buffers 0
  set buffer_delay 0.0
  set path_holds {}
  for {set index 1} {$index < [llength $points] - 1} {incr index} {
    set pin [get_property [lindex $points $index] pin]
    if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
      continue
    }
    if {[info exists is_hold([get_full_name [get_cells -of_objects $pin]])]} {
      incr buffers
      lappend path_holds [get_full_name [get_cells -of_objects $pin]]
      set before [get_property [lindex $points [expr {$index - 1}]] arrival]
      set after [get_property [lindex $points [expr {$index + 1}]] arrival]
      set buffer_delay [expr {$buffer_delay + $after - $before}]
    }
  }
  # clock terms of the check: early launch, late capture, and the common path pessimism that the check removes
  # (the required time less the late capture, the hold uncertainty and the library hold time)
  if {[get_property $start is_port]} {
    set launch_latency 0.0
  } else {
    set launch_latency [early_arrival [clock_pin [get_cells -of_objects $start]]]
  }
  set capture_latency [expr {[$path_end target_clk_delay] * 1e12}]
  set arrival [expr {[$path_end data_arrival_time] * 1e12}]
  set library_hold [expr {[$path_end margin] * 1e12}]
  set pessimism [expr {$capture_latency + $hold_uncertainty + $library_hold - [$path_end data_required_time] * 1e12}]
  if {$pessimism < -0.01} {
    error "hold breakdown: negative common path pessimism $pessimism on $name"
  }
  set clock_term [expr {$capture_latency - $pessimism - $launch_latency}]
  set own_delay [expr {$arrival - $launch_latency - $buffer_delay}]
  foreach pin_name $path_holds {
    dict lappend buffer_paths $pin_name $name
  }

  # class
  set end_cell ""
  set end_pin ""
  if {[info exists endpoint_pin($name)]} {
    set end_cell [get_cells -of_objects $endpoint_pin($name)]
    set end_pin [pin_name $endpoint_pin($name)]
  }
  if {[get_property $start is_port]} {
    set start_name [get_full_name $start]
    set start_cell ""
  } else {
    set start_cell [get_cells -of_objects $start]
    set start_name [get_full_name $start_cell]
  }
  if {$end_cell eq ""} {
    set class output_port
  } elseif {[is_macro $end_cell]} {
    set class macro_input
  } elseif {$end_pin eq "SI" && [dict exists $links $name]} {
    set class scan_link
  } elseif {$end_pin eq "SI"} {
    set class scan_input_port
  } elseif {$start_cell eq ""} {
    set class port_register
  } elseif {[is_macro $start_cell]} {
    set class macro_output
  } elseif {[string match u_active_set* $start_name] && [string match u_active_set* [get_full_name $end_cell]]} {
    set class active_set
  } else {
    set class functional
  }
  set module [join [lrange [split [expr {$end_cell eq "" ? $name : [get_full_name $end_cell]}] .] 0 1] .]
  dict set rows $name [list $class [dict exists $served $name] $slack $buffers $buffer_delay $launch_latency \
    $capture_latency $pessimism $library_hold $clock_term $own_delay $start_name $module]
}

# each buffer goes to the class of the endpoint with the least slack without buffers among those whose worst
# hold path runs through it, or else to the classes of the endpoints behind it
proc unbuffered_slack {row} {
  return [expr {[lindex $row 2] - [lindex $row 4]}]
}
set buffer_class {}
set buffer_mix {}
foreach cell $holds {
  set cell_name [get_full_name $cell]
  if {[dict exists $buffer_paths $cell_name]} {
    set worst ""
    foreach name [dict get $buffer_paths $cell_name] {
      if {$worst eq "" || [unbuffered_slack [dict get $rows $name]] < [unbuffered_slack [dict get $rows $worst]]} {
        set worst $name
      }
    }
    dict incr buffer_class [lindex [dict get $rows $worst] 0]
    continue
  }
  set classes [lsort -unique [lmap name $::endpoints($cell_name) {lindex [dict get $rows $name] 0}]]
  dict incr buffer_mix [join $classes +]
  dict incr buffer_class [expr {[llength $classes] == 1 ? "[lindex $classes 0] (off the worst path)" : "mixed (off the worst path)"}]
}

# tables
set file [open $report_dir/endpoints.tsv w]
puts $file "endpoint\tclass\tserved\tslack_ps\thold_buffers\thold_buffer_delay_ps\tlaunch_early_ps\tcapture_late_ps\tpessimism_removed_ps\tlibrary_hold_ps\tclock_term_ps\tunbuffered_data_delay_ps\tstartpoint\tmodule\tlaunch_leaf\tcapture_leaf\tlaunch_gate\tcapture_gate"
dict for {name row} $rows {
  set leaves {- - - -}
  if {[dict exists $links $name]} {
    set leaves [lrange [dict get $links $name] 2 5]
  }
  puts $file [join [concat [list $name] $row $leaves] \t]
}
close $file
set file [open $report_dir/scan_links.tsv w]
puts $file "si_pin\tsource\tsource_pin\tlaunch_leaf\tcapture_leaf\tlaunch_gate\tcapture_gate\tnominal_difference_ps"
dict for {name link} $links {
  puts $file [join [concat [list $name] $link] \t]
}
close $file

set file [open $report_dir/summary.txt w]
proc emit {line} {
  puts $::file $line
  puts $line
}
proc median {values} {
  if {![llength $values]} {
    return 0.0
  }
  return [lindex [lsort -real $values] [expr {[llength $values] / 2}]]
}
emit "database $::env(BREAKDOWN_DB) with $::env(BREAKDOWN_SPEF), hold at the fast corner"
foreach entry $stage_counts {
  emit [format "stage %s: %d hold endpoints found, %d hold buffers inserted" {*}$entry]
}
emit [format "hold buffers %d of %d placed cells (%.1f%%), %.1f um2" [llength $holds] $placed_cells \
  [expr {100.0 * [llength $holds] / $placed_cells}] $hold_area]
dict for {master count} $hold_masters {
  emit "hold buffer master $master $count"
}

emit ""
emit "section classes: class, endpoints whose worst hold path has a hold buffer, buffers, median slack without them (ps)"
foreach class {scan_link active_set macro_output port_register functional macro_input scan_input_port output_port} {
  set slacks {}
  foreach row [dict values $rows] {
    if {[lindex $row 0] eq $class && [lindex $row 3] > 0} {
      lappend slacks [unbuffered_slack $row]
    }
  }
  set buffers [expr {[dict exists $buffer_class $class] ? [dict get $buffer_class $class] : 0}]
  emit [format "%s %d %d %.1f" $class [llength $slacks] $buffers [median $slacks]]
}
dict for {class count} $buffer_class {
  if {[string match "*off the worst path*" $class]} {
    emit "[string map {" " _} $class] - $count -"
  }
}
emit ""
emit "section slack without buffers: class, buffered endpoints at 0 ps or more, from -15 to 0 ps, below -15 ps"
foreach class {scan_link active_set port_register functional macro_input} {
  set bins {0 0 0}
  foreach row [dict values $rows] {
    if {[lindex $row 0] ne $class || [lindex $row 3] == 0} {
      continue
    }
    set slack [unbuffered_slack $row]
    set index [expr {$slack >= 0 ? 0 : ($slack >= -15 ? 1 : 2)}]
    lset bins $index [expr {[lindex $bins $index] + 1}]
  }
  emit "$class $bins"
}

# scan links by where the two clock paths part
proc link_kind {link} {
  lassign $link source source_pin launch_leaf capture_leaf launch_gate capture_gate
  if {$launch_leaf eq $capture_leaf} {
    return same_leaf
  }
  if {$launch_gate eq $capture_gate} {
    return same_gate_branch
  }
  return other_gate_branch
}
emit ""
emit "section scan links: kind, links, buffered links, buffers, median nominal difference, pessimism removed, clock term, own delay, slack without buffers (ps)"
set kinds {same_leaf same_gate_branch other_gate_branch}
foreach kind $kinds {
  set count 0
  set buffered 0
  set buffers 0
  foreach list {nominal pessimism term own slack} {
    set $list {}
  }
  dict for {name link} $links {
    if {[link_kind $link] ne $kind} {
      continue
    }
    set row [dict get $rows $name]
    incr count
    if {[lindex $row 3] > 0} {
      incr buffered
      incr buffers [lindex $row 3]
    }
    lappend nominal [lindex $link 6]
    lappend pessimism [lindex $row 7]
    lappend term [lindex $row 9]
    lappend own [lindex $row 10]
    lappend slack [unbuffered_slack $row]
  }
  dict set link_figures $kind [list $count $buffered $buffers]
  emit [format "%s %d %d %d %.1f %.1f %.1f %.1f %.1f" $kind $count $buffered $buffers [median $nominal] \
    [median $pessimism] [median $term] [median $own] [median $slack]]
}

emit ""
emit "section clock term histogram: from (ps), to (ps), links same_leaf same_gate_branch other_gate_branch, buffered links, buffers"
set edges {-60 -40 -30 -20 -10 0 5 10 15 20 25 30 40 60}
for {set index 0} {$index < [llength $edges] - 1} {incr index} {
  set low [lindex $edges $index]
  set high [lindex $edges [expr {$index + 1}]]
  set counts [dict create same_leaf 0 same_gate_branch 0 other_gate_branch 0]
  set buffered 0
  set buffers 0
  dict for {name link} $links {
    set row [dict get $rows $name]
    set term [lindex $row 9]
    if {$term < $low || $term >= $high} {
      continue
    }
    dict incr counts [link_kind $link]
    if {[lindex $row 3] > 0} {
      incr buffered
      incr buffers [lindex $row 3]
    }
  }
  emit [format "%d %d %d %d %d %d %d" $low $high {*}[dict values $counts] $buffered $buffers]
}

emit ""
emit "section nominal difference histogram: from (ps), to (ps), links, buffered links"
set edges {-40 -20 -10 -5 0 5 10 20 40}
for {set index 0} {$index < [llength $edges] - 1} {incr index} {
  set low [lindex $edges $index]
  set high [lindex $edges [expr {$index + 1}]]
  set count 0
  set buffered 0
  dict for {name link} $links {
    set difference [lindex $link 6]
    if {$difference >= $low && $difference < $high} {
      incr count
      if {[lindex [dict get $rows $name] 3] > 0} {
        incr buffered
      }
    }
  }
  emit [format "%d %d %d %d" $low $high $count $buffered]
}

# chains in order, from the flop whose SI no register feeds
set next {}
set fed {}
dict for {name link} $links {
  set flop [string range $name 0 [expr {[string last / $name] - 1}]]
  dict set next [lindex $link 0] $flop
  dict set fed $flop 1
  dict set leaf_of [lindex $link 0] [lindex $link 2]
  dict set leaf_of $flop [lindex $link 3]
  dict set gate_of [lindex $link 0] [lindex $link 4]
  dict set gate_of $flop [lindex $link 5]
}
emit ""
emit "section chains: first flop, flops, leaf changes, distinct leaves, gate branch changes, distinct gate branches"
set leaf_total 0
set gate_total 0
set chain_count 0
foreach flop [dict keys $next] {
  if {[dict exists $fed $flop]} {
    continue
  }
  set chain [list $flop]
  while {[dict exists $next [lindex $chain end]]} {
    lappend chain [dict get $next [lindex $chain end]]
  }
  set leaf_changes 0
  set gate_changes 0
  for {set index 1} {$index < [llength $chain]} {incr index} {
    set before [lindex $chain [expr {$index - 1}]]
    set after [lindex $chain $index]
    incr leaf_changes [expr {[dict get $leaf_of $before] ne [dict get $leaf_of $after]}]
    incr gate_changes [expr {[dict get $gate_of $before] ne [dict get $gate_of $after]}]
  }
  set leaves [llength [lsort -unique [lmap item $chain {dict get $leaf_of $item}]]]
  set gates [llength [lsort -unique [lmap item $chain {dict get $gate_of $item}]]]
  incr leaf_total $leaves
  incr gate_total $gates
  incr chain_count
  emit [format "%s %d %d %d %d %d" $flop [llength $chain] $leaf_changes $leaves $gate_changes $gates]
}
if {$chain_count == 0} {
  error "hold breakdown: no scan chain found"
}

# chains stitched leaf by leaf, with the leaves of one gate branch together, keep one link per chain into each
# further leaf and gate branch; those take buffers at the rates seen here, and the rest at the same-leaf rate
lassign [dict get $link_figures same_leaf] same_count same_buffered same_buffers
lassign [dict get $link_figures same_gate_branch] branch_count branch_buffered branch_buffers
lassign [dict get $link_figures other_gate_branch] other_count other_buffered other_buffers
set link_total [expr {$same_count + $branch_count + $other_count}]
set cross_gate [expr {$gate_total - $chain_count}]
set cross_leaf [expr {$leaf_total - $gate_total}]
set within [expr {$link_total - $cross_gate - $cross_leaf}]
set estimate [expr {$cross_gate * double($other_buffers) / $other_count + $cross_leaf * double($branch_buffers) / $branch_count +
  $within * double($same_buffers) / $same_count}]
emit ""
emit "section estimate: links, links into a further gate branch, into a further leaf of one branch, within a leaf, buffers now, buffers expected"
emit [format "%d %d %d %d %d %.0f" $link_total $cross_gate $cross_leaf $within \
  [expr {$same_buffers + $branch_buffers + $other_buffers}] $estimate]
close $file
puts "tables in $report_dir"
