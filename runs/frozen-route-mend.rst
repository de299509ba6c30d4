Scripted change of the routed frozen database
=============================================

The frozen database of the RTL of af6dc5a (netlist 9509285e) misses two
limits that no flavour swap mends (runs/rebuild-writeback-choice.rst):

- ``electrical``: 15 loads of net8964 reach 0.3287 ns of slew at FF against
  0.32. The net is driven by place8964, a BUFx24 in SLVT, the largest buffer
  in its fastest flavour, to 82 loads in a box of 22 by 26 um (134 to 156 um,
  51.6 to 77.2 um), with the driver at its north-west corner.
- ``make check-floorplan``: the long-wire buffer wire11708 (BUFx4f at 222.9,
  49.7 um), one of a chain down x = 222.9 um, lies 31.4 um from the nearest
  spare cluster's centre (cluster 46) against 28 um.

The flow's own timing reads the same slew as sign-off: ``slew_max`` of
place8961/A, with both corners' parasitics of the routed database loaded, is
328.7 ps. The routed repair (flow/route_repair.tcl) judges slew at 300 ps and
only swaps the driver's flavour, which it cannot do for an SLVT driver.

The change (flow/route_mend.tcl, stage 12_mend between the routed repair and
the finish)
-------------------------------------------------------------------------

On 12_repair.odb with its extracted parasitics at both corners:

