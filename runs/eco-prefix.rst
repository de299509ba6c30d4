Late change as an ECO: the per-flow prefix
==========================================

``make eco THREADS=8`` took the late change (eco/rtl.patch; the specification's section Late change: per-flow
prefix) into the frozen routed database ``build/tgen/final.odb``, the database of runs/signoff-make.rst. The
frozen RTL, bench and flow scripts were not changed. The stages:

#. ``eco-src`` copies rtl/, tb/, model/ and design.json to build/tgen_eco/src and applies ``eco/*.patch`` there;
   ``eco-synth`` runs the frozen synthesis script on the copy (141 s).
#. ``eco_points`` (scripts/eco_points.py, 143 s) compares the two synthesized netlists endpoint by endpoint
   and writes an edit plan against the database's netlist.
#. ``eco_1_patch`` (flow/eco_patch.tcl, 161 s, 3.0 GB) makes the edits, stitches the new flops into the scan
   chains, legalizes the new cells with every other cell locked, repairs the new logic on placement
   parasitics and routes the changed nets globally, incrementally from the frozen guides.
#. ``eco_3_route`` routes in detail, ``eco_4_repair`` repairs real misses of the extracted wires,
   ``eco_5_finish`` fills, extracts and compares the result with the frozen database, and ``eco-gds`` streams
   the GDS.

What changed
------------

The change finder read 18,025 endpoints in the frozen netlist and 18,057 in the new one. 8,526 had a cone of
another structure; random simulation found 57 of them different, and ABC proved the other 8,469 equal::

    changed endpoints 57
    new registers 24
    removed registers 8
    cells to create 973
    nets reused from the database 343

The 57 changed endpoints are the ones the change names: the flow-size macros' write data bits 56 to 63 in four
banks (32), the allowance register (8 bits that differ), the open's state machine (two named state bits, one
recoded bit, ``trace_open_ready``, ``count_open``, ``open_dropped``), ``c4_needs_grants``, and the ring's
read data bits 0 to 7 and status (address 0x03 now answers NO_REGISTER). The 24 new registers are
``u_receive.u_open.prefix[7:0]`` and ``u_receive.u_pipeline.c3_prefix[7:0]`` and ``c4_prefix[7:0]``; the
8 removed ones are ``u_config.cfg_prefix[7:0]``.

Synthesis recodes the open's state machine into seven registers without names, whose numbers change from one
synthesis to the next. They are paired by the named endpoints that they reach, and within a group by a
simulation of 4,096 vectors: the right pairing differs only where the change reaches (19 bits), every other
pairing in 495 bits or more, and a tie would stop the step. Nets of the new cones that equal a database net in
function take that net: 933 of 2,765 cone nets paired by simulation, 901 proven by ABC.

.. list-table:: Attempts on the way
   :header-rows: 1

   * - Attempt
     - Outcome
   * - Cone copy by structure alone, state machine unpaired
     - 196 changed endpoints and 3,631 cells to create: every register reading the recoded state machine
       counted as changed, 5,475 nets lost their wires, and a full global route left 628 overflow after 10
       rounds; the route was stopped
   * - State machine paired, cone nets reused by function
     - 57 changed endpoints; the plan was not the same from run to run, since the simulation drew its vectors
       from the system's random source, and the pairing of two state bits tied on the count of differing
       endpoints. Vectors now come from a hash of the leaf, and pairings are ranked by differing bits
   * - Patch, incremental global route, detailed route, no repair before routing
     - 0 router violations after 66 minutes, but setup -308.2 ps and hold -9.0 ps on the extracted wires: the
       synthesized cells came in unsized and unbuffered, one gate driving 60 loads at 737 ps of slew. The
       routed repair stopped on ODB-0370 at a dont_touch cell
   * - Repair of the new logic on placement parasitics before routing
     - the detailed route stopped in iteration 2 on DRT-1231 at a pin of an untouched flop
       (``u_ring_node.frame[44]``, pin SE). A retry in the same session, with that pin's net stripped, started
       from the first attempt's state: 6,857 violations after iteration 0, and from iteration 5 to 64 the count
       stayed at 1,059 (shorts and spacing on M2 between clock nets and the supply rails all over the block).
       The run was stopped
   * - Each route attempt in a session of its own, the stopping pin's net stripped first (this run)
     - see below

