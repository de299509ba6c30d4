module tgen_send_side (
  input  logic        clk,
  input  logic        core_reset,
  input  logic        scan_en,
  input  logic        slot_first,
  input  logic        rx_grant_valid,
  input  logic [9:0]  rx_grant_flow,
  input  logic [15:0] rx_grant_offset,
  input  logic        rx_grant_open,
  input  logic        open_request_valid,
  input  logic [9:0]  open_request_flow,
  input  logic [15:0] open_request_allowance,
  input  logic [23:0] open_request_total_bytes,
  output logic        open_request_done,
  input  logic        done_valid,
  input  logic [9:0]  done_flow,
  output logic        send_guard,
  input  logic        guard_slot,
  input  logic        grant_valid,
  input  logic [9:0]  grant_flow,
  input  logic [15:0] grant_offset,
  output logic        grant_take,
  output logic [79:0] pe_tx_data,
  output logic        pe_tx_valid,
  input  logic        pe_tx_ready,
  input  logic [31:0] cfg_reuse_delay,
  output logic        reuse_hold
);

  localparam logic [4:0] STARVED = 5'd16;

  // own copy of the slot phase, so that the timebase flop does not drive this cluster's fanout
  logic first_cycle;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      first_cycle <= 1'b1;
    end else begin
      first_cycle <= !slot_first;
    end
  end

  logic        candidate_valid;
  logic [9:0]  candidate_flow;
  logic        candidate_blocked;
  logic        ready_waiting;
  logic        pick;
  logic        query_match;
  logic [1:0]  query_entry;
  logic [55:0] query_word;
  logic        writeback_valid;
  logic [1:0]  writeback_entry;
  logic [9:0]  writeback_flow;
  logic [55:0] writeback_word;
  logic        writeback_set_ready;
  logic        writeback_write;
  logic        holds_open_flow;
  logic        data_valid;
  logic [9:0]  data_flow;
  logic [15:0] data_number;
  logic [8:0]  data_length;
  logic [23:0] data_total;
  logic        data_take;
  logic [31:0] group_any;
  logic [4:0]  row_group;
  logic [31:0] row;
  logic        cleared_valid;
  logic [9:0]  cleared_flow;

  // received grant, c2: the word comes from the pacer's entry, the grant two cycles ahead, or the macro
  logic        received_c2_valid;
  logic [9:0]  received_c2_flow;
  logic [15:0] received_c2_offset;
  logic        received_c2_bypass;
  logic        received_c2_closed;
  logic        received_c2_continues;
  logic        continues_now;
  logic        received_c3_valid;
  logic        received_c3_to_memory;
  logic        received_c3_matched;
  logic [1:0]  received_c3_entry;
  logic [9:0]  received_c3_flow;
  logic [15:0] received_c3_offset;
  logic [55:0] received_c3_word;
  logic        received_c3_carry;
  logic        received_c4_valid;
  logic        received_c4_write;
  logic [1:0]  received_c4_entry;
  logic [9:0]  received_c4_flow;
  logic [55:0] received_c4_word;
  logic        received_c4_to_memory;
  logic        received_c4_written;
  logic        received_c4_continued;
  logic        received_c4_carry;
  logic [55:0] read_word;

  // a grant of the flow of the grant in c3 continues that grant's run: it neither reads the word nor lets
  // that grant write it, takes the word through the bypass in c2 and carries the write on
  assign continues_now = received_c3_valid && rx_grant_valid && rx_grant_flow == received_c3_flow;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      received_c2_valid <= 1'b0;
      received_c2_continues <= 1'b0;
    end else begin
      received_c2_valid <= rx_grant_valid;
      received_c2_continues <= continues_now;
    end
    received_c2_flow <= rx_grant_flow;
    received_c2_offset <= rx_grant_offset;
  end

  assign received_c4_written = received_c4_valid && received_c4_write;
  assign received_c4_to_memory = received_c4_written && !received_c4_continued;
  assign received_c2_bypass = received_c4_valid && received_c4_flow == received_c2_flow;

  // a completion since c1 drops the grant, so that it cannot set ready again
  assign received_c2_closed = (done_valid && done_flow == received_c2_flow)
                              || (cleared_valid && cleared_flow == received_c2_flow);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      received_c3_valid <= 1'b0;
    end else begin
      // a grant that would be dropped still carries the write of the run it continues, and raises nothing
      received_c3_valid <= received_c2_valid && ((rx_grant_open && !received_c2_closed)
                                                 || (received_c2_continues && received_c2_bypass));
    end
    received_c3_carry <= !(rx_grant_open && !received_c2_closed);
    received_c3_matched <= query_match;
    received_c3_entry <= query_entry;
    received_c3_flow <= received_c2_flow;
    received_c3_offset <= received_c2_offset;
    if (query_match) begin
      received_c3_word[55:16] <= query_word[55:16];
      received_c3_word[15:0] <= received_c2_bypass ? received_c4_word[15:0] : query_word[15:0];
    end else if (received_c2_bypass && received_c4_write) begin
      received_c3_word <= received_c4_word;
    end else begin
      received_c3_word <= read_word;
    end
  end

  // c3: granted = max(granted, min(offset, total packets)), compares side by side
  logic [15:0] source_granted;
  logic [15:0] source_sent;
  logic [23:0] source_total;
  logic [15:0] total_high;
  logic        partial;
  logic [15:0] total_packets;
  logic        offset_below_packets;
  logic        offset_above_granted;
  logic        packets_above_granted;
  logic        raise;
  logic [15:0] raised;

  assign source_granted = received_c3_word[15:0];
  assign source_sent = received_c3_word[31:16];
  assign source_total = received_c3_word[55:32];
  assign total_high = source_total[23:8];
  assign partial = source_total[7:0] != 8'd0;
  assign total_packets = total_high + {15'd0, partial};
  assign offset_below_packets = partial ? received_c3_offset <= total_high : received_c3_offset < total_high;
  assign offset_above_granted = received_c3_offset > source_granted;
  assign packets_above_granted = partial ? total_high >= source_granted : total_high > source_granted;
  assign raise = !received_c3_carry && (offset_below_packets ? offset_above_granted : packets_above_granted);

  always_comb begin
    raised = source_granted;
    if (raise) begin
      raised = offset_below_packets ? received_c3_offset : total_packets;
    end
  end

  // an entry written back in this cycle hands its grant to the memory
  always_ff @(posedge clk) begin
    if (core_reset) begin
      received_c4_valid <= 1'b0;
    end else begin
      received_c4_valid <= received_c3_valid && !(done_valid && done_flow == received_c3_flow);
    end
    received_c4_write <= !received_c3_matched || (writeback_write && writeback_entry == received_c3_entry);
    received_c4_continued <= continues_now;
    received_c4_carry <= received_c3_carry;
    received_c4_entry <= received_c3_entry;
    received_c4_flow <= received_c3_flow;
    received_c4_word <= {source_total, source_sent, raised};
  end

  // opens and write-backs use the second cycle of a slot, where the received grant's read keeps its bank;
  // a write-back can also take a first cycle that no received grant's write, pick read or burst entry use needs
  logic       open_pending;
  logic       open_ready;
  logic       open_first;
  logic       open_selected;
  logic       writeback_selected;
  logic       writeback_first_free;
  logic       writeback_needs_second;
  logic       open_write;
  logic       open_turn;
  logic [4:0] open_wait;
  logic       open_starved;
  logic [4:0] writeback_wait;
  logic       writeback_starved;
  logic [9:0] second_flow;
  logic       second_blocked;
  logic       guard_cleared;

  assign open_pending = open_request_valid && !open_request_done;
  assign open_starved = open_wait == STARVED;
  assign writeback_starved = writeback_wait == STARVED;
  assign open_ready = open_pending && !holds_open_flow && !(received_c3_valid && received_c3_flow == open_request_flow);
  // a write-back that the next first cycle may not take goes ahead of the open unless the open is starved: the
  // candidate is of its bank, or a new candidate is being chosen, or a received grant is in c3, or one of its flow
  // in c1
  assign writeback_needs_second = received_c3_valid || (rx_grant_valid && rx_grant_flow == writeback_flow)
                                  || !candidate_valid || candidate_flow[1:0] == writeback_flow[1:0];
  assign open_first = open_ready && (open_starved || !writeback_valid || (open_turn && !writeback_needs_second));
  assign open_selected = !first_cycle && open_first;
  assign writeback_selected = !first_cycle && writeback_valid && !open_first;
  assign second_flow = open_first ? open_request_flow : writeback_flow;
  assign second_blocked = rx_grant_valid && !continues_now && rx_grant_flow[1:0] == second_flow[1:0];
  assign open_write = open_selected && !second_blocked;
  // in a first cycle the write-back must not meet the candidate's bank, an update of its entry by a grant in
  // c4, or a grant in c2 that found the flow in its entry
  assign writeback_first_free = first_cycle && writeback_valid && !received_c4_written
                                && !(candidate_valid && candidate_flow[1:0] == writeback_flow[1:0])
                                && !(received_c4_valid && !received_c4_write && received_c4_entry == writeback_entry)
                                && !(received_c2_valid && query_match && query_entry == writeback_entry);
  assign writeback_write = (writeback_selected && !second_blocked) || writeback_first_free;

  // every guard slot restarts both counts at its end, after a starved open had its priority in it
  assign guard_cleared = guard_slot && !first_cycle;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      open_request_done <= 1'b0;
      open_turn <= 1'b0;
      open_wait <= '0;
      writeback_wait <= '0;
      send_guard <= 1'b0;
    end else begin
      open_request_done <= open_write;
      if (!first_cycle && open_ready && writeback_valid) begin
        open_turn <= !open_first;
      end
      if (!open_pending || open_write || guard_cleared) begin
        open_wait <= '0;
      end else if (!first_cycle && !open_starved) begin
        open_wait <= open_wait + 5'd1;
      end
      if (!writeback_valid || writeback_write || guard_cleared) begin
        writeback_wait <= '0;
      end else if (!first_cycle && !writeback_starved) begin
        writeback_wait <= writeback_wait + 5'd1;
      end
      send_guard <= first_cycle && !guard_slot && ((open_pending && open_starved) || (writeback_valid && writeback_starved));
    end
  end

  // memory schedule: one read and at most one write a cycle, in different banks
  logic        read_valid;
  logic [9:0]  read_flow;
  logic [1:0]  read_bank;
  logic [63:0] bank_read_data [4];
  logic        write_valid;
  logic [9:0]  write_flow;
  logic [55:0] write_word;
  logic        written;
  logic        written_set_ready;

  assign read_valid = first_cycle ? pick : rx_grant_valid && !continues_now;
  assign read_flow = first_cycle ? candidate_flow : rx_grant_flow;

  // grant writes come only in first cycles, so their flag selects without the slot phase; a grant whose run
  // goes on keeps the write's flow for its ready bit and writes nothing
  always_comb begin
    write_valid = received_c4_to_memory || open_selected || writeback_selected || writeback_first_free;
    write_flow = open_selected ? open_request_flow : writeback_flow;
    write_word = open_selected ? {open_request_total_bytes, 16'd0, open_request_allowance} : writeback_word;
    if (received_c4_written) begin
      write_flow = received_c4_flow;
      write_word = received_c4_word;
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic bank_read;
    logic bank_write;

    assign bank_read = read_valid && read_flow[1:0] == 2'(b);
    assign bank_write = write_valid && write_flow[1:0] == 2'(b) && !bank_read;

    tgen_sram_256x64 u_grant (
      .clk        (clk),
      .enable     (bank_read || bank_write),
      .write      (bank_write),
      .address    (bank_read ? read_flow[9:2] : write_flow[9:2]),
      .write_data ({8'd0, write_word}),
      .read_data  (bank_read_data[b])
    );
  end

  always_ff @(posedge clk) begin
    read_bank <= read_flow[1:0];
  end

  assign read_word = bank_read_data[read_bank][55:0];

  // completions clear ready in second cycles, where no pick clears it
  logic       done_held_valid;
  logic [9:0] done_held_flow;
  logic       done_apply_valid;
  logic [9:0] done_apply_flow;
  logic       clear_valid;
  logic [9:0] clear_flow;

  assign done_apply_valid = !first_cycle && (done_held_valid || done_valid);
  assign done_apply_flow = done_held_valid ? done_held_flow : done_flow;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      done_held_valid <= 1'b0;
    end else if (first_cycle) begin
      if (done_valid) begin
        done_held_valid <= 1'b1;
      end
    end else begin
      done_held_valid <= done_held_valid && done_valid;
    end
    if (done_valid && (first_cycle || done_held_valid)) begin
      done_held_flow <= done_flow;
    end
  end

  assign clear_valid = first_cycle ? pick : done_apply_valid;
  assign clear_flow = first_cycle ? candidate_flow : done_apply_flow;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      cleared_valid <= 1'b0;
    end else begin
      cleared_valid <= done_apply_valid;
    end
    cleared_flow <= done_apply_flow;
  end

  // ready is set one cycle after the write; a clear in the write's own cycle cancels it
  logic       set_valid;
  logic [9:0] set_flow;

  assign written = received_c4_written || open_write || writeback_write;

  always_comb begin
    written_set_ready = open_selected ? open_request_allowance != 16'd0 : writeback_set_ready;
    if (received_c4_written) begin
      written_set_ready = !received_c4_carry && received_c4_word[15:0] > received_c4_word[31:16];
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      set_valid <= 1'b0;
    end else begin
      set_valid <= written && written_set_ready && !(clear_valid && clear_flow == write_flow);
    end
    set_flow <= write_flow;
  end

  // ready vector and pacer
  tgen_send_ready u_ready (
    .clk         (clk),
    .core_reset  (core_reset),
    .scan_en     (scan_en),
    .set_valid   (set_valid),
    .set_flow    (set_flow),
    .clear_valid (clear_valid),
    .clear_flow  (clear_flow),
    .group_any   (group_any),
    .row_group   (row_group),
    .row         (row)
  );

  // only a received grant that goes to the macro in c4 takes the bank from a pick
  assign received_c3_to_memory = received_c3_valid && !continues_now
                                 && (!received_c3_matched || (writeback_valid && writeback_entry == received_c3_entry));

  tgen_pacer_picker u_picker (
    .clk                (clk),
    .core_reset         (core_reset),
    .group_any          (group_any),
    .row_group          (row_group),
    .row                (row),
    .pick               (pick),
    .done_clear_valid   (done_apply_valid),
    .done_clear_flow    (done_apply_flow),
    .exclude_flow_valid (rx_grant_valid),
    .exclude_flow       (rx_grant_flow),
    .exclude_bank_valid (received_c3_to_memory),
    .exclude_bank       (received_c3_flow[1:0]),
    .candidate_valid    (candidate_valid),
    .candidate_flow     (candidate_flow),
    .candidate_blocked  (candidate_blocked),
    .ready_waiting      (ready_waiting)
  );

  tgen_pacer u_pacer (
    .clk                   (clk),
    .core_reset            (core_reset),
    .scan_en               (scan_en),
    .slot_first            (first_cycle),
    .candidate_valid       (candidate_valid),
    .candidate_flow        (candidate_flow),
    .candidate_blocked     (candidate_blocked),
    .ready_waiting         (ready_waiting),
    .pick                  (pick),
    .load_word             (read_word),
    .query_flow            (received_c2_flow),
    .query_match           (query_match),
    .query_entry           (query_entry),
    .query_word            (query_word),
    .update_valid          (received_c4_valid && !received_c4_write),
    .update_entry          (received_c4_entry),
    .update_granted        (received_c4_word[15:0]),
    .writeback_valid       (writeback_valid),
    .writeback_entry       (writeback_entry),
    .writeback_flow        (writeback_flow),
    .writeback_word        (writeback_word),
    .writeback_set_ready   (writeback_set_ready),
    .writeback_write       (writeback_write),
    .open_flow             (open_request_flow),
    .holds_open_flow       (holds_open_flow),
    .done_valid            (done_valid),
    .done_flow             (done_flow),
    .cleared_valid         (cleared_valid),
    .cleared_flow          (cleared_flow),
    .data_valid            (data_valid),
    .data_flow             (data_flow),
    .data_number           (data_number),
    .data_length           (data_length),
    .data_total            (data_total),
    .data_take             (data_take)
  );

  tgen_tx_port u_tx_port (
    .clk          (clk),
    .core_reset   (core_reset),
    .grant_valid  (grant_valid),
    .grant_flow   (grant_flow),
    .grant_offset (grant_offset),
    .grant_take   (grant_take),
    .data_valid   (data_valid),
    .data_flow    (data_flow),
    .data_number  (data_number),
    .data_length  (data_length),
    .data_total   (data_total),
    .data_take    (data_take),
    .pe_tx_data   (pe_tx_data),
    .pe_tx_valid     (pe_tx_valid),
    .pe_tx_ready     (pe_tx_ready),
    .done_valid      (done_valid),
    .done_flow       (done_flow),
    .cfg_reuse_delay (cfg_reuse_delay),
    .reuse_hold      (reuse_hold)
  );

endmodule
