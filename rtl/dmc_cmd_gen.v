// Command generator and slot frame

module dmc_cmd_gen (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_mode,
    input  wire         scan_en,

    // Link and the deferred core reset
    input  wire         link_up,
    input  wire         core_down,
    output wire         mem_xrst_n,
    output reg          init_done,

    // Announcements
    output reg          ann_toggle,
    output reg  [4:0]   ann_index,
    output reg  [2:0]   ann_owner,
    output reg  [5:0]   ann_seq,

    // Read framing
    output reg          rdone_toggle,
    output reg  [5:0]   rdone_seq,

    // Command FIFO read side
    input  wire [2:0]   cmd_count,
    input  wire [29:0]  cmd_head,
    output wire         cmd_pop,

    // Write-data FIFO read side
    input  wire [3:0]   wdata_count,
    input  wire [151:0] wdata_head,
    input  wire [23:0]  wdata_tags,
    output wire         wdata_pop,

    // Commit handshake
    input  wire         commit_req,
    input  wire [95:0]  commit_table,
    input  wire [5:0]   commit_frame_length,
    input  wire [5:0]   commit_rd_open,
    input  wire [5:0]   commit_rd_close,
    input  wire [3:0]   commit_owned,
    output reg          commit_ack,
    output reg          commit_deferred,
    input  wire [3:0]   client_busy,

    // Fault status
    input  wire         clear_req,
    output wire         clear_ack,
    output reg          fault_skip,
    output reg          skip_toggle,
    output reg  [21:0]  skip_addr,

    // Devices
    output wire         dram_ck,
    output wire         dram_ck_n,
    output reg          dram_cke,
    output reg          dram_cs_n,
    output reg          dram_ras_n,
    output reg          dram_cas_n,
    output reg          dram_we_n,
    output reg  [1:0]   dram_ba,
    output reg  [12:0]  dram_a,
    output wire         dram_rd_en,

    // Write lanes
    output wire         cmd_edge,
    output reg  [71:0]  beat_data,
    output reg          beat_dm,
    output reg          dqs_next,
    output reg          enable_next
);

    localparam INIT_WAIT_CYCLES = 20000;

    localparam [3:0] CMD_NOP   = 4'b0111;
    localparam [3:0] CMD_ACT   = 4'b0011;
    localparam [3:0] CMD_READ  = 4'b0101;
    localparam [3:0] CMD_WRITE = 4'b0100;
    localparam [3:0] CMD_PRE   = 4'b0010;
    localparam [3:0] CMD_REF   = 4'b0001;
    localparam [3:0] CMD_MRS   = 4'b0000;

    localparam [1:0] EXEC_NONE    = 2'd0;
    localparam [1:0] EXEC_READ    = 2'd1;
    localparam [1:0] EXEC_WRITE   = 2'd2;
    localparam [1:0] EXEC_REFRESH = 2'd3;

    localparam [1:0] OP_READ  = 2'd1;
    localparam [1:0] OP_WRITE = 2'd2;

    localparam [2:0] COMMIT_IDLE     = 3'd0;
    localparam [2:0] COMMIT_CHECK    = 3'd1;
    localparam [2:0] COMMIT_PENDING  = 3'd2;
    localparam [2:0] COMMIT_APPLYING = 3'd3;
    localparam [2:0] COMMIT_ACK      = 3'd4;

    // Reset table: slots 0 1 2 3 R 0 1 2 3 S, then idle, three bits per slot
    localparam [95:0] RESET_TABLE = 96'hDB6DB6DB_6DB6DB6D_AB444688;

    function older;
        input [5:0] value;
        input [5:0] reference;
        reg   [5:0] distance;
        begin
            distance = reference - value;
            older = distance != 6'd0 && distance[5] == 1'b0;
        end
    endfunction

    function window_rise;
        input       enable;
        input [5:0] open_step;
        input [5:0] close_step;
        input [4:0] cycle;
        begin
            window_rise = enable && {1'b0, cycle, 1'b0} >= {1'b0, open_step} &&
                          {1'b0, cycle, 1'b0} + 7'd1 < {1'b0, close_step};
        end
    endfunction

    function window_fall;
        input       enable;
        input [5:0] open_step;
        input [5:0] close_step;
        input [4:0] cycle;
        begin
            window_fall = enable && {1'b0, cycle, 1'b0} + 7'd1 >= {1'b0, open_step} &&
                          {1'b0, cycle, 1'b0} + 7'd2 < {1'b0, close_step};
        end
    endfunction

    function window_done;
        input       enable;
        input [5:0] close_step;
        input [4:0] cycle;
        reg   [5:0] last;
        begin
            last = {1'b0, close_step[5:1]} + {5'd0, close_step[0]};
            window_done = enable && {1'b0, cycle} == last;
        end
    endfunction

    // Count the slot cycle and toggle ck
    reg  [3:0] cycle;
    reg        ck_q;
    reg        ck_n_q;
    wire       slot_end = cycle == 4'd15;
    wire       decide = cycle == 4'd14;

    assign cmd_edge = ~cycle[0];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cycle <= 4'd0;
            ck_q <= 1'b0;
            ck_n_q <= 1'b1;
        end else begin
            cycle <= cycle + 4'd1;
            ck_q <= cycle[0];
            ck_n_q <= ~cycle[0];
        end
    end

    assign dram_ck = ck_q;
    assign dram_ck_n = ck_n_q;

    // Wait 200 us after reset
    reg [14:0] init_count;
    reg        init_waited;
    reg [2:0]  init_step;
    wire       init_count_clk_low;
    wire       init_count_clk_high;
    wire [14:0] init_count_next = init_count + 15'd1;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            init_waited <= 1'b0;
        else if (!init_waited && init_count == INIT_WAIT_CYCLES - 1)
            init_waited <= 1'b1;
    end

    dmc_clock_gate u_init_low_gate (
        .clk     (clk),
        .enable  (!init_waited),
        .scan_en (scan_en),
        .gclk    (init_count_clk_low)
    );

    dmc_clock_gate u_init_high_gate (
        .clk     (clk),
        .enable  (!init_waited),
        .scan_en (scan_en),
        .gclk    (init_count_clk_high)
    );

    always @(posedge init_count_clk_low or negedge rst_n) begin
        if (!rst_n)
            init_count[7:0] <= 8'd0;
        else
            init_count[7:0] <= init_count_next[7:0];
    end

    always @(posedge init_count_clk_high or negedge rst_n) begin
        if (!rst_n)
            init_count[14:8] <= 7'd0;
        else
            init_count[14:8] <= init_count_next[14:8];
    end

    // Hold the deferred core reset of the memory halves
    reg       flush_pending;
    reg       flushing;
    reg [1:0] flush_count;
    reg       mem_xrst_q;
    wire      link_ok = link_up & ~flush_pending & ~core_down;

    assign mem_xrst_n = mem_xrst_q | test_mode;

    // Hold the active table and read window
    reg [95:0] active_table;
    reg [5:0]  active_length;
    reg [5:0]  active_open;
    reg [5:0]  active_close;
    reg [5:0]  window_open_new;
    reg [5:0]  window_close_new;

    // Copy a commit
    reg [2:0]  commit_state;
    reg [1:0]  commit_wait;
    reg [95:0] pending_table;
    reg [5:0]  pending_length;
    reg [5:0]  pending_open;
    reg [5:0]  pending_close;
    reg [3:0]  pending_owned;
    wire       commit_req_synced;
    wire       commit_blocked = |(~pending_owned & client_busy);


    dmc_sync u_sync_commit (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (commit_req),
        .q     (commit_req_synced)
    );

    // Pipeline the announcements (ann_* holds slot s + 2, pipe_* slot s + 1)
    reg        ann_valid;
    reg        ann_expect;
    reg        ann_first;
    reg        pipe_valid;
    reg        pipe_expect;
    reg        pipe_first;
    reg [2:0]  pipe_owner;
    reg [5:0]  pipe_seq;
    reg [5:0]  seq_count;
    reg        link_whole_slot;

    wire       frame_wrap = !ann_valid || {1'b0, ann_index} == active_length - 6'd1;
    wire       commit_apply = frame_wrap && commit_state == COMMIT_PENDING && commit_req_synced && !commit_blocked;
    wire [4:0] index_next = frame_wrap ? 5'd0 : ann_index + 5'd1;
    wire [95:0] table_next = commit_apply ? pending_table : active_table;
    wire [2:0] owner_next = table_next[3*index_next +: 3];
    wire       owner_needs_descriptor = owner_next[2] == 1'b0 || owner_next == 3'd5;

    // Announce a client or scrub slot as idle (owner 7) unless the link has
    // been up for the whole slot before. The planner can then act on every
    // announcement it sees while its own side is up, and no descriptor is
    // written for a slot that this side will not run.
    wire       link_steady = link_whole_slot && link_ok;
    wire [2:0] owner_announced = owner_needs_descriptor && !link_steady ? 3'd7 : owner_next;

    // Register the command FIFO head and its seq compare one cycle before
    // use. The copy is loaded only while the FIFO shows an entry, and it is
    // current unless that cycle popped, so a descriptor counts at the
    // decision if the FIFO shows it in cycle 13.
    reg  [29:0] head_q;
    reg         head_current;
    reg         head_matches;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            head_current <= 1'b0;
        else
            head_current <= cmd_count != 3'd0 && !cmd_pop;
    end

    // Keep every gate of a register with a reset open while rst_n is low. A
    // reset that is already low at power-up has no falling edge, so the
    // simulator clears such a register only on a clock edge.
    wire head_load = cmd_count != 3'd0;
    wire head_top_clk;

    genvar slice;
    generate
        for (slice = 0; slice < 3; slice = slice + 1) begin : g_head
            wire head_clk;

            dmc_clock_gate u_gate (
                .clk     (clk),
                .enable  (head_load | ~rst_n),
                .scan_en (scan_en),
                .gclk    (head_clk)
            );

            always @(posedge head_clk or negedge rst_n) begin
                if (!rst_n)
                    head_q[8*slice +: 8] <= 8'd0;
                else
                    head_q[8*slice +: 8] <= cmd_head[8*slice +: 8];
            end
        end
    endgenerate

    dmc_clock_gate u_head_top_gate (
        .clk     (clk),
        .enable  (head_load | ~rst_n),
        .scan_en (scan_en),
        .gclk    (head_top_clk)
    );

    always @(posedge head_top_clk or negedge rst_n) begin
        if (!rst_n) begin
            head_q[29:24] <= 6'd0;
            head_matches <= 1'b0;
        end else begin
            head_q[29:24] <= cmd_head[29:24];
            head_matches <= cmd_head[29:24] == pipe_seq;
        end
    end

    // Decide slot s + 1 in cycle 14
    wire [5:0]  head_seq = head_q[29:24];
    wire [1:0]  head_op = head_q[23:22];
    wire [21:0] head_addr = head_q[21:0];
    wire        head_held = head_current && cmd_count != 3'd0;
    wire        pipe_client = pipe_owner[2] == 1'b0 || pipe_owner == 3'd5;
    wire        slot_expected = pipe_valid && pipe_client && pipe_expect && link_ok;
    wire        descriptor_ready = head_held && head_matches;
    wire        data_ready = wdata_count >= 4'd4 &&
                             wdata_tags[5:0] == pipe_seq && wdata_tags[11:6] == pipe_seq &&
                             wdata_tags[17:12] == pipe_seq && wdata_tags[23:18] == pipe_seq;
    wire        take_descriptor = init_done && decide && slot_expected && descriptor_ready;

    reg  [1:0]  exec_op;
    reg  [5:0]  exec_seq;
    reg  [8:0]  exec_addr;

    reg  [1:0]  decision_op;
    reg         decision_skip;
    reg         decision_skip_write;

    always @* begin
        decision_op = EXEC_NONE;
        decision_skip = 1'b0;
        decision_skip_write = 1'b0;
        if (pipe_valid && pipe_owner == 3'd4) begin
            decision_op = EXEC_REFRESH;
        end else if (slot_expected && !descriptor_ready) begin
            decision_skip = 1'b1;
        end else if (slot_expected && head_op == OP_READ) begin
            decision_op = EXEC_READ;
        end else if (slot_expected && head_op == OP_WRITE && data_ready) begin
            decision_op = EXEC_WRITE;
        end else if (slot_expected && head_op == OP_WRITE) begin
            decision_skip = 1'b1;
            decision_skip_write = 1'b1;
        end
    end

    // Drop stale descriptors and entries as they reach the head
    wire writing = exec_op == EXEC_WRITE;
    wire write_window = writing && cycle <= 4'd9;
    wire write_pop = writing && cycle[0] && cycle >= 4'd3 && cycle <= 4'd9;
    wire drop_allowed = link_ok && pipe_valid && !decide;
    wire cmd_drop = drop_allowed && head_held && older(head_seq, pipe_seq);
    wire wdata_drop = drop_allowed && !write_window && wdata_count != 4'd0 && older(wdata_tags[5:0], pipe_seq);

    assign cmd_pop = take_descriptor | cmd_drop;
    assign wdata_pop = write_pop | wdata_drop;

    // Run the frame, announcements and execution
    wire announce = slot_end && init_done;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            init_done <= 1'b0;
            init_step <= 3'd0;
            ann_expect <= 1'b0;
            ann_toggle <= 1'b0;
            pipe_expect <= 1'b0;
            link_whole_slot <= 1'b0;
        end else begin
            // Expectations hold only while the link stays up
            if (!link_ok) begin
                ann_expect <= 1'b0;
                pipe_expect <= 1'b0;
                link_whole_slot <= 1'b0;
            end

            // Announce slot s + 2 and shift the pipeline
            if (announce) begin
                link_whole_slot <= link_ok;
                ann_toggle <= ~ann_toggle;
                ann_expect <= owner_needs_descriptor && link_steady;
                pipe_expect <= ann_expect && link_ok;
            end

            // End init one slot after EMRS, which covers tMRD
            if (decide && !init_done && init_waited) begin
                init_step <= init_step + 3'd1;
                if (init_step == 3'd6)
                    init_done <= 1'b1;
            end
        end
    end

    // Load the announcement and the pipeline at each announcement
    wire ann_slot_clk;
    wire ann_seq_clk;
    wire count_clk;
    wire pipe_seq_clk;
    wire pipe_owner_clk;

    dmc_clock_gate u_ann_slot_gate (
        .clk     (clk),
        .enable  (announce | ~rst_n),
        .scan_en (scan_en),
        .gclk    (ann_slot_clk)
    );

    dmc_clock_gate u_ann_seq_gate (
        .clk     (clk),
        .enable  (announce | ~rst_n),
        .scan_en (scan_en),
        .gclk    (ann_seq_clk)
    );

    dmc_clock_gate u_count_gate (
        .clk     (clk),
        .enable  (announce | ~rst_n),
        .scan_en (scan_en),
        .gclk    (count_clk)
    );

    dmc_clock_gate u_pipe_seq_gate (
        .clk     (clk),
        .enable  (announce | ~rst_n),
        .scan_en (scan_en),
        .gclk    (pipe_seq_clk)
    );

    dmc_clock_gate u_pipe_owner_gate (
        .clk     (clk),
        .enable  (announce | ~rst_n),
        .scan_en (scan_en),
        .gclk    (pipe_owner_clk)
    );

    always @(posedge ann_slot_clk or negedge rst_n) begin
        if (!rst_n) begin
            ann_index <= 5'd0;
            ann_owner <= 3'd6;
        end else begin
            ann_index <= index_next;
            ann_owner <= owner_announced;
        end
    end

    always @(posedge ann_seq_clk or negedge rst_n) begin
        if (!rst_n) begin
            ann_seq <= 6'd0;
            ann_valid <= 1'b0;
            ann_first <= 1'b0;
        end else begin
            ann_seq <= seq_count;
            ann_valid <= 1'b1;
            ann_first <= commit_apply;
        end
    end

    always @(posedge count_clk or negedge rst_n) begin
        if (!rst_n) begin
            seq_count <= 6'd0;
            pipe_valid <= 1'b0;
            pipe_first <= 1'b0;
        end else begin
            seq_count <= seq_count + 6'd1;
            pipe_valid <= ann_valid;
            pipe_first <= ann_first;
        end
    end

    always @(posedge pipe_seq_clk or negedge rst_n) begin
        if (!rst_n)
            pipe_seq <= 6'd0;
        else
            pipe_seq <= ann_seq;
    end

    always @(posedge pipe_owner_clk or negedge rst_n) begin
        if (!rst_n)
            pipe_owner <= 3'd6;
        else
            pipe_owner <= ann_owner;
    end

    // Switch to the committed table at the frame start
    wire table_load = announce && commit_apply;

    generate
        for (slice = 0; slice < 12; slice = slice + 1) begin : g_active_table
            wire table_clk;

            dmc_clock_gate u_gate (
                .clk     (clk),
                .enable  (table_load | ~rst_n),
                .scan_en (scan_en),
                .gclk    (table_clk)
            );

            always @(posedge table_clk or negedge rst_n) begin
                if (!rst_n)
                    active_table[8*slice +: 8] <= RESET_TABLE[8*slice +: 8];
                else
                    active_table[8*slice +: 8] <= pending_table[8*slice +: 8];
            end
        end
    endgenerate

    wire length_clk;
    wire window_open_clk;
    wire window_close_clk;

    dmc_clock_gate u_length_gate (
        .clk     (clk),
        .enable  (table_load | ~rst_n),
        .scan_en (scan_en),
        .gclk    (length_clk)
    );

    dmc_clock_gate u_window_open_gate (
        .clk     (clk),
        .enable  (table_load | ~rst_n),
        .scan_en (scan_en),
        .gclk    (window_open_clk)
    );

    dmc_clock_gate u_window_close_gate (
        .clk     (clk),
        .enable  (table_load | ~rst_n),
        .scan_en (scan_en),
        .gclk    (window_close_clk)
    );

    always @(posedge length_clk or negedge rst_n) begin
        if (!rst_n)
            active_length <= 6'd10;
        else
            active_length <= pending_length;
    end

    always @(posedge window_open_clk or negedge rst_n) begin
        if (!rst_n)
            window_open_new <= 6'd16;
        else
            window_open_new <= pending_open;
    end

    always @(posedge window_close_clk or negedge rst_n) begin
        if (!rst_n)
            window_close_new <= 6'd33;
        else
            window_close_new <= pending_close;
    end

    // Decide slot s + 1, and take the new read window with the first slot
    // of a new table
    wire exec_clk;
    wire exec_addr_clk;
    wire exec_bank_clk;
    wire open_clk;
    wire close_clk;
    wire window_load = decide && init_done && pipe_valid && pipe_first;

    dmc_clock_gate u_exec_gate (
        .clk     (clk),
        .enable  (decide | ~rst_n),
        .scan_en (scan_en),
        .gclk    (exec_clk)
    );

    dmc_clock_gate u_exec_addr_gate (
        .clk     (clk),
        .enable  (decide | ~rst_n),
        .scan_en (scan_en),
        .gclk    (exec_addr_clk)
    );

    dmc_clock_gate u_exec_bank_gate (
        .clk     (clk),
        .enable  (decide | ~rst_n),
        .scan_en (scan_en),
        .gclk    (exec_bank_clk)
    );

    dmc_clock_gate u_open_gate (
        .clk     (clk),
        .enable  (window_load | ~rst_n),
        .scan_en (scan_en),
        .gclk    (open_clk)
    );

    dmc_clock_gate u_close_gate (
        .clk     (clk),
        .enable  (window_load | ~rst_n),
        .scan_en (scan_en),
        .gclk    (close_clk)
    );

    always @(posedge exec_clk or negedge rst_n) begin
        if (!rst_n) begin
            exec_op <= EXEC_NONE;
            exec_seq <= 6'd0;
        end else begin
            exec_op <= init_done ? decision_op : EXEC_NONE;
            exec_seq <= pipe_seq;
        end
    end

    always @(posedge exec_addr_clk or negedge rst_n) begin
        if (!rst_n)
            exec_addr[7:0] <= 8'd0;
        else
            exec_addr[7:0] <= head_addr[7:0];
    end

    always @(posedge exec_bank_clk or negedge rst_n) begin
        if (!rst_n)
            exec_addr[8] <= 1'b0;
        else
            exec_addr[8] <= head_addr[8];
    end

    always @(posedge open_clk or negedge rst_n) begin
        if (!rst_n)
            active_open <= 6'd16;
        else
            active_open <= window_open_new;
    end

    always @(posedge close_clk or negedge rst_n) begin
        if (!rst_n)
            active_close <= 6'd33;
        else
            active_close <= window_close_new;
    end

    // Run the commit handshake
    wire commit_take = commit_state == COMMIT_IDLE && commit_req_synced;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            commit_state <= COMMIT_IDLE;
            commit_wait <= 2'd0;
            commit_ack <= 1'b0;
            commit_deferred <= 1'b0;
        end else begin
            commit_deferred <= commit_state == COMMIT_PENDING && commit_blocked;
            case (commit_state)
                COMMIT_IDLE: begin
                    if (commit_req_synced) begin
                        commit_wait <= 2'd0;
                        commit_state <= COMMIT_CHECK;
                    end
                end

                // Keep the copy only if the request outlives it by four cycles
                COMMIT_CHECK: begin
                    commit_wait <= commit_wait + 2'd1;
                    if (!commit_req_synced)
                        commit_state <= COMMIT_IDLE;
                    else if (commit_wait == 2'd3)
                        commit_state <= COMMIT_PENDING;
                end

                COMMIT_PENDING: begin
                    if (!commit_req_synced) begin
                        commit_state <= COMMIT_IDLE;
                    end else if (slot_end && init_done && commit_apply) begin
                        commit_state <= COMMIT_APPLYING;
                    end
                end

                // Acknowledge once the first slot of the new table is
                // decided, so that every later slot runs with the new table
                // and read window when software sees commit_done.
                COMMIT_APPLYING: begin
                    if (decide && init_done && pipe_valid && pipe_first) begin
                        commit_ack <= 1'b1;
                        commit_state <= COMMIT_ACK;
                    end
                end

                default: begin
                    if (!commit_req_synced) begin
                        commit_ack <= 1'b0;
                        commit_state <= COMMIT_IDLE;
                    end
                end
            endcase
        end
    end

    // Copy the requested table and settings
    generate
        for (slice = 0; slice < 12; slice = slice + 1) begin : g_pending_table
            wire table_clk;

            dmc_clock_gate u_gate (
                .clk     (clk),
                .enable  (commit_take | ~rst_n),
                .scan_en (scan_en),
                .gclk    (table_clk)
            );

            always @(posedge table_clk or negedge rst_n) begin
                if (!rst_n)
                    pending_table[8*slice +: 8] <= RESET_TABLE[8*slice +: 8];
                else
                    pending_table[8*slice +: 8] <= commit_table[8*slice +: 8];
            end
        end
    endgenerate

    wire pending_length_clk;
    wire pending_open_clk;
    wire pending_close_clk;
    wire pending_owned_clk;

    dmc_clock_gate u_pending_length_gate (
        .clk     (clk),
        .enable  (commit_take | ~rst_n),
        .scan_en (scan_en),
        .gclk    (pending_length_clk)
    );

    dmc_clock_gate u_pending_open_gate (
        .clk     (clk),
        .enable  (commit_take | ~rst_n),
        .scan_en (scan_en),
        .gclk    (pending_open_clk)
    );

    dmc_clock_gate u_pending_close_gate (
        .clk     (clk),
        .enable  (commit_take | ~rst_n),
        .scan_en (scan_en),
        .gclk    (pending_close_clk)
    );

    dmc_clock_gate u_pending_owned_gate (
        .clk     (clk),
        .enable  (commit_take | ~rst_n),
        .scan_en (scan_en),
        .gclk    (pending_owned_clk)
    );

    always @(posedge pending_length_clk or negedge rst_n) begin
        if (!rst_n)
            pending_length <= 6'd10;
        else
            pending_length <= commit_frame_length;
    end

    always @(posedge pending_open_clk or negedge rst_n) begin
        if (!rst_n)
            pending_open <= 6'd16;
        else
            pending_open <= commit_rd_open;
    end

    always @(posedge pending_close_clk or negedge rst_n) begin
        if (!rst_n)
            pending_close <= 6'd33;
        else
            pending_close <= commit_rd_close;
    end

    always @(posedge pending_owned_clk or negedge rst_n) begin
        if (!rst_n)
            pending_owned <= 4'hF;
        else
            pending_owned <= commit_owned;
    end

    // Load the command registers on cmd_edge
    reg  [3:0]  command;
    reg  [1:0]  command_ba;
    reg  [12:0] command_a;
    reg         command_cke;

    always @* begin
        command = CMD_NOP;
        command_ba = 2'd0;
        command_a = 13'd0;
        command_cke = 1'b1;
        if (decide && !init_done && init_waited) begin
            case (init_step)
                3'd1: begin
                    command = CMD_PRE;
                    command_a = 13'h0400;
                end
                3'd2: command = CMD_REF;
                3'd3: command = CMD_REF;
                3'd4: begin
                    command = CMD_MRS;
                    command_a = 13'h0033;
                end
                3'd5: begin
                    command = CMD_MRS;
                    command_ba = 2'd2;
                end
                default: command = CMD_NOP;
            endcase
        end else if (decide && init_done) begin
            case (decision_op)
                EXEC_REFRESH: command = CMD_REF;
                EXEC_READ, EXEC_WRITE: begin
                    command = CMD_ACT;
                    command_ba = head_addr[8:7];
                    command_a = head_addr[21:9];
                end
                default: command = CMD_NOP;
            endcase
        end else if (cycle == 4'd0 && (exec_op == EXEC_READ || exec_op == EXEC_WRITE)) begin
            command = exec_op == EXEC_READ ? CMD_READ : CMD_WRITE;
            command_ba = exec_addr[8:7];
            command_a = {2'b00, 1'b1, exec_addr[6:0], 3'b000};
        end
    end

    wire [3:0]  command_now = {dram_cs_n, dram_ras_n, dram_cas_n, dram_we_n};
    wire [3:0]  command_next = cmd_edge ? command : command_now;
    wire [1:0]  ba_next = cmd_edge ? command_ba : dram_ba;
    wire [12:0] a_next = cmd_edge ? command_a : dram_a;
    wire        cke_next = cmd_edge ? command_cke : dram_cke;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dram_cke <= 1'b0;
            dram_cs_n <= 1'b1;
            dram_ras_n <= 1'b1;
            dram_cas_n <= 1'b1;
            dram_we_n <= 1'b1;
            dram_ba <= 2'd0;
            dram_a <= 13'd0;
        end else begin
            command_loads_on_ck_fall: assert (cmd_edge || (command_next == command_now && ba_next == dram_ba &&
                                                           a_next == dram_a && cke_next == dram_cke));
            {dram_cs_n, dram_ras_n, dram_cas_n, dram_we_n} <= command_next;
            dram_ba <= ba_next;
            dram_a <= a_next;
            dram_cke <= cke_next;
        end
    end

    // Present write beats, strobe and enables to the lanes
    wire        beat_slot = writing && cycle >= 4'd2 && cycle <= 4'd9;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            beat_data <= 72'd0;
            beat_dm <= 1'b0;
            dqs_next <= 1'b0;
            enable_next <= 1'b0;
        end else begin
            if (beat_slot) begin
                beat_data <= cycle[0] ? wdata_head[143:72] : wdata_head[71:0];
                beat_dm <= cycle[0] ? wdata_head[145] : wdata_head[144];
            end else begin
                beat_data <= 72'd0;
                beat_dm <= 1'b0;
            end
            dqs_next <= writing && !cycle[0] && cycle >= 4'd2 && cycle <= 4'd8;
            enable_next <= writing && cycle[0] && cycle <= 4'd9;
        end
    end

    // Open the read window from one register on each clock edge
    reg        read_current;
    reg  [5:0] read_current_seq;
    reg  [5:0] read_current_open;
    reg  [5:0] read_current_close;
    reg        read_previous;
    reg  [5:0] read_previous_seq;
    reg  [5:0] read_previous_close;
    reg  [5:0] read_previous_open;
    reg        rd_en_rise_q;
    reg        rd_en_fall_early_q;
    reg        rd_en_fall_q;

    wire       next_new_enable = slot_end ? exec_op == EXEC_READ : read_current;
    wire [5:0] next_new_open = slot_end ? active_open : read_current_open;
    wire [5:0] next_new_close = slot_end ? active_close : read_current_close;
    wire [5:0] next_new_seq = slot_end ? exec_seq : read_current_seq;
    wire       next_old_enable = slot_end ? read_current : read_previous;
    wire [5:0] next_old_open = slot_end ? read_current_open : read_previous_open;
    wire [5:0] next_old_close = slot_end ? read_current_close : read_previous_close;
    wire [5:0] next_old_seq = slot_end ? read_current_seq : read_previous_seq;
    wire [4:0] next_new_cycle = slot_end ? 5'd0 : {1'b0, cycle} + 5'd1;
    wire [4:0] next_old_cycle = next_new_cycle + 5'd16;

    wire new_done = window_done(next_new_enable, next_new_close, next_new_cycle);
    wire old_done = window_done(next_old_enable, next_old_close, next_old_cycle);
    wire read_done = new_done || old_done;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rd_en_rise_q <= 1'b0;
            rd_en_fall_early_q <= 1'b0;
            rdone_toggle <= 1'b0;
        end else begin
            rd_en_rise_q <= window_rise(next_new_enable, next_new_open, next_new_close, next_new_cycle) |
                            window_rise(next_old_enable, next_old_open, next_old_close, next_old_cycle);
            rd_en_fall_early_q <= window_fall(next_new_enable, next_new_open, next_new_close, next_new_cycle) |
                                  window_fall(next_old_enable, next_old_open, next_old_close, next_old_cycle);
            if (read_done)
                rdone_toggle <= ~rdone_toggle;
        end
    end

    // Shift the read windows at each slot end
    wire current_clk;
    wire current_open_clk;
    wire current_close_clk;
    wire previous_clk;
    wire previous_open_clk;
    wire previous_close_clk;
    wire rdone_seq_clk;

    dmc_clock_gate u_current_gate (
        .clk     (clk),
        .enable  (slot_end | ~rst_n),
        .scan_en (scan_en),
        .gclk    (current_clk)
    );

    dmc_clock_gate u_current_open_gate (
        .clk     (clk),
        .enable  (slot_end | ~rst_n),
        .scan_en (scan_en),
        .gclk    (current_open_clk)
    );

    dmc_clock_gate u_current_close_gate (
        .clk     (clk),
        .enable  (slot_end | ~rst_n),
        .scan_en (scan_en),
        .gclk    (current_close_clk)
    );

    dmc_clock_gate u_previous_gate (
        .clk     (clk),
        .enable  (slot_end | ~rst_n),
        .scan_en (scan_en),
        .gclk    (previous_clk)
    );

    dmc_clock_gate u_previous_open_gate (
        .clk     (clk),
        .enable  (slot_end | ~rst_n),
        .scan_en (scan_en),
        .gclk    (previous_open_clk)
    );

    dmc_clock_gate u_previous_close_gate (
        .clk     (clk),
        .enable  (slot_end | ~rst_n),
        .scan_en (scan_en),
        .gclk    (previous_close_clk)
    );

    always @(posedge current_clk or negedge rst_n) begin
        if (!rst_n) begin
            read_current <= 1'b0;
            read_current_seq <= 6'd0;
        end else begin
            read_current <= exec_op == EXEC_READ;
            read_current_seq <= exec_seq;
        end
    end

    always @(posedge current_open_clk or negedge rst_n) begin
        if (!rst_n)
            read_current_open <= 6'd16;
        else
            read_current_open <= active_open;
    end

    always @(posedge current_close_clk or negedge rst_n) begin
        if (!rst_n)
            read_current_close <= 6'd33;
        else
            read_current_close <= active_close;
    end

    always @(posedge previous_clk or negedge rst_n) begin
        if (!rst_n) begin
            read_previous <= 1'b0;
            read_previous_seq <= 6'd0;
        end else begin
            read_previous <= read_current;
            read_previous_seq <= read_current_seq;
        end
    end

    always @(posedge previous_open_clk or negedge rst_n) begin
        if (!rst_n)
            read_previous_open <= 6'd16;
        else
            read_previous_open <= read_current_open;
    end

    always @(posedge previous_close_clk or negedge rst_n) begin
        if (!rst_n)
            read_previous_close <= 6'd33;
        else
            read_previous_close <= read_current_close;
    end

    // Hand over the finished read's sequence number with its toggle
    dmc_clock_gate u_rdone_seq_gate (
        .clk     (clk),
        .enable  (read_done | ~rst_n),
        .scan_en (scan_en),
        .gclk    (rdone_seq_clk)
    );

    always @(posedge rdone_seq_clk or negedge rst_n) begin
        if (!rst_n)
            rdone_seq <= 6'd0;
        else
            rdone_seq <= old_done ? next_old_seq : next_new_seq;
    end

    always @(negedge clk or negedge rst_n) begin
        if (!rst_n)
            rd_en_fall_q <= 1'b0;
        else
            rd_en_fall_q <= rd_en_fall_early_q;
    end

    sg13g2_or2_2 u_rd_en_or (
        .A (rd_en_rise_q),
        .B (rd_en_fall_q),
        .X (dram_rd_en)
    );

    // Flush the memory halves at cycle 6 of a slot that moves no data. A
    // committed rd_close is at most 43, so the previous read's window has
    // closed by then.
    wire flush_point = cycle == 4'd5 && !read_current && !writing;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            flush_pending <= 1'b0;
            flushing <= 1'b0;
            flush_count <= 2'd0;
            mem_xrst_q <= 1'b0;
        end else begin
            if (core_down)
                flush_pending <= 1'b1;
            if (!mem_xrst_q && !flushing) begin
                mem_xrst_q <= 1'b1;
            end else if (flush_pending && !flushing && flush_point) begin
                flushing <= 1'b1;
                flush_count <= 2'd3;
                mem_xrst_q <= 1'b0;
            end else if (flushing) begin
                flush_count <= flush_count - 2'd1;
                if (flush_count == 2'd0) begin
                    flushing <= 1'b0;
                    flush_pending <= 1'b0;
                    mem_xrst_q <= 1'b1;
                end
            end
        end
    end

    // Confirm a skipped slot three cycles later, unless the link fell
    wire      clear_synced;
    reg       clear_seen;
    reg [1:0] skip_wait;
    reg       skip_write;
    reg [21:0] skip_candidate;
    wire      skip_confirm = skip_wait == 2'd1 && link_ok;
    wire      skip_take = decide && init_done && decision_skip && link_ok;
    wire      skip_report = skip_confirm && skip_write;

    dmc_sync u_sync_clear (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (clear_req),
        .q     (clear_synced)
    );

    assign clear_ack = clear_synced;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            clear_seen <= 1'b0;
            skip_wait <= 2'd0;
            fault_skip <= 1'b0;
            skip_toggle <= 1'b0;
        end else begin
            clear_seen <= clear_synced;
            if (!link_ok)
                skip_wait <= 2'd0;
            else if (skip_wait != 2'd0)
                skip_wait <= skip_wait - 2'd1;
            if (skip_take)
                skip_wait <= 2'd3;

            if (skip_confirm) begin
                slot_not_skipped: assert (skip_write);
                write_entries_at_decision: assert (!skip_write);
            end

            if (skip_confirm)
                fault_skip <= 1'b1;
            else if (clear_synced && !clear_seen)
                fault_skip <= 1'b0;

            // Hand over each skipped write address with a toggle
            if (skip_report)
                skip_toggle <= ~skip_toggle;

            if (write_pop && cycle == 4'd3)
                write_pops_own_entries: assert (wdata_head[151:146] == exec_seq);
        end
    end

    // Keep the skipped slot's address, and hand it over when confirmed
    wire candidate_top_clk;

    generate
        for (slice = 0; slice < 2; slice = slice + 1) begin : g_skip_candidate
            wire candidate_clk;

            dmc_clock_gate u_gate (
                .clk     (clk),
                .enable  (skip_take | ~rst_n),
                .scan_en (scan_en),
                .gclk    (candidate_clk)
            );

            always @(posedge candidate_clk or negedge rst_n) begin
                if (!rst_n)
                    skip_candidate[8*slice +: 8] <= 8'd0;
                else
                    skip_candidate[8*slice +: 8] <= head_addr[8*slice +: 8];
            end
        end

        for (slice = 0; slice < 3; slice = slice + 1) begin : g_skip_addr
            localparam WIDTH = slice == 2 ? 6 : 8;
            wire report_clk;

            dmc_clock_gate u_gate (
                .clk     (clk),
                .enable  (skip_report | ~rst_n),
                .scan_en (scan_en),
                .gclk    (report_clk)
            );

            always @(posedge report_clk or negedge rst_n) begin
                if (!rst_n)
                    skip_addr[8*slice +: WIDTH] <= {WIDTH{1'b0}};
                else
                    skip_addr[8*slice +: WIDTH] <= skip_candidate[8*slice +: WIDTH];
            end
        end
    endgenerate

    dmc_clock_gate u_candidate_top_gate (
        .clk     (clk),
        .enable  (skip_take | ~rst_n),
        .scan_en (scan_en),
        .gclk    (candidate_top_clk)
    );

    always @(posedge candidate_top_clk or negedge rst_n) begin
        if (!rst_n) begin
            skip_candidate[21:16] <= 6'd0;
            skip_write <= 1'b0;
        end else begin
            skip_candidate[21:16] <= head_addr[21:16];
            skip_write <= decision_skip_write;
        end
    end

endmodule
