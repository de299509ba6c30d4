source flow/common.tcl
set mode $::env(MODE)
set checkpoint $::env(CHECKPOINT)
read_db $checkpoint
read_slow_libs
set block [ord::get_db_block]
set failures {}

# every name in the constraints matches an object
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command ::sdc_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set found [sdc_COMMAND {*}$args]
    if {![llength $found]} {
      lappend ::failures "COMMAND $args matches nothing"
    }
    return $found
  }]
}
read_sdc constraints/${level}_$mode.sdc
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command {}
  rename ::sdc_$command ::$command
}

# OpenSTA passes no clock edge through a clock gate whose SE is held at 1, so in shift mode the gates' SE is
# freed and only the flops' SE is held, which times the gated flops as sign-off does
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  set scan_cells [get_cells -filter "ref_name =~ SDFH*"]
  set_case_analysis 1 [get_pins -of_objects $scan_cells -filter "name == SE"]
  set_input_delay 0 -clock clk [get_ports scan_en]
}

# no endpoint, input or output without a constraint
foreach group [sta::check_timing_cmd 1 1 1 1 1 1 1] {
  lappend failures "[lindex $group 0] [lrange $group 1 10]"
}

# macros placed and fixed inside the core, on the manufacturing grid, apart from each other
set grid [expr {max(1, [[[ord::get_db] getTech] getManufacturingGrid])}]
set core [$block getCoreArea]
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend failures "macro $name is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  foreach other $boxes {
    lassign $other other_name other_box
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macro $name overlaps $other_name"
    }
  }
  lappend boxes [list $name $box]
}
if {[llength $boxes] != 16} {
  lappend failures "[llength $boxes] macros instead of 16"
}

# every supply pin on its net, and both nets whole from the M9 pins down to every cell once legalized
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $expected} {
      lappend failures "[$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
    }
  }
}
if {$mode eq "func"} {
  detailed_placement
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
      lappend failures "$net grid: $message"
    }
  }
}

foreach failure $failures {
  puts "FAIL $mode: $failure"
}
if {[llength $failures]} {
  error "$mode: [llength $failures] failures"
}
puts "ci checks $mode: clean"
