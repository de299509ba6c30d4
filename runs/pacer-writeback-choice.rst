Pacer: the write-back entry that the open's order was decided on
================================================================

Between one-packet bursts, with flows opened while ``pe_tx_ready`` was low and
more opened as it rises, the RTL of 3b6b74e left about one round in 120 with
one slot without a data descriptor while flows opened hundreds of cycles
earlier waited.

Cause
-----

In the second cycle of a slot ``tgen_send_side`` decides whether a waiting
open writes before the pacer's write-back (``open_first``). The open goes
first when the write-back can use the next first cycle
(``writeback_needs_second`` low), which it judges on the entry that the pacer
offers for write-back in that cycle: the picker's candidate is of another
bank, no received grant is in c3, and none of its flow is in c1. The pacer
offered the lowest entry in write-back, so when a lower entry finished its
burst between the two cycles, the next first cycle offered that entry instead.
If it was of the candidate's bank it could not write there; two entries were
then writing back, the third was sending its one packet, no entry was free at
the pick (``hungry`` low in ``tgen_pacer``), and the next slot was empty.

Mend
----

In ``tgen_pacer`` an entry that is offered for write-back and does not write
stays the one offered while it is in write-back (``writeback_kept``, one bit
per entry, cleared by core reset and by a write); with none kept, the lowest
entry in write-back is offered as before. The order decided in the second
cycle therefore holds for the entry that may write in the next first cycle.
The round-robin bound and the memory schedule are unchanged: the starvation
counts of the open and the write-back count any waiting write-back, and each
entry still writes once per burst. The specification's memory schedule says
which entry is offered (commit af6dc5a). The mend is in rtl/, which every
level's copy takes; none of the level patches touch ``tgen_pacer``.

Bench
-----

The case ``open_batches`` (frozen/tb.patch, so every level's bench) runs 150
rounds after one core reset, drawn from the run's seed: 4 to 16 one-packet
flows (256 bytes, prefix 1, ``REUSE_DELAY`` 300) opened on random ids while
``pe_tx_ready`` is low, then after 100 to 300 cycles 10 to 30 more queued for
opening as ``pe_tx_ready`` rises and stays high. A slot fails when neither of
its cycles carries a data descriptor while a flow whose open was taken at
least 100 cycles before the slot waits. Runs of the bench binary built by
``signoff run --only bench`` (850 MHz unless named):

.. list-table::
   :header-rows: 1

   * - RTL
     - run
     - result
   * - 3b6b74e
     - ``+test=cases``, bench seed 1
     - fails round 148: 16 + 29 flows, pause 280, ``pe_tx_ready`` high from
       cycle 615916, slot of 615927 empty while ten first-batch flows wait
       (opens taken 615515 to 615635); data at 615920, 615922, 615924,
       615926, 615930
   * - 3b6b74e
     - ``+case=open_batches``, seeds 1 to 20, 400 rounds each
     - 67 of 8,000 rounds fail; at 150 rounds 14 of 20 seeds fail
   * - af6dc5a (mended)
     - ``+test=cases``, bench seed 1
     - BENCH PASS, every case
   * - af6dc5a
     - ``+case=open_batches``, seeds 1 to 20, 150 and 400 rounds
     - 0 of 3,000 and 0 of 8,000 rounds fail
   * - af6dc5a, 1 GHz copy
     - ``+case=open_batches`` at 1.0 ns, seeds 1 to 20
     - 0 of 3,000 rounds fail
   * - af6dc5a, ECO and metal-only copies
     - all bench runs
     - 16 of 16 pass each

The ``+test=cases`` run grows from 533,272 to 624,463 cycles (734 us of its
800 us watchdog at 850 MHz; 668 us at 1 GHz).

``open_slots``, which counts a flow as waiting from 16 cycles after its open,
fails the same 3 of 520 rounds over seeds 1 to 40 on the mended RTL as before
(seeds 1, 23, 36). The trace of seed 23 and what the case leaves unjudged are
in doc/verification_gaps.rst (Empty slots between one-packet bursts).
