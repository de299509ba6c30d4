source flow/corners.tcl
read_corners $out/10_cts.odb
set_dont_use $dont_use

# signals on M2 to M7 and the clock on M4 to M7; M1 serves pin access only, and M8 and M9 carry the grid
set_routing_layers -signal M2-M7 -clock M4-M7

# M2 holds the rails and most pin access, and M3 the escapes from the rows, so they keep more of their tracks back
# than the upper layers for the detailed router
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-M7 0.20

pin_access
global_route -congestion_iterations 100 -congestion_report_file $out/reports/11_congestion.rpt -verbose
estimate_parasitics -global_routing
# the grade's port budgets count from the register nearest the mean arrival, which the SDC picks when it is read: read
# again with the routed wires in, so that the repair counts from the register that sign-off's mean would pick (read
# before them, it picked in round 5 a register 25 ps after the mean at SS); tgen keeps its reading
if {$level eq "tgen_fast"} {
  read_sdc $flow_sdc
  set_propagated_clock [all_clocks]
  estimate_parasitics -global_routing
}
report_stage 11_global_route_first

# the grade's input paths: their hold buffers take the SLVT flavour and lose what the margin can spare (port_hold.tcl)
# before the setup repair reads them, and again after the hold repair
if {$level eq "tgen_fast"} {
  source flow/port_hold.tcl
  trim_port_hold 9 -global_routing ""
  report_stage 11_global_route_trimmed
}

# repair with the routed wires, then route again what placement moved
# extraction of the detailed wires reads slews up to 2% above this estimate on long nets of many loads, so the
# repair aims 20% under the 320 ps limit
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 5 -repair_tns 100 -max_utilization 70
# hold margins by class from this stage's estimate against the routed slack of two databases (runs/hold-margins.rst):
# 9 ps, 14 ps for port registers, 21 ps after a gate branch crossing, 17 ps for macro inputs
source flow/hold_margins.tcl
# the 1 GHz grade's port registers take the common margin, as at the clock tree stage
set_hold_class_margins 9 [expr {$level eq "tgen_fast" ? 9 : 14}] 21 17
repair_timing -hold -hold_margin 9 -max_utilization 70
# with the class margins set, the port registers go back to the port class's margin (9 ps, no extra) for the trim
if {$level eq "tgen_fast"} {
  trim_port_hold 9 -global_routing 0
}
unset_hold_class_margins
global_route -start_incremental
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $out/reports/11_congestion_repaired.rpt

# ASAP7's technology LEF has no antenna rules, so this finds nothing unless a later kit revision adds them
repair_antennas -iterations 3
check_antennas
estimate_parasitics -global_routing

report_clock_tree 11_global_route
report_stage 11_global_route
write_checkpoint 11_global_route
