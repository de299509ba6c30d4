Picker: stages that search on behind a waiting candidate
========================================================

The picker of the mended RTL (runs/rtl-mends.rst) held all three stages while
its candidate waited for a slot. With one-packet flows opened while
``pe_tx_ready`` was low, the candidate was chosen when its group held the only
ready flow, so stages one and two held that group too, and the flows made
ready afterwards in later groups were not seen. Once the candidate was picked,
stage two's row held no other flow, ``candidate_valid`` stayed low for two
cycles, and the next flow was picked one slot late. The RTL before the mends
(d3d6c07) let its stages run on and filled every slot in the same rounds.

Mend
----

Stage three still holds its candidate until a pick or a completion takes it.
Stages one and two also move while the candidate waits if stage two offers no
flow besides it (``row_advance`` in ``tgen_pacer_picker``), so the group search
goes on in round-robin order and stops at the first group with another ready
flow, which is then the next candidate at the pick. The bit pointers, the
blocked check and the pacer are unchanged. The four levels take the mend from
rtl/, since no level's patch touches the picker.

Bench
-----

The case ``ready_slots`` (frozen/tb.patch, so in every level's bench) opens N
one-packet flows on random rows with ``REUSE_DELAY`` 300 and a prefix of 1,
each open presented once the one before it is taken, and raises
``pe_tx_ready`` 300 cycles after the last. The N data descriptors must span
exactly 2 (N - 1) cycles. Rounds of N = 6, 12, 18, 24, 29, 35 and 40 and four
random N from 6 to 40, each after a core reset. Verilator builds of the frozen
and the grade's copies, seed 1:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Run
     - Picker that holds its stages
     - Picker that searches on
   * - 850 MHz, ``+case=ready_slots``
     - 8 of 11 rounds lose one slot (N = 6, 12, 18, 24, 35 and three random)
     - every round spans 2 (N - 1), seeds 1 to 5
   * - 850 MHz, ``+test=cases``
     - 6 of 11 rounds fail
     - BENCH PASS, 449,565 cycles
   * - 1 GHz, ``+case=ready_slots``
     - 10 of 11 rounds fail
     - every round spans 2 (N - 1), seeds 1 to 5
   * - 1 GHz, ``+test=cases``
     - 7 of 11 rounds fail
     - BENCH PASS, 498,488 cycles

A failing round typically reads::

  BENCH FAIL cycle 4641: 6 one-packet flows in 6 groups sent with pe_tx_ready high: 6 data descriptors span 12 cycles, expected 10; gaps of 4 cycles after descriptor 3 (flow 522)

With seeds 2 to 5 the old picker fails 11, 6, 6 and 5 rounds at 850 MHz and
8, 6, 7 and 8 at 1 GHz. The case adds about 38,000 cycles to ``+test=cases``
(411,316 to 449,565 at 850 MHz), inside its watchdog of 800 us. The cases of
the earlier faults (``pacer_round``, ``burst_slot``, ``group_round``) pass with
the new picker at both grades.

At commit 381d0d6 (3 threads each, beside the flows below): ``make test``
passes lock, design, bench (16 of 16), coverage (99.41% of lines, 98.92% of
branches) and mutants (28 of 30, 16 of 20, the same survivors as before the
mend); ``make fast-test`` passes with 99.41%, 98.91%, 28 of 30 and 19 of 20;
``make eco-test`` and ``make meco-test`` pass their benches, 16 of 16 each.

Databases
---------

The frozen level was built again from this RTL with the flow of a083433 (8
threads, netlist f09a1900, drawn the same in a fresh clone), and the grade ran
to global route at 4 threads beside it with the gate-branch buffers of
a083433. Figures are the flow's own stage reports (cell area with the taps),
and sign-off's where named.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Run
     - Setup at SS
     - Hold at FF
     - Cell area
     - ``clk`` spread at SS
   * - frozen, clock tree
     - +17.6 ps
     - 
     - 7,758.7 um2
     - 118.4 ps
   * - frozen, global route
     - +6.7 ps
     - +9.5 ps
     - 7,769.1 um2
     - 101.8 ps
   * - frozen, routed (9,351 s, 26.0 GB, 0 violations)
     - +29.0 ps
     - +7.5 ps
     - 7,769.1 um2
     - 88.9 ps
   * - frozen, sign-off (f0c2bff)
     - +29.0 ps
     - +6.0 ps
     - 7,578.4 um2 (without taps)
     - register skew 78.5 ps
   * - grade, clock tree
     - -17.0 ps
     - +10.0 ps
     - 7,974.5 um2
     - 66.6 ps
   * - grade, global route
     - -12.9 ps (one endpoint)
     - +9.0 ps
     - 7,993.6 um2
     - 75.0 ps

The routed repair changed one tie cell's flavour and nothing else. Own checks
of the frozen database: floorplan (53 spare clusters, 81.9 um2, every cell
within 23.0 um of one), SLVT 9.12% of 51,650 cells, clocks (``clk`` register
skew 72.3 ps, limit 117.6), scan shift, reset and views all pass. The grade's
route and the ECO and metal-only levels on the new frozen database did not run.

The ECO was started on the new frozen database (``make
build/tgen_eco/eco_2_place.odb``, 4 threads). Its change finder took 2,898 s,
and the patch stage then stopped in its setup repair with GRT-0703 ("No
segment was found in the routing that connects to the pin position"), after
legalizing 382 new cells and with a worst slack of -51.3 ps at SS on the
patch's endpoints before the repair. The cause was not looked into yet.
