Hold repair margins
===================

Hold is repaired twice before detailed routing: in the clock-tree stage on wires estimated from placement, and in
the global-route stage on the global router's wires. After detailed routing the flow only swaps threshold flavours
(3 ps margin), so each stage's margin must cover the fall of hold slack from its estimate to the routed wires.
Release 1.0 used 15 ps and 10 ps for every endpoint. This record sets them from the estimated and the routed hold
slack of the same endpoints, class by class.

Data
----

The release 1.0 database was rebuilt from commit 5c3cb02 at eight threads; its ``final.def`` and ``final.v`` are
equal to those of the release run (``e00706fb``, ``dbd3ef43``). scripts/hold_correlation.tcl timed hold at FF
with the flow constraints (``scan_en`` free, so the shift paths into ``SI`` are timed) on three of its
checkpoints, loaded as the stage that repairs on them loads them:

.. list-table::
   :header-rows: 1

   * - Checkpoint
     - Wires
     - Run time, peak memory (4 threads)
   * - ``10_cts.odb``, after the clock-tree stage's repair
     - estimated from placement
     - 1 min 6 s, 1.5 GB
   * - ``11_global_route.odb``
     - the stage's global routes (guides of every net in the checkpoint)
     - 1 min 17 s, 2.2 GB
   * - ``12_route.odb``, detailed routing, before the flavour swaps
     - extracted (``12_route.spef``)
     - 1 min 48 s, 1.9 GB

The routed figures are those of ``12_route``, since the flavour swaps of the routed repair (3 flops LVT to RVT,
one buffer and one tie cell to SLVT) mended what the margins missed: there one scan link missed hold by 2.8 ps
and two more endpoints stood under 3 ps. The checkpoint of the clock-tree stage is after that stage's repair, and
the global-route stage later added 24 hold buffers, 49 resizes and 4 clones, so part of each fall is a netlist
change rather than an estimate. scripts/hold_correlation.py joins two tables by endpoint. For each class it gives
the fall (routed less estimated slack), and as the margin the largest fall among the endpoints whose estimate lies
within 20 ps above the stage's margin, which are the ones that repair leaves near it. It was seen to stop on an
unreadable slack, on two tables without a common endpoint and on a table without a class
(tests/cases/hold_correlation_bad_rows.sh, ``make hold-correlation-test``).

Estimated against routed slack
------------------------------

.. list-table:: Fall of hold slack at FF from each stage's estimate to the routed wires (ps)
   :header-rows: 1

   * - Class
     - Endpoints
     - Clock tree: median, 1st percentile
     - Clock tree: margin
     - Global route: median, 1st percentile
     - Global route: margin
   * - Scan link within one leaf
     - 1,823
     - -0.1, -2.6
     - 7.5
     - -0.7, -3.2
     - 6.0
   * - Scan link to another leaf of one gate branch
     - 1,173
     - 0.0, -4.1
     - 8.5
     - -0.5, -4.6
     - 9.0
   * - Scan link into another gate branch
     - 5,108
     - +0.2, -6.4
     - 20.5
     - -0.4, -6.2
     - 21.0
   * - ``scan_in`` into the first flop of a chain
     - 8
     - -12.1, -20.4
     - 13.0
     - -5.1, -17.9
     - 7.0
   * - Active set, entry moves
     - 2,057
     - +0.1, -4.8
     - 3.0
     - -1.0, -5.9
     - 4.5
   * - Other functional paths
     - 5,975
     - 0.0, -15.8
     - 10.0
     - -1.4, -10.4
     - 8.0
   * - Port registers
     - 73
     - -1.2, -13.7
     - 13.0
     - -1.0, -9.1
     - 9.5
   * - Registers into macro inputs
     - 1,248
     - -3.1, -19.3
     - 26.5
     - -2.4, -16.0
     - 16.5
   * - Clock gate enables, output ports
     - 158, 131
     - -0.2, -2.9
     - 0.0, 3.5
     - -6.6, -6.4
     - 0.0, 0.0

