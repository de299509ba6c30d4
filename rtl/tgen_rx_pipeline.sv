module tgen_rx_pipeline
  import tgen_pkg::*;
(
  input  logic                              clk,
  input  logic                              core_reset,
  input  logic [7:0]                        cfg_grant_window,
  input  logic [7:0]                        cfg_prefix,
  input  logic                              data_valid,
  input  logic [FLOW_BITS-1:0]              flow,
  input  logic [COUNT_BITS-1:0]             packet,
  input  logic [TIME_BITS-1:0]              transfer_time,
  input  logic                              flow_open,
  output logic                              read_valid,
  input  logic [BANKS-1:0][63:0]            size_read_data,
  input  logic [BANKS-1:0][WINDOW-1:0]      window_read_data,
  input  logic [BANKS-1:0][TIME_BITS-1:0]   start_read_data,
  output logic                              write_valid,
  output logic                              write_complete,
  output logic [FLOW_BITS-1:0]              write_flow,
  output logic [63:0]                       size_write_data,
  output logic [WINDOW-1:0]                 window_write_data,
  output logic [TIME_BITS-1:0]              start_write_data,
  output logic                              op_valid,
  output logic                              op_remove,
  output logic [FLOW_BITS-1:0]              op_flow,
  output logic [COUNT_BITS-1:0]             op_key,
  output logic [COUNT_BITS-1:0]             op_offset,
  output logic                              done_valid,
  output logic [FLOW_BITS-1:0]              done_flow,
  output logic [TIME_BITS+COUNT_BITS+FLOW_BITS-1:0] done_record,
  output logic                              rx_dropped,
  output logic                              rx_duplicate,
  input  logic [FLOW_BITS-1:0]              query_flow,
  output logic                              query_busy
);

  localparam int SHIFT_BITS = $clog2(WINDOW);

  logic                          c2_valid;
  logic                          c2_accessed;
  logic                          c2_bypass;
  logic [FLOW_BITS-1:0]          c2_flow;
  logic [COUNT_BITS-1:0]         c2_packet;

  logic                          c3_valid;
  logic                          c3_accessed;
  logic                          c3_dirty;
  logic [FLOW_BITS-1:0]          c3_flow;
  logic [COUNT_BITS-1:0]         c3_packet;
  logic [COUNT_BITS-1:0]         c3_remaining;
  logic [BYTE_BITS-1:0]          c3_bytes;
  logic [COUNT_BITS-1:0]         c3_base;
  logic [WINDOW-1:0]             c3_window;
  logic [TIME_BITS-1:0]          c3_start;
  logic [TIME_BITS-1:0]          c3_transfer_time;
  logic [COUNT_BITS-1:0]         c3_packets;

  logic                          c4_valid;
  logic                          c4_accept;
  logic                          c4_dirty;
  logic                          c4_skip;
  logic                          c4_at_base;
  logic                          c4_complete;
  logic                          c4_dropped;
  logic                          c4_duplicate;
  logic                          c4_needs_grants;
  logic [SHIFT_BITS-1:0]         c4_ones;
  logic [COUNT_BITS:0]           c4_base_window;
  logic [WINDOW-1:0]             c4_window;
  logic [COUNT_BITS-1:0]         c4_base;
  logic [COUNT_BITS-1:0]         c4_remaining;
  logic [BYTE_BITS-1:0]          c4_bytes;
  logic [COUNT_BITS-1:0]         c4_packets;
  logic [TIME_BITS-1:0]          c4_start;
  logic [TIME_BITS-1:0]          c4_completion_time;
  logic [FLOW_BITS-1:0]          c4_flow;

  logic [WINDOW-1:0]             c4_shifted;
  logic [SHIFT_BITS-1:0]         c4_run;
  logic [COUNT_BITS-1:0]         c4_next_base;
  logic [COUNT_BITS-1:0]         c4_next_remaining;
  logic [COUNT_BITS:0]           c4_window_end;
  logic [COUNT_BITS-1:0]         c4_offset;
  logic [TIME_BITS-1:0]          c4_elapsed;


  // c1: bank select and read
  assign read_valid = data_valid & flow_open;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      c2_valid <= 1'b0;
      c2_accessed <= 1'b0;
      c2_bypass <= 1'b0;
    end else begin
      c2_valid <= data_valid;
      c2_accessed <= read_valid;
      c2_bypass <= read_valid & c3_accessed & (c3_flow == flow);
    end
  end

  always_ff @(posedge clk) begin
    c2_flow <= flow;
    c2_packet <= packet;
  end

  // c2: bank multiplexer and read register; the previous descriptor of the same flow is in c4 and
  // its result replaces the read data, which that descriptor has not yet written back
  // verilator lint_off UNUSEDSIGNAL
  logic [63:0]           c2_size_read;
  // verilator lint_on UNUSEDSIGNAL
  logic [55:0]           c2_size_word;
  logic [COUNT_BITS-1:0] c2_packets;

  assign c2_size_read = size_read_data[c2_flow[1:0]];
  assign c2_size_word = c2_size_read[55:0];
  assign c2_packets = c2_size_word[39:24] + COUNT_BITS'(|c2_size_word[23:16]);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      c3_valid <= 1'b0;
      c3_accessed <= 1'b0;
      c3_dirty <= 1'b0;
    end else begin
      c3_valid <= c2_valid;
      c3_accessed <= c2_accessed;
      c3_dirty <= c4_skip;
    end
  end

  always_ff @(posedge clk) begin
    c3_flow <= c2_flow;
    c3_packet <= c2_packet;
    c3_remaining <= c2_bypass ? c4_next_remaining : c2_size_word[15:0];
    c3_bytes <= c2_size_word[39:16];
    c3_base <= c2_bypass ? c4_next_base : c2_size_word[55:40];
    c3_window <= c2_bypass ? c4_shifted : window_read_data[c2_flow[1:0]];
    c3_start <= start_read_data[c2_flow[1:0]];
    // the capture register holds the transfer time until the end of c2
    c3_transfer_time <= transfer_time;
    c3_packets <= c2_packets;
  end

  // c3: range and duplicate check, bit set, run of set bits
  logic [COUNT_BITS-1:0] c3_distance;
  logic                  c3_below;
  logic                  c3_beyond_window;
  logic                  c3_beyond_total;
  logic                  c3_in_range;
  logic                  c3_at_base;
  logic [WINDOW-1:0]     c3_position;
  logic                  c3_bit_set;
  logic                  c3_dropped;
  logic                  c3_duplicate;
  logic                  c3_accept;
  logic [SHIFT_BITS-1:0] c3_ones;

  assign c3_distance = c3_packet - c3_base;
  assign c3_below = c3_packet < c3_base;
  assign c3_beyond_window = !c3_below & (|c3_distance[COUNT_BITS-1:SHIFT_BITS]);
  assign c3_beyond_total = c3_packet >= c3_packets;
  assign c3_in_range = !c3_below & !c3_beyond_window & !c3_beyond_total;
  assign c3_at_base = c3_packet == c3_base;

  always_comb begin
    c3_position = '0;
    c3_position[c3_distance[SHIFT_BITS-1:0]] = c3_in_range;
  end

  assign c3_bit_set = |(c3_window & c3_position);
  assign c3_dropped = c3_beyond_total | c3_beyond_window;
  assign c3_duplicate = !c3_dropped & (c3_below | c3_bit_set);
  assign c3_accept = c3_in_range & !c3_bit_set;

  // bit 0 of a stored window is always clear, so only a packet at the base starts a run
  tgen_rx_trailing_ones u_trailing_ones (
    .bits  ({1'b0, c3_window[WINDOW-1:1]}),
    .count (c3_ones)
  );

  always_ff @(posedge clk) begin
    if (core_reset) begin
      c4_valid <= 1'b0;
      c4_accept <= 1'b0;
      c4_dirty <= 1'b0;
      c4_at_base <= 1'b0;
      c4_complete <= 1'b0;
      c4_dropped <= 1'b0;
      c4_duplicate <= 1'b0;
    end else begin
      c4_valid <= c3_valid;
      c4_accept <= c3_accessed & c3_accept;
      c4_dirty <= c3_dirty;
      // a packet at the base is never a duplicate, because bit 0 of a stored window is clear
      c4_at_base <= c3_accessed & c3_at_base & !c3_beyond_total;
      c4_complete <= c3_accessed & c3_accept & (c3_remaining == COUNT_BITS'(1));
      c4_dropped <= c3_valid & (!c3_accessed | c3_dropped);
      c4_duplicate <= c3_accessed & c3_duplicate;
    end
  end

  always_ff @(posedge clk) begin
    c4_needs_grants <= c3_packets > COUNT_BITS'(cfg_prefix);
    c4_ones <= c3_ones;
    c4_base_window <= {1'b0, c3_base} + (COUNT_BITS+1)'(cfg_grant_window);
    c4_window <= c3_window | c3_position;
    c4_base <= c3_base;
    c4_remaining <= c3_remaining;
    c4_bytes <= c3_bytes;
    c4_packets <= c3_packets;
    c4_start <= c3_start;
    c4_completion_time <= c3_transfer_time;
    c4_flow <= c3_flow;
  end

  // c4: window shift, base and remaining update, grant offset, completion
  always_comb begin
    c4_shifted = c4_at_base ? c4_window >> 1 : c4_window;
    for (int stage = 0; stage < SHIFT_BITS; stage++) begin
      if (c4_run[stage]) begin
        c4_shifted = c4_shifted >> (1 << stage);
      end
    end
  end

  assign c4_run = c4_ones & {SHIFT_BITS{c4_at_base}};
  assign c4_next_base = c4_base + COUNT_BITS'(c4_run) + COUNT_BITS'(c4_at_base);
  assign c4_next_remaining = c4_accept ? c4_remaining - COUNT_BITS'(1) : c4_remaining;
  assign c4_window_end = c4_base_window + (COUNT_BITS+1)'(c4_run) + (COUNT_BITS+1)'(c4_at_base);
  assign c4_offset = c4_window_end > {1'b0, c4_packets} ? c4_packets : c4_window_end[COUNT_BITS-1:0];

  assign c4_elapsed = c4_completion_time - c4_start;

  // write-back at the edge that ends c4
  // a result that the next descriptor of the same flow takes by the bypass is not written: that
  // descriptor writes it back in its own c4, even as a duplicate or a drop, which leaves the bank's
  // second slot cycle free for opens and refill while one flow streams
  assign c4_skip = (c4_accept | c4_dirty) & c2_bypass & !c4_complete;
  assign write_valid = (c4_accept | c4_dirty) & !c4_skip;
  assign write_complete = c4_complete;
  assign write_flow = c4_flow;
  assign size_write_data = {8'b0, c4_next_base, c4_bytes, c4_next_remaining};
  assign window_write_data = c4_shifted;
  assign start_write_data = c4_completion_time;

  // active-set operation, registered by the caller for c5
  assign op_valid = c4_accept & (c4_complete | c4_needs_grants);
  assign op_remove = c4_complete;
  assign op_flow = c4_flow;
  assign op_key = c4_next_remaining;
  assign op_offset = c4_offset;

  // c5: completion and events
  always_ff @(posedge clk) begin
    if (core_reset) begin
      done_valid <= 1'b0;
      rx_dropped <= 1'b0;
      rx_duplicate <= 1'b0;
    end else begin
      done_valid <= c4_complete;
      rx_dropped <= c4_dropped;
      rx_duplicate <= c4_duplicate;
    end
  end

  always_ff @(posedge clk) begin
    done_flow <= c4_flow;
    done_record <= {c4_elapsed, c4_packets, c4_flow};
  end

  // flows held between read and write-back
  assign query_busy = (data_valid & (flow == query_flow))
                    | (c2_valid & (c2_flow == query_flow))
                    | (c3_valid & (c3_flow == query_flow))
                    | (c4_valid & (c4_flow == query_flow));

endmodule