The patch step added 997 cells (973 from the plan, 24 scan flops) and removed 251 (the 8 ``PREFIX`` flops
and 243 gates left without loads), changed 1,736 nets, and legalized the new cells with a mean move of 2.10 um
(largest 21.24 um) while 55,281 cells stayed locked. Each new flop was stitched in after the nearest flop of
its clock: chains 4 and 5 grew from 1,146 to 1,154 flops, the others kept their lengths. Repair on placement
parasitics then found 20 slew and 13 capacitance violations (95 buffers), 26 setup endpoints (7 buffers, 2 pin
swaps) and 13 hold endpoints (22 hold buffers), and estimated setup +7.6 ps at SS and hold +11.5 ps at FF.

Route, repair and finish of this run
------------------------------------

The run used the content of the commit that adds this section: route attempts in sessions of their own, the
flavour-swap repair and the extraction in its own session. The patch step is the one above (160.7 s, 3.0 GB).

``eco_3_route`` (flow/eco_route.tcl) first stripped the wires of the net of the pin listed in eco/route_pins.txt,
the pin on which the earlier run stopped, and routed in detail in one attempt: 5,802, 1,153, 1,007, 52, 4, 4
and 0 violations after iterations 0 to 6, in 74.2 minutes (71.4 in the router) at a peak of 27.1 GB on 8
threads. Setup read -38.7 ps at SS (TNS -287.5 ps) and hold +3.2 ps at FF on the extracted wires, the worst
path running from ``u_receive.u_open.flow`` through new gates of the open's logic to the flow-size macro of
bank 2.

``eco_4_repair`` moved logic cells on paths within 2 ps of a miss to a faster threshold flavour, each only
where every hold path through it kept 10 ps at FF: six rounds moved 74 cells (52 from RVT to LVT, 22 from LVT
to SLVT), and setup rose to +3.8 ps with hold unchanged at +3.2 ps. Nothing was left for repair that adds
cells, so no wire moved and no second route ran. An extraction inside the repair session had reordered every
wire and dropped the router's patches from its checkpoint (every net then differed from the frozen DEF); the
extraction now runs in a session of its own (flow/eco_extract.tcl), as the frozen flow extracts only after its
checkpoints.

``eco_5_finish`` filled, extracted and compared the result with the frozen database
(build/tgen_eco/reports/eco_summary.txt)::

    cells added 1121
    cells removed 251
    cells resized (master changed) 83
    cells moved 3
    nets added 1121
    nets removed 251
    nets rerouted (routing differs from the frozen DEF) 1475
    cell area before 7810.4 um2, after 7893.5 um2
    setup WNS at SS before 16.4 ps, after 3.8 ps
    hold WNS at FF before 3.8 ps, after 3.2 ps
    detailed route violations in the last report 0

The 1,121 added cells are the 997 of the patch and the 124 buffers of the repair on placement parasitics; the
83 resized cells are the 9 resized by that repair and the 74 flavour swaps; the 3 moved cells are repair
buffers of the frozen database that the patch step resized and legalization moved. scripts/eco_frozen_except.py
wrote the 251 removed and 3 moved cells into the [frozen] except list of signoff/tgen_eco.toml.

Sign-off of this database
-------------------------

(This is the first routed ECO database, built with the scripts of commit c41893e. The rebuild below replaced it.)


``signoff run signoff/tgen_eco.toml --record -j 12`` (17 minutes) read SIGNOFF FAIL: 28 checks passed, among
them frozen (outline, pins, pin order, placement with the except list), equiv (against the patched RTL's
netlist), rtl, slack, drc, lvs, routing, ir, gatesim, bench, coverage and mutants, and one item failed::

    FAIL  electrical   12 of 13 items passed
          fail port_buffers: 1 ports meet logic with no buffer or pad between: trace_open_valid

