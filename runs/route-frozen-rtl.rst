Routed database of the frozen RTL and the whole sign-off run
============================================================

The RTL of commit 69f35ac (``ACTIVE_ENTRIES`` = 44, 50,104 cells synthesized) was taken through every stage of
the flow on 8 threads, with the clock-tree changes of the record Clock edges at the macros and under the vector
clock gates and the grid of the record Power grid for the bump feed. The whole ``signoff run
signoff/tgen.toml --record -j 12`` then ran on its GDS in 21 minutes.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Cell area (um2)
     - Run time (s)
   * - Detailed placement (ideal clocks)
     - -6.7
     - -10.3
     - 17.8
     - 
     - 16
   * - Clock tree and repair
     - 10.3
     - 0
     - 11.3
     - 8,091.2
     - 562
   * - Global route, after repair
     - -3.4
     - -3.4
     - 10.0
     - 8,087.8
     - 296
   * - Detailed route, extracted
     - 4.5
     - 0
     - -4.0
     - 8,087.8
     - 4,281

The flow's figures read both modes at once with ``scan_en`` free, and its hold figure after routing is a
shift-mode input path from ``scan_in[1]`` at SS. Global routing ended without overflow at 17.0% usage; the
denser straps over the macros left M5 at 7.0%, M6 at 11.9% and M7 at 0.1% of their resources. The detailed
router took seven passes (16,045, 1,723, 1,020 and down to 0 markers) at a peak of 26.7 GB.

Sign-off
--------

Every check that judges the design passed except three. IR drop, clock slew, equivalence and gate simulation
passed, so their pending rows, written against the first routed database, were removed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, SS
     - +4.5 ps
   * - Hold slack, func and shift, FF
     - -0.086 ps on one endpoint (``u_receive.u_open_vector.g_group[22]`` flag ``SI``)
   * - Hold slack, shift, SS (scan inputs)
     - +2.2 ps
   * - Clock-pin slew at TT
     - 46.3 ps (limit 60)
   * - Clock skew, port registers from the mean
     - 99.6 ps, 38.9 ps (limit 58.8)
   * - Slew, worst input pin at SS
     - 329.7 ps on 12 pins of one net (limit 320)
   * - Static IR drop
     - 1.19% (8.3 mV) at 83.6 mW, of which 74.7 mW are the macros
   * - DRC
     - 0 violations
   * - Coverage, lines and branches
     - 99.4%, 98.9%
   * - Mutants
     - 26 of 30, 16 of 20 in control logic

The hold miss and the slew miss were then taken up by a repair stage on the routed database
(``flow/route_repair.tcl``). The record Repair of the routed database gives its two attempts and the second
whole run.

The ``rtl`` check stays open. It pairs no flop of the active set's age array (an unpacked array of two-bit
values, whose flops the netlist names ``entry_age[0][N]`` and ``entry_age[1][N]``), reports the refill's
``pointer_group_one_hot`` as differing, and then leaves 4,595 of 7,968 registers and 120 of 1,328 macro inputs
unpaired. The first routed database, without the age array, read 3,762 of 8,153, so part of the cause is older.
The ``equiv`` check proves the final netlist equal to the synthesized one, and the bench passes on both netlists
from three random starts and from all ones, but the comparison of the netlist with the RTL itself is not done.
