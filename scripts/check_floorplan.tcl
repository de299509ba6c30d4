read_db $::env(PLACED)
set block [ord::get_db_block]
set failures {}
proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}
proc check {condition message} {
  if {[uplevel 1 [list expr $condition]]} {
    puts "pass: $message"
  } else {
    puts "FAIL: $message"
    lappend ::failures $message
  }
}

# starting utilization and aspect ratio, on the floorplan with its taps
set start [odb::dbDatabase_create]
odb::read_db $start $::env(FLOORPLAN)
set start_block [[$start getChip] getBlock]
set used 0.0
foreach inst [$start_block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set core [$block getCoreArea]
set width [microns [$core dx]]
set height [microns [$core dy]]
set utilization [expr {100.0 * $used / ($width * $height)}]
check {abs($utilization - 52.0) <= 1.0} [format "starting utilization %.2f%% is 52%% +-1" $utilization]
set aspect [expr {$width / $height}]
check {abs($aspect - 1.5) <= 0.05} [format "core %.2f x %.2f um has an aspect ratio of %.3f, about 1.5" $width $height $aspect]
set start_core [$start_block getCoreArea]
check {[$start_core dx] == [$core dx] && [$start_core dy] == [$core dy]} "the placed core is the floorplan's"

# macros: R0 or MY with their pins towards the logic they serve, a 2 um halo, no row and no cell within it
set facing {window,0 MY size,0 MY window,1 R0 size,1 R0 window,2 MY size,2 MY window,3 R0 size,3 R0
  start,0 R0 start,1 R0 start,2 R0 start,3 R0 grant,0 MY grant,1 MY grant,2 R0 grant,3 R0}
set halo [ord::microns_to_dbu 2.0]
set keepouts {}
set macros 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  incr macros
  set name [$inst getName]
  set orientation [$inst getOrient]
  if {![regexp {g_bank\\?\[(\d)\\?\]\.u_([a-z]+)\.u_macro$} $name -> bank role]} {
    check 0 "macro $name has no bank and role in its name"
    continue
  }
  check {$orientation in {R0 MY}} "macro $name is $orientation, R0 or MY"
  check {[dict get $facing $role,$bank] eq $orientation} "macro $name faces its logic ([dict get $facing $role,$bank])"
  set box [$inst getHalo]
  check {$box ne "NULL" && [$box xMin] >= $halo && [$box yMin] >= $halo && [$box xMax] >= $halo && [$box yMax] >= $halo} \
    "macro $name has a halo of 2 um"
  set bbox [$inst getBBox]
  lappend keepouts [list $name [expr {[$bbox xMin] - $halo}] [expr {[$bbox yMin] - $halo}] \
    [expr {[$bbox xMax] + $halo}] [expr {[$bbox yMax] + $halo}]]
}
check {$macros == 16} "16 macros ($macros)"
proc overlaps {box x0 y0 x1 y1} {
  lassign $box name bx0 by0 bx1 by1
  return [expr {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1}]
}
set rows_inside 0
foreach row [$block getRows] {
  set rbox [$row getBBox]
  foreach keepout $keepouts {
    if {[overlaps $keepout [$rbox xMin] [$rbox yMin] [$rbox xMax] [$rbox yMax]]} {
      incr rows_inside
    }
  }
}
check {$rows_inside == 0} "no row within a macro's halo ($rows_inside)"
# a global placement may still reach into a halo: it is legalized here, in memory, as the next stage does
if {[catch {check_placement} message]} {
  puts "legalizing a copy in memory: $message"
  detailed_placement
}
set cells_inside 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} {
    continue
  }
  set ibox [$inst getBBox]
  foreach keepout $keepouts {
    if {[overlaps $keepout [$ibox xMin] [$ibox yMin] [$ibox xMax] [$ibox yMax]]} {
      incr cells_inside
    }
  }
}
check {$cells_inside == 0} "no cell within a macro's halo ($cells_inside)"

