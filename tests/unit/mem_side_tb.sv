// Memory side unit test

`timescale 1ns/1ps

module mem_side_tb;

    localparam real MEM_PERIOD = 10.0;
    localparam real CORE_PERIOD = 7.142;
    localparam real STROBE_PHASE = 10.0;

    // Clocks and resets
    reg clk_mem = 1'b0;
    reg clk_core = 1'b0;
    reg mem_rst_n = 1'b1;
    reg core_rst_n = 1'b1;
    reg test_mode = 1'b0;
    reg scan_en = 1'b0;

    always #(MEM_PERIOD / 2) clk_mem = ~clk_mem;
    always #(CORE_PERIOD / 2) clk_core = ~clk_core;

    wire core_rst_sync_n;
    wire core_xrst_n;
    wire mem_rst_sync_n;
    wire mem_xrst_n;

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
        .client_busy       (4'd0),
        .client_busy_mem   (client_busy_mem),
        .client_enable_apb (4'hF),
        .client_enable     (client_enable),
        .clear_req         (1'b0),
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
    wire        skip_recorded;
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
        .commit_req          (1'b0),
        .commit_table        (96'd0),
        .commit_frame_length (6'd10),
        .commit_rd_open      (6'd16),
        .commit_rd_close     (6'd33),
        .commit_owned        (4'hF),
        .commit_ack          (commit_ack),
        .commit_deferred     (commit_deferred),
        .client_busy         (client_busy_mem),
        .clear_req           (1'b0),
        .clear_ack           (clear_ack_mem),
        .fault_skip          (fault_skip),
        .skip_recorded       (skip_recorded),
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

    dmc_rd_align u_rd_align (
        .clk           (clk_core),
        .rst_n         (core_xrst_n),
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
        .rd_stall      (1'b0),
        .fault_clear   (fault_clear_core),
        .fault_framing (fault_framing)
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
                if (32'(ann_seq) != skip_data_slot) begin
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

    task automatic drive_read(input [21:0] address, input realtime ck_rise);
        realtime first_edge;
        begin
            first_edge = ck_rise + 60.0 + STROBE_PHASE;
            for (int beat = 0; beat < 8; beat++)
                read_expect.push_back(stored(address, beat));
            fork
                begin
                    for (int beat = 0; beat < 8; beat++) begin
                        #(first_edge - 5.0 + 10.0 * beat - $realtime);
                        dram_dq_in = stored(address, beat);
                        #5.0;
                        strobe_device = beat[0] ? 9'd0 : 9'h1FF;
                    end
                    #10.0;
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
            4'b0010: if (!init_done) init_order = {init_order, "P"};
            4'b0001: if (!init_done) init_order = {init_order, "R"};
            4'b0000: begin
                if (dram_ba == 2'd0 && dram_a != 13'h0033)
                    fail("mode register value");
                init_order = {init_order, dram_ba == 2'd0 ? "M" : "E"};
            end
            default: ;
        endcase
    end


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

    // Read data at the crossing's exit
    always @(posedge clk_core) begin
        if (rd_valid) begin
            if (rd_fault)
                fail("framing fault on a clean read");
            if (read_expect.size() < 2) begin
                fail("read entry without a read");
            end else begin
                reg [71:0] beat0;
                reg [71:0] beat1;
                beat0 = read_expect.pop_front();
                beat1 = read_expect.pop_front();
                if (rd_data != {beat1, beat0})
                    fail($sformatf("read entry %0d is %h", rd_index, rd_data));
                if (rd_index == 2'd3)
                    reads_checked = reads_checked + 1;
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

    // Stimulus
    integer slots;
    initial begin
        if ($test$plusargs("skip_data"))
            skip_data_slot = 40;
        $display("UNIT mem_side: reset");
        #1;
        mem_rst_n = 1'b0;
        core_rst_n = 1'b0;
        #100;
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

        // Core reset at ck 3 of a write slot
        wait (u_cmd_gen.exec_op == 2'd2 && u_cmd_gen.cycle == 4'd6);
        $display("UNIT mem_side: core reset during the write slot at %0t ns", $time);
        core_rst_n = 1'b0;
        repeat (8) @(posedge clk_core);
        core_rst_n = 1'b1;
        wait (!link_up_core);
        wait (link_up_core);
        $display("UNIT mem_side: link up again at %0t ns", $time);
        if (flushes != 1)
            fail("link up again before the memory halves were reset");
        read_expect.delete();
        repeat (30 * 16) @(posedge clk_mem);

        if (flushes != 1)
            fail($sformatf("%0d flushes of the memory halves", flushes));
        if (writes_checked < 20 || reads_checked < 20)
            fail("too little traffic");
        if (fault_skip || fault_framing)
            fail("fault flag set");
        $display("UNIT mem_side: %0d writes, %0d reads, %0d flushes", writes_checked, reads_checked, flushes);
        if (errors == 0)
            $display("UNIT PASS");
        else
            $display("UNIT FAIL with %0d errors", errors);
        $finish;
    end

    // Watchdog
    initial begin
        #2_000_000;
        $display("UNIT FAIL watchdog");
        $finish;
    end

endmodule
