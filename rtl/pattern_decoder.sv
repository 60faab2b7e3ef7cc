module pattern_decoder (
  input  logic             clk,
  input  logic             reset,
  input  logic             cw_start,
  input  logic [31:0]      syndrome,

  // rel of the Chien lanes, from chase_select
  input  logic [14:0][5:0] lane_rel,

  // valid from cw_start + 14 to cw_start + 16
  output logic             dec_ok,

  // valid from cw_start + 14 to cw_start + 25
  output logic [1:0]       root_valid,
  output logic [1:0][5:0]  root_pos,
  output logic [1:0][5:0]  root_rel,

  // valid from cw_start + 10 to cw_start + 23
  output logic [7:0]       lambda1,
  output logic [1:0][7:0]  omega
);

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

  // locator Lambda and auxiliary B
  logic [2:0][7:0] locator;
  logic [1:0][7:0] auxiliary;
  logic [7:0]      gamma;
  logic [7:0]      delta;
  logic [2:0]      length;

  // Iteration r takes cycles 2r and 2r + 1. The update flag and the length
  // rule 2L <= r are registered a cycle ahead to keep them off the delta path,
  // and the flag has a second copy for the multiplier operands to split its fan-out.
  logic       update;
  logic       update_operands;
  logic       allowed;
  logic       idle;
  logic       chien;
  logic [2:0] consumed;

  always_ff @(posedge clk) begin
    if (reset) begin
      update <= 1'b0;
      update_operands <= 1'b0;
      allowed <= 1'b0;
      idle <= 1'b1;
    end else begin
      update <= cw_start || at[2] || at[4] || at[6];
      update_operands <= cw_start || at[2] || at[4] || at[6];
      allowed <= cw_start || (at[2] && (length == 3'd0)) || ((at[4] || at[6]) && (length <= 3'd1));
      idle <= !cw_start && (at[11:1] == '0);
    end
  end

  assign chien = (at[12:9] != '0);

  // r + 1 in the update cycle of iteration r
  assign consumed = {at[7], at[3] || at[5], at[1] || at[5]};

  // Multipliers, shared by the two cycles of an iteration. Unselected operands
  // are zero and the idle preload leaves Lambda0 = 1, so the first discrepancy
  // cycle needs no case of its own.
  logic [7:0] operand0;
  logic [7:0] operand1;
  logic [7:0] operand2;
  logic [7:0] operand3;
  logic [7:0] shared;
  logic [7:0] product0;
  logic [7:0] product1;
  logic [7:0] product2;
  logic [7:0] product3;
  logic [7:0] discrepancy;
  logic       pick_s1;
  logic       pick_s2;

  assign pick_s2 = at[2] || at[8];
  assign pick_s1 = !(pick_s2 || at[4] || at[6] || update_operands);

  assign operand0 = ({8{pick_s1}} & s1) | ({8{pick_s2}} & s2) | ({8{at[4]}} & s3)
                  | ({8{at[6]}} & s4) | ({8{update_operands}} & gamma);
  assign operand1 = ({8{pick_s2}} & s1) | ({8{at[4]}} & s2) | ({8{at[6]}} & s3)
                  | ({8{update_operands}} & gamma);
  assign operand2 = ({8{at[4]}} & s1) | ({8{at[6]}} & s2) | ({8{update_operands}} & auxiliary[0]);
  assign operand3 = ({8{at[2] || at[4] || at[6]}} & gamma) | ({8{update_operands}} & auxiliary[1]);
  assign shared = update_operands ? delta : locator[2];

  gf_mul u_mul0 (.a(locator[0]), .b(operand0), .product(product0));
  gf_mul u_mul1 (.a(locator[1]), .b(operand1), .product(product1));
  gf_mul u_mul2 (.a(shared),     .b(operand2), .product(product2));
  gf_mul u_mul3 (.a(shared),     .b(operand3), .product(product3));

  // also Omega1 in cycle 8 and Omega0 in cycle 9
  assign discrepancy = product0 ^ product1 ^ product2;

  // B and L change when delta is nonzero and 2L <= r
  logic delta_nonzero;
  logic grow;

  assign delta_nonzero = (delta != 8'h00);
  assign grow = delta_nonzero && allowed;

  // Chien start and step, Lambda1 alpha^(15t - 52) and Lambda2 alpha^(30t - 104)
  logic [7:0] start1;
  logic [7:0] start2;
  logic [7:0] stepped1;
  logic [7:0] stepped2;

  gf_mul_const #(.EXPONENT(203)) u_start1 (.value(locator[1]), .product(start1));
  gf_mul_const #(.EXPONENT(151)) u_start2 (.value(locator[2]), .product(start2));
  gf_mul_const #(.EXPONENT(15))  u_step1  (.value(locator[1]), .product(stepped1));
  gf_mul_const #(.EXPONENT(30))  u_step2  (.value(locator[2]), .product(stepped2));

  always_ff @(posedge clk) begin
    delta <= discrepancy;

    if (update) begin
      locator[0] <= product0;
    end else if (idle) begin
      locator[0] <= 8'h01;
    end

    if (update) begin
      locator[1] <= product1 ^ product2;
    end else if (at[8]) begin
      locator[1] <= start1;
    end else if (chien) begin
      locator[1] <= stepped1;
    end else if (idle) begin
      locator[1] <= 8'h00;
    end

    if (at[8]) begin
      locator[2] <= start2;
    end else if (chien) begin
      locator[2] <= stepped2;
    end else if (update) begin
      locator[2] <= locator[2] ^ product3;
    end else begin
      locator[2] <= product3;
    end

    if (update) begin
      if (grow) begin
        auxiliary <= locator[1:0];
        gamma <= delta;
      end else begin
        auxiliary <= {auxiliary[0], 8'h00};
      end
    end else if (idle) begin
      auxiliary <= {8'h00, 8'h01};
      gamma <= 8'h01;
    end

    if (at[1]) begin
      length <= {2'b00, delta_nonzero};
    end else if (grow) begin
      length <= consumed - length;
    end

    if (at[8]) begin
      omega[1] <= discrepancy;
      lambda1 <= locator[1];
    end

    if (at[9]) begin
      omega[0] <= discrepancy;
    end
  end

  // Chien lanes. Step t tests position 15t + l on lane l by the value of
  // Lambda(X) X^-1 alpha^(15t - 52) for X = alpha^(15t + l - 59), which keeps
  // the lane constants near alpha^0.
  logic [14:0][7:0] term0;
  logic [14:0][7:0] term2;
  logic [14:0]      zero;
  logic [14:0]      hits;

  for (genvar l = 0; l < 15; l++) begin : g_lane
    gf_mul_const #(.EXPONENT((262 - l) % 255)) u_term0 (.value(locator[0]), .product(term0[l]));
    gf_mul_const #(.EXPONENT((248 + l) % 255)) u_term2 (.value(locator[2]), .product(term2[l]));

    assign zero[l] = ((term0[l] ^ locator[1] ^ term2[l]) == 8'h00);
  end

  always_ff @(posedge clk) begin
    hits <= zero;
  end

  // roots of the previous cycle, in increasing position
  logic        tracking;
  logic [1:0]  window;
  logic [1:0]  count;
  logic [1:0]  count_now;
  logic [2:0]  count_sum;
  logic        any_hit;
  logic        two_hits;
  logic [14:0] first_hit;
  logic [14:0] last_hit;
  logic [3:0]  low;
  logic [3:0]  high;
  logic [5:0]  low_rel;
  logic [5:0]  high_rel;
  logic [1:0][1:0] root_window;
  logic [1:0][3:0] root_lane;
  logic [5:0]  rel0;
  logic [5:0]  rel1;

  assign tracking = (at[13:10] != '0);
  assign window = {at[12] || at[13], at[11] || at[13]};
  assign count_now = at[10] ? 2'd0 : count;

  // lowest and highest hit, one-hot
  always_comb begin
    logic below;
    logic above;
    below = 1'b0;
    above = 1'b0;
    for (int l = 0; l < 15; l++) begin
      first_hit[l] = hits[l] && !below;
      below = below || hits[l];
      last_hit[14 - l] = hits[14 - l] && !above;
      above = above || hits[14 - l];
    end
  end

  always_comb begin
    low = '0;
    high = '0;
    low_rel = '0;
    high_rel = '0;
    for (int l = 0; l < 15; l++) begin
      low = low | ({4{first_hit[l]}} & 4'(l));
      high = high | ({4{last_hit[l]}} & 4'(l));
      low_rel = low_rel | ({6{first_hit[l]}} & lane_rel[l]);
      high_rel = high_rel | ({6{last_hit[l]}} & lane_rel[l]);
    end
  end

  assign any_hit = (hits != 15'h0000);
  assign two_hits = ((hits & ~first_hit) != 15'h0000);
  assign count_sum = {1'b0, count_now} + {2'b00, any_hit} + {2'b00, two_hits};

  always_ff @(posedge clk) begin
    if (tracking) begin
      if (any_hit && (count_now == 2'd0)) begin
        root_window[0] <= window;
        root_lane[0] <= low;
        rel0 <= low_rel;
      end else if (at[10]) begin
        rel0 <= 6'd0;
      end
      if (any_hit && ((count_now != 2'd0) || two_hits)) begin
        root_window[1] <= window;
        root_lane[1] <= high;
        rel1 <= high_rel;
      end else if (at[10]) begin
        rel1 <= 6'd0;
      end
      count <= (count_sum > 3'd3) ? 2'd3 : count_sum[1:0];
    end
  end

  // position 15t + l
  for (genvar r = 0; r < 2; r++) begin : g_root
    assign root_pos[r] = 6'd15 * {4'd0, root_window[r]} + {2'd0, root_lane[r]};
  end

  assign root_valid = {count[1], count != 2'd0};
  assign dec_ok = (length <= 3'd2) && (length[1:0] == count);
  assign root_rel = {rel1, rel0};

endmodule
