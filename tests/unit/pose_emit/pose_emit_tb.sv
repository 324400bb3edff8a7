// Unit testbench of the result packet master under random stalls and resets.
`timescale 1ns / 1ps
module pose_emit_tb;

  logic        clk = 1'b0;
  logic        rst;
  logic [63:0] beat_data;
  logic        beat_valid;
  logic        beat_first;
  logic        beat_last;
  logic        beat_ready;
  logic [63:0] pose_tdata;
  logic        pose_tvalid;
  logic        pose_tlast;
  logic        pose_tuser;
  logic        pose_tready;
  logic        packet_done;
  logic        irq;
  logic        irq_clear;

  always #1 clk = ~clk;

  pose_emit dut (.*);

  int errors = 0;

  task automatic fail(input string message);
    $error("%s", message);
    errors++;
  endtask

  // SCOREBOARD
  logic [63:0] sent_data [$];
  logic        sent_first [$];
  logic        sent_last [$];

  int packets_sent = 0;
  int port_beat = 0;
  int packets_seen = 0;
  int beats_seen = 0;
  int stall_cycles = 0;
  int irq_clears = 0;

  // DRIVER STATE
  int          beat_number;
  int          gap;
  int          stall_percent;
  bit          draining;
  bit          expect_irq;
  logic [63:0] packet [7];

  // PREVIOUS CYCLE
  logic        was_beat_valid;
  logic        was_beat_ready;
  logic        was_tvalid;
  logic        was_tready;
  logic        was_tlast;
  logic        was_tuser;
  logic [63:0] was_tdata;
  logic        was_irq_clear;

  task automatic new_packet();
    foreach (packet[k]) begin
      packet[k] = {$urandom, $urandom};
    end
    beat_number = 0;
  endtask

  task automatic drive_beat();
    beat_valid = 1'b1;
    beat_data  = packet[beat_number];
    beat_first = (beat_number == 0);
    beat_last  = (beat_number == 6);
  endtask

  task automatic save_cycle();
    was_beat_valid = beat_valid;
    was_beat_ready = beat_ready;
    was_tvalid     = pose_tvalid;
    was_tready     = pose_tready;
    was_tlast      = pose_tlast;
    was_tuser      = pose_tuser;
    was_tdata      = pose_tdata;
    was_irq_clear  = irq_clear;
  endtask

  // Outputs come from flops: flipping every input between edges must not
  // move any of them.
  task automatic check_no_input_path();
    logic [69:0] outputs_before;
    outputs_before = {packet_done, irq, beat_ready, pose_tvalid, pose_tlast, pose_tuser, pose_tdata};
    beat_valid  = ~beat_valid;
    beat_first  = ~beat_first;
    beat_last   = ~beat_last;
    beat_data   = ~beat_data;
    pose_tready = ~pose_tready;
    irq_clear   = ~irq_clear;
    #0.1;
    if ({packet_done, irq, beat_ready, pose_tvalid, pose_tlast, pose_tuser, pose_tdata} !== outputs_before) begin
      fail("an output follows an input within the cycle");
    end
    beat_valid  = ~beat_valid;
    beat_first  = ~beat_first;
    beat_last   = ~beat_last;
    beat_data   = ~beat_data;
    pose_tready = ~pose_tready;
    irq_clear   = ~irq_clear;
    #0.1;
  endtask

  // One cycle: judge the edge that just passed, then drive the next cycle
  task automatic run_cycle(input bit in_reset);
    bit taken_down;
    bit taken_up;

    @(negedge clk);
    taken_down = was_tvalid && was_tready;
    taken_up   = was_beat_valid && was_beat_ready;

    if (in_reset) begin
      if (pose_tvalid !== 1'b0 || beat_ready !== 1'b0 || irq !== 1'b0 || packet_done !== 1'b0) begin
        fail("port active during reset");
      end
    end else begin
      if (taken_down) begin
        beats_seen++;
        if (sent_data.size() == 0) begin
          fail("beat on the pose stream that was never sent");
        end else begin
          if (was_tdata !== sent_data[0] || was_tuser !== sent_first[0] || was_tlast !== sent_last[0]) begin
            fail($sformatf("beat %h user %0b last %0b, expected %h %0b %0b", was_tdata, was_tuser, was_tlast, sent_data[0], sent_first[0], sent_last[0]));
          end
          if (was_tuser !== (port_beat == 0) || was_tlast !== (port_beat == 6)) begin
            fail($sformatf("beat %0d of a packet with user %0b last %0b", port_beat, was_tuser, was_tlast));
          end
          port_beat = was_tlast ? 0 : port_beat + 1;
          void'(sent_data.pop_front());
          void'(sent_first.pop_front());
          void'(sent_last.pop_front());
        end
      end
      if (was_tvalid && !was_tready) begin
        stall_cycles++;
        if (pose_tvalid !== 1'b1 || pose_tdata !== was_tdata || pose_tlast !== was_tlast || pose_tuser !== was_tuser) begin
          fail("pose stream changed while stalled");
        end
      end
      if (packet_done !== (taken_down && was_tlast)) begin
        fail($sformatf("packet_done %0b after tlast handshake %0b", packet_done, taken_down && was_tlast));
      end
      if (packet_done) begin
        packets_seen++;
      end
      if (taken_down && was_tlast) begin
        expect_irq = 1'b1;
      end else if (was_irq_clear) begin
        expect_irq = 1'b0;
      end
      if (irq !== expect_irq) begin
        fail($sformatf("irq %0b expected %0b", irq, expect_irq));
      end
      if (taken_up) begin
        sent_data.push_back(beat_data);
        sent_first.push_back(beat_first);
        sent_last.push_back(beat_last);
        if (beat_number == 6) begin
          packets_sent++;
          new_packet();
          gap = draining ? 1_000_000 : $urandom_range(6);
        end else begin
          beat_number++;
          gap = ($urandom_range(3) == 0) ? $urandom_range(2) : 0;
        end
      end
    end

    if (in_reset) begin
      beat_valid = 1'b0;
    end else if (!beat_valid || taken_up) begin
      if (gap > 0) begin
        gap--;
        beat_valid = 1'b0;
      end else begin
        drive_beat();
      end
    end
    pose_tready = ($urandom_range(99) >= stall_percent);
    irq_clear   = irq && ($urandom_range(9) == 0);
    if (irq_clear) begin
      irq_clears++;
    end
    check_no_input_path();
    save_cycle();
  endtask

  task automatic hold_reset(input int cycles);
    rst = 1'b1;
    repeat (cycles) begin
      run_cycle(1'b1);
    end
    rst = 1'b0;
    sent_data.delete();
    sent_first.delete();
    sent_last.delete();
    expect_irq = 1'b0;
    port_beat = 0;
    new_packet();
    gap = 0;
  endtask

  // SEQUENCE
  initial begin
    rst         = 1'b1;
    beat_valid  = 1'b0;
    beat_data   = '0;
    beat_first  = 1'b0;
    beat_last   = 1'b0;
    pose_tready = 1'b0;
    irq_clear   = 1'b0;
    stall_percent = 0;
    draining    = 1'b0;
    expect_irq  = 1'b0;
    new_packet();
    save_cycle();
    hold_reset(3);

    // Ready always high, then increasing stall rates
    for (int rate = 0; rate <= 90; rate += 30) begin
      stall_percent = rate;
      repeat (3000) begin
        run_cycle(1'b0);
      end
    end

    // Core reset in each beat of a packet, then traffic again
    stall_percent = 40;
    for (int cut = 0; cut < 40; cut++) begin
      repeat ($urandom_range(30, 1)) begin
        run_cycle(1'b0);
      end
      hold_reset($urandom_range(3, 1));
      repeat (60) begin
        run_cycle(1'b0);
      end
    end

    // Finish the packet in progress and check that it left the port
    draining = 1'b1;
    stall_percent = 0;
    repeat (100) begin
      run_cycle(1'b0);
    end
    if (sent_data.size() != 0) begin
      fail($sformatf("%0d beats never left the pose stream", sent_data.size()));
    end

    $display("pose_emit: %0d packets sent, %0d completed, %0d beats, %0d stall cycles, %0d irq clears", packets_sent, packets_seen, beats_seen, stall_cycles, irq_clears);
    if (packets_seen < 500) begin
      fail("too few packets completed");
    end
    if (errors != 0) begin
      $fatal(1, "pose_emit: %0d errors", errors);
    end
    $display("pose_emit: PASS");
    $finish;
  end

  initial begin
    #2_000_000;
    $fatal(1, "pose_emit: watchdog");
  end

endmodule
