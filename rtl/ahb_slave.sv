// AHB-Lite slave for the register map and the hypothesis RAM window.
module ahb_slave (
  input  logic        hclk,
  input  logic        hresetn,

  // AHB-LITE
  input  logic        hsel,
  input  logic [11:0] haddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  htrans,           // BUSY is treated as IDLE
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,

  // CROSSING
  output logic        req_start,
  output logic [11:0] req_addr,
  output logic [31:0] req_wdata,
  output logic        req_write,
  input  logic        req_busy,
  input  logic        resp_valid,
  input  logic        resp_error,
  input  logic [31:0] resp_rdata,
  input  logic        core_reset
);

  typedef enum logic [2:0] {
    IDLE,
    PEND,                               // data phase, crossing not yet started
    WAIT,                               // data phase, request in the crossing
    ERROR1,
    ERROR2
  } state_t;

  state_t state_q;
  state_t state_next;

  logic        address_phase;
  logic        word_access;
  logic        mapped;
  logic [11:0] addr_q;
  logic        write_q;

  // ADDRESS PHASE DECODE
  assign address_phase = hsel & htrans[1] & hready;
  assign word_access   = (hsize == 3'b010) & (haddr[1:0] == 2'b00);
  assign mapped        = haddr[11] | (haddr[10:2] <= 9'd12);

  always_ff @(posedge hclk) begin
    if (address_phase) begin
      addr_q  <= haddr;
      write_q <= hwrite;
    end
  end

  // TRANSFER STATE
  assign req_start = (state_q == PEND) & ~core_reset & ~req_busy;
  assign req_addr  = addr_q;
  assign req_wdata = hwdata;
  assign req_write = write_q;

  always_comb begin
    state_next = state_q;
    case (state_q)
      PEND: begin
        if (core_reset) begin
          state_next = ERROR1;
        end else if (!req_busy) begin
          state_next = WAIT;
        end
      end
      WAIT: begin
        if (resp_valid) begin
          state_next = resp_error ? ERROR1 : IDLE;
        end
      end
      ERROR1: begin
        state_next = ERROR2;
      end
      default: begin
        if (address_phase) begin
          state_next = (word_access && mapped && !core_reset) ? PEND : ERROR1;
        end else begin
          state_next = IDLE;
        end
      end
    endcase
  end

  // PORT FLOPS
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      state_q   <= IDLE;
      hreadyout <= 1'b1;
      hresp     <= 1'b0;
    end else begin
      state_q   <= state_next;
      hreadyout <= (state_next == IDLE) | (state_next == ERROR2);
      hresp     <= (state_next == ERROR1) | (state_next == ERROR2);
    end
  end

  always_ff @(posedge hclk) begin
    if (state_q == WAIT && resp_valid && !write_q) begin
      hrdata <= resp_rdata;
    end
  end

endmodule
