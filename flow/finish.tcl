source flow/corners.tcl
# tgen finishes from the mended database (12_mend), the 1 GHz grade from its repair (12_repair); the Makefile names it
if {![info exists ::env(FINISH_FROM)] || $::env(FINISH_FROM) ni {12_mend 12_repair}} {
  error "FINISH_FROM must be 12_mend or 12_repair"
}
read_corners $out/$::env(FINISH_FROM).odb

# every row filled, without decaps, whose metal could break spacing to the routed wires; each flavour's own
# filler keeps its implant next to the cells of that flavour
set fillers {}
foreach flavour {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fillers
check_placement -verbose
global_connect

# the tie that the scan outputs shared with the constant outputs and the macros' spare write bits keeps the name
# scan_out[0] after stitching gave that port its own net, and a written netlist would then join the constant
# outputs to the scan chain; such nets take a name of their own
set block [ord::get_db_block]
foreach net [$block getNets] {
  set term [$block findBTerm [$net getName]]
  if {$term ne "NULL" && [$term getNet] ne $net} {
    set name [string map {[ _ ] ""} [$net getName]]_tie
    puts "net [$net getName] renamed $name"
    $net rename $name
  }
}

# the database and DEF go out before extraction, which drops the router's patches
write_db $out/final.odb
write_def $out/final.def
write_verilog $out/final.v -remove_cells [concat $fillers TAPCELL_ASAP7_75t_L]

# one set of RC rules serves both corners, each read into its own corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/final.spef
read_spef -corner slow $out/final.spef
read_spef -corner fast $out/final.spef

report_clock_tree final
report_stage final
report_power -corner slow > $out/reports/final.power.rpt

# static drop over the whole grid, fed from every M9 strap; M8 and M9 have no resistance in the platform
# (PSM-0021), so they take the extraction rules' figures
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_pdnsim_net_voltage -net VDD -voltage 0.63
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net {VDD VSS} {
  analyze_power_grid -net $net -corner slow -error_file $out/reports/final.$net.ir.rpt
}
