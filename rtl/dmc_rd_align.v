// Read lane alignment and the read crossing's exit register

module dmc_rd_align (
    input  wire           clk,
    input  wire           rst_n,
    input  wire           link_up,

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
    reg  [1:0]  state;
    reg         rdone_seen;
    reg  [1:0]  wait_count;
    reg  [1:0]  entry_index;
    reg  [26:0] lane_read;
    reg         overrun_seen;

    // Count what each lane wrote since the last read
    reg  [8:0]  lane_exact;
    reg  [8:0]  lane_ahead;
    reg  [2:0]  lane_level;
    integer     check_lane;

    // Entry e of a clean read is at risk once a lane shows more than max(e, 1)
    // entries of the next read, because one more write can be on its way
    // through the synchronizer. A lane that shows three has possibly
    // overwritten all four. A read with a framing fault is flagged already.
    reg  [8:0]  lane_full;
    wire [2:0]  overrun_level = entry_index == 2'd0 ? 3'd5 : 3'd4 + {1'b0, entry_index};

    always @* begin
        for (check_lane = 0; check_lane < 9; check_lane = check_lane + 1) begin
            lane_level = lane_written[3*check_lane +: 3] - lane_read[3*check_lane +: 3];
            lane_exact[check_lane] = lane_level == 3'd4;
            lane_ahead[check_lane] = lane_level >= overrun_level;
            lane_full[check_lane] = lane_level == 3'd7;
        end
    end

    wire lane_overrun = |lane_ahead;
    wire lane_wrap_risk = |lane_full;

    // Gather one entry from every lane. Take an entry only once the lane's
    // synchronized pointer shows it, so that it has settled; a short lane
    // gives zeros, and its read is marked as a fault anyway.
    reg  [143:0] gathered;
    reg  [1:0]   position;
    reg  [2:0]   available;
    reg          shown;
    integer      gather_lane;

    always @* begin
        for (gather_lane = 0; gather_lane < 9; gather_lane = gather_lane + 1) begin
            position = lane_read[3*gather_lane +: 2] + entry_index;
            available = lane_written[3*gather_lane +: 3] - lane_read[3*gather_lane +: 3];
            shown = available > {1'b0, entry_index};
            gathered[8*gather_lane +: 8] = shown ? lane_entries[64*gather_lane + 16*position +: 8] : 8'd0;
            gathered[72 + 8*gather_lane +: 8] = shown ? lane_entries[64*gather_lane + 16*position + 8 +: 8] : 8'd0;
        end
    end

    // Advance every read pointer by four, or re-base it after a fault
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

    wire accepted = rd_valid & ~rd_stall;
    wire check_now = state == STATE_WAIT && wait_count == 2'd0;
    wire load_entry = check_now || (state == STATE_DELIVER && !rd_valid);

    // Load the exit register whatever the link does, since rd_valid qualifies it
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rd_data <= 144'd0;
            rd_index <= 2'd0;
        end else if (load_entry) begin
            rd_data <= gathered;
            rd_index <= entry_index;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= STATE_IDLE;
            rdone_seen <= 1'b0;
            wait_count <= 2'd0;
            entry_index <= 2'd0;
            lane_read <= 27'd0;
            overrun_seen <= 1'b0;
            rd_valid <= 1'b0;
            rd_seq <= 6'd0;
            rd_fault <= 1'b0;
            fault_framing <= 1'b0;
        end else begin
            if (accepted)
                rd_valid <= 1'b0;

            // Follow the lanes while the link is down
            if (!link_up) begin
                state <= STATE_IDLE;
                rdone_seen <= rdone_synced;
                lane_read <= lane_written;
                rd_valid <= 1'b0;
            end else begin
                case (state)
                    STATE_IDLE: begin
                        if (rdone_synced != rdone_seen) begin
                            rdone_seen <= rdone_synced;
                            wait_count <= 2'd1;
                            entry_index <= 2'd0;
                            state <= STATE_WAIT;
                        end
                    end

                    // Wait two more cycles for the last lane pointer, then
                    // check the lanes and load the first entry together
                    STATE_WAIT: begin
                        wait_count <= wait_count - 2'd1;
                        if (check_now) begin
                            overrun_seen <= 1'b0;
                            rd_seq <= rdone_seq;
                            rd_fault <= ~&lane_exact;
                            rd_valid <= 1'b1;
                            state <= STATE_DELIVER;
                        end
                    end

                    default: begin
                        if (lane_wrap_risk)
                            overrun_seen <= 1'b1;
                        if (!rd_valid) begin
                            exit_before_lane_overwrite: assert (rd_fault || (!lane_overrun && !overrun_seen));
                            rd_valid <= 1'b1;
                            if (lane_overrun || overrun_seen)
                                rd_fault <= 1'b1;
                        end
                        if (accepted) begin
                            entry_index <= entry_index + 2'd1;
                            if (entry_index == 2'd3) begin
                                lane_read <= lane_read_next;
                                state <= STATE_IDLE;
                            end
                        end
                    end
                endcase
            end

            // Record a framing fault
            if (link_up && check_now && !(&lane_exact))
                fault_framing <= 1'b1;
            else if (link_up && load_entry && !rd_fault && (lane_overrun || overrun_seen))
                fault_framing <= 1'b1;
            else if (fault_clear)
                fault_framing <= 1'b0;
        end
    end

endmodule
