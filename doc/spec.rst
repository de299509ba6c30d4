========================
tgen block specification
========================

Design
======

tgen is the transport emulation engine of the network test appliance. It
emulates both ends of a receiver-driven RDMA transport for up to 1,024
concurrent message flows on one 800 Gb/s test port. A trace replay unit opens
flows over the west edge and collects a completion record for each finished
flow. Emulated senders transmit an unscheduled prefix of each message and then
only granted packets. The emulated receiver keeps the flows that still need
grants in a sorted active set and grants to the flows with the fewest remaining
packets, up to a configured overcommit degree K. The packet engine of the chip
carries each transmit descriptor back to the block as a received descriptor,
so one instance closes the transport loop by itself.

The block is one flat hard block in ASAP7 at 850 MHz with about 50,000 cells
and 16 SRAM macros. The chip places four instances, one for each test port, and
chains their register rings. The ports, descriptor formats and registers are
specified in the interface specification, and the chip team's obligations in the
integration notes. This document gives the design behind them. A speed grade
at 1 GHz, ``tgen_fast``, has the function, outline and pins of the metal-only
database and is given in `Speed grade tgen_fast`_.

The block has five units:

* the receiver update pipeline, which applies each received data descriptor to
  its flow's remaining count and receive window,
* the active set, a sorted list of ``ACTIVE_ENTRIES`` flows held in flops,
* grant issue, which sends a grant to the first pending entry among the first K,
* the sender pacer, which sends the granted and unsent packets of ready flows,
* open and completion logic, which starts flows and timestamps finished ones.

A register ring on its own clock reaches the configuration registers and the
error counters.

Time is counted in two-cycle slots. The block accepts at most one received
descriptor and emits at most one transmit descriptor in each slot, which is
enough for an 800 Gb/s port at 256-byte packets (see `Memory schedule`_).

Flow state and memories
=======================

Flow ``f`` (10 bits) lives in bank ``f[1:0]``, word ``f[9:2]``, of four
memories. Each memory has four banks, one macro each, so that unrelated flows
can use a memory in the same cycle. Each macro sits behind a wrapper with the
ports ``clk``, ``enable``, ``write``, ``address``, ``write_data`` and
``read_data``.

.. list-table:: Memories
   :header-rows: 1
   :widths: 20 25 55

   * - Memory
     - Macros
     - Use
   * - Flow size
     - 4 x ``fakeram_256x64``
     - remaining packets, total bytes and window base of the receiving end
   * - Receive window
     - 4 x ``fakeram_256x128``
     - one bit for each of the 128 packets from the window base
   * - Grant and sent
     - 4 x ``fakeram_256x64``
     - granted and sent packets and total bytes of the sending end
   * - Start time
     - 4 x ``fakeram7_256x32``
     - timestamp of the open, then of the completion

.. list-table:: Flow-size word
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - 15:0
     - remaining packets
   * - 39:16
     - total bytes
   * - 55:40
     - window base (number of the first packet not yet received in order)
   * - 63:56
     - spare, written as zero

.. list-table:: Grant-and-sent word
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - 15:0
     - granted packets (the sender may send packets numbered below this)
   * - 31:16
     - sent packets
   * - 55:32
     - total bytes
   * - 63:56
     - spare, written as zero

The receive-window word holds bit i set when packet (base + i) has arrived. The
start-time word holds the timestamp of the cycle in which the flow's open
command transferred, and after completion the timestamp of the completing
descriptor's transfer.

A packet carries 256 bytes, and the last packet of a message carries the
remainder. A flow of B bytes has P = ceil(B / 256) packets. The largest flow is
16,776,960 bytes, which is 65,535 packets, so a packet count fits 16 bits.
Window arithmetic such as base + 128 is done in 17 bits.

Three 1,024-bit flop vectors sit beside the memories. ``open`` marks an open
flow. ``waiting`` marks an open flow that needs grants and is not in the active
set. ``ready`` marks a flow whose granted packets exceed its sent packets. A core
reset clears the vectors and never the memories, so every flow is closed after a
reset, and no memory word of a closed flow is used.

The project's simulations use a model of each macro written for the project.
A write replaces the word, the read data appears after the clock edge and is the
old word on a write, and the output holds while the macro is not enabled. The
kit's models start unknown and combine each write with the old word, which does
not describe the macro that is placed.

The spare byte of the flow-size word is reserved for a per-flow unscheduled
prefix, which will be read in the same access as the remaining and total counts.
The ECO database stores it there (see `Late change: per-flow prefix`_).

Memory schedule
===============

Each macro can be accessed once in each cycle, so it has two access cycles, or
bank-cycles, in each slot. The receiver takes a descriptor only in the first
cycle of a slot (``slot_first`` = 1). It reads the flow-size, window and
start-time words of the descriptor's bank at the edge that ends the next cycle,
and it writes the flow-size and window words back three cycles after the read,
with the start-time word when the flow completes. A write-back that the next
descriptor of the same flow makes for it is skipped (see `Bypass`_). Receiver reads therefore
always fall in the second cycle of a slot and write-backs in the first, and a
slot can hold the read of one bank and the write-back of another. Of the eight
bank-cycles that each memory offers in a slot, the receiver uses at most two.

Flow opens, active-set refills and the start-time initialization use only the
bank-cycles that the receiver leaves. A bank is busy for them in a cycle in
which the receiver has a data descriptor of that bank in c1, whether its flow is
open or not, or a write-back in c4. An open reads one start-time word and
writes one word in each of the three receive memories. A refill reads one
flow-size word. An open's write goes ahead of a refill's read on the flow-size
macro. The start-time initialization owns all four start-time macros for the
256 cycles after a core reset. The receiver touches no memory for a descriptor
whose flow is closed.

The grant-and-sent memory follows the same pattern. A received grant is read at
the end of its c1, a cycle with ``slot_first`` = 0, and written back at the end
of its c4. A grant whose c1 meets a grant of the same flow in c3 neither reads
the word nor lets that grant write it: it takes the word through the bypass in
c2 and carries the write on, so a run of grants of one flow in consecutive
slots reads its bank once and writes it once. The pacer reads a flow's word
only in cycles with ``slot_first`` = 1, at the start of a burst. The pacer's
write-back at the end of a burst and the open's write use cycles with
``slot_first`` = 0 in a bank that the received grant's read does not use. When
both wait, the write-back goes first if the next cycle with ``slot_first`` = 1
may not take it (the picker's candidate is of its bank or is being chosen, a
received grant is in c3, or one of its flow is in c1) and the open has not
waited 16 slots; otherwise they take turns. A write-back can also use a cycle with
``slot_first`` = 1 in which no received grant writes the memory or sets
``ready``, the picker's candidate is of another bank, and no received grant in
c2 or c4 uses the write-back's burst entry. Of several entries that wait to
write back, the lowest goes first, and an entry once chosen stays chosen until
it has written, so that the order of an open and a write-back, decided in a
cycle with ``slot_first`` = 0, holds for the entry that may write in the next
cycle with ``slot_first`` = 1.

An access that cannot find a free bank-cycle is counted in slots. The receive
side keeps one count for its waiting open and one for its waiting refill. Each
count advances in every cycle with ``slot_first`` = 0 in which the access is
blocked by the receiver, and it is cleared when the access goes ahead. When a
count stands at 15 and its access is still blocked, ``pe_rx_ready`` is low for
the next slot, which is a guard slot, and both counts are cleared, so one guard
slot serves the open and the refill together. An open can need two guard slots,
one for its start-time read and one for its write. The send side counts the
waits of its open write and of the pacer's write-back in the same way, up to 16
slots, and then raises ``send_guard``, which holds ``pe_rx_ready`` low for the
next slot. No received grant is read in that slot, so the waiting write goes
ahead, and a starved open goes before a starved write-back. The receive side
tells the send side of every guard slot, whichever side asked for it
(``guard_slot``), and every count on both sides is cleared in the guard slot, so
no count advances in it.

The worst-case acceptance rate follows from the guard. After a guard slot, a
receive-side count stands at 15 no earlier than in the 16th slot and a send-side
count reaches 16 no earlier than in the 17th, so the next guard slot comes at
least 17 slots later. At least 16 descriptors can therefore be accepted in any
34 cycles, which is one descriptor every 34 / 16 = 2.125 cycles. A full
800 Gb/s port with 256-byte packets carries 800e9 / (256 x 8) = 390.6 million
packets a second, which at 850 MHz is one packet every 850 / 390.6 = 2.18
cycles. The block therefore keeps up with a full port under the guard of both
sides, with about 2% to spare. In the sustained workload no guard slot is needed
and the block accepts one descriptor every two cycles.

Receiver update pipeline
========================

Normal operation
----------------

A data descriptor for packet p of flow f is applied as follows. The descriptor
is dropped when f is closed, when p is not below P, or when p is not below
base + 128. It is a duplicate, and changes nothing, when p is below the base or
its window bit (p - base) is already set. Otherwise its bit is set and the
remaining count falls by one. The run of consecutive set bits from bit 0 is
counted, the window shifts down by that run and the base advances by the same
count. The next grant offset is min(P, base + W), where W is the grant window.

When the remaining count reaches zero, the flow completes (see `Open,
completion and reuse delay`_). Otherwise, when P exceeds the unscheduled prefix
U, the flow is placed in the active set with the remaining count as its key and
the new offset. A flow with P at most U needs no grants and never enters the
active set.

