// Read return proof lemmas

// Each lemma is a fact of the read alignment and the read data path that holds from reset and is
// proved with the invariant. They only narrow the states that induction starts from.
module dmc_read_return_lemmas (
  input wire        clk,
  input wire        rst_n,
  input wire        link_up,
  input wire        link_previous,
  input wire        settled,
  input wire [5:0]  announced_seq,
  input wire [5:0]  latest_previous,
  input wire [3:0]  tag_waiting,
  input wire [5:0]  read_gap,
  input wire        rdone_toggle,
  input wire [5:0]  rdone_seq,
  input wire [3:0]  tag_count,
  input wire [2:0]  tag_write_ptr,
  input wire [2:0]  tag_read_ptr,
  input wire [87:0] tag_store,
  input wire        head_present,
  input wire [10:0] head_tag,
  input wire [1:0]  align_state,
  input wire [1:0]  align_wait_count,
  input wire [1:0]  align_entry_index,
  input wire [1:0]  align_pending_reads,
  input wire        align_rd_valid,
  input wire [5:0]  align_rd_seq,
  input wire        align_rdone_last,
  input wire        align_rdone_first,
  input wire        align_rdone_synced
);

  wire [5:0] delivered_age = latest_previous - align_rd_seq;
  wire [5:0] done_age = latest_previous - rdone_seq;
  wire       read_in_flight = rdone_toggle != align_rdone_last || align_pending_reads != 2'd0 || align_state == 2'd1;

  // Find a good tag of one sequence number at the head or in the FIFO
  function automatic logic queued(input logic [5:0] seq);
    logic found;
    logic [2:0] slot;
    found = head_present && !head_tag[10] && head_tag[5:0] == seq;
    for (int entry = 0; entry < 8; entry++) begin
      slot = tag_read_ptr + entry[2:0];
      if (entry < tag_count && !tag_store[11 * slot + 10] && tag_store[11 * slot +: 6] == seq)
        found = 1'b1;
    end
    return found;
  endfunction

  // Check that every failed tag in the queue is a client tag
  function automatic logic failed_client_only();
    logic [2:0] slot;
    logic       result;
    result = !(head_present && head_tag[10] && head_tag[9:8] != 2'd0);
    for (int entry = 0; entry < 8; entry++) begin
      slot = tag_read_ptr + entry[2:0];
      if (entry < tag_count && tag_store[11 * slot + 10] && tag_store[11 * slot + 8 +: 2] != 2'd0)
        result = 1'b0;
    end
    return result;
  endfunction

  // Account for a queued tag: its read is not done, on its way, or being delivered
  function automatic logic accounted(input logic [5:0] seq);
    logic [5:0] age;
    age = latest_previous - seq;
    return (age <= 6'd3 && tag_waiting[age[1:0]]) ||
           (read_in_flight && seq == rdone_seq) ||
           (align_state == 2'd2 && seq == align_rd_seq);
  endfunction

  // Check that every good tag in the queue is accounted for and none share a sequence number
  function automatic logic distinct();
    logic [5:0] seqs [0:8];
    logic       held [0:8];
    logic [2:0] slot;
    logic       result;
    seqs[8] = head_tag[5:0];
    held[8] = head_present && !head_tag[10];
    for (int entry = 0; entry < 8; entry++) begin
      slot = tag_read_ptr + entry[2:0];
      seqs[entry] = tag_store[11 * slot +: 6];
      held[entry] = entry < tag_count && !tag_store[11 * slot + 10];
    end
    result = 1'b1;
    for (int first = 0; first < 9; first++)
      if (held[first] && !accounted(seqs[first]))
        result = 1'b0;
    for (int first = 0; first < 9; first++)
      for (int second = first + 1; second < 9; second++)
        if (held[first] && held[second] && seqs[first] == seqs[second])
          result = 1'b0;
    return result;
  endfunction


  always @(posedge clk) begin
    if (rst_n) begin
      // Keep the alignment state in its three codes
      state_valid: assert (align_state != 2'd3);

      // Present an entry only while delivering
      valid_in_delivery: assert (!align_rd_valid || align_state == 2'd2);

      // Wait at most two cycles, from the first entry
      wait_short: assert (align_state != 2'd1 || (align_wait_count <= 2'd1 && align_entry_index == 2'd0));

      // Stay idle after a cycle with the link down
      idle_after_link_down: assert (link_previous || (align_state == 2'd0 && !align_rd_valid && align_pending_reads == 2'd0));

      // Copy the announced sequence number in step with the checker
      announced_in_step: assert (announced_seq == latest_previous);

      // Count the tag FIFO by its pointers
      tag_pointers: assert (tag_count <= 4'd8 && tag_write_ptr == tag_read_ptr + tag_count[2:0]);

      // Take at most one read-done at a time
      one_pending: assert (align_pending_reads <= 2'd1);

      // Keep every waiting tag in the queue
      waiting_0_queued: assert (!(settled && tag_waiting[0]) || queued(latest_previous));
      waiting_1_queued: assert (!(settled && tag_waiting[1]) || queued(latest_previous - 6'd1));
      waiting_2_queued: assert (!(settled && tag_waiting[2]) || queued(latest_previous - 6'd2));
      waiting_3_queued: assert (!(settled && tag_waiting[3]) || queued(latest_previous - 6'd3));

      // Keep the tag of a read-done on its way in the queue, young enough
      done_queued: assert (!(settled && read_in_flight) ||
                           (queued(rdone_seq) && done_age >= 6'd1 && done_age <= 6'd4));

      // Deliver a read within two slots of its read-done
      pending_recent: assert (!(settled && align_pending_reads != 2'd0) || read_gap <= 6'd30);
      delivery_recent: assert (!(settled && align_state != 2'd0 && align_pending_reads == 2'd0) || read_gap <= 6'd40);

      // Hold failed tags of clients only
      failed_client: assert (failed_client_only());

      // Hold only tags that are accounted for, each sequence number at most once
      queue_distinct: assert (!settled || distinct());

      // Keep the tag of the read being delivered in the queue, young enough
      delivered_queued: assert (!(settled && align_state == 2'd2) ||
                                (queued(align_rd_seq) && delivered_age >= 6'd2 && delivered_age <= 6'd5));
    end
  end

endmodule
