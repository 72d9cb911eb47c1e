module trace_harness (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         reg_valid,
  input  logic         reg_write,
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  input  logic [255:0] odtu_event,
  input  logic [255:0] opu_event,
  input  logic [31:0]  chan_state,
  input  logic [15:0]  dpll_sample,
  input  logic [191:0] chan_fill,
  input  logic [511:0] chan_freq,
  input  logic [15:0]  dpll_locked,
  input  logic [15:0]  holdover,
  input  logic [95:0]  frame_count,
  input  logic [3:0]   clock_lost_event,
  input  logic [15:0]  fifo_alarm_event,
  input  logic [15:0]  slip_trigger,
  input  logic [15:0]  limit_trigger,

  input  logic [3:0]   rx_clk,
  input  logic [3:0]   rx_en,
  input  logic [3:0]   rx_rst_n,
  input  logic [63:0]  rx_raw,

  input  logic         sdram_clk,
  input  logic         sdram_rst_n,
  input  logic         sdram_cold_n,
  input  logic         trace_rd_valid,
  input  logic [23:0]  trace_rd_addr,
  input  logic [8:0]   trace_rd_count,
  output logic         trace_rd_ack,
  output logic         trace_rd_busy,
  output logic         trace_data_valid,
  output logic [31:0]  trace_data,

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

  logic        cmd_valid, cmd_write, cmd_ready;
  logic [23:0] cmd_addr;
  logic [8:0]  cmd_count;
  logic        wr_pop, rd_valid;
  logic [31:0] wr_data, rd_data;
  logic        wr_mask;

  trace_top trace (
    .core_clk, .core_rst_n,
    .reg_valid, .reg_write, .reg_addr, .reg_wdata, .reg_ack, .reg_rdata,
    .odtu_event       (otn_pkg::jc_event_t [15:0]'(odtu_event)),
    .opu_event        (otn_pkg::jc_event_t [15:0]'(opu_event)),
    .chan_state       (chan_state),
    .dpll_sample, .chan_fill, .chan_freq, .dpll_locked, .holdover,
    .frame_count, .clock_lost_event, .fifo_alarm_event, .slip_trigger, .limit_trigger,
    .rx_clk, .rx_en, .rx_rst_n, .rx_raw,
    .sdram_clk, .sdram_rst_n, .sdram_cold_n,
    .cmd_valid, .cmd_write, .cmd_addr, .cmd_count, .cmd_ready,
    .wr_pop, .wr_data, .wr_mask, .rd_valid, .rd_data, .sdram_ready,
    .trace_rd_valid, .trace_rd_addr, .trace_rd_count, .trace_rd_ack, .trace_rd_busy,
    .trace_data_valid, .trace_data
  );

  sdram_ctrl sdram (
    .clk (sdram_clk), .rst_n (sdram_rst_n), .cold_n (sdram_cold_n), .ready (sdram_ready),
    .cmd_valid, .cmd_write, .cmd_addr, .cmd_count, .cmd_ready,
    .wr_pop, .wr_data, .wr_mask, .rd_valid, .rd_data,
    .sdram_cke, .sdram_cs_n, .sdram_ras_n, .sdram_cas_n, .sdram_we_n,
    .sdram_ba, .sdram_a, .sdram_dqm, .sdram_dq_out, .sdram_dq_oe, .sdram_dq_in
  );

endmodule
