// Result packet master on the pose stream, with the interrupt flag.
module pose_emit (
  input  logic        clk,
  input  logic        rst,

  input  logic [63:0] beat_data,
  input  logic        beat_valid,
  input  logic        beat_first,
  input  logic        beat_last,
  output logic        beat_ready,

  output logic [63:0] pose_tdata,
  output logic        pose_tvalid,
  output logic        pose_tlast,
  output logic        pose_tuser,
  input  logic        pose_tready,

  output logic        packet_done,
  output logic        irq,
  input  logic        irq_clear
);

  // HOLDING ENTRY
  // The holding entry moves to the port register only while the port register
  // is empty. Only pose_tvalid and irq see pose_tready, so the entry and
  // beat_ready stay off the port input's timing path. A packet then takes two
  // cycles per beat, which is of no consequence for seven beats per job.
  logic [63:0] held_data;
  logic        held_first;
  logic        held_last;
  logic        held_valid;
  logic        take;
  logic        move;

  assign take = beat_valid & beat_ready;
  assign move = held_valid & ~pose_tvalid;

  always_ff @(posedge clk) begin
    if (take) begin
      held_data  <= beat_data;
      held_first <= beat_first;
      held_last  <= beat_last;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      held_valid <= 1'b0;
      beat_ready <= 1'b0;
    end else begin
      held_valid <= take | (held_valid & ~move);
      beat_ready <= ~(take | (held_valid & ~move));
    end
  end

  // PORT REGISTER
  logic accepted;

  assign accepted = pose_tvalid & pose_tready;

  always_ff @(posedge clk) begin
    if (move) begin
      pose_tdata <= held_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pose_tvalid <= 1'b0;
      pose_tlast  <= 1'b0;
      pose_tuser  <= 1'b0;
    end else if (move) begin
      pose_tvalid <= 1'b1;
      pose_tlast  <= held_last;
      pose_tuser  <= held_first;
    end else if (accepted) begin
      pose_tvalid <= 1'b0;
    end
  end

  // COMPLETION
  // The port register empties only by a handshake, so the fall of pose_tvalid
  // after a last beat marks the end of the packet without pose_tready.
  logic last_offered;

  always_ff @(posedge clk) begin
    if (rst) begin
      last_offered <= 1'b0;
    end else begin
      last_offered <= pose_tvalid & pose_tlast;
    end
  end

  assign packet_done = last_offered & ~pose_tvalid;

  // A completion in the cycle of a clear keeps irq set, to avoid losing the
  // interrupt of a packet that software has not seen yet.
  always_ff @(posedge clk) begin
    if (rst) begin
      irq <= 1'b0;
    end else if (accepted && pose_tlast) begin
      irq <= 1'b1;
    end else if (irq_clear) begin
      irq <= 1'b0;
    end
  end

endmodule