The classes differ. Links within a leaf and the active set lose little, while links into another gate branch lose up
to 21 ps and macro inputs up to 26.5 ps. The largest falls of the scan links and macro inputs rest on three endpoints. Their
launching flops (``u_receive.u_port.flow[0]`` and ``[1]``, ``u_receive.u_pipeline.c4_window[101]``,
``u_send.received_c4_word[23]``) include the three that the routed repair swapped; how much of their fall comes
from netlist changes rather than from the wires was not traced. The 1.0 margins of 15 ps and 10 ps covered most classes, and the flavour
swaps after routing covered the rest.

Chosen margins
--------------

``repair_timing`` takes one margin, so flow/hold_margins.tcl gives the common class the repair's own margin and sets
the difference of every other class as hold uncertainty on its capturing clock pins while the repair runs (a pin's
uncertainty replaces the clock's 8 ps, which a probe on one macro and one flop confirmed). A flop's clock pin
captures both its ``D`` and its ``SI``, so the classes are drawn by capturing pin: the 16 macro clock pins, the
144 flops that capture from an input port, and the 166 flops whose ``SI`` comes from ``scan_in`` or from a flop
below another clock gate. Each margin is the class's largest fall rounded up to the whole picosecond.

.. list-table::
   :header-rows: 1

   * - Class
     - Clock-tree stage (ps)
     - Global-route stage (ps)
   * - Every other endpoint (the largest of links within a leaf or a branch, active set, functional paths)
     - 10
     - 9
   * - Port registers
     - 13
     - 10
   * - First flop after a gate branch crossing, first flop of a chain
     - 21
     - 21
   * - Macro inputs
     - 17
     - 17
   * - Release 1.0, every endpoint
     - 15
     - 10

Macro inputs are repaired to the global-route stage's 17 ps already in the clock-tree stage, not to their 26.5 ps.
With 27 ps the repair put five hold buffers on the path from ``u_receive.u_open.flow[0]`` into ``wd_in`` of a
grant macro and setup at the stage fell from +2.0 to -24.4 ps (4 threads, ``10_cts`` report). The rest of their
fall is the error of the placement estimate, which the global-route stage's repair sees with better wires.

With the chains stitched along the clock tree (runs/scan-along-tree.rst), the two stages read as follows. The
first and last rows ran at eight threads, the middle one at four; the clock-tree stage gave the same figures at
four and at eight threads with the chosen margins. Hold cells are counted in the stage's netlist (the resizer's
own message said 1,020 inserted for the first row).

.. list-table::
   :header-rows: 1

   * - Margins
     - Clock-tree stage: hold cells, setup, cell area
     - Global-route stage: hold buffers inserted, setup, hold, cell area
   * - 15 ps and 10 ps for every endpoint
     - 1,518, +2.0 ps, 7,617.9 um2
     - 14, +5.0 ps, +10.5 ps, 7,628.7 um2
   * - By class, macros 27 ps at the clock tree
     - 935, -24.4 ps, 7,615.3 um2
     - not run
   * - By class, as chosen
     - 1,290, +0.7 ps, 7,601.3 um2
     - 46, +3.6 ps, +9.2 ps, 7,614.6 um2

The stage figures are those of flow/common.tcl's stage report (functional mode, slow corner for setup, fast for
hold, and every placed cell in the area, well taps included). Whether the routed database then needs no hold buffer is
judged on the database built with these margins (runs/scan-along-tree.rst).

Check on the release 1.1 database
---------------------------------

The same three tables were taken on the checkpoints of the release 1.1 frozen database (built with the chosen
margins; ``10_cts.odb``, ``11_global_route.odb``, ``12_route.odb`` with ``12_route.spef``, scripts/hold_correlation.tcl
at four threads) and joined by scripts/hold_correlation.py with the base margins of 10 and 9 ps. The falls of most
classes stayed inside the margins that they were given; the port registers' did not:

