module repair_tb;

  localparam logic RST_N_START = 1'b1;
  localparam logic SCAN_EN_START = 1'b0;
  localparam logic TEST_MODE_START = 1'b0;

  `include "fsc_chip_ports.svh"

  localparam int WIDTH = 160;
  localparam int BAND_PIXELS = 1280;
  localparam int FRAME_BANDS = 15;
  localparam int FRAME_PIXELS = 19200;
  localparam int FILL_CYCLES = 20000;
  localparam int BIST_CYCLES = 20480;
  localparam int DRAIN_CYCLES = 1700;       // last pixel of a band to the end of its stream, with margin
  localparam int DISTINCT_WORDS = 16;
  localparam int JOB_SLOTS = 32;
  localparam int RING_GAP = 8;
  localparam real RING_PERIOD = 100.0;
  localparam real RESET_NS = 400.0;
  localparam real IDLE_NS = 3000.0;         // about 260 core cycles, so the tree has stopped
  localparam real WATCHDOG_NS = 8.0e6;
  localparam logic [63:0] UNITY_WORD = 64'h0000_0400_0000_0400;   // gain 1.0, no offset, drift or defect

  // REGISTER MAP
  typedef enum logic [13:0] {
    ID             = 14'h000,
    CONTROL        = 14'h001,
    STATUS         = 14'h002,
    CORE_CONTROL   = 14'h010,
    SKIP_THRESHOLD = 14'h011,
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

  localparam logic [63:0] LINE_ERROR = 64'h1;
  localparam logic [63:0] FRAME_ERROR = 64'h2;

  longint core_cycle = 0;

  fsc_monitor monitor (.*);

  // The SRAM models read test_mode from the package.
  always @(test_mode)
    fsc_bench_pkg::test_mode = test_mode;

  // RUN SETTINGS
  string       test_name = "abort_gap";
  int          seed = 1;
  real         core_period = 11.36;
  real         pix_half = 6.25;
  int          failures = 0;
  logic [31:0] random_state = 32'h1;
  int          points = 0;
  int          failed_points = 0;

  function automatic void fail(string reason);
    failures++;
    if (failures <= 25)
      $display("BENCH FAIL %s (at %0.2f ns)", reason, $realtime);
  endfunction

  function automatic int failure_total();
    return failures + monitor.failures;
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

  // BIST WATCH
  int bist_rises = 0;

  always @(posedge bist_done)
    bist_rises++;

  // PIXEL SIDE
  // Data changes at the falling edge of pix_clk. A stopped clock rests low, and its first rising edge comes half a
  // period after the job starts. Jobs posted together run back to back on a continuous pix_clk.
  typedef struct {
    int  preamble;                         // edges with pix_frame_valid low ahead of the frame
    int  lead;                             // edges with pix_frame_valid high and pix_line_valid low, before any pixel
    int  pixels;
    int  line_gap;                         // edges with pix_line_valid low after the pixels, pix_frame_valid high
    int  trailing;                         // edges with pix_frame_valid low after the frame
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

  always @(posedge pix_clk)
    pix_edge_cycle = core_cycle;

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
    if (job.lead > 0) begin
      pix_frame_valid = 1'b1;
      pix_line_valid = 1'b0;
      repeat (job.lead)
        pix_cycle();
    end
    for (int pixel = 0; pixel < job.pixels; pixel++) begin
      pix_frame_valid = 1'b1;
      pix_line_valid = 1'b1;
      pix_data = raw_pixel(job.variant, pixel);
      pix_cycle();
      if (job.number >= 0 && pixel % BAND_PIXELS == BAND_PIXELS - 1)
        monitor.band_captured(job.number, pixel / BAND_PIXELS, pix_edge_cycle);
    end
    pix_line_valid = 1'b0;
    pix_data = '0;
    repeat (job.line_gap)
      pix_cycle();
    pix_frame_valid = 1'b0;
    repeat (job.trailing)
      pix_cycle();
  endtask

  function automatic void post_job(int preamble, int lead, int pixels, int line_gap, int trailing, int variant,
                                   int number, real first_edge_at);
    if (jobs_posted - jobs_done >= JOB_SLOTS)
      fail("pixel job queue overrun");
    pixel_jobs[jobs_posted % JOB_SLOTS] = '{preamble: preamble, lead: lead, pixels: pixels, line_gap: line_gap,
                                           trailing: trailing, variant: variant, number: number,
                                           first_edge_at: first_edge_at};
    jobs_posted++;
  endfunction

  task automatic wait_pixels();
    wait (jobs_done == jobs_posted);
  endtask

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

  // EXPECTED FRAMES
  int next_frame_number = 0;
  bit next_key = 1'b1;
  int accepted_count = 0;
  int dropped_count = 0;
  int aborted_count = 0;
  int variant_count = 0;
  int registered [$];

  function automatic logic [13:0] raw_pixel(int variant, int pixel);
    int          line = pixel / WIDTH;
    int          column = pixel % WIDTH;
    logic [31:0] hash = 32'(pixel) * 32'h9E37_79B1 ^ 32'(variant) * 32'h85EB_CA6B;
    hash = hash ^ (hash >> 15);
    return 14'(2600 + 22 * line + 31 * column + 900 * ((column + 2 * line + 3 * variant) / 29 % 2)
               + int'(hash % 32'd11) - 5);
  endfunction

  // TEMP_DELTA stays at its reset value of 0 in every run, so the drift term is always 0.
  function automatic int corrected_value(logic [13:0] raw, logic [31:0] entry);
    longint gain = longint'(entry[11:0]);
    longint offset = longint'($signed(entry[25:12]));
    longint scaled = ((longint'(raw) - offset) * gain) >>> 10;
    return scaled < 0 ? 0 : scaled > 16383 ? 16383 : int'(scaled);
  endfunction

  function automatic void expect_pixels(int slot, int variant, int pixels);
    for (int pixel = 0; pixel < pixels; pixel++) begin
      logic [63:0] word = table_word(pixel >> 1);
      logic [31:0] entry = pixel % 2 == 1 ? word[63:32] : word[31:0];
      monitor.corrected[slot][pixel] = 14'(corrected_value(raw_pixel(variant, pixel), entry));
    end
  endfunction

  // An accepted frame: bands is the number of bands complete before it ends or is aborted.
  function automatic int expect_frame(int variant, int bands);
    int number = next_frame_number & 255;
    int slot = number % 8;
    expect_pixels(slot, variant, bands * BAND_PIXELS);
    monitor.register_frame(number, slot, int'(next_key), 0, bands, 1'b1);
    registered.push_back(number);
    next_frame_number++;
    accepted_count++;
    if (bands < FRAME_BANDS)
      aborted_count++;
    next_key = bands < FRAME_BANDS;
    return number;
  endfunction

  function automatic int new_variant();
    variant_count++;
    return variant_count;
  endfunction

  function automatic void refused_frame(real first_edge_at, int preamble);
    post_job(preamble, 0, WIDTH, 0, 1, 0, -1, first_edge_at);
    dropped_count++;
  endfunction

  function automatic void clear_expectations();
    next_frame_number = 0;
    next_key = 1'b1;
    accepted_count = 0;
    dropped_count = 0;
    aborted_count = 0;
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

  answer_t     ring_next = '0;              // answer to the command being shifted in
  answer_t     ring_pending = '0;           // answer that the next frame shifts out
  logic [79:0] ring_command = '0;
  logic [79:0] ring_reply = '0;
  logic [79:0] last_answer = '0;
  bit          ring_request = 1'b0;
  real         ring_executed_at = 0.0;
  int          answers_checked = 0;
  event        ring_frame_done;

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
    @(negedge ring_clk);
    for (int index = 79; index >= 0; index--) begin
      ring_reply[index] = ring_out;
      ring_sel = 1'b1;
      ring_in = ring_command[index];
      @(negedge ring_clk);
    end
    ring_sel = 1'b0;
    ring_in = 1'b0;
    ring_executed_at = $realtime + RING_PERIOD / 2.0;
    -> ring_frame_done;
    check_answer(ring_reply);
    last_answer = ring_reply;
    ring_pending = ring_next;
    repeat (RING_GAP - 1)
      @(negedge ring_clk);
  endtask

  initial
    forever begin
      wait (ring_request);
      shift_frame();
      ring_request = 1'b0;
    end

  // The answer to a command is checked when the next frame shifts it out.
  task automatic ring_access(logic [1:0] operation, logic [13:0] address, logic [63:0] data, logic [1:0] outcome,
                             logic [63:0] expected, logic [63:0] mask);
    ring_next = '{valid: 1'b1, operation: operation, address: address, outcome: outcome, data: expected,
                  mask: mask};
    ring_command = {operation, address, data};
    ring_request = 1'b1;
    wait (!ring_request);
  endtask

  task automatic reg_write(logic [13:0] address, logic [63:0] value, logic [1:0] outcome = SERVED);
    ring_access(REGISTER_WRITE, address, value, outcome, '0, '1);
  endtask

  task automatic reg_read(logic [13:0] address, logic [63:0] expected, logic [1:0] outcome = SERVED,
                          logic [63:0] mask = '1);
    ring_access(REGISTER_READ, address, '0, outcome, expected, mask);
  endtask

  task automatic table_write(int word, logic [63:0] value);
    ring_access(TABLE_WRITE, 14'(word), value, SERVED, '0, '1);
  endtask

  task automatic table_read(int word, logic [63:0] expected);
    ring_access(TABLE_READ, 14'(word), '0, SERVED, expected, '1);
  endtask

  task automatic ring_flush();
    reg_read(ID, 64'h0000_0000_F5C0_0100, SERVED, 64'h0000_0000_FFFF_FF00);
  endtask

  // RESETS
  // pix_clk runs through the first reset. From a random start the pixel side's reset can already be low, so it
  // sees no falling edge, and only pix_clk edges clear it in simulation.
  task automatic power_on();
    logic [63:0] value;
    monitor.reset_begin();
    pix_free = 1'b1;
    rst_n = 1'b0;
    wait_ns(RESET_NS);
    rst_n = 1'b1;
    release_edge = ring_edges;
    pix_free = 1'b0;
    clear_expectations();

    // The ring domain leaves reset after two ring_clk edges, so the first frame is sampled from the third.
    wait (ring_edges >= release_edge + 2);
    monitor.reset_end();
    if (out_valid || bist_done || bist_fail)
      fail($sformatf("after reset out_valid %0d bist_done %0d bist_fail %0d", out_valid, bist_done, bist_fail));

    // predictors from ID
    reg_read(ID, '0, EITHER, '0);
    ring_flush();
    value = last_answer[63:0];
    if (last_answer[79] || value[31:8] != 24'hF5C001 || value[7:0] < 2 || value[7:0] > 6)
      fail($sformatf("ID reads %08h with error bit %0d", value[31:0], last_answer[79]));
    else
      monitor.set_predictors(int'(value[7:0]));
    reg_read(CONTROL, 0);
    reg_read(STATUS, 0);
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
        refused_frame(ring_executed_at + 4.0 * core_period + 0.5, 4);
      end
    join
    monitor.reset_end();
  endtask

  // COMMON STEPS
  task automatic load_tables();
    reg_write(TABLE_FILL, UNITY_WORD);
    wait_core(FILL_CYCLES + 100);
    reg_read(STATUS, 0);
    for (int word = 0; word < DISTINCT_WORDS; word++)
      table_write(word, table_word(word));
    table_read(0, table_word(0));
    table_read(DISTINCT_WORDS - 1, table_word(DISTINCT_WORDS - 1));
    table_read(DISTINCT_WORDS, UNITY_WORD);
    table_read(9599, UNITY_WORD);
  endtask

  // The pixel side takes ENABLE through a two-stage synchronizer, so four pix_clk edges follow the write before
  // any frame whose acceptance is judged. A frame posted right after has these edges as its gap.
  task automatic set_enable(bit enable);
    reg_write(CORE_CONTROL, 64'(enable));
    post_job(4, 0, 0, 0, 0, 0, -1, 0.0);
    wait_pixels();
  endtask

  task automatic expect_counts();
    reg_read(FRAME_COUNT, 64'(accepted_count));
    reg_read(DROPPED_COUNT, 64'(dropped_count));
    reg_read(ERROR_COUNT, 64'(aborted_count));
  endtask

  task automatic expect_errors(logic [63:0] bits);
    reg_read(ERROR_STATUS, bits);
    reg_write(ERROR_STATUS, 3);
  endtask

  task automatic check_frames();
    monitor.flush();
    wait_core(3);
    foreach (registered[index])
      monitor.expect_complete(registered[index]);
    registered.delete();
  endtask

  task automatic wait_bist(int rises, string what);
    longint start = core_cycle;
    while (bist_rises == rises && core_cycle - start < 3 * BIST_CYCLES)
      @(posedge core_clk);
    if (bist_rises == rises)
      fail($sformatf("%s: bist_done did not rise", what));
    else if (bist_fail)
      fail($sformatf("%s: bist_fail is high", what));
  endtask

  // Each point is judged on its own, so that the log names every point that failed.
  task automatic point_done(string what, int earlier);
    points++;
    if (failure_total() != earlier) begin
      failed_points++;
      $display("repair_tb: FAILED %s", what);
    end
  endtask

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
  task automatic abort_after_end();
    int earlier;
    int rises;
    int variant;

    // after a whole frame
    for (int low_edges = 4; low_edges <= 6; low_edges++) begin
      int first = new_variant();
      int second = new_variant();
      earlier = failure_total();
      wait_ns(IDLE_NS);
      post_job(4, 0, FRAME_PIXELS, 0, low_edges, first, expect_frame(first, FRAME_BANDS), 0.0);
      post_job(0, 0, BAND_PIXELS, 0, 1, second, expect_frame(second, 1), 0.0);
      wait_pixels();
      wait_core(DRAIN_CYCLES);
      check_frames();
      point_done($sformatf("band frame %0d low edges after a whole frame", low_edges), earlier);
    end

    // after a frame aborted once band 0 is complete
    for (int low_edges = 4; low_edges <= 6; low_edges++) begin
      int first = new_variant();
      int second = new_variant();
      earlier = failure_total();
      wait_ns(IDLE_NS);
      post_job(4, 0, BAND_PIXELS + 3, 0, low_edges, first, expect_frame(first, 1), 0.0);
      post_job(0, 0, BAND_PIXELS, 0, 1, second, expect_frame(second, 1), 0.0);
      wait_pixels();
      wait_core(DRAIN_CYCLES);
      check_frames();
      point_done($sformatf("band frame %0d low edges after a frame aborted in band 1", low_edges), earlier);
    end
    expect_errors(FRAME_ERROR);
    expect_counts();

    // after BIST, the tables reloaded and the frame on the fifth edge after the ENABLE write
    // BIST keeps the frame number, and the first frame after it is a key frame.
    earlier = failure_total();
    rises = bist_rises;
    pix_free = 1'b1;
    reg_write(CORE_CONTROL, 4);
    reg_read(STATUS, 1, SERVED, 64'h1);
    wait_bist(rises, "BIST ahead of a frame");
    pix_free = 1'b0;
    reg_read(BIST_STATUS, 1);
    load_tables();
    next_key = 1'b1;
    set_enable(1'b1);
    variant = new_variant();
    post_job(0, 0, BAND_PIXELS, 0, 1, variant, expect_frame(variant, 1), 0.0);
    wait_pixels();
    wait_core(DRAIN_CYCLES);
    check_frames();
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
    int variant;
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
    load_tables();
    set_enable(1'b1);
    variant = new_variant();
    post_job(0, 0, BAND_PIXELS, 0, 1, variant, expect_frame(variant, 1), 0.0);
    wait_pixels();
    wait_core(DRAIN_CYCLES);
    check_frames();
    expect_counts();
    point_done("tables reloaded and a band frame after the soft resets", earlier);

    // whole BIST, then tables and a frame
    earlier = failure_total();
    rises = bist_rises;
    pix_free = 1'b1;
    reg_write(CORE_CONTROL, 4);
    reg_read(STATUS, 1, SERVED, 64'h1);
    wait_bist(rises, "BIST after the soft resets");
    pix_free = 1'b0;
    reg_read(BIST_STATUS, 1);
    load_tables();
    next_key = 1'b1;
    set_enable(1'b1);
    variant = new_variant();
    post_job(0, 0, BAND_PIXELS, 0, 1, variant, expect_frame(variant, 1), 0.0);
    wait_pixels();
    wait_core(DRAIN_CYCLES);
    check_frames();
    expect_counts();
    ring_flush();
    point_done("whole BIST, tables reloaded and a band frame", earlier);
  endtask

  // RUN
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));
    random_state = 32'(seed) * 32'h2545_F491 + 32'h6A09_E667;
    $display("repair_tb: test %s, seed %0d, core_clk %0.3f ns", test_name, seed, core_period);
    case (test_name)
      "abort_gap": test_abort_gap();
      "empty_frame": test_empty_frame();
      "bist_reset": test_bist_reset();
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
      $display("repair_tb: longest band latency %0d core cycles", monitor.max_latency);
    $display("repair_tb: %0d of %0d points failed, %0d ring answers checked, %0d bands decoded", failed_points,
             points, answers_checked, monitor.bands_decoded);
    if (failure_total() == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d checks failed", failure_total());
    $finish;
  endtask

endmodule
