==============
tgen interface
==============

tgen exchanges descriptors with the packet engine on its south edge, takes
flow-open commands and returns completion records on its west edge, and is
configured over a register ring on its north edge. Each descriptor that the
block transmits is expected back as a received descriptor, so the block emulates
both the sending and the receiving end of each flow. This document gives what
is seen at the ports and registers, with every rule and figure that verification
needs.

Ports
=====

.. list-table:: Ports
   :header-rows: 1
   :widths: 22 8 8 16 12 34

   * - Name
     - Dir
     - Width
     - Side
     - Clock
     - Use
   * - ``clk``
     - in
     - 1
     - south, centre
     -
     - core clock, 850 MHz
   * - ``rst_n``
     - in
     - 1
     - west
     -
     - core reset, active low
   * - ``pe_rx_data``
     - in
     - 64
     - south, east half
     - ``clk``
     - received descriptor
   * - ``pe_rx_valid``
     - in
     - 1
     - south, east half
     - ``clk``
     - received descriptor valid
   * - ``pe_rx_ready``
     - out
     - 1
     - south, east half
     - ``clk``
     - received descriptor ready
   * - ``pe_tx_data``
     - out
     - 80
     - south, west half
     - ``clk``
     - transmit descriptor
   * - ``pe_tx_valid``
     - out
     - 1
     - south, west half
     - ``clk``
     - transmit descriptor valid
   * - ``pe_tx_ready``
     - in
     - 1
     - south, west half
     - ``clk``
     - transmit descriptor ready
   * - ``trace_open_data``
     - in
     - 64
     - west, upper half
     - ``clk``
     - flow-open command
   * - ``trace_open_valid``
     - in
     - 1
     - west, upper half
     - ``clk``
     - flow-open command valid
   * - ``trace_open_ready``
     - out
     - 1
     - west, upper half
     - ``clk``
     - flow-open command ready
   * - ``trace_done_data``
     - out
     - 64
     - west, lower half
     - ``clk``
     - completion record
   * - ``trace_done_valid``
     - out
     - 1
     - west, lower half
     - ``clk``
     - completion record valid
   * - ``trace_done_ready``
     - in
     - 1
     - west, lower half
     - ``clk``
     - completion record ready
   * - ``ring_clk``
     - in
     - 1
     - north, west end
     -
     - register ring clock, 100 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - north, west end
     -
     - register ring reset, active low
   * - ``ring_in_data``
     - in
     - 8
     - north, west end
     - ``ring_clk``
     - ring byte from the previous instance
   * - ``ring_in_valid``
     - in
     - 1
     - north, west end
     - ``ring_clk``
     - ring byte valid
   * - ``ring_out_data``
     - out
     - 8
     - north, east end
     - ``ring_clk``
     - ring byte to the next instance
   * - ``ring_out_valid``
     - out
     - 1
     - north, east end
     - ``ring_clk``
     - ring byte valid
   * - ``scan_en``
     - in
     - 1
     - north, centre
     - both
     - scan enable and clock-gate test enable
   * - ``scan_in``
     - in
     - 8
     - north, centre
     - both
     - scan chain inputs, chains 0 to 6 on ``clk``, chain 7 on ``ring_clk``
   * - ``scan_out``
     - out
     - 8
     - north, centre
     - both
     - scan chain outputs

In functional operation ``scan_en`` must be 0. ``scan_in`` is then not used, and
``scan_out`` carries no defined value.

Handshakes
==========

The four ``clk`` ports use valid and ready. A transfer happens in a cycle in
which both are high. Valid, once high, must stay high with its data unchanged
until the transfer. Ready may rise and fall in any cycle, and the block's
outputs do not wait for ready before raising valid.

The block adds the following rules.

* ``pe_rx_ready`` is high only in the first cycle of a two-cycle slot, so at
  most one descriptor is received in any two consecutive cycles.
* ``pe_tx_valid`` and ``trace_done_valid`` are low for at least one cycle after
  each transfer, so each carries at most one transfer in any two consecutive
  cycles.
* ``pe_tx_ready`` and ``trace_done_ready`` act in the cycle in which they are
  high. The block does not repeat a transfer when ready stays high.
