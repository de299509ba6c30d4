`timescale 1ns/1ps
module reset_x_tb;

  // minimum reset, 68 clk cycles and 8 ring_clk cycles
  localparam realtime RESET_LENGTH = 80.0;
  localparam int CORE_CYCLES = 1000;
  localparam int OUTPUTS = 9;

  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        pe_tx_ready = 1'b0;
  logic        trace_done_ready = 1'b0;
  logic        pe_rx_ready;
  logic [79:0] pe_tx_data;
  logic        pe_tx_valid;
  logic        trace_open_ready;
  logic [63:0] trace_done_data;
  logic        trace_done_valid;
  logic [7:0]  ring_out_data;
  logic        ring_out_valid;
  logic [7:0]  scan_out;

  // valid inputs are 0, data and scan inputs unknown
  tgen dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .pe_rx_data       ('x),
    .pe_rx_valid      (1'b0),
    .pe_rx_ready      (pe_rx_ready),
    .pe_tx_data       (pe_tx_data),
    .pe_tx_valid      (pe_tx_valid),
    .pe_tx_ready      (pe_tx_ready),
    .trace_open_data  ('x),
    .trace_open_valid (1'b0),
    .trace_open_ready (trace_open_ready),
    .trace_done_data  (trace_done_data),
    .trace_done_valid (trace_done_valid),
    .trace_done_ready (trace_done_ready),
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_n),
    .ring_in_data     ('x),
    .ring_in_valid    (1'b0),
    .ring_out_data    (ring_out_data),
    .ring_out_valid   (ring_out_valid),
    .scan_en          (1'b0),
    .scan_in          ('x),
    .scan_out         (scan_out)
  );

  always #0.588 clk = ~clk;
  always #5.0 ring_clk = ~ring_clk;

  string names [OUTPUTS] = '{"pe_rx_ready", "pe_tx_valid", "trace_open_ready", "trace_done_valid", "scan_out",
                             "ring_out_valid", "pe_tx_data", "trace_done_data", "ring_out_data"};
  int checked [OUTPUTS];
  int unknown [OUTPUTS];
  int first_unknown [OUTPUTS];
  int core_cycle = 0;
  int ring_cycle = 0;
  bit released = 1'b0;

  task automatic judge(int index, bit is_unknown, int cycle);
    checked[index]++;
    if (is_unknown) begin
      unknown[index]++;
      if (first_unknown[index] < 0) begin
        first_unknown[index] = cycle;
      end
    end
  endtask

  // ready inputs change at random, away from the rising edge
  always @(negedge clk) begin
    if (released) begin
      core_cycle++;
      judge(0, $isunknown(pe_rx_ready), core_cycle);
      judge(1, $isunknown(pe_tx_valid), core_cycle);
      judge(2, $isunknown(trace_open_ready), core_cycle);
      judge(3, $isunknown(trace_done_valid), core_cycle);
      judge(4, $isunknown(scan_out), core_cycle);
      if (pe_tx_valid === 1'b1) begin
        judge(6, $isunknown(pe_tx_data), core_cycle);
      end
      if (trace_done_valid === 1'b1) begin
        judge(7, $isunknown(trace_done_data), core_cycle);
      end
    end
    pe_tx_ready = $urandom_range(1, 0);
    trace_done_ready = $urandom_range(1, 0);
  end

  always @(negedge ring_clk) begin
    if (released) begin
      ring_cycle++;
      judge(5, $isunknown(ring_out_valid), ring_cycle);
      if (ring_out_valid === 1'b1) begin
        judge(8, $isunknown(ring_out_data), ring_cycle);
      end
    end
  end

  initial begin
    for (int index = 0; index < OUTPUTS; index++) begin
      checked[index] = 0;
      unknown[index] = 0;
      first_unknown[index] = -1;
    end
    #(RESET_LENGTH);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    released = 1'b1;
    wait (core_cycle == CORE_CYCLES);
    for (int index = 0; index < OUTPUTS; index++) begin
      $display("reset_x output %s checked %0d unknown %0d first %0d", names[index], checked[index], unknown[index],
        first_unknown[index]);
    end
    $display("reset_x cycles clk %0d ring_clk %0d", core_cycle, ring_cycle);
    $finish;
  end

endmodule
