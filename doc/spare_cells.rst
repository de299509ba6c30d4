===========
Spare cells
===========

The base layers of tgen hold spare cells so that a later functional change
can be made by metal alone. The spares are grouped in clusters spread over the
standard-cell area, every cluster holds the same cells, and every standard
cell lies within 28 um of a cluster's centre. A change takes the spares nearest
to the logic that it joins, rewires their inputs from the cluster's ties to
that logic, and routes only the changed nets.

Cluster contents
================

The mix follows what a small change in this block needs. The late change
(per-flow prefix) is a record of one such change: its patch used scan flops,
buffers, AND-OR and OR-AND gates, NAND, NOR and inverters, almost all in RVT
with the flops in LVT, and its repair added buffers for hold. The kit has no
two-input multiplexer, so an AO22 with the cluster's inverter takes its place.
A cell's threshold flavour cannot change in a metal-only change, so the
inverter, NAND and NOR come in RVT and in LVT, the faster one for a path with
little setup slack.

.. list-table:: Cells of one cluster
   :header-rows: 1
   :widths: 16 30 10 44

   * - Role
     - Cell
     - Area (um2)
     - Use
   * - ``flop``
     - SDFHx1_ASAP7_75t_L
     - 0.3645
     - a new register bit, already on a core scan chain
   * - ``buffer``
     - BUFx2_ASAP7_75t_R
     - 0.0729
     - a buffer on a long new net, or hold delay
   * - ``delay``
     - HB1xp67_ASAP7_75t_R
     - 0.0583
     - hold delay
   * - ``inverter``, ``inverter_l``
     - INVx1_ASAP7_75t_R, INVx1_ASAP7_75t_L
     - 0.0437 each
     - inversion, the select of a multiplexer
   * - ``nand``, ``nand_l``
     - NAND2x1_ASAP7_75t_R, NAND2x1_ASAP7_75t_L
     - 0.0875 each
     - gating, decoding
   * - ``nor``, ``nor_l``
     - NOR2x1_ASAP7_75t_R, NOR2x1_ASAP7_75t_L
     - 0.0875 each
     - gating, decoding, a synchronous clear
   * - ``aoi``
     - AOI21x1_ASAP7_75t_R
     - 0.1166
     - an enable with a clear
   * - ``oai``
     - OAI21x1_ASAP7_75t_R
     - 0.1166
     - an enable with a set
   * - ``xor``
     - XOR2x2_ASAP7_75t_R
     - 0.1604
     - a compare or a polarity change
   * - ``mux``
     - AO22x1_ASAP7_75t_R
     - 0.1312
     - a two-input multiplexer with ``inverter`` on its select
   * - ``tie_high``, ``tie_low``
     - TIEHIx1_ASAP7_75t_L, TIELOx1_ASAP7_75t_L
     - 0.0437 each
     - the constants of the cluster's unused inputs, and of a change

A cluster holds 15 cells and 1.545 um2, and no SLVT cell.

Placement
=========

The core is divided into tiles of 26 um. After global placement, every tile
that holds at least 1 um2 of standard cells gets a cluster at the centroid of
its cell area, and detailed placement legalizes the cluster's cells beside it.
A tile under that bound gets a cluster too where one of its cells lies more
than 25 um from every other cluster's centroid. Each macro's clock pin counts
as such a cell, because the clock tree puts the macro's leaf buffer beside it.
The floorplan check holds every database to 28 um. On the global placement of
the mended RTL (the scan-stitch stage run on the 6_global_place checkpoints of
commit 7ad7260), the frozen level gets 56 clusters, 840 cells and 86.6 um2 with
its farthest cell 27.2 um from a centre, and the 1 GHz grade 54 clusters and
83.5 um2 with 25.8 um. Without the rule the frozen placement left a port buffer
54.8 um and two macro clock buffers 54.3 and 45.9 um from the nearest cluster.

Connections
===========

Every input of a spare gate is tied: NOR and OAI inputs to the cluster's
tie-high, the other inputs to its tie-low, so that each tie keeps loads and a
change finds both constants in reach. The outputs of the spare gates are left
open.

The spare flop takes D from the tie-low, SE from ``scan_en`` and its clock from
the ``clk`` net ahead of every clock gate, so that the tree reaches it on a free
branch and a flop taken into use runs every cycle. The scan stitching stage
then links the spare flops into the seven core chains with the other flops of
the free branch, so that a spare flop taken into use keeps full scan without
restitching, and the core chains stay within one flop of each other.

Protection
==========

The spare gates, the ties and the tie nets are ``dont_touch``, which keeps
resizing, buffering and buffer removal off them. A ``dont_touch`` cell is also
left out of later global connections, so the cluster's cells join the supplies
before the flag is set. The spare flop is left without the flag because the
scan chains are stitched and reordered through it. The scan reorder step,
which removes buffers left without loads, passes over every ``spare_*`` cell.
The cells are named ``spare_N_ROLE``, for cluster N.

Checks
======

``make check-floorplan`` (scripts/check_floorplan.tcl) counts the spares by
cell on every database it reads and fails if a cluster lacks a planned cell,
if a spare gate or tie lost ``dont_touch``, if a spare flop is clocked through
a clock gate, if the spare area exceeds 100 um2, or if a standard cell lies
farther than 28 um from a cluster's centre. doc/spare_cells.csv lists every
spare by name, cell and place on the frozen database; it is written by
``make spare-list`` (scripts/spare_list.tcl).

Taking a change
===============

A metal-only change is a stage on the routed database that rewires spares and
routes only the nets whose pins change. The grant hold of CONTROL bit 1 is the
first (``make meco``, flow/meco.tcl). It finds the logic that it joins by
tracing from named registers, takes for each new gate the nearest free spare
of its role, moves that spare's inputs from the ties to the logic, and gives
each used output a new net. Inputs that the change does not need stay on their
ties, and a tie whose loads all moved stays in place. The changed nets are
routed in a scratch session that holds only their window, with every other
wire held, and their routes are spliced back into the edited database. The
stage then compares every instance, fill and taps included, with the start
and stops on any difference, since a metal-only change keeps every base layer.
