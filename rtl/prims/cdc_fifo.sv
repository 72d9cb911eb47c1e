// dual-clock fifo with gray pointers. each side takes its own reset at once
// and the other side's reset two edges after catching it, and restarts only
// after both resets have ended. neither side accepts a transfer in reset.
// a pointer that the other side's reset clears passes four registers before
// it reaches the fill, so this side is always in reset by then.
module cdc_fifo #(
  parameter int WIDTH      = 36,
  parameter int ADDR_WIDTH = 9
) (
  input  logic                  wr_clk,
  input  logic                  wr_rst_n,
  input  logic                  wr_en,
  input  logic [WIDTH-1:0]      wr_data,
  output logic                  wr_ready,
  output logic [ADDR_WIDTH:0]   wr_fill,
  output logic                  wr_in_reset,

  input  logic                  rd_clk,
  input  logic                  rd_rst_n,
  input  logic                  rd_en,
  output logic [WIDTH-1:0]      rd_data,
  output logic                  rd_valid,
  output logic                  rd_avail,
  output logic [ADDR_WIDTH:0]   rd_fill,
  output logic                  rd_in_reset
);

  logic wr_side_rst_n;
  logic rd_side_rst_n;

  reset_join wr_reset (.clk(wr_clk), .local_rst_n(wr_rst_n), .remote_rst_n(rd_rst_n), .rst_n(wr_side_rst_n));
  reset_join rd_reset (.clk(rd_clk), .local_rst_n(rd_rst_n), .remote_rst_n(wr_rst_n), .rst_n(rd_side_rst_n));

  assign wr_in_reset = ~wr_side_rst_n;
  assign rd_in_reset = ~rd_side_rst_n;

  function automatic logic [ADDR_WIDTH:0] bin2gray(input logic [ADDR_WIDTH:0] b);
    return b ^ (b >> 1);
  endfunction

  // Gray to binary in two register stages, parity of four-bit groups first.
  // A plain conversion is a ten-deep XOR chain, too slow at 200 MHz.
  localparam int GROUPS = (ADDR_WIDTH + 4) / 4;

  function automatic logic [GROUPS-1:0] group_parity(input logic [ADDR_WIDTH:0] g);
    logic [GROUPS-1:0] parity;
    parity = '0;
    for (int i = 0; i <= ADDR_WIDTH; i++) parity[i / 4] ^= g[i];
    return parity;
  endfunction

  function automatic logic [ADDR_WIDTH:0] gray2bin(input logic [ADDR_WIDTH:0] g,
                                                   input logic [GROUPS-1:0] parity);
    logic [ADDR_WIDTH:0] b;
    for (int i = 0; i <= ADDR_WIDTH; i++) begin
      b[i] = 1'b0;
      for (int j = i; j <= ADDR_WIDTH; j++)
        if (j / 4 == i / 4) b[i] ^= g[j];
      for (int k = i / 4 + 1; k < GROUPS; k++) b[i] ^= parity[k];
    end
    return b;
  endfunction

  logic [ADDR_WIDTH:0] rd_ptr, rd_ptr_gray;

  // write side
  logic [ADDR_WIDTH:0] wr_ptr, wr_ptr_gray;
  (* async_reg = "true" *) logic [ADDR_WIDTH:0] rd_ptr_gray_sync [2];
  logic [ADDR_WIDTH:0] rd_ptr_at_wr;
  logic                do_write;

  always_ff @(posedge wr_clk or negedge wr_side_rst_n)
    if (!wr_side_rst_n) begin
      rd_ptr_gray_sync[0] <= '0;
      rd_ptr_gray_sync[1] <= '0;
    end else begin
      rd_ptr_gray_sync[0] <= rd_ptr_gray;
      rd_ptr_gray_sync[1] <= rd_ptr_gray_sync[0];
    end

  // Fill and ready are registered to keep the subtractor and the compare off
  // the write enable at 200 MHz. Ready then misses the writes of the two
  // cycles before, so it drops two words short of full.
  // The conversion keeps the XOR within a group and the parity of the groups
  // above in separate registers, one LUT deep each. As one function of six
  // inputs it was mapped as a chain four LUTs deep that missed 200 MHz.
  logic [ADDR_WIDTH:0] rd_ptr_gray_held;
  logic [GROUPS-1:0]   rd_ptr_parity;
  logic [ADDR_WIDTH:0] rd_ptr_within;
  logic [ADDR_WIDTH:0] rd_ptr_above;
  logic                wr_room;

  assign rd_ptr_at_wr = rd_ptr_within ^ rd_ptr_above;

  always_ff @(posedge wr_clk or negedge wr_side_rst_n)
    if (!wr_side_rst_n) begin
      rd_ptr_gray_held <= '0;
      rd_ptr_parity    <= '0;
      rd_ptr_within    <= '0;
      rd_ptr_above     <= '0;
      wr_fill          <= '0;
      wr_room          <= 1'b0;
    end else begin
      rd_ptr_gray_held <= rd_ptr_gray_sync[1];
      rd_ptr_parity    <= group_parity(rd_ptr_gray_sync[1]);
      rd_ptr_within    <= gray2bin(rd_ptr_gray_held, '0);
      rd_ptr_above     <= gray2bin('0, rd_ptr_parity);
      wr_fill          <= wr_ptr - rd_ptr_at_wr;
      wr_room          <= wr_fill < (ADDR_WIDTH+1)'(2**ADDR_WIDTH - 2);
    end

  // The reset clears wr_room and every pointer, so ready and avail need no
  // term of the synchronized reset. Synthesis merges the synchronizers of
  // parallel FIFOs, and that one net must not reach each RAM's enable.
  assign wr_ready = wr_room;
  assign do_write = wr_en & wr_ready;

  always_ff @(posedge wr_clk or negedge wr_side_rst_n)
    if (!wr_side_rst_n) begin
      wr_ptr      <= '0;
      wr_ptr_gray <= '0;
    end else if (do_write) begin
      wr_ptr      <= wr_ptr + 1'b1;
      wr_ptr_gray <= bin2gray(wr_ptr + 1'b1);
    end

  // read side
  (* async_reg = "true" *) logic [ADDR_WIDTH:0] wr_ptr_gray_sync [2];
  logic [ADDR_WIDTH:0] wr_ptr_at_rd;
  logic                do_read;

  always_ff @(posedge rd_clk or negedge rd_side_rst_n)
    if (!rd_side_rst_n) begin
      wr_ptr_gray_sync[0] <= '0;
      wr_ptr_gray_sync[1] <= '0;
    end else begin
      wr_ptr_gray_sync[0] <= wr_ptr_gray;
      wr_ptr_gray_sync[1] <= wr_ptr_gray_sync[0];
    end

  logic [ADDR_WIDTH:0] wr_ptr_gray_held;
  logic [GROUPS-1:0]   wr_ptr_parity;

  always_ff @(posedge rd_clk or negedge rd_side_rst_n)
    if (!rd_side_rst_n) begin
      wr_ptr_gray_held <= '0;
      wr_ptr_parity    <= '0;
      wr_ptr_at_rd     <= '0;
    end else begin
      wr_ptr_gray_held <= wr_ptr_gray_sync[1];
      wr_ptr_parity    <= group_parity(wr_ptr_gray_sync[1]);
      wr_ptr_at_rd     <= gray2bin(wr_ptr_gray_held, wr_ptr_parity);
    end

  assign rd_fill      = wr_ptr_at_rd - rd_ptr;
  // equality, not the fill, so no carry chain sits in front of the read enable
  assign rd_avail     = wr_ptr_at_rd != rd_ptr;
  assign do_read      = rd_en & rd_avail;

  always_ff @(posedge rd_clk or negedge rd_side_rst_n)
    if (!rd_side_rst_n) begin
      rd_ptr      <= '0;
      rd_ptr_gray <= '0;
      rd_valid    <= 1'b0;
    end else begin
      rd_valid <= do_read;
      if (do_read) begin
        rd_ptr      <= rd_ptr + 1'b1;
        rd_ptr_gray <= bin2gray(rd_ptr + 1'b1);
      end
    end

  mem_sdp #(.WIDTH(WIDTH), .ADDR_WIDTH(ADDR_WIDTH)) memory (
    .wr_clk (wr_clk),
    .wr_en  (do_write),
    .wr_addr(wr_ptr[ADDR_WIDTH-1:0]),
    .wr_data(wr_data),
    .rd_clk (rd_clk),
    .rd_en  (do_read),
    .rd_addr(rd_ptr[ADDR_WIDTH-1:0]),
    .rd_data(rd_data)
  );

endmodule
