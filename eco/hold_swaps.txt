# Cells of the routed ECO database that move to a slower threshold flavour to mend a hold miss that only sign-off's
# timing showed; flow/eco_repair.tcl applies them after its setup swaps. One line: instance, new master, # the miss.
u_receive.u_open.prefix[7]$_DFF_P_ SDFHx1_ASAP7_75t_R # hold -0.8 ps at FF in func and shift from trace_open_data[47] (signoff run of 2026-12-25 on the database of the patched netlist 18fafd8c); +0.7 ps with the RVT flop in sign-off's timing
