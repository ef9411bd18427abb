// Port ACK and NAK coalescer
module rgr_port_coalescer
  import rgr_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // intake events
  input  logic [PSN_BITS-1:0]  expected_psn,
  input  logic                 take_new,
  input  logic                 gap_seen,

  // configuration
  input  logic [7:0]           ack_count,
  input  logic [15:0]          ack_timer,

  // acknowledgement stream
  output logic                 ack_valid,
  input  logic                 ack_ready,
  output logic                 ack_nak,
  output logic [PSN_BITS-1:0]  ack_psn,

  // counter
  output logic                 count_nak
);

  logic                 valid_q;
  logic                 channel_free;
  logic                 nak_sent;
  logic                 nak_request;
  logic                 nak_pending;
  logic [PSN_BITS-1:0]  nak_psn;
  logic                 gets_pending;
  logic [7:0]           gets_count;
  logic [15:0]          gets_age;
  logic                 ack_due;
  logic                 put_nak;
  logic                 put_ack;

  // Ask for one NAK per value of E; a later request renames a NAK still waiting
  assign nak_request = gap_seen & !nak_sent;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      nak_sent <= 1'b0;
      nak_pending <= 1'b0;
    end else begin
      nak_sent <= !take_new & (nak_sent | gap_seen);
      nak_pending <= nak_request | (nak_pending & !put_nak);
    end
  end

  always_ff @(posedge clk) begin
    if (nak_request) begin
      nak_psn <= expected_psn;
    end
  end

  // Queue an ACK by count or by timer
  assign ack_due = gets_pending
                 & (((ack_count != '0) & (gets_count >= ack_count))
                 | ((ack_timer != '0) & (gets_age >= ack_timer)));

  // Send a NAK ahead of a queued ACK
  assign channel_free = !valid_q | ack_ready;
  assign put_nak = channel_free & nak_pending;
  assign put_ack = channel_free & !nak_pending & ack_due;
  assign count_nak = put_nak;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gets_pending <= 1'b0;
      gets_count <= '0;
      gets_age <= '0;
    end else if (put_ack) begin
      gets_pending <= take_new;
      gets_count <= {7'd0, take_new};
      gets_age <= {15'd0, take_new};
    end else begin
      gets_pending <= gets_pending | take_new;
      if (take_new & (gets_count != '1)) begin
        gets_count <= gets_count + 1'b1;
      end
      if (gets_pending & (gets_age != '1)) begin
        gets_age <= gets_age + 1'b1;
      end else if (!gets_pending & take_new) begin
        gets_age <= 16'd1;
      end
    end
  end

  // Drive the channel
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= put_nak | put_ack | (valid_q & !ack_ready);
    end
  end

  always_ff @(posedge clk) begin
    if (put_nak | put_ack) begin
      ack_psn <= put_nak ? nak_psn : expected_psn - 1'b1;
    end
  end

  // Reset the NAK flag so that it is known from reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_nak <= 1'b0;
    end else if (put_nak | put_ack) begin
      ack_nak <= put_nak;
    end
  end

  assign ack_valid = valid_q & rst_n;

endmodule
