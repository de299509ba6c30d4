# tgen

tgen is the receiver-driven transport emulation engine of a network test appliance ASIC. It emulates both
ends of a receiver-driven RDMA transport for up to 1,024 concurrent message flows on one 800 Gb/s test port.
Emulated senders transmit an unscheduled prefix and then only granted packets, and the emulated receiver
grants to the active flows with the fewest remaining packets. It is one flat hard block in ASAP7 at 850 MHz,
about 50,000 cells and 16 SRAM macros, and the chip places four instances.

![Routed layout](doc/layout_routed.png)

The picture shows the routed frozen database of the mended RTL (built with the flow of commit a083433, signed
off at commit f0c2bff, `make layout-picture-routed PICTURE_DB=build/tgen`): signal wires on M7 in orange, supply
straps on M6 in cyan, the 16 macros outlined, the standard cells in the south band and the channels.
doc/layout_placed.png is the placed view.

## Targets and results

The RTL was mended for four faults that the release 1.2 databases below carry: a ring access that a core reset
meets was answered OK with data 0, the sender pacer passed over ready flows for tens of thousands of cycles, a short
burst of another flow left transmit slots empty (commits 3f395e7 to 7ad7260, runs/rtl-mends.rst), and the
picker's holding stages left a slot empty after `pe_tx_ready` rose with one-packet flows ready (commit 381d0d6,
runs/picker-search-on.rst). The frozen database has been built again from the RTL with all four mends and signed
off (section RTL mends). The tables below give the release 1.2 databases of the RTL before the mends, which stay
the hand-off of the ECO and metal-only levels and of the grade until those are built again and signed off.

The release 1.2 development build (runs/spares-and-fixes.rst, runs/metal-only-grant-hold.rst): the frozen database
with 49 spare-cell clusters, signed off and recorded at commit 3ed90c7; the ECO on it and the metal-only change on
the ECO, both built with the flow of commit c5e2b20 and signed off and recorded at c5e2b20 and 9026ab9; the
release run rebuilt all three bit for bit. RTL freeze: commit e0234c8 (later changes in runs/rtl-pairing.rst).

| Target | Specification | Frozen | ECO | Metal-only |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | PASS, 29 passed | PASS, 29 passed | PASS, 29 passed |
| Core clock | 850 MHz (1.176 ns) at SS, 5% OCV, 35 ps uncertainty | setup +16.8 ps | +6.3 ps | +6.3 ps |
| Hold | no violation at any corner | +7.0 ps at FF, both modes | +0.6 ps | +0.6 ps |
| Descriptors received, sent | one every 2 cycles each | 2.000 and 2.000 cycles | the same | the same |
| Grant latency | at most 10 cycles | 8 cycles | 8 | 8 (grant hold at 0) |
| Coverage | 90% of lines and branches | 99.4%, 98.9% | 99.39%, 98.88% | 99.40%, 98.88% |
| Mutants | 26 of 30 drawn, 14 of 20 in control logic | 27 of 30, 16 of 20 | 27, 17 | 28, 17 |
| Cells | about 50,000 | 49,704 synthesized at `ACTIVE_ENTRIES` = 44 | 49,971 | 49,559 |
| Cell area | at most 7,750 um2 (7,650 for release 1.2) | 7,517.7 um2, spares 75.7, 1,436 hold buffers | 7,556.2, 1,482 | 7,556.2, the same cells |
| Macro area | 12,640 um2 (16 macros) | 12,640.3 um2 | the same | the same |
| Starting utilization | 52%, outline about 1.5:1 | 51.9%, core aspect ratio 1.503 | the same | the same |
| SLVT share | at most 28% of cells | 11.42% of 51,134 | 11.71% of 51,490 | the same |
| Clock-pin slew, skew | at most 60 ps at TT | 45.5 ps; `clk` register skew 83.5 ps at SS, 61.8 at FF (limit 117.6) | 45.4; 82.8, 61.7 | the same |
| Port registers | within 5% of the period of the mean clock arrival | 39.5 ps at SS (limit 58.8) | 41.4 ps | 41.4 ps |
| Slew and capacitance | Liberty limits | no pin over a limit at SS or FF | the same | the same |
| Power, static IR drop | at most 3% per rail | 83.8 mW (standard cells 9.1), 1.64% | 84.1 mW (9.4), 1.69% | the same |
| Routing | signals on M1 to M7, power on M8 and M9 | M2 to M7, DRC 0, LVS clean | the same | the same |
| Scan and reset | every chain shifts, no control output unknown after reset | 8 chains, all control outputs known | the same, patched RTL | the same, twice-patched RTL |

