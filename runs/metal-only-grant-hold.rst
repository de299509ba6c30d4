Metal-only change: grant hold on spare cells
============================================

CONTROL bit 1, ``grant_hold``, is taken onto the routed ECO database by spare cells and metal alone (make meco,
database ``build/tgen_meco``). The stage is flow/meco.tcl with its steps flow/meco_route.tcl, flow/meco_finish.tcl and
flow/meco_timing.tcl. This record gives the mapping, the reserve read before the edit, the route, and what ran on
which database. Section Run on the routed ECO database gives the stage's run on the release 1.2 build and its
sign-off; the sections before it describe the stage and the trials that shaped it.

Mapping
-------

The stage finds the logic that the change joins by tracing from named registers, never by a synthesized net name.
The next state of ``u_config.cfg_enable`` is an AND-OR gate of the core reset and two terms. The term that repeats
the register is an AND-OR gate whose AND inputs together are the CONTROL write taking effect (pending, write and
address 0). The other term is an OR whose inputs that depend only on ``access_address`` together are the inverse of
the CONTROL decode. The window bits of ``u_grant_issue`` take the core reset at four gate inputs, found as the inputs
in their cones whose net, through buffers, is ``core_reset``. The stage checks that those gates feed only window
bits. The read-back is joined at the D pin of ``u_config.ring_read_data[1]``, whose next state for a CONTROL read was
0 before the change, so that the hold term is simply ORed in. The stage stops with an error where a register, a
gate or a term is not found as described.

.. list-table:: The change on spare cells, traced on the new frozen database (11_global_route.odb with spares)
   :header-rows: 1

   * - Function
     - Logic
     - Spare
     - Distance
   * - hold register (QN is the inverted hold)
     - D = hold next state, CLK on the free ``clk`` tree, on its core chain
     - spare_8_flop (SDFHx1, LVT)
     - 6.6 um
   * - CONTROL write taking effect, inverted
     - NAND of the two AND inputs of the enable's write gate
     - spare_8_nand_l
     - 5.7 um
   * - CONTROL write taking effect
     - inverter of the above
     - spare_8_inverter_l
     - 5.3 um
   * - hold next state, inverted before reset
     - AO22: write ? !data[1] : !hold
     - spare_8_mux
     - 6.0 um
   * - hold next state
     - NOR with the core reset
     - spare_8_nor
     - 5.6 um
   * - hold
     - inverter of the flop's QN
     - spare_8_inverter
     - 5.9 um
   * - CONTROL decode
     - NOR of the two address terms
     - spare_8_nor_l
     - 3.8 um
   * - read-back term, inverted
     - NAND of the decode and the hold next state
     - spare_8_nand
     - 4.2 um
   * - old read data bit 1, inverted
     - inverter of the old D net
     - spare_7_inverter_l
     - 20.3 um
   * - read data bit 1
     - OAI21: old D | (pending & decode & hold next state)
     - spare_8_oai
     - 4.6 um
   * - window clear
     - AO22 with two inputs on the cluster's tie-high: reset | hold
     - spare_13_mux
     - 6.8 um

