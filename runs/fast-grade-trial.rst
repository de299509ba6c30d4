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
