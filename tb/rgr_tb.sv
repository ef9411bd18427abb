// Merganser-RGR top-level testbench
module rgr_tb;
  import rgr_pkg::*;
  import rgr_tb_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // run options
  string test_name = "workload";
  real period_ns = 0.94118;
  int seed_option = 1;
  logic [63:0] seed = 64'h1;
  int cycle_limit = 60000;

  // pins
  logic clk_core = 0;
  logic clk_mgmt = 0;
  logic scan_clk = 0;
  logic div_sync = 0;
  logic rst_n = 1;
  logic rst_mgmt_n = 1;
  logic scan_mode = 0;
  logic scan_en = 0;
  logic [19:0] scan_in = '0;
  logic [19:0] scan_out;
  logic mgmt_req = 0;
  logic mgmt_we = 0;
  logic [15:0] mgmt_addr = '0;
  logic [31:0] mgmt_wdata = '0;
  logic mgmt_ack;
  logic [31:0] mgmt_rdata;
  logic fab_req_valid;
  logic fab_req_ready;
  logic [40:0] fab_req_addr;
  logic [21:0] fab_req_tag;
  logic fab_rsp_valid;
  logic [21:0] fab_rsp_tag;
  logic [1023:0] fab_rsp_data;
  logic [7:0] get_valid;
  logic [7:0] get_ready;
  logic [127:0] get_hdr [8];
  logic [7:0] rsp_valid;
  logic [7:0] rsp_ready;
  logic [511:0] rsp_data [8];
  logic [23:0] rsp_psn [8];
  logic [7:0] rsp_last;
  logic [7:0] ack_valid;
  logic [7:0] ack_ready;
  logic [7:0] ack_nak;
  logic [23:0] ack_psn [8];

  // register map
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_SOFT_RESET = 16'h0001;
  localparam logic [15:0] REG_RESET_STATUS = 16'h0002;
  localparam logic [15:0] REG_GRANTS = 16'h0003;
  localparam logic [15:0] REG_EVICTIONS = 16'h0004;
  localparam logic [15:0] REG_STALE_DROPS = 16'h0005;
  localparam logic [15:0] REG_STATUS = 16'h0006;
  localparam logic [15:0] REG_SCRATCH = 16'h0007;
  localparam int CONFIG = 0;
  localparam int EXPECTED = 1;
  localparam int GETS = 2;
  localparam int DUPLICATES = 3;
  localparam int DUP_DROPS = 4;
  localparam int REPLAYS = 5;
  localparam int REFETCHES = 6;
  localparam int NAKS = 7;
  localparam int DROPS = 8;
  localparam int FETCH_AHEAD = 9;
  localparam logic [31:0] ID_VALUE = 32'h5247_5201;
  localparam logic [31:0] CONFIG_RESET = 32'h0000_4008;
  localparam logic [31:0] FETCH_AHEAD_RESET = 32'h0000_6438;

  // bench state shared with the agents
  logic judge = 0;
  int core_cycle = 0;
  int port_cycle = 0;
  logic rst_low_q = 0;
  int rst_high_edges = 0;
  int reset_serial = 0;
  int finish_serial = 0;
  int idle_serial = 0;
  int soft_serial [8];
  logic [7:0] soft_window = '0;
  logic [7:0] soft_release_sent = '0;
  int cfg_count [8];
  int cfg_timer [8];
  int cfg_serial [8];
  port_knobs_t knobs [8];
  port_status_t port_status [8];
  fabric_knobs_t fabric_knobs;
  fabric_status_t fabric_status;
  logic [7:0][31:0] phase_vector;
  logic [7:0][31:0] taken_vector;
  logic [7:0][31:0] old_outstanding;
  logic [7:0][31:0] live_outstanding;
  logic [7:0][31:0] port_requests;
  line_event_t line_event;
  int depth;
  int errors = 0;
  bit scan_clock_on = 0;
  int release_pc = 0;

  // ports left to a directed case
  logic [7:0] aside = '0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20)
      $display("BENCH FAIL [%0t] bench pc %0d: %s", $realtime, port_cycle, message);
  endfunction

  function automatic void info(string message);
    $display("[%0t] pc %0d: %s", $realtime, port_cycle, message);
  endfunction

  // Clocks: clk_core from +period_ns, clk_mgmt and scan_clk at 10 ns
  // The partition's runs name clk_port, whose period is four core cycles.
  initial begin
    real half;
    string clock_name;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.94118;
    if ($value$plusargs("period_clock=%s", clock_name) && clock_name == "clk_port")
      period_ns = period_ns / 4.0;
    half = period_ns / 2.0;
    forever #(half) clk_core = ~clk_core;
  end

  initial begin
    #3.1;
    forever #5.0 clk_mgmt = ~clk_mgmt;
  end

  // scan_clk toggles only in the runs that set scan_clock_on, to save simulation time
  initial begin
    #1.7;
    forever begin
      #5.0;
      if (scan_clock_on)
        scan_clk = ~scan_clk;
    end
  end

  // Reference divider, from the div_sync rule
  logic [1:0] div_count = 2'd0;
  logic [1:0] div_reference = 2'd0;
  logic reference_valid = 0;
  logic sync_sampled = 0;
  logic [1:0] reference_next;
  logic reference_next_valid;
  logic tick;
  int last_tick_cycle = -1;

  always_comb begin
    reference_next = sync_sampled ? 2'd3 : div_reference - 2'd1;
    reference_next_valid = sync_sampled || reference_valid;
    tick = reference_next_valid && div_count == 2'd0 && reference_next == 2'd3;
  end

  always @(posedge clk_core) begin
    sync_sampled <= div_sync;
    if (reference_next_valid) begin
      div_reference <= reference_next;
      reference_valid <= 1;
    end
    if (div_count != 2'd0 || tick)
      div_count <= div_count - 2'd1;
    core_cycle <= core_cycle + 1;
    if (tick) begin
      port_cycle <= port_cycle + 1;
      if (judge && last_tick_cycle >= 0 && core_cycle - last_tick_cycle != 4)
        info($sformatf("port cycle of %0d core cycles", core_cycle - last_tick_cycle));
      last_tick_cycle <= core_cycle;
    end
    rst_low_q <= !rst_n;
    rst_high_edges <= rst_n ? rst_high_edges + 1 : 0;
    if (core_cycle > cycle_limit) begin
      fail($sformatf("watchdog: run passed %0d core cycles", cycle_limit));
      report_and_finish();
    end
  end

  always @(negedge rst_n)
    reset_serial <= reset_serial + 1;

  // Design under test
  rgr_top dut (
    .clk_core,
    .clk_mgmt,
    .scan_clk,
    .div_sync,
    .rst_n,
    .rst_mgmt_n,
    .scan_mode,
    .scan_en,
    .scan_in,
    .scan_out,
    .mgmt_req,
    .mgmt_we,
    .mgmt_addr,
    .mgmt_wdata,
    .mgmt_ack,
    .mgmt_rdata,
    .fab_req_valid,
    .fab_req_ready,
    .fab_req_addr,
    .fab_req_tag,
    .fab_rsp_valid,
    .fab_rsp_tag,
    .fab_rsp_data,
    // port 0
    .p0_get_valid(get_valid[0]),
    .p0_get_ready(get_ready[0]),
    .p0_get_hdr(get_hdr[0]),
    .p0_rsp_valid(rsp_valid[0]),
    .p0_rsp_ready(rsp_ready[0]),
    .p0_rsp_data(rsp_data[0]),
    .p0_rsp_psn(rsp_psn[0]),
    .p0_rsp_last(rsp_last[0]),
    .p0_ack_valid(ack_valid[0]),
    .p0_ack_ready(ack_ready[0]),
    .p0_ack_nak(ack_nak[0]),
    .p0_ack_psn(ack_psn[0]),
    // port 1
    .p1_get_valid(get_valid[1]),
    .p1_get_ready(get_ready[1]),
    .p1_get_hdr(get_hdr[1]),
    .p1_rsp_valid(rsp_valid[1]),
    .p1_rsp_ready(rsp_ready[1]),
    .p1_rsp_data(rsp_data[1]),
    .p1_rsp_psn(rsp_psn[1]),
    .p1_rsp_last(rsp_last[1]),
    .p1_ack_valid(ack_valid[1]),
    .p1_ack_ready(ack_ready[1]),
    .p1_ack_nak(ack_nak[1]),
    .p1_ack_psn(ack_psn[1]),
    // port 2
    .p2_get_valid(get_valid[2]),
    .p2_get_ready(get_ready[2]),
    .p2_get_hdr(get_hdr[2]),
    .p2_rsp_valid(rsp_valid[2]),
    .p2_rsp_ready(rsp_ready[2]),
    .p2_rsp_data(rsp_data[2]),
    .p2_rsp_psn(rsp_psn[2]),
    .p2_rsp_last(rsp_last[2]),
    .p2_ack_valid(ack_valid[2]),
    .p2_ack_ready(ack_ready[2]),
    .p2_ack_nak(ack_nak[2]),
    .p2_ack_psn(ack_psn[2]),
    // port 3
    .p3_get_valid(get_valid[3]),
    .p3_get_ready(get_ready[3]),
    .p3_get_hdr(get_hdr[3]),
    .p3_rsp_valid(rsp_valid[3]),
    .p3_rsp_ready(rsp_ready[3]),
    .p3_rsp_data(rsp_data[3]),
    .p3_rsp_psn(rsp_psn[3]),
    .p3_rsp_last(rsp_last[3]),
    .p3_ack_valid(ack_valid[3]),
    .p3_ack_ready(ack_ready[3]),
    .p3_ack_nak(ack_nak[3]),
    .p3_ack_psn(ack_psn[3]),
    // port 4
    .p4_get_valid(get_valid[4]),
    .p4_get_ready(get_ready[4]),
    .p4_get_hdr(get_hdr[4]),
    .p4_rsp_valid(rsp_valid[4]),
    .p4_rsp_ready(rsp_ready[4]),
    .p4_rsp_data(rsp_data[4]),
    .p4_rsp_psn(rsp_psn[4]),
    .p4_rsp_last(rsp_last[4]),
    .p4_ack_valid(ack_valid[4]),
    .p4_ack_ready(ack_ready[4]),
    .p4_ack_nak(ack_nak[4]),
    .p4_ack_psn(ack_psn[4]),
    // port 5
    .p5_get_valid(get_valid[5]),
    .p5_get_ready(get_ready[5]),
    .p5_get_hdr(get_hdr[5]),
    .p5_rsp_valid(rsp_valid[5]),
    .p5_rsp_ready(rsp_ready[5]),
    .p5_rsp_data(rsp_data[5]),
    .p5_rsp_psn(rsp_psn[5]),
    .p5_rsp_last(rsp_last[5]),
    .p5_ack_valid(ack_valid[5]),
    .p5_ack_ready(ack_ready[5]),
    .p5_ack_nak(ack_nak[5]),
    .p5_ack_psn(ack_psn[5]),
    // port 6
    .p6_get_valid(get_valid[6]),
    .p6_get_ready(get_ready[6]),
    .p6_get_hdr(get_hdr[6]),
    .p6_rsp_valid(rsp_valid[6]),
    .p6_rsp_ready(rsp_ready[6]),
    .p6_rsp_data(rsp_data[6]),
    .p6_rsp_psn(rsp_psn[6]),
    .p6_rsp_last(rsp_last[6]),
    .p6_ack_valid(ack_valid[6]),
    .p6_ack_ready(ack_ready[6]),
    .p6_ack_nak(ack_nak[6]),
    .p6_ack_psn(ack_psn[6]),
    // port 7
    .p7_get_valid(get_valid[7]),
    .p7_get_ready(get_ready[7]),
    .p7_get_hdr(get_hdr[7]),
    .p7_rsp_valid(rsp_valid[7]),
    .p7_rsp_ready(rsp_ready[7]),
    .p7_rsp_data(rsp_data[7]),
    .p7_rsp_psn(rsp_psn[7]),
    .p7_rsp_last(rsp_last[7]),
    .p7_ack_valid(ack_valid[7]),
    .p7_ack_ready(ack_ready[7]),
    .p7_ack_nak(ack_nak[7]),
    .p7_ack_psn(ack_psn[7])
  );

  // Port agents and fabric
  always_comb begin
    for (int p = 0; p < 8; p++) begin
      phase_vector[p] = 32'(port_status[p].phase);
      taken_vector[p] = 32'(port_status[p].expected);
    end
    depth = PORT_WINDOW_DEPTH;
  end

  rgr_tb_port #(.PORT(0)) u_port0 (
    .clk_core, .core_cycle, .line_event, .tick, .port_cycle, .judge, .rst_n, .rst_low_q, .rst_high_edges,
    .reset_serial, .seed,
    .soft_serial(soft_serial[0]), .soft_window(soft_window[0]), .soft_release_sent(soft_release_sent[0]),
    .old_outstanding(int'(old_outstanding[0])), .depth, .cfg_count(cfg_count[0]), .cfg_timer(cfg_timer[0]),
    .cfg_serial(cfg_serial[0]), .finish_serial, .idle_serial, .knobs(knobs[0]),
    .get_valid(get_valid[0]), .get_ready(get_ready[0]), .get_hdr(get_hdr[0]), .rsp_valid(rsp_valid[0]),
    .rsp_ready(rsp_ready[0]), .rsp_data(rsp_data[0]), .rsp_psn(rsp_psn[0]), .rsp_last(rsp_last[0]),
    .ack_valid(ack_valid[0]), .ack_ready(ack_ready[0]), .ack_nak(ack_nak[0]), .ack_psn(ack_psn[0]),
    .status(port_status[0])
  );

  rgr_tb_port #(.PORT(1)) u_port1 (
    .clk_core, .core_cycle, .line_event, .tick, .port_cycle, .judge, .rst_n, .rst_low_q, .rst_high_edges,
    .reset_serial, .seed,
    .soft_serial(soft_serial[1]), .soft_window(soft_window[1]), .soft_release_sent(soft_release_sent[1]),
    .old_outstanding(int'(old_outstanding[1])), .depth, .cfg_count(cfg_count[1]), .cfg_timer(cfg_timer[1]),
    .cfg_serial(cfg_serial[1]), .finish_serial, .idle_serial, .knobs(knobs[1]),
    .get_valid(get_valid[1]), .get_ready(get_ready[1]), .get_hdr(get_hdr[1]), .rsp_valid(rsp_valid[1]),
    .rsp_ready(rsp_ready[1]), .rsp_data(rsp_data[1]), .rsp_psn(rsp_psn[1]), .rsp_last(rsp_last[1]),
    .ack_valid(ack_valid[1]), .ack_ready(ack_ready[1]), .ack_nak(ack_nak[1]), .ack_psn(ack_psn[1]),
    .status(port_status[1])
  );

  rgr_tb_port #(.PORT(2)) u_port2 (
    .clk_core, .core_cycle, .line_event, .tick, .port_cycle, .judge, .rst_n, .rst_low_q, .rst_high_edges,
    .reset_serial, .seed,
    .soft_serial(soft_serial[2]), .soft_window(soft_window[2]), .soft_release_sent(soft_release_sent[2]),
    .old_outstanding(int'(old_outstanding[2])), .depth, .cfg_count(cfg_count[2]), .cfg_timer(cfg_timer[2]),
    .cfg_serial(cfg_serial[2]), .finish_serial, .idle_serial, .knobs(knobs[2]),
    .get_valid(get_valid[2]), .get_ready(get_ready[2]), .get_hdr(get_hdr[2]), .rsp_valid(rsp_valid[2]),
    .rsp_ready(rsp_ready[2]), .rsp_data(rsp_data[2]), .rsp_psn(rsp_psn[2]), .rsp_last(rsp_last[2]),
    .ack_valid(ack_valid[2]), .ack_ready(ack_ready[2]), .ack_nak(ack_nak[2]), .ack_psn(ack_psn[2]),
    .status(port_status[2])
  );

  rgr_tb_port #(.PORT(3)) u_port3 (
    .clk_core, .core_cycle, .line_event, .tick, .port_cycle, .judge, .rst_n, .rst_low_q, .rst_high_edges,
    .reset_serial, .seed,
    .soft_serial(soft_serial[3]), .soft_window(soft_window[3]), .soft_release_sent(soft_release_sent[3]),
    .old_outstanding(int'(old_outstanding[3])), .depth, .cfg_count(cfg_count[3]), .cfg_timer(cfg_timer[3]),
    .cfg_serial(cfg_serial[3]), .finish_serial, .idle_serial, .knobs(knobs[3]),
    .get_valid(get_valid[3]), .get_ready(get_ready[3]), .get_hdr(get_hdr[3]), .rsp_valid(rsp_valid[3]),
    .rsp_ready(rsp_ready[3]), .rsp_data(rsp_data[3]), .rsp_psn(rsp_psn[3]), .rsp_last(rsp_last[3]),
    .ack_valid(ack_valid[3]), .ack_ready(ack_ready[3]), .ack_nak(ack_nak[3]), .ack_psn(ack_psn[3]),
    .status(port_status[3])
  );

  rgr_tb_port #(.PORT(4)) u_port4 (
    .clk_core, .core_cycle, .line_event, .tick, .port_cycle, .judge, .rst_n, .rst_low_q, .rst_high_edges,
    .reset_serial, .seed,
    .soft_serial(soft_serial[4]), .soft_window(soft_window[4]), .soft_release_sent(soft_release_sent[4]),
    .old_outstanding(int'(old_outstanding[4])), .depth, .cfg_count(cfg_count[4]), .cfg_timer(cfg_timer[4]),
    .cfg_serial(cfg_serial[4]), .finish_serial, .idle_serial, .knobs(knobs[4]),
    .get_valid(get_valid[4]), .get_ready(get_ready[4]), .get_hdr(get_hdr[4]), .rsp_valid(rsp_valid[4]),
    .rsp_ready(rsp_ready[4]), .rsp_data(rsp_data[4]), .rsp_psn(rsp_psn[4]), .rsp_last(rsp_last[4]),
    .ack_valid(ack_valid[4]), .ack_ready(ack_ready[4]), .ack_nak(ack_nak[4]), .ack_psn(ack_psn[4]),
    .status(port_status[4])
  );

  rgr_tb_port #(.PORT(5)) u_port5 (
    .clk_core, .core_cycle, .line_event, .tick, .port_cycle, .judge, .rst_n, .rst_low_q, .rst_high_edges,
    .reset_serial, .seed,
    .soft_serial(soft_serial[5]), .soft_window(soft_window[5]), .soft_release_sent(soft_release_sent[5]),
    .old_outstanding(int'(old_outstanding[5])), .depth, .cfg_count(cfg_count[5]), .cfg_timer(cfg_timer[5]),
    .cfg_serial(cfg_serial[5]), .finish_serial, .idle_serial, .knobs(knobs[5]),
    .get_valid(get_valid[5]), .get_ready(get_ready[5]), .get_hdr(get_hdr[5]), .rsp_valid(rsp_valid[5]),
    .rsp_ready(rsp_ready[5]), .rsp_data(rsp_data[5]), .rsp_psn(rsp_psn[5]), .rsp_last(rsp_last[5]),
    .ack_valid(ack_valid[5]), .ack_ready(ack_ready[5]), .ack_nak(ack_nak[5]), .ack_psn(ack_psn[5]),
    .status(port_status[5])
  );

  rgr_tb_port #(.PORT(6)) u_port6 (
    .clk_core, .core_cycle, .line_event, .tick, .port_cycle, .judge, .rst_n, .rst_low_q, .rst_high_edges,
    .reset_serial, .seed,
    .soft_serial(soft_serial[6]), .soft_window(soft_window[6]), .soft_release_sent(soft_release_sent[6]),
    .old_outstanding(int'(old_outstanding[6])), .depth, .cfg_count(cfg_count[6]), .cfg_timer(cfg_timer[6]),
    .cfg_serial(cfg_serial[6]), .finish_serial, .idle_serial, .knobs(knobs[6]),
    .get_valid(get_valid[6]), .get_ready(get_ready[6]), .get_hdr(get_hdr[6]), .rsp_valid(rsp_valid[6]),
    .rsp_ready(rsp_ready[6]), .rsp_data(rsp_data[6]), .rsp_psn(rsp_psn[6]), .rsp_last(rsp_last[6]),
    .ack_valid(ack_valid[6]), .ack_ready(ack_ready[6]), .ack_nak(ack_nak[6]), .ack_psn(ack_psn[6]),
    .status(port_status[6])
  );

  rgr_tb_port #(.PORT(7)) u_port7 (
    .clk_core, .core_cycle, .line_event, .tick, .port_cycle, .judge, .rst_n, .rst_low_q, .rst_high_edges,
    .reset_serial, .seed,
    .soft_serial(soft_serial[7]), .soft_window(soft_window[7]), .soft_release_sent(soft_release_sent[7]),
    .old_outstanding(int'(old_outstanding[7])), .depth, .cfg_count(cfg_count[7]), .cfg_timer(cfg_timer[7]),
    .cfg_serial(cfg_serial[7]), .finish_serial, .idle_serial, .knobs(knobs[7]),
    .get_valid(get_valid[7]), .get_ready(get_ready[7]), .get_hdr(get_hdr[7]), .rsp_valid(rsp_valid[7]),
    .rsp_ready(rsp_ready[7]), .rsp_data(rsp_data[7]), .rsp_psn(rsp_psn[7]), .rsp_last(rsp_last[7]),
    .ack_valid(ack_valid[7]), .ack_ready(ack_ready[7]), .ack_nak(ack_nak[7]), .ack_psn(ack_psn[7]),
    .status(port_status[7])
  );
  rgr_tb_fabric u_fabric (
    .clk_core, .core_cycle, .judge, .rst_n, .rst_low_q, .seed, .knobs(fabric_knobs), .phase(phase_vector),
    .taken(taken_vector), .soft_window, .fab_req_valid, .fab_req_ready, .fab_req_addr, .fab_req_tag, .fab_rsp_valid,
    .fab_rsp_tag, .fab_rsp_data, .status(fabric_status), .old_outstanding, .live_outstanding, .port_requests,
    .line_event
  );

  // Register handshake rules, sampled at clk_mgmt
  logic mgmt_ack_q = 0;
  logic mgmt_req_q = 0;
  logic mgmt_reset_q = 0;
  always @(posedge clk_mgmt) begin
    if (judge && rst_mgmt_n && !mgmt_reset_q) begin
      if (mgmt_ack && !mgmt_ack_q && !mgmt_req_q)
        fail("mgmt_ack rose without mgmt_req");
      if (!mgmt_ack && mgmt_ack_q && mgmt_req_q)
        fail("mgmt_ack fell while mgmt_req was held");
    end
    if (judge && !rst_mgmt_n && mgmt_ack)
      fail(mgmt_reset_q ? "mgmt_ack while rst_mgmt_n is asserted" :
           "mgmt_ack at the first clk_mgmt edge after rst_mgmt_n fell");
    mgmt_ack_q <= mgmt_ack;
    mgmt_req_q <= mgmt_req;
    mgmt_reset_q <= !rst_mgmt_n;
  end

  // Progress
  always @(posedge clk_core) begin
    if (tick && judge && port_cycle % 250 == 0) begin
      int lines;
      int total_errors;
      lines = 0;
      total_errors = errors + fabric_status.errors;
      for (int p = 0; p < 8; p++) begin
        lines += port_status[p].lines;
        total_errors += port_status[p].errors;
      end
      info($sformatf("progress: %0d lines sent, %0d fabric requests, %0d errors", lines, fabric_status.requests,
                     total_errors));
    end
  end

  function automatic logic [15:0] port_register(int port, int offset);
    return 16'(((port + 1) << 12) | offset);
  endfunction

  task automatic wait_ticks(int count);
    int target;
    target = port_cycle + count;
    while (port_cycle < target)
      @(negedge clk_core);
  endtask

  task automatic wait_core(int count);
    repeat (count) @(negedge clk_core);
  endtask

  // Four-phase register access
  task automatic register_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                                 output logic [31:0] value);
    int waited;
    @(negedge clk_mgmt);
    mgmt_req = 1;
    mgmt_we = write;
    mgmt_addr = address;
    mgmt_wdata = data;
    waited = 0;
    do begin
      @(negedge clk_mgmt);
      waited++;
    end while (!mgmt_ack && waited < 400);
    value = mgmt_rdata;
    if (!mgmt_ack)
      fail($sformatf("no mgmt_ack within 400 clk_mgmt cycles for %s of %04h", write ? "write" : "read", address));
    else begin
      if (!rst_n)
        fail($sformatf("mgmt_ack for %04h while rst_n is asserted", address));
      if (write && value != 0)
        fail($sformatf("mgmt_rdata %08h on a write", value));
    end
    mgmt_req = 0;
    waited = 0;
    do begin
      @(negedge clk_mgmt);
      waited++;
    end while (mgmt_ack && waited < 400);
    if (mgmt_ack)
      fail($sformatf("mgmt_ack held after mgmt_req fell, address %04h", address));
  endtask

  task automatic register_read(input logic [15:0] address, output logic [31:0] value);
    register_access(0, address, 32'h0, value);
  endtask

  task automatic register_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    register_access(1, address, data, unused);
  endtask

  task automatic expect_register(input logic [15:0] address, input logic [31:0] expected, input string name);
    logic [31:0] value;
    register_read(address, value);
    if (value !== expected)
      fail($sformatf("%s at %04h reads %08h, expected %08h", name, address, value, expected));
  endtask

  task automatic write_config(int port, int count, int timer);
    cfg_serial[port]++;
    register_write(port_register(port, CONFIG), {8'd0, timer[15:0], count[7:0]});
    cfg_count[port] = count;
    cfg_timer[port] = timer;
    cfg_serial[port]++;
  endtask

  function automatic void default_config(int port);
    cfg_count[port] = 8;
    cfg_timer[port] = 64;
    cfg_serial[port]++;
  endfunction

  // FETCH_AHEAD holds F = min(56, ceil(L / 2) + 6)
  task automatic check_fetch_ahead(int port);
    logic [31:0] value;
    int ahead;
    int latency;
    int want;
    register_read(port_register(port, FETCH_AHEAD), value);
    ahead = int'(value[7:0]);
    latency = int'(value[23:8]);
    want = (latency + 1) / 2 + 6;
    if (want > 56)
      want = 56;
    if (ahead != want || value[31:24] != 0)
      fail($sformatf("port %0d FETCH_AHEAD %08h: F %0d, expected %0d for L %0d", port, value, ahead, want, latency));
    else
      info($sformatf("port %0d FETCH_AHEAD: L %0d port cycles, F %0d lines", port, latency, ahead));
  endtask

  // Counters once the port is idle; each bit of the mask reads one or two registers
  localparam int READ_GETS = 1;
  localparam int READ_EXPECTED = 2;
  localparam int READ_DUPLICATES = 4;
  localparam int READ_DUP_DROPS = 8;
  localparam int READ_NAKS = 16;
  localparam int READ_DROPS = 32;
  localparam int READ_REPLAYS = 64;

  // port cycles that L may exceed the fabric's own latency by, for the
  // partition-to-fabric request path and the return-to-notice path together
  localparam int LATENCY_OVERHEAD = 16;

  task automatic check_port_counters(int port, int mask);
    logic [31:0] replays;
    logic [31:0] refetches;
    port_status_t state;
    state = port_status[port];
    if ((mask & READ_GETS) != 0)
      expect_register(port_register(port, GETS), 32'(state.gets), $sformatf("port %0d GETS", port));
    if ((mask & READ_EXPECTED) != 0)
      expect_register(port_register(port, EXPECTED), 32'(state.expected), $sformatf("port %0d EXPECTED", port));
    if ((mask & READ_DUPLICATES) != 0)
      expect_register(port_register(port, DUPLICATES), 32'(state.dups), $sformatf("port %0d DUPLICATES", port));
    // duplicate outcomes are known only once the port has answered everything
    if (state.next_rsp != state.expected || state.records != 0) begin
      info($sformatf("port %0d still owes responses, its duplicate counters are not compared", port));
      mask = mask & ~(READ_DUP_DROPS | READ_REPLAYS);
    end
    if ((mask & READ_DUP_DROPS) != 0)
      expect_register(port_register(port, DUP_DROPS), 32'(state.dup_drops), $sformatf("port %0d DUP_DROPS", port));
    if ((mask & READ_NAKS) != 0)
      expect_register(port_register(port, NAKS), 32'(state.naks), $sformatf("port %0d NAKS", port));
    if ((mask & READ_DROPS) != 0)
      expect_register(port_register(port, DROPS), 32'(state.drops), $sformatf("port %0d DROPS", port));
    if ((mask & READ_REPLAYS) != 0) begin
      register_read(port_register(port, REPLAYS), replays);
      register_read(port_register(port, REFETCHES), refetches);
      if (int'(refetches) != int'(port_requests[port]) - state.gets)
        fail($sformatf("port %0d REFETCHES %0d, but %0d fabric requests for %0d new gets", port, refetches,
                       port_requests[port], state.gets));
      if (int'(replays) > state.replays || int'(replays) + int'(refetches) < state.replays)
        fail($sformatf("port %0d REPLAYS %0d and REFETCHES %0d do not cover %0d replayed duplicates", port, replays,
                       refetches, state.replays));
      if (int'(replays) != state.buffer_replays)
        fail($sformatf("port %0d REPLAYS %0d, but %0d of its %0d replayed duplicates were sent without a fetch", port,
                       replays, state.buffer_replays, state.replays));
      info($sformatf("port %0d: REPLAYS %0d REFETCHES %0d for %0d replayed duplicates", port, replays, refetches,
                     state.replays));
    end
    info($sformatf("port %0d counters: gets %0d duplicates %0d (replayed %0d, dropped %0d) drops %0d NAKs %0d",
                   port, state.gets, state.dups, state.replays, state.dup_drops, state.drops, state.naks));
  endtask

  task automatic check_every_port(int mask);
    for (int p = 0; p < 8; p++)
      check_port_counters(p, mask);
  endtask

  // L after known fabric latencies. A port may time any of its requests, so L
  // lies between the shortest and longest request-to-return time that the
  // fabric gave the port since the window opened, plus the block's request
  // and notice pipeline.
  task automatic check_latency(int port);
    logic [31:0] value;
    int latency;
    int low;
    int high;
    register_read(port_register(port, FETCH_AHEAD), value);
    latency = int'(value[23:8]);
    low = u_fabric.window_min[port] / 4;
    high = (u_fabric.window_max[port] + 3) / 4 + LATENCY_OVERHEAD;
    if (latency < low || latency > high)
      fail($sformatf("port %0d FETCH_AHEAD L %0d port cycles, expected %0d to %0d from fabric times of %0d to %0d core cycles",
                     port, latency, low, high, u_fabric.window_min[port], u_fabric.window_max[port]));
    else
      info($sformatf("port %0d FETCH_AHEAD L %0d port cycles, fabric times %0d to %0d core cycles", port, latency,
                     u_fabric.window_min[port], u_fabric.window_max[port]));
  endtask

  task automatic check_grants(bit with_evictions);
    logic [31:0] grants;
    logic [31:0] evictions;
    register_read(REG_GRANTS, grants);
    if (int'(grants) != fabric_status.requests)
      fail($sformatf("GRANTS %0d, fabric saw %0d requests since rst_n", grants, fabric_status.requests));
    register_read(REG_EVICTIONS, evictions);
    if (with_evictions) begin
      if (int'(evictions) != fabric_status.evictions)
        fail($sformatf("EVICTIONS %0d after %0d grants, but %0d grants went to slots written since rst_n", evictions,
                       grants, fabric_status.evictions));
    end else if (evictions > grants)
      fail($sformatf("EVICTIONS %0d exceeds GRANTS %0d", evictions, grants));
    info($sformatf("GRANTS %0d EVICTIONS %0d", grants, evictions));
  endtask

  function automatic port_knobs_t idle_knobs();
    port_knobs_t value;
    value = '0;
    value.budget = -1;
    value.salt_dups = 1;
    return value;
  endfunction

  function automatic port_knobs_t full_knobs();
    port_knobs_t value;
    value = idle_knobs();
    value.offer = 1;
    return value;
  endfunction

  function automatic fabric_knobs_t fabric_setting(int in_order, int lat_min, int lat_max, int ready_low_pct);
    fabric_knobs_t value;
    value = '0;
    value.in_order = in_order;
    value.lat_min = lat_min;
    value.lat_max = lat_max;
    value.ready_low_pct = ready_low_pct;
    return value;
  endfunction

  // Fabric latency range of a rate run, from +lat_min and +lat_max
  function automatic void latency_plusargs();
    int latency;
    if ($value$plusargs("lat_min=%d", latency))
      fabric_knobs.lat_min = latency;
    if ($value$plusargs("lat_max=%d", latency))
      fabric_knobs.lat_max = latency;
    info($sformatf("fabric latency %0d to %0d core cycles", fabric_knobs.lat_min, fabric_knobs.lat_max));
  endfunction

  function automatic int total_beats();
    int sum;
    sum = 0;
    for (int p = 0; p < 8; p++)
      sum += port_status[p].beats;
    return sum;
  endfunction

  // Response bytes per port cycle per port over a window of port cycles
  real window_start_ns = 0.0;
  real window_end_ns = 0.0;

  task automatic measure_rate(int window, output real rate);
    int start_beats;
    int start_cycle;
    wait_ticks(1);
    start_beats = total_beats();
    start_cycle = port_cycle;
    window_start_ns = $realtime;
    wait_ticks(window);
    window_end_ns = $realtime;
    rate = real'(total_beats() - start_beats) * 64.0 / real'(port_cycle - start_cycle) / 8.0;
  endtask

  // Power-up: one div_sync pulse, then both resets released away from clock edges
  task automatic bring_up();
    for (int p = 0; p < 8; p++) begin
      soft_serial[p] = 0;
      cfg_serial[p] = 0;
      default_config(p);
    end
    #1.0;
    rst_n = 0;
    rst_mgmt_n = 0;
    wait_core(4);
    div_sync = 1;
    wait_core(1);
    div_sync = 0;
    wait_core(12);
    judge = 1;
    wait_core(8);
    #(period_ns * 0.2);
    rst_mgmt_n = 1;
    wait_core(1);
    #(period_ns * 0.2);
    rst_n = 1;
    release_pc = port_cycle;
    info("rst_n released");
  endtask

  // Wait until a port cycle counted from the rst_n release
  task automatic wait_after_release(int count);
    while (port_cycle < release_pc + count)
      @(negedge clk_core);
  endtask

  // Assert rst_n between edges, hold it, release it away from the stale-return window
  task automatic pulse_rst_n(int hold_cycles);
    @(posedge clk_core);
    #(period_ns * 0.37);
    rst_n = 0;
    for (int p = 0; p < 8; p++)
      default_config(p);
    info("rst_n asserted in traffic");
    wait_core(hold_cycles - 4);
    fabric_knobs.stale_guard = 1;
    wait_core(4);
    #(period_ns * 0.2);
    rst_n = 1;
    info("rst_n released");
    wait_core(10);
    fabric_knobs.stale_guard = 0;
  endtask

  function automatic logic [1:0] count_after_edge();
    if (div_count != 2'd0)
      return div_count - 2'd1;
    return tick ? 2'd3 : 2'd0;
  endfunction

  // Pulse div_sync so that the sampling edge leaves the reference counter at want
  task automatic pulse_div_sync(logic [1:0] want);
    do
      @(negedge clk_core);
    while (count_after_edge() != want);
    div_sync = 1;
    @(negedge clk_core);
    div_sync = 0;
    info($sformatf("div_sync sampled with the divider at %0d", want));
  endtask

  function automatic bit ports_idle();
    int outstanding;
    outstanding = fabric_status.outstanding;
    for (int p = 0; p < 8; p++) begin
      if (aside[p]) begin
        outstanding -= int'(live_outstanding[p]);
        continue;
      end
      if (port_status[p].held == 0 && (port_status[p].header_busy != 0 ||
          port_status[p].next_rsp != port_status[p].expected || port_status[p].records != 0 ||
          port_status[p].nak_pending != 0))
        return 0;
    end
    return outstanding == 0;
  endfunction

  function automatic bit acks_settled();
    for (int p = 0; p < 8; p++)
      if (!aside[p] && port_status[p].held == 0 && cfg_timer[p] > 0 &&
          port_status[p].last_ack != port_status[p].expected - 1)
        return 0;
    return 1;
  endfunction

  // Stop offering gets and wait until every owed response and ACK has left,
  // except on ports set aside
  task automatic wait_quiet(int limit);
    int waited;
    int settle;
    for (int p = 0; p < 8; p++) begin
      if (aside[p])
        continue;
      knobs[p].offer = 0;
      knobs[p].rsp_hold = 0;
      knobs[p].ack_hold = 0;
    end
    waited = 0;
    while (!ports_idle() && waited < limit) begin
      wait_ticks(1);
      waited++;
    end
    if (!ports_idle()) begin
      fail($sformatf("traffic not idle %0d port cycles after the last offer", limit));
      for (int p = 0; p < 8; p++)
        if (!aside[p])
          info($sformatf("port %0d: E %0d next response %0d, header pending %0d, %0d duplicates owed, %0d NAKs owed",
                         p, port_status[p].expected, port_status[p].next_rsp, port_status[p].header_busy,
                         port_status[p].records, port_status[p].nak_pending));
      info($sformatf("fabric: %0d requests outstanding", fabric_status.outstanding));
      u_fabric.dump();
    end
    settle = 16;
    for (int p = 0; p < 8; p++)
      if (cfg_timer[p] + 48 > settle)
        settle = cfg_timer[p] + 48;
    wait_ticks(8);
    for (int i = 8; i < settle && !acks_settled(); i++)
      wait_ticks(1);
    idle_serial++;
    wait_core(2);
    info($sformatf("idle after %0d port cycles", waited));
  endtask

  task automatic report_and_finish();
    int total;
    finish_serial++;
    wait_core(2);
    total = errors + fabric_status.errors;
    for (int p = 0; p < 8; p++) begin
      total += port_status[p].errors;
      info($sformatf("port %0d: %0d lines, %0d new gets, %0d duplicates (%0d replayed, %0d dropped), %0d drops, %0d NAKs, last ACK %0d, %0d fetched again from a held slot two ticks or more after their latest fetch",
                     p, port_status[p].lines, port_status[p].gets, port_status[p].dups, port_status[p].replays,
                     port_status[p].dup_drops, port_status[p].drops, port_status[p].naks, port_status[p].last_ack,
                     port_status[p].aged));
    end
    info($sformatf("fabric: %0d requests since rst_n, latency seen %0d to %0d core cycles, %0d stale returns after release",
                   fabric_status.requests, fabric_status.lat_seen_min, fabric_status.lat_seen_max,
                   fabric_status.stale_after));
    if (total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", total);
    $finish;
  endtask

  // Soft reset steps: set, clear, wait for RESET_STATUS, wait for the port
  task automatic soft_reset_enter(logic [7:0] mask);
    soft_window = soft_window | mask;
    register_write(REG_SOFT_RESET, {24'd0, mask});
    for (int p = 0; p < 8; p++) begin
      if (mask[p]) begin
        soft_serial[p]++;
        default_config(p);
      end
    end
    info($sformatf("SOFT_RESET %02h written", mask));
  endtask

  task automatic soft_reset_leave(logic [7:0] mask);
    soft_release_sent = soft_release_sent | mask;
    register_write(REG_SOFT_RESET, 32'h0);
    info("SOFT_RESET cleared");
  endtask

  task automatic soft_reset_wait(logic [7:0] mask);
    logic [31:0] value;
    int polls;
    polls = 0;
    do begin
      register_read(REG_RESET_STATUS, value);
      polls++;
    end while ((value[7:0] & mask) != 0 && polls < 100);
    if ((value[7:0] & mask) != 0)
      fail($sformatf("RESET_STATUS still %02h after %0d reads", value[7:0], polls));
    else
      info($sformatf("RESET_STATUS clear after %0d reads", polls));
  endtask

  task automatic soft_reset_done(logic [7:0] mask);
    int waited;
    bit held;
    waited = 0;
    do begin
      held = 0;
      for (int p = 0; p < 8; p++)
        if (mask[p] && port_status[p].held != 0 && knobs[p].offer != 0)
          held = 1;
      if (held)
        wait_ticks(1);
      waited++;
    end while (held && waited < 200);
    if (held)
      fail($sformatf("ports %02h not accepting gets 200 port cycles after RESET_STATUS cleared", mask));
    soft_window = soft_window & ~mask;
    soft_release_sent = soft_release_sent & ~mask;
  endtask

  task automatic wait_for_gets(int port, int count, int limit);
    int waited;
    waited = 0;
    while (port_status[port].gets < count && waited < limit) begin
      wait_ticks(1);
      waited++;
    end
    if (port_status[port].gets < count)
      fail($sformatf("port %0d took %0d new gets, expected %0d", port, port_status[port].gets, count));
  endtask

  // Sustained workload: every port at full load, fabric in order per port
  task automatic test_workload();
    real rate;
    logic [31:0] value;
    int requests_before;
    cycle_limit = 12000;

    // Latencies are drawn up to 350 so that, after waiting for the one return
    // per cycle and for the port's earlier lines, they stay within 20 to 380.
    fabric_knobs = fabric_setting(1, 20, 350, 0);
    latency_plusargs();
    for (int p = 0; p < 8; p++)
      knobs[p] = full_knobs();
    bring_up();

    // top registers while the pipeline fills
    expect_register(REG_ID, ID_VALUE, "ID");
    register_write(REG_SCRATCH, 32'hDEAD_BEEF);
    expect_register(REG_SCRATCH, 32'hDEAD_BEEF, "SCRATCH");
    wait_after_release(200);
    info("pipeline filled, measuring");

    // measure, and read REFETCHES on every port under the load
    requests_before = fabric_status.requests;
    fork
      measure_rate(480, rate);
      for (int p = 0; p < 8; p++) begin
        register_read(port_register(p, REFETCHES), value);
        if (value != 0)
          fail($sformatf("port %0d REFETCHES %0d under the sustained workload", p, value));
      end
    join
    $display("FIGURE rsp_bytes_per_port_cycle %0.4f", rate);

    // The goal of 64 is judged by sign-off. A rate below three quarters of it
    // means lost grants or bank reads, so the run fails.
    if (rate < 48.0)
      fail($sformatf("sustained rate %0.4f bytes per port cycle, below 48", rate));
    $display("FIGURE workload_window_start_ns %0.1f", window_start_ns);
    $display("FIGURE workload_window_end_ns %0.1f", window_end_ns);
    info($sformatf("fabric requests in and around the window: %0.3f per core cycle",
                   real'(fabric_status.requests - requests_before) * period_ns / ($realtime - window_start_ns)));
    info($sformatf("fabric latency seen %0d to %0d core cycles", fabric_status.lat_seen_min,
                   fabric_status.lat_seen_max));
    check_fetch_ahead(0);
    wait_quiet(400);
    expect_register(port_register(7, REFETCHES), 32'h0, "port 7 REFETCHES at the end");
    constant_latency_rate();
  endtask

  // Full load with a constant fabric latency of its own on each port, from
  // 60 to 340 core cycles: every port must return 64 bytes per port cycle
  // once its pipeline has filled.
  task automatic constant_latency_rate();
    int start_beats [8];
    int start_cycle;
    int cycles;
    real rate;
    fabric_knobs = fabric_setting(1, 60, 60, 0);
    fabric_knobs.lat_step = 40;
    for (int p = 0; p < 8; p++)
      knobs[p] = full_knobs();
    info("constant latency per port, 60 to 340 core cycles");
    wait_ticks(250);

    // count each port's beats over 200 port cycles
    for (int p = 0; p < 8; p++)
      start_beats[p] = port_status[p].beats;
    start_cycle = port_cycle;
    wait_ticks(200);
    cycles = port_cycle - start_cycle;
    for (int p = 0; p < 8; p++) begin
      rate = real'(port_status[p].beats - start_beats[p]) * 64.0 / real'(cycles);
      if (port_status[p].beats - start_beats[p] < cycles - 1)
        fail($sformatf("port %0d returned %0.2f bytes per port cycle at a constant latency of %0d core cycles",
                       p, rate, 60 + 40 * p));
      else
        info($sformatf("port %0d at a constant latency of %0d core cycles: %0.2f bytes per port cycle", p,
                       60 + 40 * p, rate));
    end
    wait_quiet(400);
  endtask

  // Fully out-of-order returns with duplicates
  task automatic test_reorder();
    real rate;
    cycle_limit = 12000;
    fabric_knobs = fabric_setting(0, 1, 300, 10);
    fabric_knobs.junk_idle = 1;
    for (int p = 0; p < 8; p++) begin
      knobs[p] = full_knobs();
      knobs[p].dup_recent_pm = 20;
      knobs[p].dup_old_pm = 15;
      knobs[p].rsp_low_pct = 5;
    end
    bring_up();

    // CONFIG through addresses whose bits 11:4 are ignored
    for (int p = 1; p < 3; p++) begin
      cfg_serial[p]++;
      register_write(port_register(p, CONFIG) | 16'h0A50, {8'd0, 16'(40 + p), 8'(3 + p)});
      cfg_count[p] = 3 + p;
      cfg_timer[p] = 40 + p;
      cfg_serial[p]++;
      expect_register(port_register(p, CONFIG) | 16'h0FF0, {8'd0, 16'(40 + p), 8'(3 + p)},
                      $sformatf("port %0d CONFIG", p));
    end
    wait_after_release(150);
    measure_rate(250, rate);
    info($sformatf("rate with out-of-order returns: %0.4f bytes per port cycle per port", rate));
    wait_quiet(400);
    check_grants(1);
    expect_register(REG_STALE_DROPS, 32'h0, "STALE_DROPS");
    check_port_counters(0, READ_GETS | READ_DUP_DROPS | READ_REPLAYS);
  endtask

  // Duplicates: replays from the buffer, refetches after eviction, window reuse
  task automatic test_replay();
    int waited;
    cycle_limit = 16000;
    fabric_knobs = fabric_setting(1, 20, 100, 0);

    // one port alone moves the ring slowly, so even its oldest PSN is still held
    knobs[0] = full_knobs();
    knobs[0].dup_recent_pm = 30;
    knobs[0].dup_pair_pm = 10;
    knobs[0].new_dup_pm = 20;
    bring_up();

    // CONFIG and FETCH_AHEAD of the idle ports meanwhile
    for (int p = 3; p < 8; p++) begin
      write_config(p, 16 - p, 50 + p);
      expect_register(port_register(p, CONFIG), {8'd0, 16'(50 + p), 8'(16 - p)}, $sformatf("port %0d CONFIG", p));
    end
    check_fetch_ahead(0);
    waited = 0;
    while ((depth == 0 || port_status[0].expected < depth) && waited < 600) begin
      wait_ticks(10);
      waited += 10;
    end

    // duplicates of the oldest PSN in the window, each followed by a new get
    knobs[0].dup_oldest_pm = 250;
    while (port_status[0].expected < depth + 40 && waited < 800) begin
      wait_ticks(10);
      waited += 10;
    end
    if (depth == 0 || port_status[0].expected < depth + 40)
      fail($sformatf("port 0 reached only E %0d alone", port_status[0].expected));
    info($sformatf("port 0 alone: E %0d, %0d duplicates, %0d replayed", port_status[0].expected,
                   port_status[0].dups, port_status[0].replays));

    // every port: the ring laps, so old duplicates meet evicted slots
    for (int p = 0; p < 8; p++) begin
      knobs[p] = full_knobs();
      knobs[p].dup_old_pm = 30;
      knobs[p].dup_recent_pm = 20;
      knobs[p].dup_oldest_pm = 10;
      knobs[p].new_dup_pm = 10;
      knobs[p].dup_pair_pm = 5;
      if (p == 1 || p == 3)
        knobs[p].rsp_low_pct = 10;
    end
    wait_ticks(250);

    // every port repeats most lines that it has sent
    for (int p = 0; p < 8; p++) begin
      knobs[p].dup_old_pm = 0;
      knobs[p].dup_oldest_pm = 0;
      knobs[p].dup_echo_pm = 450;
    end
    wait_ticks(600);
    wait_quiet(400);
    check_every_port(READ_DUPLICATES | READ_DUP_DROPS | READ_REPLAYS);

    // the sweeps do not depend on the seed, so each takes one run
    if (seed_option == 1)
      slot_sweep();
    else
      pair_sweep();
  endtask

  // Every port sends each PSN of its window twice back to back, so that
  // every window entry meets a duplicate while its replay is outstanding. In
  // each of two rounds every port takes 64 new gets, one ring lap in all, and
  // then repeats those 64. No grant follows, so each replay comes from the
  // buffer and no eviction meets it.
  task automatic pair_sweep();
    int target [8];
    int waited;
    bit left;
    cycle_limit = core_cycle + 12000;
    wait_quiet(400);
    for (int round = 0; round < 2; round++) begin
      for (int p = 0; p < 8; p++) begin
        target[p] = port_status[p].gets + 64;
        knobs[p] = idle_knobs();
        knobs[p].offer = 1;
      end
      waited = 0;
      do begin
        wait_ticks(1);
        waited++;
        left = 0;
        for (int p = 0; p < 8; p++) begin
          if (port_status[p].gets >= target[p])
            knobs[p].offer = 0;
          else
            left = 1;
        end
      end while (left && waited < 400);
      if (left)
        fail("pair sweep: the ports did not take 64 new gets within 400 port cycles");
      wait_quiet(400);
      for (int p = 0; p < 8; p++) begin
        knobs[p] = idle_knobs();
        knobs[p].offer = 1;
        knobs[p].pair_sweep = 64;
      end
      info($sformatf("pair sweep %0d: the last 64 PSNs of every port twice each", round));
      waited = 0;
      do begin
        wait_ticks(10);
        waited += 10;
        left = 0;
        for (int p = 0; p < 8; p++)
          if (port_status[p].sweep_left > 0)
            left = 1;
      end while (left && waited < 1000);
      if (left)
        fail($sformatf("pair sweep %0d not done after %0d port cycles", round, waited));
      wait_quiet(400);
    end
    check_every_port(READ_DUPLICATES | READ_DUP_DROPS | READ_REPLAYS);
  endtask

  // Every port repeats each new line once, so that its lines pass through
  // every slot and each is replayed from the buffer while the slot holds it.
  // One port takes a new get in each port cycle, in a fixed order, so the
  // ring gives each port the same slots modulo 8 in every lap, and one extra
  // get on port 0 per lap moves every port on to the next slots. A first
  // pass of new gets alone leaves every port's line in every slot once and
  // has it evicted, so that the replays of the second pass do not rest on a
  // slot bit from before.
  task automatic slot_sweep();
    cycle_limit = core_cycle + 40000;
    fabric_knobs = fabric_setting(1, 40, 40, 0);
    for (int p = 0; p < 8; p++) begin
      knobs[p] = idle_knobs();
      knobs[p].offer = 1;
      knobs[p].echo_all = 3;
      knobs[p].offer_phase = p;
      knobs[p].offer_period = 8;
    end
    info("slot sweep: new gets alone");
    sweep_laps(5000);
    for (int p = 0; p < 8; p++)
      knobs[p].echo_all = 1;
    info("slot sweep: every new line repeated once");
    sweep_laps(5000);

    // run on across the starting slots, repeat the lines still owed a duplicate, then stop
    wait_ticks(24);
    for (int p = 0; p < 8; p++)
      knobs[p].echo_all = 2;
    wait_ticks(80);
    wait_quiet(400);
    check_every_port(READ_DUPLICATES | READ_DUP_DROPS | READ_REPLAYS);
  endtask

  // Take eight laps of grants, with one extra get on port 0 after each
  task automatic sweep_laps(int limit);
    int start;
    int waited;
    int laps;
    start = fabric_status.requests;
    waited = 0;
    laps = 0;
    while (laps < 8 && waited < limit) begin
      wait_ticks(1);
      waited++;
      if (fabric_status.requests - start >= 512 * (laps + 1) + laps) begin
        laps++;
        knobs[0].extra_serial++;
      end
    end
    if (laps < 8)
      fail($sformatf("slot sweep took only %0d laps in %0d port cycles", laps, waited));
    info($sformatf("slot sweep: %0d grants in %0d port cycles", fabric_status.requests - start, waited));
  endtask

  // Response backpressure longer than a ring lap on one port while the others run
  task automatic test_backpressure();
    logic [31:0] value;
    int stall [2];
    cycle_limit = 20000;
    stall = '{150, 175};
    fabric_knobs = fabric_setting(1, 40, 100, 0);
    for (int p = 0; p < 8; p++)
      knobs[p] = full_knobs();
    knobs[2].dup_recent_pm = 20;
    knobs[2].dup_old_pm = 10;
    knobs[2].dup_pair_pm = 10;
    bring_up();

    // unmapped addresses while the pipeline fills
    register_write(16'h0010, 32'hFFFF_FFFF);
    expect_register(16'h0010, 32'h0, "unmapped address 0010");
    wait_after_release(150);

    // port 2 held twice around one ring lap, port 5 across both
    knobs[5].rsp_hold = 1;
    for (int i = 0; i < 2; i++) begin
      info($sformatf("port 2 rsp_ready low for %0d port cycles", stall[i]));
      knobs[2].rsp_hold = 1;
      wait_ticks(stall[i]);
      knobs[2].rsp_hold = 0;
      wait_ticks(40);
    end
    knobs[5].rsp_hold = 0;
    info("port 5 rsp_ready high again");

    // full-rate ports never fetch twice
    for (int p = 0; p < 8; p += 3) begin
      register_read(port_register(p == 6 ? 7 : p, REFETCHES), value);
      if (value != 0)
        fail($sformatf("port %0d REFETCHES %0d at full rate", p == 6 ? 7 : p, value));
    end

    // Every evicted line is fetched again in turn, one fabric round trip each.
    wait_quiet(1500);
    register_read(port_register(5, REFETCHES), value);
    if (value == 0)
      fail("port 5 REFETCHES 0 after rsp_ready was low for more than a ring lap");
    info($sformatf("port 5 REFETCHES %0d", value));
    check_port_counters(2, READ_DUP_DROPS | READ_REPLAYS);

    // half the ports stalled past a lap, each released near its head line's slot
    for (int p = 0; p < 8; p++) begin
      knobs[p].offer = 1;
      knobs[p].dup_recent_pm = 10;
    end
    stall_group(8'h1B, 0, 0);
    wait_ticks(60);
    stall_group(8'hE4, 0, 0);

    // ports 4 to 7 released after the ring has passed their waiting lines
    wait_ticks(60);
    stall_group(8'hF0, 0, 1);
    wait_quiet(1500);
    check_every_port(READ_REPLAYS);
  endtask

  function automatic logic [7:0] rsp_hold_mask();
    logic [7:0] mask;
    for (int p = 0; p < 8; p++)
      mask[p] = knobs[p].rsp_hold != 0;
    return mask;
  endfunction

  // Hold rsp_ready low on a group of ports until the ring returns to the slot
  // of a line a little behind each port's next one (the lines in between are
  // already in the partition), then release each at its own offset around it
  task automatic stall_group(logic [7:0] group, bit echo, bit late);
    int start;
    int offset [8];
    int line;
    int slot;
    int distance;
    int dups [8];
    int delay [8];
    int waited;
    logic [7:0] held;
    if (late)
      offset = '{-6, -4, -2, -1, -6, -4, -2, -1};
    else
      offset = '{-6, -2, 0, 1, 3, 6, 10, 16};
    held = group;

    // Stall each port 7 to 14 port cycles after it takes a duplicate of a
    // sent line. The replay then either still waits in the tracker or has
    // joined the delivery requests behind lines that the stall holds back, so
    // that an eviction dooms a replay in either place.
    if (echo) begin
      for (int p = 0; p < 8; p++) begin
        dups[p] = port_status[p].dups;
        delay[p] = 7 + (3 * p) % 8;
        if (group[p])
          knobs[p].dup_echo_pm = 500;
      end
      waited = 0;
      while ((group & ~rsp_hold_mask()) != 0 && waited < 200) begin
        wait_ticks(1);
        waited++;
        for (int p = 0; p < 8; p++) begin
          if (!group[p] || knobs[p].rsp_hold != 0 || port_status[p].dups == dups[p])
            continue;
          if (delay[p] > 0)
            delay[p]--;
          else begin
            knobs[p].dup_echo_pm = 0;
            knobs[p].rsp_hold = 1;
          end
        end
      end
    end
    for (int p = 0; p < 8; p++) begin
      knobs[p].dup_echo_pm = 0;
      knobs[p].rsp_hold = group[p];
    end
    start = fabric_status.requests;
    info($sformatf("ports %02h stalled", group));
    while (held != 0) begin
      @(negedge clk_core);
      for (int p = 0; p < 8; p++) begin
        if (!held[p])
          continue;
        line = (port_status[p].next_rsp + 2 + p % 3) % 4096;
        slot = u_fabric.line_slot[p][line];
        distance = (slot - u_fabric.last_grant_slot - offset[p] + 2048) % 512;
        if ((u_fabric.requests - u_fabric.line_grant[p][line] > 440 && distance < 2) ||
            fabric_status.requests - start > 1400) begin
          knobs[p].rsp_hold = 0;
          held[p] = 1'b0;
          info($sformatf("port %0d released %0d grants into its stall, ring at slot %0d, line PSN %0d in slot %0d",
                         p, fabric_status.requests - start, u_fabric.last_grant_slot, line, slot));
        end
      end
    end
  endtask

  // Gaps, NAKs, the ACK count and timer, with random rsp_ready on every port
  task automatic test_gaps();
    cycle_limit = 14000;
    fabric_knobs = fabric_setting(1, 20, 150, 10);
    for (int p = 0; p < 8; p++) begin
      knobs[p] = idle_knobs();
      knobs[p].rsp_low_pct = 30;
      knobs[p].midline_pct = 25;
      if (p >= 3) begin
        knobs[p].offer = 1;
        knobs[p].gap_pm = 30;
        knobs[p].outside_pm = 20;
        knobs[p].malformed_pm = 20;
        knobs[p].dup_recent_pm = 20;
        knobs[p].ack_low_pct = 20;
      end
    end
    bring_up();

    // FETCH_AHEAD of a port that has not fetched yet
    expect_register(port_register(1, FETCH_AHEAD), FETCH_AHEAD_RESET, "FETCH_AHEAD before the first fetch");

    // port 0 counts only, port 1 times only, port 2 keeps ack_ready low
    write_config(0, 4, 0);
    write_config(1, 0, 24);
    knobs[0].offer = 1;
    knobs[0].spacing = 12;
    knobs[0].budget = 14;
    knobs[1].offer = 1;
    knobs[1].spacing = 2;
    knobs[1].budget = 3;
    knobs[2].offer = 1;
    knobs[2].budget = 20;
    knobs[2].ack_hold = 1;

    // read-only port registers ignore writes, checked once the port is idle
    fork
      begin
        register_write(port_register(3, EXPECTED), 32'h0);
        register_write(port_register(3, DUPLICATES), 32'h0);
        register_write(port_register(3, DUP_DROPS), 32'h0);
        register_write(port_register(3, REPLAYS), 32'h0);
        register_write(port_register(3, NAKS), 32'h0);
        register_write(port_register(3, DROPS), 32'h0);
        register_write(port_register(3, FETCH_AHEAD), 32'h0);
      end
      directed_acks();
    join
    wait_quiet(400);
    repeated_gaps();
    check_port_counters(2, READ_NAKS);
    check_port_counters(3, READ_EXPECTED | READ_NAKS | READ_DROPS | READ_DUP_DROPS);
    long_timer_and_latency();
  endtask

  // A second gap before E changes gets no NAK of its own, even after the
  // first NAK has left; the next new get allows one again
  task automatic repeated_gaps();
    int naks [8];

    // take a new get first, so that no NAK has been sent at the current E
    for (int p = 0; p < 8; p++) begin
      knobs[p] = idle_knobs();
      knobs[p].offer = 1;
      knobs[p].budget = port_status[p].offered + 1;
    end
    wait_ticks(20);
    for (int p = 0; p < 8; p++) begin
      knobs[p].gap_pm = 1000;
      knobs[p].budget = port_status[p].offered + 1;
      naks[p] = port_status[p].naks;
    end
    info("one gap on every port, then another before E changes");
    wait_ticks(40);
    for (int p = 0; p < 8; p++) begin
      if (port_status[p].naks != naks[p] + 1)
        fail($sformatf("port %0d sent %0d NAKs for its first gap, expected one", p, port_status[p].naks - naks[p]));
      knobs[p].budget = port_status[p].offered + 1;
    end
    wait_ticks(40);
    for (int p = 0; p < 8; p++) begin
      if (port_status[p].naks != naks[p] + 1)
        fail($sformatf("port %0d sent a NAK for a second gap at the same E", p));
      knobs[p].gap_pm = 0;
      knobs[p].budget = port_status[p].offered + 1;
    end
    wait_ticks(20);

    // a new get moves E, so the next gap is owed a NAK again
    for (int p = 0; p < 8; p++) begin
      knobs[p].gap_pm = 1000;
      knobs[p].budget = port_status[p].offered + 1;
    end
    wait_ticks(40);
    for (int p = 0; p < 8; p++)
      if (port_status[p].naks != naks[p] + 2)
        fail($sformatf("port %0d sent %0d NAKs for gaps at two values of E, expected two", p,
                       port_status[p].naks - naks[p]));
    wait_quiet(200);
  endtask

  // Every port on a timer above 2,048 port cycles, with returns held and then
  // released one port at a time so that fills bunch on the notice lanes
  task automatic long_timer_and_latency();
    int target [8];
    int waited;
    fabric_knobs = fabric_setting(1, 160, 160, 0);
    fabric_knobs.hold_ports = 32'hFF;
    for (int p = 0; p < 8; p++)
      write_config(p, 0, 2053 + 29 * p);
    for (int p = 0; p < 8; p++) begin
      u_fabric.window_min[p] = 1 << 30;
      u_fabric.window_max[p] = 0;
    end
    for (int p = 0; p < 8; p++) begin
      knobs[p] = idle_knobs();
      knobs[p].offer = 1;
      knobs[p].spacing = 2;
      knobs[p].budget = port_status[p].offered + 3 + p;
      knobs[p].ack_timer_check = 1;
      target[p] = port_status[p].expected + 3 + p;
    end
    info("every port on ack_timer above 2048, returns held");

    // take the gets, then release the returns port by port
    waited = 0;
    for (int p = 0; p < 8; p++)
      while (port_status[p].expected < target[p] && waited < 200) begin
        wait_ticks(1);
        waited++;
      end
    wait_ticks(60);
    for (int p = 0; p < 8; p++) begin
      fabric_knobs.hold_ports[p] = 1'b0;
      wait_ticks(12);
    end
    wait_ticks(40);

    // read the port registers while the timers run
    for (int p = 0; p < 8; p++)
      check_latency(p);
    check_every_port(READ_GETS | READ_DUPLICATES | READ_DUP_DROPS | READ_DROPS);
    wait_quiet(200);
  endtask

  // Directed ACK and NAK cases on ports 0 to 2
  task automatic directed_acks();
    int start;
    int index;
    int waited;

    // a NAK goes ahead of a queued ACK
    wait_for_gets(2, 20, 200);
    knobs[2].gap_pm = 1000;
    knobs[2].budget = 21;
    waited = 0;
    while (port_status[2].drops == 0 && waited < 200) begin
      wait_ticks(1);
      waited++;
    end
    if (port_status[2].drops != 1)
      fail($sformatf("port 2 took %0d gaps within 200 port cycles while ack_ready was low, expected one",
                     port_status[2].drops));

    // give the intake time to classify the gap before ack_ready rises
    wait_ticks(40);
    knobs[2].ack_hold = 0;
    wait_ticks(40);
    if (u_port2.ack_log_n < 3)
      fail($sformatf("port 2 sent %0d ACKs and NAKs after ack_ready rose, expected 3", u_port2.ack_log_n));
    else if (u_port2.ack_log_nak[0] != 0 || u_port2.ack_log_nak[1] != 1 || u_port2.ack_log_psn[1] != 20 ||
             u_port2.ack_log_nak[2] != 0 || u_port2.ack_log_psn[2] != 19)
      fail($sformatf("port 2 sent %s %0d, %s %0d, %s %0d; expected the waiting ACK, NAK 20, then ACK 19",
                     u_port2.ack_log_nak[0] ? "NAK" : "ACK", u_port2.ack_log_psn[0],
                     u_port2.ack_log_nak[1] ? "NAK" : "ACK", u_port2.ack_log_psn[1],
                     u_port2.ack_log_nak[2] ? "NAK" : "ACK", u_port2.ack_log_psn[2]));
    else
      info("port 2: waiting ACK, then NAK 20 ahead of the queued ACK 19");

    // the timer acknowledges three gets once, ack_timer port cycles after the first
    start = u_port1.take_pc[0];
    if (u_port1.ack_log_n != 1 || u_port1.ack_log_psn[0] != 2 || u_port1.ack_log_pc[0] < start + 22 ||
        u_port1.ack_log_pc[0] > start + 36)
      fail($sformatf("port 1 with ack_timer 24: %0d ACKs, first PSN %0d at %0d port cycles after the first get",
                     u_port1.ack_log_n, u_port1.ack_log_psn[0], u_port1.ack_log_pc[0] - start));
    knobs[1].budget = 4;
    wait_for_gets(1, 4, 50);
    start = u_port1.take_pc[3];
    wait_ticks(40);
    if (u_port1.ack_log_n != 2 || u_port1.ack_log_psn[1] != 3 || u_port1.ack_log_pc[1] < start + 22 ||
        u_port1.ack_log_pc[1] > start + 36)
      fail($sformatf("port 1 with ack_timer 24: %0d ACKs, second PSN %0d at %0d port cycles after its get",
                     u_port1.ack_log_n, u_port1.ack_log_psn[1], u_port1.ack_log_pc[1] - start));
    else
      info("port 1: ACK timer fired once per group of gets");

    // the count alone acknowledges every fourth get and nothing after the last
    wait_for_gets(0, 14, 250);
    wait_ticks(40);
    index = 0;
    for (int i = 0; i < u_port0.ack_log_n; i++) begin
      if (u_port0.ack_log_nak[i] != 0)
        continue;
      if (index > 2 || u_port0.ack_log_psn[i] != 4 * index + 3)
        fail($sformatf("port 0 with ack_count 4: ACK %0d names PSN %0d", index, u_port0.ack_log_psn[i]));
      index++;
    end
    if (index != 3)
      fail($sformatf("port 0 with ack_count 4 sent %0d ACKs for 14 gets, expected 3", index));
    else
      info("port 0: ACK count gave PSNs 3, 7 and 11");
  endtask

  // Register port: every register kind, read-only writes, a port in soft reset
  task automatic test_registers();
    logic [31:0] value;
    cycle_limit = 16000;
    scan_clock_on = 1;
    fabric_knobs = fabric_setting(1, 20, 200, 5);
    for (int p = 0; p < 8; p++) begin
      knobs[p] = full_knobs();
      knobs[p].idle_pct = 40;
    end
    bring_up();

    // read-only and unmapped registers ignore writes
    register_write(REG_ID, 32'h0);
    expect_register(REG_ID, ID_VALUE, "ID after a write");
    register_write(REG_RESET_STATUS, 32'hFF);
    expect_register(REG_RESET_STATUS, 32'h0, "RESET_STATUS after a write");
    register_read(REG_STATUS, value);
    if (value[8])
      fail($sformatf("STATUS %08h shows the divider held in steady running", value));
    register_write(REG_GRANTS, 32'h1234);
    register_write(REG_EVICTIONS, 32'h1234);
    register_write(REG_STALE_DROPS, 32'h1234);
    register_write(REG_STATUS, 32'hFFFF_FFFF);
    register_write(port_register(5, GETS), 32'h0);
    register_write(port_register(5, REFETCHES), 32'h55);
    expect_register(16'h9000, 32'h0, "unmapped address 9000");
    expect_register(16'h100A, 32'h0, "unmapped port offset 100A");

    // a port in soft reset is answered by the top
    soft_reset_enter(8'h10);
    expect_register(port_register(4, CONFIG), 32'h0, "CONFIG of port 4 in soft reset");
    register_write(port_register(4, CONFIG), 32'h0000_1234);
    expect_register(REG_RESET_STATUS, 32'h10, "RESET_STATUS with port 4 in soft reset");
    expect_register(REG_SOFT_RESET, 32'h10, "SOFT_RESET");
    soft_reset_leave(8'h10);
    soft_reset_wait(8'h10);
    expect_register(port_register(4, CONFIG), CONFIG_RESET, "CONFIG of port 4 after its soft reset");
    soft_reset_done(8'h10);
    expect_register(REG_SOFT_RESET, 32'h0, "SOFT_RESET after the release");

    wait_quiet(400);
    check_grants(0);
    expect_register(REG_STALE_DROPS, 32'h0, "STALE_DROPS");
    check_port_counters(5, READ_GETS | READ_REPLAYS);
  endtask

  // rst_n in traffic: reset values, a waiting register access, stale returns
  task automatic test_rst_n();
    logic [31:0] value;
    logic [31:0] status_before;
    logic [31:0] status_after;
    cycle_limit = 14000;
    fabric_knobs = fabric_setting(0, 100, 400, 5);
    for (int p = 0; p < 8; p++) begin
      knobs[p] = full_knobs();
      knobs[p].dup_recent_pm = 10;
      knobs[p].ack_low_pct = 10;
    end
    bring_up();
    register_write(REG_SCRATCH, 32'h5A5A_1234);
    write_config(1, 4, 32);
    register_read(REG_STATUS, status_before);
    wait_after_release(150);

    // the access starts while rst_n is low and must finish after the release
    fork
      pulse_rst_n(40);
      begin
        wait (!rst_n);
        register_read(port_register(1, CONFIG), value);
      end
    join
    if (value != CONFIG_RESET)
      fail($sformatf("CONFIG of port 1 read %08h across rst_n, expected the reset value", value));
    expect_register(REG_SCRATCH, 32'h0, "SCRATCH after rst_n");
    register_read(REG_STATUS, status_after);
    if (status_after[1:0] == status_before[1:0])
      fail($sformatf("STATUS epoch %0d unchanged by rst_n", status_after[1:0]));
    wait_ticks(20);

    // a short second pulse while returns of both earlier epochs are outstanding
    info($sformatf("%0d stale returns outstanding", fabric_status.stale_outstanding));
    pulse_rst_n(12);
    wait_ticks(200);
    wait_quiet(500);
    if (fabric_status.stale_after == 0)
      fail("no stale return reached the design after the release");
    expect_register(REG_STALE_DROPS, 32'(fabric_status.stale_after), "STALE_DROPS");
    check_grants(1);
    check_port_counters(0, READ_GETS);

    // eight more pulses in traffic take the epoch through every value
    for (int i = 0; i < 8; i++) begin
      for (int p = 0; p < 8; p++)
        knobs[p].offer = 1;
      wait_ticks(30);
      register_read(REG_STATUS, status_before);
      pulse_rst_n(12);
      wait_ticks(30);
      register_read(REG_STATUS, status_after);
      if (status_after[1:0] == status_before[1:0])
        fail($sformatf("STATUS epoch %0d unchanged by rst_n pulse %0d", status_after[1:0], i));
    end
    info($sformatf("tag epoch %0d after %0d epochs seen by the fabric", fabric_status.epoch, fabric_status.epochs_seen));
    wait_quiet(500);
    expect_register(REG_STALE_DROPS, 32'(fabric_status.stale_after), "STALE_DROPS after the epoch wrap");
    check_grants(1);
    check_port_counters(3, READ_GETS | READ_EXPECTED);
    reset_held_request();
    short_rst_n_pulses();
  endtask

  // A fabric request held by fab_req_ready at 0 when rst_n falls between
  // edges: fab_req_valid must be 0 at the first edge and at every later one
  task automatic reset_held_request();
    int port;
    int waited;
    int hold;
    real offset;
    cycle_limit = core_cycle + 8000;
    for (int round = 0; round < 6; round++) begin
      port = (3 * round + 2) % 8;
      fabric_knobs.ready_low_pct = 100;
      knobs[port] = idle_knobs();
      knobs[port].offer = 1;
      knobs[port].budget = port_status[port].offered + 2;
      waited = 0;
      while (!fab_req_valid && waited < 400) begin
        @(negedge clk_core);
        waited++;
      end
      wait_core(1 + round % 5);
      knobs[port].offer = 0;
      if (!fab_req_valid) begin
        fail($sformatf("no fabric request held for port %0d with fab_req_ready at 0", port));
        continue;
      end

      // assert rst_n at its own point of the core cycle in each round
      offset = 0.15 + 0.14 * round;
      hold = 8 + (5 * round) % 13;
      @(posedge clk_core);
      #(period_ns * offset);
      rst_n = 0;
      for (int p = 0; p < 8; p++)
        default_config(p);
      info($sformatf("rst_n asserted %0.2f of a core cycle after an edge, with a request of port %0d held", offset,
                     port));
      for (int edge_count = 1; edge_count <= hold; edge_count++) begin
        @(posedge clk_core);
        if (fab_req_valid)
          fail($sformatf("fab_req_valid 1 at clk_core edge %0d after rst_n fell", edge_count));
      end
      #(period_ns * 0.3);
      rst_n = 1;
      wait_core(4);
      fabric_knobs.ready_low_pct = 0;
      wait_ticks(24);
    end
    info("no fabric request offered at any edge while rst_n was low");
  endtask

  // Draw a point of the core cycle, from 0.1 to 0.4 or 0.6 to 0.9 of it
  function automatic real cycle_point(logic [15:0] draw);
    real point;
    point = 0.1 + 0.6 * real'(draw) / 65535.0;
    if (point > 0.4)
      point = point + 0.2;
    return point;
  endfunction

  // rst_n pulses of one to four core cycles, each falling and rising at a
  // drawn point of a core cycle, with all eight ports in traffic. Every pulse
  // resets the partitions too, so each port starts again from PSN 0 and no
  // request of the earlier life reaches the fabric.
  task automatic short_rst_n_pulses();
    logic [63:0] draw;
    real fall;
    real rise;
    real width;
    int waited;
    bit behind;
    cycle_limit = core_cycle + 24000;
    fabric_knobs = fabric_setting(0, 5, 200, 5);
    for (int p = 0; p < 8; p++) begin
      knobs[p] = full_knobs();
      knobs[p].idle_pct = 10;
      knobs[p].dup_recent_pm = 30;
      knobs[p].rsp_low_pct = 15;
      knobs[p].ack_low_pct = 15;
    end
    wait_ticks(60);
    for (int pulse = 0; pulse < 12; pulse++) begin
      draw = mix64(seed ^ 64'(1000 + pulse));
      fall = cycle_point(draw[15:0]);
      rise = cycle_point(draw[31:16]);
      width = real'(1 + pulse % 4) + rise - fall;
      if (width < 1.0)
        width = width + 1.0;
      if (width > 4.0)
        width = width - 1.0;

      // every fourth pulse lasts one core cycle and at most 5% more
      if (pulse % 4 == 0)
        width = 1.0 + 0.05 * real'(draw[47:40]) / 255.0;

      // assert rst_n between edges; stale returns wait until the core leaves reset
      @(posedge clk_core);
      #(period_ns * fall);
      fabric_knobs.stale_guard = 1;
      rst_n = 0;
      for (int p = 0; p < 8; p++)
        default_config(p);
      #(period_ns * width);
      rst_n = 1;
      info($sformatf("rst_n pulse %0d of %0.2f core cycles, asserted %0.2f of a cycle after an edge", pulse, width,
                     fall));
      wait_core(12);
      fabric_knobs.stale_guard = 0;

      // every port answers its first eight new gets of the new life
      waited = 0;
      do begin
        wait_ticks(1);
        waited++;
        behind = 0;
        for (int p = 0; p < 8; p++)
          if (port_status[p].next_rsp < 8)
            behind = 1;
      end while (behind && waited < 200);
      for (int p = 0; p < 8; p++)
        if (port_status[p].next_rsp < 8)
          fail($sformatf("port %0d answered %0d new gets from PSN 0 within 200 port cycles of rst_n pulse %0d", p,
                         port_status[p].next_rsp, pulse));
      wait_ticks(10 + int'(draw[39:35]));
    end
    wait_quiet(500);
    expect_register(REG_STALE_DROPS, 32'(fabric_status.stale_after), "STALE_DROPS after the short pulses");
    check_grants(1);
    check_every_port(READ_GETS | READ_EXPECTED);
  endtask

  // Raise a request, then assert rst_mgmt_n a number of half clk_mgmt cycles later
  task automatic cut_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            input int half_cycles, output bit acknowledged);
    @(negedge clk_mgmt);
    mgmt_req = 1;
    mgmt_we = write;
    mgmt_addr = address;
    mgmt_wdata = data;
    acknowledged = 0;
    repeat (half_cycles / 2) begin
      @(negedge clk_mgmt);
      if (mgmt_ack)
        acknowledged = 1;
    end
    #((half_cycles % 2) * 5.0 + 2.3);
    rst_mgmt_n = 0;
    mgmt_req = 0;
    repeat (3) @(negedge clk_mgmt);
    @(posedge clk_mgmt);
    #1.3;
    rst_mgmt_n = 1;
  endtask

  // rst_mgmt_n in the middle of a write: performed once or not at all
  task automatic test_mgmt_reset();
    logic [31:0] first;
    logic [31:0] previous;
    logic [31:0] data;
    bit acknowledged;
    bit write;
    int half_cycles;
    cycle_limit = 14000;
    scan_clock_on = 1;
    fabric_knobs = fabric_setting(1, 20, 200, 0);
    for (int p = 0; p < 8; p++) begin
      knobs[p] = full_knobs();
      knobs[p].dup_recent_pm = 10;
    end
    bring_up();
    register_write(REG_SCRATCH, 32'h1111_0000);
    previous = 32'h1111_0000;

    // cut a write at every half clk_mgmt cycle of its first five, then a read
    for (int i = 0; i < 11; i++) begin
      write = (i < 10);
      half_cycles = write ? i : 5;
      data = 32'hC0DE_0000 | 32'(i);
      cut_access(write, write ? REG_SCRATCH : REG_ID, data, half_cycles, acknowledged);

      // the first access after the release
      register_read(REG_SCRATCH, first);
      if (write && first != previous && first != data)
        fail($sformatf("SCRATCH reads %08h after a write of %08h cut by rst_mgmt_n, before it %08h", first, data,
                       previous));
      if (write && acknowledged && first != data)
        fail($sformatf("acknowledged write of %08h lost to rst_mgmt_n", data));
      if (!write && first != previous)
        fail($sformatf("SCRATCH changed from %08h to %08h after a read cut by rst_mgmt_n", previous, first));
      info($sformatf("rst_mgmt_n %0d.%0d clk_mgmt cycles into the %s: SCRATCH %08h", half_cycles / 2,
                     (half_cycles % 2) * 5, write ? "write" : "read", first));
      previous = first;
    end

    // no late write from any cut access
    expect_register(REG_SCRATCH, previous, "SCRATCH after the cut accesses");
    expect_register(port_register(0, CONFIG), CONFIG_RESET, "port 0 CONFIG after the cut accesses");

    // Cut port 2 CONFIG writes and GETS reads, which wait for the partition's
    // answer, so the core side is often still busy when the request falls.
    previous = CONFIG_RESET;
    for (int i = 1; i < 12; i++) begin
      write = (i % 4 != 0);
      data = {8'd0, 16'(40 + i), 8'(4 + i)};
      cfg_serial[2]++;
      cut_access(write, port_register(2, write ? CONFIG : GETS), data, i, acknowledged);
      register_read(port_register(2, CONFIG), first);
      if (write && first != previous && first != data)
        fail($sformatf("port 2 CONFIG reads %08h after a write of %08h cut by rst_mgmt_n, before it %08h", first, data,
                       previous));
      if (write && acknowledged && first != data)
        fail($sformatf("acknowledged port 2 CONFIG write of %08h lost to rst_mgmt_n", data));
      if (!write && first != previous)
        fail($sformatf("port 2 CONFIG reads %08h after a GETS read cut by rst_mgmt_n, expected %08h", first, previous));
      cfg_count[2] = int'(first[7:0]);
      cfg_timer[2] = int'(first[23:8]);
      cfg_serial[2]++;
      info($sformatf("rst_mgmt_n %0d.%0d clk_mgmt cycles into the port 2 %s: CONFIG %08h", i / 2, (i % 2) * 5,
                     write ? "write" : "read", first));
      previous = first;
    end
    expect_register(port_register(2, CONFIG), previous, "port 2 CONFIG after the cut accesses");
    cut_acknowledged_accesses();
    wait_quiet(400);
    check_port_counters(6, READ_GETS);
    check_port_counters(2, READ_GETS);
  endtask

  // rst_mgmt_n while mgmt_ack is 1, at eight points of a clk_mgmt cycle:
  // mgmt_ack must be 0 at the next clk_mgmt edge, and the next access
  // completes normally
  task automatic cut_acknowledged_accesses();
    logic [31:0] value;
    logic [31:0] data;
    bit write;
    real offset;
    int waited;
    for (int round = 0; round < 8; round++) begin
      write = (round % 2 == 1);
      data = 32'h0ACE_0000 | 32'(round);
      @(negedge clk_mgmt);
      mgmt_req = 1;
      mgmt_we = write;
      mgmt_addr = write ? REG_SCRATCH : REG_ID;
      mgmt_wdata = write ? data : 32'h0;
      waited = 0;
      do begin
        @(negedge clk_mgmt);
        waited++;
      end while (!mgmt_ack && waited < 400);
      if (!mgmt_ack) begin
        fail($sformatf("no mgmt_ack within 400 clk_mgmt cycles for the access to be cut, round %0d", round));
        mgmt_req = 0;
        continue;
      end

      // assert rst_mgmt_n from 0.7 to 9.1 ns after a rising edge
      offset = 0.7 + 1.2 * real'(round);
      @(posedge clk_mgmt);
      #(offset);
      rst_mgmt_n = 0;
      mgmt_req = 0;
      @(posedge clk_mgmt);
      if (mgmt_ack)
        fail($sformatf("mgmt_ack 1 at the clk_mgmt edge after rst_mgmt_n fell %0.1f ns into the cycle", offset));
      repeat (1 + round % 4) @(posedge clk_mgmt);
      #(3.3);
      rst_mgmt_n = 1;

      // the next access: the write was acknowledged, so it was performed
      if (write) begin
        register_read(REG_SCRATCH, value);
        if (value != data)
          fail($sformatf("SCRATCH reads %08h after an acknowledged write of %08h cut by rst_mgmt_n", value, data));
        info($sformatf("rst_mgmt_n %0.1f ns into a clk_mgmt cycle with mgmt_ack 1 on a write", offset));
      end else begin
        expect_register(REG_ID, ID_VALUE, "ID after a read cut by rst_mgmt_n");
        info($sformatf("rst_mgmt_n %0.1f ns into a clk_mgmt cycle with mgmt_ack 1 on a read", offset));
      end
    end
  endtask

  // Soft reset of one port with returns outstanding, and one cut mid-line
  task automatic test_soft_reset();
    cycle_limit = 16000;
    fabric_knobs = fabric_setting(1, 100, 300, 0);
    for (int p = 0; p < 8; p++)
      knobs[p] = full_knobs();
    knobs[3].dup_recent_pm = 10;
    knobs[6].rsp_low_pct = 30;
    knobs[6].midline_pct = 30;
    bring_up();
    wait_ticks(100);

    // port 3 with its returns held back, released before they arrive
    fabric_knobs.hold_ports = 32'h08;
    wait_ticks(15);
    soft_reset_enter(8'h08);
    expect_register(port_register(3, CONFIG), 32'h0, "CONFIG of port 3 in soft reset");
    soft_reset_leave(8'h08);
    if (old_outstanding[3] == 0)
      fail("no fabric return of port 3 outstanding at its soft reset");
    info($sformatf("port 3 has %0d returns outstanding", old_outstanding[3]));
    expect_register(REG_RESET_STATUS, 32'h08, "RESET_STATUS with returns outstanding");
    wait_ticks(20);
    fabric_knobs.hold_ports = 0;
    soft_reset_wait(8'h08);
    expect_register(port_register(3, CONFIG), CONFIG_RESET, "CONFIG of port 3 after its soft reset");
    soft_reset_done(8'h08);
    wait_ticks(40);

    // port 6 in random backpressure, cut wherever the write lands
    soft_reset_enter(8'h40);
    soft_reset_leave(8'h40);
    soft_reset_wait(8'h40);
    soft_reset_done(8'h40);

    // port 3 again; a lost slot would show as a skipped grant
    fabric_knobs.hold_ports = 32'h08;
    wait_ticks(10);
    soft_reset_enter(8'h08);
    soft_reset_leave(8'h08);
    fabric_knobs.hold_ports = 0;
    soft_reset_wait(8'h08);
    soft_reset_done(8'h08);
    wait_ticks(80);

    // the other six ports together, in traffic
    soft_reset_enter(8'hB7);
    expect_register(REG_RESET_STATUS, 32'hB7, "RESET_STATUS with six ports in soft reset");
    soft_reset_leave(8'hB7);
    soft_reset_wait(8'hB7);
    soft_reset_done(8'hB7);
    wait_ticks(80);
    wait_quiet(500);
    check_port_counters(3, READ_GETS | READ_DUP_DROPS);
    check_port_counters(5, READ_GETS | READ_EXPECTED);
  endtask

  // Throughput after a long stall and across div_sync re-phases, then fill
  // notice bursts
  task automatic test_rephase();
    real rate;
    int rate_delay;
    cycle_limit = 14000;
    fabric_knobs = fabric_setting(1, 90, 110, 0);
    latency_plusargs();

    // port cycles from the end of the stall, and from the pulse, to the window
    if (!$value$plusargs("rate_delay=%d", rate_delay))
      rate_delay = 30;
    for (int p = 0; p < 8; p++)
      knobs[p] = full_knobs();
    bring_up();
    wait_ticks(100);

    // every port stalled for 100 port cycles
    for (int p = 0; p < 8; p++)
      knobs[p].rsp_hold = 1;
    wait_ticks(100);
    for (int p = 0; p < 8; p++)
      knobs[p].rsp_hold = 0;
    wait_ticks(rate_delay);
    measure_rate(200, rate);
    info($sformatf("rate after a 100 port-cycle stall: %0.4f", rate));

    // Report recovery rates as figures
    // The sign-off goals hold them to 64 bytes per port cycle, as they do the
    // workload's rate, so that a rate miss is not taken for a functional fault.
    $display("FIGURE rate_after_stall %0.4f", rate);

    // re-phase in traffic, then in phase and the other offsets
    pulse_div_sync(2'd1);
    wait_ticks(rate_delay);
    measure_rate(200, rate);
    info($sformatf("rate after a re-phase: %0.4f", rate));
    $display("FIGURE rate_after_rephase %0.4f", rate);
    pulse_div_sync(2'd0);
    wait_ticks(20);
    pulse_div_sync(2'd3);
    wait_ticks(20);
    pulse_div_sync(2'd2);
    wait_ticks(40);
    wait_quiet(400);
    expect_register(port_register(0, REFETCHES), 32'h0, "port 0 REFETCHES");
    fill_bursts();
  endtask

  // Fill notices in bursts: each port's timed fetch returns right behind two
  // earlier ones, at a different core cycle of the port cycle in each round,
  // so that its notice travels on every lane and through the parked entry.
  // A notice lost or misnamed there leaves L at an older, shorter time.
  task automatic fill_bursts();
    int base [8];
    int target;
    fabric_knobs = fabric_setting(1, 40, 40, 0);
    for (int p = 0; p < 8; p++) begin
      knobs[p] = idle_knobs();
      knobs[p].offer = 1;
      knobs[p].spacing = 1;
    end

    // bring every port to the same E, so that the ports' notices name the same indices
    target = 0;
    for (int p = 0; p < 8; p++)
      if (port_status[p].expected > target)
        target = port_status[p].expected;
    for (int p = 0; p < 8; p++)
      knobs[p].budget = port_status[p].offered + target - port_status[p].expected;
    for (int p = 0; p < 8; p++)
      wait_for_gets(p, target, 200);
    wait_ticks(60);
    fabric_knobs.hold_ports = 32'hFF;
    info("fill bursts: returns held, one timed fetch per port behind two others");
    for (int round = 0; round < 4; round++) begin
      // take P, whose return passes the hold, then X and Y behind it
      for (int p = 0; p < 8; p++) begin
        base[p] = port_status[p].expected;
        u_fabric.pass_left[p] = 1;
        knobs[p].budget = port_status[p].offered + 3;
      end
      for (int p = 0; p < 8; p++)
        wait_for_gets(p, base[p] + 3, 60);
      wait_ticks(30);

      // take M, the next fetch to be timed, and let it wait at the fabric
      for (int p = 0; p < 8; p++) begin
        knobs[p].budget = port_status[p].offered + 1;
        u_fabric.window_min[p] = 1 << 30;
        u_fabric.window_max[p] = 0;
      end
      for (int p = 0; p < 8; p++)
        wait_for_gets(p, base[p] + 4, 60);
      wait_ticks(60);

      // Release X, Y and M of one port at a time, at its own core cycle, in
      // turn upward and then downward. Each port's M names the index that the
      // ports released before it have just filled, 10 port cycles earlier.
      for (int i = 0; i < 8; i++) begin
        int p;
        p = (round % 2 == 0) ? i : 7 - i;
        do
          @(negedge clk_core);
        while (count_after_edge() != 2'((p + round) % 4));
        fabric_knobs.hold_ports[p] = 1'b0;
        wait_ticks(10);
      end
      wait_ticks(20);
      fabric_knobs.hold_ports = 32'hFF;
    end

    // L must come from the last round's timed fetch
    for (int p = 0; p < 8; p++)
      check_latency(p);
    fabric_knobs.hold_ports = 0;
    wait_quiet(200);
  endtask

  // Replays held in the tracker across evictions of waiting lines, a stream of
  // evictions to one port that meets div_sync re-phases, and lines held across
  // two tracker ticks
  task automatic test_evictions();
    int start;
    int waited;
    cycle_limit = 24000;
    fabric_knobs = fabric_setting(1, 40, 100, 0);
    for (int p = 0; p < 8; p++) begin
      knobs[p] = full_knobs();
      knobs[p].dup_recent_pm = 10;
    end
    bring_up();
    wait_after_release(200);

    // half the ports stalled past a lap, each with duplicates just ahead of its stall
    stall_group(8'h1B, 1, 0);
    wait_ticks(60);
    stall_group(8'hE4, 1, 0);
    wait_quiet(1500);
    check_every_port(READ_DUPLICATES | READ_DUP_DROPS | READ_REPLAYS);

    // Port 0 alone fills the ring, then every port runs, so that the ring takes
    // one of port 0's slots in nearly every core cycle. Re-phases land in that
    // stream of eviction notices while port 0 repeats recent PSNs. Each pulse
    // is out of phase, so the next one waits 20 port cycles, the least allowed.
    fabric_knobs = fabric_setting(1, 90, 110, 0);
    start = fabric_status.requests;
    waited = 0;
    knobs[0].offer = 1;
    while (fabric_status.requests - start < 540 && waited < 1500) begin
      wait_ticks(10);
      waited += 10;
    end
    info($sformatf("port 0 alone took %0d grants", fabric_status.requests - start));
    for (int p = 0; p < 8; p++)
      knobs[p].offer = 1;
    knobs[0].dup_old_pm = 150;
    knobs[0].dup_recent_pm = 50;
    for (int i = 0; i < 6; i++) begin
      wait_ticks((i == 0) ? 9 : 20);
      pulse_div_sync(2'(i % 3 + 1));
    end
    wait_ticks(60);
    wait_quiet(600);
    check_grants(1);
    check_port_counters(0, READ_DUPLICATES | READ_DUP_DROPS | READ_REPLAYS);

    // ports 2, 3, 6 and 7 leave the load before the first tick and hold their lines to the second
    fork
      requeued_replays();
      hold_across_tick(AGED_PORTS);
    join
    aged_requeue(AGED_PORTS);
    mixed_requeue(~AGED_PORTS, 2);
    mixed_requeue(AGED_PORTS, 1);
    cancelled_requeue(AGED_PORTS, AGED_PORTS);
    cancelled_requeue(~AGED_PORTS, 8'h00);
    refetched_requeue(~AGED_PORTS);
  endtask

  // Port 4 holds rsp_ready at 0 behind a few new gets and three duplicates of
  // lines whose slots were granted again, while the other ports lap the ring.
  // A waiting line that the ring evicts cancels the replays behind it, and a
  // cancelled replay that was already fetched again keeps its new slot, so
  // the fabric model fails any further fetch of it before that slot is
  // granted again.
  task automatic requeued_replays();
    logic [63:0] draw;
    int fresh;
    int hold;
    int start;
    int dups;
    int waited;
    int lost_sent;
    cycle_limit = core_cycle + 40000;
    fabric_knobs = fabric_setting(1, 20, 120, 0);
    for (int p = 0; p < 8; p++)
      knobs[p] = full_knobs();
    knobs[4] = idle_knobs();
    knobs[4].offer = 1;
    knobs[4].lost_serial = u_port4.lost_seen;
    knobs[4].budget = port_status[4].offered + 40;
    wait_for_gets(4, port_status[4].gets + 40, 200);
    wait_ticks(200);
    lost_sent = 0;
    for (int round = 0; round < 24; round++) begin
      draw = mix64(seed ^ 64'(2000 + round));
      fresh = 2 + int'(draw[7:0]) % 9;
      hold = 60 + int'(draw[23:8]) % 201;
      knobs[4].rsp_hold = 1;
      start = port_cycle;
      knobs[4].budget = port_status[4].offered + fresh;
      wait_for_gets(4, port_status[4].gets + fresh, 60);
      dups = port_status[4].dups;
      knobs[4].lost_serial += 3;
      knobs[4].budget += 3;
      waited = 0;
      while (port_status[4].dups < dups + 3 && waited < 60) begin
        wait_ticks(1);
        waited++;
      end
      if (port_status[4].dups < dups + 3)
        fail($sformatf("port 4 took %0d duplicates of lines whose slots were granted again, expected 3",
                       port_status[4].dups - dups));
      lost_sent += port_status[4].dups - dups;
      knobs[4].lost_serial = u_port4.lost_seen;
      while (port_cycle < start + hold)
        wait_ticks(1);
      knobs[4].rsp_hold = 0;

      // port 4 answers everything before the next round
      waited = 0;
      while ((port_status[4].next_rsp != port_status[4].expected || port_status[4].records != 0) && waited < 600) begin
        wait_ticks(1);
        waited++;
      end
      info($sformatf("round %0d: %0d new gets, rsp_ready low for %0d port cycles; port 4 lines fetched again: %0d waiting, %0d sent",
                     round, fresh, hold, u_port4.waiting_refetches, u_port4.sent_refetches));
    end
    wait_quiet(600);
    if (u_port4.waiting_refetches == 0)
      fail("no waiting line of port 4 was evicted during its stalls, so no replay was cancelled behind one");
    if (u_port4.sent_refetches < lost_sent)
      fail($sformatf("port 4 fetched %0d sent lines again for %0d duplicates of lines whose slots were granted again",
                     u_port4.sent_refetches, lost_sent));
    check_port_counters(4, READ_DUPLICATES | READ_DUP_DROPS | READ_REPLAYS);
  endtask

  // Tracker ticks fall every 8,192 port cycles from the release of the port's reset
  localparam int TICK_CYCLES = 8192;

  // More than the eight committed lines and the line in hand, within the fetch-ahead
  localparam int HELD_LINES = 14;

  // ring stop window, before the last grants
  localparam int SHORT_MIN = 96;
  localparam int SHORT_MAX = 160;

  // ports that hold lines across the first two ticks
  localparam logic [7:0] AGED_PORTS = 8'hCC;

  // held ports whose waiting requests include replays
  localparam logic [7:0] REPLAY_PORTS = 8'h44;

  // lines returned at once before the returns of a replay port are held
  localparam int STAGED_LINES = 4;

  // duplicates of lost lines held by the replay ports, behind the first waiting request and in hand
  int behind_psn [8];
  int in_hand_psn [8];

  // Slots from the ring to the nearest first held line of the group
  function automatic int slots_short(logic [7:0] group);
    int distance;
    int shortest;
    int held;
    shortest = 512;
    for (int p = 0; p < 8; p++) begin
      if (!group[p])
        continue;
      held = port_status[p].next_rsp + (REPLAY_PORTS[p] ? STAGED_LINES : 0);
      distance = (u_fabric.line_slot[p][held % 4096] - u_fabric.last_grant_slot + 1024) % 512;
      if (distance < shortest)
        shortest = distance;
    end
    return shortest;
  endfunction

  // Full load on every port outside the group. Each keeps its count of
  // lost-line duplicates, or it would send nothing else until it caught up.
  function automatic void load_others(logic [7:0] group, bit offer);
    int serial;
    for (int p = 0; p < 8; p++) begin
      if (group[p])
        continue;
      serial = knobs[p].lost_serial;
      knobs[p] = full_knobs();
      knobs[p].offer = offer;
      knobs[p].lost_serial = serial;
    end
  endfunction

  // Take a block of new gets with rsp_ready at 0
  function automatic void hold_knobs(int port, int lines);
    int serial;
    serial = knobs[port].lost_serial;
    knobs[port] = idle_knobs();
    knobs[port].offer = 1;
    knobs[port].rsp_hold = 1;
    knobs[port].lost_serial = serial;
    knobs[port].budget = port_status[port].offered + lines;
  endfunction

  function automatic bit group_owes(logic [7:0] group);
    for (int p = 0; p < 8; p++)
      if (group[p] && (port_status[p].header_busy != 0 || port_status[p].next_rsp != port_status[p].expected))
        return 1;
    return 0;
  endfunction

  // Take the group off the load some 600 port cycles before the first tick
  // and let each port take a block of new gets with rsp_ready at 0. Their
  // returns are held, so the ring skips their busy slots however often the
  // other ports lap it.
  task automatic hold_across_tick(logic [7:0] group);
    int target [8];
    int waited;
    wait_after_release(TICK_CYCLES - 600);
    aside = group;
    for (int p = 0; p < 8; p++)
      if (group[p])
        knobs[p].offer = 0;
    waited = 0;
    while (group_owes(group) && waited < 200) begin
      wait_ticks(1);
      waited++;
    end

    // take the blocks with their returns held
    for (int p = 0; p < 8; p++) begin
      if (!group[p])
        continue;
      if (port_status[p].next_rsp != port_status[p].expected)
        fail($sformatf("port %0d still owes %0d responses 200 port cycles after it left the load", p,
                       port_status[p].expected - port_status[p].next_rsp));
      fabric_knobs.hold_ports[p] = 1'b1;
      if (REPLAY_PORTS[p])
        continue;
      target[p] = port_status[p].gets + HELD_LINES;
      hold_knobs(p, HELD_LINES);
    end
    hold_with_replays(group & REPLAY_PORTS);
    for (int p = 0; p < 8; p++)
      if (group[p] && !REPLAY_PORTS[p])
        wait_for_gets(p, target[p], 100);
    if (port_cycle > release_pc + TICK_CYCLES - 200)
      fail($sformatf("ports %02h took their held lines only %0d port cycles before the first tick", group,
                     release_pc + TICK_CYCLES - port_cycle));
    for (int p = 0; p < 8; p++)
      if (group[p])
        info($sformatf("port %0d holds PSNs %0d to %0d across the tick at port cycle %0d, rsp_ready low and returns held",
                       p, port_status[p].next_rsp, port_status[p].expected - 1, release_pc + TICK_CYCLES));
  endtask

  // Wait until every port of the group fetches the new line of PSN want[p],
  // or with want[p] < 0 a sent line again, and give the tracker time to
  // request it
  task automatic wait_fetches(logic [7:0] group, input int want [8], output int fetched [8]);
    int waited;
    int port;
    logic [7:0] left;
    for (int p = 0; p < 8; p++)
      fetched[p] = -1;
    left = group;
    waited = 0;
    while (left != 0 && waited < 400) begin
      @(negedge clk_core);
      waited++;
      port = line_event.port;
      if (!line_event.fetch || !left[port])
        continue;
      if (want[port] < 0 ? (line_event.refetch && line_event.psn < port_status[port].next_rsp) :
          (line_event.psn == want[port])) begin
        left[port] = 1'b0;
        fetched[port] = line_event.psn;
      end
    end
    for (int p = 0; p < 8; p++)
      if (left[p] && want[p] < 0)
        fail($sformatf("port %0d fetched no sent line again within 100 port cycles", p));
      else if (left[p])
        fail($sformatf("port %0d did not fetch PSN %0d within 100 port cycles", p, want[p]));
    wait_ticks(12);
  endtask

  // A sent line of the port, well inside the window, fetched once and lost
  // to another port's grant in a slot that the ring will not reach soon. Its
  // slot bit is clear, so a duplicate of it is fetched again at once.
  function automatic int foreign_lost_line(int port);
    int slot;
    int h;
    int low;
    low = port_status[port].expected - depth + 8;
    if (low < 0)
      low = 0;
    for (int psn = low; psn < port_status[port].next_rsp; psn++) begin
      h = psn % 4096;
      slot = u_fabric.line_slot[port][h];
      if (u_fabric.line_lost[port][h] && u_fabric.line_fetches[port][h] == 1 &&
          u_fabric.owner_valid[slot] && u_fabric.owner_port[slot] != port &&
          (slot - u_fabric.last_grant_slot + 1024) % 512 > 128)
        return psn;
    end
    return -1;
  endfunction

  // Send one duplicate of a lost line on each port of the group and wait for its fetch
  task automatic lost_duplicates(logic [7:0] group, output int fetched [8]);
    int want [8];
    int psn;
    for (int p = 0; p < 8; p++) begin
      want[p] = -1;
      if (!group[p])
        continue;
      psn = foreign_lost_line(p);
      if (psn < 0) begin
        fail($sformatf("port %0d has no sent line lost to another port in its window", p));
        continue;
      end
      knobs[p].pick_psn = psn + 1;
      knobs[p].budget++;
    end
    wait_fetches(group, want, fetched);
  endtask

  // Send new gets on each port of the group until PSN last[p] is fetched
  task automatic new_lines(logic [7:0] group, input int last [8]);
    int fetched [8];
    for (int p = 0; p < 8; p++)
      if (group[p])
        knobs[p].budget = port_status[p].offered + last[p] - port_status[p].expected + 1;
    wait_fetches(group, last, fetched);
  endtask

  // Each port of the group takes four new lines, which are returned and
  // staged, then with its returns held a new line, a duplicate of a lost
  // line, two new lines and one more such duplicate. The four requests
  // behind the staged lines wait at the top and the last duplicate waits in
  // hand, each step in turn so that the tracker takes them in that order.
  task automatic hold_with_replays(logic [7:0] group);
    int last [8];
    if (group == 0)
      return;
    for (int p = 0; p < 8; p++) begin
      if (!group[p])
        continue;
      u_fabric.pass_left[p] = STAGED_LINES;
      hold_knobs(p, 0);
      last[p] = port_status[p].expected + STAGED_LINES;
    end
    new_lines(group, last);
    lost_duplicates(group, behind_psn);
    for (int p = 0; p < 8; p++)
      last[p] += 2;
    new_lines(group, last);
    lost_duplicates(group, in_hand_psn);
    for (int p = 0; p < 8; p++)
      if (group[p])
        info($sformatf("port %0d holds duplicates of PSNs %0d (requested) and %0d (in hand)", p, behind_psn[p],
                       in_hand_psn[p]));
  endtask

  // Sweep the ring until a waiting request of every port of the group is
  // evicted. Its restart is the port's first waiting line fetched again, and
  // the port's kept line must still hold its latest slot at that moment.
  task automatic sweep_to_eviction(logic [7:0] group, input int kept_psn [8], output int evicted_psn [8]);
    int grants;
    int waited;
    int port;
    logic [7:0] left;
    grants = fabric_status.requests;
    load_others(group, 1);
    for (int p = 0; p < 8; p++)
      evicted_psn[p] = -1;
    left = group;
    waited = 0;
    while (left != 0 && waited < 2400) begin
      @(negedge clk_core);
      waited++;
      port = line_event.port;
      if (!line_event.fetch || !line_event.refetch || !left[port] || line_event.psn == kept_psn[port] ||
          line_event.psn < port_status[port].next_rsp)
        continue;
      left[port] = 1'b0;
      evicted_psn[port] = line_event.psn;
      if (u_fabric.line_lost[port][kept_psn[port] % 4096])
        fail($sformatf("port %0d PSN %0d evicted only after slot %0d of PSN %0d was granted again", port,
                       line_event.psn, u_fabric.line_slot[port][kept_psn[port] % 4096], kept_psn[port]));
      else
        info($sformatf("port %0d PSN %0d evicted %0d grants into the sweep, with PSN %0d waiting behind it in slot %0d",
                       port, line_event.psn, fabric_status.requests - grants, kept_psn[port],
                       u_fabric.line_slot[port][kept_psn[port] % 4096]));
    end
    load_others(group, 0);
    for (int p = 0; p < 8; p++)
      if (left[p])
        fail($sformatf("no waiting request of port %0d was evicted in 2400 core cycles of sweep", p));
  endtask

  function automatic void report_fetches(int port, int psn);
    info($sformatf("port %0d PSN %0d fetched %0d times, slot %0d %s", port, psn, u_fabric.line_fetches[port][psn % 4096],
                   u_fabric.line_slot[port][psn % 4096],
                   u_fabric.line_lost[port][psn % 4096] ? "granted again" : "still holding it"));
  endfunction

  task automatic drain_group(logic [7:0] group);
    int waited;
    for (int p = 0; p < 8; p++)
      if (group[p])
        knobs[p].rsp_hold = 0;
    waited = 0;
    while (group_owes(group) && waited < 400) begin
      wait_ticks(1);
      waited++;
    end
    for (int p = 0; p < 8; p++)
      if (group[p] && port_status[p].next_rsp != port_status[p].expected)
        fail($sformatf("port %0d still owes %0d responses 400 port cycles after rsp_ready rose", p,
                       port_status[p].expected - port_status[p].next_rsp));
  endtask

  // At the second tick the line in hand of each held port has waited more
  // than a tick since its grant and is fetched again. A sweep of the ring then
  // evicts a waiting request ahead of it, which sends that line back. It must
  // be requested again with its latest grant, and the fabric model fails any
  // further fetch of it before its new slot is granted again. The other ports
  // first bring the ring just short of the held lines, so the sweep evicts
  // them some 300 grants before it would reach the new slots.
  task automatic aged_requeue(logic [7:0] group);
    int tick;
    int waited;
    int short_slots;
    int port;
    int aged_psn [8];
    int aged_cycle [8];
    int evicted_psn [8];
    bit missed;
    tick = release_pc + 2 * TICK_CYCLES;
    cycle_limit = 4 * (tick + 5000);
    wait_after_release(2 * TICK_CYCLES - 1200);
    info($sformatf("ports %02h hold their lines, second tick due at port cycle %0d", group, tick));

    // bring the ring just short of the held lines
    load_others(group, 1);
    waited = 0;
    while ((slots_short(group) < SHORT_MIN || slots_short(group) > SHORT_MAX) && waited < 4000) begin
      @(negedge clk_core);
      waited++;
    end
    if (waited >= 4000)
      fail($sformatf("ring still %0d slots short of the held lines of ports %02h after 4000 core cycles",
                     slots_short(group), group));
    wait_quiet(400);
    short_slots = slots_short(group);
    if (short_slots < 16 || short_slots > SHORT_MAX)
      fail($sformatf("ring stopped %0d slots short of the held lines of ports %02h, expected 16 to %0d", short_slots,
                     group, SHORT_MAX));
    info($sformatf("ring at slot %0d, %0d slots short of the held lines of ports %02h", u_fabric.last_grant_slot,
                   short_slots, group));

    // release the returns with rsp_ready still low
    for (int p = 0; p < 8; p++) begin
      if (!group[p])
        continue;
      for (int psn = port_status[p].next_rsp + (REPLAY_PORTS[p] ? STAGED_LINES : 0); psn < port_status[p].expected; psn++)
        if (u_fabric.line_lost[p][psn % 4096])
          fail($sformatf("port %0d PSN %0d lost slot %0d while its return was held", p, psn,
                         u_fabric.line_slot[p][psn % 4096]));
      if (REPLAY_PORTS[p] && (u_fabric.line_lost[p][behind_psn[p] % 4096] || u_fabric.line_lost[p][in_hand_psn[p] % 4096]))
        fail($sformatf("port %0d duplicate of PSN %0d or %0d lost its slot while its return was held", p,
                       behind_psn[p], in_hand_psn[p]));
      fabric_knobs.hold_ports[p] = 1'b0;
      aged_psn[p] = -1;
    end

    // the line in hand is a new line, or on a replay port its duplicate
    while (port_cycle < tick + 40) begin
      @(negedge clk_core);
      port = line_event.port;
      if (line_event.fetch && line_event.refetch && group[port] && aged_psn[port] < 0 &&
          (REPLAY_PORTS[port] ? line_event.psn == in_hand_psn[port] : line_event.psn >= port_status[port].next_rsp)) begin
        aged_psn[port] = line_event.psn;
        aged_cycle[port] = port_cycle;
      end
    end
    missed = 0;
    for (int p = 0; p < 8; p++) begin
      if (!group[p])
        continue;
      if (aged_psn[p] < 0) begin
        fail($sformatf("no waiting line of port %0d was fetched again at the tick at port cycle %0d", p, tick));
        missed = 1;
      end else if (aged_cycle[p] < tick - 2)
        fail($sformatf("port %0d fetched PSN %0d again at port cycle %0d, before the tick at %0d", p, aged_psn[p],
                       aged_cycle[p], tick));
      else
        info($sformatf("port %0d PSN %0d fetched again at port cycle %0d by the age rule, into slot %0d", p,
                       aged_psn[p], aged_cycle[p], u_fabric.line_slot[p][aged_psn[p] % 4096]));
    end
    if (missed)
      return;

    // sweep until a waiting request ahead of each aged line is evicted
    sweep_to_eviction(group, aged_psn, evicted_psn);
    for (int p = 0; p < 8; p++)
      if (group[p] && !REPLAY_PORTS[p] && evicted_psn[p] > aged_psn[p])
        fail($sformatf("port %0d PSN %0d, behind PSN %0d, was fetched again first", p, evicted_psn[p], aged_psn[p]));

    // Let the ports request their lines again, then send them. A replay port's
    // duplicate behind the evicted request has waited two ticks since its
    // grant, so it is fetched again, and the one in hand keeps the grant of
    // its fetch at the tick.
    wait_ticks(100);
    for (int p = 0; p < 8; p++) begin
      if (!group[p])
        continue;
      if (REPLAY_PORTS[p])
        report_fetches(p, behind_psn[p]);
      report_fetches(p, aged_psn[p]);
    end
    drain_group(group);
  endtask

  // Each port of the group takes four new lines with rsp_ready at 0, which
  // are staged in the partition, and then one or two more, given by ahead,
  // whose requests wait behind them. Once the ring has moved some 300 grants
  // on, it takes a duplicate of a lost line, which is fetched again and
  // requested, and new lines up to four waiting requests. The sweep that
  // evicts the first waiting request sends back the other three, the replay
  // at position ahead among them. The replay and the later new lines have
  // recent grants in slots some 300 grants ahead of the ring, so none is
  // fetched once more, and the fabric model fails any further fetch of them.
  task automatic mixed_requeue(logic [7:0] group, int ahead);
    int first [8];
    int last [8];
    int replay_psn [8];
    int evicted_psn [8];
    int grants;
    int waited;

    // the staged lines and the new lines ahead of the replay
    aside = aside | group;
    for (int p = 0; p < 8; p++) begin
      if (!group[p])
        continue;
      hold_knobs(p, 0);
      first[p] = port_status[p].expected + 4;
      last[p] = first[p] + ahead - 1;
    end
    new_lines(group, last);

    // move the ring some 300 grants on
    grants = fabric_status.requests;
    load_others(group, 1);
    waited = 0;
    while (fabric_status.requests - grants < 300 && waited < 2000) begin
      @(negedge clk_core);
      waited++;
    end
    load_others(group, 0);
    if (fabric_status.requests - grants < 300)
      fail($sformatf("the other ports took only %0d grants in 2000 core cycles", fabric_status.requests - grants));
    wait_ticks(20);

    // a duplicate of a lost line, then the remaining new lines
    lost_duplicates(group, replay_psn);
    for (int p = 0; p < 8; p++)
      last[p] = first[p] + 2;
    new_lines(group, last);
    for (int p = 0; p < 8; p++)
      if (group[p])
        info($sformatf("port %0d requests PSNs %0d to %0d with the duplicate of PSN %0d in slot %0d at position %0d, PSN %0d in slot %0d last",
                       p, first[p], last[p], replay_psn[p], u_fabric.line_slot[p][replay_psn[p] % 4096], ahead,
                       last[p], u_fabric.line_slot[p][last[p] % 4096]));

    // sweep until the first waiting request of each port is evicted
    sweep_to_eviction(group, last, evicted_psn);
    for (int p = 0; p < 8; p++)
      if (group[p] && evicted_psn[p] != first[p])
        info($sformatf("port %0d PSN %0d fetched again first, not PSN %0d", p, evicted_psn[p], first[p]));

    // let the ports request their lines again, then send them
    wait_ticks(100);
    for (int p = 0; p < 8; p++) begin
      if (!group[p])
        continue;
      report_fetches(p, replay_psn[p]);
      report_fetches(p, last[p]);
    end
    drain_group(group);
    aside = aside & ~group;
    wait_quiet(600);
    for (int p = 0; p < 8; p++)
      if (group[p])
        check_port_counters(p, READ_GETS | READ_REPLAYS);
  endtask

  // Each port of the group takes eight new lines with rsp_ready at 0, four
  // staged in the partition and four requests behind them, and once the ring
  // has moved some 300 grants on, one more get: a duplicate of a sent line
  // whose slot was granted again, which is fetched again at once, or a new
  // line. That line waits in hand, and the sweep that evicts the first waiting
  // request sends it back some 300 grants before its slot comes round again.
  // The ages kept for lines sent back would read as old after the second tick
  // if the cancellation lost them, so the line would be fetched again.
  task automatic cancelled_requeue(logic [7:0] group, logic [7:0] duplicates);
    int target [8];
    int new_psn [8];
    int kept_psn [8];
    int evicted_psn [8];
    int grants;
    int waited;
    int port;
    logic [7:0] left;

    // eight new lines on each port
    aside = aside | group;
    for (int p = 0; p < 8; p++) begin
      if (!group[p])
        continue;
      target[p] = port_status[p].gets + 8;
      hold_knobs(p, 8);
    end
    for (int p = 0; p < 8; p++)
      if (group[p])
        wait_for_gets(p, target[p], 60);

    // move the ring some 300 grants on
    grants = fabric_status.requests;
    load_others(group, 1);
    waited = 0;
    while (fabric_status.requests - grants < 300 && waited < 2000) begin
      @(negedge clk_core);
      waited++;
    end
    load_others(group, 0);
    if (fabric_status.requests - grants < 300)
      fail($sformatf("the other ports took only %0d grants in 2000 core cycles", fabric_status.requests - grants));
    wait_ticks(20);
    info($sformatf("ports %02h: 8 new lines held on each, ring %0d grants on", group, fabric_status.requests - grants));

    // one more get on each port, a duplicate of a line whose slot was granted again or a new line
    for (int p = 0; p < 8; p++) begin
      kept_psn[p] = -1;
      if (!group[p])
        continue;
      new_psn[p] = port_status[p].expected;
      if (duplicates[p])
        knobs[p].lost_serial++;
      knobs[p].budget++;
    end
    left = group;
    waited = 0;
    while (left != 0 && waited < 160) begin
      @(negedge clk_core);
      waited++;
      port = line_event.port;
      if (!line_event.fetch || !left[port])
        continue;
      if (duplicates[port] ? (line_event.refetch && line_event.psn < port_status[port].next_rsp) :
          (!line_event.refetch && line_event.psn == new_psn[port])) begin
        left[port] = 1'b0;
        kept_psn[port] = line_event.psn;
        if (duplicates[port])
          info($sformatf("port %0d duplicate of PSN %0d fetched again into slot %0d", port, line_event.psn,
                         u_fabric.line_slot[port][line_event.psn % 4096]));
        else
          info($sformatf("port %0d new line PSN %0d fetched into slot %0d", port, line_event.psn,
                         u_fabric.line_slot[port][line_event.psn % 4096]));
      end
    end
    if (left != 0) begin
      for (int p = 0; p < 8; p++)
        if (left[p] && duplicates[p])
          fail($sformatf("port %0d fetched no sent line again within 40 port cycles", p));
        else if (left[p])
          fail($sformatf("port %0d fetched no new line within 40 port cycles", p));
      return;
    end

    // sweep until a waiting request ahead of each kept line is evicted
    sweep_to_eviction(group, kept_psn, evicted_psn);
    for (int p = 0; p < 8; p++)
      if (group[p] && !duplicates[p] && evicted_psn[p] > kept_psn[p])
        fail($sformatf("port %0d PSN %0d, behind PSN %0d, was fetched again first", p, evicted_psn[p], kept_psn[p]));

    // let the ports request their lines again, then send them
    wait_ticks(100);
    for (int p = 0; p < 8; p++)
      if (group[p])
        report_fetches(p, kept_psn[p]);
    drain_group(group);
    aside = aside & ~group;
    wait_quiet(600);
    for (int p = 0; p < 8; p++)
      if (group[p])
        check_port_counters(p, READ_GETS | READ_REPLAYS);
  endtask

  // Each port of the group takes four new lines with rsp_ready at 0, which
  // are staged in the partition, and one more whose request waits behind
  // them. Once the ring has moved some 300 grants on, it takes three
  // duplicates of lost lines, each fetched again at once and requested
  // behind the new line, so that every request behind it is such a replay.
  // The sweep that evicts the new line sends back all three. Each keeps the
  // recent grant of its fetch, in a slot some 300 grants ahead of the ring,
  // so the fabric model fails any further fetch of them. The case runs after
  // the second tick, when an age that a cancellation failed to keep would
  // read as old.
  task automatic refetched_requeue(logic [7:0] group);
    int first [8];
    int replay_psn [3][8];
    int fetched [8];
    int evicted_psn [8];
    int grants;
    int waited;
    int h;
    wait_after_release(2 * TICK_CYCLES + 100);
    cycle_limit = core_cycle + 4 * 3000;

    // the staged lines and the new line ahead of the replays
    aside = aside | group;
    for (int p = 0; p < 8; p++) begin
      if (!group[p])
        continue;
      hold_knobs(p, 0);
      first[p] = port_status[p].expected + 4;
    end
    new_lines(group, first);

    // move the ring some 300 grants on
    grants = fabric_status.requests;
    load_others(group, 1);
    waited = 0;
    while (fabric_status.requests - grants < 300 && waited < 2000) begin
      @(negedge clk_core);
      waited++;
    end
    load_others(group, 0);
    if (fabric_status.requests - grants < 300)
      fail($sformatf("the other ports took only %0d grants in 2000 core cycles", fabric_status.requests - grants));
    wait_ticks(20);

    // three duplicates of lost lines, each requested before the next is sent
    for (int k = 0; k < 3; k++) begin
      lost_duplicates(group, fetched);
      for (int p = 0; p < 8; p++)
        replay_psn[k][p] = fetched[p];
    end
    for (int p = 0; p < 8; p++)
      if (group[p])
        info($sformatf("port %0d requests PSN %0d, then duplicates of PSNs %0d, %0d and %0d in slots %0d, %0d and %0d",
                       p, first[p], replay_psn[0][p], replay_psn[1][p], replay_psn[2][p],
                       u_fabric.line_slot[p][replay_psn[0][p] % 4096], u_fabric.line_slot[p][replay_psn[1][p] % 4096],
                       u_fabric.line_slot[p][replay_psn[2][p] % 4096]));

    // sweep until the new line of each port is evicted
    sweep_to_eviction(group, replay_psn[2], evicted_psn);
    for (int p = 0; p < 8; p++)
      if (group[p] && evicted_psn[p] >= 0 && evicted_psn[p] != first[p])
        fail($sformatf("port %0d PSN %0d fetched again first, not PSN %0d", p, evicted_psn[p], first[p]));

    // Let the ports request their lines again, then send them. A replay
    // whose slot went to another grant in the meantime may be fetched again
    // lawfully, which leaves this case without its check.
    wait_ticks(100);
    for (int p = 0; p < 8; p++) begin
      if (!group[p])
        continue;
      for (int k = 0; k < 3; k++) begin
        h = replay_psn[k][p] % 4096;
        report_fetches(p, replay_psn[k][p]);
        if (u_fabric.line_lost[p][h])
          fail($sformatf("port %0d duplicate of PSN %0d lost slot %0d before it was sent again", p, replay_psn[k][p],
                         u_fabric.line_slot[p][h]));
      end
    end
    drain_group(group);
    aside = aside & ~group;
    wait_quiet(600);
    for (int p = 0; p < 8; p++)
      if (group[p])
        check_port_counters(p, READ_GETS | READ_REPLAYS);
  endtask

  // Run selection
  initial begin
    $timeformat(-9, 2, " ns", 10);
    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("seed=%d", seed_option))
      seed = mix64(64'(seed_option));
    else
      seed = mix64(64'h1);
    for (int p = 0; p < 8; p++)
      knobs[p] = idle_knobs();
    fabric_knobs = fabric_setting(1, 20, 380, 0);
    $display("[0] test %s, seed %0d", test_name, seed_option);
    case (test_name)
      "workload": test_workload();
      "reorder": test_reorder();
      "replay": test_replay();
      "backpressure": test_backpressure();
      "gaps": test_gaps();
      "registers": test_registers();
      "rst_n": test_rst_n();
      "mgmt_reset": test_mgmt_reset();
      "soft_reset": test_soft_reset();
      "rephase": test_rephase();
      "evictions": test_evictions();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    report_and_finish();
  end

endmodule
