`timescale 1ns/1ps

module sdfec_tb;

  // frame geometry
  localparam int BEATS = 900;
  localparam int WORDS = 784;
  localparam int SYMBOLS_PER_FRAME = 3600;
  localparam int CASE_FRAMES = 32;
  localparam int ALT_FRAMES = 3;
  localparam int DIRECTED_FRAMES = 2;
  localparam int STAT_WORDS = 4;

  // case sets
  localparam int NORMAL = 0;
  localparam int ALT = 1;
  localparam int DIRECTED = 2;
  localparam int THIRD = 3;

  // directed frames
  localparam int LANES = 0;
  localparam int TIES = 1;

  // ring registers
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_ALPHA = 8'h01;
  localparam logic [7:0] REG_BETA = 8'h02;
  localparam logic [7:0] REG_STATUS = 8'h03;
  localparam logic [7:0] REG_FRAMES = 8'h04;
  localparam logic [7:0] REG_CW_FAILS = 8'h05;
  localparam logic [7:0] REG_FRAME_FAILS = 8'h06;
  localparam logic [7:0] REG_CORRECTIONS = 8'h07;
  localparam logic [7:0] REG_FRAMES_IN = 8'h01;
  localparam logic [7:0] REG_FRAMES_OUT = 8'h02;
  localparam logic [7:0] REG_FRAMING_ERRORS = 8'h03;

  localparam logic [31:0] TOP_ID = 32'h5DFC0000;
  localparam logic [31:0] TILE_ID = 32'h5DFC0001;
  localparam logic [31:0] ALPHA_RESET = 32'h00086432;
  localparam logic [31:0] BETA_RESET = 32'h00000018;
  localparam logic [31:0] ALPHA_ALT = 32'h00088888;
  localparam logic [31:0] BETA_ALT = 32'h0000003F;

  // ring status codes
  localparam int ST_PASSED = 0;
  localparam int ST_DONE = 1;
  localparam int ST_IN_RESET = 2;
  localparam int ST_REFUSED = 3;

  // interface timing
  localparam real RING_PERIOD_NS = 10.0;
  localparam real RING_PHASE_NS = 3.3;
  localparam real RESET_MIN_NS = 40.0;
  localparam real RING_RESET_MIN_NS = 40.0;
  localparam int IN_READY_RELEASE_CYCLES = 8;
  localparam int RING_READY_RELEASE_CYCLES = 4;
  localparam int RING_READY_REARM_CYCLES = 2;
  localparam int FRAME_CYCLES_LIMIT = 8000;
  localparam int SYMBOL_RATE_LIMIT = 3600;
  localparam real RING_REPLY_TIMEOUT_NS = 20000.0;

  // out_ready policies
  localparam int READY_HIGH = 0;
  localparam int READY_LOW = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_TOGGLE = 3;
  localparam int READY_PULSE = 4;

  // clocks and resets
  real period_ns = 1.0;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;

  // streams
  logic in_valid = 1'b0;
  logic in_ready;
  logic [63:0] in_data = '0;
  logic in_last = 1'b0;
  logic out_valid;
  logic out_ready = 1'b1;
  logic [31:0] out_data;
  logic out_last;

  // ring
  logic ring_in_valid = 1'b0;
  logic ring_in_ready;
  logic ring_in_first = 1'b0;
  logic [7:0] ring_in_data = '0;
  logic ring_out_valid;
  logic ring_out_first;
  logic [7:0] ring_out_data;

  // scan, idle in func
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [8:0] scan_in = '0;
  logic [8:0] scan_out;

`ifdef SCAN_IN_RANDOM
  // routed netlists: the stitched chains start at scan_in, which no register
  // may capture while scan_en is low, so it changes on every clock edge
  longint scan_in_draws = 0;

  always @(clk or ring_clk) begin
    scan_in = 9'($urandom);
    scan_in_draws++;
  end

  final
    $display("scan_in: %0d random values", scan_in_draws);
