module tgen_tx_port (
  input  logic        clk,
  input  logic        core_reset,
  input  logic        grant_valid,
  input  logic [9:0]  grant_flow,
  input  logic [15:0] grant_offset,
  output logic        grant_take,
  input  logic        data_valid,
  input  logic [9:0]  data_flow,
  input  logic [15:0] data_number,
  input  logic [8:0]  data_length,
  input  logic [23:0] data_total,
  output logic        data_take,
  output logic [79:0] pe_tx_data,
  output logic        pe_tx_valid,
  input  logic        pe_tx_ready,
  input  logic        done_valid,
  input  logic [9:0]  done_flow,
  input  logic [31:0] cfg_reuse_delay,
  output logic        reuse_hold
);

  logic        last_was_grant;
  logic        choose_grant;
  logic        load;
  logic        valid_hold;
  logic        valid_load;
  logic        kind;
  logic [23:0] total;
  logic [8:0]  length;
  logic [15:0] number;
  logic [9:0]  flow;

  // grants and data alternate when both wait
  assign choose_grant = grant_valid && (!data_valid || !last_was_grant);
  assign load = !core_reset && !pe_tx_valid && (grant_valid || data_valid);
  assign grant_take = load && choose_grant;
  assign data_take = load && !choose_grant;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      last_was_grant <= 1'b0;
    end else if (load) begin
      last_was_grant <= choose_grant;
    end
  end

  // pe_tx_ready reaches only this flop, through one gate
  assign valid_hold = pe_tx_valid && !core_reset;
  assign valid_load = load;

  always_ff @(posedge clk) begin
    pe_tx_valid <= (valid_hold && !pe_tx_ready) || valid_load;
  end

  // output register, on the ungated clock so that its arrival stays at the tree's mean, against which the port
  // budget counts
  always_ff @(posedge clk) begin
    if (core_reset) begin
      kind <= 1'b0;
      total <= '0;
      length <= '0;
      number <= '0;
      flow <= '0;
    end else if (load && choose_grant) begin
      kind <= 1'b1;
      total <= '0;
      length <= '0;
      number <= grant_offset;
      flow <= grant_flow;
    end else if (load) begin
      kind <= 1'b0;
      total <= data_total;
      length <= data_length;
      number <= data_number;
      flow <= data_flow;
    end
  end

  assign pe_tx_data = {kind, 7'd0, total, 7'd0, length, number, 6'd0, flow};

  // a grant whose flow completes while it waits here can return after the flow id is reused, so every open
  // waits while it is held and for the reuse delay after it leaves
  // the transfer is seen one cycle late, from valid falling, which keeps pe_tx_ready off these flops
  logic        held_done;
  logic        valid_previous;
  logic        left;
  logic        stale;
  logic        stale_leaves;
  logic [31:0] hold_count;

  assign held_done = done_valid && ((pe_tx_valid && kind && flow == done_flow) || (grant_take && grant_flow == done_flow));
  assign left = valid_previous && !pe_tx_valid;
  assign stale_leaves = left && stale;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      valid_previous <= 1'b0;
      stale <= 1'b0;
    end else begin
      valid_previous <= pe_tx_valid;
      if (held_done) begin
        stale <= 1'b1;
      end else if (left) begin
        stale <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      hold_count <= '0;
    end else if (stale_leaves) begin
      hold_count <= cfg_reuse_delay;
    end else if (hold_count != '0) begin
      hold_count <= hold_count - 32'd1;
    end
  end

  assign reuse_hold = stale || (hold_count != '0);

endmodule
