module port_rx #(
  parameter int PAYLOAD_COLUMNS = 3808
) (
  input  logic              line_clk,
  input  logic              line_en,
  input  logic [3:0]        rx_rst_n,
  input  logic [3:0][3:0]   line_nibble,
  input  logic              core_clk,
  input  logic              core_rst_n,
  input  logic              reference_drop,
  output logic [3:0]        lane_lock,
  output logic              aligned,
  output logic              in_frame,
  output logic              odu_valid,
  output logic [31:0]       odu_word,
  output logic [11:0]       odu_index,
  output logic              fas_error,
  output logic              align_lost,
  output logic              slip_valid,
  output logic [15:0]       slip_value,
  output logic [3:0][9:0]   deskew_fill
);

  logic [3:0]        buffer_reset;
  logic [3:0]        buffer_avail;
  logic [3:0]        rd_en;
  logic [3:0]        rd_valid;
  logic [3:0][35:0]  rd_data;

  for (genvar l = 0; l < 4; l++) begin : g_lane
    logic        lock;
    logic        wr_en;
    logic [35:0] wr_data;

    lane_rx receive (
      .clk    (line_clk),
      .rst_n  (rx_rst_n[l]),
      .en     (line_en),
      .nibble (line_nibble[l]),
      .lock   (lock),
      .wr_en  (wr_en),
      .wr_data(wr_data)
    );

    // a full buffer drops the write, which only happens before alignment
    /* verilator lint_off PINCONNECTEMPTY */
    cdc_fifo #(.WIDTH(36), .ADDR_WIDTH(9)) deskew (
      .wr_clk     (line_clk),
      .wr_rst_n   (rx_rst_n[l]),
      .wr_en      (wr_en),
      .wr_data    (wr_data),
      .wr_ready   (),
      .wr_fill    (),
      .wr_in_reset(),
      .rd_clk     (core_clk),
      .rd_rst_n   (core_rst_n),
      .rd_en      (rd_en[l]),
      .rd_data    (rd_data[l]),
      .rd_valid   (rd_valid[l]),
      .rd_avail   (buffer_avail[l]),
      .rd_fill    (deskew_fill[l]),
      .rd_in_reset(buffer_reset[l])
    );
    /* verilator lint_on PINCONNECTEMPTY */

    sync_bit lock_sync (
      .clk  (core_clk),
      .rst_n(core_rst_n),
      .d    (lock),
      .q    (lane_lock[l])
    );
  end

  port_align #(.PAYLOAD_COLUMNS(PAYLOAD_COLUMNS)) align (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .lane_lock     (lane_lock),
    .buffer_reset  (buffer_reset),
    .buffer_fill   (deskew_fill),
    .buffer_avail  (buffer_avail),
    .rd_en         (rd_en),
    .rd_valid      (rd_valid),
    .rd_data       (rd_data),
    .reference_drop(reference_drop),
    .aligned       (aligned),
    .in_frame      (in_frame),
    .odu_valid     (odu_valid),
    .odu_word      (odu_word),
    .odu_index     (odu_index),
    .fas_error     (fas_error),
    .align_lost    (align_lost),
    .slip_valid    (slip_valid),
    .slip_value    (slip_value)
  );

endmodule
