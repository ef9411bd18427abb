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
  output logic [PORTS-1:0][1:0]            read_valid,
  output logic [LINE_BITS-1:0]             read_data0,
  output logic [LINE_BITS-1:0]             read_data1
);

  logic [1:0]                  group_free;
  logic [1:0][PORTS-1:0]       wanted;
  logic [1:0][PORTS-1:0]       picked;
  logic [1:0]                  found;
  logic [1:0][PORT_BITS-1:0]   picked_engine;
  logic [1:0][ROW_BITS-1:0]    picked_row;
  logic [1:0][PORT_BITS-1:0]   last_engine;
  logic [1:0]                  command_valid;
  logic [1:0][ROW_BITS-1:0]    command_row;
  logic [1:0][PORT_BITS-1:0]   command_engine;
  logic [1:0]                  data_valid;
  logic [1:0][PORT_BITS-1:0]   data_engine;
  logic [1:0]                  bank_write;
  logic [1:0]                  bank_enable;
  logic [1:0][ROW_BITS-1:0]    bank_address;

  // Schedule one read per group that is not written in the next cycle
  for (genvar group = 0; group < 2; group++) begin : g_schedule
    always_comb begin
      group_free[group] = !(next_valid && next_group == group[0]);
      for (int engine = 0; engine < PORTS; engine++) begin
        wanted[group][engine] = read_req[engine] && read_slot[engine][0] == group[0];
      end
      found[group] = 1'b0;
      picked_engine[group] = '0;
      for (int step = 1; step <= PORTS; step++) begin
        if (!found[group] && wanted[group][PORT_BITS'(last_engine[group] + PORT_BITS'(step))]) begin
          found[group] = 1'b1;
          picked_engine[group] = PORT_BITS'(last_engine[group] + PORT_BITS'(step));
        end
      end
      picked[group] = '0;
      picked[group][picked_engine[group]] = found[group] && group_free[group];
      picked_row[group] = read_slot[picked_engine[group]][SLOT_BITS-1:1];
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        command_valid[group] <= 1'b0;
        data_valid[group] <= 1'b0;
        last_engine[group] <= '0;
      end else begin
        command_valid[group] <= |picked[group];
        data_valid[group] <= command_valid[group];
        if (|picked[group]) begin
          last_engine[group] <= picked_engine[group];
        end
      end
    end

    always_ff @(posedge clk) begin
      command_row[group] <= picked_row[group];
      command_engine[group] <= picked_engine[group];
      data_engine[group] <= command_engine[group];
    end

    // Drive the banks, the write taking the group in its arrival cycle
    assign bank_write[group] = write_valid && write_slot[0] == group[0];
    assign bank_enable[group] = bank_write[group] || command_valid[group];
    assign bank_address[group] = bank_write[group] ? write_slot[SLOT_BITS-1:1] : command_row[group];
  end

  assign read_grant = picked[0] | picked[1];

  always_comb begin
    for (int engine = 0; engine < PORTS; engine++) begin
      for (int group = 0; group < 2; group++) begin
        read_valid[engine][group] = data_valid[group] && data_engine[group] == PORT_BITS'(engine);
      end
    end
  end

  // Banks: quarter q of the line in bank q of group s[0]
  rgr_bank_ram u_bank_g0_q0 (
    .clk(clk),
    .enable(bank_enable[0]),
    .write(bank_write[0]),
    .address(bank_address[0]),
    .write_data(write_data[0*LINK_BITS +: LINK_BITS]),
    .read_data(read_data0[0*LINK_BITS +: LINK_BITS])
  );

  rgr_bank_ram u_bank_g0_q1 (
    .clk(clk),
    .enable(bank_enable[0]),
    .write(bank_write[0]),
    .address(bank_address[0]),
    .write_data(write_data[1*LINK_BITS +: LINK_BITS]),
    .read_data(read_data0[1*LINK_BITS +: LINK_BITS])
  );

  rgr_bank_ram u_bank_g0_q2 (
    .clk(clk),
    .enable(bank_enable[0]),
    .write(bank_write[0]),
    .address(bank_address[0]),
    .write_data(write_data[2*LINK_BITS +: LINK_BITS]),
    .read_data(read_data0[2*LINK_BITS +: LINK_BITS])
  );

  rgr_bank_ram u_bank_g0_q3 (
    .clk(clk),
    .enable(bank_enable[0]),
    .write(bank_write[0]),
    .address(bank_address[0]),
    .write_data(write_data[3*LINK_BITS +: LINK_BITS]),
    .read_data(read_data0[3*LINK_BITS +: LINK_BITS])
  );

  rgr_bank_ram u_bank_g1_q0 (
    .clk(clk),
    .enable(bank_enable[1]),
    .write(bank_write[1]),
    .address(bank_address[1]),
    .write_data(write_data[0*LINK_BITS +: LINK_BITS]),
    .read_data(read_data1[0*LINK_BITS +: LINK_BITS])
  );

  rgr_bank_ram u_bank_g1_q1 (
    .clk(clk),
    .enable(bank_enable[1]),
    .write(bank_write[1]),
    .address(bank_address[1]),
    .write_data(write_data[1*LINK_BITS +: LINK_BITS]),
    .read_data(read_data1[1*LINK_BITS +: LINK_BITS])
  );

  rgr_bank_ram u_bank_g1_q2 (
    .clk(clk),
    .enable(bank_enable[1]),
    .write(bank_write[1]),
    .address(bank_address[1]),
    .write_data(write_data[2*LINK_BITS +: LINK_BITS]),
    .read_data(read_data1[2*LINK_BITS +: LINK_BITS])
  );

  rgr_bank_ram u_bank_g1_q3 (
    .clk(clk),
    .enable(bank_enable[1]),
    .write(bank_write[1]),
    .address(bank_address[1]),
    .write_data(write_data[3*LINK_BITS +: LINK_BITS]),
    .read_data(read_data1[3*LINK_BITS +: LINK_BITS])
  );

  // Check that a write never meets a read
  assert property (@(posedge clk) disable iff (!rst_n) !(bank_write[0] && command_valid[0]));
  assert property (@(posedge clk) disable iff (!rst_n) !(bank_write[1] && command_valid[1]));

endmodule
