// Ring node bench with gate delays
`timescale 1ns/1ps

module ring_timed_tb;

  localparam real RING_PERIOD = 50.0;
  localparam real CORE_PERIOD = 12.307;
  localparam integer POINTS = 40;
  localparam integer STEP_PS = 25;
  localparam integer RESPONSE_LIMIT = 40;

  // The nearest point lies 10 ps before the edge, so that no point puts a
  // register's input change at the edge itself, where the zero-width
  // flip-flop models would race.
  localparam integer NEAREST_PS = 10;

  localparam [2:0] A_LAUNCH = 3'd2;
  localparam [2:0] A_WAIT = 3'd3;

  // Window sweep: a coarse grid of falls kept 1.2 ns or more off every ring edge, fine points on
  // both sides of each edge, and pin widths from under one core cycle to three ring cycles
  localparam real COARSE_STEP = 2.5;
  localparam real COARSE_START = -123.7;
  localparam integer WIDTHS = 6;
  localparam integer NEAR_POINTS = 17;
  real widths [0:WIDTHS-1];
  real near_edge [0:NEAR_POINTS-1];
  integer near_index;

  initial begin
    widths[0] = 5.0;
    widths[1] = 10.0;
    widths[2] = 2.0 * CORE_PERIOD;
    widths[3] = RING_PERIOD;
    widths[4] = 2.0 * RING_PERIOD;
    widths[5] = 3.0 * RING_PERIOD;
    near_edge[0] = 0.010;
    near_edge[1] = 0.035;
    for (near_index = 2; near_index < NEAR_POINTS; near_index = near_index + 1)
      near_edge[near_index] = 0.1 * (near_index - 1);
  end

  reg ring_clk = 1'b0;
  reg clk = 1'b0;
  reg ring_rst_n = 1'b0;
  reg rst_pin_n = 1'b0;

  // Core reset at the node: the pin itself, or the pin as the block's synchronizer hands it on,
  // at once when the pin falls and on the second clock edge after it rises
  reg reset_direct = 1'b1;
  wire reset_stage1;
  wire reset_stage2;
  wire rst_n = reset_direct ? rst_pin_n : rst_pin_n & reset_stage2;

  \$_DFF_PN0_ u_reset_stage1 (.C(clk), .R(rst_pin_n), .D(1'b1), .Q(reset_stage1));
  \$_DFF_PN0_ u_reset_stage2 (.C(clk), .R(rst_pin_n), .D(reset_stage1), .Q(reset_stage2));

  reg ring_in_valid = 1'b0;
  reg [7:0] ring_in_data = 8'h00;

  wire ring_out_valid;
  wire [7:0] ring_out_data;
  wire bin_en;
  wire [31:0] seed;
  wire [31:3] list_base0;
  wire [31:3] list_base1;
  wire log_clear;
  wire [2:0] log_rd_index;

  tbin_ring dut (
    .ring_clk          (ring_clk),
    .ring_rst_n        (ring_rst_n),
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_mode         (1'b0),
    .scan_en           (1'b0),
    .ring_in_valid     (ring_in_valid),
    .ring_in_data      (ring_in_data),
    .ring_out_valid    (ring_out_valid),
    .ring_out_data     (ring_out_data),
    .bin_en            (bin_en),
    .seed              (seed),
    .list_base0        (list_base0),
    .list_base1        (list_base1),
    .log_clear         (log_clear),
    .bank0_state       (3'd2),
    .bank1_state       (3'd2),
    .bin_bank          (1'b0),
    .vt_error          (1'b0),
    .setup_multipliers (3'd2),
    .log_count         (4'd0),
    .log_overflow      (1'b0),
    .log_rd_index      (log_rd_index),
    .log_rd_data       (32'd0),
    .drop_count        (32'd0)
  );

  // Clocks
  initial begin
    #3.1;
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  always #(CORE_PERIOD / 2.0) clk = ~clk;

  // Collect every packet on the ring output; only this node's responses appear there
  reg [7:0] packet [0:2];
  reg [23:0] response = 24'd0;
  real response_time = 0.0;
  integer position = 0;
  integer responses = 0;

  always @(posedge ring_clk) begin
    if (ring_out_valid === 1'b1) begin
      packet[position] = ring_out_data;
      position = position + 1;
      if (position == 3) begin
        response = {packet[0], packet[1], packet[2]};
        response_time = $realtime;
        responses = responses + 1;
        position = 0;
      end
    end else begin
      position = 0;
    end
  end

  // Drive a request on three negative edges; the last byte is sampled on the next rising edge
  task send_request(input [7:0] header, input [7:0] address, input [7:0] data);
    begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data = header;
      @(negedge ring_clk);
      ring_in_data = address;
      @(negedge ring_clk);
      ring_in_data = data;
      @(negedge ring_clk);
      ring_in_valid = 1'b0;
      ring_in_data = 8'h00;
    end
  endtask

  // Wait for the response to the request just sent
  task wait_response(input integer seen, output reg answered);
    integer waited;
    begin
      waited = 0;
      while (responses == seen && waited < RESPONSE_LIMIT) begin
        @(negedge ring_clk);
        waited = waited + 1;
      end
      answered = responses != seen;
    end
  endtask

  task access(input [7:0] header, input [7:0] address, input [7:0] data, output reg answered);
    integer seen;
    begin
      seen = responses;
      send_request(header, address, data);
      wait_response(seen, answered);
    end
  endtask

  // Pulse the core reset and give the ring side time to see its end
  task core_reset_pulse;
    begin
      @(negedge clk);
      rst_pin_n = 1'b0;
      repeat (5) @(negedge clk);
      rst_pin_n = 1'b1;
      repeat (8) @(posedge ring_clk);
    end
  endtask

  // Count every rise of BIN_EN, which only a write of CTRL causes here, and keep the clock edge
  // that took the write. The rise itself comes a gate delay after that edge.
  integer bin_en_rises = 0;
  real clock_edge_time = 0.0;
  real write_edge_time = 0.0;

  always @(posedge clk)
    clock_edge_time = $realtime;

  always @(posedge bin_en) begin
    bin_en_rises = bin_en_rises + 1;
    write_edge_time = clock_edge_time;
  end

  function string edge_name(input integer edge_index);
    if (edge_index == 0)
      return "the launching edge";
    return "the edge after it";
  endfunction

  integer failures = 0;
  integer normal_points = 0;
  reg answered;
  reg [23:0] params_response;
  reg [23:0] ctrl_response;

  // Read PARAMS once after a core reset, so that one access has passed
  task first_access(output reg good);
    begin
      access(8'h05, 8'h02, 8'h00, answered);
      good = answered && response == 24'h850202;
      params_response = response;
    end
  endtask

  // Write CTRL with the core reset falling lead_ps before a ring edge: the edge that launches
  // the write (the second rising edge after the one that samples its last byte) for edge 0, or
  // the one after it for edge 1
  task write_against_reset(input integer edge_index, input integer lead_ps,
                           output reg [23:0] write_response, output reg write_answered);
    integer seen;
    real aimed_edge;
    begin
      seen = responses;
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data = 8'h45;
      @(negedge ring_clk);
      ring_in_data = 8'h00;
      @(negedge ring_clk);
      ring_in_data = 8'h01;
      aimed_edge = $realtime + RING_PERIOD / 2.0 + (2.0 + edge_index) * RING_PERIOD;
      fork
        begin
          @(negedge ring_clk);
          ring_in_valid = 1'b0;
          ring_in_data = 8'h00;
        end
        begin
          #(aimed_edge - lead_ps / 1000.0 - $realtime);
          rst_pin_n = 1'b0;
        end
      join
      wait_response(seen, write_answered);
      write_response = response;
      repeat (4) @(posedge ring_clk);
      @(negedge clk);
      rst_pin_n = 1'b1;
      repeat (8) @(posedge ring_clk);
    end
  endtask

  real last_byte_edge = 0.0;

  // Check that the write launches on the edge that the sweep aims at
  task check_launch_edge;
    real launch_edge;
    reg [2:0] early_state;
    reg [2:0] late_state;
    begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data = 8'h45;
      @(negedge ring_clk);
      ring_in_data = 8'h00;
      @(negedge ring_clk);
      ring_in_data = 8'h01;
      last_byte_edge = $realtime + RING_PERIOD / 2.0;
      launch_edge = last_byte_edge + 2.0 * RING_PERIOD;
      @(negedge ring_clk);
      ring_in_valid = 1'b0;
      ring_in_data = 8'h00;
      #(launch_edge - 1.0 - $realtime);
      early_state = dut.access_state;
      #2.0;
      late_state = dut.access_state;
      if (early_state !== A_LAUNCH || late_state !== A_WAIT) begin
        $display("ring-timed: FAIL, the write is in state %0d before the aimed edge and %0d after it, not %0d and %0d",
                 early_state, late_state, A_LAUNCH, A_WAIT);
        failures = failures + 1;
      end else begin
        $display("ring-timed: the write launches on the second edge after its last byte (at %0.1f ns)", launch_edge);
      end
    end
  endtask

  // Pulse the core reset pin for two core cycles and wait until the ring side has seen its end,
  // which leaves BIN_EN at 0 and the request toggle at 0
  task restore_reset;
    begin
      @(negedge clk);
      rst_pin_n = 1'b0;
      repeat (2) @(negedge clk);
      rst_pin_n = 1'b1;
      repeat (6) @(posedge ring_clk);
    end
  endtask

  function string reset_path(input reg direct);
    if (direct)
      return "at the node";
    return "through the synchronizer";
  endfunction

  // Window sweep tallies
  real answer_end = 0.0;
  integer window_points = 0;
  integer window_errors = 0;
  integer window_normal = 0;
  integer window_failures = 0;
  integer error_effects = 0;
  integer normal_no_effect = 0;
  integer group_errors;
  integer group_normal;
  integer group_points;
  integer group_failures;

  // Print the first 20 failures of the window sweep and count the rest
  task report_window_failure(input real fall, input real width, input integer toggle, input [8*80:1] what);
    begin
      window_failures = window_failures + 1;
      group_failures = group_failures + 1;
      failures = failures + 1;
      if (window_failures <= 20)
        $display("ring-timed: rst_n low %0.3f ns %0s from %0.3f ns after the last byte's edge, toggle %0d: FAIL, %0s",
                 width, reset_path(reset_direct), fall, toggle, what);
    end
  endtask

  // Write CTRL with the core reset pin low for width ns from fall ns after the edge that samples
  // the last byte, after as many accesses as the toggle value. An error must leave the write
  // without effect, and a normal answer must follow a write that took effect. A reset that falls
  // after the core has taken the write may return BIN_EN to 0, as it returns every register.
  task window_point(input real fall, input real width, input integer toggle);
    integer seen;
    integer rises;
    real fall_time;
    reg good;
    reg write_answered;
    begin
      restore_reset;
      window_points = window_points + 1;
      group_points = group_points + 1;
      good = 1'b1;
      if (toggle) first_access(good);
      if (!good) begin
        report_window_failure(fall, width, toggle, "PARAMS read before the write not answered normally");
      end else begin
        seen = responses;
        rises = bin_en_rises;
        @(negedge ring_clk);
        fall_time = $realtime + 2.5 * RING_PERIOD + fall;
        fork
          begin
            ring_in_valid = 1'b1;
            ring_in_data = 8'h45;
            @(negedge ring_clk);
            ring_in_data = 8'h00;
            @(negedge ring_clk);
            ring_in_data = 8'h01;
            @(negedge ring_clk);
            ring_in_valid = 1'b0;
            ring_in_data = 8'h00;
          end
          begin
            #(fall_time - $realtime);
            rst_pin_n = 1'b0;
            #(width);
            rst_pin_n = 1'b1;
          end
        join
        wait_response(seen, write_answered);

        // Let the ring side see the end of the reset and any late write land
        repeat (6) @(posedge ring_clk);
        if (!write_answered) begin
          report_window_failure(fall, width, toggle, "no response to the write");
        end else if (responses != seen + 1) begin
          report_window_failure(fall, width, toggle, "more than one response to the write");
        end else if (response === 24'hE50000) begin
          window_errors = window_errors + 1;
          group_errors = group_errors + 1;
          if (bin_en !== 1'b0 || (bin_en_rises != rises && write_edge_time >= fall_time)) begin
            error_effects = error_effects + 1;
            report_window_failure(fall, width, toggle, bin_en === 1'b1 ? "answered e5 00 00, yet BIN_EN is 1"
                                  : "answered e5 00 00, yet the core took the write after the reset fell");
          end
        end else if (response === 24'hC50001) begin
          window_normal = window_normal + 1;
          group_normal = group_normal + 1;
          if (bin_en_rises == rises || (bin_en !== 1'b1 && write_edge_time >= fall_time)) begin
            normal_no_effect = normal_no_effect + 1;
            report_window_failure(fall, width, toggle, "answered c5 00 01, yet the write took no effect");
          end
        end else begin
          report_window_failure(fall, width, toggle, "write answered with other bytes");
        end
      end
    end
  endtask

  // Every fall of the window for one width and toggle: the coarse grid, then the fine points on
  // both sides of each ring edge from the one that samples the first byte
  task window_group(input real width, input integer toggle);
    real fall;
    integer edge_count;
    integer near;
    integer side;
    begin
      group_points = 0;
      group_errors = 0;
      group_normal = 0;
      group_failures = 0;
      for (fall = COARSE_START; fall <= answer_end; fall = fall + COARSE_STEP)
        window_point(fall, width, toggle);
      for (edge_count = -2; edge_count * RING_PERIOD < answer_end; edge_count = edge_count + 1)
        for (near = 0; near < NEAR_POINTS; near = near + 1)
          for (side = -1; side <= 1; side = side + 2)
            window_point(edge_count * RING_PERIOD + side * near_edge[near], width, toggle);
      $display("ring-timed: rst_n low %0.3f ns %0s, toggle %0d: %0d falls from %0.3f to %0.3f ns, %0d answered with an error, %0d normally, %0d failed",
               width, reset_path(reset_direct), toggle, group_points, COARSE_START, answer_end, group_errors,
               group_normal, group_failures);
    end
  endtask

  integer point;
  integer edge_index;
  integer lead_ps;
  integer seen;
  integer width_index;
  integer toggle;
  integer direct;
  reg good;

  initial begin
    $timeformat(-9, 3, " ns", 10);

    // Both resets from time zero
    #60.0;
    ring_rst_n = 1'b1;
    repeat (4) @(posedge ring_clk);
    @(negedge clk);
    rst_pin_n = 1'b1;
    repeat (8) @(posedge ring_clk);

    // A write with no reset is served, and launches where the sweep aims
    first_access(good);
    if (!good) begin
      $display("ring-timed: FAIL, PARAMS read after the first reset answered %h", params_response);
      failures = failures + 1;
    end
    seen = responses;
    check_launch_edge;
    wait_response(seen, answered);
    ctrl_response = response;
    answer_end = response_time - last_byte_edge;
    repeat (4) @(posedge ring_clk);
    if (!answered || ctrl_response !== 24'hC50001 || bin_en !== 1'b1) begin
      $display("ring-timed: FAIL, CTRL write with no reset answered %h, BIN_EN %b", ctrl_response, bin_en);
      failures = failures + 1;
    end else begin
      $display("ring-timed: CTRL write with no reset answered c5 00 01, BIN_EN 1");
    end

    // Sweep the fall of the core reset over the last nanosecond before the launching edge and
    // before the edge after it
    for (edge_index = 0; edge_index < 2; edge_index = edge_index + 1) begin
      for (point = 0; point < POINTS; point = point + 1) begin
        lead_ps = NEAREST_PS + STEP_PS * (POINTS - 1 - point);
        core_reset_pulse;
        first_access(good);
        if (!good) begin
          $display("ring-timed: rst_n %0.3f ns before %s: FAIL, PARAMS read answered %h", lead_ps / 1000.0,
                   edge_name(edge_index), params_response);
          failures = failures + 1;
        end else begin
          write_against_reset(edge_index, lead_ps, ctrl_response, answered);
          access(8'h05, 8'h00, 8'h00, good);
          if (!answered) begin
            $display("ring-timed: rst_n %0.3f ns before %s: FAIL, no response to the write", lead_ps / 1000.0,
                     edge_name(edge_index));
            failures = failures + 1;
          end else if (ctrl_response !== 24'hE50000 || !good || response !== 24'h850000 || bin_en !== 1'b0) begin
            $display("ring-timed: rst_n %0.3f ns before %s: FAIL, write answered %h %h %h, then CTRL reads %h, BIN_EN %b",
                     lead_ps / 1000.0, edge_name(edge_index), ctrl_response[23:16], ctrl_response[15:8],
                     ctrl_response[7:0], response[7:0], bin_en);
            failures = failures + 1;
            if (ctrl_response[21] == 1'b0) normal_points = normal_points + 1;
          end else begin
            $display("ring-timed: rst_n %0.3f ns before %s: write answered e5 00 00, CTRL reads 00, pass",
                     lead_ps / 1000.0, edge_name(edge_index));
          end
        end
      end
    end

    // Sweep the core reset over the whole access, from the edge that samples the first byte to
    // the end of the answer, at every width and with the request toggle at 0 and at 1. The pin
    // drives the node first through the block's synchronizer, then directly, which also gives
    // the node releases at any phase of the core clock.
    $display("ring-timed: a write with no reset is answered %0.3f ns after the edge that samples its last byte",
             answer_end);
    for (direct = 0; direct < 2; direct = direct + 1) begin
      reset_direct = direct;
      for (width_index = 0; width_index < WIDTHS; width_index = width_index + 1)
        for (toggle = 0; toggle < 2; toggle = toggle + 1)
          window_group(widths[width_index], toggle);
    end

    if (failures == 0)
      $display("ring-timed: PASS, %0d points from %0.3f to %0.3f ns before each of the two edges, %0d points over the access (%0d errors, %0d normal answers)",
               2 * POINTS, (NEAREST_PS + STEP_PS * (POINTS - 1)) / 1000.0, NEAREST_PS / 1000.0, window_points,
               window_errors, window_normal);
    else
      $display("ring-timed: FAIL, %0d of %0d checks failed, %0d writes answered without the error bit, %0d errors answered for writes that took effect, %0d normal answers for writes that did not",
               failures, 2 * POINTS + 2 + window_points, normal_points, error_effects, normal_no_effect);
    $finish;
  end

  // Watchdog
  initial begin
    #30000000.0;
    $display("ring-timed: FAIL, watchdog at %t", $realtime);
    $finish;
  end

endmodule
