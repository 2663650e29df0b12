// Primitive input stage
module tbin_prim_in (
  input          clk,
  input          rst_n,

  input          prim_valid,
  output         prim_ready,
  input  [127:0] prim_data,

  input          bin_en,
  input          bin_open,
  input          bin_bank,
  output         accept,
  output         accept_bank,
  output         accept_flag0,
  input          prim_done_a,
  output         frame_lost,
  output [31:0]  drop_count,

  output         out_valid,
  input          out_ready_a,
  input          out_ready_b,
  output [95:0]  out_vertices,
  output [63:0]  out_entry,
  output         out_bank
);

  localparam [4:0] IN_FLIGHT_LIMIT = 5'd24;

  // Port registers

  reg         port_valid;
  reg         port_ready;
  reg [127:0] port_data;
  reg         ready;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      port_ready <= 1'b0;
    end else begin
      port_valid <= prim_valid;
      port_ready <= ready;
    end
  end

  always @(posedge clk) begin
    port_data <= prim_data;
  end

  // A transfer is seen one cycle late, so ready is lowered while one more
  // transfer can still arrive and the skid buffer has room for it.
  wire arrived = port_valid & port_ready;

  // Skid buffer

  reg [127:0] skid_data [0:1];
  reg [1:0]   skid_count;
  reg         skid_read;
  reg         skid_write;

  wire         skid_empty = skid_count == 2'd0;
  wire         head_valid = ~skid_empty | arrived;
  wire [127:0] head = skid_empty ? port_data : skid_data[skid_read];
  wire         head_flag0 = head[120];

  // Drop, accept or hold the head

  reg         dropping;
  reg         closing;
  reg [4:0]   in_flight;
  reg [31:0]  sequence_number;
  reg [31:0]  sequence_next;
  reg [31:0]  dropped;
  reg         lost;

  reg         result_valid;
  reg [95:0]  result_vertices;
  reg [63:0]  result_entry;
  reg         result_bank;

  wire result_free = ~result_valid | (out_ready_a & out_ready_b);
  wire below_limit = in_flight < IN_FLIGHT_LIMIT;
  wire drop = head_valid & dropping;
  wire take_in = head_valid & ~dropping & bin_open & ~closing & below_limit & result_free;
  wire consume = drop | take_in;

  wire skid_pop = consume & ~skid_empty;
  wire skid_push = arrived & ~(consume & skid_empty);
  wire [1:0] skid_next = skid_count + {1'b0, skid_push} - {1'b0, skid_pop};
  wire [4:0] in_flight_next = in_flight + {4'd0, take_in} - {4'd0, prim_done_a};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_count <= 2'd0;
      skid_read <= 1'b0;
      skid_write <= 1'b0;
    end else begin
      skid_count <= skid_next;
      skid_read <= skid_read ^ skid_pop;
      skid_write <= skid_write ^ skid_push;
    end
  end

  always @(posedge clk) begin
    if (skid_push) begin
      skid_data[skid_write] <= port_data;
    end
  end

  // Ready for the next cycle
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end else begin
      ready <= bin_en & bin_open & (in_flight_next < IN_FLIGHT_LIMIT) & ({1'b0, skid_next} + {2'd0, ready} <= 3'd1);
    end
  end

  // Drop through the first frame end after reset
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dropping <= 1'b1;
      dropped <= 32'd0;
      lost <= 1'b0;
    end else begin
      if (drop & head_flag0) begin
        dropping <= 1'b0;
      end
      if (drop & ~(&dropped)) begin
        dropped <= dropped + 32'd1;
      end
      lost <= drop & head_flag0;
    end
  end

  // Number accepted primitives and count those not yet walked
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      closing <= 1'b0;
      in_flight <= 5'd0;
      sequence_number <= 32'd0;
      sequence_next <= 32'd1;
    end else begin
      closing <= take_in & head_flag0;
      in_flight <= in_flight_next;

      // Step from the number formed a cycle ahead, so that take_in only selects
      if (take_in) begin
        sequence_number <= head_flag0 ? 32'd0 : sequence_next;
        sequence_next <= head_flag0 ? 32'd1 : sequence_next + 32'd1;
      end
    end
  end

  // Broadcast register
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else if (result_free) begin
      result_valid <= take_in;
    end
  end

  always @(posedge clk) begin
    if (take_in) begin
      result_vertices <= head[95:0];
      result_entry <= {head[119:96], head[127:120], sequence_number};
      result_bank <= bin_bank;
    end
  end

  assign prim_ready = ready;
  assign accept = take_in;
  assign accept_bank = bin_bank;
  assign accept_flag0 = head_flag0;
  assign frame_lost = lost;
  assign drop_count = dropped;
  assign out_valid = result_valid;
  assign out_vertices = result_vertices;
  assign out_entry = result_entry;
  assign out_bank = result_bank;

endmodule
