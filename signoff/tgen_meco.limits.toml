kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram_256x64 = 2.0
macro_mw.fakeram7_256x32 = 2.0

[timing]
max_delay_ns = 1.176

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.port]]
name = ["pe_*"]
modes = ["func"]
input_ns = [0.0, 0.765]
output_ns = [0.0, 0.765]

[[timing.port]]
name = ["trace_*"]
modes = ["func"]
input_ns = [0.0, 0.53]
output_ns = [0.0, 0.53]

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[goal]]
figure = "bench_rx_cycles_per_descriptor"
max = 2.0

[[goal]]
figure = "bench_tx_cycles_per_descriptor"
max = 2.0

[[goal]]
figure = "bench_max_grant_latency_cycles"
max = 10

[[goal]]
figure = "macro_area_um2"
min = 12640.0

# outline fixed at RTL freeze: die 244.512 x 164.160 um, from 52% starting utilization at 1.5:1
[[goal]]
figure = "die_area_um2"
min = 40139.0
max = 40140.0

# standard-cell area with the hold buffers on scan links recovered (release 1.1: 7,423.9 um2, ECO 7,458.8 um2),
# at most 100 um2 of spare cells in the base and the RTL repairs after release 1.2 (frozen level 7,643.0 um2), with
# room for the fixes that the spares and the ECO bring; the 1 GHz grade holds 8,100 um2 in the same outline
[[goal]]
figure = "cell_area_um2"
max = 7750.0

# a metal-only change: the ECO database's cells stay where they are, and only wires and vias change
[frozen]
keep = ["base_layers", "outline", "pins", "pin_order"]
