// Frame bank control
module tbin_bank_ctrl (
  input         clk,
  input         rst_n,

  input         bin_en,
  input  [31:0] seed,
  input  [31:3] list_base0,
  input  [31:3] list_base1,

  output        bin_open,
  output        bin_bank,
  output [3:0]  bin_tag,
  input         accept,
  input         accept_bank,
  input         accept_flag0,

  input         prim_done_a,
  input         prim_done_bank_a,
  input         prim_done_b,
  input         prim_done_bank_b,

  input         near_full_event,
  input         near_full_bank,
  input         busy_a0,
  input         busy_a1,
  input         busy_b0,
  input         busy_b1,
  input         busy_list0,
  input         busy_list1,

  output        clear_start,
  output        clear_bank,
  output [31:0] clear_seed,
  input         clear_done_a,
  input         clear_done_b,
  input         clear_done_list,

  output [31:3] base0,
  output [31:3] base1,
  output [3:0]  tag0,
  output [3:0]  tag1,

  output        disp_active,
  output        disp_bank,
  output        disp_partial,
  output [31:0] disp_seed,
  output [31:3] disp_base,
  output [3:0]  disp_tag,
  input         disp_done,

  output [2:0]  bank0_state,
  output [2:0]  bank1_state
);

  localparam [2:0] IDLE     = 3'd0;
  localparam [2:0] CLEAR    = 3'd1;
  localparam [2:0] FREE     = 3'd2;
  localparam [2:0] BIN      = 3'd3;
  localparam [2:0] DRAIN    = 3'd4;
  localparam [2:0] CLOSED   = 3'd5;
  localparam [2:0] DISPATCH = 3'd6;

  // Path B holds fewer primitives than this in its setup and walker queues
  localparam PENDING_BITS = 6;

  reg [2:0]  state0;
  reg [2:0]  state1;
  reg        flag0_seen0;
  reg        flag0_seen1;
  reg        older_closed;

  reg [PENDING_BITS-1:0] pending_a0;
  reg [PENDING_BITS-1:0] pending_a1;
  reg [PENDING_BITS-1:0] pending_b0;
  reg [PENDING_BITS-1:0] pending_b1;

  reg        sweeping;
  reg        sweep_bank;
  reg        sweep_start;
  reg        swept_a;
  reg        swept_b;
  reg        swept_list;
  reg [3:0]  frame_tag;

  reg [31:0] seed_copy0;
  reg [31:0] seed_copy1;
  reg [31:3] base_copy0;
  reg [31:3] base_copy1;
  reg [3:0]  tag_copy0;
  reg [3:0]  tag_copy1;

  // Decode the bank states
  wire any_bin = (state0 == BIN) | (state1 == BIN);
  wire any_dispatch = (state0 == DISPATCH) | (state1 == DISPATCH);
  wire waiting0 = (state0 == DRAIN) | (state0 == CLOSED);
  wire waiting1 = (state1 == DRAIN) | (state1 == CLOSED);

  // Close the binning bank after its last primitive or on near-full
  wire last0 = accept & accept_flag0 & ~accept_bank;
  wire last1 = accept & accept_flag0 & accept_bank;
  wire close0 = (state0 == BIN) & (last0 | (near_full_event & ~near_full_bank));
  wire close1 = (state1 == BIN) & (last1 | (near_full_event & near_full_bank));

  // Open a free bank when none is binning, bank 0 first
  wire open0 = (state0 == FREE) & ~any_bin;
  wire open1 = (state1 == FREE) & ~any_bin & (state0 != FREE);

  // Drain once no primitive, entry or write of the bank is left
  wire drained0 = (pending_a0 == 0) & (pending_b0 == 0) & ~busy_a0 & ~busy_b0 & ~busy_list0;
  wire drained1 = (pending_a1 == 0) & (pending_b1 == 0) & ~busy_a1 & ~busy_b1 & ~busy_list1;

  // Dispatch closed banks in the order they closed
  wire dispatch0 = (state0 == CLOSED) & ~any_dispatch & (~waiting1 | ~older_closed);
  wire dispatch1 = (state1 == CLOSED) & ~any_dispatch & (~waiting0 | older_closed);

  // Start one sweep at a time, bank 0 first
  wire want0 = state0 == CLEAR;
  wire want1 = state1 == CLEAR;
  wire start = ~sweeping & (want0 | want1);
  wire start_bank = ~want0;
  wire swept = sweeping & (swept_a | clear_done_a) & (swept_b | clear_done_b) & (swept_list | clear_done_list);

  // Step the bank states
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state0 <= IDLE;
      state1 <= IDLE;
      older_closed <= 1'b0;
    end else begin
      case (state0)
        IDLE:     if (bin_en) state0 <= CLEAR;
        CLEAR:    if (swept & ~sweep_bank) state0 <= FREE;
        FREE:     if (open0) state0 <= BIN;
        BIN:      if (close0) state0 <= DRAIN;
        DRAIN:    if (drained0) state0 <= CLOSED;
        CLOSED:   if (dispatch0) state0 <= DISPATCH;
        DISPATCH: if (disp_done) state0 <= CLEAR;
        default:  state0 <= IDLE;
      endcase
      case (state1)
        IDLE:     if (bin_en) state1 <= CLEAR;
        CLEAR:    if (swept & sweep_bank) state1 <= FREE;
        FREE:     if (open1) state1 <= BIN;
        BIN:      if (close1) state1 <= DRAIN;
        DRAIN:    if (drained1) state1 <= CLOSED;
        CLOSED:   if (dispatch1) state1 <= DISPATCH;
        DISPATCH: if (disp_done) state1 <= CLEAR;
        default:  state1 <= IDLE;
      endcase
      if (close0)
        older_closed <= waiting1;
      else if (close1)
        older_closed <= ~waiting0;
    end
  end

  // Note a last primitive, also one that races a near-full close
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flag0_seen0 <= 1'b0;
      flag0_seen1 <= 1'b0;
    end else begin
      if (open0)
        flag0_seen0 <= 1'b0;
      else if (last0)
        flag0_seen0 <= 1'b1;
      if (open1)
        flag0_seen1 <= 1'b0;
      else if (last1)
        flag0_seen1 <= 1'b1;
    end
  end

  // Count unfinished primitives per bank and path
  wire take0 = accept & ~accept_bank;
  wire take1 = accept & accept_bank;
  wire done_a0 = prim_done_a & ~prim_done_bank_a;
  wire done_a1 = prim_done_a & prim_done_bank_a;
  wire done_b0 = prim_done_b & ~prim_done_bank_b;
  wire done_b1 = prim_done_b & prim_done_bank_b;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_a0 <= 0;
      pending_a1 <= 0;
      pending_b0 <= 0;
      pending_b1 <= 0;
    end else begin
      pending_a0 <= pending_a0 + {{(PENDING_BITS-1){1'b0}}, take0} - {{(PENDING_BITS-1){1'b0}}, done_a0};
      pending_a1 <= pending_a1 + {{(PENDING_BITS-1){1'b0}}, take1} - {{(PENDING_BITS-1){1'b0}}, done_a1};
      pending_b0 <= pending_b0 + {{(PENDING_BITS-1){1'b0}}, take0} - {{(PENDING_BITS-1){1'b0}}, done_b0};
      pending_b1 <= pending_b1 + {{(PENDING_BITS-1){1'b0}}, take1} - {{(PENDING_BITS-1){1'b0}}, done_b1};
    end
  end

  // Run the clear sweep and collect the done pulses of the three units
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweeping <= 1'b0;
      sweep_bank <= 1'b0;
      sweep_start <= 1'b0;
      swept_a <= 1'b0;
      swept_b <= 1'b0;
      swept_list <= 1'b0;
      frame_tag <= 4'd0;
    end else begin
      sweep_start <= start;
      if (start) begin
        sweeping <= 1'b1;
        sweep_bank <= start_bank;
        frame_tag <= frame_tag + 4'd1;
      end else if (swept) begin
        sweeping <= 1'b0;
      end
      if (swept) begin
        swept_a <= 1'b0;
        swept_b <= 1'b0;
        swept_list <= 1'b0;
      end else begin
        swept_a <= swept_a | clear_done_a;
        swept_b <= swept_b | clear_done_b;
        swept_list <= swept_list | clear_done_list;
      end
    end
  end

  // Latch the bank copies as its sweep starts
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seed_copy0 <= 32'd0;
      seed_copy1 <= 32'd0;
      base_copy0 <= 29'd0;
      base_copy1 <= 29'd0;
      tag_copy0 <= 4'd0;
      tag_copy1 <= 4'd0;
    end else if (start) begin
      if (start_bank) begin
        seed_copy1 <= seed;
        base_copy1 <= list_base1;
        tag_copy1 <= frame_tag + 4'd1;
      end else begin
        seed_copy0 <= seed;
        base_copy0 <= list_base0;
        tag_copy0 <= frame_tag + 4'd1;
      end
    end
  end

  assign bin_open = any_bin;
  assign bin_bank = state1 == BIN;
  assign bin_tag = bin_bank ? tag_copy1 : tag_copy0;

  assign clear_start = sweep_start;
  assign clear_bank = sweep_bank;
  assign clear_seed = sweep_bank ? seed_copy1 : seed_copy0;

  assign base0 = base_copy0;
  assign base1 = base_copy1;
  assign tag0 = tag_copy0;
  assign tag1 = tag_copy1;

  assign disp_active = any_dispatch;
  assign disp_bank = state1 == DISPATCH;
  assign disp_partial = disp_bank ? ~flag0_seen1 : ~flag0_seen0;
  assign disp_seed = disp_bank ? seed_copy1 : seed_copy0;
  assign disp_base = disp_bank ? base_copy1 : base_copy0;
  assign disp_tag = disp_bank ? tag_copy1 : tag_copy0;

  assign bank0_state = state0;
  assign bank1_state = state1;

endmodule
