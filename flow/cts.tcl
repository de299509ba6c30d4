source flow/corners.tcl
read_corners $out/9_detail_place.odb 0
set_dont_use $dont_use
set block [ord::get_db_block]

# the tree builder would give the macros a tree of their own that arrives well before the registers' and makes
# hold repair explode, so each macro's clock pin leaves the clock net, and a register of the kind used throughout
# stands in for it beside the pin while the tree is built
set stand_in_master [[ord::get_db] findMaster SDFHx1_ASAP7_75t_L]
set gap [ord::microns_to_dbu 3.0]
set stand_ins {}
set index 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set iterm [$inst findITerm clk]
  set net [$iterm getNet]
  lassign [$iterm getAvgXY] found x y
  set bounds [$inst getBBox]
  if {$x - [$bounds xMin] < [$bounds xMax] - $x} {
    set x [expr {[$bounds xMin] - $gap - [$stand_in_master getWidth]}]
  } else {
    set x [expr {[$bounds xMax] + $gap}]
  }
  set stand_in [odb::dbInst_create $block $stand_in_master clock_stand_in_$index]
  $stand_in setLocation $x $y
  $stand_in setPlacementStatus PLACED
  $iterm disconnect
  [$stand_in findITerm CLK] connect $net
  dict set stand_ins [$inst getName] $stand_in
  incr index
}

