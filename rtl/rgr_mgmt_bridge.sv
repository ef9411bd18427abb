// Register port clock-domain bridge
module rgr_mgmt_bridge (
  // register port, clk_mgmt
  input  logic        clk_mgmt,
  input  logic        rst_mgmt_n,
  input  logic        scan_mode,
  input  logic        mgmt_req,
  input  logic        mgmt_we,
  input  logic [15:0] mgmt_addr,
  input  logic [31:0] mgmt_wdata,
  output logic        mgmt_ack,
  output logic [31:0] mgmt_rdata,

  // register access, clk_core
  input  logic        clk_core,
  input  logic        core_rst_n,
  output logic        reg_valid,
  output logic        reg_we,
  output logic [15:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_done,
  input  logic [31:0] reg_rdata
);

  typedef enum logic [1:0] {
    MGMT_IDLE,
    MGMT_WAIT,
    MGMT_RESPOND
  } mgmt_state_t;

  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_BUSY,
    CORE_ACK
  } core_state_t;

  logic        mgmt_rst_n;
  mgmt_state_t mgmt_state;
  logic        request;
  logic        request_we;
  logic [15:0] request_addr;
  logic [31:0] request_wdata;
  logic        ack_synced;
  logic        answered;

  core_state_t core_state;
  logic        request_synced;
  logic        abandoned;
  logic        ack;
  logic [31:0] answer;

  // Synchronize the register-port reset
  rgr_reset_sync u_mgmt_reset (
    .clk(clk_mgmt),
    .rst_in_n(rst_mgmt_n),
    .scan_mode(scan_mode),
    .rst_out_n(mgmt_rst_n)
  );

  // Cross the handshake in both directions
  rgr_sync_flops u_request_sync (
    .clk(clk_core),
    .d(request),
    .q(request_synced)
  );

  rgr_sync_flops u_ack_sync (
    .clk(clk_mgmt),
    .d(ack),
    .q(ack_synced)
  );

  // Run the register-port handshake
  // A new access starts only once the core side has dropped its ack, so an
  // access abandoned by rst_mgmt_n is never answered as the next one.
  always_ff @(posedge clk_mgmt) begin
    if (!mgmt_rst_n) begin
      mgmt_state <= MGMT_IDLE;
      request <= 1'b0;
      answered <= 1'b0;
      mgmt_rdata <= '0;
    end else begin
      case (mgmt_state)
        MGMT_IDLE: begin
          if (mgmt_req && !ack_synced) begin
            request <= 1'b1;
            mgmt_state <= MGMT_WAIT;
          end
        end
        MGMT_WAIT: begin
          if (ack_synced) begin
            request <= 1'b0;
            answered <= 1'b1;
            mgmt_rdata <= answer;
            mgmt_state <= MGMT_RESPOND;
          end
        end
        MGMT_RESPOND: begin
          if (!mgmt_req) begin
            answered <= 1'b0;
            mgmt_rdata <= '0;
            mgmt_state <= MGMT_IDLE;
          end
        end
        default: begin
          mgmt_state <= MGMT_IDLE;
        end
      endcase
    end
  end

  // Drive mgmt_ack from the answer flop and the synchronizer's output, so
  // that it is 0 from the fall of rst_mgmt_n and not from the next edge
  assign mgmt_ack = answered & mgmt_rst_n;

  // Hold the request fields for the core side
  // They are left out of reset, so they stay stable while a request that
  // rst_mgmt_n abandoned may still be taken by the core side. That window
  // closes three clk_core cycles after the request falls, well inside the
  // two clk_mgmt cycles that the reset synchronizer holds this side idle, so
  // clk_mgmt must stay below about half the clk_core frequency.
  always_ff @(posedge clk_mgmt) begin
    if (mgmt_state == MGMT_IDLE && mgmt_req && !ack_synced) begin
      request_we <= mgmt_we;
      request_addr <= mgmt_addr;
      request_wdata <= mgmt_wdata;
    end
  end

  // Take and answer requests on the core side
  // A request that falls before its access is done was abandoned, so the
  // access completes once but is not acknowledged.
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      core_state <= CORE_IDLE;
      abandoned <= 1'b0;
      ack <= 1'b0;
      reg_valid <= 1'b0;
      reg_we <= 1'b0;
      reg_addr <= '0;
      reg_wdata <= '0;
    end else begin
      reg_valid <= 1'b0;
      case (core_state)
        CORE_IDLE: begin
          if (request_synced) begin
            reg_valid <= 1'b1;
            reg_we <= request_we;
            reg_addr <= request_addr;
            reg_wdata <= request_wdata;
            abandoned <= 1'b0;
            core_state <= CORE_BUSY;
          end
        end
        CORE_BUSY: begin
          if (!request_synced) begin
            abandoned <= 1'b1;
          end
          if (reg_done) begin
            if (abandoned || !request_synced) begin
              core_state <= CORE_IDLE;
            end else begin
              ack <= 1'b1;
              core_state <= CORE_ACK;
            end
          end
        end
        CORE_ACK: begin
          if (!request_synced) begin
            ack <= 1'b0;
            core_state <= CORE_IDLE;
          end
        end
        default: begin
          core_state <= CORE_IDLE;
        end
      endcase
    end
  end

  // Hold the answer for the clk_mgmt side
  // Left out of reset for the same reason as the request fields.
  always_ff @(posedge clk_core) begin
    if (core_state == CORE_BUSY && reg_done) begin
      answer <= reg_rdata;
    end
  end

endmodule
