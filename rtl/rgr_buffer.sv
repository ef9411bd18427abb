// Replay buffer banks and read scheduler
module rgr_buffer
  import rgr_pkg::*;
(
  input  logic                             clk,
  input  logic                             core_rst_n,
  input  logic                             scan_en,
  input  logic [PORTS-1:0]                 port_reset,

  // return accepted at the fabric entry, written in the next cycle
  input  logic                             arrive_valid,
  input  logic [SLOT_BITS-1:0]             arrive_slot,
  input  logic [LINE_BITS-1:0]             arrive_data,

  // returns, written in their arrival cycle
  input  logic                             write_valid,
  input  logic [SLOT_BITS-1:0]             write_slot,
  input  logic [LINE_BITS-1:0]             write_data,

  // slot reads for the delivery engines
  input  logic [PORTS-1:0]                 read_req,
  input  logic [PORTS-1:0][SLOT_BITS-1:0]  read_slot,
  output logic [PORTS-1:0]                 read_access,
  output logic [PORTS-1:0]                 read_valid,
  output logic                             read_busy,

  // one line a cycle to the staging lines
  output logic [LINE_BITS-1:0]             load_data
);

  // Set once the reset has acted; the checks below judge nothing before it.
  // Only the checks read it, so synthesis removes it with them.
  logic reset_seen;

  localparam int QUARTERS = LINE_BITS / LINK_BITS;
  localparam int SELECT_COPIES = 8;
  localparam int SLICES = QUARTERS * SELECT_COPIES;
  localparam int SLICE_BITS = LINE_BITS / SLICES;

  // Pick the lowest requester
  function automatic logic [PORTS-1:0] lowest(input logic [PORTS-1:0] requests);
    logic [PORTS-1:0] below;
    below[0] = 1'b0;
    for (int port = 1; port < PORTS; port++) begin
      below[port] = below[port-1] | requests[port-1];
    end
    return requests & ~below;
  endfunction

  function automatic logic [PORT_BITS-1:0] encode_port(input logic [PORTS-1:0] onehot);
    logic [PORT_BITS-1:0] number;
    number = '0;
    for (int port = 0; port < PORTS; port++) begin
      if (onehot[port]) begin
        number = number | PORT_BITS'(port);
      end
    end
    return number;
  endfunction

  logic                          rst_n;
  logic [PORTS-1:0]              reset;
  logic [PORTS-1:0]              pending;
  logic [PORTS-1:0][SLOT_BITS-1:0] pending_slot;
  logic [PORTS-1:0]              wanted;
  logic [PORTS-1:0][SLOT_BITS-1:0] slot_now;
  logic [PORTS-1:0]              group_now;
  logic [PORTS-1:0]              upper;
  logic [PORTS-1:0]              picked;
  logic [PORTS-1:0]              last_above;
  logic                          found;
  logic [SLOT_BITS-1:0]          picked_slot;
  logic                          command_valid;
  logic                          command_group;
  logic [ROW_BITS-1:0]           command_row;
  logic [PORT_BITS-1:0]          command_engine;
  logic                          data_valid;
  logic [PORT_BITS-1:0]          data_engine;
  logic [QUARTERS-1:0]           command_bank0;
  logic [QUARTERS-1:0]           command_bank1;
  logic [SLICES-1:0]             select_bank0;
  logic [SLICES-1:0]             select_bank1;
  logic [QUARTERS-1:0]           port_write;
  logic [QUARTERS-1:0][SLOT_BITS-1:0] port_write_slot;
  logic [QUARTERS-1:0][1:0]      bank_write;
  logic [QUARTERS-1:0][1:0]      bank_read;
  logic [QUARTERS-1:0][1:0]      bank_enable;
  logic [QUARTERS-1:0][1:0][ROW_BITS-1:0] bank_address;
  logic [1:0][LINE_BITS-1:0]     bank_data;
  logic                          load_enable;
  logic [LINE_BITS-1:0]          load_select;

  // Copy the resets
  (* keep *)
  always_ff @(posedge clk) begin
    rst_n <= core_rst_n;
    reset <= port_reset;
  end

  // Hold each engine's read request until it is scheduled
  // An engine asks once per read and waits for its data. A request that is not
  // scheduled in its own cycle waits here. A port in reset drops its request.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
    end else begin
      for (int engine = 0; engine < PORTS; engine++) begin
        if (reset[engine]) begin
          pending[engine] <= 1'b0;
        end else if (read_req[engine] && !picked[engine]) begin
          pending[engine] <= 1'b1;
        end else if (picked[engine]) begin
          pending[engine] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int engine = 0; engine < PORTS; engine++) begin
      if (read_req[engine]) begin
        pending_slot[engine] <= read_slot[engine];
      end
    end
  end

  for (genvar engine = 0; engine < PORTS; engine++) begin : g_slot
    assign slot_now[engine] = pending[engine] ? pending_slot[engine] : read_slot[engine];
    assign group_now[engine] = slot_now[engine][0];
  end

  // Schedule one read per cycle, in a group that is not written next cycle
  // The engines after the last one served are kept as a mask, so the pick is
  // two priority encoders side by side.
  assign wanted = (pending | read_req) & ~(arrive_valid ? (arrive_slot[0] ? group_now : ~group_now) : '0);
  assign upper = wanted & last_above;
  assign picked = (|upper) ? lowest(upper) : lowest(wanted);
  assign found = |wanted;

  always_comb begin
    picked_slot = '0;
    for (int engine = 0; engine < PORTS; engine++) begin
      picked_slot = picked_slot | (slot_now[engine] & {SLOT_BITS{picked[engine]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_valid <= 1'b0;
      data_valid <= 1'b0;
      last_above <= '0;
    end else begin
      command_valid <= found;
      data_valid <= command_valid;
      if (found) begin
        last_above <= ~((picked << 1) - PORTS'(1));
      end
    end
  end

  always_ff @(posedge clk) begin
    command_group <= picked_slot[0];
    command_row <= ROW_BITS'(picked_slot >> 1);
    command_engine <= encode_port(picked);
    data_engine <= command_engine;
  end

  // Copy the source select for each slice of the load register
  // Each quarter sits between its two banks, which stand apart from the other
  // quarters, and its flops spread toward the staging lines that they feed, so
  // every 32-bit slice takes its own copy of the select, from a copy of the
  // read command that serves its quarter alone. The copies are cells of
  // their own, because synthesis merges inferred flops with equal inputs.
  for (genvar quarter = 0; quarter < QUARTERS; quarter++) begin : g_command
    rgr_copy_flop u_bank0 (
      .clk(clk),
      .d(found && !picked_slot[0]),
      .q(command_bank0[quarter])
    );

    rgr_copy_flop u_bank1 (
      .clk(clk),
      .d(found && picked_slot[0]),
      .q(command_bank1[quarter])
    );
  end

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_select
    rgr_copy_flop u_bank0 (
      .clk(clk),
      .d(command_bank0[slice / SELECT_COPIES]),
      .q(select_bank0[slice])
    );

    rgr_copy_flop u_bank1 (
      .clk(clk),
      .d(command_bank1[slice / SELECT_COPIES]),
      .q(select_bank1[slice])
    );
  end

  // Copy the write for each pair of banks
  // The write register of the fabric port takes the same inputs in the same
  // cycle. Each pair drives its bank pins from its own copy, so the write and
  // its address do not cross the die in the cycle that uses them.
  for (genvar quarter = 0; quarter < QUARTERS; quarter++) begin : g_port
    logic [SLOT_BITS:0] copy_in;
    logic [SLOT_BITS:0] copy_out;

    assign copy_in = {arrive_valid, arrive_slot};

    for (genvar bit_index = 0; bit_index <= SLOT_BITS; bit_index++) begin : g_write
      rgr_copy_flop u_copy (
        .clk(clk),
        .d(copy_in[bit_index]),
        .q(copy_out[bit_index])
      );
    end

    assign {port_write[quarter], port_write_slot[quarter]} = copy_out;

    // Drive the banks, the write taking the group in its arrival cycle
    for (genvar group = 0; group < 2; group++) begin : g_group
      assign bank_write[quarter][group] = port_write[quarter] && port_write_slot[quarter][0] == group[0];
      assign bank_read[quarter][group] = command_valid && command_group == group[0];
      assign bank_enable[quarter][group] = bank_write[quarter][group] || bank_read[quarter][group];
      assign bank_address[quarter][group] = bank_write[quarter][group]
                                            ? port_write_slot[quarter][SLOT_BITS-1:1]
                                            : command_row;
    end
  end

  always_comb begin
    for (int engine = 0; engine < PORTS; engine++) begin
      read_access[engine] = command_valid && command_engine == PORT_BITS'(engine);
      read_valid[engine] = data_valid && data_engine == PORT_BITS'(engine);
    end
  end

  // Load one line a cycle into the load register
  // Every line is loaded once and the fabric brings at most one line per
  // cycle, so one load a cycle keeps up. Bank data takes the register, and a
  // return that arrives in that cycle is read from the banks later. The
  // register sits beside the banks and the fabric entry, and the staging
  // lines take its output in the next cycle, so neither the bank outputs nor
  // the source select cross the die in the cycle that uses them.
  assign read_busy = data_valid;
  assign load_enable = data_valid || arrive_valid;

  always_comb begin
    for (int slice = 0; slice < SLICES; slice++) begin
      if (select_bank0[slice]) begin
        load_select[slice*SLICE_BITS +: SLICE_BITS] = bank_data[0][slice*SLICE_BITS +: SLICE_BITS];
      end else if (select_bank1[slice]) begin
        load_select[slice*SLICE_BITS +: SLICE_BITS] = bank_data[1][slice*SLICE_BITS +: SLICE_BITS];
      end else begin
        load_select[slice*SLICE_BITS +: SLICE_BITS] = arrive_data[slice*SLICE_BITS +: SLICE_BITS];
      end
    end
  end

  // The register holds the complement, so that its inverted outputs drive
  // the staging lines without an inverter.
  for (genvar quarter = 0; quarter < QUARTERS; quarter++) begin : g_load
    logic                 load_clock;
    logic [LINK_BITS-1:0] stored_n;

    rgr_clock_gate u_gate (
      .clk(clk),
      .enable(load_enable),
      .test_enable(scan_en),
      .gated_clk(load_clock)
    );

    always_ff @(posedge load_clock) begin
      stored_n <= ~load_select[quarter*LINK_BITS +: LINK_BITS];
    end

    assign load_data[quarter*LINK_BITS +: LINK_BITS] = ~stored_n;
  end

  // Banks: quarter q of the line in bank q of group s[0]
  rgr_bank_ram u_bank_g0_q0 (
    .clk(clk),
    .enable(bank_enable[0][0]),
    .write(bank_write[0][0]),
    .address(bank_address[0][0]),
    .write_data(write_data[0*LINK_BITS +: LINK_BITS]),
    .read_data(bank_data[0][0*LINK_BITS +: LINK_BITS])
  );

  rgr_bank_ram u_bank_g0_q1 (
    .clk(clk),
    .enable(bank_enable[1][0]),
    .write(bank_write[1][0]),
    .address(bank_address[1][0]),
    .write_data(write_data[1*LINK_BITS +: LINK_BITS]),
    .read_data(bank_data[0][1*LINK_BITS +: LINK_BITS])
  );

  rgr_bank_ram u_bank_g0_q2 (
    .clk(clk),
    .enable(bank_enable[2][0]),
    .write(bank_write[2][0]),
    .address(bank_address[2][0]),
    .write_data(write_data[2*LINK_BITS +: LINK_BITS]),
    .read_data(bank_data[0][2*LINK_BITS +: LINK_BITS])
  );

  rgr_bank_ram u_bank_g0_q3 (
    .clk(clk),
    .enable(bank_enable[3][0]),
    .write(bank_write[3][0]),
    .address(bank_address[3][0]),
    .write_data(write_data[3*LINK_BITS +: LINK_BITS]),
    .read_data(bank_data[0][3*LINK_BITS +: LINK_BITS])
  );

  rgr_bank_ram u_bank_g1_q0 (
    .clk(clk),
    .enable(bank_enable[0][1]),
    .write(bank_write[0][1]),
    .address(bank_address[0][1]),
    .write_data(write_data[0*LINK_BITS +: LINK_BITS]),
    .read_data(bank_data[1][0*LINK_BITS +: LINK_BITS])
  );

  rgr_bank_ram u_bank_g1_q1 (
    .clk(clk),
    .enable(bank_enable[1][1]),
    .write(bank_write[1][1]),
    .address(bank_address[1][1]),
    .write_data(write_data[1*LINK_BITS +: LINK_BITS]),
    .read_data(bank_data[1][1*LINK_BITS +: LINK_BITS])
  );

  rgr_bank_ram u_bank_g1_q2 (
    .clk(clk),
    .enable(bank_enable[2][1]),
    .write(bank_write[2][1]),
    .address(bank_address[2][1]),
    .write_data(write_data[2*LINK_BITS +: LINK_BITS]),
    .read_data(bank_data[1][2*LINK_BITS +: LINK_BITS])
  );

  rgr_bank_ram u_bank_g1_q3 (
    .clk(clk),
    .enable(bank_enable[3][1]),
    .write(bank_write[3][1]),
    .address(bank_address[3][1]),
    .write_data(write_data[3*LINK_BITS +: LINK_BITS]),
    .read_data(bank_data[1][3*LINK_BITS +: LINK_BITS])
  );

  // Check that a write never meets a read
  assert property (@(posedge clk) disable iff (!reset_seen || !rst_n) !(bank_write[0][0] && bank_read[0][0]));
  assert property (@(posedge clk) disable iff (!reset_seen || !rst_n) !(bank_write[0][1] && bank_read[0][1]));

  // Check the copies of the read command
  for (genvar quarter = 0; quarter < QUARTERS; quarter++) begin : g_check_command
    assert property (@(posedge clk) disable iff (!reset_seen || !rst_n)
                     command_bank0[quarter] == (command_valid && !command_group)
                     && command_bank1[quarter] == (command_valid && command_group));
  end

  // Check that the copied writes match the fabric port's write register
  for (genvar quarter = 0; quarter < QUARTERS; quarter++) begin : g_check
    assert property (@(posedge clk) disable iff (!reset_seen || !rst_n)
                     port_write[quarter] == write_valid
                     && (!write_valid || port_write_slot[quarter] == write_slot));
  end

  // Check that an engine asks again only after its last read was taken
  assert property (@(posedge clk) disable iff (!reset_seen || !rst_n) (read_req & pending & ~reset) == '0);

  // Every flop, the reset's own register too, starts from an unknown value, so the
  // checks wait until the reset has been active once
  initial reset_seen = 1'b0;
  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end
endmodule
