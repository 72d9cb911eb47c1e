module trace_top #(
  parameter int TRACE_ADDR_WIDTH = 24
) (
  input  logic                        core_clk,
  input  logic                        core_rst_n,

  input  logic                        reg_valid,
  input  logic                        reg_write,
  input  logic [11:0]                 reg_addr,
  input  logic [31:0]                 reg_wdata,
  output logic                        reg_ack,
  output logic [31:0]                 reg_rdata,

  input  otn_pkg::jc_event_t [15:0]   odtu_event,
  input  otn_pkg::jc_event_t [15:0]   opu_event,
  input  logic [15:0][1:0]            chan_state,
  input  logic [15:0]                 dpll_sample,
  input  logic [15:0][11:0]           chan_fill,
  input  logic [15:0][31:0]           chan_freq,
  input  logic [15:0]                 dpll_locked,
  input  logic [15:0]                 holdover,
  input  logic [3:0][23:0]            frame_count,
  input  logic [3:0]                  clock_lost_event,
  input  logic [15:0]                 fifo_alarm_event,
  input  logic [15:0]                 slip_trigger,
  input  logic [15:0]                 limit_trigger,

  input  logic [3:0]                  rx_clk,
  input  logic [3:0]                  rx_en,
  input  logic [3:0]                  rx_rst_n,
  input  logic [3:0][15:0]            rx_raw,

  input  logic                        sdram_clk,
  input  logic                        sdram_rst_n,
  // power-on reset on sdram_clk. left open it never asserts, and the capture
  // record then survives every sdram_clk domain reset
  input  logic                        sdram_cold_n = 1'b1,
  output logic                        cmd_valid,
  output logic                        cmd_write,
  output logic [23:0]                 cmd_addr,
  output logic [8:0]                  cmd_count,
  input  logic                        cmd_ready,
  input  logic                        wr_pop,
  output logic [31:0]                 wr_data,
  output logic                        wr_mask,
  input  logic                        rd_valid,
  input  logic [31:0]                 rd_data,
  input  logic                        sdram_ready,

  input  logic                        trace_rd_valid,
  input  logic [23:0]                 trace_rd_addr,
  input  logic [8:0]                  trace_rd_count,
  output logic                        trace_rd_ack,
  output logic                        trace_rd_busy,
  output logic                        trace_data_valid,
  output logic [31:0]                 trace_data
);

  // the command and status handshakes reset from both sides
  logic core_link_rst_n;
  logic sdram_link_rst_n;

  reset_join core_link  (.clk(core_clk),  .local_rst_n(core_rst_n),  .remote_rst_n(sdram_rst_n), .rst_n(core_link_rst_n));
  reset_join sdram_link (.clk(sdram_clk), .local_rst_n(sdram_rst_n), .remote_rst_n(core_rst_n),  .rst_n(sdram_link_rst_n));

  // power-on reset of the held command fields on core_clk
  logic core_cold_n;

  reset_sync core_cold (.clk(core_clk), .arst_n(sdram_cold_n), .rst_n(core_cold_n));

  logic        command_request;
  logic        command_ack;
  logic        command_start;
  logic        command_trigger;
  logic        command_stop;
  logic [3:0]  command_source;
  logic        command_raw;
  logic [1:0]  command_port;
  logic [31:0] command_post;

  logic        status_toggle;
  logic        status_ack;
  logic [6:0]  status_flags;
  logic [3:0]  status_source;
  logic [23:0] status_stop_addr;
  logic [23:0] status_trig_addr;
  logic [31:0] status_written;
  logic [23:0] status_gap_addr;

  logic        event_capture;
  logic        event_active;
  logic        event_wr_en;
  logic [31:0] event_wr_data;
  logic [9:0]  event_wr_fill;
  logic        event_rd_en;
  logic [31:0] event_rd_data;
  logic        event_rd_valid;
  logic [9:0]  event_rd_fill;

  trace_ctrl control (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .cold_n           (core_cold_n),
    .link_rst_n       (core_link_rst_n),
    .reg_valid        (reg_valid),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .odtu_event       (odtu_event),
    .opu_event        (opu_event),
    .chan_state       (chan_state),
    .dpll_sample      (dpll_sample),
    .chan_fill        (chan_fill),
    .chan_freq        (chan_freq),
    .dpll_locked      (dpll_locked),
    .holdover         (holdover),
    .frame_count      (frame_count),
    .clock_lost_event (clock_lost_event),
    .fifo_alarm_event (fifo_alarm_event),
    .slip_trigger     (slip_trigger),
    .limit_trigger    (limit_trigger),
    .command_request  (command_request),
    .command_ack      (command_ack),
    .command_start    (command_start),
    .command_trigger  (command_trigger),
    .command_stop     (command_stop),
    .command_source   (command_source),
    .command_raw      (command_raw),
    .command_port     (command_port),
    .command_post     (command_post),
    .status_toggle    (status_toggle),
    .status_ack       (status_ack),
    .status_flags     (status_flags),
    .status_source    (status_source),
    .status_stop_addr (status_stop_addr),
    .status_trig_addr (status_trig_addr),
    .status_written   (status_written),
    .status_gap_addr  (status_gap_addr),
    .event_capture    (event_capture),
    .event_active     (event_active),
    .event_wr_en      (event_wr_en),
    .event_wr_data    (event_wr_data),
    .event_wr_fill    (event_wr_fill)
  );

  // event words to sdram_clk
  logic unused_event_wr_ready;
  logic unused_event_wr_in_reset;
  logic unused_event_rd_avail;
  logic event_rd_in_reset;

  cdc_fifo #(.WIDTH(32), .ADDR_WIDTH(9)) event_fifo (
    .wr_clk     (core_clk),
    .wr_rst_n   (core_rst_n),
    .wr_en      (event_wr_en),
    .wr_data    (event_wr_data),
    .wr_ready   (unused_event_wr_ready),
    .wr_fill    (event_wr_fill),
    .wr_in_reset(unused_event_wr_in_reset),
    .rd_clk     (sdram_clk),
    .rd_rst_n   (sdram_rst_n),
    .rd_en      (event_rd_en),
    .rd_data    (event_rd_data),
    .rd_valid   (event_rd_valid),
    .rd_avail   (unused_event_rd_avail),
    .rd_fill    (event_rd_fill),
    .rd_in_reset(event_rd_in_reset)
  );

  // raw words of each port to sdram_clk
  logic [3:0]       raw_capture;
  logic [3:0]       raw_active;
  logic [3:0]       raw_overflow;
  logic [3:0]       raw_rd_en;
  logic [3:0][31:0] raw_rd_data;
  logic [3:0]       raw_rd_valid;
  logic [3:0][9:0]  raw_rd_fill;
  logic [3:0]       raw_rd_in_reset;

  for (genvar p = 0; p < 4; p++) begin : g_raw
    trace_raw raw (
      .rx_clk      (rx_clk[p]),
      .rx_en       (rx_en[p]),
      .rx_rst_n    (rx_rst_n[p]),
      .rx_raw      (rx_raw[p]),
      .sdram_clk   (sdram_clk),
      .sdram_rst_n (sdram_rst_n),
      .capture     (raw_capture[p]),
      .rd_en       (raw_rd_en[p]),
      .rd_data     (raw_rd_data[p]),
      .rd_valid    (raw_rd_valid[p]),
      .rd_fill     (raw_rd_fill[p]),
      .rd_in_reset (raw_rd_in_reset[p]),
      .active      (raw_active[p]),
      .overflow    (raw_overflow[p])
    );
  end

  trace_store #(.TRACE_ADDR_WIDTH(TRACE_ADDR_WIDTH)) store (
    .clk              (sdram_clk),
    .rst_n            (sdram_rst_n),
    .cold_n           (sdram_cold_n),
    .link_rst_n       (sdram_link_rst_n),
    .command_request  (command_request),
    .command_ack      (command_ack),
    .command_start    (command_start),
    .command_trigger  (command_trigger),
    .command_stop     (command_stop),
    .command_source   (command_source),
    .command_raw      (command_raw),
    .command_port     (command_port),
    .command_post     (command_post),
    .status_toggle    (status_toggle),
    .status_ack       (status_ack),
    .status_flags     (status_flags),
    .status_source    (status_source),
    .status_stop_addr (status_stop_addr),
    .status_trig_addr (status_trig_addr),
    .status_written   (status_written),
    .status_gap_addr  (status_gap_addr),
    .event_capture    (event_capture),
    .event_active     (event_active),
    .event_rd_en      (event_rd_en),
    .event_rd_data    (event_rd_data),
    .event_rd_valid   (event_rd_valid),
    .event_rd_fill    (event_rd_fill),
    .event_in_reset   (event_rd_in_reset),
    .raw_capture      (raw_capture),
    .raw_active       (raw_active),
    .raw_overflow     (raw_overflow),
    .raw_rd_en        (raw_rd_en),
    .raw_rd_data      (raw_rd_data),
    .raw_rd_valid     (raw_rd_valid),
    .raw_rd_fill      (raw_rd_fill),
    .raw_in_reset     (raw_rd_in_reset),
    .cmd_valid        (cmd_valid),
    .cmd_write        (cmd_write),
    .cmd_addr         (cmd_addr),
    .cmd_count        (cmd_count),
    .cmd_ready        (cmd_ready),
    .wr_pop           (wr_pop),
    .wr_data          (wr_data),
    .wr_mask          (wr_mask),
    .rd_valid         (rd_valid),
    .rd_data          (rd_data),
    .sdram_ready      (sdram_ready),
    .trace_rd_valid   (trace_rd_valid),
    .trace_rd_addr    (trace_rd_addr),
    .trace_rd_count   (trace_rd_count),
    .trace_rd_ack     (trace_rd_ack),
    .trace_rd_busy    (trace_rd_busy),
    .trace_data_valid (trace_data_valid),
    .trace_data       (trace_data)
  );

endmodule
