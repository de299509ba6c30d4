1 GHz grade: trial at placement
===============================

The twice-patched RTL (frozen RTL with the per-flow prefix and grant hold) was synthesized unchanged with the ABC
delay target at 1,000 ps and placed on the floorplan of ``tgen`` with the 1 GHz constraints (``make fast-place
FAST_SYNTH_PIN=``, commit 8cc2054, 8 threads). Timing is read at SS with scan flops and clock gates in place, 5%
OCV, 35 ps setup uncertainty, ideal clocks and placement parasitics.

Synthesis wrote the same netlist as the metal-only level's (sha256 fdedacec), 49,559 standard cells and 16 macros:
the ABC script maps for delay whatever the target, so the delay target has no effect on this RTL.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Cells
     - Cell area (um2)
     - SLVT (%)
   * - Scan netlist
     - 54.2 (no wires)
     - 0
     - 49,559
     - 7,083.1
     - 17.1
   * - Global placement
     - -92.2
     - -1,404.6
     - 54,822
     - 7,282.7
     - 10.2
   * - Scan stitched
     - -200.0
     - -5,606.5
     - 55,573
     - 7,359.5
     - 10.1
   * - Repair and detailed placement
     - -15.1
     - -18.7
     - 55,730
     - 7,383.8
     - 10.4

The placed cell counts include taps. Starting utilization 51.9%, 52.2% after repair.

Endpoints by register group
---------------------------

``scripts/endpoint_groups.tcl`` tables every endpoint within 50 ps of failing by register group (instance path
with indices folded; macros by pin, clock gates and ports by name). Before repair, on the scan-stitched
placement, 1,019 endpoints in 42 groups:

.. code-block:: text

   worst_ps  endpoints below_0   group
   -200.0    8         8         register u_receive.as_op_offset[*]
   -127.8    8         8         register u_receive.u_open.open_request_allowance[*]
   -115.4    4         4         macro u_size wd_in[15]
   -103.8    4         3         register u_receive.as_op_key[*]
   -101.9    4         4         macro u_start ce_in
   -88.4     4         4         macro u_window ce_in
   -84.1     4         4         macro u_size ce_in
   -77.0     48        16        port pe_tx_data
   -76.6     2         2         register u_receive.u_open.state[*]
   -40.6     1         1         register u_receive.u_port.data_valid
   2.0       714       0         register u_active_set.g_entry[*].word[*]

After repair and detailed placement, 531 endpoints in 26 groups:

.. code-block:: text

   worst_ps  endpoints below_0   group
   -15.1     1         1         register u_receive.u_port.data_valid
   -3.6      1         1         register u_receive.u_port.grant_valid
   2.1       4         0         macro u_start ce_in
   10.5      4         0         macro u_size ce_in
   11.1      48        0         port pe_tx_data
   11.5      1         0         port pe_rx_ready
   12.5      4         0         macro u_window ce_in
   14.5      1         0         port pe_tx_valid
   17.1      2         0         register u_receive.u_open.state[*]
   24.6      332       0         register u_active_set.g_entry[*].word[*]

Worst paths
-----------

- ``pe_rx_data[63]`` to ``u_receive.u_port.data_valid``: -15.1 ps. The pin lies at x = 231.6 um and the register at
  x = 111.1 um, beside ``pe_rx_valid`` (x = 128.6 um), which its D input also needs. The chip's BUFx2 drives the
  120 um to the port buffer in 92.5 ps with a 189 ps slew, and 200 ps is all that the 765 ps budget leaves inside
  the block. No place serves both pins.
- ``u_send.first_cycle`` to the start-time, flow-size and window macros' ``ce_in``: +2.1, +10.5 and +12.5 ps
  (arrival 908 ps). The slot phase selects the flow of the shared open lookup, a 1,024-to-1 multiplexer, whose
  result enables the receiver's read (``read_valid`` = ``data_valid`` and ``flow_open``). The receive port's flow
  id, through the same lookup, arrives at 865 ps.
- Output ports ``pe_tx_data``: +11.1 ps, 189 ps from the transmit port's flow register to the pin.
- The active set's broadcast (``as_op_flow`` to the entry words): +24.6 ps, with 332 endpoints within 50 ps. Before
  repair it was +2.0 ps with 714 endpoints.
- The open control's byte count to ``as_op_offset`` and the flow-size macros' write data, -200 and -115 ps before
  repair, were mended by sizing to better than +22 ps.

The receiver's bank slot is reserved by ``data_valid`` alone, so the lookup only decides whether the read is used.

Round 1
-------

The table calls for two RTL changes on the receive side, neither of which moves a cycle:

- the descriptor's kind bit is captured with the flow id at its pin, the handshake in a register of its own at
  ``pe_rx_valid``, and ``data_valid`` and ``grant_valid`` are decoded after those registers;
- the receiver's macro enables take its slot (``data_valid`` and the bank) without the open lookup, so a
  descriptor of a closed flow reads words that the pipeline then ignores, as it ignores them today.

The outputs and the broadcast stay for the clock tree and the floorplan (south port registers on a short branch),
judged again after round 1.

Round 1 synthesized to 50,023 cells (16 macros) and placed at +8.0 ps, TNS 0 (``make fast-place``, netlist
413a0944):

.. list-table::
   :header-rows: 1

   * - Figure
     - Trial
     - Round 1
   * - Synthesized standard cells
     - 49,559
     - 50,007
   * - WNS, TNS after repair (ps)
     - -15.1, -18.7
     - +8.0, 0
   * - WNS before repair, scan stitched (ps)
     - -200.0
     - -77.1
   * - Placed cells, cell area (um2)
     - 55,730, 7,383.8
     - 56,324, 7,451.6
   * - SLVT
     - 10.4%
     - 9.7%

The receive port's registers left the table (``transferred`` +34.6 ps, ``grant`` +22.5 ps) and the macros'
``ce_in`` now has more than +40 ps. The synthesized netlist differs from the trial's by more than the change
(448 cells more), because ABC maps the changed cones anew. The worst groups after repair:

.. code-block:: text

   worst_ps  endpoints below_0   group
   8.0       1         0         register u_receive.u_open.trace_open_ready
   8.3       2         0         register u_receive.u_open.state[*]
   9.4       18        0         register u_active_set.entry_valid[*]
   10.9      1         0         register u_send.u_tx_port.pe_tx_valid
   11.1      26        0         register u_active_set.entry_pending[*]
   11.3      47        0         port pe_tx_data
   12.4      975       0         register u_active_set.g_entry[*].word[*]

The open control's flow id reaches its state through the shared open lookup (``u_open.flow[0]``, 934 ps), and the
broadcast key reaches the entries' flags and words through a buffer tree of about 210 ps
(``u_receive.as_op_key[2]`` to ``g_entry[41].word[26]``, 928 ps); ``pe_tx_ready`` reaches ``pe_tx_valid`` through
its gate with 10.9 ps to spare.

Round 2
-------

The flow, key and offset of each active-set operation are registered in four copies in the receive side, one for
each group of 11 entries, and ``flow/synth.tcl`` keeps registers that the RTL marks keep apart, so that synthesis
does not merge the copies (the netlist holds 168 copy flops, four times 42 bits). The frozen, ECO and metal-only
netlists drawn with that synthesis script equal their pins.

.. list-table::
   :header-rows: 1

   * - Figure
     - Round 1
     - Round 2
   * - Synthesized standard cells
     - 50,007
     - 50,212
   * - WNS, TNS after repair (ps)
     - +8.0, 0
     - +6.7, 0
   * - Placed cells, cell area (um2)
     - 56,324, 7,451.6
     - 56,662, 7,480.2
   * - SLVT
     - 9.7%
     - 5.6%
   * - Broadcast to the entry words, worst (ps), endpoints within 50 ps
     - +12.4, 975
     - +28.0, 264
   * - Broadcast to ``entry_valid`` (ps)
     - +9.4
     - +19.4

Round 2 was placed at 6 threads in a clone of the project (``make fast-place``). Its worst endpoints are the
grant-and-sent macros' write data, from ``u_receive.u_open.flow[0]`` through the compare of the open's flow with
the received grant in c3 and the pacer's entries, which selects the write's flow and word (+6.7 ps, 903 ps).

Round 1 through the clock tree and global route
-----------------------------------------------

