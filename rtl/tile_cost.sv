// Block sums, Rice parameters and predictor choice of each coded tile, read back from the band SRAM.
module tile_cost #(
  parameter int NUM_PREDICTORS = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        complete,               // from the fill, a tile's last word is written
  input  logic [4:0]  complete_tile,
  input  logic        complete_sram,
  input  logic        complete_skip,
  input  logic        restart,                // from the fill, a frame starts in restart_sram
  input  logic        restart_sram,

  output logic        read_req,
  output logic        read_sram,
  output logic [8:0]  read_addr,
  input  logic        read_grant,
  input  logic [63:0] band0_rdata,
  input  logic [63:0] band1_rdata,

  output logic        decision_write,         // the decision of the current band in its SRAM
  output logic        decision_write_sram,
  output logic [4:0]  decision_write_tile,
  output logic [2:0]  decision_write_predictor,
  output logic [15:0] decision_write_params,
  output logic        busy
);

  localparam int TILES = 20;
  localparam int DEPTH = 2;
  localparam logic [16:0] SUM_LIMIT = 17'h1ffff;

  // ROOT CLOCK GATE
  logic gclk;
  logic gate_enable;
  logic running;
  logic work_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gate_enable <= 1'b1;
    end else begin
      gate_enable <= work_next;
    end
  end

  clock_gate u_cg_root (
    .clk  (clk),
    .en   (gate_enable),
    .te   (test_mode),
    .gclk (gclk)
  );

  // The flags run on the free clock and follow the walker only in cycles in which its clock runs.
  // A restart is held until the walker's clock runs.
  logic restart_pending;
  logic restart_pending_sram;

  assign running = gate_enable || test_mode;

  // Each restart starts a new epoch in its SRAM. A tile already requested before it can still end
  // in the pipeline, and its decision is then dropped by its old epoch.
  logic [1:0] epoch;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      epoch <= '0;
    end else if (restart) begin
      epoch[restart_sram] <= !epoch[restart_sram];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restart_pending <= 1'b0;
      restart_pending_sram <= 1'b0;
    end else if (restart) begin
      restart_pending <= 1'b1;
      restart_pending_sram <= restart_sram;
    end else if (running) begin
      restart_pending <= 1'b0;
    end
  end

  // TILE FLAGS
  // One set for each band SRAM, because the walker can still be on the last band while the next
  // one completes its first tiles in the other SRAM.
  logic [19:0] ready_flags [2];
  logic [19:0] skip_flags [2];
  logic        walk_sram;
  logic [4:0]  walk_tile;
  logic [3:0]  walk_word;
  logic        walk_active;
  logic        tile_ready;
  logic        tile_skip;
  logic        advance;
  logic        read_free;
  logic        read_issue;
  logic        walk_hold;
  logic [1:0]  reserved;
  logic        word_pop;

  assign tile_ready = ready_flags[walk_sram][walk_tile];
  assign tile_skip = skip_flags[walk_sram][walk_tile];
  assign read_free = !read_req || read_grant;
  assign walk_hold = restart_pending && (walk_sram == restart_pending_sram);
  assign read_issue = walk_active && !walk_hold && read_free && ((reserved - {1'b0, word_pop}) < 2'(DEPTH));
  assign advance = (!walk_active && tile_ready && tile_skip) || (read_issue && (walk_word == 4'd15));

  // The flags change only on these events, so their clock runs only then.
  logic flags_clock;

  clock_gate u_cg_flags (
    .clk  (clk),
    .en   (!rst_n || complete || restart || (running && advance)),
    .te   (test_mode),
    .gclk (flags_clock)
  );

  always_ff @(posedge flags_clock or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < 2; s++) begin
        ready_flags[s] <= '0;
        skip_flags[s] <= '0;
      end
    end else begin
      if (running && advance) begin
        ready_flags[walk_sram][walk_tile] <= 1'b0;
      end
      if (complete) begin
        ready_flags[complete_sram][complete_tile] <= 1'b1;
        skip_flags[complete_sram][complete_tile] <= complete_skip;
      end
      if (restart) begin
        ready_flags[restart_sram] <= '0;
      end
    end
  end

  // WALKER
  // Reads the 16 words of each coded tile in order. A restart leaves words already requested to
  // run through the pipeline, which ends no tile with them and so writes no decision.
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      walk_sram <= 1'b0;
      walk_tile <= '0;
      walk_word <= '0;
      walk_active <= 1'b0;
    end else if (walk_hold) begin
      walk_tile <= '0;
      walk_word <= '0;
      walk_active <= 1'b0;
    end else if (advance) begin
      walk_active <= 1'b0;
      walk_word <= '0;
      if (walk_tile == 5'(TILES - 1)) begin
        walk_tile <= '0;
        walk_sram <= !walk_sram;
      end else begin
        walk_tile <= walk_tile + 5'd1;
      end
    end else if (!walk_active && tile_ready) begin
      walk_active <= 1'b1;
    end else if (read_issue) begin
      walk_word <= walk_word + 4'd1;
    end
  end

  logic [4:0] read_tile;
  logic [3:0] read_word;
  logic       read_epoch;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      read_req <= 1'b0;
      read_sram <= 1'b0;
      read_epoch <= 1'b0;
      read_tile <= '0;
      read_word <= '0;
    end else if (read_free) begin
      read_req <= read_issue;
      if (read_issue) begin
        read_sram <= walk_sram;
        read_epoch <= epoch[walk_sram];
        read_tile <= walk_tile;
        read_word <= walk_word;
      end
    end
  end

  assign read_addr = {read_tile, read_word};

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      reserved <= '0;
    end else begin
      reserved <= reserved + {1'b0, read_issue} - {1'b0, word_pop};
    end
  end

  // WORD QUEUE
  // Read data is in the wrapper's register three cycles after the grant. Each word carries its
  // tile and word number, so the pipeline needs no count of its own.
  logic [2:0]  return_valid;
  logic [10:0] return_tag [3];
  logic [63:0] queue_word [DEPTH];
  logic [10:0] queue_tag [DEPTH];
  logic        queue_head;
  logic        queue_tail;
  logic [1:0]  queue_count;
  logic [63:0] return_data;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      return_valid <= '0;
      for (int i = 0; i < 3; i++) begin
        return_tag[i] <= '0;
      end
    end else begin
      return_valid <= {return_valid[1:0], read_req && read_grant};
      return_tag[0] <= {read_epoch, read_sram, read_addr};
      for (int i = 1; i < 3; i++) begin
        return_tag[i] <= return_tag[i-1];
      end
    end
  end

  assign return_data = return_tag[2][9] ? band1_rdata : band0_rdata;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < DEPTH; i++) begin
        queue_word[i] <= '0;
        queue_tag[i] <= '0;
      end
    end else if (return_valid[2]) begin
      queue_word[queue_tail] <= return_data;
      queue_tag[queue_tail] <= return_tag[2];
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      queue_head <= 1'b0;
      queue_tail <= 1'b0;
      queue_count <= '0;
    end else begin
      if (return_valid[2]) begin
        queue_tail <= !queue_tail;
      end
      if (word_pop) begin
        queue_head <= !queue_head;
      end
      queue_count <= queue_count + {1'b0, return_valid[2]} - {1'b0, word_pop};
    end
  end

  // STAGE 0: NEIGHBOURS AND PREDICTIONS
  // Band words hold differences in sign and magnitude, four lanes of 16 bits.
  logic        pixel_take;
  logic [1:0]  lane;
  logic [63:0] head_word;
  logic [10:0] head_tag;
  logic [15:0] lane_word;
  logic        pixel_epoch;
  logic        pixel_sram;
  logic [4:0]  pixel_tile;
  logic [2:0]  pixel_row;
  logic [2:0]  pixel_column;
  logic signed [14:0] difference;

  assign pixel_take = (queue_count != '0);
  assign word_pop = pixel_take && (lane == 2'd3);
  assign head_word = queue_word[queue_head];
  assign head_tag = queue_tag[queue_head];
  assign lane_word = head_word[16*lane +: 16];
  assign pixel_epoch = head_tag[10];
  assign pixel_sram = head_tag[9];
  assign pixel_tile = head_tag[8:4];
  assign pixel_row = head_tag[3:1];
  assign pixel_column = {head_tag[0], lane};
  assign difference = lane_word[15] ? -$signed({1'b0, lane_word[13:0]}) : $signed({1'b0, lane_word[13:0]});

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      lane <= '0;
    end else if (pixel_take) begin
      lane <= lane + 2'd1;
    end
  end

  // The row buffer keeps the previous tile row, and upleft is the up value of the pixel before.
  logic signed [14:0] row_buffer [8];
  logic signed [14:0] left_previous;
  logic signed [14:0] up_previous;
  logic signed [14:0] left;
  logic signed [14:0] up;
  logic signed [14:0] upleft;

  assign left = (pixel_column != 3'd0) ? left_previous : 15'sd0;
  assign up = (pixel_row != 3'd0) ? row_buffer[pixel_column] : 15'sd0;
  assign upleft = (pixel_column != 3'd0) ? up_previous : 15'sd0;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 8; i++) begin
        row_buffer[i] <= '0;
      end
      left_previous <= '0;
      up_previous <= '0;
    end else if (pixel_take) begin
      row_buffer[pixel_column] <= difference;
      left_previous <= difference;
      up_previous <= up;
    end
  end

  logic signed [14:0] prediction [NUM_PREDICTORS];

  for (genvar n = 0; n < NUM_PREDICTORS; n++) begin : gen_predictor
    predictor #(
      .NUM_PREDICTORS (NUM_PREDICTORS)
    ) u_predictor (
      .select     (3'(n)),
      .left       (left),
      .up         (up),
      .upleft     (upleft),
      .prediction (prediction[n])
    );
  end

  logic               stage1_valid;
  logic signed [14:0] stage1_difference;
  logic signed [14:0] stage1_prediction [NUM_PREDICTORS];
  logic               stage1_sram;

  logic               stage1_epoch;
  logic [4:0]         stage1_tile;
  logic [2:0]         stage1_row;
  logic [2:0]         stage1_column;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= pixel_take;
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_difference <= '0;
      for (int n = 0; n < NUM_PREDICTORS; n++) begin
        stage1_prediction[n] <= '0;
      end
      stage1_sram <= 1'b0;
      stage1_epoch <= 1'b0;
      stage1_tile <= '0;
      stage1_row <= '0;
      stage1_column <= '0;
    end else if (pixel_take) begin
      stage1_difference <= difference;
      for (int n = 0; n < NUM_PREDICTORS; n++) begin
        stage1_prediction[n] <= prediction[n];
      end
      stage1_sram <= pixel_sram;
      stage1_epoch <= pixel_epoch;
      stage1_tile <= pixel_tile;
      stage1_row <= pixel_row;
      stage1_column <= pixel_column;
    end
  end

  // STAGE 1: MAPPED RESIDUALS
  logic [15:0] mapped [NUM_PREDICTORS];

  for (genvar n = 0; n < NUM_PREDICTORS; n++) begin : gen_mapped
    logic signed [15:0] residual;

    assign residual = 16'(stage1_difference) - 16'(stage1_prediction[n]);
    assign mapped[n] = {residual[14:0], 1'b0} ^ {16{residual[15]}};
  end

  logic        stage2_valid;
  logic [15:0] stage2_mapped [NUM_PREDICTORS];
  logic        stage2_sram;

  logic        stage2_epoch;
  logic [4:0]  stage2_tile;
  logic        stage2_block_first;
  logic        stage2_block_last;
  logic [1:0]  stage2_block;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      for (int n = 0; n < NUM_PREDICTORS; n++) begin
        stage2_mapped[n] <= '0;
      end
      stage2_sram <= 1'b0;
      stage2_epoch <= 1'b0;
      stage2_tile <= '0;
      stage2_block_first <= 1'b0;
      stage2_block_last <= 1'b0;
      stage2_block <= '0;
    end else if (stage1_valid) begin
      for (int n = 0; n < NUM_PREDICTORS; n++) begin
        stage2_mapped[n] <= mapped[n];
      end
      stage2_sram <= stage1_sram;
      stage2_epoch <= stage1_epoch;
      stage2_tile <= stage1_tile;
      stage2_block_first <= !stage1_row[0] && (stage1_column == 3'd0);
      stage2_block_last <= stage1_row[0] && (stage1_column == 3'd7);
      stage2_block <= stage1_row[2:1];
    end
  end

  // STAGE 2: BLOCK SUMS
  // A sum above 2^17 - 1 saturates, which still selects raw.
  logic [16:0] sum_q [NUM_PREDICTORS];
  logic [16:0] sum_next [NUM_PREDICTORS];

  for (genvar n = 0; n < NUM_PREDICTORS; n++) begin : gen_block_sum
    logic [16:0] sum_old;
    logic [17:0] sum_full;

    assign sum_old = stage2_block_first ? 17'd0 : sum_q[n];
    assign sum_full = {1'b0, sum_old} + {2'b00, stage2_mapped[n]};
    assign sum_next[n] = sum_full[17] ? SUM_LIMIT : sum_full[16:0];
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      for (int n = 0; n < NUM_PREDICTORS; n++) begin
        sum_q[n] <= '0;
      end
    end else if (stage2_valid) begin
      for (int n = 0; n < NUM_PREDICTORS; n++) begin
        sum_q[n] <= sum_next[n];
      end
    end
  end

  logic        stage3_valid;
  logic [16:0] stage3_sum [NUM_PREDICTORS];
  logic        stage3_sram;

  logic        stage3_epoch;
  logic [4:0]  stage3_tile;
  logic [1:0]  stage3_block;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      stage3_valid <= 1'b0;
    end else begin
      stage3_valid <= stage2_valid && stage2_block_last;
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      for (int n = 0; n < NUM_PREDICTORS; n++) begin
        stage3_sum[n] <= '0;
      end
      stage3_sram <= 1'b0;
      stage3_epoch <= 1'b0;
      stage3_tile <= '0;
      stage3_block <= '0;
    end else if (stage2_valid && stage2_block_last) begin
      for (int n = 0; n < NUM_PREDICTORS; n++) begin
        stage3_sum[n] <= sum_next[n];
      end
      stage3_sram <= stage2_sram;
      stage3_epoch <= stage2_epoch;
      stage3_tile <= stage2_tile;
      stage3_block <= stage2_block;
    end
  end

  // STAGE 3: RICE PARAMETER AND BLOCK COST
  // k is the number of thresholds 16 << j that the sum exceeds, and 13 means raw. Below 13 the
  // sum shifted by k is at most 16.
  logic [3:0] block_param [NUM_PREDICTORS];
  logic [7:0] block_cost [NUM_PREDICTORS];

  for (genvar n = 0; n < NUM_PREDICTORS; n++) begin : gen_block_cost
    logic [3:0]  k;
    logic [4:0]  remainder;

    always_comb begin
      k = '0;
      for (int j = 0; j < 13; j++) begin
        if (stage3_sum[n] > (17'd16 << j)) begin
          k = k + 4'd1;
        end
      end
    end

    assign remainder = 5'(stage3_sum[n] >> k);
    assign block_param[n] = (k == 4'd13) ? 4'd15 : k;
    assign block_cost[n] = (k == 4'd13) ? 8'd224 : ({k + 4'd1, 4'b0000} + {3'b000, remainder});
  end

  logic       stage4_valid;
  logic [3:0] stage4_param [NUM_PREDICTORS];
  logic [7:0] stage4_cost [NUM_PREDICTORS];
  logic       stage4_sram;

  logic       stage4_epoch;
  logic [4:0] stage4_tile;
  logic [1:0] stage4_block;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      stage4_valid <= 1'b0;
    end else begin
      stage4_valid <= stage3_valid;
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      for (int n = 0; n < NUM_PREDICTORS; n++) begin
        stage4_param[n] <= '0;
        stage4_cost[n] <= '0;
      end
      stage4_sram <= 1'b0;
      stage4_epoch <= 1'b0;
      stage4_tile <= '0;
      stage4_block <= '0;
    end else if (stage3_valid) begin
      for (int n = 0; n < NUM_PREDICTORS; n++) begin
        stage4_param[n] <= block_param[n];
        stage4_cost[n] <= block_cost[n];
      end
      stage4_sram <= stage3_sram;
      stage4_epoch <= stage3_epoch;
      stage4_tile <= stage3_tile;
      stage4_block <= stage3_block;
    end
  end

  // STAGE 4: TILE COSTS
  // Parameters shift in block by block, block 0 ending in the top bits.
  logic [9:0]  cost_q [NUM_PREDICTORS];
  logic [11:0] params_q [NUM_PREDICTORS];
  logic [9:0]  cost_next [NUM_PREDICTORS];

  for (genvar n = 0; n < NUM_PREDICTORS; n++) begin : gen_tile_cost
    logic [9:0] cost_old;

    assign cost_old = (stage4_block == 2'd0) ? 10'd0 : cost_q[n];
    assign cost_next[n] = cost_old + {2'b00, stage4_cost[n]};
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      for (int n = 0; n < NUM_PREDICTORS; n++) begin
        cost_q[n] <= '0;
        params_q[n] <= '0;
      end
    end else if (stage4_valid) begin
      for (int n = 0; n < NUM_PREDICTORS; n++) begin
        cost_q[n] <= cost_next[n];
        params_q[n] <= {params_q[n][7:0], stage4_param[n]};
      end
    end
  end

  logic        stage5_valid;
  logic [9:0]  stage5_total [NUM_PREDICTORS];
  logic [15:0] stage5_params [NUM_PREDICTORS];
  logic        stage5_sram;

  logic        stage5_epoch;
  logic [4:0]  stage5_tile;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      stage5_valid <= 1'b0;
    end else begin
      stage5_valid <= stage4_valid && (stage4_block == 2'd3);
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      for (int n = 0; n < NUM_PREDICTORS; n++) begin
        stage5_total[n] <= '0;
        stage5_params[n] <= '0;
      end
      stage5_sram <= 1'b0;
      stage5_epoch <= 1'b0;
      stage5_tile <= '0;
    end else if (stage4_valid && (stage4_block == 2'd3)) begin
      for (int n = 0; n < NUM_PREDICTORS; n++) begin
        stage5_total[n] <= cost_next[n];
        stage5_params[n] <= {params_q[n], stage4_param[n]};
      end
      stage5_sram <= stage4_sram;
      stage5_epoch <= stage4_epoch;
      stage5_tile <= stage4_tile;
    end
  end

  // STAGE 5: PREDICTOR CHOICE
  // Predictor n wins against a lower n only when strictly cheaper, which keeps ties on the lowest n
  // and makes the choice one-hot.
  logic [NUM_PREDICTORS-1:0] chosen;

  always_comb begin
    for (int n = 0; n < NUM_PREDICTORS; n++) begin
      chosen[n] = 1'b1;
      for (int m = 0; m < n; m++) begin
        chosen[n] = chosen[n] && (stage5_total[n] < stage5_total[m]);
      end
      for (int m = n + 1; m < NUM_PREDICTORS; m++) begin
        chosen[n] = chosen[n] && !(stage5_total[m] < stage5_total[n]);
      end
    end
  end

  always_comb begin
    decision_write_predictor = '0;
    decision_write_params = '0;
    for (int n = 0; n < NUM_PREDICTORS; n++) begin
      decision_write_predictor = decision_write_predictor | ({3{chosen[n]}} & 3'(n));
      decision_write_params = decision_write_params | ({16{chosen[n]}} & stage5_params[n]);
    end
  end

  assign decision_write = stage5_valid && (stage5_epoch == epoch[stage5_sram]);
  assign decision_write_sram = stage5_sram;
  assign decision_write_tile = stage5_tile;

  // BUSY
  logic pipe_busy;

  assign pipe_busy = (reserved != '0) || (queue_count != '0) || stage1_valid || stage2_valid || stage3_valid || stage4_valid || stage5_valid;
  assign work_next = (|ready_flags[0]) || (|ready_flags[1]) || complete || restart || restart_pending || walk_active || pipe_busy;
  assign busy = walk_active || pipe_busy;

endmodule
