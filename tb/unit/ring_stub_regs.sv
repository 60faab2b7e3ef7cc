module ring_stub_regs #(
  parameter logic [31:0] ID = 32'h0
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        reg_valid,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  output logic        reg_error
);

  timeunit 1ns;
  timeprecision 1ps;

  logic [31:0] store [1:3];
  int          accesses = 0;

  always_comb begin
    reg_rdata = '0;
    reg_error = 1'b0;
    if (reg_addr == 8'd0) begin
      reg_rdata = ID;
      reg_error = reg_write;
    end else if (reg_addr <= 8'd3) begin
      reg_rdata = store[reg_addr[1:0]];
    end else begin
      reg_error = 1'b1;
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      store[1] <= '0;
      store[2] <= '0;
      store[3] <= '0;
    end else if (reg_valid && reg_write && !reg_error) begin
      store[reg_addr[1:0]] <= reg_wdata;
    end
    if (reg_valid) begin
      accesses <= accesses + 1;
    end
  end

endmodule
