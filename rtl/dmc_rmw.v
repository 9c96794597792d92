// Read-modify-write merge

module dmc_rmw (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         link_up,
  input  wire         scan_en,

  input  wire         copy_push,
  input  wire [1:0]   copy_client,
  input  wire [3:0]   copy_entry,
  input  wire         tag_push,
  input  wire [1:0]   tag_kind,

  output wire [3:0]   client_copy_req,
  output wire [27:0]  client_copy_addr,
  input  wire [3:0]   client_copy_grant,
  input  wire [255:0] client_read_data,
  input  wire [31:0]  client_copy_strobes,
  output wire [3:0]   release_copy,

  input  wire         old_valid,
  input  wire [1:0]   old_kind,
  input  wire [1:0]   old_client,
  input  wire [1:0]   old_index,
  input  wire [127:0] old_data,
  input  wire [1:0]   old_corrected,
  input  wire [1:0]   old_uncorrectable,
  input  wire         merge_prefetch,
  input  wire [1:0]   merge_prefetch_client,
  input  wire         merge_read,
  input  wire [1:0]   merge_read_client,
  input  wire [1:0]   merge_read_index,

  output reg  [4:0]   merge_done,
  output reg  [7:0]   scrub_corrected,
  output reg  [7:0]   scrub_uncorrectable,
  output wire [39:0]  writeback_mask,
  output wire [3:0]   copy_busy,

  output reg          merge_enable,
  output reg          merge_write,
  output reg  [7:0]   merge_addr,
  output reg  [63:0]  merge_wdata,
  input  wire [63:0]  merge_rdata,

  output reg          old_enable,
  output reg          old_write,
  output reg  [7:0]   old_addr,
  output reg  [63:0]  old_wdata,
  input  wire [63:0]  old_rdata,

  input  wire         old_fetch_req,
  input  wire [5:0]   old_fetch_addr,
  output wire         old_fetch_grant,
  output reg  [63:0]  old_read_data
);

  localparam [1:0] KIND_RMW = 2'd1;
  localparam [1:0] KIND_SCRUB = 2'd2;

  // Merge SRAM reads of the pairs leaving correction
  reg        second_read;
  reg  [1:0] second_client;
  reg  [1:0] second_index;
  reg  [3:0] merge_busy;

  wire merge_port_busy = merge_read | second_read | merge_prefetch;

  // Copy requests, at most one per client
  reg  [3:0] copy_pending;
  reg  [15:0] copy_pending_entry;

  reg        copy_active;
  reg        copy_more;
  reg  [1:0] copy_client_q;
  reg  [3:0] copy_entry_q;
  reg  [3:0] copy_word;
  reg  [2:0] copy_stage;
  reg  [3:0] arriving_word;
  reg        hold_valid;
  reg  [63:0] hold_data;
  reg  [3:0] hold_word;

  // Pick the lowest pending client whose merge region is free
  wire [3:0] copy_ready = copy_pending & ~merge_busy;
  wire [1:0] copy_pick = copy_ready[0] ? 2'd0 : (copy_ready[1] ? 2'd1 : (copy_ready[2] ? 2'd2 : 2'd3));
  wire       copy_start = ~copy_active & (|copy_ready);

  // Request one word at a time; a word may be requested in the cycle the
  // previous one arrives if that one goes straight into the merge SRAM.
  // Words 0 to 7 come from the client SRAM, each with its strobe byte, and
  // word 8 is the strobe word built here, granted without a client read.
  reg  [63:0] copy_strobes;
  wire [63:0] copy_arrival_data = arriving_word[3] ? copy_strobes : client_read_data[64 * copy_client_q +: 64];
  wire        copy_arriving = copy_stage[2];
  wire        copy_write = ~merge_port_busy & (hold_valid | copy_arriving);
  wire        copy_direct = copy_arriving & ~hold_valid & ~merge_port_busy;
  wire        copy_may_request = copy_more & ~hold_valid & (copy_stage[1:0] == 2'b00);
  wire        copy_request = copy_may_request & ~(copy_arriving & merge_port_busy);
  wire        copy_from_client = ~copy_word[3];
  wire [6:0]  copy_address = {copy_entry_q, copy_word[2:0]};
  wire        copy_granted = copy_request & (~copy_from_client | client_copy_grant[copy_client_q]);
  wire [3:0]  written_word = hold_valid ? hold_word : arriving_word;
  wire        copy_finish = copy_write & (written_word == 4'd8);

  assign client_copy_req = {4{copy_request & copy_from_client}} & (4'd1 << copy_client_q);
  assign client_copy_addr = {4{copy_address}};
  assign release_copy = {4{copy_finish}} & (4'd1 << copy_client_q);
  assign copy_busy = copy_pending;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      copy_pending <= 4'd0;
      copy_active <= 1'b0;
      copy_more <= 1'b0;
      copy_client_q <= 2'd0;
      copy_stage <= 3'd0;
      hold_valid <= 1'b0;
    end else begin
      one_copy_per_client: assert (!(copy_push && copy_pending[copy_client]));

      copy_stage <= {copy_stage[1:0], copy_granted};
      if (copy_start) begin
        copy_active <= 1'b1;
        copy_more <= 1'b1;
        copy_client_q <= copy_pick;
      end
      if (copy_granted && copy_word == 4'd8) begin
        copy_more <= 1'b0;
      end
      if (copy_arriving && !copy_direct) begin
        hold_valid <= 1'b1;
      end else if (copy_write) begin
        hold_valid <= 1'b0;
      end
      copy_pending <= (copy_pending & ~release_copy) | ({4{copy_push}} & (4'd1 << copy_client));
      if (copy_finish) begin
        copy_active <= 1'b0;
      end
    end
  end

  // Store each client's copy entry
  genvar client;
  generate
    for (client = 0; client < 4; client = client + 1) begin : g_copy_entry
      wire entry_clk;

      dmc_clock_gate u_gate (
        .clk     (clk),
        .enable  (copy_push & (copy_client == client)),
        .scan_en (scan_en),
        .gclk    (entry_clk)
      );

      always @(posedge entry_clk) begin
        copy_pending_entry[4 * client +: 4] <= copy_entry;
      end
    end
  endgenerate

  // Take the entry and step the word count of the copy being started. The
  // count's gate is also open while rst_n is low, because a reset that is
  // already low at power-up has no falling edge, and the simulator then
  // clears the count only on a clock edge.
  wire start_clk;
  wire copy_word_clk;
  wire granted_clk;

  dmc_clock_gate u_start_gate (
    .clk     (clk),
    .enable  (copy_start),
    .scan_en (scan_en),
    .gclk    (start_clk)
  );

  dmc_clock_gate u_word_gate (
    .clk     (clk),
    .enable  (copy_start | copy_granted | ~rst_n),
    .scan_en (scan_en),
    .gclk    (copy_word_clk)
  );

  dmc_clock_gate u_granted_gate (
    .clk     (clk),
    .enable  (copy_granted),
    .scan_en (scan_en),
    .gclk    (granted_clk)
  );

  always @(posedge start_clk) begin
    copy_entry_q <= copy_pending_entry[4 * copy_pick +: 4];
  end

  always @(posedge copy_word_clk or negedge rst_n) begin
    if (!rst_n) begin
      copy_word <= 4'd0;
    end else begin
      copy_word <= copy_granted ? copy_word + 4'd1 : 4'd0;
    end
  end

  always @(posedge granted_clk) begin
    arriving_word <= copy_word;
  end

  // Build the strobe word from the bytes that come with words 0 to 7,
  // each byte into its constant lane, and take every arriving word, which
  // counts only while hold_valid is set
  wire hold_clk;

  genvar byte_lane;
  generate
    for (byte_lane = 0; byte_lane < 8; byte_lane = byte_lane + 1) begin : g_copy_byte
      wire strobe_clk;
      wire data_clk;

      dmc_clock_gate u_strobe_gate (
        .clk     (clk),
        .enable  (copy_arriving & ~arriving_word[3] & (arriving_word[2:0] == byte_lane)),
        .scan_en (scan_en),
        .gclk    (strobe_clk)
      );

      dmc_clock_gate u_hold_gate (
        .clk     (clk),
        .enable  (copy_arriving),
        .scan_en (scan_en),
        .gclk    (data_clk)
      );

      always @(posedge strobe_clk) begin
        copy_strobes[8 * byte_lane +: 8] <= client_copy_strobes[8 * copy_client_q +: 8];
      end

      always @(posedge data_clk) begin
        hold_data[8 * byte_lane +: 8] <= copy_arrival_data[8 * byte_lane +: 8];
      end
    end
  endgenerate

  dmc_clock_gate u_hold_word_gate (
    .clk     (clk),
    .enable  (copy_arriving),
    .scan_en (scan_en),
    .gclk    (hold_clk)
  );

  always @(posedge hold_clk) begin
    hold_word <= arriving_word;
  end

  // Merge SRAM port: pair reads and the strobe prefetch first, copies after
  wire [7:0] copy_target = {2'b00, copy_client_q, written_word};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      merge_enable <= 1'b0;
      merge_write <= 1'b0;
      second_read <= 1'b0;
    end else begin
      one_merge_read_per_cycle: assert ({1'b0, merge_read} + {1'b0, second_read} + {1'b0, merge_prefetch} <= 2'd1);

      merge_enable <= merge_port_busy | copy_write;
      merge_write <= copy_write;
      second_read <= merge_read;
    end
  end

  wire second_clk;
  wire merge_addr_clk;

  dmc_clock_gate u_second_gate (
    .clk     (clk),
    .enable  (merge_read),
    .scan_en (scan_en),
    .gclk    (second_clk)
  );

  dmc_clock_gate u_merge_addr_gate (
    .clk     (clk),
    .enable  (merge_port_busy | copy_write),
    .scan_en (scan_en),
    .gclk    (merge_addr_clk)
  );

  always @(posedge second_clk) begin
    second_client <= merge_read_client;
    second_index <= merge_read_index;
  end

  always @(posedge merge_addr_clk) begin
    if (merge_read) begin
      merge_addr <= {2'b00, merge_read_client, 1'b0, merge_read_index, 1'b0};
    end else if (second_read) begin
      merge_addr <= {2'b00, second_client, 1'b0, second_index, 1'b1};
    end else if (merge_prefetch) begin
      merge_addr <= {2'b00, merge_prefetch_client, 4'b1000};
    end else begin
      merge_addr <= copy_target;
    end
  end

  // Load the copy word whenever one is at hand. The wide load then waits
  // on registers alone, and the word is written only with merge_write.
  wire [63:0] copy_word_data = hold_valid ? hold_data : copy_arrival_data;

  generate
    for (byte_lane = 0; byte_lane < 8; byte_lane = byte_lane + 1) begin : g_merge_byte
      wire wdata_clk;

      dmc_clock_gate u_gate (
        .clk     (clk),
        .enable  (hold_valid | copy_arriving),
        .scan_en (scan_en),
        .gclk    (wdata_clk)
      );

      always @(posedge wdata_clk) begin
        merge_wdata[8 * byte_lane +: 8] <= copy_word_data[8 * byte_lane +: 8];
      end
    end
  endgenerate

  // Capture merge SRAM words right at the pins
  reg        word_stage1;
  reg        word_stage2;
  reg        strobe_stage1;
  reg        strobe_stage2;
  reg [63:0] partial_word;
  reg [63:0] strobes;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_stage1 <= 1'b0;
      word_stage2 <= 1'b0;
      strobe_stage1 <= 1'b0;
      strobe_stage2 <= 1'b0;
    end else begin
      word_stage1 <= merge_read | second_read;
      word_stage2 <= word_stage1;
      strobe_stage1 <= merge_prefetch;
      strobe_stage2 <= strobe_stage1;
    end
  end

  generate
    for (byte_lane = 0; byte_lane < 8; byte_lane = byte_lane + 1) begin : g_capture_byte
      wire word_clk;
      wire strobe_clk;

      dmc_clock_gate u_word_gate (
        .clk     (clk),
        .enable  (word_stage2),
        .scan_en (scan_en),
        .gclk    (word_clk)
      );

      dmc_clock_gate u_strobe_gate (
        .clk     (clk),
        .enable  (strobe_stage2),
        .scan_en (scan_en),
        .gclk    (strobe_clk)
      );

      always @(posedge word_clk) begin
        partial_word[8 * byte_lane +: 8] <= merge_rdata[8 * byte_lane +: 8];
      end

      always @(posedge strobe_clk) begin
        strobes[8 * byte_lane +: 8] <= merge_rdata[8 * byte_lane +: 8];
      end
    end
  endgenerate

  // Hold each old pair for its two write cycles
  reg         write_first;
  reg         write_second;
  reg  [1:0]  pair_kind;
  reg  [1:0]  pair_client;
  reg  [1:0]  pair_index;
  reg  [127:0] pair_data;
  reg  [1:0]  pair_corrected;
  reg  [1:0]  pair_uncorrectable;
  reg  [15:0] pair_strobes;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_first <= 1'b0;
      write_second <= 1'b0;
    end else begin
      write_first <= old_valid;
      write_second <= write_first;
    end
  end

  wire pair_clk;

  dmc_clock_gate u_pair_gate (
    .clk     (clk),
    .enable  (old_valid),
    .scan_en (scan_en),
    .gclk    (pair_clk)
  );

  always @(posedge pair_clk) begin
    pair_kind <= old_kind;
    pair_client <= old_client;
    pair_index <= old_index;
    pair_data <= old_data;
    pair_corrected <= old_corrected;
    pair_uncorrectable <= old_uncorrectable;
    pair_strobes <= strobes[16 * old_index +: 16];
  end

  // Merge one beat: the new byte where its strobe is set
  wire        writing = write_first | write_second;
  wire [2:0]  beat = {pair_index, write_second};
  wire [63:0] old_word = write_second ? pair_data[127:64] : pair_data[63:0];
  wire [7:0]  beat_strobes = write_second ? pair_strobes[15:8] : pair_strobes[7:0];
  wire        merging = pair_kind == KIND_RMW;
  wire [2:0]  region = merging ? {1'b0, pair_client} : 3'd4;
  reg  [63:0] merged_word;
  integer     lane;

  always @* begin
    for (lane = 0; lane < 8; lane = lane + 1) begin
      merged_word[8 * lane +: 8] = (merging & beat_strobes[lane]) ? partial_word[8 * lane +: 8] : old_word[8 * lane +: 8];
    end
  end

  // Old-burst SRAM port: merge writes first, fetch reads after
  assign old_fetch_grant = old_fetch_req & ~writing;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      old_enable <= 1'b0;
      old_write <= 1'b0;
    end else begin
      old_enable <= writing | old_fetch_grant;
      old_write <= writing;
    end
  end

  wire old_addr_clk;

  dmc_clock_gate u_old_addr_gate (
    .clk     (clk),
    .enable  (writing | old_fetch_req),
    .scan_en (scan_en),
    .gclk    (old_addr_clk)
  );

  always @(posedge old_addr_clk) begin
    if (writing) begin
      old_addr <= {2'b00, region, beat};
    end else begin
      old_addr <= {2'b00, old_fetch_addr};
    end
  end

  generate
    for (byte_lane = 0; byte_lane < 8; byte_lane = byte_lane + 1) begin : g_old_byte
      wire old_wdata_clk;

      dmc_clock_gate u_gate (
        .clk     (clk),
        .enable  (writing),
        .scan_en (scan_en),
        .gclk    (old_wdata_clk)
      );

      always @(posedge old_wdata_clk) begin
        old_wdata[8 * byte_lane +: 8] <= merged_word[8 * byte_lane +: 8];
      end
    end
  endgenerate

  reg fetch_stage1;
  reg fetch_stage2;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_stage1 <= 1'b0;
      fetch_stage2 <= 1'b0;
    end else begin
      fetch_stage1 <= old_fetch_grant;
      fetch_stage2 <= fetch_stage1;
    end
  end

  generate
    for (byte_lane = 0; byte_lane < 8; byte_lane = byte_lane + 1) begin : g_fetch_byte
      wire fetch_clk;

      dmc_clock_gate u_gate (
        .clk     (clk),
        .enable  (fetch_stage2),
        .scan_en (scan_en),
        .gclk    (fetch_clk)
      );

      always @(posedge fetch_clk) begin
        old_read_data[8 * byte_lane +: 8] <= old_rdata[8 * byte_lane +: 8];
      end
    end
  endgenerate

  // Write-back masks. An RMW beat keeps DM only where the old beat was
  // uncorrectable and the new strobes do not cover it; a scrub write-back
  // writes the corrected beats alone.
  // Both beats of a pair are recorded in its first write cycle, from the
  // pair registers, ahead of the merge_done that releases them.
  // Region r keeps its mask in bits 8r to 8r + 7, pair p in bits 8r + 2p
  // and 8r + 2p + 1; every slice is written at a constant position.
  reg  [39:0] region_masks;
  wire [1:0]  pair_full = {&pair_strobes[15:8], &pair_strobes[7:0]};
  integer     mask_region;
  integer     mask_pair;

  always @(posedge clk) begin
    for (mask_pair = 0; mask_pair < 4; mask_pair = mask_pair + 1) begin
      for (mask_region = 0; mask_region < 4; mask_region = mask_region + 1) begin
        if (write_first & merging & (pair_index == mask_pair) & (pair_client == mask_region)) begin
          region_masks[8 * mask_region + 2 * mask_pair +: 2] <= pair_uncorrectable & ~pair_full;
        end
      end
    end
  end

  // Record the scrub region's mask and status of each pair under one gate
  genvar scrub_pair;
  generate
    for (scrub_pair = 0; scrub_pair < 4; scrub_pair = scrub_pair + 1) begin : g_scrub_pair
      wire scrub_clk;

      dmc_clock_gate u_gate (
        .clk     (clk),
        .enable  (write_first & ~merging & (pair_index == scrub_pair)),
        .scan_en (scan_en),
        .gclk    (scrub_clk)
      );

      always @(posedge scrub_clk) begin
        region_masks[32 + 2 * scrub_pair +: 2] <= ~pair_corrected;
        scrub_corrected[2 * scrub_pair +: 2] <= pair_corrected;
        scrub_uncorrectable[2 * scrub_pair +: 2] <= pair_uncorrectable;
      end
    end
  endgenerate

  assign writeback_mask = region_masks;

  // Region status. A region is done from its last merged beat until its
  // write-back has been fetched; the scrub region is also cleared by each
  // new scrub read. While the link is down nothing is kept, because every
  // pending write-back is dropped.
  wire       fetch_last = old_fetch_grant & (old_fetch_addr[2:0] == 3'd7);
  wire       scrub_tag = tag_push & (tag_kind == KIND_SCRUB);
  wire       merge_last = write_second & (pair_index == 2'd3);
  wire [4:0] done_set = {5{merge_last}} & (5'd1 << region);
  wire [4:0] done_clear = ({5{fetch_last}} & (5'd1 << old_fetch_addr[5:3])) | {scrub_tag, 4'd0};
  wire [3:0] busy_set = {4{merge_read & (merge_read_index == 2'd0)}} & (4'd1 << merge_read_client);
  wire [3:0] busy_clear = {4{merge_last & merging}} & (4'd1 << pair_client);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      merge_done <= 5'd0;
      merge_busy <= 4'd0;
    end else begin
      merge_done <= {5{link_up}} & (done_set | (merge_done & ~done_clear));
      merge_busy <= busy_set | (merge_busy & ~busy_clear);
    end
  end

endmodule
