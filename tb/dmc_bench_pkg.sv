// Bench types and ECC

`timescale 1ns/1ps

package dmc_bench_pkg;

  typedef bit [71:0] codeword_t;
  typedef bit [63:0] word_t;

  localparam int OWNER_REFRESH = 4;
  localparam int OWNER_SCRUB = 5;
  localparam int OWNER_IDLE = 6;

  localparam int KIND_READ = 0;
  localparam int KIND_FULL = 1;
  localparam int KIND_BEAT_MASKED = 2;
  localparam int KIND_BYTE_MASKED = 3;

  // Register map
  localparam bit [11:0] REG_ID = 12'h000;
  localparam bit [11:0] REG_CONFIG = 12'h004;
  localparam bit [11:0] REG_CLIENT_ENABLE = 12'h008;
  localparam bit [11:0] REG_COMMIT = 12'h00C;
  localparam bit [11:0] REG_STATUS = 12'h010;
  localparam bit [11:0] REG_FAULT_CLEAR = 12'h014;
  localparam bit [11:0] REG_SKIP_ADDR = 12'h018;
  localparam bit [11:0] REG_TABLE0 = 12'h020;

  localparam bit [31:0] ID_VALUE = 32'h444D4331;
  localparam bit [31:0] CONFIG_RESET = 32'h0021100A;
  localparam int RD_OPEN_RESET = 16;
  localparam int RD_CLOSE_RESET = 33;

  localparam int STATUS_COMMIT_BUSY = 0;
  localparam int STATUS_COMMIT_DEFERRED = 1;
  localparam int STATUS_COMMIT_REFUSED = 2;
  localparam int STATUS_COMMIT_DONE = 3;
  localparam int STATUS_MEM_READY = 4;
  localparam int STATUS_LINK_UP = 5;
  localparam int STATUS_FAULT_SKIP = 8;
  localparam int STATUS_FAULT_FRAMING = 9;
  localparam int STATUS_ERROR_UNCORRECTABLE = 10;
  localparam int STATUS_ERROR_CORRECTED = 11;

  // Hsiao columns, filled once by build_ecc_columns
  bit [7:0] ecc_columns [64];

  function automatic void build_ecc_columns();
    int count3;
    int count5;
    count3 = 0;
    count5 = 0;
    for (int value = 0; value < 256; value++) begin
      if ($countones(value) == 3 && count3 < 56) begin
        ecc_columns[count3] = value[7:0];
        count3++;
      end
    end
    for (int value = 0; value < 256; value++) begin
      if ($countones(value) == 5 && count5 < 8) begin
        ecc_columns[56 + count5] = value[7:0];
        count5++;
      end
    end
  endfunction

  function automatic bit [7:0] ecc_check(word_t data);
    bit [7:0] check;
    check = 8'h00;
    for (int i = 0; i < 64; i++)
      if (data[i])
        check ^= ecc_columns[i];
    return check;
  endfunction

  function automatic codeword_t ecc_encode(word_t data);
    return {ecc_check(data), data};
  endfunction

  typedef struct packed {
    bit uncorrectable;
    bit corrected;
    bit check_only;
    word_t data;
  } decoded_t;

  function automatic decoded_t ecc_decode(codeword_t word);
    decoded_t result;
    bit [7:0] syndrome;
    syndrome = ecc_check(word[63:0]) ^ word[71:64];
    result.data = word[63:0];
    result.corrected = 1'b0;
    result.uncorrectable = 1'b0;
    result.check_only = 1'b0;
    if (syndrome == 8'h00)
      return result;
    if ($countones(syndrome) == 1) begin
      result.corrected = 1'b1;
      result.check_only = 1'b1;
      return result;
    end
    for (int i = 0; i < 64; i++) begin
      if (ecc_columns[i] == syndrome) begin
        result.data[i] = ~result.data[i];
        result.corrected = 1'b1;
        return result;
      end
    end
    result.uncorrectable = 1'b1;
    return result;
  endfunction

  function automatic int write_kind(bit [63:0] strobes);
    bit beat_masked;
    if (strobes == {64{1'b1}})
      return KIND_FULL;
    beat_masked = 1'b1;
    for (int b = 0; b < 8; b++)
      if (strobes[8*b +: 8] != 8'h00 && strobes[8*b +: 8] != 8'hFF)
        beat_masked = 1'b0;
    return beat_masked ? KIND_BEAT_MASKED : KIND_BYTE_MASKED;
  endfunction

  function automatic string kind_name(int kind);
    case (kind)
      KIND_READ: return "read";
      KIND_FULL: return "full write";
      KIND_BEAT_MASKED: return "beat-masked write";
      default: return "byte-masked write";
    endcase
  endfunction

  function automatic string owner_name(int owner);
    case (owner)
      0, 1, 2, 3: return $sformatf("client%0d", owner);
      OWNER_REFRESH: return "refresh";
      OWNER_SCRUB: return "scrub";
      default: return "idle";
    endcase
  endfunction

  class slot_table;
    int length;
    int owner [32];

    function new();
      length = 10;
      for (int i = 0; i < 32; i++)
        owner[i] = OWNER_IDLE;
    endfunction

    // Parse "0 1 2 3 R 0 1 2 3 S" (I for idle)
    function void parse(string text);
      int count;
      count = 0;
      for (int i = 0; i < 32; i++)
        owner[i] = OWNER_IDLE;
      for (int i = 0; i < text.len(); i++) begin
        byte character;
        character = text[i];
        if (character == " ")
          continue;
        if (count < 32) begin
          case (character)
            "0": owner[count] = 0;
            "1": owner[count] = 1;
            "2": owner[count] = 2;
            "3": owner[count] = 3;
            "R": owner[count] = OWNER_REFRESH;
            "S": owner[count] = OWNER_SCRUB;
            default: owner[count] = OWNER_IDLE;
          endcase
        end
        count++;
      end
      length = count;
    endfunction

    function bit [31:0] register_word(int index);
      bit [31:0] word;
      word = 32'h0;
      for (int i = 0; i < 8; i++)
        word[4*i +: 3] = owner[8*index + i][2:0];
      return word;
    endfunction

    function int owner_at(int slot);
      return owner[slot % length];
    endfunction

    function bit has_refresh();
      for (int i = 0; i < length; i++)
        if (owner[i] == OWNER_REFRESH)
          return 1'b1;
      return 1'b0;
    endfunction

    function string image();
      string text;
      text = "";
      for (int i = 0; i < length; i++) begin
        case (owner[i])
          0, 1, 2, 3: text = {text, $sformatf("%0d", owner[i])};
          OWNER_REFRESH: text = {text, "R"};
          OWNER_SCRUB: text = {text, "S"};
          default: text = {text, "I"};
        endcase
        if (i != length - 1)
          text = {text, " "};
      end
      return text;
    endfunction

    function slot_table copy();
      slot_table other;
      other = new();
      other.length = length;
      for (int i = 0; i < 32; i++)
        other.owner[i] = owner[i];
      return other;
    endfunction
  endclass

  class client_request;
    int id;
    int client;
    int kind;
    bit [21:0] addr;
    bit [7:0][63:0] data;
    bit [63:0] strobes;
    realtime queued_time;
    realtime accept_time;
    realtime beats_time;
    int queue_ahead;
    bit accepted;
    bit beats_complete;
    bit abandoned;
    int epoch;
  endclass

  class device_op;
    int grid;
    bit write;
    bit [21:0] addr;
    realtime act_time;
    bit complete;
    // Read: the codewords as the lanes captured them at the pins
    bit [7:0][71:0] raw;
    bit framing_fault;
    int lane_entries [9];
    // Write: captured codewords and per-lane masks (1 = not written)
    bit [7:0][71:0] wdata;
    bit [7:0][8:0] wmask;
  endclass

  // Request queues between the tests and the client drivers
  client_request request_queue [4][$];
  int outstanding_requests [4];
  bit device_init_done;
  int epoch_mem;
  int epoch_core;

  // Self-test of the bench: a deliberate wrong bit in a write or a response
  string bench_fault;
  bit bench_fault_done;

endpackage
