module coll_merge_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int FRAMES = 120;

  logic             clk = 1'b0;
  logic             rst_n = 1'b0;
  logic             reset;
  logic [7:0]       tile_valid;
  logic [7:0]       tile_ready;
  logic [7:0][31:0] tile_data;
  logic [7:0]       tile_last;
  logic             out_valid;
  logic             out_ready;
  logic [31:0]      out_data;
  logic             out_last;
  logic             ev_frame_out;

  // frame n comes from tile n mod 8; a word carries its frame and index
  int               length [FRAMES];
  int               next_frame [8];
  int               next_word [8];
  int               source_rate = 60;
  int               sink_rate = 60;
  int               out_frame = 0;
  int               out_word = 0;
  int               words = 0;
  int               frames_out = 0;
  int               errors = 0;

  always #0.5 clk = ~clk;

  sdfec_reset_sync u_reset (
    .clk    (clk),
    .arst_n (rst_n),
    .reset  (reset)
  );

  sdfec_collector dut (
    .clk          (clk),
    .reset        (reset),
    .tile_valid   (tile_valid),
    .tile_ready   (tile_ready),
    .tile_data    (tile_data),
    .tile_last    (tile_last),
    .out_valid    (out_valid),
    .out_ready    (out_ready),
    .out_data     (out_data),
    .out_last     (out_last),
    .ev_frame_out (ev_frame_out)
  );

  // tile unload streams, each running ahead on its own frames
  for (genvar t = 0; t < 8; t++) begin : g_source
    logic offer = 1'b0;

    assign tile_valid[t] = offer;
    assign tile_data[t] = {16'(next_frame[t]), 16'(next_word[t])};
    assign tile_last[t] = (next_frame[t] < FRAMES) && (next_word[t] == length[next_frame[t]] - 1);

    always @(posedge clk) begin
      if (reset) begin
        offer <= 1'b0;
        next_frame[t] <= t;
        next_word[t] <= 0;
      end else begin
        if (offer && tile_ready[t]) begin
          if (tile_last[t]) begin
            next_frame[t] <= next_frame[t] + 8;
            next_word[t] <= 0;
          end else begin
            next_word[t] <= next_word[t] + 1;
          end
        end
        if (!offer || tile_ready[t]) begin
          offer <= ($urandom_range(99) < source_rate) &&
                   (next_frame[t] + ((offer && tile_last[t]) ? 8 : 0) < FRAMES);
        end
      end
    end
  end

  // sink
  logic sink_ready = 1'b0;

  assign out_ready = sink_ready;

  always @(posedge clk) begin
    sink_ready <= ($urandom_range(99) < sink_rate);
    if (reset) begin
      out_frame <= 0;
      out_word <= 0;
    end else if (out_valid && out_ready) begin
      words++;
      if (out_data !== {16'(out_frame), 16'(out_word)}) begin
        $error("word %h, expected frame %0d word %0d", out_data, out_frame, out_word);
        errors++;
      end
      if (out_last !== (out_word == length[out_frame] - 1)) begin
        $error("out_last %b on frame %0d word %0d", out_last, out_frame, out_word);
        errors++;
      end
      if (out_last) begin
        out_frame <= out_frame + 1;
        out_word <= 0;
      end else begin
        out_word <= out_word + 1;
      end
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      frames_out <= 0;
    end else if (ev_frame_out) begin
      frames_out <= frames_out + 1;
    end
  end

  // out_valid low during reset
  always @(negedge clk or negedge rst_n) begin
    #0.05;
    if (!rst_n && out_valid) begin
      $error("out_valid high during reset");
      errors++;
    end
  end

  task automatic run_until(input int frame, input int limit);
    int cycles;
    cycles = 0;
    while (out_frame < frame && cycles < limit) begin
      @(posedge clk);
      cycles++;
    end
    if (out_frame < frame) begin
      $error("stalled at frame %0d word %0d", out_frame, out_word);
      errors++;
    end
  endtask

  initial begin
    for (int n = 0; n < FRAMES; n++) begin
      length[n] = $urandom_range(1, 40);
    end
    repeat (5) @(posedge clk);
    #0.3;
    rst_n = 1'b1;

    // full rate, then random rates on both sides
    source_rate = 100;
    sink_rate = 100;
    run_until(16, 5000);
    source_rate = 50;
    sink_rate = 40;
    run_until(50, 20000);
    source_rate = 100;
    sink_rate = 20;
    run_until(60, 20000);

    // core reset in mid-frame, the sources restart and so must the collector
    repeat ($urandom_range(20)) @(posedge clk);
    #0.2;
    rst_n = 1'b0;
    repeat (45) @(posedge clk);
    #0.3;
    rst_n = 1'b1;
    source_rate = 70;
    sink_rate = 70;
    run_until(FRAMES, 40000);
    repeat (100) @(posedge clk);

    if (out_frame != FRAMES || out_word != 0) begin
      $error("ended at frame %0d word %0d", out_frame, out_word);
      errors++;
    end
    if (frames_out != FRAMES) begin
      $error("counted %0d frames out, expected %0d", frames_out, FRAMES);
      errors++;
    end
    if (errors != 0) begin
      $fatal(1, "coll_merge_tb: FAIL, %0d errors", errors);
    end
    $display("coll_merge_tb: PASS, %0d words, %0d frames after the reset", words, frames_out);
    $finish;
  end

  initial begin
    #1ms;
    $fatal(1, "coll_merge_tb: FAIL, time-out");
  end

endmodule
