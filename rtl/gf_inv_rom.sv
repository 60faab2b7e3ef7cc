module gf_inv_rom (
  input  logic [7:0] value,
  output logic [7:0] inverse
);

  function automatic logic [7:0] times_alpha(logic [7:0] x);
    return {x[6:0], 1'b0} ^ (x[7] ? 8'h1d : 8'h00);
  endfunction

  // inverse of alpha^i is alpha^(255 - i); entry 0 is 0
  function automatic logic [255:0][7:0] table_of_inverses();
    logic [255:0][7:0] result;
    logic [254:0][7:0] power;
    power[0] = 8'h01;
    for (int i = 1; i < 255; i++) begin
      power[i] = times_alpha(power[i - 1]);
    end
    result = '0;
    for (int i = 0; i < 255; i++) begin
      result[power[i]] = power[(255 - i) % 255];
    end
    return result;
  endfunction

  localparam logic [255:0][7:0] INVERSE = table_of_inverses();

  assign inverse = INVERSE[value];

endmodule
