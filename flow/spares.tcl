# cluster contents, by role
# the kit has no two-input multiplexer, so AO22 with the cluster's inverter stands in for one
set spare_roles {
  flop       SDFHx1_ASAP7_75t_L
  buffer     BUFx2_ASAP7_75t_R
  delay      HB1xp67_ASAP7_75t_R
  inverter   INVx1_ASAP7_75t_R
  inverter_l INVx1_ASAP7_75t_L
  nand       NAND2x1_ASAP7_75t_R
  nand_l     NAND2x1_ASAP7_75t_L
  nor        NOR2x1_ASAP7_75t_R
  nor_l      NOR2x1_ASAP7_75t_L
  aoi        AOI21x1_ASAP7_75t_R
  oai        OAI21x1_ASAP7_75t_R
  xor        XOR2x2_ASAP7_75t_R
  mux        AO22x1_ASAP7_75t_R
  tie_high   TIEHIx1_ASAP7_75t_L
  tie_low    TIELOx1_ASAP7_75t_L
}

# NOR and OAI inputs on the tie-high, so that each tie keeps loads
set spare_high_inputs {nor nor_l oai}

# a cluster at the cell-area centroid of each 26 um tile that holds at least 1 um2 of cells, which puts every
# standard cell within about 25 um of a cluster at about 1% of the standard-cell area (doc/spare_cells.rst)
set spare_pitch 26.0
set spare_tile_area 1.0

proc create_spare_cells {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set pitch [ord::microns_to_dbu $::spare_pitch]
  set core [$block getCoreArea]

  # standard-cell area by tile, and its centroid
  set tiles {}
  set points {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst getPlacementStatus] eq "NONE" || [string match TAPCELL* [$master getName]]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set key [expr {($x - [$core xMin]) / $pitch}],[expr {($y - [$core yMin]) / $pitch}]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    lappend points [list $x $y $key]
    if {![dict exists $tiles $key]} {
      dict set tiles $key {0.0 0.0 0.0}
    }
    lassign [dict get $tiles $key] total sum_x sum_y
    dict set tiles $key [list [expr {$total + $area}] [expr {$sum_x + $area * $x}] [expr {$sum_y + $area * $y}]]
  }

  set tile_area [expr {[ord::microns_to_dbu 1.0] ** 2 * $::spare_tile_area}]

  # each macro's clock pin gets a leaf buffer of its own beside it when the tree is built, so the pin counts as a
  # point to reach, and as the cell of a tile that holds no other: in the 1 GHz grade on the mended RTL,
  # clkbuf_macro_5 lay 29.6 um from the nearest cluster
  set pin_tiles {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    lassign [[$inst findITerm clk] getAvgXY] found x y
    set key [expr {($x - [$core xMin]) / $pitch}],[expr {($y - [$core yMin]) / $pitch}]
    lappend points [list $x $y $key]
    if {![dict exists $tiles $key]} {
      dict set pin_tiles $key [list 1.0 $x $y]
    }
  }

  # a tile under the area bound gets a cluster too where one of its cells lies more than 25 um from every other
  # cluster: in the 1 GHz grade's placement the buffer of ring_out_data[4] at the north-east corner lay 54.3 um from
  # the nearest, and in tgen's on the mended RTL the buffer output142 54.8 um (the floorplan check allows 28 um)
  set centres {}
  dict for {key value} $tiles {
    lassign $value total sum_x sum_y
    if {$total >= $tile_area} {
      lappend centres [list [expr {$sum_x / $total}] [expr {$sum_y / $total}]]
    }
  }
  set reach [ord::microns_to_dbu 25.0]
  set lone_tiles {}
  foreach point $points {
    lassign $point x y key
    set near [tcl::mathfunc::min {*}[lmap centre $centres {
      expr {hypot($x - [lindex $centre 0], $y - [lindex $centre 1])}}]]
    if {$near > $reach} {
      dict set lone_tiles $key 1
    }
  }
  puts "spare tiles under the area bound taken for cells beyond 25 um: [lsort [dict keys $lone_tiles]]"
  dict for {key value} $pin_tiles {
    if {[dict exists $lone_tiles $key] && ![dict exists $tiles $key]} {
      dict set tiles $key $value
    }
  }
  set scan_enable [$block findNet scan_en]
  set clock [$block findNet clk]
  set row_height [ord::microns_to_dbu 0.27]
  set index 0
  foreach key [lsort -dictionary [dict keys $tiles]] {
    lassign [dict get $tiles $key] total sum_x sum_y
    if {$total < $tile_area && ![dict exists $lone_tiles $key]} {
      continue
    }
    set x0 [expr {round($sum_x / $total)}]
    set y0 [expr {round($sum_y / $total)}]

    # ties first, then the cells in two rows from the centroid, legalized later
    set high [odb::dbNet_create $block spare_${index}_high]
    set low [odb::dbNet_create $block spare_${index}_low]
    set x $x0
    set y $y0
    set cells {}
    foreach {role master_name} $::spare_roles {
      set master [$db findMaster $master_name]
      set inst [odb::dbInst_create $block $master spare_${index}_$role]
      if {$x - $x0 > [ord::microns_to_dbu 3.0]} {
        set x $x0
        set y [expr {$y + $row_height}]
      }
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      set x [expr {$x + [$master getWidth]}]
      lappend cells $role $inst
    }
    dict for {role inst} $cells {
      set tie [expr {$role in $::spare_high_inputs ? $high : $low}]
      foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[$iterm getSigType] in {POWER GROUND}} {
          continue
        }
        if {$role eq "tie_high" && $pin eq "H"} {
          $iterm connect $high
        } elseif {$role eq "tie_low" && $pin eq "L"} {
          $iterm connect $low
        } elseif {$role eq "flop" && $pin eq "CLK"} {
          $iterm connect $clock
        } elseif {$role eq "flop" && $pin eq "SE"} {
          $iterm connect $scan_enable
        } elseif {$role eq "flop" && $pin eq "D"} {
          $iterm connect $low
        } elseif {$role eq "flop" && $pin eq "QN"} {
          $iterm connect [odb::dbNet_create $block spare_${index}_scan]
        } elseif {$role ne "flop" && [$iterm isInputSignal]} {
          $iterm connect $tie
        }
      }
    }

    # the gates and their ties stay as built, and a dont_touch cell is left out of later global connections, so
    # the supplies join first; the flop is left free for the scan chains
    global_connect
    dict for {role inst} $cells {
      if {$role ne "flop"} {
        $inst setDoNotTouch 1
      }
    }
    $high setDoNotTouch 1
    $low setDoNotTouch 1
    incr index
  }
  puts [format "spares: %d clusters of %d cells on a %.0f um grid" $index [expr {[llength $::spare_roles] / 2}] \
    $::spare_pitch]
  return $index
}