The plan connects one new gate (``eco_1705``, a NAND2 of the open's logic) to the port's net itself, where
every frozen load reads it behind the port's buffer ``wire4281``. The patch step now connects new logic behind
an input port's buffer; that rebuild is listed in signoff/pending until it is signed off.

.. list-table:: Sign-off figures of this ECO database (functional mode unless named)
   :header-rows: 1

   * - Figure
     - Frozen (runs/signoff.csv)
     - ECO
   * - Setup slack at SS
     - +16.4 ps
     - +3.8 ps
   * - Hold slack at FF (both modes)
     - +3.8 ps
     - +0.9 ps
   * - Cell area
     - 7,810.39 um2
     - 7,893.48 um2
   * - Synthesized cells
     - 49,704
     - 50,191
   * - Placed cells
     - 55,532
     - 56,402
   * - Power
     - 83.49 mW
     - 83.96 mW
   * - Static IR drop
     - 1.18%
     - 1.19% (8.3 mV)
   * - Clock skew, port skew, clock slew
     - 91.8 ps, 35.1 ps, 44.3 ps
     - 91.4 ps, 35.3 ps, 50.4 ps
   * - Wire length
     - 425,378 um
     - 442,454 um
   * - Router and DRC violations
     - 0 and 0
     - 0 and 0

The command's own ECO figures: cells_added 1,121, cells_removed 251, cells_resized 83, cells_moved 3,
nets_rerouted 2,843 (its count of nets whose routing changed, which differs from the finish step's DEF
comparison of 1,475). The own checks on the database (``make eco-checks``) passed: starting utilization
51.92%, aspect ratio 1.503, SLVT 10.77% of 56,402 cells, ``clk`` register skew 91.4 ps at SS, every chain
shifts 300 or more bits (chains 4 and 5 now 1,154 flops long), and the reset simulation of the patched RTL left
no control output unknown.

Hold at FF sits at +0.9 ps in sign-off against +3.2 ps in the flow's own figure of the same database; the
difference has not been traced.

Rebuild with the port rule
--------------------------

Commit c814f3b makes the patch step connect new logic behind an input port's buffer: a port reference of an
input whose net feeds a single buffer resolves to that buffer's output net. ``make eco eco-gds THREADS=8``
then ran again from the patch step on the same frozen database:

* ``eco_1_patch`` (190.7 s): 997 cells added, 251 removed, 1,736 nets changed; repair on placement
  parasitics 153 cells added or resized; estimated setup +7.6 ps and hold +11.5 ps.
* ``eco_3_route`` (78.8 minutes, 27.8 GB at 8 threads): the net of the listed pin stripped first, one attempt,
  5,852, 1,182, 980, 45, 5, 4, 4 and 0 violations after iterations 0 to 7. Setup -41.7 ps (TNS -290.8 ps) at
  SS and hold +3.2 ps at FF on the extracted wires.
* ``eco_3_extract`` (50.9 s) and ``eco_4_repair`` (107.2 s): four rounds of threshold-flavour swaps (67 swaps)
  took setup to +2.5 ps, hold unchanged at +3.2 ps; nothing left for cell-adding repair, so no second route.
* ``eco_5_finish`` (about 100 s) and ``eco-gds`` (14.3 s)::

    cells added 1119
    cells removed 251
    cells resized (master changed) 71
    cells moved 3
    nets added 1119
    nets removed 251
    nets rerouted (routing differs from the frozen DEF) 1459
    cell area before 7810.4 um2, after 7893.3 um2
    setup WNS at SS before 16.4 ps, after 2.5 ps
    hold WNS at FF before 3.8 ps, after 3.2 ps
    detailed route violations in the last report 0

scripts/eco_frozen_except.py wrote the same except list (251 removed, 3 moved). ``signoff run
signoff/tgen_eco.toml --record -j 12`` (about 17 minutes) read SIGNOFF PASS: 29 passed, with antenna, rebuilt,
levels, faults and record not applicable (record: the run wrote the figures). ``electrical`` passes all 13 items.
The ``rtl`` check notes that 8 of 25,816 compare points (bits of ``u_receive.u_open.open_request_allowance``)
rest on 20,000 random cycles rather than a proof.

.. list-table:: Sign-off figures of the rebuilt ECO database (functional mode unless named)
   :header-rows: 1

   * - Figure
     - Frozen (runs/signoff.csv)
     - ECO
   * - Setup slack at SS
     - +16.4 ps
     - +2.5 ps
   * - Hold slack at FF (both modes)
     - +3.8 ps
     - +3.0 ps
   * - Cell area
     - 7,810.39 um2
     - 7,893.28 um2
   * - Synthesized cells, placed cells
     - 49,704 and 55,532
     - 50,191 and 56,400
   * - Power, static IR drop
     - 83.49 mW, 1.18%
     - 83.96 mW, 1.19% (8.3 mV)
   * - Clock skew, port skew, clock slew
     - 91.8 ps, 35.1 ps, 44.3 ps
     - 91.5 ps, 35.3 ps, 46.2 ps
   * - Wire length
     - 425,378 um
     - 442,383 um
   * - Router and DRC violations
     - 0 and 0
     - 0 and 0

The command's ECO figures: cells_added 1,119, cells_removed 251, cells_resized 71, cells_moved 3, nets_rerouted
2,824. ``make eco-checks`` passed on this database: starting utilization 51.92%, aspect ratio 1.503, SLVT
10.76% of 56,400 cells, ``clk`` register skew 91.5 ps at SS, all eight chains shift (chains 4 and 5 of 1,154
flops), and the reset simulation of the patched RTL left no control output unknown. ``make eco-views`` built
the views; the LEF abstract and the pin order equal those of the frozen database line for line (a run of
``make views`` on the frozen database), the four standalone SDC files read back without the sign-off helper,
and the timing models hold 318 timing groups against the frozen 302 (setup and hold of
``trace_open_data[47:40]``, which the ECO database reads).

Rebuild on the likelier netlist
-------------------------------

The database above was built from the patched netlist ``e2ea3b4a`` (first digits of its SHA-256). The release
run of commit ef92e8f (``make signoff THREADS=8`` in a fresh clone placed beside the locked limits, started
2026-12-24 21:28 UTC) rebuilt the frozen database bit for bit, and its whole ``signoff run signoff/tgen.toml``
read SIGNOFF PASS (29 passed, lock among them; record 23 of 23 equal), but its ECO step synthesized the patched
RTL to another netlist, ``18fafd8c``. Synthesis does not repeat itself run to run (runs/synthesis-repeatability.rst),
and ``18fafd8c`` came out in 13 of 14 later runs with the tool's defaults and in 4 of 4 with the flow's new
synthesis settings, so the ECO database is now the one the release run built from it, and make pins that
netlist (eco/synth.sha256). The release run was stopped as its ``signoff run signoff/tgen_eco.toml`` began,
since that configuration's except list named the cells of the other netlist's ECO. Its stages, at 8 threads:

* ``eco_synth`` (117.9 s) and ``eco_points`` (145.3 s): 57 changed endpoints, 24 new and 8 removed registers; of
  8,550 endpoints of another structure ABC proved 8,493 equal; 458 cells to create, 232 nets reused from the
  database.
* ``eco_1_patch`` (160.8 s): 482 cells added (458 logic cells and 24 scan flops), 261 removed (8 registers),
  935 nets changed; repair on placement parasitics added or resized 91 cells; estimated setup +5.2 ps, hold
  +10.1 ps.
* ``eco_3_route`` (71.7 minutes, 27.9 GB): one attempt, 3,815, 783, 749, 32, 4, 4 and 0 violations after
  iterations 0 to 6. Setup -33.0 ps (TNS -176.0 ps) at SS and hold +2.6 ps at FF on the extracted wires.
* ``eco_3_extract`` (52.8 s) and ``eco_4_repair`` (109.4 s): five rounds of threshold-flavour swaps (47 swaps)
  took setup to +6.4 ps, hold +2.6 ps; nothing left for cell-adding repair, so no second route.
* ``eco_5_finish`` (112.9 s) and ``eco-gds`` (11.9 s)::

    cells added 565
    cells removed 261
    cells resized (master changed) 54
    cells moved 1
    nets added 565
    nets removed 261
    nets rerouted (routing differs from the frozen DEF) 1098
    cell area before 7810.4 um2, after 7842.0 um2
    cells before 55532, after 55836
    setup WNS at SS before 16.4 ps, after 6.4 ps
    hold WNS at FF before 3.8 ps, after 2.6 ps
    detailed route violations in the last report 0

The database was copied into the project's build folder in place of the earlier one (kept aside, not signed off
any more), scripts/eco_frozen_except.py wrote the new except list (261 removed, 1 moved), and
``signoff run signoff/tgen_eco.toml --record -j 8`` ran on it:

