`timescale 1ns/1ps

module xcheck_tb;

  localparam real CLK_PERIOD         = 1.176;
  localparam real HCLK_PERIOD        = 2.5;
  localparam int  RST_CYCLES         = 16;   // shortest rst_n pulse, clk cycles
  localparam int  HRST_CYCLES        = 8;    // shortest hresetn pulse, hclk cycles
  localparam int  CORE_RESET_EDGES   = 4;    // clk edges for the synchronized reset to clear the core flops
  localparam int  FABRIC_RESET_EDGES = 2;    // hclk edges for hresetn to clear the fabric flops
  localparam int  IDLE_CYCLES        = 400;  // clk cycles after both releases
  localparam int  REPORT_LIMIT       = 20;

  logic        clk = 1'b0;
  logic        hclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        hresetn = 1'b0;

  logic [63:0] match_tdata = '0;
  logic        match_tvalid = 1'b0;
  logic        match_tuser = 1'b0;
  logic        match_tlast = 1'b0;
  logic        match_tready;
  logic [63:0] pose_tdata;
  logic        pose_tvalid;
  logic        pose_tlast;
  logic        pose_tuser;
  logic        pose_tready = 1'b1;
  logic        irq;

  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = 2'b00;  // IDLE
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [2:0]  ahb_hburst = 3'd0;
  logic [3:0]  ahb_hprot = 4'd3;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hready = 1'b1;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;

  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(HCLK_PERIOD / 2) hclk = ~hclk;

  p3p_ransac dut (
    .clk           (clk),
    .hclk          (hclk),
    .rst_n         (rst_n),
    .hresetn       (hresetn),
    .match_tdata   (match_tdata),
    .match_tvalid  (match_tvalid),
    .match_tuser   (match_tuser),
    .match_tlast   (match_tlast),
    .match_tready  (match_tready),
    .pose_tdata    (pose_tdata),
    .pose_tvalid   (pose_tvalid),
    .pose_tlast    (pose_tlast),
    .pose_tuser    (pose_tuser),
    .pose_tready   (pose_tready),
    .irq           (irq),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // CHECKERS
  // Each domain is checked once its reset has acted, still inside the reset, at the
  // falling edge of its clock, so that outputs launched at the rising edge have settled.
  bit core_armed = 1'b0;
  bit fabric_armed = 1'b0;
  int core_samples = 0;
  int fabric_samples = 0;
  int failures = 0;

  task automatic flag(input string name, input logic value, input string clock, input int sample);
    failures++;
    if (failures <= REPORT_LIMIT)
      $display("XCHECK FAIL %s is %b at %s sample %0d", name, value, clock, sample);
  endtask

  always @(negedge clk) begin
    if (core_armed) begin
      core_samples++;
      if ($isunknown(match_tready)) flag("match_tready", match_tready, "clk", core_samples);
      if ($isunknown(pose_tvalid)) flag("pose_tvalid", pose_tvalid, "clk", core_samples);
      if ($isunknown(pose_tlast)) flag("pose_tlast", pose_tlast, "clk", core_samples);
      if ($isunknown(pose_tuser)) flag("pose_tuser", pose_tuser, "clk", core_samples);
      if ($isunknown(irq)) flag("irq", irq, "clk", core_samples);
    end
  end

  always @(negedge hclk) begin
    if (fabric_armed) begin
      fabric_samples++;
      if ($isunknown(ahb_hreadyout)) flag("ahb_hreadyout", ahb_hreadyout, "hclk", fabric_samples);
      if ($isunknown(ahb_hresp)) flag("ahb_hresp", ahb_hresp, "hclk", fabric_samples);
    end
  end

  // RESETS
  // Both resets are asserted at time zero for exactly their minimum length and
  // released on a rising edge of their own clock.
  initial begin
    repeat (CORE_RESET_EDGES) @(posedge clk);
    core_armed <= 1'b1;
    repeat (RST_CYCLES - CORE_RESET_EDGES) @(posedge clk);
    rst_n <= 1'b1;
  end

  initial begin
    repeat (FABRIC_RESET_EDGES) @(posedge hclk);
    fabric_armed <= 1'b1;
    repeat (HRST_CYCLES - FABRIC_RESET_EDGES) @(posedge hclk);
    hresetn <= 1'b1;
  end

  // IDLE RUN
  initial begin
    wait (rst_n && hresetn);
    repeat (IDLE_CYCLES) @(posedge clk);
    if (core_samples == 0 || fabric_samples == 0) begin
      $fatal(1, "XCHECK FAIL no samples (clk %0d, hclk %0d)", core_samples, fabric_samples);
    end
    if (failures > 0) begin
      $fatal(1, "XCHECK FAIL %0d unknown control outputs in %0d clk and %0d hclk samples", failures, core_samples, fabric_samples);
    end
    $display("XCHECK PASS %0d clk and %0d hclk samples, no unknown control output", core_samples, fabric_samples);
    $finish;
  end

endmodule
