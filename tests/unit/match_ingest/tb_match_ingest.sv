`timescale 1ps/1ps

module tb_match_ingest;
  import p3p_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic rst;

  always #588 clk = ~clk;

  // DUT
  logic [63:0]  match_tdata  = '0;
  logic         match_tvalid = 1'b0;
  logic         match_tuser  = 1'b0;
  logic         match_tlast  = 1'b0;
  logic         match_tready;
  logic         wr_en;
  logic [9:0]   wr_index;
  logic [63:0]  wr_bearing;
  logic [127:0] wr_point;
  logic         frame_done;
  logic [10:0]  n_total;
  logic [3:0]   frame_error;
  logic         ingest_active;
  logic         job_done = 1'b0;
  logic         hold     = 1'b0;
  logic         irq      = 1'b0;
  logic         rd_en    = 1'b0;
  logic [9:0]   rd_index = '0;
  logic [63:0]  bearing_q;
  logic [127:0] point_q;

  reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (1'b0),
    .rst       (rst)
  );

  match_ingest dut (
    .clk           (clk),
    .rst           (rst),
    .match_tdata   (match_tdata),
    .match_tvalid  (match_tvalid),
    .match_tuser   (match_tuser),
    .match_tlast   (match_tlast),
    .match_tready  (match_tready),
    .wr_en         (wr_en),
    .wr_index      (wr_index),
    .wr_bearing    (wr_bearing),
    .wr_point      (wr_point),
    .frame_done    (frame_done),
    .n_total       (n_total),
    .frame_error   (frame_error),
    .ingest_active (ingest_active),
    .job_done      (job_done),
    .hold          (hold),
    .irq           (irq)
  );

  corr_store u_store (
    .clk        (clk),
    .rst        (rst),
    .test_en    (1'b0),
    .wr_en      (wr_en),
    .wr_index   (wr_index),
    .wr_bearing (wr_bearing),
    .wr_point   (wr_point),
    .rd_en      (rd_en),
    .rd_index   (rd_index),
    .bearing_q  (bearing_q),
    .point_q    (point_q)
  );

  int failures = 0;

  task automatic fail(string text);
    failures++;
    $display("BENCH FAIL %0t %s", $time, text);
  endtask

  logic job_done_seen = 1'b0;
  int   check_count = 0;
  int   accepted_beats = 0;

  // MONITORS
  logic handshake_seen = 1'b0;
  logic last_seen      = 1'b0;
  logic ends_frame_seen = 1'b0;
  bit   tlast_checked  = 1;
  logic rst_seen       = 1'b0;
  int   handshakes_in_reset = 0;

  always @(posedge clk) begin
    handshake_seen <= match_tvalid & match_tready;
    last_seen      <= match_tvalid & match_tready & match_tlast;
    ends_frame_seen <= tlast_checked;
    rst_seen       <= rst;
    if (match_tvalid && match_tready) begin
      accepted_beats++;
    end
  end

  always @(negedge clk) begin
    if (rst_seen && match_tready) begin
      fail("tready high in core reset");
    end
    if (last_seen && ends_frame_seen && match_tready && !job_done_seen) begin
      fail("tready high in the cycle after the tlast handshake");
    end
  end

  // BEAT SOURCE
  typedef struct {
    logic [63:0] data;
    bit          user;
    bit          last;
  } beat_t;

  beat_t beats [$];
  int    gap_percent = 30;

  initial begin
    beat_t beat;
    forever begin
      @(posedge clk);
      #50;
      if (match_tvalid && handshake_seen !== 1'b1) begin
        continue;
      end
      match_tvalid = 1'b0;
      if (beats.size() > 0 && $urandom_range(99) >= gap_percent) begin
        beat = beats.pop_front();
        match_tdata  = beat.data;
        match_tuser  = beat.user;
        match_tlast  = beat.last;
        match_tvalid = 1'b1;
      end
    end
  end

  // FRAME RESULTS AND JOB
  typedef struct {
    int   count;
    logic [3:0] error;
    int   check;                        // correspondences to read back
  } result_t;

  result_t results [$];
  int      job_delay = 20;
  bit      auto_job = 1;
  bit      job_pending = 0;
  int      frames_done = 0;
  int      cut_base = 0;

  always @(posedge clk) begin
    job_done_seen <= job_done;
    if (frame_done) begin
      result_t expected;
      frames_done++;
      if (job_pending) begin
        fail("frame_done while a job is pending");
      end
      job_pending = 1;
      if (results.size() == 0) begin
        fail($sformatf("unexpected frame_done n=%0d error=%0d", n_total, frame_error));
      end else begin
        expected = results.pop_front();
        check_count = expected.check;
        if (n_total != expected.count || frame_error != expected.error) begin
          fail($sformatf("frame result n=%0d error=%0d, expected n=%0d error=%0d",
                         n_total, frame_error, expected.count, expected.error));
        end
      end
    end
  end

  // Stands in for the sequencer and the result stream: checks the stored
  // frame, then ends the job.
  logic [63:0]  bearing_model [0:1023];
  logic [127:0] point_model [0:1023];

  // Reads go out in random order with random gaps, and each one is
  // checked in the third cycle after its request.
  task automatic read_check(int count);
    int order [$];
    int issued [$];
    int slot [3];
    bit slot_valid [3];
    int next = 0;
    for (int k = 0; k < count; k++) begin
      order.push_back(k);
    end
    order.shuffle();
    slot_valid = '{0, 0, 0};
    while (next < count || slot_valid[0] || slot_valid[1] || slot_valid[2]) begin
      @(posedge clk);
      #50;
      if (slot_valid[2]) begin
        int k = slot[2];
        if (bearing_q !== bearing_model[k] || point_q !== point_model[k]) begin
          fail($sformatf("correspondence %0d read %h %h, expected %h %h",
                         k, bearing_q, point_q, bearing_model[k], point_model[k]));
        end
      end
      slot[2] = slot[1];
      slot_valid[2] = slot_valid[1];
      slot[1] = slot[0];
      slot_valid[1] = slot_valid[0];
      rd_en = (next < count) && ($urandom_range(99) < 70);
      slot_valid[0] = rd_en;
      if (rd_en) begin
        rd_index = order[next][9:0];
        slot[0] = order[next];
        next++;
      end else begin
        rd_index = $urandom_range(1023);
      end
    end
    rd_en = 1'b0;
  endtask

  initial begin
    forever begin
      @(posedge clk);
      if (job_pending && auto_job) begin
        if (check_count > 0) begin
          read_check(check_count);
        end
        repeat (job_delay) @(posedge clk);
        if (match_tready) begin
          fail("tready high during the job");
        end
        #50;
        job_done = 1'b1;
        irq = hold;
        @(posedge clk);
        #50;
        job_done = 1'b0;
        job_pending = 0;
      end
    end
  end

  // FRAME BUILDERS
  int unsigned serial = 1;

  function automatic logic [63:0] next_word();
    serial++;
    return {serial, ~serial};
  endfunction

  // Queues count whole correspondences plus extra beats, with tuser on the
  // first and tlast on the final beat, and records the data for read-back.
  task automatic push_frame(int count, int extra = 0, bit with_user = 1, bit with_last = 1);
    beat_t beat;
    int    total = 3 * count + extra;
    for (int i = 0; i < total; i++) begin
      beat.data = next_word();
      beat.user = with_user && (i == 0);
      beat.last = with_last && (i == total - 1);
      if (i / 3 < 1024) begin
        case (i % 3)
          0: bearing_model[i / 3] = beat.data;
          1: point_model[i / 3][63:0] = beat.data;
          default: point_model[i / 3][127:64] = beat.data;
        endcase
      end
      beats.push_back(beat);
    end
  endtask

  task automatic expect_result(int count, logic [3:0] error, int check = 0);
    result_t result;
    result.count = count;
    result.error = error;
    result.check = check;
    results.push_back(result);
  endtask

  task automatic wait_idle();
    while (beats.size() > 0 || match_tvalid || job_pending || results.size() > 0) begin
      @(posedge clk);
    end
    repeat (30) @(posedge clk);
  endtask

  task automatic core_reset(int cycles);
    @(posedge clk);
    #50;
    rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    #50;
    rst_n = 1'b1;
  endtask

  localparam int RST_N_MIN = 16;

  // TESTS
  initial begin
    beat_t beat;
    int    frames_before;

    // A tuser beat offered through reset goes in only after it
    beat.data = 64'h0123_4567_89AB_CDEF;
    beat.user = 1;
    beat.last = 0;
    while (rst !== 1'b1) @(posedge clk);
    #50;
    match_tdata  = beat.data;
    match_tuser  = 1'b1;
    match_tvalid = 1'b1;
    bearing_model[0] = beat.data;
    repeat (RST_N_MIN) @(posedge clk);
    #50;
    rst_n = 1'b1;
    serial = 100;
    begin
      beat_t rest;
      for (int i = 1; i < 12; i++) begin
        rest.data = next_word();
        rest.user = 0;
        rest.last = (i == 11);
        if (i % 3 == 0) bearing_model[i / 3] = rest.data;
        if (i % 3 == 1) point_model[i / 3][63:0] = rest.data;
        if (i % 3 == 2) point_model[i / 3][127:64] = rest.data;
        beats.push_back(rest);
      end
    end
    expect_result(4, ERR_OK, 4);
    wait_idle();
    if (accepted_beats != 12) begin
      fail($sformatf("first frame took %0d beats", accepted_beats));
    end

    // Normal frames and the three smallest sizes
    $display("phase normal");
    push_frame(7);
    expect_result(7, ERR_OK, 7);
    wait_idle();
    push_frame(3);
    expect_result(3, ERR_OK, 3);
    wait_idle();
    push_frame(2);
    expect_result(2, ERR_TOO_FEW);
    wait_idle();

    // Malformed frames
    $display("phase malformed");
    push_frame(5, 1);
    expect_result(5, ERR_BAD_TLAST);
    wait_idle();
    push_frame(5, 2);
    expect_result(5, ERR_BAD_TLAST);
    wait_idle();
    push_frame(0, 1);
    expect_result(0, ERR_BAD_TLAST);
    wait_idle();
    push_frame(1, 0);
    expect_result(1, ERR_TOO_FEW);
    wait_idle();

    // tuser inside a frame: that beat starts the next frame
    push_frame(4, 1, 1, 0);
    push_frame(6);
    expect_result(4, ERR_TUSER);
    expect_result(6, ERR_OK, 6);
    wait_idle();

    // Bad tlast and tuser together: tuser has priority
    push_frame(3, 2, 1, 0);
    push_frame(0, 1);
    expect_result(3, ERR_TUSER);
    expect_result(0, ERR_BAD_TLAST);
    wait_idle();

    // Largest frame and one correspondence more
    $display("phase size limits");
    gap_percent = 0;
    push_frame(1024);
    expect_result(1024, ERR_OK, 1024);
    wait_idle();
    push_frame(1025);
    expect_result(1024, ERR_TOO_MANY, 1024);
    wait_idle();
    push_frame(1026, 1);
    expect_result(1024, ERR_BAD_TLAST);
    wait_idle();
    gap_percent = 30;

    // Beats without tuser between frames are dropped
    $display("phase discard");
    tlast_checked = 0;
    push_frame(2, 0, 0, 1);
    push_frame(4);
    expect_result(4, ERR_OK, 4);
    wait_idle();

    // Back-to-back frames: tlast then the next tuser beat at once
    $display("phase back-to-back");
    tlast_checked = 1;
    gap_percent = 0;
    job_delay = 3;
    for (int i = 0; i < 4; i++) begin
      push_frame(3 + i);
      expect_result(3 + i, ERR_OK, (i == 3) ? 6 : 0);
    end
    wait_idle();
    gap_percent = 30;
    job_delay = 20;

    // Hold keeps tready low until irq is cleared
    $display("phase hold");
    hold = 1'b1;
    push_frame(3);
    push_frame(4);
    expect_result(3, ERR_OK);
    expect_result(4, ERR_OK, 4);
    while (!job_done) @(posedge clk);
    repeat (40) begin
      @(posedge clk);
      if (match_tready) begin
        fail("tready high with hold and irq set");
      end
    end
    #50;
    irq = 1'b0;
    while (!job_done) @(posedge clk);
    repeat (5) @(posedge clk);
    #50;
    irq = 1'b0;
    hold = 1'b0;
    wait_idle();

    // Core reset in mid-frame, at and between correspondence boundaries
    $display("phase core reset");
    tlast_checked = 0;
    for (int cut = 3; cut < 9; cut++) begin
      gap_percent = 0;
      auto_job = 1;
      cut_base = accepted_beats;
      push_frame(4);
      while (accepted_beats < cut_base + cut) @(posedge clk);
      frames_before = frames_done;
      core_reset(RST_N_MIN);
      wait_idle_beats();
      repeat (30) @(posedge clk);
      if (frames_done != frames_before) begin
        fail($sformatf("cut frame (cut at beat %0d) was taken as a frame", cut));
      end
      job_pending = 0;
      push_frame(3);
      expect_result(3, ERR_OK, 3);
      wait_idle();
    end

    // Core reset during a job reopens the stream
    push_frame(5);
    expect_result(5, ERR_OK);
    auto_job = 0;
    while (!job_pending) @(posedge clk);
    core_reset(RST_N_MIN);
    job_pending = 0;
    auto_job = 1;
    push_frame(3);
    expect_result(3, ERR_OK, 3);
    wait_idle();

    $display("frames %0d, beats %0d", frames_done, accepted_beats);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d failures", failures);
    end
    $finish;
  end

  task automatic wait_idle_beats();
    while (beats.size() > 0 || match_tvalid) begin
      @(posedge clk);
    end
  endtask

  initial begin
    #50ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
