// stand-in for chase_select in the bypass run of the tile bench. It keeps the write-back
// timing and builds each codeword's result from the front outputs alone: p[0] takes its
// second choice, p[1] gets S2 of the last pattern as its error value, R = c, and the
// codeword fails when the last flip metric and p[0] differ in parity.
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
  output logic [14:0][5:0]                    lane_rel,
  input  logic [TEST_PATTERNS-1:0]            dec_ok,
  input  logic [TEST_PATTERNS-1:0][1:0]       root_valid,
  input  logic [TEST_PATTERNS-1:0][1:0][5:0]  root_pos,
  input  logic [TEST_PATTERNS-1:0][1:0][5:0]  root_rel,
  input  logic [TEST_PATTERNS-1:0][7:0]       lambda1,
  input  logic [TEST_PATTERNS-1:0][1:0][7:0]  omega,
  output logic                                wb_valid,
  output logic [3:0]                          wb_flip,
  output logic [3:0][7:0]                     wb_err,
  output logic [3:0][5:0]                     wb_rel,
  output logic                                wb_fail,
  output logic                                ev_cw_fail
);

  localparam int LATENCY = sdfec_pkg::SELECT_LATENCY;

  typedef struct {
    logic [5:0]       flip_pos;
    logic [5:0]       error_pos;
    logic [7:0]       error_value;
    logic             failed;
    logic [59:0][5:0] rel;
  } result_t;

  // the syndromes are not among the ports, so the stand-in reads them in the tile
  logic [7:0] last_s2;

  assign lane_rel = '0;
  assign last_s2 = tile_tb.u_dut.tp_syndrome[TEST_PATTERNS-1][15:8];

  result_t    queue [$];
  int         started [$];
  int         cycle;
  logic [3:0] beat;
  logic       active;
  result_t    current;

  always_ff @(posedge clk) begin
    if (reset) begin
      queue.delete();
      started.delete();
      cycle <= 0;
      active <= 1'b0;
      wb_valid <= 1'b0;
      ev_cw_fail <= 1'b0;
    end else begin
      cycle <= cycle + 1;
      ev_cw_fail <= 1'b0;
      if (cw_start) begin
        queue.push_back('{flip_pos: lrp_pos[0], error_pos: lrp_pos[1], error_value: last_s2,
                          failed: flip_metric[TEST_PATTERNS-1][0] ^ lrp_pos[0][0], rel: sym_rel});
        started.push_back(cycle);
      end
      wb_valid <= 1'b0;
      if (active) begin
        wb_valid <= 1'b1;
        beat <= beat + 4'd1;
        if (beat == 4'd14) begin
          active <= 1'b0;
          wb_valid <= 1'b0;
        end
      end
      if (started.size() > 0 && cycle == started[0] + LATENCY - 1) begin
        current = queue.pop_front();
        void'(started.pop_front());
        active <= 1'b1;
        beat <= 4'd0;
        wb_valid <= 1'b1;
        ev_cw_fail <= current.failed;
      end
    end
  end

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      wb_flip[l] = 6'(4 * beat + l) == current.flip_pos;
      wb_err[l] = 6'(4 * beat + l) == current.error_pos ? current.error_value : 8'h00;
      wb_rel[l] = current.rel[4 * beat + l];
    end
    wb_fail = current.failed;
  end

endmodule
