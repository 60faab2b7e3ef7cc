module sdfec (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [63:0] in_data,
  input  logic        in_last,
  output logic        out_valid,
  input  logic        out_ready,
  output logic [31:0] out_data,
  output logic        out_last,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  output logic        ring_in_ready,
  input  logic        ring_in_first,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic        ring_out_first,
  output logic [7:0]  ring_out_data,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out
);

  logic             core_reset;
  logic             ring_reset;
  logic [7:0]       load_valid;
  logic [7:0]       load_ready;
  logic [63:0]      load_data;
  logic             load_last;
  logic [7:0]       unload_valid;
  logic [7:0]       unload_ready;
  logic [7:0][31:0] unload_data;
  logic [7:0]       unload_last;
  logic             ev_frame_in;
  logic             ev_frame_out;
  logic             ev_framing_error;
  logic             host_valid;
  logic             host_first;
  logic [7:0]       host_data;
  logic             reg_valid;
  logic             reg_write;
  logic [7:0]       reg_addr;
  logic [31:0]      reg_wdata;
  logic [31:0]      reg_rdata;
  logic             reg_error;

  // ring links in ring order, link 0 leaves the top node and link 8 returns
  logic [8:0]       link_valid;
  logic [8:0]       link_first;
  logic [8:0][7:0]  link_data;

  // ring scan chain through the tiles in ring order
  logic [8:0]       ring_scan;

  // reset roots
  sdfec_reset_sync u_core_reset (
    .clk    (clk),
    .arst_n (rst_n),
    .reset  (core_reset)
  );

  sdfec_reset_sync u_ring_reset (
    .clk    (ring_clk),
    .arst_n (ring_rst_n),
    .reset  (ring_reset)
  );

  // input stream
  sdfec_distributor u_distributor (
    .clk              (clk),
    .reset            (core_reset),
    .in_valid         (in_valid),
    .in_ready         (in_ready),
    .in_data          (in_data),
    .in_last          (in_last),
    .tile_valid       (load_valid),
    .tile_ready       (load_ready),
    .tile_data        (load_data),
    .tile_last        (load_last),
    .ev_frame_in      (ev_frame_in),
    .ev_framing_error (ev_framing_error)
  );

  // output stream
  sdfec_collector u_collector (
    .clk          (clk),
    .reset        (core_reset),
    .tile_valid   (unload_valid),
    .tile_ready   (unload_ready),
    .tile_data    (unload_data),
    .tile_last    (unload_last),
    .out_valid    (out_valid),
    .out_ready    (out_ready),
    .out_data     (out_data),
    .out_last     (out_last),
    .ev_frame_out (ev_frame_out)
  );

  // top ring node
  sdfec_ring_host u_ring_host (
    .ring_clk       (ring_clk),
    .ring_reset     (ring_reset),
    .ring_in_valid  (ring_in_valid),
    .ring_in_ready  (ring_in_ready),
    .ring_in_first  (ring_in_first),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_first (ring_out_first),
    .ring_out_data  (ring_out_data),
    .link_out_valid (host_valid),
    .link_out_first (host_first),
    .link_out_data  (host_data),
    .return_valid   (link_valid[8]),
    .return_first   (link_first[8]),
    .return_data    (link_data[8])
  );

  sdfec_ring_node u_ring_node (
    .ring_clk       (ring_clk),
    .ring_reset     (ring_reset),
    .clk            (clk),
    .core_reset     (core_reset),
    .link_in_valid  (host_valid),
    .link_in_first  (host_first),
    .link_in_data   (host_data),
    .link_out_valid (link_valid[0]),
    .link_out_first (link_first[0]),
    .link_out_data  (link_data[0]),
    .reg_valid      (reg_valid),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata),
    .reg_error      (reg_error)
  );

  sdfec_top_regs u_top_regs (
    .clk              (clk),
    .reset            (core_reset),
    .reg_valid        (reg_valid),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_rdata        (reg_rdata),
    .reg_error        (reg_error),
    .ev_frame_in      (ev_frame_in),
    .ev_frame_out     (ev_frame_out),
    .ev_framing_error (ev_framing_error)
  );

  assign ring_scan[0] = scan_in[8];
  assign scan_out[8] = ring_scan[8];


  // tile 0
  sdfec_tile u_tile0 (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .in_valid       (load_valid[0]),
    .in_ready       (load_ready[0]),
    .in_data        (load_data),
    .in_last        (load_last),
    .out_valid      (unload_valid[0]),
    .out_ready      (unload_ready[0]),
    .out_data       (unload_data[0]),
    .out_last       (unload_last[0]),
    .ring_in_valid  (link_valid[0]),
    .ring_in_first  (link_first[0]),
    .ring_in_data   (link_data[0]),
    .ring_out_valid (link_valid[1]),
    .ring_out_first (link_first[1]),
    .ring_out_data  (link_data[1]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        ({ring_scan[0], scan_in[0]}),
    .scan_out       ({ring_scan[1], scan_out[0]})
  );

  // tile 1
  sdfec_tile u_tile1 (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .in_valid       (load_valid[1]),
    .in_ready       (load_ready[1]),
    .in_data        (load_data),
    .in_last        (load_last),
    .out_valid      (unload_valid[1]),
    .out_ready      (unload_ready[1]),
    .out_data       (unload_data[1]),
    .out_last       (unload_last[1]),
    .ring_in_valid  (link_valid[1]),
    .ring_in_first  (link_first[1]),
    .ring_in_data   (link_data[1]),
    .ring_out_valid (link_valid[2]),
    .ring_out_first (link_first[2]),
    .ring_out_data  (link_data[2]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        ({ring_scan[1], scan_in[1]}),
    .scan_out       ({ring_scan[2], scan_out[1]})
  );

  // tile 2
  sdfec_tile u_tile2 (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .in_valid       (load_valid[2]),
    .in_ready       (load_ready[2]),
    .in_data        (load_data),
    .in_last        (load_last),
    .out_valid      (unload_valid[2]),
    .out_ready      (unload_ready[2]),
    .out_data       (unload_data[2]),
    .out_last       (unload_last[2]),
    .ring_in_valid  (link_valid[2]),
    .ring_in_first  (link_first[2]),
    .ring_in_data   (link_data[2]),
    .ring_out_valid (link_valid[3]),
    .ring_out_first (link_first[3]),
    .ring_out_data  (link_data[3]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        ({ring_scan[2], scan_in[2]}),
    .scan_out       ({ring_scan[3], scan_out[2]})
  );

  // tile 3
  sdfec_tile u_tile3 (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .in_valid       (load_valid[3]),
    .in_ready       (load_ready[3]),
    .in_data        (load_data),
    .in_last        (load_last),
    .out_valid      (unload_valid[3]),
    .out_ready      (unload_ready[3]),
    .out_data       (unload_data[3]),
    .out_last       (unload_last[3]),
    .ring_in_valid  (link_valid[3]),
    .ring_in_first  (link_first[3]),
    .ring_in_data   (link_data[3]),
    .ring_out_valid (link_valid[4]),
    .ring_out_first (link_first[4]),
    .ring_out_data  (link_data[4]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        ({ring_scan[3], scan_in[3]}),
    .scan_out       ({ring_scan[4], scan_out[3]})
  );

  // tile 4
  sdfec_tile u_tile4 (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .in_valid       (load_valid[4]),
    .in_ready       (load_ready[4]),
    .in_data        (load_data),
    .in_last        (load_last),
    .out_valid      (unload_valid[4]),
    .out_ready      (unload_ready[4]),
    .out_data       (unload_data[4]),
    .out_last       (unload_last[4]),
    .ring_in_valid  (link_valid[7]),
    .ring_in_first  (link_first[7]),
    .ring_in_data   (link_data[7]),
    .ring_out_valid (link_valid[8]),
    .ring_out_first (link_first[8]),
    .ring_out_data  (link_data[8]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        ({ring_scan[7], scan_in[4]}),
    .scan_out       ({ring_scan[8], scan_out[4]})
  );

  // tile 5
  sdfec_tile u_tile5 (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .in_valid       (load_valid[5]),
    .in_ready       (load_ready[5]),
    .in_data        (load_data),
    .in_last        (load_last),
    .out_valid      (unload_valid[5]),
    .out_ready      (unload_ready[5]),
    .out_data       (unload_data[5]),
    .out_last       (unload_last[5]),
    .ring_in_valid  (link_valid[6]),
    .ring_in_first  (link_first[6]),
    .ring_in_data   (link_data[6]),
    .ring_out_valid (link_valid[7]),
    .ring_out_first (link_first[7]),
    .ring_out_data  (link_data[7]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        ({ring_scan[6], scan_in[5]}),
    .scan_out       ({ring_scan[7], scan_out[5]})
  );

  // tile 6
  sdfec_tile u_tile6 (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .in_valid       (load_valid[6]),
    .in_ready       (load_ready[6]),
    .in_data        (load_data),
    .in_last        (load_last),
    .out_valid      (unload_valid[6]),
    .out_ready      (unload_ready[6]),
    .out_data       (unload_data[6]),
    .out_last       (unload_last[6]),
    .ring_in_valid  (link_valid[5]),
    .ring_in_first  (link_first[5]),
    .ring_in_data   (link_data[5]),
    .ring_out_valid (link_valid[6]),
    .ring_out_first (link_first[6]),
    .ring_out_data  (link_data[6]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        ({ring_scan[5], scan_in[6]}),
    .scan_out       ({ring_scan[6], scan_out[6]})
  );

  // tile 7
  sdfec_tile u_tile7 (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .in_valid       (load_valid[7]),
    .in_ready       (load_ready[7]),
    .in_data        (load_data),
    .in_last        (load_last),
    .out_valid      (unload_valid[7]),
    .out_ready      (unload_ready[7]),
    .out_data       (unload_data[7]),
    .out_last       (unload_last[7]),
    .ring_in_valid  (link_valid[4]),
    .ring_in_first  (link_first[4]),
    .ring_in_data   (link_data[4]),
    .ring_out_valid (link_valid[5]),
    .ring_out_first (link_first[5]),
    .ring_out_data  (link_data[5]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        ({ring_scan[4], scan_in[7]}),
    .scan_out       ({ring_scan[5], scan_out[7]})
  );

endmodule
