module trace_reset_harness (
  input  logic         por_n,
  input  logic         core_clk,
  input  logic [3:0]   rx_clk,
  input  logic         sdram_clk,

  input  logic         sdram_reset_req,
  input  logic [3:0]   rx_reset_req,
  input  logic [3:0]   clock_present,

  input  logic         reg_valid,
  input  logic         reg_write,
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  input  logic [63:0]  rx_raw,

  // domain resets as the trace unit sees them
  output logic         sdram_rst_n,
  output logic [3:0]   rx_rst_n,

  // store to controller, observed
  output logic         cmd_valid,
  output logic         cmd_write,
  output logic [23:0]  cmd_addr,
  output logic [8:0]   cmd_count,
  output logic         cmd_ready,
  output logic         wr_pop,
  output logic         sdram_ready,

  output logic         sdram_cke,
  output logic         sdram_cs_n,
  output logic         sdram_ras_n,
  output logic         sdram_cas_n,
  output logic         sdram_we_n,
  output logic [1:0]   sdram_ba,
  output logic [12:0]  sdram_a,
  output logic [3:0]   sdram_dqm,
  output logic [31:0]  sdram_dq_out,
  output logic         sdram_dq_oe,
  input  logic [31:0]  sdram_dq_in
);

  // resets as otn_core makes them, with the unused domains on core_clk
  logic       core_rst_n;
  logic [0:0] unused_core_leaf_rst_n;
  logic       unused_tx_rst_n;
  logic       unused_eth_rx_rst_n;
  logic       unused_eth_tx_rst_n;
  logic       unused_tx_eclk_stop;
  logic       unused_tx_gear_reset;

  rst_ctrl resets (
    .por_n           (por_n),
    .core_clk        (core_clk),
    .line_clk        (rx_clk),
    .tx_clk          (core_clk),
    .sdram_clk       (sdram_clk),
    .eth_rx_clk      (core_clk),
    .eth_tx_clk      (core_clk),
    .core_reset_req  (1'b0),
    .rx_reset_req    (rx_reset_req),
    .tx_reset_req    (1'b0),
    .sdram_reset_req (sdram_reset_req),
    .eth_rx_reset_req(1'b0),
    .eth_tx_reset_req(1'b0),
    .clock_present   (clock_present),
    .core_rst_n      (core_rst_n),
    .core_leaf_rst_n (unused_core_leaf_rst_n),
    .rx_rst_n        (rx_rst_n),
    .tx_rst_n        (unused_tx_rst_n),
    .sdram_rst_n     (sdram_rst_n),
    .eth_rx_rst_n    (unused_eth_rx_rst_n),
    .eth_tx_rst_n    (unused_eth_tx_rst_n),
    .tx_eclk_stop    (unused_tx_eclk_stop),
    .tx_gear_reset   (unused_tx_gear_reset)
  );

  logic sdram_cold_n;

  reset_sync sdram_cold (.clk(sdram_clk), .arst_n(por_n), .rst_n(sdram_cold_n));

  logic [31:0] wr_data, rd_data;
  logic        wr_mask, rd_valid;
  logic        unused_trace_rd_ack, unused_trace_rd_busy, unused_trace_data_valid;
  logic [31:0] unused_trace_data;

  trace_top trace (
    .core_clk, .core_rst_n,
    .reg_valid, .reg_write, .reg_addr, .reg_wdata, .reg_ack, .reg_rdata,
    .odtu_event       ('0),
    .opu_event        ('0),
    .chan_state       ('0),
    .dpll_sample      ('0),
    .chan_fill        ('0),
    .chan_freq        ('0),
    .dpll_locked      ('0),
    .holdover         ('0),
    .frame_count      ('0),
    .clock_lost_event ('0),
    .fifo_alarm_event ('0),
    .slip_trigger     ('0),
    .limit_trigger    ('0),
    .rx_clk,
    .rx_en            (4'hF),
    .rx_rst_n,
    .rx_raw,
    .sdram_clk, .sdram_rst_n, .sdram_cold_n,
    .cmd_valid, .cmd_write, .cmd_addr, .cmd_count, .cmd_ready,
    .wr_pop, .wr_data, .wr_mask, .rd_valid, .rd_data, .sdram_ready,
    .trace_rd_valid   (1'b0),
    .trace_rd_addr    ('0),
    .trace_rd_count   ('0),
    .trace_rd_ack     (unused_trace_rd_ack),
    .trace_rd_busy    (unused_trace_rd_busy),
    .trace_data_valid (unused_trace_data_valid),
    .trace_data       (unused_trace_data)
  );

  sdram_ctrl sdram (
    .clk (sdram_clk), .rst_n (sdram_rst_n), .cold_n (sdram_cold_n), .ready (sdram_ready),
    .cmd_valid, .cmd_write, .cmd_addr, .cmd_count, .cmd_ready,
    .wr_pop, .wr_data, .wr_mask, .rd_valid, .rd_data,
    .sdram_cke, .sdram_cs_n, .sdram_ras_n, .sdram_cas_n, .sdram_we_n,
    .sdram_ba, .sdram_a, .sdram_dqm, .sdram_dq_out, .sdram_dq_oe, .sdram_dq_in
  );

endmodule
