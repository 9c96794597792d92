// Reference model and scoreboard

`timescale 1ns/1ps

package dmc_reference_model_pkg;
  import dmc_bench_pkg::*;

  function automatic int modulo(int value, int base);
    int result;
    result = value % base;
    if (result < 0)
      result += base;
    return result;
  endfunction

  class expected_response;
    client_request request;
    device_op op;
    bit all_error;
    bit either;
  endclass

  class received_response;
    bit [7:0][63:0] data;
    bit [7:0] error;
    realtime done_time;
  endclass

  class slot_observation;
    int grid;
    int kind;
    device_op op;
    realtime start_time;
  endclass

  // One guess at which table and frame origin run each grid slot
  class schedule_hypothesis;
    int segment_start [$];
    int segment_origin [$];
    slot_table segment_table [$];
    int switched_serial;

    function int owner(int grid);
      for (int i = segment_start.size() - 1; i >= 0; i--)
        if (segment_start[i] <= grid)
          return segment_table[i].owner_at(modulo(grid - segment_origin[i], segment_table[i].length));
      return OWNER_IDLE;
    endfunction

    function bit frame_start(int grid);
      int last;
      last = segment_start.size() - 1;
      return modulo(grid - segment_origin[last], segment_table[last].length) == 0;
    endfunction

    function int last_switch();
      return segment_start[segment_start.size() - 1];
    endfunction

    function string image();
      string text;
      text = $sformatf("serial %0d:", switched_serial);
      foreach (segment_start[i])
        text = {text, $sformatf(" [from %0d origin %0d: %s]", segment_start[i], segment_origin[i], segment_table[i].image())};
      return text;
    endfunction

    function schedule_hypothesis copy();
      schedule_hypothesis other;
      other = new();
      foreach (segment_start[i]) begin
        other.segment_start.push_back(segment_start[i]);
        other.segment_origin.push_back(segment_origin[i]);
        other.segment_table.push_back(segment_table[i]);
      end
      other.switched_serial = switched_serial;
      return other;
    endfunction

    function bit same_as(schedule_hypothesis other);
      int last;
      int other_last;
      last = segment_start.size() - 1;
      other_last = other.segment_start.size() - 1;
      if (segment_table[last] != other.segment_table[other_last])
        return 1'b0;
      if (segment_start[last] != other.segment_start[other_last])
        return 1'b0;
      if (switched_serial != other.switched_serial)
        return 1'b0;
      return modulo(segment_origin[last] - other.segment_origin[other_last], segment_table[last].length) == 0;
    endfunction
  endclass

  class dmc_reference_model;
    int errors;
    int notes;

    // Client state
    client_request accepted [4][$];
    client_request flushed [4][$];
    client_request rmw_pending [4];
    client_request rmw_flushed [4];
    device_op rmw_old [4];
    device_op rmw_flushed_old [4];
    int rmw_grid [4];
    bit rmw_slot_reported [4];
    expected_response expected [4][$];
    received_response received [4][$];
    realtime flush_deadline;
    realtime core_reset_time;
    int executed_count [4];
    int response_count [4];
    realtime latency_max [4];
    realtime latency_sum [4];
    int latency_count [4];
    int rmw_count;
    int rmw_writeback_distance_max;
    int latency_bound_slots [4];
    int latency_checked [4];
    realtime response_time_max;
    real core_period;

    // Device-side history
    int last_write_grid [bit [21:0]];
    bit watch_on;
    bit [21:0] watch_addr;
    string watch_log [$];

    // Scrubber
    device_op scrub_read;
    int scrub_read_grid;
    bit scrub_writeback_due;
    int scrub_reads;
    int scrub_rereads;
    int scrub_writebacks;
    int scrub_beats_written;
    bit [21:0] scrub_last_addr;
    realtime scrub_last_read_time;
    bit scrub_walk_valid;
    int scrub_walk_steps;

    // Slot schedule
    schedule_hypothesis hypotheses [$];
    slot_observation observations [$];
    slot_table power_up_table;
    bit grid_valid;
    int grid_now;
    int commit_serial;
    bit commit_open;
    int commit_first_grid;
    int commit_last_grid;
    bit commit_must_switch;
    slot_table commit_table;
    bit regions_enabled;
    bit schedule_lost;
    bit schedule_debug;
    bit trace;

    // Slot use
    realtime use_from;
    realtime use_to;
    int owned_slots;
    int moved_slots;
    int refresh_slots;
    int scrub_slots_used;

    function new();
      power_up_table = new();
      power_up_table.parse("0 1 2 3 R 0 1 2 3 S");
      use_from = 1.0e12;
      use_to = 0.0;
      commit_last_grid = -1;
    endfunction

    function void error(string message);
      errors++;
      if (errors <= 60)
        $display("BENCH ERROR at %0.3f ns: %s", $realtime, message);
      else if (errors == 61)
        $display("BENCH ERROR at %0.3f ns: further errors are counted only", $realtime);
    endfunction

    function void note(string message);
      notes++;
      $display("bench: %0.3f ns: %s", $realtime, message);
    endfunction

    // ------------------------------------------------------------------
    // Slot schedule

    // Start a new slot grid at the first slot command after initialization
    function void grid_restart();
      hypotheses.delete();
      observations.delete();
      for (int align = 0; align < power_up_table.length; align++) begin
        schedule_hypothesis candidate;
        candidate = new();
        candidate.segment_start.push_back(-1000000);
        candidate.segment_origin.push_back(-align);
        candidate.segment_table.push_back(power_up_table);
        candidate.switched_serial = commit_open ? -1 : commit_serial;
        hypotheses.push_back(candidate);
      end
      // A commit may have switched the table before the first slot command
      if (commit_open)
        for (int align = 0; align < commit_table.length; align++) begin
          schedule_hypothesis candidate;
          candidate = new();
          candidate.segment_start.push_back(-1000000);
          candidate.segment_origin.push_back(-align);
          candidate.segment_table.push_back(commit_table);
          candidate.switched_serial = commit_serial;
          hypotheses.push_back(candidate);
        end
      grid_valid = 1'b1;
      grid_now = 0;
      schedule_lost = 1'b0;
    endfunction

    function void commit_written(slot_table next_table);
      commit_serial++;
      commit_open = 1'b1;
      commit_first_grid = grid_now + 1;
      commit_last_grid = -1;
      commit_must_switch = 1'b0;
      commit_table = next_table;
    endfunction

    function void commit_done_seen();
      if (!commit_open)
        return;
      commit_last_grid = grid_now + 3;
      commit_must_switch = 1'b1;
    endfunction

    function void commit_refused_seen();
      schedule_hypothesis kept [$];
      commit_open = 1'b0;
      foreach (hypotheses[i])
        if (hypotheses[i].switched_serial != commit_serial)
          kept.push_back(hypotheses[i]);
      hypotheses = kept;
    endfunction

    // An APB reset during a commit: it may or may not have been applied
    function void commit_abandoned();
      if (!commit_open)
        return;
      if (commit_last_grid < 0)
        commit_last_grid = grid_now + 3;
    endfunction

    function bit owner_allows(int owner, slot_observation observation);
      if (observation.kind == 1)
        return owner == OWNER_REFRESH;
      if (owner == OWNER_REFRESH)
        return 1'b0;
      if (observation.kind == 0)
        return 1'b1;
      if (owner == OWNER_SCRUB)
        return 1'b1;
      if (owner > 3)
        return 1'b0;
      if (regions_enabled && observation.op.addr[21:19] != {owner[1:0], 1'b1})
        return 1'b0;
      return 1'b1;
    endfunction

    function void observe_slot(int grid, int kind, device_op op, realtime start_time);
      slot_observation observation;
      schedule_hypothesis kept [$];
      if (!grid_valid)
        return;
      observation = new();
      observation.grid = grid;
      observation.kind = kind;
      observation.op = op;
      observation.start_time = start_time;
      grid_now = grid + 1;

      // Spawn a switch at every frame start while a commit is open
      if (commit_open && grid >= commit_first_grid && (commit_last_grid < 0 || grid <= commit_last_grid)) begin
        int count;
        count = hypotheses.size();
        for (int i = 0; i < count; i++) begin
          if (hypotheses[i].switched_serial != commit_serial && hypotheses[i].frame_start(grid)) begin
            schedule_hypothesis switched;
            switched = hypotheses[i].copy();
            switched.segment_start.push_back(grid);
            switched.segment_origin.push_back(grid);
            switched.segment_table.push_back(commit_table);
            switched.switched_serial = commit_serial;
            hypotheses.push_back(switched);
          end
        end
      end
      if (commit_open && commit_last_grid >= 0 && grid >= commit_last_grid) begin
        commit_open = 1'b0;
        if (commit_must_switch) begin
          foreach (hypotheses[i])
            if (hypotheses[i].switched_serial == commit_serial)
              kept.push_back(hypotheses[i]);
          hypotheses = kept;
          kept.delete();
        end
      end

      // Keep the guesses that this slot agrees with
      foreach (hypotheses[i]) begin
        bit duplicate;
        if (!owner_allows(hypotheses[i].owner(grid), observation))
          continue;
        duplicate = 1'b0;
        foreach (kept[j])
          if (kept[j].same_as(hypotheses[i]))
            duplicate = 1'b1;
        if (!duplicate)
          kept.push_back(hypotheses[i]);
      end
      if (kept.size() == 0 && !schedule_lost) begin
        schedule_lost = 1'b1;
        error($sformatf("slot %0d (%s at the devices) fits no slot table that can be active; the schedule is lost from here",
                        grid, kind == 0 ? string'("nothing") : kind == 1 ? string'("REFRESH") : op.write ? string'("a write") : string'("a read")));
      end
      if (kept.size() > 0)
        hypotheses = kept;
      if (schedule_debug) begin
        $display("schedule: slot %0d kind %0d addr 0x%06h, %0d guesses", grid, kind, kind == 2 ? op.addr : 22'h0, hypotheses.size());
        foreach (hypotheses[i])
          $display("schedule:   %s", hypotheses[i].image());
      end
      observations.push_back(observation);
      process();
    endfunction

    function void process();
      while (observations.size() > 0 && !schedule_lost) begin
        slot_observation observation;
        int owner;
        bit agree;
        observation = observations[0];
        if (observation.kind == 2 && !observation.op.complete)
          break;
        owner = hypotheses[0].owner(observation.grid);
        agree = 1'b1;
        foreach (hypotheses[i])
          if (hypotheses[i].owner(observation.grid) != owner)
            agree = 1'b0;
        if (!agree)
          break;
        void'(observations.pop_front());
        attribute(observation, owner);
      end
      trim_hypotheses();
    endfunction

    function void trim_hypotheses();
      int oldest;
      oldest = observations.size() > 0 ? observations[0].grid : grid_now;
      foreach (hypotheses[i])
        while (hypotheses[i].segment_start.size() > 1 && hypotheses[i].segment_start[1] <= oldest) begin
          void'(hypotheses[i].segment_start.pop_front());
          void'(hypotheses[i].segment_origin.pop_front());
          void'(hypotheses[i].segment_table.pop_front());
        end
    endfunction

    // Frame position of a grid slot, or -1 while the guesses disagree
    function int frame_position(int grid);
      int position;
      int last;
      if (hypotheses.size() == 0)
        return -1;
      last = hypotheses[0].segment_start.size() - 1;
      position = modulo(grid - hypotheses[0].segment_origin[last], hypotheses[0].segment_table[last].length);
      foreach (hypotheses[i]) begin
        int other_last;
        other_last = hypotheses[i].segment_start.size() - 1;
        if (modulo(grid - hypotheses[i].segment_origin[other_last], hypotheses[i].segment_table[other_last].length) != position)
          return -1;
      end
      return position;
    endfunction

    function bit table_switch_since(int grid);
      foreach (hypotheses[i])
        if (hypotheses[i].last_switch() > grid)
          return 1'b1;
      return 1'b0;
    endfunction

    function void op_completed();
      process();
    endfunction

    // ------------------------------------------------------------------
    // Attribution of executed slots

    function void attribute(slot_observation observation, int owner);
      if (owner < 4)
        check_rmw_slot(owner, observation);
      if (observation.start_time >= use_from && observation.start_time < use_to) begin
        if (owner < 4) begin
          owned_slots++;
          if (observation.kind == 2)
            moved_slots++;
        end
      end
      if (observation.kind == 1)
        refresh_slots++;
      if (observation.kind != 2)
        return;
      if (owner < 4)
        client_op(owner, observation.op, observation.grid);
      else if (owner == OWNER_SCRUB)
        scrub_op(observation.op, observation.grid);
      else
        error($sformatf("access to burst 0x%06h in slot %0d, which is a %s slot", observation.op.addr,
                        observation.grid, owner_name(owner)));
    endfunction

    function void check_rmw_slot(int client, slot_observation observation);
      client_request request;
      request = rmw_pending[client];
      if (request == null || rmw_slot_reported[client])
        return;
      if (observation.grid < rmw_grid[client] + 3)
        return;
      if (table_switch_since(rmw_grid[client]))
        return;
      if (observation.kind == 2 && observation.op.write && observation.op.addr == request.addr)
        return;
      rmw_slot_reported[client] = 1'b1;
      error($sformatf("client%0d read-modify-write of burst 0x%06h read in slot %0d is not written back in slot %0d, its first own slot at or after k+3",
                      client, request.addr, rmw_grid[client], observation.grid));
    endfunction

    function string op_image(device_op op);
      return $sformatf("%s of burst 0x%06h", op.write ? string'("write") : string'("read"), op.addr);
    endfunction

    function void client_op(int client, device_op op, int grid);
      client_request request;
      bit want_write;

      // Write-back of this client's read-modify-write
      if (trace)
        $display("model: slot %0d client%0d %s", grid, client, op_image(op));
      if (watch_on && op.addr == watch_addr)
        watch_log.push_back($sformatf("c%0d %s", client, op.write ? string'("write") : string'("read")));
      if (rmw_pending[client] != null && op.write && op.addr == rmw_pending[client].addr) begin
        check_rmw_writeback(client, rmw_pending[client], rmw_old[client], op, grid - rmw_grid[client]);
        rmw_pending[client] = null;
        last_write_grid[op.addr] = grid;
        return;
      end

      // Atomicity of every pending read-modify-write
      for (int other = 0; other < 4; other++)
        if (rmw_pending[other] != null && rmw_pending[other].addr == op.addr)
          error($sformatf("client%0d %s in slot %0d between the old read (slot %0d) and the write-back of client%0d's byte-masked write",
                          client, op_image(op), grid, rmw_grid[other], other));

      // Requests dropped by a core reset may still finish in the slots already started
      if (op.act_time <= flush_deadline) begin
        if (rmw_flushed[client] != null && op.write && op.addr == rmw_flushed[client].addr) begin
          check_rmw_writeback(client, rmw_flushed[client], rmw_flushed_old[client], op, 3);
          rmw_flushed[client] = null;
          last_write_grid[op.addr] = grid;
          return;
        end
        if (flushed[client].size() > 0) begin
          request = flushed[client].pop_front();
          want_write = request.kind == KIND_FULL || request.kind == KIND_BEAT_MASKED;
          if (op.write != want_write || op.addr != request.addr)
            error($sformatf("client%0d slot %0d after a core reset executed a %s, expected the %s of burst 0x%06h or nothing",
                            client, grid, op_image(op), kind_name(request.kind), request.addr));
          else if (op.write) begin
            if (!request.beats_complete)
              error($sformatf("client%0d write of burst 0x%06h executed although its beats were cut off by a core reset",
                              client, request.addr));
            check_direct_write(client, request, op);
            last_write_grid[op.addr] = grid;
          end
          return;
        end
      end

      if (accepted[client].size() == 0) begin
        error($sformatf("client%0d slot %0d executed a %s, but the client has no accepted request left",
                        client, grid, op_image(op)));
        return;
      end
      request = accepted[client].pop_front();
      executed_count[client]++;
      check_latency(client, request, op);
      want_write = request.kind == KIND_FULL || request.kind == KIND_BEAT_MASKED;
      if (op.write != want_write || op.addr != request.addr) begin
        error($sformatf("client%0d slot %0d executed a %s, but its oldest request (number %0d) is a %s of burst 0x%06h",
                        client, grid, op_image(op), request.id, kind_name(request.kind), request.addr));
        return;
      end
      case (request.kind)
        KIND_READ: begin
          expected_response response;
          response = new();
          response.request = request;
          response.op = op;
          expected[client].push_back(response);
          match_responses(client);
        end
        KIND_FULL, KIND_BEAT_MASKED: begin
          if (!request.beats_complete)
            error($sformatf("client%0d write of burst 0x%06h executed before its eight beats were taken", client, request.addr));
          check_direct_write(client, request, op);
          last_write_grid[op.addr] = grid;
        end
        default: begin
          if (rmw_pending[client] != null)
            error($sformatf("client%0d started a second read-modify-write (burst 0x%06h) while the one of burst 0x%06h is pending",
                            client, request.addr, rmw_pending[client].addr));
          rmw_pending[client] = request;
          rmw_old[client] = op;
          rmw_grid[client] = grid;
          rmw_slot_reported[client] = 1'b0;
          rmw_count++;
          if (trace)
            $display("model: slot %0d client%0d starts a read-modify-write of burst 0x%06h", grid, client, op.addr);
        end
      endcase
    endfunction

    // Check the slot start against the bound of 2 + (q + 1)(H_c - 2) slots
    function void check_latency(int client, client_request request, device_op op);
      realtime ready_time;
      realtime latency;
      realtime bound;
      ready_time = request.kind == KIND_READ ? request.accept_time : request.beats_time;
      latency = op.act_time - ready_time;
      latency_sum[client] += latency;
      latency_count[client]++;
      if (latency > latency_max[client])
        latency_max[client] = latency;
      if (latency_bound_slots[client] == 0)
        return;
      latency_checked[client]++;
      bound = (2 + (request.queue_ahead + 1) * (latency_bound_slots[client] - 2)) * 160.0;
      if (latency > bound)
        error($sformatf("client%0d %s of burst 0x%06h started %0.1f ns after it was ready with %0d requests ahead, bound %0.1f ns",
                        client, kind_name(request.kind), request.addr, latency, request.queue_ahead, bound));
    endfunction

    // Compare one captured burst with the expected codewords and beat masks
    function void compare_burst(string what, device_op op, bit [7:0][71:0] words, bit [7:0] masked, bit [7:0] either_mask);
      int reported;
      reported = 0;
      for (int beat = 0; beat < 8; beat++) begin
        bit [8:0] lanes_masked;
        lanes_masked = op.wmask[beat];
        if (either_mask[beat] && lanes_masked == 9'h1FF)
          continue;
        if (masked[beat] && !either_mask[beat]) begin
          if (lanes_masked != 9'h1FF && reported < 2) begin
            error($sformatf("%s: beat %0d must not be written, lanes written %09b", what, beat, ~lanes_masked));
            reported++;
          end
          continue;
        end
        if (lanes_masked != 9'h000) begin
          if (reported < 2)
            error($sformatf("%s: beat %0d must be written on all lanes, masked lanes %09b", what, beat, lanes_masked));
          reported++;
          continue;
        end
        if (op.wdata[beat] != words[beat]) begin
          if (reported < 2)
            error($sformatf("%s: beat %0d written 0x%018h, expected 0x%018h", what, beat, op.wdata[beat], words[beat]));
          reported++;
        end
      end
    endfunction

    function void check_direct_write(int client, client_request request, device_op op);
      bit [7:0][71:0] words;
      bit [7:0] masked;
      for (int beat = 0; beat < 8; beat++) begin
        masked[beat] = request.strobes[8*beat +: 8] == 8'h00;
        words[beat] = ecc_encode(request.data[beat]);
      end
      compare_burst($sformatf("client%0d %s of burst 0x%06h (request %0d)", client, kind_name(request.kind),
                              request.addr, request.id), op, words, masked, 8'h00);
    endfunction

    function void check_rmw_writeback(int client, client_request request, device_op old, device_op op, int distance);
      bit [7:0][71:0] words;
      bit [7:0] masked;
      for (int beat = 0; beat < 8; beat++) begin
        decoded_t decoded;
        bit [7:0] strobes;
        word_t merged;
        decoded = ecc_decode(old.raw[beat]);
        strobes = request.strobes[8*beat +: 8];
        masked[beat] = (decoded.uncorrectable || old.framing_fault) && strobes != 8'hFF;
        for (int byte_index = 0; byte_index < 8; byte_index++)
          merged[8*byte_index +: 8] = strobes[byte_index] ? request.data[beat][8*byte_index +: 8]
                                                          : decoded.data[8*byte_index +: 8];
        words[beat] = ecc_encode(merged);
      end
      if (distance > rmw_writeback_distance_max)
        rmw_writeback_distance_max = distance;
      compare_burst($sformatf("client%0d read-modify-write of burst 0x%06h (request %0d)", client, request.addr, request.id),
                    op, words, masked, 8'h00);
    endfunction

    function void scrub_op(device_op op, int grid);
      if (!op.write) begin
        scrub_reads++;
        if (scrub_read != null && scrub_writeback_due && op.addr != scrub_read.addr) begin
          bit stale;
          stale = last_write_grid.exists(scrub_read.addr) && last_write_grid[scrub_read.addr] > scrub_read_grid;
          if (!stale)
            error($sformatf("scrub read of burst 0x%06h in slot %0d, but the corrected beats of burst 0x%06h (read in slot %0d) were not written back",
                            op.addr, grid, scrub_read.addr, scrub_read_grid));
        end
        // The walk may start again after a core reset
        if (scrub_walk_valid && scrub_last_read_time <= flush_deadline && op.act_time > flush_deadline)
          scrub_walk_valid = 1'b0;
        scrub_last_read_time = op.act_time;
        if (scrub_walk_valid) begin
          if (op.addr == scrub_last_addr)
            scrub_rereads++;
          else if (op.addr == scrub_last_addr + 22'd1 || op.addr == scrub_last_addr + 22'd2)
            scrub_walk_steps++;
          else
            error($sformatf("scrub walk went from burst 0x%06h to 0x%06h", scrub_last_addr, op.addr));
        end
        scrub_walk_valid = 1'b1;
        scrub_last_addr = op.addr;
        scrub_read = op;
        scrub_read_grid = grid;
        scrub_writeback_due = 1'b0;
        if (!op.framing_fault)
          for (int beat = 0; beat < 8; beat++) begin
            decoded_t decoded;
            decoded = ecc_decode(op.raw[beat]);
            if (decoded.corrected && !decoded.check_only)
              scrub_writeback_due = 1'b1;
          end
        return;
      end

      if (scrub_read == null || scrub_read.addr != op.addr) begin
        error($sformatf("scrub slot %0d wrote burst 0x%06h without a scrub read of it", grid, op.addr));
        return;
      end
      if (last_write_grid.exists(op.addr) && last_write_grid[op.addr] > scrub_read_grid)
        error($sformatf("scrub write-back of burst 0x%06h in slot %0d overwrites client data written in slot %0d, after the scrub read in slot %0d",
                        op.addr, grid, last_write_grid[op.addr], scrub_read_grid));
      begin
        bit [7:0][71:0] words;
        bit [7:0] masked;
        bit [7:0] either_mask;
        for (int beat = 0; beat < 8; beat++) begin
          decoded_t decoded;
          decoded = ecc_decode(scrub_read.raw[beat]);
          words[beat] = ecc_encode(decoded.data);
          masked[beat] = scrub_read.framing_fault || decoded.uncorrectable || !decoded.corrected;
          either_mask[beat] = decoded.check_only && !scrub_read.framing_fault;
          if (!masked[beat] && !either_mask[beat])
            scrub_beats_written++;
        end
        if (masked == 8'hFF && either_mask == 8'h00)
          error($sformatf("scrub write-back of burst 0x%06h in slot %0d, but no beat of its read was corrected", op.addr, grid));
        else
          compare_burst($sformatf("scrub write-back of burst 0x%06h", op.addr), op, words, masked, either_mask);
      end
      scrub_writebacks++;
      scrub_read = null;
      scrub_writeback_due = 1'b0;
    endfunction

    // ------------------------------------------------------------------
    // Client ports

    function void client_accept(client_request request);
      int client;
      client = request.client;
      request.accepted = 1'b1;
      request.queue_ahead = accepted[client].size();
      accepted[client].push_back(request);
    endfunction

    function void client_response(int client, bit [7:0][63:0] data, bit [7:0] error_flags);
      received_response response;
      response = new();
      response.data = data;
      response.error = error_flags;
      response.done_time = $realtime;
      received[client].push_back(response);
      match_responses(client);
    endfunction

    function void match_responses(int client);
      while (expected[client].size() > 0 && received[client].size() > 0) begin
        expected_response want;
        received_response got;
        want = expected[client].pop_front();
        got = received[client].pop_front();
        response_count[client]++;
        compare_response(client, want, got);
      end
    endfunction

    function void compare_response(int client, expected_response want, received_response got);
      string what;
      string problem;
      realtime port_time;
      what = $sformatf("client%0d read of burst 0x%06h (request %0d)", client, want.request.addr, want.request.id);
      if (want.all_error) begin
        if (got.error != 8'hFF)
          error($sformatf("%s: expected eight error beats, error flags %08b", what, got.error));
        return;
      end
      if (want.either && got.error == 8'hFF)
        return;
      problem = "";
      // The last beat reached the port one core cycle before the bench took it
      port_time = got.done_time - core_period - want.op.act_time;
      if (port_time > response_time_max)
        response_time_max = port_time;
      if (port_time > 304.0 + 0.01)
        problem = $sformatf("last beat at the port %0.1f ns after the slot start, more than 304 ns", port_time);
      else if (want.either) begin
        for (int beat = 0; beat < 8 && problem == ""; beat++) begin
          decoded_t decoded;
          decoded = ecc_decode(want.op.raw[beat]);
          if (!got.error[beat] && (want.op.framing_fault || decoded.uncorrectable || got.data[beat] != decoded.data))
            problem = $sformatf("read in flight at the memory reset: beat %0d without rsp_error carries 0x%016h, expected 0x%016h",
                                beat, got.data[beat], decoded.data);
        end
      end
      else if (want.op.framing_fault) begin
        if (got.error != 8'hFF)
          problem = $sformatf("the read had a strobe framing fault, but the error flags are %08b", got.error);
      end
      else begin
        for (int beat = 0; beat < 8 && problem == ""; beat++) begin
          decoded_t decoded;
          decoded = ecc_decode(want.op.raw[beat]);
          if (got.error[beat] != decoded.uncorrectable)
            problem = $sformatf("beat %0d error flag %0d, expected %0d (codeword 0x%018h)", beat, got.error[beat],
                                decoded.uncorrectable, want.op.raw[beat]);
          else if (got.data[beat] != decoded.data)
            problem = $sformatf("beat %0d data 0x%016h, expected 0x%016h (codeword at the pins 0x%018h)", beat,
                                got.data[beat], decoded.data, want.op.raw[beat]);
        end
      end
      if (problem != "")
        error($sformatf("%s: %s", what, problem));
    endfunction

    // ------------------------------------------------------------------
    // Resets

    function void core_reset_asserted();
      core_reset_time = $realtime;
      flush_deadline = $realtime + 400.0;
      for (int client = 0; client < 4; client++) begin
        flushed[client] = accepted[client];
        accepted[client].delete();
        rmw_flushed[client] = rmw_pending[client];
        rmw_flushed_old[client] = rmw_old[client];
        rmw_pending[client] = null;
        expected[client].delete();
        received[client].delete();
      end
      scrub_walk_valid = 1'b0;
      scrub_writeback_due = 1'b0;
    endfunction

    function void mem_reset_asserted();
      process();
      if (observations.size() > 0)
        note($sformatf("%0d slots before the memory reset were not attributed", observations.size()));
      observations.delete();
      hypotheses.delete();
      grid_valid = 1'b0;
      commit_open = 1'b0;
      for (int client = 0; client < 4; client++) begin
        for (int i = 0; i < expected[client].size(); i++)
          expected[client][i].either = 1'b1;
        for (int i = 0; i < accepted[client].size(); i++) begin
          if (accepted[client][i].kind == KIND_READ) begin
            expected_response response;
            response = new();
            response.request = accepted[client][i];
            response.all_error = 1'b1;
            expected[client].push_back(response);
          end
        end
        accepted[client].delete();
        flushed[client].delete();
        rmw_pending[client] = null;
        rmw_flushed[client] = null;
        match_responses(client);
      end
      scrub_read = null;
      scrub_walk_valid = 1'b0;
      scrub_writeback_due = 1'b0;
      last_write_grid.delete();
    endfunction

    // ------------------------------------------------------------------
    // Queries and the final report

    function bit client_idle(int client);
      bit no_rmw;
      no_rmw = rmw_pending[client] == null;
      return accepted[client].size() == 0 && expected[client].size() == 0 && no_rmw;
    endfunction

    function bit all_idle();
      for (int client = 0; client < 4; client++)
        if (!client_idle(client))
          return 1'b0;
      return 1'b1;
    endfunction

    function void final_check();
      process();
      if (observations.size() > 0)
        error($sformatf("%0d slots could not be attributed to a slot owner (first: slot %0d)", observations.size(),
                        observations[0].grid));
      for (int client = 0; client < 4; client++) begin
        if (accepted[client].size() > 0)
          error($sformatf("client%0d: %0d accepted requests never executed (first: %s of burst 0x%06h)", client,
                          accepted[client].size(), kind_name(accepted[client][0].kind), accepted[client][0].addr));
        if (expected[client].size() > 0)
          error($sformatf("client%0d: %0d reads executed or owed but not answered (first: burst 0x%06h)", client,
                          expected[client].size(), expected[client][0].request.addr));
        if (received[client].size() > 0)
          error($sformatf("client%0d: %0d responses with no read to answer", client, received[client].size()));
        if (rmw_pending[client] != null)
          error($sformatf("client%0d: read-modify-write of burst 0x%06h never written back", client,
                          rmw_pending[client].addr));
      end
    endfunction

    function void print_summary();
      for (int client = 0; client < 4; client++)
        $display("bench: client%0d executed %0d, answered %0d, latency to ACT max %0.1f ns mean %0.1f ns", client,
                 executed_count[client], response_count[client], latency_max[client],
                 latency_count[client] > 0 ? latency_sum[client] / latency_count[client] : 0.0);
      $display("bench: read-modify-writes %0d, longest write-back distance %0d slots", rmw_count,
               rmw_writeback_distance_max);
      $display("bench: scrub reads %0d (again %0d, walk steps %0d), write-backs %0d, corrected beats written %0d",
               scrub_reads, scrub_rereads, scrub_walk_steps, scrub_writebacks, scrub_beats_written);
      $display("bench: refresh slots %0d, latest last read beat at the port %0.1f ns after its slot start",
               refresh_slots, response_time_max);
    endfunction
  endclass

  dmc_reference_model model;

endpackage
