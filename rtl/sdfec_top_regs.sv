module sdfec_top_regs (
  input  logic        clk,
  input  logic        reset,
  input  logic        reg_valid,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  output logic        reg_error,
  input  logic        ev_frame_in,
  input  logic        ev_frame_out,
  input  logic        ev_framing_error
);

  localparam logic [31:0] TOP_ID = 32'h5DFC_0000;

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_FRAMES_IN = 8'h01;
  localparam logic [7:0] ADDR_FRAMES_OUT = 8'h02;
  localparam logic [7:0] ADDR_FRAMING_ERRORS = 8'h03;

  logic [31:0] frames_in;
  logic [31:0] frames_out;
  logic [31:0] framing_errors;
  logic        write;

  // address decode
  always_comb begin
    reg_rdata = '0;
    reg_error = 1'b0;
    case (reg_addr)
      ADDR_ID: begin
        reg_rdata = TOP_ID;
        reg_error = reg_write;
      end
      ADDR_FRAMES_IN: reg_rdata = frames_in;
      ADDR_FRAMES_OUT: reg_rdata = frames_out;
      ADDR_FRAMING_ERRORS: reg_rdata = framing_errors;
      default: reg_error = 1'b1;
    endcase
  end

  assign write = reg_valid & reg_write;

  // counters, a write wins over a count in the same cycle
  always_ff @(posedge clk) begin
    if (reset) begin
      frames_in <= '0;
      frames_out <= '0;
      framing_errors <= '0;
    end else begin
      if (write && reg_addr == ADDR_FRAMES_IN) begin
        frames_in <= reg_wdata;
      end else if (ev_frame_in) begin
        frames_in <= frames_in + 32'd1;
      end
      if (write && reg_addr == ADDR_FRAMES_OUT) begin
        frames_out <= reg_wdata;
      end else if (ev_frame_out) begin
        frames_out <= frames_out + 32'd1;
      end
      if (write && reg_addr == ADDR_FRAMING_ERRORS) begin
        framing_errors <= reg_wdata;
      end else if (ev_framing_error) begin
        framing_errors <= framing_errors + 32'd1;
      end
    end
  end

endmodule
