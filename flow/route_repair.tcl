source flow/corners.tcl
read_corners $out/12_route.odb
read_spef -corner slow $out/12_route.spef
read_spef -corner fast $out/12_route.spef
# the port budgets count from the register nearest the mean arrival, which the SDC picks when it is read; read before
# the wires, it picked at the 1 GHz grade's global route a register 25 ps after the mean at SS, so that every input
# port path read about 25 ps worse at SS than it would from the mean; the grade reads it again once the routed wires
# are in (tgen keeps its reading)
if {$level eq "tgen_fast"} {
  read_sdc $flow_sdc
  set_propagated_clock [all_clocks]
}
report_stage 12_repair_before

# the last setup, hold and slew misses of the extracted wires are mended by moving cells between threshold flavours,
# whose layouts differ only in their implant, so that no wire moves and the routing stays as it is
set db [ord::get_db]
set block [ord::get_db_block]
proc swap_flavour {name order} {
  set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    error "repair: no instance $name"
  }
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(L|R|SL)$} $master -> stem flavour]} {
    return 0
  }
  set next [lsearch -exact $order $flavour]
  if {$next < 0 || $next == [llength $order] - 1} {
    return 0
  }
  set target [$::db findMaster $stem[lindex $order [expr {$next + 1}]]]
  if {$target eq "NULL"} {
    return 0
  }
  puts "repair: [$inst getName] $master to [$target getName]"
  $inst swapMaster $target
  return 1
}

# clock spread: the arrivals of clk at its registers at SS may spread over a tenth of the period at most (make
# check-clocks), and the tree as built can miss that by a few picoseconds; the leaf buffers above the earliest
# registers move to a slower flavour, or those above the latest to a faster one, until the spread is 5 ps inside
# the limit, which changes no wire
proc clk_register_arrivals {} {
  sta::worst_slack_cmd max
  set arrivals {}
  foreach pin [all_registers -clock_pins] {
    if {![string match SDF* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    set vertex [lindex [$pin vertices] 0]
    set edge [::clock_arrival::active_edge $vertex]
    if {$edge eq ""} {
      continue
    }
    set found [::clock_arrival::at_vertex $vertex $edge]
    if {[dict exists $found clk slow]} {
      dict set arrivals [get_full_name [$pin instance]] [expr {[dict get $found clk slow] * 1e12}]
    }
  }
  if {![dict size $arrivals]} {
    error "repair: no clk arrival at a register"
  }
  return $arrivals
}
proc leaves_of {names} {
  set leaves {}
  foreach name $names {
    set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
    set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      dict set leaves [string map {\\[ [ \\] ]} [[$driver getInst] getName]] 1
    }
  }
  return [dict keys $leaves]
}
# a buffer of the tree that has no slower or faster flavour left passes the swap to the buffer above it
proc swap_in_tree {name order} {
  for {set level 0} {$level < 4} {incr level} {
    if {[dict exists $::tree_swapped $name]} {
      return 0
    }
    dict set ::tree_swapped $name 1
    if {[swap_flavour $name $order]} {
      return 1
    }
    set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set name [string map {\\[ [ \\] ]} [[$driver getInst] getName]]
  }
  return 0
}
# the 1 GHz grade aims 10 ps inside its 100 ps, as its specification asks of the tree as built
set spread_inside [expr {$level eq "tgen_fast" ? 10.0 : 5.0}]
set spread_aim [expr {0.1 * [get_property [get_clocks clk] period] - $spread_inside}]
for {set round 0} {$round < 4} {incr round} {
  set arrivals [clk_register_arrivals]
  set values [dict values $arrivals]
  set earliest [tcl::mathfunc::min {*}$values]
  set latest [tcl::mathfunc::max {*}$values]
  puts [format "repair: clk register arrivals at SS %.1f to %.1f ps, spread %.1f ps (aim %.1f)" \
    $earliest $latest [expr {$latest - $earliest}] $spread_aim]
  if {$latest - $earliest <= $spread_aim} {
    break
  }
  set early {}
  set late {}
  dict for {name value} $arrivals {
    if {$value < $latest - $spread_aim} {
      lappend early $name
    }
    if {$value > $earliest + $spread_aim} {
      lappend late $name
    }
  }
  set swapped 0
  set ::tree_swapped {}
  foreach leaf [leaves_of $early] {
    incr swapped [swap_in_tree $leaf {SL L R}]
  }
  if {$swapped == 0} {
    set ::tree_swapped {}
    foreach leaf [leaves_of $late] {
      incr swapped [swap_in_tree $leaf {R L SL}]
    }
  }
  if {$swapped == 0} {
    puts "repair: no leaf buffer left to swap for the clock spread"
    break
  }
}

# setup: the logic cells of each path within 2 ps of a miss at SS move to a faster flavour, each only when every
# path through its output keeps 10 ps of hold at FF; hold buffers keep their delay
set setup_margin 2.0
set hold_floor 10.0
for {set round 0} {$round < 3} {incr round} {
  set cells {}
  foreach path [find_timing_paths -path_delay max -corner slow -slack_max $setup_margin -group_path_count 100 \
                  -endpoint_path_count 1] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      if {[regexp {^hold} [get_name $cell]] ||
          [regexp {^(DFF|SDF|ICG|DLL|DHL)} [get_name [get_property $cell liberty_cell]]]} {
        continue
      }
      dict set cells [get_full_name $cell] $pin
    }
  }
  set candidates {}
  dict for {name pin} $cells {
    set hold_paths [find_timing_paths -path_delay min -corner fast -through $pin]
    if {![llength $hold_paths] || [get_property [lindex $hold_paths 0] slack] >= $hold_floor} {
      lappend candidates $name
    }
  }
  set swapped 0
  foreach name $candidates {
    incr swapped [swap_flavour $name {R L SL}]
  }
  if {$swapped == 0} {
    break
  }
}

