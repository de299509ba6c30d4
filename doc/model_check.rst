Model check
===========

The window and grant protocol and the receiver update pipeline are checked with two Murphi models in ``model/``, run by
the model checker rumur. ``make model`` (``make -C model``) translates each model to C, compiles it with
``cc -O2 -mcx16``, runs it with 4 threads under a limit of 300 seconds and writes the output to ``build/model/``. The
target fails when a model reports an error, a deadlock or a liveness violation, or does not finish. The models are
small instances of the design, so the sizes below are far below the block's, and fields that a state does not use are
undefined so that they do not multiply the states.

Protocol model
--------------

``model/tgen_protocol.m`` holds the messages between the emulated senders, the packet engine and the emulated
receiver. Each rule is one message event. Nothing inside the block is cycle-accurate here.

- The sender keeps granted and sent packets per flow. An open sets granted to min(P, U), sets waiting when that is 0,
  and the pacer sends packet ``sent`` of any flow with sent below granted.
- The receiver keeps base, a window of 4 packets and the remaining count (derived from total, base and window). It
  drops a data packet of a closed flow, ignores duplicates, completes the flow at remaining 0, and otherwise places the
  flow in the active set with offset min(P, base + W).
- The active set holds ``ENTRIES`` entries in ascending remaining order with the placement, eviction and refusal rules
  of the specification. Grant issue takes the first pending entry of the first K into a one-entry grant register,
  which the packet engine may leave untaken for any time. Refill places a waiting flow when an entry is free.
- The packet engine is a multiset of 3 descriptors (slots form a scalarset). It delivers, duplicates and reorders
  data and grants but loses none. A tick ages every descriptor and every closed flow's reuse timer, and is not allowed
  while a descriptor has reached ``REUSE_DELAY - 1`` ticks, so every descriptor leaves within fewer than
  ``REUSE_DELAY`` ticks. An open waits until its flow has been closed for ``REUSE_DELAY`` ticks.
- A core reset, allowed once in half of the start states, closes every flow, empties the active set and the grant
  register, restarts every reuse timer and keeps the descriptors in flight.
- Each flow and each descriptor carries a ghost epoch bit that changes at each open.

Sizes: 2 flows, 1 active-set entry, K = 1, window 4, totals 1 to 4 packets, prefix 0 or 1, grant window 1 or 2,
3 descriptors in flight, ``REUSE_DELAY`` of 2 ticks. The start states take every prefix, grant window and reset
choice.

Checks (finding numbers are those of the design review):

- a delivered descriptor of an open flow has that flow's epoch (no stale data or grant reaches a reopened flow).
- a data packet of an open flow lies below P and below base + window, and a grant is at most P.
- sent is at most granted, granted at most P, at most base + window, and at most the larger of min(P, U) and the
  receiver's current offset.
- active entries are open, distinct, not waiting, packed and sorted, and a waiting flow is open and outside the set.
- every flow completes: from every reachable state a state with no open flow (after the reset, where one is allowed)
  is reachable, and no state is stuck.

The last check is a liveness property on paths where the packet engine loses nothing, so it covers the lost last
grant (review finding 2) at message level and the zero prefix (finding 4). The epoch check covers stale grants after a
reopen (finding 5), and a grant to a closed flow is dropped by rule and checked through the allowance invariants
(finding 8).

Pipeline model
--------------

``model/tgen_pipeline.m`` advances the receive side one clock cycle per rule. The inputs of a cycle are a received
data descriptor (only when ``slot_first`` is 1), whether the TX arbiter takes the grant register, and which waiting
flow refill picks. Flow opens arrive between cycles from the trace port.

- The descriptor stages c1 to c5 follow the specification: c1 samples ``open`` and reads the flow-size and window words of
  its bank at the end of the cycle only for an open flow, c3 takes the c5 descriptor's result when both are of one
  flow (the only bypass), c4 computes and writes the word back at the end of the cycle and clears ``open`` and
  ``waiting`` on a completion, and c5 issues PLACE or REMOVE to the active set.
