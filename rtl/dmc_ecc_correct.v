// ECC single-error correction

module dmc_ecc_correct (
  input  wire [63:0] data,
  input  wire [7:0]  syndrome,
  output wire [63:0] corrected_data,
  output wire        corrected,
  output wire        uncorrectable
);

  `include "dmc_ecc_columns.vh"

  wire [63:0] flip;
  wire        data_error;
  wire        check_error;
  wire        nonzero;

  genvar column;

  // Match the syndrome against every data column
  generate
    for (column = 0; column < 64; column = column + 1) begin : g_column
      localparam [7:0] H = ecc_column(column);
      assign flip[column] = (syndrome == H);
    end
  endgenerate

  assign corrected_data = data ^ flip;

  // Classify the syndrome
  assign data_error = |flip;
  assign nonzero = |syndrome;
  assign check_error = nonzero & ((syndrome & (syndrome - 8'd1)) == 8'd0);
  assign corrected = data_error | check_error;
  assign uncorrectable = nonzero & ~data_error & ~check_error;

endmodule
