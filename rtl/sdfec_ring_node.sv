module sdfec_ring_node (
  input  logic        ring_clk,
  input  logic        ring_reset,
  input  logic        clk,
  input  logic        core_reset,
  input  logic        link_in_valid,
  input  logic        link_in_first,
  input  logic [7:0]  link_in_data,
  output logic        link_out_valid,
  output logic        link_out_first,
  output logic [7:0]  link_out_data,
  output logic        reg_valid,
  output logic        reg_write,
  output logic [7:0]  reg_addr,
  output logic [31:0] reg_wdata,
  input  logic [31:0] reg_rdata,
  input  logic        reg_error
);

  assign link_out_valid = 1'b0;
  assign link_out_first = 1'b0;
  assign link_out_data = '0;
  assign reg_valid = 1'b0;
  assign reg_write = 1'b0;
  assign reg_addr = '0;
  assign reg_wdata = '0;

endmodule
