module tgen #(
  parameter int ACTIVE_ENTRIES = 44
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [63:0] pe_rx_data,
  input  logic        pe_rx_valid,
  output logic        pe_rx_ready,
  output logic [79:0] pe_tx_data,
  output logic        pe_tx_valid,
  input  logic        pe_tx_ready,
  input  logic [63:0] trace_open_data,
  input  logic        trace_open_valid,
  output logic        trace_open_ready,
  output logic [63:0] trace_done_data,
  output logic        trace_done_valid,
  input  logic        trace_done_ready,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_valid,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  logic        core_reset;
  logic        ring_reset;
  logic        ring_sees_core_reset;

  logic        slot_first;
  logic [31:0] now;

  logic        ring_request;
  logic        ring_write;
  logic [7:0]  ring_address;
  logic [31:0] ring_write_data;
  logic        ring_acknowledge;
  logic [31:0] ring_read_data;
  logic [1:0]  ring_status;

  logic        cfg_enable;
  logic [3:0]  cfg_overcommit;
  logic [7:0]  cfg_grant_window;
  logic [7:0]  cfg_prefix;
  logic [31:0] cfg_reuse_delay;

  logic        ev_rx_dropped;
  logic        ev_rx_duplicate;
  logic        ev_grant_dropped;
  logic        ev_open_dropped;
  logic        ev_flow_completed;
  logic [10:0] open_flow_count;
  logic        init_busy;

  logic        rx_grant_valid;
  logic [9:0]  rx_grant_flow;
  logic [15:0] rx_grant_offset;
  logic        rx_grant_open;
  logic        open_request_valid;
  logic [9:0]  open_request_flow;
  logic [15:0] open_request_allowance;
  logic [23:0] open_request_total_bytes;
  logic        open_request_done;
  logic        done_valid;
  logic [9:0]  done_flow;
  logic        send_guard;
  logic        guard_slot;
  logic        reuse_hold;

  logic        as_op_valid;
  logic        as_op_remove;
  logic        as_op_idle;
  logic        idle_valid;
  logic [9:0]  idle_flow;
  logic [31:0] cfg_idle_timeout;
  logic [9:0]  as_op_flow;
  logic [15:0] as_op_key;
  logic [15:0] as_op_offset;
  logic        as_wait_valid;
  logic [9:0]  as_wait_flow;
  logic        as_full;
  logic [6:0]  as_count;

  logic        grant_valid;
  logic [9:0]  grant_flow;
  logic [15:0] grant_offset;
  logic        grant_take;

  // active set head entries
  logic [7:0]        head_valid;
  logic [7:0]        head_pending;
  logic [7:0][9:0]   head_flow;
  logic [7:0][15:0]  head_offset;
  logic [7:0]        head_clear;
  logic [7:0]        head_window;

  // scan chains are stitched after synthesis
  assign scan_out = '0;

  // resets
  tgen_reset_sync u_core_reset_sync (
    .clk         (clk),
    .raw_reset_n (rst_n),
    .reset       (core_reset)
  );

  tgen_reset_sync u_ring_reset_sync (
    .clk         (ring_clk),
    .raw_reset_n (ring_rst_n),
    .reset       (ring_reset)
  );

  tgen_reset_sync u_core_reset_ring_sync (
    .clk         (ring_clk),
    .raw_reset_n (rst_n),
    .reset       (ring_sees_core_reset)
  );

  // timebase
  tgen_timebase u_timebase (
    .clk        (clk),
    .core_reset (core_reset),
    .slot_first (slot_first),
    .now        (now)
  );

  // register ring
  tgen_ring_node u_ring_node (
    .ring_clk             (ring_clk),
    .ring_reset           (ring_reset),
    .ring_sees_core_reset (ring_sees_core_reset),
    .scan_en              (scan_en),
    .ring_in_data         (ring_in_data),
    .ring_in_valid        (ring_in_valid),
    .ring_out_data        (ring_out_data),
    .ring_out_valid       (ring_out_valid),
    .ring_request         (ring_request),
    .ring_write           (ring_write),
    .ring_address         (ring_address),
    .ring_write_data      (ring_write_data),
    .ring_acknowledge     (ring_acknowledge),
    .ring_read_data       (ring_read_data),
    .ring_status          (ring_status)
  );

  tgen_config u_config (
    .clk               (clk),
    .core_reset        (core_reset),
    .scan_en           (scan_en),
    .ring_request      (ring_request),
    .ring_write        (ring_write),
    .ring_address      (ring_address),
    .ring_write_data   (ring_write_data),
    .ring_acknowledge  (ring_acknowledge),
    .ring_read_data    (ring_read_data),
    .ring_status       (ring_status),
    .cfg_enable        (cfg_enable),
    .cfg_overcommit    (cfg_overcommit),
    .cfg_grant_window  (cfg_grant_window),
    .cfg_prefix        (cfg_prefix),
    .cfg_reuse_delay   (cfg_reuse_delay),
    .cfg_idle_timeout  (cfg_idle_timeout),
    .now               (now),
    .ev_rx_dropped     (ev_rx_dropped),
    .ev_rx_duplicate   (ev_rx_duplicate),
    .ev_grant_dropped  (ev_grant_dropped),
    .ev_open_dropped   (ev_open_dropped),
    .ev_flow_completed (ev_flow_completed),
    .open_flow_count   (open_flow_count),
    .active_count      (as_count),
    .init_busy         (init_busy)
  );

  // receive side
  tgen_receive_side #(
    .ACTIVE_ENTRIES (ACTIVE_ENTRIES)
  ) u_receive (
    .clk                      (clk),
    .core_reset               (core_reset),
    .scan_en                  (scan_en),
    .slot_first               (slot_first),
    .now                      (now),
    .cfg_enable               (cfg_enable),
    .cfg_grant_window         (cfg_grant_window),
    .cfg_prefix               (cfg_prefix),
    .cfg_reuse_delay          (cfg_reuse_delay),
    .reuse_hold               (reuse_hold),
    .pe_rx_data               (pe_rx_data),
    .pe_rx_valid              (pe_rx_valid),
    .pe_rx_ready              (pe_rx_ready),
    .trace_open_data          (trace_open_data),
    .trace_open_valid         (trace_open_valid),
    .trace_open_ready         (trace_open_ready),
    .trace_done_data          (trace_done_data),
    .trace_done_valid         (trace_done_valid),
    .trace_done_ready         (trace_done_ready),
    .rx_grant_valid           (rx_grant_valid),
    .rx_grant_flow            (rx_grant_flow),
    .rx_grant_offset          (rx_grant_offset),
    .rx_grant_open            (rx_grant_open),
    .open_request_valid       (open_request_valid),
    .open_request_flow        (open_request_flow),
    .open_request_allowance   (open_request_allowance),
    .open_request_total_bytes (open_request_total_bytes),
    .open_request_done        (open_request_done),
    .done_valid               (done_valid),
    .done_flow                (done_flow),
    .send_guard               (send_guard),
    .guard_slot               (guard_slot),
    .as_op_valid              (as_op_valid),
    .as_op_remove             (as_op_remove),
    .as_op_idle               (as_op_idle),
    .as_op_flow               (as_op_flow),
    .as_op_key                (as_op_key),
    .as_op_offset             (as_op_offset),
    .idle_valid               (idle_valid),
    .idle_flow                (idle_flow),
    .as_wait_valid            (as_wait_valid),
    .as_wait_flow             (as_wait_flow),
    .as_full                  (as_full),
    .ev_rx_dropped            (ev_rx_dropped),
    .ev_rx_duplicate          (ev_rx_duplicate),
    .ev_grant_dropped         (ev_grant_dropped),
    .ev_open_dropped          (ev_open_dropped),
    .ev_flow_completed        (ev_flow_completed),
    .open_flow_count          (open_flow_count),
    .init_busy                (init_busy)
  );

  // active set and grant issue
  tgen_active_set #(
    .ACTIVE_ENTRIES (ACTIVE_ENTRIES)
  ) u_active_set (
    .clk           (clk),
    .core_reset    (core_reset),
    .scan_en       (scan_en),
    .as_op_valid   (as_op_valid),
    .as_op_remove  (as_op_remove),
    .as_op_idle    (as_op_idle),
    .as_op_flow    (as_op_flow),
    .as_op_key     (as_op_key),
    .as_op_offset  (as_op_offset),
    .as_wait_valid (as_wait_valid),
    .as_wait_flow  (as_wait_flow),
    .as_full       (as_full),
    .as_count      (as_count),
    .head_valid    (head_valid),
    .head_pending  (head_pending),
    .head_flow     (head_flow),
    .head_offset   (head_offset),
    .head_clear       (head_clear),
    .head_window      (head_window),
    .cfg_idle_timeout (cfg_idle_timeout),
    .idle_valid       (idle_valid),
    .idle_flow        (idle_flow)
  );

  tgen_grant_issue #(
    .ACTIVE_ENTRIES (ACTIVE_ENTRIES)
  ) u_grant_issue (
    .clk            (clk),
    .core_reset     (core_reset),
    .scan_en        (scan_en),
    .cfg_overcommit (cfg_overcommit),
    .head_valid     (head_valid),
    .head_pending   (head_pending),
    .head_flow      (head_flow),
    .head_offset    (head_offset),
    .head_clear     (head_clear),
    .head_window    (head_window),
    .grant_valid    (grant_valid),
    .grant_flow     (grant_flow),
    .grant_offset   (grant_offset),
    .grant_take     (grant_take),
    .done_valid     (done_valid),
    .done_flow      (done_flow)
  );

  // send side
  tgen_send_side u_send (
    .clk                      (clk),
    .core_reset               (core_reset),
    .scan_en                  (scan_en),
    .slot_first               (slot_first),
    .rx_grant_valid           (rx_grant_valid),
    .rx_grant_flow            (rx_grant_flow),
    .rx_grant_offset          (rx_grant_offset),
    .rx_grant_open            (rx_grant_open),
    .open_request_valid       (open_request_valid),
    .open_request_flow        (open_request_flow),
    .open_request_allowance   (open_request_allowance),
    .open_request_total_bytes (open_request_total_bytes),
    .open_request_done        (open_request_done),
    .done_valid               (done_valid),
    .done_flow                (done_flow),
    .send_guard               (send_guard),
    .guard_slot               (guard_slot),
    .grant_valid              (grant_valid),
    .grant_flow               (grant_flow),
    .grant_offset             (grant_offset),
    .grant_take               (grant_take),
    .pe_tx_data               (pe_tx_data),
    .pe_tx_valid              (pe_tx_valid),
    .pe_tx_ready              (pe_tx_ready),
    .cfg_reuse_delay          (cfg_reuse_delay),
    .reuse_hold               (reuse_hold)
  );

endmodule
