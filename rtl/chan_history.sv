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
  input  logic [15:0]          odu1_slip,
  input  logic [15:0][15:0]    odu1_slip_value,
  input  logic [3:0]           odu2_slip,
  input  logic [3:0][15:0]     odu2_slip_value,
  output logic [15:0]          slip_trigger,
  output logic [15:0]          limit_trigger
);

  localparam logic [5:0] WORD_INTERVAL = 6'h08;
  localparam logic [5:0] WORD_BIN_ADDR = 6'h09;
  localparam logic [5:0] WORD_BIN_DATA = 6'h0A;
  localparam logic [5:0] WORD_BIN_FLAG = 6'h0B;
  localparam logic [5:0] WORD_OVERRUN  = 6'h16;

  localparam logic [15:0] INTERVAL_RESET   = 16'd10000;
  localparam logic [16:0] LIMIT_LOW_RESET  = 17'h10001;
  localparam logic [16:0] LIMIT_HIGH_RESET = 17'h0FFFF;

  // slip values are folded into half a frame, at most 7648 bytes either way,
  // so only bits 13:0 are selected and bit 13 is extended.
  localparam int SLIP_BITS = 14;

  // count ram layout: accumulator of channel c and level l at 2c + l, then
  // from COUNT_WORDS the upper bits of the slip count of each channel, of
  // HIST_OVERRUN and of the interval count of each port
  localparam int SOURCES     = 2 * NCHAN;
  localparam int COUNT_WORDS = 32;
  localparam int SPARE_WORDS = 1 + NPORT;

  // limit sets
  localparam logic [1:0] LIMIT_ODTU = 2'd0;
  localparam logic [1:0] LIMIT_OPU1 = 2'd1;
  localparam logic [1:0] LIMIT_OPU2 = 2'd2;

  // sequencer
  // steps 0 to 11 repeat: a slip word at step 0, the host at steps 3, 7 and
  // 11, accumulators at the other eight. four runs of the steps visit all 32
  // accumulators, so each is visited exactly every 48 cycles.
  logic [3:0]         step;
  logic [4:0]         source;
  logic [SOURCES-1:0] source_ring;
  logic [3:0] slip_index;
  logic       first_round;
  logic       host_slot;
  logic       bin_slot;
  logic       limit_slot;
  logic       slip_slot;
  logic       source_slot;

  assign host_slot   = step[1:0] == 2'd3;
  assign bin_slot    = step[1:0] == 2'd1;
  assign limit_slot  = step[1:0] == 2'd0;
  assign slip_slot   = step == 4'd0;
  assign source_slot = !host_slot && !slip_slot;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      step        <= '0;
      source      <= '0;
      source_ring <= SOURCES'(1);
      slip_index  <= '0;
      first_round <= 1'b1;
    end else begin
      step <= step == 4'd11 ? 4'd0 : step + 4'd1;
      if (source_slot) begin
        source      <= source + 5'd1;
        source_ring <= {source_ring[SOURCES-2:0], source_ring[SOURCES-1]};
      end
      if (source_slot && source == 5'd31)
        first_round <= 1'b0;
      if (slip_slot)
        slip_index <= slip_index + 4'd1;
    end

  // access pipeline: taken, wait for a slot, serve, respond, ack
  logic       request_taken;
  logic       queued;
  logic       effect;
  logic       serve;
  logic       respond;
  logic       effect_write;
  logic       effect_mapped;
  logic [5:0] effect_word;
  logic [15:0] effect_select;
  logic [16:0] effect_data;
  logic [4:0] host_word;
  logic       bin_access;
  logic       limit_access;
  logic       defer;

  // bin reads are served at steps 1, 5 and 9, where no bin is ever written,
  // so the bin ram never reads a word in the cycle it is written. limits are
  // served at steps 0, 4 and 8 and read at 1, 5 and 9, where no bin is
  // compared, because the check and the read share one limit select.
  assign bin_access    = effect_word == WORD_BIN_DATA;
  assign request_taken = reg_valid && !queued && !respond && !reg_ack;
  assign serve         = queued && (bin_access ? bin_slot : limit_access ? limit_slot : host_slot && !defer);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      queued        <= 1'b0;
      effect        <= 1'b0;
      respond       <= 1'b0;
      reg_ack       <= 1'b0;
      effect_write  <= 1'b0;
      effect_mapped <= 1'b0;
      effect_word   <= '0;
      effect_select <= '0;
      effect_data   <= '0;
      host_word     <= '0;
    end else begin
      effect  <= request_taken;
      respond <= serve;
      reg_ack <= respond;
      if (request_taken)
        queued <= 1'b1;
      else if (serve)
        queued <= 1'b0;
      if (request_taken) begin
        effect_write  <= reg_write;
        effect_mapped <= reg_addr[11:8] == 4'h3 && reg_addr[1:0] == 2'b00;
        effect_word   <= reg_addr[7:2];
        effect_select <= 16'(1) << reg_addr[5:2];
        effect_data   <= reg_wdata[16:0];
        case (reg_addr[7:6])
          2'b10:   host_word <= {1'b0, reg_addr[5:2]};
          default: host_word <= reg_addr[6] ? 5'd16 : 5'd17 + 5'(reg_addr[3:2]);
        endcase
      end
    end

  // decode
  logic       read_limit;
  logic       write_strobe;
  logic [1:0] limit_set;
  logic       slip_count_access;
  logic [3:0] effect_chan;
  logic       bin_read;
  logic       slip_clear;

  assign write_strobe      = effect && effect_write && effect_mapped;
  assign limit_access      = effect_word[5:3] == 3'b010 && effect_word[2:1] != 2'b11;
  assign limit_set         = effect_word[2:1];
  assign slip_count_access = effect_word[5:4] == 2'b10;
  assign effect_chan       = effect_word[3:0];
  assign bin_read          = !effect_write && effect_mapped && bin_access;
  assign slip_clear        = write_strobe && slip_count_access;

  // configuration
  // HIST_INTERVAL is written with the edge that takes the request, a cycle
  // ahead of the other registers. a frame mark in the cycle in which the write
  // takes effect is then compared with the new length.
  logic [15:0]      interval_length;
  logic [8:0]       bin_addr;
  logic [2:0][16:0] limit_low;
  logic [2:0][16:0] limit_high;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      interval_length <= INTERVAL_RESET;
      bin_addr        <= '0;
      limit_low       <= {3{LIMIT_LOW_RESET}};
      limit_high      <= {3{LIMIT_HIGH_RESET}};
    end else begin
      if (request_taken && reg_write && reg_addr == 12'h320)
        interval_length <= reg_wdata[15:0];
      if (write_strobe && effect_word == WORD_BIN_ADDR)
        bin_addr <= effect_data[8:0];
      else if (respond && bin_read)
        bin_addr <= bin_addr + 9'd1;
      if (write_strobe && limit_access && !effect_word[0])
        limit_low[limit_set] <= effect_data;
      if (write_strobe && limit_access && effect_word[0])
        limit_high[limit_set] <= effect_data;
    end

  // store stage, declared here for the interval logic
  logic        store_source;
  logic        store_slip;
  logic        store_end;
  logic        store_last;
  logic [4:0]  store_index;
  logic [31:0] store_sum;
  logic [1:0]  store_add_pos;
  logic        store_add_neg;
  logic [3:0]  store_bin;
  logic        store_flag;
  logic        store_compare;
  logic [1:0]  store_limit;
  logic        store_cancel;

  // interval of each port
  // ending is set by the mark that ends an interval and cleared when its last
  // bin is written. end_open covers the eight visits that write the bins,
  // which are the first eight visits of the port's sources after the mark.
  logic [3:0][3:0]  intervals;
  logic [3:0]       interval_carry;
  logic [3:0][15:0] frames;
  logic [3:0]       wrapped;
  logic [3:0]       ending;
  logic [3:0]       end_open;
  logic [3:0][2:0]  end_visits;
  logic [3:0]       end_now;
  logic [3:0]       advance;
  logic [3:0][16:0] frames_next;
  logic [1:0]       visit_port;
  logic             end_visit;

  assign visit_port = source[4:3];
  assign end_visit  = source_slot && end_open[visit_port];

  // a mark that meets an interval end still being written is not counted.
  // marks of one port are 80 cycles apart or more, and an end takes 51 at most
  always_comb
    for (int p = 0; p < NPORT; p++) begin
      frames_next[p] = 17'(frames[p]) + 17'd1;
      end_now[p]     = frame_mark[p] && !ending[p] && frames_next[p] >= 17'(interval_length);
      advance[p] = store_last && store_index[4:3] == 2'(p);
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      intervals  <= '0;
      wrapped    <= '0;
      ending     <= '0;
      end_open   <= '0;
      end_visits <= '0;
    end else begin
      for (int p = 0; p < NPORT; p++) begin
        if (advance[p]) begin
          intervals[p] <= intervals[p] + 4'd1;
          ending[p]    <= 1'b0;
          if (intervals[p] == 4'd15)
            wrapped[p] <= 1'b1;
        end else if (end_now[p]) begin
          ending[p]   <= 1'b1;
          end_open[p] <= 1'b1;
        end
        if (end_visit && visit_port == 2'(p)) begin
          end_visits[p] <= end_visits[p] + 3'd1;
          if (end_visits[p] == 3'd7)
            end_open[p] <= 1'b0;
        end
      end
    end

  // frame counts
  // the interval end clears them through the flip-flops' own set/reset input,
  // which an asynchronous reset would take, and the reset reaches them as the
  // same synchronous clear through restart. A mark in the first cycle after
  // the reset is not counted, and otn_core gives none in the first six. the
  // overrun count is built the same way.
  logic restart;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) restart <= 1'b1;
    else        restart <= 1'b0;

  always_ff @(posedge clk)
    for (int p = 0; p < NPORT; p++)
      if (restart || advance[p])
        frames[p] <= '0;
      else if (frame_mark[p] && !ending[p] && !end_now[p])
        frames[p] <= 16'(frames_next[p]);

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
  // an event of a level that keeps no history in the port's mode is not taken
  logic [SOURCES-1:0][1:0] arriving;

  always_comb
    for (int c = 0; c < NCHAN; c++) begin
      arriving[2*c]     = odtu_event[c].valid && (!port_mode_10g[c / 4] || c % 4 == 0) ?
                          odtu_event[c].action : JUST_NONE;
      arriving[2*c + 1] = opu_event[c].valid && !port_mode_10g[c / 4] ? opu_event[c].action : JUST_NONE;
    end

  // pending events
  // one event waits per source. an event that was waiting when its port's
  // interval ended is marked closing, and the visit that writes the bin adds
  // it to the bin instead of the new interval. lost remembers an event that
  // found the slot full, for the overrun count of the next visit.
  logic [SOURCES-1:0][1:0] pending;
  logic [SOURCES-1:0]      closing;
  logic [SOURCES-1:0]      lost;

  for (genvar s = 0; s < SOURCES; s++) begin : g_source
    logic visit;
    logic open;

    assign visit = source_slot && source_ring[s];
    assign open  = visit || pending[s] == JUST_NONE;

    // closing is left set on an empty slot, where it does nothing
    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n) begin
        pending[s] <= JUST_NONE;
        closing[s] <= 1'b0;
        lost[s]    <= 1'b0;
      end else begin
        if (open)
          pending[s] <= arriving[s];
        closing[s] <= end_now[s / 8] || (closing[s] && !open);
        lost[s]    <= !visit && (lost[s] || (!open && arriving[s] != JUST_NONE));
      end
  end

  // slips
  // an odu2 slip counts on every channel of its port in tributary mode and on
  // channel 4p in 10g mode. level says which framer holds the latest slip.
  // the two low bits of each slip count are kept here and the rest in the
  // count ram, which takes a carry at the slip visit every 192 cycles.
  logic [15:0]      slip_event;
  logic [15:0]      level;
  logic [15:0][1:0] slip_low;
  logic [15:0]      slip_carry;
  logic [15:0]      slip_stored;
  logic [15:0]      carry_lost;

  for (genvar c = 0; c < NCHAN; c++) begin : g_slip
    logic odu2_here;
    logic cleared;
    logic carry_now;
    logic carry_taken;

    assign odu2_here     = odu2_slip[c / 4] && (!port_mode_10g[c / 4] || c % 4 == 0);
    assign slip_event[c] = odu1_slip[c] || odu2_here;
    assign cleared       = slip_clear && effect_select[c];
    assign carry_now     = slip_event[c] && slip_low[c] == 2'd3;
    assign carry_taken   = slip_slot && slip_index == 4'(c);

    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n) begin
        level[c]        <= 1'b0;
        slip_trigger[c] <= 1'b0;
        slip_low[c]    <= '0;
        slip_carry[c]  <= 1'b0;
        slip_stored[c] <= 1'b0;
        carry_lost[c]  <= 1'b0;
      end else begin
        slip_trigger[c] <= slip_event[c];
        if (slip_event[c])
          level[c] <= odu2_here;
        if (cleared) begin
          slip_low[c]   <= {1'b0, slip_event[c]};
          slip_carry[c] <= 1'b0;
          carry_lost[c] <= 1'b0;
        end else begin
          slip_low[c]   <= slip_low[c] + 2'(slip_event[c]);
          slip_carry[c] <= carry_now || (slip_carry[c] && !carry_taken);
          carry_lost[c] <= !carry_taken && (carry_lost[c] || (carry_now && slip_carry[c]));
        end
        // a clear that meets a slip visit between its read and its write leaves
        // the word marked empty, so the stale count written is never used
        if (cleared)
          slip_stored[c] <= 1'b0;
        else if (store_slip && !store_cancel && store_index == 5'(c))
          slip_stored[c] <= 1'b1;
      end
  end

  // overrun and interval carries
  // a host slot that no access takes carries the upper bits of HIST_OVERRUN
  // or of an interval count into the count ram, overrun first. an access
  // taken in the cycle before a slot that follows a served one waits for the
  // next slot when a carry is due, which keeps its ack within 7 cycles. so a
  // carry waits 8 cycles at most, and four low bits give one in 16 at most.
  logic                   overrun_new;
  logic                   overrun_clear;
  logic [3:0]             overrun_low;
  logic                   overrun_carry;
  logic [SPARE_WORDS-1:0] spare_carry;
  logic [SPARE_WORDS-1:0] spare_stored;
  logic                   spare_slot;
  logic                   spare_take;
  logic [2:0]             spare_word;

  logic host_queued;
  logic host_served;

  assign spare_carry = {interval_carry, overrun_carry};
  assign host_queued = queued && !bin_access && !limit_access;
  assign defer       = effect && host_served && spare_carry != '0;
  assign spare_slot  = host_slot && (!host_queued || defer);
  assign spare_take  = spare_slot && spare_carry != '0;

  always_comb begin
    spare_word = '0;
    for (int w = SPARE_WORDS - 1; w >= 0; w--)
      if (spare_carry[w])
        spare_word = 3'(w);
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      overrun_carry  <= 1'b0;
      interval_carry <= '0;
      spare_stored   <= '0;
      host_served    <= 1'b0;
    end else begin
      if (host_slot)
        host_served <= host_queued && !defer;
      if (overrun_clear)
        overrun_carry <= 1'b0;
      else if (overrun_new && overrun_low == 4'd15)
        overrun_carry <= 1'b1;
      else if (spare_take && spare_word == 3'd0)
        overrun_carry <= 1'b0;
      for (int p = 0; p < NPORT; p++)
        if (advance[p] && intervals[p] == 4'd15)
          interval_carry[p] <= 1'b1;
        else if (spare_take && spare_word == 3'(p + 1))
          interval_carry[p] <= 1'b0;
      for (int w = 0; w < SPARE_WORDS; w++)
        if (w == 0 && overrun_clear)
          spare_stored[w] <= 1'b0;
        else if (store_slip && !store_cancel && store_index == 5'(NCHAN + w))
          spare_stored[w] <= 1'b1;
    end

  // count ram read
  logic [4:0]  word_index;
  logic [8:0]  count_read_addr;
  logic [35:0] count_read_data;
  logic        count_clear;
  logic [4:0]  clear_index;

  always_comb
    if (!host_slot)
      word_index = {1'b0, slip_index};
    else if (spare_take)
      word_index = 5'(NCHAN) + 5'(spare_word);
    else
      word_index = host_word;

  assign count_read_addr = source_slot ? 9'(source) : 9'(COUNT_WORDS) + 9'(word_index);
  assign count_clear     = slip_clear || (write_strobe && effect_word == WORD_OVERRUN);
  assign clear_index     = slip_clear ? {1'b0, effect_chan} : 5'(NCHAN);

  // fetch stage
  logic       fetch_source;
  logic       fetch_slip;
  logic       fetch_end;
  logic       fetch_last;
  logic [4:0] fetch_index;
  logic [1:0] fetch_action;
  logic       fetch_closing;
  logic       fetch_active;
  logic       fetch_mode;
  logic       fetch_first;
  logic       fetch_lost;
  logic       fetch_cancel;
  logic       word_stored;
  logic       word_carry;
  logic [1:0] visited_action;
  logic       visited_closing;
  logic       visited_lost;

  always_comb begin
    visited_action  = JUST_NONE;
    visited_closing = 1'b0;
    visited_lost    = 1'b0;
    for (int s = 0; s < SOURCES; s++) begin
      visited_action  |= {2{source_ring[s]}} & pending[s];
      visited_closing |= source_ring[s] && closing[s];
      visited_lost    |= source_ring[s] && lost[s];
    end
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      fetch_source  <= 1'b0;
      fetch_slip    <= 1'b0;
      fetch_end     <= 1'b0;
      fetch_last    <= 1'b0;
      fetch_index   <= '0;
      fetch_action  <= JUST_NONE;
      fetch_closing <= 1'b0;
      fetch_active  <= 1'b0;
      fetch_mode    <= 1'b0;
      fetch_first   <= 1'b0;
      fetch_lost    <= 1'b0;
      fetch_cancel  <= 1'b0;
      word_stored   <= 1'b0;
      word_carry    <= 1'b0;
    end else begin
      fetch_source  <= source_slot;
      fetch_slip    <= slip_slot || spare_take;
      fetch_end     <= end_visit;
      fetch_last    <= end_visit && end_visits[visit_port] == 3'd7;
      fetch_index   <= source_slot ? source : word_index;
      fetch_action  <= visited_action;
      fetch_closing <= visited_closing;
      fetch_active  <= !port_mode_10g[visit_port] || source[2:0] == 3'd0;
      fetch_mode    <= port_mode_10g[visit_port];
      fetch_first   <= first_round;
      fetch_lost    <= source_slot ? visited_lost : slip_slot && carry_lost[slip_index];
      fetch_cancel  <= count_clear && clear_index == word_index;
      word_stored   <= word_index[4] ? spare_stored[word_index[2:0]] : slip_stored[word_index[3:0]];
      word_carry    <= !word_index[4] && slip_carry[word_index[3:0]];
    end

  // accumulate, saturating at 65535
  // the first run after the reset and an inactive source discard the ram word
  // after the adder rather than before it, where the saturation select takes it.
  logic [1:0]  add_pos;
  logic        add_neg;
  logic        add_now;
  logic [1:0]  take_pos;
  logic        take_neg;
  logic [16:0] raw_pos;
  logic [16:0] raw_neg;
  logic [15:0] sum_pos;
  logic [15:0] sum_neg;
  logic [29:0] slip_high;

  assign add_pos  = fetch_action == JUST_POS2 ? 2'd2 : fetch_action == JUST_POS ? 2'd1 : 2'd0;
  assign add_neg  = fetch_action == JUST_NEG;
  assign add_now  = !fetch_end || fetch_closing;
  assign take_pos = add_now ? add_pos : 2'd0;
  assign take_neg = add_now && add_neg;
  assign raw_pos  = {1'b0, count_read_data[15:0]} + 17'(take_pos);
  assign raw_neg  = {1'b0, count_read_data[31:16]} + 17'(take_neg);

  always_comb
    if (!fetch_active) begin
      sum_pos = '0;
      sum_neg = '0;
    end else if (fetch_first) begin
      sum_pos = 16'(take_pos);
      sum_neg = 16'(take_neg);
    end else begin
      sum_pos = raw_pos[16] ? 16'hFFFF : raw_pos[15:0];
      sum_neg = raw_neg[16] ? 16'hFFFF : raw_neg[15:0];
    end

  // the ram holds bits 31:4 of HIST_OVERRUN and 15:4 of an interval count
  // from bit 2, so that all counts read bits 31:4 from one place. their carry
  // is taken at the visit, or read as it stands for the host.
  logic spare_read_carry;
  logic spare_add;

  assign spare_add = fetch_slip && fetch_index[4] || spare_read_carry;
  assign slip_high = (word_stored ? count_read_data[29:0] : 30'd0) + {27'd0, spare_add, 1'b0, word_carry};

  // store stage
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      store_source  <= 1'b0;
      store_slip    <= 1'b0;
      store_end     <= 1'b0;
      store_last    <= 1'b0;
      store_index   <= '0;
      store_sum     <= '0;
      store_add_pos <= '0;
      store_add_neg <= 1'b0;
      store_bin     <= '0;
      store_flag    <= 1'b0;
      store_compare <= 1'b0;
      store_limit   <= LIMIT_ODTU;
      store_cancel  <= 1'b0;
    end else begin
      store_source  <= fetch_source;
      store_slip    <= fetch_slip;
      store_end     <= fetch_end;
      store_last    <= fetch_last;
      store_index   <= fetch_index;
      store_sum     <= fetch_slip ? {2'd0, slip_high} : {sum_neg, sum_pos};
      store_add_pos <= fetch_active && !fetch_closing ? add_pos : 2'd0;
      store_add_neg <= fetch_active && !fetch_closing && add_neg;
      store_bin     <= intervals[fetch_index[4:3]];
      store_flag    <= closing_not_run[fetch_index[4:1]];
      store_compare <= fetch_end && fetch_active;
      if (fetch_mode)
        store_limit <= LIMIT_OPU2;
      else
        store_limit <= fetch_index[0] ? LIMIT_OPU1 : LIMIT_ODTU;
      store_cancel  <= fetch_cancel || (count_clear && clear_index == fetch_index);
    end

  // an end visit leaves the event of the new interval, if any, in the accumulator
  logic [31:0] count_write_data;
  logic [8:0]  count_write_addr;

  assign count_write_data = store_end ? {15'd0, store_add_neg, 14'd0, store_add_pos} : store_sum;
  assign count_write_addr = store_slip ? 9'(COUNT_WORDS) + 9'(store_index) : 9'(store_index);

  mem_sdp #(.WIDTH(36), .ADDR_WIDTH(9)) count_ram (
    .wr_clk  (clk),
    .wr_en   (store_source || store_slip),
    .wr_addr (count_write_addr),
    .wr_data ({4'd0, count_write_data}),
    .rd_clk  (clk),
    .rd_en   (1'b1),
    .rd_addr (count_read_addr),
    .rd_data (count_read_data)
  );

  logic [35:0] bin_read_data;

  mem_sdp #(.WIDTH(36), .ADDR_WIDTH(9)) bin_ram (
    .wr_clk  (clk),
    .wr_en   (store_end),
    .wr_addr ({store_index, store_bin}),
    .wr_data ({3'd0, store_flag, store_sum}),
    .rd_clk  (clk),
    .rd_en   (1'b1),
    .rd_addr (bin_addr),
    .rd_data (bin_read_data)
  );

  // limit check
  logic signed [16:0] net;
  logic [1:0]         limit_pick;
  logic signed [16:0] low;
  logic signed [16:0] high;
  logic               outside;
  logic [15:0]        outside_seen;
  logic [3:0]         store_chan;

  assign net        = $signed({1'b0, store_sum[15:0]}) - $signed({1'b0, store_sum[31:16]});
  assign limit_pick = read_limit && respond ? limit_set : store_limit;
  assign low        = $signed(limit_low[limit_pick]);
  assign high       = $signed(limit_high[limit_pick]);
  assign outside    = store_compare && (net < low || net > high);
  assign store_chan = store_index[4:1];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      outside_seen <= '0;
    else
      for (int c = 0; c < NCHAN; c++)
        if (advance[c / 4])
          outside_seen[c] <= 1'b0;
        else if (outside && store_chan == 4'(c))
          outside_seen[c] <= 1'b1;

  always_comb
    for (int c = 0; c < NCHAN; c++)
      limit_trigger[c] = advance[c / 4] && (outside_seen[c] || (outside && store_chan == 4'(c))) &&
                         !closing_not_run[c];

  // overruns, one per visit that found a loss, counted a cycle late
  assign overrun_clear = restart || (write_strobe && effect_word == WORD_OVERRUN);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) overrun_new <= 1'b0;
    else        overrun_new <= fetch_lost;

  always_ff @(posedge clk)
    if (overrun_clear) overrun_low <= 4'(overrun_new);
    else               overrun_low <= overrun_low + 4'(overrun_new);

  // bin reads
  // a bin that no interval end has written since the core reset reads as zero
  logic       answer_valid;
  logic [1:0] answer_low;
  logic [1:0] bin_port;

  assign bin_port = bin_addr[8:7];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      answer_valid <= 1'b0;
      answer_low   <= '0;
    end else if (serve) begin
      answer_valid <= wrapped[bin_port] || bin_addr[3:0] < intervals[bin_port];
      answer_low   <= slip_low[effect_chan];
    end

  logic [32:0] bin_word;
  logic        shadow_flag;
  logic [8:0]  shadow_addr;

  assign bin_word = answer_valid ? bin_read_data[32:0] : 33'd0;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      shadow_flag <= 1'b0;
      shadow_addr <= '0;
    end else if (respond && bin_read) begin
      shadow_flag <= bin_word[32];
      shadow_addr <= bin_addr;
    end

  // read data
  // the word selects are decoded when the request is taken
  logic       read_interval;
  logic       read_bin_addr;
  logic       read_bin_data;
  logic       read_bin_flag;
  logic [3:0] read_port;
  logic       read_overrun;
  logic       read_count;
  logic       read_last;
  logic       read_mapped;
  logic [5:0] read_word;

  assign read_mapped = !reg_write && reg_addr[11:8] == 4'h3 && reg_addr[1:0] == 2'b00;
  assign read_word   = reg_addr[7:2];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      read_interval <= 1'b0;
      read_bin_addr <= 1'b0;
      read_bin_data <= 1'b0;
      read_bin_flag <= 1'b0;
      read_port     <= '0;
      read_limit    <= 1'b0;
      read_overrun  <= 1'b0;
      read_count    <= 1'b0;
      read_last     <= 1'b0;
    end else if (request_taken) begin
      read_interval <= read_mapped && read_word == WORD_INTERVAL;
      read_bin_addr <= read_mapped && read_word == WORD_BIN_ADDR;
      read_bin_data <= read_mapped && read_word == WORD_BIN_DATA;
      read_bin_flag <= read_mapped && read_word == WORD_BIN_FLAG;
      for (int p = 0; p < NPORT; p++)
        read_port[p] <= read_mapped && read_word == 6'h0C + 6'(p);
      read_limit    <= read_mapped && read_word[5:3] == 3'b010 && read_word[2:1] != 2'b11;
      read_overrun <= read_mapped && read_word == WORD_OVERRUN;
      read_count   <= read_mapped && read_word[5:4] == 2'b10;
      read_last    <= read_mapped && read_word[5:4] == 2'b11;
    end

  logic [SLIP_BITS-1:0] slip_value;
  logic                 slip_level;
  logic [31:0]          read_value;

  always_comb begin
    slip_value = '0;
    for (int c = 0; c < NCHAN; c++)
      slip_value |= {SLIP_BITS{effect_select[c] && !level[c]}} & SLIP_BITS'(odu1_slip_value[c]);
    for (int p = 0; p < NPORT; p++)
      slip_value |= {SLIP_BITS{(effect_select[4*p +: 4] & level[4*p +: 4]) != '0}} &
                     SLIP_BITS'(odu2_slip_value[p]);
  end

  assign slip_level = (effect_select & level) != '0;

  assign spare_read_carry = respond && (read_overrun && overrun_carry || (read_port & interval_carry) != '0);

  always_comb begin
    read_value = {32{read_interval}} & 32'(interval_length) |
                 {32{read_bin_addr}} & 32'(bin_addr) |
                 {32{read_bin_data}} & bin_word[31:0] |
                 {32{read_bin_flag}} & {7'd0, shadow_addr, 15'd0, shadow_flag} |
                 {32{read_limit}} & 32'(effect_word[0] ? high : low) |
                 {32{read_overrun}} & {slip_high[29:2], overrun_low} |
                 {32{read_count}} & {slip_high, answer_low} |
                 {32{read_last}} & {15'd0, slip_level, {(16 - SLIP_BITS){slip_value[SLIP_BITS-1]}},
                                    slip_value};
    for (int p = 0; p < NPORT; p++)
      read_value |= {32{read_port[p]}} & {frames[p], slip_high[13:2], intervals[p]};
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) reg_rdata <= '0;
    else        reg_rdata <= respond ? read_value : '0;

  // event fields that only the counters and the trace use, and spare bits
  logic unused;
  assign unused = ^{odtu_event, opu_event, count_read_data[35:32], bin_read_data[35:33],
                    reg_wdata[31:17], odu1_slip_value, odu2_slip_value};

endmodule
