// Mobile DDR devices and read strobe receivers

`timescale 1ns/1ps

module ddr_device_model (
  input  logic        power_reset_n,
  input  logic        dram_ck,
  input  logic        dram_ck_n,
  input  logic        dram_cke,
  input  logic        dram_cs_n,
  input  logic        dram_ras_n,
  input  logic        dram_cas_n,
  input  logic        dram_we_n,
  input  logic [1:0]  dram_ba,
  input  logic [12:0] dram_a,
  input  logic [71:0] dram_dq_out,
  input  logic [8:0]  dram_dm_out,
  input  logic [8:0]  dram_dqs_wr,
  input  logic [8:0]  dram_dq_oe,
  input  logic [8:0]  dram_dqs_oe,
  output logic [71:0] dram_dq_in,
  output logic [8:0]  dram_dqs_rd,
  input  logic        dram_rd_en
);
  import dmc_bench_pkg::*;
  import dmc_reference_model_pkg::*;

  // Timing of a -6 grade part, in ns
  localparam real T_CK = 20.0;
  localparam real T_RCD = 18.0;
  localparam real T_RP = 18.0;
  localparam real T_RAS = 42.0;
  localparam real T_RC = 60.0;
  localparam real T_RRD = 12.0;
  localparam real T_RFC = 120.0;
  localparam real T_WR = 15.0;
  localparam real T_WTR = 20.0;
  localparam real T_MRD = 40.0;
  localparam real T_REFI = 7812.5;
  localparam real T_REFRESH_GAP = 63.0 * 160.0;
  localparam int REFRESH_WINDOW = 8;
  localparam real T_INIT = 200000.0;
  localparam real T_DQSS = 5.0;
  localparam real T_SETUP = 3.25;
  localparam real T_COMMAND_SETUP = 5.0;
  localparam real DQ_VALID = 1.75;

  localparam int FAULT_NONE = 0;
  localparam int FAULT_DROP_EDGES = 1;
  localparam int FAULT_EXTRA_FIRST = 2;
  localparam int FAULT_GLITCH_CLOSE = 3;

  localparam int INIT_OFF = 0;
  localparam int INIT_WAIT_CLOCK = 1;
  localparam int INIT_WAIT = 2;
  localparam int INIT_PRECHARGED = 3;
  localparam int INIT_MODES = 4;
  localparam int INIT_DONE = 5;

  // Storage, one codeword per beat, keyed by {burst, beat}
  bit [71:0] memory [bit [24:0]];
  int unsigned content_seed;

  // Settings of the bench
  real read_phase_ns;
  int fault_kind;
  int fault_lane;
  bit fault_any_addr;
  bit [21:0] fault_addr;
  int fault_close_halves;
  int injected_faults;
  bit strict_framing;
  bit trace;

  // Command side state
  int init_stage;
  realtime init_clock_start;
  int init_refreshes;
  bit mode_set;
  bit extended_mode_set;
  realtime init_done_time;
  bit bank_active [4];
  bit [12:0] bank_row [4];
  realtime bank_act_time [4];
  realtime bank_ready_time [4];
  realtime last_act_time;
  realtime last_refresh_time;
  realtime last_mode_time;
  realtime last_write_end;
  realtime last_ck_rise;
  realtime command_change_time;
  int epoch;
  bit period_reported;
  int refresh_count;
  realtime refresh_gap_max;
  realtime refresh_gaps [$];

  // Slot grid
  longint ck_count;
  longint grid_origin;
  bit grid_started;
  int grid_index;
  int slot_kind;
  device_op slot_op;
  realtime slot_start_time;
  bit column_seen;

  // Write capture
  device_op write_op;
  realtime write_time;
  int write_edges [9];
  realtime dq_change_time [9];
  realtime dqs_edge_time [9];
  realtime enable_until;

  // Read bursts and the window monitor
  logic [8:0] rx_strobe;
  bit [8:0] rx_driven;
  logic [71:0] dq_drive;
  device_op awaiting_window [$];
  bit [7:0][71:0] awaiting_words [$];
  bit awaiting_faulted [$];
  device_op window_op;
  bit [7:0][71:0] window_words;
  bit window_faulted;
  bit window_open;
  realtime window_open_time;
  bit [7:0] rise_byte [9];
  bit [15:0] lane_entry [9][8];
  int lane_count [9];
  int reads_done;
  int writes_done;

  assign dram_dq_in = dq_drive;
  assign dram_dqs_rd = rx_strobe & {9{dram_rd_en}};

  function automatic void report(string message);
    if (model != null)
      model.error({"device: ", message});
  endfunction

  function automatic bit [71:0] default_word(bit [21:0] addr, int beat);
    word_t data;
    data = {content_seed[7:0], addr, beat[2:0], content_seed[30:0]};
    return ecc_encode(data);
  endfunction

  function automatic bit [71:0] stored_word(bit [21:0] addr, int beat);
    bit [24:0] key;
    key = {addr, beat[2:0]};
    if (memory.exists(key))
      return memory[key];
    return default_word(addr, beat);
  endfunction

  function automatic void store_byte(bit [21:0] addr, int beat, int lane, bit [7:0] value);
    bit [24:0] key;
    bit [71:0] word;
    key = {addr, beat[2:0]};
    word = stored_word(addr, beat);
    word[8*lane +: 8] = value;
    memory[key] = word;
  endfunction

  // Hooks for the tests

  task automatic set_read_phase(real phase);
    read_phase_ns = phase;
  endtask

  task automatic flip_stored_bits(bit [21:0] addr, int beat, bit [71:0] mask);
    bit [24:0] key;
    key = {addr, beat[2:0]};
    memory[key] = stored_word(addr, beat) ^ mask;
  endtask

  function automatic bit [71:0] peek_word(bit [21:0] addr, int beat);
    return stored_word(addr, beat);
  endfunction

  task automatic arm_strobe_fault(int kind, int lane, bit any_addr, bit [21:0] addr, int close_halves);
    fault_kind = kind;
    fault_lane = lane;
    fault_any_addr = any_addr;
    fault_addr = addr;
    fault_close_halves = close_halves;
  endtask

  // With a calibrated window every read must frame unless a fault was injected
  task automatic set_strict_framing(bit strict);
    strict_framing = strict;
  endtask

  function automatic bit strobe_fault_armed();
    return fault_kind != FAULT_NONE;
  endfunction

  // Start every variable from a known value; gate-level runs fill the rest randomly
  initial begin
    read_phase_ns = 10.0;
    rx_strobe = 9'h000;
    rx_driven = 9'h000;
    dq_drive = '0;
    content_seed = 32'h1234_5678;
    init_stage = INIT_OFF;
    trace = $test$plusargs("trace_device");
    fault_kind = FAULT_NONE;
    fault_lane = 0;
    fault_any_addr = 1'b0;
    fault_addr = '0;
    fault_close_halves = 0;
    injected_faults = 0;
    strict_framing = 1'b0;
    init_clock_start = 0.0;
    init_refreshes = 0;
    mode_set = 1'b0;
    extended_mode_set = 1'b0;
    init_done_time = 0.0;
    for (int bank = 0; bank < 4; bank++) begin
      bank_active[bank] = 1'b0;
      bank_row[bank] = '0;
      bank_act_time[bank] = 0.0;
      bank_ready_time[bank] = 0.0;
    end
    last_act_time = 0.0;
    last_refresh_time = 0.0;
    last_mode_time = -1000.0;
    last_write_end = -1000.0;
    last_ck_rise = 0.0;
    command_change_time = 0.0;
    epoch = 0;
    period_reported = 1'b0;
    refresh_count = 0;
    refresh_gap_max = 0.0;
    ck_count = 0;
    grid_origin = 0;
    grid_started = 1'b0;
    grid_index = 0;
    slot_kind = 0;
    slot_start_time = 0.0;
    column_seen = 1'b0;
    write_time = 0.0;
    enable_until = 0.0;
    window_open = 1'b0;
    window_faulted = 1'b0;
    reads_done = 0;
    writes_done = 0;
    for (int lane = 0; lane < 9; lane++) begin
      write_edges[lane] = 0;
      dq_change_time[lane] = 0.0;
      dqs_edge_time[lane] = 0.0;
      rise_byte[lane] = 8'h00;
      lane_count[lane] = 0;
    end
  end

  // ------------------------------------------------------------------
  // Power and the memory reset

  always @(negedge power_reset_n) begin
    epoch++;
    init_stage = INIT_OFF;
    device_init_done = 1'b0;
    grid_started = 1'b0;
    memory.delete();
    content_seed = $urandom;
    rx_driven = 9'h000;
    rx_strobe = 9'h000;
    write_op = null;
    foreach (bank_active[bank])
      bank_active[bank] = 1'b0;
    while (awaiting_window.size() > 0) begin
      device_op op;
      op = awaiting_window.pop_front();
      void'(awaiting_words.pop_front());
      void'(awaiting_faulted.pop_front());
      op.framing_fault = 1'b1;
      op.complete = 1'b1;
    end
    if (window_op != null) begin
      window_op.framing_fault = 1'b1;
      window_op.complete = 1'b1;
      window_op = null;
    end
    if (model != null)
      model.mem_reset_asserted();
  end

  always @(posedge power_reset_n) begin
    init_stage = INIT_WAIT_CLOCK;
    refresh_gaps.delete();
    period_reported = 1'b0;
    last_ck_rise = 0.0;
  end

  // ------------------------------------------------------------------
  // Command bus

  always @(dram_cke or dram_cs_n or dram_ras_n or dram_cas_n or dram_we_n or dram_ba or dram_a) begin
    command_change_time = $realtime;
    if (init_stage >= INIT_WAIT && power_reset_n && $realtime - last_ck_rise < T_COMMAND_SETUP)
      report($sformatf("command or address changed %0.2f ns after the ck rising edge", $realtime - last_ck_rise));
  end

  always @(posedge dram_ck) begin
    #1;
    if (power_reset_n && init_stage >= INIT_WAIT && dram_ck_n !== 1'b0)
      report("dram_ck_n is not the complement of dram_ck");
  end

  always @(posedge dram_ck)
    ck_rise();

  task automatic ck_rise();
    realtime now;
    now = $realtime;
    if (!power_reset_n || init_stage == INIT_OFF)
      return;
    if (init_stage >= INIT_WAIT && !period_reported && last_ck_rise > 0.0 &&
        (now - last_ck_rise < T_CK - 0.2 || now - last_ck_rise > T_CK + 0.2)) begin
      period_reported = 1'b1;
      report($sformatf("ck period %0.2f ns, expected %0.1f ns", now - last_ck_rise, T_CK));
    end
    last_ck_rise = now;
    ck_count++;
    if (init_stage == INIT_MODES && now - last_mode_time >= T_MRD)
      finish_init(now);

    // Close the slot at every eighth ck
    if (grid_started && (ck_count - grid_origin) % 8 == 0)
      close_slot(now);

    check_write_timeout(now);
    check_window_timeout(now);
    if (init_stage >= INIT_DONE && now - enable_until > 0.0 && (dram_dq_oe != 9'h000 || dram_dqs_oe != 9'h000))
      report($sformatf("output enables dq_oe %09b dqs_oe %09b are on outside a write burst", dram_dq_oe, dram_dqs_oe));
    if (init_stage >= INIT_DONE && last_refresh_time > 0.0 && now - last_refresh_time > T_REFRESH_GAP + 1.0) begin
      report($sformatf("no REFRESH for %0.1f ns, more than one interval of 63 slots", now - last_refresh_time));
      last_refresh_time = now;
    end

    if (init_stage == INIT_WAIT_CLOCK) begin
      if (dram_cke === 1'b1) begin
        init_stage = INIT_WAIT;
        init_clock_start = now;
      end
      else
        return;
    end
    if (dram_cke !== 1'b1) begin
      report("CKE is low after initialization began; power-down is not used by this design");
      return;
    end
    if (now - command_change_time < T_COMMAND_SETUP)
      report($sformatf("command or address changed %0.2f ns before the ck rising edge", now - command_change_time));
    if (dram_cs_n === 1'b1)
      return;
    if ($isunknown({dram_cs_n, dram_ras_n, dram_cas_n, dram_we_n, dram_ba, dram_a})) begin
      report("command or address is unknown at a ck rising edge");
      return;
    end
    case ({dram_ras_n, dram_cas_n, dram_we_n})
      3'b111: ;
      3'b011: command_activate(now);
      3'b101: command_column(now, 1'b0);
      3'b100: command_column(now, 1'b1);
      3'b010: command_precharge(now);
      3'b001: command_refresh(now);
      3'b000: command_mode(now);
      default: report("BURST TERMINATE is not expected");
    endcase
  endtask

  function automatic bit banks_idle(realtime now);
    for (int bank = 0; bank < 4; bank++)
      if (bank_active[bank] || now < bank_ready_time[bank])
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic void start_slot(realtime now, int kind);
    if (!grid_started) begin
      grid_started = 1'b1;
      grid_origin = ck_count;
      grid_index = 0;
      slot_kind = 0;
      slot_op = null;
      slot_start_time = now;
      column_seen = 1'b0;
      if (model != null)
        model.grid_restart();
    end
    else if ((ck_count - grid_origin) % 8 != 0)
      report($sformatf("%s at ck %0d of a slot, not at ck 0", kind == 1 ? string'("REFRESH") : string'("ACTIVE"),
                       (ck_count - grid_origin) % 8));
    if (slot_kind != 0)
      report("second ACTIVE or REFRESH in one slot");
    slot_kind = kind;
  endfunction

  function automatic void close_slot(realtime now);
    if (trace) begin
      string what;
      what = slot_kind == 1 ? "REF" : "idle";
      if (slot_kind == 2)
        what = $sformatf("%s 0x%06h", slot_op.write ? string'("WR") : string'("RD"), slot_op.addr);
      $display("device: %0.3f ns: slot %0d %s", slot_start_time, grid_index, what);
    end
    if (slot_kind == 2 && !column_seen) begin
      report("ACTIVE with no READ or WRITE in its slot");
      slot_kind = 0;
    end
    if (model != null)
      model.observe_slot(grid_index, slot_kind, slot_op, slot_start_time);
    grid_index++;
    slot_kind = 0;
    slot_op = null;
    slot_start_time = now;
    column_seen = 1'b0;
  endfunction

  function automatic void check_init_ready(string command);
    if (init_stage < INIT_DONE)
      report($sformatf("%s before initialization completed (stage %0d)", command, init_stage));
  endfunction

  function automatic void check_common(realtime now);
    if (now - last_refresh_time < T_RFC)
      report($sformatf("command %0.1f ns after REFRESH, tRFC is %0.1f ns", now - last_refresh_time, T_RFC));
    if (now - last_mode_time < T_MRD)
      report($sformatf("command %0.1f ns after a mode register set, tMRD is %0.1f ns", now - last_mode_time, T_MRD));
  endfunction

  function automatic void command_activate(realtime now);
    int bank;
    bank = dram_ba;
    check_init_ready("ACTIVE");
    check_common(now);
    if (bank_active[bank])
      report($sformatf("ACTIVE to bank %0d, which is open", bank));
    if (now < bank_ready_time[bank])
      report($sformatf("ACTIVE to bank %0d %0.1f ns before its precharge ends (tRP)", bank, bank_ready_time[bank] - now));
    if (bank_act_time[bank] > 0.0 && now - bank_act_time[bank] < T_RC)
      report($sformatf("ACTIVE to bank %0d %0.1f ns after the last one, tRC is %0.1f ns", bank, now - bank_act_time[bank], T_RC));
    if (last_act_time > 0.0 && now - last_act_time < T_RRD)
      report("ACTIVE closer than tRRD to the previous one");
    bank_active[bank] = 1'b1;
    bank_row[bank] = dram_a;
    bank_act_time[bank] = now;
    last_act_time = now;
    start_slot(now, 2);
    slot_op = new();
    slot_op.grid = grid_index;
    slot_op.act_time = now;
    slot_op.addr = {dram_a, dram_ba, 7'h00};
  endfunction

  task automatic command_column(realtime now, bit is_write);
    int bank;
    bit [21:0] addr;
    realtime precharge_start;
    bank = dram_ba;
    check_init_ready(is_write ? string'("WRITE") : string'("READ"));
    if (!bank_active[bank]) begin
      report($sformatf("%s to bank %0d, which is not open", is_write ? string'("WRITE") : string'("READ"), bank));
      return;
    end
    if (now - bank_act_time[bank] < T_RCD)
      report($sformatf("%s %0.1f ns after ACTIVE, tRCD is %0.1f ns", is_write ? string'("WRITE") : string'("READ"),
                       now - bank_act_time[bank], T_RCD));
    if (dram_a[2:0] != 3'b000)
      report($sformatf("column %0d does not start a burst of eight", dram_a[9:0]));
    if (!is_write && now - last_write_end < T_WTR)
      report("READ closer than tWTR to the end of a write burst");
    if (grid_started && (ck_count - grid_origin) % 8 != 1)
      report($sformatf("%s at ck %0d of the slot, expected ck 1", is_write ? string'("WRITE") : string'("READ"), (ck_count - grid_origin) % 8));
    if (slot_op == null || column_seen) begin
      report("READ or WRITE without its own ACTIVE in the slot");
      return;
    end
    column_seen = 1'b1;
    addr = {bank_row[bank], dram_ba, dram_a[9:3]};
    slot_op.addr = addr;
    slot_op.write = is_write;

    // Auto-precharge; the bank is free after tRP
    if (dram_a[10]) begin
      if (is_write)
        precharge_start = now + T_CK + 4.0 * T_CK + T_WR;
      else
        precharge_start = now + 4.0 * T_CK;
      if (precharge_start < bank_act_time[bank] + T_RAS)
        precharge_start = bank_act_time[bank] + T_RAS;
      bank_active[bank] = 1'b0;
      bank_ready_time[bank] = precharge_start + T_RP;
    end

    if (is_write)
      start_write(now, slot_op);
    else
      start_read(now, slot_op, addr);
  endtask

  function automatic void command_precharge(realtime now);
    for (int bank = 0; bank < 4; bank++) begin
      if (dram_a[10] || dram_ba == bank) begin
        if (bank_active[bank]) begin
          if (now - bank_act_time[bank] < T_RAS)
            report($sformatf("PRECHARGE of bank %0d %0.1f ns after ACTIVE, tRAS is %0.1f ns", bank,
                             now - bank_act_time[bank], T_RAS));
          bank_active[bank] = 1'b0;
          bank_ready_time[bank] = now + T_RP;
        end
        else if (bank_ready_time[bank] < now)
          bank_ready_time[bank] = now + T_RP;
      end
    end
    if (init_stage == INIT_WAIT) begin
      if (!dram_a[10])
        report("the first PRECHARGE of initialization is not PRECHARGE ALL");
      if (now - init_clock_start < T_INIT)
        report($sformatf("PRECHARGE ALL %0.3f us after the clock started, 200 us are required", (now - init_clock_start) / 1000.0));
      init_stage = INIT_PRECHARGED;
      init_refreshes = 0;
      mode_set = 1'b0;
      extended_mode_set = 1'b0;
    end
    else if (init_stage < INIT_WAIT)
      report("PRECHARGE before initialization");
  endfunction

  function automatic void command_refresh(realtime now);
    if (init_stage == INIT_WAIT)
      report("REFRESH before PRECHARGE ALL in initialization");
    if (!banks_idle(now))
      report("REFRESH while a bank is open or precharging");
    check_common(now);
    if (init_stage == INIT_PRECHARGED)
      init_refreshes++;
    if (init_stage == INIT_DONE) begin
      realtime window_sum;
      if (now - last_refresh_time > refresh_gap_max)
        refresh_gap_max = now - last_refresh_time;
      // Keep the average of every eight intervals within the 7.8 us of 8,192 refreshes in 64 ms
      refresh_gaps.push_back(now - last_refresh_time);
      if (refresh_gaps.size() > REFRESH_WINDOW)
        void'(refresh_gaps.pop_front());
      window_sum = 0.0;
      foreach (refresh_gaps[i])
        window_sum += refresh_gaps[i];
      if (refresh_gaps.size() == REFRESH_WINDOW && window_sum > REFRESH_WINDOW * T_REFI)
        report($sformatf("the last %0d refresh intervals average %0.1f ns, more than %0.1f ns", REFRESH_WINDOW,
                         window_sum / REFRESH_WINDOW, T_REFI));
      refresh_count++;
      start_slot(now, 1);
    end
    last_refresh_time = now;
  endfunction

  function automatic void command_mode(realtime now);
    if (!banks_idle(now))
      report("mode register set while a bank is open or precharging");
    check_common(now);
    if (init_stage == INIT_PRECHARGED && init_refreshes < 2)
      report($sformatf("mode register set after %0d REFRESH commands, initialization needs two", init_refreshes));
    if (init_stage < INIT_PRECHARGED)
      report("mode register set before PRECHARGE ALL");
    case (dram_ba)
      2'b00: begin
        if (dram_a != 13'h0033)
          report($sformatf("MRS value 0x%04h, expected 0x0033 (burst of 8, sequential, CAS latency 3)", dram_a));
        mode_set = 1'b1;
      end
      2'b10: begin
        if (dram_a != 13'h0000)
          report($sformatf("EMRS value 0x%04h, expected 0", dram_a));
        extended_mode_set = 1'b1;
      end
      default:
        report($sformatf("mode register set with bank address %02b; mobile DDR takes MRS on 00 and EMRS on 10", dram_ba));
    endcase
    last_mode_time = now;
    if (init_stage == INIT_PRECHARGED && mode_set && extended_mode_set)
      init_stage = INIT_MODES;
  endfunction

  function automatic void finish_init(realtime now);
    init_stage = INIT_DONE;
    init_done_time = now;
    last_refresh_time = now;
    device_init_done = 1'b1;
    $display("bench: %0.3f ns: devices initialized", now);
  endfunction

  // ------------------------------------------------------------------
  // Write bursts

  task automatic start_write(realtime now, device_op op);
    if (write_op != null)
      report("WRITE while the previous write burst is still open");
    write_op = op;
    write_time = now;
    enable_until = now + 6.0 * T_CK;
    foreach (write_edges[lane])
      write_edges[lane] = 0;
    op.wmask = '1;
    fork
      check_write_strobe_shape(now, op);
    join_none
  endtask

  task automatic check_write_strobe_shape(realtime start, device_op op);
    int my_epoch;
    my_epoch = epoch;
    #(T_CK * 0.75);
    if (epoch != my_epoch)
      return;
    if (dram_dqs_oe !== 9'h1FF || dram_dqs_wr !== 9'h000)
      report($sformatf("write preamble: dqs_oe %09b dqs %09b half a ck before the first edge", dram_dqs_oe, dram_dqs_wr));
    #(T_CK * 4.0);
    if (epoch != my_epoch)
      return;
    if (dram_dqs_oe !== 9'h1FF || dram_dqs_wr !== 9'h000)
      report($sformatf("write postamble: dqs_oe %09b dqs %09b after the last edge", dram_dqs_oe, dram_dqs_wr));
  endtask

  function automatic void check_write_timeout(realtime now);
    if (write_op == null || now - write_time < 7.0 * T_CK)
      return;
    for (int lane = 0; lane < 9; lane++)
      if (write_edges[lane] != 8) begin
        report($sformatf("write burst of burst 0x%06h has %0d strobe edges on lane %0d, expected 8 (a torn burst)",
                         write_op.addr, write_edges[lane], lane));
        break;
      end
    write_op.complete = 1'b1;
    write_op = null;
    if (model != null)
      model.op_completed();
  endfunction

  function automatic void write_edge(int lane);
    realtime now;
    realtime expected_time;
    int edge_index;
    bit [7:0] captured;
    now = $realtime;
    dqs_edge_time[lane] = now;
    if (!power_reset_n || init_stage == INIT_OFF || dram_dqs_oe[lane] !== 1'b1)
      return;
    if (write_op == null || write_edges[lane] >= 8) begin
      report($sformatf("write strobe edge on lane %0d outside a write burst", lane));
      return;
    end
    edge_index = write_edges[lane];
    expected_time = write_time + T_CK + edge_index * T_CK / 2.0;
    if (now - expected_time > T_DQSS || expected_time - now > T_DQSS)
      report($sformatf("write strobe edge %0d of lane %0d at %0.2f ns from WRITE, expected %0.2f ns", edge_index, lane,
                       now - write_time, expected_time - write_time));
    if (dram_dqs_wr[lane] !== ((edge_index % 2) == 0))
      report($sformatf("write strobe edge %0d of lane %0d has the wrong direction", edge_index, lane));
    if (dram_dq_oe[lane] !== 1'b1)
      report($sformatf("lane %0d DQ output enable is off at write strobe edge %0d", lane, edge_index));
    if (now - dq_change_time[lane] < T_SETUP)
      report($sformatf("lane %0d DQ or DM changed %0.2f ns before write strobe edge %0d", lane, now - dq_change_time[lane],
                       edge_index));
    captured = dram_dq_out[8*lane +: 8];
    if (bench_fault == "write_data" && !bench_fault_done && edge_index == 3 && lane == 2) begin
      bench_fault_done = 1'b1;
      captured[0] = ~captured[0];
    end
    write_op.wdata[edge_index][8*lane +: 8] = captured;
    write_op.wmask[edge_index][lane] = dram_dm_out[lane];
    if (dram_dm_out[lane] === 1'b0)
      store_byte(write_op.addr, edge_index, lane, captured);
    write_edges[lane]++;
    for (int other = 0; other < 9; other++)
      if (write_edges[other] != 8)
        return;
    last_write_end = write_time + 5.0 * T_CK;
    write_op.complete = 1'b1;
    write_op = null;
    writes_done++;
    if (model != null)
      model.op_completed();
  endfunction

  function automatic void dq_changed(int lane);
    realtime now;
    now = $realtime;
    dq_change_time[lane] = now;
    if (write_op != null && dram_dq_oe[lane] === 1'b1 && now - dqs_edge_time[lane] < T_SETUP && write_edges[lane] > 0)
      report($sformatf("lane %0d DQ or DM changed %0.2f ns after a write strobe edge", lane, now - dqs_edge_time[lane]));
  endfunction

  for (genvar lane = 0; lane < 9; lane++) begin : lane_monitor
    always @(posedge dram_dqs_wr[lane] or negedge dram_dqs_wr[lane])
      write_edge(lane);

    always @(dram_dq_out[8*lane +: 8] or dram_dm_out[lane])
      dq_changed(lane);

    always @(posedge dram_dqs_rd[lane])
      rise_byte[lane] = dram_dq_in[8*lane +: 8];

    always @(negedge dram_dqs_rd[lane])
      if (window_open) begin
        if (lane_count[lane] < 8)
          lane_entry[lane][lane_count[lane]] = {dram_dq_in[8*lane +: 8], rise_byte[lane]};
        lane_count[lane]++;
      end
  end

  // ------------------------------------------------------------------
  // Read bursts

  task automatic start_read(realtime now, device_op op, bit [21:0] addr);
    bit [7:0][71:0] words;
    int kind;
    for (int beat = 0; beat < 8; beat++)
      words[beat] = stored_word(addr, beat);
    kind = FAULT_NONE;
    if (fault_kind != FAULT_NONE && (fault_any_addr || fault_addr == addr)) begin
      kind = fault_kind;
      fault_kind = FAULT_NONE;
      injected_faults++;
      $display("bench: %0.3f ns: strobe fault %0d on lane %0d of the read of burst 0x%06h", now, kind, fault_lane, addr);
    end
    awaiting_window.push_back(op);
    awaiting_words.push_back(words);
    awaiting_faulted.push_back(kind != FAULT_NONE);
    fork
      drive_read_burst(now, words, kind, fault_lane, fault_close_halves);
    join_none
  endtask

  task automatic wait_until(realtime moment);
    if (moment > $realtime)
      #(moment - $realtime);
  endtask

  task automatic pulse_lanes(realtime moment, bit [8:0] lanes, int my_epoch);
    wait_until(moment);
    if (epoch != my_epoch)
      return;
    rx_driven |= lanes;
    rx_strobe |= lanes;
    #1;
    rx_strobe &= ~lanes;
  endtask

  task automatic drive_read_burst(realtime read_time, bit [7:0][71:0] words, int kind, int lane, int close_halves);
    realtime first_edge;
    int my_epoch;
    bit [8:0] toggling;
    my_epoch = epoch;
    first_edge = read_time + 3.0 * T_CK + read_phase_ns;

    if (kind == FAULT_EXTRA_FIRST)
      fork
        pulse_lanes(first_edge - 7.0, 9'h001 << lane, my_epoch);
      join_none
    if (kind == FAULT_GLITCH_CLOSE)
      fork
        pulse_lanes(read_time - T_CK + 5.0 * close_halves - 2.0, 9'h1FF, my_epoch);
      join_none

    // Preamble
    wait_until(first_edge - T_CK);
    if (epoch != my_epoch)
      return;
    rx_driven = 9'h1FF;
    rx_strobe = 9'h000;

    for (int beat = 0; beat < 8; beat++) begin
      realtime edge_time;
      edge_time = first_edge + beat * T_CK / 2.0;
      wait_until(edge_time - DQ_VALID);
      if (epoch != my_epoch)
        return;
      dq_drive = words[beat];
      wait_until(edge_time);
      if (epoch != my_epoch)
        return;
      toggling = 9'h1FF;
      if (kind == FAULT_DROP_EDGES && (beat == 3 || beat == 4))
        toggling[lane] = 1'b0;
      if (beat % 2 == 0)
        rx_strobe = rx_strobe | toggling;
      else
        rx_strobe = rx_strobe & ~toggling;
      wait_until(edge_time + DQ_VALID);
      if (epoch != my_epoch)
        return;
      dq_drive = {$urandom, $urandom, $urandom};
    end

    // Postamble, then the strobes float
    wait_until(first_edge + 4.0 * T_CK);
    if (epoch != my_epoch)
      return;
    rx_strobe = 9'h000;
    rx_driven = 9'h000;
  endtask

  // Floating strobes reach the receivers as glitches while the window is open
  initial begin
    forever begin
      wait (dram_rd_en === 1'b1);
      #0.4;
      while (dram_rd_en === 1'b1) begin
        bit [8:0] flips;
        flips = $urandom;
        rx_strobe = rx_strobe ^ (flips & ~rx_driven);
        #1;
      end
    end
  end

  // Window monitor: what the lanes capture between the opening and closing of dram_rd_en
  always @(posedge dram_rd_en) begin
    if (power_reset_n && init_stage != INIT_OFF) begin
      window_open = 1'b1;
      window_open_time = $realtime;
      foreach (lane_count[lane])
        lane_count[lane] = 0;
      window_op = null;
      while (awaiting_window.size() > 0 && !window_taken()) begin
        device_op op;
        op = awaiting_window.pop_front();
        window_words = awaiting_words.pop_front();
        window_faulted = awaiting_faulted.pop_front();
        if ($realtime - op.act_time > 400.0) begin
          report($sformatf("the read of burst 0x%06h got no read window", op.addr));
          op.framing_fault = 1'b1;
          op.complete = 1'b1;
        end
        else
          window_op = op;
      end
      if (window_op == null)
        report("dram_rd_en opened with no READ issued");
    end
  end

  always @(negedge dram_rd_en) begin
    #0.1;
    if (window_open)
      finish_window();
    window_open = 1'b0;
  end

  function automatic bit window_taken();
    return window_op != null;
  endfunction

  function automatic void finish_window();
    device_op op;
    op = window_op;
    window_op = null;
    if (op == null)
      return;
    op.framing_fault = 1'b0;
    for (int lane = 0; lane < 9; lane++) begin
      op.lane_entries[lane] = lane_count[lane];
      if (lane_count[lane] != 4)
        op.framing_fault = 1'b1;
    end
    if (!op.framing_fault)
      for (int entry = 0; entry < 4; entry++)
        for (int lane = 0; lane < 9; lane++) begin
          op.raw[2*entry][8*lane +: 8] = lane_entry[lane][entry][7:0];
          op.raw[2*entry + 1][8*lane +: 8] = lane_entry[lane][entry][15:8];
        end
    if (op.framing_fault && !window_faulted && strict_framing)
      report($sformatf("read of burst 0x%06h in a calibrated window framed with lane entries %0d %0d %0d %0d %0d %0d %0d %0d %0d",
                       op.addr, lane_count[0], lane_count[1], lane_count[2], lane_count[3], lane_count[4],
                       lane_count[5], lane_count[6], lane_count[7], lane_count[8]));
    else if (op.framing_fault && !window_faulted)
      $display("bench: %0.3f ns: read of burst 0x%06h framed with lane entries %0d %0d %0d %0d %0d %0d %0d %0d %0d",
               $realtime, op.addr, lane_count[0], lane_count[1], lane_count[2], lane_count[3], lane_count[4],
               lane_count[5], lane_count[6], lane_count[7], lane_count[8]);
    if (!op.framing_fault && !window_faulted && strict_framing && op.raw != window_words) begin
      report($sformatf("bench capture of burst 0x%06h differs from the stored data", op.addr));
      for (int beat = 0; beat < 8; beat++)
        $display("bench:   beat %0d captured 0x%018h stored 0x%018h", beat, op.raw[beat], window_words[beat]);
      $display("bench:   window opened %0.2f ns after ACT, phase %0.2f", window_open_time - op.act_time, read_phase_ns);
    end
    reads_done++;
    if (trace)
      $display("device: %0.3f ns: window of the read of burst 0x%06h (ACT %0.3f) from %0.3f, entries %0d %0d %0d %0d %0d %0d %0d %0d %0d",
               $realtime, op.addr, op.act_time, window_open_time, lane_count[0], lane_count[1], lane_count[2], lane_count[3],
               lane_count[4], lane_count[5], lane_count[6], lane_count[7], lane_count[8]);
    op.complete = 1'b1;
    if (model != null)
      model.op_completed();
  endfunction

  function automatic void check_window_timeout(realtime now);
    while (awaiting_window.size() > 0 && now - awaiting_window[0].act_time > 400.0) begin
      device_op op;
      op = awaiting_window.pop_front();
      void'(awaiting_words.pop_front());
      void'(awaiting_faulted.pop_front());
      report($sformatf("the read of burst 0x%06h got no read window", op.addr));
      op.framing_fault = 1'b1;
      op.complete = 1'b1;
      if (model != null)
        model.op_completed();
    end
  endfunction

  function automatic void final_check();
    if (init_stage == INIT_DONE && $realtime - last_refresh_time > T_REFRESH_GAP)
      report("no REFRESH in the last 63 slots");
    $display("bench: device reads %0d, writes %0d, refreshes %0d, longest refresh gap %0.1f ns, strobe faults injected %0d",
             reads_done, writes_done, refresh_count, refresh_gap_max, injected_faults);
  endfunction

endmodule
