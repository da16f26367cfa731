`timescale 1ns / 1ps

module four_state_tb;

  localparam real CORE_PERIOD = 11.36;
  localparam real PIX_PERIOD = 12.5;
  localparam real RING_PERIOD = 100.0;
  localparam real RESET_NS = 400.0;

  // PORTS AND CHIP
  localparam logic RST_N_START = 1'b1;
  localparam logic SCAN_EN_START = 1'b0;
  localparam logic TEST_MODE_START = 1'b0;
  `include "fsc_chip_ports.svh"

  // CLOCKS
  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  always #(PIX_PERIOD / 2.0) pix_clk = ~pix_clk;
  always #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;

  // CONTROL OUTPUTS
  wire [8:0] control = {out_valid, out_band_start, bist_done, bist_fail, ring_out, scan_out};
  string     names [9] = '{"out_valid", "out_band_start", "bist_done", "bist_fail", "ring_out",
                           "scan_out[3]", "scan_out[2]", "scan_out[1]", "scan_out[0]"};

  bit     checking = 1'b0;
  int     samples = 0;
  int     unknown = 0;
  int     first_unknown [9];
  int     ring_out_changes = 0;

  initial
    foreach (first_unknown[index])
      first_unknown[index] = -1;

  task automatic sample();
    samples++;
    for (int index = 0; index < 9; index++) begin
      if (control[8 - index] !== 1'b0 && control[8 - index] !== 1'b1) begin
        unknown++;
        if (first_unknown[index] < 0) begin
          first_unknown[index] = samples;
          $display("UNKNOWN %s is %b at %0.2f ns", names[index], control[8 - index], $realtime);
        end
      end
    end
  endtask

  // Outputs are sampled a quarter period after each edge of their clock.
  always @(posedge core_clk)
    if (checking) begin
      #(CORE_PERIOD / 4.0);
      sample();
    end

  always @(negedge ring_clk)
    if (checking)
      sample();

  always @(ring_out)
    if (checking)
      ring_out_changes++;

  // RING FRAME
  task automatic ring_frame(input logic [79:0] command);
    @(negedge ring_clk);
    for (int index = 79; index >= 0; index--) begin
      ring_sel = 1'b1;
      ring_in = command[index];
      @(negedge ring_clk);
    end
    ring_sel = 1'b0;
    ring_in = 1'b0;
    repeat (8) @(negedge ring_clk);
  endtask

  // RUN
  // Reset is held for exactly its specified minimum. Checking starts at the
  // first core edge after it has acted and runs through two ring frames, so
  // ring_out shifts a whole answer.
  initial begin
    #(3.0);
    rst_n = 1'b0;
    #(RESET_NS);
    checking = 1'b1;
    rst_n = 1'b1;
    repeat (4) @(posedge ring_clk);
    ring_frame({2'd0, 14'h000, 64'd0});
    ring_frame({2'd0, 14'h002, 64'd0});
    repeat (200) @(posedge core_clk);
    checking = 1'b0;
    if (samples == 0)
      $display("FOUR_STATE FAIL no samples taken");
    else if (unknown > 0) begin
      string outputs;
      outputs = "";
      foreach (first_unknown[index])
        if (first_unknown[index] >= 0)
          outputs = {outputs, " ", names[index]};
      $display("FOUR_STATE FAIL %0d unknown of %0d samples, on%s", unknown, samples, outputs);
    end
    else
      $display("FOUR_STATE PASS %0d samples of 9 control outputs, none unknown, ring_out changed %0d times",
               samples, ring_out_changes);
    $finish;
  end

  initial begin
    #(1.0e6);
    $display("FOUR_STATE FAIL watchdog at %0.0f ns", $realtime);
    $finish;
  end

endmodule
