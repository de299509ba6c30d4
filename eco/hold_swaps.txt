# Cells of the routed ECO database that move to a slower threshold flavour to mend a hold miss that only sign-off's
# timing showed; flow/eco_repair.tcl applies them after its setup swaps. One line: instance, new master, # the miss.
# Empty for the release 1.1 database: its line of release 1.0 (u_receive.u_open.prefix[7] to RVT, for -0.8 ps from
# trace_open_data[47]) was found on that database's sign-off timing, and a list entry is added only when sign-off of
# the ECO taken on this database shows a miss.
