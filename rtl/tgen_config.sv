module tgen_config (
  input  logic        clk,
  input  logic        core_reset,
  input  logic        scan_en,
  input  logic        ring_request,
  input  logic        ring_write,
  input  logic [7:0]  ring_address,
  input  logic [31:0] ring_write_data,
  output logic        ring_acknowledge,
  output logic [31:0] ring_read_data,
  output logic [1:0]  ring_status,
  output logic        cfg_enable,
  output logic [3:0]  cfg_overcommit,
  output logic [7:0]  cfg_grant_window,
  output logic [7:0]  cfg_prefix,
  output logic [31:0] cfg_reuse_delay,
  output logic [31:0] cfg_idle_timeout,
  input  logic [31:0] now,
  input  logic        ev_rx_dropped,
  input  logic        ev_rx_duplicate,
  input  logic        ev_grant_dropped,
  input  logic        ev_open_dropped,
  input  logic        ev_flow_completed,
  input  logic [10:0] open_flow_count,
  input  logic [6:0]  active_count,
  input  logic        init_busy
);

  localparam logic [7:0] ADDRESS_CONTROL = 8'h00;
  localparam logic [7:0] ADDRESS_OVERCOMMIT = 8'h01;
  localparam logic [7:0] ADDRESS_GRANT_WINDOW = 8'h02;
  localparam logic [7:0] ADDRESS_PREFIX = 8'h03;
  localparam logic [7:0] ADDRESS_REUSE_DELAY = 8'h04;
  localparam logic [7:0] ADDRESS_STATUS = 8'h05;
  localparam logic [7:0] ADDRESS_TIMESTAMP = 8'h06;
  localparam logic [7:0] ADDRESS_IDLE_TIMEOUT = 8'h07;
  localparam logic [7:0] ADDRESS_FIRST_COUNTER = 8'h08;
  localparam int COUNTERS = 5;

  localparam logic [1:0] STATUS_OK = 2'd0;
  localparam logic [1:0] STATUS_REFUSED = 2'd1;
  localparam logic [1:0] STATUS_NO_REGISTER = 2'd3;

  logic        request_synchronized;
  logic        access_start;
  logic        access_pending;
  logic        access_write;
  logic [7:0]  access_address;
  logic [31:0] access_data;

  logic [COUNTERS-1:0] events;
  logic [31:0]         counter [COUNTERS];

  logic        register_clock_enable;
  logic        register_clk;

  logic        overcommit_in_range;
  logic        grant_window_in_range;
  logic        prefix_allowed;
  logic        write_control;
  logic        write_overcommit;
  logic        write_grant_window;
  logic        write_prefix;
  logic        write_reuse_delay;
  logic        write_idle_timeout;
  logic [COUNTERS-1:0] clear_counter;
  logic [31:0] read_value;
  logic [1:0]  access_status;

  // request crossing
  tgen_bit_sync u_request_sync (
    .clk                (clk),
    .level              (ring_request),
    .synchronized_level (request_synchronized)
  );

  assign access_start = request_synchronized && !ring_acknowledge && !access_pending && !core_reset;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      access_pending <= 1'b0;
      ring_acknowledge <= 1'b0;
    end else begin
      access_pending <= access_start;
      if (access_pending) begin
        ring_acknowledge <= 1'b1;
      end else if (!request_synchronized) begin
        ring_acknowledge <= 1'b0;
      end
    end
  end

  // register clock gate
  assign events = {ev_flow_completed, ev_open_dropped, ev_grant_dropped, ev_rx_duplicate, ev_rx_dropped};
  assign register_clock_enable = core_reset || access_start || access_pending || (|events);

  tgen_clock_gate u_register_gate (
    .clk         (clk),
    .enable      (register_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (register_clk)
  );

  // access decode
  assign overcommit_in_range = access_data[3:0] != 4'd0 && access_data[3:0] <= 4'd8;
  assign grant_window_in_range = access_data[7:0] != 8'd0 && access_data[7:0] <= 8'd128;
  assign prefix_allowed = access_data[7:0] <= 8'd128 && open_flow_count == 11'd0;

  always_comb begin
    write_control = 1'b0;
    write_overcommit = 1'b0;
    write_grant_window = 1'b0;
    write_prefix = 1'b0;
    write_reuse_delay = 1'b0;
    write_idle_timeout = 1'b0;
    clear_counter = '0;
    read_value = '0;
    access_status = STATUS_OK;

    case (access_address)
      ADDRESS_CONTROL: begin
        write_control = access_write;
        read_value = {31'd0, access_write ? access_data[0] : cfg_enable};
      end
      ADDRESS_OVERCOMMIT: begin
        write_overcommit = access_write && overcommit_in_range;
        read_value = {28'd0, write_overcommit ? access_data[3:0] : cfg_overcommit};
        if (access_write && !overcommit_in_range) begin
          access_status = STATUS_REFUSED;
        end
      end
      ADDRESS_GRANT_WINDOW: begin
        write_grant_window = access_write && grant_window_in_range;
        read_value = {24'd0, write_grant_window ? access_data[7:0] : cfg_grant_window};
        if (access_write && !grant_window_in_range) begin
          access_status = STATUS_REFUSED;
        end
      end
      ADDRESS_PREFIX: begin
        write_prefix = access_write && prefix_allowed;
        read_value = {24'd0, write_prefix ? access_data[7:0] : cfg_prefix};
        if (access_write && !prefix_allowed) begin
          access_status = STATUS_REFUSED;
        end
      end
      ADDRESS_REUSE_DELAY: begin
        write_reuse_delay = access_write;
        read_value = access_write ? access_data : cfg_reuse_delay;
      end
      ADDRESS_IDLE_TIMEOUT: begin
        write_idle_timeout = access_write;
        read_value = access_write ? access_data : cfg_idle_timeout;
      end
      ADDRESS_STATUS: begin
        if (access_write) begin
          access_status = STATUS_NO_REGISTER;
        end else begin
          read_value = {7'd0, init_busy, 1'b0, active_count, 5'd0, open_flow_count};
        end
      end
      ADDRESS_TIMESTAMP: begin
        if (access_write) begin
          access_status = STATUS_NO_REGISTER;
        end else begin
          read_value = now;
        end
      end
      default: begin
        access_status = STATUS_NO_REGISTER;

        // counters, cleared by a write of any value
        for (int i = 0; i < COUNTERS; i++) begin
          if (access_address == ADDRESS_FIRST_COUNTER + 8'(i)) begin
            clear_counter[i] = access_write;
            access_status = STATUS_OK;
            read_value = access_write ? {31'd0, events[i]} : counter[i];
          end
        end
      end
    endcase
  end

  // response word, outside the core reset: the ring node can still load it after a reset has dropped the
  // acknowledge, so it must hold the access's value until the next access
  always_ff @(posedge register_clk) begin
    if (access_pending) begin
      ring_read_data <= read_value;
      ring_status <= access_status;
    end
  end

  // capture, registers and counters
  always_ff @(posedge register_clk) begin
    if (core_reset) begin
      access_write <= 1'b0;
      access_address <= '0;
      access_data <= '0;
      cfg_enable <= 1'b1;
      cfg_overcommit <= 4'd4;
      cfg_grant_window <= 8'd64;
      cfg_prefix <= 8'd32;
      cfg_reuse_delay <= 32'd4096;
      cfg_idle_timeout <= 32'd16384;
      for (int i = 0; i < COUNTERS; i++) begin
        counter[i] <= '0;
      end
    end else begin
      if (access_start) begin
        access_write <= ring_write;
        access_address <= ring_address;
        access_data <= ring_write_data;
      end

      if (access_pending && write_control) begin
        cfg_enable <= access_data[0];
      end
      if (access_pending && write_overcommit) begin
        cfg_overcommit <= access_data[3:0];
      end
      if (access_pending && write_grant_window) begin
        cfg_grant_window <= access_data[7:0];
      end
      if (access_pending && write_prefix) begin
        cfg_prefix <= access_data[7:0];
      end
      if (access_pending && write_reuse_delay) begin
        cfg_reuse_delay <= access_data;
      end
      if (access_pending && write_idle_timeout) begin
        cfg_idle_timeout <= access_data;
      end

      // an event in the cycle of a clear counts after the clear
      for (int i = 0; i < COUNTERS; i++) begin
        if (access_pending && clear_counter[i]) begin
          counter[i] <= {31'd0, events[i]};
        end else if (events[i] && !(&counter[i])) begin
          counter[i] <= counter[i] + 32'd1;
        end
      end
    end
  end

endmodule
