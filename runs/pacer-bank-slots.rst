Pacer: received grants and write-backs that hold the pacer's bank
=================================================================

With the flows of one bank sending to a remote receiver that returns a grant
for each data descriptor, the RTL of a083433 (and that of d3d6c07 before the
earlier mends) sent one data descriptor about every 3 cycles. Each received
grant read its bank of the grant-and-sent memory in its c1 and, for a flow
outside the burst entries, wrote it in its c4, which is the pick cycle. With
the grants coming back at the data rate, mostly for flows whose turn had ended,
that bank was busy in both cycles of nearly every slot: the picker's candidate
of that bank was blocked in each pick cycle (``exclude_bank``), and the pacer's
write-back waited while a received grant read its bank (``second_blocked``),
so no entry held a flow that could send once the sending entry's turn ended.
Separately, the open's write and the pacer's write-back shared the one write
cycle of a slot and took turns, so between one-packet bursts the entry that had
just sent waited a slot to write back, and no entry was free at the next pick.

Mend
----

In ``tgen_send_side``:

- A grant whose c1 meets a grant of the same flow in c3 continues that grant's
  run (``continues_now``). It reads nothing; the grant ahead writes nothing in
  its c4 and neither takes the bank from the pick (``received_c3_to_memory``)
  nor blocks the second cycle's write (``second_blocked``). The continuing
  grant takes the word through the existing c2 bypass and carries the write
  on. A grant that would be dropped in c2 (``rx_grant_open`` low or a
  completion) still carries the run's write when it continues one, and raises
  nothing and sets no ``ready`` (``received_c3_carry``). A run of grants of one
  flow in consecutive slots thus reads its bank once and writes it once.
- A grant for a flow in a burst entry takes the bank from the pick only when
  that entry is the one that can write back in the grant's c3, in place of
  whenever any entry writes back.
- The pacer's write-back can also use a first cycle (``writeback_first_free``)
  in which no received grant writes the memory or sets ``ready``, the picker's
  candidate is of another bank, and no received grant in c2 or c4 uses the
  write-back's burst entry. The write port's flow and word are selected by the
  open's second-cycle selection, so a first-cycle write-back never takes the
  open's word.

In ``tgen_pacer``, an entry that writes back in the pick's cycle counts as free
(``free``), so the pick can load it in the same cycle and the entry goes from
writing back straight to loading.

The mend is in rtl/, which every level's copy takes; fast/rtl.patch met the
new declaration in ``tgen_send_side`` and was written again with the same
changes.

Bench
-----

