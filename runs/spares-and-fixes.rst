Spare cells and two fixes at their cause
========================================

Release 1.1 had no spare cell, so any later change, however small, needed every mask again. This build puts spare
cells into the base of the frozen database, rebuilds both databases with them, and takes a first functional change
(``CONTROL`` bit 1, grant hold) onto the ECO database by metal alone as a third database (runs/metal-only-grant-hold.rst).
It also fixes at their cause the two results that release 1.1 reached only by threshold-flavour swaps after
routing, because a metal-only change can neither swap a flavour nor resize a cell.

Every figure below is from one build folder at 8 threads, built with the flow of commit df7cf9e (unchanged for
the frozen database at 883d6cd) and read from ``signoff run`` (report.json), the stage logs, ``make check-clocks``
and scripts/hold_breakdown.tcl, against the release 1.1 build (runs/release-1.1.rst). The route ran beside other
analyses and a sign-off run, so its time is longer than on an idle machine.

Spares
------

49 clusters of 15 cells sit on a 26 um grid over the standard cells (doc/spare_cells.rst, list in
doc/spare_cells.csv). They are created in the scan stitching stage after global placement, so the floorplan check
counts them and their flops join the core chains.

.. list-table:: Spares of the frozen database
   :header-rows: 1

   * - Cell
     - Count
     - Area (um2)
   * - SDFHx1_ASAP7_75t_L
     - 49
     - 17.86
   * - BUFx2_ASAP7_75t_R, HB1xp67_ASAP7_75t_R
     - 49 each
     - 6.43
   * - INVx1 (R and L)
     - 49 each
     - 4.29
   * - NAND2x1 (R and L), NOR2x1 (R and L)
     - 49 each
     - 17.15
   * - AOI21x1_R, OAI21x1_R
     - 49 each
     - 11.43
   * - XOR2x2_R, AO22x1_R
     - 49 each
     - 14.29
   * - TIEHIx1_L, TIELOx1_L
     - 49 each
     - 4.29
   * - All
     - 735
     - 75.73

The farthest standard cell of the final frozen database lies 26.3 um from a cluster's centre (``make
check-floorplan``, limit 28 um), the core chains hold 1,152 and 1,153 flops, and the SLVT share is 11.42%.

Clock spread
------------

The cause and the fix are in runs/clock-spread.rst: the builder balanced the gate branches by whole delay
buffers, and a balancing step in the clock-tree stage now moves a gate that ends more than 40 ps from the free
registers by one stage. On the rebuilt frozen database the stage read 93.8 ps at SS (macros' leaves included,
limit 117.6 ps, aim at most 107.6 ps), global route 104.4 ps, and the routed repair found the ``clk`` registers
83.5 ps apart and took no clock-buffer swap (release 1.1: 123 ps at the stage, 11 swaps to reach 112.5 ps).

ECO setup
---------

runs/eco-setup-margin.rst finds that all 69 swaps of release 1.1 served endpoints of the patch: its
near-critical endpoints fell up to 68.6 ps from the placement estimate to the routed slack, frozen endpoints at
most 42 ps with none missing. The patch step now repairs the patch's capture pins with a 65 ps margin above the
block's 5 ps, and the route clears the guides of routed nets away from the new routes.

On the rebuilt frozen database the patch step put the margin on 551 capture clock pins of the patch's 869
endpoints, and its repair on placement parasitics added or resized 247 cells; the step's estimate read setup +50.7
ps at SS and hold +4.0 ps at FF, at 7,556.2 um2 (the frozen database: 7,517.7 um2).

ECO route
---------

