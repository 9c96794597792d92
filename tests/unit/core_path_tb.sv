// Core datapath unit test

`timescale 1ns/1ps

module core_path_tb;

  `include "dmc_ecc_columns.vh"

  parameter QUEUE_DEPTH = 8;

  reg clk = 1'b0;
  reg rst_n = 1'b0;
  reg link_up = 1'b1;

  always #3.571 clk = ~clk;

  integer cycle = 0;
  integer errors = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Client ports
  reg  [3:0]   req_valid = 4'd0;
  reg  [3:0]   req_write = 4'd0;
  reg  [87:0]  req_addr = 88'd0;
  wire [3:0]   req_ready;
  reg  [3:0]   wr_valid = 4'd0;
  reg  [255:0] wr_data = 256'd0;
  reg  [31:0]  wr_strb = 32'd0;
  wire [3:0]   wr_ready;
  wire [3:0]   rsp_valid;
  wire [255:0] rsp_data;
  wire [3:0]   rsp_last;
  wire [3:0]   rsp_error;

  // Planner side, driven by the test
  wire [3:0]   head_valid;
  wire [7:0]   head_kind;
  wire [87:0]  head_addr;
  wire [15:0]  head_entry;
  wire [31:0]  head_beat_mask;
  reg  [3:0]   plan_pop = 4'd0;
  wire [3:0]   busy;

  reg          tag_push = 1'b0;
  reg  [10:0]  tag_data = 11'd0;
  reg  [5:0]   latest_seq = 6'd0;
  wire         tag_full;

  reg          copy_push = 1'b0;
  reg  [1:0]   copy_client = 2'd0;
  reg  [3:0]   copy_entry = 4'd0;

  reg          fetch_push = 1'b0;
  reg          fetch_old = 1'b0;
  reg  [2:0]   fetch_region = 3'd0;
  reg  [3:0]   fetch_entry = 4'd0;
  reg  [5:0]   fetch_seq = 6'd0;
  reg  [7:0]   fetch_beat_mask = 8'd0;
  wire         fetch_full;

  reg          fault_clear = 1'b0;

  // Read crossing exit, driven by the test
  reg          rd_valid = 1'b0;
  reg  [143:0] rd_data = 144'd0;
  reg  [1:0]   rd_index = 2'd0;
  reg  [5:0]   rd_seq = 6'd0;
  reg          rd_fault = 1'b0;
  wire         rd_stall;

  // Interconnect
  wire [3:0]   resp_valid;
  wire [63:0]  resp_data;
  wire         resp_last;
  wire         resp_error;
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

  genvar c;
  generate
    for (c = 0; c < 4; c = c + 1) begin : g_client
      wire        sram_enable;
      wire        sram_write;
      wire [7:0]  sram_addr;
      wire [63:0] sram_wdata;
      wire [63:0] sram_rdata;

      dmc_client #(
        .QUEUE_DEPTH (QUEUE_DEPTH)
      ) u_client (
        .clk            (clk),
        .rst_n          (rst_n),
        .link_up        (link_up),
        .enable         (1'b1),
        .scan_en        (1'b0),
        .req_valid      (req_valid[c]),
        .req_ready      (req_ready[c]),
        .req_write      (req_write[c]),
        .req_addr       (req_addr[22*c +: 22]),
        .wr_valid       (wr_valid[c]),
        .wr_ready       (wr_ready[c]),
        .wr_data        (wr_data[64*c +: 64]),
        .wr_strb        (wr_strb[8*c +: 8]),
        .rsp_valid      (rsp_valid[c]),
        .rsp_data       (rsp_data[64*c +: 64]),
        .rsp_last       (rsp_last[c]),
        .rsp_error      (rsp_error[c]),
        .head_valid     (head_valid[c]),
        .head_kind      (head_kind[2*c +: 2]),
        .head_addr      (head_addr[22*c +: 22]),
        .head_entry     (head_entry[4*c +: 4]),
        .head_beat_mask (head_beat_mask[8*c +: 8]),
        .plan_pop       (plan_pop[c]),
        .busy           (busy[c]),
        .resp_valid     (resp_valid[c]),
        .resp_data      (resp_data),
        .resp_last      (resp_last),
        .resp_error     (resp_error),
        .sram_enable    (sram_enable),
        .sram_write     (sram_write),
        .sram_addr      (sram_addr),
        .sram_wdata     (sram_wdata),
        .sram_rdata     (sram_rdata),
        .fetch_req      (client_fetch_req[c]),
        .fetch_addr     (client_fetch_addr[7*c +: 7]),
        .fetch_grant    (client_fetch_grant[c]),
        .release_fetch  (release_fetch[c]),
        .copy_req       (client_copy_req[c]),
        .copy_addr      (client_copy_addr[7*c +: 7]),
        .copy_grant     (client_copy_grant[c]),
        .release_copy   (release_copy[c]),
        .copy_strobes   (client_copy_strobes[8*c +: 8]),
        .read_data      (client_read_data[64*c +: 64])
      );

      dmc_sram_256x64 u_sram (
        .clk   (clk),
        .enable(sram_enable),
        .write (sram_write),
        .addr  (sram_addr),
        .wdata (sram_wdata),
        .rdata (sram_rdata)
      );
    end
  endgenerate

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
  wire         error_corrected;
  wire         error_uncorrectable;
  wire [3:0]   copy_busy;

  dmc_rdata_path u_rdata_path (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .scan_en               (1'b0),
    .link_up               (link_up),
    .fault_clear           (fault_clear),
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

  wire [4:0]   merge_done;
  wire [7:0]   scrub_corrected;
  wire [7:0]   scrub_uncorrectable;
  wire [39:0]  writeback_mask;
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

  dmc_rmw u_rmw (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .scan_en               (1'b0),
    .link_up               (link_up),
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
    .copy_busy             (copy_busy),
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
    .clk   (clk),
    .enable(merge_enable),
    .write (merge_write),
    .addr  (merge_addr),
    .wdata (merge_wdata),
    .rdata (merge_rdata)
  );

  dmc_sram_256x64 u_sram_old (
    .clk   (clk),
    .enable(old_enable),
    .write (old_write),
    .addr  (old_addr),
    .wdata (old_wdata),
    .rdata (old_rdata)
  );

  wire         wdata_push;
  wire [151:0] wdata_data;
  reg  [151:0] wdata_fifo [$];
  wire [3:0]   wdata_level = wdata_fifo.size();

  dmc_wdata_path u_wdata_path (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en               (1'b0),
    .link_up            (link_up),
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

  // Collect the write-data FIFO
  always @(posedge clk) begin
    if (wdata_push) begin
      if (wdata_fifo.size() >= 8) begin
        errors = errors + 1;
        $display("ERROR cycle %0d: push into a full write-data FIFO", cycle);
      end
      wdata_fifo.push_back(wdata_data);
    end
  end

  // Reference encoder
  function automatic [71:0] encode;
    input [63:0] data;
    integer position;
    reg [7:0] check;
    begin
      check = 8'd0;
      for (position = 0; position < 64; position = position + 1) begin
        if (data[position]) begin
          check = check ^ ecc_column(position);
        end
      end
      encode = {check, data};
    end
  endfunction

  // DRAM image: eight codewords per burst
  reg [575:0] dram [int];

  function automatic [575:0] encode_burst;
    input [511:0] data;
    integer beat;
    begin
      for (beat = 0; beat < 8; beat = beat + 1) begin
        encode_burst[72 * beat +: 72] = encode(data[64 * beat +: 64]);
      end
    end
  endfunction

  // Response monitor: beats with the edge at which they were seen
  reg [63:0] rsp_beats [4][$];
  reg        rsp_errors [4][$];
  reg        rsp_lasts [4][$];
  integer    rsp_edges [4][$];
  integer    monitor_client;

  always @(posedge clk) begin
    for (monitor_client = 0; monitor_client < 4; monitor_client = monitor_client + 1) begin
      if (rsp_valid[monitor_client]) begin
        rsp_beats[monitor_client].push_back(rsp_data[64 * monitor_client +: 64]);
        rsp_errors[monitor_client].push_back(rsp_error[monitor_client]);
        rsp_lasts[monitor_client].push_back(rsp_last[monitor_client]);
        rsp_edges[monitor_client].push_back(cycle);
      end
    end
  end

  task automatic fail;
    input [511:0] message;
    begin
      errors = errors + 1;
      $display("ERROR cycle %0d: %0s", cycle, message);
    end
  endtask

  // Client port drivers
  task automatic client_request;
    input integer client;
    input         write;
    input [21:0]  addr;
    begin
      @(negedge clk);
      req_valid[client] = 1'b1;
      req_write[client] = write;
      req_addr[22 * client +: 22] = addr;
      @(posedge clk);
      while (!req_ready[client]) begin
        @(posedge clk);
      end
      @(negedge clk);
      req_valid[client] = 1'b0;
    end
  endtask

  task automatic client_write;
    input integer client;
    input [21:0]  addr;
    input [511:0] data;
    input [63:0]  strobes;
    integer beat;
    begin
      client_request(client, 1'b1, addr);
      for (beat = 0; beat < 8; beat = beat + 1) begin
        wr_valid[client] = 1'b1;
        wr_data[64 * client +: 64] = data[64 * beat +: 64];
        wr_strb[8 * client +: 8] = strobes[8 * beat +: 8];
        @(posedge clk);
        while (!wr_ready[client]) begin
          @(posedge clk);
        end
        @(negedge clk);
      end
      wr_valid[client] = 1'b0;
    end
  endtask

  // Planner actions
  task automatic take_head;
    input  integer client;
    output [1:0]  kind;
    output [3:0]  entry;
    output [21:0] addr;
    output [7:0]  beat_mask;
    integer waited;
    begin
      waited = 0;
      while (!head_valid[client] && waited < 200) begin
        @(negedge clk);
        waited = waited + 1;
      end
      if (!head_valid[client]) begin
        fail("no head appeared");
      end
      kind = head_kind[2 * client +: 2];
      entry = head_entry[4 * client +: 4];
      addr = head_addr[22 * client +: 22];
      beat_mask = head_beat_mask[8 * client +: 8];
      plan_pop[client] = 1'b1;
      @(negedge clk);
      plan_pop[client] = 1'b0;
    end
  endtask

  task automatic push_tag;
    input        failed;
    input [1:0]  kind;
    input [1:0]  client;
    input [5:0]  seq;
    begin
      tag_push = 1'b1;
      tag_data = {failed, kind, client, seq};
      @(negedge clk);
      tag_push = 1'b0;
    end
  endtask

  task automatic push_fetch;
    input       old;
    input [2:0] region;
    input [3:0] entry;
    input [5:0] seq;
    input [7:0] mask;
    begin
      while (fetch_full) begin
        @(negedge clk);
      end
      fetch_push = 1'b1;
      fetch_old = old;
      fetch_region = region;
      fetch_entry = entry;
      fetch_seq = seq;
      fetch_beat_mask = mask;
      @(negedge clk);
      fetch_push = 1'b0;
    end
  endtask

  task automatic push_copy;
    input [1:0] client;
    input [3:0] entry;
    begin
      copy_push = 1'b1;
      copy_client = client;
      copy_entry = entry;
      @(negedge clk);
      copy_push = 1'b0;
    end
  endtask

  // Write slot: take four entries of one seq and write them with DM
  task automatic write_slot;
    input [21:0] addr;
    input [5:0]  seq;
    output [7:0] mask;
    output [575:0] written;
    integer entry;
    integer waited;
    reg [151:0] item;
    reg [575:0] image;
    begin
      waited = 0;
      while (wdata_fifo.size() < 4 && waited < 400) begin
        @(negedge clk);
        waited = waited + 1;
      end
      if (wdata_fifo.size() < 4) begin
        fail("write data did not arrive");
      end
      image = dram.exists(addr) ? dram[addr] : 576'd0;
      for (entry = 0; entry < 4; entry = entry + 1) begin
        item = wdata_fifo.pop_front();
        if (item[151:146] !== seq) begin
          fail("write entry with the wrong sequence number");
        end
        mask[2 * entry +: 2] = item[145:144];
        written[144 * entry +: 144] = item[143:0];
        if (!item[144]) begin
          image[144 * entry +: 72] = item[71:0];
        end
        if (!item[145]) begin
          image[144 * entry + 72 +: 72] = item[143:72];
        end
      end
      dram[addr] = image;
    end
  endtask

  // Read crossing: four entries, one every second cycle, held while stalled
  integer exit_edges [$];

  task automatic deliver;
    input [575:0] burst;
    input [5:0]   seq;
    input         fault;
    integer entry;
    begin
      for (entry = 0; entry < 4; entry = entry + 1) begin
        @(negedge clk);
        rd_valid = 1'b1;
        rd_data = burst[144 * entry +: 144];
        rd_index = entry;
        rd_seq = seq;
        rd_fault = fault;
        exit_edges.push_back(cycle);
        @(posedge clk);
        while (rd_stall) begin
          @(posedge clk);
        end
        @(negedge clk);
        rd_valid = 1'b0;
      end
    end
  endtask

  // Check one client's eight beats against the expected data
  task automatic expect_response;
    input integer client;
    input [511:0] data;
    input [7:0]   error_beats;
    input         check_latency;
    integer beat;
    integer waited;
    integer exit_edge;
    reg [63:0] got;
    begin
      waited = 0;
      while (rsp_beats[client].size() < 8 && waited < 400) begin
        @(negedge clk);
        waited = waited + 1;
      end
      if (rsp_beats[client].size() < 8) begin
        fail("response incomplete");
      end else begin
        for (beat = 0; beat < 8; beat = beat + 1) begin
          got = rsp_beats[client].pop_front();
          if (rsp_errors[client].pop_front() !== error_beats[beat]) begin
            fail("rsp_error differs");
          end
          if (rsp_lasts[client].pop_front() !== (beat == 7)) begin
            fail("rsp_last differs");
          end
          if (!error_beats[beat] && got !== data[64 * beat +: 64]) begin
            $display("beat %0d got %h want %h", beat, got, data[64 * beat +: 64]);
            fail("response data differs");
          end
          if (check_latency) begin
            if (beat % 2 == 0) begin
              exit_edge = exit_edges.pop_front();
            end
            // The monitor samples the cycle count before its update, so the
            // beat loaded at exit edge + 3 shows as a difference of 3.
            waited = rsp_edges[client].pop_front() - exit_edge;
            if (waited != 3 + beat % 2) begin
              $display("beat %0d latency %0d", beat, waited + 1);
              fail("response latency is not 4 cycles from the exit register");
            end
          end else begin
            waited = rsp_edges[client].pop_front();
          end
        end
      end
    end
  endtask

  // Flip one bit of each of the chosen beats
  function automatic [575:0] flip_single;
    input [575:0] burst;
    input [7:0]   beats;
    input integer seed;
    integer beat;
    begin
      flip_single = burst;
      for (beat = 0; beat < 8; beat = beat + 1) begin
        if (beats[beat]) begin
          flip_single[72 * beat + ((seed + 29 * beat) % 72)] = ~flip_single[72 * beat + ((seed + 29 * beat) % 72)];
        end
      end
    end
  endfunction

  function automatic [575:0] flip_double;
    input [575:0] burst;
    input [7:0]   beats;
    integer beat;
    begin
      flip_double = burst;
      for (beat = 0; beat < 8; beat = beat + 1) begin
        if (beats[beat]) begin
          flip_double[72 * beat + 3] = ~flip_double[72 * beat + 3];
          flip_double[72 * beat + 40 + beat] = ~flip_double[72 * beat + 40 + beat];
        end
      end
    end
  endfunction

  function automatic [511:0] merge_bytes;
    input [511:0] old_bytes;
    input [511:0] new_bytes;
    input [63:0]  strobes;
    integer position;
    begin
      for (position = 0; position < 64; position = position + 1) begin
        merge_bytes[8 * position +: 8] = strobes[position] ? new_bytes[8 * position +: 8] : old_bytes[8 * position +: 8];
      end
    end
  endfunction

  function automatic [511:0] burst_data;
    input [575:0] burst;
    integer beat;
    begin
      for (beat = 0; beat < 8; beat = beat + 1) begin
        burst_data[64 * beat +: 64] = burst[72 * beat +: 64];
      end
    end
  endfunction

  function automatic [511:0] random_data;
    input integer unused;
    integer word;
    begin
      for (word = 0; word < 16; word = word + 1) begin
        random_data[32 * word +: 32] = $urandom;
      end
      random_data = random_data ^ unused;
    end
  endfunction

  // Check that every codeword of a written burst is clean
  task automatic expect_clean;
    input [575:0] written;
    input [7:0]   mask;
    input [511:0] data;
    integer beat;
    begin
      for (beat = 0; beat < 8; beat = beat + 1) begin
        if (!mask[beat] && written[72 * beat +: 72] !== encode(data[64 * beat +: 64])) begin
          $display("beat %0d wrote %h want %h", beat, written[72 * beat +: 72], encode(data[64 * beat +: 64]));
          fail("written codeword differs");
        end
      end
    end
  endtask

  // Full write of one burst through client 0 or 1
  task automatic full_write;
    input integer client;
    input [21:0]  addr;
    input [511:0] data;
    input [5:0]   seq;
    reg [1:0]  kind;
    reg [3:0]  entry;
    reg [21:0] head;
    reg [7:0]  beat_mask;
    reg [7:0]  mask;
    reg [575:0] written;
    begin
      client_write(client, addr, data, ~64'd0);
      take_head(client, kind, entry, head, beat_mask);
      if (kind !== 2'd1 || head !== addr || beat_mask !== 8'd0) begin
        fail("full write presented with the wrong kind, address or mask");
      end
      push_fetch(1'b0, client, entry, seq, beat_mask);
      write_slot(addr, seq, mask, written);
      if (mask !== 8'd0) begin
        fail("full write carries DM");
      end
      expect_clean(written, mask, data);
    end
  endtask

  // Read of one burst with a chosen corruption
  task automatic client_read;
    input integer client;
    input [21:0]  addr;
    input [575:0] burst;
    input [5:0]   seq;
    input         fault;
    reg [1:0]  kind;
    reg [3:0]  entry;
    reg [21:0] head;
    reg [7:0]  beat_mask;
    begin
      client_request(client, 1'b0, addr);
      take_head(client, kind, entry, head, beat_mask);
      if (kind !== 2'd0 || head !== addr) begin
        fail("read presented with the wrong kind or address");
      end
      push_tag(1'b0, 2'd0, client, seq);
      latest_seq = seq;
      repeat (6) @(negedge clk);
      deliver(burst, seq, fault);
    end
  endtask

  // Byte-masked write through a read-modify-write, returning the write-back
  task automatic masked_write;
    input integer client;
    input [21:0]  addr;
    input [511:0] data;
    input [63:0]  strobes;
    input [575:0] old_burst;
    input         fault;
    input [5:0]   seq;
    output [7:0]  mask;
    output [575:0] written;
    reg [1:0]  kind;
    reg [3:0]  entry;
    reg [21:0] head;
    reg [7:0]  beat_mask;
    integer waited;
    begin
      client_write(client, addr, data, strobes);
      take_head(client, kind, entry, head, beat_mask);
      if (kind !== 2'd3) begin
        fail("byte-masked write not presented as such");
      end
      push_copy(client, entry);
      push_tag(1'b0, 2'd1, client, seq);
      latest_seq = seq;
      repeat (40) @(negedge clk);
      deliver(old_burst, seq, fault);
      push_fetch(1'b1, client, 4'd0, seq + 6'd3, 8'd0);
      waited = 0;
      while (!merge_done[client] && waited < 100) begin
        @(negedge clk);
        waited = waited + 1;
      end
      if (!merge_done[client]) begin
        fail("merge never done");
      end
      write_slot(addr, seq + 6'd3, mask, written);
    end
  endtask

  reg [511:0] data_a;
  reg [511:0] data_b;
  reg [511:0] expected;
  reg [575:0] burst;
  reg [575:0] written;
  reg [63:0]  strobes;
  reg [63:0]  second_strobes;
  reg [7:0]   mask;
  reg [1:0]   kind;
  reg [3:0]   entry;
  reg [21:0]  head;
  reg [7:0]   beat_mask;
  integer     round;
  integer     beat;

  initial begin
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    // Full write, then a read with a single-bit error in every beat
    $display("full write and corrected read");
    data_a = random_data(1);
    full_write(0, 22'h012345, data_a, 6'd1);
    client_read(0, 22'h012345, flip_single(dram[22'h012345], 8'hFF, 5), 6'd2, 1'b0);
    expect_response(0, data_a, 8'h00, 1'b1);
    if (!error_corrected || error_uncorrectable) begin
      fail("sticky flags after single-bit errors");
    end

    // Every single-bit position of the first beat over nine reads
    $display("single-bit positions through the read path");
    for (round = 0; round < 9; round = round + 1) begin
      burst = dram[22'h012345];
      for (beat = 0; beat < 8; beat = beat + 1) begin
        burst[72 * beat + 8 * round + beat] = ~burst[72 * beat + 8 * round + beat];
      end
      client_read(1, 22'h012345, burst, 6'd3 + round, 1'b0);
      expect_response(1, data_a, 8'h00, 1'b1);
    end

    // Double-bit error in beat 5 only, then clear the sticky flags
    $display("uncorrectable beat and sticky flags");
    client_read(0, 22'h012345, flip_double(dram[22'h012345], 8'h20), 6'd12, 1'b0);
    expect_response(0, data_a, 8'h20, 1'b1);
    if (!error_uncorrectable) begin
      fail("error_uncorrectable not set");
    end
    fault_clear = 1'b1;
    @(negedge clk);
    fault_clear = 1'b0;
    @(negedge clk);
    if (error_corrected || error_uncorrectable) begin
      fail("sticky flags not cleared");
    end

    // Framing fault on a client read marks all eight beats
    $display("framing fault on a client read");
    client_read(0, 22'h012345, dram[22'h012345], 6'd13, 1'b1);
    expect_response(0, data_a, 8'hFF, 1'b1);

    // Beat-masked write: DM on the beats without strobes
    $display("beat-masked write");
    data_b = random_data(2);
    strobes = ~64'd0;
    strobes[8 * 2 +: 8] = 8'h00;
    strobes[8 * 5 +: 8] = 8'h00;
    client_write(1, 22'h012345, data_b, strobes);
    take_head(1, kind, entry, head, beat_mask);
    if (kind !== 2'd2 || beat_mask !== 8'h24) begin
      fail("beat-masked write presented wrongly");
    end
    push_fetch(1'b0, 3'd1, entry, 6'd14, beat_mask);
    write_slot(22'h012345, 6'd14, mask, written);
    if (mask !== 8'h24) begin
      fail("beat-masked write has the wrong DM");
    end
    expected = merge_bytes(data_a, data_b, strobes);
    expect_clean(written, mask, data_b);
    client_read(1, 22'h012345, dram[22'h012345], 6'd15, 1'b0);
    expect_response(1, expected, 8'h00, 1'b1);

    // Read-modify-write over clean old data
    $display("read-modify-write over clean data");
    data_a = expected;
    data_b = random_data(3);
    strobes = {$urandom, $urandom};
    masked_write(0, 22'h012345, data_b, strobes, flip_single(dram[22'h012345], 8'h11, 9), 1'b0, 6'd16, mask, written);
    expected = merge_bytes(data_a, data_b, strobes);
    if (mask !== 8'h00) begin
      fail("write-back over clean data carries DM");
    end
    expect_clean(written, mask, expected);

    // Uncorrectable old beats: fully strobed beats still take the new data
    $display("read-modify-write over uncorrectable data");
    data_b = random_data(4);
    strobes = ~64'd0;
    strobes[63:56] = 8'h0F;
    masked_write(1, 22'h000777, data_b, strobes, flip_double(encode_burst(random_data(5)), 8'hFF), 1'b0, 6'd20, mask, written);
    if (mask !== 8'h80) begin
      $display("mask %h", mask);
      fail("write-back DM over uncorrectable data");
    end
    expect_clean(written, mask, data_b);

    // Framing fault on the old read: partial beats stay unwritten
    $display("read-modify-write with a framing fault");
    data_b = random_data(6);
    strobes = ~64'd0;
    strobes[8 * 1 +: 8] = 8'h3C;
    strobes[8 * 3 +: 8] = 8'h01;
    masked_write(2, 22'h012345, data_b, strobes, dram[22'h012345], 1'b1, 6'd24, mask, written);
    if (mask !== 8'h0A) begin
      $display("mask %h", mask);
      fail("write-back DM after a framing fault");
    end
    expect_clean(written, mask, data_b);

    // Scrub read with one data and one check-bit error
    $display("scrub read and write-back");
    burst = dram[22'h012345];
    expected = burst_data(burst);
    burst[72 * 3 + 17] = ~burst[72 * 3 + 17];
    burst[72 * 6 + 66] = ~burst[72 * 6 + 66];
    push_tag(1'b0, 2'd2, 2'd0, 6'd28);
    latest_seq = 6'd28;
    repeat (4) @(negedge clk);
    if (merge_done[4]) begin
      fail("scrub result shown before the read");
    end
    deliver(burst, 6'd28, 1'b0);
    repeat (12) @(negedge clk);
    if (!merge_done[4] || scrub_corrected !== 8'h48 || scrub_uncorrectable !== 8'h00 || writeback_mask[39:32] !== 8'hB7) begin
      $display("done %b corrected %h uncorrectable %h mask %h", merge_done[4], scrub_corrected, scrub_uncorrectable, writeback_mask[39:32]);
      fail("scrub result");
    end
    dram[22'h012345] = burst;
    push_fetch(1'b1, 3'd4, 4'd0, 6'd32, 8'd0);
    write_slot(22'h012345, 6'd32, mask, written);
    expect_clean(written, mask, expected);
    if (dram[22'h012345] !== encode_burst(expected)) begin
      fail("scrub write-back did not repair the burst");
    end

    // Scrub read with a framing fault writes nothing back
    $display("scrub read with a framing fault");
    push_tag(1'b0, 2'd2, 2'd0, 6'd33);
    latest_seq = 6'd33;
    repeat (4) @(negedge clk);
    deliver(flip_single(dram[22'h012345], 8'h01, 3), 6'd33, 1'b1);
    repeat (12) @(negedge clk);
    if (scrub_corrected !== 8'h00 || scrub_uncorrectable !== 8'hFF || writeback_mask[39:32] !== 8'hFF) begin
      fail("scrub result after a framing fault");
    end

    // Error responses: a failed tag, an expired tag, a tag older than the entry
    $display("error responses for reads that never ran");
    push_tag(1'b1, 2'd0, 2'd3, 6'd34);
    expect_response(3, 512'd0, 8'hFF, 1'b0);
    push_tag(1'b0, 2'd0, 2'd3, 6'd35);
    latest_seq = 6'd41;
    expect_response(3, 512'd0, 8'hFF, 1'b0);
    latest_seq = 6'd42;
    push_tag(1'b0, 2'd0, 2'd2, 6'd41);
    push_tag(1'b0, 2'd0, 2'd2, 6'd42);
    repeat (4) @(negedge clk);
    deliver(dram[22'h012345], 6'd42, 1'b0);
    expect_response(2, 512'd0, 8'hFF, 1'b0);
    expect_response(2, burst_data(dram[22'h012345]), 8'h00, 1'b0);
    exit_edges.delete();

    // An entry without a tag is dropped
    $display("entry without a tag");
    deliver(dram[22'h012345], 6'd50, 1'b0);
    repeat (10) @(negedge clk);
    for (round = 0; round < 4; round = round + 1) begin
      if (rsp_beats[round].size() != 0) begin
        fail("an untagged entry produced a response");
      end
    end
    exit_edges.delete();

    // Two RMWs whose old data arrives before their copies are done
    $display("back-to-back read-modify-writes of two clients");
    data_a = random_data(7);
    data_b = random_data(8);
    strobes = {$urandom, $urandom};
    second_strobes = {$urandom, $urandom};
    dram[22'h000100] = encode_burst(random_data(9));
    dram[22'h000200] = encode_burst(random_data(10));
    client_write(0, 22'h000100, data_a, strobes);
    client_write(1, 22'h000200, data_b, second_strobes);
    take_head(0, kind, entry, head, beat_mask);
    push_copy(2'd0, entry);
    push_tag(1'b0, 2'd1, 2'd0, 6'd44);
    take_head(1, kind, entry, head, beat_mask);
    push_copy(2'd1, entry);
    push_tag(1'b0, 2'd1, 2'd1, 6'd45);
    latest_seq = 6'd45;
    deliver(flip_single(dram[22'h000100], 8'h81, 11), 6'd44, 1'b0);
    deliver(dram[22'h000200], 6'd45, 1'b0);
    push_fetch(1'b1, 3'd0, 4'd0, 6'd47, 8'd0);
    push_fetch(1'b1, 3'd1, 4'd0, 6'd48, 8'd0);
    expected = merge_bytes(burst_data(dram[22'h000100]), data_a, strobes);
    write_slot(22'h000100, 6'd47, mask, written);
    if (mask !== 8'h00) begin
      fail("first write-back carries DM");
    end
    expect_clean(written, mask, expected);
    expected = merge_bytes(burst_data(dram[22'h000200]), data_b, second_strobes);
    write_slot(22'h000200, 6'd48, mask, written);
    if (mask !== 8'h00) begin
      fail("second write-back carries DM");
    end
    expect_clean(written, mask, expected);
    exit_edges.delete();

    // An RMW whose old read never ran: its tag expires and every old beat
    // counts as uncorrectable
    $display("read-modify-write whose old read expired");
    data_a = random_data(12);
    strobes = ~64'd0;
    strobes[8 * 4 +: 8] = 8'h80;
    client_write(2, 22'h000300, data_a, strobes);
    take_head(2, kind, entry, head, beat_mask);
    push_copy(2'd2, entry);
    push_tag(1'b0, 2'd1, 2'd2, 6'd50);
    latest_seq = 6'd56;
    push_fetch(1'b1, 3'd2, 4'd0, 6'd53, 8'd0);
    write_slot(22'h000300, 6'd53, mask, written);
    if (mask !== 8'h10) begin
      $display("mask %h", mask);
      fail("write-back DM after an expired old read");
    end
    expect_clean(written, mask, data_a);

    // Link down: queued writes are dropped, reads answered with errors
    $display("drain while the link is down");
    client_write(0, 22'h000400, random_data(13), ~64'd0);
    client_request(1, 1'b0, 22'h000400);
    @(negedge clk);
    link_up = 1'b0;
    take_head(0, kind, entry, head, beat_mask);
    push_fetch(1'b0, 3'd0, entry, 6'd57, 8'd0);
    take_head(1, kind, entry, head, beat_mask);
    push_tag(1'b1, 2'd0, 2'd1, 6'd57);
    expect_response(1, 512'd0, 8'hFF, 1'b0);
    repeat (10) @(negedge clk);
    if (busy[0] || busy[1] || wdata_fifo.size() != 0 || merge_done != 5'd0) begin
      fail("drain left state behind");
    end
    link_up = 1'b1;
    repeat (4) @(negedge clk);
    data_a = random_data(14);
    full_write(0, 22'h000400, data_a, 6'd60);
    client_read(0, 22'h000400, dram[22'h000400], 6'd61, 1'b0);
    expect_response(0, data_a, 8'h00, 1'b1);

    // Fill the queue of client 3 and check that it refuses more
    $display("queue depth and order");
    for (round = 0; round < QUEUE_DEPTH; round = round + 1) begin
      client_request(3, 1'b0, 22'h100 + round);
    end
    repeat (3) @(negedge clk);
    if (req_ready[3]) begin
      fail("req_ready with a full queue");
    end
    for (round = 0; round < QUEUE_DEPTH; round = round + 1) begin
      take_head(3, kind, entry, head, beat_mask);
      if (head !== 22'h100 + round) begin
        fail("queue order");
      end
    end
    repeat (3) @(negedge clk);
    if (!req_ready[3] || busy[3]) begin
      fail("queue not free after planning every read");
    end

    repeat (10) @(negedge clk);
    if (wdata_fifo.size() != 0) begin
      fail("write-data entries left over");
    end
    if (errors == 0) begin
      $display("CORE PATH PASS");
    end else begin
      $display("CORE PATH FAIL: %0d errors", errors);
      $fatal(1, "core path test failed");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #400000;
    $display("CORE PATH FAIL: watchdog");
    $fatal(1, "watchdog");
  end

endmodule
