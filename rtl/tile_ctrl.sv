module tile_ctrl
  import sdfec_pkg::*;
#(
  parameter int WRITE_DELAY = 45
) (
  input  logic             clk,
  input  logic             reset,

  // load stream
  input  logic             load_valid,
  output logic             load_ready,
  input  logic             load_last,

  // settings
  input  logic [19:0]      alpha,
  input  logic [5:0]       beta,
  output logic [3:0]       scale,
  output logic             use_extrinsic,
  output logic [5:0]       frame_beta,

  // memory accesses
  output logic             access_column,
  output logic [5:0]       access_row,
  output logic [3:0]       access_word,
  output logic [1:0]       access_lane,
  output logic             channel_write,
  output logic             channel_read,
  output logic             extrinsic_read,
  output logic             write_valid,
  output logic [5:0]       write_row,
  output logic [3:0]       write_word,
  output logic [1:0]       write_lane,
  output logic             read_last,
  output logic             write_last,

  // unload stream
  input  logic [3:0][14:0] unload_lanes,
  output logic             unload_valid,
  input  logic             unload_ready,
  output logic [31:0]      unload_data,
  output logic             unload_last,

  // status and events
  output logic             busy,
  output logic             core_enable,
  output logic             ev_frame,
  output logic             ev_frame_fail
);

  localparam int ROWS = CW_LEN;
  localparam int WORDS = CW_BEATS;
  localparam int OUT_ROWS = 56;
  localparam int OUT_WORDS = 14;
  localparam int READ_CYCLES = CW_LEN * CW_BEATS;
  localparam int PHASE_CYCLES = READ_CYCLES + WRITE_DELAY;

  // unload read, memory output register and rotation register
  localparam int UNLOAD_LATENCY = 3;

  typedef enum logic [1:0] {
    LOAD,
    DISCARD,
    DECODE,
    UNLOAD
  } state_t;

  state_t state;
  state_t state_next;

  // row order steps the word, then the row, and column order steps four rows, then the
  // word, then the lane
  function automatic logic [11:0] advance(
    input logic       column,
    input logic [5:0] row,
    input logic [3:0] word,
    input logic [1:0] lane
  );
    logic [5:0] row_next;
    logic [3:0] word_next;
    logic [1:0] lane_next;
    row_next = row;
    word_next = word;
    lane_next = lane;
    if (!column) begin
      if (word == 4'(WORDS - 1)) begin
        word_next = '0;
        row_next = row + 6'd1;
      end else begin
        word_next = word + 4'd1;
      end
    end else if (row == 6'(ROWS - 4)) begin
      row_next = '0;
      if (word == 4'(WORDS - 1)) begin
        word_next = '0;
        lane_next = lane + 2'd1;
      end else begin
        word_next = word + 4'd1;
      end
    end else begin
      row_next = row + 6'd4;
    end
    return {row_next, word_next, lane_next};
  endfunction

  logic        beat_fire;
  logic        at_frame_end;
  logic [2:0]  half;
  logic [12:0] phase_cycle;
  logic        reading;
  logic        writing;
  logic [19:0] frame_alpha;
  logic        phase_end;
  logic        unload_fetch;
  logic        unload_fetch_end;
  logic        unload_done;
  logic        squash;
  logic        head_free;
  logic        head_load;
  logic        unload_fail;
  logic        unload_fail_seen;
  logic [UNLOAD_LATENCY-1:0] in_flight;
  logic [5:0]  commit_row;
  logic [3:0]  commit_word;

  assign load_ready = state == LOAD || state == DISCARD;
  assign beat_fire = load_valid && load_ready;
  assign at_frame_end = access_row == 6'(ROWS - 1) && access_word == 4'(WORDS - 1);
  assign phase_end = writing && phase_cycle == 13'(PHASE_CYCLES - 1);

  assign channel_write = beat_fire && state == LOAD;
  assign channel_read = reading;
  assign extrinsic_read = (reading && use_extrinsic) || unload_fetch;
  assign unload_fetch = state == UNLOAD && !unload_fetch_end;

  assign read_last = reading
    && (access_column ? access_row == 6'(ROWS - 4) : access_word == 4'(WORDS - 1));
  assign write_last = writing
    && (access_column ? write_row == 6'(ROWS - 4) : write_word == 4'(WORDS - 1));

  // frame phases

  always_comb begin
    state_next = state;
    case (state)
      LOAD: begin
        if (beat_fire && load_last) begin
          state_next = at_frame_end ? DECODE : LOAD;
        end else if (beat_fire && at_frame_end) begin
          state_next = DISCARD;
        end
      end
      DISCARD: begin
        if (beat_fire && load_last) begin
          state_next = LOAD;
        end
      end
      DECODE: begin
        if (phase_end && half == 3'(HALF_ITERATIONS)) begin
          state_next = UNLOAD;
        end
      end
      UNLOAD: begin
        if (unload_done) begin
          state_next = LOAD;
        end
      end
      default: state_next = LOAD;
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= LOAD;
      core_enable <= 1'b0;
    end else begin
      state <= state_next;
      core_enable <= state_next == DECODE;
    end
  end

  // half-iterations: reads for 900 cycles, writes WRITE_DELAY cycles behind, and the
  // next half-iteration reads in the cycle after the last write

  always_ff @(posedge clk) begin
    if (reset) begin
      half <= '0;
      phase_cycle <= '0;
      reading <= 1'b0;
      writing <= 1'b0;
      access_column <= 1'b0;
      use_extrinsic <= 1'b0;
    end else if (state == LOAD && state_next == DECODE) begin
      half <= 3'd1;
      phase_cycle <= '0;
      reading <= 1'b1;
      access_column <= 1'b0;
      use_extrinsic <= 1'b0;
    end else if (state == DECODE) begin
      phase_cycle <= phase_cycle + 13'd1;
      if (phase_cycle == 13'(READ_CYCLES - 1)) begin
        reading <= 1'b0;
      end
      if (phase_cycle == 13'(WRITE_DELAY - 1)) begin
        writing <= 1'b1;
      end
      if (phase_end) begin
        writing <= 1'b0;
        if (half != 3'(HALF_ITERATIONS)) begin
          half <= half + 3'd1;
          phase_cycle <= '0;
          reading <= 1'b1;
          access_column <= !access_column;
          use_extrinsic <= 1'b1;
        end else begin
          access_column <= 1'b0;
        end
      end
    end
  end

  // settings latch as half-iteration 1 starts

  always_ff @(posedge clk) begin
    if (state == LOAD && state_next == DECODE) begin
      frame_alpha <= alpha;
      frame_beta <= beta;
    end
  end

  // a_n for the next half-iteration n = half + 1
  always_ff @(posedge clk) begin
    if (phase_end) begin
      case (half)
        3'd1: scale <= frame_alpha[3:0];
        3'd2: scale <= frame_alpha[7:4];
        3'd3: scale <= frame_alpha[11:8];
        3'd4: scale <= frame_alpha[15:12];
        default: scale <= frame_alpha[19:16];
      endcase
    end
  end

  // access counters: load beats, half-iteration reads and unload reads

  always_ff @(posedge clk) begin
    if (reset) begin
      access_row <= '0;
      access_word <= '0;
      access_lane <= '0;
    end else begin
      case (state)
        LOAD: begin
          if (beat_fire && (load_last || at_frame_end)) begin
            access_row <= '0;
            access_word <= '0;
          end else if (beat_fire) begin
            {access_row, access_word, access_lane} <=
              advance(1'b0, access_row, access_word, 2'd0);
          end
        end
        DECODE: begin
          if (phase_end) begin
            access_row <= '0;
            access_word <= '0;
            access_lane <= '0;
          end else if (reading) begin
            {access_row, access_word, access_lane} <=
              advance(access_column, access_row, access_word, access_lane);
          end
        end
        UNLOAD: begin
          if (unload_done) begin
            access_row <= '0;
            access_word <= '0;
          end else if (squash) begin
            access_row <= commit_row;
            access_word <= commit_word;
          end else if (unload_fetch) begin
            if (access_word == 4'(OUT_WORDS - 1)) begin
              access_word <= '0;
              access_row <= access_row + 6'd1;
            end else begin
              access_word <= access_word + 4'd1;
            end
          end
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_row <= '0;
      write_word <= '0;
      write_lane <= '0;
    end else if (phase_end) begin
      write_row <= '0;
      write_word <= '0;
      write_lane <= '0;
    end else if (writing) begin
      {write_row, write_word, write_lane} <=
        advance(access_column, write_row, write_word, write_lane);
    end
  end

  assign write_valid = writing;

  // unload: a word the output stage cannot take is dropped with the reads behind it,
  // and the reads restart from that word

  assign head_free = !unload_valid || unload_ready;
  assign squash = in_flight[UNLOAD_LATENCY-1] && !head_free;
  assign head_load = in_flight[UNLOAD_LATENCY-1] && head_free;
  assign unload_done = unload_valid && unload_ready && unload_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      unload_fetch_end <= 1'b0;
      in_flight <= '0;
      commit_row <= '0;
      commit_word <= '0;
      unload_valid <= 1'b0;
      unload_fail_seen <= 1'b0;
    end else begin
      if (state != UNLOAD || squash) begin
        unload_fetch_end <= 1'b0;
      end else if (unload_fetch && access_row == 6'(OUT_ROWS - 1)
                   && access_word == 4'(OUT_WORDS - 1)) begin
        unload_fetch_end <= 1'b1;
      end

      if (squash) begin
        in_flight <= '0;
      end else begin
        in_flight <= {in_flight[UNLOAD_LATENCY-2:0], unload_fetch};
      end

      if (state != UNLOAD) begin
        commit_row <= '0;
        commit_word <= '0;
      end else if (head_load) begin
        if (commit_word == 4'(OUT_WORDS - 1)) begin
          commit_word <= '0;
          commit_row <= commit_row + 6'd1;
        end else begin
          commit_word <= commit_word + 4'd1;
        end
      end

      if (head_load) begin
        unload_valid <= 1'b1;
      end else if (unload_ready) begin
        unload_valid <= 1'b0;
      end

      if (state != UNLOAD) begin
        unload_fail_seen <= 1'b0;
      end else if (unload_valid && unload_ready && unload_fail) begin
        unload_fail_seen <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      for (int l = 0; l < 4; l++) begin
        unload_data[8 * l +: 8] <= unload_lanes[l][7:0];
      end
      unload_fail <= unload_lanes[0][14] | unload_lanes[1][14] | unload_lanes[2][14]
        | unload_lanes[3][14];
      unload_last <= commit_row == 6'(OUT_ROWS - 1) && commit_word == 4'(OUT_WORDS - 1);
    end
  end

  assign ev_frame = unload_done;
  assign ev_frame_fail = unload_done && (unload_fail_seen || unload_fail);

  assign busy = state != LOAD || access_row != '0 || access_word != '0;

endmodule
