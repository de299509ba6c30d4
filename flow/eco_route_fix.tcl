# Fix pass of the ECO route, in a session of its own after flow/eco_route.tcl left violations: only the nets around
# the violations are routed again, every other net keeps its wires. The detailed router routes the nets that have
# guides and holds the others, so each net whose guides reach a violation's box grown by the halo (ECO_FIX_HALO_UM),
# and each net that the report names, loses its wires and has guides: its own, or those that eco_3_route took from it
# when it held the net (eco_3_held_guides.txt). All other nets lose their guides. ECO_FIX_ROUND names the pass: the
# first starts from eco_3_route's report, a later one from the previous pass's. With no violation left the pass
# writes eco_3_route.odb; otherwise eco_3_route_open.odb again for the next pass, and exits 4. A pass that stops on
# DRT-1231 lists its pins and exits 3, and the Makefile runs it again from the same database.
source flow/eco_common.tcl
set round $::env(ECO_FIX_ROUND)
set halo_um $::env(ECO_FIX_HALO_UM)
read_corners $eco/eco_3_route_open.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set_routing_layers -signal M2-M7 -clock M4-M7

set report [expr {$round == 1 ? "$eco/reports/eco_3_route_drc.rpt" : "$eco/reports/eco_3_route_fix[expr {$round - 1}]_drc.rpt"}]
set violations [read_drc_report $report]
if {![llength $violations]} {
  error "eco_3_route_fix$round: no violation in $report"
}

# the net of a report's source: names there may carry escapes that the database's names lack
proc report_net {source} {
  if {![string match net:* $source]} {
    return NULL
  }
  set name [string range $source 4 end]
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    set net [[ord::get_db_block] findNet [string map {\\ ""} $name]]
  }
  if {$net eq "NULL"} {
    error "eco_3_route_fix: report names net $name, which the database lacks"
  }
  return $net
}

# guides taken from held nets by eco_3_route and by the earlier fix passes: a net loses its guides only once, in the
# first of them that holds it, and has them back only in the database of the pass that routes it again
set held_guides [dict create]
set held_files [list $eco/eco_3_held_guides.txt]
for {set earlier 1} {$earlier < $round} {incr earlier} {
  lappend held_files $eco/eco_3_route_fix${earlier}_held_guides.txt
}
foreach path $held_files {
  set file [open $path]
  foreach line [split [read $file] "\n"] {
    if {$line eq ""} {
      continue
    }
    set fields [split $line " "]
    if {[llength $fields] != 7} {
      error "eco_3_route_fix: line not read in $path: '$line'"
    }
    dict lappend held_guides [lindex $fields 0] [lrange $fields 1 end]
  }
  close $file
}
set held [open $eco/eco_3_route_fix${round}_held_guides.txt w]

# pins on which a fix pass stopped with DRT-1231 (no access point): eco/route_fix_pins.txt lists those of earlier
# runs, eco_3_route_fix_pins.txt those of this run's stopped passes; their nets route again with the others
set named [dict create]
foreach {pin net} [listed_pin_nets eco_3_route_fix$round [list eco/route_fix_pins.txt $eco/eco_3_route_fix_pins.txt]] {
  puts "eco_3_route_fix$round: $pin on [$net getName] routes again"
  dict set named [$net getName] 1
}

set halo [ord::microns_to_dbu $halo_um]
set boxes {}
foreach violation $violations {
  lassign $violation layer x0 y0 x1 y1 sources
  lappend boxes [list [expr {[ord::microns_to_dbu $x0] - $halo}] [expr {[ord::microns_to_dbu $y0] - $halo}] \
    [expr {[ord::microns_to_dbu $x1] + $halo}] [expr {[ord::microns_to_dbu $y1] + $halo}]]
  foreach source $sources {
    set net [report_net $source]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set named [$net getName] 1
    }
  }
}

proc boxes_meet {box boxes} {
  lassign $box a0 b0 a1 b1
  foreach other $boxes {
    lassign $other x0 y0 x1 y1
    if {$a0 <= $x1 && $x0 <= $a1 && $b0 <= $y1 && $y0 <= $b1} {
      return 1
    }
  }
  return 0
}

set rerouted 0
set ndr_open 0
set given_back 0
set kept 0
set names {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides [list [[$guide getLayer] getName] [[$guide getViaLayer] getName] [$box xMin] [$box yMin] [$box xMax] \
      [$box yMax]]
  }
  set own [llength $guides]
  if {!$own && [dict exists $held_guides $name]} {
    set guides [dict get $held_guides $name]
  }
  set reroute [dict exists $named $name]
  foreach guide $guides {
    if {$reroute} {
      break
    }
    set reroute [boxes_meet [lrange $guide 2 5] $boxes]
  }
  if {!$reroute && $own && [$net getNonDefaultRule] ne "NULL"} {
    # a clock net with a non-default rule keeps its wires and its guides, so that the router may move it (as in
    # eco_3_route)
    incr ndr_open
    continue
  }
  if {!$reroute} {
    if {$own} {
      foreach guide $guides {
        puts $held "$name [join $guide { }]"
      }
      $net clearGuides
    }
    incr kept
    continue
  }
  if {![llength $guides]} {
    error "eco_3_route_fix$round: net $name lies at a violation but has no guides to route it by"
  }
  if {!$own} {
    foreach guide $guides {
      lassign $guide layer_name via_layer_name x0 y0 x1 y1
      set layer [$tech findLayer $layer_name]
      set via_layer [$tech findLayer $via_layer_name]
      if {$layer eq "NULL" || $via_layer eq "NULL"} {
        error "eco_3_route_fix$round: no layer $layer_name or $via_layer_name for a guide of $name"
      }
      odb::dbGuide_create $net $layer $via_layer [odb::Rect -args $x0 $y0 $x1 $y1] 0
    }
    incr given_back
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend names $name
  incr rerouted
}
close $held
write_names $eco/reports/eco_3_route_fix${round}_nets.txt $names
puts [format "eco_3_route_fix%d: %d violations in %s, halo %.1f um: %d nets route again (%d with the guides that eco_3_route took), %d clock nets with a non-default rule keep wires and guides, %d keep their wires" \
  $round [llength $violations] [file tail $report] $halo_um $rerouted $given_back $ndr_open $kept]

# ECO_FIX_DRY=1 stops here: a trial of the choice of nets, without the route
if {[info exists ::env(ECO_FIX_DRY)] && $::env(ECO_FIX_DRY)} {
  puts "eco_3_route_fix$round: dry run, no route"
  write_eco_checkpoint eco_3_route_fix_dry
  exit 0
}
set drc_report $eco/reports/eco_3_route_fix${round}_drc.rpt
set released [release_held_rules eco_3_route_fix$round]
eco_route_or_stop eco_3_route_fix$round $drc_report 20 $eco/eco_3_route_fix_pins.txt
restore_held_rules $released
set left [llength [read_drc_report $drc_report]]
if {$left} {
  puts "eco_3_route_fix$round: $left violations left"
  write_eco_checkpoint eco_3_route_open
  exit 4
}
puts "eco_3_route_fix$round: no violation left"
write_eco_checkpoint eco_3_route