Round 1 was taken on through the clock tree and global route at 8 threads (``make fast-global-route``) to see what
the tree costs at 1 GHz. Before its repair the built tree read -189.2 ps with 2,105 violating endpoints, the worst
the enables of the clock gates, which sit near the root while the free registers' tree carries five delay buffers
to match the gated branches:

.. code-block:: text

   u_send.first_cycle (clock arrival 428 ps) -> u_send.u_ready.g_group[2].u_gate.u_cell/ENA (gate clock 233 ps)
   -185.2 ps, library setup time 81.7 ps with a 124 ps slew at ENA

The setup repair brought that to -9.2 ps. After the hold repair and at global route every miss was an input of the
receive port:

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold at FF (ps)
     - Cell area (um2)
     - ``clk`` spread at SS (ps)
   * - Clock tree
     - -34.5
     - -795.9
     - -3.0
     - 7,893.7
     - 96.5
   * - Global route
     - -35.9
     - -561.2
     - +4.1
     - 7,913.2
     - 101.8

.. code-block:: text

   pe_rx_data[5] -> u_receive.u_port.flow[5]  -35.9 ps
     input external delay 765.0 at the reference register's late arrival (425.7 ps)
     three hold buffers 94.7 ps at SS; capture register clocked at 320.1 ps through the capture gate's branch
   at FF the same path holds +26.6 ps; without the buffers it would miss by about 18 ps

Two causes add up. The capture registers sit on the gate branch of ``u_receive.u_port.u_capture_gate``, which
arrives about 50 ps before the free registers' mean at SS and was inside the 40 ps tolerance of the gate balancing.
And the port class's hold margin (25 ps at the clock tree, 14 ps at global route, derived at 850 MHz) puts three
hold buffers on each input, which cost twice their fast-corner delay at SS. Internal paths all met. The register
spread of 96.5 to 101.8 ps misses the grade's aim of 90 ps.

Round 3 tightens the gate balancing to 15 ps for the grade and registers the open's compare with the received grant
a cycle early (the next worst path). Round 4 also gives the grade's port registers the common hold margin, with the
repair after routing slowing an input path's hold buffers where its routed hold falls further.

Round 4: the port class's hold margin
-------------------------------------

Round 4 keeps the round 3 netlist (e7a5f876, 49,992 standard cells and 16 macros) and gives the grade's port
registers the common hold margin of 10 ps at the clock tree and 9 ps at global route (``make fast-global-route``,
8 threads, on a new machine; the netlist drew again at the first attempt):

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold at FF (ps)
     - Cell area (um2)
     - ``clk`` spread at SS (ps)
     - Port registers from the mean (ps)
   * - Clock tree as built
     - -163.6
     - -20,415.0
     - -110.5
     - 7,768.3
     - 93.2
     - 53.2
   * - Clock tree
     - -30.1
     - -681.3
     - 0.0
     - 7,870.0
     - 93.2
     - 53.2
   * - Global route
     - -32.5
     - -410.0
     - -5.8
     - 7,891.2
     - 90.4
     - 55.8

Three faults of the tree showed in its reports:

.. code-block:: text

   u_receive.u_open.flow[1] (clock 464.7 ps late at SS) -> grant macro wd_in[44]   -30.1 ps at the clock tree
     the trace open capture gate at the west edge is 50 ps after the register mean at SS: its upstream buffers
     lie 50 um away, beyond the 20 um reach of the gate balancing, which skipped it without a word
   pe_rx_data[23] -> u_receive.u_port.value[7]   -32.5 ps at global route, hold +6.9 ps at FF
     four hold buffers 120 ps at SS; the capture register's clock is 8 ps before the reference at SS and 29 ps after
     it at FF: its last stage has 49 ps of wire at FF, because the receive port's capture gate at the block's middle
     clocks the value registers at the south edge, the flow registers in the middle and the transfer time registers
     at the west edge, 170 um apart
   pe_rx_data[1] -> u_receive.u_port.flow[1]   -22.5 ps at global route
     the flow register sits 60 um from its pin, next to the logic that reads it: 100 ps of the 200 on the wire

