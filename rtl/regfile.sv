// Register file of 32 words with eight combinational read ports and four write ports.
module regfile
  import p3p_pkg::*;
(
  input  logic                                clk,
  input  logic                                test_en,

  input  logic [READ_PORTS-1:0][4:0]          rd_addr,
  output logic [READ_PORTS-1:0][31:0]         rd_data,

  input  logic [WRITE_PORTS-1:0]              wr_en,
  input  logic [WRITE_PORTS-1:0][4:0]         wr_addr,
  input  logic [WRITE_PORTS-1:0][31:0]        wr_data
);

  logic [REGS-1:0][31:0] words;

  // WRITE DECODE
  logic [REGS-1:0][WRITE_PORTS-1:0] hit;
  logic [REGS-1:0]                  written;

  always_comb begin
    for (int entry = 0; entry < REGS; entry++) begin
      for (int port = 0; port < WRITE_PORTS; port++) begin
        hit[entry][port] = wr_en[port] && (wr_addr[port] == 5'(entry));
      end
      written[entry] = |hit[entry];
    end
  end

  // ENTRIES
  for (genvar entry = 0; entry < REGS; entry++) begin : g_entry
    logic        gclk;
    logic [31:0] next_word;
    logic [31:0] word;

    clock_gate u_gate (
      .clk     (clk),
      .enable  (written[entry]),
      .test_en (test_en),
      .gclk    (gclk)
    );

    // The port hits are one-hot, so the write mux is a plain AND-OR.
    always_comb begin
      next_word = '0;
      for (int port = 0; port < WRITE_PORTS; port++) begin
        next_word |= {32{hit[entry][port]}} & wr_data[port];
      end
    end

    always_ff @(posedge gclk) begin
      word <= next_word;
    end

    assign words[entry] = word;
  end

  // READ TREES
  for (genvar port = 0; port < READ_PORTS; port++) begin : g_read
    logic [15:0][31:0] level1;
    logic [7:0][31:0]  level2;
    logic [3:0][31:0]  level3;
    logic [1:0][31:0]  level4;

    always_comb begin
      for (int k = 0; k < 16; k++) begin
        level1[k] = rd_addr[port][0] ? words[2*k+1] : words[2*k];
      end
      for (int k = 0; k < 8; k++) begin
        level2[k] = rd_addr[port][1] ? level1[2*k+1] : level1[2*k];
      end
      for (int k = 0; k < 4; k++) begin
        level3[k] = rd_addr[port][2] ? level2[2*k+1] : level2[2*k];
      end
      for (int k = 0; k < 2; k++) begin
        level4[k] = rd_addr[port][3] ? level3[2*k+1] : level3[2*k];
      end
      rd_data[port] = rd_addr[port][4] ? level4[1] : level4[0];
    end
  end

  // WRITE CONFLICTS
  for (genvar first = 0; first < WRITE_PORTS; first++) begin : g_conflict
    for (genvar second = first + 1; second < WRITE_PORTS; second++) begin : g_pair
      // Write enables are unknown until the reset has reached the units.
      same_address_write : assert property (@(posedge clk)
        $isunknown(wr_en) || !(wr_en[first] && wr_en[second] && wr_addr[first] == wr_addr[second]))
        else $error("regfile: ports %0d and %0d write register %0d in one cycle",
                    first, second, wr_addr[first]);
    end
  end

endmodule
