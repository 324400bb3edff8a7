`timescale 1ps/1ps

module tb_hyp_store;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic rst;

  always #588 clk = ~clk;

  // DUT
  logic        seq_rd      = 1'b0;
  logic        seq_wr      = 1'b0;
  logic [7:0]  seq_row     = '0;
  logic [63:0] seq_wdata   = '0;
  logic [63:0] seq_q;
  logic        seq_own_req = 1'b0;
  logic        seq_own;
  logic        acc_valid   = 1'b0;
  logic        acc_write   = 1'b0;
  logic [11:0] acc_addr    = '0;
  logic [31:0] acc_wdata   = '0;
  logic        acc_done;
  logic        acc_error;
  logic [31:0] acc_rdata;

  reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (1'b0),
    .rst       (rst)
  );

  hyp_store dut (
    .clk         (clk),
    .rst         (rst),
    .test_en     (1'b0),
    .seq_rd      (seq_rd),
    .seq_wr      (seq_wr),
    .seq_row     (seq_row),
    .seq_wdata   (seq_wdata),
    .seq_q       (seq_q),
    .seq_own_req (seq_own_req),
    .seq_own     (seq_own),
    .acc_valid   (acc_valid),
    .acc_write   (acc_write),
    .acc_addr    (acc_addr),
    .acc_wdata   (acc_wdata),
    .acc_done    (acc_done),
    .acc_error   (acc_error),
    .acc_rdata   (acc_rdata)
  );

  int failures = 0;

  task automatic fail(string text);
    failures++;
    $display("BENCH FAIL %0t %s", $time, text);
  endtask

  logic [63:0] rows [0:255];
  logic [63:0] rows_alt [0:255];
  bit          rows_ambiguous [0:255];

  // WINDOW ACCESS
  // Holds acc_valid until done, as the crossing does, and returns the
  // response with the number of cycles it took.
  task automatic window(bit write, logic [11:0] addr, logic [31:0] wdata,
                        output bit error, output logic [31:0] rdata, output int cycles);
    @(posedge clk);
    #50;
    acc_valid = 1'b1;
    acc_write = write;
    acc_addr  = addr;
    acc_wdata = wdata;
    cycles = 0;
    forever begin
      @(negedge clk);
      cycles++;
      if (acc_done) begin
        error = acc_error;
        rdata = acc_rdata;
        break;
      end
      if (cycles > 20) begin
        fail("window access never finished");
        error = 1;
        break;
      end
    end
    @(posedge clk);
    #50;
    acc_valid = 1'b0;
  endtask

  task automatic window_write(logic [7:0] row, bit half, logic [31:0] value, bit expect_error = 0);
    bit          error;
    logic [31:0] rdata;
    int          cycles;
    window(1, {1'b1, row, half, 2'b00}, value, error, rdata, cycles);
    if (error != expect_error) begin
      fail($sformatf("window write row %h half %0d error %0d", row, half, error));
    end
    if (!error) begin
      if (half) rows[row][63:32] = value;
      else      rows[row][31:0]  = value;
    end
  endtask

  task automatic window_read(logic [7:0] row, bit half, bit expect_error = 0);
    bit          error;
    logic [31:0] rdata;
    logic [31:0] expected;
    logic [31:0] alternative;
    int          cycles;
    window(0, {1'b1, row, half, 2'b00}, 32'h0, error, rdata, cycles);
    expected    = half ? rows[row][63:32] : rows[row][31:0];
    alternative = half ? rows_alt[row][63:32] : rows_alt[row][31:0];
    if (error != expect_error) begin
      fail($sformatf("window read row %h half %0d error %0d", row, half, error));
    end else if (!error && rdata !== expected && !(rows_ambiguous[row] && rdata === alternative)) begin
      fail($sformatf("window read row %h half %0d gave %h, expected %h", row, half, rdata, expected));
    end
  endtask

  // SEQUENCER PORT
  task automatic take_ram();
    @(posedge clk);
    #50;
    seq_own_req = 1'b1;
    while (!seq_own) @(posedge clk);
    #50;
  endtask

  task automatic give_ram();
    @(posedge clk);
    #50;
    seq_own_req = 1'b0;
  endtask

  task automatic seq_write(logic [7:0] row, logic [63:0] value);
    @(posedge clk);
    #50;
    seq_wr    = 1'b1;
    seq_row   = row;
    seq_wdata = value;
    rows[row] = value;
    rows_ambiguous[row] = 0;
    @(posedge clk);
    #50;
    seq_wr = 1'b0;
  endtask

  // Reads rows back to back and checks each one in the third cycle after
  // its request.
  task automatic seq_read_rows(logic [7:0] first, int count);
    logic [7:0] slot [3];
    bit         slot_valid [3];
    int         next = 0;
    slot_valid = '{0, 0, 0};
    while (next < count || slot_valid[0] || slot_valid[1] || slot_valid[2]) begin
      @(posedge clk);
      #50;
      if (slot_valid[2]) begin
        if (seq_q !== rows[slot[2]] && !(rows_ambiguous[slot[2]] && seq_q === rows_alt[slot[2]])) begin
          fail($sformatf("sequencer read row %h gave %h, expected %h", slot[2], seq_q, rows[slot[2]]));
        end
      end
      slot[2] = slot[1];
      slot_valid[2] = slot_valid[1];
      slot[1] = slot[0];
      slot_valid[1] = slot_valid[0];
      seq_rd = (next < count);
      slot_valid[0] = seq_rd;
      if (seq_rd) begin
        seq_row = first + next[7:0];
        slot[0] = seq_row;
        next++;
      end
    end
    seq_rd = 1'b0;
  endtask

  // MONITORS
  // The grant must never be high while a window access is in its macro cycles
  int window_cycles = 0;

  always @(negedge clk) begin
    if (acc_valid && acc_addr[11] && !acc_done) begin
      window_cycles++;
    end else begin
      window_cycles = 0;
    end
    if (seq_own && window_cycles > 1) begin
      fail("grant during a window access");
    end
  end

  // TESTS
  initial begin
    bit          error;
    logic [31:0] rdata;
    int          cycles;
    int          done_cycle;
    int          own_cycle;
    int          cycle_count;

    for (int i = 0; i < 256; i++) begin
      rows_ambiguous[i] = 0;
    end
    repeat (16) @(posedge clk);
    #50;
    rst_n = 1'b1;
    repeat (4) @(posedge clk);

    // Fill every row from the sequencer
    $display("phase fill");
    take_ram();
    for (int i = 0; i < 256; i++) begin
      seq_write(i[7:0], {8'hA5, i[7:0], 16'h0, ~i[7:0], 24'h5A5A5A});
    end
    seq_read_rows(8'h00, 256);
    give_ram();

    // Read-modify-write of each half
    $display("phase window");
    for (int i = 0; i < 40; i++) begin
      automatic logic [7:0] row = $urandom_range(255);
      automatic bit         half = $urandom_range(1);
      window_write(row, half, $urandom);
      window_read(row, half);
      window_read(row, ~half);
    end
    window_write(8'h10, 0, 32'h1111_0000);
    window_write(8'h10, 1, 32'h2222_0001);
    window_read(8'h10, 0);
    window_read(8'h10, 1);
    window(0, 12'h880, 32'h0, error, rdata, cycles);
    $display("window read took %0d cycles", cycles);
    window(1, 12'h880, 32'h0, error, rdata, cycles);
    rows[8'h10][31:0] = 32'h0;
    $display("window write took %0d cycles", cycles);
    take_ram();
    seq_read_rows(8'h00, 256);

    // Window access while the sequencer owns the RAM
    $display("phase ownership");
    window_write(8'h20, 0, 32'hDEAD_0000, 1);
    window_read(8'h20, 1, 1);
    seq_read_rows(8'h20, 1);
    give_ram();

    // Sequencer request in each cycle of a window write
    for (int offset = 0; offset < 8; offset++) begin
      automatic logic [31:0] value = 32'hC0DE_0000 + offset;
      bit          started_first;
      fork
        begin
          window(1, {1'b1, 8'h30, 1'b1, 2'b00}, value, error, rdata, cycles);
        end
        begin
          @(posedge clk);
          repeat (offset) @(posedge clk);
          #50;
          seq_own_req = 1'b1;
        end
      join
      started_first = (offset > 0);
      if (error == started_first) begin
        fail($sformatf("request %0d cycles into the access: error %0d", offset, error));
      end
      if (!error) begin
        rows[8'h30][63:32] = value;
      end
      while (!seq_own) @(posedge clk);
      seq_read_rows(8'h30, 1);
      give_ram();
    end

    // Grant rises only after the window write has reached the macro
    fork
      window_write(8'h31, 0, 32'h3131_3131);
      begin
        repeat (2) @(posedge clk);
        #50;
        seq_own_req = 1'b1;
        cycle_count = 0;
        done_cycle = -1;
        own_cycle = -1;
        while (own_cycle < 0) begin
          @(negedge clk);
          cycle_count++;
          if (acc_done && done_cycle < 0) done_cycle = cycle_count;
          if (seq_own) own_cycle = cycle_count;
        end
      end
    join
    if (done_cycle < 0 || own_cycle <= done_cycle) begin
      fail($sformatf("grant in cycle %0d, access done in cycle %0d", own_cycle, done_cycle));
    end
    seq_read_rows(8'h31, 1);

    // Window access right after the sequencer lets go
    for (int offset = 0; offset < 3; offset++) begin
      fork
        give_ram();
        begin
          repeat (offset) @(posedge clk);
          window_write(8'h32, offset[0], 32'h3232_0000 + offset);
        end
      join
      window_read(8'h32, offset[0]);
      take_ram();
      seq_read_rows(8'h32, 1);
    end

    // Last sequencer write in the cycle that drops the request, with a
    // window write arriving in that same cycle
    @(posedge clk);
    #50;
    seq_wr      = 1'b1;
    seq_row     = 8'h33;
    seq_wdata   = 64'h3333_3333_3333_3333;
    rows[8'h33] = seq_wdata;
    seq_own_req = 1'b0;
    acc_valid   = 1'b1;
    acc_write   = 1'b1;
    acc_addr    = {1'b1, 8'h34, 1'b1, 2'b00};
    acc_wdata   = 32'h3434_3434;
    @(posedge clk);
    #50;
    seq_wr = 1'b0;
    while (!acc_done) @(negedge clk);
    if (acc_error) begin
      fail("window write after the handover got ERROR");
    end
    rows[8'h34][63:32] = 32'h3434_3434;
    @(posedge clk);
    #50;
    acc_valid = 1'b0;
    window_read(8'h33, 0);
    window_read(8'h34, 1);
    window_read(8'h34, 0);

    // Core reset in each cycle of a window write
    $display("phase core reset");
    for (int offset = 0; offset < 7; offset++) begin
      automatic logic [31:0] value = 32'h5E5E_0000 + offset;
      rows_alt[8'h40] = rows[8'h40];
      rows[8'h40][31:0] = value;
      rows_ambiguous[8'h40] = 1;
      fork
        begin
          @(posedge clk);
          #50;
          acc_valid = 1'b1;
          acc_write = 1'b1;
          acc_addr  = {1'b1, 8'h40, 1'b0, 2'b00};
          acc_wdata = value;
        end
        begin
          @(posedge clk);
          repeat (offset) @(posedge clk);
          #50;
          rst_n = 1'b0;
        end
      join
      while (!rst) @(posedge clk);
      #50;
      acc_valid = 1'b0;
      repeat (16) @(posedge clk);
      #50;
      rst_n = 1'b1;
      repeat (4) @(posedge clk);
      window_read(8'h40, 0);
      window_read(8'h40, 1);
      take_ram();
      seq_read_rows(8'h40, 1);
      seq_write(8'h40, 64'h4040_4040_4040_4040);
      give_ram();
      rows_ambiguous[8'h40] = 0;
    end

    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d failures", failures);
    end
    $finish;
  end

  initial begin
    #5ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
