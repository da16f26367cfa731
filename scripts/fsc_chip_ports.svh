// The including bench sets RST_N_START, SCAN_EN_START and TEST_MODE_START.
logic        core_clk = 1'b0;
logic        pix_clk = 1'b0;
logic        ring_clk = 1'b0;
logic        rst_n = RST_N_START;
logic [13:0] pix_data = '0;
logic        pix_line_valid = 1'b0;
logic        pix_frame_valid = 1'b0;
logic        ring_sel = 1'b0;
logic        ring_in = 1'b0;
logic [3:0]  scan_in = '0;
logic        scan_en = SCAN_EN_START;
logic        test_mode = TEST_MODE_START;
wire         out_clk;
wire  [15:0] out_data;
wire         out_valid;
wire         out_band_start;
wire         ring_out;
wire  [3:0]  scan_out;
wire         bist_done;
wire         bist_fail;

// Benches on the RTL may define NUM_PREDICTORS. A netlist has no parameter, so its benches leave it undefined.
`ifdef NUM_PREDICTORS
fsc_chip #(.NUM_PREDICTORS(`NUM_PREDICTORS)) dut (
`else
fsc_chip dut (
`endif
  .pix_clk         (pix_clk),
  .pix_data        (pix_data),
  .pix_line_valid  (pix_line_valid),
  .pix_frame_valid (pix_frame_valid),
  .out_clk         (out_clk),
  .out_data        (out_data),
  .out_valid       (out_valid),
  .out_band_start  (out_band_start),
  .core_clk        (core_clk),
  .rst_n           (rst_n),
  .ring_clk        (ring_clk),
  .ring_sel        (ring_sel),
  .ring_in         (ring_in),
  .ring_out        (ring_out),
  .scan_in         (scan_in),
  .scan_out        (scan_out),
  .scan_en         (scan_en),
  .test_mode       (test_mode),
  .bist_done       (bist_done),
  .bist_fail       (bist_fail)
);
