1 GHz grade: bench, coverage and mutants
========================================

The grade's copy (``make fast-src``: rtl/ and tb/ with ``eco/*.patch``, ``eco/meco/*.patch`` and ``fast/*.patch``)
runs the twice-patched bench at ``+period_ns=1.0``. This record gives the bench case that the grade adds, a failure
of the coverage run and its cause, and the figures of ``make fast-test`` at commit c0211a8, run at 2 threads in a
clone of the project.

The completion-stall case
-------------------------

fast/tb.patch adds ``+test=done_stall``: ``trace_done_ready`` is held low while completions are in flight, and the
bench checks that no completion record is lost, that ``pe_rx_ready`` falls at the queue room that the specification
gives, and that every held record leaves once ``trace_done_ready`` rises. fast/design.patch runs it with the latency
case (``+test=latency,done_stall``), so that the grade keeps twelve bench runs. The case passes on the grade's copy
and fails on a copy whose completions in flight are set to 3 instead of 4 (one record late); the ``findings`` case
also fails that bad copy, so the new case is not the only one that would catch it.

A failure of the coverage run
-----------------------------

The first ``fast-test`` run failed in its coverage run of ``+test=cases`` (seed 1, ring clock phase 7.919 ns), with
every plain bench run passing:

.. code-block:: text

   BENCH FAIL cycle 211935: IDLE_TIMEOUT 0: flow 448 behind the lost flow 108 granted at cycle 205915

The cause is in the bench, not the design nor the instrumentation. Bisected on the same seed and phase:

.. list-table::
   :header-rows: 1

   * - Copy
     - Period
     - Result
   * - grade's copy, coverage build
     - 1.0 ns
     - fails, as above
   * - twice-patched copy without fast/rtl.patch, coverage build
     - 1.0 ns
     - fails at the same cycles
   * - twice-patched copy without fast/rtl.patch, coverage build
     - 1.176 ns
     - passes
   * - grade's copy, coverage build
     - 1.176 ns
     - passes, the same trajectory as the line above
   * - grade's copy, plain build
     - 1.0 ns
     - passes, on another trajectory

The lost-packet cases open the lost flow with a queued command and then wait while the model's ``first_rx`` of the
flow is unset. The model clears ``first_rx`` only when an open transfers, so a flow id that was used before still
shows its earlier value, the wait ends at once, and the flow behind is opened beside the lost one. Here flow 108 had
completed at cycle 125485; the network then delivered flow 448's first packet two cycles before flow 108's, the
design placed 448 in the empty set and granted it, and placed 108 ahead of it, which is the specified behaviour with
an overcommit of 1. Flow 448 then waited for the idle removal of 108. fast/rtl.patch changes no cycle: the
trajectories with and without it are equal at both periods. The plain and the coverage builds draw different
trajectories from one seed, because the model's step at the falling clock edge and the test thread both draw
``$urandom`` at that edge and the two builds order them differently.

fast/tb.patch now makes both lost-packet cases wait for their opens to transfer (``wait_opens``) before they read
``first_rx``, and fails a lost flow that is not received within 2,000 cycles of its open, where the wait could time
out silently before. No check is dropped or widened.

The same wait stands in the base bench (tb/), which is locked, so the 850 MHz, ECO and metal-only benches can meet
this failure on another trajectory; their sign-off runs pass on theirs.

Results
-------

``make fast-test`` after the change (17 minutes at 2 threads): lock 3 of 3, design 14 of 14, bench 16 of 16,
coverage 99.40% of lines and 98.88% of branches (bar 90%), mutants passed with 28 of 30 caught in the first set (bar 26) and
17 of 20 in the control logic's set (bar 14). These five survived: an ``entry_age`` bit stuck at 0 in the active set's
idle test, bank 0's window macro enable stuck at 1, bank 2's ``rx_start_here`` stuck at 0, the pacer's
``writeback_closing`` stuck at 0, and ``c3_valid`` stuck at 1 inside the receive pipeline's ``query_busy``. They are
open: none has a bench check yet that observes it.

Open
----

- With ``+seed=8`` at 1.176 ns the lost-packet case's re-placement check fails ("lost flow 53: granted 17 cycles
  after its packet placed it again", bound 12 + 2k), with and without fast/rtl.patch. Sign-off runs seed 1 only.
  The failure is not yet traced to the design or to the bench's bound.
- The five surviving mutants above.
