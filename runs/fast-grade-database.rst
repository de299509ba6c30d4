1 GHz grade: the signed-off database against the frozen database
=================================================================

The round 7 database of ``tgen_fast`` (build/tgen_fast, flow of commit 99b54c4: round 6's clock tree step and spare
plan, and the global route stage's trim of the hold buffers behind the input ports, runs/fast-grade-trial.rst) was
built from RTL to GDS at 8 threads in the project's own build folder on 2026-12-27, with ``make fast-place``,
``fast-cts``, ``fast-global-route``, ``fast-route`` and ``fast-gds``, and ``signoff run signoff/tgen_fast.toml --record
-j 8`` ran on it: SIGNOFF PASS. Beside it on the same day the frozen database of ``tgen`` was rebuilt at 8 threads
from commit 18995d6, whose stages of ``tgen`` are those of the release: its netlist (aa2e4f04) and its final DEF and
netlist (c8297354, b3c918a0) equal those of release 1.2, so its figures below are those of runs/signoff.csv and
runs/release-1.2.rst. The grade's detailed route waited for the frozen database's on the route lock; other runs
shared the machine's 15 cores with both, so their times are upper bounds.

Sign-off
--------

``signoff run signoff/tgen_fast.toml --record -j 8`` read SIGNOFF PASS with 29 checks passed (antenna, rebuilt, levels
and faults had nothing to judge) and wrote the grade's 22 figures to runs/signoff.csv:

- ``slack``: setup in ``func`` at SS +0.9 ps, ``pe_rx_data[30]`` into ``u_receive.u_port.value[14]`` (through six SLVT
  hold buffers); hold at FF +2.9 ps in both modes, ``ring_in_data[4]`` into ``u_ring_node.in_data[4]``; setup in
  ``shift`` keeps 573.8 ps at SS. Output paths keep +25.8 ps of setup at SS (``pe_rx_ready``) and +47.0 ps of hold at
  FF.
- ``frozen``: the ports, pins, pin order and outline equal those of the frozen database (4 of 4).
- ``bench`` 16 of 16, coverage 99.40% of lines and 98.88% of branches, mutants 28 of 30 and 20 of 20 (the two
  survivors that runs/fast-grade-bench.rst reads as equivalent), the goals 7 of 7 (receive and transmit 2.0 cycles a
  descriptor, grant latency 8 cycles).
- ``power`` 99.4 mW at TT, 87.5 mW of it in the macros; the standard cells take 11.9 mW (2.2 mW leakage, 4.1 mW in
  the clock tree). ``ir``: static drop 1.00% on VDD (7.0 mV) and 1.44% on VSS (10.1 mV).
- ``drc``, ``lvs``, ``routing``, ``clocks``, ``electrical``, ``equiv``, ``gatesim`` and ``macros`` pass.

The routed repair (flow/route_repair.tcl) read setup -0.0 ps and hold -3.2 ps at FF from the detailed route's
figures, the SDC read again with the routed wires; seven flavour swaps (six logic cells, one tie cell) ended it at
+2.1 ps and +2.9 ps, and no wire moved.

The 850 MHz stages
------------------

``make record``'s command for the frozen database (``signoff run signoff/tgen.toml --record -j 8``) ran on its
rebuild of the same day, with the flow and limits of commit 99b54c4: SIGNOFF PASS with 28 checks, and its rows in runs/signoff.csv came out
unchanged. Round 7 changed flow/global_route.tcl (the trim runs at ``tgen_fast`` only) and made flow/port_hold.tcl a
prerequisite of the global route stage, so that stage of ``tgen`` runs again after the change. It was run again at
commit a39c812 on a hard-linked copy of the rebuild's checkpoints up to ``10_cts`` (only that stage ran, 8 threads,
341 s): its netlist, its DEF, every net's guides and its stage figures equal those of the rebuild at commit 18995d6,
while the two .odb files differ in some bytes outside them. The later stages of ``tgen`` were not run again. The ECO
and metal-only databases were not rebuilt on this machine, and their rows in runs/signoff.csv stand from release 1.2.

Own checks and views
--------------------

