// Self-checking testbench of the compare unit against vectors of the FP32 model.
module fcmp_tb;
  import p3p_pkg::*;

  localparam int MAX_VECTORS = 16384;
  localparam int LATENCY     = 2;            // issue cycle to write cycle

  logic clk = 1'b0;
  logic rst;
  logic kill;
  logic issue;
  logic [2:0] op;
  logic [3:0] sel_a, sel_b, sel_c;
  logic [4:0] dst;
  logic wr;
  logic [1:0] flag_dst;
  logic [READ_PORTS-1:0][31:0] rd_data;
  logic wr_en;
  logic [4:0] wr_addr;
  logic [31:0] wr_data;
  logic flag_valid;
  logic flag;
  logic [1:0] flag_dst_q;

  fcmp dut (.*);

  always #5 clk = ~clk;

  // VECTORS
  logic [135:0] vectors [MAX_VECTORS];
  int           vector_count;

  // SCOREBOARD
  typedef struct {
    int          index;
    logic        write;
    logic [4:0]  addr;
    logic [1:0]  flag_dst;
  } result_t;

  result_t scheduled [int];
  int      pending [$];
  int      errors;
  int      checked;
  int      killed;
  int      corrupt_index;

  task automatic fail(string text);
    errors++;
    if (errors <= 10) $display("fcmp: ERROR %s", text);
  endtask

  task automatic place_operands(logic [31:0] a, logic [31:0] b, logic [31:0] c);
    int ports [$];
    for (int port = 0; port < READ_PORTS; port++) begin
      rd_data[port] = $urandom();
      ports.push_back(port);
    end
    ports.shuffle();
    sel_a = 4'(ports[0]);
    sel_b = 4'(ports[1]);
    sel_c = 4'(ports[2]);
    rd_data[ports[0]] = a;
    rd_data[ports[1]] = b;
    rd_data[ports[2]] = c;
    if (a == FP_ZERO && $urandom_range(1) == 1) sel_a = SEL_ZERO;
    if (b == FP_ONE && $urandom_range(1) == 1) sel_b = SEL_ONE;
    if (c == FP_ZERO && $urandom_range(1) == 1) sel_c = 4'($urandom_range(15, 10));
  endtask

  initial begin
    string   path;
    int      cycle;
    int      index;
    result_t expect_result;

    if (!$value$plusargs("vectors=%s", path)) path = "tests/cases/fcmp/vectors.hex";
    if (!$value$plusargs("corrupt=%d", corrupt_index)) corrupt_index = -1;
    // Unused rows keep all ones, which no vector has in its op digit.
    for (int i = 0; i < MAX_VECTORS; i++) vectors[i] = '1;
    $readmemh(path, vectors);
    vector_count = 0;
    while (vector_count < MAX_VECTORS && vectors[vector_count] != '1) vector_count++;
    if (vector_count == 0) $fatal(1, "fcmp: no vectors in %s", path);
    if (corrupt_index >= 0) vectors[corrupt_index][4] = ~vectors[corrupt_index][4];
    if (corrupt_index >= 0) vectors[corrupt_index][0] = ~vectors[corrupt_index][0];
    for (int i = 0; i < vector_count; i++) pending.push_back(i);

    // RESET
    rst = 1'b1;
    kill = 1'b0;
    issue = 1'b0;
    op = '0;
    sel_a = '0;
    sel_b = '0;
    sel_c = '0;
    dst = '0;
    wr = 1'b0;
    flag_dst = '0;
    rd_data = '0;
    repeat (3) @(negedge clk);
    rst = 1'b0;

    // RUN
    cycle = 0;
    while (pending.size() != 0 || scheduled.num() != 0) begin
      @(negedge clk);

      // Check the write port and the flag of this cycle.
      if (scheduled.exists(cycle)) begin
        expect_result = scheduled[cycle];
        scheduled.delete(cycle);
        index = expect_result.index;
        checked++;
        if (wr_en !== expect_result.write || flag_valid !== (expect_result.flag_dst != FLAG_NONE)) begin
          fail($sformatf("vector %0d: wr_en=%b flag_valid=%b, expected %b %b", index, wr_en, flag_valid,
                         expect_result.write, expect_result.flag_dst != FLAG_NONE));
        end
        if (wr_en && (wr_addr !== expect_result.addr || wr_data !== vectors[index][35:4])) begin
          fail($sformatf("vector %0d: op %0d a=%h b=%h c=%h wrote r%0d=%h, expected r%0d=%h", index,
                         vectors[index][135:132], vectors[index][131:100], vectors[index][99:68],
                         vectors[index][67:36], wr_addr, wr_data, expect_result.addr, vectors[index][35:4]));
        end
        if (flag_valid && (flag !== vectors[index][0] || flag_dst_q !== expect_result.flag_dst)) begin
          fail($sformatf("vector %0d: op %0d a=%h b=%h flag %b to %0d, expected %b to %0d", index,
                         vectors[index][135:132], vectors[index][131:100], vectors[index][99:68],
                         flag, flag_dst_q, vectors[index][0], expect_result.flag_dst));
        end
      end else if (wr_en !== 1'b0 || flag_valid !== 1'b0) begin
        fail($sformatf("unexpected write or flag in cycle %0d", cycle));
      end

      // Drive the next issue slot. Every vector is checked on the write port or the flag.
      issue = 1'b0;
      kill = 1'b0;
      op = 3'($urandom());
      wr = 1'($urandom());
      flag_dst = 2'($urandom());
      if (pending.size() != 0 && $urandom_range(99) < 85) begin
        index = pending.pop_front();
        issue = 1'b1;
        op = 3'(vectors[index][135:132]);
        dst = 5'($urandom());
        flag_dst = 2'($urandom());
        wr = (flag_dst == FLAG_NONE) ? 1'b1 : 1'($urandom_range(3) != 0);
        place_operands(vectors[index][131:100], vectors[index][99:68], vectors[index][67:36]);
        scheduled[cycle + LATENCY] = '{index: index, write: wr, addr: dst, flag_dst: flag_dst};
      end else begin
        sel_a = 4'($urandom());
        sel_b = 4'($urandom());
        sel_c = 4'($urandom());
        rd_data = {8{$urandom()}};
      end

      if ($urandom_range(199) == 0) begin
        kill = 1'b1;
        for (int later = cycle + 1; later <= cycle + LATENCY; later++) begin
          if (scheduled.exists(later)) begin
            pending.push_back(scheduled[later].index);
            scheduled.delete(later);
            killed++;
          end
        end
      end

      cycle++;
      if (cycle > 4 * vector_count + 1000) $fatal(1, "fcmp: FAIL, no progress after %0d cycles", cycle);
    end

    repeat (4) begin
      @(negedge clk);
      if (wr_en !== 1'b0 || flag_valid !== 1'b0) fail("write or flag after the last vector");
    end

    if (checked < vector_count) fail($sformatf("only %0d of %0d vectors checked", checked, vector_count));
    if (errors != 0) $fatal(1, "fcmp: FAIL %0d errors in %0d vectors", errors, vector_count);
    $display("fcmp: PASS %0d vectors, %0d ops killed and reissued", vector_count, killed);
    $finish;
  end

endmodule
