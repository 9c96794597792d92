// Planner unit test

`timescale 1ns/1ps

module planner_tb;

  localparam [21:0] BURST_X = 22'h12345;
  localparam [21:0] BURST_Y = 22'h00007;

  localparam [1:0] KIND_READ = 2'd0;
  localparam [1:0] KIND_FULL = 2'd1;
  localparam [1:0] KIND_BYTE = 2'd3;

  localparam [1:0] OP_IDLE = 2'd0;
  localparam [1:0] OP_READ = 2'd1;
  localparam [1:0] OP_WRITE = 2'd2;

  reg clk = 1'b0;
  reg rst_n = 1'b0;
  reg link_up = 1'b0;

  always #3.571 clk = ~clk;

  // Announcements
  reg       ann_toggle = 1'b0;
  reg [2:0] ann_owner = 3'd7;
  reg [5:0] ann_seq = 6'd0;

  // Client heads, one request deep
  reg  [3:0]  head_valid = 4'd0;
  reg  [7:0]  head_kind = 8'd0;
  reg  [87:0] head_addr = 88'd0;
  reg  [15:0] head_entry = 16'd0;
  reg  [31:0] head_beat_mask = 32'd0;
  wire [3:0]  plan_pop;
  wire [3:0]  client_busy;

  wire        cmd_push;
  wire [29:0] cmd_data;
  wire        tag_push;
  wire [10:0] tag_data;
  wire [5:0]  latest_seq;
  wire        fetch_push;
  wire        fetch_old;
  wire [2:0]  fetch_region;
  wire [3:0]  fetch_entry;
  wire [5:0]  fetch_seq;
  wire [7:0]  fetch_beat_mask;
  wire        copy_push;
  wire [1:0]  copy_client;
  wire [3:0]  copy_entry;

  reg  [4:0]  merge_done = 5'd0;
  reg  [7:0]  scrub_corrected = 8'd0;
  reg         tag_full = 1'b0;
  wire [21:0] scrub_addr;
  wire        scrub_advance;

  dmc_planner u_planner (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (1'b0),
    .link_up             (link_up),
    .client_enable       (4'hF),
    .ann_toggle          (ann_toggle),
    .ann_index           (5'd0),
    .ann_owner           (ann_owner),
    .ann_seq             (ann_seq),
    .head_valid          (head_valid),
    .head_kind           (head_kind),
    .head_addr           (head_addr),
    .head_entry          (head_entry),
    .head_beat_mask      (head_beat_mask),
    .plan_pop            (plan_pop),
    .queue_busy          (head_valid),
    .client_busy         (client_busy),
    .cmd_push            (cmd_push),
    .cmd_data            (cmd_data),
    .cmd_full            (1'b0),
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
    .fetch_full          (1'b0),
    .copy_push           (copy_push),
    .copy_client         (copy_client),
    .copy_entry          (copy_entry),
    .merge_done          (merge_done),
    .scrub_corrected     (scrub_corrected),
    .scrub_uncorrectable (8'd0),
    .scrub_addr          (scrub_addr),
    .scrub_advance       (scrub_advance)
  );

  dmc_scrubber u_scrubber (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .scrub_advance (scrub_advance),
    .scrub_addr    (scrub_addr)
  );

  // Collect what one announcement produced
  integer     errors = 0;
  integer     cmd_count;
  reg  [29:0] last_cmd;
  integer     tag_count;
  reg  [10:0] last_tag;
  integer     fetch_count;
  reg  [2:0]  last_fetch_region;
  reg         last_fetch_old;
  integer     copy_count;
  reg  [3:0]  pops;

  always @(posedge clk) begin
    if (cmd_push) begin
      cmd_count = cmd_count + 1;
      last_cmd = cmd_data;
    end
    if (tag_push) begin
      tag_count = tag_count + 1;
      last_tag = tag_data;
    end
    if (fetch_push) begin
      fetch_count = fetch_count + 1;
      last_fetch_region = fetch_region;
      last_fetch_old = fetch_old;
    end
    if (copy_push) begin
      copy_count = copy_count + 1;
    end
    pops = pops | plan_pop;
  end

  // Drop a popped head, as the client does
  always @(posedge clk) begin
    head_valid <= head_valid & ~plan_pop;
  end

  task automatic set_head(input integer client, input [1:0] kind, input [21:0] addr);
    @(negedge clk);
    head_valid[client] = 1'b1;
    head_kind[2*client +: 2] = kind;
    head_addr[22*client +: 22] = addr;
    head_entry[4*client +: 4] = client[3:0];
  endtask

  task automatic announce(input [2:0] owner, input [5:0] seq);
    @(negedge clk);
    cmd_count = 0;
    tag_count = 0;
    fetch_count = 0;
    copy_count = 0;
    pops = 4'd0;
    ann_owner = owner;
    ann_seq = seq;
    ann_toggle = ~ann_toggle;
    repeat (22) @(posedge clk);
  endtask

  task automatic expect_cmd(input [511:0] step, input [1:0] op, input [21:0] addr, input [3:0] popped);
    if (cmd_count != 1 || last_cmd[23:22] != op || last_cmd[21:0] != addr
        || last_cmd[29:24] != ann_seq || pops != popped) begin
      $display("FAIL %0s: %0d descriptors, op %0d addr %h seq %0d, pops %b; expected op %0d addr %h pops %b",
               step, cmd_count, last_cmd[23:22], last_cmd[21:0], last_cmd[29:24], pops, op, addr, popped);
      errors = errors + 1;
    end else begin
      $display("ok   %0s", step);
    end
  endtask

  task automatic expect_tag(input [511:0] step, input [1:0] kind, input [1:0] client);
    if (tag_count != 1 || last_tag[10] || last_tag[9:8] != kind || last_tag[7:6] != client) begin
      $display("FAIL %0s: %0d tags, last %h", step, tag_count, last_tag);
      errors = errors + 1;
    end
  endtask

  // A bad order on the command line must make the test fail
  reg bad_order;

  initial begin
    bad_order = $test$plusargs("bad_order");
    repeat (4) @(posedge clk);
    // Release the reset after the edge, as the reset synchronizer does
    rst_n <= 1'b1;
    repeat (4) @(posedge clk);
    link_up = 1'b1;
    repeat (4) @(posedge clk);

    $display("step: read-modify-write of X by client 0");
    set_head(0, KIND_BYTE, BURST_X);
    announce(3'd0, 6'd1);
    expect_cmd("client 0 old read", OP_READ, BURST_X, 4'b0001);
    expect_tag("client 0 old read tag", 2'd1, 2'd0);
    if (copy_count != 1) begin
      $display("FAIL client 0 copy missing");
      errors = errors + 1;
    end

    $display("step: clients 1 and 2 wait on X, in that order");
    set_head(1, KIND_READ, BURST_X);
    set_head(2, KIND_BYTE, BURST_X);
    announce(3'd1, 6'd2);
    expect_cmd("client 1 waits", OP_IDLE, 22'd0, 4'b0000);
    announce(3'd2, 6'd3);
    expect_cmd("client 2 waits", OP_IDLE, 22'd0, 4'b0000);
    if (client_busy[2:1] != 2'b11) begin
      $display("FAIL waiting clients not busy");
      errors = errors + 1;
    end

    $display("step: client 0 writes back at k + 3 and then waits behind both");
    set_head(0, KIND_READ, BURST_X);
    announce(3'd0, 6'd4);
    expect_cmd("client 0 write-back", OP_WRITE, BURST_X, 4'b0000);
    if (fetch_count != 1 || !last_fetch_old || last_fetch_region != 3'd0) begin
      $display("FAIL client 0 write-back fetch");
      errors = errors + 1;
    end
    announce(3'd0, 6'd5);
    expect_cmd("client 0 waits behind 1 and 2", OP_IDLE, 22'd0, 4'b0000);

    if (bad_order) begin
      announce(3'd1, 6'd6);
      expect_cmd("client 1 read (bad order: expected before client 2)", OP_IDLE, 22'd0, 4'b0000);
    end else begin
      announce(3'd2, 6'd6);
      expect_cmd("client 2 still behind client 1", OP_IDLE, 22'd0, 4'b0000);
      announce(3'd1, 6'd7);
      expect_cmd("client 1 read of X", OP_READ, BURST_X, 4'b0010);
      expect_tag("client 1 read tag", 2'd0, 2'd1);
    end
    announce(3'd2, 6'd8);
    expect_cmd("client 2 old read", OP_READ, BURST_X, 4'b0100);
    announce(3'd0, 6'd9);
    expect_cmd("client 0 waits on client 2's write-back", OP_IDLE, 22'd0, 4'b0000);
    announce(3'd2, 6'd10);
    expect_cmd("client 2 not yet due", OP_IDLE, 22'd0, 4'b0000);
    announce(3'd2, 6'd11);
    expect_cmd("client 2 write-back", OP_WRITE, BURST_X, 4'b0000);
    announce(3'd0, 6'd12);
    expect_cmd("client 0 read of X", OP_READ, BURST_X, 4'b0001);

    $display("step: scrub read, client write makes it stale, read again, write back");
    announce(3'd5, 6'd13);
    expect_cmd("scrub read of burst 0", OP_READ, 22'd0, 4'b0000);
    expect_tag("scrub tag", 2'd2, 2'd0);
    set_head(3, KIND_FULL, 22'd0);
    announce(3'd3, 6'd14);
    expect_cmd("client 3 write of burst 0", OP_WRITE, 22'd0, 4'b1000);
    merge_done[4] = 1'b1;
    scrub_corrected = 8'h04;
    announce(3'd5, 6'd15);
    expect_cmd("stale scrub read again", OP_READ, 22'd0, 4'b0000);
    announce(3'd5, 6'd16);
    expect_cmd("scrub write-back", OP_WRITE, 22'd0, 4'b0000);
    if (fetch_count != 1 || last_fetch_region != 3'd4) begin
      $display("FAIL scrub write-back fetch");
      errors = errors + 1;
    end

    $display("step: scrub skips a burst with a pending write-back");
    set_head(1, KIND_BYTE, 22'd1);
    announce(3'd1, 6'd17);
    expect_cmd("client 1 old read of burst 1", OP_READ, 22'd1, 4'b0010);
    merge_done[4] = 1'b0;
    announce(3'd5, 6'd18);
    expect_cmd("scrub read skips to burst 2", OP_READ, 22'd2, 4'b0000);

    $display("step: refresh and idle slots write nothing");
    announce(3'd4, 6'd19);
    if (cmd_count != 0) begin
      $display("FAIL refresh slot wrote a descriptor");
      errors = errors + 1;
    end

    $display("step: drain while the link is down");
    set_head(3, KIND_READ, BURST_Y);
    set_head(0, KIND_FULL, BURST_Y);
    @(negedge clk);
    tag_count = 0;
    pops = 4'd0;
    link_up = 1'b0;
    repeat (10) @(posedge clk);
    if (pops != 4'b1001 || tag_count != 1 || !last_tag[10] || last_tag[7:6] != 2'd3 || client_busy[1]) begin
      $display("FAIL drain: pops %b tags %0d last %h busy %b", pops, tag_count, last_tag, client_busy);
      errors = errors + 1;
    end else begin
      $display("ok   drain");
    end

    if (errors == 0) begin
      $display("PLANNER PASS");
    end else begin
      $display("PLANNER FAIL, %0d errors", errors);
      $error("planner unit test failed");
    end
    $finish;
  end

endmodule