# pins by edge: south, west or north, and the part of that edge
set die [$block getDieArea]
proc pin_place {port} {
  set term [$::block findBTerm $port]
  if {$term eq "NULL" || ![llength [$term getBPins]]} {
    return {none 0}
  }
  set box [[lindex [$term getBPins] 0] getBBox]
  set x [expr {double([$box xCenter] - [$::die xMin]) / [$::die dx]}]
  set y [expr {double([$box yCenter] - [$::die yMin]) / [$::die dy]}]
  if {[$box yMin] == [$::die yMin]} {
    return [list south $x]
  } elseif {[$box yMax] == [$::die yMax]} {
    return [list north $x]
  } elseif {[$box xMin] == [$::die xMin]} {
    return [list west $y]
  } elseif {[$box xMax] == [$::die xMax]} {
    return [list east $y]
  }
  return {inside 0}
}
set sides {
  {clk} south 0.45 0.55
  {pe_tx_*} south 0.0 0.5
  {pe_rx_*} south 0.5 1.0
  {rst_n} west 0.0 1.0
  {trace_open_*} west 0.5 1.0
  {trace_done_*} west 0.0 0.5
  {ring_clk ring_rst_n ring_in_*} north 0.0 0.25
  {scan_*} north 0.35 0.65
  {ring_out_*} north 0.75 1.0
}
set placed_ports 0
foreach {patterns edge from to} $sides {
  set wrong {}
  foreach term [$block getBTerms] {
    set name [$term getName]
    if {[$term getSigType] in {POWER GROUND}} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        incr placed_ports
        lassign [pin_place $name] found_edge along
        if {$found_edge ne $edge || $along < $from || $along > $to} {
          lappend wrong "$name ($found_edge [format %.2f $along])"
        }
      }
    }
  }
  check {![llength $wrong]} [format "%s on the %s edge between %.0f%% and %.0f%% %s" $patterns $edge [expr {$from * 100}] \
    [expr {$to * 100}] [lrange $wrong 0 4]]
}
set signal_ports 0
foreach term [$block getBTerms] {
  if {[$term getSigType] ni {POWER GROUND}} {
    incr signal_ports
  }
}
check {$placed_ports == $signal_ports} "every signal port has a side in the plan ($placed_ports of $signal_ports)"

# scan chains: from scan_in[i] through SI and QN to scan_out[i], one clock each, chains 0 to 6 on clk
proc load_of {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend found $iterm
    }
  }
  return $found
}
# the next scan flop or scan output behind a net, through buffers that repair may have added
proc through_buffers {start} {
  set queue [list $start]
  set seen {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach term [$net getBTerms] {
      if {$net ne $start && [string match scan_out* [$term getName]]} {
        return [list port [$term getName]]
      }
    }
    foreach iterm [load_of $net] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return [list flop [$iterm getInst]]
      }
      if {[regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]] && [dict size $seen] < 64} {
        lappend queue [[[$iterm getInst] findITerm Y] getNet]
      }
    }
  }
  return {end {}}
}
proc clock_port {flop} {
  set net [[$flop findITerm CLK] getNet]
  while {![llength [$net getBTerms]]} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
    set net [[$inst findITerm $input] getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}
# a synchronizer's first stage takes D, through buffers and inverters, from a port or a flop on the other clock
proc is_first_stage {flop} {
  set net [[$flop findITerm D] getNet]
  while {![llength [$net getBTerms]]} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $driver eq ""} {
      return 0
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      return [expr {[clock_port $inst] ne [clock_port $flop]}]
    }
    if {![regexp {^(BUF|INV|HB)} $master]} {
      return 0
    }
    set net [[$inst findITerm A] getNet]
  }
  return 1
}

set chained 0
set lengths {}
for {set chain 0} {$chain < 8} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set clocks {}
  set length 0
  set ending ""
  set last ""
  while {1} {
    lassign [through_buffers $net] kind what
    if {$kind ne "flop"} {
      set ending $what
      break
    }
    incr length
    set last $what
    dict incr clocks [clock_port $what]
    set net [[$what findITerm QN] getNet]
    if {$length > 100000} {
      break
    }
  }
  incr chained $length
  lappend lengths $length
  set expected [expr {$chain < 7 ? "clk" : "ring_clk"}]
  check {$ending eq "scan_out\[$chain\]"} "chain $chain ends at scan_out\[$chain\] ($ending)"
  check {[dict keys $clocks] eq $expected} "chain $chain: $length flops, all on $expected ($clocks)"
  check {$last ne "" && ![is_first_stage $last]} "chain $chain does not end on a synchronizer's first stage"
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
check {$chained == $scan_flops} "every scan flop is in a chain ($chained of $scan_flops)"
set core_lengths [lrange $lengths 0 6]
set shortest [tcl::mathfunc::min {*}$core_lengths]
set longest [tcl::mathfunc::max {*}$core_lengths]
check {$longest - $shortest <= 0.01 * $longest} "core chains within 1% of each other ($shortest to $longest flops)"

