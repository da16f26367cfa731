// Register ring, its handshake into the core clock, core registers and table fill.
module reg_ring #(
  parameter int NUM_PREDICTORS = 4
) (
  input  logic        clk,              // core_clk
  input  logic        rst_n,            // core domain, soft reset included
  input  logic        test_mode,

  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_sel,
  input  logic        ring_in,
  output logic        ring_out,
  output logic        soft_reset,       // CONTROL.SOFT_RESET, ring domain

  input  logic        fifo_valid,
  input  logic [1:0]  fifo_kind,
  input  logic        fifo_abort_frame, // fifo_data[0] of an abort entry
  input  logic        fifo_abort_empty, // fifo_data[1] of an abort entry

  input  logic        bist_active,
  input  logic [11:0] bist_status,
  output logic        bist_start,

  output logic        enable,
  output logic        key_request,
  output logic [13:0] skip_threshold,
  output logic [11:0] temp_delta,
  output logic [3:0]  drift_shift,

  output logic        tab_req,
  output logic        tab_we,
  output logic [13:0] tab_addr,
  output logic [63:0] tab_wdata,
  input  logic        tab_ack,
  input  logic [63:0] tab_rdata,

  output logic        ring_request,     // ring domain, a core access is on its way
  output logic        core_acknowledge  // core domain
);

  localparam logic [1:0] OP_READ        = 2'd0;
  localparam logic [1:0] OP_WRITE       = 2'd1;

  localparam logic [13:0] ADDR_ID             = 14'h000;
  localparam logic [13:0] ADDR_CONTROL        = 14'h001;
  localparam logic [13:0] ADDR_STATUS         = 14'h002;
  localparam logic [13:0] ADDR_CORE_FIRST     = 14'h010;
  localparam logic [13:0] ADDR_CORE_CONTROL   = 14'h010;
  localparam logic [13:0] ADDR_SKIP_THRESHOLD = 14'h011;
  localparam logic [13:0] ADDR_TEMP_DELTA     = 14'h012;
  localparam logic [13:0] ADDR_DRIFT_SHIFT    = 14'h013;
  localparam logic [13:0] ADDR_FRAME_COUNT    = 14'h014;
  localparam logic [13:0] ADDR_DROPPED_COUNT  = 14'h015;
  localparam logic [13:0] ADDR_ERROR_COUNT    = 14'h016;
  localparam logic [13:0] ADDR_ERROR_STATUS   = 14'h017;
  localparam logic [13:0] ADDR_BIST_STATUS    = 14'h018;
  localparam logic [13:0] ADDR_TABLE_FILL     = 14'h019;

  localparam int LAST_WORD = 9599;

  localparam logic [31:0] ID_VALUE = 32'hF5C0_0100 | 32'(NUM_PREDICTORS);

  // RING DOMAIN

  // SHIFT REGISTER
  logic [79:0] shift;
  logic        sel_last;
  logic        frame_end;

  assign ring_out = shift[79];
  assign frame_end = sel_last && !ring_sel;

  // COMMAND DECODE
  logic [1:0]  op;
  logic [13:0] address;
  logic [63:0] write_data;
  logic        ring_register;
  logic        table_access;
  logic        bad_address;
  logic        core_busy;
  logic        ready_ring;
  logic        ack_ring;

  assign op = shift[79:78];
  assign address = shift[77:64];
  assign write_data = shift[63:0];
  assign table_access = op[1];
  assign ring_register = !table_access && (address < ADDR_CORE_FIRST);
  assign bad_address = table_access ? (address > 14'(LAST_WORD))
                     : ring_register ? (address > ADDR_STATUS)
                     : (address > ADDR_TABLE_FILL);
  assign core_busy = soft_reset || !ready_ring;

  // HANDSHAKE STATE
  typedef enum logic [1:0] {
    LINK_IDLE,
    LINK_WAIT_ACK,     // request raised, ACCESS_PENDING
    LINK_WAIT_RELEASE  // request dropped, waiting for the acknowledge to fall
  } link_state_t;

  link_state_t link_state;
  logic        request;
  logic [1:0]  request_op;
  logic [13:0] request_address;
  logic [63:0] request_data;
  logic        answer_slot;       // no frame shifted since the request, the answer may be loaded
  logic        access_pending;

  assign access_pending = (link_state == LINK_WAIT_ACK);

  // Answer from the core domain, held while the acknowledge is high
  logic        answer_error;
  logic [63:0] answer_data;

  // RING REGISTER READ
  logic [63:0] ring_read_data;

  always_comb begin
    case (address)
      ADDR_ID: ring_read_data = 64'(ID_VALUE);
      ADDR_CONTROL: ring_read_data = 64'(soft_reset);
      default: ring_read_data = 64'({access_pending, core_busy});
    endcase
  end

  // FRAME EXECUTION
  logic issue;

  assign issue = frame_end && !ring_register && !bad_address && !core_busy && (link_state == LINK_IDLE);

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      sel_last <= 1'b0;
    end else begin
      sel_last <= ring_sel;
    end
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      shift <= '0;
      soft_reset <= 1'b0;
    end else if (ring_sel) begin
      shift <= {shift[78:0], ring_in};
    end else if (frame_end) begin
      if (ring_register && !bad_address) begin
        shift <= {1'b0, 1'b1, address, (op == OP_READ) ? ring_read_data : 64'd0};
        if ((op == OP_WRITE) && (address == ADDR_CONTROL)) begin
          soft_reset <= write_data[0];
        end
      end else if (!issue) begin
        shift <= {1'b1, 1'b1, address, 64'd0};
      end
    end else if ((link_state == LINK_WAIT_ACK) && answer_slot) begin
      if (ack_ring) begin
        shift <= {answer_error, 1'b1, request_address, answer_data};
      end else if (core_busy) begin
        shift <= {1'b1, 1'b1, request_address, 64'd0};
      end
    end
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      link_state <= LINK_IDLE;
      request <= 1'b0;
      request_op <= '0;
      request_address <= '0;
      request_data <= '0;
      answer_slot <= 1'b0;
    end else begin
      if (ring_sel) begin
        answer_slot <= 1'b0;
      end
      case (link_state)
        LINK_IDLE: begin
          if (issue) begin
            link_state <= LINK_WAIT_ACK;
            request <= 1'b1;
            request_op <= op;
            request_address <= address;
            request_data <= write_data;
            answer_slot <= 1'b1;
          end
        end
        LINK_WAIT_ACK: begin
          if (ack_ring || core_busy) begin
            link_state <= LINK_WAIT_RELEASE;
            request <= 1'b0;
          end
        end
        default: begin
          if (!ack_ring) begin
            link_state <= LINK_IDLE;
          end
        end
      endcase
    end
  end

  // CROSSINGS
  logic acknowledge;
  logic core_ready;
  logic request_core;

  assign ring_request = request;
  assign core_acknowledge = acknowledge;

  sync_2ff #(.WIDTH(1)) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_core)
  );

  sync_2ff #(.WIDTH(1)) u_ack_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (acknowledge),
    .q     (ack_ring)
  );

  sync_2ff #(.WIDTH(1)) u_ready_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (core_ready),
    .q     (ready_ring)
  );

  // CORE DOMAIN

  // Low in reset and during BIST
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= !bist_active;
    end
  end

  // FRAME EVENTS
  logic event_frame;
  logic event_refused;
  logic event_abort;
  logic event_abort_frame;
  logic event_abort_empty;
  logic event_any;

  assign event_any = fifo_valid && (fifo_kind != 2'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_frame <= 1'b0;
      event_refused <= 1'b0;
      event_abort <= 1'b0;
      event_abort_frame <= 1'b0;
      event_abort_empty <= 1'b0;
    end else begin
      event_frame <= fifo_valid && (fifo_kind == 2'd1);
      event_abort <= fifo_valid && (fifo_kind == 2'd2);
      event_refused <= fifo_valid && (fifo_kind == 2'd3);
      event_abort_frame <= fifo_abort_frame;
      event_abort_empty <= fifo_abort_empty;
    end
  end

  // ROOT CLOCK GATE
  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_TABLE,
    CORE_FILL,
    CORE_ACK
  } core_state_t;

  core_state_t core_state;
  logic        gclk;
  logic        gate_enable;

  // Open in reset, so the gated flops are also cleared at clock edges if the domain reset
  // starts low, as it can after a random start in simulation.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gate_enable <= 1'b1;
    end else begin
      gate_enable <= request_core || (core_state != CORE_IDLE) || event_any ||
                     event_frame || event_refused || event_abort || key_request || bist_start;
    end
  end

  clock_gate u_cg_root (
    .clk  (clk),
    .en   (gate_enable),
    .te   (test_mode),
    .gclk (gclk)
  );

  // CORE REGISTER READ
  logic [15:0] frame_count;
  logic [15:0] dropped_count;
  logic [15:0] error_count;
  logic [1:0]  error_status;
  logic [31:0] core_read_data;

  always_comb begin
    case (request_address)
      ADDR_CORE_CONTROL: core_read_data = 32'(enable);
      ADDR_SKIP_THRESHOLD: core_read_data = 32'(skip_threshold);
      ADDR_TEMP_DELTA: core_read_data = 32'(temp_delta);
      ADDR_DRIFT_SHIFT: core_read_data = 32'(drift_shift);
      ADDR_FRAME_COUNT: core_read_data = 32'(frame_count);
      ADDR_DROPPED_COUNT: core_read_data = 32'(dropped_count);
      ADDR_ERROR_COUNT: core_read_data = 32'(error_count);
      ADDR_ERROR_STATUS: core_read_data = 32'(error_status);
      ADDR_BIST_STATUS: core_read_data = 32'(bist_status);
      default: core_read_data = '0;
    endcase
  end

  // CORE ACCESS
  // The request fields are held by the ring domain from the request until the
  // acknowledge returns, so they are read here without synchronizers.
  logic error_clear;

  assign error_clear = (core_state == CORE_IDLE) && request_core && !bist_active &&
                       (request_op == OP_WRITE) && (request_address == ADDR_ERROR_STATUS);

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      core_state <= CORE_IDLE;
      acknowledge <= 1'b0;
      answer_error <= 1'b0;
      answer_data <= '0;
      tab_req <= 1'b0;
      tab_we <= 1'b0;
      tab_addr <= '0;
      tab_wdata <= '0;
      enable <= 1'b0;
      key_request <= 1'b0;
      bist_start <= 1'b0;
      skip_threshold <= '0;
      temp_delta <= '0;
      drift_shift <= '0;
    end else begin
      key_request <= 1'b0;
      bist_start <= 1'b0;
      case (core_state)
        CORE_IDLE: begin
          if (request_core) begin
            answer_error <= 1'b0;
            answer_data <= '0;
            if (bist_active) begin
              answer_error <= 1'b1;
              core_state <= CORE_ACK;
              acknowledge <= 1'b1;
            end else if (request_op[1]) begin
              core_state <= CORE_TABLE;
              tab_req <= 1'b1;
              tab_we <= request_op[0];
              tab_addr <= request_address;
              tab_wdata <= request_data;
            end else if ((request_op == OP_WRITE) && (request_address == ADDR_TABLE_FILL)) begin
              core_state <= CORE_FILL;
              tab_req <= 1'b1;
              tab_we <= 1'b1;
              tab_addr <= '0;
              tab_wdata <= request_data;
            end else begin
              core_state <= CORE_ACK;
              acknowledge <= 1'b1;
              if (request_op == OP_READ) begin
                answer_data <= 64'(core_read_data);
              end else begin
                case (request_address)
                  ADDR_CORE_CONTROL: begin
                    enable <= request_data[0];
                    key_request <= request_data[1];
                    bist_start <= request_data[2];
                  end
                  ADDR_SKIP_THRESHOLD: skip_threshold <= request_data[13:0];
                  ADDR_TEMP_DELTA: temp_delta <= request_data[11:0];
                  ADDR_DRIFT_SHIFT: drift_shift <= request_data[3:0];
                  default: ;
                endcase
              end
            end
          end
        end
        CORE_TABLE: begin
          if (tab_ack) begin
            tab_req <= 1'b0;
            core_state <= CORE_ACK;
            acknowledge <= 1'b1;
            if (!tab_we) begin
              answer_data <= tab_rdata;
            end
          end
        end
        CORE_FILL: begin
          if (tab_ack) begin
            if (tab_addr == 14'(LAST_WORD)) begin
              tab_req <= 1'b0;
              core_state <= CORE_ACK;
              acknowledge <= 1'b1;
            end else begin
              tab_addr <= tab_addr + 14'd1;
            end
          end
        end
        default: begin
          if (!request_core) begin
            core_state <= CORE_IDLE;
            acknowledge <= 1'b0;
          end
        end
      endcase
    end
  end

  // COUNTERS AND ERROR STATUS
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      frame_count <= '0;
      dropped_count <= '0;
      error_count <= '0;
      error_status <= '0;
    end else begin
      if (event_frame || (event_abort && event_abort_empty)) begin
        frame_count <= frame_count + 16'd1;
      end
      if (event_refused) begin
        dropped_count <= dropped_count + 16'd1;
      end
      if (event_abort) begin
        error_count <= error_count + 16'd1;
      end
      error_status <= (error_status & ~(error_clear ? request_data[1:0] : 2'b00)) |
                      {event_abort && event_abort_frame, event_abort && !event_abort_frame};
    end
  end

endmodule
