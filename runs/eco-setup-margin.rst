ECO setup margin at the patch's endpoints
=========================================

The ECO on the release 1.1 database (runs/scan-along-tree.rst, section The ECO on the release 1.1 database) repaired
setup on placement parasitics to +5.8 ps at SS, read -42.9 ps once routed, and reached +2.6 ps only after 69
threshold-flavour swaps in the routed repair. Its whole-block detailed route also gave other wires to frozen nets
that the patch had not touched. This record finds where the loss came from and changes the patch and route steps.

Where the swaps lay
-------------------

scripts/setup_fall.tcl times a checkpoint at SS with the flow's constraints and ``scan_en`` held at 0, and lists
every endpoint within 150 ps with the class of its worst path: a path is the patch's when it passes a cell that the
patch step added or resized, or a net whose pins it changed (the launching clock pin aside, since the new flops joined
leaf clock nets of frozen flops). On ``eco_3_route.odb`` with ``eco_3_route.spef`` (before the swaps) it also traced
each swap of ``logs/eco_4_repair.log``:

.. list-table:: The 69 flavour swaps of the routed repair (65 cells, four of them swapped twice)
   :header-rows: 1

   * - Swapped cell
     - Swaps
   * - Added or resized by the patch step
     - 16
   * - Frozen cell on a path of the patch, one of its nets stripped by the patch step
     - 9
   * - Frozen cell on a path of the patch, one of its nets moved by the route without being stripped
     - 12
   * - Frozen cell on a path of the patch, its nets unchanged
     - 32
   * - Cell on a frozen path
     - 0

Every swap served a path of the patch: 28 the flop ``_87375_``, 27 the ``ce_in`` pin of
``u_receive.g_bank[1].u_start.u_macro``, and the rest the ``ce_in`` pins of the other flow-size, start-time and
window macros and the open's state register. All 16 routed misses start at ``u_receive.u_open.flow[0]``. The frozen
nets that the route moved touch 12 of the swaps, and no frozen path needed one.

Estimated and routed slack
--------------------------

