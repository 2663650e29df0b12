--- a/tb/tile_binner_tb_pkg.sv
+++ b/tb/tile_binner_tb_pkg.sv
@@ -7,7 +7,10 @@
   localparam int ROWS = 24;
   localparam int TILE_ENTRIES = 512;
   localparam int GUARD = 32;
-  localparam int NEAR_FULL = TILE_ENTRIES - GUARD;
+
+  // Revision A1 closes a bank eight entries earlier, so a tile keeps at most 503 entries
+  localparam int NEAR_FULL = TILE_ENTRIES - GUARD - 8;
+  localparam int MAX_ENTRIES = NEAR_FULL + GUARD - 1;
   localparam logic [31:0] CRC_POLYNOMIAL = 32'h1EDC6F41;
 
   // Ring registers
--- a/tb/tile_binner_tb.sv
+++ b/tb/tile_binner_tb.sv
@@ -519,8 +519,9 @@
     index = f.counts[tile];
     expected_address = f.base[31:3] + 29'(tile * TILE_ENTRIES + index);
     expected_entry = list_entry(p.record, p.sequence_number);
-    if (index >= TILE_ENTRIES - 1) begin
-      fail($sformatf("tile %0d of bank %0d takes a 512th entry, and near-full must stop it at 511", tile, f.bank));
+    if (index >= MAX_ENTRIES) begin
+      fail($sformatf("tile %0d of bank %0d takes entry %0d, and near-full must stop it at %0d entries",
+                     tile, f.bank, index, MAX_ENTRIES));
       return -1;
     end
     if (address !== expected_address) begin
@@ -665,6 +666,15 @@
   int rd_latency_max = 8;
   int rsp_gap_pct = 20;
 
+  // Posted writes that the fabric may hold unacknowledged (-1 for no hold), and the most it held
+  int ack_depth = -1;
+  int posted_most = 0;
+
+  // Fabric fault: list writes meant for one tile's region land in another's
+  int misdirect_from = -1;
+  int misdirect_to = -1;
+  int misdirect_serial = -1;
+
   function automatic void reset_fabric();
     ack_due.delete();
     ack_owner.delete();
@@ -672,6 +682,21 @@
     beat_index = 0;
   endfunction
 
