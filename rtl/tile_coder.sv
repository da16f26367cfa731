// Tile coder with its reference reads, write-back and band stream sequencing.
module tile_coder #(
  parameter int NUM_PREDICTORS = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        band_wake,           // from band_buffer
  input  logic        band_done,           // from band_buffer
  input  logic [7:0]  band_frame,          // from band_buffer
  input  logic [3:0]  band_index,          // from band_buffer
  input  logic        band_key,            // from band_buffer
  input  logic        band_sram,           // from band_buffer
  input  logic [19:0] skip_map,            // from band_buffer
  input  logic        skip_valid,          // from band_buffer
  output logic [4:0]  decision_tile,       // to band_buffer
  output logic        decision_take,       // to band_buffer
  input  logic        decision_valid,      // from band_buffer
  input  logic [2:0]  decision_predictor,  // from band_buffer
  input  logic [15:0] decision_params,     // from band_buffer

  output logic        coder_read_req,      // to band_buffer
  output logic        coder_read_sram,     // to band_buffer
  output logic [8:0]  coder_read_addr,     // to band_buffer
  input  logic        coder_read_grant,    // from band_buffer
  input  logic [63:0] band0_rdata,
  input  logic [63:0] band1_rdata,

  output logic        code_req,            // to ref_port
  output logic [3:0]  code_band,           // to ref_port
  output logic [8:0]  code_word,           // to ref_port
  input  logic        code_grant,          // from ref_port
  input  logic        code_valid,          // from ref_port, code_data holds a word
  input  logic [63:0] code_data,           // from ref_port
  output logic        code_pop,            // to ref_port

  output logic        wb_push,             // to ref_port
  output logic [3:0]  wb_band,             // to ref_port
  output logic [8:0]  wb_word,             // to ref_port
  output logic [63:0] wb_data,             // to ref_port
  input  logic        wb_full,             // from ref_port

  output logic        field_valid,         // to bit_packer
  output logic [28:0] field_data,          // to bit_packer, right aligned, zero above field_length
  output logic [4:0]  field_length,        // to bit_packer, 0 to 29 bits
  output logic        field_first,         // to bit_packer, first field of a band stream
  output logic        field_align,         // to bit_packer, pad to a word boundary after the field
  input  logic        field_ready,         // from bit_packer
  input  logic        packer_empty,        // from bit_packer

  output logic        coder_active,        // to bit_packer, root clock enable
  output logic        coder_busy           // to band_buffer
);

  localparam int TILES = 20;
  localparam int DEPTH = 4;
  localparam logic [3:0] RAW = 4'd15;

  localparam logic [1:0] KIND_PIXEL  = 2'd0;
  localparam logic [1:0] KIND_HEADER = 2'd1;
  localparam logic [1:0] KIND_ALIGN  = 2'd2;

  typedef enum logic [2:0] {
    BAND_IDLE,
    BAND_HEADER,
    BAND_SKIP,
    BAND_TILES,
    BAND_DRAIN
  } band_state_t;

  typedef enum logic [1:0] {
    CONSUME_IDLE,
    CONSUME_TILE,
    CONSUME_PIXEL
  } consume_state_t;

  // ROOT CLOCK GATE
  // band_wake rises at least two cycles before band_done, so the clock already runs when a band
  // ends and the first header word leaves in that same cycle.
  logic        gclk;
  logic        gate_enable;
  band_state_t band_state;

  // Open in reset, so the gated flops are also cleared at clock edges if the domain reset
  // starts low, as it can after a random start in simulation.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gate_enable <= 1'b1;
    end else begin
      gate_enable <= band_wake || (band_state != BAND_IDLE);
    end
  end

  clock_gate u_cg_root (
    .clk  (clk),
    .en   (gate_enable),
    .te   (test_mode),
    .gclk (gclk)
  );

  assign coder_active = gate_enable;
  assign coder_busy = (band_state != BAND_IDLE);

  // BAND STATE
  logic        move;
  logic        start_band;
  logic        load_header;
  logic        load_skip;
  logic        pipe_empty;
  logic [7:0]  frame_number;
  logic [3:0]  band_number;
  logic        key;
  logic        sram;
  logic [19:0] coded;
  logic        consume_done;

  assign move = !field_valid || field_ready;
  assign start_band = (band_state == BAND_IDLE) && band_done;
  assign load_header = move && packer_empty && (start_band || (band_state == BAND_HEADER));
  assign load_skip = move && (band_state == BAND_SKIP) && skip_valid;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      band_state <= BAND_IDLE;
    end else begin
      case (band_state)
        BAND_IDLE: begin
          if (band_done) begin
            band_state <= load_header ? BAND_SKIP : BAND_HEADER;
          end
        end
        BAND_HEADER: begin
          if (load_header) begin
            band_state <= BAND_SKIP;
          end
        end
        BAND_SKIP: begin
          if (load_skip) begin
            band_state <= BAND_TILES;
          end
        end
        BAND_TILES: begin
          if (consume_done) begin
            band_state <= BAND_DRAIN;
          end
        end
        BAND_DRAIN: begin
          if (pipe_empty && !field_valid) begin
            band_state <= BAND_IDLE;
          end
        end
        default: band_state <= BAND_IDLE;
      endcase
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      frame_number <= '0;
      band_number <= '0;
      key <= 1'b0;
      sram <= 1'b0;
    end else if (start_band) begin
      frame_number <= band_frame;
      band_number <= band_index;
      key <= band_key;
      sram <= band_sram;
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      coded <= '0;
    end else if (load_skip) begin
      coded <= ~skip_map;
    end
  end

  // BAND HEADER
  // A band that has just ended is taken straight from the band buffer, so its first word leaves
  // in the cycle after the last pixel.
  logic [15:0] frame_header;

  always_comb begin
    if (start_band) begin
      frame_header = {band_frame, band_index, band_key, 3'(NUM_PREDICTORS - 1)};
    end else begin
      frame_header = {frame_number, band_number, key, 3'(NUM_PREDICTORS - 1)};
    end
  end

  // BAND READ WALKER
  logic [4:0] read_tile;
  logic [3:0] read_word;
  logic       read_active;
  logic [2:0] read_reserved;
  logic       read_free;
  logic       read_issue;
  logic       band_pop;

  assign read_free = !coder_read_req || coder_read_grant;
  assign read_issue = read_active && read_free && (read_tile != 5'(TILES)) && coded[read_tile] && (read_reserved - {2'b00, band_pop} < 3'(DEPTH));

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      read_active <= 1'b0;
      read_tile <= '0;
      read_word <= '0;
    end else if (load_skip) begin
      read_active <= 1'b1;
      read_tile <= '0;
      read_word <= '0;
    end else if (read_active) begin
      if (read_tile == 5'(TILES)) begin
        read_active <= 1'b0;
      end else if (!coded[read_tile]) begin
        read_tile <= read_tile + 5'd1;
      end else if (read_issue) begin
        read_word <= read_word + 4'd1;
        if (read_word == 4'd15) begin
          read_tile <= read_tile + 5'd1;
        end
      end
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      coder_read_req <= 1'b0;
      coder_read_addr <= '0;
    end else if (read_free) begin
      coder_read_req <= read_issue;
      if (read_issue) begin
        coder_read_addr <= {read_tile, read_word};
      end
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      read_reserved <= '0;
    end else begin
      read_reserved <= read_reserved + {2'b00, read_issue} - {2'b00, band_pop};
    end
  end

  assign coder_read_sram = sram;

  // BAND WORD QUEUE
  // Read data is in the wrapper's register three cycles after the grant.
  logic [2:0]  band_return;
  logic [63:0] band_queue [DEPTH];
  logic [1:0]  band_head;
  logic [1:0]  band_tail;
  logic [2:0]  band_count;
  logic [63:0] band_word;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      band_return <= '0;
    end else begin
      band_return <= {band_return[1:0], coder_read_req && coder_read_grant};
    end
  end

  logic [63:0] band_rdata;

  assign band_rdata = sram ? band1_rdata : band0_rdata;

  for (genvar i = 0; i < DEPTH; i++) begin : gen_band_entry
    logic        entry_clock;
    logic [63:0] data_q;

    // Open in reset, like the root gate
    clock_gate u_cg_entry (
      .clk  (gclk),
      .en   (!rst_n || (band_return[2] && (band_tail == 2'(i)))),
      .te   (test_mode),
      .gclk (entry_clock)
    );

    always_ff @(posedge entry_clock or negedge rst_n) begin
      if (!rst_n) begin
        data_q <= '0;
      end else begin
        data_q <= band_rdata;
      end
    end

    assign band_queue[i] = data_q;
  end


  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      band_head <= '0;
      band_tail <= '0;
      band_count <= '0;
    end else begin
      if (band_return[2]) begin
        band_tail <= band_tail + 2'd1;
      end
      if (band_pop) begin
        band_head <= band_head + 2'd1;
      end
      band_count <= band_count + {2'b00, band_return[2]} - {2'b00, band_pop};
    end
  end

  assign band_word = band_queue[band_head];

  // CODING READ WALKER
  // Key frames code against zero and read nothing.
  logic [4:0] code_tile;
  logic [3:0] code_index;
  logic       code_active;
  logic [2:0] code_reserved;
  logic       code_free;
  logic       code_issue;

  assign code_free = !code_req || code_grant;
  assign code_issue = code_active && code_free && (code_tile != 5'(TILES)) && coded[code_tile] && (code_reserved - {2'b00, code_pop} < 3'(DEPTH));

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      code_active <= 1'b0;
      code_tile <= '0;
      code_index <= '0;
    end else if (load_skip) begin
      code_active <= !key;
      code_tile <= '0;
      code_index <= '0;
    end else if (code_active) begin
      if (code_tile == 5'(TILES)) begin
        code_active <= 1'b0;
      end else if (!coded[code_tile]) begin
        code_tile <= code_tile + 5'd1;
      end else if (code_issue) begin
        code_index <= code_index + 4'd1;
        if (code_index == 4'd15) begin
          code_tile <= code_tile + 5'd1;
        end
      end
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      code_req <= 1'b0;
      code_word <= '0;
    end else if (code_free) begin
      code_req <= code_issue;
      if (code_issue) begin
        code_word <= {code_tile, code_index};
      end
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      code_reserved <= '0;
    end else begin
      code_reserved <= code_reserved + {2'b00, code_issue} - {2'b00, code_pop};
    end
  end

  assign code_band = band_number;

  // CONSUMER
  consume_state_t consume_state;
  logic [4:0]     consume_tile;
  logic [3:0]     consume_word;
  logic [1:0]     consume_lane;
  logic           word_ready;
  logic           inject_header;
  logic           inject_pixel;
  logic           inject_align;
  logic           skip_tile;
  logic           word_last;
  logic [2:0]     tile_predictor;
  logic [15:0]    tile_params;
  logic [18:0]    tile_header;

  assign word_ready = (band_count != '0) && (key || code_valid) && ((consume_lane != 2'd3) || !wb_full);
  assign skip_tile = (consume_state == CONSUME_TILE) && (consume_tile != 5'(TILES)) && !coded[consume_tile];
  assign inject_header = move && (consume_state == CONSUME_TILE) && (consume_tile != 5'(TILES)) && coded[consume_tile] && decision_valid;
  assign inject_align = move && (consume_state == CONSUME_TILE) && (consume_tile == 5'(TILES));
  assign inject_pixel = move && (consume_state == CONSUME_PIXEL) && word_ready;
  assign word_last = inject_pixel && (consume_lane == 2'd3);
  assign consume_done = inject_align;

  assign decision_tile = consume_tile;
  assign decision_take = (move && skip_tile) || inject_header;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      consume_state <= CONSUME_IDLE;
      consume_tile <= '0;
      consume_word <= '0;
      consume_lane <= '0;
    end else if (load_skip) begin
      consume_state <= CONSUME_TILE;
      consume_tile <= '0;
    end else if (move) begin
      case (consume_state)
        CONSUME_TILE: begin
          if (inject_align) begin
            consume_state <= CONSUME_IDLE;
          end else if (skip_tile) begin
            consume_tile <= consume_tile + 5'd1;
          end else if (inject_header) begin
            consume_state <= CONSUME_PIXEL;
            consume_word <= '0;
            consume_lane <= '0;
          end
        end
        CONSUME_PIXEL: begin
          if (inject_pixel) begin
            consume_lane <= consume_lane + 2'd1;
            if (consume_lane == 2'd3) begin
              consume_word <= consume_word + 4'd1;
              if (consume_word == 4'd15) begin
                consume_tile <= consume_tile + 5'd1;
                consume_state <= CONSUME_TILE;
              end
            end
          end
        end
        default: consume_state <= CONSUME_IDLE;
      endcase
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      tile_predictor <= '0;
      tile_params <= '0;
      tile_header <= '0;
    end else if (inject_header) begin
      tile_predictor <= decision_predictor;
      tile_params <= decision_params;
      tile_header <= {decision_predictor, decision_params};
    end
  end

  assign band_pop = word_last;
  assign code_pop = word_last && !key;

  // WRITE-BACK
  // Band words hold the differences in sign and magnitude, so each pixel is the reference plus
  // its difference. Key frames code against zero. The word goes to the reference port one cycle
  // after its last pixel, which keeps the sums off the band queue's read path; pushes are at
  // least four cycles apart, so the full flag seen at the last pixel still holds.
  logic        wb_pending;
  logic [8:0]  wb_address;
  logic [63:0] wb_differences;
  logic [55:0] wb_references;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      wb_pending <= 1'b0;
    end else begin
      wb_pending <= word_last;
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      wb_address <= '0;
      wb_differences <= '0;
      wb_references <= '0;
    end else if (word_last) begin
      wb_address <= {consume_tile, consume_word};
      wb_differences <= band_word;
      for (int i = 0; i < 4; i++) begin
        wb_references[14*i +: 14] <= key ? 14'd0 : code_data[16*i +: 14];
      end
    end
  end

  for (genvar i = 0; i < 4; i++) begin : gen_wb_pixel
    logic [13:0] reference_lane;
    logic [13:0] magnitude_lane;

    assign reference_lane = wb_references[14*i +: 14];
    assign magnitude_lane = wb_differences[16*i +: 14];
    assign wb_data[16*i +: 16] = {2'b00, wb_differences[16*i+15] ? (reference_lane - magnitude_lane) : (reference_lane + magnitude_lane)};
  end

  assign wb_push = wb_pending;
  assign wb_band = band_number;
  assign wb_word = wb_address;

  // STAGE 0: DIFFERENCE
  logic [13:0] reference_value;
  logic [15:0] difference_lane;
  logic [3:0]  block_param;

  assign reference_value = key ? 14'd0 : code_data[16*consume_lane +: 14];
  assign difference_lane = band_word[16*consume_lane +: 16];

  always_comb begin
    case (consume_word[3:2])
      2'd0:    block_param = tile_params[15:12];
      2'd1:    block_param = tile_params[11:8];
      2'd2:    block_param = tile_params[7:4];
      default: block_param = tile_params[3:0];
    endcase
  end

  logic                stage0_valid;
  logic [1:0]          stage0_kind;
  logic [13:0]         stage0_reference;
  logic signed [14:0]  stage0_difference;
  logic [2:0]          stage0_row;
  logic [2:0]          stage0_column;
  logic [2:0]          stage0_predictor;
  logic [3:0]          stage0_param;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      stage0_valid <= 1'b0;
      stage0_kind <= KIND_PIXEL;
    end else if (move) begin
      stage0_valid <= inject_pixel || inject_header || inject_align;
      stage0_kind <= inject_align ? KIND_ALIGN : (inject_header ? KIND_HEADER : KIND_PIXEL);
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      stage0_reference <= '0;
      stage0_difference <= '0;
      stage0_row <= '0;
      stage0_column <= '0;
      stage0_predictor <= '0;
      stage0_param <= '0;
    end else if (inject_pixel) begin
      stage0_reference <= reference_value;
      stage0_difference <= difference_lane[15] ? -$signed({1'b0, difference_lane[13:0]}) : $signed({1'b0, difference_lane[13:0]});
      stage0_row <= consume_word[3:1];
      stage0_column <= {consume_word[0], consume_lane};
      stage0_predictor <= tile_predictor;
      stage0_param <= block_param;
    end
  end

  // STAGE 1: PREDICTION
  // The row buffer keeps the previous tile row, and upleft is the up value of the pixel before.
  logic signed [14:0] row_buffer [8];
  logic signed [14:0] left_previous;
  logic signed [14:0] up_previous;
  logic signed [14:0] left;
  logic signed [14:0] up;
  logic signed [14:0] upleft;
  logic signed [14:0] prediction;
  logic               stage0_pixel_moves;

  assign stage0_pixel_moves = move && stage0_valid && (stage0_kind == KIND_PIXEL);
  assign left = (stage0_column != 3'd0) ? left_previous : 15'sd0;
  assign up = (stage0_row != 3'd0) ? row_buffer[stage0_column] : 15'sd0;
  assign upleft = (stage0_column != 3'd0) ? up_previous : 15'sd0;

  predictor #(
    .NUM_PREDICTORS (NUM_PREDICTORS)
  ) u_predictor (
    .select     (stage0_predictor),
    .left       (left),
    .up         (up),
    .upleft     (upleft),
    .prediction (prediction)
  );

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 8; i++) begin
        row_buffer[i] <= '0;
      end
      left_previous <= '0;
      up_previous <= '0;
    end else if (stage0_pixel_moves) begin
      row_buffer[stage0_column] <= stage0_difference;
      left_previous <= stage0_difference;
      up_previous <= up;
    end
  end

  logic               stage1_valid;
  logic [1:0]         stage1_kind;
  logic [13:0]        stage1_pixel;
  logic signed [14:0] stage1_difference;
  logic signed [14:0] stage1_prediction;
  logic [3:0]         stage1_param;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage1_kind <= KIND_PIXEL;
    end else if (move) begin
      stage1_valid <= stage0_valid;
      stage1_kind <= stage0_kind;
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_pixel <= '0;
      stage1_difference <= '0;
      stage1_prediction <= '0;
      stage1_param <= '0;
    end else if (stage0_pixel_moves) begin
      stage1_pixel <= 14'($signed({1'b0, stage0_reference}) + stage0_difference);
      stage1_difference <= stage0_difference;
      stage1_prediction <= prediction;
      stage1_param <= stage0_param;
    end
  end

  // STAGE 2: MAPPED RESIDUAL
  logic signed [15:0] residual;
  logic [15:0]        mapped;
  logic               stage1_pixel_moves;

  assign stage1_pixel_moves = move && stage1_valid && (stage1_kind == KIND_PIXEL);
  assign residual = 16'(stage1_difference) - 16'(stage1_prediction);
  assign mapped = {residual[14:0], 1'b0} ^ {16{residual[15]}};

  logic        stage2_valid;
  logic [1:0]  stage2_kind;
  logic [13:0] stage2_pixel;
  logic [15:0] stage2_mapped;
  logic [3:0]  stage2_param;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
      stage2_kind <= KIND_PIXEL;
    end else if (move) begin
      stage2_valid <= stage1_valid;
      stage2_kind <= stage1_kind;
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      stage2_pixel <= '0;
      stage2_mapped <= '0;
      stage2_param <= '0;
    end else if (stage1_pixel_moves) begin
      stage2_pixel <= stage1_pixel;
      stage2_mapped <= mapped;
      stage2_param <= stage1_param;
    end
  end

  // STAGE 3: CODE FIELD
  // A Rice code is m >> k ones, a zero and the k low bits of m. The chosen k keeps m >> k at 16
  // or less, so five bits of the quotient are enough.
  function automatic logic [28:0] thermometer(input logic [4:0] count);
    for (int i = 0; i < 29; i++) begin
      thermometer[i] = (5'(i) < count);
    end
  endfunction

  logic [4:0]  quotient;
  logic [4:0]  rice_length;
  logic [28:0] rice_code;
  logic [28:0] code_field;
  logic [4:0]  code_length;

  assign quotient = 5'(stage2_mapped >> stage2_param);
  assign rice_length = quotient + 5'd1 + {1'b0, stage2_param};
  assign rice_code = (thermometer(rice_length) & ~thermometer({1'b0, stage2_param} + 5'd1)) | ({13'd0, stage2_mapped} & thermometer({1'b0, stage2_param}));

  always_comb begin
    code_field = '0;
    code_length = '0;
    case (stage2_kind)
      KIND_HEADER: begin
        code_field = {10'd0, tile_header};
        code_length = 5'd19;
      end
      KIND_PIXEL: begin
        if (stage2_param == RAW) begin
          code_field = {15'd0, stage2_pixel};
          code_length = 5'd14;
        end else begin
          code_field = rice_code;
          code_length = rice_length;
        end
      end
      default: begin
        code_field = '0;
        code_length = '0;
      end
    endcase
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      field_valid <= 1'b0;
      field_data <= '0;
      field_length <= '0;
      field_first <= 1'b0;
      field_align <= 1'b0;
    end else if (move) begin
      field_valid <= load_header || load_skip || stage2_valid;
      field_first <= load_header;
      if (load_header) begin
        field_data <= {13'd0, frame_header};
        field_length <= 5'd16;
        field_align <= 1'b0;
      end else if (load_skip) begin
        field_data <= {9'd0, skip_map};
        field_length <= 5'd20;
        field_align <= 1'b1;
      end else if (stage2_valid) begin
        field_data <= code_field;
        field_length <= code_length;
        field_align <= (stage2_kind == KIND_ALIGN);
      end
    end
  end

  assign pipe_empty = !stage0_valid && !stage1_valid && !stage2_valid && (consume_state == CONSUME_IDLE);

endmodule
