module shell_sync_tb;

  timeunit 1ns;
  timeprecision 1ps;

  logic       clk = 1'b0;
  logic       arst_n = 1'b1;
  logic       reset;
  logic [3:0] d = '0;
  logic [3:0] q;
  logic       enable = 1'b0;
  logic       test_mode = 1'b0;
  logic       gclk;
  int         errors = 0;
  int         gated_edges = 0;
  int         clock_edges = 0;
  logic [3:0] history [$];

  always #5 clk = ~clk;

  sdfec_reset_sync u_reset_sync (
    .clk    (clk),
    .arst_n (arst_n),
    .reset  (reset)
  );

  sync_2ff #(
    .WIDTH (4)
  ) u_sync (
    .clk (clk),
    .d   (d),
    .q   (q)
  );

  clock_gate u_gate (
    .clk       (clk),
    .enable    (enable),
    .test_mode (test_mode),
    .gclk      (gclk)
  );

  always @(posedge gclk) begin
    gated_edges++;
  end

  // gclk never rises without clk, and never has a short high phase
  always @(gclk) begin
    if (gclk && !clk) begin
      $error("gclk rose with clk low");
      errors++;
    end
  end

  always @(negedge gclk) begin
    if (clk) begin
      $error("gclk fell with clk high");
      errors++;
    end
  end

  // two edges from d to q
  always @(posedge clk) begin
    history.push_back(d);
    if (history.size() > 2) begin
      if (q !== history[0]) begin
        $error("sync_2ff gave %h, expected %h", q, history[0]);
        errors++;
      end
      history.delete(0);
    end
  end

  task automatic count_gated(input int cycles, input int expected, input string what);
    int start;
    start = gated_edges;
    repeat (cycles) @(negedge clk);
    if (gated_edges - start != expected) begin
      $error("%s: %0d gated edges in %0d cycles, expected %0d", what, gated_edges - start,
             cycles, expected);
      errors++;
    end
  endtask

  initial begin
    int edges;

    // reset asserts at once and releases on the second or third edge
    for (int i = 0; i < 20; i++) begin
      #($urandom_range(1, 30000) * 1ps);
      arst_n = 1'b0;
      #1ps;
      if (reset !== 1'b1) begin
        $error("reset not asserted at once");
        errors++;
      end
      repeat ($urandom_range(1, 3)) @(posedge clk);
      #($urandom_range(1, 9000) * 1ps);
      arst_n = 1'b1;
      edges = 0;
      while (reset) begin
        @(posedge clk);
        #1ps;
        edges++;
      end
      if (edges < 2 || edges > 3) begin
        $error("reset released %0d edges after arst_n", edges);
        errors++;
      end
    end

    // synchronizer latency
    for (int i = 0; i < 50; i++) begin
      @(negedge clk);
      d = 4'($urandom());
    end

    // clock gate, enable changed while clk is high and while it is low
    @(negedge clk);
    enable = 1'b0;
    count_gated(10, 0, "disabled");
    enable = 1'b1;
    count_gated(10, 10, "enabled");
    @(posedge clk);
    #2;
    enable = 1'b0;
    #1;
    enable = 1'b1;
    #1;
    enable = 1'b0;
    @(negedge clk);
    count_gated(10, 0, "enable toggled with clk high");
    test_mode = 1'b1;
    count_gated(10, 10, "test mode");
    test_mode = 1'b0;
    count_gated(10, 0, "test mode off");

    if (errors != 0) begin
      $fatal(1, "shell_sync_tb: FAIL, %0d errors", errors);
    end
    $display("shell_sync_tb: PASS");
    $finish;
  end

endmodule
