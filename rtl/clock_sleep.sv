// Wake and sleep control of the core clock tree, with its master gate.
module clock_sleep #(
  parameter int SLEEP_DELAY = 32
) (
  input  logic       clk,               // core_clk from the pad, never stopped
  input  logic       rst_n,             // core domain, rst_n only
  input  logic       test_mode,
  output logic       gclk,              // core_clk behind the master gate

  // WAKE SOURCES
  input  logic       pix_frame_open,    // pix_clk domain
  input  logic [3:0] fifo_write_gray,   // pix_clk domain
  input  logic [3:0] fifo_read_gray,
  input  logic       ring_request,      // ring_clk domain
  input  logic       soft_reset,        // ring_clk domain

  // WORK IN PROGRESS
  input  logic       core_rst_n,        // core domain, soft reset included
  input  logic       fifo_valid,
  input  logic       cor_idle,
  input  logic       dp_busy,
  input  logic       out_valid,
  input  logic       ring_acknowledge,
  input  logic       bist_pending,
  input  logic       bist_active
);

  localparam int COUNT_WIDTH = $clog2(SLEEP_DELAY);
  localparam logic [COUNT_WIDTH-1:0] LAST_IDLE = COUNT_WIDTH'(SLEEP_DELAY - 1);

  // WAKE SYNCHRONIZERS
  logic       frame_open;
  logic [3:0] write_gray;
  logic       request;
  logic       soft_reset_seen;

  sync_2ff #(.WIDTH(1)) u_frame_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (pix_frame_open),
    .q     (frame_open)
  );

  sync_2ff #(.WIDTH(4)) u_pointer_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (fifo_write_gray),
    .q     (write_gray)
  );

  sync_2ff #(.WIDTH(1)) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ring_request),
    .q     (request)
  );

  sync_2ff #(.WIDTH(1)) u_soft_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (soft_reset),
    .q     (soft_reset_seen)
  );

  // WAKE AND BUSY
  logic wake;
  logic busy;

  assign wake = frame_open || (write_gray != fifo_read_gray) || request || soft_reset_seen;
  assign busy = wake || !core_rst_n || fifo_valid || !cor_idle || dp_busy || out_valid ||
                ring_acknowledge || bist_pending || bist_active;

  // SLEEP STATE
  logic                   awake;
  logic [COUNT_WIDTH-1:0] idle_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      awake <= 1'b1;
      idle_count <= '0;
    end else if (busy) begin
      awake <= 1'b1;
      idle_count <= '0;
    end else if (awake) begin
      if (idle_count == LAST_IDLE) begin
        awake <= 1'b0;
      end else begin
        idle_count <= idle_count + 1'b1;
      end
    end
  end

  // MASTER GATE
  // The wake sources bypass the awake register, so the first edge comes one
  // cycle after the synchronizer rather than two.
  logic gate_enable;

  assign gate_enable = awake || wake;

  clock_gate u_cg_master (
    .clk  (clk),
    .en   (gate_enable),
    .te   (test_mode),
    .gclk (gclk)
  );

endmodule
