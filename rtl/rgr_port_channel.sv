// Port request channel
module rgr_port_channel
  import rgr_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,
  input  logic [1:0]            phase,

  // partition outputs, launched on the clk_port rise
  input  logic                  fq_valid,
  input  logic [ADDR_BITS-1:0]  fq_addr,
  input  logic [INDEX_BITS-1:0] fq_index,
  input  logic                  dq_valid,
  input  logic [SLOT_BITS-1:0]  dq_slot,
  input  logic [GEN_BITS-1:0]   dq_gen,
  input  logic [INDEX_BITS-1:0] dq_index,
  input  logic                  dq_restart,
  input  logic [1:0]            lc_count,

  // held fabric requests to the allocator
  output logic                  request_valid,
  output logic [ADDR_BITS-1:0]  request_addr,
  output logic [INDEX_BITS-1:0] request_index,
  input  logic                  request_pop,

  // delivery requests and link credits to the delivery engine
  output logic                  delivery_push,
  output logic [SLOT_BITS-1:0]  delivery_slot,
  output logic [GEN_BITS-1:0]   delivery_gen,
  output logic [INDEX_BITS-1:0] delivery_index,
  output logic                  delivery_restart,
  output logic [1:0]            credit_return
);

  logic                                  sample;
  logic                                  push;
  logic [FQ_CREDITS-1:0]                 entry_valid;
  logic [FQ_CREDITS-1:0][ADDR_BITS-1:0]  entry_addr;
  logic [FQ_CREDITS-1:0][INDEX_BITS-1:0] entry_index;
  logic                                  write_pointer;
  logic                                  read_pointer;

  // Sample at the end of the cycle that follows the clk_port rise
  assign sample = phase == 2'd3;
  assign push = sample && fq_valid;

  // Hold two fabric requests
  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid <= '0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
    end else begin
      if (push) begin
        entry_valid[write_pointer] <= 1'b1;
        write_pointer <= !write_pointer;
      end
      if (request_pop) begin
        entry_valid[read_pointer] <= 1'b0;
        read_pointer <= !read_pointer;
      end
    end
  end

  for (genvar entry = 0; entry < FQ_CREDITS; entry++) begin : g_entry
    logic                  entry_clock;
    logic [ADDR_BITS-1:0]  stored_addr;
    logic [INDEX_BITS-1:0] stored_index;

    rgr_clock_gate u_gate (
      .clk(clk),
      .enable(push && write_pointer == entry[0]),
      .test_enable(scan_en),
      .gated_clk(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      stored_addr <= fq_addr;
      stored_index <= fq_index;
    end

    assign entry_addr[entry] = stored_addr;
    assign entry_index[entry] = stored_index;
  end

  assign request_valid = entry_valid[read_pointer];
  assign request_addr = entry_addr[read_pointer];
  assign request_index = entry_index[read_pointer];

  // Capture delivery requests and link credits
  always_ff @(posedge clk) begin
    if (reset) begin
      delivery_push <= 1'b0;
      credit_return <= '0;
    end else begin
      delivery_push <= sample && dq_valid;
      credit_return <= sample ? lc_count : 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    delivery_slot <= dq_slot;
    delivery_gen <= dq_gen;
    delivery_index <= dq_index;
    delivery_restart <= dq_restart;
  end

  // Check the fabric request credits
  assert property (@(posedge clk) disable iff (reset) push |-> !entry_valid[write_pointer]);
  assert property (@(posedge clk) disable iff (reset) request_pop |-> request_valid);

endmodule