The route step leaves 1,402 nets without wires (the patch's nets and the nets of the three listed pins). The first
form of the route held the wires of every routed net whose guides lie more than 1 um from the new routes and cells
(flow/eco_common.tcl, ``keep_frozen_wires``): 33,882 routed nets kept their guides and could move, 16,924 kept their
wires without guides. Four runs of it, each at 8 threads from the same patched database:

.. list-table:: ECO route runs on the release 1.2 frozen database
   :header-rows: 1

   * - Run
     - Result
   * - 1 and 2
     - stopped by DRT-1231 on the ``SE`` pins of two scan flops, each early in the second optimization
       iteration after about 58 minutes; both pins are now in eco/route_pins.txt
   * - 3, 64 passes allowed
     - 4,491, 876, 804, 173, 124, 123 and 123 violations over the first seven passes; stopped in the eighth
   * - 4, seven passes
     - the same counts, ending at 123 metal spacing violations (40 on M1, 83 on M2) after about 48 minutes. Every one
       lies on a held net: 76 nets, 69 of them clock nets with the tree's non-default rule and 2 other clock nets,
       against a supply rail, a clock gate or another net. The router does not rip up a net without guides.
   * - fix pass on run 4 (flow/eco_route_fix.tcl, nets within 2 um of a violation)
     - 4,986 nets routed again, 3,555 of them with the guides that the route had taken; stopped by DRT-1231 on
       ``u_receive.u_pipeline.c3_start[6]$_DFF_P_/SI`` in its third pass after about 60 minutes (pin now in
       eco/route_fix_pins.txt)
   * - the same with that pin's net
     - 8,310, 548, 332, 192, 180 and 180 violations over six passes in about 85 minutes; stopped as not converging.
       Its report was not written, so the nets under the 180 are not known; 196 of the rule's nets that it held
       had lain clear of run 4's violations.

The cause read from run 4 is the held clock nets: the tree's nets carry a non-default rule of double spacing, and
held without guides they end under violations that no pass repairs. The route now never holds a net with a
non-default rule (86 such nets lay clear of the new routes and are now free to move, 16,838 nets keep their wires),
stops after seven passes, and hands what is left to the fix pass, which routes again only the nets within 2 um
(then 5 um) of each violation and leaves the rule's nets their guides too.

Run 5, at commit fd643c0 (8 threads): 33,882 nets near the patch and 86 clock nets with the rule could move,
16,838 kept their wires; 4,445, 869, 792, 49, 7, 7 and 0 violations over seven passes, so no fix pass ran; 4,119 s
and 28.4 GB. On the extracted route (``eco_3_route.figures``, functional mode) setup read +6.3 ps at SS and hold
+0.6 ps at FF, and the repair step took no threshold-flavour swap and added no cell (release 1.1: 67 swaps from
-41.7 ps).

ECO sign-off
------------

The finish step on run 5's route (``build/tgen_eco/reports/eco_summary.txt``): 617 cells added, 261 removed, 112
resized, 17 moved, 1,242 nets whose routing differs from the frozen DEF (release 1.1: 1,095), 7,556.2 um2. Of the
added cells, 482 are the patch's and 135 the buffers of its repair on placement parasitics, 46 of them for hold.
``signoff run signoff/tgen_eco.toml`` on it (no ``--record``) read SIGNOFF FAIL on slack alone: hold at FF in both
modes -1.8 ps at one endpoint, ``trace_open_data[40]`` through three hold buffers to the new prefix flop
``u_receive.u_open.prefix[0]``, whose capture clock comes from the open unit's clock gate 52 ps after the
reference register of the port's budget; the flow's timing, with its own port budget, read +3.2 ps there. The other
29 checks passed. Release 1.0 had the same kind of miss on ``prefix[7]`` (-0.8 ps). eco/hold_swaps.txt now moves
that flop to RVT (the flow's timing: +3.2 to +6.2 ps on the path, setup of its paths at least 144 ps), and the
repair, finish and GDS ran again (5 min); the route stage's inputs were unchanged.

``signoff run signoff/tgen_eco.toml --record -j 6`` at commit c5e2b20 then read::

    PASS  frozen       5 of 5 items passed, 231 s
    PASS  goals        7 of 7 items passed, 0 s
    N/A   record       22 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS tgen_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Setup +6.3 ps at SS (``u_receive.u_open.flow[0]`` to a macro's ``ce_in``), hold +0.6 ps at FF in both modes
(``u_active_set.g_entry[37].word[15]`` to the scan input of ``c4_prefix[0]``), the equal of the flow's own figures.
``make eco-checks`` passed (floorplan with the 49 clusters, farthest cell 26.3 um; SLVT 11.71% of 51,490 cells;
``clk`` register skew 82.8 ps at SS and 61.7 ps at FF, port registers at most 41.4 ps from the mean; every chain
shifts, chains of 1,150 to 1,156 flops; reset-x on the patched RTL).

Hold margins
------------

runs/hold-margins.rst (section Margins from both databases) takes the margins from the release 1.0 rebuild and
release 1.1 together. Only the port registers changed: 25 ps at the clock tree and 14 ps at global route (were 13
and 10).

Before and after
----------------

.. list-table:: Frozen database, release 1.1 build against this build
   :header-rows: 1

   * - Figure
     - Release 1.1
     - With spares and fixes
   * - Sign-off
     - PASS, 29 passed
     - PASS, 29 passed, record 23 of 23
   * - Placed standard cells
     - 50,246
     - 51,134 (735 spares)
   * - ``cell_area_um2``
     - 7,423.9
     - 7,517.7
   * - Power (standard cells)
     - 83.50 mW (8.80)
     - 83.76 mW (9.06)
   * - Setup at SS, hold at FF, both modes
     - +13.3 ps, +5.6 ps
     - +16.8 ps, +7.0 ps
   * - ``clk`` spread at SS, clock-tree stage (macros' leaves included)
     - 123.2 ps
     - 93.8 ps
   * - ``clk`` register spread after routing and repair, SS and FF
     - 112.5 ps, 72.2 ps
     - 83.5 ps, 61.8 ps
   * - Swaps after routing
     - 11 clock buffers
     - none in the tree; one tie cell to SLVT for slew
   * - Hold buffers (scan link, active set, port register, functional, macro input, scan input port, mixed)
     - 1,335 (211, 161, 275, 152, 520, 9, 7)
     - 1,436 (300, 157, 342, 161, 459, 8, 9)
   * - Wire length
     - 418,434 um
     - 422,318 um
   * - Detailed route
     - 4,342 s
     - 5,377 s
   * - SLVT share
     - 11.72%
     - 11.42%
   * - Static IR drop, worst rail
     - 1.19%
     - 1.64% (11.5 mV)

The port registers took 67 more hold buffers with their larger margins, the scan links 89 more and the macro inputs
61 fewer. The scan-link rise and the IR drop's rise by 3.2 mV with 0.26 mW more power were not traced to a cause.

.. list-table:: ECO database, release 1.1 build against this build (sign-off, ``make eco-checks``, hold breakdown)
   :header-rows: 1

   * - Figure
     - Release 1.1
     - With spares and fixes
   * - Sign-off
     - PASS, 29 passed
     - PASS, 29 passed (after one hold swap)
   * - Placed standard cells
     - 50,589
     - 51,490
   * - ``cell_area_um2`` (goal at most 7,650)
     - 7,458.8
     - 7,556.2
   * - Power (standard cells)
     - 83.81 mW (9.10)
     - 84.07 mW (9.36 = clock 3.21 + sequential 2.40 + combinational 3.76)
   * - Setup at SS, func and shift
     - +2.6 ps, +741.5 ps
     - +6.3 ps, +743.8 ps
   * - Hold at FF, func and shift
     - +4.1 ps, +4.1 ps
     - +0.6 ps, +0.6 ps
   * - ``clk`` spread at SS, clock-tree stage (the frozen database's tree)
     - 123.2 ps
     - 93.8 ps
   * - ``clk`` register spread after routing and repair, SS and FF
     - 112.6 ps, 72.4 ps
     - 82.8 ps, 61.7 ps
   * - Swaps after routing
     - 69 for setup
     - one flop to RVT for hold (eco/hold_swaps.txt), none for setup
   * - Hold buffers (scan link, active set, port register, functional, macro input, scan input port, mixed)
     - 1,389 (230, 162, 308, 152, 520, 9, 8)
     - 1,482 (317, 157, 366, 166, 459, 8, 9)
   * - Wire length
     - 428,303 um
     - 432,442 um
   * - Detailed route
     - 3,560 s, one attempt
     - 4,119 s, run 5 (runs before it: see ECO route)
   * - SLVT share
     - 11.93%
     - 11.71%
   * - Static IR drop, worst rail
     - 1.19%
     - 1.69% (11.8 mV)

The ECO route now moves 1,242 nets against 1,095, although it holds the wires of 16,838 nets: the route frees every
net within reach of a new route and every clock net with the tree's rule, and a freed net that comes back on other
tracks counts. Hold at FF ends at +0.6 ps, the thinnest of the three releases, on a scan link into the new flop
``c4_prefix[0]``, which the flow's timing reads alike; its cause was not traced. Sign-off's port budget read the port
path into ``prefix[0]`` 5 ps worse than the flow's timing, which the swap mended.

The metal-only database (runs/metal-only-grant-hold.rst) has the ECO database's cells, so its placed cells, cell
area, SLVT share, hold buffers, power (84.07 mW), IR drop and ``clk`` spreads (82.8 ps and 61.7 ps, ``make
meco-checks``) are the ECO's; its sign-off read the same setup (+6.3 ps) and hold (+0.6 ps), its wire length is
432,631 um, and its route of 27 nets took 1,027 s after a first attempt of 7 minutes that stopped on DRT-1231. It
took no swap: a metal-only change cannot.

``make record THREADS=4`` at commit 9316bc2 then ran the three recording sign-off runs one after another on the same
three databases: SIGNOFF PASS on ``tgen`` (28 passed), ``tgen_eco`` (29) and ``tgen_meco`` (29), the record check
not applicable under ``--record``, and runs/signoff.csv came out unchanged.

What was not run
----------------

Nothing of the three databases' builds: the release run (runs/release-1.2.rst) rebuilt them bit for bit. ``make views`` (frozen), ``make eco-views`` and ``make meco-views`` wrote every view
and read each SDC back; their figures are not compared with release 1.1's here. The hold margins of two databases
were not checked again against the ECO database's routed slack: its port path to ``prefix[0]`` fell 5 ps further at
sign-off than in the flow's timing and took the swap above instead.
