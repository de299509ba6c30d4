==================
tgen design review
==================

The plan of the block was reviewed by reviewers independent of it, who worked
concrete cases through it, and the plan was corrected for rows 1 to 16 below.
Rows 17 to 19 are failing cases found in later work, by the model check and the
testbench, that changed the architecture. Rows 20 to 24 come from a second
review of the plan, and each was run as a directed test on the design as it
stood, in ``+test=cases``.

Rows 25 to 29 come from the review of the late change (the per-flow prefix),
which was given only the requirements and the two specifications with the
change written in, before the patch was written. It worked the change through
a prefix of 0 with direct placement, prefixes at and above the flow's size, two
flows with different prefixes in one bank, a reopen beside a held grant, a core
reset at each step of an open, and every writer and reader of the flow-size
word, and found no fault of function; its findings are in what the documents
stated. Each fix is in the late-change sections of the specification and the
interface specification, and each cover is a run of the patched bench on the
ECO's RTL.

Rows 30 to 34 come from the review of the plan for release 1.2 (spare cells
in the base, both databases rebuilt, and CONTROL bit 1 taken onto the ECO
database by metal only), read against the requirements, the release 1.1
records and flow, and the sign-off tool's notes. Its lesser points are taken
as well: the scan reorder step removes unloaded buffers, so it passes over
every spare cell by name, and ``make check-floorplan`` counts every planned
spare on each database; the spares are created after global placement and
before scan stitching; and the interface notes that bit 1 of ``CONTROL``,
which used to ignore writes, now holds grants.

Rows 35 to 39 come from the review of the plan for the 1 GHz grade
``tgen_fast``, read against the requirements, the released specification, RTL,
bench, constraints, flow and run records, and the sign-off tool's notes. Its
lesser points are taken as well:

* flat synthesis merges equal registers, so the broadcast's copies are marked
  keep, synthesis keeps them apart, and the netlist holds all 168 copy flops,
* the bench's clock defaults to 1.176 ns, so every run of the grade passes
  ``+period_ns=1.0``,
* the synthesis delay target and every ``set_max_delay`` bound follow the
  period, to meet the locked ``max_delay_ns`` of 1.0,
* the floorplan check's utilization bound leaves the synthesized scan netlist
  only about 420 um2 above that of ``tgen`` in the same outline, so the area
  goal of 8,100 um2 is a final area,
* the grant, completion and open latencies at the pins would change with added
  stages. The grade adds none, and the interface specification gives its
  figures in cycles and in time.

