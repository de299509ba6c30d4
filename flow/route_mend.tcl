# Stage 12_mend of tgen (the Makefile runs it between the routed repair and the finish)
# the routed database's last misses that a flavour swap cannot mend, changed in place: a net whose pins still pass
# 300 ps of slew at either corner (20 ps inside the 320 ps limit) behind a driver already in SLVT has its farther loads
# moved to a copy of its driver, and a standard cell farther than 27 um from every spare cluster's centre (the
# floorplan check allows 28) moves towards the nearest centre to 26 um. Only the changed nets are routed again; every
# other net keeps its wires. Where nothing is to be mended, the database passes through unchanged
set level_name [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : "tgen"}]
# the ECO's procedures (legalization of named cells, held wires, the router's report) serve this stage in a folder
# of its own
set ::env(ECO_DIR) build/$level_name/12_mend
source flow/eco_common.tcl
read_corners $out/12_repair.odb
read_spef -corner slow $out/12_repair.spef
read_spef -corner fast $out/12_repair.spef
set block [ord::get_db_block]
set db [ord::get_db]
set slew_aim 300.0
set spare_limit_um 27.0
set spare_aim_um 26.0
set report [open $out/reports/12_mend.txt w]
proc note {text} {
  puts "12_mend: $text"
  puts $::report $text
}
proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

# nets to split: a load pin over the aim, after the routed repair's swaps (slew_max is the worse of the two corners)
set split_nets {}
set split_worst {}
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin direction] ne "input"} {
    continue
  }
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew <= $slew_aim} {
    continue
  }
  set inst [$block findInst [escaped [get_full_name [get_cells -of_objects $pin]]]]
  set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [get_property $pin lib_pin_name]]}]
  set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
  set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
  if {$driver eq "NULL" || [$net getSigType] eq "CLOCK"} {
    error "12_mend: [get_full_name $pin] at $slew ps on a net that this stage does not split"
  }
  # a tie cell's net holds a constant, whose slew no limit judges
  if {[string match TIE* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  dict set split_nets [$net getName] $net
  if {![dict exists $split_worst [$net getName]] || $slew > [dict get $split_worst [$net getName]]} {
    dict set split_worst [$net getName] $slew
  }
}

# standard cells beyond the spare limit, measured as the floorplan check measures: between the centres of the cell's
# box and of the cluster's cells' boxes
proc box_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
set clusters {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_\w+$} [$inst getName] -> cluster]} {
    dict lappend clusters $cluster [box_centre $inst]
  }
}
set centres {}
dict for {cluster points} $clusters {
  set xs 0.0
  set ys 0.0
  foreach point $points {
    set xs [expr {$xs + [lindex $point 0]}]
    set ys [expr {$ys + [lindex $point 1]}]
  }
  lappend centres [list [expr {$xs / [llength $points]}] [expr {$ys / [llength $points]}]]
}
proc nearest_centre {point} {
  set best {}
  set distance 1e18
  foreach centre $::centres {
    set d [expr {hypot([lindex $point 0] - [lindex $centre 0], [lindex $point 1] - [lindex $centre 1])}]
    if {$d < $distance} {
      set distance $d
      set best $centre
    }
  }
  return [list $best $distance]
}
proc far_cells {limit_um} {
  set limit [ord::microns_to_dbu $limit_um]
  set far {}
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [string match TAPCELL* [$master getName]] ||
        [string match spare_* [$inst getName]] || [$inst getPlacementStatus] eq "NONE"} {
      continue
    }
    lassign [nearest_centre [box_centre $inst]] centre distance
    if {$distance > $limit} {
      lappend far [list $inst $centre $distance]
    }
  }
  return $far
}
set far [far_cells $spare_limit_um]
if {![llength $centres] && [llength $far]} {
  error "12_mend: no spare cluster in the database"
}

if {![dict size $split_nets] && ![llength $far]} {
  note "nothing to mend: no pin above $slew_aim ps of slew, no cell beyond $spare_limit_um um of a spare cluster"
  close $report
  write_checkpoint 12_mend
  file copy -force $out/12_repair.spef $out/12_mend.spef
  report_stage 12_mend
  exit 0
}

# incremental global routing from the routed database's guides, with the flow's layers and adjustments
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-M7 0.20
global_route -start_incremental

set moved {}
set touched [dict create]
proc touch_nets {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set ::touched [$net getName] $net
    }
  }
}

