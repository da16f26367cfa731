module repair_tb;

  localparam logic RST_N_START = 1'b1;
  localparam logic SCAN_EN_START = 1'b0;
  localparam logic TEST_MODE_START = 1'b0;

  `include "fsc_chip_ports.svh"

  localparam string BENCH = "repair_tb";
  localparam string FIRST_TEST = "abort_gap";   // run without +test
  localparam int REFUSED_VARIANT = 0;           // pixels of the frame refused after a soft reset
  localparam bit BIST_REPORT = 1'b0;            // print when bist_done rose

  `include "chip_bench.svh"

  localparam int FRAME_PIXELS = 19200;
  localparam int DISTINCT_WORDS = 16;
  localparam real IDLE_NS = 3000.0;         // about 260 core cycles, so the tree has stopped

  localparam logic [63:0] LINE_ERROR = 64'h1;
  localparam logic [63:0] FRAME_ERROR = 64'h2;
  localparam int SOFT_CLEAR_CYCLES = 8;     // soft reset's ring edge to cleared outputs

  int points = 0;
  int failed_points = 0;

  // TABLES
  // Words 0 to 15 hold a gain and offset of their own for every pixel, and the other words unity. A pixel that
  // takes a word other than its own comes out wrong.
  function automatic logic [31:0] distinct_entry(int pixel);
    logic [11:0] gain = 12'(600 + 41 * pixel);
    logic [13:0] offset = 14'(-400 + 29 * pixel);
    return {6'b0, offset, gain};
  endfunction

  function automatic logic [63:0] table_word(int word);
    if (word < DISTINCT_WORDS)
      return {distinct_entry(2 * word + 1), distinct_entry(2 * word)};
    return UNITY_WORD;
  endfunction

  // FRAMES
  int variant_count = 0;

  function automatic int new_variant();
    variant_count++;
    return variant_count;
  endfunction

  // COMMON STEPS
  task automatic load_tables();
    fill_tables();
    for (int word = 0; word < DISTINCT_WORDS; word++)
      table_write(word, table_word(word));
    table_read(0, table_word(0));
    table_read(DISTINCT_WORDS - 1, table_word(DISTINCT_WORDS - 1));
    table_read(DISTINCT_WORDS, UNITY_WORD);
    table_read(9599, UNITY_WORD);
  endtask

  task automatic expect_errors(logic [63:0] bits);
    reg_read(ERROR_STATUS, bits);
    reg_write(ERROR_STATUS, 3);
  endtask

  // Each point is judged on its own, so that the log names every point that failed.
  task automatic point_done(string what, int earlier);
    points++;
    if (failure_total() != earlier) begin
      failed_points++;
      $display("repair_tb: FAILED %s", what);
    end
  endtask

  // Whole BIST with pix_clk running. BIST keeps the frame number, and the first frame after it is a key frame.
  task automatic whole_bist(string what);
    int rises = bist_rises;
    pix_free = 1'b1;
    reg_write(CORE_CONTROL, 4);
    reg_read(STATUS, 1, SERVED, 64'h1);
    wait_bist(rises, what);
    pix_free = 1'b0;
    reg_read(BIST_STATUS, 1);
    next_key = 1'b1;
  endtask

  // tables reloaded, ENABLE and a band frame
  task automatic band_after_reload();
    int variant;
    load_tables();
    set_enable(1'b1);
    variant = new_variant();
    post_job(0, 0, BAND_PIXELS, 0, 1, variant, expect_frame(variant, 1), 0.0);
    wait_pixels();
    wait_core(DRAIN_CYCLES);
    check_frames();
  endtask

  function automatic string summary_line();
    return $sformatf("%0d of %0d points failed, %0d ring answers checked, %0d bands decoded", failed_points, points,
                     answers_checked, monitor.bands_decoded);
  endfunction

  // FRAME AFTER AN ABORTED FRAME
  // Frame A takes lead edges without pixels and then its pixels, and ends with line_gap edges of pix_line_valid
  // low (a line error) and low_edges edges of pix_frame_valid low, a short frame either way. Frame B starts on the
  // next edge with its first pixel and either runs whole or ends after band 0. Frame A's first edge comes four low
  // edges after start_at.
  task automatic abort_then_frame(string what, int lead, int pixels, int line_gap, int low_edges, bit whole,
                                  real start_at);
    int earlier = failure_total();
    int first = new_variant();
    int second = new_variant();
    int bands = whole ? FRAME_BANDS : 1;
    post_job(4, lead, pixels, line_gap, low_edges, first, expect_frame(first, 0), start_at);
    post_job(0, 0, whole ? FRAME_PIXELS : BAND_PIXELS, 0, 1, second, expect_frame(second, bands), 0.0);
    wait_pixels();
    wait_core(DRAIN_CYCLES);
    check_frames();
    point_done(what, earlier);
  endtask

  // ASLEEP AT FRAME A
  task automatic abort_asleep();
    // eight pixels, four low edges, a whole frame, tree stopped
    wait_ns(IDLE_NS);
    abort_then_frame("8 pixels, 4 low edges, whole frame B, asleep", 0, 8, 0, 4, 1'b1, 0.0);
    expect_errors(FRAME_ERROR);
    expect_counts();

    // abort point and gap swept, tree stopped
    for (int low_edges = 4; low_edges <= 6; low_edges++)
      for (int pixels = 1; pixels <= 8; pixels++) begin
        wait_ns(IDLE_NS);
        abort_then_frame($sformatf("%0d pixels, %0d low edges, asleep", pixels, low_edges), 0, pixels, 0,
                         low_edges, 1'b0, 0.0);
      end
    expect_errors(FRAME_ERROR);

    // line error
    for (int low_edges = 4; low_edges <= 6; low_edges++)
      for (int pixels = 3; pixels <= 8; pixels += 5) begin
        wait_ns(IDLE_NS);
        abort_then_frame($sformatf("line error after %0d pixels, %0d low edges, asleep", pixels, low_edges), 0,
                         pixels, 1, low_edges, 1'b0, 0.0);
      end
    reg_read(ERROR_STATUS, LINE_ERROR, SERVED, LINE_ERROR);
    reg_write(ERROR_STATUS, 3);
    expect_counts();
  endtask

  // AWAKE AT FRAME A
  // A register read wakes the tree, and frame A starts a swept number of core cycles after the ring edge that
  // executes it, from well inside the 32 idle cycles to past the stop.
  task automatic abort_awake();
    int index = 0;

    for (int cycles = 2; cycles <= 50; cycles += 4)
      for (int pixels = 2; pixels <= 8; pixels += 3) begin
        int  low_edges = 4 + index % 3;
        real start = (cycles + random_fraction()) * core_period - 8.0 * pix_half;
        string what = $sformatf("%0d pixels, %0d low edges, frame A %0d cycles after a ring access", pixels,
                                low_edges, cycles);
        index++;
        wait_ns(IDLE_NS);
        fork
          reg_read(SKIP_THRESHOLD, 0);
          begin
            @(ring_frame_done);
            abort_then_frame(what, 0, pixels, 0, low_edges, 1'b0, ring_executed_at + start);
          end
        join
      end
    expect_errors(FRAME_ERROR);
    expect_counts();

    // back to back while band 0 of the frame before is still coded, four low edges after every frame
    begin
      int earlier = failure_total();
      wait_ns(IDLE_NS);
      post_job(4, 0, 0, 0, 0, 0, -1, 0.0);
      for (int step = 0; step < 8; step++) begin
        int variant = new_variant();
        if (step % 2 == 0)
          post_job(0, 0, 1 + 2 * step, 0, 4, variant, expect_frame(variant, 0), 0.0);
        else
          post_job(0, 0, BAND_PIXELS, 0, 4, variant, expect_frame(variant, 1), 0.0);
      end
      wait_pixels();
      wait_core(DRAIN_CYCLES);
      check_frames();
      point_done("eight frames back to back, four low edges between them", earlier);
    end
    expect_errors(FRAME_ERROR);
    expect_counts();
  endtask

  // AFTER A FRAME END AND AFTER BIST
  // Frame A of pixels pixels, with bands of them complete, then low_edges low edges and a band frame.
  task automatic band_after_frame(string what, int pixels, int bands, int low_edges);
    int first = new_variant();
    int second = new_variant();
    int earlier = failure_total();
    wait_ns(IDLE_NS);
    post_job(4, 0, pixels, 0, low_edges, first, expect_frame(first, bands), 0.0);
    post_job(0, 0, BAND_PIXELS, 0, 1, second, expect_frame(second, 1), 0.0);
    wait_pixels();
    wait_core(DRAIN_CYCLES);
    check_frames();
    point_done(what, earlier);
  endtask

  task automatic abort_after_end();
    int earlier;

    // after a whole frame
    for (int low_edges = 4; low_edges <= 6; low_edges++)
      band_after_frame($sformatf("band frame %0d low edges after a whole frame", low_edges), FRAME_PIXELS,
                       FRAME_BANDS, low_edges);

    // after a frame aborted once band 0 is complete
    for (int low_edges = 4; low_edges <= 6; low_edges++)
      band_after_frame($sformatf("band frame %0d low edges after a frame aborted in band 1", low_edges),
                       BAND_PIXELS + 3, 1, low_edges);
    expect_errors(FRAME_ERROR);
    expect_counts();

    // after BIST, the tables reloaded and the frame on the fifth edge after the ENABLE write
    earlier = failure_total();
    whole_bist("BIST ahead of a frame");
    band_after_reload();
    point_done("band frame four edges after the ENABLE write that follows BIST and the table reload", earlier);

    // an aborted frame and four low edges after BIST
    wait_ns(IDLE_NS);
    abort_then_frame("5 pixels, 4 low edges, asleep, after BIST", 0, 5, 0, 4, 1'b0, 0.0);
    expect_errors(FRAME_ERROR);
    expect_counts();
  endtask

  // TEST ABORT_GAP
  // Frames without a pixel come last, because their count and number are a fault of their own, which would
  // shift the frame numbers of every later point.
  task automatic test_abort_gap();
    power_on();
    load_tables();
    set_enable(1'b1);
    abort_asleep();
    abort_awake();
    abort_after_end();

    // frames without a pixel
    for (int low_edges = 4; low_edges <= 6; low_edges++) begin
      wait_ns(IDLE_NS);
      abort_then_frame($sformatf("no pixel, %0d low edges, asleep", low_edges), 1, 0, 0, low_edges, 1'b0, 0.0);
    end
    expect_errors(FRAME_ERROR);
    expect_counts();
    ring_flush();
  endtask

  // TEST EMPTY_FRAME
  // A whole frame, a frame with pix_frame_valid high for some edges and no pixel, then a whole frame. The frame
  // without a pixel is accepted and aborted, so it is counted and numbered, and the frame after it is a key frame.
  // Awake, the frame without a pixel starts while the last band of the frame before is coded.
  task automatic test_empty_frame();
    power_on();
    load_tables();
    set_enable(1'b1);

    for (int edges = 1; edges <= 6; edges++) begin
      int earlier = failure_total();
      bit asleep = edges % 2 == 1;
      string state = asleep ? "asleep" : "awake";
      int first = new_variant();
      int empty = new_variant();
      int last = new_variant();
      post_job(4, 0, FRAME_PIXELS, 0, 1, first, expect_frame(first, FRAME_BANDS), 0.0);
      if (asleep) begin
        wait_pixels();
        wait_core(DRAIN_CYCLES);
        wait_ns(IDLE_NS);
      end
      post_job(8, edges, 0, 0, 8, empty, expect_frame(empty, 0), 0.0);
      post_job(0, 0, FRAME_PIXELS, 0, 1, last, expect_frame(last, FRAME_BANDS), 0.0);
      wait_pixels();
      wait_core(DRAIN_CYCLES);
      check_frames();
      expect_counts();
      expect_errors(FRAME_ERROR);
      point_done($sformatf("frame valid for %0d edges without a pixel, %0s", edges, state), earlier);
    end
    ring_flush();
  endtask

  // TEST BIST_RESET
  // The soft reset cuts BIST at swept points. The models stop on an enable high next to a change of A_BIST_EN at
  // any macro. BIST leaves the tables undefined, so they are reloaded before any frame.
  task automatic test_bist_reset();
    int delays [5] = '{0, 4000, 8500, 13000, 17000};
    int shift = (seed * 613) % 1000;
    int rises;
    int earlier;

    power_on();
    load_tables();
    pix_free = 1'b1;

    foreach (delays[index]) begin
      int cycles = delays[index] + shift;
      earlier = failure_total();
      rises = bist_rises;
      reg_write(CORE_CONTROL, 4);
      reg_read(STATUS, 1, SERVED, 64'h1);
      wait_core(cycles);
      wait_ns(random_fraction() * core_period);
      soft_reset_pulse();
      if (bist_rises != rises)
        fail($sformatf("BIST ended before the soft reset %0d cycles after the STATUS read", cycles));
      if (bist_done !== 1'b0 || bist_fail !== 1'b0)
        fail($sformatf("bist_done %b bist_fail %b after the soft reset", bist_done, bist_fail));
      reg_read(STATUS, 0);
      reg_read(BIST_STATUS, 0);
      reg_read(CORE_CONTROL, 0);
      wait_pixels();
      reg_read(DROPPED_COUNT, 64'(dropped_count));
      point_done($sformatf("soft reset %0d cycles after STATUS read BIST running", cycles), earlier);
    end
    pix_free = 1'b0;

    // tables and a frame after the cut BIST
    earlier = failure_total();
    band_after_reload();
    expect_counts();
    point_done("tables reloaded and a band frame after the soft resets", earlier);

    // whole BIST, then tables and a frame
    earlier = failure_total();
    whole_bist("BIST after the soft resets");
    band_after_reload();
    expect_counts();
    ring_flush();
    point_done("whole BIST, tables reloaded and a band frame", earlier);
  endtask

  // TEST BIST_HARD_RESET
  // rst_n at its shortest length cuts BIST at points spread over the 15,000 cycles after STATUS has shown it
  // running, with ENABLE at 1. As for the soft reset, the models stop the run on an enable high next to a change
  // of A_BIST_EN. pix_clk runs through the reset in even trials and is stopped in odd ones.
  localparam int HARD_RESET_TRIALS = 6;
  localparam int HARD_RESET_SPAN = 15000;

  // tables, a refused frame and a band frame, which leave every counter and ERROR_STATUS.FRAME nonzero
  task automatic tables_and_counts();
    int variant;
    load_tables();
    refused_frame(REFUSED_VARIANT, 0.0, 4, WIDTH);
    wait_pixels();
    set_enable(1'b1);
    variant = new_variant();
    post_job(0, 0, BAND_PIXELS, 0, 1, variant, expect_frame(variant, 1), 0.0);
    wait_pixels();
    wait_core(DRAIN_CYCLES);
    check_frames();
    expect_counts();
    reg_read(ERROR_STATUS, FRAME_ERROR);
    reg_write(SKIP_THRESHOLD, 37);
    reg_write(DRIFT_SHIFT, 3);
    skip_threshold = 37;
  endtask

  task automatic registers_after_rst_n();
    identify();
    reg_read(CONTROL, 0);
    reg_read(STATUS, 0);
    reg_read(CORE_CONTROL, 0);
    reg_read(SKIP_THRESHOLD, 0);
    reg_read(DRIFT_SHIFT, 0);
    reg_read(ERROR_STATUS, 0);
    reg_read(BIST_STATUS, 0);
    expect_counts();
  endtask

  task automatic test_bist_hard_reset();
    int span = HARD_RESET_SPAN / HARD_RESET_TRIALS;
    int rises;
    int earlier;

    power_on();
    tables_and_counts();

    for (int trial = 0; trial < HARD_RESET_TRIALS; trial++) begin
      int    cycles = trial * span + int'(random_fraction() * span);
      real   fraction = random_fraction();
      string what = $sformatf("trial %0d, rst_n %0.3f cycles after STATUS read BIST running", trial,
                              cycles + fraction);
      earlier = failure_total();
      rises = bist_rises;

      // BIST_START with ENABLE kept, and the STATUS answer shifted out
      pix_free = 1'b1;
      reg_write(CORE_CONTROL, 5);
      reg_read(STATUS, 1, SERVED, 64'h1);
      ring_flush();

      wait_core(cycles);
      wait_ns(fraction * core_period);
      $display("repair_tb: %s", what);
      pix_free = trial % 2 == 0;
      hard_reset();
      after_reset();
      pix_free = 1'b0;
      if (bist_rises != rises)
        fail($sformatf("%s: BIST ended before rst_n", what));

      // registers, tables and a key frame as after any rst_n
      registers_after_rst_n();
      tables_and_counts();
      point_done(what, earlier);
    end

    // whole BIST, then tables and a frame
    earlier = failure_total();
    whole_bist("BIST after the rst_n pulses");
    band_after_reload();
    expect_counts();
    ring_flush();
    point_done("whole BIST after the rst_n pulses, tables reloaded and a band frame", earlier);
  endtask

  // OUTPUT WATCH
  // While output_watch is set, every change of the outputs and every core_clk edge is checked.
  bit     output_watch = 1'b0;
  int     watch_faults = 0;
  longint last_word_cycle = -1000;

  always @(out_valid, out_band_start, out_data, core_clk)
    if (output_watch && (out_valid !== 1'b0 || out_band_start !== 1'b0 || out_data !== '0))
      watch_faults++;

  always @(negedge core_clk)
    if (out_valid)
      last_word_cycle = core_cycle;

  function automatic string output_state();
    return $sformatf("out_valid %b out_band_start %b out_data %04h", out_valid, out_band_start, out_data);
  endfunction

  function automatic void expect_quiet_outputs(string what);
    if (out_valid !== 1'b0 || out_band_start !== 1'b0 || out_data !== '0)
      fail($sformatf("%s: %s", what, output_state()));
  endfunction

  task automatic watch_outputs_begin();
    watch_faults = 0;
    output_watch = 1'b1;
  endtask

  task automatic watch_outputs_end(string what);
    output_watch = 1'b0;
    if (watch_faults != 0)
      fail($sformatf("%s: outputs left 0 at %0d checks", what, watch_faults));
  endtask

  // OUTPUTS AT RST_N
  // A band frame, then rst_n at its shortest length at a chosen word of the stream, 1 to 3 ns after a core_clk
  // edge. words is the number of words that must have come out before, 0 to cut at the band start. Outputs must
  // be 0 within 1 ns, before the next edge, and stay 0 while rst_n is low.
  task automatic rst_n_in_stream(string what, int words);
    int earlier = failure_total();
    int variant = new_variant();
    int first_word = monitor.words_seen;
    longint start = core_cycle;
    bit found = 1'b0;

    post_job(4, 0, BAND_PIXELS, 0, 1, variant, expect_frame(variant, 1), 0.0);
    while (!found && core_cycle - start < 4 * BAND_PIXELS) begin
      @(posedge core_clk);
      #(1.0);
      if (words == 0)
        found = out_band_start === 1'b1;
      else
        found = out_valid === 1'b1 && out_band_start === 1'b0 && out_data != '0
                && monitor.words_seen - first_word >= words;
    end
    if (!found)
      fail($sformatf("%s: the stream never reached the chosen word", what));
    wait_ns(2.0 * random_fraction());
    $display("repair_tb: rst_n falls with %s, %0d words out", output_state(), monitor.words_seen - first_word);

    fork
      hard_reset();
      begin
        wait (rst_n === 1'b0);
        #(1.0);
        expect_quiet_outputs($sformatf("%s, 1 ns after rst_n fell", what));
        watch_outputs_begin();
        wait (rst_n === 1'b1);
        watch_outputs_end($sformatf("%s, rst_n low", what));
      end
    join
    wait_pixels();
    after_reset();
    reg_read(CONTROL, 0);
    reg_read(STATUS, 0);

    band_after_reload();
    expect_counts();
    point_done(what, earlier);
  endtask

  // OUTPUTS AT THE SOFT RESET
  // The write of SOFT_RESET = 1 executes drain cycles after the band's last pixel edge, while the stream is sent.
  // The soft reset reaches the core within four cycles, as its end does, and up to four more with the tree
  // stopped, so the outputs must be 0 within SOFT_CLEAR_CYCLES and stay 0 until the write of 0 executes.
  task automatic soft_reset_in_stream(string what, int drain);
    int earlier = failure_total();
    int variant = new_variant();
    int first_word = monitor.words_seen;
    real first_edge = $realtime + 100.0;
    real last_pixel = first_edge + (4 + BAND_PIXELS - 1) * 2.0 * pix_half;
    real execute_at = last_pixel + drain * core_period;
    longint executed_cycle;

    execute_at = RING_PERIOD * $ceil((execute_at - RING_PERIOD / 2.0) / RING_PERIOD) + RING_PERIOD / 2.0;
    post_job(4, 0, BAND_PIXELS, 0, 1, variant, expect_frame(variant, 1), first_edge);
    monitor.reset_begin();
    fork
      reg_write(CONTROL, 1, SERVED, execute_at);
      begin
        wait_until(execute_at);
        executed_cycle = core_cycle;
        if (monitor.words_seen == first_word || core_cycle - last_word_cycle > 32)
          fail($sformatf("%s: no band stream when the soft reset was written", what));
        $display("repair_tb: soft reset written with %s, %0d words out", output_state(),
                 monitor.words_seen - first_word);
        wait_core(SOFT_CLEAR_CYCLES);
        #(1.0);
        expect_quiet_outputs($sformatf("%s, %0d core cycles after the soft reset", what, SOFT_CLEAR_CYCLES));
        watch_outputs_begin();
      end
    join
    wait_pixels();

    fork
      reg_write(CONTROL, 0);
      begin
        @(ring_frame_done);
        wait_until(ring_executed_at);
        watch_outputs_end($sformatf("%s, soft reset in force", what));
        clear_expectations();
        refused_frame(REFUSED_VARIANT, ring_executed_at + 4.0 * core_period + 0.5, 4, WIDTH);
      end
    join
    monitor.reset_end();
    wait_pixels();
    reg_read(CONTROL, 0);

    // tables kept, ENABLE and a band frame
    set_enable(1'b1);
    variant = new_variant();
    post_job(0, 0, BAND_PIXELS, 0, 1, variant, expect_frame(variant, 1), 0.0);
    wait_pixels();
    wait_core(DRAIN_CYCLES);
    check_frames();
    expect_counts();
    point_done(what, earlier);
  endtask

  // TEST RESET_OUTPUTS
  task automatic test_reset_outputs();
    power_on();
    load_tables();
    set_enable(1'b1);

    rst_n_in_stream("rst_n at the band start", 0);
    rst_n_in_stream("rst_n at word 2 of the stream", 1);
    rst_n_in_stream("rst_n at word 150 of the stream", 150);
    rst_n_in_stream("rst_n at word 400 of the stream", 400);

    for (int drain = 40; drain <= 840; drain += 400)
      soft_reset_in_stream($sformatf("soft reset %0d cycles after the last pixel", drain), drain);
    ring_flush();
  endtask

  // TEST BIST_FAULTS
  // The models move the stuck cell at every BIST start and stick it at the other value in the second BIST, so
  // two runs meet both values. rst_n follows the second and a soft reset the third, and each clears the result.
  int bist_falls = 0;

  always @(negedge bist_done)
    bist_falls++;

  task automatic test_bist_faults();
    logic [9:0] faulty = '0;
    logic [63:0] status;
    if (!$value$plusargs("sram_fault=%h", faulty) || faulty == '0)
      fail("test bist_faults needs +sram_fault with a nonzero mask");
    status = 64'({faulty, 2'b11});
    power_on();
    pix_free = 1'b1;

    for (int pass = 1; pass <= 3; pass++) begin
      int earlier = failure_total();
      int rises = bist_rises;
      int falls = bist_falls;
      bit was_done = bist_done;
      longint start = core_cycle;
      string what = $sformatf("BIST %0d with faults %03h", pass, faulty);

      reg_write(CORE_CONTROL, 4);
      reg_read(STATUS, 1, SERVED, 64'h1);
      reg_read(BIST_STATUS, 0, REFUSED);
      ring_flush();
      while (bist_rises == rises && core_cycle - start < 3 * BIST_CYCLES)
        @(posedge core_clk);
      if (bist_rises == rises)
        fail($sformatf("%s: bist_done did not rise", what));
      if (was_done && bist_falls == falls)
        fail($sformatf("%s: bist_done did not fall when BIST started", what));
      if (bist_done !== 1'b1 || bist_fail !== 1'b1)
        fail($sformatf("%s: bist_done %b bist_fail %b", what, bist_done, bist_fail));
      reg_read(BIST_STATUS, status);
      reg_read(STATUS, 0);
      ring_flush();
      point_done(what, earlier);

      if (pass >= 2) begin
        earlier = failure_total();
        if (pass == 2) begin
          hard_reset();
          after_reset();
        end else begin
          soft_reset_pulse();
          ring_flush();
        end
        if (bist_done !== 1'b0 || bist_fail !== 1'b0)
          fail($sformatf("bist_done %b bist_fail %b after the reset", bist_done, bist_fail));
        reg_read(BIST_STATUS, 0);
        reg_read(STATUS, 0);
        ring_flush();
        point_done(pass == 2 ? "BIST result after rst_n" : "BIST result after the soft reset", earlier);
      end
    end
    pix_free = 1'b0;
  endtask

  // RUN
  initial begin
    start_run();
    case (test_name)
      "abort_gap": test_abort_gap();
      "empty_frame": test_empty_frame();
      "bist_reset": test_bist_reset();
      "bist_hard_reset": test_bist_hard_reset();
      "reset_outputs": test_reset_outputs();
      "bist_faults": test_bist_faults();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
