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

  reg ring_clk = 1'b0;
  reg clk = 1'b0;
  reg ring_rst_n = 1'b0;
  reg rst_n = 1'b0;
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
  integer position = 0;
  integer responses = 0;

  always @(posedge ring_clk) begin
    if (ring_out_valid === 1'b1) begin
      packet[position] = ring_out_data;
      position = position + 1;
      if (position == 3) begin
        response = {packet[0], packet[1], packet[2]};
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
      rst_n = 1'b0;
      repeat (5) @(negedge clk);
      rst_n = 1'b1;
      repeat (8) @(posedge ring_clk);
    end
  endtask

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
          rst_n = 1'b0;
        end
      join
      wait_response(seen, write_answered);
      write_response = response;
      repeat (4) @(posedge ring_clk);
      @(negedge clk);
      rst_n = 1'b1;
      repeat (8) @(posedge ring_clk);
    end
  endtask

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
      launch_edge = $realtime + RING_PERIOD / 2.0 + 2.0 * RING_PERIOD;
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

  integer point;
  integer edge_index;
  integer lead_ps;
  integer seen;
  reg good;

  initial begin
    $timeformat(-9, 3, " ns", 10);

    // Both resets from time zero
    #60.0;
    ring_rst_n = 1'b1;
    repeat (4) @(posedge ring_clk);
    @(negedge clk);
    rst_n = 1'b1;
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

    if (failures == 0)
      $display("ring-timed: PASS, %0d points from %0.3f to %0.3f ns before each of the two edges", 2 * POINTS,
               (NEAREST_PS + STEP_PS * (POINTS - 1)) / 1000.0, NEAREST_PS / 1000.0);
    else
      $display("ring-timed: FAIL, %0d of %0d checks failed, %0d writes answered without the error bit", failures,
               2 * POINTS + 2, normal_points);
    $finish;
  end

  // Watchdog
  initial begin
    #1000000.0;
    $display("ring-timed: FAIL, watchdog at %t", $realtime);
    $finish;
  end

endmodule
