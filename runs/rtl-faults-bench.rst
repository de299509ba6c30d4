Bench cases for three faults of the frozen RTL
==============================================

Three faults were found in the frozen RTL: a ring access that a core reset meets
is answered OK with data 0, the sender pacer skips ready flows for thousands of
cycles, and a short burst of another flow leaves slots without a data packet.
The RTL is mended separately. This record gives the bench cases that catch
them, written from the specification and the interface specification, and
their results with the bench of commit 25a2c0c on the unmended RTL, which is
that of d3d6c07.

tb/ is locked, so the cases are a patch, frozen/tb.patch, which adds them to
``run_cases()`` and thus to the run ``+test=cases``. ``make frozen-src`` applies
it to a copy in build/tgen/src, whose design.json signoff/tgen.toml now reads,
and the copies of the late change, the metal-only change and the grade apply it
before their own patches. eco/tb.patch and eco/meco/tb.patch still apply
exactly, with offsets. fast/tb.patch met the new lines of ``run_cases()`` and
was written again with the same changes. Each later copy differs from the one
made before by exactly the lines of frozen/tb.patch. The twelve runs of each
level and the watchdog are unchanged.

The cases use the bench's own helpers, so they run unchanged at every level.
``configure`` writes ``PREFIX`` in the frozen bench and puts the prefix into
each open command in the later ones. The burst case gives both flows the long
flow's prefix, which covers the short flow's packets at either level.

Cases
-----

.. list-table::
   :header-rows: 1
   :widths: 12 34 34 20

   * - Case
     - Inputs
     - Check and bound
     - Cycles at 850 MHz and 1 GHz
   * - ``reset_access``
     - idle block; a read of ``CONTROL`` and a write of 6 to ``OVERCOMMIT`` at
       hop 0; ``rst_n`` falls 30 to 129 ns after the first request byte in
       1 ns steps and stays low for 80 ns; after the sweep the bench waits out
       the initialization and writes ``REUSE_DELAY`` as after every core reset
     - each response is OK with 1 (read) or 6 (write), or CORE_RESET with data
       0; both outcomes must occur in each sweep
     - 48,759 and 57,280
   * - ``pacer_round``
     - ``GRANT_WINDOW`` 128, ``OVERCOMMIT`` 8, ``REUSE_DELAY`` 300, prefix 128,
       ``pe_tx_ready`` high, every descriptor looped back after a fixed delay;
       flows 586, 855, 954, 985 and 96 of 512,000 bytes at 14 and 11 cycles;
       flows 795, 794, 789, 770 and 775 of 384,000 bytes opened 12 cycles
       apart at 18; flows 549, 554, 555, 559, 560, 564 and 566 of group 17 the
       same way at 7; then
       delays of 2 to 20 in steps of 3, five flows on random rows of five
       groups or of one group in turn; 3,000 or 2,000 cycles a point, then a
       core reset
     - the longest stretch in which a flow has packets allowed by the model's
       account and sends none while others send stays within 64N + 50 cycles
       for N flows (370 for five, 498 for seven): N bursts of 16 packets with a
       grant beside each (4 cycles a packet), the flow's write-back with its 16
       slots and guard slot, and 16 cycles of pick latency
     - 41,540 and 43,520
   * - ``burst_slot``
     - ``REUSE_DELAY`` 40, ``pe_tx_ready`` low; a flow of group 9 with 17 or 18
       packets and a flow of group 13 with 1, 2 or 3, prefix 17 or 18;
       ``pe_tx_ready`` rises 100 cycles after both opens are taken. Then prefix
       128 and a 128-packet flow with one-packet messages opened every 24, 29,
       34 or 39 cycles, or 24 to 40 drawn
     - the data descriptors of the two flows span 2 (n - 1) cycles; from the
       long flow's first logged to its last packet, data and grant descriptors
       fill every slot (no flow needs a grant, and opens take no slot)
     - 7,926 and 8,630

The cycles are those of each case run alone with ``+case=NAME``, less the
4,326 cycles (5,038 at 1 GHz) of the run's bring-up and final reads. The run
``+test=cases`` grows from 286,036 to 384,284 cycles (336 to 452 us) in the
frozen bench, from 244,463 to 339,743 in the late changes' and from 319,988 to
425,888 (320 to 426 us) in the grade's, all within its watchdog of 800 us. Its
wall time grows from 3.6 to 5.1 s to 7.6 to 8.7 s on a shared machine, of
which each new case alone takes about 1 s or less.

