module tgen_refill
  import tgen_pkg::*;
(
  input  logic                    clk,
  input  logic                    core_reset,
  input  logic                    slot_first,
  input  logic [FLOWS-1:0]        waiting,
  input  logic                    as_full,
  input  logic                    clear_valid,
  input  logic [FLOW_BITS-1:0]    clear_flow,
  input  logic [7:0]              cfg_grant_window,
  output logic [FLOW_BITS-1:0]    query_flow,
  input  logic                    query_busy,
  output logic                    read_request,
  output logic [FLOW_BITS-1:0]    read_flow,
  input  logic                    read_grant,
  input  logic [BANKS-1:0][63:0]  size_read_data,
  output logic                    op_valid,
  output logic [FLOW_BITS-1:0]    op_flow,
  output logic [COUNT_BITS-1:0]   op_key,
  output logic [COUNT_BITS-1:0]   op_offset,
  output logic                    starving,
  input  logic                    guard_taken
);

  localparam int GROUP_BITS = 32;
  localparam int GROUPS = FLOWS / GROUP_BITS;
  localparam int POSITION_BITS = $clog2(GROUP_BITS);
  localparam int GROUP_INDEX_BITS = $clog2(GROUPS);

  function automatic logic [GROUP_BITS-1:0] lowest_one(input logic [GROUP_BITS-1:0] bits);
    return bits & (~bits + GROUP_BITS'(1));
  endfunction

  function automatic logic [POSITION_BITS-1:0] encode(input logic [GROUP_BITS-1:0] one_hot);
    logic [POSITION_BITS-1:0] index;
    index = '0;
    for (int i = 0; i < GROUP_BITS; i++) begin
      if (one_hot[i]) begin
        index = index | POSITION_BITS'(i);
      end
    end
    return index;
  endfunction

  logic [FLOW_BITS-1:0]        pointer;
  logic [FLOW_BITS-1:0]        next_pointer;
  logic [GROUPS-1:0]           pointer_group_one_hot;
  logic [GROUPS-1:1]           upper_group_mask;
  logic [GROUP_BITS-1:0]       upper_position_mask;
  logic [GROUPS-1:0]           group_any;
  logic                        word_valid;
  logic                        word_masked;
  logic [GROUP_INDEX_BITS-1:0] word_group;
  logic [GROUP_BITS-1:0]       word;
  logic                        candidate_valid;
  logic [FLOW_BITS-1:0]        candidate;
  logic                        busy;
  logic                        arriving;
  logic                        loaded;
  logic                        live;
  logic [FLOW_BITS-1:0]        refill_flow;
  logic [COUNT_BITS-1:0]       refill_remaining;
  logic [COUNT_BITS-1:0]       refill_packets;
  logic [COUNT_BITS:0]         refill_window_end;
  logic [3:0]                  wait_slots;

  logic pointer_update;

  // group summary
  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      group_any[g] <= |waiting[g*GROUP_BITS +: GROUP_BITS];
    end
  end

  // first level: group at or after the pointer
  logic [GROUPS-1:0]           upper_groups;
  logic [GROUPS-1:0]           chosen_one_hot;
  logic [GROUP_INDEX_BITS-1:0] chosen_group;
  logic [GROUP_BITS-1:0]       chosen_word;
  logic                        chosen_masked;
  logic [GROUP_BITS-1:0]       chosen_mask;
  logic [GROUP_BITS-1:0]       chosen_clear;

  // the pointer group, when it has waiting flows, is the lowest of the upper groups
  // bit 0 of the upper-group mask is pointer group 0, which the one-hot register already holds
  assign upper_groups = group_any & {upper_group_mask, pointer_group_one_hot[0]};
  assign chosen_one_hot = |upper_groups ? lowest_one(upper_groups) : lowest_one(group_any);
  assign chosen_group = encode(chosen_one_hot);
  assign chosen_masked = |(group_any & pointer_group_one_hot);
  assign chosen_mask = chosen_masked ? upper_position_mask : '1;

  always_comb begin
    chosen_word = '0;
    for (int g = 0; g < GROUPS; g++) begin
      chosen_word = chosen_word | (waiting[g*GROUP_BITS +: GROUP_BITS] & {GROUP_BITS{chosen_one_hot[g]}});
    end
  end

  always_comb begin
    chosen_clear = '0;
    chosen_clear[clear_flow[POSITION_BITS-1:0]] = clear_valid & chosen_one_hot[clear_flow[FLOW_BITS-1:POSITION_BITS]];
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= |group_any & !pointer_update;
    end
  end

  always_ff @(posedge clk) begin
    word_group <= chosen_group;
    word_masked <= chosen_masked;
    word <= chosen_word & chosen_mask & ~chosen_clear;
  end

  // second level: first flow in the chosen group
  logic [GROUP_BITS-1:0]    word_clear;
  logic [GROUP_BITS-1:0]    live_word;
  logic                     found;
  logic [FLOW_BITS-1:0]     found_flow;

  always_comb begin
    word_clear = '0;
    word_clear[clear_flow[POSITION_BITS-1:0]] = clear_valid & (clear_flow[FLOW_BITS-1:POSITION_BITS] == word_group);
  end

  assign live_word = word & ~word_clear;
  assign found = |live_word;
  assign found_flow = {word_group, encode(lowest_one(live_word))};

  // candidate and read issue
  logic candidate_live;
  logic trying;
  logic issue;
  logic skip;
  logic advance;
  logic blocked;

  assign candidate_live = candidate_valid & !(clear_valid & (clear_flow == candidate));
  assign query_flow = candidate;
  assign trying = candidate_live & !busy;
  assign read_request = trying & !as_full & !query_busy;
  assign read_flow = candidate;
  assign issue = read_request & read_grant;
  assign skip = trying & query_busy;
  assign advance = !candidate_live & word_valid & !found & word_masked;
  assign pointer_update = issue | skip | advance;

  always_comb begin
    next_pointer = pointer;
    if (issue | skip) begin
      next_pointer = candidate + FLOW_BITS'(1);
    end else if (advance) begin
      next_pointer = {pointer[FLOW_BITS-1:POSITION_BITS] + GROUP_INDEX_BITS'(1), POSITION_BITS'(0)};
    end
    if (core_reset) begin
      next_pointer = '0;
    end
  end

  // pointer and its decoded masks
  // verilator lint_off UNUSEDSIGNAL
  logic [GROUPS-1:0] upper_group_next;
  // verilator lint_on UNUSEDSIGNAL

  assign upper_group_next = ~((GROUPS'(1) << next_pointer[FLOW_BITS-1:POSITION_BITS]) - GROUPS'(1));

  always_ff @(posedge clk) begin
    pointer <= next_pointer;
    pointer_group_one_hot <= GROUPS'(1) << next_pointer[FLOW_BITS-1:POSITION_BITS];
    upper_group_mask <= upper_group_next[GROUPS-1:1];
    upper_position_mask <= ~((GROUP_BITS'(1) << next_pointer[POSITION_BITS-1:0]) - GROUP_BITS'(1));
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      candidate_valid <= 1'b0;
    end else begin
      if (issue | skip) begin
        candidate_valid <= 1'b0;
      end else if (!candidate_live) begin
        candidate_valid <= word_valid & found;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!candidate_live & !issue & !skip) begin
      candidate <= found_flow;
    end
  end

  // read, then the operation in a cycle that ends with slot_first = 0
  logic        refill_clear;
  // verilator lint_off UNUSEDSIGNAL
  logic [63:0] refill_read;
  // verilator lint_on UNUSEDSIGNAL
  logic [55:0] refill_word;

  assign refill_read = size_read_data[refill_flow[1:0]];
  assign refill_word = refill_read[55:0];

  assign refill_clear = clear_valid & (clear_flow == refill_flow);
  assign op_valid = loaded & !slot_first & live & !refill_clear;
  assign op_flow = refill_flow;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      busy <= 1'b0;
      arriving <= 1'b0;
      loaded <= 1'b0;
      live <= 1'b0;
    end else begin
      arriving <= issue;
      if (issue) begin
        busy <= 1'b1;
        live <= 1'b1;
      end else begin
        if (loaded & !slot_first) begin
          busy <= 1'b0;
        end
        if (refill_clear) begin
          live <= 1'b0;
        end
      end
      if (arriving) begin
        loaded <= 1'b1;
      end else if (!slot_first) begin
        loaded <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      refill_flow <= candidate;
    end
    if (arriving) begin
      refill_remaining <= refill_word[15:0];
      refill_packets <= refill_word[39:24] + COUNT_BITS'(|refill_word[23:16]);
      refill_window_end <= {1'b0, refill_word[55:40]} + (COUNT_BITS+1)'(cfg_grant_window);
    end
  end

  assign op_key = refill_remaining;
  assign op_offset = refill_window_end > {1'b0, refill_packets} ? refill_packets : refill_window_end[COUNT_BITS-1:0];

  // starvation count in slots
  assign blocked = read_request & !read_grant;
  assign starving = blocked & (wait_slots == 4'd15);

  always_ff @(posedge clk) begin
    if (core_reset | guard_taken | !blocked) begin
      wait_slots <= '0;
    end else if (!slot_first & (wait_slots != 4'd15)) begin
      wait_slots <= wait_slots + 4'd1;
    end
  end

endmodule
