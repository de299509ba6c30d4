# tgen

tgen is the receiver-driven transport emulation engine of a network test appliance ASIC. It emulates both
ends of a receiver-driven RDMA transport for up to 1,024 concurrent message flows on one 800 Gb/s test port.
Emulated senders transmit an unscheduled prefix and then only granted packets, and the emulated receiver
grants to the active flows with the fewest remaining packets. It is one flat hard block in ASAP7 at 850 MHz,
about 50,000 cells and 16 SRAM macros, and the chip places four instances.

![Routed layout](doc/layout_routed.png)

The picture shows the routed, signed-off frozen database (`make layout-picture-routed PICTURE_DB=build/tgen`),
with the signal wires on M7 in orange and the supply straps on M6 in cyan over the 16 macros, whose outlines
show thinly. The standard cells fill the south band and the channels between the macro columns. The placed
view is in doc/layout_placed.png.

## Targets and results

The figures are those recorded in runs/signoff.csv, and the release run of commit fef3222 rebuilt both
databases bit for bit and read every one of them again. The runs behind each database are listed in
runs/release-1.0.rst, section Provenance of the figures. The RTL and the outline were frozen at commit e0234c8,
and the two RTL changes after freeze are described in runs/rtl-pairing.rst.

| Target | Specification | Frozen database | ECO database |
|---|---|---|---|
| Sign-off | SIGNOFF PASS | PASS, also with `--release` (29 passed beside the locked limits, nothing pending) | PASS, also with `--release` (30 passed, nothing pending) |
| Core clock | 850 MHz (1.176 ns) at SS, 5% OCV, 35 ps uncertainty | setup slack +16.4 ps at SS | +6.4 ps at SS |
| Hold | no violation at any corner | +3.8 ps at FF in both modes | +0.7 ps at FF in both modes (one port path, next +3.2 ps) |
| Received and transmitted descriptors | one every 2 cycles each | 2.000 and 2.000 cycles per descriptor | 2.000 and 2.000 |
| Grant latency | at most 10 cycles | 8 cycles | 8 cycles |
| Coverage | 90% of lines and branches | 99.4% of lines, 98.9% of branches | 99.39% and 98.88% |
| Mutants | 26 of 30 drawn, 14 of 20 in control logic | 27 of 30, 16 of 20 | 27 of 30, 17 of 20 |
| Cells | about 50,000 | 49,704 synthesized at `ACTIVE_ENTRIES` = 44 (runs/sizing-active-entries.rst) | 49,971 synthesized |
| Macro area | 12,640 um2 (16 macros) | 12,640.3 um2 | 12,640.3 um2 |
| Starting utilization | 52%, outline about 1.5:1 | 51.9%, core aspect ratio 1.503 | the same outline and floorplan |
| SLVT share | at most 28% of cells | 10.55% of 55,532 standard cells | 10.74% of 55,836 standard cells |
| Clock-pin slew, skew | at most 60 ps at TT | 44.3 ps, `clk` skew 91.8 ps at SS | 44.6 ps, `clk` skew 91.9 ps at SS |
| Port registers | within 5% of the period of the mean clock arrival | 35.1 ps (limit 58.8) | 34.9 ps |
| Slew and capacitance | Liberty limits | no pin over a limit at SS or FF | no pin over a limit at SS or FF |
| Power, static IR drop | at most 3% per rail | 83.5 mW, 1.18% (8.3 mV) from 16 um bumps at a 50 um pitch | 83.8 mW, 1.19% (8.3 mV) |
| Routing | signals on M1 to M7, power on M8 and M9 | M2 to M7, 0 router markers, DRC 0, LVS clean | M2 to M7, 0 router markers, DRC 0, LVS clean |
| Scan and reset | every chain shifts, no control output unknown after reset | 8 chains of 300 or more bits, all control outputs known | the same, on the patched RTL |

## The late change

The unscheduled prefix moves from the `PREFIX` register to bits 47:40 of each flow's open command, stored in
the spare byte of the flow-size word (doc/spec.rst and doc/interface.rst, section Late change: per-flow prefix,
reviewed in doc/design_review.rst rows 25 to 29). It is taken as an ECO on the frozen routed database by the
patches in eco/ and the stages flow/eco_*.tcl, and runs/eco-prefix.rst records its route, repair and hold swap.
The cell report below comes from the finish step (build/tgen_eco/reports/eco_summary.txt) and sign-off.

