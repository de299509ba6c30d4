# scan chains reordered along the built clock tree: within each run of one clock gate branch the flops go leaf by
# leaf, so that consecutive flops share a leaf buffer wherever the chain allows

source flow/scan_common.tcl

proc scan_leaf {flop} {
  return [[[$flop findITerm CLK] getNet] getName]
}

# the flops of chain INDEX from scan_in to scan_out, through buffers on the links
proc scan_chain {index} {
  set block [ord::get_db_block]
  set net [$block findNet "scan_in_${index}_buffered"]
  if {$net eq "NULL"} {
    error "scan reorder: no net scan_in_${index}_buffered"
  }
  set flops {}
  while {1} {
    set next ""
    set queue [list $net]
    while {$next eq "" && [llength $queue]} {
      set current [lindex $queue 0]
      set queue [lrange $queue 1 end]
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* $master]} {
          set next $inst
          break
        }
        if {[$inst getName] eq "scan_out_${index}_buffer"} {
          return $flops
        }
        if {[regexp {^(BUF|HB)} $master]} {
          lappend queue [[$inst findITerm Y] getNet]
        }
      }
    }
    if {$next eq ""} {
      error "scan reorder: chain $index ends after [llength $flops] flops without reaching its output buffer"
    }
    lappend flops $next
    set net [[$next findITerm QN] getNet]
  }
}

# greedy nearest neighbour from a point, over items of {x y payload}
proc scan_nearest_walk {items x y} {
  set walk {}
  while {[llength $items]} {
    set best 0
    set best_distance -1
    set position 0
    foreach item $items {
      set distance [expr {abs([lindex $item 0] - $x) + abs([lindex $item 1] - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $position
        set best_distance $distance
      }
      incr position
    }
    set item [lindex $items $best]
    set items [lreplace $items $best $best]
    lassign $item x y
    lappend walk [lindex $item 2]
  }
  return $walk
}

proc scan_link_kinds {flops} {
  set kinds {leaf 0 branch 0 other 0}
  for {set index 1} {$index < [llength $flops]} {incr index} {
    set from [lindex $flops [expr {$index - 1}]]
    set to [lindex $flops $index]
    if {[scan_leaf $from] eq [scan_leaf $to]} {
      dict incr kinds leaf
    } elseif {[branch_of $from] eq [branch_of $to]} {
      dict incr kinds branch
    } else {
      dict incr kinds other
    }
  }
  return $kinds
}


proc reorder_scan_chains {} {
  set block [ord::get_db_block]
  set totals_before {leaf 0 branch 0 other 0}
  set totals_after {leaf 0 branch 0 other 0}
  for {set index 0} {$index < 8} {incr index} {
    set flops [scan_chain $index]
    set input [$block findNet "scan_in_${index}_buffered"]
    set output [$block findInst "scan_out_${index}_buffer"]

    # runs of one gate branch, as the stitching left them
    set runs {}
    set run {}
    set current ""
    foreach flop $flops {
      set branch [branch_of $flop]
      if {$branch ne $current && [llength $run]} {
        lappend runs $run
        set run {}
      }
      set current $branch
      lappend run $flop
    }
    lappend runs $run

    # within a run, leaves by nearest centre and flops of a leaf by nearest place, from where the chain stands
    set box [[lindex [[$block findBTerm "scan_in\[$index\]"] getBPins] 0] getBBox]
    set x [$box xCenter]
    set y [$box yCenter]
    set ordered {}
    foreach run $runs {
      set leaves {}
      foreach flop $run {
        dict lappend leaves [scan_leaf $flop] $flop
      }
      set centres {}
      dict for {leaf members} $leaves {
        lappend centres [list {*}[centre_of $members] $leaf]
      }
      foreach leaf [scan_nearest_walk $centres $x $y] {
        set items [lmap flop [dict get $leaves $leaf] {list {*}[$flop getLocation] $flop}]
        foreach flop [scan_nearest_walk $items $x $y] {
          lappend ordered $flop
          lassign [$flop getLocation] x y
        }
      }
    }

    # a synchronizer's first stage must not end the chain
    set last [expr {[llength $ordered] - 1}]
    for {set end $last} {$end > 0 && [is_first_stage [lindex $ordered $end]]} {incr end -1} {}
    if {$end != $last} {
      set ordered [concat [lreplace $ordered $end $end] [list [lindex $ordered $end]]]
    }
    if {[lsort $ordered] ne [lsort $flops]} {
      error "scan reorder: chain $index lost or gained flops"
    }

    # restitch: each SI from the QN net of the flop before it, the output buffer from the last
    set previous $input
    foreach flop $ordered {
      set si [$flop findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [[$flop findITerm QN] getNet]
    }
    set out_pin [$output findITerm A]
    $out_pin disconnect
    $out_pin connect $previous

    set before [scan_link_kinds $flops]
    set after [scan_link_kinds $ordered]
    foreach kind {leaf branch other} {
      dict incr totals_before $kind [dict get $before $kind]
      dict incr totals_after $kind [dict get $after $kind]
    }
    puts [format "chain %d: %d flops in %d branch runs; links on one leaf %d, to another leaf %d, to another branch %d (were %d, %d, %d)" \
      $index [llength $ordered] [llength $runs] [dict get $after leaf] [dict get $after branch] [dict get $after other] \
      [dict get $before leaf] [dict get $before branch] [dict get $before other]]
  }

  # buffers on the old links that now drive nothing
  set removed 1
  set total_removed 0
  while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
      set master [[$inst getMaster] getName]
      if {![regexp {^(BUF|HB)} $master] || [string match *clk* [$inst getName]] || [string match scan_* [$inst getName]] ||
          [string match spare_* [$inst getName]]} {
        continue
      }
      set net [[$inst findITerm Y] getNet]
      if {$net eq "NULL" || $net eq ""} {
        continue
      }
      if {[llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
        incr total_removed
      }
    }
  }
  puts [format "scan links: on one leaf %d, to another leaf %d, to another branch %d (were %d, %d, %d); %d unloaded buffers removed" \
    [dict get $totals_after leaf] [dict get $totals_after branch] [dict get $totals_after other] \
    [dict get $totals_before leaf] [dict get $totals_before branch] [dict get $totals_before other] $total_removed]
}