A port path has 200 ps inside the block at SS; the input's reference register and the capture register share
about half their clock path, which earns no credit for common path, so the on-chip variation of both whole paths
comes off (about 47 ps at SS and 22 ps at FF), and a hold buffer costs about 2.5 times at SS what it adds at FF.

Round 5: the port registers at their pins and a tree that follows its loads
-----------------------------------------------------------------------------

Round 5 changes the grade's clock tree step only (flow/cts.tcl, ``LEVEL=tgen_fast``); tgen's stays as it was:

- every register that a ``pe_*`` pin reaches through buffers and inverters alone moves to its pin with those cells
  before the tree is built (89 registers, 167 buffers and inverters), so that the wire lies behind the register,
  where a whole cycle pays for it;
- a clock gate that clocks a port register and whose registers span more than 80 um is copied, one copy for each
  group within 60 um (the receive port's capture gate: one copy for its 32 transfer time registers at the west edge,
  one for the kind register at the east end of the south edge);
- each buffer of the tree that lies more than 10 um from the middle of its loads and its driver moves there, leaves
  first, in three rounds (238, 53 and 41 buffers moved); the builder had left clkbuf_4_7__f_clk_regs 87 um from its
  15 loads, and the registers and grant macros below it came 88 ps after the mean;
- a gate of port registers that is more than twice the tolerance late and beyond the balancing's reach gets a buffer
  beside it fed from two levels up, once.

Two further ideas were tried on the way and dropped, each judged at the tree as built:

- a buffer at the clock pin, which took 41 ps off the mean insertion at SS but left the registers of the root's
  second branch 88 ps late (spread 112.5 ps);
- the lift above for every late gate: a lift skips about 50 ps and the gates share the upstream nets, so 220 moves
  in six passes did not settle (spread 136.5 ps).

After the reordering of the scan chains along the tree, a link from a register at its pin to a flop on its leaf can
cross the block on the register's functional output, since QN drives both: in the first such tree
``u_send.u_tx_port.total[23]`` drove 33.7 fF with a 428 ps slew and ``pe_tx_data[71]`` missed by 210 ps, which the
setup repair did not mend in 25 minutes. The grade's step now buffers what the new links leave over the slew and load
limits (``repair_design``) before the repair.

Round 5 through global route (commit of this record, 8 threads, ``LEVEL=tgen_fast``; the clock tree step's figures
from ``make fast-global-route``, the global route run by hand on its database with the same script):

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold at FF (ps)
     - Cell area (um2)
     - ``clk`` spread at SS, FF (ps)
     - Port registers from the mean at SS (ps)
   * - Clock tree as built
     - -145.4
     - -13,336.3
     - -70.7
     - 7,742.9
     - 60.4, 40.8
     - 20.4
   * - Clock tree
     - -56.9
     - -718.6
     - +10.2
     - 7,819.3
     - 60.4, 40.8
     - 20.4
   * - Global route
     - -61.0
     - -487.8
     - +7.5
     - 7,829.5
     - 68.8, 49.0
     - 23.2

The spread as built is 60.4 ps at SS (round 4: 93.2), 29.6 ps inside the aim of 90 ps, and every port register lies
within 23.2 ps of the mean (round 4: 55.8). The misses at global route are all port paths:

.. code-block:: text

   pe_tx_ready -> (AO21) -> u_send.u_tx_port.pe_tx_valid    -61.0 ps
     the valid flop sits at its output pin, 105 um from pe_tx_ready's pin, and its gate near the input
   pe_rx_data[23] -> u_receive.u_port.value[7]               -27.3 ps, then the flow registers -19.9 to -15.9 ps

Two causes. The valid flop and its gate belong halfway between their two pins, since both of its sides have 200 ps
inside the block. Tried on the same placement (the step moves the flop and its gate halfway between the pins before
the tree), the clock tree's setup repair ended at +4.8 ps with no miss, where round 5 ended at -56.9 ps; it was not
carried on to global route, since the detailed route of round 5 had started. And the SDC picks the reference register
of the port budgets when it is read, before the stage's wires are estimated: at global route it picked
``u_receive.u_open_vector.g_group[0].group_flags[0]``, 25 ps after the mean at SS. Read again once the global route's
wires are in, the same database reads -44.9 ps (``pe_tx_valid``), -11.1 ps (``value[7]``) and under 4 ps on the flow
registers, hold +4.6 ps at FF. The repair after the detailed route reads the SDC again for the grade once the routed
wires are in.

