--- a/model/lse_model.py
+++ b/model/lse_model.py
@@ -19,6 +19,12 @@
 PIX_BEAT_BITS = 256
 BEV_BEAT_BITS = 128
 
+BLOCK_ID = 0x4C5345
+VERSION = 2
+ID_VALUE = BLOCK_ID << 8 | VERSION
+FULL_SCALE = (0x7F, 0x80)
+CLIPPED_LIMIT = CELLS * CHANNELS
+
 
 # Exponential table
 
@@ -168,6 +174,22 @@
     return unpack_bytes(data, 16)
 
 
+# Clipped bytes
+
+def full_scale_bytes(data):
+    """Bytes of one east beat that read -128 or 127."""
+    return sum((data >> (8 * index)) & 0xFF in FULL_SCALE for index in range(BEV_BEAT_BITS // 8))
+
+
+def clipped_count(beats, taken=None):
+    """CLIPPED after the first taken (data, last) beats of a tile, or all of them, are taken."""
+    if taken is None:
+        taken = len(beats)
+    count = sum(full_scale_bytes(data) for data, _ in beats[:taken])
+    assert count <= CLIPPED_LIMIT
+    return count
+
+
 # Record
 
 def record_updates(beats):
@@ -185,7 +207,8 @@
     """The block seen at its ports, with transfers in acceptance order.
 
     A drain is complete at the marker, so a tile cut by a core reset in the
-    middle of its drain shows as a prefix of the beats given here.
+    middle of its drain shows as a prefix of the beats given here, and
+    clipped holds what CLIPPED reads once the tile has drained.
     """
 
     def __init__(self):
@@ -194,6 +217,7 @@
 
     def core_reset(self):
         self.shift = 0
+        self.clipped = 0
         self.overflow = False
         self.frame_error = False
         self.pixels = 0
@@ -288,6 +312,7 @@
             beats.append((pack_bytes(bytes_out[:16]), False))
             beats.append((pack_bytes(bytes_out[16:]), last))
         self.tiles.append(beats)
+        self.clipped = clipped_count(beats)
         self._sums = {}
         self._tile_records = 0
         self.pixels = 0
--- a/model/test_lse_model.py
+++ b/model/test_lse_model.py
@@ -11,9 +11,9 @@
 
 import gen_tables
 import lse_model
-from lse_model import (Block, EXP_TABLE, cell_of, drain_byte, pack_record, record_updates,
-                       reciprocal, select_top8, softmax_terms, softmax_weights, unpack_bev_beat,
-                       unpack_record)
+from lse_model import (Block, EXP_TABLE, cell_of, clipped_count, drain_byte, full_scale_bytes,
+                       pack_bytes, pack_record, record_updates, reciprocal, select_top8,
+                       softmax_terms, softmax_weights, unpack_bev_beat, unpack_record)
 
 QUIET = -100
 CENTRE = 8 * 256
@@ -31,6 +31,16 @@
     return unpack_bev_beat(tile[2 * cell][0]) + unpack_bev_beat(tile[2 * cell + 1][0])
 
 
+def half_row_record(features, row, half=0):
+    """Eight equal logits, so each of the eight cells of the half row gets weight 32."""
+    logits = [100] * 8 + [-128] * 120
+    return pack_record(logits, features, 8 * 256 * half + 128, 256 * row + 128, 256, 0)
+
+
+# Feature f leaves 32f in the accumulator, so these cross the limits at SHIFT 0, 1, 4 and 5
+EDGE_FEATURES = [127, -128, 126, -127, 64, -64, 63, -63, 8, -8, 7, -7, 4, -4, 3, -3] * 2
+
+
 # Exponential table and reciprocal
 
 def test_exp_table_values():
@@ -499,6 +509,80 @@
     assert all(data == 0 for data, _ in tile)
 
 
+# ID and clipped bytes
+
+def test_id_reads_version_2():
+    assert lse_model.ID_VALUE == 0x4C534502
+    assert lse_model.ID_VALUE >> 8 == 0x4C5345
+    assert lse_model.ID_VALUE & 0xFF == 2
+
+
+def test_full_scale_bytes_of_one_beat():
+    assert full_scale_bytes(pack_bytes([127, -128, 126, -127, 0, -1, 1, 127] + [5] * 8)) == 3
+    assert full_scale_bytes(pack_bytes([127] * 16)) == 16
+    assert full_scale_bytes(pack_bytes([-128] * 16)) == 16
+    assert full_scale_bytes(0) == 0
+
+
+def test_clipped_counts_the_limited_byte():
+    # 253 / 2 rounds to 126 and 255 / 2 to 128, which limits to 127
+    values = [drain_byte(v, 1) for v in (253, 255, -253, -255, 254, -256, 252, -254)]
+    assert values == [126, 127, -126, -128, 127, -128, 126, -127]
+    assert full_scale_bytes(pack_bytes(values + [0] * 8)) == 4
+
+
+def test_clipped_interface_example():
+    # Every cell holds 200 in channel 3 and small values elsewhere, SHIFT 0
+    tile = []
+    for cell in range(256):
+        values = [drain_byte(200 if channel == 3 else channel % 5 - 2, 0) for channel in range(32)]
+        tile.append((pack_bytes(values[:16]), False))
+        tile.append((pack_bytes(values[16:]), cell == 255))
+    assert clipped_count(tile) == 256
+    assert clipped_count(tile, 1) == 1
+    assert clipped_count(tile, 2) == 1
+
+
+def test_clipped_by_shift():
+    record = half_row_record(EDGE_FEATURES, row=0)
+    for shift, per_cell in ((0, 28), (1, 20), (4, 12), (5, 4), (6, 0)):
+        block = Block()
+        block.set_shift(shift)
+        block.record(record)
+        tile = block.marker()
+        assert block.clipped == 8 * per_cell == clipped_count(tile)
+        assert clipped_count(tile, 0) == 0
+        assert clipped_count(tile, 1) == per_cell // 2
+        assert clipped_count(tile, 16) == 8 * per_cell
+
+
+def test_clipped_whole_tile_at_full_scale():
+    rng = random.Random(5)
+    block = Block()
+    for row in range(16):
+        for half in range(2):
+            features = [rng.choice((-1, 1)) * rng.randint(4, 127) for _ in range(32)]
+            block.record(half_row_record(features, row, half))
+    block.marker()
+    assert block.clipped == 8192
+    assert block.clipped < 1 << 14
+
+
+def test_clipped_cleared_by_marker_and_core_reset():
+    block = Block()
+    assert block.clipped == 0
+    block.record(half_row_record(EDGE_FEATURES, row=5))
+    block.marker()
+    assert block.clipped == 224
+    block.marker()
+    assert block.clipped == 0
+    block.record(half_row_record(EDGE_FEATURES, row=5), count=2)
+    block.marker()
+    assert block.clipped == 256
+    block.core_reset()
+    assert block.clipped == 0
+
+
 # Speed and command line
 
 def test_tile_of_300_records_is_fast():
--- a/tb/lse_tb.sv
+++ b/tb/lse_tb.sv
@@ -14,12 +14,16 @@
   // A record has left the front end this many cycles after its last beat, unless it waits for a drain
   localparam int FRONT_EMPTY_CYCLES = 200;
 
+  // CLIPPED as it stood after each of the last core edges, for checking reads
+  localparam int CLIP_HISTORY = 1024;
+
   localparam logic [11:0] ADDR_ID = 12'h000;
   localparam logic [11:0] ADDR_SHIFT = 12'h004;
   localparam logic [11:0] ADDR_STATUS = 12'h008;
   localparam logic [11:0] ADDR_PIXELS = 12'h00C;
   localparam logic [11:0] ADDR_TILES = 12'h010;
-  localparam logic [31:0] ID_VALUE = 32'h4C53_4501;
+  localparam logic [11:0] ADDR_CLIPPED = 12'h014;
+  localparam logic [31:0] ID_VALUE = 32'h4C53_4502;
   localparam logic [31:0] STATUS_OVERFLOW = 32'h1;
   localparam logic [31:0] STATUS_FRAME_ERROR = 32'h2;
   localparam logic [31:0] STATUS_DRAINING = 32'h4;
@@ -36,6 +40,8 @@
 
   // Plusargs and clocks
   string test_name;
+  string case_name;
+  string case_names [$];
   int seed;
   real period_ns;
   realtime watchdog_ns;
@@ -138,6 +144,14 @@
     return count;
   endfunction
 
+  function automatic int full_scale_bytes(logic [127:0] data);
+    int count;
+    count = 0;
+    for (int index = 0; index < 16; index++)
+      count += int'(data[8 * index +: 8] == 8'h7F || data[8 * index +: 8] == 8'h80);
+    return count;
+  endfunction
+
   // Result
   int fail_count;
   string phase;
@@ -195,6 +209,20 @@
   logic [127:0] bev_held_data;
   logic bev_held_last;
   bit bev_gap_check;
+  int bev_stop_beat;
+  bit bev_release_armed;
+  int bev_release_offset;
+  int apb_access_cycle;
+
+  int clip_count;
+  int clip_history [0:CLIP_HISTORY-1];
+  realtime edge_time [0:CLIP_HISTORY-1];
+  int clip_reads;
+  int clip_pinned_reads;
+  logic [31:0] clipped_sample;
+  int clip_sharp_reads;
+  int clip_edges [$];
+  realtime reset_seen_time;
 
   int expected_tiles [$];
   int current_tile;
@@ -261,6 +289,7 @@
     bit present_marker;
 
     cycle++;
+    edge_time[cycle % CLIP_HISTORY] = $realtime;
     pix_fire = pix_tvalid && pix_tready;
     marker_fire = tile_end_valid && tile_end_ready;
     bev_fire = bev_tvalid && bev_tready;
@@ -268,6 +297,7 @@
 
     // Core reset pin
     if (!rst_n) begin
+      reset_seen_time = $realtime;
       if (!core_pin_low) begin
         core_pin_low = 1'b1;
         core_fall_edge = cycle;
@@ -379,6 +409,13 @@
       pix_remaining_at_cut = pix_stop - pix_next;
     end
 
+    // Full-scale bytes taken in the current tile, as the count stands after this edge
+    if (judging && bev_fire)
+      clip_count += full_scale_bytes(bev_tdata);
+    if (marker_fire || core_fall_edge != NONE && cycle == core_fall_edge + 3)
+      clip_count = 0;
+    clip_history[cycle % CLIP_HISTORY] = clip_count;
+
     // Drive the pixel stream
     if (pix_next >= pix_stop && pix_loops > 0) begin
       pix_next = pix_loop_first;
@@ -417,6 +454,17 @@
       READY_LOW: bev_tready <= 1'b0;
       default: bev_tready <= $urandom_range(99) < bev_percent;
     endcase
+
+    // Hold the east stream before a chosen beat, or release it at an edge counted from the
+    // setup phase of the register read in progress
+    if (bev_stop_beat != NONE && (current_tile == NONE ? 0 : current_beat) == bev_stop_beat) begin
+      if (bev_release_armed && apb_access_cycle != NONE && cycle + 1 == apb_access_cycle + 4 + bev_release_offset) begin
+        bev_stop_beat = NONE;
+        bev_release_armed = 1'b0;
+      end else begin
+        bev_tready <= 1'b0;
+      end
+    end
   end
 
   // APB-side state
@@ -433,6 +481,7 @@
     apb_cycle++;
     last_apb_rise = $realtime;
     if (!apb_presetn) begin
+      reset_seen_time = $realtime;
       if (!apb_pin_low) begin
         apb_pin_low = 1'b1;
         apb_fall_edge = apb_cycle;
@@ -451,6 +500,17 @@
       fail("apb_pready high while the APB side is in reset");
   end
 
+  // Edge P of the last access, and the sampling window of the last core access in core edges
+  realtime ready_rise_time;
+  realtime last_ready_time;
+  real last_ready_period;
+  int sample_first;
+  int sample_last;
+  bit sample_pinned;
+
+  always @(posedge apb_pready)
+    ready_rise_time = $realtime;
+
   // APB master
   bit apb_busy;
   bit apb_started;
@@ -473,6 +533,7 @@
     apb_error = 1'b0;
     apb_waits = 0;
     apb_read_data = '0;
+    apb_access_cycle = NONE;
     low_edges = 0;
     @(posedge apb_pclk);
     apb_psel <= 1'b1;
@@ -487,6 +548,7 @@
       low_edges++;
     apb_penable <= 1'b1;
     apb_access_time = $realtime;
+    apb_access_cycle = cycle;
     forever begin
       @(posedge apb_pclk);
       if (!apb_presetn)
@@ -509,9 +571,80 @@
     apb_penable <= 1'b0;
     apb_pwrite <= 1'b0;
     apb_end_cycle = cycle;
+    if (apb_done && !apb_error && core_register(address))
+      find_sampling_window(address);
+    if (apb_done && !apb_error && !write && address[11:2] == ADDR_CLIPPED[11:2])
+      check_clipped_read(apb_read_data);
+    if (apb_done && address[11:2] != ADDR_ID[11:2]) begin
+      last_ready_time = ready_rise_time;
+      last_ready_period = period_ns;
+    end
     apb_busy = 1'b0;
   endtask
 
+  // Sampling edge of a core register access
+  // The core samples an access at core edge S, no earlier than the fourth edge after A, the APB
+  // edge that ends the setup phase, and before APB edge P-2, where P is the edge at which
+  // apb_pready rises. When A comes at least 3 + ceil(5 Tclk / Tapb) APB edges after the P of the
+  // access before it, with no reset between, S is the fourth edge after A, or the fifth if the
+  // first synchronizer stage misses the request. A simulation without delays never misses, so
+  // the bench pins S to the fourth edge there.
+  function automatic bit core_register(input logic [11:0] address);
+    return address[11:2] >= ADDR_SHIFT[11:2] && address[11:2] <= ADDR_CLIPPED[11:2];
+  endfunction
+
+  // Earliest A at which an access is pinned, from the slower core clock of the two accesses
+  function automatic realtime pinned_from();
+    real slowest;
+    slowest = period_ns > last_ready_period ? period_ns : last_ready_period;
+    return last_ready_time + (3.0 + $ceil(5.0 * slowest / APB_PERIOD)) * APB_PERIOD;
+  endfunction
+
+  task automatic find_sampling_window(input logic [11:0] address);
+    realtime closing;
+    sample_first = apb_access_cycle + 4;
+    sample_last = sample_first - 1;
+    sample_pinned = last_ready_time > reset_seen_time && apb_access_time > pinned_from() - 0.5 * APB_PERIOD;
+    if (cycle - apb_access_cycle > CLIP_HISTORY - 8) begin
+      fail($sformatf("access to 0x%03h ended too long after its setup phase to be checked", address));
+      return;
+    end
+    closing = ready_rise_time - 2.0 * APB_PERIOD;
+    sample_last = cycle;
+    while (sample_last >= sample_first && edge_time[sample_last % CLIP_HISTORY] >= closing)
+      sample_last--;
+    if (sample_last < sample_first)
+      fail($sformatf("access to 0x%03h set up at %0.3f ns: apb_pready rose at %0.3f ns, which leaves no sampling edge from the fourth core edge after the setup phase to APB edge P-2",
+                     address, apb_access_time, ready_rise_time));
+    else if (sample_pinned)
+      sample_last = sample_first;
+  endtask
+
+  // A CLIPPED read returns the count as it stood after edge S-1. A pinned read is sharp when a
+  // sampling edge one earlier or one later would have returned another value.
+  task automatic check_clipped_read(input logic [31:0] data);
+    int value;
+    clip_reads++;
+    clip_edges.delete();
+    if (sample_last < sample_first)
+      return;
+    for (int edge_s = sample_first; edge_s <= sample_last; edge_s++)
+      if (data === 32'(clip_history[(edge_s - 1) % CLIP_HISTORY]))
+        clip_edges.push_back(edge_s);
+    value = clip_history[(sample_first - 1) % CLIP_HISTORY];
+    if (clip_edges.size() == 0 && sample_pinned)
+      fail($sformatf("CLIPPED reads %0d, expected %0d at the pinned sampling edge S4 (core edge %0d)",
+                     data, value, sample_first));
+    else if (clip_edges.size() == 0)
+      fail($sformatf("CLIPPED reads %0d, which no sampling edge of the window gives (core edges %0d to %0d, %0d to %0d)",
+                     data, sample_first, sample_last, value, clip_history[(sample_last - 1) % CLIP_HISTORY]));
+    if (sample_pinned) begin
+      clip_pinned_reads++;
+      if (clip_history[(sample_first - 2) % CLIP_HISTORY] != value && clip_history[sample_first % CLIP_HISTORY] != value)
+        clip_sharp_reads++;
+    end
+  endtask
+
   task automatic write_register(input logic [11:0] address, input logic [31:0] data);
     apb_transfer(1'b1, address, data);
     if (!apb_done || apb_error)
@@ -525,6 +658,13 @@
     data = apb_read_data;
   endtask
 
+  // The next access is set up two APB edges after the last one seen, so wait until that pins it
+  task automatic read_pinned(input logic [11:0] address, output logic [31:0] data);
+    while (last_apb_rise + 2.0 * APB_PERIOD < pinned_from() - 0.5 * APB_PERIOD)
+      @(posedge apb_pclk);
+    read_register(address, data);
+  endtask
+
   task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask = '1);
     logic [31:0] data;
     read_register(address, data);
@@ -605,6 +745,16 @@
       @(posedge apb_pclk);
   endtask
 
+  task automatic reset_both();
+    assert_core_reset();
+    assert_apb_reset();
+    fork
+      release_core_reset();
+      release_apb_reset();
+    join
+    wait_apb_core_ready();
+  endtask
+
   // Stream helpers
   task automatic stream_to(input int stop);
     @(negedge clk);
@@ -667,19 +817,25 @@
   endtask
 
   // Segments first to last as tiles, each marker one cycle after its last beat and the
-  // next tile's records right behind it
+  // next tile's records right behind it. CLIPPED is read in the drain of each tile while the
+  // bus would be idle, so the reads move no marker.
   task automatic run_tiles(input int first, input int last);
     int target;
     write_register(ADDR_SHIFT, segment_shift(first));
     stream_to(segment_end(first));
     for (int segment = first; segment <= last; segment++) begin
-      phase = $sformatf("%s, tile of segment %0d", test_name, segment);
+      phase = $sformatf("%s, tile of segment %0d", case_name, segment);
       target = markers_accepted + 1;
       close_after(segment);
       wait_marker(target);
       if (segment < last) begin
         stream_to(segment_end(segment + 1));
         write_register(ADDR_SHIFT, segment_shift(segment + 1));
+        fork
+          read_register(ADDR_CLIPPED, clipped_sample);
+        join_none
+      end else begin
+        read_register(ADDR_CLIPPED, clipped_sample);
       end
     end
   endtask
@@ -716,6 +872,7 @@
     close_now(segment_tile(0));
     stream_to(segment_end(1));
     write_register(ADDR_SHIFT, segment_shift(1));
+    read_register(ADDR_CLIPPED, clipped_sample);
     wait_drained(1);
     $display("FIGURE drain_latency_cycles %0d", latency_cycles);
     if (latency_cycles > 9 || latency_cycles < 1)
@@ -727,11 +884,21 @@
     wait_drained(2);
   endtask
 
+  // Every case after the first starts after both resets, as it would in a run of its own
   task automatic test_tiles();
+    int first;
     pix_gap_percent = 0;
     bev_gap_check = 1'b1;
-    run_tiles(0, segment_count() - 1);
-    wait_drained(segment_count());
+    foreach (case_names[index]) begin
+      if (index > 0) begin
+        phase = $sformatf("%s, resets before %s", test_name, case_names[index]);
+        reset_both();
+        load_case(case_names[index]);
+      end
+      first = tiles_drained;
+      run_tiles(0, segment_count() - 1);
+      wait_drained(first + segment_count());
+    end
   endtask
 
   task automatic test_tile_edges();
@@ -792,6 +959,7 @@
     if (pix_next > c_first + 4)
       fail($sformatf("%0d beats of tile C accepted while the marker of tile B waits", pix_next - c_first));
     expect_register(ADDR_STATUS, STATUS_DRAINING | STATUS_READY, STATUS_DRAINING | STATUS_READY);
+    read_register(ADDR_CLIPPED, clipped_sample);
     phase = "tile_edges, releasing tile A";
     set_ready(READY_RANDOM, 60);
     wait_marker(4);
@@ -828,6 +996,7 @@
     write_register(ADDR_SHIFT, segment_shift(1));
     expect_register(ADDR_SHIFT, segment_shift(1));
     expect_register(ADDR_STATUS, STATUS_DRAINING | STATUS_READY);
+    read_register(ADDR_CLIPPED, clipped_sample);
     stream_to(segment_end(1));
     wait_cycles(300);
     if (tiles_drained != 0 || current_tile != NONE && current_beat != 0)
@@ -874,6 +1043,7 @@
     wait_apb_core_ready();
     expect_register(ADDR_STATUS, STATUS_READY);
     expect_register(ADDR_SHIFT, 0);
+    read_register(ADDR_CLIPPED, clipped_sample);
     write_register(ADDR_SHIFT, segment_shift(2));
     stream_to(segment_end(2));
     wait_sent(segment_end(2));
@@ -1023,6 +1193,7 @@
     if (markers_accepted != 2 || marker_accept_edge < core_release_edge + 257 || marker_accept_edge > core_release_edge + 265)
       fail($sformatf("waiting marker accepted at edge R+%0d, expected R+257 to R+265", marker_accept_edge - core_release_edge));
     expect_register(ADDR_TILES, 1);
+    read_register(ADDR_CLIPPED, clipped_sample);
     expect_pix_rise = 1'b1;
     wait_drained(1);
 
@@ -1141,6 +1312,7 @@
       write_register(ADDR_SHIFT, 32'(offset + 1));
       expect_register(ADDR_SHIFT, 32'(offset + 1));
       expect_register(ADDR_STATUS, STATUS_READY, ~STATUS_DRAINING);
+      read_register(ADDR_CLIPPED, clipped_sample);
       shift = 32'(offset + 1);
     end
     if (tiles_drained != 0)
@@ -1194,6 +1366,7 @@
     wait_core_ready();
     expect_register(ADDR_STATUS, STATUS_READY);
     expect_register(ADDR_TILES, 0);
+    expect_register(ADDR_CLIPPED, 0);
   endtask
 
   task automatic test_both_resets();
@@ -1255,6 +1428,7 @@
     expect_register(ADDR_STATUS, STATUS_READY);
     expect_register(ADDR_PIXELS, 0);
     expect_register(ADDR_TILES, 0);
+    expect_register(ADDR_CLIPPED, 0);
 
     phase = "registers, SHIFT";
     write_register(ADDR_SHIFT, 32'hFFFF_FFFF);
@@ -1267,7 +1441,7 @@
     expect_register(ADDR_SHIFT, 32'h16);
 
     phase = "registers, unmapped addresses";
-    unmapped = '{12'h014, 12'h018, 12'h01C, 12'h020, 12'h040, 12'h104, 12'h108, 12'h200, 12'h404, 12'h808, 12'hFFC};
+    unmapped = '{12'h024, 12'h018, 12'h01C, 12'h020, 12'h040, 12'h104, 12'h108, 12'h200, 12'h404, 12'h808, 12'hFFC};
     foreach (unmapped[index]) begin
       apb_transfer(1'b0, unmapped[index], '0);
       if (!apb_done || !apb_error || apb_read_data !== 0)
@@ -1305,6 +1479,7 @@
     close_now(segment_tile(1));
     wait_drained(2);
     expect_register(ADDR_TILES, 2);
+    read_register(ADDR_CLIPPED, data);
 
     // A framing error in every cycle of a STATUS clear keeps FRAME_ERROR set
     phase = "registers, set and clear in one cycle";
@@ -1357,6 +1532,7 @@
     expect_register(ADDR_STATUS, STATUS_READY);
     expect_register(ADDR_PIXELS, 0);
     expect_register(ADDR_TILES, 0);
+    read_register(ADDR_CLIPPED, data);
 
     // A core clock slower than the APB clock keeps the acknowledge of one access high into the
     // setup phase of the next, so each read must still return its own register.
@@ -1370,6 +1546,7 @@
       expect_register(ADDR_TILES, 0);
       expect_register(ADDR_STATUS, STATUS_READY);
       expect_register(ADDR_PIXELS, 0);
+      read_register(ADDR_CLIPPED, data);
     end
     period_ns = nominal_period;
     wait_cycles(4);
@@ -1403,6 +1580,7 @@
         write_register(ADDR_SHIFT, segment_shift(segment + 1));
       end
       read_register(ADDR_STATUS, data);
+      read_register(ADDR_CLIPPED, data);
       if (bev_mode == READY_LOW) begin
         wait_cycles($urandom_range(300));
         set_ready(READY_RANDOM, $urandom_range(20, 100));
@@ -1412,6 +1590,266 @@
     wait_drained(count);
   endtask
 
+  // Records of one segment, sent from its first beat while the pixel stream is idle
+  task automatic send_segment(input int segment);
+    @(negedge clk);
+    pix_next = segment_first(segment);
+    pix_stop = segment_end(segment);
+    while (pix_next < pix_stop)
+      @(negedge clk);
+  endtask
+
+  function automatic int expected_clipped(input int tile, input int beats);
+    int count;
+    count = 0;
+    for (int beat = 0; beat < beats; beat++)
+      count += full_scale_bytes(bev_memory[tile * TILE_BEATS + beat][127:0]);
+    return count;
+  endfunction
+
+  // DRAINING falls at the edge at which the last beat is taken, so a read sampled at edge S shows
+  // it low exactly when that edge came before S
+  task automatic read_draining(output bit draining);
+    logic [31:0] status;
+    bit tile_done;
+    read_pinned(ADDR_STATUS, status);
+    draining = status[2];
+    tile_done = current_tile == NONE && expected_tiles.size() == 0;
+    if (sample_last < sample_first)
+      return;
+    if (!draining && (!tile_done || last_tile_edge >= sample_last))
+      fail("STATUS.DRAINING reads 0 before the last beat of the tile was taken");
+    if (draining && tile_done && last_tile_edge < sample_first)
+      fail($sformatf("STATUS.DRAINING reads 1 with the last beat taken at core edge %0d, the read sampled from edge %0d",
+                     last_tile_edge, sample_first));
+  endtask
+
+  // CLIPPED is read twice and STATUS once in turn while the tile drains, each read pinned to S4.
+  // With hold_last, CLIPPED is read back to back until the last beat waits, which is then released
+  // at edge S4 + offset of a STATUS read. Once STATUS shows DRAINING low, CLIPPED must hold the
+  // model's count for the whole tile.
+  task automatic clipped_through_drain(input int segment, input bit hold_last = 1'b0, input int offset = 0);
+    logic [31:0] data;
+    bit draining;
+    draining = 1'b1;
+    if (hold_last) begin
+      @(negedge clk);
+      bev_stop_beat = TILE_BEATS - 1;
+      while (!(current_tile != NONE && current_beat == TILE_BEATS - 1 && bev_tvalid))
+        read_register(ADDR_CLIPPED, data);
+      set_ready(READY_HIGH);
+      read_draining(draining);
+      bev_release_offset = offset;
+      bev_release_armed = 1'b1;
+      read_draining(draining);
+    end
+    while (draining) begin
+      repeat (2)
+        read_pinned(ADDR_CLIPPED, data);
+      read_draining(draining);
+    end
+    read_pinned(ADDR_CLIPPED, data);
+    if (data !== 32'(segment_extra(segment)))
+      fail($sformatf("CLIPPED reads %0d after the drain, the model counts %0d", data, segment_extra(segment)));
+  endtask
+
+  // Beats with bytes at full scale are held for 100 cycles, and CLIPPED is read while they wait
+  task automatic hold_full_scale_beats(input int segment, input int first_beat);
+    logic [31:0] data;
+    int tile;
+    int beat;
+    int expected;
+    tile = segment_tile(segment);
+    beat = first_beat;
+    for (int held = 0; held < 2; held++) begin
+      while (beat < TILE_BEATS - 1 && full_scale_bytes(bev_memory[tile * TILE_BEATS + beat][127:0]) == 0)
+        beat++;
+      if (beat >= TILE_BEATS - 1) begin
+        fail("no beat with bytes at full scale left to hold");
+        break;
+      end
+      @(negedge clk);
+      bev_stop_beat = beat;
+      while (!(current_tile == tile && current_beat == beat && bev_tvalid))
+        @(negedge clk);
+      wait_cycles(4);
+      expected = expected_clipped(tile, beat);
+      repeat (2) begin
+        read_register(ADDR_CLIPPED, data);
+        if (data !== 32'(expected))
+          fail($sformatf("CLIPPED reads %0d while beat %0d waits, the model counts %0d before it", data, beat, expected));
+      end
+      wait_cycles(100);
+      @(negedge clk);
+      bev_stop_beat = NONE;
+      beat += 150;
+    end
+  endtask
+
+  task automatic test_clipping();
+    logic [31:0] data;
+    int segment;
+    int target;
+    int first_meeting;
+    int last_edge;
+    int outcome;
+    int outcome_seen [3];
+    int tiles_at_reset;
+    string outcome_name [3];
+
+    phase = "clipping, ID";
+    expect_register(ADDR_ID, ID_VALUE);
+    phase = "clipping, reset value";
+    expect_register(ADDR_CLIPPED, 0);
+
+    // The same records at rising SHIFT, from every byte at full scale to none. Beats of the
+    // tile at SHIFT 4 are held, its last one until two edges before a STATUS read samples.
+    for (segment = 0; segment < 5; segment++) begin
+      phase = $sformatf("clipping, SHIFT %0d", segment_shift(segment));
+      write_register(ADDR_SHIFT, segment_shift(segment));
+      send_segment(segment);
+      set_ready(segment_shift(segment) == 4 ? READY_RANDOM : READY_HIGH, 40);
+      close_now(segment_tile(segment));
+      if (segment_shift(segment) == 4) begin
+        hold_full_scale_beats(segment, 64);
+        clipped_through_drain(segment, 1'b1, -2);
+      end else begin
+        clipped_through_drain(segment);
+      end
+    end
+
+    // Each marker waits for the last beat of the tile before it. The last beat is released at an
+    // edge counted from the setup phase of a CLIPPED read, so the read samples before the last
+    // beat, between it and the marker, or after the marker.
+    phase = "clipping, marker after the last beat";
+    outcome_name = '{"the new tile", "the whole tile", "the tile without its last beat"};
+    outcome_seen = '{0, 0, 0};
+    first_meeting = 5;
+    set_ready(READY_HIGH);
+    write_register(ADDR_SHIFT, segment_shift(first_meeting));
+    bev_stop_beat = TILE_BEATS - 1;
+    send_segment(first_meeting);
+    close_now(segment_tile(first_meeting));
+    for (int step = 0; step < 6; step++) begin
+      segment = first_meeting + step + 1;
+      send_segment(segment);
+      @(negedge clk);
+      target = markers_accepted + 1;
+      marker_tile = segment_tile(segment);
+      marker_pending = 1'b1;
+      while (!(current_tile != NONE && current_beat == TILE_BEATS - 1 && bev_tvalid))
+        @(negedge clk);
+      wait_cycles(2);
+      bev_release_offset = step - 2;
+      bev_release_armed = 1'b1;
+      read_pinned(ADDR_CLIPPED, data);
+      wait_marker(target);
+      last_edge = last_tile_edge;
+      if (marker_accept_edge != last_edge + 1)
+        fail($sformatf("marker accepted %0d edges after the last beat, expected 1", marker_accept_edge - last_edge));
+
+      // An outcome counts when every sampling edge that fits the value gives the same one
+      outcome = NONE;
+      foreach (clip_edges[index]) begin
+        int this_outcome;
+        this_outcome = marker_accept_edge < clip_edges[index] ? 0 : last_edge < clip_edges[index] ? 1 : 2;
+        outcome = outcome == NONE || outcome == this_outcome ? this_outcome : UNCHECKED;
+      end
+      if (outcome >= 0)
+        outcome_seen[outcome]++;
+      $display("- last beat %0d and marker %0d core edges after S4, CLIPPED %0d: %s", last_edge - apb_access_cycle - 4,
+               marker_accept_edge - apb_access_cycle - 4, data, outcome >= 0 ? outcome_name[outcome] : "either");
+      @(negedge clk);
+      bev_stop_beat = TILE_BEATS - 1;
+    end
+    @(negedge clk);
+    bev_stop_beat = NONE;
+    clipped_through_drain(first_meeting + 6);
+    foreach (outcome_seen[index])
+      if (outcome_seen[index] == 0)
+        fail($sformatf("no CLIPPED read returned %s at a marker", outcome_name[index]));
+
+    // A core reset in the middle of a drain, then a tile that counts from zero
+    phase = "clipping, core reset in mid-drain";
+    segment = 12;
+    write_register(ADDR_SHIFT, segment_shift(segment));
+    send_segment(segment);
+    set_ready(READY_RANDOM, 60);
+    close_now(segment_tile(segment));
+    while (current_tile == NONE || current_beat < 200)
+      @(negedge clk);
+    read_register(ADDR_CLIPPED, data);
+    assert_core_reset();
+    expect_pix_rise = 1'b1;
+    expect_tile_rise = 1'b1;
+    release_core_reset();
+    wait_apb_core_ready();
+    if (tiles_cut != 1)
+      fail("the drain ended before the core reset");
+    expect_register(ADDR_CLIPPED, 0);
+    wait_core_ready();
+    expect_register(ADDR_CLIPPED, 0);
+    tiles_at_reset = markers_accepted;
+
+    phase = "clipping, tile after the core reset";
+    segment = 13;
+    write_register(ADDR_SHIFT, segment_shift(segment));
+    send_segment(segment);
+    set_ready(READY_HIGH);
+    close_now(segment_tile(segment));
+    clipped_through_drain(segment);
+
+    // The APB reset leaves the count alone, after a drain and during one
+    phase = "clipping, APB reset";
+    assert_apb_reset();
+    release_apb_reset();
+    while (apb_pin_low || apb_edges_between(apb_release_time, $realtime) < 6)
+      @(posedge apb_pclk);
+    expect_register(ADDR_CLIPPED, segment_extra(segment));
+
+    phase = "clipping, APB reset during a drain";
+    segment = 14;
+    write_register(ADDR_SHIFT, segment_shift(segment));
+    send_segment(segment);
+    set_ready(READY_RANDOM, 50);
+    close_now(segment_tile(segment));
+    while (current_tile == NONE || current_beat < 100)
+      @(negedge clk);
+    read_register(ADDR_CLIPPED, data);
+    assert_apb_reset();
+    release_apb_reset();
+    while (apb_pin_low || apb_edges_between(apb_release_time, $realtime) < 6)
+      @(posedge apb_pclk);
+    if (current_tile == NONE)
+      fail("the drain ended before the APB reset did, lengthen the drain");
+    write_register(ADDR_CLIPPED, 32'hFFFF_FFFF);
+    clipped_through_drain(segment, 1'b1, 1);
+
+    // Writes to read-only registers end normally and change nothing
+    phase = "clipping, writes to read-only registers";
+    write_register(ADDR_CLIPPED, 32'h0);
+    write_register(ADDR_ID, 32'h0);
+    write_register(ADDR_PIXELS, 32'h1_FFFF);
+    write_register(ADDR_TILES, 32'hFFFF);
+    expect_register(ADDR_CLIPPED, segment_extra(segment));
+    expect_register(ADDR_ID, ID_VALUE);
+    expect_register(ADDR_SHIFT, segment_shift(segment));
+    expect_register(ADDR_STATUS, STATUS_READY);
+    expect_register(ADDR_PIXELS, 0);
+    expect_register(ADDR_TILES, markers_accepted - tiles_at_reset);
+
+    phase = "clipping, random records";
+    segment = 15;
+    write_register(ADDR_SHIFT, segment_shift(segment));
+    send_segment(segment);
+    set_ready(READY_RANDOM, 70);
+    close_now(segment_tile(segment));
+    clipped_through_drain(segment, 1'b1, -1);
+
+    if (clip_sharp_reads < 12)
+      fail($sformatf("only %0d pinned reads of CLIPPED would show a sampling edge one early or one late", clip_sharp_reads));
+  endtask
+
   // PIXELS to its limit of 0x1FFFF and TILES through its wrap. This run takes about 36 million
   // cycles and is not one of the listed bench runs.
   task automatic test_counters();
@@ -1511,11 +1949,29 @@
     end
   end
 
-  // Main sequence
-  initial begin
+  // Stimulus and expected beats of one case, loaded while the pixel stream is idle
+  task automatic load_case(input string name);
     string pix_file;
     string bev_file;
+    case_name = name;
+    foreach (pix_memory[index])
+      pix_memory[index] = '0;
+    foreach (bev_memory[index])
+      bev_memory[index] = '0;
+    pix_file = $sformatf("tests/cases/%s_pix.hex", name);
+    bev_file = $sformatf("tests/cases/%s_bev.hex", name);
+    $readmemh(pix_file, pix_memory);
+    $readmemh(bev_file, bev_memory);
+    if (pix_memory[0] == 0 && name != "random") begin
+      $display("BENCH FAIL no stimulus in %s for +test=%s", pix_file, test_name);
+      $finish;
+    end
+    pix_next = SEGMENT_ROWS;
+    pix_stop = SEGMENT_ROWS;
+  endtask
 
+  // Main sequence
+  initial begin
     rst_n = 1'b0;
     apb_presetn = 1'b0;
     pix_tdata = '0;
@@ -1570,6 +2026,25 @@
     bev_held_data = '0;
     bev_held_last = 1'b0;
     bev_gap_check = 1'b0;
+    bev_stop_beat = NONE;
+    bev_release_armed = 1'b0;
+    bev_release_offset = 0;
+    apb_access_cycle = NONE;
+    clip_count = 0;
+    foreach (clip_history[index])
+      clip_history[index] = 0;
+    foreach (edge_time[index])
+      edge_time[index] = 0.0;
+    clip_reads = 0;
+    clip_pinned_reads = 0;
+    clip_sharp_reads = 0;
+    reset_seen_time = 0.0;
+    ready_rise_time = -1.0;
+    last_ready_time = -1.0;
+    last_ready_period = 0.0;
+    sample_first = 0;
+    sample_last = NONE;
+    sample_pinned = 1'b0;
     current_tile = NONE;
     current_beat = 0;
     tiles_drained = 0;
@@ -1605,20 +2080,15 @@
       seed = 1;
     void'($urandom(seed));
 
-    foreach (pix_memory[index])
-      pix_memory[index] = '0;
-    foreach (bev_memory[index])
-      bev_memory[index] = '0;
     foreach (pix_fire_edge[index])
       pix_fire_edge[index] = NONE;
-    pix_file = $sformatf("tests/cases/%s_pix.hex", test_name);
-    bev_file = $sformatf("tests/cases/%s_bev.hex", test_name);
-    $readmemh(pix_file, pix_memory);
-    $readmemh(bev_file, bev_memory);
-    if (pix_memory[0] == 0 && test_name != "random") begin
-      $display("BENCH FAIL no stimulus in %s for +test=%s", pix_file, test_name);
-      $finish;
-    end
+
+    // The tiles run takes the three tile cases in turn
+    if (test_name == "tiles")
+      case_names = {"selection", "geometry", "inflight"};
+    else
+      case_names.push_back(test_name);
+    load_case(case_names[0]);
     $display("test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);
 
     // Both resets from the random start state, each at its minimum length
@@ -1638,7 +2108,7 @@
 
     case (test_name)
       "workload": test_workload();
-      "selection", "geometry", "inflight": test_tiles();
+      "tiles", "selection", "geometry", "inflight": test_tiles();
       "tile_edges": test_tile_edges();
       "backpressure": test_backpressure();
       "framing": test_framing();
@@ -1648,12 +2118,16 @@
       "registers": test_registers();
       "random": test_random();
       "counters": test_counters();
+      "clipping": test_clipping();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
 
     wait_cycles(40);
     if (current_tile != NONE || expected_tiles.size() != 0)
       fail("a closed tile did not finish draining");
+    phase = $sformatf("%s, CLIPPED at the end", test_name);
+    read_register(ADDR_CLIPPED, clipped_sample);
+    $display("- %0d reads of CLIPPED, %0d of them pinned to S4 and %0d sharp", clip_reads, clip_pinned_reads, clip_sharp_reads);
     $display("%s: %0d tiles drained, %0d cut by reset, %0d markers, %0d records, %0d cycles",
              test_name, tiles_drained, tiles_cut, markers_accepted, records_done, cycle);
     if (fail_count == 0)
--- a/tests/cases/make_cases.py
+++ b/tests/cases/make_cases.py
@@ -1,5 +1,9 @@
 #!/usr/bin/env python3
-"""Writes the testbench's stimulus and expected east beats for every bench run."""
+"""Writes the testbench's stimulus and expected east beats for every bench run.
+
+The clipping run belongs to release 1.1 and needs that release's model. The files
+of the other runs come out byte for byte as release 1.0 wrote them.
+"""
 
 import argparse
 import pathlib
@@ -9,14 +13,15 @@
 ROOT = pathlib.Path(__file__).resolve().parents[2]
 sys.path.insert(0, str(ROOT / 'model'))
 
-from lse_model import (EXP_TABLE, WEIGHT_LIMIT, Block, pack_record, reciprocal,  # noqa: E402
-                       round_half_even_shift)
+from lse_model import (EXP_TABLE, WEIGHT_LIMIT, Block, full_scale_bytes, pack_record,  # noqa: E402
+                       reciprocal, round_half_even_shift)
 
 HEADER = '// Generated by tests/cases/make_cases.py\n'
 
 # Layout shared with tb/lse_tb.sv
 SEGMENT_ROWS = 64
 TILE_BEATS = 512
+BENCH_TILES = 16
 NO_TILE = 0xFF
 UNCHECKED_TILE = 0xFE
 
@@ -60,8 +65,18 @@
         self.shifts.append(shift)
         return len(self.tiles) - 1
 
+    def repeat(self, segment, shift):
+        """The records of an earlier segment once more, as a tile of their own."""
+        first, count, _, kept, _, _ = self.segments[segment]
+        for data, last in self.beats[first:first + count]:
+            self.block.beat(data, last)
+        tile = self.close_tile(shift)
+        self.segments.append((first, count, shift, kept, tile, self.block.clipped))
+        return len(self.segments) - 1
+
     def write(self, folder):
         assert len(self.segments) <= SEGMENT_ROWS
+        assert len(self.tiles) <= BENCH_TILES
         pix = [HEADER]
         for first, count, shift, kept, tile, aux in self.segments:
             row = (first + SEGMENT_ROWS) | count << 24 | shift << 48 | kept << 56 | tile << 80 | aux << 96
@@ -521,6 +536,65 @@
     return case
 
 
+# Weight 32 and a feature of magnitude 4 or more limit at SHIFT 0. The listed values sit on
+# the limits at SHIFT 1, 4 and 5.
+EDGE_FEATURES = (127, -128, 126, -127, 64, -64, 63, -63, 8, -8, 7, -7, 4, -4)
+
+
+def full_scale_features(rng):
+    return [rng.choice(EDGE_FEATURES) if rng.random() < 0.5 else rng.choice((-1, 1)) * rng.randint(4, 127)
+            for _ in range(32)]
+
+
+def clipped_tile(case, first, kept, shift):
+    """A segment whose extra value is the tile's CLIPPED once it has drained."""
+    tile = case.close_tile(shift)
+    return case.segment(first, kept, shift, tile, aux=case.block.clipped)
+
+
+def make_clipping(rng):
+    """Segments 0 to 4 rise in SHIFT, 5 to 11 meet a marker, 12 is cut by the core reset, 13
+    follows it, 14 drains through an APB reset and 15 holds random records."""
+    case = Case('clipping')
+
+    # Eight equal logits give weight 32 in each of a record's eight cells, and 32 records fill
+    # the tile, so every byte is at full scale at SHIFT 0 and fewer are at each higher SHIFT.
+    # The testbench holds beats of the tile at SHIFT 4.
+    first = case.begin()
+    for place in range(SPREAD_RECORDS):
+        case.add_record(spread_record([100] * 8, full_scale_features(rng), place))
+    full = clipped_tile(case, first, SPREAD_RECORDS, 0)
+    assert case.block.clipped == 8192
+    counts = [8192]
+    for shift in (1, 4, 5, 6):
+        counts.append(case.segments[case.repeat(full, shift)][5])
+    assert counts[-1] == 0 and counts == sorted(set(counts), reverse=True), counts
+
+    # Small tiles whose last beat has bytes at full scale, so that the count before and after
+    # the last beat and the next tile's zero all differ
+    for _ in range(7):
+        first = case.begin()
+        for place in (0, SPREAD_RECORDS - 1):
+            case.add_record(spread_record([100] * 8, [rng.randint(-128, 127) for _ in range(32)], place))
+        clipped_tile(case, first, 2, 0)
+        assert full_scale_bytes(case.tiles[-1][-1][0]) > 0
+
+    # A tile cut by the core reset, the tile after it, a tile through an APB reset
+    case.repeat(full, 0)
+    case.block.core_reset()
+    case.repeat(full, 1)
+    case.repeat(full, 4)
+
+    # Random records, with sums of several updates rounding onto the limits
+    first = case.begin()
+    for _ in range(24):
+        case.add_record(random_record(rng))
+    shift = max(0, fitting_shift(case.block) - 2)
+    clipped_tile(case, first, 24, shift)
+    assert case.block.clipped > 0
+    return case
+
+
 def make_counters(rng):
     case = Case('counters')
 
@@ -570,6 +644,7 @@
     'registers': make_registers,
     'random': make_random,
     'counters': make_counters,
+    'clipping': make_clipping,
 }
 
 
