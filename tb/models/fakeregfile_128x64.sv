module fakeregfile_128x64 (
  output logic [63:0] rdata_out,
  input  logic [6:0]  raddr_in,
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  waddr_in,
  input  logic        wclk,
  input  logic [63:0] wdata_in,
  input  logic        wen_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] mem [128];

  // write port, bit mask
  always_ff @(posedge wclk) begin
    if (wen_in === 1'b1) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // a read that meets a write on its address returns an undefined word
  always_ff @(posedge rclk) begin
    if (ren_in === 1'b1) begin
      if (wen_in !== 1'b0 && waddr_in === raddr_in) begin
        rdata_out <= 'x;
      end else begin
        rdata_out <= mem[raddr_in];
      end
    end else begin
      rdata_out <= 'x;
    end
  end

endmodule
