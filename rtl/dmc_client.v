// Client request queue

module dmc_client #(
  parameter QUEUE_DEPTH = 8
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        link_up,
  input  wire        enable,
  input  wire        scan_en,

  input  wire        req_valid,
  output wire        req_ready,
  input  wire        req_write,
  input  wire [21:0] req_addr,
  input  wire        wr_valid,
  output wire        wr_ready,
  input  wire [63:0] wr_data,
  input  wire [7:0]  wr_strb,
  output reg         rsp_valid,
  output reg  [63:0] rsp_data,
  output reg         rsp_last,
  output reg         rsp_error,

  output wire        head_valid,
  output wire [1:0]  head_kind,
  output wire [21:0] head_addr,
  output wire [3:0]  head_entry,
  output wire [7:0]  head_beat_mask,
  input  wire        plan_pop,
  output wire        busy,

  input  wire        resp_valid,
  input  wire [63:0] resp_data,
  input  wire        resp_last,
  input  wire        resp_error,

  output reg         sram_enable,
  output reg         sram_write,
  output reg  [7:0]  sram_addr,
  output reg  [63:0] sram_wdata,
  input  wire [63:0] sram_rdata,

  input  wire        fetch_req,
  input  wire [6:0]  fetch_addr,
  output wire        fetch_grant,
  input  wire        release_fetch,

  input  wire        copy_req,
  input  wire [6:0]  copy_addr,
  output wire        copy_grant,
  input  wire        release_copy,
  output reg  [7:0]  copy_strobes,

  output reg  [63:0] read_data
);

  localparam ENTRY_W = (QUEUE_DEPTH > 8) ? 4 : ((QUEUE_DEPTH > 4) ? 3 : 2);
  localparam integer LAST_INDEX = QUEUE_DEPTH - 1;
  localparam [ENTRY_W-1:0] LAST_ENTRY = LAST_INDEX[ENTRY_W-1:0];
  localparam [ENTRY_W-1:0] FIRST_ENTRY = 0;
  localparam [ENTRY_W-1:0] ONE = 1;
  localparam [4:0] DEPTH = LAST_INDEX[4:0] + 5'd1;

  // Queue pointers and counts
  reg  [ENTRY_W-1:0] alloc_ptr;
  reg  [ENTRY_W-1:0] plan_ptr;
  reg  [ENTRY_W-1:0] free_ptr;
  reg  [4:0]         unplanned_count;
  reg  [4:0]         planned_count;

  wire [ENTRY_W-1:0] alloc_ptr_next = (alloc_ptr == LAST_ENTRY) ? FIRST_ENTRY : alloc_ptr + ONE;
  wire [ENTRY_W-1:0] plan_ptr_next = (plan_ptr == LAST_ENTRY) ? FIRST_ENTRY : plan_ptr + ONE;
  wire [ENTRY_W-1:0] free_ptr_next = (free_ptr == LAST_ENTRY) ? FIRST_ENTRY : free_ptr + ONE;
  wire [ENTRY_W-1:0] fetch_entry = fetch_addr[3 +: ENTRY_W];
  wire [ENTRY_W-1:0] copy_entry = copy_addr[3 +: ENTRY_W];

  // Entry state with reset
  reg  [QUEUE_DEPTH-1:0] entry_complete;
  reg  [QUEUE_DEPTH-1:0] entry_held;

  // Entry contents, in gated banks
  wire [QUEUE_DEPTH-1:0] entry_write;
  wire [21:0]            entry_addr [0:QUEUE_DEPTH-1];
  wire [1:0]             entry_kind [0:QUEUE_DEPTH-1];
  wire [7:0]             entry_beat_mask [0:QUEUE_DEPTH-1];
  wire [63:0]            entry_strobes [0:QUEUE_DEPTH-1];

  // Write intake state
  reg        beats_pending;
  reg  [ENTRY_W-1:0] fill_entry;
  reg  [2:0] fill_beat;
  reg        fill_all_set;
  reg        fill_mixed;
  reg  [6:0] fill_beat_mask;

  // Decode the accepted transfers
  // Close both ports at once when the link falls, since a memory reset
  // reaches the link flag asynchronously and the ready registers only at
  // the next edge
  reg  req_ready_q;
  reg  wr_ready_q;

  assign req_ready = req_ready_q & link_up;
  assign wr_ready = wr_ready_q & link_up;

  wire req_accept = req_valid & req_ready;
  wire beat_accept = wr_valid & wr_ready;
  wire beat_last = beat_accept & (fill_beat == 3'd7);

  // Register each accepted beat's strobes before they are stored and
  // classified, so that the port's strobes reach registers alone. The kind
  // is then known in the cycle in which the last word can be written, and
  // the entry is not complete before.
  reg        beat_taken;
  reg  [7:0] beat_strb;
  reg  [ENTRY_W-1:0] beat_entry;
  reg  [2:0] beat_index;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_taken <= 1'b0;
    end else begin
      beat_taken <= beat_accept;
    end
  end

  always @(posedge clk) begin
    beat_strb <= wr_strb;
    beat_entry <= fill_entry;
    beat_index <= fill_beat;
  end

  // Classify the burst beat by beat, starting afresh at beat 0
  wire beat_first = beat_index == 3'd0;
  wire beat_all_set = &beat_strb;
  wire beat_none = ~|beat_strb;
  wire final_all_set = (beat_first | fill_all_set) & beat_all_set;
  wire final_mixed = (~beat_first & fill_mixed) | ~(beat_all_set | beat_none);
  wire [1:0] final_kind = final_mixed ? 2'd3 : (final_all_set ? 2'd1 : 2'd2);
  wire [7:0] final_beat_mask = {beat_none, fill_beat_mask[6:0]};

  // Free the oldest planned entry once nothing holds it
  wire free_entry = (planned_count != 5'd0) & ~entry_held[free_ptr];
  wire pop = plan_pop & head_valid;

  wire [4:0] unplanned_next = unplanned_count + {4'd0, req_accept} - {4'd0, pop};
  wire [4:0] planned_next = planned_count + {4'd0, pop} - {4'd0, free_entry};
  wire beats_pending_next = link_up & ((beats_pending & ~beat_last) | (req_accept & req_write));

  // Find the queue room from registers, then pick by this cycle's request
  wire [4:0] count_kept = unplanned_count + planned_count - {4'd0, free_entry};
  wire room_kept = count_kept < DEPTH;
  wire room_added = count_kept < DEPTH - 5'd1;
  wire room_next = req_accept ? room_added : room_kept;

  // Skid buffer between the write-data port and the SRAM
  wire [63:0] skid_data [0:1];
  wire [6:0]  skid_word [0:1];
  reg  [1:0]  skid_last;
  reg         skid_write_ptr;
  reg         skid_read_ptr;
  reg  [1:0]  skid_count;

  // Arbitrate the SRAM port: fetch, then copy, then intake
  // The copy grant does not wait on the copy request, so that the RMW unit
  // sees it without a round trip; it counts only with a request.
  wire copy_taken = copy_req & ~fetch_req;

  assign fetch_grant = fetch_req;
  assign copy_grant = ~fetch_req;
  wire sram_read = fetch_req | copy_req;
  wire intake_write = (skid_count != 2'd0) & ~sram_read;
  wire [1:0] skid_count_next = skid_count + {1'b0, beat_accept} - {1'b0, intake_write};
  wire [6:0] intake_word = skid_word[skid_read_ptr];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alloc_ptr <= FIRST_ENTRY;
      plan_ptr <= FIRST_ENTRY;
      free_ptr <= FIRST_ENTRY;
      unplanned_count <= 5'd0;
      planned_count <= 5'd0;
      req_ready_q <= 1'b0;
      wr_ready_q <= 1'b0;
      beats_pending <= 1'b0;
      fill_entry <= FIRST_ENTRY;
      fill_beat <= 3'd0;
      fill_all_set <= 1'b1;
      fill_mixed <= 1'b0;
      fill_beat_mask <= 7'd0;
      entry_complete <= {QUEUE_DEPTH{1'b0}};
      entry_held <= {QUEUE_DEPTH{1'b0}};
      skid_last <= 2'b00;
      skid_write_ptr <= 1'b0;
      skid_read_ptr <= 1'b0;
      skid_count <= 2'd0;
    end else begin
      unplanned_count <= unplanned_next;
      planned_count <= planned_next;
      req_ready_q <= link_up & enable & room_next & ~beats_pending_next;
      wr_ready_q <= beats_pending_next & (skid_count_next != 2'd2);
      beats_pending <= beats_pending_next;
      skid_count <= skid_count_next;

      // Allocate an entry for each request
      if (req_accept) begin
        alloc_ptr <= alloc_ptr_next;
        entry_complete[alloc_ptr] <= ~req_write;
        entry_held[alloc_ptr] <= req_write;
      end
      if (req_accept & req_write) begin
        fill_entry <= alloc_ptr;
        fill_beat <= 3'd0;
      end

      // Count the beats into the skid buffer
      if (beat_accept) begin
        fill_beat <= fill_beat + 3'd1;
        skid_write_ptr <= ~skid_write_ptr;
        skid_last[skid_write_ptr] <= beat_last;
      end

      // Give up a write whose beats stop at a link loss, so that the drain
      // can release its entry
      if (!link_up && beats_pending) begin
        entry_complete[fill_entry] <= 1'b1;
      end

      // Sum up the strobes of the registered beat
      if (beat_taken) begin
        fill_all_set <= final_all_set;
        fill_mixed <= final_mixed;
        fill_beat_mask[beat_index] <= beat_none;
      end

      // Mark the entry complete once its last word is written
      if (intake_write) begin
        skid_read_ptr <= ~skid_read_ptr;
        if (skid_last[skid_read_ptr]) begin
          entry_complete[intake_word[3 +: ENTRY_W]] <= 1'b1;
        end
      end

      pop_only_valid_head: assert (!plan_pop || head_valid);
      fetch_within_queue: assert (!fetch_req || {1'b0, fetch_addr[6:3]} < DEPTH);
      copy_within_queue: assert (!copy_req || {1'b0, copy_addr[6:3]} < DEPTH);

      // Plan, release and free
      if (pop) begin
        plan_ptr <= plan_ptr_next;
        if (!link_up) begin
          entry_held[plan_ptr] <= 1'b0;
        end
      end
      if (release_fetch) begin
        entry_held[fetch_entry] <= 1'b0;
      end
      if (release_copy) begin
        entry_held[copy_entry] <= 1'b0;
      end
      if (free_entry) begin
        free_ptr <= free_ptr_next;
      end
    end
  end

  // Hold the accepted beats until the SRAM port is free. The skid slot at the
  // write pointer is empty whenever wr_ready is 1, so it takes the port's
  // data in every such cycle, and only the pointer waits on wr_valid. The
  // gates take wr_ready, which comes from registers, and never wr_valid.
  wire [6:0] fill_word = {{(4 - ENTRY_W){1'b0}}, fill_entry, fill_beat};

  genvar slot;
  genvar part;
  generate
    for (slot = 0; slot < 2; slot = slot + 1) begin : g_skid
      wire        load = wr_ready & (skid_write_ptr == slot);
      wire        word_clk;
      reg  [63:0] data_q;
      reg  [6:0]  word_q;

      for (part = 0; part < 8; part = part + 1) begin : g_data
        wire data_clk;

        dmc_clock_gate u_data_gate (
          .clk     (clk),
          .enable  (load),
          .scan_en (scan_en),
          .gclk    (data_clk)
        );

        always @(posedge data_clk) begin
          data_q[8 * part +: 8] <= wr_data[8 * part +: 8];
        end
      end

      dmc_clock_gate u_word_gate (
        .clk     (clk),
        .enable  (load),
        .scan_en (scan_en),
        .gclk    (word_clk)
      );

      always @(posedge word_clk) begin
        word_q <= fill_word;
      end

      assign skid_data[slot] = data_q;
      assign skid_word[slot] = word_q;
    end
  endgenerate

  // Keep the entry banks. Each entry has one clock gate for the request and
  // one for the beats, so that a request's valid reaches a gate enable and
  // no wide register enable.
  genvar entry;
  generate
    for (entry = 0; entry < QUEUE_DEPTH; entry = entry + 1) begin : g_entry
      wire alloc_here = req_accept & (alloc_ptr == entry);
      wire beat_here = beat_taken & (beat_entry == entry);
      wire request_clk;
      wire beat_clk;
      reg         write_q;
      reg  [21:0] addr_q;
      reg  [1:0]  kind_q;
      reg  [7:0]  beat_mask_q;
      reg  [63:0] strobes_q;

      dmc_clock_gate u_request_gate (
        .clk     (clk),
        .enable  (alloc_here),
        .scan_en (scan_en),
        .gclk    (request_clk)
      );

      dmc_clock_gate u_beat_gate (
        .clk     (clk),
        .enable  (beat_here),
        .scan_en (scan_en),
        .gclk    (beat_clk)
      );

      always @(posedge request_clk) begin
        write_q <= req_write;
        addr_q <= req_addr;
      end

      integer lane;

      // Store the strobe byte in the lane of its beat, from constant slices
      always @(posedge beat_clk) begin
        for (lane = 0; lane < 8; lane = lane + 1) begin
          if (beat_index == lane) begin
            strobes_q[8 * lane +: 8] <= beat_strb;
          end
        end
        if (beat_index == 3'd7) begin
          kind_q <= final_kind;
          beat_mask_q <= final_beat_mask;
        end
      end

      assign entry_write[entry] = write_q;
      assign entry_addr[entry] = addr_q;
      assign entry_kind[entry] = kind_q;
      assign entry_beat_mask[entry] = beat_mask_q;
      assign entry_strobes[entry] = strobes_q;
    end
  endgenerate

  // Present the oldest unplanned entry
  assign head_valid = (unplanned_count != 5'd0) & entry_complete[plan_ptr];
  assign head_kind = entry_write[plan_ptr] ? entry_kind[plan_ptr] : 2'd0;
  assign head_addr = entry_addr[plan_ptr];
  assign head_entry = {{(4 - ENTRY_W){1'b0}}, plan_ptr};
  assign head_beat_mask = entry_beat_mask[plan_ptr];
  assign busy = (unplanned_count != 5'd0) | (planned_count != 5'd0) | beats_pending | (skid_count != 2'd0);

  // Register the SRAM inputs
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_enable <= 1'b0;
      sram_write <= 1'b0;
    end else begin
      sram_enable <= sram_read | intake_write;
      sram_write <= intake_write;
    end
  end

  // Load the address and write data in every cycle, with the copy address
  // picked last, since its request comes from the RMW unit on the far side
  // of the block. sram_enable and sram_write qualify them.
  wire [6:0] local_addr = fetch_req ? fetch_addr : intake_word;

  always @(posedge clk) begin
    sram_addr <= {1'b0, copy_taken ? copy_addr : local_addr};
    sram_wdata <= skid_data[skid_read_ptr];
  end

  // Track each read to the cycle its word is registered
  reg        read_stage1;
  reg        read_stage2;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_stage1 <= 1'b0;
      read_stage2 <= 1'b0;
    end else begin
      read_stage1 <= sram_read;
      read_stage2 <= read_stage1;
    end
  end

  // Capture the SRAM word right at its output, with nothing else at the
  // register's input
  generate
    for (part = 0; part < 8; part = part + 1) begin : g_read
      wire read_clk;

      dmc_clock_gate u_read_gate (
        .clk     (clk),
        .enable  (read_stage2),
        .scan_en (scan_en),
        .gclk    (read_clk)
      );

      always @(posedge read_clk) begin
        read_data[8 * part +: 8] <= sram_rdata[8 * part +: 8];
      end
    end
  endgenerate

  // Return the strobe byte of each copied word, from which the RMW unit
  // builds the strobe word. It is held until the next copy read, which
  // comes no earlier than the word's arrival.
  wire [63:0] copy_entry_strobes = entry_strobes[copy_entry];
  wire        copy_clk;

  dmc_clock_gate u_copy_gate (
    .clk     (clk),
    .enable  (copy_taken),
    .scan_en (scan_en),
    .gclk    (copy_clk)
  );

  always @(posedge copy_clk) begin
    copy_strobes <= copy_entry_strobes[8 * copy_addr[2:0] +: 8];
  end

  // Response register
  // Open the flag gate during the reset as well, so that a two-state
  // simulation that starts in reset loads the flags' reset value
  wire flag_load = resp_valid | ~rst_n;
  wire flag_clk;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
    end else begin
      rsp_valid <= resp_valid;
    end
  end

  dmc_clock_gate u_flag_gate (
    .clk     (clk),
    .enable  (flag_load),
    .scan_en (scan_en),
    .gclk    (flag_clk)
  );

  always @(posedge flag_clk or negedge rst_n) begin
    if (!rst_n) begin
      rsp_last <= 1'b0;
      rsp_error <= 1'b0;
    end else begin
      rsp_last <= resp_last;
      rsp_error <= resp_error;
    end
  end

  generate
    for (part = 0; part < 8; part = part + 1) begin : g_response
      wire response_clk;

      dmc_clock_gate u_response_gate (
        .clk     (clk),
        .enable  (resp_valid),
        .scan_en (scan_en),
        .gclk    (response_clk)
      );

      always @(posedge response_clk) begin
        rsp_data[8 * part +: 8] <= resp_data[8 * part +: 8];
      end
    end
  endgenerate

endmodule
