module trace_ctrl (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        cold_n,
  input  logic                        link_rst_n,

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

  // commands to the store
  output logic                        command_request,
  input  logic                        command_ack,
  output logic                        command_start,
  output logic                        command_trigger,
  output logic                        command_stop,
  output logic [3:0]                  command_source,
  output logic                        command_raw,
  output logic [1:0]                  command_port,
  output logic [31:0]                 command_post,

  // status from the store
  input  logic                        status_toggle,
  output logic                        status_ack,
  input  logic [6:0]                  status_flags,
  input  logic [3:0]                  status_source,
  input  logic [23:0]                 status_stop_addr,
  input  logic [23:0]                 status_trig_addr,
  input  logic [31:0]                 status_written,
  input  logic [23:0]                 status_gap_addr,

  // event words
  input  logic                        event_capture,
  output logic                        event_active,
  output logic                        event_wr_en,
  output logic [31:0]                 event_wr_data,
  input  logic [9:0]                  event_wr_fill
);

  import otn_pkg::*;

  // offsets inside 0x400-0x7FF, of which only 0x400-0x4FF is mapped
  localparam logic [9:0] ADDR_CTRL       = 10'h000;
  localparam logic [9:0] ADDR_CMD        = 10'h004;
  localparam logic [9:0] ADDR_CHAN_MASK  = 10'h008;
  localparam logic [9:0] ADDR_TRIG_EN    = 10'h00C;
  localparam logic [9:0] ADDR_STATUS     = 10'h010;
  localparam logic [9:0] ADDR_STOP_ADDR  = 10'h014;
  localparam logic [9:0] ADDR_TRIG_ADDR  = 10'h018;
  localparam logic [9:0] ADDR_WRITTEN    = 10'h01C;
  localparam logic [9:0] ADDR_POST_COUNT = 10'h020;
  localparam logic [9:0] ADDR_LOST       = 10'h024;
  localparam logic [9:0] ADDR_SDRAM      = 10'h028;
  localparam logic [9:0] ADDR_GAP_ADDR   = 10'h02C;

  localparam int TIME_BITS  = 12;
  localparam int FRAME_BITS = 6;

  // crossings from the store
  logic link_up;
  logic ack_seen;
  logic status_seen;
  logic capture;

  // An sdram_clk reset clears the ack toggle and reaches link_rst_n two edges
  // after it is caught. The third stage keeps the cleared toggle from being
  // taken as an ack, which would send a waiting command into the reset.
  reset_sync link_watch (.clk(clk), .arst_n(link_rst_n), .rst_n(link_up));
  sync_bit #(.STAGES(3)) ack_sync (.clk(clk), .rst_n(link_rst_n), .d(command_ack), .q(ack_seen));
  // a status toggle that the store's reset clears only makes this side take
  // the held snapshot once more, and the link reset clears it an edge later
  sync_bit status_sync  (.clk(clk), .rst_n(link_rst_n), .d(status_toggle), .q(status_seen));
  sync_bit capture_sync (.clk(clk), .rst_n(link_rst_n), .d(event_capture), .q(capture));

  // register access: taken, effect, ack
  logic        request_taken;
  logic        effect;
  logic        effect_write;
  logic [9:0]  effect_offset;
  logic [31:0] effect_data;
  logic        write_strobe;

  // otn_core has already decoded bits 11:10
  logic unused_decode;
  assign unused_decode = ^reg_addr[11:10];

  assign request_taken = reg_valid && !effect && !reg_ack;
  assign write_strobe  = effect && effect_write;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      effect        <= 1'b0;
      effect_write  <= 1'b0;
      effect_offset <= '0;
      effect_data   <= '0;
    end else begin
      effect <= request_taken;
      if (request_taken) begin
        effect_write  <= reg_write;
        effect_offset <= reg_addr[9:0];
        effect_data   <= reg_wdata;
      end
    end

  // configuration
  logic        cfg_raw;
  logic [1:0]  cfg_port;
  logic [15:0] cfg_mask;
  logic [7:1]  cfg_trig_en;
  logic [31:0] cfg_post;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      cfg_raw     <= 1'b0;
      cfg_port    <= '0;
      cfg_mask    <= 16'hFFFF;
      cfg_trig_en <= '0;
      cfg_post    <= 32'h0080_0000;
    end else if (write_strobe) begin
      case (effect_offset)
        ADDR_CTRL: begin
          cfg_raw  <= effect_data[0];
          cfg_port <= effect_data[5:4];
        end
        ADDR_CHAN_MASK:  cfg_mask    <= effect_data[15:0];
        ADDR_TRIG_EN:    cfg_trig_en <= effect_data[7:1];
        ADDR_POST_COUNT: cfg_post    <= effect_data;
        default: ;
      endcase
    end

  logic command_write;
  logic write_start;
  logic write_trigger;
  logic write_stop;

  assign command_write = write_strobe && effect_offset == ADDR_CMD;
  assign write_start   = command_write && effect_data[0];
  assign write_trigger = command_write && effect_data[1];
  assign write_stop    = command_write && effect_data[2];

  // trigger sources, lowest index wins
  logic [15:0][1:0] previous_state;
  logic [15:0] entered_down;
  logic [15:0] jc_invalid;
  logic [15:0] jc_disagree;
  logic        slip_hit;
  logic        limit_hit;
  logic [7:0]  trigger_hits;
  logic [3:0]  trigger_index;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) previous_state <= '0;
    else        previous_state <= chan_state;

  // the history triggers come from across the core and are registered first
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      slip_hit  <= 1'b0;
      limit_hit <= 1'b0;
    end else begin
      slip_hit  <= (slip_trigger & cfg_mask) != '0;
      limit_hit <= (limit_trigger & cfg_mask) != '0;
    end

  always_comb
    for (int c = 0; c < NCHAN; c++) begin
      entered_down[c] = chan_state[c] == CH_DOWN && previous_state[c] != CH_DOWN;
      jc_invalid[c]   = odtu_event[c].valid && odtu_event[c].invalid ||
                        opu_event[c].valid && opu_event[c].invalid;
      jc_disagree[c]  = odtu_event[c].valid && odtu_event[c].disagree != '0 ||
                        opu_event[c].valid && opu_event[c].disagree != '0;
    end

  assign trigger_hits = {cfg_trig_en[7] && limit_hit,
                         cfg_trig_en[6] && slip_hit,
                         cfg_trig_en[5] && (jc_disagree & cfg_mask) != '0,
                         cfg_trig_en[4] && (jc_invalid & cfg_mask) != '0,
                         cfg_trig_en[3] && (fifo_alarm_event & cfg_mask) != '0,
                         cfg_trig_en[2] && clock_lost_event != '0,
                         cfg_trig_en[1] && (entered_down & cfg_mask) != '0,
                         write_trigger};

  always_comb begin
    trigger_index = '0;
    for (int i = 7; i >= 0; i--)
      if (trigger_hits[i]) trigger_index = 4'(i);
  end

  // command crossing. a start replaces any trigger or stop still waiting,
  // because those belong to the capture that the start ends
  logic armed;
  logic fired;
  logic take_trigger;
  logic in_flight;
  logic send;
  logic pending_start;
  logic pending_trigger;
  logic pending_stop;
  logic [3:0]  pending_source;
  logic        pending_raw;
  logic [1:0]  pending_port;
  logic [31:0] pending_post;

  assign take_trigger = (write_start || armed && !fired) && trigger_hits != '0 && link_up;
  assign in_flight    = command_request != ack_seen;
  assign send         = !in_flight && (pending_start || pending_trigger || pending_stop);

  always_ff @(posedge clk or negedge link_rst_n)
    if (!link_rst_n) begin
      armed           <= 1'b0;
      fired           <= 1'b0;
      pending_start   <= 1'b0;
      pending_trigger <= 1'b0;
      pending_stop    <= 1'b0;
      pending_source  <= '0;
      pending_raw     <= 1'b0;
      pending_port    <= '0;
      pending_post    <= '0;
      command_request <= 1'b0;
    end else begin
      if (write_start) begin
        armed <= 1'b1;
        fired <= 1'b0;
      end
      if (take_trigger)
        fired <= 1'b1;
      if (write_stop)
        armed <= 1'b0;

      if (send)
        command_request <= ~command_request;

      pending_start   <= pending_start && !send || write_start;
      pending_trigger <= pending_trigger && !send && !write_start || take_trigger;
      pending_stop    <= pending_stop && !send && !write_start || write_stop;
      if (take_trigger)
        pending_source <= trigger_index;
      if (write_start) begin
        pending_raw  <= cfg_raw;
        pending_port <= cfg_port;
        pending_post <= cfg_post;
      end
    end

  // The held fields reset at power-on alone. A domain reset that met a command
  // under way would otherwise change them while the store may be taking them.
  always_ff @(posedge clk or negedge cold_n)
    if (!cold_n) begin
      command_start   <= 1'b0;
      command_trigger <= 1'b0;
      command_stop    <= 1'b0;
      command_source  <= '0;
      command_raw     <= 1'b0;
      command_port    <= '0;
      command_post    <= '0;
    end else if (send) begin
      command_start   <= pending_start;
      command_trigger <= pending_trigger;
      command_stop    <= pending_stop;
      command_source  <= pending_source;
      command_raw     <= pending_raw;
      command_port    <= pending_port;
      command_post    <= pending_post;
    end

  // status crossing
  logic [6:0]  status_bits;
  logic [3:0]  status_index;
  logic [23:0] stop_addr;
  logic [23:0] trig_addr;
  logic [31:0] written;
  logic [23:0] gap_addr;

  always_ff @(posedge clk or negedge link_rst_n)
    if (!link_rst_n) begin
      status_ack   <= 1'b0;
      status_bits  <= '0;
      status_index <= '0;
      stop_addr    <= '0;
      trig_addr    <= '0;
      written      <= '0;
      gap_addr     <= '0;
    end else if (status_seen != status_ack) begin
      status_ack   <= ~status_ack;
      status_bits  <= status_flags;
      status_index <= status_source;
      stop_addr    <= status_stop_addr;
      trig_addr    <= status_trig_addr;
      written      <= status_written;
      gap_addr     <= status_gap_addr;
    end

  // pending record slots, one per source
  typedef struct packed {
    logic [1:0] code;
    logic [1:0] action;
    logic [1:0] disagree;
    logic       invalid;
    logic [7:0] mfas;
  } jc_fields_t;

  typedef struct packed {
    jc_fields_t            jc;
    logic [TIME_BITS-1:0]  time_low;
    logic [FRAME_BITS-1:0] frame_low;
  } jc_slot_t;

  typedef struct packed {
    logic [1:0]            state;
    logic                  locked;
    logic                  holdover;
    logic [11:0]           fill;
    logic [31:0]           freq;
    logic [TIME_BITS-1:0]  time_low;
    logic [FRAME_BITS-1:0] frame_low;
  } sample_slot_t;

  typedef struct packed {
    logic [1:0]            old_state;
    logic [1:0]            new_state;
    logic [TIME_BITS-1:0]  time_low;
    logic [FRAME_BITS-1:0] frame_low;
  } change_slot_t;

  logic [31:0] cycle_count;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) cycle_count <= '0;
    else        cycle_count <= cycle_count + 32'd1;

  function automatic logic [31:0] jc_word(jc_fields_t jc);
    return {6'd0, jc.code, 2'd0, jc.action, 2'd0, jc.disagree, 3'd0, jc.invalid, 4'd0, jc.mfas};
  endfunction

  // frame starts, seen as a change of the port's frame count
  logic [3:0][23:0] frame_previous;
  logic [3:0]       frame_start;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) frame_previous <= '0;
    else        frame_previous <= frame_count;

  always_comb
    for (int p = 0; p < 4; p++) frame_start[p] = frame_count[p] != frame_previous[p];

  // fill and dpll state are recorded once per frame, not at the dpll samples
  logic unused_sample;
  assign unused_sample = ^dpll_sample;

  logic [15:0]      odtu_load, opu_load, sample_load, change_load;
  logic [15:0]      odtu_full, opu_full, sample_full, change_full;
  logic [15:0][1:0] change_count;
  logic [15:0][1:0] change_after;
  logic [63:0]      granted;
  jc_slot_t     [15:0] odtu_slot, opu_slot;
  sample_slot_t [15:0] sample_slot;
  change_slot_t [15:0] change_slot;
  change_slot_t [15:0] change_spare;

  always_comb
    for (int c = 0; c < NCHAN; c++) begin
      odtu_load[c]    = capture && cfg_mask[c] && odtu_event[c].valid;
      opu_load[c]     = capture && cfg_mask[c] && opu_event[c].valid;
      sample_load[c]  = capture && cfg_mask[c] && frame_start[c / 4];
      change_load[c]  = capture && cfg_mask[c] && chan_state[c] != previous_state[c];
      change_full[c]  = change_count[c] != 2'd0;
      change_after[c] = change_count[c] - 2'(granted[48 + c]);
    end

  // the state-change slot is two deep, because an alarm can move a channel
  // from run to down and on to prefill in consecutive cycles
  for (genvar c = 0; c < NCHAN; c++) begin : g_slot
    localparam int PORT = c / 4;

    change_slot_t change_new;

    assign change_new = {previous_state[c], chan_state[c], cycle_count[TIME_BITS-1:0],
                         frame_count[PORT][FRAME_BITS-1:0]};

    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n) begin
        odtu_full[c]    <= 1'b0;
        opu_full[c]     <= 1'b0;
        sample_full[c]  <= 1'b0;
        change_count[c] <= '0;
        odtu_slot[c]    <= '0;
        opu_slot[c]     <= '0;
        sample_slot[c]  <= '0;
        change_slot[c]  <= '0;
        change_spare[c] <= '0;
      end else begin
        odtu_full[c]   <= capture && (odtu_load[c]   || odtu_full[c]   && !granted[c]);
        opu_full[c]    <= capture && (opu_load[c]    || opu_full[c]    && !granted[16 + c]);
        sample_full[c] <= capture && (sample_load[c] || sample_full[c] && !granted[32 + c]);

        if (!capture)
          change_count[c] <= '0;
        else if (change_load[c] && change_after[c] != 2'd2)
          change_count[c] <= change_after[c] + 2'd1;
        else
          change_count[c] <= change_after[c];

        if (odtu_load[c] && (!odtu_full[c] || granted[c]))
          odtu_slot[c] <= {odtu_event[c][14:0], cycle_count[TIME_BITS-1:0],
                           frame_count[PORT][FRAME_BITS-1:0]};
        if (opu_load[c] && (!opu_full[c] || granted[16 + c]))
          opu_slot[c] <= {opu_event[c][14:0], cycle_count[TIME_BITS-1:0],
                          frame_count[PORT][FRAME_BITS-1:0]};
        if (sample_load[c] && (!sample_full[c] || granted[32 + c]))
          sample_slot[c] <= {chan_state[c], dpll_locked[c], holdover[c], chan_fill[c], chan_freq[c],
                             cycle_count[TIME_BITS-1:0], frame_count[PORT][FRAME_BITS-1:0]};

        if (granted[48 + c])
          change_slot[c] <= change_spare[c];
        if (change_load[c] && change_after[c] == 2'd0)
          change_slot[c] <= change_new;
        if (change_load[c] && change_after[c] == 2'd1)
          change_spare[c] <= change_new;
      end
  end

  // grant
  // the next full slot at or after the scan position is picked a cycle ahead.
  // a grant frees the slot and loads it into the first stage, and the record
  // is taken from there a cycle later, so the next grant may come two words
  // before the record ahead of it ends. grants stay four cycles apart, so the
  // pick is always current when it is used. the event fifo is asked for
  // sixteen words of room, which covers its registered fill and the records
  // still going out.
  logic [63:0] slot_full;
  logic [63:0] scan_mask;
  logic [63:0] upper;
  logic [63:0] candidates;
  logic [63:0] lowest;
  logic [63:0] scan_select;
  logic [5:0]  scan_index;
  logic [1:0]  scan_kind;
  logic [3:0]  scan_chan;
  logic        scan_full;
  logic        room;
  logic        taking;
  logic        sending;
  logic [1:0]  word_index;
  logic        grant;

  assign slot_full  = {change_full, sample_full, opu_full, odtu_full};
  assign upper      = slot_full & scan_mask;
  assign candidates = upper != '0 ? upper : slot_full;
  assign lowest     = candidates & (~candidates + 64'd1);

  always_comb begin
    scan_index = '0;
    for (int i = 0; i < 64; i++)
      if (scan_select[i]) scan_index |= 6'(i);
  end

  assign {scan_kind, scan_chan} = scan_index;
  assign scan_full = (slot_full & scan_select) != '0;
  assign room      = event_wr_fill < 10'd496;
  assign grant     = capture && scan_full && room && !taking && (!sending || word_index[1]);
  assign granted   = grant ? scan_select : 64'd0;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      scan_select <= '0;
      scan_mask   <= '1;
    end else begin
      scan_select <= lowest;
      if (grant) scan_mask <= ~((scan_select << 1) - 64'd1);
    end

  // first stage, one slot of each kind
  // the slots are selected by AND and OR on the one-hot pick. the kinds that
  // are not granted load zero, so the second stage is a plain OR.
  jc_slot_t     odtu_group, opu_group;
  sample_slot_t sample_group;
  change_slot_t change_group;
  jc_slot_t     odtu_taken, opu_taken;
  sample_slot_t sample_taken;
  change_slot_t change_taken;
  logic [3:0]   record_kind;
  logic [3:0]   taken_kind;
  logic [3:0]   taken_chan;
  logic         taken_opu;

  assign record_kind = scan_kind == 2'd3 ? 4'd3 : scan_kind == 2'd2 ? 4'd2 : 4'd1;

  always_comb begin
    odtu_group   = '0;
    opu_group    = '0;
    sample_group = '0;
    change_group = '0;
    for (int c = 0; c < NCHAN; c++) begin
      odtu_group   |= odtu_slot[c]   & {$bits(jc_slot_t){scan_select[c]}};
      opu_group    |= opu_slot[c]    & {$bits(jc_slot_t){scan_select[16 + c]}};
      sample_group |= sample_slot[c] & {$bits(sample_slot_t){scan_select[32 + c]}};
      change_group |= change_slot[c] & {$bits(change_slot_t){scan_select[48 + c]}};
    end
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      taking       <= 1'b0;
      odtu_taken   <= '0;
      opu_taken    <= '0;
      sample_taken <= '0;
      change_taken <= '0;
      taken_kind   <= '0;
      taken_chan   <= '0;
      taken_opu    <= 1'b0;
    end else begin
      taking <= grant;
      if (grant) begin
        odtu_taken   <= odtu_group;
        opu_taken    <= opu_group;
        sample_taken <= sample_group;
        change_taken <= change_group;
        taken_kind   <= record_kind;
        taken_chan   <= scan_chan;
        taken_opu    <= scan_kind == 2'd1;
      end
    end

  // second stage, the record
  // the slot keeps only the low bits of its cycle and frame counts, and the
  // full values are rebuilt from the running counts. that is exact while a
  // record waits less than 4096 cycles and 64 frames in its slot.
  logic [TIME_BITS-1:0]  time_low;
  logic [FRAME_BITS-1:0] frame_low;
  logic [31:0]           detail;

  assign time_low  = odtu_taken.time_low | opu_taken.time_low | sample_taken.time_low | change_taken.time_low;
  assign frame_low = odtu_taken.frame_low | opu_taken.frame_low | sample_taken.frame_low | change_taken.frame_low;
  assign detail    = {taken_opu, 31'd0} | jc_word(odtu_taken.jc) | jc_word(opu_taken.jc)
                   | {2'd0, sample_taken.state, sample_taken.locked, sample_taken.holdover, 14'd0, sample_taken.fill}
                   | {26'd0, change_taken.old_state, 2'd0, change_taken.new_state};

  logic [3:0]            picked_kind;
  logic [3:0]            picked_chan;
  logic [31:0]           picked_detail;
  logic [31:0]           picked_freq;
  logic [TIME_BITS-1:0]  picked_time;
  logic [FRAME_BITS-1:0] picked_frame;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      picked_kind   <= '0;
      picked_chan   <= '0;
      picked_detail <= '0;
      picked_freq   <= '0;
      picked_time   <= '0;
      picked_frame  <= '0;
      sending       <= 1'b0;
      word_index    <= '0;
    end else begin
      if (taking) begin
        picked_kind   <= taken_kind;
        picked_chan   <= taken_chan;
        picked_detail <= detail;
        picked_freq   <= sample_taken.freq;
        picked_time   <= time_low;
        picked_frame  <= frame_low;
      end
      if (taking)
        sending <= 1'b1;
      else if (word_index == 2'd3)
        sending <= 1'b0;
      if (sending || taking)
        word_index <= sending ? word_index + 2'd1 : 2'd0;
    end

  logic [23:0] frame_now;
  logic [3:0][31:0] record;

  assign frame_now = frame_count[picked_chan[3:2]];
  assign record[0] = {picked_kind, picked_chan,
                      frame_now - 24'(FRAME_BITS'(frame_now[FRAME_BITS-1:0] - picked_frame))};
  assign record[1] = picked_detail;
  assign record[2] = picked_freq;
  assign record[3] = cycle_count - 32'(TIME_BITS'(cycle_count[TIME_BITS-1:0] - picked_time));

  assign event_wr_en   = sending;
  assign event_wr_data = record[word_index];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) event_active <= 1'b0;
    else        event_active <= capture || taking || sending;

  // lost records
  logic [15:0]     change_lost;
  logic [63:0]     loss;
  logic [3:0][4:0] loss_group;
  logic [3:0][4:0] loss_held;
  logic [6:0]      loss_count;
  logic [31:0]     lost;
  logic            lost_seen;

  always_comb
    for (int c = 0; c < NCHAN; c++) change_lost[c] = change_load[c] && change_after[c] == 2'd2;

  assign loss = {change_lost,
                 sample_load & sample_full & ~granted[47:32],
                 opu_load    & opu_full    & ~granted[31:16],
                 odtu_load   & odtu_full   & ~granted[15:0]};

  // each kind is counted ahead of the register and the four counts are added
  // after it
  always_comb
    for (int g = 0; g < 4; g++) begin
      loss_group[g] = '0;
      for (int c = 0; c < NCHAN; c++) loss_group[g] += 5'(loss[16 * g + c]);
    end

  always_comb begin
    loss_count = '0;
    for (int i = 0; i < 4; i++) loss_count += 7'(loss_held[i]);
  end

  // losses are counted a cycle late, so a clear that meets them leaves them
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      loss_held <= '0;
      lost      <= '0;
      lost_seen <= 1'b0;
    end else begin
      loss_held <= loss_group;
      lost      <= (write_strobe && effect_offset == ADDR_LOST ? 32'd0 : lost) + 32'(loss_count);
      if (write_start)
        lost_seen <= 1'b0;
      else if (loss_held != '0)
        lost_seen <= 1'b1;
    end

  // status shadow
  // a read of TRACE_STATUS takes the addresses and the word count of the same
  // snapshot, and the reads that follow return them
  logic        status_read;
  logic [23:0] shadow_stop_addr;
  logic [23:0] shadow_trig_addr;
  logic [31:0] shadow_written;
  logic [23:0] shadow_gap_addr;

  assign status_read = effect && !effect_write && effect_offset == ADDR_STATUS;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      shadow_stop_addr <= '0;
      shadow_trig_addr <= '0;
      shadow_written   <= '0;
      shadow_gap_addr  <= '0;
    end else if (status_read) begin
      shadow_stop_addr <= stop_addr;
      shadow_trig_addr <= trig_addr;
      shadow_written   <= written;
      shadow_gap_addr  <= gap_addr;
    end

  // read data
  logic [31:0] read_value;

  always_comb
    case (effect_offset)
      ADDR_CTRL:       read_value = {26'd0, cfg_port, 3'd0, cfg_raw};
      ADDR_CHAN_MASK:  read_value = {16'd0, cfg_mask};
      ADDR_TRIG_EN:    read_value = {24'd0, cfg_trig_en, 1'b1};
      ADDR_STATUS:     read_value = {20'd0, status_index, status_bits[6], lost_seen, status_bits[5:0]};
      ADDR_STOP_ADDR:  read_value = {8'd0, shadow_stop_addr};
      ADDR_TRIG_ADDR:  read_value = {8'd0, shadow_trig_addr};
      ADDR_WRITTEN:    read_value = shadow_written;
      ADDR_POST_COUNT: read_value = cfg_post;
      ADDR_LOST:       read_value = lost;
      ADDR_SDRAM:      read_value = {31'd0, status_bits[4]};
      ADDR_GAP_ADDR:   read_value = {8'd0, shadow_gap_addr};
      default:         read_value = '0;
    endcase

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      reg_ack   <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_ack   <= effect;
      reg_rdata <= effect && !effect_write ? read_value : '0;
    end

endmodule
