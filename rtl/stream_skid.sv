module stream_skid #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             in_fire;
  logic             load_out;
  logic             skid_valid_next;

  assign in_fire = in_valid & in_ready;
  assign load_out = ~out_valid | out_ready;

  // the skid entry fills only when the output register is held
  assign skid_valid_next = ~load_out & (skid_valid | in_fire);

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      if (load_out) begin
        out_valid <= skid_valid | in_fire;
      end
      skid_valid <= skid_valid_next;
      in_ready <= ~skid_valid_next;
    end
  end

  // data registers, the empty skid entry follows the input so that neither
  // handshake reaches its enable
  always_ff @(posedge clk) begin
    if (load_out) begin
      if (skid_valid) begin
        out_data <= skid_data;
      end else begin
        out_data <= in_data;
      end
    end
    if (!skid_valid) begin
      skid_data <= in_data;
    end
  end

endmodule
