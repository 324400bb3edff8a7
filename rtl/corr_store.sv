// Correspondence store of four bearing banks and four point banks.
module corr_store (
  input  logic          clk,
  input  logic          rst,
  input  logic          test_en,

  // INGEST WRITE
  input  logic          wr_en,
  input  logic [9:0]    wr_index,
  input  logic [63:0]   wr_bearing,     // {y, x}
  input  logic [127:0]  wr_point,       // {qid, Z, Y, X}

  // SEQUENCER READ
  input  logic          rd_en,
  input  logic [9:0]    rd_index,
  output logic [63:0]   bearing_q,
  output logic [127:0]  point_q
);

  // READ PIPELINE
  logic       read_s1_q;
  logic       read_s2_q;
  logic [1:0] bank_s1_q;
  logic [1:0] bank_s2_q;
  logic [1:0] bank_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_s1_q <= 1'b0;
      read_s2_q <= 1'b0;
    end else begin
      read_s1_q <= rd_en & ~wr_en;
      read_s2_q <= read_s1_q;
    end
  end

  always_ff @(posedge clk) begin
    bank_s1_q <= rd_index[9:8];
    bank_s2_q <= bank_s1_q;
    if (read_s2_q) begin
      bank_q <= bank_s2_q;
    end
  end

  // BANKS
  logic [3:0][63:0]  bearing_data;
  logic [3:0][127:0] point_data;

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic       select;
    logic       gate_enable;
    logic       gclk;
    logic       ce_q;
    logic       we_q;
    logic       capture_q;
    logic [7:0] addr_q;
    logic [63:0]  bearing_wdata_q;
    logic [127:0] point_wdata_q;
    logic [63:0]  bearing_rdata;
    logic [127:0] point_rdata;
    logic [63:0]  bearing_capture_q;
    logic [127:0] point_capture_q;

    assign select = wr_en ? (wr_index[9:8] == bank) : (rd_en & (rd_index[9:8] == bank));

    // The gate stays open one cycle after each access so that ce and the
    // capture strobe can fall.
    assign gate_enable = rst | select | ce_q | capture_q;

    clock_gate u_gate (
      .clk     (clk),
      .enable  (gate_enable),
      .test_en (test_en),
      .gclk    (gclk)
    );

    // MACRO INPUT FLOPS
    always_ff @(posedge gclk) begin
      if (rst) begin
        ce_q      <= 1'b0;
        we_q      <= 1'b0;
        capture_q <= 1'b0;
      end else begin
        ce_q      <= select;
        we_q      <= select & wr_en;
        capture_q <= ce_q & ~we_q;
      end
    end

    // Address and data load on every gated edge without an enable. The macro
    // only looks at them in a cycle with ce, which comes from the same edge.
    always_ff @(posedge gclk) begin
      addr_q          <= wr_en ? wr_index[7:0] : rd_index[7:0];
      bearing_wdata_q <= wr_bearing;
      point_wdata_q   <= wr_point;
    end

    sram_sp_256x64 u_bearing_bank (
      .clk   (clk),
      .ce    (ce_q),
      .we    (we_q),
      .addr  (addr_q),
      .wdata (bearing_wdata_q),
      .rdata (bearing_rdata)
    );

    sram_sp_256x128 u_point_bank (
      .clk   (clk),
      .ce    (ce_q),
      .we    (we_q),
      .addr  (addr_q),
      .wdata (point_wdata_q),
      .rdata (point_rdata)
    );

    // READ CAPTURE
    always_ff @(posedge gclk) begin
      if (capture_q) begin
        bearing_capture_q <= bearing_rdata;
        point_capture_q   <= point_rdata;
      end
    end

    assign bearing_data[bank] = bearing_capture_q;
    assign point_data[bank]   = point_capture_q;
  end

  assign bearing_q = bearing_data[bank_q];
  assign point_q   = point_data[bank_q];

  // Ingest and sequencer never share the store, so a read under a write is a control fault.
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(wr_en && rd_en)) else $error("corr_store: read and write in one cycle");
    end
  end

endmodule
