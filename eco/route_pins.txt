# Pins on which a run of the ECO route stopped with DRT-1231 (no access point); each pin's net loses its wires
# before the detailed router starts.