Eleven spares are used: one flop, three inverters, two NAND, two NOR, two AO22 and one OAI21. The window clear
replaces the core reset at the four reset inputs of the window gates (``window <= 0`` on reset or hold). Inputs that
the change does not need stay on their ties, the old D net of the read data register keeps its driver and now feeds
the inverter, and every tie keeps its cell. The changed nets are the 10 new output nets, the nets that gain or lose
pins (the two write terms, the two address terms, the inverted outputs of ``access_pending`` and
``access_data[1]``, the old read data net, three core reset buffer nets, the hold flop's scan net) and the five tie
nets whose pins moved: 26 nets. One of the tie nets, ``spare_8_high``, is left with its tie alone and gets no
wires.

Reserve
-------

The stage reads the slack through each pin where a spare joins a path, before the edit, with the start database's
SPEF, and sets against it the spare stages that the change puts on that path. A stage costs the worst SS delay of its
cell family among up to 50 cells of the start database that drive one or two loads over 20 to 36 um of wire (any
number of loads where none does): the delay of a spare gate and its wire at the cluster distance. On the frozen
database (placement estimates, since it was not routed) the costs were INVx1 82.1 ps, NAND2x1 93.4 ps, NOR2x1
82.1 ps, AO22x1 108.5 ps and OAI21x1 84.6 ps.

.. list-table:: Slack before the edit, new frozen database with placement estimates (meco_1_reserve.txt)
   :header-rows: 1

   * - Path
     - Setup at SS
     - Hold at FF
     - Spare stages
     - Reserve
     - Setup left
   * - write terms to the hold register (worse of two in each column)
     - 748.7 ps
     - 77.8 ps
     - NAND, INV, AO22, NOR
     - 366.1 ps
     - 382.6 ps
   * - CONTROL decode to the read data (worse of two in each column)
     - 469.6 ps
     - 82.2 ps
     - NOR, NAND, OAI21
     - 260.1 ps
     - 209.5 ps
   * - read data bit 1 (D pin)
     - 399.4 ps
     - 41.4 ps
     - INV, OAI21
     - 166.7 ps
     - 232.7 ps
   * - ``access_pending`` to the read data
     - 264.3 ps
     - 28.2 ps
     - OAI21
     - 84.6 ps
     - 179.7 ps
   * - ``access_data[1]`` to the hold register
     - 533.1 ps
     - 33.7 ps
     - AO22, NOR
     - 190.6 ps
     - 342.5 ps
   * - core reset to the window (worst of four)
     - 582.4 ps
     - 145.1 ps
     - AO22
     - 108.5 ps
     - 473.9 ps

Every joined path keeps at least 179 ps of setup after its reserve. The spare stages only add delay, so hold on the
joined paths can only grow. The changed nets that are rerouted (the reset buffer nets among them) carry the risk
that remains, and the timing after the route shows it.

Route
-----

Only the changed nets are routed. The edit step strips their wires and routes them globally from the held guides
(global_route -start_incremental and -end_incremental). The detailed route then runs in a scratch session that keeps
only the window of the changed nets' guides, grown by 10 um: cells more than 5 um outside it and nets without pins
or wires are removed, the die and the global routing grid shrink to it, and every other net loses its guides, so
that the router holds its wires. The changed nets' routes are written as DEF, and the finish step encodes them into the edited
database (scripts/meco_wires.py reads them, ``encode_wires`` in flow/meco_common.tcl writes them). Round trip of four
nets of the release 1.1 ECO database through this path gave the same DEF routing as before.

The window is needed because the router's memory grew with the area it covered, not with the nets it routed. The
route mechanics were tried on the release 1.1 ECO database (no spares), with ten of the nets that the change touches
there stripped and routed again (``_00240_``, ``_04829_``, ``_35834_``, ``_36209_``, ``_36356_``, ``_36366_``,
``_45895_``, ``eco_net_318``, ``net9706``, ``net9714``):

.. list-table:: Route attempts on the release 1.1 ECO database, 4 threads
   :header-rows: 1

   * - Attempt
     - Result
   * - Whole block, every other net without guides
     - first pass past 11 GB after 10 minutes, short of 10%; stopped
   * - Whole block, nets clear of the window marked special
     - the same growth; stopped
   * - Window only (die and routing grid cut to it)
     - stopped by DRT-1231 on ``u_receive.u_port.transfer_time[4]$_DFF_P_/D``, a held net, at 50% of the first
       pass; 6.9 GB
   * - Window, with that pin's net routed again
     - 695 violations after the first pass, 553 of them M1 minimum area where held wires had lost the pins of
       removed cells at the window's edge; stopped
   * - Window, cells kept 5 um beyond it, 64 passes
     - 97 violations after the first pass, 59 after the second, no short left; stopped in the third pass for time
   * - Window, cells kept 5 um beyond it, three passes (the stage as committed)
     - 1,593 s, 7.9 GB; 0 violations on the routed nets, 59 between held wires

The stop on DRT-1231 is handled as in the ECO's route: the attempt adds the pins that it names to
``meco_2_route_pins.txt`` and ends, and the next attempt (the Makefile runs up to three) routes those pins' nets again
from their guides and splices them with the changed nets. Such nets are the only others that the stage reroutes, and
reports/meco_2_route.txt names them. The trial was seeded with the pin of the first stop, so its last attempt routed
11 nets: the ten and ``now[4]``, the net of that pin.

The 59 violations left after three passes are metal spacing on M1 (7) and M2 (52), and every one of them pairs a
clock net of the tree (which is routed with wider rules) or a supply with another held net. They lie between wires
that the session held as they are in the signed-off database, so they are read as the scratch session's view of
those wires, and the route counts only violations that touch a routed net. This is not proven: the sign-off DRC of a
metal-only database has not run. Since no pass repairs held wires, the stage runs three passes rather than the
ECO route's 64.



Cell table and figures
----------------------

The finish step compares every instance (name, master, location, orientation, fill and taps included) with the start
database and stops on any difference, then writes final.odb, final.def, final.v (fill and taps left out of the
netlist) and final.spef, and counts the nets whose DEF routing differs from the start's. flow/meco_timing.tcl times
the start and the result in both modes (constraints/tgen_func.sdc and constraints/tgen_shift.sdc) with their
extracted parasitics, setup at SS and hold at FF. scripts/meco_summary.py writes reports/meco_summary.txt: spares by
type, nets changed, layers touched, route time, and timing before and after.

On the release 1.1 trial the finish step spliced the 11 routes, found all 560,580 instances as in the start
database, and found 10 nets whose DEF routing differs from the start's: nine of the ten stripped nets (one came back
on the same tracks) and ``now[4]``. Layers touched were M1 to M6 (M1 only at the pins' vias).

.. list-table:: Timing of the release 1.1 trial, extracted, before and after the route of 11 nets
   :header-rows: 1

   * - Mode
     - Setup WNS at SS, before
     - after
     - Hold WNS at FF, before
     - after
   * - func
     - +2.6 ps
     - +2.6 ps
     - +0.5 ps
     - +0.5 ps
   * - shift
     - +745.8 ps
     - +745.8 ps
     - +3.7 ps
     - +3.7 ps

Total negative slack stayed 0 in both. The trial changed no logic, so it shows only that the route of those nets
moved no worst path; the before figures equal the release 1.1 ECO's signed-off +2.6 ps setup.

What ran
--------

.. list-table:: Runs of the stage, 4 threads
   :header-rows: 1

   * - Step
     - Database
     - Result
   * - flow/meco.tcl (edit)
     - new frozen database at global route (``11_global_route.odb`` with spares, placement estimates, no SPEF)
     - every net traced, 11 spares mapped, 26 changed nets, reserve as above; 269 s, 1.9 GB
   * - flow/meco_route.tcl, flow/meco_finish.tcl (no timing)
     - the same frozen database, after the edit
     - 25 nets routed, 0 violations, cell table equal, 25 nets with new or changed routing
   * - flow/meco_route.tcl
     - release 1.1 ECO database, ten nets stripped by a trial script (no spares)
     - as in the table of route attempts
   * - flow/meco_finish.tcl, flow/meco_timing.tcl
     - the same trial
     - cell table equal, 10 nets rerouted, timing unchanged; 79 s and 3.3 GB for the finish
   * - make meco-synth
     - twice-patched RTL
     - the pinned netlist (eco/meco/synth.sha256) at the first attempt, 199 s; it holds
       ``u_config.cfg_grant_hold$_SDFFE_PN0P_``, which the spare flop implements
   * - tests/cases/meco_wires_small_def.sh, meco_cell_table_moved.sh
     - small DEF; release 1.1 ECO database
     - pass (each fails on its bad input)

On the new frozen database at global route, where no net has detailed wires yet, the route step and the finish step
also ran on the change itself: 25 nets routed in the window (``spare_8_high`` left with one pin) in 159 s at 2.8 GB,
with no violation; the finish step spliced the 25 routes, found all 57,688 instances as in the start, and counted 15
existing nets with new routing and the 10 new nets, on M1 to M4. That run shows the spares' pins reached and the
mapping routed, not the held wires, since there were none. To run the stage where the ECO database was copied in rather than built, make must be kept from
rebuilding it: ``make THREADS=4 -o build/tgen_eco/final.odb meco``.

The edit step then ran on the ECO's patched and placed database of the release 1.2 build
(``build/tgen_eco/eco_2_place.odb``: the late change taken onto the frozen database with spares, not yet routed),
with placement estimates, at 2 threads (``MECO_START=build/tgen_eco/eco_2_place.odb MECO_ESTIMATE=1``). It traced
every net through the late change's logic, mapped the same 11 spares at the same distances and changed 26 nets. The
reserves there were no smaller than on the frozen database (``access_pending`` to the read data: 222.6 ps of
setup at SS against 83.7 ps of spare stages, hold 40.4 ps at FF). ``signoff run --only equiv,rtl`` on that edited
database, against ``make meco-synth``'s twice-patched netlist and RTL, gave::

    PASS  equiv        6 of 6 items passed, 47 s
    PASS  rtl          7 of 7 items passed, 247 s
          note: not a full proof: 8 of 25851 compare points rest on 20000 random cycles (u_receive.u_open.open_request_allowance[10], ...)

so the mapping is proved equal to the RTL with grant hold, register by register, the spare flop matched to
``u_config.cfg_grant_hold``. The 8 random-cycle points are those of the late change's own ``rtl`` check.

Run on the routed ECO database
------------------------------

``make THREADS=8 -o build/tgen_eco/final.odb meco-gds`` at commit c5e2b20, on the signed-off ECO database of the
release 1.2 build (runs/spares-and-fixes.rst, section ECO sign-off). The summary is
``build/tgen_meco/reports/meco_summary.txt``, written by scripts/meco_summary.py.

The edit step (257 s, 2.9 GB) traced every net as described, mapped the same 11 spares at the same distances
(farthest ``spare_7_inverter_l``, 20.3 um) and changed 26 nets. Its reserve, with the ECO database's SPEF:

.. list-table:: Slack before the edit, routed ECO database (meco_1_reserve.txt), and after the route through the
   spare on that path (functional mode, extracted, flow/meco_common.tcl's corners)
   :header-rows: 1

   * - Path
     - Setup at SS, hold at FF before
     - Reserve
     - Setup left
     - After the route: setup, hold
   * - write terms to the hold register (worse of two)
     - 714.7 ps, 81.8 ps
     - 369.0 ps
     - 345.7 ps
     - 552.3 ps, 28.1 ps (through the NOR)
   * - CONTROL decode to the read data (worse of two)
     - 598.8 ps, 95.3 ps
     - 254.8 ps
     - 344.0 ps
     - 733.7 ps, 96.4 ps (through the decode NOR)
   * - read data bit 1 (D pin)
     - 451.6 ps, 44.7 ps
     - 159.3 ps
     - 292.3 ps
     - 347.6 ps, 53.6 ps (through the OAI21)
   * - ``access_pending`` to the read data
     - 227.9 ps, 42.0 ps
     - 78.6 ps
     - 149.3 ps
     - within the OAI21's figures above
   * - ``access_data[1]`` to the hold register
     - 497.2 ps, 36.8 ps
     - 178.1 ps
     - 319.1 ps
     - within the AO22's: 578.4 ps, 28.1 ps
   * - core reset to the window (worst of four)
     - 602.3 ps, 134.8 ps
     - 112.2 ps
     - 490.1 ps
     - 497.3 ps, 84.1 ps (through the window clear)

The stage costs on the routed database were INVx1 80.7 ps, NAND2x1 110.3 ps, NOR2x1 65.8 ps, AO22x1 112.2 ps and
OAI21x1 78.6 ps. The after-route figures are the worst setup and hold path through each spare's output, read by a
scratch session from build/tgen_meco/final.odb and final.spef (not a committed script); the spare flop's own paths
read setup 703.7 ps and hold 20.7 ps. Every joined path kept more setup after the route than its reserve left.

The route's first attempt stopped on DRT-1231 at ``u_config.counter[2][25]$_SDFFCE_PN0P_/SI``, a pin of a held net,
after 7 minutes of its first pass (9.2 GB); the second attempt routed that pin's net ``_05271_`` again from its
guides with the 26 changed nets, in a window that held 52,176 nets, in 1,027 s at 10.0 GB: 0 violations on the routed
nets and 79 between held wires, all of them metal spacing where a clock net or a supply meets another held net, as
in the trial. ``spare_8_high`` is left with its tie alone and has no wires. The finish step (71 s) found all 558,217
instances of the start database, fill and taps included, with 0 differences, and counted 17 nets whose DEF routing
differs from the ECO database's (the 16 existing changed nets and ``_05271_``) and 10 added nets, on M1 to M6 with
vias VIA12 to VIA56.

.. list-table:: Timing before and after, flow/meco_timing.tcl, extracted
   :header-rows: 1

   * - Mode
     - Setup WNS at SS, before
     - after
     - Hold WNS at FF, before
     - after
   * - func
     - +6.3 ps
     - +6.3 ps
     - +0.6 ps
     - +0.6 ps
   * - shift
     - +734.3 ps
     - +734.4 ps
     - +3.9 ps
     - +3.9 ps

No cell was added, moved, resized or swapped to close timing.

``signoff run signoff/tgen_meco.toml --record -j 6`` at commit 9026ab9, whose flow files are those of c5e2b20::

    PASS  frozen       4 of 4 items passed, 213 s
    PASS  slack        36 of 36 items passed, 314 s
    PASS  mutants      2 of 2 items passed, 1916 s
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF PASS tgen_meco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

with ``cells_added``, ``cells_removed``, ``cells_resized`` and ``cells_moved`` all 0 and ``nets_rerouted`` 27 (its
figures in report.json; the command does not write them to runs/signoff.csv), setup +6.3 ps at SS and hold +0.6 ps
at FF in both modes (the ECO database's endpoints), 7,556.2 um2, 84.07 mW, the patched bench's coverage 99.40% of
lines and 98.88% of branches, mutants 28 of 30 and 17 of 20. ``make meco-checks`` passed on the database: the
floorplan with its 49 clusters, SLVT 11.71% of 51,490 cells, ``clk`` register skew 82.8 ps at SS and 61.7 ps at FF,
every chain shifting with the ECO's lengths (``spare_8_flop`` drives its chain's next flop from the QN net that
also feeds the hold inverter), reset-x on the twice-patched RTL. ``make meco-views`` wrote every view and read each
SDC back; its tgen.lef is byte for byte that of the frozen and the ECO databases, and tgen_pins.csv differs from
theirs only in the header line that names the source database.
