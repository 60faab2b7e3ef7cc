module symbol_delay #(
  parameter int WIDTH = 44,
  parameter int DEPTH = 39
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] in_data,
  output logic [WIDTH-1:0] out_data
);

  logic [DEPTH-1:0][WIDTH-1:0] stages;

  always_ff @(posedge clk) begin
    stages <= {stages[DEPTH-2:0], in_data};
  end

  assign out_data = stages[DEPTH-1];

endmodule
