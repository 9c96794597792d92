// ECC pair unit test

module ecc_pair_tb;

  `include "dmc_ecc_columns.vh"

  reg  [63:0] data [0:1];
  wire [7:0]  check [0:1];
  reg  [71:0] received [0:1];
  wire [7:0]  recomputed [0:1];
  wire [7:0]  syndrome [0:1];
  wire [63:0] corrected_data [0:1];
  wire        corrected [0:1];
  wire        uncorrectable [0:1];

  integer errors;
  integer checks;

  genvar lane;

  // Build the pair as the read path does: encode, syndrome, correct
  generate
    for (lane = 0; lane < 2; lane = lane + 1) begin : g_pair
      dmc_ecc_encode u_encode (
        .data  (data[lane]),
        .check (check[lane])
      );
      dmc_ecc_encode u_syndrome (
        .data  (received[lane][63:0]),
        .check (recomputed[lane])
      );
      assign syndrome[lane] = recomputed[lane] ^ received[lane][71:64];
      dmc_ecc_correct u_correct (
        .data           (received[lane][63:0]),
        .syndrome       (syndrome[lane]),
        .corrected_data (corrected_data[lane]),
        .corrected      (corrected[lane]),
        .uncorrectable  (uncorrectable[lane])
      );
    end
  endgenerate

  // Compare one codeword of the pair with what is expected
  task automatic expect_result;
    input integer which;
    input [63:0] want_data;
    input        want_corrected;
    input        want_uncorrectable;
    input [255:0] label;
    begin
      checks = checks + 1;
      if (corrected[which] !== want_corrected || uncorrectable[which] !== want_uncorrectable ||
          (!want_uncorrectable && corrected_data[which] !== want_data)) begin
        errors = errors + 1;
        if (errors <= 10) begin
          $display("ERROR %0s lane %0d: data %h want %h corrected %b want %b uncorrectable %b want %b",
                   label, which, corrected_data[which], want_data, corrected[which], want_corrected,
                   uncorrectable[which], want_uncorrectable);
        end
      end
    end
  endtask

  integer round;
  integer position;
  integer first;
  integer second;
  integer which;
  integer other;
  reg [7:0] column_value;
  reg [7:0] seen [0:63];

  initial begin
    errors = 0;
    checks = 0;

    // Check the column function against the values the specification lists
    $display("checking the check matrix columns");
    if (ecc_column(0) !== 8'h07 || ecc_column(1) !== 8'h0B || ecc_column(2) !== 8'h0D ||
        ecc_column(3) !== 8'h0E || ecc_column(4) !== 8'h13) begin
      errors = errors + 1;
      $display("ERROR first weight-3 columns are %h %h %h %h %h", ecc_column(0), ecc_column(1),
               ecc_column(2), ecc_column(3), ecc_column(4));
    end
    if (ecc_column(56) !== 8'h1F || ecc_column(57) !== 8'h2F || ecc_column(58) !== 8'h37 ||
        ecc_column(59) !== 8'h3B || ecc_column(60) !== 8'h3D || ecc_column(61) !== 8'h3E ||
        ecc_column(62) !== 8'h4F || ecc_column(63) !== 8'h57) begin
      errors = errors + 1;
      $display("ERROR weight-5 columns differ from the specification");
    end
    for (position = 0; position < 64; position = position + 1) begin
      column_value = ecc_column(position);
      seen[position] = column_value;
      if ($countones(column_value) != (position < 56 ? 3 : 5)) begin
        errors = errors + 1;
        $display("ERROR column %0d = %h has the wrong weight", position, column_value);
      end
      for (other = 0; other < position; other = other + 1) begin
        if (seen[other] == column_value) begin
          errors = errors + 1;
          $display("ERROR columns %0d and %0d are equal", other, position);
        end
      end
    end

    // Clean codewords and every single-bit error of 72 positions
    $display("single-bit correction over all 72 positions");
    for (round = 0; round < 40; round = round + 1) begin
      data[0] = {$urandom, $urandom};
      data[1] = {$urandom, $urandom};
      if (round == 0) begin
        data[0] = 64'd0;
        data[1] = ~64'd0;
      end
      #1;
      received[0] = {check[0], data[0]};
      received[1] = {check[1], data[1]};
      #1;
      expect_result(0, data[0], 1'b0, 1'b0, "clean");
      expect_result(1, data[1], 1'b0, 1'b0, "clean");
      for (position = 0; position < 72; position = position + 1) begin
        which = position % 2;
        other = 1 - which;
        received[which] = {check[which], data[which]} ^ (72'd1 << position);
        received[other] = {check[other], data[other]} ^ (72'd1 << (71 - position));
        #1;
        expect_result(which, data[which], 1'b1, 1'b0, "single");
        expect_result(other, data[other], 1'b1, 1'b0, "single");
      end
    end

    // Random double-bit errors must be flagged and never corrected
    $display("double-bit detection over random pairs");
    for (round = 0; round < 20000; round = round + 1) begin
      data[0] = {$urandom, $urandom};
      data[1] = {$urandom, $urandom};
      #1;
      for (which = 0; which < 2; which = which + 1) begin
        first = $urandom % 72;
        second = $urandom % 71;
        if (second >= first) begin
          second = second + 1;
        end
        received[which] = {check[which], data[which]} ^ (72'd1 << first) ^ (72'd1 << second);
      end
      #1;
      expect_result(0, data[0], 1'b0, 1'b1, "double");
      expect_result(1, data[1], 1'b0, 1'b1, "double");
    end

    $display("FIGURE ecc_checks %0d", checks);
    if (errors == 0) begin
      $display("ECC PAIR PASS");
    end else begin
      $display("ECC PAIR FAIL: %0d errors", errors);
      $fatal(1, "ECC pair test failed");
    end
    $finish;
  end

endmodule
