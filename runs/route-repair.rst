Repair of the routed database
=============================

The whole sign-off run on the routed database of the frozen RTL (record Routed database of the frozen RTL and
the whole sign-off run) failed hold at FF by 0.086 ps on one endpoint and the 320 ps slew limit on 12 input
pins of one net::

    fail hold/func/FF: -8.6e-05 ns (at least 0), u_receive.u_open_vector.g_group[23].group_flags[28]$_DFF_P_/QN
      to u_receive.u_open_vector.g_group[22].group_flags[15]$_DFF_P_/SI; 1 of 17615 endpoints miss
    fail slew/func/SS: 12 pins over; worst _48341_/B 0.3297 ns (at most 0.32)

The hold path is a scan link between two flags of the ``open`` vector, 0.2 ps of wire with no cell between the
flops. The slew net is ``net8709``, driven by ``place8709`` (``BUFx6f_ASAP7_75t_L``) into 54 loads, whose paths
keep 170.7 ps of setup slack.

First attempt: buffers and incremental routing
----------------------------------------------

The first repair stage locked the placed cells, ran ``repair_design`` with a 10 ps slew margin and hold repair
with a 5 ps margin (one buffer and 11 hold buffers), destroyed the wires of the 24 touched nets and ran the
detailed router again. Its first pass rebuilt every routing tile and took 22 minutes (698 markers), the second
ended at 585, and the third stopped with::

    [ERROR DRT-1231] Pin u_receive.u_waiting_vector.g_group\[0\].group_flags\[26\]$_DFF_P_/SE does not have access point

on a net that the repair had not touched. The run was stopped, because a further round could not finish in the
time left for the sign-off run.

Second attempt: threshold flavours in place
-------------------------------------------

ASAP7's L, R and SL cells of one function share their layout and differ only in implant, so a swap between
flavours changes no wire. The repair stage now moves the start flop of every path within 3 ps of a hold miss at
FF to the next slower flavour when its setup slack at SS stays above 50 ps, and the driver of every net with an
input pin above 300 ps of slew at SS to the next faster flavour. It made four swaps in 3 minutes::

    repair: u_receive.u_open_vector.g_group\[23\].group_flags\[28\]$_DFF_P_ SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R
    repair: u_receive.u_open_vector.g_group\[4\].group_flags\[21\]$_DFF_P_ SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R
    repair: place8709 BUFx6f_ASAP7_75t_L to BUFx6f_ASAP7_75t_SL
    repair: _88177_ TIELOx1_ASAP7_75t_L to TIELOx1_ASAP7_75t_SL

The flow's own figures after the stage read the same setup (+4.5 ps) and its shift-mode input hold figure
(-4.0 ps at SS from ``scan_in``, which sign-off reads as +2.2 ps), because the stage skips paths that start at
a port. The sign-off run on the repaired database gives the result below.

.. list-table:: Whole sign-off runs before and after the repair stage
   :header-rows: 1

   * - Figure
     - Routed
     - Repaired
   * - Hold slack, func, FF
     - -0.086 ps
     - +3.1 ps
   * - Hold slack, shift, FF
     - -0.086 ps
     - +2.0 ps
   * - Setup slack, func, SS
     - +4.5 ps
     - +4.5 ps
   * - Worst input slew, SS / FF (limit 320 ps)
     - 329.7 / 327.5 ps, 12 / 11 pins
     - 320.7 / 324.9 ps, 3 / 9 pins
   * - Static IR drop
     - 1.19%
     - 1.19%
   * - Checks passed
     - 21
     - 25

The repaired run took 13 minutes with ``-j 14``. Hold now passes in both modes at every corner. The slew of
``net8709`` fell but stays above the limit, because its wire, not its driver, sets most of it, so the miss
stays in signoff/pending until the net is split with new routing. The own checks on the repaired database
passed: SLVT 11.62% of 56,482 cells, ``clk`` register skew 99.6 ps at SS and 68.8 ps at FF, every chain shifted
at least 300 bits, and no control output unknown after the reset.
