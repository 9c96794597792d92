// Scrub address walker

module dmc_scrubber (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scrub_advance,
  output reg  [21:0] scrub_addr
);

  // Step through every burst of the devices and wrap
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scrub_addr <= 22'd0;
    end else if (scrub_advance) begin
      scrub_addr <= scrub_addr + 22'd1;
    end
  end

endmodule
