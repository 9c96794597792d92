// Read latency from the read crossing's exit to the client ports

`timescale 1ns/1ps

module read_latency_tb;

    // The core period of the 140 MHz grade, or the one that +period_ns gives (6.25 for 160 MHz)
    real CORE_PERIOD = 7.142;
    initial void'($value$plusargs("period_ns=%f", CORE_PERIOD));
    localparam real MEM_PERIOD = 10.0;
    localparam real APB_PERIOD = 20.0;
    localparam int LIMIT_CYCLES = 4;
    localparam int READS_PER_CLIENT = 12;
    localparam real STROBE_PHASE = 3.0;
    localparam real TIMEOUT_NS = 400000.0;

    // Clocks and resets
    logic clk_core = 1'b0;
    logic clk_mem = 1'b0;
    logic pclk = 1'b0;
    logic core_rst_n = 1'b0;
    logic mem_rst_n = 1'b0;
    logic presetn = 1'b0;

    always #(CORE_PERIOD / 2) clk_core = ~clk_core;
    always #(MEM_PERIOD / 2) clk_mem = ~clk_mem;
    always #(APB_PERIOD / 2) pclk = ~pclk;

    // Client ports
    logic [3:0] req_valid = 4'b0;
    logic [21:0] req_addr [4];
    wire [3:0] req_ready;
    wire [3:0] wr_ready;
    wire [3:0] rsp_valid;
    wire [63:0] rsp_data [4];
    wire [3:0] rsp_last;
    wire [3:0] rsp_error;

    // DRAM pins
    wire dram_ck;
    wire dram_ck_n;
    wire dram_cke;
    wire dram_cs_n;
    wire dram_ras_n;
    wire dram_cas_n;
    wire dram_we_n;
    wire [1:0] dram_ba;
    wire [12:0] dram_a;
    wire [71:0] dram_dq_out;
    wire [8:0] dram_dm_out;
    wire [8:0] dram_dqs_wr;
    wire [8:0] dram_dq_oe;
    wire [8:0] dram_dqs_oe;
    wire dram_rd_en;
    logic [71:0] dram_dq_in = 72'h0;
    logic dqs = 1'b0;
    wire [31:0] apb_prdata;
    wire apb_pready;
    wire apb_pslverr;
    wire [15:0] scan_out;

    hornblende_dmc dut (
        .clk_core          (clk_core),
        .core_rst_n        (core_rst_n),
        .clk_mem           (clk_mem),
        .mem_rst_n         (mem_rst_n),
        .pclk              (pclk),
        .presetn           (presetn),
        .test_mode         (1'b0),
        .scan_en           (1'b0),
        .scan_in           (16'h0),
        .scan_out          (scan_out),
        .client0_req_valid (req_valid[0]),
        .client0_req_ready (req_ready[0]),
        .client0_req_write (1'b0),
        .client0_req_addr  (req_addr[0]),
        .client0_wr_valid  (1'b0),
        .client0_wr_ready  (wr_ready[0]),
        .client0_wr_data   (64'h0),
        .client0_wr_strb   (8'h0),
        .client0_rsp_valid (rsp_valid[0]),
        .client0_rsp_data  (rsp_data[0]),
        .client0_rsp_last  (rsp_last[0]),
        .client0_rsp_error (rsp_error[0]),
        .client1_req_valid (req_valid[1]),
        .client1_req_ready (req_ready[1]),
        .client1_req_write (1'b0),
        .client1_req_addr  (req_addr[1]),
        .client1_wr_valid  (1'b0),
        .client1_wr_ready  (wr_ready[1]),
        .client1_wr_data   (64'h0),
        .client1_wr_strb   (8'h0),
        .client1_rsp_valid (rsp_valid[1]),
        .client1_rsp_data  (rsp_data[1]),
        .client1_rsp_last  (rsp_last[1]),
        .client1_rsp_error (rsp_error[1]),
        .client2_req_valid (req_valid[2]),
        .client2_req_ready (req_ready[2]),
        .client2_req_write (1'b0),
        .client2_req_addr  (req_addr[2]),
        .client2_wr_valid  (1'b0),
        .client2_wr_ready  (wr_ready[2]),
        .client2_wr_data   (64'h0),
        .client2_wr_strb   (8'h0),
        .client2_rsp_valid (rsp_valid[2]),
        .client2_rsp_data  (rsp_data[2]),
        .client2_rsp_last  (rsp_last[2]),
        .client2_rsp_error (rsp_error[2]),
        .client3_req_valid (req_valid[3]),
        .client3_req_ready (req_ready[3]),
        .client3_req_write (1'b0),
        .client3_req_addr  (req_addr[3]),
        .client3_wr_valid  (1'b0),
        .client3_wr_ready  (wr_ready[3]),
        .client3_wr_data   (64'h0),
        .client3_wr_strb   (8'h0),
        .client3_rsp_valid (rsp_valid[3]),
        .client3_rsp_data  (rsp_data[3]),
        .client3_rsp_last  (rsp_last[3]),
        .client3_rsp_error (rsp_error[3]),
        .apb_psel          (1'b0),
        .apb_penable       (1'b0),
        .apb_pwrite        (1'b0),
        .apb_paddr         (12'h0),
        .apb_pwdata        (32'h0),
        .apb_prdata        (apb_prdata),
        .apb_pready        (apb_pready),
        .apb_pslverr       (apb_pslverr),
        .dram_ck           (dram_ck),
        .dram_ck_n         (dram_ck_n),
        .dram_cke          (dram_cke),
        .dram_cs_n         (dram_cs_n),
        .dram_ras_n        (dram_ras_n),
        .dram_cas_n        (dram_cas_n),
        .dram_we_n         (dram_we_n),
        .dram_ba           (dram_ba),
        .dram_a            (dram_a),
        .dram_dq_out       (dram_dq_out),
        .dram_dm_out       (dram_dm_out),
        .dram_dqs_wr       (dram_dqs_wr),
        .dram_dq_oe        (dram_dq_oe),
        .dram_dqs_oe       (dram_dqs_oe),
        .dram_dq_in        (dram_dq_in),
        .dram_dqs_rd       ({9{dqs & dram_rd_en}}),
        .dram_rd_en        (dram_rd_en)
    );

    // Devices: answer each read command with eight zero beats after CAS latency 3, the strobe edges
    // a quarter ck into each beat as the SoC delays them. Zero data with zero check bits is a valid codeword.
    int device_reads = 0;

    always @(posedge dram_ck) begin
        if (!dram_cs_n && dram_ras_n && !dram_cas_n && dram_we_n) begin
            device_reads++;
            fork
                begin
                    #(3 * 2 * MEM_PERIOD + STROBE_PHASE);
                    for (int beat = 0; beat < 8; beat++) begin
                        dram_dq_in = 72'h0;
                        #(MEM_PERIOD / 2);
                        dqs = ~dqs;
                        #(MEM_PERIOD / 2);
                    end
                    dqs = 1'b0;
                end
            join_none
        end
    end

    // Slot owners by sequence number, from the announcements
    logic [2:0] owner_of [64];
    logic last_toggle = 1'b0;

    always @(posedge clk_mem) begin
        if (dut.u_cmd_gen.ann_toggle !== last_toggle) begin
            last_toggle <= dut.u_cmd_gen.ann_toggle;
            owner_of[dut.u_cmd_gen.ann_seq] <= dut.u_cmd_gen.ann_owner;
        end
    end

    // Core cycle count, and the response ports as measured, delayed a cycle by the switch
    int cycle = 0;
    logic delay_response = 1'b0;
    logic [3:0] rsp_valid_late = 4'b0;
    logic [3:0] rsp_last_late = 4'b0;
    wire [3:0] measured_valid = delay_response ? rsp_valid_late : rsp_valid;
    wire [3:0] measured_last = delay_response ? rsp_last_late : rsp_last;

    always @(posedge clk_core) begin
        rsp_valid_late <= rsp_valid;
        rsp_last_late <= rsp_last;
    end

    // Expected beats of each client: the cycle its entry was first in the exit register
    int expected [4][$];
    int beats [4];
    int measured = 0;
    int worst = 0;
    int over = 0;
    int exits = 0;
    int other_exits = 0;
    int hist [16];
    logic exit_seen = 1'b0;

    always @(posedge clk_core) begin
        cycle++;

        // Note each new entry of the exit register
        if (dut.u_rd_align.rd_valid === 1'b1 && !exit_seen) begin
            automatic logic [2:0] owner = owner_of[dut.u_rd_align.rd_seq];
            exits++;
            if (owner < 4) begin
                expected[owner].push_back(cycle);
                expected[owner].push_back(cycle);
            end else begin
                other_exits++;
            end
        end
        exit_seen = dut.u_rd_align.rd_valid === 1'b1 && !(dut.u_rd_align.rd_valid && !dut.u_rd_align.rd_stall);

        // Measure each beat at the ports
        for (int client = 0; client < 4; client++) begin
            if (measured_valid[client] === 1'b1) begin
                automatic int latency;
                if (expected[client].size() == 0) begin
                    $error("client %0d: a response beat with no entry at the read crossing's exit", client);
                    continue;
                end
                latency = cycle - expected[client].pop_front();
                beats[client]++;
                measured++;
                hist[latency < 15 ? latency : 15]++;
                if (latency > worst) worst = latency;
                if (latency > LIMIT_CYCLES) begin
                    over++;
                    if (over <= 10) $display("latency: client %0d beat %0d took %0d core cycles, over %0d", client, (beats[client] - 1) % 8, latency, LIMIT_CYCLES);
                end
                if ((beats[client] % 8 == 0) !== (measured_last[client] === 1'b1)) $error("client %0d: rsp_last wrong on beat %0d", client, beats[client]);
            end
        end
    end

    // Issue reads from every client once the ports accept
    task automatic client_reads(int client);
        for (int index = 0; index < READS_PER_CLIENT; index++) begin
            req_addr[client] <= 22'(client * 4096 + index * 37);
            req_valid[client] <= 1'b1;
            do @(posedge clk_core); while (req_ready[client] !== 1'b1);
            req_valid[client] <= 1'b0;
            @(posedge clk_core);
        end
    endtask

    initial begin
        if ($test$plusargs("own_delay_response")) begin
            delay_response = 1'b1;
            $display("note: the measured responses are delayed by one core cycle");
        end
        foreach (req_addr[client]) req_addr[client] = 22'h0;

        // Reset and device initialization
        $assertoff(0, dut);
        #(8 * APB_PERIOD);
        core_rst_n = 1'b1;
        mem_rst_n = 1'b1;
        presetn = 1'b1;
        $asserton(0, dut);
        $display("reset released; waiting for device initialization");
        fork
            begin
                wait (req_ready === 4'hF);
                $display("init done at %0.0f ns, reading %0d bursts on each client", $realtime, READS_PER_CLIENT);
                fork
                    client_reads(0);
                    client_reads(1);
                    client_reads(2);
                    client_reads(3);
                join
                wait (beats[0] == 8 * READS_PER_CLIENT && beats[1] == 8 * READS_PER_CLIENT &&
                      beats[2] == 8 * READS_PER_CLIENT && beats[3] == 8 * READS_PER_CLIENT);
                repeat (20) @(posedge clk_core);
            end
            begin
                #(TIMEOUT_NS);
                $display("note: timeout with %0d %0d %0d %0d beats of %0d each", beats[0], beats[1], beats[2], beats[3], 8 * READS_PER_CLIENT);
            end
        join_any

        // Report the verdict
        $display("read: %0d device reads, %0d exit entries (%0d not for a client), %0d beats measured", device_reads, exits, other_exits, measured);
        for (int latency = 0; latency < 16; latency++) if (hist[latency]) $display("latency: %0d beats in %0d core cycles", hist[latency], latency);
        if (measured != 32 * READS_PER_CLIENT || over || worst == 0) begin
            $error("read latency check failed");
            $display("FAIL latency: worst %0d core cycles (limit %0d), %0d of %0d beats over, %0d of %0d beats seen",
                     worst, LIMIT_CYCLES, over, measured, measured, 32 * READS_PER_CLIENT);
        end else begin
            $display("PASS latency: worst %0d core cycles from the read crossing's exit to the port (limit %0d), %0d beats of %0d reads, core period %.3f ns",
                     worst, LIMIT_CYCLES, measured, 4 * READS_PER_CLIENT, CORE_PERIOD);
        end
        $finish;
    end

endmodule
