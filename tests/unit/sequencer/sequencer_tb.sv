// Job-level bench of the sequencer through the ports of the engine.
`timescale 1ns / 1ps
module sequencer_tb #(
  parameter int LANES = 3
);
  import p3p_pkg::*;

  localparam int WORDS = 4096;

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
  logic [1:0]  ahb_htrans = '0;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic [7:0]  scan_out;
  logic [63:0] jobs [WORDS];
  int          errors = 0;

  always #0.588 clk = ~clk;
  always #1.25 hclk = ~hclk;

  p3p_ransac #(
    .LANES (LANES)
  ) u_dut (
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
    .ahb_hburst    (3'd0),
    .ahb_hprot     (4'd3),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  // AHB WRITE
  // Inputs change and ready is sampled at the falling edge, away from the edge the logic uses.
  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
    @(negedge hclk);
    while (!ahb_hreadyout) @(negedge hclk);
    ahb_hsel   = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr  = address;
    ahb_hwrite = 1'b1;
    @(negedge hclk);
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = data;
    while (!ahb_hreadyout) @(negedge hclk);
    @(posedge hclk);
    if (ahb_hresp) begin
      $display("ERROR: AHB write to %h answered with ERROR", address);
      errors++;
    end
  endtask

  // ONE JOB
  task automatic run_job(inout int position, input int number);
    int          beats;
    logic [63:0] expected [7];
    logic [63:0] received [7];
    int          count;
    longint      start;

    beats = int'(jobs[position]);
    ahb_write(ADDR_MAX_ITER, jobs[position+1][31:0]);
    ahb_write(ADDR_SEED, jobs[position+2][31:0]);
    ahb_write(ADDR_PROSAC_GROWTH, jobs[position+3][31:0]);
    if (jobs[position+4][0]) begin
      for (int entry = 0; entry < 128; entry++) begin
        ahb_write(12'h800 + 12'(4 * entry), jobs[position+7+entry][31:0]);
      end
    end
    ahb_write(ADDR_CYCLE_BUDGET, jobs[position+5][31:0]);
    ahb_write(ADDR_SPRT_LIMIT, jobs[position+6][31:0]);
    ahb_write(ADDR_CTRL, {30'd0, jobs[position+4][0], 1'b0});
    position += 7 + 128;

    // Frame
    for (int beat = 0; beat < beats; beat++) begin
      @(negedge clk);
      match_tvalid = 1'b1;
      match_tuser  = jobs[position][1];
      match_tlast  = jobs[position][0];
      match_tdata  = jobs[position+1];
      while (!match_tready) @(negedge clk);
      @(posedge clk);
      position += 2;
    end
    @(negedge clk);
    match_tvalid = 1'b0;
    for (int beat = 0; beat < 7; beat++) begin
      expected[beat] = jobs[position+beat];
    end
    position += 7;

    // Result packet
    count = 0;
    start = longint'($time);
    while (count < 7) begin
      @(negedge clk);
      if (pose_tvalid && pose_tready) begin
        received[count] = pose_tdata;
        if ((count == 0) != pose_tuser || (count == 6) != pose_tlast) begin
          $display("ERROR: job %0d beat %0d framing user %b last %b", number, count, pose_tuser, pose_tlast);
          errors++;
        end
        count++;
      end
    end
    for (int beat = 0; beat < 7; beat++) begin
      if (received[beat] !== expected[beat]) begin
        $display("ERROR: job %0d beat %0d %h, expected %h", number, beat, received[beat], expected[beat]);
        errors++;
      end
    end
    $display("job %0d: %0d ns, status %h", number, longint'($time) - start, received[6]);
    ahb_write(ADDR_IRQ, 32'd1);
  endtask

  initial begin
    int position;
    int jobs_total;

    $readmemh("tests/cases/sequencer/jobs.hex", jobs);
    repeat (20) @(posedge clk);
    rst_n   <= 1'b1;
    hresetn <= 1'b1;
    repeat (10) @(posedge clk);
    jobs_total = int'(jobs[0]);
    position = 1;
    for (int number = 1; number <= jobs_total; number++) begin
      run_job(position, number);
    end
    if (errors == 0) begin
      $display("SEQUENCER PASS");
    end else begin
      $display("SEQUENCER FAIL: %0d errors", errors);
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #20ms;
    $display("SEQUENCER FAIL: watchdog");
    $finish;
  end

endmodule
