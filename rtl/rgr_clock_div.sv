// Clock divider and scan bypass
module rgr_clock_div (
  input  logic       clk_core,
  input  logic       scan_clk,
  input  logic       scan_mode,
  input  logic       div_sync,
  output logic       clk_core_out,
  output logic       clk_half,
  output logic       clk_port,
  output logic [1:0] phase,
  output logic [1:0] phase_next,
  output logic       held,
  output logic       pause
);

  logic       sync_seen;
  logic [1:0] reference;
  logic [1:0] reference_next;
  logic [1:0] count;
  logic [1:0] count_copy;
  logic [1:0] count_next;
  logic       clk_half_divided;
  logic       clk_port_divided;

  // Select the core clock
  rgr_clock_mux u_core_mux (
    .clk_a(clk_core),
    .clk_b(scan_clk),
    .select(scan_mode),
    .clk_out(clk_core_out)
  );

  // Step the reference phase
  always_comb begin
    if (sync_seen) begin
      reference_next = 2'd3;
    end else begin
      reference_next = reference - 2'd1;
    end
  end

  // Step the counter, waiting at 0 for the reference
  // An unknown count or reference resolves to a count of 0 in four-state
  // simulation, so the divided clocks stay low until the first div_sync.
  // The next state is taken from the count's copy on the tree, so that the
  // counter flops drive nothing but the clock path
  always_comb begin
    case (count_copy)
      2'd3: count_next = 2'd2;
      2'd2: count_next = 2'd1;
      2'd1: count_next = 2'd0;
      2'd0: begin
        if (reference_next == 2'd3) begin
          count_next = 2'd3;
        end else begin
          count_next = 2'd0;
        end
      end
      default: count_next = 2'd0;
    endcase
  end

  // Divider registers
  // rst_n does not reach them, so the divided clocks keep their phase
  // through every reset. Only div_sync sets the phase.
  always_ff @(posedge clk_core_out) begin
    sync_seen <= div_sync;
    reference <= reference_next;
    count_copy <= count_next;
  end

  // The counter flops launch the divided clocks from the clock tree's root
  // They are cells, so that synthesis cannot merge them with the registers of
  // other units that load phase_next and equal the count: merged, the logic of
  // every such unit ran from the root, some 400 ps ahead of the registers, and
  // needed that much hold delay on each path. Those registers and the count's
  // copy above, which feeds the divider's own next state, stay on the tree.
  rgr_copy_flop u_half_count (
    .clk(clk_core_out),
    .d(count_next[0]),
    .q(count[0])
  );

  rgr_copy_flop u_port_count (
    .clk(clk_core_out),
    .d(count_next[1]),
    .q(count[1])
  );

  assign phase = count_copy;
  assign phase_next = count_next;

  // Register the hold and the grant pause for the next cycle
  // The divider is held while the counter waits at 0. Grants pause while it is
  // held, and already from the cycle that samples an out-of-phase div_sync,
  // in which the counter and the reference start to differ. Both flags are
  // computed a cycle ahead from the div_sync pin, so that they leave the
  // divider from flops.
  always_ff @(posedge clk_core_out) begin
    held <= count_next == 2'd0 && !div_sync && reference_next != 2'd0;
    if (div_sync) begin
      pause <= count_next != 2'd0;
    end else if (count_next == 2'd0) begin
      pause <= reference_next != 2'd0;
    end else begin
      pause <= count_next != reference_next;
    end
  end

  // Buffer the divided clocks for their generated-clock definitions
  rgr_clock_buffer u_half_buffer (
    .clk_in(count[0]),
    .clk_out(clk_half_divided)
  );

  rgr_clock_buffer u_port_buffer (
    .clk_in(count[1]),
    .clk_out(clk_port_divided)
  );

  // Bypass the divided clocks in scan mode
  rgr_clock_mux u_half_mux (
    .clk_a(clk_half_divided),
    .clk_b(scan_clk),
    .select(scan_mode),
    .clk_out(clk_half)
  );

  rgr_clock_mux u_port_mux (
    .clk_a(clk_port_divided),
    .clk_b(scan_clk),
    .select(scan_mode),
    .clk_out(clk_port)
  );

  // The divider's flops have no reset, so the checks start once the values that
  // they compare, up to five edges back, come from the divider's own steps.
  // Only the checks read the count, so synthesis removes it with them.
  logic [2:0] warm_edges;
  logic       checking;
  initial warm_edges = 3'd0;
  always @(posedge clk_core_out) begin
    if (warm_edges != 3'd7) begin
      warm_edges <= warm_edges + 3'd1;
    end
  end
  assign checking = warm_edges >= 3'd6;

  // Check the hold and pause flags against their definitions
  assert property (@(posedge clk_core_out) !checking || held == (count == 2'd0 && reference_next != 2'd3));
  assert property (@(posedge clk_core_out) !checking || pause == (held || count_next != reference_next));

  // Check that the copy equals the count that launches the divided clocks
  assert property (@(posedge clk_core_out) !checking || count_copy == count);

  // Check the phase lengths
  // The count only steps down or waits at 0, so neither divided clock has a
  // high or low phase shorter than its nominal. The properties are written
  // as plain expressions over $past so that Icarus can parse them.
  assert property (@(posedge clk_core_out) !checking || $past(count) != 2'd3 || count == 2'd2);
  assert property (@(posedge clk_core_out) !checking || $past(count) != 2'd2 || count == 2'd1);
  assert property (@(posedge clk_core_out) !checking || $past(count) != 2'd1 || count == 2'd0);
  assert property (@(posedge clk_core_out) !checking || $past(count) != 2'd0 || count == 2'd0 || count == 2'd3);

  // Check the re-phase bound
  // Both clocks rise one or five edges after the edge that samples div_sync.
  assert property (@(posedge clk_core_out) !checking || !$past(sync_seen, 5) || count == 2'd3 || $past(count, 4) == 2'd3);

endmodule
