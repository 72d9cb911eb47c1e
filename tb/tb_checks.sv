// checkers bound to unit ports only, so internal renames do not break them

import "DPI-C" function int  tb_register(input string kind, input string path);
import "DPI-C" function void tb_fail(input int id, input string what, input int lane, input int value);
import "DPI-C" function void tb_window(input int id, input int lane, input int armed);
import "DPI-C" function void tb_chan_state(input int id, input int state, input int follow,
                                           input int f_nominal, input int kp, input int ki);
import "DPI-C" function void tb_dpll_sample(input int id, input int fill, input int freq, input int locked,
                                            input int f_nominal, input int kp, input int ki);
import "DPI-C" function void tb_bridge_drop(input int id);
import "DPI-C" function void tb_trace_sample(input int id, input int state, input int locked, input int holdover,
                                             input int fill, input int freq);
import "DPI-C" function void tb_resets(input int core_rst_n, input int rx_rst_n, input int tx_rst_n,
                                       input int sdram_rst_n, input int eth_rx_rst_n, input int eth_tx_rst_n,
                                       input int clock_present);
import "DPI-C" function void tb_bridge(input int core_rst_n, input int valid, input int write, input int addr,
                                       input int wdata, input int ack, input int rdata);
import "DPI-C" function void tb_trace_frame(input int channel, input int state, input int locked, input int holdover,
                                            input int fill, input int freq, input int frame);
import "DPI-C" function void tb_trace_request(input int sdram_rst_n, input int valid, input int ack,
                                              input int busy);
import "DPI-C" function void tb_jc_decision(input int id, input int mode, input int mfas);
import "DPI-C" function void tb_trace_write(input int count);

module tb_chan_buffer_check
  import otn_pkg::*;
