module tgen_active_set
  import tgen_pkg::FLOW_BITS, tgen_pkg::COUNT_BITS;
#(
  parameter int ACTIVE_ENTRIES = 64
) (
  input  logic                        clk,
  input  logic                        core_reset,
  input  logic                        scan_en,
  input  logic                        as_op_valid,
  input  logic                        as_op_remove,
  input  logic                        as_op_idle,
  input  logic [FLOW_BITS-1:0]        as_op_flow,
  input  logic [COUNT_BITS-1:0]       as_op_key,
  input  logic [COUNT_BITS-1:0]       as_op_offset,
  output logic                        as_wait_valid,
  output logic [FLOW_BITS-1:0]        as_wait_flow,
  output logic                        as_full,
  output logic [6:0]                  as_count,
  output logic [7:0]                  head_valid,
  output logic [7:0]                  head_pending,
  output logic [7:0][FLOW_BITS-1:0]   head_flow,
  output logic [7:0][COUNT_BITS-1:0]  head_offset,
  input  logic [7:0]                  head_clear,
  input  logic [7:0]                  head_window,
  input  logic [31:0]                 cfg_idle_timeout,
  output logic                        idle_valid,
  output logic [FLOW_BITS-1:0]        idle_flow
);

  localparam int LAST = ACTIVE_ENTRIES - 1;
  localparam int WORD_BITS = 2 * COUNT_BITS + FLOW_BITS;

  logic [ACTIVE_ENTRIES-1:0] entry_valid;
  logic [ACTIVE_ENTRIES-1:0] entry_pending;
  logic [2*ACTIVE_ENTRIES-1:0] entry_age;
  logic [1:0]                age_next     [ACTIVE_ENTRIES];
  logic [1:0]                age_kept     [ACTIVE_ENTRIES];
  logic [ACTIVE_ENTRIES-1:0] idle;
  logic [COUNT_BITS-1:0]     entry_key    [ACTIVE_ENTRIES];
  logic [FLOW_BITS-1:0]      entry_flow   [ACTIVE_ENTRIES];
  logic [COUNT_BITS-1:0]     entry_offset [ACTIVE_ENTRIES];

  logic [ACTIVE_ENTRIES-1:0] match;
  logic [ACTIVE_ENTRIES-1:0] behind;
  logic [ACTIVE_ENTRIES-1:0] kept;
  logic [ACTIVE_ENTRIES-1:0] seen;
  logic [ACTIVE_ENTRIES-1:0] granted;
  logic [ACTIVE_ENTRIES-1:0] take_new;
  logic [ACTIVE_ENTRIES-1:0] take_previous;
  logic [ACTIVE_ENTRIES-1:0] take_next;
  logic [ACTIVE_ENTRIES-1:0] valid_next;
  logic [ACTIVE_ENTRIES-1:0] pending_next;
  logic [ACTIVE_ENTRIES-1:0] stale;
  logic [WORD_BITS-1:0]      placed_word;
  logic                      place;
  logic                      remove;
  logic                      any_match;
  logic                      idle_match;
  logic                      active_op;
  logic                      idle_tick;
  logic                      new_pending;
  logic                      outside;
  logic                      flag_enable;
  logic                      flag_clk;

  assign granted = ACTIVE_ENTRIES'(head_clear);

  // compare against every entry
  // behind: the placed flow goes ahead of this entry, and invalid entries count as behind
  // stale: this entry holds the flow, is not pending, and the operation does not raise its offset
  for (genvar i = 0; i < ACTIVE_ENTRIES; i++) begin : g_compare
    assign match[i] = entry_valid[i] & (entry_flow[i] == as_op_flow);
    assign behind[i] = !entry_valid[i] | (entry_key[i] > as_op_key);
    assign kept[i] = entry_pending[i] & !granted[i];
    assign stale[i] = match[i] & !kept[i] & !(as_op_offset > entry_offset[i]);
    assign idle[i] = entry_valid[i] & !entry_pending[i] & (entry_age[2*i +: 2] == 2'd2);
    assign age_kept[i] = granted[i] ? 2'd0 : entry_age[2*i +: 2];
  end

  // seen: the flow's old entry sits at or ahead of this one
  // seven doubling steps cover up to 128 entries, and a step past the set size shifts in nothing
  always_comb begin
    seen = match;
    for (int level = 0; level < 7; level++) begin
      seen = seen | (seen << (1 << level));
    end
  end

  // an idle removal acts only while its entry is still idle
  assign idle_match = |(match & idle);
  assign active_op = as_op_valid & (!as_op_idle | idle_match);
  assign place = as_op_valid & !as_op_remove;
  assign remove = active_op & as_op_remove;
  assign any_match = |match;
  assign new_pending = !(|stale);
  assign outside = place & !any_match & as_full;

  assign placed_word = {as_op_key, as_op_flow, as_op_offset};

  // each entry keeps, takes the placed flow, or shifts by one
  for (genvar i = 0; i < ACTIVE_ENTRIES; i++) begin : g_entry
    logic                 behind_previous;
    logic                 behind_next;
    logic                 seen_previous;
    logic                 previous_valid;
    logic                 previous_pending;
    logic [1:0]           previous_age;
    logic [1:0]           next_age;
    logic [1:0]           shifted_age;
    logic                 next_valid;
    logic                 next_pending;
    logic [WORD_BITS-1:0] word;
    logic [WORD_BITS-1:0] previous_word;
    logic [WORD_BITS-1:0] next_word;
    logic [WORD_BITS-1:0] word_next;
    logic                 entry_clk;

    assign entry_key[i] = word[WORD_BITS-1 -: COUNT_BITS];
    assign entry_flow[i] = word[COUNT_BITS +: FLOW_BITS];
    assign entry_offset[i] = word[COUNT_BITS-1:0];

    if (i == 0) begin : g_first
      assign behind_previous = 1'b0;
      assign seen_previous = 1'b0;
      assign previous_valid = 1'b0;
      assign previous_pending = 1'b0;
      assign previous_age = 2'd0;
      assign previous_word = word;
    end else begin : g_inner_previous
      assign behind_previous = behind[i-1];
      assign seen_previous = seen[i-1];
      assign previous_valid = entry_valid[i-1];
      assign previous_pending = kept[i-1];
      assign previous_age = age_kept[i-1];
      assign previous_word = {entry_key[i-1], entry_flow[i-1], entry_offset[i-1]};
    end

    if (i == LAST) begin : g_last
      assign behind_next = 1'b1;
      assign next_valid = 1'b0;
      assign next_pending = 1'b0;
      assign next_age = 2'd0;
      assign next_word = word;
    end else begin : g_inner_next
      assign behind_next = behind[i+1];
      assign next_valid = entry_valid[i+1];
      assign next_pending = kept[i+1];
      assign next_age = age_kept[i+1];
      assign next_word = {entry_key[i+1], entry_flow[i+1], entry_offset[i+1]};
    end

    // placed flow lands after every entry not behind it, the old entry left out
    assign take_new[i] = place & ((seen[i] & !behind[i] & behind_next) |
                                  (!seen_previous & behind[i] & !behind_previous));
    assign take_previous[i] = place & behind_previous & !seen_previous;
    assign take_next[i] = active_op & seen[i] & (as_op_remove | !behind_next);

    assign valid_next[i] = take_new[i] | (take_previous[i] & previous_valid) | (take_next[i] & next_valid) |
                           (!take_new[i] & !take_previous[i] & !take_next[i] & entry_valid[i]);
    assign pending_next[i] = (take_new[i] & new_pending) | (take_previous[i] & previous_pending) |
                             (take_next[i] & next_pending) |
                             (!take_new[i] & !take_previous[i] & !take_next[i] & kept[i]);

    // age in idle ticks, cleared by a placement or a grant, and stopping at 2
    assign shifted_age = take_new[i] ? 2'd0
                       : take_previous[i] ? previous_age
                       : take_next[i] ? next_age
                       : age_kept[i];
    assign age_next[i] = (idle_tick & !take_new[i] & (shifted_age != 2'd2)) ? shifted_age + 2'd1 : shifted_age;

    // the word is clocked only when it changes, so its select needs no hold term
    assign word_next = (placed_word & {WORD_BITS{take_new[i]}}) |
                       (previous_word & {WORD_BITS{take_previous[i]}}) |
                       (next_word & {WORD_BITS{take_next[i]}});

    tgen_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (take_new[i] | take_previous[i] | take_next[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= word_next;
    end
  end

  // valid and pending flags, count and waiting flow
  assign flag_enable = as_op_valid | (|head_clear) | idle_tick | core_reset;

  tgen_clock_gate u_flag_gate (
    .clk         (clk),
    .enable      (flag_enable),
    .test_enable (scan_en),
    .gated_clk   (flag_clk)
  );

  always_ff @(posedge flag_clk) begin
    if (core_reset) begin
      entry_valid <= '0;
      entry_pending <= '0;
    end else begin
      entry_valid <= valid_next;
      entry_pending <= pending_next;
    end
  end

  always_ff @(posedge flag_clk) begin
    for (int i = 0; i < ACTIVE_ENTRIES; i++) begin
      if (core_reset) begin
        entry_age[2*i +: 2] <= 2'd0;
      end else begin
        entry_age[2*i +: 2] <= age_next[i];
      end
    end
  end

  always_ff @(posedge flag_clk) begin
    if (core_reset) begin
      as_count <= 7'd0;
    end else if (place & !any_match & !as_full) begin
      as_count <= as_count + 7'd1;
    end else if (remove & any_match) begin
      as_count <= as_count - 7'd1;
    end
  end

  // the last entry's flow is taken only when the set is full, so no unset word reaches the port
  always_ff @(posedge flag_clk) begin
    if (core_reset) begin
      as_wait_flow <= '0;
    end else if (as_full & behind[LAST]) begin
      as_wait_flow <= entry_flow[LAST];
    end else begin
      as_wait_flow <= as_op_flow;
    end
  end

  // evicted or refused flow, reported the cycle after
  always_ff @(posedge clk) begin
    if (core_reset) begin
      as_wait_valid <= 1'b0;
    end else begin
      as_wait_valid <= outside;
    end
  end

  // idle tick every cfg_idle_timeout cycles, none at 0
  logic [31:0] idle_count;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      idle_count <= '0;
      idle_tick <= 1'b0;
    end else begin
      idle_tick <= (cfg_idle_timeout != '0) & (idle_count >= cfg_idle_timeout - 32'd1);
      if (idle_count >= cfg_idle_timeout - 32'd1) begin
        idle_count <= '0;
      end else begin
        idle_count <= idle_count + 32'd1;
      end
    end
  end

  // first idle entry among the first K, removed by the receive side in a free operation cycle
  logic [7:0]           idle_head;
  logic [7:0]           idle_first;
  logic [FLOW_BITS-1:0] idle_first_flow;

  assign idle_head = idle[7:0] & head_window;

  always_comb begin
    idle_first = '0;
    for (int i = 7; i >= 0; i--) begin
      if (idle_head[i]) begin
        idle_first = 8'(1) << i;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      idle_valid <= 1'b0;
    end else begin
      idle_valid <= |idle_head;
    end
  end

  always_comb begin
    idle_first_flow = '0;
    for (int i = 0; i < 8; i++) begin
      idle_first_flow = idle_first_flow | (entry_flow[i] & {FLOW_BITS{idle_first[i]}});
    end
  end

  always_ff @(posedge clk) begin
    if (|idle_head) begin
      idle_flow <= idle_first_flow;
    end
  end

  // valid entries are packed at the front
  assign as_full = entry_valid[LAST];

  for (genvar i = 0; i < 8; i++) begin : g_head
    assign head_valid[i] = entry_valid[i];
    assign head_pending[i] = entry_pending[i];
    assign head_flow[i] = entry_flow[i];
    assign head_offset[i] = entry_offset[i];
  end

endmodule
