// Write data fetch and encode

module dmc_wdata_path (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         link_up,
  input  wire         scan_en,

  input  wire         fetch_push,
  input  wire         fetch_old,
  input  wire [2:0]   fetch_region,
  input  wire [3:0]   fetch_entry,
  input  wire [5:0]   fetch_seq,
  input  wire [7:0]   fetch_beat_mask,
  output wire         fetch_full,

  input  wire [4:0]   merge_done,
  input  wire [39:0]  writeback_mask,

  output wire [3:0]   client_fetch_req,
  output wire [27:0]  client_fetch_addr,
  input  wire [3:0]   client_fetch_grant,
  input  wire [255:0] client_read_data,
  output wire [3:0]   release_fetch,

  output wire         old_fetch_req,
  output wire [5:0]   old_fetch_addr,
  input  wire         old_fetch_grant,
  input  wire [63:0]  old_read_data,

  output wire         wdata_push,
  output wire [151:0] wdata_data,
  input  wire [3:0]   wdata_level
);

  // Fetch queue in slot order
  reg  [87:0] queue_store;
  reg  [1:0]  queue_write_ptr;
  reg  [1:0]  queue_read_ptr;
  reg  [2:0]  queue_count;

  wire [21:0] queue_head = queue_store[22 * queue_read_ptr +: 22];
  wire        head_old = queue_head[21];
  wire [2:0]  head_region = queue_head[20:18];
  wire        queue_write = fetch_push & ~fetch_full;

  assign fetch_full = queue_count[2];

  // Start a burst with four FIFO entries free and, for a write-back, its
  // merge done. While the link is down each fetch is dropped unread.
  reg         active;
  reg         source_old;
  reg  [2:0]  source_region;
  reg  [3:0]  source_entry;
  reg  [5:0]  burst_seq;
  reg  [7:0]  burst_mask;
  reg  [3:0]  request_beat;
  reg  [2:0]  request_stage;
  reg         receive_odd;
  reg  [1:0]  push_index;
  reg         pair_full;
  reg  [63:0] pair_low;
  reg  [63:0] pair_high;

  wire queue_ready = queue_count != 3'd0;
  wire [7:0]  region_done = {3'b000, merge_done};
  wire [63:0] region_mask = {24'd0, writeback_mask};
  wire head_merged = ~head_old | region_done[head_region];
  wire start = ~active & queue_ready & link_up & head_merged & (wdata_level <= 4'd4);
  wire drop = ~active & queue_ready & ~link_up;
  wire finish = pair_full & (push_index == 2'd3);
  wire pop = start | drop;
  wire [3:0] drop_release = {4{drop & ~head_old}} & (4'd1 << head_region[1:0]);
  wire [3:0] finish_release = {4{finish & ~source_old}} & (4'd1 << source_region[1:0]);

  // Request the eight words in order
  wire requesting = active & ~request_beat[3];
  wire granted = source_old ? old_fetch_grant : client_fetch_grant[source_region[1:0]];
  wire request_granted = requesting & granted;
  wire [6:0] word_addr = {source_entry, request_beat[2:0]};

  assign client_fetch_req = {4{requesting & ~source_old}} & (4'd1 << source_region[1:0]);
  assign client_fetch_addr = {4{word_addr}};
  assign old_fetch_req = requesting & source_old;
  assign old_fetch_addr = {source_region, request_beat[2:0]};
  assign release_fetch = drop_release | finish_release;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write_ptr <= 2'd0;
      queue_read_ptr <= 2'd0;
      queue_count <= 3'd0;
      active <= 1'b0;
      request_stage <= 3'd0;
      receive_odd <= 1'b0;
      push_index <= 2'd0;
      pair_full <= 1'b0;
    end else begin
      push_only_with_room: assert (!(fetch_push && fetch_full));

      queue_count <= queue_count + {2'd0, queue_write} - {2'd0, pop};
      if (queue_write) begin
        queue_write_ptr <= queue_write_ptr + 2'd1;
      end
      if (pop) begin
        queue_read_ptr <= queue_read_ptr + 2'd1;
      end

      if (start) begin
        active <= 1'b1;
        receive_odd <= 1'b0;
        push_index <= 2'd0;
      end
      request_stage <= {request_stage[1:0], request_granted};

      // Pair the words as they arrive
      if (request_stage[2]) begin
        receive_odd <= ~receive_odd;
      end
      pair_full <= request_stage[2] & receive_odd;
      if (pair_full) begin
        push_index <= push_index + 2'd1;
      end
      if (finish) begin
        active <= 1'b0;
      end
    end
  end

  // Store the fetches in the queue
  wire [21:0] queue_entry = {fetch_old, fetch_region, fetch_entry, fetch_seq, fetch_beat_mask};

  genvar queue_slot;
  genvar slice;
  generate
    for (queue_slot = 0; queue_slot < 4; queue_slot = queue_slot + 1) begin : g_queue_slot
      for (slice = 0; slice < 3; slice = slice + 1) begin : g_slice
        localparam WIDTH = slice == 2 ? 6 : 8;
        wire slot_clk;

        dmc_clock_gate u_gate (
          .clk     (clk),
          .enable  (queue_write & (queue_write_ptr == queue_slot)),
          .scan_en (scan_en),
          .gclk    (slot_clk)
        );

        always @(posedge slot_clk) begin
          queue_store[22 * queue_slot + 8 * slice +: WIDTH] <= queue_entry[8 * slice +: WIDTH];
        end
      end
    end
  endgenerate

  // Take the head's burst at its start, and count its requested words. The
  // count's gate is also open while rst_n is low, because a reset that is
  // already low at power-up has no falling edge, and the simulator then
  // clears the count only on a clock edge.
  wire mask_clk;
  wire seq_clk;
  wire source_clk;
  wire beat_clk;

  dmc_clock_gate u_mask_gate (
    .clk     (clk),
    .enable  (start),
    .scan_en (scan_en),
    .gclk    (mask_clk)
  );

  dmc_clock_gate u_seq_gate (
    .clk     (clk),
    .enable  (start),
    .scan_en (scan_en),
    .gclk    (seq_clk)
  );

  dmc_clock_gate u_source_gate (
    .clk     (clk),
    .enable  (start),
    .scan_en (scan_en),
    .gclk    (source_clk)
  );

  dmc_clock_gate u_beat_gate (
    .clk     (clk),
    .enable  (start | request_granted | ~rst_n),
    .scan_en (scan_en),
    .gclk    (beat_clk)
  );

  always @(posedge mask_clk) begin
    burst_mask <= head_old ? region_mask[8 * head_region +: 8] : queue_head[7:0];
  end

  always @(posedge seq_clk) begin
    burst_seq <= queue_head[13:8];
  end

  always @(posedge source_clk) begin
    source_old <= head_old;
    source_region <= head_region;
    source_entry <= queue_head[17:14];
  end

  always @(posedge beat_clk or negedge rst_n) begin
    if (!rst_n) begin
      request_beat <= 4'd0;
    end else begin
      request_beat <= request_granted ? request_beat + 4'd1 : 4'd0;
    end
  end

  // Select the arriving word from its source
  wire [63:0] arriving = source_old ? old_read_data : client_read_data[64 * source_region[1:0] +: 64];

  wire pair_clk;

  dmc_clock_gate u_pair_gate (
    .clk     (clk),
    .enable  (request_stage[2]),
    .scan_en (scan_en),
    .gclk    (pair_clk)
  );

  always @(posedge pair_clk) begin
    if (!receive_odd) begin
      pair_low <= arriving;
    end else begin
      pair_high <= arriving;
    end
  end

  // Encode the pair and push it
  wire [7:0] check_low;
  wire [7:0] check_high;

  dmc_ecc_encode u_encode0 (
    .data  (pair_low),
    .check (check_low)
  );

  dmc_ecc_encode u_encode1 (
    .data  (pair_high),
    .check (check_high)
  );

  assign wdata_push = pair_full & link_up;
  assign wdata_data = {burst_seq, burst_mask[2 * push_index +: 2], check_high, pair_high, check_low, pair_low};

endmodule
