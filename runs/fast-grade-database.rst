1 GHz grade: the round 5 database against the frozen database
==============================================================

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

Sign-off
--------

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

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``tgen_fast`` round 5
     - ``tgen`` frozen (release 1.2)
   * - Placed cells (with spares, taps and fill excluded as the hold breakdown counts them)
     - 51,735
     - 51,134
   * - Cell area (sign-off's ``cell_area_um2``; the flow's own count in brackets)
     - 7,638.9 um2 (7,829.5)
     - 7,517.7 um2
   * - Hold at FF, both modes (sign-off)
     - +1.0 ps
     - +7.0 ps
   * - Setup at SS, ``func``
     - -15.2 ps (sign-off)
     - +16.8 ps
   * - ``clk`` spread at SS and FF, tree as built
     - 60.4 and 40.8 ps
     - 93.8 and 70.3 ps
   * - ``clk`` spread at SS and FF, after the routed repair
     - 66.3 and 42.2 ps
     - 91.4 and 70.3 ps
   * - Port registers, worst from the mean at SS after the routed repair
     - 21.6 ps
     - 39.5 ps
   * - Power (macros), static IR drop
     - 99.2 mW (87.5), 1.38%
     - 83.8 mW (74.7), 1.64%
   * - Flavour swaps after routing
     - none
     - none
   * - Hold buffers (scripts/hold_breakdown.tcl)
     - 950, 69.3 um2
     - 1,436, 104.7 um2
   * - of them at port registers, macro inputs, scan links, the active set, other logic, scan input ports, mixed
     - 254, 297, 202, 45, 139, 8, 5
     - 342, 459, 300, 157, 161, 8, 9
   * - Detailed route: wire, time, peak memory
     - 438,376 um, 6,276 s, 27.0 GB
     - 422,318 um, 6,183 s, 25.9 GB

The hold buffers by class count the buffers on the worst hold path of an endpoint and those off it together.
