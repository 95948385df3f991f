// Self-checking top-level testbench of lse
`timescale 1ns/1ps

module lse_tb;

  localparam int SEGMENT_ROWS = 64;
  localparam int PIX_DEPTH = 4096;
  localparam int TILE_BEATS = 512;
  localparam int BEV_DEPTH = 16 * TILE_BEATS;
  localparam int NONE = -1;
  localparam int UNCHECKED = -2;
  localparam int FAIL_LIMIT = 24;

  // A record has left the front end this many cycles after its last beat, unless it waits for a drain
  localparam int FRONT_EMPTY_CYCLES = 200;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_SHIFT = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_PIXELS = 12'h00C;
  localparam logic [11:0] ADDR_TILES = 12'h010;
  localparam logic [31:0] ID_VALUE = 32'h4C53_4501;
  localparam logic [31:0] STATUS_OVERFLOW = 32'h1;
  localparam logic [31:0] STATUS_FRAME_ERROR = 32'h2;
  localparam logic [31:0] STATUS_DRAINING = 32'h4;
  localparam logic [31:0] STATUS_READY = 32'h8;

  // East ready policies
  localparam int READY_HIGH = 0;
  localparam int READY_LOW = 1;
  localparam int READY_RANDOM = 2;

  // The APB clock's phase is an odd number of picoseconds, so its edges never meet a core edge
  localparam realtime APB_PERIOD = 10.0;
  localparam realtime APB_PHASE = 3.217;

  // Plusargs and clocks
  string test_name;
  int seed;
  real period_ns;
  realtime watchdog_ns;

  logic clk;
  logic apb_pclk;
  logic rst_n;
  logic apb_presetn;

  // Ports
  logic [255:0] pix_tdata;
  logic pix_tvalid;
  logic pix_tlast;
  logic pix_tready;
  logic tile_end_valid;
  logic tile_end_ready;
  logic [127:0] bev_tdata;
  logic bev_tvalid;
  logic bev_tlast;
  logic bev_tready;
  logic [11:0] apb_paddr;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic scan_en;
  logic [8:0] scan_in;
  logic [8:0] scan_out;

  lse dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .apb_pclk       (apb_pclk),
    .apb_presetn    (apb_presetn),
    .pix_tdata      (pix_tdata),
    .pix_tvalid     (pix_tvalid),
    .pix_tlast      (pix_tlast),
    .pix_tready     (pix_tready),
    .tile_end_valid (tile_end_valid),
    .tile_end_ready (tile_end_ready),
    .bev_tdata      (bev_tdata),
    .bev_tvalid     (bev_tvalid),
    .bev_tlast      (bev_tlast),
    .bev_tready     (bev_tready),
    .apb_paddr      (apb_paddr),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Cases
  // Pixel rows 0 to 63 describe segments: first beat 23:0, beats 47:24, SHIFT 55:48,
  // kept records 79:56, expected tile 87:80, extra value 127:96. Beats follow from row 64.
  logic [256:0] pix_memory [0:PIX_DEPTH-1];
  logic [128:0] bev_memory [0:BEV_DEPTH-1];

  function automatic int segment_first(int segment);
    return int'(pix_memory[segment][23:0]);
  endfunction

  function automatic int segment_beats(int segment);
    return int'(pix_memory[segment][47:24]);
  endfunction

  function automatic int segment_end(int segment);
    return segment_first(segment) + segment_beats(segment);
  endfunction

  function automatic logic [31:0] segment_shift(int segment);
    return 32'(pix_memory[segment][55:48]);
  endfunction

  function automatic int segment_kept(int segment);
    return int'(pix_memory[segment][79:56]);
  endfunction

  function automatic int segment_tile(int segment);
    return pix_memory[segment][87:80] == 8'hFE ? UNCHECKED : int'(pix_memory[segment][87:80]);
  endfunction

  function automatic int segment_extra(int segment);
    return int'(pix_memory[segment][127:96]);
  endfunction

  function automatic int segment_count();
    int count;
    count = 0;
    while (count < SEGMENT_ROWS && pix_memory[count] != 0)
      count++;
    return count;
  endfunction

  // Result
  int fail_count;
  string phase;

  task automatic fail(input string message);
    fail_count++;
    $display("BENCH FAIL %0.3f ns, cycle %0d, %s: %s", $realtime, cycle, phase, message);
    if (fail_count >= FAIL_LIMIT) begin
      $display("BENCH FAIL stopping after %0d failures", fail_count);
      $finish;
    end
  endtask

  // Core-side state, written at rising clk edges and read by the tests at falling ones
  int cycle;
  bit judging;

  bit core_pin_low;
  int core_fall_edge;
  int core_release_edge;
  int core_low_edges;
  realtime core_leave_time;
  realtime core_effect_time;
  bit expect_pix_rise;
  bit expect_tile_rise;
  int pix_rise_edge;
  int tile_rise_edge;
  int pix_remaining_at_cut;

  int pix_next;
  int pix_stop;
  int pix_loop_first;
  int pix_loops;
  int pix_presented;
  int pix_gap_percent;
  int pix_fire_edge [0:PIX_DEPTH-1];
  int records_done;
  int pix_idle_edges;
  int front_clear_edge;
  bit front_waits_drain;

  int marker_tile;
  bit marker_pending;
  int marker_with_beat;
  int marker_after_beat;
  bit marker_waiting;
  int marker_seen_edge;
  int marker_accept_edge;
  int markers_accepted;
  bit drain_open;

  int bev_mode;
  int bev_percent;
  bit bev_hold;
  logic [127:0] bev_held_data;
  logic bev_held_last;
  bit bev_gap_check;

  int expected_tiles [$];
  int current_tile;
  int current_beat;
  int tiles_drained;
  int tiles_cut;
  int cut_beats;
  int last_tile_edge;
  int mismatches;

  bit latency_armed;
  int latency_marker_edge;
  int latency_cycles;

  function automatic bit core_blocked();
    return core_fall_edge != NONE && cycle >= core_fall_edge + 4 && (core_pin_low || cycle <= core_release_edge + 256);
  endfunction

  // Every record before the one arriving has left the front end
  function automatic bit front_free();
    return !core_pin_low && core_release_edge != NONE && cycle >= core_release_edge + 265 &&
           !front_waits_drain && cycle >= front_clear_edge;
  endfunction

  task automatic take_beat();
    logic [128:0] expected;
    if (current_tile == NONE) begin
      if (expected_tiles.size() == 0) begin
        fail("east beat taken with no tile closed");
        return;
      end
      current_tile = expected_tiles.pop_front();
      current_beat = 0;
    end
    if (current_tile != UNCHECKED) begin
      expected = bev_memory[current_tile * TILE_BEATS + current_beat];
      if ({bev_tlast, bev_tdata} !== expected) begin
        mismatches++;
        if (mismatches <= 8)
          fail($sformatf("tile %0d beat %0d (cell %0d, channels %0d to %0d): expected last %0b data %032h, got last %0b data %032h",
                         current_tile, current_beat, current_beat / 2, 16 * (current_beat % 2), 16 * (current_beat % 2) + 15,
                         expected[128], expected[127:0], bev_tlast, bev_tdata));
      end
    end else if (bev_tlast !== (current_beat == TILE_BEATS - 1)) begin
      fail($sformatf("bev_tlast %0b on beat %0d of an unchecked tile", bev_tlast, current_beat));
    end
    current_beat++;
    if (current_beat == TILE_BEATS) begin
      tiles_drained++;
      current_tile = NONE;
      last_tile_edge = cycle;
      drain_open = 1'b0;
      if (front_waits_drain) begin
        front_waits_drain = 1'b0;
        front_clear_edge = cycle + FRONT_EMPTY_CYCLES;
      end
    end
  endtask

  always @(posedge clk) begin
    bit pix_fire;
    bit marker_fire;
    bit bev_fire;
    bit present_marker;

    cycle++;
    pix_fire = pix_tvalid && pix_tready;
    marker_fire = tile_end_valid && tile_end_ready;
    bev_fire = bev_tvalid && bev_tready;
    present_marker = 1'b0;

    // Core reset pin
    if (!rst_n) begin
      if (!core_pin_low) begin
        core_pin_low = 1'b1;
        core_fall_edge = cycle;
        core_release_edge = NONE;
        pix_rise_edge = NONE;
        tile_rise_edge = NONE;
      end
      core_low_edges++;
    end else if (core_pin_low) begin
      core_pin_low = 1'b0;
      core_release_edge = cycle;
    end
    if (core_fall_edge != NONE && cycle == core_fall_edge + 4)
      judging = 1'b1;
    if (!core_pin_low && core_release_edge != NONE && cycle == core_release_edge + 3)
      core_leave_time = $realtime;

    // Port rules
    if (judging) begin
      if (core_blocked()) begin
        if (pix_tready)
          fail("pix_tready high while the core is in reset or clearing its memories");
        if (tile_end_ready)
          fail("tile_end_ready high while the core is in reset or clearing its memories");
        if (bev_tvalid)
          fail("bev_tvalid high while the core is in reset or clearing its memories");
      end else begin
        if (bev_hold && (!bev_tvalid || bev_tdata !== bev_held_data || bev_tlast !== bev_held_last))
          fail("bev_tvalid, bev_tdata or bev_tlast changed before the beat was taken");
        if (bev_tvalid && current_tile == NONE && expected_tiles.size() == 0)
          fail("bev_tvalid high with no tile closed");
        if (bev_gap_check && bev_tready && !bev_tvalid && current_tile != NONE && current_beat > 0)
          fail($sformatf("gap in the east stream before beat %0d with bev_tready high", current_beat));
        if (marker_waiting && cycle > marker_seen_edge && pix_tready)
          fail("pix_tready high after tile_end_valid was seen and before the marker was accepted");
        if (drain_open && tile_end_ready)
          fail("tile_end_ready high while a tile drains");

        // Only a reset, a waiting marker or a full front end may hold pix_tready low
        if (front_free() && !(marker_waiting && cycle > marker_seen_edge) && !pix_tready)
          fail("pix_tready low with no earlier record in the front end and no marker waiting");
      end

      // Rise after the clearing sweep
      if (core_release_edge != NONE && !core_pin_low) begin
        if (pix_tready && pix_rise_edge == NONE)
          pix_rise_edge = cycle;
        if (tile_end_ready && tile_rise_edge == NONE)
          tile_rise_edge = cycle;
        if (cycle == core_release_edge + 265) begin
          if (expect_pix_rise && pix_rise_edge == NONE)
            fail("pix_tready still low at edge R+264 after the core reset");
          if (expect_tile_rise && tile_rise_edge == NONE)
            fail("tile_end_ready still low at edge R+264 after the core reset");
        end
      end

      if (latency_armed && latency_marker_edge != NONE && latency_cycles == NONE && bev_tvalid)
        latency_cycles = cycle - latency_marker_edge;
    end

    // East beats
    if (judging && bev_fire)
      take_beat();
    bev_hold = bev_tvalid && !bev_tready;
    bev_held_data = bev_tdata;
    bev_held_last = bev_tlast;

    // Markers
    if (marker_fire) begin
      marker_accept_edge = cycle;
      markers_accepted++;
      marker_waiting = 1'b0;
      expected_tiles.push_back(marker_tile);
      drain_open = 1'b1;
      if (latency_armed && latency_marker_edge == NONE)
        latency_marker_edge = cycle;
    end else if (tile_end_valid && !marker_waiting) begin
      marker_waiting = 1'b1;
      marker_seen_edge = cycle;
    end

    // Pixel beats
    if (pix_fire) begin
      pix_fire_edge[pix_presented] = cycle;
      pix_next = pix_presented + 1;
      if (pix_tlast) begin
        records_done++;
        front_clear_edge = cycle + FRONT_EMPTY_CYCLES;
        if (drain_open)
          front_waits_drain = 1'b1;
      end
      if (marker_after_beat == pix_presented)
        present_marker = 1'b1;
    end else if (pix_tvalid) begin
      pix_idle_edges++;
    end

    // A reset discards the open tile and the drain from the edge at which it acts
    if (core_fall_edge != NONE && cycle == core_fall_edge + 3) begin
      core_effect_time = $realtime;
      front_waits_drain = 1'b0;
      if (current_tile != NONE || expected_tiles.size() != 0)
        tiles_cut++;
      cut_beats = current_tile == NONE ? 0 : current_beat;
      current_tile = NONE;
      expected_tiles.delete();
      drain_open = 1'b0;
      pix_remaining_at_cut = pix_stop - pix_next;
    end

    // Drive the pixel stream
    if (pix_next >= pix_stop && pix_loops > 0) begin
      pix_next = pix_loop_first;
      pix_loops--;
    end
    if (!pix_tvalid || pix_fire) begin
      if (pix_next < pix_stop && $urandom_range(99) >= pix_gap_percent) begin
        pix_tvalid <= 1'b1;
        pix_tdata <= pix_memory[pix_next][255:0];
        pix_tlast <= pix_memory[pix_next][256];
        pix_presented = pix_next;
        if (marker_with_beat == pix_next)
          present_marker = 1'b1;
      end else begin
        pix_tvalid <= 1'b0;
        pix_tdata <= '0;
        pix_tlast <= 1'b0;
      end
    end

    // Drive the marker
    if (marker_fire)
      tile_end_valid <= 1'b0;
    if (marker_pending && !tile_end_valid)
      present_marker = 1'b1;
    if (present_marker) begin
      tile_end_valid <= 1'b1;
      marker_pending = 1'b0;
      marker_with_beat = NONE;
      marker_after_beat = NONE;
    end

    // Drive the east ready
    case (bev_mode)
      READY_HIGH: bev_tready <= 1'b1;
      READY_LOW: bev_tready <= 1'b0;
      default: bev_tready <= $urandom_range(99) < bev_percent;
    endcase
  end

  // APB-side state
  int apb_cycle;
  realtime last_apb_rise;
  bit apb_judging;
  bit apb_pin_low;
  int apb_fall_edge;
  int apb_release_edge;
  int apb_low_edges;
  realtime apb_release_time;

  always @(posedge apb_pclk) begin
    apb_cycle++;
    last_apb_rise = $realtime;
    if (!apb_presetn) begin
      if (!apb_pin_low) begin
        apb_pin_low = 1'b1;
        apb_fall_edge = apb_cycle;
        apb_release_edge = NONE;
      end
      apb_low_edges++;
    end else if (apb_pin_low) begin
      apb_pin_low = 1'b0;
      apb_release_edge = apb_cycle;
      apb_release_time = $realtime;
    end
    if (apb_fall_edge != NONE && apb_cycle == apb_fall_edge + 3)
      apb_judging = 1'b1;
    if (apb_judging && apb_fall_edge != NONE && apb_cycle >= apb_fall_edge + 3 &&
        (apb_pin_low || apb_cycle <= apb_release_edge + 1) && apb_pready)
      fail("apb_pready high while the APB side is in reset");
  end

  // APB master
  bit apb_busy;
  bit apb_started;
  bit apb_done;
  bit apb_error;
  int apb_waits;
  logic [31:0] apb_read_data;
  realtime apb_start_time;
  realtime apb_access_time;
  int apb_end_cycle;

  // The master abandons a transfer at the edge where the APB reset acts on the block.
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data);
    int low_edges;
    while (apb_busy)
      @(posedge apb_pclk);
    apb_busy = 1'b1;
    apb_started = 1'b0;
    apb_done = 1'b0;
    apb_error = 1'b0;
    apb_waits = 0;
    apb_read_data = '0;
    low_edges = 0;
    @(posedge apb_pclk);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= data;
    apb_started = 1'b1;
    apb_start_time = $realtime;
    @(posedge apb_pclk);
    if (!apb_presetn)
      low_edges++;
    apb_penable <= 1'b1;
    apb_access_time = $realtime;
    forever begin
      @(posedge apb_pclk);
      if (!apb_presetn)
        low_edges++;
      if (apb_pready) begin
        apb_done = 1'b1;
        apb_error = apb_pslverr;
        apb_read_data = apb_prdata;
        break;
      end
      if (low_edges >= 3)
        break;
      apb_waits++;
      if (apb_waits > 100) begin
        fail($sformatf("APB access to 0x%03h got no apb_pready in 100 cycles", address));
        break;
      end
    end
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    apb_pwrite <= 1'b0;
    apb_end_cycle = cycle;
    apb_busy = 1'b0;
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    apb_transfer(1'b1, address, data);
    if (!apb_done || apb_error)
      fail($sformatf("write of 0x%08h to 0x%03h ended with done %0b, apb_pslverr %0b", data, address, apb_done, apb_error));
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    apb_transfer(1'b0, address, '0);
    if (!apb_done || apb_error)
      fail($sformatf("read of 0x%03h ended with done %0b, apb_pslverr %0b", address, apb_done, apb_error));
    data = apb_read_data;
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask = '1);
    logic [31:0] data;
    read_register(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("register 0x%03h reads 0x%08h, expected 0x%08h under mask 0x%08h", address, data, expected, mask));
  endtask

  // Time and reset helpers
  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_apb_cycles(input int count);
    repeat (count) @(posedge apb_pclk);
  endtask

  // Reset pins change only at a falling core edge well clear of both clocks' rising edges.
  task automatic wait_clear_time();
    forever begin
      @(negedge clk);
      if ($realtime - last_apb_rise > 0.15 && last_apb_rise + APB_PERIOD - $realtime > 0.15)
        break;
    end
  endtask

  function automatic int apb_edges_between(realtime after, realtime upto);
    int count;
    count = 0;
    for (realtime edge_time = APB_PHASE; edge_time <= upto; edge_time += APB_PERIOD)
      if (edge_time > after)
        count++;
    return count;
  endfunction

  // Minimum lengths: 64 core cycles and 6 APB cycles for rst_n, 4 APB cycles and 8 core cycles
  // for apb_presetn
  realtime core_assert_time;
  realtime apb_assert_time;

  task automatic assert_core_reset();
    wait_clear_time();
    core_low_edges = 0;
    core_assert_time = $realtime;
    rst_n = 1'b0;
  endtask

  task automatic release_core_reset(input int clk_edges = 64);
    while (core_low_edges < clk_edges || $realtime - core_assert_time < 6 * APB_PERIOD)
      @(negedge clk);
    wait_clear_time();
    rst_n = 1'b1;
  endtask

  task automatic assert_apb_reset();
    wait_clear_time();
    apb_low_edges = 0;
    apb_assert_time = $realtime;
    apb_presetn = 1'b0;
  endtask

  task automatic release_apb_reset();
    while (apb_low_edges < 4 || $realtime - apb_assert_time < 4 * APB_PERIOD ||
           $realtime - apb_assert_time < 8 * period_ns)
      @(negedge clk);
    wait_clear_time();
    apb_presetn = 1'b1;
  endtask

  task automatic wait_core_ready();
    while (core_pin_low || cycle < core_release_edge + 266)
      @(negedge clk);
  endtask

  // APB accesses are sure to reach the core from the fifth APB edge after it leaves reset
  task automatic wait_apb_core_ready();
    wait_core_ready();
    while (apb_pin_low || apb_cycle < apb_release_edge + 7 || apb_edges_between(core_leave_time, $realtime) < 5)
      @(posedge apb_pclk);
  endtask

  // Stream helpers
  task automatic stream_to(input int stop);
    @(negedge clk);
    pix_stop = stop;
  endtask

  task automatic wait_sent(input int stop);
    phase = $sformatf("%s, sending beats up to %0d", test_name, stop);
    while (pix_next < stop)
      @(negedge clk);
  endtask

  // The segment's beats count times over
  task automatic repeat_segment(input int segment, input int count);
    @(negedge clk);
    pix_loop_first = segment_first(segment);
    pix_loops = count - 1;
    pix_next = segment_first(segment);
    pix_stop = segment_end(segment);
    while (pix_loops > 0 || pix_next < pix_stop)
      @(negedge clk);
  endtask

  task automatic wait_marker(input int count);
    while (markers_accepted < count)
      @(negedge clk);
  endtask

  task automatic close_now(input int tile);
    int target;
    @(negedge clk);
    target = markers_accepted + 1;
    marker_tile = tile;
    marker_pending = 1'b1;
    wait_marker(target);
  endtask

  // The marker follows the segment's last beat by one cycle, or comes at once when it has gone.
  task automatic close_after(input int segment);
    int target;
    @(negedge clk);
    target = markers_accepted + 1;
    marker_tile = segment_tile(segment);
    if (segment_beats(segment) == 0 || pix_next >= segment_end(segment))
      marker_pending = 1'b1;
    else
      marker_after_beat = segment_end(segment) - 1;
  endtask

  task automatic wait_drained(input int count);
    phase = $sformatf("%s, draining tile %0d", test_name, count - 1);
    while (tiles_drained < count)
      @(negedge clk);
  endtask

  task automatic set_ready(input int mode, input int percent = 50);
    @(negedge clk);
    bev_mode = mode;
    bev_percent = percent;
  endtask

  // Segments first to last as tiles, each marker one cycle after its last beat and the
  // next tile's records right behind it
  task automatic run_tiles(input int first, input int last);
    int target;
    write_register(ADDR_SHIFT, segment_shift(first));
    stream_to(segment_end(first));
    for (int segment = first; segment <= last; segment++) begin
      phase = $sformatf("%s, tile of segment %0d", test_name, segment);
      target = markers_accepted + 1;
      close_after(segment);
      wait_marker(target);
      if (segment < last) begin
        stream_to(segment_end(segment + 1));
        write_register(ADDR_SHIFT, segment_shift(segment + 1));
      end
    end
  endtask

  // Runs

  task automatic test_workload();
    real per_record;
    int first_record;
    int last_record;
    int first_edge;
    int last_edge;

    phase = "workload, tile 0";
    bev_gap_check = 1'b1;
    write_register(ADDR_SHIFT, segment_shift(0));
    stream_to(segment_end(0));
    wait_sent(segment_end(0));

    // Rate over the records after the front end has filled
    first_record = 16;
    last_record = segment_beats(0) / 6 - 1;
    first_edge = pix_fire_edge[segment_first(0) + 6 * first_record + 5];
    last_edge = pix_fire_edge[segment_first(0) + 6 * last_record + 5];
    per_record = real'(last_edge - first_edge) / real'(last_record - first_record);
    $display("FIGURE cycles_per_pixel %0.2f", per_record);
    if (per_record > 16.0)
      fail($sformatf("%0.2f cycles per record, more than 16", per_record));

    // Drain latency with no record in flight
    wait_cycles(400);
    phase = "workload, marker 0";
    latency_armed = 1'b1;
    close_now(segment_tile(0));
    stream_to(segment_end(1));
    write_register(ADDR_SHIFT, segment_shift(1));
    wait_drained(1);
    $display("FIGURE drain_latency_cycles %0d", latency_cycles);
    if (latency_cycles > 9 || latency_cycles < 1)
      fail($sformatf("drain latency %0d cycles, limit 9", latency_cycles));

    wait_sent(segment_end(1));
    phase = "workload, marker 1";
    close_now(segment_tile(1));
    wait_drained(2);
  endtask

  task automatic test_tiles();
    pix_gap_percent = 0;
    bev_gap_check = 1'b1;
    run_tiles(0, segment_count() - 1);
    wait_drained(segment_count());
  endtask

  task automatic test_tile_edges();
    int last_beat;
    int c_first;

    // Marker and last beat at the same edge
    phase = "tile_edges, marker with the last beat";
    write_register(ADDR_SHIFT, segment_shift(0));
    stream_to(segment_end(0) - 6);
    wait_sent(segment_end(0) - 6);
    wait_cycles(150);
    @(negedge clk);
    last_beat = segment_end(0) - 1;
    marker_tile = segment_tile(0);
    marker_with_beat = last_beat;
    pix_stop = segment_end(0);
    wait_marker(1);
    if (pix_next <= last_beat || pix_fire_edge[last_beat] != marker_accept_edge)
      fail($sformatf("marker accepted at edge %0d, last beat at edge %0d: the same-edge case was not reached",
                     marker_accept_edge, pix_next > last_beat ? pix_fire_edge[last_beat] : NONE));

    expect_register(ADDR_PIXELS, 0);

    // Marker one cycle after the last beat, with the next records behind it
    phase = "tile_edges, marker after the last beat";
    write_register(ADDR_SHIFT, segment_shift(1));
    stream_to(segment_end(2));
    close_after(1);
    wait_marker(2);
    last_beat = segment_end(1) - 1;
    if (marker_seen_edge != pix_fire_edge[last_beat] + 1 && marker_accept_edge != pix_fire_edge[last_beat] + 1)
      fail($sformatf("marker first seen at edge %0d, last beat at edge %0d", marker_seen_edge, pix_fire_edge[last_beat]));

    // Tile A drains into a stalled east port while B gathers and C starts
    phase = "tile_edges, stalled marker";
    write_register(ADDR_SHIFT, segment_shift(2));
    wait_sent(segment_end(2));
    close_after(2);
    wait_marker(3);
    set_ready(READY_LOW);
    write_register(ADDR_SHIFT, segment_shift(3));
    stream_to(segment_end(3));
    wait_sent(segment_end(3));
    c_first = segment_first(4);
    stream_to(c_first + 3);
    phase = "tile_edges, first beats of tile C while A drains";
    for (int count = 0; count < 300 && pix_next < c_first + 3; count++)
      @(negedge clk);
    if (pix_next == c_first)
      $display("note: no beat of tile C accepted before the marker of tile B");
    marker_tile = segment_tile(3);
    marker_pending = 1'b1;
    pix_stop = segment_end(4);
    wait_cycles(200);
    if (markers_accepted != 3)
      fail("marker of tile B accepted while tile A drains");
    if (pix_next > c_first + 4)
      fail($sformatf("%0d beats of tile C accepted while the marker of tile B waits", pix_next - c_first));
    expect_register(ADDR_STATUS, STATUS_DRAINING | STATUS_READY, STATUS_DRAINING | STATUS_READY);
    phase = "tile_edges, releasing tile A";
    set_ready(READY_RANDOM, 60);
    wait_marker(4);

    // Tile C, then two empty tiles with markers back to back
    phase = "tile_edges, tile C";
    write_register(ADDR_SHIFT, segment_shift(4));
    wait_sent(segment_end(4));
    close_after(4);
    wait_marker(5);
    write_register(ADDR_SHIFT, segment_shift(5));
    phase = "tile_edges, back-to-back markers";
    close_now(segment_tile(5));
    if (marker_accept_edge <= last_tile_edge || tiles_drained != 5)
      fail("second marker accepted before the last beat of the tile before it");
    close_now(segment_tile(6));
    if (marker_accept_edge <= last_tile_edge || tiles_drained != 6)
      fail("third marker accepted before the last beat of the tile before it");
    wait_drained(7);
  endtask

  task automatic test_backpressure();
    phase = "backpressure, tile 0";
    pix_gap_percent = 10;
    write_register(ADDR_SHIFT, segment_shift(0));
    stream_to(segment_end(0));
    wait_sent(segment_end(0));
    set_ready(READY_LOW);
    close_after(0);
    wait_marker(1);

    // A new SHIFT during the drain applies to the next tile
    phase = "backpressure, SHIFT during the drain";
    write_register(ADDR_SHIFT, segment_shift(1));
    expect_register(ADDR_SHIFT, segment_shift(1));
    expect_register(ADDR_STATUS, STATUS_DRAINING | STATUS_READY);
    stream_to(segment_end(1));
    wait_cycles(300);
    if (tiles_drained != 0 || current_tile != NONE && current_beat != 0)
      fail("east beat taken while bev_tready was low");
    set_ready(READY_RANDOM, 30);
    wait_sent(segment_end(1));
    close_after(1);
    wait_marker(2);
    set_ready(READY_RANDOM, 8);
    write_register(ADDR_SHIFT, segment_shift(2));
    stream_to(segment_end(2));
    wait_sent(segment_end(2));
    close_after(2);
    wait_marker(3);
    wait_drained(2);
    set_ready(READY_RANDOM, 90);
    wait_drained(3);
    expect_register(ADDR_STATUS, STATUS_READY);
  endtask

  task automatic test_framing();
    phase = "framing, short and long records";
    pix_gap_percent = 20;
    write_register(ADDR_SHIFT, segment_shift(0));
    stream_to(segment_end(0));
    wait_sent(segment_end(0));
    wait_cycles(100);
    expect_register(ADDR_PIXELS, segment_kept(0));
    expect_register(ADDR_STATUS, STATUS_FRAME_ERROR | STATUS_READY);
    write_register(ADDR_STATUS, STATUS_FRAME_ERROR);
    expect_register(ADDR_STATUS, STATUS_READY);
    close_now(segment_tile(0));
    wait_drained(1);

    // Core reset after beat 3, the source resumes at beat 3
    phase = "framing, core reset after beat 3";
    stream_to(segment_end(1));
    wait_sent(segment_end(1));
    wait_cycles(20);
    assert_core_reset();
    expect_pix_rise = 1'b1;
    expect_tile_rise = 1'b1;
    release_core_reset();
    wait_apb_core_ready();
    expect_register(ADDR_STATUS, STATUS_READY);
    expect_register(ADDR_SHIFT, 0);
    write_register(ADDR_SHIFT, segment_shift(2));
    stream_to(segment_end(2));
    wait_sent(segment_end(2));
    wait_cycles(100);
    expect_register(ADDR_PIXELS, segment_kept(2));
    expect_register(ADDR_STATUS, STATUS_FRAME_ERROR | STATUS_READY);
    close_now(segment_tile(2));
    wait_drained(2);
  endtask

  // An access in the first APB cycle after the core reset is released ends either way, and
  // a write takes effect exactly when it ends without apb_pslverr.
  task automatic access_after_core_release(input logic [31:0] value, output logic [31:0] shift);
    while (!rst_n)
      @(negedge clk);
    apb_transfer(1'b1, ADDR_SHIFT, value);
    if (!apb_done)
      fail("first write after the core reset was not answered");
    if (apb_error && apb_waits != 0)
      fail($sformatf("write after the core reset ended with apb_pslverr after %0d wait states", apb_waits));
    shift = apb_error ? 0 : value;
  endtask

  // A STATUS read that ends before the sweep can have finished shows READY low
  task automatic status_during_sweep();
    logic [31:0] status;
    read_register(ADDR_STATUS, status);
    if (apb_end_cycle < core_release_edge + 256 && status[3])
      fail($sformatf("STATUS.READY high at cycle %0d, before the clearing sweep can end", apb_end_cycle));
  endtask

  // Core reset at a given core cycle of a SHIFT write
  int cut_write_errors;
  int first_access_errors;

  task automatic core_reset_in_write(input int offset, input logic [31:0] value);
    logic [31:0] shift;
    fork
      apb_transfer(1'b1, ADDR_SHIFT, value);
      begin
        while (!apb_started)
          @(negedge clk);
        wait_cycles(offset);
        assert_core_reset();
        release_core_reset();
      end
    join
    if (!apb_done)
      fail("write cut by the core reset was not answered");
    check_late_access("write");
    cut_write_errors += apb_error;
    access_after_core_release(value ^ 32'h1F, shift);
    first_access_errors += apb_error;
    wait_apb_core_ready();
    expect_register(ADDR_SHIFT, shift);
    status_during_sweep();
    wait_core_ready();
    expect_register(ADDR_STATUS, STATUS_READY);
  endtask

  // An access whose setup phase ends after the core reset has acted cannot be completed by the
  // core, so it ends with apb_pslverr whether the APB side saw the reset before or during it.
  task automatic check_late_access(input string kind);
    if (apb_done && !apb_error && core_effect_time > apb_start_time && core_effect_time < apb_access_time)
      fail($sformatf("%s whose setup phase ended %0.3f ns after the core reset acted ended without apb_pslverr",
                     kind, apb_access_time - core_effect_time));
  endtask

  // Core reset at a given core cycle of a SHIFT read. A read that ends normally was completed
  // before the reset acted and returns the value written before it.
  int cut_read_errors;

  task automatic core_reset_in_read(input int offset, input logic [31:0] value);
    write_register(ADDR_SHIFT, value);
    fork
      apb_transfer(1'b0, ADDR_SHIFT, '0);
      begin
        while (!apb_started)
          @(negedge clk);
        wait_cycles(offset);
        assert_core_reset();
        release_core_reset();
      end
    join
    if (!apb_done)
      fail("read cut by the core reset was not answered");
    else if (!apb_error && apb_read_data !== value)
      fail($sformatf("SHIFT read cut by the core reset ended normally with 0x%08h, expected 0x%08h",
                     apb_read_data, value));
    check_late_access("read");
    cut_read_errors += apb_error;
    wait_apb_core_ready();
    expect_register(ADDR_SHIFT, 0);
    wait_core_ready();
  endtask

  task automatic test_core_reset();
    int cut_record;
    int cut_at;
    logic [31:0] shift;

    // Mid-tile, after some beats of the last record of segment 0
    phase = "core_reset, mid-tile";
    pix_gap_percent = 25;
    cut_record = segment_end(0) - 6;
    cut_at = cut_record + segment_extra(0);
    write_register(ADDR_SHIFT, 9);
    stream_to(segment_end(0));
    wait_sent(cut_at);
    assert_core_reset();
    expect_pix_rise = 1'b1;
    expect_tile_rise = 1'b1;
    release_core_reset();
    access_after_core_release(5, shift);
    wait_apb_core_ready();
    expect_register(ADDR_SHIFT, shift);
    status_during_sweep();
    wait_core_ready();
    if (pix_rise_edge != NONE && pix_rise_edge < core_release_edge + 257)
      fail("pix_tready rose before edge R+256");
    wait_sent(segment_end(0));
    expect_register(ADDR_STATUS, pix_remaining_at_cut != 0 ? STATUS_FRAME_ERROR | STATUS_READY : STATUS_READY);
    expect_register(ADDR_PIXELS, 0);

    // A full tile after the reset, then a reset in the middle of its drain
    phase = "core_reset, tile after the reset";
    write_register(ADDR_SHIFT, segment_shift(1));
    stream_to(segment_end(1));
    wait_sent(segment_end(1));
    wait_cycles(50);
    expect_register(ADDR_PIXELS, segment_kept(1));
    set_ready(READY_RANDOM, 50);
    close_after(1);
    while (current_tile == NONE || current_beat < 200)
      @(negedge clk);
    phase = "core_reset, mid-drain";
    assert_core_reset();
    expect_pix_rise = 1'b0;
    expect_tile_rise = 1'b1;
    wait_cycles(10);
    marker_tile = segment_tile(2);
    marker_pending = 1'b1;
    release_core_reset();
    wait_core_ready();
    if (tiles_drained != 0 || cut_beats < 200)
      fail($sformatf("tile cut by the core reset: %0d tiles complete, %0d beats of the cut tile", tiles_drained, cut_beats));
    if (markers_accepted != 2 || marker_accept_edge < core_release_edge + 257 || marker_accept_edge > core_release_edge + 265)
      fail($sformatf("waiting marker accepted at edge R+%0d, expected R+257 to R+265", marker_accept_edge - core_release_edge));
    expect_register(ADDR_TILES, 1);
    expect_pix_rise = 1'b1;
    wait_drained(1);

    phase = "core_reset, tile after the drain reset";
    set_ready(READY_HIGH);
    run_tiles(3, 3);
    wait_drained(2);

    // Core reset in each core cycle of a SHIFT write
    cut_write_errors = 0;
    first_access_errors = 0;
    for (int offset = 0; offset < 80; offset++) begin
      phase = $sformatf("core_reset, reset %0d cycles into a SHIFT write", offset);
      core_reset_in_write(offset, 32'(offset % 31 + 1));
    end
    $display("80 resets in a SHIFT write: %0d writes ended with apb_pslverr, %0d first writes after release did",
             cut_write_errors, first_access_errors);

    // Core reset in each core cycle of a SHIFT read
    cut_read_errors = 0;
    for (int offset = 0; offset < 48; offset++) begin
      phase = $sformatf("core_reset, reset %0d cycles into a SHIFT read", offset);
      core_reset_in_read(offset, 32'(offset % 31 + 1));
    end
    $display("48 resets in a SHIFT read: %0d reads ended with apb_pslverr", cut_read_errors);

    // A longer reset, with accesses while the APB side sees the core in reset
    phase = "core_reset, accesses during a reset";
    assert_core_reset();
    wait_cycles(5);
    wait_apb_cycles(4);
    apb_transfer(1'b0, ADDR_SHIFT, '0);
    if (!apb_done || !apb_error || apb_waits != 0)
      fail($sformatf("read of SHIFT during the core reset: done %0b, apb_pslverr %0b, %0d wait states", apb_done, apb_error, apb_waits));
    apb_transfer(1'b1, ADDR_SHIFT, 32'h11);
    if (!apb_done || !apb_error || apb_waits != 0)
      fail("write of SHIFT during the core reset did not end at once with apb_pslverr");
    apb_transfer(1'b0, ADDR_ID, '0);
    if (!apb_done || apb_error || apb_read_data !== ID_VALUE)
      fail("ID not answered during the core reset");
    release_core_reset(300);
    wait_apb_core_ready();
    expect_register(ADDR_SHIFT, 0);
    wait_core_ready();

    // A second reset in the middle of the clearing sweep, with part sums in the memories
    phase = "core_reset, reset during the clearing sweep";
    @(negedge clk);
    pix_next = segment_first(1);
    pix_stop = segment_end(1);
    wait_sent(segment_end(1));
    wait_cycles(100);
    assert_core_reset();
    release_core_reset();
    while (core_pin_low || cycle < core_release_edge + 100)
      @(negedge clk);
    assert_core_reset();
    release_core_reset();
    wait_apb_core_ready();
    wait_core_ready();
    run_tiles(3, 3);
    wait_drained(3);
  endtask

  // APB reset at a given APB cycle of a SHIFT write, then a core register access in the
  // first cycles after it ends and a normal one from the seventh
  task automatic apb_reset_in_write(input int offset, input logic [31:0] old_value, input logic [31:0] value);
    logic [31:0] shift;
    bit completed;
    fork
      apb_transfer(1'b1, ADDR_SHIFT, value);
      begin
        while (!apb_started)
          @(negedge clk);
        wait_apb_cycles(offset);
        assert_apb_reset();
      end
    join
    completed = apb_done && !apb_error;
    release_apb_reset();

    wait_apb_cycles(offset % 4);
    apb_transfer(1'b0, ADDR_STATUS, '0);
    if (!apb_done || !apb_error)
      fail($sformatf("STATUS read with its access phase at APB edge P+%0d ended without apb_pslverr",
                     apb_edges_between(apb_release_time, apb_access_time)));
    apb_transfer(1'b0, ADDR_ID, '0);
    if (!apb_done || apb_error || apb_read_data !== ID_VALUE)
      fail("ID not answered normally after the APB reset");

    while (apb_edges_between(apb_release_time, $realtime) < 6)
      @(posedge apb_pclk);
    read_register(ADDR_SHIFT, shift);
    if (shift !== value && (completed || shift !== old_value))
      fail($sformatf("SHIFT reads 0x%08h after a write of 0x%08h cut by the APB reset (completed %0b, before 0x%08h)",
                     shift, value, completed, old_value));
  endtask

  task automatic test_apb_reset();
    logic [31:0] shift;
    phase = "apb_reset, tile 0";
    pix_gap_percent = 10;
    write_register(ADDR_SHIFT, segment_shift(0));
    stream_to(segment_end(0));
    wait_sent(segment_end(0));
    set_ready(READY_RANDOM, 10);
    close_after(0);
    wait_marker(1);
    stream_to(segment_end(1));

    // The core keeps draining while the APB side is reset
    shift = segment_shift(0);
    for (int offset = 0; offset < 8; offset++) begin
      phase = $sformatf("apb_reset, reset %0d APB cycles into a SHIFT write", offset);
      apb_reset_in_write(offset, shift, 32'(offset + 20));
      write_register(ADDR_SHIFT, 32'(offset + 1));
      expect_register(ADDR_SHIFT, 32'(offset + 1));
      expect_register(ADDR_STATUS, STATUS_READY, ~STATUS_DRAINING);
      shift = 32'(offset + 1);
    end
    if (tiles_drained != 0)
      fail("tile 0 drained before the APB resets ended, lengthen the drain");

    phase = "apb_reset, tile 1";
    write_register(ADDR_SHIFT, segment_shift(1));
    set_ready(READY_RANDOM, 70);
    wait_sent(segment_end(1));
    close_after(1);
    wait_marker(2);
    wait_drained(2);
    expect_register(ADDR_TILES, 2);
  endtask

  // Both resets at a given APB cycle of a SHIFT write, each at its minimum length
  task automatic both_resets_in_write(input int offset, input logic [31:0] value);
    logic [31:0] shift;
    fork
      apb_transfer(1'b1, ADDR_SHIFT, value);
      begin
        while (!apb_started)
          @(negedge clk);
        wait_apb_cycles(offset);
        wait_clear_time();
        core_low_edges = 0;
        apb_low_edges = 0;
        core_assert_time = $realtime;
        apb_assert_time = $realtime;
        rst_n = 1'b0;
        apb_presetn = 1'b0;
      end
    join
    fork
      release_core_reset();
      begin
        release_apb_reset();
        @(posedge apb_pclk);
        apb_transfer(1'b0, ADDR_SHIFT, '0);
        if (!apb_done || !apb_error)
          fail("SHIFT read right after the APB reset, with the core in reset, ended without apb_pslverr");
        apb_transfer(1'b0, ADDR_ID, '0);
        if (!apb_done || apb_error || apb_read_data !== ID_VALUE)
          fail("ID not answered normally after the APB reset");
      end
    join
    access_after_core_release(value ^ 32'h15, shift);
    wait_apb_core_ready();
    expect_register(ADDR_SHIFT, shift);
    status_during_sweep();
    wait_core_ready();
    expect_register(ADDR_STATUS, STATUS_READY);
    expect_register(ADDR_TILES, 0);
  endtask

  task automatic test_both_resets();
    int cut_at;

    // Mid-tile
    phase = "both_resets, mid-tile";
    pix_gap_percent = 15;
    cut_at = segment_end(0) - 6 + segment_extra(0);
    write_register(ADDR_SHIFT, 3);
    stream_to(segment_end(0));
    wait_sent(cut_at);
    expect_pix_rise = 1'b1;
    expect_tile_rise = 1'b1;
    both_resets_in_write(0, 32'h1E);
    wait_sent(segment_end(0));
    expect_register(ADDR_STATUS, pix_remaining_at_cut != 0 ? STATUS_FRAME_ERROR | STATUS_READY : STATUS_READY);

    // Mid-drain
    phase = "both_resets, mid-drain";
    write_register(ADDR_SHIFT, segment_shift(1));
    stream_to(segment_end(1));
    wait_sent(segment_end(1));
    set_ready(READY_RANDOM, 40);
    close_after(1);
    while (current_tile == NONE || current_beat < 100)
      @(negedge clk);
    both_resets_in_write(1, 32'h0C);
    if (tiles_drained != 0 || tiles_cut == 0)
      fail("the drain cut by both resets completed");

    for (int offset = 2; offset < 9; offset++) begin
      phase = $sformatf("both_resets, resets %0d APB cycles into a SHIFT write", offset);
      both_resets_in_write(offset, 32'(offset));
    end

    phase = "both_resets, tile after the resets";
    set_ready(READY_HIGH);
    run_tiles(2, 2);
    wait_drained(1);
  endtask

  task automatic test_registers();
    logic [11:0] unmapped [11];
    logic [31:0] data;
    int gaps;
    int start_cycle;
    real nominal_period;

    phase = "registers, ID";
    apb_transfer(1'b0, ADDR_ID, '0);
    if (!apb_done || apb_error || apb_read_data !== ID_VALUE || apb_waits != 0)
      fail($sformatf("ID read 0x%08h with apb_pslverr %0b and %0d wait states", apb_read_data, apb_error, apb_waits));
    apb_transfer(1'b1, ADDR_ID, 32'h0);
    expect_register(ADDR_ID, ID_VALUE);

    phase = "registers, reset values";
    expect_register(ADDR_SHIFT, 0);
    expect_register(ADDR_STATUS, STATUS_READY);
    expect_register(ADDR_PIXELS, 0);
    expect_register(ADDR_TILES, 0);

    phase = "registers, SHIFT";
    write_register(ADDR_SHIFT, 32'hFFFF_FFFF);
    expect_register(ADDR_SHIFT, 32'h1F);
    write_register(ADDR_SHIFT, 32'h0000_0025);
    expect_register(ADDR_SHIFT, 32'h5);
    expect_register(12'h005, 32'h5);
    expect_register(12'h007, 32'h5);
    write_register(12'h006, 32'h0000_0016);
    expect_register(ADDR_SHIFT, 32'h16);

    phase = "registers, unmapped addresses";
    unmapped = '{12'h014, 12'h018, 12'h01C, 12'h020, 12'h040, 12'h104, 12'h108, 12'h200, 12'h404, 12'h808, 12'hFFC};
    foreach (unmapped[index]) begin
      apb_transfer(1'b0, unmapped[index], '0);
      if (!apb_done || !apb_error || apb_read_data !== 0)
        fail($sformatf("read of unmapped 0x%03h: done %0b, apb_pslverr %0b, data 0x%08h", unmapped[index], apb_done, apb_error, apb_read_data));
      apb_transfer(1'b1, unmapped[index], 32'hFFFF_FFFF);
      if (!apb_done || !apb_error)
        fail($sformatf("write of unmapped 0x%03h ended without apb_pslverr", unmapped[index]));
    end
    expect_register(ADDR_SHIFT, 32'h16);
    expect_register(ADDR_STATUS, STATUS_READY);

    phase = "registers, PIXELS and STATUS";
    stream_to(segment_end(0));
    wait_sent(segment_end(0));
    wait_cycles(100);
    expect_register(ADDR_PIXELS, segment_kept(0));
    expect_register(ADDR_STATUS, STATUS_FRAME_ERROR | STATUS_READY);
    write_register(ADDR_STATUS, STATUS_OVERFLOW | STATUS_DRAINING | STATUS_READY);
    expect_register(ADDR_STATUS, STATUS_FRAME_ERROR | STATUS_READY);
    write_register(ADDR_STATUS, STATUS_FRAME_ERROR);
    expect_register(ADDR_STATUS, STATUS_READY);

    phase = "registers, drain";
    write_register(ADDR_SHIFT, segment_shift(0));
    set_ready(READY_LOW);
    close_now(segment_tile(0));
    expect_register(ADDR_PIXELS, 0);
    expect_register(ADDR_TILES, 1);
    expect_register(ADDR_STATUS, STATUS_DRAINING | STATUS_READY);
    write_register(ADDR_SHIFT, segment_shift(1));
    set_ready(READY_RANDOM, 50);
    wait_drained(1);
    wait_cycles(4);
    expect_register(ADDR_STATUS, STATUS_READY);
    close_now(segment_tile(1));
    wait_drained(2);
    expect_register(ADDR_TILES, 2);

    // A framing error in every cycle of a STATUS clear keeps FRAME_ERROR set
    phase = "registers, set and clear in one cycle";
    stream_to(segment_end(2));
    wait_cycles(20);
    gaps = pix_idle_edges;
    start_cycle = cycle;
    write_register(ADDR_STATUS, STATUS_FRAME_ERROR);
    gaps = pix_idle_edges - gaps;
    if (pix_next >= segment_end(2) - 1)
      fail("one-beat records ran out before the STATUS write ended");
    wait_sent(segment_end(2));
    if (gaps == 0)
      expect_register(ADDR_STATUS, STATUS_FRAME_ERROR | STATUS_READY);
    else
      $display("note: pix_tready low in %0d cycles of the STATUS write, set and clear not checked", gaps);
    write_register(ADDR_STATUS, STATUS_FRAME_ERROR);
    expect_register(ADDR_STATUS, STATUS_READY);

    // OVERFLOW sets on the 32,769th record of a tile. Only the first record and the two at the
    // bound reach the tile. The 32,766 between them miss it and leave the lanes idle.
    phase = "registers, overflow";
    repeat_segment(3, 1);
    repeat_segment(5, 32766);
    repeat_segment(3, 1);
    wait_cycles(100);
    expect_register(ADDR_PIXELS, 32768);
    expect_register(ADDR_STATUS, STATUS_READY);
    repeat_segment(3, 1);
    wait_cycles(100);
    expect_register(ADDR_PIXELS, 32769);
    expect_register(ADDR_STATUS, STATUS_OVERFLOW | STATUS_READY);
    write_register(ADDR_STATUS, STATUS_OVERFLOW);
    expect_register(ADDR_STATUS, STATUS_READY);
    write_register(ADDR_SHIFT, 0);
    close_now(segment_tile(3));
    close_now(segment_tile(4));
    wait_drained(4);
    expect_register(ADDR_STATUS, STATUS_READY);
    expect_register(ADDR_TILES, 4);

    phase = "registers, core reset";
    assert_core_reset();
    expect_pix_rise = 1'b1;
    expect_tile_rise = 1'b1;
    release_core_reset();
    wait_apb_core_ready();
    wait_core_ready();
    expect_register(ADDR_SHIFT, 0);
    expect_register(ADDR_STATUS, STATUS_READY);
    expect_register(ADDR_PIXELS, 0);
    expect_register(ADDR_TILES, 0);

    // A core clock slower than the APB clock keeps the acknowledge of one access high into the
    // setup phase of the next, so each read must still return its own register.
    phase = "registers, accesses with a slow core clock";
    nominal_period = period_ns;
    period_ns = 16.0;
    wait_cycles(4);
    for (int index = 0; index < 6; index++) begin
      write_register(ADDR_SHIFT, 32'(5 * index + 3));
      expect_register(ADDR_SHIFT, 32'(5 * index + 3));
      expect_register(ADDR_TILES, 0);
      expect_register(ADDR_STATUS, STATUS_READY);
      expect_register(ADDR_PIXELS, 0);
    end
    period_ns = nominal_period;
    wait_cycles(4);
  endtask

  task automatic test_random();
    int count;
    logic [31:0] data;
    count = segment_count();
    write_register(ADDR_SHIFT, segment_shift(0));
    stream_to(segment_end(0));
    for (int segment = 0; segment < count; segment++) begin
      phase = $sformatf("random, tile of segment %0d", segment);
      pix_gap_percent = $urandom_range(40);
      wait_sent(segment_end(segment));
      wait_cycles($urandom_range(3) == 0 ? $urandom_range(200) : 0);
      if (segment_kept(segment) > 0 || $urandom_range(1) == 0) begin
        wait_cycles(80);
        expect_register(ADDR_PIXELS, segment_kept(segment));
      end
      close_after(segment);
      wait_marker(segment + 1);
      case ($urandom_range(3))
        0: set_ready(READY_HIGH);
        1: set_ready(READY_LOW);
        default: set_ready(READY_RANDOM, $urandom_range(10, 90));
      endcase
      expect_register(ADDR_TILES, segment + 1);
      if (segment + 1 < count) begin
        stream_to(segment_end(segment + 1));
        write_register(ADDR_SHIFT, segment_shift(segment + 1));
      end
      read_register(ADDR_STATUS, data);
      if (bev_mode == READY_LOW) begin
        wait_cycles($urandom_range(300));
        set_ready(READY_RANDOM, $urandom_range(20, 100));
      end
    end
    set_ready(READY_RANDOM, 50);
    wait_drained(count);
  endtask

  // PIXELS to its limit of 0x1FFFF and TILES through its wrap. This run takes about 36 million
  // cycles and is not one of the listed bench runs.
  task automatic test_counters();
    phase = "counters, PIXELS to 0xFFFF";
    write_register(ADDR_SHIFT, 0);
    repeat_segment(1, 1);
    repeat_segment(0, 65534);
    wait_cycles(100);
    expect_register(ADDR_PIXELS, 32'hFFFF);
    expect_register(ADDR_STATUS, STATUS_OVERFLOW | STATUS_READY);

    phase = "counters, PIXELS to 0x10000";
    repeat_segment(0, 1);
    wait_cycles(100);
    expect_register(ADDR_PIXELS, 32'h10000);

    phase = "counters, PIXELS to 0x1FFFE";
    repeat_segment(0, 65533);
    repeat_segment(1, 1);
    wait_cycles(100);
    expect_register(ADDR_PIXELS, 32'h1FFFE);

    phase = "counters, PIXELS to 0x1FFFF";
    repeat_segment(1, 1);
    wait_cycles(100);
    expect_register(ADDR_PIXELS, 32'h1FFFF);

    // OVERFLOW is set by the 32,769th record alone, so it stays clear once cleared
    phase = "counters, PIXELS held at 0x1FFFF";
    write_register(ADDR_STATUS, STATUS_OVERFLOW);
    repeat_segment(1, 1);
    repeat_segment(0, 2);
    wait_cycles(100);
    expect_register(ADDR_PIXELS, 32'h1FFFF);
    expect_register(ADDR_STATUS, STATUS_READY);
    if (records_done != 131074)
      fail($sformatf("%0d records sent, expected 131,074", records_done));

    phase = "counters, marker after the limit";
    close_now(segment_tile(1));
    expect_register(ADDR_PIXELS, 0);
    expect_register(ADDR_TILES, 1);
    wait_drained(1);
    @(negedge clk);
    pix_next = segment_first(3);
    run_tiles(3, 3);
    wait_drained(2);
    expect_register(ADDR_TILES, 2);
    if (records_done != 131080)
      fail($sformatf("%0d records sent, expected 131,080", records_done));

    phase = "counters, TILES to 0xFFFF";
    while (markers_accepted < 65535)
      close_now(segment_tile(2));
    expect_register(ADDR_TILES, 32'hFFFF);

    phase = "counters, TILES wraps";
    close_now(segment_tile(2));
    expect_register(ADDR_TILES, 0);
    close_now(segment_tile(2));
    expect_register(ADDR_TILES, 1);
    wait_drained(65537);
    expect_register(ADDR_PIXELS, 0);
    expect_register(ADDR_STATUS, STATUS_READY);
  endtask

  // Watchdog
  initial begin
    string name;
    if (!$value$plusargs("test=%s", name))
      name = "workload";
    if (!$value$plusargs("watchdog_ns=%f", watchdog_ns))
      watchdog_ns = name == "counters" ? 40_000_000.0 : name == "registers" ? 700_000.0 : 150_000.0;
    #(watchdog_ns);
    $display("watchdog: beat %0d of %0d, pix_tvalid %0b pix_tready %0b, tile_end_valid %0b tile_end_ready %0b, bev_tvalid %0b bev_tready %0b, %0d markers, %0d tiles drained",
             pix_next, pix_stop, pix_tvalid, pix_tready, tile_end_valid, tile_end_ready, bev_tvalid, bev_tready, markers_accepted, tiles_drained);
    $display("BENCH FAIL watchdog at %0.3f ns, cycle %0d, in %s", $realtime, cycle, phase);
    $finish;
  end

  // Clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.888;
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    apb_pclk = 1'b0;
    #(APB_PHASE);
    forever begin
      apb_pclk = 1'b1;
      #(APB_PERIOD / 2.0);
      apb_pclk = 1'b0;
      #(APB_PERIOD / 2.0);
    end
  end

  // Main sequence
  initial begin
    string pix_file;
    string bev_file;

    rst_n = 1'b0;
    apb_presetn = 1'b0;
    pix_tdata = '0;
    pix_tvalid = 1'b0;
    pix_tlast = 1'b0;
    tile_end_valid = 1'b0;
    bev_tready = 1'b0;
    apb_paddr = '0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_pwdata = '0;
    scan_en = 1'b0;
    scan_in = '0;

    fail_count = 0;
    cycle = 0;
    judging = 1'b0;
    core_pin_low = 1'b0;
    core_fall_edge = NONE;
    core_release_edge = NONE;
    core_low_edges = 0;
    core_leave_time = 0.0;
    core_effect_time = 0.0;
    expect_pix_rise = 1'b1;
    expect_tile_rise = 1'b1;
    pix_rise_edge = NONE;
    tile_rise_edge = NONE;
    pix_remaining_at_cut = 0;
    pix_next = SEGMENT_ROWS;
    pix_stop = SEGMENT_ROWS;
    pix_loop_first = SEGMENT_ROWS;
    pix_loops = 0;
    pix_presented = NONE;
    pix_gap_percent = 0;
    records_done = 0;
    pix_idle_edges = 0;
    front_clear_edge = 0;
    front_waits_drain = 1'b0;
    marker_tile = NONE;
    marker_pending = 1'b0;
    marker_with_beat = NONE;
    marker_after_beat = NONE;
    marker_waiting = 1'b0;
    marker_seen_edge = NONE;
    marker_accept_edge = NONE;
    markers_accepted = 0;
    drain_open = 1'b0;
    bev_mode = READY_HIGH;
    bev_percent = 50;
    bev_hold = 1'b0;
    bev_held_data = '0;
    bev_held_last = 1'b0;
    bev_gap_check = 1'b0;
    current_tile = NONE;
    current_beat = 0;
    tiles_drained = 0;
    tiles_cut = 0;
    cut_beats = 0;
    last_tile_edge = NONE;
    mismatches = 0;
    latency_armed = 1'b0;
    latency_marker_edge = NONE;
    latency_cycles = NONE;
    apb_cycle = 0;
    last_apb_rise = 0.0;
    apb_judging = 1'b0;
    apb_pin_low = 1'b0;
    apb_fall_edge = NONE;
    apb_release_edge = NONE;
    apb_low_edges = 0;
    apb_release_time = 0.0;
    apb_busy = 1'b0;
    apb_started = 1'b0;
    apb_done = 1'b0;
    apb_error = 1'b0;
    apb_waits = 0;
    apb_read_data = '0;
    apb_start_time = 0.0;
    apb_access_time = 0.0;
    apb_end_cycle = 0;
    phase = "reset";

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));

    foreach (pix_memory[index])
      pix_memory[index] = '0;
    foreach (bev_memory[index])
      bev_memory[index] = '0;
    foreach (pix_fire_edge[index])
      pix_fire_edge[index] = NONE;
    pix_file = $sformatf("tests/cases/%s_pix.hex", test_name);
    bev_file = $sformatf("tests/cases/%s_bev.hex", test_name);
    $readmemh(pix_file, pix_memory);
    $readmemh(bev_file, bev_memory);
    if (pix_memory[0] == 0 && test_name != "random") begin
      $display("BENCH FAIL no stimulus in %s for +test=%s", pix_file, test_name);
      $finish;
    end
    $display("test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);

    // Both resets from the random start state, each at its minimum length
    fork
      begin
        core_low_edges = 0;
        core_assert_time = $realtime;
        release_core_reset();
      end
      begin
        apb_low_edges = 0;
        apb_assert_time = $realtime;
        release_apb_reset();
      end
    join
    wait_apb_core_ready();

    case (test_name)
      "workload": test_workload();
      "selection", "geometry", "inflight": test_tiles();
      "tile_edges": test_tile_edges();
      "backpressure": test_backpressure();
      "framing": test_framing();
      "core_reset": test_core_reset();
      "apb_reset": test_apb_reset();
      "both_resets": test_both_resets();
      "registers": test_registers();
      "random": test_random();
      "counters": test_counters();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    wait_cycles(40);
    if (current_tile != NONE || expected_tiles.size() != 0)
      fail("a closed tile did not finish draining");
    $display("%s: %0d tiles drained, %0d cut by reset, %0d markers, %0d records, %0d cycles",
             test_name, tiles_drained, tiles_cut, markers_accepted, records_done, cycle);
    if (fail_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d failures", fail_count);
    $finish;
  end

endmodule