## The late changes

The per-flow prefix (bits 47:40 of the open command, doc/spec.rst and doc/interface.rst, section Late change:
per-flow prefix) is an ECO on the frozen routed database by the patches in eco/ and the stages flow/eco_*.tcl
(runs/eco-prefix.rst). Grant hold (CONTROL bit 1, section Metal-only change: grant hold) is taken onto the ECO
database by spare cells and metal alone (eco/meco/, flow/meco*.tcl). Figures of the release 1.2 build, from each
stage's summary in its build folder and from sign-off:

| Figure | ECO | Metal-only |
|---|---|---|
| Cells added, removed | 617 (482 of the patch, 135 of its repair), 261 | 0, 0 (11 spares used: a scan flop, 3 INV, 2 NAND, 2 NOR, 2 AO22, OAI21) |
| Cells resized, moved | 112, 17 | 0, 0 |
| Nets rerouted | 1,242 against the frozen DEF | 27 (26 changed nets, one more after a pin-access stop), M1 to M6 |
| Route | 4,119 s, 0 violations | 1,027 s, 0 violations on routed nets |
| Setup at SS, hold at FF | +16.8 and +7.0 ps before, +6.3 and +0.6 ps after, one hold swap | +6.3 and +0.6 ps before and after |

## The 1 GHz grade

