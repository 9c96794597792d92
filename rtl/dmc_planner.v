// Slot planner

module dmc_planner (
  input  wire         clk,
  input  wire         rst_n,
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

  assign latest_seq = seq_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ann_seen <= 1'b0;
      owner_q <= 3'd7;
      seq_q <= 6'd0;
      step_due <= 1'b0;
      step_select <= 1'b0;
      step_compare <= 1'b0;
      step_decide <= 1'b0;
    end else begin
      ann_seen <= ann_sync;
      if (ann_new) begin
        owner_q <= ann_owner;
        seq_q <= ann_seq;
      end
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
  reg  [21:0] rmw_addr [0:3];
  reg  [5:0]  rmw_seq [0:3];

  // Waiting heads; wait_ahead[c] holds the clients that were already waiting
  // on the same burst when c started to wait
  reg  [3:0]  wait_valid;
  reg  [21:0] wait_addr [0:3];
  reg  [3:0]  wait_ahead [0:3];

  // Scrub read in flight and its reserved burst
  reg         scrub_reading;
  reg         scrub_stale;
  reg  [21:0] scrub_reserved;

  // Find a due write-back and decode the client one step ahead
  wire [5:0]  rmw_age = seq_q - rmw_seq[client];
  reg         due_q;
  reg  [3:0]  select_q;

  always @(posedge clk) begin
    if (step_due) begin
      due_q <= rmw_valid[client] & (rmw_age >= 6'd3);
      select_q <= client_bit;
    end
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

  always @(posedge clk) begin
    if (step_select) begin
      head_q <= select_valid;
      kind_q <= select_kind;
      entry_q <= select_entry;
      beat_mask_q <= select_beat_mask;
      subject_q <= owner_scrub ? scrub_addr : client_addr;
      scrub_known_q <= merge_done[4];
      scrub_fix_q <= |scrub_corrected;
    end
  end

  // Compare the address with every table
  reg  [3:0] rmw_hit;
  reg  [3:0] wait_hit;
  reg        scrub_hit;

  integer i;

  always @(posedge clk) begin
    if (step_compare) begin
      for (i = 0; i < 4; i = i + 1) begin
        rmw_hit[i] <= rmw_valid[i] & (rmw_addr[i] == subject_q);
        wait_hit[i] <= wait_valid[i] & (wait_addr[i] == subject_q);
      end
      scrub_hit <= scrub_reading & (scrub_reserved == subject_q);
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

  always @(posedge clk) begin
    for (c = 0; c < 4; c = c + 1) begin
      if (plan_rmw & select_q[c]) begin
        rmw_addr[c] <= subject_q;
        rmw_seq[c] <= seq_q;
      end
      if (start_wait & select_q[c]) begin
        wait_addr[c] <= subject_q;
        wait_ahead[c] <= wait_hit;
      end
      if (plan_head) begin
        wait_ahead[c] <= wait_ahead[c] & ~select_q;
      end
    end
    if (scrub_read) begin
      scrub_reserved <= scrub_addr;
    end
  end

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
      cmd_data <= 30'd0;
      tag_push <= 1'b0;
      tag_data <= 11'd0;
      fetch_push <= 1'b0;
      fetch_old <= 1'b0;
      fetch_region <= 3'd0;
      fetch_entry <= 4'd0;
      fetch_seq <= 6'd0;
      fetch_beat_mask <= 8'd0;
      copy_push <= 1'b0;
      copy_client <= 2'd0;
      copy_entry <= 4'd0;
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
      if (client_slot) begin
        cmd_data <= {seq_q, client_op, client_cmd_addr};
      end
      if (scrub_slot) begin
        cmd_data <= {seq_q, scrub_op, scrub_cmd_addr};
      end
      if (scrub_read) begin
        cmd_data <= {seq_q, OP_READ, scrub_addr};
      end

      tag_push <= plan_client_read | plan_rmw | (scrub_slot & scrub_again) | scrub_read | drain_read;
      if (plan_head) begin
        tag_data <= {1'b0, plan_rmw ? TAG_RMW : TAG_CLIENT, client, seq_q};
      end
      if (scrub_slot | scrub_read) begin
        tag_data <= {1'b0, TAG_SCRUB, 2'd0, seq_q};
      end
      if (drain) begin
        tag_data <= {1'b1, TAG_CLIENT, drain_client, seq_q};
      end

      fetch_push <= write_planned | (scrub_slot & scrub_write_back);
      if (step_decide) begin
        fetch_seq <= seq_q;
        fetch_old <= ~plan_client_write;
        fetch_region <= owner_scrub ? REGION_SCRUB : {1'b0, client};
        fetch_entry <= entry_q;
        fetch_beat_mask <= plan_client_write ? beat_mask_q : 8'd0;
      end

      copy_push <= plan_rmw;
      if (plan_rmw) begin
        copy_client <= client;
        copy_entry <= entry_q;
      end

      plan_pop <= ({4{plan_head}} & client_bit) | ({4{drain}} & drain_pick);

      // Advance once past a burst with a pending write-back, and once more
      // past the burst that is read
      scrub_advance <= scrub_read | (scrub_next & |rmw_hit);
    end
  end

endmodule
