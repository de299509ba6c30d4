`timescale 1ns/1ps

module tgen_tb;

  localparam int FLOWS = 1024;
  localparam int NET_SLOTS = 4096;
  localparam int MAX_BYTES = 16776960;
  localparam int CLOSED = 0;
  localparam int OPENING = 1;
  localparam int OPEN = 2;
  localparam int OK = 0;
  localparam int CORE_RESET = 2;
  localparam int CONTROL = 'h00;
  localparam int OVERCOMMIT = 'h01;
  localparam int GRANT_WINDOW = 'h02;
  localparam int PREFIX = 'h03;
  localparam int REUSE_DELAY = 'h04;
  localparam int STATUS = 'h05;
  localparam int TIMESTAMP = 'h06;
  localparam int IDLE_TIMEOUT = 'h07;
  localparam int RX_DROPPED = 'h08;
  localparam int OPENS_DROPPED = 'h0B;
  localparam int FLOWS_COMPLETED = 'h0C;
  localparam real MIN_RESET_NS = 80.0;
  localparam longint NEVER = -(64'sd1 <<< 40);

  string test_name = "";
  int seed = 1;
  real period_ns = 1.176;
  real ring_period_ns = 10.0;
  real ring_phase_ns = 0.0;
  longint limit_ns = 300000;
  int errors = 0;
  longint cycle = 0;

  // clocks and dut inputs
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic [63:0] pe_rx_data = '0;
  logic pe_rx_valid = 1'b0;
  logic pe_tx_ready = 1'b0;
  logic [63:0] trace_open_data = '0;
  logic trace_open_valid = 1'b0;
  logic trace_done_ready = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;

  wire pe_rx_ready;
  wire [79:0] pe_tx_data;
  wire pe_tx_valid;
  wire trace_open_ready;
  wire [63:0] trace_done_data;
  wire trace_done_valid;
  wire [7:0] ring_in_data;
  wire ring_in_valid;
  wire [7:0] ring_out_data;
  wire ring_out_valid;
  wire [7:0] scan_out;

  // ring: the bench is the master, optionally with emulated nodes before and after the block
  logic chain_mode = 1'b0;
  wire [7:0] master_out_data;
  wire master_out_valid;
  wire [7:0] upstream_out_data;
  wire upstream_out_valid;
  wire [7:0] downstream_out_data;
  wire downstream_out_valid;
  wire [7:0] master_in_data;
  wire master_in_valid;

  assign ring_in_data = chain_mode ? upstream_out_data : master_out_data;
  assign ring_in_valid = chain_mode ? upstream_out_valid : master_out_valid;
  assign master_in_data = chain_mode ? downstream_out_data : ring_out_data;
  assign master_in_valid = chain_mode ? downstream_out_valid : ring_out_valid;

  tgen dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .pe_rx_data       (pe_rx_data),
    .pe_rx_valid      (pe_rx_valid),
    .pe_rx_ready      (pe_rx_ready),
    .pe_tx_data       (pe_tx_data),
    .pe_tx_valid      (pe_tx_valid),
    .pe_tx_ready      (pe_tx_ready),
    .trace_open_data  (trace_open_data),
    .trace_open_valid (trace_open_valid),
    .trace_open_ready (trace_open_ready),
    .trace_done_data  (trace_done_data),
    .trace_done_valid (trace_done_valid),
    .trace_done_ready (trace_done_ready),
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_n),
    .ring_in_data     (ring_in_data),
    .ring_in_valid    (ring_in_valid),
    .ring_out_data    (ring_out_data),
    .ring_out_valid   (ring_out_valid),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  tgen_model u_model ();

  tgen_ring_master u_ring (
    .ring_clk  (ring_clk),
    .out_data  (master_out_data),
    .out_valid (master_out_valid),
    .in_data   (master_in_data),
    .in_valid  (master_in_valid)
  );

  tgen_ring_node_model u_upstream (
    .ring_clk      (ring_clk),
    .ring_rst_n    (1'b1),
    .input_on_rise (1'b1),
    .identity      (8'hE1),
    .in_data       (master_out_data),
    .in_valid      (master_out_valid && chain_mode),
    .out_data      (upstream_out_data),
    .out_valid     (upstream_out_valid)
  );

  tgen_ring_node_model u_downstream (
    .ring_clk      (ring_clk),
    .ring_rst_n    (1'b1),
    .input_on_rise (1'b0),
    .identity      (8'hE2),
    .in_data       (ring_out_data),
    .in_valid      (ring_out_valid && chain_mode),
    .out_data      (downstream_out_data),
    .out_valid     (downstream_out_valid)
  );

  tgen_ring_monitor u_monitor (
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .in_data    (ring_in_data),
    .in_valid   (ring_in_valid),
    .out_data   (ring_out_data),
    .out_valid  (ring_out_valid)
  );

  // traffic knobs
  int tx_ready_percent = 100;
  int tx_stall_percent = 0;
  int tx_stall_max = 1;
  int tx_stall_left = 0;
  int done_ready_percent = 100;
  bit done_hold = 0;
  int rx_gap_percent = 0;
  int open_gap_percent = 0;
  int net_min = 8;
  int net_max = 40;
  int reorder_percent = 0;
  int reorder_max = 300;
  int duplicate_percent = 0;
  int drop_permille = 0;
  int drop_flow_limit = 0;
  int net_align = 0;
  bit net_hold = 0;
  bit backlog = 0;
  bit scramble = 0;
  bit latency_mode = 0;
  bit measuring = 0;
  bit flow_hold [FLOWS];
  bit queued_open [FLOWS];
  bit tx_block = 0;
  int tx_release_count = 0;
  longint tx_loaded_at = 0;

  // data descriptors that the packet engine loses on purpose, by flow and packet number
  int lose_flow [$];
  int lose_packet [$];
  logic [63:0] lost [$];
  bit hold_after_loss = 0;

  // one descriptor followed from its transfer on pe_tx to its return on pe_rx
  logic [79:0] watch_tx = '0;
  longint watch_tx_at = 0;
  longint watch_rx_at = 0;
  longint rx_at [FLOWS];

  // pacer fairness: data packets of other members sent since each member's last packet
  bit fair_member [FLOWS];
  int fair_list [$];
  int fair_others [FLOWS];
  int fair_limit = 0;
  int fair_worst = 0;

  // packet engine emulation: descriptors wait in buckets by due cycle, then in arrival order
  logic [63:0] net_bucket [NET_SLOTS][$];
  logic [63:0] net_ready [$];
  logic [63:0] inject_queue [$];
  logic [63:0] open_queue [$];
  int net_count = 0;

  // port state
  bit armed = 0;
  int core_low = 0;
  int core_high = 1000;
  longint release_cycle = 0;
  bit rx_presenting = 0;
  bit rx_from_net = 0;
  bit open_presenting = 0;
  bit tx_previous_valid = 0;
  logic [79:0] tx_previous_data = '0;
  bit tx_previous_transfer = 0;
  bit done_previous_valid = 0;
  logic [63:0] done_previous_data = '0;
  bit done_previous_transfer = 0;
  bit rx_ready_previous = 0;
  int rx_ready_parity = -1;
  bit outputs_tracked = 0;

  // guard slots, where pe_rx_ready is low while the completion queue surely has room
  localparam int GUARD_SPACING = 17;
  localparam int QUEUE_ROOM = 4;
  int queue_bound = 0;
  longint guard_cycles [$];
  longint guard_last = NEVER;
  int guard_closest = 0;

  // statistics
  longint rx_transfers = 0;
  longint tx_transfers = 0;
  longint tx_data_transfers = 0;
  longint open_transfers = 0;
  longint done_transfers = 0;
  longint fillers = 0;
  longint drops = 0;
  longint discarded = 0;
  longint injected = 0;
  longint last_activity = 0;
  longint last_open_transfer = 0;
  longint last_done_transfer = 0;
  longint measure_rx = 0;
  longint measure_tx = 0;
  longint measure_tx_data = 0;
  int lossy_flows = 0;
  int missed_rx_slots = 0;
  int missed_tx_slots = 0;
  int missed_tx_with_work = 0;
  longint missed_rx_first [$];
  longint missed_tx_first [$];
  int latency_max = 0;
  int latency_count = 0;
  int latency_flow [$];
  int latency_offset [$];
  longint latency_time [$];

  function automatic void fail(input string message);
    errors++;
    if (errors <= 30)
      $display("BENCH FAIL cycle %0d: %s", cycle, message);
  endfunction

  function automatic int total_errors();
    return errors + u_model.errors + u_ring.errors + u_monitor.errors;
  endfunction

  task automatic finish_run();
    int total;
    total = total_errors();
    $display("run %s seed %0d: %0d cycles, rx %0d, tx %0d (%0d data), opens %0d, completions %0d, injected %0d, discarded %0d, fillers %0d, drops %0d, ring responses %0d",
             test_name, seed, cycle, rx_transfers, tx_transfers, tx_data_transfers, open_transfers, done_transfers, injected,
             discarded, fillers, drops, u_monitor.responses);
    if (guard_cycles.size() > 1)
      $display("guard slots %0d, the closest two %0d slots apart", guard_cycles.size(), guard_closest);
    else if (guard_cycles.size() == 1)
      $display("guard slots 1");
    if (total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", total);
    $finish;
  endtask

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    int phase_seed;
    phase_seed = 1;
    void'($value$plusargs("seed=%d", phase_seed));
    ring_phase_ns = real'((phase_seed * 7919) % 10000) / 1000.0;
    #(ring_phase_ns);
    forever #(ring_period_ns / 2.0) ring_clk = ~ring_clk;
  end

  always @(posedge clk)
    cycle = cycle + 1;

  // watchdog
  initial begin
    string name;
    name = "workload";
    void'($value$plusargs("test=%s", name));
    if (name == "long_flow" || name == "reset_sweep" || name == "backpressure" || name == "directed"
        || name == "cases")
      limit_ns = 800000;
    else
      limit_ns = 300000;
    void'($value$plusargs("limit_ns=%d", limit_ns));
    #(real'(limit_ns));
    fail($sformatf("watchdog: test %s still running after %0d ns", test_name, limit_ns));
    dump_state();
    finish_run();
  end

  initial begin
    for (int f = 0; f < FLOWS; f++) begin
      flow_hold[f] = 0;
      queued_open[f] = 0;
      fair_member[f] = 0;
      fair_others[f] = 0;
      rx_at[f] = 0;
    end
  end

  function automatic void dump_state();
    int shown = 0;
    $display("state: open flows %0d, network %0d, open queue %0d, expected records %0d, rx presenting %0d, open presenting %0d",
             u_model.open_count(), net_count, open_queue.size(), u_model.expected_done.size(), rx_presenting, open_presenting);
    foreach (u_model.open_list[i]) begin
      if (shown < 12)
        $display("  %s", u_model.describe(u_model.open_list[i]));
      shown++;
    end
  endfunction

  // packet engine emulation

  function automatic void schedule(input longint due, input logic [63:0] descriptor);
    if (net_align > 0)
      due = ((due + net_align - 1) / net_align) * net_align;
    if (due <= cycle + 1)
      due = cycle + 2;
    if (due - cycle >= NET_SLOTS - 2)
      due = cycle + NET_SLOTS - 2;
    net_bucket[int'(due % NET_SLOTS)].push_back(descriptor);
    net_count++;
  endfunction

  function automatic int network_delay();
    int delay;
    delay = net_min + int'($urandom % 32'(net_max - net_min + 1));
    if (reorder_percent > 0 && int'($urandom % 100) < reorder_percent)
      delay += int'($urandom % 32'(reorder_max));
    return delay;
  endfunction

  function automatic void network_send(input longint t, input logic [79:0] tx);
    logic [63:0] rx;
    int f;
    f = int'(tx[9:0]);
    rx = {tx[79], 31'b0, tx[31:0]};
    if (!tx[79]) begin
      int index [$];
      index = lose_flow.find_index(x) with (x == f);
      foreach (index[i])
        if (lose_packet[index[i]] == int'(tx[31:16])) begin
          lose_flow.delete(index[i]);
          lose_packet.delete(index[i]);
          lost.push_back(rx);
          u_model.lossy[f] = 1;
          if (hold_after_loss)
            flow_hold[f] = 1;
          drops++;
          return;
        end
    end
    if (scramble) begin
      rx[60:32] = 29'($urandom);
      rx[15:10] = 6'($urandom);
    end
    if (drop_permille > 0 && int'($urandom % 1000) < drop_permille && u_model.state[f] != CLOSED
        && (u_model.lossy[f] || lossy_flows < drop_flow_limit)) begin
      if (!u_model.lossy[f])
        lossy_flows++;
      u_model.lossy[f] = 1;
      drops++;
      return;
    end
    schedule(t + network_delay(), rx);
    if (duplicate_percent > 0 && int'($urandom % 100) < duplicate_percent)
      schedule(t + network_delay(), rx);
  endfunction

  // injected descriptors carry bit 62 so that foreign data never lands on a packet still to be sent
  function automatic void inject(input longint due, input logic [63:0] descriptor);
    injected++;
    descriptor[62] = 1'b1;
    schedule(due, descriptor);
  endfunction

  // 0: hold, 1: deliver, 2: discard
  function automatic int delivery(input logic [63:0] descriptor);
    int f;
    int now_state;
    int value;
    f = int'(descriptor[9:0]);
    value = int'(descriptor[31:16]);
    if (descriptor[61])
      return 1;
    if (flow_hold[f])
      return 0;
    if (open_presenting && int'(trace_open_data[9:0]) == f)
      return 0;
    now_state = u_model.certainty(f, cycle + 1, descriptor[63]);
    if (now_state == 2 || now_state != u_model.certainty(f, cycle + 200, descriptor[63]))
      return 0;
    if (descriptor[62] && !descriptor[63] && now_state == 1 && value >= u_model.sent[f] && value < u_model.packets[f]
        && value < u_model.base[f] + 128)
      return 2;
    if (descriptor[62] && descriptor[63] && now_state == 1
        && (value < u_model.packets[f] ? value : u_model.packets[f]) > u_model.base[f] + 128)
      return 2;
    return 1;
  endfunction

  function automatic bit make_filler(output logic [63:0] descriptor);
    int count;
    int start;
    descriptor = '0;
    count = u_model.open_list.size();
    if (count > 0) begin
      start = int'($urandom % 32'(count));
      for (int i = 0; i < count; i++) begin
        int f;
        f = u_model.open_list[(start + i) % count];
        if (u_model.state[f] == OPEN && u_model.base[f] > 0 && !flow_hold[f]) begin
          descriptor = {1'b0, 31'b0, 16'(u_model.base[f] - 1), 6'b0, 10'(f)};
          return 1;
        end
      end
    end
    for (int tries = 0; tries < 16; tries++) begin
      int f;
      f = int'($urandom % FLOWS);
      if (u_model.certainty(f, cycle + 1, 1) == 0 && u_model.certainty(f, cycle + 200, 1) == 0 && !queued_open[f]) begin
        descriptor = {1'b0, 31'b0, 16'h0000, 6'b0, 10'(f)};
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic void choose_rx();
    logic [63:0] descriptor;
    int verdict;
    if (inject_queue.size() > 0) begin
      verdict = delivery(inject_queue[0]);
      if (verdict == 2) begin
        void'(inject_queue.pop_front());
        discarded++;
      end
      else if (verdict == 1) begin
        pe_rx_data = inject_queue.pop_front();
        pe_rx_valid = 1'b1;
        rx_presenting = 1;
        rx_from_net = 0;
        injected++;
      end
      return;
    end
    if (!net_hold) begin
      int limit;
      limit = (net_ready.size() < 24) ? net_ready.size() : 24;
      for (int i = 0; i < limit; i++) begin
        verdict = delivery(net_ready[i]);
        if (verdict == 2) begin
          net_ready.delete(i);
          net_count--;
          discarded++;
          return;
        end
        if (verdict == 1) begin
          pe_rx_data = net_ready[i];
          pe_rx_valid = 1'b1;
          rx_presenting = 1;
          rx_from_net = 1;
          net_ready.delete(i);
          return;
        end
      end
    end
    if (backlog && !net_hold && make_filler(descriptor)) begin
      pe_rx_data = descriptor;
      pe_rx_valid = 1'b1;
      rx_presenting = 1;
      rx_from_net = 0;
      fillers++;
    end
  endfunction

  function automatic void choose_open();
    logic [63:0] command;
    int f;
    if (open_queue.size() == 0)
      return;
    command = open_queue[0];
    f = int'(command[9:0]);
    if (rx_presenting && int'(pe_rx_data[9:0]) == f)
      return;
    if (cycle + 1 < u_model.settle_time[f])
      return;
    trace_open_data = open_queue.pop_front();
    trace_open_valid = 1'b1;
    open_presenting = 1;
  endfunction

  // one cycle of the core side: read the outputs, drive the inputs, account for the transfers at the next edge

  // a member that still has granted packets to send sees each other member served at most twice between its packets
  function automatic void fair_count(input int f);
    fair_others[f] = 0;
    foreach (fair_list[i]) begin
      int g;
      g = fair_list[i];
      if (g != f && u_model.state[g] == OPEN && u_model.sent[g] > 0
          && u_model.sent[g] < u_model.allowance[g]) begin
        fair_others[g]++;
        if (fair_others[g] > fair_worst)
          fair_worst = fair_others[g];
        if (fair_others[g] == fair_limit + 1)
          fail($sformatf("pacer: flow %0d ready with packet %0d of %0d allowed, while %0d packets of other ready flows were sent",
                         g, u_model.sent[g], u_model.allowance[g], fair_others[g]));
      end
    end
  endfunction

  function automatic void handle_tx(input longint t);
    logic [79:0] data;
    int f;
    int value;
    data = pe_tx_data;
    f = int'(data[9:0]);
    value = int'(data[31:16]);
    u_model.on_tx(t, data);
    if (!data[79] && fair_member[f])
      fair_count(f);
    tx_transfers++;
    if (!data[79])
      tx_data_transfers++;
    if (measuring) begin
      measure_tx++;
      if (!data[79])
        measure_tx_data++;
    end
    if (data[79] && latency_mode) begin
      for (int i = latency_flow.size() - 1; i >= 0; i--) begin
        if (latency_flow[i] == f && latency_offset[i] <= value) begin
          int latency;
          latency = int'(t - latency_time[i]);
          latency_count++;
          if (latency > latency_max)
            latency_max = latency;
          if (latency > 10)
            fail($sformatf("grant flow %0d offset %0d left %0d cycles after the descriptor that raised it; the limit is 10",
                           f, latency_offset[i], latency));
          latency_flow.delete(i);
          latency_offset.delete(i);
          latency_time.delete(i);
        end
      end
    end
    if (data === watch_tx)
      watch_tx_at = t;
    network_send(t, data);
  endfunction

  function automatic void handle_rx(input longint t);
    int rise;
    rise = u_model.on_rx(t, pe_rx_data);
    rx_at[int'(pe_rx_data[9:0])] = t;
    if ({pe_rx_data[63], pe_rx_data[31:0]} == {watch_tx[79], watch_tx[31:0]})
      watch_rx_at = t;
    rx_transfers++;
    if (rx_from_net)
      net_count--;
    if (measuring)
      measure_rx++;
    if (latency_mode && rise > 0) begin
      latency_flow.push_back(int'(pe_rx_data[9:0]));
      latency_offset.push_back(rise);
      latency_time.push_back(t);
    end
  endfunction

  function automatic void guard_seen();
    if (guard_last != NEVER) begin
      int distance;
      distance = int'(cycle - guard_last) / 2;
      if (guard_closest == 0 || distance < guard_closest)
        guard_closest = distance;
      if (distance < GUARD_SPACING)
        fail($sformatf("guard slots at cycles %0d and %0d are %0d slots apart; at most one guard slot may fall in any %0d slots",
                       guard_last, cycle, distance, GUARD_SPACING));
    end
    guard_last = cycle;
    guard_cycles.push_back(cycle);
  endfunction

  function automatic void core_step();
    bit tx_transfer;
    bit rx_transfer;
    bit open_transfer;
    bit done_transfer;
    bit judge;
    longint t;
    t = cycle + 1;
    u_model.now_cycle = cycle;

    // reset tracking
    if (!rst_n) begin
      core_low++;
      core_high = 0;
    end
    else begin
      core_high++;
      core_low = 0;
    end
    if (core_low == 5) begin
      u_model.core_reset();
      armed = 1;
      outputs_tracked = 0;
      rx_ready_parity = -1;
      guard_last = NEVER;
      latency_flow.delete();
      latency_offset.delete();
      latency_time.delete();
      lossy_flows = 0;
    end
    if (core_high == 1 && armed) begin
      u_model.core_release(cycle);
      release_cycle = cycle;
    end
    if (armed && (core_low >= 5 || (core_high >= 1 && core_high <= 2))) begin
      if (pe_rx_ready || pe_tx_valid || trace_open_ready || trace_done_valid)
        fail($sformatf("ready or valid high while the core is in reset (pe_rx_ready %0d pe_tx_valid %0d trace_open_ready %0d trace_done_valid %0d)",
                       pe_rx_ready, pe_tx_valid, trace_open_ready, trace_done_valid));
    end

    // output handshake rules
    judge = armed && core_low == 0 && core_high >= 4;
    if (judge && outputs_tracked) begin
      if (tx_previous_valid && !tx_previous_transfer && (!pe_tx_valid || pe_tx_data !== tx_previous_data))
        fail($sformatf("pe_tx descriptor %h withdrawn or changed before its transfer", tx_previous_data));
      if (tx_previous_transfer && pe_tx_valid)
        fail("pe_tx_valid high in the cycle after a transfer");
      if (done_previous_valid && !done_previous_transfer && (!trace_done_valid || trace_done_data !== done_previous_data))
        fail($sformatf("trace_done record %h withdrawn or changed before its transfer", done_previous_data));
      if (done_previous_transfer && trace_done_valid)
        fail("trace_done_valid high in the cycle after a transfer");
      if (pe_rx_ready && rx_ready_previous)
        fail("pe_rx_ready high in two consecutive cycles");
      if (pe_rx_ready) begin
        if (rx_ready_parity < 0)
          rx_ready_parity = int'(cycle % 2);
        else if (int'(cycle % 2) != rx_ready_parity)
          fail("pe_rx_ready high outside the first cycle of a slot");
      end

      // a low slot while the queue surely had room for 4 more records in the cycle before
      if (!pe_rx_ready && rx_ready_parity >= 0 && int'(cycle % 2) == rx_ready_parity && queue_bound <= QUEUE_ROOM)
        guard_seen();
    end
    queue_bound = u_model.expected_done.size() - int'(trace_done_valid);
    if (measuring && judge) begin
      if (rx_presenting && !pe_rx_ready && rx_ready_parity >= 0 && int'(cycle % 2) == rx_ready_parity) begin
        missed_rx_slots++;
        if (missed_rx_first.size() < 8)
          missed_rx_first.push_back(cycle);
        if (missed_rx_slots <= 8)
          $display("workload: receive slot at cycle %0d idle with a descriptor waiting; last open taken at %0d, last record at %0d, %0d records queued",
                   cycle, last_open_transfer, last_done_transfer, u_model.expected_done.size());
      end
      if (!pe_tx_valid && !tx_previous_transfer && !tx_previous_valid) begin
        missed_tx_slots++;
        if (u_model.ready_work()) begin
          missed_tx_with_work++;
          if (missed_tx_with_work <= 4)
            $display("workload: pe_tx idle at cycle %0d while %s", cycle, u_model.describe_work());
        end
        if (missed_tx_first.size() < 8)
          missed_tx_first.push_back(cycle);
      end
    end
    outputs_tracked = judge;
    rx_ready_previous = pe_rx_ready;

    // network arrivals due at the next edge
    while (net_bucket[int'(t % NET_SLOTS)].size() > 0)
      net_ready.push_back(net_bucket[int'(t % NET_SLOTS)].pop_front());

    // ready inputs
    if (!armed) begin
      pe_tx_ready = 1'b0;
      trace_done_ready = 1'b0;
    end
    else begin
      if (tx_block) begin
        pe_tx_ready = 1'b0;
        if (tx_release_count > 0 && pe_tx_valid) begin
          pe_tx_ready = 1'b1;
          tx_release_count--;
        end
      end
      else if (tx_stall_left > 0) begin
        tx_stall_left--;
        pe_tx_ready = 1'b0;
      end
      else if (tx_stall_percent > 0 && int'($urandom % 100) < tx_stall_percent) begin
        tx_stall_left = int'($urandom % 32'(tx_stall_max));
        pe_tx_ready = 1'b0;
      end
      else
        pe_tx_ready = (tx_ready_percent >= 100) || int'($urandom % 100) < tx_ready_percent;
      trace_done_ready = !done_hold && ((done_ready_percent >= 100) || int'($urandom % 100) < done_ready_percent);
    end

    // valid inputs
    if (armed) begin
      if (!rx_presenting) begin
        pe_rx_valid = 1'b0;
        if (rx_gap_percent == 0 || int'($urandom % 100) >= rx_gap_percent)
          choose_rx();
      end
      if (!open_presenting) begin
        trace_open_valid = 1'b0;
        if (open_gap_percent == 0 || int'($urandom % 100) >= open_gap_percent)
          choose_open();
      end
    end

    // transfers at the next edge
    if (pe_tx_valid && (!tx_previous_valid || tx_previous_transfer))
      tx_loaded_at = cycle;
    if (armed)
      u_model.observe_tx(cycle, pe_tx_valid, pe_tx_data, tx_loaded_at);
    tx_transfer = pe_tx_valid && pe_tx_ready;
    rx_transfer = pe_rx_valid && pe_rx_ready;
    open_transfer = trace_open_valid && trace_open_ready;
    done_transfer = trace_done_valid && trace_done_ready;
    if (armed) begin
      if (tx_transfer)
        handle_tx(t);
      if (rx_transfer)
        handle_rx(t);
      if (open_transfer) begin
        void'(u_model.on_open(t, trace_open_data));
        queued_open[int'(trace_open_data[9:0])] = 0;
        open_transfers++;
        last_open_transfer = t;
      end
      if (done_transfer) begin
        u_model.on_done(t, trace_done_data);
        done_transfers++;
        last_done_transfer = t;
      end
      if (tx_transfer || rx_transfer || open_transfer || done_transfer)
        last_activity = t;
    end
    if (rx_transfer)
      rx_presenting = 0;
    if (open_transfer)
      open_presenting = 0;
    tx_previous_valid = pe_tx_valid;
    tx_previous_data = pe_tx_data;
    tx_previous_transfer = tx_transfer;
    done_previous_valid = trace_done_valid;
    done_previous_data = trace_done_data;
    done_previous_transfer = done_transfer;
  endfunction

  always @(negedge clk) begin
    core_step();
    if (total_errors() > 100) begin
      $display("stopping after %0d errors", total_errors());
      dump_state();
      finish_run();
    end
  end

  // helpers for tests

  task automatic cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic ring_cycles(input int count);
    repeat (count) @(negedge ring_clk);
  endtask

  function automatic int random_range(input int low, input int high);
    return low + int'($urandom % 32'(high - low + 1));
  endfunction

  function automatic int bytes_for(input int packets);
    return (packets - 1) * 256 + random_range(1, 256);
  endfunction

  function automatic logic [63:0] open_command(input int f, input int bytes);
    logic [63:0] command;
    command = '0;
    command[9:0] = 10'(f);
    command[39:16] = 24'(bytes);
    if (scramble) begin
      command[15:10] = 6'($urandom);
      command[63:48] = 16'($urandom);
    end
    return command;
  endfunction

  function automatic void open_flow(input int f, input int bytes);
    queued_open[f] = 1;
    open_queue.push_back(open_command(f, bytes));
  endfunction

  function automatic bit reuse_free(input int f);
    return cycle > u_model.reuse_base[f] + u_model.cfg_reuse_delay + 64;
  endfunction

  function automatic int pick_free_flow(input int bank);
    for (int tries = 0; tries < 4096; tries++) begin
      int f;
      f = int'($urandom % FLOWS);
      if (bank >= 0)
        f = (f & ~3) | bank;
      if (u_model.state[f] == CLOSED && !queued_open[f] && !flow_hold[f] && cycle + 1 >= u_model.settle_time[f] + 8
          && reuse_free(f))
        return f;
    end
    return -1;
  endfunction

  function automatic bit opens_idle();
    return open_queue.size() == 0 && !open_presenting && u_model.opening_count() == 0;
  endfunction

  // wait until every flow that can finish has finished and the ports are quiet
  task automatic drain(input longint limit, input string what);
    longint start;
    start = cycle;
    forever begin
      @(negedge clk);
      if (open_queue.size() == 0 && !open_presenting && u_model.pending_count() == 0
          && u_model.expected_done.size() == 0 && net_count == 0 && !rx_presenting && inject_queue.size() == 0
          && cycle > last_activity + 100)
        break;
      if (cycle - start > limit) begin
        fail($sformatf("%s: flows did not finish within %0d cycles", what, limit));
        dump_state();
        finish_run();
      end
    end
  endtask

  task automatic wait_opens(input longint limit);
    longint start;
    start = cycle;
    while (!opens_idle()) begin
      @(negedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("opens not carried out within %0d cycles", limit));
        dump_state();
        finish_run();
      end
    end
  endtask

  // register access over the ring

  task automatic ring_access(input bit write, input int address, input logic [31:0] data, input int hop,
                             output bit got, output int status, output logic [31:0] value);
    u_ring.access(write, 8'(address), data, 8'(hop), got, status, value);
  endtask

  task automatic reg_write(input int address, input logic [31:0] data);
    reg_write_hop(address, data, 0);
  endtask

  task automatic reg_write_hop(input int address, input logic [31:0] data, input int hop);
    bit got;
    int status;
    logic [31:0] value;
    int expected_status;
    logic [31:0] expected_value;
    bit known;
    bit any_open;
    any_open = u_model.open_count() > 0;
    if (address == GRANT_WINDOW && data[7:0] >= 1 && data[7:0] <= 128)
      u_model.window_write_begin(int'(data[7:0]));
    if (address == OVERCOMMIT)
      u_model.rank_after = cycle + 100000;
    if (address == REUSE_DELAY && longint'(data) < u_model.cfg_reuse_delay)
      u_model.reuse_delay_written(longint'(data));
    ring_access(1, address, data, hop, got, status, value);
    u_model.expect_write(address, data, any_open, expected_status, expected_value, known);
    if (address == OVERCOMMIT)
      u_model.rank_after = cycle + 200;
    if (!got)
      fail($sformatf("no response to the write of %h to register %h", data, address));
    else if (status != expected_status)
      fail($sformatf("write of %h to register %h: status %0d, expected %0d", data, address, status, expected_status));
    else if (known && value !== expected_value)
      fail($sformatf("write of %h to register %h: response data %h, expected %h", data, address, value, expected_value));
  endtask

  task automatic reg_read(input int address, output logic [31:0] value);
    reg_read_hop(address, value, 0);
  endtask

  task automatic reg_read_hop(input int address, output logic [31:0] value, input int hop);
    bit got;
    int status;
    int expected_status;
    logic [31:0] expected_value;
    bit known;
    ring_access(0, address, 32'h0, hop, got, status, value);
    u_model.expect_read(address, expected_status, expected_value, known);
    if (!got)
      fail($sformatf("no response to the read of register %h", address));
    else if (status != expected_status)
      fail($sformatf("read of register %h: status %0d, expected %0d", address, status, expected_status));
    else if (known && value !== expected_value)
      fail($sformatf("read of register %h: %h, expected %h", address, value, expected_value));
  endtask

  task automatic configure(input int overcommit, input int window, input int prefix, input int reuse_delay);
    reg_write(OVERCOMMIT, 32'(overcommit));
    reg_write(GRANT_WINDOW, 32'(window));
    reg_write(PREFIX, 32'(prefix));
    reg_write(REUSE_DELAY, 32'(reuse_delay));
  endtask

  task automatic check_timestamp();
    logic [31:0] value;
    longint earlier;
    longint later;
    longint low;
    longint high;
    earlier = cycle;
    reg_read(TIMESTAMP, value);
    later = cycle;
    low = earlier - release_cycle - 8;
    high = later - release_cycle;
    if (longint'(value) < low || longint'(value) > high)
      fail($sformatf("TIMESTAMP %0d outside %0d..%0d cycles after the core reset", value, low, high));
  endtask

  task automatic check_status(input string where);
    logic [31:0] value;
    reg_read(STATUS, value);
    if (int'(value[10:0]) > u_model.open_count() || int'(value[10:0]) < u_model.open_count() - u_model.opening_count())
      fail($sformatf("%s: STATUS open flows %0d, expected %0d (%0d of them opening)", where, value[10:0],
                     u_model.open_count(), u_model.opening_count()));
    if (u_model.open_count() == 0 && value[22:16] != 0)
      fail($sformatf("%s: STATUS active entries %0d with no flow open", where, value[22:16]));
    if (value[24])
      fail($sformatf("%s: STATUS start-time initialization still running", where));
    if (value[15:11] != 0 || value[23] != 0 || value[31:25] != 0)
      fail($sformatf("%s: STATUS unused bits set: %h", where, value));
  endtask

  task automatic check_counters(input string where);
    logic [31:0] value;
    for (int address = RX_DROPPED; address <= FLOWS_COMPLETED; address++)
      reg_read(address, value);
    check_status(where);
  endtask

  task automatic clear_counters();
    for (int address = RX_DROPPED; address <= FLOWS_COMPLETED; address++)
      reg_write(address, 32'h0);
  endtask

  task automatic check_reset_values();
    logic [31:0] value;
    for (int address = CONTROL; address <= REUSE_DELAY; address++)
      reg_read(address, value);
    reg_read(IDLE_TIMEOUT, value);
    check_counters("after reset");
  endtask

  // power-up: both resets from time zero, released together or apart
  task automatic bring_up(input real core_ns, input real ring_ns);
    fork
      begin
        #(core_ns);
        rst_n = 1'b1;
      end
      begin
        #(ring_ns);
        ring_rst_n = 1'b1;
      end
    join
    cycles(300);
    ring_cycles(4);
    // bytes seen before the ring reset acted come from an unknown start state and are not judged
    u_ring.flush();
  endtask

  function automatic void quiet_knobs();
    tx_ready_percent = 100;
    tx_stall_percent = 0;
    done_ready_percent = 100;
    done_hold = 0;
    rx_gap_percent = 0;
    open_gap_percent = 0;
    net_min = 8;
    net_max = 40;
    reorder_percent = 0;
    duplicate_percent = 0;
    drop_permille = 0;
    net_align = 0;
    net_hold = 0;
    backlog = 0;
    scramble = 0;
  endfunction

  function automatic void busy_knobs();
    tx_ready_percent = 60;
    tx_stall_percent = 3;
    tx_stall_max = 24;
    done_ready_percent = 50;
    rx_gap_percent = 30;
    open_gap_percent = 40;
    net_min = 4;
    net_max = 60;
    reorder_percent = 25;
    reorder_max = 250;
    duplicate_percent = 5;
    scramble = 1;
  endfunction

  // keeps about `concurrent` flows open with sizes from low to high packets
  task automatic traffic(input longint length, input int concurrent, input int low, input int high, input int single_percent);
    longint stop;
    stop = cycle + length;
    while (cycle < stop) begin
      @(negedge clk);
      if (u_model.open_count() + open_queue.size() + int'(open_presenting) < concurrent) begin
        int f;
        f = pick_free_flow(-1);
        if (f >= 0) begin
          if (int'($urandom % 100) < single_percent)
            open_flow(f, random_range(1, 256));
          else
            open_flow(f, bytes_for(random_range(low, high)));
        end
      end
    end
  endtask

  // stale and foreign descriptors: for closed flows, beyond the range, duplicates, grants above the total
  task automatic foreign_traffic(input longint length, input int every);
    longint stop;
    stop = cycle + length;
    while (cycle < stop) begin
      int f;
      int kind;
      cycles(every);
      kind = random_range(0, 5);
      f = int'($urandom % FLOWS);
      if (u_model.open_list.size() > 0 && kind >= 2)
        f = u_model.open_list[$urandom % u_model.open_list.size()];
      case (kind)
        0: inject(cycle + random_range(2, 50), {1'b0, 31'b0, 16'($urandom), 6'b0, 10'(f)});
        1: inject(cycle + random_range(2, 50), {1'b1, 31'b0, 16'($urandom), 6'b0, 10'(f)});
        2: if (u_model.state[f] == OPEN && u_model.sent[f] > 0)
             inject(cycle + random_range(2, 50), {1'b0, 31'b0, 16'($urandom % u_model.sent[f]), 6'b0, 10'(f)});
        3: if (u_model.state[f] == OPEN)
             inject(cycle + random_range(2, 50), {1'b0, 31'b0, 16'(u_model.packets[f] + random_range(0, 300)), 6'b0, 10'(f)});
        4: if (u_model.state[f] == OPEN && u_model.packets[f] > u_model.base[f] + 128)
             inject(cycle + random_range(2, 50), {1'b0, 31'b0, 16'(u_model.base[f] + 128 + random_range(0, 20)), 6'b0, 10'(f)});
        default: if (u_model.state[f] == OPEN && u_model.packets[f] <= 100)
             inject(cycle + random_range(2, 50), {1'b1, 31'b0, 16'(u_model.packets[f] + random_range(0, 1000)), 6'b0, 10'(f)});
      endcase
    end
  endtask

  task automatic start_measure();
    measuring = 1;
    measure_rx = 0;
    measure_tx = 0;
    measure_tx_data = 0;
  endtask

  // runs

  // sustained workload: pe_rx kept busy from a backlog, pe_tx_ready high; measures both rates
  task automatic run_workload();
    real rx_rate;
    real tx_rate;
    longint window;
    quiet_knobs();
    bring_up(200.0, 200.0);
    configure(8, 128, 96, 64);
    u_model.rank_enable = 1;
    net_min = 30;
    net_max = 60;
    net_hold = 1;
    for (int i = 0; i < 24; i++)
      open_flow(pick_free_flow(-1), bytes_for(random_range(60, 200)));
    cycles(700);
    net_hold = 0;
    backlog = 1;
    fork
      traffic(15000, 32, 20, 200, 5);
      begin
        cycles(2500);
        start_measure();
        $display("FIGURE workload_start_ns %0.1f", $realtime);
        cycles(10000);
        measuring = 0;
        $display("FIGURE workload_end_ns %0.1f", $realtime);
      end
    join
    window = 10000;
    rx_rate = real'(window) / real'(measure_rx > 0 ? measure_rx : 1);
    tx_rate = real'(window) / real'(measure_tx > 0 ? measure_tx : 1);
    $display("FIGURE rx_cycles_per_descriptor %0.4f", rx_rate);
    $display("FIGURE tx_cycles_per_descriptor %0.4f", tx_rate);
    $display("workload: %0d received, %0d transmitted (%0d data) in %0d cycles, %0d fillers, %0d first-k checks",
             measure_rx, measure_tx, measure_tx_data, window, fillers, u_model.rank_checks);
    $display("workload: longest wait of a flow with granted packets for its next packet: %0d cycles (flow %0d at cycle %0d)",
             u_model.longest_wait, u_model.longest_wait_flow, u_model.longest_wait_at);
    $display("workload: %0d idle receive slots with a descriptor waiting (first at cycles %p)", missed_rx_slots, missed_rx_first);
    $display("workload: %0d idle transmit cycle pairs, %0d of them with granted packets unsent for 16 cycles (first at cycles %p)",
             missed_tx_slots, missed_tx_with_work, missed_tx_first);
    if (rx_rate > 2.0)
      fail($sformatf("received %0.4f cycles per descriptor in the sustained workload; the specification's figure is 2", rx_rate));
    if (tx_rate > 2.0)
      fail($sformatf("transmitted %0.4f cycles per descriptor in the sustained workload; the specification's figure is 2", tx_rate));
    backlog = 0;
    drain(200000, "workload");
    check_counters("workload");
    check_timestamp();
  endtask

  // uncontended grant latency: one packet in flight, every rise of the offset must come out as a grant
  task automatic run_latency_flows(input int count, input int low, input int high);
    for (int i = 0; i < count; i++) begin
      int f;
      f = pick_free_flow(i % 4);
      open_flow(f, bytes_for(random_range(low, high)));
      drain(40000, "latency flow");
      foreach (latency_flow[j])
        fail($sformatf("grant for flow %0d offset %0d raised at cycle %0d never sent", latency_flow[j], latency_offset[j], latency_time[j]));
      latency_flow.delete();
      latency_offset.delete();
      latency_time.delete();
    end
  endtask

  task automatic run_latency();
    quiet_knobs();
    bring_up(200.0, 200.0);
    configure(1, 1, 1, 64);
    net_min = 16;
    net_max = 16;
    latency_mode = 1;
    run_latency_flows(12, 3, 12);
    reg_write(PREFIX, 0);
    run_latency_flows(4, 2, 8);
    reg_write(OVERCOMMIT, 8);
    reg_write(PREFIX, 2);
    run_latency_flows(4, 4, 10);
    latency_mode = 0;
    $display("FIGURE grant_latency_cycles %0d", latency_max);
    $display("FIGURE max_grant_latency_cycles %0d", latency_max);
    $display("latency: %0d grants measured", latency_count);
    if (latency_count < 20)
      fail($sformatf("only %0d grants measured for latency", latency_count));

    // ordering among the first k
    u_model.rank_enable = 1;
    net_min = 10;
    net_max = 30;
    for (int k = 1; k <= 3; k++) begin
      configure(k, 8, 4, 64);
      for (int i = 0; i < 10; i++)
        open_flow(pick_free_flow(-1), bytes_for(random_range(6, 160)));
      drain(200000, "ordering");
    end
    $display("latency: %0d first-k checks", u_model.rank_checks);
    if (u_model.rank_checks == 0)
      fail("no first-k check was made");
    check_counters("latency");
  endtask

  // one long flow at k = 1 (review finding 11), opens to its bank (14), largest size and one above (6),
  // and a 1,000-packet flow alone with descriptors two cycles apart (2)
  task automatic run_long_flow();
    int long_flow;
    int long_bytes;
    real tx_rate;
    real data_rate;
    longint window;
    quiet_knobs();
    bring_up(200.0, 200.0);
    configure(1, 64, 32, 64);
    u_model.rank_enable = 1;
    net_min = 20;
    net_max = 40;
    long_bytes = MAX_BYTES;
    void'($value$plusargs("long_bytes=%d", long_bytes));
    long_flow = pick_free_flow(0);
    open_flow(long_flow, long_bytes);
    open_flow(pick_free_flow(1), MAX_BYTES + 1);
    cycles(3000);
    start_measure();
    cycles(8000);
    measuring = 0;
    window = 8000;
    tx_rate = real'(window) / real'(measure_tx > 0 ? measure_tx : 1);
    data_rate = real'(window) / real'(measure_tx_data > 0 ? measure_tx_data : 1);
    $display("FIGURE long_flow_tx_cycles_per_descriptor %0.4f", tx_rate);
    $display("FIGURE long_flow_cycles_per_data_packet %0.3f", data_rate);
    if (tx_rate > 2.0)
      fail($sformatf("one long flow at k = 1 transmits %0.4f cycles per descriptor; the specification's figure is 2", tx_rate));

    // opens to the bank of the long flow must not starve
    for (int i = 0; i < 12; i++) begin
      int f;
      longint start;
      f = pick_free_flow(u_model.packets[long_flow] > 0 ? long_flow % 4 : 0);
      start = cycle;
      open_flow(f, bytes_for(random_range(1, (i % 3 == 0) ? 60 : 20)));
      while (queued_open[f] || u_model.state[f] == OPENING) begin
        cycles(1);
        if (cycle - start > 600) begin
          fail($sformatf("open of flow %0d in the long flow's bank not carried out after 600 cycles", f));
          break;
        end
      end
    end
    drain(400000, "long flow");
    check_counters("long flow");

    // each rise of the offset can meet a grant pick; back-pressure on pe_tx moves the picks across the cycles
    for (int i = 0; i < 6; i++) begin
      configure(random_range(1, 2), (i % 2 == 0) ? 128 : random_range(2, 8), random_range(1, 32), 64);
      net_align = 32 * random_range(1, 3);
      tx_ready_percent = (i < 2) ? 100 : random_range(50, 90);
      open_flow(pick_free_flow(i % 4), 1000 * 256 - random_range(0, 255));
      if (i >= 2)
        open_flow(pick_free_flow((i + 1) % 4), bytes_for(random_range(200, 1000)));
      drain(100000, "1,000-packet flow");
    end
    tx_ready_percent = 100;
    net_align = 0;
    check_counters("1,000-packet flows");
  endtask

  task automatic ring_background(input longint length);
    longint stop;
    logic [31:0] value;
    stop = cycle + length;
    while (cycle < stop) begin
      case (random_range(0, 3))
        0: check_timestamp();
        1: begin
             reg_read(STATUS, value);
             if (value[24] || value[15:11] != 0 || value[23] != 0 || value[31:25] != 0)
               fail($sformatf("STATUS %h in mid-traffic", value));
           end
        2: reg_read(CONTROL, value);
        default: reg_read(OVERCOMMIT, value);
      endcase
      cycles(random_range(50, 400));
    end
  endtask

  // random back-pressure everywhere, reordering and duplication, stale and foreign descriptors
  task automatic run_backpressure();
    int rounds;
    rounds = 1;
    void'($value$plusargs("rounds=%d", rounds));
    quiet_knobs();
    bring_up(200.0, 200.0);
    busy_knobs();
    for (int round = 0; round < rounds; round++) begin
      // each later round draws from the next seed, as a run of its own would
      if (round > 0)
        void'($urandom(seed + round));
      backpressure_phases();
    end
  endtask

  task automatic backpressure_phases();
    for (int phase = 0; phase < 3; phase++) begin
      int k;
      int w;
      int u;
      k = random_range(1, 8);
      w = random_range(1, 128);
      u = (phase == 0) ? random_range(0, 4) : random_range(0, 128);
      configure(k, w, u, random_range(300, 600));
      $display("backpressure phase %0d: k %0d w %0d u %0d", phase, k, w, u);
      fork
        traffic(7000, 40, 1, (w < 16) ? 60 : 300, 15);
        foreign_traffic(7000, 30);
        ring_background(7000);
      join
      drain(300000, "backpressure");
      check_counters("backpressure");
    end
  endtask

  // move a held flow's descriptors from the network into the injection queue in a chosen order
  task automatic take_held(input int f, output logic [63:0] found [$]);
    found.delete();
    for (int i = net_ready.size() - 1; i >= 0; i--)
      if (int'(net_ready[i][9:0]) == f) begin
        found.push_front(net_ready[i]);
        net_ready.delete(i);
        net_count--;
      end
  endtask

  function automatic void direct(input logic [63:0] descriptor);
    descriptor[61] = 1'b1;
    inject_queue.push_back(descriptor);
  endfunction

  task automatic wait_sent(input int f, input int count, input longint limit);
    longint start;
    start = cycle;
    while (u_model.sent[f] < count || u_model.state[f] != OPEN) begin
      cycles(1);
      if (cycle - start > limit) begin
        fail($sformatf("flow %0d did not send %0d packets within %0d cycles", f, count, limit));
        return;
      end
    end
  endtask

  task automatic wait_idle_port();
    while (inject_queue.size() > 0 || rx_presenting)
      cycles(1);
    cycles(20);
  endtask

  task automatic expect_no_frames(input int ring_wait, input string what);
    ring_cycles(ring_wait);
    if (u_ring.pending_frames() != 0) begin
      fail($sformatf("%s: %0d unexpected frames at the master", what, u_ring.pending_frames()));
      u_ring.flush();
    end
  endtask

  task automatic run_errors();
    int a;
    int b;
    int c;
    int d;
    int e;
    logic [31:0] value;
    logic [63:0] held [$];
    bit got;
    logic [7:0] bytes [7];
    longint end_cycle;
    int unlisted [5] = '{8'h0D, 8'h0E, 8'h10, 8'h7F, 8'hFF};
    int unwritable [5] = '{8'h05, 8'h06, 8'h0D, 8'h0F, 8'hFF};
    logic [7:0] hops [4] = '{8'h01, 8'h02, 8'h80, 8'hFF};
    quiet_knobs();
    bring_up(200.0, 200.0);
    configure(4, 16, 8, 64);

    // refused writes, unused bits, unknown and read-only registers
    reg_write(OVERCOMMIT, 0);
    reg_write(OVERCOMMIT, 9);
    reg_write(OVERCOMMIT, 32'hABCD_0003);
    reg_write(OVERCOMMIT, 32'h0000_00F4);
    reg_write(GRANT_WINDOW, 0);
    reg_write(GRANT_WINDOW, 129);
    reg_write(GRANT_WINDOW, 32'hFFFF_FF00);
    reg_write(GRANT_WINDOW, 32'h1234_5610);
    reg_write(PREFIX, 129);
    reg_write(PREFIX, 255);
    reg_write(REUSE_DELAY, 32'hFFFF_FFFF);
    reg_write(REUSE_DELAY, 64);
    reg_write(CONTROL, 32'hFFFF_FFFE);
    reg_write(CONTROL, 32'h8000_0001);
    reg_write(IDLE_TIMEOUT, 32'hFFFF_FFFF);
    reg_write(IDLE_TIMEOUT, 32'h0000_4000);
    foreach (unlisted[i])
      reg_read(unlisted[i], value);
    foreach (unwritable[i])
      reg_write(unwritable[i], 32'h5555_AAAA);
    for (int address = CONTROL; address <= REUSE_DELAY; address++)
      reg_read(address, value);

    // descriptors for closed flows
    for (int i = 0; i < 6; i++)
      direct({i[0], 31'b0, 16'(random_range(0, 65535)), 6'b0, 10'(pick_free_flow(-1))});
    wait_idle_port();

    // an open flow held in the network: range errors, duplicates, opens of an open flow, prefix write
    a = pick_free_flow(0);
    flow_hold[a] = 1;
    open_flow(a, bytes_for(300));
    wait_sent(a, 8, 2000);
    cycles(100);
    direct({1'b0, 31'b0, 16'(u_model.packets[a]), 6'b0, 10'(a)});
    direct({1'b0, 31'b0, 16'hFFFF, 6'b0, 10'(a)});
    direct({1'b0, 31'b0, 16'd128, 6'b0, 10'(a)});
    direct({1'b0, 31'b0, 16'd250, 6'b0, 10'(a)});
    take_held(a, held);
    direct(held[5]);
    direct(held[5]);
    direct(held[0]);
    direct(held[0]);
    direct(held[1]);
    wait_idle_port();
    open_flow(a, 1000);
    wait_opens(2000);
    cycles(100);
    reg_write(PREFIX, 16);
    foreach (held[i])
      if (i > 1 && i != 5)
        direct(held[i]);
    wait_idle_port();
    flow_hold[a] = 0;

    // opens of zero and oversize, and an open repeated back to back
    b = pick_free_flow(1);
    open_flow(b, 0);
    open_flow(b, MAX_BYTES + 1);
    open_flow(b, 24'hFFFFFF);
    open_flow(b, 700);
    open_flow(b, 900);
    wait_opens(2000);

    // a grant above the total is applied as the total
    c = pick_free_flow(2);
    open_flow(c, bytes_for(50));
    wait_sent(c, 1, 2000);
    direct({1'b1, 31'b0, 16'd60000, 6'b0, 10'(c)});
    wait_idle_port();

    // a duplicate of the completing descriptor in the next slot still sees the flow open
    d = pick_free_flow(3);
    flow_hold[d] = 1;
    open_flow(d, bytes_for(3));
    wait_sent(d, 3, 2000);
    cycles(100);
    take_held(d, held);
    if (held.size() == 3) begin
      for (int i = 0; i < 3; i++)
        direct(held[i]);
      direct(held[2]);
      direct(held[1]);
    end
    else
      fail($sformatf("flow %0d: %0d descriptors held, expected 3", d, held.size()));
    flow_hold[d] = 0;
    drain(200000, "error cases");
    check_counters("error cases");
    reg_write(PREFIX, 16);
    clear_counters();
    check_counters("after clear");

    // control enable low stops opens only
    reg_write(CONTROL, 0);
    e = pick_free_flow(-1);
    open_flow(e, bytes_for(4));
    cycles(400);
    if (!queued_open[e])
      fail("an open was taken while CONTROL.enable was 0");
    reg_write(CONTROL, 1);
    drain(20000, "open after enable");

    // cut-short frames to this node and to later nodes
    u_ring.tolerate_short = 1;
    for (int length = 1; length <= 6; length++) begin
      u_ring.send_frame(8'h00, 8'h40, 8'(OVERCOMMIT), 32'h7, length);
      expect_no_frames(40, "cut-short frame to this node");
    end
    for (int length = 1; length <= 6; length++) begin
      u_ring.send_frame(8'h03, 8'h40, 8'(OVERCOMMIT), 32'h7, length);
      ring_cycles(40);
      u_ring.flush();
    end
    reg_read(OVERCOMMIT, value);

    // requests for later nodes and responses of earlier nodes pass through
    foreach (hops[i]) begin
      logic [7:0] hop;
      hop = hops[i];
      u_ring.send_frame(hop, 8'h40, 8'(OVERCOMMIT), 32'h7, 7);
      u_ring.receive(60, got, bytes, end_cycle);
      if (!got || bytes[0] != hop - 8'd1 || bytes[1] != 8'h40 || bytes[2] != 8'(OVERCOMMIT) || bytes[3] != 8'h07)
        fail($sformatf("request for hop %0d not forwarded as expected", hop));
    end
    u_ring.send_frame(8'h05, 8'hC1, 8'h33, 32'hCAFE_F00D, 7);
    u_ring.receive(60, got, bytes, end_cycle);
    if (!got || bytes[0] != 8'h05 || bytes[1] != 8'hC1 || bytes[2] != 8'h33 || {bytes[6], bytes[5], bytes[4], bytes[3]} != 32'hCAFE_F00D)
      fail("response of an earlier node not forwarded unchanged");
    reg_read(OVERCOMMIT, value);

    // frames that arrive while the node is busy with its own access are discarded
    fork
      begin
        bit got_first;
        int status;
        logic [31:0] first;
        u_ring.access(0, 8'(OVERCOMMIT), 32'h0, 8'h00, got_first, status, first);
        if (!got_first || status != OK || int'(first) != u_model.cfg_overcommit)
          fail("read during a busy test answered wrongly");
      end
      begin
        @(u_ring.request_done);
        u_ring.send_frame(8'h00, 8'h40, 8'(OVERCOMMIT), 32'h2, 7);
      end
    join
    expect_no_frames(60, "frames sent while the node was busy");
    reg_read(OVERCOMMIT, value);
    u_ring.tolerate_short = 0;
    check_counters("error cases end");
  endtask

  // a reset pulse of the given length, starting now
  task automatic core_reset_pulse(input real length_ns);
    rst_n = 1'b0;
    #(length_ns);
    rst_n = 1'b1;
  endtask

  task automatic ring_reset_pulse(input real length_ns);
    ring_rst_n = 1'b0;
    #(length_ns);
    ring_rst_n = 1'b1;
  endtask

  // accesses on every core port from the first cycle after the core reset: grants and data for closed flows, an open
  function automatic void first_cycle_accesses(input int open_flow_id);
    direct({1'b1, 31'b0, 16'(random_range(1, 65535)), 6'b0, 10'(random_range(0, 1023))});
    direct({1'b0, 31'b0, 16'(random_range(0, 65535)), 6'b0, 10'(random_range(0, 1023))});
    direct({1'b1, 31'b0, 16'(random_range(1, 65535)), 6'b0, 10'(random_range(0, 1023))});
    if (open_flow_id >= 0)
      open_flow(open_flow_id, bytes_for(random_range(1, 40)));
  endfunction

  // a read whose frame starts in the first ring cycle after the ring reset; the node may still miss it
  task automatic ring_first_cycle_read(input int address);
    bit got;
    logic [7:0] bytes [7];
    longint end_cycle;
    u_ring.tolerate_short = 1;
    u_ring.send_frame(8'h00, 8'h00, 8'(address), 32'h0, 7);
    u_ring.receive(60, got, bytes, end_cycle);
    if (got && bytes[1][1:0] != 2'(OK) && bytes[1][1:0] != 2'(CORE_RESET))
      fail($sformatf("read in the first ring cycle after reset: status %0d", bytes[1][1:0]));
    ring_cycles(20);
    u_ring.flush();
    u_ring.tolerate_short = 0;
  endtask

  task automatic check_first_transfers(input longint released, input longint first_open, input string what);
    if (first_open > 0 && first_open < released + 256)
      fail($sformatf("%s: open taken %0d cycles after the core reset, inside the start-time initialization",
                     what, first_open - released));
  endtask

  task automatic wait_open_taken(input int f, input longint limit);
    longint start;
    start = cycle;
    while (queued_open[f]) begin
      cycles(1);
      if (cycle - start > limit) begin
        fail($sformatf("open of flow %0d not taken within %0d cycles", f, limit));
        return;
      end
    end
  endtask

  function automatic int pick_closed_flow();
    for (int tries = 0; tries < 4096; tries++) begin
      int f;
      f = int'($urandom % FLOWS);
      if (u_model.state[f] == CLOSED && !queued_open[f] && cycle + 1 >= u_model.settle_time[f] + 8)
        return f;
    end
    return -1;
  endfunction

  task automatic check_config_values();
    logic [31:0] value;
    for (int address = CONTROL; address <= REUSE_DELAY; address++)
      reg_read(address, value);
    reg_read(IDLE_TIMEOUT, value);
  endtask

  task automatic run_reset();
    int f;
    logic [31:0] value;
    bit got;
    int status;
    longint released;
    quiet_knobs();

    // both resets together at the minimum length from a random start state, then accesses in the first cycle
    f = 100;
    #(MIN_RESET_NS);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    tx_ready_percent = 100;
    first_cycle_accesses(f);
    ring_first_cycle_read(CONTROL);
    wait_open_taken(f, 2000);
    check_first_transfers(release_cycle, last_open_transfer, "power-up");
    wait_idle_port();
    check_reset_values();
    reg_write(REUSE_DELAY, 64);
    drain(20000, "after power-up");
    check_counters("after power-up");

    // core reset alone in mid-traffic, with a ring access across it
    busy_knobs();
    configure(3, 32, 8, 200);
    fork
      traffic(3000, 30, 1, 120, 10);
      begin
        cycles(random_range(1200, 2200));
        fork
          begin
            logic [31:0] seen;
            ring_cycles(random_range(0, 6));
            ring_access(0, OVERCOMMIT, 32'h0, 0, got, status, seen);
            if (!got || (status != OK && status != CORE_RESET))
              fail($sformatf("ring read across a core reset: got %0d status %0d", got, status));
          end
          core_reset_pulse(MIN_RESET_NS);
        join
        first_cycle_accesses(pick_closed_flow());
        reg_write(REUSE_DELAY, 64);
      end
    join
    drain(100000, "after core reset in traffic");
    check_counters("after core reset in traffic");
    for (int address = CONTROL; address <= PREFIX; address++)
      reg_read(address, value);

    // ring reset alone in mid-traffic: the core keeps its configuration and traffic
    configure(6, 100, 16, 200);
    fork
      traffic(4000, 30, 1, 150, 10);
      begin
        cycles(random_range(1000, 2000));
        fork
          begin
            logic [31:0] seen;
            ring_access(0, STATUS, 32'h0, 0, got, status, seen);
          end
          begin
            ring_cycles(random_range(2, 12));
            ring_reset_pulse(MIN_RESET_NS);
          end
        join
        u_ring.flush();
        ring_first_cycle_read(OVERCOMMIT);
        for (int address = CONTROL; address <= REUSE_DELAY; address++)
          reg_read(address, value);
      end
    join
    drain(100000, "after ring reset in traffic");
    check_counters("after ring reset in traffic");

    // both resets overlapping in mid-traffic, released in random order
    fork
      traffic(3000, 30, 1, 100, 10);
      begin
        cycles(random_range(800, 1800));
        fork
          ring_reset_pulse(MIN_RESET_NS + real'(random_range(0, 40)));
          begin
            #(real'(random_range(0, 40)));
            core_reset_pulse(MIN_RESET_NS);
          end
        join
        first_cycle_accesses(pick_closed_flow());
        ring_first_cycle_read(CONTROL);
        check_config_values();
        reg_write(REUSE_DELAY, 64);
      end
    join
    drain(100000, "after both resets");
    check_counters("after both resets");

    // a ring access well inside a core reset gets CORE_RESET and changes nothing
    quiet_knobs();
    reg_write(OVERCOMMIT, 5);
    rst_n = 1'b0;
    cycles(100);
    begin
      logic [31:0] seen;
      ring_access(1, OVERCOMMIT, 32'h2, 0, got, status, seen);
      if (!got || status != CORE_RESET)
        fail($sformatf("write during a core reset: got %0d status %0d, expected CORE_RESET", got, status));
    end
    cycles(20);
    rst_n = 1'b1;
    first_cycle_accesses(pick_closed_flow());
    cycles(300);
    check_reset_values();

    // each reset alone at the minimum length, idle, with accesses in the first cycle after
    core_reset_pulse(MIN_RESET_NS);
    released = cycle;
    f = pick_closed_flow();
    first_cycle_accesses(f);
    reg_read(STATUS, value);
    if (!value[24] || value[10:0] != 0 || value[22:16] != 0)
      fail($sformatf("STATUS %h read %0d cycles after a core reset, expected the initialization bit alone", value, cycle - released));
    wait_open_taken(f, 2000);
    check_first_transfers(release_cycle, last_open_transfer, "core reset alone");
    reg_write(REUSE_DELAY, 64);
    drain(20000, "after core reset alone");
    check_counters("after core reset alone");
    reg_write(GRANT_WINDOW, 77);
    ring_cycles(3);
    ring_reset_pulse(MIN_RESET_NS);
    ring_first_cycle_read(GRANT_WINDOW);
    for (int address = CONTROL; address <= REUSE_DELAY; address++)
      reg_read(address, value);
    check_counters("after ring reset alone");
  endtask

  // a core reset, and then a ring reset, started in each clk cycle of a ring-to-core transfer
  task automatic run_reset_sweep();
    longint start;
    longint span;
    bit got;
    int status;
    logic [31:0] value;
    int sweep_step;
    quiet_knobs();
    bring_up(200.0, 200.0);
    sweep_step = 1;
    void'($value$plusargs("sweep_step=%d", sweep_step));

    // calibration: cycles from the first request byte to the last response byte
    start = cycle;
    fork
      begin
        wait (u_ring.sending);
        start = cycle;
      end
      reg_write(GRANT_WINDOW, 50);
    join
    span = cycle - start;
    $display("reset sweep: a write takes %0d clk cycles from its first byte to its response", span);

    for (longint offset = 50; offset < span - 40; offset += sweep_step) begin
      int written;
      written = 1 + int'(offset % 120);
      if (written == 64)
        written = 65;
      fork
        begin
          logic [31:0] seen;
          ring_access(1, GRANT_WINDOW, 32'(written), 0, got, status, seen);
        end
        begin
          wait (u_ring.sending);
          cycles(int'(offset));
          core_reset_pulse(MIN_RESET_NS);
        end
      join
      cycles(300);
      if (!got)
        fail($sformatf("core reset at offset %0d: ring response lost", offset));
      else if (status != OK && status != CORE_RESET)
        fail($sformatf("core reset at offset %0d: status %0d", offset, status));
      begin
        bit got_read;
        int status_read;
        ring_access(0, GRANT_WINDOW, 32'h0, 0, got_read, status_read, value);
        if (!got_read || status_read != OK)
          fail($sformatf("core reset at offset %0d: read after it got %0d status %0d", offset, got_read, status_read));
        else if (value != 64 && !(got && status == OK && int'(value) == written))
          fail($sformatf("core reset at offset %0d: GRANT_WINDOW %0d after a write of %0d answered with status %0d",
                         offset, value, written, status));
        if (got_read && status_read == OK)
          u_model.cfg_grant_window = int'(value);
      end
      reg_write(GRANT_WINDOW, 64 + int'(offset % 50));
      reg_read(GRANT_WINDOW, value);
      expect_no_frames(2, "core reset sweep");
    end

    u_ring.response_timeout = 40;
    for (longint offset = 50; offset < span - 40; offset += sweep_step) begin
      int written;
      int earlier;
      earlier = u_model.cfg_grant_window;
      written = 1 + int'((offset * 7) % 120);
      if (written == earlier)
        written = (written % 120) + 1;
      fork
        begin
          logic [31:0] seen;
          u_ring.tolerate_short = 1;
          ring_access(1, GRANT_WINDOW, 32'(written), 0, got, status, seen);
          if (got && (status != OK || int'(seen) != written))
            fail($sformatf("ring reset at offset %0d: response status %0d data %0d to a write of %0d", offset, status, seen, written));
        end
        begin
          wait (u_ring.sending);
          cycles(int'(offset));
          ring_reset_pulse(MIN_RESET_NS);
        end
      join
      ring_cycles(10);
      u_ring.flush();
      u_ring.tolerate_short = 0;
      begin
        bit got_read;
        int status_read;
        ring_access(0, GRANT_WINDOW, 32'h0, 0, got_read, status_read, value);
        if (!got_read || status_read != OK)
          fail($sformatf("ring reset at offset %0d: read after it got %0d status %0d", offset, got_read, status_read));
        else if (int'(value) != earlier && int'(value) != written)
          fail($sformatf("ring reset at offset %0d: GRANT_WINDOW %0d, expected %0d or %0d", offset, value, earlier, written));
        else if (got && int'(value) != written)
          fail($sformatf("ring reset at offset %0d: write answered but GRANT_WINDOW is %0d", offset, value));
        if (got_read && status_read == OK)
          u_model.cfg_grant_window = int'(value);
      end
      reg_write(GRANT_WINDOW, 1 + int'(offset % 100));
      reg_read(GRANT_WINDOW, value);
      expect_no_frames(2, "ring reset sweep");
    end
    u_ring.response_timeout = 120;
    check_counters("reset sweep");
  endtask

  task automatic wait_completed(input int f, input longint limit);
    longint start;
    start = cycle;
    while (u_model.state[f] != CLOSED || u_model.expected_done.size() != 0) begin
      cycles(1);
      if (cycle - start > limit) begin
        fail($sformatf("flow %0d did not complete within %0d cycles", f, limit));
        return;
      end
    end
  endtask

  task automatic run_findings();
    // covers review findings:
    //   1  opens and refills mixed into back-to-back descriptors on every bank
    //   3  refill of a flow whose last packet is in the pipeline, with the set full
    //   4  unscheduled prefix of zero
    //   5  immediate reopen with stale data and grants inside and beyond the reuse delay
    //   7  trace_done_ready held low with single-packet flows
    //   8  grants to closed flows right after reset, and in flight across a core reset
    //   9  pe_tx_ready and trace_done_ready always high, each transfer checked once
    //   12 prefix write with flows open
    int a;
    logic [31:0] value;
    quiet_knobs();

    // 8
    #(200.0);
    u_ring.flush();
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    first_cycle_accesses(-1);
    for (int i = 0; i < 8; i++)
      direct({1'b1, 31'b0, 16'(random_range(1, 65535)), 6'b0, 10'(random_range(0, 1023))});
    cycles(300);
    ring_cycles(4);
    check_counters("grants after reset");

    // 4
    configure(4, 16, 0, 64);
    for (int i = 0; i < 24; i++)
      open_flow(pick_free_flow(-1), bytes_for(random_range(1, 80)));
    drain(100000, "prefix 0");
    configure(2, 1, 0, 64);
    for (int i = 0; i < 6; i++)
      open_flow(pick_free_flow(-1), bytes_for(random_range(1, 12)));
    drain(100000, "prefix 0, window 1");
    check_counters("prefix 0");

    // 8, in flight across a core reset
    configure(4, 16, 4, 64);
    fork
      traffic(2500, 30, 1, 60, 0);
      begin
        cycles(1500);
        core_reset_pulse(200.0);
        first_cycle_accesses(-1);
        reg_write(REUSE_DELAY, 64);
      end
    join
    drain(100000, "grants across a core reset");
    check_counters("grants across a core reset");

    // 12
    configure(4, 16, 8, 64);
    a = pick_free_flow(-1);
    flow_hold[a] = 1;
    open_flow(a, 100 * 256);
    wait_sent(a, 8, 2000);
    reg_write(PREFIX, 128);
    reg_read(PREFIX, value);
    flow_hold[a] = 0;
    drain(100000, "prefix write with a flow open");
    reg_write(PREFIX, 128);
    reg_write(PREFIX, 8);

    // 7
    done_hold = 1;
    for (int i = 0; i < 200; i++)
      open_flow(pick_free_flow(-1), random_range(1, 256));
    cycles(3000);
    for (int i = 0; i < 20; i++) begin
      done_hold = 0;
      cycles(random_range(2, 30));
      done_hold = 1;
      cycles(random_range(50, 400));
    end
    done_hold = 0;
    drain(100000, "trace_done held low");
    check_counters("trace_done held low");

    // 5
    configure(1, 16, 4, 600);
    net_min = 8;
    net_max = 40;
    for (int rep = 0; rep < 4; rep++) begin
      int f;
      longint closed_at;
      f = pick_free_flow(rep);
      open_flow(f, bytes_for(10));
      wait_completed(f, 20000);
      closed_at = u_model.completed_at[f];
      open_flow(f, bytes_for(random_range(60, 200)));
      inject(closed_at + 50, {1'b0, 31'b0, 16'd3, 6'b0, 10'(f)});
      inject(closed_at + 120, {1'b1, 31'b0, 16'd10, 6'b0, 10'(f)});
      inject(closed_at + 400, {1'b0, 31'b0, 16'd9, 6'b0, 10'(f)});
      inject(closed_at + 590, {1'b1, 31'b0, 16'd8, 6'b0, 10'(f)});
      inject(closed_at + 900, {1'b1, 31'b0, 16'd6, 6'b0, 10'(f)});
      inject(closed_at + 1200, {1'b0, 31'b0, 16'd1, 6'b0, 10'(f)});
      inject(closed_at + 1300, {1'b1, 31'b0, 16'd100, 6'b0, 10'(f)});
      open_flow(pick_free_flow(rep), bytes_for(random_range(1, 30)));
    end
    drain(200000, "reopen");
    check_counters("reopen");

    // 1, 3, 9
    configure(8, 128, 16, 64);
    quiet_knobs();
    duplicate_percent = 5;
    net_min = 10;
    net_max = 80;
    backlog = 1;
    traffic(9000, 150, 17, 60, 0);
    backlog = 0;
    drain(200000, "full active set");
    check_counters("full active set");
  endtask

  task automatic run_drops();
    quiet_knobs();
    bring_up(200.0, 200.0);
    configure(8, 32, 8, 64);
    tx_ready_percent = 80;
    reorder_percent = 10;
    drop_permille = 4;
    drop_flow_limit = 3;
    traffic(8000, 30, 10, 150, 5);
    drop_permille = 0;
    drain(200000, "drops");
    $display("drops: %0d descriptors dropped, %0d flows left open", drops, u_model.open_count());
    if (drops == 0)
      fail("no descriptor was dropped");
    check_counters("drops");
    core_reset_pulse(MIN_RESET_NS);
    cycles(300);
    check_reset_values();
    reg_write(REUSE_DELAY, 64);
    traffic(2000, 20, 1, 60, 5);
    drain(100000, "after drops and reset");
    check_counters("after drops and reset");
  endtask

  task automatic run_ring();
    logic [31:0] value;
    bit got;
    int status;
    logic [7:0] bytes [7];
    longint end_cycle;
    quiet_knobs();
    bring_up(200.0, 200.0);
    check_reset_values();
    for (int i = 0; i < 6; i++) begin
      reg_write(OVERCOMMIT, 32'(random_range(1, 8)));
      reg_write(GRANT_WINDOW, 32'(random_range(1, 128)));
      reg_write(PREFIX, 32'(random_range(0, 128)));
      reg_write(REUSE_DELAY, $urandom);
      reg_write(IDLE_TIMEOUT, $urandom);
      check_config_values();
      check_timestamp();
    end
    configure(4, 32, 16, 64);
    reg_write(IDLE_TIMEOUT, 32'h0000_4000);

    // through emulated nodes: master, upstream node, block, downstream node, master
    chain_mode = 1'b1;
    ring_cycles(10);
    fork
      traffic(6000, 20, 1, 100, 10);
      for (int i = 0; i < 8; i++) begin
        logic [31:0] word;
        word = $urandom;
        ring_access(1, 8'h21, word, 0, got, status, value);
        if (!got || status != OK || value != word)
          fail($sformatf("upstream node write: got %0d status %0d data %h", got, status, value));
        ring_access(1, 8'h22, ~word, 2, got, status, value);
        if (!got || status != OK || value != ~word)
          fail($sformatf("downstream node write: got %0d status %0d data %h", got, status, value));
        ring_access(0, 8'h21, 32'h0, 2, got, status, value);
        if (!got || value != {8'hE2, 8'h21, 16'h5a00})
          fail($sformatf("downstream node read: got %0d data %h", got, value));
        reg_write_hop(OVERCOMMIT, 32'(random_range(1, 8)), 1);
        reg_read_hop(OVERCOMMIT, value, 1);
        reg_read_hop(8'h30, value, 1);
        u_ring.send_frame(8'h03, 8'h00, 8'(OVERCOMMIT), 32'h0, 7);
        u_ring.receive(80, got, bytes, end_cycle);
        if (!got || bytes[0] != 8'h00 || bytes[1] != 8'h00 || bytes[2] != 8'(OVERCOMMIT))
          fail("request for hop 3 did not come round as a request for hop 0");
      end
    join
    chain_mode = 1'b0;
    ring_cycles(10);
    drain(100000, "ring");
    check_counters("ring");
  endtask


  // core reset edges a quarter cycle after a rising edge of clk, far from the edges that sample them
  task automatic slot_phase_reset(input int low_cycles, output int first);
    @(posedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b0;
    repeat (low_cycles) @(posedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b1;
    first = 0;
    for (int count = 1; count <= 16 && first == 0; count++) begin
      @(posedge clk);
      #(period_ns / 4.0);
      if (pe_rx_ready)
        first = count;
    end
  endtask

  // the reset ends 2 to 3 edges after rst_n rises, and pe_rx_ready can first be high in the third cycle after it
  task automatic slot_phase_after_resets();
    int lengths [6] = '{68, 69, 70, 71, 80, 97};
    int reference;
    reference = 0;
    foreach (lengths[i]) begin
      int first;
      slot_phase_reset(lengths[i], first);
      if (first < 4 || first > 5)
        fail($sformatf("core reset of %0d cycles: pe_rx_ready first high after edge %0d of clk from the rise of rst_n, expected edge 4 or 5",
                       lengths[i], first));
      else if (reference == 0)
        reference = first;
      else if (first != reference)
        fail($sformatf("core reset of %0d cycles: pe_rx_ready first high after edge %0d from the rise of rst_n, after edge %0d for an earlier reset",
                       lengths[i], first, reference));
      cycles(300);
      reg_write(REUSE_DELAY, 64);
    end
    $display("directed: pe_rx_ready first high after edge %0d of clk from the rise of rst_n", reference);
  endtask

  // each of the 1,024 flow ids opened once, so that every bit of the open, waiting and ready vectors is set and cleared
  // in group order, many flows of one group wait for the pacer while others of the group are set and cleared
  task automatic open_every_flow(input int prefix, input int low, input int high, input int concurrent, input bit by_group);
    int order [$];
    configure(4, 2, prefix, 64);
    for (int group = 0; group < FLOWS / 32; group++) begin
      int members [$];
      for (int row = 0; row < 32; row++)
        members.push_back(group * 32 + row);
      members.shuffle();
      order = {order, members};
    end
    if (!by_group)
      order.shuffle();
    foreach (order[i]) begin
      while (u_model.open_count() + open_queue.size() >= concurrent)
        cycles(1);
      open_flow(order[i], bytes_for(random_range(low, high)));
    end
    drain(200000, "every flow id");
  endtask

  // ready flows within one group and across groups, sent from the prefix alone so that no grant masks a pick
  task automatic pacer_fairness();
    configure(1, 8, 128, 64);
    for (int round = 0; round < 6; round++) begin
      int members [$];
      int group;
      int count;
      group = random_range(0, 31);
      count = random_range(3, 5);
      if (round == 0)
        members = '{group * 32 + 2, group * 32 + 5, group * 32 + 12};
      while (members.size() < count) begin
        int f;
        int found [$];
        f = (round < 4) ? group * 32 + random_range(0, 31) : random_range(0, FLOWS - 1);
        found = members.find_index(x) with (x == f || (round >= 4 && x / 32 == f / 32));
        if (found.size() == 0)
          members.push_back(f);
      end
      fair_list = members;
      fair_limit = 32 * (members.size() - 1);
      foreach (members[i]) begin
        fair_member[members[i]] = 1;
        fair_others[members[i]] = 0;
      end
      foreach (members[i])
        open_flow(members[i], bytes_for(random_range(100, 128)));
      drain(100000, "pacer fairness");
      foreach (members[i])
        fair_member[members[i]] = 0;
      fair_list.delete();
    end
    $display("directed: at most %0d packets of other ready flows between two packets of one flow", fair_worst);
  endtask

  // opens to a bank in which the pacer writes back after nearly every packet and grants are read in most slots
  task automatic opens_beside_writebacks();
    int bank;
    longint longest;
    longint previous;
    int bound;
    bank = random_range(0, 3);
    configure(8, 1, 1, 64);
    net_min = 4;
    net_max = 4;
    for (int i = 0; i < 40; i++)
      open_flow(pick_free_flow(bank), bytes_for(random_range(150, 250)));
    wait_opens(20000);
    cycles(1500);
    longest = 0;
    previous = 0;

    // the idle open latency, and a wait of 16 slots and a guard slot for each of the start-time read, the write and the
    // grant-and-sent write
    bound = 17 + 3 * 17 * 2;
    for (int i = 0; i < 30; i++) begin
      int f;
      f = pick_free_flow(bank);
      open_flow(f, bytes_for(random_range(1, 4)));
      wait_open_taken(f, 5000);
      if (previous > 0 && last_open_transfer - previous > longest)
        longest = last_open_transfer - previous;
      if (previous > 0 && last_open_transfer - previous > bound)
        fail($sformatf("open of flow %0d taken %0d cycles after the previous open in bank %0d; the bound is %0d",
                       f, last_open_transfer - previous, bank, bound));
      previous = last_open_transfer;
    end
    $display("directed: opens beside write-backs in bank %0d taken at most %0d cycles apart", bank, longest);
    drain(400000, "opens beside write-backs");
    net_min = 8;
    net_max = 40;
  endtask

  // review finding 2: a second rise of the offset swept across the pick of the grant for the first
  task automatic grant_rise_at_pick();
    logic [63:0] held [$];
    configure(1, 1, 48, 64);
    latency_mode = 1;
    for (int rep = 0; rep < 2; rep++) begin
      int f;
      f = pick_free_flow(rep);
      flow_hold[f] = 1;
      open_flow(f, 100 * 256 - random_range(0, 255));
      wait_sent(f, 48, 4000);
      cycles(60);
      take_held(f, held);
      held.sort() with (item[31:16]);
      if (held.size() != 48)
        fail($sformatf("flow %0d: %0d descriptors held, expected 48", f, held.size()));
      for (int j = 0; j + 1 < held.size(); j += 2) begin
        direct(held[j]);
        while (inject_queue.size() > 0 || rx_presenting)
          cycles(1);
        cycles(2 * ((j / 2) % 12));
        direct(held[j + 1]);
        while (inject_queue.size() > 0 || rx_presenting)
          cycles(1);
        cycles(40);
        foreach (latency_flow[k])
          fail($sformatf("grant for flow %0d offset %0d raised at cycle %0d never sent", latency_flow[k], latency_offset[k],
                         latency_time[k]));
        latency_flow.delete();
        latency_offset.delete();
        latency_time.delete();
      end
      flow_hold[f] = 0;
      drain(100000, "grant rise at pick");
    end
    latency_mode = 0;
  endtask

  // review finding 19: a PREFIX write swept across the drop check of an open
  task automatic prefix_write_inside_open();
    longint start;
    longint span;
    configure(4, 8, 20, 64);
    fork
      begin
        wait (u_ring.sending);
        start = cycle;
      end
      reg_write(PREFIX, 20);
    join
    span = cycle - start;
    for (longint offset = 0; offset < span; offset += 3) begin
      int f;
      bit got;
      int status;
      logic [31:0] seen;
      int expected;
      f = pick_free_flow(-1);
      flow_hold[f] = 1;
      fork
        ring_access(1, PREFIX, 32'd8, 0, got, status, seen);
        begin
          wait (u_ring.sending);
          cycles(int'(offset));
          open_flow(f, 30 * 256);
        end
      join
      expected = 20;
      if (!got)
        fail($sformatf("PREFIX write at open offset %0d: no response", offset));
      else if (status == OK && seen == 8) begin
        u_model.cfg_prefix = 8;
        expected = 8;
      end
      else if (status != 1 || seen != 20)
        fail($sformatf("PREFIX write at open offset %0d: status %0d data %0d", offset, status, seen));
      wait_open_taken(f, 2000);
      cycles(200);
      if (u_model.sent[f] != expected)
        fail($sformatf("PREFIX write at open offset %0d answered with status %0d, and flow %0d sent %0d packets before any grant, expected %0d",
                       offset, status, f, u_model.sent[f], expected));
      u_model.allowance[f] = expected;
      u_model.prefix_at_open[f] = expected;
      flow_hold[f] = 0;
      drain(100000, "prefix write inside an open");
      if (u_model.cfg_prefix != 20)
        reg_write(PREFIX, 20);
    end
  endtask

  // review finding 17: a grant waits behind a held pe_tx register while its flow completes and is reopened
  task automatic grant_held_across_reopen();
    int f;
    int other;
    longint completed;
    bit watching;
    configure(1, 8, 2, 300);
    f = pick_free_flow(0);
    other = pick_free_flow(1);
    flow_hold[f] = 1;
    flow_hold[other] = 1;
    open_flow(f, 6 * 256);
    wait_sent(f, 2, 3000);
    cycles(40);
    tx_block = 1;
    open_flow(other, 2 * 256);
    while (!pe_tx_valid)
      cycles(1);
    for (int p = 0; p < 6; p++)
      direct({1'b0, 31'b0, 16'(p), 6'b0, 10'(f)});
    while (u_model.state[f] != CLOSED)
      cycles(1);
    completed = u_model.completed_at[f];
    while (cycle < completed + 100)
      cycles(1);

    // the packet engine may hold pe_tx_ready low for any time, here past the reopen's reuse delay
    tx_release_count = 1;
    while (tx_release_count > 0)
      cycles(1);
    open_flow(f, 3 * 256);
    while (queued_open[f] || cycle < completed + 300 + 60) begin
      cycles(1);
      if (queued_open[f] && cycle > completed + 360) begin
        fail($sformatf("reopen of flow %0d not taken within %0d cycles of its completion", f, cycle - completed));
        break;
      end
    end
    if (pe_tx_valid && pe_tx_data[79] && int'(pe_tx_data[9:0]) == f)
      fail($sformatf("grant of flow %0d loaded into pe_tx after its completion", f));

    // each descriptor must come back within REUSE_DELAY - 16 cycles of its transfer
    if (!pe_tx_valid)
      fail("pe_tx empty while descriptors wait for it");
    watching = pe_tx_valid;
    watch_tx = pe_tx_data;
    watch_tx_at = 0;
    watch_rx_at = 0;
    tx_block = 0;
    flow_hold[f] = 0;
    flow_hold[other] = 0;
    while (watching && watch_rx_at == 0 && cycle < completed + 2000)
      cycles(1);
    if (watching && (watch_tx_at == 0 || watch_rx_at == 0 || watch_rx_at - watch_tx_at > 300 - 16))
      fail($sformatf("bench: descriptor %h transferred at cycle %0d and returned at cycle %0d, past the packet engine's bound",
                     watch_tx, watch_tx_at, watch_rx_at));
    watch_tx = '0;
    drain(100000, "grant held across a reopen");
  endtask

  // ring requests sent one cycle after the previous response has been seen
  task automatic ring_back_to_back();
    logic [31:0] value;
    u_ring.request_gap = 1;
    for (int i = 0; i < 10; i++) begin
      reg_write(OVERCOMMIT, 32'(random_range(0, 9)));
      reg_read(OVERCOMMIT, value);
      reg_read(8'h0D, value);
      reg_write(IDLE_TIMEOUT, $urandom);
      reg_read(IDLE_TIMEOUT, value);
      reg_write(GRANT_WINDOW, 32'(random_range(1, 130)));
      reg_read(STATUS, value);
      reg_write(TIMESTAMP, 32'h1);
      reg_read(PREFIX, value);
      reg_write(PREFIX, 32'(random_range(0, 130)));
    end
    u_ring.request_gap = 4;
    reg_write(IDLE_TIMEOUT, 32'h0000_4000);
  endtask

  task automatic run_directed();
    quiet_knobs();
    bring_up(200.0, 200.0);
    slot_phase_after_resets();
    open_every_flow(12, 4, 12, 40, 1);
    open_every_flow(1, 1, 3, 40, 0);
    open_every_flow(0, 1, 2, 40, 0);
    check_counters("every flow id");
    pacer_fairness();
    opens_beside_writebacks();
    grant_rise_at_pick();
    prefix_write_inside_open();
    grant_held_across_reopen();
    ring_back_to_back();
    check_counters("directed");
  endtask

  // cases of the rules on idle entries, zero-byte and zero-allowance opens, PREFIX writes beside an open, and grants
  // held in the pe_tx register

  function automatic bit all_closed(input int flows [$]);
    foreach (flows[i])
      if (u_model.state[flows[i]] != CLOSED)
        return 0;
    return 1;
  endfunction

  function automatic bit all_received(input int flows [$]);
    foreach (flows[i])
      if (u_model.first_rx[flows[i]] == NEVER)
        return 0;
    return 1;
  endfunction

  task automatic read_status_fields(output int open_flows, output int entries);
    logic [31:0] value;
    reg_read(STATUS, value);
    open_flows = int'(value[10:0]);
    entries = int'(value[22:16]);
  endtask

  task automatic expect_entries(input int expected, input string where);
    int open_flows;
    int entries;
    read_status_fields(open_flows, entries);
    if (entries != expected)
      fail($sformatf("%s: STATUS active-set entries %0d, expected %0d", where, entries, expected));
    if (open_flows != u_model.open_count())
      fail($sformatf("%s: STATUS open flows %0d, expected %0d", where, open_flows, u_model.open_count()));
  endtask

  task automatic wait_until(input longint when);
    while (cycle < when)
      cycles(1);
  endtask

  task automatic wait_closed(input int flows [$], input longint limit, input string what);
    longint start;
    start = cycle;
    while (!all_closed(flows) || u_model.expected_done.size() != 0) begin
      cycles(1);
      if (cycle - start > limit) begin
        fail($sformatf("%s: flows not completed within %0d cycles", what, limit));
        dump_state();
        return;
      end
    end
  endtask

  // IDLE_TIMEOUT takes any value with status OK
  task automatic idle_timeout_register();
    logic [31:0] value;
    logic [31:0] values [7] = '{32'h0000_0000, 32'h0000_0001, 32'h0000_07D0, 32'h0000_FFFF, 32'h8000_0000, 32'hFFFF_FFFF,
                                32'h0000_4000};
    reg_read(IDLE_TIMEOUT, value);
    if (value != 32'h0000_4000)
      fail($sformatf("IDLE_TIMEOUT reads %h after the core reset, expected 00004000", value));
    foreach (values[i]) begin
      reg_write(IDLE_TIMEOUT, values[i]);
      reg_read(IDLE_TIMEOUT, value);
    end
  endtask

  // k flows lose a packet while they hold the first k places of the set, with larger flows behind them
  task automatic lost_packet_case(input int k, input int timeout);
    int lossy_set [$];
    int behind [$];
    int grants [$];
    longint first_after [$];
    longint granted_after [$];
    longint idle_first;
    longint idle_last;
    longint granted;
    longint released;
    longint start;
    configure(k, 8, 4, 64);
    reg_write(IDLE_TIMEOUT, timeout);

    // the lost flows go idle at any phase of the idle ticks
    cycles(random_range(0, timeout));
    lost.delete();
    hold_after_loss = 1;
    for (int i = 0; i < k; i++) begin
      int f;
      f = pick_free_flow(-1);
      lossy_set.push_back(f);
      lose_flow.push_back(f);
      lose_packet.push_back(6);
      open_flow(f, (16 + 14 * i) * 256);
    end
    start = cycle;
    while (!all_received(lossy_set) && cycle - start < 2000)
      cycles(1);
    for (int i = 0; i < 3; i++) begin
      int f;
      f = pick_free_flow(-1);
      behind.push_back(f);
      open_flow(f, bytes_for(40 + 10 * i));
    end
    start = cycle;
    while ((lost.size() < k || !all_received(behind)) && cycle - start < 5000)
      cycles(1);
    if (lost.size() < k || !all_received(behind))
      fail($sformatf("k = %0d: %0d of %0d packets lost, flows behind received %0d", k, lost.size(), k, all_received(behind)));

    // the first flow behind is granted one to two ticks after the first lost flow's last placement or grant
    granted = NEVER;
    while (granted == NEVER && cycle - start < 2 * timeout + 5000) begin
      cycles(1);
      foreach (behind[i])
        if (u_model.first_grant[behind[i]] != NEVER && (granted == NEVER || u_model.first_grant[behind[i]] < granted))
          granted = u_model.first_grant[behind[i]];
    end
    idle_first = u_model.idle_since[lossy_set[0]];
    idle_last = idle_first;
    foreach (lossy_set[i]) begin
      if (u_model.idle_since[lossy_set[i]] < idle_first)
        idle_first = u_model.idle_since[lossy_set[i]];
      if (u_model.idle_since[lossy_set[i]] > idle_last)
        idle_last = u_model.idle_since[lossy_set[i]];
    end
    if (granted == NEVER)
      fail($sformatf("k = %0d, IDLE_TIMEOUT %0d: no flow behind the lost flows granted within %0d cycles", k, timeout,
                     cycle - idle_first));
    else if (granted < idle_first + timeout - 4 || granted > idle_first + 2 * timeout + 40)
      fail($sformatf("k = %0d, IDLE_TIMEOUT %0d: first grant behind the lost flows %0d cycles after the last placement or grant of the first of them, expected %0d to %0d",
                     k, timeout, granted - idle_first, timeout - 4, 2 * timeout + 40));
    else
      $display("cases: k = %0d, IDLE_TIMEOUT %0d: flows behind the lost packets granted %0d cycles after the lost flows went idle",
               k, timeout, granted - idle_first);
    wait_closed(behind, 100000, "flows behind lost packets");

    // the lost flows stay open outside the set
    wait_until(idle_last + 2 * timeout + 100);
    expect_entries(0, $sformatf("k = %0d, lost flows idle", k));

    // their later packets place them again, and each is granted at its current offset
    foreach (lossy_set[i]) begin
      grants.push_back(u_model.grant_count[lossy_set[i]]);
      first_after.push_back(0);
      granted_after.push_back(0);
    end
    released = cycle;
    foreach (lossy_set[i])
      flow_hold[lossy_set[i]] = 0;
    while (cycle < released + 400) begin
      cycles(1);
      foreach (lossy_set[i]) begin
        int f;
        f = lossy_set[i];
        if (first_after[i] == 0 && rx_at[f] > released)
          first_after[i] = rx_at[f];
        if (granted_after[i] == 0 && u_model.grant_count[f] > grants[i])
          granted_after[i] = u_model.last_grant[f];
      end
    end
    foreach (lossy_set[i]) begin
      int f;
      int current;
      f = lossy_set[i];
      current = (u_model.packets[f] < u_model.base[f] + 8) ? u_model.packets[f] : u_model.base[f] + 8;
      if (first_after[i] == 0)
        fail($sformatf("lost flow %0d: no packet returned after its release", f));
      else if (granted_after[i] == 0)
        fail($sformatf("lost flow %0d: not granted again after its packet at cycle %0d", f, first_after[i]));
      else if (granted_after[i] - first_after[i] > 12 + 2 * k)
        fail($sformatf("lost flow %0d: granted %0d cycles after its packet placed it again", f, granted_after[i] - first_after[i]));
      if (u_model.last_grant_offset[f] != current)
        fail($sformatf("lost flow %0d placed again: last grant offset %0d, current offset %0d", f, u_model.last_grant_offset[f],
                       current));
    end
    expect_entries(k, $sformatf("k = %0d, lost flows placed again", k));
    idle_last = 0;
    foreach (lossy_set[i])
      if (u_model.idle_since[lossy_set[i]] > idle_last)
        idle_last = u_model.idle_since[lossy_set[i]];
    wait_until(idle_last + 2 * timeout + 100);
    expect_entries(0, $sformatf("k = %0d, lost flows idle again", k));

    // the lost packets turn up late and the flows complete
    foreach (lost[i]) begin
      direct(lost[i]);
      u_model.lossy[int'(lost[i][9:0])] = 0;
    end
    lost.delete();
    hold_after_loss = 0;
    drain(100000, "lost packets delivered late");
    reg_write(IDLE_TIMEOUT, 32'h0000_4000);
    check_counters("lost packets");
  endtask

  // IDLE_TIMEOUT 0 keeps the entry of a flow with a lost packet at the head, until the removal is enabled again
  task automatic lost_packet_disabled(input int timeout);
    int f;
    int behind;
    int waiting_flows [$];
    longint start;
    longint written;
    configure(1, 8, 4, 64);
    reg_write(IDLE_TIMEOUT, 0);
    lost.delete();
    hold_after_loss = 1;
    f = pick_free_flow(-1);
    lose_flow.push_back(f);
    lose_packet.push_back(6);
    open_flow(f, 16 * 256);
    start = cycle;
    while (u_model.first_rx[f] == NEVER && cycle - start < 2000)
      cycles(1);
    behind = pick_free_flow(-1);
    open_flow(behind, bytes_for(40));
    while ((lost.size() == 0 || u_model.first_rx[behind] == NEVER) && cycle - start < 5000)
      cycles(1);
    cycles(200);
    wait_until(u_model.idle_since[f] + 3 * timeout);
    if (u_model.first_grant[behind] != NEVER)
      fail($sformatf("IDLE_TIMEOUT 0: flow %0d behind the lost flow %0d granted at cycle %0d", behind, f, u_model.first_grant[behind]));
    expect_entries(2, "IDLE_TIMEOUT 0, lost flow idle");
    reg_write(IDLE_TIMEOUT, timeout);
    written = cycle;
    while (u_model.first_grant[behind] == NEVER && cycle < written + 2 * timeout + 2000)
      cycles(1);
    if (u_model.first_grant[behind] == NEVER || u_model.first_grant[behind] > written + 2 * timeout + 40)
      fail($sformatf("IDLE_TIMEOUT set to %0d again at cycle %0d: flow %0d behind the lost flow first granted at cycle %0d",
                     timeout, written, behind, u_model.first_grant[behind]));
    waiting_flows.push_back(behind);
    wait_closed(waiting_flows, 100000, "flow behind a lost packet");
    flow_hold[f] = 0;
    foreach (lost[i]) begin
      direct(lost[i]);
      u_model.lossy[int'(lost[i][9:0])] = 0;
    end
    lost.delete();
    hold_after_loss = 0;
    drain(100000, "lost packet delivered late");
    reg_write(IDLE_TIMEOUT, 32'h0000_4000);
    check_counters("idle removal off");
  endtask

  // an idle period shorter than a round trip: entries leave the set and come back with their next packet
  task automatic short_idle_timeout();
    configure(2, 8, 4, 64);
    reg_write(IDLE_TIMEOUT, 24);
    net_min = 20;
    net_max = 60;
    traffic(4000, 70, 10, 120, 5);
    drain(100000, "short idle timeout");
    net_min = 8;
    net_max = 40;
    reg_write(IDLE_TIMEOUT, 32'h0000_4000);
    check_counters("short idle timeout");
  endtask

  // zero-byte opens are dropped, never count as open and never refuse a PREFIX write
  task automatic zero_byte_open_case();
    int f;
    int open_ids [$];
    longint start;
    longint span;
    logic [31:0] value;
    configure(4, 16, 8, 64);
    f = pick_free_flow(-1);
    open_flow(f, 0);
    wait_opens(2000);
    cycles(20);
    expect_entries(0, "zero-byte open");
    reg_read(OPENS_DROPPED, value);
    reg_write(PREFIX, 0);

    // PREFIX writes swept across a zero-byte open, one cycle at a time
    fork
      begin
        wait (u_ring.sending);
        start = cycle;
      end
      reg_write(PREFIX, 6);
    join
    span = cycle - start;
    for (longint offset = 0; offset < span; offset++) begin
      bit got;
      int status;
      logic [31:0] seen;
      int written;
      written = (offset % 2 == 0) ? 0 : 6;
      fork
        ring_access(1, PREFIX, 32'(written), 0, got, status, seen);
        begin
          wait (u_ring.sending);
          cycles(int'(offset));
          open_flow(f, 0);
        end
      join
      if (!got || status != OK || int'(seen) != written)
        fail($sformatf("PREFIX write of %0d beside a zero-byte open at offset %0d: got %0d status %0d data %0d", written, offset,
                       got, status, seen));
      else
        u_model.cfg_prefix = written;
      wait_opens(2000);
    end
    reg_read(PREFIX, value);

    // k = 1, PREFIX 0: zero-byte opens beside flows in the set
    configure(1, 16, 0, 64);
    u_model.rank_enable = 1;
    for (int i = 0; i < 3; i++) begin
      open_ids.push_back(pick_free_flow(-1));
      open_flow(open_ids[i], bytes_for(30 + 15 * i));
    end
    wait_opens(2000);
    foreach (open_ids[i])
      open_flow(pick_free_flow(open_ids[i] % 4), 0);
    open_flow(open_ids[0], 0);
    wait_opens(2000);
    check_status("zero-byte opens beside open flows");
    drain(100000, "zero-byte opens beside open flows");
    u_model.rank_enable = 0;
    reg_write(PREFIX, 4);
    check_counters("zero-byte opens");
  endtask

  // a PREFIX write swept cycle by cycle across an open of a size between the old and the new prefix, so that a
  // sender and a receiver that took different prefixes show as a hang or as grants to a flow within its prefix
  task automatic prefix_write_sweep();
    longint start;
    longint span;
    longint first_applied;
    int applied;
    int refused;
    configure(4, 8, 20, 64);
    fork
      begin
        wait (u_ring.sending);
        start = cycle;
      end
      reg_write(PREFIX, 20);
    join
    span = cycle - start;
    first_applied = -1;
    applied = 0;
    refused = 0;
    for (longint offset = 0; offset < span; offset++) begin
      int f;
      bit got;
      int status;
      logic [31:0] seen;
      int expected;
      int expected_sent;
      f = pick_free_flow(-1);
      flow_hold[f] = 1;
      fork
        ring_access(1, PREFIX, 32'd8, 0, got, status, seen);
        begin
          wait (u_ring.sending);
          cycles(int'(offset));
          open_flow(f, 11 * 256 + random_range(1, 256));
        end
      join
      expected = 20;
      if (!got)
        fail($sformatf("PREFIX write at open offset %0d: no response", offset));
      else if (status == OK && seen == 8) begin
        u_model.cfg_prefix = 8;
        expected = 8;
        applied++;
        if (first_applied < 0)
          first_applied = offset;
      end
      else if (status == 1 && seen == 20) begin
        refused++;
        if (first_applied >= 0 && offset > first_applied + 6)
          fail($sformatf("PREFIX write refused with the open at offset %0d, applied with the open at offset %0d", offset,
                         first_applied));
      end
      else
        fail($sformatf("PREFIX write at open offset %0d: status %0d data %0d", offset, status, seen));
      wait_open_taken(f, 2000);
      cycles(120);
      expected_sent = (expected < 12) ? expected : 12;
      if (u_model.sent[f] != expected_sent)
        fail($sformatf("PREFIX write at open offset %0d answered with status %0d, and flow %0d sent %0d packets before any grant, expected %0d",
                       offset, status, f, u_model.sent[f], expected_sent));
      u_model.allowance[f] = expected_sent;
      u_model.prefix_at_open[f] = expected;
      flow_hold[f] = 0;
      drain(20000, "PREFIX write swept across an open");
      reg_write(PREFIX, 20);
    end
    $display("cases: PREFIX write swept across an open at %0d offsets, applied at %0d, refused at %0d", span, applied, refused);
    if (applied == 0 || refused == 0)
      fail("the PREFIX write sweep did not cross the open's drop check");
    check_counters("PREFIX write sweep");
  endtask

  // PREFIX 0, k = 1 and a full active set: a one-packet open places itself at the head and is granted at once
  task automatic zero_prefix_full_set();
    int large_flows [$];
    int entries;
    int open_flows;
    int f;
    longint taken;
    configure(1, 64, 0, 64);
    for (int i = 0; i < 100; i++) begin
      int g;
      g = pick_free_flow(-1);
      flow_hold[g] = 1;
      large_flows.push_back(g);
      open_flow(g, bytes_for(random_range(40, 80)));
    end

    // flows that wait for their first grant stay opening in the model, so only the transfers are awaited
    wait_open_taken(large_flows[large_flows.size() - 1], 20000);
    cycles(200);
    read_status_fields(open_flows, entries);
    $display("cases: %0d flows open, %0d active-set entries in use", open_flows, entries);
    if (open_flows != large_flows.size())
      fail($sformatf("PREFIX 0, full set: STATUS open flows %0d, expected %0d", open_flows, large_flows.size()));
    if (entries < 32 || entries > 96 || entries >= open_flows)
      fail($sformatf("PREFIX 0: %0d active-set entries in use with %0d flows open, expected a full set", entries, open_flows));
    f = pick_free_flow(-1);
    open_flow(f, random_range(1, 256));
    wait_open_taken(f, 2000);
    taken = last_open_transfer;
    while (u_model.first_grant[f] == NEVER && cycle < taken + 400)
      cycles(1);
    if (u_model.first_grant[f] == NEVER)
      fail($sformatf("PREFIX 0, full set: one-packet flow %0d not granted within 400 cycles of its open", f));
    else if (u_model.first_grant[f] - taken > 40)
      fail($sformatf("PREFIX 0, full set: one-packet flow %0d granted %0d cycles after its open, the bound is 40", f,
                     u_model.first_grant[f] - taken));
    else
      $display("cases: PREFIX 0, full set: one-packet flow granted %0d cycles after its open", u_model.first_grant[f] - taken);
    while (u_model.state[f] != CLOSED && cycle < taken + 1000)
      cycles(1);
    if (u_model.state[f] != CLOSED)
      fail($sformatf("PREFIX 0, full set: one-packet flow %0d not completed", f));
    foreach (large_flows[i])
      if (u_model.state[large_flows[i]] == CLOSED)
        fail($sformatf("PREFIX 0, full set: large flow %0d completed before the one-packet flow", large_flows[i]));
    foreach (large_flows[i])
      flow_hold[large_flows[i]] = 0;
    drain(300000, "PREFIX 0, full set");
    check_counters("PREFIX 0, full set");
  endtask

  // a grant held in the pe_tx register for longer than REUSE_DELAY while its flow completes and is reopened
  task automatic grant_held_long();
    int f;
    int other;
    longint start;
    longint completed;
    longint reopened;
    logic [79:0] stale;
    logic [63:0] held [$];
    bit ready_seen;
    configure(1, 8, 2, 300);
    f = pick_free_flow(0);
    other = pick_free_flow(1);
    flow_hold[f] = 1;
    open_flow(f, 6 * 256);
    wait_sent(f, 2, 3000);
    cycles(40);

    // packet 0 returns and raises f's offset to all 6 packets; the grant waits in the held register
    tx_block = 1;
    direct({1'b0, 31'b0, 16'd0, 6'b0, 10'(f)});
    start = cycle;
    while (!pe_tx_valid && cycle - start < 200)
      cycles(1);
    stale = pe_tx_data;
    if (!pe_tx_valid || !stale[79] || int'(stale[9:0]) != f)
      fail($sformatf("grant of flow %0d not in the pe_tx register (valid %0d data %h)", f, pe_tx_valid, stale));
    for (int p = 1; p < 6; p++)
      direct({1'b0, 31'b0, 16'(p), 6'b0, 10'(f)});
    while (u_model.state[f] != CLOSED && cycle - start < 1000)
      cycles(1);
    completed = u_model.completed_at[f];

    // pe_tx_ready stays low past the reuse delay, and the reopen waits at its reuse check with trace_open_ready low
    wait_until(completed + 300 + 100);
    open_flow(f, 3 * 256);
    open_flow(other, 2 * 256);
    wait_open_taken(f, 200);
    reopened = last_open_transfer;
    ready_seen = 0;
    while (cycle < reopened + 200) begin
      cycles(1);
      if (trace_open_ready)
        ready_seen = 1;
    end
    if (ready_seen)
      fail($sformatf("trace_open_ready high after the reopen of flow %0d while a grant of its completed use is held in pe_tx", f));
    if (!queued_open[other])
      fail($sformatf("open of flow %0d taken while a grant of completed flow %0d is held in pe_tx", other, f));

    // the old use's packets are discarded; the grant leaves and comes back at once, and it must be dropped
    take_held(f, held);
    discarded += held.size();
    watch_tx = stale;
    watch_tx_at = 0;
    tx_release_count = 1;
    while (tx_release_count > 0)
      cycles(1);
    tx_block = 0;
    cycles(50);
    take_held(f, held);
    foreach (held[i])
      direct(held[i]);
    while (queued_open[other] || cycle < watch_tx_at + 300) begin
      cycles(1);
      if (cycle < watch_tx_at + 300 - 1 && trace_open_ready)
        ready_seen = 1;
      if (cycle > watch_tx_at + 2000) begin
        fail($sformatf("open of flow %0d not taken within 2000 cycles of the held grant's transfer", other));
        break;
      end
    end
    if (ready_seen)
      fail($sformatf("trace_open_ready high within REUSE_DELAY of the transfer at cycle %0d of a grant of completed flow %0d",
                     watch_tx_at, f));
    if (u_model.open_time[other] < watch_tx_at + 300)
      fail($sformatf("open of flow %0d taken at cycle %0d, within REUSE_DELAY of the held grant's transfer at cycle %0d", other,
                     u_model.open_time[other], watch_tx_at));
    watch_tx = '0;
    wait_sent(f, 2, 2000);
    cycles(150);
    if (u_model.sent[f] != 2)
      fail($sformatf("reopened flow %0d sent %0d packets before its own grants, its prefix is 2", f, u_model.sent[f]));
    flow_hold[f] = 0;
    drain(100000, "grant held across completion and reopen");
    check_counters("grant held across completion and reopen");
  endtask

  // two flows of a random bank, each with 128 descriptors held back, then returned alternately, one in every slot,
  // so that their reads and write-backs fill both bank-cycles of the bank for about 256 slots
  task automatic fill_bank(output int bank, output int pair [2]);
    logic [63:0] held [2][$];

    bank = random_range(0, 3);
    configure(1, 8, 128, 64);
    foreach (pair[i]) begin
      pair[i] = pick_free_flow(bank);
      flow_hold[pair[i]] = 1;
      open_flow(pair[i], 128 * 256);
    end
    foreach (pair[i])
      wait_sent(pair[i], 128, 4000);
    cycles(100);
    foreach (pair[i]) begin
      take_held(pair[i], held[i]);
      held[i].sort() with (item[31:16]);
      if (held[i].size() != 128)
        fail($sformatf("flow %0d: %0d descriptors held, expected 128", pair[i], held[i].size()));
    end
    for (int p = 0; p < held[0].size() && p < held[1].size(); p++) begin
      direct(held[0][p]);
      direct(held[1][p]);
    end
  endtask

  // an open in a bank whose receive bank-cycles are all taken, and an open beside a pacer write-back in every slot
  task automatic open_wait_case();
    int bank;
    int bound;
    int waiter;
    int follower;
    int unsent;
    longint taken;
    longint start;
    longint data_start;
    int pair [2];
    int burst [$];

    // the idle open latency, and a wait of 16 slots and a guard slot for each of the start-time read, the write and the
    // grant-and-sent write
    bound = 17 + 3 * 17 * 2;

    fill_bank(bank, pair);
    while (inject_queue.size() > 2 * 128 - 16)
      cycles(1);
    waiter = pick_free_flow(bank);
    follower = pick_free_flow((bank + 1) % 4);
    open_flow(waiter, bytes_for(random_range(1, 4)));
    open_flow(follower, bytes_for(random_range(1, 4)));
    wait_open_taken(waiter, 2000);
    taken = last_open_transfer;
    wait_open_taken(follower, 2000);
    if (last_open_transfer - taken > bound)
      fail($sformatf("open of flow %0d in bank %0d, where received descriptors use both bank-cycles in every slot, took %0d cycles; the bound is %0d",
                     waiter, bank, last_open_transfer - taken, bound));
    else if (inject_queue.size() == 0)
      fail($sformatf("bench: received descriptors of bank %0d ran out before the open of flow %0d was carried out", bank, waiter));
    else
      $display("cases: open behind received descriptors in every slot of its bank carried out in %0d cycles",
               last_open_transfer - taken);
    foreach (pair[i])
      flow_hold[pair[i]] = 0;
    drain(100000, "open behind received descriptors");

    // one-packet flows wait behind a held pe_tx, then every slot ends a turn with a write-back
    configure(1, 8, 1, 64);
    tx_block = 1;
    for (int i = 0; i < 120; i++) begin
      int f;
      f = pick_free_flow(-1);
      flow_hold[f] = 1;
      burst.push_back(f);
      open_flow(f, random_range(1, 256));
    end
    wait_open_taken(burst[burst.size() - 1], 20000);
    cycles(100);
    tx_block = 0;
    data_start = tx_data_transfers;
    start = cycle;
    while (tx_data_transfers < data_start + 8 && cycle < start + 200)
      cycles(1);
    waiter = pick_free_flow(-1);
    follower = pick_free_flow(-1);
    open_flow(waiter, random_range(1, 256));
    open_flow(follower, random_range(1, 256));
    wait_open_taken(waiter, 2000);
    taken = last_open_transfer;
    wait_open_taken(follower, 2000);
    unsent = 0;
    foreach (burst[i])
      if (u_model.sent[burst[i]] == 0)
        unsent++;
    if (last_open_transfer - taken > bound)
      fail($sformatf("open of flow %0d beside a pacer write-back in every slot took %0d cycles; the bound is %0d",
                     waiter, last_open_transfer - taken, bound));
    else if (unsent == 0)
      fail($sformatf("bench: one-packet flows ran out before the open of flow %0d was carried out", waiter));
    else
      $display("cases: open beside a write-back in every slot carried out in %0d cycles, %0d one-packet flows still unsent",
               last_open_transfer - taken, unsent);
    foreach (burst[i])
      flow_hold[burst[i]] = 0;
    drain(100000, "open beside write-backs");
    check_counters("open waits");
  endtask

  // opens queued behind received descriptors that fill both bank-cycles of their bank, so that each open starves in
  // turn and its guard slots come close together
  task automatic guard_pair_case();
    int bank;
    int pair [2];
    int waiters [$];
    int count;
    int closest;
    longint start;
    longint previous;

    fill_bank(bank, pair);
    start = cycle;
    while (inject_queue.size() > 2 * 128 - 8)
      cycles(1);

    // opens of the busy bank one after another
    for (int i = 0; i < 6; i++) begin
      int f;
      f = pick_free_flow(bank);
      waiters.push_back(f);
      open_flow(f, bytes_for(random_range(1, 4)));
    end
    foreach (waiters[i])
      wait_open_taken(waiters[i], 4000);
    if (inject_queue.size() == 0)
      fail($sformatf("bench: received descriptors of bank %0d ran out before the last open was carried out", bank));
    foreach (pair[i])
      flow_hold[pair[i]] = 0;
    drain(100000, "guard pair");

    count = 0;
    closest = 0;
    previous = NEVER;
    foreach (guard_cycles[i])
      if (guard_cycles[i] >= start) begin
        count++;
        if (previous != NEVER && (closest == 0 || int'(guard_cycles[i] - previous) / 2 < closest))
          closest = int'(guard_cycles[i] - previous) / 2;
        previous = guard_cycles[i];
      end
    $display("cases: guard pair in bank %0d: %0d guard slots, the closest two %0d slots apart", bank, count, closest);
    if (count < 2)
      fail($sformatf("bench: guard pair in bank %0d produced %0d guard slots, expected at least 2", bank, count));
    check_counters("guard pair");
  endtask

  string case_name = "";

  // +case=NAME runs one case alone
  function automatic bit case_wanted(input string name);
    return case_name == "" || case_name == name;
  endfunction

  task automatic run_cases();
    void'($value$plusargs("case=%s", case_name));
    quiet_knobs();
    bring_up(200.0, 200.0);
    check_reset_values();
    if (case_wanted("zero_byte"))
      zero_byte_open_case();
    if (case_wanted("prefix_sweep"))
      prefix_write_sweep();
    if (case_wanted("idle")) begin
      idle_timeout_register();
      lost_packet_case(1, 2000);
      lost_packet_case(2, 2000);
      lost_packet_disabled(2000);
      short_idle_timeout();
    end
    if (case_wanted("zero_prefix"))
      zero_prefix_full_set();
    if (case_wanted("grant_held"))
      grant_held_long();
    if (case_wanted("open_wait"))
      open_wait_case();
    if (case_wanted("guard_pair"))
      guard_pair_case();
    check_counters("cases");
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("run %s seed %0d clock %0.3f ns ring phase %0.3f ns", test_name, seed, period_ns, ring_phase_ns);
    case (test_name)
      "workload": run_workload();
      "latency": run_latency();
      "long_flow": run_long_flow();
      "backpressure": run_backpressure();
      "errors": run_errors();
      "reset": run_reset();
      "reset_sweep": run_reset_sweep();
      "findings": run_findings();
      "drops": run_drops();
      "ring": run_ring();
      "directed": run_directed();
      "cases": run_cases();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
