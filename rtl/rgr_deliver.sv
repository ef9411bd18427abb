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
  output logic [GEN_BITS-1:0]   check_gen,
  input  logic                  check_issue,
  input  logic                  check_done,
  input  logic                  check_evicted,
  input  logic                  check_busy,

  // grant events and buffer writes
  input  logic                  grant_valid,
  input  logic [SLOT_BITS-1:0]  grant_slot,
  input  logic                  write_valid,
  input  logic [SLOT_BITS-1:0]  write_slot,

  // bank reads
  output logic                  read_req,
  output logic [SLOT_BITS-1:0]  read_slot,
  input  logic                  read_grant,
  input  logic                  read_valid,
  input  logic                  read_busy,
  input  logic [LINE_BITS-1:0]  load_data,

  // verdicts
  output logic                  verdict_valid,
  output logic [1:0]            verdict_code,

  // beats to the link transmitter
  output logic                  beat_valid,
  output logic [LINK_BITS-1:0]  beat_data,
  output logic [INDEX_BITS-1:0] beat_index
);

  localparam int BEATS = LINE_BITS / LINK_BITS;
  localparam int CREDIT_BITS = $clog2(LINK_CREDITS + 1);
  localparam int ENTRY_BITS = $clog2(DQ_CREDITS);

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
  logic [ENTRY_BITS-1:0]                 head;
  logic [ENTRY_BITS-1:0]                 tail;
  logic [ENTRY_BITS-1:0]                 check_pointer;
  logic                                  checking;
  logic                                  early_read;
  logic                                  cancel_mode;

  // head decisions
  logic                                  head_ready;
  logic                                  head_gone;
  logic                                  head_cancel;
  logic                                  reading;
  logic                                  read_access;
  logic                                  read_fresh;
  logic                                  read_early;
  logic                                  read_unchecked;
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
  logic                                  load_line;
  logic                                  drain_line;
  logic [1:0]                            drain_beat;

  logic                                  line_free;
  logic                                  release_hold;

  // link
  logic [CREDIT_BITS-1:0]                credit;
  logic                                  commit_cycle;
  logic                                  commit;
  logic                                  send_line;
  logic [1:0]                            send_beat;

  // Watch the buses for each held request
  always_comb begin
    for (int entry = 0; entry < DQ_CREDITS; entry++) begin
      grant_hit[entry] = grant_valid && grant_slot == entry_slot[entry];
      write_hit[entry] = write_valid && write_slot == entry_slot[entry];
    end
  end

  // Ask for the generation checks in request order
  // The pointer stays on the entry until its check is done, so that the slot
  // and generation stay on the check port for a check that needs the metadata.
  assign check_req = entry_valid[check_pointer] && !entry_checked[check_pointer]
                     && !checking && !check_issue;
  assign check_slot = entry_slot[check_pointer];
  assign check_gen = entry_gen[check_pointer];

  // Decide the head request's verdict
  // A served line is loaded in the verdict cycle, from the return in its
  // arrival cycle or from a bank read started two cycles earlier. A grant of
  // the slot up to and including that cycle makes the verdict evicted.
  // One bank read may start while the head's check is in flight. Its data is
  // used only if the check is done by then and the slot was known to be
  // written before the bank access, and is dropped otherwise.
  assign head_ready = entry_valid[head] && entry_checked[head] && !reading && !held;
  assign head_gone = entry_evicted[head] || grant_hit[head];
  assign head_cancel = cancel_mode && !entry_restart[head];
  assign read_arrived = reading && read_valid;
  assign read_unchecked = read_arrived && !entry_checked[head];

  assign act_cancel = head_ready && head_cancel;
  assign act_evict = (head_ready && !head_cancel && head_gone)
                     || (read_arrived && entry_checked[head] && head_gone);
  assign act_bypass = head_ready && !head_cancel && !head_gone && !entry_filled[head]
                      && write_hit[head] && line_free && !read_busy;
  assign act_load = read_arrived && entry_checked[head] && !head_gone && read_fresh;
  assign act_any = act_cancel || act_evict || act_bypass || act_load;
  assign load = act_bypass || act_load;

  assign read_early = (checking || check_issue) && check_pointer == head && !early_read;
  assign read_req = entry_valid[head] && !reading && !held && !head_cancel && !head_gone
                    && line_free
                    && (entry_checked[head] ? entry_filled[head] : read_early);
  assign read_slot = entry_slot[head];

  // Keep the request queue
  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid <= '0;
      head <= '0;
      tail <= '0;
      check_pointer <= '0;
      checking <= 1'b0;
      early_read <= 1'b0;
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
      end
      if (check_done) begin
        checking <= 1'b0;
        check_pointer <= check_pointer + 1'b1;
        entry_checked[check_pointer] <= 1'b1;
        if (check_evicted) begin
          entry_evicted[check_pointer] <= 1'b1;
        end
        if (!check_busy) begin
          entry_filled[check_pointer] <= 1'b1;
        end
      end
      if (check_done) begin
        early_read <= 1'b0;
      end else if (read_req && read_grant && !entry_checked[head]) begin
        early_read <= 1'b1;
      end

      if (read_req && read_grant) begin
        reading <= 1'b1;
      end
      if (read_arrived) begin
        reading <= 1'b0;
      end
      read_access <= read_req && read_grant;
      if (read_access) begin
        read_fresh <= entry_filled[head] || (check_done && check_pointer == head && !check_busy);
      end

      if (act_any) begin
        entry_valid[head] <= 1'b0;
        head <= head + 1'b1;
        cancel_mode <= act_cancel || act_evict;
      end

      if (delivery_push) begin
        entry_valid[tail] <= 1'b1;
        entry_checked[tail] <= 1'b0;
        entry_evicted[tail] <= 1'b0;
        entry_filled[tail] <= 1'b0;
        tail <= tail + 1'b1;
      end
    end
  end

  // Load each request's fields through its own clock gate
  // The fields are stored inverted. The library's flops have only an inverted
  // output, so this takes the captured request and drives the comparators
  // without an inverter on either side.
  for (genvar entry = 0; entry < DQ_CREDITS; entry++) begin : g_entry
    logic                  entry_clock;
    logic [SLOT_BITS-1:0]  stored_slot_n;
    logic [GEN_BITS-1:0]   stored_gen_n;
    logic [INDEX_BITS-1:0] stored_index_n;
    logic                  stored_restart_n;

    rgr_clock_gate u_gate (
      .clk(clk),
      .enable(delivery_push && tail == ENTRY_BITS'(entry)),
      .test_enable(scan_en),
      .gated_clk(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      stored_slot_n <= ~delivery_slot;
      stored_gen_n <= ~delivery_gen;
      stored_index_n <= ~delivery_index;
      stored_restart_n <= !delivery_restart;
    end

    assign entry_slot[entry] = ~stored_slot_n;
    assign entry_gen[entry] = ~stored_gen_n;
    assign entry_index[entry] = ~stored_index_n;
    assign entry_restart[entry] = !stored_restart_n;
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
    if (act_cancel) begin
      verdict_code <= VERDICT_CANCELLED;
    end else if (act_evict) begin
      verdict_code <= VERDICT_EVICTED;
    end else begin
      verdict_code <= VERDICT_SERVED;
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
  // The send selects change only at the edges that end phases 2 and 0, and
  // the line being sent is not loaded, so the beat is stable at each falling
  // edge of clk_half, where the link flops take it. A line is released with its
  // last beat but held one more cycle, so that a load cannot change it at the
  // edge that takes that beat. A held divider adds phase-0 cycles, and only
  // the last one commits.
  assign commit_cycle = phase == 2'd2 || (phase == 2'd0 && !held);
  assign commit = commit_cycle && line_valid[drain_line] && (credit != '0 || credit_return != '0);
  assign line_free = !line_valid[load_line] && !(release_hold && send_line == load_line);

  always_ff @(posedge clk) begin
    if (reset) begin
      line_valid <= '0;
      load_line <= 1'b0;
      drain_line <= 1'b0;
      drain_beat <= '0;
      release_hold <= 1'b0;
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
      release_hold <= commit && drain_beat == 2'(BEATS - 1);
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

  always_ff @(posedge clk) begin
    if (commit) begin
      send_line <= drain_line;
      send_beat <= drain_beat;
      beat_index <= line_index[drain_line];
    end
  end

  // Select the beat from the registered send position
  always_comb begin
    beat_data = '0;
    for (int line = 0; line < 2; line++) begin
      for (int beat = 0; beat < BEATS; beat++) begin
        if (send_line == line[0] && send_beat == 2'(beat)) begin
          beat_data = beat_data | LINK_BITS'(line_data[line] >> (beat * LINK_BITS));
        end
      end
    end
  end

  // Check the request and staging rules
  assert property (@(posedge clk) disable iff (reset) delivery_push |-> !entry_valid[tail]);
  assert property (@(posedge clk) disable iff (reset) load |-> line_free);
  assert property (@(posedge clk) disable iff (reset)
                   ((phase == 2'd3 || phase == 2'd1) && beat_valid) |-> !(load && load_line == send_line));
  assert property (@(posedge clk) disable iff (reset) credit <= CREDIT_BITS'(LINK_CREDITS));
  assert property (@(posedge clk) disable iff (reset)
                   $onehot0({act_cancel, act_evict, act_bypass, act_load}));
  assert property (@(posedge clk) disable iff (reset) act_any |-> entry_valid[head]);
  assert property (@(posedge clk) disable iff (reset) check_done |-> checking);
  assert property (@(posedge clk) disable iff (reset) read_unchecked |-> checking);

endmodule
