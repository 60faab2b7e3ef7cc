module gf_mul (
  input  logic [7:0] a,
  input  logic [7:0] b,
  output logic [7:0] product
);

  // alpha^n reduced by x^8 + x^4 + x^3 + x^2 + 1, for n = 8 to 14
  localparam logic [6:0][7:0] FOLD = {8'h13, 8'h87, 8'hcd, 8'he8, 8'h74, 8'h3a, 8'h1d};

  logic [14:0] wide;

  always_comb begin
    wide = '0;
    for (int i = 0; i < 8; i++) begin
      for (int j = 0; j < 8; j++) begin
        wide[i + j] = wide[i + j] ^ (a[i] & b[j]);
      end
    end
  end

  always_comb begin
    product = wide[7:0];
    for (int n = 0; n < 7; n++) begin
      product = product ^ ({8{wide[n + 8]}} & FOLD[n]);
    end
  end

endmodule