The case ``bank_grants`` (frozen/tb.patch, so in every level's bench) opens
4 to 8 flows of one bank with 60,000 packets each, ``REUSE_DELAY`` 2000, a
prefix of 16 and ``pe_tx_ready`` high. The packet engine returns the data
descriptor of packet n as a grant of offset n + L after D cycles and loops
nothing back. From 1,000 cycles after the opens it counts, over 2,000 cycles,
the 2-cycle slots without a data descriptor while a flow has packets allowed.
Points: flows 45, 281, 533 and 801 of bank 1 with L = 9, D = 16; six flows of
bank 3 with L = 13, D = 27; then k = 0 to 8: 4 + (k mod 5) flows of a random
bank with L = 9 + k and D = 12 + 3k. Verilator builds of the frozen copy at
850 MHz, ``+test=cases +case=bank_grants``:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Point (seed 1)
     - RTL of a083433: data, empty slots
     - Mended RTL: data, empty slots
   * - bank 1, flows 45, 281, 533, 801, n + 9 after 16 cycles
     - 664, 336 (one every 3.0 cycles)
     - 1,000, 0
   * - bank 3, six flows, n + 13 after 27 cycles
     - 816, 184
     - 1,000, 0
   * - sweep, k = 0 to 8
     - 856, 900, 832, 895, 816, 846, 874, 907, 914
     - 1,000 and 0 at every point

Seeds 1 to 5: every point of all five seeds fails on the RTL of a083433 and
passes on the mended RTL (each run of the case takes about 1 s). The whole
``+test=cases`` run on the mended RTL with the existing cases and
``bank_grants`` passes, as do the other eleven runs of the frozen bench
(``signoff run --only bench``: 16 of 16 items before the case was added).

``make test`` with the case (lock, design.json, the twelve bench runs,
coverage and the mutants; ``-j 6``): 16 of 16 bench items, coverage 3 of 3,
and 26 of 30 drawn mutants caught (86.7%) with 16 of 20 in control logic
(80.0%), against bars of 26 and 14. The survivors are discussed in
doc/verification_gaps.rst.

Frozen database
---------------

The frozen database of this RTL was built from the netlist 1da303df (50,057
cells by Yosys's count) with the flow of a8027e1 at 8 threads (runs/runs.csv,
rows frozen-pacer-bank). Global route: no overflow, setup +5.9 ps at SS, hold
+9.5 ps, ``clk`` spread 112.5 ps at SS. The detailed route took 4,451 s at
26.7 GB and ended with 0 violations. The routed repair took hold from -0.4 to
+4.0 ps by swapping two scan flops from LVT to RVT and a tie cell's flavour.
``signoff run signoff/tgen.toml --record`` at 6727cf7 read SIGNOFF PASS with 28
checks: setup +24.1 ps at SS, hold +4.0 ps at FF in both modes, 7,614.6 um2 of
cell area (goal 7,750), 83.6 mW, IR drop 1.75%, clock-pin slew 38.1 ps, lines
99.41% and branches 98.92%, mutants 26 of 30 and 16 of 20. The own checks
(floorplan with 50 spare clusters of 77.3 um2, SLVT 9.52% of 51,761 cells,
``clk`` register skew 86.0 ps at SS and 75.6 ps at FF, scan shift, reset) and
the views passed.

One-packet bursts and an open's write
-------------------------------------

The case ``open_slots`` (frozen/tb.patch) opens 4 to 16 one-packet flows with
``REUSE_DELAY`` 300 and a prefix of 1 while ``pe_tx_ready`` is low, and 100
to 300 cycles later queues 10 to 30 more for opening as ``pe_tx_ready`` rises,
each open presented once the one before it is taken. From the first data
descriptor to the last, no slot may be empty while an opened flow has its
packet to send; a flow counts as waiting from 16 cycles after its open is
taken. Points: 11 and 16 flows of group 21 with a pause of 200 cycles, then 12
rounds of random ids and random groups in turn. Verilator builds of the frozen
copy at 850 MHz, ``+test=cases +case=open_slots``:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - RTL
     - Result
   * - a083433
     - seeds 1 to 5: 8, 11, 8, 5 and 6 of 13 rounds fail; the group 21 point
       fails at every seed
   * - 6727cf7 (write-back in a first cycle)
     - seeds 1 to 20: 7 of 260 rounds fail; the group 21 point passes; the
       whole ``+test=cases`` at the bench's seed fails in one round
   * - 6727cf7 and the picker's group mask below
     - seeds 1 to 20: 3 of 260 rounds fail
   * - this RTL (the mask and the write-back's order below)
     - seeds 1 to 40: 3 of 520 rounds fail, one slot each; ``+test=cases``
       and the other eleven runs pass

Traces of the failing rounds on 6727cf7 showed two causes. (1) The open took
the second cycle while a write-back waited, and in the next first cycle the
picker's candidate was of the write-back's bank, so the write-back waited
again and no entry was free at the pick (seed 16, group 30, 10 + 10 flows:
write-back of flow 980 against candidate 960; seed 19: flow 152 against
candidates 400 and 536). (2) The picker's first stage loaded the group of the
flow then being picked, whose only ready flow was that candidate, because the
candidate's ``ready`` bit stays in its group's summary until the pick clears
it; the group of a flow made ready meanwhile reached the third stage one slot
late (seed 1, 9 + 27 flows, flow 731).

Mends: the write-back goes ahead of a waiting open when the next first cycle
may not take it, that is when the candidate is of its bank or a new candidate
is being chosen, a received grant is in c3, or one of its flow is in c1, and
the open has not waited 16 slots (``writeback_needs_second`` in
``tgen_send_side``); otherwise they still take turns. The picker's group search
passes over the candidate's group while another group has a ready flow
(``group_others`` in ``tgen_pacer_picker``); that group has just had its turn,
and the round-robin order of the groups is kept. A first form of the
write-back's order that left out a candidate being chosen failed 1 of 390
rounds at seeds 1 to 30 (seed 1, where the candidate was empty for a cycle
after a pick), as this form does at the same seeds. A
second-stage row that also takes ``ready`` bits set after it was loaded was
tried and dropped: ``pacer_round`` then failed (flow 789 of group 24 waited
371 cycles while four flows of its group took turns).

In the trace of the seed-1 round that still fails, the open's write waits three
slots behind write-backs that the next first cycle could not take, its flow is
made ready as the first batch runs out, and the picker takes it 4 cycles
later, its shortest path, so one slot is empty while the case counts that flow
as waiting (doc/verification_gaps.rst). The rounds of seeds 23 and 36 were not
traced.

``make test`` on this RTL (``-j 4``, in a copy without the locked limits
beside it, so lock read N/A): bench 16 of 16, lines 99.22% and branches
98.71%, and 28 of 30 drawn mutants caught (93.3%) with 16 of 20 in control
logic (80.0%); the open's turn and the third entry's queued count, which
survived on 6727cf7, are now caught.

Frozen database of the open's write order
-----------------------------------------

The frozen database was built again from the RTL of 3b6b74e (netlist dfc61c13)
with the flow of that commit (rows frozen-open-order of runs/runs.csv): global
route with no overflow, setup +5.1 ps, hold +9.1 ps, ``clk`` spread 100.9 ps
at SS; detailed route 5,613 s at 27.4 GB with 0 violations. ``signoff run
signoff/tgen.toml --record`` at afa6ffc read SIGNOFF PASS with 28 checks:
setup +15.8 ps at SS, hold +8.9 ps at FF, 7,716.9 um2 (goal 7,750), 50,772
cells, 83.4 mW, IR drop 1.18%, clock-pin slew 31.1 ps, lines 99.22% and
branches 98.71%, mutants 28 of 30 and 16 of 20. The own checks (floorplan with
55 spare clusters of 85.0 um2, SLVT 11.33% of 52,527 cells, ``clk`` register
skew 86.9 ps at SS and 66.2 ps at FF, scan shift, reset) and the views passed.
It replaces the database of 6727cf7 above.
