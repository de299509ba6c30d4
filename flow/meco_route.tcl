source flow/meco_common.tcl
read_db $meco/meco_1_edit.odb
set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M4-M7

proc box_of {rect} {
  return [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1}]
}

# DRT-1231 (a pin without access point) can stop the router on a held net that the change did not touch, as in the
# ECO's route. Each attempt runs in a session of its own (the Makefile runs up to three): one that stops adds the pins
# it names to meco_2_route_pins.txt, and the next attempt routes those pins' nets again from their guides.
set stop_nets {}
set pins_file $meco/meco_2_route_pins.txt
if {[file exists $pins_file]} {
  foreach pin [read_names $pins_file] {
    if {![regexp {^(.+)/([^/]+)$} $pin -> inst_name pin_name]} {
      error "meco_2_route: '$pin' is not INSTANCE/PIN"
    }
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL" || [set iterm [$inst findITerm $pin_name]] eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "meco_2_route: no net on $pin"
    }
    set net [$iterm getNet]
    if {![llength [$net getGuides]]} {
      error "meco_2_route: net [$net getName] of $pin has no guides to route from"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend stop_nets [$net getName]
  }
}
set stop_nets [lsort -unique $stop_nets]

# the routed nets have guides and no wires; the area that their routes take is their guides' box, grown by 10 um.
# A changed net left with one pin (a tie whose loads all moved) has nothing to route.
set changed [dict create]
set window {}
set single {}
foreach name [lsort -unique [concat [read_names $meco/meco_nets.txt] $stop_nets]] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "meco_2_route: no net $name"
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    if {[$net getWire] ne "NULL"} {
      error "meco_2_route: net $name of one pin has wires"
    }
    lappend single $name
    continue
  }
  if {[$net getWire] ne "NULL" || ![llength [$net getGuides]]} {
    error "meco_2_route: changed net $name has wires or no guides"
  }
  dict set changed $name 1
  foreach guide [$net getGuides] {
    set box [box_of [$guide getBox]]
    if {![llength $window]} {
      set window $box
    }
    lassign $window x0 y0 x1 y1
    lassign $box bx0 by0 bx1 by1
    set window [list [expr {min($x0, $bx0)}] [expr {min($y0, $by0)}] [expr {max($x1, $bx1)}] [expr {max($y1, $by1)}]]
  }
}
set halo [ord::microns_to_dbu 10.0]
lassign $window x0 y0 x1 y1
set window [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]]

# The detailed router routes the nets that have guides and rips up any net with guides near a violation, but leaves
# a net without guides as it is. On the whole block it still took over 11 GB within minutes with only the changed
# nets guided, whether the other nets were regular or special, so this scratch session keeps only the window: the
# cells outside it go, every other net loses its guides and holds its wires (a net whose pins all lie outside may
# still cross the window), and the changed nets' routes go out as DEF, which the finish step splices into the edited
# database.
# the router's regions at the window's edge reach a few um beyond it, so the cells kept reach 5 um further: a held
# wire that lost its cell's pin would read as a minimum-area violation there
set reach [ord::microns_to_dbu 5.0]
lassign $window x0 y0 x1 y1
set kept_area [list [expr {$x0 - $reach}] [expr {$y0 - $reach}] [expr {$x1 + $reach}] [expr {$y1 + $reach}]]
# the scratch session may remove spares and ties, which are dont_touch
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
  }
}
set destroyed 0
foreach inst [$block getInsts] {
  if {![overlaps [box_of [$inst getBBox]] $kept_area]} {
    if {[$inst isDoNotTouch]} {
      $inst setDoNotTouch 0
    }
    odb::dbInst_destroy $inst
    incr destroyed
  }
}
set removed 0
set held 0
foreach net [$block getNets] {
  if {[dict exists $changed [$net getName]] || [$net isSpecial]} {
    continue
  }
  if {![llength [$net getITerms]] && ![llength [$net getBTerms]] && [$net getWire] eq "NULL"} {
    odb::dbNet_destroy $net
    incr removed
    continue
  }
  $net clearGuides
  incr held
}
# the router's workers tile the die by the global routing cells, empty or not, so the die and that grid shrink to
# the window
set step [ord::microns_to_dbu 0.57]
set grid [$block getGCellGrid]
if {$grid ne "NULL"} {
  set lines [$grid getGridX]
  if {[llength $lines] > 1} {
    set step [expr {[lindex $lines 1] - [lindex $lines 0]}]
  }
} else {
  set grid [odb::dbGCellGrid_create $block]
}
lassign $window x0 y0 x1 y1
set x0 [expr {max(0, $x0 / $step * $step)}]
set y0 [expr {max(0, $y0 / $step * $step)}]
set die [$block getDieArea]
set x1 [expr {min([$die xMax], ($x1 / $step + 1) * $step)}]
set y1 [expr {min([$die yMax], ($y1 / $step + 1) * $step)}]
set window [list $x0 $y0 $x1 $y1]
$block setDieArea [odb::Rect -args $x0 $y0 $x1 $y1]
$grid resetGrid
$grid addGridPatternX $x0 [expr {($x1 - $x0) / $step}] $step
$grid addGridPatternY $y0 [expr {($y1 - $y0) / $step}] $step