Round 5 goes on to the detailed route (12_route) at 8 threads.

Round 6: the flow for the next build
------------------------------------

Two changes follow from round 5, both of the grade alone, and the round 5 database (detailed route started from
commit 78aca2e) is not built with them:

- the clock tree step moves the ``pe_tx_valid`` flop and its gate halfway between ``pe_tx_valid`` and
  ``pe_tx_ready`` (tried on the round 5 placement: setup repair at the clock tree ended at +4.8 ps, no miss);
- the spare plan takes a cluster in a tile under its area bound where one of the tile's cells lies more than 25 um
  from every other cluster. On the grade's placement the buffer of ``ring_out_data[4]`` at the north-east corner lay
  54.3 um from the nearest cluster and the floorplan check (28 um) failed in CI's flow of the grade; with the change
  four more tiles take a cluster (52 in all, 80.36 um2 of spares) and the farthest cell lies 24.0 um from one
  (``make fast-ci-flow`` at 4 threads in a clone).

Round 6 was taken through the clock tree and global route at 8 threads in a clone of the project (``make
fast-global-route`` at commit 3c77129, beside round 5's detailed route), with the repairs counting from a reference
register picked with the wires in:

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold at FF (ps)
     - Cell area (um2)
     - ``clk`` spread at SS, FF (ps)
     - Port registers from the mean at SS (ps)
   * - Clock tree as built
     - -147.2
     - -16,716.5
     - -70.7
     -
     - 57.5, 41.9
     - 11.7
   * - Clock tree, setup repair
     - +4.9
     -
     -
     -
     -
     -
   * - Clock tree
     - -35.6
     - -859.6
     - +10.1
     - 7,823.3
     - 57.5, 41.9
     - 11.7
   * - Global route
     - -30.0
     - -608.7
     - +9.0
     - 7,834.9
     - 69.3, 45.0
     - 11.7

``pe_tx_valid`` no longer misses. Every miss at global route is a ``pe_rx_data`` input into the receive port's flow
and value registers, and the hold repair makes them: setup met (+4.9 ps) before it, and each input then carries five
hold buffers, 140 ps at SS. Read on the clock tree's database with its estimated wires:

.. code-block:: text

   pe_rx_data[9] -> u_receive.u_port.flow[9]     setup -35.6 ps at SS, hold +22.1 ps at FF
     reference register u_send.u_tx_port.total[3]: 9 ps after the capture register at SS, 13 ps before it at FF
     hold needs 47.5 ps of data delay at FF (34.8 of clock skew and variation, 8 of uncertainty, 4.7 of hold time)

The capture gate's branch arrives 9 ps before the reference at SS and 13 ps after it at FF, so the hold at FF asks
for about 22 ps more than a capture clock at the reference would; the hold buffers cost 2.5 times at SS what they add
at FF, and the repair's 10 ps margin and whole buffers of 11.5 ps at FF leave 22 ps of hold slack. The next round
aims the receive port's capture gates early at SS, so that they are not late at FF, and takes the port class's hold
margin from the routed database.

Round 7: the hold buffers behind the input ports
------------------------------------------------

The round 6 reading above said that a capture gate early at SS and late at FF costs hold at FF. Shifting the capture
clock pays little: one of the delay buffers on the receive port's capture branch (``delaybuf_12_clk``, 16.7 ps at SS
and 11.9 ps at FF) taken off would cost 16.7 ps of setup and spare hold buffers worth about 25 ps at SS, a net 8 ps,
and it moves the port registers away from the mean; it was not tried. Two other causes were found on the machine of this round, where round 6's
clock tree was rebuilt bit for bit at 8 threads from commit 18995d6 (``10_cts`` at -35.6 ps, -859.6 ps TNS, hold
+10.1 ps, as in the table above):

