# The 1 GHz grade's input paths have 200 ps inside the block at SS, and the hold buffers on them cost about twice at
# SS what they add at FF. Read on round 6's global route, each pe_rx_data input into the receive port's registers
# carried five BUFx2_ASAP7_75t_R (140 ps at SS) and missed setup by up to 35.6 ps, with 22 ps of hold at FF where the
# margin asks for 10. Two causes:
# - the resizer's hold buffer is the RVT BUFx2, whose delay grows 1.87 times from FF to SS, where the SLVT BUFx2's
#   grows 1.62 times (three in a row into 1 fF, 20 ps input slew: 38.9 to 72.6 ps, and 28.9 to 46.9 ps);
# - a hold margin is an uncertainty on a register's clock pin, and the receive port's registers that open a scan
#   chain's run under a new gate branch take the 21 ps margin of such a link (hold_margins.tcl) on their port inputs too.
# So the hold buffers behind the input ports (through any buffer up to the first logic cell or register) take the
# SLVT flavour, the repair tops them up with SLVT buffers alone, with the port registers' clock pins at the port
# class's uncertainty when the class margins are set (port_extra; empty leaves the pins as they are), and each hold
# buffer that the paths below it can spare above the margin (with a guard of 1.5 ps for the lighter load that its
# removal leaves) goes, judged down each port's buffer tree with the removals above it counted; a last repair mends
# what the guard did not cover. A port register's scan link keeps the hold buffers that the repair gave it.
proc port_hold_walk {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set name [$inst getName]
    if {[string match hold* $name]} {
      lappend found $inst
    }
    lappend found {*}[port_hold_walk [[$inst findITerm Y] getNet]]
  }
  return $found
}

proc port_hold_roots {} {
  set block [ord::get_db_block]
  set roots {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [regexp {^(clk|ring_clk|scan_en|scan_in\[.*\])$} [$bterm getName]]} {
      continue
    }
    set net [$bterm getNet]
    if {$net ne "NULL"} {
      lappend roots $net
    }
  }
  return $roots
}

proc port_hold_buffers {} {
  set buffers {}
  foreach net [port_hold_roots] {
    lappend buffers {*}[port_hold_walk $net]
  }
  return $buffers
}

proc hold_pin {inst mterm} {
  return [sta::find_pin "[$inst getName]/$mterm"]
}

# the buffer's delay at FF from its input's earliest arrival to its output's, the larger of rise and fall
proc hold_buffer_delay {inst} {
  set a [hold_pin $inst A]
  set y [hold_pin $inst Y]
  set delay 0.0
  foreach edge {rise fall} {
    set in [get_property $a arrival_min_$edge]
    set out [get_property $y arrival_min_$edge]
    if {$in eq "" || $out eq "" || $in > 1e20 || $out > 1e20} {
      return ""
    }
    set delay [expr {max($delay, $out - $in)}]
  }
  return $delay
}

proc port_hold_trim_tree {net removed margin guard} {
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set name [$inst getName]
    set out [[$inst findITerm Y] getNet]
    set below $removed
    if {[string match hold* $name] && ![llength [$out getBTerms]]} {
      set slack [get_property [hold_pin $inst Y] slack_min]
      set delay [hold_buffer_delay $inst]
      if {$slack ne "" && $delay ne "" && $slack - $removed - $delay >= $margin + $guard} {
        lappend ::port_hold_removals $inst
        set below [expr {$removed + $delay}]
      }
    }
    incr count [port_hold_trim_tree $out $below $margin $guard]
  }
  return $count
}

proc remove_hold_buffer {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      lappend loads $iterm
    }
  }
  [$inst findITerm A] disconnect
  [$inst findITerm Y] disconnect
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# edits made outside the resizer leave the estimator's record of changed nets behind, which the estimate from the
# global route does not clear (the next repair then stops on EST-0104), while the placement estimate does; the global
# router follows the edits in an incremental pass of its own
proc port_hold_edit_start {parasitics} {
  if {$parasitics eq "-global_routing"} {
    global_route -start_incremental
  }
}
proc port_hold_edit_end {parasitics} {
  if {$parasitics eq "-global_routing"} {
    global_route -end_incremental
    estimate_parasitics -placement
  }
  estimate_parasitics $parasitics
}

proc trim_port_hold {margin parasitics port_extra} {
  set db [ord::get_db]
  if {$port_extra ne ""} {
    lassign [hold_class_pins] macro_pins port_pins crossing_pins
    set uncertainty [expr {[constraint_hold_uncertainty] + $port_extra}]
    dict for {name pin} $port_pins {
      set_clock_uncertainty -hold $uncertainty $pin
    }
  }
  set swapped 0
  port_hold_edit_start $parasitics
  foreach inst [port_hold_buffers] {
    if {[regexp {^(BUF.*_ASAP7_75t_)(L|R)$} [[$inst getMaster] getName] -> stem]} {
      set target [$db findMaster ${stem}SL]
      if {$target eq "NULL"} {
        error "hold margins: no SLVT flavour of [[$inst getMaster] getName]"
      }
      $inst swapMaster $target
      incr swapped
    }
  }
  port_hold_edit_end $parasitics
  set others [get_lib_cells {*/BUF*_ASAP7_75t_R */BUF*_ASAP7_75t_L}]
  set_dont_use $others
  repair_timing -hold -hold_margin $margin -max_utilization 70
  set before [llength [port_hold_buffers]]
  set ::port_hold_removals {}
  foreach net [port_hold_roots] {
    port_hold_trim_tree $net 0.0 $margin 1.5
  }
  set removed [llength $::port_hold_removals]
  port_hold_edit_start $parasitics
  foreach inst $::port_hold_removals {
    remove_hold_buffer $inst
  }
  port_hold_edit_end $parasitics
  repair_timing -hold -hold_margin $margin -max_utilization 70
  unset_dont_use $others
  puts [format "hold margins: %d port hold buffers to SLVT, %d after the SLVT top-up, %d removed, %d left" \
    $swapped $before $removed [llength [port_hold_buffers]]]
}