(
  input logic        clk,
  input logic        rst_n,
  input logic        follow,
  input chan_state_t state,
  input logic        dpll_sample,
  input logic [11:0] fill,
  input logic [31:0] freq,
  input logic        dpll_locked,
  input logic        holdover,
  input logic [31:0] f_nominal,
  input logic [16:0] kp,
  input logic [16:0] ki,
  input logic        overflow,
  input logic        underflow,
  input logic        bridge_drop
);

  int id;
  initial id = tb_register("chan_buffer", $sformatf("%m"));

  chan_state_t state_last;
  logic        sample_last;
  logic [11:0] fill_sampled;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      if (overflow)  tb_fail(id, "elastic FIFO overflow", 0, int'(fill));
      if (underflow) tb_fail(id, "elastic FIFO underflow", 0, int'(fill));
      if (state == CH_RUN && (fill < 12'd512 || fill > 12'd1536))
        tb_fail(id, "elastic FIFO fill outside 1024 +/- 512 in run", 0, int'(fill));
      if (bridge_drop) tb_bridge_drop(id);
      if (holdover != (state != CH_RUN))
        tb_fail(id, "holdover flag disagrees with the channel state", 0, int'(state));
      if (dpll_locked && state != CH_RUN)
        tb_fail(id, "DPLL locked outside run", 0, int'(state));
      if (dpll_sample)
        tb_trace_sample(id, int'(state), int'(dpll_locked), int'(holdover), int'(fill), int'(freq));
    end

    // The dpll result shows in the cycle after the sample. A channel that
    // left run in that cycle reports its lock as -1, which is not compared.
    if (sample_last)
      tb_dpll_sample(id, int'(fill_sampled), int'(freq), state == CH_RUN ? int'(dpll_locked) : -1,
                     int'(f_nominal), int'(kp), int'(ki));
    sample_last  <= rst_n & dpll_sample;
    fill_sampled <= fill;

    if (!rst_n) state_last <= CH_DOWN;
    else        state_last <= state;
    if (rst_n && state != state_last)
      tb_chan_state(id, int'(state), int'(follow), int'(f_nominal), int'(kp), int'(ki));
  end

endmodule

module tb_port_rx_check (
  input logic [3:0]      rx_rst_n,
  input logic            core_clk,
  input logic            core_rst_n,
  input logic            aligned,
  input logic [3:0][9:0] deskew_fill
);

  int id;
  initial id = tb_register("port_rx", $sformatf("%m"));

  // armed once every buffer has passed 200 words after alignment. a
  // line-receive reset empties the buffers before aligned can fall, so it
  // disarms the check directly.
  logic armed;
  int   waiting;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n || rx_rst_n != '1 || !aligned) begin
      if (armed) tb_window(id, 0, 0);
      armed   <= 1'b0;
      waiting <= 0;
    end else if (!armed) begin
      waiting <= waiting + 1;
      if (deskew_fill[0] > 10'd200 && deskew_fill[1] > 10'd200 &&
          deskew_fill[2] > 10'd200 && deskew_fill[3] > 10'd200) begin
        armed <= 1'b1;
        tb_window(id, 0, 1);
      end else if (waiting == 10000) begin
        tb_fail(id, "deskew buffers not centered 200 us after alignment", 0, int'(deskew_fill[0]));
      end
    end else begin
      for (int lane = 0; lane < 4; lane++)
        if (deskew_fill[lane] < 10'd128 || deskew_fill[lane] > 10'd384)
          tb_fail(id, "deskew fill outside 256 +/- 128 while aligned", lane, int'(deskew_fill[lane]));
    end
  end

endmodule

module tb_port_tx_check (
  input logic            core_clk,
  input logic            core_rst_n,
  input logic [3:0]      br_flush,
  input logic            tx_clk,
  input logic            tx_rst_n,
  input logic [3:0][3:0] lane_number,
  input logic [3:0][9:0] bridge_fill
);

  int id;
  initial id = tb_register("port_tx", $sformatf("%m"));

  // a flush or reset disarms a lane, and it rearms when its bridge is back
  // above half. the holdoff covers the flush crossing into tx_clk. a core
  // reset empties the read side at once, so it is sampled here directly.
  logic [3:0][7:0] flush_count;
  logic [3:0][7:0] flush_taken;
  logic [3:0]      armed;
  int              holdoff [4];

  always_ff @(posedge core_clk)
    for (int lane = 0; lane < 4; lane++)
      if (!core_rst_n || br_flush[lane]) flush_count[lane] <= flush_count[lane] + 8'd1;

  always_ff @(posedge tx_clk)
    for (int lane = 0; lane < 4; lane++) begin
      if (!tx_rst_n || !core_rst_n || flush_count[lane] != flush_taken[lane]) begin
        if (armed[lane]) tb_window(id, lane, 0);
        flush_taken[lane] <= flush_count[lane];
        armed[lane]       <= 1'b0;
        holdoff[lane]     <= 64;
      end else if (holdoff[lane] != 0) begin
        holdoff[lane] <= holdoff[lane] - 1;
      end else if (!armed[lane]) begin
        if (bridge_fill[lane] >= 10'd256) begin
          armed[lane] <= 1'b1;
          tb_window(id, lane, 1);
        end
      end else if (bridge_fill[lane] < 10'd128 || bridge_fill[lane] > 10'd384) begin
        tb_fail(id, "bridge fill outside 256 +/- 128", lane, int'(bridge_fill[lane]));
      end
    end

endmodule

module tb_cdc_fifo_check (
  input logic wr_clk,
  input logic wr_en,
  input logic wr_ready,
  input logic wr_in_reset,
  input logic rd_clk,
  input logic rd_en,
  input logic rd_avail,
  input logic rd_in_reset
);

  int id;
  initial id = tb_register("cdc_fifo", $sformatf("%m"));

  always_ff @(posedge wr_clk)
    if (wr_en && !wr_ready && !wr_in_reset) tb_fail(id, "write to a full FIFO", 0, 0);

  always_ff @(posedge rd_clk)
    if (rd_en && !rd_avail && !rd_in_reset) tb_fail(id, "read from an empty FIFO", 0, 0);

endmodule

module tb_rst_ctrl_probe (
  input logic       core_rst_n,
  input logic [3:0] rx_rst_n,
  input logic       tx_rst_n,
  input logic       sdram_rst_n,
  input logic       eth_rx_rst_n,
  input logic       eth_tx_rst_n,
  input logic [3:0] clock_present
);

  always @(core_rst_n or rx_rst_n or tx_rst_n or sdram_rst_n or eth_rx_rst_n or eth_tx_rst_n or clock_present)
    tb_resets(int'(core_rst_n), int'(rx_rst_n), int'(tx_rst_n), int'(sdram_rst_n), int'(eth_rx_rst_n),
              int'(eth_tx_rst_n), int'(clock_present));

endmodule

// core side of the register bridge and the trace read request, as seen
// before each edge
module tb_mgmt_probe (
  input logic        core_clk,
  input logic        core_rst_n,
  input logic        reg_valid,
  input logic        reg_write,
  input logic [11:0] reg_addr,
  input logic [31:0] reg_wdata,
  input logic        reg_ack,
  input logic [31:0] reg_rdata,
  input logic        sdram_clk,
  input logic        sdram_rst_n,
  input logic        trace_rd_valid,
  input logic        trace_rd_ack,
  input logic        trace_rd_busy
);

  always_ff @(posedge core_clk)
    if (reg_valid || reg_ack)
      tb_bridge(int'(core_rst_n), int'(reg_valid), int'(reg_write), int'(reg_addr), int'(reg_wdata),
                int'(reg_ack), int'(reg_rdata));

  always_ff @(posedge sdram_clk)
    if (trace_rd_valid || trace_rd_ack)
      tb_trace_request(int'(sdram_rst_n), int'(trace_rd_valid), int'(trace_rd_ack), int'(trace_rd_busy));

endmodule

// Lane transmit. port_tx hands each lane a word_ready that is one cycle old,
// which is safe only while block starts come exactly nine cycles apart and
// each lane reads its bridge at most once per block.
module tb_lane_tx_check (
  input logic clk,
  input logic rst_n,
  input logic block_start,
  input logic rd_en
);

  int id;
  initial id = tb_register("lane_tx", $sformatf("%m"));

  int since_start;
  int since_read;

  always_ff @(posedge clk)
    if (!rst_n) begin
      since_start <= -1;
      since_read  <= 9;
    end else begin
      since_start <= block_start ? 1 : since_start + (since_start < 0 ? 0 : 1);
      since_read  <= rd_en ? 1 : (since_read < 9 ? since_read + 1 : 9);
      if (block_start && since_start > 0 && since_start != 9)
        tb_fail(id, "block starts not nine cycles apart", 0, since_start);
      if (rd_en && since_read < 9)
        tb_fail(id, "bridge read twice within one block", 0, since_read);
    end

endmodule

// Reply memory. A write that meets a read waits one cycle, which is safe
// only while reads and writes each come at least four cycles apart.
module tb_reply_read_check (
  input logic clk,
  input logic rst_n,
  input logic item_rd_en
);

  int id;
  initial id = tb_register("eth_tx", $sformatf("%m"));

  int since;

  always_ff @(posedge clk)
    if (!rst_n) since <= 4;
    else begin
      since <= item_rd_en ? 1 : (since < 4 ? since + 1 : 4);
      if (item_rd_en && since < 4) tb_fail(id, "reply reads less than four cycles apart", 0, since);
    end

endmodule

module tb_reply_write_check (
  input logic clk,
  input logic rst_n,
  input logic item_wr_en
);

  int id;
  initial id = tb_register("mgmt_engine", $sformatf("%m"));

  int since;

  always_ff @(posedge clk)
    if (!rst_n) since <= 4;
    else begin
      since <= item_wr_en ? 1 : (since < 4 ? since + 1 : 4);
      if (item_wr_en && since < 4) tb_fail(id, "reply writes less than four cycles apart", 0, since);
    end

endmodule

bind chan_buffer tb_chan_buffer_check tb_check (.*);
bind port_rx     tb_port_rx_check     tb_check (.*);
bind port_tx     tb_port_tx_check     tb_check (.*);
bind cdc_fifo    tb_cdc_fifo_check    tb_check (.*);
bind lane_tx     tb_lane_tx_check     tb_check (.*);
bind eth_tx      tb_reply_read_check  tb_check (.*);
bind mgmt_engine tb_reply_write_check tb_check (.*);
// channel state at each ODU2 frame start of its port, as the trace unit sees it
module tb_trace_probe (
  input logic                  core_clk,
  input logic                  core_rst_n,
  input logic [3:0][23:0]      frame_count,
  input logic [15:0][1:0]      chan_state,
  input logic [15:0][11:0]     chan_fill,
  input logic [15:0][31:0]     chan_freq,
  input logic [15:0]           dpll_locked,
  input logic [15:0]           holdover
);

  logic [3:0][23:0] frame_last;

  always_ff @(posedge core_clk) begin
    if (core_rst_n)
      for (int c = 0; c < 16; c++)
        if (frame_count[c / 4] != frame_last[c / 4])
          tb_trace_frame(c, int'(chan_state[c]), int'(dpll_locked[c]), int'(holdover[c]), int'(chan_fill[c]),
                         int'(chan_freq[c]), int'(frame_count[c / 4]));
    frame_last <= core_rst_n ? frame_count : '0;
  end

endmodule

// mapping in use at each decision, which shows the frame where a mapping change takes over
module tb_jc_probe
  import otn_pkg::*;
(
  input logic      clk,
  input logic      rst_n,
  input jc_mode_t  mode,
  input jc_event_t event_out
);

  int id;
  initial id = tb_register("jc_engine", $sformatf("%m"));

  always_ff @(posedge clk)
    if (rst_n && event_out.valid) tb_jc_decision(id, int'(mode), int'(event_out.mfas));

endmodule

// write commands of the trace store in the cycle they are issued
module tb_trace_store_probe (
  input logic       clk,
  input logic       rst_n,
  input logic       cmd_valid,
  input logic       cmd_write,
  input logic [8:0] cmd_count
);

  logic valid_last;

  always_ff @(posedge clk) begin
    if (rst_n && cmd_valid && cmd_write && !valid_last) tb_trace_write(int'(cmd_count));
    valid_last <= rst_n && cmd_valid;
  end

endmodule

bind rst_ctrl    tb_rst_ctrl_probe    tb_probe (.*);
bind jc_engine   tb_jc_probe          tb_probe (.*);
bind trace_top   tb_trace_probe       tb_probe (.*);
bind mgmt_top    tb_mgmt_probe        tb_probe (.*);
bind trace_store tb_trace_store_probe tb_probe (.*);
