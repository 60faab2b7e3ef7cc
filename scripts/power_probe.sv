`ifndef POWER_TILE
`define POWER_TILE sdfec_tb.dut.u_tile0
`endif

// Every count is taken at the falling edge, half a cycle after the rising edge
// that it judges, when the tile's registers and enables have settled. A group
// holds at an edge when none of its registers changed since the last count.

module power_hold #(
  parameter string NAME      = "",
  parameter string KIND      = "",
  parameter string UNIT      = "",
  parameter string CLOCK     = "",
  parameter int    REGISTERS = 0
) (
  input logic   clk,
  input logic   running,
  input longint changes
);

  longint last;
  logic   sampled = 1'b0;
  logic   ran;
  longint edges = 0;
  longint held = 0;
  longint running_edges = 0;
  longint running_held = 0;

  always @(negedge clk) begin
    if (sampled) begin
      edges++;
      if (changes == last) held++;
      if (ran === 1'b1) begin
        running_edges++;
        if (changes == last) running_held++;
      end
    end
    last = changes;
    ran = running;
    sampled = 1'b1;
  end

  final
    $display("POWER HOLD %s %s %s \"%s\" registers %0d edges %0d held %0d running %0d running_held %0d",
             KIND, UNIT, NAME, CLOCK, REGISTERS, edges, held, running_edges, running_held);

endmodule

module power_duty #(
  parameter string NAME  = "",
  parameter int    INDEX = -1,
  parameter string KIND  = ""
) (
  input logic clk,
  input logic enable
);

  longint cycles = 0;
  longint high = 0;

  always @(negedge clk) begin
    cycles++;
    if (enable === 1'b1) high++;
  end

  final
    if (INDEX < 0)
      $display("POWER DUTY %s %s cycles %0d of %0d", KIND, NAME, high, cycles);
    else
      $display("POWER DUTY %s %s[%0d] cycles %0d of %0d", KIND, NAME, INDEX, high, cycles);

endmodule

module power_operand #(
  parameter string NAME  = "",
  parameter int    INDEX = -1,
  parameter int    WIDTH = 1
) (
  input logic             clk,
  input logic [WIDTH-1:0] value,
  input logic             used
);

  // held is the value that a register loaded only in the used cycles would show
  logic [WIDTH-1:0] last;
  logic [WIDTH-1:0] held;
  logic             sampled = 1'b0;
  longint cycles = 0;
  longint used_cycles = 0;
  longint toggles = 0;
  longint used_toggles = 0;
  longint held_toggles = 0;

  always @(negedge clk) begin
    if (sampled) begin
      cycles++;
      toggles += $countones(value ^ last);
      if (used === 1'b1) begin
        used_cycles++;
        used_toggles += $countones(value ^ last);
        held_toggles += $countones(value ^ held);
        held = value;
      end
    end else begin
      held = value;
    end
    last = value;
    sampled = 1'b1;
  end

  final
    if (INDEX < 0)
      $display("POWER OPERAND %s bits %0d cycles %0d used %0d toggles %0d used_toggles %0d held %0d",
               NAME, WIDTH, cycles, used_cycles, toggles, used_toggles, held_toggles);
    else
      $display("POWER OPERAND %s[%0d] bits %0d cycles %0d used %0d toggles %0d used_toggles %0d held %0d",
               NAME, INDEX, WIDTH, cycles, used_cycles, toggles, used_toggles, held_toggles);

endmodule

module power_probe;

  logic clk;
  logic ring_clk;
  logic core_running;

  assign clk = `POWER_TILE.clk;
  assign ring_clk = `POWER_TILE.ring_clk;
  assign core_running = `POWER_TILE.core_gate_enable;

  longint cycles = 0;
  longint ring_cycles = 0;
  longint frames = 0;

  always @(negedge clk) begin
    cycles++;
    if (`POWER_TILE.ev_frame === 1'b1) frames++;
  end

  always @(negedge ring_clk) ring_cycles++;

  // memory ports; the clock gates' enables come with the register groups
  for (genvar b = 0; b < 4; b++) begin : channel
    power_duty #(.NAME("chan_enable"), .INDEX(b), .KIND("port")) enable (
      .clk(clk), .enable(`POWER_TILE.chan_enable[b]));
    power_duty #(.NAME("chan_write"), .INDEX(b), .KIND("port")) write (
      .clk(clk), .enable(`POWER_TILE.chan_enable[b] & `POWER_TILE.chan_write[b]));
  end

  for (genvar m = 0; m < 8; m++) begin : extrinsic
    power_duty #(.NAME("ext_read_enable"), .INDEX(m), .KIND("port")) read (
      .clk(clk), .enable(`POWER_TILE.ext_read_enable[m]));
    power_duty #(.NAME("ext_write_enable"), .INDEX(m), .KIND("port")) write (
      .clk(clk), .enable(`POWER_TILE.ext_write_enable[m]));
  end

  // memory operands and decoder inputs, with the cycles in which their value is used
  logic [3:0] chan_written;
  assign chan_written = `POWER_TILE.chan_enable & `POWER_TILE.chan_write;

  power_operand #(.NAME("chan_write_data"), .WIDTH(64)) chan_write_data (
    .clk(clk), .value(`POWER_TILE.chan_write_data), .used(|chan_written));

  power_operand #(.NAME("ext_write_mask"), .WIDTH(64)) ext_write_mask (
    .clk(clk), .value(`POWER_TILE.ext_write_mask[0]), .used(|`POWER_TILE.ext_write_enable));

  // bank b's address and write operands are shared by extrinsic memories 2b and 2b+1
  for (genvar b = 0; b < 4; b++) begin : bank
    power_operand #(.NAME("chan_address"), .INDEX(b), .WIDTH(8)) address (
      .clk(clk), .value(`POWER_TILE.chan_address[b]),
      .used(`POWER_TILE.chan_enable[b] | `POWER_TILE.ext_read_enable[2 * b] | `POWER_TILE.ext_read_enable[2 * b + 1]));
    power_operand #(.NAME("ext_write_address"), .INDEX(2 * b), .WIDTH(7)) write_address (
      .clk(clk), .value(`POWER_TILE.ext_write_address[2 * b]),
      .used(`POWER_TILE.ext_write_enable[2 * b] | `POWER_TILE.ext_write_enable[2 * b + 1]));
    power_operand #(.NAME("ext_write_data"), .INDEX(2 * b), .WIDTH(64)) write_data (
      .clk(clk), .value(`POWER_TILE.ext_write_data[2 * b]),
      .used(`POWER_TILE.ext_write_enable[2 * b] | `POWER_TILE.ext_write_enable[2 * b + 1]));
  end

  // a decoder takes its syndrome from cw_start on and the lane reliabilities in cycles 10 to 13
  for (genvar k = 0; k < 8; k++) begin : decoder
    power_operand #(.NAME("tp_syndrome"), .INDEX(k), .WIDTH(32)) syndrome (
      .clk(clk), .value(`POWER_TILE.tp_syndrome[k]), .used(`POWER_TILE.cw_start));
  end

  power_operand #(.NAME("lane_rel"), .WIDTH(90)) lane_rel (
    .clk(clk), .value(`POWER_TILE.lane_rel), .used(|`POWER_TILE.u_select.started[13:10]));

  `include "power_groups.svh"

  final
    $display("POWER RUN cycles %0d ring_cycles %0d frames %0d ns %0.1f", cycles, ring_cycles, frames, $realtime);

endmodule

bind sdfec_tb power_probe u_power_probe ();
