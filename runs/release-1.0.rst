Release 1.0
===========

What ran
--------

``make signoff THREADS=8`` in a fresh clone of commit fef3222 placed beside the locked limits, with an empty build
folder (a link to a new cache folder) and an empty home folder, started 2026-12-25 02:41:56 UTC. Nothing else ran on
the machine while its frozen and its ECO synthesis ran; between and after them, scratch syntheses, a CI dry run
and the synthesis of another clone ran beside its placement and routing. It removed the flow's
checkpoints, rebuilt the frozen database to GDS and the ECO on it, ran the whole ``signoff run`` on both
configurations without ``--record``, the own checks on both databases and the views of both. Then
``signoff run signoff/tgen.toml --release -j 8`` and ``signoff run signoff/tgen_eco.toml --release -j 8`` ran on
that clone's build, one after the other, each with its own ``--out``.

The rebuild
-----------

Both databases came out bit for bit equal to the signed-off ones (SHA-256, first digits):

.. list-table::
   :header-rows: 1

   * - File
     - Release run
     - Signed-off build
   * - frozen ``1_synth.v``
     - ``aa2e4f04``, first attempt
     - ``aa2e4f04``
   * - frozen ``final.def``
     - ``e00706fb``
     - ``e00706fb``
   * - frozen ``final.v``
     - ``dbd3ef43``
     - ``dbd3ef43``
   * - ECO ``1_synth.v``
     - ``18fafd8c``, first attempt
     - ``18fafd8c``
   * - ECO ``eco_plan.txt``
     - ``9496be1e``
     - ``9496be1e``
   * - ECO ``final.def``
     - ``46493c85``
     - ``46493c85``
   * - ECO ``final.v``
     - ``d2ab9174``
     - ``d2ab9174``

Commit fef3222 still synthesized with the parser's default threads (runs/synthesis-repeatability.rst); both
netlists were the pinned ones at the first attempt.

.. list-table:: Stage times at 8 threads
   :header-rows: 1

   * - Stage
     - Time (s)
     - Peak memory (GB)
   * - Frozen: synthesis
     - 143
     - 0.4
   * - Frozen: scan, floorplan, taps, power grid, placement, scan stitching, repair, detailed placement
     - 266
     - 0.9
   * - Frozen: clock tree with hold repair
     - 459
     - 1.7
   * - Frozen: global route
     - 308
     - 2.6
   * - Frozen: detailed route
     - 4,143
     - 26.5
   * - Frozen: routed repair, finish (extraction), GDS
     - 487
     - 4.5
   * - ECO: synthesis of the patched copy, change finder
     - 291
     - 0.8
   * - ECO: patch and placement
     - 178
     - 3.0
   * - ECO: detailed route (one attempt)
     - 3,851
     - 27.1
   * - ECO: extraction, repair, finish, GDS
     - 291
     - 3.5

Sign-off and own checks
-----------------------

``signoff run signoff/tgen.toml`` (no ``--record``)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS tgen: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``signoff run signoff/tgen_eco.toml`` (no ``--record``)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       5 of 5 items passed, 204 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS tgen_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Figures (the same as recorded in runs/signoff.csv, since the databases are the same files): frozen setup
+16.4 ps at SS, hold +3.8 ps at FF, 49,704 synthesized cells, cell area 7,810.4 um2, 83.49 mW; ECO setup
+6.4 ps, hold +0.7 ps, 49,971 synthesized cells, 7,842.0 um2, 83.80 mW.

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
     - 5,860 of 55,532 cells, 10.55%
     - 5,997 of 55,836 cells, 10.74%
   * - clocks (register skew of ``clk``, SS / FF)
     - 91.8 / 54.6 ps
     - 91.9 / 54.5 ps
   * - scan shift
     - every chain shifts 300 or more pseudo-random bits with its length and polarity
     - the same
   * - reset-x (RTL)
     - no control output unknown after reset
     - the same, on the patched RTL

The views of both databases (``make views``, ``make eco-views``): GDS, LEF abstract (244.512 x 164.160 um, 319
signal pins), netlist, SPEF and Liberty at SS and at FF each written in a session of its own corner, the standalone
SDC per mode and corner (each read back without the sign-off tool's files, with no message), and the pin order.
The two LEF abstracts are equal apart from their comment lines, and so are the two pin-order files (W 133, N 37,
S 149 pins). The run ended at 06:38:05 UTC with exit status 0, 236 minutes after it started. The ECO checks' inner
make, which names the ECO's folder as its build folder, warned that the ECO recipes of three targets override the
frozen recipes of the same names; the ECO recipes are the ones that apply, and that inner make rebuilt nothing.

Release runs
------------

Both read SIGNOFF PASS with the release bars (``report.json``: ``"release": true``), nothing pending:

``signoff run signoff/tgen.toml --release -j 8`` (06:18 to 06:40 UTC)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS tgen: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``signoff run signoff/tgen_eco.toml --release -j 8`` (06:40 to 06:59 UTC)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       5 of 5 items passed, 189 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS tgen_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The first of them overlapped the last own checks and the views of ``make signoff`` (both read the same finished
databases; neither writes what the other reads).

After the release
-----------------

Commits 6559484 and ca53018 change how synthesis runs (one parser thread, a fixed folder and environment;
runs/synthesis-repeatability.rst, section A repeatable synthesis) and the records; they change no RTL, constraint or
flow stage after synthesis. A fresh clone of 6559484 synthesized both pinned netlists at the first attempt, so every
later stage's inputs have the same content as in the release run; the databases were not rebuilt from that commit.

Provenance of the figures
-------------------------

The frozen database's recorded figures (runs/signoff.csv, rows ``tgen``) come from the whole
``signoff run signoff/tgen.toml --record`` at commit 943a042, on the database that ``make signoff`` rebuilt from a
clean clone (runs/signoff-clean-rebuild.rst). One ``make signoff`` from a fresh clone of commit 0e41953 rebuilt that
database bit for bit, and its record check found all 23 figures equal (runs/signoff-make.rst). The first release
run, of commit ef92e8f, rebuilt it bit for bit again, and its whole sign-off run found all 23 figures equal.

The ECO database was built by the ECO step of that first release run (scripts of commit ef92e8f, patched netlist
``18fafd8c``). The repair, finish and GDS steps then ran again with the one hold swap of eco/hold_swaps.txt (commit
6a72a81). Its recorded figures (runs/signoff.csv, rows ``tgen_eco``) come from the whole
``signoff run signoff/tgen_eco.toml --record`` on that database (runs/eco-prefix.rst, section Rebuild on the likelier
netlist), and ``make eco-checks`` and ``make eco-views`` ran on the same database.

The release run of commit fef3222 rebuilt both databases bit for bit and signed both off again with every recorded
figure equal. The 30 checks that passed on the ECO database include lock, frozen, equiv, rtl, slack at both corners
in both modes, drc, lvs and gatesim.
