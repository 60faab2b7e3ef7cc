`timescale 1ns/1ps

module sdfec_flags_tb;

  // frame geometry
  localparam int BEATS = 900;
  localparam int WORDS = 784;

  // the all-zero codeword, every symbol at reliability 31
  localparam logic [15:0] CLEAN_SYMBOL = 16'hF800;

  // ring
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] TOP_READ_DONE = 8'h01;

  // interface timing
  localparam real RING_PERIOD_NS = 10.0;
  localparam real RING_PHASE_NS = 3.3;
  localparam real RESET_MIN_NS = 40.0;
  localparam int RING_RESET_CYCLES = 4;
  localparam real POWER_ON_NS = 100.0;

  // outputs change only at clock and reset edges here, so a flag is judged this long
  // after each change, once the zero-delay update has settled
  localparam real SETTLE_NS = 0.02;

  real period_ns = 1.0;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;

  // streams
  logic in_valid = 1'b0;
  logic in_ready;
  logic [63:0] in_data = '0;
  logic in_last = 1'b0;
  logic out_valid;
  logic out_ready = 1'b1;
  logic [31:0] out_data;
  logic out_last;

  // ring
  logic ring_in_valid = 1'b0;
  logic ring_in_ready;
  logic ring_in_first = 1'b0;
  logic [7:0] ring_in_data = '0;
  logic ring_out_valid;
  logic ring_out_first;
  logic [7:0] ring_out_data;

  // scan, idle in func
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [8:0] scan_in = '0;
  logic [8:0] scan_out;

  sdfec dut (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data(in_data),
    .in_last(in_last),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(out_data),
    .out_last(out_last),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_ready(ring_in_ready),
    .ring_in_first(ring_in_first),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_first(ring_out_first),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  string test_name = "";
  string step = "start";
  longint cycle = 0;
  longint ring_cycle = 0;

  task automatic fail(input string message);
    $display("BENCH FAIL %s (%s, %0t): %s", test_name, step, $realtime, message);
    $error("BENCH FAIL %s", message);
    $finish;
  endtask

  always @(posedge clk) cycle <= cycle + 1;
  always @(posedge ring_clk) ring_cycle <= ring_cycle + 1;

  // flag rules

  bit core_armed = 1'b0;
  bit ring_armed = 1'b0;
  int core_low_edges = 0;
  int ring_low_edges = 0;
  realtime core_reset_fell = -1.0;
  realtime ring_reset_fell = -1.0;

  // no output is judged before a reset has been seen on two rising edges
  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      core_low_edges++;
      if (core_low_edges >= 2)
        core_armed = 1'b1;
    end else begin
      core_low_edges = 0;
    end
  end

  always @(posedge ring_clk) begin
    if (ring_rst_n !== 1'b1) begin
      ring_low_edges++;
      if (ring_low_edges >= 2)
        ring_armed = 1'b1;
    end else begin
      ring_low_edges = 0;
    end
  end

  always @(negedge rst_n) core_reset_fell = $realtime;
  always @(negedge ring_rst_n) ring_reset_fell = $realtime;

  function automatic string since_reset(input realtime fell);
    if (fell < 0.0)
      return "";
    return $sformatf(", %0.3f ns after the reset fell", $realtime - fell);
  endfunction

  always @(out_valid or out_last or rst_n or posedge clk) begin
    #(SETTLE_NS);
    if (core_armed) begin
      if ($isunknown({out_valid, out_last}))
        fail($sformatf("unknown output flags: out_valid %b out_last %b", out_valid, out_last));
      if (out_valid === 1'b0 && out_last !== 1'b0)
        fail($sformatf("out_last %b while out_valid is 0%s", out_last, since_reset(core_reset_fell)));
    end
  end

  always @(ring_out_valid or ring_out_first or ring_rst_n or posedge ring_clk) begin
    #(SETTLE_NS);
    if (ring_armed) begin
      if ($isunknown({ring_out_valid, ring_out_first}))
        fail($sformatf("unknown ring flags: ring_out_valid %b ring_out_first %b",
                       ring_out_valid, ring_out_first));
      if (ring_out_valid === 1'b0 && ring_out_first !== 1'b0)
        fail($sformatf("ring_out_first %b while ring_out_valid is 0%s", ring_out_first,
                       since_reset(ring_reset_fell)));
    end
  end

  // resets

  real core_reset_ns;

  // both resets fall just after time 0, so that they act on any start state
  task automatic power_on();
    #(0.1);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(POWER_ON_NS);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (20) @(posedge clk);
    repeat (4) @(posedge ring_clk);
  endtask

  // soft input stream

  task automatic send_clean_frame();
    @(negedge clk);
    for (int beat = 0; beat < BEATS; beat++) begin
      in_valid = 1'b1;
      in_data = {4{CLEAN_SYMBOL}};
      in_last = (beat == BEATS - 1);
      do @(posedge clk);
      while (in_ready !== 1'b1);
      @(negedge clk);
    end
    in_valid = 1'b0;
    in_last = 1'b0;
  endtask

  // register ring

  task automatic ring_send(input logic [7:0] data, input bit first);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_first = first;
    ring_in_data = data;
    do @(posedge ring_clk);
    while (ring_in_ready !== 1'b1);
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_first = 1'b0;
  endtask

  task automatic ring_read(input int node, input logic [7:0] address);
    ring_send({4'(node), 1'b0, 3'b000}, 1'b1);
    ring_send(address, 1'b0);
    repeat (4) ring_send(8'h00, 1'b0);
  endtask

  // runs

  task automatic run_out_last();
    int taken;

    step = "frame";
    out_ready = 1'b1;
    fork
      send_clean_frame();
    join_none

    taken = 0;
    while (taken < WORDS - 1) begin
      @(posedge clk);
      if (out_valid === 1'b1 && out_ready === 1'b1) begin
        if (out_last !== 1'b0)
          fail($sformatf("out_last %b on word %0d of %0d", out_last, taken + 1, WORDS));
        taken++;
      end
    end

    // the last word must be offered against a low out_ready
    step = "last word";
    @(negedge clk);
    out_ready = 1'b0;
    while (!(out_valid === 1'b1 && out_last === 1'b1))
      @(negedge clk);

    // a quarter period before the next rising edge
    step = "core reset";
    #(period_ns / 4.0);
    rst_n = 1'b0;
    #(core_reset_ns);
    rst_n = 1'b1;

    step = "after core reset";
    repeat (50) @(posedge clk);
    $display("out_last: %0d words taken, word %0d held, core reset at %0.3f ns, %0d cycles",
             taken, WORDS, core_reset_fell, cycle);
  endtask

  task automatic run_ring_out_first();
    step = "read";
    ring_read(0, REG_ID);

    step = "returned header";
    while (!(ring_out_valid === 1'b1 && ring_out_first === 1'b1))
      @(negedge ring_clk);
    if (ring_out_data !== TOP_READ_DONE)
      fail($sformatf("returned header %h, %h expected", ring_out_data, TOP_READ_DONE));

    // a quarter period before the rising edge that would take the header off
    step = "ring reset";
    #(RING_PERIOD_NS / 4.0);
    ring_rst_n = 1'b0;
    #(RING_RESET_CYCLES * RING_PERIOD_NS);
    ring_rst_n = 1'b1;

    step = "after ring reset";
    repeat (10) @(posedge ring_clk);
    $display("ring_out_first: header %h returned, ring reset at %0.3f ns, %0d ring cycles",
             TOP_READ_DONE, ring_reset_fell, ring_cycle);
  endtask

  // main

  initial begin : main
    real watchdog_ns;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "out_last";
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    if (period_ns <= 0.0)
      fail("bad +period_ns");
    core_reset_ns = RESET_MIN_NS;
    if (40.0 * period_ns > core_reset_ns)
      core_reset_ns = 40.0 * period_ns;

    case (test_name)
      "out_last": watchdog_ns = 20000.0 * period_ns + 1000.0;
      "ring_out_first": watchdog_ns = 5000.0;
      default: begin
        watchdog_ns = 1.0;
        fail($sformatf("unknown test %s", test_name));
      end
    endcase

    // clocks, ring_clk offset from the edges of clk
    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #(RING_PHASE_NS);
        forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
      end
      begin
        #(watchdog_ns);
        fail("watchdog expired");
      end
    join_none

    step = "power on";
    power_on();

    case (test_name)
      "out_last": run_out_last();
      "ring_out_first": run_ring_out_first();
      default: fail("no such test");
    endcase

    $display("BENCH PASS");
    $finish;
  end

endmodule
