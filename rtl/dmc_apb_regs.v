// APB registers

module dmc_apb_regs (
    input  wire        pclk,
    input  wire        rst_n,
    input  wire        scan_en,

    input  wire        psel,
    input  wire        penable,
    input  wire        pwrite,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [11:0] paddr,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [31:0] pwdata,
    output reg  [31:0] prdata,
    output wire        pready,
    output reg         pslverr,

    output reg  [3:0]  client_enable,

    output reg         commit_req,
    output reg  [95:0] commit_table,
    output reg  [5:0]  commit_frame_length,
    output reg  [5:0]  commit_rd_open,
    output reg  [5:0]  commit_rd_close,
    output wire [3:0]  commit_owned,
    input  wire        commit_ack,
    input  wire        commit_deferred,

    output reg         clear_req,
    input  wire        clear_ack_core,
    input  wire        clear_ack_mem,

    input  wire        mem_ready,
    input  wire        link_up,
    input  wire        fault_skip,
    input  wire        skip_toggle,
    input  wire [21:0] skip_addr,
    input  wire        fault_framing,
    input  wire        error_uncorrectable,
    input  wire        error_corrected
);

    localparam [9:0] ADDR_ID            = 10'h000;
    localparam [9:0] ADDR_CONFIG        = 10'h001;
    localparam [9:0] ADDR_CLIENT_ENABLE = 10'h002;
    localparam [9:0] ADDR_COMMIT        = 10'h003;
    localparam [9:0] ADDR_STATUS        = 10'h004;
    localparam [9:0] ADDR_FAULT_CLEAR   = 10'h005;
    localparam [9:0] ADDR_SKIP_ADDR     = 10'h006;
    localparam [9:0] ADDR_TABLE0        = 10'h008;
    localparam [9:0] ADDR_TABLE1        = 10'h009;
    localparam [9:0] ADDR_TABLE2        = 10'h00A;
    localparam [9:0] ADDR_TABLE3        = 10'h00B;

    localparam [31:0] BLOCK_ID = 32'h444D4331;

    // Slots 0 1 2 3 R 0 1 2 3 S, then idle, three bits per slot
    localparam [95:0] RESET_TABLE = 96'hDB6DB6DB_6DB6DB6D_AB444688;

    // Synchronize status from the other domains
    wire commit_ack_synced;
    wire commit_deferred_synced;
    wire clear_ack_core_synced;
    wire clear_ack_mem_synced;
    wire [6:0] status_synced;

    dmc_sync u_sync_commit_ack (
        .clk   (pclk),
        .rst_n (rst_n),
        .d     (commit_ack),
        .q     (commit_ack_synced)
    );

    dmc_sync u_sync_commit_deferred (
        .clk   (pclk),
        .rst_n (rst_n),
        .d     (commit_deferred),
        .q     (commit_deferred_synced)
    );

    dmc_sync u_sync_clear_ack_core (
        .clk   (pclk),
        .rst_n (rst_n),
        .d     (clear_ack_core),
        .q     (clear_ack_core_synced)
    );

    dmc_sync u_sync_clear_ack_mem (
        .clk   (pclk),
        .rst_n (rst_n),
        .d     (clear_ack_mem),
        .q     (clear_ack_mem_synced)
    );

    dmc_sync #(
        .WIDTH (7)
    ) u_sync_status (
        .clk   (pclk),
        .rst_n (rst_n),
        .d     ({skip_toggle, error_corrected, error_uncorrectable, fault_framing, fault_skip, link_up, mem_ready}),
        .q     (status_synced)
    );

    // Check the master table for a commit
    reg  [31:0] slot_in_frame;
    reg         has_refresh;
    reg  [3:0]  owned;
    reg  [2:0]  slot_owner;
    integer     slot;

    always @* begin
        has_refresh = 1'b0;
        owned = 4'd0;
        for (slot = 0; slot < 32; slot = slot + 1) begin
            slot_in_frame[slot] = slot < commit_frame_length;
            slot_owner = commit_table[3*slot +: 3];
            if (slot_in_frame[slot] && slot_owner == 3'd4)
                has_refresh = 1'b1;
            if (slot_in_frame[slot] && slot_owner[2] == 1'b0)
                owned[slot_owner[1:0]] = 1'b1;
        end
    end

    wire length_ok = commit_frame_length >= 6'd8 && commit_frame_length <= 6'd32;
    wire window_ok = commit_rd_open < commit_rd_close && commit_rd_close <= 6'd43;
    wire table_ok = length_ok && has_refresh && window_ok && (client_enable & ~owned) == 4'd0;

    assign commit_owned = owned;

    // Decode in the setup phase, act and answer in the access phase
    wire       setup = psel & ~penable;
    wire       access = psel & penable;
    wire [9:0] word = paddr[11:2];
    reg        commit_busy;
    reg        commit_deferred_q;
    reg        commit_refused;
    reg        commit_done;
    reg        skip_seen;
    reg  [21:0] skip_addr_q;
    reg        skip_valid;
    reg        write_ok_q;
    reg        registers_ready;

    wire busy_word = word == ADDR_CONFIG || word == ADDR_COMMIT || word == ADDR_TABLE0 ||
                     word == ADDR_TABLE1 || word == ADDR_TABLE2 || word == ADDR_TABLE3;
    wire writable = word == ADDR_CONFIG || word == ADDR_CLIENT_ENABLE || word == ADDR_COMMIT ||
                    word == ADDR_FAULT_CLEAR || word == ADDR_TABLE0 || word == ADDR_TABLE1 ||
                    word == ADDR_TABLE2 || word == ADDR_TABLE3;
    wire write_ok = writable && !(busy_word && commit_busy);

    reg [31:0] read_value;

    always @* begin
        case (word)
            ADDR_ID:            read_value = BLOCK_ID;
            ADDR_CONFIG:        read_value = {10'd0, commit_rd_close, 2'd0, commit_rd_open, 2'd0, commit_frame_length};
            ADDR_CLIENT_ENABLE: read_value = {28'd0, client_enable};
            ADDR_STATUS:        read_value = {20'd0, status_synced[5:2], 2'd0, status_synced[1:0],
                                              commit_done, commit_refused, commit_deferred_q, commit_busy};
            ADDR_SKIP_ADDR:     read_value = {skip_valid, 9'd0, skip_addr_q};
            ADDR_TABLE0:        read_value = table_word(commit_table[23:0]);
            ADDR_TABLE1:        read_value = table_word(commit_table[47:24]);
            ADDR_TABLE2:        read_value = table_word(commit_table[71:48]);
            ADDR_TABLE3:        read_value = table_word(commit_table[95:72]);
            default:            read_value = 32'd0;
        endcase
    end

    function [31:0] table_word;
        input [23:0] owners;
        integer nibble;
        begin
            for (nibble = 0; nibble < 8; nibble = nibble + 1)
                table_word[4*nibble +: 4] = {1'b0, owners[3*nibble +: 3]};
        end
    endfunction

    function [23:0] table_owners;
        input [31:0] value;
        integer nibble;
        begin
            for (nibble = 0; nibble < 8; nibble = nibble + 1)
                table_owners[3*nibble +: 3] = value[4*nibble +: 3];
        end
    endfunction

    assign pready = 1'b1;

    wire write_now = access && pwrite && write_ok_q;

    // Answer transfers even while the registers are in reset. The answer
    // registers have no reset, so a transfer in the reset's release cycles
    // is refused with pslverr instead of reading a cleared register.

    always @(posedge pclk or negedge rst_n) begin
        if (!rst_n)
            registers_ready <= 1'b0;
        else
            registers_ready <= 1'b1;
    end

    // Load the answer in the setup phase, and zero it outside transfers
    wire        answer_load = !psel || setup;
    wire [31:0] answer_data = psel && !pwrite && registers_ready ? read_value : 32'd0;
    wire        answer_error = psel && (!registers_ready || (pwrite && !write_ok));
    wire        error_clk;

    genvar part;
    generate
        for (part = 0; part < 4; part = part + 1) begin : g_answer
            wire answer_clk;

            dmc_clock_gate u_answer_gate (
                .clk     (pclk),
                .enable  (answer_load),
                .scan_en (scan_en),
                .gclk    (answer_clk)
            );

            always @(posedge answer_clk)
                prdata[8*part +: 8] <= answer_data[8*part +: 8];
        end
    endgenerate

    dmc_clock_gate u_error_gate (
        .clk     (pclk),
        .enable  (answer_load),
        .scan_en (scan_en),
        .gclk    (error_clk)
    );

    always @(posedge error_clk)
        pslverr <= answer_error;

    wire commit_now = write_now && word == ADDR_COMMIT && pwdata[0];
    wire clear_now = write_now && word == ADDR_FAULT_CLEAR && pwdata[0];

    always @(posedge pclk or negedge rst_n) begin
        if (!rst_n)
            write_ok_q <= 1'b0;
        else if (setup)
            write_ok_q <= write_ok && registers_ready;
    end

    // Open the gates of registers with a reset value while the reset is low.
    // A two-state simulation can start in reset with no falling edge on rst_n,
    // and these registers then take their reset value only at a clock edge.
    wire in_reset = !rst_n;

    // Write the frame settings
    wire config_load = write_now && word == ADDR_CONFIG || in_reset;
    wire enable_load = write_now && word == ADDR_CLIENT_ENABLE || in_reset;
    wire length_clk;
    wire open_clk;
    wire close_clk;
    wire enable_clk;

    dmc_clock_gate u_length_gate (
        .clk     (pclk),
        .enable  (config_load),
        .scan_en (scan_en),
        .gclk    (length_clk)
    );

    dmc_clock_gate u_open_gate (
        .clk     (pclk),
        .enable  (config_load),
        .scan_en (scan_en),
        .gclk    (open_clk)
    );

    dmc_clock_gate u_close_gate (
        .clk     (pclk),
        .enable  (config_load),
        .scan_en (scan_en),
        .gclk    (close_clk)
    );

    dmc_clock_gate u_enable_gate (
        .clk     (pclk),
        .enable  (enable_load),
        .scan_en (scan_en),
        .gclk    (enable_clk)
    );

    always @(posedge length_clk or negedge rst_n) begin
        if (!rst_n)
            commit_frame_length <= 6'd10;
        else
            commit_frame_length <= pwdata[5:0];
    end

    always @(posedge open_clk or negedge rst_n) begin
        if (!rst_n)
            commit_rd_open <= 6'd16;
        else
            commit_rd_open <= pwdata[13:8];
    end

    always @(posedge close_clk or negedge rst_n) begin
        if (!rst_n)
            commit_rd_close <= 6'd33;
        else
            commit_rd_close <= pwdata[21:16];
    end

    always @(posedge enable_clk or negedge rst_n) begin
        if (!rst_n)
            client_enable <= 4'hF;
        else
            client_enable <= pwdata[3:0];
    end

    // Write the master table, one word of eight slots at a time
    wire [23:0] table_value = table_owners(pwdata);
    genvar quarter;

    generate
        for (quarter = 0; quarter < 4; quarter = quarter + 1) begin : g_table
            localparam [9:0] WORD_ADDR = ADDR_TABLE0 + quarter;
            wire word_load = write_now && word == WORD_ADDR || in_reset;

            for (part = 0; part < 3; part = part + 1) begin : g_slice
                localparam integer LOW = 24 * quarter + 8 * part;
                wire table_clk;

                dmc_clock_gate u_table_gate (
                    .clk     (pclk),
                    .enable  (word_load),
                    .scan_en (scan_en),
                    .gclk    (table_clk)
                );

                always @(posedge table_clk or negedge rst_n) begin
                    if (!rst_n)
                        commit_table[LOW +: 8] <= RESET_TABLE[LOW +: 8];
                    else
                        commit_table[LOW +: 8] <= table_value[8*part +: 8];
                end
            end
        end
    endgenerate

    // Raise the commit request until acknowledged, and stay busy until the acknowledge falls
    always @(posedge pclk or negedge rst_n) begin
        if (!rst_n) begin
            commit_req <= 1'b0;
            commit_busy <= 1'b0;
            commit_deferred_q <= 1'b0;
            commit_refused <= 1'b0;
            commit_done <= 1'b0;
        end else begin
            commit_deferred_q <= commit_busy & commit_deferred_synced;
            if (commit_now && table_ok) begin
                commit_req <= 1'b1;
                commit_busy <= 1'b1;
                commit_refused <= 1'b0;
                commit_done <= 1'b0;
            end else if (commit_now) begin
                commit_refused <= 1'b1;
                commit_done <= 1'b0;
            end else if (commit_req && commit_ack_synced) begin
                commit_req <= 1'b0;
                commit_done <= 1'b1;
            end else if (!commit_req && !commit_ack_synced) begin
                commit_busy <= 1'b0;
            end
        end
    end

    // Request a fault clear from both sides
    reg clear_pending;

    always @(posedge pclk or negedge rst_n) begin
        if (!rst_n) begin
            clear_pending <= 1'b0;
            clear_req <= 1'b0;
        end else begin
            if (clear_now)
                clear_pending <= 1'b1;
            else if (!clear_req && !clear_ack_core_synced && !clear_ack_mem_synced)
                clear_pending <= 1'b0;

            if (clear_req && clear_ack_core_synced && clear_ack_mem_synced)
                clear_req <= 1'b0;
            else if (clear_pending && !clear_ack_core_synced && !clear_ack_mem_synced)
                clear_req <= 1'b1;
        end
    end

    // Take the last skipped write address at each change of its toggle
    wire       skip_load = status_synced[6] != skip_seen || in_reset;
    wire [2:0] skip_clk;

    always @(posedge pclk or negedge rst_n) begin
        if (!rst_n)
            skip_seen <= 1'b0;
        else
            skip_seen <= status_synced[6];
    end

    generate
        for (part = 0; part < 3; part = part + 1) begin : g_skip
            dmc_clock_gate u_skip_gate (
                .clk     (pclk),
                .enable  (skip_load),
                .scan_en (scan_en),
                .gclk    (skip_clk[part])
            );
        end
    endgenerate

    always @(posedge skip_clk[0] or negedge rst_n) begin
        if (!rst_n)
            skip_addr_q[7:0] <= 8'd0;
        else
            skip_addr_q[7:0] <= skip_addr[7:0];
    end

    always @(posedge skip_clk[1] or negedge rst_n) begin
        if (!rst_n)
            skip_addr_q[15:8] <= 8'd0;
        else
            skip_addr_q[15:8] <= skip_addr[15:8];
    end

    always @(posedge skip_clk[2] or negedge rst_n) begin
        if (!rst_n) begin
            skip_addr_q[21:16] <= 6'd0;
            skip_valid <= 1'b0;
        end else begin
            skip_addr_q[21:16] <= skip_addr[21:16];
            skip_valid <= 1'b1;
        end
    end

endmodule
