Power grid for the bump feed
============================

The last sign-off run read 5.83% static drop on VDD and 7.45% on VSS against 3%, worst at the north-west
start-time macros. The grid then ended in M8 and M9 straps 1.6 um wide at a 21.6 um pitch, and the feed model
put three points on one M9 strap for each bump. The grid was redesigned from the current of the macros and the
logic, and judged with OpenROAD's ``analyze_power_grid`` at the typical corner before any routing.

The analysis used the placed and clock-tree databases of the RTL at ``ACTIVE_ENTRIES`` = 51 (commit 73b777b),
the layer and cut resistances of the sign-off check with M8 and M9 at 0.01 kohm/um (0.4 ohm a square), the
instance power of ``report_power`` at 10% toggle activity with each macro's estimate added to its Liberty
power, and the feed points of ``scripts/power_sources.py`` as voltage sources. The old grid read within 0.6
points of the sign-off figures, so the method was taken as a fair stand-in for the check.

Cause
-----

The macros draw 74.8 mW, not the 36 mW of the estimate alone, because sign-off adds the estimate to the
macros' own Liberty power (2.42 mW each at 850 MHz). The start-time macros draw 18 A/mm2, against 1.4 A/mm2 for
the logic. With M9 at 0.4 ohm a square and 1.6 um straps 21.6 um apart, the current of a bump spread through a
sheet of about 5 ohm a square, and most of the drop stood in M8 and M9 between the bumps.

Fix
---

M8 and M9 are 2 um wide at a 6.48 um pitch for each net, the widest straps that the rules allow at the
smallest spacing for that width, which gives each net 31% of the layer. M7 went from 0.544 um at 21.6 um to
0.288 um at 10.8 um. The macros get their own grid of M5 to M7 straps at 2.16 and 4.32 um. A bump is a 16 um
pad that feeds its net's M9 straps at their M8 crossings under the pad, which is the feed that a bump gives;
the bumps of each rail stay at the 50 um pitch, VSS 25 um east of VDD.

.. list-table:: Worst static drop (% of 0.7 V)
   :header-rows: 1

   * - Database
     - Grid and feed
     - VDD
     - VSS
   * - ``9_detail_place``
     - old grid, three points a bump
     - 5.28
     - 7.61
   * - ``9_detail_place``
     - new grid, 16 um pads
     - 0.78
     - 1.18
   * - ``10_cts``
     - old grid, three points a bump
     - 5.46
     - 7.99
   * - ``10_cts``
     - new grid, 16 um pads
     - 1.23
     - 1.47
   * - ``10_cts``, 20% activity
     - new grid, 16 um pads
     - 1.36
     - 1.58
   * - ``10_cts``, bumps 25 um east
     - new grid, 16 um pads
     - 2.06
     - 1.09

The straps take 8.8%, 8.7% and 10.0% of the M5, M6 and M7 tracks of the core, against 7.1%, 6.8% and 5.3%
before. ``check_power_grid`` found every shape connected. The kit's KLayout deck, run on the grid alone from M4
to M9, flagged only the class of via width under wide straps that the old grid shows as well. Not run here:
the workload's activity and extracted wires, which the sign-off check uses, and routing with the denser
straps over the macros, which the routed run of the current RTL checks.