- the resizer's hold buffer is ``BUFx2_ASAP7_75t_R``, whose delay grows 1.87 times from FF to SS, where the SLVT
  ``BUFx2`` grows 1.62 times and the LVT one 1.73 times (three in a row into 1 fF, 20 ps input slew, OpenSTA on the
  kit's Liberty: 38.9 to 72.6 ps, 28.9 to 46.9 ps and 32.5 to 56.1 ps);
- the hold margins by class are clock uncertainties on register clock pins (flow/hold_margins.tcl), and a receive
  port register that opens a scan chain's run under a new gate branch takes the 21 ps margin of such a scan link, on
  its port input as well. ``u_receive.u_port.grant`` is one: its input from ``pe_rx_data[63]`` was repaired to 21 ps
  where the port class asks for 9 ps, the 22 ps of hold slack that round 6's reading found.

The global route stage of the grade now trims the hold buffers behind the input ports (flow/port_hold.tcl), before its
setup repair and again after its hold repair: every hold buffer between an input port and the first logic cell or
register takes the SLVT flavour, the repair tops the paths up with SLVT buffers alone, and a buffer goes where every
path below it keeps the margin with 1.5 ps to spare, judged down each port's buffer tree; after the hold repair the
port registers' clock pins are set back to the port class's margin for the trim, so that the scan link margin no
longer lands on their port inputs. A port register's scan link keeps what the repair gave it.

The first version walked the buffer tree only through hold and input buffers and left the class margins as they
were. On the same clock tree it ended at -24.3 ps (-83.8 ps TNS, 0 buffers removed): read with the global routes and
the SDC read again,

.. code-block:: text

   pe_rx_data[63] -> u_receive.u_port.grant    setup -23.7 ps at SS, hold +23.1 ps at FF
     pe_rx_data[63], hold13207, hold13139, hold12201 (SLVT), input23, hold12202 (SLVT), place11714, hold12203 (RVT)
     the walk stopped at place11714, and the grant's clock pin carried the scan link's 21 ps

Run by hand on that database, the trim with the port class margin took ``grant`` to +5.6 ps and ``flow[0]`` from
-17.1 to +1.2 ps, with 4 buffers removed. The committed version walks through every buffer and sets the port class
margin (``make fast-global-route`` at 8 threads, commit 99b54c4):

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold at FF (ps)
     - Cell area (um2)
     - Hold buffers behind the input ports
   * - Global route, first estimate
     - -61.2
     - -4,385.7
     - +0.3
     - 7,823.3
     - 269 RVT
   * - after the first trim
     - -61.2
     - -3,364.9
     - +5.8
     - 
     - 270 to SLVT, 317 after the top-up, none removed
   * - Global route
     - -2.8
     - -8.0
     - +9.0
     - 7,841.4
     - 25 more to SLVT, 339 after the top-up, none removed

The first estimate's -61.2 ps lies on paths that the setup repair mends; the last misses are six ``pe_rx_data``
inputs into the receive port's flow and value registers, the worst ``pe_rx_data[30]`` into ``value[14]`` through six
SLVT hold buffers (108 ps at SS). The ``clk`` spread is 69.3 ps at SS and 45.0 ps at FF, port registers within 11.7 ps
of the mean, no overflow. The trim removed no buffer in the stage: after the SLVT swap no path kept a whole buffer's delay
(about 9 ps at FF) and the guard above the margin. The removal itself worked in the hand run above.

A separate reading of this database with a fresh global route in a session of its own (not the stage's routes)
found a register path at -32.6 ps, ``u_receive.u_port.flow[1]`` to ``_87615_``, where the ``clk`` port's wire
to the gate tree's first buffer read 87.7 ps late against 62.0 ps early to the free tree's; the stage's own routes do
not show it. The routed database decides.

The round 7 global route went on to the detailed route, the routed repair, finish and GDS (``make fast-route`` and
``make fast-gds`` at 8 threads, commit 99b54c4): 0 violations after the detailed route (3,748 s, 26.9 GB), setup
-0.0 ps and hold -3.2 ps at FF there, +2.1 ps and +2.9 ps after seven flavour swaps, and sign-off read SIGNOFF PASS with
setup +0.9 ps at SS on ``pe_rx_data[30]`` into ``value[14]`` and hold +2.9 ps at FF. The register path that the
separate reading above found at -32.6 ps does not miss in the routed database. runs/fast-grade-database.rst has the
sign-off, the own checks, the hold margins read from this database and the comparison with the frozen database.
