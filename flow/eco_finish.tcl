source flow/eco_common.tcl
read_corners $eco/eco_4_repair.odb
set block [ord::get_db_block]

# fill and supplies as in the frozen finish
set fillers {}
foreach flavour {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fillers
check_placement -verbose
global_connect

# a net that carries a port's name without being that port's net takes a name of its own, as in the frozen finish
foreach net [$block getNets] {
  set term [$block findBTerm [$net getName]]
  if {$term ne "NULL" && [$term getNet] ne $net} {
    set name [string map {[ _ ] ""} [$net getName]]_tie
    puts "net [$net getName] renamed $name"
    $net rename $name
  }
}

write_db $eco/final.odb
write_def $eco/final.def
write_verilog $eco/final.v -remove_cells [concat $fillers TAPCELL_ASAP7_75t_L]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $eco/final.spef
read_spef -corner slow $eco/final.spef
read_spef -corner fast $eco/final.spef
eco_figures eco_final

# comparison with the frozen database: cells by name, fill and taps aside, and nets by routed length
proc physical {master} {
  return [expr {[$master isFiller] || [string match TAPCELL* [$master getName]]}]
}
proc cell_table {block} {
  set table [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![physical $master]} {
      dict set table [$inst getName] [list [$master getName] {*}[$inst getLocation]]
    }
  }
  return $table
}
set frozen_db [odb::dbDatabase_create]
odb::read_db $frozen_db $out/final.odb
set frozen_block [[$frozen_db getChip] getBlock]
set old_cells [cell_table $frozen_block]
set new_cells [cell_table $block]

set added {}
set removed {}
set resized {}
set moved {}
dict for {name entry} $new_cells {
  if {![dict exists $old_cells $name]} {
    lappend added "$name [lindex $entry 0]"
    continue
  }
  set old [dict get $old_cells $name]
  if {[lindex $old 0] ne [lindex $entry 0]} {
    lappend resized "$name [lindex $old 0] [lindex $entry 0]"
  }
  if {[lrange $old 1 2] ne [lrange $entry 1 2]} {
    lappend moved $name
  }
}
dict for {name entry} $old_cells {
  if {![dict exists $new_cells $name]} {
    lappend removed "$name [lindex $entry 0]"
  }
}
# nets by their routing in the two DEF files: the database's wire length is not readable from Tcl
if {[catch {exec python3 scripts/eco_rerouted.py $out/final.def $eco/final.def $eco/reports/eco_rerouted_nets.txt} \
       counts]} {
  error "eco_5_finish: scripts/eco_rerouted.py failed: $counts"
}
foreach {key pattern} {rerouted {nets rerouted (\d+)} new_nets_count {nets added (\d+)} removed_nets {nets removed (\d+)}} {
  if {![regexp $pattern $counts -> value]} {
    error "eco_5_finish: no '$pattern' in the output of scripts/eco_rerouted.py: $counts"
  }
  set $key $value
}

proc figures {path} {
  set file [open $path]
  set table [dict create]
  foreach line [split [string trim [read $file]] "\n"] {
    dict set table [lindex $line 0] [lindex $line 1]
  }
  close $file
  return $table
}
set before [figures $eco/reports/eco_0_before.figures]
set after [figures $eco/reports/eco_final.figures]
# the last detailed route's report: repair's when it routed again
if {![file exists $eco/reports/eco_3_route_drc.rpt]} {
  error "eco_5_finish: the detailed route wrote no report"
}
foreach report [list $eco/reports/eco_3_route_drc.rpt $eco/reports/eco_4_repair_drc.rpt] {
  if {[file exists $report]} {
    set file [open $report]
    set drc_count [llength [regexp -all -inline {violation type} [read $file]]]
    close $file
  }
}

set file [open $eco/reports/eco_summary.txt w]
puts $file "ECO summary: $out/final.odb against $eco/final.odb (both with extracted parasitics, functional mode)"
puts $file "cells added [llength $added]"
puts $file "cells removed [llength $removed]"
puts $file "cells resized (master changed) [llength $resized]"
puts $file "cells moved [llength $moved]"
puts $file "nets added $new_nets_count"
puts $file "nets removed $removed_nets"
puts $file "nets rerouted (routing differs from the frozen DEF) $rerouted"
puts $file "cell area before [dict get $before cell_area_um2] um2, after [dict get $after cell_area_um2] um2"
puts $file "cells before [dict get $before cells], after [dict get $after cells]"
puts $file "setup WNS at SS before [dict get $before setup_wns_slow_ps] ps, after [dict get $after setup_wns_slow_ps] ps"
puts $file "setup TNS at SS before [dict get $before setup_tns_slow_ps] ps, after [dict get $after setup_tns_slow_ps] ps"
puts $file "hold WNS at FF before [dict get $before hold_wns_fast_ps] ps, after [dict get $after hold_wns_fast_ps] ps"
puts $file "detailed route violations in the last report $drc_count"
puts $file ""
foreach line $added {
  puts $file "added $line"
}
foreach line $removed {
  puts $file "removed $line"
}
foreach line $resized {
  puts $file "resized $line"
}
foreach name $moved {
  puts $file "moved $name"
}
close $file
puts "eco_5_finish: [llength $added] added, [llength $removed] removed, [llength $resized] resized,\
  [llength $moved] moved, $rerouted nets rerouted"
