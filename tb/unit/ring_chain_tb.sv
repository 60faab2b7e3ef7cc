module ring_chain_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int NODES = 5;
  localparam int TIMEOUT = 400;

  logic               clk = 1'b0;
  logic               ring_clk = 1'b0;
  logic               ring_rst_n = 1'b0;
  logic [NODES-1:0]   rst_n = '0;

  logic               ring_in_valid = 1'b0;
  logic               ring_in_first = 1'b0;
  logic [7:0]         ring_in_data = '0;
  logic               ring_in_ready;
  logic               ring_out_valid;
  logic               ring_out_first;
  logic [7:0]         ring_out_data;

  // link k enters node k, link NODES returns to the host side
  logic [NODES:0]      link_valid;
  logic [NODES:0]      link_first;
  logic [NODES:0][7:0] link_data;
  logic [NODES-1:0]    ring_reset;
  logic [NODES-1:0]    core_reset;
  logic [NODES-1:0]    reg_valid;
  logic [NODES-1:0]    reg_pulse_seen;

  logic [31:0]        mirror [NODES][1:3];
  logic [7:0]         responses [$][6];
  logic [7:0]         collected [6];
  int                 collecting = 0;
  int                 accepted = 0;
  int                 framed = 0;
  bit                 closed = 0;
  bit                 reopen = 0;
  int                 expected_accesses = 0;
  int                 errors = 0;
  int                 checks = 0;
  int                 race_done = 0;
  int                 race_reset = 0;

  always #0.5 clk = ~clk;

  initial begin
    #3.3;
    forever #5 ring_clk = ~ring_clk;
  end

  // top form of node 0
  sdfec_ring_host u_host (
    .ring_clk       (ring_clk),
    .ring_reset     (ring_reset[0]),
    .ring_in_valid  (ring_in_valid),
    .ring_in_ready  (ring_in_ready),
    .ring_in_first  (ring_in_first),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_first (ring_out_first),
    .ring_out_data  (ring_out_data),
    .link_out_valid (link_valid[0]),
    .link_out_first (link_first[0]),
    .link_out_data  (link_data[0]),
    .return_valid   (link_valid[NODES]),
    .return_first   (link_first[NODES]),
    .return_data    (link_data[NODES])
  );

  for (genvar k = 0; k < NODES; k++) begin : g_node
    logic        reg_write;
    logic [7:0]  reg_addr;
    logic [31:0] reg_wdata;
    logic [31:0] reg_rdata;
    logic        reg_error;

    sdfec_reset_sync u_ring_reset (
      .clk    (ring_clk),
      .arst_n (ring_rst_n),
      .reset  (ring_reset[k])
    );

    sdfec_reset_sync u_core_reset (
      .clk    (clk),
      .arst_n (rst_n[k]),
      .reset  (core_reset[k])
    );

    sdfec_ring_node u_node (
      .ring_clk       (ring_clk),
      .ring_reset     (ring_reset[k]),
      .clk            (clk),
      .core_reset     (core_reset[k]),
      .link_in_valid  (link_valid[k]),
      .link_in_first  (link_first[k]),
      .link_in_data   (link_data[k]),
      .link_out_valid (link_valid[k+1]),
      .link_out_first (link_first[k+1]),
      .link_out_data  (link_data[k+1]),
      .reg_valid      (reg_valid[k]),
      .reg_write      (reg_write),
      .reg_addr       (reg_addr),
      .reg_wdata      (reg_wdata),
      .reg_rdata      (reg_rdata),
      .reg_error      (reg_error)
    );

    ring_stub_regs #(
      .ID (32'h5DFC_A000 + k)
    ) u_regs (
      .clk       (clk),
      .reset     (core_reset[k]),
      .reg_valid (reg_valid[k]),
      .reg_write (reg_write),
      .reg_addr  (reg_addr),
      .reg_wdata (reg_wdata),
      .reg_rdata (reg_rdata),
      .reg_error (reg_error)
    );
  end

  // register accesses are single-cycle pulses
  always @(posedge clk) begin
    if ((reg_valid & reg_pulse_seen) != '0) begin
      $error("reg_valid longer than one cycle (%b)", reg_valid);
      errors++;
    end
    reg_pulse_seen <= reg_valid;
  end

  // host side: ring_in_ready is low from the sixth byte until the packet
  // has returned, and the returned bytes come on six consecutive cycles
  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      framed = 0;
      closed = 0;
      reopen = 0;
    end else begin
      if (closed && ring_in_ready) begin
        $error("ring_in_ready high before the packet returned");
        errors++;
      end
      if (reopen && !ring_in_ready) begin
        $error("ring_in_ready low after the packet returned");
        errors++;
      end
      reopen = 0;
      if (ring_in_valid && ring_in_ready) begin
        accepted++;
        if (ring_in_first) begin
          framed = 1;
        end else if (framed != 0) begin
          framed++;
        end
        if (framed == 6) begin
          framed = 0;
          closed = 1;
        end
      end
    end

    if (!ring_rst_n) begin
      collecting = 0;
    end else if (ring_out_valid) begin
      if (ring_out_first) begin
        if (collecting != 0) begin
          $error("header inside a returned packet");
          errors++;
        end
        collecting = 0;
      end else if (collecting == 0) begin
        $error("returned byte outside a packet");
        errors++;
      end
      collected[collecting] = ring_out_data;
      collecting++;
      if (collecting == 6) begin
        responses.push_back(collected);
        collecting = 0;
        closed = 0;
        reopen = 1;
      end
    end else if (collecting != 0) begin
      $error("gap inside a returned packet");
      errors++;
      collecting = 0;
    end
  end

  // ports stay low during ring reset
  always @(negedge ring_clk or negedge ring_rst_n) begin
    #0.1;
    if (!ring_rst_n && (ring_in_ready || ring_out_valid)) begin
      $error("ring handshake high during ring reset");
      errors++;
    end
  end

  // host byte, driven from a falling edge and held until it transfers
  task automatic send_byte(input logic first, input logic [7:0] data);
    ring_in_valid = 1'b1;
    ring_in_first = first;
    ring_in_data = data;
    while (!ring_in_ready) begin
      @(negedge ring_clk);
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_first = 1'b0;
    ring_in_data = 8'($urandom());
  endtask

  task automatic send_packet(input logic [7:0] header, input logic [7:0] addr,
                             input logic [31:0] data, input bit gaps);
    logic [7:0] bytes [6];
    bytes[0] = header;
    bytes[1] = addr;
    for (int i = 0; i < 4; i++) begin
      bytes[2+i] = data[8*i +: 8];
    end
    for (int i = 0; i < 6; i++) begin
      send_byte(i == 0, bytes[i]);
      if (gaps) begin
        repeat ($urandom_range(2)) @(negedge ring_clk);
      end
    end
  endtask

  task automatic wait_response(output logic [7:0] bytes [6]);
    int cycles;
    cycles = 0;
    while (responses.size() == 0 && cycles < TIMEOUT) begin
      @(negedge ring_clk);
      cycles++;
    end
    if (responses.size() == 0) begin
      $error("no packet returned within %0d cycles", TIMEOUT);
      errors++;
      bytes = '{default: 8'hxx};
    end else begin
      bytes = responses[0];
      responses.delete(0);
    end
  endtask

  function automatic logic [31:0] id_of(int k);
    return 32'h5DFC_A000 + k;
  endfunction

  // reference behaviour of the ring; node -1 when none executes
  function automatic void predict(input logic [7:0] header, input logic [7:0] addr,
                                  input logic [31:0] data, output logic [7:0] out_header,
                                  output logic [31:0] out_data, output int node);
    out_header = header;
    out_data = data;
    node = -1;
    for (int k = 0; k < NODES; k++) begin
      if (out_header[1:0] != 2'd0) begin
        break;
      end
      if (out_header[7:4] != 4'd0) begin
        out_header[7:4] = out_header[7:4] - 4'd1;
        continue;
      end
      node = k;
      if (!rst_n[k]) begin
        out_header[1:0] = 2'd2;
      end else if (addr > 8'd3 || (addr == 8'd0 && header[3])) begin
        out_header[1:0] = 2'd3;
      end else begin
        out_header[1:0] = 2'd1;
        if (!header[3]) begin
          out_data = (addr == 8'd0) ? id_of(k) : mirror[k][addr[1:0]];
        end
      end
      break;
    end
  endfunction

  function automatic void record(input logic [7:0] header, input logic [7:0] addr,
                                 input logic [31:0] data, input int node,
                                 input logic [7:0] out_header);
    if (node >= 0 && out_header[1:0] != 2'd2) begin
      expected_accesses++;
    end
    if (node >= 0 && out_header[1:0] == 2'd1 && header[3]) begin
      mirror[node][addr[1:0]] = data;
    end
  endfunction

  task automatic compare(input string what, input logic [7:0] bytes [6],
                         input logic [7:0] header, input logic [31:0] data);
    logic [31:0] got;
    got = {bytes[5], bytes[4], bytes[3], bytes[2]};
    checks++;
    if (bytes[0] !== header || got !== data) begin
      $error("%s: returned %h/%h, expected %h/%h", what, bytes[0], got, header, data);
      errors++;
    end
  endtask

  task automatic transact(input string what, input logic [7:0] header, input logic [7:0] addr,
                          input logic [31:0] data, input bit gaps);
    logic [7:0]  bytes [6];
    logic [7:0]  out_header;
    logic [31:0] out_data;
    int          node;
    predict(header, addr, data, out_header, out_data, node);
    send_packet(header, addr, data, gaps);
    wait_response(bytes);
    compare(what, bytes, out_header, out_data);
    if (bytes[1] !== addr) begin
      $error("%s: address returned as %h", what, bytes[1]);
      errors++;
    end
    record(header, addr, data, node, out_header);
  endtask

  function automatic logic [7:0] head(int count, bit write, logic [1:0] status);
    return {4'(count), write, 1'b0, status};
  endfunction

  task automatic check_accesses(input string what);
    int total;
    total = 0;
    total += g_node[0].u_regs.accesses;
    total += g_node[1].u_regs.accesses;
    total += g_node[2].u_regs.accesses;
    total += g_node[3].u_regs.accesses;
    total += g_node[4].u_regs.accesses;
    if (total != expected_accesses) begin
      $error("%s: %0d register accesses, expected %0d", what, total, expected_accesses);
      errors++;
    end
  endtask

  task automatic clear_mirror(input int k);
    for (int a = 1; a <= 3; a++) begin
      mirror[k][a] = '0;
    end
  endtask

  task automatic ring_reset_pulse();
    ring_rst_n = 1'b0;
    responses.delete();
    repeat (4) @(negedge ring_clk);
    #($urandom_range(9000) * 1ps);
    ring_rst_n = 1'b1;
  endtask

  // ring reset, then a packet offered before ready rises
  task automatic restart_and_check(input string what);
    int cycles;
    logic [31:0] value;
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_first = 1'b1;
    ring_in_data = head(0, 1'b0, 2'd0);
    cycles = 0;
    while (!ring_in_ready) begin
      @(negedge ring_clk);
      cycles++;
    end
    if (cycles > 4) begin
      $error("%s: ring_in_ready rose %0d cycles after reset", what, cycles);
      errors++;
    end
    value = $urandom();
    transact({what, " restart"}, head(0, 1'b0, 2'd0), 8'd0, value, 1'b0);
    if (accepted == 0) begin
      $error("%s: nothing accepted", what);
      errors++;
    end
  endtask

  initial begin
    logic [7:0]  bytes [6];
    logic [7:0]  out_header;
    logic [31:0] out_data;
    logic [31:0] value;
    logic [31:0] before_value;
    int          node;
    int          target;

    for (int k = 0; k < NODES; k++) begin
      clear_mirror(k);
    end
    repeat (3) @(negedge ring_clk);
    rst_n = '1;
    #2.3;
    ring_rst_n = 1'b1;
    @(negedge ring_clk);

    // identity of every node
    for (int k = 0; k < NODES; k++) begin
      transact("read ID", head(k, 1'b0, 2'd0), 8'd0, $urandom(), 1'b0);
    end

    // writes, then reads back, with and without gaps between bytes
    for (int i = 0; i < 60; i++) begin
      target = $urandom_range(NODES - 1);
      transact("write", head(target, 1'b1, 2'd0), 8'($urandom_range(1, 3)), $urandom(), i[0]);
      target = $urandom_range(NODES - 1);
      transact("read", head(target, 1'b0, 2'd0), 8'($urandom_range(0, 3)), $urandom(), i[1]);
    end

    // errors and packets that no node executes
    transact("write to ID", head(2, 1'b1, 2'd0), 8'd0, 32'h1234_5678, 1'b0);
    transact("unknown address", head(3, 1'b0, 2'd0), 8'h47, 32'hCAFE_F00D, 1'b0);
    for (int count = NODES; count < 16; count++) begin
      transact("beyond the last node", head(count, 1'b0, 2'd0), 8'd1, $urandom(), 1'b0);
    end
    for (int status = 1; status < 4; status++) begin
      transact("status passes", head(0, 1'b1, 2'(status)), 8'd1, $urandom(), 1'b0);
    end
    check_accesses("plain packets");

    // framing: a header in mid-packet restarts it, stray bytes are dropped
    send_byte(1'b0, 8'h11);
    send_byte(1'b0, 8'h22);
    send_byte(1'b1, head(1, 1'b1, 2'd0));
    send_byte(1'b0, 8'd2);
    send_byte(1'b0, 8'hAA);
    transact("restart on header", head(1, 1'b0, 2'd0), 8'd1, $urandom(), 1'b0);
    for (int i = 0; i < 6; i++) begin
      send_byte(1'b0, head(0, 1'b0, 2'd0));
    end
    transact("after stray bytes", head(2, 1'b0, 2'd0), 8'd0, $urandom(), 1'b0);
    repeat (20) @(negedge ring_clk);
    if (responses.size() != 0) begin
      $error("a dropped packet returned");
      errors++;
    end
    check_accesses("framing");

    // the next packet offered while ready is low
    for (int i = 0; i < 20; i++) begin
      logic [7:0]  headers [2];
      logic [7:0]  addrs [2];
      logic [31:0] values [2];
      logic [7:0]  returned_header [2];
      logic [31:0] returned_data [2];
      int          nodes [2];
      for (int j = 0; j < 2; j++) begin
        headers[j] = head($urandom_range(NODES - 1), 1'($urandom_range(1)), 2'd0);
        addrs[j] = 8'($urandom_range(1, 3));
        values[j] = $urandom();
      end
      for (int j = 0; j < 2; j++) begin
        predict(headers[j], addrs[j], values[j], returned_header[j], returned_data[j], nodes[j]);
        record(headers[j], addrs[j], values[j], nodes[j], returned_header[j]);
      end
      send_packet(headers[0], addrs[0], values[0], 1'b0);
      send_packet(headers[1], addrs[1], values[1], i[0]);
      for (int j = 0; j < 2; j++) begin
        wait_response(bytes);
        compare("back to back", bytes, returned_header[j], returned_data[j]);
      end
    end
    check_accesses("back to back");

    // core reset held at one node
    for (int k = 0; k < NODES; k++) begin
      rst_n[k] = 1'b0;
      clear_mirror(k);
      transact("core in reset", head(k, 1'b1, 2'd0), 8'd1, $urandom(), 1'b0);
      transact("core in reset, neighbour", head((k + 1) % NODES, 1'b0, 2'd0), 8'd0, $urandom(), 1'b0);
      rst_n[k] = 1'b1;
      repeat (2) @(negedge ring_clk);
      transact("after core reset", head(k, 1'b0, 2'd0), 8'd1, $urandom(), 1'b0);
    end
    check_accesses("core reset held");

    // core reset racing the access, status 1 or 2 and registers cleared
    for (int i = 0; i < 40; i++) begin
      target = $urandom_range(NODES - 1);
      value = $urandom();
      fork
        send_packet(head(target, 1'b1, 2'd0), 8'd2, value, 1'b0);
        begin
          wait (link_valid[target] && link_first[target]);
          repeat ($urandom_range(4, 14)) @(negedge ring_clk);
          #($urandom_range(9999) * 1ps);
          rst_n[target] = 1'b0;
          #($urandom_range(40, 60) * 1ns);
          rst_n[target] = 1'b1;
        end
      join
      wait_response(bytes);
      checks++;
      if (bytes[0][1:0] == 2'd1) begin
        race_done++;
      end else if (bytes[0][1:0] == 2'd2) begin
        race_reset++;
      end else begin
        $error("core reset race: status %0d", bytes[0][1:0]);
        errors++;
      end
      wait (rst_n[target]);
      repeat (3) @(negedge ring_clk);
      send_packet(head(target, 1'b0, 2'd0), 8'd2, $urandom(), 1'b0);
      wait_response(bytes);
      out_data = {bytes[5], bytes[4], bytes[3], bytes[2]};
      checks++;
      if (out_data !== '0) begin
        $error("core reset race: register holds %h after the reset", out_data);
        errors++;
      end
      clear_mirror(target);
    end

    // ring reset in mid-packet at the host, then at once a new packet
    for (int i = 0; i < 6; i++) begin
      for (int b = 0; b < i; b++) begin
        send_byte(b == 0, 8'(head(1, 1'b1, 2'd0) + b));
      end
      ring_reset_pulse();
      restart_and_check("ring reset while sending");
    end

    // ring reset while the packet travels or executes; a write lands whole or not at all
    for (int i = 0; i < 40; i++) begin
      target = $urandom_range(NODES - 1);
      before_value = mirror[target][3];
      value = $urandom();
      send_packet(head(target, 1'b1, 2'd0), 8'd3, value, 1'b0);
      repeat ($urandom_range(6 * NODES + 12)) @(negedge ring_clk);
      ring_reset_pulse();
      restart_and_check("ring reset in flight");
      repeat (2) @(negedge ring_clk);
      send_packet(head(target, 1'b0, 2'd0), 8'd3, $urandom(), 1'b0);
      wait_response(bytes);
      out_data = {bytes[5], bytes[4], bytes[3], bytes[2]};
      checks++;
      if (out_data !== before_value && out_data !== value) begin
        $error("ring reset: register holds %h, neither %h nor %h", out_data, before_value, value);
        errors++;
      end
      mirror[target][3] = out_data;
    end

    if (race_done == 0 || race_reset == 0) begin
      $error("core reset race: %0d done, %0d in reset, both outcomes expected", race_done, race_reset);
      errors++;
    end

    repeat (20) @(negedge ring_clk);
    if (responses.size() != 0) begin
      $error("%0d packets returned unasked", responses.size());
      errors++;
    end
    if (errors != 0) begin
      $fatal(1, "ring_chain_tb: FAIL, %0d errors in %0d checks", errors, checks);
    end
    $display("ring_chain_tb: PASS, %0d checks, core reset race ended %0d done and %0d in reset", checks, race_done, race_reset);
    $finish;
  end

  initial begin
    #5ms;
    $fatal(1, "ring_chain_tb: FAIL, time-out");
  end

endmodule
