# tgen

tgen is the receiver-driven transport emulation engine of a network test appliance ASIC. It emulates both
ends of a receiver-driven RDMA transport for up to 1,024 concurrent message flows on one 800 Gb/s test port.
Emulated senders transmit an unscheduled prefix and then only granted packets, and the emulated receiver
grants to the active flows with the fewest remaining packets. It is one flat hard block in ASAP7 at 850 MHz,
about 50,000 cells and 16 SRAM macros, and the chip places four instances.

![Routed layout](doc/layout_routed.png)

The picture shows the routed frozen database (`make layout-picture-routed PICTURE_DB=build/tgen`): signal wires on
M7 in orange, supply straps on M6 in cyan, the 16 macros outlined, the standard cells in the south band and the channels. doc/layout_placed.png is an earlier placed view.

## Targets and results

The frozen database is built from the RTL of HEAD, which is that of af6dc5a, with the flow of ffea433 (the routed
database of runs/rebuild-writeback-choice.rst, changed by the stage 12_mend of runs/frozen-route-mend.rst). `signoff
run signoff/tgen.toml --record` on it read SIGNOFF PASS with 28 checks passed; its figures are recorded in
runs/signoff.csv. The ECO and metal-only databases that are handed over are still those of release
1.2, built from the RTL before the mends, and carry the faults listed under Status.

| Target | Specification | Frozen, RTL of af6dc5a | ECO, release 1.2 | Metal-only, release 1.2 |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | PASS, 28 passed | PASS, 29 passed | PASS, 29 passed |
| Core clock | 850 MHz (1.176 ns) at SS, 5% OCV, 35 ps uncertainty | setup +28.9 ps | +6.3 ps | +6.3 ps |
| Hold | no violation at any corner | +3.5 ps at FF, both modes | +0.6 ps | +0.6 ps |
| Descriptors received, sent | one every 2 cycles each | 2.000 and 2.000 cycles | the same | the same |
| Grant latency | at most 10 cycles | 8 cycles | 8 | 8 (grant hold at 0) |
| Coverage | 90% of lines and branches | 99.23%, 98.72% | 99.39%, 98.88% | 99.40%, 98.88% |
| Mutants | 26 of 30 drawn, 14 of 20 in control logic | 27 of 30, 16 of 20 | 27, 17 | 28, 17 |
| Cells | about 50,000 | 50,722 synthesized at `ACTIVE_ENTRIES` = 44 | 49,971 | 49,559 |
| Cell area | at most 7,750 um2 (7,650 for release 1.2) | 7,688.7 um2, 54 spare clusters of 83.5 um2 | 7,556.2 | 7,556.2 |
| Macro area | 12,640 um2 (16 macros) | 12,640.3 um2 | the same | the same |
| Starting utilization | 52%, outline about 1.5:1 | 52.35%, core aspect ratio 1.503 | the same | the same |
| SLVT share | at most 28% of cells | 11.41% of 52,042 | 11.71% of 51,490 | the same |
| Clock-pin slew, skew | at most 60 ps at TT | 37.3 ps; `clk` skew 75.1 ps (limit 117.6) | 45.4; 82.8, 61.7 | the same |
| Port registers | within 5% of the period of the mean clock arrival | 34.8 ps (limit 58.8) | 41.4 ps | 41.4 ps |
| Power, static IR drop | at most 3% per rail | 83.5 mW, 1.26% | 84.1 mW, 1.69% | the same |
| Routing | signals on M1 to M7, power on M8 and M9 | M2 to M7, DRC 0, LVS clean; route 9,510 s, mend 2,636 s | the same | the same |
| Scan and reset | every chain shifts, no control output unknown after reset | 8 chains, all control outputs known | the same, patched RTL | the same, twice-patched RTL |

The own checks of the frozen database pass: floorplan (every cell within 26.0 um of a spare cluster), SLVT, clocks,
scan shift, reset and the views. doc/spare_cells.csv
lists its spare cells.