The same script ran on ``eco_2_place.odb`` with placement parasitics, as the patch step estimates them (worst
+5.4 ps in this session against the step's own +5.8 ps), and scripts/setup_fall.py compared the two listings
endpoint by endpoint. The fall is the estimated slack less the routed one, over the endpoints within 150 ps at both:

.. list-table:: Setup fall at SS from placement parasitics to the routed wires, release 1.1 ECO
   :header-rows: 1

   * - Endpoints
     - Count
     - Mean fall
     - Median
     - 90th percentile
     - Largest
     - Below zero routed
   * - Patch's, all
     - 310
     - 10.3 ps
     - 7.9 ps
     - 29.0 ps
     - 68.6 ps
     - 16
   * - Patch's, estimated within 50 ps
     - 22
     - 36.4 ps
     - 44.1 ps
     - 66.8 ps
     - 68.6 ps
     - 16
   * - Frozen, all
     - 1,111
     - 7.3 ps
     - 10.1 ps
     - 23.1 ps
     - 42.0 ps
     - 0
   * - Frozen, estimated within 50 ps
     - 3
     - -13.6 ps
     - -6.6 ps
     - -4.1 ps
     - -4.1 ps
     - 0

The worst routed frozen endpoint kept +30.8 ps, so the block's own margin of 5 ps serves the frozen logic, and a
larger margin applied block-wide would repair frozen endpoints that never miss. The patch's near-critical paths fell
by 34 to 69 ps: the new gates sit between locked cells, and their wires detour where the estimate runs straight.

Fix
---

flow/eco_patch.tcl now finds the endpoints within 200 ps of any path through an output of an added cell or the
driver of a changed net (clock nets and scan pins aside), and gives their capture clock pins (``CLK`` of a flop,
``clk`` of a macro) 65 ps of setup uncertainty above the constraints' 35 ps while ``repair_timing`` runs, setup and
hold. With the block's ``-setup_margin 5`` those paths are repaired to 70 ps, just above the largest fall of the
table, and every other endpoint keeps 5 ps. This follows the hold margins by endpoint class of
flow/hold_margins.tcl. The pins are released before the stage's figures, and the step then writes the session's
constraints to ``reports/eco_2_place.sdc`` and stops if any ``set_clock_uncertainty`` on pins is left. The margin
never enters constraints/, which sign-off reads. A macro's clock pin carries the margin for all of that macro's
inputs, so frozen paths into those macros are repaired to 70 ps as well.

flow/eco_route.tcl now takes the guides away from routed nets that lie clear of the new routes before the detailed
route. The detailed router keeps existing wires only in its first three passes, where it routes only the nets
without wires. From the fourth pass on, it rips up any net near a violation that has guides, frozen nets included.
A net without guides is never ripped up, so it keeps its wires. ``keep_frozen_wires`` (flow/eco_common.tcl) marks
the area of the nets without wires (their guides) and of the cells that the patch step placed, grown by 1 um, in
1 um squares, and clears the guides of every routed net whose guides stay outside it. Measured on the release 1.1
``eco_2_place.odb`` (a session that reads the database and writes nothing):

.. list-table:: Routed nets that the detailed router may rip up, release 1.1 patch step
   :header-rows: 1

   * - Figure
     - As run (release 1.1)
     - Halo 0 um
     - Halo 1 um (the step's)
   * - Guides read by the detailed router
     - 572,057 (the route log reads the same)
     - 320,772
     - 350,015
   * - Routed nets with guides
     - 50,703
     - 22,782
     - 25,787
   * - Of the 604 frozen nets that the route moved without the patch stripping them, outside the area
     - none kept
     - 224
     - 199

Patch step with the margin
--------------------------

``make build/tgen_eco/eco_2_place.odb THREADS=4`` ran the patch step with the margin on the release 1.1 frozen
database (268.5 s, 2.9 GB; the plan and patched netlist were those of release 1.1, so only this step ran). The step
printed::

    eco_2_place: setup margin 65.0 ps above the block's at 591 capture clock pins of 898 endpoints of the patch, worst slack -114.7 ps before, -179.7 ps with it
    [INFO RSZ-0094] Found 250 endpoints with setup violations.
    eco_2_place: 233 cells added or resized by repair on placement parasitics
    stage eco_2_place setup_wns_slow_ps 53.4 setup_tns_slow_ps 0.0 hold_wns_fast_ps 10.0 cells 50601 cell_area_um2 7461.2

The worst slack fell by exactly 65 ps when the margin was set, so a pin's uncertainty does replace the clock's.
After the repair the constraints written by the step held only the four uncertainties of the two clocks.

.. list-table:: Patch step on placement parasitics, release 1.1 against the margin at the patch's capture pins
   :header-rows: 1

   * - Figure
     - Release 1.1
     - With the margin
   * - Setup endpoints repaired
     - 38
     - 250
   * - Buffers, resized cells (threshold flavour), pin swaps, clones for setup
     - 4, 29 (22), 2, 0
     - 15, 143 (93), 7, 1
   * - Hold buffers
     - 54
     - 54
   * - Cells added or resized by the repair
     - 138
     - 233
   * - Placed cells, cell area
     - 50,589, 7,458.8 um2
     - 50,601 (+12), 7,461.2 um2 (+2.4 um2)
   * - Estimated setup at SS (margin released), hold at FF
     - +5.8 ps, +10.0 ps
     - +53.4 ps, +10.0 ps
   * - Nets that lose their wires for the route
     - 1,098
     - 1,292

The margin costs 2.4 um2 and 12 cells against release 1.1's patch step, well inside the area goal of 7,650 um2 with
about 100 um2 kept for spare cells. Every endpoint of the block now reads at least +53.4 ps on placement parasitics,
which is above the largest routed fall of a frozen endpoint (42.0 ps) but below the 68.6 ps of the worst path of the
patch, so a few of the patch's endpoints may still fall below zero once routed. The threshold-flavour swaps add to
the SLVT share, which was not measured on this checkpoint. The per-endpoint slack of the patch's endpoints on this
checkpoint was not listed (only the step's worst figure).

What was not run
----------------

No detailed route ran: it takes about an hour and 26 GB. The route change is judged by reading the router's source
and by the counts above, not by a route. It is not known whether a net that has wires but no guides passes the
router's set-up without a message, how many of the 199 frozen nets outside the area would have moved for other
reasons, or whether violations between a new wire and a kept frozen wire converge when the frozen wire can no longer
move. The routed slack of the patch's endpoints with the margin is not measured, so the routed repair's swaps may
still be needed. The margin's check was seen to fail on a constraints text with a pin's uncertainty left, outside the
flow. The check was rewritten after the run above (it now flags any uncertainty on an object that is not a clock,
since write_sdc names clocks bare), so the next run of the patch step is the first to run it in this form. Sign-off did not run.
