module tgen_pacer (
  input  logic        clk,
  input  logic        core_reset,
  input  logic        scan_en,
  input  logic        slot_first,
  input  logic        candidate_valid,
  input  logic [9:0]  candidate_flow,
  input  logic        candidate_blocked,
  input  logic        ready_waiting,
  output logic        pick,
  input  logic [55:0] load_word,
  input  logic [9:0]  query_flow,
  output logic        query_match,
  output logic [1:0]  query_entry,
  output logic [55:0] query_word,
  input  logic        update_valid,
  input  logic [1:0]  update_entry,
  input  logic [15:0] update_granted,
  output logic        writeback_valid,
  output logic [1:0]  writeback_entry,
  output logic [9:0]  writeback_flow,
  output logic [55:0] writeback_word,
  output logic        writeback_set_ready,
  input  logic        writeback_write,
  input  logic [9:0]  open_flow,
  output logic        holds_open_flow,
  input  logic        done_valid,
  input  logic [9:0]  done_flow,
  input  logic        cleared_valid,
  input  logic [9:0]  cleared_flow,
  output logic        data_valid,
  output logic [9:0]  data_flow,
  output logic [15:0] data_number,
  output logic [8:0]  data_length,
  output logic [23:0] data_total,
  input  logic        data_take
);

  localparam int ENTRIES = 3;
  localparam logic [4:0] TURN = 5'd16;
  localparam logic [8:0] SHORT_BURST = 9'd3;

  typedef enum logic [2:0] {
    IDLE,
    LOADING,
    QUEUED,
    SENDING,
    WRITEBACK
  } entry_state_t;

  entry_state_t entry_state [ENTRIES];
  logic [9:0]   entry_flow [ENTRIES];
  logic [15:0]  entry_granted [ENTRIES];
  logic [15:0]  entry_sent [ENTRIES];
  logic [23:0]  entry_total [ENTRIES];
  logic         entry_closing [ENTRIES];
  logic [ENTRIES-1:0] entry_more;
  logic [ENTRIES-1:0] entry_turn_left;

  logic [ENTRIES-1:0] is_idle;
  logic [ENTRIES-1:0] is_loading;
  logic [ENTRIES-1:0] is_queued;
  logic [ENTRIES-1:0] is_sending;
  logic [ENTRIES-1:0] is_writeback;
  logic [ENTRIES-1:0] picked;
  logic [ENTRIES-1:0] held;
  logic [ENTRIES-1:0] free;
  logic [ENTRIES-1:0] writeback_chosen;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      is_idle[e] = entry_state[e] == IDLE;
      is_loading[e] = entry_state[e] == LOADING;
      is_queued[e] = entry_state[e] == QUEUED;
      is_sending[e] = entry_state[e] == SENDING;
      is_writeback[e] = entry_state[e] == WRITEBACK;
      held[e] = is_queued[e] || is_sending[e] || is_writeback[e];
    end
  end

  // pick into the lowest free entry, one flow ahead at most; an entry that writes back in the pick's cycle is free
  logic hungry;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      free[e] = is_idle[e] || (writeback_chosen[e] && writeback_write);
    end
  end

  assign hungry = |free && !(|is_loading) && !(|is_queued);
  assign pick = slot_first && candidate_valid && !candidate_blocked && hungry;

  always_comb begin
    picked = '0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (free[e]) begin
        picked = '0;
        picked[e] = pick;
      end
    end
  end

  // sending entry
  logic [9:0]  send_flow;
  logic [15:0] send_sent;
  logic [23:0] send_total;
  logic        send_more;
  logic        send_turn_left;
  logic        send_closing;
  logic        sending_any;
  logic        restart;
  logic        requeue;
  logic [8:0]  queued_granted;
  logic [8:0]  queued_sent;
  logic [8:0]  queued_left;
  logic        ahead_short;
  logic        sending_leaves;
  logic        next_may_send;

  always_comb begin
    send_flow = '0;
    send_sent = '0;
    send_total = '0;
    send_more = 1'b0;
    send_turn_left = 1'b0;
    send_closing = 1'b0;
    for (int e = 0; e < ENTRIES; e++) begin
      send_flow |= {10{is_sending[e]}} & entry_flow[e];
      send_sent |= {16{is_sending[e]}} & entry_sent[e];
      send_total |= {24{is_sending[e]}} & entry_total[e];
      send_more |= is_sending[e] && entry_more[e];
      send_turn_left |= is_sending[e] && entry_turn_left[e];
      send_closing |= is_sending[e] && entry_closing[e];
    end
  end

  assign sending_any = |is_sending;
  assign data_valid = send_more && send_turn_left && !send_closing;
  assign data_flow = send_flow;
  assign data_number = send_sent;
  assign data_total = send_total;
  assign data_length = (send_total[7:0] != 8'd0 && send_sent == send_total[23:8]) ? {1'b0, send_total[7:0]} : 9'd256;

  // a flow alone keeps its entry for another turn, without a write-back
  assign restart = send_more && !send_turn_left && !send_closing
                   && !(|is_loading) && !(|is_queued);

  // a flow whose turn ends keeps its entry and queues behind the one ahead when no flow waits in the ready
  // vector, or when the one ahead sends 3 packets or fewer: a write-back and a new pick take about 8 cycles,
  // which a short burst does not cover; a loading entry's count is not known yet and counts as short
  // the low 9 bits of the two counts give the packets left below 512; a larger lead, which only a grant far
  // beyond the receiver's window gives, can read as short and then only queues the flow once more
  always_comb begin
    queued_granted = '0;
    queued_sent = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      queued_granted |= {9{is_queued[e]}} & entry_granted[e][8:0];
      queued_sent |= {9{is_queued[e]}} & entry_sent[e][8:0];
    end
  end

  assign queued_left = queued_granted - queued_sent;
  assign ahead_short = (|is_loading) || ((|is_queued) && queued_left <= SHORT_BURST);
  assign requeue = send_more && !send_turn_left && !send_closing
                   && ((|is_loading) || (|is_queued)) && (!ready_waiting || ahead_short);
  assign sending_leaves = sending_any && !data_valid && !restart;
  assign next_may_send = !sending_any || sending_leaves;

  // write-back, lowest entry first; an entry chosen and not written stays chosen while it writes back, so
  // that the send side's order of an open and a write-back, decided on the chosen entry in a second cycle, holds
  // for the entry that writes back in the next first cycle
  logic               writeback_more;
  logic               writeback_closing;
  logic [ENTRIES-1:0] writeback_kept;
  logic [ENTRIES-1:0] writeback_keep;

  assign writeback_keep = writeback_kept & is_writeback;

  always_comb begin
    writeback_chosen = '0;
    writeback_entry = '0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (writeback_keep == '0 ? is_writeback[e] : writeback_keep[e]) begin
        writeback_chosen = '0;
        writeback_chosen[e] = 1'b1;
        writeback_entry = 2'(e);
      end
    end
    writeback_flow = '0;
    writeback_word = '0;
    writeback_more = 1'b0;
    writeback_closing = 1'b0;
    for (int e = 0; e < ENTRIES; e++) begin
      writeback_flow |= {10{writeback_chosen[e]}} & entry_flow[e];
      writeback_word |= {56{writeback_chosen[e]}} & {entry_total[e], entry_sent[e], entry_granted[e]};
      writeback_more |= writeback_chosen[e] && entry_more[e];
      writeback_closing |= writeback_chosen[e] && entry_closing[e];
    end
  end

  assign writeback_valid = |is_writeback;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      writeback_kept <= '0;
    end else begin
      writeback_kept <= writeback_write ? '0 : writeback_chosen;
    end
  end
  assign writeback_set_ready = writeback_more && !writeback_closing;

  // received grants
  always_comb begin
    query_match = 1'b0;
    query_entry = '0;
    query_word = '0;
    holds_open_flow = 1'b0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (held[e] && entry_flow[e] == query_flow) begin
        query_match = 1'b1;
        query_entry = 2'(e);
        query_word = {entry_total[e], entry_sent[e], entry_granted[e]};
      end
      if (!is_idle[e] && entry_flow[e] == open_flow) begin
        holds_open_flow = 1'b1;
      end
    end
  end

  // entries
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    entry_state_t state;
    logic [9:0]   flow;
    logic [15:0]  granted;
    logic [15:0]  sent;
    logic [23:0]  total;
    logic [4:0]   turn;
    logic         closing;
    logic         more;
    logic [15:0]  granted_next;
    logic [15:0]  sent_next;
    logic [15:0]  sent_after_take;
    logic         take;
    logic         again;
    logic         update;
    logic         entry_clk;

    assign take = is_sending[e] && data_take;
    assign again = is_sending[e] && (restart || requeue);
    assign update = update_valid && update_entry == 2'(e);

    // granted exceeds sent, kept as a flag so that a take does not wait for the compare
    assign sent_after_take = sent + 16'd1;
    assign sent_next = is_loading[e] ? load_word[31:16] : sent;

    always_comb begin
      granted_next = granted;
      if (is_loading[e]) begin
        granted_next = load_word[15:0];
      end
      if (update) begin
        granted_next = update_granted;
      end
    end

    always_ff @(posedge clk) begin
      if (core_reset) begin
        state <= IDLE;
      end else begin
        case (state)
          IDLE: begin
            if (picked[e]) begin
              state <= LOADING;
            end
          end
          LOADING: begin
            if (next_may_send) begin
              state <= SENDING;
            end else begin
              state <= QUEUED;
            end
          end
          QUEUED: begin
            if (next_may_send) begin
              state <= SENDING;
            end
          end
          SENDING: begin
            if (sending_leaves && requeue) begin
              state <= QUEUED;
            end else if (sending_leaves) begin
              state <= WRITEBACK;
            end
          end
          WRITEBACK: begin
            if (picked[e]) begin
              state <= LOADING;
            end else if (writeback_write && writeback_chosen[e]) begin
              state <= IDLE;
            end
          end
          default: begin
            state <= IDLE;
          end
        endcase
      end
    end

    // a completion stops the flow and keeps its ready bit clear, also for a flow picked right after its clear
    always_ff @(posedge clk) begin
      if (picked[e]) begin
        closing <= (done_valid && done_flow == candidate_flow) || (cleared_valid && cleared_flow == candidate_flow);
      end else if (!is_idle[e] && done_valid && done_flow == flow) begin
        closing <= 1'b1;
      end
    end

    tgen_clock_gate u_gate (
      .clk         (clk),
      .enable      (picked[e] || is_loading[e] || take || again || update),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (picked[e]) begin
        flow <= candidate_flow;
      end
      if (is_loading[e]) begin
        granted <= load_word[15:0];
        sent <= load_word[31:16];
        total <= load_word[55:32];
        turn <= '0;
      end
      if (take) begin
        sent <= sent_after_take;
        turn <= turn + 5'd1;
      end
      if (again) begin
        turn <= '0;
      end
      if (update) begin
        granted <= update_granted;
      end
      more <= take ? sent_after_take != granted_next : sent_next != granted_next;
    end

    assign entry_state[e] = state;
    assign entry_flow[e] = flow;
    assign entry_granted[e] = granted;
    assign entry_sent[e] = sent;
    assign entry_total[e] = total;
    assign entry_more[e] = more;
    assign entry_turn_left[e] = turn != TURN;
    assign entry_closing[e] = closing;
  end

endmodule
