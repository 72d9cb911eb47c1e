module chan_history
  import otn_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 reg_valid,
  input  logic                 reg_write,
  input  logic [11:0]          reg_addr,
  input  logic [31:0]          reg_wdata,
  output logic                 reg_ack,
  output logic [31:0]          reg_rdata,
  input  logic [3:0]           port_mode_10g,
  input  jc_event_t [15:0]     odtu_event,
  input  jc_event_t [15:0]     opu_event,
  input  logic [3:0]           frame_mark,
  input  logic [15:0]          chan_run,
  input  logic [15:0]          slip_valid,
  input  logic [15:0][16:0]    slip_value,
  output logic [15:0]          slip_trigger,
  output logic [15:0]          limit_trigger
);

  localparam logic [11:0] ADDR_INTERVAL = 12'h320;
  localparam logic [11:0] ADDR_BIN_ADDR = 12'h324;
  localparam logic [11:0] ADDR_BIN_DATA = 12'h328;
  localparam logic [11:0] ADDR_BIN_FLAG = 12'h32C;
  localparam logic [11:0] ADDR_OVERRUN  = 12'h358;

  localparam logic [15:0] INTERVAL_RESET   = 16'd10000;
  localparam logic [16:0] LIMIT_LOW_RESET  = 17'h10001;
  localparam logic [16:0] LIMIT_HIGH_RESET = 17'h0FFFF;

  // count ram layout: accumulator of channel c and level l at 2c + l, slip
  // count of channel c at SLIP_WORDS + c
  localparam int SOURCES    = 2 * NCHAN;
  localparam int SLIP_WORDS = 32;

  // limit sets
  localparam logic [1:0] LIMIT_ODTU = 2'd0;
  localparam logic [1:0] LIMIT_OPU1 = 2'd1;
  localparam logic [1:0] LIMIT_OPU2 = 2'd2;
  localparam logic [1:0] LIMIT_NONE = 2'd3;

  // sequencer
  // steps 0 to 11 repeat: a slip word at step 0, the host at steps 3, 7 and
  // 11, accumulators at the other eight. four runs of the steps visit all 32
  // accumulators, so each is visited exactly every 48 cycles.
  logic [3:0] step;
  logic [4:0] source;
  logic [3:0] slip_index;
  logic       first_round;
  logic       host_slot;
  logic       slip_slot;
  logic       source_slot;

  assign host_slot   = step[1:0] == 2'd3;
  assign slip_slot   = step == 4'd0;
  assign source_slot = !host_slot && !slip_slot;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      step        <= '0;
      source      <= '0;
      slip_index  <= '0;
      first_round <= 1'b1;
    end else begin
      step <= step == 4'd11 ? 4'd0 : step + 4'd1;
      if (source_slot)
        source <= source + 5'd1;
      if (source_slot && source == 5'd31)
        first_round <= 1'b0;
      if (slip_slot)
        slip_index <= slip_index + 4'd1;
    end

  // access pipeline: taken, wait for a host slot, serve, respond, ack
  logic        request_taken;
  logic        queued;
  logic        effect;
  logic        serve;
  logic        respond;
  logic        effect_write;
  logic [11:0] effect_addr;
  logic [31:0] effect_data;

  assign request_taken = reg_valid && !queued && !respond && !reg_ack;
  assign serve         = queued && host_slot;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      queued       <= 1'b0;
      effect       <= 1'b0;
      respond      <= 1'b0;
      reg_ack      <= 1'b0;
      effect_write <= 1'b0;
      effect_addr  <= '0;
      effect_data  <= '0;
    end else begin
      effect  <= request_taken;
      respond <= serve;
      reg_ack <= respond;
      if (request_taken)
        queued <= 1'b1;
      else if (serve)
        queued <= 1'b0;
      if (request_taken) begin
        effect_write <= reg_write;
        effect_addr  <= reg_addr;
        effect_data  <= reg_wdata;
      end
    end

  // decode
  logic       effect_aligned;
  logic       write_strobe;
  logic       limit_access;
  logic [1:0] limit_set;
  logic       intervals_access;
  logic       slip_count_access;
  logic       last_slip_access;
  logic [3:0] effect_chan;
  logic [1:0] effect_port;
  logic       bin_read;
  logic       slip_clear;

  assign effect_aligned    = effect_addr[1:0] == 2'b00;
  assign write_strobe      = effect && effect_write && effect_aligned;
  assign limit_access      = effect_addr[11:5] == 7'h1A && effect_addr[4:3] != 2'b11;
  assign limit_set         = effect_addr[4:3];
  assign intervals_access  = effect_addr[11:4] == 8'h33;
  assign slip_count_access = effect_addr[11:6] == 6'h0E;
  assign last_slip_access  = effect_addr[11:6] == 6'h0F;
  assign effect_chan       = effect_addr[5:2];
  assign effect_port       = effect_addr[3:2];
  assign bin_read          = !effect_write && effect_addr == ADDR_BIN_DATA;
  assign slip_clear        = write_strobe && slip_count_access;

  // configuration
  logic [15:0]             interval_length;
  logic [8:0]              bin_addr;
  logic [2:0][16:0]        limit_low;
  logic [2:0][16:0]        limit_high;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      interval_length <= INTERVAL_RESET;
      bin_addr        <= '0;
      limit_low       <= {3{LIMIT_LOW_RESET}};
      limit_high      <= {3{LIMIT_HIGH_RESET}};
    end else begin
      if (write_strobe && effect_addr == ADDR_INTERVAL)
        interval_length <= effect_data[15:0];
      if (write_strobe && effect_addr == ADDR_BIN_ADDR)
        bin_addr <= effect_data[8:0];
      else if (serve && bin_read)
        bin_addr <= bin_addr + 9'd1;
      if (write_strobe && limit_access && !effect_addr[2])
        limit_low[limit_set] <= effect_data[16:0];
      if (write_strobe && limit_access && effect_addr[2])
        limit_high[limit_set] <= effect_data[16:0];
    end

  // fetch and store stages of a visit
  logic        store_count;
  logic        store_slip;
  logic [4:0]  store_count_addr;
  logic [31:0] store_count_data;
  logic        store_bin;
  logic [8:0]  store_bin_addr;
  logic [32:0] store_bin_data;
  logic [1:0]  store_port;
  logic [1:0]  store_limit;

  // interval of each port
  logic [3:0][15:0] intervals;
  logic [3:0][15:0] frames;
  logic [3:0]       wrapped;
  logic [3:0]       ending;
  logic [3:0]       end_now;
  logic [3:0]       advance;
  logic [3:0][2:0]  bins_written;
  logic [16:0]      length;

  assign length = interval_length == 16'd0 ? 17'd1 : {1'b0, interval_length};

  // a mark that meets an interval end still being written is not counted.
  // marks of one port are 80 cycles apart or more, and an end takes 51 at most
  always_comb
    for (int p = 0; p < NPORT; p++)
      end_now[p] = frame_mark[p] && !ending[p] && {1'b0, frames[p]} + 17'd1 >= length;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      intervals    <= '0;
      frames       <= '0;
      wrapped      <= '0;
      ending       <= '0;
      bins_written <= '0;
    end else begin
      for (int p = 0; p < NPORT; p++) begin
        if (advance[p]) begin
          intervals[p]    <= intervals[p] + 16'd1;
          frames[p]       <= '0;
          ending[p]       <= 1'b0;
          bins_written[p] <= '0;
          if (intervals[p][3:0] == 4'd15)
            wrapped[p] <= 1'b1;
        end else begin
          if (end_now[p])
            ending[p] <= 1'b1;
          else if (frame_mark[p] && !ending[p])
            frames[p] <= frames[p] + 16'd1;
          if (store_bin && store_port == 2'(p))
            bins_written[p] <= bins_written[p] + 3'd1;
        end
      end
    end

  // not-in-run flags
  logic [15:0] not_run;
  logic [15:0] closing_not_run;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      not_run         <= '0;
      closing_not_run <= '0;
    end else begin
      for (int c = 0; c < NCHAN; c++) begin
        if (end_now[c / 4]) begin
          not_run[c]         <= !chan_run[c];
          closing_not_run[c] <= not_run[c] || !chan_run[c];
        end else begin
          not_run[c] <= not_run[c] || !chan_run[c];
        end
      end
    end

  // justification events
  logic [SOURCES-1:0]      source_active;
  logic [SOURCES-1:0][1:0] event_action;
  logic [SOURCES-1:0]      take;

  always_comb
    for (int c = 0; c < NCHAN; c++) begin
      source_active[2*c]     = !port_mode_10g[c / 4] || c % 4 == 0;
      source_active[2*c + 1] = !port_mode_10g[c / 4];
      event_action[2*c]      = odtu_event[c].valid ? odtu_event[c].action : JUST_NONE;
      event_action[2*c + 1]  = opu_event[c].valid ? opu_event[c].action : JUST_NONE;
    end

  always_comb
    for (int s = 0; s < SOURCES; s++)
      take[s] = source_active[s] && event_action[s] != JUST_NONE;

  // pending events
  // one event waits per source. an event that was waiting when its port's
  // interval ended is marked closing, and the visit that writes the bin adds
  // it to the bin instead of the new interval.
  logic [SOURCES-1:0][1:0] pending;
  logic [SOURCES-1:0]      closing;
  logic [SOURCES-1:0]      end_due;
  logic [SOURCES-1:0]      visit;
  logic [SOURCES-1:0]      source_overrun;

  for (genvar s = 0; s < SOURCES; s++) begin : g_source
    localparam int P = s / 8;
    logic full;

    assign visit[s]          = source_slot && source == 5'(s);
    assign full              = pending[s] != JUST_NONE;
    assign source_overrun[s] = take[s] && full && !visit[s];

    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n) begin
        pending[s] <= JUST_NONE;
        closing[s] <= 1'b0;
        end_due[s] <= 1'b0;
      end else begin
        if (visit[s] || !full) begin
          pending[s] <= take[s] ? event_action[s] : JUST_NONE;
          closing[s] <= take[s] && end_now[P];
        end else begin
          closing[s] <= closing[s] || end_now[P];
        end
        end_due[s] <= end_now[P] || (end_due[s] && !visit[s]);
      end
  end

  // slips
  // the two low bits of each slip count are kept here and the rest in the
  // count ram, which takes a carry at the slip visit every 192 cycles
  logic [15:0][16:0] last_slip;
  logic [15:0][1:0]  slip_low;
  logic [15:0]       slip_carry;
  logic [15:0]       slip_stored;
  logic [15:0]       carry_overrun;

  for (genvar c = 0; c < NCHAN; c++) begin : g_slip
    logic cleared;
    logic carry_now;
    logic carry_taken;

    assign cleared          = slip_clear && effect_chan == 4'(c);
    assign carry_now        = slip_valid[c] && slip_low[c] == 2'd3;
    assign carry_taken      = slip_slot && slip_index == 4'(c);
    assign carry_overrun[c] = !cleared && carry_now && slip_carry[c] && !carry_taken;

    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n) begin
        last_slip[c]    <= '0;
        slip_trigger[c] <= 1'b0;
        slip_low[c]     <= '0;
        slip_carry[c]   <= 1'b0;
        slip_stored[c]  <= 1'b0;
      end else begin
        slip_trigger[c] <= slip_valid[c];
        if (slip_valid[c])
          last_slip[c] <= slip_value[c];
        if (cleared) begin
          slip_low[c]   <= {1'b0, slip_valid[c]};
          slip_carry[c] <= 1'b0;
        end else begin
          slip_low[c]   <= slip_low[c] + 2'(slip_valid[c]);
          slip_carry[c] <= carry_now || (slip_carry[c] && !carry_taken);
        end
        if (cleared)
          slip_stored[c] <= 1'b0;
        else if (store_count && store_slip && store_count_addr[3:0] == 4'(c))
          slip_stored[c] <= 1'b1;
      end
  end

  // count ram read
  logic [8:0]  count_read_addr;
  logic [35:0] count_read_data;

  always_comb
    if (host_slot)
      count_read_addr = 9'(SLIP_WORDS) + 9'(effect_chan);
    else if (slip_slot)
      count_read_addr = 9'(SLIP_WORDS) + 9'(slip_index);
    else
      count_read_addr = 9'(source);

  // fetch stage
  logic       fetch_source;
  logic       fetch_slip;
  logic [4:0] fetch_index;
  logic [1:0] fetch_action;
  logic       fetch_closing;
  logic       fetch_end;
  logic       fetch_active;
  logic       fetch_mode;
  logic       fetch_first;
  logic       fetch_stored;
  logic       fetch_carry;
  logic       fetch_cancel;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      fetch_source  <= 1'b0;
      fetch_slip    <= 1'b0;
      fetch_index   <= '0;
      fetch_action  <= JUST_NONE;
      fetch_closing <= 1'b0;
      fetch_end     <= 1'b0;
      fetch_active  <= 1'b0;
      fetch_mode    <= 1'b0;
      fetch_first   <= 1'b0;
      fetch_stored  <= 1'b0;
      fetch_carry   <= 1'b0;
      fetch_cancel  <= 1'b0;
    end else begin
      fetch_source  <= source_slot;
      fetch_slip    <= slip_slot;
      fetch_index   <= slip_slot ? {1'b0, slip_index} : source;
      fetch_action  <= pending[source];
      fetch_closing <= closing[source];
      fetch_end     <= end_due[source];
      fetch_active  <= source_active[source];
      fetch_mode    <= port_mode_10g[source[4:3]];
      fetch_first   <= first_round;
      fetch_stored  <= slip_stored[slip_index];
      fetch_carry   <= slip_carry[slip_index];
      fetch_cancel  <= slip_clear && effect_chan == slip_index;
    end

  // accumulate, saturating at 65535
  logic [15:0] stored_pos;
  logic [15:0] stored_neg;
  logic [1:0]  add_pos;
  logic        add_neg;
  logic        add_now;
  logic [16:0] raw_pos;
  logic [16:0] raw_neg;
  logic [15:0] sum_pos;
  logic [15:0] sum_neg;
  logic [31:0] added;
  logic [29:0] slip_high;

  assign stored_pos = fetch_first ? 16'd0 : count_read_data[15:0];
  assign stored_neg = fetch_first ? 16'd0 : count_read_data[31:16];
  assign add_pos    = fetch_action == JUST_POS2 ? 2'd2 : fetch_action == JUST_POS ? 2'd1 : 2'd0;
  assign add_neg    = fetch_action == JUST_NEG;
  assign add_now    = !fetch_end || fetch_closing;
  assign raw_pos    = {1'b0, stored_pos} + 17'(add_now ? add_pos : 2'd0);
  assign raw_neg    = {1'b0, stored_neg} + 17'(add_now && add_neg);
  assign sum_pos    = raw_pos[16] ? 16'hFFFF : raw_pos[15:0];
  assign sum_neg    = raw_neg[16] ? 16'hFFFF : raw_neg[15:0];
  assign added      = {15'd0, add_neg, 14'd0, add_pos};
  assign slip_high  = (fetch_stored ? count_read_data[29:0] : 30'd0) + 30'(fetch_carry);

  // store stage
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      store_count      <= 1'b0;
      store_slip       <= 1'b0;
      store_count_addr <= '0;
      store_count_data <= '0;
      store_bin        <= 1'b0;
      store_bin_addr   <= '0;
      store_bin_data   <= '0;
      store_port       <= '0;
      store_limit      <= LIMIT_NONE;
    end else begin
      store_count      <= fetch_source ||
                          (fetch_slip && !fetch_cancel && !(slip_clear && effect_chan == fetch_index[3:0]));
      store_slip       <= fetch_slip;
      store_count_addr <= fetch_index;
      if (fetch_slip)
        store_count_data <= {2'd0, slip_high};
      else if (!fetch_active || fetch_end && fetch_closing)
        store_count_data <= '0;
      else if (fetch_end)
        store_count_data <= added;
      else
        store_count_data <= {sum_neg, sum_pos};
      store_bin      <= fetch_source && fetch_end;
      store_bin_addr <= {fetch_index, intervals[fetch_index[4:3]][3:0]};
      store_bin_data <= {closing_not_run[fetch_index[4:1]],
                         fetch_active ? {sum_neg, sum_pos} : 32'd0};
      store_port     <= fetch_index[4:3];
      if (!fetch_active)
        store_limit <= LIMIT_NONE;
      else if (fetch_mode)
        store_limit <= LIMIT_OPU2;
      else
        store_limit <= fetch_index[0] ? LIMIT_OPU1 : LIMIT_ODTU;
    end

  always_comb
    for (int p = 0; p < NPORT; p++)
      advance[p] = store_bin && store_port == 2'(p) && bins_written[p] == 3'd7;

  mem_sdp #(.WIDTH(36), .ADDR_WIDTH(9)) count_ram (
    .wr_clk  (clk),
    .wr_en   (store_count),
    .wr_addr (store_slip ? 9'(SLIP_WORDS) + 9'(store_count_addr[3:0]) : 9'(store_count_addr)),
    .wr_data ({4'd0, store_count_data}),
    .rd_clk  (clk),
    .rd_en   (1'b1),
    .rd_addr (count_read_addr),
    .rd_data (count_read_data)
  );

  logic [35:0] bin_read_data;

  mem_sdp #(.WIDTH(36), .ADDR_WIDTH(9)) bin_ram (
    .wr_clk  (clk),
    .wr_en   (store_bin),
    .wr_addr (store_bin_addr),
    .wr_data ({3'd0, store_bin_data}),
    .rd_clk  (clk),
    .rd_en   (1'b1),
    .rd_addr (bin_addr),
    .rd_data (bin_read_data)
  );

  // limit check
  logic               check_bin;
  logic               check_last;
  logic [3:0]         check_chan;
  logic [1:0]         check_limit;
  logic signed [16:0] check_net;
  logic signed [16:0] check_low;
  logic signed [16:0] check_high;
  logic               outside;
  logic [15:0]        outside_seen;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      check_bin   <= 1'b0;
      check_last  <= 1'b0;
      check_chan  <= '0;
      check_limit <= LIMIT_NONE;
      check_net   <= '0;
    end else begin
      check_bin   <= store_bin;
      check_last  <= advance != 4'd0;
      check_chan  <= store_bin_addr[8:5];
      check_limit <= store_limit;
      check_net   <= $signed({1'b0, store_bin_data[15:0]}) - $signed({1'b0, store_bin_data[31:16]});
    end

  assign check_low  = $signed(limit_low[check_limit == LIMIT_NONE ? 2'd0 : check_limit]);
  assign check_high = $signed(limit_high[check_limit == LIMIT_NONE ? 2'd0 : check_limit]);
  assign outside    = check_bin && check_limit != LIMIT_NONE &&
                      (check_net < check_low || check_net > check_high);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      outside_seen  <= '0;
      limit_trigger <= '0;
    end else begin
      limit_trigger <= '0;
      for (int c = 0; c < NCHAN; c++) begin
        if (check_last && check_chan[3:2] == 2'(c / 4)) begin
          limit_trigger[c] <= (outside_seen[c] || outside && check_chan == 4'(c)) &&
                              !closing_not_run[c];
          outside_seen[c]  <= 1'b0;
        end else if (outside && check_chan == 4'(c)) begin
          outside_seen[c] <= 1'b1;
        end
      end
    end

  // overruns, counted a cycle late
  logic [5:0]  overrun_new;
  logic [5:0]  overrun_count;
  logic [31:0] overruns;

  always_comb begin
    overrun_count = '0;
    for (int s = 0; s < SOURCES; s++) overrun_count = overrun_count + 6'(source_overrun[s]);
    for (int c = 0; c < NCHAN; c++)   overrun_count = overrun_count + 6'(carry_overrun[c]);
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      overrun_new <= '0;
      overruns    <= '0;
    end else begin
      overrun_new <= overrun_count;
      overruns    <= (write_strobe && effect_addr == ADDR_OVERRUN ? 32'd0 : overruns) +
                     32'(overrun_new);
    end

  // host slot
  // a bin written in the cycle of the host read is taken from the store stage,
  // because the ram returns no defined word for it. a bin that no interval end
  // has written since the core reset reads as zero.
  logic        answer_forward;
  logic [32:0] answer_forward_data;
  logic        answer_bin_valid;
  logic [8:0]  answer_addr;
  logic        answer_stored;
  logic        answer_carry;
  logic [1:0]  answer_low;
  logic [1:0]  bin_port;

  assign bin_port = bin_addr[8:7];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      answer_forward      <= 1'b0;
      answer_forward_data <= '0;
      answer_bin_valid    <= 1'b0;
      answer_addr         <= '0;
      answer_stored       <= 1'b0;
      answer_carry        <= 1'b0;
      answer_low          <= '0;
    end else if (serve) begin
      answer_forward      <= store_bin && store_bin_addr == bin_addr;
      answer_forward_data <= store_bin_data;
      answer_bin_valid    <= wrapped[bin_port] || bin_addr[3:0] < intervals[bin_port][3:0];
      answer_addr         <= bin_addr;
      answer_stored       <= slip_stored[effect_chan];
      answer_carry        <= slip_carry[effect_chan];
      answer_low          <= slip_low[effect_chan];
    end

  logic [32:0] bin_word;
  logic [32:0] bin_seen;
  logic [29:0] slip_count_high;

  assign bin_word        = answer_forward ? answer_forward_data : bin_read_data[32:0];
  assign bin_seen        = answer_bin_valid ? bin_word : 33'd0;
  assign slip_count_high = (answer_stored ? count_read_data[29:0] : 30'd0) + 30'(answer_carry);

  // bin shadow
  logic       shadow_flag;
  logic [8:0] shadow_addr;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      shadow_flag <= 1'b0;
      shadow_addr <= '0;
    end else if (respond && bin_read) begin
      shadow_flag <= bin_seen[32];
      shadow_addr <= answer_addr;
    end

  // read data
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    if (effect_aligned) begin
      if (intervals_access)
        read_value = {frames[effect_port], intervals[effect_port]};
      else if (limit_access)
        read_value = 32'($signed(effect_addr[2] ? limit_high[limit_set] : limit_low[limit_set]));
      else if (slip_count_access)
        read_value = {slip_count_high, answer_low};
      else if (last_slip_access)
        read_value = 32'(last_slip[effect_chan]);
      else
        case (effect_addr)
          ADDR_INTERVAL: read_value = 32'(interval_length);
          ADDR_BIN_ADDR: read_value = 32'(bin_addr);
          ADDR_BIN_DATA: read_value = bin_seen[31:0];
          ADDR_BIN_FLAG: read_value = {7'd0, shadow_addr, 15'd0, shadow_flag};
          ADDR_OVERRUN:  read_value = overruns;
          default: ;
        endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) reg_rdata <= '0;
    else        reg_rdata <= respond && !effect_write ? read_value : '0;

  // event fields that only the counters and the trace use, and spare bits
  logic unused;
  assign unused = ^{odtu_event, opu_event, count_read_data[35:32], bin_read_data[35:33],
                    effect_data[31:17]};

endmodule
