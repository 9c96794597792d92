// Peer-up handshake and control crossings between the domains

module dmc_link (
    input  wire       clk_core,
    input  wire       core_xrst_n,
    input  wire       core_rst_sync_n,
    input  wire       clk_mem,
    input  wire       mem_xrst_n,

    input  wire       init_done,
    output reg        link_up_core,
    output wire       link_up_mem,
    output wire       core_down_mem,

    input  wire [3:0] client_busy,
    output wire [3:0] client_busy_mem,
    input  wire [3:0] client_enable_apb,
    output wire [3:0] client_enable,

    input  wire       clear_req,
    output wire       clear_ack_core,
    output reg        fault_clear_core
);

    localparam STATE_WAIT_DOWN = 2'd0;
    localparam STATE_WAIT_UP   = 2'd1;
    localparam STATE_UP        = 2'd2;

    // Flag the core side alive
    reg core_alive;

    always @(posedge clk_core or negedge core_xrst_n) begin
        if (!core_xrst_n)
            core_alive <= 1'b0;
        else
            core_alive <= 1'b1;
    end

    // Set the memory side up after init
    wire core_alive_mem;
    reg  mem_up;

    dmc_sync u_sync_core_alive (
        .clk   (clk_mem),
        .rst_n (mem_xrst_n),
        .d     (core_alive),
        .q     (core_alive_mem)
    );

    always @(posedge clk_mem or negedge mem_xrst_n) begin
        if (!mem_xrst_n)
            mem_up <= 1'b0;
        else if (init_done && core_alive_mem)
            mem_up <= 1'b1;
    end

    assign link_up_mem = mem_up & core_alive_mem;
    assign core_down_mem = mem_up & ~core_alive_mem;

    // Wait on the core side for the memory side to go down, then up
    wire      mem_up_core;
    reg [1:0] state;

    // Start the copy of mem_up at 1, so that a core reset alone waits for
    // the memory side to go down instead of taking the cleared copy for it.
    dmc_sync #(
        .RESET_VALUE (1'b1)
    ) u_sync_mem_up (
        .clk   (clk_core),
        .rst_n (core_xrst_n),
        .d     (mem_up),
        .q     (mem_up_core)
    );

    // Keep link_up_core in a register of its own, since it also crosses to
    // the APB status synchronizer.
    reg [1:0] state_next;

    always @* begin
        state_next = state;
        case (state)
            STATE_WAIT_DOWN: begin
                if (!mem_up_core)
                    state_next = STATE_WAIT_UP;
            end
            STATE_WAIT_UP: begin
                if (mem_up_core)
                    state_next = STATE_UP;
            end
            default: begin
                if (!mem_up_core)
                    state_next = STATE_WAIT_UP;
            end
        endcase
    end

    always @(posedge clk_core or negedge core_xrst_n) begin
        if (!core_xrst_n) begin
            state <= STATE_WAIT_DOWN;
            link_up_core <= 1'b0;
        end else begin
            state <= state_next;
            link_up_core <= state_next == STATE_UP;
        end
    end

    // Pass client status into the memory domain
    dmc_sync #(
        .WIDTH (4)
    ) u_sync_client_busy (
        .clk   (clk_mem),
        .rst_n (mem_xrst_n),
        .d     (client_busy),
        .q     (client_busy_mem)
    );

    // Pass client enables into the core domain
    dmc_sync #(
        .WIDTH (4)
    ) u_sync_client_enable (
        .clk   (clk_core),
        .rst_n (core_rst_sync_n),
        .d     (client_enable_apb),
        .q     (client_enable)
    );

    // Take the fault clear request from the APB side
    reg clear_seen;

    dmc_sync u_sync_clear (
        .clk   (clk_core),
        .rst_n (core_rst_sync_n),
        .d     (clear_req),
        .q     (clear_ack_core)
    );

    always @(posedge clk_core or negedge core_rst_sync_n) begin
        if (!core_rst_sync_n) begin
            clear_seen <= 1'b0;
            fault_clear_core <= 1'b0;
        end else begin
            clear_seen <= clear_ack_core;
            fault_clear_core <= clear_ack_core & ~clear_seen;
        end
    end

endmodule
