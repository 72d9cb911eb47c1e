`timescale 1ns / 1ps

module tb_rst_ctrl;

  import rx_tb_pkg::*;

  logic       por_n = 1'b0;
  logic       core_clk = 1'b0;
  logic [3:0] line_clk = '0;
  logic       tx_clk = 1'b0;
  logic       core_reset_req = 1'b0;
  logic [3:0] rx_reset_req = '0;
  logic       tx_reset_req = 1'b0;
  logic [3:0] clock_present = '1;
  logic       core_rst_n;
  logic [3:0] rx_rst_n;
  logic       tx_rst_n;
  logic       tx_eclk_stop;
  logic       tx_gear_reset;

  // sdram, eth_rx and eth_tx domains, in that order
  logic [2:0] direct_clk = '0;
  logic [2:0] direct_req = '0;
  logic [2:0] direct_rst_n;

  rst_ctrl dut (
    .por_n         (por_n),
    .core_clk      (core_clk),
    .line_clk      (line_clk),
    .tx_clk          (tx_clk),
    .sdram_clk       (direct_clk[0]),
    .eth_rx_clk      (direct_clk[1]),
    .eth_tx_clk      (direct_clk[2]),
    .core_reset_req  (core_reset_req),
    .rx_reset_req    (rx_reset_req),
    .tx_reset_req    (tx_reset_req),
    .sdram_reset_req (direct_req[0]),
    .eth_rx_reset_req(direct_req[1]),
    .eth_tx_reset_req(direct_req[2]),
    .clock_present   (clock_present),
    .core_rst_n      (core_rst_n),
    .rx_rst_n        (rx_rst_n),
    .tx_rst_n        (tx_rst_n),
    .sdram_rst_n     (direct_rst_n[0]),
    .eth_rx_rst_n    (direct_rst_n[1]),
    .eth_tx_rst_n    (direct_rst_n[2]),
    .tx_eclk_stop    (tx_eclk_stop),
    .tx_gear_reset   (tx_gear_reset)
  );

  // core and line clocks, each line clock a little off and able to stop
  bit [3:0] line_run = '1;

  always #10ns core_clk = ~core_clk;

  for (genvar p = 0; p < 4; p++) begin : g_line
    initial forever begin
      #(2.5ns + p * 0.013ns);
      if (line_run[p]) line_clk[p] = ~line_clk[p];
    end
  end

  // sdram at 100 MHz, eth_rx and eth_tx at 125 MHz, no edge shared with another clock
  initial begin
    #1.3ns;
    forever #5ns direct_clk[0] = ~direct_clk[0];
  end

  initial begin
    #0.7ns;
    forever #4ns direct_clk[1] = ~direct_clk[1];
  end

  initial begin
    #2.9ns;
    forever #4.01ns direct_clk[2] = ~direct_clk[2];
  end

  // output edge clock and its divider. the edge clock stops a few ns after
  // the stop request and the divider output holds low in gear reset.
  logic eclk = 1'b0;
  logic eclk_stopped = 1'b0;

  always @(tx_eclk_stop) eclk_stopped <= #3ns tx_eclk_stop;

  initial forever begin
    #2.5ns;
    if (!eclk_stopped) eclk = ~eclk;
  end

  always @(posedge eclk or posedge tx_gear_reset)
    if (tx_gear_reset) tx_clk <= 1'b0;
    else               tx_clk <= ~tx_clk;

  // edge times of every reset and of its clock
  realtime core_edge;
  realtime tx_edge;
  realtime line_edge[4];

  always @(posedge core_clk) core_edge = $realtime;
  always @(posedge tx_clk)   tx_edge   = $realtime;

  for (genvar p = 0; p < 4; p++) begin : g_edge
    always @(posedge line_clk[p]) line_edge[p] = $realtime;
  end

  // a release must come with a rising edge of the domain clock
  int async_releases;

  always @(posedge core_rst_n) if (core_edge != $realtime) async_releases++;
  always @(posedge tx_rst_n)   if (tx_edge != $realtime) async_releases++;

  for (genvar p = 0; p < 4; p++) begin : g_release
    always @(posedge rx_rst_n[p]) if (line_edge[p] != $realtime) async_releases++;
  end

  // count falls of each reset, and time the core and line-receive resets
  int      core_falls;
  int      tx_falls;
  int      rx_falls[4];
  realtime core_fall_at;
  realtime core_rise_at;
  realtime rx_fall_at[4];
  realtime rx_rise_at[4];

  always @(negedge core_rst_n) begin
    core_falls++;
    core_fall_at = $realtime;
  end
  always @(posedge core_rst_n) core_rise_at = $realtime;
  always @(negedge tx_rst_n)   tx_falls++;

  for (genvar p = 0; p < 4; p++) begin : g_fall
    always @(negedge rx_rst_n[p]) begin
      rx_falls[p]++;
      rx_fall_at[p] = $realtime;
    end
    always @(posedge rx_rst_n[p]) rx_rise_at[p] = $realtime;
  end

  // the receive reset follows its request directly. the sdram and management
  // resets assert on the second edge of their own clock after the request. the
  // edge count restarts when a request ends and must be two at the release of
  // the receive reset and four at the release of the other two.
  int      direct_falls[3];
  int      direct_edges[3];
  int      direct_release_edge[3];
  int      direct_since_request[3];
  int      direct_assert_edge[3];
  bit      direct_fall_on_edge[3];
  realtime direct_edge_at[3];
  realtime direct_request_at[3];
  realtime direct_fall_at[3];

  for (genvar d = 0; d < 3; d++) begin : g_direct
    always @(posedge direct_clk[d]) begin
      direct_edge_at[d] = $realtime;
      direct_edges[d]++;
      direct_since_request[d]++;
    end
    always @(posedge direct_req[d]) begin
      direct_request_at[d]    = $realtime;
      direct_since_request[d] = 0;
    end
    always @(negedge direct_req[d]) direct_edges[d] = 0;
    always @(negedge direct_rst_n[d]) begin
      direct_falls[d]++;
      direct_fall_at[d]     = $realtime;
      direct_assert_edge[d]  = direct_since_request[d];
      direct_fall_on_edge[d] = direct_edge_at[d] == $realtime;
    end
    always @(posedge direct_rst_n[d]) begin
      direct_release_edge[d] = direct_edges[d];
      if (direct_edge_at[d] != $realtime) async_releases++;
    end
  end

  function automatic void clear();
    core_falls = 0;
    tx_falls   = 0;
    for (int p = 0; p < 4; p++) rx_falls[p] = 0;
    for (int d = 0; d < 3; d++) begin
      direct_falls[d] = 0;
      direct_release_edge[d] = -1;
    end
  endfunction

  function automatic int direct_fall_count();
    return direct_falls[0] + direct_falls[1] + direct_falls[2];
  endfunction

  function automatic string direct_name(int d);
    return d == 0 ? "sdram" : d == 1 ? "eth_rx" : "eth_tx";
  endfunction

  // transmit sequence record
  typedef struct {
    realtime stop_rise;
    realtime gear_rise;
    realtime gear_fall;
    realtime stop_fall;
    realtime tx_fall;
    realtime tx_rise;
    int      tx_edges_stopped;
    int      gear_outside_stop;
  } sequence_t;

  sequence_t seq;

  always @(posedge tx_eclk_stop)  seq.stop_rise = $realtime;
  always @(negedge tx_eclk_stop)  seq.stop_fall = $realtime;
  always @(posedge tx_gear_reset) begin
    seq.gear_rise = $realtime;
    if (!tx_eclk_stop) seq.gear_outside_stop++;
  end
  always @(negedge tx_gear_reset) begin
    seq.gear_fall = $realtime;
    if (!tx_eclk_stop) seq.gear_outside_stop++;
  end
  always @(negedge tx_rst_n) seq.tx_fall = $realtime;
  always @(posedge tx_rst_n) seq.tx_rise = $realtime;
  always @(posedge tx_clk) if (eclk_stopped) seq.tx_edges_stopped++;

  function automatic void clear_sequence();
    seq = '{0, 0, 0, 0, 0, 0, 0, 0};
  endfunction

  function automatic bit sequence_ok(output string detail);
    detail = $sformatf("stop %0t gear %0t to %0t start %0t, tx reset %0t to %0t, %0d tx edges while stopped",
                       seq.stop_rise, seq.gear_rise, seq.gear_fall, seq.stop_fall, seq.tx_fall,
                       seq.tx_rise, seq.tx_edges_stopped);
    if (faulty("order")) return seq.tx_rise < seq.stop_fall;
    return seq.stop_rise > 0 && seq.tx_fall <= seq.stop_rise && seq.stop_rise < seq.gear_rise &&
           seq.gear_rise < seq.gear_fall && seq.gear_fall < seq.stop_fall &&
           seq.stop_fall < seq.tx_rise && seq.tx_edges_stopped == 0 && seq.gear_outside_stop == 0 &&
           tx_rst_n && !tx_eclk_stop && !tx_gear_reset;
  endfunction

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  // a request held for the given time, then released
  task automatic pulse(ref logic request, input realtime length);
    request = 1'b1;
    #(length);
    request = 1'b0;
  endtask

  // request 0 core, 1 to 4 line-receive port 0 to 3, 5 transmit
  task automatic core_request(int which, realtime length);
    case (which)
      0:       core_reset_req = 1'b1;
      5:       tx_reset_req = 1'b1;
      default: rx_reset_req[which - 1] = 1'b1;
    endcase
    #(length);
    core_reset_req = 1'b0;
    tx_reset_req   = 1'b0;
    rx_reset_req   = '0;
  endtask

  function automatic string request_name(int which);
    return which == 0 ? "core" : which == 5 ? "transmit" : $sformatf("line-receive %0d", which - 1);
  endfunction

  // a full reset of one domain from one short request, nothing else touched
  localparam realtime STRETCH = 16 * 20ns;

  task automatic short_request(int which, realtime length, realtime phase);
    string   name;
    string   detail;
    bit      ok;
    realtime low;
    name = $sformatf("%s reset request of %0.1f ns", request_name(which), length);
    clear();
    clear_sequence();
    @(posedge core_clk);
    #(phase);
    core_request(which, length);
    wait_core(200);
    if (which == 0) begin
      low = core_rise_at - core_fall_at;
      check({name, " gives a full core reset"}, core_falls == 1 && core_rst_n && low >= STRETCH,
            $sformatf("%0d falls, low for %0.1f ns", core_falls, low));
      check({name, " leaves every other domain"},
            tx_falls == 0 && rx_falls.sum() == 0 && direct_fall_count() == 0 && seq.stop_rise == 0,
            $sformatf("tx %0d rx %0d others %0d falls", tx_falls, rx_falls.sum(), direct_fall_count()));
    end else if (which == 5) begin
      ok = sequence_ok(detail);
      check({name, " runs the whole transmit sequence"}, ok && tx_falls == 1, detail);
      check({name, " leaves every other domain"},
            core_falls == 0 && rx_falls.sum() == 0 && direct_fall_count() == 0,
            $sformatf("core %0d rx %0d others %0d falls", core_falls, rx_falls.sum(), direct_fall_count()));
    end else begin
      low = rx_rise_at[which - 1] - rx_fall_at[which - 1];
      check({name, " gives a full line-receive reset"},
            rx_falls[which - 1] == 1 && rx_rst_n == '1 && low >= STRETCH,
            $sformatf("%0d falls, low for %0.1f ns", rx_falls[which - 1], low));
      check({name, " leaves every other domain"},
            rx_falls.sum() == 1 && core_falls == 0 && tx_falls == 0 && direct_fall_count() == 0 &&
            seq.stop_rise == 0,
            $sformatf("core %0d tx %0d rx %0d others %0d falls", core_falls, tx_falls, rx_falls.sum(),
                      direct_fall_count()));
    end
  endtask

  // the receive reset asserted with its request and released on the second
  // edge of its own clock after the request ends. the sdram and management
  // resets asserted on the second edge after the request and released on the
  // fourth edge after it ends.
  task automatic direct_request(int d, realtime length, realtime phase);
    string name;
    name = $sformatf("%s reset request of %0.1f ns", direct_name(d), length);
    clear();
    clear_sequence();
    #(phase);
    direct_req[d] = 1'b1;
    #(length);
    direct_req[d] = 1'b0;
    wait_core(10);
    if (d == 1) begin
      check({name, " asserts the reset at once"},
            direct_falls[d] == 1 && direct_fall_at[d] == direct_request_at[d],
            $sformatf("%0d falls, request at %0.3f ns, reset at %0.3f ns", direct_falls[d], direct_request_at[d],
                      direct_fall_at[d]));
      check({name, " releases on the second edge after it ends"},
            direct_rst_n[d] && direct_release_edge[d] == 2,
            $sformatf("released after %0d edges", direct_release_edge[d]));
    end else begin
      check({name, " asserts the reset on the second edge after it"},
            direct_falls[d] == 1 && direct_assert_edge[d] == 2 && direct_fall_on_edge[d],
            $sformatf("%0d falls, %0d edges after the request, %0s a clock edge", direct_falls[d],
                      direct_assert_edge[d], direct_fall_on_edge[d] ? "on" : "off"));
      check({name, " releases on the fourth edge after it ends"},
            direct_rst_n[d] && direct_release_edge[d] == 4,
            $sformatf("released after %0d edges", direct_release_edge[d]));
    end
    check({name, " leaves every other domain"},
          direct_fall_count() == 1 && core_falls == 0 && tx_falls == 0 && rx_falls.sum() == 0 &&
          seq.stop_rise == 0,
          $sformatf("core %0d tx %0d rx %0d others %0d falls", core_falls, tx_falls, rx_falls.sum(),
                    direct_fall_count() - 1));
  endtask

  initial begin
    string detail;
    bit    ok;
    read_fault();
    clear();
    clear_sequence();

    // power on
    #37ns por_n = 1'b1;
    wait_core(200);
    check("power on releases core and line-receive resets", core_rst_n && rx_rst_n == '1,
          $sformatf("core %b rx %b", core_rst_n, rx_rst_n));
    check("power on releases the sdram and management resets", direct_rst_n == '1,
          $sformatf("sdram, eth_rx, eth_tx %b", direct_rst_n));
    ok = sequence_ok(detail);
    check("power on runs the transmit sequence: stop, gear reset, restart, then release", ok, detail);
    check("every reset released on a rising edge of its own clock", async_releases == 0,
          $sformatf("%0d releases off the clock edge", async_releases));

    // core reset alone
    clear();
    clear_sequence();
    pulse(core_reset_req, 37ns);
    wait_core(10);
    check("core reset request asserts the core reset", !core_rst_n);
    wait_core(100);
    check("core reset alone: released, nothing else reset",
          core_rst_n && core_falls == 1 && tx_falls == 0 && rx_falls.sum() == 0 && seq.stop_rise == 0 &&
          direct_fall_count() == 0,
          $sformatf("core %0d tx %0d rx %0d falls", core_falls, tx_falls, rx_falls.sum()));

    // each line-receive reset alone
    for (int p = 0; p < 4; p++) begin
      logic [3:0] expected;
      clear();
      clear_sequence();
      rx_reset_req[p] = 1'b1;
      wait_core(5);
      expected = 4'b1111 & ~(4'b0001 << p);
      check($sformatf("line-receive reset request %0d asserts only its reset", p),
            rx_rst_n == expected && core_rst_n && tx_rst_n, $sformatf("rx %b", rx_rst_n));
      rx_reset_req[p] = 1'b0;
      wait_core(100);
      check($sformatf("line-receive reset %0d alone: released, nothing else reset", p),
            rx_rst_n == '1 && rx_falls[p] == 1 && rx_falls.sum() == 1 && core_falls == 0 &&
            tx_falls == 0 && seq.stop_rise == 0,
            $sformatf("rx %b, core %0d tx %0d rx %0d falls", rx_rst_n, core_falls, tx_falls, rx_falls.sum()));
    end

    // clock loss holds the port reset, asserted without its clock
    clear();
    line_run[2]      = 1'b0;
    clock_present[2] = 1'b0;
    wait_core(50);
    check("lost clock holds its line-receive reset, with the clock stopped",
          rx_rst_n == 4'b1011 && core_rst_n && tx_rst_n, $sformatf("rx %b", rx_rst_n));
    wait_core(500);
    check("lost clock: reset held while absent", rx_rst_n == 4'b1011 && rx_falls.sum() == 1);
    line_run[2] = 1'b1;
    wait_core(100);
    check("returning clock alone does not release the reset", rx_rst_n == 4'b1011);
    clock_present[2] = faulty("present") ? 1'b0 : 1'b1;
    wait_core(20);
    check("reset released once the clock is present", rx_rst_n == '1 && core_falls == 0 && tx_falls == 0,
          $sformatf("rx %b", rx_rst_n));

    // transmit reset alone
    clear();
    clear_sequence();
    pulse(tx_reset_req, 37ns);
    wait_core(200);
    ok = sequence_ok(detail);
    check("transmit reset runs the sequence: stop, gear reset, restart, then release", ok, detail);
    check("transmit reset alone: nothing else reset", core_falls == 0 && rx_falls.sum() == 0 && tx_falls == 1,
          $sformatf("core %0d tx %0d rx %0d falls", core_falls, tx_falls, rx_falls.sum()));

    // a transmit reset and a core reset together leave the sequence whole
    clear();
    clear_sequence();
    tx_reset_req   = 1'b1;
    core_reset_req = 1'b1;
    #37ns;
    tx_reset_req   = 1'b0;
    core_reset_req = 1'b0;
    wait_core(200);
    ok = sequence_ok(detail);
    check("transmit and core reset together: sequence complete", ok && core_rst_n, detail);

    // one cycle, and 3 ns between two core_clk edges, on every request
    for (int which = 0; which < 6; which++) begin
      short_request(which, 20ns, 1ns);
      short_request(which, 3ns, 5ns);
    end

    // sdram and management requests, shorter than a cycle, one cycle and long
    for (int d = 0; d < 3; d++) begin
      direct_request(d, 3ns, 0.37ns);
      direct_request(d, d == 0 ? 10ns : 8ns, 1.91ns);
      direct_request(d, 200ns, 3.13ns);
    end

    check("every release on a rising edge of its own clock", async_releases == 0,
          $sformatf("%0d releases off the clock edge", async_releases));

    summary("tb_rst_ctrl");
    $finish;
  end

  initial begin
    #1ms;
    $display("FAIL watchdog at %t", $realtime);
    $finish;
  end

endmodule
