module sdfec_tile
  import sdfec_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [63:0] in_data,
  input  logic        in_last,
  output logic        out_valid,
  input  logic        out_ready,
  output logic [31:0] out_data,
  output logic        out_last,
  input  logic        ring_in_valid,
  input  logic        ring_in_first,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic        ring_out_first,
  output logic [7:0]  ring_out_data,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out
);

  // read command of a codeword's first beat to its cw_start: memory and output
  // register 2, rotation 1, scaling 1, combination 1, 15 beats, list close 2
  localparam int FRONT_LATENCY = 22;

  // read command to write command of every symbol, with one register before the memories
  localparam int WRITE_DELAY = FRONT_LATENCY + SELECT_LATENCY + 1;

  // combined symbols leave chase_front 5 cycles after their read
  localparam int DELAY_DEPTH = WRITE_DELAY - 6;

  // the chains are stitched after placement
  assign scan_out = '0;

  // resets

  logic reset;
  logic ring_reset;

  sdfec_reset_sync u_core_reset (
    .clk    (clk),
    .arst_n (rst_n),
    .reset  (reset)
  );

  sdfec_reset_sync u_ring_reset (
    .clk    (ring_clk),
    .arst_n (ring_rst_n),
    .reset  (ring_reset)
  );

  // register ring and settings

  logic        reg_valid;
  logic        reg_write;
  logic [7:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;
  logic        reg_error;
  logic [19:0] alpha;
  logic [5:0]  beta;
  logic        busy;
  logic        ev_frame;
  logic        ev_frame_fail;
  logic        ev_cw_fail;
  logic        ev_cw_fail_counted;
  logic [2:0]  ev_corrections;

  sdfec_ring_node u_ring_node (
    .ring_clk       (ring_clk),
    .ring_reset     (ring_reset),
    .clk            (clk),
    .core_reset     (reset),
    .link_in_valid  (ring_in_valid),
    .link_in_first  (ring_in_first),
    .link_in_data   (ring_in_data),
    .link_out_valid (ring_out_valid),
    .link_out_first (ring_out_first),
    .link_out_data  (ring_out_data),
    .reg_valid      (reg_valid),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata),
    .reg_error      (reg_error)
  );

  tile_counters u_counters (
    .clk            (clk),
    .reset          (reset),
    .reg_valid      (reg_valid),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata),
    .reg_error      (reg_error),
    .alpha          (alpha),
    .beta           (beta),
    .busy           (busy),
    .ev_frame       (ev_frame),
    .ev_frame_fail  (ev_frame_fail),
    .ev_cw_fail     (ev_cw_fail_counted),
    .ev_corrections (ev_corrections)
  );

  // stream ports

  logic        load_valid;
  logic        load_ready;
  logic [63:0] load_data;
  logic        load_last;
  logic        unload_valid;
  logic        unload_ready;
  logic [31:0] unload_data;
  logic        unload_last;

  stream_skid #(
    .WIDTH (65)
  ) u_in_skid (
    .clk       (clk),
    .reset     (reset),
    .in_valid  (in_valid),
    .in_ready  (in_ready),
    .in_data   ({in_last, in_data}),
    .out_valid (load_valid),
    .out_ready (load_ready),
    .out_data  ({load_last, load_data})
  );

  logic held_last;

  stream_skid #(
    .WIDTH (33)
  ) u_out_skid (
    .clk       (clk),
    .reset     (reset),
    .in_valid  (unload_valid),
    .in_ready  (unload_ready),
    .in_data   ({unload_last, unload_data}),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_data  ({held_last, out_data})
  );

  // the skid data has no reset, so last is qualified to be known after reset
  assign out_last = out_valid & held_last;

  // frame control and memory map

  logic [3:0]       scale;
  logic             use_extrinsic;
  logic [5:0]       frame_beta;
  logic             access_column;
  logic [5:0]       access_row;
  logic [3:0]       access_word;
  logic [1:0]       access_lane;
  logic             channel_write;
  logic             channel_read;
  logic             extrinsic_read;
  logic             write_valid;
  logic [5:0]       write_row;
  logic [3:0]       write_word;
  logic [1:0]       write_lane;
  logic             read_last;
  logic             write_last;
  logic             core_enable;
  logic             lane_valid;
  logic [3:0]       lane_beat;
  logic [3:0][15:0] lane_channel;
  logic [3:0][14:0] lane_extrinsic;
  logic [3:0][13:0] lane_combine;
  logic [3:0][15:0] write_lanes;

  tile_ctrl #(
    .WRITE_DELAY (WRITE_DELAY)
  ) u_ctrl (
    .clk            (clk),
    .reset          (reset),
    .load_valid     (load_valid),
    .load_ready     (load_ready),
    .load_last      (load_last),
    .alpha          (alpha),
    .beta           (beta),
    .scale          (scale),
    .use_extrinsic  (use_extrinsic),
    .frame_beta     (frame_beta),
    .access_column  (access_column),
    .access_row     (access_row),
    .access_word    (access_word),
    .access_lane    (access_lane),
    .channel_write  (channel_write),
    .channel_read   (channel_read),
    .extrinsic_read (extrinsic_read),
    .write_valid    (write_valid),
    .write_row      (write_row),
    .write_word     (write_word),
    .write_lane     (write_lane),
    .read_last      (read_last),
    .write_last     (write_last),
    .unload_lanes   (lane_extrinsic),
    .unload_valid   (unload_valid),
    .unload_ready   (unload_ready),
    .unload_data    (unload_data),
    .unload_last    (unload_last),
    .busy           (busy),
    .core_enable    (core_enable),
    .ev_frame       (ev_frame),
    .ev_frame_fail  (ev_frame_fail)
  );

  logic [3:0]       chan_enable;
  logic [3:0]       chan_write;
  logic [3:0][7:0]  chan_address;
  logic [63:0]      chan_write_data;
  logic [3:0][63:0] chan_read_data;
  logic [7:0]       ext_read_enable;
  logic [7:0][6:0]  ext_read_address;
  logic [7:0][63:0] ext_read_data;
  logic [7:0]       ext_write_enable;
  logic [7:0][6:0]  ext_write_address;
  logic [7:0][63:0] ext_write_data;
  logic [7:0][63:0] ext_write_mask;

  tile_bank_map u_bank_map (
    .clk               (clk),
    .reset             (reset),
    .access_column     (access_column),
    .access_row        (access_row),
    .access_word       (access_word),
    .access_lane       (access_lane),
    .channel_write     (channel_write),
    .channel_read      (channel_read),
    .extrinsic_read    (extrinsic_read),
    .load_data         (load_data),
    .write_valid       (write_valid),
    .write_column      (access_column),
    .write_row         (write_row),
    .write_word        (write_word),
    .write_lane        (write_lane),
    .write_lanes       (write_lanes),
    .chan_enable       (chan_enable),
    .chan_write        (chan_write),
    .chan_address      (chan_address),
    .chan_write_data   (chan_write_data),
    .chan_read_data    (chan_read_data),
    .ext_read_enable   (ext_read_enable),
    .ext_read_address  (ext_read_address),
    .ext_read_data     (ext_read_data),
    .ext_write_enable  (ext_write_enable),
    .ext_write_address (ext_write_address),
    .ext_write_data    (ext_write_data),
    .ext_write_mask    (ext_write_mask),
    .lane_valid        (lane_valid),
    .lane_beat         (lane_beat),
    .lane_channel      (lane_channel),
    .lane_extrinsic    (lane_extrinsic)
  );

  // memories

  sram_sp_256x64 u_chan [3:0] (
    .clk        (clk),
    .enable     (chan_enable),
    .write      (chan_write),
    .address    (chan_address),
    .write_data ({4{chan_write_data}}),
    .read_data  (chan_read_data)
  );

  // the checks wait for the reset to act, since flip-flops start in any state
  logic check_reset;

  assign check_reset = reset || !rst_n;

  sram_1r1w_128x64 u_ext [7:0] (
    .clk           (clk),
    .reset         (check_reset),
    .read_enable   (ext_read_enable),
    .read_address  (ext_read_address),
    .read_data     (ext_read_data),
    .write_enable  (ext_write_enable),
    .write_address (ext_write_address),
    .write_data    (ext_write_data),
    .write_mask    (ext_write_mask)
  );

  // decoder core, clocked only while a frame decodes

  logic core_clk;
  logic core_gate_enable;
  logic core_fresh;

  assign core_gate_enable = core_enable || reset;

  clock_gate u_core_gate (
    .clk       (clk),
    .enable    (core_gate_enable),
    .test_mode (test_mode),
    .gclk      (core_clk)
  );

  // an event from the core counts only in the cycle after a core clock edge, because a
  // stopped core holds its last value
  always_ff @(posedge clk) begin
    core_fresh <= core_gate_enable;
  end

  assign ev_cw_fail_counted = ev_cw_fail && core_fresh;

  logic [3:0][7:0]                      symbol_x;
  logic [3:0][2:0]                      symbol_w;
  logic [3:0][7:0]                      delayed_x;
  logic [3:0][2:0]                      delayed_w;
  logic                                 cw_start;
  logic [TEST_PATTERNS-1:0][31:0]       tp_syndrome;
  logic [TEST_PATTERNS-1:0][8:0]        flip_metric;
  logic [LRP_COUNT-1:0][5:0]            lrp_pos;
  logic [59:0][5:0]                     sym_rel;
  logic [14:0][5:0]                     lane_rel;
  logic [TEST_PATTERNS-1:0]             dec_ok;
  logic [TEST_PATTERNS-1:0][1:0]        root_valid;
  logic [TEST_PATTERNS-1:0][1:0][5:0]   root_pos;
  logic [TEST_PATTERNS-1:0][1:0][5:0]   root_rel;
  logic [TEST_PATTERNS-1:0][7:0]        lambda1;
  logic [TEST_PATTERNS-1:0][1:0][7:0]   omega;
  logic                                 wb_valid;
  logic [3:0]                           wb_flip;
  logic [3:0][7:0]                      wb_err;
  logic [3:0][5:0]                      wb_rel;
  logic                                 wb_fail;

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      lane_combine[l] = lane_extrinsic[l][13:0];
    end
  end

  chase_front #(
    .TEST_PATTERNS (TEST_PATTERNS)
  ) u_front (
    .clk            (core_clk),
    .reset          (reset),
    .scale          (scale),
    .use_extrinsic  (use_extrinsic),
    .lane_valid     (lane_valid),
    .lane_beat      (lane_beat),
    .lane_channel   (lane_channel),
    .lane_extrinsic (lane_combine),
    .symbol_x       (symbol_x),
    .symbol_w       (symbol_w),
    .cw_start       (cw_start),
    .tp_syndrome    (tp_syndrome),
    .flip_metric    (flip_metric),
    .lrp_pos        (lrp_pos),
    .sym_rel        (sym_rel)
  );

  symbol_delay #(
    .WIDTH (44),
    .DEPTH (DELAY_DEPTH)
  ) u_delay (
    .clk      (core_clk),
    .in_data  ({symbol_w, symbol_x}),
    .out_data ({delayed_w, delayed_x})
  );

  pattern_decoder u_decoder [TEST_PATTERNS-1:0] (
    .clk        (core_clk),
    .reset      (reset),
    .cw_start   (cw_start),
    .syndrome   (tp_syndrome),
    .lane_rel   (lane_rel),
    .dec_ok     (dec_ok),
    .root_valid (root_valid),
    .root_pos   (root_pos),
    .root_rel   (root_rel),
    .lambda1    (lambda1),
    .omega      (omega)
  );

  chase_select #(
    .TEST_PATTERNS (TEST_PATTERNS)
  ) u_select (
    .clk         (core_clk),
    .reset       (reset),
    .cw_start    (cw_start),
    .flip_metric (flip_metric),
    .lrp_pos     (lrp_pos),
    .sym_rel     (sym_rel),
    .beta        (frame_beta),
    .lane_rel    (lane_rel),
    .dec_ok      (dec_ok),
    .root_valid  (root_valid),
    .root_pos    (root_pos),
    .root_rel    (root_rel),
    .lambda1     (lambda1),
    .omega       (omega),
    .wb_valid    (wb_valid),
    .wb_flip     (wb_flip),
    .wb_err      (wb_err),
    .wb_rel      (wb_rel),
    .wb_fail     (wb_fail),
    .ev_cw_fail  (ev_cw_fail)
  );

  // extrinsic words: D = x, its bit w inverted on a flip, plus the error value

  logic [2:0] corrections;

  always_ff @(posedge clk) begin
    logic [7:0] change;
    logic [2:0] count;
    count = '0;
    for (int l = 0; l < 4; l++) begin
      change = wb_err[l] ^ (wb_flip[l] ? 8'h01 << delayed_w[l] : 8'h00);
      write_lanes[l] <= {1'b0, wb_fail, wb_rel[l], delayed_x[l] ^ change};
      count += 3'(|change);
    end
    corrections <= count;
  end

  assign ev_corrections = write_valid ? corrections : 3'd0;

  // schedule checks

  // a core reset cancels the writes of the reads before it, and the next frame's first
  // write comes more than WRITE_DELAY cycles after the reset
  write_drain: assert property (@(posedge clk) disable iff (check_reset)
    core_enable |-> write_last == $past(read_last, WRITE_DELAY))
    else $error("a codeword's last write is not %0d cycles after its last read", WRITE_DELAY);

  drain_bound: assert property (@(posedge clk) WRITE_DELAY <= MAX_DRAIN)
    else $error("write delay %0d exceeds the drain bound %0d", WRITE_DELAY, MAX_DRAIN);

  write_beats: assert property (@(posedge clk) disable iff (check_reset)
    write_valid == $past(wb_valid && core_fresh))
    else $error("write-back beat out of the write schedule");

  front_schedule: assert property (@(posedge clk) disable iff (check_reset)
    cw_start == $past(read_last, FRONT_LATENCY - CW_BEATS + 1))
    else $error("cw_start is not %0d cycles after the codeword's first read", FRONT_LATENCY);

endmodule