- every net with a load pin over 300 ps whose driver is a buffer gets a copy of
  its driver, fed from the driver's input net and placed at the mean of the
  loads farther from the driver than the median load, which move to it. Here:
  net8964, 41 of its 82 loads to mend_split_0 (BUFx24, SLVT). Nets of a tie
  cell are left out: they hold a constant, and sign-off judges no slew on them
  (the macros' tied write bits read up to 2,069 ps in the flow);
- every standard cell farther than 27 um from each spare cluster's centre moves
  along the line to the nearest centre until it is 26 um from it. Here:
  wire11708, from 31.4 um;
- only these cells are legalized (the others locked), and the changed nets are
  routed again from an incremental global route.

Placement and legalization took about 8 minutes; both items came out as
planned (no cell beyond 28 um after legalization).

Detailed route
--------------

The router's first pass (iteration 0) sweeps the whole block whatever the
number of nets it routes: about 5 minutes for each tenth of the block and
26 GB, about 50 minutes a pass, in all four runs below (8 threads, the route
lock held, nothing else routing).

.. list-table::
   :header-rows: 1

   * - run
     - nets free to move
     - result
   * - 1
     - the five changed nets, and, by the ECO's rule
       (flow/eco_common.tcl, ``keep_frozen_wires 1.0``), the 2,723 routed
       nets with guides within 1 um of them and the tree's 281 nets of a
       non-default rule, keeping their wires
     - 665 violations after iteration 0; 644 at 30% of iteration 1, stopped
   * - 2
     - as run 1, with the tree's nets held
     - 0 violations at 20% of iteration 0 and 278 at 30%; stopped, since
       holding the tree's nets is what left the release 1.2 ECO's route with
       violations that no pass removed (runs/spares-and-fixes.rst)
   * - 3
     - the five changed nets only; every other net keeps its wires without
       guides
     - 275 violations at 30% of iteration 0 and 397 from 60% on (two steps,
       two places); stopped at 70% to free the nets over the new cells
   * - 4
     - the five changed nets and the 84 nets whose guides on M1 to M3 cross
       the new and moved cells' boxes grown by 1 um, those with their wires
       removed
     - 989 violations after iteration 0 (M2 metal spacing 480, M1 136,
       shorts 137, end-of-line keep-out 107); 886 at 40% of iteration 1,
       about 25 minutes a pass

   * - 5
     - as run 3, with the router's report after each pass
       (``-drc_report_iter_step 1``, the script as committed)
     - the same steps as run 3 (275 at 30%, 397 at 60%), 661 violations
       after iteration 0 in 49 minutes: M2 metal spacing 475, M1 metal
       spacing 136, shorts 20, end-of-line 21; the router wrote no report
       after iteration 0. After iteration 1 (about 50 minutes), 610
       violations, read from its report: 1 has a changed net among its
       sources (mend_split_net_0 against VDD on M3); 483 are between a
       supply net and a clock net, mostly the clock gates' output nets
       (``group_clk``, ``entry_clk``) and their first tree nets; 127 are
       between such clock nets and other held nets

   * - 6
     - as run 3, with the tree's 335 nets of a non-default rule held
       without that rule for the route and given it back after it
       (``release_held_rules`` in flow/eco_common.tcl); the stage as wired
       into the build (``make build/tgen/12_mend.odb``)
     - 48 violations after iteration 0 (16 minutes), 1 after iteration 1
       (mend_split_net_0 against VDD on M3, 15 minutes), 0 after iteration 2;
       2,355 s in all at 26.3 GB. Setup +28.9 ps at SS and hold +3.5 ps at FF
       on the stage's parasitics (12_repair: +27.4 and +3.5)

   * - 7
     - as run 6, the held nets given their guides back after the route
       (ffea433); run 6 left them without guides, so the final database
       had guides on the five changed nets alone and the ECO's route on it
       found no frozen net free to move near its new cells (1,651 violations
       at 60% of its first pass; stopped)
     - the same passes as run 6 (48, 1, 0 violations), 590,064 guides given
       back; 2,636 s at 27.6 GB. This is the database of the build

The M1 count, 136, is the same in runs 4 and 5, although the router draws no
wire on M1 (signals run on M2 to M7) and run 4 routed 84 more nets; it does
not follow the routed nets. In runs 1 to 5 the tree's nets kept their
non-default rule (double spacing), and after iteration 1 of run 5 all but one
of the 610 violations lay on a held wire of the tree, against the rails or the
clock gates' own pins, on a database that sign-off's rule deck reads as clean
and that the same router had left with 0 violations when it drew those wires.
Read back as held wires, the tree's nets are judged by their rule where the
route that drew them was not, at their pins on M1 and M2 next to the rails.
Run 6 takes the rule off the held nets for the route alone: no net of the tree
is routed in this stage, so no wire of the tree changes, and the changed nets,
which have no rule, are routed as before. Its first pass took a third of the
time of the earlier runs' and it ended without violations in its third.

The stage is in the build from this run on: ``make gds`` finishes tgen from
12_mend.odb (the 1 GHz grade, recorded without the stage, still from its
routed repair). The ECO's route (flow/eco_route.tcl, flow/eco_route_fix.tcl)
holds the tree's nets outside its area the same way; before, it left them free
to move, since held with their rule 69 of them had ended under violations that
no pass removed on the release 1.2 database.

Not tried: the same two fixes in the flow before routing (the slew repair at
placement judging the fast corner's slew, and the spare stage placed after the
last long-wire buffers). On the global route of this database the flow's
estimate gives net8964 at most 232.7 ps of slew (at _86878_/A2, the worse
corner), under the 256 ps that the repair there aims at (20% inside the
limit), against 328.7 ps extracted after detailed routing; a repair judging
that estimate would not have split the net without a far wider margin.

Sign-off of the mended database
-------------------------------

``signoff run signoff/tgen.toml --record -j 6`` on the final database of run 7
(flow of ffea433), beside the ECO's route: SIGNOFF PASS, 28 checks passed, in
3,152 s. Against the unmended database of runs/rebuild-writeback-choice.rst:
setup +28.9 ps at SS (+27.4), hold +3.5 ps at FF (+3.5), cell area
7,688.7 um2 (7,688.3), 83.47 mW, wire 427,141 um (427,113); ``electrical``
passes its 13 items. An earlier ``signoff run --only electrical`` on run 6's
database passed 13 of 15 items, the other two being the pending rows, which
were then removed. The own checks (``make check-floorplan``, ``check-slvt``,
``check-clocks``, ``scan-shift``, ``reset-x``, ``views``, ``spare-list``) pass
on run 7's database; the farthest cell from a spare cluster is wire11708 at
26.0 um, and doc/spare_cells.csv and doc/layout_routed.png came out unchanged.
