// Alturas-FSC core: clocks, resets, units and the ten SRAM macros.
module fsc_core #(
  parameter int NUM_PREDICTORS = 6
) (
  input  logic        pix_clk,
  input  logic [13:0] pix_data,
  input  logic        pix_line_valid,
  input  logic        pix_frame_valid,

  output logic        out_clk,
  output logic [15:0] out_data,
  output logic        out_valid,
  output logic        out_band_start,

  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        ring_clk,
  input  logic        ring_sel,
  input  logic        ring_in,
  output logic        ring_out,

  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,
  input  logic        scan_en,
  input  logic        test_mode,
  output logic        bist_done,
  output logic        bist_fail
);

  // CLOCKS
  // Everything on core_clk takes it from behind the master gate of
  // u_clock_sleep, except that unit itself and the forwarded out_clk.
  logic core_gated_clk;
  logic pix_clock;
  logic ring_clock;

  clock_mux u_pix_clk_mux (
    .clk0 (pix_clk),
    .clk1 (core_gated_clk),
    .sel  (test_mode),
    .clk  (pix_clock)
  );

  clock_mux u_ring_clk_mux (
    .clk0 (ring_clk),
    .clk1 (core_gated_clk),
    .sel  (test_mode),
    .clk  (ring_clock)
  );

  assign out_clk = core_clk;

  // RESETS
  // The soft reset is taken into the core clock first and both the core and
  // the pixel side are reset from that flop, so the pixel FIFO halves enter
  // reset on the same core edge. Test mode leaves rst_n alone in control.
  logic core_hard_rst_n;
  logic core_rst_n;
  logic pix_rst_n;
  logic ring_rst_n;
  logic soft_reset;
  logic soft_reset_core;
  logic soft_reset_active;

  reset_sync u_core_rst_sync (
    .clk       (core_gated_clk),
    .arst_n    (rst_n),
    .test_mode (test_mode),
    .rst_n     (core_hard_rst_n)
  );

  reset_sync u_ring_rst_sync (
    .clk       (ring_clock),
    .arst_n    (rst_n),
    .test_mode (test_mode),
    .rst_n     (ring_rst_n)
  );

  sync_2ff #(.WIDTH(1)) u_soft_reset_sync (
    .clk   (core_gated_clk),
    .rst_n (core_hard_rst_n),
    .d     (soft_reset),
    .q     (soft_reset_core)
  );

  assign soft_reset_active = soft_reset_core && !test_mode;
  assign core_rst_n = core_hard_rst_n && !soft_reset_active;

  reset_sync u_pix_rst_sync (
    .clk       (pix_clock),
    .arst_n    (rst_n && !soft_reset_active),
    .test_mode (test_mode),
    .rst_n     (pix_rst_n)
  );

  // Chains are inserted in layout
  assign scan_out = '0;

  // PIXEL INPUT
  logic        fifo_wake;
  logic        fifo_valid;
  logic [1:0]  fifo_kind;
  logic [13:0] fifo_data;
  logic        fifo_stall;
  logic        fifo_taken;
  logic        fifo_empty;
  logic        pix_holding;
  logic        pix_frame_open;
  logic [3:0]  fifo_write_gray;
  logic [3:0]  fifo_read_gray;
  logic        enable;
  logic        bist_pending;

  pix_input u_pix_input (
    .clk             (core_gated_clk),
    .rst_n           (core_rst_n),
    .test_mode       (test_mode),
    .pix_clk         (pix_clock),
    .pix_rst_n       (pix_rst_n),
    .pix_data        (pix_data),
    .pix_line_valid  (pix_line_valid),
    .pix_frame_valid (pix_frame_valid),
    .enable          (enable),
    .bist_hold       (bist_pending),
    .fifo_wake       (fifo_wake),
    .fifo_valid      (fifo_valid),
    .fifo_kind       (fifo_kind),
    .fifo_data       (fifo_data),
    .fifo_stall      (fifo_stall),
    .fifo_empty      (fifo_empty),
    .pix_holding     (pix_holding),
    .frame_open      (pix_frame_open),
    .write_gray      (fifo_write_gray),
    .read_gray       (fifo_read_gray)
  );

  // CORRECTION
  logic             cor_valid;
  logic             cor_first;
  logic [13:0]      cor_data;
  logic             cor_abort;
  logic             cor_empty;
  logic             cor_idle;
  logic [11:0]      temp_delta;
  logic [3:0]       drift_shift;
  logic             bist_active;
  logic             tab_req;
  logic             tab_we;
  logic [13:0]      tab_addr;
  logic [63:0]      tab_wdata;
  logic             tab_ack;
  logic [63:0]      tab_rdata;
  logic [4:0]       tab_sram_req;
  logic             tab_sram_we;
  logic [10:0]      tab_sram_addr;
  logic [63:0]      tab_sram_wdata;
  logic [4:0][63:0] tab_sram_rdata;

  correction u_correction (
    .clk         (core_gated_clk),
    .rst_n       (core_rst_n),
    .test_mode   (test_mode),
    .fifo_wake   (fifo_wake),
    .fifo_valid  (fifo_valid),
    .fifo_kind   (fifo_kind),
    .fifo_data   (fifo_data),
    .fifo_stall  (fifo_stall),
    .temp_delta  (temp_delta),
    .drift_shift (drift_shift),
    .bist_active (bist_active),
    .cor_valid   (cor_valid),
    .cor_first   (cor_first),
    .cor_data    (cor_data),
    .cor_abort   (cor_abort),
    .cor_empty   (cor_empty),
    .cor_idle    (cor_idle),
    .tab_req     (tab_req),
    .tab_we      (tab_we),
    .tab_addr    (tab_addr),
    .tab_wdata   (tab_wdata),
    .tab_ack     (tab_ack),
    .tab_rdata   (tab_rdata),
    .sram_req    (tab_sram_req),
    .sram_we     (tab_sram_we),
    .sram_addr   (tab_sram_addr),
    .sram_wdata  (tab_sram_wdata),
    .sram_rdata  (tab_sram_rdata)
  );

  // A held entry counts once, in the cycle that it leaves the read register
  assign fifo_taken = fifo_valid && !fifo_stall;

  // REGISTER RING
  logic        key_request;
  logic [13:0] skip_threshold;
  logic        bist_start;
  logic [11:0] bist_status;
  logic        ring_request;
  logic        core_acknowledge;

  reg_ring #(
    .NUM_PREDICTORS (NUM_PREDICTORS)
  ) u_reg_ring (
    .clk              (core_gated_clk),
    .rst_n            (core_rst_n),
    .test_mode        (test_mode),
    .ring_clk         (ring_clock),
    .ring_rst_n       (ring_rst_n),
    .ring_sel         (ring_sel),
    .ring_in          (ring_in),
    .ring_out         (ring_out),
    .soft_reset       (soft_reset),
    .fifo_valid       (fifo_taken),
    .fifo_kind        (fifo_kind),
    .fifo_abort_frame (fifo_data[0]),
    .fifo_abort_empty (fifo_data[1]),
    .bist_active      (bist_active),
    .bist_status      (bist_status),
    .bist_start       (bist_start),
    .enable           (enable),
    .key_request      (key_request),
    .skip_threshold   (skip_threshold),
    .temp_delta       (temp_delta),
    .drift_shift      (drift_shift),
    .tab_req          (tab_req),
    .tab_we           (tab_we),
    .tab_addr         (tab_addr),
    .tab_wdata        (tab_wdata),
    .tab_ack          (tab_ack),
    .tab_rdata        (tab_rdata),
    .ring_request     (ring_request),
    .core_acknowledge (core_acknowledge)
  );

  // MEMORY BIST
  logic        bist_finished;
  logic        dp_busy;
  logic        bist_mode;
  logic        bist_req;
  logic        bist_we;
  logic [10:0] bist_addr;
  logic        bist_data;
  logic [9:0]  macro_fail;

  mem_bist u_mem_bist (
    .clk           (core_gated_clk),
    .rst_n         (core_rst_n),
    .test_mode     (test_mode),
    .bist_start    (bist_start),
    .pix_holding   (pix_holding),
    .fifo_empty    (fifo_empty),
    .cor_idle      (cor_idle),
    .dp_busy       (dp_busy),
    .bist_pending  (bist_pending),
    .bist_active   (bist_active),
    .bist_finished (bist_finished),
    .bist_done     (bist_done),
    .bist_fail     (bist_fail),
    .bist_status   (bist_status),
    .bist_mode     (bist_mode),
    .bist_req      (bist_req),
    .bist_we       (bist_we),
    .bist_addr     (bist_addr),
    .bist_data     (bist_data),
    .macro_fail    (macro_fail)
  );

  // DATAPATH
  logic        band0_req;
  logic        band0_we;
  logic [8:0]  band0_addr;
  logic [63:0] band0_wdata;
  logic [63:0] band0_rdata;
  logic        band1_req;
  logic        band1_we;
  logic [8:0]  band1_addr;
  logic [63:0] band1_wdata;
  logic [63:0] band1_rdata;
  logic        fill_req;
  logic [3:0]  fill_band;
  logic [8:0]  fill_word;
  logic        fill_pop;
  logic        fill_flush;
  logic [63:0] fill_data;
  logic        band_wake;
  logic        band_done;
  logic [7:0]  band_frame;
  logic [3:0]  band_index;
  logic        band_key;
  logic        band_sram;
  logic [19:0] skip_map;
  logic        skip_valid;
  logic [4:0]  decision_tile;
  logic        decision_take;
  logic        decision_valid;
  logic [2:0]  decision_predictor;
  logic [15:0] decision_params;
  logic        coder_read_req;
  logic        coder_read_sram;
  logic [8:0]  coder_read_addr;
  logic        coder_read_grant;
  logic        coder_busy;
  logic        packer_busy;
  logic        ref_busy;
  logic        code_req;
  logic [3:0]  code_band;
  logic [8:0]  code_word;
  logic        code_grant;
  logic        code_valid;
  logic [63:0] code_data;
  logic        code_pop;
  logic        wb_push;
  logic [3:0]  wb_band;
  logic [8:0]  wb_word;
  logic [63:0] wb_data;
  logic        wb_full;
  logic        field_valid;
  logic [28:0] field_data;
  logic [4:0]  field_length;
  logic        field_first;
  logic        field_align;
  logic        field_ready;
  logic        packer_empty;
  logic        coder_active;
  logic        word_valid;
  logic [15:0] word_data;
  logic        word_start;
  logic        word_next;
  logic        ref0_req;
  logic        ref0_we;
  logic [10:0] ref0_addr;
  logic [63:0] ref0_wdata;
  logic [63:0] ref0_rdata;
  logic        ref1_req;
  logic        ref1_we;
  logic [10:0] ref1_addr;
  logic [63:0] ref1_wdata;
  logic [63:0] ref1_rdata;
  logic        ref2_req;
  logic        ref2_we;
  logic [10:0] ref2_addr;
  logic [63:0] ref2_wdata;
  logic [63:0] ref2_rdata;

  band_buffer #(
    .NUM_PREDICTORS (NUM_PREDICTORS)
  ) u_band_buffer (
    .clk                (core_gated_clk),
    .rst_n              (core_rst_n),
    .test_mode          (test_mode),
    .cor_valid          (cor_valid),
    .cor_first          (cor_first),
    .cor_data           (cor_data),
    .cor_abort          (cor_abort),
    .cor_empty          (cor_empty),
    .skip_threshold     (skip_threshold),
    .key_request        (key_request),
    .bist_finished      (bist_finished),
    .band0_req          (band0_req),
    .band0_we           (band0_we),
    .band0_addr         (band0_addr),
    .band0_wdata        (band0_wdata),
    .band0_rdata        (band0_rdata),
    .band1_req          (band1_req),
    .band1_we           (band1_we),
    .band1_addr         (band1_addr),
    .band1_wdata        (band1_wdata),
    .band1_rdata        (band1_rdata),
    .fill_req           (fill_req),
    .fill_band          (fill_band),
    .fill_word          (fill_word),
    .fill_pop           (fill_pop),
    .fill_flush         (fill_flush),
    .fill_data          (fill_data),
    .band_wake          (band_wake),
    .band_done          (band_done),
    .band_frame         (band_frame),
    .band_index         (band_index),
    .band_key           (band_key),
    .band_sram          (band_sram),
    .skip_map           (skip_map),
    .skip_valid         (skip_valid),
    .decision_tile      (decision_tile),
    .decision_take      (decision_take),
    .decision_valid     (decision_valid),
    .decision_predictor (decision_predictor),
    .decision_params    (decision_params),
    .coder_read_req     (coder_read_req),
    .coder_read_sram    (coder_read_sram),
    .coder_read_addr    (coder_read_addr),
    .coder_read_grant   (coder_read_grant),
    .coder_busy         (coder_busy),
    .packer_busy        (packer_busy),
    .ref_busy           (ref_busy),
    .dp_busy            (dp_busy)
  );

  tile_coder #(
    .NUM_PREDICTORS (NUM_PREDICTORS)
  ) u_tile_coder (
    .clk                (core_gated_clk),
    .rst_n              (core_rst_n),
    .test_mode          (test_mode),
    .band_wake          (band_wake),
    .band_done          (band_done),
    .band_frame         (band_frame),
    .band_index         (band_index),
    .band_key           (band_key),
    .band_sram          (band_sram),
    .skip_map           (skip_map),
    .skip_valid         (skip_valid),
    .decision_tile      (decision_tile),
    .decision_take      (decision_take),
    .decision_valid     (decision_valid),
    .decision_predictor (decision_predictor),
    .decision_params    (decision_params),
    .coder_read_req     (coder_read_req),
    .coder_read_sram    (coder_read_sram),
    .coder_read_addr    (coder_read_addr),
    .coder_read_grant   (coder_read_grant),
    .band0_rdata        (band0_rdata),
    .band1_rdata        (band1_rdata),
    .code_req           (code_req),
    .code_band          (code_band),
    .code_word          (code_word),
    .code_grant         (code_grant),
    .code_valid         (code_valid),
    .code_data          (code_data),
    .code_pop           (code_pop),
    .wb_push            (wb_push),
    .wb_band            (wb_band),
    .wb_word            (wb_word),
    .wb_data            (wb_data),
    .wb_full            (wb_full),
    .field_valid        (field_valid),
    .field_data         (field_data),
    .field_length       (field_length),
    .field_first        (field_first),
    .field_align        (field_align),
    .field_ready        (field_ready),
    .packer_empty       (packer_empty),
    .coder_active       (coder_active),
    .coder_busy         (coder_busy)
  );

  ref_port u_ref_port (
    .clk        (core_gated_clk),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .fill_req   (fill_req),
    .fill_band  (fill_band),
    .fill_word  (fill_word),
    .fill_pop   (fill_pop),
    .fill_flush (fill_flush),
    .fill_data  (fill_data),
    .wb_push    (wb_push),
    .wb_band    (wb_band),
    .wb_word    (wb_word),
    .wb_data    (wb_data),
    .wb_full    (wb_full),
    .code_req   (code_req),
    .code_band  (code_band),
    .code_word  (code_word),
    .code_grant (code_grant),
    .code_valid (code_valid),
    .code_data  (code_data),
    .code_pop   (code_pop),
    .ref0_req   (ref0_req),
    .ref0_we    (ref0_we),
    .ref0_addr  (ref0_addr),
    .ref0_wdata (ref0_wdata),
    .ref0_rdata (ref0_rdata),
    .ref1_req   (ref1_req),
    .ref1_we    (ref1_we),
    .ref1_addr  (ref1_addr),
    .ref1_wdata (ref1_wdata),
    .ref1_rdata (ref1_rdata),
    .ref2_req   (ref2_req),
    .ref2_we    (ref2_we),
    .ref2_addr  (ref2_addr),
    .ref2_wdata (ref2_wdata),
    .ref2_rdata (ref2_rdata),
    .ref_busy   (ref_busy)
  );

  bit_packer u_bit_packer (
    .clk          (core_gated_clk),
    .rst_n        (core_rst_n),
    .test_mode    (test_mode),
    .coder_active (coder_active),
    .field_valid  (field_valid),
    .field_data   (field_data),
    .field_length (field_length),
    .field_first  (field_first),
    .field_align  (field_align),
    .field_ready  (field_ready),
    .packer_empty (packer_empty),
    .packer_busy  (packer_busy),
    .word_valid   (word_valid),
    .word_data    (word_data),
    .word_start   (word_start),
    .word_next    (word_next)
  );

  out_port u_out_port (
    .clk            (core_gated_clk),
    .rst_n          (core_rst_n),
    .hard_rst_n     (core_hard_rst_n),
    .soft_reset     (soft_reset_active),
    .test_mode      (test_mode),
    .word_valid     (word_valid),
    .word_data      (word_data),
    .word_start     (word_start),
    .word_next      (word_next),
    .out_data       (out_data),
    .out_valid      (out_valid),
    .out_band_start (out_band_start)
  );

  // SRAM MACROS
  sram_2048x64 u_tab0 (
    .clk        (core_gated_clk),
    .rst_n      (core_rst_n),
    .req        (tab_sram_req[0]),
    .we         (tab_sram_we),
    .addr       (tab_sram_addr),
    .wdata      (tab_sram_wdata),
    .rdata      (tab_sram_rdata[0]),
    .bist_mode  (bist_mode),
    .bist_req   (bist_req),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_fail  (macro_fail[0]),
    .test_mode  (test_mode)
  );

  sram_2048x64 u_tab1 (
    .clk        (core_gated_clk),
    .rst_n      (core_rst_n),
    .req        (tab_sram_req[1]),
    .we         (tab_sram_we),
    .addr       (tab_sram_addr),
    .wdata      (tab_sram_wdata),
    .rdata      (tab_sram_rdata[1]),
    .bist_mode  (bist_mode),
    .bist_req   (bist_req),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_fail  (macro_fail[1]),
    .test_mode  (test_mode)
  );

  sram_2048x64 u_tab2 (
    .clk        (core_gated_clk),
    .rst_n      (core_rst_n),
    .req        (tab_sram_req[2]),
    .we         (tab_sram_we),
    .addr       (tab_sram_addr),
    .wdata      (tab_sram_wdata),
    .rdata      (tab_sram_rdata[2]),
    .bist_mode  (bist_mode),
    .bist_req   (bist_req),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_fail  (macro_fail[2]),
    .test_mode  (test_mode)
  );

  sram_2048x64 u_tab3 (
    .clk        (core_gated_clk),
    .rst_n      (core_rst_n),
    .req        (tab_sram_req[3]),
    .we         (tab_sram_we),
    .addr       (tab_sram_addr),
    .wdata      (tab_sram_wdata),
    .rdata      (tab_sram_rdata[3]),
    .bist_mode  (bist_mode),
    .bist_req   (bist_req),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_fail  (macro_fail[3]),
    .test_mode  (test_mode)
  );

  sram_2048x64 u_tab4 (
    .clk        (core_gated_clk),
    .rst_n      (core_rst_n),
    .req        (tab_sram_req[4]),
    .we         (tab_sram_we),
    .addr       (tab_sram_addr),
    .wdata      (tab_sram_wdata),
    .rdata      (tab_sram_rdata[4]),
    .bist_mode  (bist_mode),
    .bist_req   (bist_req),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_fail  (macro_fail[4]),
    .test_mode  (test_mode)
  );

  sram_2048x64 u_ref0 (
    .clk        (core_gated_clk),
    .rst_n      (core_rst_n),
    .req        (ref0_req),
    .we         (ref0_we),
    .addr       (ref0_addr),
    .wdata      (ref0_wdata),
    .rdata      (ref0_rdata),
    .bist_mode  (bist_mode),
    .bist_req   (bist_req),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_fail  (macro_fail[5]),
    .test_mode  (test_mode)
  );

  sram_2048x64 u_ref1 (
    .clk        (core_gated_clk),
    .rst_n      (core_rst_n),
    .req        (ref1_req),
    .we         (ref1_we),
    .addr       (ref1_addr),
    .wdata      (ref1_wdata),
    .rdata      (ref1_rdata),
    .bist_mode  (bist_mode),
    .bist_req   (bist_req),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_fail  (macro_fail[6]),
    .test_mode  (test_mode)
  );

  sram_2048x64 u_ref2 (
    .clk        (core_gated_clk),
    .rst_n      (core_rst_n),
    .req        (ref2_req),
    .we         (ref2_we),
    .addr       (ref2_addr),
    .wdata      (ref2_wdata),
    .rdata      (ref2_rdata),
    .bist_mode  (bist_mode),
    .bist_req   (bist_req),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_fail  (macro_fail[7]),
    .test_mode  (test_mode)
  );

  sram_512x64 u_band0 (
    .clk        (core_gated_clk),
    .rst_n      (core_rst_n),
    .req        (band0_req),
    .we         (band0_we),
    .addr       (band0_addr),
    .wdata      (band0_wdata),
    .rdata      (band0_rdata),
    .bist_mode  (bist_mode),
    .bist_req   (bist_req),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_fail  (macro_fail[8]),
    .test_mode  (test_mode)
  );

  sram_512x64 u_band1 (
    .clk        (core_gated_clk),
    .rst_n      (core_rst_n),
    .req        (band1_req),
    .we         (band1_we),
    .addr       (band1_addr),
    .wdata      (band1_wdata),
    .rdata      (band1_rdata),
    .bist_mode  (bist_mode),
    .bist_req   (bist_req),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_fail  (macro_fail[9]),
    .test_mode  (test_mode)
  );

  // CLOCK SHUTDOWN
  clock_sleep u_clock_sleep (
    .clk              (core_clk),
    .rst_n            (core_hard_rst_n),
    .test_mode        (test_mode),
    .gclk             (core_gated_clk),
    .pix_frame_open   (pix_frame_open),
    .fifo_write_gray  (fifo_write_gray),
    .fifo_read_gray   (fifo_read_gray),
    .ring_request     (ring_request),
    .soft_reset       (soft_reset),
    .core_rst_n       (core_rst_n),
    .fifo_valid       (fifo_valid),
    .cor_idle         (cor_idle),
    .dp_busy          (dp_busy),
    .out_valid        (out_valid),
    .ring_acknowledge (core_acknowledge),
    .bist_pending     (bist_pending),
    .bist_active      (bist_active)
  );

endmodule