A received grant is checked against ``open`` in cycle 1 and passed to the send
side, which applies it to the grant-and-sent word (see `Sender pacer and TX
arbiter`_).

Cycle table
-----------

Cycles are numbered from the transfer of the descriptor on ``pe_rx``.

.. list-table:: Receiver update pipeline
   :header-rows: 1
   :widths: 10 15 75

   * - Cycle
     - ``slot_first``
     - Work
   * - c0
     - 1
     - descriptor transfers, and its flow, packet number and transfer time are
       captured at the south pins
   * - c1
     - 0
     - ``open`` lookup, bank enable and address at the flow-size, window and
       start-time macros, read at the edge that ends the cycle, bypass decided
   * - c2
     - 1
     - bank multiplexer into the c3 registers, P from the total bytes, bypass
       data in place of the macro data, ``rx_grant_open`` and the dropped-grant
       event registered
   * - c3
     - 0
     - distance p - base, range checks, one-hot position, bit-set test, window
       or'ed with the position, count of trailing ones
   * - c4
     - 1
     - window shift, base and remaining update, grant offset, completion,
       elapsed time, write-back at the edge that ends the cycle, ``open``
       cleared on completion, active-set operation registered
   * - c5
     - 0
     - active-set operation applied at the edge that ends the cycle,
       ``done_valid`` to the send side, counter events, completion record
       pushed into the queue
   * - c6
     - 1
     - grant issue picks the entry
   * - c7
     - 0
     - TX arbiter loads the ``pe_tx`` output register
   * - c8
     - 1
     - ``pe_tx_valid`` is high with the grant

The grant leaves 8 cycles after its descriptor, against the limit of 10 cycles.

The ``open`` lookup is a 1,024-to-1 multiplexer shared by the receiver, which
uses it in cycles with ``slot_first`` = 0, and the open's drop check, which uses
it in cycles with ``slot_first`` = 1. Bit 0 of a stored window is always clear,
so only a packet at the base starts a run, and the run is one more than the
count of trailing ones of window bits 127 to 1, counted by a tree of seven
levels. The completion time is the transfer time carried from the capture
register, and the elapsed time is computed in c4. The start-time word is
written only on completion.

Bypass
------

Two descriptors of one flow can arrive two cycles apart. The second reads its
words at the end of its c1, which is one cycle before the first writes its
result back at the end of its c4. When c3 holds a descriptor of the same flow as
the one in c5, c3 therefore takes the result registered at the end of c4 in
place of the macro data. The selection is made in c2, where the previous
descriptor's c4 result replaces the read data on its way into the c3 registers.
This is the only bypass, and it needs no stall. A descriptor four or more cycles
behind reads the written word.

Only accepted descriptors write back, with one exception. A result that the next
descriptor of the same flow takes by the bypass is not written. That next
descriptor carries it and writes it back in its own c4, even when it is a
duplicate or is dropped. A completing descriptor always writes. The skip keeps
a streaming flow from holding both cycles of its bank. The pacer's bursts of 16
packets come back as runs of descriptors of one flow, and without the skip their
reads and write-backs filled every bank-cycle of that bank, so an open of
another flow in the bank waited 16 slots and took a guard slot. The sustained
workload then read 2.002 cycles for each descriptor, and with the skip it reads
2.000.

The other reader of the flow-size word, the refill, skips a flow that the
receiver holds between its read and its write-back. The send side uses the same
bypass for two received grants of one flow two cycles apart.

Open, completion and reuse delay
================================

An open command is dropped and counted when its flow is already open, or when
its total is 0 bytes or above 16,776,960 bytes. Otherwise the open waits until
(now - start-time word) mod 2^32 is at least ``REUSE_DELAY``, with
``trace_open_ready`` low meanwhile. The start-time word holds the last
completion time of the flow, or zero after a core reset, so no descriptor of an
earlier use of the flow id can still arrive once the open proceeds. The open
then writes the flow-size word with the remaining count P, the total bytes and
base 0, clears the window, writes the open time into the start-time word, and
asks the send side to write the grant-and-sent word. It sets ``open``, and when
the allowance min(P, U) is zero it places the flow in the active set itself (see
`Active set`_). The open is finished when all of this is done.

The open command is taken into a single capture register. ``trace_open_ready``
is high when ``CONTROL.enable`` is 1, the start-time initialization is not
running and the open's state machine will be idle in the next cycle. One open is
in flight at a time and takes at least about 10 cycles. The drop check reads
``open`` in a cycle with ``slot_first`` = 1. An open that passes it is counted
in ``open_flow_count`` from that check until its flow completes, so that a
``PREFIX`` write is refused while an open is in progress. The start-time word is
read in any free bank-cycle, and the reuse comparison is registered, which adds
one cycle. The flow-size, window and start-time words are then written in one
cycle in which their bank is free and the receiver writes no bank, because the
four banks share one set of write data. The allowance min(P, U) is taken from
``PREFIX`` at this write. ``open_request_valid`` to the send side stays high
until the send side reports the grant-and-sent word written. ``open`` is set in
a cycle with ``slot_first`` = 0. A flow with no allowance is placed in the same
cycle with key P and offset min(P, W), in the operation slot of the refill, and
the open waits one slot when the refill uses it.

Completion clears ``open`` and ``waiting``, tells the send side to clear
``ready``, removes the flow from the active set, writes the completion time into
the start-time word, and queues a completion record. The elapsed time in the
record is the completion time less the open time read with the flow's other
words, modulo 2^32.

The completion queue is never allowed to overflow, because the pipeline cannot
stall after c0. A completing descriptor pushes its record into the queue at the
end of its c5. ``pe_rx_ready`` for a slot is a flop loaded in the cycle with
``slot_first`` = 0 before the slot. At that decision the descriptors in c1, c3
and c5 can still push a record, and the slot itself can admit a fourth, so
``pe_rx_ready`` is raised only when the queue has at least 4 free entries. The
queue holds 8 records of 58 bits, with a separate output register that drives
``trace_done_data``. While ``trace_done_ready`` is high, a record leaves in each slot, which is the
highest rate at which flows can complete, so the queue holds ``pe_rx_ready``
low only after ``trace_done_ready`` has been low.

After a core reset the block writes time zero into every start-time word. All
four banks are written in parallel, so this takes 256 cycles, and
``trace_open_ready`` is low meanwhile. The timestamp restarts at zero, so
descriptors from before the reset are covered by the same reuse rule as
descriptors of a completed flow.

A grant that is already in the ``pe_tx`` register when its flow completes cannot
be withdrawn, because valid holds until the transfer, and ``pe_tx_ready`` can
stay low for any time. While the register holds such a grant, and for
``REUSE_DELAY`` cycles after it transfers, every open waits at its reuse check.
The grant therefore returns, and is dropped as a grant for a closed flow, before
the flow id can be opened again, as long as the packet engine delivers each
descriptor within ``REUSE_DELAY`` - 16 cycles of its transfer.

The transport does no loss recovery. A lost descriptor leaves its flow open
until the next core reset, and its entry leaves the active set once it has been
idle (see `Idle entries`_), so that the flows behind it are granted.

Active set
==========

Each entry holds a valid bit, the key (remaining packets, 16 bits), the flow id
(10 bits), the grant offset (16 bits) and a pending bit, 44 bits in all. Entries
are kept in ascending key order, and an entry with an equal key stays ahead of
the one being placed. One operation is performed in each cycle. The key and flow
id are broadcast to all entries, and each entry compares and shifts by one place
where needed.

.. list-table:: Active-set operations
   :header-rows: 1
   :widths: 15 85

   * - Operation
     - Effect
   * - PLACE, flow present
     - The entry is removed and the flow is placed by its new key. Pending
       becomes the old pending bit or'ed with (new offset > old offset).
   * - PLACE, flow absent
     - The flow is inserted with pending set. When the set is full and the key
       is below the last key, the last entry is evicted and its flow reported
       waiting. Otherwise a full set is unchanged and the new flow is reported
       waiting.
   * - REMOVE
     - The entry that holds the flow is removed. Nothing happens when no entry
       holds it.
   * - REMOVE, idle
     - As REMOVE, but only when the entry is still idle (see `Idle entries`_).

The receiver's operations fall in cycles with ``slot_first`` = 0 (its c5). The
cycles with ``slot_first`` = 1 take a refill's PLACE, else an open's PLACE of a
flow with no allowance, else an idle removal, so the receiver meets none of
them.

Refill takes the next flow from ``waiting`` round-robin, skips a flow that the
receiver holds between its read and its write-back, and proceeds only while the
set has a free entry. It reads the flow-size word in a free bank-cycle and
places the flow with the remaining count as key and offset min(P, base + W). It
drops the placement when the flow's waiting bit has been cleared since the
read.

The refill pointer stands one past the last flow issued or skipped, and a group
of 32 flows with no waiting flow moves it on to the next group. A flow in c1 to
c4 of the receiver is skipped. The candidate is held while its bank is busy,
while the set is full or while a refill is in flight, and one refill is in
flight at a time. The PLACE is registered at the end of the first cycle with
``slot_first`` = 0 that is at least two cycles after the read, so that it is
applied in a cycle with ``slot_first`` = 1. It is dropped when any operation for
the flow was presented since the read, including in that cycle.

Any operation presented for a flow clears its waiting bit, so a completion
clears it with its REMOVE in c5. The bit is set by a report of a waiting flow
from the active set, and a clear in the same cycle wins. The
``open`` bit of a flow is cleared at the end of c4 of its completing descriptor
and set by an open in a cycle with ``slot_first`` = 0.

