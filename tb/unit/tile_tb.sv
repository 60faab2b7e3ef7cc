`timescale 1ns/1ps

module tile_tb;

  localparam int BEATS = 900;
  localparam int WORDS = 784;
  localparam int MAX_FRAMES = 32;
  localparam int STAT_WORDS = 4;
  localparam int FRAME_LIMIT = 8000;
  localparam int SETTLE_CYCLES = 40;

  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_ALPHA = 8'h01;
  localparam logic [7:0] REG_BETA = 8'h02;
  localparam logic [7:0] REG_STATUS = 8'h03;
  localparam logic [7:0] REG_FRAMES = 8'h04;
  localparam logic [7:0] REG_CW_FAILS = 8'h05;
  localparam logic [7:0] REG_FRAME_FAILS = 8'h06;
  localparam logic [7:0] REG_CORRECTIONS = 8'h07;

  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        in_valid = 1'b0;
  logic        in_ready;
  logic [63:0] in_data = '0;
  logic        in_last = 1'b0;
  logic        out_valid;
  logic        out_ready = 1'b0;
  logic [31:0] out_data;
  logic        out_last;
  logic        ring_in_valid = 1'b0;
  logic        ring_in_first = 1'b0;
  logic [7:0]  ring_in_data = '0;
  logic        ring_out_valid;
  logic        ring_out_first;
  logic [7:0]  ring_out_data;
  logic [1:0]  scan_out;

  always #0.5 clk = ~clk;
  always #5 ring_clk = ~ring_clk;

  sdfec_tile u_dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .in_valid       (in_valid),
    .in_ready       (in_ready),
    .in_data        (in_data),
    .in_last        (in_last),
    .out_valid      (out_valid),
    .out_ready      (out_ready),
    .out_data       (out_data),
    .out_last       (out_last),
    .ring_in_valid  (ring_in_valid),
    .ring_in_first  (ring_in_first),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_first (ring_out_first),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (2'b00),
    .scan_out       (scan_out)
  );

  // cases

  logic [63:0] frame_in [$];
  logic [63:0] frame_out [$];
  logic [63:0] frame_stats [$];
  string       in_file;
  string       out_file;
  string       stats_file;
  int          frames;
  int          stall;
  int          framing;
  int          back_to_back;
  int          late_settings;
  int          reset_beat;
  int          reset_delay;
  int          dropped_frame = -1;
  logic [31:0] alpha;
  logic [31:0] beta;
  int          failures = 0;

  // input source: framing garbage first (frame -1), then the frames; once valid, a beat is
  // held to the transfer. A frame's beats wait until `after` frames have left or been lost
  // to a core reset, so that the frame time is measured on an idle tile; back-to-back runs
  // set it to 0.

  typedef struct {
    logic        last;
    logic [63:0] data;
    int          frame;
    int          index;
    int          after;
  } beat_t;

  beat_t beats [$];
  int    expected_frames [$];
  int    frames_seen = 0;
  logic  source_enable = 1'b0;
  logic  reset_request = 1'b0;
  logic  sink_skip = 1'b0;
  int    frames_lost = 0;
  int    next_beat = 0;
  int    cycle = 0;
  int    first_beat_cycle [MAX_FRAMES];
  int    last_word_cycle [MAX_FRAMES];

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(posedge clk) begin
    int upcoming;
    upcoming = next_beat;
    // nothing transfers at an edge where the core reset is asserted
    if (in_valid && in_ready && rst_n) begin
      if (beats[upcoming].frame >= 0 && beats[upcoming].index == 0) begin
        first_beat_cycle[beats[upcoming].frame] = cycle;
      end
      if (upcoming == reset_beat) begin
        reset_request <= 1'b1;
      end
      upcoming++;
    end
    next_beat <= upcoming;
    if (!in_valid || (in_ready && rst_n)) begin
      if (source_enable && upcoming < beats.size() && frames_seen + frames_lost >= beats[upcoming].after
          && (stall == 0 || $urandom_range(0, 3) != 0)) begin
        in_valid <= 1'b1;
        in_data <= beats[upcoming].data;
        in_last <= beats[upcoming].last;
      end else begin
        in_valid <= 1'b0;
      end
    end
  end

  // a core reset in mid-frame, some cycles after a given beat; the tail of a frame cut in
  // its load follows the reset and is discarded

  initial begin
    wait (reset_request);
    repeat (reset_delay) @(negedge clk);
    @(negedge clk);
    rst_n = 1'b0;
    sink_skip = 1'b1;
    repeat (SETTLE_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    frames_lost = 1;
  end

  // output sink, word by word against the frames in order; the frame in the tile at a core
  // reset is skipped, after whatever part of it had left

  int words_seen = 0;
  int sink_frame = 0;
  int sink_word = 0;

  always @(posedge clk) begin
    if (stall != 0) begin
      out_ready <= $urandom_range(0, 2) != 0;
    end else begin
      out_ready <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (sink_skip) begin
      if (sink_frame == dropped_frame) begin
        sink_frame++;
        sink_word = 0;
      end
      sink_skip = 1'b0;
    end
    if (out_valid && out_ready && rst_n) begin
      if (sink_frame >= frames) begin
        $error("word %0d beyond the expected output", words_seen);
        failures++;
      end else if (out_data !== frame_out[sink_frame * WORDS + sink_word][31:0]) begin
        if (failures < 10) begin
          $error("frame %0d word %0d: got %08x, expected %08x", sink_frame, sink_word, out_data,
                 frame_out[sink_frame * WORDS + sink_word][31:0]);
        end
        failures++;
      end
      if (out_last !== (sink_word == WORDS - 1)) begin
        $error("out_last is %b on word %0d of frame %0d", out_last, sink_word, sink_frame);
        failures++;
      end
      words_seen++;
      sink_word++;
      if (out_last) begin
        if (sink_frame < frames) begin
          last_word_cycle[sink_frame] = cycle;
        end
        frames_seen++;
        sink_frame++;
        sink_word = 0;
      end
    end
  end

  // phase boundaries of the first decoded frame

  int decode_start = -1;
  int unload_start = -1;

  always @(posedge clk) begin
    if (decode_start < 0 && u_dut.u_ctrl.state == u_dut.u_ctrl.DECODE) begin
      decode_start = cycle;
    end
    if (unload_start < 0 && u_dut.u_ctrl.state == u_dut.u_ctrl.UNLOAD) begin
      unload_start = cycle;
    end
  end

  // hex case files: one word a line after comment lines

  function automatic int read_words(input string path, ref logic [63:0] words [$]);
    int handle;
    string line;
    logic [63:0] word;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $fatal(1, "tile_tb: cannot open %s", path);
    end
    while ($fgets(line, handle) > 0) begin
      if (line.len() >= 2 && line.substr(0, 1) == "//") begin
        continue;
      end
      if ($sscanf(line, "%h", word) == 1) begin
        words.push_back(word);
      end
    end
    $fclose(handle);
    return words.size();
  endfunction

  // ring access to the tile's registers, node count 0

  task automatic ring_access(input logic write, input logic [7:0] address,
                             input logic [31:0] data, output logic [31:0] result);
    logic [7:0] packet [6];
    logic [7:0] reply [6];
    int got;
    int waited;
    packet[0] = {4'd0, write, 1'b0, 2'd0};
    packet[1] = address;
    for (int i = 0; i < 4; i++) begin
      packet[2 + i] = data[8 * i +: 8];
    end
    for (int i = 0; i < 6; i++) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_first = i == 0;
      ring_in_data = packet[i];
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_first = 1'b0;
    got = 0;
    waited = 0;
    while (got < 6 && waited < 200) begin
      @(posedge ring_clk);
      waited++;
      if (ring_out_valid) begin
        if ((got == 0) != ring_out_first) begin
          $error("ring reply byte %0d has first = %b", got, ring_out_first);
          failures++;
        end
        reply[got] = ring_out_data;
        got++;
      end
    end
    if (got < 6) begin
      $error("no ring reply to the access of register %02x", address);
      failures++;
      result = 'x;
    end else begin
      if (reply[0][1:0] != 2'd1) begin
        $error("ring access of register %02x returned status %0d", address, reply[0][1:0]);
        failures++;
      end
      result = {reply[5], reply[4], reply[3], reply[2]};
    end
  endtask

  task automatic check_register(input logic [7:0] address, input logic [31:0] expected,
                                input string name);
    logic [31:0] value;
    ring_access(1'b0, address, '0, value);
    if (value !== expected) begin
      $error("%s reads %08x, expected %08x", name, value, expected);
      failures++;
    end else begin
      $display("tile_tb: %s = %0d", name, value);
    end
  endtask

  // the run

  initial begin
    logic [31:0] value;
    longint cw_fails;
    longint frame_fails;
    longint corrections;
    int worst;
    int counted;
    logic [31:0] late_alpha;
    logic [31:0] late_beta;

    if (!$value$plusargs("in=%s", in_file)) in_file = "tests/cases/frames_in.hex";
    if (!$value$plusargs("out=%s", out_file)) out_file = "tests/cases/frames_out.hex";
    if (!$value$plusargs("stats=%s", stats_file)) stats_file = "tests/cases/frames_stats.hex";
    if (!$value$plusargs("frames=%d", frames)) frames = 2;
    if (!$value$plusargs("stall=%d", stall)) stall = 0;
    if (!$value$plusargs("framing=%d", framing)) framing = 0;
    if (!$value$plusargs("back_to_back=%d", back_to_back)) back_to_back = 0;
    if (!$value$plusargs("late_settings=%d", late_settings)) late_settings = 0;
    if (!$value$plusargs("reset_beat=%d", reset_beat)) reset_beat = -1;
    if (!$value$plusargs("reset_delay=%d", reset_delay)) reset_delay = 0;
    if (!$value$plusargs("alpha=%h", alpha)) alpha = 32'h0008_6432;
    if (!$value$plusargs("beta=%h", beta)) beta = 32'h0000_0018;

    if (frames > MAX_FRAMES || read_words(in_file, frame_in) < frames * BEATS
        || read_words(out_file, frame_out) < frames * WORDS
        || read_words(stats_file, frame_stats) < frames * STAT_WORDS) begin
      $fatal(1, "tile_tb: the case files hold fewer than %0d frames", frames);
    end

    // a frame cut short by in_last, and one whose 900th beat lacks it
    if (framing != 0) begin
      for (int i = 0; i < 137; i++) begin
        beats.push_back('{last: i == 136, data: frame_in[i] ^ 64'h5555, frame: -1, index: i,
                          after: 0});
      end
      for (int i = 0; i < BEATS + 21; i++) begin
        beats.push_back('{last: i == BEATS + 20, data: frame_in[(i + 300) % BEATS], frame: -1,
                          index: i, after: 0});
      end
    end
    if (reset_beat >= beats.size()) begin
      dropped_frame = (reset_beat - beats.size()) / BEATS;
    end
    for (int f = 0; f < frames; f++) begin
      for (int i = 0; i < BEATS; i++) begin
        beats.push_back('{last: i == BEATS - 1, data: frame_in[f * BEATS + i], frame: f, index: i,
                          after: back_to_back != 0 ? 0 : f});
      end
      if (f != dropped_frame) begin
        expected_frames.push_back(f);
      end
    end

    repeat (SETTLE_CYCLES + 5) @(posedge clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (10) @(posedge clk);

    check_register(REG_ID, 32'h5DFC_0001, "ID");
    late_alpha = alpha;
    late_beta = beta;
    if (late_settings != 0) begin
      alpha = 32'h0008_6432;
      beta = 32'h0000_0018;
    end else if (alpha != 32'h0008_6432 || beta != 32'h0000_0018) begin
      ring_access(1'b1, REG_ALPHA, alpha, value);
      ring_access(1'b1, REG_BETA, beta, value);
    end
    check_register(REG_ALPHA, alpha, "ALPHA");
    check_register(REG_BETA, beta, "BETA");

    source_enable = 1'b1;
    fork
      begin
        wait (frames_seen == expected_frames.size());
      end
      begin
        repeat ((frames + 1) * 9000 + 2000) @(posedge clk);
        $error("time-out with %0d of %0d frames out", frames_seen, expected_frames.size());
        failures++;
      end
      begin
        // new settings while the first frame decodes take effect from the next frame
        if (late_settings != 0) begin
          wait (u_dut.u_ctrl.state == u_dut.u_ctrl.DECODE);
          repeat (100) @(posedge clk);
          ring_access(1'b1, REG_ALPHA, late_alpha, value);
          ring_access(1'b1, REG_BETA, late_beta, value);
        end
        wait (1'b0);
      end
    join_any
    disable fork;
    repeat (20) @(posedge clk);

    if (sink_frame != frames || sink_word != 0) begin
      $error("output ends at word %0d of frame %0d, expected %0d whole frames", sink_word,
             sink_frame, frames);
      failures++;
    end

    // counters against the model's statistics, from the frames after any core reset
    cw_fails = 0;
    frame_fails = 0;
    corrections = 0;
    counted = 0;
    foreach (expected_frames[i]) begin
      int f;
      f = expected_frames[i];
      if (f > dropped_frame) begin
        cw_fails += frame_stats[f * STAT_WORDS];
        frame_fails += frame_stats[f * STAT_WORDS + 1];
        corrections += frame_stats[f * STAT_WORDS + 2];
        counted++;
      end
    end
    check_register(REG_STATUS, 32'd0, "STATUS");
    check_register(REG_FRAMES, counted, "FRAMES");
    check_register(REG_CW_FAILS, 32'(cw_fails), "CW_FAILS");
    check_register(REG_FRAME_FAILS, 32'(frame_fails), "FRAME_FAILS");
    check_register(REG_CORRECTIONS, 32'(corrections), "CORRECTIONS");

    // frame time, first beat accepted to last word taken
    worst = 0;
    foreach (expected_frames[i]) begin
      int f;
      int span;
      f = expected_frames[i];
      span = last_word_cycle[f] - first_beat_cycle[f] + 1;
      if (span > worst) worst = span;
    end
    $display("tile_tb: first frame: load %0d, decode %0d, unload %0d cycles",
             decode_start - first_beat_cycle[expected_frames[0]], unload_start - decode_start,
             last_word_cycle[expected_frames[0]] - unload_start + 1);
    $display("tile_tb: frame time %0d cycles at most over %0d frames", worst, frames_seen);
    if (stall == 0 && back_to_back == 0 && worst > FRAME_LIMIT) begin
      $error("frame time %0d exceeds %0d", worst, FRAME_LIMIT);
      failures++;
    end

    if (failures == 0) begin
      $display("tile_tb: PASS (%0d frames, %0d words)", frames_seen, words_seen);
      $finish;
    end else begin
      $fatal(1, "tile_tb: FAIL, %0d errors", failures);
    end
  end

endmodule
