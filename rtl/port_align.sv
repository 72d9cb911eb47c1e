module port_align #(
  parameter int PAYLOAD_COLUMNS = 3808
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic [3:0]        lane_lock,
  input  logic [3:0]        buffer_reset,
  input  logic [3:0][9:0]   buffer_fill,
  input  logic [3:0]        buffer_avail,
  output logic [3:0]        rd_en,
  input  logic [3:0]        rd_valid,
  input  logic [3:0][35:0]  rd_data,
  input  logic              reference_drop,
  output logic              aligned,
  output logic              in_frame,
  output logic              odu_valid,
  output logic [31:0]       odu_word,
  output logic [11:0]       odu_index,
  output logic              fas_error,
  output logic              align_lost,
  output logic              slip_valid,
  output logic [15:0]       slip_value
);

  import otn_pkg::*;

  localparam int COLUMNS = 16 + PAYLOAD_COLUMNS;

  typedef enum logic [1:0] {HUNT, CENTER, READ} align_state_t;

  align_state_t state;
  logic         usable;
  logic         centered;
  logic         drop;

  assign usable = &lane_lock & ~|buffer_reset;

  always_comb begin
    centered = 1'b1;
    for (int l = 0; l < 4; l++)
      if (buffer_fill[l] <= 10'd256) centered = 1'b0;
  end

  // marker fields of the word on each read port
  logic [3:0] is_marker;
  logic [3:0] is_data;

  for (genvar l = 0; l < 4; l++) begin : g_decode
    assign is_marker[l] = rd_data[l][35:32] == HDR_MARKER && rd_data[l][31:24] == MARKER_TAG &&
                          rd_data[l][23:20] == 4'd0;
    assign is_data[l]   = rd_data[l][35:32] == HDR_DATA;
  end

  // marker hunt
  logic [3:0]        held;
  logic [3:0][15:0]  held_sequence;
  logic [3:0][3:0]   held_lane;
  logic [3:0]        ahead;
  logic [3:0]        behind;
  logic [3:0]        hunt_read;

  for (genvar l = 0; l < 4; l++) begin : g_compare
    logic [15:0] difference;
    assign difference = held_sequence[l] - held_sequence[0];
    assign ahead[l]   = difference != 16'd0 && !difference[15];
    assign behind[l]  = difference[15];
    assign hunt_read[l] = state == HUNT && !held[l] && !rd_valid[l] && buffer_avail[l];
  end

  // row read
  // the word read from block ram is registered before any check, which keeps
  // the slow block ram output off the alignment decisions
  logic [1:0]  read_lane;
  logic [1:0]  arrived_lane;
  logic        arrived;
  logic        landed;
  logic [1:0]  landed_lane;
  logic [31:0] landed_word;
  logic        landed_marker;
  logic        landed_data;
  logic        row_marker;
  logic [15:0] expected_sequence;
  logic        marker_ok;
  logic        stream_valid;

  always_comb begin
    rd_en = hunt_read;
    if (state == READ && centered && usable) rd_en[read_lane] = 1'b1;
  end

  always_ff @(posedge clk) begin
    landed_lane   <= arrived_lane;
    landed_word   <= 32'(rd_data[arrived_lane]);
    landed_marker <= is_marker[arrived_lane];
    landed_data   <= is_data[arrived_lane];
  end

  assign marker_ok = landed_word[19:16] == {2'b00, landed_lane} &&
                     landed_word[15:0] == expected_sequence;

  always_comb begin
    drop = 1'b0;
    if (state != HUNT && !usable) drop = 1'b1;
    if (state == READ && landed) begin
      if (landed_lane != 2'd0 && landed_marker != row_marker) drop = 1'b1;
      if (landed_marker && !marker_ok) drop = 1'b1;
      if (!landed_marker && !landed_data) drop = 1'b1;
    end
  end

  assign stream_valid = state == READ && landed && !drop && !landed_marker;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state             <= HUNT;
      held              <= '0;
      read_lane         <= '0;
      arrived_lane      <= '0;
      arrived           <= 1'b0;
      landed            <= 1'b0;
      row_marker        <= 1'b0;
      expected_sequence <= '0;
      align_lost        <= 1'b0;
    end else begin
      align_lost   <= drop;
      arrived      <= state == READ && centered && usable;
      arrived_lane <= read_lane;
      landed       <= arrived && state == READ;

      case (state)
        HUNT: begin
          for (int l = 0; l < 4; l++)
            if (rd_valid[l] && is_marker[l]) held[l] <= 1'b1;

          if (!usable) begin
            held <= '0;
          end else if (&held) begin
            if (|ahead) begin
              held <= ahead;
            end else if (|behind) begin
              held <= ~behind;
            end else if (held_lane[0] == 4'd0 && held_lane[1] == 4'd1 &&
                         held_lane[2] == 4'd2 && held_lane[3] == 4'd3) begin
              state             <= CENTER;
              expected_sequence <= held_sequence[0] + 16'd1;
            end else begin
              held <= '0;
            end
          end else begin
            // a marker still unmatched at three quarters full belongs to
            // another marker period, so it is dropped before the buffer overflows
            for (int l = 0; l < 4; l++)
              if (held[l] && buffer_fill[l] > 10'd384) held[l] <= 1'b0;
          end
        end

        CENTER: begin
          read_lane  <= '0;
          row_marker <= 1'b0;
          if (centered) state <= READ;
        end

        READ: begin
          if (centered && usable) read_lane <= read_lane + 2'd1;
          if (landed && landed_lane == 2'd0) row_marker <= landed_marker;
          if (landed && landed_lane == 2'd3 && landed_marker)
            expected_sequence <= expected_sequence + 16'd1;
        end

        default: state <= HUNT;
      endcase

      if (drop) begin
        state <= HUNT;
        held  <= '0;
      end
    end

  always_ff @(posedge clk)
    for (int l = 0; l < 4; l++)
      if (state == HUNT && rd_valid[l] && is_marker[l]) begin
        held_sequence[l] <= 16'(rd_data[l]);
        held_lane[l]     <= 4'(rd_data[l] >> 16);
      end

  assign aligned = state != HUNT;

  // frame search window, oldest word first
  logic [2:0][31:0] window;
  logic [11:0]      byte_f6;
  logic [11:0]      byte_28;
  logic [1:0]       primed;
  logic             shifted;
  logic [3:0]       match;

  always_ff @(posedge clk)
    if (stream_valid) begin
      window <= {landed_word, window[2:1]};
      for (int b = 0; b < 4; b++) begin
        byte_f6[b] <= byte_f6[b + 4];
        byte_28[b] <= byte_28[b + 4];
        byte_f6[b + 4] <= byte_f6[b + 8];
        byte_28[b + 4] <= byte_28[b + 8];
        byte_f6[b + 8] <= landed_word[31 - 8 * b -: 8] == FAS[47:40];
        byte_28[b + 8] <= landed_word[31 - 8 * b -: 8] == FAS[7:0];
      end
    end

  for (genvar b = 0; b < 4; b++) begin : g_match
    assign match[b] = &byte_f6[b +: 3] & &byte_28[b + 3 +: 3];
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      primed  <= '0;
      shifted <= 1'b0;
    end else begin
      shifted <= stream_valid;
      if (!aligned)                          primed <= '0;
      else if (stream_valid && primed != 2'd3) primed <= primed + 2'd1;
    end

  // frame state
  typedef enum logic [1:0] {SEARCH, VERIFY, FRAMED} frame_state_t;

  frame_state_t frame_state, frame_next;
  logic [1:0]   fas_offset, offset_next;
  logic [11:0]  index, index_step, index_next;
  logic [2:0]   errors, errors_next;
  logic         errored;
  logic [1:0]   found_offset;
  logic         evaluate;
  logic [63:0]  pair;

  assign evaluate   = shifted && primed == 2'd3;
  assign index_step = (index == 12'(COLUMNS - 1)) ? 12'd0 : index + 12'd1;

  always_comb begin
    found_offset = 2'd0;
    for (int b = 3; b >= 0; b--)
      if (match[b]) found_offset = 2'(b);
  end

  always_comb begin
    frame_next  = frame_state;
    offset_next = fas_offset;
    index_next  = index_step;
    errors_next = errors;
    errored     = 1'b0;

    case (frame_state)
      SEARCH:
        if (|match) begin
          frame_next  = VERIFY;
          offset_next = found_offset;
          index_next  = '0;
        end

      VERIFY:
        if (index_step == '0) begin
          if (match[fas_offset]) begin
            frame_next  = FRAMED;
            errors_next = '0;
          end else if (|match) begin
            offset_next = found_offset;
          end else begin
            frame_next = SEARCH;
          end
        end

      default:
        if (index_step == '0) begin
          if (match[fas_offset]) begin
            errors_next = '0;
          end else begin
            errored     = 1'b1;
            errors_next = errors + 3'd1;
            if (errors == 3'd4) frame_next = SEARCH;
          end
        end
    endcase
  end

  assign pair = {window[0], window[1]};

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      frame_state <= SEARCH;
      fas_offset  <= '0;
      index       <= '0;
      errors      <= '0;
      odu_valid   <= 1'b0;
      odu_index   <= '0;
      in_frame    <= 1'b0;
      fas_error   <= 1'b0;
    end else if (!aligned) begin
      frame_state <= SEARCH;
      odu_valid   <= 1'b0;
      in_frame    <= 1'b0;
      fas_error   <= 1'b0;
    end else begin
      odu_valid <= evaluate;
      fas_error <= evaluate & errored;
      if (evaluate) begin
        frame_state <= frame_next;
        fas_offset  <= offset_next;
        index       <= index_next;
        errors      <= errors_next;
        odu_index   <= index_next;
        in_frame    <= frame_next == FRAMED;
      end
    end

  always_ff @(posedge clk)
    if (evaluate) odu_word <= pair[63 - 8 * offset_next -: 32];

  // slip reference
  // A byte count from the frame start of the last acquisition, less its fas
  // offset, advanced by four bytes a word and folded into half a frame either
  // way. A loss of frame keeps it. At a regain of frame the new fas offset is
  // added in the same adder, which gives the slip. The value of the latest
  // counted slip is held until the next one.
  localparam int FRAME_BYTES    = 4 * COLUMNS;
  localparam int REFERENCE_BITS = $clog2(FRAME_BYTES);

  typedef logic signed [REFERENCE_BITS-1:0] reference_t;

  localparam reference_t HALF_FRAME  = reference_t'(2 * COLUMNS);
  localparam reference_t LESS_FRAME  = reference_t'(-FRAME_BYTES);
  localparam reference_t WORD_BYTES  = reference_t'(4);

  reference_t reference;
  reference_t reference_step;
  reference_t reference_sum;
  logic       reference_valid;
  logic       regained;
  logic       wrap;
  logic       fold;
  logic       counted;
  reference_t slip_bytes;

  assign regained = aligned && evaluate && frame_state == VERIFY && frame_next == FRAMED;
  // written as a strict compare, with which the mfs step of abc9 does not
  // abort on this module in the synthesis with the hierarchy kept
  assign wrap     = reference > HALF_FRAME - WORD_BYTES - reference_t'(1);

  // the reference never reaches half a frame, so a regain folds only within
  // the last word before it, where the two low bits tell the byte
  logic [1:0] wrap_byte;

  assign wrap_byte = 2'(reference - (HALF_FRAME - WORD_BYTES));
  assign fold      = wrap && 3'(wrap_byte) + 3'(fas_offset) >= 3'd4;

  // the frame length is a multiple of four, so the offset needs no carry
  always_comb
    if (regained)
      reference_step = fold ? LESS_FRAME | reference_t'(fas_offset) : reference_t'(fas_offset);
    else
      reference_step = wrap ? LESS_FRAME + WORD_BYTES : WORD_BYTES;

  assign reference_sum = reference + reference_step;
  assign counted       = regained && reference_valid && !reference_drop && reference_sum != '0;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      reference       <= '0;
      reference_valid <= 1'b0;
      slip_valid      <= 1'b0;
      slip_bytes      <= '0;
    end else begin
      slip_valid <= counted;
      if (counted)
        slip_bytes <= reference_sum;

      if (regained) begin
        reference       <= WORD_BYTES - reference_t'(fas_offset);
        reference_valid <= !reference_drop;
      end else begin
        if (evaluate)
          reference <= reference_sum;
        if (reference_drop || !aligned)
          reference_valid <= 1'b0;
      end
    end

  assign slip_value = 16'(slip_bytes);

endmodule
