RTL mends: ring response word, picker turns, pacer queue
========================================================

Three faults of the frozen RTL reached every database: a ring access that a
core reset met was answered OK with data 0, the sender pacer's picker passed
over ready flows for tens of thousands of cycles, and a short burst of another
flow left transmit slots empty. The bench cases that show them are in
runs/rtl-faults-bench.rst. This record gives the mends, the rounds of RTL that
were judged on those cases and at placement or global route, the flow faults
that the new netlists met, and the databases built from the mended RTL.

Causes and mends
----------------

Ring access across a core reset
  ``tgen_config`` cleared ``ring_read_data`` and ``ring_status`` (to OK) at the
  first edge of a core reset, while the ring node could still see the
  acknowledge through ``u_ring_node.u_acknowledge_sync`` before
  ``u_core_reset_ring_sync`` showed the reset, and then loaded the cleared word
  with status OK. The two registers now have no reset and load only with an
  access, as the frame of the ring node already did. The reasons of both
  handshake waivers were corrected in all four configurations.

Picker
  Stage one searched after the group in stage two, so the group sequence ran
  freely, one chain for each slot phase, and picks did not move it. Stage three
  masked the bank of a received grant in c3 and the flow of one in c1 in the
  cycle of the choice, so the bit pointer moved past a ready flow. The three
  stages now hold while the candidate waits and move on when it is picked, when
  a completion clears it, or when there is none. Stage three chooses without
  the received-grant masks and registers whether the choice meets one of them
  in the next cycle, and a blocked candidate waits for a later slot. Only a
  received grant that goes to the macro in c4 takes the bank.

Pacer
  A flow whose turn ended while another was loaded ahead went through a
  write-back, a ``ready`` set, the picker and a new read, about 8 cycles. It now
  keeps its entry and queues behind the one ahead when no flow waits in the
  ``ready`` vector or when the one ahead sends 3 packets or fewer.

The refill picker of the receive side was read for the same pattern. Its
pointer is kept per flow and stands one past the last flow issued or skipped,
and the flow that it skips is one in c1 to c4 of the receiver, whose own
operation reaches the active set. It was left as it is.

RTL rounds
----------

