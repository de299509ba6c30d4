=================
tgen integration
=================

tgen is a flat hard block of 244.512 by 164.160 um in ASAP7, with 16 SRAM macros
inside. The appliance chip carries four instances, one for each 800 Gb/s test
port. Each instance is connected to its port's packet engine on the south edge
and to the trace replay unit on the west edge, and the four instances share one
register ring on their north edges. These notes give what the chip must provide
for the block to meet its specification.

Clocks
======

.. list-table:: Clocks
   :header-rows: 1
   :widths: 15 20 25 40

   * - Clock
     - Frequency
     - Entry point
     - Drives
   * - ``clk``
     - 850 MHz (1.176 ns)
     - south edge, centre
     - every core flop, clock gate and macro clock pin
   * - ``ring_clk``
     - 100 MHz (10 ns)
     - north edge, west end
     - the ring node

The two clocks are asynchronous to each other, and the block synchronizes
everything that crosses between them. In scan shift both clocks run at 10 ns.
Both clocks must run whenever either reset is applied, because the resets are
synchronous.

Resets
======

``rst_n`` (west edge) resets the core domain and ``ring_rst_n`` (north edge,
west end) resets the ring domain. Both are active low and may be asserted and
released at any time, because each is synchronized inside the block. Each must
be held low for at least 80 ns with both clocks running. Either reset can be
applied alone. A core reset is followed by a 256-cycle initialization during
which the block takes no flow-open command.

Packet engine
=============

