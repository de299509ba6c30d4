# tgen

tgen is the receiver-driven transport emulation engine of a network test appliance ASIC. It emulates both
ends of a receiver-driven RDMA transport for up to 1,024 concurrent message flows on one 800 Gb/s test port:
emulated senders transmit an unscheduled prefix and then only granted packets, and the emulated receiver
grants to the active flows with the fewest remaining packets. It is one flat hard block in ASAP7 at 850 MHz,
about 50,000 cells and 16 SRAM macros, and the chip places four instances.

![Placed layout](doc/layout_placed.png)

The picture shows the placed design of the frozen RTL (`make layout-picture`): the receive-window and
flow-size macros in bank columns on the east side, the grant-and-sent macros as two stacked pairs in the
north centre, the start-time macros in the north-west, and the logic in the south band and centre.

## Targets and results

The RTL is frozen at commit e0234c8, and the outline with it: a die of 244.512 x 164.160 um around a core of
240.192 x 159.840 um. After freeze an RTL change needs a reason from a report, a review or a failing test. The
routed database was built from the RTL of commit 69f35ac, which differs from the frozen RTL only in four lines
rewritten without a change of function so that Icarus can read them.
Figures below are from the whole `signoff run` on the routed and repaired database of that RTL
(runs/route-repair.rst, run on commit e0234c8's scripts) unless the row says otherwise. The block is not signed
off. That run read SIGNOFF FAIL only because the hold row of signoff/pending, written before the repair, had
nothing left under it; that row is removed, and its two remaining misses stand in signoff/pending (see Status).

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock | 850 MHz (1.176 ns) at SS, 5% OCV, 35 ps uncertainty | setup slack +4.5 ps at SS after extraction | sign-off |
| Hold | no violation at any corner | +2.0 ps (shift, FF), +3.1 ps (func, FF) | sign-off |
| Received descriptors | one every 2 cycles | 2.000 cycles per descriptor | bench `+test=workload`, commit 69f35ac |
| Transmit descriptors | one every 2 cycles | 2.000 cycles per descriptor | bench `+test=workload`, commit 69f35ac |
| Grant latency | at most 10 cycles | 8 cycles | bench `+test=latency`, commit 69f35ac |
| Coverage | 90% of lines and branches | 99.4% of lines, 98.9% of branches | `make test`, commit 69f35ac |
| Mutants | 26 of 30 drawn, 14 of 20 in control logic | 26 of 30, 16 of 20 | `make test`, commit 69f35ac |
| Cells | about 50,000 | 50,104 synthesized at `ACTIVE_ENTRIES` = 44 | runs/sizing-active-entries.rst, commit 69f35ac |
| Macro area | 12,640 um2 (16 macros) | 12,640.3 um2 | sign-off |
| Starting utilization | 52%, outline about 1.5:1 | 52.0%, core aspect ratio 1.503 | floorplan check, commit 69f35ac |
| SLVT share | at most 28% of cells | 11.62% of 56,482 standard cells | `make check-slvt` |
| Clock-pin slew | at most 60 ps at TT | 46.3 ps; `clk` skew 99.6 ps at SS | sign-off, `make check-clocks` |
| Port registers | within 5% of the period of the mean clock arrival | 38.9 ps (limit 58.8) | sign-off |
| Slew and capacitance | Liberty limits | missed: one net at 320.7 ps (SS, 3 pins) and 324.9 ps (FF, 9 pins) against 320 ps | sign-off |
| Static IR drop | at most 3% per rail | 1.19% (8.3 mV) at 83.6 mW, fed from 16 um bumps at a 50 um pitch | sign-off |
| Routing | signals on M1 to M7, power on M8 and M9 | routed on M2 to M7, 0 overflow, 0 router markers, DRC 0, LVS clean | sign-off |
| Scan and reset | every chain shifts, no control output unknown after reset | 8 chains, 300 or more bits each; all control outputs known | `make scan-shift`, `make reset-x` |

## Status

Closed: the specification (doc/), the protocol and pipeline model checks (`make model`), the RTL (frozen), the
self-checking testbench with its reference model (all 12 runs pass, coverage and mutants above their bars and
in CI), the constraints for the functional and scan-shift modes, and the flow from synthesis to GDS with scan,
the designed clock tree and power grid, and the repair of the routed database. The whole sign-off run on the
repaired database passed lock, size, structure, crossings, design, equivalence, bench, coverage, mutants, gate
simulation, placement, macros, grid, routing, power, IR drop, DRC, LVS, corners, parasitics, slack, clocks,
constraints, exceptions, SDC and goals, and the own checks passed.

Open (each miss stands in signoff/pending with its figure):
- Slew: one net of 54 loads (`net8709`) gives 320.7 ps at SS and 324.9 ps at FF against the 320 ps limit,
  after the repair stage moved its driver to SLVT. The wire sets most of it, so the net must be split with
  new routing. A first repair with buffers and incremental routing stopped on DRT-1231 (runs/route-repair.rst).
- The `rtl` check does not pair 4,594 of 7,968 registers with the RTL. It pairs no flop of the active set's
  two-dimensional age array and reports one register of the refill as differing; the cause is not found yet.
  Equivalence of the final and synthesized netlists and gate simulation pass, but the netlist is not yet
  compared with the RTL by that check.
- The late change (per-flow prefix) and the hand-off views are not started.
- The sign-off database was built stage by stage from the scripts of commit e0234c8 and the repair stage of
  this commit; `make signoff`, which rebuilds from a clean checkout, has not been run end to end.
- Two clock-tree leaf buffers that fed only macro stand-ins drive nothing in the routed database.

Known weaknesses of the verification, found by the mutants check and by reasoning:
- Four mutants of the general draw survive: the send side's open priority over a waiting write-back stuck
  off (no run keeps a write-back waiting through a send-side guard slot), the guard-slot flag stuck on, and two
  that only enable an idle SRAM (no output can show them). Four control-logic mutants survive as well
  (see the mutants report of `make test`).
- No bench run produces two guard slots close together, so the bound of one guard slot in any 17 slots rests
  on reasoning and scratch runs, not on the bench.
- The pipeline model does not include the write-back skip of the update pipeline, nor the idle removal and
  the direct placement of zero-allowance opens, which rest on the bench.
- The bench cannot see an open's internal cycles, so a `PREFIX` write that lands between an open's drop check
  and its memory write is checked only by its outcome.
- The two backpressure runs were merged into one run of two rounds, because the bench may hold at most 12 runs.

## Required tools

The project uses the installed tools of its machine and the ASAP7 platform in place: `signoff` (the
sign-off command; only its SIGNOFF PASS signs the block off), Yosys with read_slang, OpenROAD, Verilator,
KLayout and, for `make model`, rumur with a C compiler.

## Use

| Command | What it does |
|---|---|
| `make test` | the test command: `signoff run` of the locked limits, design.json, every bench run, coverage and the mutants |
| `make place` | synthesis, scan, floorplan, taps, power grid, placement and scan stitching to `build/tgen/9_detail_place.odb` |
| `make gds` | the rest of the flow: clock tree, global and detailed routing, the repair of the routed database, fill and GDS (about two hours on 8 threads) |
| `make signoff` | a clean rebuild to GDS, the whole `signoff run` and the project's own checks below |
| `make check-slvt`, `check-clocks`, `scan-shift`, `reset-x` | the own checks: SLVT share, clock insertion and skew, a scan shift simulation of the final netlist through every chain, and a four-state reset simulation of the RTL; each has a `-test` target that shows it failing on a bad input from tests/cases/ |
| `make ci-flow` | the flow through global placement with the constraint, macro, supply, floorplan and scan checks |
| `make early` | `signoff run --early` on the placed database |
| `make model` | the two Murphi models (outside CI) |
| `bash .ci/run` | what CI runs |

`build/` may be a link to a cache folder. Every checkpoint is rebuilt when the content of its inputs changes.

## Contents

| Folder | Content |
|---|---|
| rtl/ | the SystemVerilog RTL, one module per file, top `tgen` |
| tb/ | the testbench `tgen_tb`, the reference model and own models of the SRAM macros |
| model/ | Murphi models of the grant protocol and the update pipeline |
| constraints/ | SDC for the modes `func` and `shift`, and the flow's variant |
| flow/ | Yosys and OpenROAD scripts, one per stage |
| scripts/ | the floorplan check, the own sign-off checks, the bump feed points and the layout picture |
| signoff/ | the sign-off configuration, the locked limits and the pending list |
| runs/ | the table of runs and a record of each run that decided something |
| doc/ | specification, interface, integration notes, design review and model check |
