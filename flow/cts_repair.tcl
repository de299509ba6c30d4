# a session of its own: after the tree stage's odb edits the timer kept a pin of a removed cell, on which the
# grade's repair_design stopped
source flow/corners.tcl
read_corners $out/10_cts_tree.odb 0
set_dont_use $dont_use
set block [ord::get_db_block]
set clock_buffer BUFx12f_ASAP7_75t_L

# the port registers that the grade's tree cloned gates for
set port_set {}
if {$level eq "tgen_fast"} {
  set file [open $out/10_cts_port_registers.txt]
  foreach name [split [string trim [read $file]] "\n"] {
    dict set port_set $name 1
  }
  close $file
}

# port budgets now count from the tree's mean arrival at the registers
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# the flags of a 32-bit vector group sit beside the logic that reads each of them, so the builder's leaves under
# their clock gates can span 60 um and give a slow clock edge; a leaf whose worst sink slew is above the target
# is split between its buffer and a copy of it on the same parent net, each at the middle of half of the sinks,
# so that no register moves down a level
set slew_target 45.0
proc split_slow_leaves {} {
  set split 0
  foreach net [$::block getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne $::clock_buffer} {
      continue
    }
    set sinks {}
    set leaf 1
    set worst 0.0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] getName] eq $::clock_buffer} {
        set leaf 0
        break
      }
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $iterm $x $y]
      set slew [get_property [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] slew_max]
      set worst [expr {max($worst, $slew)}]
    }
    if {!$leaf || [llength $sinks] < 2 || $worst <= $::slew_target} {
      continue
    }
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >=
                     ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 1 : 2}]
    set sinks [lsort -integer -index $axis $sinks]
    set half [expr {[llength $sinks] / 2}]
    set buffer [$driver getInst]

    # a leaf that a pass has split may be split again in the next, so a copy takes the first free name
    set suffix _split
    for {set count 2} {[$::block findInst [$buffer getName]$suffix] ne "NULL"
                       || [$::block findNet [$net getName]$suffix] ne "NULL"} {incr count} {
      set suffix _split$count
    }
    set copy [odb::dbInst_create $::block [$buffer getMaster] [$buffer getName]$suffix]
    set copy_net [odb::dbNet_create $::block [$net getName]$suffix]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect [[$buffer findITerm A] getNet]
    [$copy findITerm Y] connect $copy_net
    foreach sink [lrange $sinks $half end] {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $copy_net
    }
    foreach {inst part} [list $buffer [lrange $sinks 0 [expr {$half - 1}]] $copy [lrange $sinks $half end]] {
      set x [expr {round([tcl::mathop::+ {*}[lmap sink $part {lindex $sink 1}]] / double([llength $part]))}]
      set y [expr {round([tcl::mathop::+ {*}[lmap sink $part {lindex $sink 2}]] / double([llength $part]))}]
      $inst setPlacementStatus PLACED
      $inst setLocation $x $y
    }
    puts [format "split %s: %d sinks, worst slew %.1f ps" [$net getName] [llength $sinks] $worst]
    incr split
  }
  return $split
}
for {set pass 0} {$pass < 4} {incr pass} {
  if {[split_slow_leaves] == 0} {
    break
  }
  global_connect
  detailed_placement
  estimate_parasitics -placement
}

