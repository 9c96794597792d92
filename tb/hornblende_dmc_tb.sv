// Hornblende-DMC top-level testbench

`timescale 1ns/1ps

module hornblende_dmc_tb;
  import dmc_bench_pkg::*;
  import dmc_reference_model_pkg::*;

  localparam real MEM_PERIOD = 10.0;
  localparam real APB_PERIOD = 20.0;
  localparam real WATCHDOG_NS = 1200000.0;
  localparam bit [11:0] REG_TABLE1 = 12'h024;
  localparam int QUEUE_DEPTH = 4;

  real core_period;
  real default_phase;
  string test_name;
  int seed;

  // Clocks, resets and test pins
  logic clk_core;
  logic clk_mem;
  logic pclk;
  logic core_rst_n;
  logic mem_rst_n;
  logic presetn;
  logic test_mode;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  // Client ports
  logic [3:0] req_valid;
  logic [3:0] req_ready;
  logic [3:0] req_write;
  logic [21:0] req_addr [4];
  logic [3:0] wr_valid;
  logic [3:0] wr_ready;
  logic [63:0] wr_data [4];
  logic [7:0] wr_strb [4];
  logic [3:0] rsp_valid;
  logic [63:0] rsp_data [4];
  logic [3:0] rsp_last;
  logic [3:0] rsp_error;

  // APB
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;

  // DRAM
  logic dram_ck;
  logic dram_ck_n;
  logic dram_cke;
  logic dram_cs_n;
  logic dram_ras_n;
  logic dram_cas_n;
  logic dram_we_n;
  logic [1:0] dram_ba;
  logic [12:0] dram_a;
  logic [71:0] dram_dq_out;
  logic [8:0] dram_dm_out;
  logic [8:0] dram_dqs_wr;
  logic [8:0] dram_dq_oe;
  logic [8:0] dram_dqs_oe;
  logic [71:0] dram_dq_in;
  logic [8:0] dram_dqs_rd;
  logic dram_rd_en;

  hornblende_dmc dut (
    .clk_core(clk_core), .core_rst_n(core_rst_n),
    .clk_mem(clk_mem), .mem_rst_n(mem_rst_n),
    .pclk(pclk), .presetn(presetn),
    .test_mode(test_mode), .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out),
    .client0_req_valid(req_valid[0]), .client0_req_ready(req_ready[0]), .client0_req_write(req_write[0]),
    .client0_req_addr(req_addr[0]), .client0_wr_valid(wr_valid[0]), .client0_wr_ready(wr_ready[0]),
    .client0_wr_data(wr_data[0]), .client0_wr_strb(wr_strb[0]), .client0_rsp_valid(rsp_valid[0]),
    .client0_rsp_data(rsp_data[0]), .client0_rsp_last(rsp_last[0]), .client0_rsp_error(rsp_error[0]),
    .client1_req_valid(req_valid[1]), .client1_req_ready(req_ready[1]), .client1_req_write(req_write[1]),
    .client1_req_addr(req_addr[1]), .client1_wr_valid(wr_valid[1]), .client1_wr_ready(wr_ready[1]),
    .client1_wr_data(wr_data[1]), .client1_wr_strb(wr_strb[1]), .client1_rsp_valid(rsp_valid[1]),
    .client1_rsp_data(rsp_data[1]), .client1_rsp_last(rsp_last[1]), .client1_rsp_error(rsp_error[1]),
    .client2_req_valid(req_valid[2]), .client2_req_ready(req_ready[2]), .client2_req_write(req_write[2]),
    .client2_req_addr(req_addr[2]), .client2_wr_valid(wr_valid[2]), .client2_wr_ready(wr_ready[2]),
    .client2_wr_data(wr_data[2]), .client2_wr_strb(wr_strb[2]), .client2_rsp_valid(rsp_valid[2]),
    .client2_rsp_data(rsp_data[2]), .client2_rsp_last(rsp_last[2]), .client2_rsp_error(rsp_error[2]),
    .client3_req_valid(req_valid[3]), .client3_req_ready(req_ready[3]), .client3_req_write(req_write[3]),
    .client3_req_addr(req_addr[3]), .client3_wr_valid(wr_valid[3]), .client3_wr_ready(wr_ready[3]),
    .client3_wr_data(wr_data[3]), .client3_wr_strb(wr_strb[3]), .client3_rsp_valid(rsp_valid[3]),
    .client3_rsp_data(rsp_data[3]), .client3_rsp_last(rsp_last[3]), .client3_rsp_error(rsp_error[3]),
    .apb_psel(apb_psel), .apb_penable(apb_penable), .apb_pwrite(apb_pwrite), .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata), .apb_prdata(apb_prdata), .apb_pready(apb_pready), .apb_pslverr(apb_pslverr),
    .dram_ck(dram_ck), .dram_ck_n(dram_ck_n), .dram_cke(dram_cke), .dram_cs_n(dram_cs_n),
    .dram_ras_n(dram_ras_n), .dram_cas_n(dram_cas_n), .dram_we_n(dram_we_n), .dram_ba(dram_ba), .dram_a(dram_a),
    .dram_dq_out(dram_dq_out), .dram_dm_out(dram_dm_out), .dram_dqs_wr(dram_dqs_wr), .dram_dq_oe(dram_dq_oe),
    .dram_dqs_oe(dram_dqs_oe), .dram_dq_in(dram_dq_in), .dram_dqs_rd(dram_dqs_rd), .dram_rd_en(dram_rd_en)
  );

  ddr_device_model u_device (
    .power_reset_n(mem_rst_n),
    .dram_ck(dram_ck), .dram_ck_n(dram_ck_n), .dram_cke(dram_cke), .dram_cs_n(dram_cs_n),
    .dram_ras_n(dram_ras_n), .dram_cas_n(dram_cas_n), .dram_we_n(dram_we_n), .dram_ba(dram_ba), .dram_a(dram_a),
    .dram_dq_out(dram_dq_out), .dram_dm_out(dram_dm_out), .dram_dqs_wr(dram_dqs_wr), .dram_dq_oe(dram_dq_oe),
    .dram_dqs_oe(dram_dqs_oe), .dram_dq_in(dram_dq_in), .dram_dqs_rd(dram_dqs_rd), .dram_rd_en(dram_rd_en)
  );

  dmc_client_driver #(.CLIENT(0)) u_client0 (
    .clk(clk_core), .core_rst_n(core_rst_n), .mem_rst_n(mem_rst_n),
    .req_valid(req_valid[0]), .req_ready(req_ready[0]), .req_write(req_write[0]), .req_addr(req_addr[0]),
    .wr_valid(wr_valid[0]), .wr_ready(wr_ready[0]), .wr_data(wr_data[0]), .wr_strb(wr_strb[0]),
    .rsp_valid(rsp_valid[0]), .rsp_data(rsp_data[0]), .rsp_last(rsp_last[0]), .rsp_error(rsp_error[0])
  );

  dmc_client_driver #(.CLIENT(1)) u_client1 (
    .clk(clk_core), .core_rst_n(core_rst_n), .mem_rst_n(mem_rst_n),
    .req_valid(req_valid[1]), .req_ready(req_ready[1]), .req_write(req_write[1]), .req_addr(req_addr[1]),
    .wr_valid(wr_valid[1]), .wr_ready(wr_ready[1]), .wr_data(wr_data[1]), .wr_strb(wr_strb[1]),
    .rsp_valid(rsp_valid[1]), .rsp_data(rsp_data[1]), .rsp_last(rsp_last[1]), .rsp_error(rsp_error[1])
  );

  dmc_client_driver #(.CLIENT(2)) u_client2 (
    .clk(clk_core), .core_rst_n(core_rst_n), .mem_rst_n(mem_rst_n),
    .req_valid(req_valid[2]), .req_ready(req_ready[2]), .req_write(req_write[2]), .req_addr(req_addr[2]),
    .wr_valid(wr_valid[2]), .wr_ready(wr_ready[2]), .wr_data(wr_data[2]), .wr_strb(wr_strb[2]),
    .rsp_valid(rsp_valid[2]), .rsp_data(rsp_data[2]), .rsp_last(rsp_last[2]), .rsp_error(rsp_error[2])
  );

  dmc_client_driver #(.CLIENT(3)) u_client3 (
    .clk(clk_core), .core_rst_n(core_rst_n), .mem_rst_n(mem_rst_n),
    .req_valid(req_valid[3]), .req_ready(req_ready[3]), .req_write(req_write[3]), .req_addr(req_addr[3]),
    .wr_valid(wr_valid[3]), .wr_ready(wr_ready[3]), .wr_data(wr_data[3]), .wr_strb(wr_strb[3]),
    .rsp_valid(rsp_valid[3]), .rsp_data(rsp_data[3]), .rsp_last(rsp_last[3]), .rsp_error(rsp_error[3])
  );

  dmc_apb_driver u_apb (
    .pclk(pclk), .presetn(presetn), .psel(apb_psel), .penable(apb_penable), .pwrite(apb_pwrite),
    .paddr(apb_paddr), .pwdata(apb_pwdata), .prdata(apb_prdata), .pready(apb_pready), .pslverr(apb_pslverr)
  );

  // ------------------------------------------------------------------
  // Clocks

  real core_offset = 0.0;
  real mem_offset = 0.0;
  real apb_offset = 0.0;
  bit clocks_started = 1'b0;
  longint core_cycles;

  initial begin
    clk_core = 1'b0;
    wait (clocks_started);
    #(core_offset);
    forever begin
      clk_core = 1'b1;
      #(core_period / 2.0);
      clk_core = 1'b0;
      #(core_period / 2.0);
    end
  end

  initial begin
    clk_mem = 1'b0;
    wait (clocks_started);
    #(mem_offset);
    forever begin
      clk_mem = 1'b1;
      #(MEM_PERIOD / 2.0);
      clk_mem = 1'b0;
      #(MEM_PERIOD / 2.0);
    end
  end

  initial begin
    pclk = 1'b0;
    wait (clocks_started);
    #(apb_offset);
    forever begin
      pclk = 1'b1;
      #(APB_PERIOD / 2.0);
      pclk = 1'b0;
      #(APB_PERIOD / 2.0);
    end
  end

  always @(posedge clk_core)
    core_cycles++;

  initial begin
    #(WATCHDOG_NS);
    $display("BENCH FAIL: watchdog at %0.1f ns, test %s did not finish", $realtime, test_name);
    $finish;
  end

  // ------------------------------------------------------------------
  // Helpers

  real stop_phase [3] = '{20.0, 0.0, 12.5};
  bit [11:0] unmapped [4] = '{12'h01C, 12'h030, 12'h100, 12'hFFC};
  int request_serial;
  bit stop_traffic;
  int traffic_running;

  function automatic void fail(string message);
    model.error(message);
  endfunction

  function automatic void progress(string message);
    $display("bench: %0.3f ns: %s", $realtime, message);
  endfunction

  function automatic client_request new_request(int client, int kind, bit [21:0] addr);
    client_request request;
    request = new();
    request_serial++;
    request.id = request_serial;
    request.client = client;
    request.kind = kind;
    request.addr = addr;
    for (int beat = 0; beat < 8; beat++)
      request.data[beat] = {$urandom, $urandom};
    case (kind)
      KIND_READ: request.strobes = '0;
      KIND_FULL: request.strobes = '1;
      KIND_BEAT_MASKED: begin
        bit [7:0] beats;
        beats = $urandom;
        if (beats == 8'hFF || beats == 8'h00)
          beats = 8'h5A;
        for (int beat = 0; beat < 8; beat++)
          request.strobes[8*beat +: 8] = beats[beat] ? 8'hFF : 8'h00;
      end
      default: begin
        request.strobes = {$urandom, $urandom};
        request.strobes[0] = 1'b1;
        request.strobes[1] = 1'b0;
      end
    endcase
    return request;
  endfunction

  function automatic client_request new_write(int client, bit [21:0] addr, bit [63:0] strobes);
    client_request request;
    request = new_request(client, KIND_FULL, addr);
    request.strobes = strobes;
    request.kind = write_kind(strobes);
    return request;
  endfunction

  task automatic send(client_request request);
    outstanding_requests[request.client]++;
    request_queue[request.client].push_back(request);
  endtask

  task automatic send_read(int client, bit [21:0] addr);
    send(new_request(client, KIND_READ, addr));
  endtask

  task automatic send_full(int client, bit [21:0] addr);
    send(new_request(client, KIND_FULL, addr));
  endtask

  function automatic longint client_accepted(int client);
    return client == 0 ? u_client0.accepted_count : client == 1 ? u_client1.accepted_count :
           client == 2 ? u_client2.accepted_count : u_client3.accepted_count;
  endfunction

  function automatic longint client_beats_taken(int client);
    return client == 0 ? u_client0.beats_taken : client == 1 ? u_client1.beats_taken :
           client == 2 ? u_client2.beats_taken : u_client3.beats_taken;
  endfunction

  function automatic bit drivers_idle();
    return u_client0.idle() && u_client1.idle() && u_client2.idle() && u_client3.idle();
  endfunction

  task automatic wait_ns(real delay);
    #(delay);
  endtask

  task automatic wait_client_drained(int client, real timeout);
    realtime limit;
    limit = $realtime + timeout;
    while ($realtime < limit) begin
      if (request_queue[client].size() == 0 && outstanding_requests[client] == 0 && model.client_idle(client))
        return;
      #(100.0);
    end
    fail($sformatf("client%0d did not drain in %0.1f us", client, timeout / 1000.0));
  endtask

  task automatic wait_drained(real timeout);
    realtime limit;
    limit = $realtime + timeout;
    while ($realtime < limit) begin
      if (drivers_idle() && model.all_idle() && model.observations.size() == 0 && traffic_running == 0)
        return;
      #(200.0);
    end
    fail($sformatf("traffic did not drain in %0.1f us", timeout / 1000.0));
  endtask

  // Move a reset edge clear of every clock edge
  task automatic clear_of_edges();
    #(0.37);
    while (1) begin
      realtime now;
      now = $realtime;
      if (clk_edge_near(now))
        #(0.41);
      else
        break;
    end
  endtask

  realtime last_core_edge;
  realtime last_mem_edge;
  realtime last_apb_edge;
  always @(clk_core) last_core_edge = $realtime;
  always @(clk_mem) last_mem_edge = $realtime;
  always @(pclk) last_apb_edge = $realtime;

  function automatic bit edge_near(realtime now, realtime last_edge, real half_period);
    realtime elapsed;
    elapsed = now - last_edge;
    return elapsed < 0.3 || (elapsed <= half_period && half_period - elapsed < 0.3);
  endfunction

  function automatic bit clk_edge_near(realtime now);
    return edge_near(now, last_core_edge, core_period / 2.0) || edge_near(now, last_mem_edge, MEM_PERIOD / 2.0) ||
           edge_near(now, last_apb_edge, APB_PERIOD / 2.0);
  endfunction

  // ------------------------------------------------------------------
  // Read window at the pin: dram_rd_en rises rd_open and falls rd_close half clk_mem cycles after the read slot starts

  int window_allowed [$];
  realtime read_slot_starts [$];
  realtime window_slot_start;
  bit window_pending;
  int window_open_steps;
  int windows_checked;

  function automatic int window_pair(int open, int close);
    return 64 * open + close;
  endfunction

  function automatic int window_steps(realtime from, realtime now, output bit exact);
    real steps;
    int whole;
    steps = (now - from) / 5.0;
    whole = $rtoi(steps + 0.5);
    exact = (steps - whole) < 0.05 && (whole - steps) < 0.05;
    return whole;
  endfunction

  function automatic bit window_setting_allowed(int open, int close);
    foreach (window_allowed[i])
      if (window_allowed[i] == window_pair(open, close))
        return 1'b1;
    return 1'b0;
  endfunction

  // A READ at ck 1 of its slot: the slot started one ck earlier
  always @(posedge dram_ck)
    if (mem_rst_n === 1'b1 && device_init_done && dram_cke === 1'b1 && dram_cs_n === 1'b0 &&
        {dram_ras_n, dram_cas_n, dram_we_n} === 3'b101)
      read_slot_starts.push_back($realtime - 20.0);

  always @(negedge mem_rst_n) begin
    read_slot_starts.delete();
    window_pending = 1'b0;
    window_allowed.delete();
    window_allowed.push_back(window_pair(RD_OPEN_RESET, RD_CLOSE_RESET));
    active_open = RD_OPEN_RESET;
    active_close = RD_CLOSE_RESET;
  end

  always @(posedge dram_rd_en) begin
    bit exact;
    if (mem_rst_n === 1'b1 && device_init_done) begin
      if (read_slot_starts.size() == 0)
        fail("dram_rd_en rose with no READ issued");
      else begin
        window_slot_start = read_slot_starts.pop_front();
        window_open_steps = window_steps(window_slot_start, $realtime, exact);
        window_pending = 1'b1;
        if (!exact)
          fail($sformatf("dram_rd_en rose %0.2f ns after the read slot start, not on a 5 ns step",
                         $realtime - window_slot_start));
      end
    end
  end

  always @(negedge dram_rd_en) begin
    bit exact;
    int close_steps;
    if (mem_rst_n === 1'b1 && window_pending) begin
      window_pending = 1'b0;
      close_steps = window_steps(window_slot_start, $realtime, exact);
      windows_checked++;
      if (!exact || !window_setting_allowed(window_open_steps, close_steps))
        fail($sformatf("read slot at %0.3f ns: dram_rd_en rose after %0d and fell after %0.2f half cycles, not a committed rd_open and rd_close",
                       window_slot_start, window_open_steps, ($realtime - window_slot_start) / 5.0));
    end
  end

  // ------------------------------------------------------------------
  // After a reset: no ACT from the end of the slots already decided until the ports accept again

  bit quiet_active;
  realtime quiet_from;
  string quiet_reason;

  function automatic void quiet_start(realtime from, string reason);
    if (!quiet_active || from < quiet_from) begin
      quiet_from = from;
      quiet_reason = reason;
    end
    quiet_active = 1'b1;
  endfunction

  always @(posedge clk_core)
    if (quiet_active && core_rst_n === 1'b1 && mem_rst_n === 1'b1 && (req_ready[0] === 1'b1 || req_ready[1] === 1'b1 || req_ready[2] === 1'b1 || req_ready[3] === 1'b1))
      quiet_active = 1'b0;

  always @(negedge mem_rst_n)
    quiet_start($realtime, "memory reset");

  always @(posedge dram_ck)
    if (quiet_active && $realtime > quiet_from && mem_rst_n === 1'b1 && dram_cke === 1'b1 && dram_cs_n === 1'b0 &&
        {dram_ras_n, dram_cas_n, dram_we_n} === 3'b011)
      fail($sformatf("ACT to bank %0d row 0x%04h after the %s, before any port accepts again", dram_ba, dram_a,
                     quiet_reason));

  // The ports accept again within a time after the last release, and the scrubber reads again
  task automatic expect_resumed(real timeout, string what);
    realtime limit;
    limit = $realtime + timeout;
    while (quiet_active && $realtime < limit)
      @(posedge clk_core);
    if (quiet_active)
      fail($sformatf("no port accepts %0.1f us after the %s", timeout / 1000.0, what));
    wait_scrub_reads(2, 8000.0);
  endtask

  // ------------------------------------------------------------------
  // Registers

  task automatic reg_read(bit [11:0] addr, output bit [31:0] data, output bit error);
    u_apb.transfer(1'b0, addr, 32'h0, data, error);
  endtask

  task automatic reg_write(bit [11:0] addr, bit [31:0] data, output bit error);
    bit [31:0] unused;
    u_apb.transfer(1'b1, addr, data, unused, error);
  endtask

  task automatic expect_read(bit [11:0] addr, bit [31:0] value, string what);
    bit [31:0] data;
    bit error;
    reg_read(addr, data, error);
    if (error)
      fail($sformatf("APB read of %s (0x%03h) completed with pslverr", what, addr));
    if (data != value)
      fail($sformatf("APB read of %s (0x%03h) gave 0x%08h, expected 0x%08h", what, addr, data, value));
  endtask

  task automatic expect_write(bit [11:0] addr, bit [31:0] value, bit refused, string what);
    bit error;
    reg_write(addr, value, error);
    if (error != refused)
      fail($sformatf("APB write of 0x%08h to %s (0x%03h): pslverr %0d, expected %0d", value, what, addr, error, refused));
  endtask

  task automatic read_status(output bit [31:0] status);
    bit error;
    reg_read(REG_STATUS, status, error);
    if (error)
      fail("APB read of STATUS completed with pslverr");
  endtask

  task automatic clear_faults();
    expect_write(REG_FAULT_CLEAR, 32'h1, 1'b0, "FAULT_CLEAR");
    #(400.0);
  endtask

  task automatic expect_status(bit [31:0] mask, bit [31:0] value, string what);
    bit [31:0] status;
    read_status(status);
    if ((status & mask) != value)
      fail($sformatf("STATUS 0x%08h: %s (bits 0x%03h should be 0x%03h)", status, what, mask, value & mask));
  endtask

  function automatic int window_open_for(real phase);
    return $rtoi((70.0 + phase) / 5.0);
  endfunction

  function automatic int window_close_for(real phase);
    return $rtoi((157.5 + phase) / 5.0);
  endfunction

  slot_table active_table;
  int active_open;
  int active_close;

  localparam int COMMIT_DONE = 0;
  localparam int COMMIT_REFUSED = 1;
  localparam int COMMIT_DEFERRED = 2;

  task automatic write_table(slot_table table_value, int length, int open, int close);
    bit error;
    for (int index = 0; index < 4; index++) begin
      reg_write(REG_TABLE0 + 12'(4 * index), table_value.register_word(index), error);
      if (error)
        fail($sformatf("APB write of TABLE%0d refused", index));
    end
    reg_write(REG_CONFIG, {10'h0, close[5:0], 2'h0, open[5:0], 2'h0, length[5:0]}, error);
    if (error)
      fail("APB write of CONFIG refused");
  endtask

  // Write the table and window, commit, and follow STATUS to the outcome
  task automatic commit(slot_table table_value, int open, int close, int outcome, int length = -1);
    bit error;
    bit [31:0] status;
    bit deferred_seen;
    realtime limit;
    if (length < 0)
      length = table_value.length;
    write_table(table_value, length, open, close);
    window_allowed.push_back(window_pair(open, close));
    reg_write(REG_COMMIT, 32'h1, error);
    if (error) begin
      fail("APB write of COMMIT refused");
      return;
    end
    model.commit_written(table_value);
    deferred_seen = 1'b0;
    limit = $realtime + 60000.0;
    while (1) begin
      read_status(status);
      if (status[STATUS_COMMIT_DEFERRED])
        deferred_seen = 1'b1;
      if (!status[STATUS_COMMIT_BUSY] && (status[STATUS_COMMIT_DONE] || status[STATUS_COMMIT_REFUSED]))
        break;
      if ($realtime > limit) begin
        fail($sformatf("commit of [%s] did not finish, STATUS 0x%08h", table_value.image(), status));
        return;
      end
    end
    if (status[STATUS_COMMIT_DONE] && status[STATUS_COMMIT_REFUSED])
      fail($sformatf("STATUS 0x%08h shows commit_done and commit_refused together", status));
    if (status[STATUS_COMMIT_DONE]) begin
      model.commit_done_seen();
      window_settle(window_pair(open, close));
      active_table = table_value;
      active_open = open;
      active_close = close;
      progress($sformatf("commit of [%s] applied, read window %0d to %0d", table_value.image(), open, close));
    end
    else begin
      model.commit_refused_seen();
      window_settle(window_pair(active_open, active_close));
      progress($sformatf("commit of [%s] length %0d refused", table_value.image(), length));
    end
    case (outcome)
      COMMIT_DONE:
        if (!status[STATUS_COMMIT_DONE])
          fail($sformatf("commit of [%s] was refused, it should apply", table_value.image()));
      COMMIT_REFUSED:
        if (!status[STATUS_COMMIT_REFUSED])
          fail($sformatf("commit of [%s] length %0d applied, it should be refused", table_value.image(), length));
      default: begin
        if (!status[STATUS_COMMIT_DONE])
          fail($sformatf("deferred commit of [%s] did not apply", table_value.image()));
        if (!deferred_seen)
          fail($sformatf("commit of [%s] was never shown as deferred", table_value.image()));
      end
    endcase
  endtask

  // Once a commit has settled and the last read of the old frame has closed, only one window setting holds
  task automatic window_settle(int pair);
    fork
      begin
        #(400.0);
        window_allowed.delete();
        window_allowed.push_back(pair);
      end
    join_none
  endtask

  function automatic slot_table make_table(string text);
    slot_table table_value;
    table_value = new();
    table_value.parse(text);
    return table_value;
  endfunction

  // Program the read window for a strobe phase, as the calibration would
  task automatic calibrate(real phase);
    u_device.set_strict_framing(1'b0);
    commit(active_table, window_open_for(phase), window_close_for(phase), COMMIT_DONE);
    u_device.set_read_phase(phase);
    #(2.0 * 160.0 * active_table.length);
    clear_faults();
    u_device.set_strict_framing(1'b1);
    progress($sformatf("strobe phase %0.1f ns, read window %0d to %0d half cycles", phase, active_open, active_close));
  endtask

  // ------------------------------------------------------------------
  // Bring-up

  task automatic power_up(real phase);
    u_device.set_read_phase(phase);
    u_device.set_strict_framing(1'b1);
    core_rst_n = 1'b0;
    mem_rst_n = 1'b0;
    presetn = 1'b0;
    #(200.0 + $urandom % 200);
    clear_of_edges();
    mem_rst_n = 1'b1;
    #(3.0 + $urandom % 40);
    clear_of_edges();
    core_rst_n = 1'b1;
    #(3.0 + $urandom % 40);
    clear_of_edges();
    presetn = 1'b1;
    progress("resets released");
  endtask

  task automatic wait_ready();
    bit [31:0] status;
    realtime limit;
    limit = $realtime + 260000.0;
    wait (device_init_done || $realtime > limit);
    if (!device_init_done) begin
      fail("the devices were not initialized within 260 us");
      return;
    end
    limit = $realtime + 20000.0;
    while (1) begin
      read_status(status);
      if (status[STATUS_MEM_READY] && status[STATUS_LINK_UP])
        break;
      if ($realtime > limit) begin
        fail($sformatf("STATUS 0x%08h: mem_ready and link_up not set 20 us after initialization", status));
        return;
      end
    end
    progress("mem_ready and link_up");
  endtask

  task automatic mem_reset(real length);
    clear_of_edges();
    epoch_mem++;
    mem_rst_n = 1'b0;
    progress($sformatf("memory reset for %0.1f ns", length));
    #(length);
    clear_of_edges();
    mem_rst_n = 1'b1;
  endtask

  task automatic core_reset(real length);
    clear_of_edges();
    epoch_core++;
    core_rst_n = 1'b0;
    model.core_reset_asserted();
    quiet_start($realtime + 400.0, "core reset");
    progress($sformatf("core reset for %0.1f ns", length));
    #(length);
    clear_of_edges();
    core_rst_n = 1'b1;
  endtask

  task automatic apb_reset(real length);
    clear_of_edges();
    presetn = 1'b0;
    model.commit_abandoned();
    progress($sformatf("APB reset for %0.1f ns", length));
    #(length);
    clear_of_edges();
    presetn = 1'b1;
  endtask

  // ------------------------------------------------------------------
  // Traffic

  bit [21:0] written [4][$];

  function automatic bit [21:0] region_addr(int client, int offset);
    return {client[1:0], 1'b1, 19'(offset)};
  endfunction

  task automatic random_traffic(int client, int count, int read_pct, int full_pct, int beat_pct, int depth,
                                bit unique_writes);
    int serial;
    traffic_running++;
    serial = 0;
    for (int i = 0; i < count && !stop_traffic; i++) begin
      int choice;
      int kind;
      bit [21:0] addr;
      while (outstanding_requests[client] >= depth)
        @(posedge clk_core);
      choice = $urandom % 100;
      if (choice < read_pct)
        kind = KIND_READ;
      else if (choice < read_pct + full_pct)
        kind = KIND_FULL;
      else if (choice < read_pct + full_pct + beat_pct)
        kind = KIND_BEAT_MASKED;
      else
        kind = KIND_BYTE_MASKED;
      if (kind == KIND_READ) begin
        if (written[client].size() > 20 && $urandom % 2 == 0)
          addr = written[client][$urandom % (written[client].size() - 16)];
        else
          addr = region_addr(client, 'h40000 + $urandom % 4096);
      end
      else begin
        if (unique_writes)
          addr = region_addr(client, serial * 5 + 3);
        else
          addr = region_addr(client, $urandom % 64);
        serial++;
        written[client].push_back(addr);
      end
      send(new_request(client, kind, addr));
    end
    traffic_running--;
  endtask

  task automatic start_traffic(int count, int read_pct, int full_pct, int beat_pct, bit unique_writes);
    stop_traffic = 1'b0;
    for (int client = 0; client < 4; client++) begin
      automatic int c = client;
      fork
        random_traffic(c, count, read_pct, full_pct, beat_pct, 2, unique_writes);
      join_none
    end
    #1;
  endtask

  // Wait for the start of a slot at a frame position of the active table
  task automatic wait_slot_position(int position);
    int seen;
    realtime limit;
    seen = u_device.grid_index;
    limit = $realtime + 20000.0;
    while ($realtime < limit) begin
      #(2.0);
      if (u_device.grid_index != seen) begin
        seen = u_device.grid_index;
        if (model.frame_position(seen) == position)
          return;
      end
    end
    fail($sformatf("no slot at frame position %0d within 20 us", position));
  endtask

  // Wait until the scrubber has read a burst it has not read before
  task automatic wait_scrub_reads(int count, real timeout);
    int target;
    realtime limit;
    target = model.scrub_reads + count;
    limit = $realtime + timeout;
    while (model.scrub_reads < target && $realtime < limit)
      #(100.0);
    if (model.scrub_reads < target)
      fail($sformatf("the scrubber made only %0d of %0d reads in %0.1f us", model.scrub_reads - target + count, count,
                     timeout / 1000.0));
  endtask

  task automatic wait_scrub_at(bit [21:0] addr, real timeout);
    realtime limit;
    limit = $realtime + timeout;
    while (!(model.scrub_walk_valid && model.scrub_last_addr == addr) && $realtime < limit)
      #(20.0);
    if (!(model.scrub_walk_valid && model.scrub_last_addr == addr))
      fail($sformatf("the scrubber did not reach burst 0x%06h in %0.1f us", addr, timeout / 1000.0));
  endtask

  // ------------------------------------------------------------------
  // Tests

  task automatic test_workload();
    realtime start_time;
    int percent;
    power_up(default_phase);
    wait_ready();
    start_traffic(100000, 35, 35, 15, 1'b1);
    #(8000.0);
    start_time = $realtime;
    model.use_from = start_time;
    model.use_to = 1.0e12;
    progress("slot use window opens");
    #(64000.0);
    model.use_to = $realtime;
    progress("slot use window closes");
    stop_traffic = 1'b1;
    wait_drained(40000.0);
    percent = model.owned_slots > 0 ? (100 * model.moved_slots) / model.owned_slots : 0;
    $display("bench: client slots in the window %0d, with a burst %0d", model.owned_slots, model.moved_slots);
    $display("FIGURE slot_use_pct %0d", percent);
    $display("FIGURE workload_start_ns %0d", $rtoi(start_time));
    $display("FIGURE workload_end_ns %0d", $rtoi(model.use_to));
    if (model.owned_slots < 100)
      fail($sformatf("only %0d client slots were measured", model.owned_slots));
    expect_status(32'hF00, 32'h000, "no fault or error bit after the workload");
  endtask

  task automatic test_ecc();
    bit [21:0] base;
    bit [21:0] scrub_target;
    client_request request;
    power_up(default_phase);
    wait_ready();
    base = region_addr(0, 'h100);

    progress("write eight bursts");
    for (int i = 0; i < 8; i++)
      send_full(0, base + 22'(i));
    wait_drained(20000.0);

    progress("single and double bit errors in client reads");
    u_device.flip_stored_bits(base + 0, 1, 72'h1 << 5);
    u_device.flip_stored_bits(base + 1, 3, 72'h1 << 66);
    u_device.flip_stored_bits(base + 2, 0, (72'h1 << 9) | (72'h1 << 40));
    u_device.flip_stored_bits(base + 2, 7, (72'h1 << 0) | (72'h1 << 63));
    u_device.flip_stored_bits(base + 3, 4, (72'h1 << 17) | (72'h1 << 70));
    u_device.flip_stored_bits(base + 4, 6, 72'h1 << 63);
    u_device.flip_stored_bits(base + 4, 2, 72'h1 << 56);
    for (int i = 0; i < 5; i++)
      send_read(1, base + 22'(i));
    wait_drained(20000.0);
    expect_status(32'hC00, 32'hC00, "error_corrected and error_uncorrectable after the injected errors");
    clear_faults();
    expect_status(32'hF00, 32'h000, "FAULT_CLEAR clears the error bits");

    progress("single bit error only");
    u_device.flip_stored_bits(base + 7, 5, 72'h1 << 33);
    send_read(3, base + 7);
    wait_drained(20000.0);
    expect_status(32'hC00, 32'h800, "only error_corrected after a single bit error");
    clear_faults();

    // Every codeword bit position, once on an even and once on an odd beat
    progress("single bit error on each of the 72 codeword bits");
    for (int i = 0; i < 18; i++)
      send_full(0, base + 22'h40 + 22'(i));
    wait_drained(20000.0);
    for (int i = 0; i < 18; i++)
      for (int beat = 0; beat < 8; beat++)
        u_device.flip_stored_bits(base + 22'h40 + 22'(i), beat, 72'h1 << (4 * i + beat / 2));
    for (int i = 0; i < 18; i++)
      send_read(1 + i % 3, base + 22'h40 + 22'(i));
    wait_drained(40000.0);
    expect_status(32'hC00, 32'h800, "only error_corrected after single bit errors on every codeword bit");
    clear_faults();

    progress("read-modify-write over a single bit error");
    u_device.flip_stored_bits(base + 5, 2, 72'h1 << 44);
    send(new_write(2, base + 5, 64'h00FF_0F0F_FFFF_00F1));
    send_read(2, base + 5);
    wait_drained(20000.0);

    progress("read-modify-write over double bit errors");
    u_device.flip_stored_bits(base + 6, 1, (72'h1 << 8) | (72'h1 << 15));
    u_device.flip_stored_bits(base + 6, 5, (72'h1 << 20) | (72'h1 << 21));
    send(new_write(2, base + 6, 64'h0000_0F00_0000_FF01));
    send_read(3, base + 6);
    wait_drained(20000.0);
    clear_faults();

    progress("scrub of single and double bit errors");
    wait_scrub_reads(1, 20000.0);
    scrub_target = model.scrub_last_addr + 22'd3;
    u_device.flip_stored_bits(scrub_target, 2, 72'h1 << 12);
    u_device.flip_stored_bits(scrub_target + 1, 0, (72'h1 << 1) | (72'h1 << 2));
    u_device.flip_stored_bits(scrub_target + 1, 3, 72'h1 << 50);
    wait_scrub_at(scrub_target + 3, 30000.0);
    if (u_device.peek_word(scrub_target, 2) != ecc_encode(ecc_decode(u_device.peek_word(scrub_target, 2)).data))
      fail($sformatf("the scrubber left the single bit error in burst 0x%06h", scrub_target));
    if (u_device.peek_word(scrub_target + 1, 3) != ecc_encode(ecc_decode(u_device.peek_word(scrub_target + 1, 3)).data))
      fail($sformatf("the scrubber left the single bit error in burst 0x%06h beat 3", scrub_target + 1));
    if (!ecc_decode(u_device.peek_word(scrub_target + 1, 0)).uncorrectable)
      fail("the scrubber wrote over an uncorrectable beat");
    send_read(0, scrub_target);
    send_read(0, scrub_target + 1);
    wait_drained(20000.0);
    clear_faults();
    expect_status(32'hF00, 32'h000, "no fault or error bit at the end");
  endtask

  // Client 0 holds a read-modify-write of the burst; clients 1, 2 and 0 then queue on it in that order
  task automatic shared_reservation(bit [21:0] burst);
    string expected_order [6];
    string order;
    expected_order = '{"c0 read", "c0 write", "c1 read", "c2 read", "c2 write", "c0 read"};
    wait_drained(20000.0);
    model.watch_addr = burst;
    model.watch_log.delete();
    model.watch_on = 1'b1;
    wait_slot_position(5);
    send(new_write(0, burst, 64'h0000_00FF_0000_0F0F));
    wait_slot_position(6);
    #(60.0);
    send_read(1, burst);
    send(new_write(2, burst, 64'hFFFF_0000_00FF_F0F0));
    send_read(0, burst);
    wait_drained(40000.0);
    model.watch_on = 1'b0;
    order = "";
    foreach (model.watch_log[i])
      order = {order, i > 0 ? ", " : "", model.watch_log[i]};
    if (model.watch_log.size() != 6)
      fail($sformatf("accesses to the shared burst: %s; expected six", order));
    else
      foreach (expected_order[i])
        if (model.watch_log[i] != expected_order[i]) begin
          fail($sformatf("accesses to the shared burst ran as %s; the waiters must go in the order they first waited", order));
          break;
        end
    progress($sformatf("shared burst order: %s", order));
  endtask

  task automatic test_collide();
    bit [21:0] shared_burst;
    bit [21:0] scrub_target;
    power_up(default_phase);
    wait_ready();
    commit(make_table("0 1 I 0 R S 2 3"), RD_OPEN_RESET, RD_CLOSE_RESET, COMMIT_DONE);
    shared_burst = region_addr(0, 'h777);

    // Head bounds H_c of this table, in slots
    model.latency_bound_slots = '{65, 68, 68, 68};

    progress("waiters on one burst are served in the order they first waited");
    shared_reservation(region_addr(0, 'h7A0));

    progress("collisions on one burst from all clients");
    traffic_running++;
    for (int i = 0; i < 16; i++) begin
      send(new_write(0, shared_burst, {$urandom, $urandom} | 64'h1));
      send_read(1, shared_burst);
      if (i % 2 == 0)
        send_full(2, shared_burst);
      else
        send_read(2, shared_burst);
      if (i % 3 == 0)
        send(new_write(3, shared_burst, 64'hFFFF_0000_FFFF_FFFF));
      else
        send_read(3, shared_burst);
    end
    traffic_running--;
    wait_drained(100000.0);

    if (model.latency_checked[1] == 0)
      fail("no client1 access was checked against its latency bound");
    model.latency_bound_slots = '{0, 0, 0, 0};

    progress("a client write to the burst that the scrubber holds");
    wait_scrub_reads(1, 20000.0);
    scrub_target = model.scrub_last_addr + 22'd2;
    u_device.flip_stored_bits(scrub_target, 4, 72'h1 << 27);
    wait_scrub_at(scrub_target - 22'd1, 30000.0);
    traffic_running++;
    for (int i = 0; i < 6; i++) begin
      send_full(2, scrub_target);
      send(new_write(3, scrub_target, 64'hFF00_FF00_FF00_FF00));
      #(400.0);
    end
    traffic_running--;
    wait_drained(40000.0);
    wait_scrub_reads(3, 20000.0);
    send_read(1, scrub_target);
    wait_drained(20000.0);
    clear_faults();
    expect_status(32'hF00, 32'h000, "no fault or error bit at the end");
  endtask

  task automatic test_rmw();
    bit [21:0] old_burst;
    power_up(10.0);
    wait_ready();

    // The reset table gives the four clients slots 5 to 8; requests ready before the announcement of slot 5 put
    // the four old reads back to back, with the write-backs in slots 0 to 3 of the next frame
    progress("byte-masked writes on all four clients at once, so that old reads run back to back");
    wait_slot_position(2);
    traffic_running++;
    for (int j = 0; j < 12; j++)
      for (int client = 0; client < 4; client++)
        send(new_request(client, KIND_BYTE_MASKED, region_addr(client, 'h280 + j)));
    traffic_running--;
    wait_drained(60000.0);
    active_table = make_table("0 1 0 0 R S 2 3");
    u_device.set_strict_framing(1'b0);
    commit(active_table, window_open_for(20.0), window_close_for(20.0), COMMIT_DONE);
    u_device.set_read_phase(20.0);
    #(2000.0);
    clear_faults();
    u_device.set_strict_framing(1'b1);

    foreach (stop_phase[i]) begin
      if (i > 0)
        calibrate(stop_phase[i]);
      progress($sformatf("byte-masked writes of client0 between other writes, strobe phase %0.1f ns", stop_phase[i]));
      traffic_running++;
      for (int j = 0; j < 12; j++) begin
        send(new_request(0, KIND_BYTE_MASKED, region_addr(0, 'h200 + 16 * i + j)));
        send_full(1, region_addr(1, 'h200 + 16 * i + j));
        send_full(2, region_addr(2, 'h200 + 16 * i + j));
        send(new_request(3, KIND_BEAT_MASKED, region_addr(3, 'h200 + 16 * i + j)));
        if (j % 3 == 0)
          send_read(0, region_addr(0, 'h200 + 16 * i + j));
      end
      traffic_running--;
      wait_drained(60000.0);
    end

    progress("60-byte write over uncorrectable old data");
    old_burst = region_addr(1, 'h300);
    send_full(1, old_burst);
    wait_drained(20000.0);
    u_device.flip_stored_bits(old_burst, 2, (72'h1 << 3) | (72'h1 << 4));
    u_device.flip_stored_bits(old_burst, 7, (72'h1 << 30) | (72'h1 << 31));
    send(new_write(0, old_burst, 64'h0F_FF_FF_FF_FF_FF_FF_FF));
    send_read(2, old_burst);
    wait_drained(20000.0);
    if (!ecc_decode(u_device.peek_word(old_burst, 7)).uncorrectable)
      fail("beat 7 of the 60-byte write over an uncorrectable beat was written");
    if (ecc_decode(u_device.peek_word(old_burst, 2)).uncorrectable)
      fail("fully strobed beat 2 of the 60-byte write was not written over the uncorrectable beat");
    clear_faults();
    expect_status(32'hF00, 32'h000, "no fault or error bit at the end");
  endtask

  task automatic strobe_read_pair(int kind, int lane, bit [21:0] faulted, bit [21:0] next);
    u_device.arm_strobe_fault(kind, lane, 1'b0, faulted, active_close);
    send_read(1, faulted);
    send_read(1, next);
    wait_drained(20000.0);
    if (u_device.strobe_fault_armed())
      fail($sformatf("strobe fault for burst 0x%06h was never used", faulted));
    expect_status(32'h200, 32'h200, "fault_framing after a strobe fault");
    clear_faults();
    expect_status(32'hF00, 32'h000, "FAULT_CLEAR clears fault_framing");
  endtask

  task automatic test_strobe();
    bit [21:0] base;
    bit [21:0] scrub_target;
    real phases [5] = '{0.0, 5.0, 12.5, 17.5, 20.0};
    power_up(10.0);
    wait_ready();
    active_table = make_table("0 1 2 3 R 0 1 2 3 S");
    active_open = RD_OPEN_RESET;
    active_close = RD_CLOSE_RESET;
    base = region_addr(0, 'h400);
    for (int i = 0; i < 8; i++)
      send_full(0, base + 22'(i));
    wait_drained(20000.0);

    progress("dropped strobe edges on lane 8");
    strobe_read_pair(1, 8, base + 0, base + 1);
    progress("dropped strobe edges on lane 3");
    strobe_read_pair(1, 3, base + 2, base + 3);
    progress("extra first entry on lane 3");
    strobe_read_pair(2, 3, base + 4, base + 5);
    progress("glitch on every lane at the window close");
    strobe_read_pair(3, 0, base + 6, base + 7);

    progress("read-modify-write whose old read has a framing fault");
    u_device.arm_strobe_fault(1, 5, 1'b0, base + 1, active_close);
    send(new_write(2, base + 1, 64'h00FF_0000_FF01_00FF));
    send_read(3, base + 1);
    wait_drained(20000.0);
    clear_faults();

    progress("scrub read with a framing fault");
    wait_scrub_reads(1, 20000.0);
    scrub_target = model.scrub_last_addr + 22'd2;
    u_device.flip_stored_bits(scrub_target, 6, 72'h1 << 19);
    u_device.arm_strobe_fault(1, 0, 1'b0, scrub_target, active_close);
    wait_scrub_at(scrub_target + 1, 30000.0);
    if (u_device.peek_word(scrub_target, 6) == ecc_encode(ecc_decode(u_device.peek_word(scrub_target, 6)).data))
      fail("a scrub read with a framing fault changed the stored data");
    send_read(0, scrub_target);
    wait_drained(20000.0);
    clear_faults();

    foreach (phases[i]) begin
      calibrate(phases[i]);
      start_traffic(24, 50, 30, 10, 1'b0);
      wait_drained(60000.0);
      expect_status(32'hF00, 32'h000, $sformatf("no fault at strobe phase %0.1f ns", phases[i]));
    end
  endtask

  task automatic test_commit();
    slot_table wide;
    slot_table without_client3;
    bit [31:0] data;
    bit error;
    power_up(default_phase);
    wait_ready();
    model.regions_enabled = 1'b1;
    active_table = make_table("0 1 2 3 R 0 1 2 3 S");

    progress("commits under traffic");
    start_traffic(100000, 40, 30, 15, 1'b0);
    #(3000.0);
    commit(make_table("0 1 2 3 0 1 R S"), RD_OPEN_RESET, RD_CLOSE_RESET, COMMIT_DONE);
    #(3000.0);
    commit(make_table("R S 0 1 2 3 0 1"), RD_OPEN_RESET, RD_CLOSE_RESET, COMMIT_DONE);
    #(3000.0);
    wide = make_table("0 1 2 3 0 1 2 3 S 0 1 2 3 0 1 2 3 R 0 1 2 3 0 1 2 3 S 0 1 2 3");
    commit(wide, RD_OPEN_RESET, RD_CLOSE_RESET, COMMIT_DONE);
    #(8000.0);
    commit(make_table("2 3 0 1 R 0 1 S"), RD_OPEN_RESET, RD_CLOSE_RESET, COMMIT_DONE);
    #(3000.0);

    progress("refused commits");
    commit(make_table("0 1 2 3 R 0 1 S"), RD_OPEN_RESET, RD_CLOSE_RESET, COMMIT_REFUSED, 7);
    commit(make_table("0 1 2 3 R 0 1 S"), RD_OPEN_RESET, RD_CLOSE_RESET, COMMIT_REFUSED, 33);
    commit(make_table("0 1 2 3 S 0 1 2 R"), RD_OPEN_RESET, RD_CLOSE_RESET, COMMIT_REFUSED, 8);
    commit(make_table("0 1 2 0 R 1 2 S"), RD_OPEN_RESET, RD_CLOSE_RESET, COMMIT_REFUSED);

    progress("writes refused while a commit is busy");
    write_table(make_table("3 2 1 0 R 3 2 S"), 8, RD_OPEN_RESET, RD_CLOSE_RESET);
    reg_write(REG_COMMIT, 32'h1, error);
    if (error)
      fail("APB write of COMMIT refused");
    model.commit_written(make_table("3 2 1 0 R 3 2 S"));
    expect_write(REG_TABLE0, 32'h0000_0000, 1'b1, "TABLE0 while commit_busy");
    expect_write(REG_CONFIG, 32'h0000_0008, 1'b1, "CONFIG while commit_busy");
    expect_write(REG_COMMIT, 32'h1, 1'b1, "COMMIT while commit_busy");
    expect_write(REG_CLIENT_ENABLE, 32'hF, 1'b0, "CLIENT_ENABLE while commit_busy");
    while (1) begin
      read_status(data);
      if (!data[STATUS_COMMIT_BUSY])
        break;
    end
    if (!data[STATUS_COMMIT_DONE])
      fail($sformatf("STATUS 0x%08h: the commit of [3 2 1 0 R 3 2 S] did not apply", data));
    model.commit_done_seen();
    active_table = make_table("3 2 1 0 R 3 2 S");
    expect_read(REG_TABLE0, active_table.register_word(0), "TABLE0 after refused writes");
    expect_read(REG_CONFIG, {10'h0, 6'(RD_CLOSE_RESET), 2'h0, 6'(RD_OPEN_RESET), 2'h0, 6'd8}, "CONFIG after refused writes");
    stop_traffic = 1'b1;
    wait_drained(60000.0);

    progress("read-modify-write, then client3 disabled and its slots removed");
    u_client3.set_enabled(1'b1);
    send(new_request(3, KIND_BYTE_MASKED, region_addr(3, 'h10)));
    for (int i = 0; i < 7; i++)
      send_read(3, region_addr(3, 'h10 + i));
    wait (outstanding_requests[3] == 0);
    repeat (2) @(posedge clk_core);
    expect_write(REG_CLIENT_ENABLE, 32'h7, 1'b0, "CLIENT_ENABLE");
    u_client3.set_enabled(1'b0);
    without_client3 = make_table("0 1 2 0 R 1 2 S");
    commit(without_client3, RD_OPEN_RESET, RD_CLOSE_RESET, COMMIT_DEFERRED);
    wait_drained(60000.0);
    expect_write(REG_CLIENT_ENABLE, 32'hF, 1'b0, "CLIENT_ENABLE");
    u_client3.set_enabled(1'b1);
    commit(make_table("0 1 2 3 R 0 1 2 3 S"), RD_OPEN_RESET, RD_CLOSE_RESET, COMMIT_DONE);
    start_traffic(16, 50, 30, 10, 1'b0);
    wait_drained(60000.0);

    // Queue full: each client owns one slot of 32, so nothing leaves a queue between slot 4 and the next announcement
    progress("every client queue fills to QUEUE_DEPTH between its slots");
    commit(make_table("0 1 2 3 R S I I I I I I I I I I I I I I I I I I I I I I I I I I"), RD_OPEN_RESET, RD_CLOSE_RESET,
           COMMIT_DONE);
    for (int round = 0; round < 2; round++) begin
      longint start [4];
      longint taken;
      wait_slot_position(4);
      for (int client = 0; client < 4; client++)
        start[client] = client_accepted(client);
      traffic_running++;
      for (int client = 0; client < 4; client++)
        for (int i = 0; i < 6; i++)
          if (round == 0)
            send_read(client, region_addr(client, 'h600 + i));
          else
            send_full(client, region_addr(client, 'h610 + i));
      #(3000.0);
      for (int client = 0; client < 4; client++) begin
        taken = client_accepted(client) - start[client];
        if (taken != QUEUE_DEPTH)
          fail($sformatf("client%0d accepted %0d requests while none could leave its queue, expected QUEUE_DEPTH = %0d",
                         client, taken, QUEUE_DEPTH));
        if (req_ready[client] !== 1'b0)
          fail($sformatf("client%0d req_ready is 1 with QUEUE_DEPTH requests queued", client));
      end
      traffic_running--;
      wait_drained(60000.0);
    end
    commit(make_table("0 1 2 3 R 0 1 2 3 S"), RD_OPEN_RESET, RD_CLOSE_RESET, COMMIT_DONE);
    expect_status(32'hF00, 32'h000, "no fault or error bit at the end");
  endtask

  // Core reset while a write burst is on the pins
  task automatic core_reset_in_write(real length);
    realtime limit;
    limit = $realtime + 20000.0;
    wait (u_device.write_op != null || $realtime > limit);
    if (u_device.write_op == null) begin
      fail("no write burst to reset the core in");
      return;
    end
    #($urandom % 60);
    core_reset(length);
  endtask

  task automatic test_reset_core();
    power_up(default_phase);
    wait_ready();
    start_traffic(100000, 40, 30, 15, 1'b0);
    #(12000.0);
    progress("core reset during a write burst");
    core_reset_in_write(20.0 * core_period);
    expect_resumed(2000.0, "core reset");
    #(10000.0);
    progress("core reset in mid-traffic");
    #($urandom % 500);
    core_reset(12.0 * core_period);
    expect_resumed(2000.0, "core reset");
    #(10000.0);
    core_reset_in_write(9.0 * core_period);
    expect_resumed(2000.0, "core reset");
    #(8000.0);
    stop_traffic = 1'b1;
    wait_drained(60000.0);

    // The write kind of the first writes after a core reset that cut a byte-masked write
    for (int round = 0; round < 16; round++) begin
      longint start;
      bit [21:0] addr;
      int client;
      int cut;
      client = round % 4;
      cut = 1 + round % 8;
      addr = region_addr(client, 'h500 + 8 * round);
      progress($sformatf("client%0d: core reset after beat %0d of a byte-masked write, then a full and a beat-masked write",
                         client, cut - 1));
      start = client_beats_taken(client);
      send(new_write(client, addr, 64'h0F0F_0F0F_0F0F_0F0F));
      while (client_beats_taken(client) < start + cut)
        @(posedge clk_core);
      #(round % 3);
      core_reset(8.0 * core_period + 0.5);
      expect_resumed(2000.0, "core reset");
      send_full(client, addr + 22'd1);
      send(new_request(client, KIND_BEAT_MASKED, addr + 22'd2));
      send_read(client, addr + 22'd1);
      send_read(client, addr + 22'd2);
      wait_drained(20000.0);
    end
    expect_status(32'hF00, 32'h000, "no fault or error bit at the end");
  endtask

  task automatic test_reset_mem();
    power_up(default_phase);
    wait_ready();
    start_traffic(100000, 40, 30, 15, 1'b0);
    #(15000.0);

    // Reset while a client hands over write beats
    wait ((wr_valid & wr_ready) != 4'h0);
    @(negedge clk_core);
    mem_reset(8.0 * MEM_PERIOD + 0.5);
    #(1000.0);
    wait_ready();
    expect_resumed(2000.0, "memory reset");
    #(15000.0);
    stop_traffic = 1'b1;
    wait_drained(60000.0);
    expect_status(32'hF00, 32'h000, "no fault or error bit at the end");
  endtask

  task automatic test_reset_apb();
    bit [31:0] data;
    bit error;
    power_up(10.0);
    wait_ready();
    active_table = make_table("0 1 2 3 R 0 1 2 3 S");
    calibrate(18.0);
    start_traffic(100000, 70, 20, 5, 1'b0);
    #(8000.0);
    apb_reset(10.0 * APB_PERIOD);

    // Access in the first cycle after the release
    reg_read(REG_ID, data, error);
    if (!error && data != ID_VALUE)
      fail($sformatf("ID read in the first cycle after the APB reset gave 0x%08h without pslverr", data));
    reg_write(REG_CLIENT_ENABLE, 32'hF, error);
    expect_read(REG_CONFIG, CONFIG_RESET, "CONFIG after the APB reset");
    expect_read(REG_TABLE0, 32'h21043210, "TABLE0 after the APB reset");
    expect_read(REG_TABLE1, 32'h66666653, "TABLE1 after the APB reset");
    expect_read(REG_CLIENT_ENABLE, 32'hF, "CLIENT_ENABLE after the APB reset");
    expect_read(REG_SKIP_ADDR, 32'h0, "SKIP_ADDR after the APB reset");
    #(10000.0);
    stop_traffic = 1'b1;
    wait_drained(60000.0);
    expect_status(32'hF00, 32'h000, "no fault or error bit at the end");
  endtask

  task automatic test_reset_min();
    int first_slot;
    power_up(default_phase);

    // Memory reset alone while the core side waits for the link
    #(20000.0);
    progress("memory reset at its minimum length during initialization");
    mem_reset(8.0 * MEM_PERIOD + 0.5);
    wait_ready();
    expect_resumed(2000.0, "memory reset");
    start_traffic(100000, 30, 50, 10, 1'b0);
    #(4000.0);

    // Core resets at the minimum length, one per core cycle of a slot
    for (int step = 0; step < 22; step++) begin
      wait_slot_position(step % 10);
      #(step * core_period + 0.5 + ($urandom % 3));
      core_reset(8.0 * core_period + 0.5);
      #(2000.0 + $urandom % 500);
      if (quiet_active)
        fail("no port accepts 2 us after a core reset at the minimum length");
    end
    wait_scrub_reads(2, 8000.0);

    // APB resets at the minimum length, stepped through a commit
    for (int step = 0; step < 3; step++) begin
      bit error;
      slot_table next_table;
      next_table = step % 2 == 0 ? make_table("0 1 2 3 0 R 1 2 3 S") : make_table("0 1 2 3 R 0 1 2 3 S");
      write_table(next_table, 10, RD_OPEN_RESET, RD_CLOSE_RESET);
      reg_write(REG_COMMIT, 32'h1, error);
      model.commit_written(next_table);
      #(step * APB_PERIOD + 3.0);
      apb_reset(8.0 * APB_PERIOD + 0.5);
      #(6000.0);
    end
    commit(make_table("0 1 2 3 R 0 1 2 3 S"), RD_OPEN_RESET, RD_CLOSE_RESET, COMMIT_DONE);
    #(2000.0);

    // All three together, each released after its own minimum
    progress("all resets together at their minimum length");
    clear_of_edges();
    epoch_mem++;
    epoch_core++;
    core_rst_n = 1'b0;
    mem_rst_n = 1'b0;
    presetn = 1'b0;
    model.core_reset_asserted();
    quiet_start($realtime, "memory reset");
    fork
      begin
        #(8.0 * core_period + 0.5);
        clear_of_edges();
        core_rst_n = 1'b1;
      end
      begin
        #(8.0 * MEM_PERIOD + 0.5);
        clear_of_edges();
        mem_rst_n = 1'b1;
      end
      begin
        #(8.0 * APB_PERIOD + 0.5);
        clear_of_edges();
        presetn = 1'b1;
      end
    join
    #(1000.0);
    wait_ready();
    expect_resumed(2000.0, "resets together");
    #(6000.0);
    stop_traffic = 1'b1;
    wait_drained(60000.0);
    expect_status(32'hF00, 32'h000, "no fault or error bit at the end");
  endtask

  task automatic test_apb();
    bit [31:0] data;
    bit error;
    power_up(default_phase);

    progress("register reset values during initialization");
    #(1000.0);
    expect_read(REG_ID, ID_VALUE, "ID");
    expect_read(REG_ID | 12'h003, ID_VALUE, "ID with address bits 1:0 set");
    expect_read(REG_CONFIG, CONFIG_RESET, "CONFIG");
    expect_read(REG_CLIENT_ENABLE, 32'hF, "CLIENT_ENABLE");
    expect_read(REG_SKIP_ADDR, 32'h0, "SKIP_ADDR");
    expect_read(REG_TABLE0, 32'h21043210, "TABLE0");
    expect_read(REG_TABLE0 + 12'h4, 32'h66666653, "TABLE1");
    expect_read(REG_TABLE0 + 12'h8, 32'h66666666, "TABLE2");
    expect_read(REG_TABLE0 + 12'hC, 32'h66666666, "TABLE3");
    expect_status(32'h030, 32'h000, "mem_ready and link_up are 0 during initialization");

    progress("reserved bits and read-only registers");
    expect_write(REG_CONFIG, 32'hFFFF_FFFF, 1'b0, "CONFIG");
    expect_read(REG_CONFIG, 32'h003F_3F3F, "CONFIG with every bit written");
    expect_write(REG_CONFIG, CONFIG_RESET, 1'b0, "CONFIG");
    expect_write(REG_TABLE0 + 12'h8, 32'hFFFF_FFFF, 1'b0, "TABLE2");
    expect_read(REG_TABLE0 + 12'h8, 32'h7777_7777, "TABLE2 with every bit written");
    expect_write(REG_TABLE0 + 12'h8, 32'h6666_6666, 1'b0, "TABLE2");
    expect_write(REG_CLIENT_ENABLE, 32'hFFFF_FFF5, 1'b0, "CLIENT_ENABLE");
    expect_read(REG_CLIENT_ENABLE, 32'h5, "CLIENT_ENABLE with every bit written");
    expect_write(REG_CLIENT_ENABLE, 32'hF, 1'b0, "CLIENT_ENABLE");
    expect_write(REG_ID, 32'h1234_5678, 1'b1, "ID");
    expect_read(REG_ID, ID_VALUE, "ID after a refused write");
    expect_write(REG_STATUS, 32'hFFFF_FFFF, 1'b1, "STATUS");
    expect_write(REG_SKIP_ADDR, 32'hFFFF_FFFF, 1'b1, "SKIP_ADDR");
    expect_read(REG_SKIP_ADDR, 32'h0, "SKIP_ADDR after a refused write");
    expect_write(REG_FAULT_CLEAR, 32'h0, 1'b0, "FAULT_CLEAR with bit 0 clear");

    progress("unmapped addresses");
    foreach (unmapped[i]) begin
      expect_write(unmapped[i], 32'hFFFF_FFFF, 1'b1, $sformatf("unmapped 0x%03h", unmapped[i]));
      reg_read(unmapped[i], data, error);
      if (data != 32'h0)
        fail($sformatf("read of unmapped 0x%03h gave 0x%08h", unmapped[i], data));
    end
    reg_read(REG_COMMIT, data, error);
    if (data != 32'h0)
      fail($sformatf("read of COMMIT gave 0x%08h", data));
    reg_read(REG_FAULT_CLEAR, data, error);
    if (data != 32'h0)
      fail($sformatf("read of FAULT_CLEAR gave 0x%08h", data));

    wait_ready();
    expect_status(32'hF3F, 32'h030, "STATUS after initialization");
    active_table = make_table("0 1 2 3 R 0 1 2 3 S");

    progress("commits and refusals");
    commit(make_table("0 1 2 3 S 0 1 2"), RD_OPEN_RESET, RD_CLOSE_RESET, COMMIT_REFUSED, 8);
    expect_status(32'h00F, 32'h004, "commit_refused alone after a refused commit");
    commit(make_table("0 1 2 3 R 0 1 2 3 S 0 1 2 3 S"), window_open_for(default_phase), window_close_for(default_phase),
           COMMIT_DONE);
    expect_status(32'h00F, 32'h008, "commit_done alone after a commit");
    expect_read(REG_CONFIG, {10'h0, 6'(window_close_for(default_phase)), 2'h0, 6'(window_open_for(default_phase)), 2'h0,
                             6'd15}, "CONFIG after a commit");
    commit(make_table("0 1 2 3 R 0 1 2 3 S"), RD_OPEN_RESET, RD_CLOSE_RESET, COMMIT_DONE);
    start_traffic(16, 50, 30, 10, 1'b0);
    wait_drained(40000.0);
    expect_status(32'hF00, 32'h000, "no fault or error bit at the end");
  endtask

  task automatic test_scrub();
    bit [21:0] start;
    bit [21:0] target;
    power_up(default_phase);
    wait_ready();
    active_table = make_table("0 1 S 2 3 S R S");
    commit(active_table, RD_OPEN_RESET, RD_CLOSE_RESET, COMMIT_DONE);

    progress("scrub walk over injected errors");
    wait_scrub_reads(2, 20000.0);
    start = model.scrub_last_addr;
    target = start + 22'd4;
    u_device.flip_stored_bits(target, 0, 72'h1 << 7);
    u_device.flip_stored_bits(target + 1, 1, 72'h1 << 60);
    u_device.flip_stored_bits(target + 1, 6, 72'h1 << 2);
    u_device.flip_stored_bits(target + 2, 2, (72'h1 << 10) | (72'h1 << 11));
    u_device.flip_stored_bits(target + 2, 5, 72'h1 << 45);
    u_device.flip_stored_bits(target + 3, 3, 72'h1 << 68);
    u_device.flip_stored_bits(target + 5, 7, 72'h1 << 35);
    wait_scrub_at(target + 3, 30000.0);

    progress("a client write to the burst the scrubber holds");
    traffic_running++;
    for (int i = 0; i < 8; i++) begin
      send_full(1, target + 5);
      #(150.0);
    end
    traffic_running--;
    wait_scrub_at(target + 8, 30000.0);
    wait_drained(20000.0);

    for (int i = 0; i < 3; i++) begin
      word_t expected_data;
      bit [71:0] stored;
      stored = u_device.peek_word(target + 22'(i), i == 0 ? 0 : i == 1 ? 1 : 5);
      if (ecc_check(stored[63:0]) != stored[71:64])
        fail($sformatf("corrected beat of burst 0x%06h was not written back", target + 22'(i)));
    end
    if (!ecc_decode(u_device.peek_word(target + 2, 2)).uncorrectable)
      fail("the scrubber wrote over an uncorrectable beat");
    for (int i = 0; i < 6; i++)
      send_read(0, target + 22'(i));
    wait_drained(20000.0);
    wait_scrub_reads(24, 60000.0);

    progress("a client read of a burst with a pending scrub write-back, then a table without scrub slots");
    target = model.scrub_last_addr + 22'd3;
    u_device.flip_stored_bits(target, 4, 72'h1 << 22);
    wait_scrub_at(target, 30000.0);
    model.latency_bound_slots[0] = 18;
    send_read(0, target);
    commit(make_table("0 1 2 3 R 0 1 2 3 I"), RD_OPEN_RESET, RD_CLOSE_RESET, COMMIT_DONE);
    wait_drained(20000.0);
    if (model.latency_checked[0] == 0)
      fail("client0's read next to the pending scrub write-back was not checked against its bound");
    model.latency_bound_slots[0] = 0;
    clear_faults();
    expect_status(32'hF00, 32'h000, "no fault or error bit at the end");
  endtask

  // ------------------------------------------------------------------
  // Main

  initial begin
    test_mode = 1'b0;
    core_cycles = 0;
    request_serial = 0;
    stop_traffic = 1'b0;
    traffic_running = 0;
    last_core_edge = 0.0;
    last_mem_edge = 0.0;
    last_apb_edge = 0.0;
    active_open = RD_OPEN_RESET;
    active_close = RD_CLOSE_RESET;
    window_allowed.push_back(window_pair(RD_OPEN_RESET, RD_CLOSE_RESET));
    window_pending = 1'b0;
    windows_checked = 0;
    quiet_active = 1'b0;
    quiet_from = 0.0;
    device_init_done = 1'b0;
    epoch_mem = 0;
    epoch_core = 0;
    bench_fault_done = 1'b0;
    for (int client = 0; client < 4; client++)
      outstanding_requests[client] = 0;
    scan_en = 1'b0;
    scan_in = '0;
    core_rst_n = 1'b0;
    mem_rst_n = 1'b0;
    presetn = 1'b0;
    model = new();
    build_ecc_columns();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    seed = 1;
    for (int i = 0; i < test_name.len(); i++)
      seed = seed * 31 + test_name[i];
    void'($value$plusargs("seed=%d", seed));
    if (!$value$plusargs("bench_fault=%s", bench_fault))
      bench_fault = "";
    core_period = 0.0;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 7.142;
    void'($urandom(seed));
    // Runs on the reset read window take a random strobe phase that the window suits
    if (!$value$plusargs("phase_ns=%f", default_phase))
      default_phase = 6.0 + ($urandom % 17) * 0.5;
    core_offset = ($urandom % 7000) / 1000.0;
    mem_offset = ($urandom % 10000) / 1000.0;
    apb_offset = ($urandom % 20000) / 1000.0;
    model.core_period = core_period;
    model.schedule_debug = $test$plusargs("schedule_debug");
    model.trace = $test$plusargs("trace_model");
    clocks_started = 1'b1;
    $display("bench: test %s, seed %0d, clk_core %0.3f ns, clk_mem %0.1f ns, pclk %0.1f ns, strobe phase %0.1f ns",
             test_name, seed, core_period, MEM_PERIOD, APB_PERIOD, default_phase);
    ecc_self_check();
    active_table = make_table("0 1 2 3 R 0 1 2 3 S");
    active_open = RD_OPEN_RESET;
    active_close = RD_CLOSE_RESET;

    case (test_name)
      "workload": test_workload();
      "ecc": test_ecc();
      "collide": test_collide();
      "rmw": test_rmw();
      "strobe": test_strobe();
      "commit": test_commit();
      "reset_core": test_reset_core();
      "reset_mem": test_reset_mem();
      "reset_apb": test_reset_apb();
      "reset_min": test_reset_min();
      "apb": test_apb();
      "scrub": test_scrub();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    finish();
  end

  task automatic finish();
    model.final_check();
    u_device.final_check();
    model.print_summary();
    $display("bench: read windows checked at the pin %0d", windows_checked);
    if (u_device.reads_done > 0 && windows_checked == 0)
      fail("no read window was checked at the pin");
    $display("FIGURE cycles %0d", core_cycles);
    if (model.errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", model.errors);
    $finish(0);
  endtask

  // The bench's own decoder must correct every single and flag every double error
  task automatic ecc_self_check();
    for (int trial = 0; trial < 8; trial++) begin
      word_t data;
      codeword_t word;
      data = {$urandom, $urandom};
      word = ecc_encode(data);
      if (ecc_decode(word).corrected || ecc_decode(word).uncorrectable)
        fail("bench ECC: a clean codeword decodes with an error");
      for (int bit_index = 0; bit_index < 72; bit_index++) begin
        decoded_t decoded;
        int other;
        decoded = ecc_decode(word ^ (72'h1 << bit_index));
        if (!decoded.corrected || decoded.uncorrectable || decoded.data != data)
          fail($sformatf("bench ECC: single error in bit %0d not corrected", bit_index));
        other = (bit_index + 1 + trial * 7) % 72;
        if (other != bit_index && !ecc_decode(word ^ (72'h1 << bit_index) ^ (72'h1 << other)).uncorrectable)
          fail($sformatf("bench ECC: double error in bits %0d and %0d not detected", bit_index, other));
      end
    end
  endtask

endmodule
