module tile_bank_map (
  input  logic                 clk,
  input  logic                 reset,

  // load write, half-iteration read or unload read
  input  logic                 access_column,
  input  logic [5:0]           access_row,
  input  logic [3:0]           access_word,
  input  logic [1:0]           access_lane,
  input  logic                 channel_write,
  input  logic                 channel_read,
  input  logic                 extrinsic_read,
  input  logic [63:0]          load_data,

  // extrinsic write-back
  input  logic                 write_valid,
  input  logic                 write_column,
  input  logic [5:0]           write_row,
  input  logic [3:0]           write_word,
  input  logic [1:0]           write_lane,
  input  logic [3:0][15:0]     write_lanes,

  // channel memories
  output logic [3:0]           chan_enable,
  output logic [3:0]           chan_write,
  output logic [3:0][7:0]      chan_address,
  output logic [63:0]          chan_write_data,
  input  logic [3:0][63:0]     chan_read_data,

  // extrinsic memories
  output logic [7:0]           ext_read_enable,
  output logic [7:0][6:0]      ext_read_address,
  input  logic [7:0][63:0]     ext_read_data,
  output logic [7:0]           ext_write_enable,
  output logic [7:0][6:0]      ext_write_address,
  output logic [7:0][63:0]     ext_write_data,
  output logic [7:0][63:0]     ext_write_mask,

  // symbols in codeword order
  output logic                 lane_valid,
  output logic [3:0]           lane_beat,
  output logic [3:0][15:0]     lane_channel,
  output logic [3:0][14:0]     lane_extrinsic
);

  // word (r, C) lives in bank (r + C) mod 4 at address 4r + C div 4, and a column beat
  // takes rows 4q to 4q+3 of one C from the four banks
  function automatic logic [7:0] bank_address(
    input logic       column,
    input logic [5:0] row,
    input logic [3:0] word,
    input logic [1:0] bank
  );
    logic [1:0] row_low;
    row_low = column ? bank - word[1:0] : row[1:0];
    return {row[5:2], row_low, word[3:2]};
  endfunction

  logic [1:0] access_bank;
  logic [1:0] write_bank;
  logic [3:0] access_hit;
  logic [3:0] write_hit;
  logic [3:0][7:0] access_address;
  logic [3:0][7:0] write_address;

  assign access_bank = access_row[1:0] + access_word[1:0];
  assign write_bank = write_row[1:0] + write_word[1:0];

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      access_hit[b] = access_column || access_bank == 2'(b);
      write_hit[b] = write_column || write_bank == 2'(b);
      access_address[b] = bank_address(access_column, access_row, access_word, 2'(b));
      write_address[b] = bank_address(write_column, write_row, write_word, 2'(b));
    end
  end

  // channel banks

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      chan_enable[b] = (channel_write || channel_read) && access_hit[b];
      chan_write[b] = channel_write;
      chan_address[b] = access_address[b];
    end
  end

  assign chan_write_data = load_data;

  // extrinsic banks, bank b in memories 2b (addresses 0 to 127) and 2b+1

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      for (int half = 0; half < 2; half++) begin
        ext_read_enable[2 * b + half] = extrinsic_read && access_hit[b]
          && access_address[b][7] == 1'(half);
        ext_read_address[2 * b + half] = access_address[b][6:0];
        ext_write_enable[2 * b + half] = write_valid && write_hit[b]
          && write_address[b][7] == 1'(half);
        ext_write_address[2 * b + half] = write_address[b][6:0];
      end
    end
  end

  // a column write sets the one lane of the column in four words
  always_comb begin
    logic [1:0] source;
    for (int b = 0; b < 4; b++) begin
      source = 2'(b) - write_word[1:0];
      for (int half = 0; half < 2; half++) begin
        for (int l = 0; l < 4; l++) begin
          if (write_column) begin
            ext_write_data[2 * b + half][16 * l +: 16] = write_lanes[source];
            ext_write_mask[2 * b + half][16 * l +: 16] = {16{write_lane == 2'(l)}};
          end else begin
            ext_write_data[2 * b + half][16 * l +: 16] = write_lanes[l];
            ext_write_mask[2 * b + half][16 * l +: 16] = '1;
          end
        end
      end
    end
  end

  // read pipeline to the memory output registers

  logic [1:0]      read_valid;
  logic [1:0][3:0] read_beat;
  logic            read_column;
  logic [1:0]      read_select;
  logic [1:0]      read_lane;
  logic            read_upper;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= '0;
    end else begin
      read_valid <= {read_valid[0], channel_read};
    end
  end

  always_ff @(posedge clk) begin
    read_beat <= {read_beat[0], access_column ? access_row[5:2] : access_word};
    read_column <= access_column;
    read_select <= access_column ? access_word[1:0] : access_bank;
    read_lane <= access_lane;
    read_upper <= access_row[5];
  end

  // rotation into codeword order: a row takes the four lanes of one bank, a column
  // takes its lane from four banks, row 4q+m from bank (m + C) mod 4. The choice is
  // decoded a cycle ahead into one flip-flop for each output lane, bank and lane, so
  // that no select drives the whole rotation.

  logic [3:0][3:0][3:0] route;
  logic [3:0][3:0][3:0] route_next;
  logic [3:0]           route_upper;

  always_comb begin
    logic bank_hit;
    logic lane_hit;
    for (int m = 0; m < 4; m++) begin
      for (int b = 0; b < 4; b++) begin
        for (int l = 0; l < 4; l++) begin
          if (read_column) begin
            bank_hit = 2'(b) == 2'(m) + read_select;
            lane_hit = 2'(l) == read_lane;
          end else begin
            bank_hit = 2'(b) == read_select;
            lane_hit = l == m;
          end
          route_next[m][b][l] = bank_hit && lane_hit;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    route <= route_next;
    route_upper <= {4{read_upper}};
  end

  logic [3:0][63:0] ext_bank_data;
  logic [3:0][15:0] lane_channel_next;
  logic [3:0][14:0] lane_extrinsic_next;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      ext_bank_data[b] = route_upper[b] ? ext_read_data[2 * b + 1] : ext_read_data[2 * b];
    end
    for (int m = 0; m < 4; m++) begin
      lane_channel_next[m] = '0;
      lane_extrinsic_next[m] = '0;
      for (int b = 0; b < 4; b++) begin
        for (int l = 0; l < 4; l++) begin
          lane_channel_next[m] |= {16{route[m][b][l]}} & chan_read_data[b][16 * l +: 16];
          lane_extrinsic_next[m] |= {15{route[m][b][l]}} & ext_bank_data[b][16 * l +: 15];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      lane_valid <= 1'b0;
    end else begin
      lane_valid <= read_valid[1];
    end
  end

  always_ff @(posedge clk) begin
    lane_beat <= read_beat[1];
    lane_channel <= lane_channel_next;
    lane_extrinsic <= lane_extrinsic_next;
  end

endmodule
