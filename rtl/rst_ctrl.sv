module rst_ctrl #(
  parameter int CORE_LEAVES = 1
) (
  input  logic        por_n,
  input  logic        core_clk,
  input  logic [3:0]  line_clk,
  input  logic        tx_clk,
  input  logic        sdram_clk,
  input  logic        eth_rx_clk,
  input  logic        eth_tx_clk,
  input  logic        core_reset_req,
  input  logic [3:0]  rx_reset_req,
  input  logic        tx_reset_req,
  input  logic        sdram_reset_req,
  input  logic        eth_rx_reset_req,
  input  logic        eth_tx_reset_req,
  input  logic [3:0]  clock_present,
  output logic        core_rst_n,
  output logic [CORE_LEAVES-1:0] core_leaf_rst_n,
  output logic [3:0]  rx_rst_n,
  output logic [3:0][3:0] rx_lane_rst_n,
  output logic        tx_rst_n,
  output logic        sdram_rst_n,
  output logic        eth_rx_rst_n,
  output logic        eth_tx_rst_n,
  output logic        tx_eclk_stop,
  output logic        tx_gear_reset
);

  localparam int STRETCH_CYCLES = 16;
  localparam int STOP_CYCLES    = 4;
  localparam int GEAR_CYCLES    = 4;
  localparam int SETTLE_CYCLES  = 4;
  localparam int START_CYCLES   = 8;

  // the controller runs on power-on reset alone, so a core reset request
  // never cuts its own stretch or the transmit sequence short
  logic control_rst_n;

  reset_sync control_reset (
    .clk   (core_clk),
    .arst_n(por_n),
    .rst_n (control_rst_n)
  );

  // request synchronizers and stretch, {tx, rx[3:0], core}
  logic [5:0] request;
  logic [5:0] request_sync;
  logic [5:0] hold;

  assign request = {tx_reset_req, rx_reset_req, core_reset_req};

  for (genvar i = 0; i < 6; i++) begin : g_request
    logic [3:0] remaining;
    logic       request_clear_n;

    // The request clears a reset synchronizer asynchronously, so a pulse of
    // any length, even shorter than a core_clk cycle, holds the catch low for
    // two cycles. The catch falls asynchronously and is synchronized again.
    reset_sync request_catch (
      .clk   (core_clk),
      .arst_n(control_rst_n & ~request[i]),
      .rst_n (request_clear_n)
    );

    sync_bit request_sync_bit (
      .clk  (core_clk),
      .rst_n(control_rst_n),
      .d    (~request_clear_n),
      .q    (request_sync[i])
    );

    always_ff @(posedge core_clk or negedge control_rst_n)
      if (!control_rst_n) begin
        remaining <= '0;
        hold[i]   <= 1'b0;
      end else if (request_sync[i]) begin
        remaining <= 4'(STRETCH_CYCLES - 1);
        hold[i]   <= 1'b1;
      end else if (remaining != '0) begin
        remaining <= remaining - 4'd1;
        hold[i]   <= 1'b1;
      end else begin
        hold[i] <= 1'b0;
      end
  end

  // core and line-receive resets
  // every async reset input below is a register or por_n, so none can glitch
  logic       core_off;
  logic [3:0] rx_off;

  always_ff @(posedge core_clk or negedge control_rst_n)
    if (!control_rst_n) begin
      core_off <= 1'b1;
      rx_off   <= '1;
    end else begin
      core_off <= hold[0];
      rx_off   <= hold[4:1] | ~clock_present;
    end

  // The core reset reaches about 15,000 registers. Each unit group gets a
  // last stage of its own, placed among its loads, so no single net crosses
  // the device through the densest blocks.
  logic [CORE_LEAVES:0] core_copies_n;

  reset_fanout #(.COUNT(CORE_LEAVES + 1)) core_reset (
    .clk   (core_clk),
    .arst_n(por_n & ~core_off),
    .rst_n (core_copies_n)
  );

  assign core_rst_n      = core_copies_n[0];
  assign core_leaf_rst_n = core_copies_n[CORE_LEAVES:1];

  // every lane gets a last stage of its own, placed among its loads
  for (genvar p = 0; p < 4; p++) begin : g_rx_reset
    logic [4:0] copies_n;

    reset_fanout #(.COUNT(5)) rx_reset (
      .clk   (line_clk[p]),
      .arst_n(por_n & ~rx_off[p]),
      .rst_n (copies_n)
    );

    assign rx_rst_n[p]      = copies_n[0];
    assign rx_lane_rst_n[p] = copies_n[4:1];
  end

  // transmit reset sequence
  // power-on leaves the edge clock running with tx_clk logic in reset, and
  // the full stop, gearbox reset and restart then follows
  typedef enum logic [2:0] {TX_POWER_ON, TX_STOP, TX_GEAR, TX_SETTLE, TX_START, TX_RUN} tx_state_t;

  tx_state_t  tx_state;
  logic [3:0] tx_timer;
  logic       tx_release;

  always_ff @(posedge core_clk or negedge control_rst_n)
    if (!control_rst_n) begin
      tx_state      <= TX_POWER_ON;
      tx_timer      <= '0;
      tx_release    <= 1'b0;
      tx_eclk_stop  <= 1'b0;
      tx_gear_reset <= 1'b0;
    end else if (hold[5] || tx_state == TX_POWER_ON) begin
      tx_state      <= TX_STOP;
      tx_timer      <= 4'(STOP_CYCLES - 1);
      tx_release    <= 1'b0;
      tx_eclk_stop  <= 1'b1;
      tx_gear_reset <= 1'b0;
    end else if (tx_timer != '0) begin
      tx_timer <= tx_timer - 4'd1;
    end else begin
      case (tx_state)
        TX_STOP: begin
          tx_state      <= TX_GEAR;
          tx_timer      <= 4'(GEAR_CYCLES - 1);
          tx_gear_reset <= 1'b1;
        end
        TX_GEAR: begin
          tx_state      <= TX_SETTLE;
          tx_timer      <= 4'(SETTLE_CYCLES - 1);
          tx_gear_reset <= 1'b0;
        end
        TX_SETTLE: begin
          tx_state     <= TX_START;
          tx_timer     <= 4'(START_CYCLES - 1);
          tx_eclk_stop <= 1'b0;
        end
        TX_START: begin
          tx_state   <= TX_RUN;
          tx_release <= 1'b1;
        end
        default: ;
      endcase
    end

  reset_sync tx_reset (
    .clk   (tx_clk),
    .arst_n(por_n & tx_release),
    .rst_n (tx_rst_n)
  );

  // sdram and management domains, from their requests
  // Both domains hold registers that only power-on clears, the capture record
  // and the kept reply, and these take data from registers that the domain
  // reset clears. A request is therefore caught asynchronously and passes two
  // more stages, so the reset asserts at an edge of the domain's own clock.
  // Power-on still acts at once. The receive clock comes from the PHY and can
  // stop, and its domain has no such registers, so it keeps the direct path.
  logic sdram_caught_n;
  logic eth_tx_caught_n;

  (* async_reg = "true" *) logic [1:0] sdram_stages;
  (* async_reg = "true" *) logic [1:0] eth_tx_stages;

  reset_sync sdram_reset (
    .clk   (sdram_clk),
    .arst_n(por_n & ~sdram_reset_req),
    .rst_n (sdram_caught_n)
  );

  always_ff @(posedge sdram_clk or negedge por_n)
    if (!por_n) sdram_stages <= '1;
    else        sdram_stages <= {sdram_stages[0], ~sdram_caught_n};

  assign sdram_rst_n = ~sdram_stages[1];

  reset_sync eth_rx_reset (
    .clk   (eth_rx_clk),
    .arst_n(por_n & ~eth_rx_reset_req),
    .rst_n (eth_rx_rst_n)
  );

  reset_sync eth_tx_reset (
    .clk   (eth_tx_clk),
    .arst_n(por_n & ~eth_tx_reset_req),
    .rst_n (eth_tx_caught_n)
  );

  always_ff @(posedge eth_tx_clk or negedge por_n)
    if (!por_n) eth_tx_stages <= '1;
    else        eth_tx_stages <= {eth_tx_stages[0], ~eth_tx_caught_n};

  assign eth_tx_rst_n = ~eth_tx_stages[1];

endmodule
