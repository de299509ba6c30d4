Metal-only change, testbench: CONTROL bit 1 (grant_hold) in the reference model and a run that holds grants
(the specification, Metal-only change: grant hold).
- tgen_model: CONTROL writes set enable and grant_hold together, and reads return both. From the response of a
  write that sets the hold until a write that clears it is sent, or a core reset, at most HOLD_GRANTS grants may
  leave on pe_tx.
- tgen_tb: +test=grant_hold holds the cases of the change: the reset value and read-back; writes that change bit 1
  alone with enable at 1 and at 0; holds set in mid-traffic at random phases, half of them with pe_tx_ready low
  across the write; a hold longer than twice IDLE_TIMEOUT after every granted packet has arrived, at K = 1 and 3,
  set while the network holds the flows' descriptors, with flows of 80 packets or more, so that none is granted to
  its end before the hold, after which the first grants follow the remaining packet counts at their accumulated
  offsets and every flow completes; a completion and opens with and without a prefix inside a hold, once the opens
  have transferred; a ring reset alone that keeps the hold and a core reset that clears it; and the grant latency
  after the holds against the latency before them.
Applied by make meco-src to the copy in build/tgen_meco/src with patch -p1, after eco/*.patch and eco/meco/rtl.patch.

diff -ruN a/tb/tgen_model.sv b/tb/tgen_model.sv
--- a/tb/tgen_model.sv
+++ b/tb/tgen_model.sv
@@ -11,11 +11,15 @@
   localparam int STATUS_REFUSED = 1;
   localparam int STATUS_NO_REGISTER = 3;
 
+  // grants that may leave after a write of CONTROL.grant_hold has taken effect
+  localparam int HOLD_GRANTS = 2;
+
   int errors = 0;
   int error_limit = 30;
 
   // configuration as the block holds it
   int cfg_enable = 1;
+  int cfg_grant_hold = 0;
   int cfg_overcommit = 4;
   int cfg_grant_window = 64;
   longint cfg_reuse_delay = 4096;
@@ -76,6 +80,10 @@
   // a grant window write is between its request and its response
   bit window_pending = 0;
 
+  // the hold is surely in effect from the response of the write that set it until a write that clears it is sent
+  bit hold_certain = 0;
+  int hold_grants = 0;
+
   // a grant of a completed flow held in the pe_tx register holds every open, and for the reuse delay after it leaves
   bit stale_held = 0;
   longint stale_until = 0;
@@ -150,6 +158,9 @@
       reuse_base[f] = 0;
     end
     cfg_enable = 1;
+    cfg_grant_hold = 0;
+    hold_certain = 0;
+    hold_grants = 0;
     cfg_overcommit = 4;
     cfg_grant_window = 64;
     window_pending = 0;
@@ -483,6 +494,12 @@
       fail(t, $sformatf("pe_tx %h: zero fields not zero", data));
     if (data[79]) begin
       tx_grants++;
+      if (hold_certain) begin
+        hold_grants++;
+        if (hold_grants > HOLD_GRANTS)
+          fail(t, $sformatf("grant flow %0d offset %0d is grant %0d to leave while CONTROL.grant_hold is 1; at most %0d may leave",
+                            f, value, hold_grants, HOLD_GRANTS));
+      end
       if (data[71:48] != 0 || data[40:32] != 0)
         fail(t, $sformatf("pe_tx grant %h: bytes or length field not zero", data));
       if (state[f] == OPENING && t >= open_bound[f] && allowance[f] == 0 && !(stale_held && stale_flow == f))
@@ -615,7 +632,8 @@
     case (address)
       8'h00: begin
         cfg_enable = int'(data[0]);
-        value = {31'b0, data[0]};
+        cfg_grant_hold = int'(data[1]);
+        value = {30'b0, data[1:0]};
       end
       8'h01: begin
         if (data[3:0] >= 1 && data[3:0] <= 8)
@@ -655,7 +673,7 @@
     value = 0;
     data_known = 1;
     case (address)
-      8'h00: value = 32'(cfg_enable);
+      8'h00: value = {30'b0, 1'(cfg_grant_hold), 1'(cfg_enable)};
       8'h01: value = 32'(cfg_overcommit);
       8'h02: value = 32'(cfg_grant_window);
       8'h04: value = 32'(cfg_reuse_delay);
diff -ruN a/tb/tgen_tb.sv b/tb/tgen_tb.sv
--- a/tb/tgen_tb.sv
+++ b/tb/tgen_tb.sv
@@ -270,6 +270,12 @@
   int latency_offset [$];
   longint latency_time [$];
 
+  // grants on pe_tx by flow id in any state of the flow, and in order while logged
+  longint grant_tx_at [FLOWS];
+  bit grant_log_on = 0;
+  int grant_log_flow [$];
+  int grant_log_offset [$];
+
   function automatic void fail(input string message);
     errors++;
     if (errors <= 30)
@@ -355,6 +361,7 @@
       fair_member[f] = 0;
       fair_others[f] = 0;
       rx_at[f] = 0;
+      grant_tx_at[f] = NEVER;
     end
   end
 
@@ -621,6 +628,13 @@
         fail($sformatf("first data packet of flow %0d (prefix %0d) left %0d cycles after its open; the open latency is %0d", f,
                        u_model.prefix_at_open[f], latency, OPEN_LATENCY));
     end
+    if (data[79]) begin
+      grant_tx_at[f] = t;
+      if (grant_log_on) begin
+        grant_log_flow.push_back(f);
+        grant_log_offset.push_back(value);
+      end
+    end
     if (data === watch_tx)
       watch_tx_at = t;
     network_send(t, data);
@@ -1006,8 +1020,14 @@
       u_model.rank_after = cycle + 100000;
     if (address == REUSE_DELAY && longint'(data) < u_model.cfg_reuse_delay)
       u_model.reuse_delay_written(longint'(data));
+    if (address == CONTROL && !data[1])
+      u_model.hold_certain = 0;
     ring_access(1, address, data, hop, got, status, value);
     u_model.expect_write(address, data, expected_status, expected_value, known);
+    if (address == CONTROL && data[1] && got && status == OK && !u_model.hold_certain) begin
+      u_model.hold_certain = 1;
+      u_model.hold_grants = 0;
+    end
     if (address == GRANT_WINDOW)
       u_model.window_pending = 0;
     if (address == OVERCOMMIT)
@@ -4020,6 +4040,388 @@
     check_counters("prefix");
   endtask
 
+  // CONTROL bit 1, grant hold
+
+  // flows whose offset has risen above their last grant
+  function automatic int grants_due(input int flows [$]);
+    int n = 0;
+    foreach (flows[i])
+      if (u_model.state[flows[i]] == OPEN && u_model.offset[flows[i]] > u_model.max_grant[flows[i]])
+        n++;
+    return n;
+  endfunction
+
+  // every open flow has sent its allowance and every packet sent has arrived
+  function automatic bit granted_all_arrived();
+    if (net_count != 0 || rx_presenting || inject_queue.size() != 0)
+      return 0;
+    foreach (u_model.open_list[i]) begin
+      int f;
+      f = u_model.open_list[i];
+      if (u_model.state[f] == OPENING ? u_model.allowance[f] != 0
+          : u_model.sent[f] != u_model.allowance[f] || u_model.base[f] != u_model.sent[f])
+        return 0;
+    end
+    return 1;
+  endfunction
+
+  task automatic wait_granted_arrived(input longint limit, input string what);
+    longint start;
+    start = cycle;
+    while (!granted_all_arrived()) begin
+      cycles(1);
+      if (cycle - start > limit) begin
+        fail($sformatf("%s: granted packets not all sent and received within %0d cycles", what, limit));
+        dump_state();
+        return;
+      end
+    end
+  endtask
+
+  // the largest uncontended grant latency over a few flows
+  task automatic hold_latency(output int latency);
+    configure(1, 1, 1, 64);
+    net_min = 16;
+    net_max = 16;
+    latency_max = 0;
+    latency_count = 0;
+    latency_mode = 1;
+    run_latency_flows(6, 3, 12);
+    latency_mode = 0;
+    latency = latency_max;
+    if (latency_count < 12)
+      fail($sformatf("grant hold: only %0d grants measured for latency", latency_count));
+    net_min = 8;
+    net_max = 40;
+  endtask
+
+  // reset value and read-back; a write that changes bit 1 alone leaves enable as it was
+  task automatic hold_register_case();
+    int f;
+    logic [31:0] value;
+    logic [31:0] written [7] = '{32'h3, 32'h1, 32'h2, 32'h0, 32'hFFFF_FFFF, 32'hFFFF_FFFC, 32'h1};
+    reg_read(CONTROL, value);
+    if (value !== 32'h1)
+      fail($sformatf("CONTROL reads %h after the core reset, expected 00000001", value));
+    foreach (written[i]) begin
+      reg_write(CONTROL, written[i]);
+      reg_read(CONTROL, value);
+    end
+    configure(4, 16, 8, 64);
+
+    // enable 1 kept: opens are taken with the hold set and after it is cleared
+    reg_write(CONTROL, 32'h3);
+    f = pick_free_flow(-1);
+    open_flow(f, bytes_for(6));
+    wait_open_taken(f, 400);
+    wait_completed(f, 20000);
+    reg_write(CONTROL, 32'h1);
+    f = pick_free_flow(-1);
+    open_flow(f, bytes_for(6));
+    wait_open_taken(f, 400);
+    wait_completed(f, 20000);
+
+    // enable 0 kept: an open waits while bit 1 is set and cleared
+    reg_write(CONTROL, 32'h0);
+    reg_write(CONTROL, 32'h2);
+    f = pick_free_flow(-1);
+    open_flow(f, bytes_for(6));
+    cycles(400);
+    if (!queued_open[f])
+      fail("an open was taken after a write of CONTROL 2 that changed bit 1 alone with enable 0");
+    reg_write(CONTROL, 32'h0);
+    cycles(400);
+    if (!queued_open[f])
+      fail("an open was taken after a write of CONTROL 0 that changed bit 1 alone with enable 0");
+    reg_write(CONTROL, 32'h1);
+    wait_open_taken(f, 400);
+    wait_completed(f, 20000);
+    drain(20000, "CONTROL read-back");
+  endtask
+
+  // holds set in mid-traffic at random phases of grant issue: the model counts the grants that leave after each
+  // write's response, while the send side, the receiver and the opens run on
+  task automatic hold_bound_case();
+    int flows [$];
+    configure(8, 4, 4, 64);
+    for (int i = 0; i < 32; i++) begin
+      int f;
+      f = pick_free_flow(-1);
+      flows.push_back(f);
+      open_flow(f, bytes_for(random_range(40, 120)));
+    end
+    cycles(800);
+    for (int round = 0; round < 6; round++) begin
+      longint grants_before;
+      longint rx_before;
+      longint data_before;
+      int due;
+      cycles(random_range(0, 40));
+      grants_before = u_model.tx_grants;
+      rx_before = rx_transfers;
+      data_before = tx_data_transfers;
+
+      // odd rounds hold pe_tx_ready low across the write, so that grants wait loaded in the block when it acts
+      tx_block = round % 2;
+      reg_write(CONTROL, 32'h3);
+      tx_block = 0;
+      if (u_model.tx_grants == grants_before && round % 2 == 0)
+        fail($sformatf("hold round %0d: no grant left during the write, so no grant issue was stopped", round));
+      wait_granted_arrived(3000, $sformatf("hold round %0d", round));
+      cycles(200);
+      due = grants_due(flows);
+      $display("grant_hold: round %0d, %0d grants after the response, %0d flows with a grant due, %0d received and %0d sent in the hold",
+               round, u_model.hold_grants, due, rx_transfers - rx_before, tx_data_transfers - data_before);
+      if (due < 8)
+        fail($sformatf("hold round %0d: only %0d flows have a grant due", round, due));
+      if (rx_transfers == rx_before || tx_data_transfers == data_before)
+        fail($sformatf("hold round %0d: received data or sent data stopped", round));
+      reg_write(CONTROL, 32'h1);
+      cycles(random_range(100, 400));
+    end
+    drain(200000, "grant hold in mid-traffic");
+    check_counters("grant hold in mid-traffic");
+  endtask
+
+  // a hold longer than twice IDLE_TIMEOUT after every granted packet has arrived; the entries stay, the first k
+  // grants after the release go to the flows with the fewest remaining packets at their accumulated offsets, and
+  // every flow completes
+  task automatic long_hold_case(input int k, input int timeout);
+    int flows [$];
+    int expected [$];
+    int expected_offset [$];
+    int seen [$];
+    int checked = 0;
+    longint quiet;
+    longint start;
+    int closest;
+    configure(k, 4, 4, 64);
+    reg_write(IDLE_TIMEOUT, timeout);
+    net_min = 8;
+    net_max = 40;
+
+    // a flow's offset is min(P, base + W) with W = 4, and each W packets past the prefix of 4 take a round trip of
+    // at least 24 cycles (the grant latency of 8 and at least net_min = 8 in the network each way), so by the network
+    // hold, at most 300 + 100 cycles after the opens (the two waits below), a flow has at most 4 + 16 x 4 = 68
+    // packets received and an offset of at most 72, below the smallest flow's 80 packets
+    start = cycle;
+    for (int i = 0; i < 6; i++) begin
+      int f;
+      f = pick_free_flow(-1);
+      flows.push_back(f);
+      open_flow(f, (80 + 9 * i) * 256 - random_range(0, 255));
+    end
+    wait_opens(300);
+    while (!all_received(flows) && cycle - start < 300)
+      cycles(1);
+    if (!all_received(flows))
+      fail($sformatf("bench: k = %0d, long hold: first packets of the flows not all received within 300 cycles of their opens", k));
+    cycles(random_range(0, 100));
+
+    // the network holds the flows' descriptors across the write, in which grants still leave, so that no offset
+    // reaches a flow's size before the hold has taken effect
+    foreach (flows[i])
+      flow_hold[flows[i]] = 1;
+    while (rx_presenting)
+      cycles(1);
+    closest = flows[0];
+    foreach (flows[i]) begin
+      int f;
+      f = flows[i];
+      if (u_model.offset[f] >= u_model.packets[f])
+        fail($sformatf("bench: k = %0d, long hold: flow %0d has offset %0d of its %0d packets %0d cycles after the opens, so it can be granted to its end before the hold",
+                       k, f, u_model.offset[f], u_model.packets[f], cycle - start));
+      if (u_model.packets[f] - u_model.offset[f] < u_model.packets[closest] - u_model.offset[closest])
+        closest = f;
+    end
+    $display("grant_hold: k = %0d, flows held in the network %0d cycles after their opens, flow %0d closest to its end at offset %0d of %0d packets",
+             k, cycle - start, closest, u_model.offset[closest], u_model.packets[closest]);
+    reg_write(CONTROL, 32'h3);
+    foreach (flows[i])
+      flow_hold[flows[i]] = 0;
+    wait_granted_arrived(3000, $sformatf("k = %0d, long hold", k));
+    quiet = cycle;
+    wait_until(quiet + 2 * timeout + timeout / 2);
+    expect_entries(flows.size(), $sformatf("k = %0d, %0d cycles into a hold with every granted packet received", k,
+                                           cycle - quiet));
+    foreach (flows[i])
+      if (u_model.state[flows[i]] != OPEN)
+        fail($sformatf("k = %0d: flow %0d closed during the hold", k, flows[i]));
+
+    // expected order: fewest remaining packets first
+    expected = flows;
+    expected.sort() with (u_model.remaining[item]);
+    foreach (expected[i])
+      expected_offset.push_back(u_model.offset[expected[i]]);
+    grant_log_flow.delete();
+    grant_log_offset.delete();
+    grant_log_on = 1;
+    reg_write(CONTROL, 32'h1);
+    $display("grant_hold: k = %0d, released %0d cycles after the last granted packet arrived, IDLE_TIMEOUT %0d", k,
+             cycle - quiet, timeout);
+    wait_closed(flows, 100000, $sformatf("k = %0d, flows after a long hold", k));
+    grant_log_on = 0;
+
+    // with k = 1 each flow is granted to its end before the next; otherwise only the first k picks are ordered
+    foreach (grant_log_flow[i]) begin
+      int found [$];
+      found = seen.find_index(x) with (x == grant_log_flow[i]);
+      if (found.size() == 0) begin
+        int place;
+        place = seen.size();
+        seen.push_back(grant_log_flow[i]);
+        if (place < expected.size() && (k == 1 || place < k)) begin
+          if (grant_log_flow[i] != expected[place])
+            fail($sformatf("k = %0d: grant %0d after the release went to flow %0d; flow %0d has the fewest remaining packets of those not yet granted",
+                           k, place, grant_log_flow[i], expected[place]));
+          else if (grant_log_offset[i] != expected_offset[place])
+            fail($sformatf("k = %0d: first grant of flow %0d after the release has offset %0d, expected the accumulated %0d", k,
+                           grant_log_flow[i], grant_log_offset[i], expected_offset[place]));
+          checked++;
+        end
+      end
+      else if (k == 1 && found[0] != seen.size() - 1)
+        fail($sformatf("k = 1: flow %0d granted again after flow %0d was granted", grant_log_flow[i], seen[$]));
+    end
+    $display("grant_hold: k = %0d, %0d grants after the release, the first of %0d flows in order", k, grant_log_flow.size(), checked);
+    if (checked < ((k == 1) ? flows.size() : k))
+      fail($sformatf("k = %0d: %0d grants in order after the release, expected %0d", k, checked, (k == 1) ? flows.size() : k));
+    drain(20000, "long hold");
+    reg_write(IDLE_TIMEOUT, 32'h0000_4000);
+    check_counters($sformatf("k = %0d, long hold", k));
+  endtask
+
+  // a completion and flow opens while the hold is set
+  task automatic hold_completion_open_case();
+    int done_flow;
+    int long_flow;
+    int small_flow;
+    int zero_flow;
+    int prefix_flow;
+    longint start;
+    longint set_at;
+    configure(4, 16, 4, 64);
+
+    // a flow granted to its end, held in the network, and a longer flow that still needs grants
+    done_flow = pick_free_flow(-1);
+    open_flow(done_flow, 12 * 256);
+    long_flow = pick_free_flow(-1);
+    open_flow(long_flow, 60 * 256);
+
+    // the model shows a flow id's earlier use until its open transfers
+    wait_opens(2000);
+    start = cycle;
+    while (u_model.max_grant[done_flow] < 12 && cycle - start < 2000)
+      cycles(1);
+    flow_hold[done_flow] = 1;
+    if (u_model.max_grant[done_flow] < 12)
+      fail($sformatf("flow %0d not granted to its end before the hold", done_flow));
+    reg_write(CONTROL, 32'h3);
+    set_at = cycle;
+
+    // completion inside the hold
+    flow_hold[done_flow] = 0;
+    wait_completed(done_flow, 5000);
+    if (u_model.completed_at[done_flow] < set_at)
+      fail($sformatf("flow %0d completed before the hold was set", done_flow));
+    if (grant_tx_at[done_flow] > u_model.completed_at[done_flow])
+      fail($sformatf("grant of flow %0d at cycle %0d after its completion at cycle %0d", done_flow, grant_tx_at[done_flow],
+                     u_model.completed_at[done_flow]));
+
+    // opens inside the hold: within the prefix, with no prefix, and with a prefix below the size
+    small_flow = pick_free_flow(-1);
+    open_flow_prefix(small_flow, 3 * 256, 4);
+    zero_flow = pick_free_flow(-1);
+    open_flow_prefix(zero_flow, 10 * 256, 0);
+    prefix_flow = pick_free_flow(-1);
+    open_flow_prefix(prefix_flow, 30 * 256, 4);
+    wait_queue_taken(1000, "opens in a hold");
+    wait_completed(small_flow, 5000);
+    wait_granted_arrived(3000, "opens in a hold");
+    cycles(400);
+    expect_no_grant(zero_flow, "open with prefix 0 in a hold");
+    expect_sent(zero_flow, 0, "open with prefix 0 in a hold");
+    expect_no_grant(prefix_flow, "open with prefix 4 in a hold");
+    expect_sent(prefix_flow, 4, "open with prefix 4 in a hold");
+    check_counters("completion and opens in a hold");
+
+    // after the release the flow with no prefix gets min(P, W) first, which the model checks, and all complete
+    reg_write(CONTROL, 32'h1);
+    wait_first_grant(zero_flow, 2000, "open with prefix 0 after the release");
+    wait_first_grant(prefix_flow, 2000, "open with prefix 4 after the release");
+    drain(100000, "completion and opens in a hold");
+    if (grant_tx_at[done_flow] > u_model.completed_at[done_flow])
+      fail($sformatf("grant of flow %0d at cycle %0d after its completion at cycle %0d", done_flow, grant_tx_at[done_flow],
+                     u_model.completed_at[done_flow]));
+    check_counters("completion and opens after the release");
+  endtask
+
+  // a ring reset alone keeps the hold; a core reset in mid-traffic returns CONTROL to 1 and grants run without a write
+  task automatic hold_reset_case();
+    int flows [$];
+    logic [31:0] value;
+    configure(4, 8, 4, 64);
+    for (int i = 0; i < 8; i++) begin
+      int f;
+      f = pick_free_flow(-1);
+      open_flow(f, bytes_for(random_range(30, 80)));
+    end
+    cycles(400);
+    reg_write(CONTROL, 32'h3);
+    ring_cycles(3);
+    ring_reset_pulse(MIN_RESET_NS);
+    ring_first_cycle_read(CONTROL);
+    reg_read(CONTROL, value);
+    wait_granted_arrived(3000, "ring reset in a hold");
+    cycles(200);
+    if (u_model.open_count() == 0)
+      fail("ring reset in a hold: no flow left open to hold");
+
+    core_reset_pulse(MIN_RESET_NS);
+    cycles(300);
+    check_reset_values();
+    reg_write(REUSE_DELAY, 64);
+    while (net_count > 0 || rx_presenting || inject_queue.size() > 0)
+      cycles(1);
+    configure(4, 8, 4, 64);
+    for (int i = 0; i < 8; i++) begin
+      int f;
+      f = pick_free_flow(-1);
+      flows.push_back(f);
+      if (i % 2 == 0)
+        open_flow_prefix(f, bytes_for(random_range(10, 40)), 0);
+      else
+        open_flow(f, bytes_for(random_range(10, 40)));
+    end
+    wait_queue_taken(2000, "opens after a core reset in a hold");
+    foreach (flows[i])
+      wait_first_grant(flows[i], 4000, "flow opened after a core reset in a hold");
+    drain(100000, "core reset in a hold");
+    check_counters("core reset in a hold");
+  endtask
+
+  task automatic run_grant_hold();
+    int latency_before;
+    int latency_after;
+    quiet_knobs();
+    bring_up(200.0, 200.0);
+    check_reset_values();
+    hold_latency(latency_before);
+    hold_register_case();
+    hold_bound_case();
+    long_hold_case(1, 300);
+    long_hold_case(3, 300);
+    hold_completion_open_case();
+
+    // with the bit written back to 0 the grant latency is that of a block that was never held
+    hold_latency(latency_after);
+    $display("grant_hold: grant latency %0d cycles before any hold, %0d after the holds", latency_before, latency_after);
+    if (latency_after != latency_before)
+      fail($sformatf("grant latency %0d cycles after the holds, %0d before", latency_after, latency_before));
+    hold_reset_case();
+    check_counters("grant hold");
+  endtask
+
   initial begin
     string names [$];
     if (!$value$plusargs("test=%s", test_name))
@@ -4053,6 +4455,7 @@
         "directed": run_directed();
         "cases": run_cases();
         "prefix": run_prefix();
+        "grant_hold": run_grant_hold();
         default: fail($sformatf("unknown test %s", names[i]));
       endcase
     end