`tgen_fast` runs `clk` at 1 GHz in the outline, pins, pin order and LEF of the 850 MHz block, with the function of
the metal-only database and one more RTL patch (fast/rtl.patch: the receive port's kind bit and handshake registered
at their pins, macro enables without the open lookup, the active set's broadcast in four copies, the open's compare
a cycle early; grant, completion and open latency unchanged at 8, 7 and 17 cycles, or 16 for an open that transfers
in a slot's second cycle). Its round 7 database, built on
2026-12-27 with the flow of commit 99b54c4, is signed off and recorded (runs/fast-grade-database.rst,
runs/fast-grade-trial.rst, runs/fast-grade-bench.rst; doc/layout_fast_routed.png is that database, drawn by
scripts/layout_picture.py):

| Figure | Limit | Round 7, signed off (flow of commit 99b54c4) | Frozen `tgen` (release 1.2) |
|---|---|---|---|
| Sign-off | SIGNOFF PASS | PASS, 29 checks; setup at SS +0.9 ps (a `pe_rx_data` input), hold at FF +2.9 ps | PASS; +16.8 and +7.0 ps |
| Bench, coverage, mutants | 2.0 cycles per descriptor, grant latency 10; 90%; 26 of 30, 14 of 20 | 2.0 and 2.0, 8 cycles; 99.40%, 98.88%; 28 of 30, 20 of 20 | 850 MHz bench |
| Synthesized cells, SLVT | about 50,000; at most 28% | 49,992 (netlist e7a5f876); 16.10% of 51,878 | 49,704; 11.42% of 51,134 |
| `clk` spread at SS, port registers | 100 ps (aim 90 as built); 50 ps of the mean | 57.5 ps as built, 59.5 routed; 11.0 ps | 93.8 ps as built, 91.4 routed; 39.5 ps |
| Cell area, power, IR | at most 8,100 um2; 3% | 7,650.8 um2, 1,032 hold buffers; 99.4 mW (macros 87.5); 1.44% | 7,517.7 um2; 83.8 mW; 1.64% |
| Own checks, views | floorplan with spares, scan, reset; LEF of the others | all pass (spares within 27.0 um); LEF byte-equal | all pass |

## RTL mends

The ring's response word is kept out of the core reset, a pacer entry whose turn ends queues behind a short burst
instead of writing back, and the picker holds its candidate until a pick takes it while its first two stages
search on whenever the second offers no other flow (runs/rtl-mends.rst, runs/picker-search-on.rst). The cases of
the four faults run in the bench of every level (frozen/tb.patch; runs/rtl-faults-bench.rst,
runs/bench-group-turns.rst). The frozen database of this RTL, built with the flow of commit a083433, is signed off
and recorded in runs/signoff.csv at commit f0c2bff; its own checks and views passed:

| Figure | Frozen level, all four mends (signed off) | 1 GHz grade, all four mends (not signed off) |
|---|---|---|
| Sign-off | PASS, 28 passed; setup at SS +29.0 ps, hold at FF +6.0 ps, both modes | global route only |
| Bench, coverage, mutants | 16 of 16 runs; 99.41% lines, 98.92% branches; 28 of 30, 16 of 20 | `make fast-test`: 16 of 16; 99.41%, 98.91%; 28 of 30, 19 of 20 |
| Cells | 49,961 synthesized (netlist f09a1900), 51,650 placed, 9.12% SLVT | netlist e666435f |
| Cell area | 7,578.4 um2 (goal 7,750): 53 spare clusters 81.9 um2, 1,537 hold buffers | 7,993.6 um2 at global route (limit 8,100) |
| Clock | clock-pin slew 32.8 ps at TT; `clk` register skew 78.5 ps at SS; port registers 39.7 ps | `clk` spread 75.0 ps at SS at global route (limit 100) |
| Power, IR drop | 83.4 mW (macros 74.7), 1.19% | not run |
| Route | 9,351 s at 26.0 GB, 0 violations; setup +29.0 ps after routing, one tie-cell flavour swap | not run; setup -12.9 ps at global route, one endpoint |

## Releases

Release 1.2 is commit 89dd2b0: `make signoff THREADS=8` in a fresh clone beside the locked limits, with empty
build and home folders, rebuilt the frozen, ECO and metal-only databases bit for bit and signed all three off, the
own checks and views passed, and `signoff run --release` read SIGNOFF PASS on all three (runs/release-1.2.rst).
Release 1.1 is commit 7c5b173: `make signoff THREADS=8` in a fresh clone beside the locked limits, with empty
build and home folders, rebuilt both databases bit for bit and signed both off, the own checks and views passed,
and `signoff run --release` read SIGNOFF PASS on both (runs/release-1.1.rst). Release 1.0 is commit fef3222, signed
off the same way (runs/release-1.0.rst).

## Status

Closed: the specification and models, the RTL with the four mends, the cases of the four faults and of the
picker's turns in the bench of every level, whose benches, coverage and mutants pass (signoff/pending is empty), the
constraints of both modes, the flow to GDS, both late changes with their benches, models and documents, the frozen
database of the mended RTL (signed off, recorded, own checks, views and spare list), and the three databases of
release 1.2 and the 1 GHz grade's round 7 database, signed off and recorded, of the RTL before the mends.

Open:
- The ECO, metal-only and grade databases of the mended RTL are to be built, signed off and recorded with own
  checks and views, and then released. The ECO's change finder ran on the new frozen database (2,898 s), and its patch stage then stopped in repair_timing with GRT-0703 (no routing segment at a pin position), so the ECO and metal-only databases were not built. eco/release-1.2/ keeps the release 1.2 ECO's flavour swap and route
  pins, which run at commit d3d6c07.
- The grade's global route reads -12.9 ps at SS at one endpoint (4 threads, flow of a083433); its route did not run.
- Synthesis repeats itself only in its fixed environment. The frozen and grade netlists of the mended RTL were drawn
  the same in the build folder and in a fresh clone's CI run; the ECO and metal-only netlists were drawn once.

Known weaknesses of the implementation:
- Hold repair adds 1,537 buffers on the mended frozen level (release 1.2: 1,436, 459 of them at macro inputs); the port-register margins rest on one endpoint of
  the ring clock (runs/hold-margins.rst).
- The ECO's hold of +0.6 ps is the thinnest yet, and one flop took a flavour swap after routing for a port path
  that sign-off's budget reads 5 ps worse than the flow's (runs/spares-and-fixes.rst).
- The ECO's change finder copies whole changed cones, 458 logic cells for a small change (runs/eco-prefix.rst),
  and its route reroutes 1,242 nets near the patch.
- No flat chip-level timing was run.

Known weaknesses of the verification (doc/verification_gaps.rst): on the mended RTL two of the frozen level's 30
general mutants survive, the guard-slot bound is never reached exactly, the pipeline model leaves out three behaviours, three
bench cases are simplified, and the grant-hold order after release is checked in full only for a window of one.
The locked bench of the 850 MHz levels times its lost-packet cases from the wrong events and never makes the
`findings` reopen immediate; the grade's bench mends both in fast/tb.patch (runs/fast-grade-bench.rst).

## Required tools

The project uses the installed tools of its machine and the ASAP7 platform in place: `signoff` (the
sign-off command, whose SIGNOFF PASS alone signs the block off), Yosys with read_slang, OpenROAD, Verilator,
KLayout, GNU patch for the late change's copy, `flock` and `setarch` (util-linux) for synthesis and, for
`make model` and `make meco-model`, rumur with a C compiler.

## Use

`make test` is the test command. It runs `signoff run` of the locked limits, design.json, every bench run,
coverage and the mutants. `make signoff` rebuilds the four databases (the 1 GHz grade after the three of 850 MHz,
each detailed route under one lock) and signs them off, and `bash .ci/run` runs what CI runs. doc/build.rst describes every make target, the synthesis settings and the folders.
