source flow/eco_common.tcl
read_corners $eco/eco_3_route.odb
set_dont_use $dont_use
set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-M7 0.20

# the parasitics of flow/eco_extract.tcl, which extracts in a session of its own: extraction here would reorder the
# wires and drop the router's patches from this step's checkpoint
read_spef -corner slow $eco/eco_3_route.spef
read_spef -corner fast $eco/eco_3_route.spef
eco_figures eco_3_route

# setup misses are mended first by moving logic cells to a faster threshold flavour, as the frozen flow's routed
# repair does: the flavours share their layout, so no wire moves and no route follows. Each path of the functional
# mode within 2 ps of a miss at SS gives its logic cells, and a cell moves only when every path through its output
# keeps 10 ps of hold at FF; hold buffers keep their delay. The frozen flow's scripts stay as they are, so this
# repeats the swap of flow/route_repair.tcl instead of sharing it.
proc swap_flavour {inst order} {
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(L|R|SL)$} $master -> stem flavour]} {
    return 0
  }
  set next [lsearch -exact $order $flavour]
  if {$next < 0 || $next == [llength $order] - 1} {
    return 0
  }
  set target [[ord::get_db] findMaster $stem[lindex $order [expr {$next + 1}]]]
  if {$target eq "NULL"} {
    return 0
  }
  puts "eco_4_repair: [$inst getName] $master to [$target getName]"
  $inst swapMaster $target
  return 1
}
set_case_analysis 0 [get_ports scan_en]
set swapped_total 0
for {set round 0} {$round < 8} {incr round} {
  set cells {}
  foreach path [find_timing_paths -path_delay max -corner slow -slack_max 2.0 -group_path_count 200 \
                  -endpoint_path_count 1] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      if {[regexp {^hold} [get_name $cell]] ||
          [regexp {^(DFF|SDF|ICG|DLL|DHL)} [get_name [get_property $cell liberty_cell]]]} {
        continue
      }
      dict set cells [get_full_name $cell] $pin
    }
  }
  # a swap changes the timing graph, so the hold paths are read before any swap
  set candidates {}
  dict for {name pin} $cells {
    set hold_paths [find_timing_paths -path_delay min -corner fast -through $pin]
    if {![llength $hold_paths] || [get_property [lindex $hold_paths 0] slack] >= 10.0} {
      lappend candidates $name
    }
  }
  set swapped 0
  foreach name $candidates {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} {
      error "eco_4_repair: no instance $name"
    }
    incr swapped [swap_flavour $inst {R L SL}]
  }
  incr swapped_total $swapped
  puts "eco_4_repair: round $round, [dict size $cells] cells on paths within 2 ps, $swapped moved to a faster flavour,\
    setup [format %.1f [sta::worst_slack -max -corner slow]] ps, hold [format %.1f [sta::worst_slack -min -corner fast]] ps"
  if {$swapped == 0} {
    break
  }
}
unset_case_analysis [get_ports scan_en]

# hold misses that only sign-off's timing showed (its own extraction of the routed database), mended by moving the
# capturing flop to a slower threshold flavour, which keeps the layout: eco/hold_swaps.txt lists each cell and its
# new master, with the miss that it mends
set file [open eco/hold_swaps.txt]
set hold_swaps [split [read $file] "\n"]
close $file
foreach line $hold_swaps {
  set line [string trim [lindex [split $line "#"] 0]]
  if {$line eq ""} {
    continue
  }
  if {[llength $line] != 2} {
    error "eco_4_repair: eco/hold_swaps.txt: cannot read the line '$line'"
  }
  lassign $line name master_name
  set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    error "eco_4_repair: eco/hold_swaps.txt names no instance of this database: $name"
  }
  set target [[ord::get_db] findMaster $master_name]
  set master [$inst getMaster]
  if {$target eq "NULL"} {
    error "eco_4_repair: eco/hold_swaps.txt names no master $master_name"
  }
  if {![regexp {^(.*_ASAP7_75t_)(L|R|SL)$} [$master getName] -> stem] ||
      ![regexp {^(.*_ASAP7_75t_)(L|R|SL)$} $master_name -> target_stem] || $stem ne $target_stem} {
    error "eco_4_repair: eco/hold_swaps.txt: $master_name is not another flavour of $name's [$master getName]"
  }
  puts "eco_4_repair: [$inst getName] [$master getName] to $master_name (eco/hold_swaps.txt)"
  $inst swapMaster $target
}
puts "eco_4_repair: after the listed hold swaps setup [format %.1f [sta::worst_slack -max -corner slow]] ps,\
  hold [format %.1f [sta::worst_slack -min -corner fast]] ps"
eco_figures eco_4_swapped

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# what is left (a setup or hold miss, or a slew, capacitance or fanout violator in the functional mode) is repaired
# with new or resized cells, only real misses of the extracted wires, without the frozen flow's margins: any cell
# that repair adds or resizes costs another detailed route of the whole block (over an hour at 8 threads). The
# global router records the nets that repair changes. With nothing left, the routed database stays as it is (an
# incremental global route that changes nothing crashed in its end step).
file delete -force $eco/reports/eco_4_repair_drc.rpt
set figures [dict create]
set file [open $eco/reports/eco_4_swapped.figures]
foreach line [split [string trim [read $file]] "\n"] {
  dict set figures [lindex $line 0] [lindex $line 1]
}
close $file
set violators [expr {[file size $eco/reports/eco_4_swapped.drv.rpt] > 0}]
set left [expr {[dict get $figures setup_wns_slow_ps] < 0 || [dict get $figures hold_wns_fast_ps] < 0 || $violators}]
puts "eco_4_repair: after the swaps setup [dict get $figures setup_wns_slow_ps] ps, hold\
  [dict get $figures hold_wns_fast_ps] ps, [expr {$violators ? "" : "no "}]slew, capacitance or fanout violators"
set changed {}
set rerouted [dict create]
if {$left} {
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
  }
  global_route -start_incremental
  repair_design -slew_margin 0 -cap_margin 0
  # no buffer removal, as in the patch stage: the merge of a removed buffer's nets joins their stored global routes
  # at its pins and stops with GRT-0703 where a route is stale, and this stage reroutes only added and resized cells
  repair_timing -setup -setup_margin 0 -repair_tns 100 -max_utilization 70 -skip_buffer_removal
  repair_timing -hold -hold_margin 0 -max_utilization 70

  # cells that repair added or resized, legalized with the rest locked
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
      lappend changed $name
    }
  }
  legalize_only $changed

  # nets of added and resized cells lose their wires
  foreach name $changed {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && !([$net getSigType] in {POWER GROUND}) && ![dict exists $rerouted [$net getName]]} {
        dict set rerouted [$net getName] 1
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
    }
  }
  # the changed nets are routed globally from the frozen guides, and then in detail
  global_route -end_incremental -congestion_report_file $eco/reports/eco_4_congestion.rpt
  if {[llength $changed]} {
    eco_detailed_route eco_4_repair
  }
}
write_names $eco/reports/eco_4_rerouted.txt [dict keys $rerouted]
write_names $eco/reports/eco_4_repaired.txt $changed
puts "eco_4_repair: [llength $changed] cells added or resized by repair"
write_eco_checkpoint eco_4_repair