# the builder puts the clock gates on a tree of their own and balances it against the free registers' tree with whole
# delay buffers, from its own estimate of each gate's branch; in the tree of release 1.1 the registers under the gates
# of u_send.u_ready.g_group[0], [1] and [3] came 61 ps after the free registers' mean at SS (seven delay buffers above
# them) and those of u_receive.u_open_vector.g_group[5] 57 ps before it (one), so the registers spread over 123 ps
# a gate whose registers' mean arrival at SS lies more than 40 ps from that of the free registers moves one stage per
# pass towards it: an early gate gets a delay buffer of the tree's kind (about 15 ps at SS) in front of its clock pin,
# and a late gate joins the input net of the buffer that drives it, but only where that net's driver sits within 20 um,
# because a gate hung on a distant upstream net loads it with wire and arrives no earlier
# at 1 GHz the register spread may be 100 ps and the south port registers have 200 ps inside the block, so the
# grade's gate branches come within 15 ps of the free registers
set balance_tolerance [expr {$level eq "tgen_fast" ? 15.0 : 40.0}]
set balance_reach [ord::microns_to_dbu 20.0]
proc register_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[string match BUF* [$master getName]]} {
      set output [[$iterm getInst] findITerm Y]
      lappend loads {*}[register_loads [$output getNet]]
    } elseif {[string match SDF* [$master getName]] || [string match DFF* [$master getName]]} {
      lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $loads
}
proc balance_gate_branches {pass} {
  sta::worst_slack_cmd max
  set arrivals [dict get [clock_sinks] clk slow]
  set gates {}
  set gated {}
  foreach inst [$::block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set pins {}
    foreach name [register_loads [[$inst findITerm GCLK] getNet]] {
      set pin [get_full_name [get_pins $name]]
      if {[dict exists $arrivals $pin]} {
        lappend pins $pin
      }
    }
    if {[llength $pins]} {
      if {$::level eq "tgen_fast"} {
        foreach name [register_loads [[$inst findITerm GCLK] getNet]] {
          if {[dict exists $::port_set [file dirname $name]]} {
            dict set ::port_gates $inst 1
          }
        }
      }
      dict set gates $inst $pins
      foreach pin $pins {
        dict set gated $pin 1
      }
    }
  }
  set free {}
  dict for {pin latency} $arrivals {
    if {![dict exists $gated $pin] && [string match */CLK $pin]} {
      lappend free $latency
    }
  }
  set target [expr {[tcl::mathop::+ {*}$free] / [llength $free]}]
  set moves 0
  dict for {gate pins} $gates {
    set mean [expr {[tcl::mathop::+ {*}[lmap pin $pins {dict get $arrivals $pin}]] / [llength $pins]}]
    set error [expr {$mean - $target}]
    if {abs($error) <= $::balance_tolerance} {
      continue
    }
    set clock_pin [$gate findITerm CLK]
    set net [$clock_pin getNet]
    if {[$net getFirstOutput] eq "NULL"} {
      continue
    }
    set driver [[$net getFirstOutput] getInst]
    if {$error > 0} {
      set input [$driver findITerm A]
      if {$input eq "NULL" || [[$input getNet] getFirstOutput] eq "NULL"} {
        continue
      }
      lassign [$gate getLocation] x y
      set upstream [[[$input getNet] getFirstOutput] getInst]
      lassign [$upstream getLocation] upstream_x upstream_y
      if {abs($x - $upstream_x) + abs($y - $upstream_y) <= $::balance_reach} {
        $clock_pin disconnect
        $clock_pin connect [$input getNet]
        set action "moved above [$driver getName]"
      } elseif {$::level eq "tgen_fast" && [dict exists $::port_gates $gate] && $error > 2 * $::balance_tolerance &&
                ![string match clkbuf_gate_lift_* [$driver getName]] && [$upstream findITerm A] ne "NULL" &&
                [[[$upstream findITerm A] getNet] getFirstOutput] ne "NULL"} {
        # a gate of port registers that is late by more than twice the tolerance and far from its upstream buffer: a
        # new buffer beside the gate takes its clock from two levels up, so that the gate skips its two drivers for
        # one buffer, once; the trace open capture gate at the west edge came 50 ps late at SS in the round 4 tree
        # and could not move otherwise. Lifting every late gate this way (round 5) did not settle: a lift skips
        # about 50 ps, and gates that share the upstream nets load them, so 220 moves left a spread of 136 ps
        set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster $::clock_buffer] \
          clkbuf_gate_lift_$::delay_index]
        set lift_net [odb::dbNet_create $::block clknet_gate_lift_$::delay_index]
        incr ::delay_index
        $lift_net setSigType CLOCK
        $buffer setLocation {*}[$gate getLocation]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect [[$upstream findITerm A] getNet]
        [$buffer findITerm Y] connect $lift_net
        $clock_pin disconnect
        $clock_pin connect $lift_net
        set action "lifted above [$driver getName] and [$upstream getName] by [$buffer getName]"
      } else {
        continue
      }
      if {[llength [$net getITerms]] == 1} {
        set driver_input [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        append action ", which drove nothing more and went"
        if {[llength [$driver_input getITerms]] == 1} {
          set upstream_name [[[$driver_input getFirstOutput] getInst] getName]
          odb::dbInst_destroy [[$driver_input getFirstOutput] getInst]
          odb::dbNet_destroy $driver_input
          append action ", as did $upstream_name"
        }
      }
    } else {
      set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster $::clock_buffer] clkbuf_gate_delay_$::delay_index]
      set delay_net [odb::dbNet_create $::block clknet_gate_delay_$::delay_index]
      incr ::delay_index
      $delay_net setSigType CLOCK
      $buffer setLocation {*}[$gate getLocation]
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $delay_net
      $clock_pin disconnect
      $clock_pin connect $delay_net
      set action "delayed by [$buffer getName]"
    }
    puts [format "balance %d: %s registers %d mean %.1f ps, free registers %.1f ps: %s" $pass [$gate getName] \
      [llength $pins] $mean $target $action]
    incr moves
  }
  return $moves
}
set delay_index 0
set port_gates {}
for {set pass 0} {$pass < 6} {incr pass} {
  if {[balance_gate_branches $pass] == 0} {
    break
  }
  estimate_parasitics -placement
}
global_connect
detailed_placement
estimate_parasitics -placement
report_clock_tree 10_cts_built
report_stage 10_cts_built

