module pattern_decoder (
  input  logic            clk,
  input  logic            reset,
  input  logic            cw_start,
  input  logic [31:0]     syndrome,

  // rel of the Chien lanes, from chase_select
  input  logic [7:0][5:0] lane_rel,

  // valid from cw_start + 14 to cw_start + 20
  output logic            dec_ok,
  output logic [1:0]      root_valid,
  output logic [1:0][5:0] root_pos,
  output logic [1:0][5:0] root_rel,

  // valid from cw_start + 8 to cw_start + 20
  output logic [7:0]      lambda1,
  output logic [1:0][7:0] omega
);

  assign dec_ok = 1'b0;
  assign root_valid = '0;
  assign root_pos = '0;
  assign root_rel = '0;
  assign lambda1 = '0;
  assign omega = '0;

endmodule
