source flow/corners.tcl

# the start is the routed ECO database; MECO_START and MECO_DIR point a trial run elsewhere
set meco [expr {[info exists ::env(MECO_DIR)] ? $::env(MECO_DIR) : "build/tgen_meco"}]
set meco_start [expr {[info exists ::env(MECO_START)] ? $::env(MECO_START) : "build/tgen_eco/final.odb"}]
set meco_start_spef [file rootname $meco_start].spef
file mkdir $meco/reports

proc read_names {path} {
  set file [open $path]
  set names [split [string trim [read $file]] "\n"]
  close $file
  return [lsearch -all -inline -not -exact $names ""]
}

proc write_lines {path lines} {
  set file [open $path w]
  foreach line $lines {
    puts $file $line
  }
  close $file
}

# the database keeps a backslash before each bracket of an escaped Verilog name
proc plain_name {name} {
  return [string map {\\ ""} $name]
}

# every instance, fill and taps included, by name: master, location and orientation
proc cell_table {block} {
  set table [dict create]
  foreach inst [$block getInsts] {
    dict set table [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $table
}

proc cell_table_differences {start_block block} {
  set start_cells [cell_table $start_block]
  set cells [cell_table $block]
  set differences {}
  dict for {name entry} $cells {
    if {![dict exists $start_cells $name]} {
      lappend differences "added $name $entry"
    } elseif {[dict get $start_cells $name] ne $entry} {
      lappend differences "changed $name [dict get $start_cells $name] -> $entry"
    }
  }
  dict for {name entry} $start_cells {
    if {![dict exists $cells $name]} {
      lappend differences "removed $name $entry"
    }
  }
  return $differences
}

# slack of the worst path through a pin, setup at SS and hold at FF, in ps ("none" where no path is timed)
proc pin_slacks {pin} {
  set_case_analysis 0 [get_ports scan_en]
  set result {}
  foreach {side corner} {max slow min fast} {
    set paths [find_timing_paths -through [get_pins $pin] -path_delay $side -corner $corner]
    if {[llength $paths]} {
      lappend result [format %.1f [expr {[get_property [lindex $paths 0] slack] * 1.0}]]
    } else {
      lappend result none
    }
  }
  unset_case_analysis [get_ports scan_en]
  return $result
}

# wires of nets from the steps that scripts/meco_wires.py reads out of a routed DEF file
proc encode_wires {block steps_text} {
  set tech [[$block getDataBase] getTech]
  set encoder [odb::dbWireEncoder]
  set net ""
  set nets {}
  foreach line [split $steps_text "\n"] {
    set words [split [string trim $line]]
    switch -- [lindex $words 0] {
      NET {
        if {$net ne ""} {
          $encoder end
        }
        set net [$block findNet [lindex $words 1]]
        if {$net eq "NULL"} {
          error "encode_wires: no net [lindex $words 1]"
        }
        if {[$net getWire] ne "NULL"} {
          error "encode_wires: net [lindex $words 1] has wires already"
        }
        $encoder begin [odb::dbWire_create $net]
        lappend nets [$net getName]
      }
      PATH {
        set layer [$tech findLayer [lindex $words 1]]
        if {$layer eq "NULL"} {
          error "encode_wires: no layer [lindex $words 1]"
        }
        $encoder newPath $layer ROUTED
      }
      POINT {
        $encoder addPoint {*}[lrange $words 1 end]
      }
      VIA {
        set via [$tech findVia [lindex $words 1]]
        if {$via ne "NULL"} {
          $encoder addTechVia $via
        } else {
          set via [$block findVia [lindex $words 1]]
          if {$via eq "NULL"} {
            error "encode_wires: no via [lindex $words 1]"
          }
          $encoder addVia $via
        }
      }
      RECT {
        $encoder addRect {*}[lrange $words 1 end]
      }
      default {
        error "encode_wires: unknown step '$line'"
      }
    }
  }
  if {$net ne ""} {
    $encoder end
  }
  return $nets
}
