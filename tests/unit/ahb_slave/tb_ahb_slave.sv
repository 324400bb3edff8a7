`timescale 1ps/1ps

module tb_ahb_slave;

  // CLOCKS AND RESETS
  logic clk  = 1'b0;
  logic hclk = 1'b0;
  logic rst_n   = 1'b0;
  logic hresetn = 1'b0;
  logic rst;

  always #588 clk = ~clk;
  always #1250 hclk = ~hclk;

  // AHB
  logic        hsel   = 1'b0;
  logic [11:0] haddr  = '0;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize  = 3'b010;
  logic [31:0] hwdata = '0;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;

  // CROSSING AND CORE BUS
  logic        req_start;
  logic [11:0] req_addr;
  logic [31:0] req_wdata;
  logic        req_write;
  logic        req_busy;
  logic        resp_valid;
  logic        resp_error;
  logic [31:0] resp_rdata;
  logic        core_reset;
  logic        acc_valid;
  logic        acc_write;
  logic [11:0] acc_addr;
  logic [31:0] acc_wdata;
  logic        acc_done;
  logic        acc_error;
  logic [31:0] acc_rdata;

  reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (1'b0),
    .rst       (rst)
  );

  ahb_slave dut_ahb (
    .hclk       (hclk),
    .hresetn    (hresetn),
    .hsel       (hsel),
    .haddr      (haddr),
    .htrans     (htrans),
    .hwrite     (hwrite),
    .hsize      (hsize),
    .hwdata     (hwdata),
    .hready     (hreadyout),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .hrdata     (hrdata),
    .req_start  (req_start),
    .req_addr   (req_addr),
    .req_wdata  (req_wdata),
    .req_write  (req_write),
    .req_busy   (req_busy),
    .resp_valid (resp_valid),
    .resp_error (resp_error),
    .resp_rdata (resp_rdata),
    .core_reset (core_reset)
  );

  cdc_handshake dut_cdc (
    .hclk       (hclk),
    .hresetn    (hresetn),
    .req_start  (req_start),
    .req_addr   (req_addr),
    .req_wdata  (req_wdata),
    .req_write  (req_write),
    .req_busy   (req_busy),
    .resp_valid (resp_valid),
    .resp_error (resp_error),
    .resp_rdata (resp_rdata),
    .core_reset (core_reset),
    .clk        (clk),
    .rst        (rst),
    .acc_valid  (acc_valid),
    .acc_write  (acc_write),
    .acc_addr   (acc_addr),
    .acc_wdata  (acc_wdata),
    .acc_done   (acc_done),
    .acc_error  (acc_error),
    .acc_rdata  (acc_rdata)
  );

  int failures = 0;

  task automatic fail(string text);
    failures++;
    $display("BENCH FAIL %0t %s", $time, text);
  endtask

  // CORE RESPONDER
  // Register addresses answer after two cycles and window addresses after
  // five, as a read-modify-write of the hypothesis RAM does. A window access
  // while the sequencer owns the RAM is refused in its first cycle.
  logic [31:0] core_mem [0:1023];
  logic        window_owned = 1'b0;
  int          wait_count = 0;
  logic [31:0] write_log [$];
  int          core_accesses = 0;
  logic        done_q  = 1'b0;
  logic [31:0] rdata_q = '0;
  logic        refuse;

  assign refuse    = acc_valid & acc_addr[11] & window_owned & (wait_count == 0);
  assign acc_done  = done_q | refuse;
  assign acc_error = refuse;
  assign acc_rdata = refuse ? 32'h0 : rdata_q;

  always @(posedge clk) begin
    done_q <= 1'b0;
    if (rst) begin
      wait_count = 0;
    end else if (acc_valid && !acc_done) begin
      if (wait_count == 0) begin
        core_accesses++;
      end
      if (wait_count == (acc_addr[11] ? 4 : 1)) begin
        done_q <= 1'b1;
        wait_count = 0;
        if (acc_write) begin
          core_mem[acc_addr[11:2]] <= acc_wdata;
          write_log.push_back(acc_wdata);
        end else begin
          rdata_q <= core_mem[acc_addr[11:2]];
        end
      end else begin
        wait_count++;
      end
    end else if (refuse) begin
      core_accesses++;
    end
  end

  // No access may reach the core bus while the core is in reset
  logic rst_seen = 1'b0;

  always @(posedge clk) begin
    rst_seen <= rst;
  end

  always @(negedge clk) begin
    if (rst_seen && acc_valid) begin
      fail("acc_valid during core reset");
    end
  end

  // AHB MASTER
  typedef enum int {
    EXPECT_OKAY,
    EXPECT_ERROR,
    EXPECT_EITHER
  } expect_t;

  typedef struct {
    bit          active;                // NONSEQ, else IDLE or BUSY
    bit          busy_trans;
    bit          write;
    logic [11:0] addr;
    logic [2:0]  size;
    logic [31:0] wdata;
    expect_t     expect_resp;
    bit          check_data;
    logic [31:0] rdata;
    logic [31:0] alt_rdata;             // also accepted when alt is set
    bit          alt;
  } item_t;

  item_t queue [$];
  item_t addr_item;
  item_t data_item;
  bit    addr_valid = 0;
  bit    data_valid = 0;
  bit    error_first = 0;
  int    hreset_cycles = 0;
  int    completed = 0;
  int    okay_count = 0;
  int    error_count = 0;
  event  accepted;

  task automatic drive_address(item_t item, bit valid);
    hsel   = valid && (item.active || item.busy_trans);
    htrans = !valid ? 2'b00 : item.active ? 2'b10 : item.busy_trans ? 2'b01 : 2'b00;
    haddr  = valid ? item.addr : 12'h000;
    hwrite = valid && item.write;
    hsize  = valid ? item.size : 3'b010;
  endtask

  task automatic check_item(item_t item, logic resp, logic [31:0] rdata, bit first);
    completed++;
    if (!item.active) begin
      if (resp) begin
        fail($sformatf("IDLE or BUSY transfer got ERROR at %h", item.addr));
      end
      return;
    end
    if (resp) begin
      error_count++;
      if (!first) begin
        fail($sformatf("ERROR at %h without the first ERROR cycle", item.addr));
      end
      if (item.expect_resp == EXPECT_OKAY) begin
        fail($sformatf("unexpected ERROR at %h", item.addr));
      end
    end else begin
      okay_count++;
      if (item.expect_resp == EXPECT_ERROR) begin
        fail($sformatf("OKAY where ERROR expected at %h", item.addr));
      end
      if (!item.write && item.check_data && rdata !== item.rdata && !(item.alt && rdata === item.alt_rdata)) begin
        fail($sformatf("read %h gave %h, expected %h", item.addr, rdata, item.rdata));
      end
    end
  endtask

  logic        ready_sample;
  logic        resp_sample;
  logic [31:0] rdata_sample;

  initial begin
    forever begin
      @(negedge hclk);
      ready_sample = hreadyout;
      resp_sample  = hresp;
      rdata_sample = hrdata;
      @(posedge hclk);
      #50;
      if (hreset_cycles > 0) begin
        hresetn = 1'b0;
        addr_valid = 0;
        data_valid = 0;
        error_first = 0;
        drive_address(addr_item, 0);
        hreset_cycles--;
        if (hreset_cycles > 0) begin
          continue;
        end
        hresetn = 1'b1;
        ready_sample = 1'b1;
      end
      if (ready_sample) begin
        if (data_valid) begin
          check_item(data_item, resp_sample, rdata_sample, error_first);
        end
        error_first = 0;
        data_valid = addr_valid;
        data_item  = addr_item;
        if (addr_valid && addr_item.active) begin
          ->accepted;
        end
        addr_valid = (queue.size() > 0);
        if (addr_valid) begin
          addr_item = queue.pop_front();
        end
        drive_address(addr_item, addr_valid);
        hwdata = data_item.write ? data_item.wdata : 32'hDEAD_BEEF;
      end else begin
        if (data_valid && !data_item.active) begin
          fail("wait state on an IDLE transfer");
        end
        if (resp_sample) begin
          error_first = 1;
        end
      end
    end
  end

  // SCENARIO HELPERS
  logic [31:0] model_mem [0:1023];
  logic [31:0] model_alt [0:1023];
  bit          model_ambiguous [0:1023];
  int unsigned write_serial = 32'h1000;

  function automatic item_t make_item(bit write, logic [11:0] addr);
    item_t item;
    item.active      = 1;
    item.busy_trans  = 0;
    item.write       = write;
    item.addr        = addr;
    item.size        = 3'b010;
    item.wdata       = '0;
    item.expect_resp = EXPECT_OKAY;
    item.check_data  = 1;
    item.rdata       = '0;
    item.alt_rdata   = '0;
    item.alt         = 0;
    return item;
  endfunction

  task automatic push_write(logic [11:0] addr, expect_t expect_resp = EXPECT_OKAY);
    item_t item = make_item(1, addr);
    write_serial++;
    item.wdata = write_serial;
    item.expect_resp = expect_resp;
    if (expect_resp == EXPECT_OKAY) begin
      model_mem[addr[11:2]] = item.wdata;
      model_ambiguous[addr[11:2]] = 0;
    end else if (expect_resp == EXPECT_EITHER) begin
      model_alt[addr[11:2]] = model_mem[addr[11:2]];
      model_mem[addr[11:2]] = item.wdata;
      model_ambiguous[addr[11:2]] = 1;
    end
    queue.push_back(item);
  endtask

  task automatic push_read(logic [11:0] addr, expect_t expect_resp = EXPECT_OKAY);
    item_t item = make_item(0, addr);
    item.rdata = model_mem[addr[11:2]];
    item.alt = model_ambiguous[addr[11:2]];
    item.alt_rdata = model_alt[addr[11:2]];
    item.expect_resp = expect_resp;
    queue.push_back(item);
  endtask

  task automatic push_idle(bit busy_trans = 0);
    item_t item = make_item(0, 12'h000);
    item.active = 0;
    item.busy_trans = busy_trans;
    queue.push_back(item);
  endtask

  task automatic push_bad_size(logic [2:0] size, bit write);
    item_t item = make_item(write, 12'h00C);
    item.size = size;
    item.wdata = 32'hBAD0_0000;
    item.expect_resp = EXPECT_ERROR;
    queue.push_back(item);
  endtask

  task automatic drain();
    while (queue.size() > 0 || data_valid || (addr_valid && addr_item.active)) begin
      @(posedge hclk);
    end
    repeat (2) @(posedge hclk);
  endtask

  task automatic core_reset_pulse(int cycles);
    @(posedge clk);
    #50;
    rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    #50;
    rst_n = 1'b1;
  endtask

  // Reads back a word that a reset may have cut, then settles it.
  task automatic settle(logic [11:0] addr);
    push_read(addr);
    push_write(addr);
    push_read(addr);
    drain();
  endtask

  task automatic wait_core_ready();
    while (rst || core_reset) begin
      @(posedge hclk);
    end
    repeat (2) @(posedge hclk);
  endtask

  // TESTS
  localparam int RST_N_MIN   = 16;
  localparam int HRESETN_MIN = 8;

  initial begin
    int unsigned log_size;
    int          accesses_before;

    for (int i = 0; i < 1024; i++) begin
      core_mem[i]        = 32'h0;
      model_mem[i]       = 32'h0;
      model_alt[i]       = 32'h0;
      model_ambiguous[i] = 0;
    end

    // Both resets at their minimum length, then an access at once
    fork
      core_reset_pulse(RST_N_MIN);
    join_none
    hreset_cycles = HRESETN_MIN;
    push_write(12'h010, EXPECT_EITHER);
    drain();
    wait_core_ready();
    settle(12'h010);

    // Back-to-back, IDLE and BUSY
    $display("phase back-to-back");
    push_write(12'h000);
    push_write(12'h00C);
    push_write(12'h800);
    push_write(12'hFFC);
    push_read(12'h000);
    push_read(12'h800);
    push_idle();
    push_read(12'h00C);
    push_idle(1);
    push_idle();
    push_read(12'hFFC);
    push_write(12'h804);
    push_read(12'h804);
    push_read(12'h030);
    drain();

    // ERROR responses
    $display("phase errors");
    accesses_before = core_accesses;
    push_bad_size(3'b000, 1);
    push_bad_size(3'b001, 0);
    push_bad_size(3'b011, 0);
    push_write(12'h034, EXPECT_ERROR);
    push_read(12'h7FC, EXPECT_ERROR);
    push_read(12'h002, EXPECT_ERROR);
    push_read(12'h00C);
    drain();
    if (core_accesses != accesses_before + 1) begin
      fail($sformatf("rejected transfers reached the core bus (%0d accesses)", core_accesses - accesses_before));
    end
    window_owned = 1'b1;
    push_write(12'h808, EXPECT_ERROR);
    push_read(12'h808, EXPECT_ERROR);
    push_read(12'h008);
    drain();
    window_owned = 1'b0;

    // Access in the first, second and third cycle after hresetn
    $display("phase fabric reset release");
    for (int gap = 0; gap < 3; gap++) begin
      hreset_cycles = HRESETN_MIN;
      for (int i = 0; i < gap; i++) begin
        push_idle();
      end
      push_write(12'h014);
      push_read(12'h014);
      push_read(12'h80C);
      drain();
    end

    // Same, with rst_n asserted together
    for (int gap = 0; gap < 3; gap++) begin
      fork
        core_reset_pulse(RST_N_MIN);
      join_none
      hreset_cycles = HRESETN_MIN;
      for (int i = 0; i < gap; i++) begin
        push_idle();
      end
      push_write(12'h018, EXPECT_EITHER);
      push_read(12'h018, EXPECT_EITHER);
      drain();
      wait_core_ready();
      settle(12'h018);
    end

    // Core reset: every access in it ends with ERROR
    $display("phase core reset");
    fork
      core_reset_pulse(40);
    join_none
    repeat (6) @(posedge hclk);
    accesses_before = core_accesses;
    push_write(12'h01C, EXPECT_ERROR);
    push_read(12'h810, EXPECT_ERROR);
    drain();
    if (core_accesses != accesses_before) begin
      fail("access reached the core bus during core reset");
    end
    wait_core_ready();
    push_read(12'h01C);
    drain();

    // rst_n asserted in each clk cycle of a read crossing
    $display("phase core reset in a read crossing");
    for (int offset = 0; offset < 24; offset++) begin
      push_write(12'h820);
      drain();
      push_read(12'h820, EXPECT_EITHER);
      fork
        begin
          @(accepted);
          repeat (offset) @(posedge clk);
          core_reset_pulse(RST_N_MIN);
        end
      join_none
      drain();
      wait fork;
      wait_core_ready();
      push_read(12'h820);
      drain();
    end

    // rst_n asserted in each clk cycle of a window write crossing
    $display("phase core reset in a write crossing");
    for (int offset = 0; offset < 24; offset++) begin
      push_write(12'h824, EXPECT_EITHER);
      fork
        begin
          @(accepted);
          repeat (offset) @(posedge clk);
          core_reset_pulse(RST_N_MIN);
        end
      join_none
      drain();
      wait fork;
      wait_core_ready();
      settle(12'h824);
    end

    // hresetn asserted in each hclk cycle of a window write and read
    $display("phase fabric reset in a crossing");
    for (int offset = 0; offset < 12; offset++) begin
      push_write(12'h828, EXPECT_EITHER);
      @(accepted);
      repeat (offset) @(posedge hclk);
      hreset_cycles = HRESETN_MIN;
      push_read(12'h828);
      drain();
      settle(12'h828);

      push_read(12'h828, EXPECT_EITHER);
      @(accepted);
      repeat (offset) @(posedge hclk);
      hreset_cycles = HRESETN_MIN;
      push_read(12'h828);
      drain();
    end

    // Each write reaches the core at most once
    log_size = write_log.size();
    for (int i = 0; i < log_size; i++) begin
      for (int j = i + 1; j < log_size; j++) begin
        if (write_log[i] == write_log[j]) begin
          fail($sformatf("write data %h replayed", write_log[i]));
        end
      end
    end

    $display("transfers %0d, OKAY %0d, ERROR %0d, core accesses %0d", completed, okay_count, error_count, core_accesses);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d failures", failures);
    end
    $finish;
  end

  initial begin
    #20ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