- Each bank is one single-port flow-size macro and one single-port window macro, counted per cycle.
- An open writes its bank in the first cycle that the receiver leaves. Refill reads the flow-size word in a cycle left
  by the receiver and the open, skips a flow held between c1 and c4, and places the flow in the next cycle with
  ``slot_first`` = 1 unless its waiting bit was cleared since the read. ``as_wait`` sets waiting one cycle after the
  operation.
- Grant issue loads the first pending entry of the first K into the grant register and clears its pending bit in the
  same cycle. A PLACE with a higher offset in that cycle sets it again.
- A ghost copy of every flow word is updated in descriptor order at c1. The packet source sends only packets below the
  allowance that the taken grants give, or packet 0 of a closed flow that has no open under way.

Sizes: 2 flows in one bank, 1 active-set entry, K = 1, window 4, totals 1 to 4 packets, prefix 0 or 1, grant window 2.
One bank is the smallest size at which the receiver's read, its write-back, an open and a refill all meet on one
macro.

Checks (finding numbers are those of the design review):

- no flow-size or window bank has two accesses in one cycle (finding 1).
- every write-back equals the ghost word, and outside c2 to c4 the memory word equals the ghost word (no lost update,
  bypass correct).
- an active entry's key and offset equal the ghost word's whenever no descriptor of that flow is between c2 and c5.
- active entries belong to open flows, except for the one cycle between the completion at c4 and the REMOVE at c5,
  refill never places a closed flow, and a waiting flow is open and outside the set (finding 3).
- every flow completes (finding 2 at cycle level), and a read of a never-written word stops the run.

Results
-------

The figures below were measured with ``make -C model`` on the 15-core development machine with other jobs running.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Wall time
     - Result
   * - ``tgen_protocol``
     - 4,225,644
     - 18,992,403
     - 74 s
     - no error
   * - ``tgen_pipeline``
     - 1,420,504
     - 4,246,506
     - 50 s
     - no error

Most of the protocol model's time goes to the liveness pass, which rumur runs on one thread. A prefix of 2 took the
protocol model to 9,286,301 states and 197 s, too close to the limit, so it was removed.

Each model was also run once on a copy with a planted bug. None of these copies is kept.

.. list-table::
   :header-rows: 1

   * - Planted bug
     - Model report
   * - grant issue clears pending after a same-cycle PLACE raised the offset
     - liveness "every flow completes" violated, after 1,427,364 states
   * - c3 without the bypass
     - assertion "write-back differs from the architectural word", 3,814 states
   * - an open treats only the c1 read bank as busy, not the c4 write-back bank
     - assertion "two accesses to one flow-size bank in one cycle", 2,702 states
   * - a completion leaves a grant of its flow in the grant register
     - assertion "stale grant reached a reopened flow", 2,277,231 states
   * - an open with allowance 0 does not set waiting
     - deadlock after 89 states

What the models leave out
-------------------------

- The sender's grant-and-sent memory, its bypass, the burst register and the pacer's bank schedule are not modeled.
  The protocol model applies a grant and sends a packet as single events.
- Start-time words, the completion queue and its ``pe_rx_ready`` rule, the start-time initialization after reset and
  the starvation guard are left out. The packet source of the pipeline model may leave any cycle idle, so opens and
  refills are never starved in the model, and the guard is not checked.
- Round-robin refill and pacer order are replaced by a free choice, which covers every order.
- The pipeline model does not include the write-back skip of the update pipeline, which was added after the model was
  run, so the skip rests on the testbench alone.
- The pipeline model has one active-set entry and 2 flows, so eviction and refusal are checked but ordering among
  several entries is not checked. Sizes of 3 flows and 2 entries were not run.
- The ring, the configuration registers and the resets other than one core reset in the protocol model are not
  modeled.

Decisions and counterexamples
-----------------------------

Each case below is a test that the testbench must reproduce.

