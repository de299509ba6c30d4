# tgen

tgen is the receiver-driven transport emulation engine of a network test appliance ASIC. It emulates both
ends of a receiver-driven RDMA transport for up to 1,024 concurrent message flows on one 800 Gb/s test port.
Emulated senders transmit an unscheduled prefix and then only granted packets, and the emulated receiver
grants to the active flows with the fewest remaining packets. It is one flat hard block in ASAP7 at 850 MHz,
about 50,000 cells and 16 SRAM macros, and the chip places four instances.

![Routed layout](doc/layout_routed.png)

The picture shows the routed frozen database of the release 1.2 development build (commit ceea04d, `make
layout-picture-routed PICTURE_DB=build/tgen`): signal wires on M7 in orange, supply straps on M6 in cyan, the 16
macros outlined, the standard cells in the south band and the channels. doc/layout_placed.png is the placed view.

## Targets and results

The frozen column is the release 1.2 development build: the frozen database with 49 spare-cell clusters, the
clock-tree balance and the hold margins of two databases, built from the flow of commit df7cf9e, signed off and
recorded in runs/signoff.csv at commit 3ed90c7 (runs/spares-and-fixes.rst). The ECO column is still the release 1.1 build (commits 8451a71
and 7c5b173, runs/release-1.1.rst); the ECO taken again on the new frozen database was routing when these figures
landed. RTL freeze: commit e0234c8 (later changes in runs/rtl-pairing.rst).

| Target | Specification | Frozen database (release 1.2 build) | ECO database (release 1.1 build) |
|---|---|---|---|
| Sign-off | SIGNOFF PASS | PASS (29 passed, record 23 of 23 against release 1.1) | PASS in release 1.1, also with `--release` (30 passed) |
| Core clock | 850 MHz (1.176 ns) at SS, 5% OCV, 35 ps uncertainty | setup slack +16.8 ps at SS | +2.6 ps at SS |
| Hold | no violation at any corner | +7.0 ps at FF in both modes | +4.1 ps at FF in both modes |
| Received and transmitted descriptors | one every 2 cycles each | 2.000 and 2.000 cycles per descriptor | 2.000 and 2.000 |
| Grant latency | at most 10 cycles | 8 cycles | 8 cycles |
| Coverage | 90% of lines and branches | 99.4% of lines, 98.9% of branches | 99.39% and 98.88% (patched bench) |
| Mutants | 26 of 30 drawn, 14 of 20 in control logic | 27 of 30, 16 of 20 | 27 of 30, 17 of 20 |
| Cells | about 50,000 | 49,704 synthesized at `ACTIVE_ENTRIES` = 44 (runs/sizing-active-entries.rst) | 49,971 synthesized |
| Cell area | at most 7,650 um2 (goal of the locked limits) | 7,517.7 um2 with 75.7 um2 of spares, 1,436 hold buffers | 7,458.8 um2, 1,389 hold buffers |
| Macro area | 12,640 um2 (16 macros) | 12,640.3 um2 | 12,640.3 um2 |
| Starting utilization | 52%, outline about 1.5:1 | 51.9%, core aspect ratio 1.503 | the same outline and floorplan |
| SLVT share | at most 28% of cells | 11.42% of 51,134 standard cells | 11.93% of 50,589 standard cells |
| Clock-pin slew, skew | at most 60 ps at TT | 45.5 ps, `clk` register skew 83.5 ps at SS, 61.8 ps at FF with no clock swap after routing (`make check-clocks`, at most 117.6) | 46.2 ps, `clk` register skew 112.6 ps at SS, 72.4 ps at FF |
| Port registers | within 5% of the period of the mean clock arrival | 39.5 ps at SS (`make check-clocks`, limit 58.8) | 43.8 ps at SS |
| Slew and capacitance | Liberty limits | no pin over a limit at SS or FF | no pin over a limit at SS or FF |
| Power, static IR drop | at most 3% per rail | 83.8 mW (standard cells 9.1, macros 74.7), 1.64% (11.5 mV) | 83.8 mW (standard cells 9.1, macros 74.7), 1.19% (8.4 mV) |
| Routing | signals on M1 to M7, power on M8 and M9 | M2 to M7, 0 router markers, DRC 0, LVS clean | M2 to M7, 0 router markers, DRC 0, LVS clean |
| Scan and reset | every chain shifts, no control output unknown after reset | 8 chains of 300 or more bits, all control outputs known | the same, on the patched RTL |

## The late change

The unscheduled prefix moves from the `PREFIX` register to bits 47:40 of each flow's open command, stored in
the spare byte of the flow-size word (doc/spec.rst and doc/interface.rst, section Late change: per-flow prefix,
reviewed in doc/design_review.rst rows 25 to 29). It is taken as an ECO on the frozen routed database by the
patches in eco/ and the stages flow/eco_*.tcl (runs/eco-prefix.rst describes the stages). The cell report below is
that of the release 1.1 build and comes from the finish step (build/tgen_eco/reports/eco_summary.txt) and sign-off.