the first run (about 27 minutes) read SIGNOFF FAIL on ``slack`` only: hold -0.8 ps at FF in both modes on one
of 17,679 endpoints, from the input ``trace_open_data[47]`` through the hold buffer ``hold16720`` to the new flop
``u_receive.u_open.prefix[7]``, whose capture clock runs through the open's clock gate; the flow's own timing
found no hold miss (worst +2.6 ps over the block). A timing session with sign-off's parasitics and constraints (read
only) showed the flop as RVT at +0.7 ps, as SLVT at -1.4 ps, and the buffer as LVT or SLVT worse; no other swap
of the same layout helped. eco/hold_swaps.txt lists the swap, and flow/eco_repair.tcl applies the listed swaps
after its setup swaps; ``make eco-gds`` then ran the extraction, repair (118.2 s), finish (114.3 s) and GDS
steps again, and the final DEF differs from the release run's in that flop's master only. The second
``signoff run signoff/tgen_eco.toml --record -j 8`` (about 27 minutes) read SIGNOFF PASS: 29 passed, with
antenna, rebuilt, levels, faults and record not applicable (record: the run wrote the figures). The ``rtl``
check again notes 8 of 25,816 compare points of ``u_receive.u_open.open_request_allowance`` on random cycles.

.. list-table:: Sign-off figures of the ECO database on the patched netlist 18fafd8c (functional mode unless named)
   :header-rows: 1

   * - Figure
     - Frozen (runs/signoff.csv)
     - ECO
   * - Setup slack at SS
     - +16.4 ps
     - +6.4 ps
   * - Hold slack at FF (both modes)
     - +3.8 ps
     - +0.7 ps (next worst +3.2 ps)
   * - Cell area
     - 7,810.39 um2
     - 7,842.03 um2
   * - Synthesized cells, placed cells
     - 49,704 and 55,532
     - 49,971 and 55,836
   * - Power, static IR drop
     - 83.49 mW, 1.18%
     - 83.80 mW, 1.19% (8.3 mV)
   * - Clock skew, port skew, clock slew
     - 91.8 ps, 35.1 ps, 44.3 ps
     - 91.9 ps, 34.9 ps, 44.6 ps
   * - Wire length
     - 425,378 um
     - 434,754 um
   * - Coverage, mutants
     - 99.4% / 98.9%, 27 of 30 and 16 of 20
     - 99.39% / 98.88%, 27 of 30 and 17 of 20

