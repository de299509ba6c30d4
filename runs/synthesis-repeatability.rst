Synthesis repeatability
=======================

What was seen
-------------

The release run (``make signoff THREADS=8`` in a fresh clone of commit ef92e8f, started 2026-12-24 21:28 UTC)
rebuilt the frozen database bit for bit: its synthesized netlist and its final DEF have the same checksums as the
recorded build. Its ECO step did not: the patched RTL synthesized to a netlist other than the one the signed-off
ECO database was built from, with 49,971 standard cells against 50,191, and the change finder then planned 482
patch cells against 997 and 261 removed cells against 251. The signed-off ECO's ``[frozen]`` except list names the
251, so that database could not have passed.

The same synthesis was then run again, mostly outside make in scratch folders, with the same RTL files, the same
``flow/synth.tcl`` and the same tools (yosys 0.69 with its ABC), one to six runs at a time beside the release
run's detailed route. Netlists by the first digits of their SHA-256:

.. list-table:: Draws with the tool's defaults
   :header-rows: 1

   * - RTL
     - Netlist
     - Standard cells
     - Runs that wrote it
   * - frozen
     - ``aa2e4f04``, recorded
     - 49,704
     - the builds of five earlier checkouts (the recorded build and the clean-clone rebuild of
       runs/signoff-make.rst among them), the release run's at 21:28, and 2 of 14 runs this night
   * - frozen
     - ``af7923f0``
     - 50,107
     - 12 of 14 runs this night (one of them ``make synth`` in a fresh clone), and both earlier dry runs of CI
   * - patched
     - ``e2ea3b4a``
     - 50,191
     - the ECO build of commit c814f3b (the first signed-off ECO database), and 1 of 14 runs this night
   * - patched
     - ``18fafd8c``
     - 49,971
     - the release run's ECO step and 13 of 14 runs this night; also all 13 runs with ABC's files kept
       (``abc -nocleanup``) or ABC called through a wrapper that saved its input

Where it comes from
-------------------

Checked by writing RTLIL at points of the script and comparing the files:

