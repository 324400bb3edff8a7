// Self-checking testbench of the divide and square-root unit against vectors of the FP32 model.
module fdivsqrt_tb;
  import p3p_pkg::*;

  localparam int MAX_VECTORS = 16384;
  localparam int LATENCY     = 15;           // issue cycle to write cycle
  localparam int INTERVAL    = 14;           // shortest issue interval

  logic clk = 1'b0;
  logic rst;
  logic kill;
  logic test_en;
  logic issue;
  logic op;
  logic [3:0] sel_a, sel_b;
  logic [4:0] dst;
  logic [READ_PORTS-1:0][31:0] rd_data;
  logic wr_en;
  logic [4:0] wr_addr;
  logic [31:0] wr_data;
  logic busy;

  fdivsqrt dut (.*);

  always #5 clk = ~clk;

  // VECTORS
  logic [99:0] vectors [MAX_VECTORS];
  int          vector_count;

  // SCOREBOARD
  // Expected writes are keyed by the cycle in which wr_en must be high.
  typedef struct {
    int          index;
    logic [4:0]  addr;
  } write_t;

  write_t      scheduled [int];
  int          pending [$];
  int          errors;
  int          checked;
  int          killed;
  int          corrupt_index;
  logic        live;                         // an op is in its recurrence
  int          issue_cycle;

  task automatic fail(string text);
    errors++;
    if (errors <= 10) $display("fdivsqrt: ERROR %s", text);
  endtask

  initial begin
    string path;
    int    cycle;
    int    index;
    int    ports [$];
    int    age;
    write_t expect_write;

    if (!$value$plusargs("vectors=%s", path)) path = "tests/cases/fdivsqrt/vectors.hex";
    if (!$value$plusargs("corrupt=%d", corrupt_index)) corrupt_index = -1;
    // Unused rows keep all ones, which no vector has in its op digit.
    for (int i = 0; i < MAX_VECTORS; i++) vectors[i] = '1;
    $readmemh(path, vectors);
    vector_count = 0;
    while (vector_count < MAX_VECTORS && vectors[vector_count] != '1) vector_count++;
    if (vector_count == 0) $fatal(1, "fdivsqrt: no vectors in %s", path);
    if (corrupt_index >= 0) vectors[corrupt_index][0] = ~vectors[corrupt_index][0];
    for (int i = 0; i < vector_count; i++) pending.push_back(i);
    for (int port = 0; port < READ_PORTS; port++) ports.push_back(port);

    // RESET
    rst = 1'b1;
    kill = 1'b0;
    test_en = 1'b0;
    issue = 1'b0;
    op = 1'b0;
    sel_a = '0;
    sel_b = '0;
    dst = '0;
    rd_data = '0;
    repeat (3) @(negedge clk);
    rst = 1'b0;

    // RUN
    cycle = 0;
    live = 1'b0;
    issue_cycle = -100;
    while (pending.size() != 0 || scheduled.num() != 0) begin
      @(negedge clk);
      age = cycle - issue_cycle;

      // Busy and the write port of this cycle.
      if (live && age >= INTERVAL) live = 1'b0;
      if (busy !== (live && age >= 1)) begin
        fail($sformatf("busy=%b in cycle %0d after issue", busy, age));
      end
      if (scheduled.exists(cycle)) begin
        expect_write = scheduled[cycle];
        scheduled.delete(cycle);
        index = expect_write.index;
        checked++;
        if (!wr_en) begin
          fail($sformatf("vector %0d: no write %0d cycles after issue", index, LATENCY));
        end else if (wr_addr !== expect_write.addr || wr_data !== vectors[index][31:0]) begin
          fail($sformatf("vector %0d: %s a=%h b=%h wrote r%0d=%h, expected r%0d=%h", index,
                         vectors[index][96] ? "sqrt" : "div", vectors[index][95:64],
                         vectors[index][63:32], wr_addr, wr_data, expect_write.addr,
                         vectors[index][31:0]));
        end
      end else if (wr_en !== 1'b0) begin
        fail($sformatf("unexpected write in cycle %0d", cycle));
      end

      // Issue at the shortest interval or a few cycles later.
      issue = 1'b0;
      kill = 1'b0;
      sel_a = 4'($urandom());
      sel_b = 4'($urandom());
      op = 1'($urandom());
      rd_data = {8{$urandom()}};
      if (pending.size() != 0 && !live && $urandom_range(3) != 0) begin
        index = pending.pop_front();
        ports.shuffle();
        issue = 1'b1;
        op = vectors[index][96];
        dst = 5'($urandom());
        sel_a = 4'(ports[0]);
        sel_b = 4'(ports[1]);
        rd_data[ports[0]] = vectors[index][95:64];
        rd_data[ports[1]] = vectors[index][63:32];
        if (vectors[index][95:64] == FP_ONE && $urandom_range(1) == 1) sel_a = SEL_ONE;
        scheduled[cycle + LATENCY] = '{index: index, addr: dst};
        live = 1'b1;
        issue_cycle = cycle;
      end

      // A kill squashes the op in flight, also one issued in this cycle.
      if ($urandom_range(299) == 0) begin
        kill = 1'b1;
        live = 1'b0;
        for (int later = cycle + 1; later <= cycle + LATENCY; later++) begin
          if (scheduled.exists(later)) begin
            pending.push_back(scheduled[later].index);
            scheduled.delete(later);
            killed++;
          end
        end
      end

      cycle++;
      if (cycle > 20 * vector_count + 1000) $fatal(1, "fdivsqrt: FAIL, no progress after %0d cycles", cycle);
    end

    repeat (20) begin
      @(negedge clk);
      if (wr_en !== 1'b0) fail("write after the last vector");
    end

    if (checked < vector_count) fail($sformatf("only %0d of %0d vectors checked", checked, vector_count));
    if (errors != 0) $fatal(1, "fdivsqrt: FAIL %0d errors in %0d vectors", errors, vector_count);
    $display("fdivsqrt: PASS %0d vectors, %0d ops killed and reissued", vector_count, killed);
    $finish;
  end

endmodule
