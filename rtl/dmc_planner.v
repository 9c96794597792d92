// Slot planner

module dmc_planner (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire         link_up,
  input  wire [3:0]   client_enable,

  input  wire         ann_toggle,
  input  wire [4:0]   ann_index,
  input  wire [2:0]   ann_owner,
  input  wire [5:0]   ann_seq,

  input  wire [3:0]   head_valid,
  input  wire [7:0]   head_kind,
  input  wire [87:0]  head_addr,
  input  wire [15:0]  head_entry,
  input  wire [31:0]  head_beat_mask,
  output reg  [3:0]   plan_pop,
  input  wire [3:0]   queue_busy,
  output reg  [3:0]   client_busy,

  output reg          cmd_push,
  output reg  [29:0]  cmd_data,
  input  wire         cmd_full,

  output reg          tag_push,
  output reg  [10:0]  tag_data,
  input  wire         tag_full,
  output wire [5:0]   latest_seq,

  output reg          fetch_push,
  output reg          fetch_old,
  output reg  [2:0]   fetch_region,
  output reg  [3:0]   fetch_entry,
  output reg  [5:0]   fetch_seq,
  output reg  [7:0]   fetch_beat_mask,
  input  wire         fetch_full,

  output reg          copy_push,
  output reg  [1:0]   copy_client,
  output reg  [3:0]   copy_entry,
  input  wire [4:0]   merge_done,
  input  wire [7:0]   scrub_corrected,
  input  wire [7:0]   scrub_uncorrectable,

  input  wire [21:0]  scrub_addr,
  output reg          scrub_advance
);

  localparam [1:0] OP_IDLE = 2'd0;
  localparam [1:0] OP_READ = 2'd1;
  localparam [1:0] OP_WRITE = 2'd2;

  localparam [1:0] KIND_READ = 2'd0;
  localparam [1:0] KIND_BYTE_MASKED = 2'd3;

  localparam [1:0] TAG_CLIENT = 2'd0;
  localparam [1:0] TAG_RMW = 2'd1;
  localparam [1:0] TAG_SCRUB = 2'd2;

  localparam [2:0] OWNER_SCRUB = 3'd5;
  localparam [2:0] REGION_SCRUB = 3'd4;

  // The slot index, the enables, the client merges and the uncorrectable
  // mask are not needed here. A disabled client's queue is still served
  // until it is empty, and the write-data path waits for each merge.
  wire unused = &{1'b0, ann_index, client_enable, merge_done[3:0], scrub_uncorrectable};

  // Synchronize the announcement toggle
  wire ann_sync;

  dmc_sync u_sync_ann (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ann_toggle),
    .q     (ann_sync)
  );

  // Take each announcement; act on it only while the link is up
  reg       ann_seen;
  reg [2:0] owner_q;
  reg [5:0] seq_q;
  reg       step_due;
  reg       step_select;
  reg       step_compare;
  reg       step_decide;

  wire ann_new = ann_sync ^ ann_seen;

  // Open the gates of registers with a reset value while the reset is low.
  // A two-state simulation can start in reset with no falling edge on rst_n,
  // and these registers then take their reset value only at a clock edge.
  wire in_reset = ~rst_n;
  wire ann_load = ann_new | in_reset;
  wire owner_clk;
  wire seq_clk;

  assign latest_seq = seq_q;

  dmc_clock_gate u_owner_gate (
    .clk     (clk),
    .enable  (ann_load),
    .scan_en (scan_en),
    .gclk    (owner_clk)
  );

  dmc_clock_gate u_seq_gate (
    .clk     (clk),
    .enable  (ann_load),
    .scan_en (scan_en),
    .gclk    (seq_clk)
  );

  always @(posedge owner_clk or negedge rst_n) begin
    if (!rst_n) begin
      owner_q <= 3'd7;
    end else begin
      owner_q <= ann_owner;
    end
  end

  always @(posedge seq_clk or negedge rst_n) begin
    if (!rst_n) begin
      seq_q <= 6'd0;
    end else begin
      seq_q <= ann_seq;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ann_seen <= 1'b0;
      step_due <= 1'b0;
      step_select <= 1'b0;
      step_compare <= 1'b0;
      step_decide <= 1'b0;
    end else begin
      ann_seen <= ann_sync;
      step_due <= ann_new & link_up;
      step_select <= step_due & link_up;
      step_compare <= step_select & link_up;
      step_decide <= step_compare & link_up;
    end
  end

  wire       owner_client = ~owner_q[2];
  wire [1:0] client = owner_q[1:0];
  wire [3:0] client_bit = {3'd0, owner_client} << client;
  wire       owner_scrub = owner_q == OWNER_SCRUB;

  // Pending read-modify-writes, one per client
  reg  [3:0]  rmw_valid;
  wire [21:0] rmw_addr [0:3];
  wire [5:0]  rmw_seq [0:3];

  // Waiting heads; wait_ahead[c] holds the clients that were already waiting
  // on the same burst when c started to wait
  reg  [3:0]  wait_valid;
  wire [21:0] wait_addr [0:3];
  wire [3:0]  wait_ahead [0:3];

  // Scrub read in flight and its reserved burst
  reg         scrub_reading;
  reg         scrub_stale;
  reg  [21:0] scrub_reserved;

  // Find a due write-back and decode the client one step ahead
  wire [5:0]  rmw_age = seq_q - rmw_seq[client];
  wire        due_clk;
  reg         due_q;
  reg  [3:0]  select_q;

  dmc_clock_gate u_due_gate (
    .clk     (clk),
    .enable  (step_due),
    .scan_en (scan_en),
    .gclk    (due_clk)
  );

  always @(posedge due_clk) begin
    due_q <= rmw_valid[client] & (rmw_age >= 6'd3);
    select_q <= client_bit;
  end

  // Pick the client's head with the decoded select
  reg         select_valid;
  reg  [1:0]  select_kind;
  reg  [3:0]  select_entry;
  reg  [7:0]  select_beat_mask;
  reg  [21:0] select_addr;
  integer     h;

  always @* begin
    select_valid = 1'b0;
    select_kind = 2'd0;
    select_entry = 4'd0;
    select_beat_mask = 8'd0;
    select_addr = 22'd0;
    for (h = 0; h < 4; h = h + 1) begin
      select_valid = select_valid | (select_q[h] & head_valid[h]);
      select_kind = select_kind | ({2{select_q[h]}} & head_kind[2*h +: 2]);
      select_entry = select_entry | ({4{select_q[h]}} & head_entry[4*h +: 4]);
      select_beat_mask = select_beat_mask | ({8{select_q[h]}} & head_beat_mask[8*h +: 8]);
      select_addr = select_addr | ({22{select_q[h]}} & head_addr[22*h +: 22]);
    end
  end

  // Select the client head, its write-back and the address to compare
  wire [21:0] client_addr = due_q ? rmw_addr[client] : select_addr;

  reg         head_q;
  reg  [1:0]  kind_q;
  reg  [3:0]  entry_q;
  reg  [7:0]  beat_mask_q;
  reg  [21:0] subject_q;
  reg         scrub_known_q;
  reg         scrub_fix_q;

  wire [21:0] subject_next = owner_scrub ? scrub_addr : client_addr;
  wire [4:0]  select_clk;

  genvar part;
  generate
    for (part = 0; part < 5; part = part + 1) begin : g_select
      dmc_clock_gate u_select_gate (
        .clk     (clk),
        .enable  (step_select),
        .scan_en (scan_en),
        .gclk    (select_clk[part])
      );
    end
  endgenerate

  always @(posedge select_clk[0]) begin
    subject_q[7:0] <= subject_next[7:0];
  end

  always @(posedge select_clk[1]) begin
    subject_q[15:8] <= subject_next[15:8];
  end

  always @(posedge select_clk[2]) begin
    subject_q[21:16] <= subject_next[21:16];
    scrub_known_q <= merge_done[4];
    scrub_fix_q <= |scrub_corrected;
  end

  always @(posedge select_clk[3]) begin
    beat_mask_q <= select_beat_mask;
  end

  always @(posedge select_clk[4]) begin
    head_q <= select_valid;
    kind_q <= select_kind;
    entry_q <= select_entry;
  end

  // Compare the address with every table
  reg  [3:0] rmw_hit;
  reg  [3:0] wait_hit;
  reg        scrub_hit;

  integer i;
  wire    rmw_hit_clk;
  wire    wait_hit_clk;

  dmc_clock_gate u_rmw_hit_gate (
    .clk     (clk),
    .enable  (step_compare),
    .scan_en (scan_en),
    .gclk    (rmw_hit_clk)
  );

  dmc_clock_gate u_wait_hit_gate (
    .clk     (clk),
    .enable  (step_compare),
    .scan_en (scan_en),
    .gclk    (wait_hit_clk)
  );

  always @(posedge rmw_hit_clk) begin
    for (i = 0; i < 4; i = i + 1) begin
      rmw_hit[i] <= rmw_valid[i] & (rmw_addr[i] == subject_q);
    end
    scrub_hit <= scrub_reading & (scrub_reserved == subject_q);
  end

  always @(posedge wait_hit_clk) begin
    for (i = 0; i < 4; i = i + 1) begin
      wait_hit[i] <= wait_valid[i] & (wait_addr[i] == subject_q);
    end
  end

  // Decide the slot
  wire client_slot = step_decide & link_up & owner_client;
  wire scrub_slot = step_decide & link_up & owner_scrub;

  // Look up the client's own table entries with the decoded select
  wire [3:0] any_waiter_ahead = {|wait_ahead[3], |wait_ahead[2], |wait_ahead[1], |wait_ahead[0]};
  wire own_wait = |(wait_valid & select_q);
  wire own_waiters_ahead = |(any_waiter_ahead & select_q);
  wire own_rmw = |(rmw_valid & select_q);

  wire waiters_ahead = own_wait ? own_waiters_ahead : |wait_hit;
  wire own_rmw_busy = (kind_q == KIND_BYTE_MASKED) & own_rmw;
  wire blocked = |rmw_hit | waiters_ahead | own_rmw_busy;

  wire plan_write_back = client_slot & due_q;
  wire plan_head = client_slot & ~due_q & head_q & ~blocked;
  wire start_wait = client_slot & ~due_q & head_q & blocked & ~own_wait;
  wire plan_rmw = plan_head & (kind_q == KIND_BYTE_MASKED);
  wire plan_client_read = plan_head & (kind_q == KIND_READ);
  wire plan_client_write = plan_head & (kind_q != KIND_READ) & (kind_q != KIND_BYTE_MASKED);

  wire scrub_wait = scrub_reading & ~scrub_known_q;
  wire scrub_again = scrub_reading & scrub_known_q & scrub_stale;
  wire scrub_write_back = scrub_reading & scrub_known_q & ~scrub_stale & scrub_fix_q;
  wire scrub_next = scrub_slot & ~scrub_wait & ~scrub_again & ~scrub_write_back;

  wire write_planned = plan_write_back | plan_client_write;

  // Read the next scrub burst two cycles later, so that a skip past a
  // burst with a pending write-back has advanced the scrub address
  reg  step_scrub_skip;
  reg  step_scrub_read;
  wire scrub_read = step_scrub_read & link_up;

  // Keep the tables; the link going down drops every pending write-back
  integer c;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rmw_valid <= 4'd0;
      wait_valid <= 4'd0;
      scrub_reading <= 1'b0;
      scrub_stale <= 1'b0;
      step_scrub_skip <= 1'b0;
      step_scrub_read <= 1'b0;
    end else if (!link_up) begin
      rmw_valid <= 4'd0;
      wait_valid <= 4'd0;
      scrub_reading <= 1'b0;
      scrub_stale <= 1'b0;
      step_scrub_skip <= 1'b0;
      step_scrub_read <= 1'b0;
    end else begin
      step_scrub_skip <= scrub_next;
      step_scrub_read <= step_scrub_skip;

      for (c = 0; c < 4; c = c + 1) begin
        if (plan_write_back & select_q[c]) begin
          rmw_valid[c] <= 1'b0;
        end
        if (plan_rmw & select_q[c]) begin
          rmw_valid[c] <= 1'b1;
        end
        if (start_wait & select_q[c]) begin
          wait_valid[c] <= 1'b1;
        end
        if (plan_head & select_q[c]) begin
          wait_valid[c] <= 1'b0;
        end
      end

      if (write_planned & scrub_hit) begin
        scrub_stale <= 1'b1;
      end
      if (scrub_slot & scrub_again) begin
        scrub_stale <= 1'b0;
      end
      if (scrub_slot & scrub_write_back) begin
        scrub_reading <= 1'b0;
      end
      if (scrub_read) begin
        scrub_reading <= 1'b1;
        scrub_stale <= 1'b0;
      end
    end
  end

  // Keep each client's write-back and wait entries
  genvar entry;
  generate
    for (entry = 0; entry < 4; entry = entry + 1) begin : g_table
      wire        rmw_load = plan_rmw & select_q[entry];
      wire        wait_load = start_wait & select_q[entry];
      wire        ahead_load = wait_load | plan_head;
      wire        rmw_seq_clk;
      wire        ahead_clk;
      reg  [21:0] rmw_addr_q;
      reg  [5:0]  rmw_seq_q;
      reg  [21:0] wait_addr_q;
      reg  [3:0]  wait_ahead_q;

      for (part = 0; part < 3; part = part + 1) begin : g_addr
        localparam integer LOW = 8 * part;
        localparam integer WIDTH = (part == 2) ? 6 : 8;
        wire rmw_clk;
        wire wait_clk;

        dmc_clock_gate u_rmw_gate (
          .clk     (clk),
          .enable  (rmw_load),
          .scan_en (scan_en),
          .gclk    (rmw_clk)
        );

        dmc_clock_gate u_wait_gate (
          .clk     (clk),
          .enable  (wait_load),
          .scan_en (scan_en),
          .gclk    (wait_clk)
        );

        always @(posedge rmw_clk) begin
          rmw_addr_q[LOW +: WIDTH] <= subject_q[LOW +: WIDTH];
        end

        always @(posedge wait_clk) begin
          wait_addr_q[LOW +: WIDTH] <= subject_q[LOW +: WIDTH];
        end
      end

      dmc_clock_gate u_rmw_seq_gate (
        .clk     (clk),
        .enable  (rmw_load),
        .scan_en (scan_en),
        .gclk    (rmw_seq_clk)
      );

      always @(posedge rmw_seq_clk) begin
        rmw_seq_q <= seq_q;
      end

      // Clear the planned client from every waiter's list, or take the list
      // of a new waiter; the two never come in one cycle
      dmc_clock_gate u_ahead_gate (
        .clk     (clk),
        .enable  (ahead_load),
        .scan_en (scan_en),
        .gclk    (ahead_clk)
      );

      always @(posedge ahead_clk) begin
        wait_ahead_q <= plan_head ? wait_ahead_q & ~select_q : wait_hit;
      end

      assign rmw_addr[entry] = rmw_addr_q;
      assign rmw_seq[entry] = rmw_seq_q;
      assign wait_addr[entry] = wait_addr_q;
      assign wait_ahead[entry] = wait_ahead_q;
    end
  endgenerate

  // Reserve the burst of each scrub read
  generate
    for (part = 0; part < 3; part = part + 1) begin : g_reserved
      localparam integer LOW = 8 * part;
      localparam integer WIDTH = (part == 2) ? 6 : 8;
      wire reserved_clk;

      dmc_clock_gate u_reserved_gate (
        .clk     (clk),
        .enable  (scrub_read),
        .scan_en (scan_en),
        .gclk    (reserved_clk)
      );

      always @(posedge reserved_clk) begin
        scrub_reserved[LOW +: WIDTH] <= scrub_addr[LOW +: WIDTH];
      end
    end
  endgenerate

  // Drain the queues while the link is down. The heads and tag_full are
  // taken into registers first, so a pop is decided every third cycle, when
  // they show the effect of the last pop or tag, also of one planned just
  // before the link went down.
  reg  [1:0] drain_wait;
  reg  [3:0] drainable;
  reg  [3:0] drain_reads;
  wire [3:0] drain_pick;
  integer    d;

  always @(posedge clk) begin
    for (d = 0; d < 4; d = d + 1) begin
      drain_reads[d] <= head_kind[2*d +: 2] == KIND_READ;
      drainable[d] <= head_valid[d] & ((head_kind[2*d +: 2] != KIND_READ) | ~tag_full);
    end
  end

  assign drain_pick = drainable & ~(drainable - 4'd1);

  wire drain = ~link_up & (drain_wait == 2'd0) & (drainable != 4'd0);
  wire [1:0] drain_client = {drain_pick[3] | drain_pick[2], drain_pick[3] | drain_pick[1]};
  wire drain_read = drain & (|(drain_pick & drain_reads));

  // Drive the descriptor, tag, fetch, copy and pop outputs
  wire [1:0] client_op = plan_client_read | plan_rmw ? OP_READ : (write_planned ? OP_WRITE : OP_IDLE);
  wire [1:0] scrub_op = scrub_again ? OP_READ : (scrub_write_back ? OP_WRITE : OP_IDLE);
  wire [21:0] client_cmd_addr = client_op == OP_IDLE ? 22'd0 : subject_q;
  wire [21:0] scrub_cmd_addr = scrub_op == OP_IDLE ? 22'd0 : scrub_reserved;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_wait <= 2'd2;
      cmd_push <= 1'b0;
      tag_push <= 1'b0;
      fetch_push <= 1'b0;
      copy_push <= 1'b0;
      plan_pop <= 4'd0;
      scrub_advance <= 1'b0;
      client_busy <= 4'd0;
    end else begin
      // Check the queue room that the two-slot lead guarantees
      cmd_room: assert (!(cmd_push && cmd_full));
      tag_room: assert (!(tag_push && tag_full));
      fetch_room: assert (!(fetch_push && fetch_full));

      if (link_up | drain) begin
        drain_wait <= 2'd2;
      end else if (drain_wait != 2'd0) begin
        drain_wait <= drain_wait - 2'd1;
      end
      client_busy <= queue_busy | rmw_valid | wait_valid;

      cmd_push <= client_slot | (scrub_slot & ~scrub_next) | scrub_read;
      tag_push <= plan_client_read | plan_rmw | (scrub_slot & scrub_again) | scrub_read | drain_read;
      fetch_push <= write_planned | (scrub_slot & scrub_write_back);
      copy_push <= plan_rmw;
      plan_pop <= ({4{plan_head}} & client_bit) | ({4{drain}} & drain_pick);

      // Advance once past a burst with a pending write-back, and once more
      // past the burst that is read
      scrub_advance <= scrub_read | (scrub_next & |rmw_hit);
    end
  end

  // Load the descriptor; a scrub read wins over the slot's own descriptor
  wire        cmd_load = client_slot | scrub_slot | scrub_read | in_reset;
  wire [29:0] cmd_next = scrub_read ? {seq_q, OP_READ, scrub_addr} :
                         scrub_slot ? {seq_q, scrub_op, scrub_cmd_addr} :
                                      {seq_q, client_op, client_cmd_addr};

  generate
    for (part = 0; part < 4; part = part + 1) begin : g_cmd
      localparam integer LOW = 8 * part;
      localparam integer WIDTH = (part == 3) ? 6 : 8;
      wire cmd_clk;

      dmc_clock_gate u_cmd_gate (
        .clk     (clk),
        .enable  (cmd_load),
        .scan_en (scan_en),
        .gclk    (cmd_clk)
      );

      always @(posedge cmd_clk or negedge rst_n) begin
        if (!rst_n) begin
          cmd_data[LOW +: WIDTH] <= {WIDTH{1'b0}};
        end else begin
          cmd_data[LOW +: WIDTH] <= cmd_next[LOW +: WIDTH];
        end
      end
    end
  endgenerate

  // Load the return tag, the drain first
  wire        tag_load = plan_head | scrub_slot | scrub_read | drain | in_reset;
  wire [10:0] tag_next = drain ? {1'b1, TAG_CLIENT, drain_client, seq_q} :
                         (scrub_slot | scrub_read) ? {1'b0, TAG_SCRUB, 2'd0, seq_q} :
                                                     {1'b0, plan_rmw ? TAG_RMW : TAG_CLIENT, client, seq_q};

  generate
    for (part = 0; part < 2; part = part + 1) begin : g_tag
      localparam integer LOW = 8 * part;
      localparam integer WIDTH = (part == 1) ? 3 : 8;
      wire tag_clk;

      dmc_clock_gate u_tag_gate (
        .clk     (clk),
        .enable  (tag_load),
        .scan_en (scan_en),
        .gclk    (tag_clk)
      );

      always @(posedge tag_clk or negedge rst_n) begin
        if (!rst_n) begin
          tag_data[LOW +: WIDTH] <= {WIDTH{1'b0}};
        end else begin
          tag_data[LOW +: WIDTH] <= tag_next[LOW +: WIDTH];
        end
      end
    end
  endgenerate

  // Load the fetch request at every decision
  wire       fetch_load = step_decide | in_reset;
  wire [2:0] fetch_clk;

  generate
    for (part = 0; part < 3; part = part + 1) begin : g_fetch
      dmc_clock_gate u_fetch_gate (
        .clk     (clk),
        .enable  (fetch_load),
        .scan_en (scan_en),
        .gclk    (fetch_clk[part])
      );
    end
  endgenerate

  always @(posedge fetch_clk[0] or negedge rst_n) begin
    if (!rst_n) begin
      fetch_beat_mask <= 8'd0;
    end else begin
      fetch_beat_mask <= plan_client_write ? beat_mask_q : 8'd0;
    end
  end

  always @(posedge fetch_clk[1] or negedge rst_n) begin
    if (!rst_n) begin
      fetch_old <= 1'b0;
      fetch_region <= 3'd0;
      fetch_entry <= 4'd0;
    end else begin
      fetch_old <= ~plan_client_write;
      fetch_region <= owner_scrub ? REGION_SCRUB : {1'b0, client};
      fetch_entry <= entry_q;
    end
  end

  always @(posedge fetch_clk[2] or negedge rst_n) begin
    if (!rst_n) begin
      fetch_seq <= 6'd0;
    end else begin
      fetch_seq <= seq_q;
    end
  end

  // Load the copy request of each read-modify-write
  wire copy_load = plan_rmw | in_reset;
  wire copy_clk;

  dmc_clock_gate u_copy_gate (
    .clk     (clk),
    .enable  (copy_load),
    .scan_en (scan_en),
    .gclk    (copy_clk)
  );

  always @(posedge copy_clk or negedge rst_n) begin
    if (!rst_n) begin
      copy_client <= 2'd0;
      copy_entry <= 4'd0;
    end else begin
      copy_client <= client;
      copy_entry <= entry_q;
    end
  end

endmodule
