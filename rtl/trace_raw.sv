module trace_raw (
  input  logic        rx_clk,
  input  logic        rx_en,
  input  logic        rx_rst_n,
  input  logic [15:0] rx_raw,

  input  logic        sdram_clk,
  input  logic        sdram_rst_n,
  input  logic        capture,
  input  logic        rd_en,
  output logic [31:0] rd_data,
  output logic        rd_valid,
  output logic [9:0]  rd_fill,
  output logic        rd_in_reset,
  output logic        active,
  output logic        overflow
);

  // line-receive side resets with either domain, like the fifo it feeds
  logic rx_side_rst_n;

  reset_join rx_reset (.clk(rx_clk), .local_rst_n(rx_rst_n), .remote_rst_n(sdram_rst_n), .rst_n(rx_side_rst_n));

  logic capture_rx;

  sync_bit capture_sync (.clk(rx_clk), .rst_n(rx_side_rst_n), .d(capture), .q(capture_rx));

  // packer
  logic        half;
  logic [15:0] earlier;
  logic        push;
  logic [31:0] push_data;
  logic        push_ready;
  logic        rx_active;
  logic        rx_overflow;

  always_ff @(posedge rx_clk or negedge rx_side_rst_n)
    if (!rx_side_rst_n) begin
      half      <= 1'b0;
      earlier   <= '0;
      push      <= 1'b0;
      push_data <= '0;
    end else begin
      push <= 1'b0;
      if (!capture_rx) begin
        half <= 1'b0;
      end else if (rx_en) begin
        half <= ~half;
        if (!half) begin
          earlier <= rx_raw;
        end else begin
          push      <= 1'b1;
          push_data <= {earlier, rx_raw};
        end
      end
    end

  // the flag clears only while capture is off, so it is stale at the store
  // for no more than the drain that ends every capture
  always_ff @(posedge rx_clk or negedge rx_side_rst_n)
    if (!rx_side_rst_n) begin
      rx_active   <= 1'b0;
      rx_overflow <= 1'b0;
    end else begin
      rx_active <= capture_rx | push;
      if (!capture_rx)
        rx_overflow <= 1'b0;
      else if (push && !push_ready)
        rx_overflow <= 1'b1;
    end

  logic [9:0] unused_wr_fill;
  logic       unused_wr_in_reset;
  logic       unused_rd_avail;

  cdc_fifo #(.WIDTH(32), .ADDR_WIDTH(9)) fifo (
    .wr_clk     (rx_clk),
    .wr_rst_n   (rx_rst_n),
    .wr_en      (push),
    .wr_data    (push_data),
    .wr_ready   (push_ready),
    .wr_fill    (unused_wr_fill),
    .wr_in_reset(unused_wr_in_reset),
    .rd_clk     (sdram_clk),
    .rd_rst_n   (sdram_rst_n),
    .rd_en      (rd_en),
    .rd_data    (rd_data),
    .rd_valid   (rd_valid),
    .rd_avail   (unused_rd_avail),
    .rd_fill    (rd_fill),
    .rd_in_reset(rd_in_reset)
  );

  // state back to the store
  // a line-receive reset clears the flags on their own side, and the store
  // sees them fall only through both stages
  sync_bit active_sync   (.clk(sdram_clk), .rst_n(sdram_rst_n), .d(rx_active),   .q(active));
  sync_bit overflow_sync (.clk(sdram_clk), .rst_n(sdram_rst_n), .d(rx_overflow), .q(overflow));

endmodule
