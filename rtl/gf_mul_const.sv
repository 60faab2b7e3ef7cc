module gf_mul_const #(
  parameter int EXPONENT = 0
) (
  input  logic [7:0] value,
  output logic [7:0] product
);

  function automatic logic [7:0] times_alpha(logic [7:0] x);
    return {x[6:0], 1'b0} ^ (x[7] ? 8'h1d : 8'h00);
  endfunction

  // column i is alpha^(EXPONENT + i)
  function automatic logic [7:0][7:0] columns();
    logic [7:0] column;
    logic [7:0][7:0] result;
    column = 8'h01;
    for (int n = 0; n < EXPONENT % 255; n++) begin
      column = times_alpha(column);
    end
    for (int i = 0; i < 8; i++) begin
      result[i] = column;
      column = times_alpha(column);
    end
    return result;
  endfunction

  localparam logic [7:0][7:0] COLUMN = columns();

  always_comb begin
    product = '0;
    for (int i = 0; i < 8; i++) begin
      product = product ^ ({8{value[i]}} & COLUMN[i]);
    end
  end

endmodule
