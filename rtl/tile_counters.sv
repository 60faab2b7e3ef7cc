module tile_counters (
  input  logic        clk,
  input  logic        reset,
  input  logic        reg_valid,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  output logic        reg_error,
  output logic [19:0] alpha,
  output logic [5:0]  beta,
  input  logic        busy,
  input  logic        ev_frame,
  input  logic        ev_frame_fail,
  input  logic        ev_cw_fail,
  input  logic [2:0]  ev_corrections
);

  localparam logic [31:0] TILE_ID = 32'h5DFC_0001;
  localparam logic [19:0] ALPHA_RESET = 20'h8_6432;
  localparam logic [5:0] BETA_RESET = 6'h18;

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_ALPHA = 8'h01;
  localparam logic [7:0] ADDR_BETA = 8'h02;
  localparam logic [7:0] ADDR_STATUS = 8'h03;
  localparam logic [7:0] ADDR_FRAMES = 8'h04;
  localparam logic [7:0] ADDR_CW_FAILS = 8'h05;
  localparam logic [7:0] ADDR_FRAME_FAILS = 8'h06;
  localparam logic [7:0] ADDR_CORRECTIONS = 8'h07;

  logic [31:0] frames;
  logic [31:0] cw_fails;
  logic [31:0] frame_fails;
  logic [31:0] corrections;
  logic        write;

  // address decode
  always_comb begin
    reg_rdata = '0;
    reg_error = 1'b0;
    case (reg_addr)
      ADDR_ID: begin
        reg_rdata = TILE_ID;
        reg_error = reg_write;
      end
      ADDR_ALPHA: reg_rdata = {12'd0, alpha};
      ADDR_BETA: reg_rdata = {26'd0, beta};
      ADDR_STATUS: begin
        reg_rdata = {31'd0, busy};
        reg_error = reg_write;
      end
      ADDR_FRAMES: reg_rdata = frames;
      ADDR_CW_FAILS: reg_rdata = cw_fails;
      ADDR_FRAME_FAILS: reg_rdata = frame_fails;
      ADDR_CORRECTIONS: reg_rdata = corrections;
      default: reg_error = 1'b1;
    endcase
  end

  assign write = reg_valid & reg_write;

  // settings
  always_ff @(posedge clk) begin
    if (reset) begin
      alpha <= ALPHA_RESET;
      beta <= BETA_RESET;
    end else begin
      if (write && reg_addr == ADDR_ALPHA) begin
        alpha <= reg_wdata[19:0];
      end
      if (write && reg_addr == ADDR_BETA) begin
        beta <= reg_wdata[5:0];
      end
    end
  end

  // counters, a write wins over a count in the same cycle
  always_ff @(posedge clk) begin
    if (reset) begin
      frames <= '0;
      cw_fails <= '0;
      frame_fails <= '0;
      corrections <= '0;
    end else begin
      if (write && reg_addr == ADDR_FRAMES) begin
        frames <= reg_wdata;
      end else if (ev_frame) begin
        frames <= frames + 32'd1;
      end
      if (write && reg_addr == ADDR_CW_FAILS) begin
        cw_fails <= reg_wdata;
      end else if (ev_cw_fail) begin
        cw_fails <= cw_fails + 32'd1;
      end
      if (write && reg_addr == ADDR_FRAME_FAILS) begin
        frame_fails <= reg_wdata;
      end else if (ev_frame_fail) begin
        frame_fails <= frame_fails + 32'd1;
      end
      if (write && reg_addr == ADDR_CORRECTIONS) begin
        corrections <= reg_wdata;
      end else begin
        corrections <= corrections + {29'd0, ev_corrections};
      end
    end
  end

endmodule
