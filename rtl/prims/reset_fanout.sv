// reset synchronizer with one shared first stage and a copy of the last
// stage for every group of loads, so each copy drives a local net and all
// copies release on the same edge
module reset_fanout #(
  parameter int COUNT = 2
) (
  input  logic             clk,
  input  logic             arst_n,
  output logic [COUNT-1:0] rst_n
);

  (* async_reg = "true" *) logic first;

  always_ff @(posedge clk or negedge arst_n)
    if (!arst_n) first <= 1'b1;
    else         first <= 1'b0;

  // one register per copy, kept apart, or synthesis merges them into one
  for (genvar i = 0; i < COUNT; i++) begin : g_copy
    (* async_reg = "true", keep *) logic held;

    always_ff @(posedge clk or negedge arst_n)
      if (!arst_n) held <= 1'b1;
      else         held <= first;

    assign rst_n[i] = ~held;
  end

endmodule