## The late changes

The per-flow prefix (bits 47:40 of the open command, doc/spec.rst and doc/interface.rst, section Late change:
per-flow prefix) is an ECO on the frozen routed database by the patches in eco/ and the stages flow/eco_*.tcl
(runs/eco-prefix.rst). Grant hold (CONTROL bit 1, section Metal-only change: grant hold) is taken onto the ECO
database by spare cells and metal alone (eco/meco/, flow/meco*.tcl). In the release 1.2 build the ECO added 617 cells
and removed 261 and rerouted 1,242 nets (route 4,119 s, 0 violations); the metal-only change used 11 spares and
rerouted 27 nets (runs/spares-and-fixes.rst, runs/metal-only-grant-hold.rst). The ECO and the metal-only change of
the present RTL on the present frozen database have not been built: the ECO's run on it reached its second detailed
route attempt (runs/eco-mended-base.rst). eco/release-1.2/ keeps the release 1.2 ECO's flavour swap and route
pins, which run at commit d3d6c07.

## The 1 GHz grade

`tgen_fast` runs `clk` at 1 GHz in the outline, pins, pin order and LEF of the 850 MHz block, with the function of
the metal-only database and fast/rtl.patch (the receive port's kind bit and handshake registered at their pins,
macro enables without the open lookup, the active set's broadcast in four copies, the open's compare a cycle early).
Its database of HEAD's RTL (netlist f7813f8f, runs/rebuild-writeback-choice.rst) reads SIGNOFF OPEN with 26
checks passed: setup +5.8 ps at SS, hold +5.2 ps at FF, 7,844.3 um2 (limit 8,100), 50,765 cells, 12.27% SLVT,
98.7 mW, IR drop 1.39%, wire 432,662 um, recorded in runs/signoff.csv. The open items are the `+test=cases` run at
1 GHz, which fails one round of `open_slots` in the RTL and in both gate-level simulations, and the mutants, which
do not run while it fails (signoff/pending). Fast checks and views pass (doc/layout_fast_routed.png).

## RTL mends

Each mend's cases run in the bench of every level (frozen/tb.patch):
- The ring's response word is kept out of the core reset, a pacer entry whose turn ends queues behind a short burst,
  and the picker holds its candidate until a pick takes it (commits 3f395e7 to 7ad7260, runs/rtl-mends.rst).
- The picker's first two stages search on while the candidate waits (381d0d6, runs/picker-search-on.rst).
- Received grants of one flow in consecutive slots read and write the grant-and-sent memory once, a grant for a
  burst entry takes the pick's bank only for the entry that writes back, and the pacer's write-back can use a first
  cycle, so flows of one bank that send to a remote receiver fill every slot (6727cf7, runs/pacer-bank-slots.rst).
- A write-back that the next first cycle may not take goes ahead of a waiting open, and the picker's group search
  passes over the candidate's group while another group has a ready flow (3b6b74e, runs/pacer-bank-slots.rst).
- The burst entry offered for write-back stays offered until it has written, so the order of an open and a
  write-back holds for the entry that writes (af6dc5a, case open_batches, runs/pacer-writeback-choice.rst).

## Releases

Releases 1.2 (89dd2b0), 1.1 (7c5b173) and 1.0 (fef3222) were each rebuilt bit for bit by `make signoff THREADS=8`
in a fresh clone with empty build and home folders and read SIGNOFF PASS with `signoff run --release`
(runs/release-1.2.rst and the earlier records).

## Status

Frozen figures above are from the sign-off run of the frozen database of ffea433 (the routed database of the tree of
d6fc082, with the frozen netlist pin of 0f86f31, and the stage 12_mend); 1 GHz figures from the build and sign-off
of runs/rebuild-writeback-choice.rst. The RTL of HEAD is that of af6dc5a.