| ECO figure | Value |
|---|---|
| Changed endpoints | 57 of 18,057 (8,493 of 8,550 endpoints of another structure proven equal by ABC) |
| Registers | 24 added (open prefix, c3 and c4 prefix), 8 removed (`PREFIX`) |
| Cells added | 565, of which 482 by the patch (458 logic cells, 24 scan flops) and 83 buffers of its repair on placement parasitics |
| Cells removed | 261, the 8 `PREFIX` flops and 253 gates left without loads |
| Cells resized | 54 frozen cells whose master changed, by the patch step's repair and by 47 threshold-flavour swaps after routing (one more swap, of the new flop `u_receive.u_open.prefix[7]` to RVT for hold, is of an added cell) |
| Cells moved | 1 repair buffer of the frozen database, resized and legalized |
| Nets rerouted | 1,098 whose routing differs from the frozen DEF (sign-off's own count is 1,919), 565 added, 261 removed |
| Cell area | 7,810.4 um2 before, 7,842.0 um2 after |
| Setup at SS, hold at FF | +16.4 ps and +3.8 ps before, +6.4 ps and +0.7 ps after (sign-off) |
| Patched bench | 12 runs pass, coverage 99.39% / 98.88%, mutants 27 of 30 and 17 of 20 |

## Release 1.0

Release 1.0 is commit fef3222. Its release run, `make signoff THREADS=8` in a fresh clone, rebuilt both
databases bit for bit and signed both off, and `signoff run --release` then read SIGNOFF PASS on both
configurations (runs/release-1.0.rst). The commits after it change how synthesis runs, not what it writes
(runs/release-1.0.rst, section After the release).

## Status

The specification, the model checks, the frozen RTL with its testbench (12 runs pass, with coverage and mutants
in CI), the constraints of both modes, the flow from synthesis to GDS with scan, clock tree, power grid and routed
repair, and the sign-off of the frozen database are closed. The late change is
specified, reviewed and patched with its bench (`make eco-test`) and models (`make eco-model`), and the ECO
database is signed off and passes `make eco-checks`. The hand-off views of both databases are built
(doc/integration.rst).

Open:
- signoff/pending lists the cell-area goal of 7,550 um2 that the locked limits now set for both databases.
- Synthesis repeats itself only in its fixed environment on this machine (runs/synthesis-repeatability.rst).

Known weaknesses of the implementation:
- Hold repair adds 6,633 buffers, 90% of them on scan links stitched before the clock tree (runs/hold-buffers.rst).
- The ECO's change finder copies whole changed cones, 458 logic cells for a small change (runs/eco-prefix.rst).
- The ECO's detailed route runs over the whole block, and a DRT-1231 stop costs a new attempt (runs/eco-prefix.rst).
- The ECO's repair missed one hold path that sign-off found, mended by eco/hold_swaps.txt (runs/eco-prefix.rst).
- Hold at FF closed at +3.8 ps (frozen) and +0.7 ps (ECO) in the release 1.0 sign-off run, and no flat chip-level
  timing was run (doc/integration.rst).
- In the ECO's `rtl` check, 8 of 25,816 compare points rest on random cycles (runs/eco-prefix.rst).

Known weaknesses of the verification (doc/verification_gaps.rst):
- Three mutants of the general draw and four control-logic mutants survive.
- The guard-slot bound of 17 slots is never reached exactly.
- The pipeline model leaves out the write-back skip, the idle removal and zero-allowance opens.
- A `PREFIX` write inside an open is checked only by its outcome.
- The two backpressure runs are merged into one run of two rounds.
- The case `open_wait` takes its uncontended latency from the bench.

## Required tools

The project uses the installed tools of its machine and the ASAP7 platform in place: `signoff` (the
sign-off command, whose SIGNOFF PASS alone signs the block off), Yosys with read_slang, OpenROAD, Verilator,
KLayout, GNU patch for the late change's copy, `flock` and `setarch` (util-linux) for synthesis and, for
`make model`, rumur with a C compiler.

## Use

`make test` is the test command. It runs `signoff run` of the locked limits, design.json, every bench run,
coverage and the mutants. `make signoff` rebuilds both databases and signs them off, and `bash .ci/run` runs
what CI runs. doc/build.rst describes every make target, the synthesis settings and the folders.
