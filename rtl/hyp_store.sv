// Hypothesis RAM shared by the sequencer and the AHB window.
module hyp_store (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_en,

  // SEQUENCER PORT
  input  logic        seq_rd,
  input  logic        seq_wr,
  input  logic [7:0]  seq_row,
  input  logic [63:0] seq_wdata,
  output logic [63:0] seq_q,
  input  logic        seq_own_req,
  output logic        seq_own,

  // CORE ACCESS BUS
  input  logic        acc_valid,
  input  logic        acc_write,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] acc_addr,         // byte lane bits unused
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] acc_wdata,
  output logic        acc_done,
  output logic        acc_error,
  output logic [31:0] acc_rdata
);

  typedef enum logic [2:0] {
    IDLE,
    READ,                               // macro reads at the end of this cycle
    CAPTURE,
    MERGE,                              // row data valid in the capture flops
    WRITE                               // macro writes at the end of this cycle
  } window_state_t;

  window_state_t window_q;

  // WINDOW ARBITRATION
  logic window_hit;
  logic window_start;
  logic window_reject;
  logic half_q;
  logic write_q;

  assign window_hit    = acc_valid & acc_addr[11] & (window_q == IDLE);
  assign window_reject = window_hit & seq_own_req;

  // An access that arrives while the grant is still falling waits one cycle,
  // because the sequencer's last write may still be in the macro input flops.
  assign window_start  = window_hit & ~seq_own_req & ~seq_own;

  always_ff @(posedge clk) begin
    if (rst) begin
      window_q <= IDLE;
      seq_own  <= 1'b0;
    end else begin
      seq_own <= seq_own_req & (window_q == IDLE);
      case (window_q)
        IDLE:    window_q <= window_start ? READ : IDLE;
        READ:    window_q <= CAPTURE;
        CAPTURE: window_q <= MERGE;
        MERGE:   window_q <= write_q ? WRITE : IDLE;
        default: window_q <= IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (window_start) begin
      half_q  <= acc_addr[2];
      write_q <= acc_write;
    end
  end

  // MACRO INPUT FLOPS
  logic        seq_access;
  logic        window_access;
  logic        access;
  logic        gate_enable;
  logic        gclk;
  logic        ce_q;
  logic        we_q;
  logic        capture_q;
  logic [7:0]  addr_q;
  logic [63:0] wdata_q;
  logic [63:0] rdata;
  logic [63:0] capture_data_q;
  logic [63:0] merged;

  assign seq_access    = seq_own & (seq_rd | seq_wr);
  assign window_access = window_start | (window_q == MERGE && write_q);
  assign access        = seq_access | window_access;
  assign gate_enable   = rst | access | ce_q | capture_q;

  assign merged = half_q ? {acc_wdata, capture_data_q[31:0]} : {capture_data_q[63:32], acc_wdata};

  clock_gate u_gate (
    .clk     (clk),
    .enable  (gate_enable),
    .test_en (test_en),
    .gclk    (gclk)
  );

  always_ff @(posedge gclk) begin
    if (rst) begin
      ce_q      <= 1'b0;
      we_q      <= 1'b0;
      capture_q <= 1'b0;
    end else begin
      ce_q      <= access;
      we_q      <= seq_access ? seq_wr : (window_q == MERGE && write_q);
      capture_q <= ce_q & ~we_q;
    end
  end

  always_ff @(posedge gclk) begin
    if (seq_access) begin
      addr_q <= seq_row;
    end else if (window_start) begin
      addr_q <= acc_addr[10:3];
    end
    if (seq_access) begin
      wdata_q <= seq_wdata;
    end else if (window_q == MERGE) begin
      wdata_q <= merged;
    end
  end

  sram_sp_256x64 u_hyp_ram (
    .clk   (clk),
    .ce    (ce_q),
    .we    (we_q),
    .addr  (addr_q),
    .wdata (wdata_q),
    .rdata (rdata)
  );

  // READ CAPTURE
  always_ff @(posedge gclk) begin
    if (capture_q) begin
      capture_data_q <= rdata;
    end
  end

  assign seq_q = capture_data_q;

  // WINDOW RESPONSE
  assign acc_done  = window_reject | (window_q == MERGE && !write_q) | (window_q == WRITE);
  assign acc_error = window_reject;
  assign acc_rdata = (window_q == MERGE) ? (half_q ? capture_data_q[63:32] : capture_data_q[31:0]) : 32'd0;

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!((seq_rd || seq_wr) && !seq_own)) else $error("hyp_store: sequencer access without grant");
      assert (!(seq_rd && seq_wr)) else $error("hyp_store: sequencer read and write in one cycle");
    end
  end

endmodule
