`timescale 1ns/1ps

module front_tb #(
  parameter int TEST_PATTERNS = sdfec_pkg::TEST_PATTERNS
);

  localparam int LRP_COUNT = (TEST_PATTERNS <= 4) ? 2 : (TEST_PATTERNS <= 8) ? 3 : 4;
  localparam int HALVES = sdfec_pkg::HALF_ITERATIONS;
  localparam int CODEWORDS = sdfec_pkg::CW_LEN;
  localparam int BEATS = sdfec_pkg::CW_BEATS;
  localparam int EXPECT_WORDS = CODEWORDS + 1 + TEST_PATTERNS;
  // lanes enter 3 cycles after the read, cw_start leaves 22 cycles after it
  localparam int START_LATENCY = 19;
  localparam int SYMBOL_LATENCY = 2;
  localparam int PHASE_GAP = 45;

  logic clk = 1'b0;
  logic reset = 1'b1;

  always #0.5 clk = ~clk;

  logic [3:0]                       scale;
  logic                             use_extrinsic;
  logic                             lane_valid = 1'b0;
  logic [3:0]                       lane_beat;
  logic [3:0][15:0]                 lane_channel;
  logic [3:0][13:0]                 lane_extrinsic;
  logic [3:0][7:0]                  symbol_x;
  logic [3:0][2:0]                  symbol_w;
  logic                             cw_start;
  logic [TEST_PATTERNS-1:0][31:0]   tp_syndrome;
  logic [TEST_PATTERNS-1:0][8:0]    flip_metric;
  logic [LRP_COUNT-1:0][5:0]        lrp_pos;
  logic [59:0][5:0]                 sym_rel;

  chase_front #(
    .TEST_PATTERNS (TEST_PATTERNS)
  ) u_dut (
    .clk            (clk),
    .reset          (reset),
    .scale          (scale),
    .use_extrinsic  (use_extrinsic),
    .lane_valid     (lane_valid),
    .lane_beat      (lane_beat),
    .lane_channel   (lane_channel),
    .lane_extrinsic (lane_extrinsic),
    .symbol_x       (symbol_x),
    .symbol_w       (symbol_w),
    .cw_start       (cw_start),
    .tp_syndrome    (tp_syndrome),
    .flip_metric    (flip_metric),
    .lrp_pos        (lrp_pos),
    .sym_rel        (sym_rel)
  );

  logic [63:0] stimulus [$];
  logic [63:0] expected [$];
  int          failures = 0;
  int          cycle = 0;

  function automatic int read_words(input string path, ref logic [63:0] words [$]);
    int handle;
    string line;
    logic [63:0] word;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $fatal(1, "front_tb: cannot open %s", path);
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

  function automatic void fail(input string message);
    if (failures < 12) begin
      $error("%s", message);
    end
    failures++;
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // expected x and w two cycles after each beat

  logic [SYMBOL_LATENCY:1]         beat_pending = '0;
  int                              beat_symbol [SYMBOL_LATENCY:1];
  int                              beat_index = 0;

  always @(posedge clk) begin
    beat_pending <= {beat_pending[SYMBOL_LATENCY-1:1], lane_valid};
    beat_symbol[1] <= beat_index;
    for (int i = 2; i <= SYMBOL_LATENCY; i++) begin
      beat_symbol[i] <= beat_symbol[i - 1];
    end
    if (beat_pending[SYMBOL_LATENCY]) begin
      int cw;
      int k;
      cw = beat_symbol[SYMBOL_LATENCY] / BEATS;
      for (int l = 0; l < 4; l++) begin
        logic [63:0] want;
        k = 4 * (beat_symbol[SYMBOL_LATENCY] % BEATS) + l;
        want = expected[cw * EXPECT_WORDS + k];
        if (symbol_x[l] !== want[16:9] || symbol_w[l] !== want[8:6]) begin
          fail($sformatf("codeword %0d position %0d: x %02x w %0d, expected x %02x w %0d",
                         cw, k, symbol_x[l], symbol_w[l], want[16:9], want[8:6]));
        end
      end
    end
  end

  // results at cw_start, held until the next one

  int cw_seen = 0;
  int start_cycle [$];
  int last_start = -100;
  logic [TEST_PATTERNS-1:0][31:0] held_syndrome;
  logic [TEST_PATTERNS-1:0][8:0]  held_metric;
  logic [LRP_COUNT-1:0][5:0]      held_lrp;
  logic [59:0][5:0]               held_rel;

  always @(posedge clk) begin
    if (lane_valid && lane_beat == 4'd0) begin
      start_cycle.push_back(cycle);
    end
    if (cw_start && !reset) begin
      int base;
      base = cw_seen * EXPECT_WORDS;
      if (start_cycle.size() == 0) begin
        fail($sformatf("cw_start %0d with no codeword in flight", cw_seen));
      end else if (cycle != start_cycle[0] + START_LATENCY) begin
        fail($sformatf("cw_start %0d in cycle %0d, expected %0d", cw_seen, cycle,
                       start_cycle[0] + START_LATENCY));
      end
      if (start_cycle.size() > 0) begin
        void'(start_cycle.pop_front());
      end
      if (cycle - last_start < BEATS) begin
        fail($sformatf("cw_start %0d only %0d cycles after the last", cw_seen, cycle - last_start));
      end
      last_start = cycle;
      for (int k = 0; k < CODEWORDS; k++) begin
        if (sym_rel[k] !== expected[base + k][5:0]) begin
          fail($sformatf("codeword %0d: sym_rel[%0d] = %0d, expected %0d", cw_seen, k, sym_rel[k],
                         expected[base + k][5:0]));
        end
      end
      for (int i = 0; i < LRP_COUNT; i++) begin
        if (lrp_pos[i] !== expected[base + CODEWORDS][8 * i +: 6]) begin
          fail($sformatf("codeword %0d: p[%0d] = %0d, expected %0d", cw_seen, i, lrp_pos[i],
                         expected[base + CODEWORDS][8 * i +: 6]));
        end
      end
      for (int t = 0; t < TEST_PATTERNS; t++) begin
        logic [63:0] want;
        want = expected[base + CODEWORDS + 1 + t];
        if (tp_syndrome[t] !== want[31:0] || flip_metric[t] !== want[40:32]) begin
          fail($sformatf("codeword %0d pattern %0d: syndromes %08x metric %0d, expected %08x %0d",
                         cw_seen, t, tp_syndrome[t], flip_metric[t], want[31:0], want[40:32]));
        end
      end
      cw_seen++;
    end
    if (!reset && cw_seen > 0 && cycle - last_start > 0 && cycle - last_start < BEATS) begin
      if (tp_syndrome !== held_syndrome || flip_metric !== held_metric || lrp_pos !== held_lrp
          || sym_rel !== held_rel) begin
        fail($sformatf("outputs of codeword %0d changed %0d cycles after cw_start", cw_seen - 1,
                       cycle - last_start));
      end
    end
    held_syndrome <= tp_syndrome;
    held_metric <= flip_metric;
    held_lrp <= lrp_pos;
    held_rel <= sym_rel;
  end

  // half-iterations: 900 beats without a gap, then the drain

  initial begin
    string stimulus_file;
    string expected_file;
    int next;
    logic extrinsic_on;
    if (!$value$plusargs("stimulus=%s", stimulus_file)) stimulus_file = "front_stim.hex";
    if (!$value$plusargs("expected=%s", expected_file)) expected_file = "front_expect.hex";
    if (read_words(stimulus_file, stimulus) != HALVES * (1 + 2 * CODEWORDS * BEATS)
        || read_words(expected_file, expected) != HALVES * CODEWORDS * EXPECT_WORDS) begin
      $fatal(1, "front_tb: the vector files do not hold six half-iterations");
    end

    repeat (10) @(posedge clk);
    reset <= 1'b0;
    repeat (5) @(posedge clk);

    next = 0;
    for (int half = 0; half < HALVES; half++) begin
      extrinsic_on = stimulus[next][4];
      use_extrinsic <= extrinsic_on;
      scale <= stimulus[next][3:0];
      next++;
      for (int beat = 0; beat < CODEWORDS * BEATS; beat++) begin
        lane_valid <= 1'b1;
        lane_beat <= 4'(beat % BEATS);
        for (int l = 0; l < 4; l++) begin
          logic [31:0] lane;
          lane = stimulus[next + l / 2][32 * (l % 2) +: 32];
          lane_channel[l] <= lane[15:0];
          // the extrinsic word must not matter in half-iteration 1
          lane_extrinsic[l] <= extrinsic_on ? lane[29:16] : 14'($urandom);
        end
        beat_index <= half * CODEWORDS * BEATS + beat;
        next += 2;
        @(posedge clk);
      end
      lane_valid <= 1'b0;
      lane_beat <= 4'($urandom);
      lane_channel <= {2{32'($urandom)}};
      lane_extrinsic <= {2{28'($urandom)}};
      repeat (PHASE_GAP) @(posedge clk);
    end
    repeat (30) @(posedge clk);

    if (cw_seen != HALVES * CODEWORDS) begin
      fail($sformatf("%0d codewords out, expected %0d", cw_seen, HALVES * CODEWORDS));
    end
    if (failures == 0) begin
      $display("front_tb: PASS (%0d codewords)", cw_seen);
      $finish;
    end else begin
      $fatal(1, "front_tb: FAIL, %0d errors", failures);
    end
  end

endmodule
