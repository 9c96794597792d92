// Control outputs after reset, from an unknown start, idle and with requests

`timescale 1ns/1ps

module reset_x_tb;

    // The core period of the 140 MHz grade, or the one that +period_ns gives (6.25 for 160 MHz)
    real CORE_PERIOD = 7.142;
    initial void'($value$plusargs("period_ns=%f", CORE_PERIOD));
    localparam real MEM_PERIOD = 10.0;
    localparam real APB_PERIOD = 20.0;
    localparam int RESET_CYCLES = 8;
    localparam real CHECK_NS = 3000.0;
    localparam real READY_LIMIT_NS = 260000.0;
    localparam real TRAFFIC_LIMIT_NS = 20000.0;
    localparam real SETTLE_NS = 2000.0;
    localparam bit [31:0] ID_VALUE = 32'h444D4331;

    // Clocks
    logic clk_core = 1'b0;
    logic clk_mem = 1'b0;
    logic pclk = 1'b0;

    always #(CORE_PERIOD / 2) clk_core = ~clk_core;
    always #(MEM_PERIOD / 2) clk_mem = ~clk_mem;
    always #(APB_PERIOD / 2) pclk = ~pclk;

    // Resets, released at the start
    logic core_rst_n = 1'b1;
    logic mem_rst_n = 1'b1;
    logic presetn = 1'b1;

    // Client and APB inputs, idle until the request phase
    logic [3:0] req_valid = 4'b0;
    logic [3:0] req_write = 4'b0;
    logic [21:0] req_addr [4] = '{default: '0};
    logic [3:0] wr_valid = 4'b0;
    logic [63:0] wr_data [4] = '{default: '0};
    logic [7:0] wr_strb [4] = '{default: '0};
    logic apb_psel = 1'b0;
    logic apb_penable = 1'b0;
    logic apb_pwrite = 1'b0;
    logic [11:0] apb_paddr = 12'h0;
    logic [31:0] apb_pwdata = 32'h0;
    wire [3:0] req_ready;
    wire [3:0] wr_ready;
    wire [3:0] rsp_valid;
    wire [3:0] rsp_last;
    wire [3:0] rsp_error;
    wire [63:0] rsp_data [4];
    wire [31:0] apb_prdata;
    wire apb_pready;
    wire apb_pslverr;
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
    wire [71:0] dram_dq_in;
    wire [8:0] dram_dqs_rd;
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
        .client0_req_write (req_write[0]),
        .client0_req_addr  (req_addr[0]),
        .client0_wr_valid  (wr_valid[0]),
        .client0_wr_ready  (wr_ready[0]),
        .client0_wr_data   (wr_data[0]),
        .client0_wr_strb   (wr_strb[0]),
        .client0_rsp_valid (rsp_valid[0]),
        .client0_rsp_data  (rsp_data[0]),
        .client0_rsp_last  (rsp_last[0]),
        .client0_rsp_error (rsp_error[0]),
        .client1_req_valid (req_valid[1]),
        .client1_req_ready (req_ready[1]),
        .client1_req_write (req_write[1]),
        .client1_req_addr  (req_addr[1]),
        .client1_wr_valid  (wr_valid[1]),
        .client1_wr_ready  (wr_ready[1]),
        .client1_wr_data   (wr_data[1]),
        .client1_wr_strb   (wr_strb[1]),
        .client1_rsp_valid (rsp_valid[1]),
        .client1_rsp_data  (rsp_data[1]),
        .client1_rsp_last  (rsp_last[1]),
        .client1_rsp_error (rsp_error[1]),
        .client2_req_valid (req_valid[2]),
        .client2_req_ready (req_ready[2]),
        .client2_req_write (req_write[2]),
        .client2_req_addr  (req_addr[2]),
        .client2_wr_valid  (wr_valid[2]),
        .client2_wr_ready  (wr_ready[2]),
        .client2_wr_data   (wr_data[2]),
        .client2_wr_strb   (wr_strb[2]),
        .client2_rsp_valid (rsp_valid[2]),
        .client2_rsp_data  (rsp_data[2]),
        .client2_rsp_last  (rsp_last[2]),
        .client2_rsp_error (rsp_error[2]),
        .client3_req_valid (req_valid[3]),
        .client3_req_ready (req_ready[3]),
        .client3_req_write (req_write[3]),
        .client3_req_addr  (req_addr[3]),
        .client3_wr_valid  (wr_valid[3]),
        .client3_wr_ready  (wr_ready[3]),
        .client3_wr_data   (wr_data[3]),
        .client3_wr_strb   (wr_strb[3]),
        .client3_rsp_valid (rsp_valid[3]),
        .client3_rsp_data  (rsp_data[3]),
        .client3_rsp_last  (rsp_last[3]),
        .client3_rsp_error (rsp_error[3]),
        .apb_psel          (apb_psel),
        .apb_penable       (apb_penable),
        .apb_pwrite        (apb_pwrite),
        .apb_paddr         (apb_paddr),
        .apb_pwdata        (apb_pwdata),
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
        .dram_dqs_rd       (dram_dqs_rd),
        .dram_rd_en        (dram_rd_en)
    );

    // Devices of the functional bench, which answer reads with strobes in the reset read window.
    // Without the bench's reference model the devices only respond, and report nothing.
    ddr_device_model u_device (
        .power_reset_n (mem_rst_n),
        .dram_ck       (dram_ck),
        .dram_ck_n     (dram_ck_n),
        .dram_cke      (dram_cke),
        .dram_cs_n     (dram_cs_n),
        .dram_ras_n    (dram_ras_n),
        .dram_cas_n    (dram_cas_n),
        .dram_we_n     (dram_we_n),
        .dram_ba       (dram_ba),
        .dram_a        (dram_a),
        .dram_dq_out   (dram_dq_out),
        .dram_dm_out   (dram_dm_out),
        .dram_dqs_wr   (dram_dqs_wr),
        .dram_dq_oe    (dram_dq_oe),
        .dram_dqs_oe   (dram_dqs_oe),
        .dram_dq_in    (dram_dq_in),
        .dram_dqs_rd   (dram_dqs_rd),
        .dram_rd_en    (dram_rd_en)
    );

    // Control outputs by name, 20 client, 2 APB and 35 DRAM outputs
    localparam int CONTROLS = 57;
    wire [CONTROLS-1:0] controls = {req_ready, wr_ready, rsp_valid, rsp_last, rsp_error, apb_pready, apb_pslverr,
                                    dram_cke, dram_cs_n, dram_ras_n, dram_cas_n, dram_we_n, dram_rd_en,
                                    dram_dq_oe, dram_dqs_oe, dram_ck, dram_ck_n, dram_dqs_wr};

    function automatic string control_name(int index);
        static string names [CONTROLS];
        int slot = CONTROLS;
        string groups [5] = '{"req_ready", "wr_ready", "rsp_valid", "rsp_last", "rsp_error"};
        foreach (groups[group]) begin
            for (int client = 3; client >= 0; client--) names[--slot] = $sformatf("client%0d_%s", client, groups[group]);
        end
        names[--slot] = "apb_pready";
        names[--slot] = "apb_pslverr";
        names[--slot] = "dram_cke";
        names[--slot] = "dram_cs_n";
        names[--slot] = "dram_ras_n";
        names[--slot] = "dram_cas_n";
        names[--slot] = "dram_we_n";
        names[--slot] = "dram_rd_en";
        for (int lane = 8; lane >= 0; lane--) names[--slot] = $sformatf("dram_dq_oe[%0d]", lane);
        for (int lane = 8; lane >= 0; lane--) names[--slot] = $sformatf("dram_dqs_oe[%0d]", lane);
        names[--slot] = "dram_ck";
        names[--slot] = "dram_ck_n";
        for (int lane = 8; lane >= 0; lane--) names[--slot] = $sformatf("dram_dqs_wr[%0d]", lane);
        return names[index];
    endfunction

    // Pulse one reset for its minimum length, unless the switch leaves it out
    task automatic pulse(ref logic reset, input real period, input string name, input string skipped);
        if (skipped == name) begin
            $display("reset %s left out", name);
            return;
        end
        reset = 1'b0;
        #(RESET_CYCLES * period);
        reset = 1'b1;
        $display("reset %s released at %0.3f ns after %0d cycles", name, $realtime, RESET_CYCLES);
    endtask

    // Watch the controls from the release of the last reset on
    logic checking = 1'b0;
    string phase = "reset";
    int unknown_samples = 0;
    int unknown_enables = 0;
    logic [CONTROLS-1:0] ever_unknown = '0;

    always @(posedge clk_core or posedge clk_mem or posedge pclk or negedge clk_core or negedge clk_mem) begin
        if (checking && $isunknown(controls)) begin
            unknown_samples++;
            for (int index = 0; index < CONTROLS; index++) begin
                if ($isunknown(controls[index]) && !ever_unknown[index]) begin
                    ever_unknown[index] = 1'b1;
                    $display("unknown: %s is %b at %0.3f ns in the %s phase", control_name(index), controls[index], $realtime,
                             phase);
                end
            end
        end
    end

    // Count the response beats of each client
    int response_beats [4] = '{default: 0};
    int response_lasts [4] = '{default: 0};
    int response_errors [4] = '{default: 0};
    int response_matches [4] = '{default: 0};

    always @(posedge clk_core) begin
        for (int client = 0; client < 4; client++) begin
            if (checking && rsp_valid[client] === 1'b1) begin
                if (rsp_data[client] === beat_word(client, response_beats[client] % 8)) response_matches[client]++;
                response_beats[client]++;
                if (rsp_last[client] === 1'b1) response_lasts[client]++;
                if (rsp_error[client] === 1'b1) response_errors[client]++;
            end
        end
    end

    // Traffic of the request phase
    int traffic_faults = 0;
    int writes_done = 0;
    int reads_done = 0;
    int apb_transfers = 0;

    function automatic bit [21:0] burst_address(int client);
        return 22'h001000 + 22'(client) * 22'h000101;
    endfunction

    function automatic bit [63:0] beat_word(int client, int beat);
        return {8'hC0 + 8'(client), 8'(beat), 16'hA5F0, 8'(client), 8'(beat), 16'h0F5A};
    endfunction

    function automatic void traffic_fault(string message);
        traffic_faults++;
        $display("traffic: %s", message);
    endfunction

    // Offer one request and wait for its acceptance
    task automatic request(input int client, input bit write, output bit accepted);
        realtime limit;
        @(posedge clk_core);
        req_valid[client] <= 1'b1;
        req_write[client] <= write;
        req_addr[client] <= burst_address(client);
        limit = $realtime + TRAFFIC_LIMIT_NS;
        do @(posedge clk_core); while (req_ready[client] !== 1'b1 && $realtime < limit);
        accepted = req_ready[client] === 1'b1;
        req_valid[client] <= 1'b0;
        req_write[client] <= 1'b0;
        if (!accepted) traffic_fault($sformatf("client%0d %s request not accepted within %0.0f ns, req_ready is %b",
                                               client, write ? "write" : "read", TRAFFIC_LIMIT_NS, req_ready[client]));
    endtask

    // Give the eight beats of an accepted write, all bytes strobed
    task automatic write_beats(input int client, output bit complete);
        realtime limit;
        int beats = 0;
        wr_valid[client] <= 1'b1;
        wr_data[client] <= beat_word(client, 0);
        wr_strb[client] <= 8'hFF;
        limit = $realtime + TRAFFIC_LIMIT_NS;
        while (beats < 8 && $realtime < limit) begin
            @(posedge clk_core);
            if (wr_ready[client] === 1'b1) begin
                beats++;
                wr_data[client] <= beat_word(client, beats % 8);
            end
        end
        wr_valid[client] <= 1'b0;
        wr_data[client] <= '0;
        wr_strb[client] <= '0;
        complete = beats == 8;
        if (!complete) traffic_fault($sformatf("client%0d took %0d of 8 write beats within %0.0f ns", client, beats, TRAFFIC_LIMIT_NS));
    endtask

    // Write one full burst, then read it back and wait for its eight beats
    task automatic client_traffic(input int client);
        bit accepted;
        bit complete;
        realtime limit;
        request(client, 1'b1, accepted);
        if (!accepted) return;
        write_beats(client, complete);
        if (!complete) return;
        writes_done++;
        request(client, 1'b0, accepted);
        if (!accepted) return;
        limit = $realtime + TRAFFIC_LIMIT_NS;
        while (response_beats[client] < 8 && $realtime < limit) @(posedge clk_core);
        if (response_beats[client] != 8 || response_lasts[client] != 1) begin
            traffic_fault($sformatf("client%0d read answered with %0d beats and %0d last flags within %0.0f ns",
                                    client, response_beats[client], response_lasts[client], TRAFFIC_LIMIT_NS));
            return;
        end
        reads_done++;
        $display("read: client%0d answered at %0.3f ns, %0d of 8 beats as written, %0d with rsp_error",
                 client, $realtime, response_matches[client], response_errors[client]);
    endtask

    // One APB transfer, setup phase then access phase
    task automatic apb_transfer(input bit write, input bit [11:0] address, input bit [31:0] data,
                                output bit [31:0] read_data, output bit refused);
        realtime limit;
        @(posedge pclk);
        apb_psel <= 1'b1;
        apb_penable <= 1'b0;
        apb_pwrite <= write;
        apb_paddr <= address;
        apb_pwdata <= write ? data : 32'h0;
        @(posedge pclk);
        apb_penable <= 1'b1;
        limit = $realtime + TRAFFIC_LIMIT_NS;
        do @(posedge pclk); while (apb_pready !== 1'b1 && $realtime < limit);
        read_data = apb_prdata;
        refused = apb_pslverr !== 1'b0;
        apb_psel <= 1'b0;
        apb_penable <= 1'b0;
        apb_pwrite <= 1'b0;
        apb_paddr <= 12'h0;
        apb_pwdata <= 32'h0;
        if (apb_pready !== 1'b1) traffic_fault($sformatf("APB %s of 0x%03h not completed within %0.0f ns",
                                                         write ? "write" : "read", address, TRAFFIC_LIMIT_NS));
        else apb_transfers++;
    endtask

    // Read ID, read CLIENT_ENABLE and write its value back
    task automatic apb_traffic();
        bit [31:0] value;
        bit [31:0] enables;
        bit refused;
        apb_transfer(1'b0, 12'h000, 32'h0, value, refused);
        if (value !== ID_VALUE || refused) traffic_fault($sformatf("APB read of ID gave 0x%08h, pslverr %b", value, refused));
        apb_transfer(1'b0, 12'h008, 32'h0, enables, refused);
        if ($isunknown(enables) || refused) traffic_fault($sformatf("APB read of CLIENT_ENABLE gave 0x%08h, pslverr %b", enables, refused));
        apb_transfer(1'b1, 12'h008, enables, value, refused);
        if (refused) traffic_fault("APB write of CLIENT_ENABLE refused");
        $display("traffic: APB read ID 0x%08h, wrote CLIENT_ENABLE 0x%08h back at %0.3f ns", ID_VALUE, enables, $realtime);
    endtask

    initial begin
        string skipped;
        realtime limit;
        realtime checked_from;
        realtime phase_start;
        if (!$value$plusargs("own_skip_reset=%s", skipped)) skipped = "";

        // Hold off the design's own assertions until reset, since they see the unknown start state
        $assertoff(0, dut);

        // Run the clocks with the design in its unknown start state
        #(3 * APB_PERIOD);
        $display("start state: %0d of %0d control outputs unknown", $countbits(controls, 'x, 'z), CONTROLS);

        // Assert all three resets together, each for its minimum length
        fork
            pulse(core_rst_n, CORE_PERIOD, "core_rst_n", skipped);
            pulse(mem_rst_n, MEM_PERIOD, "mem_rst_n", skipped);
            pulse(presetn, APB_PERIOD, "presetn", skipped);
        join

        // Check with the ports idle
        $asserton(0, dut);
        checking = 1'b1;
        checked_from = $realtime;
        phase = "idle";
        $display("checking %0d control outputs and every clock gate enable for %0.0f ns with the ports idle", CONTROLS, CHECK_NS);
        #(CHECK_NS);

        // Wait for the device initialization, still checking
        phase = "initialization";
        limit = $realtime + READY_LIMIT_NS;
        while (req_ready !== 4'hF && $realtime < limit) @(posedge clk_core);
        if (req_ready !== 4'hF) traffic_fault($sformatf("req_ready is %b %0.0f ns after the idle phase", req_ready, READY_LIMIT_NS));
        else $display("init: every client port ready at %0.3f ns", $realtime);

        // Check with a full write and a read on each client port and APB transfers
        phase = "request";
        phase_start = $realtime;
        if (traffic_faults == 0) begin
            $display("checking with requests: a full write and a read of the same burst on each client port, APB reads of ID and CLIENT_ENABLE and a write of CLIENT_ENABLE");
            fork
                apb_traffic();
                client_traffic(0);
                client_traffic(1);
                client_traffic(2);
                client_traffic(3);
            join
            #(SETTLE_NS);
            $display("traffic: %0d writes, %0d reads and %0d APB transfers in %0.0f ns; the devices saw %0d writes and %0d reads",
                     writes_done, reads_done, apb_transfers, $realtime - phase_start, u_device.writes_done, u_device.reads_done);
        end
        checking = 1'b0;

        if (unknown_samples || unknown_enables || traffic_faults) begin
            $error("%0d control outputs unknown after reset, in %0d samples; %0d clock gate enables unknown; %0d traffic faults",
                   $countones(ever_unknown), unknown_samples, unknown_enables, traffic_faults);
            $display("FAIL reset: %0d of %0d control outputs and %0d clock gate enables unknown after reset, %0d traffic faults",
                     $countones(ever_unknown), CONTROLS, unknown_enables, traffic_faults);
        end else begin
            $display("PASS reset: all %0d control outputs and every clock gate enable known for %0.0f ns after the minimum resets, idle and through %0d writes, %0d reads and %0d APB transfers",
                     CONTROLS, $realtime - checked_from, writes_done, reads_done, apb_transfers);
        end
        $finish;
    end

endmodule

// The enable of each clock gate at its rising clock edge, from the release of the last reset on,
// outside shift. An unknown enable leaves the gate's latch unknown, so its registers are clocked
// or not at random in the silicon, even where the simulation loads a known value on the unknown
// edge. Bound to every instance of the clock-gate wrapper.
module reset_x_gate_check (
    input wire clk,
    input wire enable,
    input wire scan_en
);
    logic reported = 1'b0;

    always @(posedge clk) begin
        if (reset_x_tb.checking && !reported && $isunknown(enable) && scan_en !== 1'b1) begin
            reported = 1'b1;
            reset_x_tb.unknown_enables++;
            $display("unknown: clock gate enable at %m is %b at %0.3f ns in the %s phase", enable, $realtime, reset_x_tb.phase);
        end
    end
endmodule

bind dmc_clock_gate reset_x_gate_check u_reset_x_check (.clk(clk), .enable(enable), .scan_en(scan_en));
