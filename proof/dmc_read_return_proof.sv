// Read return proof top

module dmc_read_return_proof (
  input wire         clk,
  input wire         any_align_rst_n,
  input wire         any_data_rst_n,
  input wire         any_link_up,
  input wire         any_fault_clear,
  input wire [26:0]  lane_gray,
  input wire [575:0] lane_entries,
  input wire         any_rdone_toggle,
  input wire [5:0]   any_rdone_seq,
  input wire         any_tag_push,
  input wire [10:0]  any_tag_data,
  input wire [5:0]   any_latest_seq,
  input wire [3:0]   any_copy_busy
);

  // Start both resets asserted
  reg started = 1'b0;
  reg align_rst_n = 1'b0;
  reg data_rst_n = 1'b0;

  // Drive every core-domain input from a register, as the planner, the
  // RMW unit and the link do. The lanes stay free on every step, since
  // they come from the strobe domains.
  reg         link_up = 1'b0;
  reg         fault_clear;
  reg         rdone_toggle;
  reg  [5:0]  rdone_seq;
  reg         tag_push;
  reg  [10:0] tag_data;
  reg  [5:0]  latest_seq;
  reg  [3:0]  copy_busy;

  always @(posedge clk) begin
    started <= 1'b1;
    align_rst_n <= started & any_align_rst_n;
    data_rst_n <= started & any_data_rst_n;
    link_up <= any_link_up;
    fault_clear <= any_fault_clear;
    rdone_toggle <= any_rdone_toggle;
    rdone_seq <= any_rdone_seq;
    tag_push <= any_tag_push;
    tag_data <= any_tag_data;
    latest_seq <= any_latest_seq;
    copy_busy <= any_copy_busy;
  end

  // Hold functional mode
  wire scan_en = 1'b0;

  // Connect the read alignment and the read data path as the top does
  wire         rd_valid;
  wire [143:0] rd_data;
  wire [1:0]   rd_index;
  wire [5:0]   rd_seq;
  wire         rd_fault;
  wire         rd_stall;
  wire         fault_framing;
  wire         tag_full;

  dmc_rd_align u_rd_align (
    .clk           (clk),
    .rst_n         (align_rst_n),
    .link_up       (link_up),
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
    .fault_clear   (fault_clear),
    .fault_framing (fault_framing)
  );

  dmc_rdata_path u_rdata_path (
    .clk                   (clk),
    .rst_n                 (data_rst_n),
    .link_up               (link_up),
    .fault_clear           (fault_clear),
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
    .resp_valid            (),
    .resp_data             (),
    .resp_last             (),
    .resp_error            (),
    .old_valid             (),
    .old_kind              (),
    .old_client            (),
    .old_index             (),
    .old_data              (),
    .old_corrected         (),
    .old_uncorrectable     (),
    .merge_prefetch        (),
    .merge_prefetch_client (),
    .merge_read            (),
    .merge_read_client     (),
    .merge_read_index      (),
    .error_corrected       (),
    .error_uncorrectable   ()
  );

  // Assume the protocol rules and assert the invariant, with the same
  // checker and connections as the testbench
  bind dmc_rdata_path dmc_protocol_checker #(.ASSUME(1'b1)) u_protocol_checker (
    .clk(clk), .rst_n(rst_n), .align_rst_n(dmc_read_return_proof.align_rst_n), .scan_en(scan_en), .link_up(link_up),
    .tag_push(tag_push), .tag_data(tag_data), .tag_full(tag_full), .latest_seq(latest_seq), .copy_busy(copy_busy),
    .rdone_toggle(dmc_read_return_proof.rdone_toggle), .rdone_seq(dmc_read_return_proof.rdone_seq),
    .rd_valid(rd_valid), .head_present(head_present), .tag_count(tag_count)
  );

  // Prove the lemmas that narrow the induction
  bind dmc_rdata_path dmc_read_return_lemmas u_lemmas (
    .clk(clk), .rst_n(rst_n), .link_up(link_up), .link_previous(u_protocol_checker.link_previous), .settled(u_protocol_checker.settled),
    .announced_seq(announced_seq), .latest_previous(u_protocol_checker.latest_previous),
    .tag_waiting(u_protocol_checker.tag_waiting), .read_gap(u_protocol_checker.read_gap),
    .rdone_toggle(dmc_read_return_proof.rdone_toggle), .rdone_seq(dmc_read_return_proof.rdone_seq),
    .tag_count(tag_count), .tag_write_ptr(tag_write_ptr), .tag_read_ptr(tag_read_ptr), .tag_store(tag_store),
    .head_present(head_present), .head_tag(head_tag),
    .align_state(dmc_read_return_proof.u_rd_align.state), .align_wait_count(dmc_read_return_proof.u_rd_align.wait_count),
    .align_entry_index(dmc_read_return_proof.u_rd_align.entry_index),
    .align_pending_reads(dmc_read_return_proof.u_rd_align.pending_reads), .align_rd_valid(dmc_read_return_proof.u_rd_align.rd_valid),
    .align_rd_seq(dmc_read_return_proof.u_rd_align.rd_seq), .align_rdone_last(dmc_read_return_proof.u_rd_align.rdone_last),
    .align_rdone_first(dmc_read_return_proof.u_rd_align.u_sync_rdone.stage1_q),
    .align_rdone_synced(dmc_read_return_proof.u_rd_align.rdone_synced)
  );

endmodule
