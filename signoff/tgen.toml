include = "signoff/tgen.limits.toml"
# the copy that make frozen-src writes, since the bench's cases are patches on the locked tb/
design = "build/tgen/src/design.json"

# about 60,000 cells flat: equivalence, gate simulation and extraction need longer than the default time-outs
patience = 3

[files]
synth = "build/tgen/1_synth.v"
odb = "build/tgen/final.odb"
gds = "build/tgen/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tgen_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tgen_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"


# descriptor fields that the interface specification marks zero or ignored
[[allow]]
what = "constant_output"
names = [
  "pe_tx_data[78]", "pe_tx_data[77]", "pe_tx_data[76]", "pe_tx_data[75]", "pe_tx_data[74]", "pe_tx_data[73]", "pe_tx_data[72]", "pe_tx_data[47]",
  "pe_tx_data[46]", "pe_tx_data[45]", "pe_tx_data[44]", "pe_tx_data[43]", "pe_tx_data[42]", "pe_tx_data[41]", "pe_tx_data[15]", "pe_tx_data[14]",
  "pe_tx_data[13]", "pe_tx_data[12]", "pe_tx_data[11]", "pe_tx_data[10]", "trace_done_data[15]", "trace_done_data[14]", "trace_done_data[13]", "trace_done_data[12]",
  "trace_done_data[11]", "trace_done_data[10]",
]
reason = "the transmit descriptor's and the completion record's bits marked zero in the interface specification"

[[allow]]
what = "unread_input"
names = [
  "pe_rx_data[62]", "pe_rx_data[61]", "pe_rx_data[60]", "pe_rx_data[59]", "pe_rx_data[58]", "pe_rx_data[57]", "pe_rx_data[56]", "pe_rx_data[55]",
  "pe_rx_data[54]", "pe_rx_data[53]", "pe_rx_data[52]", "pe_rx_data[51]", "pe_rx_data[50]", "pe_rx_data[49]", "pe_rx_data[48]", "pe_rx_data[47]",
  "pe_rx_data[46]", "pe_rx_data[45]", "pe_rx_data[44]", "pe_rx_data[43]", "pe_rx_data[42]", "pe_rx_data[41]", "pe_rx_data[40]", "pe_rx_data[39]",
  "pe_rx_data[38]", "pe_rx_data[37]", "pe_rx_data[36]", "pe_rx_data[35]", "pe_rx_data[34]", "pe_rx_data[33]", "pe_rx_data[32]", "pe_rx_data[15]",
  "pe_rx_data[14]", "pe_rx_data[13]", "pe_rx_data[12]", "pe_rx_data[11]", "pe_rx_data[10]", "trace_open_data[63]", "trace_open_data[62]", "trace_open_data[61]",
  "trace_open_data[60]", "trace_open_data[59]", "trace_open_data[58]", "trace_open_data[57]", "trace_open_data[56]", "trace_open_data[55]", "trace_open_data[54]", "trace_open_data[53]",
  "trace_open_data[52]", "trace_open_data[51]", "trace_open_data[50]", "trace_open_data[49]", "trace_open_data[48]", "trace_open_data[47]", "trace_open_data[46]", "trace_open_data[45]",
  "trace_open_data[44]", "trace_open_data[43]", "trace_open_data[42]", "trace_open_data[41]", "trace_open_data[40]", "trace_open_data[15]", "trace_open_data[14]", "trace_open_data[13]",
  "trace_open_data[12]", "trace_open_data[11]", "trace_open_data[10]",
]
reason = "the received descriptor's and the flow-open command's bits marked ignored in the interface specification, the prefix bits of the open command included until the late change"

# resets enter asynchronously and reach only their synchronizers' first stages
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.stage_first", "u_core_reset_ring_sync.stage_first"]
modes = ["func"]
reason = "the core reset is synchronized into clk for the core and into ring_clk for the ring node"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset_sync.stage_first"]
modes = ["func"]
reason = "the ring reset is synchronized into ring_clk"

# the ring access handshake: a request level into clk and an acknowledge level back into ring_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.ring_request"]
to = ["u_config.u_request_sync.stage_first"]
reason = "the ring node holds the request level until it sees the acknowledge"

