# Pins on which a run of the ECO route stopped with DRT-1231 (no access point); each pin's net loses its wires
# before the detailed router starts. Empty for the release 1.1 database: the pin of release 1.0
# (u_ring_node.frame[44]/SE) was found by that database's route, and a stop on this one adds its pins to the
# attempt's own list (flow/eco_route.tcl) and is copied here only if it recurs.
