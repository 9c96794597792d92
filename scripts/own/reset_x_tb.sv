// Control outputs after reset, from an unknown start

`timescale 1ns/1ps

module reset_x_tb;

    localparam real CORE_PERIOD = 7.142;
    localparam real MEM_PERIOD = 10.0;
    localparam real APB_PERIOD = 20.0;
    localparam int RESET_CYCLES = 8;
    localparam real CHECK_NS = 3000.0;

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

    // Ports held idle
    logic [3:0] idle = 4'b0;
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
        .client0_req_valid (idle[0]),
        .client0_req_ready (req_ready[0]),
        .client0_req_write (1'b0),
        .client0_req_addr  (22'h0),
        .client0_wr_valid  (idle[0]),
        .client0_wr_ready  (wr_ready[0]),
        .client0_wr_data   (64'h0),
        .client0_wr_strb   (8'h0),
        .client0_rsp_valid (rsp_valid[0]),
        .client0_rsp_data  (rsp_data[0]),
        .client0_rsp_last  (rsp_last[0]),
        .client0_rsp_error (rsp_error[0]),
        .client1_req_valid (idle[1]),
        .client1_req_ready (req_ready[1]),
        .client1_req_write (1'b0),
        .client1_req_addr  (22'h0),
        .client1_wr_valid  (idle[1]),
        .client1_wr_ready  (wr_ready[1]),
        .client1_wr_data   (64'h0),
        .client1_wr_strb   (8'h0),
        .client1_rsp_valid (rsp_valid[1]),
        .client1_rsp_data  (rsp_data[1]),
        .client1_rsp_last  (rsp_last[1]),
        .client1_rsp_error (rsp_error[1]),
        .client2_req_valid (idle[2]),
        .client2_req_ready (req_ready[2]),
        .client2_req_write (1'b0),
        .client2_req_addr  (22'h0),
        .client2_wr_valid  (idle[2]),
        .client2_wr_ready  (wr_ready[2]),
        .client2_wr_data   (64'h0),
        .client2_wr_strb   (8'h0),
        .client2_rsp_valid (rsp_valid[2]),
        .client2_rsp_data  (rsp_data[2]),
        .client2_rsp_last  (rsp_last[2]),
        .client2_rsp_error (rsp_error[2]),
        .client3_req_valid (idle[3]),
        .client3_req_ready (req_ready[3]),
        .client3_req_write (1'b0),
        .client3_req_addr  (22'h0),
        .client3_wr_valid  (idle[3]),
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
        .dram_dq_in        (72'h0),
        .dram_dqs_rd       (9'h0),
        .dram_rd_en        (dram_rd_en)
    );

    // Control outputs by name
    localparam int CONTROLS = 48;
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
    int unknown_samples = 0;
    int unknown_enables = 0;
    logic [CONTROLS-1:0] ever_unknown = '0;

    always @(posedge clk_core or posedge clk_mem or posedge pclk or negedge clk_core or negedge clk_mem) begin
        if (checking && $isunknown(controls)) begin
            unknown_samples++;
            for (int index = 0; index < CONTROLS; index++) begin
                if ($isunknown(controls[index]) && !ever_unknown[index]) begin
                    ever_unknown[index] = 1'b1;
                    $display("unknown: %s is %b at %0.3f ns", control_name(index), controls[index], $realtime);
                end
            end
        end
    end

    initial begin
        string skipped;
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

        $asserton(0, dut);
        checking = 1'b1;
        $display("checking %0d control outputs for %0.0f ns", CONTROLS, CHECK_NS);
        #(CHECK_NS);
        checking = 1'b0;

        if (unknown_samples || unknown_enables) begin
            $error("%0d control outputs unknown after reset, in %0d samples; %0d clock gate enables unknown",
                   $countones(ever_unknown), unknown_samples, unknown_enables);
            $display("FAIL reset: %0d of %0d control outputs and %0d clock gate enables unknown after reset",
                     $countones(ever_unknown), CONTROLS, unknown_enables);
        end else begin
            $display("PASS reset: all %0d control outputs and every clock gate enable known for %0.0f ns after the minimum resets",
                     CONTROLS, CHECK_NS);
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
            $display("unknown: clock gate enable at %m is %b at %0.3f ns", enable, $realtime);
        end
    end
endmodule

bind dmc_clock_gate reset_x_gate_check u_reset_x_check (.clk(clk), .enable(enable), .scan_en(scan_en));
