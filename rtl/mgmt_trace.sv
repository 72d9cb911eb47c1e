module mgmt_trace (
  // management side
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cold_n,
  input  logic        start,
  input  logic [23:0] start_addr,
  input  logic [8:0]  word_count,
  output logic        result,
  output logic        refused,
  output logic        in_reset,
  input  logic        data_pop,
  output logic        data_avail,
  output logic [31:0] data_word,

  // sdram side
  input  logic        sdram_clk,
  input  logic        sdram_rst_n,
  input  logic        sdram_cold_n,
  output logic        trace_rd_valid,
  output logic [23:0] trace_rd_addr,
  output logic [8:0]  trace_rd_count,
  input  logic        trace_rd_ack,
  input  logic        trace_rd_busy,
  input  logic        trace_data_valid,
  input  logic [31:0] trace_data
);

  // each side takes its own reset at once and the other side's at an edge of
  // its own clock, so no register of either side is torn by the other reset
  logic local_rst_n;
  logic remote_rst_n;

  reset_join local_reset  (.clk(clk),       .local_rst_n(rst_n),       .remote_rst_n(sdram_rst_n), .rst_n(local_rst_n));
  reset_join remote_reset (.clk(sdram_clk), .local_rst_n(sdram_rst_n), .remote_rst_n(rst_n),       .rst_n(remote_rst_n));

  assign in_reset = !local_rst_n;

  // request, held until the acknowledge returns
  logic        wanted;
  logic        request;
  logic        acknowledge;
  logic        acknowledge_seen;
  logic        remote_busy;
  logic [23:0] held_addr;
  logic [8:0]  held_count;

  sync_bit acknowledge_sync (.clk(clk), .rst_n(local_rst_n), .d(acknowledge), .q(acknowledge_seen));

  // The held address, count and busy flag reset at power-on alone. Cleared by
  // a domain reset, they could change while the other side is taking them.
  always_ff @(posedge clk or negedge cold_n)
    if (!cold_n) begin
      held_addr  <= '0;
      held_count <= '0;
    end else if (start) begin
      held_addr  <= start_addr;
      held_count <= word_count;
    end

  // a reset of either side drops the request, which the engine then answers busy
  always_ff @(posedge clk or negedge local_rst_n)
    if (!local_rst_n) begin
      wanted  <= 1'b0;
      request <= 1'b0;
      result  <= 1'b0;
      refused <= 1'b0;
    end else begin
      result  <= 1'b0;
      refused <= 1'b0;
      if (start) wanted <= 1'b1;
      if (request) begin
        if (acknowledge_seen) begin
          request <= 1'b0;
          wanted  <= 1'b0;
          result  <= 1'b1;
          refused <= remote_busy;
        end
      end else begin
        request <= wanted && !acknowledge_seen && !result;
      end
    end

  // sdram side
  // Both levels return to zero in reset, which the other side takes as the
  // end of a transfer, so a level that a reset clears is never taken as a
  // new request or acknowledge.
  logic request_seen;

  sync_bit request_sync (.clk(sdram_clk), .rst_n(remote_rst_n), .d(request), .q(request_seen));

  always_ff @(posedge sdram_clk or negedge remote_rst_n)
    if (!remote_rst_n) begin
      trace_rd_valid <= 1'b0;
      trace_rd_addr  <= '0;
      trace_rd_count <= '0;
      acknowledge    <= 1'b0;
    end else if (trace_rd_valid) begin
      if (trace_rd_ack) begin
        trace_rd_valid <= 1'b0;
        acknowledge    <= 1'b1;
      end
    end else if (request_seen && !acknowledge) begin
      trace_rd_valid <= 1'b1;
      trace_rd_addr  <= held_addr;
      trace_rd_count <= held_count;
    end else if (!request_seen) begin
      acknowledge <= 1'b0;
    end

  always_ff @(posedge sdram_clk or negedge sdram_cold_n)
    if (!sdram_cold_n)                       remote_busy <= 1'b0;
    else if (trace_rd_valid && trace_rd_ack) remote_busy <= trace_rd_busy;

  // data back
  // at most 256 words are outstanding against 512 places, so the write side
  // never checks for room and only the write pointer crosses
  localparam int ADDR_WIDTH = 9;

  function automatic logic [ADDR_WIDTH:0] bin2gray(input logic [ADDR_WIDTH:0] b);
    return b ^ (b >> 1);
  endfunction

  function automatic logic [ADDR_WIDTH:0] gray2bin(input logic [ADDR_WIDTH:0] g);
    logic [ADDR_WIDTH:0] b;
    b[ADDR_WIDTH] = g[ADDR_WIDTH];
    for (int i = ADDR_WIDTH - 1; i >= 0; i--) b[i] = b[i+1] ^ g[i];
    return b;
  endfunction

  logic [ADDR_WIDTH:0] wr_ptr;
  logic [ADDR_WIDTH:0] wr_gray;
  logic                write_valid;
  logic [31:0]         write_word;

  // words are registered on the way in, so the block ram is placed by its
  // own registers and not by the ports
  always_ff @(posedge sdram_clk) write_word <= trace_data;

  always_ff @(posedge sdram_clk or negedge remote_rst_n)
    if (!remote_rst_n) begin
      write_valid <= 1'b0;
      wr_ptr      <= '0;
      wr_gray     <= '0;
    end else begin
      write_valid <= trace_data_valid;
      if (write_valid) begin
        wr_ptr  <= wr_ptr + 1'b1;
        wr_gray <= bin2gray(wr_ptr + 1'b1);
      end
    end

  (* async_reg = "true" *) logic [ADDR_WIDTH:0] wr_gray_sync [2];
  logic [ADDR_WIDTH:0] wr_at_rd;
  logic [ADDR_WIDTH:0] rd_ptr;
  logic [31:0]         memory_word;
  logic [31:0]         landed_word;
  logic [31:0]         carried_word;
  logic                memory_valid;
  logic                landed_valid;
  logic                carried_valid;
  logic                captured_valid;
  logic                head_valid;
  logic                waiting;
  logic                fetch;

  // words go one at a time through the slow block ram output and three
  // registers, six cycles a word, because the block ram can be placed far
  // from the engine. a whole read fits in the fifo, so the sdram side still
  // never waits. the pointer compare is taken a cycle late, which is safe
  // because a fetch blocks the next one for five cycles
  assign fetch      = waiting && !memory_valid && !landed_valid && !carried_valid &&
                      !captured_valid && !head_valid;
  assign data_avail = head_valid;

  always_ff @(posedge clk) begin
    if (memory_valid)  landed_word  <= memory_word;
    if (landed_valid)  carried_word <= landed_word;
    if (carried_valid) data_word    <= carried_word;
  end

  always_ff @(posedge clk or negedge local_rst_n)
    if (!local_rst_n) begin
      wr_gray_sync[0] <= '0;
      wr_gray_sync[1] <= '0;
      wr_at_rd        <= '0;
      rd_ptr          <= '0;
      waiting         <= 1'b0;
      memory_valid    <= 1'b0;
      landed_valid    <= 1'b0;
      carried_valid   <= 1'b0;
      captured_valid  <= 1'b0;
      head_valid      <= 1'b0;
    end else begin
      wr_gray_sync[0] <= wr_gray;
      wr_gray_sync[1] <= wr_gray_sync[0];
      wr_at_rd        <= gray2bin(wr_gray_sync[1]);
      waiting <= wr_at_rd != rd_ptr;
      if (fetch) rd_ptr <= rd_ptr + 1'b1;
      memory_valid   <= fetch;
      landed_valid   <= memory_valid;
      carried_valid  <= landed_valid;
      captured_valid <= carried_valid;
      if (captured_valid) head_valid <= 1'b1;
      else if (data_pop)  head_valid <= 1'b0;
    end

  mem_sdp #(.WIDTH(32), .ADDR_WIDTH(ADDR_WIDTH)) data_memory (
    .wr_clk (sdram_clk),
    .wr_en  (write_valid),
    .wr_addr(wr_ptr[ADDR_WIDTH-1:0]),
    .wr_data(write_word),
    .rd_clk (clk),
    .rd_en  (fetch),
    .rd_addr(rd_ptr[ADDR_WIDTH-1:0]),
    .rd_data(memory_word)
  );

endmodule
