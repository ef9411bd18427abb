// Replay buffer banks and read scheduler
module rgr_buffer
  import rgr_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,

  // returns, written in their arrival cycle
  input  logic                             next_valid,
  input  logic                             next_group,
  input  logic                             write_valid,
  input  logic [SLOT_BITS-1:0]             write_slot,
  input  logic [LINE_BITS-1:0]             write_data,

  // slot reads for the delivery engines
  input  logic [PORTS-1:0]                 read_req,
  input  logic [PORTS-1:0][SLOT_BITS-1:0]  read_slot,
  output logic [PORTS-1:0]                 read_grant,
  output logic [PORTS-1:0]                 read_valid,
  output logic                             read_busy,

  // one line a cycle to the staging lines
  output logic [LINE_BITS-1:0]             load_data
);

  logic [PORTS-1:0]            wanted;
  logic                        found;
  logic [PORT_BITS-1:0]        picked_engine;
  logic [PORT_BITS-1:0]        last_engine;
  logic                        command_valid;
  logic                        command_group;
  logic [ROW_BITS-1:0]         command_row;
  logic [PORT_BITS-1:0]        command_engine;
  logic                        data_valid;
  logic                        data_group;
  logic [PORT_BITS-1:0]        data_engine;
  logic [1:0]                  bank_write;
  logic [1:0]                  bank_read;
  logic [1:0]                  bank_enable;
  logic [1:0][ROW_BITS-1:0]    bank_address;
  logic [1:0][LINE_BITS-1:0]   bank_data;

  // Schedule one read per cycle, in a group that is not written next cycle
  always_comb begin
    for (int engine = 0; engine < PORTS; engine++) begin
      wanted[engine] = read_req[engine] && !(next_valid && next_group == 1'(read_slot[engine]));
    end
    found = 1'b0;
    picked_engine = '0;
    for (int step = 1; step <= PORTS; step++) begin
      if (!found && wanted[PORT_BITS'(last_engine + PORT_BITS'(step))]) begin
        found = 1'b1;
        picked_engine = PORT_BITS'(last_engine + PORT_BITS'(step));
      end
    end
    read_grant = '0;
    read_grant[picked_engine] = found;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_valid <= 1'b0;
      data_valid <= 1'b0;
      last_engine <= '0;
    end else begin
      command_valid <= found;
      data_valid <= command_valid;
      if (found) begin
        last_engine <= picked_engine;
      end
    end
  end

  always_ff @(posedge clk) begin
    command_group <= 1'(read_slot[picked_engine]);
    command_row <= ROW_BITS'(read_slot[picked_engine] >> 1);
    command_engine <= picked_engine;
    data_group <= command_group;
    data_engine <= command_engine;
  end

  // Drive the banks, the write taking the group in its arrival cycle
  for (genvar group = 0; group < 2; group++) begin : g_group
    assign bank_write[group] = write_valid && write_slot[0] == group[0];
    assign bank_read[group] = command_valid && command_group == group[0];
    assign bank_enable[group] = bank_write[group] || bank_read[group];
    assign bank_address[group] = bank_write[group] ? write_slot[SLOT_BITS-1:1] : command_row;
  end

  always_comb begin
    for (int engine = 0; engine < PORTS; engine++) begin
      read_valid[engine] = data_valid && data_engine == PORT_BITS'(engine);
    end
  end

  // Share one load bus among the staging lines
  // Every line is loaded once and the fabric brings at most one line per
  // cycle, so one load a cycle keeps up. Bank data takes the bus, and a return
  // that arrives in that cycle is read from the banks later.
  assign read_busy = data_valid;
  assign load_data = !data_valid ? write_data : data_group ? bank_data[1] : bank_data[0];

  // Banks: quarter q of the line in bank q of group s[0]
  rgr_bank_ram u_bank_g0_q0 (
    .clk(clk),
    .enable(bank_enable[0]),
    .write(bank_write[0]),
    .address(bank_address[0]),
    .write_data(write_data[0*LINK_BITS +: LINK_BITS]),
    .read_data(bank_data[0][0*LINK_BITS +: LINK_BITS])
  );

  rgr_bank_ram u_bank_g0_q1 (
    .clk(clk),
    .enable(bank_enable[0]),
    .write(bank_write[0]),
    .address(bank_address[0]),
    .write_data(write_data[1*LINK_BITS +: LINK_BITS]),
    .read_data(bank_data[0][1*LINK_BITS +: LINK_BITS])
  );

  rgr_bank_ram u_bank_g0_q2 (
    .clk(clk),
    .enable(bank_enable[0]),
    .write(bank_write[0]),
    .address(bank_address[0]),
    .write_data(write_data[2*LINK_BITS +: LINK_BITS]),
    .read_data(bank_data[0][2*LINK_BITS +: LINK_BITS])
  );

  rgr_bank_ram u_bank_g0_q3 (
    .clk(clk),
    .enable(bank_enable[0]),
    .write(bank_write[0]),
    .address(bank_address[0]),
    .write_data(write_data[3*LINK_BITS +: LINK_BITS]),
    .read_data(bank_data[0][3*LINK_BITS +: LINK_BITS])
  );

  rgr_bank_ram u_bank_g1_q0 (
    .clk(clk),
    .enable(bank_enable[1]),
    .write(bank_write[1]),
    .address(bank_address[1]),
    .write_data(write_data[0*LINK_BITS +: LINK_BITS]),
    .read_data(bank_data[1][0*LINK_BITS +: LINK_BITS])
  );

  rgr_bank_ram u_bank_g1_q1 (
    .clk(clk),
    .enable(bank_enable[1]),
    .write(bank_write[1]),
    .address(bank_address[1]),
    .write_data(write_data[1*LINK_BITS +: LINK_BITS]),
    .read_data(bank_data[1][1*LINK_BITS +: LINK_BITS])
  );

  rgr_bank_ram u_bank_g1_q2 (
    .clk(clk),
    .enable(bank_enable[1]),
    .write(bank_write[1]),
    .address(bank_address[1]),
    .write_data(write_data[2*LINK_BITS +: LINK_BITS]),
    .read_data(bank_data[1][2*LINK_BITS +: LINK_BITS])
  );

  rgr_bank_ram u_bank_g1_q3 (
    .clk(clk),
    .enable(bank_enable[1]),
    .write(bank_write[1]),
    .address(bank_address[1]),
    .write_data(write_data[3*LINK_BITS +: LINK_BITS]),
    .read_data(bank_data[1][3*LINK_BITS +: LINK_BITS])
  );

  // Check that a write never meets a read
  assert property (@(posedge clk) disable iff (!rst_n) !(bank_write[0] && bank_read[0]));
  assert property (@(posedge clk) disable iff (!rst_n) !(bank_write[1] && bank_read[1]));

endmodule
