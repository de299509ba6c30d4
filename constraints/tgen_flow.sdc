# the functional constraints with scan_en left free, so that placement and repair also see the shift paths into SI
source constraints/tgen_func.sdc
unset_case_analysis [get_ports scan_en]

# the functional mode false-paths hold from scan_in, which would hide the shift mode's input hold from repair
# the shift mode's bound, input delay 0 from the mean clock arrival, is the functional one, so only the exception goes
unset_path_exceptions -hold -from [get_ports {scan_in[*]}]
