# tgen

tgen is the receiver-driven transport emulation engine of a network test appliance ASIC. It emulates both
ends of a receiver-driven RDMA transport for up to 1,024 concurrent message flows on one 800 Gb/s test port:
emulated senders transmit an unscheduled prefix and then only granted packets, and the emulated receiver
grants to the active flows with the fewest remaining packets. It is one flat hard block in ASAP7 at 850 MHz,
about 50,000 cells and 16 SRAM macros, and the chip places four instances.

![Routed layout](doc/layout_routed.png)

The picture shows the routed, signed-off frozen database (`make layout-picture-routed PICTURE_DB=build/tgen`):
the signal wires on M7 (orange) and the supply straps on M6 (cyan) over the 16 macros, whose outlines show
thinly; the standard cells fill the south band and the channels between the macro columns. The placed view is
in doc/layout_placed.png.

## Targets and results

The RTL was frozen at commit e0234c8, and the outline with it: a die of 244.512 x 164.160 um around a core of
240.192 x 159.840 um. After freeze an RTL change needs a reason from a report, a review or a failing test. Two
changes followed, both for the `rtl` check's report, which could not pair the netlist with the RTL (commit
798db25, runs/rtl-pairing.rst); neither changes the function. The late change is taken as an ECO (below).

Sources. Frozen database: the whole `signoff run signoff/tgen.toml --record` at commit 943a042 on the database
that `make signoff` rebuilt from a clean clone (runs/signoff.csv, rows `tgen`); one `make signoff` from a fresh
clone of commit 0e41953 rebuilt it bit for bit and its record check found all 23 figures equal
(runs/signoff-make.rst); a first release run, of commit ef92e8f, rebuilt it bit for bit again and its whole
sign-off run found all 23 figures equal. ECO database: the ECO step of that first release run (scripts of commit
ef92e8f, patched netlist `18fafd8c`), then the repair, finish and GDS steps again with the one hold swap of
eco/hold_swaps.txt (commit 6a72a81), the whole `signoff run signoff/tgen_eco.toml --record` on it
(runs/eco-prefix.rst, section Rebuild on the likelier netlist; runs/signoff.csv, rows `tgen_eco`), and
`make eco-checks` and `make eco-views` on the same database. The release run of commit fef3222 rebuilt both
databases bit for bit and signed both off again with every recorded figure equal (section Release 1.0).

| Target | Specification | Frozen database | ECO database |
|---|---|---|---|
| Sign-off | SIGNOFF PASS | PASS, also with `--release`: 29 passed beside the locked limits, nothing pending (release run of fef3222) | PASS, also with `--release`: 30 passed, nothing pending (release run of fef3222) |
| Core clock | 850 MHz (1.176 ns) at SS, 5% OCV, 35 ps uncertainty | setup slack +16.4 ps at SS | +6.4 ps at SS |
| Hold | no violation at any corner | +3.8 ps at FF in both modes | +0.7 ps at FF in both modes (one port path; next +3.2 ps) |
| Received and transmitted descriptors | one every 2 cycles each | 2.000 and 2.000 cycles per descriptor | 2.000 and 2.000 |
| Grant latency | at most 10 cycles | 8 cycles | 8 cycles |
| Coverage | 90% of lines and branches | 99.4% of lines, 98.9% of branches | 99.39% and 98.88% |
| Mutants | 26 of 30 drawn, 14 of 20 in control logic | 27 of 30, 16 of 20 | 27 of 30, 17 of 20 |
| Cells | about 50,000 | 49,704 synthesized at `ACTIVE_ENTRIES` = 44 (runs/sizing-active-entries.rst) | 49,971 synthesized |
| Macro area | 12,640 um2 (16 macros) | 12,640.3 um2 | 12,640.3 um2 |
| Starting utilization | 52%, outline about 1.5:1 | 51.9%, core aspect ratio 1.503 (`make check-floorplan`) | the same outline and floorplan (`make eco-checks`) |
| SLVT share | at most 28% of cells | 10.55% of 55,532 standard cells (`make check-slvt`) | 10.74% of 55,836 standard cells (`make eco-checks`) |
| Clock-pin slew, skew | at most 60 ps at TT | 44.3 ps; `clk` skew 91.8 ps at SS | 44.6 ps; `clk` skew 91.9 ps at SS |
| Port registers | within 5% of the period of the mean clock arrival | 35.1 ps (limit 58.8) | 34.9 ps |
| Slew and capacitance | Liberty limits | no pin over a limit at SS or FF | no pin over a limit at SS or FF |
| Power, static IR drop | at most 3% per rail | 83.5 mW, 1.18% (8.3 mV) from 16 um bumps at a 50 um pitch | 83.8 mW, 1.19% (8.3 mV) |
| Routing | signals on M1 to M7, power on M8 and M9 | M2 to M7, 0 router markers, DRC 0, LVS clean | M2 to M7, 0 router markers, DRC 0, LVS clean |
| Scan and reset | every chain shifts, no control output unknown after reset | 8 chains, 300 or more bits each; all control outputs known | 8 chains, 300 or more bits each; all control outputs known on the patched RTL |

