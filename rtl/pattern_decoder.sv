module pattern_decoder (
  input  logic            clk,
  input  logic            reset,
  input  logic            cw_start,
  input  logic [31:0]     syndrome,

  // rel of the Chien lanes, from chase_select
  input  logic [7:0][5:0] lane_rel,

  // valid from cw_start + 14 to cw_start + 19
  output logic            dec_ok,
  output logic [1:0]      root_valid,
  output logic [1:0][5:0] root_pos,
  output logic [1:0][5:0] root_rel,

  // valid from cw_start + 8 to cw_start + 19
  output logic [7:0]      lambda1,
  output logic [1:0][7:0] omega
);

  function automatic logic [7:0] square(logic [7:0] x);
    localparam logic [7:0][7:0] COLUMN = {8'h13, 8'hcd, 8'h74, 8'h1d, 8'h40, 8'h10, 8'h04, 8'h01};
    logic [7:0] result;
    result = '0;
    for (int i = 0; i < 8; i++) begin
      result = result ^ ({8{x[i]}} & COLUMN[i]);
    end
    return result;
  endfunction

  logic [7:0] s1;
  logic [7:0] s2;
  logic [7:0] s3;
  logic [7:0] s4;

  assign s1 = syndrome[7:0];
  assign s2 = syndrome[15:8];
  assign s3 = syndrome[23:16];
  assign s4 = syndrome[31:24];

  // schedule, at[n] marks cycle n after cw_start
  logic [13:1] at;

  always_ff @(posedge clk) begin
    if (reset) begin
      at <= '0;
    end else begin
      at <= {at[12:1], cw_start};
    end
  end

  // Berlekamp-Massey over four syndromes in closed form. With
  // det = S1 S3 + S2^2 it gives L = 2 and Lambda = det + (S1 S4 + S2 S3) z +
  // (S2 S4 + S3^2) z^2 when det is nonzero. Otherwise S1 nonzero gives
  // Lambda = S1 + S2 z, with L = 1 only if S1 S4 + S2 S3 is zero, and S1 zero
  // gives L = 0 only if every syndrome is zero. Other cases have L above 2.
  // The four products take cycles 0 to 3 on one multiplier, and Omega takes
  // cycles 5 to 7. Cycle 0 uses the idle operands, so cw_start only enables
  // the load.
  logic [7:0] term0;
  logic [7:0] term1;
  logic [7:0] term2;
  logic [7:0] mul_a;
  logic [7:0] mul_b;
  logic [7:0] product;
  logic [7:0] lam1;
  logic [7:0] omega0;
  logic [7:0] omega1;

  always_comb begin
    mul_a = s1;
    mul_b = s3;
    if (at[2] || at[3] || at[6]) begin
      mul_a = s2;
    end
    if (at[1] || at[3]) begin
      mul_b = s4;
    end
    if (at[5] || at[6]) begin
      mul_b = term0;
    end
    if (at[7]) begin
      mul_b = lam1;
    end
  end

  gf_mul u_mul (
    .a(mul_a),
    .b(mul_b),
    .product(product)
  );

  // length and Lambda
  logic [7:0] next0;
  logic [7:0] next1;
  logic [7:0] next2;
  logic [1:0] next_length;
  logic       next_invalid;
  logic [1:0] length;
  logic       invalid;

  always_comb begin
    if (term0 != 8'h00) begin
      next0 = term0;
      next1 = term1;
      next2 = term2;
      next_length = 2'd2;
      next_invalid = 1'b0;
    end else if (s1 != 8'h00) begin
      next0 = s1;
      next1 = s2;
      next2 = 8'h00;
      next_length = 2'd1;
      next_invalid = (term1 != 8'h00);
    end else begin
      next0 = 8'h01;
      next1 = 8'h00;
      next2 = 8'h00;
      next_length = 2'd0;
      next_invalid = ({s3, s4} != 16'h0000);
    end
  end

  // Chien state: term1 = l1 alpha^(8t - 59) and term2 = l2 alpha^(16t - 118)
  logic [7:0] start1;
  logic [7:0] start2;
  logic [7:0] stepped1;
  logic [7:0] stepped2;

  gf_mul_const #(.EXPONENT(196)) u_start1 (.value(next1), .product(start1));
  gf_mul_const #(.EXPONENT(137)) u_start2 (.value(next2), .product(start2));
  gf_mul_const #(.EXPONENT(8))   u_step1  (.value(term1), .product(stepped1));
  gf_mul_const #(.EXPONENT(16))  u_step2  (.value(term2), .product(stepped2));

  always_ff @(posedge clk) begin
    if (cw_start) begin
      term0 <= product ^ square(s2);
    end else if (at[4]) begin
      term0 <= next0;
    end

    if (at[1]) begin
      term1 <= product;
    end else if (at[2]) begin
      term1 <= term1 ^ product;
    end else if (at[4]) begin
      term1 <= start1;
    end else if (at[12:5] != '0) begin
      term1 <= stepped1;
    end

    if (at[3]) begin
      term2 <= product ^ square(s3);
    end else if (at[4]) begin
      term2 <= start2;
    end else if (at[12:5] != '0) begin
      term2 <= stepped2;
    end

    if (at[4]) begin
      lam1 <= next1;
      length <= next_length;
      invalid <= next_invalid;
    end

    if (at[5]) begin
      omega0 <= product;
    end

    if (at[6]) begin
      omega1 <= product;
    end else if (at[7]) begin
      omega1 <= omega1 ^ product;
    end
  end

  // lanes, position 8t + l in cycle 5 + t
  logic [7:0] zero;
  logic [7:0] hits;

  for (genvar l = 0; l < 8; l++) begin : g_lane
    logic [7:0] part1;
    logic [7:0] part2;

    gf_mul_const #(.EXPONENT(l))     u_part1 (.value(term1), .product(part1));
    gf_mul_const #(.EXPONENT(2 * l)) u_part2 (.value(term2), .product(part2));

    assign zero[l] = ((term0 ^ part1 ^ part2) == 8'h00);
  end

  // positions 60 to 63 lie past the codeword
  always_ff @(posedge clk) begin
    hits <= zero & (at[12] ? 8'h0f : 8'hff);
  end

  // roots of the previous cycle, in increasing position
  logic [2:0] chien_step;
  logic       tracking;
  logic [1:0] count;
  logic [1:0] count_now;
  logic [2:0] count_sum;
  logic       any_hit;
  logic       two_hits;
  logic [2:0] low;
  logic [2:0] high;
  logic [5:0] pos0;
  logic [5:0] pos1;
  logic [5:0] rel0;
  logic [5:0] rel1;

  assign tracking = (at[13:6] != '0);
  assign chien_step[2] = (at[13:10] != '0);
  assign chien_step[1] = ((at[13:12] | at[9:8]) != '0);
  assign chien_step[0] = at[13] || at[11] || at[9] || at[7];
  assign count_now = at[6] ? 2'd0 : count;
  assign any_hit = (hits != 8'h00);
  assign two_hits = ((hits & (hits - 8'd1)) != 8'h00);
  assign count_sum = {1'b0, count_now} + {2'b00, any_hit} + {2'b00, two_hits};

  always_comb begin
    low = '0;
    for (int l = 7; l >= 0; l--) begin
      if (hits[l]) begin
        low = 3'(l);
      end
    end
    high = '0;
    for (int l = 0; l < 8; l++) begin
      if (hits[l]) begin
        high = 3'(l);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (tracking) begin
      if (any_hit && (count_now == 2'd0)) begin
        pos0 <= {chien_step, low};
        rel0 <= lane_rel[low];
      end else if (at[6]) begin
        rel0 <= 6'd0;
      end
      if (any_hit && ((count_now != 2'd0) || two_hits)) begin
        pos1 <= {chien_step, high};
        rel1 <= lane_rel[high];
      end else if (at[6]) begin
        rel1 <= 6'd0;
      end
      count <= (count_sum > 3'd3) ? 2'd3 : count_sum[1:0];
    end
  end

  assign root_valid = {count[1], count != 2'd0};
  assign dec_ok = !invalid && (count == length);
  assign root_pos = {pos1, pos0};
  assign root_rel = {rel1, rel0};
  assign lambda1 = lam1;
  assign omega = {omega1, omega0};

endmodule
