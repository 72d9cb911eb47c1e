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

  // kept apart, or synthesis merges the copies into one flip-flop
  (* async_reg = "true", keep *) logic [COUNT-1:0] held;

  always_ff @(posedge clk or negedge arst_n)
    if (!arst_n) begin
      first <= 1'b1;
      held  <= '1;
    end else begin
      first <= 1'b0;
      held  <= {COUNT{first}};
    end

  assign rst_n = ~held;

endmodule
