Frozen and 1 GHz databases of the RTL with the write-back choice
================================================================

A clean checkout of d6fc082 could not build the frozen level. Its netlist pin,
flow/synth.sha256, named the netlist of the RTL of 3b6b74e, while rtl/ held
the write-back choice of af6dc5a, so every attempt drew another netlist and the
synthesis stage stopped::

   synth_pinned: attempt 3 drew netlist 9509285e4c2c..., not the pinned dfc61c1338ea...
   synth_pinned: no attempt of 3 drew the pinned netlist dfc61c1338ea... (flow/synth.sha256)

The 1 GHz grade's record was also that of the RTL of 6727cf7. A rebuild of the
grade from af6dc5a gave 432,660 um of wire against the recorded 445,313 (2.8%
over the record check's 2%), and its gate-level runs of ``+test=cases`` failed
the round of ``open_slots`` that the RTL run already lists in signoff/pending.

Fix: flow/synth.sha256 now pins the netlist 9509285e that the fixed synthesis
environment drew three times out of three from the present RTL, and both
databases were rebuilt at 8 threads in one build folder, the detailed routes
one after the other under the route lock. The gate-level runs of the grade are
listed in signoff/pending with their figure (the same empty slot at cycle
569188 as the RTL run, at all four register fills).

Frozen database
---------------

Global route: setup +5.3 ps at SS, hold +9.4 ps, no overflow, 7,878.9 um2 in
the flow's count. The detailed route took 9,510 s at 28.2 GB beside the
grade's clock tree and global route and the sign-off run, and ended with 0
violations (16,890 after iteration 0, 1,619 after iteration 1). The routed
repair took setup from +19.7 to +27.4 ps.

``signoff run signoff/tgen.toml --record`` (``-j 3``) read 27 checks passed and
one failed, ``electrical``::

   fail slew/func/FF: 15 pins over; worst place8961/A 0.3287 ns (at most 0.32), _86972_/B 0.3286 ns (at most 0.32)
   fail slew/shift/FF: 15 pins over; worst place8961/A 0.3287 ns (at most 0.32), _86972_/B 0.3286 ns (at most 0.32)

The pins are loads of net8964, which a BUFx24 in SLVT drives to 82 loads.
The same pins read 0.3029 ns at SS and 0.3112 ns at TT. The make targets of
the own checks passed except ``check-floorplan``, which failed on one cell::

   FAIL: every standard cell within 28 um of a spare cluster (farthest 31.4 um, wire11708)

wire11708 is a long-wire buffer (BUFx4f at 223.1, 49.8 um) that a repair after
the spare stage placed; the next cell lies within 26.5 um. Both misses are in
signoff/pending. Neither was mended in this run: each needs a scripted ECO on
the routed database or a new placement, and the route lock was held by the
grade's route.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - RTL of 3b6b74e
     - RTL of af6dc5a
   * - Setup at SS
     - +15.8 ps
     - +27.4 ps
   * - Hold at FF
     - +8.9 ps
     - +3.5 ps
   * - Cell area
     - 7,716.9 um2
     - 7,688.3 um2
   * - Synthesized cells
     - 50,772
     - 50,722
   * - Wire length
     - 423,318 um
     - 427,113 um
   * - Power, IR drop
     - 83.4 mW, 1.18%
     - 83.5 mW, 1.26%
   * - Clock-pin slew, ``clk`` skew, port registers
     - 31.1, 86.9, 31.9 ps
     - 37.3, 75.1, 34.8 ps
   * - Lines, branches
     - 99.22%, 98.71%
     - 99.23%, 98.72%
   * - Mutants (general, control)
     - 28 of 30, 16 of 20
     - 27 of 30, 16 of 20
   * - Electrical
     - pass
     - fail, 15 pins at FF

``make check-slvt`` read 11.41% SLVT of 52,041 cells, ``make check-clocks``
a ``clk`` register skew of 53.4 ps and port registers within 19.6 ps of the
mean; ``make scan-shift``, ``make reset-x``, ``make views`` and ``make
spare-list`` passed (54 clusters, 83.5 um2). doc/layout_routed.png and
doc/spare_cells.csv are this database's.

1 GHz grade
-----------

Global route gave the figures of the grade's earlier build of the same
netlist (setup -7.1 ps at SS, hold +9.3 ps, no overflow, 8,035.0 um2). The
detailed route waited for the route lock until the frozen route ended and then
took about 10,000 s at 27.2 GB (16,494 violations after iteration 0, 1,738
after iteration 1, 0 at the end). The routed repair took setup from +1.2 to
+2.5 ps in the flow's count.

``signoff run signoff/tgen_fast.toml --record`` (``-j 10``) read SIGNOFF OPEN
with 26 checks passed, ``bench``, ``gatesim`` and ``mutants`` open on their
pending rows::

   fail synth/test=cases,period_ns=1.0: fails from seed1, seed2, seed3, ones: BENCH FAIL cycle 569503: open slots, ...
   fail final/test=cases,period_ns=1.0: fails from seed1, seed2, seed3, ones: BENCH FAIL cycle 569503: open slots, ...

Each of the eight gate-level logs has that one failure, with the first empty
slot at cycle 569188 as in the RTL run.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - RTL of 6727cf7
     - RTL of af6dc5a
   * - Setup at SS, hold at FF
     - +0.7 ps, +1.4 ps
     - +5.8 ps, +5.2 ps
   * - Cell area, synthesized cells
     - 7,796.0 um2, 50,706
     - 7,844.3 um2, 50,765
   * - Wire length
     - 445,313 um
     - 432,662 um
   * - Power, IR drop
     - 99.4 mW, 1.38%
     - 98.7 mW, 1.39%
   * - Clock-pin slew, ``clk`` skew, port registers
     - 36.5 ps, not recorded, not recorded
     - 28.7, 65.4, 35.8 ps
   * - Lines, branches
     - 99.41%, 98.92%
     - 99.42%, 98.93%

``make fast-checks`` (51 spare clusters of 78.8 um2, farthest cell 24.2 um,
SLVT 12.27% of 53,121 cells, scan shift, reset), ``make fast-views`` and
``make fast-spare-list`` passed. doc/layout_fast_routed.png and
doc/spare_cells_fast.csv are this database's.

The ECO and metal-only levels were not rebuilt on the new frozen database.
