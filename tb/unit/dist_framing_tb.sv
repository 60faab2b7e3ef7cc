module dist_framing_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int FRAME_BEATS = sdfec_pkg::FRAME_BEATS;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        reset;
  logic        in_valid = 1'b0;
  logic        in_ready;
  logic [63:0] in_data = '0;
  logic        in_last = 1'b0;
  logic [7:0]  tile_valid;
  logic [7:0]  tile_ready = '0;
  logic [63:0] tile_data;
  logic        tile_last;
  logic        ev_frame_in;
  logic        ev_framing_error;

  // reference state, updated on every accepted beat
  int          model_count = 0;
  bit          model_discard = 0;
  int          model_tile = 0;
  logic [64:0] expected [8][$];

  int          good_sent = 0;
  int          bad_sent = 0;
  int          good_seen = 0;
  int          bad_seen = 0;
  int          received = 0;
  int          errors = 0;
  int          in_rate = 90;
  int          ready_rate [8];
  logic [63:0] serial = '0;

  always #0.5 clk = ~clk;

  sdfec_reset_sync u_reset (
    .clk    (clk),
    .arst_n (rst_n),
    .reset  (reset)
  );

  sdfec_distributor dut (
    .clk              (clk),
    .reset            (reset),
    .in_valid         (in_valid),
    .in_ready         (in_ready),
    .in_data          (in_data),
    .in_last          (in_last),
    .tile_valid       (tile_valid),
    .tile_ready       (tile_ready),
    .tile_data        (tile_data),
    .tile_last        (tile_last),
    .ev_frame_in      (ev_frame_in),
    .ev_framing_error (ev_framing_error)
  );

  // accepted beats through the framing rule of the interface
  always @(posedge clk) begin
    if (in_valid && in_ready) begin
      expected[model_tile].push_back({in_last, in_data});
      if (model_discard) begin
        if (in_last) begin
          model_discard = 0;
          model_count = 0;
        end
      end else begin
        model_count++;
        if (in_last) begin
          if (model_count != FRAME_BEATS) begin
            bad_seen++;
          end else begin
            good_seen++;
            model_tile = (model_tile + 1) % 8;
          end
          model_count = 0;
        end else if (model_count == FRAME_BEATS) begin
          bad_seen++;
          model_discard = 1;
        end
      end
    end
  end

  // tiles
  always @(posedge clk) begin
    if (reset) begin
      for (int t = 0; t < 8; t++) begin
        expected[t].delete();
      end
      model_count = 0;
      model_discard = 0;
      model_tile = 0;
    end else begin
      if ($countones(tile_valid) > 1) begin
        $error("several tiles valid: %b", tile_valid);
        errors++;
      end
      for (int t = 0; t < 8; t++) begin
        if (tile_valid[t] && tile_ready[t]) begin
          received++;
          if (expected[t].size() == 0) begin
            $error("tile %0d got beat %h unexpected", t, tile_data);
            errors++;
          end else begin
            if ({tile_last, tile_data} !== expected[t][0]) begin
              $error("tile %0d got %h, expected %h", t, {tile_last, tile_data}, expected[t][0]);
              errors++;
            end
            expected[t].delete(0);
          end
        end
      end
    end
    for (int t = 0; t < 8; t++) begin
      tile_ready[t] <= ($urandom_range(99) < ready_rate[t]);
    end
  end

  // counter events
  int frames_in = 0;
  int framing_errors = 0;

  always @(posedge clk) begin
    if (reset) begin
      frames_in <= 0;
      framing_errors <= 0;
    end else begin
      frames_in <= frames_in + (ev_frame_in ? 1 : 0);
      framing_errors <= framing_errors + (ev_framing_error ? 1 : 0);
    end
  end

  // in_ready low during reset
  always @(negedge clk or negedge rst_n) begin
    #0.05;
    if (!rst_n && in_ready) begin
      $error("in_ready high during reset");
      errors++;
    end
  end

  // one beat, held until it transfers
  task automatic send_beat(input bit last);
    in_valid = 1'b1;
    in_data = serial;
    in_last = last;
    serial++;
    while (!in_ready) begin
      @(posedge clk);
      #0.1;
    end
    @(posedge clk);
    #0.1;
    in_valid = 1'b0;
    while ($urandom_range(99) >= in_rate) begin
      @(posedge clk);
      #0.1;
    end
  endtask

  // a frame whose in_last comes on its final beat
  task automatic send_frame(input int length);
    for (int i = 1; i <= length; i++) begin
      send_beat(i == length);
    end
    if (length == FRAME_BEATS) begin
      good_sent++;
    end else begin
      bad_sent++;
    end
  endtask

  task automatic drain();
    int idle;
    idle = 0;
    while (idle < 50) begin
      @(posedge clk);
      idle++;
      for (int t = 0; t < 8; t++) begin
        if (expected[t].size() != 0) begin
          idle = 0;
        end
      end
    end
    #0.1;
  endtask

  task automatic check_totals(input string what);
    drain();
    for (int t = 0; t < 8; t++) begin
      if (expected[t].size() != 0) begin
        $error("%s: tile %0d misses %0d beats", what, t, expected[t].size());
        errors++;
      end
    end
    if (frames_in != good_seen || framing_errors != bad_seen) begin
      $error("%s: counted %0d good and %0d bad, expected %0d and %0d", what,
             frames_in, framing_errors, good_seen, bad_seen);
      errors++;
    end
  endtask

  task automatic release_reset();
    int cycles;
    #0.3;
    rst_n = 1'b1;
    cycles = 0;
    while (!in_ready) begin
      @(posedge clk);
      #0.1;
      cycles++;
    end
    if (cycles > 8) begin
      $error("in_ready rose %0d cycles after reset", cycles);
      errors++;
    end
  endtask

  initial begin
    int length;

    for (int t = 0; t < 8; t++) begin
      ready_rate[t] = 100;
    end
    repeat (5) @(posedge clk);
    release_reset();

    // good frames at full rate, every tile in turn
    for (int i = 0; i < 9; i++) begin
      send_frame(FRAME_BEATS);
    end
    check_totals("good frames");

    // misplaced in_last, early and late, mixed with good frames under backpressure
    for (int t = 0; t < 8; t++) begin
      ready_rate[t] = $urandom_range(30, 100);
    end
    in_rate = 70;
    send_frame(1);
    send_frame(FRAME_BEATS - 1);
    send_frame(FRAME_BEATS + 1);
    send_frame(FRAME_BEATS);
    for (int i = 0; i < 24; i++) begin
      case ($urandom_range(3))
        0: length = $urandom_range(1, FRAME_BEATS - 1);
        1: length = FRAME_BEATS + $urandom_range(1, 40);
        default: length = FRAME_BEATS;
      endcase
      send_frame(length);
    end
    check_totals("misplaced in_last");
    if (good_seen != good_sent || bad_seen != bad_sent) begin
      $error("model saw %0d good and %0d bad frames, sent %0d and %0d",
             good_seen, bad_seen, good_sent, bad_sent);
      errors++;
    end

    // core reset in mid-frame, the tail ends at its in_last and the next frame goes to tile 0
    for (int i = 0; i < 300; i++) begin
      send_beat(1'b0);
    end
    send_beat(1'b0);
    #($urandom_range(900) * 1ps);
    rst_n = 1'b0;
    repeat (45) @(posedge clk);
    release_reset();
    good_seen = 0;
    bad_seen = 0;
    for (int i = 0; i < 200; i++) begin
      send_beat(i == 199);
    end
    send_frame(FRAME_BEATS);
    check_totals("core reset");
    if (bad_seen != 1 || good_seen != 1) begin
      $error("after core reset: %0d good and %0d bad frames", good_seen, bad_seen);
      errors++;
    end
    if (received == 0) begin
      $error("no beats reached the tiles");
      errors++;
    end

    if (errors != 0) begin
      $fatal(1, "dist_framing_tb: FAIL, %0d errors", errors);
    end
    $display("dist_framing_tb: PASS, %0d beats, %0d good and %0d bad frames sent", received,
             good_sent, bad_sent);
    $finish;
  end

  initial begin
    #2ms;
    $fatal(1, "dist_framing_tb: FAIL, time-out");
  end

endmodule
