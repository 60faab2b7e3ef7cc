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
  output logic [7:0][5:0]                     lane_rel,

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

  assign lane_rel = '0;
  assign wb_valid = 1'b0;
  assign wb_flip = '0;
  assign wb_err = '0;
  assign wb_rel = '0;
  assign wb_fail = 1'b0;
  assign ev_cw_fail = 1'b0;

endmodule
