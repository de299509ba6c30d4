ECO on the frozen database of the mended RTL
============================================

The late change (per-flow prefix, eco/*.patch) taken onto the frozen database
of the RTL of 3b6b74e, which carries the ring, picker, pacer and bank mends.
The frozen database was rebuilt from commit 84091c4 at 8 threads for it (flow
figures at the routed repair equal to those of the signed-off build: setup
+15.8 ps at SS, hold +8.7 ps at FF; detailed route 11,010 s beside the 1 GHz
grade's earlier stages, 26.7 GB). The ECO runs from commit 6288fee, whose ECO
netlist pin (168dfadc) is the netlist of that RTL with the patches.

The patch stage's stop (GRT-0703)
---------------------------------

On the frozen database of 381d0d6 the patch stage stopped in its setup repair
with GRT-0703 ("No segment was found in the routing that connects to the pin
position") after legalizing 382 new cells (runs/picker-search-on.rst). The
patch stage keeps OpenROAD's incremental global router open from its start
(``global_route -start_incremental``) so that the router follows the edits.
The router follows a merge of two nets by joining their stored routes at the
removed buffer's pins (``GlobalRouter::mergeNetsRouting`` and
``connectRouting``, called back from ``dbNet::mergeNet``), and it stops with
GRT-0703 when a stored route has no segment that ends at the pin's position
(``findTopLayerOverPosition``). ``repair_timing`` merges nets when it removes a
buffer, one of its setup moves; the nets that the patch changed and the cells
that legalization moved have stored routes that no longer meet their pins.
Removing a frozen buffer is also outside the ECO's plan: it is one more
removed frozen cell.

Fix (6288fee): ``repair_timing -setup`` in flow/eco_patch.tcl and in the
routed repair flow/eco_repair.tcl runs with ``-skip_buffer_removal``. Nothing
else changed; no limit or margin was eased. The stop was not reproduced on
this base before the fix (the failing base's database was no longer at hand),
so the cause rests on the call path above and on the run below passing the
stage.

Run
---

``make eco-gds THREADS=8`` in a checkout of 6288fee, with the frozen database
above in the build folder:

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - before (frozen database)
     - setup +15.8 ps at SS, hold +8.9 ps at FF, 52,527 cells, 7,716.9 um2
   * - change finder (scripts/eco_points.py)
     - 2,829 s, 0.8 GB
   * - patch (flow/eco_patch.tcl)
     - 440 cells added, 277 removed (8 registers), 805 nets changed; the new
       cells legalized with a mean move of 1.66 um (largest 20.2 um)
   * - repair on placement parasitics, 418 s for the stage
     - repair_design: 67 buffers in 13 nets, 1 resize; with 65 ps of setup
       margin at the 928 capture clock pins of the patch's 947 endpoints the
       worst slack read -54.7 ps; repair_timing repaired the 123 endpoints
       under the margin (10 buffers, 82 resizes of which 67 flavour swaps, one
       pin swap; no buffer removed) and hold inserted 25 buffers; no GRT-0703
   * - after placement (margin released)
     - setup +50.7 ps at SS, hold +10.1 ps at FF, 52,792 cells, 7,743.9 um2
       (goal 7,750); 1,105 nets lose their wires for the route
   * - detailed route (flow/eco_route.tcl), 8 threads
     - started once the lock was free, after the 1 GHz grade's route was
       stopped; iteration 0 took 63 minutes and left 3,688 violations, and
       iteration 1 was at 2,121 violations 100 minutes in when the build
       was stopped unfinished. Release 1.2's ECO route took 4,119 s
       in all.

The routed repair, finish, sign-off, own checks and views of the ECO, and the
metal-only change on it, did not run. The next run starts from
``eco_2_place.odb`` (``make eco-gds THREADS=8`` at 6288fee with the frozen
database in the build folder; every stage before the route repeats from the
committed files).

On the frozen database of the RTL of af6dc5a
--------------------------------------------

``make eco-gds THREADS=8`` from commit ffea433 on the signed-off frozen
database (stage 12_mend, runs/frozen-route-mend.rst), with the ECO netlist
pin 24cd937b (the present RTL with the patches). The route holds the tree's
nets outside the change's area without their non-default rule
(``release_held_rules``); the tree's nets inside it may move under the rule.

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - change finder (scripts/eco_points.py)
     - 789 s, 0.8 GB
   * - patch and placement (flow/eco_patch.tcl), 398 s
     - 403 new cells legalized (mean move 2.31 um, largest 19.89 um); with
       65 ps of setup margin at the 1,296 capture clock pins of the patch's
       1,310 endpoints the worst slack read -54.9 ps, and repair added or
       resized 159 cells; after it setup +28.2 ps at SS, hold +10.2 ps at
       FF, 52,276 cells, 7,712.8 um2 (goal 7,750); 1,016 nets lose their
       wires
   * - detailed route (flow/eco_route.tcl), 8 threads
     - 1,111 nets without wires; 32,003 routed nets with guides inside the
       area of 15,157 um2 around them and the new cells may move (240 of
       them the tree's), 19,820 keep their wires; 95 held nets of the tree
       lose their rule for the route. Attempt 1: iteration 0 took 40 minutes
       and left 3,155 violations, iteration 1 40 minutes and 676 (release
       1.2's route: 4,445 and 869), and iteration 2 read 637 at 80% after
       14 minutes when the router stopped on DRT-1231 (no access point) at
       u_active_set.g_entry[19].word[1]$_DFF_P_/SI, the scan input of a
       frozen flop. Attempt 2, in a session of its own with that pin's net
       stripped as well (build/tgen_eco/eco_3_route_pins.txt), starts again
       from iteration 0: 3,080 violations after it (40 minutes); it was in
       its second pass when this record was written

The routed repair, finish, sign-off, own checks and views of the ECO, and the
metal-only change on it, have not run on this base. If attempt 2 also ends,
the pin belongs in eco/route_pins.txt, the list that every attempt strips
from the start. The route's passes here take about 40 minutes each until the
count falls (the mend's route, with five nets, 16), since the router sweeps
the whole block each pass.
