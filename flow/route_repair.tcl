source flow/corners.tcl
read_corners $out/12_route.odb
read_spef -corner slow $out/12_route.spef
read_spef -corner fast $out/12_route.spef
set_dont_use $dont_use
report_stage 12_repair_before

# slew and hold misses left by the routed wires, mended on the routed database; every cell in place is locked, so
# that only the new buffers and the cells that repair resizes move
# the slew margin covers the difference between this extraction and sign-off's
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}

global_route -start_incremental

# clock buffers left without a load where a macro's stand-in was the only sink of its leaf
set reroute {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "BUFx12f_ASAP7_75t_L"} {
    continue
  }
  set output [[$inst findITerm Y] getNet]
  if {$output ne "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]] > 0)} {
    continue
  }
  lappend reroute [[$inst findITerm A] getNet]
  puts "repair: [$inst getName] drives nothing and is removed"
  odb::dbInst_destroy $inst
  if {$output ne "NULL"} {
    odb::dbNet_destroy $output
  }
}

repair_design -slew_margin 10
repair_timing -hold -hold_margin 5 -max_utilization 70
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# the wires of every net on a new, resized or moved cell are routed again
set touched [dict create]
foreach net $reroute {
  dict set touched [$net getName] $net
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] &&
      [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
puts "repair: [expr {[llength [$block getInsts]] - [dict size $before]}] cells added, [dict size $touched] nets routed again"
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
global_connect

set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -output_drc $out/reports/12_repair_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $out/reports/12_repair_antenna.rpt

write_checkpoint 12_repair

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/12_repair.spef
read_spef -corner slow $out/12_repair.spef
read_spef -corner fast $out/12_repair.spef
report_clock_tree 12_repair
report_stage 12_repair
