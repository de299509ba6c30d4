# tgen

tgen is the receiver-driven transport emulation engine of a network test appliance ASIC. It emulates both
ends of a receiver-driven RDMA transport for up to 1,024 concurrent message flows on one 800 Gb/s test port.
Emulated senders transmit an unscheduled prefix and then only granted packets, and the emulated receiver
grants to the active flows with the fewest remaining packets. It is one flat hard block in ASAP7 at 850 MHz,
about 50,000 cells and 16 SRAM macros, and the chip places four instances.

![Routed layout](doc/layout_routed.png)

The picture shows the routed frozen database of the release 1.1 build (commit 006f207, `make
layout-picture-routed PICTURE_DB=build/tgen`): signal wires on M7 in orange, supply straps on M6 in cyan, the 16
macros outlined thinly, the standard cells in the south band and the channels. doc/layout_placed.png is the placed view.

## Targets and results

Both columns are the release 1.1 build, whose figures `signoff run --record` wrote to runs/signoff.csv: the frozen
database of commit 006f207 (chains along the clock tree, hold margins by class; runs/scan-along-tree.rst,
runs/hold-margins.rst) and the ECO taken again on it by the stages of commit 8451a71, recorded at 7c5b173. The
release run of 7c5b173 rebuilt both bit for bit and found every figure equal (runs/release-1.1.rst). RTL freeze:
commit e0234c8 (later changes in runs/rtl-pairing.rst).

| Target | Specification | Frozen database (release 1.1 build) | ECO database (release 1.1 build) |
|---|---|---|---|
| Sign-off | SIGNOFF PASS | PASS in release 1.1, also with `--release` (29 passed) | PASS in release 1.1, also with `--release` (30 passed) |
| Core clock | 850 MHz (1.176 ns) at SS, 5% OCV, 35 ps uncertainty | setup slack +13.3 ps at SS | +2.6 ps at SS |
| Hold | no violation at any corner | +5.6 ps at FF in both modes | +4.1 ps at FF in both modes (the same input, `trace_done_ready`) |
| Received and transmitted descriptors | one every 2 cycles each | 2.000 and 2.000 cycles per descriptor | 2.000 and 2.000 |
| Grant latency | at most 10 cycles | 8 cycles | 8 cycles |
| Coverage | 90% of lines and branches | 99.4% of lines, 98.9% of branches | 99.39% and 98.88% (patched bench) |
| Mutants | 26 of 30 drawn, 14 of 20 in control logic | 27 of 30, 16 of 20 | 27 of 30, 17 of 20 |
| Cells | about 50,000 | 49,704 synthesized at `ACTIVE_ENTRIES` = 44 (runs/sizing-active-entries.rst) | 49,971 synthesized |
| Cell area | at most 7,550 um2 (goal of the locked limits) | 7,423.9 um2, 1,335 hold buffers (release 1.0: 7,810.4 um2, 6,633) | 7,458.8 um2, 1,389 hold buffers (release 1.0: 7,842.0 um2) |
| Macro area | 12,640 um2 (16 macros) | 12,640.3 um2 | 12,640.3 um2 |
| Starting utilization | 52%, outline about 1.5:1 | 51.9%, core aspect ratio 1.503 | the same outline and floorplan |
| SLVT share | at most 28% of cells | 11.72% of 50,246 standard cells | 11.93% of 50,589 standard cells |
| Clock-pin slew, skew | at most 60 ps at TT | 46.1 ps, `clk` register skew 112.5 ps at SS, 72.2 ps at FF (`make check-clocks`, at most 117.6) | 46.2 ps, `clk` register skew 112.6 ps at SS, 72.4 ps at FF |
| Port registers | within 5% of the period of the mean clock arrival | 36.4 ps at SS (`make check-clocks`, limit 58.8) | 43.8 ps at SS (the new flop `u_receive.u_open.prefix[7]`) |
| Slew and capacitance | Liberty limits | no pin over a limit at SS or FF | no pin over a limit at SS or FF |
| Power, static IR drop | at most 3% per rail | 83.5 mW (standard cells 8.8, macros 74.7), 1.19% (8.3 mV) | 83.8 mW (standard cells 9.1, macros 74.7), 1.19% (8.4 mV) |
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
| Cell area | 7,423.9 um2 before, 7,458.8 um2 after |
| Setup at SS, hold at FF | +13.3 ps and +5.6 ps before, +2.6 ps and +4.1 ps after (sign-off) |
| Patched bench | 12 runs pass, coverage 99.39% / 98.88%, mutants 27 of 30 and 17 of 20 |

