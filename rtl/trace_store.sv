module trace_store #(
  parameter int TRACE_ADDR_WIDTH = 24
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cold_n,
  input  logic        link_rst_n,

  // commands from the core side, held while the request toggle differs
  input  logic        command_request,
  output logic        command_ack,
  input  logic        command_start,
  input  logic        command_trigger,
  input  logic        command_stop,
  input  logic [3:0]  command_source,
  input  logic        command_raw,
  input  logic [1:0]  command_port,
  input  logic [31:0] command_post,

  // status to the core side, held while the toggle differs from the ack
  output logic        status_toggle,
  input  logic        status_ack,
  output logic [6:0]  status_flags,
  output logic [3:0]  status_source,
  output logic [23:0] status_stop_addr,
  output logic [23:0] status_trig_addr,
  output logic [31:0] status_written,
  output logic [23:0] status_gap_addr,

  // event words
  output logic        event_capture,
  input  logic        event_active,
  output logic        event_rd_en,
  input  logic [31:0] event_rd_data,
  input  logic        event_rd_valid,
  input  logic [9:0]  event_rd_fill,
  input  logic        event_in_reset,

  // raw words per port
  output logic [3:0]       raw_capture,
  input  logic [3:0]       raw_active,
  input  logic [3:0]       raw_overflow,
  output logic [3:0]       raw_rd_en,
  input  logic [3:0][31:0] raw_rd_data,
  input  logic [3:0]       raw_rd_valid,
  input  logic [3:0][9:0]  raw_rd_fill,
  input  logic [3:0]       raw_in_reset,

  // sdram controller
  output logic        cmd_valid,
  output logic        cmd_write,
  output logic [23:0] cmd_addr,
  output logic [8:0]  cmd_count,
  input  logic        cmd_ready,
  input  logic        wr_pop,
  output logic [31:0] wr_data,
  output logic        wr_mask,
  input  logic        rd_valid,
  input  logic [31:0] rd_data,
  input  logic        sdram_ready,

  // trace read
  input  logic        trace_rd_valid,
  input  logic [23:0] trace_rd_addr,
  input  logic [8:0]  trace_rd_count,
  output logic        trace_rd_ack,
  output logic        trace_rd_busy,
  output logic        trace_data_valid,
  output logic [31:0] trace_data
);

  localparam int CHUNK = 256;
  localparam int SKID  = 4;
  localparam int QUIET = 12;

  // the buffer is 2^TRACE_ADDR_WIDTH words from word 0, and every address wraps inside it
  localparam logic [23:0] ADDR_MASK = 24'((64'd1 << TRACE_ADDR_WIDTH) - 64'd1);

  if (TRACE_ADDR_WIDTH < 8 || TRACE_ADDR_WIDTH > 24) begin : g_width_check
    $error("TRACE_ADDR_WIDTH must be 8 to 24, so the buffer holds whole 256-word commands");
  end

  typedef enum logic [1:0] {
    STOPPED = 2'd0,
    RUN     = 2'd1,
    DRAIN   = 2'd2
  } store_state_t;

  // crossings from the core side
  logic request_seen;
  logic ack_toggle;
  logic command_pending;
  logic link_up;
  logic event_active_seen;

  // A core reset clears the request toggle and reaches link_rst_n through two
  // stages after it is caught. The third stage here keeps the cleared toggle
  // from being taken as a command before link_rst_n has cleared the ack.
  sync_bit #(.STAGES(3)) request_sync (.clk(clk), .rst_n(link_rst_n), .d(command_request), .q(request_seen));
  reset_sync link_watch (.clk(clk), .arst_n(link_rst_n), .rst_n(link_up));
  sync_bit event_sync   (.clk(clk), .rst_n(link_rst_n), .d(event_active),    .q(event_active_seen));

  assign command_pending = request_seen != ack_toggle;
  assign command_ack     = ack_toggle;

  // capture state
  store_state_t state;
  logic         started;
  logic         raw_mode;
  logic [1:0]   port;
  logic [31:0]  post_count;
  logic         triggered;
  logic [3:0]   trigger_source;
  logic [23:0]  trigger_addr;
  logic [31:0]  post_left;
  logic         wrapped;
  logic         overflowed;
  logic [23:0]  write_addr;
  logic [31:0]  written;
  logic         restart;
  logic [3:0]   quiet_count;
  logic         read_busy;
  logic         drained;
  logic         raw_seen;
  logic [2:0]   skid_count;
  logic         source_lost;
  logic [2:0]   before_left;
  logic [10:0]  zeros_left;
  logic         before_done;
  logic         zeros_owed;
  logic         zero_fill;
  logic         gap;
  logic         gap_found;
  logic [23:0]  gap_base;
  logic [11:0]  gap_back;
  logic [23:0]  gap_addr;
  logic         source_reset;
  logic         event_cut;
  logic [1:0]   record_word;
  logic [10:0]  rewind;

  // datapath
  logic        source_active;
  logic [9:0]  source_fill;
  logic        source_valid;
  logic [31:0] source_data;
  logic        source_rd_en;
  logic [10:0] owed;
  logic [10:0] owed_next;
  logic        owed_zero;
  logic [10:0] on_hand;
  logic [10:0] unclaimed;

  // command decode
  logic        take_start;
  logic        take_other;
  logic        do_trigger;
  logic        do_stop;
  logic        issue_write;
  logic [8:0]  issue_count;
  logic        limit_reached;
  logic [2:0]  settle;
  logic        dropping;
  logic [32:0] written_sum;
  logic        issue_ready;

  // a start waits for the end of a drain, a trace read and sdram init, and
  // a running capture is ended first with its buffered words dropped
  assign take_start = command_pending && command_start && state == STOPPED && !read_busy && sdram_ready;
  assign take_other = command_pending && !command_start && !issue_write;

  assign do_trigger = (take_start || take_other) && command_trigger &&
                      (take_start || (state == RUN && !triggered));
  assign do_stop    = (take_start || take_other) && command_stop;

  always_ff @(posedge clk or negedge link_rst_n)
    if (!link_rst_n) ack_toggle <= 1'b0;
    else if (take_start || take_other) ack_toggle <= ~ack_toggle;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state       <= STOPPED;
      raw_mode    <= 1'b0;
      port        <= '0;
      post_count  <= '0;
      post_left   <= '0;
      restart     <= 1'b0;
      quiet_count <= '0;
    end else begin
      // start
      if (take_start) begin
        state      <= RUN;
        raw_mode   <= command_raw;
        port       <= command_port;
        post_count <= command_post;
        restart    <= 1'b0;
      end else if (state == RUN && command_pending && command_start) begin
        state   <= DRAIN;
        restart <= 1'b1;
      end

      if (issue_write && triggered)
        post_left <= post_left - 32'(issue_count);
      if (do_trigger)
        post_left <= take_start ? command_post : post_count;

      // stop
      if (state == RUN && (do_stop || limit_reached || !link_up))
        state <= DRAIN;
      if (take_start && command_stop)
        state <= DRAIN;

      // drain
      if (state != DRAIN)
        quiet_count <= '0;
      else if (!source_active && quiet_count != 4'(QUIET))
        quiet_count <= quiet_count + 4'd1;
      if (state == DRAIN && drained)
        state <= STOPPED;
    end

  // capture record
  // these registers reset only at power-on, so the stop, trigger and gap
  // addresses and the word count of the last capture survive an sdram_clk
  // domain reset and the capture can still be read
  always_ff @(posedge clk or negedge cold_n)
    if (!cold_n) begin
      started        <= 1'b0;
      triggered      <= 1'b0;
      trigger_source <= '0;
      trigger_addr   <= '0;
      wrapped        <= 1'b0;
      overflowed     <= 1'b0;
      write_addr     <= '0;
      written        <= '0;
      raw_seen       <= 1'b0;
      gap            <= 1'b0;
      gap_found      <= 1'b0;
      gap_base       <= '0;
      gap_back       <= '0;
      gap_addr       <= '0;
    end else begin
      if (take_start) begin
        started    <= 1'b1;
        triggered  <= 1'b0;
        trigger_source <= '0;
        wrapped    <= 1'b0;
        overflowed <= 1'b0;
        write_addr <= '0;
        written    <= '0;
        raw_seen   <= 1'b0;
        gap        <= 1'b0;
      end

      if (issue_write) begin
        write_addr <= (write_addr + 24'(issue_count)) & ADDR_MASK;
        written    <= written_sum[32] ? 32'hFFFF_FFFF : written_sum[31:0];
      end

      // words of an event capture that a core reset took back
      if (state == DRAIN && drained) begin
        write_addr <= (write_addr - 24'(rewind)) & ADDR_MASK;
        written    <= written - 32'(rewind);
      end
      if (settle[0] && write_addr == '0 && state != STOPPED && written != '0)
        wrapped <= 1'b1;

      if (do_trigger) begin
        triggered      <= 1'b1;
        trigger_source <= command_source;
        trigger_addr   <= take_start ? 24'd0 : write_addr;
      end

      if (state != STOPPED && raw_mode && raw_overflow[port])
        overflowed <= 1'b1;

      // gap in a raw capture
      // the words before the gap are those already committed to commands and
      // the ones held here, so the gap starts after them. the flag is set
      // with the address, so no status snapshot shows one without the other
      gap_found <= 1'b0;
      if (state == RUN && raw_mode && raw_active[port])
        raw_seen <= 1'b1;
      if (source_lost && raw_mode && raw_seen && !gap && !gap_found) begin
        gap_found <= 1'b1;
        gap_base  <= write_addr;
        gap_back  <= 12'(owed) - 12'(skid_count) - 12'(source_valid);
      end
      if (gap_found) begin
        gap       <= 1'b1;
        gap_addr <= (gap_base - {{12{gap_back[11]}}, gap_back}) & ADDR_MASK;
      end
    end

  // sources
  // every fifo output is registered before the source select, because the
  // block ram gives its data 4 ns after the clock
  logic [4:0]       landed_valid;
  logic [4:0][31:0] landed_data;
  logic             source_fresh;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      landed_valid <= '0;
      landed_data  <= '0;
    end else begin
      landed_valid <= {event_rd_valid, raw_rd_valid};
      landed_data  <= {event_rd_data, raw_rd_data};
    end

  assign source_active = raw_mode ? raw_active[port] : event_active_seen;
  assign source_fill   = raw_mode ? raw_rd_fill[port] : event_rd_fill;
  assign source_fresh  = raw_mode ? raw_rd_valid[port] : event_rd_valid;
  assign source_valid  = raw_mode ? landed_valid[{1'b0, port}] : landed_valid[4];
  assign source_data   = raw_mode ? landed_data[{1'b0, port}] : landed_data[4];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      event_capture <= 1'b0;
      raw_capture   <= '0;
    end else begin
      event_capture <= state == RUN && !raw_mode && !limit_reached;
      for (int p = 0; p < 4; p++)
        raw_capture[p] <= state == RUN && raw_mode && port == 2'(p) && !limit_reached;
    end

  always_comb
    for (int p = 0; p < 4; p++)
      raw_rd_en[p] = raw_mode && port == 2'(p) && source_rd_en;
  assign event_rd_en = !raw_mode && source_rd_en;

  // skid queue in front of the controller
  logic [SKID-1:0][31:0] skid;
  logic                  skid_pop;
  logic                  discard_pop;
  logic [2:0]            skid_after_pop;

  assign source_rd_en   = skid_count + 3'(source_fresh) + 3'(source_valid) < 3'(SKID);
  assign discard_pop    = state == DRAIN && dropping && owed_zero && skid_count != '0;
  assign skid_pop       = (wr_pop && !zero_fill || discard_pop) && skid_count != '0;
  assign skid_after_pop = skid_count - 3'(skid_pop);

  // the slot of a new word is chosen by the late pop, not computed after it
  logic [SKID-1:0] skid_slot;

  always_comb
    for (int i = 0; i < SKID; i++)
      skid_slot[i] = skid_pop ? skid_count == 3'(i + 1) : skid_count == 3'(i);
  assign wr_data        = skid_count != '0 && !zero_fill ? skid[0] : '0;

  // A source reset empties the FIFO under commands already issued. The held
  // words go first, then the words owed beyond them, written as zero in raw
  // mode so that the data after the reset lands behind the emptied commands.
  // In event mode the capture ends, and those words and the held words of
  // the record that the reset cut are masked. The stop address and word
  // count are then taken back by the masked words and by the words of that
  // record already written. The counts are taken in the cycle after the
  // loss, when no command can issue, and owed less held does not change with
  // a pop of a held word.
  logic        reset_before;
  logic        lost_seen;
  logic [10:0] held_now;
  logic        pop_held;
  logic        pop_empty;
  logic [1:0]  cut_written;

  // the fifo read side resets at an edge of this clock, so its words and
  // fill are gone in the first cycle of source_reset, and in the cycle after
  // it no word lands in the queue
  assign source_reset = raw_mode ? raw_in_reset[port] : event_in_reset;
  assign source_lost  = state != STOPPED && source_reset && !reset_before;
  assign zero_fill    = before_done && zeros_owed;
  assign held_now     = 11'(skid_count);
  assign pop_held     = wr_pop && skid_count != '0;
  assign pop_empty    = wr_pop && skid_count == '0 && !owed_zero;
  assign wr_mask      = !raw_mode && (skid_count == '0 || event_cut && skid_count <= {1'b0, record_word});
  assign cut_written  = lost_seen && !raw_mode && skid_count < {1'b0, record_word} ? record_word - skid_count[1:0] : '0;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      event_cut   <= 1'b0;
      record_word <= '0;
      rewind      <= '0;
    end else begin
      if (take_start)
        event_cut <= 1'b0;
      else if (source_lost && !raw_mode)
        event_cut <= 1'b1;

      if (take_start)
        record_word <= '0;
      else if (source_valid)
        record_word <= record_word + 2'd1;

      if (take_start)
        rewind <= '0;
      else
        rewind <= rewind + 11'(wr_pop && wr_mask) + 11'(cut_written);
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      reset_before <= 1'b1;
      lost_seen    <= 1'b0;
      before_left  <= '0;
      before_done  <= 1'b1;
      zeros_left   <= '0;
      zeros_owed   <= 1'b0;
    end else begin
      reset_before <= source_reset;
      lost_seen    <= source_lost;
      if (lost_seen) begin
        before_left <= skid_count - 3'(pop_held);
        before_done <= skid_count == 3'(pop_held);
        zeros_left  <= owed > held_now ? owed - held_now - 11'(pop_empty) : '0;
        zeros_owed  <= owed > held_now + 11'(pop_empty);
      end else if (wr_pop) begin
        if (!before_done) begin
          before_left <= before_left - 3'd1;
          before_done <= before_left == 3'd1;
        end else if (zeros_owed) begin
          zeros_left <= zeros_left - 11'd1;
          zeros_owed <= zeros_left != 11'd1;
        end
      end
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      skid       <= '0;
      skid_count <= '0;
    end else begin
      for (int i = 0; i < SKID; i++) begin
        if (source_valid && skid_slot[i])
          skid[i] <= source_data;
        else if (skid_pop && i < SKID - 1)
          skid[i] <= skid[i + 1];
      end
      skid_count <= skid_after_pop + 3'(source_valid);
    end

  // words on hand that no command has claimed yet, floored at zero because a
  // source reset can take words already claimed
  assign on_hand = 11'(source_fill) + 11'(source_fresh) + 11'(source_valid) + 11'(skid_count);

  // the zero test is registered, because it gates the shift of the queue
  assign owed_next = owed + (issue_write ? 11'(issue_count) : 11'd0) - 11'(wr_pop && !owed_zero);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      owed      <= '0;
      owed_zero <= 1'b1;
    end else begin
      owed      <= owed_next;
      owed_zero <= owed_next == '0;
    end

  // a snapshot of both counts first, then the difference
  logic [10:0] on_hand_held;
  logic [10:0] owed_held;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      on_hand_held <= '0;
      owed_held    <= '0;
      unclaimed    <= '0;
    end else begin
      on_hand_held <= on_hand;
      owed_held    <= owed;
      unclaimed    <= on_hand_held > owed_held ? on_hand_held - owed_held : '0;
    end

  assign drained = quiet_count == 4'(QUIET) && !source_active && unclaimed == '0 && owed_zero &&
                   skid_count == '0 && !cmd_valid && settle == '0 && !issue_ready;

  // write commands
  // commands stop at every 256-word boundary, so they never cross a row. the
  // decision is registered from counts that are themselves registered, so no
  // command is loaded in the three cycles after a command, a trigger or a
  // start, and a command taken from the core waits for a cycle without one.
  logic [8:0]  chunk_room;
  logic [8:0]  write_count;
  logic        post_short;

  assign chunk_room = 9'(CHUNK) - {1'b0, write_addr[7:0]};
  assign post_short = post_left[31:9] == '0 && post_left[8:0] < chunk_room;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      settle        <= '0;
      write_count   <= '0;
      limit_reached <= 1'b0;
      dropping      <= 1'b0;
      issue_ready   <= 1'b0;
      issue_count   <= '0;
    end else begin
      settle        <= {settle[1:0], issue_write || do_trigger || take_start || source_lost};
      write_count   <= triggered && post_short ? post_left[8:0] : chunk_room;
      limit_reached <= !take_start && triggered && post_left == '0;
      dropping      <= !take_start && (restart || triggered && post_left == '0);
      issue_count   <= state == DRAIN && unclaimed < 11'(write_count) ? unclaimed[8:0] : write_count;
      issue_ready   <= write_count != '0 &&
                       (state == RUN && unclaimed >= 11'(write_count) ||
                        state == DRAIN && !restart && !limit_reached && unclaimed != '0);
    end

  assign written_sum = {1'b0, written} + 33'(issue_count);
  assign issue_write = issue_ready && sdram_ready && !cmd_valid && settle == '0;

  // trace reads
  logic        read_take;
  logic [23:0] read_addr;
  logic [8:0]  read_left;
  logic [8:0]  read_expected;
  logic [8:0]  read_room;
  logic [8:0]  read_count;
  logic        read_settled;
  logic        issue_read;

  assign read_take  = trace_rd_valid && !trace_rd_ack && !read_busy;
  assign read_room  = 9'(CHUNK) - {1'b0, read_addr[7:0]};
  assign issue_read = !cmd_valid && read_left != '0 && read_settled;

  logic read_refused;
  assign read_refused = state != STOPPED || !sdram_ready || command_pending && command_start;

  // the size of the next read command is registered, so no read is issued
  // in the cycle after the address or the count has changed
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      read_count   <= '0;
      read_settled <= 1'b0;
    end else begin
      read_count   <= read_left < read_room ? read_left : read_room;
      read_settled <= !(read_take && !read_refused) && !issue_read;
    end

  // busy is registered, because it gates a start and so every load of the
  // capture record. no word of a read is still to come once none is
  // expected, so the expected count alone decides it
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) read_busy <= 1'b0;
    else        read_busy <= read_take && !read_refused ||
                             read_expected != '0 && !(rd_valid && read_expected == 9'd1);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      trace_rd_ack     <= 1'b0;
      trace_rd_busy    <= 1'b0;
      read_addr        <= '0;
      read_left        <= '0;
      read_expected    <= '0;
      trace_data_valid <= 1'b0;
      trace_data       <= '0;
    end else begin
      trace_rd_ack  <= read_take;
      trace_rd_busy <= read_take && read_refused;
      if (read_take && !read_refused) begin
        read_addr     <= trace_rd_addr;
        read_left     <= trace_rd_count;
        read_expected <= trace_rd_count;
      end else if (issue_read) begin
        read_addr <= read_addr + 24'(read_count);
        read_left <= read_left - read_count;
      end
      if (rd_valid && read_expected != '0)
        read_expected <= read_expected - 9'd1;
      trace_data_valid <= rd_valid && read_expected != '0;
      trace_data       <= rd_data;
    end

  // controller commands
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      cmd_valid <= 1'b0;
      cmd_write <= 1'b0;
      cmd_addr  <= '0;
      cmd_count <= '0;
    end else begin
      if (cmd_valid && cmd_ready)
        cmd_valid <= 1'b0;
      else if (issue_write) begin
        cmd_valid <= 1'b1;
        cmd_write <= 1'b1;
        cmd_addr  <= write_addr;
        cmd_count <= issue_count;
      end else if (issue_read) begin
        cmd_valid <= 1'b1;
        cmd_write <= 1'b0;
        cmd_addr  <= read_addr & ADDR_MASK;
        cmd_count <= read_count;
      end
    end

  // status crossing
  logic ack_seen;

  sync_bit status_sync (.clk(clk), .rst_n(link_rst_n), .d(status_ack), .q(ack_seen));

  // The held fields keep their value through a link reset, so the core side
  // never takes a snapshot that the reset is clearing. An ack that the core
  // reset clears only reloads them while the core side is in reset.
  logic status_send;

  assign status_send = ack_seen == status_toggle;

  always_ff @(posedge clk or negedge link_rst_n)
    if (!link_rst_n)      status_toggle <= 1'b0;
    else if (status_send) status_toggle <= ~status_toggle;

  always_ff @(posedge clk or negedge cold_n)
    if (!cold_n) begin
      status_flags     <= '0;
      status_source    <= '0;
      status_stop_addr <= '0;
      status_trig_addr <= '0;
      status_written   <= '0;
      status_gap_addr  <= '0;
    end else if (status_send) begin
      status_flags     <= {gap, overflowed, sdram_ready, wrapped, started && state == STOPPED,
                           triggered, state != STOPPED};
      status_source    <= trigger_source;
      status_stop_addr <= write_addr;
      status_trig_addr <= trigger_addr;
      status_written   <= written;
      status_gap_addr  <= gap_addr;
    end

endmodule
