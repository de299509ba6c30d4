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

What the flow does about it
---------------------------

The ECO database is now the one built from the patched netlist ``18fafd8c`` (the release run's ECO step, the
likelier draw; runs/eco-prefix.rst, section Rebuild on the likelier netlist); the database built from
``e2ea3b4a`` is no longer the signed-off one. Make runs scripts/synth_pinned.sh around each synthesis: it
compares the netlist's SHA-256 with flow/synth.sha256 (frozen, ``aa2e4f04``) or eco/synth.sha256 (ECO,
``18fafd8c``), synthesizes again, up to ``SYNTH_ATTEMPTS`` = 12 times in all, until they match, and stops with an
error if none does, rather than build a database that the sign-off run's record and frozen checks would reject
hours later. tests/cases/synth_pinned_draws.sh (in ``make eco-test``) shows it stopping when no attempt matches,
on a pin file without a checksum and on a command that writes no netlist, and taking the second attempt's netlist
when that one matches. CI sets ``SYNTH_PIN=`` and takes the first netlist drawn, since its checks judge
constraints and placement, not one particular netlist.

This guards a rebuild; it does not make synthesis repeatable, and the draws above show that it can stop one: in
the copy of the project used to try it, under the load of a sign-off run, twenty attempts in a row drew the other
frozen netlist. Every build of the frozen database by make on an otherwise idle machine so far drew the recorded
netlist, which is why the release run starts with it. The settings tried (one worker thread, no address
randomization) gave no better draws under make and are not used. A repeatable synthesis would give other
netlists, so both databases would have to be rebuilt and signed off again; that is not done, and it is the open
item that decides whether a release run can rebuild these databases.
