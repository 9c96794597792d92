// Memory side unit test

`timescale 1ns/1ps

module mem_side_tb;

    localparam real MEM_PERIOD = 10.0;
    localparam real CORE_PERIOD = 7.142;
    localparam real STROBE_PHASE = 10.0;

    // Clocks and resets
    reg clk_mem = 1'b0;
    reg clk_core = 1'b0;
    reg pclk = 1'b0;
    reg presetn = 1'b1;
    reg mem_rst_n = 1'b1;
    reg core_rst_n = 1'b1;
    reg test_mode = 1'b0;
    reg scan_en = 1'b0;

    always #(MEM_PERIOD / 2) clk_mem = ~clk_mem;
    always #(CORE_PERIOD / 2) clk_core = ~clk_core;
    always #10.0 pclk = ~pclk;

    wire core_rst_sync_n;
    wire core_xrst_n;
    wire mem_rst_sync_n;
    wire mem_xrst_n;
    wire apb_rst_sync_n;

    dmc_reset_sync u_reset_core (
        .clk       (clk_core),
        .rst_in_n  (core_rst_n),
        .test_mode (test_mode),
        .rst_out_n (core_rst_sync_n)
    );

    dmc_reset_sync u_reset_core_cross (
        .clk       (clk_core),
        .rst_in_n  (core_rst_n & mem_rst_n),
        .test_mode (test_mode),
        .rst_out_n (core_xrst_n)
    );

    dmc_reset_sync u_reset_mem (
        .clk       (clk_mem),
        .rst_in_n  (mem_rst_n),
        .test_mode (test_mode),
        .rst_out_n (mem_rst_sync_n)
    );

    dmc_reset_sync u_reset_apb (
        .clk       (pclk),
        .rst_in_n  (presetn),
        .test_mode (test_mode),
        .rst_out_n (apb_rst_sync_n)
    );

    // Registers
    reg         apb_psel = 1'b0;
    reg         apb_penable = 1'b0;
    reg         apb_pwrite = 1'b0;
    reg  [11:0] apb_paddr = 12'd0;
    reg  [31:0] apb_pwdata = 32'd0;
    wire [31:0] apb_prdata;
    wire        apb_pready;
    wire        apb_pslverr;
    wire [3:0]  client_enable_apb;
    wire        commit_req;
    wire [95:0] commit_table;
    wire [5:0]  commit_frame_length;
    wire [5:0]  commit_rd_open;
    wire [5:0]  commit_rd_close;
    wire [3:0]  commit_owned;
    wire        clear_req;

    reg  [3:0]  client_busy = 4'd0;

    // Link
    wire init_done;
    wire link_up_core;
    wire link_up_mem;
    wire core_down_mem;
    wire [3:0] client_enable;
    wire clear_ack_core;
    wire fault_clear_core;
    wire [3:0] client_busy_mem;

    dmc_link u_link (
        .clk_core          (clk_core),
        .core_xrst_n       (core_xrst_n),
        .core_rst_sync_n   (core_rst_sync_n),
        .clk_mem           (clk_mem),
        .mem_xrst_n        (mem_xrst_n),
        .init_done         (init_done),
        .link_up_core      (link_up_core),
        .link_up_mem       (link_up_mem),
        .core_down_mem     (core_down_mem),
        .client_busy       (client_busy),
        .client_busy_mem   (client_busy_mem),
        .client_enable_apb (client_enable_apb),
        .client_enable     (client_enable),
        .clear_req         (clear_req),
        .clear_ack_core    (clear_ack_core),
        .fault_clear_core  (fault_clear_core)
    );

    // Crossings
    reg          cmd_push = 1'b0;
    reg  [29:0]  cmd_data = 30'd0;
    wire         cmd_full;
    wire [2:0]   cmd_count;
    wire [29:0]  cmd_head;
    wire         cmd_pop;
    reg          wdata_push = 1'b0;
    reg  [151:0] wdata_data = 152'd0;
    wire         wdata_full;
    wire [3:0]   wdata_count;
    wire [151:0] wdata_head;
    wire [23:0]  wdata_tags;
    wire         wdata_pop;

    dmc_async_fifo #(
        .WIDTH  (30),
        .ADDR_W (2),
        .TAG_W  (6),
        .PEEK   (1)
    ) u_cmd_fifo (
        .scan_en  (scan_en),
        .wr_clk   (clk_core),
        .wr_rst_n (core_xrst_n),
        .wr_en    (cmd_push),
        .wr_data  (cmd_data),
        .wr_full  (cmd_full),
        .rd_clk   (clk_mem),
        .rd_rst_n (mem_xrst_n),
        .rd_en    (cmd_pop),
        .rd_data  (cmd_head),
        .rd_tags  (),
        .rd_count (cmd_count)
    );

    dmc_async_fifo #(
        .WIDTH  (152),
        .ADDR_W (3),
        .TAG_W  (6),
        .PEEK   (4)
    ) u_wdata_fifo (
        .scan_en  (scan_en),
        .wr_clk   (clk_core),
        .wr_rst_n (core_xrst_n),
        .wr_en    (wdata_push),
        .wr_data  (wdata_data),
        .wr_full  (wdata_full),
        .rd_clk   (clk_mem),
        .rd_rst_n (mem_xrst_n),
        .rd_en    (wdata_pop),
        .rd_data  (wdata_head),
        .rd_tags  (wdata_tags),
        .rd_count (wdata_count)
    );

    // Command generator and lanes
    wire        ann_toggle;
    wire [4:0]  ann_index;
    wire [2:0]  ann_owner;
    wire [5:0]  ann_seq;
    wire        rdone_toggle;
    wire [5:0]  rdone_seq;
    wire        commit_ack;
    wire        commit_deferred;
    wire        clear_ack_mem;
    wire        fault_skip;
    wire        skip_toggle;
    wire [21:0] skip_addr;
    wire        dram_ck;
    wire        dram_ck_n;
    wire        dram_cke;
    wire        dram_cs_n;
    wire        dram_ras_n;
    wire        dram_cas_n;
    wire        dram_we_n;
    wire [1:0]  dram_ba;
    wire [12:0] dram_a;
    wire        dram_rd_en;
    wire        cmd_edge;
    wire [71:0] beat_data;
    wire        beat_dm;
    wire        dqs_next;
    wire        enable_next;

    dmc_cmd_gen u_cmd_gen (
        .clk                 (clk_mem),
        .rst_n               (mem_rst_sync_n),
        .test_mode           (test_mode),
        .scan_en             (scan_en),
        .link_up             (link_up_mem),
        .core_down           (core_down_mem),
        .mem_xrst_n          (mem_xrst_n),
        .init_done           (init_done),
        .ann_toggle          (ann_toggle),
        .ann_index           (ann_index),
        .ann_owner           (ann_owner),
        .ann_seq             (ann_seq),
        .rdone_toggle        (rdone_toggle),
        .rdone_seq           (rdone_seq),
        .cmd_count           (cmd_count),
        .cmd_head            (cmd_head),
        .cmd_pop             (cmd_pop),
        .wdata_count         (wdata_count),
        .wdata_head          (wdata_head),
        .wdata_tags          (wdata_tags),
        .wdata_pop           (wdata_pop),
        .commit_req          (commit_req),
        .commit_table        (commit_table),
        .commit_frame_length (commit_frame_length),
        .commit_rd_open      (commit_rd_open),
        .commit_rd_close     (commit_rd_close),
        .commit_owned        (commit_owned),
        .commit_ack          (commit_ack),
        .commit_deferred     (commit_deferred),
        .client_busy         (client_busy_mem),
        .clear_req           (clear_req),
        .clear_ack           (clear_ack_mem),
        .fault_skip          (fault_skip),
        .skip_toggle         (skip_toggle),
        .skip_addr           (skip_addr),
        .dram_ck             (dram_ck),
        .dram_ck_n           (dram_ck_n),
        .dram_cke            (dram_cke),
        .dram_cs_n           (dram_cs_n),
        .dram_ras_n          (dram_ras_n),
        .dram_cas_n          (dram_cas_n),
        .dram_we_n           (dram_we_n),
        .dram_ba             (dram_ba),
        .dram_a              (dram_a),
        .dram_rd_en          (dram_rd_en),
        .cmd_edge            (cmd_edge),
        .beat_data           (beat_data),
        .beat_dm             (beat_dm),
        .dqs_next            (dqs_next),
        .enable_next         (enable_next)
    );

    wire [71:0] dram_dq_out;
    wire [8:0]  dram_dm_out;
    wire [8:0]  dram_dqs_wr;
    wire [8:0]  dram_dq_oe;
    wire [8:0]  dram_dqs_oe;
    reg  [71:0] dram_dq_in = 72'd0;
    reg  [8:0]  strobe_device = 9'd0;
    wire [8:0]  dram_dqs_rd = strobe_device & {9{dram_rd_en}};
    wire [575:0] lane_entries;
    wire [26:0]  lane_gray;

    genvar lane;
    generate
        for (lane = 0; lane < 9; lane = lane + 1) begin : g_lane
            dmc_wr_lane u_wr_lane (
                .clk_mem     (clk_mem),
                .rst_n       (mem_rst_sync_n),
                .cmd_edge    (cmd_edge),
                .beat_data   (beat_data[8*lane +: 8]),
                .beat_dm     (beat_dm),
                .dqs_next    (dqs_next),
                .enable_next (enable_next),
                .dq_out      (dram_dq_out[8*lane +: 8]),
                .dm_out      (dram_dm_out[lane]),
                .dqs_wr      (dram_dqs_wr[lane]),
                .dq_oe       (dram_dq_oe[lane]),
                .dqs_oe      (dram_dqs_oe[lane])
            );

            dmc_rd_lane u_rd_lane (
                .dqs       (dram_dqs_rd[lane]),
                .clk_mem   (clk_mem),
                .test_mode (test_mode),
                .rst_n     (mem_xrst_n),
                .dq        (dram_dq_in[8*lane +: 8]),
                .entries   (lane_entries[64*lane +: 64]),
                .wr_gray   (lane_gray[3*lane +: 3])
            );
        end
    endgenerate

    wire         rd_valid;
    wire [143:0] rd_data;
    wire [1:0]   rd_index;
    wire [5:0]   rd_seq;
    wire         rd_fault;
    wire         fault_framing;
    reg          rd_stall = 1'b0;

    dmc_rd_align u_rd_align (
        .clk           (clk_core),
        .rst_n         (core_xrst_n),
        .scan_en       (scan_en),
        .link_up       (link_up_core),
        .lane_gray     (lane_gray),
        .lane_entries  (lane_entries),
        .rdone_toggle  (rdone_toggle),
        .rdone_seq     (rdone_seq),
        .rd_valid      (rd_valid),
        .rd_data       (rd_data),
        .rd_index      (rd_index),
        .rd_seq        (rd_seq),
        .rd_fault      (rd_fault),
        .rd_stall      (rd_stall),
        .fault_clear   (fault_clear_core),
        .fault_framing (fault_framing)
    );

    // Registers
    dmc_apb_regs u_apb_regs (
        .pclk                (pclk),
        .scan_en             (scan_en),
        .rst_n               (apb_rst_sync_n),
        .psel                (apb_psel),
        .penable             (apb_penable),
        .pwrite              (apb_pwrite),
        .paddr               (apb_paddr),
        .pwdata              (apb_pwdata),
        .prdata              (apb_prdata),
        .pready              (apb_pready),
        .pslverr             (apb_pslverr),
        .client_enable       (client_enable_apb),
        .commit_req          (commit_req),
        .commit_table        (commit_table),
        .commit_frame_length (commit_frame_length),
        .commit_rd_open      (commit_rd_open),
        .commit_rd_close     (commit_rd_close),
        .commit_owned        (commit_owned),
        .commit_ack          (commit_ack),
        .commit_deferred     (commit_deferred),
        .clear_req           (clear_req),
        .clear_ack_core      (clear_ack_core),
        .clear_ack_mem       (clear_ack_mem),
        .mem_ready           (init_done),
        .link_up             (link_up_core),
        .fault_skip          (fault_skip),
        .skip_toggle         (skip_toggle),
        .skip_addr           (skip_addr),
        .fault_framing       (fault_framing),
        .error_uncorrectable (1'b0),
        .error_corrected     (1'b0)
    );

    // Bookkeeping
    integer errors = 0;
    integer writes_checked = 0;
    integer reads_checked = 0;
    integer flushes = 0;
    integer skip_data_slot = -1;

    task automatic fail(input string message);
        begin
            errors = errors + 1;
            $display("UNIT FAIL %0t ns: %s", $time, message);
        end
    endtask

    function automatic [71:0] pattern(input [21:0] address, input integer beat);
        reg [63:0] data;
        begin
            data = {address, 10'd0, 32'(beat)} ^ 64'hA5C3_0F1E_5A3C_F0E1;
            pattern = {address[7:0] ^ 8'(beat), data};
        end
    endfunction

    function automatic [21:0] write_address(input [5:0] seq);
        write_address = {7'(seq) * 7'd37, 2'(seq), 6'(seq), 1'b0, 6'(seq ^ 6'h2A)};
    endfunction

    // Core-side stand-in for the planner and the write data path
    reg  [2:0]  ann_sync = 3'd0;
    reg         skip_done = 1'b0;
    reg  [21:0] last_write_address = 22'd0;
    reg         have_written = 1'b0;
    reg  [29:0] descriptor_queue [$];
    reg  [151:0] entry_queue [$];
    integer     core_cycle = 0;

    always @(posedge clk_core) begin
        core_cycle <= core_cycle + 1;
        ann_sync <= {ann_sync[1:0], ann_toggle};
        if (!core_xrst_n) begin
            descriptor_queue.delete();
            entry_queue.delete();
        end else if (ann_sync[2] != ann_sync[1] && link_up_core &&
                     (ann_owner[2] == 1'b0 || ann_owner == 3'd5)) begin
            if (ann_seq[0] == 1'b0 || !have_written) begin
                descriptor_queue.push_back({ann_seq, 2'd2, write_address(ann_seq)});
                last_write_address <= write_address(ann_seq);
                have_written <= 1'b1;
                if (32'(ann_seq) == skip_data_slot && !skip_done) begin
                    skip_done <= 1'b1;
                end else begin
                    for (int entry = 0; entry < 4; entry++)
                        entry_queue.push_back({ann_seq, entry == 3 ? 2'b10 : 2'b00,
                                               pattern(write_address(ann_seq), 2 * entry + 1),
                                               pattern(write_address(ann_seq), 2 * entry)});
                end
            end else begin
                descriptor_queue.push_back({ann_seq, 2'd1, last_write_address});
            end
        end
    end

    always @(posedge clk_core) begin
        cmd_push <= 1'b0;
        wdata_push <= 1'b0;
        if (core_xrst_n && link_up_core) begin
            if (descriptor_queue.size() != 0 && !cmd_full && !cmd_push) begin
                cmd_push <= 1'b1;
                cmd_data <= descriptor_queue.pop_front();
            end
            if (entry_queue.size() != 0 && !wdata_full && !wdata_push) begin
                wdata_push <= 1'b1;
                wdata_data <= entry_queue.pop_front();
            end
        end
    end

    // Device model: commands at each ck rise
    reg  [71:0] memory [int];
    reg  [21:0] open_row [0:3];
    string      init_order = "";
    integer     write_beat = -1;
    reg  [21:0] write_target = 22'd0;
    reg  [71:0] read_expect [$];
    reg  [5:0]  read_expect_seq [$];

    function automatic [71:0] stored(input [21:0] address, input integer beat);
        int key;
        begin
            key = {address, 3'(beat)};
            stored = memory.exists(key) ? memory[key] : pattern(address, beat);
        end
    endfunction

    // Read window edges, exact to the half cycle
    integer expect_open = 16;
    integer expect_close = 33;
    reg     check_window = 1'b1;
    integer windows_checked = 0;

    task automatic check_read_window(input realtime slot_start);
        begin
            #(slot_start + 5.0 * expect_open - 1.0 - $realtime);
            if (dram_rd_en)
                fail($sformatf("read window open before %0d half cycles", expect_open));
            #2.0;
            if (!dram_rd_en)
                fail($sformatf("read window not open at %0d half cycles", expect_open));
            #(slot_start + 5.0 * expect_close - 1.0 - $realtime);
            if (!dram_rd_en)
                fail($sformatf("read window closed before %0d half cycles", expect_close));
            #2.0;
            if (dram_rd_en)
                fail($sformatf("read window still open at %0d half cycles", expect_close));
            windows_checked = windows_checked + 1;
        end
    endtask

    // One read can lose the last two strobe edges of lane 8
    integer reads_driven = 0;
    integer short_read = -1;
    integer glitch_read = -1;
    integer faults_seen = 0;
    reg     fault_expect [$];

    task automatic drive_read(input [21:0] address, input realtime ck_rise);
        realtime first_edge;
        reg      short_lane;
        reg      glitch;
        begin
            first_edge = ck_rise + 60.0 + STROBE_PHASE;
            short_lane = reads_driven == short_read;
            glitch = reads_driven == glitch_read;
            reads_driven = reads_driven + 1;
            fault_expect.push_back(short_lane || glitch);
            for (int beat = 0; beat < 8; beat++)
                read_expect.push_back(stored(address, beat));
            if (check_window)
                fork
                    check_read_window(ck_rise - 20.0);
                join_none
            fork
                begin
                    for (int beat = 0; beat < 8; beat++) begin
                        #(first_edge - 5.0 + 10.0 * beat - $realtime);
                        dram_dq_in = stored(address, beat);
                        #5.0;
                        strobe_device = beat[0] ? 9'd0 : 9'h1FF;
                        if (short_lane && beat >= 6)
                            strobe_device[8] = 1'b0;
                    end
                    // Let the strobes float high into the window close
                    if (glitch) begin
                        #2.0;
                        strobe_device = 9'h1FF;
                        #20.0;
                    end else begin
                        #10.0;
                    end
                    strobe_device = 9'd0;
                end
            join_none
        end
    endtask

    always @(posedge dram_ck) begin
        case ({dram_cs_n, dram_ras_n, dram_cas_n, dram_we_n})
            4'b0011: open_row[dram_ba] <= {dram_a, dram_ba, 7'd0};
            4'b0100: begin
                write_target = {open_row[dram_ba][21:7], dram_a[9:3]};
                write_beat = 0;
                if (!dram_a[10])
                    fail("write without auto-precharge");
            end
            4'b0101: begin
                drive_read({open_row[dram_ba][21:7], dram_a[9:3]}, $realtime);
                if (!dram_a[10])
                    fail("read without auto-precharge");
            end
            4'b0010: begin
                if (!init_done)
                    init_order = {init_order, "P"};
                if (!init_done && $realtime - cke_rise < 200000.0)
                    fail($sformatf("PRECHARGE ALL %0.1f ns after CKE rose", $realtime - cke_rise));
            end
            4'b0001: if (!init_done) init_order = {init_order, "R"};
            4'b0000: begin
                if (dram_ba == 2'd0 && dram_a != 13'h0033)
                    fail("mode register value");
                init_order = {init_order, dram_ba == 2'd0 ? "M" : "E"};
            end
            default: ;
        endcase
    end


    // CKE rises once, before the 200 us wait
    realtime cke_rise = 0.0;
    always @(posedge dram_cke)
        cke_rise = $realtime;

    // Write beats at both strobe edges
    always @(dram_dqs_wr[0]) begin
        if (write_beat >= 0 && dram_dqs_oe[0] && $time > 0) begin
            if (dram_dq_oe != 9'h1FF)
                fail("DQ enables low during a write beat");
            if (!dram_dm_out[0] && dram_dm_out != 9'd0 || dram_dm_out[0] && dram_dm_out != 9'h1FF)
                fail("DM differs between lanes");
            if (!dram_dm_out[0])
                memory[{write_target, 3'(write_beat)}] = dram_dq_out;
            if (dram_dm_out[0] != (write_beat == 7))
                fail($sformatf("beat %0d has DM %0b", write_beat, dram_dm_out[0]));
            if (dram_dq_out != pattern(write_target, write_beat))
                fail($sformatf("write %h beat %0d carries %h", write_target, write_beat, dram_dq_out));
            write_beat = write_beat + 1;
            if (write_beat == 8) begin
                write_beat = -1;
                writes_checked = writes_checked + 1;
            end
        end
    end

    // Stall the exit now and then, once for long with +long_stall
    integer stall_left = 0;
    integer stall_length = 2;
    initial void'($value$plusargs("stall=%d", stall_length));
    integer entries_seen = 0;
    always @(posedge clk_core) begin
        if (rd_valid && !rd_stall)
            entries_seen <= entries_seen + 1;
        if (stall_left != 0) begin
            stall_left <= stall_left - 1;
            rd_stall <= stall_left != 1;
        end else if (rd_valid && !rd_stall && entries_seen % 7 == 3) begin
            stall_left <= $test$plusargs("long_stall") && entries_seen > 200 ? 80 : stall_length;
            rd_stall <= 1'b1;
        end else begin
            rd_stall <= 1'b0;
        end
    end

    // Read data at the crossing's exit
    always @(posedge clk_core) begin
        if (rd_valid && !rd_stall) begin
            if (read_expect.size() < 2 || fault_expect.size() == 0) begin
                fail("read entry without a read");
            end else begin
                reg [71:0] beat0;
                reg [71:0] beat1;
                beat0 = read_expect.pop_front();
                beat1 = read_expect.pop_front();
                if (rd_fault != fault_expect[0])
                    fail($sformatf("read entry %0d has rd_fault %0b", rd_index, rd_fault));
                else if (!rd_fault && rd_data != {beat1, beat0})
                    fail($sformatf("read entry %0d is %h", rd_index, rd_data));
                if (rd_index == 2'd3) begin
                    if (rd_fault)
                        faults_seen = faults_seen + 1;
                    else
                        reads_checked = reads_checked + 1;
                    void'(fault_expect.pop_front());
                end
            end
        end
    end

    // Memory halves are reset only at cycle 6 of a slot that moves no data
    always @(negedge mem_xrst_n) begin
        if (mem_rst_sync_n && init_done) begin
            flushes = flushes + 1;
            if (u_cmd_gen.cycle != 4'd6)
                fail($sformatf("memory halves reset at cycle %0d", u_cmd_gen.cycle));
            if (write_beat >= 0 || dram_rd_en)
                fail("memory halves reset while data moves");
        end
    end

    // APB transfers
    task automatic apb_transfer(input bit write, input [11:0] address, input [31:0] value,
                                output [31:0] read_value, output bit error);
        begin
            @(posedge pclk);
            #1;
            apb_psel = 1'b1;
            apb_penable = 1'b0;
            apb_pwrite = write;
            apb_paddr = address;
            apb_pwdata = value;
            @(posedge pclk);
            #1;
            apb_penable = 1'b1;
            @(posedge pclk);
            read_value = apb_prdata;
            error = apb_pslverr;
            #1;
            apb_psel = 1'b0;
            apb_penable = 1'b0;
        end
    endtask

    task automatic apb_write(input [11:0] address, input [31:0] value, input bit want_error);
        reg [31:0] unused;
        bit        error;
        begin
            apb_transfer(1'b1, address, value, unused, error);
            if (error != want_error)
                fail($sformatf("write of %h to %h gave pslverr %0b", value, address, error));
        end
    endtask

    task automatic apb_expect(input [11:0] address, input [31:0] want);
        reg [31:0] value;
        bit        error;
        begin
            apb_transfer(1'b0, address, 32'd0, value, error);
            if (value != want || error)
                fail($sformatf("read of %h gave %h, expected %h", address, value, want));
        end
    endtask

    task automatic wait_commit(output reg [31:0] status);
        bit error;
        begin
            status = 32'd1;
            for (int poll = 0; poll < 400 && status[0]; poll++)
                apb_transfer(1'b0, 12'h010, 32'd0, status, error);
            if (status[0])
                fail("commit still busy");
        end
    endtask

    // Announced owners, recorded for the table checks
    reg [2:0] owner_log [$];
    always @(ann_toggle) begin
        if (init_done)
            owner_log.push_back(ann_owner);
    end

    // Core reset of the minimum length, then wait for the link
    task automatic core_reset_pulse;
        begin
            core_rst_n = 1'b0;
            repeat (8) @(posedge clk_core);
            core_rst_n = 1'b1;
            wait (!link_up_core);
            wait (link_up_core);
            read_expect.delete();
            fault_expect.delete();
        end
    endtask

    // Stimulus
    reg [31:0] status;
    integer slots;
    initial begin
        if ($test$plusargs("skip_data"))
            skip_data_slot = 30;
        $display("UNIT mem_side: reset");
        #1;
        mem_rst_n = 1'b0;
        core_rst_n = 1'b0;
        presetn = 1'b0;
        #100;
        presetn = 1'b1;
        mem_rst_n = 1'b1;
        #50;
        core_rst_n = 1'b1;

        $display("UNIT mem_side: waiting for device initialization");
        wait (init_done);
        repeat (32) @(posedge clk_mem);
        if (init_order != "PRRME")
            fail({"initialization order ", init_order});
        wait (link_up_core);
        $display("UNIT mem_side: link up at %0t ns, running traffic", $time);

        repeat (40 * 16) @(posedge clk_mem);
        $display("UNIT mem_side: %0d writes and %0d reads checked", writes_checked, reads_checked);

        // With +skip_data and assertions off, check how the skip is reported
        if (skip_data_slot >= 0) begin
            $display("UNIT mem_side: skipped write reported in STATUS and SKIP_ADDR");
            apb_expect(12'h010, 32'h0000_0130);
            apb_expect(12'h018, {1'b1, 9'd0, write_address(6'(skip_data_slot))});
            apb_write(12'h014, 32'd1, 1'b0);
            repeat (20) @(posedge pclk);
            apb_expect(12'h010, 32'h0000_0030);
        end

        // Core reset at ck 3 of a write slot
        wait (u_cmd_gen.exec_op == 2'd2 && u_cmd_gen.cycle == 4'd6);
        $display("UNIT mem_side: core reset during the write slot at %0t ns", $time);
        core_reset_pulse();
        if (flushes != 1)
            fail("link up again before the memory halves were reset");
        repeat (30 * 16) @(posedge clk_mem);

        // Core reset at every cycle before and during a write slot
        $display("UNIT mem_side: core reset at each cycle of the slot before a write and of the write");
        for (int offset = 0; offset < 32; offset++) begin
            @(posedge clk_mem);
            if (offset < 16)
                wait (u_cmd_gen.cycle == 4'(offset) && u_cmd_gen.pipe_expect && cmd_count != 3'd0 &&
                      cmd_head[23:22] == 2'd2 && wdata_count >= 4'd4);
            else
                wait (u_cmd_gen.exec_op == 2'd2 && u_cmd_gen.cycle == 4'(offset - 16));
            core_reset_pulse();
            repeat (4 * 16) @(posedge clk_mem);
        end
        if (flushes != 33)
            fail($sformatf("%0d flushes after 33 core resets", flushes));
        $display("UNIT mem_side: %0d writes and %0d reads checked", writes_checked, reads_checked);
        repeat (10 * 16) @(posedge clk_mem);

        $display("UNIT mem_side: registers");
        apb_expect(12'h000, 32'h444D4331);
        apb_expect(12'h004, 32'h0021100A);
        apb_expect(12'h020, 32'h21043210);
        apb_expect(12'h024, 32'h66666653);
        apb_write(12'h000, 32'd1, 1'b1);
        apb_write(12'h040, 32'd1, 1'b1);

        // A read that loses two strobe edges on lane 8, and the next one clean
        $display("UNIT mem_side: lane 8 short by one entry in one read");
        short_read = reads_driven + 2;
        repeat (10 * 16) @(posedge clk_mem);
        if (faults_seen != 1)
            fail($sformatf("%0d framing faults seen", faults_seen));

        // A glitch on all strobes at the window close, counted against its read
        $display("UNIT mem_side: strobe glitch at the window close in one read");
        glitch_read = reads_driven + 2;
        repeat (10 * 16) @(posedge clk_mem);
        if (faults_seen != 2)
            fail($sformatf("%0d framing faults seen after the glitch", faults_seen));
        apb_expect(12'h010, 32'h0000_0230);
        apb_write(12'h014, 32'd1, 1'b0);
        repeat (20) @(posedge pclk);
        apb_expect(12'h010, 32'h0000_0030);

        // New read window by commit, odd open and even close
        $display("UNIT mem_side: commit of the read window 15 to 34");
        check_window = 1'b0;
        apb_write(12'h004, 32'h0022_0F0A, 1'b0);
        apb_write(12'h00C, 32'd1, 1'b0);
        apb_write(12'h020, 32'h21043210, 1'b1);
        wait_commit(status);
        if (!status[3] || status[2])
            fail($sformatf("commit status %h", status));
        repeat (30 * 16) @(posedge clk_mem);
        expect_open = 15;
        expect_close = 34;
        check_window = 1'b1;
        repeat (20 * 16) @(posedge clk_mem);

        // An APB reset alone keeps the active window
        $display("UNIT mem_side: APB reset alone during traffic");
        presetn = 1'b0;
        repeat (8) @(posedge pclk);
        presetn = 1'b1;
        repeat (4) @(posedge pclk);
        apb_expect(12'h004, 32'h0021100A);
        repeat (20 * 16) @(posedge clk_mem);

        // A new table of eight slots, refresh and scrub first
        $display("UNIT mem_side: commit of the table R S 0 1 2 3 0 1");
        apb_write(12'h020, 32'h10321054, 1'b0);
        apb_write(12'h004, 32'h0022_0F08, 1'b0);
        apb_write(12'h00C, 32'd1, 1'b0);
        wait_commit(status);
        if (!status[3] || status[2])
            fail($sformatf("commit status %h", status));
        repeat (30 * 16) @(posedge clk_mem);
        owner_log.delete();
        repeat (16 * 16) @(posedge clk_mem);
        while (owner_log.size() != 0 && owner_log[0] != 3'd4)
            void'(owner_log.pop_front());
        for (int slot = 0; slot < 8; slot++) begin
            if (owner_log.size() == 0 || owner_log.pop_front() != 3'(32'h10321054 >> (4 * slot)))
                fail($sformatf("slot %0d of the new table announced wrongly", slot));
        end

        // A commit that drops a busy client waits until it is idle
        $display("UNIT mem_side: deferred commit");
        apb_write(12'h008, 32'h0000_0007, 1'b0);
        client_busy = 4'b1000;
        apb_write(12'h020, 32'h10221054, 1'b0);
        apb_write(12'h00C, 32'd1, 1'b0);
        repeat (40 * 16) @(posedge clk_mem);
        apb_expect(12'h010, 32'h0000_0033);
        client_busy = 4'b0000;
        wait_commit(status);
        if (!status[3] || status[2] || status[1])
            fail($sformatf("deferred commit status %h", status));
        apb_write(12'h020, 32'h10321054, 1'b0);
        apb_write(12'h008, 32'h0000_000F, 1'b0);
        apb_write(12'h00C, 32'd1, 1'b0);
        wait_commit(status);

        // A read window closing after 43 half cycles is refused
        $display("UNIT mem_side: refused read window");
        apb_write(12'h004, 32'h002C_0F08, 1'b0);
        apb_write(12'h00C, 32'd1, 1'b0);
        wait_commit(status);
        if (!status[2] || status[3])
            fail($sformatf("commit of rd_close 44 gave status %h", status));
        apb_write(12'h004, 32'h000F_1008, 1'b0);
        apb_write(12'h00C, 32'd1, 1'b0);
        wait_commit(status);
        if (!status[2] || status[3])
            fail($sformatf("commit of rd_close below rd_open gave status %h", status));
        apb_write(12'h004, 32'h0022_0F08, 1'b0);

        // A table without refresh is refused and the old one stays
        $display("UNIT mem_side: refused commit");
        apb_write(12'h020, 32'h10321000, 1'b0);
        apb_write(12'h00C, 32'd1, 1'b0);
        wait_commit(status);
        if (!status[2] || status[3])
            fail($sformatf("refused commit status %h", status));
        owner_log.delete();
        repeat (16 * 16) @(posedge clk_mem);
        while (owner_log.size() != 0 && owner_log[0] != 3'd4)
            void'(owner_log.pop_front());
        if (owner_log.size() < 8 || owner_log[1] != 3'd5)
            fail("table changed by a refused commit");
        repeat (10 * 16) @(posedge clk_mem);

        // A memory reset alone returns to the init sequence and the reset window
        $display("UNIT mem_side: memory reset alone during traffic");
        check_window = 1'b0;
        mem_rst_n = 1'b0;
        repeat (8) @(posedge clk_mem);
        mem_rst_n = 1'b1;
        write_beat = -1;
        init_order = "";
        if (link_up_core || init_done)
            fail("link or init still up in a memory reset");
        wait (init_done);
        repeat (32) @(posedge clk_mem);
        if (init_order != "PRRME")
            fail({"initialization order after the memory reset ", init_order});
        wait (link_up_core);
        read_expect.delete();
        fault_expect.delete();
        expect_open = 16;
        expect_close = 33;
        check_window = 1'b1;
        repeat (20 * 16) @(posedge clk_mem);

        if (flushes != 33)
            fail($sformatf("%0d flushes of the memory halves", flushes));
        if (windows_checked < 20)
            fail($sformatf("only %0d read windows checked", windows_checked));
        if (writes_checked < 20 || reads_checked < 20)
            fail("too little traffic");
        if (fault_skip || fault_framing)
            fail("fault flag set");
        if (faults_seen != 2)
            fail("framing faults not seen exactly twice");
        $display("UNIT mem_side: %0d writes, %0d reads, %0d read windows, %0d flushes", writes_checked, reads_checked,
                 windows_checked, flushes);
        if (errors == 0)
            $display("UNIT PASS");
        else
            $display("UNIT FAIL with %0d errors", errors);
        $finish;
    end

    // Watchdog
    initial begin
        #5_000_000;
        $display("UNIT FAIL watchdog");
        $finish;
    end

endmodule
