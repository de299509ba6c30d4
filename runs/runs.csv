run,date,stage_reached,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,utilization_pct,note
place-unwired-grant-issue,2026-12-23,9_detail_place,8.9,0.0,12.7,,,6827.9,52.0,ci-flow failed: 81 unconstrained endpoints behind a clock gate tied on
place-full-rtl,2026-12-23,9_detail_place,6.8,0.0,13.6,0.098,,7952.0,52.1,first placement of the complete RTL; worst path the active-set broadcast
place-rtl-revised,2026-12-23,9_detail_place,14.2,0.0,13.8,0.100,,7807.4,51.8,worst path the receive port's flow id to the flow-size macros' ce_in
place-open-control,2026-12-23,9_detail_place,13.1,0.0,13.3,0.099,,7912.9,52.0,54005 cells at ACTIVE_ENTRIES 64; worst path the open control's flow id to the start-time macros' ce_in
sizing-active-entries,2026-12-23,9_detail_place,14.0,0.0,13.7,,,7301.2,51.9,49758 cells synthesized at ACTIVE_ENTRIES 51
cts-macro-feeds,2026-12-23,10_cts,-103.6,-8365.2,-148.0,,,7602.5,52.7,macros fed beside the nearest leaf: clk skew 155.9 ps at SS on the bare tree; hold repair of 4712 endpoints stopped
cts-macro-stand-ins,2026-12-23,10_cts,-1.0,-1.0,-16.8,,,8145.6,54.1,a register stands in for each macro during the tree build: 7411 hold buffers; clk skew 157.5 ps at SS and 121.9 at FF
route-first,2026-12-23,final,28.8,0.0,2.5,0,0,8163.2,54.2,"routed at ACTIVE_ENTRIES 51 before the pacer picker change; 0 global-route overflow, 0 router markers; clk skew 142.3 ps at SS"
cts-macro-leaves,2026-12-24,10_cts,10.3,0.0,11.3,,,8091.2,54.0,"ACTIVE_ENTRIES 44: macros on leaf buffers of their own, 62 slow leaves split; 7029 hold buffers; clk skew 121.4 ps at SS, port registers within 35.3 ps of the mean"
route-frozen-rtl,2026-12-24,final,4.5,0.0,-4.0,0,0,8087.8,54.0,"RTL of commit 69f35ac with the grid for the bump feed; 0 global-route overflow, 0 router markers after 7 passes (71 min); sign-off: setup +4.5 ps SS, hold -0.086 ps FF on one endpoint, 12 pins over the slew limit, IR 1.19%, DRC 0"
route-repair,2026-12-24,final,4.5,0.0,2.0,0,0,8087.8,54.0,"flavour swaps on the routed database (2 flops to RVT, 1 buffer and 1 tie to SLVT): hold +2.0 ps at FF in sign-off; slew 320.7 ps at SS on 3 pins of one net (limit 320); first attempt with buffers and incremental routing stopped on DRT-1231"
rtl-pairing,2026-12-24,5_pdn,,,,,,,,"rtl check alone on scratch builds: 33 registers differ after packing the ages, every item passes once the duplicate refill mask bit is gone; 49,720 cells synthesized"
signoff-clean-rebuild,2026-12-24,final,16.4,0.0,3.8,0,0,8001.0,53.8,"make signoff from a clean clone at THREADS=8: 105 min to GDS, 5 router passes to 0 markers; sign-off setup +16.4 ps SS, hold +3.8 ps FF, no slew miss, IR 1.18%, rtl pairs every register"
hold-buffers,2026-12-24,final,16.4,0.0,3.8,0,0,8001.0,53.8,"read-only analysis of the signed-off database: 6633 hold buffers (11.9% of cells), 5983 on scan links; 3648 of 5108 links across clock-gate branches buffered against 3 of 1823 within a leaf; stitching by leaf after the tree estimated to save about 5500"
signoff-make,2026-12-24,final,16.4,0.0,3.8,0,0,8001.0,53.8,"one make signoff THREADS=8 from a fresh clone of 0e41953 with empty build and HOME: 115 min, SIGNOFF PASS with the record compared (23 of 23 equal) and the die-area goal, own checks pass; DEF identical to the earlier rebuild"
eco-prefix,2026-12-24,eco_2_place,7.6,0.0,11.5,,,7893.5,,"late change as an ECO on the frozen database: 57 changed endpoints, 997 cells added, 251 removed, 155 by repair on placement parasitics; detailed route stopped in iteration 2 on DRT-1231 at an untouched pin (u_ring_node.frame[44]/SE); no routed ECO database"
eco-prefix-route,2026-12-24,final,3.8,0.0,0.9,0,0,7893.5,54.0,"ECO routed in one attempt with the stopping pin's net stripped first: 0 violations in 74 min; 74 flavour swaps took setup from -38.7 to +3.8 ps; sign-off 28 passed, electrical:port_buffers failed (new gate on trace_open_valid ahead of its buffer)"
eco-prefix-port,2026-12-24,final,2.5,0.0,3.0,0,0,7893.3,54.0,"ECO rebuilt with new logic behind an input port's buffer: one route attempt to 0 violations in 79 min, 67 flavour swaps took setup from -41.7 to +2.5 ps; SIGNOFF PASS on signoff/tgen_eco.toml (29 passed), eco-checks and eco-views pass"
eco-prefix-likelier,2026-12-25,final,6.4,0.0,0.7,0,0,7842.0,,"ECO of the release run of ef92e8f on the likelier patched netlist 18fafd8c: 482 patch cells, one route attempt to 0 violations in 72 min, 47 flavour swaps took setup from -33.0 to +6.4 ps; sign-off read hold -0.8 ps on trace_open_data[47] to prefix[7]; the listed swap of that flop to RVT gave +0.7 ps and SIGNOFF PASS (29 passed)"
release-1.0-frozen,2026-12-25,final,16.4,0.0,3.8,0,0,7810.4,51.9,"release run of fef3222 from a fresh clone: make signoff rebuilt the frozen database bit for bit (netlist aa2e4f04 at the first attempt, final DEF and netlist equal); signoff run and signoff run --release: SIGNOFF PASS, 29 passed, record 23 of 23"
release-1.0-eco,2026-12-25,final,6.4,0.0,0.7,,0,7842.0,,"release run of fef3222: the ECO stages rebuilt the ECO database bit for bit (patched netlist 18fafd8c at the first attempt, plan, final DEF and netlist equal), route one attempt in 64 min; signoff run: SIGNOFF PASS, 30 passed, frozen 5 of 5, record 24 of 24; signoff run --release: SIGNOFF PASS, 30 passed"
scan-along-tree-frozen,2026-12-25,final,13.3,0.0,5.6,0,0,7423.9,51.9,"frozen database of 79b4cee with 006f207 from the routed repair on: chains stitched by gate branch and reordered by leaf, hold margins by class; 1,335 hold buffers (release 1.0: 6,633), clk spread 123.1 ps mended to 112.5 by 11 clock-buffer flavour swaps; signoff run --record beside the locked limits: SIGNOFF PASS, 28 passed, goal cell_area_um2 met"
scan-along-tree-eco,2026-12-25,final,2.6,0.0,4.1,,0,7458.8,,"ECO stages of 8451a71 on the release 1.1 frozen database: chains kept within 0.5% (1,143 to 1,149), route one attempt in 59 min with the listed DRT-1231 pin stripped, setup -42.9 to +2.6 ps by 69 flavour swaps, 54 hold buffers of the patch repair; signoff run --record at 7c5b173 beside the locked limits: SIGNOFF PASS, 29 passed, frozen 5 of 5, goal cell_area_um2 met"
release-1.1-frozen,2026-12-26,final,13.3,0.0,5.6,0,0,7423.9,51.9,"release run of 7c5b173 from a fresh clone beside the lock: make signoff rebuilt the frozen database bit for bit (netlist aa2e4f04 at the first attempt, final DEF 0ce2a213 equal); signoff run and signoff run --release: SIGNOFF PASS, 29 passed, record 23 of 23, goal cell_area_um2 met"
release-1.1-eco,2026-12-26,final,2.6,0.0,4.1,,0,7458.8,,"release run of 7c5b173: the ECO stages rebuilt the ECO database bit for bit (patched netlist 18fafd8c at the first attempt, final DEF c8baeea5 equal), route one attempt in 61 min; signoff run and signoff run --release: SIGNOFF PASS, 30 passed, frozen 5 of 5, record 24 of 24, goal cell_area_um2 met"
clock-spread,2026-12-26,11_global_route,4.2,0.0,9.2,0,,7617.4,52.8,"gate branches balanced in the clock-tree stage (17 delay buffers in front of early gates, 3 builder delay buffers taken out above late ones): clk register spread at SS 123.3 to 85.8 ps and at FF 78.2 to 71.1 ps on placement parasitics; stage figure with macros 107.2 ps at SS at global route (127.1 before); 1,278 hold buffers in the clock-tree stage (1,290 before); not routed"
release-1.2-frozen,2026-12-26,final,16.8,0.0,7.0,0,0,7517.7,51.9,"frozen database rebuilt with 49 spare clusters (75.7 um2), the clock-tree balance and the hold margins of two databases: signoff run SIGNOFF PASS, 29 passed, record 23 of 23 against release 1.1; clk register spread 83.5 ps at SS with no clock swap after routing; 1,436 hold buffers; route 90 min at 8 threads beside other work"
eco-route-held-wires,2026-12-26,eco_3_route,50.7,0.0,4.0,,123,7556.2,,"ECO route on the release 1.2 frozen database holding the wires of 16,924 nets clear of the new routes (timing and area are the patch step's estimate): 123 metal spacing violations left from the sixth pass, all on held nets, 69 of 76 of them clock nets with the tree's non-default rule"
eco-route-fix-pass,2026-12-26,eco_3_route_fix1,50.7,0.0,4.0,,180,7556.2,,"fix pass on the held-wire route: 4,986 nets within 2 um of the 123 violations routed again; 180 violations after the fifth and sixth passes, stopped as not converging; the route then stopped holding the non-default-rule nets (runs/spares-and-fixes.rst)"
eco-route-ndr-free,2026-12-26,eco_4_repair,6.3,0.0,0.6,,0,7556.2,,"ECO route of fd643c0 on the release 1.2 frozen database: 16,838 nets clear of the patch keep their wires, clock nets with a non-default rule free to move; 0 violations after seven passes in 4,119 s (28.4 GB, 8 threads), no fix pass; flow's extracted figures setup +6.3 ps at SS, hold +0.6 ps at FF, no swap or repair cell; not yet signed off"
eco-hold-swap-signoff,2026-12-26,final,6.3,0.0,0.6,,0,7556.2,51.9,"ECO of the release 1.2 build: its first sign-off read hold -1.8 ps at FF (trace_open_data[40] to u_receive.u_open.prefix[0]); that flop moved to RVT by eco/hold_swaps.txt, the repair and finish ran again; signoff run SIGNOFF PASS, 29 passed; 617 cells added, 261 removed, 112 resized, 17 moved, 1,242 nets rerouted"
meco-grant-hold,2026-12-26,final,6.3,0.0,0.6,,0,7556.2,51.9,"metal-only change (grant hold) on the signed-off ECO database: 11 spares, 26 changed nets, 27 nets rerouted by sign-off's count, M1 to M6, route 1,027 s after one DRT-1231 stop; signoff run SIGNOFF PASS, 29 passed, no cell added, removed, resized or moved"
release-1.2,2026-12-26,final,6.3,0.0,0.6,,0,7556.2,51.9,"release 1.2 run of commit 89dd2b0: fresh clone, empty build and home, make signoff THREADS=8 in 294 minutes rebuilt the frozen, ECO and metal-only databases bit for bit, signed all three off (record 23, 24, 24 equal), own checks and views passed; signoff run --release SIGNOFF PASS on all three (figures of the ECO and metal-only; frozen setup +16.8 ps, hold +7.0 ps, 7,517.7 um2)"
fast-trial,2026-12-27,9_detail_place,-15.1,-18.7,12.1,,,7383.8,52.2,"1 GHz grade trial: twice-patched RTL unchanged (same netlist as the metal-only level), tgen floorplan; worst pe_rx_data[63] to the receive port register -15.1 ps, macro ce_in through the open lookup +2.1 ps, broadcast +24.6 ps; SLVT 10.4%"
fast-round1,2026-12-27,9_detail_place,8.0,0.0,12.1,,,7451.6,52.3,"1 GHz grade round 1: receive port kind bit and handshake registered at their pins, macro enables without the open lookup; worst the open control state +8.0 ps and the broadcast +9.4 ps; SLVT 9.7%"
fast-round2,2026-12-27,9_detail_place,6.7,0.0,,,,7480.2,52.4,"1 GHz grade round 2: broadcast flow, key and offset in four kept copies; broadcast worst +28.0 ps (round 1 +12.4); worst the open compare to the grant macros write data +6.7 ps; SLVT 5.6%; placed at 6 threads in a clone"
fast-round1-grt,2026-12-27,11_global_route,-35.9,-561.2,4.1,,,7913.2,,"1 GHz grade round 1 through global route: every miss a receive port input (capture gate branch 50 ps early, three hold buffers per input from the 850 MHz port margin); clk spread 101.8 ps at SS"
fast-round4-grt,2026-12-27,11_global_route,-32.5,-410.0,-5.8,,,7891.2,,"1 GHz grade round 4 (port registers at the common hold margin) through global route: clk spread 90.4 ps at SS, trace open capture gate 50 ps late and out of the balancing's reach; value registers clocked 29 ps after the reference at FF through the capture gate's 170 um tree; flow registers 60 um from their pins"
fast-round5-grt,2026-12-27,11_global_route,-61.0,-487.8,7.5,,,7829.5,,"1 GHz grade round 5 through global route: pe_* port registers at their pins, the receive capture gate copied per register group, tree buffers at the middle of their loads; clk spread 60.4 ps at SS as built, port registers within 23.2 ps of the mean; misses pe_tx_ready to pe_tx_valid (flop at its output pin) and pe_rx inputs, -44.9 and -11.1 ps with the SDC read again after the wires"
fast-round6-grt,2026-12-27,11_global_route,-30.0,-608.7,9.0,,,7834.9,,"1 GHz grade round 6 through global route (clone, commit 3c77129): pe_tx_valid flop and gate halfway between their pins, spares within 24 um, SDC read again with the wires; clk spread 57.5 ps at SS as built, port registers within 11.7 ps; setup +4.9 ps before the hold repair, then every pe_rx_data input carries five hold buffers (-30.0 ps); capture gate 9 ps before the reference at SS, 13 ps after it at FF"
fast-round5-routed,2026-12-27,final,-15.2,,1.0,,0,7638.9,,"1 GHz grade round 5 database (flow of 78aca2e) routed in 6,276 s at 27.0 GB with 0 violations; signoff run: setup at SS -15.2 ps on pe_tx_ready to pe_tx_valid (flop at its output pin, 2 endpoints miss by 18.2 ps in all), hold met at both corners; clk spread 66.3 ps at SS after the routed repair, 950 hold buffers; own floorplan check fails on one cell 54.3 um from a spare cluster"
fast-round7-grt,2026-12-27,11_global_route,-2.8,-8.0,9.0,0,,7841.4,53.3,"1 GHz grade round 7 through global route (commit 99b54c4, 8 threads, on round 6's clock tree rebuilt bit for bit): hold buffers behind the input ports to SLVT with an SLVT-only top-up, port registers judged at the port class's margin; the last misses are six pe_rx_data inputs into the receive port's flow and value registers (six SLVT hold buffers on the worst); clk spread 69.3 ps at SS; no overflow"
fast-round7-routed,2026-12-27,final,0.9,0.0,2.9,0,0,7650.8,53.3,"1 GHz grade round 7 routed and signed off (commit 99b54c4, 8 threads): SIGNOFF PASS with 29 checks, setup +0.9 ps at SS on pe_rx_data[30] into value[14], hold +2.9 ps at FF in both modes; route 3,748 s, 26.9 GB, 439,003 um; seven flavour swaps after routing; 1,032 hold buffers, 360 of them SLVT; cell area by sign-off's count"
mend1-frozen-grt,2026-12-27,11_global_route,5.1,0.0,9.0,,,7791.7,53.2,"frozen RTL with the first mend (3f395e7), 8 threads, netlist of 50,301 cells: the flow's cell area with 190.6 um2 of taps, 7,601.1 um2 without; stopped for the short-burst rule"
mend2-frozen-grt,2026-12-27,11_global_route,5.0,0.0,9.0,,,7828.3,53.3,"frozen RTL with the per-entry short-burst count (cc9bb83), netlist of 50,822 cells: 7,637.7 um2 without taps, 36.6 um2 above the first mend; stopped for the smaller count"
mend3-frozen-grt,2026-12-27,11_global_route,-16.7,-54.3,9.0,,,7809.5,53.3,"frozen RTL with the shared count and index-based picker (7ad7260), netlist a5fcdfc0 of 50,522 cells: 7,618.9 um2 without taps; worst path u_receive.u_open.flow[0] to the start-time macro's inputs; routed"
mend3-fast-grt,2026-12-27,11_global_route,-23.2,-216.0,8.7,,,7998.0,53.8,"1 GHz grade on the mended RTL (7ad7260, netlist a8c6d2d7 of 50,659 cells): first estimate -45.8 ps; worst u_receive.u_port.flow[1] (clock 423.8 ps under the receive port's gate) to a free-tree register clocked at 354.0 ps at SS; routed"
mend3-frozen-spares-grt,2026-12-28,11_global_route,-3.1,-3.1,9.2,0,,7833.7,53.3,"frozen RTL of 7ad7260 with the far-cell spare rule for both levels (2488491), restarted from 7_scan_stitch of the mend3 build: 56 spare clusters (86.6 um2), 7,643.1 um2 without taps against the goal of 7,650; the ECO's usual +38 um2 would miss it; not routed in this session"
mend3-frozen-routed,2026-12-28,12_repair,19.7,0.0,6.1,0,0,7809.5,53.3,"frozen RTL of 7ad7260 with the spare rule before 2488491 (50 clusters, a port buffer and two macro clock buffers beyond 28 um): detailed route 11,380 s at 26.5 GB beside other work, 0 violations; flow's extracted setup -5.4 ps before the routed repair's flavour swaps, +19.7 ps after, hold +6.1 ps at FF; 7,618.9 um2 without taps; superseded by the spare rule, not signed off"
mend3-frozen-spares-routed,2026-12-28,final,14.6,0.0,6.3,0,0,7643.0,53.3,"frozen RTL of 7ad7260 with the far-cell spare rule (flow of 2488491), routed at 8 threads in 10,694 s at 26.3 GB with 0 violations, -2.5 ps before 10 flavour swaps of the routed repair; signoff run --record at 0af11a9: SIGNOFF PASS with 28 checks, setup +14.6 ps at SS, hold +6.3 ps at FF, 50,506 synthesized cells, 83.5 mW, IR 1.18%"
eco-mended-probe,2026-12-28,eco_2_place,32.9,0.0,10.0,,,7648.0,,"scratch: the ECO's change finder (2,230 s, 720 pairings of six unnamed registers) and patch on the routed frozen database without the spare fix (7,618.9 um2): 411 cells added, 272 removed, +29.1 um2 in all, so the spare-fixed base should land near 7,672 um2"
recover-power-probe,2026-12-28,11_global_route,5.5,0.0,10.0,,,7812.3,,"scratch: repair_timing -recover_power 100 on the spare-fixed frozen global route with placement parasitics (2 threads, 30 min): 3,836 cells resized, 21.4 um2 saved (7,643.1 to 7,621.7 without taps), setup estimate +10.9 to +5.5 ps; not taken into the flow"
eco-mended,2026-12-28,eco_2_place,28.0,0.0,2.1,,,7671.2,,"ECO on the signed-off mended frozen database (make eco-gds, 8 threads): change finder and patch as in the probe, 239 cells added or resized by repair on placement parasitics, 7,671.2 um2 against the goal of 7,650"
fast-gate-buffer-trial,2026-12-28,11_global_route,-10.9,-110.0,9.1,,,7998.6,53.8,"1 GHz grade of 7ad7260 with the spare fix, stages from the clock tree again at 4 threads in a scratch clone with a gated branch's first buffer kept beside its gate: clk spread 70.2 ps at SS at global route (116.3 before), first estimate -62.8 ps (-192.3 before); the rule was taken into flow/cts.tcl later (a083433)"
frozen-picker-search-on,2026-12-28,11_global_route,6.7,0.0,9.5,0,,7769.1,53.2,"frozen RTL with the picker that searches on (381d0d6, netlist f09a1900, 49,977 cells by Yosys's count), 8 threads: clk spread 101.8 ps at SS at global route (118.4 after the tree), detailed route started from this database"
fast-picker-search-on,2026-12-28,11_global_route,-12.9,-12.9,9.0,0,,7993.6,53.7,"1 GHz grade of a083433 (picker that searches on, a gated branch's first buffer beside its gate), 4 threads: clk spread 75.0 ps at SS, one endpoint below zero; its detailed route waits for the frozen one"
frozen-picker-search-on-routed,2026-12-28,13_finish,29.0,0.0,7.5,0,0,7769.1,53.2,"frozen RTL with the picker that searches on, flow of a083433, 8 threads: detailed route 9,351 s at 26.0 GB with 0 violations, one tie-cell flavour swap in the routed repair; SIGNOFF PASS with 28 checks at f0c2bff (setup +29.0 ps at SS, hold +6.0 ps at FF, 7,578.4 um2 without taps)"
eco-picker-search-on,2026-12-28,eco_1_patch,-51.3,,,,,,,"ECO on the frozen database above, 4 threads: change finder 2,898 s; the patch stage stopped in repair_timing with GRT-0703 after legalizing 382 new cells; worst slack at SS on the patch's endpoints before repair"
frozen-pacer-bank,2026-12-30,11_global_route,5.9,0.0,9.5,0,,7805.2,53.3,"frozen RTL of 6727cf7 (pacer bank mend, netlist 1da303df, 50,057 cells by Yosys's count), flow of a8027e1, 8 threads: clk spread 112.5 ps at SS at global route; detailed route started from this database"
frozen-pacer-bank-routed,2026-12-30,13_finish,24.1,0.0,4.0,0,0,7805.2,53.3,"frozen RTL of 6727cf7, 8 threads: detailed route 4,451 s at 26.7 GB with 0 violations; the routed repair took hold from -0.4 to +4.0 ps by two flop and one tie-cell flavour swaps; SIGNOFF PASS with 28 checks at 6727cf7 (setup +24.1 ps at SS, hold +4.0 ps at FF, 7,614.6 um2 without taps)"
fast-pacer-bank,2026-12-30,11_global_route,-15.5,-55.5,9.2,0,,7986.6,53.7,"1 GHz grade of 6727cf7 (netlist e3cf2c3d), 6 threads: clk spread 65.6 ps at SS; the misses are the receive port's registers from pe_rx_data and pe_rx_valid (-15.5, -15.1, -10.4 ps); its detailed route followed the frozen one"
fast-pacer-bank-routed,2026-12-30,13_finish,0.3,0.0,1.8,0,0,7986.6,53.7,"1 GHz grade of 6727cf7, 7 threads: detailed route 5,171 s at 27.5 GB, 0 violations; routed repair -4.0 ps at SS (pe_rx_data[0] to u_receive.u_port.flow[0]) until the port-capture flops moved to SLVT; SIGNOFF PASS with 29 checks from a checkout of afd7648 (setup +0.7 ps at SS, hold +1.4 ps at FF, 7,796.0 um2)"
frozen-open-order,2026-12-30,11_global_route,5.1,0.0,9.1,0,,7907.5,53.5,"frozen RTL of 3b6b74e (the open's write order and the picker's group mask, netlist dfc61c13, 50,788 cells by Yosys's count), 6 threads: clk spread 100.9 ps at SS"
frozen-open-order-routed,2026-12-30,13_finish,15.8,0.0,8.7,0,0,7907.5,53.5,"frozen RTL of 3b6b74e, 8 threads: detailed route 5,613 s at 27.4 GB, 0 violations, one tie-cell flavour swap in the routed repair; SIGNOFF PASS with 28 checks at afa6ffc (setup +15.8 ps at SS, hold +8.9 ps at FF, 7,716.9 um2)"
frozen-open-order-rebuild,2026-12-30,13_finish,15.8,0.0,8.7,0,0,7907.5,53.5,"frozen RTL of 3b6b74e rebuilt from 84091c4 at 8 threads as the ECO's base: flow figures equal to the signed-off build's; detailed route 11,010 s at 26.7 GB beside the 1 GHz grade's placement and tree"
fast-writeback-choice,2026-12-30,11_global_route,-7.1,-12.0,9.3,0,,8035.0,53.9,"1 GHz grade of af6dc5a (netlist f7813f8f), 8 threads: clk spread 62.1 ps at SS; its detailed route was stopped after 66 minutes (iteration 2) to give the route lock to the ECO"
eco-mended-base,2026-12-30,eco_2_place,50.7,0.0,10.1,,,7743.9,,"ECO of the RTL of 3b6b74e on the rebuilt frozen database, from 6288fee, 8 threads: change finder 2,829 s; 440 cells added, 277 removed, 805 nets changed; repair without buffer removal passed where GRT-0703 had stopped it; area in the ECO figures' count (frozen 7,716.9); its detailed route ran 100 minutes (3,688 violations after iteration 0, 2,121 in iteration 1) and ended unfinished"
frozen-writeback-choice,2026-12-31,11_global_route,5.3,0.0,9.4,0,,7878.9,53.4,"frozen RTL of af6dc5a (netlist 9509285e), 8 threads, beside the 1 GHz grade's placement and tree"
frozen-writeback-choice-routed,2026-12-31,13_finish,27.4,0.0,3.5,0,0,7878.9,53.4,"frozen RTL of af6dc5a, 8 threads: detailed route 9,510 s at 28.2 GB, 0 violations; sign-off 27 checks passed, electrical failed (15 pins of net8964 at 0.3287 ns slew at FF, limit 0.32); check-floorplan failed (wire11708 31.4 um from a spare cluster)"
fast-writeback-choice-rebuild,2026-12-31,11_global_route,-7.1,-12.0,9.3,0,,8035.0,53.9,"1 GHz grade of af6dc5a (netlist f7813f8f) rebuilt at 8 threads: figures equal to fast-writeback-choice"
fast-writeback-choice-routed,2026-12-31,13_finish,2.5,0.0,2.0,0,0,8035.0,53.9,"1 GHz grade of af6dc5a, 8 threads: detailed route about 10,000 s at 27.2 GB after the frozen route, 0 violations; SIGNOFF OPEN with 26 checks (setup +5.8 ps at SS, hold +5.2 ps at FF, 7,844.3 um2, wire 432,662 um), bench, gatesim and mutants open on open_slots"
frozen-route-mend-eco-rule,2027-01-01,12_mend,,,,,665,,,"frozen database of af6dc5a, flow/route_mend.tcl: net8964 split (41 of 82 loads to a BUFx24 copy), wire11708 moved from 31.4 to 26 um of a spare cluster; 2,723 nearby nets and the tree's 281 non-default-rule nets free to move: 665 violations after iteration 0 (about 50 minutes), 644 at 30% of iteration 1; stopped"
frozen-route-mend-changed-only,2027-01-01,12_mend,,,,,397,,,"as frozen-route-mend-eco-rule with only the five changed nets free: 275 violations at 30% of iteration 0 and 397 from 60% on; stopped at 70%"
frozen-route-mend-over-cells,2027-01-01,12_mend,,,,,989,,,"as frozen-route-mend-changed-only, and the 84 nets whose guides cross the new and moved cells rerouted: 989 violations after iteration 0, 886 at 40% of iteration 1 (about 25 minutes a pass); stopped"
frozen-route-mend-report,2027-01-01,12_mend,,,,,661,,,"as frozen-route-mend-changed-only with a router report each pass: 661 violations after iteration 0 in 49 minutes (M2 spacing 475, M1 spacing 136, shorts 20); no report written after iteration 0"
frozen-route-mend-held-tree,2027-01-01,12_mend,28.9,0.0,3.5,,0,7879.4,53.4,"as frozen-route-mend-changed-only with the tree's 335 non-default-rule nets held without their rule for the route: 48 violations after iteration 0 (16 minutes), 1 after iteration 1, 0 after iteration 2; 2,355 s at 26.3 GB; signoff --only electrical passes (13 of 15 items, the rest the two pending rows now removed), check-floorplan passes (farthest cell 26.0 um)"
frozen-route-mend-guides,2027-01-01,12_mend,28.9,0.0,3.5,,0,7879.4,53.4,"stage 12_mend of ffea433: as frozen-route-mend-held-tree with the held nets' 590,064 guides given back after the route; 48, 1 and 0 violations after iterations 0 to 2, 2,636 s at 27.6 GB; the frozen database of the build"
eco-on-unguided-frozen,2027-01-01,eco_3_route,28.2,0.0,10.2,,1651,7712.8,,"ECO of af6dc5a on the final database of frozen-route-mend-held-tree, whose held nets had lost their guides: eco_points 705 s, patch 398 s (setup +28.2 ps, hold +10.2 ps, 7,712.8 um2 at placement); route with 1,111 nets without wires and 5 frozen nets free to move: 904 violations at 30% and 1,651 at 60% of iteration 0; stopped"
eco-writeback-choice,2027-01-01,eco_3_route,28.2,0.0,10.2,,637,7712.8,,"ECO of af6dc5a (pin 24cd937b) on the signed-off frozen database of ffea433: eco_points 789 s, patch 398 s (403 new cells, 159 repaired; setup +28.2 ps, hold +10.2 ps, 7,712.8 um2 at placement); route attempt 1 with 32,003 nets free to move and 95 held tree nets without their rule: 3,155 and 676 violations after iterations 0 and 1 (40 minutes each), 637 at 80% of iteration 2, stopped by DRT-1231 at u_active_set.g_entry[19].word[1]$_DFF_P_/SI; attempt 2 running"
