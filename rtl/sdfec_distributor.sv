module sdfec_distributor (
  input  logic        clk,
  input  logic        reset,
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [63:0] in_data,
  input  logic        in_last,
  output logic [7:0]  tile_valid,
  input  logic [7:0]  tile_ready,
  output logic [63:0] tile_data,
  output logic        tile_last,
  output logic        ev_frame_in,
  output logic        ev_framing_error
);

  localparam int BEAT_W = 65;
  localparam int SPINE_W = BEAT_W + 8;
  localparam logic [9:0] LAST_BEAT = 10'(sdfec_pkg::FRAME_BEATS - 1);

  logic               skid_ready;
  logic               beat_valid;
  logic               beat_ready;
  logic [BEAT_W-1:0]  beat;
  logic               beat_last;
  logic               beat_fire;
  logic [9:0]         beat_count;
  logic               at_end;
  logic               discard;
  logic [7:0]         target;
  logic               frame_good;
  logic               frame_bad;
  logic               near_valid;
  logic               near_ready;
  logic [SPINE_W-1:0] near;
  logic               far_valid;
  logic               far_ready;
  logic [SPINE_W-1:0] far;
  logic [7:0]         far_target;

  // west port buffer
  assign in_ready = skid_ready & ~reset;

  stream_skid #(
    .WIDTH (BEAT_W)
  ) u_in_skid (
    .clk       (clk),
    .reset     (reset),
    .in_valid  (in_valid),
    .in_ready  (skid_ready),
    .in_data   ({in_last, in_data}),
    .out_valid (beat_valid),
    .out_ready (beat_ready),
    .out_data  (beat)
  );

  // framing on in_last
  assign beat_last = beat[BEAT_W-1];
  assign beat_fire = beat_valid & beat_ready;
  assign at_end = (beat_count == LAST_BEAT);
  assign frame_good = beat_fire & ~discard & beat_last & at_end;
  assign frame_bad = beat_fire & ~discard & (beat_last ^ at_end);

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_count <= '0;
      discard <= 1'b0;
      target <= 8'd1;
      ev_frame_in <= 1'b0;
      ev_framing_error <= 1'b0;
    end else begin
      if (beat_fire) begin
        if (beat_last || at_end) begin
          beat_count <= '0;
        end else if (!discard) begin
          beat_count <= beat_count + 10'd1;
        end
        if (beat_last) begin
          discard <= 1'b0;
        end else if (at_end && !discard) begin
          discard <= 1'b1;
        end
      end
      if (frame_good) begin
        target <= {target[6:0], target[7]};
      end
      ev_frame_in <= frame_good;
      ev_framing_error <= frame_bad;
    end
  end

  // spine, the beat carries its target tile
  stream_skid #(
    .WIDTH (SPINE_W)
  ) u_spine_near (
    .clk       (clk),
    .reset     (reset),
    .in_valid  (beat_valid),
    .in_ready  (beat_ready),
    .in_data   ({target, beat}),
    .out_valid (near_valid),
    .out_ready (near_ready),
    .out_data  (near)
  );

  stream_skid #(
    .WIDTH (SPINE_W)
  ) u_spine_far (
    .clk       (clk),
    .reset     (reset),
    .in_valid  (near_valid),
    .in_ready  (near_ready),
    .in_data   (near),
    .out_valid (far_valid),
    .out_ready (far_ready),
    .out_data  (far)
  );

  assign far_target = far[SPINE_W-1:BEAT_W];
  assign far_ready = |(far_target & tile_ready);
  assign tile_valid = far_target & {8{far_valid}};
  assign tile_data = far[63:0];
  assign tile_last = far[64];

endmodule
