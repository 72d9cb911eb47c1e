// slips, framer regains and the trace trigger command, seen at unit ports

import "DPI-C" function int  tb_slip_probe(input string kind, input string path);
import "DPI-C" function void tb_slip_regain(input int framer);
import "DPI-C" function void tb_slip_event(input int channel, input int value);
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

module tb_history_probe (
  input logic              clk,
  input logic              rst_n,
  input logic [15:0]       slip_valid,
  input logic [15:0][16:0] slip_value,
  input logic [15:0]       slip_trigger
);

  always_ff @(posedge clk)
    if (rst_n) begin
      for (int c = 0; c < 16; c++)
        if (slip_valid[c]) tb_slip_event(c, int'(slip_value[c]));
      if (slip_trigger != '0) tb_slip_trigger(int'(slip_trigger));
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
