// reset of one side of a crossing. the side's own reset acts at once. the
// other side's reset is caught asynchronously, so it is kept while this clock
// is stopped, and then passes two stages, so it takes effect at an edge of
// this clock and cannot tear a register that it does not clear.
//
// A bit that the other side's reset clears can pass a two-stage synchronizer
// one edge before this reset asserts. A toggle must therefore pass three
// stages, unless acting on it in that edge does no harm, and a level must
// clear to its idle value.
module reset_join (
  input  logic clk,
  input  logic local_rst_n,
  input  logic remote_rst_n,
  output logic rst_n
);

  logic remote_caught_n;

  reset_sync catch (.clk(clk), .arst_n(remote_rst_n), .rst_n(remote_caught_n));

  // held high in reset, as in reset_sync
  (* async_reg = "true" *) logic [1:0] held;

  always_ff @(posedge clk or negedge local_rst_n)
    if (!local_rst_n) held <= '1;
    else              held <= {held[0], ~remote_caught_n};

  assign rst_n = ~held[1];

endmodule
