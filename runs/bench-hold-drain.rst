Bench runs of the long hold and the 1 GHz long flow
===================================================

On the mended RTL two bench runs failed, and with them the 1 GHz grade's
coverage and mutants did not run. The metal-only change's long-hold case lost
an active-set entry in the hold, and at 1 GHz the long-flow run did not drain
within 100,000 cycles. Both were faults of the bench. This record gives their
causes, the changes to the two bench patches, and the results of
``make meco-test THREADS=3`` and ``make fast-test THREADS=3`` after them.

Long hold of the metal-only change
----------------------------------

The tool's line::

    fail run/test=drops,grant_hold,seed=4: BENCH FAIL cycle 62978: k = 3, 750 cycles into a hold with
    every granted packet received: STATUS active-set entries 5, expected 6

The case assumed that no flow completes through the hold. Its six flows had 20
to 65 packets and the hold was written once their first packets had arrived,
and the ring write takes long enough for several round trips. With the mended
pacer's interleaving one flow's last grant left during the write, so that flow
completed inside the hold and left the active set.

The flows now have 80 to 125 packets, and the network holds their descriptors
from the moment the hold is decided until the write's response. A flow's
offset is min(P, base + W) with W = 4, and each W packets past the prefix of 4
need a round trip of at least 24 cycles (the grant latency of 8 and at least 8
cycles in the network each way). The network hold begins at most 400 cycles
after the opens, when the base is at most 68 and the offset at most 72, below
the smallest flow's 80 packets. The case fails if a flow's offset has reached
its size at that point. In the run the flow closest to its end stood at offset
10 of 80 (K = 1, 125 cycles after the opens) and 9 of 80 (K = 3, 134 cycles).

The case of a completion and opens inside a hold also waits for the opens to
transfer before it judges its flows, because the model shows a flow id's
earlier use until its open transfers.

Long flow at 1 GHz
------------------

The tool's lines::

    fail run/test=long_flow,period_ns=1.0: BENCH FAIL cycle 394659: 1,000-packet flow: flows did not
    finish within 100000 cycles
    flow 373 state 2 bytes 255957 packets 1000 base 817 remaining 183 allowance 819 sent 817 granted 820

The sixth of the run's 1,000-packet draws had K = 1, W = 3, a prefix of 22, a
network alignment of 96 cycles and ``pe_tx_ready`` high 52% of the time. At
K = 1 only the top flow is granted, so its two flows (782 and 1,000 packets)
were served one after the other, W packets each round trip. A round trip is
two network trips of 20 to 40 cycles, each ending on the next multiple of 96,
so it takes 192 cycles. An instrumented copy of the run confirmed the model of
the drain time, (P1 - U + P2 - U) / W round trips of 192 cycles:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Draw
     - Measured
     - From the round trips
   * - K = 1, W = 5, prefix 15, 289 and 1,000 packets
     - 48,485 cycles
     - 48,346 cycles
   * - K = 1, W = 3, prefix 22, 782 then 1,000 packets
     - 78 packets each 5,000 cycles
     - 78.1 packets each 5,000 cycles

The slowest draw that the case can make has W = 2, a prefix of 1 and two flows
of 1,000 packets at an alignment of 96. It serves 1,998 granted packets in 999
round trips, 191,808 cycles. The grade's bench patch bounds the drain by
200,000 cycles, which leaves about 40 round trips for the opens and the first
trip. The locked bench of the other levels keeps 100,000 cycles, and their runs
draw no case that exceeds it.

Mutants of the grade
--------------------

With the bench passing, the grade's mutants check ran for the first time on the
mended RTL and caught 25 of 30 in the general draw, one short of the 85% bar.
The survivors were an age bit of an active-set entry, the pacer picker's
completion compare, a window macro's enable, the pacer's count of the queued
entry's packets and the picker's row-pointer bypass, the same places as at the
frozen level. In the control draw the response word's load survived.

The new case ``candidate_completion`` of ``+test=cases`` blocks ``pe_tx`` with
one flow sending and one queued, makes a flow of bank 0 ready with a grant so
that it waits as the picker's candidate, and completes it there by sending the
receiver all its packets. No data packet of the flow may leave afterwards. With
bit 0 of the completion's flow held at 1 in the picker's compare, the candidate
stayed and 7 data packets of the closed flow left once ``pe_tx`` was released.
The other four survivors of the general draw and the control survivor remain.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Check
     - Before
     - After
   * - ``make meco-test``, bench
     - 15 of 16 items
     - 16 of 16 items, SIGNOFF PARTIAL (lock, design and bench pass), 172 s
   * - ``make fast-test``, bench
     - 15 of 16 items
     - 16 of 16 items (the runs took 45 s together beside other work)
   * - ``make fast-test``, coverage
     - not run
     - lines 99.41% (1,009 of 1,015), branches 98.91% (455 of 460)
   * - ``make fast-test``, mutants
     - not run
     - 26 of 30 caught (86.7%), control 19 of 20 (95%), SIGNOFF PARTIAL with
       every check passing, 1,274 s

With the frozen level's case ``group_round`` (runs/bench-group-turns.rst) in
the same copies, at commit 5f8dac9 in a clone of its own, ``make eco-test`` and
``make meco-test`` passed their benches, and ``make fast-test`` passed bench,
coverage (99.41% and 98.91%) and mutants (28 of 30, control 19 of 20) in
1,041 s. The survivors at 1 GHz are then the active set's age bit, the window
macro's enable and, in the control draw, the load of the ring's response word.

Not run: coverage and mutants of the metal-only copy, which ``make meco-test``
leaves out, and the benches of the frozen and ECO levels, whose patches did not
change.
