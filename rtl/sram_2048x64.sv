// Wrapper of one 2048x64 single-port SRAM with its BIST comparator.
module sram_2048x64 (
  input  logic        clk,
  input  logic        rst_n,      // core domain, soft reset included

  input  logic        req,
  input  logic        we,
  input  logic [10:0] addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata,

  input  logic        bist_mode,  // level, from mem_bist
  input  logic        bist_req,
  input  logic        bist_we,
  input  logic [10:0] bist_addr,
  input  logic        bist_data,  // pattern bit, write data or expected read data
  output logic        bist_fail,  // sticky while bist_mode is high
  input  logic        test_mode
);

  // CLOCK GATES
  // Both gates are open in reset, so the flops behind them are cleared at clock edges if
  // rst_n starts low, as it can after a random start in simulation.
  logic bist_clock;
  logic read_clock;
  logic bist_busy;
  logic read_issued;

  clock_gate u_cg_bist (
    .clk  (clk),
    .en   (!rst_n || bist_busy),
    .te   (test_mode),
    .gclk (bist_clock)
  );

  clock_gate u_cg_read (
    .clk  (clk),
    .en   (!rst_n || read_issued),
    .te   (test_mode),
    .gclk (read_clock)
  );

  // BIST BROADCAST STAGE
  logic        bist_mode_q;
  logic        bist_req_q;
  logic        bist_we_q;
  logic [10:0] bist_addr_q;
  logic        bist_data_q;

  always_ff @(posedge bist_clock or negedge rst_n) begin
    if (!rst_n) begin
      bist_mode_q <= 1'b0;
      bist_req_q <= 1'b0;
      bist_we_q <= 1'b0;
      bist_addr_q <= '0;
      bist_data_q <= 1'b0;
    end else begin
      bist_mode_q <= bist_mode;
      bist_req_q <= bist_req;
      bist_we_q <= bist_we;
      bist_addr_q <= bist_addr;
      bist_data_q <= bist_data;
    end
  end

  // BIST ENABLE AND GUARD
  // A_BIST_EN has no timing arc in the Liberty, so it comes from a local flop.
  // Both enables stay low from one cycle before to two cycles after its change.
  // These three flops have no reset. Either reset clears bist_mode_q, so the guard drops
  // both enables at once and A_BIST_EN falls on the next clock edge, because core_clk
  // runs through every reset.
  logic bist_en;
  logic bist_en_d1;
  logic bist_en_d2;
  logic guard;

  always_ff @(posedge clk) begin
    bist_en <= bist_mode_q;
    bist_en_d1 <= bist_en;
    bist_en_d2 <= bist_en_d1;
  end

  assign bist_busy = bist_mode || bist_mode_q || bist_en;
  assign guard = (bist_mode_q != bist_en) || (bist_en != bist_en_d1) || (bist_en_d1 != bist_en_d2);

  // MACRO
  // In test mode scan shift loads arbitrary states into the flops above, so both
  // enables are held low there: the array is not accessed and A_BIST_EN may change.
  logic        men;
  logic        bist_men;
  logic [63:0] dout;

  assign men = req && !bist_en && !guard && !test_mode;
  assign bist_men = bist_req_q && bist_en && !guard && !test_mode;

  RM_IHPSG13_1P_2048x64_c2_bm_bist u_sram (
    .A_CLK       (clk),
    .A_MEN       (men),
    .A_WEN       (men && we),
    .A_REN       (men && !we),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_men),
    .A_BIST_WEN  (bist_men && bist_we_q),
    .A_BIST_REN  (bist_men && !bist_we_q),
    .A_BIST_ADDR (bist_addr_q),
    .A_BIST_DIN  ({64{bist_data_q}}),
    .A_BIST_BM   ({64{1'b1}})
  );

  // READ DATA REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued <= 1'b0;
    end else begin
      read_issued <= (men && !we) || (bist_men && !bist_we_q);
    end
  end

  always_ff @(posedge read_clock or negedge rst_n) begin
    if (!rst_n) begin
      rdata <= '0;
    end else begin
      rdata <= dout;
    end
  end

  // BIST COMPARE
  logic check_d1;
  logic check_d2;
  logic expect_d1;
  logic expect_d2;

  always_ff @(posedge bist_clock or negedge rst_n) begin
    if (!rst_n) begin
      check_d1 <= 1'b0;
      check_d2 <= 1'b0;
      expect_d1 <= 1'b0;
      expect_d2 <= 1'b0;
      bist_fail <= 1'b0;
    end else begin
      check_d1 <= bist_men && !bist_we_q;
      check_d2 <= check_d1;
      expect_d1 <= bist_data_q;
      expect_d2 <= expect_d1;
      if (!bist_mode_q) begin
        bist_fail <= 1'b0;
      end else if (check_d2 && (rdata != {64{expect_d2}})) begin
        bist_fail <= 1'b1;
      end
    end
  end

endmodule
