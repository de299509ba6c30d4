# Pins on which a run of the ECO route stopped with DRT-1231 (no access point); each pin's net loses its wires
# before the detailed router starts. Found by make eco at THREADS=8 (runs/eco-prefix.rst).
u_ring_node.frame\[44\]$_DFF_P_/SE
