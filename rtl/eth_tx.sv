module eth_tx (
  input  logic        clk,
  input  logic        rst_n,

  // one frame waiting besides the one being sent
  input  logic        push,
  input  logic        push_arp,
  input  logic        push_reset_after,
  input  logic [47:0] push_dst_mac,
  input  logic [31:0] push_dst_ip,
  input  logic [15:0] push_dst_port,
  input  logic [47:0] push_src_mac,
  input  logic [31:0] push_src_ip,
  input  logic [31:0] push_session,
  input  logic [15:0] push_sequence,
  input  logic [7:0]  push_opcode,
  input  logic [7:0]  push_status,
  input  logic [8:0]  push_count,
  input  logic [1:0]  push_slot,
  output logic        full,
  output logic        pending_uses_slot,
  output logic [1:0]  pending_slot,
  output logic        current_uses_slot,
  output logic [1:0]  current_slot,

  // reply words
  output logic        item_rd_en,
  output logic [9:0]  item_rd_addr,
  input  logic [31:0] item_rd_data,

  output logic [7:0]  eth_txd,
  output logic [1:0]  eth_tx_ctl,
  output logic        frame_sent,
  output logic        reset_reply_sent
);

  localparam logic [15:0] MGMT_PORT = 16'd4660;
  localparam int HEADER_BYTES = 52;
  localparam int MIN_BYTES    = 60;
  localparam int GAP_BYTES    = 12;

  function automatic logic [31:0] crc_byte(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] next;
    next = crc;
    for (int i = 0; i < 8; i++)
      next = (next >> 1) ^ ((next[0] ^ data[i]) ? 32'hEDB88320 : 32'h0);
    return next;
  endfunction

  // waiting frame
  logic        pending_valid;
  logic        pending_arp;
  logic        pending_reset_after;
  logic [47:0] pending_dst_mac;
  logic [31:0] pending_dst_ip;
  logic [15:0] pending_dst_port;
  logic [47:0] pending_src_mac;
  logic [31:0] pending_src_ip;
  logic [31:0] pending_session;
  logic [15:0] pending_sequence;
  logic [7:0]  pending_opcode;
  logic [7:0]  pending_status;
  logic [8:0]  pending_count;

  // frame being sent
  logic        current_valid;
  logic        current_arp;
  logic        current_reset_after;
  logic [47:0] current_dst_mac;
  logic [31:0] current_dst_ip;
  logic [15:0] current_dst_port;
  logic [47:0] current_src_mac;
  logic [31:0] current_src_ip;
  logic [31:0] current_session;
  logic [15:0] current_sequence;
  logic [7:0]  current_opcode;
  logic [7:0]  current_status;
  logic [8:0]  current_count;
  logic [8:0]  current_last;
  logic [15:0] udp_length;
  logic [15:0] ip_length;

  typedef enum logic [2:0] {IDLE, PREPARE, PREAMBLE, HEADER, ITEMS, PAD, CHECK, GAP} tx_state_t;

  tx_state_t tx_state;
  logic      take;

  assign full              = pending_valid;
  assign pending_uses_slot = pending_valid && !pending_arp;
  assign current_uses_slot = current_valid && !current_arp;
  assign take              = tx_state == IDLE && pending_valid;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      pending_valid       <= 1'b0;
      pending_arp         <= 1'b0;
      pending_reset_after <= 1'b0;
      pending_dst_mac     <= '0;
      pending_dst_ip      <= '0;
      pending_dst_port    <= '0;
      pending_src_mac     <= '0;
      pending_src_ip      <= '0;
      pending_session     <= '0;
      pending_sequence    <= '0;
      pending_opcode      <= '0;
      pending_status      <= '0;
      pending_count       <= '0;
      pending_slot        <= '0;
    end else if (push && !pending_valid) begin
      pending_valid       <= 1'b1;
      pending_arp         <= push_arp;
      pending_reset_after <= push_reset_after;
      pending_dst_mac     <= push_dst_mac;
      pending_dst_ip      <= push_dst_ip;
      pending_dst_port    <= push_dst_port;
      pending_src_mac     <= push_src_mac;
      pending_src_ip      <= push_src_ip;
      pending_session     <= push_session;
      pending_sequence    <= push_sequence;
      pending_opcode      <= push_opcode;
      pending_status      <= push_status;
      pending_count       <= push_arp ? 9'd0 : push_count;
      pending_slot        <= push_slot;
    end else if (take) begin
      pending_valid <= 1'b0;
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      current_arp         <= 1'b0;
      current_reset_after <= 1'b0;
      current_dst_mac     <= '0;
      current_dst_ip      <= '0;
      current_dst_port    <= '0;
      current_src_mac     <= '0;
      current_src_ip      <= '0;
      current_session     <= '0;
      current_sequence    <= '0;
      current_opcode      <= '0;
      current_status      <= '0;
      current_count       <= '0;
      current_last        <= '0;
      udp_length          <= '0;
      ip_length           <= '0;
      current_slot        <= '0;
    end else if (take) begin
      current_arp         <= pending_arp;
      current_reset_after <= pending_reset_after;
      current_dst_mac     <= pending_dst_mac;
      current_dst_ip      <= pending_dst_ip;
      current_dst_port    <= pending_dst_port;
      current_src_mac     <= pending_src_mac;
      current_src_ip      <= pending_src_ip;
      current_session     <= pending_session;
      current_sequence    <= pending_sequence;
      current_opcode      <= pending_opcode;
      current_status      <= pending_status;
      current_count       <= pending_count;
      current_last        <= pending_count + 9'd1;
      udp_length          <= {5'b0, pending_count, 2'b00} + 16'd18;
      ip_length           <= {5'b0, pending_count, 2'b00} + 16'd38;
      current_slot        <= pending_slot;
    end

  // header checksum
  logic [19:0] checksum_sum;
  logic [79:0] checksum_words;
  logic [2:0]  step;
  logic        folding;

  // header bytes, first byte in the top bits
  logic [8*HEADER_BYTES-1:0] arp_header;
  logic [8*HEADER_BYTES-1:0] udp_header;
  logic [15:0]               ip_checksum;

  assign ip_checksum = ~checksum_sum[15:0];

  assign arp_header = {current_dst_mac, current_src_mac, 16'h0806,
                       16'h0001, 16'h0800, 8'd6, 8'd4, 16'h0002,
                       current_src_mac, current_src_ip, current_dst_mac, current_dst_ip,
                       80'h0};

  assign udp_header = {current_dst_mac, current_src_mac, 16'h0800,
                       16'h4500, ip_length, 16'h0000, 16'h4000, 8'd64, 8'd17, ip_checksum,
                       current_src_ip, current_dst_ip,
                       MGMT_PORT, current_dst_port, udp_length, 16'h0000,
                       current_session, current_sequence, current_opcode, current_status,
                       7'b0, current_count};

  // byte sequencer
  logic [8*HEADER_BYTES-1:0] header_shift;
  logic [31:0] item_word;
  logic [31:0] item_next;
  logic [8:0]  item_index;
  logic [1:0]  item_byte;
  logic [10:0] frame_index;
  logic [3:0]  counter;
  logic        start_byte;
  logic        out_valid;
  logic        out_data;
  logic        out_check;
  logic [7:0]  out_byte;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      tx_state         <= IDLE;
      current_valid    <= 1'b0;
      checksum_sum     <= '0;
      checksum_words   <= '0;
      step             <= '0;
      folding          <= 1'b0;
      item_word        <= '0;
      item_next        <= '0;
      item_index       <= '0;
      item_byte        <= '0;
      frame_index      <= '0;
      counter          <= '0;
      item_rd_en       <= 1'b0;
      item_rd_addr     <= '0;
      start_byte       <= 1'b0;
      out_valid        <= 1'b0;
      out_data         <= 1'b0;
      out_check        <= 1'b0;
      out_byte         <= '0;
      frame_sent       <= 1'b0;
      reset_reply_sent <= 1'b0;
    end else begin
      item_rd_en       <= 1'b0;
      start_byte       <= 1'b0;
      out_valid        <= 1'b0;
      out_data         <= 1'b0;
      out_check        <= 1'b0;
      out_byte         <= '0;
      frame_sent       <= 1'b0;
      reset_reply_sent <= 1'b0;

      // the block ram output is registered once before use, so a word is
      // read at least two cycles before it is loaded
      item_next <= item_rd_data;

      case (tx_state)
        IDLE:
          if (take) begin
            tx_state       <= PREPARE;
            current_valid  <= 1'b1;
            checksum_sum   <= 20'h0C511;
            checksum_words <= {{5'b0, pending_count, 2'b00} + 16'd38, pending_src_ip, pending_dst_ip};
            step           <= '0;
            folding        <= 1'b0;
          end

        // sum of 0x4500, 0x4000, 0x4011 and the five changing words, then folds
        PREPARE: begin
          step           <= step + 1'b1;
          folding        <= step >= 3'd4;
          checksum_words <= checksum_words << 16;
          if (!folding)
            checksum_sum <= checksum_sum + {4'b0, checksum_words[79:64]};
          else
            checksum_sum <= {4'b0, checksum_sum[15:0]} + {16'b0, checksum_sum[19:16]};
          if (step == 3'd7) begin
            tx_state     <= PREAMBLE;
            item_rd_en   <= 1'b1;
            item_rd_addr <= {current_slot, 8'd0};
            item_index   <= 9'd1;
            counter      <= '0;
            start_byte   <= 1'b1;
          end
        end

        PREAMBLE: begin
          out_valid <= 1'b1;
          out_byte  <= counter == 4'd7 ? 8'hD5 : 8'h55;
          counter   <= counter + 1'b1;
          if (counter == 4'd7) begin
            tx_state    <= HEADER;
            frame_index <= '0;
          end
        end

        HEADER: begin
          out_valid    <= 1'b1;
          out_data     <= 1'b1;
          out_byte     <= header_shift[8*HEADER_BYTES-1 -: 8];
          frame_index  <= frame_index + 1'b1;
          if (frame_index == 11'(HEADER_BYTES - 1)) begin
            tx_state     <= tx_state_t'(current_count != '0 ? ITEMS : PAD);
            item_word    <= item_next;
            item_byte    <= '0;
            item_rd_en   <= 1'b1;
            item_rd_addr <= {current_slot, item_index[7:0]};
            item_index   <= item_index + 1'b1;
          end
        end

        ITEMS: begin
          out_valid   <= 1'b1;
          out_data    <= 1'b1;
          out_byte    <= item_word[31:24];
          item_word   <= item_word << 8;
          item_byte   <= item_byte + 1'b1;
          frame_index <= frame_index + 1'b1;
          if (item_byte == 2'd3) begin
            if (item_index == current_last) begin
              tx_state <= tx_state_t'(frame_index < 11'(MIN_BYTES - 1) ? PAD : CHECK);
              counter  <= '0;
            end else begin
              item_word    <= item_next;
              item_rd_en   <= 1'b1;
              item_rd_addr <= {current_slot, item_index[7:0]};
              item_index   <= item_index + 1'b1;
            end
          end
        end

        PAD: begin
          out_valid   <= 1'b1;
          out_data    <= 1'b1;
          frame_index <= frame_index + 1'b1;
          if (frame_index == 11'(MIN_BYTES - 1)) begin
            tx_state <= CHECK;
            counter  <= '0;
          end
        end

        CHECK: begin
          out_valid <= 1'b1;
          out_check <= 1'b1;
          counter   <= counter + 1'b1;
          if (counter == 4'd3) begin
            tx_state <= GAP;
            counter  <= '0;
          end
        end

        default: begin
          counter <= counter + 1'b1;
          if (counter == 4'(GAP_BYTES - 1)) begin
            tx_state         <= IDLE;
            current_valid    <= 1'b0;
            frame_sent       <= 1'b1;
            reset_reply_sent <= current_reset_after;
          end
        end
      endcase
    end

  // The header register loads in the last preamble cycle and shifts in every
  // other cycle. Its 416 selects then come from one register, not from the
  // state decode, which they pulled away from the control logic.
  logic header_load;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) header_load <= 1'b0;
    else        header_load <= tx_state == PREAMBLE && counter == 4'd6;

  always_ff @(posedge clk)
    if (header_load) header_shift <= current_arp ? arp_header : udp_header;
    else             header_shift <= header_shift << 8;

  // output register and frame check sequence
  logic [31:0] crc;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      crc        <= '1;
      eth_txd    <= '0;
      eth_tx_ctl <= '0;
    end else begin
      eth_tx_ctl <= {out_valid, out_valid};
      eth_txd    <= out_check ? ~crc[7:0] : out_byte;
      if (start_byte)     crc <= '1;
      else if (out_data)  crc <= crc_byte(crc, out_byte);
      else if (out_check) crc <= crc >> 8;
    end

endmodule
