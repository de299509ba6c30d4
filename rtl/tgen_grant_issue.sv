module tgen_grant_issue
  import tgen_pkg::FLOW_BITS, tgen_pkg::COUNT_BITS;
#(
  parameter int ACTIVE_ENTRIES = 64
) (
  input  logic                        clk,
  input  logic                        core_reset,
  input  logic                        scan_en,
  input  logic [3:0]                  cfg_overcommit,
  input  logic [7:0]                  head_valid,
  input  logic [7:0]                  head_pending,
  input  logic [7:0][FLOW_BITS-1:0]   head_flow,
  input  logic [7:0][COUNT_BITS-1:0]  head_offset,
  output logic [7:0]                  head_clear,
  output logic [7:0]                  head_window,
  output logic                        grant_valid,
  output logic [FLOW_BITS-1:0]        grant_flow,
  output logic [COUNT_BITS-1:0]       grant_offset,
  input  logic                        grant_take,
  input  logic                        done_valid,
  input  logic [FLOW_BITS-1:0]        done_flow
);

  // the first K entries never reach past the set
  localparam int WINDOW_ENTRIES = (ACTIVE_ENTRIES < 8) ? ACTIVE_ENTRIES : 8;

  logic [7:0]            window;
  logic [7:0]            candidate;
  logic [7:0]            first;
  logic                  load;
  logic                  pick;
  logic                  enable;
  logic                  gated_clk;
  logic [FLOW_BITS-1:0]  picked_flow;
  logic [COUNT_BITS-1:0] picked_offset;
  logic                  cancel_held;
  logic                  cancel_picked;

  // the window follows the overcommit register one cycle late, which keeps the compare off the pick path
  always_ff @(posedge clk) begin
    if (core_reset) begin
      window <= '0;
    end else begin
      for (int i = 0; i < 8; i++) begin
        window[i] <= (i < WINDOW_ENTRIES) && (cfg_overcommit > 4'(i));
      end
    end
  end

  assign candidate = head_valid & head_pending & window;
  assign head_window = window;

  // first pending entry
  always_comb begin
    first = '0;
    for (int i = 7; i >= 0; i--) begin
      if (candidate[i]) begin
        first = 8'(1) << i;
      end
    end
  end

  assign load = !grant_valid | grant_take;
  assign pick = |candidate;
  assign head_clear = load ? first : 8'd0;

  always_comb begin
    picked_flow = '0;
    picked_offset = '0;
    for (int i = 0; i < 8; i++) begin
      picked_flow = picked_flow | (head_flow[i] & {FLOW_BITS{first[i]}});
      picked_offset = picked_offset | (head_offset[i] & {COUNT_BITS{first[i]}});
    end
  end

  // a completed flow's grant is dropped here, so that no grant of it can outlive the reuse delay
  assign cancel_held = done_valid && (grant_flow == done_flow);
  assign cancel_picked = done_valid && (picked_flow == done_flow);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      grant_valid <= 1'b0;
    end else if (load) begin
      grant_valid <= pick && !cancel_picked;
    end else if (cancel_held) begin
      grant_valid <= 1'b0;
    end
  end

  // grant register clocked only on a pick
  assign enable = (load & pick) | core_reset;

  tgen_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (core_reset) begin
      grant_flow <= '0;
      grant_offset <= '0;
    end else begin
      grant_flow <= picked_flow;
      grant_offset <= picked_offset;
    end
  end

endmodule