1. A repeated grant outlives ``REUSE_DELAY``. Flow A (3 packets, prefix 1, grant window 2) is granted offset 3 and
   evicted by flow B, which has fewer packets left. B completes, A's next packet places A again with pending set, and
   grant issue repeats grant 3. The TX arbiter holds it while ``pe_tx_ready`` is low, A's last packet completes A, and
   after ``REUSE_DELAY`` cycles A is reopened. The grant then leaves and gives the new A an allowance of 3 while its
   receiver granted only the prefix. The model therefore cancels, at a completion, a grant of the same flow that waits
   in grant issue or the TX arbiter, including one picked in the completion's own cycle.
2. The packet engine's bound must be strictly shorter than the reuse wait, because a descriptor delivered in the
   cycle in which its flow is reopened could be applied to the new flow. This is a decision that writing the model
   forced, not a run's counterexample: the model lets a descriptor live fewer than ``REUSE_DELAY`` cycles between its
   ``pe_tx`` and ``pe_rx`` transfers, and an open waits at least ``REUSE_DELAY`` cycles after the completion, so the
   integration notes must state the bound as at most ``REUSE_DELAY`` - 1 cycles. The test reopens a flow exactly ``REUSE_DELAY`` cycles after its completion, with a
   stale data descriptor and a stale grant delivered in the cycle before the open's transfer.
3. A descriptor of a closed flow transferred before an open's transfer is dropped even when the open writes its bank
   in the descriptor's c1, because c1 samples ``open`` before the open's write takes effect at the end of that cycle.
   A first version of the model that sampled one cycle late applied such a descriptor to the new flow. The test sends a stale descriptor one cycle before the open transfer of the same flow.
4. ``REUSE_DELAY`` must be longer than the update pipeline (c0 to c5), so no descriptor that saw its flow open is
   still in the pipeline at the reopen.
5. Completion clears ``open`` and ``waiting`` at the end of c4, and the REMOVE follows at the end of c5. For that one
   cycle the active set holds a closed flow, and grant issue may pick it, which case 1's cancel covers. The test
   completes a flow that is first of the first K while grant issue is free.
6. An ``as_wait`` for a flow that completes in the same cycle, or that is no longer open, must not set waiting,
   because refill would then place a closed flow. The model clears waiting at the completion after it applies
   ``as_wait`` in the same cycle, so removing its open test alone was not detected at these sizes. The test evicts a
   flow in the slot before its last packet's c4.
7. A PLACE clears the flow's waiting bit even when the set refuses it and ``as_wait`` sets the bit again a cycle
   later. Refill relies on this to drop a place whose read came before a receiver update of the same flow. Without
   it refill would place stale key and offset values (a case worked by hand, not run), and the flow would hang once
   its allowance is used up. The entry invariant of the pipeline model checks the values. The test
   lets refill read a waiting flow, then delivers a packet of that flow while the set is full, then completes the
   flow in the set.
8. Grant issue clears pending in the cycle it picks the entry, and a PLACE raising the offset in that cycle sets it
   again (planted bug 1 shows the hang). The test runs long flows at K = 1 with descriptors two cycles apart.
9. The receiver reserves its bank at c4 exactly when it read at c1, also for a duplicate, so an open or refill checks
   both the c1 and the c4 bank (planted bug 3 shows the collision). The test mixes opens and refills of every bank
   into back-to-back descriptors.
10. With a prefix of 0 an open sets waiting (planted bug 5 shows the deadlock). The test opens flows with prefix 0.

Late change: per-flow prefix
----------------------------

``make eco-model`` copies ``model/`` to ``build/tgen_eco/model``, applies ``eco/model.patch`` to the copy and runs
it as ``make model`` does; the build stops when the patch does not apply. In the patched models each open chooses
its flow's prefix (0 or 1), and the flow keeps it until it closes, so open flows can have different prefixes and a
reopened flow id can take another one. The protocol model takes the sender's allowance min(P, U) and the receiver's
needs-grants test from the flow's own prefix. Two checks are added: a flow that needs no grants has its whole total
as allowance, and no grant of a flow's current use is issued or in flight while the flow needs none. The pipeline
model holds the prefix in the flow-size word: the open writes it, and the c1 read, the bypass and the c4 write-back
carry it unchanged; it is read at c5 for the needs-grants test. The word checks therefore cover it, and a further
check keeps only flows that need grants in the active set.

