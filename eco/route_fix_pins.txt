# Pins on which a fix pass of the ECO route (flow/eco_route_fix.tcl) stopped with DRT-1231 (no access point); each
# pin's net is routed again in every fix pass, with its guides.
