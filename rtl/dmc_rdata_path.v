// Read return and correction

module dmc_rdata_path (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         link_up,
  input  wire         fault_clear,
  input  wire         scan_en,

  input  wire         rd_valid,
  input  wire [143:0] rd_data,
  input  wire [1:0]   rd_index,
  input  wire [5:0]   rd_seq,
  input  wire         rd_fault,
  output wire         rd_stall,

  input  wire         tag_push,
  input  wire [10:0]  tag_data,
  input  wire [5:0]   latest_seq,
  output wire         tag_full,
  input  wire [3:0]   copy_busy,

  output wire [3:0]   resp_valid,
  output wire [63:0]  resp_data,
  output wire         resp_last,
  output wire         resp_error,

  output reg          old_valid,
  output wire [1:0]   old_kind,
  output wire [1:0]   old_client,
  output wire [1:0]   old_index,
  output wire [127:0] old_data,
  output wire [1:0]   old_corrected,
  output wire [1:0]   old_uncorrectable,

  output reg          merge_prefetch,
  output reg  [1:0]   merge_prefetch_client,
  output reg          merge_read,
  output reg  [1:0]   merge_read_client,
  output reg  [1:0]   merge_read_index,

  output reg          error_corrected,
  output reg          error_uncorrectable
);

  localparam [1:0] KIND_CLIENT = 2'd0;
  localparam [1:0] KIND_RMW = 2'd1;

  // Tag FIFO and its head register
  reg  [87:0] tag_store;
  reg  [2:0]  tag_write_ptr;
  reg  [2:0]  tag_read_ptr;
  reg  [3:0]  tag_count;
  reg         head_present;
  reg  [10:0] head_tag;

  wire        head_fail = head_tag[10];
  wire [1:0]  head_kind = head_tag[9:8];
  wire [1:0]  head_client = head_tag[7:6];
  wire [5:0]  head_seq = head_tag[5:0];
  wire        tag_write = tag_push & ~tag_full;
  wire        head_load = ~head_present & (tag_count != 4'd0);
  wire        tags_empty = ~head_present & (tag_count == 4'd0);

  assign tag_full = tag_count[3];

  // Copy the announced sequence number beside the compare. The planner
  // drives it from the far side of the block, and seeing a new
  // announcement one cycle late only delays an expiry by that cycle.
  reg  [5:0] announced_seq;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      announced_seq <= 6'd0;
    end else begin
      announced_seq <= latest_seq;
    end
  end

  // Compare the head tag with the arriving entry and the announcements
  wire [5:0] head_age_slots = announced_seq - head_seq;
  wire [5:0] entry_ahead = rd_seq - head_seq;
  wire       head_expired = head_age_slots >= 6'd6;
  wire       entry_match = rd_seq == head_seq;
  wire       entry_newer = ~entry_match & ~entry_ahead[5];
  wire       entry_older = entry_ahead[5] & (entry_ahead != 6'd32);
  wire       head_bad = head_fail | head_expired | ~link_up | (rd_valid & entry_newer);

  // Issue at most one pair every second cycle. Before the first pair of an
  // RMW tag, wait until the copy of the partial write is complete and read
  // its strobe word, one cycle ahead of the pair.
  reg        issued_last;
  reg        prefetched;
  reg  [1:0] next_index;

  wire head_rmw = head_present & (head_kind == KIND_RMW);
  wire head_ready = head_bad | (rd_valid & entry_match);
  wire need_prefetch = head_rmw & (next_index == 2'd0) & ~prefetched;
  wire prefetch = need_prefetch & head_ready & ~issued_last & ~copy_busy[head_client];
  wire can_issue = head_present & ~issued_last & ~need_prefetch;
  wire fill_issue = can_issue & head_bad;

  // Take a matching entry. The head's own conditions come from registers
  // alone, so that the stall answers the entry after a short compare.
  wire head_open = can_issue & ~head_fail & ~head_expired & link_up;
  wire accept = rd_valid & entry_match & head_open;
  wire drop = rd_valid & (tags_empty | (head_present & entry_older) | ~link_up);
  wire issue = accept | fill_issue;
  wire pop = issue & (next_index == 2'd3);

  // An entry waits while the next head is being loaded
  assign rd_stall = rd_valid & ~accept & ~drop;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_write_ptr <= 3'd0;
      tag_read_ptr <= 3'd0;
      tag_count <= 4'd0;
      head_present <= 1'b0;
      issued_last <= 1'b0;
      prefetched <= 1'b0;
      next_index <= 2'd0;
    end else begin
      push_only_with_room: assert (!(tag_push && tag_full));
      entries_in_order: assert (!accept || rd_index == next_index);

      tag_count <= tag_count + {3'd0, tag_write} - {3'd0, head_load};
      if (tag_write) begin
        tag_write_ptr <= tag_write_ptr + 3'd1;
      end
      if (head_load) begin
        tag_read_ptr <= tag_read_ptr + 3'd1;
      end
      head_present <= head_load | (head_present & ~pop);
      issued_last <= issue;
      if (pop) begin
        next_index <= 2'd0;
      end else if (issue) begin
        next_index <= next_index + 2'd1;
      end
      if (pop) begin
        prefetched <= 1'b0;
      end else if (prefetch) begin
        prefetched <= 1'b1;
      end
    end
  end

  // Store the tags and load the head. The load takes the cycle after a
  // pop, in which no pair can be issued anyway.
  wire [10:0] tag_read = tag_store[11 * tag_read_ptr +: 11];

  genvar tag_entry;
  generate
    for (tag_entry = 0; tag_entry < 8; tag_entry = tag_entry + 1) begin : g_tag_entry
      wire low_clk;
      wire high_clk;

      dmc_clock_gate u_low_gate (
        .clk     (clk),
        .enable  (tag_write & (tag_write_ptr == tag_entry)),
        .scan_en (scan_en),
        .gclk    (low_clk)
      );

      dmc_clock_gate u_high_gate (
        .clk     (clk),
        .enable  (tag_write & (tag_write_ptr == tag_entry)),
        .scan_en (scan_en),
        .gclk    (high_clk)
      );

      always @(posedge low_clk) begin
        tag_store[11 * tag_entry +: 8] <= tag_data[7:0];
      end

      always @(posedge high_clk) begin
        tag_store[11 * tag_entry + 8 +: 3] <= tag_data[10:8];
      end
    end
  endgenerate

  wire head_low_clk;
  wire head_high_clk;

  dmc_clock_gate u_head_low_gate (
    .clk     (clk),
    .enable  (head_load),
    .scan_en (scan_en),
    .gclk    (head_low_clk)
  );

  dmc_clock_gate u_head_high_gate (
    .clk     (clk),
    .enable  (head_load),
    .scan_en (scan_en),
    .gclk    (head_high_clk)
  );

  always @(posedge head_low_clk) begin
    head_tag[7:0] <= tag_read[7:0];
  end

  always @(posedge head_high_clk) begin
    head_tag[10:8] <= tag_read[10:8];
  end

  // Register the merge SRAM reads, so that the RMW unit decides its copy
  // writes from registers alone
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      merge_prefetch <= 1'b0;
      merge_read <= 1'b0;
    end else begin
      merge_prefetch <= prefetch;
      merge_read <= issue & (head_kind == KIND_RMW);
    end
  end

  always @(posedge clk) begin
    if (prefetch) begin
      merge_prefetch_client <= head_client;
    end
  end

  wire issue_clk;

  dmc_clock_gate u_issue_gate (
    .clk     (clk),
    .enable  (issue),
    .scan_en (scan_en),
    .gclk    (issue_clk)
  );

  always @(posedge issue_clk) begin
    merge_read_client <= head_client;
    merge_read_index <= next_index;
  end

  // Syndrome stage
  wire [7:0] recomputed0;
  wire [7:0] recomputed1;

  dmc_ecc_encode u_syndrome0 (
    .data  (rd_data[63:0]),
    .check (recomputed0)
  );

  dmc_ecc_encode u_syndrome1 (
    .data  (rd_data[135:72]),
    .check (recomputed1)
  );

  reg         syndrome_valid;
  reg         syndrome_fill;
  reg         syndrome_fault;
  reg  [1:0]  syndrome_kind;
  reg  [1:0]  syndrome_client;
  reg  [1:0]  syndrome_index;
  reg  [63:0] syndrome_data0;
  reg  [63:0] syndrome_data1;
  reg  [7:0]  syndrome0;
  reg  [7:0]  syndrome1;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      syndrome_valid <= 1'b0;
    end else begin
      syndrome_valid <= issue;
    end
  end

  wire syndrome_clk;
  wire tag_stage_clk;

  dmc_clock_gate u_syndrome_gate (
    .clk     (clk),
    .enable  (accept),
    .scan_en (scan_en),
    .gclk    (syndrome_clk)
  );

  dmc_clock_gate u_tag_stage_gate (
    .clk     (clk),
    .enable  (issue),
    .scan_en (scan_en),
    .gclk    (tag_stage_clk)
  );

  always @(posedge tag_stage_clk) begin
    syndrome_fill <= fill_issue;
    syndrome_fault <= rd_fault & ~fill_issue;
    syndrome_kind <= head_kind;
    syndrome_client <= head_client;
    syndrome_index <= next_index;
  end

  always @(posedge syndrome_clk) begin
    syndrome_data0 <= rd_data[63:0];
    syndrome_data1 <= rd_data[135:72];
    syndrome0 <= recomputed0 ^ rd_data[71:64];
    syndrome1 <= recomputed1 ^ rd_data[143:136];
  end

  // Correction stage
  wire [63:0] corrected_data0;
  wire [63:0] corrected_data1;
  wire        corrected0;
  wire        corrected1;
  wire        uncorrectable0;
  wire        uncorrectable1;

  dmc_ecc_correct u_correct0 (
    .data           (syndrome_data0),
    .syndrome       (syndrome0),
    .corrected_data (corrected_data0),
    .corrected      (corrected0),
    .uncorrectable  (uncorrectable0)
  );

  dmc_ecc_correct u_correct1 (
    .data           (syndrome_data1),
    .syndrome       (syndrome1),
    .corrected_data (corrected_data1),
    .corrected      (corrected1),
    .uncorrectable  (uncorrectable1)
  );

  reg         correct_valid;
  reg         correct_second;
  reg         correct_bad;
  reg  [1:0]  correct_kind;
  reg  [1:0]  correct_client;
  reg  [1:0]  correct_index;
  reg  [63:0] correct_data0;
  reg  [63:0] correct_data1;
  reg  [1:0]  correct_flags;
  reg  [1:0]  uncorrectable_flags;

  wire client_first = correct_valid & (correct_kind == KIND_CLIENT);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      correct_valid <= 1'b0;
      correct_second <= 1'b0;
      old_valid <= 1'b0;
    end else begin
      pair_held_two_cycles: assert (!(correct_valid && syndrome_valid));

      correct_valid <= syndrome_valid;
      correct_second <= client_first;
      old_valid <= correct_valid & (correct_kind != KIND_CLIENT);
    end
  end

  wire correct_clk;

  dmc_clock_gate u_correct_gate (
    .clk     (clk),
    .enable  (syndrome_valid),
    .scan_en (scan_en),
    .gclk    (correct_clk)
  );

  always @(posedge correct_clk) begin
    correct_bad <= syndrome_fill | syndrome_fault;
    correct_kind <= syndrome_kind;
    correct_client <= syndrome_client;
    correct_index <= syndrome_index;
    correct_data0 <= corrected_data0;
    correct_data1 <= corrected_data1;
    correct_flags <= {corrected1, corrected0};
    uncorrectable_flags <= {uncorrectable1, uncorrectable0};
  end

  // Client beats: 2e in the first cycle, 2e + 1 in the second
  wire client_beat = client_first | correct_second;
  wire beat_uncorrectable = correct_second ? uncorrectable_flags[1] : uncorrectable_flags[0];

  assign resp_valid = {4{client_beat}} & (4'd1 << correct_client);
  assign resp_data = correct_second ? correct_data1 : correct_data0;
  assign resp_last = correct_second & (correct_index == 2'd3);
  assign resp_error = correct_bad | beat_uncorrectable;

  // Old bursts for the RMW merge and the scrubber. Each pair is passed on in
  // the second cycle that correction holds it, in step with the registered
  // merge reads. The correction registers still hold it then, because a pair
  // is issued at most every second cycle.
  assign old_kind = correct_kind;
  assign old_client = correct_client;
  assign old_index = correct_index;
  assign old_data = {correct_data1, correct_data0};
  assign old_corrected = correct_bad ? 2'b00 : correct_flags;
  assign old_uncorrectable = correct_bad ? 2'b11 : uncorrectable_flags;

  // Sticky error flags; a new error wins over a clear in the same cycle
  wire seen_corrected = correct_valid & ~correct_bad & (|correct_flags);
  wire seen_uncorrectable = correct_valid & ~correct_bad & (|uncorrectable_flags);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_corrected <= 1'b0;
      error_uncorrectable <= 1'b0;
    end else begin
      error_corrected <= seen_corrected | (error_corrected & ~fault_clear);
      error_uncorrectable <= seen_uncorrectable | (error_uncorrectable & ~fault_clear);
    end
  end

endmodule
