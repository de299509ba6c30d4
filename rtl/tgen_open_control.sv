module tgen_open_control
  import tgen_pkg::*;
(
  input  logic                          clk,
  input  logic                          core_reset,
  input  logic                          scan_en,
  input  logic                          slot_first,
  input  logic [TIME_BITS-1:0]          now,
  input  logic                          cfg_enable,
  input  logic [7:0]                    cfg_prefix,
  input  logic [7:0]                    cfg_grant_window,
  input  logic [TIME_BITS-1:0]          cfg_reuse_delay,
  input  logic                          reuse_hold,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [63:0]                   trace_open_data,
  // verilator lint_on UNUSEDSIGNAL
  input  logic                          trace_open_valid,
  output logic                          trace_open_ready,
  output logic [FLOW_BITS-1:0]          flow,
  input  logic                          flow_open,
  output logic                          read_request,
  input  logic                          read_grant,
  input  logic [BANKS-1:0][TIME_BITS-1:0] start_read_data,
  output logic                          write_request,
  input  logic                          write_grant,
  output logic [63:0]                   size_write_data,
  output logic [TIME_BITS-1:0]          start_write_data,
  output logic                          open_request_valid,
  output logic [COUNT_BITS-1:0]         open_request_allowance,
  output logic [BYTE_BITS-1:0]          open_request_total_bytes,
  input  logic                          open_request_done,
  output logic                          set_open,
  output logic                          place_valid,
  output logic [COUNT_BITS-1:0]         place_key,
  output logic [COUNT_BITS-1:0]         place_offset,
  input  logic                          place_busy,
  output logic                          count_open,
  output logic                          open_dropped,
  output logic                          init_busy,
  output logic [WORD_BITS-1:0]          init_address,
  output logic                          starving,
  input  logic                          guard_taken
);

  typedef enum logic [2:0] {
    IDLE,
    CHECK,
    READ,
    ARRIVE,
    DELAY,
    WRITE,
    REQUEST,
    FINISH
  } state_t;

  state_t                state;
  state_t                next_state;
  logic                  capture_clk;
  logic                  transfer;
  logic [BYTE_BITS-1:0]  bytes;
  logic [TIME_BITS-1:0]  open_time;
  logic [TIME_BITS-1:0]  start_time;
  logic [3:0]            wait_slots;

  assign transfer = trace_open_valid & trace_open_ready;

  // capture register
  tgen_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (trace_open_ready),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    flow <= trace_open_data[FLOW_BITS-1:0];
    bytes <= trace_open_data[39:16];
    open_time <= now;
  end

  // drop checks use the shared open lookup in slot_first cycles
  logic                  drop;
  logic                  reused;
  logic                  wants_place;
  logic [COUNT_BITS-1:0] packets;
  logic [COUNT_BITS-1:0] allowance;

  assign drop = flow_open | (bytes == '0) | (bytes > MAX_BYTES);

  // registered, so an open waits one cycle more than the delay needs
  always_ff @(posedge clk) begin
    reused <= (state == DELAY) & ((now - start_time) >= cfg_reuse_delay) & !reuse_hold;
  end

  // allowance, and whether the flow needs grants before its first packet
  assign wants_place = open_request_allowance == '0;
  assign packets = bytes[23:8] + COUNT_BITS'(|bytes[7:0]);
  assign allowance = packets < COUNT_BITS'(cfg_prefix) ? packets : COUNT_BITS'(cfg_prefix);

  always_comb begin
    next_state = state;
    case (state)
      IDLE: begin
        if (transfer) begin
          next_state = CHECK;
        end
      end
      CHECK: begin
        if (slot_first && drop) begin
          next_state = IDLE;
        end else if (slot_first) begin
          next_state = READ;
        end
      end
      READ: begin
        if (read_grant) begin
          next_state = ARRIVE;
        end
      end
      ARRIVE: begin
        next_state = DELAY;
      end
      DELAY: begin
        if (reused) begin
          next_state = WRITE;
        end
      end
      WRITE: begin
        if (write_grant) begin
          next_state = REQUEST;
        end
      end
      REQUEST: begin
        if (open_request_done) begin
          next_state = FINISH;
        end
      end
      FINISH: begin
        if (set_open) begin
          next_state = IDLE;
        end
      end
      default: begin
        next_state = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      state <= IDLE;
      open_request_valid <= 1'b0;
      trace_open_ready <= 1'b0;
      open_dropped <= 1'b0;
      count_open <= 1'b0;
    end else begin
      state <= next_state;
      open_request_valid <= (state == WRITE & write_grant) | (open_request_valid & !open_request_done);
      trace_open_ready <= cfg_enable & !init_busy & (next_state == IDLE);
      open_dropped <= (state == CHECK) & slot_first & drop;
      count_open <= (state == CHECK) & slot_first & !drop;
    end
  end

  always_ff @(posedge clk) begin
    if (state == ARRIVE) begin
      start_time <= start_read_data[flow[1:0]];
    end
    if (state == WRITE) begin
      open_request_allowance <= allowance;
    end
  end

  // memory accesses
  assign read_request = state == READ;
  assign write_request = state == WRITE;
  assign size_write_data = {8'b0, COUNT_BITS'(0), bytes, packets};
  assign start_write_data = open_time;
  assign open_request_total_bytes = bytes;

  // the open bit is set in a slot_first = 0 cycle, when no completion clears an open bit
  // a flow with no allowance is placed in the active set in the same cycle, in refill's operation slot, so that it
  // can evict a larger flow at once
  assign set_open = (state == FINISH) & !slot_first & (!wants_place | !place_busy);
  assign place_valid = set_open & wants_place;
  assign place_key = packets;
  assign place_offset = packets < COUNT_BITS'(cfg_grant_window) ? packets : COUNT_BITS'(cfg_grant_window);

  // start-time initialization after core reset
  always_ff @(posedge clk) begin
    if (core_reset) begin
      init_busy <= 1'b1;
      init_address <= '0;
    end else if (init_busy) begin
      init_address <= init_address + WORD_BITS'(1);
      if (init_address == '1) begin
        init_busy <= 1'b0;
      end
    end
  end

  // starvation count in slots
  logic blocked;

  assign blocked = (read_request & !read_grant) | ((state == WRITE) & !write_grant);
  assign starving = blocked & (wait_slots == 4'd15);

  always_ff @(posedge clk) begin
    if (core_reset | guard_taken | !blocked) begin
      wait_slots <= '0;
    end else if (!slot_first & (wait_slots != 4'd15)) begin
      wait_slots <= wait_slots + 4'd1;
    end
  end

endmodule
