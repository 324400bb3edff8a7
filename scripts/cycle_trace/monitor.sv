`timescale 1ns/1ps

module cycle_trace_monitor;

  // PHASE RECORD
  typedef struct {
    string           name;
    bit              serial;
    longint unsigned start_cycle;
    longint unsigned end_cycle;
    realtime         start_ns;
    realtime         end_ns;
    int              transfers;          // AHB transfers, AHB groups only
    realtime         core_wait_ns;       // crossing waiting on clk, AHB groups only
    realtime         core_wait_from;     // running total at the start
    string           kind;
  } phase_t;

  phase_t phases[$];
  phase_t open_phase;
  bit     phase_is_open = 1'b0;

  // FRAME STATE
  realtime         clk_fall_ns = 0.0;
  longint unsigned beats_seen = 0;
  int              frames_seen = 0;
  int              packets_seen = 0;
  bit              frame_in_flight = 1'b0;
  bit              ingest_open = 1'b0;
  bit              first_valid_seen = 1'b0;
  int              frame_case = -1;

  // Every serial phase starts where the one before it ended, so the serial rows tile the run.
  function automatic void begin_phase(string name, string kind, longint unsigned at_cycle, realtime at_ns);
    if (phase_is_open) begin
      open_phase.end_cycle = at_cycle;
      open_phase.end_ns = at_ns;
      phases.push_back(open_phase);
    end
    open_phase = '{name: name, serial: 1'b1, start_cycle: at_cycle, end_cycle: 0, start_ns: at_ns, end_ns: 0.0,
                   transfers: 0, core_wait_ns: 0.0, core_wait_from: 0.0, kind: kind};
    phase_is_open = 1'b1;
  endfunction

  function automatic void report_error(string text);
    $display("TRACE ERROR %0.3f ns: %s", $realtime, text);
  endfunction

  // CASE NAMES
  function automatic string case_name(int index);
    if (index >= p3p_ransac_tb.C_WORK && index < p3p_ransac_tb.C_WORK + p3p_ransac_tb.WORK_FRAMES)
      return $sformatf("C_WORK+%0d", index - p3p_ransac_tb.C_WORK);
    case (index)
      p3p_ransac_tb.C_FIG_A_SMALL: return "C_FIG_A_SMALL";
      p3p_ransac_tb.C_FIG_A_LARGE: return "C_FIG_A_LARGE";
      p3p_ransac_tb.C_FIG_B_SMALL: return "C_FIG_B_SMALL";
      p3p_ransac_tb.C_FIG_B_LARGE: return "C_FIG_B_LARGE";
      default:                     return $sformatf("case %0d", index);
    endcase
  endfunction

  // RESETS
  // Both resets are low from time zero. An event on them at time zero, where a simulator
  // gives one, opens nothing new.
  function automatic void reset_changed();
    string name;
    string kind = "reset";
    if (!p3p_ransac_tb.rst_n && !p3p_ransac_tb.hresetn)
      name = "reset rst_n+hresetn";
    else if (!p3p_ransac_tb.rst_n)
      name = "reset rst_n";
    else if (!p3p_ransac_tb.hresetn)
      name = "reset hresetn";
    else begin
      name = "reset release";
      kind = "release";
    end
    if (!(phase_is_open && open_phase.name == name))
      begin_phase(name, kind, p3p_ransac_tb.cycle, $realtime);
  endfunction

  initial reset_changed();

  always @(p3p_ransac_tb.rst_n or p3p_ransac_tb.hresetn) reset_changed();

  always @(posedge p3p_ransac_tb.checks_armed) begin
    if (open_phase.kind == "release")
      begin_phase("", "gap", p3p_ransac_tb.cycle, $realtime);
  end

  // CROSSING
  // The four-phase crossing waits on the core side while request and acknowledge differ,
  // and on the fabric side while they are equal. The running total of the core side's
  // share splits each AHB group's time between the two clocks.
  realtime core_wait_total = 0.0;
  realtime crossing_changed = 0.0;
  bit      core_side = 1'b0;

  function automatic realtime core_wait_at(realtime at_ns);
    return core_wait_total + (core_side ? at_ns - crossing_changed : 0.0);
  endfunction

  always @(p3p_ransac_tb.dut.u_cdc_handshake.req_q or p3p_ransac_tb.dut.u_cdc_handshake.ack_q) begin
    core_wait_total = core_wait_at($realtime);
    crossing_changed = $realtime;
    core_side = p3p_ransac_tb.dut.u_cdc_handshake.req_q !== p3p_ransac_tb.dut.u_cdc_handshake.ack_q;
  end

  // AHB GROUPS
  // A group is a run of transfers with no idle bus cycle between them. The bench drives
  // the bus and takes each response at the falling edge of hclk, half a cycle ahead of the
  // rising edge at which the slave samples them. A group therefore starts at the falling
  // edge before its first address phase and ends at the falling edge before the rising
  // edge that completes its last data phase.
  longint unsigned hclk_fall_cycle = 0;
  realtime         hclk_fall_ns = 0.0;
  bit              data_phase = 1'b0;
  bit              group_open = 1'b0;
  phase_t          group;
  logic [11:0]     data_addr;
  bit              data_write;
  int              group_writes, group_window_writes, group_seed_reads, group_errors;
  bit              group_ctrl_last;
  phase_t          overlapped[$];

  always @(negedge p3p_ransac_tb.hclk) begin
    hclk_fall_cycle = p3p_ransac_tb.cycle;
    hclk_fall_ns = $realtime;
  end

  always @(posedge p3p_ransac_tb.hclk) begin
    automatic bit ready = p3p_ransac_tb.ahb_hreadyout;
    automatic bit address = p3p_ransac_tb.ahb_hsel && p3p_ransac_tb.ahb_htrans[1] && ready;

    if (!p3p_ransac_tb.hresetn) begin
      data_phase = 1'b0;
    end else begin
      if (data_phase && ready) begin
        group.transfers++;
        if (p3p_ransac_tb.ahb_hresp) group_errors++;
        if (data_write) begin
          group_writes++;
          if (data_addr[11]) group_window_writes++;
          group_ctrl_last = data_addr == p3p_ransac_tb.REG_CTRL;
        end else if (data_addr == p3p_ransac_tb.REG_SEED) begin
          group_seed_reads++;
        end
        if (!address)
          end_group();
      end
      if (address && !group_open)
        start_group();
      if (ready) begin
        data_phase = address;
        data_addr = p3p_ransac_tb.ahb_haddr;
        data_write = p3p_ransac_tb.ahb_hwrite;
      end
    end
  end

  function automatic void start_group();
    group_open = 1'b1;
    group = '{name: "", serial: !frame_in_flight, start_cycle: hclk_fall_cycle, end_cycle: 0, start_ns: hclk_fall_ns,
              end_ns: 0.0, transfers: 0, core_wait_ns: 0.0, core_wait_from: core_wait_at(hclk_fall_ns), kind: "ahb"};
    {group_writes, group_window_writes, group_seed_reads, group_errors} = '0;
    group_ctrl_last = 1'b0;
  endfunction

  // Named after the bench task that makes such a group: the stopping table fills the window,
  // a configuration ends with its CTRL write, and the core is polled by reads of SEED.
  function automatic string group_name();
    if (group_window_writes == group.transfers)
      return "load_table";
    if (group_writes == group.transfers && group_ctrl_last)
      return "apply_config";
    if (group_seed_reads == group.transfers)
      return "wait_core_ready";
    return "AHB transfers";
  endfunction

  function automatic void end_group();
    string name = group_name();
    group_open = 1'b0;
    group.end_cycle = hclk_fall_cycle;
    group.end_ns = hclk_fall_ns;
    group.core_wait_ns = core_wait_at(hclk_fall_ns) - group.core_wait_from;
    if (group_errors != 0)
      $display("TRACE NOTE %s: %0d of %0d transfers ended with ERROR", name, group_errors, group.transfers);

    if (!group.serial) begin
      group.name = name;
      overlapped.push_back(group);
      return;
    end

    // Polls and other repeated groups with only a gap between them are one phase.
    if (open_phase.kind == "gap" && phases.size() != 0 && phases[$].kind == "ahb" && phases[$].name == name) begin
      open_phase = phases.pop_back();
      open_phase.transfers += group.transfers;
      open_phase.core_wait_ns = core_wait_at(group.end_ns) - open_phase.core_wait_from;
    end else if (open_phase.kind == "gap" && open_phase.start_cycle <= group.start_cycle) begin
      begin_phase(name, "ahb", group.start_cycle, group.start_ns);
      open_phase.transfers = group.transfers;
      open_phase.core_wait_ns = group.core_wait_ns;
      open_phase.core_wait_from = group.core_wait_from;
    end else begin
      report_error($sformatf("AHB group %s started during %s", name, open_phase.name));
      return;
    end
    begin_phase("", "gap", group.end_cycle, group.end_ns);
  endfunction

  // FRAMES
  // The bench stamps its stream events with the cycle counter at the falling edge of clk.
  // They are read here at the next rising edge, where the counter has not yet moved.
  always @(negedge p3p_ransac_tb.clk) clk_fall_ns = $realtime;

  always @(posedge p3p_ransac_tb.clk) begin
    automatic longint unsigned now_cycle = p3p_ransac_tb.cycle;

    if (p3p_ransac_tb.stream_beats_taken != beats_seen) begin
      beats_seen = p3p_ransac_tb.stream_beats_taken;
      if (!frame_in_flight) begin
        if (group_open && group.serial)
          report_error("a frame started during an AHB group");
        frame_in_flight = 1'b1;
        ingest_open = 1'b1;
        frame_case = (p3p_ransac_tb.exp_q.size() != 0) ? p3p_ransac_tb.exp_q[0] : -1;
        begin_phase({case_name(frame_case), " ingest"}, "ingest", now_cycle, clk_fall_ns);
      end
    end

    if (p3p_ransac_tb.frames_ended != frames_seen) begin
      frames_seen = p3p_ransac_tb.frames_ended;
      if (!ingest_open)
        report_error("a frame ended with no frame taken in");
      ingest_open = 1'b0;
      begin_phase({case_name(frame_case), " job"}, "job", now_cycle, clk_fall_ns);
    end

    if (p3p_ransac_tb.rx_first_seen && !first_valid_seen && frame_in_flight && !ingest_open)
      begin_phase({case_name(frame_case), " readout"}, "readout", now_cycle, clk_fall_ns);
    first_valid_seen = p3p_ransac_tb.rx_first_seen;

    if (p3p_ransac_tb.packets_done != packets_seen) begin
      packets_seen = p3p_ransac_tb.packets_done;
      frame_in_flight = 1'b0;
      begin_phase("", "gap", now_cycle, clk_fall_ns);
    end
  end

  // REPORT
  // The bench prints its figures and then waits four falling edges of clk before $finish,
  // so the traced run ends four cycles before the last one.
  localparam int FINISH_CYCLES = 4;

  final begin
    automatic realtime period = p3p_ransac_tb.clk_period_ns;
    automatic longint unsigned end_cycle = p3p_ransac_tb.cycle - FINISH_CYCLES;
    begin_phase("FIGURE", "end", end_cycle, $realtime - FINISH_CYCLES * period);
    if (group_open)
      report_error("an AHB group was still open at the end of the run");
    name_configurations(phases);
    name_configurations(overlapped);
    foreach (phases[i])
      if (phases[i].kind == "gap")
        phases[i].name = {"gap to ", (i + 1 < phases.size()) ? phases[i + 1].name : "FIGURE"};

    $display("TRACE PERIOD %0.3f %0.3f", period, p3p_ransac_tb.hclk_period_ns);
    foreach (phases[i])
      print_phase(phases[i]);
    foreach (overlapped[i])
      print_phase(overlapped[i]);
    $display("TRACE END %0d %0.3f", end_cycle, $realtime - FINISH_CYCLES * period);
  end

  // A configuration is named after the case of the first frame taken in after it.
  function automatic void name_configurations(ref phase_t list[$]);
    foreach (list[i]) begin
      string next_case = "";
      if (list[i].name != "apply_config")
        continue;
      foreach (phases[j])
        if (next_case == "" && phases[j].kind == "ingest" && phases[j].start_ns >= list[i].end_ns)
          next_case = phases[j].name.substr(0, phases[j].name.len() - 8);
      if (next_case != "")
        list[i].name = {"apply_config ", next_case};
    end
  endfunction

  function automatic void print_phase(phase_t phase);
    string path = phase.serial ? "serial" : "overlap";
    if (phase.kind == "ahb")
      $display("TRACE PHASE %s %s %0d %0d %0.3f %0.3f %0d %0.3f %s", path, phase.kind, phase.start_cycle, phase.end_cycle,
               phase.start_ns, phase.end_ns, phase.transfers, phase.core_wait_ns, phase.name);
    else
      $display("TRACE PHASE %s %s %0d %0d %0.3f %0.3f - - %s", path, phase.kind, phase.start_cycle, phase.end_cycle,
               phase.start_ns, phase.end_ns, phase.name);
  endfunction

endmodule
