// Read lane alignment and the read crossing's exit register

module dmc_rd_align (
    input  wire           clk,
    input  wire           rst_n,
    input  wire           link_up,
    input  wire           scan_en,

    input  wire [26:0]    lane_gray,
    input  wire [575:0]   lane_entries,
    input  wire           rdone_toggle,
    input  wire [5:0]     rdone_seq,

    output reg            rd_valid,
    output reg  [143:0]   rd_data,
    output reg  [1:0]     rd_index,
    output reg  [5:0]     rd_seq,
    output reg            rd_fault,
    input  wire           rd_stall,

    input  wire           fault_clear,
    output reg            fault_framing
);

    localparam STATE_IDLE    = 2'd0;
    localparam STATE_WAIT    = 2'd1;
    localparam STATE_DELIVER = 2'd2;

    // A read-done left waiting this long may have lost its entries to the
    // read after next, so its read is marked as a fault.
    localparam PENDING_LIMIT = 5'd20;

    // Synchronize the lane write pointers
    wire [26:0] lane_gray_synced;
    wire [26:0] lane_written;

    genvar lane;
    generate
        for (lane = 0; lane < 9; lane = lane + 1) begin : g_lane
            wire [2:0] gray = lane_gray_synced[3*lane +: 3];

            dmc_sync #(
                .WIDTH (3)
            ) u_sync_gray (
                .clk   (clk),
                .rst_n (rst_n),
                .d     (lane_gray[3*lane +: 3]),
                .q     (lane_gray_synced[3*lane +: 3])
            );

            assign lane_written[3*lane +: 3] = {gray[2], gray[2] ^ gray[1], gray[2] ^ gray[1] ^ gray[0]};
        end
    endgenerate

    // Synchronize the read-done toggle
    wire rdone_synced;

    dmc_sync u_sync_rdone (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (rdone_toggle),
        .q     (rdone_synced)
    );

    // Hold the alignment state
    reg  [1:0]   state;
    reg          rdone_last;
    reg  [1:0]   pending_reads;
    reg  [1:0]   wait_count;
    reg  [1:0]   entry_index;
    reg  [26:0]  lane_read;
    reg  [4:0]   pending_age;
    reg          late;
    reg          lanes_checked;
    reg  [431:0] held;

    wire rdone_change = rdone_synced != rdone_last;
    wire rdone_pending = pending_reads != 2'd0;
    wire check_now = state == STATE_WAIT && wait_count == 2'd0;
    wire accepted = rd_valid & ~rd_stall;
    wire load_next = state == STATE_DELIVER && !rd_valid;

    // Check that each lane wrote exactly four entries since the last read.
    // The synchronized Gray pointer is compared with the Gray code of the
    // read pointer plus four, so that the check waits on no conversion.
    reg  [8:0]  lane_exact;
    reg  [2:0]  exact_written;
    integer     check_lane;

    always @* begin
        for (check_lane = 0; check_lane < 9; check_lane = check_lane + 1) begin
            exact_written = lane_read[3*check_lane +: 3] + 3'd4;
            lane_exact[check_lane] = lane_gray_synced[3*check_lane +: 3] == (exact_written ^ (exact_written >> 1));
        end
    end

    wire read_good = &lane_exact && !late;

    // Gather all four entries of every lane at the check. Take an entry only
    // once the lane's synchronized pointer shows it, so that it has settled;
    // a short lane gives zeros, and its read is marked as a fault anyway.
    reg  [575:0] gathered;
    reg  [1:0]   position;
    reg  [2:0]   available;
    integer      gather_lane;
    integer      gather_entry;

    always @* begin
        for (gather_lane = 0; gather_lane < 9; gather_lane = gather_lane + 1) begin
            available = lane_written[3*gather_lane +: 3] - lane_read[3*gather_lane +: 3];
            for (gather_entry = 0; gather_entry < 4; gather_entry = gather_entry + 1) begin
                position = lane_read[3*gather_lane +: 2] + gather_entry[1:0];
                if (available > gather_entry[2:0]) begin
                    gathered[144*gather_entry + 8*gather_lane +: 8] = lane_entries[64*gather_lane + 16*position +: 8];
                    gathered[144*gather_entry + 72 + 8*gather_lane +: 8] = lane_entries[64*gather_lane + 16*position + 8 +: 8];
                end else begin
                    gathered[144*gather_entry + 8*gather_lane +: 8] = 8'd0;
                    gathered[144*gather_entry + 72 + 8*gather_lane +: 8] = 8'd0;
                end
            end
        end
    end

    // Advance every read pointer by four, or re-base it after a fault. This
    // happens in the cycle after the check, from the registered verdict, so
    // that the check of all nine lanes does not also steer every pointer.
    // The next read's strobes come a slot later.
    reg  [26:0] lane_read_next;
    integer     advance_lane;

    always @* begin
        for (advance_lane = 0; advance_lane < 9; advance_lane = advance_lane + 1) begin
            if (rd_fault)
                lane_read_next[3*advance_lane +: 3] = lane_written[3*advance_lane +: 3];
            else
                lane_read_next[3*advance_lane +: 3] = lane_read[3*advance_lane +: 3] + 3'd4;
        end
    end

    // Load the exit register and the held entries whatever the link does,
    // since rd_valid qualifies them. The lanes are read once, at the check,
    // so a stalled exit never waits on lane entries that the next read can
    // overwrite.
    wire         exit_load = check_now | load_next;
    wire [431:0] held_shifted = {144'd0, held[431:144]};
    wire [145:0] exit_next = check_now ? {2'd0, gathered[143:0]} : {entry_index, held[143:0]};

    genvar slice;
    generate
        for (slice = 0; slice < 54; slice = slice + 1) begin : g_held
            wire held_clk;

            dmc_clock_gate u_gate (
                .clk     (clk),
                .enable  (exit_load),
                .scan_en (scan_en),
                .gclk    (held_clk)
            );

            always @(posedge held_clk) begin
                held[8*slice +: 8] <= check_now ? gathered[144 + 8*slice +: 8] : held_shifted[8*slice +: 8];
            end
        end

        // Keep every gate of a register with a reset open while rst_n is
        // low. A reset that is already low at power-up has no falling edge,
        // so the simulator clears such a register only on a clock edge.
        for (slice = 0; slice < 18; slice = slice + 1) begin : g_exit
            wire exit_clk;

            dmc_clock_gate u_gate (
                .clk     (clk),
                .enable  (exit_load | ~rst_n),
                .scan_en (scan_en),
                .gclk    (exit_clk)
            );

            always @(posedge exit_clk or negedge rst_n) begin
                if (!rst_n)
                    rd_data[8*slice +: 8] <= 8'd0;
                else
                    rd_data[8*slice +: 8] <= exit_next[8*slice +: 8];
            end
        end
    endgenerate

    wire index_clk;

    dmc_clock_gate u_index_gate (
        .clk     (clk),
        .enable  (exit_load | ~rst_n),
        .scan_en (scan_en),
        .gclk    (index_clk)
    );

    always @(posedge index_clk or negedge rst_n) begin
        if (!rst_n)
            rd_index <= 2'd0;
        else
            rd_index <= exit_next[145:144];
    end

    // Advance or re-base the read pointers, and follow the lanes while the
    // link is down
    wire        lane_load = !link_up || (state[1] && lanes_checked);
    wire [26:0] lane_read_load = link_up ? lane_read_next : lane_written;

    generate
        for (slice = 0; slice < 4; slice = slice + 1) begin : g_lane_read
            localparam WIDTH = slice == 3 ? 3 : 8;
            wire pointer_clk;

            dmc_clock_gate u_gate (
                .clk     (clk),
                .enable  (lane_load | ~rst_n),
                .scan_en (scan_en),
                .gclk    (pointer_clk)
            );

            always @(posedge pointer_clk or negedge rst_n) begin
                if (!rst_n)
                    lane_read[8*slice +: WIDTH] <= {WIDTH{1'b0}};
                else
                    lane_read[8*slice +: WIDTH] <= lane_read_load[8*slice +: WIDTH];
            end
        end
    endgenerate

    // Take the read's sequence number at the check
    wire seq_clk;

    dmc_clock_gate u_seq_gate (
        .clk     (clk),
        .enable  ((link_up & check_now) | ~rst_n),
        .scan_en (scan_en),
        .gclk    (seq_clk)
    );

    always @(posedge seq_clk or negedge rst_n) begin
        if (!rst_n)
            rd_seq <= 6'd0;
        else
            rd_seq <= rdone_seq;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= STATE_IDLE;
            rdone_last <= 1'b0;
            pending_reads <= 2'd0;
            wait_count <= 2'd0;
            entry_index <= 2'd0;
            pending_age <= 5'd0;
            late <= 1'b0;
            lanes_checked <= 1'b0;
            rd_valid <= 1'b0;
            rd_fault <= 1'b0;
            fault_framing <= 1'b0;
        end else begin
            if (accepted)
                rd_valid <= 1'b0;
            lanes_checked <= check_now;

            // Count read-dones, and age one that waits for the previous
            // read's delivery
            rdone_last <= rdone_synced;
            if (rdone_change && pending_reads != 2'd3)
                pending_reads <= pending_reads + 2'd1;
            if (!rdone_pending)
                pending_age <= 5'd0;
            else if (pending_age != PENDING_LIMIT)
                pending_age <= pending_age + 5'd1;

            // Stay idle while the link is down
            if (!link_up) begin
                state <= STATE_IDLE;
                pending_reads <= 2'd0;
                rd_valid <= 1'b0;
            end else begin
                case (state)
                    STATE_IDLE: begin
                        // Take the next read. With two or more waiting, the
                        // first has lost its entries and its sequence number,
                        // so one faulty read stands for all of them.
                        if (rdone_pending) begin
                            read_taken_in_time: assert (pending_reads == 2'd1 && pending_age != PENDING_LIMIT);
                            late <= pending_reads != 2'd1 || pending_age == PENDING_LIMIT;
                            pending_reads <= pending_reads != 2'd1 ? 2'd0 : {1'b0, rdone_change};
                            pending_age <= 5'd0;
                            wait_count <= 2'd1;
                            entry_index <= 2'd0;
                            state <= STATE_WAIT;
                        end
                    end

                    // Wait two more cycles for the last lane pointer, then
                    // check the lanes, take all entries and free the lanes
                    STATE_WAIT: begin
                        wait_count <= wait_count - 2'd1;
                        if (check_now) begin
                            rd_fault <= !read_good;
                            rd_valid <= 1'b1;
                            state <= STATE_DELIVER;
                        end
                    end

                    default: begin
                        if (load_next)
                            rd_valid <= 1'b1;
                        if (accepted) begin
                            entry_index <= entry_index + 2'd1;
                            if (entry_index == 2'd3)
                                state <= STATE_IDLE;
                        end
                    end
                endcase
            end

            // Record a framing fault
            if (link_up && check_now && !read_good)
                fault_framing <= 1'b1;
            else if (fault_clear)
                fault_framing <= 1'b0;
        end
    end

endmodule
