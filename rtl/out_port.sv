// Output registers of the coded stream.
module out_port (
  input  logic        clk,
  input  logic        rst_n,               // core domain, soft reset included
  input  logic        hard_rst_n,          // core domain, rst_n only
  input  logic        soft_reset,          // soft reset, synchronous to clk
  input  logic        test_mode,

  input  logic        word_valid,          // from bit_packer
  input  logic [15:0] word_data,           // from bit_packer
  input  logic        word_start,          // from bit_packer
  input  logic        word_next,           // from bit_packer

  output logic [15:0] out_data,
  output logic        out_valid,
  output logic        out_band_start
);

  // ROOT CLOCK GATE
  // The clock runs while a word is offered and one cycle more to drop out_valid.
  logic gclk;
  logic gate_enable;

  // Open in reset, so the gated flops are also cleared at clock edges if the domain reset
  // starts low, as it can after a random start in simulation.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gate_enable <= 1'b1;
    end else begin
      gate_enable <= word_next || word_valid;
    end
  end

  clock_gate u_cg_root (
    .clk  (clk),
    .en   (gate_enable),
    .te   (test_mode),
    .gclk (gclk)
  );

  // OUTPUT REGISTERS
  // The soft reset clears these registers through their D inputs, so ordinary setup and hold
  // cover it at the east pads. Through the core reset tree it would arrive about 4 ns after the
  // clock edge, too late for the host's output budget.
  always_ff @(posedge gclk or negedge hard_rst_n) begin
    if (!hard_rst_n) begin
      out_valid <= 1'b0;
      out_band_start <= 1'b0;
    end else if (soft_reset) begin
      out_valid <= 1'b0;
      out_band_start <= 1'b0;
    end else begin
      out_valid <= word_valid;
      out_band_start <= word_valid && word_start;
    end
  end

  always_ff @(posedge gclk or negedge hard_rst_n) begin
    if (!hard_rst_n) begin
      out_data <= '0;
    end else if (soft_reset) begin
      out_data <= '0;
    end else if (word_valid) begin
      out_data <= word_data;
    end
  end

endmodule
