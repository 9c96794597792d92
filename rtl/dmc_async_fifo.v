// Gray-pointer asynchronous FIFO

module dmc_async_fifo #(
    parameter WIDTH  = 30,
    parameter ADDR_W = 2,
    parameter TAG_W  = 6,
    parameter PEEK   = 1
) (
    input  wire                  scan_en,

    input  wire                  wr_clk,
    input  wire                  wr_rst_n,
    input  wire                  wr_en,
    input  wire [WIDTH-1:0]      wr_data,
    output wire                  wr_full,
    output wire [ADDR_W:0]       wr_level,

    input  wire                  rd_clk,
    input  wire                  rd_rst_n,
    input  wire                  rd_en,
    output wire [WIDTH-1:0]      rd_data,
    output wire [PEEK*TAG_W-1:0] rd_tags,
    output reg  [ADDR_W:0]       rd_count
);

    localparam DEPTH = 1 << ADDR_W;

    function [ADDR_W:0] gray_to_binary;
        input [ADDR_W:0] gray;
        integer bit_index;
        begin
            gray_to_binary[ADDR_W] = gray[ADDR_W];
            for (bit_index = ADDR_W - 1; bit_index >= 0; bit_index = bit_index - 1)
                gray_to_binary[bit_index] = gray_to_binary[bit_index + 1] ^ gray[bit_index];
        end
    endfunction

    // Hold both pointers
    reg  [ADDR_W:0] wr_binary;
    reg  [ADDR_W:0] wr_gray;
    reg  [ADDR_W:0] rd_binary;
    reg  [ADDR_W:0] rd_gray;

    // Advance the write pointer
    wire [ADDR_W:0] rd_gray_synced;
    wire [ADDR_W:0] rd_binary_synced = gray_to_binary(rd_gray_synced);

    assign wr_level = wr_binary - rd_binary_synced;
    // Block writes during a write-side reset, so that the storage of a burst
    // that the read side is still sending is never overwritten.
    wire            write = wr_en & ~wr_full & wr_rst_n;
    wire [ADDR_W:0] wr_binary_next = wr_binary + {{ADDR_W{1'b0}}, write};

    assign wr_full = wr_level[ADDR_W];

    always @(posedge wr_clk or negedge wr_rst_n) begin
        if (!wr_rst_n) begin
            wr_binary <= {(ADDR_W + 1){1'b0}};
            wr_gray <= {(ADDR_W + 1){1'b0}};
        end else begin
            push_only_when_space: assert (!(wr_en && wr_full));
            wr_binary <= wr_binary_next;
            wr_gray <= wr_binary_next ^ (wr_binary_next >> 1);
        end
    end

    dmc_sync #(
        .WIDTH (ADDR_W + 1)
    ) u_sync_rd_gray (
        .clk   (wr_clk),
        .rst_n (wr_rst_n),
        .d     (rd_gray),
        .q     (rd_gray_synced)
    );

    // Store each entry behind its own clock gate
    wire [DEPTH*WIDTH-1:0] storage;

    genvar entry;
    generate
        for (entry = 0; entry < DEPTH; entry = entry + 1) begin : g_entry
            wire entry_clk;
            reg  [WIDTH-1:0] entry_q;

            dmc_clock_gate u_clock_gate (
                .clk     (wr_clk),
                .enable  (write && wr_binary[ADDR_W-1:0] == entry),
                .scan_en (scan_en),
                .gclk    (entry_clk)
            );

            always @(posedge entry_clk)
                entry_q <= wr_data;

            assign storage[entry*WIDTH +: WIDTH] = entry_q;
        end
    endgenerate

    // Advance the read pointer
    wire [ADDR_W:0] wr_gray_synced;
    wire [ADDR_W:0] wr_binary_synced = gray_to_binary(wr_gray_synced);
    wire [ADDR_W:0] rd_binary_next = rd_binary + {{ADDR_W{1'b0}}, rd_en};

    // Register the level once more after the synchronizer. A peer reset then
    // reaches the reader's link status no later than the level it disturbs.
    always @(posedge rd_clk or negedge rd_rst_n) begin
        if (!rd_rst_n) begin
            rd_binary <= {(ADDR_W + 1){1'b0}};
            rd_gray <= {(ADDR_W + 1){1'b0}};
            rd_count <= {(ADDR_W + 1){1'b0}};
        end else begin
            rd_binary <= rd_binary_next;
            rd_gray <= rd_binary_next ^ (rd_binary_next >> 1);
            rd_count <= wr_binary_synced - rd_binary_next;
        end
    end

    dmc_sync #(
        .WIDTH (ADDR_W + 1)
    ) u_sync_wr_gray (
        .clk   (rd_clk),
        .rst_n (rd_rst_n),
        .d     (wr_gray),
        .q     (wr_gray_synced)
    );

    // Present the head entry and the tags behind it
    wire [ADDR_W-1:0] head = rd_binary[ADDR_W-1:0];

    assign rd_data = storage[head*WIDTH +: WIDTH];

    genvar offset;
    generate
        for (offset = 0; offset < PEEK; offset = offset + 1) begin : g_peek
            wire [ADDR_W-1:0] position = head + offset;
            assign rd_tags[offset*TAG_W +: TAG_W] = storage[position*WIDTH + WIDTH - TAG_W +: TAG_W];
        end
    endgenerate

endmodule
