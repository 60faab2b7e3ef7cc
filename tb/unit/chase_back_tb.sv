module chase_back_tb;

  timeunit 1ns;
  timeprecision 1ps;

  parameter int TEST_PATTERNS = 8;

  localparam int LRP_COUNT = (TEST_PATTERNS <= 4) ? 2 : (TEST_PATTERNS <= 8) ? 3 : 4;
  localparam int RECORD = 122 + 2 * TEST_PATTERNS;
  localparam int MAX_CODEWORDS = 1000;
  localparam int LATENCY = sdfec_pkg::SELECT_LATENCY;
  localparam int FAIL_EVENT = 19;
  localparam int DECODER_DONE = 14;
  localparam int NEVER = 32'h7fffffff;

  logic clk = 1'b0;
  logic reset = 1'b1;
  logic cw_start = 1'b0;
  logic [TEST_PATTERNS-1:0][31:0] tp_syndrome;
  logic [TEST_PATTERNS-1:0][8:0]  flip_metric;
  logic [LRP_COUNT-1:0][5:0]      lrp_pos;
  logic [59:0][5:0]               sym_rel;
  logic [5:0]                     beta = 6'h18;

  logic [14:0][5:0]                   lane_rel;
  logic [TEST_PATTERNS-1:0]           dec_ok;
  logic [TEST_PATTERNS-1:0][1:0]      root_valid;
  logic [TEST_PATTERNS-1:0][1:0][5:0] root_pos;
  logic [TEST_PATTERNS-1:0][1:0][5:0] root_rel;
  logic [TEST_PATTERNS-1:0][7:0]      lambda1;
  logic [TEST_PATTERNS-1:0][1:0][7:0] omega;
  logic [TEST_PATTERNS-1:0][2:0]      decoder_length;

  logic           wb_valid;
  logic [3:0]     wb_flip;
  logic [3:0][7:0] wb_err;
  logic [3:0][5:0] wb_rel;
  logic           wb_fail;
  logic           ev_cw_fail;

  always #5 clk = ~clk;

  for (genvar m = 0; m < TEST_PATTERNS; m++) begin : g_decoder
    pattern_decoder u_decoder (
      .clk        (clk),
      .reset      (reset),
      .cw_start   (cw_start),
      .syndrome   (tp_syndrome[m]),
      .lane_rel   (lane_rel),
      .dec_ok     (dec_ok[m]),
      .root_valid (root_valid[m]),
      .root_pos   (root_pos[m]),
      .root_rel   (root_rel[m]),
      .lambda1    (lambda1[m]),
      .omega      (omega[m])
    );

    assign decoder_length[m] = u_decoder.length;
  end

  chase_select #(
    .TEST_PATTERNS (TEST_PATTERNS)
  ) dut (
    .clk         (clk),
    .reset       (reset),
    .cw_start    (cw_start),
    .flip_metric (flip_metric),
    .lrp_pos     (lrp_pos),
    .sym_rel     (sym_rel),
    .beta        (beta),
    .lane_rel    (lane_rel),
    .dec_ok      (dec_ok),
    .root_valid  (root_valid),
    .root_pos    (root_pos),
    .root_rel    (root_rel),
    .lambda1     (lambda1),
    .omega       (omega),
    .wb_valid    (wb_valid),
    .wb_flip     (wb_flip),
    .wb_err      (wb_err),
    .wb_rel      (wb_rel),
    .wb_fail     (wb_fail),
    .ev_cw_fail  (ev_cw_fail)
  );

  // vectors
  logic [47:0] vectors [1 + MAX_CODEWORDS * RECORD];
  string       path;
  int          count;

  function automatic int base_of(int index);
    return 1 + index * RECORD;
  endfunction

  function automatic logic [47:0] pattern_word(int index, int m);
    return vectors[base_of(index) + 2 + TEST_PATTERNS + m];
  endfunction

  function automatic logic [47:0] position_word(int index, int k);
    return vectors[base_of(index) + 2 + 2 * TEST_PATTERNS + 60 + k];
  endfunction

  // schedule and scoreboard
  int started_at [MAX_CODEWORDS];
  int cut_at [MAX_CODEWORDS];
  int now = 0;
  int launched = 0;
  int next_start = 0;
  int hold_until = 0;
  int reset_at = -1;
  int errors = 0;
  int beats = 0;
  int fail_events = 0;
  int resets = 0;
  int length_count [5] = '{default: 0};
  int undecoded_roots = 0;

  task automatic report(string text);
    errors++;
    if (errors <= 20) begin
      $display("chase_back_tb: cycle %0d: %s", now, text);
    end
  endtask

  task automatic scramble();
    for (int m = 0; m < TEST_PATTERNS; m++) begin
      tp_syndrome[m] = $urandom();
      flip_metric[m] = 9'($urandom());
    end
    for (int p = 0; p < LRP_COUNT; p++) begin
      lrp_pos[p] = 6'($urandom());
    end
    for (int k = 0; k < 60; k++) begin
      sym_rel[k] = 6'($urandom());
    end
  endtask

  task automatic launch(int index);
    logic [47:0] head;
    logic [47:0] lrp_word;
    int          base;
    base = base_of(index);
    head = vectors[base];
    lrp_word = vectors[base + 1];
    beta = head[5:0];
    for (int p = 0; p < LRP_COUNT; p++) begin
      lrp_pos[p] = lrp_word[6 * p +: 6];
    end
    for (int m = 0; m < TEST_PATTERNS; m++) begin
      tp_syndrome[m] = vectors[base + 2 + m][31:0];
      flip_metric[m] = vectors[base + 2 + m][40:32];
    end
    for (int k = 0; k < 60; k++) begin
      sym_rel[k] = vectors[base + 2 + 2 * TEST_PATTERNS + k][5:0];
    end
    cw_start = 1'b1;
    started_at[index] = now;
    cut_at[index] = NEVER;
    hold_until = now + 14;
  endtask

  // next codeword's start, and a reset in the gap before it when asked
  task automatic plan(int index);
    logic [47:0] head;
    int          gap;
    head = vectors[base_of(index)];
    gap = int'(head[23:8]);
    next_start = now + 15 + gap;
    if (head[24]) begin
      reset_at = now + 15 + gap / 2;
    end
  endtask

  // the length L of every pattern, and the roots of those with L up to 2,
  // whether they decode or not
  task automatic check_decoders(int index);
    logic [47:0] word;
    logic [1:0]  roots;
    logic [2:0]  length;
    for (int m = 0; m < TEST_PATTERNS; m++) begin
      word = pattern_word(index, m);
      roots = word[2:1];
      length = word[25:23];
      length_count[length]++;
      undecoded_roots += int'(!word[0] && roots != 2'd0);
      if (decoder_length[m] !== length) begin
        report($sformatf("codeword %0d pattern %0d: length %0d, expected %0d", index, m,
                         decoder_length[m], length));
      end
      if (dec_ok[m] !== word[0]) begin
        report($sformatf("codeword %0d pattern %0d: decodes %b, expected %b", index, m, dec_ok[m], word[0]));
      end else if (length <= 3'd2) begin
        if (root_valid[m] !== {roots == 2'd2, roots != 2'd0}) begin
          report($sformatf("codeword %0d pattern %0d: root flags %b, expected %0d roots", index, m,
                           root_valid[m], roots));
        end else if ((roots != 2'd0 && root_pos[m][0] !== word[8:3])
                     || (roots == 2'd2 && root_pos[m][1] !== word[14:9])) begin
          report($sformatf("codeword %0d pattern %0d: roots %0d %0d, expected %0d %0d", index, m,
                           root_pos[m][0], root_pos[m][1], word[8:3], word[14:9]));
        end else if ({2'b00, root_rel[m][0]} + {2'b00, root_rel[m][1]} !== word[22:15]) begin
          report($sformatf("codeword %0d pattern %0d: root metric %0d + %0d, expected %0d", index, m,
                           root_rel[m][0], root_rel[m][1], word[22:15]));
        end
      end
    end
  endtask

  task automatic check_outputs();
    logic        beat_due;
    logic        event_due;
    int          beat_of;
    int          beat_index;
    logic [47:0] word;
    beat_due = 1'b0;
    event_due = 1'b0;
    beat_of = 0;
    beat_index = 0;
    for (int index = (launched > 4) ? launched - 4 : 0; index < launched; index++) begin
      if (now < cut_at[index]) begin
        if (now == started_at[index] + DECODER_DONE) begin
          check_decoders(index);
        end
        if (now == started_at[index] + FAIL_EVENT && position_word(index, 0)[15]) begin
          event_due = 1'b1;
        end
        if (now >= started_at[index] + LATENCY && now < started_at[index] + LATENCY + 15) begin
          beat_due = 1'b1;
          beat_of = index;
          beat_index = now - started_at[index] - LATENCY;
        end
      end
    end

    if (ev_cw_fail !== event_due) begin
      report($sformatf("ev_cw_fail %b, expected %b", ev_cw_fail, event_due));
    end
    fail_events += int'(ev_cw_fail === 1'b1);

    if (wb_valid !== beat_due) begin
      report($sformatf("wb_valid %b, expected %b", wb_valid, beat_due));
    end else if (beat_due) begin
      beats++;
      for (int j = 0; j < 4; j++) begin
        word = position_word(beat_of, 4 * beat_index + j);
        if (wb_fail !== word[15] || wb_flip[j] !== word[14] || wb_err[j] !== word[13:6]
            || wb_rel[j] !== word[5:0]) begin
          report($sformatf("codeword %0d k %0d: fail %b flip %b err %02x rel %0d, expected %b %b %02x %0d",
                           beat_of, 4 * beat_index + j, wb_fail, wb_flip[j], wb_err[j], wb_rel[j],
                           word[15], word[14], word[13:6], word[5:0]));
        end
      end
    end
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", path)) begin
      path = "vectors.hex";
    end
    vectors[0] = '0;
    $readmemh(path, vectors);
    count = int'(vectors[0]);
    if (count <= 0 || count > MAX_CODEWORDS) begin
      $fatal(1, "chase_back_tb: FAIL, %0d codewords in %s", count, path);
    end

    scramble();
    repeat (3) @(negedge clk);
    reset = 1'b0;
    next_start = 5;

    while (launched < count || now < started_at[count - 1] + LATENCY + 20) begin
      @(negedge clk);
      check_outputs();

      cw_start = 1'b0;
      reset = 1'b0;
      if (now == reset_at) begin
        reset = 1'b1;
        resets++;
        for (int index = 0; index < launched; index++) begin
          if (cut_at[index] > now + 1) begin
            cut_at[index] = now + 1;
          end
        end
      end
      if (launched < count && now == next_start) begin
        launch(launched);
        launched++;
        if (launched < count) begin
          plan(launched);
        end
      end else if (now > hold_until) begin
        scramble();
      end
      now++;
    end

    $display("chase_back_tb: T = %0d, %0d codewords, %0d beats, %0d failure events, %0d resets",
             TEST_PATTERNS, count, beats, fail_events, resets);
    $display("chase_back_tb: patterns of L = 0 to 4: %0d %0d %0d %0d %0d, %0d with roots not decoding",
             length_count[0], length_count[1], length_count[2], length_count[3], length_count[4],
             undecoded_roots);
    if (beats < 15 * (count - 3 * resets)) begin
      report($sformatf("only %0d beats checked", beats));
    end
    for (int length = 0; length < 5; length++) begin
      if (length_count[length] == 0) begin
        report($sformatf("no pattern of length %0d checked", length));
      end
    end
    if (undecoded_roots == 0) begin
      report("no roots checked of a pattern that does not decode");
    end
    if (errors != 0) begin
      $fatal(1, "chase_back_tb: FAIL, %0d errors", errors);
    end
    $display("chase_back_tb: PASS");
    $finish;
  end

endmodule
