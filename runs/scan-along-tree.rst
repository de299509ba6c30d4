Scan chains along the clock tree
================================

Release 1.0 spent 6,633 hold buffers (11.9% of its placed cells, 483.5 um2), 5,983 of them on scan links, because
its chains were stitched by place before the clock tree existed and 5,108 of the 8,104 links joined flops below
different clock gates (runs/hold-buffers.rst). Release 1.1 stitches the chains along the clock structure and
repairs hold with margins derived class by class (runs/hold-margins.rst). The function, the RTL, the testbench,
the outline, the pins and the macro placement are those of release 1.0.

Stitching
---------

flow/scan_stitch.tcl, after global placement, groups the ``clk`` flops by the nearest clock gate above them (or
the free tree), orders each group by place in rows of 10 um, and orders the groups by their centres in rows of
20 um. The ordered list is cut into chains 0 to 6 of 1,146 or 1,145 flops, as before, and chain 7 holds the 91
``ring_clk`` flops. flow/scan_reorder.tcl runs in the clock-tree stage once the tree and its split leaves exist:
within each run of one gate branch along a chain it takes the leaf buffers by nearest centre and the flops of each
leaf by nearest place, restitches ``SI``, and removes the repair buffers of the old links that drive nothing any
more (57). The rule that no chain ends on a synchronizer's first stage is applied again after the reordering.

.. list-table:: Scan links by where the clock paths of the two flops part (clock-tree stage log)
   :header-rows: 1

   * - Link
     - Release 1.0
     - Stitched by gate branch
     - Reordered by leaf
   * - Within one leaf
     - 1,823
     - 5,367
     - 7,238
   * - To another leaf of the same gate branch
     - 1,173
     - 2,579
     - 708
   * - Into another gate branch
     - 5,108
     - 158
     - 158

Every chain still holds the lengths of release 1.0 (six of 1,146 flops, one of 1,145, the ring chain of 91), so
their polarities are unchanged, and no chain ends on a synchronizer's first stage (floorplan check). In the routed
database the chains cross a leaf 96 to 150 times and a gate branch 1 to 35 times each (scripts/hold_breakdown.tcl,
section chains), against 779 to 953 and 571 to 858 in release 1.0.

The frozen database of release 1.1
----------------------------------

Commit 79b4cee (with 006f207 from the routed repair on, below) was built at eight threads in a build folder whose stages up to detailed placement were copied
from a build of cb9a697 at eight threads, which has the same flow files for those stages (so their input
checksums matched and they were not run again); the stitching reused them unchanged. The clock-tree stage and
every later one ran from 79b4cee. ``signoff run signoff/tgen.toml --record -j 6``, beside the locked limits, then
read SIGNOFF PASS (28 passed, the record check left out by ``--record``) and rewrote the frozen rows of
runs/signoff.csv. The own checks (floorplan, SLVT share, clocks, scan shift, reset) pass.

.. list-table:: Frozen database, release 1.0 against release 1.1
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Hold buffers (scripts/hold_breakdown.tcl)
     - 6,633, 483.5 um2
     - 1,335, 97.3 um2
   * - Hold buffers on scan links (and from ``scan_in``)
     - 5,983 (and 3)
     - 211 (and 9)
   * - Hold buffers at active-set moves, port registers, other functional paths
     - 92, 243, 115
     - 161, 274, 150
   * - Hold buffers at macro inputs (on a worst path, off it)
     - 144, 50
     - 372, 148
   * - Hold buffers inserted by the clock-tree stage, the global-route stage
     - 6,610, 24
     - 1,290, 46
   * - Placed cells (without taps and fill)
     - 55,532
     - 50,246
   * - ``cell_area_um2`` (goal at most 7,550)
     - 7,810.4
     - 7,423.9
   * - ``power_mw`` at TT (standard cells, macros)
     - 83.49 (8.79, 74.70)
     - 83.50 (8.80, 74.70)
   * - Setup at SS, func and shift
     - +16.4 ps, not in its record
     - +13.3 ps, +746.7 ps
   * - Hold at FF, func and shift
     - +3.8 ps, +3.8 ps
     - +5.6 ps, +5.6 ps (``trace_done_ready``)
   * - ``clk`` register skew at SS and FF (``make check-clocks``, at most 117.6 ps)
     - 91.8 ps, 54.6 ps
     - 112.5 ps, 72.2 ps (123.1 ps and 76.8 ps before the swaps below)
   * - SLVT share
     - 10.55%
     - 11.72% of 50,246 cells (11 clock buffers to RVT for the spread)
   * - Wire length, global route and detailed route
     - 532,971 um, 425,377 um
     - 520,101 um, 418,434 um
   * - Global-route overflow
     - 0
     - 0
   * - Detailed route: time at eight threads, violations left
     - 4,143 s (release run), 0
     - 4,342 s, 0

