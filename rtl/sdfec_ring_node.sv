module sdfec_ring_node (
  input  logic        ring_clk,
  input  logic        ring_reset,
  input  logic        clk,
  input  logic        core_reset,
  input  logic        link_in_valid,
  input  logic        link_in_first,
  input  logic [7:0]  link_in_data,
  output logic        link_out_valid,
  output logic        link_out_first,
  output logic [7:0]  link_out_data,
  output logic        reg_valid,
  output logic        reg_write,
  output logic [7:0]  reg_addr,
  output logic [31:0] reg_wdata,
  input  logic [31:0] reg_rdata,
  input  logic        reg_error
);

  localparam int PACKET_BYTES = 6;

  localparam logic [1:0] STATUS_NONE = 2'd0;
  localparam logic [1:0] STATUS_DONE = 2'd1;
  localparam logic [1:0] STATUS_RESET = 2'd2;
  localparam logic [1:0] STATUS_ERROR = 2'd3;

  typedef enum logic [1:0] {
    RECEIVE,
    ACK_LOW,
    REQUEST,
    SEND
  } state_t;

  // ring side
  logic        in_valid;
  logic        in_first;
  logic [7:0]  in_data;
  state_t      state;
  logic [2:0]  index;
  logic [7:0]  packet [PACKET_BYTES];
  logic        request;
  logic        ack_ring;
  logic        core_reset_ring;
  logic        complete;
  logic [3:0]  count;
  logic [1:0]  status;

  // core side
  logic        request_core;
  logic        armed;
  logic        ack;
  logic [31:0] result_data;
  logic        result_error;

  // link input register
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= link_in_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    in_first <= link_in_first;
    in_data <= link_in_data;
  end

  // crossings
  sync_2ff u_sync_ack (
    .clk (ring_clk),
    .d   (ack),
    .q   (ack_ring)
  );

  sync_2ff u_sync_core_reset (
    .clk (ring_clk),
    .d   (core_reset),
    .q   (core_reset_ring)
  );

  sync_2ff u_sync_request (
    .clk (clk),
    .d   (request),
    .q   (request_core)
  );

  // packet state
  assign count = packet[0][7:4];
  assign status = packet[0][1:0];
  assign complete = (state == RECEIVE) & in_valid & ~in_first & (index == 3'd5);

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      state <= RECEIVE;
      index <= '0;
      request <= 1'b0;
    end else begin
      case (state)
        RECEIVE: begin
          if (in_valid) begin
            if (in_first) begin
              index <= 3'd1;
            end else if (complete) begin
              index <= '0;
              if (status == STATUS_NONE && count == 4'd0 && !core_reset_ring) begin
                state <= ACK_LOW;
              end else begin
                state <= SEND;
              end
            end else if (index != 3'd0) begin
              index <= index + 3'd1;
            end
          end
        end
        ACK_LOW: begin
          if (core_reset_ring) begin
            state <= SEND;
          end else if (!ack_ring) begin
            request <= 1'b1;
            state <= REQUEST;
          end
        end
        REQUEST: begin
          if (ack_ring || core_reset_ring) begin
            request <= 1'b0;
            state <= SEND;
          end
        end
        SEND: begin
          if (index == 3'd5) begin
            index <= '0;
            state <= RECEIVE;
          end else begin
            index <= index + 3'd1;
          end
        end
        default: begin
          state <= RECEIVE;
        end
      endcase
    end
  end

  // packet bytes, held without reset
  always_ff @(posedge ring_clk) begin
    case (state)
      RECEIVE: begin
        if (in_valid && in_first) begin
          packet[0] <= in_data;
        end else if (in_valid && index != 3'd0) begin
          packet[index] <= in_data;
        end
        if (complete && status == STATUS_NONE && count != 4'd0) begin
          packet[0][7:4] <= count - 4'd1;
        end
        if (complete && status == STATUS_NONE && count == 4'd0 && core_reset_ring) begin
          packet[0][1:0] <= STATUS_RESET;
        end
      end
      ACK_LOW: begin
        if (core_reset_ring) begin
          packet[0][1:0] <= STATUS_RESET;
        end
      end
      REQUEST: begin
        if (ack_ring) begin
          if (result_error) begin
            packet[0][1:0] <= STATUS_ERROR;
          end else begin
            packet[0][1:0] <= STATUS_DONE;
          end
          if (!result_error && !packet[0][3]) begin
            packet[2] <= result_data[7:0];
            packet[3] <= result_data[15:8];
            packet[4] <= result_data[23:16];
            packet[5] <= result_data[31:24];
          end
        end else if (core_reset_ring) begin
          packet[0][1:0] <= STATUS_RESET;
        end
      end
      default: begin
      end
    endcase
  end

  // link output register
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      link_out_valid <= 1'b0;
      link_out_first <= 1'b0;
    end else begin
      link_out_valid <= (state == SEND);
      link_out_first <= (state == SEND) & (index == 3'd0);
    end
  end

  // only 0 to 5 occur, but a plain index would read past the packet for 6 and 7
  logic [7:0] send_byte;

  always_comb begin
    case (index)
      3'd0: send_byte = packet[0];
      3'd1: send_byte = packet[1];
      3'd2: send_byte = packet[2];
      3'd3: send_byte = packet[3];
      3'd4: send_byte = packet[4];
      default: send_byte = packet[5];
    endcase
  end

  always_ff @(posedge ring_clk) begin
    link_out_data <= send_byte;
  end

  // register access, held ring-side data sampled while the request is high
  assign reg_write = packet[0][3];
  assign reg_addr = packet[1];
  assign reg_wdata = {packet[5], packet[4], packet[3], packet[2]};

  // after its reset the core side waits for the request to drop, so that a
  // request the ring side has abandoned with status 2 never executes late
  always_ff @(posedge clk) begin
    if (core_reset) begin
      armed <= 1'b0;
      reg_valid <= 1'b0;
      ack <= 1'b0;
    end else begin
      if (!request_core) begin
        armed <= 1'b1;
      end
      reg_valid <= armed & request_core & ~reg_valid & ~ack;
      if (reg_valid) begin
        ack <= 1'b1;
      end else if (!request_core) begin
        ack <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reg_valid) begin
      result_data <= reg_rdata;
      result_error <= reg_error;
    end
  end

endmodule
