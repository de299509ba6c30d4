Metal-only change: grant hold on spare cells
============================================

CONTROL bit 1, ``grant_hold``, is taken onto the routed ECO database by spare cells and metal alone (make meco,
database ``build/tgen_meco``). The stage is flow/meco.tcl with its steps flow/meco_route.tcl, flow/meco_finish.tcl and
flow/meco_timing.tcl. This record gives the mapping, the reserve read before the edit, the route, and what ran on
which database. The ECO database with spares was not built yet when the stage was written, so the stage has not run
on it, and no timing after the change is known.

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

Not run: the stage on the routed ECO database with spares (``build/tgen_eco/final.odb``, whose route was in its
third attempt when this record was written), so no routed timing after the change, no nets_rerouted figure of the
real change and no layers touched; the whole sign-off run of signoff/tgen_meco.toml; make meco-checks, meco-gds
and meco-views; and the Makefile's retry loop of the route, whose attempts ran one by one by hand.
