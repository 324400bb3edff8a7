--- a/tb/p3p_ransac_tb.sv
+++ b/tb/p3p_ransac_tb.sv
@@ -96,6 +96,7 @@
 
   localparam logic [31:0] CTRL_HOLD         = 32'h1;
   localparam logic [31:0] CTRL_TABLE_LOADED = 32'h2;
+  localparam logic [31:0] CTRL_IRQ_MASK     = 32'h4;
   localparam logic [31:0] SEED_DEFAULT      = 32'h1234_5678;
   localparam logic [31:0] SEED_FOR_ZERO     = 32'h2545_F491;
 
@@ -232,6 +233,7 @@
 
   task automatic finish_run();
     repeat (4) @(negedge clk);
+    $display("irq compared at %0d clk edges, %0d of them with either level allowed", irq_edges_checked, irq_edges_open);
     if (errors == 0) begin
       $display("BENCH PASS");
       $finish;
@@ -489,7 +491,7 @@
 
     if (irq_due && cycle > irq_due_cycle + 3) begin
       irq_due = 1'b0;
-      if (!irq)
+      if (irq !== 1'b1 && !irq_may_be_low())
         fail("irq did not rise after the last result beat");
     end
   end
@@ -616,6 +618,263 @@
     end
   end
 
+  // IRQ MASK MODEL
+  // After every clk edge irq must equal IRQ bit 0 AND NOT CTRL.IRQ_MASK. The model keeps the set of
+  // values that each can hold (bit v set when v is possible), because only a CTRL or IRQ write that
+  // starts on a quiet bus is applied at a known edge, the fourth clk edge after the first hclk edge
+  // of its data phase. Any other write is taken as applied between that edge and its response.
+  typedef struct {
+    int              id;
+    bit              ctrl;              // else a clear of IRQ bit 0
+    logic            value;             // IRQ_MASK written
+    longint unsigned first_edge;        // earliest clk edge that can apply it
+    longint unsigned last_edge;         // latest one, known from the response
+    bit              exact;             // applied at first_edge
+    bit              closed;
+    bit              okay;
+    bit              abandoned;
+    bit              completion_seen;
+    bit              done;
+    logic [1:0]      mask_before;
+  } register_write_t;
+
+  register_write_t register_writes[$];
+  logic [1:0]      mask_can = 2'b01;
+  logic [1:0]      pending_can = 2'b01;
+  bit              irq_model_live = 1'b0;
+  bit              scan_dirty = 1'b0;
+  bit              completion_now = 1'b0;
+  longint unsigned completion_cycle = 0;
+  realtime         last_clk_rise = 0.0;
+  logic            irq_seen = 1'b0;
+  longint unsigned irq_rise_cycle = 0;
+  longint unsigned irq_fall_cycle = 0;
+  int              irq_high_edges = 0;
+  int              irq_edges_checked = 0;
+  int              irq_edges_open = 0;
+
+  bit              bus_data_phase = 1'b0;
+  bit              bus_first_cycle = 1'b0;
+  bit              bus_tracked = 1'b0;
+  bit              bus_quiet = 1'b0;
+  logic [11:0]     bus_addr = '0;
+  realtime         bus_busy_time = 0.0;   // end of the last transfer, or the last hresetn edge
+  int              rst_n_high_hclk = 0;
+  int              bus_write_id = 0;
+  int              next_write_id = 1;
+  longint unsigned opened_first_edge = 0;
+  bit              opened_exact = 1'b0;
+  event            register_write_opened;
+
+  function automatic logic [1:0] one_value(logic value);
+    return value ? 2'b10 : 2'b01;
+  endfunction
+
+  function automatic string can_text(logic [1:0] can);
+    if (can == 2'b11)
+      return "0 or 1";
+    return can[1] ? "1" : "0";
+  endfunction
+
+  function automatic bit irq_may_be_low();
+    return pending_can[0] || mask_can[1];
+  endfunction
+
+  function automatic bit irq_may_be_high();
+    return pending_can[1] && mask_can[0];
+  endfunction
+
+  function automatic void open_write(logic [31:0] data);
+    register_write_t w;
+    realtime phase = $realtime - last_clk_rise;
+    if (bus_addr == REG_IRQ && !data[0]) begin
+      bus_tracked = 1'b0;
+      return;
+    end
+    w.id = next_write_id;
+    next_write_id++;
+    w.ctrl = bus_addr == REG_CTRL;
+    w.value = data[2];
+    w.first_edge = cycle + 4;
+    w.last_edge = 0;
+    w.exact = bus_quiet && phase > 0.02 && phase < clk_period_ns - 0.02;
+    w.closed = 1'b0;
+    w.okay = 1'b0;
+    w.abandoned = 1'b0;
+    w.completion_seen = 1'b0;
+    w.done = 1'b0;
+    w.mask_before = mask_can;
+    register_writes.push_back(w);
+    bus_write_id = w.id;
+    opened_first_edge = w.first_edge;
+    opened_exact = w.exact;
+  endfunction
+
+  function automatic void close_write(bit okay);
+    foreach (register_writes[i])
+      if (register_writes[i].id == bus_write_id) begin
+        register_writes[i].closed = 1'b1;
+        register_writes[i].okay = okay;
+        register_writes[i].last_edge = cycle + 1;
+        if (register_writes[i].exact && !okay)
+          fail($sformatf("%s write on a quiet bus got ERROR", register_writes[i].ctrl ? "CTRL" : "IRQ"));
+      end
+  endfunction
+
+  // A write cut by hresetn is done whole in the core or not at all, within a few clk edges.
+  function automatic void abandon_writes();
+    foreach (register_writes[i])
+      if (!register_writes[i].closed) begin
+        longint unsigned applied = register_writes[i].first_edge + (register_writes[i].ctrl ? 0 : 1);
+        register_writes[i].closed = 1'b1;
+        if (register_writes[i].exact && cycle >= applied) begin
+          register_writes[i].okay = 1'b1;
+        end else begin
+          register_writes[i].exact = 1'b0;
+          register_writes[i].abandoned = 1'b1;
+          register_writes[i].last_edge = cycle + 8;
+        end
+      end
+  endfunction
+
+  // The clear reaches IRQ bit 0 at the edge after the one that applies the write, and a completion
+  // at that edge wins.
+  function automatic void step_write(int index, bit completion);
+    register_write_t w = register_writes[index];
+    if (w.ctrl) begin
+      if (w.exact) begin
+        if (cycle == w.first_edge)
+          mask_can = one_value(w.value);
+        w.done = w.closed && cycle >= w.first_edge;
+      end else begin
+        if (cycle >= w.first_edge)
+          mask_can |= one_value(w.value);
+        if (w.closed && cycle >= w.last_edge) begin
+          if (w.abandoned)
+            mask_can = w.mask_before | one_value(w.value);
+          else
+            mask_can = w.okay ? one_value(w.value) : w.mask_before;
+          w.done = 1'b1;
+        end
+      end
+    end else begin
+      if (w.exact) begin
+        if (cycle == w.first_edge + 1)
+          pending_can = completion ? 2'b10 : 2'b01;
+        w.done = w.closed && cycle >= w.first_edge + 1;
+      end else begin
+        if (cycle >= w.first_edge + 1) begin
+          if (completion)
+            w.completion_seen = 1'b1;
+          else
+            pending_can |= 2'b01;
+        end
+        if (w.closed && cycle >= w.last_edge + 1) begin
+          if (w.okay && !w.abandoned)
+            pending_can = completion ? 2'b10 : w.completion_seen ? 2'b11 : 2'b01;
+          w.done = 1'b1;
+        end
+      end
+    end
+    register_writes[index] = w;
+  endfunction
+
+  function automatic void check_irq();
+    irq_edges_checked++;
+    if (irq_may_be_low() && irq_may_be_high())
+      irq_edges_open++;
+    if ($isunknown(irq))
+      fail("irq is unknown after reset");
+    else if (irq && !irq_may_be_high())
+      fail($sformatf("irq high with IRQ bit 0 at %s and IRQ_MASK at %s", can_text(pending_can), can_text(mask_can)));
+    else if (!irq && !irq_may_be_low())
+      fail($sformatf("irq low with IRQ bit 0 at %s and IRQ_MASK at %s", can_text(pending_can), can_text(mask_can)));
+  endfunction
+
+  // bus side
+  always @(posedge hclk) begin : register_write_monitor
+    if (!hresetn) begin
+      abandon_writes();
+      bus_data_phase = 1'b0;
+      bus_tracked = 1'b0;
+      bus_busy_time = $realtime;
+    end else begin
+      if (bus_data_phase && bus_first_cycle) begin
+        bus_first_cycle = 1'b0;
+        if (bus_tracked) begin
+          open_write(ahb_hwdata);
+          if (bus_tracked)
+            ->register_write_opened;
+        end
+      end
+      if (bus_data_phase && ahb_hreadyout === 1'b1) begin
+        bus_data_phase = 1'b0;
+        bus_busy_time = $realtime;
+        if (bus_tracked)
+          close_write(ahb_hresp === 1'b0);
+        bus_tracked = 1'b0;
+      end
+      if (ahb_hsel && ahb_htrans[1] && ahb_hready === 1'b1) begin
+        bus_data_phase = 1'b1;
+        bus_first_cycle = 1'b1;
+        bus_addr = ahb_haddr;
+        bus_tracked = ahb_hwrite && ahb_hsize == 3'd2 && (ahb_haddr == REG_CTRL || ahb_haddr == REG_IRQ);
+        bus_quiet = rst_n && rst_n_high_hclk >= 8 &&
+                    ($realtime - bus_busy_time) >= 4.0 * (clk_period_ns + hclk_period_ns);
+      end
+    end
+    rst_n_high_hclk = rst_n ? rst_n_high_hclk + 1 : 0;
+  end
+
+  // core side
+  always @(posedge clk) begin
+    last_clk_rise = $realtime;
+    completion_now = pose_tvalid === 1'b1 && pose_tready && pose_tlast === 1'b1;
+  end
+
+  always @(negedge clk) begin : irq_model
+    bit completion;
+    register_write_t kept[$];
+    completion = completion_now;
+    completion_now = 1'b0;
+    kept.delete();
+
+    if (irq === 1'b1)
+      irq_high_edges++;
+    if (irq !== irq_seen) begin
+      if (irq === 1'b1)
+        irq_rise_cycle = cycle;
+      else if (irq === 1'b0)
+        irq_fall_cycle = cycle;
+      irq_seen = irq;
+    end
+
+    if (scan_en !== 1'b0) begin
+      scan_dirty = 1'b1;
+      register_writes.delete();
+    end else if (core_in_reset()) begin
+      irq_model_live = 1'b1;
+      scan_dirty = 1'b0;
+      mask_can = 2'b01;
+      pending_can = 2'b01;
+      register_writes.delete();
+      if (irq !== 1'b0)
+        fail($sformatf("irq is %b while the core is in reset", irq));
+    end else if (irq_model_live && !scan_dirty) begin
+      if (completion) begin
+        pending_can = 2'b10;
+        completion_cycle = cycle;
+      end
+      for (int i = 0; i < register_writes.size(); i++)
+        step_write(i, completion);
+      foreach (register_writes[i])
+        if (!register_writes[i].done)
+          kept.push_back(register_writes[i]);
+      register_writes = kept;
+      check_irq();
+    end
+  end
+
   // AHB MASTER
   typedef struct {
     bit          write;
@@ -2075,11 +2334,342 @@
     run_case(C_GROWTH_NEW);
   endtask
 
+  // INTERRUPT MASK
+  // A CTRL or IRQ write started after this is applied at a known edge.
+  task automatic bus_settle();
+    repeat (8) @(negedge hclk);
+  endtask
+
+  // Waits for an hclk falling edge from which a transfer's data phase starts clear of clk edges.
+  task automatic align_data_phase();
+    realtime data_phase;
+    real phase;
+    do begin
+      @(negedge hclk);
+      data_phase = $realtime + 1.5 * hclk_period_ns;
+      phase = (data_phase - last_clk_rise) - clk_period_ns * $floor((data_phase - last_clk_rise) / clk_period_ns);
+    end while (phase < 0.15 || phase > clk_period_ns - 0.15);
+  endtask
+
+  task automatic irq_expect(logic value, string what);
+    if (irq !== value)
+      fail($sformatf("%s: irq is %b, expected %b", what, irq, value));
+  endtask
+
+  // Writes CTRL on a quiet bus and checks that irq, if it changes, changes at the edge that applies
+  // the write.
+  task automatic ctrl_write_timed(logic [31:0] value, logic irq_after, string what);
+    ahb_xfer_t xs[$];
+    longint unsigned apply_edge = 0;
+    logic irq_before = irq;
+    longint unsigned rise_before = irq_rise_cycle;
+    longint unsigned fall_before = irq_fall_cycle;
+    bus_settle();
+    align_data_phase();
+    xs.push_back(xfer(1'b1, REG_CTRL, value));
+    fork
+      ahb_run(xs, 1'b1);
+      begin
+        @(register_write_opened);
+        apply_edge = opened_first_edge;
+        if (!opened_exact)
+          fail({what, ": the write was not started on a quiet bus"});
+      end
+    join
+    if (xs[0].error || xs[0].aborted)
+      fail({what, ": CTRL write got ERROR"});
+    irq_expect(irq_after, what);
+    if (irq_before === 1'b0 && irq_after === 1'b1 && irq_rise_cycle != apply_edge)
+      fail($sformatf("%s: irq rose at edge %0d, the write was applied at edge %0d", what, irq_rise_cycle, apply_edge));
+    if (irq_before === 1'b1 && irq_after === 1'b0 && irq_fall_cycle != apply_edge)
+      fail($sformatf("%s: irq fell at edge %0d, the write was applied at edge %0d", what, irq_fall_cycle, apply_edge));
+    if (irq_before === irq_after && (irq_rise_cycle != rise_before || irq_fall_cycle != fall_before))
+      fail({what, ": irq moved while the write was applied"});
+  endtask
+
+  // The last beat of a one-beat frame's packet is held back while a CTRL write crosses, and then
+  // taken so that the completion falls lead edges after the edge that applies the write. With the
+  // mask at 1 from that edge on, irq may be high only in the edges before it.
+  task automatic mask_at_completion(bit set_mask, int lead);
+    ahb_xfer_t xs[$];
+    longint unsigned apply_edge = 0;
+    longint unsigned handshake_edge = 0;
+    int high_before;
+    int target;
+    string what;
+    if (set_mask)
+      what = $sformatf("IRQ_MASK set with the completion %0d edges after the write", lead);
+    else
+      what = $sformatf("IRQ_MASK cleared with the completion %0d edges after the write", lead);
+
+    write_ok(REG_CTRL, set_mask ? 32'h0 : CTRL_IRQ_MASK);
+    clear_irq();
+    pose_stall_pct = 0;
+    target = packets_done + 1;
+    expect_case(C_SINGLE_BEAT);
+    push_case_beats(C_SINGLE_BEAT);
+    wait (rx_count == 6);
+    pose_ready_block = 1'b1;
+    wait (pose_tvalid === 1'b1 && pose_tlast === 1'b1);
+    bus_settle();
+    align_data_phase();
+
+    high_before = irq_high_edges;
+    xs.push_back(xfer(1'b1, REG_CTRL, set_mask ? CTRL_IRQ_MASK : 32'h0));
+    fork
+      ahb_run(xs, 1'b1);
+      begin
+        @(register_write_opened);
+        if (!opened_exact)
+          fail({what, ": the write was not started on a quiet bus"});
+        apply_edge = opened_first_edge;
+        handshake_edge = apply_edge + longint'(lead);
+        while (cycle + 1 < handshake_edge) begin
+          @(posedge clk);
+          #0.05;
+        end
+        pose_ready_block = 1'b0;
+      end
+    join
+    wait_packets(target, 200, what);
+    repeat (4) @(negedge clk);
+
+    if (xs[0].error || xs[0].aborted)
+      fail({what, ": CTRL write got ERROR"});
+    if (completion_cycle != handshake_edge)
+      fail($sformatf("%s: last beat taken at edge %0d, not %0d", what, completion_cycle, handshake_edge));
+    if (set_mask) begin
+      if (irq_high_edges - high_before != ((lead < 0) ? -lead : 0))
+        fail($sformatf("%s: irq high for %0d edges, expected %0d", what, irq_high_edges - high_before, (lead < 0) ? -lead : 0));
+      irq_expect(1'b0, what);
+    end else begin
+      if (irq_rise_cycle != ((lead > 0) ? handshake_edge : apply_edge))
+        fail($sformatf("%s: irq rose at edge %0d, completion at %0d, write applied at %0d", what, irq_rise_cycle,
+                       handshake_edge, apply_edge));
+      irq_expect(1'b1, what);
+    end
+    read_expect(REG_CTRL, set_mask ? CTRL_IRQ_MASK : 32'h0, what);
+    read_expect(REG_IRQ, 32'h1, what);
+  endtask
+
+  task automatic test_irq_mask();
+    ahb_xfer_t xs[$];
+    longint unsigned taken;
+    int high_before;
+
+    // CTRL keeps three bits
+    check_defaults("reset values");
+    write_ok(REG_CTRL, 32'hFFFF_FFFF);
+    read_expect(REG_CTRL, CTRL_HOLD | CTRL_TABLE_LOADED | CTRL_IRQ_MASK, "CTRL written with all ones");
+    write_ok(REG_CTRL, 32'hFFFF_FFF8);
+    read_expect(REG_CTRL, 32'h0, "CTRL written with ones above bit 2");
+    write_ok(REG_CTRL, CTRL_IRQ_MASK);
+    read_expect(REG_CTRL, CTRL_IRQ_MASK, "CTRL with IRQ_MASK alone");
+    xs.push_back(xfer(1'b0, REG_CTRL, ~CTRL_IRQ_MASK));
+    xs[0].read_wdata = 1'b1;
+    ahb_run(xs);
+    if (xs[0].error || xs[0].rdata !== CTRL_IRQ_MASK)
+      fail($sformatf("CTRL read with HWDATA %h gave %h", ~CTRL_IRQ_MASK, xs[0].rdata));
+    read_expect(REG_CTRL, CTRL_IRQ_MASK, "CTRL after a read");
+    write_ok(REG_CTRL, 32'h0);
+
+    // completions with the mask clear and set
+    apply_config(C_SMALL);
+    run_case(C_SMALL);
+    repeat (4) @(negedge clk);
+    irq_expect(1'b1, "completion with the mask clear");
+    clear_irq();
+    apply_config(C_SMALL + 1, CTRL_IRQ_MASK);
+    run_case(C_SMALL + 1);
+    repeat (4) @(negedge clk);
+    irq_expect(1'b0, "completion with the mask set");
+    read_expect(REG_IRQ, 32'h1, "IRQ after a completion with the mask set");
+    ctrl_write_timed(32'h0, 1'b1, "mask cleared with IRQ bit 0 set");
+    ctrl_write_timed(CTRL_IRQ_MASK, 1'b0, "mask set with IRQ bit 0 set");
+    ctrl_write_timed(32'h0, 1'b1, "mask cleared again");
+
+    // bit 0 cleared behind the mask stays cleared when the mask goes
+    ctrl_write_timed(CTRL_IRQ_MASK, 1'b0, "mask set before the clear");
+    high_before = irq_high_edges;
+    clear_irq();
+    read_expect(REG_IRQ, 32'h0, "IRQ cleared with the mask set");
+    ctrl_write_timed(32'h0, 1'b0, "mask cleared after IRQ bit 0");
+    repeat (8) @(negedge clk);
+    if (irq_high_edges != high_before)
+      fail("irq rose after IRQ bit 0 was cleared with the mask set");
+
+    // a mask write applied at each edge around a completion
+    for (int lead = -2; lead <= 2; lead++) begin
+      mask_at_completion(1'b1, lead);
+      mask_at_completion(1'b0, lead);
+    end
+
+    // a mask write and an IRQ clear one after the other
+    write_ok(REG_CTRL, 32'h0);
+    clear_irq();
+    run_case(C_SINGLE_BEAT);
+    repeat (4) @(negedge clk);
+    irq_expect(1'b1, "completion before the mask and the clear");
+    bus_settle();
+    xs.delete();
+    xs.push_back(xfer(1'b1, REG_CTRL, CTRL_IRQ_MASK));
+    xs.push_back(xfer(1'b1, REG_IRQ, 32'h1));
+    ahb_run(xs);
+    high_before = irq_high_edges;
+    write_ok(REG_CTRL, 32'h0);
+    read_expect(REG_IRQ, 32'h0, "IRQ after the mask and the clear");
+    if (irq_high_edges != high_before)
+      fail("irq rose when the mask was cleared after the mask and the clear");
+
+    write_ok(REG_CTRL, CTRL_IRQ_MASK);
+    run_case(C_SINGLE_BEAT);
+    high_before = irq_high_edges;
+    xs.delete();
+    xs.push_back(xfer(1'b1, REG_IRQ, 32'h1));
+    xs.push_back(xfer(1'b1, REG_CTRL, 32'h0));
+    ahb_run(xs);
+    repeat (4) @(negedge clk);
+    if (irq_high_edges != high_before)
+      fail("irq rose for a clear followed by the mask's clear");
+
+    write_ok(REG_CTRL, CTRL_IRQ_MASK);
+    run_case(C_SINGLE_BEAT);
+    high_before = irq_high_edges;
+    xs.delete();
+    xs.push_back(xfer(1'b1, REG_CTRL, 32'h0));
+    xs.push_back(xfer(1'b1, REG_IRQ, 32'h1));
+    ahb_run(xs);
+    repeat (4) @(negedge clk);
+    if (irq_high_edges == high_before)
+      fail("irq never rose between the mask's clear and the IRQ clear");
+    irq_expect(1'b0, "after the mask's clear and the IRQ clear");
+
+    // with HOLD the stream waits on IRQ bit 0, not on irq
+    apply_config(C_SMALL + 2, CTRL_HOLD | CTRL_IRQ_MASK);
+    run_case(C_SMALL + 2);
+    taken = stream_beats_taken;
+    expect_case(C_SMALL + 3);
+    push_case_beats(C_SMALL + 3);
+    repeat (200) @(negedge clk);
+    irq_expect(1'b0, "HOLD and the mask after a completion");
+    if (stream_beats_taken != taken)
+      fail("a beat was taken with HOLD and IRQ bit 0 set and irq masked");
+    ctrl_write_timed(CTRL_HOLD, 1'b1, "mask cleared with HOLD kept");
+    repeat (200) @(negedge clk);
+    if (stream_beats_taken != taken)
+      fail("a beat was taken with HOLD, IRQ bit 0 and irq set");
+    ctrl_write_timed(CTRL_HOLD | CTRL_IRQ_MASK, 1'b0, "mask set again with HOLD kept");
+    clear_irq();
+    wait_packets(packets_done + 1, 400000, "frame after the clear with HOLD and the mask");
+    repeat (4) @(negedge clk);
+    irq_expect(1'b0, "completion with HOLD and the mask");
+    read_expect(REG_IRQ, 32'h1, "IRQ after a completion with HOLD and the mask");
+    clear_irq();
+    write_ok(REG_CTRL, 32'h0);
+
+    // rst_n alone in mid-traffic with the mask set: the mask and irq are cleared
+    apply_config(C_SMALL + 4, CTRL_IRQ_MASK);
+    run_case(C_SMALL + 4);
+    pose_stall_pct = 30;
+    stream_gap_pct = 10;
+    exp_q.push_back(-1);
+    taken = stream_beats_taken;
+    push_case_beats(C_SMALL + 5);
+    traffic_on = 1'b1;
+    fork
+      random_traffic();
+    join_none
+    while (stream_beats_taken < taken + 10)
+      @(negedge clk);
+    core_reset(RST_MIN_CLK);
+    traffic_on = 1'b0;
+    while (traffic_running)
+      @(negedge hclk);
+    // the rest of the cut frame comes after the reset and must be dropped
+    wait_stream_left(0, 20000, "tail of the frame cut with the mask set");
+    restart_core("rst_n with the mask set");
+    read_expect(REG_CTRL, 32'h0, "CTRL after rst_n");
+    read_expect(REG_IRQ, 32'h0, "IRQ after rst_n");
+    pose_stall_pct = 0;
+    stream_gap_pct = 0;
+    apply_config(C_SMALL);
+    run_case(C_SMALL);
+    repeat (4) @(negedge clk);
+    irq_expect(1'b1, "completion after rst_n cleared the mask");
+
+    // rst_n with irq high, and a mask write in the first hclk cycle after it
+    xs.delete();
+    xs.push_back(xfer(1'b1, REG_CTRL, CTRL_IRQ_MASK));
+    @(negedge clk);
+    rst_n = 1'b0;
+    repeat (RST_MIN_CLK) @(negedge clk);
+    @(negedge hclk);
+    rst_n = 1'b1;
+    ahb_run(xs, 1'b1);
+    restart_core("mask write as rst_n ends");
+    read_expect(REG_CTRL, xs[0].error ? 32'h0 : CTRL_IRQ_MASK, "CTRL written in the first hclk cycle after rst_n");
+    $display("mask write in the first hclk cycle after rst_n: %s", xs[0].error ? "ERROR" : "OKAY");
+
+    // the first access that must be served after rst_n
+    xs.delete();
+    xs.push_back(xfer(1'b1, REG_CTRL, CTRL_IRQ_MASK));
+    @(negedge clk);
+    rst_n = 1'b0;
+    repeat (RST_MIN_CLK) @(negedge clk);
+    @(negedge hclk);
+    rst_n = 1'b1;
+    repeat (7) @(negedge hclk);
+    ahb_run(xs, 1'b1);
+    if (xs[0].error || xs[0].aborted)
+      fail("mask write at the eighth hclk edge after rst_n got ERROR");
+    restart_core("mask write at the eighth hclk edge after rst_n");
+    read_expect(REG_CTRL, CTRL_IRQ_MASK, "CTRL written at the eighth hclk edge after rst_n");
+
+    // hresetn alone in mid-traffic with the mask set: the mask is kept and irq follows
+    apply_config(C_SMALL + 1, CTRL_IRQ_MASK);
+    pose_stall_pct = 30;
+    stream_gap_pct = 10;
+    expect_case(C_SMALL + 1);
+    push_case_beats(C_SMALL + 1);
+    traffic_on = 1'b1;
+    fork
+      random_traffic();
+    join_none
+    repeat ($urandom_range(300, 20)) @(negedge clk);
+    fabric_reset(HRST_MIN_HCLK);
+    traffic_on = 1'b0;
+    while (traffic_running)
+      @(negedge hclk);
+    wait_packets(packets_done + exp_q.size(), 400000, "frame across hresetn with the mask set");
+    pose_stall_pct = 0;
+    stream_gap_pct = 0;
+    repeat (4) @(negedge clk);
+    irq_expect(1'b0, "completion across hresetn with the mask set");
+    read_expect(REG_CTRL, CTRL_IRQ_MASK, "CTRL across hresetn");
+    read_expect(REG_IRQ, 32'h1, "IRQ across hresetn with the mask set");
+
+    // a write in the first hclk cycle after hresetn clears the mask, and irq rises
+    xs.delete();
+    xs.push_back(xfer(1'b1, REG_CTRL, 32'h0));
+    fabric_reset(HRST_MIN_HCLK);
+    ahb_run(xs, 1'b1);
+    if (xs[0].error || xs[0].aborted)
+      fail("CTRL write in the first hclk cycle after hresetn got ERROR");
+    repeat (2) @(negedge clk);
+    irq_expect(1'b1, "mask cleared in the first hclk cycle after hresetn");
+    fabric_reset(HRST_MIN_HCLK);
+    repeat (4) @(negedge clk);
+    irq_expect(1'b1, "irq across hresetn with the mask clear");
+    read_expect(REG_CTRL, 32'h0, "CTRL after the write that followed hresetn");
+    clear_irq();
+  endtask
+
   // TEST SELECTION
   real watchdog_us = 400.0;
 
   initial begin
     int seed;
+    string then_name;
     if (!$value$plusargs("test=%s", test_name))
       test_name = "workload";
     if ($value$plusargs("seed=%d", seed))
@@ -2101,10 +2691,23 @@
       "frame_size":    test_frame_size();
       "job_settings":  test_job_settings();
       "scan_enable":   test_scan_enable();
+      "irq_mask":      test_irq_mask();
       default:         fail($sformatf("no test named %s", test_name));
     endcase
     if (exp_q.size() != 0)
       fail($sformatf("%0d expected results never arrived", exp_q.size()));
+
+    // A second test after both resets, in the same run, which keeps the run count
+    // within sign-off's bound.
+    if ($value$plusargs("then=%s", then_name)) begin
+      start_run();
+      case (then_name)
+        "irq_mask": test_irq_mask();
+        default:    fail($sformatf("no test named %s", then_name));
+      endcase
+      if (exp_q.size() != 0)
+        fail($sformatf("%0d expected results never arrived after %s", exp_q.size(), then_name));
+    end
     finish_run();
   end
 