Refill does not pick the smallest waiting flow, so the grant order beyond
``ACTIVE_ENTRIES`` flows is approximate.

An open with no allowance places its flow directly instead of marking it
waiting. A flow that can send nothing before its first grant would otherwise
wait for a free entry, which a set full of large flows gives only when one of
them completes, and with a prefix of 0 the smallest flow would then wait behind
the largest.

Idle entries
------------

An entry among the first K that has no pending grant waits for packets that were
granted earlier. When one of those packets is lost, nothing would ever move or
remove the entry, and K such entries would stop all granting. Each entry
therefore has an age in idle ticks, which come every ``IDLE_TIMEOUT`` cycles.
The age is cleared when the entry is placed and when grant issue picks it, rises
by one at each tick and stops at 2. An entry among the first K whose age is 2
and whose pending bit is clear is removed by a REMOVE in a free operation cycle,
which acts only when the entry is still idle when it is applied. The flow is not
marked waiting and stays open. Its next accepted packet places it again with
pending set, so it is granted again at its current offset.

An entry is therefore removed after between ``IDLE_TIMEOUT`` and
2 x ``IDLE_TIMEOUT`` cycles without a placement or a grant. ``IDLE_TIMEOUT``
must exceed the time from a grant to the arrival of its first packet, or a slow
flow leaves the set and returns with its next packet, which costs only a
repeated grant. A value of 0 stops the removal. The tick count runs from the core
reset and restarts at each tick, so after a write of ``IDLE_TIMEOUT`` the next
tick comes within the new value.

Grant issue
===========

Grant issue looks at the first K entries and picks the first one whose pending
bit is set. It clears that entry's pending bit in the cycle in which it reads
the offset, and a rise of the offset in that same cycle sets the bit again, so
the later offset is granted too. The clear is applied to the entry's position
before the operation of that cycle shifts the set, so it follows the flow. The
pick is loaded into the grant register, which the TX arbiter takes, and the next
pick can be loaded at the edge at which the register is taken.

The first-K window is registered from ``OVERCOMMIT``, so a change of K takes
effect one cycle after the register changes. This keeps the compare off the
pick path. In the metal-only database ``CONTROL`` bit 1 empties the window (see
`Metal-only change: grant hold`_).

When ``done_valid`` names a flow, grant issue cancels a grant of that flow that
waits in the grant register or is picked in that cycle, unless the TX arbiter
takes it into the ``pe_tx`` register at the end of that cycle. Without the
cancel, a grant repeated for a flow that completes could wait behind a held
``pe_tx_ready`` until after the flow id is reopened and raise the new flow's
allowance (see the model check, section Decisions and counterexamples). A grant
that is in the ``pe_tx`` register at the end of the cycle of the completion
cannot be withdrawn, and the integration notes bound its delivery.

The pending bit is set only when an entry's offset rises or the entry is
inserted, and it stays set while the entry is outside the first K. A flow that
moves into the first K therefore gets a grant only for an offset it has not yet
been granted. A refilled entry starts pending, which can repeat its last grant
once. The grant window and the prefix are at most 128 packets, so no grant and
no unscheduled packet lies beyond the receiver's window.

Sender pacer and TX arbiter
===========================

An open writes the grant-and-sent word with granted = min(P, U), sent = 0 and
the total bytes, and sets ``ready`` when the allowance is above zero. A received
grant for a closed flow is dropped and counted. A grant for an open flow raises
granted to min(g, P) and never lowers it. Only opens and grants of open flows
set ``ready``.

A received grant passes through four cycles on the send side.

.. list-table:: Received grant on the send side
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Work
   * - c1
     - read of the grant-and-sent word in this cycle with ``slot_first`` = 0,
       unless a grant of the same flow is in c3, which then writes nothing and
       hands its word on through the bypass
   * - c2
     - dropped when ``rx_grant_open`` is 0 or a completion of the flow is seen
       in c1 or c2, except that a grant that continues the one two cycles ahead
       goes on with that grant's word and raises nothing. The word is taken
       from the burst entry that holds the flow, from the grant two cycles
       ahead when it is of the same flow (the bypass), or from the macro.
   * - c3
     - granted is raised to max(granted, min(g, P)). A completion of the flow
       in c3 drops the grant. The target is the macro unless a burst entry
       holds the flow and is not written back in this cycle.
   * - c4
     - write at the end of c4 unless the next grant continues the run, and
       ``ready`` set one cycle later when granted exceeds sent, unless a
       completion clears ``ready`` for the flow in this cycle or the grant was
       dropped in c2. For a flow in a burst entry only the entry's granted
       count is updated.

The pacer has three burst entries. Each is idle, loading, queued, sending or
writing back. The pacer picks a ready flow only in a cycle with ``slot_first`` =
1, into the lowest free entry, which is one that is idle or writes back in the
pick's cycle, with at most one flow loaded ahead of the one being sent. The pick clears the flow's ``ready`` bit, and the word is read at the
end of the pick cycle. From a sending entry the pacer sends one data packet in
each slot, with packet number ``sent``, and adds one to ``sent``. The turn ends
when sent equals granted or 16 packets have been sent. When no other flow is
loading or queued at the end of a turn, the same entry starts a new turn for the
same flow without a write-back, so one long flow keeps every TX slot. When
another flow is loading or queued, the entry keeps its flow and queues it behind
the other one, without a write-back, if no flow waits in the ``ready`` vector or
the other one sends 3 packets or fewer in its turn. A loading flow counts as
such, because its count is not known yet, and the count is taken from the low 9
bits of granted and sent. A write-back and a new pick of the same flow take
about 8 cycles, which a shorter burst does not cover, so a flow can take one
more turn behind each such burst before the flows that wait in the ``ready``
vector. The ``ready`` vector is read for this through a register, one cycle
late. Otherwise the entry writes its word back in the first cycle that the
memory schedule leaves it (see `Memory schedule`_), and the write-back sets
``ready`` when granted exceeds sent and the flow is not closing. Because
the next burst is loaded into another entry while one is sending, the pacer
leaves no slot without a data packet between two bursts while a ready flow
waits. A flow that becomes ready reaches ``pe_tx`` only after the picker's three
stages, the pick and the load, so a slot in that time carries no data packet
unless another flow sends.

The picker is a round-robin over 32 groups of 32 flows, in three registered
stages: the group, its 32 ``ready`` bits, and the candidate, the flow after the
group's last pick. The candidate stays until it is picked or a completion
clears its ``ready`` bit, and the third stage then takes the next flow from the
second. While the candidate waits, the first two stages hold as long as the
second offers a flow besides the candidate, and search on while it offers none,
so that a flow made ready in a later group meanwhile is in the second stage by
the time of the pick. The group search starts after the group in the second
stage, so groups come up in round-robin order, and it passes over the
candidate's group while another group has a ready flow, since the candidate's
``ready`` bit stays in its group's summary until the pick clears it, and the candidate of the next
slot comes from another group whenever another group has a ready flow. The ``ready`` bits in the second stage take every later pick and
completion, a candidate of the group of the one ahead of it starts after that
flow, and the third stage passes over a flow whose ``ready`` bit a completion
clears in that cycle.

A pick must not read the bank that a received grant writes to the macro in the
pick's cycle (its c4), nor the flow of a received grant in c2. The third stage
registers whether its candidate meets either in the next cycle, and a blocked
candidate waits for a later slot. A grant for a flow that a burst entry holds
takes no bank unless that entry is the one that can write back in the grant's
c3, and a grant that the next grant of its flow continues takes none. Each ready flow is therefore picked within one round of the
groups that hold ready flows and of its own group's ready flows.

A grant-and-sent write of an open waits while a burst entry holds its flow or a
live received grant of the flow is in c3.

A completion clears the flow's ``ready`` bit in a cycle with ``slot_first`` = 0,
through one held register. It marks a burst entry that holds the flow as
closing, so the entry sends nothing more and its write-back sets no ``ready``,
and it drops a received grant of the flow from c1 to c3. A descriptor that is in
the ``pe_tx`` register at the end of the cycle of the completion can still
leave.

A data descriptor carries the packet number, the total bytes, and a length of
256 bytes for each packet but the last, which carries the remainder.

The TX arbiter loads the ``pe_tx`` register only while ``pe_tx_valid`` is 0, so
it sends at most one descriptor in each slot. ``pe_tx_valid`` is registered as
(``pe_tx_valid`` and not ``pe_tx_ready``) or load. When only a grant or only a
data packet waits, it is loaded. When both wait, the arbiter loads the kind
other than the one it loaded last. The take of the grant register is
combinational, so grant issue can load its next pick at the same edge. The
data register resets to zero.

Register ring
=============

The register ring passes bytes from ``ring_in_data`` to ``ring_out_data``
through registers on ``ring_clk``. A frame is seven bytes long and is addressed
by a hop count, so the four instances need no strap pins. Each node delays a
forwarded frame by exactly two cycles, decrements the hop count of a request,
and forwards a response unchanged. A request with hop count zero is taken by the
node, which performs the access in the core domain and then emits a response in
its place.

Each byte is registered at the node's input and again at its output, which
gives the two cycles. The node decides what to do with a frame from the hop
byte in its input register and from the response bit, which it reads from
``ring_in_data[7]`` while the command byte is still at the pins. The frame
rules that are seen at the ports are given in the interface specification.