# a split: the loads farther from the driver than the median load (by their box centres' Manhattan distance) move
# to a copy of the driver, placed at their mean and driven from the driver's own input
set index 0
dict for {name net} $split_nets {
  set driver_term [$net getFirstOutput]
  if {$driver_term eq "NULL"} {
    error "12_mend: net $name has no driver to copy"
  }
  set driver [$driver_term getInst]
  set master [$driver getMaster]
  if {![string match BUF* [$master getName]] || [$driver findITerm A] eq "NULL"} {
    error "12_mend: net $name is driven by [$driver getName] ([$master getName]), which this stage does not copy"
  }
  set source [[$driver findITerm A] getNet]
  lassign [box_centre $driver] dx dy
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    lassign [box_centre [$iterm getInst]] x y
    lappend loads [list [expr {abs($x - $dx) + abs($y - $dy)}] $iterm $x $y]
  }
  set loads [lsort -real -index 0 $loads]
  set far_loads [lrange $loads [expr {[llength $loads] / 2}] end]
  set sum_x 0.0
  set sum_y 0.0
  foreach load $far_loads {
    set sum_x [expr {$sum_x + [lindex $load 2]}]
    set sum_y [expr {$sum_y + [lindex $load 3]}]
  }
  set copy_name mend_split_$index
  set copy [odb::dbInst_create $block $master $copy_name]
  set copy_net [odb::dbNet_create $block mend_split_net_$index]
  [$copy findITerm A] connect $source
  [$copy findITerm Y] connect $copy_net
  foreach load $far_loads {
    set iterm [lindex $load 1]
    $iterm disconnect
    $iterm connect $copy_net
  }
  $copy setOrient R0
  $copy setLocation [expr {round($sum_x / [llength $far_loads] - [$master getWidth] / 2.0)}] \
    [expr {round($sum_y / [llength $far_loads] - [$master getHeight] / 2.0)}]
  $copy setPlacementStatus PLACED
  global_connect
  lappend moved $copy_name
  dict set touched $name $net
  dict set touched [$source getName] $source
  dict set touched [$copy_net getName] $copy_net
  note [format "split %s (driver %s, %s, %d loads, worst %.1f ps): %d loads to %s" $name [$driver getName] \
    [$master getName] [llength $loads] [dict get $split_worst $name] [llength $far_loads] $copy_name]
  incr index
}

# a far cell moves along the line to its nearest centre until it lies spare_aim_um from it
foreach entry $far {
  lassign $entry inst centre distance
  lassign [box_centre $inst] x y
  set keep [expr {[ord::microns_to_dbu $spare_aim_um] / $distance}]
  set nx [expr {[lindex $centre 0] + ($x - [lindex $centre 0]) * $keep}]
  set ny [expr {[lindex $centre 1] + ($y - [lindex $centre 1]) * $keep}]
  lassign [$inst getLocation] lx ly
  $inst setLocation [expr {round($lx + $nx - $x)}] [expr {round($ly + $ny - $y)}]
  lappend moved [$inst getName]
  touch_nets $inst
  note [format "move %s (%s) from %.1f um of a spare cluster's centre to %.1f um" [$inst getName] \
    [[$inst getMaster] getName] [ord::dbu_to_microns [expr {round($distance)}]] $spare_aim_um]
}

legalize_only $moved
foreach name $moved {
  touch_nets [$block findInst $name]
}
set left [far_cells 28.0]
if {[llength $left]} {
  error "12_mend: [[lindex $left 0 0] getName] still beyond 28 um of a spare cluster after legalization"
}

# the changed nets lose their wires and are routed again; every other net keeps its wires and loses its guides for
# the route, so that the router routes the changed nets alone (runs/frozen-route-mend.rst gives the runs with more
# nets free), and gets them back after it: the ECO's stages route from the frozen database's guides
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $out/reports/12_mend_congestion.rpt
set held 0
set unwired 0
set held_guides {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [dict exists $touched [$net getName]]} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    if {[llength [$net getGuides]]} {
      incr unwired
    }
    continue
  }
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend held_guides [list $net [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] \
      [$box yMax] [$guide isCongested]]
  }
  $net clearGuides
  incr held
}
note "[dict size $touched] nets routed again: [lsort [dict keys $touched]]"
close $report
puts "12_mend: $held nets keep their wires without guides; $unwired other nets without wires keep their guides"
# the tree's nets keep their wires, without their non-default rule for the route (release_held_rules); none of them
# is routed again here
dict for {name net} $touched {
  if {[$net getNonDefaultRule] ne "NULL"} {
    error "12_mend: $name has a non-default rule and is to be routed again"
  }
}
set released [release_held_rules 12_mend]
set drc_report $out/reports/12_mend_drc.rpt
file delete $drc_report
detailed_route -output_drc $drc_report -droute_end_iter 64 -drc_report_iter_step 1 -verbose 1
restore_held_rules $released
foreach entry $held_guides {
  lassign $entry net layer via_layer x0 y0 x1 y1 congested
  odb::dbGuide_create $net $layer $via_layer [odb::Rect -args $x0 $y0 $x1 $y1] $congested
}
puts "12_mend: [llength $held_guides] guides given back to the held nets"
set violations [llength [read_drc_report $drc_report]]
if {$violations} {
  error "12_mend: $violations routing violations left"
}
if {[repair_antennas]} {
  error "12_mend: the changed nets break the antenna rule"
}
check_antennas -report_file $out/reports/12_mend_antenna.rpt

write_checkpoint 12_mend

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/12_mend.spef
read_spef -corner slow $out/12_mend.spef
read_spef -corner fast $out/12_mend.spef
set worst 0.0
foreach pin [get_pins -hierarchical *] {
  set slew [get_property $pin slew_max]
  if {$slew ne "" && $slew > $worst} {
    set worst $slew
  }
}
puts [format "12_mend: worst slew after the change %.1f ps" $worst]
report_clock_tree 12_mend
report_stage 12_mend