The packet engine closes the transport loop. It turns each transmit descriptor
into a received descriptor as
``pe_rx_data = {pe_tx_data[79], 31'b0, pe_tx_data[31:0]}`` and returns it on
``pe_rx``. It must deliver or discard every transmit descriptor within
``REUSE_DELAY`` - 16 cycles of ``clk``, counted from its transfer on ``pe_tx``,
and it may hold ``pe_tx_ready`` low for any time. The register resets to 4,096
cycles (4.8 us) and must be set to at least the engine's longest delay plus 16.
It must also be more than 16, which keeps it longer than the update pipeline,
because a descriptor that found its flow open must leave the pipeline before
the flow id is reopened.

The block relies on this bound when it reuses a flow id. An open waits until
``REUSE_DELAY`` cycles have passed since the flow's completion time, which is
the transfer of its completing descriptor on ``pe_rx``. A grant of the flow that
waits inside the block is cancelled at the completion, in c5 of the completing
descriptor, unless the TX arbiter loads it into the ``pe_tx`` register at the
end of that cycle. A grant that is in the ``pe_tx`` register at the end of c5
cannot be withdrawn, because valid holds until the transfer, so every open waits
while it is held and for ``REUSE_DELAY`` cycles after its transfer. The 16
cycles cover the pipeline from the completing descriptor's transfer to its
completion in c5, during which a grant of the flow can still transfer on
``pe_tx``. A descriptor that is late beyond the bound could be applied to a new
flow of the same id.

The engine may reorder descriptors of different flows and of the same flow. The
transport does no loss recovery, so a discarded descriptor leaves its flow open
until the next core reset. The engine should discard descriptors only where the
test means to lose them. A flow that waits for a lost packet leaves the active
set after ``IDLE_TIMEOUT`` to 2 x ``IDLE_TIMEOUT`` cycles, so that it does not
hold one of the K grant places. ``IDLE_TIMEOUT`` should be set above the longest
time from a grant to its first packet, which is the engine's round trip plus the
sender's wait for its turn. A shorter value costs repeated grants, not
correctness.

``pe_rx_ready`` is high at most every other cycle, so the engine must be able to
hold a descriptor on ``pe_rx`` for a cycle. ``pe_tx_valid`` is low for at least
one cycle after each transfer.

Trace replay
============

The trace replay unit sends flow-open commands on ``trace_open`` and takes
completion records from ``trace_done``. A record that is not taken holds
``pe_rx_ready`` low once the block's completion queue nears full, so a held
``trace_done_ready`` slows the whole instance but loses no record.

Register ring
=============

The four instances and the ring master form one loop. The master's output drives
``ring_in_*`` of the first instance, each instance's ``ring_out_*`` drives the
next instance's ``ring_in_*``, and the last instance's ``ring_out_*`` returns to
the master. ``ring_in_*`` sits at the west end of the north edge and
``ring_out_*`` at the east end, so instances placed side by side in a row chain
with short wires.

.. list-table:: Hop counts
   :header-rows: 1
   :widths: 40 30 30

   * - Instance, counted from the master
     - Hop count of a request
     - Nodes that forward the request
   * - first
     - 0
     - none
   * - second
     - 1
     - 1
   * - third
     - 2
     - 2
   * - fourth
     - 3
     - 3

Each node forwards a frame exactly 2 ``ring_clk`` cycles after it arrives. The
response of an instance travels through the instances after it, unchanged, back
to the master. A request with hop count 4 or more is taken by no instance and
returns to the master as a request with its hop count less 4. The master must
send one frame at a time, and send the next request only after the previous
response has returned, because a node discards a frame that arrives while it is
busy. A response with status CORE_RESET means that the instance's core was in
reset, and the access can be repeated after the reset.

Supply and IR drop
==================

The block's supply pins are its M9 straps, 2 um wide, with VDD and VSS
alternating at a pitch of 6.48 um for each net. The chip feeds them from bumps
over the block. The block's IR figure assumes the following bumps:

* each rail's bumps on a square lattice with a pitch of 50 um,
* the VDD lattice centred on the block, and the VSS lattice 25 um east of it, so
  that the two rails alternate along each row of bumps,
* square pads of 16 um, which gives 15 VDD and 12 VSS bumps over the block.

A pad feeds each M9 strap of its net that it covers, at the strap's crossings
with the net's M8 straps under the pad, so every pad feeds two straps at two or
three points each. ``scripts/power_sources.py`` writes these points from a DEF
of the block for ``power.sources`` in the sign-off configuration, and
``--shift`` moves the lattice for another placement on the chip's bump array.
The points must be written again whenever the grid or the outline changes.

With this model the block's own static drop is 1.5% of 0.7 V at most, and 2.1%
when the lattice is moved half a pitch along x, which swaps the rails' bump
columns. The limit of 3% (21 mV) on each rail is the block's own share. The
chip's drop from the bumps to the feed points adds to it, and the chip's grid
must keep that part within the chip's budget. The figure assumes 3 mW for each
256x128 macro and 2 mW for each other macro on top of the macros' Liberty
power, and the logic's power in the sustained workload.

Signals route on M1 to M7 inside the block, and M8 and M9 carry its grid, so the
chip must not route signals over the block.

Port budgets
============

The block is built for the following delays outside it, each in the setup check
at the slow corner.

.. list-table:: Port budgets
   :header-rows: 1
   :widths: 40 20 40

   * - Ports
     - Outside the block
     - Side
   * - ``pe_rx_*``, ``pe_tx_*``
     - 765 ps
     - south
   * - ``trace_open_*``, ``trace_done_*``
     - 530 ps
     - west
   * - ``ring_in_*``, ``ring_out_*``
     - 4.5 ns
     - north
   * - every port in scan shift
     - 4.0 ns
     - all

Each budget is measured against the mean arrival of the clock at the block's
port registers, not against the clock pin. The chip's timing of a path into or
out of the block must therefore use the block's timing model, which includes
the insertion delay from the clock pin to the port registers. Every input is
assumed to be driven by ``BUFx2_ASAP7_75t_R`` or stronger, and every output to
drive at most 10 fF. The block's clock insertion delay is given in `Hand-off
views`_.

On the ring, the block uses at most 10 - 4.5 = 5.5 ns of a path on each side of
a chip wire. The path from one instance's ``ring_out_*`` to the next one's
``ring_in_*`` is met when the two instances' figures from the timing model, the
wire and the ``ring_clk`` skew between them fit in 10 ns.

Pin sides
=========

.. list-table:: Pin sides
   :header-rows: 1
   :widths: 30 70

   * - Side
     - Pins
   * - South, centre
     - ``clk``
   * - South, east half
     - ``pe_rx_data``, ``pe_rx_valid``, ``pe_rx_ready``
   * - South, west half
     - ``pe_tx_data``, ``pe_tx_valid``, ``pe_tx_ready``
   * - West
     - ``rst_n``
   * - West, upper half
     - ``trace_open_data``, ``trace_open_valid``, ``trace_open_ready``
   * - West, lower half
     - ``trace_done_data``, ``trace_done_valid``, ``trace_done_ready``
   * - North, west end
     - ``ring_clk``, ``ring_rst_n``, ``ring_in_data``, ``ring_in_valid``
   * - North, centre
     - ``scan_en``, ``scan_in``, ``scan_out``
   * - North, east end
     - ``ring_out_data``, ``ring_out_valid``

Scan
====

The block has eight scan chains. Chains 0 to 6 hold the ``clk`` flops and chain
7 the ``ring_clk`` flops, so each chain shifts on one clock. ``scan_en`` also
enables all clock gates, so the chains shift through gated flops. In the
frozen database of release 1.2 chains 0 to 5 hold 1,153 flops each, chain 6
holds 1,152 and chain 7 holds 91, the 49 spare flops included (doc/spare_cells.rst;
release 1.1: 1,146, 1,145 and 91). ``SDFHx1`` has only an inverting output, so a
chain with an odd number of flops inverts the data it shifts: chains 0 to 5 and
7 do, chain 6 does not. ``make scan-shift`` traces and simulates every chain.

Within a chain the flops of one clock gate follow each other, and after the
clock tree is built they are ordered leaf buffer by leaf buffer, so that most
links join two flops on the same leaf and need no hold buffer. A chain crosses
into another clock gate's branch about once for each branch it visits. The
order of the flops along each chain changed in release 1.1 and the spare flops
joined the chains in release 1.2, so a tester's scan patterns fit only the
release they were written for.

Spare cells
===========

From release 1.2 the base layers hold clusters of spare cells (49 in release
1.2, one within 28 um of every standard cell), each with a
scan flop, gates and a tie-high and tie-low cell, so that a later functional
change can be made by metal alone (doc/spare_cells.rst). Such a change keeps
the outline, the pins and their order, and every cell in place, so the LEF
abstract and the chip's floorplan and routing to the block stay as they are; a
spare flop taken into use stays on its scan chain.

The ECO database
================

The late change (the per-flow prefix, see the interface specification's
section Late change: per-flow prefix) is taken into the frozen database as an
ECO (``make eco``; runs/eco-prefix.rst). The ECO database keeps the outline,
every pin with its shape, layer and order, the macros and every frozen cell in
place, except the 261 removed cells and the 17 cells that the patch step's
repair resized and legalization moved (release 1.2 build); the sign-off
configuration of the ECO database (signoff/tgen_eco.toml, table ``frozen``)
checks this against the frozen database. Its LEF abstract and pin order,
written by ``make eco-views``, are the same as the frozen database's, line for
line, so the chip's floorplan and routing to the block stay as they are.

At the pins, only the meaning of ``trace_open_data[47:40]`` changes: the frozen
database ignores these bits, and the ECO database reads them as the flow's
prefix. Its timing model therefore carries setup and hold arcs for these eight
inputs, which the frozen model does not (318 timing groups against 302). A
trace replay unit written for the frozen database sends zeros there, which the
ECO database takes as a prefix of 0.

At the registers, the ECO removes the eight flops of the ``PREFIX`` register
(``u_config.cfg_prefix``) and adds 24: the captured prefix of the open
(``u_receive.u_open.prefix``) and the prefix in the receiver's c3 and c4
registers (``u_receive.u_pipeline.c3_prefix``, ``c4_prefix``). Each added flop
is a scan flop stitched in after the nearest flop of its clock in a chain that
holds less than an equal share of the core flops, and the removed flops leave
their chains. In the release 1.2 build chains 0, 1 and 3 to 6 hold 1,156 flops
each, chain 2 holds 1,150 and chain 7 holds 91, so only chain 7 inverts. A
tester's scan patterns for the frozen database do not fit the ECO database.

In its sign-off run (runs/spares-and-fixes.rst, section ECO sign-off), the ECO
database of the release 1.2 build signs off at +6.3 ps of setup at SS and
+0.6 ps of hold at FF (against +16.8 and +7.0 ps for the frozen database). The
hold figure is a scan link inside the block, into ``c4_prefix[0]``; the new
prefix flop ``u_receive.u_open.prefix[0]``, whose input ``trace_open_data[40]``
is timed against the port budget of the reference register, was moved to a
slower threshold flavour after routing to meet hold there. These are the
figures that ``signoff run`` measured on the block alone. The project ran no
flat chip-level timing, so the chip team should time the block flat in its own
run, on the ECO database's views and with the real arrival of
``trace_open_data``, before the top is closed. ``make eco-views`` writes its
views into ``build/tgen_eco/views`` as described below. The figures in the
tables below are of the frozen database.

The metal-only database
=======================

The second late change, grant hold (CONTROL bit 1, see the interface
specification's section Metal-only change: grant hold), is taken onto the
routed ECO database by spare cells and metal alone (``make meco``;
runs/metal-only-grant-hold.rst), as database ``build/tgen_meco``. Every cell,
fill and tap keeps its master and place, and only the wires and vias of 27 nets
change, on M1 to M6; the sign-off configuration signoff/tgen_meco.toml keeps
the base layers, the outline, the pins and their order of the ECO database
(table ``frozen``). Its LEF abstract and pin order, written by ``make
meco-views``, are the same as those of the other two databases, and its timing
model has the same 318 timing groups as the ECO database's: no pin changes its
meaning. The spare flop that holds the bit was already on a core chain, so the
chains and their lengths are those of the ECO database. Its sign-off run reads
the ECO database's +6.3 ps of setup at SS and +0.6 ps of hold at FF.

A driver that writes CONTROL must now write bit 1 as 0 unless it means to hold
grants; in the earlier databases that bit ignored writes.

The 1 GHz grade
===============

The speed grade ``tgen_fast`` runs ``clk`` at 1 GHz and has the function of
the metal-only database (the interface specification's section Speed grade
tgen_fast). It is built from RTL as a database of its own, with its own spare
cells, in ``build/tgen_fast`` (``make fast-gds``), and signed off with
signoff/tgen_fast.toml. It keeps the outline of 244.512 by 164.160 um, every
pin with its shape, layer and order, and the M8 and M9 grid of the frozen
database, and its sign-off configuration holds the ports, pins, pin order and
outline to those of the frozen database (table ``frozen``). Its LEF abstract
and pin order are therefore those of the 850 MHz databases, and either grade
drops into the same place in the chip's floorplan, with the same bumps and the
same routing to the block. The round 7 database of the grade (flow of commit
99b54c4) passed sign-off on 2026-12-27, and its views were written the same day:
its LEF is byte for byte that of the frozen database's views, and its pin order
file differs only in the header line that names the database
(runs/fast-grade-database.rst). It is not yet part of a release run; the README
gives its status.

.. list-table:: Clocks of the 1 GHz grade
   :header-rows: 1
   :widths: 15 20 25 40

   * - Clock
     - Frequency
     - Entry point
     - Drives
   * - ``clk``
     - 1 GHz (1.0 ns)
     - south edge, centre
     - every core flop, clock gate and macro clock pin
   * - ``ring_clk``
     - 100 MHz (10 ns)
     - north edge, west end
     - the ring node

Its constraints are constraints/tgen_fast_func.sdc and
constraints/tgen_fast_shift.sdc. Each sets the core period to 1,000 ps and reads
the 850 MHz file of its mode, so the port budgets of `Port budgets`_, the
uncertainty, the on-chip variation and the driver and load assumptions are those
of ``tgen``, and every ``set_max_delay`` bound is one core period. Inside the
block 200 ps remain on ``pe_*`` (376 ps at 850 MHz), so the chip must meet the
budgets as they stand. The chip must time the grade with the grade's own timing
model, not with that of an 850 MHz database.

``REUSE_DELAY`` and ``IDLE_TIMEOUT`` count ``clk`` cycles, which are 1.0 ns in
the grade. The packet engine's delay in cycles is therefore 1.176 times its
figure at 850 MHz, and a ``REUSE_DELAY`` set near its bound for the 850 MHz
block must be raised by that ratio. At reset ``REUSE_DELAY`` is 4,096 cycles
(4.1 us). The resets must be held low for at least 80 ns, as for ``tgen``.

The grid, the bump model and the feed points of `Supply and IR drop`_ apply
unchanged, and the IR estimate takes 3.53 mW for each 256x128 macro and
2.35 mW for each other macro, scaled to the clock. The block keeps 3% of drop
on each rail as its own share.

The grade has eight scan chains with the stitching rules of `Scan`_, but its
netlist and spare cells are its own, so the chain lengths and a tester's scan
patterns of the 850 MHz databases do not fit it: in the round 7 database chains
0 to 6 hold 1,173 or 1,174 flops and chain 7 holds 91. Its spare cells are listed
in doc/spare_cells_fast.csv, generated by ``make fast-spare-list``.
``make fast-views`` writes the grade's hand-off views into
build/tgen_fast/views, with the grade's constraints. The timing model is written
from an SDC without a driving cell on the clock ports, one corner in each
session.

Hand-off views
==============

``make views`` writes the views of the frozen database (``build/tgen``) into
``build/tgen/views``, ``make eco-views`` those of the ECO database
(``build/tgen_eco``) into ``build/tgen_eco/views``, and ``make meco-views``
those of the metal-only database into ``build/tgen_meco/views``. Each reads only
``final.odb``, ``final.spef`` and ``final.gds`` of its database, and
``make views-sdc-test`` reads every SDC back. The figures below are from a run
of ``make views`` on the frozen database of the release 1.1 build
(runs/scan-along-tree.rst), at commit 57ff22e.

.. list-table:: Views
   :header-rows: 1
   :widths: 25 75

   * - File
     - How it is made
   * - ``tgen.gds``
     - the flow's stream of the routed database; the SRAM macros have no
       layout in it and are placed by their LEF
   * - ``tgen.lef``
     - ``write_abstract_lef -bloat_occupied_layers``: 244.512 x 164.16 um, the
       319 signal pins on their layers, VDD and VSS as 37 M9 straps each, and
       one obstruction on every layer from M1 to M9, so the chip routes no
       signal over the block
   * - ``tgen.v``
     - ``write_verilog`` without fillers and taps
   * - ``tgen_ss.spef``, ``tgen_ff.spef``
     - the kit has one set of extraction rules, so both are the same
       extraction and the corners differ only in their libraries
   * - ``tgen_ss.lib``, ``tgen_ff.lib``
     - ``write_timing_model``, one corner a session: each session loads only
       that corner's libraries and the SPEF, with the functional constraints
       and no driving cell on ``clk`` or ``ring_clk``. With a driving cell on
       the clock ports, every clock arc grew by about 64 ps at SS. The models
       carry no on-chip variation derate, which the chip applies itself.
   * - ``tgen_ss.sdc``, ``tgen_ff.sdc``, ``tgen_shift_ss.sdc``,
       ``tgen_shift_ff.sdc``
     - one mode at one corner each, written from the final database. Every
       port delay is a number counted from the clock pin: the budget plus the
       clock's arrival at the block's reference register at that corner, which
       the file's header gives. They read back in a clean session without the
       sign-off tool's files (``make views-sdc-test``). One file for both
       corners was tried: it matched setup at SS and hold at FF, but moved port
       hold at SS by up to 127 ps, so the files stay per corner.
   * - ``tgen_pins.csv``
     - the pin order: each pin's name, side, layer, centre and order along its
       edge, counted clockwise from the lower-left corner; 133 pins on the west
       edge (M4), 37 on the north edge and 149 on the south edge (M5), none on
       the east edge

.. list-table:: Timing model figures (ps)
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - SS
     - FF
   * - ``clk`` insertion delay to the registers, min / max
     - 220.0 / 351.6
     - 137.5 / 228.2
   * - ``ring_clk`` insertion delay, min / max
     - 119.0 / 145.7
     - 77.0 / 92.5
   * - ``clk`` to ``pe_tx_valid``, rise / fall at 11.52 fF
     - 509.7 / 494.1
     - 294.5 / 295.9
   * - ``clk`` to ``trace_open_ready``, rise / fall
     - 590.4 / 577.4
     - 329.5 / 331.9
   * - ``ring_clk`` to ``ring_out_valid``, rise / fall
     - 436.7 / 430.7
     - 267.9 / 257.4
   * - ``pe_rx_valid`` setup / hold
     - -97.5 / 134.5
     - -80.3 / 99.0
   * - ``trace_open_valid`` setup / hold
     - 10.6 / 129.9
     - -18.8 / 92.8
   * - ``ring_in_valid`` setup / hold
     - 397.1 / 6.9
     - 179.9 / 21.1

The clock-tree path of ``clk`` to its reference register arrives 305.3 ps
(early) to 355.3 ps (late) at SS and 176.3 to 203.1 ps at FF; that of
``ring_clk`` 181.6 to 215.5 ps at SS and 99.4 to 115.8 ps at FF. These are the
arrivals from which the port budgets count.

In the sign-off runs of the release 1.2 build (runs/spares-and-fixes.rst),
``signoff run`` measured a hold slack at FF of +7.0 ps on the frozen database
and +0.6 ps on the ECO and metal-only databases. These figures are of the block alone. The project ran no flat
chip-level timing, so the chip team should time the block flat in its own run
and check hold inside the block there. Paths through the SRAM
macros rest on the macros' typical view, derated by 10% at both corners, and
are estimates. The timing models are of the functional mode only; the shift
mode's SDC files are given, and its model is not written.