## The late change

The unscheduled prefix moves from the `PREFIX` register to each flow: bits 47:40 of the open command, stored
in the spare byte of the flow-size word and read with it (doc/spec.rst and doc/interface.rst, section Late
change: per-flow prefix, reviewed in doc/design_review.rst rows 25 to 29). It is taken as an ECO on the frozen
routed database, whose RTL, bench and flow scripts stay as they are: eco/ holds the patches of the RTL, the
bench, design.json and the models, `make eco-src` applies them to a copy, and `make eco` synthesizes the copy
with the frozen script, finds the changed registers' cones (scripts/eco_points.py), takes them into the
database with the other cells locked, repairs, routes incrementally and fills (flow/eco_*.tcl;
runs/eco-prefix.rst).

The ECO's cell report, from its finish step (build/tgen_eco/reports/eco_summary.txt) and sign-off:

| ECO figure | Value |
|---|---|
| Changed endpoints | 57 of 18,057 (8,493 of 8,550 endpoints of another structure proven equal by ABC) |
| Registers | 24 added (open prefix, c3 and c4 prefix), 8 removed (`PREFIX`) |
| Cells added | 565: 482 by the patch (458 logic cells, 24 scan flops) and 83 buffers of its repair on placement parasitics |
| Cells removed | 261: the 8 `PREFIX` flops and 253 gates left without loads |
| Cells resized | 54 frozen cells whose master changed: by the patch step's repair on placement parasitics and by 47 threshold-flavour swaps after routing (one more swap, of the new flop `u_receive.u_open.prefix[7]` to RVT for hold, is of an added cell) |
| Cells moved | 1 repair buffer of the frozen database, resized and legalized; every other frozen cell stands where it stood |
| Nets rerouted | 1,098 whose routing differs from the frozen DEF (sign-off's own count: 1,919), 565 added, 261 removed |
| Cell area | 7,810.4 um2 before, 7,842.0 um2 after |
| Setup at SS, hold at FF | +16.4 ps and +3.8 ps before; +6.4 ps and +0.7 ps after (sign-off) |
| Detailed route | one attempt in 72 minutes to 0 violations (7 passes), at 27.9 GB on 8 threads, after stripping the net of the pin on which an earlier run stopped (DRT-1231); setup read -33.0 ps on the routed wires, and 47 threshold-flavour swaps, which move no wire, brought it to +6.4 ps; sign-off then read hold -0.8 ps on one port path, which the listed swap of its flop to RVT brought to +0.7 ps |
| Patched bench | 12 runs pass; coverage 99.39% / 98.88%; mutants 27 of 30 and 17 of 20 |

## Release 1.0

Release 1.0 is commit fef3222, built by the release run: `make signoff THREADS=8` in a fresh clone placed beside
the locked limits, with an empty build folder and an empty home folder (2026-12-25, 02:42 to 06:38 UTC, exit
status 0; runs/release-1.0.rst). It rebuilt both databases bit for bit: the frozen and the patched netlists were
the pinned ones at the first attempt, and the final DEF and netlist of each equal those of the signed-off
database. Its `signoff run signoff/tgen.toml` read SIGNOFF PASS (29 passed, the lock check among them; record 23
of 23 equal), its `signoff run signoff/tgen_eco.toml` read SIGNOFF PASS (30 passed; frozen 5 of 5, record 24 of
24), and the own checks and the views of both databases passed. Then `signoff run --release` read SIGNOFF PASS
on both configurations (29 and 30 passed, nothing pending).

The commits after it (6559484, ca53018 and the records) change how synthesis runs, not what it writes: a fresh
clone of 6559484 synthesized both pinned netlists at the first attempt, so its stages see inputs of the same
content; the databases were not rebuilt from it (runs/synthesis-repeatability.rst, section A repeatable synthesis).

## Status

Closed: the specification (doc/), the protocol and pipeline model checks (`make model`), the RTL (frozen), the
self-checking testbench with its reference model (all 12 runs pass, coverage and mutants above their bars and
in CI), the constraints for the functional and scan-shift modes, the flow from synthesis to GDS with scan, the
designed clock tree and power grid and the repair of the routed database, and sign-off of the frozen
full-size block: SIGNOFF PASS with nothing pending. The late change: specified, reviewed, patched with its bench
(12 runs pass in `make eco-test`, in CI) and models (`make eco-model`). The ECO database: built by the ECO stages
on the frozen database (from the patched netlist `18fafd8c`, with one listed hold swap), routed to 0 violations,
and signed off: SIGNOFF PASS with nothing pending (30 passed beside the locked limits, among them lock, frozen,
equiv, rtl, slack at both corners in both modes, drc, lvs and gatesim; runs/eco-prefix.rst), and its own checks
pass (`make eco-checks`). The hand-off views of both databases (`make views`, `make eco-views`;
doc/integration.rst). Release 1.0: one `make signoff` from a fresh clone of commit fef3222 rebuilt both databases
bit for bit, signed both off and passed the own checks and views, and `signoff run --release` read SIGNOFF PASS
on both configurations (section Release 1.0, runs/release-1.0.rst). Synthesis repeats itself in its fixed
environment (runs/synthesis-repeatability.rst).

Open:
- Nothing in signoff/pending. The repeatability of synthesis rests on runs on this machine, not on a proof: the
  installed yosys's netlist follows the process's heap layout, which follows the working folder's path and the
  environment, and scripts/synth_fixed.sh fixes them; its two folders were chosen because they draw the netlists
  the databases were built from. Another machine image may draw other netlists, which the pin check then stops.

Known weaknesses of the implementation:
- Hold repair adds 6,633 buffers, 11.9% of the placed cells, and 90% of them sit on scan links. The chains are
  stitched by location before the clock tree is built, so 5,108 of 8,104 links join flops below different
  clock-gate branches, where the hold check keeps most of the 5% clock derate. Stitching the chains again by
  clock leaf after the tree is estimated to remove about 5,500 of them (runs/hold-buffers.rst); the frozen
  flow is not changed for it.
- The ECO's change finder reuses a database net only where ABC proves it equal to a net of the new cones,
  and copies the rest of each changed cone: 458 logic cells for a change of a few dozen gates of function
  (973 from the other patched netlist, `e2ea3b4a`).
- The ECO's detailed route works over the whole block (about 75 minutes and 27 GB on 8 threads), not only
  over the changed nets. An attempt that stops on DRT-1231 (a pin without access point) costs a whole new
  attempt; eco/route_pins.txt lists the one pin on which an earlier run stopped, so that its net is stripped
  first.
- The ECO's repair after routing moves cells between threshold flavours by a copy of the frozen flow's swap,
  since the frozen scripts stay unchanged. Its own timing found no hold miss (worst +2.6 ps over the block) where
  sign-off read -0.8 ps on the path from `trace_open_data[47]` to `u_receive.u_open.prefix[7]`; the fix is a listed swap found by sign-off
  (eco/hold_swaps.txt), not a margin in the repair, and a hold buffer there would cost another whole-block
  detailed route.
- Hold inside the block closed at +3.8 ps in the frozen database and at +0.7 ps in the ECO database (one input
  port path; the next is +3.2 ps), below the 4 to 6 ps by which flat chip timing has been seen to read a
  block's hold worse than the block alone.
- In the ECO database's `rtl` check, 8 of 25,816 compare points (bits of
  `u_receive.u_open.open_request_allowance`) rest on 20,000 random cycles, not on a proof; the check passes
  and says so in a note.