The access crosses to ``clk`` by a four-phase request and acknowledge
handshake. The request level passes through a two-flop synchronizer in the core,
and the acknowledge level through one in the ring node. The address, write bit
and data are held while the request is high. The read data and status are
loaded as the acknowledge rises and are held until the next access, and no
reset clears them, because the ring node can still see an acknowledge that a
core reset has dropped and then loads them into its response. The ring node raises a request only when it
sees neither a core reset nor an acknowledge. While it sees a core reset, it
answers with status CORE_RESET and drops any request it holds.

The configuration registers and the error counters are in the core domain. A
write of the prefix while any flow is open or an open is in progress is
refused, because the sender and the receiver must use one prefix for a flow.
The ring carries one frame at a time. The synchronizers are
``u_core_reset_sync``, ``u_ring_reset_sync``, ``u_core_reset_ring_sync``,
``u_config.u_request_sync`` and ``u_ring_node.u_acknowledge_sync``, each with
the flops ``stage_first`` and ``stage_last``.

Late change: per-flow prefix
============================

The late change moves the unscheduled prefix from the ``PREFIX`` register to a
value of each flow. It is taken as an ECO on the frozen routed database, and the
result is the ECO database. This section applies to the ECO database only. The
rest of this specification describes the frozen database, and in the ECO
database this section replaces every statement on ``PREFIX`` and on the prefix
U. The interface specification gives the same change at the ports, in its
section Late change: per-flow prefix. The change was reviewed by working
concrete cases through it, and the review's findings 25 to 29 are in the design
review.

Open command
  Bits 47:40 of the flow-open command carry the flow's prefix U\ :sub:`f` in
  packets, 0 to 128. Bits 63:48 stay ignored. The capture register takes the
  field with the flow id and the total bytes. An open whose field is above 128
  is dropped and counted in ``OPENS_DROPPED`` at the drop check, as an open of
  0 bytes is, and sets neither ``open`` nor ``waiting``. A prefix above 128
  would let the sender transmit packets beyond the receiver's window of 128,
  which the receiver drops, and the flow would never complete.

Flow-size word
  The open writes U\ :sub:`f` into the spare byte, bits 63:56, of the flow-size
  word, in the same write as the remaining count P, the total bytes and base 0.
  The receiver reads the byte in the same access as the remaining count and the
  total bytes. Its write-back in c4 writes the byte back unchanged, so U\ :sub:`f`
  stays in the word from the open to the flow's completion. The frozen database
  writes the byte as zero in both writes. Like the total bytes, U\ :sub:`f` does
  not change while the flow is open, so c3 takes it from the word read even
  when the bypass replaces the remaining count, base and window.

Allowance
  The allowance of an open is min(P, U\ :sub:`f`), taken from the captured field
  when the open writes its words. The send side receives it as before on
  ``open_request_allowance`` and writes granted = min(P, U\ :sub:`f`) into the
  grant-and-sent word, so the sender pacer sends the prefix of each flow from its
  own value. An open with U\ :sub:`f` = 0 has no allowance and places its flow in
  the active set directly, as in the frozen database.

Needs grants
  In c4 the receiver decides that a flow needs grants when P is above the
  U\ :sub:`f` read from the flow's word (or taken by the bypass), in place of
  ``PREFIX``. A flow with P at most U\ :sub:`f` never enters the active set. The
  refill reads the flow-size word but not the prefix: only a flow that needed
  grants can be waiting.

``PREFIX`` register
  The register and the rule that refuses its writes while a flow is open or an
  open is in progress are removed. Address 0x03 becomes an unlisted address:
  a read or a write answers NO_REGISTER with data 0. The rule existed so that the
  sender and the receiver use one prefix for a flow; each flow now carries its
  own, which the open writes before it sets ``open`` and which nothing else
  writes while the flow is open. An open still counts in the open flows of
  ``STATUS`` from its drop check.

Reused flow id
  An open of a flow id that an earlier use had with another prefix writes the new
  U\ :sub:`f` with the other words, before it sets ``open``. No descriptor of the
  earlier use arrives after the reuse delay, and the allowance comes from the new
  open, so the new use runs on its own prefix alone.

Dropped opens and the open count
  An open dropped for its prefix is dropped at the drop check, before the reuse
  check, as every dropped open is, so it never waits for ``REUSE_DELAY`` or a
  held grant. ``open_flow_count`` still counts an open from its drop check to
  its completion; the interface states it at ``STATUS``.

Core reset in an open
  A core reset clears ``open`` and ``waiting`` and abandons an open in progress,
  as in the frozen database. A flow-size word that the open already wrote
  belongs to a closed flow and is not used; the next open of the flow writes it
  again. The captured field needs no reset.

Logic that changes
  The open control (capture of the field, the drop check, the allowance, the
  flow-size write data), the receiver pipeline's c3 and c4 registers of the
  prefix, its needs-grants compare and its write-back data, and the
  configuration block, which loses the register. All of it sits beside the
  flow-size macros. The send side and the pacer keep their logic, and their
  allowance now comes from the flow. Ports, pins, macros and the outline do not
  change: bits 47:40 of ``trace_open_data`` were an unread input of the frozen
  database. The added registers become scan flops stitched into the nearest
  chain, and the removed ``PREFIX`` flops leave theirs.

Verification of the ECO database
  The patched bench (frozen/tb.patch and the patches in eco/, applied in that
  order by ``make eco-src`` to a copy)
  keeps every run above. In ``+test=cases`` the ``PREFIX`` sweep across an open
  becomes a check that address 0x03 answers NO_REGISTER. Its reference model
  takes each flow's prefix from its open command. The sustained workload opens
  its flows with prefixes drawn from 0 to 128, and a run ``+test=prefix`` takes
  the review's cases: prefix fields of 128, 129 and 255, a prefix equal to P and
  one above it, two flows of one bank with different prefixes and descriptors two
  cycles apart, a reopen of a flow id with another prefix beside a held grant,
  and a core reset in each cycle of an open. The bench takes at most 12 runs,
  so the ECO bench runs ``+test=errors`` and ``+test=ring`` as one run,
  ``+test=errors,ring``, each from both resets. Its workload keeps 48 flows open
  with prefixes of 0 (one in ten), 128 (one in ten) or drawn from 16 to 128;
  with 32 flows and prefixes drawn evenly from 0 to 128, the transmit side read
  2.014 to 2.045 cycles per descriptor on 5 of 24 seeds, with no flow holding
  granted packets unsent, because too few flows had packets to send.

Metal-only change: grant hold
=============================

Bit 1 of ``CONTROL``, ``grant_hold``, stops grant issue while it is 1. The
appliance uses it to emulate a receiver that stops granting. The change is made
on the ECO database by metal alone, with spare cells of the base, and the
result is the metal-only database. This section applies to that database only,
which also carries the per-flow prefix. The interface specification gives the
same change at the ports, in its section Metal-only change: grant hold, and the
design review lists the findings of its review.

Register bit
  ``grant_hold`` is a flop in the configuration block, reset to 0 by the core
  reset and kept through a ring reset. A write of ``CONTROL`` loads bit 0 into
  ``enable`` and bit 1 into ``grant_hold`` in the same cycle, and a read returns
  both. The flop is clocked by the ungated ``clk`` and loaded only by a
  ``CONTROL`` write, because the spare flop that implements it sits on an
  ungated branch of the tree.

Empty window
  While ``grant_hold`` is 1, the first-K window register of grant issue loads
  zeros instead of the window given by ``OVERCOMMIT``. The window follows the
  bit one cycle late, as it follows ``OVERCOMMIT``, which keeps the bit off the
  pick path. With the window empty, no entry is a candidate, so grant issue
  picks nothing, loads nothing into the grant register, and clears no pending
  bit and no age. Idle removal looks at the same window and also stops. A grant
  due during the hold therefore stays pending in its entry, and its offset keeps
  rising with each accepted packet.

Rejected forms
  Grant issue clears the pending bit and the age of the first candidate whenever
  the grant register can load. A hold that only stopped the pick would still
  clear them, so every grant due during the hold would be lost. A flow whose
  granted packets had all arrived would then have no pending grant, would be
  removed as idle without being marked waiting, and would stay open until a
  core reset. A hold that stopped the grant register from loading would leave
  the register valid after the TX arbiter takes its grant, so the same grant
  would be sent in every slot. The pipeline model shows the first fault (see
  the model check, section Metal-only change: grant hold).

Grants that still leave
  Let E be the clock edge at which ``grant_hold`` becomes 1. A grant can still
  be in the ``pe_tx`` register or in the grant register at E, and grant issue
  can load one more pick at the next edge, because the window still shows K in
  the cycle after E. That pick loads only when the grant register is empty or is
  taken by the TX arbiter in that cycle, and the arbiter takes it only while the
  ``pe_tx`` register is empty. One of the three places is therefore empty, and
  at most two grant descriptors are transferred on ``pe_tx`` after E. Nothing
  is picked after the next edge. A grant that waits in these registers for a
  flow that completes is cancelled or returns as before.

What runs on
  Received data descriptors, flow opens with their unscheduled prefixes,
  completions, the counters and the register ring work as with the bit at 0.
  The sender keeps sending the packets that its allowance already covers, so a
  flow stops sending once its allowance is used, and a flow with a prefix of 0
  sends nothing. The active set is updated by every accepted descriptor and
  filled by refill as before. Ages keep rising, because an age is cleared only
  by a placement or a grant.