| ECO figure | Value |
|---|---|
| Changed endpoints | 57 of 18,057 (8,493 of 8,550 endpoints of another structure proven equal by ABC) |
| Registers | 24 added (open prefix, c3 and c4 prefix), 8 removed (`PREFIX`) |
| Cells added | 604, of which 482 by the patch (458 logic cells, 24 scan flops) and 122 buffers of its repair on placement parasitics (54 for hold) |
| Cells removed | 261, the 8 `PREFIX` flops and 253 gates left without loads |
| Cells resized | 68 frozen cells whose master changed: 16 by the patch step's repair, 52 by the 69 threshold-flavour swaps after routing (65 cells, 13 of them added ones) |
| Cells moved | 2 frozen cells that the patch step's repair resized and legalization moved |
| Nets rerouted | 1,095 whose routing differs from the frozen DEF (sign-off's own count is 1,957), 604 added, 261 removed |
| Cell area | 7,458.8 um2 |
| Setup at SS, hold at FF | +13.3 ps and +5.6 ps before, +2.6 ps and +4.1 ps after (sign-off) |
| Patched bench | 12 runs pass, coverage 99.39% / 98.88%, mutants 27 of 30 and 17 of 20 |

## Releases

Release 1.1 is commit 7c5b173: `make signoff THREADS=8` in a fresh clone beside the locked limits, with empty
build and home folders, rebuilt both databases bit for bit and signed both off, the own checks and views passed,
and `signoff run --release` read SIGNOFF PASS on both (runs/release-1.1.rst). Release 1.0 is commit fef3222, signed
off the same way (runs/release-1.0.rst); release 1.1 changed the scan stitching, the hold repair and the routed
repair of the clock spread, with the function, RTL, bench, outline, pins and macro placement of release 1.0.

## Status

Closed: the specification and models, the frozen RTL and its bench (12 runs, coverage and mutants in CI), the
constraints of both modes, the flow to GDS, the late change with its bench and models, both databases of release
1.1 (doc/integration.rst), and for release 1.2 the spare-cell plan (doc/spare_cells.rst), the grant-hold change's
RTL patch, models, documents and bench (`make meco-test` in CI), and the frozen database with spares, signed off
and recorded. signoff/pending is empty.

Open:
- The ECO database of release 1.2 and the metal-only database `tgen_meco`: the ECO route holding the wires of
  nets clear of the patch stalled at 123 violations on held clock nets with the tree's non-default rule; with those
  nets free (commit fd643c0) it routed to 0 violations, setup +6.3 ps and hold +0.6 ps before sign-off, with no
  swap (runs/spares-and-fixes.rst). Neither database is signed off yet. The metal-only edit is proved equal to the
  twice-patched RTL on the ECO's patched database (`equiv` and `rtl` only; runs/metal-only-grant-hold.rst).
  Release 1.2 has no release run yet.
- Synthesis repeats itself only in its fixed environment on this machine (runs/synthesis-repeatability.rst).

Known weaknesses of the implementation:
- Hold repair adds 1,436 buffers, 459 of them at macro inputs, and the port-register margins of 25 and 14 ps rest
  on one endpoint of the ring clock (runs/hold-margins.rst).
- The ECO's change finder copies whole changed cones, 458 logic cells for a small change (runs/eco-prefix.rst).
- The ECO's detailed route still reroutes most nets near the patch, and each DRT-1231 stop costs a new attempt of
  about 60 minutes (runs/spares-and-fixes.rst).
- The release 1.1 ECO's setup margin rests on 69 flavour swaps after routing; the patch step now repairs its
  capture pins with a 65 ps margin, not yet seen routed (runs/eco-setup-margin.rst).
- No flat chip-level timing was run.

Known weaknesses of the verification (doc/verification_gaps.rst): three general and four control-logic mutants
survive, the guard-slot bound is never reached exactly, the pipeline model leaves out three behaviours, three
bench cases are simplified, and the grant-hold order after release is checked in full only for a window of one.

## Required tools

The project uses the installed tools of its machine and the ASAP7 platform in place: `signoff` (the
sign-off command, whose SIGNOFF PASS alone signs the block off), Yosys with read_slang, OpenROAD, Verilator,
KLayout, GNU patch for the late change's copy, `flock` and `setarch` (util-linux) for synthesis and, for
`make model` and `make meco-model`, rumur with a C compiler.

## Use

`make test` is the test command. It runs `signoff run` of the locked limits, design.json, every bench run,
coverage and the mutants. `make signoff` rebuilds the three databases and signs them off, and `bash .ci/run` runs
what CI runs. doc/build.rst describes every make target, the synthesis settings and the folders.