Known weaknesses of the verification, found by the mutants check and by reasoning:
- Three mutants of the general draw survive. One holds bit 1 of entry 40's age at 0 in the idle test; an idle
  removal names a flow among the first K and is applied only while that entry is still idle, and no entry
  moves from the first eight to position 40 in the few cycles between, so by reasoning no output can show it.
  The other two only enable an idle SRAM, which no output can show. Four control-logic mutants survive as
  well (see the mutants report of `make test`).
- The bench checks in every run that guard slots stand at least 17 slots apart, but only counts a slot with
  `pe_rx_ready` low when the completion queue surely had room, and cannot tell a receive-side guard from a
  send-side one at the ports. The closest pair it produces is 18 slots apart (case `guard_pair`), so the exact
  bound of 17 is never reached, and no run produces a starved refill beside starved opens.
- The pipeline model does not include the write-back skip of the update pipeline, nor the idle removal and
  the direct placement of zero-allowance opens, which rest on the bench.
- The bench cannot see an open's internal cycles, so a `PREFIX` write that lands between an open's drop check
  and its memory write is checked only by its outcome.
- The two backpressure runs were merged into one run of two rounds, because the bench may hold at most 12 runs.
- The bound on an open's wait in the case `open_wait` takes its 17 cycles of uncontended latency from the bench,
  since the specification gives no figure for it; the waits of 16 slots and a guard slot come from the
  specification.

