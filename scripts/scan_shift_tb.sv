`timescale 1ns / 1ps

module scan_shift_tb;

  localparam real PERIOD = 40.0;
  localparam int CHAINS = 4;
  localparam int MARGIN = 200;

  // PORTS AND CHIP
  localparam logic RST_N_START = 1'b0;
  localparam logic SCAN_EN_START = 1'b1;
  localparam logic TEST_MODE_START = 1'b1;
  `include "fsc_chip_ports.svh"

  always #(PERIOD / 2.0) core_clk = ~core_clk;

  // SHIFT
  // scan_in changes at the falling edge and scan_out is sampled a quarter
  // period before the rising edge, so a chain of N flops gives back bit t at
  // sample t + N.
  int          longest = 0;
  int          cycles;
  logic [3:0]  sent [];
  logic [3:0]  seen [];
  logic [31:0] state [CHAINS];

  function automatic logic next_bit(int chain);
    state[chain] ^= state[chain] << 13;
    state[chain] ^= state[chain] >> 17;
    state[chain] ^= state[chain] << 5;
    return state[chain][0];
  endfunction

  initial begin
    if (!$value$plusargs("longest=%d", longest) || longest <= 0) begin
      $display("SCAN FAIL no +longest given");
      $finish;
    end
    cycles = 2 * longest + MARGIN;
    sent = new[cycles];
    seen = new[cycles];
    for (int chain = 0; chain < CHAINS; chain++)
      state[chain] = 32'h1234_5678 + 32'(chain) * 32'h9E37_79B9;

    repeat (4) @(negedge core_clk);
    rst_n = 1'b1;
    repeat (2) @(negedge core_clk);

    for (int t = 0; t < cycles; t++) begin
      @(negedge core_clk);
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = next_bit(chain);
      sent[t] = scan_in;
      #(PERIOD / 4.0);
      seen[t] = scan_out;
    end

    // DELAY OF EACH CHAIN
    // Locals are assigned, not initialized, because an initializer in a
    // static block runs only once.
    for (int chain = 0; chain < CHAINS; chain++) begin
      int delay;
      delay = -1;
      for (int candidate = 1; candidate <= cycles - MARGIN && delay < 0; candidate++) begin
        bit match;
        match = 1'b1;
        for (int t = candidate; t < cycles && match; t++)
          if (seen[t][chain] !== sent[t - candidate][chain])
            match = 1'b0;
        if (match)
          delay = candidate;
      end
      if (delay < 0)
        $display("CHAIN %0d NONE", chain);
      else
        $display("CHAIN %0d DELAY %0d", chain, delay);
    end
    $display("SCAN DONE %0d cycles", cycles);
    $finish;
  end

endmodule
