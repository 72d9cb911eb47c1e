module mgmt_top #(
  parameter int PHY_RESET_CYCLES = 1250000
) (
  input  logic        por_n,

  input  logic        eth_rx_clk,
  input  logic        eth_rx_rst_n,
  input  logic [7:0]  eth_rxd,
  input  logic [1:0]  eth_rx_ctl,

  input  logic        eth_tx_clk,
  input  logic        eth_tx_rst_n,
  output logic [7:0]  eth_txd,
  output logic [1:0]  eth_tx_ctl,
  output logic        eth_mdc,
  output logic        eth_mdio_out,
  output logic        eth_mdio_oe,
  input  logic        eth_mdio_in,
  output logic        eth_phy_rst_n,

  output logic        core_reset_req,
  output logic [3:0]  rx_reset_req,
  output logic        tx_reset_req,
  output logic        sdram_reset_req,
  output logic        eth_rx_reset_req,
  output logic        eth_tx_reset_req,

  input  logic        core_clk,
  input  logic        core_rst_n,
  output logic        reg_valid,
  output logic        reg_write,
  output logic [11:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata,

  input  logic        sdram_clk,
  input  logic        sdram_rst_n,
  output logic        trace_rd_valid,
  output logic [23:0] trace_rd_addr,
  output logic [8:0]  trace_rd_count,
  input  logic        trace_rd_ack,
  input  logic        trace_rd_busy,
  input  logic        trace_data_valid,
  input  logic [31:0] trace_data
);

  // power-on reset of the kept reply, the phy reset, the pulse generator,
  // the bridge handshake and the held trace-read request
  logic por_rst_n;

  reset_sync power_on_reset (.clk(eth_tx_clk), .arst_n(por_n), .rst_n(por_rst_n));

  // power-on reset of the held busy flag of the trace-read crossing
  logic sdram_por_rst_n;

  reset_sync sdram_power_on (.clk(sdram_clk), .arst_n(por_n), .rst_n(sdram_por_rst_n));

  // receive
  logic       rx_in_reset;
  logic       rx_valid;
  logic [7:0] rx_byte;
  logic       rx_pop;
  logic [2:0] bad_fcs_events;
  logic [2:0] dropped_events;

  eth_rx receive (
    .eth_rx_clk    (eth_rx_clk),
    .eth_rx_rst_n  (eth_rx_rst_n),
    .eth_rxd       (eth_rxd),
    .eth_rx_ctl    (eth_rx_ctl),
    .clk           (eth_tx_clk),
    .rst_n         (eth_tx_rst_n),
    .in_reset      (rx_in_reset),
    .head_valid    (rx_valid),
    .head_byte     (rx_byte),
    .pop           (rx_pop),
    .bad_fcs_events(bad_fcs_events),
    .dropped_events(dropped_events)
  );

  // request engine
  logic        push;
  logic        push_arp;
  logic        push_reset_after;
  logic [47:0] push_dst_mac;
  logic [31:0] push_dst_ip;
  logic [15:0] push_dst_port;
  logic [47:0] push_src_mac;
  logic [31:0] push_src_ip;
  logic [31:0] push_session;
  logic [15:0] push_sequence;
  logic [7:0]  push_opcode;
  logic [7:0]  push_status;
  logic [8:0]  push_count;
  logic [1:0]  push_slot;
  logic        tx_full;
  logic        pending_uses_slot;
  logic [1:0]  pending_slot;
  logic        current_uses_slot;
  logic [1:0]  current_slot;
  logic        frame_sent;
  logic        reset_reply_sent;
  logic        item_wr_en;
  logic [9:0]  item_wr_addr;
  logic [31:0] item_wr_data;
  logic        item_rd_en;
  logic [9:0]  item_rd_addr;
  logic [31:0] item_rd_data;
  logic        bridge_start;
  logic        bridge_write;
  logic [11:0] bridge_addr;
  logic [31:0] bridge_wdata;
  logic        bridge_done;
  logic [31:0] bridge_rdata;
  logic        trace_start;
  logic [23:0] trace_addr;
  logic [8:0]  trace_count;
  logic        trace_result;
  logic        trace_refused;
  logic        trace_in_reset;
  logic        trace_pop;
  logic        trace_avail;
  logic [31:0] trace_word;
  logic        mdio_start;
  logic        mdio_read;
  logic [4:0]  mdio_phy;
  logic [4:0]  mdio_reg;
  logic [15:0] mdio_wdata;
  logic        mdio_busy;
  logic [15:0] mdio_rdata;
  logic        reset_arm;
  logic [9:0]  reset_mask;
  logic        reset_wait_reply;
  logic        reset_busy;

  mgmt_engine engine (
    .clk              (eth_tx_clk),
    .rst_n            (eth_tx_rst_n),
    .por_rst_n        (por_rst_n),
    .rx_in_reset      (rx_in_reset),
    .rx_valid         (rx_valid),
    .rx_byte          (rx_byte),
    .rx_pop           (rx_pop),
    .bad_fcs_events   (bad_fcs_events),
    .dropped_events   (dropped_events),
    .push             (push),
    .push_arp         (push_arp),
    .push_reset_after (push_reset_after),
    .push_dst_mac     (push_dst_mac),
    .push_dst_ip      (push_dst_ip),
    .push_dst_port    (push_dst_port),
    .push_src_mac     (push_src_mac),
    .push_src_ip      (push_src_ip),
    .push_session     (push_session),
    .push_sequence    (push_sequence),
    .push_opcode      (push_opcode),
    .push_status      (push_status),
    .push_count       (push_count),
    .push_slot        (push_slot),
    .tx_full          (tx_full),
    .pending_uses_slot(pending_uses_slot),
    .pending_slot     (pending_slot),
    .current_uses_slot(current_uses_slot),
    .current_slot     (current_slot),
    .frame_sent       (frame_sent),
    .item_wr_en       (item_wr_en),
    .item_wr_addr     (item_wr_addr),
    .item_wr_data     (item_wr_data),
    .bridge_start     (bridge_start),
    .bridge_write     (bridge_write),
    .bridge_addr      (bridge_addr),
    .bridge_wdata     (bridge_wdata),
    .bridge_done      (bridge_done),
    .bridge_rdata     (bridge_rdata),
    .trace_start      (trace_start),
    .trace_addr       (trace_addr),
    .trace_count      (trace_count),
    .trace_result     (trace_result),
    .trace_refused    (trace_refused),
    .trace_in_reset   (trace_in_reset),
    .trace_pop        (trace_pop),
    .trace_avail      (trace_avail),
    .trace_word       (trace_word),
    .mdio_start       (mdio_start),
    .mdio_read        (mdio_read),
    .mdio_phy         (mdio_phy),
    .mdio_reg         (mdio_reg),
    .mdio_wdata       (mdio_wdata),
    .mdio_busy        (mdio_busy),
    .mdio_rdata       (mdio_rdata),
    .phy_reset_n      (eth_phy_rst_n),
    .reset_arm        (reset_arm),
    .reset_mask       (reset_mask),
    .reset_wait_reply (reset_wait_reply),
    .reset_busy       (reset_busy)
  );

  // reply words, four slots of 256
  // one address serves both ports, so the block ram needs no collision
  // logic behind its output. a read wins, and a write that meets one waits
  // a cycle, which is free because writes and reads each come at least
  // four cycles apart
  logic        write_held;
  logic [9:0]  held_addr;
  logic [31:0] held_data;
  logic        store_write;
  logic [9:0]  store_addr;
  logic [31:0] store_data;

  always_comb begin
    store_write = 1'b0;
    store_addr  = item_rd_addr;
    store_data  = item_wr_data;
    if (!item_rd_en) begin
      if (write_held) begin
        store_write = 1'b1;
        store_addr  = held_addr;
        store_data  = held_data;
      end else if (item_wr_en) begin
        store_write = 1'b1;
        store_addr  = item_wr_addr;
      end
    end
  end

  always_ff @(posedge eth_tx_clk or negedge eth_tx_rst_n)
    if (!eth_tx_rst_n) begin
      write_held <= 1'b0;
      held_addr  <= '0;
      held_data  <= '0;
    end else if (item_rd_en && item_wr_en) begin
      write_held <= 1'b1;
      held_addr  <= item_wr_addr;
      held_data  <= item_wr_data;
    end else if (!item_rd_en) begin
      write_held <= 1'b0;
    end

  // split by bits, because a split by address puts a multiplexer behind
  // the slow block ram output
  for (genvar half = 0; half < 2; half++) begin : g_reply_memory
    mem_sdp #(.WIDTH(16), .ADDR_WIDTH(10)) reply_memory (
      .wr_clk (eth_tx_clk),
      .wr_en  (store_write),
      .wr_addr(store_addr),
      .wr_data(store_data[16*half +: 16]),
      .rd_clk (eth_tx_clk),
      .rd_en  (item_rd_en),
      .rd_addr(store_addr),
      .rd_data(item_rd_data[16*half +: 16])
    );
  end

  // transmit
  eth_tx transmit (
    .clk              (eth_tx_clk),
    .rst_n            (eth_tx_rst_n),
    .push             (push),
    .push_arp         (push_arp),
    .push_reset_after (push_reset_after),
    .push_dst_mac     (push_dst_mac),
    .push_dst_ip      (push_dst_ip),
    .push_dst_port    (push_dst_port),
    .push_src_mac     (push_src_mac),
    .push_src_ip      (push_src_ip),
    .push_session     (push_session),
    .push_sequence    (push_sequence),
    .push_opcode      (push_opcode),
    .push_status      (push_status),
    .push_count       (push_count),
    .push_slot        (push_slot),
    .full             (tx_full),
    .pending_uses_slot(pending_uses_slot),
    .pending_slot     (pending_slot),
    .current_uses_slot(current_uses_slot),
    .current_slot     (current_slot),
    .item_rd_en       (item_rd_en),
    .item_rd_addr     (item_rd_addr),
    .item_rd_data     (item_rd_data),
    .eth_txd          (eth_txd),
    .eth_tx_ctl       (eth_tx_ctl),
    .frame_sent       (frame_sent),
    .reset_reply_sent (reset_reply_sent)
  );

  // register bridge to core_clk
  // the bridge is reset by power-on alone, so core_rst_n has no load here
  logic unused_core_reset;

  assign unused_core_reset = core_rst_n;

  reg_bridge bridge (
    .por_n     (por_n),
    .clk       (eth_tx_clk),
    .rst_n     (eth_tx_rst_n),
    .por_rst_n (por_rst_n),
    .start     (bridge_start),
    .write     (bridge_write),
    .addr      (bridge_addr),
    .wdata     (bridge_wdata),
    .done      (bridge_done),
    .rdata     (bridge_rdata),
    .core_clk  (core_clk),
    .reg_valid (reg_valid),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata)
  );

  // trace reads from sdram_clk
  mgmt_trace trace (
    .clk             (eth_tx_clk),
    .rst_n           (eth_tx_rst_n),
    .cold_n          (por_rst_n),
    .start           (trace_start),
    .start_addr      (trace_addr),
    .word_count      (trace_count),
    .result          (trace_result),
    .refused         (trace_refused),
    .in_reset        (trace_in_reset),
    .data_pop        (trace_pop),
    .data_avail      (trace_avail),
    .data_word       (trace_word),
    .sdram_clk       (sdram_clk),
    .sdram_rst_n     (sdram_rst_n),
    .sdram_cold_n    (sdram_por_rst_n),
    .trace_rd_valid  (trace_rd_valid),
    .trace_rd_addr   (trace_rd_addr),
    .trace_rd_count  (trace_rd_count),
    .trace_rd_ack    (trace_rd_ack),
    .trace_rd_busy   (trace_rd_busy),
    .trace_data_valid(trace_data_valid),
    .trace_data      (trace_data)
  );

  mdio_master mdio (
    .clk     (eth_tx_clk),
    .rst_n   (eth_tx_rst_n),
    .start   (mdio_start),
    .read    (mdio_read),
    .phy_addr(mdio_phy),
    .reg_addr(mdio_reg),
    .wdata   (mdio_wdata),
    .busy    (mdio_busy),
    .rdata   (mdio_rdata),
    .mdc     (eth_mdc),
    .mdio_out(eth_mdio_out),
    .mdio_oe (eth_mdio_oe),
    .mdio_in (eth_mdio_in)
  );

  // domain reset requests
  logic [8:0] reset_pulse;

  mgmt_reset #(.PHY_RESET_CYCLES(PHY_RESET_CYCLES)) reset_pulses (
    .clk         (eth_tx_clk),
    .por_rst_n   (por_rst_n),
    .eth_tx_rst_n(eth_tx_rst_n),
    .arm         (reset_arm),
    .mask        (reset_mask),
    .wait_reply  (reset_wait_reply),
    .reply_sent  (reset_reply_sent),
    .busy        (reset_busy),
    .pulse       (reset_pulse),
    .phy_reset_n (eth_phy_rst_n)
  );

  assign core_reset_req   = reset_pulse[0];
  assign rx_reset_req     = reset_pulse[4:1];
  assign tx_reset_req     = reset_pulse[5];
  assign sdram_reset_req  = reset_pulse[6];
  assign eth_rx_reset_req = reset_pulse[7];
  assign eth_tx_reset_req = reset_pulse[8];

endmodule
