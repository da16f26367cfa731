// Pixel capture, frame checks and the asynchronous FIFO into the core clock.
module pix_input (
  input  logic        clk,              // core_clk
  input  logic        rst_n,            // core domain, soft reset included
  input  logic        test_mode,

  input  logic        pix_clk,
  input  logic        pix_rst_n,        // pixel domain, soft reset included
  input  logic [13:0] pix_data,
  input  logic        pix_line_valid,
  input  logic        pix_frame_valid,

  input  logic        enable,           // CORE_CONTROL.ENABLE
  input  logic        bist_hold,        // BIST pending or running

  output logic        fifo_wake,        // fifo_valid will be high in the next cycle
  output logic        fifo_valid,
  output logic [1:0]  fifo_kind,
  output logic [13:0] fifo_data,
  input  logic        fifo_stall,       // correction waits for a table word
  output logic        fifo_empty,
  output logic        pix_holding,      // pixel side between frames and refusing

  output logic        frame_open,       // pix_clk domain, accepted frame before its last pixel
  output logic [3:0]  write_gray,       // pix_clk domain
  output logic [3:0]  read_gray
);

  localparam logic [1:0] KIND_PIXEL   = 2'd0;
  localparam logic [1:0] KIND_FIRST   = 2'd1;
  localparam logic [1:0] KIND_ABORT   = 2'd2;
  localparam logic [1:0] KIND_REFUSED = 2'd3;

  localparam int LAST_COLUMN = 159;
  localparam int LAST_LINE   = 119;

  // CORE SIDE ADMISSION
  logic allow;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      allow <= 1'b0;
    end else begin
      allow <= enable && !bist_hold;
    end
  end

  // PIXEL SIDE SYNCHRONIZER
  logic allow_pix;

  sync_2ff #(.WIDTH(1)) u_allow_sync (
    .clk   (pix_clk),
    .rst_n (pix_rst_n),
    .d     (allow),
    .q     (allow_pix)
  );

  // FRAME STATE
  typedef enum logic [1:0] {
    IDLE,    // waiting for a rise of pix_frame_valid
    ACTIVE,  // accepted frame, pixels being counted
    DONE,    // 19,200 pixels seen, waiting for pix_frame_valid low
    SKIP     // refused or aborted, waiting for pix_frame_valid low
  } frame_state_t;

  frame_state_t state;
  logic         frame_valid_last;  // reset high, so no frame starts before a low sample
  logic [7:0]   column;
  logic [6:0]   line;
  logic         first_pending;

  logic         frame_start;
  logic         capture;
  logic         line_end;
  logic         frame_end;
  logic         line_error;
  logic         frame_error;
  logic         long_frame;
  logic         write;
  logic [15:0]  write_entry;

  assign frame_start = (state == IDLE) && pix_frame_valid && !frame_valid_last;
  assign capture = pix_frame_valid && pix_line_valid &&
                   ((state == ACTIVE) || (frame_start && allow_pix));
  assign line_end = (column == 8'(LAST_COLUMN));
  assign frame_end = line_end && (line == 7'(LAST_LINE));
  assign line_error = (state == ACTIVE) && pix_frame_valid && !pix_line_valid && (column != 8'd0);
  assign frame_error = (state == ACTIVE) && !pix_frame_valid;
  assign long_frame = (state == DONE) && pix_frame_valid && pix_line_valid;

  always_comb begin
    write = 1'b0;
    write_entry = {KIND_PIXEL, pix_data};
    if (frame_start && !allow_pix) begin
      write = 1'b1;
      write_entry = {KIND_REFUSED, 14'd0};
    end else if (capture) begin
      write = 1'b1;
      write_entry = {(first_pending || frame_start) ? KIND_FIRST : KIND_PIXEL, pix_data};
    end else if (frame_error || long_frame) begin
      // Bit 1 marks a frame that ends before its first pixel, which is still counted as accepted.
      write = 1'b1;
      write_entry = {KIND_ABORT, 12'd0, first_pending, 1'b1};
    end else if (line_error) begin
      write = 1'b1;
      write_entry = {KIND_ABORT, 14'd0};
    end
  end

  always_ff @(posedge pix_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      frame_valid_last <= 1'b1;
    end else begin
      frame_valid_last <= pix_frame_valid;
    end
  end

  always_ff @(posedge pix_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      state <= IDLE;
      first_pending <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (frame_start) begin
            state <= allow_pix ? ACTIVE : SKIP;
            first_pending <= allow_pix && !pix_line_valid;
          end
        end
        ACTIVE: begin
          if (frame_error || line_error) begin
            state <= frame_error ? IDLE : SKIP;
          end else if (capture && frame_end) begin
            state <= DONE;
          end
          if (capture) begin
            first_pending <= 1'b0;
          end
        end
        DONE: begin
          if (!pix_frame_valid) begin
            state <= IDLE;
          end else if (long_frame) begin
            state <= SKIP;
          end
        end
        default: begin
          if (!pix_frame_valid) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // FRAME OPEN FOR THE CLOCK WAKE
  // Its own flop rather than a decode of the state, so that a glitch-free level
  // crosses into the core clock. It falls on the last pixel's edge, so a pixel
  // clock that stops after the frame leaves it low.
  always_ff @(posedge pix_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      frame_open <= 1'b0;
    end else if (frame_start) begin
      frame_open <= allow_pix;
    end else if (frame_error || line_error || (capture && frame_end)) begin
      frame_open <= 1'b0;
    end
  end

  // PIXEL COUNTERS
  always_ff @(posedge pix_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      column <= '0;
      line <= '0;
    end else if (frame_start) begin
      column <= capture ? 8'd1 : 8'd0;
      line <= '0;
    end else if (capture) begin
      if (line_end) begin
        column <= '0;
        line <= line + 7'd1;
      end else begin
        column <= column + 8'd1;
      end
    end
  end

  // HOLDING ACKNOWLEDGE
  logic holding;

  always_ff @(posedge pix_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      holding <= 1'b0;
    end else begin
      holding <= !allow_pix && ((state == IDLE) || (state == SKIP));
    end
  end

  sync_2ff #(.WIDTH(1)) u_holding_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (holding),
    .q     (pix_holding)
  );

  // FIFO WRITE SIDE
  // The pads go straight into the entry that the write pointer selects, and
  // the Gray pointer moves on the same edge, so a stopped pix_clk strands nothing.
  logic [15:0] entry [8];
  logic [3:0]  write_pointer;
  logic [3:0]  write_pointer_next;

  assign write_pointer_next = write_pointer + 4'd1;

  always_ff @(posedge pix_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else if (write) begin
      write_pointer <= write_pointer_next;
      write_gray <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  for (genvar i = 0; i < 8; i++) begin : g_entry
    always_ff @(posedge pix_clk or negedge pix_rst_n) begin
      if (!pix_rst_n) begin
        entry[i] <= '0;
      end else if (write && (write_pointer[2:0] == 3'(i))) begin
        entry[i] <= write_entry;
      end
    end
  end

  // FIFO READ SIDE
  logic       gclk;
  logic       gate_enable;
  logic [3:0] write_gray_core;
  logic [3:0] read_pointer;
  logic       not_empty;

  sync_2ff #(.WIDTH(4)) u_pointer_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (write_gray),
    .q     (write_gray_core)
  );

  assign read_gray = read_pointer ^ (read_pointer >> 1);
  assign not_empty = (write_gray_core != read_gray);
  assign fifo_empty = !not_empty;
  assign fifo_wake = not_empty && gate_enable;

  // Open in reset, so the gated flops are also cleared at clock edges if the domain reset
  // starts low, as it can after a random start in simulation.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gate_enable <= 1'b1;
    end else begin
      gate_enable <= not_empty || fifo_valid;
    end
  end

  clock_gate u_cg_root (
    .clk  (clk),
    .en   (gate_enable),
    .te   (test_mode),
    .gclk (gclk)
  );

  // A stall holds the read register and the pointer, and the root gate stays open on fifo_valid.
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= '0;
      fifo_valid <= 1'b0;
      fifo_kind <= KIND_PIXEL;
      fifo_data <= '0;
    end else if (!fifo_stall) begin
      fifo_valid <= not_empty;
      if (not_empty) begin
        read_pointer <= read_pointer + 4'd1;
        {fifo_kind, fifo_data} <= entry[read_pointer[2:0]];
      end
    end
  end

endmodule
