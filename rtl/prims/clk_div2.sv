// silicon view makes a real divided clock. the fpga view keeps the fast clock
// and gives a half-rate enable, so logic behind it must close at the fast rate.
// phase is the same register in both views and is what the core shows at its
// boundary.
module clk_div2 (
  input  logic clk_in,
  input  logic rst_n,
  output logic clk_out,
  output logic clk_en,
  output logic phase
);

  always_ff @(posedge clk_in or negedge rst_n)
    if (!rst_n) phase <= 1'b0;
    else        phase <= ~phase;

`ifdef FPGA_VIEW
  assign clk_out = clk_in;
  assign clk_en  = phase;
`else
  assign clk_out = phase;
  assign clk_en  = 1'b1;
`endif

endmodule
