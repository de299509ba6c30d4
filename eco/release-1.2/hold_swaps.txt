# Cells of the routed ECO database that move to a slower threshold flavour to mend a hold miss that only sign-off's
# timing showed; flow/eco_repair.tcl applies them after its setup swaps. One line: instance, new master, # the miss.
# Release 1.0 listed u_receive.u_open.prefix[7] (to RVT, for -0.8 ps from trace_open_data[47]) and release 1.1 none.
# The line below comes from the sign-off of the release 1.2 ECO database before any swap: hold at FF in both modes
# read -1.8 ps at one endpoint, trace_open_data[40] through three hold buffers to prefix[0], whose capture clock
# comes late from the open unit's clock gate; the flow's own timing read +3.2 ps there and +6.2 ps with the swap.
u_receive.u_open.prefix[0]$_DFF_P_ SDFHx1_ASAP7_75t_R # hold -1.8 ps from trace_open_data[40]
