// Control output X check after reset
`timescale 1ps/10fs

// Port pins, held idle
`define PORT_PINS(n) \
  logic p``n``_get_valid = 1'b0; \
  logic [127:0] p``n``_get_hdr = '0; \
  logic p``n``_rsp_ready = 1'b1; \
  logic p``n``_ack_ready = 1'b1; \
  wire p``n``_get_ready; \
  wire p``n``_rsp_valid; \
  wire [511:0] p``n``_rsp_data; \
  wire [23:0] p``n``_rsp_psn; \
  wire p``n``_rsp_last; \
  wire p``n``_ack_valid; \
  wire p``n``_ack_nak; \
  wire [23:0] p``n``_ack_psn;

`define CHECK(signal) \
  if ($isunknown(signal)) note_unknown(`"signal`", $sformatf("%b", signal));

`define CHECK_PORT(n) \
  `CHECK(p``n``_get_ready) \
  `CHECK(p``n``_rsp_valid) \
  `CHECK(p``n``_rsp_last) \
  `CHECK(p``n``_ack_valid) \
  `CHECK(p``n``_ack_nak)

module xcheck_bench;

  localparam real CORE_PERIOD = 941.18;
  localparam real MGMT_PERIOD = 10000.0;
  localparam real SCAN_PERIOD = 10000.0;

  // Reset sequence and check window, in clk_core cycles
  localparam int SYNC_EDGE = 8;
  localparam int SYNC_TO_RELEASE = 8;
  localparam int MGMT_RESET_CYCLES = 5;
  localparam int CHECK_CYCLES = 400;

  // Clocks, resets and sync
  logic clk_core = 1'b0;
  logic clk_mgmt = 1'b0;
  logic scan_clk = 1'b0;
  logic div_sync = 1'b0;
  logic rst_n = 1'b0;
  logic rst_mgmt_n = 1'b0;

  // Scan, register and fabric pins, held idle
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [19:0] scan_in = '0;
  wire [19:0] scan_out;
  logic mgmt_req = 1'b0;
  logic mgmt_we = 1'b0;
  logic [15:0] mgmt_addr = '0;
  logic [31:0] mgmt_wdata = '0;
  wire mgmt_ack;
  wire [31:0] mgmt_rdata;
  wire fab_req_valid;
  logic fab_req_ready = 1'b1;
  wire [40:0] fab_req_addr;
  wire [21:0] fab_req_tag;
  logic fab_rsp_valid = 1'b0;
  logic [21:0] fab_rsp_tag = '0;
  logic [1023:0] fab_rsp_data = '0;

  `PORT_PINS(0)
  `PORT_PINS(1)
  `PORT_PINS(2)
  `PORT_PINS(3)
  `PORT_PINS(4)
  `PORT_PINS(5)
  `PORT_PINS(6)
  `PORT_PINS(7)

  rgr_top u_top (.*);

  // Run the clocks
  always #(CORE_PERIOD / 2.0) clk_core = ~clk_core;
  always #(MGMT_PERIOD / 2.0) clk_mgmt = ~clk_mgmt;
  always #(SCAN_PERIOD / 2.0) scan_clk = ~scan_clk;

  int core_cycle = 0;
  always @(posedge clk_core) begin
    core_cycle = core_cycle + 1;
  end

  // Unknown outputs, each reported once
  string reported [$];
  int unknown_count = 0;
  int checked_cycles = 0;
  int release_cycle = 0;

  task automatic note_unknown(input string name, input string value);
    foreach (reported[index]) begin
      if (reported[index] == name) begin
        return;
      end
    end
    reported.push_back(name);
    unknown_count = unknown_count + 1;
    if (unknown_count == 1) begin
      $display("xcheck: first unknown output %s = %s at %0.3f ns, clk_core cycle %0d after the reset release",
               name, value, $realtime / 1000.0, core_cycle - release_cycle);
    end else begin
      $display("xcheck: unknown output %s = %s at %0.3f ns, clk_core cycle %0d after the reset release",
               name, value, $realtime / 1000.0, core_cycle - release_cycle);
    end
  endtask

  task automatic check_outputs();
    `CHECK_PORT(0)
    `CHECK_PORT(1)
    `CHECK_PORT(2)
    `CHECK_PORT(3)
    `CHECK_PORT(4)
    `CHECK_PORT(5)
    `CHECK_PORT(6)
    `CHECK_PORT(7)
    `CHECK(fab_req_valid)
    `CHECK(mgmt_ack)
    `CHECK(scan_out)
  endtask

  function automatic string port_levels();
    return $sformatf("get_ready %b%b%b%b%b%b%b%b rsp_valid %b%b%b%b%b%b%b%b ack_valid %b%b%b%b%b%b%b%b",
                     p7_get_ready, p6_get_ready, p5_get_ready, p4_get_ready,
                     p3_get_ready, p2_get_ready, p1_get_ready, p0_get_ready,
                     p7_rsp_valid, p6_rsp_valid, p5_rsp_valid, p4_rsp_valid,
                     p3_rsp_valid, p2_rsp_valid, p1_rsp_valid, p0_rsp_valid,
                     p7_ack_valid, p6_ack_valid, p5_ack_valid, p4_ack_valid,
                     p3_ack_valid, p2_ack_valid, p1_ack_valid, p0_ack_valid);
  endfunction

  initial begin
    realtime release_time;

    $display("xcheck: clk_core %0.2f ps, clk_mgmt %0.0f ps, scan_clk %0.0f ps, all inputs idle",
             CORE_PERIOD, MGMT_PERIOD, SCAN_PERIOD);

    // Pulse div_sync with both resets asserted
    wait (core_cycle >= SYNC_EDGE - 1);
    @(negedge clk_core);
    div_sync = 1'b1;
    @(negedge clk_core);
    div_sync = 1'b0;
    $display("xcheck: div_sync sampled at clk_core edge %0d", core_cycle);

    // Release both resets once the divider has settled and clk_mgmt has run
    wait (core_cycle >= SYNC_EDGE + SYNC_TO_RELEASE);
    release_time = MGMT_RESET_CYCLES * MGMT_PERIOD;
    if ($realtime < release_time) begin
      #(release_time - $realtime);
    end
    @(negedge clk_core);
    rst_n = 1'b1;
    rst_mgmt_n = 1'b1;
    release_cycle = core_cycle;
    $display("xcheck: rst_n and rst_mgmt_n released at %0.3f ns, clk_core cycle %0d", $realtime / 1000.0, core_cycle);
    $display("xcheck: at release %s, fab_req_valid %b, mgmt_ack %b", port_levels(), fab_req_valid, mgmt_ack);

    // Check every clk_core cycle, mid-cycle, from the release on
    repeat (CHECK_CYCLES) begin
      check_outputs();
      checked_cycles = checked_cycles + 1;
      if (checked_cycles % 100 == 0) begin
        $display("xcheck: %0d clk_core cycles after release, %0d unknown outputs, %s",
                 checked_cycles, unknown_count, port_levels());
      end
      @(negedge clk_core);
    end

    if (unknown_count == 0 && checked_cycles == CHECK_CYCLES) begin
      $display("xcheck: every control output known for %0d clk_core cycles after the reset release", checked_cycles);
      $display("xcheck check: PASS");
      $finish;
    end else begin
      $display("xcheck check: FAIL (%0d unknown outputs)", unknown_count);
      $fatal(1, "xcheck check failed");
    end
  end

endmodule
