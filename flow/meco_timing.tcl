source flow/meco_common.tcl

# setup at SS and hold at FF of one database in one mode, with its extracted parasitics and the mode's own constraints
set database $::env(DATABASE)
set mode $::env(MODE)
set figures_file $::env(FIGURES)
if {$mode ni {func shift}} {
  error "meco timing: MODE must be func or shift, not '$mode'"
}
set spef [file rootname $database].spef
if {![file exists $spef]} {
  error "meco timing: no parasitics $spef beside $database"
}

set ::clock_tree_built 1
read_db $database
define_corners slow fast
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}
read_sdc constraints/tgen_$mode.sdc
set_wire_layers
set_propagated_clock [all_clocks]
read_spef -corner slow $spef
read_spef -corner fast $spef

set figures [dict create \
  setup_wns_slow_ps [format %.1f [sta::worst_slack -max -corner slow]] \
  setup_tns_slow_ps [format %.1f [sta::total_negative_slack -max -corner slow]] \
  hold_wns_fast_ps [format %.1f [sta::worst_slack -min -corner fast]] \
  hold_tns_fast_ps [format %.1f [sta::total_negative_slack -min -corner fast]]]
set file [open $figures_file w]
dict for {key value} $figures {
  puts $file "$key $value"
  puts "$mode $key $value"
}
close $file
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded -digits 1 \
  > [file rootname $figures_file].setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded -digits 1 \
  > [file rootname $figures_file].hold.rpt
