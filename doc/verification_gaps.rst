======================
tgen verification gaps
======================

The testbench and the two Murphi models leave the cases below unchecked, or
checked only by their outcome or by reasoning. They were found by the mutants
check and by reasoning.

Surviving mutants
=================

On the RTL of the write-back choice (runs/pacer-writeback-choice.rst; ``make
test`` at e61d2bb) three mutants of the general draw survive (27 of 30 caught
or hung), within the check's allowance, and four of the control-logic draw (16
of 20), which the mutants report of ``make test`` lists. One holds a bit of an
entry's age at 0 in the idle test. An idle removal names a
flow among the first K and is applied only while that entry is still idle, and
no entry moves from the first eight to that position in the few cycles
between, so by reasoning no output can show this mutant. Another holds a
window macro's enable at 1, so that the macro also reads while idle and can
take a write-back in the first cycle of a core reset. The receiver uses the
read data only in the cycle after its own read, and a word written then
belongs to a flow that the reset closes, whose window the next open clears, so
no output can show it either. The third, new in this draw, holds the queued
flag of the third burst entry at 0 in the pacer's count of the queued flow's
packets (``queued_granted``); it is the gap of the queued count of that entry
that Pacer turns lists, and no case yet puts a flow of more than 3 packets in
that entry with a ready flow waiting. The four survivors of the control draw were each shown visible at the ports
by a directed simulation outside the project's bench (its own loopback and
ring master, each mutant switched in by hand); no bench case catches them yet:

* ``rx_start_here`` of bank 2 held at 0: a completion of a flow whose id is 2
  modulo 4 does not write its start-time word, so a reopen after a flow that
  lived longer than ``REUSE_DELAY`` is taken at once (its first packet 17
  cycles after the reopen, against about 4,100 with ``REUSE_DELAY`` 4096). A
  check needs such a flow and its reopen.
* ``writeback_closing`` held at 0: a burst entry of a flow that completes with
  granted but unsent packets writes back with ``ready`` set, and the closed
  flow sends again. Loopback alone cannot meet it (the sender counts a packet
  sent before it can return); data descriptors on ``pe_rx`` that the block has
  not sent yet, legal in the interface's error table, do (flow of 4 packets
  held in ``pe_tx``, its 4 descriptors injected: packets 1 to 3 sent after the
  completion).
* ``c3_valid`` held at 1 in the refill's busy test: ``c3_flow`` follows
  ``pe_rx_data`` while ``pe_rx_valid`` is low, so a waiting flow whose id stays
  on the idle bus is never refilled (``STATUS`` entries 43 against 44 after
  2,000 cycles). Under traffic it only delays.
* ``access_pending`` held at 1: the response word reloads at every enabled
  edge of the register clock. A refused ``PREFIX`` write whose refusal ends
  (the open flow completes) before the ring node samples the response was
  answered OK; and a core reset 6 to 22 ns after the acknowledge answered a
  write of 6 to ``OVERCOMMIT`` with OK and 1. ``reset_access`` sweeps the reset
  across such a write, and why it did not catch this mutant in the mutants
  run has not been found.

Empty slots between one-packet bursts
=====================================

Two cases check the slots while one-packet flows are opened as ``pe_tx_ready``
rises. ``open_batches`` judges a slot only while a flow opened at least 100
cycles before it waits; it passes at every level on the mended pacer (0 of
8,000 rounds over seeds 1 to 20 at 850 MHz, 0 of 3,000 at 1 GHz). Its 150
rounds are what the watchdog of ``+test=cases`` leaves room for: on the RTL
before the mend the bench seed met the fault only in round 148, and 6 of 20
seeds met it in none, so a change of the case's draws could lose the failing
round at the bench seed. It leaves unjudged the slots in which only flows
opened less than 100 cycles earlier wait, and it runs no grants, no received
traffic and no ``pe_tx_ready`` stall.

