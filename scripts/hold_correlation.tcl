foreach name {CORRELATION_DB CORRELATION_PARASITICS CORRELATION_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "hold correlation: $name is not set"
  }
}
set database $::env(CORRELATION_DB)
set parasitics $::env(CORRELATION_PARASITICS)
set sdc constraints/tgen_flow.sdc
if {[info exists ::env(CORRELATION_SDC)]} {
  set sdc $::env(CORRELATION_SDC)
}
foreach file [list $database $sdc] {
  if {![file readable $file]} {
    error "hold correlation: cannot read $file"
  }
}
if {$parasitics ni {placement global_route} && ![file readable $parasitics]} {
  error "hold correlation: CORRELATION_PARASITICS is neither placement, global_route nor a readable SPEF: $parasitics"
}

source flow/corners.tcl
source scripts/sta_common.tcl

# the flow's own load, or a sign-off mode's constraints in place of the flow's
if {$sdc eq "constraints/tgen_flow.sdc"} {
  read_corners $database
} else {
  set ::clock_tree_built 1
  read_db $database
  define_corners slow fast
  foreach lib $slow_libs {
    read_liberty -corner slow $lib
  }
  foreach lib $fast_libs {
    read_liberty -corner fast $lib
  }
  read_sdc $sdc
  set_wire_layers
  set_propagated_clock [all_clocks]
}
set block [ord::get_db_block]

# wires as the stage that repairs hold sees them
switch $parasitics {
  placement {
    estimate_parasitics -placement
  }
  global_route {
    set_routing_layers -signal M2-M7 -clock M4-M7
    set_global_routing_layer_adjustment M2 0.45
    set_global_routing_layer_adjustment M3 0.30
    set_global_routing_layer_adjustment M4-M7 0.20

    # the stage leaves its routes as guides in the checkpoint; a net that has none is routed again with the
    # stage's settings, so that no wire is timed as zero
    set unguided 0
    foreach net [$block getNets] {
      if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        continue
      }
      if {![llength [$net getGuides]]} {
        incr unguided
      }
    }
    puts "hold correlation: $unguided signal nets without guides"
    if {$unguided > 0} {
      pin_access
      global_route -congestion_iterations 100
    }
    estimate_parasitics -global_routing
  }
  default {
    read_spef -corner slow $parasitics
    read_spef -corner fast $parasitics
  }
}

proc input_pin {cell name} {
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[pin_name $pin] eq $name} {
      return $pin
    }
  }
  error "hold correlation: [get_full_name $cell] has no pin $name"
}

# worst hold path at FF of every endpoint, over all path groups
set slack {}
set start {}
foreach path_end [find_timing_paths -path_delay min -corner fast -group_path_count 1000000 -endpoint_path_count 1] {
  set pin [get_property $path_end endpoint]
  set name [get_full_name $pin]
  set value [expr {[$path_end slack] * 1e12}]
  if {![dict exists $slack $name] || $value < [dict get $slack $name]} {
    dict set slack $name $value
    dict set start $name [get_property $path_end startpoint]
    set endpoint_pin($name) $pin
  }
}
if {![dict size $slack]} {
  error "hold correlation: no hold path at the fast corner"
}

# every endpoint of the timing graph, so that one without a hold path is listed as untimed
set untimed {}
foreach pin [sta::endpoints] {
  set name [get_full_name $pin]
  if {![dict exists $slack $name]} {
    dict set untimed $name $pin
  }
}


# what feeds an SI pin through buffers and inverters, as {register cell}, {port name} or {logic cell}
proc scan_source {pin} {
  set net [get_nets -of_objects $pin]
  while 1 {
    lassign [driver_of $net] kind driver
    if {$kind eq "port"} {
      return [list port [get_full_name $driver]]
    }
    if {$kind eq ""} {
      error "hold correlation: no driver for [get_full_name $net]"
    }
    set cell [get_cells -of_objects $driver]
    if {[is_register $cell]} {
      return [list register $cell]
    }
    if {![regexp {^(BUF|INV|HB)} [ref $cell]]} {
      return [list logic $cell]
    }
    set net [get_nets -of_objects [input_pin $cell A]]
  }
}

# scan links by where the clock paths of the two flops part
proc link_kind {pin source} {
  lassign [clock_place [input_pin $source CLK]] launch_leaf launch_gate
  lassign [clock_place [input_pin [get_cells -of_objects $pin] CLK]] capture_leaf capture_gate
  if {$launch_leaf eq $capture_leaf} {
    return same_leaf
  }
  if {$launch_gate eq $capture_gate} {
    return same_gate_branch
  }
  return other_gate_branch
}

# classes as in scripts/hold_breakdown.tcl, with clock gate enables apart
proc classify {pin start} {
  if {[get_property $pin is_port]} {
    return [list output_port -]
  }
  set cell [get_cells -of_objects $pin]
  set end_pin [pin_name $pin]
  if {[is_macro $cell]} {
    return [list macro_input -]
  }
  if {$end_pin eq "SE"} {
    return [list scan_enable -]
  }
  if {[string match ICG* [ref $cell]]} {
    return [list clock_gate -]
  }
  if {$end_pin eq "SI"} {
    lassign [scan_source $pin] kind source
    if {$kind eq "register"} {
      return [list scan_link [link_kind $pin $source]]
    }
    if {$kind eq "port"} {
      return [list scan_input_port -]
    }
  }
  if {$start eq ""} {
    return [list functional -]
  }
  if {[get_property $start is_port]} {
    return [list port_register -]
  }
  set start_cell [get_cells -of_objects $start]
  if {[is_macro $start_cell]} {
    return [list macro_output -]
  }
  if {[string match u_active_set* [get_full_name $start_cell]] && [string match u_active_set* [get_full_name $cell]]} {
    return [list active_set -]
  }
  return [list functional -]
}

set out $::env(CORRELATION_OUT)
file mkdir [file dirname $out]
set file [open $out w]
puts $file "pin\tclass\tslack_ps\tlink_kind\tstartpoint"
set counts {}
set worst {}
dict for {name value} $slack {
  set start_pin [dict get $start $name]
  lassign [classify $endpoint_pin($name) $start_pin] class kind
  puts $file [format "%s\t%s\t%.2f\t%s\t%s" $name $class $value $kind [get_full_name $start_pin]]
  dict incr counts "$class timed"
  if {![dict exists $worst $class] || $value < [dict get $worst $class]} {
    dict set worst $class $value
  }
}
dict for {name pin} $untimed {
  lassign [classify $pin ""] class kind
  puts $file "$name\t$class\tuntimed\t$kind\t-"
  dict incr counts "$class untimed"
}
close $file

puts "hold correlation: $database, $parasitics wires, $sdc, hold at the fast corner"
foreach key [lsort [dict keys $counts]] {
  lassign $key class state
  set line "$class $state [dict get $counts $key]"
  if {$state eq "timed"} {
    append line [format " worst %.2f ps" [dict get $worst $class]]
  }
  puts "hold correlation: $line"
}
puts "hold correlation: [dict size $slack] timed and [dict size $untimed] untimed endpoints in $out"