.. list-table:: Largest fall that repair leaves near its margin (``margin_0``, ps), release 1.0 against release 1.1
   :header-rows: 1

   * - Class
     - Chosen, clock tree / global route
     - Release 1.0 database
     - Release 1.1 database
   * - Scan links (within a leaf, within a branch, into another branch)
     - 10 / 9 (21 / 21 after a branch crossing)
     - 7.5, 8.5, 20.5 / 6.0, 9.0, 21.0
     - 5.5, 8.5, 5.5 / 5.0, 7.0, 9.0
   * - Active set, other functional paths
     - 10 / 9
     - 3.0, 10.0 / 4.5, 8.0
     - 4.0, 6.0 / 4.0, 5.5
   * - Port registers
     - 13 / 10
     - 13.0 / 9.5
     - 18.0 / 13.5
   * - ``scan_in`` into the first flop of a chain
     - 21 / 21
     - 13.0 / 7.0
     - 12.5 / 15.5
   * - Macro inputs
     - 17 / 17
     - 26.5 / 16.5
     - 13.0 / 10.0

No endpoint of the routed checkpoint missed hold (``miss_0`` 0 in every class); one port register stood under the
routed repair's 3 ps floor. The largest port-register falls were ``u_ring_node.in_data[7]`` from ``ring_in_data[7]``
(32.7 ps estimated at the clock tree, 8.2 ps routed), ``u_ring_node.in_valid`` (49.3 to 30.6 ps),
``u_receive.u_port.flow[6]`` from ``pe_rx_data[6]`` (20.8 to 3.1 ps) and
``u_receive.u_completion.trace_done_valid`` from ``trace_done_ready`` (11.5 to 0.9 ps), the endpoint of the flow's
routed hold of +0.9 ps and of sign-off's +5.6 ps. So the port-register margins, taken from 73 endpoints of one
database, are 5 ps (clock tree) and 3.5 ps (global route) short on the second; the margins were not changed for
release 1.1, whose hold is met at sign-off, and this is listed as a weakness.

Margins from both databases
---------------------------

The margins are now taken over both databases together. scripts/hold_correlation.tcl timed the three checkpoints of
the release 1.0 rebuild and of release 1.1 again at two threads (53 s to 1 min 24 s, at most 2.2 GB each). Five of the
six tables are equal byte for byte to those above, and in the sixth (release 1.1, ``10_cts.odb``) one endpoint names
another startpoint of equal slack. scripts/hold_correlation.py takes several pairs of tables, each with the margins
that its database was repaired with, and joins the endpoints of all pairs by class. It was run on the tables in
the build folder's ``corr`` directory:

.. code-block:: sh

   python3 scripts/hold_correlation.py b10/cts.tsv b10/route.tsv r11/cts.tsv r11/route.tsv --margin 15 \
     --margin 10,port_register=13,scan_link.other_gate_branch=21,scan_input_port=21,macro_input=17
   python3 scripts/hold_correlation.py b10/grt.tsv b10/route.tsv r11/grt.tsv r11/route.tsv --margin 10 \
     --margin 9,port_register=10,scan_link.other_gate_branch=21,scan_input_port=21,macro_input=17

An endpoint sets its class's margin when its estimate lies within 20 ps above the margin that its own repair used.
For the release 1.0 rebuild that is 15 ps and 10 ps for every endpoint, and for release 1.1 the class margins of
Chosen margins. The check on release 1.1 above used its base margins of 10 and 9 ps for every class, which leaves
out endpoints that the class margins bring near. With the class margins, the clock-tree stage's port registers on
release 1.1 give 25.0 ps instead of 18.0 ps, from ``u_ring_node.in_data[7]`` (32.7 ps estimated, 8.2 ps routed), and
its macro inputs give 17.5 ps instead of 13.0 ps, from ``u_receive.g_bank[3].u_size.u_macro/addr_in[4]`` (36.1 ps
estimated, 18.8 ps routed).