* ``trace_open_ready`` is low while ``CONTROL.enable`` is 0, while an open
  waits for its flow's reuse delay, and during the start-time initialization
  after a core reset.
* Each ready and valid output is low while its clock domain is in reset and in
  the first cycle after, so no port accepts a transfer while the logic behind
  it is in reset.

Descriptor formats
==================

A bit marked ignored is not read by the block. A bit marked zero is always 0.

.. list-table:: Received descriptor, ``pe_rx_data``
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 63
     - kind: 0 data packet, 1 grant
   * - 62:32
     - ignored
   * - 31:16
     - data packet: packet number p, from 0. Grant: grant offset g, and the
       sender may send the packets numbered below g
   * - 15:10
     - ignored
   * - 9:0
     - flow id

.. list-table:: Transmit descriptor, ``pe_tx_data``
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 79
     - kind: 0 data packet, 1 grant
   * - 78:72
     - zero
   * - 71:48
     - data packet: total bytes of the message. Grant: zero
   * - 47:41
     - zero
   * - 40:32
     - data packet: length in bytes, 1 to 256. Grant: zero
   * - 31:16
     - data packet: packet number. Grant: grant offset
   * - 15:10
     - zero
   * - 9:0
     - flow id

The packet engine turns a transmit descriptor into a received one as
``pe_rx_data = {pe_tx_data[79], 31'b0, pe_tx_data[31:0]}``.

.. list-table:: Flow-open command, ``trace_open_data``
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 63:40
     - ignored (bits 47:40 carry a per-flow prefix in the ECO database, see
       `Late change: per-flow prefix`_)
   * - 39:16
     - total bytes B, 1 to 16,776,960
   * - 15:10
     - ignored
   * - 9:0
     - flow id

.. list-table:: Completion record, ``trace_done_data``
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 63:32
     - elapsed cycles
   * - 31:16
     - total packets P
   * - 15:10
     - zero
   * - 9:0
     - flow id

The open time is the timestamp of the cycle in which the open command
transferred. The completion time is the timestamp of the cycle in which the
completing data descriptor transferred on ``pe_rx``. The elapsed cycles are
(completion time - open time) mod 2^32, which is the number of ``clk`` cycles
between the two transfers.

Operation
=========

A flow of B bytes has P = ceil(B / 256) packets. Each packet carries 256 bytes
except the last, which carries B - 256 (P - 1) bytes. The flow id identifies the
flow from its open to its completion.

An open command for a closed flow opens it. The sender may then send packets
numbered below its allowance, which starts at min(P, U) for the unscheduled
prefix U. It sends each packet exactly once, in ascending packet number, and a
received grant with offset g raises the allowance to min(g, P). The allowance
never falls.

The receiver applies each received data descriptor to the flow's window. When
the packets received in order reach a new base, the flow's grant offset becomes
min(P, base + W) for the grant window W. A flow with P greater than U is kept in
the active set, ordered by its remaining packet count, and grants go to the
first pending flow among the first K flows of the set. A flow's grant offsets on
``pe_tx`` never decrease while ``GRANT_WINDOW`` is not lowered. A flow that
re-enters the active set can repeat its last grant once.

When all packets of the flow have been received, the flow completes. It is
closed, and its completion record is queued for ``trace_done``. The transport
does no loss recovery, so a lost descriptor leaves its flow open until a core
reset.

Where requests meet
===================

The table gives the outcome wherever two requests can meet on one flow, bank,
memory word or active-set entry. Where the order is free, verification must
accept every order.

.. list-table:: Ordering
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Two data descriptors of one flow two cycles apart
     - Both are applied in arrival order, and the second sees the result of
       the first.
   * - A data descriptor of a flow in the slot after the descriptor that
       completes the flow
     - The flow is still open for it. It is counted as a duplicate, or dropped
       and counted when p is not below P.
   * - A data descriptor of a flow two or more slots after the descriptor that
       completes the flow
     - The flow is closed, and the descriptor is dropped and counted.
   * - Two grants of one flow two cycles apart
     - Both are applied, and the allowance becomes the larger.
   * - A grant for a flow that the pacer holds in a burst entry
     - The grant is merged into the entry, and the burst may go on with the new
       allowance.
   * - A grant of a flow one slot after the descriptor that completes the flow
     - The grant is dropped and not counted, because the flow was still open
       when the grant was checked.
   * - A grant of a flow two or more slots after the descriptor that completes
       the flow
     - The flow is closed, and the grant is dropped and counted in
       ``GRANTS_DROPPED``.
   * - A grant and a data packet of the sender in one bank
     - The grant is applied first. Which ready flow is sent next is free.
   * - An open and a data descriptor of the same bank
     - The descriptor goes first, and the open waits for a free access. An open
       that waits 16 slots gets a slot in which ``pe_rx_ready`` is low.
   * - An open and a descriptor of the same flow
     - A descriptor is checked against the open flag in the cycle after its
       transfer. A descriptor checked before the open finishes is dropped and
       counted. A packet engine that meets its reuse obligation sends no such
       descriptor.
   * - A completion and a refill of the same flow
     - The completion wins, and the flow does not re-enter the active set.
   * - A placement of a flow by the receiver and a refill of the same flow
     - The receiver's placement wins, and the refill is dropped.
   * - A grant picked for a flow and a rise of its offset in the same cycle
     - The picked grant is sent, and the new offset is granted later.
   * - A grant picked for a flow that then leaves the active set without
       completing
     - The picked grant is sent.
   * - A grant pick and the completion of the same flow
     - A grant that waits in grant issue, or is picked, in the cycle in which
       the completion reaches the send side (c5 of the completing descriptor) is
       cancelled and never appears on ``pe_tx``, unless the TX arbiter loads it
       into the ``pe_tx`` register at the end of that cycle. A grant in the
       ``pe_tx`` register then, or loaded into it at the end of c5, leaves, and
       when it returns it is dropped and counted in ``GRANTS_DROPPED``. While it
       is held, and for ``REUSE_DELAY`` cycles after its transfer, every open
       waits with ``trace_open_ready`` low.
   * - An open with no allowance (``PREFIX`` 0) and a full active set
     - The open places its flow at once. A flow with fewer remaining packets
       than the last entry evicts it, and the evicted flow waits for refill.
   * - An entry among the first K with no pending grant and no packet
     - After between ``IDLE_TIMEOUT`` and 2 x ``IDLE_TIMEOUT`` cycles without a
       placement or a grant, the entry leaves the set, and the entries behind
       it move up. The flow stays open, and its next accepted packet places it
       again and gets a grant at its current offset.
   * - An ``OVERCOMMIT`` write and grant picks
     - The new K is used from the cycle after the register changes.
   * - Several pending flows among the first K
     - The flow with the fewest remaining packets is granted first. Of equal
       counts, the one placed earlier goes first.
   * - More flows needing grants than ``ACTIVE_ENTRIES``
     - Waiting flows re-enter the set round-robin, so the grant order is
       approximate and free.
   * - Several ready flows at the sender
     - They are served round-robin in bursts of up to 16 packets, and each
       ready flow is served within one round of the other ready flows, apart
       from one more turn that a flow can take behind a burst of 3 packets or
       fewer. The order between flows is free for verification, and within a
       flow packets are sent in ascending number.
   * - A grant and a data packet both waiting for ``pe_tx``
     - The kind other than the one sent last goes first, so the two kinds
       alternate. Which goes first is free for verification.
   * - Two completions
     - Records leave in the order of the completing descriptors.
   * - A configuration write and descriptors in flight
     - The new value applies from one cycle between the request and its
       response. Which descriptors see the old value is free.
   * - A ``PREFIX`` write and an open
     - The write is refused while any flow is open or an open is in progress.
       An open is in progress from its drop check, a few cycles after its
       transfer, and a write that reaches the core before that check is
       applied and gives the open its prefix.
   * - A counter event and a write that clears the counter in one cycle
     - The counter is cleared and the event is counted, so it reads 1.

Registers
=========

The registers are 32 bits wide and are reached over the register ring by an
8-bit address. Access rw is read and write, ro is read only, and rc is read and
cleared by a write of any value. Unused bits read 0 and ignore writes.

.. list-table:: Register map
   :header-rows: 1
   :widths: 8 18 8 16 50

   * - Address
     - Name
     - Access
     - Reset value
     - Fields
   * - 0x00
     - ``CONTROL``
     - rw
     - 0x00000001
     - [0] enable. While 0, ``trace_open_ready`` is low, and an open already
       taken still completes. Nothing else stops.
   * - 0x01
     - ``OVERCOMMIT``
     - rw
     - 0x00000004
     - [3:0] K, 1 to 8
   * - 0x02
     - ``GRANT_WINDOW``
     - rw
     - 0x00000040
     - [7:0] W in packets, 1 to 128
   * - 0x03
     - ``PREFIX``
     - rw
     - 0x00000020
     - [7:0] unscheduled prefix U in packets, 0 to 128. A write while any flow
       is open or an open is in progress is refused.
   * - 0x04
     - ``REUSE_DELAY``
     - rw
     - 0x00001000
     - [31:0] cycles (4,096 at reset)
   * - 0x05
     - ``STATUS``
     - ro
     - 0x01000000
     - [10:0] open flows, [22:16] active-set entries in use, [24] start-time
       initialization running
   * - 0x06
     - ``TIMESTAMP``
     - ro
     - 0x00000000
     - [31:0] current timestamp, counting ``clk`` cycles from the core reset
   * - 0x07
     - ``IDLE_TIMEOUT``
     - rw
     - 0x00004000
     - [31:0] idle tick period in cycles (16,384 at reset). An entry among the
       first K with no pending grant leaves the active set after two ticks
       without a placement or a grant. 0 stops the removal.
   * - 0x08
     - ``RX_DROPPED``
     - rc
     - 0x00000000
     - data descriptors dropped
   * - 0x09
     - ``RX_DUPLICATES``
     - rc
     - 0x00000000
     - duplicate data descriptors
   * - 0x0A
     - ``GRANTS_DROPPED``
     - rc
     - 0x00000000
     - grants for a closed flow
   * - 0x0B
     - ``OPENS_DROPPED``
     - rc
     - 0x00000000
     - opens dropped
   * - 0x0C
     - ``FLOWS_COMPLETED``
     - rc
     - 0x00000000
     - completions

The reset values of ``STATUS`` and ``TIMESTAMP`` are those of the first cycle
after a core reset. Counters are 32 bits and stop at all ones. A write of a
value out of range is refused, and the register keeps its value. A write to a
read-only register or to an unlisted address, and a read of an unlisted address,
get status NO_REGISTER with read data 0.

Register ring
=============

Frames
------

A frame is 7 bytes on consecutive ``ring_clk`` cycles with valid high on each,
and valid is low for at least one cycle between frames.

.. list-table:: Frame
   :header-rows: 1
   :widths: 15 85

   * - Byte
     - Content
   * - 0
     - hop count
   * - 1
     - command: [7] response, [6] write, [5:2] zero, [1:0] status
   * - 2
     - register address
   * - 3 to 6
     - data, least significant byte first

.. list-table:: Response status
   :header-rows: 1
   :widths: 15 25 60

   * - Code
     - Name
     - Meaning
   * - 0
     - OK
     - the access was made
   * - 1
     - REFUSED
     - a write out of range, or a ``PREFIX`` write with a flow open
   * - 2
     - CORE_RESET
     - the core domain was in reset, and no access was made
   * - 3
     - NO_REGISTER
     - no register at the address for this access

Node behaviour
--------------

* A request with a non-zero hop count is forwarded with the hop count less one.
* A response is forwarded unchanged.
* A forwarded frame leaves ``ring_out_*`` 2 ``ring_clk`` cycles after
  it arrived.
* A request with hop count zero is taken and not forwarded. The node performs
  the access and then sends a response with hop count 0, the response bit set,
  the write bit copied, the status, the same address, and as data the read
  value, or for a write the register value after the write.
* A frame cut short, with valid low before its seventh byte, is discarded. A
  frame cut short after 2 to 6 bytes that the node forwards leaves it whole,
  and the next node discards it.
* A frame that arrives while the node is busy with its own access or response
  is discarded.
* ``ring_out_valid`` is low between frames.

* A frame cut short after its first byte is not forwarded at all. Bytes
  beyond the seventh are dropped.
* The node is busy from the cycle in which it takes a request until the cycle
  before the last byte of its response is on ``ring_out_*``, and a frame whose
  first byte arrives in that time is discarded.
* The response to a refused write carries the register's unchanged value.
* A CORE_RESET response carries data 0.

The master sends a request only after the response to the previous one has
returned, so the ring carries one frame at a time.

Errors
======

.. list-table:: Error cases
   :header-rows: 1
   :widths: 40 42 18

   * - Case
     - Outcome
     - Counter
   * - Data descriptor for a closed flow
     - dropped
     - ``RX_DROPPED``
   * - Data descriptor with p not below P
     - dropped
     - ``RX_DROPPED``
   * - Data descriptor with p not below base + 128
     - dropped
     - ``RX_DROPPED``
   * - Data descriptor with p below the base, or already received
     - no change
     - ``RX_DUPLICATES``
   * - Grant for a closed flow
     - dropped
     - ``GRANTS_DROPPED``
   * - Grant with an offset above P
     - applied as P
     - none
   * - Grant with an offset not above the allowance
     - no change
     - none
   * - Open for a flow that is open
     - taken and dropped
     - ``OPENS_DROPPED``
   * - Open with 0 bytes or more than 16,776,960 bytes
     - taken and dropped
     - ``OPENS_DROPPED``
   * - Open within ``REUSE_DELAY`` cycles of the flow's completion or of the
       core reset, or while a grant of a completed flow is held on ``pe_tx``
       or left it less than ``REUSE_DELAY`` cycles ago
     - waits, ``trace_open_ready`` low
     - none
   * - Ring write out of range (K 0 or above 8, W 0 or above 128, U above 128)
     - status REFUSED, no change
     - none
   * - ``PREFIX`` write while a flow is open or an open is in progress
     - status REFUSED, no change
     - none
   * - Write to ``STATUS``, ``TIMESTAMP`` or an unlisted address, read of an
       unlisted address
     - status NO_REGISTER, data 0
     - none
   * - Ring access while the core domain is in reset
     - status CORE_RESET, no access
     - none
   * - Frame cut short, or arriving while the node is busy
     - discarded
     - none
   * - Lost data descriptor or grant
     - the flow stays open until a core reset, and leaves the active set once
       idle
     - none
   * - Counter at all ones
     - stays at all ones
     - none

The reuse wait compares (now - start-time word) mod 2^32 with ``REUSE_DELAY``.
A flow that has been idle for close to a multiple of 2^32 cycles can therefore
wait up to ``REUSE_DELAY`` cycles more than needed.

A grant that left on ``pe_tx`` shortly before its flow completed returns for a
closed flow, so ``GRANTS_DROPPED`` can count in normal traffic. The other
counters stay at zero when the packet engine delivers each descriptor once and
meets the delivery bound of the integration notes.

Resets
======

``rst_n`` resets the core domain and ``ring_rst_n`` the ring domain. Each must be
held low for at least 80 ns (68 ``clk`` cycles and 8 ``ring_clk`` cycles) with
both clocks running. Each takes effect 2 to 3 cycles of its own clock after it
falls, and its release 2 to 3 cycles after it rises.

.. list-table:: Resets
   :header-rows: 1
   :widths: 14 30 26 30

   * - Reset
     - Clears
     - Keeps
     - Ports show
   * - Core alone
     - every core flop: open, waiting and ready flags, active set, pipelines,
       queues including waiting completion records, configuration registers
       (to their reset values), counters and the timestamp
     - memory contents, which are not used again before they are written, and
       the ring node with its forwarding
     - ``pe_rx_ready``, ``pe_tx_valid``, ``trace_open_ready`` and
       ``trace_done_valid`` are low. A ring access to this node gets
       CORE_RESET.
   * - Ring alone
     - the ring node and the ring side of the handshake, and the frames that
       are on the ring
     - the core, its configuration and its traffic
     - ``ring_out_valid`` is low and ``ring_in_*`` is ignored. The core ports
       are unaffected.
   * - Both
     - everything listed for each reset alone
     - memory contents
     - all ready and valid outputs low

After a core reset all flows are closed. The block writes time zero into each
start-time word, which takes 256 cycles with ``trace_open_ready`` low and
``STATUS[24]`` set. ``pe_rx`` accepts descriptors during this time, and since
all flows are closed, data descriptors and grants are dropped and counted. The
timestamp restarts at 0 in the first cycle after the reset, and ``pe_rx_ready``
can first be high in the third cycle after the reset.

After a ring reset alone, a request that the core had already seen is applied
at most once, and its response is lost. The master must then repeat the access
when it needs the result.

A ring access can get CORE_RESET for up to 3 ``ring_clk`` cycles after
``rst_n`` rises, because the ring node sees the core reset through its own
synchronizer. No access reaches the core while it is in reset. An access that
the core has taken before a core reset falls is answered with status OK and
its value, or with CORE_RESET and data 0. A write answered OK took effect, and
the reset then returns the register to its reset value.

A frame that starts before the ring reset has ended loses its first bytes and
is discarded as cut short.

Throughput and latency
======================

.. list-table:: Throughput and latency
   :header-rows: 1
   :widths: 45 25 30

   * - Figure
     - Value
     - Condition
   * - Received descriptors
     - 1 every 2 cycles
     - sustained traffic, ``trace_done_ready`` high
   * - Received descriptors, worst case
     - 1 every 2.125 cycles
     - opens and refills starved of memory access
   * - Transmit descriptors
     - 1 every 2 cycles
     - sustained traffic, ``pe_tx_ready`` high
   * - Completion records
     - at most 1 every 2 cycles
     -
   * - Grant latency
     - 8 cycles, at most 10
     - from the ``pe_rx`` transfer to the first cycle with ``pe_tx_valid`` high
       for the grant, without contention
   * - Completion record latency
     - 7 cycles
     - from the completing ``pe_rx`` transfer to the first cycle with
       ``trace_done_valid`` high, completion queue empty
   * - Open latency
     - 17 cycles, or 16 when the open transfers in the second cycle of a slot
     - from the ``trace_open`` transfer to the first cycle with ``pe_tx_valid``
       high for the flow's first data descriptor, idle block, reuse delay
       already passed; in a busy block the open's write can wait for the
       memory, behind received grants and the pacer's write-backs, for up to
       16 slots and a guard slot (specification, Memory schedule), and the
       first data descriptor comes that much later
   * - Start-time initialization
     - 256 cycles
     - after each core reset
   * - Ring forwarding delay
     - 2 ``ring_clk`` cycles
     - each node
   * - Ring access
     - 7 ``ring_clk`` cycles
     - from the cycle with the last request byte on ``ring_in_*`` to the cycle
       with the first response byte on ``ring_out_*``, ``clk`` at 850 MHz or
       1 GHz

Late change: per-flow prefix
============================

The late change moves the unscheduled prefix from the ``PREFIX`` register to a
value that each flow-open command carries. It is built as an ECO of the frozen
database, and the result is the ECO database. Everything above describes the
frozen database. In the ECO database the statements below replace every
statement above on ``PREFIX`` and on the prefix U. Ports, widths, handshakes,
timing and the other registers do not change.

.. list-table:: Flow-open command in the ECO database, ``trace_open_data``
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 63:48
     - ignored
   * - 47:40
     - unscheduled prefix U\ :sub:`f` of this flow in packets, 0 to 128
   * - 39:16
     - total bytes B, 1 to 16,776,960
   * - 15:10
     - ignored
   * - 9:0
     - flow id

A field of zero means a prefix of 0, so a command written for the frozen
database, whose bits 47:40 are ignored there and take the ``PREFIX`` value (32
after reset), opens a flow with no unscheduled packets in the ECO database.

Operation in the ECO database:

- The sender may send packets numbered below its allowance, which starts at
  min(P, U\ :sub:`f`) for the prefix of the flow's open command. An open with
  U\ :sub:`f` = 0 gives no allowance, and the flow's first packet waits for a
  grant.
- A flow with P greater than U\ :sub:`f` is kept in the active set. A flow with
  U\ :sub:`f` = 0 is placed by its open, with key P and grant offset min(P, W), so
  its first grant needs no data packet. A flow with 0 < U\ :sub:`f` < P is placed
  by each accepted data descriptor, from the first one on, with the remaining
  packets as key and grant offset min(P, base + W), as in the frozen database.
  A flow with P at most U\ :sub:`f` sends all its packets unscheduled, gets no
  grant, and never enters the active set.
- Each flow keeps the prefix of its own open from the open to its completion.
  Flows with different prefixes can be open together; each is served by its own
  prefix, and nothing orders them beyond what the operation rules above give.
- A flow id that is opened again, after its completion and the reuse delay, with
  a different prefix runs on the new prefix alone.
- An open whose prefix field is above 128 is taken and dropped, counted in
  ``OPENS_DROPPED``, and opens nothing, as an open of 0 bytes is. Every open
  that is dropped (its flow already open, its size out of range, or its prefix
  above 128) is dropped at its drop check, a few cycles after its transfer,
  without waiting for ``REUSE_DELAY`` or for a held grant.
- The open flows of ``STATUS[10:0]`` count an open from its drop check to its
  flow's completion, so an open that waits for ``REUSE_DELAY`` or for a held
  grant already counts, although descriptors of its flow are still dropped as
  for a closed flow. The frozen database counts the same way.
- The open latency given above holds for an open with a prefix of at least 1.
  With a prefix of 0 the first data packet follows the first grant's round
  trip through the packet engine.
- ``PREFIX`` is removed: address 0x03 is an unlisted address, and a read or write
  there answers status NO_REGISTER with data 0. No write is refused because
  flows are open; REFUSED remains for writes out of range of ``OVERCOMMIT`` and
  ``GRANT_WINDOW``.

.. list-table:: Changes to the error cases in the ECO database
   :header-rows: 1
   :widths: 45 30 25

   * - Case
     - Response
     - Counter
   * - Open with 0 bytes, more than 16,776,960 bytes, or a prefix field above
       128
     - taken and dropped
     - ``OPENS_DROPPED``
   * - Read or write of address 0x03
     - status NO_REGISTER, data 0
     - none
   * - ``PREFIX`` write while a flow is open or an open is in progress
     - the case no longer exists
     -

.. list-table:: Changes to where requests meet in the ECO database
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - An open with a prefix of 0 and a full active set
     - The open places its flow at once, as an open with ``PREFIX`` 0 does in the
       frozen database.
   * - A ``PREFIX`` write and an open
     - No longer applies: the open carries its prefix.
   * - Two open flows with different prefixes
     - Each flow's allowance and its need for grants follow its own prefix.

The ECO's scan flops: each register that the change adds (the captured prefix
field of the open and the prefix in the receiver's c3 and c4 registers) is a
scan flop stitched into the chain nearest to it, and each register that the
change removes (``PREFIX``) leaves its chain. The chains' lengths in the ECO
database are given in the integration notes.

Metal-only change: grant hold
=============================

Bit 1 of ``CONTROL`` holds grants. It is added to the ECO database by a metal-only
change, and the result is the metal-only database, which also carries the late
change above. Everything else in this specification, with the section Late
change: per-flow prefix, applies to it unchanged.

.. list-table:: ``CONTROL`` in the metal-only database
   :header-rows: 1
   :widths: 8 18 8 16 50

   * - Address
     - Name
     - Access
     - Reset value
     - Fields
   * - 0x00
     - ``CONTROL``
     - rw
     - 0x00000001
     - [0] enable, as above. [1] ``grant_hold``, reset 0. While 1, grant issue
       picks no new grant. Bits 31:2 read 0 and ignore writes.

A write of ``CONTROL`` sets both bits. In the frozen and the ECO databases bit 1
ignores writes and reads 0, so a driver written for them may have set it. A
driver that means no hold must write bit 1 as 0, and one that changes only
``enable`` must write bit 1 with the value that it read. The response to a
write carries both bits as written, since it returns the register value after
the write. The core reset clears the bit, and a ring reset alone keeps it.

While ``grant_hold`` is 1:

- No grant is picked from the first K entries, and no entry loses its pending
  grant. A flow's grant offset keeps rising with the packets it receives.
- At most two grant descriptors are transferred on ``pe_tx`` after the cycle in
  which the bit becomes 1, and so at most two after the write's response. These
  are grants that are already in the ``pe_tx`` register or in grant issue, and
  one picked in the next cycle, since the first-K window follows the bit one
  cycle late.
- Received data descriptors and grants, flow opens with their unscheduled
  prefixes, completions with their records, refill of the active set, the
  counters and the register ring work as with the bit at 0. The sender goes on
  sending the packets that its allowance covers, so a flow whose total is at
  most its prefix completes during the hold, and a flow with a prefix of 0 sends
  nothing.
- No entry leaves the active set as idle. The idle age still rises, so after
  the release an entry among the first K with no pending grant and neither a
  placement nor a grant for two ticks leaves as it would have without the hold.

When the bit returns to 0, grant issue resumes one cycle later on the first K
entries of that time, in the usual order, and each grant carries the offset
that its flow reached during the hold. The grant latency of the throughput and
latency table is stated with the bit at 0, and the throughput figures hold with
the bit at 0.

.. list-table:: Changes to where requests meet in the metal-only database
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - A ``CONTROL`` write of bit 1 and grant picks
     - The new value is used by grant issue from the cycle after the register
       changes, as for an ``OVERCOMMIT`` write.
   * - A hold and the completion of a flow with a grant in grant issue
     - The grant is cancelled as with the bit at 0. A grant already in the
       ``pe_tx`` register leaves and returns as a grant for a closed flow.
   * - A hold and an ``OVERCOMMIT`` write
     - The new K is used from the release.
   * - A hold and an entry with a pending grant
     - The entry is never idle, so it stays in the set and is granted after the
       release unless it is evicted or completes.

The bit's flop is a spare scan flop of the base and already sits in a scan
chain, so the chains of the metal-only database are those of the ECO database.

Speed grade tgen_fast
=====================

The speed grade ``tgen_fast`` runs ``clk`` at 1 GHz (1.0 ns). It has the ports,
pins, descriptor formats, handshakes, registers, ordering rules, error cases and
resets of the metal-only database, as this document gives them with the
sections Late change: per-flow prefix and Metal-only change: grant hold.
``ring_clk`` stays at 100 MHz. Every figure counted in ``clk`` cycles keeps its
count, so a figure given in time becomes shorter, and the elapsed cycles of a
completion record and ``TIMESTAMP`` count cycles of 1.0 ns.

.. list-table:: Throughput and latency of the 1 GHz grade
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Cycles
     - At 1 GHz
     - At 850 MHz
   * - Received descriptors
     - 1 every 2
     - 1 every 2.0 ns
     - 1 every 2.35 ns
   * - Received descriptors, worst case
     - 1 every 2.125
     - 1 every 2.125 ns
     - 1 every 2.50 ns
   * - Transmit descriptors
     - 1 every 2
     - 1 every 2.0 ns
     - 1 every 2.35 ns
   * - Grant latency
     - 8, at most 10
     - 8.0 ns, at most 10.0 ns
     - 9.4 ns, at most 11.8 ns
   * - Completion record latency
     - 7
     - 7.0 ns
     - 8.2 ns
   * - Open latency
     - 17, or 16 in a slot's second cycle
     - 17.0 ns, or 16.0 ns
     - 20.0 ns, or 18.8 ns
   * - Start-time initialization
     - 256
     - 256 ns
     - 301 ns
   * - Minimum reset length
     - 80 ``clk`` and 8 ``ring_clk``
     - 80 ns
     - 80 ns (68 ``clk`` cycles)
   * - ``REUSE_DELAY`` at reset
     - 4,096
     - 4.1 us
     - 4.8 us
   * - ``IDLE_TIMEOUT`` at reset
     - 16,384
     - 16.4 us
     - 19.3 us

The conditions are those of the throughput and latency table above. The ring
forwarding delay of 2 ``ring_clk`` cycles does not depend on ``clk``.
