Release 1.2
===========

What ran
--------

``make signoff THREADS=8`` in a fresh clone of commit 89dd2b0 placed beside the locked limits, with an empty build
folder (a link to a new cache folder) and an empty home folder (``env -i`` with only ``HOME``, ``PATH``,
``FLOW_HOME``, ``TMPDIR``, ``TERM`` and ``LANG``), started 2026-12-26 17:49:05 UTC and ended 2026-12-26 22:43:04 UTC with exit
status 0 (294 minutes). It removed the flow's checkpoints, rebuilt the frozen database to GDS, the ECO on it and
the metal-only change on the ECO, then ran ``signoff run`` on the three configurations without ``--record``, side by
side with four jobs each, while the own checks of the three databases and the views of all three ran. Beside it ran,
in the project's own build folder and reading only that: a timing session on the metal-only database (17:54 to 17:56,
two threads, the after-route figures of runs/metal-only-grant-hold.rst) and ``make record THREADS=4`` (17:56 to 20:25,
three sign-off runs one after another, runs/spares-and-fixes.rst), which overlapped the frozen database's placement
and detailed route and the ECO's synthesis. Nothing else ran during the frozen synthesis. Then
``signoff run --release`` ran on the three configurations of that clone's build side by side, each with its own
``--out`` and five jobs.

Commit 89dd2b0 holds the flow, the ECO and metal-only stages, the hold swap of eco/hold_swaps.txt and the rows of
runs/signoff.csv of the release 1.2 build; the commits after it change only documents and run records.

The rebuild
-----------

The three databases came out bit for bit equal to the signed-off ones of runs/spares-and-fixes.rst and
runs/metal-only-grant-hold.rst (SHA-256, first digits; the GDS files differ only in the date fields of their library
and structure headers, and are equal with those blanked):

.. list-table::
   :header-rows: 1

   * - File
     - Release run and signed-off build
   * - frozen ``1_synth.v``
     - ``aa2e4f04``, first attempt
   * - frozen ``final.def``, ``final.v``
     - ``c8297354``, ``b3c918a0``
   * - ECO ``1_synth.v``, ``eco_plan.txt``
     - ``18fafd8c`` (first attempt), ``9496be1e``
   * - ECO ``final.def``, ``final.v``
     - ``32dcf7d6``, ``0dbabd05``
   * - metal-only ``1_synth.v``
     - ``fdedacec``, first attempt
   * - metal-only ``final.def``, ``final.v``
     - ``8fc10039``, ``30d946bc``

.. list-table:: Stage times at 8 threads
   :header-rows: 1

   * - Stage
     - Time (s)
     - Peak memory (GB)
   * - Frozen: synthesis
     - 195
     - 0.3
   * - Frozen: scan, floorplan, taps, power grid, placement, scan stitching with spares, repair, detailed placement
     - 347
     - 0.9
   * - Frozen: clock tree with its balancing and hold repair
     - 294
     - 1.8
   * - Frozen: global route with hold repair
     - 388
     - 2.6
   * - Frozen: detailed route
     - 5,130
     - 26.0
   * - Frozen: routed repair, finish (extraction), GDS
     - 690
     - 4.4
   * - ECO: synthesis of the patched copy, change finder
     - 491
     - 0.8
   * - ECO: patch and placement
     - 268
     - 3.0
   * - ECO: detailed route (one attempt, seven passes)
     - 4,412
     - 27.7
   * - ECO: extraction, repair with the listed hold swap, finish, GDS
     - 304
     - 3.5
   * - Metal-only: synthesis of the twice-patched copy
     - 185
     - 0.3
   * - Metal-only: edit
     - 259
     - 2.9
   * - Metal-only: route (first attempt stopped on DRT-1231 after 466 s, second 1,015 s)
     - 1,481
     - 9.8
   * - Metal-only: finish, timing before and after, GDS
     - 336
     - 3.3

Sign-off and own checks
-----------------------

The three ``signoff run`` commands of ``make signoff`` (no ``--record``) read::

    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS tgen: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    PASS  frozen       5 of 5 items passed, 268 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS tgen_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

    PASS  frozen       4 of 4 items passed, 240 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS tgen_meco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The record checks compared every figure with runs/signoff.csv and found each equal: frozen setup +16.8 ps at SS,
hold +7.0 ps at FF, 7,517.7 um2; ECO and metal-only setup +6.3 ps, hold +0.6 ps, 7,556.2 um2. The goals include
``cell_area_um2`` at most 7,650 um2 on all three.

The own checks in the same ``make signoff`` all pass:

.. list-table::
   :header-rows: 1

   * - Check
     - Frozen
     - ECO
     - Metal-only
   * - floorplan
     - starting utilization 51.92%, core aspect ratio 1.503, the spare clusters, core chains of 1,152 to 1,153
       flops
     - the same, core chains of 1,150 to 1,156 flops
     - the same as the ECO
   * - SLVT share
     - 5,842 of 51,134 cells, 11.42%
     - 6,032 of 51,490 cells, 11.71%
     - the same as the ECO
   * - clocks (register skew of ``clk``, SS / FF)
     - 83.5 / 61.8 ps
     - 82.8 / 61.7 ps
     - 82.8 / 61.7 ps
   * - scan shift
     - every chain shifts 300 or more pseudo-random bits with its length and polarity
     - the same
     - the same, the used spare flop on its chain
   * - reset-x (RTL)
     - no control output unknown after reset
     - the same, on the patched RTL
     - the same, on the twice-patched RTL

The views of the three databases (``make views``, ``make eco-views``, ``make meco-views``) were written and every
standalone SDC read back without a message (223 timed ports in the functional files of the frozen database, 231 in
the ECO's and the metal-only database's). The three LEF abstracts are byte for byte equal, the three pin-order files
equal apart from the header line that names their database, and each SS timing model is byte for byte the one
written in the development build.

Release runs
------------

All three read SIGNOFF PASS with the release bars (``report.json``: ``"release": true``, nothing in ``not_run``),
nothing pending, side by side from 22:48 UTC:

``signoff run signoff/tgen.toml --release -j 5`` (to 23:35)::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS tgen: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``signoff run signoff/tgen_eco.toml --release -j 5`` (to 23:30)::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  frozen       5 of 5 items passed, 298 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS tgen_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

``signoff run signoff/tgen_meco.toml --release -j 5`` (to 23:33)::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  frozen       4 of 4 items passed, 303 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS tgen_meco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Provenance of the figures
-------------------------

runs/signoff.csv was written by the three commands that ``make record`` runs, one configuration at a time: the
``tgen`` rows by ``signoff run signoff/tgen.toml --record`` at commit 3ed90c7 on the frozen database with spares
(runs/spares-and-fixes.rst); the ``tgen_eco`` rows at commit c5e2b20 on the ECO with the hold swap of eco/hold_swaps.txt;
the ``tgen_meco`` rows at commit 9026ab9 on the metal-only change (runs/metal-only-grant-hold.rst). ``make record``
at commit 9316bc2 ran all three again and left the file unchanged. The release run rebuilt the three databases bit
for bit from commit 89dd2b0, and its record checks found all 23, 24 and 24 figures equal.
