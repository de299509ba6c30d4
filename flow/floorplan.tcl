source flow/common.tcl
read_design $out/2_scan.odb

set block [ord::get_db_block]
proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

# areas of the scan netlist
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# outline: 1.5 to 1, and 52% of the core taken by cells, taps and macros
# taps and end caps come to about one per 25 um of row plus two; the check script measures the real figure
set utilization 0.52
set aspect 1.5
set row_height 0.27
set tap_master [[ord::get_db] findMaster TAPCELL_ASAP7_75t_L]
set tap_area [expr {[microns [$tap_master getWidth]] * [microns [$tap_master getHeight]]}]
set core_area [expr {($cell_area + $macro_area) / $utilization}]
for {set pass 0} {$pass < 3} {incr pass} {
  set height [expr {sqrt($core_area / $aspect)}]
  set width [expr {$aspect * $height}]
  set taps [expr {($height / $row_height) * ($width / 25.0 + 2)}]
  set core_area [expr {($cell_area + $macro_area + $taps * $tap_area) / $utilization}]
}

# the core's corners lie on a 2.16 um grid in y (rows of 0.27 um, M4 tracks of 0.048 um) and on a 0.432 um grid
# in x (sites of 0.054 um, M5 tracks of 0.048 um); macros keep the x grid, and their M4 pins keep the M4 tracks
set grid_x 0.432
set grid_y 0.048
proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}
proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}
set margin 2.16
set width [snap $width $grid_x]
set height [snap $height 2.16]
puts [format "floorplan: derived core %.3f x %.3f um" $width $height]

# the outline was fixed at RTL freeze from the derivation above, so that later netlist changes keep the die,
# the pins and the macro sites
set width 240.192
set height 159.840
set core_x0 $margin
set core_y0 $margin
set core_x1 [expr {$core_x0 + $width}]
set core_y1 [expr {$core_y0 + $height}]
set die_x1 [expr {$core_x1 + $margin}]
set die_y1 [expr {$core_y1 + $margin}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, about %.0f taps, core %.3f x %.3f um" \
  $cell_area $macro_area $taps $width $height]

initialize_floorplan -site asap7sc7p5t -die_area "0 0 $die_x1 $die_y1" \
  -core_area "$core_x0 $core_y0 $core_x1 $core_y1"
source $platform/openRoad/make_tracks.tcl

# macros by master and by the wrapper's name inside g_bank[N]
proc find_macro {master role bank} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} {
      continue
    }
    if {[regexp {g_bank\\?\[(\d)\\?\]\.u_([a-z]+)\.u_macro$} [$inst getName] -> found_bank found_role] &&
        $found_bank == $bank && $found_role eq $role} {
      return $inst
    }
  }
  error "no $master for $role bank $bank"
}

proc macro_size {master} {
  set master [[ord::get_db] findMaster $master]
  return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}

# each macro's pins lie on its west edge: R0 faces west, MY faces east
proc place_sram {master role bank x y orientation} {
  set inst [find_macro $master $role $bank]
  set x [snap $x $::grid_x]
  place_macro -macro_name [$inst getName] -location "$x $y" -orientation $orientation -exact
  puts [format "macro %s bank %d at %.3f %.3f %s" $role $bank $x $y $orientation]
}

set halo 2.0
lassign [macro_size fakeram_256x64] size_width size_height
lassign [macro_size fakeram_256x128] window_width window_height
lassign [macro_size fakeram7_256x32] start_width start_height

# east: four bank columns, a window macro above a flow-size macro, above the south band
# banks 0 and 1 face each other across a 28 um channel, as do banks 2 and 3
set bank_channel 28.0
set window_y [snap_down [expr {$core_y1 - $window_height}] $grid_y]
set size_y [snap_down [expr {$window_y - $halo - $size_height}] $grid_y]
set bank_x(3) [snap_down [expr {$core_x1 - $window_width}] $grid_x]
set bank_x(2) [expr {$bank_x(3) - $bank_channel - $window_width}]
set bank_x(1) [expr {$bank_x(2) - 2 * $halo - $window_width}]
set bank_x(0) [expr {$bank_x(1) - $bank_channel - $window_width}]
foreach bank {0 1 2 3} orientation {MY R0 MY R0} {
  place_sram fakeram_256x128 window $bank $bank_x($bank) $window_y $orientation
  place_sram fakeram_256x64 size $bank $bank_x($bank) $size_y $orientation
}
set south_band [expr {$size_y - $core_y0}]
puts [format "south band %.2f um" $south_band]

# north-west: start-time macros in two stacked pairs facing west, behind a band for the trace registers
set trace_band 10.0
set start_channel 7.0
set start_x(0) [expr {$core_x0 + $trace_band}]
set start_x(1) [expr {$start_x(0) + $start_width + $start_channel}]
set upper_y [snap_down [expr {$core_y1 - $start_height}] $grid_y]
set lower_y [snap_down [expr {$upper_y - $halo - $start_height}] $grid_y]
place_sram fakeram7_256x32 start 0 $start_x(0) $upper_y R0
place_sram fakeram7_256x32 start 1 $start_x(0) $lower_y R0
place_sram fakeram7_256x32 start 2 $start_x(1) $upper_y R0
place_sram fakeram7_256x32 start 3 $start_x(1) $lower_y R0

