# the net that feeds a net through buffers and inverters, and through clock gates when asked
proc source_net {net {through_gates 0}} {
  while {![llength [$net getBTerms]]} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $driver eq ""} {
      return $net
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {$through_gates && [string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return $net
    }
  }
  return $net
}

proc clock_of {flop} {
  set root [source_net [[$flop findITerm CLK] getNet] 1]
  set ports [$root getBTerms]
  if {![llength $ports]} {
    error "[$flop getName] has no clock port behind its clock pin"
  }
  return [[lindex $ports 0] getName]
}

# flops that take D from an input port or from a flop on the other clock, a synchronizer's first stage among them
proc is_first_stage {flop} {
  set net [source_net [[$flop findITerm D] getNet]]
  if {[llength [$net getBTerms]]} {
    return 1
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || $driver eq ""} {
    return 0
  }
  set from [$driver getInst]
  if {![string match SDFH* [[$from getMaster] getName]]} {
    return 0
  }
  return [expr {[clock_of $from] ne [clock_of $flop]}]
}

# the nearest clock gate above a flop, or the clock port for the free tree
proc branch_of {flop} {
  set net [source_net [[$flop findITerm CLK] getNet]]
  if {[llength [$net getBTerms]]} {
    return [[lindex [$net getBTerms] 0] getName]
  }
  return [[[$net getFirstOutput] getInst] getName]
}

# mean location of instances, in database units
proc centre_of {insts} {
  set xs 0.0
  set ys 0.0
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set xs [expr {$xs + $x}]
    set ys [expr {$ys + $y}]
  }
  return [list [expr {round($xs / [llength $insts])}] [expr {round($ys / [llength $insts])}]]
}
