// Write lane output registers

module dmc_wr_lane (
    input  wire       clk_mem,
    input  wire       rst_n,
    input  wire       cmd_edge,
    input  wire [7:0] beat_data,
    input  wire       beat_dm,
    input  wire       dqs_next,
    input  wire       enable_next,
    output reg  [7:0] dq_out,
    output reg        dm_out,
    output reg        dqs_wr,
    output reg        dq_oe,
    output reg        dqs_oe
);

    // Launch DQ and DM a quarter ck ahead of the strobe
    always @(negedge clk_mem) begin
        dq_out <= beat_data;
        dm_out <= beat_dm;
    end

    // Load the strobe and the enables
    wire enable_d = cmd_edge ? enable_next : dq_oe;

    always @(posedge clk_mem or negedge rst_n) begin
        if (!rst_n) begin
            dqs_wr <= 1'b0;
            dq_oe <= 1'b0;
            dqs_oe <= 1'b0;
        end else begin
            command_loads_on_ck_fall: assert (cmd_edge || (enable_d == dq_oe && enable_d == dqs_oe));
            dqs_wr <= dqs_next;
            dq_oe <= enable_d;
            dqs_oe <= enable_d;
        end
    end

endmodule
