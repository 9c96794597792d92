// ECC check byte encoder

module dmc_ecc_encode (
  input  wire [63:0] data,
  output wire [7:0]  check
);

  `include "dmc_ecc_columns.vh"

  wire [63:0] selected [0:7];

  genvar row;
  genvar column;

  // Gate each data bit by its column, one row per check bit
  generate
    for (column = 0; column < 64; column = column + 1) begin : g_column
      localparam [7:0] H = ecc_column(column);
      for (row = 0; row < 8; row = row + 1) begin : g_row
        assign selected[row][column] = H[row] & data[column];
      end
    end
    for (row = 0; row < 8; row = row + 1) begin : g_check
      assign check[row] = ^selected[row];
    end
  endgenerate

endmodule
