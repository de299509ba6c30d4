source flow/corners.tcl

# ECO_DIR points the scripts at a trial folder
set eco [expr {[info exists ::env(ECO_DIR)] ? $::env(ECO_DIR) : "build/tgen_eco"}]
file mkdir $eco/reports

# ECO checkpoints keep the supplies of added cells
proc write_eco_checkpoint {name} {
  global_connect
  write_db $::eco/$name.odb
}

# file of names, one a line
proc read_names {path} {
  set file [open $path]
  set names [split [string trim [read $file]] "\n"]
  close $file
  return [lsearch -all -inline -not -exact $names ""]
}

proc write_names {path names} {
  set file [open $path w]
  foreach name $names {
    puts $file $name
  }
  close $file
}

# setup at SS and hold at FF with the functional constraints (scan_en held at 0), from the parasitics loaded
proc eco_figures {stage} {
  set_case_analysis 0 [get_ports scan_en]
  set setup [format %.1f [sta::worst_slack -max -corner slow]]
  set setup_tns [format %.1f [sta::total_negative_slack -max -corner slow]]
  set hold [format %.1f [sta::worst_slack -min -corner fast]]
  report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded -digits 1 \
    > $::eco/reports/$stage.setup.rpt
  report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded -digits 1 \
    > $::eco/reports/$stage.hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $::eco/reports/$stage.drv.rpt
  unset_case_analysis [get_ports scan_en]

  set cells 0
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [string match TAPCELL* [$master getName]]} {
      continue
    }
    incr cells
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  set figures [dict create stage $stage setup_wns_slow_ps $setup setup_tns_slow_ps $setup_tns \
    hold_wns_fast_ps $hold cells $cells cell_area_um2 [format %.1f $area]]
  set file [open $::eco/reports/$stage.figures w]
  dict for {key value} $figures {
    puts $file "$key $value"
    puts "$stage $key $value"
  }
  close $file
}

# the router's messages reach the stage's log (build/tgen_eco/logs/STAGE.log, named by the Makefile's run macro),
# not the caught error; this reads its last part
proc read_log_tail {stage} {
  set path $::eco/logs/$stage.log
  if {![file exists $path]} {
    error "no log $path to read the router's messages from"
  }
  set file [open $path]
  set text [read $file]
  close $file
  return [string range $text end-200000 end]
}

# the pins that a stopped detailed route names in DRT-1231 (a pin without access point), read from the stage's log
proc eco_route_stop_pins {stage} {
  set pins {}
  foreach {- pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have} [read_log_tail $stage]] {
    lappend pins $pin
  }
  return [lsort -unique $pins]
}

# detailed routing of the nets without wires, in one attempt; eco_route.tcl runs its attempts in sessions of their own
proc eco_detailed_route {stage} {
  set drc_report $::eco/reports/${stage}_drc.rpt
  if {[catch {detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1} message]} {
    set pins [eco_route_stop_pins $stage]
    error "$stage: detailed_route stopped: $message[expr {[llength $pins] ? " at [join $pins { }]" : ""}]"
  }
}

