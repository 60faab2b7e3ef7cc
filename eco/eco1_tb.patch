--- a/tb/README.rst
+++ b/tb/README.rst
@@ -122,6 +122,59 @@
        minimum length and ends with both again, with a frame offered during
        them.
 
+Tile register revision 1 (ECO 1)
+--------------------------------
+
+From tile register revision 1 on, ``CW_FAILS``, ``FRAME_FAILS`` and
+``CORRECTIONS`` hold at 0xFFFFFFFF instead of wrapping, ``FRAMES`` and the
+top's counters still count modulo 2^32, and a tile's ``ID`` reads
+0x5DFC0101 (the top's stays 0x5DFC0000). The benches of this directory, as
+patched by ``eco/eco1_tb.patch``, expect revision 1: every run that reads a
+tile's ``ID`` expects 0x5DFC0101, and the model of ``tb/unit/shell_regs_tb.sv``
+saturates the three counters. ``make eco1-bench`` (``tools/eco_bench.mk``)
+runs the two benches below on the revised RTL in Verilator, and
+``make eco1-bench-released`` runs them on the released RTL, where each must
+fail with its named messages.
+
+.. list-table::
+   :header-rows: 1
+
+   * - run
+     - plusargs
+     - what it checks
+   * - saturate
+     - ``+test=saturate``
+     - every tile's ``CW_FAILS`` (3 to 10 below all ones), ``FRAME_FAILS``
+       (tile 0 2 below, the others 0 or 1 below) and ``CORRECTIONS`` (0 to 7
+       below, tile t t below) are preset by ring writes, tile 0's ``FRAMES``
+       to 2 below all ones, ``FRAMES_IN`` and ``FRAMES_OUT`` to 8 and 16
+       below. 17 frames follow, so that tile 0 decodes frames 14, 28 and 29
+       (three frame failures) and the other tiles two frames each. Each
+       counter must then read its preset plus the counts of
+       ``frames_stats.hex``, held at all ones for the three saturating
+       counters and modulo 2^32 for ``FRAMES`` (tile 0 reads 1) and the top's
+       counters (9 and 1). The presets spread the crossing over a frame's
+       corrections: in the release's tile datapath tiles 3 and 5 cross all
+       ones with a step of 2 symbols. A ring write then still sets a
+       saturated counter, and ``ID`` reads 0x5DFC0000 at the top and
+       0x5DFC0101 at every tile. On the released tile, which wraps, the
+       run fails first at tile 0's ``CW_FAILS``.
+
+``tb/unit/tile_counters_tb.sv`` drives ``tile_counters`` alone, one cycle at
+a time, so that a write and a count meet in a chosen cycle. Inputs change on
+the falling edge; just before each rising edge the bench compares the
+register of an access (a read returns the value before that cycle's count),
+``reg_error``, ``alpha`` and ``beta`` with a reference. It checks the reset
+values and ``ID`` 0x5DFC0101, single counts of each saturating counter from
+3 below all ones to past it, ``FRAMES`` wrapping, a write meeting a count of
+its counter below all ones, at all ones and writing all ones (for each
+counter, with a step of 7 for ``CORRECTIONS``), a write meeting counts of
+every counter, every ``CORRECTIONS`` step of 1 to 7 from 0 to 8 below all
+ones, carries from every bit, and 20,000 cycles of random traffic near all
+ones with short resets. It ends with ``BENCH PASS``, or ``BENCH FAIL`` and the
+number of mismatches after the first 20 mismatches printed as ``ERROR``.
+``+seed=N`` changes the random traffic.
+
 Directed frames
 ---------------
 
--- a/tb/four_state_tb.sv
+++ b/tb/four_state_tb.sv
@@ -9,7 +9,7 @@
   localparam int IDLE_CYCLES = 200;
   localparam int REPLY_TIMEOUT_CYCLES = 400;
   localparam logic [7:0] READ_NODE = 8'd8;
-  localparam logic [31:0] TILE_ID = 32'h5DFC0001;
+  localparam logic [31:0] TILE_ID = 32'h5DFC0101;  // tile register revision 1
 
   logic clk = 1'b0;
   logic ring_clk = 1'b0;
--- a/tb/sdfec_tb.sv
+++ b/tb/sdfec_tb.sv
@@ -34,7 +34,8 @@
   localparam logic [7:0] REG_FRAMING_ERRORS = 8'h03;
 
   localparam logic [31:0] TOP_ID = 32'h5DFC0000;
-  localparam logic [31:0] TILE_ID = 32'h5DFC0001;
+  // tile register revision 1 (bits 15 to 8): saturating CW_FAILS, FRAME_FAILS and CORRECTIONS
+  localparam logic [31:0] TILE_ID = 32'h5DFC0101;
   localparam logic [31:0] ALPHA_RESET = 32'h00086432;
   localparam logic [31:0] BETA_RESET = 32'h00000018;
   localparam logic [31:0] ALPHA_ALT = 32'h00088888;
@@ -1454,6 +1455,111 @@
       fail($sformatf("%0d frames checked", frames_checked));
   endtask
 
+  // revision 1: CW_FAILS, FRAME_FAILS and CORRECTIONS hold at all ones, FRAMES and the top's
+  // counters wrap. Every tile's counters are preset by ring writes to a few counts below all
+  // ones (tile 0's FRAMES and the top's counters near all ones) and driven past all ones by
+  // 17 frames, three of them (14, 28 and 29, each a frame failure) on tile 0.
+  localparam logic [31:0] ALL_ONES = 32'hFFFF_FFFF;
+  localparam int SAT_FRAMES = 17;
+
+  // a preset of each counter of each tile, FRAMES first
+  logic [31:0] sat_preset [8][STAT_WORDS];
+
+  function automatic logic [31:0] saturate_sum(input logic [31:0] preset, input longint count, input bit saturating);
+    longint sum;
+    sum = longint'(preset) + count;
+    if (saturating && sum > longint'(ALL_ONES))
+      return ALL_ONES;
+    return 32'(sum);
+  endfunction
+
+  task automatic run_saturate();
+    int order[SAT_FRAMES];
+    longint counts [8][STAT_WORDS];
+    logic [31:0] want;
+    int index;
+    string names[STAT_WORDS] = '{"FRAMES", "CW_FAILS", "FRAME_FAILS", "CORRECTIONS"};
+    logic [7:0] regs[STAT_WORDS] = '{REG_FRAMES, REG_CW_FAILS, REG_FRAME_FAILS, REG_CORRECTIONS};
+
+    // frames in order; tile p % 8 decodes position p
+    for (int position = 0; position < SAT_FRAMES; position++)
+      order[position] = position < 8 ? position : position + 8;
+    order[0] = 14;
+    order[8] = 28;
+    order[16] = 29;
+
+    // presets: CORRECTIONS 0 to 7 below all ones, so that the count crosses all ones at
+    // a different point of a frame's corrections on each tile
+    for (int tile = 0; tile < 8; tile++) begin
+      sat_preset[tile][0] = 32'h0000_0100 * tile;
+      sat_preset[tile][1] = ALL_ONES - 32'(3 + tile);
+      sat_preset[tile][2] = ALL_ONES - 32'(tile % 2);
+      sat_preset[tile][3] = ALL_ONES - 32'(tile);
+      for (int field = 0; field < STAT_WORDS; field++)
+        counts[tile][field] = 0;
+    end
+    sat_preset[0][0] = ALL_ONES - 32'd1;
+    sat_preset[0][2] = ALL_ONES - 32'd1;
+
+    step = "presets";
+    for (int tile = 0; tile < 8; tile++)
+      for (int field = 0; field < STAT_WORDS; field++)
+        ring_post(tile_node(tile), 1'b1, regs[field], sat_preset[tile][field]);
+    for (int tile = 0; tile < 8; tile++)
+      for (int field = 0; field < STAT_WORDS; field++)
+        collect_read(sat_preset[tile][field]);  // a write returns its data
+    write_reg(0, REG_FRAMES_IN, ALL_ONES - 32'd7);
+    write_reg(0, REG_FRAMES_OUT, ALL_ONES - 32'd15);
+
+    step = "frames";
+    latency_check = 1'b1;
+    for (int position = 0; position < SAT_FRAMES; position++) begin
+      index = order[position];
+      queue_frame(NORMAL, index);
+      counts[position % 8][0] += 1;
+      for (int field = 0; field < 3; field++)
+        counts[position % 8][field + 1] += stat_of(NORMAL, index, field);
+    end
+    wait_frames_done();
+    if (frames_checked != SAT_FRAMES)
+      fail($sformatf("%0d frames checked", frames_checked));
+
+    // the counts went past all ones, or the run tests less than it claims
+    if (counts[0][2] < 3)
+      fail("tile 0 decoded fewer than three failing frames");
+    for (int tile = 0; tile < 8; tile++)
+      for (int field = 1; field < STAT_WORDS; field++)
+        if (longint'(sat_preset[tile][field]) + counts[tile][field] <= longint'(ALL_ONES) + 1
+            && !(field == 2 && tile != 0))
+          fail($sformatf("tile %0d %s: preset %h and %0d counts do not pass all ones",
+                         tile, names[field], sat_preset[tile][field], counts[tile][field]));
+
+    for (int tile = 0; tile < 8; tile++) begin
+      for (int field = 0; field < STAT_WORDS; field++) begin
+        step = $sformatf("tile %0d %s saturated", tile, names[field]);
+        want = saturate_sum(sat_preset[tile][field], counts[tile][field], field != 0);
+        expect_reg(tile_node(tile), regs[field], want);
+      end
+    end
+    step = "top counters wrap";
+    expect_top_counters(32'(SAT_FRAMES - 8), 32'(SAT_FRAMES - 16), 0);
+
+    // a ring write still sets a saturated counter
+    step = "write after saturation";
+    for (int field = 1; field < STAT_WORDS; field++) begin
+      write_reg(tile_node(0), regs[field], 32'h0000_0011 * field);
+      expect_reg(tile_node(0), regs[field], 32'h0000_0011 * field);
+      write_reg(tile_node(0), regs[field], ALL_ONES - 32'd1);
+      expect_reg(tile_node(0), regs[field], ALL_ONES - 32'd1);
+    end
+
+    step = "identities";
+    for (int node = 0; node <= 8; node++)
+      ring_post(node, 1'b0, REG_ID, 32'h0);
+    for (int node = 0; node <= 8; node++)
+      collect_read(node == 0 ? TOP_ID : TILE_ID);
+  endtask
+
   // main
 
   initial begin : main
@@ -1480,6 +1586,7 @@
       "ring_reset": watchdog_ns = 100000.0;
       "core_reset": watchdog_ns = 100000.0;
       "reset_min": watchdog_ns = 400000.0;
+      "saturate": watchdog_ns = 150000.0;
       default: begin
         watchdog_ns = 1.0;
         fail($sformatf("unknown test %s", test_name));
@@ -1508,6 +1615,7 @@
       "ring_reset": run_ring_reset();
       "core_reset": run_core_reset();
       "reset_min": run_reset_min();
+      "saturate": run_saturate();
       default: fail("no such test");
     endcase
 
--- a/tb/unit/shell_regs_tb.sv
+++ b/tb/unit/shell_regs_tb.sv
@@ -67,7 +67,7 @@
   );
 
   function automatic void reset_model();
-    tile_regs[0] = 32'h5DFC_0001;
+    tile_regs[0] = 32'h5DFC_0101;  // tile register revision 1
     tile_regs[1] = 32'h0008_6432;
     tile_regs[2] = 32'h0000_0018;
     for (int a = 3; a < 8; a++) begin
@@ -79,6 +79,12 @@
     end
   endfunction
 
+  function automatic logic [31:0] saturating_add(input logic [31:0] value, input int amount);
+    logic [32:0] sum;
+    sum = {1'b0, value} + 33'(amount);
+    return sum[32] ? 32'hFFFF_FFFF : sum[31:0];
+  endfunction
+
   // check the answers of the current cycle, then advance the reference
   task automatic step();
     logic        tile_expect_error;
@@ -111,11 +117,12 @@
       reads++;
     end
 
-    // counts first, then a valid write replaces them
+    // counts first, then a valid write replaces them; from tile register revision 1 on,
+    // CW_FAILS, FRAME_FAILS and CORRECTIONS hold at all ones and FRAMES wraps
     tile_regs[4] += ev_frame ? 1 : 0;
-    tile_regs[5] += ev_cw_fail ? 1 : 0;
-    tile_regs[6] += ev_frame_fail ? 1 : 0;
-    tile_regs[7] += 32'(ev_corrections);
+    tile_regs[5] = saturating_add(tile_regs[5], ev_cw_fail ? 1 : 0);
+    tile_regs[6] = saturating_add(tile_regs[6], ev_frame_fail ? 1 : 0);
+    tile_regs[7] = saturating_add(tile_regs[7], int'(ev_corrections));
     top_regs[1] += ev_frame ? 1 : 0;
     top_regs[2] += ev_cw_fail ? 1 : 0;
     top_regs[3] += ev_frame_fail ? 1 : 0;
@@ -154,7 +161,7 @@
       step();
     end
 
-    // wrap modulo 2^32
+    // FRAMES and the top's counters wrap modulo 2^32, the other tile counters hold at all ones
     reg_valid = 1'b1;
     reg_write = 1'b1;
     reg_wdata = 32'hFFFF_FFFF;
--- /dev/null
+++ b/tb/unit/tile_counters_tb.sv
@@ -0,0 +1,396 @@
+`timescale 1ns/1ps
+
+// Unit bench of tile_counters for tile register revision 1: CW_FAILS, FRAME_FAILS and
+// CORRECTIONS hold at all ones, FRAMES wraps, a ring write wins over a count in the same
+// cycle, and ID reads 0x5DFC0101. Inputs change on the falling edge; just before each
+// rising edge the bench compares the register at reg_addr (the value before that edge's
+// count), reg_error, alpha and beta with its reference, then advances the reference.
+// A run ends with BENCH PASS, or with BENCH FAIL and the number of mismatches.
+module tile_counters_tb;
+
+  localparam real PERIOD_NS = 1.0;
+  localparam logic [31:0] ALL_ONES = 32'hFFFF_FFFF;
+  localparam logic [31:0] TILE_ID = 32'h5DFC_0101;
+  localparam logic [31:0] ALPHA_RESET = 32'h0008_6432;
+  localparam logic [31:0] BETA_RESET = 32'h0000_0018;
+  localparam int RANDOM_CYCLES = 20000;
+  localparam int MAX_REPORTS = 20;
+
+  localparam logic [7:0] REG_ID = 8'h00;
+  localparam logic [7:0] REG_ALPHA = 8'h01;
+  localparam logic [7:0] REG_BETA = 8'h02;
+  localparam logic [7:0] REG_STATUS = 8'h03;
+  localparam logic [7:0] REG_FRAMES = 8'h04;
+  localparam logic [7:0] REG_CW_FAILS = 8'h05;
+  localparam logic [7:0] REG_FRAME_FAILS = 8'h06;
+  localparam logic [7:0] REG_CORRECTIONS = 8'h07;
+
+  logic        clk = 1'b0;
+  logic        reset = 1'b1;
+  logic        reg_valid = 1'b0;
+  logic        reg_write = 1'b0;
+  logic [7:0]  reg_addr = '0;
+  logic [31:0] reg_wdata = '0;
+  logic [31:0] reg_rdata;
+  logic        reg_error;
+  logic [19:0] alpha;
+  logic [5:0]  beta;
+  logic        busy = 1'b0;
+  logic        ev_frame = 1'b0;
+  logic        ev_frame_fail = 1'b0;
+  logic        ev_cw_fail = 1'b0;
+  logic [2:0]  ev_corrections = '0;
+
+  tile_counters dut (
+    .clk            (clk),
+    .reset          (reset),
+    .reg_valid      (reg_valid),
+    .reg_write      (reg_write),
+    .reg_addr       (reg_addr),
+    .reg_wdata      (reg_wdata),
+    .reg_rdata      (reg_rdata),
+    .reg_error      (reg_error),
+    .alpha          (alpha),
+    .beta           (beta),
+    .busy           (busy),
+    .ev_frame       (ev_frame),
+    .ev_frame_fail  (ev_frame_fail),
+    .ev_cw_fail     (ev_cw_fail),
+    .ev_corrections (ev_corrections)
+  );
+
+  always #(PERIOD_NS / 2.0) clk = ~clk;
+
+  // reference registers by address; 0 to 3 are ID, ALPHA, BETA and STATUS
+  logic [31:0] model [8];
+  string       step = "reset";
+  int          errors = 0;
+  int          checks = 0;
+  int          collisions = 0;
+  int          crossings = 0;
+
+  function automatic string reg_name(input logic [7:0] address);
+    case (address)
+      REG_ID: return "ID";
+      REG_ALPHA: return "ALPHA";
+      REG_BETA: return "BETA";
+      REG_STATUS: return "STATUS";
+      REG_FRAMES: return "FRAMES";
+      REG_CW_FAILS: return "CW_FAILS";
+      REG_FRAME_FAILS: return "FRAME_FAILS";
+      REG_CORRECTIONS: return "CORRECTIONS";
+      default: return $sformatf("address %h", address);
+    endcase
+  endfunction
+
+  function automatic void reset_model();
+    model[0] = TILE_ID;
+    model[1] = ALPHA_RESET;
+    model[2] = BETA_RESET;
+    model[3] = '0;
+    for (int a = 4; a < 8; a++)
+      model[a] = '0;
+  endfunction
+
+  task automatic mismatch(input string message);
+    errors++;
+    if (errors <= MAX_REPORTS)
+      $display("ERROR (%s, %0t): %s", step, $realtime, message);
+  endtask
+
+  // a saturating count: all ones holds, a step past all ones leaves all ones
+  function automatic logic [31:0] count_up(input logic [31:0] value, input int amount, input bit saturating);
+    logic [32:0] sum;
+    sum = {1'b0, value} + 33'(amount);
+    if (saturating && sum[32])
+      return ALL_ONES;
+    return sum[31:0];
+  endfunction
+
+  // one cycle with the inputs as they stand: compare, then clock and advance the reference
+  task automatic tick();
+    logic [31:0] want;
+    logic want_error;
+    int a;
+    #(PERIOD_NS / 2.0 - 0.1);
+    a = int'(reg_addr);
+    model[3] = {31'd0, busy};
+    want_error = (a > 7) || (reg_write && (a == 0 || a == 3));
+    want = (a > 7) ? '0 : model[a];
+    // an access is judged in its cycle: a read returns the value before that cycle's count
+    if (!reset && reg_valid) begin
+      checks++;
+      if (reg_error !== want_error)
+        mismatch($sformatf("%s %s: reg_error %b, %b expected", reg_name(reg_addr),
+                           reg_write ? "write" : "read", reg_error, want_error));
+      if (!reg_write && !want_error && reg_rdata !== want)
+        mismatch($sformatf("%s reads %h, %h expected", reg_name(reg_addr), reg_rdata, want));
+    end
+    if (!reset && (alpha !== model[1][19:0] || beta !== model[2][5:0]))
+      mismatch($sformatf("settings %h %h, %h %h expected", alpha, beta, model[1][19:0], model[2][5:0]));
+
+    if (!reset) begin
+      if (reg_valid && reg_write && a >= 4 && a <= 7
+          && (ev_frame || ev_cw_fail || ev_frame_fail || ev_corrections != 0))
+        collisions++;
+      if (!(reg_valid && reg_write && a == 7) && 33'(model[7]) + 33'(ev_corrections) > 33'(ALL_ONES)
+          && ev_corrections > 1 && model[7] != ALL_ONES)
+        crossings++;
+      // counts, then a write replaces the count of its register
+      model[4] = count_up(model[4], int'(ev_frame), 1'b0);
+      model[5] = count_up(model[5], int'(ev_cw_fail), 1'b1);
+      model[6] = count_up(model[6], int'(ev_frame_fail), 1'b1);
+      model[7] = count_up(model[7], int'(ev_corrections), 1'b1);
+      if (reg_valid && reg_write) begin
+        case (a)
+          1: model[1] = {12'd0, reg_wdata[19:0]};
+          2: model[2] = {26'd0, reg_wdata[5:0]};
+          4, 5, 6, 7: model[a] = reg_wdata;
+          default: ;
+        endcase
+      end
+    end else begin
+      reset_model();
+    end
+    @(posedge clk);
+    #0.1;
+    @(negedge clk);
+  endtask
+
+  task automatic idle_inputs();
+    reg_valid = 1'b0;
+    reg_write = 1'b0;
+    ev_frame = 1'b0;
+    ev_frame_fail = 1'b0;
+    ev_cw_fail = 1'b0;
+    ev_corrections = '0;
+  endtask
+
+  task automatic write_reg(input logic [7:0] address, input logic [31:0] data);
+    idle_inputs();
+    reg_valid = 1'b1;
+    reg_write = 1'b1;
+    reg_addr = address;
+    reg_wdata = data;
+    tick();
+    idle_inputs();
+  endtask
+
+  // a read cycle with no count
+  task automatic read_reg(input logic [7:0] address);
+    idle_inputs();
+    reg_valid = 1'b1;
+    reg_addr = address;
+    tick();
+    reg_valid = 1'b0;
+  endtask
+
+  // the count event of one counter: 5 CW_FAILS, 6 FRAME_FAILS, 7 CORRECTIONS (amount), 4 FRAMES
+  task automatic set_event(input int a, input int amount);
+    case (a)
+      4: ev_frame = (amount != 0);
+      5: ev_cw_fail = (amount != 0);
+      6: ev_frame_fail = (amount != 0);
+      default: ev_corrections = 3'(amount);
+    endcase
+  endtask
+
+  // a count alone, with a read of the counter in the same cycle, which returns its old value
+  task automatic count(input int a, input int amount);
+    idle_inputs();
+    reg_valid = 1'b1;
+    reg_addr = 8'(a);
+    set_event(a, amount);
+    tick();
+    idle_inputs();
+  endtask
+
+  // a write and a count of the same counter in one cycle
+  task automatic write_with_count(input int a, input logic [31:0] data, input int amount);
+    idle_inputs();
+    reg_valid = 1'b1;
+    reg_write = 1'b1;
+    reg_addr = 8'(a);
+    reg_wdata = data;
+    set_event(a, amount);
+    tick();
+    idle_inputs();
+  endtask
+
+  initial begin : main
+    int seed;
+    int step_max;
+    if (!$value$plusargs("seed=%d", seed))
+      seed = 1;
+    void'($urandom(seed));
+    reset_model();
+    @(negedge clk);
+    reset = 1'b1;
+    tick();
+    tick();
+    reset = 1'b0;
+
+    // reset values, the revision in ID, and the decode of every address
+    step = "reset values";
+    for (int a = 0; a < 256; a++) begin
+      read_reg(8'(a));
+      idle_inputs();
+      reg_valid = 1'b1;
+      reg_write = 1'b1;
+      reg_addr = 8'(a);
+      reg_wdata = (a >= 4 && a <= 7) ? model[a] : 32'hA5C3_1E96;
+      if (a <= 3)
+        reg_wdata = model[a];
+      tick();
+    end
+    step = "ID";
+    read_reg(REG_ID);
+    if (model[0] !== TILE_ID)
+      mismatch("reference ID");
+
+    // each saturating counter: single counts up to and past all ones, then hold
+    for (int a = 5; a <= 7; a++) begin
+      step = $sformatf("%s counts past all ones", reg_name(8'(a)));
+      write_reg(8'(a), ALL_ONES - 32'd3);
+      for (int i = 0; i < 6; i++)
+        count(a, 1);
+      read_reg(8'(a));
+      // the other counters did not move
+      for (int b = 4; b <= 7; b++)
+        read_reg(8'(b));
+    end
+
+    // FRAMES still wraps
+    step = "FRAMES wraps";
+    write_reg(REG_FRAMES, ALL_ONES - 32'd2);
+    for (int i = 0; i < 5; i++)
+      count(4, 1);
+    read_reg(REG_FRAMES);
+
+    // a write in the cycle of a count wins, below all ones, at all ones and to all ones
+    for (int a = 4; a <= 7; a++) begin
+      step = $sformatf("%s write meets a count", reg_name(8'(a)));
+      step_max = (a == 7) ? 7 : 1;
+      write_reg(8'(a), ALL_ONES - 32'd1);
+      write_with_count(a, 32'h1234_5678, step_max);
+      read_reg(8'(a));
+      write_reg(8'(a), ALL_ONES);
+      write_with_count(a, 32'h0000_0005, step_max);
+      read_reg(8'(a));
+      write_reg(8'(a), ALL_ONES);
+      write_with_count(a, ALL_ONES - 32'd1, 1);
+      read_reg(8'(a));
+      count(a, 1);
+      read_reg(8'(a));
+      write_reg(8'(a), 32'h0000_0010);
+      write_with_count(a, ALL_ONES, step_max);
+      read_reg(8'(a));
+      count(a, step_max);
+      read_reg(8'(a));
+      write_with_count(a, ALL_ONES - 32'd2, step_max);
+      read_reg(8'(a));
+      write_with_count(a, 32'h0000_0000, 1);
+      read_reg(8'(a));
+      // a write to another counter does not stop this count
+      idle_inputs();
+      reg_valid = 1'b1;
+      reg_write = 1'b1;
+      reg_addr = 8'(a == 4 ? 5 : a - 1);
+      reg_wdata = 32'h0BAD_0BAD;
+      set_event(a, 1);
+      tick();
+      idle_inputs();
+      read_reg(8'(a));
+    end
+
+    // every write of a saturating counter meets a count of every counter at once
+    for (int a = 4; a <= 7; a++) begin
+      step = $sformatf("%s write meets every count", reg_name(8'(a)));
+      for (int b = 4; b <= 7; b++)
+        write_reg(8'(b), ALL_ONES - 32'(b - 4));
+      idle_inputs();
+      reg_valid = 1'b1;
+      reg_write = 1'b1;
+      reg_addr = 8'(a);
+      reg_wdata = 32'h0000_0042;
+      ev_frame = 1'b1;
+      ev_cw_fail = 1'b1;
+      ev_frame_fail = 1'b1;
+      ev_corrections = 3'd7;
+      tick();
+      idle_inputs();
+      for (int b = 4; b <= 7; b++)
+        read_reg(8'(b));
+    end
+
+    // CORRECTIONS: every step of 1 to 7 from 0 to 8 below all ones, and from far below
+    step = "CORRECTIONS steps across all ones";
+    for (int below = 0; below <= 8; below++) begin
+      for (int amount = 1; amount <= 7; amount++) begin
+        write_reg(REG_CORRECTIONS, ALL_ONES - 32'(below));
+        count(7, amount);
+        read_reg(REG_CORRECTIONS);
+        count(7, amount);
+        read_reg(REG_CORRECTIONS);
+      end
+    end
+    step = "CORRECTIONS carries";
+    for (int bit_index = 0; bit_index < 32; bit_index++) begin
+      write_reg(REG_CORRECTIONS, (32'd1 << bit_index) - 32'd1);
+      count(7, 7);
+      count(7, 1 + bit_index % 7);
+      read_reg(REG_CORRECTIONS);
+    end
+    step = "CORRECTIONS run into all ones";
+    write_reg(REG_CORRECTIONS, ALL_ONES - 32'd40);
+    for (int i = 0; i < 16; i++)
+      count(7, 1 + (i * 3) % 7);
+    read_reg(REG_CORRECTIONS);
+
+    // random traffic near all ones, with writes that meet counts
+    step = "random";
+    for (int i = 0; i < RANDOM_CYCLES; i++) begin
+      idle_inputs();
+      reg_valid = ($urandom_range(3) == 0);
+      reg_write = 1'($urandom_range(1));
+      reg_addr = ($urandom_range(31) == 0) ? 8'($urandom()) : 8'($urandom_range(7));
+      case ($urandom_range(3))
+        0: reg_wdata = $urandom();
+        1: reg_wdata = ALL_ONES;
+        default: reg_wdata = ALL_ONES - 32'($urandom_range(24));
+      endcase
+      busy = 1'($urandom_range(1));
+      ev_frame = ($urandom_range(2) == 0);
+      ev_frame_fail = ($urandom_range(2) == 0);
+      ev_cw_fail = ($urandom_range(2) == 0);
+      ev_corrections = 3'($urandom_range(7));
+      if ($urandom_range(2999) == 0)
+        reset = 1'b1;
+      tick();
+      reset = 1'b0;
+    end
+    busy = 1'b0;
+
+    // reset clears settings and counters
+    step = "reset";
+    reset = 1'b1;
+    tick();
+    reset = 1'b0;
+    for (int a = 0; a < 8; a++)
+      read_reg(8'(a));
+
+    if (collisions == 0 || crossings == 0) begin
+      $display("ERROR: the stimulus missed a case: %0d writes that met a count, %0d multi-symbol crossings",
+               collisions, crossings);
+      errors++;
+    end
+    $display("tile_counters_tb: %0d checks, %0d writes that met a count, %0d multi-symbol crossings of all ones",
+             checks, collisions, crossings);
+    if (errors != 0)
+      $display("BENCH FAIL %0d mismatches", errors);
+    else
+      $display("BENCH PASS");
+    $finish;
+  end
+
+endmodule
--- a/tb/unit/tile_tb.sv
+++ b/tb/unit/tile_tb.sv
@@ -363,7 +363,7 @@
     ring_rst_n = 1'b1;
     repeat (10) @(posedge clk);
 
-    check_register(REG_ID, 32'h5DFC_0001, "ID");
+    check_register(REG_ID, 32'h5DFC_0101, "ID");  // tile register revision 1
     late_alpha = alpha;
     late_beta = beta;
     if (late_settings != 0) begin