.. list-table:: Largest fall that repair leaves near its margin (``margin_0``, ps) and the margin taken over both
   :header-rows: 1

   * - Class
     - Stage
     - Release 1.0 rebuild
     - Release 1.1
     - New margin (was)
   * - Every other endpoint
     - clock tree
     - 10.0 (functional)
     - 8.5 (links within a branch)
     - 10 (10)
   * - Every other endpoint
     - global route
     - 9.0 (links within a branch)
     - 7.0 (links within a branch)
     - 9 (9)
   * - Port registers
     - clock tree
     - 13.0
     - 25.0
     - 25 (13)
   * - Port registers
     - global route
     - 9.5
     - 13.5
     - 14 (10)
   * - First flop after a gate branch crossing, first flop of a chain
     - clock tree
     - 20.5, 13.0
     - 6.0, 12.5
     - 21 (21)
   * - First flop after a gate branch crossing, first flop of a chain
     - global route
     - 21.0, 7.0
     - 9.0, 15.5
     - 21 (21)
   * - Macro inputs
     - clock tree
     - 26.5
     - 17.5
     - 17 (17)
   * - Macro inputs
     - global route
     - 16.5
     - 12.5
     - 17 (17)

Only the port registers change, to 25 ps in the clock-tree stage and 14 ps in the global-route stage. Macro inputs
keep the global-route stage's 17 ps in the clock-tree stage for the reason given in Chosen margins, although release
1.1 fell 17.5 ps there. The clock-tree figure of the port registers rests on one endpoint. Its register is clocked by
``ring_clk``, and most of its fall comes after the global-route stage, whose estimate of it was 31.9 ps. The cause was
not traced. Without it the largest fall is 17.7 ps (``u_receive.u_port.flow[6]`` from ``pe_rx_data[6]``).

The cost was counted on the release 1.1 tables of each stage, which were built with the old margins. A margin applies
to every endpoint of a capturing flop, so the 144 port-register flops were listed on ``10_cts.odb`` of release 1.1
by the procedure of flow/hold_margins.tcl, and their endpoints whose estimate lies between the old and the new margin
were counted. Nothing was built with the new margins, so their hold buffers, setup and area were not measured.

.. list-table:: Endpoints of port-register flops that the new margin reaches and the old one did not (release 1.1)
   :header-rows: 1

   * - Endpoints
     - Clock-tree stage, 13 to 25 ps: endpoints, slack missing
     - Global-route stage, 10 to 14 ps: endpoints, slack missing
   * - ``D`` from an input port
     - 55, 381.5 ps
     - 10, 17.5 ps
   * - ``SI`` (scan links)
     - 111, 675.2 ps
     - 0
   * - Other ``D``
     - 1, 5.6 ps
     - 0

The hold buffer of both stages is ``BUFx2_ASAP7_75t_R``, which adds 13 to 17 ps at FF under a light load and a fast
slew (its Liberty table). No endpoint in the table misses more than 12 ps, so each needs about one buffer, some 170
at the clock-tree stage (about 12 um2, beside its 1,290 on release 1.1). The global-route stage's ten endpoints are
expected to stand above 14 ps after the clock-tree stage's repair to 25 ps. The clock-tree stage of release 1.1 also
left 13 port registers at 10.6 to 12.7 ps, under their old margin, on paths from ``pe_rx_data``, ``trace_open_data``
and ``trace_done_ready``. Its log does not say why, so part of the new margin may not be given at that stage either.
Whether the routed database then needs no hold buffer, and what setup the port paths keep, is to be judged on a
database built with these margins.

scripts/hold_correlation.py was seen to stop on two pairs of tables with one margin, on an odd number of tables and
on a margin of an unknown class, and to take a port register's window from its own class
(tests/cases/hold_correlation_bad_rows.sh). With the class margin ignored and the count of margins unchecked, the
test failed.
