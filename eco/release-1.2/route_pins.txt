# Pins on which a run of the ECO route stopped with DRT-1231 (no access point); each pin's net loses its wires
# before the detailed router starts. The pin of release 1.0 (u_ring_node.frame[44]/SE) was found by that
# database's route and is not listed; the first pin below stopped the first attempt of make eco on the release 1.1
# frozen database at THREADS=8, after 55 minutes (runs/scan-along-tree.rst), and the next two stopped the first and
# second attempts on the release 1.2 frozen database, each early in the second optimization iteration
# (runs/spares-and-fixes.rst).
u_active_set.g_entry\[31\].word\[18\]$_DFF_P_/SE
u_receive.u_waiting_vector.g_group\[11\].group_flags\[20\]$_DFF_P_/SE
u_receive.u_pipeline.c3_bytes\[10\]$_DFF_P_/SE