[[crossing]]
scheme = "synchroniser"
from = ["u_config.ring_acknowledge"]
to = ["u_ring_node.u_acknowledge_sync.stage_first"]
reason = "the configuration holds the acknowledge level until it sees the request fall, or until a core reset drops it, which the ring node may still see as an acknowledge and answer from the response word"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.frame"]
to = ["u_config.access_write", "u_config.access_address", "u_config.access_data"]
reason = "the frame's write flag, address and data hold still while the request is up, and access_start, which follows the request synchronizer, loads them"

[[crossing]]
scheme = "qualified"
from = ["u_config.ring_read_data", "u_config.ring_status"]
to = ["u_ring_node.frame"]
gated_by = ["u_core_reset_ring_sync.stage_last"]
reason = "the read data and status are loaded as the acknowledge rises, no reset clears them, and they hold still until the next access, which waits for the request to fall and rise again; the frame loads them only once the acknowledge synchronizer shows the acknowledge, and while the ring sees the core in reset it takes an error status instead"

# static drop from a flip-chip bump array: rows 50 um apart, each row alternating VDD and VSS bumps every 25 um, so
# each rail has a bump every 50 um; a bump's 16 um pad feeds its rail's M9 straps at three points under the pad
# (pad centre and 6 um either side), and feeds the nearest strap of its rail when none lies under it
[power]
mode = "func"
workload = "test=workload"
# generated by scripts/power_sources.py from build/tgen/9_detail_place.def with a bump pitch of 50 um and 16 um pads; regenerate it when the grid or the outline changes
# VDD: 15 bumps, 84 points
sources.VDD = [
  ["M9", 25.920, 38.880], ["M9", 25.920, 32.400], ["M9", 25.920, 25.920], ["M9", 19.440, 38.880], ["M9", 19.440, 32.400],
  ["M9", 19.440, 25.920], ["M9", 77.760, 38.880], ["M9", 77.760, 32.400], ["M9", 77.760, 25.920], ["M9", 71.280, 38.880],
  ["M9", 71.280, 32.400], ["M9", 71.280, 25.920], ["M9", 64.800, 38.880], ["M9", 64.800, 32.400], ["M9", 64.800, 25.920],
  ["M9", 129.600, 38.880], ["M9", 129.600, 32.400], ["M9", 129.600, 25.920], ["M9", 123.120, 38.880], ["M9", 123.120, 32.400],
  ["M9", 123.120, 25.920], ["M9", 116.640, 38.880], ["M9", 116.640, 32.400], ["M9", 116.640, 25.920], ["M9", 174.960, 38.880],
  ["M9", 174.960, 32.400], ["M9", 174.960, 25.920], ["M9", 168.480, 38.880], ["M9", 168.480, 32.400], ["M9", 168.480, 25.920],
  ["M9", 226.800, 38.880], ["M9", 226.800, 32.400], ["M9", 226.800, 25.920], ["M9", 220.320, 38.880], ["M9", 220.320, 32.400],
  ["M9", 220.320, 25.920], ["M9", 25.920, 84.240], ["M9", 25.920, 77.760], ["M9", 19.440, 84.240], ["M9", 19.440, 77.760],
  ["M9", 77.760, 84.240], ["M9", 77.760, 77.760], ["M9", 71.280, 84.240], ["M9", 71.280, 77.760], ["M9", 64.800, 84.240],
  ["M9", 64.800, 77.760], ["M9", 129.600, 84.240], ["M9", 129.600, 77.760], ["M9", 123.120, 84.240], ["M9", 123.120, 77.760],
  ["M9", 116.640, 84.240], ["M9", 116.640, 77.760], ["M9", 174.960, 84.240], ["M9", 174.960, 77.760], ["M9", 168.480, 84.240],
  ["M9", 168.480, 77.760], ["M9", 226.800, 84.240], ["M9", 226.800, 77.760], ["M9", 220.320, 84.240], ["M9", 220.320, 77.760],
  ["M9", 25.920, 136.080], ["M9", 25.920, 129.600], ["M9", 19.440, 136.080], ["M9", 19.440, 129.600], ["M9", 77.760, 136.080],
  ["M9", 77.760, 129.600], ["M9", 71.280, 136.080], ["M9", 71.280, 129.600], ["M9", 64.800, 136.080], ["M9", 64.800, 129.600],
  ["M9", 129.600, 136.080], ["M9", 129.600, 129.600], ["M9", 123.120, 136.080], ["M9", 123.120, 129.600], ["M9", 116.640, 136.080],
  ["M9", 116.640, 129.600], ["M9", 174.960, 136.080], ["M9", 174.960, 129.600], ["M9", 168.480, 136.080], ["M9", 168.480, 129.600],
  ["M9", 226.800, 136.080], ["M9", 226.800, 129.600], ["M9", 220.320, 136.080], ["M9", 220.320, 129.600],
]
# VSS: 12 bumps, 88 points
sources.VSS = [
  ["M9", 55.080, 35.640], ["M9", 55.080, 29.160], ["M9", 48.600, 35.640], ["M9", 48.600, 29.160], ["M9", 42.120, 35.640],
  ["M9", 42.120, 29.160], ["M9", 100.440, 35.640], ["M9", 100.440, 29.160], ["M9", 93.960, 35.640], ["M9", 93.960, 29.160],
  ["M9", 152.280, 35.640], ["M9", 152.280, 29.160], ["M9", 145.800, 35.640], ["M9", 145.800, 29.160], ["M9", 139.320, 35.640],
  ["M9", 139.320, 29.160], ["M9", 204.120, 35.640], ["M9", 204.120, 29.160], ["M9", 197.640, 35.640], ["M9", 197.640, 29.160],
  ["M9", 191.160, 35.640], ["M9", 191.160, 29.160], ["M9", 55.080, 87.480], ["M9", 55.080, 81.000], ["M9", 55.080, 74.520],
  ["M9", 48.600, 87.480], ["M9", 48.600, 81.000], ["M9", 48.600, 74.520], ["M9", 42.120, 87.480], ["M9", 42.120, 81.000],
  ["M9", 42.120, 74.520], ["M9", 100.440, 87.480], ["M9", 100.440, 81.000], ["M9", 100.440, 74.520], ["M9", 93.960, 87.480],
  ["M9", 93.960, 81.000], ["M9", 93.960, 74.520], ["M9", 152.280, 87.480], ["M9", 152.280, 81.000], ["M9", 152.280, 74.520],
  ["M9", 145.800, 87.480], ["M9", 145.800, 81.000], ["M9", 145.800, 74.520], ["M9", 139.320, 87.480], ["M9", 139.320, 81.000],
  ["M9", 139.320, 74.520], ["M9", 204.120, 87.480], ["M9", 204.120, 81.000], ["M9", 204.120, 74.520], ["M9", 197.640, 87.480],
  ["M9", 197.640, 81.000], ["M9", 197.640, 74.520], ["M9", 191.160, 87.480], ["M9", 191.160, 81.000], ["M9", 191.160, 74.520],
  ["M9", 55.080, 139.320], ["M9", 55.080, 132.840], ["M9", 55.080, 126.360], ["M9", 48.600, 139.320], ["M9", 48.600, 132.840],
  ["M9", 48.600, 126.360], ["M9", 42.120, 139.320], ["M9", 42.120, 132.840], ["M9", 42.120, 126.360], ["M9", 100.440, 139.320],
  ["M9", 100.440, 132.840], ["M9", 100.440, 126.360], ["M9", 93.960, 139.320], ["M9", 93.960, 132.840], ["M9", 93.960, 126.360],
  ["M9", 152.280, 139.320], ["M9", 152.280, 132.840], ["M9", 152.280, 126.360], ["M9", 145.800, 139.320], ["M9", 145.800, 132.840],
  ["M9", 145.800, 126.360], ["M9", 139.320, 139.320], ["M9", 139.320, 132.840], ["M9", 139.320, 126.360], ["M9", 204.120, 139.320],
  ["M9", 204.120, 132.840], ["M9", 204.120, 126.360], ["M9", 197.640, 139.320], ["M9", 197.640, 132.840], ["M9", 197.640, 126.360],
  ["M9", 191.160, 139.320], ["M9", 191.160, 132.840], ["M9", 191.160, 126.360],
]
