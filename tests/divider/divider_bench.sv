// Divider phase bench
`timescale 1ps/10fs
`include "sdc_clocks.svh"

module divider_bench;

  // Waveforms declared by the generated clocks, in clk_core cycles
  localparam real CORE_PERIOD = `SDC_CORE_PERIOD;
  localparam real SCAN_PERIOD = 10000.0;
  localparam int HALF_CYCLE = (`SDC_HALF_EDGE3 - `SDC_HALF_EDGE1) / 2;
  localparam int HALF_HIGH = (`SDC_HALF_EDGE2 - `SDC_HALF_EDGE1) / 2;
  localparam int HALF_OFFSET = (`SDC_HALF_EDGE1 - 1) / 2;
  localparam int PORT_CYCLE = (`SDC_PORT_EDGE3 - `SDC_PORT_EDGE1) / 2;
  localparam int PORT_HIGH = (`SDC_PORT_EDGE2 - `SDC_PORT_EDGE1) / 2;
  localparam int PORT_OFFSET = (`SDC_PORT_EDGE1 - 1) / 2;

  // Re-phase rule and bounds of the interface specification
  localparam int RISE_IN_PHASE = 1;
  localparam int RISE_OUT_OF_PHASE = 5;
  localparam int PORT_LOW_MAX = 5;
  localparam int PORT_CYCLE_MAX = 7;

  localparam int SETTLE_EDGES = 24;
  localparam int ERROR_PRINT_LIMIT = 20;

  logic clk_core = 1'b0;
  logic scan_clk = 1'b0;
  logic scan_mode = 1'b0;
  logic div_sync = 1'b0;
  wire clk_core_out;
  wire clk_half;
  wire clk_port;
  wire [1:0] phase;
  wire held;

  rgr_clock_div u_clock_div (
    .clk_core(clk_core),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .div_sync(div_sync),
    .clk_core_out(clk_core_out),
    .clk_half(clk_half),
    .clk_port(clk_port),
    .phase(phase),
    .held(held)
  );

  // Run the clocks
  // scan_clk keeps toggling so that a leak through the bypass mux shows up
  // as an edge away from clk_core.
  always #(CORE_PERIOD / 2.0) clk_core = ~clk_core;
  always #(SCAN_PERIOD / 2.0) scan_clk = ~scan_clk;

  // Schedule state, set when a pulse is driven
  int edge_count = 0;
  realtime edge_time = 0.0;
  bit armed = 1'b0;
  bit scheduled = 1'b0;
  bit previous_scheduled = 1'b0;
  int reference_edge = 0;
  int previous_reference = 0;
  int transition_start = 0;
  int sync_edge = 0;

  // Results
  int errors = 0;
  int checked_edges = 0;
  int divided_edges = 0;
  int changes_before_sync = 0;
  logic last_value [2];
  int run_length [2];
  bit run_valid [2];
  int last_rise [2];
  int changed_after [2];
  string rises [2];
  string falls [2];
  int port_low_longest = 0;
  int port_cycle_longest = 0;

  function automatic string clock_name(input int clock);
    return (clock == 0) ? "clk_half" : "clk_port";
  endfunction

  function automatic string level_name(input logic value);
    if (value === 1'b1) begin
      return "high";
    end
    return "low";
  endfunction

  function automatic int cycle_of(input int clock);
    return (clock == 0) ? HALF_CYCLE : PORT_CYCLE;
  endfunction

  function automatic int high_of(input int clock);
    return (clock == 0) ? HALF_HIGH : PORT_HIGH;
  endfunction

  // Expected level after a clk_core edge, for a given reference edge
  function automatic logic expected_level(input int clock, input int reference, input int index);
    int position;
    position = (index - reference - ((clock == 0) ? HALF_OFFSET : PORT_OFFSET)) % cycle_of(clock);
    if (position < 0) begin
      position = position + cycle_of(clock);
    end
    return (position < high_of(clock)) ? 1'b1 : 1'b0;
  endfunction

  task automatic report_error(input string message);
    errors = errors + 1;
    if (errors <= ERROR_PRINT_LIMIT) begin
      $display("  ERROR: %s", message);
    end
  endtask

  // Count clk_core rising edges
  always @(posedge clk_core) begin
    edge_count = edge_count + 1;
    edge_time = $realtime;
  end

  // Check that every divided-clock change follows a clk_core rising edge
  task automatic note_change(input int clock, input logic value);
    if (!armed) begin
      changes_before_sync = changes_before_sync + 1;
    end else if ($isunknown(value)) begin
      report_error($sformatf("%s went to %b at %0.2f ps, after clk_core edge %0d",
                             clock_name(clock), value, $realtime, edge_count));
    end else if ($realtime - edge_time >= CORE_PERIOD / 4.0) begin
      report_error($sformatf("%s changed to %b at %0.2f ps, %0.2f ps after clk_core edge %0d",
                             clock_name(clock), value, $realtime, $realtime - edge_time, edge_count));
    end else if (changed_after[clock] == edge_count) begin
      report_error($sformatf("%s changed more than once after clk_core edge %0d (glitch)",
                             clock_name(clock), edge_count));
    end else begin
      changed_after[clock] = edge_count;
    end
  endtask

  always @(clk_half) note_change(0, clk_half);
  always @(clk_port) note_change(1, clk_port);

  // Sample both clocks a quarter period after each clk_core edge
  always @(posedge clk_core) begin
    #(CORE_PERIOD / 4.0);
    if (armed) begin
      checked_edges = checked_edges + 1;
      sample_clock(0, clk_half, `SDC_HALF_PIN);
      sample_clock(1, clk_port, `SDC_PORT_PIN);
    end
  end

  task automatic sample_clock(input int clock, input logic value, input logic pin_value);
    int index;
    logic expected;
    bit strict;
    int nominal;

    index = edge_count;

    if ($isunknown(value) || $isunknown(pin_value)) begin
      report_error($sformatf("%s is %b (pin %b) after clk_core edge %0d",
                             clock_name(clock), value, pin_value, index));
      run_valid[clock] = 1'b0;
      last_value[clock] = value;
      return;
    end
    if (value !== pin_value) begin
      report_error($sformatf("%s output is %b but its generated-clock pin is %b after edge %0d",
                             clock_name(clock), value, pin_value, index));
    end

    // Compare with the schedule that applies at this edge
    strict = 1'b0;
    if (index >= reference_edge - 1) begin
      strict = 1'b1;
      expected = expected_level(clock, reference_edge, index);
    end else if (index < transition_start && previous_scheduled) begin
      strict = 1'b1;
      expected = expected_level(clock, previous_reference, index);
    end
    if (strict && value !== expected) begin
      report_error($sformatf("%s is %b after edge k%+0d (k = %0d), the generated-clock waveform gives %b",
                             clock_name(clock), value, index - sync_edge, sync_edge, expected));
    end else if (!strict && value === 1'b1) begin
      // Inside the re-phase window the old waveform may run on or the divider may hold low
      if (!previous_scheduled || expected_level(clock, previous_reference, index) !== 1'b1) begin
        report_error($sformatf("%s is 1 after edge k%+0d (k = %0d), but must keep its old waveform or stay low until k%+0d",
                               clock_name(clock), index - sync_edge, sync_edge, reference_edge - sync_edge));
      end
    end

    // Measure phase lengths and log the edges
    if (value === last_value[clock]) begin
      run_length[clock] = run_length[clock] + 1;
    end else begin
      divided_edges = divided_edges + 1;
      if (run_valid[clock]) begin
        nominal = (last_value[clock] === 1'b1) ? high_of(clock) : cycle_of(clock) - high_of(clock);
        if (run_length[clock] < nominal) begin
          report_error($sformatf("%s %s phase of %0d clk_core cycles ending at edge k%+0d (k = %0d) is shorter than nominal (%0d)",
                                 clock_name(clock), level_name(last_value[clock]),
                                 run_length[clock], index - sync_edge, sync_edge, nominal));
        end
        if (clock == 1 && last_value[clock] === 1'b0 && run_length[clock] > port_low_longest) begin
          port_low_longest = run_length[clock];
        end
      end
      if (value === 1'b1) begin
        if (clock == 1 && last_rise[clock] > 0 && index - last_rise[clock] > port_cycle_longest) begin
          port_cycle_longest = index - last_rise[clock];
        end
        last_rise[clock] = index;
        rises[clock] = {rises[clock], $sformatf(" k%+0d", index - sync_edge)};
      end else begin
        falls[clock] = {falls[clock], $sformatf(" k%+0d", index - sync_edge)};
      end
      run_valid[clock] = last_rise[clock] > 0;
      run_length[clock] = 1;
      last_value[clock] = value;
    end
  endtask

  // Drive one div_sync pulse so that clk_core edge k samples it
  task automatic send_pulse(input int k, input string label);
    bit in_phase;
    int offset;
    int distance;

    wait (edge_count >= k - 1);
    @(negedge clk_core);

    distance = (k + 1 - reference_edge) % PORT_CYCLE;
    if (distance < 0) begin
      distance = distance + PORT_CYCLE;
    end
    in_phase = !scheduled || distance == 0;
    offset = in_phase ? RISE_IN_PHASE : RISE_OUT_OF_PHASE;

    previous_scheduled = scheduled;
    previous_reference = reference_edge;
    reference_edge = k + offset;
    transition_start = k + 1;
    sync_edge = k;
    scheduled = 1'b1;
    rises[0] = "";
    rises[1] = "";
    falls[0] = "";
    falls[1] = "";

    if (in_phase) begin
      $display("divider: div_sync sampled at edge k = %0d, %s, in phase, both clocks must rise at k+%0d",
               k, label, offset);
    end else begin
      $display("divider: div_sync sampled at edge k = %0d, %s, out of phase, both clocks must rise at k+%0d",
               k, label, offset);
    end
    div_sync = 1'b1;
    @(negedge clk_core);
    div_sync = 1'b0;
    if (!armed) begin
      armed = 1'b1;
      $display("divider: %0d divided-clock changes before the first div_sync", changes_before_sync);
    end
  endtask

  // Wait and print the edges seen since the last pulse
  task automatic settle();
    wait (edge_count >= sync_edge + SETTLE_EDGES);
    #(CORE_PERIOD / 2.0);
    $display("  clk_port rises at%s, falls at%s", rises[1], falls[1]);
    $display("  clk_half rises at%s, falls at%s", rises[0], falls[0]);
  endtask

  // Pick the next edge k at which k+1 lies a given distance after a clk_port rise
  function automatic int edge_at_distance(input int distance);
    int k;
    k = edge_count + 3;
    while (((k + 1 - reference_edge) % PORT_CYCLE + PORT_CYCLE) % PORT_CYCLE != distance) begin
      k = k + 1;
    end
    return k;
  endfunction

  initial begin
    int pulses;

    for (int clock = 0; clock < 2; clock++) begin
      last_value[clock] = 1'bx;
      run_length[clock] = 0;
      run_valid[clock] = 1'b0;
      last_rise[clock] = 0;
      changed_after[clock] = -1;
    end

    $display("divider: clk_core period %0.2f ps", CORE_PERIOD);
    $display("divider: clk_half high %0d, cycle %0d, offset %0d clk_core cycles", HALF_HIGH, HALF_CYCLE, HALF_OFFSET);
    $display("divider: clk_port high %0d, cycle %0d, offset %0d clk_core cycles", PORT_HIGH, PORT_CYCLE, PORT_OFFSET);

    // Leave the counter unknown for a while, then give the first pulse
    repeat (10) @(posedge clk_core);
    #(CORE_PERIOD / 4.0);
    $display("divider: before the first div_sync clk_half = %b, clk_port = %b", clk_half, clk_port);
    send_pulse(edge_count + 3, "first pulse after power-up");
    settle();
    pulses = 1;

    // Pulse once in phase, then at every out-of-phase distance
    for (int distance = 0; distance < PORT_CYCLE; distance++) begin
      if (distance == 0) begin
        send_pulse(edge_at_distance(distance), "k+1 falls on a clk_port rise");
      end else begin
        send_pulse(edge_at_distance(distance), $sformatf("clk_port last rose at k%+0d", 1 - distance));
      end
      settle();
      pulses = pulses + 1;
    end

    // Check the bounds on a re-phased cycle
    if (port_low_longest > PORT_LOW_MAX) begin
      report_error($sformatf("longest clk_port low phase is %0d clk_core cycles, more than %0d",
                             port_low_longest, PORT_LOW_MAX));
    end
    if (port_cycle_longest > PORT_CYCLE_MAX) begin
      report_error($sformatf("longest clk_port cycle is %0d clk_core cycles, more than %0d",
                             port_cycle_longest, PORT_CYCLE_MAX));
    end
    if (checked_edges == 0 || divided_edges == 0) begin
      report_error("no divided-clock edge was checked");
    end

    $display("divider: %0d pulses, %0d clk_core edges and %0d divided-clock edges checked, longest clk_port low phase %0d, longest cycle %0d",
             pulses, checked_edges, divided_edges, port_low_longest, port_cycle_longest);
    if (errors == 0) begin
      $display("divider check: PASS");
      $finish;
    end else begin
      $display("divider check: FAIL (%0d errors)", errors);
      $fatal(1, "divider check failed");
    end
  end

endmodule
