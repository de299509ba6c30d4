module tgen_receive_side
  import tgen_pkg::*;
#(
  // verilator lint_off UNUSEDPARAM
  parameter int ACTIVE_ENTRIES = 64
  // verilator lint_on UNUSEDPARAM
) (
  input  logic                  clk,
  input  logic                  core_reset,
  input  logic                  scan_en,
  input  logic                  slot_first,
  input  logic [TIME_BITS-1:0]  now,
  input  logic                  cfg_enable,
  input  logic [7:0]            cfg_grant_window,
  input  logic [7:0]            cfg_prefix,
  input  logic [31:0]           cfg_reuse_delay,
  input  logic                  reuse_hold,
  input  logic [63:0]           pe_rx_data,
  input  logic                  pe_rx_valid,
  output logic                  pe_rx_ready,
  input  logic [63:0]           trace_open_data,
  input  logic                  trace_open_valid,
  output logic                  trace_open_ready,
  output logic [63:0]           trace_done_data,
  output logic                  trace_done_valid,
  input  logic                  trace_done_ready,
  output logic                  rx_grant_valid,
  output logic [9:0]            rx_grant_flow,
  output logic [15:0]           rx_grant_offset,
  output logic                  rx_grant_open,
  output logic                  open_request_valid,
  output logic [9:0]            open_request_flow,
  output logic [15:0]           open_request_allowance,
  output logic [23:0]           open_request_total_bytes,
  input  logic                  open_request_done,
  output logic                  done_valid,
  output logic [9:0]            done_flow,
  input  logic                  send_guard,
  output logic                  guard_slot,
  output logic                  as_op_valid,
  output logic                  as_op_remove,
  output logic                  as_op_idle,
  output logic [9:0]            as_op_flow,
  output logic [15:0]           as_op_key,
  output logic [15:0]           as_op_offset,
  input  logic                  as_wait_valid,
  input  logic [9:0]            as_wait_flow,
  input  logic                  as_full,
  input  logic                  idle_valid,
  input  logic [9:0]            idle_flow,
  output logic                  ev_rx_dropped,
  output logic                  ev_rx_duplicate,
  output logic                  ev_grant_dropped,
  output logic                  ev_open_dropped,
  output logic                  ev_flow_completed,
  output logic [10:0]           open_flow_count,
  output logic                  init_busy
);

  localparam int RECORD_BITS = TIME_BITS + COUNT_BITS + FLOW_BITS;

  logic [FLOWS-1:0]                 open_flags;
  logic [FLOWS-1:0]                 waiting_flags;

  logic [BANKS-1:0][63:0]           size_read_data;
  logic [BANKS-1:0][WINDOW-1:0]     window_read_data;
  logic [BANKS-1:0][TIME_BITS-1:0]  start_read_data;

  // pe_rx port
  logic                   guard_taken;
  logic                   guard_clear;
  logic                   completion_room;
  logic                   open_starving;
  logic                   refill_starving;
  logic                   rx_data_valid;
  logic [FLOW_BITS-1:0]   rx_flow;
  logic [COUNT_BITS-1:0]  rx_value;
  logic [TIME_BITS-1:0]   rx_transfer_time;

  tgen_rx_port u_port (
    .clk             (clk),
    .core_reset      (core_reset),
    .scan_en         (scan_en),
    .slot_first      (slot_first),
    .now             (now),
    .pe_rx_data      (pe_rx_data),
    .pe_rx_valid     (pe_rx_valid),
    .pe_rx_ready     (pe_rx_ready),
    .send_guard      (send_guard),
    .completion_room (completion_room),
    .open_starving   (open_starving),
    .refill_starving (refill_starving),
    .guard_taken     (guard_taken),
    .guard_slot      (guard_slot),
    .grant_valid     (rx_grant_valid),
    .data_valid      (rx_data_valid),
    .flow            (rx_flow),
    .value           (rx_value),
    .transfer_time   (rx_transfer_time)
  );

  assign rx_grant_flow = rx_flow;
  assign rx_grant_offset = rx_value;

  // a guard slot asked by either side restarts the open and refill counts
  assign guard_clear = guard_taken | guard_slot;

  // open lookup, shared: descriptors in slot_first = 0 cycles, opens in slot_first = 1 cycles
  logic [FLOW_BITS-1:0]  open_flow;
  logic [FLOW_BITS-1:0]  lookup_flow;
  logic                  flow_open;

  assign lookup_flow = slot_first ? open_flow : rx_flow;
  assign flow_open = open_flags[lookup_flow];

  always_ff @(posedge clk) begin
    if (core_reset) begin
      rx_grant_open <= 1'b0;
      ev_grant_dropped <= 1'b0;
    end else begin
      rx_grant_open <= rx_grant_valid & flow_open;
      ev_grant_dropped <= rx_grant_valid & !flow_open;
    end
  end

  // receiver update pipeline
  logic                   read_valid;
  logic                   write_valid;
  logic                   write_complete;
  logic [FLOW_BITS-1:0]   write_flow;
  logic [63:0]            rx_size_write_data;
  logic [WINDOW-1:0]      rx_window_write_data;
  logic [TIME_BITS-1:0]   rx_start_write_data;
  logic                   rx_op_valid;
  logic                   rx_op_remove;
  logic [FLOW_BITS-1:0]   rx_op_flow;
  logic [COUNT_BITS-1:0]  rx_op_key;
  logic [COUNT_BITS-1:0]  rx_op_offset;
  logic [RECORD_BITS-1:0] done_record;
  logic [FLOW_BITS-1:0]   query_flow;
  logic                   query_busy;

  tgen_rx_pipeline u_pipeline (
    .clk               (clk),
    .core_reset        (core_reset),
    .cfg_grant_window  (cfg_grant_window),
    .cfg_prefix        (cfg_prefix),
    .data_valid        (rx_data_valid),
    .flow              (rx_flow),
    .packet            (rx_value),
    .transfer_time     (rx_transfer_time),
    .flow_open         (flow_open),
    .read_valid        (read_valid),
    .size_read_data    (size_read_data),
    .window_read_data  (window_read_data),
    .start_read_data   (start_read_data),
    .write_valid       (write_valid),
    .write_complete    (write_complete),
    .write_flow        (write_flow),
    .size_write_data   (rx_size_write_data),
    .window_write_data (rx_window_write_data),
    .start_write_data  (rx_start_write_data),
    .op_valid          (rx_op_valid),
    .op_remove         (rx_op_remove),
    .op_flow           (rx_op_flow),
    .op_key            (rx_op_key),
    .op_offset         (rx_op_offset),
    .done_valid        (done_valid),
    .done_flow         (done_flow),
    .done_record       (done_record),
    .rx_dropped        (ev_rx_dropped),
    .rx_duplicate      (ev_rx_duplicate),
    .query_flow        (query_flow),
    .query_busy        (query_busy)
  );

  assign ev_flow_completed = done_valid;

  // completion queue and trace_done port
  tgen_completion_queue u_completion (
    .clk              (clk),
    .core_reset       (core_reset),
    .scan_en          (scan_en),
    .push_valid       (done_valid),
    .push_record      (done_record),
    .room             (completion_room),
    .trace_done_data  (trace_done_data),
    .trace_done_valid (trace_done_valid),
    .trace_done_ready (trace_done_ready)
  );

  // opens and start-time initialization
  logic                   open_read_request;
  logic                   open_read_grant;
  logic                   open_write_request;
  logic                   open_write_grant;
  logic [63:0]            open_size_write_data;
  logic [TIME_BITS-1:0]   open_start_write_data;
  logic                   set_open;
  logic                   open_place_valid;
  logic [COUNT_BITS-1:0]  open_place_key;
  logic [COUNT_BITS-1:0]  open_place_offset;
  logic                   open_place_busy;
  logic                   count_open;
  logic [WORD_BITS-1:0]   init_address;

  tgen_open_control u_open (
    .clk                      (clk),
    .core_reset               (core_reset),
    .scan_en                  (scan_en),
    .slot_first               (slot_first),
    .now                      (now),
    .cfg_enable               (cfg_enable),
    .cfg_prefix               (cfg_prefix),
    .cfg_grant_window         (cfg_grant_window),
    .cfg_reuse_delay          (cfg_reuse_delay),
    .reuse_hold               (reuse_hold),
    .trace_open_data          (trace_open_data),
    .trace_open_valid         (trace_open_valid),
    .trace_open_ready         (trace_open_ready),
    .flow                     (open_flow),
    .flow_open                (flow_open),
    .read_request             (open_read_request),
    .read_grant               (open_read_grant),
    .start_read_data          (start_read_data),
    .write_request            (open_write_request),
    .write_grant              (open_write_grant),
    .size_write_data          (open_size_write_data),
    .start_write_data         (open_start_write_data),
    .open_request_valid       (open_request_valid),
    .open_request_allowance   (open_request_allowance),
    .open_request_total_bytes (open_request_total_bytes),
    .open_request_done        (open_request_done),
    .set_open                 (set_open),
    .place_valid              (open_place_valid),
    .place_key                (open_place_key),
    .place_offset             (open_place_offset),
    .place_busy               (open_place_busy),
    .count_open               (count_open),
    .open_dropped             (ev_open_dropped),
    .init_busy                (init_busy),
    .init_address             (init_address),
    .starving                 (open_starving),
    .guard_taken              (guard_clear)
  );

  assign open_request_flow = open_flow;

  // refill
  logic                   refill_read_request;
  logic [FLOW_BITS-1:0]   refill_flow;
  logic                   refill_read_grant;
  logic                   refill_op_valid;
  logic [FLOW_BITS-1:0]   refill_op_flow;
  logic [COUNT_BITS-1:0]  refill_op_key;
  logic [COUNT_BITS-1:0]  refill_op_offset;

  tgen_refill u_refill (
    .clk              (clk),
    .core_reset       (core_reset),
    .slot_first       (slot_first),
    .waiting          (waiting_flags),
    .as_full          (as_full),
    .clear_valid      (as_op_valid),
    .clear_flow       (as_op_flow),
    .cfg_grant_window (cfg_grant_window),
    .query_flow       (query_flow),
    .query_busy       (query_busy),
    .read_request     (refill_read_request),
    .read_flow        (refill_flow),
    .read_grant       (refill_read_grant),
    .size_read_data   (size_read_data),
    .op_valid         (refill_op_valid),
    .op_flow          (refill_op_flow),
    .op_key           (refill_op_key),
    .op_offset        (refill_op_offset),
    .starving         (refill_starving),
    .guard_taken      (guard_clear)
  );

  // active-set operation: receiver in c5 (slot_first = 0), and in slot_first = 1 cycles a refill, else an
  // open's placement, else an idle removal
  logic idle_take;

  assign open_place_busy = refill_op_valid;
  assign idle_take = idle_valid & !slot_first & !refill_op_valid & !open_place_valid;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      as_op_valid <= 1'b0;
    end else begin
      as_op_valid <= rx_op_valid | refill_op_valid | open_place_valid | idle_take;
    end
  end

  always_ff @(posedge clk) begin
    as_op_remove <= slot_first ? rx_op_remove : idle_take;
    as_op_idle <= idle_take;
    as_op_flow <= slot_first ? rx_op_flow
                : refill_op_valid ? refill_op_flow
                : open_place_valid ? open_flow
                : idle_flow;
    as_op_key <= slot_first ? rx_op_key
               : refill_op_valid ? refill_op_key
               : open_place_key;
    as_op_offset <= slot_first ? rx_op_offset
                  : refill_op_valid ? refill_op_offset
                  : open_place_offset;
  end

  // completions clear open bits in slot_first = 1 cycles, opens set them in slot_first = 0 cycles
  tgen_flow_vector u_open_vector (
    .clk         (clk),
    .core_reset  (core_reset),
    .scan_en     (scan_en),
    .write_valid (set_open | (write_valid & write_complete)),
    .write_flow  (slot_first ? write_flow : open_flow),
    .write_value (!slot_first),
    .flags       (open_flags)
  );

  // an operation presented clears waiting, as_wait sets it
  tgen_flow_vector_two_port u_waiting_vector (
    .clk         (clk),
    .core_reset  (core_reset),
    .scan_en     (scan_en),
    .set_valid   (as_wait_valid),
    .set_flow    (as_wait_flow),
    .clear_valid (as_op_valid),
    .clear_flow  (as_op_flow),
    .flags       (waiting_flags)
  );

  // open flows, counted from the open's drop check
  always_ff @(posedge clk) begin
    if (core_reset) begin
      open_flow_count <= '0;
    end else begin
      open_flow_count <= open_flow_count + 11'(count_open) - 11'(write_valid & write_complete);
    end
  end

  // bank-cycles the receiver holds: its read in c1 and its write-back in c4
  logic [BANKS-1:0] rx_slot_bank;
  logic [BANKS-1:0] rx_write_bank;
  logic [BANKS-1:0] bank_busy;

  always_comb begin
    rx_slot_bank = '0;
    rx_write_bank = '0;
    rx_slot_bank[rx_flow[1:0]] = rx_data_valid;
    rx_write_bank[write_flow[1:0]] = write_valid;
  end

  assign bank_busy = rx_slot_bank | rx_write_bank;
  assign open_read_grant = open_read_request & !bank_busy[open_flow[1:0]];
  assign open_write_grant = open_write_request & !bank_busy[open_flow[1:0]] & !write_valid;
  assign refill_read_grant = refill_read_request & !bank_busy[refill_flow[1:0]]
                           & !(open_write_grant & (open_flow[1:0] == refill_flow[1:0]));

  // write data shared by the banks: an open writes only in a cycle without a receiver write-back
  logic [63:0]          size_write_data;
  logic [WINDOW-1:0]    window_write_data;
  logic [TIME_BITS-1:0] start_write_data;

  assign size_write_data = write_valid ? rx_size_write_data : open_size_write_data;
  assign window_write_data = rx_window_write_data & {WINDOW{write_valid}};
  assign start_write_data = init_busy ? '0
                          : write_valid ? rx_start_write_data
                          : open_start_write_data;

  // memories
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic                  rx_slot_here;
    logic                  rx_read_here;
    logic                  rx_write_here;
    logic                  rx_start_here;
    logic                  open_read_here;
    logic                  open_write_here;
    logic                  refill_here;
    logic [WORD_BITS-1:0]  rx_read_address;
    logic [WORD_BITS-1:0]  rx_write_address;
    logic [WORD_BITS-1:0]  open_address;
    logic [WORD_BITS-1:0]  refill_address;

    logic                  size_enable;
    logic                  size_write;
    logic [WORD_BITS-1:0]  size_address;
    logic                  window_enable;
    logic                  window_write;
    logic [WORD_BITS-1:0]  window_address;
    logic                  start_enable;
    logic                  start_write;
    logic [WORD_BITS-1:0]  start_address;

    assign rx_slot_here = rx_slot_bank[b];
    assign rx_read_here = rx_slot_bank[b] & read_valid;
    assign rx_write_here = rx_write_bank[b];
    assign rx_start_here = rx_write_bank[b] & write_complete;
    assign open_read_here = open_read_grant & (open_flow[1:0] == 2'(b));
    assign open_write_here = open_write_grant & (open_flow[1:0] == 2'(b));
    assign refill_here = refill_read_grant & (refill_flow[1:0] == 2'(b));
    assign rx_read_address = rx_flow[FLOW_BITS-1:2];
    assign rx_write_address = write_flow[FLOW_BITS-1:2];
    assign open_address = open_flow[FLOW_BITS-1:2];
    assign refill_address = refill_flow[FLOW_BITS-1:2];

    // flow size
    assign size_enable = !core_reset & (rx_read_here | rx_write_here | open_write_here | refill_here);
    assign size_write = rx_write_here | open_write_here;
    assign size_address = rx_slot_here ? rx_read_address
                        : rx_write_here ? rx_write_address
                        : open_write_here ? open_address
                        : refill_address;

    tgen_sram_256x64 u_size (
      .clk        (clk),
      .enable     (size_enable),
      .write      (size_write),
      .address    (size_address),
      .write_data (size_write_data),
      .read_data  (size_read_data[b])
    );

    // receive window
    assign window_enable = !core_reset & (rx_read_here | rx_write_here | open_write_here);
    assign window_write = rx_write_here | open_write_here;
    assign window_address = rx_slot_here ? rx_read_address
                          : rx_write_here ? rx_write_address
                          : open_address;

    tgen_sram_256x128 u_window (
      .clk        (clk),
      .enable     (window_enable),
      .write      (window_write),
      .address    (window_address),
      .write_data (window_write_data),
      .read_data  (window_read_data[b])
    );

    // start time; no flow is open during the initialization, so it has the macros to itself
    assign start_enable = !core_reset & (init_busy | rx_read_here | rx_start_here | open_read_here | open_write_here);
    assign start_write = init_busy | rx_start_here | open_write_here;
    assign start_address = init_busy ? init_address
                         : rx_slot_here ? rx_read_address
                         : rx_write_here ? rx_write_address
                         : open_address;

    tgen_sram_256x32 u_start (
      .clk        (clk),
      .enable     (start_enable),
      .write      (start_write),
      .address    (start_address),
      .write_data (start_write_data),
      .read_data  (start_read_data[b])
    );
  end

endmodule
