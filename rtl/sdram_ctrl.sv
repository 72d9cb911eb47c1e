module sdram_ctrl #(
  parameter int CAS_LATENCY = 3,
  parameter int READ_EXTRA  = 2,
  parameter int CLOCK_MHZ   = 100
) (
  input  logic        clk,
  // the pin registers take the reset as a synchronous load
  /* verilator lint_off SYNCASYNCNET */
  input  logic        rst_n,
  /* verilator lint_on SYNCASYNCNET */
  // power-on reset on clk. left open it stays asserted, and every domain
  // reset then runs the full power-up sequence
  input  logic        cold_n = 1'b0,
  output logic        ready,
  input  logic        cmd_valid,
  input  logic        cmd_write,
  input  logic [23:0] cmd_addr,
  input  logic [8:0]  cmd_count,
  output logic        cmd_ready,
  output logic        wr_pop,
  input  logic [31:0] wr_data,
  // every byte of the popped word masked, so the device keeps the old word
  input  logic        wr_mask = 1'b0,
  output logic        rd_valid,
  output logic [31:0] rd_data,
  output logic        sdram_cke,
  output logic        sdram_cs_n,
  output logic        sdram_ras_n,
  output logic        sdram_cas_n,
  output logic        sdram_we_n,
  output logic [1:0]  sdram_ba,
  output logic [12:0] sdram_a,
  output logic [3:0]  sdram_dqm,
  output logic [31:0] sdram_dq_out,
  output logic        sdram_dq_oe,
  input  logic [31:0] sdram_dq_in
);

  // IS42S32160F / IS45S32160F 16M x 32 512Mb synchronous DRAM, speed grade -7,
  // AC electrical characteristics, minimum values in ns
  localparam int T_RC_NS  = 63;   // also the auto refresh period
  localparam int T_RAS_NS = 42;
  localparam int T_RCD_NS = 20;
  localparam int T_RP_NS  = 20;
  localparam int T_RRD_NS = 14;
  localparam int T_DPL_NS = 14;   // last data in to precharge (tWR)
  localparam int T_MRD_NS = 14;   // and never under two clocks

  // initialization and refresh, the first two above the minimum of the
  // datasheet initialization section (100 us, two refreshes)
  localparam int POWER_UP_US         = 200;
  localparam int INIT_REFRESHES      = 8;
  localparam int REFRESH_INTERVAL_NS = 7800;

  // sdram_clk comes from the 25 MHz reference through the PLL and is taken
  // as 100 ppm off either way. Minimum times are rounded up at the fast
  // limit, so tRCD and tRP of exactly two nominal cycles take three, and the
  // refresh interval is rounded down at the slow limit.
  localparam longint CLOCK_PPM = 100;

  function automatic int cycles(input int ns);
    return int'((longint'(ns) * longint'(CLOCK_MHZ) * (64'd1000000 + CLOCK_PPM) + 64'd999999999) / 64'd1000000000);
  endfunction

  localparam int T_RC  = cycles(T_RC_NS);
  localparam int T_RAS = cycles(T_RAS_NS);
  localparam int T_RCD = cycles(T_RCD_NS);
  localparam int T_RP  = cycles(T_RP_NS);
  localparam int T_RRD = cycles(T_RRD_NS);
  localparam int T_DPL = cycles(T_DPL_NS);
  localparam int T_MRD = cycles(T_MRD_NS) > 2 ? cycles(T_MRD_NS) : 2;

  // Read data leaves the device CAS_LATENCY cycles after the READ, and a
  // WRITE drives the bus one cycle after the last read word has been sampled,
  // so the device has released DQ (tHZ) before the pad turns on.
  localparam int READ_TO_WRITE     = CAS_LATENCY + 2;
  localparam int READ_TO_PRECHARGE = CAS_LATENCY + 1;

  localparam int POWER_UP_CYCLES = POWER_UP_US * CLOCK_MHZ;
  localparam int REFRESH_CYCLES  = int'(longint'(REFRESH_INTERVAL_NS) * longint'(CLOCK_MHZ) * (64'd1000000 - CLOCK_PPM) / 64'd1000000000);

  // A due refresh waits for the command in progress, at most 256 words behind
  // a precharge, an activate and a bus turnaround, and then for its own
  // precharge. The slack allows tRC for each row operation and 8 cycles more.
  // A domain reset request of up to 1 us, the four edges from its end to the
  // release of the reset and the restart up to the first refresh are also
  // taken from the interval, because the restart after such a reset
  // refreshes at once instead of waiting.
  localparam int DOMAIN_RESET_NS   = 1000;
  localparam int RESTART_CYCLES    = cycles(DOMAIN_RESET_NS) + 4 + 2 + T_RP + 1;
  localparam int REFRESH_SLACK     = 256 + 3 * T_RC + 2 * READ_TO_WRITE + 8 + RESTART_CYCLES;
  localparam int REFRESH_THRESHOLD = REFRESH_CYCLES - REFRESH_SLACK;

  localparam int WAIT_MAX   = T_RC > READ_TO_WRITE ? T_RC : READ_TO_WRITE;
  localparam int WAIT_BITS  = $clog2(WAIT_MAX + 1);
  localparam int READ_DELAY = CAS_LATENCY + READ_EXTRA;

  // command codes {cs_n, ras_n, cas_n, we_n}
  localparam logic [3:0] CMD_INHIBIT   = 4'b1111;
  localparam logic [3:0] CMD_NOP       = 4'b0111;
  localparam logic [3:0] CMD_ACTIVATE  = 4'b0011;
  localparam logic [3:0] CMD_READ      = 4'b0101;
  localparam logic [3:0] CMD_WRITE     = 4'b0100;
  localparam logic [3:0] CMD_PRECHARGE = 4'b0010;
  localparam logic [3:0] CMD_REFRESH   = 4'b0001;
  localparam logic [3:0] CMD_MODE      = 4'b0000;

  // burst length 1, sequential, programmed write burst
  localparam logic [12:0] MODE_WORD = 13'(CAS_LATENCY << 4);

  typedef enum logic [3:0] {
    POWER_UP,
    PRECHARGE_ALL,
    REFRESH,
    LOAD_MODE,
    IDLE,
    OPEN_ROW,
    PRECHARGE,
    ACTIVATE,
    TRANSFER
  } state_t;

  typedef logic [WAIT_BITS-1:0] wait_t;

  state_t state, state_next;

  // command in progress
  logic        work_write;
  logic [1:0]  work_bank;
  logic [12:0] work_row;
  logic [8:0]  work_column;
  logic [8:0]  work_left;

  // open rows
  logic [3:0]       row_open;
  logic [3:0][12:0] open_row;

  // timing, a command is allowed when its counter is zero
  wait_t [3:0] activate_wait;
  wait_t [3:0] precharge_wait;
  wait_t [3:0] column_wait;
  wait_t       bank_wait;
  wait_t       recovery_wait;
  wait_t       turnaround_wait;

  logic [$clog2(POWER_UP_CYCLES+1)-1:0] power_up_count;
  logic [$clog2(REFRESH_CYCLES+1)-1:0]  refresh_timer;
  logic [$clog2(INIT_REFRESHES+1)-1:0]  refreshes_left;
  logic                                 refresh_due;
  logic                                 warm;

  // issue stage, one cycle ahead of the pins
  logic [3:0]  issue_command;
  logic [1:0]  issue_bank;
  logic [12:0] issue_address;
  logic        issue_write;
  logic        issue_read;

  // sequencer decisions
  logic [3:0]  next_command;
  logic [1:0]  next_bank;
  logic [12:0] next_address;
  logic        accept;

  logic all_precharge_free;
  logic all_activate_free;
  logic row_hit;

  always_comb begin
    all_precharge_free = recovery_wait == '0;
    all_activate_free  = 1'b1;
    for (int b = 0; b < 4; b++) begin
      if (precharge_wait[b] != '0) all_precharge_free = 1'b0;
      if (activate_wait[b] != '0)  all_activate_free  = 1'b0;
    end
  end

  assign row_hit   = row_open[work_bank] && open_row[work_bank] == work_row;
  assign cmd_ready = state == IDLE && !refresh_due;
  assign accept    = cmd_valid && cmd_ready;

  always_comb begin
    state_next   = state;
    next_command = CMD_NOP;
    next_bank    = work_bank;
    next_address = '0;

    case (state)
      POWER_UP:
        if (power_up_count == '0 || warm) state_next = PRECHARGE_ALL;

      PRECHARGE_ALL:
        if (all_precharge_free) begin
          next_command     = CMD_PRECHARGE;
          next_address[10] = 1'b1;
          state_next       = REFRESH;
        end

      REFRESH:
        if (all_activate_free) begin
          next_command = CMD_REFRESH;
          if (refreshes_left == 1 && ready)  state_next = IDLE;
          if (refreshes_left == 1 && !ready) state_next = LOAD_MODE;
        end

      LOAD_MODE:
        if (all_activate_free) begin
          next_command = CMD_MODE;
          next_bank    = 2'd0;
          next_address = MODE_WORD;
          state_next   = IDLE;
        end

      IDLE:
        if (refresh_due)  state_next = PRECHARGE_ALL;
        else if (accept)  state_next = OPEN_ROW;

      OPEN_ROW:
        if (row_hit)                  state_next = TRANSFER;
        else if (row_open[work_bank]) state_next = PRECHARGE;
        else                          state_next = ACTIVATE;

      PRECHARGE:
        if (precharge_wait[work_bank] == '0 && recovery_wait == '0) begin
          next_command = CMD_PRECHARGE;
          state_next   = ACTIVATE;
        end

      ACTIVATE:
        if (activate_wait[work_bank] == '0 && bank_wait == '0) begin
          next_command = CMD_ACTIVATE;
          next_address = work_row;
          state_next   = TRANSFER;
        end

      TRANSFER:
        if (column_wait[work_bank] == '0 && !(work_write && turnaround_wait != '0)) begin
          next_command      = work_write ? CMD_WRITE : CMD_READ;
          next_address[8:0] = work_column;
          if (work_left == 9'd1) state_next = IDLE;
        end

      default:
        state_next = POWER_UP;
    endcase
  end

  // sequencer
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state          <= POWER_UP;
      ready          <= 1'b0;
      power_up_count <= POWER_UP_CYCLES[$bits(power_up_count)-1:0];
      refreshes_left <= INIT_REFRESHES[$bits(refreshes_left)-1:0];
      work_write     <= 1'b0;
      work_bank      <= '0;
      work_row       <= '0;
      work_column    <= '0;
      work_left      <= '0;
    end else begin
      state <= state_next;

      if (power_up_count != '0) power_up_count <= power_up_count - 1'b1;

      if (next_command == CMD_MODE) ready <= 1'b1;

      if (next_command == CMD_REFRESH && refreshes_left != 1) refreshes_left <= refreshes_left - 1'b1;
      if (state == IDLE && refresh_due) refreshes_left <= 1;

      if (accept) begin
        work_write  <= cmd_write;
        work_bank   <= cmd_addr[10:9];
        work_row    <= cmd_addr[23:11];
        work_column <= cmd_addr[8:0];
        work_left   <= cmd_count;
      end else if (next_command == CMD_WRITE || next_command == CMD_READ) begin
        work_column <= work_column + 1'b1;
        work_left   <= work_left - 1'b1;
      end
    end

  // set once the device has been initialized after power-on. a later domain
  // reset skips the power-up wait and refreshes at once, so the contents are kept
  always_ff @(posedge clk or negedge cold_n)
    if (!cold_n)                      warm <= 1'b0;
    else if (next_command == CMD_MODE) warm <= 1'b1;

  // open row table
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      row_open <= '0;
      open_row <= '0;
    end else if (next_command == CMD_ACTIVATE) begin
      row_open[work_bank] <= 1'b1;
      open_row[work_bank] <= work_row;
    end else if (next_command == CMD_PRECHARGE) begin
      if (next_address[10]) row_open <= '0;
      else                  row_open[work_bank] <= 1'b0;
    end

  // refresh interval
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      refresh_timer <= '0;
      refresh_due   <= 1'b0;
    end else begin
      if (next_command == CMD_REFRESH)
        refresh_timer <= '0;
      else if (refresh_timer != REFRESH_CYCLES[$bits(refresh_timer)-1:0])
        refresh_timer <= refresh_timer + 1'b1;
      refresh_due <= ready && refresh_timer >= REFRESH_THRESHOLD[$bits(refresh_timer)-1:0]
                     && next_command != CMD_REFRESH;
    end

  // timing counters
  function automatic wait_t hold(input wait_t count, input int cycles_needed);
    wait_t start;
    start = wait_t'(cycles_needed - 1);
    if (count > start) return count - 1'b1;
    return start;
  endfunction

  function automatic wait_t count_down(input wait_t count);
    return count == '0 ? count : count - 1'b1;
  endfunction

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      activate_wait   <= '0;
      precharge_wait  <= '0;
      column_wait     <= '0;
      bank_wait       <= '0;
      recovery_wait   <= '0;
      turnaround_wait <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        logic selected;
        selected = work_bank == 2'(b);

        case (next_command)
          CMD_ACTIVATE:  activate_wait[b] <= selected ? hold(activate_wait[b], T_RC) : count_down(activate_wait[b]);
          CMD_PRECHARGE: activate_wait[b] <= selected || next_address[10] ? hold(activate_wait[b], T_RP)
                                                                           : count_down(activate_wait[b]);
          CMD_REFRESH:   activate_wait[b] <= hold(activate_wait[b], T_RC);
          CMD_MODE:      activate_wait[b] <= hold(activate_wait[b], T_MRD);
          default:       activate_wait[b] <= count_down(activate_wait[b]);
        endcase

        if (next_command == CMD_ACTIVATE && selected) begin
          precharge_wait[b] <= hold(precharge_wait[b], T_RAS);
          column_wait[b]    <= hold(column_wait[b], T_RCD);
        end else begin
          precharge_wait[b] <= count_down(precharge_wait[b]);
          column_wait[b]    <= count_down(column_wait[b]);
        end
      end

      bank_wait <= next_command == CMD_ACTIVATE ? hold(bank_wait, T_RRD) : count_down(bank_wait);

      case (next_command)
        CMD_WRITE: recovery_wait <= hold(recovery_wait, T_DPL);
        CMD_READ:  recovery_wait <= hold(recovery_wait, READ_TO_PRECHARGE);
        default:   recovery_wait <= count_down(recovery_wait);
      endcase

      turnaround_wait <= next_command == CMD_READ ? hold(turnaround_wait, READ_TO_WRITE)
                                                  : count_down(turnaround_wait);
    end

  // issue stage
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      issue_command <= CMD_INHIBIT;
      issue_bank    <= '0;
      issue_address <= '0;
      issue_write   <= 1'b0;
      issue_read    <= 1'b0;
    end else begin
      issue_command <= next_command;
      issue_bank    <= next_bank;
      issue_address <= next_address;
      issue_write   <= next_command == CMD_WRITE;
      issue_read    <= next_command == CMD_READ;
    end

  assign wr_pop = issue_write;

  // pin registers
  // command, address and DQ enable load command inhibit on the first edge of
  // a domain reset instead of resetting asynchronously, so the output I/O
  // register never samples them while they change
  always_ff @(posedge clk)
    if (!rst_n) begin
      {sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n} <= CMD_INHIBIT;
      sdram_ba    <= '0;
      sdram_a     <= '0;
      sdram_dq_oe <= 1'b0;
    end else begin
      {sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n} <= issue_command;
      sdram_ba    <= issue_bank;
      sdram_a     <= issue_address;
      sdram_dq_oe <= issue_write;
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      sdram_cke    <= 1'b1;
      sdram_dqm    <= '1;
      sdram_dq_out <= '0;
    end else begin
      sdram_cke <= 1'b1;
      sdram_dqm <= {4{~ready}};
      if (issue_write && wr_mask) sdram_dqm <= '1;
      if (issue_write) sdram_dq_out <= wr_data;
    end

  // read return
  logic [READ_DELAY:0] read_pipe;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      read_pipe <= '0;
      rd_valid  <= 1'b0;
      rd_data   <= '0;
    end else begin
      read_pipe <= {read_pipe[READ_DELAY-1:0], issue_read};
      rd_valid  <= read_pipe[READ_DELAY];
      if (read_pipe[READ_DELAY]) rd_data <= sdram_dq_in;
    end

endmodule
