`timescale 1ns/1ps

module scan_shift_tb;

  `include "chains.svh"

  localparam real PERIOD = 10.0;                    // both clocks at 100 MHz
  localparam int  CYCLES = 2 * MAX_LENGTH + 64;     // every chain sees a full pattern leave it
  localparam int  REPORT_LIMIT = 10;

  logic        clk = 1'b0;
  logic        hclk = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;
  logic [63:0] pose_tdata;
  logic        match_tready;
  logic        pose_tvalid;
  logic        pose_tlast;
  logic        pose_tuser;
  logic        irq;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;

  // Both clocks toggle together. No chain mixes them.
  always #(PERIOD / 2) begin
    clk = ~clk;
    hclk = ~hclk;
  end

  p3p_ransac dut (
    .clk           (clk),
    .hclk          (hclk),
    .rst_n         (1'b1),
    .hresetn       (1'b1),
    .match_tdata   (64'd0),
    .match_tvalid  (1'b0),
    .match_tuser   (1'b0),
    .match_tlast   (1'b0),
    .match_tready  (match_tready),
    .pose_tdata    (pose_tdata),
    .pose_tvalid   (pose_tvalid),
    .pose_tlast    (pose_tlast),
    .pose_tuser    (pose_tuser),
    .pose_tready   (1'b0),
    .irq           (irq),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (12'd0),
    .ahb_htrans    (2'd0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd2),
    .ahb_hburst    (3'd0),
    .ahb_hprot     (4'd3),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // SHIFT
  // At falling edge n the outputs are sampled and bit n is applied. A chain of length
  // L then shows bit n - L at its output, inverted once per inversion along it.
  bit [7:0] history [CYCLES];
  bit [31:0] lfsr = 32'hACE1_2D5B;
  int failures [CHAINS];
  int checked [CHAINS];

  initial begin
    int   port;
    logic expected;
    int   failed;

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        port = CHAIN_PORT[chain];
        if (cycle >= CHAIN_LENGTH[chain]) begin
          expected = history[cycle - CHAIN_LENGTH[chain]][port] ^ CHAIN_INVERTS[chain];
          checked[chain]++;
          if (scan_out[port] !== expected) begin
            failures[chain]++;
            if (failures[chain] <= REPORT_LIMIT)
              $display("SCAN FAIL chain %0d cycle %0d scan_out[%0d] is %b, expected %b",
                       chain, cycle, port, scan_out[port], expected);
          end
        end
      end
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
        history[cycle][bit_index] = lfsr[0];
      end
      scan_in = history[cycle];
    end

    // VERDICT
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("SCAN CHAIN %0d port %0d length %0d inverts %0d checked %0d failures %0d",
               chain, CHAIN_PORT[chain], CHAIN_LENGTH[chain], CHAIN_INVERTS[chain],
               checked[chain], failures[chain]);
      if (failures[chain] > 0 || checked[chain] < CHAIN_LENGTH[chain]) failed++;
    end
    if (failed > 0) $fatal(1, "SCAN FAIL %0d of %0d chains", failed, CHAINS);
    $display("SCAN PASS %0d chains shifted for %0d cycles", CHAINS, CYCLES);
    $finish;
  end

endmodule
