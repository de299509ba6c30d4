source flow/common.tcl
read_design $out/4_taps.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# core grid: M1 and M2 rails under the rows, straps on M5 to M7 with each rail's straps half a pitch from the
# other's, and wide M8 and M9 meshes whose M9 straps are the block's supply pins
# M9 is thin (about 0.4 ohm a square), so M8 and M9 cover about 60% of the core to carry the current from the
# bumps, which feed the straps only under their pads; M8 and M9 carry nothing else
define_pdn_grid -name core -voltage_domains Core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 2.58 -pitch 5.4 -offset 1.08
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 5.112 -pitch 10.8 -offset 2.16
add_pdn_stripe -grid core -layer M7 -width 0.288 -spacing 5.112 -pitch 10.8 -offset 4.32
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.24 -pitch 6.48 -offset 1.08
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.24 -pitch 6.48 -offset 1.08
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# via arrays at the pdngen default pitch break the cut spacing of V6 and of V8
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# the macros' supply pins are M4 bars across their width; denser straps above them carry the macros' current
# up to M8 without crowding it into the few core straps that cross them
define_pdn_grid -name srams -macro -cells $macro_masters -halo {2 2 2 2} -voltage_domains Core
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.96 -pitch 2.16 -offset 0.54
add_pdn_stripe -grid srams -layer M6 -width 0.288 -spacing 1.872 -pitch 4.32 -offset 1.08
add_pdn_stripe -grid srams -layer M7 -width 0.288 -spacing 1.872 -pitch 4.32 -offset 1.08
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}
add_pdn_connect -grid srams -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid srams -layers {M7 M8}

pdngen

report_stage 5_pdn
write_checkpoint 5_pdn
