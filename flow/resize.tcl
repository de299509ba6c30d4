source flow/common.tcl
read_design $out/7_scan_stitch.odb
set_dont_use $dont_use
estimate_parasitics -placement

# slew, capacitance, fanout and long wires first, with a margin for the routed wires, then setup at the slow corner
repair_design -slew_margin 20 -cap_margin 20
estimate_parasitics -placement
repair_timing -setup -setup_margin 10 -max_utilization 70
estimate_parasitics -placement

report_stage 8_resize
write_checkpoint 8_resize
