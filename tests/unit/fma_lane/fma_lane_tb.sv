// Self-checking testbench of one FMA lane against vectors of the FP32 model.
module fma_lane_tb;
  import p3p_pkg::*;

  localparam int MAX_VECTORS = 16384;
  localparam int LATENCY     = 5;            // issue cycle to write cycle

  logic clk = 1'b0;
  logic rst;
  logic kill;
  logic test_en;
  logic issue;
  logic neg_prod;
  logic neg_add;
  logic [3:0] sel_a, sel_b, sel_c;
  logic [4:0] dst;
  logic [READ_PORTS-1:0][31:0] rd_data;
  logic wr_en;
  logic [4:0] wr_addr;
  logic [31:0] wr_data;

  fma_lane dut (.*);

  always #5 clk = ~clk;

  // VECTORS
  logic [131:0] vectors [MAX_VECTORS];
  int           vector_count;

  function automatic logic [31:0] expected_of(int index);
    return vectors[index][31:0];
  endfunction

  // SCOREBOARD
  // Expected writes are keyed by the cycle in which wr_en must be high.
  typedef struct {
    int          index;
    logic [4:0]  addr;
    logic [31:0] data;
  } write_t;

  write_t scheduled [int];
  int     pending [$];
  int     errors;
  int     checked;
  int     killed;
  int     corrupt_index;

  task automatic fail(string text);
    errors++;
    if (errors <= 10) $display("fma_lane: ERROR %s", text);
  endtask

  // Picks distinct read ports for the operands, or a constant select where the value allows it.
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
    if (a == FP_ONE && $urandom_range(1) == 1) sel_a = SEL_ONE;
    if (b == FP_ONE && $urandom_range(1) == 1) sel_b = SEL_ONE;
    if (c == FP_ZERO && $urandom_range(1) == 1) sel_c = 4'($urandom_range(15, 10));
    if (c == FP_ZERO && $urandom_range(3) == 1) sel_c = SEL_ZERO;
  endtask

  initial begin
    string  path;
    int     cycle;
    int     index;
    write_t expect_write;

    if (!$value$plusargs("vectors=%s", path)) path = "tests/cases/fma_lane/vectors.hex";
    if (!$value$plusargs("corrupt=%d", corrupt_index)) corrupt_index = -1;
    // Unused rows keep all ones, which no vector has in its flag digit.
    for (int i = 0; i < MAX_VECTORS; i++) vectors[i] = '1;
    $readmemh(path, vectors);
    vector_count = 0;
    while (vector_count < MAX_VECTORS && vectors[vector_count] != '1) vector_count++;
    if (vector_count == 0) $fatal(1, "fma_lane: no vectors in %s", path);
    if (corrupt_index >= 0) vectors[corrupt_index][0] = ~vectors[corrupt_index][0];
    for (int i = 0; i < vector_count; i++) pending.push_back(i);

    // RESET
    rst = 1'b1;
    kill = 1'b0;
    test_en = 1'b0;
    issue = 1'b0;
    neg_prod = 1'b0;
    neg_add = 1'b0;
    sel_a = '0;
    sel_b = '0;
    sel_c = '0;
    dst = '0;
    rd_data = '0;
    repeat (3) @(negedge clk);
    rst = 1'b0;

    // RUN
    cycle = 0;
    while (pending.size() != 0 || scheduled.num() != 0) begin
      @(negedge clk);

      // Check the write port of this cycle.
      if (scheduled.exists(cycle)) begin
        expect_write = scheduled[cycle];
        scheduled.delete(cycle);
        checked++;
        if (!wr_en) begin
          fail($sformatf("vector %0d: no write in cycle %0d", expect_write.index, cycle));
        end else if (wr_addr !== expect_write.addr || wr_data !== expect_write.data) begin
          fail($sformatf("vector %0d: a=%h b=%h c=%h flags=%b wrote r%0d=%h, expected r%0d=%h",
                         expect_write.index, vectors[expect_write.index][131:100],
                         vectors[expect_write.index][99:68], vectors[expect_write.index][67:36],
                         vectors[expect_write.index][33:32], wr_addr, wr_data,
                         expect_write.addr, expect_write.data));
        end
      end else if (wr_en !== 1'b0) begin
        fail($sformatf("unexpected write in cycle %0d", cycle));
      end

      // Drive the next issue slot.
      issue = 1'b0;
      kill = 1'b0;
      if (pending.size() != 0 && $urandom_range(99) < 85) begin
        index = pending.pop_front();
        issue = 1'b1;
        dst = 5'($urandom());
        {neg_prod, neg_add} = vectors[index][33:32];
        place_operands(vectors[index][131:100], vectors[index][99:68], vectors[index][67:36]);
        scheduled[cycle + LATENCY] = '{index: index, addr: dst, data: expected_of(index)};
      end else begin
        sel_a = 4'($urandom());
        sel_b = 4'($urandom());
        sel_c = 4'($urandom());
        rd_data = {8{$urandom()}};
      end

      // A kill squashes everything that would write in the next five cycles.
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
      if (cycle > 4 * vector_count + 1000) $fatal(1, "fma_lane: FAIL, no progress after %0d cycles", cycle);
    end

    repeat (8) begin
      @(negedge clk);
      if (wr_en !== 1'b0) fail("write after the last vector");
    end

    if (checked < vector_count) fail($sformatf("only %0d of %0d vectors checked", checked, vector_count));
    if (errors != 0) $fatal(1, "fma_lane: FAIL %0d errors in %0d vectors", errors, vector_count);
    $display("fma_lane: PASS %0d vectors, %0d ops killed and reissued", vector_count, killed);
    $finish;
  end

endmodule