Release
  When the bit returns to 0, the window shows K again one cycle later, and grant
  issue resumes on the first K entries at that time, each with the offset
  accumulated during the hold, so one grant covers every rise of its entry's
  offset. An entry with a pending grant is never idle, so it stays in the set
  until it is granted, evicted or completed. An entry among the first K that has no pending grant and has
  had no placement or grant for two ticks is removed as idle as soon as the
  window returns, as it would have been without the hold. The grant latency of
  8 cycles, at most 10, holds with the bit at 0.

Logic that changes
  The ``grant_hold`` flop with its load and reset, its read-back into bit 1 of
  the read data, and the inputs of the eight window flops, which load zeros
  while the bit is 1. Ports, pins, macros, cells of the base and the outline do
  not change.

Verification of the metal-only database
  ``make meco-src`` applies ``eco/meco/*.patch`` after ``frozen/*.patch`` and
  ``eco/*.patch`` to a copy of the sources, and the twice-patched RTL is the
  reference of the metal-only database. The pipeline model checks that the hold loses no grant. The patched
  bench must check the reset value and read-back of the bit, a write of bit 1
  alone that leaves ``enable`` as it was, the bound above, a hold longer than
  2 x ``IDLE_TIMEOUT`` after every granted packet has arrived with every flow
  completing after the release, the grant order after the release, the bit set
  across a completion, an open and a core reset, and the grant latency and both
  throughput figures with the bit at 0.

Clocks and resets
=================

``clk`` enters at the centre of the south edge and drives one tree to the
flops, the clock gates and the macro clock pins. ``ring_clk`` enters at the west
end of the north edge and drives the ring node. The clocks are asynchronous. The
only crossings are the ring handshake, the copy of the core reset in
``ring_clk`` and the reset synchronizers.

``rst_n`` and ``ring_rst_n`` are active low. Each passes through a two-flop
synchronizer in its domain and is used there as a synchronous active-high
reset. ``rst_n`` is also synchronized into ``ring_clk`` so that the ring node
can see a core reset. Each reset can be applied alone.

The minimum length of each reset is 80 ns, which is 8 ``ring_clk`` cycles and 68
``clk`` cycles. It follows from the handshake, which must be empty when either
side leaves reset.

A core reset must last until a request that the ring node holds has been
dropped and its low level has reached the core. The copy of the core reset
reaches the ring node within 3 ``ring_clk`` cycles (30 ns, two flops and up to
one cycle of phase). The node drops its request at the next edge (10 ns). The
core's synchronizer sees the request low within 3 ``clk`` cycles (3.5 ns). A core
reset therefore needs at least 43.5 ns before the core may leave it.

A ring reset must last until the acknowledge that the core may still hold has
been dropped and its low level has reached the ring node, because the ring node
must not start a new request against an old acknowledge. The ring node's reset
takes effect within 4 ``ring_clk`` cycles (40 ns), which drops the request. The
core sees the request low within 3 ``clk`` cycles (3.5 ns) and drops the
acknowledge at the next edge (1.2 ns). The ring node's synchronizer sees the
acknowledge low within 3 ``ring_clk`` cycles (30 ns). This gives 74.7 ns, and the
minimum length is set to 80 ns, which covers both cases. The release of each
reset passes through its own synchronizer and adds 2 to 3 cycles of margin.

The core flops are cleared in the first edge of a core reset, and the ring
flops in the first edge of a ring reset, so no pipeline needs a longer reset.
Both clocks must run during a reset.

Test
====

Every flop is a scan flop. Chains 0 to 6 hold the ``clk`` flops and chain 7 holds
the ``ring_clk`` flops, so no chain changes clock. The clock gates guard the flow
vectors (one gate for each group of 32 bits), the active set, the skid buffers
and the configuration registers, and their test enable is ``scan_en``.

The block has two modes. In ``func`` both clocks run at their functional
frequencies. In ``shift`` both clocks run at 10 ns and ``scan_en`` is 1.

Floorplan
=========

The outline is a rectangle of about 1.5 to 1 at 52% starting utilization. The
synthesized scan netlist with taps is estimated at 6,300 um2, and the macros
take 12,640 um2.

.. list-table:: Macro area
   :header-rows: 1
   :widths: 28 22 12 18 20

   * - Macro
     - Size (um)
     - Count
     - Area each (um2)
     - Area (um2)
   * - ``fakeram_256x64``
     - 16.72 x 42
     - 8
     - 702.24
     - 5,617.92
   * - ``fakeram_256x128``
     - 16.72 x 84
     - 4
     - 1,404.48
     - 5,617.92
   * - ``fakeram7_256x32``
     - 8.36 x 42
     - 4
     - 351.12
     - 1,404.48
   * - Total
     -
     - 16
     -
     - 12,640.32

The outline area at 52% is (6,300 + 12,640) / 0.52 = 36,423 um2. At 1.5 to 1
the height is sqrt(36,423 / 1.5) = 155.8 um, so the outline is 234 by 156 um
(36,504 um2), which gives a utilization of 18,940 / 36,504 = 51.9%. Routing, the
clock tree and repair add 8% to 24% later. This was the first outline.

The outline was fixed at RTL freeze (commit 69f35ac). The floorplan stage
rederived it from the synthesized scan netlist at ``ACTIVE_ENTRIES`` = 44, with
7,133.6 um2 of cells, 12,640.3 um2 of macros and about 6,880 taps and end caps.
The core is 240.192 by 159.840 um (aspect ratio 1.503), inset 2.16 um on each
side, so the die is 244.512 by 164.160 um. The starting utilization measured by
the floorplan check was 52.0% at freeze, and is 51.9% on the netlist of the two
later RTL changes, which removed 400 cells. The core's corners lie on the
0.432 um site and track grid in x and on the 2.16 um row grid in y. The
floorplan script now takes these numbers as given and still prints the derived
outline.

Macros keep orientation R0 or MY, so their pins stay on a vertical edge that
faces the logic they serve, with a 2 um halo.

.. list-table:: Regions
   :header-rows: 1
   :widths: 25 75

   * - Region
     - Contents
   * - East, above the south band
     - four bank columns, each a window macro above a flow-size macro, with
       banks 0 and 1 facing each other across a 28 um channel, as do banks 2
       and 3
   * - South-east band, about 28 um tall
     - ``pe_rx`` registers, decode and the update datapath
   * - Centre
     - active set, about 65 by 65 um, with its first entries towards the south
   * - South-centre
     - grant issue, TX arbiter and the ``pe_tx`` registers
   * - North-centre
     - grant-and-sent macros as two stacked pairs facing a 25 um channel, with
       the pacer and the ``ready`` vector below them
   * - North-west
     - start-time macros as two stacked pairs facing west, with open and
       completion logic and the ``trace_*`` registers along the west edge
   * - North band
     - ring node, with ``ring_in_*`` at the west end and ``ring_out_*`` at the
       east end

A bank column is 84 + 42 = 126 um tall, which with the 28 um south band fits the
156 um height. The update datapath sits between the ``pe_rx`` pins and the bank
columns it reads, and the active set sits between the update datapath and grant
issue, because the grant latency bound keeps the macro read, the update and the
insert in one short chain.

Power grid and IR budget
========================

Signals route on M1 to M7. M8 and M9 carry only the supplies, and the block's
supply pins are its M9 straps. The grid is built by ``flow/pdn.tcl`` in two
parts: a core grid over the whole core, and a macro grid over each SRAM that
replaces the core grid's M5 to M7 straps there.

Current
-------

Sign-off adds the specification's estimate for each macro (3 mW for a 256x128
macro, 2 mW for each other macro) to the macro's own Liberty power. That is
2.42 mW at 850 MHz, nearly all of it at the clock pin, so the macros draw
74.8 mW and not 36 mW. The logic figure below comes from ``report_power`` on the
clock-tree checkpoint (``10_cts``, tree and hold buffers placed) at the typical
corner, with the clock tree propagated, 10% toggle activity on every other net
and parasitics estimated from placement. Without the tree the logic draws
15.8 mW. The sustained workload replaces the logic figure at sign-off.

.. list-table:: Supply current at 0.7 V
   :header-rows: 1
   :widths: 28 12 16 14 14 16

   * - Load
     - Count
     - Power (mW)
     - Current (mA)
     - Area (um2)
     - Current per area (A/mm2)
   * - ``fakeram_256x128``
     - 4
     - 21.7
     - 31.0
     - 5,618
     - 5.5
   * - ``fakeram_256x64``
     - 8
     - 35.4
     - 50.5
     - 5,618
     - 9.0
   * - ``fakeram7_256x32``
     - 4
     - 17.7
     - 25.3
     - 1,404
     - 18.0
   * - Logic, clock tree included
     - 63,078 cells
     - 25.7
     - 36.7
     - 25,752
     - 1.4
   * - Block
     -
     - 100.4
     - 143.5
     - 38,392
     - 3.7

The logic's area is the core less the macros. Each rail carries 143.5 mA, which
is 9.6 mA for each of the 15 VDD bumps and 12.0 mA for each of the 12 VSS bumps
of the supply model in the integration notes.

Drop budget
-----------

The limit is 3% of 0.7 V, 21 mV on each rail, measured from the bump feed points
to the supply pins of the cells and macros. It is split between the global grid
(the bump pads, M9, M8 and the V8 and V7 cuts) and the local grid (M7 down to
the M1 and M2 rails and the macros' M4 pins), with a reserve.

.. list-table:: Drop budget on each rail
   :header-rows: 1
   :widths: 20 14 66

   * - Part
     - Budget (mV)
     - Reason
   * - Global
     - 10
     - The current spreads from each pad through the M9 and M8 sheets, and its
       drop grows with the bump pitch, which the chip sets. M8 and M9 carry no
       signal and are already at the densest that the rules allow, so this part
       takes what the bump pitch leaves.
   * - Local
     - 8
     - Straps on M5 to M7 take signal tracks, so they get what remains after
       the global part and the reserve.
   * - Reserve
     - 3
     - Data activity above the 10% assumed, and the extracted clock tree.
       Doubling the activity raised the worst drop by 0.9 mV.

Grid
----

.. list-table:: Straps (width and pitch of each net, in um; VDD and VSS alternate evenly)
   :header-rows: 1
   :widths: 12 30 30 28

   * - Layer
     - Over the logic
     - Over the macros
     - Connection below
   * - M1, M2
     - 0.018 rails under the rows
     - none
     - M1 to M2 along the rails
   * - M5
     - 0.12 at 5.4
     - 0.12 at 2.16
     - stacked vias to the M2 rails, V4 to the macros' M4 bars
   * - M6
     - 0.288 at 10.8
     - 0.288 at 4.32
     - V5
   * - M7
     - 0.288 at 10.8
     - 0.288 at 4.32
     - V6 at a cut pitch of 0.078
   * - M8
     - 2.0 at 6.48
     - 2.0 at 6.48
     - V7
   * - M9
     - 2.0 at 6.48, the block's pins
     - 2.0 at 6.48
     - V8 at a cut pitch of 0.114

M8 and M9 are 2 um wide, the largest width that the rules allow, and 1.24 um
apart, since long straps of that width must stand at least 1 um apart. Each net
then covers 31% of the layer, which gives 0.4 / 0.31 = 1.3 ohm per square in
each direction at the 0.4 ohm per square of the sign-off resistance. At a 6.48 um
pitch a 16 um bump pad covers two M9 straps of its net and two or three M8
crossings on each.

A macro draws its current through M4 bars of each net that run across its
width every 0.768 um. The narrow start-time macro draws 6.3 mA within 8.36 um, so
the macro grid gives it four M5 straps of each net (about 28 uA for each V4
crossing), and
M6 and M7 at 4.32 um reach every M5 strap within 2.16 um. The macro grid's M7
joins the core grid's M8 directly. The local drop at a macro is at most 1.9 mV.

Over the logic the average current is 1.4 A/mm2, and the M1 and M2 rails carry
it at most 2.7 um to an M5 strap. The mean local drop of the cells is 1.4 mV.
The worst local drop comes from clock buffers that the tree places side by side.
The nine root buffers of the completion entries' gated clocks (16.5 uW each)
stand together below the start-time macros, where the rails carry 0.2 mA between
two M5 straps and drop 7.4 mV. With the rails made ideal, the worst local drop is
3.4 mV.

.. list-table:: Share of signal tracks taken by the straps (track length in the core, from the DEF)
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Layer
     - Over the logic
     - Over the macros
     - Whole core
     - Previous grid
   * - M5
     - 5.8%
     - 14.9%
     - 8.8%
     - 7.1%
   * - M6
     - 5.3%
     - 15.6%
     - 8.7%
     - 6.8%
   * - M7
     - 6.3%
     - 17.6%
     - 10.0%
     - 5.3%

A track counts as taken where a strap, with the layer's minimum spacing on each
side, overlaps a wire of minimum width on it. Over the logic the design value is
7.1% on each layer, and the measured share is lower because the macro halos
carry no core straps. The M2 to M5 via stacks also take M3 and M4 where they
stand, as in the previous grid.

Results
-------

The figures come from ``analyze_power_grid`` in OpenROAD at the typical corner
(0.7 V), with the layer and cut resistances of the sign-off check (setRC.tcl and
0.01 kohm/um on M8 and M9, which is 0.4 ohm per square), the instance power of
``report_power`` with the macro estimates added to each macro, and each feed
point as a square of the strap's width. Feeding from squares made into block
pins, as sign-off does, gave the same figures.

.. list-table:: Worst static drop (% of 0.7 V)
   :header-rows: 1
   :widths: 34 22 24 10 10

   * - Database and activity
     - Grid
     - Feed
     - VDD
     - VSS
   * - ``9_detail_place``, ideal clock, 10%
     - previous
     - three points a bump on one strap
     - 5.28
     - 7.61
   * - ``9_detail_place``, ideal clock, 10%
     - this
     - 16 um pads
     - 0.78
     - 1.18
   * - ``10_cts``, 10%
     - previous
     - three points a bump on one strap
     - 5.46
     - 7.99
   * - ``10_cts``, 10%
     - this
     - 16 um pads
     - 1.23
     - 1.47
   * - ``10_cts``, 20%
     - this
     - 16 um pads
     - 1.36
     - 1.58
   * - ``10_cts``, 10%, bump lattice moved 25 um along x
     - this
     - 16 um pads
     - 2.06
     - 1.09

On ``10_cts`` the worst global part is 7.2 mV (VSS, at the north-west corner,
46 um from the nearest VSS bump), and 8.4 mV with the lattice moved.
The worst local part is 7.4 mV at the clock buffers named above. Both are within
their budgets. Of three other lattice positions (moved by 12.5 um in x and y, by
-12.5 um in x and y, and by 25 um in y), none gave more than 1.51%. The previous
grid's figures match the sign-off check on the routed database (5.83% on VDD
and 7.45% on VSS) to within 0.6 points.

``check_power_grid`` finds every shape of VDD and VSS connected, and pdngen
gives no warning. The KLayout deck of the kit, run on the grid alone from M4 to
M9, flags only cuts narrower than the wide strap above them (V4, V5 and V7
AUX.2), the class that the previous grid shows too.

Timing budget
=============

At the slow corner a cycle is 1,176 ps. After 35 ps of setup uncertainty,
1,141 ps remain, and with the 5% derate a register-to-register path may have
1,141 / 1.05 = 1,087 ps of underated delay.

A macro has a typical view only, so its figures are derated by 10%. The
218 ps clock-to-output becomes 240 ps and the 50 ps setup becomes 55 ps. These
figures, and the paths through a macro, are estimates. A path from a macro to
a register has 1,141 - 240 = 901 ps for the bank multiplexer, the wire and the
register's setup. A path from a register to a macro has 1,141 - 55 = 1,086 ps.

The port budgets are 765 ps outside the block on ``pe_*``, 530 ps on
``trace_*`` and 4.5 ns on ``ring_in_*`` and ``ring_out_*``. Each is measured
against the mean arrival of the clock at the port registers, so the block's
insertion delay does not count against the budget and the skew among the port
registers does.

.. list-table:: Time left inside the block at the ports
   :header-rows: 1
   :widths: 25 15 20 20 20

   * - Ports
     - Outside (ps)
     - Period less outside and uncertainty (ps)
     - Underated at 5% (ps)
     - Side
   * - ``pe_*``
     - 765
     - 1,176 - 765 - 35 = 376
     - 358
     - south
   * - ``trace_*``
     - 530
     - 1,176 - 530 - 35 = 611
     - 582
     - west
   * - ``ring_*``
     - 4,500
     - 10,000 - 4,500 - 35 = 5,465
     - 5,205
     - north

At the south edge 376 ps is enough only for a pin, a buffer and a flop placed
within 20 um of the pin. The south ports are therefore registered at the pin,
and the flow-size macros that feed the pipeline may sit wherever the floorplan
allows. ``pe_tx_ready`` and ``trace_done_ready`` are the only inputs that reach
logic, each through one gate into its own valid flop, which takes about 220 ps
of the 376 ps. The west ports leave about 600 ps.

The compare and shift of the active set is the longest planned path, estimated
at 750 ps with clock-to-output, setup and derate for a broadcast to 64 entries,
a 16-bit compare, the position decision and the select. Cycle c3 of the update
pipeline is estimated at 730 ps.

At the fast corner the macros' 50 ps hold on 1,312 macro inputs (74 on each
256x64 macro, 138 on each 256x128 macro and 42 on each 256x32 macro) needs hold
buffers, and the macro channels leave room for them.

Size estimate
=============

.. list-table:: Cells by unit
   :header-rows: 1
   :widths: 30 55 15

   * - Unit
     - Content
     - Cells
   * - Receiver update pipeline
     - window, base and remaining update, completion test, grant offset
     - 6,000
   * - Active set
     - ``ACTIVE_ENTRIES`` entries of 44 bits, sorted by remaining packets
     - 20,000
   * - Grant issue
     - first pending entry of the first K
     - 1,500
   * - Sender pacer
     - round-robin pick, burst register, received grants
     - 4,000
   * - Flow vectors
     - ``open``, ``waiting``, ``ready`` and their pickers
     - 9,000
   * - Open and completion
     - open writes, reuse check, completion queue and records
     - 3,000
   * - Port registers
     - skid buffers at the south and west pins, TX arbiter
     - 2,500
   * - Register ring
     - ring node, configuration, counters, crossing
     - 2,500
   * - Other
     - timestamp, reset synchronizers, clock gates
     - 500
   * - Total
     -
     - 49,000

The total is before scan, clock tree and repair buffers. The plan took about
310 cells for each active-set entry at 64 entries.

``ACTIVE_ENTRIES`` is set from the synthesized cell count to the value from 32
to 96 that brings the block nearest 50,000 cells. The first synthesis of the
complete RTL gave 54,005 cells at 64 entries, macros included, and 49,715 cells
at 48 entries, which is about 268 cells for each entry. With the write-back skip
of the update pipeline, 51 entries gave 49,758 cells. The idle removal and the
other changes of the second review added about 2,600 cells, and
``ACTIVE_ENTRIES`` is now 44, at which the block synthesizes to 50,095 cells. The
run record Sizing of the active set gives the counts.

Hierarchy
=========

The block is hardened as one flat level. Its only hard instances are the SRAM
macros, whose timing comes from the kit's Liberty views, and there is no lower
level with its own abstract or timing model. Flat timing across a hierarchy
therefore does not apply, because no lower level's views can hide a path.

Verification
============

A reference model written from this specification predicts each transmit
descriptor, completion record and counter. The self-checking testbench drives
the ports, loops transmit descriptors back as the packet engine does, and
compares the block with the reference model. It is written from the interface
specification by someone other than the RTL's author.

.. list-table:: Bench runs
   :header-rows: 1
   :widths: 25 75

   * - Run
     - Content
   * - ``+test=workload``
     - sustained traffic on all banks, measuring RX and TX cycles per
       descriptor, and the activity for power
   * - ``+test=latency``
     - uncontended grants, measuring the grant latency, and the order of grants
       among the first K
   * - ``+test=long_flow``
     - one long flow at K = 1 measuring TX cycles per descriptor, the largest
       flow and one byte above it, opens to the long flow's bank, and flows of
       1,000 packets with descriptors two cycles apart
   * - ``+test=backpressure``
     - random ready on each output, reordered and repeated descriptors, stale
       and foreign descriptors, and ring reads in mid-traffic
   * - ``+test=errors``
     - each error case, refused and unlisted register accesses, opens of an
       open flow, a duplicate of the completing descriptor in the next slot,
       frames cut short or arriving while the node is busy
   * - ``+test=reset``
     - both resets together from a random start state, each reset alone and
       both overlapping in mid-traffic at the minimum length, a ring access
       across a core reset, and accesses in the first cycle after each reset
   * - ``+test=reset_sweep``
     - a core reset and then a ring reset started in each ``clk`` cycle of a
       ring-to-core transfer
   * - ``+test=findings``
     - the failing cases of the design review, including an immediate reopen
       with stale data and grants inside and beyond ``REUSE_DELAY``
   * - ``+test=drops``
     - descriptors lost by the packet engine, then a core reset
   * - ``+test=ring``
     - register writes and reads, and frames through emulated nodes before and
       after the block
   * - ``+test=cases``
     - a lost packet among the first K with idle removal on and off, a
       zero-byte open, a one-packet open with a prefix of 0 and a full set, a
       ``PREFIX`` write swept cycle by cycle across an open, a grant held in
       the ``pe_tx`` register for longer than ``REUSE_DELAY`` across its flow's
       completion and reopen, and opens that wait behind received descriptors
       in both bank-cycles of their bank or beside a write-back in every slot.
       Six opens queued behind such descriptors must produce at least two
       guard slots, and in every run two slots with ``pe_rx_ready`` low while
       the completion queue has room must be at least 17 slots apart.
       frozen/tb.patch adds a core reset in each nanosecond of a ring access,
       ready flows at the sender across groups and within one group with
       loopback delays from 2 to 20 cycles, short bursts beside a burst of
       16 and a long flow, one-packet flows released together or opened as
       ``pe_tx_ready`` rises, and flows of one bank that send to a remote
       receiver that returns a grant for each packet, which must leave no slot
       without a data descriptor while a flow with packets allowed waits
       (runs/rtl-faults-bench.rst, runs/pacer-bank-slots.rst).

Two Murphi models are run by ``make model``. The protocol model holds the
messages between the emulated senders, the packet engine and the emulated
receiver, and the pipeline model follows the memory schedule and the update
pipeline cycle by cycle with the bypass. The model check document gives their
sizes, what they leave out, and, in its section Decisions and counterexamples,
what they found and what their writer had to decide. The rules that came from
them are stated in this specification where they apply.

Sign-off is the installed ``signoff`` command at level ``tgen``. The project's
own scripts run a scan shift simulation through every chain and a four-state
reset simulation, and measure the targets that the command does not measure.
Each has a test that runs it on a bad input from tests/cases/ and requires it to
fail.

.. list-table:: Own sign-off checks
   :header-rows: 1
   :widths: 18 82

   * - Target
     - Check
   * - ``check-floorplan``
     - starting utilization 52% within one point, measured on the floorplan
       with its taps against the placed core, and a core aspect ratio of 1.5
       within 0.05, with the floorplan's macro, pin, scan chain and layer rules.
       One test mirrors a window macro, the other cuts the core to 70% of its
       height.
   * - ``check-slvt``
     - SLVT cells (masters ending in ``_SL``) at most 28% of the standard cells
       of the final database. Fillers and taps hold no transistor and are left
       out of both counts, decaps and ties count. The test swaps cells to their
       SLVT twins up to 35%.
   * - ``check-clocks``
     - insertion delay of ``clk`` and ``ring_clk`` to the register and macro
       clock pins (minimum, mean and maximum), skew, and the port register
       furthest from the mean, each corner read in its own session with the
       final parasitics. It fails on a missing arrival, parasitics or file, and
       when the register skew exceeds a tenth of the period. The port
       registers must stay within 5% of the period of the mean, and only a tree
       no wider than twice that window keeps every register inside it, so that
       a later change that makes any register a port register keeps the port
       budget. The test disconnects a leaf buffer, and then removes the
       parasitics file.
   * - ``scan-shift``
     - traces the eight chains of the final netlist from ``scan_in`` through
       ``SI`` and ``QN`` to ``scan_out``, checks their lengths and clocks against
       the stitching (the ``clk`` flops in equal parts on chains 0 to 6, the
       ``ring_clk`` flops on chain 7), then simulates the netlist in Icarus with
       the kit's cell models and the project's macro models, shifts a
       pseudo-random pattern into every chain and requires at least 300 bits
       out of each at the chain's length, inverted for an odd chain. The test
       swaps the ``SI`` pins of two neighbouring flops.
   * - ``reset-x``
     - a four-state Icarus simulation of the RTL with both resets held for
       80 ns with the clocks running, then 1,000 ``clk`` cycles in which
       ``pe_rx_ready``, ``pe_tx_valid``, ``trace_open_ready``,
       ``trace_done_valid``, ``scan_out`` and ``ring_out_valid`` must be 0 or 1,
       and each data bus known while its valid is high. Data and scan inputs are
       unknown, valid inputs 0. The test removes the reset of the slot phase.

Speed grade tgen_fast
=====================

``tgen_fast`` is the block's speed grade at 1 GHz. Its function is that of the
metal-only database, with the per-flow prefix and grant hold, and it is built
from RTL as a database of its own with its own spare cells. ``ACTIVE_ENTRIES``
stays 44, because the depth of the active set is part of the function. The
outline, ports, pins and pin order are those of ``tgen``, so either grade takes
the same place in the chip. Everything in this specification, with the sections
Late change: per-flow prefix and Metal-only change: grant hold, applies to the
grade except what this section states.

At 1 GHz one descriptor every two cycles is 500 million descriptors a second,
which carries a full 800 Gb/s port down to 200-byte packets. With 256-byte
packets a full port needs one descriptor every 1,000 / 390.6 = 2.56 cycles, so
the worst-case rate of 2.125 cycles under the guard slots leaves about 17% to
spare.

RTL changes
-----------

The grade's RTL is the twice-patched RTL with fast/rtl.patch applied on top. The
patch makes four changes for the shorter cycle. None of them moves a cycle at
the pins or an access of the memory schedule, so the cycle tables, the memory
schedule and the two Murphi models of the metal-only database hold for the
grade unchanged.

.. list-table:: Changes of the 1 GHz grade
   :header-rows: 1
   :widths: 30 14 56

   * - Change
     - Cycle
     - Why the behaviour is kept
   * - The kind bit ``pe_rx_data[63]`` is taken into the capture register
       with the flow id, and the transfer (``pe_rx_valid`` and
       ``pe_rx_ready``) into a register of its own. ``data_valid`` and
       ``grant_valid`` are decoded after the two registers.
     - end of c0, decode in c1
     - The capture register is clocked in every cycle in which
       ``pe_rx_ready`` is high, so it holds the kind bit of each transfer, and
       the decode gives in c1 the values that the registered decode gave. The
       change is needed because the kind bit's pin and ``pe_rx_valid`` lie
       about 103 um apart, and no single register reaches both within the
       200 ps that the port budget leaves inside the block.
   * - The receiver enables the flow-size, window and start-time macros of its
       bank whenever it holds a data descriptor (``data_valid``), without
       waiting for the ``open`` lookup.
     - c1
     - The bank-cycle was already reserved by ``data_valid`` alone, whether
       the flow is open or not, so no open, refill or initialization loses an
       access. For a closed flow the words are read and then ignored, because
       the pipeline still takes its decision from the lookup, and nothing is
       written. During the start-time initialization the initialization's
       write keeps the start-time macro's address and write enable.
   * - The flow, key and offset of each active-set operation are registered
       in four copies, one for each group of 11 entries (entries 0 to 10, 11
       to 21, 22 to 32 and 33 to 43). The copies are marked keep, and
       synthesis keeps them apart, which gives 168 flops.
     - registered at the end of c4, applied at the end of c5
     - Every copy loads the same value in every cycle, so all 44 entries see
       one operation, as before. Compare and shift stay in one cycle. The
       refill and the ``waiting`` flags take their clear from copy 0, and the
       report of a waiting flow takes copy 3.
   * - The send side compares the flow of a received grant with the open's
       flow one cycle early and registers the result. It holds the open's
       grant-and-sent write while a live grant of that flow is in c3.
     - end of c2 of the received grant, used in c3
     - The open's flow holds still from its command to the end of its request
       to the send side, so the registered result equals the compare made in
       c3 in every cycle in which the open waits.

The statement of the memory schedule that the receiver touches no memory for a
descriptor of a closed flow becomes, for the grade, that the receiver writes no
memory for it.

Latency and the completion queue
--------------------------------

Since no cycle changes, the grant leaves 8 cycles after its descriptor against
the limit of 10, a completion record 7 cycles after its descriptor, and an
open's first data descriptor 17 cycles after the open, or 16 when the open
transfers in the second cycle of a slot, as at 850 MHz. At 1 GHz these are 8, 7
and 17 or 16 ns, against 9.4, 8.2 and 20.0 or 18.8 ns at 850 MHz. The interface
specification gives the grade's figures at the ports.

No cycle is added between the ``pe_rx_ready`` decision and the push of a record
at the end of c5. The descriptors in c1, c3 and c5 and the one that the slot
admits are still the only ones that can push, so the completion queue keeps its
8 entries and raises ``pe_rx_ready`` only with at least 4 free entries. A later
change that moves the receiver's accesses must raise both together, to 9
entries and 5 in flight for one slot, so that ``pe_rx_ready`` still falls at
the same number of queued records.

Timing budget at 1 GHz
----------------------

At the slow corner a cycle is 1,000 ps. After 35 ps of setup uncertainty 965 ps
remain, and with the 5% derate a register-to-register path may have
965 / 1.05 = 919 ps of underated delay. A path from a macro to a register has
965 - 240 = 725 ps, and a path from a register to a macro 965 - 55 = 910 ps.
The port budgets, the uncertainty and the derate are those of ``tgen``, because
the packet engine and the trace unit do not become faster with the block.

.. list-table:: Time left inside the block at 1 GHz
   :header-rows: 1
   :widths: 22 14 28 18 18

   * - Ports
     - Outside (ps)
     - Period less outside and uncertainty (ps)
     - Underated at 5% (ps)
     - At 850 MHz (ps)
   * - ``pe_*``
     - 765
     - 1,000 - 765 - 35 = 200
     - 190
     - 376
   * - ``trace_*``
     - 530
     - 1,000 - 530 - 35 = 435
     - 414
     - 611
   * - ``ring_*``
     - 4,500
     - 10,000 - 4,500 - 35 = 5,465
     - 5,205
     - 5,465

``pe_tx_ready`` reaches ``pe_tx_valid`` through one gate, a path that the
850 MHz budget put at about 220 ps. With 200 ps inside the block, the gate and
the valid flop must sit at the pin, and the flop's clock must arrive near the
port registers' mean. Every ``set_max_delay`` bound of the constraints is one
core period, 1,000 ps. Synthesis takes a delay target of 1,000 ps, but its ABC
script maps for delay whatever the target, so the target does not change the
netlist.

Floorplan
---------

The grade keeps the outline, the pins and their order, the M8 and M9 grid and
the macro places of ``tgen``. The outline and the pins must stay so that the
grade takes the same place in the chip. The macros may move inside the outline
where a path calls for it, but the paths that the trial at placement found near
the limit (the receive port's kind bit, the macro enables through the ``open``
lookup and the active set's broadcast) were mended in the RTL above, and no
macro has moved. The run record 1 GHz grade: trial at placement gives the
endpoints. The IR estimate scales the macro power with the clock, to 3.53 mW for
each 256x128 macro and 2.35 mW for each other macro, and the bump feed points
of ``tgen`` apply.

The spare plan of ``tgen`` applies (doc/spare_cells.rst): a cluster at the
cell-area centroid of each 26 um tile that holds at least 1 um2 of cells. In the
grade's placement a lone output buffer at the north-east corner lay 54 um from
the nearest cluster, so a tile under that bound also takes a cluster where one
of its cells lies more than 25 um from every other cluster; the floorplan
check's bound of 28 um is that of ``tgen``.

The floorplan check holds the starting utilization at 52% within one point in
the same core of 38,392 um2, so the synthesized scan netlist with taps may grow
by about 420 um2 over that of ``tgen``. The cell area after routing must stay
at most 8,100 um2 (``tgen``: 7,517.7 um2), which leaves the rest to repair and
hold buffers.

Clocks and port registers
-------------------------

The clock tree is built by the builder of ``tgen``, and the grade's clock tree
step adds five things, because at 1 GHz the register spread may be only 100 ps
and a ``pe_*`` port path has 200 ps inside the block, of which the on-chip
variation of the input's reference register and the capture register takes
about 47 ps at SS (their common clock path earns no credit):

- Every register that a ``pe_*`` pin reaches through buffers and inverters
  alone moves to its pin with those cells before the tree is built, and the
  nets that the move stretched are buffered. The wire then lies behind the
  register, where a whole cycle pays for it. The placer had put the receive
  port's flow registers 60 um from their pins, next to the logic that reads
  them, and their input paths spent 100 ps on the wire. The kind bit's capture
  flop sits at its own pin on the east end of the south edge. The
  ``pe_tx_valid`` flop drives its output pin and takes ``pe_tx_ready`` through
  one gate, and the two pins lie 105 um apart; since both sides of the flop
  have 200 ps inside the block, the flop and that gate sit halfway between the
  two pins. ``trace_done_valid`` has 435 ps inside the block on each side,
  and its path from ``trace_done_ready`` kept 271 ps at placement, so the step
  leaves its flop and gate where the placer put them.
- A clock gate that clocks a port register and whose registers span more than
  80 um gets a copy for each group of its registers within 60 um, with the same
  clock, enable and test enable. The receive port's capture gate clocked the
  value registers at the south edge, the flow registers in the middle and the
  transfer time registers at the west edge; its tree's long wires, whose delay
  barely changes between the corners, clocked the value registers at the mean
  at SS and 29 ps after the reference at FF.
- Each buffer of the tree that lies more than 10 um from the middle of its loads
  and its driver moves there, leaves first. The builder had left buffers up to
  87 um from their loads, where legalization pushed them off a macro. The first
  buffer of a gate branch stays beside its gate, since moving it puts the gate's
  output wire ahead of the whole branch.
- The gate branches are balanced to within 15 ps of the free registers' mean
  arrival at SS, where ``tgen`` allows 40 ps.
- A gate of port registers that is late by more than twice that and beyond the
  balancing's reach takes its clock from two levels up through a buffer beside
  it, once. After the scan chains are reordered along the tree, links that cross
  the block from a port register's output are buffered.

The run record 1 GHz grade: trial at placement gives the trees that led to
these steps, with the ideas that were tried and dropped.

An input port's hold at FF asks for about 47 ps of data delay on a ``pe_*``
path, and every picosecond of it costs about twice as much at SS out of the
200 ps. The global route step therefore gives the hold buffers between an input
port and the first logic cell or register the SLVT flavour, whose delay grows
1.62 times from FF to SS against 1.87 times for the RVT buffer that the repair
picks, tops those paths up with SLVT buffers alone, and removes a buffer where
every path below it keeps the margin. The hold margins by class are clock
uncertainties on the capturing registers, so a receive port register that also
opens a scan chain's run under a new gate branch would take that scan link's
21 ps on its port input too; the step judges the port registers at the port
class's margin, and their scan links keep their own.

The own clock check takes its bounds from the period. The register skew must be
at most 100 ps, and every port register must lie within 50 ps of the port
registers' mean arrival, from which the port budgets count.

The minimum reset length stays 80 ns, which is 80 ``clk`` cycles. The
derivation of `Clocks and resets`_ gives 43 ns for the core reset and 74 ns for
the ring reset at 1 GHz.

Verification and sign-off
-------------------------

``make fast-src`` writes the grade's copy of the RTL, the bench, the models and
design.json into build/tgen_fast/src, with ``frozen/*.patch``, ``eco/*.patch``,
``eco/meco/*.patch`` and ``fast/*.patch`` applied in that order.
fast/design.patch sets the clock to 1.0 ns and runs every run of the
twice-patched bench with ``+period_ns=1.0``. At that period the bench read 2.0
cycles per received and per transmitted descriptor, a grant latency of 8 cycles
and an open latency of 17 cycles. The models are those of the metal-only
database (``make meco-model``).

Sign-off runs at level ``tgen_fast`` against the grade's locked limits, which
set ``clk`` to 1.0 ns, keep the port budgets and the outline of ``tgen``, and
add a cell area of at most 8,100 um2 to the bench's throughput and grant
latency goals. Its table ``frozen`` holds the ports, pins, pin order and outline
to those of the frozen database. The round 7 database (flow of commit 99b54c4) read SIGNOFF PASS on
2026-12-27 with setup +0.9 ps at SS and hold +2.9 ps at FF, 7,650.8 um2 of cells and 99.4 mW
(runs/fast-grade-database.rst).