# spare clusters: every role of the plan, gates kept as built, the flop on the free clock tree, and every standard
# cell within the stated distance of a cluster's centre
source flow/spares.tcl
set spare_distance 28.0
set clusters {}
set spare_area 0.0
set spare_masters {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_(\w+)$} [$inst getName] -> cluster role]} {
    continue
  }
  dict set clusters $cluster $role $inst
  set master [$inst getMaster]
  dict incr spare_masters [$master getName]
  set spare_area [expr {$spare_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
check {[dict size $clusters] > 0} "spare clusters present ([dict size $clusters])"
set incomplete {}
set touchable {}
set gated {}
set centres {}
dict for {cluster cells} $clusters {
  foreach {role master_name} $spare_roles {
    if {![dict exists $cells $role] || [[[dict get $cells $role] getMaster] getName] ne $master_name} {
      lappend incomplete spare_${cluster}_$role
    }
  }
  set xs 0.0
  set ys 0.0
  dict for {role inst} $cells {
    if {$role ne "flop" && ![$inst isDoNotTouch]} {
      lappend touchable [$inst getName]
    }
    set box [$inst getBBox]
    set xs [expr {$xs + (([$box xMin] + [$box xMax]) / 2)}]
    set ys [expr {$ys + (([$box yMin] + [$box yMax]) / 2)}]
  }
  lappend centres [list [expr {$xs / [dict size $cells]}] [expr {$ys / [dict size $cells]}]]
  if {[dict exists $cells flop]} {
    set net [[[dict get $cells flop] findITerm CLK] getNet]
    while {$net ne "NULL" && ![llength [$net getBTerms]]} {
      set inst [[$net getFirstOutput] getInst]
      if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        lappend gated spare_${cluster}_flop
        break
      }
      set net [[$inst findITerm A] getNet]
    }
    if {$net eq "NULL" || [llength [$net getBTerms]] && [[lindex [$net getBTerms] 0] getName] ne "clk"} {
      lappend gated spare_${cluster}_flop
    }
  }
}
check {![llength $incomplete]} "every spare cluster holds the planned cells [lrange $incomplete 0 4]"
check {![llength $touchable]} "spare gates and ties are dont_touch [lrange $touchable 0 4]"
check {![llength $gated]} "spare flops clocked from the free clk tree [lrange $gated 0 4]"
check {$spare_area <= 100.0} [format "spare area %.2f um2, at most 100" $spare_area]
set worst 0.0
set worst_cell ""
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [string match TAPCELL* [$master getName]] ||
      [string match spare_* [$inst getName]] || [$inst getPlacementStatus] eq "NONE"} {
    continue
  }
  set box [$inst getBBox]
  set best 1e18
  foreach centre $centres {
    lassign $centre cx cy
    set best [expr {min($best, hypot((([$box xMin] + [$box xMax]) / 2) - $cx, (([$box yMin] + [$box yMax]) / 2) - $cy))}]
  }
  if {$best > $worst} {
    set worst $best
    set worst_cell [$inst getName]
  }
}
set worst [expr {$worst / [ord::microns_to_dbu 1.0]}]
check {$worst <= $spare_distance} [format "every standard cell within %.0f um of a spare cluster (farthest %.1f um, %s)" \
  $spare_distance $worst $worst_cell]
dict for {master count} $spare_masters {
  puts "spares: $count $master"
}

# layers: signal pins and wires on M1 to M7, supply straps on M8 and M9 with the supply pins on M9
set tech [[ord::get_db] getTech]
set top_signal [[$tech findLayer M7] getRoutingLevel]
set high_signals {}
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    set layers {}
    foreach bpin [$term getBPins] {
      foreach box [$bpin getBoxes] {
        dict set layers [[$box getTechLayer] getName] 1
      }
    }
    check {[dict keys $layers] eq "M9"} "supply pins of [$term getName] on M9 ([dict keys $layers])"
    continue
  }
  foreach bpin [$term getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_signal} {
        lappend high_signals [$term getName]
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    continue
  }
  set decoder [odb::new_dbWireDecoder]
  $decoder begin [$net getWire]
  while {[$decoder next] != $::odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_signal} {
      lappend high_signals [$net getName]
      break
    }
  }
  odb::delete_dbWireDecoder $decoder
}
check {![llength $high_signals]} "no signal pin or wire above M7 [lrange $high_signals 0 4]"
foreach supply {VDD VSS} {
  set layers {}
  foreach swire [[$block findNet $supply] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        dict set layers [[$box getTechLayer] getName] 1
      }
    }
  }
  check {[dict exists $layers M8] && [dict exists $layers M9]} "$supply has straps on M8 and M9 ([lsort [dict keys $layers]])"
}

if {[llength $failures]} {
  error "floorplan check: [llength $failures] failures"
}
puts "floorplan check: clean"
