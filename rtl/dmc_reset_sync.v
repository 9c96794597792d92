// Reset synchronizer with test bypass

module dmc_reset_sync (
    input  wire clk,
    input  wire rst_in_n,
    input  wire test_mode,
    output wire rst_out_n
);

    wire hold_n = rst_in_n | test_mode;

    reg stage1_q;
    reg stage2_q;

    always @(posedge clk or negedge hold_n) begin
        if (!hold_n) begin
            stage1_q <= 1'b0;
            stage2_q <= 1'b0;
        end else begin
            stage1_q <= 1'b1;
            stage2_q <= stage1_q;
        end
    end

    assign rst_out_n = stage2_q | test_mode;

endmodule