Each round was run on the bench cases of the three faults (a Verilator build of
the frozen bench with frozen/tb.patch and the round's RTL) and synthesized;
the figures of the flow (``cell_area_um2`` of its stage reports, taps of 190.6
um2 included) come from the build of that round. Generic gates are Yosys's count
of the module alone, mapped to simple gates.

.. list-table::
   :header-rows: 1
   :widths: 16 30 18 18 18

   * - Round
     - Bench cases
     - Pacer, picker (generic gates)
     - Synthesized cells
     - Flow's cell area
   * - frozen RTL (d3d6c07)
     - all three fail
     - 2,221, 1,548
     - 49,704
     - 
   * - first mend (3f395e7)
     - reset and picker cases pass; one long flow with one-packet messages every
       24 to 39 cycles leaves 2 to 6 of 134 to 143 slots empty (2.03 to 2.09
       cycles per data descriptor)
     - 2,231, 2,278
     - 50,301
     - 7,791.7 at global route
   * - per-entry short-burst count (cc9bb83)
     - all pass (2.000 cycles per data descriptor)
     - 2,586, 2,278
     - 50,822
     - 7,828.3 at global route
   * - one shared count, index-based round-robin (7ad7260)
     - all pass
     - 2,303, 2,027
     - 50,522
     - 7,377.7 at placement

In the first mend the long flow wrote back whenever a second message waited in
the ``ready`` vector at the end of its turn, and after the two short bursts its
new pick came about 8 cycles late. The second round added the short-burst rule
with a 16-bit count in each entry, which cost 36.6 um2 at global route against
the first mend and brought the frozen database's area near the specification's
goal of 7,650 um2 with the ECO still to come. The third round counts only the
queued entry's packets left, from the low 9 bits of granted and sent, and takes
up the frozen RTL's index-based round-robin in the picker, with the blocked
check made on the chosen index.

Flow faults met by the new netlists
-----------------------------------

The slow-leaf split of the clock-tree stage named each copy of a leaf buffer
after the buffer, and in the grade's tree one leaf
(``clknet_4_5__leaf_u_active_set.flag_clk``, 8 sinks, then 4) was split in two
passes, so the second copy's name was taken and the stage stopped ("invalid
command name NULL"). A copy now takes the first free name (72e689e).

In the grade, repair_design after the scan reorder then stopped on a pin of a
cell removed in odb earlier in the same session (signal 11 in
``rsz::RepairDesign::repairDriver``; with ``sta::network_changed`` before it,
ORD-2018 "Pin is not ITerm or BTerm or modITerm"). The same steps on the same
tree read anew in a fresh session passed, so the clock-tree stage runs in two
sessions: flow/cts.tcl builds the tree and writes 10_cts_tree.odb, and
flow/cts_repair.tcl splits the slow leaves, balances the gate branches,
reorders the chains and repairs (820524c).

The metal-only change ORed the held ``grant_hold`` bit, after the core reset,
into the next state of ``ring_read_data[1]``. With the response word out of
the core reset, the twice-patched RTL reads back ``data[1]`` or the held bit in
a reset cycle too, so the term now takes the value before the reset, with one
more spare inverter (eee090e).

Builds on the mended RTL
------------------------

All at 8 threads on one machine, several runs side by side. Figures are the
flow's own (stage reports, ``cell_area_um2`` without the 190.6 um2 of taps); none
of these databases is signed off.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 12 14 16

   * - Run
     - Stage
     - Setup at SS
     - Hold at FF
     - Cell area
     - Note
   * - frozen, 7ad7260
     - global route
     - -16.7 ps
     - +9.0 ps
     - 7,618.9 um2
     - worst ``u_receive.u_open.flow[0]`` to the start-time macro
   * - the same, routed
     - routed repair
     - +19.7 ps
     - +6.1 ps
     - 7,618.9 um2
     - 0 violations in 11,380 s at 26.5 GB; -5.4 ps before the swaps
   * - frozen, spare fix (2488491)
     - global route
     - -3.1 ps
     - +9.2 ps
     - 7,643.1 um2
     - 56 clusters, 86.6 um2 of spares
   * - the same, routed
     - routed repair
     - +14.6 ps
     - +6.3 ps
     - 7,643.1 um2
     - 0 violations in 10,694 s at 26.3 GB; -2.5 ps before 10 flavour swaps
   * - 1 GHz grade, 7ad7260
     - global route
     - -23.2 ps
     - +8.7 ps
     - 7,807.4 um2
     - first estimate -45.8 ps
   * - 1 GHz grade, spare fix (2488491)
     - global route
     - -13.1 ps
     - +9.0 ps
     - 7,809.3 um2
     - first estimate -192.3 ps; ``clk`` spread 116.3 ps at SS

The grade's worst path starts at the receive port's ``flow[1]``, clocked under
the port's gate at 423.8 ps at SS, and ends at registers of the open control on
the free tree at 354.0 ps, so 70 ps of the clock spread lies against it. The
frozen level's area at global route leaves 6.9 um2 below the specification's
goal of 7,650 um2 before the ECO, which added 38.5 um2 in release 1.2.

ECO cell area on the mended base
--------------------------------

The ECO's patch and placement steps ran on the routed frozen database without
the spare fix (in a scratch clone, at 2 threads) to see what the late change
adds to the mended RTL. The change finder took 2,230 s instead of about 145,
since six unnamed registers of one group gave 720 pairings to simulate. Cell
area by the prefix of the cells' names, from the checkpoints:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Checkpoint
     - Cell area
     - Change
   * - frozen, routed
     - 7,618.9 um2
     -
   * - ``eco_1_patch``
     - 7,634.5 um2
     - 411 cells added and 272 removed (8 registers), 790 nets changed
       (the patch's 387 logic cells +37.3 um2, removed cells -21.7 um2)
   * - ``eco_2_place``
     - 7,648.0 um2
     - repair on placement parasitics: 38 hold buffers (+2.7), 37 buffers of
       repair_design on 14 nets (+4.2), upsizing and clones (+6.6)

The ECO adds 29.1 um2, so on the spare-fixed base (7,643.1 um2) it should
land near 7,672 um2, above the goal of 7,650. Area recovery by
``repair_timing -recover_power 100`` on the spare-fixed global route (placement
parasitics, 2 threads, 30 minutes) resized 3,836 cells, most of them by
flavour, and saved 21.4 um2, mostly in placement buffers (256.6 to 238.3 um2),
while the worst setup estimate fell from +10.9 to +5.5 ps. That alone would not
bring the ECO under the goal, and it was not taken into the flow.

The grade's clock spread at global route
----------------------------------------

The grade's spare-fixed tree spread 71.1 ps at SS after the clock-tree stage
and 116.3 ps at global route, above sign-off's 100 ps at 1 GHz. The latest
registers are the open vector's groups 14 (486 ps) and 3 (452 ps), the earliest
the receive pipeline's c3 and c4 registers (374 ps). Group 3's gate sat at x
199.4 um and its first buffer 43 um away at x 156.2 um among its loads, so the
gate's x1 output drove the span with 196 ps of slew. The grade's step that
moves each tree buffer to the middle of its loads and driver had pulled the
buffer off its gate, since the driver counts as one load of five. A gated
branch's first buffer should stay beside its gate. The rule (five lines in
flow/cts.tcl, acting in the grade only) is not yet committed, because
flow/cts.tcl is an input of the frozen clock-tree stage and would send the
frozen, ECO and metal-only databases back to that stage.

With that rule the grade's stages from the clock tree ran again at 4 threads
in a scratch clone, beside the frozen route: 208 buffers moved in the first
round instead of 229, and at global route the spread was 70.2 ps at SS, the
first estimate -62.8 ps (before: -192.3 ps) and the repaired setup -10.9 ps
(TNS -110.0 ps), hold +9.1 ps, 7,808.0 um2. The worst path is still a
``pe_rx_data`` input into the receive port's ``grant`` register through hold
buffers.

Not run: the grade's stages at the flow's 8 threads with that rule, the
grade's detailed route, and sign-off, own checks and views of the ECO,
metal-only and grade databases of the mended RTL.