# the 1 GHz grade's input ports: a scan flop that captures an input port's path within 2 ps of a miss at SS moves
# to a faster flavour, whose setup time is shorter, and moves back unless every path through its output and into its
# data pin keeps 10 ps of hold at FF; the paths' hold buffers and port budgets stay as they are
if {$level eq "tgen_fast"} {
  set port_flops {}
  foreach path [find_timing_paths -path_delay max -corner slow -slack_max $setup_margin -group_path_count 100 \
                  -endpoint_path_count 1] {
    if {![get_property [get_property $path startpoint] is_port]} {
      continue
    }
    set cell [get_cells -of_objects [get_property $path endpoint]]
    if {[regexp {^SDF} [get_name [get_property $cell liberty_cell]]]} {
      dict set port_flops [get_full_name $cell] $cell
    }
  }
  dict for {name cell} $port_flops {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    set before [$inst getMaster]
    if {![swap_flavour $name {R L SL}]} {
      continue
    }
    set worst_hold 1e9
    set checked {}
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin direction] eq "output" || [get_property $pin lib_pin_name] eq "D"} {
        lappend checked $pin
      }
    }
    foreach pin $checked {
      foreach hold_path [find_timing_paths -path_delay min -corner fast -through $pin] {
        set worst_hold [expr {min($worst_hold, [get_property $hold_path slack])}]
      }
    }
    if {$worst_hold < $hold_floor} {
      puts [format "repair: %s back to %s, hold %.1f ps at FF" $name [$before getName] $worst_hold]
      $inst swapMaster $before
    }
  }
}

# hold: the start of each path within 3 ps of a miss at FF moves to a slower flavour when its setup slack at
# SS is above 50 ps
set hold_margin 3.0
set setup_floor 50.0
set port_setup_floor 15.0
for {set round 0} {$round < 3} {incr round} {
  set starts {}
  set port_buffers {}
  foreach path [find_timing_paths -path_delay min -corner fast -slack_max $hold_margin -group_path_count 100 \
                  -endpoint_path_count 1] {
    set start_pin [get_property $path startpoint]
    if {![get_property $start_pin is_port]} {
      set start [get_cells -of_objects $start_pin]
      dict set starts [get_full_name $start] $start
    } elseif {$level eq "tgen_fast"} {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {![get_property $pin is_port] && [get_property $pin direction] eq "output" &&
            [string match hold* [get_name [get_cells -of_objects $pin]]]} {
          dict set port_buffers [get_full_name $pin] $pin
        }
      }
    }
  }

  # a swap changes the timing graph, so the paths are read before any swap
  set candidates {}
  dict for {name start} $starts {
    set setup_paths [find_timing_paths -path_delay max -corner slow -from $start]
    if {![llength $setup_paths] || [get_property [lindex $setup_paths 0] slack] >= $setup_floor} {
      lappend candidates $name
    }
  }

  # the 1 GHz grade's input paths have no register to slow and too little setup slack for the floor above, so
  # their hold buffers move to a slower flavour where the path keeps 15 ps of setup at SS
  dict for {name pin} $port_buffers {
    set setup_paths [find_timing_paths -path_delay max -corner slow -through $pin]
    if {![llength $setup_paths] || [get_property [lindex $setup_paths 0] slack] >= $port_setup_floor} {
      lappend candidates [get_full_name [get_cells -of_objects $pin]]
    }
  }
  set swapped 0
  foreach name $candidates {
    incr swapped [swap_flavour $name {SL L R}]
  }
  if {$swapped == 0} {
    break
  }
}

# slew: the driver of each net with a pin within 20 ps of the 320 ps limit at SS moves to a faster flavour
set drivers {}
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin direction] ne "input"} {
    continue
  }
  set slew [get_property $pin slew_max]
  if {$slew ne "" && $slew > 300.0} {
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {$driver ne ""} {
      dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
    }
  }
}
dict for {name _} $drivers {
  swap_flavour $name {R L SL}
}

write_checkpoint 12_repair

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/12_repair.spef
read_spef -corner slow $out/12_repair.spef
read_spef -corner fast $out/12_repair.spef
report_clock_tree 12_repair
report_stage 12_repair
