// slips, framer regains and the trace trigger command, seen at unit ports

import "DPI-C" function int  tb_slip_probe(input string kind, input string path);
import "DPI-C" function void tb_slip_regain(input int framer);
import "DPI-C" function void tb_slip_event(input int channel, input int value, input int age);
import "DPI-C" function void tb_slip_trigger(input int channels);
import "DPI-C" function void tb_slip_command(input int source);

module tb_odu2_frame_probe (
  input logic core_clk,
  input logic core_rst_n,
  input logic in_frame
);

  int   framer;
  logic in_frame_last;

  initial framer = tb_slip_probe("port_rx", $sformatf("%m"));

  always_ff @(posedge core_clk) begin
    if (core_rst_n && in_frame && !in_frame_last) tb_slip_regain(framer);
    in_frame_last <= core_rst_n && in_frame;
  end

endmodule

module tb_odu1_frame_probe (
  input logic clk,
  input logic rst_n,
  input logic mode_10g,
  input logic odu1_in_frame
);

  int   framer;
  logic in_frame_last;

  initial framer = tb_slip_probe("chan_demap", $sformatf("%m"));

  always_ff @(posedge clk) begin
    if (rst_n && !mode_10g && odu1_in_frame && !in_frame_last) tb_slip_regain(framer);
    in_frame_last <= rst_n && !mode_10g && odu1_in_frame;
  end

endmodule

// slips per channel after the fan-out of odu2 slips.
// The framers hold a slip value only from the cycle after its pulse, so each
// slip is reported a cycle late and dated back to its pulse.
module tb_history_probe (
  input logic              clk,
  input logic              rst_n,
  input logic [3:0]        port_mode_10g,
  input logic [15:0]       odu1_slip,
  input logic [15:0][15:0] odu1_slip_value,
  input logic [3:0]        odu2_slip,
  input logic [3:0][15:0]  odu2_slip_value,
  input logic [15:0]       slip_trigger
);

  logic [15:0] odu2_here;
  logic [15:0] slipped;
  logic [15:0] slipped_odu2;

  always_comb
    for (int c = 0; c < 16; c++)
      odu2_here[c] = odu2_slip[c / 4] && (!port_mode_10g[c / 4] || c % 4 == 0);

  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int c = 0; c < 16; c++)
        if (slipped[c])
          tb_slip_event(c, slipped_odu2[c] ? int'({1'b1, odu2_slip_value[c / 4]}) : int'({1'b0, odu1_slip_value[c]}), 1);
      if (slip_trigger != '0) tb_slip_trigger(int'(slip_trigger));
    end
    slipped      <= rst_n ? odu1_slip | odu2_here : '0;
    slipped_odu2 <= odu2_here;
  end

endmodule

// the trigger command of a capture, at the toggle of its request
module tb_trace_command_probe (
  input logic       clk,
  input logic       link_rst_n,
  input logic       command_request,
  input logic       command_trigger,
  input logic [3:0] command_source
);

  logic request_last;

  always_ff @(posedge clk) begin
    if (link_rst_n && command_request != request_last && command_trigger) tb_slip_command(int'(command_source));
    request_last <= link_rst_n ? command_request : 1'b0;
  end

endmodule

bind port_rx      tb_odu2_frame_probe    tb_slip (.*);
bind chan_demap   tb_odu1_frame_probe    tb_slip (.*);
bind chan_history tb_history_probe       tb_slip (.*);
bind trace_ctrl   tb_trace_command_probe tb_slip (.*);
