Release 1.1
===========

What ran
--------

``make signoff THREADS=8`` in a fresh clone of commit 7c5b173 placed beside the locked limits, with an empty build
folder (a link to a new cache folder) and an empty home folder (``env -i`` with only ``HOME``, ``PATH``,
``FLOW_HOME``, ``TMPDIR``, ``TERM`` and ``LANG``), started 2026-12-25 22:57:48 UTC and ended 2026-12-26 02:06:49
UTC with exit status 0 (189 minutes). It removed the flow's checkpoints, rebuilt the frozen database to GDS and the
ECO on it, then ran ``signoff run`` on both configurations without ``--record``, side by side with five jobs each,
while the own checks of both databases and the views of both ran (commit 7ba034e). Nothing else ran on the
machine while its two syntheses ran; beside its placement and routing, read-only analyses of the project's own
build folder ran (the hold correlation tables of runs/hold-margins.rst, section Check on the release 1.1 database,
and ``make views`` there). Then ``signoff run signoff/tgen.toml --release -j 7`` and
``signoff run signoff/tgen_eco.toml --release -j 7`` ran on that clone's build side by side, each with its own
``--out``.

Commit 7c5b173 holds the flow and the ECO stages of the release 1.1 build (runs/scan-along-tree.rst), the
regenerated ``except`` list, the ECO rows of runs/signoff.csv and the side-by-side sign-off runs of ``make
signoff``; the commits after it change only documents and run records.

The rebuild
-----------

Both databases came out bit for bit equal to the signed-off ones of runs/scan-along-tree.rst (SHA-256, first
digits):

.. list-table::
   :header-rows: 1

   * - File
     - Release run
     - Signed-off build
   * - frozen ``1_synth.v``
     - ``aa2e4f04``, first attempt
     - ``aa2e4f04``
   * - frozen ``final.def``
     - ``0ce2a213``
     - ``0ce2a213``
   * - frozen ``final.v``
     - ``c655e1a0``
     - ``c655e1a0``
   * - ECO ``1_synth.v``
     - ``18fafd8c``, first attempt
     - ``18fafd8c``
   * - ECO ``eco_plan.txt``
     - ``9496be1e``
     - ``9496be1e``
   * - ECO ``final.def``
     - ``c8baeea5``
     - ``c8baeea5``
   * - ECO ``final.v``
     - ``b01c31f2``
     - ``b01c31f2``

.. list-table:: Stage times at 8 threads
   :header-rows: 1

   * - Stage
     - Time (s)
     - Peak memory (GB)
   * - Frozen: synthesis
     - 118
     - 0.3
   * - Frozen: scan, floorplan, taps, power grid, placement, scan stitching, repair, detailed placement
     - 209
     - 0.9
   * - Frozen: clock tree with hold repair and leaf reordering of the chains
     - 165
     - 1.7
   * - Frozen: global route with hold repair
     - 255
     - 2.6
   * - Frozen: detailed route
     - 3,530
     - 25.8
   * - Frozen: routed repair, finish (extraction), GDS
     - 403
     - 4.5
   * - ECO: synthesis of the patched copy, change finder
     - 270
     - 0.8
   * - ECO: patch and placement
     - 160
     - 2.9
   * - ECO: detailed route (one attempt)
     - 3,670
     - 26.7
   * - ECO: extraction, repair, finish, GDS
     - 286
     - 3.4

Sign-off and own checks
-----------------------

``signoff run signoff/tgen.toml`` (no ``--record``)::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS tgen: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``signoff run signoff/tgen_eco.toml`` (no ``--record``)::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  frozen       5 of 5 items passed, 245 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS tgen_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The record check compared every figure with runs/signoff.csv and found each equal: frozen setup +13.3 ps at SS,
hold +5.6 ps at FF, cell area 7,423.9 um2, 83.50 mW, wire length 418,434 um; ECO setup +2.6 ps, hold +4.1 ps,
7,458.8 um2, 83.81 mW, 428,303 um. The goals include ``cell_area_um2`` at most 7,550 um2 on both.

The own checks in the same ``make signoff``, frozen database then ECO database (``make eco-checks``), all pass:

.. list-table::
   :header-rows: 1

   * - Check
     - Frozen
     - ECO
   * - floorplan
     - starting utilization 51.92%, core aspect ratio 1.503
     - the same
   * - SLVT share
     - 5,887 of 50,246 cells, 11.72%
     - 6,036 of 50,589 cells, 11.93%
   * - clocks (register skew of ``clk``, SS / FF)
     - 112.5 / 72.2 ps
     - 112.6 / 72.4 ps
   * - scan shift
     - every chain shifts 300 or more pseudo-random bits with its length and polarity
     - the same (every ECO chain inverts)
   * - reset-x (RTL)
     - no control output unknown after reset
     - the same, on the patched RTL

The views of both databases (``make views``, ``make eco-views``) were written and every standalone SDC read back
without a message (223 timed ports in the functional files of the frozen database, 231 in the ECO's). The two LEF
abstracts are equal apart from their comment lines, and so are the two pin-order files (W 133, N 37, S 149 pins).
The frozen SS timing model is byte for byte the one that doc/integration.rst's figures come from.

Release runs
------------

Both read SIGNOFF PASS with the release bars (``report.json``: ``"release": true``), nothing pending:

``signoff run signoff/tgen.toml --release -j 7`` (02:06 to 02:34 UTC)::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS tgen: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``signoff run signoff/tgen_eco.toml --release -j 7`` (02:06 to 02:32 UTC)::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  frozen       5 of 5 items passed, 246 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS tgen_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Provenance of the figures
-------------------------

runs/signoff.csv was written by the two commands that ``make record`` runs, one configuration at a time, each on
the database that the change of release 1.1 had moved: the ``tgen`` rows by ``signoff run signoff/tgen.toml
--record`` at commit ff324cf, on the frozen database built with the chains along the clock tree, the hold margins
by class and the clock-spread swaps of the routed repair (commits 79b4cee and 006f207); the ``tgen_eco`` rows by
``signoff run signoff/tgen_eco.toml --record`` at commit 7c5b173, on the ECO taken again on that database with the
balanced stitching of commit 8451a71 (runs/scan-along-tree.rst). The release run rebuilt both databases bit for bit
from commit 7c5b173, and its record checks found all 23 and 24 figures equal.
