1 GHz grade of the RTL with the pacer's bank mend
=================================================

The grade's database of the RTL of 6727cf7 (the mends of runs/rtl-mends.rst,
runs/picker-search-on.rst and the first part of runs/pacer-bank-slots.rst,
with fast/rtl.patch as of that commit), built from the netlist e3cf2c3d with
the flow of a8027e1 and, for the routed repair, flow/route_repair.tcl of the
commit that adds this record, as described below.

Global route (6 threads, runs/runs.csv fast-pacer-bank): no overflow, setup
-15.5 ps at SS on three receive port registers fed from ``pe_rx_data`` and
``pe_rx_valid``, hold +9.2 ps, ``clk`` spread 65.6 ps, 7,986.6 um2. The
detailed route (7 threads) took 5,171 s at 27.5 GB and ended with 0
violations. The routed repair as it stood (flavour swaps of logic cells, the
clock spread and hold) left one miss: -4.0 ps at SS from ``pe_rx_data[0]``
to ``u_receive.u_port.flow[0]``, which sign-off read as -3.6 ps (SIGNOFF FAIL on
slack alone, 35 of 36 items). Its input path holds six hold buffers that give
it 20.4 ps of hold at FF, and its logic cells were already at the fastest
flavour.

Mend, by the routed repair stage: for the grade only, a scan flop that
captures an input port's path within 2 ps of a miss at SS moves to a faster
flavour, whose setup time is shorter, and moves back unless every path into its
data pin and through its output keeps 10 ps of hold at FF. A trial on the
routed database gave +0.3 ps at D with 22.6 ps of hold at D and 21.8 ps through
the output. The stage moved ``u_receive.u_port.flow[0]`` and
``u_receive.u_port.grant`` from LVT to SLVT; no wire moved. The frozen level's
repair is unchanged.

``signoff run signoff/tgen_fast.toml --record`` on this database, from a
checkout of afd7648 (the RTL of 6727cf7) beside the locked limits, read
SIGNOFF PASS with 29 checks: setup +0.7 ps at SS, hold +1.4 ps at FF,
7,796.0 um2 (limit 8,100), 50,706 cells, 99.4 mW, IR drop 1.38%, clock-pin
slew 36.5 ps, lines 99.41% and branches 98.92%, mutants 26 of 30 and 19 of 20,
open latency 17 cycles. ``make fast-checks`` (floorplan with 55 spare clusters
of 85.0 um2, SLVT 10.05% of 53,059 cells, ``clk`` register skew 51.7 ps at SS,
port registers within 20.2 ps of the mean, scan shift, reset) and ``make
fast-views`` passed. doc/layout_fast_routed.png and doc/spare_cells_fast.csv are
this database's.

This database does not carry the open's write order and the picker's group
mask of 3b6b74e.
