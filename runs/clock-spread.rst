Clock spread under the gate branches
====================================

The clock-tree stage of release 1.1 spread the ``clk`` register arrivals over 123.2 ps at SS, against the
project's limit of a tenth of the period (117.6 ps), and the routed repair brought the routed database back to
112.5 ps with 11 threshold-flavour swaps in the tree (runs/scan-along-tree.rst). This run moves the balance into
the clock-tree stage, so that the swaps after routing are a fallback.

Cause
-----

The tree builder puts the 157 clock gates of ``clk`` on a tree of their own (its log: ``Clock net "clk" for
macros has 157 sinks``), clustered four at a time, and the 1,716 free registers on a second tree of uniform depth
(six buffers). It then balances the gate tree against the register tree by inserting whole delay buffers
(``delaybuf_*``, 44 of them) from its own estimate of each gate's branch. On the release 1.1 checkpoint, read with
the flow's two corners and placement parasitics, the gate branches ended on either side of the free registers
(370.8 ps mean at SS, 353.4 to 413.5 ps)::

    u_send.u_ready.g_group[3]            chain of 11 (7 delay buffers)  registers 432.4 to 434.3 ps
    u_send.u_ready.g_group[9]            chain of 9 (5 delay buffers)   registers 400.2 to 409.2 ps
    u_receive.u_open_vector.g_group[5]   chain of 5 (1 delay buffer)    registers 311.0 to 320.8 ps
    u_receive.u_waiting_vector.g_group[8] chain of 5 (1 delay buffer)   registers 323.4 to 324.7 ps

Groups 0, 1 and 3 of ``u_send.u_ready`` hang on a chain of two delay buffers of their own below the leaf that
also drives group 9, and each of those buffers adds about 14 ps at SS. The gates sit within 6 um of their
drivers, so the placement of the gates is not the cause, and the leaves below the gates are two levels deep for
every branch. The earliest branches have the fewest delay buffers. The spread follows from how many whole delay
buffers the builder gave each branch, and a small change in placement (release 1.0: 98 ps with the same
commands) moves it by a stage.

Fix
---

flow/cts.tcl now balances the gate branches after the split of slow leaves. Each pass reads the registers'
arrival at SS under each gate and the mean of the free registers. A gate whose registers' mean lies more than
40 ps from the free registers' mean moves one stage towards it. An early gate gets a buffer of the tree's kind in
front of its clock pin (about 15 ps at SS). A late gate joins the input net of the buffer that drives it, but
only where that net's driver lies within 20 um, so that the move takes a delay buffer out without hanging the
gate on a distant net. A first attempt with a 20 ps window and no reach limit moved 70 gates, and the active-set
entry gates that it lifted above their leaf buffers arrived 3 to 6 ps later than before, so that attempt was
stopped in its second pass. With 40 ps every gated branch lies within about 50 ps of the free registers' mean.

The pass then read::

    balance 0: u_receive.u_open_vector.g_group\[5\].u_gate.u_cell registers 32 mean 314.0 ps, free registers 370.8 ps: delayed by clkbuf_gate_delay_4
    balance 0: u_send.u_ready.g_group\[3\].u_gate.u_cell registers 32 mean 433.3 ps, free registers 370.8 ps: moved above delaybuf_18_clk, which drove nothing more and went
    balance 1: u_receive.u_open_vector.g_group\[5\].u_gate.u_cell registers 32 mean 329.5 ps, free registers 370.8 ps: delayed by clkbuf_gate_delay_16
    balance 1: u_send.u_ready.g_group\[3\].u_gate.u_cell registers 32 mean 417.7 ps, free registers 370.8 ps: moved above delaybuf_17_clk, which drove nothing more and went

Two passes made 25 moves. They added 17 buffers in front of 16 gates, and three gates of ``u_send.u_ready`` and
the gate of ``u_grant_issue`` left three delay buffers behind, which were removed. The builder's options, the
split of slow leaves, the scan reorder and the hold repair are unchanged.

Results
-------

Both runs are the clock-tree and global-route stages of the release 1.1 flow at four threads (three for global
route after the fix), from the same 9_detail_place.odb. The stage reports count the macros with the registers
(their ``skew``), and the register spread alone is from the stage's checkpoint read again with the flow's
corners and placement parasitics.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1, clock-tree stage
     - Balanced, clock-tree stage
     - Release 1.1, global route
     - Balanced, global route
   * - ``clk`` register spread at SS, FF (ps)
     - 123.3, 78.2
     - 85.8, 71.1
     - not read (at most 127.1, 94.4)
     - not read (at most 107.2, 87.0)
   * - ``clk`` sinks with macros at SS, FF (stage report, ps)
     - 123.2, 89.1
     - 102.8, 82.0
     - 127.1, 94.4
     - 107.2, 87.0
   * - Port registers, worst from the mean at SS (ps)
     - 38.7
     - 37.7
     - 38.3
     - 36.8
   * - Setup WNS at SS, hold WNS at FF (ps)
     - +0.7, +10.0
     - +0.7, +10.1
     - +3.6, +9.2
     - +4.2, +9.2
   * - Hold buffers inserted
     - 1,290
     - 1,278
     - 46
     - 45
   * - ``cell_area_um2``
     - 7,601.3
     - 7,604.1
     - 7,614.6
     - 7,617.4

Global routing read 0 overflow after the fix. Its parasitics were not read again outside the stage, so the
register spread there is bounded only by the stage's figure with the macros, whose own leaves (430.5 ps at SS on
placement parasitics) now sit above every register. The slowest free registers set the spread's upper end: ``u_send.set_flow[8]`` at 413.5 ps, below the leaf
``clkbuf_leaf_41_clk_regs`` of the register tree, and the earliest registers are those of
``u_receive.u_open_vector.g_group[12]`` at 327.7 ps.

Not checked
-----------

Detailed routing, the routed repair and sign-off were not run, so the routed spread and the number of clock
swaps that the routed repair makes on this tree are not known. Clock-pin slew was not read at TT. The stage's
own split of slow leaves holds every leaf at 45 ps at SS with placement parasitics, and the balance adds no load
to a leaf. The 40 ps window and the 20 um reach were chosen from this one placement.
