// Client port driver and response monitor

`timescale 1ns/1ps

module dmc_client_driver #(
  parameter int CLIENT = 0
) (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        mem_rst_n,
  output logic        req_valid,
  input  logic        req_ready,
  output logic        req_write,
  output logic [21:0] req_addr,
  output logic        wr_valid,
  input  logic        wr_ready,
  output logic [63:0] wr_data,
  output logic [7:0]  wr_strb,
  input  logic        rsp_valid,
  input  logic [63:0] rsp_data,
  input  logic        rsp_last,
  input  logic        rsp_error
);
  import dmc_bench_pkg::*;
  import dmc_reference_model_pkg::*;

  client_request current;
  client_request writing;
  int beat_index;
  int writing_mem_epoch;
  bit [7:0][63:0] response_data;
  bit [7:0] response_error;
  int response_beats;
  int gap_percent;
  bit disabled;
  realtime disabled_since;
  longint cycle;
  longint accepted_count;
  longint beats_taken;

  initial begin
    beat_index = 0;
    writing_mem_epoch = 0;
    response_data = '0;
    response_error = '0;
    response_beats = 0;
    gap_percent = 0;
    disabled = 1'b0;
    disabled_since = 0.0;
    cycle = 0;
    accepted_count = 0;
    beats_taken = 0;
    req_valid = 1'b0;
    req_write = 1'b0;
    req_addr = '0;
    wr_valid = 1'b0;
    wr_data = '0;
    wr_strb = '0;
  end

  function automatic void fail(string message);
    if (model != null)
      model.error($sformatf("client%0d port: %s", CLIENT, message));
  endfunction

  // Abandon the beats of a write that a core reset cut off
  always @(negedge core_rst_n) begin
    if (writing != null)
      writing.abandoned = 1'b1;
    writing = null;
    wr_valid <= 1'b0;
    response_beats = 0;
  end

  // Judge no output before the reset has acted on a few edges
  always @(posedge clk) begin
    cycle++;
    if (cycle >= 4)
      clock_step();
  end

  task automatic clock_step();
    bit in_reset;
    bit request_fire;
    bit data_fire;
    in_reset = core_rst_n !== 1'b1 || mem_rst_n !== 1'b1;

    // Check the ready rules
    if (req_ready === 1'b1 && (in_reset || !device_init_done))
      fail(in_reset ? string'("req_ready is 1 while a reset is asserted") : string'("req_ready is 1 before device initialization ended"));
    if (wr_ready === 1'b1 && (in_reset || !device_init_done))
      fail(in_reset ? string'("wr_ready is 1 while a reset is asserted") : string'("wr_ready is 1 before device initialization ended"));
    if (wr_ready === 1'b1 && !has_write())
      fail("wr_ready is 1 while no accepted write expects beats");
    if ((req_ready === 1'b1) && (writing != null)) begin
      if (writing_mem_epoch != epoch_mem) begin
        writing.abandoned = 1'b1;
        writing = null;
      end
      else
        fail("req_ready is 1 while the beats of a write are outstanding");
    end
    if (req_ready === 1'b1 && disabled && $realtime - disabled_since > 100.0)
      fail("req_ready is 1 while the client is disabled");
    if (in_reset && core_rst_n !== 1'b1 && rsp_valid === 1'b1)
      fail("rsp_valid is 1 during a core reset");

    request_fire = req_valid && req_ready === 1'b1;
    data_fire = wr_valid && wr_ready === 1'b1;

    // Take the write beat
    if (data_fire && writing != null) begin
      beat_index++;
      beats_taken++;
      if (beat_index == 8) begin
        writing.beats_complete = 1'b1;
        writing.beats_time = $realtime;
        writing = null;
      end
    end

    // Take the request
    if (request_fire) begin
      current.accept_time = $realtime;
      current.epoch = epoch_core;
      accepted_count++;
      outstanding_requests[CLIENT]--;
      if (model != null)
        model.client_accept(current);
      if (current.kind != KIND_READ) begin
        writing = current;
        writing_mem_epoch = epoch_mem;
        beat_index = 0;
      end
      current = null;
    end

    // Present the next beat
    if (writing != null && ($urandom % 100) >= gap_percent) begin
      wr_valid <= 1'b1;
      wr_data <= writing.data[beat_index];
      wr_strb <= writing.strobes[8*beat_index +: 8];
    end
    else begin
      wr_valid <= 1'b0;
      wr_data <= {$urandom, $urandom};
      wr_strb <= $urandom;
    end

    // Present the next request
    if (!has_request() && request_queue[CLIENT].size() > 0)
      current = request_queue[CLIENT].pop_front();
    if (current != null) begin
      req_valid <= 1'b1;
      req_write <= current.kind != KIND_READ;
      req_addr <= current.addr;
    end
    else begin
      req_valid <= 1'b0;
      req_write <= $urandom;
      req_addr <= $urandom;
    end

    // Collect the response beats
    if (rsp_valid === 1'b1 && core_rst_n === 1'b1) begin
      if ($isunknown({rsp_data, rsp_last, rsp_error}))
        fail("response beat has unknown bits");
      response_data[response_beats] = rsp_data;
      if (bench_fault == "response_data" && !bench_fault_done) begin
        bench_fault_done = 1'b1;
        response_data[response_beats][0] = ~response_data[response_beats][0];
      end
      response_error[response_beats] = rsp_error;
      if (rsp_last !== (response_beats == 7))
        fail($sformatf("rsp_last is %0d on beat %0d", rsp_last, response_beats));
      response_beats++;
      if (response_beats == 8) begin
        response_beats = 0;
        if (model != null)
          model.client_response(CLIENT, response_data, response_error);
      end
    end
    else if (response_beats % 2 == 1 && core_rst_n === 1'b1) begin
      fail($sformatf("response beat %0d does not follow beat %0d in the next cycle", response_beats, response_beats - 1));
      response_beats++;
    end
  endtask

  // A null test inside && is kept apart because the simulator misevaluates that form
  function automatic bit has_write();
    return writing != null;
  endfunction

  function automatic bit has_request();
    return current != null;
  endfunction

  function automatic bit idle();
    return !has_request() && !has_write() && request_queue[CLIENT].size() == 0;
  endfunction

  function automatic void set_enabled(bit enabled);
    if (!enabled && !disabled)
      disabled_since = $realtime;
    disabled = !enabled;
  endfunction

endmodule
