// Band fill, skip and cost accumulation, predictor decisions and frame control.
module band_buffer #(
  parameter int NUM_PREDICTORS = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        cor_valid,
  input  logic        cor_first,
  input  logic [13:0] cor_data,
  input  logic        cor_abort,
  input  logic        cor_empty,           // with cor_abort, the frame had no pixel

  input  logic [13:0] skip_threshold,
  input  logic        key_request,
  input  logic        bist_finished,

  output logic        band0_req,
  output logic        band0_we,
  output logic [8:0]  band0_addr,
  output logic [63:0] band0_wdata,
  input  logic [63:0] band0_rdata,
  output logic        band1_req,
  output logic        band1_we,
  output logic [8:0]  band1_addr,
  output logic [63:0] band1_wdata,
  input  logic [63:0] band1_rdata,

  output logic        fill_req,            // to ref_port
  output logic [3:0]  fill_band,           // to ref_port
  output logic [8:0]  fill_word,           // to ref_port
  output logic        fill_pop,            // to ref_port
  output logic        fill_flush,          // to ref_port
  input  logic [63:0] fill_data,           // from ref_port

  output logic        band_wake,           // to tile_coder, a band may end within two cycles
  output logic        band_done,           // to tile_coder, last pixel of a band this cycle
  output logic [7:0]  band_frame,          // to tile_coder
  output logic [3:0]  band_index,          // to tile_coder
  output logic        band_key,            // to tile_coder
  output logic        band_sram,           // to tile_coder
  output logic [19:0] skip_map,            // to tile_coder, tile 19 in bit 19
  output logic        skip_valid,          // to tile_coder
  input  logic [4:0]  decision_tile,       // from tile_coder
  input  logic        decision_take,       // from tile_coder
  output logic        decision_valid,      // to tile_coder
  output logic [2:0]  decision_predictor,  // to tile_coder
  output logic [15:0] decision_params,     // to tile_coder, block 0 in bits 15:12

  input  logic        coder_read_req,      // from tile_coder
  input  logic        coder_read_sram,     // from tile_coder
  input  logic [8:0]  coder_read_addr,     // from tile_coder
  output logic        coder_read_grant,    // to tile_coder

  input  logic        coder_busy,          // from tile_coder
  input  logic        packer_busy,         // from bit_packer
  input  logic        ref_busy,            // from ref_port
  output logic        dp_busy
);

  localparam int TILES = 20;
  localparam int LAST_COLUMN = 159;
  localparam int LAST_BAND = 14;
  localparam int LAST_GROUP = 39;
  localparam logic [8:0] DIFFERENCE_BASE = 9'd320;
  localparam logic [16:0] SUM_LIMIT = 17'h1ffff;

  // FRAME CONTROL
  // These registers see every corrected pixel and stay on the ungated clock, because the first
  // pixel of a frame comes without warning.
  logic        accept;
  logic        frame_active;
  logic        key_pending;
  logic        key_now;
  logic        frame_key;
  logic [7:0]  frame_count;
  logic [7:0]  frame_number;
  logic [13:0] threshold;
  logic [13:0] threshold_now;
  logic [3:0]  position_band;
  logic [2:0]  position_line;
  logic [7:0]  position_column;
  logic [2:0]  pixel_line;
  logic [7:0]  pixel_column;
  logic [1:0]  pixel_lane;
  logic        at_band_last;
  logic        fill_sram;

  assign accept = cor_valid && (frame_active || cor_first);
  assign key_now = cor_first ? (key_pending || key_request || frame_active) : frame_key;
  assign threshold_now = cor_first ? skip_threshold : threshold;
  assign pixel_line = cor_first ? 3'd0 : position_line;
  assign pixel_column = cor_first ? 8'd0 : position_column;
  assign pixel_lane = pixel_column[1:0];
  assign at_band_last = (position_line == 3'd7) && (position_column == 8'(LAST_COLUMN));
  assign band_done = cor_valid && frame_active && !cor_first && at_band_last;
  assign band_wake = frame_active && (position_line == 3'd7) && (position_column >= 8'(LAST_COLUMN - 1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      key_pending <= 1'b1;
    end else if (accept && cor_first) begin
      key_pending <= bist_finished;
    end else if (key_request || bist_finished || cor_abort) begin
      key_pending <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_count <= '0;
      frame_number <= '0;
      frame_key <= 1'b1;
      threshold <= '0;
    end else if (accept && cor_first) begin
      frame_count <= frame_count + 8'd1;
      frame_number <= frame_count;
      frame_key <= key_now;
      threshold <= skip_threshold;
    end else if (cor_abort && cor_empty) begin
      frame_count <= frame_count + 8'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_active <= 1'b0;
      position_band <= '0;
      position_line <= '0;
      position_column <= '0;
      fill_sram <= 1'b0;
    end else if (cor_abort) begin
      frame_active <= 1'b0;
    end else if (accept) begin
      frame_active <= !(band_done && (position_band == 4'(LAST_BAND)));
      if (pixel_column == 8'(LAST_COLUMN)) begin
        position_column <= '0;
        position_line <= pixel_line + 3'd1;
      end else begin
        position_column <= pixel_column + 8'd1;
        position_line <= pixel_line;
      end
      if (cor_first) begin
        position_band <= '0;
      end else if (band_done) begin
        position_band <= position_band + 4'd1;
        fill_sram <= !fill_sram;
      end
    end
  end

  assign band_frame = frame_number;
  assign band_index = position_band;
  assign band_key = frame_key;
  assign band_sram = fill_sram;

  // FILL PREFETCH
  // The reference is read four words ahead of the pixels. The last groups of a frame fetch the
  // first four words of the next one unless it is already known to be a key frame, and those
  // words are dropped at the next frame's start if it turns out to be one.
  logic       group_done;
  logic       prefetch_issue;
  logic [3:0] prefetch_band;
  logic [2:0] prefetch_line;
  logic [5:0] prefetch_group;
  logic       prefetch_next;

  assign group_done = accept && (pixel_lane == 2'd3);
  assign prefetch_issue = group_done && (prefetch_next ? !key_pending : !key_now);
  assign fill_pop = group_done && !key_now;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prefetch_band <= '0;
      prefetch_line <= '0;
      prefetch_group <= '0;
      prefetch_next <= 1'b0;
    end else if (accept && cor_first) begin
      prefetch_band <= '0;
      prefetch_line <= '0;
      prefetch_group <= 6'd4;
      prefetch_next <= 1'b0;
    end else if (group_done) begin
      if (prefetch_group == 6'(LAST_GROUP)) begin
        prefetch_group <= '0;
        prefetch_line <= prefetch_line + 3'd1;
        if (prefetch_line == 3'd7) begin
          if (prefetch_band == 4'(LAST_BAND)) begin
            prefetch_band <= '0;
            prefetch_next <= 1'b1;
          end else begin
            prefetch_band <= prefetch_band + 4'd1;
          end
        end
      end else begin
        prefetch_group <= prefetch_group + 6'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_req <= 1'b0;
      fill_band <= '0;
      fill_word <= '0;
    end else if (prefetch_issue || fill_req) begin
      fill_req <= prefetch_issue;
      fill_band <= prefetch_band;
      fill_word <= {prefetch_group[5:1], prefetch_line, prefetch_group[0]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_flush <= 1'b0;
    end else begin
      fill_flush <= cor_abort || bist_finished || (accept && cor_first && key_now);
    end
  end

  // STAGE 0: DIFFERENCE AND SKIP TEST
  logic [13:0] reference;
  logic [14:0] difference_up;
  logic [13:0] difference_down;
  logic        pixel_sign;
  logic [13:0] pixel_magnitude;

  assign reference = key_now ? 14'd0 : fill_data[16*pixel_lane +: 14];
  assign difference_up = {1'b0, cor_data} - {1'b0, reference};
  assign difference_down = reference - cor_data;
  assign pixel_sign = difference_up[14];
  assign pixel_magnitude = pixel_sign ? difference_down : difference_up[13:0];

  logic        stage0_valid;
  logic        stage0_sign;
  logic [13:0] stage0_magnitude;
  logic        stage0_skip;
  logic [2:0]  stage0_line;
  logic [7:0]  stage0_column;
  logic        stage0_sram;
  logic        stage0_key;
  logic        stage0_band_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage0_valid <= 1'b0;
    end else if (accept || stage0_valid) begin
      stage0_valid <= accept;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage0_sign <= 1'b0;
      stage0_magnitude <= '0;
      stage0_skip <= 1'b0;
      stage0_line <= '0;
      stage0_column <= '0;
      stage0_sram <= 1'b0;
      stage0_key <= 1'b0;
      stage0_band_last <= 1'b0;
    end else if (accept) begin
      stage0_sign <= pixel_sign;
      stage0_magnitude <= pixel_magnitude;
      stage0_skip <= (pixel_magnitude <= threshold_now);
      stage0_line <= pixel_line;
      stage0_column <= pixel_column;
      stage0_sram <= fill_sram;
      stage0_key <= key_now;
      stage0_band_last <= band_done;
    end
  end

  // ROOT CLOCK GATE
  logic gclk;
  logic gate_enable;
  logic pipe_busy;

  // Open in reset, so the gated flops are also cleared at clock edges if the domain reset
  // starts low, as it can after a random start in simulation.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gate_enable <= 1'b1;
    end else begin
      gate_enable <= accept || pipe_busy;
    end
  end

  clock_gate u_cg_root (
    .clk  (clk),
    .en   (gate_enable),
    .te   (test_mode),
    .gclk (gclk)
  );

  // SKIP MAP
  logic [4:0]  stage0_tile;
  logic [2:0]  stage0_tile_column;
  logic [1:0]  stage0_lane;
  logic [5:0]  stage0_group;
  logic [19:0] skip_running;
  logic        tile_first;
  logic        tile_last;
  logic        tile_skip;

  assign stage0_tile = stage0_column[7:3];
  assign stage0_tile_column = stage0_column[2:0];
  assign stage0_lane = stage0_column[1:0];
  assign stage0_group = stage0_column[7:2];
  assign tile_first = (stage0_line == 3'd0) && (stage0_tile_column == 3'd0);
  assign tile_last = stage0_valid && (stage0_line == 3'd7) && (stage0_tile_column == 3'd7);
  assign tile_skip = skip_running[stage0_tile] && stage0_skip && !stage0_key;

  // A running flag changes only at the first pixel of its tile or at a pixel over the threshold,
  // and the map only at a tile's last pixel. Their gate opens for those pixels alone.
  logic skip_clock;

  clock_gate u_cg_skip (
    .clk  (clk),
    .en   (!rst_n || (stage0_valid && (tile_first || !stage0_skip || tile_last))),
    .te   (test_mode),
    .gclk (skip_clock)
  );

  always_ff @(posedge skip_clock or negedge rst_n) begin
    if (!rst_n) begin
      skip_running <= '0;
      skip_map <= '0;
    end else if (stage0_valid) begin
      if (tile_first) begin
        skip_running[stage0_tile] <= stage0_skip;
      end else begin
        skip_running[stage0_tile] <= skip_running[stage0_tile] && stage0_skip;
      end
      if (tile_last) begin
        skip_map[stage0_tile] <= tile_skip;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skip_valid <= 1'b0;
    end else if (band_done) begin
      skip_valid <= 1'b0;
    end else if (stage0_valid && stage0_band_last) begin
      skip_valid <= 1'b1;
    end
  end

  // DIFFERENCE WORDS
  // Every line of the band is kept as differences in sign and magnitude, four to a word at
  // {tile, line, half}. The tile costs and the coder both read them back.
  logic [15:0] difference_lanes [3];
  logic        difference_pending;
  logic [63:0] difference_data;
  logic [8:0]  difference_address;
  logic        difference_sram;
  logic [15:0] stage0_difference_lane;

  assign stage0_difference_lane = {stage0_sign, 1'b0, stage0_magnitude};

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 3; i++) begin
        difference_lanes[i] <= '0;
      end
    end else if (stage0_valid && (stage0_lane != 2'd3)) begin
      difference_lanes[stage0_lane] <= stage0_difference_lane;
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      difference_pending <= 1'b0;
      difference_data <= '0;
      difference_address <= '0;
      difference_sram <= 1'b0;
    end else if (stage0_valid && (stage0_lane == 2'd3)) begin
      difference_pending <= 1'b1;
      difference_data <= {stage0_difference_lane, difference_lanes[2], difference_lanes[1], difference_lanes[0]};
      difference_address <= {stage0_tile, stage0_line, stage0_group[0]};
      difference_sram <= stage0_sram;
    end else begin
      difference_pending <= 1'b0;
    end
  end

  // TILE COSTS
  logic        cost_read_req;
  logic        cost_read_sram;
  logic [8:0]  cost_read_addr;
  logic        cost_read_grant;
  logic        decision_write;
  logic        decision_write_sram;
  logic [4:0]  decision_write_tile;
  logic [2:0]  decision_write_predictor;
  logic [15:0] decision_write_params;
  logic        cost_busy;
  logic        frame_restart;

  assign frame_restart = accept && cor_first;

  tile_cost #(
    .NUM_PREDICTORS (NUM_PREDICTORS)
  ) u_tile_cost (
    .clk                      (clk),
    .rst_n                    (rst_n),
    .test_mode                (test_mode),
    .complete                 (tile_last),
    .complete_tile            (stage0_tile),
    .complete_sram            (stage0_sram),
    .complete_skip            (tile_skip),
    .restart                  (frame_restart),
    .restart_sram             (fill_sram),
    .read_req                 (cost_read_req),
    .read_sram                (cost_read_sram),
    .read_addr                (cost_read_addr),
    .read_grant               (cost_read_grant),
    .band0_rdata              (band0_rdata),
    .band1_rdata              (band1_rdata),
    .decision_write           (decision_write),
    .decision_write_sram      (decision_write_sram),
    .decision_write_tile      (decision_write_tile),
    .decision_write_predictor (decision_write_predictor),
    .decision_write_params    (decision_write_params),
    .busy                     (cost_busy)
  );

  // BAND SRAM PORTS
  // The fill's writes go first, then the tile costs, then the coder, which is at least a tile
  // behind the costs.
  logic fill_access;

  assign fill_access = difference_pending;
  assign cost_read_grant = cost_read_req && !(fill_access && (difference_sram == cost_read_sram));
  assign coder_read_grant = coder_read_req && !(fill_access && (difference_sram == coder_read_sram))
                            && !(cost_read_req && (cost_read_sram == coder_read_sram));

  logic        access0;
  logic        access1;
  logic        cost0;
  logic        cost1;
  logic        coder0;
  logic        coder1;

  assign access0 = fill_access && !difference_sram;
  assign access1 = fill_access && difference_sram;
  assign cost0 = cost_read_grant && !cost_read_sram;
  assign cost1 = cost_read_grant && cost_read_sram;
  assign coder0 = coder_read_grant && !coder_read_sram;
  assign coder1 = coder_read_grant && coder_read_sram;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      band0_req <= 1'b0;
      band0_we <= 1'b0;
      band0_addr <= '0;
    end else if (access0 || cost0 || coder0 || band0_req) begin
      band0_req <= access0 || cost0 || coder0;
      band0_we <= access0;
      band0_addr <= access0 ? difference_address : (cost0 ? cost_read_addr : coder_read_addr);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      band1_req <= 1'b0;
      band1_we <= 1'b0;
      band1_addr <= '0;
    end else if (access1 || cost1 || coder1 || band1_req) begin
      band1_req <= access1 || cost1 || coder1;
      band1_we <= access1;
      band1_addr <= access1 ? difference_address : (cost1 ? cost_read_addr : coder_read_addr);
    end
  end

  // The band SRAMs take the difference word itself as write data. It holds for at least four
  // cycles after each load, and the write follows the load by two.
  assign band0_wdata = difference_data;
  assign band1_wdata = difference_data;

  // DECISIONS
  // Each tile's decision is kept until the coder takes it. The ready flags are kept for each band
  // SRAM, so that a frame that restarts in one SRAM drops the flags of its unfinished band without
  // touching the band that the coder reads from the other.
  logic [2:0]  decision_predictor_q [TILES];
  logic [15:0] decision_params_q [TILES];
  logic [19:0] decision_ready [2];

  for (genvar t = 0; t < TILES; t++) begin : gen_decision
    logic        decision_clock;
    logic [2:0]  predictor_q;
    logic [15:0] params_q;

    clock_gate u_cg_decision (
      .clk  (clk),
      .en   (!rst_n || (decision_write && (decision_write_tile == 5'(t)))),
      .te   (test_mode),
      .gclk (decision_clock)
    );

    always_ff @(posedge decision_clock or negedge rst_n) begin
      if (!rst_n) begin
        predictor_q <= '0;
        params_q <= '0;
      end else begin
        predictor_q <= decision_write_predictor;
        params_q <= decision_write_params;
      end
    end

    assign decision_predictor_q[t] = predictor_q;
    assign decision_params_q[t] = params_q;
  end

  logic ready_clock;

  clock_gate u_cg_ready (
    .clk  (clk),
    .en   (!rst_n || frame_restart || decision_write || decision_take),
    .te   (test_mode),
    .gclk (ready_clock)
  );

  always_ff @(posedge ready_clock or negedge rst_n) begin
    if (!rst_n) begin
      decision_ready[0] <= '0;
      decision_ready[1] <= '0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        for (int t = 0; t < TILES; t++) begin
          if (frame_restart && (fill_sram == 1'(s))) begin
            decision_ready[s][t] <= 1'b0;
          end else if (decision_write && (decision_write_sram == 1'(s)) && (decision_write_tile == 5'(t))) begin
            decision_ready[s][t] <= 1'b1;
          end else if (decision_take && (coder_read_sram == 1'(s)) && (decision_tile == 5'(t))) begin
            decision_ready[s][t] <= 1'b0;
          end
        end
      end
    end
  end

  // DECISION READOUT
  always_comb begin
    decision_valid = 1'b0;
    decision_predictor = '0;
    decision_params = '0;
    if (decision_tile < 5'(TILES)) begin
      decision_valid = decision_ready[coder_read_sram][decision_tile];
      decision_predictor = decision_predictor_q[decision_tile];
      decision_params = decision_params_q[decision_tile];
    end
  end

  // BUSY
  assign pipe_busy = stage0_valid || difference_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dp_busy <= 1'b0;
    end else begin
      dp_busy <= frame_active || pipe_busy || cost_busy || coder_busy || packer_busy || ref_busy;
    end
  end

endmodule