puts [format "meco_2_route: %d changed nets keep their guides in the window %.1f %.1f %.1f %.1f um;\
  %d cells outside it left out, %d nets without pins or wires removed, %d nets held" [dict size $changed] \
  {*}[lmap value $window {ord::dbu_to_microns $value}] $destroyed $removed $held]

# three passes: a pass over the window takes about ten minutes, the changed nets' shorts were gone after the second
# on the release 1.1 database, and what is left then lies between held wires, which no pass repairs
set start [clock milliseconds]
if {[catch {detailed_route -output_drc $meco/reports/meco_2_route_drc.rpt -droute_end_iter 3 -verbose 1} message]} {
  puts "meco_2_route: detailed_route stopped: $message"
  set log $meco/logs/meco_2_route.log
  if {![file exists $log]} {
    error "meco_2_route: no log $log to read the router's messages from"
  }
  set file [open $log]
  set found {}
  foreach {- pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have} [read $file]] {
    lappend found $pin
  }
  close $file
  if {[llength $found]} {
    set file [open $pins_file a]
    foreach pin [lsort -unique $found] {
      puts $file $pin
    }
    close $file
    puts "meco_2_route: retry with [join [lsort -unique $found] { }]"
  }
  exit 3
}
set seconds [expr {([clock milliseconds] - $start) / 1000.0}]
write_lines $meco/meco_2_routed.txt [dict keys $changed]

set unrouted {}
foreach name [dict keys $changed] {
  if {[[$block findNet $name] getWire] eq "NULL"} {
    lappend unrouted $name
  }
}
if {[llength $unrouted]} {
  error "meco_2_route: nets without wires after the route: [join $unrouted { }]"
}
# violations that touch a routed net count; the others lie between held wires of the scratch session
set file [open $meco/reports/meco_2_route_drc.rpt]
set text [read $file]
close $file
set violations 0
set held_violations 0
foreach {- sources} [regexp -all -inline {srcs:([^\n]*)} $text] {
  set routed 0
  foreach source $sources {
    if {[dict exists $changed [string map {net: "" \\ ""} $source]]} {
      set routed 1
    }
  }
  if {$routed} {
    incr violations
  } else {
    incr held_violations
  }
}
write_lines $meco/reports/meco_2_route.txt [list \
  "detailed route of [dict size $changed] nets in a window of the block, $held nets held in it" \
  "nets routed again after a stop on a pin without access point: [llength $stop_nets] [join $stop_nets { }]" \
  "changed nets left with one pin, without wires: [llength $single] [join $single { }]" \
  [format "route time %.1f s" $seconds] \
  "violations in the last report on routed nets $violations, between held wires $held_violations"]
puts [format "meco_2_route: %.1f s, %d violations on routed nets, %d between held wires" $seconds $violations \
  $held_violations]
write_def $meco/meco_2_route.def
if {$violations} {
  error "meco_2_route: $violations violations in $meco/reports/meco_2_route_drc.rpt"
}
