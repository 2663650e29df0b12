// Tile binner
module tile_binner #(
  parameter SETUP_MULTIPLIERS = 2
) (
  input          clk,
  input          rst_n,
  input          ring_clk,
  input          ring_rst_n,
  input          scan_en,
  input          scan_mode,
  input  [7:0]   scan_in,
  output [7:0]   scan_out,

  input          prim_valid,
  output         prim_ready,
  input  [127:0] prim_data,

  input          rast_req_valid,
  output         rast_req_ready,
  input  [8:0]   rast_req_tile,
  input          rast_req_last,
  output         rast_disp_valid,
  input          rast_disp_ready,
  output [63:0]  rast_disp_data,
  output [8:0]   rast_disp_tile,
  output         rast_disp_last,
  output         rast_verdict_valid,
  output [1:0]   rast_verdict_code,
  output [8:0]   rast_verdict_tile,
  output         rast_frame_avail,
  output         rast_frame_partial,

  output         list_wr_valid,
  input          list_wr_ready,
  output [31:3]  list_wr_addr,
  output [63:0]  list_wr_data,
  input          list_wr_ack,

  output         list_rd_req_valid,
  input          list_rd_req_ready,
  output [31:3]  list_rd_req_addr,
  output [4:0]   list_rd_req_beats,
  input          list_rd_rsp_valid,
  output         list_rd_rsp_ready,
  input  [63:0]  list_rd_rsp_data,
  input          list_rd_rsp_last,

  output [383:0] vt_blank,
  output         vt_error,

  input          ring_in_valid,
  input  [7:0]   ring_in_data,
  output         ring_out_valid,
  output [7:0]   ring_out_data
);

  localparam       GUARD = 32;
  localparam       PRIMITIVE_CYCLES = (6 + SETUP_MULTIPLIERS - 1) / SETUP_MULTIPLIERS;
  localparam [2:0] MULTIPLIER_COUNT = SETUP_MULTIPLIERS;

  // Leave scan to the chain stitching after placement
  assign scan_out = 8'h00;

  wire [7:0] unused_scan_in = scan_in;

  // Reset synchronizers
  wire core_rst_n;
  wire ring_sync_rst_n;

  tbin_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_n)
  );

  tbin_reset_sync u_ring_reset_sync (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (ring_sync_rst_n)
  );

  // Configuration and bank control signals
  wire        bin_en;
  wire [31:0] seed;
  wire [31:3] list_base0;
  wire [31:3] list_base1;
  wire        log_clear;
  wire        bin_open;
  wire        bin_bank;
  wire [3:0]  bin_tag;
  wire        clear_start;
  wire        clear_bank;
  wire [31:0] clear_seed;
  wire [31:3] base0;
  wire [31:3] base1;
  wire [3:0]  tag0;
  wire [3:0]  tag1;
  wire        disp_active;
  wire        disp_bank;
  wire        disp_partial;
  wire [31:0] disp_seed;
  wire [31:3] disp_base;
  wire [3:0]  disp_tag;
  wire        disp_done;
  wire [2:0]  bank0_state;
  wire [2:0]  bank1_state;

  // Input stage
  wire         accept;
  wire         accept_bank;
  wire         accept_flag0;
  wire         frame_lost;
  wire [31:0]  drop_count;
  wire         prim_out_valid;
  wire         setup_a_ready;
  wire         setup_b_ready;
  wire [95:0]  prim_out_vertices;
  wire [63:0]  prim_out_entry;
  wire         prim_out_bank;
  wire         walk_a_prim_done;
  wire         walk_a_prim_done_bank;
  wire         walk_b_prim_done;
  wire         walk_b_prim_done_bank;

  tbin_prim_in u_prim_in (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .prim_valid   (prim_valid),
    .prim_ready   (prim_ready),
    .prim_data    (prim_data),
    .bin_en       (bin_en),
    .bin_open     (bin_open),
    .bin_bank     (bin_bank),
    .accept       (accept),
    .accept_bank  (accept_bank),
    .accept_flag0 (accept_flag0),
    .prim_done_a  (walk_a_prim_done),
    .frame_lost   (frame_lost),
    .drop_count   (drop_count),
    .out_valid    (prim_out_valid),
    .out_ready_a  (setup_a_ready),
    .out_ready_b  (setup_b_ready),
    .out_vertices (prim_out_vertices),
    .out_entry    (prim_out_entry),
    .out_bank     (prim_out_bank)
  );

  // Path A: setup and corner walker
  wire         setup_a_valid;
  wire         setup_a_taken;
  wire [50:0]  setup_a_a;
  wire [50:0]  setup_a_b;
  wire [101:0] setup_a_c;
  wire [3:0]   setup_a_col0;
  wire [3:0]   setup_a_col1;
  wire [4:0]   setup_a_row0;
  wire [4:0]   setup_a_row1;
  wire         setup_a_empty;
  wire [63:0]  setup_a_entry;
  wire         setup_a_bank;
  wire         walk_a_valid;
  wire         walk_a_ready;
  wire [8:0]   walk_a_tile;
  wire         walk_a_bank;
  wire [63:0]  walk_a_entry;

  tbin_setup #(
    .SETUP_MULTIPLIERS (SETUP_MULTIPLIERS)
  ) u_setup_a (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .in_valid    (prim_out_valid & setup_b_ready),
    .in_ready    (setup_a_ready),
    .in_vertices (prim_out_vertices),
    .in_entry    (prim_out_entry),
    .in_bank     (prim_out_bank),
    .out_valid   (setup_a_valid),
    .out_ready   (setup_a_taken),
    .out_a       (setup_a_a),
    .out_b       (setup_a_b),
    .out_c       (setup_a_c),
    .out_col0    (setup_a_col0),
    .out_col1    (setup_a_col1),
    .out_row0    (setup_a_row0),
    .out_row1    (setup_a_row1),
    .out_empty   (setup_a_empty),
    .out_entry   (setup_a_entry),
    .out_bank    (setup_a_bank)
  );

  tbin_walk_corner #(
    .PRIMITIVE_CYCLES (PRIMITIVE_CYCLES)
  ) u_walk_a (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .in_valid       (setup_a_valid),
    .in_ready       (setup_a_taken),
    .in_a           (setup_a_a),
    .in_b           (setup_a_b),
    .in_c           (setup_a_c),
    .in_col0        (setup_a_col0),
    .in_col1        (setup_a_col1),
    .in_row0        (setup_a_row0),
    .in_row1        (setup_a_row1),
    .in_empty       (setup_a_empty),
    .in_entry       (setup_a_entry),
    .in_bank        (setup_a_bank),
    .tile_valid     (walk_a_valid),
    .tile_ready     (walk_a_ready),
    .tile_index     (walk_a_tile),
    .tile_bank      (walk_a_bank),
    .tile_entry     (walk_a_entry),
    .prim_done      (walk_a_prim_done),
    .prim_done_bank (walk_a_prim_done_bank)
  );

  // Path B: setup and center walker
  wire         setup_b_valid;
  wire         setup_b_taken;
  wire [50:0]  setup_b_a;
  wire [50:0]  setup_b_b;
  wire [101:0] setup_b_c;
  wire [3:0]   setup_b_col0;
  wire [3:0]   setup_b_col1;
  wire [4:0]   setup_b_row0;
  wire [4:0]   setup_b_row1;
  wire         setup_b_empty;
  wire [63:0]  setup_b_entry;
  wire         setup_b_bank;
  wire         walk_b_valid;
  wire         walk_b_ready;
  wire [8:0]   walk_b_tile;
  wire         walk_b_bank;
  wire [63:0]  walk_b_entry;

  tbin_setup #(
    .SETUP_MULTIPLIERS (SETUP_MULTIPLIERS)
  ) u_setup_b (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .in_valid    (prim_out_valid & setup_a_ready),
    .in_ready    (setup_b_ready),
    .in_vertices (prim_out_vertices),
    .in_entry    (prim_out_entry),
    .in_bank     (prim_out_bank),
    .out_valid   (setup_b_valid),
    .out_ready   (setup_b_taken),
    .out_a       (setup_b_a),
    .out_b       (setup_b_b),
    .out_c       (setup_b_c),
    .out_col0    (setup_b_col0),
    .out_col1    (setup_b_col1),
    .out_row0    (setup_b_row0),
    .out_row1    (setup_b_row1),
    .out_empty   (setup_b_empty),
    .out_entry   (setup_b_entry),
    .out_bank    (setup_b_bank)
  );

  tbin_walk_center #(
    .PRIMITIVE_CYCLES (PRIMITIVE_CYCLES)
  ) u_walk_b (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .in_valid       (setup_b_valid),
    .in_ready       (setup_b_taken),
    .in_a           (setup_b_a),
    .in_b           (setup_b_b),
    .in_c           (setup_b_c),
    .in_col0        (setup_b_col0),
    .in_col1        (setup_b_col1),
    .in_row0        (setup_b_row0),
    .in_row1        (setup_b_row1),
    .in_empty       (setup_b_empty),
    .in_entry       (setup_b_entry),
    .in_bank        (setup_b_bank),
    .tile_valid     (walk_b_valid),
    .tile_ready     (walk_b_ready),
    .tile_index     (walk_b_tile),
    .tile_bank      (walk_b_bank),
    .tile_entry     (walk_b_entry),
    .prim_done      (walk_b_prim_done),
    .prim_done_bank (walk_b_prim_done_bank)
  );

  // Macro ports of the folds and the list writer
  wire        fold_a_ready;
  wire        fold_a_clear_done;
  wire        fold_a_busy0;
  wire        fold_a_busy1;
  wire        sig_a0_wr_en;
  wire [8:0]  sig_a0_wr_addr;
  wire [31:0] sig_a0_wr_data;
  wire        fold_a0_rd_en;
  wire [8:0]  fold_a0_rd_addr;
  wire [31:0] sig_a0_rd_data;
  wire        sig_a1_wr_en;
  wire [8:0]  sig_a1_wr_addr;
  wire [31:0] sig_a1_wr_data;
  wire        fold_a1_rd_en;
  wire [8:0]  fold_a1_rd_addr;
  wire [31:0] sig_a1_rd_data;

  wire        fold_b_clear_done;
  wire        fold_b_busy0;
  wire        fold_b_busy1;
  wire        sig_b0_wr_en;
  wire [8:0]  sig_b0_wr_addr;
  wire [31:0] sig_b0_wr_data;
  wire        fold_b0_rd_en;
  wire [8:0]  fold_b0_rd_addr;
  wire [31:0] sig_b0_rd_data;
  wire        sig_b1_wr_en;
  wire [8:0]  sig_b1_wr_addr;
  wire [31:0] sig_b1_wr_data;
  wire        fold_b1_rd_en;
  wire [8:0]  fold_b1_rd_addr;
  wire [31:0] sig_b1_rd_data;

  wire        list_writer_ready;
  wire        list_clear_done;
  wire        near_full_event;
  wire        near_full_bank;
  wire        list_busy0;
  wire        list_busy1;
  wire        list0_wr_en;
  wire [8:0]  list0_wr_addr;
  wire [31:0] list0_wr_data;
  wire        writer0_rd_en;
  wire [8:0]  writer0_rd_addr;
  wire [31:0] list0_rd_data;
  wire        list1_wr_en;
  wire [8:0]  list1_wr_addr;
  wire [31:0] list1_wr_data;
  wire        writer1_rd_en;
  wire [8:0]  writer1_rd_addr;
  wire [31:0] list1_rd_data;

  // Hand path A's tiles to its fold and the list writer together
  assign walk_a_ready = fold_a_ready & list_writer_ready;

  tbin_sig_fold u_fold_a (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .tile_valid   (walk_a_valid & list_writer_ready),
    .tile_ready   (fold_a_ready),
    .tile_index   (walk_a_tile),
    .tile_bank    (walk_a_bank),
    .tile_entry   (walk_a_entry),
    .clear_start  (clear_start),
    .clear_bank   (clear_bank),
    .clear_seed   (clear_seed),
    .clear_done   (fold_a_clear_done),
    .busy0        (fold_a_busy0),
    .busy1        (fold_a_busy1),
    .mem0_wr_en   (sig_a0_wr_en),
    .mem0_wr_addr (sig_a0_wr_addr),
    .mem0_wr_data (sig_a0_wr_data),
    .mem0_rd_en   (fold_a0_rd_en),
    .mem0_rd_addr (fold_a0_rd_addr),
    .mem0_rd_data (sig_a0_rd_data),
    .mem1_wr_en   (sig_a1_wr_en),
    .mem1_wr_addr (sig_a1_wr_addr),
    .mem1_wr_data (sig_a1_wr_data),
    .mem1_rd_en   (fold_a1_rd_en),
    .mem1_rd_addr (fold_a1_rd_addr),
    .mem1_rd_data (sig_a1_rd_data)
  );

  tbin_list_writer #(
    .GUARD (GUARD)
  ) u_list_writer (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .tile_valid      (walk_a_valid & fold_a_ready),
    .tile_ready      (list_writer_ready),
    .tile_index      (walk_a_tile),
    .tile_bank       (walk_a_bank),
    .tile_entry      (walk_a_entry),
    .clear_start     (clear_start),
    .clear_bank      (clear_bank),
    .clear_done      (list_clear_done),
    .base0           (base0),
    .base1           (base1),
    .tag0            (tag0),
    .tag1            (tag1),
    .list_wr_valid   (list_wr_valid),
    .list_wr_ready   (list_wr_ready),
    .list_wr_addr    (list_wr_addr),
    .list_wr_data    (list_wr_data),
    .list_wr_ack     (list_wr_ack),
    .near_full_event (near_full_event),
    .near_full_bank  (near_full_bank),
    .busy0           (list_busy0),
    .busy1           (list_busy1),
    .mem0_wr_en      (list0_wr_en),
    .mem0_wr_addr    (list0_wr_addr),
    .mem0_wr_data    (list0_wr_data),
    .mem0_rd_en      (writer0_rd_en),
    .mem0_rd_addr    (writer0_rd_addr),
    .mem0_rd_data    (list0_rd_data),
    .mem1_wr_en      (list1_wr_en),
    .mem1_wr_addr    (list1_wr_addr),
    .mem1_wr_data    (list1_wr_data),
    .mem1_rd_en      (writer1_rd_en),
    .mem1_rd_addr    (writer1_rd_addr),
    .mem1_rd_data    (list1_rd_data)
  );

  tbin_sig_fold u_fold_b (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .tile_valid   (walk_b_valid),
    .tile_ready   (walk_b_ready),
    .tile_index   (walk_b_tile),
    .tile_bank    (walk_b_bank),
    .tile_entry   (walk_b_entry),
    .clear_start  (clear_start),
    .clear_bank   (clear_bank),
    .clear_seed   (clear_seed),
    .clear_done   (fold_b_clear_done),
    .busy0        (fold_b_busy0),
    .busy1        (fold_b_busy1),
    .mem0_wr_en   (sig_b0_wr_en),
    .mem0_wr_addr (sig_b0_wr_addr),
    .mem0_wr_data (sig_b0_wr_data),
    .mem0_rd_en   (fold_b0_rd_en),
    .mem0_rd_addr (fold_b0_rd_addr),
    .mem0_rd_data (sig_b0_rd_data),
    .mem1_wr_en   (sig_b1_wr_en),
    .mem1_wr_addr (sig_b1_wr_addr),
    .mem1_wr_data (sig_b1_wr_data),
    .mem1_rd_en   (fold_b1_rd_en),
    .mem1_rd_addr (fold_b1_rd_addr),
    .mem1_rd_data (sig_b1_rd_data)
  );

  // Bank control
  tbin_bank_ctrl u_bank_ctrl (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .bin_en           (bin_en),
    .seed             (seed),
    .list_base0       (list_base0),
    .list_base1       (list_base1),
    .bin_open         (bin_open),
    .bin_bank         (bin_bank),
    .bin_tag          (bin_tag),
    .accept           (accept),
    .accept_bank      (accept_bank),
    .accept_flag0     (accept_flag0),
    .prim_done_a      (walk_a_prim_done),
    .prim_done_bank_a (walk_a_prim_done_bank),
    .prim_done_b      (walk_b_prim_done),
    .prim_done_bank_b (walk_b_prim_done_bank),
    .near_full_event  (near_full_event),
    .near_full_bank   (near_full_bank),
    .busy_a0          (fold_a_busy0),
    .busy_a1          (fold_a_busy1),
    .busy_b0          (fold_b_busy0),
    .busy_b1          (fold_b_busy1),
    .busy_list0       (list_busy0),
    .busy_list1       (list_busy1),
    .clear_start      (clear_start),
    .clear_bank       (clear_bank),
    .clear_seed       (clear_seed),
    .clear_done_a     (fold_a_clear_done),
    .clear_done_b     (fold_b_clear_done),
    .clear_done_list  (list_clear_done),
    .base0            (base0),
    .base1            (base1),
    .tag0             (tag0),
    .tag1             (tag1),
    .disp_active      (disp_active),
    .disp_bank        (disp_bank),
    .disp_partial     (disp_partial),
    .disp_seed        (disp_seed),
    .disp_base        (disp_base),
    .disp_tag         (disp_tag),
    .disp_done        (disp_done),
    .bank0_state      (bank0_state),
    .bank1_state      (bank1_state)
  );

  // Give each bank's read ports to the checker while that bank is dispatched
  wire        check_rd_en;
  wire [8:0]  check_rd_addr;
  wire        check0 = disp_active & ~disp_bank;
  wire        check1 = disp_active & disp_bank;

  wire        sig_a0_rd_en = check0 ? check_rd_en : fold_a0_rd_en;
  wire [8:0]  sig_a0_rd_addr = check0 ? check_rd_addr : fold_a0_rd_addr;
  wire        sig_a1_rd_en = check1 ? check_rd_en : fold_a1_rd_en;
  wire [8:0]  sig_a1_rd_addr = check1 ? check_rd_addr : fold_a1_rd_addr;
  wire        sig_b0_rd_en = check0 ? check_rd_en : fold_b0_rd_en;
  wire [8:0]  sig_b0_rd_addr = check0 ? check_rd_addr : fold_b0_rd_addr;
  wire        sig_b1_rd_en = check1 ? check_rd_en : fold_b1_rd_en;
  wire [8:0]  sig_b1_rd_addr = check1 ? check_rd_addr : fold_b1_rd_addr;
  wire        list0_rd_en = check0 ? check_rd_en : writer0_rd_en;
  wire [8:0]  list0_rd_addr = check0 ? check_rd_addr : writer0_rd_addr;
  wire        list1_rd_en = check1 ? check_rd_en : writer1_rd_en;
  wire [8:0]  list1_rd_addr = check1 ? check_rd_addr : writer1_rd_addr;

  wire [31:0] check_sig_a = disp_bank ? sig_a1_rd_data : sig_a0_rd_data;
  wire [31:0] check_sig_b = disp_bank ? sig_b1_rd_data : sig_b0_rd_data;
  wire [31:0] check_list = disp_bank ? list1_rd_data : list0_rd_data;

  // Signature and list-state macros
  tbin_sram_512x32 u_sig_a0 (
    .clk     (clk),
    .wr_en   (sig_a0_wr_en),
    .wr_addr (sig_a0_wr_addr),
    .wr_data (sig_a0_wr_data),
    .rd_en   (sig_a0_rd_en),
    .rd_addr (sig_a0_rd_addr),
    .rd_data (sig_a0_rd_data)
  );

  tbin_sram_512x32 u_sig_a1 (
    .clk     (clk),
    .wr_en   (sig_a1_wr_en),
    .wr_addr (sig_a1_wr_addr),
    .wr_data (sig_a1_wr_data),
    .rd_en   (sig_a1_rd_en),
    .rd_addr (sig_a1_rd_addr),
    .rd_data (sig_a1_rd_data)
  );

  tbin_sram_512x32 u_sig_b0 (
    .clk     (clk),
    .wr_en   (sig_b0_wr_en),
    .wr_addr (sig_b0_wr_addr),
    .wr_data (sig_b0_wr_data),
    .rd_en   (sig_b0_rd_en),
    .rd_addr (sig_b0_rd_addr),
    .rd_data (sig_b0_rd_data)
  );

  tbin_sram_512x32 u_sig_b1 (
    .clk     (clk),
    .wr_en   (sig_b1_wr_en),
    .wr_addr (sig_b1_wr_addr),
    .wr_data (sig_b1_wr_data),
    .rd_en   (sig_b1_rd_en),
    .rd_addr (sig_b1_rd_addr),
    .rd_data (sig_b1_rd_data)
  );

  tbin_sram_512x32 u_list0 (
    .clk     (clk),
    .wr_en   (list0_wr_en),
    .wr_addr (list0_wr_addr),
    .wr_data (list0_wr_data),
    .rd_en   (list0_rd_en),
    .rd_addr (list0_rd_addr),
    .rd_data (list0_rd_data)
  );

  tbin_sram_512x32 u_list1 (
    .clk     (clk),
    .wr_en   (list1_wr_en),
    .wr_addr (list1_wr_addr),
    .wr_data (list1_wr_data),
    .rd_en   (list1_rd_en),
    .rd_addr (list1_rd_addr),
    .rd_data (list1_rd_data)
  );

  // Dispatch checker
  wire        blank_valid;
  wire [8:0]  blank_tile;
  wire        blank_bank;
  wire [3:0]  blank_tag;

  tbin_checker u_checker (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .disp_active        (disp_active),
    .disp_bank          (disp_bank),
    .disp_partial       (disp_partial),
    .disp_seed          (disp_seed),
    .disp_base          (disp_base),
    .disp_tag           (disp_tag),
    .disp_done          (disp_done),
    .chk_rd_en          (check_rd_en),
    .chk_rd_addr        (check_rd_addr),
    .chk_sig_a_data     (check_sig_a),
    .chk_sig_b_data     (check_sig_b),
    .chk_list_data      (check_list),
    .rast_req_valid     (rast_req_valid),
    .rast_req_ready     (rast_req_ready),
    .rast_req_tile      (rast_req_tile),
    .rast_req_last      (rast_req_last),
    .rast_disp_valid    (rast_disp_valid),
    .rast_disp_ready    (rast_disp_ready),
    .rast_disp_data     (rast_disp_data),
    .rast_disp_tile     (rast_disp_tile),
    .rast_disp_last     (rast_disp_last),
    .rast_verdict_valid (rast_verdict_valid),
    .rast_verdict_code  (rast_verdict_code),
    .rast_verdict_tile  (rast_verdict_tile),
    .rast_frame_avail   (rast_frame_avail),
    .rast_frame_partial (rast_frame_partial),
    .list_rd_req_valid  (list_rd_req_valid),
    .list_rd_req_ready  (list_rd_req_ready),
    .list_rd_req_addr   (list_rd_req_addr),
    .list_rd_req_beats  (list_rd_req_beats),
    .list_rd_rsp_valid  (list_rd_rsp_valid),
    .list_rd_rsp_ready  (list_rd_rsp_ready),
    .list_rd_rsp_data   (list_rd_rsp_data),
    .list_rd_rsp_last   (list_rd_rsp_last),
    .blank_valid        (blank_valid),
    .blank_tile         (blank_tile),
    .blank_bank         (blank_bank),
    .blank_tag          (blank_tag)
  );

  // Blank mask and error log
  wire [2:0]  log_rd_index;
  wire [31:0] log_rd_data;
  wire [3:0]  log_count;
  wire        log_overflow;

  tbin_mask_log u_mask_log (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .blank_valid       (blank_valid),
    .blank_tile        (blank_tile),
    .blank_bank        (blank_bank),
    .blank_tag         (blank_tag),
    .bank_done         (disp_done),
    .bank_done_partial (disp_partial),
    .frame_lost        (frame_lost),
    .frame_lost_bank   (bin_bank),
    .frame_lost_tag    (bin_tag),
    .log_clear         (log_clear),
    .log_rd_index      (log_rd_index),
    .log_rd_data       (log_rd_data),
    .log_count         (log_count),
    .log_overflow      (log_overflow),
    .vt_blank          (vt_blank),
    .vt_error          (vt_error)
  );

  // Ring node and configuration
  tbin_ring u_ring (
    .ring_clk          (ring_clk),
    .ring_rst_n        (ring_sync_rst_n),
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_mode         (scan_mode),
    .scan_en           (scan_en),
    .ring_in_valid     (ring_in_valid),
    .ring_in_data      (ring_in_data),
    .ring_out_valid    (ring_out_valid),
    .ring_out_data     (ring_out_data),
    .bin_en            (bin_en),
    .seed              (seed),
    .list_base0        (list_base0),
    .list_base1        (list_base1),
    .log_clear         (log_clear),
    .bank0_state       (bank0_state),
    .bank1_state       (bank1_state),
    .bin_bank          (bin_bank),
    .vt_error          (vt_error),
    .setup_multipliers (MULTIPLIER_COUNT),
    .log_count         (log_count),
    .log_overflow      (log_overflow),
    .log_rd_index      (log_rd_index),
    .log_rd_data       (log_rd_data),
    .drop_count        (drop_count)
  );

endmodule
