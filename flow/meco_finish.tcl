source flow/meco_common.tcl
read_corners $meco/meco_1_edit.odb
set block [ord::get_db_block]

# the routes from the window's scratch session: the changed nets, and the nets of pins that stopped an attempt
foreach name [read_names $meco/meco_2_routed.txt] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "meco_3_finish: no net $name"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
if {[catch {exec python3 scripts/meco_wires.py $meco/meco_2_route.def $meco/meco_2_routed.txt} steps]} {
  error "meco_3_finish: scripts/meco_wires.py failed: $steps"
}
set spliced [encode_wires $block $steps]
puts "meco_3_finish: routes of [llength $spliced] nets spliced from $meco/meco_2_route.def"

# the base layers hold: every instance, fill and taps included, with its master, place and orientation
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $meco_start
set differences [cell_table_differences [[$start_db getChip] getBlock] $block]
write_lines $meco/reports/meco_cell_table.txt [concat \
  [list "cell table of the routed database against $meco_start: [llength [$block getInsts]] instances,\
    [llength $differences] differences"] $differences]
if {[llength $differences]} {
  error "meco_3_finish: the cell table differs from the start database in [llength $differences] instances\
    ($meco/reports/meco_cell_table.txt)"
}
puts "meco_3_finish: [llength [$block getInsts]] instances as in the start database"

set fillers {}
foreach flavour {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
write_db $meco/final.odb
write_def $meco/final.def
write_verilog $meco/final.v -remove_cells [concat $fillers TAPCELL_ASAP7_75t_L]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $meco/final.spef

# nets whose routing differs from the start's DEF, against the changed nets
set start_def [file rootname $meco_start].def
if {[catch {exec python3 scripts/eco_rerouted.py $start_def $meco/final.def $meco/reports/meco_rerouted_nets.txt} \
       counts]} {
  error "meco_3_finish: scripts/eco_rerouted.py failed: $counts"
}
if {![regexp {nets rerouted (\d+)} $counts -> rerouted] || ![regexp {nets added (\d+)} $counts -> added] ||
    ![regexp {nets removed (\d+)} $counts -> removed]} {
  error "meco_3_finish: no counts in the output of scripts/eco_rerouted.py: $counts"
}
set changed [read_names $meco/meco_nets.txt]
set others {}
foreach name [read_names $meco/reports/meco_rerouted_nets.txt] {
  if {$name ni $changed} {
    lappend others $name
  }
}
if {[catch {exec python3 scripts/meco_layers.py $meco/final.def $meco/meco_2_routed.txt} layers]} {
  error "meco_3_finish: scripts/meco_layers.py failed: $layers"
}
write_lines $meco/reports/meco_routing.txt [concat [list \
  "changed nets [llength $changed]" \
  "nets whose routing differs from $start_def: rerouted $rerouted, added $added, removed $removed" \
  "rerouted nets outside the changed nets [llength $others]" \
  {*}[split $layers "\n"]] [lmap name $others {string cat "moved " $name}]]
puts "meco_3_finish: $rerouted nets rerouted, $added added, [llength $others] moved outside the changed nets"
