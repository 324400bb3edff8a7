// Self-checking testbench of the register file against a behavioural copy.
module regfile_tb;
  import p3p_pkg::*;

  localparam int CYCLES = 20000;

  logic clk = 1'b0;
  logic test_en;
  logic [READ_PORTS-1:0][4:0]   rd_addr;
  logic [READ_PORTS-1:0][31:0]  rd_data;
  logic [WRITE_PORTS-1:0]       wr_en;
  logic [WRITE_PORTS-1:0][4:0]  wr_addr;
  logic [WRITE_PORTS-1:0][31:0] wr_data;

  regfile dut (.*);

  always #5 clk = ~clk;

  logic [31:0] model [REGS];
  logic [REGS-1:0] known;
  int errors;
  int reads;
  int writes;

  task automatic fail(string text);
    errors++;
    if (errors <= 10) $display("regfile: ERROR %s", text);
  endtask

  initial begin
    int corrupt_cycle;
    int conflict_cycle;
    int addresses [$];

    // +corrupt=N spoils the copy of one written word in cycle N, +conflict=N
    // writes one register from two ports in cycle N. Both must fail.
    if (!$value$plusargs("corrupt=%d", corrupt_cycle)) corrupt_cycle = -1;
    if (!$value$plusargs("conflict=%d", conflict_cycle)) conflict_cycle = -1;
    for (int entry = 0; entry < REGS; entry++) addresses.push_back(entry);

    test_en = 1'b0;
    rd_addr = '0;
    wr_en = '0;
    wr_addr = '0;
    wr_data = '0;
    known = '0;

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);

      // Distinct write addresses, fewer writes late in the run so that old words are read too.
      addresses.shuffle();
      for (int port = 0; port < WRITE_PORTS; port++) begin
        wr_en[port] = $urandom_range(99) < ((cycle < CYCLES / 2) ? 60 : 15);
        wr_addr[port] = 5'(addresses[port]);
        wr_data[port] = $urandom();
      end
      if (cycle == conflict_cycle) begin
        wr_en[1:0] = 2'b11;
        wr_addr[1] = wr_addr[0];
      end
      for (int port = 0; port < READ_PORTS; port++) begin
        rd_addr[port] = 5'($urandom());
      end
      if ($urandom_range(3) == 0) rd_addr[$urandom_range(READ_PORTS - 1)] = wr_addr[0];

      // Reads return the word before this cycle's writes.
      #1;
      for (int port = 0; port < READ_PORTS; port++) begin
        if (known[rd_addr[port]]) begin
          reads++;
          if (rd_data[port] !== model[rd_addr[port]]) begin
            fail($sformatf("cycle %0d: port %0d read r%0d=%h, expected %h", cycle, port,
                           rd_addr[port], rd_data[port], model[rd_addr[port]]));
          end
        end
      end

      @(posedge clk);
      for (int port = 0; port < WRITE_PORTS; port++) begin
        if (wr_en[port]) begin
          writes++;
          model[wr_addr[port]] = wr_data[port];
          known[wr_addr[port]] = 1'b1;
          if (cycle == corrupt_cycle) model[wr_addr[port]][5] = ~model[wr_addr[port]][5];
        end
      end
    end

    if (known != '1) fail("some registers were never written");
    if (errors != 0) $fatal(1, "regfile: FAIL %0d errors in %0d reads", errors, reads);
    $display("regfile: PASS %0d reads, %0d writes", reads, writes);
    $finish;
  end

endmodule