.. list-table:: Review findings
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Cover
   * - 1
     - A descriptor writes bank 1 back in the same cycle in which an open of a
       bank-1 flow is given bank 1, and one of the two accesses is lost.
     - serious
     - Descriptors are taken only in the first cycle of a slot, so receiver
       reads and write-backs fall in fixed cycles, and opens and refills use
       only the bank-cycles the receiver leaves.
     - ``+test=findings``, pipeline model (``make model``)
   * - 2
     - A 1,000-packet flow alone. Its offset rises to 1,000 while the grant for
       999 is being taken, the pending bit is cleared after the rise, and the
       flow never completes.
     - serious
     - Grant issue clears pending in the cycle it reads the offset, and a rise
       in that cycle sets it again.
     - ``+test=long_flow``, ``+test=directed`` (a second rise swept across
       the grant pick), protocol model (``make model``)
   * - 3
     - Refill reads a flow whose last packet is in the pipeline and inserts it
       after its completion, so a closed flow holds a first-K entry for good.
     - serious
     - Refill skips flows held by the receiver and drops its insert when the
       waiting bit was cleared since its read.
     - ``+test=findings``, pipeline model (``make model``)
   * - 4
     - With a prefix of 0 an open sets ``ready`` with nothing granted, and the
       flow is never sent or granted.
     - serious
     - An open sets ``ready`` only for an allowance above zero, and otherwise
       places the flow in the active set (row 22).
     - ``+test=findings``
   * - 5
     - A repeated grant is still in flight when its flow completes and the id
       is reopened, and it raises the new flow's allowance.
     - serious
     - Pending is set only on a rise. An open waits ``REUSE_DELAY`` cycles
       after the last completion or the core reset, and the packet engine's
       delay is bounded by ``REUSE_DELAY``.
     - ``+test=findings``, protocol model (``make model``)
   * - 6
     - An open of 16,777,215 bytes stores 65,536 packets as 0, and the flow
       blocks the active set or never sends.
     - serious
     - The largest flow is 16,776,960 bytes, a larger open is dropped and
       counted, and window arithmetic uses 17 bits.
     - ``+test=long_flow``, ``+test=errors``
   * - 7
     - Single-packet flows with ``trace_done_ready`` held low fill the
       completion queue while more completions are in the pipeline, and
       records are lost.
     - serious
     - ``pe_rx_ready`` stays low while the queue has fewer free entries than
       the descriptors that can still complete.
     - ``+test=findings``
   * - 8
     - A grant for a never-opened flow just after reset reads an unknown word
       and makes ``pe_tx_valid`` unknown, and an old grant after a core reset
       restarts sending for a closed flow.
     - serious
     - A received grant is checked against ``open`` and dropped and counted
       for a closed flow.
     - ``+test=findings``, ``+test=reset``
   * - 9
     - With ``trace_done_ready`` held high, a registered ready lets one record
       transfer twice.
     - serious
     - ``pe_tx_ready`` and ``trace_done_ready`` each reach only their own valid
       flop through one gate, and valid falls for a cycle after each transfer.
     - ``+test=backpressure``, ``+test=findings``
   * - 10
     - A ring write during a core reset of minimum length is applied just as
       the ring reports an error, and a retry completes on the old acknowledge.
     - serious
     - The core reset is synchronized into ``ring_clk``, and the ring node
       raises no request while it sees it and answers CORE_RESET.
     - ``+test=reset_sweep``, ``+test=reset``
   * - 11
     - One long flow with a grant back for each packet needs four
       grant-and-sent accesses a packet and sends at half rate.
     - serious
     - The pacer sends up to 16 packets from a burst register, merges grants
       for that flow into it and writes back once.
     - ``+test=long_flow``
   * - 12
     - The prefix is raised from 8 to 128 while a 100-packet flow is open, and
       92 of its packets are never sent.
     - serious
     - A prefix write while any flow is open is refused.
     - ``+test=findings``, ``+test=errors``
   * - 13
     - Measured from whole M9 straps the drop reads under 1%, hiding the
       spreading in M9, and the chip's drop adds to it.
     - serious
     - The drop is measured from feed points on the M9 straps at the bump
       pitch, and the block keeps 3% as its own share.
     - sign-off IR run
   * - 14
     - A long flow keeps its grant-and-sent bank busy with the pacer, and a
       guard slot does not free it for an open.
     - minor
     - The pacer reads only in the first cycle of a slot, and opens and
       write-backs write in the second. A send-side guard slot removes the
       received grant that blocks them.
     - ``+test=long_flow``, ``+test=directed`` (opens to a bank with a
       pacer write-back after nearly every packet)
   * - 15
     - The kit's macro models start unknown and combine each write with the
       old word.
     - minor
     - The project's own macro model stands behind each wrapper in its
       simulations.
     - every bench run
   * - 16
     - The outline was sized with the final cell area, so the starting
       utilization reads 48% to 51%.
     - minor
     - The outline is derived from the synthesized scan netlist with taps.
     - CI floorplan check
   * - 17
     - A repeated grant waits in grant issue or the TX arbiter behind a low
       ``pe_tx_ready`` while its flow completes. The flow id is reopened after
       ``REUSE_DELAY`` cycles, and the grant then leaves and raises the new
       flow's allowance beyond what its receiver granted.
     - serious
     - Grant issue cancels a held or just-picked grant when its flow completes.
       A grant in the ``pe_tx`` register at the end of the completion's cycle
       cannot be withdrawn, so every open waits while it is held and for
       ``REUSE_DELAY`` cycles after its transfer (row 24).
     - protocol model (``make model``), ``+test=findings`` (reopen at once after
       completion), ``+test=directed`` (a grant held behind a low
       ``pe_tx_ready`` across the completion and the reopen)
   * - 18
     - In the sustained workload the pacer's 16-packet bursts return as runs of
       one flow, whose reads and write-backs fill both cycles of its bank in
       every slot. An open to that bank waits 16 slots and takes a guard slot,
       and the workload reads 2.002 cycles for each descriptor against 2.
     - serious
     - A result that the next descriptor of the same flow takes by the bypass
       is not written back, and that descriptor writes it in its own c4.
     - ``+test=workload`` reads 2.000
   * - 19
     - A ``PREFIX`` write from 8 to 128 reaches the core after a 100-packet
       flow's open has written its allowance of 8 but before the flow is
       marked open. The write is accepted, the open takes its allowance from one
       prefix and the receiver judges the flow by the other, and packets of
       the flow are never sent.
     - serious
     - ``open_flow_count`` counts an open from its drop check, so the write is
       refused while an open is in progress.
     - ``+test=findings``, ``+test=errors`` (prefix writes refused with a flow
       open), ``+test=directed`` (the write swept across an open's drop check),
       ``+test=cases`` (the sweep in steps of one cycle)
   * - 20
     - K = 1 and the first entry's flow loses a packet. Its base stops at the
       gap, its offset stops rising and its pending bit stays clear. Only
       completion or eviction removes an entry, and its small key keeps it
       first, so no other flow is granted until a core reset. K such losses
       do the same for any K.
     - serious
     - An entry among the first K with no pending grant and no placement or
       grant for two ticks of ``IDLE_TIMEOUT`` leaves the set, without being
       marked waiting. Its next accepted packet places it again.
     - ``+test=cases`` (a withheld packet at K = 1 and K = 2, with the removal
       on and off)
   * - 21
     - An open of 0 bytes has an allowance of 0, is marked waiting, enters the
       set first with key 0 and is never granted or completed, and every later
       ``PREFIX`` write is refused.
     - serious
     - None needed. An open of 0 bytes was already dropped and counted in
       ``OPENS_DROPPED``, and it sets neither ``open`` nor ``waiting``.
     - ``+test=errors``, ``+test=cases`` (K = 1 and a prefix of 0 beside a
       granted flow)
   * - 22
     - With a prefix of 0 and K = 1, a full set of flows of 60,000 packets,
       and a one-packet flow opened. It is marked waiting, can send nothing,
       and refill inserts it only when an entry is free, so it waits more than
       120,000 cycles for a large flow to complete.
     - serious
     - An open with no allowance places its flow in the active set itself,
       with the normal compare and eviction, and the flow is marked waiting
       only when the set is full and its key is not below the last key.
     - ``+test=cases`` (the one-packet flow is granted within a bound of tens
       of cycles after its open)
   * - 23
     - A ``PREFIX`` write reaches the core in the cycle in which an open's
       drop check passes, so the open and the receiver could use different
       prefixes and the flow would hang.
     - serious
     - None needed. The write is applied at most in the cycle before the open
       is counted, and the open takes its allowance from ``PREFIX`` at its
       memory write, at least three cycles later, so both sides use the new
       value. Any later write is refused (row 19).
     - ``+test=cases`` (the write swept in steps of one cycle across the open)
   * - 24
     - A repeated grant waits in the ``pe_tx`` register behind a low
       ``pe_tx_ready`` while its flow completes, for longer than
       ``REUSE_DELAY``. The flow is reopened with a prefix of 8, the old grant
       then leaves and returns, and the new use sends up to 492 packets it was
       never granted, although the packet engine met a bound counted from the
       transfer.
     - serious
     - While the ``pe_tx`` register holds a grant of a flow that completed
       after it was loaded, and for ``REUSE_DELAY`` cycles after its transfer,
       every open waits. The engine's bound counts from the transfer, and
       ``pe_tx_ready`` may be low for any time.
     - ``+test=cases`` (the grant held past ``REUSE_DELAY`` across the
       completion and the reopen), ``+test=directed``
   * - 25
     - W = 64, an open of 100 packets with a prefix of 8. The interface said
       only that such a flow is kept in the active set, so a model that places
       it at the open sends a grant of 64 before any data, while the design
       places it at its first accepted packet with offset 65. The same gap
       held for the direct placement of a prefix of 0.
     - minor
     - The interface states both rules: a prefix of 0 places the flow at the
       open with key P and offset min(P, W); a prefix between 0 and P places it
       at each accepted packet with offset min(P, base + W).
     - ECO bench, ``+test=workload`` with prefixes drawn from 0 to 128 and
       ``+test=prefix``
   * - 26
     - With the ``PREFIX`` rule gone, an open that waits 4,096 cycles for the
       reuse delay already counts in ``STATUS`` open flows, which the interface
       did not say; a model from the interface reads 0.
     - minor
     - None in the design: the count from the drop check stays. The interface
       states it at ``STATUS``.
     - ECO bench, ``+test=prefix`` (``STATUS`` read while an open waits for
       the reuse delay)
   * - 27
     - An open with a prefix field of 200 for a flow that completed 20 cycles
       earlier: the interface let it either wait for the reuse delay and then
       drop, or drop at once.
     - minor
     - None in the design: every dropped open is dropped at its drop check,
       before the reuse check. The interface says so for every drop cause.
     - ECO bench, ``+test=prefix`` (a prefix of 200 within the reuse delay of
       its flow)
   * - 28
     - A command written for the frozen database carries zeros in bits 47:40,
       which the ECO database reads as a prefix of 0, and the stated open
       latency then cannot hold.
     - minor
     - The interface says that a zero field means no unscheduled packets, and
       the open latency is stated for a prefix of at least 1.
     - ECO bench, ``+test=latency`` with a prefix of at least 1
   * - 29
     - The bench's ``PREFIX`` sweep expects OK or REFUSED where the ECO
       database answers NO_REGISTER, no run held the new cases, and the added
       flops' scan chains were not stated.
     - minor
     - The specification lists the ECO bench's runs and states that added
       registers are stitched into the nearest chain.
     - ECO bench, ``+test=cases`` and ``+test=prefix``; ``make scan-shift`` on
       the ECO database
   * - 30
     - Grant issue clears the head entry's pending bit and age whenever the
       grant register can load. A hold that only stops the pick drops every
       grant due during the hold, and a flow whose granted packets have all
       arrived is later removed as idle without being marked waiting, so it
       stays open until a core reset. Gating the load instead sends the same
       grant every slot.
     - serious
     - The hold empties the first-K window, registered one cycle late as the
       overcommit window is, so no entry is picked, no pending bit or age is
       cleared and no entry is removed as idle. At most two grants leave after
       the bit takes effect.
     - ``make meco-model`` (the pick-only hold fails, the window hold passes);
       ``+test=drops,grant_hold`` (a hold longer than twice ``IDLE_TIMEOUT`` after
       every granted packet arrived, then every flow completes)
   * - 31
     - A spare used below its full function needs a constant. The ECO stage
       makes a tie cell for each constant, scan stitching deletes unused ties
       and the ECO stages remove and replace fill, and each change shows in the
       added or removed cells or the fill, which the locked ``base_layers``
       check rejects.
     - serious
     - Every spare cluster holds a tie-high and a tie-low cell that its
       spares' inputs share. The metal-only stage runs no filler removal or
       placement, legalization, resizing, repair, or tie creation or deletion,
       leaves unloaded ties and disconnected gates in place, and compares its
       cell table, fill included, with the start database.
     - the metal-only stage's cell-table compare; sign-off ``frozen`` with
       ``base_layers`` on the metal-only database
   * - 32
     - The ECO's patch endpoints fell 48.7 ps from the estimate to the routed
       slack. As one margin over the block it makes repair work on every frozen
       endpoint estimated below it, while the frozen database routes with
       margin and its block margin already added 122 cells.
     - minor
     - The derived margin is applied only at the capture pins of the patch's
       endpoints, and the block keeps its own margin. The area of the fix is
       tabled at the patch step before routing.
     - runs/eco-setup-margin.rst; sign-off of the ECO database
   * - 33
     - The release 1.1 ECO route rerouted 1,095 nets over the whole block,
       moving neighbours and clock trunks, and a metal-only stage can repair
       nothing that such a move breaks. The start database states no reserve
       for a spare gate and its wire.
     - serious
     - The metal-only stage routes only the changed nets and holds every other
       wire, and the slack of the paths that the change joins is read before
       the edit against a stated reserve.
     - the metal-only stage's report (nets rerouted, reserve);
       runs/metal-only-grant-hold.rst
   * - 34
     - A development rebuild of both databases, a second ECO route, the
       metal-only stage with three sign-offs and a release run of three
       databases do not fit one working session.
     - minor
     - The three databases are signed off and recorded first, and the release
       run of release 1.2 starts early in a session of its own.
     - runs/release-1.2.rst
   * - 35
     - The grade's detailed route runs beside the frozen or the ECO route. The
       routes of release 1.2 peaked at 26.0 GB (frozen) and at 27.7 and
       28.4 GB (ECO), so two need 54 to 57 GB on a 48 GB machine, and the
       release run is killed for lack of memory.
     - serious
     - Every detailed route of a whole database takes one lock, so the
       grade's route runs after the ECO route and may run beside the
       metal-only route (under 10 GB). The release run states its time, and
       the grade's part may run in a session of its own at the same commit.
       The stage rule of the detailed route and the ECO and metal-only
       route rules run under ``flock`` on one lock file (``ROUTE_LOCK``),
       and ``make signoff`` builds and signs off the grade after the three
       850 MHz databases.
     - the make flow and the release run record of the grade
   * - 36
     - With ``trace_done_ready`` low and 4 records queued, the queue still
       admits a descriptor. Were the receiver's reads one slot later, the
       descriptors in c1, c3, c5 and c7 and the admitted one could all
       complete, 5 pushes into the 4 free entries of the 8-entry queue, and a
       record would overwrite the oldest unsent one. Raising only the
       threshold lowers ``pe_rx_ready`` at 4 queued records, which the bench
       counts as guard slots and fails.
     - serious
     - Every cycle added between the ``pe_rx_ready`` decision and the push
       raises the completions in flight, and the queue's depth and room
       follow (for one slot, 9 entries with 5 in flight). The grade adds no
       such cycle, so the queue keeps 8 entries and a room of 4.
     - the bench case ``done_stall`` on the fast copy, with
       ``trace_done_ready`` held low while completions are in flight
   * - 37
     - An uncontended grant takes 8 cycles. Moving the receiver's accesses by
       a whole slot makes 10, and a compare split from the shift makes 11,
       which fails the bench and ``bench_max_grant_latency_cycles``.
     - serious
     - At most two cycles are added to the grant path in all, with an enable
       stage counted as two, and compare and shift stay in one cycle, with
       copies of the broadcast for its fanout. fast/rtl.patch adds none, and
       the grant latency stays 8 cycles.
     - ``+test=latency`` on the fast copy at ``+period_ns=1.0`` (8 cycles,
       bound 10), and ``bench_max_grant_latency_cycles`` in the grade's
       sign-off
   * - 38
     - The set holds keys 3, 7 and 9. A refill places key 5 in one cycle and
       the receiver places key 6 in the next, whose split compare sees the
       entries before the shift, so the set becomes 3, 6, 5, 7, 9. With a full
       set, an open's placement evicts the last entry, and a stale match then
       removes the flow that moved into it, which is never granted again.
     - serious
     - Compare and shift stay in one cycle. fast/rtl.patch registers only the
       broadcast's flow, key and offset, in four copies, and every entry
       compares and shifts in the cycle of its operation.
     - the pipeline model, which the fast copy carries unchanged
       (``make meco-model``), and the bench's checks of the grant order among
       the first K on the fast copy
   * - 39
     - The plan lowered the ``pe_*`` budget to 680 ps and the ``trace_*``
       budget to 470 ps on a guess about the chip at 1 GHz. The requirement
       fixes 765 and 530 ps, and with them only 200 ps stay inside on
       ``pe_*``, so a ``pe_tx_ready`` path through its gate (about 220 ps)
       would fail at the chip while sign-off passed.
     - serious
     - The grade's locked limits keep 765 ps on ``pe_*`` and 530 ps on
       ``trace_*``, and its constraints read the budgets from the 850 MHz
       files. The grade's clock tree step moves the south port registers to
       their pins, and the ``pe_tx_valid`` flop with its gate halfway between
       its two pins, 105 um apart, and brings every gate branch within 15 ps
       of the free registers. In the round 5 database, where that flop sat at
       its output pin, sign-off read -15.2 ps on the ``pe_tx_ready`` path.
       The hold buffers behind the input ports take the SLVT flavour, whose
       delay grows least from FF to SS, and the port registers are repaired
       to the port class's margin.
     - sign-off's port budgets on signoff/tgen_fast.toml: the round 7
       database passes with +0.9 ps at SS on a ``pe_rx_data`` input and
       +25.8 ps on ``pe_rx_ready`` (runs/fast-grade-database.rst, which also
       gives round 5's misses)
