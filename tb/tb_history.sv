import "DPI-C" function void tb_history_bound();
import "DPI-C" function int  tb_history_port(input string path);
import "DPI-C" function void tb_history_start(input int port, input int in_frame);
import "DPI-C" function void tb_history_unit(input int marks, input int triggers);

// frame starts at the framer output, with the state of the frame that begins
module tb_history_align_probe (
  input logic        clk,
  input logic        rst_n,
  input logic        in_frame,
  input logic        odu_valid,
  input logic [11:0] odu_index
);

  int port;
  initial port = tb_history_port($sformatf("%m"));

  always_ff @(posedge clk)
    if (rst_n && odu_valid && odu_index == '0) tb_history_start(port, int'(in_frame));

endmodule

// frame marks that the history unit counts, and its limit triggers
module tb_history_unit_probe (
  input logic        clk,
  input logic        rst_n,
  input logic [3:0]  frame_mark,
  input logic [15:0] limit_trigger
);

  initial tb_history_bound();

  always_ff @(posedge clk)
    if (rst_n && (frame_mark != '0 || limit_trigger != '0)) tb_history_unit(int'(frame_mark), int'(limit_trigger));

endmodule

bind port_align   tb_history_align_probe tb_history (.*);
bind chan_history tb_history_unit_probe  tb_history (.*);
