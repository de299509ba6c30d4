# Cells of the routed ECO database that move to a slower threshold flavour to mend a hold miss that only sign-off's
# timing showed; flow/eco_repair.tcl applies them after its setup swaps. One line: instance, new master, # the miss.
