module port_oh
  import otn_pkg::*;
#(
  parameter int PAYLOAD_COLUMNS = 3808
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   mode_10g,
  input  logic                   bmp_10g,
  input  logic                   odu_valid,
  input  logic [31:0]            odu_word,
  input  logic [11:0]            odu_index,
  input  logic                   in_frame,
  output logic                   mf_locked,
  output logic                   mapping_taken,
  output logic [3:0]             slot_valid,
  output logic [3:0][7:0]        slot_byte,
  output logic [2:0]             client_count,
  output logic [3:0][7:0]        client_bytes,
  output jc_event_t [3:0]        odtu_event,
  input  logic [9:0]             oh_rd_addr,
  output logic [7:0]             oh_rd_data
);

  localparam int COLUMNS   = 16 + PAYLOAD_COLUMNS;
  localparam int ROW_WORDS = COLUMNS / 4;

  // the cbr10g fixed stuff is odu2 columns P/2+1 to P/2+16 (1905 to 1920 in
  // the device), which start on a word boundary because P is a multiple of 8
  localparam int STUFF_WORD = PAYLOAD_COLUMNS / 8;

  // input stage, so the position decode below starts from a register
  logic        input_valid;
  logic [31:0] input_word;
  logic [11:0] input_index;
  logic        input_in_frame;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      input_valid    <= 1'b0;
      input_word     <= '0;
      input_index    <= '0;
      input_in_frame <= 1'b0;
    end else begin
      input_valid    <= odu_valid;
      input_word     <= odu_word;
      input_index    <= odu_index;
      input_in_frame <= in_frame;
    end

  logic [3:0][7:0] odu_bytes;

  always_comb
    for (int k = 0; k < 4; k++) odu_bytes[k] = input_word[31-8*k -: 8];

  // position in the frame
  logic [1:0]  row;
  logic [11:0] word;

  always_comb begin
    if (input_index >= 12'(3 * ROW_WORDS))      row = 2'd3;
    else if (input_index >= 12'(2 * ROW_WORDS)) row = 2'd2;
    else if (input_index >= 12'(ROW_WORDS))     row = 2'd1;
    else                                        row = 2'd0;

    case (row)
      2'd3:    word = input_index - 12'(3 * ROW_WORDS);
      2'd2:    word = input_index - 12'(2 * ROW_WORDS);
      2'd1:    word = input_index - 12'(ROW_WORDS);
      default: word = input_index;
    endcase
  end

  logic frame_start, mfas_byte;

  assign frame_start = input_valid && input_index == 12'd0;
  assign mfas_byte   = input_valid && input_in_frame && input_index == 12'd1;

  // mode is taken at the frame start
  logic frame_10g, frame_bmp;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      frame_10g <= 1'b0;
      frame_bmp <= 1'b0;
    end else if (frame_start) begin
      frame_10g <= mode_10g;
      frame_bmp <= bmp_10g;
    end

  // a 10g port that changes its mapping here restarts its channels
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) mapping_taken <= 1'b0;
    else        mapping_taken <= frame_start && frame_10g && mode_10g && bmp_10g != frame_bmp;

  // multiframe counter
  logic [7:0] mf_count;
  logic [7:0] mf_expected;
  logic       mf_loaded;
  logic       mf_miss;
  logic       mf_agree;

  assign mf_expected = mf_count + 8'd1;

  // The first MFAS in frame loads the counter. Flywheeling from a stale count
  // would tag the first decision with a wrong MFAS and give it to the wrong slot.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      mf_count  <= '0;
      mf_loaded <= 1'b0;
      mf_miss   <= 1'b0;
      mf_agree  <= 1'b0;
      mf_locked <= 1'b0;
    end else if (!input_in_frame) begin
      mf_loaded <= 1'b0;
      mf_miss   <= 1'b0;
      mf_agree  <= 1'b0;
      mf_locked <= 1'b0;
    end else if (mfas_byte) begin
      if (!mf_loaded) begin
        mf_count  <= odu_bytes[2];
        mf_loaded <= 1'b1;
        mf_agree  <= 1'b1;
      end else if (odu_bytes[2] == mf_expected) begin
        mf_count <= mf_expected;
        mf_miss  <= 1'b0;
        mf_agree <= 1'b1;
        if (mf_agree) mf_locked <= 1'b1;
      end else if (!mf_miss) begin
        mf_count <= mf_expected;
        mf_miss  <= 1'b1;
        mf_agree <= 1'b0;
      end else begin
        mf_count  <= odu_bytes[2];
        mf_miss   <= 1'b0;
        mf_agree  <= 1'b0;
        mf_locked <= 1'b0;
      end
    end

  // byte roles
  logic [1:0]       phase;
  byte_role_t [3:0] role;
  logic             overhead_word;
  logic             stuff_word;
  logic             njo_word;

  assign phase         = mf_count[1:0];
  assign overhead_word = word < 12'd4;
  assign stuff_word    = frame_10g && word >= 12'(STUFF_WORD) && word < 12'(STUFF_WORD + 4);
  assign njo_word      = row == 2'd3 && word == 12'd3;

  always_comb begin
    for (int k = 0; k < 4; k++)
      role[k] = (overhead_word || stuff_word) ? ROLE_DROP : ROLE_DATA;

    if (word == 12'd3)
      case (row)
        2'd0:    role[3] = ROLE_JC1;
        2'd1:    role[3] = ROLE_JC2;
        2'd2:    role[3] = ROLE_JC3;
        default: role[3] = ROLE_NJO;
      endcase

    if (row == 2'd3 && word == 12'd4) begin
      if (frame_10g) role[0]     = ROLE_PJO1;
      else           role[phase] = ROLE_PJO1;
    end

    if (row == 2'd3 && word == 12'd5 && !frame_10g)
      role[phase] = ROLE_PJO2;
  end

  // engine input stage
  logic             stage_valid;
  logic [3:0][7:0]  stage_bytes;
  byte_role_t [3:0] stage_role;
  logic             stage_njo;
  logic [1:0]       stage_phase;
  logic             stage_10g;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      stage_valid <= 1'b0;
      stage_bytes <= '0;
      stage_role  <= {4{ROLE_DROP}};
      stage_njo   <= 1'b0;
      stage_phase <= '0;
      stage_10g   <= 1'b0;
    end else begin
      stage_valid <= input_valid && input_in_frame && (frame_10g || mf_locked);
      if (input_valid) begin
        stage_bytes <= odu_bytes;
        stage_role  <= role;
        stage_njo   <= njo_word;
        stage_phase <= phase;
        stage_10g   <= frame_10g;
      end
    end

  jc_mode_t        engine_mode;
  logic            engine_valid;
  logic [3:0][7:0] engine_data;
  logic [3:0]      engine_keep;
  jc_event_t       engine_event;

  assign engine_mode = jc_mode_t'(!stage_10g ? JC_ODTU_AMP : (frame_bmp ? JC_BMP : JC_CBR_AMP));

  jc_engine #(.BYTES(4)) engine (
    .clk      (clk),
    .rst_n    (rst_n),
    .mode     (engine_mode),
    .in_valid (stage_valid),
    .in_data  (stage_bytes),
    .in_role  (stage_role),
    .in_mfas  (mf_count),
    .out_valid(engine_valid),
    .out_data (engine_data),
    .out_keep (engine_keep),
    .event_out(engine_event)
  );

  logic       engine_njo;
  logic [1:0] engine_phase;
  logic       engine_10g;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      engine_njo   <= 1'b0;
      engine_phase <= '0;
      engine_10g   <= 1'b0;
    end else begin
      engine_njo   <= stage_njo;
      engine_phase <= stage_phase;
      engine_10g   <= stage_10g;
    end

  // tributary slots, the njo byte goes to the slot of the frame
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      slot_valid <= '0;
      slot_byte  <= '0;
    end else
      for (int t = 0; t < 4; t++)
        if (engine_njo) begin
          slot_valid[t] <= engine_valid && !engine_10g && engine_keep[3] && engine_phase == 2'(t);
          slot_byte[t]  <= engine_data[3];
        end else begin
          slot_valid[t] <= engine_valid && !engine_10g && engine_keep[t];
          slot_byte[t]  <= engine_data[t];
        end

  // 10g compaction
  logic [2:0]      kept_count;
  logic [3:0][7:0] kept_bytes;

  always_comb begin
    kept_count = '0;
    kept_bytes = '0;
    for (int k = 0; k < 4; k++)
      if (engine_keep[k]) begin
        kept_bytes[kept_count[1:0]] = engine_data[k];
        kept_count = kept_count + 3'd1;
      end
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      client_count <= '0;
      client_bytes <= '0;
    end else begin
      client_count <= (engine_valid && engine_10g) ? kept_count : 3'd0;
      client_bytes <= kept_bytes;
    end

  // events
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      odtu_event <= '0;
    else
      for (int t = 0; t < 4; t++)
        if (engine_event.valid && (engine_10g ? t == 0 : engine_event.mfas[1:0] == 2'(t)))
          odtu_event[t] <= engine_event;
        else
          odtu_event[t] <= '0;

  // overhead snapshot, drained one byte per cycle into the store
  logic [3:0][31:0] oh_hold;
  logic             drain_busy;
  logic [4:0]       drain_count;
  logic [1:0]       drain_row;
  logic [7:0]       psi_byte;
  logic [7:0]       psi_addr;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      oh_hold     <= '0;
      drain_busy  <= 1'b0;
      drain_count <= '0;
      drain_row   <= '0;
      psi_byte    <= '0;
      psi_addr    <= '0;
    end else begin
      if (input_valid && input_in_frame && overhead_word)
        oh_hold[word[1:0]] <= input_word;

      if (input_valid && input_in_frame && word == 12'd3) begin
        drain_busy  <= 1'b1;
        drain_count <= '0;
        drain_row   <= row;
        psi_byte    <= odu_bytes[2];
        psi_addr    <= mf_count;
      end else if (drain_busy) begin
        drain_count <= drain_count + 5'd1;
        if (drain_count == 5'd16 || (drain_count == 5'd15 && drain_row != 2'd3))
          drain_busy <= 1'b0;
      end
    end

  logic [9:0] store_addr;
  logic [7:0] store_data;
  logic [7:0] store_rd_data;

  always_comb
    if (drain_count[4]) begin
      store_addr = {2'b00, psi_addr};
      store_data = psi_byte;
    end else begin
      store_addr = {4'b0100, drain_row, drain_count[3:0]};
      store_data = 8'(oh_hold[drain_count[3:2]] >> (24 - 8 * drain_count[1:0]));
    end

  mem_sdp #(.WIDTH(8), .ADDR_WIDTH(10)) store (
    .wr_clk (clk),
    .wr_en  (drain_busy),
    .wr_addr(store_addr),
    .wr_data(store_data),
    .rd_clk (clk),
    .rd_en  (1'b1),
    .rd_addr(oh_rd_addr),
    .rd_data(store_rd_data)
  );

  // The silicon memory leaves a read of the byte written in the same cycle
  // undefined, so that byte is forwarded from the write port.
  logic       forward;
  logic [7:0] forward_data;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      forward      <= 1'b0;
      forward_data <= '0;
    end else begin
      forward      <= drain_busy && store_addr == oh_rd_addr;
      forward_data <= store_data;
    end

  assign oh_rd_data = forward ? forward_data : store_rd_data;

endmodule
