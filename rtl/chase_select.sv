module chase_select #(
  parameter int TEST_PATTERNS = sdfec_pkg::TEST_PATTERNS,
  localparam int LRP_COUNT = (TEST_PATTERNS <= 4) ? 2 : (TEST_PATTERNS <= 8) ? 3 : 4
) (
  input  logic                                clk,
  input  logic                                reset,
  input  logic                                cw_start,
  input  logic [TEST_PATTERNS-1:0][8:0]       flip_metric,
  input  logic [LRP_COUNT-1:0][5:0]           lrp_pos,
  input  logic [59:0][5:0]                    sym_rel,
  input  logic [5:0]                          beta,

  // Chien lane window, shared by the decoders
  output logic [14:0][5:0]                    lane_rel,

  // from the decoders
  input  logic [TEST_PATTERNS-1:0]            dec_ok,
  input  logic [TEST_PATTERNS-1:0][1:0]       root_valid,
  input  logic [TEST_PATTERNS-1:0][1:0][5:0]  root_pos,
  input  logic [TEST_PATTERNS-1:0][1:0][5:0]  root_rel,
  input  logic [TEST_PATTERNS-1:0][7:0]       lambda1,
  input  logic [TEST_PATTERNS-1:0][1:0][7:0]  omega,

  // write-back beats
  output logic                                wb_valid,
  output logic [3:0]                          wb_flip,
  output logic [3:0][7:0]                     wb_err,
  output logic [3:0][5:0]                     wb_rel,
  output logic                                wb_fail,
  output logic                                ev_cw_fail
);

  localparam int LATENCY = 22;

  // the comparison trees are padded to a power of two
  localparam int LEVELS = LRP_COUNT;
  localparam int WIDTH = 1 << LEVELS;
  localparam int FIRST_LEVELS = (LEVELS + 1) / 2;
  localparam int HALF_WIDTH = WIDTH >> FIRST_LEVELS;

  if (sdfec_pkg::SELECT_LATENCY != LATENCY) begin : g_latency_check
    $error("chase_select delivers its first beat %0d cycles after cw_start", LATENCY);
  end

  // masks sorted by the count of set bits, then by value
  function automatic logic [TEST_PATTERNS-1:0][LRP_COUNT-1:0] pattern_masks();
    logic [TEST_PATTERNS-1:0][LRP_COUNT-1:0] result;
    int found;
    int ones;
    result = '0;
    found = 0;
    for (int weight = 0; weight <= LRP_COUNT; weight++) begin
      for (int value = 0; value < (1 << LRP_COUNT); value++) begin
        ones = 0;
        for (int i = 0; i < LRP_COUNT; i++) begin
          ones += (value >> i) & 1;
        end
        if ((ones == weight) && (found < TEST_PATTERNS)) begin
          result[found] = LRP_COUNT'(value);
          found++;
        end
      end
    end
    return result;
  endfunction

  localparam logic [TEST_PATTERNS-1:0][LRP_COUNT-1:0] MASK = pattern_masks();

  // cw_start delayed, started[n] marks cycle n of a codeword
  logic [20:1] started;

  always_ff @(posedge clk) begin
    if (reset) begin
      started <= '0;
    end else begin
      started <= {started[19:1], cw_start};
    end
  end

  // lane window of Chien step t, in cycle 10 + t
  always_comb begin
    for (int l = 0; l < 15; l++) begin
      lane_rel[l] = ({6{started[10]}} & sym_rel[l]) | ({6{started[11]}} & sym_rel[15 + l])
                  | ({6{started[12]}} & sym_rel[30 + l]) | ({6{started[13]}} & sym_rel[45 + l]);
    end
  end

  // metrics, cycle 14
  logic [TEST_PATTERNS-1:0][9:0]      metric;
  logic [TEST_PATTERNS-1:0]           usable;
  logic [LRP_COUNT-1:0][5:0]          lrp_hold;

  always_ff @(posedge clk) begin
    if (started[14]) begin
      for (int m = 0; m < TEST_PATTERNS; m++) begin
        metric[m] <= {1'b0, flip_metric[m]} + {4'h0, root_rel[m][0]} + {4'h0, root_rel[m][1]};
      end
      usable <= dec_ok;
      lrp_hold <= lrp_pos;
    end
  end

  // best pattern, cycles 15 and 16; a tie keeps the lower index
  logic [WIDTH-1:0][10:0]                  leaf_key;
  logic [WIDTH-1:0][10:0]                  upper_key;
  logic [WIDTH-1:0][LEVELS-1:0]            upper_index;
  logic [HALF_WIDTH-1:0][10:0]             middle_key;
  logic [HALF_WIDTH-1:0][FIRST_LEVELS-1:0] middle_index;
  logic [HALF_WIDTH-1:0][10:0]             lower_key;
  logic [HALF_WIDTH-1:0][LEVELS-1:0]       lower_index;
  logic [LEVELS-1:0]                       best_index;
  logic [9:0]                              best_metric;
  logic                                    fail;

  logic [WIDTH-1:0][9:0]       metric_wide;
  logic [WIDTH-1:0]            usable_wide;

  always_comb begin
    metric_wide = '1;
    metric_wide[TEST_PATTERNS-1:0] = metric;
    usable_wide = '0;
    usable_wide[TEST_PATTERNS-1:0] = usable;
    for (int i = 0; i < WIDTH; i++) begin
      leaf_key[i] = {!usable_wide[i], metric_wide[i]};
    end
  end

  always_comb begin
    upper_key = leaf_key;
    for (int i = 0; i < WIDTH; i++) begin
      upper_index[i] = LEVELS'(i);
    end
    for (int level = 0; level < FIRST_LEVELS; level++) begin
      for (int n = 0; n < (WIDTH >> (level + 1)); n++) begin
        if (upper_key[2 * n + 1] < upper_key[2 * n]) begin
          upper_key[n] = upper_key[2 * n + 1];
          upper_index[n] = upper_index[2 * n + 1];
        end else begin
          upper_key[n] = upper_key[2 * n];
          upper_index[n] = upper_index[2 * n];
        end
      end
    end
  end

  // a winner's upper index bits are its group, so only the lower ones are kept
  always_ff @(posedge clk) begin
    middle_key <= upper_key[HALF_WIDTH-1:0];
    for (int n = 0; n < HALF_WIDTH; n++) begin
      middle_index[n] <= upper_index[n][FIRST_LEVELS-1:0];
    end
  end

  always_comb begin
    lower_key = middle_key;
    for (int n = 0; n < HALF_WIDTH; n++) begin
      lower_index[n] = LEVELS'((n << FIRST_LEVELS) | int'(middle_index[n]));
    end
    for (int level = FIRST_LEVELS; level < LEVELS; level++) begin
      for (int n = 0; n < (WIDTH >> (level + 1)); n++) begin
        if (lower_key[2 * n + 1] < lower_key[2 * n]) begin
          lower_key[n] = lower_key[2 * n + 1];
          lower_index[n] = lower_index[2 * n + 1];
        end else begin
          lower_key[n] = lower_key[2 * n];
          lower_index[n] = lower_index[2 * n];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    best_index <= lower_index[0];
    best_metric <= lower_key[0][9:0];
    fail <= lower_key[0][10];
  end

  logic [TEST_PATTERNS-1:0] best_hot;

  always_comb begin
    for (int m = 0; m < TEST_PATTERNS; m++) begin
      best_hot[m] = (best_index == LEVELS'(m));
    end
  end

  // Forney coefficients of the best pattern, e = (omega0 + omega1 X^-1) / l1
  logic [7:0] forney_l1;
  logic [7:0] forney_w0;
  logic [7:0] forney_w1;
  logic [7:0] inverse_next;
  logic [7:0] inverse;
  logic [7:0] scale_operand;
  logic [7:0] scaled;
  logic [7:0] scaled1;
  logic [7:0] scaled0;

  always_ff @(posedge clk) begin
    forney_l1 <= '0;
    forney_w0 <= '0;
    forney_w1 <= '0;
    for (int m = 0; m < TEST_PATTERNS; m++) begin
      if (best_hot[m]) begin
        forney_l1 <= lambda1[m];
        forney_w0 <= omega[m][0];
        forney_w1 <= omega[m][1];
      end
    end
  end

  gf_inv_rom u_inverse (
    .value(forney_l1),
    .inverse(inverse_next)
  );

  always_ff @(posedge clk) begin
    inverse <= inverse_next;
  end

  // one multiplier scales omega1 in cycle 19 and omega0 in cycle 20
  assign scale_operand = started[20] ? forney_w0 : forney_w1;

  gf_mul u_scale (
    .a(scale_operand),
    .b(inverse),
    .product(scaled)
  );

  always_ff @(posedge clk) begin
    scaled1 <= scaled;
    if (started[20]) begin
      scaled0 <= scaled;
    end
  end

  // omega1 X^-1 / l1 for the four lanes, X^-1 = alpha^(k - 59)
  logic [3:0][7:0] slope;

  for (genvar j = 0; j < 4; j++) begin : g_slope
    logic [7:0] first;
    logic [7:0] next;

    gf_mul_const #(.EXPONENT(196 + j)) u_first (.value(scaled1), .product(first));
    gf_mul_const #(.EXPONENT(4))       u_next  (.value(slope[j]), .product(next));

    always_ff @(posedge clk) begin
      slope[j] <= started[20] ? first : next;
    end
  end

  // context of beat stage 1, loaded in cycle 18
  logic [TEST_PATTERNS-1:0][1:0]      ctx_root_valid;
  logic [TEST_PATTERNS-1:0][1:0][5:0] ctx_root_pos;
  logic [LRP_COUNT-1:0][5:0]          ctx_lrp;
  logic [TEST_PATTERNS-1:0]           ctx_best;
  logic [TEST_PATTERNS-1:0]           ctx_rival;
  logic [LRP_COUNT-1:0]               ctx_best_mask;
  logic                               ctx_fail;
  logic [LRP_COUNT-1:0]               best_mask;

  always_comb begin
    best_mask = '0;
    for (int m = 0; m < TEST_PATTERNS; m++) begin
      if (best_hot[m]) begin
        best_mask = MASK[m];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (started[18]) begin
      ctx_root_valid <= root_valid;
      ctx_root_pos <= root_pos;
      ctx_lrp <= lrp_hold;
      ctx_best <= best_hot;
      ctx_rival <= usable & ~best_hot;
      ctx_best_mask <= best_mask;
      ctx_fail <= fail;
    end
  end

  // context of beat stage 2, loaded in cycle 19: metric gaps to the best,
  // and which pattern of each pair has the smaller metric
  logic [TEST_PATTERNS-1:0][9:0] excess;
  logic [TEST_PATTERNS-1:0][5:0] gap;
  logic [WIDTH/2-1:0]            pair_upper;

  always_comb begin
    for (int m = 0; m < TEST_PATTERNS; m++) begin
      excess[m] = metric[m] - best_metric;
    end
  end

  always_ff @(posedge clk) begin
    if (started[19]) begin
      for (int m = 0; m < TEST_PATTERNS; m++) begin
        gap[m] <= (excess[m][9:6] != 4'h0) ? 6'd63 : excess[m][5:0];
      end
    end
  end

  for (genvar n = 0; n < WIDTH / 2; n++) begin : g_pair
    if (2 * n + 1 < TEST_PATTERNS) begin : g_real
      always_ff @(posedge clk) begin
        if (started[19]) begin
          pair_upper[n] <= (metric[2 * n + 1] < metric[2 * n]);
        end
      end
    end else begin : g_padded
      assign pair_upper[n] = 1'b0;
    end
  end

  // beat stage 1: change sets at the four positions of the beat
  logic       beat_run;
  logic [3:0] beat;

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_run <= 1'b0;
      beat <= '0;
    end else if (started[18]) begin
      beat_run <= 1'b1;
      beat <= '0;
    end else if (beat_run) begin
      beat_run <= (beat != 4'd14);
      beat <= beat + 4'd1;
    end
  end

  logic [LRP_COUNT-1:0]             flip_now;
  logic [TEST_PATTERNS-1:0][1:0]    root_now;
  logic [3:0][LRP_COUNT-1:0]        flip_hit;
  logic [3:0][TEST_PATTERNS-1:0]    root_hit;
  logic [3:0][TEST_PATTERNS-1:0]    changed;
  logic [3:0][TEST_PATTERNS-1:0]    contest;
  logic [3:0]                       best_flip;
  logic [3:0]                       best_root;

  always_comb begin
    for (int p = 0; p < LRP_COUNT; p++) begin
      flip_now[p] = (ctx_lrp[p][5:2] == beat);
    end
    for (int m = 0; m < TEST_PATTERNS; m++) begin
      for (int r = 0; r < 2; r++) begin
        root_now[m][r] = ctx_root_valid[m][r] && (ctx_root_pos[m][r][5:2] == beat);
      end
    end
    for (int j = 0; j < 4; j++) begin
      for (int p = 0; p < LRP_COUNT; p++) begin
        flip_hit[j][p] = flip_now[p] && (ctx_lrp[p][1:0] == 2'(j));
      end
      for (int m = 0; m < TEST_PATTERNS; m++) begin
        root_hit[j][m] = (root_now[m][0] && (ctx_root_pos[m][0][1:0] == 2'(j)))
                      || (root_now[m][1] && (ctx_root_pos[m][1][1:0] == 2'(j)));
        changed[j][m] = root_hit[j][m] || ((MASK[m] & flip_hit[j]) != '0);
      end
      best_flip[j] = ((ctx_best_mask & flip_hit[j]) != '0);
      best_root[j] = ((ctx_best & root_hit[j]) != '0);
      contest[j] = ctx_rival & (changed[j] ^ {TEST_PATTERNS{best_flip[j] || best_root[j]}});
    end
  end

  logic                          s2_valid;
  logic                          s2_fail;
  logic [3:0]                    s2_flip;
  logic [3:0]                    s2_root;
  logic [3:0][TEST_PATTERNS-1:0] s2_contest;

  always_ff @(posedge clk) begin
    if (reset) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= beat_run;
    end
  end

  always_ff @(posedge clk) begin
    s2_fail <= ctx_fail;
    s2_flip <= best_flip;
    s2_root <= best_root;
    s2_contest <= contest;
  end

  // beat stage 2: smallest rival gap, first levels. A key is {no rival, gap}.
  // The first level picks within a pair by the stored metric order, so it
  // needs no comparator per lane.
  logic [3:0][WIDTH-1:0]           rival_wide;
  logic [WIDTH-1:0][5:0]           gap_wide;
  logic [3:0][WIDTH/2-1:0][6:0]    candidate;
  logic [3:0][HALF_WIDTH-1:0][6:0] s3_least;

  always_comb begin
    gap_wide = '1;
    gap_wide[TEST_PATTERNS-1:0] = gap;
    for (int j = 0; j < 4; j++) begin
      rival_wide[j] = '0;
      rival_wide[j][TEST_PATTERNS-1:0] = s2_contest[j];
      for (int n = 0; n < WIDTH / 2; n++) begin
        if (rival_wide[j][2 * n + 1] && (!rival_wide[j][2 * n] || pair_upper[n])) begin
          candidate[j][n] = {1'b0, gap_wide[2 * n + 1]};
        end else begin
          candidate[j][n] = {!rival_wide[j][2 * n], gap_wide[2 * n]};
        end
      end
      for (int level = 1; level < FIRST_LEVELS; level++) begin
        for (int n = 0; n < (WIDTH >> (level + 1)); n++) begin
          if (candidate[j][2 * n + 1] < candidate[j][2 * n]) begin
            candidate[j][n] = candidate[j][2 * n + 1];
          end else begin
            candidate[j][n] = candidate[j][2 * n];
          end
        end
      end
    end
  end

  logic                          s3_valid;
  logic                          s3_fail;
  logic [3:0]                    s3_flip;
  logic [3:0]                    s3_root;

  always_ff @(posedge clk) begin
    if (reset) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    s3_fail <= s2_fail;
    s3_flip <= s2_flip;
    s3_root <= s2_root;
    for (int j = 0; j < 4; j++) begin
      s3_least[j] <= candidate[j][HALF_WIDTH-1:0];
    end
  end

  // beat stage 3: last levels, extrinsic reliability and error values
  logic [3:0][HALF_WIDTH-1:0][6:0] least;

  always_comb begin
    least = s3_least;
    for (int j = 0; j < 4; j++) begin
      for (int level = FIRST_LEVELS; level < LEVELS; level++) begin
        for (int n = 0; n < (WIDTH >> (level + 1)); n++) begin
          if (least[j][2 * n + 1] < least[j][2 * n]) begin
            least[j][n] = least[j][2 * n + 1];
          end else begin
            least[j][n] = least[j][2 * n];
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      wb_valid <= 1'b0;
    end else begin
      wb_valid <= s3_valid;
    end
  end

  always_ff @(posedge clk) begin
    wb_fail <= s3_fail;
    for (int j = 0; j < 4; j++) begin
      wb_flip[j] <= s3_flip[j] && !s3_fail;
      wb_err[j] <= (s3_root[j] && !s3_fail) ? (scaled0 ^ slope[j]) : 8'h00;
      if (s3_fail) begin
        wb_rel[j] <= 6'd0;
      end else if (least[j][0][6]) begin
        wb_rel[j] <= beta;
      end else begin
        wb_rel[j] <= least[j][0][5:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      ev_cw_fail <= 1'b0;
    end else begin
      ev_cw_fail <= started[18] && fail;
    end
  end

endmodule