Results on the unmended RTL
---------------------------

``signoff run signoff/LEVEL.toml --only lock,design,bench -j 6`` after
``make frozen-src`` (and eco-src, meco-src, fast-src) gives lock 3 of 3, design
14 of 14 and bench 15 of 16 at every level: the eleven other runs pass, and
``+test=cases`` fails in the new cases alone, 25 errors in the frozen bench, 28
in the late changes' and 26 in the grade's. The lines below are from
build/signoff/wt-tb-LEVEL/bench.

.. list-table::
   :header-rows: 1
   :widths: 12 12 76

   * - Case
     - Level
     - Result and first failing line
   * - ``reset_access``
     - ``tgen``
     - 16 of 100 points wrong for the read and for the write, falling 96 to
       111 ns after the first request byte; 18 OK, 66 CORE_RESET.
       ``BENCH FAIL cycle 300109: read of CONTROL with the core reset falling
       96 ns after the first request byte: status 0 data 00000000, expected OK
       with 00000001 or CORE_RESET with 0``
   * -
     - ``tgen_eco``, ``tgen_meco``
     - 17 and 16 points wrong. ``BENCH FAIL cycle 258536``, the same text
   * -
     - ``tgen_fast``
     - 17 and 17 points wrong. ``BENCH FAIL cycle 336538``, the same text
   * - ``pacer_round``
     - ``tgen``
     - 6 of 11 points above the bound: both five-group sets, group 24, group 17,
       and the sweep at 2 and 11 (waits of 1,975 to 2,974 cycles); the other
       points wait 317 to 324 cycles.
       ``BENCH FAIL cycle 335155: pacer, five groups, loopback 14: flow 96
       (group 3, bank 0) has sent 0 of 128 packets allowed and none for 371
       cycles while 93 data packets of other flows were sent ( 586 x2 855 x16
       954 x16 985 x16 855 x16 954 x16 985 x11); the bound for 5 ready flows is
       370``
   * -
     - ``tgen_eco``, ``tgen_meco``
     - 9 of 11 points, also the sweep at 14, 17 and 20 (642, 377 and 386
       cycles, where one flow missed a round); the others 322 and 325 cycles.
       ``BENCH FAIL cycle 293368``, the same text
   * -
     - ``tgen_fast``
     - 7 of 11 points, the sweep at 2, 11 and 14; the others 258 to 322 cycles.
       ``BENCH FAIL cycle 377308``, the same text
   * - ``burst_slot``
     - ``tgen``
     - every point: 40 cycles for 18 to 20 descriptors and 42 for 19 to 21,
       expected 34 to 40; 2.248 to 2.316 cycles a data descriptor beside the
       messages, with no grant.
       ``BENCH FAIL cycle 376062: flows 310 and 436 with 17 and 1 packets sent
       with pe_tx_ready high: 18 data descriptors span 40 cycles, expected 34;
       gaps of 8 cycles after descriptor 16 (flow 436)`` and ``BENCH FAIL cycle
       379674: long flow 980 with one-packet messages every 24 cycles: 138 data
       and 0 grant descriptors in 155 slots with pe_tx_ready high, expected one
       in every slot``
   * -
     - ``tgen_eco``, ``tgen_meco``
     - the same, 2.222 to 2.316 cycles. ``BENCH FAIL cycle 331938`` and
       ``335166``
   * -
     - ``tgen_fast``
     - the same. ``BENCH FAIL cycle 417442`` and ``420868``

The burst runs in each pacer failure show its cause: in the first five-group
set the picker serves 855, 954 and 985 in turn and never reaches 586 or 96, and
in group 24 it serves 775, 789, 794 and 795 and passes over 770. In the burst
case the gap of 8 cycles follows the short flow's packet, before the 17th
packet of the burst flow, which had its packets allowed throughout.

Not checked
-----------

No mended RTL was run, so the margin of each bound on a design without the
faults is known only from the unmended RTL's points that did not starve (258 to
325 cycles against 370). The cases report each point's longest wait and each
burst's span, so a mend shows its margin in the log. Coverage and mutants were
not run: the mutants check needs every run to pass with no mutant on, which
waits for the mend. The sweep's random rows differ between levels and between
the plain and coverage builds, because the cases draw from ``$urandom`` after
the earlier cases, which differ.
