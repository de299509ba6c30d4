=============
Building tgen
=============

tgen is built by make from its own checkout, with the installed tools of the
machine and the ASAP7 platform in place. The README lists the tools.

Commands
========

.. list-table:: Make targets
   :header-rows: 1
   :widths: 30 70

   * - Command
     - What it does
   * - ``make test``
     - the test command: ``signoff run`` of the locked limits, design.json,
       every bench run, coverage and the mutants, on the copy that
       ``make frozen-src`` writes
   * - ``make frozen-src``
     - the frozen level's bench: ``frozen/*.patch`` applied to a copy of the
       sources in build/tgen/src, whose design.json signoff/tgen.toml reads.
       tb/ is locked, so the bench's later cases are patches, and the copies
       of the late changes and the grade start from them as well.
   * - ``make place``
     - synthesis, scan, floorplan, taps, power grid, placement and scan
       stitching to ``build/tgen/9_detail_place.odb``
   * - ``make gds``
     - the rest of the flow: clock tree, global and detailed routing, the
       repair of the routed database, for tgen the change of the routed
       database that mends what a flavour swap cannot (flow/route_mend.tcl:
       a net over 300 ps of slew behind a buffer gets a copy of its driver, a
       cell beyond 27 um of every spare cluster moves to 26 um, only the
       changed nets routed again, 40 minutes), fill and GDS (105 minutes on 8
       threads in the last clean rebuild, without the change)
   * - ``make signoff``
     - a clean rebuild of the frozen database to GDS, of the ECO on it and of
       the metal-only change on the ECO, the whole ``signoff run`` on the three
       configurations (comparing with runs/signoff.csv), the own checks below
       on the three databases, and the views of all three; the three sign-off
       runs go side by side in the background (``SIGNOFF_JOBS`` jobs each, 4 by
       default, output in ``build/signoff/full.log``, ``eco.log`` and
       ``meco.log``) while the checks and views run one after another
   * - ``make eco-src``, ``make eco``, ``make eco-gds``
     - the late change: ``frozen/*.patch`` and then ``eco/*.patch`` applied to
       a copy of the sources in build/tgen_eco/src, synthesized with the frozen
       script, and taken into the frozen routed database by the ECO stages
       (scripts/eco_points.py, ``flow/eco_*.tcl``)
   * - ``make eco-test``
     - the locked limits, design.json and every bench run on the patched copy,
       and the failing-input cases of the ECO and synthesis scripts (in CI)
   * - ``make eco-model``
     - the two Murphi models with eco/model.patch applied
   * - ``make meco-src``, ``make meco-synth``, ``make meco``, ``make meco-gds``
     - the metal-only change (grant hold): ``frozen/*.patch``,
       ``eco/*.patch`` and then ``eco/meco/*.patch`` applied to a copy of the
       sources in build/tgen_meco/src, synthesized with the frozen script, and
       taken onto the routed ECO database by spare cells and wiring alone
       (``flow/meco*.tcl``)
   * - ``make meco-test``, ``make meco-stage-test``
     - the locked limits, design.json and every bench run on the twice-patched
       copy (in CI), and the failing-input cases of the metal-only stage's cell
       table compare and route splice
   * - ``make meco-model``
     - the two Murphi models with both model patches applied, and the
       pick-only hold variant that must fail
   * - ``make fast-src``
     - the 1 GHz grade ``tgen_fast``: ``frozen/*.patch``, ``eco/*.patch``,
       ``eco/meco/*.patch`` and then ``fast/*.patch`` applied to a copy of the
       sources in build/tgen_fast/src
   * - ``make fast-synth``, ``make fast-place``, ``make fast-cts``,
       ``make fast-global-route``, ``make fast-route``, ``make fast``,
       ``make fast-gds``
     - the grade's build from its copy's RTL, by the stage rules of the frozen
       database run with ``LEVEL=tgen_fast`` in build/tgen_fast, to the
       netlist, the placed database, the clock tree, the global route, the
       detailed route, the final database and the GDS
   * - ``make fast-ci-flow``, ``make fast-early``
     - the CI flow's checks and ``signoff run --early`` on the grade's placed
       database
   * - ``make fast-test``
     - the locked limits, design.json, every bench run at 1 GHz, coverage and
       the mutants on the grade's copy
   * - ``make fast-checks``, ``make fast-views``, ``make fast-spare-list``
     - the own checks on the grade's database (floorplan, SLVT, clocks with the
       bounds of its period, scan shift, reset-x on its copy), its hand-off
       views in build/tgen_fast/views, and doc/spare_cells_fast.csv
   * - ``make spare-list``
     - doc/spare_cells.csv, every spare cell of the frozen database by cluster,
       role, cell and place
   * - ``make views``, ``make eco-views``, ``make meco-views``,
       ``make views-sdc-test``
     - the hand-off views of each database into its views/ folder: GDS, LEF
       abstract, netlist, SPEF and Liberty at SS and FF, standalone SDC per mode
       and corner, pin order. The last target reads the SDC back without the
       sign-off tool's files.
   * - ``make record``
     - rewrites runs/signoff.csv from whole runs on the four databases. It is run
       only after a change that moves the figures, with a run record.
   * - ``make eco-checks``, ``make meco-checks``
     - the own checks on the ECO and the metal-only database
   * - ``make check-floorplan``, ``check-slvt``, ``check-clocks``,
       ``scan-shift``, ``reset-x``
     - the own checks: the outline's starting utilization and aspect ratio with
       the macro, pin, scan and layer rules of the floorplan, SLVT share, clock
       insertion and skew, a scan shift simulation of the final netlist through
       every chain, and a four-state reset simulation of the RTL. Each has a
       ``-test`` target that shows it failing on a bad input from tests/cases/.
   * - ``make ci-flow``
     - the flow through global placement with the constraint, macro, supply,
       floorplan and scan checks
   * - ``make early``
     - ``signoff run --early`` on the placed database
   * - ``make model``
     - the two Murphi models (outside CI)
   * - ``make layout-picture-routed PICTURE_DB=build/tgen``
     - the picture of the routed database in doc/layout_routed.png
   * - ``bash .ci/run``
     - what CI runs

Build folder and synthesis
==========================

``build/`` may be a link to a cache folder. Every checkpoint is rebuilt when
the content of its inputs changes.

Synthesis runs in a fixed folder under a fixed process environment
(scripts/synth_fixed.sh), with ``SYNTH_WORK`` set to
/tmp/tgen-synthesis-frozen and ``ECO_SYNTH_WORK`` to /tmp/tgen-synthesis-eco.
With the installed yosys the netlist follows the process's heap layout and hence
its environment (runs/synthesis-repeatability.rst). The build stops if the
netlist's checksum differs from the one pinned in flow/synth.sha256 (ECO:
eco/synth.sha256), after up to ``SYNTH_ATTEMPTS`` = 3 tries. ``SYNTH_PIN=``
takes the netlist as written, as CI does. The tools ``flock`` and ``setarch``
(util-linux) are needed for it.

The variable ``LEVEL`` names the level that the stage scripts build, ``tgen``
(the default) or ``tgen_fast``, and flow/common.tcl refuses any other. It sets
the build folder (build/LEVEL) and the constraints (constraints/LEVEL_func.sdc,
LEVEL_shift.sdc and LEVEL_flow.sdc), and flow/cts_repair.tcl takes the tolerance of its
gate-branch balance from it (40 ps for ``tgen``, 15 ps for ``tgen_fast``). The
clock-tree stage runs in two sessions: flow/cts.tcl builds the tree and writes
10_cts_tree.odb, and flow/cts_repair.tcl reads it and splits slow leaves,
balances the gate branches, reorders the scan chains and repairs timing. The
``fast-*`` targets run the stage rules in a second make with ``LEVEL``,
``BUILD``, the copy's RTL and the grade's constraints set. Their synthesis runs
in /tmp/tgen-synthesis-fast with a delay target of 1,000 ps, and its netlist is
pinned in fast/synth.sha256 (``FAST_SYNTH_PIN``) as the others are
(``FAST_SYNTH_PIN=`` takes the netlist as drawn, as CI does). In the grade,
flow/cts.tcl also moves the registers at the ``pe_*`` pins to their pins, copies
a clock gate whose registers lie far apart and moves the tree's buffers to the
middle of their loads, flow/cts_repair.tcl lifts a late gate of port registers, and
flow/global_route.tcl gives the hold buffers behind the input ports the SLVT
flavour and removes those that the margin can spare (flow/port_hold.tcl; doc/spec.rst,
Speed grade tgen_fast). ``make signoff`` builds and signs off the grade after the
three 850 MHz databases (``signoff-fast``), with its own checks
(``make fast-checks``, in build/checks_fast, with the bounds of its period and its
copy's RTL) and views (``make fast-views``). Every detailed route of a whole
database runs under ``flock`` on one lock file (``ROUTE_LOCK``, by default
/tmp/tgen-detailed-route.lock), so that two such routes never run side by side.

Repository layout
=================

.. list-table:: Folders
   :header-rows: 1
   :widths: 20 80

   * - Folder
     - Content
   * - rtl/
     - the SystemVerilog RTL, one module per file, top ``tgen``
   * - tb/
     - the testbench ``tgen_tb``, the reference model and own models of the
       SRAM macros, locked as they were at RTL freeze
   * - frozen/
     - the bench's cases added since, as a patch of tb/, applied to a copy by
       ``make frozen-src`` and first in every later level's copy
   * - model/
     - Murphi models of the grant protocol and the update pipeline
   * - constraints/
     - SDC for the modes ``func`` and ``shift``, and the flow's variant, for
       each level (``tgen_fast_*.sdc`` set the 1 GHz period and read those of
       ``tgen``)
   * - flow/
     - Yosys and OpenROAD scripts, one per stage, the ECO stages
       (``eco_*.tcl``), and the checksum of the netlist the frozen database was
       built from (synth.sha256)
   * - eco/
     - the late change as patches of the RTL, the bench, design.json and the
       models, applied to a copy by ``make eco-src``, the pins whose nets the
       ECO's detailed route strips before it starts (route_pins.txt) and
       routes again in its fix pass (route_fix_pins.txt), the
       flavour swaps that mend hold misses found by sign-off (hold_swaps.txt),
       and the checksum of the patched netlist the ECO database was built from
       (synth.sha256). eco/release-1.2/ keeps the three lists of the release
       1.2 ECO database, which the build no longer reads; they run at commit
       d3d6c07.
   * - fast/
     - the 1 GHz grade as patches of the RTL and of design.json, applied after
       the two late changes' patches by ``make fast-src``
   * - scripts/
     - the synthesis wrappers (fixed environment, pinned netlist), the
       floorplan check, the own sign-off checks, the bump feed points, the
       layout picture, the ECO's change finder and the hand-off views
   * - signoff/
     - the sign-off configuration and the locked limits, and a pending list
       while any check is open
   * - runs/
     - the table of runs and a record of each run that decided something
   * - doc/
     - specification, interface, integration notes, design review, model
       check, verification gaps and this build description
