Clean rebuild and whole sign-off run
====================================

``make signoff THREADS=8`` ran in a fresh clone of commit 798db25 carrying the scripts of commit 943a042, with
an empty build folder and an empty home folder. It removed the flow's checkpoints, rebuilt synthesis to GDS,
ran the whole ``signoff run signoff/tgen.toml --record`` and then the four own checks. Against the record
Repair of the routed database, three things changed:

- the RTL pairing changes of the record Pairing of the netlist with the RTL (packed active-set ages, no
  duplicate refill mask bit), which gave 49,704 synthesized cells;
- ``repair_design`` with a 20% slew and capacitance margin after placement and after global routing, because
  the extracted detailed wires had put one 54-load net 2% over the 320 ps limit that the global-route estimate
  had kept under it;
- the clock-tree stage removes a leaf buffer left with no load once the macro stand-ins are replaced (two
  such buffers stood in the earlier database), and the routed repair stage also moves the logic cells of
  paths within 2 ps of a setup miss to a faster flavour (it found none in this run).

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Cell area (um2)
     - Run time (s)
   * - Detailed placement (ideal clocks)
     - 21.1
     - 0
     - 12.6
     - 7,209.7
     - 17
   * - Clock tree and repair (6,610 hold buffers)
     - 11.9
     - 0
     - 14.9
     - 7,993.6
     - 515
   * - Global route, after repair (0 overflow)
     - 0.9
     - 0
     - 10.0
     - 8,001.0
     - 346
   * - Detailed route, extracted (5 passes, 0 markers)
     - 16.4
     - 0
     - -2.8
     - 8,001.0
     - 4,612
   * - Routed repair (5 flavour swaps)
     - 16.4
     - 0
     - 3.8
     - 8,001.0
     - 162

The flow took 105 minutes to GDS, detailed routing 77 of them at a peak of 26.6 GB. The repair stage moved
three hold start flops from L to R, one slew driver (``place9137``, 54 loads) and one tie cell to SL::

    repair: u_receive.u_pipeline.c4_window\[101\]$_DFF_P_ SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R
    repair: u_receive.u_port.flow\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R
    repair: u_send.received_c4_word\[23\]$_DFF_P_ SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R
    repair: place9137 BUFx5_ASAP7_75t_L to BUFx5_ASAP7_75t_SL
    repair: _87378_ TIELOx1_ASAP7_75t_L to TIELOx1_ASAP7_75t_SL

The sign-off run in the clone (26 minutes, ``-j 8``) passed every check but ``rtl`` and ``electrical``, and
those two failed only because their rows in signoff/pending had nothing left under them: ``rtl`` paired every
register, with 8 of 25,768 compare points resting on 20,000 random cycles, and no pin was over a slew or
capacitance limit. The clone has no copy of the locked limits beside it, so ``lock`` read N/A there. The own
checks passed: SLVT 10.55% of 55,532 cells, ``clk`` register skew 91.8 ps at SS and 54.6 ps at FF, every chain
shifted 300 or more bits, no control output unknown after the reset.

With the two rows removed, the whole run was repeated from the project's root on the same database
(``signoff run signoff/tgen.toml --record -j 12``, 17 minutes), where ``lock`` compares the locked limits. It
read SIGNOFF PASS: 28 checks passed, and frozen, antenna, rebuilt, levels, faults and record had nothing to
judge. Its figures equal those of the run in the clone and stand in runs/signoff.csv.

.. list-table:: Sign-off figures, before and after
   :header-rows: 1

   * - Figure
     - Repaired database of commit 6112561
     - Clean rebuild
   * - Setup slack, func, SS
     - +4.5 ps
     - +16.4 ps
   * - Hold slack, func and shift, FF
     - +3.1 / +2.0 ps
     - +3.8 / +3.8 ps
   * - Worst input slew (limit 320 ps)
     - 320.7 ps SS, 324.9 ps FF
     - within the limit
   * - ``clk`` skew at SS, port registers from the mean
     - 99.6 ps, 38.9 ps
     - 91.8 ps, 35.1 ps
   * - Clock-pin slew
     - 46.3 ps
     - 44.3 ps
   * - Static IR drop
     - 1.19% (8.3 mV)
     - 1.18% (8.3 mV)
   * - Power (workload)
     - 83.6 mW
     - 83.5 mW
   * - Placed standard cells, SLVT share
     - 56,482, 11.62%
     - 55,532, 10.55%
   * - Mutants, general and control
     - 26 of 30, 16 of 20
     - 27 of 30, 16 of 20
