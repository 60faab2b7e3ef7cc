module sdfec_ring_host (
  input  logic       ring_clk,
  input  logic       ring_reset,
  input  logic       ring_in_valid,
  output logic       ring_in_ready,
  input  logic       ring_in_first,
  input  logic [7:0] ring_in_data,
  output logic       ring_out_valid,
  output logic       ring_out_first,
  output logic [7:0] ring_out_data,
  output logic       link_out_valid,
  output logic       link_out_first,
  output logic [7:0] link_out_data,
  input  logic       return_valid,
  input  logic       return_first,
  input  logic [7:0] return_data
);

  logic       ready;
  logic       out_valid;
  logic       out_first;
  logic       accept;
  logic [2:0] sent;
  logic [2:0] returned;
  logic       sent_last;
  logic       returned_last;
  logic       waiting;
  logic       waiting_next;

  // the ports follow the reset at once, ahead of the next ring_clk edge
  assign ring_in_ready = ready & ~ring_reset;
  assign ring_out_valid = out_valid & ~ring_reset;
  assign ring_out_first = out_first & ~ring_reset;

  // accepted bytes go on to the node
  assign accept = ring_in_valid & ring_in_ready;
  assign link_out_valid = accept;
  assign link_out_first = ring_in_first;
  assign link_out_data = ring_in_data;

  // outgoing packet, framed as the node frames it
  assign sent_last = accept & ~ring_in_first & (sent == 3'd5);

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      sent <= '0;
    end else if (accept) begin
      if (ring_in_first) begin
        sent <= 3'd1;
      end else if (sent == 3'd5) begin
        sent <= '0;
      end else if (sent != 3'd0) begin
        sent <= sent + 3'd1;
      end
    end
  end

  // returned packet
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      out_valid <= 1'b0;
      out_first <= 1'b0;
    end else begin
      out_valid <= return_valid;
      out_first <= return_valid & return_first;
    end
  end

  always_ff @(posedge ring_clk) begin
    ring_out_data <= return_data;
  end

  assign returned_last = out_valid & ~out_first & (returned == 3'd5);

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      returned <= '0;
    end else if (out_valid) begin
      if (out_first) begin
        returned <= 3'd1;
      end else if (returned == 3'd5) begin
        returned <= '0;
      end else if (returned != 3'd0) begin
        returned <= returned + 3'd1;
      end
    end
  end

  // ready falls after the sixth byte and rises once the last returned
  // byte has been driven
  always_comb begin
    waiting_next = waiting;
    if (sent_last) begin
      waiting_next = 1'b1;
    end else if (returned_last) begin
      waiting_next = 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      waiting <= 1'b0;
      ready <= 1'b0;
    end else begin
      waiting <= waiting_next;
      ready <= ~waiting_next;
    end
  end

endmodule
