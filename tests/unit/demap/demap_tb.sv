module demap_tb
  import otn_pkg::*;
#(
  parameter int PAYLOAD_COLUMNS = 240
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   mode_10g,
  input  logic [3:0]             bmp,
  input  logic [3:0]             clear,
  input  logic [3:0]             reference_drop,
  input  logic                   odu_valid,
  input  logic [31:0]            odu_word,
  input  logic [11:0]            odu_index,
  input  logic                   in_frame,
  output logic                   mf_locked,
  output logic                   mapping_taken,
  output logic [3:0]             odu1_in_frame,
  output jc_event_t [3:0]        odtu_event,
  output jc_event_t [3:0]        opu_event,
  output logic [3:0]             slip_valid,
  output logic [3:0][15:0]       slip_value,
  output logic [3:0]             wr_valid,
  output logic [3:0][31:0]       wr_word,
  input  logic [9:0]             oh_rd_addr,
  output logic [7:0]             oh_rd_data
);

  logic [3:0]      slot_valid;
  logic [3:0][7:0] slot_byte;
  logic [2:0]      client_count;
  logic [3:0][7:0] client_bytes;
  logic [3:0]      lane_valid;
  logic [3:0][7:0] lane_byte;

  port_oh #(.PAYLOAD_COLUMNS(PAYLOAD_COLUMNS)) oh (
    .clk          (clk),
    .rst_n        (rst_n),
    .mode_10g     (mode_10g),
    .bmp_10g      (bmp[0]),
    .odu_valid    (odu_valid),
    .odu_word     (odu_word),
    .odu_index    (odu_index),
    .in_frame     (in_frame),
    .mf_locked    (mf_locked),
    .mapping_taken(mapping_taken),
    .slot_valid   (slot_valid),
    .slot_byte    (slot_byte),
    .client_count (client_count),
    .client_bytes (client_bytes),
    .odtu_event   (odtu_event),
    .oh_rd_addr   (oh_rd_addr),
    .oh_rd_data   (oh_rd_data)
  );

  port_stripe stripe (
    .clk         (clk),
    .rst_n       (rst_n),
    .clear       (clear[0]),
    .client_count(client_count),
    .client_bytes(client_bytes),
    .lane_valid  (lane_valid),
    .lane_byte   (lane_byte)
  );

  for (genvar t = 0; t < 4; t++) begin : chan
    chan_demap #(.PAYLOAD_COLUMNS(PAYLOAD_COLUMNS)) demap (
      .clk           (clk),
      .rst_n         (rst_n),
      .clear         (clear[t]),
      .reference_drop(reference_drop[t]),
      .mode_10g      (mode_10g),
      .bmp           (mode_10g ? bmp[0] : bmp[t]),
      .odu1_valid    (slot_valid[t]),
      .odu1_byte     (slot_byte[t]),
      .client_valid  (lane_valid[t]),
      .client_byte   (lane_byte[t]),
      .odu1_in_frame (odu1_in_frame[t]),
      .opu_event     (opu_event[t]),
      .slip_valid    (slip_valid[t]),
      .slip_value    (slip_value[t]),
      .wr_valid      (wr_valid[t]),
      .wr_word       (wr_word[t])
    );
  end

endmodule
