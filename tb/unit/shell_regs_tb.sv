module shell_regs_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CYCLES = 20000;

  logic        clk = 1'b0;
  logic        reset = 1'b1;
  logic        reg_valid = 1'b0;
  logic        reg_write = 1'b0;
  logic [7:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        busy = 1'b0;
  logic        ev_frame = 1'b0;
  logic        ev_frame_fail = 1'b0;
  logic        ev_cw_fail = 1'b0;
  logic [2:0]  ev_corrections = '0;
  logic [31:0] tile_rdata;
  logic        tile_error;
  logic [19:0] alpha;
  logic [5:0]  beta;
  logic [31:0] top_rdata;
  logic        top_error;

  // reference registers, tile then top
  logic [31:0] tile_regs [8];
  logic [31:0] top_regs [4];
  int          errors = 0;
  int          reads = 0;
  int          writes = 0;
  int          collisions = 0;

  always #0.5 clk = ~clk;

  tile_counters u_tile (
    .clk            (clk),
    .reset          (reset),
    .reg_valid      (reg_valid),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (tile_rdata),
    .reg_error      (tile_error),
    .alpha          (alpha),
    .beta           (beta),
    .busy           (busy),
    .ev_frame       (ev_frame),
    .ev_frame_fail  (ev_frame_fail),
    .ev_cw_fail     (ev_cw_fail),
    .ev_corrections (ev_corrections)
  );

  // the top block counts frames in, frames out and framing errors
  sdfec_top_regs u_top (
    .clk              (clk),
    .reset            (reset),
    .reg_valid        (reg_valid),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_rdata        (top_rdata),
    .reg_error        (top_error),
    .ev_frame_in      (ev_frame),
    .ev_frame_out     (ev_cw_fail),
    .ev_framing_error (ev_frame_fail)
  );

  function automatic void reset_model();
    tile_regs[0] = 32'h5DFC_0001;
    tile_regs[1] = 32'h0008_6432;
    tile_regs[2] = 32'h0000_0018;
    for (int a = 3; a < 8; a++) begin
      tile_regs[a] = '0;
    end
    top_regs[0] = 32'h5DFC_0000;
    for (int a = 1; a < 4; a++) begin
      top_regs[a] = '0;
    end
  endfunction

  // check the answers of the current cycle, then advance the reference
  task automatic step();
    logic        tile_expect_error;
    logic        top_expect_error;
    logic [31:0] tile_expect;
    logic [31:0] top_expect;
    int          a;
    #0.4;
    a = int'(reg_addr);
    tile_regs[3] = {31'd0, busy};
    tile_expect_error = (a > 7) || (reg_write && (a == 0 || a == 3));
    top_expect_error = (a > 3) || (reg_write && a == 0);
    tile_expect = (a > 7) ? '0 : tile_regs[a];
    top_expect = (a > 3) ? '0 : top_regs[a];
    if (tile_error !== tile_expect_error || (!tile_expect_error && tile_rdata !== tile_expect)) begin
      $error("tile register %h: read %h error %b, expected %h error %b", reg_addr, tile_rdata,
             tile_error, tile_expect, tile_expect_error);
      errors++;
    end
    if (top_error !== top_expect_error || (!top_expect_error && top_rdata !== top_expect)) begin
      $error("top register %h: read %h error %b, expected %h error %b", reg_addr, top_rdata,
             top_error, top_expect, top_expect_error);
      errors++;
    end
    if (alpha !== tile_regs[1][19:0] || beta !== tile_regs[2][5:0]) begin
      $error("settings %h %h, expected %h %h", alpha, beta, tile_regs[1][19:0], tile_regs[2][5:0]);
      errors++;
    end
    if (reg_valid && !reg_write) begin
      reads++;
    end

    // counts first, then a valid write replaces them
    tile_regs[4] += ev_frame ? 1 : 0;
    tile_regs[5] += ev_cw_fail ? 1 : 0;
    tile_regs[6] += ev_frame_fail ? 1 : 0;
    tile_regs[7] += 32'(ev_corrections);
    top_regs[1] += ev_frame ? 1 : 0;
    top_regs[2] += ev_cw_fail ? 1 : 0;
    top_regs[3] += ev_frame_fail ? 1 : 0;
    if (reg_valid && reg_write) begin
      writes++;
      if (a >= 4 && a <= 7 && (ev_frame || ev_cw_fail || ev_frame_fail || ev_corrections != 0)) begin
        collisions++;
      end
      case (a)
        1: tile_regs[1] = {12'd0, reg_wdata[19:0]};
        2: tile_regs[2] = {26'd0, reg_wdata[5:0]};
        4, 5, 6, 7: tile_regs[a] = reg_wdata;
        default: begin
        end
      endcase
      if (a >= 1 && a <= 3) begin
        top_regs[a] = reg_wdata;
      end
    end
    @(posedge clk);
    #0.1;
  endtask

  initial begin
    reset_model();
    repeat (3) @(posedge clk);
    #0.1;
    reset = 1'b0;

    // reset values and decode of every address
    for (int a = 0; a < 256; a++) begin
      reg_addr = 8'(a);
      reg_write = 1'b0;
      step();
      reg_write = 1'b1;
      step();
    end

    // wrap modulo 2^32
    reg_valid = 1'b1;
    reg_write = 1'b1;
    reg_wdata = 32'hFFFF_FFFF;
    for (int a = 4; a < 8; a++) begin
      reg_addr = 8'(a);
      step();
    end
    reg_valid = 1'b0;
    ev_frame = 1'b1;
    ev_cw_fail = 1'b1;
    ev_frame_fail = 1'b1;
    ev_corrections = 3'd4;
    step();

    // random traffic, with accesses that meet counts
    for (int i = 0; i < CYCLES; i++) begin
      reg_valid = ($urandom_range(3) == 0);
      reg_write = 1'($urandom_range(1));
      reg_addr = ($urandom_range(15) == 0) ? 8'($urandom()) : 8'($urandom_range(7));
      reg_wdata = $urandom();
      busy = 1'($urandom_range(1));
      ev_frame = ($urandom_range(3) == 0);
      ev_frame_fail = ($urandom_range(3) == 0);
      ev_cw_fail = ($urandom_range(3) == 0);
      ev_corrections = 3'($urandom_range(4));
      step();
    end

    // reset clears settings and counters
    reset = 1'b1;
    @(posedge clk);
    #0.1;
    reset = 1'b0;
    reset_model();
    reg_valid = 1'b0;
    ev_frame = 1'b0;
    ev_frame_fail = 1'b0;
    ev_cw_fail = 1'b0;
    ev_corrections = '0;
    for (int a = 0; a < 8; a++) begin
      reg_addr = 8'(a);
      reg_write = 1'b0;
      step();
    end

    if (collisions == 0 || reads == 0) begin
      $error("no write met a count");
      errors++;
    end
    if (errors != 0) begin
      $fatal(1, "shell_regs_tb: FAIL, %0d errors", errors);
    end
    $display("shell_regs_tb: PASS, %0d reads, %0d writes, %0d writes that met a count", reads,
             writes, collisions);
    $finish;
  end

endmodule