## Required tools

The project uses the installed tools of its machine and the ASAP7 platform in place: `signoff` (the
sign-off command; only its SIGNOFF PASS signs the block off), Yosys with read_slang, OpenROAD, Verilator,
KLayout, GNU patch for the late change's copy and, for `make model`, rumur with a C compiler.

## Use

| Command | What it does |
|---|---|
| `make test` | the test command: `signoff run` of the locked limits, design.json, every bench run, coverage and the mutants |
| `make place` | synthesis, scan, floorplan, taps, power grid, placement and scan stitching to `build/tgen/9_detail_place.odb` |
| `make gds` | the rest of the flow: clock tree, global and detailed routing, the repair of the routed database, fill and GDS (105 minutes on 8 threads in the last clean rebuild) |
| `make signoff` | a clean rebuild of the frozen database to GDS and of the ECO on it, the whole `signoff run` on both configurations (comparing with runs/signoff.csv), the own checks below on both databases, and the views of both |
| `make eco-src`, `make eco`, `make eco-gds` | the late change: eco/*.patch applied to a copy of the sources in build/tgen_eco/src, synthesized with the frozen script, and taken into the frozen routed database by the ECO stages (scripts/eco_points.py, flow/eco_*.tcl) |
| `make eco-test` | the locked limits, design.json and every bench run on the patched copy, and the failing-input cases of the ECO and synthesis scripts (in CI) |
| `make eco-model` | the two Murphi models with eco/model.patch applied |
| `make views`, `make eco-views`, `make views-sdc-test` | the hand-off views of each database into its views/ folder: GDS, LEF abstract, netlist, SPEF and Liberty at SS and FF, standalone SDC per mode and corner, pin order; the SDC read back without the sign-off tool's files |
| `make record` | rewrites runs/signoff.csv from whole runs on both databases; only after a change that moves the figures, with a run record |
| `make eco-checks` | the own checks on the ECO database |
| `make check-floorplan`, `check-slvt`, `check-clocks`, `scan-shift`, `reset-x` | the own checks: the outline's starting utilization and aspect ratio with the macro, pin, scan and layer rules of the floorplan, SLVT share, clock insertion and skew, a scan shift simulation of the final netlist through every chain, and a four-state reset simulation of the RTL; each has a `-test` target that shows it failing on a bad input from tests/cases/ |
| `make ci-flow` | the flow through global placement with the constraint, macro, supply, floorplan and scan checks |
| `make early` | `signoff run --early` on the placed database |
| `make model` | the two Murphi models (outside CI) |
| `bash .ci/run` | what CI runs |

`build/` may be a link to a cache folder. Every checkpoint is rebuilt when the content of its inputs changes.
Synthesis runs in a fixed folder under a fixed process environment (scripts/synth_fixed.sh; `SYNTH_WORK` =
/tmp/tgen-synthesis-frozen, `ECO_SYNTH_WORK` = /tmp/tgen-synthesis-eco), since with the installed yosys the netlist
follows the process's heap layout and hence its environment (runs/synthesis-repeatability.rst). The build stops
if the netlist's checksum differs from the one pinned in flow/synth.sha256 (ECO: eco/synth.sha256), after up to
`SYNTH_ATTEMPTS` = 3 tries; `SYNTH_PIN=` takes the netlist as written, as CI does. The tools `flock` and `setarch`
(util-linux) are needed for it.

## Contents

| Folder | Content |
|---|---|
| rtl/ | the SystemVerilog RTL, one module per file, top `tgen` |
| tb/ | the testbench `tgen_tb`, the reference model and own models of the SRAM macros |
| model/ | Murphi models of the grant protocol and the update pipeline |
| constraints/ | SDC for the modes `func` and `shift`, and the flow's variant |
| flow/ | Yosys and OpenROAD scripts, one per stage, the ECO stages (eco_*.tcl), and the checksum of the netlist the frozen database was built from (synth.sha256) |
| eco/ | the late change as patches of the RTL, the bench, design.json and the models, applied to a copy by `make eco-src`, the pins whose nets the ECO's detailed route strips before it starts (route_pins.txt), the flavour swaps that mend hold misses found by sign-off (hold_swaps.txt), and the checksum of the patched netlist the ECO database was built from (synth.sha256) |
| scripts/ | the synthesis wrappers (fixed environment, pinned netlist), the floorplan check, the own sign-off checks, the bump feed points, the layout picture, the ECO's change finder and the hand-off views |
| signoff/ | the sign-off configuration and the locked limits; a pending list stands there while any check is open |
| runs/ | the table of runs and a record of each run that decided something |
| doc/ | specification, interface, integration notes, design review and model check |