The standard cells' part of the power is the sum of sign-off's clock, sequential and combinational power, and the
macros' part is its macro power, which holds the specification's fixed estimate for each macro (release 1.0 from
``signoff run --only power`` on the rebuild of release 1.0). The hold buffers sit off the clock and switch little,
so recovering them left the power as it was. The detailed route
of release 1.1 shared the machine with other runs for its first 40 minutes, so its time is an upper bound.

The margins held. After detailed routing the routed repair swapped one tie cell to SLVT and no cell for hold, and
inserted nothing. Its own timing (flow constraints, ``scan_en`` free) read hold +0.9 ps at FF there, and sign-off
read +5.6 ps in both modes, on the input ``trace_done_ready``. The +0.9 ps is thin, so the margins have no
picosecond to give back.

Clock spread
------------

The first build of 79b4cee failed ``make check-clocks`` at SS: the ``clk`` register arrivals spread over 123.1 ps
(275.8 to 398.9 ps), above the project's limit of a tenth of the period (117.6 ps), while FF read 76.8 ps and
sign-off's own ``clocks`` check passed. The spread was that of the tree as built, already 123.2 ps in the
clock-tree stage's report (release 1.0: 98.0 ps there). The latest registers (96 above 393.4 ps) sat below the leaf
buffers of the gates of ``u_send.u_ready.g_group[0]`` to ``[3]``, and the earliest (64 below 281.4 ps) below four
leaves of ``u_receive.u_open_vector.g_group[5]``. The tree builder's commands did not change, so the tree follows
the small change in placement that the new scan nets brought through repair and legalization.

The routed repair (flow/route_repair.tcl) now keeps the spread 5 ps inside the limit by threshold-flavour swaps in
the tree, which change no wire: the leaf buffers above the earliest registers move to a slower flavour, and a leaf
with none left passes the swap to the buffer above it; only when nothing early can be slowed do the leaves above
the latest registers move to a faster flavour. On this database it moved ten leaf buffers of the open vector's
gates 5, 9, 10 and 24 and the root buffer of gate 5 from LVT to RVT, in two rounds::

    repair: clk register arrivals at SS 275.8 to 398.9 ps, spread 123.1 ps (aim 112.6)
    repair: clk register arrivals at SS 281.4 to 398.9 ps, spread 117.4 ps (aim 112.6)
    repair: clkbuf_0_u_receive.u_open_vector.g_group\[5\].group_clk BUFx12f_ASAP7_75t_L to BUFx12f_ASAP7_75t_R
    repair: clk register arrivals at SS 286.4 to 398.9 ps, spread 112.5 ps (aim 112.6)

The stages from the routed repair on were run again from the same routed checkpoint (commit 006f207).

The ECO on the release 1.1 database
-----------------------------------

``make eco-gds THREADS=8`` started on this database with both database-specific lists of eco/ emptied. The patched
netlist was the pinned one (18fafd8c) at the first attempt, and the patch and placement step placed the same 482
cells as in release 1.0. Its stage report (flow timing, estimated wires) reads::

    stage eco_2_place setup_wns_slow_ps 5.8 setup_tns_slow_ps 0.0 hold_wns_fast_ps 10.0 cells 50572 cell_area_um2 7457.5

The first route attempt stopped after 55 minutes with DRT-1231 on ``u_active_set.g_entry[31].word[18]``, pin
``SE``, a frozen flop that the patch did not touch. That pin is now listed in eco/route_pins.txt, so that the next
run strips its net before the router starts.

The ECO stitches each new scan flop in after the nearest register of its clock and takes the eight removed
``PREFIX`` flops out of their chain. With the chains along the tree the new flops gathered in one chain: chains 0
to 6 held 1,146, 1,146, 1,138, 1,146, 1,154, 1,162 and 1,145 flops (release 1.0: 1,146 to 1,154), 2.1% apart,
above the 1% that the core chains are held to. flow/eco_patch.tcl now traces the chains before stitching and lets a
new flop join the nearest register whose core chain holds less than an equal share of the core flops after the
edit (1,149 here), or else the nearest core register of a chain with room. The patch step alone, run again in a
scratch folder on this database (4 threads), gave::

    eco: core chains of 1146 1146 1138 1146 1146 1146 1145 flops before the new ones, at most 1149 after
    eco: chain 0: 1149 flops   ... chain 2: 1143 flops ... chain 6: 1149 flops
    stage eco_2_place setup_wns_slow_ps 5.8 setup_tns_slow_ps 0.0 hold_wns_fast_ps 10.0 cells 50589 cell_area_um2 7458.8

