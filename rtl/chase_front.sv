module chase_front #(
  parameter int TEST_PATTERNS = sdfec_pkg::TEST_PATTERNS,
  localparam int LRP_COUNT = (TEST_PATTERNS <= 4) ? 2 : (TEST_PATTERNS <= 8) ? 3 : 4
) (
  input  logic                             clk,
  input  logic                             reset,
  input  logic [3:0]                       scale,
  input  logic                             use_extrinsic,
  input  logic                             lane_valid,
  input  logic [3:0]                       lane_beat,
  input  logic [3:0][15:0]                 lane_channel,
  input  logic [3:0][13:0]                 lane_extrinsic,
  output logic [3:0][7:0]                  symbol_x,
  output logic [3:0][2:0]                  symbol_w,
  output logic                             cw_start,
  output logic [TEST_PATTERNS-1:0][31:0]   tp_syndrome,
  output logic [TEST_PATTERNS-1:0][8:0]    flip_metric,
  output logic [LRP_COUNT-1:0][5:0]        lrp_pos,
  output logic [59:0][5:0]                 sym_rel
);

  localparam int CW_LEN = sdfec_pkg::CW_LEN;
  localparam int CW_BEATS = sdfec_pkg::CW_BEATS;
  localparam int LAST_BEAT = CW_BEATS - 1;
  localparam int MASKS = 1 << LRP_COUNT;

  // field constants, evaluated at elaboration

  function automatic logic [7:0] gf_xtime(input logic [7:0] value);
    return {value[6:0], 1'b0} ^ (value[7] ? 8'h1D : 8'h00);
  endfunction

  function automatic logic [7:0] gf_power(input int exponent);
    logic [7:0] value;
    value = 8'h01;
    for (int n = 0; n < exponent % 255; n++) begin
      value = gf_xtime(value);
    end
    return value;
  endfunction

  // row b holds the input bits that sum into output bit b of a product with alpha^exponent
  function automatic logic [7:0][7:0] gf_matrix(input int exponent);
    logic [7:0][7:0] rows;
    logic [7:0] column;
    rows = '0;
    column = gf_power(exponent);
    for (int i = 0; i < 8; i++) begin
      for (int b = 0; b < 8; b++) begin
        rows[b][i] = column[b];
      end
      column = gf_xtime(column);
    end
    return rows;
  endfunction

  function automatic logic [7:0] gf_apply(input logic [7:0][7:0] rows, input logic [7:0] value);
    logic [7:0] result;
    for (int b = 0; b < 8; b++) begin
      result[b] = ^(rows[b] & value);
    end
    return result;
  endfunction

  function automatic logic [3:0][7:0][7:0][7:0] horner_matrices();
    logic [3:0][7:0][7:0][7:0] table_out;
    for (int j = 0; j < 4; j++) begin
      for (int m = 0; m < 8; m++) begin
        table_out[j][m] = gf_matrix((j + 1) * m);
      end
    end
    return table_out;
  endfunction

  // alpha^(j (59 - k)), the syndrome change of a flip of bit 0 at position k
  function automatic logic [3:0][63:0][7:0] flip_powers();
    logic [3:0][63:0][7:0] table_out;
    table_out = '0;
    for (int j = 0; j < 4; j++) begin
      for (int k = 0; k < CW_LEN; k++) begin
        table_out[j][k] = gf_power((j + 1) * (CW_LEN - 1 - k));
      end
    end
    return table_out;
  endfunction

  function automatic logic [7:0][7:0][7:0] shift_matrices();
    logic [7:0][7:0][7:0] table_out;
    for (int w = 0; w < 8; w++) begin
      table_out[w] = gf_matrix(w);
    end
    return table_out;
  endfunction

  // masks sorted by the count of set bits, then by value
  function automatic logic [TEST_PATTERNS-1:0][LRP_COUNT-1:0] pattern_masks();
    logic [TEST_PATTERNS-1:0][LRP_COUNT-1:0] masks;
    int filled;
    int ones;
    masks = '0;
    filled = 0;
    for (int count = 0; count <= LRP_COUNT; count++) begin
      for (int mask = 0; mask < MASKS; mask++) begin
        ones = 0;
        for (int i = 0; i < LRP_COUNT; i++) begin
          ones += (mask >> i) & 1;
        end
        if (ones == count && filled < TEST_PATTERNS) begin
          masks[filled] = mask[LRP_COUNT-1:0];
          filled++;
        end
      end
    end
    return masks;
  endfunction

  localparam logic [3:0][7:0][7:0][7:0] HORNER = horner_matrices();
  localparam logic [3:0][63:0][7:0] FLIP_POWER = flip_powers();
  localparam logic [7:0][7:0][7:0] SHIFT = shift_matrices();
  localparam logic [TEST_PATTERNS-1:0][LRP_COUNT-1:0] PATTERN_MASK = pattern_masks();

  typedef struct packed {
    logic [5:0] rel;
    logic [5:0] pos;
    logic [2:0] bit_index;
  } candidate_t;

  // extrinsic scaling

  logic            scaled_valid;
  logic [3:0]      scaled_beat;
  logic [3:0][7:0] scaled_h;
  logic [3:0][2:0] scaled_w;
  logic [3:0][4:0] scaled_q;
  logic [3:0][7:0] scaled_d;
  logic [3:0][5:0] scaled_s;
  logic [3:0]      scaled_agree;

  always_ff @(posedge clk) begin
    if (reset) begin
      scaled_valid <= 1'b0;
    end else begin
      scaled_valid <= lane_valid;
    end
  end

  always_ff @(posedge clk) begin
    logic [6:0] product;
    scaled_beat <= lane_beat;
    for (int l = 0; l < 4; l++) begin
      product = 7'((10'(scale) * 10'(lane_extrinsic[l][13:8])) >> 3);
      scaled_h[l] <= lane_channel[l][7:0];
      scaled_w[l] <= lane_channel[l][10:8];
      scaled_q[l] <= lane_channel[l][15:11];
      scaled_d[l] <= lane_extrinsic[l][7:0];
      if (!use_extrinsic) begin
        scaled_s[l] <= '0;
        scaled_agree[l] <= 1'b1;
      end else begin
        scaled_s[l] <= product[6] ? 6'd63 : product[5:0];
        scaled_agree[l] <= lane_extrinsic[l][7:0] == lane_channel[l][7:0];
      end
    end
  end

  // input combination

  logic            comb_valid;
  logic [3:0]      comb_beat;
  logic [3:0][7:0] comb_x;
  logic [3:0][5:0] comb_c;
  logic [3:0][2:0] comb_w;

  always_ff @(posedge clk) begin
    if (reset) begin
      comb_valid <= 1'b0;
    end else begin
      comb_valid <= scaled_valid;
    end
  end

  always_ff @(posedge clk) begin
    logic [6:0] sum;
    comb_beat <= scaled_beat;
    for (int l = 0; l < 4; l++) begin
      sum = 7'(scaled_q[l]) + 7'(scaled_s[l]);
      comb_w[l] <= scaled_w[l];
      if (scaled_agree[l]) begin
        comb_x[l] <= scaled_h[l];
        comb_c[l] <= sum[6] ? 6'd63 : sum[5:0];
      end else if (scaled_s[l] > 6'(scaled_q[l])) begin
        comb_x[l] <= scaled_d[l];
        comb_c[l] <= scaled_s[l] - 6'(scaled_q[l]);
      end else begin
        comb_x[l] <= scaled_h[l];
        comb_c[l] <= 6'(scaled_q[l]) - scaled_s[l];
      end
    end
  end

  assign symbol_x = comb_x;
  assign symbol_w = comb_w;

  logic comb_first;
  logic comb_last;

  assign comb_first = comb_valid && comb_beat == 4'd0;
  assign comb_last = comb_valid && comb_beat == 4'(LAST_BEAT);

  // syndromes, four symbols a step of Horner's rule

  logic [3:0][7:0] syndrome;
  logic [3:0][7:0] syndrome_next;
  logic [3:0][7:0] syndrome_closed;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      syndrome_next[j] = comb_first ? 8'h00 : gf_apply(HORNER[j][4], syndrome[j]);
      for (int l = 0; l < 4; l++) begin
        syndrome_next[j] ^= gf_apply(HORNER[j][3 - l], comb_x[l]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (comb_valid) begin
      syndrome <= syndrome_next;
    end
    if (comb_last) begin
      syndrome_closed <= syndrome_next;
    end
  end

  // least reliable positions of each beat

  candidate_t [3:0]           lane_candidate;
  candidate_t [LRP_COUNT-1:0] beat_best_next;
  logic [3:0][1:0]            lane_rank;

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      lane_candidate[l] = '{rel: comb_c[l], pos: {comb_beat, 2'(l)}, bit_index: comb_w[l]};
    end
    for (int l = 0; l < 4; l++) begin
      lane_rank[l] = '0;
      for (int m = 0; m < 4; m++) begin
        if (m < l && comb_c[m] <= comb_c[l]) begin
          lane_rank[l] += 2'd1;
        end
        if (m > l && comb_c[m] < comb_c[l]) begin
          lane_rank[l] += 2'd1;
        end
      end
    end
    beat_best_next = '0;
    for (int s = 0; s < LRP_COUNT; s++) begin
      for (int l = 0; l < 4; l++) begin
        if (lane_rank[l] == 2'(s)) begin
          beat_best_next[s] |= lane_candidate[l];
        end
      end
    end
  end

  logic                       beat_valid;
  logic                       beat_first;
  logic                       beat_last;
  candidate_t [LRP_COUNT-1:0] beat_best;

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= comb_valid;
    end
  end

  always_ff @(posedge clk) begin
    beat_first <= comb_first;
    beat_last <= comb_last;
    beat_best <= beat_best_next;
  end

  // merge into the codeword's sorted list, which wins ties because it holds the smaller
  // positions. Each entry carries alpha^(j (59 - k)) for S1 to S4, looked up as it enters,
  // which keeps the table off the path to the pattern syndromes.

  localparam int RANK_W = $clog2(2 * LRP_COUNT);

  candidate_t [LRP_COUNT-1:0] lrp_list;
  candidate_t [LRP_COUNT-1:0] merged;
  logic [LRP_COUNT-1:0][RANK_W-1:0] list_rank;
  logic [LRP_COUNT-1:0][RANK_W-1:0] beat_rank;
  logic [LRP_COUNT-1:0][3:0][7:0] list_power;
  logic [LRP_COUNT-1:0][3:0][7:0] beat_power;
  logic [LRP_COUNT-1:0][3:0][7:0] merged_power;

  always_comb begin
    for (int i = 0; i < LRP_COUNT; i++) begin
      for (int j = 0; j < 4; j++) begin
        beat_power[i][j] = FLIP_POWER[j][beat_best[i].pos];
      end
    end
    for (int i = 0; i < LRP_COUNT; i++) begin
      list_rank[i] = RANK_W'(i);
      beat_rank[i] = RANK_W'(i);
    end
    for (int i = 0; i < LRP_COUNT; i++) begin
      for (int j = 0; j < LRP_COUNT; j++) begin
        if (lrp_list[i].rel <= beat_best[j].rel) begin
          beat_rank[j] += RANK_W'(1);
        end else begin
          list_rank[i] += RANK_W'(1);
        end
      end
    end
    merged = '0;
    merged_power = '0;
    for (int s = 0; s < LRP_COUNT; s++) begin
      for (int i = 0; i < LRP_COUNT; i++) begin
        if (list_rank[i] == RANK_W'(s)) begin
          merged[s] |= lrp_list[i];
          merged_power[s] |= list_power[i];
        end
        if (beat_rank[i] == RANK_W'(s)) begin
          merged[s] |= beat_best[i];
          merged_power[s] |= beat_power[i];
        end
      end
    end
  end

  logic list_done;

  always_ff @(posedge clk) begin
    if (reset) begin
      list_done <= 1'b0;
    end else begin
      list_done <= beat_valid && beat_last;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      lrp_list <= beat_first ? beat_best : merged;
      list_power <= beat_first ? beat_power : merged_power;
    end
  end

  // reliabilities in position order, beat i at stage 15 - i when the list is done

  localparam int REL_STAGES = CW_BEATS + 1;

  logic [REL_STAGES-1:0][3:0][5:0] rel_shift;

  always_ff @(posedge clk) begin
    rel_shift <= {rel_shift[REL_STAGES-2:0], comb_c};
  end

  // test-pattern syndromes and flip metrics

  logic [LRP_COUNT-1:0][3:0][7:0] flip_change;

  always_comb begin
    for (int i = 0; i < LRP_COUNT; i++) begin
      for (int j = 0; j < 4; j++) begin
        flip_change[i][j] = gf_apply(SHIFT[lrp_list[i].bit_index], list_power[i][j]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      cw_start <= 1'b0;
    end else begin
      cw_start <= list_done;
    end
  end

  always_ff @(posedge clk) begin
    logic [31:0] pattern_syndrome;
    logic [8:0] metric;
    if (list_done) begin
      for (int t = 0; t < TEST_PATTERNS; t++) begin
        pattern_syndrome = syndrome_closed;
        metric = '0;
        for (int i = 0; i < LRP_COUNT; i++) begin
          if (PATTERN_MASK[t][i]) begin
            pattern_syndrome ^= flip_change[i];
            metric += 9'(lrp_list[i].rel);
          end
        end
        tp_syndrome[t] <= pattern_syndrome;
        flip_metric[t] <= metric;
      end
      for (int i = 0; i < LRP_COUNT; i++) begin
        lrp_pos[i] <= lrp_list[i].pos;
      end
      for (int i = 0; i < CW_BEATS; i++) begin
        sym_rel[4 * i +: 4] <= rel_shift[CW_BEATS - i];
      end
    end
  end

endmodule
