// Delivery engine and staging lines
module rgr_deliver
  import rgr_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,
  input  logic                  held,
  input  logic [1:0]            phase,

  // delivery requests and link credits from the port channel
  input  logic                  delivery_push,
  input  logic [SLOT_BITS-1:0]  delivery_slot,
  input  logic [GEN_BITS-1:0]   delivery_gen,
  input  logic [INDEX_BITS-1:0] delivery_index,
  input  logic                  delivery_restart,
  input  logic [1:0]            credit_return,

  // generation and busy check
  output logic                  check_req,
  output logic [SLOT_BITS-1:0]  check_slot,
  input  logic                  check_issue,
  input  logic                  check_done,
  input  logic [GEN_BITS-1:0]   check_gen,
  input  logic                  check_busy,

  // grant events and buffer writes
  input  logic                  grant_valid,
  input  logic [SLOT_BITS-1:0]  grant_slot,
  input  logic                  write_valid,
  input  logic [SLOT_BITS-1:0]  write_slot,
  input  logic [LINE_BITS-1:0]  write_data,

  // bank reads
  output logic                  read_req,
  output logic [SLOT_BITS-1:0]  read_slot,
  input  logic                  read_grant,
  input  logic [1:0]            read_valid,
  input  logic [LINE_BITS-1:0]  read_data0,
  input  logic [LINE_BITS-1:0]  read_data1,

  // verdicts
  output logic                  verdict_valid,
  output logic [INDEX_BITS-1:0] verdict_index,
  output logic [1:0]            verdict_code,

  // beats to the link transmitter
  output logic                  beat_valid,
  output logic [LINK_BITS-1:0]  beat_data,
  output logic [INDEX_BITS-1:0] beat_index,
  output logic [1:0]            beat_number
);

  localparam int BEATS = LINE_BITS / LINK_BITS;
  localparam int CREDIT_BITS = $clog2(LINK_CREDITS + 1);

  // request queue
  logic [DQ_CREDITS-1:0]                 entry_valid;
  logic [DQ_CREDITS-1:0][SLOT_BITS-1:0]  entry_slot;
  logic [DQ_CREDITS-1:0][GEN_BITS-1:0]   entry_gen;
  logic [DQ_CREDITS-1:0][INDEX_BITS-1:0] entry_index;
  logic [DQ_CREDITS-1:0]                 entry_restart;
  logic [DQ_CREDITS-1:0]                 entry_checked;
  logic [DQ_CREDITS-1:0]                 entry_evicted;
  logic [DQ_CREDITS-1:0]                 entry_filled;
  logic [DQ_CREDITS-1:0]                 grant_hit;
  logic [DQ_CREDITS-1:0]                 write_hit;
  logic                                  head;
  logic                                  tail;
  logic                                  checking;
  logic                                  checking_entry;
  logic                                  unchecked_entry;
  logic                                  unchecked_any;
  logic                                  cancel_mode;

  // head decisions
  logic                                  head_ready;
  logic                                  head_gone;
  logic                                  head_cancel;
  logic                                  reading;
  logic                                  read_access;
  logic                                  read_fresh;
  logic                                  read_early;
  logic                                  read_arrived;
  logic                                  act_cancel;
  logic                                  act_evict;
  logic                                  act_bypass;
  logic                                  act_load;
  logic                                  act_any;
  logic                                  load;

  // staging lines
  logic [1:0]                            line_valid;
  logic [1:0][INDEX_BITS-1:0]            line_index;
  logic [1:0][LINE_BITS-1:0]             line_data;
  logic [LINE_BITS-1:0]                  load_data;
  logic                                  load_line;
  logic                                  drain_line;
  logic [1:0]                            drain_beat;

  // link
  logic [CREDIT_BITS-1:0]                credit;
  logic                                  commit_cycle;
  logic                                  commit;
  logic [LINK_BITS-1:0]                  commit_data;
  logic                                  beat_clock;

  // Watch the buses for each held request
  always_comb begin
    for (int entry = 0; entry < DQ_CREDITS; entry++) begin
      grant_hit[entry] = grant_valid && grant_slot == entry_slot[entry];
      write_hit[entry] = write_valid && write_slot == entry_slot[entry];
    end
  end

  // Ask for the oldest unchecked request's generation check
  always_comb begin
    unchecked_any = 1'b1;
    if (entry_valid[head] && !entry_checked[head]) begin
      unchecked_entry = head;
    end else if (entry_valid[!head] && !entry_checked[!head]) begin
      unchecked_entry = !head;
    end else begin
      unchecked_entry = head;
      unchecked_any = 1'b0;
    end
  end

  assign check_req = unchecked_any && !checking && !check_issue;
  assign check_slot = entry_slot[unchecked_entry];

  // Decide the head request's verdict
  // A served line is loaded in the verdict cycle, from the return in its
  // arrival cycle or from a bank read started two cycles earlier. A grant of
  // the slot up to and including that cycle makes the verdict evicted.
  // The bank read may start while the head's check is in flight; its data is
  // used only if the slot was known to be written before the bank access.
  assign head_ready = entry_valid[head] && entry_checked[head] && !reading && !held;
  assign head_gone = entry_evicted[head] || grant_hit[head];
  assign head_cancel = cancel_mode && !entry_restart[head];
  assign read_arrived = reading && |read_valid;

  assign act_cancel = head_ready && head_cancel;
  assign act_evict = (head_ready && !head_cancel && head_gone)
                     || (read_arrived && entry_checked[head] && head_gone);
  assign act_bypass = head_ready && !head_cancel && !head_gone && !entry_filled[head]
                      && write_hit[head] && !line_valid[load_line];
  assign act_load = read_arrived && !head_gone && read_fresh;
  assign act_any = act_cancel || act_evict || act_bypass || act_load;
  assign load = act_bypass || act_load;

  assign read_early = (checking && checking_entry == head) || (check_issue && unchecked_entry == head);
  assign read_req = entry_valid[head] && !reading && !held && !head_cancel && !head_gone
                    && !line_valid[load_line]
                    && (entry_checked[head] ? entry_filled[head] : read_early);
  assign read_slot = entry_slot[head];

  // Keep the request queue
  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid <= '0;
      head <= 1'b0;
      tail <= 1'b0;
      checking <= 1'b0;
      cancel_mode <= 1'b0;
      reading <= 1'b0;
      read_access <= 1'b0;
    end else begin
      for (int entry = 0; entry < DQ_CREDITS; entry++) begin
        if (grant_hit[entry]) begin
          entry_evicted[entry] <= 1'b1;
        end
        if (write_hit[entry]) begin
          entry_filled[entry] <= 1'b1;
        end
      end

      if (check_issue) begin
        checking <= 1'b1;
        checking_entry <= unchecked_entry;
      end
      if (check_done) begin
        checking <= 1'b0;
        entry_checked[checking_entry] <= 1'b1;
        if (check_gen != entry_gen[checking_entry]) begin
          entry_evicted[checking_entry] <= 1'b1;
        end
        if (!check_busy) begin
          entry_filled[checking_entry] <= 1'b1;
        end
      end

      if (read_req && read_grant) begin
        reading <= 1'b1;
      end
      if (read_arrived) begin
        reading <= 1'b0;
      end
      read_access <= read_req && read_grant;
      if (read_access) begin
        read_fresh <= entry_filled[head] || (check_done && checking_entry == head && !check_busy);
      end

      if (act_any) begin
        entry_valid[head] <= 1'b0;
        head <= !head;
        cancel_mode <= act_cancel || act_evict;
      end

      if (delivery_push) begin
        entry_valid[tail] <= 1'b1;
        entry_checked[tail] <= 1'b0;
        entry_evicted[tail] <= 1'b0;
        entry_filled[tail] <= 1'b0;
        tail <= !tail;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (delivery_push) begin
      entry_slot[tail] <= delivery_slot;
      entry_gen[tail] <= delivery_gen;
      entry_index[tail] <= delivery_index;
      entry_restart[tail] <= delivery_restart;
    end
  end

  // Register the verdict
  always_ff @(posedge clk) begin
    if (reset) begin
      verdict_valid <= 1'b0;
    end else begin
      verdict_valid <= act_any;
    end
  end

  always_ff @(posedge clk) begin
    verdict_index <= entry_index[head];
    if (act_cancel) begin
      verdict_code <= VERDICT_CANCELLED;
    end else if (act_evict) begin
      verdict_code <= VERDICT_EVICTED;
    end else begin
      verdict_code <= VERDICT_SERVED;
    end
  end

  // Select the line to load
  // The selects come from registers, because only one source can load at a
  // time: the bypass when no bank read is pending, else the group being read.
  always_comb begin
    for (int bit_index = 0; bit_index < LINE_BITS; bit_index++) begin
      load_data[bit_index] = (write_data[bit_index] && !reading)
                             || (read_data0[bit_index] && reading && !entry_slot[head][0])
                             || (read_data1[bit_index] && reading && entry_slot[head][0]);
    end
  end

  // Load the staging lines through their clock gates
  for (genvar line = 0; line < 2; line++) begin : g_line
    logic                 line_clock;
    logic [LINE_BITS-1:0] stored;

    rgr_clock_gate u_gate (
      .clk(clk),
      .enable(load && load_line == line[0]),
      .test_enable(scan_en),
      .gated_clk(line_clock)
    );

    always_ff @(posedge line_clock) begin
      stored <= load_data;
    end

    assign line_data[line] = stored;
  end

  // Commit one beat per clk_half cycle
  // The beat register changes only at the edges that end phases 2 and 0, so
  // it is stable at each falling edge of clk_half, where the link flops take
  // it. A held divider adds phase-0 cycles, and only the last one commits.
  assign commit_cycle = phase == 2'd2 || (phase == 2'd0 && !held);
  assign commit = commit_cycle && line_valid[drain_line] && (credit != '0 || credit_return != '0);

  always_comb begin
    commit_data = '0;
    for (int line = 0; line < 2; line++) begin
      for (int beat = 0; beat < BEATS; beat++) begin
        if (drain_line == line[0] && drain_beat == 2'(beat)) begin
          commit_data = commit_data | line_data[line][beat*LINK_BITS +: LINK_BITS];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      line_valid <= '0;
      load_line <= 1'b0;
      drain_line <= 1'b0;
      drain_beat <= '0;
      credit <= CREDIT_BITS'(LINK_CREDITS);
    end else begin
      if (load) begin
        line_valid[load_line] <= 1'b1;
        line_index[load_line] <= entry_index[head];
        load_line <= !load_line;
      end
      if (commit) begin
        drain_beat <= drain_beat + 1'b1;
        if (drain_beat == 2'(BEATS - 1)) begin
          line_valid[drain_line] <= 1'b0;
          drain_line <= !drain_line;
        end
      end
      credit <= credit - CREDIT_BITS'(commit) + CREDIT_BITS'(credit_return);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      if (commit_cycle) begin
        beat_valid <= 1'b0;
      end
    end else if (commit_cycle) begin
      beat_valid <= commit;
    end
  end

  rgr_clock_gate u_beat_gate (
    .clk(clk),
    .enable(commit),
    .test_enable(scan_en),
    .gated_clk(beat_clock)
  );

  always_ff @(posedge beat_clock) begin
    beat_data <= commit_data;
    beat_index <= line_index[drain_line];
    beat_number <= drain_beat;
  end

  // Check the request and staging rules
  assert property (@(posedge clk) disable iff (reset) delivery_push |-> !entry_valid[tail]);
  assert property (@(posedge clk) disable iff (reset) load |-> !line_valid[load_line]);
  assert property (@(posedge clk) disable iff (reset) credit <= CREDIT_BITS'(LINK_CREDITS));
  assert property (@(posedge clk) disable iff (reset)
                   $onehot0({act_cancel, act_evict, act_bypass, act_load}));
  assert property (@(posedge clk) disable iff (reset) act_any |-> entry_valid[head]);
  assert property (@(posedge clk) disable iff (reset) check_done |-> checking);
  assert property (@(posedge clk) disable iff (reset) read_arrived |-> entry_checked[head]);

endmodule