Closed: the specification and models, the RTL with the mends above, their cases in the bench of every level (at
7f4b035 and 49ed3e1, of one RTL and bench, every CI target passes run one by one in a checkout, fast-test reading
OPEN on the pending rows; mutants 27 of 30 and 16 of 20; `.ci/run` in a fresh clone of ffea433 with an empty home
folder: 10 passed, 0 failed), the constraints of both modes, the flow to GDS, both late
changes with their benches, models and documents, the frozen database of HEAD's RTL (SIGNOFF PASS, recorded, own
checks and views), the 1 GHz database's flow, record, checks and views.

Open, by level (the last finished database of each and the faults it carries):
- ECO and metal-only: the handed-over databases are those of release 1.2 (89dd2b0), built before every mend. They
  answer a ring access met by a core reset with OK and data 0, pass ready flows over for tens of thousands of
  cycles, leave slots empty beside a short burst, after `pe_tx_ready` rises with one-packet flows and between
  one-packet bursts, and send flows of one bank to a remote receiver at one data descriptor every 3 cycles. The ECO
  of HEAD's RTL on the signed-off frozen database passed its patch and placement (setup +28.2 ps, hold +10.2 ps,
  7,712.8 um2) and its detailed route has not finished: the first attempt fell from 3,155 to 676 violations in two
  passes of 40 minutes and stopped on a pin without access point in the third (runs/eco-mended-base.rst). The
  metal-only change, built on the ECO, has not run. Netlist pins for both are drawn; `make signoff` builds them, and
  their rows in runs/signoff.csv are still those of release 1.2.
- 1 GHz: the database of HEAD's RTL is not signed off. Its `+test=cases` run fails one round of `open_slots`, in the
  RTL and in both gate-level simulations, so its mutants do not run (signoff/pending); every other check passes.
- `open_slots`, which counts a flow as waiting 16 cycles after its open, fails 3 of 520 rounds over 40 seeds at
  850 MHz (a late open's write behind write-backs, then the picker's stages; doc/verification_gaps.rst).
- Synthesis repeats itself only in its fixed environment.

Known weaknesses of the implementation:
- Hold repair adds many buffers (1,537 on the previous frozen build); the port-register margins rest on one endpoint
  of the ring clock (runs/hold-margins.rst). The ECO of release 1.2 holds by +0.6 ps.
- The routed changes (12_mend and the ECO's route) hold the clock tree's nets without their non-default rule, so a
  net routed again may pass a clock wire at the normal spacing instead of the rule's double spacing.
- The ECO's change finder copies whole changed cones, 458 logic cells for a small change (runs/eco-prefix.rst).
- No flat chip-level timing was run.

Known weaknesses of the verification (doc/verification_gaps.rst): three of the 30 general mutants and four of the
20 control mutants survive on this RTL (the four shown visible at the ports by directed simulations, with no bench
case yet), the guard-slot bound is never reached exactly, the pipeline model leaves out three behaviours, three bench
cases are simplified, and the grant-hold order after release is checked in full only for a window of one. The locked
bench of the 850 MHz levels times its lost-packet cases from the wrong events and never makes the `findings` reopen
immediate; the grade's bench mends both in fast/tb.patch (runs/fast-grade-bench.rst).

## Required tools

The project uses the installed tools of its machine and the ASAP7 platform in place: `signoff` (the
sign-off command, whose SIGNOFF PASS alone signs the block off), Yosys with read_slang, OpenROAD, Verilator,
KLayout, GNU patch for the late change's copy, `flock` and `setarch` (util-linux) for synthesis and, for
`make model` and `make meco-model`, rumur with a C compiler.

## Use

`make test` is the test command. It runs `signoff run` of the locked limits, design.json, every bench run,
coverage and the mutants. `make signoff` rebuilds the four databases (the 1 GHz grade after the three of 850 MHz,
each detailed route under one lock) and signs them off, and `bash .ci/run` runs what CI runs. doc/build.rst describes every make target, the synthesis settings and the folders.
