module sleep_tb;

  localparam logic RST_N_START = 1'b1;
  localparam logic SCAN_EN_START = 1'b0;
  localparam logic TEST_MODE_START = 1'b0;

  `include "fsc_chip_ports.svh"

  localparam int WIDTH = 160;
  localparam int BAND_PIXELS = 1280;
  localparam int FRAME_BANDS = 15;
  localparam int CUT_PIXELS = 16;
  localparam int FILL_CYCLES = 20000;
  localparam int BIST_CYCLES = 20480;
  localparam int DRAIN_CYCLES = 1700;       // last pixel of a band to the end of its stream, with margin
  localparam int JOB_SLOTS = 32;
  localparam int RING_GAP = 8;
  localparam int SWEEP_FIRST = 20;
  localparam int SWEEP_LAST = 52;
  localparam int RING_STEPS = 24;
  localparam real RING_FIRST = 16.0;
  localparam real RING_STEP = 1.7;
  localparam int SWEEP_WORD = 700;          // outside band 0, so the swept table writes change no coded pixel
  localparam int KEPT_WORD = 5000;
  localparam real RING_PERIOD = 100.0;
  localparam real RESET_NS = 400.0;
  localparam real WATCHDOG_NS = 8.0e6;
  localparam logic [63:0] UNITY_WORD = 64'h0000_0400_0000_0400;   // gain 1.0, no offset, drift or defect
  localparam logic [63:0] PATCH_WORD = 64'h8000_0400_0006_4800;   // even pixel gain 2.0 offset 100, odd defect
  localparam logic [79:0] SHIFT_PATTERN_A = 80'h96C3_5AA5_0FF0_3CC3_E11E;
  localparam logic [79:0] SHIFT_PATTERN_B = 80'h1234_5678_9ABC_DEF0_0FED;

  // REGISTER MAP
  typedef enum logic [13:0] {
    ID             = 14'h000,
    CONTROL        = 14'h001,
    STATUS         = 14'h002,
    CORE_CONTROL   = 14'h010,
    SKIP_THRESHOLD = 14'h011,
    DRIFT_SHIFT    = 14'h013,
    FRAME_COUNT    = 14'h014,
    DROPPED_COUNT  = 14'h015,
    ERROR_COUNT    = 14'h016,
    ERROR_STATUS   = 14'h017,
    BIST_STATUS    = 14'h018,
    TABLE_FILL     = 14'h019
  } register_t;

  localparam logic [1:0] REGISTER_READ = 2'd0;
  localparam logic [1:0] REGISTER_WRITE = 2'd1;
  localparam logic [1:0] TABLE_READ = 2'd2;
  localparam logic [1:0] TABLE_WRITE = 2'd3;

  localparam logic [1:0] SERVED = 2'd0;
  localparam logic [1:0] REFUSED = 2'd1;
  localparam logic [1:0] EITHER = 2'd2;

  longint core_cycle = 0;

  fsc_monitor monitor (.*);

  // The SRAM models read test_mode from the package.
  always @(test_mode)
    fsc_bench_pkg::test_mode = test_mode;

  // RUN SETTINGS
  string       test_name = "wake";
  int          seed = 1;
  real         core_period = 11.36;
  real         pix_half = 6.25;
  real         phase = 0.0;                // sub-cycle offset of this seed's sweeps
  int          failures = 0;
  logic [31:0] random_state = 32'h1;

  function automatic void fail(string reason);
    failures++;
    if (failures <= 25)
      $display("BENCH FAIL %s (at %0.2f ns)", reason, $realtime);
  endfunction

  function automatic real random_fraction();
    random_state = random_state * 32'd1103515245 + 32'd12345;
    return random_state[31:16] / 65536.0;
  endfunction

  task automatic wait_ns(real duration);
    if (duration > 0.0)
      #(duration);
  endtask

  task automatic wait_until(real time_ns);
    wait_ns(time_ns - $realtime);
  endtask

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  // CLOCKS
  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  always @(posedge core_clk)
    core_cycle <= core_cycle + 1;

  initial
    forever begin
      #(RING_PERIOD / 2.0);
      ring_clk = ~ring_clk;
    end

  int ring_edges = 0;
  int release_edge = 0;

  always @(posedge ring_clk)
    ring_edges++;

  function automatic real ring_edge_after(real time_ns);
    return RING_PERIOD / 2.0 + RING_PERIOD * $ceil((time_ns - RING_PERIOD / 2.0) / RING_PERIOD);
  endfunction

  // OUTPUT WATCH
  real last_word_time = 0.0;               // launching core_clk edge of the latest word
  int  words_seen = 0;
  int  out_clk_edges = 0;
  int  bist_rises = 0;
  int  bist_falls = 0;

  always @(posedge out_clk)
    out_clk_edges++;

  always @(negedge out_clk)
    if (out_valid === 1'b1) begin
      last_word_time = $realtime - core_period / 2.0;
      words_seen++;
    end

  always @(posedge bist_done)
    bist_rises++;

  always @(negedge bist_done)
    bist_falls++;

  // PIXEL SIDE
  // Data changes at the falling edge of pix_clk. A stopped clock rests low, and its first rising edge comes half a
  // period after the job starts, so the first pixel can sit on the edge that first sees pix_frame_valid high.
  typedef struct {
    int  pixels;                           // pixels with pix_frame_valid high
    int  preamble;                         // edges with pix_frame_valid low ahead of the first pixel
    bit  trailing;                         // one edge with pix_frame_valid low after the last pixel
    int  variant;
    int  number;                           // frame number for the monitor, -1 when nothing may come out
    real first_edge_at;                    // 0 for the next edge
  } pixel_job_t;

  pixel_job_t pixel_jobs [JOB_SLOTS];
  pixel_job_t job;
  int         jobs_posted = 0;
  int         jobs_done = 0;
  bit         pix_free = 1'b0;             // pix_clk runs between jobs
  longint     pix_edge_cycle = 0;
  real        pix_edge_time = 0.0;
  real        first_pixel_time = 0.0;

  always @(posedge pix_clk) begin
    pix_edge_cycle = core_cycle;
    pix_edge_time = $realtime;
  end

  task automatic pix_cycle();
    #(pix_half);
    pix_clk = 1'b1;
    #(pix_half);
    pix_clk = 1'b0;
  endtask

  initial
    forever begin
      wait (jobs_done < jobs_posted || pix_free);
      if (jobs_done < jobs_posted) begin
        job = pixel_jobs[jobs_done % JOB_SLOTS];
        run_job();
        jobs_done++;
      end else begin
        pix_cycle();
      end
    end

  task automatic run_job();
    if (job.first_edge_at > 0.0) begin
      if (pix_free) begin
        while ($realtime + pix_half < job.first_edge_at - 0.001)
          pix_cycle();
      end else begin
        wait_until(job.first_edge_at - pix_half);
      end
    end
    repeat (job.preamble)
      pix_cycle();
    for (int pixel = 0; pixel < job.pixels; pixel++) begin
      pix_frame_valid = 1'b1;
      pix_line_valid = 1'b1;
      pix_data = raw_pixel(job.variant, pixel);
      pix_cycle();
      if (pixel == 0)
        first_pixel_time = pix_edge_time;
      if (job.number >= 0 && pixel % BAND_PIXELS == BAND_PIXELS - 1)
        monitor.band_captured(job.number, pixel / BAND_PIXELS, pix_edge_cycle);
    end
    pix_frame_valid = 1'b0;
    pix_line_valid = 1'b0;
    pix_data = '0;
    if (job.trailing)
      pix_cycle();
  endtask

  function automatic void post_job(int pixels, int preamble, bit trailing, int variant, int number,
                                   real first_edge_at);
    if (jobs_posted - jobs_done >= JOB_SLOTS)
      fail("pixel job queue overrun");
    pixel_jobs[jobs_posted % JOB_SLOTS] = '{pixels: pixels, preamble: preamble, trailing: trailing,
                                           variant: variant, number: number, first_edge_at: first_edge_at};
    jobs_posted++;
  endfunction

  task automatic wait_pixels();
    wait (jobs_done == jobs_posted);
  endtask

  // EXPECTED FRAMES
  int          next_frame_number = 0;
  bit          next_key = 1'b1;
  int          accepted_count = 0;
  int          dropped_count = 0;
  int          aborted_count = 0;
  int          skip_threshold = 0;
  int          registered [$];
  int          patched_word = -1;           // table word holding patched_value, -1 for none
  logic [63:0] patched_value = '0;

  function automatic logic [13:0] raw_pixel(int variant, int pixel);
    int          line = pixel / WIDTH;
    int          column = pixel % WIDTH;
    logic [31:0] hash = 32'(pixel) * 32'h9E37_79B1 ^ 32'(variant) * 32'h85EB_CA6B;
    hash = hash ^ (hash >> 15);
    return 14'(2600 + 22 * line + 31 * column + 900 * ((column + 2 * line + 3 * variant) / 29 % 2)
               + int'(hash % 32'd11) - 5);
  endfunction

  function automatic logic [63:0] word_pattern(int word);
    return {16'(word), 16'(~word), 16'(word * 5), 16'(word ^ 16'h3C5A)};
  endfunction

  function automatic logic [63:0] table_word(int word);
    return word == patched_word ? patched_value : UNITY_WORD;
  endfunction

  // TEMP_DELTA stays at its reset value of 0 in every run, so the drift term is always 0.
  function automatic int corrected_value(logic [13:0] raw, logic [31:0] entry);
    longint gain = longint'(entry[11:0]);
    longint offset = longint'($signed(entry[25:12]));
    longint scaled = ((longint'(raw) - offset) * gain) >>> 10;
    return scaled < 0 ? 0 : scaled > 16383 ? 16383 : int'(scaled);
  endfunction

  function automatic void expect_pixels(int slot, int variant, int pixels);
    int value = 0;
    for (int pixel = 0; pixel < pixels; pixel++) begin
      logic [63:0] word = table_word(pixel >> 1);
      logic [31:0] entry = pixel % 2 == 1 ? word[63:32] : word[31:0];
      if (!entry[31] || pixel % WIDTH == 0)
        value = corrected_value(raw_pixel(variant, pixel), entry);
      monitor.corrected[slot][pixel] = 14'(value);
    end
  endfunction

  function automatic int expect_frame(int variant, int bands);
    int number = next_frame_number & 255;
    int slot = number % 8;
    expect_pixels(slot, variant, bands * BAND_PIXELS);
    monitor.register_frame(number, slot, int'(next_key), skip_threshold, bands, 1'b1);
    registered.push_back(number);
    next_frame_number++;
    accepted_count++;
    if (bands < FRAME_BANDS)
      aborted_count++;
    next_key = bands < FRAME_BANDS;
    return number;
  endfunction

  // One band, then pix_frame_valid low on the next edge, which aborts the frame after band 0 is complete.
  function automatic void band_frame(int variant, real first_edge_at, int preamble);
    post_job(BAND_PIXELS, preamble, 1'b1, variant, expect_frame(variant, 1), first_edge_at);
  endfunction

  function automatic void whole_frame(int variant, real first_edge_at);
    post_job(FRAME_BANDS * BAND_PIXELS, 0, 1'b1, variant, expect_frame(variant, FRAME_BANDS), first_edge_at);
  endfunction

  function automatic void refused_frame(int variant, real first_edge_at, int preamble, int pixels);
    post_job(pixels, preamble, 1'b1, variant, -1, first_edge_at);
    dropped_count++;
  endfunction

  // A frame that a reset cuts: pix_clk stops after its last pixel with no edge that ends the frame.
  function automatic void cut_frame(int variant, real first_edge_at);
    post_job(CUT_PIXELS, 0, 1'b0, variant, -1, first_edge_at);
  endfunction

  function automatic void clear_expectations();
    next_frame_number = 0;
    next_key = 1'b1;
    accepted_count = 0;
    dropped_count = 0;
    aborted_count = 0;
    skip_threshold = 0;
    registered.delete();
  endfunction

  // RING
  typedef struct packed {
    logic        valid;
    logic [1:0]  operation;
    logic [13:0] address;
    logic [1:0]  outcome;
    logic [63:0] data;
    logic [63:0] mask;
  } answer_t;

  answer_t      ring_next = '0;             // answer to the command being shifted in
  answer_t      ring_pending = '0;          // answer that the next frame shifts out
  logic [79:0]  ring_command = '0;
  logic [79:0]  ring_reply = '0;
  logic [79:0]  last_answer = '0;
  bit           ring_request = 1'b0;
  bit           ring_on_core = 1'b0;        // test mode: shift core_stream on core_clk
  real          ring_execute_at = 0.0;      // rising ring_clk edge that must execute the frame, 0 for any
  real          ring_executed_at = 0.0;
  int           answers_checked = 0;
  logic [159:0] core_stream = '0;
  int           core_mismatches = 0;
  event         ring_last_bit;
  event         ring_frame_done;

  function automatic string operation_name(logic [1:0] operation);
    case (operation)
      REGISTER_READ: return "register read";
      REGISTER_WRITE: return "register write";
      TABLE_READ: return "table read";
      default: return "table write";
    endcase
  endfunction

  function automatic void check_answer(logic [79:0] answer);
    string what;
    if (!ring_pending.valid)
      return;
    what = $sformatf("%s of %03h", operation_name(ring_pending.operation), ring_pending.address);
    answers_checked++;
    if (!answer[78] || answer[77:64] != ring_pending.address)
      fail($sformatf("answer to the %s: marker %0d address %03h", what, answer[78], answer[77:64]));
    else if (ring_pending.outcome != EITHER && answer[79] != (ring_pending.outcome == REFUSED))
      fail($sformatf("answer to the %s: error bit %0d", what, answer[79]));
    else if (!answer[79] && ((answer[63:0] ^ ring_pending.data) & ring_pending.mask) != '0)
      fail($sformatf("answer to the %s: data %016h, expected %016h", what, answer[63:0] & ring_pending.mask,
                     ring_pending.data & ring_pending.mask));
  endfunction

  // Bits change and ring_out is sampled at the falling edge, so bit 79 of the answer is read before the first
  // shift. The frame ends with ring_sel low for RING_GAP rising edges before the next one may start.
  task automatic shift_frame();
    real first_bit_at = ring_execute_at - 80.5 * RING_PERIOD;
    @(negedge ring_clk);
    if (ring_execute_at > 0.0) begin
      while ($realtime < first_bit_at - 1.0)
        @(negedge ring_clk);
      if ($realtime > first_bit_at + 1.0)
        fail($sformatf("ring frame meant to execute at %0.2f ns started too late", ring_execute_at));
    end
    for (int index = 79; index >= 0; index--) begin
      ring_reply[index] = ring_out;
      ring_sel = 1'b1;
      ring_in = ring_command[index];
      if (index == 0)
        -> ring_last_bit;
      @(negedge ring_clk);
    end
    ring_sel = 1'b0;
    ring_in = 1'b0;
    ring_executed_at = $realtime + RING_PERIOD / 2.0;
    -> ring_frame_done;
    check_answer(ring_reply);
    last_answer = ring_reply;
    ring_pending = ring_next;
    ring_execute_at = 0.0;
    repeat (RING_GAP - 1)
      @(negedge ring_clk);
  endtask

  // In test mode the ring register shifts on core_clk. Once 80 bits are in, ring_out gives back the first of
  // them, so the second half of the stream must see the first half come out.
  task automatic shift_on_core();
    @(negedge core_clk);
    for (int index = 0; index < 160; index++) begin
      if (index >= 80 && ring_out !== core_stream[239 - index])
        core_mismatches++;
      ring_sel = 1'b1;
      ring_in = core_stream[159 - index];
      @(negedge core_clk);
    end
    ring_sel = 1'b0;
    ring_in = 1'b0;
    repeat (RING_GAP)
      @(negedge core_clk);
  endtask

  initial
    forever begin
      wait (ring_request);
      if (ring_on_core)
        shift_on_core();
      else
        shift_frame();
      ring_request = 1'b0;
    end

  // The answer to a command is checked when the next frame shifts it out.
  task automatic ring_access(logic [1:0] operation, logic [13:0] address, logic [63:0] data, logic [1:0] outcome,
                             logic [63:0] expected, logic [63:0] mask, real execute_at);
    ring_next = '{valid: 1'b1, operation: operation, address: address, outcome: outcome, data: expected,
                  mask: mask};
    ring_command = {operation, address, data};
    ring_execute_at = execute_at;
    ring_request = 1'b1;
    wait (!ring_request);
  endtask

  task automatic reg_write(logic [13:0] address, logic [63:0] value, logic [1:0] outcome = SERVED,
                           real execute_at = 0.0);
    ring_access(REGISTER_WRITE, address, value, outcome, '0, '1, execute_at);
  endtask

  task automatic reg_read(logic [13:0] address, logic [63:0] expected, logic [1:0] outcome = SERVED,
                          logic [63:0] mask = '1);
    ring_access(REGISTER_READ, address, '0, outcome, expected, mask, 0.0);
  endtask

  task automatic table_write(int word, logic [63:0] value, real execute_at = 0.0);
    ring_access(TABLE_WRITE, 14'(word), value, SERVED, '0, '1, execute_at);
  endtask

  task automatic table_read(int word, logic [63:0] expected);
    ring_access(TABLE_READ, 14'(word), '0, SERVED, expected, '1, 0.0);
  endtask

  task automatic ring_flush();
    reg_read(ID, 64'h0000_0000_F5C0_0100, SERVED, 64'h0000_0000_FFFF_FF00);
  endtask

  task automatic shift_in_test_mode(logic [79:0] pattern, logic [79:0] command);
    core_stream = {pattern, command};
    ring_on_core = 1'b1;
    ring_request = 1'b1;
    wait (!ring_request);
    ring_on_core = 1'b0;
  endtask

  // RESETS
  task automatic hard_reset();
    monitor.reset_begin();
    rst_n = 1'b0;
    ring_pending = '0;
    wait_ns(RESET_NS);
    rst_n = 1'b1;
    release_edge = ring_edges;
    ring_pending = '0;
    clear_expectations();
  endtask

  task automatic hard_reset_with_frame();
    hard_reset();
    refused_frame(12, 0.0, 4, WIDTH);
  endtask

  // pix_clk runs through the first reset of a run. From a random start the pixel side's reset can already be
  // low, so it sees no falling edge, and only pix_clk edges clear it in simulation.
  task automatic first_reset();
    pix_free = 1'b1;
    hard_reset();
    pix_free = 1'b0;
  endtask

  // The ring domain leaves reset after two ring_clk edges, so the first frame is sampled from the third.
  task automatic after_reset();
    wait (ring_edges >= release_edge + 2);
    monitor.reset_end();
    if (out_valid || bist_done || bist_fail)
      fail($sformatf("after reset out_valid %0d bist_done %0d bist_fail %0d", out_valid, bist_done, bist_fail));
  endtask

  // The first ring frame allowed reads a core register at its reset value of 0, and the frame sent right after the
  // release is refused and counted, because ENABLE is 0.
  task automatic accesses_after_reset(logic [13:0] address);
    after_reset();
    reg_read(address, 0);
    wait_pixels();
    reg_read(DROPPED_COUNT, 64'(dropped_count));
  endtask

  // SOFT_RESET is set by one ring frame and cleared by the next, its shortest length. The refused frame's four
  // low edges start when the soft reset has ended, four core_clk cycles after the clearing frame executes.
  task automatic soft_reset_pulse();
    monitor.reset_begin();
    reg_write(CONTROL, 1);
    fork
      reg_write(CONTROL, 0);
      begin
        @(ring_frame_done);
        clear_expectations();
        refused_frame(9, ring_executed_at + 4.0 * core_period + 0.5, 4, WIDTH);
      end
    join
    monitor.reset_end();
  endtask

  // COMMON STEPS
  task automatic identify();
    logic [63:0] value;
    reg_read(ID, '0, EITHER, '0);
    ring_flush();
    value = last_answer[63:0];
    if (last_answer[79] || value[31:8] != 24'hF5C001 || value[7:0] < 2 || value[7:0] > 6)
      fail($sformatf("ID reads %08h with error bit %0d", value[31:0], last_answer[79]));
    else
      monitor.set_predictors(int'(value[7:0]));
  endtask

  task automatic power_on();
    first_reset();
    after_reset();
    identify();
    reg_read(CONTROL, 0);
    reg_read(STATUS, 0);
  endtask

  task automatic load_unity_tables();
    reg_write(TABLE_FILL, UNITY_WORD);
    wait_core(FILL_CYCLES + 100);
    reg_read(STATUS, 0);
    table_read(0, UNITY_WORD);
    table_read(9599, UNITY_WORD);
  endtask

  // The pixel side takes ENABLE through a two-stage synchronizer, so four pix_clk edges follow the write before
  // any frame whose acceptance is judged.
  task automatic set_enable(bit enable);
    reg_write(CORE_CONTROL, 64'(enable));
    post_job(0, 4, 1'b0, 0, -1, 0.0);
    wait_pixels();
  endtask

  task automatic expect_counts();
    reg_read(FRAME_COUNT, 64'(accepted_count));
    reg_read(DROPPED_COUNT, 64'(dropped_count));
    reg_read(ERROR_COUNT, 64'(aborted_count));
  endtask

  task automatic check_frames();
    monitor.flush();
    wait_core(3);
    foreach (registered[index])
      monitor.expect_complete(registered[index]);
    registered.delete();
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

  task automatic wait_bist(int rises, string what);
    longint start = core_cycle;
    while (bist_rises == rises && core_cycle - start < 3 * BIST_CYCLES)
      @(posedge core_clk);
    if (bist_rises == rises)
      fail($sformatf("%s: bist_done did not rise", what));
    else if (bist_fail)
      fail($sformatf("%s: bist_fail is high", what));
    else
      $display("sleep_tb: %s, bist_done rose %0d core cycles into the wait", what, core_cycle - start);
  endtask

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
    post_job(2, 0, 1'b1, 12, expect_frame(12, 0), 0.0);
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
    post_job(0, 4, 1'b0, 0, -1, 0.0);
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
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));
    random_state = 32'(seed) * 32'h2545_F491 + 32'h6A09_E667;
    phase = random_fraction() * core_period / 4.0;
    $display("sleep_tb: test %s, seed %0d, core_clk %0.3f ns", test_name, seed, core_period);
    case (test_name)
      "wake": test_wake();
      "ring_asleep": test_ring_asleep();
      "reset_asleep": test_reset_asleep();
      "test_hold": test_hold();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  initial begin
    #(WATCHDOG_NS);
    $display("BENCH FAIL watchdog: test %s still running after %0.0f ns", test_name, WATCHDOG_NS);
    $finish;
  end

  task automatic finish_run();
    monitor.flush();
    wait_core(3);
    if (monitor.max_latency >= 0)
      $display("sleep_tb: longest band latency %0d core cycles", monitor.max_latency);
    $display("sleep_tb: %0d ring answers checked, %0d bands decoded", answers_checked, monitor.bands_decoded);
    if (failures + monitor.failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d checks failed", failures + monitor.failures);
    $finish;
  endtask

endmodule
