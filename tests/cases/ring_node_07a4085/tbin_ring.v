// Ring node and register file

module tbin_ring #(
  parameter [4:0] NODE_ID = 5'h05
) (
  input             ring_clk,
  input             ring_rst_n,
  input             clk,
  input             rst_n,
  input             scan_mode,
  input             scan_en,
  input             ring_in_valid,
  input      [7:0]  ring_in_data,
  output reg        ring_out_valid,
  output reg [7:0]  ring_out_data,
  output reg        bin_en,
  output reg [31:0] seed,
  output reg [31:3] list_base0,
  output reg [31:3] list_base1,
  output reg        log_clear,
  input      [2:0]  bank0_state,
  input      [2:0]  bank1_state,
  input             bin_bank,
  input             vt_error,
  input      [2:0]  setup_multipliers,
  input      [3:0]  log_count,
  input             log_overflow,
  output     [2:0]  log_rd_index,
  input      [31:0] log_rd_data,
  input      [31:0] drop_count
);

  // ------------------------------------------------------------------
  // Ring domain
  // ------------------------------------------------------------------

  // Handshake between the domains
  reg       req_toggle;
  reg       ack_toggle;
  reg       core_error;
  reg [7:0] core_data;

  localparam [2:0] PKT_FORWARD = 3'd0;
  localparam [2:0] PKT_ERROR   = 3'd1;
  localparam [2:0] PKT_CONSUME = 3'd2;
  localparam [2:0] PKT_DROP    = 3'd3;
  localparam [2:0] PKT_DEFER   = 3'd4;

  localparam [2:0] A_IDLE   = 3'd0;
  localparam [2:0] A_RECV   = 3'd1;
  localparam [2:0] A_LAUNCH = 3'd2;
  localparam [2:0] A_WAIT   = 3'd3;
  localparam [2:0] A_READY  = 3'd4;
  localparam [2:0] A_SEND1  = 3'd5;
  localparam [2:0] A_SEND2  = 3'd6;

  // Core reset seen from the ring side
  wire core_rst_ring_n;
  wire core_down;

  tbin_reset_sync u_core_reset_ring (
    .clk       (ring_clk),
    .rst_n_in  (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_ring_n)
  );

  tbin_sync #(.WIDTH(1)) u_core_down_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (!core_rst_ring_n),
    .q     (core_down)
  );

  // Input register
  reg       in_valid;
  reg [7:0] in_data;

  always @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n)
      in_valid <= 1'b0;
    else
      in_valid <= ring_in_valid;
  end

  always @(posedge ring_clk)
    in_data <= ring_in_data;

  // Sample the valid line in reset too, so that a packet cut by the end of
  // a reset can be told from one that starts in the first cycle after it.
  reg line_valid;
  reg prev_valid;

  always @(posedge ring_clk)
    line_valid <= ring_in_valid;

  always @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n)
      prev_valid <= 1'b0;
    else
      prev_valid <= line_valid;
  end

  // Byte position in the packet
  reg [1:0] in_position;

  always @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n)
      in_position <= 2'd0;
    else if (!in_valid | (in_position == 2'd2))
      in_position <= 2'd0;
    else
      in_position <= in_position + 2'd1;
  end

  reg [2:0] access_state;
  reg       out_response;
  reg [2:0] packet_mode;

  wire in_start = in_valid & (in_position == 2'd0);
  wire own_request = !in_data[7] & (in_data[4:0] == NODE_ID);
  wire node_busy = access_state != A_IDLE;
  wire sending = (access_state == A_SEND1) | (access_state == A_SEND2);

  // A request for this node whose own slot would touch or abut a response
  // on the output is deferred, and its error response follows that one.
  // Other packets there are dropped, since they can't be moved from their
  // slot. So is a packet with no idle cycle before it, which was cut by a
  // ring reset.
  wire out_blocked = sending | out_response;

  wire [2:0] header_mode = prev_valid ? PKT_DROP
                         : !own_request ? (out_blocked ? PKT_DROP : PKT_FORWARD)
                         : out_blocked ? PKT_DEFER
                         : (node_busy | core_down) ? PKT_ERROR
                         : PKT_CONSUME;
  wire [2:0] byte_mode = in_start ? header_mode : packet_mode;

  always @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n)
      packet_mode <= PKT_FORWARD;
    else if (in_start)
      packet_mode <= header_mode;
  end

  // Held request: stable while the core domain samples it
  reg       access_write;
  reg [7:0] access_addr;
  reg [7:0] access_data;
  reg       ack_expected;

  wire consume = in_valid & (byte_mode == PKT_CONSUME);
  wire defer = in_valid & (byte_mode == PKT_DEFER);
  wire deferred = defer & (in_position == 2'd2);

  // A deferred request's header and address arrive only after the response
  // ahead of it has sent them, so they can share the held request.
  always @(posedge ring_clk) begin
    if ((consume | defer) & (in_position == 2'd0))
      access_write <= in_data[6];
    if ((consume | defer) & (in_position == 2'd1))
      access_addr <= in_data;
    if (consume & (in_position == 2'd2))
      access_data <= in_data;
  end

  // Acknowledge from the core domain
  wire ack_sync;
  reg  ack_seen;

  tbin_sync #(.WIDTH(1)) u_ack_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (ack_toggle),
    .q     (ack_sync)
  );

  // One more stage, so a core reset is always seen before the acknowledge
  // that the same reset clears.
  always @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n)
      ack_seen <= 1'b0;
    else
      ack_seen <= ack_sync;
  end

  // Read the request toggle back through a synchroniser too. The core reset
  // clears it at any time, and it must not reach the ring-reset registers
  // directly, where a reset just before an edge could launch an access that
  // the core never sees and answer it normally.
  wire req_seen;

  tbin_sync #(.WIDTH(1)) u_req_seen_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (req_toggle),
    .q     (req_seen)
  );

  wire settled = ack_seen == req_seen;
  wire launch = (access_state == A_LAUNCH) & !core_down & settled;
  wire answered = (access_state == A_WAIT) & !core_down & (ack_seen == ack_expected);

  // Toggle the request from a registered launch. A ring reset clears the
  // state bits one at a time and can decode a launch for an instant, so only
  // a single flop of the ring reset may feed the toggle: its reset can then
  // withhold a toggle but never cause one.
  reg launch_pulse;

  always @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n)
      launch_pulse <= 1'b0;
    else
      launch_pulse <= launch;
  end

  // The request toggle follows the core reset, as does the core's acknowledge
  always @(posedge ring_clk or negedge core_rst_ring_n) begin
    if (!core_rst_ring_n)
      req_toggle <= 1'b0;
    else if (launch_pulse)
      req_toggle <= !req_toggle;
  end

  always @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n)
      ack_expected <= 1'b0;
    else if (launch)
      ack_expected <= !req_seen;
  end

  // Response
  reg       resp_error;
  reg [7:0] resp_data;

  wire resp_start = (access_state == A_READY) & !in_valid & !ring_out_valid;
  wire abandon = ((access_state == A_LAUNCH) | (access_state == A_WAIT)) & core_down;

  always @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      resp_error <= 1'b0;
      resp_data <= 8'd0;
    end else if (abandon) begin
      resp_error <= 1'b1;
      resp_data <= 8'd0;
    end else if (answered) begin
      resp_error <= core_error;
      resp_data <= core_error ? 8'd0 : (access_write ? access_data : core_data);
    end else if (deferred) begin
      resp_error <= 1'b1;
      resp_data <= 8'd0;
    end
  end

  // Access sequence
  always @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n)
      access_state <= A_IDLE;
    else begin
      case (access_state)
        A_IDLE: begin
          if (consume)
            access_state <= A_RECV;
          else if (deferred)
            access_state <= A_READY;
        end
        A_RECV: begin
          if (!in_valid)
            access_state <= A_IDLE;
          else if (in_position == 2'd2)
            access_state <= A_LAUNCH;
        end
        A_LAUNCH: begin
          if (abandon)
            access_state <= A_READY;
          else if (launch)
            access_state <= A_WAIT;
        end
        A_WAIT: begin
          if (abandon | answered)
            access_state <= A_READY;
        end
        A_READY: begin
          if (resp_start)
            access_state <= A_SEND1;
        end
        A_SEND1: begin
          access_state <= A_SEND2;
        end
        default: begin
          access_state <= A_IDLE;
        end
      endcase
    end
  end

  // Output register: forwarded bytes keep their slot, responses fill gaps
  wire       pass_byte = in_valid & ((byte_mode == PKT_FORWARD) | (byte_mode == PKT_ERROR));
  wire [7:0] error_byte = in_start ? {1'b1, in_data[6], 1'b1, in_data[4:0]}
                       : (in_position == 2'd1) ? in_data
                       : 8'd0;
  wire [7:0] pass_data = (byte_mode == PKT_ERROR) ? error_byte : in_data;
  wire [7:0] resp_byte = (access_state == A_READY) ? {1'b1, access_write, resp_error, NODE_ID}
                       : (access_state == A_SEND1) ? access_addr
                       : resp_data;

  always @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= 8'd0;
      out_response <= 1'b0;
    end else if (resp_start | sending) begin
      ring_out_valid <= 1'b1;
      ring_out_data <= resp_byte;
      out_response <= 1'b1;
    end else begin
      ring_out_valid <= pass_byte;
      ring_out_data <= pass_data;
      out_response <= 1'b0;
    end
  end

  // ------------------------------------------------------------------
  // Core domain
  // ------------------------------------------------------------------

  wire req_sync;

  tbin_sync #(.WIDTH(1)) u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req_toggle),
    .q     (req_sync)
  );

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      ack_toggle <= 1'b0;
    else
      ack_toggle <= req_sync;
  end

  wire access = req_sync ^ ack_toggle;

  // Address decode
  wire       addr_low = access_addr[7:6] == 2'b00;
  wire [2:0] word_index = access_addr[4:2];
  wire [1:0] byte_index = access_addr[1:0];
  wire       is_log = addr_low & access_addr[5];
  wire       is_single = addr_low & !access_addr[5] & (word_index == 3'd0);
  wire       is_seed = addr_low & !access_addr[5] & (word_index == 3'd1);
  wire       is_base0 = addr_low & !access_addr[5] & (word_index == 3'd2);
  wire       is_base1 = addr_low & !access_addr[5] & (word_index == 3'd3);
  wire       is_drop = addr_low & !access_addr[5] & (word_index == 3'd4);
  wire       is_config = is_seed | is_base0 | is_base1;
  wire       is_multi = is_config | is_drop | is_log;
  wire       is_ctrl = is_single & (byte_index == 2'd0);
  wire       writable = is_ctrl | is_config;
  wire       bad_access = !(is_single | is_multi) | (access_write & !writable);

  assign log_rd_index = word_index;

  // Read data
  reg [23:0] snapshot;

  wire [31:0] word_value = is_log ? log_rd_data
                         : is_seed ? seed
                         : is_base0 ? {list_base0, 3'd0}
                         : is_base1 ? {list_base1, 3'd0}
                         : drop_count;
  wire [7:0] single_value = (byte_index == 2'd0) ? {7'd0, bin_en}
                          : (byte_index == 2'd1) ? {bin_bank, vt_error, bank1_state, bank0_state}
                          : (byte_index == 2'd2) ? {5'd0, setup_multipliers}
                          : {log_overflow, 3'd0, log_count};
  wire [7:0] multi_value = (byte_index == 2'd0) ? word_value[7:0]
                         : (byte_index == 2'd1) ? snapshot[7:0]
                         : (byte_index == 2'd2) ? snapshot[15:8]
                         : snapshot[23:16];
  wire [7:0] read_value = is_single ? single_value : is_multi ? multi_value : 8'd0;

  // Response to the ring, held until the next access
  always @(posedge clk) begin
    if (access) begin
      core_error <= bad_access;
      core_data <= read_value;
    end
  end

  // Writes
  wire write_ok = access & access_write & !bad_access;
  wire stage_write = write_ok & is_config & (byte_index != 2'd3);
  wire commit = write_ok & is_config & (byte_index == 2'd3);
  wire snapshot_load = access & !access_write & is_multi & (byte_index == 2'd0);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_en <= 1'b0;
      log_clear <= 1'b0;
    end else begin
      if (write_ok & is_ctrl)
        bin_en <= access_data[0];
      log_clear <= write_ok & is_ctrl & access_data[1];
    end
  end

  // Gated clocks run in reset, so the reset values also load in
  // simulations whose reset net never has a falling edge.
  wire in_reset = !rst_n;

  // staging and snapshot, gated: written only by ring accesses
  wire       hold_clk;
  reg [23:0] staging;

  tbin_clock_gate u_hold_gate (
    .clk     (clk),
    .enable  (stage_write | snapshot_load | in_reset),
    .scan_en (scan_en),
    .gclk    (hold_clk)
  );

  always @(posedge hold_clk or negedge rst_n) begin
    if (!rst_n) begin
      staging <= 24'd0;
      snapshot <= 24'd0;
    end else begin
      if (stage_write & (byte_index == 2'd0))
        staging[7:0] <= access_data;
      if (stage_write & (byte_index == 2'd1))
        staging[15:8] <= access_data;
      if (stage_write & (byte_index == 2'd2))
        staging[23:16] <= access_data;
      if (snapshot_load)
        snapshot <= word_value[31:8];
    end
  end

  // configuration words, gated: they change only on a highest-byte write
  wire config_clk;

  tbin_clock_gate u_config_gate (
    .clk     (clk),
    .enable  (commit | in_reset),
    .scan_en (scan_en),
    .gclk    (config_clk)
  );

  always @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      seed <= 32'hFFFFFFFF;
      list_base0 <= 29'h00000000;
      list_base1 <= 29'h00040000;
    end else begin
      if (is_seed)
        seed <= {access_data, staging};
      if (is_base0)
        list_base0 <= {access_data, staging[23:3]};
      if (is_base1)
        list_base1 <= {access_data, staging[23:3]};
    end
  end

endmodule
