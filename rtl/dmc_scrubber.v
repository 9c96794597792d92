// Scrub address walker

module dmc_scrubber (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        scrub_advance,
  output reg  [21:0] scrub_addr
);

  wire [21:0] next_addr = scrub_addr + 22'd1;

  // Open the gates of registers with a reset value while the reset is low.
  // A two-state simulation can start in reset with no falling edge on rst_n,
  // and these registers then take their reset value only at a clock edge.
  wire addr_load = scrub_advance | ~rst_n;

  // Step through every burst of the devices and wrap
  genvar part;
  generate
    for (part = 0; part < 3; part = part + 1) begin : g_addr
      localparam integer LOW = 8 * part;
      localparam integer WIDTH = (part == 2) ? 6 : 8;
      wire addr_clk;

      dmc_clock_gate u_addr_gate (
        .clk     (clk),
        .enable  (addr_load),
        .scan_en (scan_en),
        .gclk    (addr_clk)
      );

      always @(posedge addr_clk or negedge rst_n) begin
        if (!rst_n) begin
          scrub_addr[LOW +: WIDTH] <= {WIDTH{1'b0}};
        end else begin
          scrub_addr[LOW +: WIDTH] <= next_addr[LOW +: WIDTH];
        end
      end
    end
  endgenerate

endmodule