``open_slots`` counts a flow as waiting from 16 cycles after its open, and
fails 3 of 520 rounds over seeds 1 to 40 at 850 MHz (seeds 1, 23 and 36; it
passes at the bench seed) and one round of the 1 GHz grade's ``+test=cases``
run, which fails alike in the RTL and in the gate-level simulations of the
synthesized and the routed netlist (signoff/pending). In the trace of seed 23 (cycle 26882) the flow that
waits is the last one of its batch: its open's grant-and-sent write waits two
slots behind write-backs that the next first cycle could not take (the
picker's candidate was of their bank, then was being chosen), the flow becomes
ready as the other flows have sent, and the picker takes it after its
registered stages, so two slots stay empty. The documents allow these slots:
the open's write may wait for up to 16 slots and a guard slot in a busy block,
the first data descriptor comes that much later (interface, Throughput and
latency, Open latency), and a flow made ready while no other flow sends passes
the picker's three stages, the pick and the load before it reaches ``pe_tx``
(specification, Sender pacer and TX arbiter). The case counts a flow as
waiting from the idle block's open latency, so it holds the block to more than
the documents state. The other two 850 MHz rounds and the 1 GHz round were not
traced in a run of this repository.

Pacer turns
===========

The case ``group_round`` checks the turns of ready flows within each group, and
leaves the following unchecked.

* Across groups only the bound on the wait in ``pacer_round`` is checked. The
  specification bounds a wait in rounds of the groups that hold ready flows, and
  the order of the groups is not checked.
* Every flow of the case sends from its prefix alone, so no received grant
  blocks a pick or meets a burst entry while the turns are checked.
* Which burst entry the queued flow of 10 packets takes depends on the slot
  phase of the release, which the ports do not show. The case releases four times a
  cycle apart, and a draw in which none of them puts the flow in the third entry
  would leave the queued count of that entry unchecked.
* A completion meets a waiting candidate only when the packet engine delivers
  the flow's last packets itself, since the sender's own packets complete a flow
  only after it has sent them all. The case completes the candidate while
  ``pe_tx_ready`` is low, where the candidate surely waits, and not while
  bursts are being sent.

In the 1 GHz grade's copy the cases ``group_round`` and
``candidate_completion`` catch the picker's and the pacer's mutants, so 28 of
30 mutants of the general draw are caught. The age bit and the window macro's
enable survive there too, and in the control draw the load of the ring's
response word.

Guard slots
===========

The bench checks in every run that guard slots stand at least 17 slots apart.
It counts a slot with ``pe_rx_ready`` low only when the completion queue surely
had room, and it cannot tell a receive-side guard from a send-side one at the
ports. The closest pair that it produces is 18 slots apart (case
``guard_pair``), so the exact bound of 17 is never reached. No run produces a
starved refill beside starved opens.

Grant hold
==========

The run ``+test=drops,grant_hold`` checks CONTROL bit 1 of the metal-only
change in the twice-patched copy of the bench. It leaves the following
unchecked.

* The bench cannot see the cycle in which a CONTROL write takes effect. It
  counts the grants that leave after the write's response, so a grant that
  leaves between the write taking effect and its response is not counted, and
  the bound is checked from the response on.
* The first-K window and the pending bits are not visible at the ports. That no
  pending grant is lost and no entry is removed as idle is checked by the
  outcome: every flow completes after a hold longer than twice
  ``IDLE_TIMEOUT``, and ``STATUS`` still counts every entry during it.
* The long hold is set while the network holds the descriptors of its flows,
  so that no flow can be granted to its end before the hold takes effect. No
  descriptor of those flows therefore arrives while the write takes effect, and
  only the mid-traffic holds and the completion case put received descriptors
  beside a hold that is taking effect.
* The order of grants after a release is checked in full at K = 1 only. At
  K = 3 only the first three grants are checked, because later picks depend on
  when granted packets return.
* A CONTROL write that meets a grant pick and the completion of the same flow
  in one cycle is reached only by the random phases of the mid-traffic holds,
  and is not aimed at.
* The hold is not combined with ``OVERCOMMIT`` or ``GRANT_WINDOW`` writes, with
  lost packets, or with the back-pressure and foreign traffic of
  ``+test=backpressure``.
* The mutants check of the twice-patched copy drew one mutant in the grant
  hold logic (the reset value of ``grant_hold``), which this run catches. Its
  five survivors are also survivors on the late change's copy, in logic that
  the change does not touch, and no other mutant of the hold was drawn.
* The grant latency and the throughput with the bit at 0 are compared with
  those of the late change's database by their figures in the two bench
  reports, and within the run only the grant latency is compared, before and
  after the holds.

Other gaps
==========

* In the grade's copy of the bench, the drain of each 1,000-packet draw in
  ``+test=long_flow`` is bounded by 200,000 cycles, the time of the slowest
  draw (191,808 cycles) with a margin of about 40 round trips. A draw with a
  larger grant window or a shorter network alignment drains in as little as
  4,000 cycles, so a stall in it shows only when it outlasts that bound. The
  locked bench of the other levels keeps 100,000 cycles, which the slowest
  draw exceeds, and their runs happen to draw no such case.
* The core reset across a ring access is swept across a read of ``CONTROL``
  and an accepted write of ``OVERCOMMIT``. No sweep crosses a refused write.
* The pipeline model does not include the write-back skip of the update
  pipeline, the idle removal or the direct placement of zero-allowance opens.
  These rest on the bench.
* The bench cannot see an open's internal cycles, so a ``PREFIX`` write that
  lands between an open's drop check and its memory write is checked only by its
  outcome.
* The two backpressure runs were merged into one run of two rounds, because the
  bench may hold at most 12 runs.
* The bound on an open's wait in the case ``open_wait`` takes its 17 cycles of
  uncontended latency from the bench, since the specification gives no figure
  for it. The waits of 16 slots and a guard slot come from the specification.
* The bound of 64N + 50 cycles on the wait of a ready flow among N in the case
  ``pacer_round`` is the bench's own, because the specification gives the
  round-robin order in bursts of 16 but no figure for the wait. It allows N
  bursts with a grant beside every packet, the flow's write-back with a guard
  slot and 16 cycles of pick latency.
* The bound of 12 + 2K cycles on the grant of a lost flow that is placed again
  is the bench's own allowance for contention at ``pe_tx``, because the
  specification gives only the uncontended grant latency of 8 cycles. The
  grade's copy of the bench counts it from the flow's first accepted data
  descriptor. The bench of ``tgen`` and of the late changes counts it from the
  flow's first descriptor of either kind, and a held grant to the flow's sender
  that arrives first adds the cycles until the data descriptor, so a seed can
  fail there without a fault of the design.
