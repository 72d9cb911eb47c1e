module trace_tb;

  import otn_pkg::*;

  localparam logic [11:0] TRACE_CTRL       = 12'h400;
  localparam logic [11:0] TRACE_CMD        = 12'h404;
  localparam logic [11:0] TRACE_CHAN_MASK  = 12'h408;
  localparam logic [11:0] TRACE_TRIG_EN    = 12'h40C;
  localparam logic [11:0] TRACE_STATUS     = 12'h410;
  localparam logic [11:0] TRACE_STOP_ADDR  = 12'h414;
  localparam logic [11:0] TRACE_TRIG_ADDR  = 12'h418;
  localparam logic [11:0] TRACE_WRITTEN    = 12'h41C;
  localparam logic [11:0] TRACE_POST_COUNT = 12'h420;
  localparam logic [11:0] TRACE_LOST       = 12'h424;
  localparam logic [11:0] TRACE_GAP_ADDR   = 12'h42C;

  logic core_clk = 1'b0;
  logic sdram_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic sdram_rst_n = 1'b0;
  logic sdram_cold_n = 1'b0;

  always #10   core_clk  = ~core_clk;
  always #5.0003 sdram_clk = ~sdram_clk;

  logic        reg_valid = 1'b0;
  logic        reg_write = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;

  jc_event_t [15:0]   odtu_event = '0;
  jc_event_t [15:0]   opu_event = '0;
  logic [15:0][1:0]   chan_state = '0;
  logic [15:0]        dpll_sample = '0;
  logic [15:0][11:0]  chan_fill = '0;
  logic [15:0][31:0]  chan_freq = '0;
  logic [15:0]        dpll_locked = '0;
  logic [15:0]        holdover = '0;
  logic [3:0][23:0]   frame_count = '0;
  logic [3:0]         clock_lost_event = '0;
  logic [15:0]        fifo_alarm_event = '0;
  logic [15:0]        slip_trigger = '0;
  logic [15:0]        limit_trigger = '0;

  logic [3:0]         rx_clk = '0;
  logic [3:0]         rx_en = '0;
  logic [3:0]         rx_rst_n = '0;
  logic [3:0][15:0]   rx_raw = '0;

  logic        cmd_valid;
  logic        cmd_write;
  logic [23:0] cmd_addr;
  logic [8:0]  cmd_count;
  logic        cmd_ready = 1'b0;
  logic        wr_pop = 1'b0;
  logic [31:0] wr_data;
  logic        wr_mask;
  logic        rd_valid = 1'b0;
  logic [31:0] rd_data = '0;
  logic        sdram_ready = 1'b0;

  logic        trace_rd_valid = 1'b0;
  logic [23:0] trace_rd_addr = '0;
  logic [8:0]  trace_rd_count = '0;
  logic        trace_rd_ack;
  logic        trace_rd_busy;
  logic        trace_data_valid;
  logic [31:0] trace_data;

  trace_top dut (.*);

  int failures = 0;

  task automatic check(input string name, input logic ok, input string detail);
    if (ok) $display("PASS %s", name);
    else begin
      $display("FAIL %s %s", name, detail);
      failures++;
    end
  endtask

  // line clocks at 200 MHz with a half-rate enable, each a little apart
  for (genvar p = 0; p < 4; p++) begin : g_line
    logic [13:0] count = '0;
    always #(2.5 + 0.0001 * p) rx_clk[p] = ~rx_clk[p];
    always @(posedge rx_clk[p]) begin
      rx_en[p] <= ~rx_en[p];
      if (rx_en[p]) begin
        count     <= count + 14'd1;
        rx_raw[p] <= {2'(p), count + 14'd1};
      end
    end
  end

  // sdram controller model: one command at a time, a refresh gap every 780
  // cycles and a row gap before each command
  logic [31:0] memory [logic [23:0]];
  int          refresh_timer = 0;
  int          words_done = 0;
  int          accepted = 0;
  logic        busy = 1'b0;
  logic        writing = 1'b0;
  logic [23:0] base = '0;
  int          total = 0;
  int          gap = 0;
  logic [31:0] read_pipe [8];
  logic [7:0]  read_valid_pipe = '0;

  always @(posedge sdram_clk) begin
    refresh_timer <= refresh_timer == 779 ? 0 : refresh_timer + 1;
    cmd_ready <= sdram_ready && !busy;
    wr_pop    <= 1'b0;
    if (cmd_valid && cmd_ready) begin
      check_row: assert (cmd_count >= 1 && cmd_count <= 256 && (cmd_addr[8:0] + cmd_count) <= 512)
        else begin $display("FAIL command_shape addr %h count %0d", cmd_addr, cmd_count); failures++; end
      busy      <= 1'b1;
      cmd_ready <= 1'b0;
      writing   <= cmd_write;
      base      <= cmd_addr;
      total     <= cmd_count;
      words_done <= 0;
      gap       <= 6;
      accepted  <= accepted + 1;
    end else if (busy) begin
      if (gap > 0 || refresh_timer < 8) gap <= gap > 0 ? gap - 1 : 0;
      else if (words_done < total) begin
        if (writing) wr_pop <= 1'b1;
        else begin
          read_pipe[0]       <= memory.exists(base + 24'(words_done)) ? memory[base + 24'(words_done)] : 32'hDEADBEEF;
          read_valid_pipe[0] <= 1'b1;
        end
        words_done <= words_done + 1;
      end else begin
        busy <= 1'b0;
      end
    end
    if (wr_pop) memory[base + 24'(words_done - 1)] = wr_data;
    for (int i = 7; i > 0; i--) begin
      read_pipe[i]       <= read_pipe[i - 1];
      read_valid_pipe[i] <= read_valid_pipe[i - 1];
    end
    if (!(busy && !writing && gap == 0 && refresh_timer >= 8 && words_done < total)) read_valid_pipe[0] <= 1'b0;
    rd_valid <= read_valid_pipe[5];
    rd_data  <= read_pipe[5];
  end

  // register access
  task automatic reg_access(input logic write, input logic [11:0] addr, input logic [31:0] data,
                            output logic [31:0] value);
    @(posedge core_clk);
    reg_valid <= 1'b1;
    reg_write <= write;
    reg_addr  <= addr;
    reg_wdata <= data;
    do @(posedge core_clk); while (!reg_ack);
    value = reg_rdata;
    reg_valid <= 1'b0;
  endtask

  task automatic reg_set(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, addr, data, unused);
  endtask

  function automatic logic [31:0] dummy(input logic [31:0] x);
    return x;
  endfunction

  task automatic reg_get(input logic [11:0] addr, output logic [31:0] value);
    reg_access(1'b0, addr, '0, value);
  endtask

  task automatic wait_stopped(output logic [31:0] status);
    int tries = 0;
    do begin
      repeat (50) @(posedge core_clk);
      reg_get(TRACE_STATUS, status);
      tries++;
    end while (!status[2] && tries < 2000);
  endtask

  // trace read of count words into a queue
  logic [31:0] words [$];

  task automatic trace_read(input logic [23:0] addr, input int count, output logic refused);
    int got = 0;
    int waited = 0;
    @(posedge sdram_clk);
    trace_rd_valid <= 1'b1;
    trace_rd_addr  <= addr;
    trace_rd_count <= 9'(count);
    do @(posedge sdram_clk); while (!trace_rd_ack);
    trace_rd_valid <= 1'b0;
    refused = trace_rd_busy;
    if (!refused)
      while (got < count && waited < 4000) begin
        @(posedge sdram_clk);
        waited++;
        if (trace_data_valid) begin
          words.push_back(trace_data);
          got++;
        end
      end
  endtask

  // words of a read that the bench starts by hand, and any cycle in which
  // the store runs a capture while a read is still outstanding
  logic        collect = 1'b0;
  logic [31:0] collected [$];
  int          overlap = 0;

  always @(posedge sdram_clk) begin
    if (collect && trace_data_valid) collected.push_back(trace_data);
    if (dut.store.read_busy && dut.store.state != 2'd0) overlap <= overlap + 1;
  end

  initial begin
    logic [31:0] status, stop_addr, trig_addr, written, lost, value;
    logic        refused;
    int          bad;

    #200;
    core_rst_n   = 1'b1;
    sdram_rst_n  = 1'b1;
    sdram_cold_n = 1'b1;
    rx_rst_n     = '1;
    repeat (100) @(posedge sdram_clk);
    sdram_ready = 1'b1;
    repeat (20) @(posedge core_clk);

    // defaults
    reg_get(TRACE_POST_COUNT, value);
    check("post_count_default", value == 32'h0080_0000, $sformatf("%h", value));
    reg_get(TRACE_TRIG_EN, value);
    check("trig_en_default", value == 32'h1, $sformatf("%h", value));
    reg_get(TRACE_CHAN_MASK, value);
    check("mask_default", value == 32'hFFFF, $sformatf("%h", value));

    // trigger before start
    reg_set(TRACE_CMD, 32'h2);
    repeat (40) @(posedge core_clk);
    reg_get(TRACE_STATUS, status);
    check("trigger_before_start", status[1:0] == 2'b00, $sformatf("%h", status));

    // raw capture of port 1
    reg_set(TRACE_CTRL, 32'h11);
    reg_set(TRACE_POST_COUNT, 32'd3000);
    reg_set(TRACE_CMD, 32'h1);
    begin
      longint start_time;
      start_time = $time;
      do reg_get(TRACE_STATUS, status); while (!status[0] && $time - start_time < 2000);
      check("raw_running", status[0] == 1'b1 && $time - start_time <= 16 * 20,
            $sformatf("status %h after %0d ns", status, $time - start_time));
    end
    trace_read(24'd0, 4, refused);
    check("read_refused_running", refused == 1'b1, "");
    repeat (1000) @(posedge core_clk);
    reg_set(TRACE_CMD, 32'h2);
    wait_stopped(status);
    reg_get(TRACE_STOP_ADDR, stop_addr);
    reg_get(TRACE_TRIG_ADDR, trig_addr);
    reg_get(TRACE_WRITTEN, written);
    check("raw_status", status[5:0] == 6'b010110 && status[11:8] == 4'd0, $sformatf("%h", status));
    check("raw_post_count", stop_addr - trig_addr == 32'd3000 && trig_addr > 32'd500,
          $sformatf("stop %0d trig %0d", stop_addr, trig_addr));
    check("raw_written", written == stop_addr, $sformatf("%0d", written));

    words.delete();
    for (int a = 0; a < int'(stop_addr); a += 200) begin
      trace_read(24'(a), int'(stop_addr) - a < 200 ? int'(stop_addr) - a : 200, refused);
      if (refused) break;
    end
    check("raw_read_count", words.size() == int'(stop_addr), $sformatf("%0d", words.size()));
    bad = 0;
    for (int i = 0; i < words.size(); i++) begin
      if (words[i][31:30] != 2'd1 || words[i][13:0] != words[i][29:16] + 14'd1) bad++;
      if (i > 0 && words[i][29:16] != words[i - 1][13:0] + 14'd1) bad++;
    end
    check("raw_words_contiguous", bad == 0, $sformatf("%0d bad", bad));

    // event mode
    reg_set(TRACE_CTRL, 32'h0);
    reg_set(TRACE_POST_COUNT, 32'd100000);
    reg_set(TRACE_CMD, 32'h1);
    repeat (40) @(posedge core_clk);
    frame_count[2] = 24'h123456;
    @(posedge core_clk);
    for (int c = 0; c < 16; c++) begin
      odtu_event[c] <= '{valid: 1'b1, code: 2'd1, action: JUST_POS, disagree: 2'd0, invalid: 1'b0, mfas: 8'(c)};
      opu_event[c]  <= '{valid: 1'b1, code: 2'd2, action: JUST_NEG, disagree: 2'd1, invalid: 1'b0, mfas: 8'(16 + c)};
    end
    dpll_sample[9] <= 1'b1;
    chan_fill[9]   <= 12'h7AB;
    chan_freq[9]   <= 32'hCAFE_F00D;
    dpll_locked[9] <= 1'b1;
    chan_state[9]  <= 2'd2;
    @(posedge core_clk);
    odtu_event <= '0;
    opu_event  <= '0;
    dpll_sample <= '0;
    odtu_event[0] <= '{valid: 1'b1, code: 2'd0, action: JUST_NONE, disagree: 2'd0, invalid: 1'b0, mfas: 8'hEE};
    @(posedge core_clk);
    odtu_event <= '0;
    repeat (400) @(posedge core_clk);
    frame_count[2] = 24'h123457;
    repeat (600) @(posedge core_clk);
    reg_set(TRACE_CMD, 32'h4);
    wait_stopped(status);
    reg_get(TRACE_STOP_ADDR, stop_addr);
    reg_get(TRACE_LOST, lost);
    check("event_stopped", status[5:0] == 6'b010100 && status[6] == 1'b1, $sformatf("%h", status));
    check("event_lost", lost == 32'd1, $sformatf("%0d", lost));
    // 16 odtu, 16 opu, one state change and two frame starts of port 2
    check("event_words", stop_addr == 32'(4 * 41), $sformatf("%0d", stop_addr));
    words.delete();
    trace_read(24'd0, int'(stop_addr), refused);
    bad = 0;
    for (int r = 0; r < words.size() / 4; r++) begin
      logic [31:0] w0, w1, w2, w3;
      w0 = words[4*r]; w1 = words[4*r + 1]; w2 = words[4*r + 2]; w3 = words[4*r + 3];
      case (w0[31:28])
        4'd1: begin
          if (w1[31] == 1'b0 && (w1[7:0] != 8'(w0[27:24]) || w1[25:24] != 2'd1 || w1[21:20] != JUST_POS)) bad++;
          if (w1[31] == 1'b1 && (w1[7:0] != 8'(16 + w0[27:24]) || w1[17:16] != 2'd1 || w1[21:20] != JUST_NEG)) bad++;
          if (w0[27:26] == 2'd2 && w0[23:0] != 24'h123456) bad++;
          if (w2 != 32'd0) bad++;
        end
        4'd2: begin
          if (w0[27:26] != 2'd2 || w0[23:1] != 23'h091A2B) bad++;
          if (w0[27:24] == 4'd9 && w0[0] == 1'b1 &&
              (w1 != {2'd0, 2'd2, 1'b1, 1'b0, 14'd0, 12'h7AB} || w2 != 32'hCAFE_F00D)) bad++;
        end
        4'd3: if (w0[27:24] != 4'd9 || w1 != 32'h0000_0002) bad++;
        default: bad++;
      endcase
      if (bad != 0 && $test$plusargs("show")) $display("record %0d %h %h %h %h", r, w0, w1, w2, w3);
    end
    check("event_fields", bad == 0 && words.size() == int'(stop_addr), $sformatf("%0d bad of %0d", bad, words.size() / 4));

    // hardware trigger on an invalid jc, stop after 8 words
    reg_set(TRACE_TRIG_EN, 32'h10);
    reg_set(TRACE_POST_COUNT, 32'd8);
    reg_set(TRACE_CMD, 32'h1);
    repeat (40) @(posedge core_clk);
    for (int k = 0; k < 5; k++) begin
      opu_event[k] <= '{valid: 1'b1, code: 2'd3, action: JUST_NONE, disagree: 2'd0, invalid: 1'b1, mfas: 8'h55};
      @(posedge core_clk);
      opu_event <= '0;
      repeat (30) @(posedge core_clk);
    end
    wait_stopped(status);
    reg_get(TRACE_STOP_ADDR, stop_addr);
    reg_get(TRACE_TRIG_ADDR, trig_addr);
    check("jc_trigger", status[2:0] == 3'b110 && status[11:8] == 4'd4 && stop_addr - trig_addr == 32'd8,
          $sformatf("status %h stop %0d trig %0d", status, stop_addr, trig_addr));

    // all seven enables read back
    reg_set(TRACE_TRIG_EN, 32'hFF);
    reg_get(TRACE_TRIG_EN, value);
    check("trig_en_bits", value == 32'hFF, $sformatf("%h", value));

    // a slip of a masked-out channel is ignored, one of a masked channel
    // triggers two cycles later with source 6. raw mode keeps words coming
    reg_set(TRACE_CTRL, 32'h01);
    reg_set(TRACE_CHAN_MASK, 32'h0100);
    reg_set(TRACE_TRIG_EN, 32'h40);
    reg_set(TRACE_POST_COUNT, 32'd8);
    reg_set(TRACE_CMD, 32'h1);
    repeat (40) @(posedge core_clk);
    slip_trigger[3]  <= 1'b1;
    limit_trigger[8] <= 1'b1;
    @(posedge core_clk);
    slip_trigger  <= '0;
    limit_trigger <= '0;
    repeat (40) @(posedge core_clk);
    reg_get(TRACE_STATUS, status);
    check("slip_trigger_masked", status[1:0] == 2'b01, $sformatf("status %h", status));
    begin
      int delay = -1;
      slip_trigger[8] <= 1'b1;
      @(posedge core_clk);
      slip_trigger <= '0;
      for (int k = 1; k <= 8 && delay < 0; k++) begin
        if (dut.control.pending_trigger) delay = k;
        @(posedge core_clk);
      end
      wait_stopped(status);
      reg_get(TRACE_STOP_ADDR, stop_addr);
      reg_get(TRACE_TRIG_ADDR, trig_addr);
      check("slip_trigger", status[2:0] == 3'b110 && status[11:8] == 4'd6 && stop_addr - trig_addr == 32'd8 &&
                            delay >= 1 && delay <= 2,
            $sformatf("status %h stop %0d trig %0d, taken %0d cycles after the pulse", status, stop_addr,
                      trig_addr, delay));
    end

    // slip and limit of masked channels in one cycle, the lower index wins
    reg_set(TRACE_CHAN_MASK, 32'h8001);
    reg_set(TRACE_TRIG_EN, 32'hC0);
    reg_set(TRACE_CMD, 32'h1);
    repeat (40) @(posedge core_clk);
    slip_trigger[15] <= 1'b1;
    limit_trigger[0] <= 1'b1;
    @(posedge core_clk);
    slip_trigger  <= '0;
    limit_trigger <= '0;
    wait_stopped(status);
    check("slip_before_limit", status[2:0] == 3'b110 && status[11:8] == 4'd6, $sformatf("status %h", status));

    reg_set(TRACE_TRIG_EN, 32'h80);
    reg_set(TRACE_CMD, 32'h1);
    repeat (40) @(posedge core_clk);
    slip_trigger[15] <= 1'b1;
    @(posedge core_clk);
    slip_trigger <= '0;
    repeat (40) @(posedge core_clk);
    reg_get(TRACE_STATUS, status);
    check("slip_disabled", status[1:0] == 2'b01, $sformatf("status %h", status));
    limit_trigger[15] <= 1'b1;
    @(posedge core_clk);
    limit_trigger <= '0;
    wait_stopped(status);
    check("limit_trigger", status[2:0] == 3'b110 && status[11:8] == 4'd7, $sformatf("status %h", status));
    reg_set(TRACE_CHAN_MASK, 32'hFFFF);
    reg_set(TRACE_TRIG_EN, 32'h1);
    reg_set(TRACE_CTRL, 32'h0);

    // start and trigger in one write
    reg_set(TRACE_CTRL, 32'h21);
    reg_set(TRACE_POST_COUNT, 32'd600);
    reg_set(TRACE_CMD, 32'h3);
    wait_stopped(status);
    reg_get(TRACE_STOP_ADDR, stop_addr);
    reg_get(TRACE_TRIG_ADDR, trig_addr);
    check("start_with_trigger", status[2:0] == 3'b110 && status[11:8] == 4'd0 && trig_addr == 0 && stop_addr == 600,
          $sformatf("status %h stop %0d trig %0d", status, stop_addr, trig_addr));

    // start while running restarts at word 0
    reg_set(TRACE_POST_COUNT, 32'd400);
    reg_set(TRACE_CMD, 32'h1);
    repeat (300) @(posedge core_clk);
    reg_set(TRACE_CMD, 32'h1);
    repeat (100) @(posedge core_clk);
    reg_get(TRACE_STATUS, status);
    reg_get(TRACE_WRITTEN, written);
    check("restart_running", status[2:0] == 3'b001 && written < 32'd400, $sformatf("status %h written %0d", status, written));

    // core reset in mid capture stops it and keeps the words written
    repeat (200) @(posedge core_clk);
    core_rst_n = 1'b0;
    repeat (3) @(posedge core_clk);
    core_rst_n = 1'b1;
    wait_stopped(status);
    reg_get(TRACE_STOP_ADDR, stop_addr);
    check("core_reset_stops", status[2:0] == 3'b100 && stop_addr > 32'd100, $sformatf("status %h stop %0d", status, stop_addr));
    words.delete();
    for (int a = 0; a < int'(stop_addr); a += 256) begin
      trace_read(24'(a), int'(stop_addr) - a < 256 ? int'(stop_addr) - a : 256, refused);
      if (refused) break;
    end
    bad = 0;
    for (int i = 0; i < words.size(); i++) begin
      if (words[i][31:30] != 2'd2 || words[i][13:0] != words[i][29:16] + 14'd1) bad++;
      if (i > 0 && words[i][29:16] != words[i - 1][13:0] + 14'd1) bad++;
    end
    check("core_reset_words", bad == 0 && words.size() == int'(stop_addr), $sformatf("%0d bad of %0d", bad, words.size()));
    reg_get(TRACE_POST_COUNT, value);
    check("core_reset_registers", value == 32'h0080_0000, $sformatf("%h", value));

    // a reset of another port leaves a raw capture whole
    reg_set(TRACE_CTRL, 32'h31);
    reg_set(TRACE_POST_COUNT, 32'd2000);
    reg_set(TRACE_CMD, 32'h3);
    repeat (100) @(posedge core_clk);
    rx_rst_n[1] = 1'b0;
    repeat (5) @(posedge core_clk);
    rx_rst_n[1] = 1'b1;
    wait_stopped(status);
    words.delete();
    for (int a = 0; a < 2000; a += 250) trace_read(24'(a), 250, refused);
    bad = 0;
    for (int i = 1; i < words.size(); i++)
      if (words[i][31:30] != 2'd3 || words[i][29:16] != words[i - 1][13:0] + 14'd1) bad++;
    check("other_port_reset", bad == 0 && words.size() == 2000 && status[5] == 1'b0, $sformatf("%0d bad of %0d", bad, words.size()));

    check("other_port_no_gap", status[7] == 1'b0, $sformatf("status %h", status));

    // the captured port's own line reset leaves a marked gap
    reg_set(TRACE_CTRL, 32'h21);
    reg_set(TRACE_POST_COUNT, 32'd3000);
    reg_set(TRACE_CMD, 32'h3);
    repeat (500) @(posedge core_clk);
    rx_rst_n[2] = 1'b0;
    repeat (5) @(posedge core_clk);
    rx_rst_n[2] = 1'b1;
    wait_stopped(status);
    reg_get(TRACE_GAP_ADDR, value);
    words.delete();
    for (int a = 0; a < 3000; a += 250) trace_read(24'(a), 250, refused);
    begin
      int first_break = -1;
      for (int i = 1; i < words.size() && first_break < 0; i++)
        if (words[i][31:30] != 2'd2 || words[i][13:0] != words[i][29:16] + 14'd1 ||
            words[i][29:16] != words[i - 1][13:0] + 14'd1) first_break = i;
      check("own_port_gap", status[7] == 1'b1 && first_break > 0 && value == 32'(first_break),
            $sformatf("status %h gap address %0d, first broken word %0d", status, value, first_break));
    end

    // two state changes of one channel in consecutive cycles, and a fill
    // record at every frame start of the port in every channel state
    chan_state[4] <= 2'd0;
    chan_state[5] <= 2'd2;
    chan_state[6] <= 2'd1;
    chan_state[7] <= 2'd2;
    holdover[6]   <= 1'b1;
    @(posedge core_clk);
    reg_set(TRACE_CTRL, 32'h0);
    reg_set(TRACE_CHAN_MASK, 32'h00F0);
    reg_set(TRACE_POST_COUNT, 32'd100000);
    reg_set(TRACE_LOST, 32'd0);
    reg_set(TRACE_CMD, 32'h1);
    repeat (40) @(posedge core_clk);
    chan_state[5] <= 2'd0;
    @(posedge core_clk);
    chan_state[5] <= 2'd1;
    @(posedge core_clk);
    for (int k = 0; k < 5; k++) begin
      repeat (300) @(posedge core_clk);
      chan_fill[6]   <= 12'(100 + k);
      frame_count[1] <= frame_count[1] + 24'd1;
      @(posedge core_clk);
    end
    repeat (300) @(posedge core_clk);
    reg_set(TRACE_CMD, 32'h4);
    wait_stopped(status);
    reg_get(TRACE_STOP_ADDR, stop_addr);
    reg_get(TRACE_LOST, lost);
    words.delete();
    trace_read(24'd0, int'(stop_addr), refused);
    begin
      int changes [$];
      int fills [4];
      int fill_bad = 0;
      fills = '{0, 0, 0, 0};
      for (int r = 0; r < words.size() / 4; r++) begin
        logic [31:0] w0, w1;
        w0 = words[4*r];
        w1 = words[4*r + 1];
        if (w0[31:28] == 4'd3 && w0[27:24] == 4'd5) changes.push_back(int'(w1[7:0]));
        if (w0[31:28] == 4'd2 && w0[27:26] == 2'd1) begin
          fills[w0[25:24]]++;
          if (w0[27:24] == 4'd6 && (w1[29:26] != 4'b0101 || w1[11:0] != 12'(99 + int'(w0[23:0])))) fill_bad++;
          if (w0[27:24] == 4'd4 && w1[29:28] != 2'd0) fill_bad++;
        end
      end
      check("change_slot_two_deep", changes.size() == 2 && changes[0] == 32'h20 && changes[1] == 32'h01 && lost == 0,
            $sformatf("%0d changes of channel 5, lost %0d", changes.size(), lost));
      check("fill_per_frame", fills[0] == 5 && fills[1] == 5 && fills[2] == 5 && fills[3] == 5 && fill_bad == 0,
            $sformatf("fill records %p, %0d with wrong fields", fills, fill_bad));
    end

    // a trigger a few cycles after a start that waits for sdram initialization
    reg_set(TRACE_CTRL, 32'h01);
    reg_set(TRACE_CHAN_MASK, 32'hFFFF);
    reg_set(TRACE_TRIG_EN, 32'h4);
    reg_set(TRACE_POST_COUNT, 32'd64);
    sdram_ready = 1'b0;
    reg_set(TRACE_CMD, 32'h1);
    repeat (3) @(posedge core_clk);
    clock_lost_event[3] <= 1'b1;
    @(posedge core_clk);
    clock_lost_event <= '0;
    repeat (2000) @(posedge core_clk);
    sdram_ready = 1'b1;
    wait_stopped(status);
    reg_get(TRACE_STOP_ADDR, stop_addr);
    reg_get(TRACE_TRIG_ADDR, trig_addr);
    check("early_trigger_kept", status[2:0] == 3'b110 && status[11:8] == 4'd2 && trig_addr == 32'd0 &&
                                stop_addr == 32'd64,
          $sformatf("status %h stop %0d trig %0d", status, stop_addr, trig_addr));
    reg_set(TRACE_TRIG_EN, 32'h1);
    reg_set(TRACE_CTRL, 32'h0);

    // a start while an event capture runs under load ends that capture on a
    // record boundary, and the new capture holds whole records only
    reg_set(TRACE_POST_COUNT, 32'd100000);
    reg_set(TRACE_CMD, 32'h1);
    repeat (40) @(posedge core_clk);
    for (int k = 0; k < 600; k++) begin
      odtu_event[k % 16] <= '{valid: 1'b1, code: k > 300 ? 2'd2 : 2'd1, action: JUST_NONE, disagree: 2'd0,
                              invalid: 1'b0, mfas: 8'(k % 16)};
      @(posedge core_clk);
      odtu_event <= '0;
      if (k == 300) reg_set(TRACE_CMD, 32'h1);
    end
    repeat (300) @(posedge core_clk);
    reg_set(TRACE_CMD, 32'h4);
    wait_stopped(status);
    reg_get(TRACE_STOP_ADDR, stop_addr);
    words.delete();
    for (int a = 0; a < int'(stop_addr); a += 256)
      trace_read(24'(a), int'(stop_addr) - a < 256 ? int'(stop_addr) - a : 256, refused);
    bad = 0;
    for (int r = 0; r < words.size() / 4; r++)
      if (words[4*r][31:28] != 4'd1 || words[4*r + 1][7:0] != 8'(words[4*r][27:24]) ||
          words[4*r + 1][25:24] != 2'd2 || words[4*r + 2] != 32'd0) bad++;
    check("restart_whole_records", bad == 0 && stop_addr % 4 == 0 && stop_addr > 32'd64,
          $sformatf("%0d bad of %0d records", bad, words.size() / 4));

    // the same in raw mode leaves no half word from the earlier capture
    reg_set(TRACE_CTRL, 32'h31);
    reg_set(TRACE_POST_COUNT, 32'd100000);
    reg_set(TRACE_CMD, 32'h1);
    repeat (333) @(posedge core_clk);
    reg_set(TRACE_CMD, 32'h1);
    repeat (1000) @(posedge core_clk);

    // TRACE_STATUS takes a snapshot that the following reads return
    reg_get(TRACE_STATUS, status);
    reg_get(TRACE_WRITTEN, written);
    repeat (2000) @(posedge core_clk);
    reg_get(TRACE_WRITTEN, value);
    reg_get(TRACE_STOP_ADDR, stop_addr);
    check("status_snapshot", status[0] == 1'b1 && value == written && stop_addr == written,
          $sformatf("written %0d at the status read, %0d later, stop %0d", written, value, stop_addr));
    reg_get(TRACE_STATUS, status);
    reg_get(TRACE_WRITTEN, value);
    check("status_snapshot_renewed", value > written, $sformatf("%0d then %0d", written, value));

    reg_set(TRACE_CMD, 32'h4);
    wait_stopped(status);
    reg_get(TRACE_STOP_ADDR, stop_addr);
    words.delete();
    for (int a = 0; a < int'(stop_addr); a += 256)
      trace_read(24'(a), int'(stop_addr) - a < 256 ? int'(stop_addr) - a : 256, refused);
    bad = 0;
    for (int i = 0; i < words.size(); i++) begin
      if (words[i][31:30] != 2'd3 || words[i][13:0] != words[i][29:16] + 14'd1) bad++;
      if (i > 0 && words[i][29:16] != words[i - 1][13:0] + 14'd1) bad++;
    end
    check("restart_raw_whole_words", bad == 0 && words.size() == int'(stop_addr) && stop_addr > 32'd256,
          $sformatf("%0d bad of %0d", bad, words.size()));

    // an sdram_clk domain reset after the stop keeps the capture record
    begin
      logic [31:0] kept_status, kept_stop, kept_trig, kept_written;
      logic [31:0] earlier_words [$];
      reg_get(TRACE_STATUS, kept_status);
      reg_get(TRACE_STOP_ADDR, kept_stop);
      reg_get(TRACE_TRIG_ADDR, kept_trig);
      reg_get(TRACE_WRITTEN, kept_written);
      words.delete();
      trace_read(kept_stop - 24'd200, 200, refused);
      earlier_words = words;
      sdram_ready = 1'b0;
      @(posedge sdram_clk);
      sdram_rst_n = 1'b0;
      repeat (20) @(posedge sdram_clk);
      sdram_rst_n = 1'b1;
      repeat (100) @(posedge sdram_clk);
      sdram_ready = 1'b1;
      repeat (100) @(posedge core_clk);
      reg_get(TRACE_STATUS, status);
      reg_get(TRACE_STOP_ADDR, stop_addr);
      reg_get(TRACE_TRIG_ADDR, trig_addr);
      reg_get(TRACE_WRITTEN, written);
      words.delete();
      trace_read(kept_stop - 24'd200, 200, refused);
      check("sdram_reset_keeps_record",
            status[3:1] == kept_status[3:1] && status[11:8] == kept_status[11:8] && stop_addr == kept_stop &&
            trig_addr == kept_trig && written == kept_written && kept_written > 0,
            $sformatf("status %h stop %0d trig %0d written %0d, before %h %0d %0d %0d", status, stop_addr, trig_addr,
                      written, kept_status, kept_stop, kept_trig, kept_written));
      check("sdram_reset_read", !refused && words == earlier_words, $sformatf("%0d words", words.size()));
    end

    // a second start before the first has begun its capture: the capture
    // that runs last takes TRACE_CTRL and TRACE_POST_COUNT of the second
    reg_set(TRACE_CTRL, 32'h00);
    reg_set(TRACE_POST_COUNT, 32'd64);
    sdram_ready = 1'b0;
    reg_set(TRACE_CMD, 32'h1);
    repeat (40) @(posedge core_clk);
    reg_set(TRACE_CTRL, 32'h21);
    reg_set(TRACE_POST_COUNT, 32'd128);
    reg_set(TRACE_CMD, 32'h1);
    reg_set(TRACE_CMD, 32'h2);
    repeat (200) @(posedge core_clk);
    sdram_ready = 1'b1;
    wait_stopped(status);
    reg_get(TRACE_STOP_ADDR, stop_addr);
    reg_get(TRACE_TRIG_ADDR, trig_addr);
    words.delete();
    trace_read(trig_addr[23:0], 128, refused);
    bad = 0;
    foreach (words[i]) if (words[i][31:30] != 2'd2) bad++;
    check("second_start_settings", status[2:0] == 3'b110 && trig_addr == 32'd0 && stop_addr == 32'd128 &&
                                   words.size() == 128 && bad == 0,
          $sformatf("status %h trig %0d stop %0d, %0d words not of port 2", status, trig_addr, stop_addr, bad));

    // a start written while a trace read is served waits for the read
    begin
      logic [31:0] earlier_words [$];
      words.delete();
      trace_read(24'd0, 128, refused);
      earlier_words = words;
      reg_set(TRACE_POST_COUNT, 32'd100000);
      collected.delete();
      collect = 1'b1;
      overlap = 0;
      @(posedge sdram_clk);
      trace_rd_valid <= 1'b1;
      trace_rd_addr  <= 24'd0;
      trace_rd_count <= 9'd128;
      do @(posedge sdram_clk); while (!trace_rd_ack);
      trace_rd_valid <= 1'b0;
      refused = trace_rd_busy;
      reg_set(TRACE_CMD, 32'h1);
      repeat (400) @(posedge core_clk);
      collect = 1'b0;
      reg_get(TRACE_STATUS, status);
      check("start_waits_for_read", !refused && overlap == 0 && collected == earlier_words && status[0] == 1'b1,
            $sformatf("refused %b, %0d cycles of overlap, %0d words, status %h", refused, overlap,
                      collected.size(), status));
      reg_set(TRACE_CMD, 32'h4);
      wait_stopped(status);
    end

    // unmapped offset
    reg_get(12'h504, value);
    check("unmapped_reads_zero", value == 32'd0, $sformatf("%h", value));

    check("commands_seen", accepted > 20, $sformatf("%0d", accepted));
    $display("DONE %0d failures", failures);
    if (failures != 0) $fatal(1, "%0d checks failed", failures);
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL timeout");
    $fatal(1, "timeout");
  end

endmodule