- ``read_slang`` and ``hierarchy``: 6 of 6 runs identical.
- Up to the end of ``synth -flatten -run :fine``: 3 of 3 identical.
- Up to ``setundef -zero``, in one process: 3 of 3 different. The netlists differ in which of two equal nets keeps
  its name (an adder's internal net against the name the techmap gave it), and so in the order of the network
  handed to ABC: the captured ABC inputs (``input.blif``) of four frozen runs were of two kinds, two and two.
- The same passes replayed in separate processes from an RTLIL file of the first part, stage by stage (2 or 3
  runs a stage): identical at every stage.
- ABC alone on one captured input, ten times (four in one folder, six in fresh folders under /tmp): the same
  mapping every time.

So the difference arises inside the yosys process between ``synth -run fine:`` and ABC, and ABC then maps the
differently ordered network differently. The installed yosys runs parts of ``opt_clean`` on a pool of worker
threads, which fits a choice that changes with the machine's load, but one worker thread alone did not make it
repeatable, and the cause inside yosys was not found:

.. list-table:: Draws under other settings (scratch runs beside the release run's route)
   :header-rows: 1

   * - Setting
     - RTL
     - Recorded netlist
     - Other
   * - ``YOSYS_MAX_THREADS=1``
     - frozen
     - 1 of 2
     - 1
   * - ``setarch -R`` (no address randomization)
     - patched
     - 1 of 3 drew ``e2ea3b4a``
     - 2 drew ``18fafd8c``
   * - ``YOSYS_MAX_THREADS=1 setarch -R``
     - frozen
     - 3 of 4
     - 1
   * - ``YOSYS_MAX_THREADS=1 setarch -R``
     - patched
     - 4 of 4 drew ``18fafd8c``
     -
   * - ``YOSYS_MAX_THREADS=1 setarch -R``, ``make synth`` with twelve attempts in a copy of the project
     - frozen
     - 0 of 12
     - 12, all ``af7923f0``
   * - tool defaults, ``make synth`` with eight attempts in the same copy
     - frozen
     - 0 of 8
     - 8, all ``af7923f0``

A repeatable synthesis
----------------------

Run on 2026-12-25 from 02:47 UTC, in scratch folders beside the frozen route of a release run (eight threads), one
to six syntheses at a time, each with a copy of ``rtl/`` (frozen, or patched as ``make eco-src`` writes it) and of
``flow/synth.tcl``, from one shell:

.. list-table:: Draws by setting and working folder
   :header-rows: 1

   * - Setting
     - Runs
     - Result
   * - tool defaults, six folders ``/var/cache/sx/a`` to ``.../abcdef``, frozen, twice each
     - 12
     - five of the six folders drew the same netlist twice, one drew both; three folders drew ``aa2e4f04`` and
       three ``af7923f0`` in the first round
   * - empty environment (``env -i`` with PATH, FLOW_HOME and HOME), ``setarch -R``, ``YOSYS_MAX_THREADS=1``, the
       same six folders, twice each and once more
     - 13
     - five of six folders repeated their draw, one changed from ``af7923f0`` to ``aa2e4f04``; yosys ran with one
       thread throughout (``/proc/PID/task``)
   * - as above and ``read_slang --threads 1``, six folders ``/var/cache/sx/ta`` to ``.../tabcdef``, twice each
     - 12
     - every folder repeated its draw, 12 of 12; the three shortest paths drew ``aa2e4f04``, the three longest
       ``af7923f0``
   * - as above, folders made by ``mktemp -d`` with random names of one length (``/tmp/tgen-synth.XXXXXXXX``)
     - 6
     - frozen ``aa2e4f04`` 3 of 3; patched ``e2ea3b4a`` 3 of 3
   * - as above, random names of lengths 26 to 31 (``/tmp/tgen-synth-a.XXXXXXXX`` and longer), frozen and patched
     - 12
     - frozen ``aa2e4f04`` at four lengths and ``af7923f0`` at two; patched ``e2ea3b4a`` at all six
   * - as above, random names of lengths 20 to 25 under /var/cache/sx, patched
     - 6
     - ``18fafd8c`` at four lengths, ``e2ea3b4a`` at two
   * - as above, fixed folder names
     - 10
     - patched ``18fafd8c`` in ``/tmp/tgen-synth-eco``, ``/tmp/tgen_synth-eco``, ``/tmp/tgen.synth-eco`` and
       ``/tmp/tgen-synthesis-eco``; frozen ``af7923f0`` in ``/tmp/tgen-synth-frozen`` (and with ``_`` or ``.``) and
       ``aa2e4f04`` in ``/tmp/tgen-synth-frozen-rtl``, ``/tmp/tgen-frozen-synthesis``,
       ``/tmp/tgen-synthesis-frozen`` and ``/tmp/tgen-synth-frozen-1``
   * - as above, one fixed folder each, five runs in a row, three chains side by side
     - 15
     - ``/tmp/tgen-synthesis-frozen``: ``aa2e4f04`` 5 of 5; ``/tmp/tgen-synthesis-eco``: ``18fafd8c`` 5 of 5;
       ``/tmp/tgen-synth-eco``: ``18fafd8c`` 5 of 5

Reading: the netlist follows the layout of the yosys process's heap. The front end's parser threads
(``read_slang`` parses on several threads by default) and address randomization make that layout change from run
to run; the environment and the working folder's path (its length, and its text through the file names the
front end keeps) shift it in a fixed way. With one parser thread, one worker thread, no address randomization and an
empty environment (61 runs, the last six rows), the folder decides the netlist: every folder run more than once
repeated its netlist (12 of 12 in six folders, 15 of 15 in three folders run five times each), and random names of
one length drew one netlist (3 of 3, twice). This fits a pass that picks between equal nets by their objects' order
in memory; the pass itself was not identified.

What the flow does about it
---------------------------

``flow/synth.tcl`` now reads the sources with ``read_slang --threads 1``, and scripts/synth_fixed.sh runs it in a
fixed folder under a fixed environment: it copies ``rtl/`` and the script into the folder, runs yosys there with
``env -i`` (PATH ``/usr/local/bin:/usr/bin:/bin``, FLOW_HOME, ``HOME=/tmp``, ``YOSYS_MAX_THREADS=1``) under
``setarch -R``, copies the netlist, the ABC constraints and the reports back and removes the folder; a lock on the
folder lets two builds on one machine take turns. The folders are ``/tmp/tgen-synthesis-frozen`` for the frozen RTL
and ``/tmp/tgen-synthesis-eco`` for the patched RTL (Makefile, ``SYNTH_WORK`` and ``ECO_SYNTH_WORK``). They were
chosen from the rows above because they draw the netlists that the two signed-off databases were built from: a
path is part of the recipe, as a seed would be, and another path may give another netlist. The databases are not
rebuilt by this change: the netlists are the same files.

scripts/synth_pinned.sh still compares each netlist with its pin, flow/synth.sha256 (frozen, ``aa2e4f04``) or
eco/synth.sha256 (ECO, ``18fafd8c``), and stops the build if they differ, rather than build a database that
sign-off's record and frozen checks would reject hours later; ``SYNTH_ATTEMPTS`` is 3, which only helps if the
environment stops being fixed. tests/cases/synth_pinned_draws.sh shows the pin check stopping on bad input, and
tests/cases/synth_fixed_inputs.sh (both in ``make eco-test``) shows scripts/synth_fixed.sh stopping on a relative
folder, missing sources or script, an unset FLOW_HOME, a failing yosys and a run without a netlist, and repeating a
small design's netlist. CI sets ``SYNTH_PIN=``: its checks judge constraints and placement, and its machine's
tools and paths may differ.

Through make (``make synth eco-synth`` in a copy of the project's working tree under /var/cache/sx/proj, the
netlists deleted before each run, beside the same route): 3 of 3 runs wrote ``aa2e4f04`` and ``18fafd8c``, each
on its first attempt. A fresh clone of commit 6559484 with an empty home folder (``make synth eco-synth``, 04:25
UTC, beside the ECO route of a release run and a CI dry run) wrote both on its first attempt.

Limits: the draw rests on the installed yosys, its libraries and the kernel; another machine image may draw other
netlists in the same folders, and the pin check then stops the build. The runs above were made on one machine,
under the load of one eight-thread route; they are evidence of repeatability, not a proof.
