module sleep_tb;

  localparam logic RST_N_START = 1'b1;
  localparam logic SCAN_EN_START = 1'b0;
  localparam logic TEST_MODE_START = 1'b0;

  `include "fsc_chip_ports.svh"

  localparam string BENCH = "sleep_tb";
  localparam string FIRST_TEST = "wake";    // run without +test
  localparam int REFUSED_VARIANT = 9;       // pixels of the frame refused after a soft reset
  localparam bit BIST_REPORT = 1'b1;        // print when bist_done rose

  `include "chip_bench.svh"

  localparam int CUT_PIXELS = 16;
  localparam int SWEEP_FIRST = 20;
  localparam int SWEEP_LAST = 52;
  localparam int RING_STEPS = 24;
  localparam real RING_FIRST = 16.0;
  localparam real RING_STEP = 1.7;
  localparam int SWEEP_WORD = 700;          // outside band 0, so the swept table writes change no coded pixel
  localparam int KEPT_WORD = 5000;
  localparam logic [63:0] PATCH_WORD = 64'h8000_0400_0006_4800;   // even pixel gain 2.0 offset 100, odd defect
  localparam logic [79:0] SHIFT_PATTERN_A = 80'h96C3_5AA5_0FF0_3CC3_E11E;
  localparam logic [79:0] SHIFT_PATTERN_B = 80'h1234_5678_9ABC_DEF0_0FED;

  real phase = 0.0;                        // sub-cycle offset of this seed's sweeps

  function automatic real ring_edge_after(real time_ns);
    return RING_PERIOD / 2.0 + RING_PERIOD * $ceil((time_ns - RING_PERIOD / 2.0) / RING_PERIOD);
  endfunction

  // OUTPUT WATCH
  real last_word_time = 0.0;               // launching core_clk edge of the latest word
  int  words_seen = 0;
  int  out_clk_edges = 0;
  int  bist_falls = 0;

  always @(posedge out_clk)
    out_clk_edges++;

  always @(negedge out_clk)
    if (out_valid === 1'b1) begin
      last_word_time = $realtime - core_period / 2.0;
      words_seen++;
    end

  always @(negedge bist_done)
    bist_falls++;

  // TABLES
  int          patched_word = -1;           // table word holding patched_value, -1 for none
  logic [63:0] patched_value = '0;

  function automatic logic [63:0] word_pattern(int word);
    return {16'(word), 16'(~word), 16'(word * 5), 16'(word ^ 16'h3C5A)};
  endfunction

  function automatic logic [63:0] table_word(int word);
    return word == patched_word ? patched_value : UNITY_WORD;
  endfunction

  // FRAMES
  // One band, then pix_frame_valid low on the next edge, which aborts the frame after band 0 is complete.
  function automatic void band_frame(int variant, real first_edge_at, int preamble);
    post_job(preamble, 0, BAND_PIXELS, 0, 1, variant, expect_frame(variant, 1), first_edge_at);
  endfunction

  function automatic void whole_frame(int variant, real first_edge_at);
    post_job(0, 0, FRAME_BANDS * BAND_PIXELS, 0, 1, variant, expect_frame(variant, FRAME_BANDS), first_edge_at);
  endfunction

  // A frame that a reset cuts: pix_clk stops after its last pixel with no edge that ends the frame.
  function automatic void cut_frame(int variant, real first_edge_at);
    post_job(0, 0, CUT_PIXELS, 0, 0, variant, -1, first_edge_at);
  endfunction

  // RESETS
  task automatic hard_reset_with_frame();
    hard_reset();
    refused_frame(12, 0.0, 4, WIDTH);
  endtask

  // The first ring frame allowed reads a core register at its reset value of 0, and the frame sent right after the
  // release is refused and counted, because ENABLE is 0.
  task automatic accesses_after_reset(logic [13:0] address);
    after_reset();
    reg_read(address, 0);
    wait_pixels();
    reg_read(DROPPED_COUNT, 64'(dropped_count));
  endtask

  // COMMON STEPS
  task automatic load_unity_tables();
    fill_tables();
    table_read(0, UNITY_WORD);
    table_read(9599, UNITY_WORD);
  endtask

  // Time from the first pixel of a lone band to its last word, taken once the stream is surely over.
  task automatic measure_delay(output real delay_ns);
    int words = words_seen;
    wait_until(first_pixel_time + 3200.0 * core_period);
    if (words_seen == words) begin
      fail("no word came out for the timing band");
      delay_ns = 2800.0 * core_period;
    end else begin
      delay_ns = last_word_time - first_pixel_time;
    end
    $display("sleep_tb: lone band after an idle gap, last word %0.1f core cycles after the first pixel",
             delay_ns / core_period);
  endtask

  // idle wait, out_clk counted
  task automatic idle_gap(real duration);
    longint cycles = core_cycle;
    int     edges = out_clk_edges;
    wait_ns(duration);
    cycles = core_cycle - cycles;
    edges = out_clk_edges - edges;
    if (edges < cycles - 1 || edges > cycles + 1)
      fail($sformatf("out_clk rose %0d times in an idle gap of %0d core_clk cycles", edges, cycles));
  endtask

  function automatic string summary_line();
    return $sformatf("%0d ring answers checked, %0d bands decoded", answers_checked, monitor.bands_decoded);
  endfunction

  // TEST WAKE
  task automatic test_wake();
    real delay_ns;
    real lowest = 1.0e9;
    real highest = -1.0e9;
    int  running_starts = 0;
    int  late_words = 0;
    int  second;

    power_on();
    load_unity_tables();
    set_enable(1'b1);

    // lone band after a long gap
    idle_gap(20000.0);
    band_frame(1, $realtime + 100.0, 0);
    wait_pixels();
    measure_delay(delay_ns);

    // frame starts swept over the cycle in which the tree stops
    // Each start is counted from the previous band's last word, so a first band leads the sweep. The sweep
    // reaches well past the 32 idle cycles, because the work that keeps the tree running may end a few cycles
    // after that word.
    band_frame(1, $realtime + 100.0, 0);
    wait_pixels();
    wait_until(first_pixel_time + delay_ns + 10.0 * core_period);
    for (int offset = SWEEP_FIRST; offset <= SWEEP_LAST; offset++) begin
      real last_word = last_word_time;
      int  words = words_seen;
      real cycles;
      pix_free = offset % 3 == 2;
      band_frame(1, last_word + (offset + 0.25 * (offset % 4)) * core_period + phase, 0);
      wait_pixels();
      if (words_seen != words)
        late_words++;
      cycles = (first_pixel_time - last_word) / core_period;
      if (cycles < lowest)
        lowest = cycles;
      if (cycles > highest)
        highest = cycles;
      if (pix_free)
        running_starts++;
      wait_until(first_pixel_time + delay_ns + 10.0 * core_period);
    end
    $display("sleep_tb: wake sweep, %0d bands from %0.2f to %0.2f core cycles after the last word, %0d on a running pix_clk",
             SWEEP_LAST - SWEEP_FIRST + 1, lowest, highest, running_starts);
    if (late_words > 0)
      $display("sleep_tb: %0d sweep starts were set before a late word of the band ahead", late_words);

    // four frames back to back, one low edge between them
    pix_free = 1'b1;
    for (int index = 0; index < 4; index++)
      band_frame(2 + index, 0.0, 0);
    wait_pixels();
    wait_core(DRAIN_CYCLES);

    // porch of 20 edges after an idle gap
    wait_ns(5000.0);
    band_frame(6, 0.0, 20);
    wait_pixels();
    wait_core(DRAIN_CYCLES);
    pix_free = 1'b0;
    check_frames();
    $display("sleep_tb: four bands back to back and a band after a porch decoded");

    // error bit of the aborted frames
    reg_read(ERROR_STATUS, 2);
    reg_write(ERROR_STATUS, 2);
    reg_read(ERROR_STATUS, 0);

    // refused frames while asleep
    // Twenty one-pixel frames in 40 edges leave twenty markers. If a marker did not wake the tree, they would
    // overrun the eight FIFO entries and its pointers, and DROPPED_COUNT would come out short even after the ring
    // read woke the tree.
    set_enable(1'b0);
    wait_ns(3000.0);
    refused_frame(7, 0.0, 0, WIDTH);
    wait_pixels();
    wait_ns(3000.0);
    reg_read(DROPPED_COUNT, 64'(dropped_count));
    wait_ns(2000.0);
    for (int index = 0; index < 20; index++)
      refused_frame(8, 0.0, 0, 1);
    wait_pixels();
    wait_ns(3000.0);
    expect_counts();
    ring_flush();
    $display("sleep_tb: refused frames while asleep, DROPPED_COUNT %0d expected", dropped_count);

    // coding again after the refused frames
    set_enable(1'b1);
    band_frame(9, 0.0, 0);
    wait_pixels();
    wait_core(DRAIN_CYCLES);
    check_frames();

    // whole frames with the tree stopped between them
    // The second frame is coded against the reference that the first wrote back before the tree stopped. Its
    // tiles without an edge of the pattern differ by the noise alone and are skipped.
    skip_threshold = 12;
    reg_write(SKIP_THRESHOLD, 64'(skip_threshold));
    whole_frame(10, 0.0);
    wait_pixels();
    wait_core(DRAIN_CYCLES);
    idle_gap(3000.0);
    second = next_frame_number & 255;
    whole_frame(11, $realtime + 100.0);
    wait_pixels();
    wait_core(DRAIN_CYCLES);
    check_frames();
    $display("sleep_tb: whole frame after an idle gap, %0d tiles coded and %0d skipped against the frame before",
             monitor.tiles_coded[second], monitor.tiles_skipped[second]);
    expect_counts();

    // frame aborted after two pixels while asleep, then a key frame
    idle_gap(3000.0);
    post_job(0, 0, 2, 0, 1, 12, expect_frame(12, 0), 0.0);
    wait_pixels();
    idle_gap(3000.0);
    expect_counts();
    band_frame(13, 0.0, 0);
    wait_pixels();
    wait_core(DRAIN_CYCLES);
    check_frames();
    expect_counts();
    reg_read(STATUS, 0);
    ring_flush();
  endtask

  // TEST RING_ASLEEP
  task automatic read_back(int step);
    if (step % 2 == 0)
      reg_read(SKIP_THRESHOLD, 64'(100 + step));
    else
      table_read(SWEEP_WORD + step, word_pattern(SWEEP_WORD + step));
  endtask

  task automatic test_ring_asleep();
    real delay_ns;
    real lowest = 1.0e9;
    real highest = -1.0e9;

    power_on();
    load_unity_tables();
    set_enable(1'b1);

    // lone band to time the sweep
    wait_ns(5000.0);
    band_frame(1, $realtime + 100.0, 0);
    wait_pixels();
    measure_delay(delay_ns);

    // ring writes swept over the cycle in which the tree stops
    // The band is started so that its last word comes the wanted number of cycles before a rising ring_clk
    // edge, and that edge executes the write. Each write is read back by the next frame, during the next band.
    for (int step = 0; step < RING_STEPS; step++) begin
      real target = RING_FIRST + RING_STEP * step;
      real execute = ring_edge_after($realtime + 3000.0 + delay_ns + target * core_period);
      real cycles;
      band_frame(1, execute - delay_ns - target * core_period, 0);
      if (step > 0)
        read_back(step - 1);
      if (step % 2 == 0) begin
        skip_threshold = 100 + step;
        reg_write(SKIP_THRESHOLD, 64'(skip_threshold), SERVED, execute);
      end else begin
        table_write(SWEEP_WORD + step, word_pattern(SWEEP_WORD + step), execute);
      end
      cycles = (ring_executed_at - last_word_time) / core_period;
      if (cycles < lowest)
        lowest = cycles;
      if (cycles > highest)
        highest = cycles;
    end
    read_back(RING_STEPS - 1);
    ring_flush();
    $display("sleep_tb: ring sweep, %0d writes executed %0.2f to %0.2f core cycles after the last word, all read back",
             RING_STEPS, lowest, highest);

    // accesses while the chip is idle and asleep
    wait_ns(3000.0);
    reg_read(SKIP_THRESHOLD, 64'(skip_threshold));
    reg_write(DRIFT_SHIFT, 3);
    reg_read(DRIFT_SHIFT, 3);
    patched_word = 5;
    patched_value = PATCH_WORD;
    table_write(patched_word, PATCH_WORD);
    table_read(patched_word, PATCH_WORD);
    table_read(patched_word - 1, UNITY_WORD);
    ring_flush();

    // band corrected with the word written while asleep
    wait_ns(3000.0);
    band_frame(3, $realtime + 100.0, 0);
    wait_pixels();
    wait_core(DRAIN_CYCLES);
    check_frames();
    expect_counts();
    ring_flush();
    $display("sleep_tb: register and table accesses while asleep answered, the table word used by the next band");
  endtask

  // TEST RESET_ASLEEP
  task automatic test_reset_asleep();
    int soft_points = 0;
    int hard_points = 0;

    // shortest rst_n from a random start
    monitor.output_allowed = 1'b0;
    first_reset();
    refused_frame(12, 0.0, 4, WIDTH);
    accesses_after_reset(SKIP_THRESHOLD);
    identify();
    reg_read(CONTROL, 0);
    reg_read(STATUS, 0);

    // tables and a band
    monitor.output_allowed = 1'b1;
    load_unity_tables();
    set_enable(1'b1);
    band_frame(1, 0.0, 0);
    wait_pixels();
    wait_core(DRAIN_CYCLES);
    check_frames();

    // soft reset alone while asleep
    reg_write(SKIP_THRESHOLD, 7);
    table_write(KEPT_WORD, word_pattern(KEPT_WORD));
    wait_ns(2000.0);
    soft_reset_pulse();
    reg_read(SKIP_THRESHOLD, 0);
    wait_pixels();
    reg_read(DROPPED_COUNT, 64'(dropped_count));
    table_read(KEPT_WORD, word_pattern(KEPT_WORD));
    reg_read(STATUS, 0);
    set_enable(1'b1);
    band_frame(2, 0.0, 0);
    wait_pixels();
    wait_core(DRAIN_CYCLES);
    check_frames();
    $display("sleep_tb: soft reset while asleep, access and refused frame right after it, tables kept");

    // soft reset in each cycle of a wake by a frame start
    monitor.output_allowed = 1'b0;
    for (int cycle = -1; cycle <= 7; cycle++) begin
      real offset = (cycle + random_fraction()) * core_period;
      set_enable(1'b1);
      fork
        soft_reset_pulse();
        begin
          @(ring_last_bit);
          cut_frame(10, $realtime + 1.5 * RING_PERIOD - offset);
        end
      join
      reg_read(CORE_CONTROL, 0);
      wait_pixels();
      reg_read(DROPPED_COUNT, 64'(dropped_count));
      soft_points++;
    end
    monitor.output_allowed = 1'b1;
    set_enable(1'b1);
    band_frame(3, 0.0, 0);
    wait_pixels();
    wait_core(DRAIN_CYCLES);
    check_frames();
    $display("sleep_tb: soft reset at %0d points of a frame's wake, then a band decoded", soft_points);

    // rst_n alone while asleep, pix_clk running through it
    monitor.output_allowed = 1'b0;
    reg_write(SKIP_THRESHOLD, 9);
    wait_ns(2000.0);
    pix_free = 1'b1;
    hard_reset_with_frame();
    accesses_after_reset(SKIP_THRESHOLD);
    pix_free = 1'b0;
    reg_read(CONTROL, 0);
    reg_read(STATUS, 0);
    hard_points++;

    // rst_n in each cycle of a wake by a frame start, the frame accepted or refused
    // The accepted frames follow an rst_n without a table reload, which is harmless here: each is cut before
    // its first band is complete, so no corrected pixel comes out.
    for (int point = 0; point < 12; point++) begin
      bit  accepted = point < 9;
      int  cycle = accepted ? point : 3 * (point - 9) + 1;
      real start;
      if (accepted)
        set_enable(1'b1);
      else
        reg_write(SKIP_THRESHOLD, 64'(30 + point));
      wait_ns(1000.0);
      start = $realtime + 100.0;
      cut_frame(11, start);
      wait_until(start + (cycle + random_fraction()) * core_period);
      hard_reset_with_frame();
      accesses_after_reset(accepted ? CORE_CONTROL : SKIP_THRESHOLD);
      hard_points++;
    end

    // rst_n in each cycle of a wake by a ring access
    for (int cycle = 0; cycle <= 8; cycle++) begin
      real offset = RING_PERIOD / 2.0 + (cycle + random_fraction()) * core_period;
      fork
        reg_write(SKIP_THRESHOLD, 64'(50 + cycle));
        begin
          @(ring_frame_done);
          wait_ns(offset);
          hard_reset_with_frame();
        end
      join
      accesses_after_reset(SKIP_THRESHOLD);
      hard_points++;
    end

    // rst_n in cycles of a wake by a soft reset
    for (int cycle = 0; cycle <= 6; cycle += 2) begin
      real offset = RING_PERIOD / 2.0 + (cycle + random_fraction()) * core_period;
      set_enable(1'b1);
      monitor.reset_begin();
      fork
        reg_write(CONTROL, 1);
        begin
          @(ring_frame_done);
          wait_ns(offset);
          hard_reset_with_frame();
        end
      join
      accesses_after_reset(CORE_CONTROL);
      reg_read(CONTROL, 0);
      hard_points++;
    end
    reg_read(STATUS, 0);
    ring_flush();
    monitor.output_allowed = 1'b1;
    $display("sleep_tb: rst_n of %0.0f ns at %0d points, asleep and waking, access and refused frame right after each",
             RESET_NS, hard_points);
  endtask

  // TEST TEST_HOLD
  task automatic test_hold();
    int rises;
    int falls;

    power_on();
    pix_free = 1'b1;
    reg_write(SKIP_THRESHOLD, 9);
    wait_ns(10000.0);

    // BIST after an idle gap
    rises = bist_rises;
    reg_write(CORE_CONTROL, 4);
    reg_read(STATUS, 1, SERVED, 64'h1);
    reg_read(BIST_STATUS, 0, REFUSED);
    ring_flush();
    wait_bist(rises, "BIST after an idle gap");
    reg_read(BIST_STATUS, 1);
    reg_read(STATUS, 0);
    reg_read(SKIP_THRESHOLD, 9);
    ring_flush();
    falls = bist_falls;

    // tables and ENABLE after BIST
    load_unity_tables();
    set_enable(1'b1);

    // BIST results kept while asleep
    pix_free = 1'b0;
    wait_ns(2000.0);
    if (bist_falls != falls || bist_done !== 1'b1 || bist_fail !== 1'b0)
      fail($sformatf("bist_done %0d bist_fail %0d after an idle gap, %0d falls since the last BIST", bist_done,
                     bist_fail, bist_falls - falls));

    // BIST_START with pix_clk stopped
    // ENABLE is set, and kept by the write, because with ENABLE at 0 the pixel side already refuses and BIST may
    // start at once. BIST then stays pending until the pixel side has seen edges, so core accesses are still
    // served, and the long wait lets the tree stop if pending BIST did not hold it.
    rises = bist_rises;
    falls = bist_falls;
    reg_write(CORE_CONTROL, 5);
    reg_read(SKIP_THRESHOLD, 9);
    ring_flush();
    wait_core(2000);
    reg_read(SKIP_THRESHOLD, 9);
    ring_flush();
    post_job(4, 0, 0, 0, 0, 0, -1, 0.0);
    wait_pixels();
    wait_bist(rises, "BIST after four pix_clk edges");
    if (bist_falls == falls)
      fail("bist_done did not fall when BIST started");
    reg_read(BIST_STATUS, 1);
    ring_flush();

    // test mode after more than 32 idle cycles
    // The first frame writes SKIP_THRESHOLD, so its reading of 0 after test mode shows the rst_n pulse acted.
    monitor.reset_begin();
    rst_n = 1'b0;
    wait_ns(100.0);
    test_mode = 1'b1;
    wait_ns(RESET_NS);
    rst_n = 1'b1;
    core_mismatches = 0;
    wait_core(200);
    shift_in_test_mode(SHIFT_PATTERN_A, {REGISTER_WRITE, 14'(SKIP_THRESHOLD), 64'h55});
    wait_core(300);
    shift_in_test_mode(SHIFT_PATTERN_B, {REGISTER_READ, 14'(ID), 64'h0});
    if (core_mismatches != 0)
      fail($sformatf("ring_out missed %0d of 160 bits shifted on core_clk in test mode", core_mismatches));
    else
      $display("sleep_tb: test mode, the ring shifted on core_clk after idle gaps of 200 and 300 cycles");

    // leaving test mode with an rst_n pulse
    rst_n = 1'b0;
    wait_ns(100.0);
    test_mode = 1'b0;
    hard_reset_with_frame();
    accesses_after_reset(SKIP_THRESHOLD);
    reg_read(CONTROL, 0);
    reg_read(STATUS, 0);
    reg_read(BIST_STATUS, 0);
    reg_read(CORE_CONTROL, 0);
    ring_flush();
  endtask

  // RUN
  initial begin
    start_run();
    phase = random_fraction() * core_period / 4.0;
    case (test_name)
      "wake": test_wake();
      "ring_asleep": test_ring_asleep();
      "reset_asleep": test_reset_asleep();
      "test_hold": test_hold();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
