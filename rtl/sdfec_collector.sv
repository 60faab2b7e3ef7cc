module sdfec_collector (
  input  logic             clk,
  input  logic             reset,
  input  logic [7:0]       tile_valid,
  output logic [7:0]       tile_ready,
  input  logic [7:0][31:0] tile_data,
  input  logic [7:0]       tile_last,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [31:0]      out_data,
  output logic             out_last,
  output logic             ev_frame_out
);

  localparam int WORD_W = 33;

  // merge tree in heap order: node n takes nodes 2n and 2n+1, leaf 8+t is
  // tile t and node 1 drives the east ports
  logic [15:1]              valid;
  logic [15:1]              ready;
  logic [15:1][WORD_W-1:0]  word;
  logic                     root_valid;

  // tile side buffers
  for (genvar t = 0; t < 8; t++) begin : g_leaf
    stream_skid #(
      .WIDTH (WORD_W)
    ) u_skid (
      .clk       (clk),
      .reset     (reset),
      .in_valid  (tile_valid[t]),
      .in_ready  (tile_ready[t]),
      .in_data   ({tile_last[t], tile_data[t]}),
      .out_valid (valid[8+t]),
      .out_ready (ready[8+t]),
      .out_data  (word[8+t])
    );
  end

  // each node takes whole frames from its two sides in turn, one frame a
  // side at the first level, two at the second and four at the root
  for (genvar n = 1; n < 8; n++) begin : g_node
    localparam int LEVEL_BITS = (n >= 4) ? 1 : (n >= 2) ? 2 : 3;

    logic [LEVEL_BITS-1:0] frames;
    logic                  side;
    logic                  merge_valid;
    logic                  merge_ready;
    logic [WORD_W-1:0]     merge_word;

    assign side = frames[LEVEL_BITS-1];
    assign merge_valid = side ? valid[2*n+1] : valid[2*n];
    assign merge_word = side ? word[2*n+1] : word[2*n];
    assign ready[2*n] = merge_ready & ~side;
    assign ready[2*n+1] = merge_ready & side;

    always_ff @(posedge clk) begin
      if (reset) begin
        frames <= '0;
      end else if (merge_valid && merge_ready && merge_word[WORD_W-1]) begin
        frames <= frames + 1'b1;
      end
    end

    stream_skid #(
      .WIDTH (WORD_W)
    ) u_skid (
      .clk       (clk),
      .reset     (reset),
      .in_valid  (merge_valid),
      .in_ready  (merge_ready),
      .in_data   (merge_word),
      .out_valid (valid[n]),
      .out_ready (ready[n]),
      .out_data  (word[n])
    );
  end

  // east ports
  assign root_valid = valid[1];
  assign ready[1] = out_ready;
  assign out_valid = root_valid & ~reset;
  assign out_data = word[1][31:0];
  // last is qualified by the gated valid, so that the reset clears both at once
  assign out_last = out_valid & word[1][32];

  always_ff @(posedge clk) begin
    if (reset) begin
      ev_frame_out <= 1'b0;
    end else begin
      ev_frame_out <= root_valid & out_ready & out_last;
    end
  end

endmodule