# the chains were stitched by gate branch before the tree existed; now that the leaves are known, each branch's
# flops go leaf by leaf, so that most links see no clock derate below their common buffer
source flow/scan_reorder.tcl
reorder_scan_chains
estimate_parasitics -placement
# in the grade the port registers sit at their pins, and a scan link from one of them to a flop on its leaf can cross
# the block on the register's functional output (QN drives both): in the first such tree, u_send.u_tx_port.total[23]
# drove 33.7 fF with a 428 ps slew and pe_tx_data[71] missed by 210 ps; buffer what the new links left over the limits
if {$level eq "tgen_fast"} {
  repair_design -slew_margin 20 -cap_margin 20
  detailed_placement
  estimate_parasitics -placement
}
report_stage 10_cts_scan

# setup at the slow corner, then hold at the fast corner with margins for the routed wires by class, each the
# largest fall from this stage's estimate to the routed slack over the release 1.0 rebuild and release 1.1
# (runs/hold-margins.rst): 10 ps, 25 ps for port registers, 21 ps for the first flop after a gate branch crossing
# macro inputs get the global-route stage's 17 ps and not their 26.5 ps here, because hold buffers on estimated wires
# land on the setup paths into the macros, and the next stage sees those wires better
# the grade's port budgets count from the register nearest the mean arrival: picked again with the tree final and its
# wires estimated (see global_route.tcl); tgen keeps its reading
if {$level eq "tgen_fast"} {
  read_sdc $flow_sdc
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
}
repair_timing -setup -setup_margin 10 -repair_tns 100 -max_utilization 70
source flow/hold_margins.tcl
# at 1 GHz the south port registers' inputs have 200 ps inside the block, and a port path's extra hold buffers take
# about twice their fast-corner delay from that at SS, so the grade's port registers get the common margin, and the
# repair after routing slows their hold buffers where the routed hold falls further
set_hold_class_margins 10 [expr {$level eq "tgen_fast" ? 10 : 25}] 21 17
repair_timing -hold -hold_margin 10 -max_utilization 70
unset_hold_class_margins
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_clock_tree 10_cts
report_stage 10_cts
write_checkpoint 10_cts
