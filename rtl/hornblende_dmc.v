// Hornblende-DMC top level

module hornblende_dmc #(
    parameter QUEUE_DEPTH = 4
) (
    // Clocks, resets and test
    input  wire         clk_core,
    input  wire         core_rst_n,
    input  wire         clk_mem,
    input  wire         mem_rst_n,
    input  wire         pclk,
    input  wire         presetn,
    input  wire         test_mode,
    input  wire         scan_en,
    input  wire [15:0]  scan_in,
    output wire [15:0]  scan_out,

    // Client ports
    input  wire         client0_req_valid,
    output wire         client0_req_ready,
    input  wire         client0_req_write,
    input  wire [21:0]  client0_req_addr,
    input  wire         client0_wr_valid,
    output wire         client0_wr_ready,
    input  wire [63:0]  client0_wr_data,
    input  wire [7:0]   client0_wr_strb,
    output wire         client0_rsp_valid,
    output wire [63:0]  client0_rsp_data,
    output wire         client0_rsp_last,
    output wire         client0_rsp_error,

    input  wire         client1_req_valid,
    output wire         client1_req_ready,
    input  wire         client1_req_write,
    input  wire [21:0]  client1_req_addr,
    input  wire         client1_wr_valid,
    output wire         client1_wr_ready,
    input  wire [63:0]  client1_wr_data,
    input  wire [7:0]   client1_wr_strb,
    output wire         client1_rsp_valid,
    output wire [63:0]  client1_rsp_data,
    output wire         client1_rsp_last,
    output wire         client1_rsp_error,

    input  wire         client2_req_valid,
    output wire         client2_req_ready,
    input  wire         client2_req_write,
    input  wire [21:0]  client2_req_addr,
    input  wire         client2_wr_valid,
    output wire         client2_wr_ready,
    input  wire [63:0]  client2_wr_data,
    input  wire [7:0]   client2_wr_strb,
    output wire         client2_rsp_valid,
    output wire [63:0]  client2_rsp_data,
    output wire         client2_rsp_last,
    output wire         client2_rsp_error,

    input  wire         client3_req_valid,
    output wire         client3_req_ready,
    input  wire         client3_req_write,
    input  wire [21:0]  client3_req_addr,
    input  wire         client3_wr_valid,
    output wire         client3_wr_ready,
    input  wire [63:0]  client3_wr_data,
    input  wire [7:0]   client3_wr_strb,
    output wire         client3_rsp_valid,
    output wire [63:0]  client3_rsp_data,
    output wire         client3_rsp_last,
    output wire         client3_rsp_error,
    // APB
    input  wire         apb_psel,
    input  wire         apb_penable,
    input  wire         apb_pwrite,
    input  wire [11:0]  apb_paddr,
    input  wire [31:0]  apb_pwdata,
    output wire [31:0]  apb_prdata,
    output wire         apb_pready,
    output wire         apb_pslverr,

    // DRAM
    output wire         dram_ck,
    output wire         dram_ck_n,
    output wire         dram_cke,
    output wire         dram_cs_n,
    output wire         dram_ras_n,
    output wire         dram_cas_n,
    output wire         dram_we_n,
    output wire [1:0]   dram_ba,
    output wire [12:0]  dram_a,
    output wire [71:0]  dram_dq_out,
    output wire [8:0]   dram_dm_out,
    output wire [8:0]   dram_dqs_wr,
    output wire [8:0]   dram_dq_oe,
    output wire [8:0]   dram_dqs_oe,
    input  wire [71:0]  dram_dq_in,
    input  wire [8:0]   dram_dqs_rd,
    output wire         dram_rd_en
);

    // Tie off scan outputs until the chains are stitched
    assign scan_out = 16'd0;

    // Synchronize the resets
    wire core_rst_sync_n;
    wire core_xrst_n;
    wire mem_rst_sync_n;
    wire mem_xrst_n;
    wire apb_rst_sync_n;
    wire core_or_mem_rst_n = core_rst_n & mem_rst_n;

    dmc_reset_sync u_reset_core (
        .clk       (clk_core),
        .rst_in_n  (core_rst_n),
        .test_mode (test_mode),
        .rst_out_n (core_rst_sync_n)
    );

    dmc_reset_sync u_reset_core_cross (
        .clk       (clk_core),
        .rst_in_n  (core_or_mem_rst_n),
        .test_mode (test_mode),
        .rst_out_n (core_xrst_n)
    );

    dmc_reset_sync u_reset_mem (
        .clk       (clk_mem),
        .rst_in_n  (mem_rst_n),
        .test_mode (test_mode),
        .rst_out_n (mem_rst_sync_n)
    );

    dmc_reset_sync u_reset_apb (
        .clk       (pclk),
        .rst_in_n  (presetn),
        .test_mode (test_mode),
        .rst_out_n (apb_rst_sync_n)
    );

    // Link the domains
    wire       init_done;
    wire       link_up_core;
    wire       link_up_mem;
    wire       core_down_mem;
    wire [3:0] client_busy;
    wire [3:0] client_busy_mem;
    wire [3:0] client_enable_apb;
    wire [3:0] client_enable;
    wire       clear_req;
    wire       clear_ack_core;
    wire       clear_ack_mem;
    wire       fault_clear_core;

    dmc_link u_link (
        .clk_core          (clk_core),
        .core_xrst_n       (core_xrst_n),
        .core_rst_sync_n   (core_rst_sync_n),
        .clk_mem           (clk_mem),
        .mem_xrst_n        (mem_xrst_n),
        .init_done         (init_done),
        .link_up_core      (link_up_core),
        .link_up_mem       (link_up_mem),
        .core_down_mem     (core_down_mem),
        .client_busy       (client_busy),
        .client_busy_mem   (client_busy_mem),
        .client_enable_apb (client_enable_apb),
        .client_enable     (client_enable),
        .clear_req         (clear_req),
        .clear_ack_core    (clear_ack_core),
        .fault_clear_core  (fault_clear_core)
    );

    // Queue client requests
    wire [3:0]   head_valid;
    wire [7:0]   head_kind;
    wire [87:0]  head_addr;
    wire [15:0]  head_entry;
    wire [31:0]  head_beat_mask;
    wire [3:0]   plan_pop;
    wire [3:0]   queue_busy;
    wire [3:0]   resp_valid;
    wire [63:0]  resp_data;
    wire         resp_last;
    wire         resp_error;
    wire [3:0]   client_sram_enable;
    wire [3:0]   client_sram_write;
    wire [31:0]  client_sram_addr;
    wire [255:0] client_sram_wdata;
    wire [255:0] client_sram_rdata;
    wire [3:0]   client_fetch_req;
    wire [27:0]  client_fetch_addr;
    wire [3:0]   client_fetch_grant;
    wire [3:0]   release_fetch;
    wire [3:0]   client_copy_req;
    wire [27:0]  client_copy_addr;
    wire [31:0]  client_copy_strobes;
    wire [3:0]   client_copy_grant;
    wire [3:0]   release_copy;
    wire [255:0] client_read_data;

    dmc_client #(
        .QUEUE_DEPTH (QUEUE_DEPTH)
    ) u_client0 (
        .clk            (clk_core),
        .rst_n          (core_rst_sync_n),
        .link_up        (link_up_core),
        .enable         (client_enable[0]),
        .scan_en        (scan_en),
        .req_valid      (client0_req_valid),
        .req_ready      (client0_req_ready),
        .req_write      (client0_req_write),
        .req_addr       (client0_req_addr),
        .wr_valid       (client0_wr_valid),
        .wr_ready       (client0_wr_ready),
        .wr_data        (client0_wr_data),
        .wr_strb        (client0_wr_strb),
        .rsp_valid      (client0_rsp_valid),
        .rsp_data       (client0_rsp_data),
        .rsp_last       (client0_rsp_last),
        .rsp_error      (client0_rsp_error),
        .head_valid     (head_valid[0]),
        .head_kind      (head_kind[1:0]),
        .head_addr      (head_addr[21:0]),
        .head_entry     (head_entry[3:0]),
        .head_beat_mask (head_beat_mask[7:0]),
        .plan_pop       (plan_pop[0]),
        .busy           (queue_busy[0]),
        .resp_valid     (resp_valid[0]),
        .resp_data      (resp_data),
        .resp_last      (resp_last),
        .resp_error     (resp_error),
        .sram_enable    (client_sram_enable[0]),
        .sram_write     (client_sram_write[0]),
        .sram_addr      (client_sram_addr[7:0]),
        .sram_wdata     (client_sram_wdata[63:0]),
        .sram_rdata     (client_sram_rdata[63:0]),
        .fetch_req      (client_fetch_req[0]),
        .fetch_addr     (client_fetch_addr[6:0]),
        .fetch_grant    (client_fetch_grant[0]),
        .release_fetch  (release_fetch[0]),
        .copy_req       (client_copy_req[0]),
        .copy_addr      (client_copy_addr[6:0]),
        .copy_grant     (client_copy_grant[0]),
        .release_copy   (release_copy[0]),
        .copy_strobes   (client_copy_strobes[7:0]),
        .read_data      (client_read_data[63:0])
    );

    dmc_client #(
        .QUEUE_DEPTH (QUEUE_DEPTH)
    ) u_client1 (
        .clk            (clk_core),
        .rst_n          (core_rst_sync_n),
        .link_up        (link_up_core),
        .enable         (client_enable[1]),
        .scan_en        (scan_en),
        .req_valid      (client1_req_valid),
        .req_ready      (client1_req_ready),
        .req_write      (client1_req_write),
        .req_addr       (client1_req_addr),
        .wr_valid       (client1_wr_valid),
        .wr_ready       (client1_wr_ready),
        .wr_data        (client1_wr_data),
        .wr_strb        (client1_wr_strb),
        .rsp_valid      (client1_rsp_valid),
        .rsp_data       (client1_rsp_data),
        .rsp_last       (client1_rsp_last),
        .rsp_error      (client1_rsp_error),
        .head_valid     (head_valid[1]),
        .head_kind      (head_kind[3:2]),
        .head_addr      (head_addr[43:22]),
        .head_entry     (head_entry[7:4]),
        .head_beat_mask (head_beat_mask[15:8]),
        .plan_pop       (plan_pop[1]),
        .busy           (queue_busy[1]),
        .resp_valid     (resp_valid[1]),
        .resp_data      (resp_data),
        .resp_last      (resp_last),
        .resp_error     (resp_error),
        .sram_enable    (client_sram_enable[1]),
        .sram_write     (client_sram_write[1]),
        .sram_addr      (client_sram_addr[15:8]),
        .sram_wdata     (client_sram_wdata[127:64]),
        .sram_rdata     (client_sram_rdata[127:64]),
        .fetch_req      (client_fetch_req[1]),
        .fetch_addr     (client_fetch_addr[13:7]),
        .fetch_grant    (client_fetch_grant[1]),
        .release_fetch  (release_fetch[1]),
        .copy_req       (client_copy_req[1]),
        .copy_addr      (client_copy_addr[13:7]),
        .copy_grant     (client_copy_grant[1]),
        .release_copy   (release_copy[1]),
        .copy_strobes   (client_copy_strobes[15:8]),
        .read_data      (client_read_data[127:64])
    );

    dmc_client #(
        .QUEUE_DEPTH (QUEUE_DEPTH)
    ) u_client2 (
        .clk            (clk_core),
        .rst_n          (core_rst_sync_n),
        .link_up        (link_up_core),
        .enable         (client_enable[2]),
        .scan_en        (scan_en),
        .req_valid      (client2_req_valid),
        .req_ready      (client2_req_ready),
        .req_write      (client2_req_write),
        .req_addr       (client2_req_addr),
        .wr_valid       (client2_wr_valid),
        .wr_ready       (client2_wr_ready),
        .wr_data        (client2_wr_data),
        .wr_strb        (client2_wr_strb),
        .rsp_valid      (client2_rsp_valid),
        .rsp_data       (client2_rsp_data),
        .rsp_last       (client2_rsp_last),
        .rsp_error      (client2_rsp_error),
        .head_valid     (head_valid[2]),
        .head_kind      (head_kind[5:4]),
        .head_addr      (head_addr[65:44]),
        .head_entry     (head_entry[11:8]),
        .head_beat_mask (head_beat_mask[23:16]),
        .plan_pop       (plan_pop[2]),
        .busy           (queue_busy[2]),
        .resp_valid     (resp_valid[2]),
        .resp_data      (resp_data),
        .resp_last      (resp_last),
        .resp_error     (resp_error),
        .sram_enable    (client_sram_enable[2]),
        .sram_write     (client_sram_write[2]),
        .sram_addr      (client_sram_addr[23:16]),
        .sram_wdata     (client_sram_wdata[191:128]),
        .sram_rdata     (client_sram_rdata[191:128]),
        .fetch_req      (client_fetch_req[2]),
        .fetch_addr     (client_fetch_addr[20:14]),
        .fetch_grant    (client_fetch_grant[2]),
        .release_fetch  (release_fetch[2]),
        .copy_req       (client_copy_req[2]),
        .copy_addr      (client_copy_addr[20:14]),
        .copy_grant     (client_copy_grant[2]),
        .release_copy   (release_copy[2]),
        .copy_strobes   (client_copy_strobes[23:16]),
        .read_data      (client_read_data[191:128])
    );

    dmc_client #(
        .QUEUE_DEPTH (QUEUE_DEPTH)
    ) u_client3 (
        .clk            (clk_core),
        .rst_n          (core_rst_sync_n),
        .link_up        (link_up_core),
        .enable         (client_enable[3]),
        .scan_en        (scan_en),
        .req_valid      (client3_req_valid),
        .req_ready      (client3_req_ready),
        .req_write      (client3_req_write),
        .req_addr       (client3_req_addr),
        .wr_valid       (client3_wr_valid),
        .wr_ready       (client3_wr_ready),
        .wr_data        (client3_wr_data),
        .wr_strb        (client3_wr_strb),
        .rsp_valid      (client3_rsp_valid),
        .rsp_data       (client3_rsp_data),
        .rsp_last       (client3_rsp_last),
        .rsp_error      (client3_rsp_error),
        .head_valid     (head_valid[3]),
        .head_kind      (head_kind[7:6]),
        .head_addr      (head_addr[87:66]),
        .head_entry     (head_entry[15:12]),
        .head_beat_mask (head_beat_mask[31:24]),
        .plan_pop       (plan_pop[3]),
        .busy           (queue_busy[3]),
        .resp_valid     (resp_valid[3]),
        .resp_data      (resp_data),
        .resp_last      (resp_last),
        .resp_error     (resp_error),
        .sram_enable    (client_sram_enable[3]),
        .sram_write     (client_sram_write[3]),
        .sram_addr      (client_sram_addr[31:24]),
        .sram_wdata     (client_sram_wdata[255:192]),
        .sram_rdata     (client_sram_rdata[255:192]),
        .fetch_req      (client_fetch_req[3]),
        .fetch_addr     (client_fetch_addr[27:21]),
        .fetch_grant    (client_fetch_grant[3]),
        .release_fetch  (release_fetch[3]),
        .copy_req       (client_copy_req[3]),
        .copy_addr      (client_copy_addr[27:21]),
        .copy_grant     (client_copy_grant[3]),
        .release_copy   (release_copy[3]),
        .copy_strobes   (client_copy_strobes[31:24]),
        .read_data      (client_read_data[255:192])
    );

    // Buffer client write data
    dmc_sram_256x64 u_sram_client0 (
        .clk    (clk_core),
        .enable (client_sram_enable[0]),
        .write  (client_sram_write[0]),
        .addr   (client_sram_addr[7:0]),
        .wdata  (client_sram_wdata[63:0]),
        .rdata  (client_sram_rdata[63:0])
    );

    dmc_sram_256x64 u_sram_client1 (
        .clk    (clk_core),
        .enable (client_sram_enable[1]),
        .write  (client_sram_write[1]),
        .addr   (client_sram_addr[15:8]),
        .wdata  (client_sram_wdata[127:64]),
        .rdata  (client_sram_rdata[127:64])
    );

    dmc_sram_256x64 u_sram_client2 (
        .clk    (clk_core),
        .enable (client_sram_enable[2]),
        .write  (client_sram_write[2]),
        .addr   (client_sram_addr[23:16]),
        .wdata  (client_sram_wdata[191:128]),
        .rdata  (client_sram_rdata[191:128])
    );

    dmc_sram_256x64 u_sram_client3 (
        .clk    (clk_core),
        .enable (client_sram_enable[3]),
        .write  (client_sram_write[3]),
        .addr   (client_sram_addr[31:24]),
        .wdata  (client_sram_wdata[255:192]),
        .rdata  (client_sram_rdata[255:192])
    );

    // Plan the slots and walk the scrub addresses
    wire         ann_toggle;
    wire [4:0]   ann_index;
    wire [2:0]   ann_owner;
    wire [5:0]   ann_seq;
    wire         cmd_push;
    wire [29:0]  cmd_data;
    wire         cmd_full;
    wire         tag_push;
    wire [10:0]  tag_data;
    wire         tag_full;
    wire [5:0]   latest_seq;
    wire         fetch_push;
    wire         fetch_old;
    wire [2:0]   fetch_region;
    wire [3:0]   fetch_entry;
    wire [5:0]   fetch_seq;
    wire [7:0]   fetch_beat_mask;
    wire         fetch_full;
    wire         copy_push;
    wire [1:0]   copy_client;
    wire [3:0]   copy_entry;
    wire [4:0]   merge_done;
    wire [7:0]   scrub_corrected;
    wire [7:0]   scrub_uncorrectable;
    wire [21:0]  scrub_addr;
    wire         scrub_advance;

    dmc_planner u_planner (
        .clk                 (clk_core),
        .rst_n               (core_rst_sync_n),
        .scan_en             (scan_en),
        .link_up             (link_up_core),
        .client_enable       (client_enable),
        .ann_toggle          (ann_toggle),
        .ann_index           (ann_index),
        .ann_owner           (ann_owner),
        .ann_seq             (ann_seq),
        .head_valid          (head_valid),
        .head_kind           (head_kind),
        .head_addr           (head_addr),
        .head_entry          (head_entry),
        .head_beat_mask      (head_beat_mask),
        .plan_pop            (plan_pop),
        .queue_busy          (queue_busy),
        .client_busy         (client_busy),
        .cmd_push            (cmd_push),
        .cmd_data            (cmd_data),
        .cmd_full            (cmd_full),
        .tag_push            (tag_push),
        .tag_data            (tag_data),
        .tag_full            (tag_full),
        .latest_seq          (latest_seq),
        .fetch_push          (fetch_push),
        .fetch_old           (fetch_old),
        .fetch_region        (fetch_region),
        .fetch_entry         (fetch_entry),
        .fetch_seq           (fetch_seq),
        .fetch_beat_mask     (fetch_beat_mask),
        .fetch_full          (fetch_full),
        .copy_push           (copy_push),
        .copy_client         (copy_client),
        .copy_entry          (copy_entry),
        .merge_done          (merge_done),
        .scrub_corrected     (scrub_corrected),
        .scrub_uncorrectable (scrub_uncorrectable),
        .scrub_addr          (scrub_addr),
        .scrub_advance       (scrub_advance)
    );

    dmc_scrubber u_scrubber (
        .clk           (clk_core),
        .rst_n         (core_rst_sync_n),
        .scan_en       (scan_en),
        .scrub_advance (scrub_advance),
        .scrub_addr    (scrub_addr)
    );

    // Merge partial writes into old bursts
    wire         old_valid;
    wire [1:0]   old_kind;
    wire [1:0]   old_client;
    wire [1:0]   old_index;
    wire [127:0] old_data;
    wire [1:0]   old_corrected;
    wire [1:0]   old_uncorrectable;
    wire         merge_prefetch;
    wire [1:0]   merge_prefetch_client;
    wire         merge_read;
    wire [1:0]   merge_read_client;
    wire [1:0]   merge_read_index;
    wire         merge_enable;
    wire         merge_write;
    wire [7:0]   merge_addr;
    wire [63:0]  merge_wdata;
    wire [63:0]  merge_rdata;
    wire         old_enable;
    wire         old_write;
    wire [7:0]   old_addr;
    wire [63:0]  old_wdata;
    wire [63:0]  old_rdata;
    wire         old_fetch_req;
    wire [5:0]   old_fetch_addr;
    wire         old_fetch_grant;
    wire [63:0]  old_read_data;
    wire [39:0]  writeback_mask;
    wire [3:0]   copy_busy;

    dmc_rmw u_rmw (
        .clk                   (clk_core),
        .rst_n                 (core_rst_sync_n),
        .link_up               (link_up_core),
        .scan_en               (scan_en),
        .copy_push             (copy_push),
        .copy_client           (copy_client),
        .copy_entry            (copy_entry),
        .tag_push              (tag_push),
        .tag_kind              (tag_data[9:8]),
        .client_copy_req       (client_copy_req),
        .client_copy_addr      (client_copy_addr),
        .client_copy_grant     (client_copy_grant),
        .client_read_data      (client_read_data),
        .client_copy_strobes   (client_copy_strobes),
        .release_copy          (release_copy),
        .copy_busy             (copy_busy),
        .old_valid             (old_valid),
        .old_kind              (old_kind),
        .old_client            (old_client),
        .old_index             (old_index),
        .old_data              (old_data),
        .old_corrected         (old_corrected),
        .old_uncorrectable     (old_uncorrectable),
        .merge_prefetch        (merge_prefetch),
        .merge_prefetch_client (merge_prefetch_client),
        .merge_read            (merge_read),
        .merge_read_client     (merge_read_client),
        .merge_read_index      (merge_read_index),
        .merge_done            (merge_done),
        .scrub_corrected       (scrub_corrected),
        .scrub_uncorrectable   (scrub_uncorrectable),
        .writeback_mask        (writeback_mask),
        .merge_enable          (merge_enable),
        .merge_write           (merge_write),
        .merge_addr            (merge_addr),
        .merge_wdata           (merge_wdata),
        .merge_rdata           (merge_rdata),
        .old_enable            (old_enable),
        .old_write             (old_write),
        .old_addr              (old_addr),
        .old_wdata             (old_wdata),
        .old_rdata             (old_rdata),
        .old_fetch_req         (old_fetch_req),
        .old_fetch_addr        (old_fetch_addr),
        .old_fetch_grant       (old_fetch_grant),
        .old_read_data         (old_read_data)
    );

    dmc_sram_256x64 u_sram_merge (
        .clk    (clk_core),
        .enable (merge_enable),
        .write  (merge_write),
        .addr   (merge_addr),
        .wdata  (merge_wdata),
        .rdata  (merge_rdata)
    );

    dmc_sram_256x64 u_sram_old (
        .clk    (clk_core),
        .enable (old_enable),
        .write  (old_write),
        .addr   (old_addr),
        .wdata  (old_wdata),
        .rdata  (old_rdata)
    );

    // Fetch, encode and cross the write data
    wire         wdata_push;
    wire [151:0] wdata_data;
    wire [3:0]   wdata_level;

    dmc_wdata_path u_wdata_path (
        .clk                (clk_core),
        .rst_n              (core_rst_sync_n),
        .link_up            (link_up_core),
        .scan_en            (scan_en),
        .fetch_push         (fetch_push),
        .fetch_old          (fetch_old),
        .fetch_region       (fetch_region),
        .fetch_entry        (fetch_entry),
        .fetch_seq          (fetch_seq),
        .fetch_beat_mask    (fetch_beat_mask),
        .fetch_full         (fetch_full),
        .merge_done         (merge_done),
        .writeback_mask     (writeback_mask),
        .client_fetch_req   (client_fetch_req),
        .client_fetch_addr  (client_fetch_addr),
        .client_fetch_grant (client_fetch_grant),
        .client_read_data   (client_read_data),
        .release_fetch      (release_fetch),
        .old_fetch_req      (old_fetch_req),
        .old_fetch_addr     (old_fetch_addr),
        .old_fetch_grant    (old_fetch_grant),
        .old_read_data      (old_read_data),
        .wdata_push         (wdata_push),
        .wdata_data         (wdata_data),
        .wdata_level        (wdata_level)
    );

    wire [2:0]   cmd_count;
    wire [29:0]  cmd_head;
    wire         cmd_pop;
    wire [3:0]   wdata_count;
    wire [151:0] wdata_head;
    wire [23:0]  wdata_tags;
    wire         wdata_pop;

    dmc_async_fifo #(
        .WIDTH  (30),
        .ADDR_W (2),
        .TAG_W  (6),
        .PEEK   (1)
    ) u_cmd_fifo (
        .scan_en  (scan_en),
        .wr_clk   (clk_core),
        .wr_rst_n (core_xrst_n),
        .wr_en    (cmd_push),
        .wr_data  (cmd_data),
        .wr_full  (cmd_full),
        .wr_level (),
        .rd_clk   (clk_mem),
        .rd_rst_n (mem_xrst_n),
        .rd_en    (cmd_pop),
        .rd_data  (cmd_head),
        .rd_tags  (),
        .rd_count (cmd_count)
    );

    dmc_async_fifo #(
        .WIDTH  (152),
        .ADDR_W (3),
        .TAG_W  (6),
        .PEEK   (4)
    ) u_wdata_fifo (
        .scan_en  (scan_en),
        .wr_clk   (clk_core),
        .wr_rst_n (core_xrst_n),
        .wr_en    (wdata_push),
        .wr_data  (wdata_data),
        .wr_full  (),
        .wr_level (wdata_level),
        .rd_clk   (clk_mem),
        .rd_rst_n (mem_xrst_n),
        .rd_en    (wdata_pop),
        .rd_data  (wdata_head),
        .rd_tags  (wdata_tags),
        .rd_count (wdata_count)
    );

    // Capture the read lanes, one by one so that the layout finds each by name
    wire [575:0] lane_entries;
    wire [26:0]  lane_gray;

    dmc_rd_lane u_rd_lane0 (
        .dqs       (dram_dqs_rd[0]),
        .clk_mem   (clk_mem),
        .test_mode (test_mode),
        .rst_n     (mem_xrst_n),
        .dq        (dram_dq_in[7:0]),
        .entries   (lane_entries[63:0]),
        .wr_gray   (lane_gray[2:0])
    );

    dmc_rd_lane u_rd_lane1 (
        .dqs       (dram_dqs_rd[1]),
        .clk_mem   (clk_mem),
        .test_mode (test_mode),
        .rst_n     (mem_xrst_n),
        .dq        (dram_dq_in[15:8]),
        .entries   (lane_entries[127:64]),
        .wr_gray   (lane_gray[5:3])
    );

    dmc_rd_lane u_rd_lane2 (
        .dqs       (dram_dqs_rd[2]),
        .clk_mem   (clk_mem),
        .test_mode (test_mode),
        .rst_n     (mem_xrst_n),
        .dq        (dram_dq_in[23:16]),
        .entries   (lane_entries[191:128]),
        .wr_gray   (lane_gray[8:6])
    );

    dmc_rd_lane u_rd_lane3 (
        .dqs       (dram_dqs_rd[3]),
        .clk_mem   (clk_mem),
        .test_mode (test_mode),
        .rst_n     (mem_xrst_n),
        .dq        (dram_dq_in[31:24]),
        .entries   (lane_entries[255:192]),
        .wr_gray   (lane_gray[11:9])
    );

    dmc_rd_lane u_rd_lane4 (
        .dqs       (dram_dqs_rd[4]),
        .clk_mem   (clk_mem),
        .test_mode (test_mode),
        .rst_n     (mem_xrst_n),
        .dq        (dram_dq_in[39:32]),
        .entries   (lane_entries[319:256]),
        .wr_gray   (lane_gray[14:12])
    );

    dmc_rd_lane u_rd_lane5 (
        .dqs       (dram_dqs_rd[5]),
        .clk_mem   (clk_mem),
        .test_mode (test_mode),
        .rst_n     (mem_xrst_n),
        .dq        (dram_dq_in[47:40]),
        .entries   (lane_entries[383:320]),
        .wr_gray   (lane_gray[17:15])
    );

    dmc_rd_lane u_rd_lane6 (
        .dqs       (dram_dqs_rd[6]),
        .clk_mem   (clk_mem),
        .test_mode (test_mode),
        .rst_n     (mem_xrst_n),
        .dq        (dram_dq_in[55:48]),
        .entries   (lane_entries[447:384]),
        .wr_gray   (lane_gray[20:18])
    );

    dmc_rd_lane u_rd_lane7 (
        .dqs       (dram_dqs_rd[7]),
        .clk_mem   (clk_mem),
        .test_mode (test_mode),
        .rst_n     (mem_xrst_n),
        .dq        (dram_dq_in[63:56]),
        .entries   (lane_entries[511:448]),
        .wr_gray   (lane_gray[23:21])
    );

    dmc_rd_lane u_rd_lane8 (
        .dqs       (dram_dqs_rd[8]),
        .clk_mem   (clk_mem),
        .test_mode (test_mode),
        .rst_n     (mem_xrst_n),
        .dq        (dram_dq_in[71:64]),
        .entries   (lane_entries[575:512]),
        .wr_gray   (lane_gray[26:24])
    );

    // Align, correct and return read data
    wire         rdone_toggle;
    wire [5:0]   rdone_seq;
    wire         rd_valid;
    wire [143:0] rd_data;
    wire [1:0]   rd_index;
    wire [5:0]   rd_seq;
    wire         rd_fault;
    wire         rd_stall;
    wire         fault_framing;
    wire         error_corrected;
    wire         error_uncorrectable;

    dmc_rd_align u_rd_align (
        .clk           (clk_core),
        .rst_n         (core_xrst_n),
        .link_up       (link_up_core),
        .scan_en       (scan_en),
        .lane_gray     (lane_gray),
        .lane_entries  (lane_entries),
        .rdone_toggle  (rdone_toggle),
        .rdone_seq     (rdone_seq),
        .rd_valid      (rd_valid),
        .rd_data       (rd_data),
        .rd_index      (rd_index),
        .rd_seq        (rd_seq),
        .rd_fault      (rd_fault),
        .rd_stall      (rd_stall),
        .fault_clear   (fault_clear_core),
        .fault_framing (fault_framing)
    );

    dmc_rdata_path u_rdata_path (
        .clk                   (clk_core),
        .rst_n                 (core_rst_sync_n),
        .link_up               (link_up_core),
        .fault_clear           (fault_clear_core),
        .scan_en               (scan_en),
        .rd_valid              (rd_valid),
        .rd_data               (rd_data),
        .rd_index              (rd_index),
        .rd_seq                (rd_seq),
        .rd_fault              (rd_fault),
        .rd_stall              (rd_stall),
        .tag_push              (tag_push),
        .tag_data              (tag_data),
        .latest_seq            (latest_seq),
        .tag_full              (tag_full),
        .copy_busy             (copy_busy),
        .resp_valid            (resp_valid),
        .resp_data             (resp_data),
        .resp_last             (resp_last),
        .resp_error            (resp_error),
        .old_valid             (old_valid),
        .old_kind              (old_kind),
        .old_client            (old_client),
        .old_index             (old_index),
        .old_data              (old_data),
        .old_corrected         (old_corrected),
        .old_uncorrectable     (old_uncorrectable),
        .merge_prefetch        (merge_prefetch),
        .merge_prefetch_client (merge_prefetch_client),
        .merge_read            (merge_read),
        .merge_read_client     (merge_read_client),
        .merge_read_index      (merge_read_index),
        .error_corrected       (error_corrected),
        .error_uncorrectable   (error_uncorrectable)
    );

    // Generate the slot frame and commands
    wire         commit_req;
    wire [95:0]  commit_table;
    wire [5:0]   commit_frame_length;
    wire [5:0]   commit_rd_open;
    wire [5:0]   commit_rd_close;
    wire [3:0]   commit_owned;
    wire         commit_ack;
    wire         commit_deferred;
    wire         fault_skip;
    wire         skip_toggle;
    wire [21:0]  skip_addr;
    wire         cmd_edge;
    wire [71:0]  beat_data;
    wire         beat_dm;
    wire         dqs_next;
    wire         enable_next;

    dmc_cmd_gen u_cmd_gen (
        .clk                 (clk_mem),
        .rst_n               (mem_rst_sync_n),
        .test_mode           (test_mode),
        .scan_en             (scan_en),
        .link_up             (link_up_mem),
        .core_down           (core_down_mem),
        .mem_xrst_n          (mem_xrst_n),
        .init_done           (init_done),
        .ann_toggle          (ann_toggle),
        .ann_index           (ann_index),
        .ann_owner           (ann_owner),
        .ann_seq             (ann_seq),
        .rdone_toggle        (rdone_toggle),
        .rdone_seq           (rdone_seq),
        .cmd_count           (cmd_count),
        .cmd_head            (cmd_head),
        .cmd_pop             (cmd_pop),
        .wdata_count         (wdata_count),
        .wdata_head          (wdata_head),
        .wdata_tags          (wdata_tags),
        .wdata_pop           (wdata_pop),
        .commit_req          (commit_req),
        .commit_table        (commit_table),
        .commit_frame_length (commit_frame_length),
        .commit_rd_open      (commit_rd_open),
        .commit_rd_close     (commit_rd_close),
        .commit_owned        (commit_owned),
        .commit_ack          (commit_ack),
        .commit_deferred     (commit_deferred),
        .client_busy         (client_busy_mem),
        .clear_req           (clear_req),
        .clear_ack           (clear_ack_mem),
        .fault_skip          (fault_skip),
        .skip_toggle         (skip_toggle),
        .skip_addr           (skip_addr),
        .dram_ck             (dram_ck),
        .dram_ck_n           (dram_ck_n),
        .dram_cke            (dram_cke),
        .dram_cs_n           (dram_cs_n),
        .dram_ras_n          (dram_ras_n),
        .dram_cas_n          (dram_cas_n),
        .dram_we_n           (dram_we_n),
        .dram_ba             (dram_ba),
        .dram_a              (dram_a),
        .dram_rd_en          (dram_rd_en),
        .cmd_edge            (cmd_edge),
        .beat_data           (beat_data),
        .beat_dm             (beat_dm),
        .dqs_next            (dqs_next),
        .enable_next         (enable_next)
    );

    // Drive the write lanes
    dmc_wr_lane u_wr_lane0 (
        .clk_mem     (clk_mem),
        .rst_n       (mem_rst_sync_n),
        .cmd_edge    (cmd_edge),
        .beat_data   (beat_data[7:0]),
        .beat_dm     (beat_dm),
        .dqs_next    (dqs_next),
        .enable_next (enable_next),
        .dq_out      (dram_dq_out[7:0]),
        .dm_out      (dram_dm_out[0]),
        .dqs_wr      (dram_dqs_wr[0]),
        .dq_oe       (dram_dq_oe[0]),
        .dqs_oe      (dram_dqs_oe[0])
    );

    dmc_wr_lane u_wr_lane1 (
        .clk_mem     (clk_mem),
        .rst_n       (mem_rst_sync_n),
        .cmd_edge    (cmd_edge),
        .beat_data   (beat_data[15:8]),
        .beat_dm     (beat_dm),
        .dqs_next    (dqs_next),
        .enable_next (enable_next),
        .dq_out      (dram_dq_out[15:8]),
        .dm_out      (dram_dm_out[1]),
        .dqs_wr      (dram_dqs_wr[1]),
        .dq_oe       (dram_dq_oe[1]),
        .dqs_oe      (dram_dqs_oe[1])
    );

    dmc_wr_lane u_wr_lane2 (
        .clk_mem     (clk_mem),
        .rst_n       (mem_rst_sync_n),
        .cmd_edge    (cmd_edge),
        .beat_data   (beat_data[23:16]),
        .beat_dm     (beat_dm),
        .dqs_next    (dqs_next),
        .enable_next (enable_next),
        .dq_out      (dram_dq_out[23:16]),
        .dm_out      (dram_dm_out[2]),
        .dqs_wr      (dram_dqs_wr[2]),
        .dq_oe       (dram_dq_oe[2]),
        .dqs_oe      (dram_dqs_oe[2])
    );

    dmc_wr_lane u_wr_lane3 (
        .clk_mem     (clk_mem),
        .rst_n       (mem_rst_sync_n),
        .cmd_edge    (cmd_edge),
        .beat_data   (beat_data[31:24]),
        .beat_dm     (beat_dm),
        .dqs_next    (dqs_next),
        .enable_next (enable_next),
        .dq_out      (dram_dq_out[31:24]),
        .dm_out      (dram_dm_out[3]),
        .dqs_wr      (dram_dqs_wr[3]),
        .dq_oe       (dram_dq_oe[3]),
        .dqs_oe      (dram_dqs_oe[3])
    );

    dmc_wr_lane u_wr_lane4 (
        .clk_mem     (clk_mem),
        .rst_n       (mem_rst_sync_n),
        .cmd_edge    (cmd_edge),
        .beat_data   (beat_data[39:32]),
        .beat_dm     (beat_dm),
        .dqs_next    (dqs_next),
        .enable_next (enable_next),
        .dq_out      (dram_dq_out[39:32]),
        .dm_out      (dram_dm_out[4]),
        .dqs_wr      (dram_dqs_wr[4]),
        .dq_oe       (dram_dq_oe[4]),
        .dqs_oe      (dram_dqs_oe[4])
    );

    dmc_wr_lane u_wr_lane5 (
        .clk_mem     (clk_mem),
        .rst_n       (mem_rst_sync_n),
        .cmd_edge    (cmd_edge),
        .beat_data   (beat_data[47:40]),
        .beat_dm     (beat_dm),
        .dqs_next    (dqs_next),
        .enable_next (enable_next),
        .dq_out      (dram_dq_out[47:40]),
        .dm_out      (dram_dm_out[5]),
        .dqs_wr      (dram_dqs_wr[5]),
        .dq_oe       (dram_dq_oe[5]),
        .dqs_oe      (dram_dqs_oe[5])
    );

    dmc_wr_lane u_wr_lane6 (
        .clk_mem     (clk_mem),
        .rst_n       (mem_rst_sync_n),
        .cmd_edge    (cmd_edge),
        .beat_data   (beat_data[55:48]),
        .beat_dm     (beat_dm),
        .dqs_next    (dqs_next),
        .enable_next (enable_next),
        .dq_out      (dram_dq_out[55:48]),
        .dm_out      (dram_dm_out[6]),
        .dqs_wr      (dram_dqs_wr[6]),
        .dq_oe       (dram_dq_oe[6]),
        .dqs_oe      (dram_dqs_oe[6])
    );

    dmc_wr_lane u_wr_lane7 (
        .clk_mem     (clk_mem),
        .rst_n       (mem_rst_sync_n),
        .cmd_edge    (cmd_edge),
        .beat_data   (beat_data[63:56]),
        .beat_dm     (beat_dm),
        .dqs_next    (dqs_next),
        .enable_next (enable_next),
        .dq_out      (dram_dq_out[63:56]),
        .dm_out      (dram_dm_out[7]),
        .dqs_wr      (dram_dqs_wr[7]),
        .dq_oe       (dram_dq_oe[7]),
        .dqs_oe      (dram_dqs_oe[7])
    );

    dmc_wr_lane u_wr_lane8 (
        .clk_mem     (clk_mem),
        .rst_n       (mem_rst_sync_n),
        .cmd_edge    (cmd_edge),
        .beat_data   (beat_data[71:64]),
        .beat_dm     (beat_dm),
        .dqs_next    (dqs_next),
        .enable_next (enable_next),
        .dq_out      (dram_dq_out[71:64]),
        .dm_out      (dram_dm_out[8]),
        .dqs_wr      (dram_dqs_wr[8]),
        .dq_oe       (dram_dq_oe[8]),
        .dqs_oe      (dram_dqs_oe[8])
    );

    // Decode the APB registers
    dmc_apb_regs u_apb_regs (
        .pclk                (pclk),
        .rst_n               (apb_rst_sync_n),
        .scan_en             (scan_en),
        .psel                (apb_psel),
        .penable             (apb_penable),
        .pwrite              (apb_pwrite),
        .paddr               (apb_paddr),
        .pwdata              (apb_pwdata),
        .prdata              (apb_prdata),
        .pready              (apb_pready),
        .pslverr             (apb_pslverr),
        .client_enable       (client_enable_apb),
        .commit_req          (commit_req),
        .commit_table        (commit_table),
        .commit_frame_length (commit_frame_length),
        .commit_rd_open      (commit_rd_open),
        .commit_rd_close     (commit_rd_close),
        .commit_owned        (commit_owned),
        .commit_ack          (commit_ack),
        .commit_deferred     (commit_deferred),
        .clear_req           (clear_req),
        .clear_ack_core      (clear_ack_core),
        .clear_ack_mem       (clear_ack_mem),
        .mem_ready           (init_done),
        .link_up             (link_up_core),
        .fault_skip          (fault_skip),
        .skip_toggle         (skip_toggle),
        .skip_addr           (skip_addr),
        .fault_framing       (fault_framing),
        .error_uncorrectable (error_uncorrectable),
        .error_corrected     (error_corrected)
    );

endmodule
