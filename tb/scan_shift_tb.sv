`timescale 1ns/1ps

// the tile by default; the top with +define+SCAN_DUT=sdfec and CHAINS = 9
`ifndef SCAN_DUT
`define SCAN_DUT sdfec_tile
`endif

module scan_shift_tb #(
  parameter int CHAINS = 2
);

  localparam real PERIOD_NS = 10.0;
  localparam int PATTERN_EXTRA = 64;

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  // the netlist's scan ports; every other input is held at a known value
  `SCAN_DUT dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .ring_clk       (clk),
    .ring_rst_n     (1'b1),
    .in_valid       (1'b0),
    .in_ready       (),
    .in_data        (64'd0),
    .in_last        (1'b0),
    .out_valid      (),
    .out_ready      (1'b0),
    .out_data       (),
    .out_last       (),
    .ring_in_valid  (1'b0),
    .ring_in_first  (1'b0),
    .ring_in_data   (8'd0),
    .ring_out_valid (),
    .ring_out_first (),
    .ring_out_data  (),
    .scan_en        (1'b1),
    .test_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  int errors = 0;
  int max_length = 100000;
  int seed = 1;
  int length [CHAINS];
  logic inverted [CHAINS];
  logic flushed [CHAINS];
  bit map_given = 1'b0;
  int map_length [CHAINS];
  int map_inverted [CHAINS];
  bit [CHAINS-1:0] in_map = '0;

  // scan_in changes and scan_out is sampled on the falling edge, half a cycle from either clock edge
  task automatic shift(input logic [CHAINS-1:0] value, output logic [CHAINS-1:0] sampled);
    scan_in = value;
    #(PERIOD_NS / 2.0) clk = 1'b1;
    #(PERIOD_NS / 2.0) clk = 1'b0;
    sampled = scan_out;
  endtask

  task automatic read_map(input string path);
    int handle;
    string line;
    int chain;
    int out_chain;
    int flops;
    int inverted_bit;
    string clock;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      errors++;
      $error("scan_shift_tb: no chain map %s", path);
      return;
    end
    while ($fgets(line, handle) != 0) begin
      if (line.substr(0, 5) != "chain ") begin
        continue;
      end
      if ($sscanf(line, "chain scan_in[%d] -> scan_out[%d] clock %s flops %d inverted %d",
                  chain, out_chain, clock, flops, inverted_bit) != 5 || chain != out_chain
          || chain < 0 || chain >= CHAINS) begin
        errors++;
        $error("scan_shift_tb: chain map line not understood: %s", line);
        continue;
      end
      map_length[chain] = flops;
      map_inverted[chain] = inverted_bit;
      in_map[chain] = 1'b1;
    end
    $fclose(handle);
    if (in_map != '1) begin
      errors++;
      $error("scan_shift_tb: chain map %s lacks chains %b", path, ~in_map);
    end
  endtask

  initial begin
    logic [CHAINS-1:0] sampled;
    logic [CHAINS-1:0] bits;
    logic [CHAINS-1:0] history [$];
    logic [CHAINS-1:0] steady;
    int cycle;
    int mismatches [CHAINS];
    string map_path;
    int longest;
    int waiting;

    void'($value$plusargs("max_length=%d", max_length));
    void'($value$plusargs("seed=%d", seed));
    if ($value$plusargs("map=%s", map_path)) begin
      map_given = 1'b1;
      read_map(map_path);
    end

    // flush zeros through every chain
    for (cycle = 0; cycle < max_length; cycle++) begin
      shift('0, sampled);
    end
    steady = sampled;
    for (int chain = 0; chain < CHAINS; chain++) begin
      flushed[chain] = !$isunknown(steady[chain]);
      inverted[chain] = steady[chain];
      length[chain] = 0;
      if (!flushed[chain]) begin
        errors++;
        $error("scan_shift_tb: chain %0d still gives %b after %0d zeros", chain, steady[chain], max_length);
      end
    end

    // ones: each chain's output turns after its length
    history.delete();
    for (cycle = 1; cycle <= max_length; cycle++) begin
      shift('1, sampled);
      history.push_back('1);
      waiting = 0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (flushed[chain] && length[chain] == 0 && sampled[chain] !== steady[chain]) begin
          length[chain] = cycle;
        end
        waiting += flushed[chain] && length[chain] == 0;
      end
      if (waiting == 0) begin
        break;
      end
    end
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (flushed[chain] && length[chain] == 0) begin
        errors++;
        $error("scan_shift_tb: chain %0d never passed a one in %0d cycles", chain, max_length);
      end
      longest = (length[chain] > longest) ? length[chain] : longest;
      $display("scan_shift_tb: chain %0d length %0d inverted %0d", chain, length[chain], inverted[chain]);
      if (map_given && in_map[chain]
          && (length[chain] != map_length[chain] || inverted[chain] != map_inverted[chain][0])) begin
        errors++;
        $error("scan_shift_tb: chain %0d is %0d long, inverted %0d; the map says %0d, inverted %0d",
               chain, length[chain], inverted[chain], map_length[chain], map_inverted[chain]);
      end
    end

    // a random pattern, each bit checked when it leaves its chain
    void'($urandom(seed));
    for (int chain = 0; chain < CHAINS; chain++) begin
      mismatches[chain] = 0;
    end
    for (cycle = 0; cycle < longest + PATTERN_EXTRA; cycle++) begin
      bits = $urandom();
      shift(bits, sampled);
      history.push_back(bits);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (length[chain] != 0 && history.size() >= length[chain]
            && sampled[chain] !== (history[history.size() - length[chain]][chain] ^ inverted[chain])) begin
          mismatches[chain]++;
        end
      end
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] != 0) begin
        errors++;
        $error("scan_shift_tb: chain %0d returned %0d of %0d random bits wrong", chain,
               mismatches[chain], longest + PATTERN_EXTRA);
      end
    end

    if (errors == 0) begin
      $display("scan_shift_tb: PASS");
    end else begin
      $display("scan_shift_tb: FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
