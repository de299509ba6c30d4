module tgen_pacer_picker (
  input  logic        clk,
  input  logic        core_reset,
  input  logic [31:0] group_any,
  output logic [4:0]  row_group,
  input  logic [31:0] row,
  input  logic        pick,
  input  logic        done_clear_valid,
  input  logic [9:0]  done_clear_flow,
  input  logic        exclude_flow_valid,
  input  logic [9:0]  exclude_flow,
  input  logic        exclude_bank_valid,
  input  logic [1:0]  exclude_bank,
  output logic        candidate_valid,
  output logic [9:0]  candidate_flow,
  output logic        candidate_blocked,
  output logic        ready_waiting
);

  // lowest request, by a prefix or
  function automatic logic [4:0] first_set(input logic [31:0] request);
    logic [31:0] below;
    logic [31:0] lowest;
    logic [4:0]  index;
    below = request << 1;
    for (int shift = 1; shift < 32; shift = shift * 2) begin
      below = below | (below << shift);
    end
    lowest = request & ~below;
    for (int k = 0; k < 5; k++) begin
      logic [31:0] select;
      for (int i = 0; i < 32; i++) begin
        select[i] = ((i >> k) & 1) == 1;
      end
      index[k] = |(lowest & select);
    end
    return index;
  endfunction

  // first request above last, else the first request
  function automatic logic [5:0] round_robin(input logic [31:0] request, input logic [4:0] last);
    logic [31:0] upper;
    logic [4:0]  upper_index;
    logic [4:0]  any_index;
    upper = request & (32'hffff_fffe << last);
    upper_index = first_set(upper);
    any_index = first_set(request);
    return {|request, (|upper) ? upper_index : any_index};
  endfunction

  logic [4:0]  bit_pointer [32];
  logic        advance;
  logic        row_advance;
  logic        candidate_cleared;
  logic        group_valid;
  logic [4:0]  group;
  logic [5:0]  group_choice;
  logic        row_valid;
  logic [4:0]  row_index;
  logic [31:0] row_flows;
  logic [31:0] row_cleared;
  logic [31:0] held_cleared;
  logic [31:0] done_cleared;
  logic [4:0]  row_pointer;
  logic        row_holds_candidate;
  logic [31:0] candidate_mask;
  logic [4:0]  start;
  logic [31:0] request;
  logic [5:0]  choice;
  logic        choice_blocked;
  logic        held_blocked;

  // the candidate stays until a pick or a completion takes it, and the next two groups wait behind it in
  // round-robin order; while stage two offers no flow besides the candidate, stages one and two search on, so that
  // flows made ready meanwhile in later groups are found by the time of the pick
  assign candidate_cleared = pick || (done_clear_valid && done_clear_flow == candidate_flow);
  assign advance = !candidate_valid || candidate_cleared;
  assign row_advance = advance || !choice[5];

  // stage one: the next group after the one in stage two. The candidate's ready bit stays in its group's summary
  // bit until its pick has cleared it, so the search passes over the candidate's group while another group has a
  // ready flow; that group has just had its turn, and its other flows come up in the next round
  logic [31:0] candidate_group;
  logic [31:0] group_others;

  always_comb begin
    candidate_group = '0;
    candidate_group[candidate_flow[9:5]] = candidate_valid;
  end

  assign group_others = group_any & ~candidate_group;
  assign group_choice = (|group_others) ? round_robin(group_others, group) : round_robin(group_any, group);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      group_valid <= 1'b0;
      group <= 5'd31;
    end else if (row_advance) begin
      group_valid <= group_choice[5];
      group <= group_choice[4:0];
    end
  end

  // stage two: the group's 32 ready bits, which take every later clear while they wait
  assign row_group = group;

  // picks fall in first cycles and completions in second cycles
  always_comb begin
    row_cleared = '0;
    held_cleared = '0;
    row_cleared[done_clear_flow[4:0]] = done_clear_valid && done_clear_flow[9:5] == group;
    held_cleared[done_clear_flow[4:0]] = done_clear_valid && done_clear_flow[9:5] == row_index;
    row_cleared[candidate_flow[4:0]] = row_cleared[candidate_flow[4:0]] || (pick && candidate_flow[9:5] == group);
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      row_valid <= 1'b0;
    end else if (row_advance) begin
      row_valid <= group_valid;
    end
    if (row_advance) begin
      row_index <= group;
      row_flows <= row & ~row_cleared;
      if (candidate_cleared && candidate_flow[9:5] == group) begin
        row_pointer <= candidate_flow[4:0];
      end else begin
        row_pointer <= bit_pointer[group];
      end
    end else begin
      row_flows <= row_flows & ~held_cleared;
    end
  end

  // stage three: the flow after the group's last pick, or after the candidate of the same group
  assign row_holds_candidate = candidate_valid && candidate_flow[9:5] == row_index;
  assign start = row_holds_candidate ? candidate_flow[4:0] : row_pointer;

  // a completion that clears ready in this cycle is masked here, and a pick's flow is the candidate
  always_comb begin
    candidate_mask = '0;
    done_cleared = '0;
    candidate_mask[candidate_flow[4:0]] = row_holds_candidate;
    done_cleared[done_clear_flow[4:0]] = done_clear_valid && done_clear_flow[9:5] == row_index;
  end

  assign request = {32{row_valid}} & row_flows & ~candidate_mask & ~done_cleared;
  assign choice = round_robin(request, start);

  // a pick must not read the bank that a received grant writes in the pick's cycle, nor the flow of a grant
  // in c2 then, so a candidate that meets one waits for the next slot rather than losing its turn
  assign choice_blocked = (exclude_bank_valid && choice[1:0] == exclude_bank)
                          || (exclude_flow_valid && exclude_flow == {row_index, choice[4:0]});
  assign held_blocked = (exclude_bank_valid && candidate_flow[1:0] == exclude_bank)
                        || (exclude_flow_valid && exclude_flow == candidate_flow);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      candidate_valid <= 1'b0;
    end else if (advance) begin
      candidate_valid <= choice[5];
    end
    if (advance) begin
      candidate_flow <= {row_index, choice[4:0]};
      candidate_blocked <= choice_blocked;
    end else begin
      candidate_blocked <= held_blocked;
    end
  end

  // bit pointers move on a pick
  always_ff @(posedge clk) begin
    if (core_reset) begin
      for (int g = 0; g < 32; g++) begin
        bit_pointer[g] <= 5'd31;
      end
    end else if (candidate_valid && candidate_cleared) begin
      bit_pointer[candidate_flow[9:5]] <= candidate_flow[4:0];
    end
  end

  // any flow that waits for a turn in the ready vector
  always_ff @(posedge clk) begin
    if (core_reset) begin
      ready_waiting <= 1'b0;
    end else begin
      ready_waiting <= |group_any;
    end
  end

endmodule
