{
  "top": "tgen",
  "files": [
    "rtl/tgen_pkg.sv",
    "rtl/tgen.sv",
    "rtl/tgen_active_set.sv",
    "rtl/tgen_bit_sync.sv",
    "rtl/tgen_clock_gate.sv",
    "rtl/tgen_completion_queue.sv",
    "rtl/tgen_config.sv",
    "rtl/tgen_flow_vector.sv",
    "rtl/tgen_flow_vector_two_port.sv",
    "rtl/tgen_grant_issue.sv",
    "rtl/tgen_open_control.sv",
    "rtl/tgen_pacer.sv",
    "rtl/tgen_pacer_picker.sv",
    "rtl/tgen_receive_side.sv",
    "rtl/tgen_refill.sv",
    "rtl/tgen_reset_sync.sv",
    "rtl/tgen_ring_node.sv",
    "rtl/tgen_rx_pipeline.sv",
    "rtl/tgen_rx_port.sv",
    "rtl/tgen_rx_trailing_ones.sv",
    "rtl/tgen_send_ready.sv",
    "rtl/tgen_send_side.sv",
    "rtl/tgen_sram_256x128.sv",
    "rtl/tgen_sram_256x32.sv",
    "rtl/tgen_sram_256x64.sv",
    "rtl/tgen_timebase.sv",
    "rtl/tgen_tx_port.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "tgen_tb",
    "files": [
      "tb/tgen_ring_master.sv",
      "tb/tgen_ring_monitor.sv",
      "tb/tgen_ring_node_model.sv",
      "tb/tgen_model.sv",
      "tb/tgen_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=long_flow",
      "+test=backpressure +seed=1 +rounds=2",
      "+test=errors",
      "+test=reset +verilator+rand+reset+2 +seed=3",
      "+test=reset_sweep",
      "+test=findings",
      "+test=drops +seed=4",
      "+test=ring",
      "+test=directed",
      "+test=cases"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "tb/tgen_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/common.tcl",
    "sdc": [
      "constraints/tgen_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_rx_cycles_per_descriptor",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
