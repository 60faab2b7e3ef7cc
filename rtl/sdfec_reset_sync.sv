module sdfec_reset_sync (
  input  logic clk,
  input  logic arst_n,
  output logic reset
);

  logic [1:0] stages;

  // the only asynchronous flip-flops, set at once and cleared on the second edge
  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      stages <= 2'b11;
    end else begin
      stages <= {stages[0], 1'b0};
    end
  end

  assign reset = stages[1];

endmodule
