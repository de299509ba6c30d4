module tgen_model;

  localparam int FLOWS = 1024;
  localparam int CLOSED = 0;
  localparam int OPENING = 1;
  localparam int OPEN = 2;
  localparam longint NEVER = -(64'sd1 <<< 40);
  localparam int MAX_BYTES = 16776960;
  localparam int STATUS_OK = 0;
  localparam int STATUS_REFUSED = 1;
  localparam int STATUS_NO_REGISTER = 3;

  int errors = 0;
  int error_limit = 30;

  // configuration as the block holds it
  int cfg_enable = 1;
  int cfg_overcommit = 4;
  int cfg_grant_window = 64;
  int cfg_prefix = 32;
  longint cfg_reuse_delay = 4096;
  longint cfg_idle_timeout = 16384;

  // counters as the block counts them
  longint count_rx_dropped = 0;
  longint count_rx_duplicates = 0;
  longint count_grants_dropped = 0;
  longint count_opens_dropped = 0;
  longint count_completed = 0;

  // per flow state of the current use of each flow id
  int state [FLOWS];
  int total_bytes [FLOWS];
  int packets [FLOWS];
  longint open_time [FLOWS];
  longint open_bound [FLOWS];
  longint reuse_base [FLOWS];
  longint settle_time [FLOWS];
  int base [FLOWS];
  logic [127:0] window [FLOWS];
  int remaining [FLOWS];
  int allowance [FLOWS];
  int sent [FLOWS];
  int window_max [FLOWS];
  bit window_lowered [FLOWS];
  int max_grant [FLOWS];
  int offset [FLOWS];
  longint first_rx [FLOWS];
  bit lossy [FLOWS];
  bit closed_by_completion [FLOWS];
  int previous_packets [FLOWS];
  longint completed_at [FLOWS];
  longint grants_at_close [FLOWS];
  int prefix_at_open [FLOWS];
  longint allowance_time [FLOWS];
  longint last_data [FLOWS];
  longint idle_since [FLOWS];
  longint first_grant [FLOWS];
  longint last_grant [FLOWS];
  int grant_count [FLOWS];
  int last_grant_offset [FLOWS];
  int prior_packets [FLOWS];
  bit prior_completed [FLOWS];
  longint prior_completed_at [FLOWS];
  longint prior_grants_at_close [FLOWS];
  bit held_by_stale [FLOWS];
  longint longest_wait = 0;
  int longest_wait_flow = 0;
  longint longest_wait_at = 0;
  longint now_cycle = 0;

  longint tx_grants = 0;

  // a grant of a completed flow held in the pe_tx register holds every open, and for the reuse delay after it leaves
  bit stale_held = 0;
  longint stale_until = 0;
  int stale_flow = 0;

  int open_list [$];
  logic [63:0] expected_done [$];

  // first-k check, valid only while no flow can be outside the active set
  bit rank_enable = 0;
  longint rank_after = 0;
  int rank_limit = 32;
  int rank_checks = 0;

  function automatic void fail(input longint t, input string message);
    errors++;
    if (errors <= error_limit)
      $display("BENCH FAIL cycle %0d: %s", t, message);
  endfunction

  function automatic int min2(input int a, input int b);
    return (a < b) ? a : b;
  endfunction

  function automatic int max2(input int a, input int b);
    return (a > b) ? a : b;
  endfunction

  function automatic void clear_flow(input int f);
    state[f] = CLOSED;
    total_bytes[f] = 0;
    packets[f] = 0;
    open_time[f] = 0;
    open_bound[f] = 0;
    settle_time[f] = NEVER;
    base[f] = 0;
    window[f] = '0;
    remaining[f] = 0;
    allowance[f] = 0;
    sent[f] = 0;
    window_max[f] = 0;
    window_lowered[f] = 0;
    max_grant[f] = 0;
    offset[f] = 0;
    first_rx[f] = NEVER;
    lossy[f] = 0;
    closed_by_completion[f] = 0;
    previous_packets[f] = 0;
    completed_at[f] = NEVER;
    grants_at_close[f] = 0;
    prefix_at_open[f] = 0;
    allowance_time[f] = NEVER;
    last_data[f] = NEVER;
    idle_since[f] = NEVER;
    first_grant[f] = NEVER;
    last_grant[f] = NEVER;
    grant_count[f] = 0;
    last_grant_offset[f] = 0;
    prior_packets[f] = 0;
    prior_completed[f] = 0;
    prior_completed_at[f] = NEVER;
    prior_grants_at_close[f] = 0;
    held_by_stale[f] = 0;
  endfunction

  // the core reset took effect: every flow closed, counters and configuration at reset values
  function automatic void core_reset();
    for (int f = 0; f < FLOWS; f++) begin
      clear_flow(f);
      reuse_base[f] = 0;
    end
    cfg_enable = 1;
    cfg_overcommit = 4;
    cfg_grant_window = 64;
    cfg_prefix = 32;
    cfg_reuse_delay = 4096;
    cfg_idle_timeout = 16384;
    stale_held = 0;
    stale_until = 0;
    count_rx_dropped = 0;
    count_rx_duplicates = 0;
    count_grants_dropped = 0;
    count_opens_dropped = 0;
    count_completed = 0;
    tx_grants = 0;
    open_list.delete();
    expected_done.delete();
  endfunction

  // start-time words hold zero after the reset and the timestamp restarts near this cycle
  function automatic void core_release(input longint t);
    for (int f = 0; f < FLOWS; f++)
      reuse_base[f] = t;
  endfunction

  function automatic void remove_open(input int f);
    int index [$];
    index = open_list.find_first_index(x) with (x == f);
    if (index.size() > 0)
      open_list.delete(index[0]);
  endfunction

  // 0: the block certainly sees the flow closed, 1: certainly open, 2: either
  function automatic int certainty(input int f, input longint t, input bit grant);
    if (state[f] == OPEN)
      return 1;
    if (t < (grant ? settle_time[f] : completed_at[f] + 4))
      return 2;
    if (state[f] == OPENING && t >= open_bound[f])
      return 2;
    return 0;
  endfunction

  function automatic int open_count();
    return open_list.size();
  endfunction

  function automatic int opening_count();
    int n = 0;
    foreach (open_list[i])
      if (state[open_list[i]] == OPENING)
        n++;
    return n;
  endfunction

  function automatic int pending_count();
    int n = 0;
    foreach (open_list[i])
      if (!lossy[open_list[i]])
        n++;
    return n;
  endfunction

  // some open flow has had granted packets unsent for a while
  function automatic bit ready_work();
    foreach (open_list[i])
      if (state[open_list[i]] == OPEN && allowance[open_list[i]] > sent[open_list[i]] && allowance_time[open_list[i]] + 16 < now_cycle)
        return 1;
    return 0;
  endfunction

  function automatic string describe_work();
    string text;
    text = "";
    foreach (open_list[i])
      if (state[open_list[i]] == OPEN && allowance[open_list[i]] > sent[open_list[i]] && allowance_time[open_list[i]] + 16 < now_cycle)
        text = {text, $sformatf("flow %0d has sent %0d of %0d allowed, last at cycle %0d; ", open_list[i], sent[open_list[i]],
                                allowance[open_list[i]], last_data[open_list[i]])};
    return text;
  endfunction

  function automatic bit needs_set(input int f);
    return packets[f] > prefix_at_open[f];
  endfunction

  function automatic int set_demand();
    int n = 0;
    foreach (open_list[i])
      if (needs_set(open_list[i]))
        n++;
    return n;
  endfunction

  // trace_open transfer; returns 1 when the open is legal and will be carried out
  function automatic bit on_open(input longint t, input logic [63:0] data);
    int f;
    int bytes;
    f = int'(data[9:0]);
    bytes = int'(data[39:16]);
    if (bytes == 0 || bytes > MAX_BYTES || state[f] != CLOSED) begin
      count_opens_dropped++;
      return 0;
    end
    if (t < settle_time[f])
      fail(t, $sformatf("bench: open of flow %0d inside its completion window", f));
    begin
      int earlier_packets;
      bit earlier_completed;
      longint earlier_completed_at;
      longint earlier_grants;
      earlier_packets = previous_packets[f];
      earlier_completed = closed_by_completion[f];
      earlier_completed_at = completed_at[f];
      earlier_grants = grants_at_close[f];
      clear_flow(f);
      prior_packets[f] = earlier_packets;
      prior_completed[f] = earlier_completed;
      prior_completed_at[f] = earlier_completed_at;
      prior_grants_at_close[f] = earlier_grants;
    end
    state[f] = OPENING;
    total_bytes[f] = bytes;
    packets[f] = (bytes + 255) / 256;
    open_time[f] = t;
    open_bound[f] = (t + 1 > reuse_base[f] + cfg_reuse_delay) ? t + 1 : reuse_base[f] + cfg_reuse_delay;
    if (stale_held) begin
      held_by_stale[f] = 1;
      if (open_bound[f] < t + 2)
        open_bound[f] = t + 2;
    end
    if (open_bound[f] < stale_until)
      open_bound[f] = stale_until;
    idle_since[f] = t;
    remaining[f] = packets[f];
    allowance[f] = min2(packets[f], cfg_prefix);
    allowance_time[f] = open_bound[f];
    prefix_at_open[f] = cfg_prefix;
    window_max[f] = cfg_grant_window;
    open_list.push_back(f);
    update_rank_window(t);
    return 1;
  endfunction

  function automatic void update_rank_window(input longint t);
    if (set_demand() > rank_limit)
      rank_after = t + 1000000000;
    else if (rank_after > t + 100000000)
      rank_after = t + 200;
  endfunction

  function automatic void complete(input int f, input longint t);
    logic [63:0] record;
    record[9:0] = 10'(f);
    record[15:10] = '0;
    record[31:16] = 16'(packets[f]);
    record[63:32] = 32'(t - open_time[f]);
    expected_done.push_back(record);
    count_completed++;
    previous_packets[f] = packets[f];
    completed_at[f] = t;
    grants_at_close[f] = tx_grants;
    state[f] = CLOSED;
    settle_time[f] = t + 16;
    reuse_base[f] = t;
    closed_by_completion[f] = 1;
    remove_open(f);
    update_rank_window(t);
  endfunction

  // pe_rx transfer; returns the new grant offset when the update raised it, else 0
  function automatic int on_rx(input longint t, input logic [63:0] data);
    int f;
    int value;
    int sure;
    int run;
    int next_offset;
    f = int'(data[9:0]);
    value = int'(data[31:16]);
    // the slot after the completing descriptor still sees the flow open
    if (!data[63] && state[f] == CLOSED && closed_by_completion[f] && t > completed_at[f] && t < completed_at[f] + 4) begin
      if (value >= previous_packets[f])
        count_rx_dropped++;
      else
        count_rx_duplicates++;
      return 0;
    end
    sure = certainty(f, t, data[63]);
    if (sure == 2) begin
      fail(t, $sformatf("bench: descriptor %h delivered while flow %0d is between states", data, f));
      return 0;
    end
    if (data[63]) begin
      if (sure == 0)
        count_grants_dropped++;
      else if (min2(value, packets[f]) > allowance[f]) begin
        if (allowance[f] <= sent[f])
          allowance_time[f] = t;
        allowance[f] = min2(value, packets[f]);
      end
      return 0;
    end
    if (sure == 0 || value >= packets[f] || value >= base[f] + 128) begin
      count_rx_dropped++;
      return 0;
    end
    if (value < base[f] || window[f][value - base[f]]) begin
      count_rx_duplicates++;
      return 0;
    end
    window[f][value - base[f]] = 1'b1;
    remaining[f]--;
    run = 0;
    while (run < 128 && window[f][run])
      run++;
    window[f] = window[f] >> run;
    base[f] += run;
    if (first_rx[f] == NEVER)
      first_rx[f] = t;
    if (remaining[f] == 0) begin
      complete(f, t);
      return 0;
    end
    if (!needs_set(f))
      return 0;
    idle_since[f] = t;
    next_offset = min2(packets[f], base[f] + cfg_grant_window);
    if (next_offset > offset[f]) begin
      offset[f] = next_offset;
      return next_offset;
    end
    return 0;
  endfunction

  // a flow ahead of f for certain when grant issue picked f
  function automatic bit surely_ahead(input int g, input int f, input longint t);
    if (g == f || state[g] != OPEN || !needs_set(g) || remaining[g] == 0)
      return 0;
    if (first_rx[g] == NEVER || first_rx[g] > t - 40)
      return 0;
    // an entry without a placement or a grant for an idle period may have left the set
    if (cfg_idle_timeout != 0 && t - idle_since[g] > cfg_idle_timeout - 16)
      return 0;
    return remaining[g] + 8 < remaining[f];
  endfunction

  function automatic void rank_check(input int f, input longint t);
    int ahead = 0;
    if (!rank_enable || t < rank_after)
      return;
    foreach (open_list[i])
      if (surely_ahead(open_list[i], f, t))
        ahead++;
    rank_checks++;
    if (ahead >= cfg_overcommit)
      fail(t, $sformatf("grant to flow %0d (remaining %0d) while %0d flows with fewer remaining packets hold the first %0d places",
                        f, remaining[f], ahead, cfg_overcommit));
  endfunction

  // completion time of the use of flow g that a grant in the pe_tx register belongs to, when that use has completed
  function automatic bit completed_use(input int g, output longint done_at);
    done_at = NEVER;
    if (state[g] == CLOSED && closed_by_completion[g])
      done_at = completed_at[g];
    else if (state[g] == OPENING && prior_completed[g])
      done_at = prior_completed_at[g];
    return done_at != NEVER;
  endfunction

  // the pe_tx register in this cycle; a grant loaded by the completing descriptor's transfer and still held after c5
  // surely holds every open that has not passed its reuse check
  function automatic void observe_tx(input longint now, input bit valid, input logic [79:0] data, input longint loaded);
    int g;
    longint done_at;
    stale_held = 0;
    if (!valid || !data[79])
      return;
    g = int'(data[9:0]);
    if (!completed_use(g, done_at) || loaded > done_at || now < done_at + 6)
      return;
    stale_held = 1;
    stale_flow = g;
    foreach (open_list[i]) begin
      int h;
      h = open_list[i];
      if (state[h] == OPENING && (held_by_stale[h] || open_bound[h] >= done_at + 10)) begin
        held_by_stale[h] = 1;
        if (open_bound[h] < now + 2)
          open_bound[h] = now + 2;
        if (allowance_time[h] < open_bound[h])
          allowance_time[h] = open_bound[h];
      end
    end
  endfunction

  // the held grant transfers: opens wait for the reuse delay from here
  function automatic void stale_transfer(input longint t);
    stale_until = t + cfg_reuse_delay;
    foreach (open_list[i]) begin
      int h;
      h = open_list[i];
      if (state[h] == OPENING && (held_by_stale[h] || open_bound[h] > t + 4) && open_bound[h] < stale_until) begin
        open_bound[h] = stale_until;
        allowance_time[h] = stale_until;
      end
      held_by_stale[h] = 0;
    end
    stale_held = 0;
  endfunction

  // pe_tx transfer
  function automatic void on_tx(input longint t, input logic [79:0] data);
    int f;
    int value;
    int length;
    int expected_length;
    int bound;
    f = int'(data[9:0]);
    value = int'(data[31:16]);
    if (data[78:72] != 0 || data[47:41] != 0 || data[15:10] != 0)
      fail(t, $sformatf("pe_tx %h: zero fields not zero", data));
    if (data[79]) begin
      tx_grants++;
      if (data[71:48] != 0 || data[40:32] != 0)
        fail(t, $sformatf("pe_tx grant %h: bytes or length field not zero", data));
      if (state[f] == OPENING && t >= open_bound[f] && allowance[f] == 0 && !(stale_held && stale_flow == f))
        state[f] = OPEN;
      if (stale_held && stale_flow == f)
        stale_transfer(t);
      if (state[f] == OPEN) begin
        if (!needs_set(f))
          fail(t, $sformatf("grant flow %0d offset %0d: its %0d packets are within its prefix of %0d", f, value, packets[f],
                            prefix_at_open[f]));
        if (first_grant[f] == NEVER)
          first_grant[f] = t;
        last_grant[f] = t;
        grant_count[f]++;
        last_grant_offset[f] = value;
        idle_since[f] = t;
        bound = min2(packets[f], base[f] + window_max[f]);
        if (value == 0 || value > bound)
          fail(t, $sformatf("grant flow %0d offset %0d outside 1..%0d (packets %0d, base %0d)",
                            f, value, bound, packets[f], base[f]));
        if (value < max_grant[f] && !window_lowered[f])
          fail(t, $sformatf("grant flow %0d offset %0d below earlier grant %0d", f, value, max_grant[f]));
        if (value > max_grant[f]) begin
          rank_check(f, t);
          max_grant[f] = value;
        end
      end
      else if (state[f] == OPENING) begin
        // a grant of the id's completed use, held in the pe_tx register across the reopen
        if (!prior_completed[f])
          fail(t, $sformatf("grant flow %0d offset %0d: flow not open", f, value));
        else if (tx_grants - prior_grants_at_close[f] > 3)
          fail(t, $sformatf("grant flow %0d offset %0d: flow reopened, its earlier use closed %0d grants ago", f, value,
                            tx_grants - prior_grants_at_close[f]));
        else if (value > prior_packets[f])
          fail(t, $sformatf("grant flow %0d offset %0d above its closed use's %0d packets", f, value, prior_packets[f]));
      end
      else if (!closed_by_completion[f])
        fail(t, $sformatf("grant flow %0d offset %0d: flow not open", f, value));
      else if (tx_grants - grants_at_close[f] > 3)
        fail(t, $sformatf("grant flow %0d offset %0d: flow closed %0d grants ago", f, value, tx_grants - grants_at_close[f]));
      else if (value > previous_packets[f])
        fail(t, $sformatf("grant flow %0d offset %0d above its closed use's %0d packets", f, value, previous_packets[f]));
      return;
    end
    if (state[f] == OPENING) begin
      if (t < open_bound[f])
        fail(t, $sformatf("data flow %0d packet %0d sent before its open could take effect (cycle %0d)", f, value, open_bound[f]));
      state[f] = OPEN;
    end
    if (state[f] != OPEN) begin
      fail(t, $sformatf("data flow %0d packet %0d: flow not open", f, value));
      return;
    end
    length = int'(data[40:32]);
    expected_length = (value == packets[f] - 1) ? total_bytes[f] - 256 * (packets[f] - 1) : 256;
    if (int'(data[71:48]) != total_bytes[f])
      fail(t, $sformatf("data flow %0d packet %0d: total bytes %0d, expected %0d", f, value, data[71:48], total_bytes[f]));
    if (value != sent[f])
      fail(t, $sformatf("data flow %0d: packet %0d sent, expected packet %0d next", f, value, sent[f]));
    if (value >= allowance[f])
      fail(t, $sformatf("data flow %0d packet %0d beyond allowance %0d", f, value, allowance[f]));
    if (value >= packets[f])
      fail(t, $sformatf("data flow %0d packet %0d beyond its %0d packets", f, value, packets[f]));
    if (value < packets[f] && length != expected_length)
      fail(t, $sformatf("data flow %0d packet %0d: length %0d, expected %0d", f, value, length, expected_length));
    if (t - ((last_data[f] > allowance_time[f]) ? last_data[f] : allowance_time[f]) > longest_wait) begin
      longest_wait = t - ((last_data[f] > allowance_time[f]) ? last_data[f] : allowance_time[f]);
      longest_wait_flow = f;
      longest_wait_at = t;
    end
    last_data[f] = t;
    sent[f] = value + 1;
  endfunction

  // trace_done transfer
  function automatic void on_done(input longint t, input logic [63:0] data);
    logic [63:0] expected;
    if (expected_done.size() == 0) begin
      fail(t, $sformatf("completion record %h (flow %0d packets %0d elapsed %0d) not expected",
                        data, data[9:0], data[31:16], data[63:32]));
      return;
    end
    expected = expected_done.pop_front();
    if (data !== expected)
      fail(t, $sformatf("completion record flow %0d packets %0d elapsed %0d, expected flow %0d packets %0d elapsed %0d",
                        data[9:0], data[31:16], data[63:32], expected[9:0], expected[31:16], expected[63:32]));
  endfunction

  // a grant window write was sent; offsets of open flows may use either value until the response
  function automatic void window_write_begin(input int value);
    foreach (open_list[i]) begin
      if (value > window_max[open_list[i]])
        window_max[open_list[i]] = value;
      if (value < cfg_grant_window)
        window_lowered[open_list[i]] = 1;
    end
  endfunction

  function automatic void reuse_delay_written(input longint value);
    cfg_reuse_delay = value;
    foreach (open_list[i]) begin
      int f;
      longint bound;
      f = open_list[i];
      if (state[f] == OPENING) begin
        bound = (open_time[f] + 1 > reuse_base[f] + value) ? open_time[f] + 1 : reuse_base[f] + value;
        if (bound < open_bound[f])
          open_bound[f] = bound;
      end
    end
  endfunction

  // register file: expected outcome of a write, applied to the model when it succeeds
  function automatic void expect_write(input int address, input logic [31:0] data, input bit any_open,
                                       output int status, output logic [31:0] value, output bit data_known);
    status = STATUS_OK;
    value = 0;
    data_known = 1;
    case (address)
      8'h00: begin
        cfg_enable = int'(data[0]);
        value = {31'b0, data[0]};
      end
      8'h01: begin
        if (data[3:0] >= 1 && data[3:0] <= 8)
          cfg_overcommit = int'(data[3:0]);
        else
          status = STATUS_REFUSED;
        value = 32'(cfg_overcommit);
      end
      8'h02: begin
        if (data[7:0] >= 1 && data[7:0] <= 128)
          cfg_grant_window = int'(data[7:0]);
        else
          status = STATUS_REFUSED;
        value = 32'(cfg_grant_window);
      end
      8'h03: begin
        if (data[7:0] <= 128 && !any_open)
          cfg_prefix = int'(data[7:0]);
        else
          status = STATUS_REFUSED;
        value = 32'(cfg_prefix);
      end
      8'h04: begin
        reuse_delay_written(longint'(data));
        value = data;
      end
      8'h07: begin
        cfg_idle_timeout = longint'(data);
        value = data;
      end
      8'h08: count_rx_dropped = 0;
      8'h09: count_rx_duplicates = 0;
      8'h0A: count_grants_dropped = 0;
      8'h0B: count_opens_dropped = 0;
      8'h0C: count_completed = 0;
      default: status = STATUS_NO_REGISTER;
    endcase
  endfunction

  // register file: expected outcome of a read; data_known is 0 for status and timestamp
  function automatic void expect_read(input int address, output int status, output logic [31:0] value,
                                      output bit data_known);
    status = STATUS_OK;
    value = 0;
    data_known = 1;
    case (address)
      8'h00: value = 32'(cfg_enable);
      8'h01: value = 32'(cfg_overcommit);
      8'h02: value = 32'(cfg_grant_window);
      8'h03: value = 32'(cfg_prefix);
      8'h04: value = 32'(cfg_reuse_delay);
      8'h05: data_known = 0;
      8'h06: data_known = 0;
      8'h07: value = 32'(cfg_idle_timeout);
      8'h08: value = 32'(count_rx_dropped);
      8'h09: value = 32'(count_rx_duplicates);
      8'h0A: value = 32'(count_grants_dropped);
      8'h0B: value = 32'(count_opens_dropped);
      8'h0C: value = 32'(count_completed);
      default: status = STATUS_NO_REGISTER;
    endcase
  endfunction

  function automatic string describe(input int f);
    return $sformatf("flow %0d state %0d bytes %0d packets %0d base %0d remaining %0d allowance %0d sent %0d granted %0d lossy %0d",
                     f, state[f], total_bytes[f], packets[f], base[f], remaining[f], allowance[f], sent[f], max_grant[f], lossy[f]);
  endfunction

  initial begin
    for (int f = 0; f < FLOWS; f++) begin
      clear_flow(f);
      reuse_base[f] = 0;
    end
  end

endmodule
