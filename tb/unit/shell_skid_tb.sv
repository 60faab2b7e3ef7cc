module shell_skid_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int WIDTH = 16;
  localparam int BEATS = 20000;

  logic             clk = 1'b0;
  logic             reset = 1'b1;
  logic             in_valid = 1'b0;
  logic             in_ready;
  logic [WIDTH-1:0] in_data = '0;
  logic             out_valid;
  logic             out_ready;
  logic             sink_ready = 1'b0;
  logic             probe = 1'b0;
  logic [WIDTH-1:0] out_data;

  int               sent = 0;
  int               received = 0;
  int               errors = 0;
  int               in_rate = 50;
  int               out_rate = 50;
  int               stalls = 0;
  int               held = 0;
  logic [WIDTH-1:0] expected [$];

  always #5 clk = ~clk;

  stream_skid #(
    .WIDTH (WIDTH)
  ) dut (
    .clk       (clk),
    .reset     (reset),
    .in_valid  (in_valid),
    .in_ready  (in_ready),
    .in_data   (in_data),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_data  (out_data)
  );

  // scoreboard
  always @(posedge clk) begin
    if (!reset) begin
      if (in_valid && in_ready) begin
        expected.push_back(in_data);
      end
      if (out_valid && out_ready) begin
        if (expected.size() == 0) begin
          $error("beat %0d out of nowhere (%h)", received, out_data);
          errors++;
        end else begin
          if (out_data !== expected[0]) begin
            $error("beat %0d is %h, expected %h", received, out_data, expected[0]);
            errors++;
          end
          void'(expected.pop_front());
        end
        received++;
      end
      if (in_valid && !in_ready) begin
        stalls++;
      end
    end
  end

  // the buffer shows a beat as soon as it holds one, and takes one while it
  // has a free entry, from the first cycle after reset on
  logic settled = 1'b0;

  always @(posedge clk) begin
    if (settled) begin
      if (held > 0 && !out_valid) begin
        $error("out_valid low with %0d beats held", held);
        errors++;
      end
      if (held < 2 && !in_ready) begin
        $error("in_ready low with %0d beats held", held);
        errors++;
      end
      held = held + ((in_valid && in_ready) ? 1 : 0) - ((out_valid && out_ready) ? 1 : 0);
    end
    settled <= ~reset;
  end

  // reset keeps both handshakes low
  always @(posedge clk) begin
    if (reset && (in_ready || out_valid)) begin
      $error("handshake high in reset");
      errors++;
    end
  end

  // source, holds the beat until it transfers
  always @(posedge clk) begin
    if (!reset) begin
      if (in_valid && in_ready) begin
        sent++;
        in_data <= in_data + 1'b1;
      end
      if (!in_valid || in_ready) begin
        in_valid <= (sent + (in_valid && in_ready ? 1 : 0) < BEATS) && ($urandom_range(99) < in_rate);
      end
    end
  end

  // sink
  always @(posedge clk) begin
    sink_ready <= ($urandom_range(99) < out_rate);
  end

  assign out_ready = sink_ready ^ probe;

  // out_ready must never reach in_ready within the cycle
  always @(negedge clk) begin : probe_ready
    logic held;
    held = in_ready;
    probe = 1'b1;
    #1;
    if (in_ready !== held) begin
      $error("in_ready follows out_ready");
      errors++;
    end
    probe = 1'b0;
  end

  initial begin
    repeat (4) @(negedge clk);
    reset = 1'b0;
    @(negedge clk);
    if (!in_ready) begin
      $error("in_ready low after reset");
      errors++;
    end

    // change the rates every few hundred cycles, including full rate both ways
    while (received < BEATS) begin
      repeat (300) @(posedge clk);
      case ($urandom_range(4))
        0: begin
          in_rate = 100;
          out_rate = 100;
        end
        1: begin
          in_rate = 100;
          out_rate = 10;
        end
        2: begin
          in_rate = 10;
          out_rate = 100;
        end
        3: begin
          in_rate = 50;
          out_rate = 50;
        end
        default: begin
          in_rate = 90;
          out_rate = 60;
        end
      endcase
    end
    repeat (10) @(posedge clk);

    if (expected.size() != 0 || sent != BEATS || received != BEATS) begin
      $error("sent %0d, received %0d, %0d left", sent, received, expected.size());
      errors++;
    end
    if (stalls == 0) begin
      $error("no backpressure seen");
      errors++;
    end
    if (errors != 0) begin
      $fatal(1, "shell_skid_tb: FAIL, %0d errors", errors);
    end
    $display("shell_skid_tb: PASS, %0d beats, %0d stalled cycles", received, stalls);
    $finish;
  end

  initial begin
    #5_000_000;
    $fatal(1, "shell_skid_tb: FAIL, time-out");
  end

endmodule
