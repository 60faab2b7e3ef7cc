`timescale 1ns/1ps

module four_state_tb;

  localparam real CLK_PERIOD_NS = 1.0;
  localparam real RING_PERIOD_NS = 10.0;
  localparam int RESET_CYCLES = 60;
  localparam int SETTLE_CYCLES = 4;
  localparam int IDLE_CYCLES = 200;
  localparam int REPLY_TIMEOUT_CYCLES = 400;
  localparam logic [7:0] READ_NODE = 8'd8;
  localparam logic [31:0] TILE_ID = 32'h5DFC0001;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  logic in_valid = 1'b0;
  logic in_ready;
  logic [63:0] in_data = 'x;
  logic in_last = 1'b0;
  logic out_valid;
  logic out_ready = 1'b1;
  logic [31:0] out_data;
  logic out_last;
  logic ring_in_valid = 1'b0;
  logic ring_in_ready;
  logic ring_in_first = 1'b0;
  logic [7:0] ring_in_data = 'x;
  logic ring_out_valid;
  logic ring_out_first;
  logic [7:0] ring_out_data;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [8:0] scan_in = '0;
  logic [8:0] scan_out;

  sdfec dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .in_valid       (in_valid),
    .in_ready       (in_ready),
    .in_data        (in_data),
    .in_last        (in_last),
    .out_valid      (out_valid),
    .out_ready      (out_ready),
    .out_data       (out_data),
    .out_last       (out_last),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_ready  (ring_in_ready),
    .ring_in_first  (ring_in_first),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_first (ring_out_first),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  always #(CLK_PERIOD_NS / 2.0) clk = ~clk;

  // the ring clock runs off the core clock's edges, as it may in the system
  initial begin
    #3.3;
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  int errors = 0;
  bit core_watch = 1'b0;
  bit ring_watch = 1'b0;

  int shown [string];

  // the first few errors of each kind are shown, the rest only counted
  task automatic report(input string kind, input string message);
    errors++;
    if (!shown.exists(kind)) begin
      shown[kind] = 0;
    end
    if (shown[kind] < 4) begin
      shown[kind]++;
      $error("four_state_tb: %s", message);
    end
  endtask

  // unknown control outputs, sampled mid-cycle once reset has acted
  always @(negedge clk) begin
    if (core_watch && $isunknown({in_ready, out_valid, out_last})) begin
      report("core", $sformatf("at %t core outputs in_ready %b out_valid %b out_last %b",
                       $realtime, in_ready, out_valid, out_last));
    end
  end

  always @(negedge ring_clk) begin
    if (ring_watch && $isunknown({ring_in_ready, ring_out_valid, ring_out_first})) begin
      report("ring", $sformatf("at %t ring outputs ring_in_ready %b ring_out_valid %b ring_out_first %b",
                       $realtime, ring_in_ready, ring_out_valid, ring_out_first));
    end
  end

  task automatic send_byte(input logic [7:0] data, input logic first);
    ring_in_valid <= 1'b1;
    ring_in_first <= first;
    ring_in_data <= data;
    do begin
      @(posedge ring_clk);
    end while (ring_in_ready !== 1'b1);
    ring_in_valid <= 1'b0;
    ring_in_first <= 1'b0;
    ring_in_data <= 'x;
  endtask

  logic [7:0] reply [6];
  int received = 0;

  always @(posedge ring_clk) begin
    if (ring_out_valid === 1'b1 && received < 6) begin
      if ((ring_out_first === 1'b1) != (received == 0)) begin
        report("reply", $sformatf("ring_out_first %b on returned byte %0d", ring_out_first, received));
      end
      reply[received] = ring_out_data;
      received++;
    end
  end

  initial begin
    int waited;

    $timeformat(-9, 1, " ns", 10);

    // both resets from the start, 60 cycles of clk and 6 of ring_clk
    repeat (RESET_CYCLES) @(posedge clk);
    ring_watch = 1'b1;
    core_watch = 1'b1;
    repeat (SETTLE_CYCLES) @(posedge clk);
    rst_n = 1'b1;
    @(posedge ring_clk);
    ring_rst_n = 1'b1;

    // idle, then read the ID of the last node on the ring
    repeat (IDLE_CYCLES) @(posedge clk);
    @(posedge ring_clk);
    send_byte({READ_NODE[3:0], 4'b0000}, 1'b1);
    send_byte(8'h00, 1'b0);
    repeat (4) send_byte(8'h00, 1'b0);

    waited = 0;
    while (received < 6 && waited < REPLY_TIMEOUT_CYCLES) begin
      @(posedge ring_clk);
      waited++;
    end
    if (received < 6) begin
      report("reply", $sformatf("only %0d reply bytes in %0d ring cycles", received, REPLY_TIMEOUT_CYCLES));
    end else if (reply[0][1:0] !== 2'd1 || {reply[5], reply[4], reply[3], reply[2]} !== TILE_ID) begin
      report("reply", $sformatf("reply header %h data %h%h%h%h", reply[0], reply[5], reply[4], reply[3], reply[2]));
    end
    repeat (IDLE_CYCLES) @(posedge clk);

    if (errors == 0) begin
      $display("four_state_tb: PASS (control outputs known from %0d ns)", RESET_CYCLES);
    end else begin
      $display("four_state_tb: FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
