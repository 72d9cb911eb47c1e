module chan_demap
  import otn_pkg::*;
#(
  parameter int PAYLOAD_COLUMNS = 3808
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        reference_drop,
  input  logic        mode_10g,
  input  logic        bmp,
  input  logic        odu1_valid,
  input  logic [7:0]  odu1_byte,
  input  logic        client_valid,
  input  logic [7:0]  client_byte,
  output logic        odu1_in_frame,
  output jc_event_t   opu_event,
  output logic        slip_valid,
  output logic [15:0] slip_value,
  output logic        wr_valid,
  output logic [31:0] wr_word
);

  localparam int COLUMNS = 16 + PAYLOAD_COLUMNS;

  typedef enum logic [1:0] {
    FRAME_SEARCH,
    FRAME_PRESYNC,
    FRAME_LOCKED
  } frame_state_t;

  frame_state_t frame_state;
  logic         byte_valid;
  logic [39:0]  window;
  logic         fas_hit;
  logic [11:0]  column;
  logic [1:0]   row;
  logic         fas_end;
  logic         last_column;
  logic [2:0]   fas_errors;
  logic [7:0]   mfas;

  assign byte_valid  = odu1_valid && !mode_10g && !clear;
  assign fas_hit     = {window, odu1_byte} == FAS;
  assign fas_end     = row == 2'd0 && column == 12'd5;
  assign last_column = column == 12'(COLUMNS - 1);

  // odu1 framer, column and row give the position of the byte now at the input
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      frame_state <= FRAME_SEARCH;
      window      <= '0;
      column      <= '0;
      row         <= '0;
      fas_errors  <= '0;
      mfas        <= '0;
    end else if (clear) begin
      frame_state <= FRAME_SEARCH;
      window      <= '0;
      column      <= '0;
      row         <= '0;
      fas_errors  <= '0;
    end else if (byte_valid) begin
      window <= {window[31:0], odu1_byte};

      if (last_column) begin
        column <= '0;
        row    <= row + 2'd1;
      end else
        column <= column + 12'd1;

      if (row == 2'd0 && column == 12'd6)
        mfas <= odu1_byte;

      case (frame_state)
        FRAME_SEARCH:
          if (fas_hit) begin
            frame_state <= FRAME_PRESYNC;
            column      <= 12'd6;
            row         <= 2'd0;
          end
        FRAME_PRESYNC:
          if (fas_end) frame_state <= frame_state_t'(fas_hit ? FRAME_LOCKED : FRAME_SEARCH);
        default:
          if (fas_end) begin
            if (fas_hit)
              fas_errors <= '0;
            else if (fas_errors == 3'd4) begin
              frame_state <= FRAME_SEARCH;
              fas_errors  <= '0;
            end else
              fas_errors <= fas_errors + 3'd1;
          end
      endcase
    end

  assign odu1_in_frame = mode_10g || frame_state == FRAME_LOCKED;

  // slip reference
  // The reference counts every slot byte, also while the channel is cleared.
  // It holds the predicted position less that of the last fas byte, folded
  // into half a frame either way, so at a regain of frame it is the slip.
  // The value of the latest counted slip is held until the next one.
  localparam int FRAME_BYTES    = 4 * COLUMNS;
  localparam int REFERENCE_BITS = $clog2(FRAME_BYTES);

  logic signed [REFERENCE_BITS-1:0] reference;
  logic                             reference_valid;
  logic                             regained;
  logic                             counted;
  logic signed [REFERENCE_BITS-1:0] slip_bytes;

  assign regained = byte_valid && frame_state == FRAME_PRESYNC && fas_end && fas_hit;
  assign counted  = regained && reference_valid && !reference_drop && reference != '0;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      reference       <= '0;
      reference_valid <= 1'b0;
      slip_valid      <= 1'b0;
      slip_bytes      <= '0;
    end else begin
      slip_valid <= counted;
      if (counted)
        slip_bytes <= reference;

      if (regained) begin
        reference       <= REFERENCE_BITS'(1);
        reference_valid <= !reference_drop;
      end else begin
        if (odu1_valid)
          reference <= reference == REFERENCE_BITS'(2 * COLUMNS - 1) ? REFERENCE_BITS'(-2 * COLUMNS)
                                                                     : reference + 1'b1;
        if (reference_drop)
          reference_valid <= 1'b0;
      end
    end

  assign slip_value = 16'(slip_bytes);

  // opu1 byte roles
  byte_role_t role;

  always_comb
    if (column < 12'd15)
      role = ROLE_DROP;
    else if (column == 12'd15)
      case (row)
        2'd0:    role = ROLE_JC1;
        2'd1:    role = ROLE_JC2;
        2'd2:    role = ROLE_JC3;
        default: role = ROLE_NJO;
      endcase
    else if (column == 12'd16 && row == 2'd3)
      role = ROLE_PJO1;
    else
      role = ROLE_DATA;

  logic       engine_valid;
  logic [7:0] engine_byte;
  logic       engine_keep;

  jc_engine #(.BYTES(1)) engine (
    .clk      (clk),
    .rst_n    (rst_n),
    .mode     (jc_mode_t'(bmp ? JC_BMP : JC_CBR_AMP)),
    .in_valid (byte_valid && frame_state == FRAME_LOCKED),
    .in_data  (odu1_byte),
    .in_role  (role),
    .in_mfas  (mfas),
    .out_valid(engine_valid),
    .out_data (engine_byte),
    .out_keep (engine_keep),
    .event_out(opu_event)
  );

  // byte packer, 10g bytes bypass the framer and the engine
  logic       pack_valid;
  logic [7:0] pack_byte;
  logic [1:0] pack_count;
  logic [23:0] pack_word;

  assign pack_valid = mode_10g ? client_valid : engine_valid && engine_keep;
  assign pack_byte  = mode_10g ? client_byte : engine_byte;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      pack_count <= '0;
      pack_word  <= '0;
      wr_valid   <= 1'b0;
      wr_word    <= '0;
    end else if (clear) begin
      pack_count <= '0;
      wr_valid   <= 1'b0;
    end else begin
      wr_valid <= 1'b0;
      if (pack_valid) begin
        pack_word  <= {pack_word[15:0], pack_byte};
        pack_count <= pack_count + 2'd1;
        if (pack_count == 2'd3) begin
          wr_valid <= 1'b1;
          wr_word  <= {pack_word, pack_byte};
        end
      end
    end

endmodule