The command's ECO figures: cells_added 565, cells_removed 261, cells_resized 54, cells_moved 1, nets_rerouted
1,919. ``make eco-checks`` passed on this database: starting utilization 51.92%, aspect ratio 1.503, SLVT 10.74%
of 55,836 cells, ``clk`` register skew 91.9 ps at SS, all eight chains shift (1,146 flops in chains 0 to 3,
1,154 in 4 and 5, 1,145 in 6 and 91 in 7), and the reset simulation of the patched RTL left no control output
unknown. ``make eco-views`` built the views; the LEF abstract and the pin order equal those of the earlier ECO
database line for line (and so the frozen database's), the four standalone SDC files read back without the
sign-off helper, and each timing model holds 318 timing groups.

Not run at that point: ``make signoff`` in its two-database form as one command to its end, and
``signoff run --release`` on both configurations. Both ran later, in the release run of commit fef3222, which
rebuilt this database bit for bit (runs/release-1.0.rst).

Known weaknesses
----------------

The change finder reuses a database net only where ABC proves it equal to a net of the new cones, and it copies
the rest of each changed cone. The patch therefore holds 458 logic cells for a change of a few dozen gates of
function (973 from the other patched netlist, ``e2ea3b4a``).

The ECO's detailed route works over the whole block (about 75 minutes and 27 GB on 8 threads), not only over the
changed nets. An attempt that stops on DRT-1231 (a pin without an access point) costs a whole new attempt.
eco/route_pins.txt lists the one pin on which an earlier run stopped, so that its net is stripped first.

The ECO's repair after routing moves cells between threshold flavours by a copy of the frozen flow's swap, since
the frozen scripts stay unchanged. Its own timing found no hold miss (worst +2.6 ps over the block) where sign-off
read -0.8 ps on the path from ``trace_open_data[47]`` to ``u_receive.u_open.prefix[7]``. The fix is a listed swap
found by sign-off (eco/hold_swaps.txt), not a margin in the repair, because a hold buffer there would cost another
whole-block detailed route.

In the ECO database's ``rtl`` check, 8 of 25,816 compare points (bits of
``u_receive.u_open.open_request_allowance``) rest on 20,000 random cycles, not on a proof. The check passes and
says so in a note.