# the 1 GHz grade has 200 ps inside the block on pe_* ports, and the placer put registers that capture a pe_* input, or
# drive a pe_* output, up to 60 um from their pin, next to the logic that reads them; in the round 4 database the
# receive port's flow registers spent 100 ps of their 200 on that wire. So in the grade, each register that a pe_* pin
# reaches through buffers and inverters alone, and those buffers and inverters, move to the pin before the tree is
# built (the wire moves behind the register, where a whole cycle pays for it), and are legalized there
proc pin_chain {iterm direction depth} {
  # the cells between a pin's net and the registers that it reaches through buffers and inverters: {cell register}
  set found {}
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master] || [string match DFF* $master]} {
    return [list [list $inst 1]]
  }
  if {$depth > 3 || !([string match BUF* $master] || [string match INV* $master])} {
    return {}
  }
  if {$direction eq "input"} {
    set next_net [[$inst findITerm Y] getNet]
    set next_iterms [lmap load [$next_net getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}]
  } else {
    set next_net [[$inst findITerm A] getNet]
    set next_iterms [list [$next_net getFirstOutput]]
  }
  foreach next $next_iterms {
    if {$next eq "NULL"} {
      continue
    }
    set below [pin_chain $next $direction [expr {$depth + 1}]]
    if {[llength $below]} {
      lappend found [list $inst 0] {*}$below
    }
  }
  return $found
}
if {$level eq "tgen_fast"} {
  set core_box [$block getCoreArea]
  set moved_registers 0
  set moved_cells 0
  set output_registers {}
  foreach bterm [$block getBTerms] {
    if {![string match pe_* [$bterm getName]] || [$bterm getNet] eq "NULL"} {
      continue
    }
    set net [$bterm getNet]
    set box [$bterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    if {[$bterm getIoType] eq "INPUT"} {
      set starts [lmap load [$net getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}]
      set direction input
    } else {
      set starts [list [$net getFirstOutput]]
      set direction output
    }
    foreach start $starts {
      if {$start eq "NULL"} {
        continue
      }
      foreach entry [lsort -unique [pin_chain $start $direction 0]] {
        lassign $entry inst is_register
        if {[$inst getPlacementStatus] eq "FIRM" || [$inst getPlacementStatus] eq "LOCKED"} {
          continue
        }
        $inst setLocation [expr {$pin_x - [[$inst getMaster] getWidth] / 2}] [$core_box yMin]
        $inst setPlacementStatus PLACED
        if {$is_register} {
          incr moved_registers
          if {$direction eq "output"} {
            dict set output_registers $inst $pin_x
          }
        } else {
          incr moved_cells
        }
      }
    }
  }
  puts "pe_* port registers moved to their pins: $moved_registers, with $moved_cells buffers and inverters"
  # a register that drives a pe_* output and takes a pe_* input through one gate (pe_tx_valid, whose gate takes
  # pe_tx_ready) has 200 ps inside the block on both sides, and its two pins lie 105 um apart; at its output pin the
  # input side missed by 57 ps in the first such tree, so the register and its gate sit halfway between the pins
  dict for {inst output_x} $output_registers {
    set d_net [[$inst findITerm D] getNet]
    if {$d_net eq "NULL" || [$d_net getFirstOutput] eq "NULL"} {
      continue
    }
    set gate [[$d_net getFirstOutput] getInst]
    set gate_master [[$gate getMaster] getName]
    if {[string match BUF* $gate_master] || [string match INV* $gate_master] || [string match SDF* $gate_master]} {
      continue
    }
    foreach iterm [$gate getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set net [$iterm getNet]
      for {set depth 0} {$depth < 4} {incr depth} {
        set port ""
        foreach bterm [$net getBTerms] {
          if {[string match pe_* [$bterm getName]] && [$bterm getIoType] eq "INPUT"} {
            set port $bterm
          }
        }
        if {$port ne "" || [$net getFirstOutput] eq "NULL"} {
          break
        }
        set driver [[$net getFirstOutput] getInst]
        if {!([string match BUF* [[$driver getMaster] getName]] || [string match INV* [[$driver getMaster] getName]])} {
          break
        }
        set net [[$driver findITerm A] getNet]
      }
      if {$port eq ""} {
        continue
      }
      set box [$port getBBox]
      set x [expr {(([$box xMin] + [$box xMax]) / 2 + $output_x) / 2}]
      foreach cell [list $inst $gate] {
        $cell setLocation [expr {$x - [[$cell getMaster] getWidth] / 2}] [$core_box yMin]
      }
      puts "[$inst getName] and its gate [$gate getName] halfway between their output pin and [$port getName]"
      break
    }
  }
  # their outputs now cross the block: buffer the nets that the move left over the slew, load and length limits
  detailed_placement
  estimate_parasitics -placement
  repair_design -slew_margin 20 -cap_margin 20
  detailed_placement
}

# a clock gate whose registers lie far apart gets a tree that spans them, with long wires whose delay barely changes
# between the corners; in the round 4 tree of the 1 GHz grade the receive port's capture gate at the block's middle
# clocked the port's value registers at the south edge, its flow registers in the middle and the transfer time
# registers at the west edge (170 um apart), and the value registers came at the register mean at SS but 7 ps after it
# at FF, which their 200 ps inside the block cannot carry; so in the grade, a gate whose registers span more than 80
# um and clocks a port register is cloned, one copy for each group of registers that lies within 60 um, placed at the
# group's middle, with the same clock, enable and test enable (tgen keeps its gates)
if {$level eq "tgen_fast"} {
  set port_set {}
  set port_inputs [get_ports {pe_* trace_*} -filter "direction == input"]
  foreach path_end [find_timing_paths -from $port_inputs -group_path_count 10000 -endpoint_path_count 1] {
    dict set port_set [[sta::sta_to_db_inst [get_cells -of_objects [get_property $path_end endpoint]]] getName] 1
  }
  set port_outputs [get_ports {pe_* trace_*} -filter "direction == output"]
  foreach path_end [find_timing_paths -to $port_outputs -group_path_count 10000 -endpoint_path_count 1] {
    dict set port_set [[sta::sta_to_db_inst [get_cells -of_objects [get_property $path_end startpoint]]] getName] 1
  }
  set span_limit [ord::microns_to_dbu 80.0]
  set group_reach [ord::microns_to_dbu 60.0]
  set clone_index 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set gated_net [[$inst findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$gated_net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        lappend sinks [list $iterm $x $y]
      }
    }
    set port_sinks [llength [lmap sink $sinks {
      expr {[dict exists $port_set [[[lindex $sink 0] getInst] getName]] ? 1 : [continue]}}]]
    if {[llength $sinks] < 2 || $port_sinks == 0} {
      continue
    }
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    if {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] -
        [tcl::mathfunc::min {*}$ys] <= $span_limit} {
      continue
    }
    # groups grow from the sink farthest from those already taken: each takes the sinks within reach of its seed
    set groups {}
    set left $sinks
    while {[llength $left]} {
      if {![llength $groups]} {
        set seed [lindex $left 0]
      } else {
        set best -1
        foreach sink $left {
          set near [tcl::mathfunc::min {*}[lmap group $groups {
            expr {abs([lindex $sink 1] - [lindex $group 0]) + abs([lindex $sink 2] - [lindex $group 1])}}]]
          if {$near > $best} {
            set best $near
            set seed $sink
          }
        }
      }
      set members {}
      set rest {}
      foreach sink $left {
        if {abs([lindex $sink 1] - [lindex $seed 1]) + abs([lindex $sink 2] - [lindex $seed 2]) <= $group_reach} {
          lappend members $sink
        } else {
          lappend rest $sink
        }
      }
      lappend groups [list [lindex $seed 1] [lindex $seed 2] $members]
      set left $rest
    }
    if {[llength $groups] < 2} {
      continue
    }
    # the gate keeps the group nearest to it; each other group gets a copy
    lassign [$inst getLocation] gate_x gate_y
    set order [lsort -integer -index 0 [lmap group $groups {
      list [expr {abs([lindex $group 0] - $gate_x) + abs([lindex $group 1] - $gate_y)}] $group}]]
    foreach entry [lrange $order 1 end] {
      set members [lindex $entry 1 2]
      set copy [odb::dbInst_create $block [$inst getMaster] [$inst getName]_copy_$clone_index]
      set copy_net [odb::dbNet_create $block [$gated_net getName]_copy_$clone_index]
      incr clone_index
      $copy_net setSigType CLOCK
      foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
      }
      [$copy findITerm GCLK] connect $copy_net
      foreach sink $members {
        [lindex $sink 0] disconnect
        [lindex $sink 0] connect $copy_net
      }
      set x [expr {round([tcl::mathop::+ {*}[lmap sink $members {lindex $sink 1}]] / double([llength $members]))}]
      set y [expr {round([tcl::mathop::+ {*}[lmap sink $members {lindex $sink 2}]] / double([llength $members]))}]
      $copy setLocation $x $y
      $copy setPlacementStatus PLACED
      puts [format "gate %s copied as %s for %d registers around %.1f %.1f um" [$inst getName] [$copy getName] \
        [llength $members] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
    }
  }
  detailed_placement
}

