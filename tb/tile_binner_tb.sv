// Tile binner testbench

`timescale 1ns/1ps

module tile_binner_tb;
  import tile_binner_tb_pkg::*;

  // Clocks, resets and test pins
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [7:0] scan_in = 8'h00;
  wire [7:0] scan_out;

  // Primitive link
  logic prim_valid = 1'b0;
  wire prim_ready;
  logic [127:0] prim_data = '0;

  // Rasterizer
  logic rast_req_valid = 1'b0;
  wire rast_req_ready;
  logic [8:0] rast_req_tile = '0;
  logic rast_req_last = 1'b0;
  wire rast_disp_valid;
  logic rast_disp_ready = 1'b0;
  wire [63:0] rast_disp_data;
  wire [8:0] rast_disp_tile;
  wire rast_disp_last;
  wire rast_verdict_valid;
  wire [1:0] rast_verdict_code;
  wire [8:0] rast_verdict_tile;
  wire rast_frame_avail;
  wire rast_frame_partial;

  // Memory fabric
  wire list_wr_valid;
  logic list_wr_ready = 1'b0;
  wire [31:3] list_wr_addr;
  wire [63:0] list_wr_data;
  logic list_wr_ack = 1'b0;
  wire list_rd_req_valid;
  logic list_rd_req_ready = 1'b0;
  wire [31:3] list_rd_req_addr;
  wire [4:0] list_rd_req_beats;
  logic list_rd_rsp_valid = 1'b0;
  wire list_rd_rsp_ready;
  logic [63:0] list_rd_rsp_data = '0;
  logic list_rd_rsp_last = 1'b0;

  // Video timing block
  wire [383:0] vt_blank;
  wire vt_error;

  // Ring
  logic ring_in_valid = 1'b0;
  logic [7:0] ring_in_data = '0;
  wire ring_out_valid;
  wire [7:0] ring_out_data;

  tile_binner dut (
    .clk(clk),
    .ring_clk(ring_clk),
    .rst_n(rst_n),
    .ring_rst_n(ring_rst_n),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .prim_valid(prim_valid),
    .prim_ready(prim_ready),
    .prim_data(prim_data),
    .rast_req_valid(rast_req_valid),
    .rast_req_ready(rast_req_ready),
    .rast_req_tile(rast_req_tile),
    .rast_req_last(rast_req_last),
    .rast_disp_valid(rast_disp_valid),
    .rast_disp_ready(rast_disp_ready),
    .rast_disp_data(rast_disp_data),
    .rast_disp_tile(rast_disp_tile),
    .rast_disp_last(rast_disp_last),
    .rast_verdict_valid(rast_verdict_valid),
    .rast_verdict_code(rast_verdict_code),
    .rast_verdict_tile(rast_verdict_tile),
    .rast_frame_avail(rast_frame_avail),
    .rast_frame_partial(rast_frame_partial),
    .list_wr_valid(list_wr_valid),
    .list_wr_ready(list_wr_ready),
    .list_wr_addr(list_wr_addr),
    .list_wr_data(list_wr_data),
    .list_wr_ack(list_wr_ack),
    .list_rd_req_valid(list_rd_req_valid),
    .list_rd_req_ready(list_rd_req_ready),
    .list_rd_req_addr(list_rd_req_addr),
    .list_rd_req_beats(list_rd_req_beats),
    .list_rd_rsp_valid(list_rd_rsp_valid),
    .list_rd_rsp_ready(list_rd_rsp_ready),
    .list_rd_rsp_data(list_rd_rsp_data),
    .list_rd_rsp_last(list_rd_rsp_last),
    .vt_blank(vt_blank),
    .vt_error(vt_error),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data)
  );

  // ------------------------------------------------------------------
  // Run control

  localparam int VERDICT_LATENCY = 5;
  localparam int LINK_SLACK = 2;
  localparam int AVAIL_GRACE = 8;
  localparam int EMPTY_VERDICT_LIMIT = 16;
  localparam int RESPONSE_LIMIT = 16;
  localparam int RING_TIMEOUT = 200;

  string test_name = "normal";
  int unsigned seed = 1;
  int max_errors = 1;
  int error_count = 0;
  string first_error = "";
  real period_ns = 12.307;
  real watchdog_ns = 2000000.0;
  bit verbose = 1'b0;

  // Stop at the first failure unless +max_errors asks for more
  function automatic void fail(string message);
    error_count++;
    $display("[%t] ERROR %s", $realtime, message);
    if (first_error == "") first_error = message;
    if (error_count >= max_errors) begin
      $display("BENCH FAIL %s", first_error);
      $error("%s", first_error);
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("[%t] %s", $realtime, message);
  endfunction

  function automatic string access_name(bit write);
    if (write) return "write";
    return "read";
  endfunction

  // Clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 12.307;
    forever begin
      #(period_ns / 2.0) clk = 1'b1;
      #(period_ns / 2.0) clk = 1'b0;
    end
  end

  // Start the ring clock 7.3 ns late, so its edges drift across the core clock's
  initial begin
    #7.3;
    forever #25.0 ring_clk = ~ring_clk;
  end

  // Watchdog
  initial begin
    forever begin
      #10000.0;
      if ($realtime > watchdog_ns) fail($sformatf("watchdog: run %s still busy after %0.0f ns", test_name, watchdog_ns));
    end
  end

  // ------------------------------------------------------------------
  // Cycle counters and reset windows

  int unsigned cycle = 0;
  int core_up = 0;
  int unsigned ring_cycle = 0;
  int ring_up = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // Judge nothing before each reset has first been asserted
  bit core_reset_seen = 1'b0;
  bit ring_reset_seen = 1'b0;
  always @(posedge ring_clk) ring_cycle <= ring_cycle + 1;

  // Count edges since each reset pin rose. The synchroniser ends the reset at the second
  // edge, so the domain samples its inputs from the third edge and its outputs hold their
  // reset values up to that edge.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) core_up <= 0;
    else if (core_up < 1000000) core_up <= core_up + 1;
  end

  always @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) ring_up <= 0;
    else if (ring_up < 1000000) ring_up <= ring_up + 1;
  end

  function automatic bit core_in_reset();
    return !rst_n || core_up <= 2;
  endfunction

  function automatic bit ring_in_reset();
    return !ring_rst_n || ring_up <= 2;
  endfunction

  // ------------------------------------------------------------------
  // Binning model

  class Primitive;
    logic [127:0] record;
    int record_index;
    int sequence_number;
    int tiles[$];
    int fill;
    int unsigned accept_cycle;
  endclass

  class Fill;
    int serial;
    int bank;
    int tag;
    logic [31:0] seed;
    logic [31:0] base;
    bit closed;
    bit has_flag0;
    bit near_full;
    bit dispatched;
    bit done;
    bit partial_observed;
    bit split;
    int first_primitive;
    int last_primitive;
    int first_record;
    int first_sequence;
    int records;
    int acks_pending;
    int entries;
    logic [63:0] slots[int];
    int counts[TILES];

    function logic [63:0] entry(int tile, int index);
      return slots[tile * TILE_ENTRIES + index];
    endfunction
    bit [TILES-1:0] blanks;

    function new();
      first_primitive = -1;
      last_primitive = -1;
      first_record = -1;
      first_sequence = -1;
    endfunction
  endclass

  Primitive primitives[$];
  Fill fills[$];
  Fill history[$];
  int fill_serial = 0;
  int current_fill = -1;
  int next_bank = 0;
  int write_primitive = 0;
  int write_tile = 0;
  int next_sequence = 0;
  bit dropping = 1'b1;
  int drop_count = 0;
  int accepted_total = 0;
  int binned_total = 0;
  int written_total = 0;
  int boundary_spacing[$];
  int write_spacing[$];
  int unsigned last_write_cycle;
  int last_write_tile = -1;
  int last_write_fill = -1;
  bit stall_at_frame_end = 1'b0;
  int unsigned write_hold_until = 0;
  int write_hold_id = -1;
  int write_hold_cycles = 60;
  int unsigned last_flag0_cycle;
  bit last_was_flag0 = 1'b0;

  // Registers and the bank copies latched at each clear
  logic [31:0] reg_seed;
  logic [31:0] reg_base[2];
  logic [31:0] staging_seed;
  logic [31:0] staging_base[2];
  bit bin_en;
  bit banks_latched;
  bit bin_en_requested;
  int unsigned bin_en_request_cycle;
  bit binning_paused;
  logic [31:0] bank_seed[2];
  logic [31:0] bank_base[2];
  int bank_tag[2];
  int tag_counter;
  int unsigned bank_free_cycle[2];

  // Error log and blank mask
  logic [31:0] log_expected[$];
  bit [TILES-1:0] expected_blank;
  bit [TILES-1:0] pending_blank;
  bit blank_pending;
  int unsigned blank_deadline;
  bit [TILES-1:0] accumulated_blank;
  bit expected_error;
  bit error_pending;
  bit error_target;
  int unsigned error_deadline;

  // Return the model to the core's reset state
  function automatic void reset_model();
    primitives.delete();
    fills.delete();
    current_fill = -1;
    next_bank = 0;
    write_primitive = 0;
    write_tile = 0;
    next_sequence = 0;
    dropping = 1'b1;
    drop_count = 0;
    last_was_flag0 = 1'b0;
    reg_seed = 32'hFFFF_FFFF;
    reg_base[0] = 32'h0000_0000;
    reg_base[1] = 32'h0020_0000;
    staging_seed = '0;
    staging_base[0] = '0;
    staging_base[1] = '0;
    bin_en = 1'b0;
    banks_latched = 1'b0;
    bin_en_requested = 1'b0;
    binning_paused = 1'b0;
    bank_seed[0] = reg_seed;
    bank_seed[1] = reg_seed;
    bank_base[0] = '0;
    bank_base[1] = '0;
    bank_tag[0] = 0;
    bank_tag[1] = 0;
    tag_counter = 0;

    log_expected.delete();
    expected_blank = '1;
    blank_pending = 1'b0;
    accumulated_blank = '0;
    expected_error = 1'b0;
    error_pending = 1'b0;
    reset_dispatch();
    reset_fabric();
  endfunction

  // Latch the register values into a bank, as its clear sweep does
  function automatic void latch_bank(int bank);
    tag_counter = (tag_counter + 1) % 16;
    bank_seed[bank] = reg_seed;
    bank_base[bank] = reg_base[bank];
    bank_tag[bank] = tag_counter;
    if (verbose) note($sformatf("bank %0d cleared with seed %h base %h tag %0d", bank, reg_seed, reg_base[bank], tag_counter));
  endfunction

  function automatic void open_fill(int bank);
    Fill f;
    f = new();
    f.serial = fill_serial++;
    f.bank = bank;
    f.seed = bank_seed[bank];
    f.base = bank_base[bank];
    f.tag = bank_tag[bank];
    fills.push_back(f);
    current_fill = fills.size() - 1;
    next_bank = 1 - bank;
    if (verbose) note($sformatf("fill %0d opens in bank %0d", f.serial, bank));
  endfunction

  function automatic void refresh_copies(Fill f);
    f.seed = bank_seed[f.bank];
    f.base = bank_base[f.bank];
    f.tag = bank_tag[f.bank];
  endfunction

  function automatic void close_fill(Fill f, bit flag0);
    f.closed = 1'b1;
    f.has_flag0 = flag0;
    if (f.dispatched && f.partial_observed != !flag0)
      fail($sformatf("bank %0d (fill %0d) was dispatched with rast_frame_partial %0d, expected %0d",
                     f.bank, f.serial, f.partial_observed, !flag0));
    if (verbose) note($sformatf("fill %0d closes, %s", f.serial, flag0 ? "complete" : "partial"));
  endfunction

  function automatic void join_fill(Primitive p, int index);
    Fill f;
    f = fills[index];
    p.fill = index;
    if (f.first_primitive < 0) begin
      f.first_primitive = write_primitive;
      f.first_record = p.record_index;
      f.first_sequence = p.sequence_number;
    end
  endfunction

  // Assign primitives to fills up to the next list write still owed
  function automatic void advance_writes();
    Primitive p;
    Fill f;
    while (write_primitive < primitives.size()) begin
      p = primitives[write_primitive];
      if (p.fill < 0) begin
        if (current_fill < 0 || fills[current_fill].closed) open_fill(next_bank);
        f = fills[current_fill];
        if (f.dispatched) begin
          f.last_primitive = write_primitive - 1;
          close_fill(f, 1'b0);
          open_fill(next_bank);
          fills[current_fill].split = 1'b1;
        end
        join_fill(p, current_fill);
      end
      if (write_tile < p.tiles.size()) break;
      f = fills[p.fill];
      f.last_primitive = write_primitive;
      f.records++;
      if (p.record[120]) begin
        if (f.near_full && p.tiles.size() == 0)
          fail("bench traffic: an empty last primitive after a near-full event leaves its bank ambiguous");
        close_fill(f, 1'b1);
      end
      write_primitive++;
      write_tile = 0;
    end
  endfunction

  function automatic int region_of(logic [28:0] address, output logic [28:0] offset);
    int found;
    logic [28:0] distance;
    found = -1;
    offset = '0;
    if (!banks_latched) return -1;
    for (int b = 0; b < 2; b++) begin
      distance = address - bank_base[b][31:3];
      if (distance < TILES * TILE_ENTRIES) begin
        if (found >= 0) return -2;
        found = b;
        offset = distance;
      end
    end
    return found;
  endfunction

  // Check that the link held back a new frame until its bank was FREE. The close is seen a
  // cycle late behind the registered prim_ready, so two more primitives may still be taken
  // into the skid register, and only the third shows a ready that stayed high.
  function automatic void check_link_held(Fill f);
    int held;
    if (f.split) return;
    held = f.first_primitive + LINK_SLACK;
    if (held < primitives.size() && primitives[held].accept_cycle < bank_free_cycle[f.bank])
      fail($sformatf("primitive %0d of a new frame taken on the link for bank %0d at cycle %0d, before the bank was cleared and FREE (cycle %0d at the earliest)",
                     LINK_SLACK + 1, f.bank, primitives[held].accept_cycle, bank_free_cycle[f.bank]));
  endfunction

  // Check one list write against the next entry owed, and return its fill
  function automatic int take_list_write(logic [28:0] address, logic [63:0] data);
    Primitive p;
    Fill f;
    int bank, tile, index;
    logic [28:0] offset;
    logic [28:0] expected_address;
    logic [63:0] expected_entry;

    written_total++;
    bank = region_of(address, offset);
    if (bank == -2) begin
      fail($sformatf("bench setup: list areas of both banks overlap at %h", {address, 3'b000}));
      return -1;
    end
    if (bank < 0) begin
      fail($sformatf("list write at %h lies outside both banks' list areas (bases %h, %h)",
                     {address, 3'b000}, bank_base[0], bank_base[1]));
      return -1;
    end
    advance_writes();
    if (write_primitive >= primitives.size()) begin
      fail($sformatf("list write at %h data %h with no entry owed", {address, 3'b000}, data));
      return -1;
    end
    p = primitives[write_primitive];
    f = fills[p.fill];

    // Take a write to the other bank at a primitive boundary after near-full as the split
    if (bank != f.bank) begin
      if (write_tile == 0 && f.near_full && f.first_primitive != write_primitive) begin
        f.last_primitive = write_primitive - 1;
        close_fill(f, 1'b0);
        open_fill(bank);
        join_fill(p, current_fill);
        fills[current_fill].split = 1'b1;
        f = fills[current_fill];
      end else begin
        fail($sformatf("list write to bank %0d at %h, expected bank %0d (primitive id %h seq %0d, tile %0d)",
                       bank, {address, 3'b000}, f.bank, p.record[119:96], p.sequence_number,
                       p.tiles[write_tile]));
        return -1;
      end
    end
    if (f.dispatched) begin
      fail($sformatf("list write at %h to bank %0d while it is dispatched", {address, 3'b000}, bank));
      return -1;
    end

    // Take the bank's copies at its first write, since a primitive may wait in the input stage
    if (f.entries == 0) begin
      refresh_copies(f);
      if (cycle < bank_free_cycle[f.bank])
        fail($sformatf("first list write to bank %0d at cycle %0d, before the bank was cleared and FREE (cycle %0d at the earliest)",
                       f.bank, cycle, bank_free_cycle[f.bank]));
      check_link_held(f);
    end
    tile = p.tiles[write_tile];
    index = f.counts[tile];
    expected_address = f.base[31:3] + 29'(tile * TILE_ENTRIES + index);
    expected_entry = list_entry(p.record, p.sequence_number);
    if (index >= TILE_ENTRIES - 1) begin
      fail($sformatf("tile %0d of bank %0d takes a 512th entry, and near-full must stop it at 511", tile, f.bank));
      return -1;
    end
    if (address !== expected_address) begin
      fail($sformatf("list write at %h, expected %h (bank %0d tile %0d entry %0d)",
                     {address, 3'b000}, {expected_address, 3'b000}, f.bank, tile, index));
      return -1;
    end
    if (data !== expected_entry) begin
      fail($sformatf("list write data %h at tile %0d entry %0d, expected %h", data, tile, index, expected_entry));
      return -1;
    end
    if (verbose) note($sformatf("list write bank %0d tile %0d entry %0d data %h", f.bank, tile, index, data));
    if (tile == last_write_tile && p.fill != last_write_fill && last_write_fill >= 0)
      write_spacing.push_back(cycle - last_write_cycle);
    last_write_cycle = cycle;
    last_write_tile = tile;
    last_write_fill = p.fill;
    f.slots[tile * TILE_ENTRIES + index] = data;
    f.counts[tile]++;
    f.entries++;
    f.acks_pending++;
    if (index + 1 >= NEAR_FULL && !f.near_full) begin
      f.near_full = 1'b1;
      note($sformatf("bank %0d reaches the near-full count at tile %0d (primitive seq %0d)", f.bank, tile, p.sequence_number));
    end
    write_tile++;
    advance_writes();
    return p.fill;
  endfunction

  // Take a primitive accepted on the link
  function automatic void take_primitive(logic [127:0] record);
    Primitive p;
    tile_list_t centre;
    accepted_total++;
    if (dropping) begin
      drop_count++;
      if (record[120]) begin
        dropping = 1'b0;
        log_expected.push_back({4'd2, 4'(bank_tag[0]), 1'b0, 14'd0, 9'd0});
        note($sformatf("post-reset drop ends after %0d primitives", drop_count));
      end
      return;
    end
    p = new();
    p.record = record;
    p.record_index = accepted_total - 1;
    p.sequence_number = next_sequence;
    p.tiles = cover_tiles(record[95:0], 1'b0);
    centre = cover_tiles(record[95:0], 1'b1);
    if (centre != p.tiles) fail("bench model: corner and centre rules disagree");
    p.fill = -1;
    p.accept_cycle = cycle;
    if (last_was_flag0 && p.tiles.size() == 1 && p.tiles[0] == 7) boundary_spacing.push_back(cycle - last_flag0_cycle);
    if (stall_at_frame_end && record[120]) write_hold_until = cycle + 40;
    if (write_hold_id >= 0 && record[119:96] == 24'(write_hold_id)) write_hold_until = cycle + write_hold_cycles;
    last_was_flag0 = record[120] && p.tiles.size() == 1 && p.tiles[0] == 7;
    last_flag0_cycle = cycle;
    next_sequence = record[120] ? 0 : next_sequence + 1;
    primitives.push_back(p);
    binned_total++;
    advance_writes();
  endfunction

  // ------------------------------------------------------------------
  // Geometry stage

  logic [127:0] prim_queue[$];
  int prim_gap_pct = 20;
  bit geometry_pause = 1'b0;
  int pause_after = -1;
  bit prim_fire = 1'b0;
  int next_id = 1;

  always @(negedge clk) begin
    if (!prim_valid || prim_fire) begin
      if (prim_queue.size() > 0 && !geometry_pause && $urandom_range(99) >= prim_gap_pct) begin
        prim_data <= prim_queue.pop_front();
        prim_valid <= 1'b1;
      end else begin
        prim_valid <= 1'b0;
      end
    end
    prim_fire = 1'b0;
  end

  function automatic logic [7:0] frame_flags(bit last);
    logic [6:0] other;
    other = 7'($urandom);
    return {other, last};
  endfunction

  function automatic int take_id();
    next_id = (next_id + 1) % (1 << 24);
    return next_id;
  endfunction

  function automatic void queue_one_tile(int tile, bit last);
    prim_queue.push_back(one_tile_primitive(tile, take_id(), frame_flags(last)));
  endfunction

  function automatic void queue_two_tile(int tile, bit last);
    prim_queue.push_back(two_tile_primitive(tile, take_id(), frame_flags(last)));
  endfunction

  function automatic void queue_random(int count);
    for (int i = 0; i < count; i++) prim_queue.push_back(random_primitive(take_id(), frame_flags(1'b0)));
  endfunction

  // End a frame with a primitive that covers a tile, so its bank shows on the list stream
  function automatic void queue_random_frame(int count);
    queue_random(count - 1);
    queue_one_tile($urandom_range(TILES - 1), 1'b1);
  endfunction

  // ------------------------------------------------------------------
  // Memory fabric

  typedef struct {
    logic [28:0] address;
    int beats;
    int tile;
    int attempt;
    int first_index;
    int request_serial;
    int unsigned ready_cycle;
  } burst_t;

  logic [63:0] memory[logic [28:0]];
  int unsigned ack_due[$];
  int ack_owner[$];
  burst_t bursts[$];
  int beat_index = 0;
  bit beat_corrupt = 1'b0;
  bit rsp_fire = 1'b0;
  int wr_stall_pct = 20;
  int ack_delay_min = 1;
  int ack_delay_max = 12;
  int ack_allow = -1;
  int rd_req_stall_pct = 20;
  int rd_latency_min = 1;
  int rd_latency_max = 8;
  int rsp_gap_pct = 20;

  function automatic void reset_fabric();
    ack_due.delete();
    ack_owner.delete();
    bursts.delete();
    beat_index = 0;
  endfunction

  function automatic logic [63:0] memory_read(logic [28:0] address);
    if (memory.exists(address)) return memory[address];
    return {32'hDEAD0000, 3'b000, address};
  endfunction

  // Drive the fabric's side of both streams; a core reset drops everything owed
  always @(negedge clk) begin
    burst_t b;
    if (!rst_n) begin
      list_wr_ready <= 1'b0;
      list_wr_ack <= 1'b0;
      list_rd_req_ready <= 1'b0;
      list_rd_rsp_valid <= 1'b0;
      list_rd_rsp_last <= 1'b0;
    end else begin
      list_wr_ready <= $urandom_range(99) >= wr_stall_pct && cycle >= write_hold_until;
      if (ack_due.size() > 0 && ack_due[0] <= cycle && ack_allow != 0) begin
        list_wr_ack <= 1'b1;
        void'(ack_due.pop_front());
        if (ack_allow > 0) ack_allow--;
      end else begin
        list_wr_ack <= 1'b0;
      end
      list_rd_req_ready <= $urandom_range(99) >= rd_req_stall_pct;
      if (!list_rd_rsp_valid || rsp_fire) begin
        if (bursts.size() > 0 && bursts[0].ready_cycle <= cycle && $urandom_range(99) >= rsp_gap_pct) begin
          b = bursts[0];
          beat_corrupt = corrupt_beat(b, b.first_index + beat_index);
          list_rd_rsp_data <= memory_read(b.address + 29'(beat_index)) ^ (beat_corrupt ? 64'(1) << serve_fault_bit : 64'h0);
          list_rd_rsp_last <= beat_index == b.beats - 1;
          list_rd_rsp_valid <= 1'b1;
        end else begin
          list_rd_rsp_valid <= 1'b0;
        end
      end
    end
    rsp_fire = 1'b0;
  end

  function automatic void take_ack();
    int owner;
    if (ack_owner.size() == 0) begin
      fail("bench fabric: acknowledgement with no write owed");
      return;
    end
    owner = ack_owner.pop_front();
    if (owner >= 0 && owner < fills.size()) fills[owner].acks_pending--;
  endfunction

  function automatic void schedule_ack(int owner);
    ack_due.push_back(cycle + $urandom_range(ack_delay_max - ack_delay_min) + ack_delay_min);
    ack_owner.push_back(owner);
  endfunction

  // ------------------------------------------------------------------
  // Rasterizer and dispatch checker model

  typedef struct {
    int tile;
    int attempt;
    int index;
    logic [63:0] data;
    bit last;
    int request_serial;
  } forward_t;

  typedef struct {
    int mask;
    int beat;
    int bit_index;
    int first_verdict;
    int second_verdict;
  } fault_t;

  Fill dispatch_fill;
  bit dispatch_active = 1'b0;
  bit dispatch_bound = 1'b0;
  int dispatch_next = 0;
  int request_order[$];
  bit request_fire = 1'b0;
  bit hold_last = 1'b0;
  bit early_requests = 1'b1;
  int req_gap_pct = 20;
  int disp_stall_pct = 20;
  int repeat_requests = 0;
  fault_t fault_plan[int];
  int plan_order[int][$];
  int last_tile_plan[int];
  int request_serial = 0;
  int banks_done = 0;
  int requests_total = 0;
  int retries_total = 0;
  int blanks_total = 0;
  int beats_total = 0;
  int max_verdict_latency = 0;
  int unsigned final_verdict_cycle = 0;
  bit passed[int];

  // Request in service
  bit serving = 1'b0;
  int serve_tile;
  bit serve_last;
  int serve_attempt;
  int serve_count;
  int serve_fault_mask;
  int serve_fault_beat;
  int serve_fault_bit = 0;
  int serve_plan_verdict[3];
  int unsigned serve_start;
  int read_attempt;
  int read_index;
  int beats_taken[3];
  bit attempt_corrupted[3];
  int unsigned last_beat_cycle[3];
  int unsigned retry_cycle;
  int retry_serial = -1;
  forward_t forward_fifo[$];

  // Rasterizer's view of the request: the beats of each attempt, told apart by
  // rast_disp_valid in each verdict cycle, and what it draws
  bit view_active = 1'b0;
  int view_tile;
  int view_count;
  int view_verdicts;
  bit view_owed;
  bit view_retried;
  bit view_final;
  logic [1:0] view_code;
  logic [63:0] view_expected[$];
  logic [63:0] view_first[$];
  logic [63:0] view_second[$];
  bit view_first_last;
  bit view_second_last;
  int held_retry_verdicts = 0;
  int held_final_verdicts = 0;
  int tiles_drawn = 0;

  // Display backpressure held for planned requests
  bit hold_plan[int];
  bit hold_manual[int];
  bit disp_hold = 1'b0;
  bit disp_hold_manual = 1'b0;
  int unsigned disp_hold_end = 0;

  function automatic void reset_dispatch();
    dispatch_fill = null;
    dispatch_active = 1'b0;
    dispatch_bound = 1'b0;
    dispatch_next = 0;
    request_order.delete();
    serving = 1'b0;
    forward_fifo.delete();
    retry_serial = -1;
    view_active = 1'b0;
    disp_hold = 1'b0;
    disp_hold_manual = 1'b0;
  endfunction

  // Corrupt the planned beat of the attempts that the plan names
  function automatic bit corrupt_beat(burst_t b, int index);
    return serving && b.request_serial == request_serial && serve_fault_mask[b.attempt - 1]
           && index == serve_fault_beat;
  endfunction

  function automatic void add_fault(int serial, int tile, int mask, int beat, int bit_index,
                                    int first_verdict, int second_verdict);
    fault_t fault;
    fault.mask = mask;
    fault.beat = beat;
    fault.bit_index = bit_index;
    fault.first_verdict = first_verdict;
    fault.second_verdict = second_verdict;
    fault_plan[serial * 1024 + tile] = fault;
  endfunction

  // Shuffle every tile, keep planned tiles in plan order, and put a planned tile last
  function automatic void prepare_dispatch();
    Fill f;
    int order[$];
    int slots[$];
    int planned[$];
    int position, tile, k;
    f = fills[dispatch_next];
    for (int t = 0; t < TILES; t++) order.push_back(t);
    for (int i = TILES - 1; i > 0; i--) begin
      position = $urandom_range(i);
      tile = order[i];
      order[i] = order[position];
      order[position] = tile;
    end
    if (plan_order.exists(f.serial)) begin
      planned = plan_order[f.serial];
      for (int i = 0; i < order.size(); i++)
        foreach (planned[j]) if (order[i] == planned[j]) slots.push_back(i);
      k = 0;
      foreach (slots[i]) order[slots[i]] = planned[k++];
    end
    if (last_tile_plan.exists(f.serial)) begin
      for (int i = 0; i < order.size(); i++) begin
        if (order[i] == last_tile_plan[f.serial]) begin
          order.delete(i);
          break;
        end
      end
      order.push_back(last_tile_plan[f.serial]);
    end
    for (int i = 0; i < repeat_requests; i++) order.insert($urandom_range(TILES - 2), $urandom_range(TILES - 1));
    request_order = order;
    dispatch_fill = f;
    dispatch_active = 1'b1;
    dispatch_bound = 1'b0;
    dispatch_next++;
  endfunction

  // The first request taken for a bank shows that it is in dispatch
  function automatic void bind_dispatch();
    Fill f;
    f = dispatch_fill;
    dispatch_bound = 1'b1;
    if (f.entries == 0) refresh_copies(f);
    if (!rast_frame_avail) fail("request taken with rast_frame_avail low");
    if (!f.closed && !f.near_full) fail($sformatf("bank %0d dispatched before its frame ended or it filled", f.bank));
    if (f.acks_pending != 0) fail($sformatf("bank %0d dispatched with %0d list writes unacknowledged", f.bank, f.acks_pending));
    f.dispatched = 1'b1;
    f.partial_observed = rast_frame_partial;
    if (f.closed && rast_frame_partial != !f.has_flag0)
      fail($sformatf("bank %0d dispatched with rast_frame_partial %0d, expected %0d", f.bank, rast_frame_partial, !f.has_flag0));
    if (verbose) note($sformatf("dispatch of fill %0d (bank %0d, %0d entries)", f.serial, f.bank, f.entries));
  endfunction

  function automatic void take_request();
    int tile;
    int key;
    if (!dispatch_active || request_order.size() == 0) begin
      fail("bench rasterizer: request taken with none presented");
      return;
    end
    if (serving) begin
      fail($sformatf("request for tile %0d accepted before the final verdict of tile %0d", rast_req_tile, serve_tile));
      return;
    end
    if (requests_total > 0 && cycle == final_verdict_cycle)
      fail("request accepted in the cycle of the previous request's final verdict");
    if (view_active)
      fail($sformatf("request for tile %0d accepted while beats of tile %0d are still forwarded", rast_req_tile, view_tile));
    if (!dispatch_bound) bind_dispatch();
    tile = request_order.pop_front();
    if (tile != rast_req_tile) fail("bench rasterizer: request queue out of step");
    request_serial++;
    requests_total++;
    serving = 1'b1;
    serve_tile = tile;
    serve_last = rast_req_last;
    serve_attempt = 1;
    serve_count = dispatch_fill.counts[tile];
    serve_start = cycle;
    read_attempt = 1;
    read_index = 0;
    for (int a = 0; a < 3; a++) begin
      beats_taken[a] = 0;
      attempt_corrupted[a] = 1'b0;
      serve_plan_verdict[a] = -1;
    end
    key = dispatch_fill.serial * 1024 + tile;
    serve_fault_mask = 0;
    if (fault_plan.exists(key)) begin
      if (serve_count == 0) fail($sformatf("bench plan: fault on tile %0d, which is empty in bank %0d", tile, dispatch_fill.bank));
      serve_fault_mask = fault_plan[key].mask;
      serve_fault_beat = fault_plan[key].beat < 0 ? $urandom_range(serve_count - 1) : fault_plan[key].beat;
      serve_fault_bit = fault_plan[key].bit_index < 0 ? $urandom_range(63) : fault_plan[key].bit_index;
      serve_plan_verdict[1] = fault_plan[key].first_verdict;
      serve_plan_verdict[2] = fault_plan[key].second_verdict;
      if (serve_fault_beat >= serve_count) fail($sformatf("bench plan: fault beat %0d past the %0d entries of tile %0d", serve_fault_beat, serve_count, tile));
      fault_plan.delete(key);
    end
    view_start(tile, serve_count);

    // Hold rast_disp_ready low from the request, so beats wait in the forward buffer
    if (hold_plan.exists(key)) begin
      disp_hold = 1'b1;
      disp_hold_manual = hold_manual.exists(key);
      disp_hold_end = cycle + 200;
      hold_plan.delete(key);
      hold_manual.delete(key);
    end
  endfunction

  function automatic void view_start(int tile, int count);
    view_active = 1'b1;
    view_tile = tile;
    view_count = count;
    view_verdicts = 0;
    view_owed = 1'b0;
    view_retried = 1'b0;
    view_final = 1'b0;
    view_expected.delete();
    for (int k = 0; k < count; k++) view_expected.push_back(dispatch_fill.entry(tile, k));
    view_first.delete();
    view_second.delete();
    view_first_last = 1'b0;
    view_second_last = 1'b0;
  endfunction

  // Close the failed first attempt: every beat of its list, the last one marked
  function automatic void view_first_closed();
    if (view_first.size() != view_count || (view_count > 0 && !view_first_last))
      fail($sformatf("rasterizer sees %0d beats%s in the failed first attempt at tile %0d, which holds %0d",
                     view_first.size(), view_first_last ? "" : " without rast_disp_last", view_tile, view_count));
  endfunction

  // A verdict judges the beats taken so far and, with rast_disp_valid high, those up to the next last
  function automatic void view_verdict();
    if (!view_active) return;
    view_verdicts++;
    if (rast_verdict_code == VERDICT_RETRY && view_verdicts == 1) begin
      view_retried = 1'b1;
      if (rast_disp_valid) begin
        held_retry_verdicts++;
        if (view_first_last) fail($sformatf("rast_disp_valid high at the retry verdict of tile %0d after its last beat", view_tile));
        else view_owed = 1'b1;
      end else begin
        view_first_closed();
      end
    end else begin
      view_final = 1'b1;
      view_code = rast_verdict_code;
      if (rast_disp_valid) held_final_verdicts++;
    end
  endfunction

  function automatic void view_beat();
    if (!view_active) return;
    if (rast_disp_tile !== 9'(view_tile)) return;
    if (view_owed || !view_retried) begin
      if (view_first_last) fail($sformatf("beat after rast_disp_last in the first attempt at tile %0d", view_tile));
      view_first.push_back(rast_disp_data);
      view_first_last = rast_disp_last;
      if (rast_disp_last && view_owed) begin
        view_owed = 1'b0;
        view_first_closed();
      end
    end else begin
      if (view_second_last) fail($sformatf("beat after rast_disp_last in the second attempt at tile %0d", view_tile));
      view_second.push_back(rast_disp_data);
      view_second_last = rast_disp_last;
    end
  endfunction

  // After the final verdict the tile is complete once rast_disp_valid is low. Every attempt
  // forwards the whole list, because the bench corrupts list beats only.
  function automatic void view_complete();
    bit last_seen;
    if (!view_active || !view_final || view_owed || rast_disp_valid) return;
    if (view_verdicts == 1 && view_second.size() != 0)
      fail($sformatf("rasterizer sees %0d beats of tile %0d after its first attempt's final verdict", view_second.size(), view_tile));
    if (view_verdicts == 2 && view_second.size() != view_count)
      fail($sformatf("rasterizer sees %0d beats in the second attempt at tile %0d, which holds %0d", view_second.size(), view_tile, view_count));
    last_seen = view_verdicts == 1 ? view_first_last : view_second_last;
    if (view_count > 0 && !last_seen) fail($sformatf("final attempt at tile %0d ends without rast_disp_last", view_tile));
    if (view_code == VERDICT_PASS) begin
      if (view_verdicts == 1 ? view_first != view_expected : view_second != view_expected)
        fail($sformatf("rasterizer draws a list of %0d beats for tile %0d that differs from the %0d entries binned",
                       view_verdicts == 1 ? view_first.size() : view_second.size(), view_tile, view_count));
      else tiles_drawn++;
    end
    view_active = 1'b0;
  endfunction

  function automatic void take_read_request();
    burst_t b;
    logic [28:0] expected_address;
    int beats;
    if (!serving) begin
      fail($sformatf("list read at %h with no request in service", {list_rd_req_addr, 3'b000}));
      return;
    end
    if (read_index == serve_count) begin
      if (read_attempt >= 2 || serve_count == 0) begin
        fail($sformatf("list read at %h past the list of tile %0d", {list_rd_req_addr, 3'b000}, serve_tile));
        return;
      end
      read_attempt++;
      read_index = 0;
    end
    beats = list_rd_req_beats;
    if (beats < 1 || beats > 16) begin
      fail($sformatf("list read burst of %0d beats", beats));
      return;
    end
    if (read_index + beats > serve_count) begin
      fail($sformatf("list read of %0d beats from entry %0d of tile %0d, which holds %0d",
                     beats, read_index, serve_tile, serve_count));
      return;
    end
    expected_address = dispatch_fill.base[31:3] + 29'(serve_tile * TILE_ENTRIES + read_index);
    if (list_rd_req_addr !== expected_address) begin
      fail($sformatf("list read at %h, expected %h (bank %0d tile %0d entry %0d)",
                     {list_rd_req_addr, 3'b000}, {expected_address, 3'b000}, dispatch_fill.bank,
                     serve_tile, read_index));
      return;
    end
    b.address = list_rd_req_addr;
    b.beats = beats;
    b.tile = serve_tile;
    b.attempt = read_attempt;
    b.first_index = read_index;
    b.request_serial = request_serial;
    b.ready_cycle = cycle + $urandom_range(rd_latency_max - rd_latency_min) + rd_latency_min;
    bursts.push_back(b);
    read_index += beats;
  endfunction

  function automatic void take_beat();
    burst_t b;
    forward_t entry;
    int index;
    if (bursts.size() == 0) begin
      fail("bench fabric: beat taken with none presented");
      return;
    end
    b = bursts[0];
    index = b.first_index + beat_index;
    if (!serving || b.request_serial != request_serial) begin
      fail("list beat taken for a request no longer in service");
      return;
    end
    if (!beat_corrupt && list_rd_rsp_data !== dispatch_fill.entry(b.tile, index))
      fail($sformatf("fabric memory holds %h at tile %0d entry %0d, expected %h",
                     list_rd_rsp_data, b.tile, index, dispatch_fill.entry(b.tile, index)));
    if (beat_corrupt) attempt_corrupted[b.attempt] = 1'b1;
    beats_taken[b.attempt]++;
    beats_total++;
    if (index == serve_count - 1) last_beat_cycle[b.attempt] = cycle;
    entry.tile = b.tile;
    entry.attempt = b.attempt;
    entry.index = index;
    entry.data = list_rd_rsp_data;
    entry.last = index == serve_count - 1;
    entry.request_serial = b.request_serial;
    forward_fifo.push_back(entry);
    beat_index++;
    if (beat_index == b.beats) begin
      void'(bursts.pop_front());
      beat_index = 0;
    end
  endfunction

  function automatic void take_forward();
    forward_t entry;
    if (forward_fifo.size() == 0) begin
      fail($sformatf("rast_disp beat %h for tile %0d that was never read from the fabric", rast_disp_data, rast_disp_tile));
      return;
    end
    entry = forward_fifo.pop_front();
    if (rast_disp_data !== entry.data || rast_disp_tile !== 9'(entry.tile) || rast_disp_last !== entry.last)
      fail($sformatf("rast_disp beat %h tile %0d last %0d, expected %h tile %0d last %0d (entry %0d)",
                     rast_disp_data, rast_disp_tile, rast_disp_last, entry.data, entry.tile, entry.last, entry.index));
    if (entry.attempt == 2 && entry.index == 0 && !(retry_serial == entry.request_serial && retry_cycle < cycle))
      fail($sformatf("first beat of the retry of tile %0d forwarded before the retry verdict", entry.tile));
  endfunction

  function automatic void take_verdict();
    logic [1:0] expected;
    int latency;
    if (!serving) begin
      fail($sformatf("verdict %0d for tile %0d with no request in service", rast_verdict_code, rast_verdict_tile));
      return;
    end
    if (rast_verdict_tile !== 9'(serve_tile)) begin
      fail($sformatf("verdict for tile %0d, expected tile %0d", rast_verdict_tile, serve_tile));
      return;
    end
    if (beats_taken[serve_attempt] != serve_count) begin
      fail($sformatf("verdict for tile %0d after %0d of its %0d list beats", serve_tile, beats_taken[serve_attempt], serve_count));
      return;
    end
    expected = !attempt_corrupted[serve_attempt] ? VERDICT_PASS : serve_attempt == 1 ? VERDICT_RETRY : VERDICT_BLANK;
    if (rast_verdict_code !== expected) begin
      fail($sformatf("verdict %0d for tile %0d of bank %0d attempt %0d, expected %0d (%0d entries)",
                     rast_verdict_code, serve_tile, dispatch_fill.bank, serve_attempt, expected, serve_count));
      return;
    end
    if (serve_plan_verdict[serve_attempt] >= 0 && serve_plan_verdict[serve_attempt] != expected)
      fail($sformatf("case fault plan gives verdict %0d for tile %0d attempt %0d, the bench %0d",
                     serve_plan_verdict[serve_attempt], serve_tile, serve_attempt, expected));

    // Measure from the last beat taken, or from the request for a tile with no entries
    if (serve_count > 0) begin
      latency = cycle - last_beat_cycle[serve_attempt];
      if (latency < 1 || latency > VERDICT_LATENCY)
        fail($sformatf("verdict for tile %0d came %0d cycles after its last list beat", serve_tile, latency));
      if (latency > max_verdict_latency) max_verdict_latency = latency;
    end else begin
      latency = cycle - serve_start;
      if (latency > EMPTY_VERDICT_LIMIT)
        fail($sformatf("verdict for empty tile %0d came %0d cycles after the request", serve_tile, latency));
    end

    if (expected == VERDICT_RETRY) begin
      retries_total++;
      serve_attempt = 2;
      serve_start = cycle;
      retry_cycle = cycle;
      retry_serial = request_serial;
      if (disp_hold) disp_hold_end = cycle + 30;
      if (verbose) note($sformatf("tile %0d retried", serve_tile));
      return;
    end
    if (disp_hold && disp_hold_end > cycle + 3) disp_hold_end = cycle + 3;
    if (read_attempt > serve_attempt) fail($sformatf("tile %0d read again without a retry verdict", serve_tile));
    if (serve_plan_verdict[2] >= 0 && serve_attempt == 1 && serve_plan_verdict[2] != 15)
      fail($sformatf("case fault plan expects a second attempt at tile %0d", serve_tile));
    if (expected == VERDICT_BLANK) take_blank(serve_tile);
    if (expected == VERDICT_PASS) passed[dispatch_fill.serial * 1024 + serve_tile] = 1'b1;
    serving = 1'b0;
    final_verdict_cycle = cycle;
    if (serve_last) bank_done();
  endfunction

  function automatic void take_blank(int tile);
    blanks_total++;
    dispatch_fill.blanks[tile] = 1'b1;
    accumulated_blank[tile] = 1'b1;
    log_expected.push_back({4'd1, 4'(dispatch_fill.tag), 1'(dispatch_fill.bank), 14'd0, 9'(tile)});
    if (!expected_error) begin
      error_pending = 1'b1;
      error_target = 1'b1;
      error_deadline = cycle + 8;
    end
    note($sformatf("tile %0d of bank %0d blanked", tile, dispatch_fill.bank));
  endfunction

  // End the bank's dispatch at the final verdict of the last request
  function automatic void bank_done();
    Fill f;
    bit complete;
    f = dispatch_fill;
    f.done = 1'b1;
    banks_done++;
    dispatch_active = 1'b0;
    dispatch_fill = null;
    if (request_order.size() != 0) fail("bench rasterizer: requests left after the last");
    complete = f.closed ? f.has_flag0 : !f.partial_observed;
    if (complete) begin
      pending_blank = accumulated_blank;
      accumulated_blank = '0;
      if (pending_blank != expected_blank) begin
        blank_pending = 1'b1;
        blank_deadline = cycle + 16;
      end
    end
    case_bank_done(f, complete ? pending_blank : expected_blank);
    history.push_back(f);
    latch_bank(f.bank);
    bank_free_cycle[f.bank] = cycle + TILES;
    note($sformatf("bank %0d done: fill %0d, %s, %0d primitives, %0d entries, %0d tiles blanked", f.bank, f.serial,
                   complete ? "complete" : "partial", f.records, f.entries, $countones(f.blanks)));
  endfunction

  // Request driver and display backpressure
  always @(negedge clk) begin
    if (!rst_n) begin
      rast_req_valid <= 1'b0;
      rast_disp_ready <= 1'b0;
    end else begin
      if (!rast_req_valid || request_fire) begin
        if (dispatch_active && request_order.size() > 0 && !(hold_last && request_order.size() == 1)
            && (dispatch_bound || early_requests || rast_frame_avail) && $urandom_range(99) >= req_gap_pct) begin
          rast_req_valid <= 1'b1;
          rast_req_tile <= 9'(request_order[0]);
          rast_req_last <= request_order.size() == 1;
        end else begin
          rast_req_valid <= 1'b0;
        end
      end
      if (disp_hold && !disp_hold_manual && cycle >= disp_hold_end) disp_hold = 1'b0;
      rast_disp_ready <= !disp_hold && $urandom_range(99) >= disp_stall_pct;
    end
    request_fire = 1'b0;
  end

  // ------------------------------------------------------------------
  // Core-domain monitor

  function automatic void check_reset_outputs();
    if (prim_ready !== 1'b0 || rast_req_ready !== 1'b0 || list_rd_rsp_ready !== 1'b0 || list_wr_valid !== 1'b0
        || list_rd_req_valid !== 1'b0 || rast_disp_valid !== 1'b0 || rast_verdict_valid !== 1'b0
        || rast_frame_avail !== 1'b0 || rast_frame_partial !== 1'b0)
      fail($sformatf("core outputs active in reset: prim_ready %b rast_req_ready %b list_rd_rsp_ready %b list_wr_valid %b list_rd_req_valid %b rast_disp_valid %b rast_verdict_valid %b rast_frame_avail %b rast_frame_partial %b",
                     prim_ready, rast_req_ready, list_rd_rsp_ready, list_wr_valid, list_rd_req_valid,
                     rast_disp_valid, rast_verdict_valid, rast_frame_avail, rast_frame_partial));
    if (vt_blank !== '1) fail("vt_blank is not all ones in core reset");
    if (vt_error !== 1'b0) fail("vt_error is set in core reset");
  endfunction

  function automatic void check_display();
    if (vt_blank !== expected_blank) begin
      if (blank_pending && vt_blank === pending_blank) begin
        expected_blank = pending_blank;
        blank_pending = 1'b0;
      end else begin
        fail($sformatf("vt_blank changed unexpectedly: %0d bits set, expected %0d%s", $countones(vt_blank),
                       $countones(expected_blank), blank_pending ? " or the pending update" : ""));
      end
    end
    if (blank_pending && cycle > blank_deadline) fail("vt_blank not updated within 16 cycles of the bank-done event");
    if (vt_error !== expected_error) begin
      if (error_pending && vt_error === error_target) begin
        expected_error = error_target;
        error_pending = 1'b0;
      end else begin
        fail($sformatf("vt_error is %b, expected %b", vt_error, expected_error));
      end
    end
    if (error_pending && cycle > error_deadline) fail($sformatf("vt_error did not change to %b in time", error_target));
  endfunction

  always @(posedge clk) begin
    if (!core_reset_seen) begin
    end else if (core_in_reset()) begin
      check_reset_outputs();
    end else begin
      if (list_wr_ack === 1'b1) take_ack();
      if (list_wr_valid && list_wr_ready) begin
        memory[list_wr_addr] = list_wr_data;
        schedule_ack(take_list_write(list_wr_addr, list_wr_data));
      end
      if (prim_ready && (!bin_en_requested || binning_paused || cycle < bin_en_request_cycle + TILES))
        fail("prim_ready is high while BIN_EN is 0 or before bank 0 can have been cleared");
      if (prim_valid && prim_ready) begin
        prim_fire = 1'b1;
        take_primitive(prim_data);
        if (pause_after >= 0 && accepted_total == pause_after) geometry_pause = 1'b1;
      end
      if (list_rd_rsp_valid && list_rd_rsp_ready) begin
        rsp_fire = 1'b1;
        take_beat();
      end
      if (rast_verdict_valid) view_verdict();
      if (rast_disp_valid && rast_disp_ready) view_beat();
      view_complete();
      if (rast_disp_valid && rast_disp_ready) take_forward();
      if (rast_verdict_valid) take_verdict();
      if (serving && serve_last && !rast_frame_avail)
        fail($sformatf("rast_frame_avail low while the request marked last (tile %0d) waits for its final verdict", serve_tile));
      if (rast_frame_avail && dispatch_active && !dispatch_bound && cycle > final_verdict_cycle + AVAIL_GRACE) begin
        if (dispatch_fill.acks_pending > 0)
          fail($sformatf("rast_frame_avail high while bank %0d, next for dispatch, has %0d list writes unacknowledged",
                         dispatch_fill.bank, dispatch_fill.acks_pending));
      end
      if (rast_req_ready && !rast_frame_avail) fail("rast_req_ready high with no frame available");
      if (rast_req_ready && serving) fail("rast_req_ready high with a request in service");
      if (rast_req_valid && rast_req_ready) begin
        request_fire = 1'b1;
        take_request();
      end
      if (list_rd_req_valid && list_rd_req_ready) take_read_request();
      if (!rast_frame_avail && rast_frame_partial) fail("rast_frame_partial high with no frame available");
      if (!dispatch_active && dispatch_next < fills.size()) prepare_dispatch();
      check_display();
    end
  end

  always @(negedge rst_n) begin
    core_reset_seen = 1'b1;
    reset_model();
    if (verbose) note("core reset asserted");
  end

  // ------------------------------------------------------------------
  // Ring master and node monitor

  logic [7:0] forward_expect[int unsigned];
  bit ring_lock = 1'b0;
  int ring_epoch = 0;
  int ring_inject_pct = 25;
  bit ring_background = 1'b0;
  bit node_busy = 1'b0;
  bit request_pending = 1'b0;
  bit response_valid = 1'b0;
  int response_slack = 0;
  int unsigned request_end_edge;
  logic [7:0] response_bytes[3];
  int input_position = 0;
  int input_kind = 0;
  bit input_skip = 1'b0;
  int output_position = 0;
  bit output_gap = 1'b1;
  bit output_forward = 1'b0;
  logic [7:0] output_bytes[3];
  int forwarded_total = 0;
  int busy_errors_total = 0;
  int ring_accesses = 0;
  int response_latency = 0;

  // Error replies to busy requests whose own slot met a response, owed after that response
  bit busy_slot[int unsigned];
  bit deferred_owed = 1'b0;
  logic [7:0] deferred_bytes[3];
  int unsigned deferred_end_edge;
  bit output_deferred = 1'b0;
  int deferred_total = 0;
  int deferred_delay = 0;
  int own_request_kind = 0;

  always @(negedge ring_rst_n) begin
    ring_reset_seen = 1'b1;
    ring_epoch++;
    forward_expect.delete();
    node_busy = 1'b0;
    request_pending = 1'b0;
    response_valid = 1'b0;
    input_position = 0;
    busy_slot.delete();
    deferred_owed = 1'b0;
    output_deferred = 1'b0;
  end

  // The last byte of a response leaves the node at this edge, which ends its request
  function automatic bit response_ends();
    return ring_out_valid === 1'b1 && output_position == 2 && !output_forward && !ring_in_reset();
  endfunction

  // Schedule what leaves the node two edges after a byte arrives: forwarded packets,
  // and the error reply to a request that meets one in progress
  function automatic void ring_input(logic [7:0] data);
    if (input_position == 0) begin
      if (data[4:0] != NODE_ID || data[7:6] >= 2) input_kind = 0;
      else if ((node_busy || deferred_owed) && !response_ends()) input_kind = 2;
      else begin
        input_kind = 1;
        node_busy = 1'b1;
      end
      if (input_kind != 0) own_request_kind = input_kind;
    end
    if (input_kind == 0) begin
      forward_expect[ring_cycle + 2] = data;
      if (input_position == 2) forwarded_total++;
    end else if (input_kind == 2) begin
      if (input_position == 0) busy_slot[ring_cycle + 2] = 1'b1;
      if (input_position == 0) forward_expect[ring_cycle + 2] = {data[7:6] + 2'd2, 1'b1, NODE_ID};
      else if (input_position == 1) forward_expect[ring_cycle + 2] = data;
      else begin
        forward_expect[ring_cycle + 2] = 8'h00;
        busy_errors_total++;
      end
    end else if (input_position == 2) begin
      request_end_edge = ring_cycle;
    end
    input_position = (input_position + 1) % 3;
  endfunction

  always @(posedge ring_clk) begin
    bit expected;

    // Input side: a packet that began before the node samples is ignored as a whole
    if (verbose && ring_in_valid && (!ring_rst_n || ring_up < 2 || input_skip))
      note($sformatf("ring in edge %0d byte %h ignored, ring_up %0d", ring_cycle, ring_in_data, ring_up));
    if (!ring_reset_seen || !ring_rst_n || ring_up < 2) begin
      input_position = 0;
      input_skip = ring_rst_n && ring_in_valid;
    end else if (input_skip) begin
      input_skip = ring_in_valid;
    end else if (ring_in_valid) begin
      if (verbose) note($sformatf("ring in edge %0d byte %h", ring_cycle, ring_in_data));
      ring_input(ring_in_data);
    end else if (input_position != 0) begin
      fail("bench ring master sent a short packet");
      input_position = 0;
    end

    // Output side
    if (!ring_reset_seen) begin
    end else if (ring_in_reset()) begin
      if (ring_reset_seen && ring_out_valid !== 1'b0) fail("ring_out_valid high in ring reset");
      output_position = 0;
      output_gap = 1'b1;
    end else begin

      // Move a busy request's error reply behind a response that its own slot would touch or abut
      if (busy_slot.exists(ring_cycle)) begin
        busy_slot.delete(ring_cycle);
        if (!output_forward && (output_position != 0 || !output_gap)) begin
          for (int i = 0; i < 3; i++) begin
            deferred_bytes[i] = forward_expect[ring_cycle + i];
            forward_expect.delete(ring_cycle + i);
          end
          deferred_owed = 1'b1;
          deferred_end_edge = ring_cycle;
        end
      end

      expected = forward_expect.exists(ring_cycle);
      if (expected) begin
        if (ring_out_valid !== 1'b1 || ring_out_data !== forward_expect[ring_cycle])
          fail($sformatf("ring_out valid %b data %h, expected byte %h two cycles after it arrived",
                         ring_out_valid, ring_out_data, forward_expect[ring_cycle]));
        forward_expect.delete(ring_cycle);
      end
      if (ring_out_valid === 1'b1) begin
        if (verbose) note($sformatf("ring out edge %0d byte %h%s", ring_cycle, ring_out_data, expected ? " forwarded" : ""));
        if (output_position == 0) begin
          if (!output_gap) fail("ring_out packets with no idle cycle between them");
          output_forward = expected;
          output_deferred = !expected && deferred_owed && !node_busy;
          if (output_deferred) deferred_delay = ring_cycle - deferred_end_edge;
          if (output_deferred && ring_cycle > deferred_end_edge + RESPONSE_LIMIT)
            fail($sformatf("error reply to a busy request started %0d cycles after its last byte", ring_cycle - deferred_end_edge));
          if (!expected && request_pending) response_latency = ring_cycle - request_end_edge;
          if (!expected && request_pending && ring_cycle > request_end_edge + RESPONSE_LIMIT + response_slack)
            fail($sformatf("ring response started %0d cycles after the request's last byte", ring_cycle - request_end_edge));
        end else if (output_forward != expected) begin
          fail("ring_out packet mixes forwarded and response bytes");
        end
        output_bytes[output_position] = ring_out_data;
        output_position++;
        if (output_position == 3) begin
          output_position = 0;
          output_gap = 1'b0;
          if (output_deferred) take_deferred();
          else if (!output_forward) take_response();
        end
      end else begin
        if (output_position != 0) fail("ring_out packet shorter than three bytes");
        output_position = 0;
        output_gap = 1'b1;
      end
    end
  end

  function automatic void take_response();
    if (!request_pending) begin
      fail($sformatf("ring response %h %h %h with no request outstanding", output_bytes[0], output_bytes[1], output_bytes[2]));
      return;
    end
    response_bytes = output_bytes;
    response_valid = 1'b1;
    node_busy = 1'b0;
  endfunction

  function automatic void take_deferred();
    if (output_bytes != deferred_bytes)
      fail($sformatf("ring_out %h %h %h after a response, expected the busy request's error reply %h %h %h",
                     output_bytes[0], output_bytes[1], output_bytes[2], deferred_bytes[0], deferred_bytes[1], deferred_bytes[2]));
    deferred_owed = 1'b0;
    output_deferred = 1'b0;
    deferred_total++;
  endfunction

  task automatic ring_send(logic [7:0] header, logic [7:0] address, logic [7:0] data);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = header;
    @(negedge ring_clk);
    ring_in_data = address;
    @(negedge ring_clk);
    ring_in_data = data;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = 8'($urandom);
  endtask

  // Send a packet for another node, or a response, which the node passes on
  task automatic ring_send_forward();
    logic [7:0] header;
    header = 8'($urandom);
    if (header[7:6] < 2 && header[4:0] == NODE_ID) header[4:0] = NODE_ID + 5'd1 + 5'($urandom_range(20));
    ring_send(header, 8'($urandom), 8'($urandom));
  endtask

  task automatic ring_lock_take();
    while (ring_lock) @(negedge ring_clk);
    ring_lock = 1'b1;
  endtask

  // Collect the response to the request that was just sent
  task automatic ring_wait_response(bit write, logic [7:0] address, logic [7:0] data, int epoch,
                                    output logic [7:0] read_data, output bit error, output bit aborted);
    int waited;
    waited = 0;
    while (!response_valid && epoch == ring_epoch && waited < RING_TIMEOUT) begin
      @(negedge ring_clk);
      waited++;
    end
    aborted = epoch != ring_epoch;
    error = 1'b0;
    read_data = '0;
    if (!aborted) begin
      if (!response_valid) begin
        fail($sformatf("no ring response to the %s of register %h", access_name(write), address));
      end else begin
        error = response_bytes[0][5];
        read_data = response_bytes[2];
        if (response_bytes[0][7:6] != {1'b1, write} || response_bytes[0][4:0] != NODE_ID || response_bytes[1] != address)
          fail($sformatf("ring response %h %h %h to the %s of register %h", response_bytes[0], response_bytes[1],
                         response_bytes[2], access_name(write), address));
        if (error && response_bytes[2] != 8'h00) fail("ring error response with non-zero data");
        if (write && !error && response_bytes[2] != data) fail("ring write response does not echo the data");
        if (write && !error) register_written(address, data);
      end
    end
    request_pending = 1'b0;
    response_valid = 1'b0;
    ring_accesses++;
  endtask

  // One process serves every register access, so its code exists once
  bit job_claimed = 1'b0;
  bit job_start = 1'b0;
  bit job_write;
  logic [7:0] job_address;
  logic [7:0] job_data;
  bit job_inject;
  logic [7:0] job_read_data;
  bit job_error;
  bit job_aborted;

  initial begin
    forever begin
      @(negedge ring_clk);
      if (job_start) begin
        ring_serve(job_write, job_address, job_data, job_inject, job_read_data, job_error, job_aborted);
        job_start = 1'b0;
      end
    end
  end

  task automatic ring_access(bit write, logic [7:0] address, logic [7:0] data, bit inject,
                             output logic [7:0] read_data, output bit error, output bit aborted);
    while (job_claimed) @(negedge ring_clk);
    job_claimed = 1'b1;
    job_write = write;
    job_address = address;
    job_data = data;
    job_inject = inject;
    job_start = 1'b1;
    while (job_start) @(negedge ring_clk);
    read_data = job_read_data;
    error = job_error;
    aborted = job_aborted;
    job_claimed = 1'b0;
  endtask

  task automatic ring_serve(bit write, logic [7:0] address, logic [7:0] data, bit inject,
                            output logic [7:0] read_data, output bit error, output bit aborted);
    int epoch;
    ring_lock_take();
    if (inject && $urandom_range(99) < ring_inject_pct) ring_send_forward();
    epoch = ring_epoch;
    request_pending = 1'b1;
    response_valid = 1'b0;
    if (write && address == REG_CTRL && data[0]) binning_paused = 1'b0;
    if (write && address == REG_CTRL && data[1]) begin
      error_pending = 1'b1;
      error_target = 1'b0;
      error_deadline = cycle + 100000;
    end
    ring_send({1'b0, write, 1'b0, NODE_ID}, address, write ? data : 8'($urandom));

    // Start the first clears' earliest end once the last byte is on the ring, since BIN_EN
    // can reach the core no sooner
    if (write && address == REG_CTRL && data[0] && !banks_latched) begin
      bin_en_requested = 1'b1;
      bin_en_request_cycle = cycle;
    end
    ring_wait_response(write, address, data, epoch, read_data, error, aborted);
    if (write && address == REG_CTRL && data[0] && (error || aborted) && !banks_latched) bin_en_requested = 1'b0;
    if (write && address == REG_CTRL && data[1]) begin
      if (error || aborted) error_pending = 1'b0;
      else error_deadline = cycle + 4;
    end
    ring_lock = 1'b0;
  endtask

  // Apply a write once the node has answered it, since the answer follows the change
  function automatic void register_written(logic [7:0] address, logic [7:0] data);
    int byte_index;
    int bank;
    byte_index = address[1:0];
    if (address == REG_CTRL) begin
      if (data[0] && !banks_latched) begin
        banks_latched = 1'b1;
        latch_bank(0);
        latch_bank(1);
        bank_free_cycle[0] = bin_en_request_cycle + TILES;
        bank_free_cycle[1] = bin_en_request_cycle + 2 * TILES;
      end
      if (!data[0] && bin_en) binning_paused = 1'b1;
      bin_en = data[0];
      if (data[1]) log_expected.delete();
    end else if (address >= REG_SEED && address < REG_SEED + 4) begin
      staging_seed[8*byte_index +: 8] = data;
      if (byte_index == 3) reg_seed = staging_seed;
    end else if (address >= REG_LIST_BASE0 && address < REG_LIST_BASE1 + 4) begin
      bank = address >= REG_LIST_BASE1;
      staging_base[bank][8*byte_index +: 8] = data;
      if (byte_index == 3) reg_base[bank] = staging_base[bank] & 32'hFFFF_FFF8;
    end
  endfunction

  task automatic reg_write(logic [7:0] address, logic [7:0] data);
    logic [7:0] unused;
    bit error, aborted;
    ring_access(1'b1, address, data, 1'b1, unused, error, aborted);
    if (error || aborted) fail($sformatf("write of register %h %s", address, aborted ? "aborted" : "answered with an error"));
  endtask

  task automatic reg_read(logic [7:0] address, output logic [7:0] data);
    bit error, aborted;
    ring_access(1'b0, address, 8'h00, 1'b1, data, error, aborted);
    if (error || aborted) fail($sformatf("read of register %h %s", address, aborted ? "aborted" : "answered with an error"));
  endtask

  task automatic reg_write32(logic [7:0] address, logic [31:0] value);
    for (int i = 0; i < 4; i++) reg_write(address + 8'(i), value[8*i +: 8]);
  endtask

  task automatic reg_read32(logic [7:0] address, output logic [31:0] value);
    logic [7:0] data;
    for (int i = 0; i < 4; i++) begin
      reg_read(address + 8'(i), data);
      value[8*i +: 8] = data;
    end
  endtask

  task automatic expect_register(logic [7:0] address, logic [7:0] expected, string what);
    logic [7:0] data;
    reg_read(address, data);
    if (data !== expected) fail($sformatf("%s reads %h, expected %h", what, data, expected));
  endtask

  task automatic expect_register32(logic [7:0] address, logic [31:0] expected, string what);
    logic [31:0] value;
    reg_read32(address, value);
    if (value !== expected) fail($sformatf("%s reads %h, expected %h", what, value, expected));
  endtask

  task automatic expect_ring_error(bit write, logic [7:0] address, logic [7:0] data, string what);
    logic [7:0] read_data;
    bit error, aborted;
    ring_access(write, address, data, 1'b1, read_data, error, aborted);
    if (aborted || !error) fail($sformatf("%s was not answered with an error", what));
  endtask

  // Send packets for other nodes while the ring is idle
  initial begin
    forever begin
      @(negedge ring_clk);
      if (ring_background && !ring_lock && !ring_in_reset() && $urandom_range(99) < 4) begin
        ring_lock = 1'b1;
        ring_send_forward();
        ring_lock = 1'b0;
      end
    end
  end

  // ------------------------------------------------------------------
  // Test cases from the reference model

  class CaseUse;
    int variant;
    int segment;
    int bank;
    int partial;
    int tag;
    int first_sequence;
    int first_record;
    int records;
    int entries;
    int counts[int];
    logic [31:0] signatures[int];
    bit [TILES-1:0] mask;
    bit has_mask;
  endclass

  string case_name = "";
  logic [127:0] case_records[0:4095];
  logic [63:0] case_words[0:16383];
  logic [63:0] fault_words[0:1023];
  int case_record_count;
  logic [31:0] case_seed;
  int case_variants;
  CaseUse case_uses[$];
  int case_segment_first[$];
  int case_segment_drop[$];
  int case_history_start;
  int case_record_base;
  int case_fill_start;
  bit case_active = 1'b0;
  bit case_has_faults = 1'b0;
  logic [31:0] case_log[$];
  bit case_log_overflow;
  bit case_final_error;
  bit [TILES-1:0] case_masks[int];
  int case_near_full_record[$];

  // Read a workload and its expected results, and queue its records
  bit case_job = 1'b0;
  bit case_job_check;
  string case_job_name;
  bit case_job_faults;

  initial begin
    forever begin
      @(posedge clk);
      if (case_job) begin
        if (case_job_check) case_compare();
        else case_read(case_job_name, case_job_faults);
        case_job = 1'b0;
      end
    end
  end

  task automatic case_load(string name, bit with_faults);
    case_job_name = name;
    case_job_faults = with_faults;
    case_job_check = 1'b0;
    case_job = 1'b1;
    while (case_job) @(negedge clk);
  endtask

  task automatic case_check();
    case_job_check = 1'b1;
    case_job = 1'b1;
    while (case_job) @(negedge clk);
  endtask

  task automatic case_read(string name, bit with_faults);
    CaseUse use_entry;
    bit [TILES-1:0] mask;
    logic [63:0] word;
    int position, variant, segment, segments, tiles, use_count, faults, index, part;
    case_name = name;
    for (int i = 0; i < 16384; i++) case_words[i] = '0;
    $readmemh({"tests/cases/", name, ".prims.hex"}, case_records);
    $readmemh({"tests/cases/", name, ".expect.hex"}, case_words);
    case_uses.delete();
    case_segment_first.delete();
    case_segment_drop.delete();
    case_near_full_record.delete();
    word = case_words[0];
    if (word[63:60] != 4'h1) fail($sformatf("case %s: expected-results file does not start with a file word", name));
    case_record_count = word[59:40];
    case_variants = word[39:32];
    case_seed = word[31:0];
    position = 1;
    for (variant = 0; variant < case_variants; variant++) begin
      word = case_words[position++];
      if (word[63:60] != 4'h2) fail($sformatf("case %s: variant word missing", name));
      case_near_full_record.push_back(word[31:0] == 32'hFFFF_FFFF ? -1 : int'(word[31:0]));
      segments = word[47:40];
      for (segment = 0; segment < segments; segment++) begin
        logic [63:0] segment_word;
        segment_word = case_words[position++];
        if (segment_word[63:60] != 4'h3) fail($sformatf("case %s: segment word missing", name));
        if (variant == 0) begin
          case_segment_first.push_back(segment_word[59:40]);
          case_segment_drop.push_back(segment_word[31:0]);
        end
        use_count = segment_word[39:32];
        for (int u = 0; u < use_count; u++) begin
          word = case_words[position++];
          if (word[63:60] != 4'h4) fail($sformatf("case %s: bank use word missing", name));
          use_entry = new();
          use_entry.variant = variant;
          use_entry.segment = segment;
          use_entry.bank = word[59:56];
          use_entry.partial = word[55:52];
          use_entry.tag = word[51:48];
          tiles = word[47:36];
          use_entry.first_sequence = word[31:0];
          word = case_words[position++];
          if (word[63:60] != 4'h5) fail($sformatf("case %s: totals word missing", name));
          use_entry.first_record = word[59:40];
          use_entry.records = word[39:20];
          use_entry.entries = word[19:0];
          for (int t = 0; t < tiles; t++) begin
            word = case_words[position++];
            if (word[63:60] != 4'h6) fail($sformatf("case %s: tile word missing", name));
            use_entry.counts[int'(word[59:48])] = word[47:32];
            use_entry.signatures[int'(word[59:48])] = word[31:0];
          end
          case_uses.push_back(use_entry);
        end
      end
    end
    if (case_words[position][63:60] != 4'hF) fail($sformatf("case %s: end word missing", name));

    // Fault plan: bank uses count from the first one of the workload
    case_has_faults = with_faults;
    case_log.delete();
    case_masks.delete();
    if (with_faults) begin
      for (int i = 0; i < 1024; i++) fault_words[i] = '0;
      $readmemh({"tests/cases/", name, ".faults.hex"}, fault_words);
      word = fault_words[0];
      if (word[63:60] != 4'h1) fail($sformatf("case %s: fault plan does not start with a file word", name));
      faults = word[59:52];
      case_log_overflow = word[36];
      case_final_error = word[32];
      index = 1;
      while (fault_words[index][63:60] != 4'hF && index < 1024) begin
        word = fault_words[index++];
        if (word[63:60] == 4'h7) begin
          add_fault(fill_serial + word[59:52], word[51:40], word[39:36], word[31:16], word[15:8], word[7:4], word[3:0]);
          plan_order[fill_serial + word[59:52]].push_back(word[51:40]);
        end else if (word[63:60] == 4'h8) begin
          part = word[51:48];
          mask = case_masks.exists(word[59:52]) ? case_masks[word[59:52]] : '0;
          mask[48*part +: 48] = word[47:0];
          case_masks[word[59:52]] = mask;
        end else if (word[63:60] == 4'h9) begin
          case_log.push_back(word[31:0]);
        end
      end
      if (faults == 0) fail($sformatf("case %s: empty fault plan", name));
    end

    for (int i = 0; i < case_record_count; i++) prim_queue.push_back(case_records[i]);
    case_history_start = history.size();
    case_record_base = accepted_total + prim_queue.size() + (prim_valid && !prim_fire) - case_record_count;
    case_fill_start = fill_serial;
    case_active = 1'b1;
    note($sformatf("case %s: %0d records, %0d variants, %0d bank uses, seed %h", name, case_record_count,
                   case_variants, case_uses.size(), case_seed));
  endtask

  // Compare the blank mask after a bank use with the fault plan
  function automatic void case_bank_done(Fill f, bit [TILES-1:0] mask);
    int use_index;
    if (!case_active || !case_has_faults) return;
    use_index = f.serial - case_fill_start;
    if (case_masks.exists(use_index) && case_masks[use_index] != mask)
      fail($sformatf("case %s: the bench expects %0d tiles in vt_blank after bank use %0d, the fault plan %0d",
                     case_name, $countones(mask), use_index, $countones(case_masks[use_index])));
  endfunction

  function automatic logic [31:0] list_signature(Fill f, int tile);
    logic [31:0] state;
    state = f.seed;
    for (int k = 0; k < f.counts[tile]; k++) state = crc_fold(state, f.entry(tile, k));
    return state;
  endfunction

  // Find the difference between a dispatched bank and a bank use of the case
  function automatic string case_difference(Fill f, CaseUse u);
    if (f.bank != u.bank) return $sformatf("bank %0d, expected %0d", f.bank, u.bank);
    if (f.tag != u.tag) return $sformatf("frame tag %0d, expected %0d", f.tag, u.tag);
    if (f.has_flag0 == (u.partial != 0)) return $sformatf("partial %0d, expected %0d", !f.has_flag0, u.partial);
    if (f.first_sequence != u.first_sequence)
      return $sformatf("first sequence number %0d, expected %0d", f.first_sequence, u.first_sequence);
    if (f.first_record - case_record_base != u.first_record)
      return $sformatf("first record %0d, expected %0d", f.first_record - case_record_base, u.first_record);
    if (f.records != u.records) return $sformatf("%0d records, expected %0d", f.records, u.records);
    if (f.entries != u.entries) return $sformatf("%0d entries, expected %0d", f.entries, u.entries);
    for (int t = 0; t < TILES; t++) begin
      if (!u.counts.exists(t)) begin
        if (f.counts[t] != 0) return $sformatf("tile %0d holds %0d entries, expected none", t, f.counts[t]);
      end else begin
        if (f.counts[t] != u.counts[t])
          return $sformatf("tile %0d holds %0d entries, expected %0d", t, f.counts[t], u.counts[t]);
        if (list_signature(f, t) != u.signatures[t])
          return $sformatf("tile %0d signature %h, expected %h", t, list_signature(f, t), u.signatures[t]);
      end
    end
    return "";
  endfunction

  // Match the dispatched banks against one variant of the case
  task automatic case_compare();
    string difference;
    string first_difference;
    int matched;
    int position;
    matched = -1;
    first_difference = "";
    for (int variant = 0; variant < case_variants && matched < 0; variant++) begin
      position = case_history_start;
      difference = "";
      foreach (case_uses[i]) begin
        if (case_uses[i].variant != variant) continue;
        if (position >= history.size()) begin
          difference = $sformatf("bank use %0d was never dispatched", position - case_history_start);
          break;
        end
        difference = case_difference(history[position], case_uses[i]);
        if (difference != "") begin
          difference = $sformatf("bank use %0d: %s", position - case_history_start, difference);
          break;
        end
        position++;
      end
      if (difference == "") matched = variant;
      else if (first_difference == "") first_difference = difference;
    end
    if (matched < 0) fail($sformatf("case %s: no variant matches the dispatched banks (variant 0, %s)", case_name, first_difference));
    else note($sformatf("case %s matches variant %0d of %0d", case_name, matched, case_variants));
    if (case_has_faults) begin
      if (case_log_overflow ? log_expected.size() <= 8 : log_expected.size() != case_log.size())
        fail($sformatf("case %s: the bench expects %0d log events, the fault plan %0d", case_name, log_expected.size(), case_log.size()));
      foreach (case_log[i])
        if (i >= log_expected.size() || log_expected[i] != case_log[i])
          fail($sformatf("case %s: log entry %0d of the fault plan is %h, the bench expects %h", case_name, i, case_log[i],
                         i < log_expected.size() ? log_expected[i] : 32'h0));
      if (case_final_error != expected_error)
        fail($sformatf("case %s: fault plan expects vt_error %0d at the end", case_name, case_final_error));
    end
    case_active = 1'b0;
  endtask

  // ------------------------------------------------------------------
  // Sequencing tasks

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // Hold both resets from time zero, then release the ring and the core
  task automatic power_on();
    reset_model();
    wait_cycles(4);
    @(posedge ring_clk);
    #3.3 ring_rst_n = 1'b1;
    @(posedge clk);
    #(period_ns * 0.3) rst_n = 1'b1;
    wait_cycles(4);
    while (ring_up < 3) @(posedge ring_clk);
  endtask

  task automatic core_reset_assert();
    @(posedge clk);
    #(period_ns * 0.45) rst_n = 1'b0;
  endtask

  task automatic core_reset_release();
    @(posedge clk);
    #(period_ns * 0.3) rst_n = 1'b1;
  endtask

  // Leave the ring node time to see the core out of reset, since a request at the very end may get an error
  task automatic core_reset(int hold_cycles);
    core_reset_assert();
    wait_cycles(hold_cycles);
    core_reset_release();
    repeat (4) @(posedge ring_clk);
  endtask

  // Release the ring reset just after an edge; the node samples from the third edge on
  task automatic ring_reset_pulse(int hold_cycles);
    @(posedge ring_clk);
    #11.7 ring_rst_n = 1'b0;
    repeat (hold_cycles) @(posedge ring_clk);
    #3.3 ring_rst_n = 1'b1;
  endtask

  // Hold the last request back, so no clear starts while registers change
  task automatic hold_clears();
    hold_last = 1'b1;
    while ((rast_req_valid && rast_req_last) || (serving && serve_last)) @(posedge clk);
  endtask

  task automatic enable_binning();
    reg_write(REG_CTRL, 8'h01);
  endtask

  // Check the reset values and that no bank is cleared before BIN_EN, with primitives on offer,
  // then write the run's own seed and list bases
  task automatic configure_after_reset(logic [31:0] seed_value, logic [31:0] base0, logic [31:0] base1);
    expect_register(REG_CTRL, 8'h00, "CTRL after a core reset");
    expect_register32(REG_SEED, 32'hFFFF_FFFF, "SEED after a core reset");
    expect_register32(REG_LIST_BASE0, 32'h0000_0000, "LIST_BASE0 after a core reset");
    expect_register32(REG_LIST_BASE1, 32'h0020_0000, "LIST_BASE1 after a core reset");
    check_registers();
    wait_cycles(2 * TILES + 100);
    expect_register(REG_STATUS, 8'h00, "STATUS with BIN_EN 0 after a core reset");
    reg_write32(REG_SEED, seed_value);
    reg_write32(REG_LIST_BASE0, base0);
    reg_write32(REG_LIST_BASE1, base1);
    expect_register(REG_STATUS, 8'h00, "STATUS after the seed and list bases were written");
  endtask

  // Read every address, and write every one that is read-only or unmapped. The unmapped ones
  // and those writes must be answered with an error and change nothing.
  task automatic sweep_register_map();
    logic [7:0] data;
    bit error, aborted, mapped, writable;
    int refused;
    refused = 0;
    for (int address = 0; address < 256; address++) begin
      mapped = address < 8'h14 || (address >= 8'h20 && address < 8'h40);
      writable = address == REG_CTRL || (address >= REG_SEED && address < REG_DROP_COUNT);
      ring_access(1'b0, 8'(address), 8'h00, 1'b0, data, error, aborted);
      if (aborted || error == mapped)
        fail($sformatf("read of address %h answered %s", address, error ? "with an error" : "normally"));
      if (!writable) begin
        ring_access(1'b1, 8'(address), 8'($urandom), 1'b0, data, error, aborted);
        if (aborted || !error) fail($sformatf("write to the %s address %h not answered with an error", mapped ? "read-only" : "unmapped", address));
        refused++;
      end
    end
    note($sformatf("register map: 256 addresses read, %0d read-only or unmapped writes refused", refused));
  endtask

  // Assert a core reset at offsets after the last byte of a register read is driven. The read
  // is then in flight at the reset and must be answered with an error.
  task automatic reset_against_access();
    logic [7:0] data;
    bit error, aborted;
    for (int i = 0; i < 10; i++) begin
      fork
        ring_access(1'b0, REG_SEED, 8'h00, 1'b0, data, error, aborted);
        begin
          wait (request_pending);
          repeat (3) @(negedge ring_clk);
          #(12.5 * i);
          rst_n = 1'b0;
        end
      join
      if (aborted || !error)
        fail($sformatf("read with a core reset %0.1f ns after its last byte was driven not answered with an error", 12.5 * i));
      wait_cycles(6);
      core_reset_release();
      repeat (4) @(posedge ring_clk);
    end
    note("reads cut by a core reset: 10 answered with an error");
  endtask

  // Check that a bank use after a reset took the list base written after that reset
  function automatic void expect_bank_use(Fill f, int bank, logic [31:0] base, string what);
    if (f.bank != bank || f.base != base || f.entries == 0)
      fail($sformatf("%s: bank %0d, list base %h, %0d entries, expected bank %0d at list base %h with entries",
                     what, f.bank, f.base, f.entries, bank, base));
    else
      note($sformatf("%s: bank %0d wrote %0d entries at list base %h", what, bank, f.entries, base));
  endfunction

  function automatic bit all_done();
    if (prim_queue.size() != 0 || prim_valid || dropping) return 1'b0;
    if (write_primitive != primitives.size()) return 1'b0;
    if (fills.size() == 0 || !fills[fills.size() - 1].closed) return 1'b0;
    if (dispatch_active || dispatch_next != fills.size() || serving) return 1'b0;
    if (forward_fifo.size() != 0 || bursts.size() != 0 || ack_owner.size() != 0) return 1'b0;
    return 1'b1;
  endfunction

  task automatic wait_done();
    while (!all_done()) @(posedge clk);
    wait_cycles(300);
    if (!all_done()) fail("activity after every frame was dispatched");
  endtask

  task automatic wait_banks_done(int count);
    while (banks_done < count) @(posedge clk);
  endtask

  task automatic wait_binned(int count);
    while (binned_total < count) @(posedge clk);
  endtask

  // Poll STATUS until a bank leaves BIN
  task automatic wait_bank_closed(int bank);
    logic [7:0] status;
    int state;
    do begin
      reg_read(REG_STATUS, status);
      state = bank == 0 ? status[2:0] : status[5:3];
    end while (state == BANK_BIN);
  endtask

  // Check the log, the drop count and the status through the ring
  task automatic check_registers();
    logic [7:0] data;
    int held;
    held = log_expected.size() > 8 ? 8 : log_expected.size();
    expect_register(REG_LOG_COUNT, {log_expected.size() > 8, 3'b000, 4'(held)}, "LOG_COUNT");
    for (int i = 0; i < held; i++) expect_register32(REG_LOG0 + 8'(4 * i), log_expected[i], $sformatf("LOG%0d", i));
    expect_register32(REG_DROP_COUNT, drop_count, "DROP_COUNT");
    reg_read(REG_STATUS, data);
    if (data[6] !== expected_error) fail($sformatf("STATUS vt_error bit %b, expected %b", data[6], expected_error));
  endtask

  task automatic finish_run();
    logic [7:0] data;
    check_registers();
    reg_read(REG_STATUS, data);
    if (!(data[2:0] inside {BANK_FREE, BANK_BIN}) || !(data[5:3] inside {BANK_FREE, BANK_BIN})
        || (data[2:0] == BANK_BIN && data[5:3] == BANK_BIN))
      fail($sformatf("STATUS %h with every frame dispatched", data));
    expect_register(REG_CTRL, 8'h01, "CTRL");
    note($sformatf("summary: %0d primitives accepted, %0d dropped since the last reset, %0d binned, %0d list writes, %0d banks, %0d requests, %0d beats, %0d retries, %0d blanks, %0d ring accesses, %0d packets forwarded, verdict latency up to %0d",
                   accepted_total, drop_count, binned_total, written_total, banks_done, requests_total, beats_total,
                   retries_total, blanks_total, ring_accesses, forwarded_total, max_verdict_latency));
    note($sformatf("rasterizer: %0d tiles drawn, %0d retry and %0d final verdicts with beats still held",
                   tiles_drawn, held_retry_verdicts, held_final_verdicts));
    if (error_count != 0) begin
      $display("BENCH FAIL %s", first_error);
      $error("%s", first_error);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  // Fabric and rasterizer with no stalls, for the throughput run
  function automatic void set_prompt();
    prim_gap_pct = 0;
    wr_stall_pct = 0;
    ack_delay_min = 1;
    ack_delay_max = 2;
    rd_req_stall_pct = 0;
    rd_latency_min = 1;
    rd_latency_max = 3;
    rsp_gap_pct = 5;
    req_gap_pct = 0;
    disp_stall_pct = 0;
  endfunction

  // ------------------------------------------------------------------
  // Runs

  // Normal traffic: the model's random workload, then frames of the bench's own, then the
  // model's far-vertex workload after a core reset
  task automatic run_normal();
    power_on();
    expect_register(REG_STATUS, 8'h00, "STATUS after reset");
    repeat_requests = 6;
    case_load("random", 1'b0);
    reg_write32(REG_SEED, case_seed);
    reg_write32(REG_LIST_BASE0, 32'h0765_4320);
    reg_write32(REG_LIST_BASE1, 32'h0421_0008);
    enable_binning();
    for (int frame = 0; frame < 2; frame++) queue_random_frame(120 + $urandom_range(60));
    while (history.size() < case_history_start + 3) @(posedge clk);
    case_check();
    wait_done();

    // Edge coefficients whose carry reaches bit 28
    core_reset(6);
    case_load("far_vertices", 1'b0);
    reg_write32(REG_SEED, case_seed);
    enable_binning();
    wait_done();
    case_check();
    finish_run();
  endtask

  // Last primitive of a frame and first of the next on tile 7, two cycles apart. Only the
  // switch into a freshly cleared bank can be that close, so the sequence starts three times.
  task automatic run_back_to_back();
    bit reached;

    // Give the stalled bank switches at the end their time
    watchdog_ns = 3000000.0;
    prim_gap_pct = 0;
    stall_at_frame_end = 1'b1;
    power_on();
    for (int start = 0; start < 3; start++) begin
      if (start > 0) core_reset(6);
      queue_random_frame(3);
      enable_binning();
      for (int frame = 0; frame < 3; frame++) begin
        if (frame > 0) queue_one_tile(7, 1'b0);
        queue_random(frame == 0 ? 240 : 60);
        for (int i = 0; i < 4; i++) queue_one_tile(7, 1'b0);
        for (int i = 0; i < 3; i++) queue_two_tile(7, 1'b0);
        queue_random(40);
        queue_one_tile(7, 1'b1);
      end
      wait_done();
      if (start < 2) check_registers();
    end
    stall_at_frame_end = 1'b0;
    for (int variant = 0; variant < 6; variant++) queued_bank_switch(variant);
    stalled_bank_switches();
    reached = 1'b0;
    foreach (boundary_spacing[i]) begin
      note($sformatf("frame boundary on tile 7: next primitive accepted %0d cycles after the last", boundary_spacing[i]));
      if (boundary_spacing[i] == 2) reached = 1'b1;
    end
    foreach (write_spacing[i]) begin
      note($sformatf("bank switch on tile 7: list writes %0d cycles apart", write_spacing[i]));
      if (write_spacing[i] <= 2) reached = 1'b1;
    end
    if (!reached) fail("no bank switch on tile 7 came within two cycles, so the bypass case was not reached");
    finish_run();
  endtask

  // A bank switch on tile 7 with list_wr_ready held low from a few primitives before the
  // frame's end, so the entries of both banks queue in path A and reach its fold and the list
  // writer one or two cycles apart. A row primitive ahead of them queues path B as well.
  task automatic queued_bank_switch(int variant);
    note($sformatf("bank switch on tile 7 with list writes held, pattern %0d", variant));
    core_reset(6);
    geometry_pause = 1'b1;
    queue_random_frame(3);
    enable_binning();
    wait_cycles(2 * TILES + 60);
    queue_random(10);
    queue_one_tile(30, 1'b0);
    write_hold_id = next_id;
    write_hold_cycles = 80;
    for (int i = 0; i < 2 * (variant / 3) + 3; i++) queue_one_tile(31 + i, 1'b0);
    prim_queue.push_back(row_primitive(0, 0, 7, take_id(), frame_flags(1'b0)));
    case (variant % 3)
      0: begin
        queue_one_tile(7, 1'b1);
        queue_one_tile(7, 1'b0);
        queue_one_tile(8, 1'b0);
        queue_one_tile(7, 1'b0);
      end
      1: begin
        queue_two_tile(7, 1'b1);
        queue_two_tile(7, 1'b0);
        queue_one_tile(7, 1'b0);
      end
      default: begin
        queue_one_tile(8, 1'b0);
        queue_one_tile(7, 1'b1);
        queue_one_tile(8, 1'b0);
        queue_one_tile(7, 1'b0);
        queue_one_tile(7, 1'b0);
      end
    endcase
    queue_random(30);
    queue_one_tile(7, 1'b1);
    geometry_pause = 1'b0;
    wait_done();
    write_hold_id = -1;
  endtask

  // Poll STATUS, once every queued primitive is taken, until one bank bins and the other is FREE
  task automatic wait_switch_ready(int limit);
    logic [7:0] status;
    int unsigned deadline;
    while (prim_queue.size() != 0 || prim_valid) @(posedge clk);
    deadline = cycle + limit;
    do begin
      reg_read(REG_STATUS, status);
      if (cycle > deadline)
        fail($sformatf("STATUS %h: the closed bank was not drained, dispatched and cleared within %0d cycles", status, limit));
    end while (!((status[2:0] == BANK_BIN && status[5:3] == BANK_FREE)
                 || (status[2:0] == BANK_FREE && status[5:3] == BANK_BIN)));
  endtask

  // Frame ends behind a primitive that covers about 50 tiles, so both walkers stall their setup
  // units while the next primitives queue. With one to four primitives between it and the frame's
  // last, one of the stalls holds the frame's last primitive and the next frame's first in
  // adjacent multiplier stages, where each stage must keep its own primitive's bank.
  task automatic stalled_bank_switches();
    int saved_stall;
    note("frame ends behind a large primitive, setup stalled across the bank switch");
    saved_stall = wr_stall_pct;
    wr_stall_pct = 0;
    core_reset(6);
    queue_random_frame(3);
    enable_binning();
    for (int spacing = 1; spacing <= 4; spacing++) begin
      wait_switch_ready(20000);
      prim_queue.push_back(make_primitive(2048 + 64 * spacing, 1024, 12288, 1024, 2048, 6144 + 64 * spacing,
                                          take_id(), frame_flags(1'b0)));
      for (int i = 0; i < spacing; i++) queue_one_tile(300 + i, 1'b0);
      queue_one_tile(320, 1'b1);
      queue_one_tile(321, 1'b0);
      queue_random(8);
    end
    queue_one_tile(322, 1'b1);
    wait_done();
    wr_stall_pct = saved_stall;
  endtask

  // The last request is tile 0 with a forced retry, then retries whose failed beats are still held
  task automatic run_retry_last();
    int first;
    power_on();
    case_load("random", 1'b1);
    last_tile_plan[case_fill_start + 1] = 0;
    reg_write32(REG_SEED, case_seed);
    enable_binning();
    for (int frame = 0; frame < 2; frame++) begin
      last_tile_plan[case_fill_start + 3 + frame] = 0;
      add_fault(case_fill_start + 3 + frame, 0, 1, -1, -1, -1, -1);
      add_fault(case_fill_start + 3 + frame, 1, 1, -1, -1, -1, -1);
      queue_random(30);
      for (int i = 0; i < 24; i++) begin
        queue_one_tile(0, 1'b0);
        queue_one_tile(1, 1'b0);
      end
      queue_random(30);
      queue_one_tile(0, 1'b1);
    end
    while (history.size() < case_history_start + 3) @(posedge clk);
    case_check();
    wait_done();
    check_registers();
    first = fill_serial;
    retry_held(first);
    finish_run();
  endtask

  function automatic bit held_last_retry(int serial, int tile);
    if (!serving || !serve_last || serve_tile != tile || serve_attempt != 2) return 1'b0;
    return dispatch_fill.serial == serial;
  endfunction

  function automatic void queue_tile_entries(int tile, int count);
    for (int i = 0; i < count; i++) queue_one_tile(tile, 1'b0);
  endfunction

  function automatic void add_hold(int serial, int tile, bit manual);
    hold_plan[serial * 1024 + tile] = 1'b1;
    if (manual) hold_manual[serial * 1024 + tile] = 1'b1;
  endfunction

  // Hold rast_disp_ready low from the request, so a retry verdict comes while the failed
  // attempt's beats wait in the forward buffer. Tiles of one or two entries get their final
  // verdict held as well, since both attempts fit in the output, skid and buffer registers.
  task automatic retry_held(int first);
    logic [7:0] status;
    int state, retries_before, finals_before;
    retries_before = held_retry_verdicts;
    finals_before = held_final_verdicts;

    // Retry that passes, one to four entries, and blanks of one and two entries
    for (int count = 1; count <= 4; count++) begin
      queue_tile_entries(39 + count, count);
      add_fault(first, 39 + count, 1, -1, -1, -1, -1);
      add_hold(first, 39 + count, 1'b0);
    end
    queue_tile_entries(44, 1);
    queue_tile_entries(45, 2);
    add_fault(first, 44, 3, -1, -1, -1, -1);
    add_fault(first, 45, 3, -1, -1, -1, -1);
    add_hold(first, 44, 1'b0);
    add_hold(first, 45, 1'b0);
    queue_one_tile(46, 1'b1);

    // Last request held through its retry, with STATUS read before the final verdict
    queue_tile_entries(51, 1);
    add_fault(first + 1, 51, 3, -1, -1, -1, -1);
    add_hold(first + 1, 51, 1'b0);
    queue_tile_entries(50, 3);
    queue_one_tile(50, 1'b1);
    add_fault(first + 1, 50, 1, -1, -1, -1, -1);
    add_hold(first + 1, 50, 1'b1);
    last_tile_plan[first + 1] = 50;

    // Last request blanked with both attempts held, and a held retry that passes
    queue_tile_entries(53, 2);
    add_fault(first + 2, 53, 1, -1, -1, -1, -1);
    add_hold(first + 2, 53, 1'b0);
    queue_one_tile(52, 1'b1);
    add_fault(first + 2, 52, 3, -1, -1, -1, -1);
    add_hold(first + 2, 52, 1'b0);
    last_tile_plan[first + 2] = 52;
    queue_random_frame(60);

    // Read STATUS while the last request's retry is held, then let the beats go
    while (!held_last_retry(first + 1, 50)) @(posedge clk);
    wait_cycles(10);
    reg_read(REG_STATUS, status);
    state = dispatch_fill.bank ? status[5:3] : status[2:0];
    if (state != 6) fail($sformatf("bank %0d in state %0d with its last request's retry still held, expected DISPATCH (6)", dispatch_fill.bank, state));
    if (!serving || !rast_disp_valid || !rast_frame_avail)
      fail("bench: the retry of tile 50 was not held in the forward buffer while STATUS was read");
    note($sformatf("bank %0d stays in DISPATCH with the last request's retry held", dispatch_fill.bank));
    disp_hold_manual = 1'b0;
    disp_hold_end = cycle;
    wait_done();
    note($sformatf("held beats: %0d retry verdicts and %0d final verdicts with rast_disp_valid high",
                   held_retry_verdicts - retries_before, held_final_verdicts - finals_before));
    if (held_retry_verdicts - retries_before < 10 || held_final_verdicts - finals_before < 7)
      fail("bench: the planned verdicts did not all come with beats held");
  endtask

  // Core reset: the model's reset workload, then a reset with writes and a burst in flight
  task automatic run_core_reset();
    int reset_record;
    int first_use;
    bit reached;
    int unsigned deadline;
    power_on();
    case_load("reset", 1'b0);
    reg_write32(REG_SEED, case_seed);
    reg_write32(REG_LIST_BASE0, 32'h0300_0000);
    reg_write32(REG_LIST_BASE1, 32'h0100_0000);
    wr_stall_pct = 30;
    ack_delay_min = 4;
    ack_delay_max = 40;

    // Blank a tile of the first frame, so vt_blank shows it before the reset
    for (int t = 0; t < TILES; t++) begin
      if (case_uses[0].counts.exists(t)) begin
        add_fault(case_fill_start, t, 3, -1, -1, -1, -1);
        break;
      end
    end
    reset_record = case_segment_first[1];
    pause_after = reset_record;
    enable_binning();
    while (!geometry_pause || banks_done < 1) @(posedge clk);
    wait_cycles(20);
    if (expected_blank == '1 || !expected_error) fail("bench: no tile blanked before the reset");
    note($sformatf("core reset after record %0d", reset_record - 1));
    core_reset(8);
    pause_after = -1;
    geometry_pause = 1'b0;
    configure_after_reset(case_seed, 32'h0A00_0000, 32'h0C40_0000);

    // Blank a tile of the first frame after the reset, so the display shows it again
    for (int t = TILES - 1; t >= 0; t--) begin
      if (case_uses[case_uses.size() - 1].counts.exists(t)) begin
        add_fault(fill_serial, t, 3, -1, -1, -1, -1);
        break;
      end
    end
    enable_binning();
    while (history.size() < case_history_start + case_uses.size()) @(posedge clk);
    while (dropping) @(posedge clk);
    if (drop_count != case_segment_drop[1]) fail($sformatf("drop of %0d primitives, the case expects %0d", drop_count, case_segment_drop[1]));
    case_check();
    expect_bank_use(history[history.size() - 1], 0, 32'h0A00_0000, "first frame after the core reset");
    wait_done();
    check_registers();

    // Second reset: mid-frame, with writes unacknowledged and a read burst half delivered
    rsp_gap_pct = 40;
    for (int frame = 0; frame < 3; frame++) begin
      add_fault(fill_serial + frame, 200, 3, -1, -1, -1, -1);
      queue_random(80);
      queue_one_tile(200, 1'b0);
      for (int i = 0; i < 40; i++) queue_two_tile($urandom_range(ROWS - 1) * COLUMNS + 2 * $urandom_range(6), 1'b0);
      queue_random(150);
      queue_one_tile($urandom_range(TILES - 1), 1'b1);
    end
    reached = 1'b0;
    deadline = cycle + 200000;
    while (!reached && cycle < deadline) begin
      @(posedge clk);
      #0.1;
      reached = dispatch_active && dispatch_bound && bursts.size() > 0 && beat_index > 0
                && ack_owner.size() > 0 && !dropping && current_fill >= 0 && !fills[current_fill].closed
                && !fills[current_fill].dispatched && write_primitive > fills[current_fill].first_primitive + 4;
    end
    if (!reached) fail("bench: the reset condition (writes owed, burst half delivered, mid-frame) was never reached");
    note($sformatf("core reset with %0d acknowledgements owed and a burst at beat %0d of %0d", ack_owner.size(), beat_index, bursts[0].beats));
    if (expected_blank == '0 || expected_blank == '1) fail("bench: no tile blanked on the display before the second reset");
    core_reset_assert();
    expect_ring_error(1'b0, REG_SEED, 8'h00, "a register read during a core reset");
    wait_cycles(10);
    core_reset_release();
    repeat (4) @(posedge ring_clk);
    fault_plan.delete();
    wr_stall_pct = 20;
    ack_delay_min = 1;
    ack_delay_max = 12;
    rsp_gap_pct = 20;
    configure_after_reset(32'h1357_9BDF, 32'h0E00_0000, 32'h0600_0000);
    first_use = history.size();
    enable_binning();
    queue_random_frame(150);
    queue_random_frame(150);
    wait_done();
    expect_bank_use(history[first_use], 0, 32'h0E00_0000, "first frame after the second core reset");
    expect_bank_use(history[first_use + 1], 1, 32'h0600_0000, "second frame after the second core reset");
    finish_run();
  endtask

  function automatic Fill fill_of(int serial);
    foreach (fills[i]) if (fills[i].serial == serial) return fills[i];
    return null;
  endfunction

  // The closed bank's writes are all out and the next bank has written a few entries
  function automatic bit bank_switch_held(int serial);
    Fill closed, next;
    closed = fill_of(serial);
    next = fill_of(serial + 1);
    if (closed == null || next == null) return 1'b0;
    return closed.closed && next.entries >= 5;
  endfunction

  task automatic expect_bank_state(int bank, int expected, string what);
    logic [7:0] status;
    int state;
    reg_read(REG_STATUS, status);
    state = bank ? status[5:3] : status[2:0];
    if (state != expected) fail($sformatf("bank %0d in state %0d %s, expected %0d", bank, state, what, expected));
  endtask

  // Banks that close while the fabric holds their list_wr_ack back
  task automatic run_held_acks();
    Fill closed, next;
    int unsigned deadline;
    int first;
    power_on();
    reg_write32(REG_SEED, 32'h2468_ACE1);
    reg_write32(REG_LIST_BASE0, 32'h0080_0000);
    wr_stall_pct = 50;
    ack_delay_min = 40;
    ack_delay_max = 160;
    queue_random_frame(3);
    enable_binning();

    // Frames back to back, so acknowledgements of both banks queue in the fabric together
    for (int frame = 0; frame < 4; frame++) queue_random_frame(60 + $urandom_range(60));
    wait_done();

    // Hold every acknowledgement while one bank closes and the other bins
    first = fill_serial;
    ack_allow = 0;
    queue_random(40);
    queue_one_tile(60, 1'b1);
    queue_random(40);
    while (!bank_switch_held(first)) @(posedge clk);
    closed = fill_of(first);
    next = fill_of(first + 1);
    expect_bank_state(closed.bank, 4, $sformatf("with %0d list writes unacknowledged", closed.acks_pending));
    expect_bank_state(next.bank, 3, "while it bins");
    wait_cycles(200);
    expect_bank_state(closed.bank, 4, $sformatf("200 cycles later, with %0d list writes unacknowledged", closed.acks_pending));
    if (rast_frame_avail) fail("rast_frame_avail high while the closed bank's writes are unacknowledged");
    if (closed.acks_pending == 0 || next.acks_pending == 0) fail("bench: acknowledgements of both banks were not held");

    // Let the closed bank's acknowledgements through, and keep the binning bank's held
    note($sformatf("bank %0d drains with %0d acknowledgements held, bank %0d bins with %0d", closed.bank,
                   closed.acks_pending, next.bank, next.acks_pending));
    ack_allow = closed.acks_pending;
    while (closed.acks_pending > 0) @(posedge clk);
    deadline = cycle + 40;
    while (!rast_frame_avail && cycle < deadline) @(posedge clk);
    if (!rast_frame_avail) fail($sformatf("bank %0d not handed to dispatch within 40 cycles of its last acknowledgement", closed.bank));
    expect_bank_state(closed.bank, 6, "after its last acknowledgement");
    expect_bank_state(next.bank, 3, "with its acknowledgements held");
    if (next.acks_pending == 0) fail("bench: the binning bank's acknowledgements were not held");
    note($sformatf("bank %0d dispatched with %0d acknowledgements of bank %0d still owed", closed.bank, next.acks_pending, next.bank));
    ack_allow = -1;
    queue_one_tile(61, 1'b1);
    queue_random_frame(50);
    wait_done();
    finish_run();
  endtask

  function automatic string answer_name(int answer);
    if (answer == 0) return "an error reply in its own slot";
    if (answer == 1) return "an error reply after the response";
    return "a normal response";
  endfunction

  // Send a PARAMS read and, after the given idle cycles, a second request to CTRL. The read's
  // response starts latency cycles after its last byte. A second request whose first byte comes
  // in the cycle before, the cycle of or the cycle after the response's first byte gets its error
  // reply after the response, an earlier one in its own slot, and a later one is served.
  task automatic second_request(int idle, bit write, logic [7:0] data, logic [7:0] parameters, int latency);
    int epoch, errors, deferrals, expected_answer, answer, waited;
    logic [7:0] read_data;
    bit error, aborted;
    string what;
    what = $sformatf("%s of CTRL %0d idle cycles after a PARAMS read", access_name(write), idle);
    expected_answer = idle <= latency - 3 ? 0 : idle <= latency ? 1 : 2;
    ring_lock_take();
    epoch = ring_epoch;
    errors = busy_errors_total;
    deferrals = deferred_total;
    request_pending = 1'b1;
    response_valid = 1'b0;
    response_slack = 8;
    ring_send({2'b00, 1'b0, NODE_ID}, REG_PARAMS, 8'h00);
    repeat (idle - 1) @(negedge ring_clk);
    ring_send({1'b0, write, 1'b0, NODE_ID}, REG_CTRL, data);
    answer = own_request_kind == 1 ? 2 : deferred_owed ? 1 : 0;
    ring_wait_response(1'b0, REG_PARAMS, 8'h00, epoch, read_data, error, aborted);
    if (error || aborted || read_data != parameters)
      fail($sformatf("PARAMS read met by a %s answered %s with data %h", what, error ? "with an error" : "normally", read_data));

    // Collect the second answer: a response, or the error reply that the monitor checks
    if (answer == 2) begin
      request_pending = 1'b1;
      response_valid = 1'b0;
      ring_wait_response(write, REG_CTRL, data, epoch, read_data, error, aborted);
      if (error || aborted || read_data != 8'h01) fail($sformatf("%s answered with data %h", what, read_data));
    end else begin
      waited = 0;
      while (deferred_owed && waited < RESPONSE_LIMIT) begin
        @(negedge ring_clk);
        waited++;
      end
      if (deferred_owed) fail($sformatf("%s got no error reply after the response", what));
      if (busy_errors_total != errors + 1 || deferred_total != deferrals + answer)
        fail($sformatf("%s: %0d error replies owed and %0d sent after the response", what,
                       busy_errors_total - errors, deferred_total - deferrals));
    end
    response_slack = 0;
    ring_lock = 1'b0;
    if (answer != expected_answer) fail($sformatf("%s got %s, expected %s", what, answer_name(answer), answer_name(expected_answer)));
    else if (answer == 1 && deferred_delay != 3)
      fail($sformatf("%s: error reply %0d cycles after its last byte on an idle ring, expected 3", what, deferred_delay));
    else if (answer == 1) note($sformatf("%s: %s, %0d cycles after its last byte", what, answer_name(answer), deferred_delay));
    else note($sformatf("%s: %s", what, answer_name(answer)));
    repeat (4) @(negedge ring_clk);
  endtask

  // Second requests against the first response, for 1 to 12 idle cycles between the two
  task automatic second_request_sweep(logic [7:0] parameters);
    logic [7:0] unused;
    int latency;
    reg_read(REG_PARAMS, unused);
    latency = response_latency;
    note($sformatf("second requests timed against a response %0d cycles after the request", latency));
    for (int idle = 1; idle <= 12; idle++) second_request(idle, 1'b0, 8'h00, parameters, latency);
    for (int idle = latency - 2; idle <= latency; idle++) second_request(idle, 1'b1, 8'h00, parameters, latency);
    expect_register(REG_CTRL, 8'h01, "CTRL after writes of 0x00 that met a response");
  endtask

  // Write 0x01 to CTRL with BIN_EN at 0 and a core reset two core cycles wide that falls offset ns
  // after the ring edge that samples the write's last byte. The answer must match the effect: an
  // error with CTRL still 0x00 and no bank cleared, or a normal response with CTRL at 0x01.
  task automatic ctrl_write_against_reset(real offset, bit toggle, output bit error);
    logic [7:0] data, ctrl, status;
    bit aborted;
    int epoch;
    string what;
    what = $sformatf("CTRL write with the request toggle at %0d and a core reset %0.1f ns after its last byte", toggle, offset);

    // Bring the request toggle to 1 with one access since the last core reset
    if (toggle) reg_read(REG_PARAMS, data);

    ring_lock_take();
    epoch = ring_epoch;
    request_pending = 1'b1;
    response_valid = 1'b0;
    fork
      ring_send({2'b01, 1'b0, NODE_ID}, REG_CTRL, 8'h01);
      begin
        repeat (3) @(negedge ring_clk);
        @(posedge ring_clk);
        #(offset) rst_n = 1'b0;
        #(2.0 * period_ns) rst_n = 1'b1;
      end
    join

    // The core can take the write only after the reset, so the first clear can start no sooner
    bin_en_requested = 1'b1;
    bin_en_request_cycle = cycle;
    ring_wait_response(1'b1, REG_CTRL, 8'h01, epoch, data, error, aborted);
    if (error || aborted) bin_en_requested = 1'b0;
    ring_lock = 1'b0;
    if (aborted) fail($sformatf("bench: %s aborted", what));

    // Read back once the ring side has seen the end of the reset
    repeat (6) @(posedge ring_clk);
    reg_read(REG_CTRL, ctrl);
    reg_read(REG_STATUS, status);
    if (error && (ctrl !== 8'h00 || status !== 8'h00))
      fail($sformatf("%s answered with an error, yet CTRL reads %h and STATUS %h", what, ctrl, status));
    else if (!error && ctrl !== 8'h01)
      fail($sformatf("%s answered normally, yet CTRL reads %h", what, ctrl));

    // Return BIN_EN to 0 and the banks to IDLE after a write that took effect
    if (!error) core_reset(2);
  endtask

  // Sweep the core reset over the ring cycle after a CTRL write's last byte, with the request
  // toggle at 0 and at 1 before the write
  task automatic ctrl_write_reset_sweep();
    real offsets[$];
    bit error;
    int errors, normals;
    offsets.push_back(0.3);
    for (int step = 1; step < 20; step++) offsets.push_back(2.5 * step);
    offsets.push_back(49.7);
    repeat (4) @(posedge ring_clk);
    for (int toggle = 0; toggle < 2; toggle++) begin
      errors = 0;
      normals = 0;
      foreach (offsets[i]) begin
        ctrl_write_against_reset(offsets[i], toggle, error);
        if (error) errors++;
        else normals++;
      end
      note($sformatf("CTRL writes with a core reset %0.1f to %0.1f ns after the last byte, request toggle %0d: %0d answered with an error, %0d normally",
                     offsets[0], offsets[offsets.size() - 1], toggle, errors, normals));
    end
  endtask

  // Ring reset alone in mid-traffic
  task automatic run_ring_reset();
    int latency;
    logic [7:0] parameters;
    logic [7:0] unused;
    bit error, aborted;
    int epoch;
    power_on();
    ctrl_write_reset_sweep();
    ring_background = 1'b1;
    reg_write32(REG_SEED, 32'hC0FF_EE11);
    reg_write32(REG_LIST_BASE1, 32'h0040_0000);
    queue_random_frame(3);
    enable_binning();
    for (int frame = 0; frame < 5; frame++) queue_random_frame(120 + $urandom_range(80));
    reg_read(REG_PARAMS, parameters);
    while (!(dispatch_active && dispatch_bound && fills.size() >= 2)) @(posedge clk);

    // Second request while the first is in progress: answered at once with an error
    note("two overlapping ring requests");
    ring_lock_take();
    epoch = ring_epoch;
    request_pending = 1'b1;
    response_valid = 1'b0;
    response_slack = 8;
    ring_send({2'b00, 1'b0, NODE_ID}, REG_PARAMS, 8'h00);
    ring_send({2'b00, 1'b0, NODE_ID}, REG_STATUS, 8'h00);
    ring_wait_response(1'b0, REG_PARAMS, 8'h00, epoch, unused, error, aborted);
    response_slack = 0;
    ring_lock = 1'b0;
    if (error || aborted || unused != parameters) fail("first of two overlapping ring requests not answered normally");
    if (busy_errors_total != 1) fail("second of two overlapping ring requests not answered with an error in its slot");

    // Time the second request to pass just as the first completes, so the response waits for its error reply
    reg_read(REG_PARAMS, unused);
    latency = response_latency;
    note($sformatf("second request timed against a response %0d cycles after the request", latency));
    ring_lock_take();
    epoch = ring_epoch;
    request_pending = 1'b1;
    response_valid = 1'b0;
    response_slack = 8;
    ring_send({2'b00, 1'b0, NODE_ID}, REG_PARAMS, 8'h00);
    repeat (latency - 5) @(negedge ring_clk);
    ring_send({2'b00, 1'b0, NODE_ID}, REG_STATUS, 8'h00);
    ring_wait_response(1'b0, REG_PARAMS, 8'h00, epoch, unused, error, aborted);
    response_slack = 0;
    ring_lock = 1'b0;
    if (error || aborted || unused != parameters) fail("request overlapped at its end not answered normally");
    if (busy_errors_total != 2) fail("request that overlaps the end of another not answered with an error in its slot");
    if (response_latency <= latency) fail($sformatf("bench: the response was not held back by the second request (%0d cycles)", response_latency));
    else note($sformatf("response held back to %0d cycles by the error reply it met", response_latency));
    second_request_sweep(parameters);

    // Reset the ring while a read is in flight and packets pass through
    note("ring reset with a read in flight");
    fork
      begin
        ring_access(1'b0, REG_STATUS, 8'h00, 1'b1, unused, error, aborted);
        if (!aborted) fail("bench: the ring read was not cut by the ring reset");
      end
      begin
        @(posedge ring_clk);
        while (!request_pending) @(posedge ring_clk);
        repeat (3) @(posedge ring_clk);
        ring_reset_pulse(5);
      end
    join
    wait_cycles(4);
    expect_register32(REG_SEED, 32'hC0FF_EE11, "SEED after a ring reset");
    expect_register32(REG_LIST_BASE0, 32'h0000_0000, "LIST_BASE0 after a ring reset");
    expect_register32(REG_LIST_BASE1, 32'h0040_0000, "LIST_BASE1 after a ring reset");
    expect_register(REG_CTRL, 8'h01, "CTRL after a ring reset");
    check_registers();

    // A second ring reset with a forwarded packet cut on its way through
    note("ring reset with a forwarded packet in flight");
    fork
      begin
        ring_lock_take();
        ring_send_forward();
        ring_lock = 1'b0;
      end
      begin
        @(negedge ring_clk);
        @(negedge ring_clk);
        ring_reset_pulse(3);
      end
    join
    wait_done();
    finish_run();
  endtask

  // Accesses in the first cycle after each reset
  task automatic run_first_cycle();
    logic [7:0] data;
    bit error, aborted;
    bit enabled;
    real offset;
    int errors_seen, normal_seen;

    // Core out of reset first, then the ring with a packet in its first sampling cycle
    reset_model();
    wait_cycles(4);
    core_reset_release();
    wait_cycles(6);
    @(posedge ring_clk);
    #3.3 ring_rst_n = 1'b1;
    repeat (2) @(posedge ring_clk);
    ring_access(1'b0, REG_PARAMS, 8'h00, 1'b0, data, error, aborted);
    if (error || aborted || data[2:0] < 2 || data[2:0] > 6 || data[7:3] != 0) fail($sformatf("PARAMS read %h in the first ring cycle", data));

    // Register errors and the staging rule of a ring packet that began too early
    expect_ring_error(1'b0, 8'h14, 8'h00, "a read of an unmapped address");
    expect_ring_error(1'b1, REG_STATUS, 8'h07, "a write to STATUS");
    expect_ring_error(1'b1, REG_PARAMS, 8'h01, "a write to PARAMS");
    expect_register(REG_STATUS, 8'h00, "STATUS after reset");
    ring_reset_pulse(3);
    @(posedge ring_clk);
    ring_lock_take();
    ring_send_forward();
    ring_lock = 1'b0;
    expect_register(REG_CTRL, 8'h00, "CTRL");

    // Core resets released around a CTRL write, with a primitive offered in the first cycle.
    // The last byte arrives 325 ns after the ring edge; the release sweeps from 285 ns before it to 15 ns after.
    errors_seen = 0;
    normal_seen = 0;
    for (int i = 0; i < 12; i++) begin
      offset = -260.0 + 27.3 * i;
      prim_queue.delete();
      geometry_pause = 1'b1;
      queue_random_frame(3);
      core_reset_assert();
      wait_cycles(3);
      @(posedge ring_clk);
      fork
        begin
          #200.0;
          ring_access(1'b1, REG_CTRL, 8'h01, 1'b0, data, error, aborted);
        end
        begin
          #(300.0 + offset) rst_n = 1'b1;
          @(posedge clk);
          @(posedge clk);
          geometry_pause = 1'b0;
        end
      join
      if (aborted) fail("bench: CTRL write aborted");
      if (error) errors_seen++;
      else normal_seen++;
      wait_cycles(40);
      expect_register(REG_CTRL, error ? 8'h00 : 8'h01, "CTRL after a write at the end of a core reset");
    end
    note($sformatf("writes at the end of a core reset: %0d answered with an error, %0d served", errors_seen, normal_seen));
    reset_against_access();
    if (!bin_en) enable_binning();
    for (int frame = 0; frame < 2; frame++) queue_random_frame(100 + $urandom_range(50));

    // Ring reset in mid-traffic and a write in its first sampling cycle
    while (binned_total < 40) @(posedge clk);
    hold_clears();
    ring_reset_pulse(4);
    repeat (2) @(posedge ring_clk);
    ring_access(1'b1, REG_LIST_BASE1, 8'h00, 1'b0, data, error, aborted);
    if (error || aborted) fail("write in the first ring cycle after a ring reset not served");
    reg_write(REG_LIST_BASE1 + 1, 8'h00);
    reg_write(REG_LIST_BASE1 + 2, 8'h60);
    reg_write(REG_LIST_BASE1 + 3, 8'h00);
    expect_register32(REG_LIST_BASE1, 32'h0060_0000, "LIST_BASE1");
    hold_last = 1'b0;
    wait_done();
    finish_run();
  endtask

  // Poll STATUS until one bank bins and the other is FREE, as when every frame is dispatched
  task automatic wait_banks_settled(string what);
    logic [7:0] status;
    int polls;
    bit settled;
    polls = 0;
    do begin
      reg_read(REG_STATUS, status);
      settled = {status[2:0], status[5:3]} inside {{3'(BANK_BIN), 3'(BANK_FREE)}, {3'(BANK_FREE), 3'(BANK_BIN)}};
      polls++;
    end while (!settled && polls < 40);
    if (!settled) fail($sformatf("STATUS %h %s, expected one bank in BIN and the other FREE", status, what));
  endtask

  // Time of the last core edge and the clock's period as simulated, which the rounding of each
  // half period to the time precision makes differ from period_ns
  real core_edge_ns = 0.0;
  real core_period_ns = 0.0;

  always @(posedge clk) begin
    core_period_ns = $realtime - core_edge_ns;
    core_edge_ns = $realtime;
  end

  // Write CTRL = 0x00 with its last byte sampled 4 to 8 ns ahead of a core edge, so that the
  // write reaches the core domain the same number of core edges after that byte in every trial.
  // The primitive held in the geometry stage is offered from core edge offer_edge after the last
  // byte, or not at all for 0. Return the edge of its transfer and the first edge at which
  // prim_ready is low, counted from the last byte.
  task automatic pause_aligned(int offer_edge, output int transfer_edge, output int ready_low_edge);
    real last_byte, phase;
    int epoch;
    logic [7:0] unused;
    bit error, aborted;
    ring_lock_take();

    // The header goes out on the next falling edge, and the last byte is sampled 125 ns later
    do begin
      @(negedge ring_clk);
      last_byte = $realtime + 175.0;
      phase = core_edge_ns + core_period_ns * $ceil((last_byte - core_edge_ns) / core_period_ns) - last_byte;
    end while (phase < 4.0 || phase > 8.0);

    transfer_edge = -1;
    ready_low_edge = -1;
    epoch = ring_epoch;
    request_pending = 1'b1;
    response_valid = 1'b0;
    fork
      ring_send({2'b01, 1'b0, NODE_ID}, REG_CTRL, 8'h00);
      begin
        repeat (4) @(posedge ring_clk);
        for (int core_edge = 1; core_edge <= 30; core_edge++) begin
          @(posedge clk);
          if (offer_edge > 0 && transfer_edge < 0 && prim_valid && prim_ready) transfer_edge = core_edge;
          if (ready_low_edge < 0 && !prim_ready) ready_low_edge = core_edge;
          if (core_edge == offer_edge - 1) geometry_pause = 1'b0;
        end
      end
    join
    ring_wait_response(1'b1, REG_CTRL, 8'h00, epoch, unused, error, aborted);
    ring_lock = 1'b0;
    if (error || aborted) fail("CTRL write of 0x00 not answered normally");
  endtask

  // A frame of three to eight primitives in BIN, then its flag-0 primitive offered from core edge
  // offer_edge as BIN_EN is cleared. prim_ready is last high at edge fall_edge - 1. A primitive
  // that transfers is binned, and its bank is dispatched and cleared while BIN_EN stays 0. One
  // that does not transfer waits, with its bank in BIN, until BIN_EN is set again.
  task automatic pause_trial(int offer_edge, int fall_edge);
    localparam int DISPATCH_LIMIT = 15000;
    int serial, count, transfer_edge, ready_low_edge, accepted, saved_gap;
    int unsigned deadline;
    logic [7:0] status, binning_status;
    bit avail_seen;
    string what;
    Fill f;
    what = $sformatf("flag-0 primitive offered %0d core edges after the last byte of BIN_EN = 0", offer_edge);
    serial = fill_serial;
    count = 3 + $urandom_range(5);
    for (int i = 0; i < count; i++) queue_one_tile($urandom_range(TILES - 1), 1'b0);
    while (prim_queue.size() > 0 || prim_valid || write_primitive != primitives.size()) @(posedge clk);
    f = fill_of(serial);
    if (f == null || f.closed || f.records != count) begin
      fail($sformatf("bench: the %0d primitives of the frame did not open one bank", count));
      return;
    end
    binning_status = {1'(f.bank), expected_error, 3'(f.bank ? BANK_BIN : BANK_FREE), 3'(f.bank ? BANK_FREE : BANK_BIN)};
    expect_register(REG_STATUS, binning_status, $sformatf("STATUS with %0d primitives binned in bank %0d", count, f.bank));

    // Hold the flag-0 primitive until its edge, then offer it with no gap
    saved_gap = prim_gap_pct;
    prim_gap_pct = 0;
    geometry_pause = 1'b1;
    queue_one_tile($urandom_range(TILES - 1), 1'b1);
    pause_aligned(offer_edge, transfer_edge, ready_low_edge);
    prim_gap_pct = saved_gap;
    accepted = accepted_total;
    if (offer_edge < fall_edge && transfer_edge != offer_edge)
      fail($sformatf("%s transferred at edge %0d, though prim_ready is high up to edge %0d", what, transfer_edge, fall_edge - 1));
    if (offer_edge >= fall_edge && transfer_edge >= 0)
      fail($sformatf("%s transferred at edge %0d, after prim_ready fell", what, transfer_edge));
    if (transfer_edge == fall_edge - 1 && ready_low_edge != fall_edge)
      fail($sformatf("%s: prim_ready low first at edge %0d, expected %0d", what, ready_low_edge, fall_edge));

    if (transfer_edge > 0) begin
      if (transfer_edge == fall_edge - 1) note($sformatf("%s: transferred at edge %0d, the last with prim_ready high", what, transfer_edge));
      else note($sformatf("%s: transferred at edge %0d", what, transfer_edge));

      // Closed, drained, dispatched and cleared with BIN_EN 0
      deadline = cycle + DISPATCH_LIMIT;
      avail_seen = 1'b0;
      while (!f.done && cycle < deadline) begin
        @(posedge clk);
        if (rast_frame_avail) avail_seen = 1'b1;
      end
      if (!f.done) begin
        reg_read(REG_STATUS, status);
        fail($sformatf("%s: bank %0d not dispatched within %0d cycles with BIN_EN 0, STATUS %h, %0d of %0d primitives written, rast_frame_avail %0d",
                       what, f.bank, DISPATCH_LIMIT, status, f.records, count + 1, avail_seen));
        return;
      end
      if (!f.has_flag0 || f.records != count + 1 || !avail_seen)
        fail($sformatf("%s: bank %0d dispatched with %0d records, flag 0 %0d, rast_frame_avail %0d", what, f.bank,
                       f.records, f.has_flag0, avail_seen));
      wait_banks_settled("after the dispatch with BIN_EN 0");
      reg_read(REG_STATUS, status);
      if ((f.bank ? status[5:3] : status[2:0]) != BANK_FREE)
        fail($sformatf("%s: bank %0d not cleared with BIN_EN 0, STATUS %h", what, f.bank, status));
      expect_register(REG_CTRL, 8'h00, "CTRL after the dispatch and clear in the pause");
      note($sformatf("%s: bank %0d closed, dispatched and cleared with BIN_EN 0", what, f.bank));
      enable_binning();
    end else begin
      note($sformatf("%s: held on the link", what));
      wait_cycles(300);
      if (accepted_total != accepted || rast_frame_avail) fail($sformatf("%s: taken or dispatched with BIN_EN 0", what));
      expect_register(REG_STATUS, binning_status, "STATUS with the flag-0 primitive held on the link");
      enable_binning();
      deadline = cycle + DISPATCH_LIMIT;
      while (!f.done && cycle < deadline) @(posedge clk);
      if (!f.done) fail($sformatf("%s: bank %0d not dispatched after BIN_EN was set again", what, f.bank));
      wait_banks_settled("after the dispatch");
    end
  endtask

  // A frame's flag-0 primitive offered on each edge from three before prim_ready falls after
  // BIN_EN = 0 to one after, once the fall has been found with nothing offered
  task automatic pause_at_frame_end();
    int transfer_edge, fall_edge;
    wait_banks_settled("before the pause at a frame end");
    pause_aligned(0, transfer_edge, fall_edge);
    if (fall_edge < 0) begin
      fail("prim_ready still high 30 core edges after the last byte of BIN_EN = 0");
      return;
    end
    note($sformatf("prim_ready is last high %0d core edges after the last byte of BIN_EN = 0", fall_edge - 1));
    enable_binning();
    for (int offer = fall_edge - 3; offer <= fall_edge + 1; offer++) pause_trial(offer, fall_edge);
  endtask

  // Seed and list bases written before BIN_EN and again in mid-frame
  task automatic run_config();
    power_on();
    reg_write32(REG_SEED, 32'h5A5A_1234);
    reg_write(REG_SEED + 0, 8'h44);
    reg_write(REG_SEED + 1, 8'h33);
    reg_write(REG_SEED + 2, 8'h22);
    expect_register32(REG_SEED, 32'h5A5A_1234, "SEED with three bytes staged");
    reg_write(REG_SEED + 3, 8'h11);
    expect_register32(REG_SEED, 32'h1122_3344, "SEED");
    reg_write32(REG_LIST_BASE0, 32'h0100_0007);
    reg_write32(REG_LIST_BASE1, 32'h0280_0000);
    expect_register32(REG_LIST_BASE0, 32'h0100_0000, "LIST_BASE0");
    expect_register32(REG_LIST_BASE1, 32'h0280_0000, "LIST_BASE1");
    sweep_register_map();
    expect_register32(REG_SEED, 32'h1122_3344, "SEED after the register map sweep");
    expect_register32(REG_LIST_BASE0, 32'h0100_0000, "LIST_BASE0 after the register map sweep");
    expect_register32(REG_LIST_BASE1, 32'h0280_0000, "LIST_BASE1 after the register map sweep");
    expect_register(REG_CTRL, 8'h00, "CTRL after the register map sweep");
    check_registers();
    queue_random_frame(3);
    queue_random_frame(300);
    for (int frame = 0; frame < 3; frame++) queue_random_frame(120 + $urandom_range(60));
    enable_binning();
    hold_clears();
    while (binned_total < 60) @(posedge clk);
    if (fills.size() != 1 || fills[0].closed) fail("bench: the first frame ended before the mid-frame writes");
    reg_write32(REG_SEED, 32'h89AB_CDEF);
    reg_write32(REG_LIST_BASE0, 32'h0400_0000);
    reg_write32(REG_LIST_BASE1, 32'hFFF8_0008);
    expect_register32(REG_LIST_BASE1, 32'hFFF8_0008, "LIST_BASE1");

    // Pause binning through BIN_EN without losing anything
    reg_write(REG_CTRL, 8'h00);
    wait_cycles(200);
    reg_write(REG_CTRL, 8'h01);
    hold_last = 1'b0;
    wait_done();
    foreach (history[i]) note($sformatf("bank use %0d: bank %0d, list base %h", i, history[i].bank, history[i].base));
    pause_at_frame_end();
    finish_run();
  endtask

  // Near-full inside the last primitives of a frame, and a genuine split
  task automatic run_overflow();
    int first_use;
    power_on();
    case_load("overflow_last", 1'b0);
    reg_write32(REG_SEED, case_seed);

    // Blank a tile of the second frame, so the display shows it at the reset
    if (!case_uses[1].counts.exists(183)) fail("bench: tile 183 is empty in the second frame of overflow_last");
    add_fault(case_fill_start + 1, 183, 3, -1, -1, -1, -1);
    enable_binning();
    while (history.size() < case_history_start + 2) @(posedge clk);
    wait_done();
    case_check();
    check_registers();
    if (vt_blank[183] !== 1'b1 || vt_blank === '1) fail("bench: tile 183 is not shown blanked before the core reset");

    // The display stays all ones through the partial bank after the reset
    core_reset(6);
    case_load("overflow", 1'b0);
    reg_write32(REG_SEED, case_seed);
    first_use = history.size();
    enable_binning();
    while (history.size() < first_use + 1) @(posedge clk);
    wait_cycles(20);
    if (!history[first_use].partial_observed) fail("bench: the first bank after the core reset is not partial");
    if (vt_blank !== '1) fail("vt_blank no longer all ones after the partial bank that follows the core reset");
    while (history.size() < first_use + 2) @(posedge clk);
    wait_cycles(20);
    if (vt_blank !== '0) fail("vt_blank not loaded at the first complete bank after the core reset");
    note("vt_blank held all ones from the core reset through the partial bank, and loaded at the complete one");
    wait_done();
    case_check();

    // A split by two-tile primitives of the bench's own
    for (int i = 0; i < 520; i++) queue_two_tile(50, 1'b0);
    queue_random(20);
    queue_one_tile(60, 1'b1);
    queue_random_frame(60);
    wait_done();
    finish_run();
  endtask

  // Retry that passes, blank and log, log clear and log overflow
  task automatic run_corrupt();
    power_on();
    queue_random_frame(3);
    enable_binning();
    add_fault(0, 10, 1, -1, -1, -1, -1);
    add_fault(0, 20, 3, -1, -1, -1, -1);
    add_fault(0, 30, 2, -1, -1, -1, -1);
    queue_random(50);
    for (int i = 0; i < 3; i++) begin
      queue_one_tile(10, 1'b0);
      queue_one_tile(20, 1'b0);
      queue_one_tile(30, 1'b0);
    end
    queue_random_frame(60);
    queue_random_frame(100);
    for (int t = 0; t < 9; t++) begin
      add_fault(2, 100 + 3 * t, 3, -1, -1, -1, -1);
      plan_order[2].push_back(100 + 3 * t);
    end
    queue_random(40);
    for (int t = 0; t < 9; t++) queue_one_tile(100 + 3 * t, 1'b0);
    queue_random_frame(40);
    queue_random_frame(80);

    // Clear the log once the first bank has blanked its tile
    wait_banks_done(1);
    wait_cycles(20);
    check_registers();
    reg_write(REG_CTRL, 8'h03);
    expect_register(REG_LOG_COUNT, 8'h00, "LOG_COUNT after LOG_CLEAR");
    expect_register(REG_CTRL, 8'h01, "CTRL after LOG_CLEAR");
    wait_done();
    if (log_expected.size() != 9) fail("bench: the log overflow case did not produce nine events");
    finish_run();
  endtask

  // A tile blanked in the partial first bank of a split frame stays blanked
  task automatic run_split_blank();
    int near_full_record;
    int first_serial;
    power_on();
    case_load("overflow", 1'b1);
    reg_write32(REG_SEED, case_seed);
    near_full_record = case_near_full_record[0];
    pause_after = near_full_record + 1;
    enable_binning();

    // Hold the link after the near-full record until bank 0 leaves BIN, as variant 0 asks
    while (!geometry_pause) @(posedge clk);
    wait_bank_closed(0);
    pause_after = -1;
    geometry_pause = 1'b0;
    while (history.size() < case_history_start + 2) @(posedge clk);
    wait_cycles(20);
    check_split_blank(case_fill_start, 183);
    wait_done();
    case_check();

    // The same with the bench's own split from bank 0 and a display that is no longer all ones
    first_serial = fill_serial + 1;
    queue_random_frame(20);
    for (int i = 0; i < 500; i++) queue_two_tile(50, 1'b0);
    queue_random(30);
    for (int i = 0; i < 4; i++) queue_one_tile(51, 1'b0);
    queue_one_tile(61, 1'b1);
    add_fault(first_serial, 51, 3, -1, -1, -1, -1);
    add_fault(first_serial + 1, 51, 1, -1, -1, -1, -1);
    queue_random_frame(60);
    while (banks_done < first_serial + 2) @(posedge clk);
    wait_cycles(20);
    check_split_blank(first_serial, 51);
    wait_done();
    if (expected_blank != '0) fail("bench: the last frame left tiles blanked");
    finish_run();
  endtask

  // Check a tile blanked in the partial part of a split frame and passed in its second part
  task automatic check_split_blank(int first_serial, int tile);
    Fill first, second;
    foreach (history[i]) begin
      if (history[i].serial == first_serial) first = history[i];
      if (history[i].serial == first_serial + 1) second = history[i];
    end
    if (first == null || second == null || !first.partial_observed || second.partial_observed)
      fail($sformatf("bench: fills %0d and %0d are not the two dispatched parts of a split frame", first_serial, first_serial + 1));
    else if (!first.blanks[tile] || !passed.exists(second.serial * 1024 + tile))
      fail($sformatf("bench: tile %0d was not blanked in bank %0d and passed in bank %0d", tile, first.bank, second.bank));
    else if (vt_blank[tile] !== 1'b1)
      fail($sformatf("tile %0d blanked in the partial bank %0d and passed in bank %0d is not blanked on vt_blank", tile, first.bank, second.bank));
    else
      note($sformatf("tile %0d blanked in the partial bank %0d and passed in bank %0d stays blanked", tile, first.bank, second.bank));
  endtask

  // Sustained workload: one-tile, then two-tile primitives, then mixed traffic
  task automatic run_workload();
    logic [7:0] parameters;
    int multipliers;
    real one_tile_rate, two_tile_rate, two_tile_bound;
    int first, last;
    set_prompt();
    power_on();
    reg_read(REG_PARAMS, parameters);
    multipliers = parameters[2:0];
    case_load("one_tile", 1'b0);
    reg_write32(REG_SEED, case_seed);
    enable_binning();

    // Take the two-tile workload without its lead-in frame
    $readmemh("tests/cases/two_tile.prims.hex", case_records);
    for (int i = 3; i < 263; i++) prim_queue.push_back(case_records[i]);
    for (int frame = 0; frame < 3; frame++) queue_random_frame(500);
    while (binned_total < 520) @(posedge clk);

    // Rate in steady state, over 220 primitives of each frame
    first = 30;
    last = 250;
    one_tile_rate = real'(primitives[last].accept_cycle - primitives[first].accept_cycle) / real'(last - first);
    two_tile_rate = real'(primitives[260 + last].accept_cycle - primitives[260 + first].accept_cycle) / real'(last - first);
    for (int i = first; i < last; i++) begin
      if (primitives[i].tiles.size() != 1) fail("bench: one-tile workload primitive covers other than one tile");
      if (primitives[260 + i].tiles.size() != 2) fail("bench: two-tile workload primitive covers other than two tiles");
    end
    while (history.size() < case_history_start + 1) @(posedge clk);
    case_check();
    wait_done();
    $display("FIGURE setup_multipliers %0d", multipliers);
    $display("FIGURE cycles_per_primitive %0.3f", one_tile_rate);
    $display("FIGURE cycles_per_two_tile_primitive %0.3f", two_tile_rate);
    two_tile_bound = 6.0 / multipliers;
    if (two_tile_bound < 2.0) two_tile_bound = 2.0;
    if (multipliers < 2 || multipliers > 6) fail($sformatf("SETUP_MULTIPLIERS %0d outside 2 to 6", multipliers));
    if (one_tile_rate > real'((6 + multipliers - 1) / multipliers))
      fail($sformatf("one-tile primitives take %0.3f cycles, above ceil(6/M) = %0d", one_tile_rate, (6 + multipliers - 1) / multipliers));
    if (two_tile_rate > two_tile_bound)
      fail($sformatf("two-tile primitives take %0.3f cycles, above max(2, 6/M) = %0.3f", two_tile_rate, two_tile_bound));
    finish_run();
  endtask

  initial begin
    $timeformat(-9, 3, " ns", 12);
    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    void'($value$plusargs("max_errors=%d", max_errors));
    verbose = $test$plusargs("verbose");
    reset_model();
    note($sformatf("run %s, core clock %0.3f ns", test_name, period_ns));

    // Let both synchronisers come up, then assert both resets so every flip-flop sees an edge
    #60.0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    case (test_name)
      "normal": run_normal();
      "back_to_back": run_back_to_back();
      "retry_last": run_retry_last();
      "held_acks": run_held_acks();
      "core_reset": run_core_reset();
      "ring_reset": run_ring_reset();
      "first_cycle": run_first_cycle();
      "config": run_config();
      "overflow": run_overflow();
      "corrupt": run_corrupt();
      "split_blank": run_split_blank();
      "workload": run_workload();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
  end

endmodule
