// Read lane capture FIFO

module dmc_rd_lane (
    input  wire        dqs,
    input  wire        clk_mem,
    input  wire        test_mode,
    input  wire        rst_n,
    input  wire [7:0]  dq,
    output wire [63:0] entries,
    output reg  [2:0]  wr_gray
);

    // Select the test clock at the strobe root
    wire lane_clk;

    dmc_clock_mux u_clock_mux (
        .clk0   (dqs),
        .clk1   (clk_mem),
        .select (test_mode),
        .clk    (lane_clk)
    );

    // Capture the rising-edge byte
    reg [7:0] rise_q;

    always @(posedge lane_clk)
        rise_q <= dq;

    // Write the entry and advance the pointer on the falling edge
    wire [2:0] wr_binary = {wr_gray[2], wr_gray[2] ^ wr_gray[1], wr_gray[2] ^ wr_gray[1] ^ wr_gray[0]};
    wire [2:0] wr_binary_next = wr_binary + 3'd1;

    always @(negedge lane_clk or negedge rst_n) begin
        if (!rst_n)
            wr_gray <= 3'd0;
        else
            wr_gray <= wr_binary_next ^ (wr_binary_next >> 1);
    end

    reg [15:0] entry0_q;
    reg [15:0] entry1_q;
    reg [15:0] entry2_q;
    reg [15:0] entry3_q;

    always @(negedge lane_clk) begin
        case (wr_binary[1:0])
            2'd0: entry0_q <= {dq, rise_q};
            2'd1: entry1_q <= {dq, rise_q};
            2'd2: entry2_q <= {dq, rise_q};
            default: entry3_q <= {dq, rise_q};
        endcase
    end

    assign entries = {entry3_q, entry2_q, entry1_q, entry0_q};

endmodule
