// Per-pixel gain, offset and drift correction with table prefetch and defect replacement.
module correction (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_mode,

  input  logic                fifo_wake,
  input  logic                fifo_valid,
  input  logic [1:0]          fifo_kind,
  input  logic [13:0]         fifo_data,
  output logic                fifo_stall,       // hold the FIFO read register

  input  logic [11:0]         temp_delta,
  input  logic [3:0]          drift_shift,
  input  logic                bist_active,

  output logic                cor_valid,
  output logic                cor_first,
  output logic [13:0]         cor_data,
  output logic                cor_abort,
  output logic                cor_empty,        // with cor_abort, the frame had no pixel
  output logic                cor_idle,

  input  logic                tab_req,
  input  logic                tab_we,
  input  logic [13:0]         tab_addr,
  input  logic [63:0]         tab_wdata,
  output logic                tab_ack,
  output logic [63:0]         tab_rdata,

  output logic [4:0]          sram_req,
  output logic                sram_we,
  output logic [10:0]         sram_addr,
  output logic [63:0]         sram_wdata,
  input  logic [4:0][63:0]    sram_rdata
);

  localparam logic [1:0] KIND_PIXEL = 2'd0;
  localparam logic [1:0] KIND_FIRST = 2'd1;
  localparam logic [1:0] KIND_ABORT = 2'd2;

  localparam int LAST_WORD   = 9599;
  localparam int LAST_PIXEL  = 19199;
  localparam int LAST_COLUMN = 159;
  localparam int DEPTH       = 4;

  // ROOT CLOCK GATE
  logic gclk;
  logic gate_enable;
  logic gate_next;

  // Open in reset, so the gated flops are also cleared at clock edges if the domain reset
  // starts low, as it can after a random start in simulation.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gate_enable <= 1'b1;
    end else begin
      gate_enable <= gate_next;
    end
  end

  clock_gate u_cg_root (
    .clk  (clk),
    .en   (gate_enable),
    .te   (test_mode),
    .gclk (gclk)
  );

  // INPUT DECODE
  // A pixel whose table word has not returned yet stays in the FIFO read register.
  logic pixel_waiting;
  logic head_ready;
  logic pixel_in;
  logic first_entry;
  logic first_in;
  logic abort_in;
  logic empty_in;

  assign pixel_waiting = fifo_valid && ((fifo_kind == KIND_PIXEL) || (fifo_kind == KIND_FIRST));
  assign fifo_stall = pixel_waiting && !head_ready;
  assign pixel_in = pixel_waiting && head_ready;
  assign first_entry = (fifo_kind == KIND_FIRST);
  assign first_in = pixel_in && first_entry;
  assign abort_in = fifo_valid && (fifo_kind == KIND_ABORT);
  assign empty_in = abort_in && fifo_data[1];

  // PIXEL POSITION
  logic [14:0] pixel_index;
  logic [14:0] pixel_current;
  logic [7:0]  column;
  logic [7:0]  column_current;
  logic        in_frame;
  logic        frame_done;

  assign pixel_current = first_entry ? 15'd0 : pixel_index;
  assign column_current = first_entry ? 8'd0 : column;
  assign frame_done = pixel_in && (pixel_current == 15'(LAST_PIXEL));

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      pixel_index <= '0;
      column <= '0;
      in_frame <= 1'b0;
    end else begin
      if (pixel_in) begin
        pixel_index <= pixel_current + 15'd1;
        column <= (column_current == 8'(LAST_COLUMN)) ? 8'd0 : column_current + 8'd1;
      end
      if (abort_in || frame_done) begin
        in_frame <= 1'b0;
      end else if (first_in) begin
        in_frame <= 1'b1;
      end
    end
  end

  // PREFETCH QUEUE
  // Words are fetched in order and each slot is allocated when its read is
  // issued, so returns fill the slots in order.
  logic [63:0]      slot_data [DEPTH];
  logic [13:0]      slot_word [DEPTH];
  logic [DEPTH-1:0] slot_ready;       // read data in slot_data
  logic [1:0]       head;
  logic [1:0]       tail;
  logic [2:0]       allocated;
  logic [13:0]      fetch_word;
  logic             flush;
  logic             pop;
  logic [13:0]      next_word;
  logic [1:0]       next_slot;

  assign flush = abort_in || frame_done || bist_active;
  assign pop = pixel_in && pixel_current[0];
  assign head_ready = slot_ready[head];

  // A flush issues word 0 in its own cycle. The next frame's first pixel waits for that word in
  // the FIFO read register, and one cycle more of wait could let the FIFO overwrite an entry.
  assign next_word = flush ? 14'd0 : fetch_word;
  assign next_slot = flush ? 2'd0 : tail;

  // ISSUE SLOT
  // One table access a cycle. The prefetch goes first. A read of a near bank
  // must not follow a far read directly, because both would return in the same cycle.
  typedef struct packed {
    logic        valid;
    logic        fetch;   // prefetch read, written to the queue
    logic        ring;    // ring read, answered on tab_rdata
    logic        distant; // u_tab2 or u_tab3, one more register stage
    logic [2:0]  bank;
    logic [1:0]  slot;
    logic [13:0] word;
  } read_t;

  read_t       read_pipe [4];
  logic        last_far;
  logic        fetch_want;
  logic        fetch_far;
  logic        fetch_issue;
  logic        ring_read_pending;
  logic        ring_far;
  logic        ring_conflict;
  logic        ring_issue;
  logic        ring_ok;

  assign fetch_far = (next_word[13:11] == 3'd2) || (next_word[13:11] == 3'd3);
  assign fetch_want = !bist_active && (flush || ((allocated < 3'(DEPTH)) && (fetch_word <= 14'(LAST_WORD))));
  assign fetch_issue = fetch_want && (fetch_far || !last_far);

  assign ring_far = (tab_addr[13:11] == 3'd2) || (tab_addr[13:11] == 3'd3);

  always_comb begin
    ring_conflict = 1'b0;
    for (int i = 0; i < 4; i++) begin
      if (read_pipe[i].valid && read_pipe[i].fetch && (read_pipe[i].word == tab_addr)) begin
        ring_conflict = 1'b1;
      end
    end
  end

  assign ring_ok = tab_we ? !ring_conflict : (ring_far || !last_far);
  assign ring_issue = gate_enable && tab_req && !tab_ack && !ring_read_pending && !fetch_issue && ring_ok;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      sram_req <= '0;
      sram_we <= 1'b0;
      sram_addr <= '0;
      sram_wdata <= '0;
      last_far <= 1'b0;
    end else begin
      sram_req <= '0;
      sram_we <= 1'b0;
      last_far <= 1'b0;
      if (fetch_issue) begin
        sram_req[next_word[13:11]] <= 1'b1;
        sram_addr <= next_word[10:0];
        last_far <= fetch_far;
      end else if (ring_issue) begin
        sram_req[tab_addr[13:11]] <= 1'b1;
        sram_we <= tab_we;
        sram_addr <= tab_addr[10:0];
        last_far <= ring_far && !tab_we;
        if (tab_we) begin
          sram_wdata <= tab_wdata;
        end
      end
    end
  end

  // READ PIPELINE
  // Only the valid bits move every cycle. The rest of a stage loads only behind a valid read, which
  // keeps the return multiplexer and the queue inputs still between reads. Every user of a field
  // qualifies it with its stage's valid bit, and a flush still reaches every read in flight. A read
  // issued in the flush cycle belongs to the refill and keeps its fetch bit.
  read_t issued;

  always_comb begin
    issued = '0;
    issued.distant = fetch_far;
    issued.bank = next_word[13:11];
    issued.slot = next_slot;
    issued.word = next_word;
    if (fetch_issue) begin
      issued.valid = 1'b1;
      issued.fetch = 1'b1;
    end else if (ring_issue && !tab_we) begin
      issued.valid = 1'b1;
      issued.ring = 1'b1;
      issued.distant = ring_far;
      issued.bank = tab_addr[13:11];
      issued.word = tab_addr;
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 4; i++) begin
        read_pipe[i] <= '0;
      end
    end else begin
      read_pipe[0].valid <= issued.valid;
      for (int i = 1; i < 4; i++) begin
        read_pipe[i].valid <= read_pipe[i - 1].valid;
      end
      if (issued.valid) begin
        read_pipe[0].fetch <= issued.fetch;
        read_pipe[0].ring <= issued.ring;
        read_pipe[0].distant <= issued.distant;
        read_pipe[0].bank <= issued.bank;
        read_pipe[0].slot <= issued.slot;
        read_pipe[0].word <= issued.word;
      end
      for (int i = 1; i < 4; i++) begin
        if (read_pipe[i - 1].valid) begin
          read_pipe[i].fetch <= read_pipe[i - 1].fetch && !flush;
          read_pipe[i].ring <= read_pipe[i - 1].ring;
          read_pipe[i].distant <= read_pipe[i - 1].distant;
          read_pipe[i].bank <= read_pipe[i - 1].bank;
          read_pipe[i].slot <= read_pipe[i - 1].slot;
          read_pipe[i].word <= read_pipe[i - 1].word;
        end
      end
    end
  end

  // Far banks get one register stage on the way west
  logic [63:0] far_data;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      far_data <= '0;
    end else if (read_pipe[2].valid && read_pipe[2].distant) begin
      far_data <= sram_rdata[read_pipe[2].bank];
    end
  end

  logic        return_valid;
  logic        return_fetch;
  logic        return_ring;
  logic [1:0]  return_slot;
  logic [63:0] return_data;

  always_comb begin
    return_valid = 1'b0;
    return_fetch = 1'b0;
    return_ring = 1'b0;
    return_slot = '0;
    return_data = sram_rdata[read_pipe[2].bank];
    if (read_pipe[3].valid && read_pipe[3].distant) begin
      return_valid = 1'b1;
      return_fetch = read_pipe[3].fetch;
      return_ring = read_pipe[3].ring;
      return_slot = read_pipe[3].slot;
      return_data = far_data;
    end else if (read_pipe[2].valid && !read_pipe[2].distant) begin
      return_valid = 1'b1;
      return_fetch = read_pipe[2].fetch;
      return_ring = read_pipe[2].ring;
      return_slot = read_pipe[2].slot;
    end
  end

  // QUEUE UPDATE
  logic ring_write_issue;

  assign ring_write_issue = ring_issue && tab_we;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      allocated <= '0;
      fetch_word <= '0;
    end else if (flush) begin
      head <= '0;
      tail <= 2'(fetch_issue);
      allocated <= 3'(fetch_issue);
      fetch_word <= 14'(fetch_issue);
    end else begin
      if (fetch_issue) begin
        tail <= tail + 2'd1;
        fetch_word <= fetch_word + 14'd1;
      end
      if (pop) begin
        head <= head + 2'd1;
      end
      allocated <= allocated + 3'(fetch_issue) - 3'(pop);
    end
  end

  // Ready flags
  for (genvar i = 0; i < DEPTH; i++) begin : g_ready
    always_ff @(posedge gclk or negedge rst_n) begin
      if (!rst_n) begin
        slot_ready[i] <= 1'b0;
      end else if (fetch_issue && (next_slot == 2'(i))) begin
        slot_ready[i] <= 1'b0;
      end else if (flush || (pop && (head == 2'(i)))) begin
        slot_ready[i] <= 1'b0;
      end else if (return_valid && return_fetch && (return_slot == 2'(i))) begin
        slot_ready[i] <= 1'b1;
      end
    end
  end

  // A ring write to a word that is already in the queue updates the queued copy too
  for (genvar i = 0; i < DEPTH; i++) begin : g_slot
    always_ff @(posedge gclk or negedge rst_n) begin
      if (!rst_n) begin
        slot_data[i] <= '0;
        slot_word[i] <= '0;
      end else begin
        if (fetch_issue && (next_slot == 2'(i))) begin
          slot_word[i] <= next_word;
        end
        if (return_valid && return_fetch && !flush && (return_slot == 2'(i))) begin
          slot_data[i] <= return_data;
        end else if (ring_write_issue && (slot_word[i] == tab_addr)) begin
          slot_data[i] <= tab_wdata;
        end
      end
    end
  end

  // RING ANSWER
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      tab_ack <= 1'b0;
      tab_rdata <= '0;
      ring_read_pending <= 1'b0;
    end else begin
      tab_ack <= 1'b0;
      if (ring_issue && tab_we) begin
        tab_ack <= 1'b1;
      end
      if (ring_issue && !tab_we) begin
        ring_read_pending <= 1'b1;
      end
      if (return_valid && return_ring) begin
        tab_ack <= 1'b1;
        tab_rdata <= return_data;
        ring_read_pending <= 1'b0;
      end
    end
  end

  // STAGE 1: TABLE ENTRY AND DRIFT TERM
  logic [31:0]        entry;
  logic signed [4:0]  drift;
  logic signed [11:0] temp_frame;
  logic [3:0]         shift_frame;
  logic signed [11:0] temp_use;
  logic [3:0]         shift_use;
  logic signed [16:0] drift_product;

  assign entry = pixel_current[0] ? slot_data[head][63:32] : slot_data[head][31:0];
  assign drift = entry[30:26];
  assign temp_use = first_entry ? temp_delta : temp_frame;
  assign shift_use = first_entry ? drift_shift : shift_frame;
  assign drift_product = 17'(drift) * 17'(temp_use);

  // The frame's drift settings get a gate of their own. Synthesis shares their load multiplexer
  // with temp_use and shift_use, and would otherwise clock them at every cycle of a frame.
  logic frame_clock;

  clock_gate u_cg_frame (
    .clk  (clk),
    .en   (!rst_n || first_in),
    .te   (test_mode),
    .gclk (frame_clock)
  );

  always_ff @(posedge frame_clock or negedge rst_n) begin
    if (!rst_n) begin
      temp_frame <= '0;
      shift_frame <= '0;
    end else begin
      temp_frame <= temp_delta;
      shift_frame <= drift_shift;
    end
  end

  logic               valid_1;
  logic               first_1;
  logic               abort_1;
  logic               empty_1;
  logic [13:0]        pixel_1;
  logic signed [13:0] offset_1;
  logic [11:0]        gain_1;
  logic               defect_1;
  logic signed [16:0] drift_1;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
      first_1 <= 1'b0;
      abort_1 <= 1'b0;
      empty_1 <= 1'b0;
      pixel_1 <= '0;
      offset_1 <= '0;
      gain_1 <= '0;
      defect_1 <= 1'b0;
      drift_1 <= '0;
    end else begin
      valid_1 <= pixel_in;
      first_1 <= first_in;
      abort_1 <= abort_in;
      empty_1 <= empty_in;
      if (pixel_in) begin
        pixel_1 <= fifo_data;
        offset_1 <= entry[25:12];
        gain_1 <= entry[11:0];
        defect_1 <= entry[31] && (column_current != 8'd0);
        drift_1 <= drift_product >>> shift_use;
      end
    end
  end

  // STAGE 2: OFFSET AND DRIFT
  logic               valid_2;
  logic               first_2;
  logic               abort_2;
  logic               empty_2;
  logic signed [17:0] value_2;
  logic [11:0]        gain_2;
  logic               defect_2;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      valid_2 <= 1'b0;
      first_2 <= 1'b0;
      abort_2 <= 1'b0;
      empty_2 <= 1'b0;
      value_2 <= '0;
      gain_2 <= '0;
      defect_2 <= 1'b0;
    end else begin
      valid_2 <= valid_1;
      first_2 <= first_1;
      abort_2 <= abort_1;
      empty_2 <= empty_1;
      if (valid_1) begin
        value_2 <= signed'({4'd0, pixel_1}) - 18'(offset_1) - 18'(drift_1);
        gain_2 <= gain_1;
        defect_2 <= defect_1;
      end
    end
  end

  // STAGE 3: GAIN PARTIAL PRODUCTS
  logic               valid_3;
  logic               first_3;
  logic               abort_3;
  logic               empty_3;
  logic signed [24:0] product_low_3;
  logic signed [24:0] product_high_3;
  logic               defect_3;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      valid_3 <= 1'b0;
      first_3 <= 1'b0;
      abort_3 <= 1'b0;
      empty_3 <= 1'b0;
      product_low_3 <= '0;
      product_high_3 <= '0;
      defect_3 <= 1'b0;
    end else begin
      valid_3 <= valid_2;
      first_3 <= first_2;
      abort_3 <= abort_2;
      empty_3 <= empty_2;
      if (valid_2) begin
        product_low_3 <= 25'(value_2) * signed'({1'b0, gain_2[5:0]});
        product_high_3 <= 25'(value_2) * signed'({1'b0, gain_2[11:6]});
        defect_3 <= defect_2;
      end
    end
  end

  // STAGE 4: SUM, CLAMP AND DEFECT REPLACEMENT
  logic signed [30:0] product;
  logic signed [20:0] scaled;
  logic [13:0]        clamped;

  assign product = 31'(product_low_3) + (31'(product_high_3) <<< 6);
  assign scaled = 21'(product >>> 10);

  always_comb begin
    if (scaled < 0) begin
      clamped = '0;
    end else if (scaled > 21'sd16383) begin
      clamped = 14'd16383;
    end else begin
      clamped = scaled[13:0];
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      cor_valid <= 1'b0;
      cor_first <= 1'b0;
      cor_abort <= 1'b0;
      cor_empty <= 1'b0;
      cor_data <= '0;
    end else begin
      cor_valid <= valid_3;
      cor_first <= first_3;
      cor_abort <= abort_3;
      cor_empty <= empty_3;
      if (valid_3 && !defect_3) begin
        cor_data <= clamped;
      end
    end
  end

  // IDLE AND GATE ENABLE
  logic pipe_busy;
  logic read_busy;

  assign pipe_busy = fifo_valid || valid_1 || valid_2 || valid_3 || abort_1 || abort_2 || abort_3 || cor_valid || cor_abort;
  assign read_busy = read_pipe[0].valid || read_pipe[1].valid || read_pipe[2].valid || read_pipe[3].valid || (sram_req != '0);
  assign cor_idle = !in_frame && !pipe_busy && !read_busy && !ring_read_pending && !tab_req && !tab_ack;
  assign gate_next = fifo_wake || pipe_busy || read_busy || fetch_want || tab_req || tab_ack || ring_read_pending || bist_active;

endmodule