# legalization that moves only the named cells: the other placed cells are locked for it and released after it
proc legalize_only {names} {
  set free [dict create]
  foreach name $names {
    dict set free $name 1
  }
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $free [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  check_placement -verbose
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  return [llength $locked]
}

# the detailed router rips up any net that has guides and lies near one of its violations, frozen nets too; a net
# without guides keeps its wires. Routed nets whose guides stay clear of the area that the new routes take (the
# guides of the nets without wires and the boxes of the cells that the patch step placed, grown by halo_um) lose
# their guides, so that only the frozen nets inside that area can move. The clock tree's nets outside it are held as
# well, with their non-default rule taken off for the route (release_held_rules)
proc keep_frozen_wires {halo_um} {
  set block [ord::get_db_block]
  set bin [ord::microns_to_dbu 1.0]
  set halo [ord::microns_to_dbu $halo_um]
  set dirty [dict create]
  set boxes {}
  set unrouted 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} {
      continue
    }
    incr unrouted
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach path [list $::eco/eco_added.txt $::eco/reports/eco_2_repaired.txt] {
    foreach name [read_names $path] {
      set inst [$block findInst $name]
      if {$inst ne "NULL"} {
        set box [$inst getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    for {set x [expr {($x0 - $halo) / $bin}]} {$x <= ($x1 + $halo) / $bin} {incr x} {
      for {set y [expr {($y0 - $halo) / $bin}]} {$y <= ($y1 + $halo) / $bin} {incr y} {
        dict set dirty $x,$y 1
      }
    }
  }

  set kept 0
  set movable 0
  set ndr_movable 0
  set guides_left 0
  # the guides taken from the held nets, for the fix pass (flow/eco_route_fix.tcl), which may give some back
  set held [open $::eco/eco_3_held_guides.txt w]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set guides [$net getGuides]
    if {[$net getWire] eq "NULL"} {
      incr guides_left [llength $guides]
      continue
    }
    set inside 0
    foreach guide $guides {
      set box [$guide getBox]
      for {set x [expr {[$box xMin] / $bin}]} {!$inside && $x <= [$box xMax] / $bin} {incr x} {
        for {set y [expr {[$box yMin] / $bin}]} {$y <= [$box yMax] / $bin} {incr y} {
          if {[dict exists $dirty $x,$y]} {
            set inside 1
            break
          }
        }
      }
      if {$inside} {
        break
      }
    }
    if {$inside} {
      incr movable
      if {[$net getNonDefaultRule] ne "NULL"} {
        incr ndr_movable
      }
      incr guides_left [llength $guides]
    } elseif {[llength $guides]} {
      foreach guide $guides {
        set box [$guide getBox]
        puts $held "[$net getName] [[$guide getLayer] getName] [[$guide getViaLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      }
      $net clearGuides
      incr kept
    }
  }
  close $held
  puts [format "eco_3_route: %d nets without wires, %d um2 of routing area around them and the new cells (halo %.1f um), %d routed nets inside it may move (%d of them clock nets with a non-default rule), %d keep their wires, %d guides left" \
    $unrouted [dict size $dirty] $halo_um $movable $ndr_movable $kept $guides_left]
  return [dict create unrouted $unrouted area [dict size $dirty] movable $movable ndr_movable $ndr_movable kept $kept \
    guides $guides_left]
}

# the clock tree's nets are drawn under its non-default rule (double spacing). Held (wires kept, no guides), they are
# read back by the detailed router under that rule against the rails and their own cells' pins, which the route that
# drew them had not done: in a route of five changed nets on the routed frozen database, all but one of 610
# violations after the second pass lay on such a held wire, 483 of them against the supply nets, while sign-off's
# deck reads the same wires clean (runs/frozen-route-mend.rst); on the release 1.2 frozen database the ECO's route
# held 123 violations on 76 held nets, 69 of them the tree's. Before a route of a routed database, every held net
# with a rule loses it; restore_held_rules gives it back after the route. A net routed again keeps its rule
proc release_held_rules {stage} {
  set released {}
  foreach net [[ord::get_db_block] getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL" || [$net getWire] eq "NULL" || [llength [$net getGuides]]} {
      continue
    }
    lappend released [list $net $rule]
    $net setNonDefaultRule NULL
  }
  puts "$stage: [llength $released] held nets lose their non-default rule for the route"
  return $released
}

proc restore_held_rules {released} {
  foreach entry $released {
    lassign $entry net rule
    $net setNonDefaultRule $rule
  }
}

# violations in a detailed router's report: a list of {layer x0 y0 x1 y1 sources} in microns; a report that is missing
# or holds a record that does not parse stops the stage
proc read_drc_report {path} {
  if {![file exists $path]} {
    error "no router report $path"
  }
  set file [open $path]
  set lines [split [read $file] "\n"]
  close $file
  set violations {}
  set sources {}
  set open 0
  foreach line $lines {
    if {[regexp {^violation type:} $line]} {
      if {$open} {
        error "$path: a violation without bbox before '$line'"
      }
      set open 1
      set sources {}
    } elseif {[regexp {^\s*srcs:(.*)$} $line -> text]} {
      set sources [regexp -all -inline {\S+} $text]
    } elseif {[regexp {^\s*bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) on Layer (\S+)} \
        $line -> x0 y0 x1 y1 layer]} {
      if {!$open} {
        error "$path: a bbox without violation type: '$line'"
      }
      lappend violations [list $layer $x0 $y0 $x1 $y1 $sources]
      set open 0
    } elseif {[string trim $line] ne ""} {
      error "$path: line not read: '$line'"
    }
  }
  if {$open} {
    error "$path: the last violation has no bbox"
  }
  return $violations
}

# the nets of the pins listed in the files that exist (INSTANCE/PIN a line, # starts a comment), in the order of the
# sorted pins; a pin that names no instance or no net stops the stage
proc listed_pin_nets {stage paths} {
  set pins {}
  foreach path $paths {
    if {[file exists $path]} {
      foreach line [read_names $path] {
        if {![string match "#*" $line]} {
          lappend pins $line
        }
      }
    }
  }
  set block [ord::get_db_block]
  set result {}
  foreach pin [lsort -unique $pins] {
    if {![regexp {^(.+)/([^/]+)$} $pin -> inst_name pin_name]} {
      error "$stage: '$pin' is not INSTANCE/PIN"
    }
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      error "$stage: no instance $inst_name"
    }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "$stage: no net on $pin"
    }
    lappend result $pin [$iterm getNet]
  }
  return $result
}

# detailed route of the nets with guides in this session, up to end_iter passes; a route that stops on DRT-1231
# appends the pins it names to pins_file for the next attempt, which runs in a session of its own, and exits 3
proc eco_route_or_stop {stage drc_report end_iter pins_file} {
  file delete $drc_report
  if {[catch {detailed_route -output_drc $drc_report -droute_end_iter $end_iter -verbose 1} message]} {
    puts "$stage: detailed_route stopped: $message"
    set found [eco_route_stop_pins $stage]
    if {[llength $found]} {
      set file [open $pins_file a]
      foreach pin $found {
        puts $file $pin
      }
      close $file
      puts "$stage: retry with [join $found { }]"
    }
    exit 3
  }
}
