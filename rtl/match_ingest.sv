// Match stream slave that assembles correspondences and checks frame framing.
module match_ingest
  import p3p_pkg::*;
(
  input  logic          clk,
  input  logic          rst,

  // MATCH STREAM
  input  logic [63:0]   match_tdata,
  input  logic          match_tvalid,
  input  logic          match_tuser,
  input  logic          match_tlast,
  output logic          match_tready,

  // CORRESPONDENCE WRITE
  output logic          wr_en,
  output logic [9:0]    wr_index,
  output logic [63:0]   wr_bearing,
  output logic [127:0]  wr_point,

  // FRAME AND JOB
  output logic          frame_done,
  output logic [10:0]   n_total,
  output logic [3:0]    frame_error,
  output logic          ingest_active,
  input  logic          job_done,
  input  logic          hold,
  input  logic          irq
);

  localparam logic [10:0] MAX_CORR = 11'd1024;

  typedef enum logic [1:0] {
    DISCARD,                            // drop beats until one with tuser
    FRAME,
    WAIT_JOB,
    RELEASE                             // job done, wait for hold and irq
  } state_t;

  state_t state_q;
  state_t state_next;

  // PORT REGISTER SLICE
  logic        tready_q;
  logic        slice_valid_q;
  logic [63:0] slice_data_q;
  logic        slice_user_q;
  logic        slice_last_q;
  logic        handshake;
  logic        consume;
  logic        close;

  assign handshake    = match_tvalid & tready_q;
  assign match_tready = tready_q;

  always_ff @(posedge clk) begin
    if (handshake) begin
      slice_data_q <= match_tdata;
      slice_user_q <= match_tuser;
      slice_last_q <= match_tlast;
    end
  end

  // A tlast beat, or a tuser beat that arrives while a frame is open, clears
  // tready at its own handshake so that no later beat is taken before the job
  // ends. The tuser beat then waits in the slice as beat 0 of the next frame.
  assign close = handshake & ((match_tlast & (match_tuser | state_next == FRAME))
                            | (match_tuser & state_next == FRAME));

  always_ff @(posedge clk) begin
    if (rst) begin
      tready_q      <= 1'b0;
      slice_valid_q <= 1'b0;
    end else begin
      tready_q      <= (state_next == DISCARD || state_next == FRAME) & ~close;
      slice_valid_q <= handshake | (slice_valid_q & ~consume);
    end
  end

  // BEAT DECODE
  logic        start_beat;
  logic        frame_beat;
  logic        tuser_in_frame;
  logic        end_beat;
  logic [1:0]  phase_q;
  logic [10:0] count_q;
  logic [63:0] bearing_q;
  logic [63:0] point_low_q;
  logic [10:0] count_next;
  logic        short_tlast;
  logic [1:0]  beat_phase;

  assign start_beat     = slice_valid_q & slice_user_q & (state_q == DISCARD);
  assign tuser_in_frame = slice_valid_q & slice_user_q & (state_q == FRAME);
  assign frame_beat     = start_beat | (slice_valid_q & ~slice_user_q & (state_q == FRAME));
  assign end_beat       = frame_beat & slice_last_q;
  assign consume        = slice_valid_q & (state_q == DISCARD || (state_q == FRAME && !slice_user_q));

  assign beat_phase  = start_beat ? 2'd0 : phase_q;
  assign short_tlast = (beat_phase != 2'd2);
  assign count_next  = count_q + 11'd1;

  // FRAME STATE
  always_comb begin
    state_next = state_q;
    case (state_q)
      DISCARD: begin
        if (end_beat) begin
          state_next = WAIT_JOB;
        end else if (start_beat) begin
          state_next = FRAME;
        end
      end
      FRAME: begin
        if (tuser_in_frame || end_beat) begin
          state_next = WAIT_JOB;
        end
      end
      WAIT_JOB: begin
        if (job_done) begin
          state_next = RELEASE;
        end
      end
      default: begin
        if (!(hold && irq)) begin
          state_next = DISCARD;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state_q <= DISCARD;
    end else begin
      state_q <= state_next;
    end
  end

  // CORRESPONDENCE ASSEMBLY
  always_ff @(posedge clk) begin
    if (rst) begin
      phase_q <= 2'd0;
      count_q <= 11'd0;
    end else if (frame_beat) begin
      phase_q <= (beat_phase == 2'd2) ? 2'd0 : beat_phase + 2'd1;
      if (start_beat) begin
        count_q <= 11'd0;
      end else if (beat_phase == 2'd2 && count_q != MAX_CORR) begin
        count_q <= count_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (frame_beat && beat_phase == 2'd0) begin
      bearing_q <= slice_data_q;
    end
    if (frame_beat && beat_phase == 2'd1) begin
      point_low_q <= slice_data_q;
    end
  end

  assign wr_en      = frame_beat & (beat_phase == 2'd2) & (count_q != MAX_CORR);
  assign wr_index   = count_q[9:0];
  assign wr_bearing = bearing_q;
  assign wr_point   = {slice_data_q, point_low_q};

  // FRAME RESULT
  logic [10:0] final_count;
  logic        final_too_many;

  assign final_count    = wr_en ? count_next : count_q;
  // The count stops at 1,024, so any beat that finds it there is beyond the limit
  assign final_too_many = ~start_beat & (count_q == MAX_CORR);

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_done <= 1'b0;
    end else begin
      frame_done <= tuser_in_frame | end_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      n_total     <= 11'd0;
      frame_error <= ERR_OK;
    end else if (tuser_in_frame || end_beat) begin
      n_total <= start_beat ? 11'd0 : final_count;
      if (tuser_in_frame) begin
        frame_error <= ERR_TUSER;
      end else if (short_tlast) begin
        frame_error <= ERR_BAD_TLAST;
      end else if (final_too_many) begin
        frame_error <= ERR_TOO_MANY;
      end else if (final_count < 11'd3) begin
        frame_error <= ERR_TOO_FEW;
      end else begin
        frame_error <= ERR_OK;
      end
    end
  end

  assign ingest_active = (state_q == FRAME);

endmodule
