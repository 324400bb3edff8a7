// Pose emitter seen through the rules of the pose stream.
module observe_pose_emit (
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
  output logic        pose_tuser_seen,
  input  logic        pose_tready,
  output logic        packet_done,
  output logic        irq,
  input  logic        irq_clear,
  input  logic        irq_mask_next,
  output logic        irq_port
);

  logic pose_tuser;

  pose_emit u_pose_emit (
    .pose_tuser (pose_tuser),
    .*
  );

  // pose_tuser marks beat 0 of a packet and has no meaning between beats, so it
  // is compared only while pose_tvalid is high.
  assign pose_tuser_seen = pose_tuser & pose_tvalid;

endmodule
