source flow/eco_common.tcl
read_corners $eco/eco_3_route.odb

# the extraction reorders every wire and drops the router's patches, so it runs in a session of its own that writes
# only the SPEF, and the repair step reads the routed database as the router left it
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $eco/eco_3_route.spef
