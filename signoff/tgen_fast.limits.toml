kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
# the requirement's 850 MHz estimates scaled to 1 GHz
macro_mw.fakeram_256x128 = 3.53
macro_mw.fakeram_256x64 = 2.35
macro_mw.fakeram7_256x32 = 2.35

[timing]
max_delay_ns = 1.0

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0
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

# either grade takes the same place in the chip: the ports, pins, pin order and outline of the 850 MHz frozen database
[frozen]
keep = ["ports", "pins", "pin_order", "outline"]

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

# the outline of the 850 MHz block, so that either grade takes the same place in the chip: die 244.512 x 164.160 um
[[goal]]
figure = "die_area_um2"
min = 40139.0
max = 40140.0

# standard-cell area of the 1 GHz grade in the outline of the 850 MHz block (its frozen database: 7,517.7 um2 with
# spares), so that the starting utilization stays near 52% and the channels keep room for hold buffers
[[goal]]
figure = "cell_area_um2"
max = 8100.0