At the frozen sizes the patched models did not finish within 300 seconds (the protocol model passed 16 million
states and the pipeline model 8.5 million), so their totals are 1 to 3 packets; all other sizes are as above. A
prefix of 2 did not fit either.

.. list-table:: ``make eco-model`` with 2 threads
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
     - Result
   * - ``tgen_protocol``, patched
     - 3,195,000
     - 14,449,064
     - 95 s
     - no error
   * - ``tgen_pipeline``, patched
     - 1,559,902
     - 4,517,398
     - 60 s
     - no error

The five planted bugs above were run again, by hand on copies of the patched models, and each was reported by the
same check. Two planted bugs of the prefix were added and run the same way: a write-back that writes the prefix byte
as zero breaks "memory word equals the architectural word outside the pipeline" (9,485 states), and an open that
writes the prefix only on a flow id's first use breaks "a flow that needs no grants has its whole total as
allowance" (1,102 states). The planted copies are not kept in the project.

What the patched models leave out: with a prefix of at most 1, the only flow with P at most U has one packet, which
completes it, so the needs-grants test is never false for a packet that leaves its flow open, and a receiver that
takes another flow's prefix for that test is not detected; that test rests on the testbench. Flows as long as the
window of 4 packets are no longer checked. Prefix fields above 128 and the dropped open are not modelled, nor is a
core reset during an open. An open with prefix 0 still sets waiting and is placed by refill, as in the frozen
models, where the design places it at the open.

Metal-only change: grant hold
-----------------------------

``make meco-model`` copies ``model/`` to ``build/tgen_meco/model``, applies ``eco/model.patch`` and then
``eco/meco/model.patch`` to the copy and runs it as ``make eco-model`` does. The patched pipeline model has
``CONTROL`` bit 1 as a rule that sets or clears it between two cycles in any state, and a first-K window register
that follows the bit at the end of each cycle, so grant issue can still load a pick in the cycle after the write.
While the window is empty, grant issue looks at no entry and clears no pending bit. Two checks are added: an entry
whose offset is above its flow's allowance is pending or waits in the grant register, so no grant that is due is
lost, and the sender takes at most two grants after the write that sets the bit. The model has no ``pe_tx``
register, and the specification counts that register in the same bound of two.

The model's makefile also runs a copy with ``PICK_ONLY_HOLD`` set to 1, a hold that stops only the load of the pick
while grant issue still clears the pending bit, and requires that copy to break the first check. It does so within a
few cycles of a hold, when the entry's pending bit is cleared and no grant is loaded. The same flow would be removed
as idle in the design, which the model leaves out.

With the hold at the sizes of the late change the pipeline model took 433 s with 2 threads (9,789,754 states), past
the limit, so its totals are 1 to 2 packets and its grant window 1 packet. An offset can then still rise during a hold,
from 1 to 2, while its grant stays pending. The protocol model is the late change's.

.. list-table:: ``make meco-model`` with 2 threads
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
     - Result
   * - ``tgen_protocol``, patched
     - 3,195,000
     - 14,449,064
     - 115 s
     - no error
   * - ``tgen_pipeline``, with the hold
     - 529,710
     - 1,728,928
     - 17 s
     - no error
   * - ``tgen_pipeline``, ``PICK_ONLY_HOLD`` = 1
     - 577
     - 858
     - under 1 s
     - "a grant due is pending or in the grant register" fails, as required

Two planted faults were run by hand on copies of the patched model, and each stopped ``make``: a copy whose hold
leaves the window open and loads every pick breaks "at most two grants are taken after the hold takes effect"
(62,075 states), and with that check also removed the pick-only copy finds no error, which the makefile reports as a
failure. The planted copies are not kept in the project. What the patched model leaves out: idle removal and its
ages, the ``pe_tx`` register, and K above 1.
