# Pins on which a fix pass of the ECO route (flow/eco_route_fix.tcl) stopped with DRT-1231 (no access point); each
# pin's net is routed again in every fix pass, with its guides. The pin below stopped the first fix pass on the
# release 1.2 frozen database at THREADS=8, in its third optimization iteration after about 60 minutes
# (runs/spares-and-fixes.rst).
u_receive.u_pipeline.c3_start\[6\]$_DFF_P_/SI
