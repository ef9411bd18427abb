// Top registers and port register bus
module rgr_regs (
  input  logic           clk_core,
  input  logic           core_rst_n,
  input  logic           clk_port,
  input  logic [1:0]     phase_next,
  input  logic           held,

  // register access from the bridge
  input  logic           reg_valid,
  input  logic           reg_we,
  input  logic [15:0]    reg_addr,
  input  logic [31:0]    reg_wdata,
  output logic           reg_done,
  output logic [31:0]    reg_rdata,

  // datapath events and status
  input  logic           grant_event,
  input  logic           evict_event,
  input  logic           stale_drop_event,
  input  logic [1:0]     epoch,
  input  logic [7:0]     outstanding_zero,

  // port resets
  output logic [7:0]     port_reset,
  output logic [7:0]     part_rst_n,

  // port register bus
  output logic [7:0]     rg_valid,
  output logic           rg_we,
  output logic [3:0]     rg_addr,
  output logic [31:0]    rg_wdata,
  input  logic [7:0]     answer_valid,
  input  logic [8*32-1:0] answer_data
);

  localparam logic [31:0] ID_VALUE = 32'h5247_5201;

  typedef enum logic [1:0] {
    ACCESS_IDLE,
    ACCESS_LAUNCH,
    ACCESS_WAIT
  } access_state_t;

  (* fsm_encoding = "none" *)
  logic [1:0]    phase;
  access_state_t access_state;
  logic [7:0]    soft_reset;
  logic [7:0]    draining;
  logic [7:0]    reset_status;
  logic [7:0]    reset_request;
  logic [7:0]    port_reset_held;
  logic [31:0]   grants;
  logic [31:0]   evictions;
  logic [31:0]   stale_drops;
  logic [31:0]   scratch;

  logic          top_range;
  logic          top_mapped;
  logic          port_range;
  logic [2:0]    port_number;
  logic [7:0]    port_decoded;
  logic          port_ready;
  logic          port_soft;
  logic [31:0]   top_rdata;

  logic [7:0]    port_select;
  logic          request_we;
  logic [3:0]    request_addr;
  logic [31:0]   request_wdata;
  logic          launch;
  logic          answer_ack;
  logic [31:0]   answer_rdata;
  logic [31:0]   selected_rdata;

  // Copy the divider phase
  (* keep *)
  always_ff @(posedge clk_core) begin
    phase <= phase_next;
  end

  // Decode the address
  assign top_range = reg_addr[15:12] == 4'd0;
  assign top_mapped = top_range && reg_addr[11:3] == 9'd0;
  assign port_range = reg_addr[15:12] >= 4'd1 && reg_addr[15:12] <= 4'd8;
  assign port_number = 3'(reg_addr[15:12] - 4'd1);
  assign port_decoded = 8'd1 << port_number;

  // Answer a port in soft reset locally
  // After rst_n a port access waits until part_rst_n has been launched, so that
  // the partition has seen its reset released and answers on its reset values.
  assign port_soft = |(port_decoded & reset_status);
  assign port_ready = |(port_select & ~port_reset & part_rst_n);

  // Read the top registers
  always_comb begin
    case (reg_addr[2:0])
      3'd0: top_rdata = ID_VALUE;
      3'd1: top_rdata = {24'd0, soft_reset};
      3'd2: top_rdata = {24'd0, reset_status};
      3'd3: top_rdata = grants;
      3'd4: top_rdata = evictions;
      3'd5: top_rdata = stale_drops;
      3'd6: top_rdata = {23'd0, held, 6'd0, epoch};
      default: top_rdata = scratch;
    endcase
  end

  // Sequence each access
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      access_state <= ACCESS_IDLE;
      reg_done <= 1'b0;
      reg_rdata <= '0;
      port_select <= '0;
      request_we <= 1'b0;
      request_addr <= '0;
      request_wdata <= '0;
      launch <= 1'b0;
    end else begin
      reg_done <= 1'b0;

      // Hold launch through the cycles with phase 2 and 1
      // The falling edge of clk_port ends the cycle with phase 2. Zero-delay
      // simulation samples the value after that edge and the layout the value
      // before it, so the two must agree.
      if (phase == 2'd1) begin
        launch <= 1'b0;
      end

      case (access_state)
        ACCESS_IDLE: begin
          if (reg_valid) begin
            if (port_range && !port_soft) begin
              port_select <= port_decoded;
              request_we <= reg_we;
              request_addr <= reg_addr[3:0];
              request_wdata <= reg_wdata;
              access_state <= ACCESS_LAUNCH;
            end else begin
              reg_done <= 1'b1;
              if (top_mapped && !reg_we) begin
                reg_rdata <= top_rdata;
              end else begin
                reg_rdata <= '0;
              end
            end
          end
        end
        ACCESS_LAUNCH: begin
          if (|(port_select & reset_status)) begin
            reg_done <= 1'b1;
            reg_rdata <= '0;
            port_select <= '0;
            access_state <= ACCESS_IDLE;
          end else if (phase == 2'd3 && port_ready) begin
            launch <= 1'b1;
            access_state <= ACCESS_WAIT;
          end
        end
        ACCESS_WAIT: begin
          if (answer_ack) begin
            reg_done <= 1'b1;
            if (request_we) begin
              reg_rdata <= '0;
            end else begin
              reg_rdata <= answer_rdata;
            end
            port_select <= '0;
            access_state <= ACCESS_IDLE;
          end
        end
        default: begin
          access_state <= ACCESS_IDLE;
        end
      endcase
    end
  end

  // Combine the answers captured at the partition edges
  // Only the partition that was asked answers, and the others hold zero.
  always_comb begin
    selected_rdata = '0;
    for (int port = 0; port < 8; port++) begin
      selected_rdata = selected_rdata | answer_data[port*32 +: 32];
    end
  end

  // Capture the partition answer
  // Partition outputs change at the clk_port rise, which starts the cycle
  // with phase 3. The port channels take them at the end of that cycle, and
  // this register one cycle later.
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      answer_ack <= 1'b0;
      answer_rdata <= '0;
    end else if (phase == 2'd2) begin
      answer_ack <= |answer_valid && access_state == ACCESS_WAIT;
      answer_rdata <= selected_rdata;
    end
  end

  // Write the top registers
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      soft_reset <= '0;
      scratch <= '0;
    end else if (access_state == ACCESS_IDLE && reg_valid && reg_we && top_mapped) begin
      if (reg_addr[2:0] == 3'd1) begin
        soft_reset <= reg_wdata[7:0];
      end
      if (reg_addr[2:0] == 3'd7) begin
        scratch <= reg_wdata;
      end
    end
  end

  // Hold each port in reset until its returns are in
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      draining <= '0;
    end else begin
      draining <= soft_reset | (draining & ~outstanding_zero);
    end
  end

  assign reset_status = soft_reset | draining;
  assign reset_request = reset_status | {8{~core_rst_n}};

  // Hold each port reset until the partition has taken it
  // A reset request sets the copy, and the copy stays set until a falling edge
  // of clk_port has launched part_rst_n low, so that a core reset shorter than
  // a port cycle still reaches the partition. The copy does not change at the
  // edge that ends phase 2, for the same reason as launch. The top's own
  // per-port logic stays in reset while the copy is set or part_rst_n is low,
  // so that it leaves reset with the partition and not before it.
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      port_reset_held <= '1;
    end else if (phase != 2'd2) begin
      port_reset_held <= reset_request | (port_reset_held & part_rst_n);
    end
  end

  assign port_reset = reset_request | port_reset_held | ~part_rst_n;

  // Count the datapath events
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      grants <= '0;
      evictions <= '0;
      stale_drops <= '0;
    end else begin
      if (grant_event) begin
        grants <= grants + 32'd1;
      end
      if (evict_event) begin
        evictions <= evictions + 32'd1;
      end
      if (stale_drop_event) begin
        stale_drops <= stale_drops + 32'd1;
      end
    end
  end

  // Launch the port resets and register bus on the falling edge of clk_port
  // These flops take no reset of their own. Their inputs come from clk_core
  // flops that are reset, so they are known at the first falling edge after
  // the core reset.
  always_ff @(negedge clk_port) begin
    part_rst_n <= ~port_reset_held;
    rg_valid <= port_select & {8{launch}};
    rg_we <= request_we;
    rg_addr <= request_addr;
    rg_wdata <= request_wdata;
  end

endmodule
