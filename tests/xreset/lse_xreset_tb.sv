// Control outputs after both resets from an all-X start
`timescale 1ns/1ps
module lse_xreset_tb;

  // Release 1.1 reads ID version 2 and has CLIPPED at 0x014, release 1.3
  // version 3 and LAST_CLIPPED at 0x018 as well; run.py sets them with
  // --release.
  parameter logic [31:0] EXPECTED_ID = 32'h4C534501;
  parameter bit          HAS_CLIPPED = 1'b0;
  parameter bit          HAS_LAST_CLIPPED = 1'b0;

  localparam real CLK_PERIOD = 0.888;
  localparam real APB_PERIOD = 10.0;
  localparam int  CORE_DELAY = 3;
  localparam int  APB_DELAY = 2;
  localparam int  READY_EARLIEST = 256;
  localparam int  READY_LATEST = 264;
  localparam int  CYCLES_AFTER_READY = 400;

  logic         clk = 1'b0;
  logic         apb_pclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         apb_presetn = 1'b0;

  logic [255:0] pix_tdata = '0;
  logic         pix_tvalid = 1'b0;
  logic         pix_tlast = 1'b0;
  wire          pix_tready;
  logic         tile_end_valid = 1'b0;
  wire          tile_end_ready;
  wire  [127:0] bev_tdata;
  wire          bev_tvalid;
  wire          bev_tlast;
  logic         bev_tready = 1'b1;
  logic [11:0]  apb_paddr = '0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [31:0]  apb_pwdata = '0;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;
  logic         scan_en = 1'b0;
  logic [8:0]   scan_in = '0;
  wire  [8:0]   scan_out;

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

  // Clocks
  // The APB clock starts 0.3 ns late so that its edges stay clear of the
  // reset releases below.
  always #(CLK_PERIOD / 2) clk = ~clk;

  initial begin
    #0.3;
    forever #(APB_PERIOD / 2) apb_pclk = ~apb_pclk;
  end

  // Resets at their minimum lengths
  // rst_n needs 64 clk and 6 apb_pclk cycles, apb_presetn 4 apb_pclk and 8 clk
  // cycles, and the APB cycles are the longer in both.
  initial begin
    #(APB_PERIOD * 4);
    apb_presetn = 1'b1;
    #(APB_PERIOD * 2);
    rst_n = 1'b1;
  end

  // Error log
  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 10) begin
      $display("XRESET error at %0.3f ns: %s", $realtime, message);
    end
  endtask

  // Core side
  int clk_edge = 0;
  int core_low_edge = -1;
  int core_high_edge = -1;
  int pix_ready_edge = -1;
  int tile_ready_edge = -1;
  int core_checked = 0;

  always @(posedge clk) begin
    if (!rst_n && core_low_edge < 0) begin
      core_low_edge = clk_edge;
    end
    if (rst_n && core_low_edge >= 0 && core_high_edge < 0) begin
      core_high_edge = clk_edge;
    end

    if (core_low_edge >= 0 && clk_edge > core_low_edge + CORE_DELAY) begin
      core_checked++;
      if ($isunknown(pix_tready)) fail($sformatf("pix_tready is %b", pix_tready));
      if ($isunknown(tile_end_ready)) fail($sformatf("tile_end_ready is %b", tile_end_ready));
      if ($isunknown(bev_tvalid)) fail($sformatf("bev_tvalid is %b", bev_tvalid));
      if ($isunknown(bev_tlast)) fail($sformatf("bev_tlast is %b", bev_tlast));
      if ($isunknown(scan_out[7:0])) fail($sformatf("scan_out[7:0] is %b", scan_out[7:0]));
      if (bev_tvalid === 1'b1) fail("bev_tvalid is high with no tile");

      if (core_high_edge < 0 || clk_edge <= core_high_edge + READY_EARLIEST) begin
        if (pix_tready === 1'b1) fail("pix_tready is high before the memories are cleared");
        if (tile_end_ready === 1'b1) fail("tile_end_ready is high before the memories are cleared");
      end
      if (pix_ready_edge < 0 && pix_tready === 1'b1) begin
        pix_ready_edge = clk_edge - 1;
      end
      if (tile_ready_edge < 0 && tile_end_ready === 1'b1) begin
        tile_ready_edge = clk_edge - 1;
      end
    end

    clk_edge++;
  end

  // APB side
  int apb_edge = 0;
  int apb_low_edge = -1;
  int apb_checked = 0;

  always @(posedge apb_pclk) begin
    if (!apb_presetn && apb_low_edge < 0) begin
      apb_low_edge = apb_edge;
    end

    if (apb_low_edge >= 0 && apb_edge > apb_low_edge + APB_DELAY) begin
      apb_checked++;
      if ($isunknown(apb_pready)) fail($sformatf("apb_pready is %b", apb_pready));
      if ($isunknown(apb_pslverr)) fail($sformatf("apb_pslverr is %b", apb_pslverr));
      if ($isunknown(scan_out[8])) fail($sformatf("scan_out[8] is %b", scan_out[8]));
    end

    apb_edge++;
  end

  // Register read after the sweep
  task automatic apb_read(input logic [11:0] address, input logic [31:0] expected);
    int waited;

    @(posedge apb_pclk);
    #1;
    apb_paddr = address;
    apb_pwrite = 1'b0;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    @(posedge apb_pclk);
    #1;
    apb_penable = 1'b1;

    waited = 0;
    @(posedge apb_pclk);
    while (apb_pready !== 1'b1 && waited < 20) begin
      waited++;
      @(posedge apb_pclk);
    end

    if (apb_pready !== 1'b1) begin
      fail($sformatf("read of 0x%03h got no apb_pready", address));
    end else if (apb_pslverr !== 1'b0 || apb_prdata !== expected) begin
      fail($sformatf("read of 0x%03h gave %h with apb_pslverr %b, expected %h", address, apb_prdata,
                     apb_pslverr, expected));
    end
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  // Run and verdict
  initial begin
    wait (core_high_edge >= 0);
    while (pix_ready_edge < 0 && clk_edge < core_high_edge + 2 * READY_LATEST) begin
      @(posedge clk);
    end
    repeat (CYCLES_AFTER_READY) @(posedge clk);

    apb_read(12'h000, EXPECTED_ID);
    apb_read(12'h004, 32'h0000_0000);
    apb_read(12'h008, 32'h0000_0008);
    apb_read(12'h00C, 32'h0000_0000);
    apb_read(12'h010, 32'h0000_0000);
    if (HAS_CLIPPED) begin
      apb_read(12'h014, 32'h0000_0000);
    end
    if (HAS_LAST_CLIPPED) begin
      apb_read(12'h018, 32'h0000_0000);
    end
    repeat (4) @(posedge apb_pclk);

    if (pix_ready_edge < 0) begin
      fail("pix_tready never rose");
    end else if (pix_ready_edge - core_high_edge < READY_EARLIEST
                 || pix_ready_edge - core_high_edge > READY_LATEST) begin
      fail($sformatf("pix_tready rose at edge R+%0d", pix_ready_edge - core_high_edge));
    end
    if (tile_ready_edge < 0) begin
      fail("tile_end_ready never rose");
    end

    $display("XRESET rst_n sampled low at clk edge %0d, high at edge %0d (R)", core_low_edge, core_high_edge);
    if (pix_ready_edge >= 0 && tile_ready_edge >= 0) begin
      $display("XRESET pix_tready rose at edge R+%0d, tile_end_ready at R+%0d", pix_ready_edge - core_high_edge,
               tile_ready_edge - core_high_edge);
    end
    $display("XRESET checked %0d clk edges and %0d apb_pclk edges", core_checked, apb_checked);
    if (errors == 0) begin
      $display("XRESET PASS");
    end else begin
      $display("XRESET FAIL with %0d errors", errors);
    end
    $finish;
  end

endmodule
