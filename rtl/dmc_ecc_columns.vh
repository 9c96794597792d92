// Hsiao (72,64) check matrix columns

// Return the column of data bit index: the 56 weight-3 values in increasing
// order, then the first eight weight-5 values in increasing order.
function automatic [7:0] ecc_column;
  input integer index;
  integer weight;
  integer value;
  integer bit_index;
  integer ones;
  integer column;
  begin
    ecc_column = 8'h00;
    column = 0;
    for (weight = 3; weight <= 5; weight = weight + 2) begin
      for (value = 0; value < 256; value = value + 1) begin
        ones = 0;
        for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1) begin
          ones = ones + ((value >> bit_index) & 1);
        end
        if (ones == weight) begin
          if (column == index) begin
            ecc_column = value[7:0];
          end
          column = column + 1;
        end
      end
    end
  end
endfunction
