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

The lost-packet case's re-placement bound
----------------------------------------

A sweep of ``+test=cases`` over seeds 1 to 30 at both periods (60 runs, after the change above) failed the
lost-packet case's re-placement check on seeds 9, 11 and 12 at 1.176 ns and 3, 12, 15 and 23 at 1.0 ns, with and
without fast/rtl.patch, for example seed 9 at 1.176 ns: "lost flow 306: granted 21 cycles after its packet placed it
again" against the bench's bound of 12 + 2k cycles. The cause is in the bench. The case timed the new grant from the
flow's first received descriptor of any kind, but while a lost flow is held the bench also holds the grants to its
sender, and one of those may arrive first; a grant does not place a flow, only an accepted data packet does (section
Active set). In that run the held grant arrived at cycle 157200, the first data descriptor transferred at 157212,
the flow was placed at the end of its c5 (157217), picked at 157218, and its grant left on ``pe_tx_valid`` at 157221
after one cycle behind a data packet of the flow: 9 cycles from the placing packet, the specified 8 and one of
contention. In every failing run a grant came first and data 4 to 12 cycles later; counted from the data descriptor
the grants took 8 to 13 cycles.

fast/tb.patch now times the new grant from the flow's first accepted data descriptor after the hold (the model's
remaining count falls), keeps the bound of 12 + 2k, and fails a grant sooner than the 8-cycle grant latency after
that packet. All 60 runs pass. The bound of 12 + 2k is the bench's own allowance for contention at ``pe_tx``; the
specification gives only the grant latency of 8 cycles without contention (doc/verification_gaps.rst). The locked
bench of the 850 MHz levels still times from the first descriptor of either kind.

The grade's bench, coverage and mutants after this change (``signoff run signoff/tgen_fast.toml --only
bench,coverage,mutants`` at 2 threads): bench 12 of 12 runs (16 items), coverage 99.40% of lines (989 of 995) and
98.88% of branches (443 of 448), mutants 28 of 30 and 17 of 20 caught, the same five alive. Of those five, by
reading the RTL (no proof ran to the end at this size):

- the ``entry_age`` bit of entry 40 is read only by the idle removal's match, and an idle removal names a flow
  from the first 8 entries, which moves at most one place a cycle before the removal applies, so the bit is
  equivalent there;
- bank 0's window macro enable stuck at 1 changes only one write in the first reset cycle, which the flow's next
  open overwrites, and reads while c3 holds no valid descriptor, so it is equivalent at the pins;
- bank 2's ``rx_start_here`` stuck at 0 drops the completion-time write, so a reopened flow of bank 2 passes its
  reuse check against its old open time; the ``findings`` case's immediate reopen should catch it and does not, for
  a reason not yet found;
- the pacer's ``writeback_closing`` stuck at 0 would send data for a closed flow, which needs a flow to complete
  while its sender is in a burst with granted packets left; the bench avoids that case;
- ``c3_valid`` stuck at 1 in ``query_busy`` makes a refill skip a waiting flow whose id matches the last
  descriptor's, which shows only while the receive port is quiet with a full set of fully granted flows.

Checks for three survivors
--------------------------

The ``findings`` case missed bank 2's ``rx_start_here`` because its reopen never took place. It queued the first
open and then waited for the flow to complete, but the wait ended at once, since the model still showed the flow
closed from its earlier use (or never opened). The reopen was queued behind its own first open and dropped as an
open of an open flow, and ``closed_at`` was the earlier use's completion. fast/tb.patch now waits for the first open
to transfer and for the 16-cycle completion window before the reopen, so the reopen is immediate, and the model
fails the mutant's first data packet as sent before its open could take effect. The locked bench keeps the defect.

Three cases are added to ``+test=cases``, so the grade keeps twelve runs. ``reopen_long_use`` holds a flow of each
bank for half of a ``REUSE_DELAY`` of 3,000 cycles, reopens it at once after its completion and checks that
``trace_open_ready`` stays low until ``REUSE_DELAY`` after the completion, not after the first open. It kills bank
2's ``rx_start_here``, where the reopen is done 1,499 cycles after the completion (3,005 without the mutant).
``burst_completion`` delivers every packet of a 48-packet flow with a prefix of 48 while its sender has sent 4 of
them and ``pe_tx_ready`` is held low. Only the descriptor already in the ``pe_tx`` register may leave after the
completion, which the bench lets through when it was loaded before the completing descriptor transferred. It kills
the pacer's ``writeback_closing``, whose write-back sets ``ready`` and sends packets 5 onward of the closed flow.
``quiet_refill`` fills the 44 entries with held flows that have no prefix, makes a 100-packet flow wait with the
last two received descriptors, and writes ``IDLE_TIMEOUT`` 128. The waiting flow must be granted within
6 x (2 x 128 + 64) cycles, which allows one batch of K = 8 idle removals per two ticks. It was granted after 562 to
814 cycles over seeds 1 to 12, and never with ``c3_valid`` stuck at 1 in ``query_busy``. Its two packets go
straight to ``pe_rx``, because the held grants fill the 24 places that the network model scans.

``signoff run signoff/tgen_fast.toml --only lock,design,bench,coverage,mutants -j 2``: lock 3 of 3, design 14 of
14, bench 16 of 16 (12 runs, 27.1 s of simulation, 23.8 s before), coverage 99.40% of lines (989 of 995) and
98.88% of branches (443 of 448), unchanged, and mutants 28 of 30 caught in the first set and 20 of 20 in the
control logic's set (one more proved equivalent). The ``entry_age`` bit and bank 0's window macro enable survive,
equivalent by the reading above.

Open
----

- Two mutants of the first set survive (the ``entry_age`` bit of entry 40, bank 0's window macro enable stuck at
  1); they are equivalent at the pins by the reading above, which no proof has confirmed.
- The bound of 12 + 2k cycles is not derived in the specification, so it is not shown never to be too tight when
  a flow ahead takes several ``pe_tx`` slots.
- The locked bench keeps both timing flaws of the lost-packet cases and the ``findings`` reopen defect for the
  850 MHz levels.
- The bench's network model scans only the first 24 queued descriptors, so held descriptors at the front block
  those behind them; cases that hold many flows may stall or miss deliveries for that reason.
- ``quiet_refill`` takes the 44 entries from the specification, and checks ``STATUS`` for a full set.
- The seed sweeps ran on the plain build; the coverage build draws other trajectories from the same seeds.