## Releases

Release 1.1 is commit 7c5b173. Its release run, `make signoff THREADS=8` in a fresh clone beside the locked
limits with an empty build folder and an empty home folder, rebuilt both databases bit for bit and signed both off
(record figures all equal, cell-area goal met), the own checks and views passed, and `signoff run --release` then
read SIGNOFF PASS on both configurations (runs/release-1.1.rst). The commits after it change documents and run
records only.

Release 1.0 is commit fef3222, signed off the same way (runs/release-1.0.rst). Release 1.1 changed how the scan
chains are stitched, how hold is repaired and how the routed repair holds the clock spread
(runs/scan-along-tree.rst, runs/hold-margins.rst); the function, RTL, testbench, outline, pins and macro placement
are those of release 1.0.

## Status

Closed: the specification and models, the frozen RTL and its bench (12 runs, coverage and mutants in CI), the
constraints of both modes, the flow to GDS, the late change with its bench and models, and both databases of release
1.1, signed off with the cell-area goal met, their own checks passed and their hand-off views written
(doc/integration.rst). signoff/pending is empty.

Open:
- Synthesis repeats itself only in its fixed environment on this machine (runs/synthesis-repeatability.rst).

Known weaknesses of the implementation:
- Hold repair adds 1,335 buffers (release 1.0: 6,633), 520 of them at macro inputs, and the flow's own routed hold
  reads +0.9 ps, so the margins have nothing to give back (runs/scan-along-tree.rst, runs/hold-margins.rst).
- The margins were derived on one database. On the release 1.1 database the port registers fell by up to 18 ps
  (clock tree) and 13.5 ps (global route) near their margins of 13 and 10 ps, with no hold miss (runs/hold-margins.rst).
- The clock tree as built spreads the `clk` arrivals over 123 ps at SS; flavour swaps in the routed repair bring it
  to 112.5 ps, 5 ps inside the limit (runs/scan-along-tree.rst).
- The ECO's change finder copies whole changed cones, 458 logic cells for a small change (runs/eco-prefix.rst).
- The ECO's detailed route runs over the whole block, and a DRT-1231 stop costs a new attempt (runs/eco-prefix.rst).
- The ECO's route left setup at -42.9 ps at SS, and 69 threshold-flavour swaps after it reached +2.6 ps, a thin
  margin (runs/scan-along-tree.rst).
- Hold at FF closed at +5.6 ps (frozen) and +4.1 ps (ECO) in sign-off, and no flat chip-level timing was run
  (doc/integration.rst).
- In the ECO's `rtl` check, 8 of 25,816 compare points rest on random cycles (runs/eco-prefix.rst).

Known weaknesses of the verification (doc/verification_gaps.rst): three general and four control-logic mutants
survive, the guard-slot bound is never reached exactly, the pipeline model leaves out three behaviours, and three
bench cases are simplified.

## Required tools

The project uses the installed tools of its machine and the ASAP7 platform in place: `signoff` (the
sign-off command, whose SIGNOFF PASS alone signs the block off), Yosys with read_slang, OpenROAD, Verilator,
KLayout, GNU patch for the late change's copy, `flock` and `setarch` (util-linux) for synthesis and, for
`make model`, rumur with a C compiler.

## Use

`make test` is the test command. It runs `signoff run` of the locked limits, design.json, every bench run,
coverage and the mutants. `make signoff` rebuilds both databases and signs them off, and `bash .ci/run` runs
what CI runs. doc/build.rst describes every make target, the synthesis settings and the folders.
