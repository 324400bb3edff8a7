// Four-phase request and acknowledge crossing from hclk to the core access bus.
module cdc_handshake (
  // FABRIC SIDE
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        req_start,
  input  logic [11:0] req_addr,
  input  logic [31:0] req_wdata,
  input  logic        req_write,
  output logic        req_busy,
  output logic        resp_valid,
  output logic        resp_error,
  output logic [31:0] resp_rdata,
  output logic        core_reset,       // core domain in reset, seen in hclk

  // CORE SIDE
  input  logic        clk,
  input  logic        rst,
  output logic        acc_valid,
  output logic        acc_write,
  output logic [11:0] acc_addr,
  output logic [31:0] acc_wdata,
  input  logic        acc_done,
  input  logic        acc_error,
  input  logic [31:0] acc_rdata
);

  logic        req_q;
  logic        ack_q;
  logic        ack_fabric;
  logic        req_core;
  logic        reset_state_q;

  // FABRIC HALF
  logic [11:0] req_addr_q;
  logic [31:0] req_wdata_q;
  logic        req_write_q;
  logic        hold_error_q;
  logic [31:0] hold_rdata_q;

  sync_2ff u_ack_sync (
    .clk (hclk),
    .d   (ack_q),
    .q   (ack_fabric)
  );

  sync_2ff u_core_reset_sync (
    .clk (hclk),
    .d   (reset_state_q),
    .q   (core_reset)
  );

  assign req_busy   = req_q | ack_fabric;
  assign resp_valid = req_q & (ack_fabric | core_reset);

  // An acknowledge that is seen wins over a core reset, because the holding
  // registers keep the finished access through that reset.
  assign resp_error = ~ack_fabric | hold_error_q;
  assign resp_rdata = hold_rdata_q;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      req_q <= 1'b0;
    end else if (resp_valid) begin
      req_q <= 1'b0;
    end else if (req_start && !req_busy) begin
      req_q <= 1'b1;
    end
  end

  always_ff @(posedge hclk) begin
    if (req_start && !req_busy) begin
      req_addr_q  <= req_addr;
      req_wdata_q <= req_wdata;
      req_write_q <= req_write;
    end
  end

  // CORE HALF
  logic armed_q;

  // The reset state leaves the core from a flop, so that no gate on the
  // synchronized reset path can glitch into hclk.
  always_ff @(posedge clk) begin
    reset_state_q <= rst;
  end

  sync_2ff u_req_sync (
    .clk (clk),
    .d   (req_q),
    .q   (req_core)
  );

  // The core half takes a request only after it has seen req low once since
  // reset, so a request left pending across a core reset is never replayed.
  always_ff @(posedge clk) begin
    if (rst) begin
      armed_q   <= 1'b0;
      acc_valid <= 1'b0;
      ack_q     <= 1'b0;
    end else begin
      armed_q <= armed_q | ~req_core;
      if (acc_valid) begin
        if (acc_done) begin
          acc_valid <= 1'b0;
          ack_q     <= 1'b1;
        end
      end else if (ack_q) begin
        if (!req_core) begin
          ack_q <= 1'b0;
        end
      end else if (req_core && armed_q) begin
        acc_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!acc_valid && !ack_q && req_core && armed_q) begin
      acc_addr  <= req_addr_q;
      acc_wdata <= req_wdata_q;
      acc_write <= req_write_q;
    end
    if (acc_valid && acc_done) begin
      hold_rdata_q <= acc_rdata;
      hold_error_q <= acc_error;
    end
  end

endmodule