+  // Hold acknowledgements while fewer writes than the posted depth are owed, and let them go
+  // once the write stream has been idle for 100 cycles
+  function automatic bit ack_released();
+    return ack_depth < 0 || ack_due.size() > ack_depth || cycle > last_write_cycle + 100;
+  endfunction
+
+  function automatic logic [28:0] fabric_address(logic [28:0] address);
+    int bank;
+    logic [28:0] offset;
+    if (misdirect_from < 0) return address;
+    bank = region_of(address, offset);
+    if (bank < 0 || int'(offset) / TILE_ENTRIES != misdirect_from) return address;
+    return address + 29'((misdirect_to - misdirect_from) * TILE_ENTRIES);
+  endfunction
+
   function automatic logic [63:0] memory_read(logic [28:0] address);
     if (memory.exists(address)) return memory[address];
     return {32'hDEAD0000, 3'b000, address};
@@ -688,7 +713,8 @@
       list_rd_rsp_last <= 1'b0;
     end else begin
       list_wr_ready <= $urandom_range(99) >= wr_stall_pct && cycle >= write_hold_until;
-      if (ack_due.size() > 0 && ack_due[0] <= cycle && ack_allow != 0) begin
+      if (ack_due.size() > posted_most) posted_most = ack_due.size();
+      if (ack_due.size() > 0 && ack_due[0] <= cycle && ack_allow != 0 && ack_released()) begin
         list_wr_ack <= 1'b1;
         void'(ack_due.pop_front());
         if (ack_allow > 0) ack_allow--;
@@ -1084,6 +1110,11 @@
     read_index += beats;
   endfunction
 
+  // A beat of either tile of the misdirected list fails its attempt
+  function automatic bit misdirect_hit(int tile);
+    return dispatch_fill.serial == misdirect_serial && (tile == misdirect_from || tile == misdirect_to);
+  endfunction
+
   function automatic void take_beat();
     burst_t b;
     forward_t entry;
@@ -1098,9 +1129,11 @@
       fail("list beat taken for a request no longer in service");
       return;
     end
-    if (!beat_corrupt && list_rd_rsp_data !== dispatch_fill.entry(b.tile, index))
-      fail($sformatf("fabric memory holds %h at tile %0d entry %0d, expected %h",
-                     list_rd_rsp_data, b.tile, index, dispatch_fill.entry(b.tile, index)));
+    if (!beat_corrupt && list_rd_rsp_data !== dispatch_fill.entry(b.tile, index)) begin
+      if (misdirect_hit(b.tile)) attempt_corrupted[b.attempt] = 1'b1;
+      else fail($sformatf("fabric memory holds %h at tile %0d entry %0d, expected %h",
+                          list_rd_rsp_data, b.tile, index, dispatch_fill.entry(b.tile, index)));
+    end
     if (beat_corrupt) attempt_corrupted[b.attempt] = 1'b1;
     beats_taken[b.attempt]++;
     beats_total++;
@@ -1296,7 +1329,7 @@
     end else begin
       if (list_wr_ack === 1'b1) take_ack();
       if (list_wr_valid && list_wr_ready) begin
-        memory[list_wr_addr] = list_wr_data;
+        memory[fabric_address(list_wr_addr)] = list_wr_data;
         schedule_ack(take_list_write(list_wr_addr, list_wr_data));
       end
       if (prim_ready && (!bin_en_requested || binning_paused || cycle < bin_en_request_cycle + TILES))
@@ -1747,6 +1780,9 @@
     bit has_mask;
   endclass
 
+  // Revision A1's cases, written by make from the patched model
+  localparam string CASES = "build/a1/cases/";
+
   string case_name = "";
   logic [127:0] case_records[0:4095];
   logic [63:0] case_words[0:16383];
@@ -1806,8 +1842,8 @@
     int position, variant, segment, segments, tiles, use_count, faults, index, part;
     case_name = name;
     for (int i = 0; i < 16384; i++) case_words[i] = '0;
-    $readmemh({"tests/cases/", name, ".prims.hex"}, case_records);
-    $readmemh({"tests/cases/", name, ".expect.hex"}, case_words);
+    $readmemh({CASES, name, ".prims.hex"}, case_records);
+    $readmemh({CASES, name, ".expect.hex"}, case_words);
     case_uses.delete();
     case_segment_first.delete();
     case_segment_drop.delete();
@@ -1866,7 +1902,7 @@
     case_masks.delete();
     if (with_faults) begin
       for (int i = 0; i < 1024; i++) fault_words[i] = '0;
-      $readmemh({"tests/cases/", name, ".faults.hex"}, fault_words);
+      $readmemh({CASES, name, ".faults.hex"}, fault_words);
       word = fault_words[0];
       if (word[63:60] != 4'h1) fail($sformatf("case %s: fault plan does not start with a file word", name));
       faults = word[59:52];
@@ -1911,7 +1947,7 @@
 
   function automatic logic [31:0] list_signature(Fill f, int tile);
     logic [31:0] state;
-    state = f.seed;
+    state = f.seed ^ 32'(tile);
     for (int k = 0; k < f.counts[tile]; k++) state = crc_fold(state, f.entry(tile, k));
     return state;
   endfunction
@@ -3174,9 +3210,121 @@
     queue_one_tile(60, 1'b1);
     queue_random_frame(60);
     wait_done();
+    close_at_threshold(90);
+    close_with_ready_low(91);
     finish_run();
   endtask
 
+  // Offer primitives on one tile up to a count, then hold the link until every entry is written
+  task automatic fill_tile_to(int tile, int count, int serial);
+    Fill f;
+    pause_after = accepted_total + count;
+    for (int i = 0; i < count; i++) queue_one_tile(tile, 1'b0);
+    while (!geometry_pause) @(posedge clk);
+    while (write_primitive != primitives.size()) @(posedge clk);
+    wait_cycles(40);
+    pause_after = -1;
+    f = fill_of(serial);
+    if (f == null) fail($sformatf("bench: fill %0d was never opened", serial));
+  endtask
+
+  task automatic expect_bank_closed(int bank, string what);
+    logic [7:0] status;
+    int state;
+    reg_read(REG_STATUS, status);
+    state = bank ? status[5:3] : status[2:0];
+    if (!(state inside {4, 5, 6})) fail($sformatf("bank %0d in state %0d %s, expected DRAIN, CLOSED or DISPATCH", bank, state, what));
+  endtask
+
+  function automatic int fill_bank(int serial);
+    Fill f;
+    f = fill_of(serial);
+    return f == null ? -1 : f.bank;
+  endfunction
+
+  // Revision A1: the bank bins on with the tile one entry below the near-full count, and
+  // leaves BIN once the entry that reaches the count is written, with the link held
+  task automatic close_at_threshold(int tile);
+    int serial;
+    Fill closed, next;
+    note($sformatf("tile %0d filled to one entry below the near-full count of %0d", tile, NEAR_FULL));
+    serial = fill_serial;
+    fill_tile_to(tile, NEAR_FULL - 1, serial);
+    expect_bank_state(fill_bank(serial), BANK_BIN, $sformatf("with tile %0d at %0d entries", tile, NEAR_FULL - 1));
+    geometry_pause = 1'b0;
+    fill_tile_to(tile, 1, serial);
+    closed = fill_of(serial);
+    expect_bank_closed(closed.bank, $sformatf("with tile %0d at %0d entries and the link held", tile, NEAR_FULL));
+    if (closed.counts[tile] != NEAR_FULL)
+      fail($sformatf("bank %0d holds %0d entries of tile %0d, expected %0d", closed.bank, closed.counts[tile], tile, NEAR_FULL));
+    else
+      note($sformatf("bank %0d closes at entry %0d of tile %0d, the last one accepted into it", closed.bank, NEAR_FULL, tile));
+    geometry_pause = 1'b0;
+
+    // The rest of the frame goes to the other bank
+    for (int i = 0; i < 20; i++) queue_one_tile(tile, 1'b0);
+    queue_one_tile(tile, 1'b1);
+    wait_done();
+    next = fill_of(serial + 1);
+    if (next == null || !next.split || next.counts[tile] != 21 || !closed.partial_observed)
+      fail($sformatf("bench: the frame of tile %0d was not split into %0d and 21 entries", tile, NEAR_FULL));
+  endtask
+
+  // Revision A1: the link streams on while the other bank is held in dispatch, so prim_ready
+  // falls at the close. The fabric holds as many acknowledgements as its posted writes allow,
+  // and no entry of the tile is lost across the two banks.
+  task automatic close_with_ready_low(int tile);
+    localparam int POSTED_DEPTH = 40;
+    localparam int STREAM = NEAR_FULL + 48;
+    int serial, saved_gap, accepted_at, last_entry;
+    Fill held, closed, next;
+    note($sformatf("tile %0d streamed past the near-full count with the other bank held in dispatch", tile));
+    saved_gap = prim_gap_pct;
+    prim_gap_pct = 0;
+    ack_depth = POSTED_DEPTH;
+    posted_most = 0;
+    hold_last = 1'b1;
+    serial = fill_serial;
+    queue_random_frame(20);
+    for (int i = 0; i < STREAM; i++) queue_one_tile(tile, 1'b0);
+    queue_one_tile(tile, 1'b1);
+
+    // Wait for the count on the write stream, then see the link stop
+    do begin
+      @(posedge clk);
+      closed = fill_of(serial + 1);
+    end while (closed == null || !closed.near_full);
+    held = fill_of(serial);
+    wait_cycles(60);
+    accepted_at = accepted_total;
+    wait_cycles(100);
+    if (prim_ready !== 1'b0 || accepted_total != accepted_at)
+      fail($sformatf("prim_ready %b and %0d primitives taken with bank %0d closed and bank %0d not yet free",
+                     prim_ready, accepted_total - accepted_at, closed.bank, held.bank));
+    while (cycle < last_write_cycle + 100) @(posedge clk);
+    last_entry = closed.counts[tile];
+    expect_bank_state(held.bank, 6, "held in dispatch");
+    if (last_entry < NEAR_FULL || last_entry > MAX_ENTRIES)
+      fail($sformatf("bank %0d keeps %0d entries of tile %0d, expected %0d to %0d", closed.bank, last_entry, tile,
+                     NEAR_FULL, MAX_ENTRIES));
+    note($sformatf("prim_ready low: bank %0d closes at entry %0d of tile %0d and its last accepted entry is %0d, %0d after the near-full count",
+                   closed.bank, NEAR_FULL, tile, last_entry, last_entry - NEAR_FULL));
+
+    // Release the held bank, and the rest of the frame goes to it once it is cleared
+    hold_last = 1'b0;
+    wait_done();
+    next = fill_of(serial + 2);
+    if (next == null || !next.split || last_entry + next.counts[tile] != STREAM + 1)
+      fail($sformatf("tile %0d: %0d entries in bank %0d and %0d in the next, expected %0d in all",
+                     tile, last_entry, closed.bank, next == null ? 0 : next.counts[tile], STREAM + 1));
+    else
+      note($sformatf("tile %0d: %0d entries in bank %0d and %0d in bank %0d, none lost, with up to %0d acknowledgements held",
+                     tile, last_entry, closed.bank, next.counts[tile], next.bank, posted_most));
+    if (posted_most < POSTED_DEPTH) fail($sformatf("bench: the fabric held only %0d acknowledgements", posted_most));
+    ack_depth = -1;
+    prim_gap_pct = saved_gap;
+  endtask
+
   // Retry that passes, blank and log, log clear and log overflow
   task automatic run_corrupt();
     power_on();
@@ -3211,9 +3359,46 @@
     expect_register(REG_CTRL, 8'h01, "CTRL after LOG_CLEAR");
     wait_done();
     if (log_expected.size() != 9) fail("bench: the log overflow case did not produce nine events");
+    misdirected_list(140, 141);
     finish_run();
   endtask
 
+  // Revision A1: the fabric writes the list of one tile into the region of another, which
+  // holds a list of its own. Both tiles fail twice and are blanked, and every other tile passes.
+  task automatic misdirected_list(int from, int to);
+    int serial, retries_before, blanks_before, clean;
+    Fill f;
+    note($sformatf("fabric writes the list of tile %0d into the region of tile %0d", from, to));
+    reg_write(REG_CTRL, 8'h03);
+    expect_register(REG_LOG_COUNT, 8'h00, "LOG_COUNT after LOG_CLEAR");
+    retries_before = retries_total;
+    blanks_before = blanks_total;
+    serial = fill_serial;
+    misdirect_serial = serial;
+    misdirect_from = from;
+    misdirect_to = to;
+    for (int i = 0; i < 30; i++) queue_one_tile((to + 1 + $urandom_range(TILES - 3)) % TILES, 1'b0);
+    for (int i = 0; i < 3; i++) queue_one_tile(to, 1'b0);
+    for (int i = 0; i < 2; i++) queue_one_tile(from, 1'b0);
+    queue_one_tile(200, 1'b1);
+    wait_done();
+    misdirect_from = -1;
+    f = fill_of(serial);
+    clean = 0;
+    for (int t = 0; t < TILES; t++) begin
+      if (t == from || t == to) continue;
+      if (passed.exists(serial * 1024 + t)) clean++;
+      else fail($sformatf("clean tile %0d of bank %0d did not pass", t, f.bank));
+    end
+    if (!f.blanks[from] || !f.blanks[to] || $countones(f.blanks) != 2)
+      fail($sformatf("bank %0d blanked %0d tiles, expected tiles %0d and %0d", f.bank, $countones(f.blanks), from, to));
+    if (retries_total - retries_before != 2 || blanks_total - blanks_before != 2)
+      fail($sformatf("%0d retries and %0d blanks for the misdirected list, expected 2 and 2",
+                     retries_total - retries_before, blanks_total - blanks_before));
+    check_registers();
+    note($sformatf("misdirected list: tiles %0d and %0d retried, blanked and logged, %0d clean tiles passed", from, to, clean));
+  endtask
+
   // A tile blanked in the partial first bank of a split frame stays blanked
   task automatic run_split_blank();
     int near_full_record;
@@ -3286,7 +3471,7 @@
     enable_binning();
 
     // Take the two-tile workload without its lead-in frame
-    $readmemh("tests/cases/two_tile.prims.hex", case_records);
+    $readmemh({CASES, "two_tile.prims.hex"}, case_records);
     for (int i = 3; i < 263; i++) prim_queue.push_back(case_records[i]);
     for (int frame = 0; frame < 3; frame++) queue_random_frame(500);
     while (binned_total < 520) @(posedge clk);
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -15,6 +15,11 @@
 OVERFLOW_TAIL = 12
 LEAD_IN = 3
 
+# Close eight entries earlier than the guard alone, and seed each tile's
+# signature with its index, as revision A1 does
+NEAR_FULL_GUARD = model.GUARD + 8
+SEED_TILE_XOR = True
+
 KIND_FILE = 0x1
 KIND_VARIANT = 0x2
 KIND_SEGMENT = 0x3
@@ -172,7 +177,7 @@
     shapes = []
     hits = 0
     neighbour = OVERFLOW_TILE + 1
-    threshold = model.REGION_ENTRIES - model.GUARD
+    threshold = model.REGION_ENTRIES - NEAR_FULL_GUARD
 
     # reach the threshold on one tile among a few other primitives
     while hits < threshold:
@@ -379,7 +384,7 @@
 # Hex files
 
 def header_line(seed):
-    return f"// generated by model/gen_cases.py --seed {seed}, do not edit\n"
+    return f"// generated by model/gen_cases.py --seed {seed} with eco/a1_bench.patch, do not edit\n"
 
 
 def field_word(kind, *fields):
@@ -456,15 +461,15 @@
 # Readme
 
 README = """\
-.. generated by model/gen_cases.py --seed {seed}, do not edit
+.. generated by model/gen_cases.py --seed {seed} with eco/a1_bench.patch, do not edit
 
 Test cases
 ==========
 
-These files drive the top-level testbench of the tile binner. They are
-written by ``model/gen_cases.py`` from the reference model in
-``model/tbin_model.py``, and ``make cases`` writes them again with the same
-random seed ({seed}). Every hex file is read with ``$readmemh``. A line that
+These files drive the top-level testbench of revision A1 of the tile
+binner. They are written by ``model/gen_cases.py`` from the reference model
+in ``model/tbin_model.py``, both with ``eco/a1_bench.patch`` applied, and
+``make a1-cases`` writes them again with the same random seed ({seed}). Every hex file is read with ``$readmemh``. A line that
 begins with ``//`` is a comment, and the first line of every file names the
 generator and its seed.
 
@@ -529,8 +534,9 @@
 
 A tile word gives the signature that both stored signatures and the check
 signature must reach, and the number of list beats that the dispatch of that
-tile returns. A tile that is not listed is empty in that bank use. It has
-no beats and passes with the seed as its signature. Without a fault plan,
+tile returns. Every signature starts from the seed with the tile index XORed
+into bits 8:0. A tile that is not listed is empty in that bank use. It has
+no beats and passes with that start value as its signature. Without a fault plan,
 every tile that you request passes at its first attempt. Bank uses alternate
 between bank 0 and bank 1, starting with bank 0 after every core reset. The
 first bank use after a core reset carries frame tag 1, the next one tag 2,
@@ -539,7 +545,7 @@
 Near-full variants
 ------------------
 
-Where a tile reaches the near-full count (480 entries), the bank closes after
+Where a tile reaches the near-full count (472 entries), the bank closes after
 the record named in the variant word, and a few more primitives that were
 already admitted can still join it. The lag is the number of such
 primitives, and the file holds one variant for each lag that changes the
@@ -636,7 +642,7 @@
             last = next(index for index in range(trigger, len(records)) if records[index] >> 120 & 1)
             lags = list(range(last - trigger + 1))
         for lag in lags:
-            segments = model.bin_records(records, signature_seed, lag, resets)
+            segments = model.bin_records(records, signature_seed, lag, resets, NEAR_FULL_GUARD, SEED_TILE_XOR)
             variants.append((lag, trigger, segments))
             for segment in segments[:-1]:
                 assert segment.lost is not None
