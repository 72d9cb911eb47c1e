`timescale 1ns / 1fs

module tb_port_rx #(
  parameter int PAYLOAD_COLUMNS = 240
);

  import rx_tb_pkg::*;

  localparam int COLUMNS = 16 + PAYLOAD_COLUMNS;
  localparam int READ    = 2;

  logic             line_clk = 1'b0;
  logic             line_en = 1'b0;
  logic             rx_rst_n = 1'b0;
  logic [3:0][3:0]  line_nibble = '0;
  logic             core_clk = 1'b0;
  logic             core_rst_n = 1'b0;
  logic             reference_drop = 1'b0;
  logic [3:0]       lane_lock;
  logic             aligned;
  logic             in_frame;
  logic             odu_valid;
  logic [31:0]      odu_word;
  logic [11:0]      odu_index;
  logic             fas_error;
  logic             align_lost;
  logic             slip_valid;
  logic [15:0]      slip_value;
  logic [3:0][9:0]  deskew_fill;

  port_rx #(.PAYLOAD_COLUMNS(PAYLOAD_COLUMNS)) dut (
    .line_clk      (line_clk),
    .line_en       (line_en),
    .rx_rst_n      ({4{rx_rst_n}}),
    .line_nibble   (line_nibble),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .reference_drop(reference_drop),
    .lane_lock     (lane_lock),
    .aligned       (aligned),
    .in_frame      (in_frame),
    .odu_valid     (odu_valid),
    .odu_word      (odu_word),
    .odu_index     (odu_index),
    .fas_error     (fas_error),
    .align_lost    (align_lost),
    .slip_valid    (slip_valid),
    .slip_value    (slip_value),
    .deskew_fill   (deskew_fill)
  );

  // clocks
  realtime line_half = 2.5ns;
  bit      fpga_view = 1;

  always #(line_half) line_clk = ~line_clk;
  always #10ns core_clk = ~core_clk;

  // line stimulus, garbage on the cycles without enable
  odu_stream  odu;
  slot_plan   plan;
  lane_source lanes[4];
  bit         running;

  always @(negedge line_clk)
    if (running) begin
      line_en <= fpga_view ? ~line_en : 1'b1;
      for (int l = 0; l < 4; l++)
        if (fpga_view ? !line_en : 1'b1) line_nibble[l] <= lanes[l].nibble();
        else                             line_nibble[l] <= 4'($urandom);
    end

  // odu word check
  bit        tracking;
  bit        have_first;
  bit [31:0] first_word;
  int        frame;
  int        last_index;
  int        words_checked;
  int        words_bad;
  int        bits_bad;
  int        order_bad;
  string     word_detail;

  function automatic void compare(int frame_number, int index, bit [31:0] word);
    bit [31:0] expected;
    expected = odu.frame_word(frame_number, index);
    if (faulty("word") && words_checked == 1000) expected ^= 32'h100;
    words_checked++;
    if (word != expected) begin
      if (words_bad == 0)
        word_detail = $sformatf("frame %0d word %0d is %h, expected %h", frame_number, index, word, expected);
      words_bad++;
      bits_bad += $countones(word ^ expected);
    end
  endfunction

  always @(posedge core_clk)
    if (!in_frame || !core_rst_n) begin
      tracking   = 0;
      have_first = 0;
    end else if (odu_valid) begin
      if (!tracking) begin
        if (odu_index == 0) begin
          first_word = odu_word;
          have_first = 1;
        end else if (odu_index == 1 && have_first) begin
          frame = int'(odu_word[15:0]);
          compare(frame, 0, first_word);
          compare(frame, 1, odu_word);
          tracking   = 1;
          last_index = 1;
        end else begin
          have_first = 0;
        end
      end else if (int'(odu_index) != (last_index + 1) % COLUMNS) begin
        if (order_bad == 0)
          word_detail = $sformatf("word index %0d after %0d", odu_index, last_index);
        order_bad++;
        tracking = 0;
      end else begin
        if (odu_index == 0) frame = (frame + 1) % 65536;
        compare(frame, int'(odu_index), odu_word);
        last_index = int'(odu_index);
      end
    end

  // deskew buffers, alignment and reset checks
  int   align_losses;
  int   fas_errors;
  int   fill_bad;
  int   read_bad;
  int   reset_bad;
  int   fill_low;
  int   fill_high;
  logic reading;

  assign reading = int'(dut.align.state) == READ;

  int late_lane = -1;
  int late_holds;

  // slips, with the cycles from the regain of frame to the pulse
  int slips;
  int slip_last;
  int slip_delay_bad;
  bit in_frame_seen;

  always @(posedge core_clk) begin
    if (core_rst_n && slip_valid) begin
      slips++;
      slip_last = int'($signed(slip_value));
      if (!(in_frame && !in_frame_seen)) slip_delay_bad++;
    end
    in_frame_seen = in_frame;
  end

  always @(posedge core_clk) begin
    if (align_lost) align_losses++;
    if (late_lane >= 0 && int'(dut.align.state) == 0 && &lane_lock && dut.align.held[late_lane] &&
        dut.align.held_sequence[late_lane] == 16'd0 && !(&dut.align.held))
      late_holds++;
    if (fas_error) fas_errors++;
    if (reading && core_rst_n) begin
      for (int l = 0; l < 4; l++) begin
        if (deskew_fill[l] < fill_low)  fill_low  = deskew_fill[l];
        if (deskew_fill[l] > fill_high) fill_high = deskew_fill[l];
        if (deskew_fill[l] < 10'd128 || deskew_fill[l] > 10'd384) fill_bad++;
        if (dut.align.rd_en[l] && deskew_fill[l] <= 10'd256) read_bad++;
      end
    end
    if (!core_rst_n && (odu_valid || aligned || in_frame || dut.align.rd_en != '0)) reset_bad++;
  end

  wire [3:0] lane_writes = {dut.g_lane[3].wr_en, dut.g_lane[2].wr_en,
                            dut.g_lane[1].wr_en, dut.g_lane[0].wr_en};

  wire [3:0] lane_ready = {dut.g_lane[3].deskew.wr_ready, dut.g_lane[2].deskew.wr_ready,
                           dut.g_lane[1].deskew.wr_ready, dut.g_lane[0].deskew.wr_ready};
  int        dropped;

  always @(posedge line_clk) begin
    if (!rx_rst_n && lane_writes != '0) reset_bad++;
    if (rx_rst_n) dropped += $countones(lane_writes & ~lane_ready);
  end

  function automatic void clear_counts();
    words_checked = 0;
    words_bad     = 0;
    bits_bad      = 0;
    order_bad     = 0;
    align_losses  = 0;
    fas_errors    = 0;
    fill_bad      = 0;
    read_bad      = 0;
    fill_low      = 1024;
    fill_high     = 0;
    dropped       = 0;
    word_detail   = "";
  endfunction

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  // waits for the frame, up to the given number of microseconds
  task automatic wait_in_frame(int microseconds);
    int cycles;
    cycles = 0;
    while (!(in_frame && tracking) && cycles < 50 * microseconds) begin
      @(posedge core_clk);
      cycles++;
    end
  endtask

  task automatic start(int skew[4], int offset, real ppm, bit fpga, int idle);
    running    = 0;
    late_holds = 0;
    rx_rst_n   = 1'b0;
    core_rst_n = 1'b0;
    wait_core(4);
    fpga_view = fpga;
    line_half = (fpga ? 2.5ns : 5ns) / (1.0 + ppm * 1.0e-6);
    odu       = new(COLUMNS, offset);
    plan      = new(idle, 250, $urandom);
    for (int l = 0; l < 4; l++)
      lanes[l] = new(l, $urandom_range(35), skew[l], plan, odu);
    running = 1;
    wait_core(4);
    @(negedge core_clk) core_rst_n = 1'b1;
    @(negedge line_clk) rx_rst_n = 1'b1;
    clear_counts();
  endtask

  function automatic longint leading_word();
    longint index;
    index = 0;
    for (int l = 0; l < 4; l++)
      if (4 * lanes[l].data_index + l > index) index = 4 * lanes[l].data_index + l;
    return index;
  endfunction

  function automatic int next_marker(int lane);
    return int'(lanes[lane].data_index / 1024) + 1;
  endfunction

  function automatic string where();
    return $sformatf("%0d words, %0d bad, %0d out of order, %0d align losses, fill %0d to %0d, %0d fill and %0d read faults, %0d writes dropped %s",
                     words_checked, words_bad, order_bad, align_losses, fill_low, fill_high,
                     fill_bad, read_bad, dropped, word_detail);
  endfunction

  // acquisition and a clean run at one skew, offset and clock
  task automatic clean_run(string name, int skew[4], int offset, real ppm, bit fpga, int late = -1);
    start(skew, offset, ppm, fpga, 118);
    // every lane locks after marker 0 of the early lanes and before that
    // of the late lane
    late_lane = late;
    if (late >= 0)
      for (int l = 0; l < 4; l++) lanes[l].bits.delete();
    wait_in_frame(late >= 0 ? 900 : 500);
    if (late >= 0)
      check($sformatf("%s: that lane holds marker 0 while the others hunt on", name), late_holds > 1000,
            $sformatf("held for %0d cycles", late_holds));
    check($sformatf("%s: acquires lock, alignment and frame without dropping a write", name),
          in_frame && tracking && dropped == 0,
          $sformatf("lock %b aligned %b in frame %b, %0d writes dropped", lane_lock, aligned, in_frame, dropped));
    clear_counts();
    wait_core(50 * 400);
    check($sformatf("%s: odu words exact and in order", name),
          words_checked > 10000 && words_bad == 0 && order_bad == 0 && align_losses == 0 && in_frame,
          where());
    check($sformatf("%s: deskew fills within 128 words of center, read only above half", name),
          fill_bad == 0 && read_bad == 0 && fill_high > 0 && dropped == 0, where());
  endtask

  // line bit errors in payload, then errored fas
  task automatic error_run();
    int skew[4] = '{0, 127, 40, 90};
    int injected;
    int first;
    start(skew, 1, -20.0, 1, 118);
    wait_in_frame(500);
    clear_counts();
    injected = 0;
    for (int i = 0; i < 40; i++) begin
      if (faulty("line_header")) lanes[i % 4].header_errors = 1;
      else                       lanes[i % 4].payload_errors = 1;
      wait_core(300);
    end
    for (int l = 0; l < 4; l++) injected += lanes[l].flipped;
    wait_core(2000);
    check("line bit errors: every error reaches the odu words, at most three bits each",
          in_frame && align_losses == 0 && injected == 40 && bits_bad >= injected &&
          bits_bad <= 3 * injected, $sformatf("%0d errors, %0d bits bad; %s", injected, bits_bad, where()));

    clear_counts();
    first = odu.frame_of_word(leading_word()) + 2;
    for (int f = first; f < first + (faulty("fas_count") ? 3 : 4); f++) odu.errored[f] = 1;
    wait_core(50 * 100);
    check("four errored fas keep the frame and are counted", in_frame && fas_errors == 4 &&
          words_bad == 0 && order_bad == 0, $sformatf("%0d fas errors; %s", fas_errors, where()));

    clear_counts();
    first = odu.frame_of_word(leading_word()) + 2;
    for (int f = first; f < first + (faulty("frame_loss") ? 4 : 5); f++) odu.errored[f] = 1;
    while (in_frame && fas_errors < 6 && words_checked < 50 * COLUMNS) @(posedge core_clk);
    wait_core(2);
    check("five errored fas in a row lose the frame", !in_frame && fas_errors == 5,
          $sformatf("%0d fas errors, in frame %b", fas_errors, in_frame));
    wait_in_frame(100);
    clear_counts();
    wait_core(50 * 40);
    check("frame found again after loss", in_frame && words_checked > 1000 && words_bad == 0 &&
          order_bad == 0, where());
  endtask

  // The frame phase of the line moves by shift bytes, so the framer loses
  // frame and finds it again. A valid reference gives one slip of the folded
  // value in the cycle in which in_frame rises.
  task automatic slip_step(string name, int shift, int value, bit counted);
    int earlier;
    int cycles;
    earlier = slips;
    odu.offset += shift;
    cycles = 0;
    while (in_frame && cycles < 60 * COLUMNS) begin
      @(posedge core_clk);
      cycles++;
    end
    wait_in_frame(400);
    wait_core(20);
    if (faulty("slip_sign")) value = -value;
    if (counted)
      check($sformatf("%s: one slip of %0d bytes as in_frame rises", name, value),
            in_frame && slips == earlier + 1 && slip_last == value && slip_delay_bad == 0,
            $sformatf("in frame %b, %0d slips, last %0d, %0d out of step", in_frame, slips - earlier,
                      slip_last, slip_delay_bad));
    else
      check($sformatf("%s: frame found again without a slip", name),
            in_frame && slips == earlier, $sformatf("in frame %b, %0d slips", in_frame, slips - earlier));
  endtask

  task automatic slip_run();
    int skew[4] = '{20, 0, 127, 64};
    start(skew, 2, 20.0, 1, 118);
    wait_in_frame(500);
    slips          = 0;
    slip_delay_bad = 0;

    slip_step("five bytes added", 5, 5, 1);
    slip_step("two bytes removed", -2, -2, 1);
    slip_step("half a frame added", 2 * COLUMNS, -2 * COLUMNS, 1);
    slip_step("a byte short of half a frame added", 2 * COLUMNS - 1, 2 * COLUMNS - 1, 1);

    @(negedge core_clk) reference_drop = 1'b1;
    @(negedge core_clk) reference_drop = 1'b0;
    slip_step("reference dropped", 1, 0, 0);
    slip_step("reference set again by the last acquisition", 3, 3, 1);

    @(negedge line_clk) rx_rst_n = 1'b0;
    odu.offset += 9;
    wait_core(100);
    @(negedge line_clk) rx_rst_n = 1'b1;
    wait_in_frame(500);
    wait_core(20);
    check("line-receive reset drops the reference", in_frame && slips == 5 && slip_delay_bad == 0,
          $sformatf("in frame %b, %0d slips", in_frame, slips));
  endtask

  // each event must drop alignment exactly once, and the port must align
  // and frame again with exact words
  task automatic realign(string name, int losses);
    wait_core(50 * 150);
    check($sformatf("%s: alignment lost once", name), align_losses == losses,
          $sformatf("%0d losses", align_losses));
    wait_in_frame(400);
    clear_counts();
    wait_core(50 * 50);
    check($sformatf("%s: aligned and in frame again with exact words", name),
          in_frame && words_checked > 1000 && words_bad == 0 && order_bad == 0 && align_losses == 0,
          where());
  endtask

  task automatic alignment_run();
    int skew[4] = '{100, 0, 127, 60};
    start(skew, 3, 20.0, 1, 118);
    wait_in_frame(500);

    clear_counts();
    lanes[2].marker_error_kind   = 0;
    lanes[2].marker_error_number = next_marker(2);
    realign("wrong marker sequence on lane 2", faulty("marker") ? 0 : 1);

    clear_counts();
    lanes[1].marker_error_kind   = 1;
    lanes[1].marker_error_number = next_marker(1);
    realign("wrong lane number on lane 1", 1);

    clear_counts();
    lanes[3].marker_error_kind   = 2;
    lanes[3].marker_error_number = next_marker(3);
    realign("marker missing on lane 3", 1);

    clear_counts();
    lanes[1].header_errors = 1;
    realign("data block lost on lane 1", 1);

    clear_counts();
    lanes[0].invalid_from  = lanes[0].blocks + 4;
    lanes[0].invalid_every = 1;
    lanes[0].invalid_count = 16;
    realign("lock lost on lane 0", 1);
  endtask

  // each domain reset alone, in mid-traffic
  task automatic reset_run();
    int skew[4] = '{0, 60, 127, 5};
    start(skew, 0, 0.0, 1, 118);
    wait_in_frame(500);
    reset_bad = 0;

    clear_counts();
    @(negedge line_clk) rx_rst_n = faulty("no_rx_reset");
    wait_core(100);
    check("line-receive reset: lanes unlocked, alignment dropped, buffers empty",
          lane_lock == '0 && !aligned && !in_frame && deskew_fill == '0 && reset_bad == 0,
          $sformatf("lock %b aligned %b fill %h, %0d writes in reset", lane_lock, aligned, deskew_fill, reset_bad));
    @(negedge line_clk) rx_rst_n = 1'b1;
    realign("line-receive reset", 1);

    clear_counts();
    @(negedge core_clk) core_rst_n = faulty("no_core_reset");
    wait_core(100);
    check("core reset: no output, buffers empty", reset_bad == 0 && deskew_fill == '0,
          $sformatf("%0d outputs in reset, fill %h", reset_bad, deskew_fill));
    @(negedge core_clk) core_rst_n = 1'b1;
    realign("core reset", 0);
  endtask

  initial begin
    int skew_a[4] = '{0, 127, 64, 3};
    int skew_b[4] = '{127, 0, 0, 127};
    int skew_c[4] = '{30, 90, 0, 127};
    int skew_d[4] = '{0, 0, 0, 127};
    int skew_e[4] = '{127, 0, 0, 0};
    read_fault();
    if (faulty("skew")) skew_a[2] = 160;

    clean_run("skew 0 127 64 3, fpga view, frame at byte 2", skew_a, 2, 0.0, 1);
    clean_run("skew 127 0 0 127, fpga view, line +200 ppm", skew_b, 1, 200.0, 1);
    clean_run("skew 30 90 0 127, fpga view, line -200 ppm", skew_c, 3, -200.0, 1);
    clean_run("skew 30 90 0 127, silicon view, frame at byte 0", skew_c, 0, 20.0, 0);
    clean_run("skew 0 0 0 127, lane 3 alone sees marker 0", skew_d, 2, 0.0, 1, 3);
    clean_run("skew 127 0 0 0, lane 0 alone sees marker 0", skew_e, 1, 0.0, 1, 0);
    error_run();
    alignment_run();
    reset_run();
    check("no slip while the frame phase of the line stays", slips == 0, $sformatf("%0d slips", slips));
    slip_run();

    summary("tb_port_rx");
    $finish;
  end

  initial begin
    #50ms;
    $display("FAIL watchdog at %t", $realtime);
    $finish;
  end

endmodule
