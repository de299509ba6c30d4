# Pins on which a run of the ECO route stopped with DRT-1231 (no access point); each pin's net loses its wires
# before the detailed router starts. The pin of release 1.0 (u_ring_node.frame[44]/SE) was found by that
# database's route and is not listed; the pin below stopped the first attempt of make eco on the release 1.1
# frozen database at THREADS=8, after 55 minutes (runs/scan-along-tree.rst).
u_active_set.g_entry\[31\].word\[18\]$_DFF_P_/SE