``make fast-checks`` (4 threads, build/checks_fast) passed every check: the floorplan with the spares (52 clusters,
the farthest cell 27.0 um from one, at most 28 um), ``clk`` register skew 59.5 ps at SS and 37.6 ps at FF (at most
100 ps), port registers within 11.0 ps of the mean at SS (at most 50 ps), SLVT 16.10% of 51,878 cells (at most 28%),
every scan chain shifts, and no control output of the grade's copy is unknown after reset. ``make fast-views``
passed: its LEF is byte for byte that of the frozen database's views (written the same day from its rebuilt GDS),
and its pin order file differs only in the header line that names the database. ``make fast-spare-list`` wrote
doc/spare_cells_fast.csv (780 cells in 52 clusters).

Hold margins from the routed database
-------------------------------------

scripts/hold_correlation.tcl timed hold at FF on the grade's ``10_cts.odb``, ``11_global_route.odb`` and
``12_route.odb`` with ``12_route.spef`` (4 threads, the SDC read once as the tool's load reads it), and
scripts/hold_correlation.py joined them with the margins that the stages used (10 and 9 ps, port registers at the
common margin, 21 ps after a gate branch crossing, 17 ps at macro inputs). The largest fall that repair left near its
margin, by class:

.. list-table::
   :header-rows: 1

   * - Class
     - Endpoints
     - Clock tree: margin used, fall
     - Global route: margin used, fall
   * - port registers
     - 81
     - 10, 15.0
     - 9, 11.5
   * - macro inputs
     - 1,280
     - 17, 16.0
     - 17, 15.0
   * - scan links after a gate branch crossing
     - 163
     - 21, 10.5
     - 21, 8.5
   * - scan links within one gate branch
     - 705
     - 10, 5.5
     - 9, 17.5
   * - scan links within one leaf
     - 7,432
     - 10, 7.5
     - 9, 6.5
   * - other logic
     - 6,464
     - 10, 10.5
     - 9, 11.0

Three classes fell further than the global route's margin: the port registers (11.5 ps against 9), the scan links
within one gate branch (17.5 against 9) and other logic (11.0 against 9). Before the routed repair two port registers
read below 0 in this load (worst -1.9 ps) and no endpoint of the other classes did. The grade keeps the common margin
at the port registers, since a larger one costs about twice as much setup at SS on paths that keep +0.9 ps, and the
routed repair moves the hold buffers of such a path to a slower flavour where it keeps 15 ps of setup; sign-off read
+2.9 ps of hold at FF with the margins as they are. A build with margins taken from this table has not been run.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``tgen_fast`` round 7 (signed off)
     - ``tgen`` frozen (release 1.2)
     - ``tgen_fast`` round 5 (not signed off)
   * - Placed cells (with spares, taps and fill excluded as the hold breakdown counts them)
     - 51,878
     - 51,134
     - 51,735
   * - Cell area (sign-off's ``cell_area_um2``; the flow's own count in brackets)
     - 7,650.8 um2 (7,841.4)
     - 7,517.7 um2
     - 7,638.9 um2 (7,829.5)
   * - Setup at SS, ``func`` (sign-off)
     - +0.9 ps
     - +16.8 ps
     - -15.2 ps
   * - Hold at FF, both modes (sign-off)
     - +2.9 ps
     - +7.0 ps
     - +1.0 ps
   * - ``clk`` spread at SS and FF, tree as built
     - 57.5 and 41.9 ps
     - 93.8 and 70.3 ps
     - 60.4 and 40.8 ps
   * - ``clk`` spread at SS and FF, after the routed repair
     - 59.5 and 37.6 ps
     - 91.4 and 70.3 ps
     - 66.3 and 42.2 ps
   * - Port registers, worst from the mean at SS after the routed repair
     - 11.0 ps
     - 39.5 ps
     - 21.6 ps
   * - Power (macros), static IR drop
     - 99.4 mW (87.5), 1.44%
     - 83.8 mW (74.7), 1.64%
     - 99.2 mW (87.5), 1.38%
   * - Flavour swaps after routing
     - 7
     - none
     - none
   * - Hold buffers (scripts/hold_breakdown.tcl)
     - 1,032, 76.0 um2
     - 1,436, 104.7 um2
     - 950, 69.3 um2
   * - of them at port registers, macro inputs, scan links, the active set, other logic, scan input ports, mixed
     - 339, 296, 210, 34, 135, 7, 11
     - 342, 459, 300, 157, 161, 8, 9
     - 254, 297, 202, 45, 139, 8, 5
   * - of them SLVT
     - 360 (``BUFx2`` 356, ``BUFx12f`` 4)
     - none
     - none
   * - Detailed route: wire, time, peak memory
     - 439,003 um, 3,748 s, 26.9 GB
     - 422,318 um, 6,183 s, 25.9 GB
     - 438,376 um, 6,276 s, 27.0 GB

The hold buffers by class count the buffers on the worst hold path of an endpoint and those off it together. The
round 7 build ran on a faster machine than round 5 and release 1.2 (the frozen database's route took 3,982 s on it),
so the route times compare within a column's machine only. The grade's port registers carry 339 hold buffers
against round 5's 254: the SLVT buffers add less delay at FF, so more of them give the same hold, and each costs less
setup at SS.

Round 5
-------

The round 5 database of ``tgen_fast`` (build/tgen_fast, flow of commit 78aca2e: the clock tree step of round 5 and
the routed repair's second reading of the SDC) was routed and finished at 8 threads in the project's own build
folder, and ``signoff run signoff/tgen_fast.toml -j 8`` ran on it. Beside it on the same day the frozen database
of ``tgen`` was rebuilt at 8 threads from the same commits' stages of ``tgen``, which are unchanged: its netlist
(aa2e4f04) and its final DEF and netlist (c8297354, b3c918a0) equal those of release 1.2, so its sign-off figures are
those of runs/signoff.csv and runs/release-1.2.rst. Both builds shared the machine's 15 cores with other runs, so
their times are upper bounds.

The round 5 database is not signed off, and it is not the database that the flow at the head of the project builds:
round 6 changes the clock tree step (the ``pe_tx_valid`` flop and its gate halfway between their pins) and the spare
plan (runs/fast-grade-trial.rst).

``signoff run`` on the round 5 database read SIGNOFF FAIL: 26 checks passed (among them lock, design, bench,
coverage, mutants, gatesim, equiv, rtl, frozen, drc, lvs, routing, clocks, electrical, macros, goals), antenna,
rebuilt, levels and faults had nothing to judge, and these failed:

- ``slack``: setup in ``func`` at SS misses at 2 of 17,998 endpoints, by 18.2 ps in all, the worst -15.2 ps from
  ``pe_tx_ready`` to ``u_send.u_tx_port.pe_tx_valid``: the flop sits at its output pin, 105 um from
  ``pe_tx_ready``'s pin, and the path's cells are already of the fastest flavour, so 60 ps of it is wire (the
  flow's own reading after the route: -15.6 ps, the other miss ``pe_rx_data[23]`` at -3.4 ps). Hold passes at
  every corner in both modes (worst +1.0 ps at FF); setup in ``shift`` keeps 577 ps at SS. Round 6 places that flop and its gate halfway between the pins.
- ``power`` and ``ir`` stopped with an error: the grade's configuration named the workload ``test=workload``,
  while its bench runs carry ``period_ns=1.0``; signoff/tgen_fast.toml now names ``test=workload,period_ns=1.0``,
  and the two checks ran again on their own (``--only power,ir -j 2``): both pass, 99.2 mW with 87.5 mW in the
  macros (11.8 mW in the standard cells: 2.2 mW of leakage, 4.1 mW in the clock tree), static IR drop 1.38%
  (9.7 mV).
- ``record``: runs/signoff.csv has no row for ``tgen_fast``; a database that fails sign-off is not recorded.

The own checks (``make fast-checks`` at 4 threads, build/checks_fast): the clock check passes (``clk`` register
skew 66.3 ps at SS and 42.2 ps at FF, at most 100), SLVT 15.41% of 51,735 cells (at most 28%), every scan chain
shifts, and no control output of the grade's copy is unknown after reset. The floorplan check fails one rule: the
buffer of ``ring_out_data[4]`` at the north-east corner lies 54.3 um from the nearest spare cluster (at most 28 um),
which round 6's spare plan mends. The hand-off views were not written.