# one strong buffer throughout, routed on M4 and above
# with both corners loaded the builder's dummy loads find no layout (CTS-0118), so it balances without them
set clock_buffer BUFx12f_ASAP7_75t_L
set_routing_layers -clock M4-M7
clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffer -sink_clustering_enable -repair_clock_nets \
  -dont_use_dummy_load

# each macro takes its stand-in's place on a leaf buffer of its own, a copy of the stand-in's leaf buffer on the same
# parent net, because a macro's clock pin (25 fF) loads a leaf as much as about 50 registers and would slow the
# clock edge at every register on it; the copy keeps the macro's arrival at that of the registers beside it
set index 0
dict for {name stand_in} $stand_ins {
  set leaf_net [[$stand_in findITerm CLK] getNet]
  set leaf_buffer [[$leaf_net getFirstOutput] getInst]
  set parent_net [[$leaf_buffer findITerm A] getNet]
  set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] clkbuf_macro_$index]
  set net [odb::dbNet_create $block clknet_macro_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent_net
  [$buffer findITerm Y] connect $net
  $buffer setLocation {*}[$stand_in getLocation]
  $buffer setPlacementStatus PLACED
  odb::dbInst_destroy $stand_in
  [[$block findInst $name] findITerm clk] connect $net
  # a leaf that held only stand-ins is left without loads, and its buffer goes
  if {[llength [$leaf_net getITerms]] == 1} {
    puts "removed [$leaf_buffer getName], which clocked only stand-ins"
    odb::dbInst_destroy $leaf_buffer
    odb::dbNet_destroy $leaf_net
  }
  puts "macro $name clocked from [$net getName], beside [$leaf_buffer getName] on [$parent_net getName]"
  incr index
}
# the builder leaves some of its buffers far from what they drive, at a branch point of its topology or where
# legalization pushed them off a macro: in the grade's tree with the port registers at their pins,
# clkbuf_4_7__f_clk_regs
# sat 87 um from the middle of its 15 loads, and the registers and grant macros below it came 88 ps after the mean at
# SS; so in the grade, each buffer of the tree that lies more than 10 um from the middle of its loads and its driver
# (the driver counted as one load) moves there, leaves first, in three rounds; the macros' own leaf buffers stay
# beside their macros, and the first buffer of a gated branch beside its gate: moved 43 um toward its loads, such a
# buffer took the gate's whole output wire onto the branch and spread the clock's arrivals to 116 ps at SS
proc clock_buffer_depth {inst} {
  set depth 0
  while {$depth < 40} {
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL" || [[$input getNet] getFirstOutput] eq "NULL"} {
      break
    }
    set inst [[[$input getNet] getFirstOutput] getInst]
    incr depth
  }
  return $depth
}
if {$level eq "tgen_fast"} {
  set tree_buffers {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $clock_buffer && ![string match clkbuf_macro_* [$inst getName]]} {
      lappend tree_buffers [list $inst [clock_buffer_depth $inst]]
    }
  }
  set tree_buffers [lsort -integer -decreasing -index 1 $tree_buffers]
  set reach [ord::microns_to_dbu 10.0]
  for {set round 0} {$round < 3} {incr round} {
    set moved 0
    foreach entry $tree_buffers {
      set inst [lindex $entry 0]
      set xs {}
      set ys {}
      foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
          lassign [$iterm getAvgXY] found x y
          lappend xs $x
          lappend ys $y
        }
      }
      set input_net [[$inst findITerm A] getNet]
      if {![llength $xs] || $input_net eq "NULL" || [$input_net getFirstOutput] eq "NULL"} {
        continue
      }
      if {[string match ICG* [[[[$input_net getFirstOutput] getInst] getMaster] getName]]} {
        continue
      }
      lassign [[$input_net getFirstOutput] getAvgXY] found x y
      lappend xs $x
      lappend ys $y
      set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
      set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
      lassign [$inst getLocation] old_x old_y
      if {abs($x - $old_x) + abs($y - $old_y) > $reach} {
        $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $y
        incr moved
      }
    }
    puts "clock buffers moved to the middle of their loads and driver, round $round: $moved"
    detailed_placement
  }
}
global_connect
detailed_placement

# the tree, which flow/cts_repair.tcl takes up in a session of its own
if {$level eq "tgen_fast"} {
  set file [open $out/10_cts_port_registers.txt w]
  puts $file [join [dict keys $port_set] "\n"]
  close $file
}
write_db $out/10_cts_tree.odb