`endif

  sdfec dut (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data(in_data),
    .in_last(in_last),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(out_data),
    .out_last(out_last),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_ready(ring_in_ready),
    .ring_in_first(ring_in_first),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_first(ring_out_first),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // cases; the eight-pattern derivative decodes some frames differently and has its own
  localparam string CASES = sdfec_pkg::TEST_PATTERNS == 8 ? "tests/cases8" : "tests/cases";

  logic [63:0] frames_in [0:CASE_FRAMES*BEATS-1];
  logic [31:0] frames_out [0:CASE_FRAMES*WORDS-1];
  logic [31:0] frames_info [0:CASE_FRAMES*WORDS-1];
  logic [31:0] frames_stats [0:CASE_FRAMES*STAT_WORDS-1];
  logic [63:0] alt_in [0:ALT_FRAMES*BEATS-1];
  logic [31:0] alt_out [0:ALT_FRAMES*WORDS-1];
  logic [31:0] alt_stats [0:ALT_FRAMES*STAT_WORDS-1];
  logic [63:0] directed_in [0:DIRECTED_FRAMES*BEATS-1];
  logic [31:0] directed_out [0:DIRECTED_FRAMES*WORDS-1];
  logic [31:0] directed_info [0:DIRECTED_FRAMES*WORDS-1];
  logic [31:0] directed_stats [0:DIRECTED_FRAMES*STAT_WORDS-1];
  logic [63:0] third_in [0:BEATS-1];
  logic [31:0] third_out [0:WORDS-1];
  logic [31:0] third_info [0:WORDS-1];
  logic [31:0] third_stats [0:STAT_WORDS-1];

  string test_name = "";
  int seed = 1;
  string step = "start";
  longint cycle = 0;

  task automatic fail(input string message);
    $display("BENCH FAIL %s (%s, %0t): %s", test_name, step, $realtime, message);
    $error("BENCH FAIL %s", message);
    $finish;
  endtask

  // clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    if (period_ns <= 0.0)
      fail("bad +period_ns");
    forever #(period_ns / 2.0) clk = ~clk;
  end

  real ring_period_ns = RING_PERIOD_NS;
  realtime ring_edge_ns = 0.0;
  longint ring_cycle = 0;

  initial begin
    #(RING_PHASE_NS);
    forever begin
      #(ring_period_ns / 2.0);
      ring_clk = ~ring_clk;
      ring_edge_ns = $realtime;
    end
  end

  always @(posedge clk) cycle <= cycle + 1;
  always @(posedge ring_clk) ring_cycle <= ring_cycle + 1;

  // case access
  function automatic logic [63:0] beat_of(input int set, input int index, input int beat);
    int position;
    if (set == ALT) begin
      position = (index * BEATS + beat) % (ALT_FRAMES * BEATS);
      return alt_in[position];
    end
    if (set == DIRECTED) begin
      position = (index * BEATS + beat) % (DIRECTED_FRAMES * BEATS);
      return directed_in[position];
    end
    if (set == THIRD)
      return third_in[beat];
    position = (index * BEATS + beat) % (CASE_FRAMES * BEATS);
    return frames_in[position];
  endfunction

  function automatic logic [31:0] word_of(input int set, input int index, input int word);
    if (set == ALT)
      return alt_out[index * WORDS + word];
    if (set == DIRECTED)
      return directed_out[index * WORDS + word];
    if (set == THIRD)
      return third_out[word];
    return frames_out[index * WORDS + word];
  endfunction

  function automatic logic [31:0] stat_of(input int set, input int index, input int field);
    if (set == ALT)
      return alt_stats[index * STAT_WORDS + field];
    if (set == DIRECTED)
      return directed_stats[index * STAT_WORDS + field];
    if (set == THIRD)
      return third_stats[field];
    return frames_stats[index * STAT_WORDS + field];
  endfunction

  function automatic string frame_name(input int set, input int index);
    return $sformatf("%s%0d", set == ALT ? "alt " : set == DIRECTED ? "directed " :
                     set == THIRD ? "third-position " : "frame ", index);
  endfunction

  // count the data lines of a case file, so that a short or missing file fails
  task automatic check_lines(input string path, input int want);
    int fd;
    int lines;
    int code;
    string text;
    fd = $fopen(path, "r");
    if (fd == 0)
      fail($sformatf("cannot open %s", path));
    lines = 0;
    while (!$feof(fd)) begin
      text = "";
      code = $fgets(text, fd);
      if (code != 0 && text.len() > 0 && text.substr(0, 0) != "/" && text.substr(0, 0) != "\n")
        lines++;
    end
    $fclose(fd);
    if (lines != want)
      fail($sformatf("%s has %0d data lines, %0d expected", path, lines, want));
  endtask

  task automatic load_cases();
    bit same;
    check_lines({CASES, "/frames_in.hex"}, CASE_FRAMES * BEATS);
    check_lines({CASES, "/frames_out.hex"}, CASE_FRAMES * WORDS);
    check_lines({CASES, "/frames_info.hex"}, CASE_FRAMES * WORDS);
    check_lines({CASES, "/frames_stats.hex"}, CASE_FRAMES * STAT_WORDS);
    check_lines({CASES, "/frames_alt_in.hex"}, ALT_FRAMES * BEATS);
    check_lines({CASES, "/frames_alt_out.hex"}, ALT_FRAMES * WORDS);
    check_lines({CASES, "/frames_alt_stats.hex"}, ALT_FRAMES * STAT_WORDS);
    check_lines({CASES, "/frames_directed_in.hex"}, DIRECTED_FRAMES * BEATS);
    check_lines({CASES, "/frames_directed_out.hex"}, DIRECTED_FRAMES * WORDS);
    check_lines({CASES, "/frames_directed_info.hex"}, DIRECTED_FRAMES * WORDS);
    check_lines({CASES, "/frames_directed_stats.hex"}, DIRECTED_FRAMES * STAT_WORDS);
    $readmemh({CASES, "/frames_in.hex"}, frames_in);
    $readmemh({CASES, "/frames_out.hex"}, frames_out);
    $readmemh({CASES, "/frames_info.hex"}, frames_info);
    $readmemh({CASES, "/frames_stats.hex"}, frames_stats);
    $readmemh({CASES, "/frames_alt_in.hex"}, alt_in);
    $readmemh({CASES, "/frames_alt_out.hex"}, alt_out);
    $readmemh({CASES, "/frames_alt_stats.hex"}, alt_stats);
    $readmemh({CASES, "/frames_directed_in.hex"}, directed_in);
    $readmemh({CASES, "/frames_directed_out.hex"}, directed_out);
    $readmemh({CASES, "/frames_directed_info.hex"}, directed_info);
    $readmemh({CASES, "/frames_directed_stats.hex"}, directed_stats);

    // flag bit 0 must agree with the information file
    for (int frame = 0; frame < CASE_FRAMES; frame++) begin
      same = 1'b1;
      for (int word = 0; word < WORDS; word++)
        if (frames_out[frame * WORDS + word] !== frames_info[frame * WORDS + word])
          same = 1'b0;
      if (same != frames_stats[frame * STAT_WORDS + 3][0])
        fail($sformatf("case files disagree on frame %0d", frame));
    end
    for (int frame = 0; frame < DIRECTED_FRAMES; frame++) begin
      same = 1'b1;
      for (int word = 0; word < WORDS; word++)
        if (directed_out[frame * WORDS + word] !== directed_info[frame * WORDS + word])
          same = 1'b0;
      if (same != directed_stats[frame * STAT_WORDS + 3][0])
        fail($sformatf("case files disagree on directed frame %0d", frame));
    end
  endtask

  // soft input source

  typedef struct {
    int set;
    int index;
    int first_beat;
    int beats;
    int last_beat;
    bit good;
  } source_job_t;

  typedef struct {
    int set;
    int index;
    longint first_cycle;
  } expect_t;

  source_job_t source_jobs[$];
  expect_t expected[$];
  longint first_beat_cycles[$];
  bit source_active = 1'b0;
  int source_beat = 0;
  int source_gap_percent = 0;
  int source_gap_max = 0;

  task automatic queue_frame(input int set, input int index);
    source_job_t job;
    job.set = set;
    job.index = index;
    job.first_beat = 0;
    job.beats = BEATS;
    job.last_beat = BEATS - 1;
    job.good = 1'b1;
    source_jobs.push_back(job);
  endtask

  // a misframed frame: last_beat is the index of the beat with in_last, or -1
  task automatic queue_bad_frame(input int index, input int beats, input int last_beat);
    source_job_t job;
    job.set = NORMAL;
    job.index = index;
    job.first_beat = 0;
    job.beats = beats;
    job.last_beat = last_beat;
    job.good = 1'b0;
    source_jobs.push_back(job);
  endtask

  // inputs change on the falling edge: Verilator lets the design see a
  // nonblocking drive made on the rising edge in that same edge
  initial begin : source
    source_job_t job;
    expect_t record;
    int gap;
    @(negedge clk);
    forever begin
      if (source_jobs.size() == 0) begin
        source_active = 1'b0;
        in_valid = 1'b0;
        @(negedge clk);
        continue;
      end
      job = source_jobs.pop_front();
      source_active = 1'b1;
      for (int beat = job.first_beat; beat < job.beats; beat++) begin
        source_beat = beat;
        gap = 0;
        if (source_gap_percent > 0 && $urandom_range(99) < source_gap_percent)
          gap = $urandom_range(source_gap_max, 1);
        if (gap > 0) begin
          in_valid = 1'b0;
          repeat (gap) @(negedge clk);
        end
        in_valid = 1'b1;
        in_data = beat_of(job.set, job.index, beat);
        in_last = (beat == job.last_beat);
        do @(posedge clk);
        while (!(rst_n === 1'b1 && in_ready === 1'b1));
        if (beat == job.first_beat) begin
          if (job.good) begin
            record.set = job.set;
            record.index = job.index;
            record.first_cycle = cycle;
            expected.push_back(record);
            first_beat_cycles.push_back(cycle);
          end
        end
        @(negedge clk);
      end
      in_valid = 1'b0;
    end
  end

  task automatic wait_source_idle();
    do @(posedge clk);
    while (source_jobs.size() != 0 || source_active);
  endtask

  // decoded output sink and core-side checks

  int ready_mode = READY_HIGH;
  int ready_percent = 100;
  int ready_pulse_gap = 1;
  int ready_pulse_count = 0;
  longint ready_low_cycle = -1;
  int word_index = 0;
  int frames_checked = 0;
  int frame_cycles_max = 0;
  bit latency_check = 1'b0;
  bit holding = 1'b0;
  logic [31:0] hold_data = '0;
  logic hold_last = 1'b0;
  int core_low_edges = 0;
  bit core_armed = 1'b0;
  bit core_release_pending = 1'b0;
  int core_release_edges = 0;
  int idle_cycles = 0;

  always @(posedge clk) begin
    expect_t head;
    logic [31:0] want;
    int latency;

    if (rst_n !== 1'b1) begin
      core_low_edges++;
      if (core_low_edges >= 2) begin
        core_armed = 1'b1;
        core_release_pending = 1'b1;
        if (in_ready !== 1'b0 || out_valid !== 1'b0)
          fail($sformatf("in_ready %b out_valid %b during core reset", in_ready, out_valid));
      end
      expected.delete();
      word_index = 0;
      holding = 1'b0;
      idle_cycles = 0;
      core_release_edges = 0;
    end else begin
      core_low_edges = 0;
      if (core_armed) begin
        if ($isunknown({in_ready, out_valid, out_last}))
          fail($sformatf("unknown control output: in_ready %b out_valid %b out_last %b",
                         in_ready, out_valid, out_last));

        if (core_release_pending) begin
          core_release_edges++;
          if (in_ready === 1'b1)
            core_release_pending = 1'b0;
          else if (core_release_edges > IN_READY_RELEASE_CYCLES)
            fail($sformatf("in_ready still low %0d cycles after core reset", core_release_edges));
        end

        if (holding) begin
          if (out_valid !== 1'b1)
            fail("out_valid fell while out_ready was low");
          if (out_data !== hold_data || out_last !== hold_last)
            fail($sformatf("output changed while stalled: %h/%b to %h/%b",
                           hold_data, hold_last, out_data, out_last));
        end

        // a frame outstanding and no word while out_ready is high
        if (expected.size() == 0 || (out_valid === 1'b1 && out_ready === 1'b1))
          idle_cycles = 0;
        else if (out_ready === 1'b1)
          idle_cycles++;
        if (idle_cycles > FRAME_CYCLES_LIMIT + 4000)
          fail($sformatf("no word for %0d cycles with %s outstanding", idle_cycles,
                         frame_name(expected[0].set, expected[0].index)));

        if (out_valid === 1'b1 && out_ready === 1'b1) begin
          if (expected.size() == 0)
            fail($sformatf("word %h with no frame outstanding", out_data));
          head = expected[0];
          want = word_of(head.set, head.index, word_index);
          if (out_data !== want)
            fail($sformatf("%s word %0d is %h, %h expected",
                           frame_name(head.set, head.index), word_index, out_data, want));
          if (out_last !== (word_index == WORDS - 1))
            fail($sformatf("%s word %0d has out_last %b",
                           frame_name(head.set, head.index), word_index, out_last));
          word_index++;
          if (word_index == WORDS) begin
            latency = int'(cycle - head.first_cycle);
            if (ready_low_cycle < head.first_cycle) begin
              if (latency > frame_cycles_max)
                frame_cycles_max = latency;
              if (latency_check && latency > FRAME_CYCLES_LIMIT)
                fail($sformatf("%s took %0d cycles", frame_name(head.set, head.index), latency));
            end
            void'(expected.pop_front());
            word_index = 0;
            frames_checked++;
          end
        end

        holding = (out_valid === 1'b1 && out_ready !== 1'b1);
        hold_data = out_data;
        hold_last = out_last;
      end
    end

    if (out_ready !== 1'b1)
      ready_low_cycle = cycle;
  end

  always @(negedge clk) begin
    case (ready_mode)
      READY_LOW: out_ready = 1'b0;
      READY_RANDOM: out_ready = ($urandom_range(99) < ready_percent);
      READY_TOGGLE: out_ready = ~out_ready;
      READY_PULSE: begin
        ready_pulse_count++;
        if (ready_pulse_count >= ready_pulse_gap) begin
          ready_pulse_count = 0;
          out_ready = 1'b1;
        end else begin
          out_ready = 1'b0;
        end
      end
      default: out_ready = 1'b1;
    endcase
  end

  // wait until every frame sent so far has come out, then watch for strays
  task automatic wait_frames_done(input int quiet_cycles = 200);
    wait_source_idle();
    do @(posedge clk);
    while (expected.size() != 0);
    repeat (quiet_cycles) @(posedge clk);
  endtask

  task automatic wait_frames_checked(input int count);
    while (frames_checked < count)
      @(posedge clk);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // register ring host and ring-side checks

  typedef struct {
    logic [7:0] data;
    bit first;
    int gap;
  } ring_byte_t;

  typedef struct {
    int count;
    bit write;
    logic [7:0] address;
    logic [31:0] data;
    int epoch;
  } ring_request_t;

  typedef struct {
    int epoch;
    bit lost;
    logic [7:0] header;
    logic [7:0] address;
    logic [31:0] data;
    int status;
    realtime time_ns;
  } ring_reply_t;

  ring_byte_t ring_tx[$];
  ring_request_t ring_requests[$];
  ring_reply_t ring_replies[$];
  int ring_gap_percent = 0;
  int ring_gap_count = 0;
  int ring_epoch = 0;
  int ring_host_bytes = 0;
  bit ring_awaiting = 1'b0;
  int ring_return_count = 0;
  logic [7:0] ring_return_bytes [6];
  bit ring_rearm_pending = 1'b0;
  int ring_rearm_edges = 0;
  int ring_low_edges = 0;
  bit ring_armed = 1'b0;
  bit ring_release_pending = 1'b0;
  int ring_release_edges = 0;
  realtime ring_sent_time = 0.0;
  int ring_packets_sent = 0;

  bit ring_transfer = 1'b0;

  always @(posedge ring_clk) begin
    ring_reply_t reply;
    bit transfer;

    transfer = 1'b0;
    if (ring_rst_n !== 1'b1) begin
      ring_low_edges++;
      if (ring_low_edges >= 2) begin
        ring_armed = 1'b1;
        ring_release_pending = 1'b1;
        if (ring_in_ready !== 1'b0 || ring_out_valid !== 1'b0)
          fail($sformatf("ring_in_ready %b ring_out_valid %b during ring reset",
                         ring_in_ready, ring_out_valid));
      end
      ring_host_bytes = 0;
      ring_awaiting = 1'b0;
      ring_return_count = 0;
      ring_rearm_pending = 1'b0;
      ring_release_edges = 0;
    end else begin
      ring_low_edges = 0;
      if (ring_armed) begin
        if ($isunknown({ring_in_ready, ring_out_valid, ring_out_first}))
          fail($sformatf("unknown ring output: ring_in_ready %b ring_out_valid %b ring_out_first %b",
                         ring_in_ready, ring_out_valid, ring_out_first));

        // ready after reset, after a returned packet, and while no packet is out
        if (ring_release_pending) begin
          ring_release_edges++;
          if (ring_in_ready === 1'b1)
            ring_release_pending = 1'b0;
          else if (ring_release_edges > RING_READY_RELEASE_CYCLES)
            fail("ring_in_ready still low after ring reset");
        end else if (ring_rearm_pending) begin
          ring_rearm_edges++;
          if (ring_in_ready === 1'b1)
            ring_rearm_pending = 1'b0;
          else if (ring_rearm_edges > RING_READY_REARM_CYCLES)
            fail("ring_in_ready still low after the packet returned");
        end else if (ring_awaiting) begin
          // ready may rise with the last returned byte
          if (ring_in_ready !== 1'b0 && !(ring_return_count == 5 && ring_out_valid === 1'b1))
            fail("ring_in_ready high while a packet is out");
        end else if (ring_in_ready !== 1'b1) begin
          fail("ring_in_ready low with no packet out");
        end

        // host bytes
        transfer = (ring_in_valid === 1'b1 && ring_in_ready === 1'b1);
        if (transfer) begin
          if (ring_in_first) begin
            ring_host_bytes = 1;
          end else if (ring_host_bytes >= 1 && ring_host_bytes <= 5) begin
            ring_host_bytes++;
          end
          if (ring_host_bytes == 6) begin
            ring_host_bytes = 0;
            ring_awaiting = 1'b1;
            ring_sent_time = $realtime;
            ring_packets_sent++;
          end
        end

        // returned bytes
        if (ring_out_valid === 1'b1) begin
          if (!ring_awaiting || ring_rearm_pending)
            fail($sformatf("ring byte %h returned with no packet out", ring_out_data));
          if (ring_out_first !== (ring_return_count == 0))
            fail($sformatf("ring_out_first %b on returned byte %0d", ring_out_first, ring_return_count));
          ring_return_bytes[ring_return_count] = ring_out_data;
          ring_return_count++;
          if (ring_return_count == 6) begin
            reply.epoch = ring_epoch;
            reply.lost = 1'b0;
            reply.header = ring_return_bytes[0];
            reply.address = ring_return_bytes[1];
            reply.data = {ring_return_bytes[5], ring_return_bytes[4], ring_return_bytes[3], ring_return_bytes[2]};
            reply.status = ring_return_bytes[0][1:0];
            reply.time_ns = $realtime;
            ring_replies.push_back(reply);
            ring_return_count = 0;
            ring_awaiting = 1'b0;
            ring_rearm_pending = 1'b1;
            ring_rearm_edges = 0;
          end
        end else if (ring_return_count != 0) begin
          fail($sformatf("returned packet broke off after %0d bytes", ring_return_count));
        end
      end
    end

    ring_transfer = transfer;
  end

  // host driver
  always @(negedge ring_clk) begin
    if (ring_transfer && ring_tx.size() != 0)
      void'(ring_tx.pop_front());
    if (ring_transfer || ring_in_valid !== 1'b1) begin
      if (ring_tx.size() != 0 && ring_gap_count >= ring_tx[0].gap) begin
        ring_in_valid = 1'b1;
        ring_in_data = ring_tx[0].data;
        ring_in_first = ring_tx[0].first;
        ring_gap_count = 0;
      end else begin
        ring_in_valid = 1'b0;
        if (ring_tx.size() != 0)
          ring_gap_count++;
      end
    end
    ring_transfer = 1'b0;
  end

  function automatic int tile_node(input int tile);
    return (tile < 4) ? tile + 1 : 12 - tile;
  endfunction

  task automatic ring_push_byte(input logic [7:0] data, input bit first);
    ring_byte_t item;
    item.data = data;
    item.first = first;
    item.gap = 0;
    if (ring_gap_percent > 0 && $urandom_range(99) < ring_gap_percent)
      item.gap = $urandom_range(3, 1);
    ring_tx.push_back(item);
  endtask

  task automatic ring_post(input int count, input bit write, input logic [7:0] address,
                           input logic [31:0] data);
    ring_request_t request;
    request.count = count;
    request.write = write;
    request.address = address;
    request.data = data;
    request.epoch = ring_epoch;
    ring_requests.push_back(request);
    ring_push_byte({count[3:0], write, 3'b000}, 1'b1);
    ring_push_byte(address, 1'b0);
    ring_push_byte(data[7:0], 1'b0);
    ring_push_byte(data[15:8], 1'b0);
    ring_push_byte(data[23:16], 1'b0);
    ring_push_byte(data[31:24], 1'b0);
  endtask

  // next reply, checked against its request; lost when a ring reset came first
  task automatic ring_collect(output ring_request_t request, output ring_reply_t reply);
    realtime limit;
    logic [3:0] count_back;
    limit = $realtime + RING_REPLY_TIMEOUT_NS;
    if (ring_requests.size() == 0)
      fail("no ring request to collect");
    request = ring_requests.pop_front();
    while (ring_replies.size() == 0 && ring_epoch == request.epoch) begin
      if ($realtime > limit)
        fail($sformatf("no reply to ring packet for node %0d address %h", request.count, request.address));
      @(posedge ring_clk);
    end
    if (ring_replies.size() == 0 || ring_replies[0].epoch != request.epoch) begin
      reply.lost = 1'b1;
      reply.status = -1;
      return;
    end
    reply = ring_replies.pop_front();
    count_back = (request.count > 8) ? 4'(request.count - 9) : 4'd0;
    if (reply.header[7:4] !== count_back || reply.header[3] !== request.write || reply.header[2] !== 1'b0)
      fail($sformatf("reply header %h to node %0d %s %h", reply.header, request.count,
                     request.write ? "write" : "read", request.address));
    if (reply.address !== request.address)
      fail($sformatf("reply address %h for %h", reply.address, request.address));
    if (request.count > 8 && reply.status != ST_PASSED)
      fail($sformatf("node count %0d returned status %0d", request.count, reply.status));
    if (request.count <= 8 && reply.status == ST_PASSED)
      fail($sformatf("node %0d returned status 0", request.count));
    if ((reply.status == ST_PASSED || (reply.status == ST_DONE && request.write)) && reply.data !== request.data)
      fail($sformatf("reply data %h for %h sent to node %0d", reply.data, request.data, request.count));
  endtask

  task automatic ring_access(input int count, input bit write, input logic [7:0] address,
                             input logic [31:0] data, output ring_reply_t reply);
    ring_request_t request;
    ring_post(count, write, address, data);
    ring_collect(request, reply);
  endtask

  task automatic expect_reg(input int node, input logic [7:0] address, input logic [31:0] want);
    ring_reply_t reply;
    ring_access(node, 1'b0, address, 32'h0, reply);
    if (reply.lost)
      fail($sformatf("read of node %0d address %h lost", node, address));
    if (reply.status != ST_DONE)
      fail($sformatf("read of node %0d address %h returned status %0d", node, address, reply.status));
    if (reply.data !== want)
      fail($sformatf("node %0d address %h reads %h, %h expected", node, address, reply.data, want));
  endtask

  task automatic write_reg(input int node, input logic [7:0] address, input logic [31:0] data);
    ring_reply_t reply;
    ring_access(node, 1'b1, address, data, reply);
    if (reply.lost)
      fail($sformatf("write of node %0d address %h lost", node, address));
    if (reply.status != ST_DONE)
      fail($sformatf("write of node %0d address %h returned status %0d", node, address, reply.status));
  endtask

  task automatic expect_status(input int node, input bit write, input logic [7:0] address,
                               input int status);
    ring_reply_t reply;
    ring_access(node, write, address, 32'hA5C3_1E96, reply);
    if (reply.lost)
      fail($sformatf("packet to node %0d address %h lost", node, address));
    if (reply.status != status)
      fail($sformatf("%s of node %0d address %h returned status %0d, %0d expected",
                     write ? "write" : "read", node, address, reply.status, status));
  endtask

  // collect one posted read and compare
  task automatic collect_read(input logic [31:0] want);
    ring_request_t request;
    ring_reply_t reply;
    ring_collect(request, reply);
    if (reply.lost || reply.status != ST_DONE)
      fail($sformatf("read of node %0d address %h returned status %0d", request.count, request.address, reply.status));
    if (reply.data !== want)
      fail($sformatf("node %0d address %h reads %h, %h expected", request.count, request.address, reply.data, want));
  endtask

  task automatic wait_ring_idle();
    do @(posedge ring_clk);
    while (ring_tx.size() != 0 || ring_in_valid === 1'b1 || ring_awaiting || ring_rearm_pending);
  endtask

  // resets

  real core_reset_ns;

  // a reset edge in the same instant as a clock edge is a race in simulation
  task automatic avoid_edges();
    real half;
    real phase;
    half = period_ns / 2.0;
    for (int attempt = 0; attempt < 4; attempt++) begin
      phase = $realtime - half * $floor($realtime / half);
      if (phase > 0.03 && phase < half - 0.03) begin
        phase = $realtime - ring_edge_ns;
        if (phase > 0.03 && phase < ring_period_ns / 2.0 - 0.03)
          break;
      end
      #(0.07);
    end
  endtask

  task automatic pulse_core_reset(input real length_ns);
    avoid_edges();
    rst_n = 1'b0;
    #(length_ns);
    rst_n = 1'b1;
  endtask

  // replies after this belong to packets posted after it
  task automatic assert_ring_reset();
    avoid_edges();
    ring_rst_n = 1'b0;
    ring_epoch++;
  endtask

  // after a ring reset the host starts over
  task automatic ring_flush();
    ring_tx.delete();
    ring_requests.delete();
    ring_replies.delete();
    ring_transfer = 1'b0;
    ring_in_valid = 1'b0;
  endtask

  // resets fall just after time 0, so that their asynchronous assertion acts
  // on a design that starts from any state
  task automatic power_on(input real length_ns);
    #(0.1);
    rst_n = 1'b0;
    assert_ring_reset();
    #(length_ns);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    wait_cycles(20);
  endtask

  // runs

  // counters of one tile after the frames it decoded
  task automatic expect_tile_counters(input int tile, input int frames, input int set, input int index);
    int node;
    node = tile_node(tile);
    expect_reg(node, REG_FRAMES, frames);
    expect_reg(node, REG_CW_FAILS, frames == 0 ? 0 : stat_of(set, index, 0));
    expect_reg(node, REG_FRAME_FAILS, frames == 0 ? 0 : stat_of(set, index, 1));
    expect_reg(node, REG_CORRECTIONS, frames == 0 ? 0 : stat_of(set, index, 2));
  endtask

  // counters of each tile summed over the frames it decoded since reset
  logic [31:0] tile_sums [8][STAT_WORDS];

  task automatic count_frame(input int tile, input int set, input int index);
    tile_sums[tile][0] += 1;
    for (int field = 0; field < 3; field++)
      tile_sums[tile][field + 1] += stat_of(set, index, field);
  endtask

  task automatic expect_tile_sums(input int tile);
    int node;
    node = tile_node(tile);
    expect_reg(node, REG_FRAMES, tile_sums[tile][0]);
    expect_reg(node, REG_CW_FAILS, tile_sums[tile][1]);
    expect_reg(node, REG_FRAME_FAILS, tile_sums[tile][2]);
    expect_reg(node, REG_CORRECTIONS, tile_sums[tile][3]);
  endtask

  task automatic expect_top_counters(input logic [31:0] frames_in_count, input logic [31:0] frames_out_count,
                                     input logic [31:0] framing_errors);
    expect_reg(0, REG_FRAMES_IN, frames_in_count);
    expect_reg(0, REG_FRAMES_OUT, frames_out_count);
    expect_reg(0, REG_FRAMING_ERRORS, framing_errors);
  endtask

  task automatic run_workload();
    longint span;
    longint rate;
    int position;
    int index;
    step = "frames";
    latency_check = 1'b1;
    for (int frame = 0; frame < 24; frame++) begin
      queue_frame(NORMAL, frame);
      count_frame(frame % 8, NORMAL, frame);
    end
    // one more frame marks the end of the sixteenth measured frame
    queue_frame(NORMAL, 0);
    count_frame(0, NORMAL, 0);

    // then both directed frames on every tile, lanes on the odd tiles first
    for (position = 25; position < 41; position++) begin
      index = ((position % 2) ^ ((position - 25) / 8)) != 0 ? LANES : TIES;
      queue_frame(DIRECTED, index);
      count_frame(position % 8, DIRECTED, index);
    end
    wait_frames_done();
    if (frames_checked != 41)
      fail($sformatf("%0d frames checked", frames_checked));
    span = first_beat_cycles[24] - first_beat_cycles[8];
    rate = (longint'(16 * SYMBOLS_PER_FRAME) * 1000) / span;
    $display("FIGURE coded_symbols_per_kcycle %0d", rate);
    $display("FIGURE frame_cycles %0d", frame_cycles_max);
    if (rate < SYMBOL_RATE_LIMIT)
      fail($sformatf("%0d coded symbols per 1,000 cycles", rate));
    step = "counters";
    expect_top_counters(41, 41, 0);
    for (int tile = 0; tile < 8; tile++) begin
      step = $sformatf("tile %0d counters", tile);
      expect_tile_sums(tile);
    end
  endtask

  task automatic run_random();
    int order[8];
    source_gap_percent = 20 + $urandom_range(30);
    source_gap_max = 1 + $urandom_range(7);
    ready_mode = READY_RANDOM;
    ready_percent = 30 + $urandom_range(60);
    ring_gap_percent = 30;
    $display("random: seed %0d, input gaps %0d%% up to %0d, out_ready %0d%%",
             seed, source_gap_percent, source_gap_max, ready_percent);
    for (int position = 0; position < 8; position++)
      order[position] = 24 + position;
    for (int position = 7; position > 0; position--) begin
      int other;
      int swap;
      other = $urandom_range(position);
      swap = order[position];
      order[position] = order[other];
      order[other] = swap;
    end
    step = "frames";
    for (int position = 0; position < 8; position++)
      queue_frame(NORMAL, order[position]);

    // the last frame has just loaded, so its tile is busy for thousands of cycles
    wait_source_idle();
    step = "busy";
    expect_reg(tile_node(7), REG_STATUS, 32'h1);

    // each tile's counters once its frame is out, while later frames decode
    for (int tile = 0; tile < 8; tile++) begin
      step = $sformatf("tile %0d counters", tile);
      wait_frames_checked(tile + 1);
      expect_tile_counters(tile, 1, NORMAL, order[tile]);
    end
    wait_frames_done();
    step = "top counters";
    expect_top_counters(8, 8, 0);
    for (int tile = 0; tile < 8; tile++)
      ring_post(tile_node(tile), 1'b0, REG_STATUS, 32'h0);
    for (int tile = 0; tile < 8; tile++)
      collect_read(32'h0);
  endtask

  task automatic run_backpressure();
    step = "frames";
    queue_frame(NORMAL, 24);
    queue_frame(NORMAL, 30);
    queue_frame(NORMAL, 31);
    queue_frame(NORMAL, 26);

    // first frame: single-cycle toggles, then a long stall
    while (out_valid !== 1'b1)
      @(posedge clk);
    step = "toggles";
    ready_mode = READY_TOGGLE;
    wait_cycles(600);
    step = "stall";
    ready_mode = READY_LOW;
    wait_cycles(3000);
    step = "pulses";
    ready_mode = READY_PULSE;
    ready_pulse_gap = 7;
    wait_cycles(1400);
    step = "random";
    ready_mode = READY_RANDOM;
    ready_percent = 50;
    wait_cycles(800);
    step = "second stall";
    ready_mode = READY_LOW;
    wait_cycles(2500);
    step = "toggles";
    ready_mode = READY_TOGGLE;
    wait_cycles(300);
    ready_mode = READY_HIGH;
    wait_frames_done();
    if (frames_checked != 4)
      fail($sformatf("%0d frames checked", frames_checked));
  endtask

  // A grid of errors on third least reliable positions, sent to every tile: eight patterns
  // correct it and four do not. Words are compared with the model at the design's own count
  // as in every run, and with the information here.
  logic [31:0] third_decoded [$];

  task automatic run_third_position();
    string prefix;
    int wrong;
    step = "cases";
    prefix = $sformatf("tests/cases/frames_third_p%0d", sdfec_pkg::TEST_PATTERNS);
    if (sdfec_pkg::TEST_PATTERNS != 4 && sdfec_pkg::TEST_PATTERNS != 8)
      fail($sformatf("no third-position frame for %0d patterns", sdfec_pkg::TEST_PATTERNS));
    check_lines("tests/cases/frames_third_in.hex", BEATS);
    check_lines("tests/cases/frames_third_info.hex", WORDS);
    check_lines({prefix, "_out.hex"}, WORDS);
    check_lines({prefix, "_stats.hex"}, STAT_WORDS);
    $readmemh("tests/cases/frames_third_in.hex", third_in);
    $readmemh("tests/cases/frames_third_info.hex", third_info);
    $readmemh({prefix, "_out.hex"}, third_out);
    $readmemh({prefix, "_stats.hex"}, third_stats);

    step = "frames";
    fork
      forever begin
        @(posedge clk);
        if (rst_n === 1'b1 && out_valid === 1'b1 && out_ready === 1'b1)
          third_decoded.push_back(out_data);
      end
    join_none
    for (int tile = 0; tile < 8; tile++) begin
      queue_frame(THIRD, 0);
      count_frame(tile, THIRD, 0);
    end
    wait_frames_done();
    if (frames_checked != 8 || third_decoded.size() != 8 * WORDS)
      fail($sformatf("%0d frames checked, %0d words", frames_checked, third_decoded.size()));

    step = "correction";
    for (int tile = 0; tile < 8; tile++) begin
      wrong = 0;
      for (int word = 0; word < WORDS; word++)
        if (third_decoded[tile * WORDS + word] !== third_info[word])
          wrong++;
      if (sdfec_pkg::TEST_PATTERNS == 8 && wrong != 0)
        fail($sformatf("tile %0d left %0d words wrong", tile, wrong));
      if (sdfec_pkg::TEST_PATTERNS == 4 && wrong == 0)
        fail($sformatf("tile %0d corrected the frame with four patterns", tile));
    end

    step = "counters";
    expect_top_counters(8, 8, 0);
    for (int tile = 0; tile < 8; tile++) begin
      step = $sformatf("tile %0d counters", tile);
      expect_tile_sums(tile);
    end
  endtask

  // a frame for a busy tile stops after two beats each in the west buffer, the two
  // spine stages and the tile's load buffer
  localparam int BUSY_HELD_BEATS = 8;
  localparam int BUSY_QUIET_CYCLES = 300;

  task automatic run_busy_tiles();
    int quiet;
    step = "frames";
    ready_mode = READY_LOW;
    for (int frame = 0; frame < 16; frame++)
      queue_frame(NORMAL, frame);

    // each tile in turn holds its frame while the next one for it waits
    for (int tile = 0; tile < 8; tile++) begin
      step = $sformatf("tile %0d busy", tile);
      quiet = 0;
      while (quiet < BUSY_QUIET_CYCLES) begin
        @(posedge clk);
        quiet = (in_ready === 1'b0) ? quiet + 1 : 0;
      end
      if (first_beat_cycles.size() != 9 + tile)
        fail($sformatf("input stopped in frame %0d", first_beat_cycles.size() - 1));
      if (source_beat != BUSY_HELD_BEATS)
        fail($sformatf("%0d beats of frame %0d taken while tile %0d is busy, %0d expected",
                       source_beat, 8 + tile, tile, BUSY_HELD_BEATS));

      step = $sformatf("tile %0d unload", tile);
      ready_mode = READY_HIGH;
      wait_frames_checked(tile + 1);
      ready_mode = READY_LOW;
    end

    step = "drain";
    ready_mode = READY_HIGH;
    wait_frames_done();
    if (frames_checked != 16)
      fail($sformatf("%0d frames checked", frames_checked));
  endtask

  // the ring side drops its request up to three ring cycles after a core reset, so a
  // reset of half the minimum length ends with the request still high, which the core
  // side must not execute
  task automatic run_reset_short();
    ring_reply_t reply;
    ring_request_t request;
    logic [31:0] value;
    logic [31:0] written;
    logic [31:0] reset_value;
    logic [7:0] address;
    realtime hop;
    realtime offset;
    int in_reset;
    int done_before;
    int done_after;

    step = "round trip";
    ring_access(0, 1'b0, REG_ID, 32'h0, reply);
    if (reply.status != ST_DONE || reply.data !== TOP_ID)
      fail("first read of the top node");
    hop = (reply.time_ns - ring_sent_time) / 9.6;
    core_reset_ns = core_reset_ns / 2.0;

    for (int node = 0; node <= 8; node++) begin
      in_reset = 0;
      done_before = 0;
      done_after = 0;
      address = node == 0 ? REG_FRAMES_IN : REG_ALPHA;
      reset_value = node == 0 ? 32'h0 : ALPHA_RESET;
      for (int point = 0; point < 40 && done_before == 0; point++) begin
        step = $sformatf("short core reset %0d at node %0d", point, node);
        offset = real'(node) * hop - 15.0 + 3.1 * real'(point) + 0.13 * real'(node);
        if (offset < 0.3)
          offset = 0.3 + 0.11 * real'(point);
        written = 32'h0003_1C5A ^ (32'(node) << 12) ^ (32'(point) << 4);
        reset_after_send(node, 1'b1, address, written, offset, 0);
        ring_collect(request, reply);
        if (reply.lost)
          fail("packet lost in a short core reset");
        read_reg(node, address, value);
        if (reply.status == ST_IN_RESET) begin
          in_reset++;
          if (value !== reset_value)
            fail($sformatf("node %0d address %h reads %h after status 2 for a write of %h",
                           node, address, value, written));
        end else if (reply.status == ST_DONE) begin
          if (value === reset_value)
            done_before++;
          else if (value === written)
            done_after++;
          else
            fail($sformatf("node %0d address %h reads %h after a short core reset around its write of %h",
                           node, address, value, written));
        end else begin
          fail($sformatf("write around a short core reset returned status %0d", reply.status));
        end
      end
      $display("reset_short: node %0d: write done before the reset %0d, in reset %0d, after %0d",
               node, done_before, in_reset, done_after);
      if (done_before == 0 || in_reset == 0)
        fail($sformatf("the short core resets did not straddle the access at node %0d", node));
    end
  endtask

  task automatic run_framing();
    step = "frames";
    latency_check = 1'b1;
    queue_bad_frame(25, 1, 0);
    queue_frame(NORMAL, 24);
    queue_bad_frame(27, 450, 449);
    queue_bad_frame(27, 903, 902);
    queue_frame(NORMAL, 25);
    queue_bad_frame(28, 901, 900);
    queue_bad_frame(29, 899, 898);
    queue_frame(NORMAL, 26);
    wait_frames_done();
    if (frames_checked != 3)
      fail($sformatf("%0d frames checked", frames_checked));
    step = "counters";
    expect_top_counters(3, 3, 5);
    expect_reg(tile_node(0), REG_FRAMES, 1);
    expect_reg(tile_node(1), REG_FRAMES, 1);
    expect_reg(tile_node(2), REG_FRAMES, 1);
    expect_reg(tile_node(3), REG_FRAMES, 0);
  endtask

  task automatic run_ring();
    ring_request_t request;
    ring_reply_t reply;

    step = "refused";
    expect_status(0, 1'b1, REG_ID, ST_REFUSED);
    expect_status(5, 1'b1, REG_ID, ST_REFUSED);
    expect_status(2, 1'b1, REG_STATUS, ST_REFUSED);
    expect_status(8, 1'b0, 8'h08, ST_REFUSED);
    expect_status(0, 1'b0, 8'h04, ST_REFUSED);
    expect_status(4, 1'b1, 8'hFF, ST_REFUSED);

    step = "no node";
    expect_status(9, 1'b0, REG_ID, ST_PASSED);
    expect_status(15, 1'b1, REG_ALPHA, ST_PASSED);

    // stray bytes and a broken packet are dropped
    step = "stray bytes";
    ring_push_byte(8'h31, 1'b0);
    ring_push_byte(8'h00, 1'b0);
    expect_reg(3, REG_ID, TILE_ID);
    ring_push_byte({4'd6, 4'b1000}, 1'b1);
    ring_push_byte(REG_ALPHA, 1'b0);
    ring_push_byte(8'hEE, 1'b0);
    expect_reg(6, REG_ID, TILE_ID);
    expect_reg(6, REG_ALPHA, ALPHA_RESET);

    // every node, headers offered as soon as ring_in_ready rises
    step = "identities";
    for (int node = 0; node <= 8; node++)
      ring_post(node, 1'b0, REG_ID, 32'h0);
    for (int node = 0; node <= 8; node++)
      collect_read(node == 0 ? TOP_ID : TILE_ID);

    step = "reset values";
    for (int tile = 0; tile < 8; tile++) begin
      ring_post(tile_node(tile), 1'b0, REG_ALPHA, 32'h0);
      ring_post(tile_node(tile), 1'b0, REG_BETA, 32'h0);
    end
    for (int tile = 0; tile < 8; tile++) begin
      collect_read(ALPHA_RESET);
      collect_read(BETA_RESET);
    end
    expect_top_counters(0, 0, 0);

    // settings: unused bits read 0; tiles 1 to 7 take the alternative values
    step = "settings";
    for (int tile = 0; tile < 8; tile++) begin
      ring_post(tile_node(tile), 1'b1, REG_ALPHA, tile == 0 ? 32'hFFF8_6432 : 32'h9AB8_8888);
      ring_post(tile_node(tile), 1'b1, REG_BETA, tile == 0 ? 32'hFFFF_FF18 : 32'hFFFF_FFFF);
    end
    for (int tile = 0; tile < 8; tile++) begin
      ring_collect(request, reply);
      if (reply.status != ST_DONE)
        fail($sformatf("ALPHA write to tile %0d returned status %0d", tile, reply.status));
      ring_collect(request, reply);
      if (reply.status != ST_DONE)
        fail($sformatf("BETA write to tile %0d returned status %0d", tile, reply.status));
    end
    for (int tile = 0; tile < 8; tile++) begin
      ring_post(tile_node(tile), 1'b0, REG_ALPHA, 32'h0);
      ring_post(tile_node(tile), 1'b0, REG_BETA, 32'h0);
    end
    for (int tile = 0; tile < 8; tile++) begin
      collect_read(tile == 0 ? ALPHA_RESET : ALPHA_ALT);
      collect_read(tile == 0 ? BETA_RESET : BETA_ALT);
    end

    // counters wrap
    write_reg(tile_node(0), REG_FRAMES, 32'hFFFF_FFFF);
    tile_sums[0][0] = 32'hFFFF_FFFF;
    write_reg(0, REG_FRAMES_OUT, 32'hFFFF_FFF0);
    expect_reg(tile_node(0), REG_FRAMES, 32'hFFFF_FFFF);

    // tile 0 decodes a frame with the reset values while it is given the
    // alternative ones, which apply to its next frame only
    step = "frames";
    latency_check = 1'b1;
    queue_frame(NORMAL, 24);
    count_frame(0, NORMAL, 24);
    for (int frame = 0; frame < 8; frame++) begin
      queue_frame(ALT, frame % ALT_FRAMES);
      count_frame((frame + 1) % 8, ALT, frame % ALT_FRAMES);
    end
    while (first_beat_cycles.size() < 2)
      @(posedge clk);
    // past the first half-iteration's start
    wait_cycles(150);
    step = "write during a frame";
    write_reg(tile_node(0), REG_ALPHA, ALPHA_ALT);
    write_reg(tile_node(0), REG_BETA, BETA_ALT);
    expect_reg(tile_node(0), REG_STATUS, 32'h1);
    expect_reg(tile_node(0), REG_ALPHA, ALPHA_ALT);
    if (frames_checked != 0)
      fail("settings written after the frame had ended");
    wait_frames_done();
    if (frames_checked != 9)
      fail($sformatf("%0d frames checked", frames_checked));
    step = "counters";
    expect_reg(0, REG_FRAMES_OUT, 32'hFFFF_FFF9);
    expect_reg(0, REG_FRAMES_IN, 32'd9);
    for (int tile = 0; tile < 8; tile++)
      expect_tile_sums(tile);

    // every node at eight phases of the crossing: the ring clock runs 62 ps long
    // here, so that its edges walk across the core clock's by 1 ns in 16 cycles
    step = "phases";
    ring_period_ns = RING_PERIOD_NS + 0.062;
    for (int node = 0; node <= 8; node++) begin
      for (int phase = 0; phase < 16; phase += 2) begin
        while (ring_cycle % 16 != phase)
          @(posedge ring_clk);
        expect_reg(node, REG_ID, node == 0 ? TOP_ID : TILE_ID);
      end
    end
    ring_period_ns = RING_PERIOD_NS;
  endtask

  task automatic run_ring_reset();
    ring_request_t request;
    ring_reply_t reply;
    realtime round_trip;
    logic [31:0] alpha_now;
    logic [31:0] alpha_new;
    int tile7;

    tile7 = tile_node(7);
    step = "frames";
    latency_check = 1'b1;
    queue_frame(NORMAL, 24);
    queue_frame(NORMAL, 25);
    write_reg(tile_node(6), REG_BETA, 32'h2A);

    // round trip of a write to tile 7, to place the resets
    step = "round trip";
    ring_access(tile7, 1'b1, REG_ALPHA, ALPHA_RESET, reply);
    round_trip = reply.time_ns - ring_sent_time;
    $display("ring_reset: round trip %0.1f ns", round_trip);

    // reset while the host is sending a packet
    step = "reset while sending";
    ring_post(tile7, 1'b0, REG_ID, 32'h0);
    while (ring_tx.size() > 3)
      @(posedge ring_clk);
    #(4.1);
    assert_ring_reset();
    ring_flush();
    #(RING_RESET_MIN_NS);
    ring_post(tile_node(3), 1'b0, REG_ID, 32'h0);
    ring_rst_n = 1'b1;
    collect_read(TILE_ID);

    // reset while a packet travels
    step = "reset in flight";
    ring_post(8, 1'b0, REG_ID, 32'h0);
    while (!ring_awaiting)
      @(posedge ring_clk);
    #(round_trip / 2.0 + 1.77);
    assert_ring_reset();
    ring_post(8, 1'b0, REG_ID, 32'h0);
    #(RING_RESET_MIN_NS);
    ring_rst_n = 1'b1;
    ring_collect(request, reply);
    if (!reply.lost)
      fail("a packet returned across a ring reset");
    collect_read(TILE_ID);

    // resets across a write at tile 7: the write lands whole or not at all
    alpha_now = ALPHA_RESET;
    for (int attempt = 0; attempt < 12; attempt++) begin
      step = $sformatf("reset during write %0d", attempt);
      alpha_new = attempt[0] ? 32'h000A_BCDE : 32'h0005_4321;
      ring_post(tile7, 1'b1, REG_ALPHA, alpha_new);
      while (!ring_awaiting)
        @(posedge ring_clk);
      #(real'(attempt) * (round_trip - 20.0) / 11.0 + 0.37 * real'(attempt % 5));
      assert_ring_reset();
      #(RING_RESET_MIN_NS);
      ring_rst_n = 1'b1;
      ring_collect(request, reply);
      if (!reply.lost) begin
        if (reply.status != ST_DONE)
          fail($sformatf("write returned status %0d", reply.status));
        alpha_now = alpha_new;
      end
      ring_access(tile7, 1'b0, REG_ALPHA, 32'h0, reply);
      if (reply.lost || reply.status != ST_DONE)
        fail("read after a ring reset failed");
      if (reply.data !== alpha_now && reply.data !== alpha_new)
        fail($sformatf("ALPHA reads %h after a reset during its write of %h (was %h)",
                       reply.data, alpha_new, alpha_now));
      alpha_now = reply.data;
    end

    step = "after resets";
    expect_reg(tile_node(6), REG_BETA, 32'h2A);
    wait_frames_done();
    if (frames_checked != 2)
      fail($sformatf("%0d frames checked", frames_checked));
    expect_top_counters(2, 2, 0);
    expect_reg(tile_node(0), REG_FRAMES, 1);
  endtask

  task automatic run_core_reset();
    ring_request_t request;
    ring_reply_t reply;
    bit traffic;

    step = "settings";
    latency_check = 1'b1;
    write_reg(tile_node(7), REG_ALPHA, 32'h0001_2345);
    write_reg(tile_node(7), REG_BETA, 32'h07);
    write_reg(tile_node(7), REG_CORRECTIONS, 32'h1234_5678);
    write_reg(0, REG_FRAMING_ERRORS, 32'h55);
    queue_frame(NORMAL, 24);
    queue_frame(NORMAL, 25);

    // reset in the middle of the second frame, ring reads running
    step = "mid-frame reset";
    while (!(first_beat_cycles.size() == 2 && source_beat >= 400))
      @(posedge clk);
    traffic = 1'b1;
    fork
      begin
        for (int node = 0; traffic; node = (node + 1) % 9) begin
          ring_access(node, 1'b0, REG_ID, 32'h0, reply);
          if (reply.status == ST_DONE) begin
            if (reply.data !== (node == 0 ? TOP_ID : TILE_ID))
              fail($sformatf("node %0d reads ID %h around a core reset", node, reply.data));
          end else if (reply.status != ST_IN_RESET) begin
            fail($sformatf("node %0d returned status %0d around a core reset", node, reply.status));
          end
        end
      end
      begin
        while (!ring_awaiting)
          @(posedge clk);
        #(20.37);
        if (source_beat >= 850)
          fail("the reset came too late in the frame");
        pulse_core_reset(core_reset_ns);
        if (frames_checked != 0)
          fail("a frame came out before the reset");
        // the old frame's tail goes in, then two good frames from tile 0
        wait_source_idle();
        queue_frame(NORMAL, 26);
        queue_frame(NORMAL, 27);
        wait_frames_done();
        traffic = 1'b0;
      end
    join
    if (frames_checked != 2)
      fail($sformatf("%0d frames checked", frames_checked));

    step = "after reset";
    expect_reg(tile_node(7), REG_ALPHA, ALPHA_RESET);
    expect_reg(tile_node(7), REG_BETA, BETA_RESET);
    expect_reg(tile_node(7), REG_CORRECTIONS, 32'h0);
    expect_top_counters(2, 2, 1);
    expect_reg(tile_node(0), REG_FRAMES, 1);
    expect_reg(tile_node(1), REG_FRAMES, 1);
    expect_reg(tile_node(2), REG_FRAMES, 0);

    // packets that meet a core reset return status 2, and the beat offered
    // during the reset goes in first
    step = "packets in reset";
    rst_n = 1'b0;
    queue_frame(NORMAL, 30);
    ring_post(0, 1'b0, REG_ID, 32'h0);
    ring_post(tile_node(2), 1'b0, REG_ID, 32'h0);
    ring_post(tile_node(3), 1'b1, REG_ALPHA, 32'h0004_4444);
    for (int packet = 0; packet < 3; packet++) begin
      ring_collect(request, reply);
      if (reply.lost || reply.status != ST_IN_RESET)
        fail($sformatf("packet to node %0d in core reset returned status %0d", request.count, reply.status));
    end
    #(3.3);
    rst_n = 1'b1;
    wait_frames_done();
    if (frames_checked != 3)
      fail($sformatf("%0d frames checked", frames_checked));
    expect_reg(tile_node(3), REG_ALPHA, ALPHA_RESET);
    expect_top_counters(1, 1, 0);
  endtask

  // one packet, and a reset of minimum length a given time after its sixth byte
  task automatic reset_after_send(input int node, input bit write, input logic [7:0] address,
                                  input logic [31:0] data, input realtime offset, input int kind);
    ring_post(node, write, address, data);
    while (!ring_awaiting)
      @(posedge ring_clk);
    #(offset);
    case (kind)
      0: pulse_core_reset(core_reset_ns);
      1: begin
        assert_ring_reset();
        ring_flush();
        #(RING_RESET_MIN_NS);
        ring_rst_n = 1'b1;
      end
      default: begin
        assert_ring_reset();
        rst_n = 1'b0;
        ring_flush();
        #(core_reset_ns);
        rst_n = 1'b1;
        ring_rst_n = 1'b1;
      end
    endcase
  endtask

  task automatic read_reg(input int node, input logic [7:0] address, output logic [31:0] value);
    ring_reply_t reply;
    ring_access(node, 1'b0, address, 32'h0, reply);
    if (reply.lost || reply.status != ST_DONE)
      fail($sformatf("read of node %0d address %h after a reset returned status %0d",
                     node, address, reply.status));
    value = reply.data;
  endtask

  // resets of minimum length at many phases: core resets across the access at
  // every node, ring resets across a whole round trip, both across the access
  // at the top node
  task automatic run_reset_min();
    ring_reply_t reply;
    ring_request_t request;
    logic [31:0] value;
    logic [31:0] written;
    logic [31:0] reset_value;
    logic [31:0] previous;
    logic [7:0] address;
    realtime round_trip;
    realtime hop;
    realtime offset;
    int in_reset;
    int done_before;
    int done_after;

    step = "round trip";
    ring_access(0, 1'b0, REG_ID, 32'h0, reply);
    if (reply.status != ST_DONE || reply.data !== TOP_ID)
      fail("first read of the top node");
    round_trip = reply.time_ns - ring_sent_time;
    hop = round_trip / 9.6;

    // a status 2 leaves the reset value; status 1 means the write was done
    // before the reset (reset value) or after it. Each node's sweep moves the
    // reset later until it comes after a completed write.
    for (int node = 0; node <= 8; node++) begin
      in_reset = 0;
      done_before = 0;
      done_after = 0;
      address = node == 0 ? REG_FRAMES_IN : REG_ALPHA;
      reset_value = node == 0 ? 32'h0 : ALPHA_RESET;
      for (int point = 0; point < 20 && done_before == 0; point++) begin
        step = $sformatf("core reset %0d at node %0d", point, node);
        offset = real'(node) * hop + 9.7 * real'(point) - 70.0 + 0.13 * real'(node);
        if (offset < 0.3)
          offset = 0.3 + 0.11 * real'(point);
        written = 32'h000A_5C3E ^ (32'(node) << 12) ^ (32'(point) << 4);
        reset_after_send(node, 1'b1, address, written, offset, 0);
        ring_collect(request, reply);
        if (reply.lost)
          fail("packet lost in a core reset");
        read_reg(node, address, value);
        if (reply.status == ST_IN_RESET) begin
          in_reset++;
          if (value !== reset_value)
            fail($sformatf("node %0d address %h reads %h after status 2 for a write of %h",
                           node, address, value, written));
        end else if (reply.status == ST_DONE) begin
          if (value === reset_value)
            done_before++;
          else if (value === written)
            done_after++;
          else
            fail($sformatf("node %0d address %h reads %h after a core reset around its write of %h",
                           node, address, value, written));
        end else begin
          fail($sformatf("write around a core reset returned status %0d", reply.status));
        end
      end
      $display("reset_min: node %0d: write done before the reset %0d, in reset %0d, after %0d",
               node, done_before, in_reset, done_after);
      // the sweep must straddle the access, or it tested less than it claims
      if (done_before == 0 || in_reset == 0)
        fail($sformatf("the core resets did not straddle the access at node %0d", node));
    end

    // ring resets across the access at every node, which lands whole or not at all
    for (int node = 0; node <= 8; node++) begin
      address = node == 0 ? REG_FRAMES_IN : REG_ALPHA;
      read_reg(node, address, previous);
      for (int point = 0; point < 4; point++) begin
        step = $sformatf("ring reset %0d at node %0d", point, node);
        offset = real'(node) * hop + 12.3 * real'(point) - 10.0 + 0.17;
        if (offset < 0.3)
          offset = 0.3 + 0.11 * real'(point);
        written = 32'h0005_4321 ^ (32'(node) << 12) ^ (32'(point) << 4);
        reset_after_send(node, 1'b1, address, written, offset, 1);
        read_reg(node, address, value);
        if (value !== previous && value !== written)
          fail($sformatf("node %0d address %h reads %h after a ring reset around its write of %h (was %h)",
                         node, address, value, written, previous));
        previous = value;
      end
    end

    // both resets across the access at the top node
    for (int point = 0; point < 16; point++) begin
      step = $sformatf("both resets %0d", point);
      offset = 7.3 * real'(point) + 0.21;
      written = 32'h1020_3040 + 32'h0101_0101 * point;
      reset_after_send(0, 1'b1, REG_FRAMES_IN, written, offset, 2);
      read_reg(0, REG_FRAMES_IN, value);
      if (value !== 32'h0 && value !== written)
        fail($sformatf("FRAMES_IN reads %h after both resets around its write of %h", value, written));
    end

    // both resets once more, with a frame offered during them
    step = "frame after resets";
    latency_check = 1'b1;
    assert_ring_reset();
    rst_n = 1'b0;
    queue_frame(NORMAL, 26);
    #(core_reset_ns);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    expect_reg(tile_node(0), REG_ID, TILE_ID);
    wait_frames_done();
    if (frames_checked != 1)
      fail($sformatf("%0d frames checked", frames_checked));
  endtask

  // main

  initial begin : main
    real watchdog_ns;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    load_cases();
    for (int tile = 0; tile < 8; tile++)
      for (int field = 0; field < STAT_WORDS; field++)
        tile_sums[tile][field] = '0;
    core_reset_ns = RESET_MIN_NS;
    if (40.0 * period_ns > core_reset_ns)
      core_reset_ns = 40.0 * period_ns;

    case (test_name)
      "workload": watchdog_ns = 90000.0;
      "random": watchdog_ns = 120000.0;
      "third_position": watchdog_ns = 80000.0;
      "backpressure": watchdog_ns = 60000.0;
      "framing": watchdog_ns = 60000.0;
      "busy_tiles": watchdog_ns = 80000.0;
      "reset_short": watchdog_ns = 400000.0;
      "ring": watchdog_ns = 200000.0;
      "ring_reset": watchdog_ns = 100000.0;
      "core_reset": watchdog_ns = 100000.0;
      "reset_min": watchdog_ns = 400000.0;
      default: begin
        watchdog_ns = 1.0;
        fail($sformatf("unknown test %s", test_name));
      end
    endcase
    watchdog_ns = watchdog_ns * period_ns;

    fork
      begin
        #(watchdog_ns);
        fail("watchdog expired");
      end
    join_none

    if (test_name == "reset_min")
      power_on(core_reset_ns);
    else
      power_on(100.0);

    case (test_name)
      "workload": run_workload();
      "random": run_random();
      "third_position": run_third_position();
      "backpressure": run_backpressure();
      "framing": run_framing();
      "busy_tiles": run_busy_tiles();
      "reset_short": run_reset_short();
      "ring": run_ring();
      "ring_reset": run_ring_reset();
      "core_reset": run_core_reset();
      "reset_min": run_reset_min();
      default: fail("no such test");
    endcase

    wait_ring_idle();
    if (ring_replies.size() != 0 || ring_requests.size() != 0)
      fail("unclaimed ring replies");
    $display("%s: %0d frames checked, longest %0d cycles, %0d ring packets, %0d cycles",
             test_name, frames_checked, frame_cycles_max, ring_packets_sent, cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule
