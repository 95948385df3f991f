--- a/model/lse_model.py
+++ b/model/lse_model.py
@@ -20,7 +20,7 @@
 BEV_BEAT_BITS = 128
 
 BLOCK_ID = 0x4C5345
-VERSION = 2
+VERSION = 3
 ID_VALUE = BLOCK_ID << 8 | VERSION
 FULL_SCALE = (0x7F, 0x80)
 CLIPPED_LIMIT = CELLS * CHANNELS
@@ -208,7 +208,9 @@
 
     A drain is complete at the marker, so a tile cut by a core reset in the
     middle of its drain shows as a prefix of the beats given here, and
-    clipped holds what CLIPPED reads once the tile has drained.
+    clipped holds what CLIPPED reads once the tile has drained. last_clipped
+    holds what LAST_CLIPPED reads from then on, through the next tile's
+    drain, until that tile's last beat has been taken.
     """
 
     def __init__(self):
@@ -218,6 +220,7 @@
     def core_reset(self):
         self.shift = 0
         self.clipped = 0
+        self.last_clipped = 0
         self.overflow = False
         self.frame_error = False
         self.pixels = 0
@@ -313,6 +316,7 @@
             beats.append((pack_bytes(bytes_out[16:]), last))
         self.tiles.append(beats)
         self.clipped = clipped_count(beats)
+        self.last_clipped = self.clipped
         self._sums = {}
         self._tile_records = 0
         self.pixels = 0
--- a/model/test_lse_model.py
+++ b/model/test_lse_model.py
@@ -511,10 +511,10 @@
 
 # ID and clipped bytes
 
-def test_id_reads_version_2():
-    assert lse_model.ID_VALUE == 0x4C534502
+def test_id_reads_version_3():
+    assert lse_model.ID_VALUE == 0x4C534503
     assert lse_model.ID_VALUE >> 8 == 0x4C5345
-    assert lse_model.ID_VALUE & 0xFF == 2
+    assert lse_model.ID_VALUE & 0xFF == 3
 
 
 def test_full_scale_bytes_of_one_beat():
@@ -583,6 +583,61 @@
     assert block.clipped == 0
 
 
+# Count of the last drained tile
+
+def test_last_clipped_follows_each_tile():
+    block = Block()
+    assert block.last_clipped == 0
+    counts = []
+    for shift in (0, 1, 4, 5, 6):
+        block.set_shift(shift)
+        block.record(half_row_record(EDGE_FEATURES, row=shift))
+        tile = block.marker()
+        counts.append(block.last_clipped)
+        assert block.last_clipped == block.clipped == clipped_count(tile)
+    assert counts == [224, 160, 96, 32, 0]
+
+
+def test_last_clipped_of_a_full_scale_tile_needs_bit_13():
+    block = Block()
+    for row in range(16):
+        for half in range(2):
+            block.record(half_row_record([100, -100] * 16, row, half))
+    block.marker()
+    assert block.last_clipped == 8192 == 1 << 13
+
+
+def test_last_clipped_kept_by_registers_and_cleared_by_core_reset():
+    block = Block()
+    block.record(half_row_record(EDGE_FEATURES, row=2), count=2)
+    block.marker()
+    assert block.last_clipped == 256
+    block.set_shift(3)
+    block.clear_status(3)
+    block.record(half_row_record(EDGE_FEATURES, row=3))
+    assert block.last_clipped == 256
+    block.marker()
+    assert block.last_clipped == 128
+    block.marker()
+    assert block.last_clipped == 0
+    block.record(half_row_record(EDGE_FEATURES, row=4))
+    block.marker()
+    assert block.last_clipped == 128
+    block.core_reset()
+    assert block.last_clipped == 0
+
+
+def test_last_clipped_after_a_core_reset_in_mid_tile():
+    block = Block()
+    block.record(half_row_record(EDGE_FEATURES, row=6))
+    block.marker()
+    block.record(half_row_record(EDGE_FEATURES, row=7))
+    block.core_reset()
+    assert block.last_clipped == 0
+    block.marker()
+    assert block.last_clipped == 0
+
+
 # Speed and command line
 
 def test_tile_of_300_records_is_fast():
--- a/tb/lse_tb.sv
+++ b/tb/lse_tb.sv
@@ -14,16 +14,20 @@
   // A record has left the front end this many cycles after its last beat, unless it waits for a drain
   localparam int FRONT_EMPTY_CYCLES = 200;
 
-  // CLIPPED as it stood after each of the last core edges, for checking reads
+  // CLIPPED and LAST_CLIPPED as they stood after each of the last core edges, for checking reads
   localparam int CLIP_HISTORY = 1024;
 
+  // Tile shown by each of the last markers, for the read sequence of the last_clipped run
+  localparam int MARKER_HISTORY = 256;
+
   localparam logic [11:0] ADDR_ID = 12'h000;
   localparam logic [11:0] ADDR_SHIFT = 12'h004;
   localparam logic [11:0] ADDR_STATUS = 12'h008;
   localparam logic [11:0] ADDR_PIXELS = 12'h00C;
   localparam logic [11:0] ADDR_TILES = 12'h010;
   localparam logic [11:0] ADDR_CLIPPED = 12'h014;
-  localparam logic [31:0] ID_VALUE = 32'h4C53_4502;
+  localparam logic [11:0] ADDR_LAST_CLIPPED = 12'h018;
+  localparam logic [31:0] ID_VALUE = 32'h4C53_4503;
   localparam logic [31:0] STATUS_OVERFLOW = 32'h1;
   localparam logic [31:0] STATUS_FRAME_ERROR = 32'h2;
   localparam logic [31:0] STATUS_DRAINING = 32'h4;
@@ -224,6 +228,15 @@
   int clip_edges [$];
   realtime reset_seen_time;
 
+  int held_count;
+  bit held_pending;
+  int held_next;
+  int held_history [0:CLIP_HISTORY-1];
+  int held_reads;
+  int held_pinned_reads;
+  int marker_tile_of [0:MARKER_HISTORY-1];
+  int markers_before_reset;
+
   int expected_tiles [$];
   int current_tile;
   int current_beat;
@@ -370,6 +383,7 @@
     if (marker_fire) begin
       marker_accept_edge = cycle;
       markers_accepted++;
+      marker_tile_of[markers_accepted % MARKER_HISTORY] = marker_tile;
       marker_waiting = 1'b0;
       expected_tiles.push_back(marker_tile);
       drain_open = 1'b1;
@@ -399,6 +413,7 @@
     // A reset discards the open tile and the drain from the edge at which it acts
     if (core_fall_edge != NONE && cycle == core_fall_edge + 3) begin
       core_effect_time = $realtime;
+      markers_before_reset = markers_accepted;
       front_waits_drain = 1'b0;
       if (current_tile != NONE || expected_tiles.size() != 0)
         tiles_cut++;
@@ -412,9 +427,21 @@
     // Full-scale bytes taken in the current tile, as the count stands after this edge
     if (judging && bev_fire)
       clip_count += full_scale_bytes(bev_tdata);
+
+    // LAST_CLIPPED takes the whole count of a tile at the edge after its last beat
+    if (held_pending)
+      held_count = held_next;
+    held_pending = last_tile_edge == cycle;
+    held_next = clip_count;
+
     if (marker_fire || core_fall_edge != NONE && cycle == core_fall_edge + 3)
       clip_count = 0;
+    if (core_fall_edge != NONE && cycle == core_fall_edge + 3) begin
+      held_count = 0;
+      held_pending = 1'b0;
+    end
     clip_history[cycle % CLIP_HISTORY] = clip_count;
+    held_history[cycle % CLIP_HISTORY] = held_count;
 
     // Drive the pixel stream
     if (pix_next >= pix_stop && pix_loops > 0) begin
@@ -574,7 +601,9 @@
     if (apb_done && !apb_error && core_register(address))
       find_sampling_window(address);
     if (apb_done && !apb_error && !write && address[11:2] == ADDR_CLIPPED[11:2])
-      check_clipped_read(apb_read_data);
+      check_count_read(1'b0, apb_read_data);
+    if (apb_done && !apb_error && !write && address[11:2] == ADDR_LAST_CLIPPED[11:2])
+      check_count_read(1'b1, apb_read_data);
     if (apb_done && address[11:2] != ADDR_ID[11:2]) begin
       last_ready_time = ready_rise_time;
       last_ready_period = period_ns;
@@ -590,7 +619,7 @@
   // first synchronizer stage misses the request. A simulation without delays never misses, so
   // the bench pins S to the fourth edge there.
   function automatic bit core_register(input logic [11:0] address);
-    return address[11:2] >= ADDR_SHIFT[11:2] && address[11:2] <= ADDR_CLIPPED[11:2];
+    return address[11:2] >= ADDR_SHIFT[11:2] && address[11:2] <= ADDR_LAST_CLIPPED[11:2];
   endfunction
 
   // Earliest A at which an access is pinned, from the slower core clock of the two accesses
@@ -620,27 +649,38 @@
       sample_last = sample_first;
   endtask
 
-  // A CLIPPED read returns the count as it stood after edge S-1. A pinned read is sharp when a
-  // sampling edge one earlier or one later would have returned another value.
-  task automatic check_clipped_read(input logic [31:0] data);
+  // A count read returns the register as it stood after edge S-1. A pinned read of CLIPPED is
+  // sharp when a sampling edge one earlier or one later would have returned another value.
+  function automatic int count_after(input bit held, input int edge_number);
+    return held ? held_history[edge_number % CLIP_HISTORY] : clip_history[edge_number % CLIP_HISTORY];
+  endfunction
+
+  task automatic check_count_read(input bit held, input logic [31:0] data);
+    string name;
     int value;
-    clip_reads++;
+    name = held ? "LAST_CLIPPED" : "CLIPPED";
+    if (held)
+      held_reads++;
+    else
+      clip_reads++;
     clip_edges.delete();
     if (sample_last < sample_first)
       return;
     for (int edge_s = sample_first; edge_s <= sample_last; edge_s++)
-      if (data === 32'(clip_history[(edge_s - 1) % CLIP_HISTORY]))
+      if (data === 32'(count_after(held, edge_s - 1)))
         clip_edges.push_back(edge_s);
-    value = clip_history[(sample_first - 1) % CLIP_HISTORY];
+    value = count_after(held, sample_first - 1);
     if (clip_edges.size() == 0 && sample_pinned)
-      fail($sformatf("CLIPPED reads %0d, expected %0d at the pinned sampling edge S4 (core edge %0d)",
-                     data, value, sample_first));
+      fail($sformatf("%s reads %0d, expected %0d at the pinned sampling edge S4 (core edge %0d)",
+                     name, data, value, sample_first));
     else if (clip_edges.size() == 0)
-      fail($sformatf("CLIPPED reads %0d, which no sampling edge of the window gives (core edges %0d to %0d, %0d to %0d)",
-                     data, sample_first, sample_last, value, clip_history[(sample_last - 1) % CLIP_HISTORY]));
-    if (sample_pinned) begin
+      fail($sformatf("%s reads %0d, which no sampling edge of the window gives (core edges %0d to %0d, %0d to %0d)",
+                     name, data, sample_first, sample_last, value, count_after(held, sample_last - 1)));
+    if (sample_pinned && held) begin
+      held_pinned_reads++;
+    end else if (sample_pinned) begin
       clip_pinned_reads++;
-      if (clip_history[(sample_first - 2) % CLIP_HISTORY] != value && clip_history[sample_first % CLIP_HISTORY] != value)
+      if (count_after(held, sample_first - 2) != value && count_after(held, sample_first) != value)
         clip_sharp_reads++;
     end
   endtask
@@ -817,8 +857,8 @@
   endtask
 
   // Segments first to last as tiles, each marker one cycle after its last beat and the
-  // next tile's records right behind it. CLIPPED is read in the drain of each tile while the
-  // bus would be idle, so the reads move no marker.
+  // next tile's records right behind it. CLIPPED and LAST_CLIPPED are read in the drain of each
+  // tile while the bus would be idle, so the reads move no marker.
   task automatic run_tiles(input int first, input int last);
     int target;
     write_register(ADDR_SHIFT, segment_shift(first));
@@ -832,10 +872,14 @@
         stream_to(segment_end(segment + 1));
         write_register(ADDR_SHIFT, segment_shift(segment + 1));
         fork
-          read_register(ADDR_CLIPPED, clipped_sample);
+          begin
+            read_register(ADDR_CLIPPED, clipped_sample);
+            read_register(ADDR_LAST_CLIPPED, clipped_sample);
+          end
         join_none
       end else begin
         read_register(ADDR_CLIPPED, clipped_sample);
+        read_register(ADDR_LAST_CLIPPED, clipped_sample);
       end
     end
   endtask
@@ -1367,6 +1411,7 @@
     expect_register(ADDR_STATUS, STATUS_READY);
     expect_register(ADDR_TILES, 0);
     expect_register(ADDR_CLIPPED, 0);
+    expect_register(ADDR_LAST_CLIPPED, 0);
   endtask
 
   task automatic test_both_resets();
@@ -1429,6 +1474,7 @@
     expect_register(ADDR_PIXELS, 0);
     expect_register(ADDR_TILES, 0);
     expect_register(ADDR_CLIPPED, 0);
+    expect_register(ADDR_LAST_CLIPPED, 0);
 
     phase = "registers, SHIFT";
     write_register(ADDR_SHIFT, 32'hFFFF_FFFF);
@@ -1441,7 +1487,7 @@
     expect_register(ADDR_SHIFT, 32'h16);
 
     phase = "registers, unmapped addresses";
-    unmapped = '{12'h024, 12'h018, 12'h01C, 12'h020, 12'h040, 12'h104, 12'h108, 12'h200, 12'h404, 12'h808, 12'hFFC};
+    unmapped = '{12'h024, 12'h028, 12'h01C, 12'h020, 12'h040, 12'h104, 12'h108, 12'h200, 12'h404, 12'h808, 12'hFFC};
     foreach (unmapped[index]) begin
       apb_transfer(1'b0, unmapped[index], '0);
       if (!apb_done || !apb_error || apb_read_data !== 0)
@@ -1480,6 +1526,7 @@
     wait_drained(2);
     expect_register(ADDR_TILES, 2);
     read_register(ADDR_CLIPPED, data);
+    read_register(ADDR_LAST_CLIPPED, data);
 
     // A framing error in every cycle of a STATUS clear keeps FRAME_ERROR set
     phase = "registers, set and clear in one cycle";
@@ -1533,6 +1580,7 @@
     expect_register(ADDR_PIXELS, 0);
     expect_register(ADDR_TILES, 0);
     read_register(ADDR_CLIPPED, data);
+    expect_register(ADDR_LAST_CLIPPED, 0);
 
     // A core clock slower than the APB clock keeps the acknowledge of one access high into the
     // setup phase of the next, so each read must still return its own register.
@@ -1581,6 +1629,7 @@
       end
       read_register(ADDR_STATUS, data);
       read_register(ADDR_CLIPPED, data);
+      read_register(ADDR_LAST_CLIPPED, data);
       if (bev_mode == READY_LOW) begin
         wait_cycles($urandom_range(300));
         set_ready(READY_RANDOM, $urandom_range(20, 100));
@@ -1850,6 +1899,297 @@
       fail($sformatf("only %0d pinned reads of CLIPPED would show a sampling edge one early or one late", clip_sharp_reads));
   endtask
 
+  // Reads of LAST_CLIPPED pinned to S4 while a tile drains. A read sampled at S returns the
+  // tile's whole count once its last beat came at edge S-2 or earlier, and the count before it
+  // until then. After the drain the register must hold the model's count.
+  task automatic held_through_drain(input int segment, input int previous_count);
+    logic [31:0] data;
+    int expected;
+    int first;
+    first = tiles_drained;
+    while (tiles_drained == first) begin
+      read_pinned(ADDR_LAST_CLIPPED, data);
+      expected = tiles_drained > first && last_tile_edge + 2 <= sample_first ? segment_extra(segment) : previous_count;
+      if (data !== 32'(expected))
+        fail($sformatf("LAST_CLIPPED reads %0d during the drain of tile %0d, expected %0d", data, segment_tile(segment), expected));
+    end
+    read_pinned(ADDR_LAST_CLIPPED, data);
+    if (data !== 32'(segment_extra(segment)))
+      fail($sformatf("LAST_CLIPPED reads %0d after the drain of tile %0d, the model counts %0d",
+                     data, segment_tile(segment), segment_extra(segment)));
+  endtask
+
+  // Writes end without apb_pslverr and change neither count
+  task automatic write_last_clipped(input logic [31:0] value, input int expected);
+    logic [31:0] data;
+    apb_transfer(1'b1, ADDR_LAST_CLIPPED, value);
+    if (!apb_done || apb_error)
+      fail($sformatf("write of 0x%08h to LAST_CLIPPED ended with done %0b, apb_pslverr %0b", value, apb_done, apb_error));
+    read_register(ADDR_LAST_CLIPPED, data);
+    if (data !== 32'(expected))
+      fail($sformatf("LAST_CLIPPED reads %0d after a write of 0x%08h, expected %0d", data, value, expected));
+  endtask
+
+  // Software's read sequence: TILES, LAST_CLIPPED, STATUS and TILES again, and when DRAINING
+  // reads 0, LAST_CLIPPED and TILES once more. Each count it gives is held to the model's.
+  bit sequence_running;
+  bit sequence_count_seen [0:MARKER_HISTORY-1];
+  int sequence_counts [2];
+
+  function automatic int tile_count(input int tiles);
+    int tile;
+    if (tiles == 0)
+      return 0;
+    tile = marker_tile_of[(markers_before_reset + tiles) % MARKER_HISTORY];
+    return tile < 0 ? NONE : expected_clipped(tile, TILE_BEATS);
+  endfunction
+
+  task automatic read_sequence();
+    logic [31:0] tiles;
+    logic [31:0] count;
+    logic [31:0] status;
+    logic [31:0] tiles_again;
+    int number;
+    while (sequence_running) begin
+      read_register(ADDR_TILES, tiles);
+      read_register(ADDR_LAST_CLIPPED, count);
+      read_register(ADDR_STATUS, status);
+      read_register(ADDR_TILES, tiles_again);
+      if (tiles_again != tiles)
+        continue;
+      number = int'(tiles) - 1;
+      if ((status & STATUS_DRAINING) == 0) begin
+        read_register(ADDR_LAST_CLIPPED, count);
+        read_register(ADDR_TILES, tiles_again);
+        if (tiles_again != tiles)
+          continue;
+        number = int'(tiles);
+      end
+      if (number < 0)
+        continue;
+      if (tile_count(number) != NONE && count !== 32'(tile_count(number)))
+        fail($sformatf("the read sequence gives the tile that made TILES %0d the count %0d, the model counts %0d",
+                       number, count, tile_count(number)));
+      sequence_count_seen[number % MARKER_HISTORY] = 1'b1;
+      sequence_counts[(status & STATUS_DRAINING) == 0]++;
+    end
+  endtask
+
+  task automatic test_last_clipped();
+    logic [31:0] data;
+    logic [11:0] address;
+    int chain [7];
+    int offsets [6];
+    int previous_count;
+    int tile_a;
+    int tile_b;
+    int target;
+    int late;
+    int edge_reads [2];
+    int first_number;
+    int last_number;
+
+    // ID, address map and reset value
+    phase = "last_clipped, ID and addresses";
+    apb_transfer(1'b0, ADDR_ID, '0);
+    if (!apb_done || apb_error || apb_read_data !== ID_VALUE)
+      fail($sformatf("ID reads 0x%08h with apb_pslverr %0b, expected 0x%08h", apb_read_data, apb_error, ID_VALUE));
+    for (int index = 0; index < 4; index++) begin
+      address = ADDR_LAST_CLIPPED | 12'(index);
+      apb_transfer(1'b0, address, '0);
+      if (!apb_done || apb_error)
+        fail($sformatf("read of LAST_CLIPPED at 0x%03h ended with done %0b, apb_pslverr %0b", address, apb_done, apb_error));
+      else if (apb_read_data !== 0)
+        fail($sformatf("LAST_CLIPPED reads %0d after the core reset, expected 0", apb_read_data));
+    end
+    apb_transfer(1'b0, 12'h01C, '0);
+    if (!apb_done || !apb_error || apb_read_data !== 0)
+      fail($sformatf("read of 0x01C ended with done %0b, apb_pslverr %0b, data 0x%08h", apb_done, apb_error, apb_read_data));
+    apb_transfer(1'b1, 12'h01C, 32'hFFFF_FFFF);
+    if (!apb_done || !apb_error)
+      fail("write of 0x01C ended without apb_pslverr");
+
+    // The first tile after the core reset, all 8,192 bytes at full scale
+    phase = "last_clipped, first tile";
+    write_register(ADDR_SHIFT, segment_shift(0));
+    send_segment(0);
+    set_ready(READY_RANDOM, 60);
+    close_now(segment_tile(0));
+    held_through_drain(0, 0);
+
+    phase = "last_clipped, writes";
+    write_last_clipped(32'hFFFF_FFFF, segment_extra(0));
+    write_last_clipped(32'h0, segment_extra(0));
+    write_last_clipped(32'h0000_1234, segment_extra(0));
+    expect_register(ADDR_CLIPPED, segment_extra(0));
+    expect_register(ADDR_SHIFT, segment_shift(0));
+
+    // Design review V1's case. Marker B waits while the last beat of tile A is held, and the
+    // beat is released at an edge counted from S4 of a LAST_CLIPPED read, so B is accepted at
+    // L+1. Neighbouring tiles differ in count, so the read shows the edge at which the
+    // register changes. During B's drain LAST_CLIPPED holds A's count and CLIPPED counts B.
+    phase = "last_clipped, marker waiting at the last beat";
+    chain = '{5, 7, 6, 8, 10, 11, 9};
+    offsets = '{-2, -1, -2, -1, 0, -2};
+    edge_reads = '{0, 0};
+    previous_count = segment_extra(0);
+    set_ready(READY_HIGH);
+    write_register(ADDR_SHIFT, segment_shift(chain[0]));
+    bev_stop_beat = TILE_BEATS - 1;
+    send_segment(chain[0]);
+    close_now(segment_tile(chain[0]));
+    foreach (offsets[step]) begin
+      tile_a = chain[step];
+      tile_b = chain[step + 1];
+      repeat (2) begin
+        read_pinned(ADDR_LAST_CLIPPED, data);
+        if (data !== 32'(previous_count))
+          fail($sformatf("LAST_CLIPPED reads %0d during the drain of tile %0d, expected %0d", data, segment_tile(tile_a), previous_count));
+      end
+      read_pinned(ADDR_CLIPPED, data);
+
+      send_segment(tile_b);
+      @(negedge clk);
+      target = markers_accepted + 1;
+      marker_tile = segment_tile(tile_b);
+      marker_pending = 1'b1;
+      while (!(current_tile != NONE && current_beat == TILE_BEATS - 1 && bev_tvalid))
+        @(negedge clk);
+      wait_cycles(2);
+      bev_release_offset = offsets[step];
+      bev_release_armed = 1'b1;
+      read_pinned(ADDR_LAST_CLIPPED, data);
+      wait_marker(target);
+      if (marker_accept_edge != last_tile_edge + 1)
+        fail($sformatf("marker of tile B accepted %0d edges after the last beat of tile A, expected 1",
+                       marker_accept_edge - last_tile_edge));
+      if (!sample_pinned)
+        fail("the LAST_CLIPPED read at the last beat of tile A was not pinned to S4");
+      late = sample_first - last_tile_edge;
+      if (late == 1 || late == 2)
+        edge_reads[late - 1]++;
+      if (data !== 32'(late >= 2 ? segment_extra(tile_a) : previous_count))
+        fail($sformatf("LAST_CLIPPED reads %0d at S - L = %0d, expected %0d (tile A's whole count %0d, the count before it %0d)",
+                       data, late, late >= 2 ? segment_extra(tile_a) : previous_count, segment_extra(tile_a), previous_count));
+      $display("- last beat of tile A at S4 - %0d, LAST_CLIPPED %0d, tile A %0d, before %0d",
+               sample_first - last_tile_edge, data, segment_extra(tile_a), previous_count);
+      previous_count = segment_extra(tile_a);
+      @(negedge clk);
+      bev_stop_beat = TILE_BEATS - 1;
+    end
+    repeat (2) begin
+      read_pinned(ADDR_LAST_CLIPPED, data);
+      if (data !== 32'(previous_count))
+        fail($sformatf("LAST_CLIPPED reads %0d during the drain of tile %0d, expected %0d", data, segment_tile(chain[6]), previous_count));
+    end
+    @(negedge clk);
+    bev_stop_beat = NONE;
+    held_through_drain(chain[6], previous_count);
+    if (edge_reads[0] == 0 || edge_reads[1] == 0)
+      fail($sformatf("%0d pinned reads of LAST_CLIPPED at S - L = 1 and %0d at S - L = 2, at least one of each needed",
+                     edge_reads[0], edge_reads[1]));
+
+    // The APB reset leaves the register alone, after a drain and during one
+    phase = "last_clipped, APB reset";
+    previous_count = segment_extra(chain[6]);
+    assert_apb_reset();
+    release_apb_reset();
+    while (apb_pin_low || apb_edges_between(apb_release_time, $realtime) < 6)
+      @(posedge apb_pclk);
+    read_register(ADDR_LAST_CLIPPED, data);
+    if (data !== 32'(previous_count))
+      fail($sformatf("LAST_CLIPPED reads %0d after the APB reset, expected %0d", data, previous_count));
+
+    phase = "last_clipped, APB reset during a drain";
+    write_register(ADDR_SHIFT, segment_shift(2));
+    send_segment(2);
+    set_ready(READY_RANDOM, 40);
+    close_now(segment_tile(2));
+    while (current_tile == NONE || current_beat < 100)
+      @(negedge clk);
+    assert_apb_reset();
+    release_apb_reset();
+    while (apb_pin_low || apb_edges_between(apb_release_time, $realtime) < 6)
+      @(posedge apb_pclk);
+    if (current_tile == NONE)
+      fail("the drain ended before the APB reset did, lengthen the drain");
+    read_register(ADDR_LAST_CLIPPED, data);
+    if (data !== 32'(previous_count))
+      fail($sformatf("LAST_CLIPPED reads %0d after the APB reset, expected %0d", data, previous_count));
+    write_last_clipped(32'h0000_3FFF, previous_count);
+    held_through_drain(2, previous_count);
+
+    // The core reset clears the register, which stays 0 until the first tile has drained
+    phase = "last_clipped, core reset in mid-drain";
+    write_register(ADDR_SHIFT, segment_shift(1));
+    send_segment(1);
+    set_ready(READY_RANDOM, 60);
+    close_now(segment_tile(1));
+    while (current_tile == NONE || current_beat < 200)
+      @(negedge clk);
+    read_register(ADDR_LAST_CLIPPED, data);
+    if (data !== 32'(segment_extra(2)))
+      fail($sformatf("LAST_CLIPPED reads %0d during the drain of tile %0d, expected %0d", data, segment_tile(1), segment_extra(2)));
+    assert_core_reset();
+    expect_pix_rise = 1'b1;
+    expect_tile_rise = 1'b1;
+    release_core_reset();
+    while (core_pin_low || cycle < core_release_edge + 4 || apb_edges_between(core_leave_time, $realtime) < 5)
+      @(negedge clk);
+    read_register(ADDR_LAST_CLIPPED, data);
+    if (apb_end_cycle >= core_release_edge + 256)
+      fail("the read meant for the clearing sweep ended after it");
+    if (data !== 0)
+      fail($sformatf("LAST_CLIPPED reads %0d during the clearing sweep after the core reset, expected 0", data));
+    if (tiles_cut != 1)
+      fail("the drain ended before the core reset");
+    wait_apb_core_ready();
+    read_register(ADDR_LAST_CLIPPED, data);
+    if (data !== 0)
+      fail($sformatf("LAST_CLIPPED reads %0d after the core reset, expected 0", data));
+
+    phase = "last_clipped, first tile after the core reset";
+    write_register(ADDR_SHIFT, segment_shift(3));
+    send_segment(3);
+    set_ready(READY_HIGH);
+    close_now(segment_tile(3));
+    held_through_drain(3, 0);
+
+    // Markers back to back while software repeats its read sequence, which must give the count
+    // of every tile
+    phase = "last_clipped, read sequence with markers back to back";
+    write_register(ADDR_SHIFT, 0);
+    set_ready(READY_RANDOM, 50);
+    foreach (sequence_count_seen[index])
+      sequence_count_seen[index] = 1'b0;
+    sequence_counts = '{0, 0};
+    first_number = markers_accepted - markers_before_reset + 1;
+    sequence_running = 1'b1;
+    fork
+      read_sequence();
+      begin
+        foreach (chain[index]) begin
+          send_segment(chain[index]);
+          @(negedge clk);
+          target = markers_accepted + 1;
+          marker_tile = segment_tile(chain[index]);
+          marker_pending = 1'b1;
+          wait_marker(target);
+        end
+        last_number = markers_accepted - markers_before_reset;
+        wait_drained(tiles_drained + expected_tiles.size() + (current_tile == NONE ? 0 : 1));
+        for (int count = 0; count < 2000 && !sequence_count_seen[last_number % MARKER_HISTORY]; count++)
+          @(negedge clk);
+        sequence_running = 1'b0;
+      end
+    join
+    $display("- read sequences gave %0d counts with DRAINING 1 and %0d with DRAINING 0, for TILES %0d to %0d",
+             sequence_counts[0], sequence_counts[1], first_number, last_number);
+    for (int number = first_number; number <= last_number; number++)
+      if (!sequence_count_seen[number % MARKER_HISTORY])
+        fail($sformatf("no complete read sequence gave the count of the tile that made TILES %0d", number));
+  endtask
+
   // PIXELS to its limit of 0x1FFFF and TILES through its wrap. This run takes about 36 million
   // cycles and is not one of the listed bench runs.
   task automatic test_counters();
@@ -2038,6 +2378,16 @@
     clip_reads = 0;
     clip_pinned_reads = 0;
     clip_sharp_reads = 0;
+    held_count = 0;
+    held_pending = 1'b0;
+    held_next = 0;
+    foreach (held_history[index])
+      held_history[index] = 0;
+    held_reads = 0;
+    held_pinned_reads = 0;
+    foreach (marker_tile_of[index])
+      marker_tile_of[index] = NONE;
+    markers_before_reset = 0;
     reset_seen_time = 0.0;
     ready_rise_time = -1.0;
     last_ready_time = -1.0;
@@ -2083,9 +2433,11 @@
     foreach (pix_fire_edge[index])
       pix_fire_edge[index] = NONE;
 
-    // The tiles run takes the three tile cases in turn
+    // The tiles run takes the three tile cases in turn, and the last_clipped run the clipping case
     if (test_name == "tiles")
       case_names = {"selection", "geometry", "inflight"};
+    else if (test_name == "last_clipped")
+      case_names.push_back("clipping");
     else
       case_names.push_back(test_name);
     load_case(case_names[0]);
@@ -2119,15 +2471,18 @@
       "random": test_random();
       "counters": test_counters();
       "clipping": test_clipping();
+      "last_clipped": test_last_clipped();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
 
     wait_cycles(40);
     if (current_tile != NONE || expected_tiles.size() != 0)
       fail("a closed tile did not finish draining");
-    phase = $sformatf("%s, CLIPPED at the end", test_name);
+    phase = $sformatf("%s, CLIPPED and LAST_CLIPPED at the end", test_name);
     read_register(ADDR_CLIPPED, clipped_sample);
+    read_register(ADDR_LAST_CLIPPED, clipped_sample);
     $display("- %0d reads of CLIPPED, %0d of them pinned to S4 and %0d sharp", clip_reads, clip_pinned_reads, clip_sharp_reads);
+    $display("- %0d reads of LAST_CLIPPED, %0d of them pinned to S4", held_reads, held_pinned_reads);
     $display("%s: %0d tiles drained, %0d cut by reset, %0d markers, %0d records, %0d cycles",
              test_name, tiles_drained, tiles_cut, markers_accepted, records_done, cycle);
     if (fail_count == 0)