# north-centre: grant-and-sent macros in two stacked pairs facing a 25 um channel, centred between the
# start-time pairs and the bank columns
set grant_channel 25.0
set free_x0 [expr {$start_x(1) + $start_width + 2 * $halo}]
set free_x1 [expr {$bank_x(0) - 2 * $halo}]
set grant_width [expr {2 * $size_width + $grant_channel}]
if {$free_x1 - $free_x0 < $grant_width} {
  error [format "grant-and-sent pairs need %.1f um between the start-time pairs and the banks, %.1f are free" \
    $grant_width [expr {$free_x1 - $free_x0}]]
}
set grant_x(0) [expr {($free_x0 + $free_x1 - $grant_width) / 2}]
set grant_x(1) [expr {$grant_x(0) + $size_width + $grant_channel}]
set upper_y [snap_down [expr {$core_y1 - $size_height}] $grid_y]
set lower_y [snap_down [expr {$upper_y - $halo - $size_height}] $grid_y]
place_sram fakeram_256x64 grant 0 $grant_x(0) $upper_y MY
place_sram fakeram_256x64 grant 1 $grant_x(0) $lower_y MY
place_sram fakeram_256x64 grant 2 $grant_x(1) $upper_y R0
place_sram fakeram_256x64 grant 3 $grant_x(1) $lower_y R0

# macros hold their place and keep a 2 um halo free of cells
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
    set halo_dbu [ord::microns_to_dbu $halo]
    odb::dbBox_create $inst $halo_dbu $halo_dbu $halo_dbu $halo_dbu
  }
}

# pins: each group is spread evenly over its part of an edge, in the order given, on the edge layer's tracks
proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}
proc place_edge_pins {names edge from to} {
  set count [llength $names]
  set step [expr {($to - $from) / $count}]
  foreach name $names {
    set along [expr {$from + $step / 2}]
    set from [expr {$from + $step}]
    switch $edge {
      south {
        set layer M5
        set location [list [expr {0.012 + [snap [expr {$along - 0.012}] 0.048]}] 0.096]
        set size {0.024 0.192}
      }
      north {
        set layer M5
        set location [list [expr {0.012 + [snap [expr {$along - 0.012}] 0.048]}] [expr {$::die_y1 - 0.096}]]
        set size {0.024 0.192}
      }
      west {
        set layer M4
        set location [list 0.096 [expr {0.012 + [snap [expr {$along - 0.012}] 0.048]}]]
        set size {0.192 0.024}
      }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary -placed_status
  }
}
set middle_x [expr {$die_x1 / 2}]
set middle_y [expr {$die_y1 / 2}]

# south: packet engine, transmit in the west half and receive in the east half, clock at the centre
place_edge_pins [concat pe_tx_valid [bus pe_tx_data 80] pe_tx_ready] south [expr {$core_x0 + 10}] [expr {$middle_x - 4}]
place_edge_pins clk south [expr {$middle_x - 1}] [expr {$middle_x + 1}]
place_edge_pins [concat pe_rx_ready pe_rx_valid [bus pe_rx_data 64]] south [expr {$middle_x + 4}] [expr {$core_x1 - 10}]

# west: flow opens in the upper half, completions in the lower half, core reset between them
place_edge_pins [concat trace_done_ready trace_done_valid [bus trace_done_data 64]] west [expr {$core_y0 + 4}] [expr {$middle_y - 3}]
place_edge_pins rst_n west [expr {$middle_y - 1}] [expr {$middle_y + 1}]
place_edge_pins [concat [bus trace_open_data 64] trace_open_valid trace_open_ready] west [expr {$middle_y + 3}] [expr {$core_y1 - 4}]

# north: ring input and its clock and reset at the west end, scan at the centre, ring output at the east end
place_edge_pins [concat ring_clk ring_rst_n ring_in_valid [bus ring_in_data 8]] north [expr {$core_x0 + 4}] [expr {$core_x0 + 26}]
place_edge_pins [concat [bus scan_in 8] scan_en [bus scan_out 8]] north [expr {$middle_x - 17}] [expr {$middle_x + 17}]
place_edge_pins [concat [bus ring_out_data 8] ring_out_valid] north [expr {$core_x1 - 24}] [expr {$core_x1 - 4}]

set unplaced {}
foreach term [$block getBTerms] {
  if {![llength [$term getBPins]]} {
    lappend unplaced [$term getName]
  }
}
if {[llength $unplaced]} {
  error "pins without a place: $unplaced"
}

report_stage 3_floorplan
write_checkpoint 3_floorplan
