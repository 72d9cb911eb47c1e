module otn_core
  import otn_pkg::*;
#(
  parameter int PAYLOAD_COLUMNS  = 3808,
  parameter int PHY_RESET_CYCLES = 1250000,
  parameter int TRACE_ADDR_WIDTH = 24
) (
  input  logic                 por_n,
  input  logic [3:0]           line_clk,
  input  logic [3:0][3:0][3:0] line_nibble,
  output logic [3:0]           line_phase,
  input  logic                 core_clk,
  input  logic                 tx_clk,
  output logic [16:0][3:0]     tx_nibble,
  output logic                 tx_eclk_stop,
  output logic                 tx_gear_reset,
  input  logic                 sdram_clk,
  output logic                 sdram_cke,
  output logic                 sdram_cs_n,
  output logic                 sdram_ras_n,
  output logic                 sdram_cas_n,
  output logic                 sdram_we_n,
  output logic [1:0]           sdram_ba,
  output logic [12:0]          sdram_a,
  output logic [3:0]           sdram_dqm,
  output logic [31:0]          sdram_dq_out,
  output logic                 sdram_dq_oe,
  input  logic [31:0]          sdram_dq_in,
  input  logic                 eth_rx_clk,
  input  logic [7:0]           eth_rxd,
  input  logic [1:0]           eth_rx_ctl,
  input  logic                 eth_tx_clk,
  output logic [7:0]           eth_txd,
  output logic [1:0]           eth_tx_ctl,
  output logic                 eth_mdc,
  output logic                 eth_mdio_out,
  output logic                 eth_mdio_oe,
  input  logic                 eth_mdio_in,
  output logic                 eth_phy_rst_n,
  output jc_event_t [15:0]     odtu_event,
  output jc_event_t [15:0]     opu_event
);

  // line-receive clocks
  logic [3:0] rx_clk;
  logic [3:0] rx_en;

  for (genvar p = 0; p < 4; p++) begin : g_rx_div
    clk_div2 divider (
      .clk_in (line_clk[p]),
      .rst_n  (por_n),
      .clk_out(rx_clk[p]),
      .clk_en (rx_en[p]),
      .phase  (line_phase[p])
    );
  end

  // clock monitors and resets
  logic [3:0] clock_present;
  logic       core_rst_n;
  logic [22:0] core_leaf_rst_n;
  logic [3:0] rx_rst_n;
  logic [3:0][3:0] rx_lane_rst_n;
  logic       tx_rst_n;
  logic       sdram_rst_n;
  logic       eth_rx_rst_n;
  logic       eth_tx_rst_n;
  logic       core_reset_req;
  logic [3:0] rx_reset_req;
  logic       tx_reset_req;
  logic       sdram_reset_req;
  logic       eth_rx_reset_req;
  logic       eth_tx_reset_req;

  for (genvar p = 0; p < 4; p++) begin : g_monitor
    clk_monitor monitor (
      .line_clk     (line_clk[p]),
      .por_n        (por_n),
      .core_clk     (core_clk),
      .core_rst_n   (core_rst_n),
      .clock_present(clock_present[p])
    );
  end

  // copies of the core reset, one per channel, per port, and for the
  // registers, the history unit and the trace unit
  localparam int LEAF_PORT    = 16;
  localparam int LEAF_REGS    = 20;
  localparam int LEAF_HISTORY = 21;
  localparam int LEAF_TRACE   = 22;

  rst_ctrl #(.CORE_LEAVES(23)) resets (
    .por_n         (por_n),
    .core_clk      (core_clk),
    .line_clk      (rx_clk),
    .tx_clk        (tx_clk),
    .sdram_clk     (sdram_clk),
    .eth_rx_clk    (eth_rx_clk),
    .eth_tx_clk    (eth_tx_clk),
    .core_reset_req(core_reset_req),
    .rx_reset_req  (rx_reset_req),
    .tx_reset_req  (tx_reset_req),
    .sdram_reset_req (sdram_reset_req),
    .eth_rx_reset_req(eth_rx_reset_req),
    .eth_tx_reset_req(eth_tx_reset_req),
    .clock_present (clock_present),
    .core_rst_n    (core_rst_n),
    .core_leaf_rst_n(core_leaf_rst_n),
    .rx_rst_n      (rx_rst_n),
    .rx_lane_rst_n (rx_lane_rst_n),
    .tx_rst_n      (tx_rst_n),
    .sdram_rst_n   (sdram_rst_n),
    .eth_rx_rst_n  (eth_rx_rst_n),
    .eth_tx_rst_n  (eth_tx_rst_n),
    .tx_eclk_stop  (tx_eclk_stop),
    .tx_gear_reset (tx_gear_reset)
  );

  logic [3:0] rx_in_reset;
  logic [3:0] rx_out_of_reset;

  // the reset itself crosses, not its inverse, so no gate sits in front of
  // the synchronizer. an inverter there was shared with the resets of the
  // line logic and placed far from it.
  for (genvar p = 0; p < 4; p++) begin : g_rx_reset_status
    sync_bit rx_reset_seen (
      .clk  (core_clk),
      .rst_n(core_rst_n),
      .d    (rx_rst_n[p]),
      .q    (rx_out_of_reset[p])
    );
  end

  assign rx_in_reset = ~rx_out_of_reset;

  // configuration
  logic [3:0]  port_mode_10g;
  logic [15:0] chan_bmp;
  logic [3:0]  port_mode_changed;
  logic [15:0] chan_bmp_changed;
  logic [31:0] f_nominal_2g5;
  logic [31:0] f_nominal_10g;
  logic [16:0] dpll_kp;
  logic [16:0] dpll_ki;
  logic [9:0]  oh_rd_addr;
  logic [3:0][7:0] oh_rd_data;

  port_status_t [3:0]  port_status;
  chan_status_t [15:0] chan_status;
  port_alarm_t [3:0]   port_alarm;
  chan_alarm_t [15:0]  chan_alarm;

  // register bus from the management bridge, history registers at 0x320 and
  // trace registers at 0x400
  logic        reg_valid;
  logic        reg_write;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        trace_select;
  logic        core_reg_ack;
  logic [31:0] core_reg_rdata;
  logic        trace_reg_ack;
  logic [31:0] trace_reg_rdata;
  logic        hist_select;
  logic        hist_reg_ack;
  logic [31:0] hist_reg_rdata;

  assign trace_select = reg_addr[11:10] == 2'b01;
  assign hist_select  = reg_addr[11:10] == 2'b00 && reg_addr[9:0] >= 10'h320;
  assign reg_ack      = core_reg_ack | trace_reg_ack | hist_reg_ack;
  assign reg_rdata    = core_reg_rdata | trace_reg_rdata | hist_reg_rdata;

  core_regs registers (
    .clk              (core_clk),
    .rst_n            (core_leaf_rst_n[LEAF_REGS]),
    .reg_valid        (reg_valid & ~trace_select & ~hist_select),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (core_reg_ack),
    .reg_rdata        (core_reg_rdata),
    .port_mode_10g    (port_mode_10g),
    .chan_bmp         (chan_bmp),
    .port_mode_changed(port_mode_changed),
    .chan_bmp_changed (chan_bmp_changed),
    .f_nominal_2g5    (f_nominal_2g5),
    .f_nominal_10g    (f_nominal_10g),
    .dpll_kp          (dpll_kp),
    .dpll_ki          (dpll_ki),
    .port_status      (port_status),
    .chan_status      (chan_status),
    .port_alarm       (port_alarm),
    .chan_alarm       (chan_alarm),
    .odtu_event       (odtu_event),
    .opu_event        (opu_event),
    .oh_rd_addr       (oh_rd_addr),
    .oh_rd_data       (oh_rd_data)
  );

  // transmit block phase
  // The block start is registered once per port, because it fans out to
  // every lane across the device and bounds tx_clk. All copies see the same
  // counter, so every lane still starts its blocks in the same cycle.
  logic [3:0] block_count;
  logic       block_last;

  always_ff @(posedge tx_clk or negedge tx_rst_n)
    if (!tx_rst_n)               block_count <= '0;
    else if (block_count == 4'd8) block_count <= '0;
    else                         block_count <= block_count + 1'b1;

  assign block_last = (block_count == 4'd8);

  // forwarded clock lane, held low in reset
  always_ff @(posedge tx_clk or negedge tx_rst_n)
    if (!tx_rst_n) tx_nibble[16] <= 4'b0000;
    else           tx_nibble[16] <= 4'b1010;

  // ports
  logic [3:0][23:0]   frame_count;
  logic [15:0]        chan_dpll_sample;
  logic [15:0][11:0]  chan_fill;
  logic [15:0][31:0]  chan_freq;
  logic [15:0]        chan_locked;
  logic [15:0]        chan_holdover;
  logic [15:0]        fifo_alarm_event;
  logic [3:0]         clock_lost_event;
  chan_state_t [15:0] state;
  logic [15:0]        strobe;
  logic [15:0]        br_flush;
  logic [15:0]        demap_clear;
  logic [15:0]        odu1_slip;
  logic [15:0][15:0]  odu1_slip_value;
  logic [3:0]         odu2_slip;
  logic [3:0][15:0]   odu2_slip_value;
  logic [3:0]         frame_mark;
  logic [15:0]        chan_run;

  // Frame marks trail the frame start at the framer output by six cycles.
  // The last event of the frame before comes at least two cycles ahead of the
  // mark and the first event of the new frame at least three cycles after it.
  localparam int MARK_DELAY = 6;

  for (genvar p = 0; p < 4; p++) begin : g_port
    logic port_rst_n;

    assign port_rst_n = core_leaf_rst_n[LEAF_PORT + p];
    logic [3:0]      lane_lock;
    logic            aligned;
    logic            in_frame;
    logic            odu_valid;
    logic [31:0]     odu_word;
    logic [11:0]     odu_index;
    logic            fas_error;
    logic            align_lost;
    logic [3:0][9:0] deskew_fill;
    logic            mf_locked;
    logic [3:0]      slot_valid;
    logic [3:0][7:0] slot_byte;
    logic [2:0]      client_count;
    logic [3:0][7:0] client_bytes;
    logic [3:0]      stripe_valid;
    logic [3:0][7:0] stripe_byte;
    logic            port_ok;
    logic            in_frame_last;
    logic            present_last;
    logic            mode_hold;
    logic            mapping_taken;
    logic [1:0]      mapping_hold;
    logic            odu2_drop;
    logic [MARK_DELAY-1:0] mark_delay;
    logic [3:0]      odu1_in_frame;
    logic [3:0]      wr_valid;
    logic [3:0][31:0] wr_word;
    logic [3:0]      br_wr_en;
    logic [3:0][35:0] br_wr_data;
    logic [3:0]      br_wr_ready;
    logic [3:0][9:0] bridge_fill;
    logic [3:0][3:0] lane_number;

    port_rx #(.PAYLOAD_COLUMNS(PAYLOAD_COLUMNS)) receive (
      .line_clk      (rx_clk[p]),
      .line_en       (rx_en[p]),
      .rx_rst_n      (rx_lane_rst_n[p]),
      .line_nibble   (line_nibble[p]),
      .core_clk      (core_clk),
      .core_rst_n    (port_rst_n),
      .reference_drop(odu2_drop),
      .lane_lock     (lane_lock),
      .aligned       (aligned),
      .in_frame      (in_frame),
      .odu_valid     (odu_valid),
      .odu_word      (odu_word),
      .odu_index     (odu_index),
      .fas_error     (fas_error),
      .align_lost    (align_lost),
      .slip_valid    (odu2_slip[p]),
      .slip_value    (odu2_slip_value[p]),
      .deskew_fill   (deskew_fill)
    );

    port_oh #(.PAYLOAD_COLUMNS(PAYLOAD_COLUMNS)) overhead (
      .clk          (core_clk),
      .rst_n        (port_rst_n),
      .mode_10g     (port_mode_10g[p]),
      .bmp_10g      (chan_bmp[4*p]),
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
      .odtu_event   (odtu_event[4*p +: 4]),
      .oh_rd_addr   (oh_rd_addr),
      .oh_rd_data   (oh_rd_data[p])
    );

    // In 10G mode the stripe and the packers stay cleared while the port is
    // down. Client bytes still in the overhead pipeline when the channel
    // enters down would otherwise leave partial words in the packers.
    logic pack_hold;

    assign pack_hold = port_mode_10g[p] && state[4*p] == CH_DOWN;

    port_stripe stripe (
      .clk         (core_clk),
      .rst_n       (port_rst_n),
      .clear       (demap_clear[4*p] | pack_hold),
      .client_count(client_count),
      .client_bytes(client_bytes),
      .lane_valid  (stripe_valid),
      .lane_byte   (stripe_byte)
    );

    // port status and alarms
    assign port_ok = clock_present[p] & ~rx_in_reset[p] & (&lane_lock) & aligned & in_frame;

    always_ff @(posedge core_clk or negedge port_rst_n)
      if (!port_rst_n) begin
        in_frame_last <= 1'b0;
        present_last  <= 1'b0;
        mode_hold     <= 1'b0;
        mapping_hold  <= '0;
      end else begin
        in_frame_last <= in_frame;
        present_last  <= clock_present[p];
        mode_hold     <= port_mode_changed[p];
        mapping_hold  <= {mapping_hold[0], mapping_taken};
      end

    // concatenations in field order, because Icarus rejects named patterns
    assign port_status[p] = {clock_present[p], rx_in_reset[p], lane_lock, aligned, in_frame, mf_locked};

    assign port_alarm[p] = {present_last & ~clock_present[p], align_lost, fas_error, in_frame_last & ~in_frame};

    assign clock_lost_event[p] = present_last & ~clock_present[p];

    // ODU2 frame count for the trace records
    logic [23:0] frames;

    always_ff @(posedge core_clk or negedge port_rst_n)
      if (!port_rst_n)                       frames <= '0;
      else if (odu_valid && odu_index == '0) frames <= frames + 24'd1;

    assign frame_count[p] = frames;

    // history frame marks, only between frames in frame
    always_ff @(posedge core_clk or negedge port_rst_n)
      if (!port_rst_n) mark_delay <= '0;
      else            mark_delay <= {mark_delay[MARK_DELAY-2:0], odu_valid && odu_index == '0 && in_frame};

    assign frame_mark[p] = mark_delay[MARK_DELAY-1];

    // the odu2 slip reference
    assign odu2_drop = ~clock_present[p] | rx_in_reset[p] | port_mode_changed[p];

    // channels
    for (genvar t = 0; t < 4; t++) begin : g_chan
      localparam int C = 4 * p + t;

      logic chan_rst_n;

      assign chan_rst_n = core_leaf_rst_n[C];

      logic chan_up;
      logic change_hold;
      logic odu1_drop;
      chan_state_t lead_state;
      logic        lead_strobe;
      logic        lead_flush;
      logic follow;
      logic dpll_sample;
      logic overflow;
      logic underflow;
      logic bridge_drop;
      logic parity_error;
      logic dpll_locked;
      logic holdover;
      logic [11:0] fill;
      logic [31:0] freq;
      chan_state_t state_last;

      // A mapping change of a tributary restarts it at once. A 10G port
      // restarts at the frame start at which port_oh takes the new mapping,
      // and stays down for two cycles so that no client byte of the old
      // mapping is left in the stripe or the packers.
      always_ff @(posedge core_clk or negedge chan_rst_n)
        if (!chan_rst_n) begin
          change_hold <= 1'b0;
          state_last  <= CH_DOWN;
        end else begin
          change_hold <= port_mode_changed[p] | (chan_bmp_changed[C] & ~port_mode_10g[p]);
          state_last  <= chan_state_t'(state[C]);
        end

      assign follow  = port_mode_10g[p] & (t != 0);
      // the new mode reaches the branch select and odu1_in_frame a cycle
      // before the holds, so the write cycle itself is held here
      assign chan_up = ~port_mode_changed[p] & (port_mode_10g[p]
                     ? port_ok & ~mode_hold & ~|mapping_hold
                     : port_ok & mf_locked & odu1_in_frame[t] & ~change_hold);

      assign odu1_drop   = ~(port_ok & mf_locked) | port_mode_changed[p] | chan_bmp_changed[C];
      assign chan_run[C] = state[C] == CH_RUN;

      chan_demap #(.PAYLOAD_COLUMNS(PAYLOAD_COLUMNS)) demap (
        .clk           (core_clk),
        .rst_n         (chan_rst_n),
        .clear         (demap_clear[C] | change_hold | pack_hold),
        .reference_drop(odu1_drop),
        .mode_10g      (port_mode_10g[p]),
        .bmp           (chan_bmp[C]),
        .odu1_valid    (slot_valid[t]),
        .odu1_byte     (slot_byte[t]),
        .client_valid  (stripe_valid[t]),
        .client_byte   (stripe_byte[t]),
        .odu1_in_frame (odu1_in_frame[t]),
        .opu_event     (opu_event[C]),
        .slip_valid    (odu1_slip[C]),
        .slip_value    (odu1_slip_value[C]),
        .wr_valid      (wr_valid[t]),
        .wr_word       (wr_word[t])
      );

      // a lead channel ties its lead inputs, so no loop runs through its own outputs
      if (t == 0) begin : g_lead
        assign lead_state  = otn_pkg::CH_DOWN;
        assign lead_strobe = 1'b0;
        assign lead_flush  = 1'b0;
      end else begin : g_follower
        assign lead_state  = chan_state_t'(state[4*p]);
        assign lead_strobe = strobe[4*p];
        assign lead_flush  = br_flush[4*p];
      end

      chan_buffer buffer (
        .clk         (core_clk),
        .rst_n       (chan_rst_n),
        .chan_up     (chan_up),
        .follow      (follow),
        .lead_state  (lead_state),
        .lead_strobe (lead_strobe),
        .lead_flush  (lead_flush),
        .wr_valid    (wr_valid[t]),
        .wr_word     (wr_word[t]),
        .f_nominal   (port_mode_10g[p] ? f_nominal_10g : f_nominal_2g5),
        .kp          (dpll_kp),
        .ki          (dpll_ki),
        .state       (state[C]),
        .strobe      (strobe[C]),
        .dpll_sample (dpll_sample),
        .demap_clear (demap_clear[C]),
        .fill        (fill),
        .freq        (freq),
        .dpll_locked (dpll_locked),
        .holdover    (holdover),
        .overflow    (overflow),
        .underflow   (underflow),
        .bridge_drop (bridge_drop),
        .parity_error(parity_error),
        .br_flush    (br_flush[C]),
        .br_wr_en    (br_wr_en[t]),
        .br_wr_data  (br_wr_data[t]),
        .br_wr_ready (br_wr_ready[t])
      );

      assign lane_number[t] = 4'(C);

      assign chan_status[C] = {state[C], odu1_in_frame[t], dpll_locked, holdover, fill, freq};

      assign chan_alarm[C] = {parity_error, overflow, underflow, bridge_drop,
                              state[C] == otn_pkg::CH_DOWN && state_last != otn_pkg::CH_DOWN};

      assign chan_dpll_sample[C] = dpll_sample;
      assign chan_fill[C]        = fill;
      assign chan_freq[C]        = freq;
      assign chan_locked[C]      = dpll_locked;
      assign chan_holdover[C]    = holdover;
      assign fifo_alarm_event[C] = overflow | underflow;
    end

    (* keep *) logic block_start;

    always_ff @(posedge tx_clk or negedge tx_rst_n)
      if (!tx_rst_n) block_start <= 1'b1;
      else           block_start <= block_last;

    port_tx transmit (
      .core_clk   (core_clk),
      .core_rst_n (port_rst_n),
      .mode_10g   (port_mode_10g[p]),
      .br_flush   (br_flush[4*p +: 4]),
      .br_wr_en   (br_wr_en),
      .br_wr_data (br_wr_data),
      .br_wr_ready(br_wr_ready),
      .tx_clk     (tx_clk),
      .tx_rst_n   (tx_rst_n),
      .block_start(block_start),
      .lane_number(lane_number),
      .tx_nibble  (tx_nibble[4*p +: 4]),
      .bridge_fill(bridge_fill)
    );
  end

  // sdram controller
  // cold marks power-on, so a later reset of the sdram domain alone skips the
  // power-up wait and keeps the stored trace
  logic        sdram_cold_n;
  logic        sdram_ready;

  reset_sync sdram_cold (
    .clk   (sdram_clk),
    .arst_n(por_n),
    .rst_n (sdram_cold_n)
  );

  logic        sdram_cmd_valid;
  logic        sdram_cmd_write;
  logic [23:0] sdram_cmd_addr;
  logic [8:0]  sdram_cmd_count;
  logic        sdram_cmd_ready;
  logic        sdram_wr_pop;
  logic [31:0] sdram_wr_data;
  logic        sdram_wr_mask;
  logic        sdram_rd_valid;
  logic [31:0] sdram_rd_data;

  sdram_ctrl memory (
    .clk         (sdram_clk),
    .rst_n       (sdram_rst_n),
    .cold_n      (sdram_cold_n),
    .ready       (sdram_ready),
    .cmd_valid   (sdram_cmd_valid),
    .cmd_write   (sdram_cmd_write),
    .cmd_addr    (sdram_cmd_addr),
    .cmd_count   (sdram_cmd_count),
    .cmd_ready   (sdram_cmd_ready),
    .wr_pop      (sdram_wr_pop),
    .wr_data     (sdram_wr_data),
    .wr_mask     (sdram_wr_mask),
    .rd_valid    (sdram_rd_valid),
    .rd_data     (sdram_rd_data),
    .sdram_cke   (sdram_cke),
    .sdram_cs_n  (sdram_cs_n),
    .sdram_ras_n (sdram_ras_n),
    .sdram_cas_n (sdram_cas_n),
    .sdram_we_n  (sdram_we_n),
    .sdram_ba    (sdram_ba),
    .sdram_a     (sdram_a),
    .sdram_dqm   (sdram_dqm),
    .sdram_dq_out(sdram_dq_out),
    .sdram_dq_oe (sdram_dq_oe),
    .sdram_dq_in (sdram_dq_in)
  );

  // slip and justification history
  logic [15:0] slip_trigger;
  logic [15:0] limit_trigger;

  chan_history history (
    .clk             (core_clk),
    .rst_n           (core_leaf_rst_n[LEAF_HISTORY]),
    .reg_valid       (reg_valid & hist_select),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (hist_reg_ack),
    .reg_rdata       (hist_reg_rdata),
    .port_mode_10g   (port_mode_10g),
    .odtu_event      (odtu_event),
    .opu_event       (opu_event),
    .frame_mark      (frame_mark),
    .chan_run        (chan_run),
    .odu1_slip       (odu1_slip),
    .odu1_slip_value (odu1_slip_value),
    .odu2_slip       (odu2_slip),
    .odu2_slip_value (odu2_slip_value),
    .slip_trigger    (slip_trigger),
    .limit_trigger   (limit_trigger)
  );

  // trace
  logic        trace_rd_valid;
  logic [23:0] trace_rd_addr;
  logic [8:0]  trace_rd_count;
  logic        trace_rd_ack;
  logic        trace_rd_busy;
  logic        trace_data_valid;
  logic [31:0] trace_data;
  logic [3:0][15:0] rx_raw;
  logic [15:0][1:0] chan_state;

  for (genvar p = 0; p < 4; p++) begin : g_raw
    assign rx_raw[p] = {line_nibble[p][0], line_nibble[p][1], line_nibble[p][2], line_nibble[p][3]};
  end

  for (genvar c = 0; c < 16; c++) begin : g_trace_state
    assign chan_state[c] = state[c];
  end

  trace_top #(.TRACE_ADDR_WIDTH(TRACE_ADDR_WIDTH)) trace (
    .core_clk        (core_clk),
    .core_rst_n      (core_leaf_rst_n[LEAF_TRACE]),
    .reg_valid       (reg_valid & trace_select),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (trace_reg_ack),
    .reg_rdata       (trace_reg_rdata),
    .odtu_event      (odtu_event),
    .opu_event       (opu_event),
    .chan_state      (chan_state),
    .dpll_sample     (chan_dpll_sample),
    .chan_fill       (chan_fill),
    .chan_freq       (chan_freq),
    .dpll_locked     (chan_locked),
    .holdover        (chan_holdover),
    .frame_count     (frame_count),
    .clock_lost_event(clock_lost_event),
    .fifo_alarm_event(fifo_alarm_event),
    .slip_trigger    (slip_trigger),
    .limit_trigger   (limit_trigger),
    .rx_clk          (rx_clk),
    .rx_en           (rx_en),
    .rx_rst_n        (rx_rst_n),
    .rx_raw          (rx_raw),
    .sdram_clk       (sdram_clk),
    .sdram_rst_n     (sdram_rst_n),
    .sdram_cold_n    (sdram_cold_n),
    .cmd_valid       (sdram_cmd_valid),
    .cmd_write       (sdram_cmd_write),
    .cmd_addr        (sdram_cmd_addr),
    .cmd_count       (sdram_cmd_count),
    .cmd_ready       (sdram_cmd_ready),
    .wr_pop          (sdram_wr_pop),
    .wr_data         (sdram_wr_data),
    .wr_mask         (sdram_wr_mask),
    .rd_valid        (sdram_rd_valid),
    .rd_data         (sdram_rd_data),
    .sdram_ready     (sdram_ready),
    .trace_rd_valid  (trace_rd_valid),
    .trace_rd_addr   (trace_rd_addr),
    .trace_rd_count  (trace_rd_count),
    .trace_rd_ack    (trace_rd_ack),
    .trace_rd_busy   (trace_rd_busy),
    .trace_data_valid(trace_data_valid),
    .trace_data      (trace_data)
  );

  // management port
  mgmt_top #(.PHY_RESET_CYCLES(PHY_RESET_CYCLES)) management (
    .por_n           (por_n),
    .eth_rx_clk      (eth_rx_clk),
    .eth_rx_rst_n    (eth_rx_rst_n),
    .eth_rxd         (eth_rxd),
    .eth_rx_ctl      (eth_rx_ctl),
    .eth_tx_clk      (eth_tx_clk),
    .eth_tx_rst_n    (eth_tx_rst_n),
    .eth_txd         (eth_txd),
    .eth_tx_ctl      (eth_tx_ctl),
    .eth_mdc         (eth_mdc),
    .eth_mdio_out    (eth_mdio_out),
    .eth_mdio_oe     (eth_mdio_oe),
    .eth_mdio_in     (eth_mdio_in),
    .eth_phy_rst_n   (eth_phy_rst_n),
    .core_reset_req  (core_reset_req),
    .rx_reset_req    (rx_reset_req),
    .tx_reset_req    (tx_reset_req),
    .sdram_reset_req (sdram_reset_req),
    .eth_rx_reset_req(eth_rx_reset_req),
    .eth_tx_reset_req(eth_tx_reset_req),
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .reg_valid       (reg_valid),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .sdram_clk       (sdram_clk),
    .sdram_rst_n     (sdram_rst_n),
    .trace_rd_valid  (trace_rd_valid),
    .trace_rd_addr   (trace_rd_addr),
    .trace_rd_count  (trace_rd_count),
    .trace_rd_ack    (trace_rd_ack),
    .trace_rd_busy   (trace_rd_busy),
    .trace_data_valid(trace_data_valid),
    .trace_data      (trace_data)
  );

endmodule
