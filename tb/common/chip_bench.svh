// The including bench sets BENCH, FIRST_TEST, REFUSED_VARIANT and BIST_REPORT, and defines table_word and
// summary_line.
localparam int WIDTH = 160;
localparam int BAND_PIXELS = 1280;
localparam int FRAME_BANDS = 15;
localparam int FILL_CYCLES = 20000;
localparam int BIST_CYCLES = 20480;
localparam int DRAIN_CYCLES = 1700;       // last pixel of a band to the end of its stream, with margin
localparam int JOB_SLOTS = 32;
localparam int RING_GAP = 8;
localparam real RING_PERIOD = 100.0;
localparam real RESET_NS = 400.0;
localparam real WATCHDOG_NS = 8.0e6;
localparam logic [63:0] UNITY_WORD = 64'h0000_0400_0000_0400;   // gain 1.0, no offset, drift or defect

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
string       test_name = FIRST_TEST;
int          seed = 1;
real         core_period = 11.36;
real         pix_half = 6.25;
int          failures = 0;
logic [31:0] random_state = 32'h1;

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
// period after the job starts, so the first pixel can sit on the edge that first sees pix_frame_valid high. Jobs
// posted together run back to back on a continuous pix_clk.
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
    if (pixel == 0)
      first_pixel_time = pix_edge_time;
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

// EXPECTED FRAMES
int next_frame_number = 0;
bit next_key = 1'b1;
int accepted_count = 0;
int dropped_count = 0;
int aborted_count = 0;
int skip_threshold = 0;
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

// A pixel whose entry flags a defect takes the corrected value of its left neighbor.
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

// An accepted frame: bands is the number of bands complete before it ends or is aborted.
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

function automatic void refused_frame(int variant, real first_edge_at, int preamble, int pixels);
  post_job(preamble, 0, pixels, 0, 1, variant, -1, first_edge_at);
  dropped_count++;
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
      refused_frame(REFUSED_VARIANT, ring_executed_at + 4.0 * core_period + 0.5, 4, WIDTH);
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

// every table word at unity
task automatic fill_tables();
  reg_write(TABLE_FILL, UNITY_WORD);
  wait_core(FILL_CYCLES + 100);
  reg_read(STATUS, 0);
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
  else if (BIST_REPORT)
    $display("%s: %s, bist_done rose %0d core cycles into the wait", BENCH, what, core_cycle - start);
endtask

// RUN
task automatic start_run();
  void'($value$plusargs("test=%s", test_name));
  void'($value$plusargs("seed=%d", seed));
  void'($value$plusargs("period_ns=%f", core_period));
  random_state = 32'(seed) * 32'h2545_F491 + 32'h6A09_E667;
  $display("%s: test %s, seed %0d, core_clk %0.3f ns", BENCH, test_name, seed, core_period);
endtask

task automatic finish_run();
  monitor.flush();
  wait_core(3);
  if (monitor.max_latency >= 0)
    $display("%s: longest band latency %0d core cycles", BENCH, monitor.max_latency);
  $display("%s: %s", BENCH, summary_line());
  if (failure_total() == 0)
    $display("BENCH PASS");
  else
    $display("BENCH FAIL %0d checks failed", failure_total());
  $finish;
endtask

initial begin
  #(WATCHDOG_NS);
  $display("BENCH FAIL watchdog: test %s still running after %0.0f ns", test_name, WATCHDOG_NS);
  $finish;
end
