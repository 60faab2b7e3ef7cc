module sram_1r1w_128x64 (
  input  logic        clk,
  input  logic        reset,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask
);

  logic [63:0] macro_data;

  fakeregfile_128x64 u_macro (
    .rdata_out (macro_data),
    .raddr_in  (read_address),
    .rclk      (clk),
    .ren_in    (read_enable),
    .waddr_in  (write_address),
    .wclk      (clk),
    .wdata_in  (write_data),
    .wen_in    (write_enable),
    .wmask_in  (write_mask)
  );

  always_ff @(posedge clk) begin
    read_data <= macro_data;
  end

  // the macro leaves the whole word undefined when a read meets a write
  read_write_apart: assert property (@(posedge clk) disable iff (reset)
    !(read_enable && write_enable && read_address == write_address))
    else $error("extrinsic read and write on address %0d in one cycle", read_address);

endmodule