so the core chains lie 0.5% apart. The second route attempt, on the first stitching, was stopped once the stitching
changed.

The third run, ``make eco-gds THREADS=8`` at commit 8451a71 on the same frozen database, ran the patch step
again with the balanced stitching (182 s; chains 0, 1 and 3 to 6 of 1,149 flops, chain 2 of 1,143, the ring
chain of 91; every length is odd, so every chain inverts, and ``make eco-checks`` shifts each chain with that
length and polarity) and routed in one attempt (3,560 s, 26.4 GB; the listed pin's net stripped first, no DRT-1231 stop,
0 violations). On the extracted wires setup read -42.9 ps at SS (TNS -406.2 ps) and hold +0.5 ps at FF; the
routed repair's threshold-flavour swaps (six rounds, 69 cells) took setup to +2.6 ps, and nothing was left for
cell-adding repair. The finish step's summary (build/tgen_eco/reports/eco_summary.txt)::

    cells added 604
    cells removed 261
    cells resized (master changed) 68
    cells moved 2
    nets rerouted (routing differs from the frozen DEF) 1095
    cell area before 7423.9 um2, after 7458.8 um2
    cells before 50246, after 50589
    setup WNS at SS before 13.3 ps, after 2.6 ps
    hold WNS at FF before 0.9 ps, after 0.5 ps
    detailed route violations in the last report 0

Of the 604 added cells, 482 are the patch's (458 logic cells, 24 scan flops) and 122 the buffers of its repair on
placement parasitics, 54 of them for hold. scripts/eco_frozen_except.py wrote the new ``except`` list of
signoff/tgen_eco.toml (261 removed, 2 moved: two cells that repair resized and legalization moved). The hold swap
that eco/hold_swaps.txt held in release 1.0 was not needed: sign-off found no hold miss, so the list stays empty.

``signoff run signoff/tgen_eco.toml --record -j 8``, beside the locked limits, read SIGNOFF PASS (29 passed; lock,
frozen with 263 allowed changes, equiv, rtl, gatesim, slack at three corners in both modes, drc, lvs, the goals
with ``cell_area_um2`` 7,458.8 um2 at most 7,550) and rewrote the ECO rows of runs/signoff.csv. signoff/pending is
empty. ``make eco-checks`` passed on the same database, and scripts/hold_breakdown.tcl read its hold buffers.

.. list-table:: ECO database, release 1.0 against release 1.1
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Hold buffers
     - 6,655 (the frozen 6,633 and 22 of the ECO's repair)
     - 1,389 (the frozen 1,335 and 54 of the ECO's repair), 101.3 um2
   * - Hold buffers by class (scripts/hold_breakdown.tcl): scan links (and from ``scan_in``), active-set moves,
       port registers, other functional paths, macro inputs (on a worst path, off it)
     - not read on the release 1.0 ECO database, which is not kept here
     - 230 (and 9), 161 + 1, 307 + 1, 150 + 2, 365 and 155; 8 more serve several classes
   * - Placed cells (without taps and fill)
     - 55,836
     - 50,589
   * - ``cell_area_um2`` (goal at most 7,550)
     - 7,842.0
     - 7,458.8
   * - ``power_mw`` at TT (standard cells, macros)
     - 83.80 (9.09, 74.70: the macros' fixed estimate, the standard cells by difference)
     - 83.81 (9.10 = clock 3.01 + sequential 2.35 + combinational 3.74, macros 74.70)
   * - Setup at SS, func and shift
     - +6.4 ps, not in its record
     - +2.6 ps, +741.5 ps
   * - Hold at FF, func and shift
     - +0.7 ps, +0.7 ps
     - +4.1 ps, +4.1 ps (``trace_done_ready``)
   * - ``clk`` register skew at SS and FF (``make eco-checks``, at most 117.6 ps)
     - 91.9 ps, 54.5 ps
     - 112.6 ps, 72.4 ps
   * - SLVT share
     - 10.74% of 55,836 cells
     - 11.93% of 50,589 cells
   * - Wire length after detailed route
     - 434,754 um
     - 428,303 um
   * - Global-route overflow
     - not reported: the ECO routes the changed nets incrementally from the frozen guides, which prints no
       overflow figure
     - the same
   * - Detailed route: time at eight threads, violations left
     - 3,851 s (release run), 0
     - 3,560 s (one attempt), 0

The port-register class grew by 33 buffers over the frozen database: the new flops of the open's prefix take
``trace_open_data[47:40]`` against the port budget, as in release 1.0. The ECO's sign-off hold of +4.1 ps is on the
same input as the frozen database's (+5.6 ps), so the new prefix flop ``u_receive.u_open.prefix[7]``, the release
1.0 ECO's worst endpoint at +0.7 ps, now has at least +4.1 ps.
