// Delivery engine and staging lines
module rgr_deliver
  import rgr_pkg::*;
(
  input  logic                  clk,
  input  logic                  port_reset,
  input  logic                  scan_en,
  input  logic                  held,
  input  logic [1:0]            phase_next,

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

  // grant stage ahead of the grant bus, and returns accepted at the fabric entry
  input  logic                  grant_next_valid,
  input  logic [SLOT_BITS-1:0]  grant_next_slot,
  input  logic                  arrive_valid,
  input  logic [SLOT_BITS-1:0]  arrive_slot,

  // bank reads
  output logic                  read_req,
  output logic [SLOT_BITS-1:0]  read_slot,
  input  logic                  read_access,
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

  // Set once the reset has acted; the checks below judge nothing before it.
  // Only the checks read it, so synthesis removes it with them.
  logic reset_seen;

  localparam int BEATS = LINE_BITS / LINK_BITS;
  localparam int CREDIT_BITS = $clog2(LINK_CREDITS + 1);
  localparam int ENTRY_BITS = $clog2(DQ_CREDITS);
  localparam int SELECT_COPIES = 4;
  localparam int SLICE_BITS = LINK_BITS / SELECT_COPIES;

  // registered copies of the port reset and the divider phase
  logic                                  reset;
  logic                                  drain_reset;
  (* fsm_encoding = "none" *)
  logic [1:0]                            phase;
  (* fsm_encoding = "none" *)
  logic [1:0]                            drain_phase;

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
  logic [DQ_CREDITS-1:0]                 arrive_hit;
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
  logic                                  load_line;
  logic                                  line_free;
  logic [1:0]                            line_busy;
  logic [1:0]                            line_late;

  // load handed to the staging lines
  logic                                  load_pulse;
  logic [INDEX_BITS-1:0]                 load_index;

  // staging lines
  logic [1:0]                            line_valid;
  logic [1:0]                            line_release;
  logic [1:0][INDEX_BITS-1:0]            line_index;
  logic [1:0][LINE_BITS-1:0]             line_data;
  logic                                  fill_line;
  logic                                  drain_line;
  logic [1:0]                            drain_beat;

  // link
  logic [CREDIT_BITS-1:0]                credit;
  logic [CREDIT_BITS-1:0]                credit_next;
  logic                                  credit_empty;
  logic                                  commit_cycle;
  logic                                  commit;
  (* keep *)
  logic [SELECT_COPIES-1:0][2*BEATS-1:0] send_select;

  // Copy the port reset and the divider phase
  // The request side and the staging side take separate copies, because
  // they sit apart, the request side beside the allocator and the staging
  // side beside the link transmitter. Both copies follow the port reset by
  // the same cycle, so the two sides leave reset together.
  (* keep *)
  always_ff @(posedge clk) begin
    reset <= port_reset;
    phase <= phase_next;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    drain_reset <= port_reset;
    drain_phase <= phase_next;
  end

  // Watch the buses for each held request
  // A grant is compared a cycle ahead, with the slot that the entry will hold
  // when the grant is on the bus, and the hit is registered. The request
  // logic then sees the grants of its own cycle without the comparators.
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < DQ_CREDITS; entry++) begin
      if (delivery_push && tail == ENTRY_BITS'(entry)) begin
        grant_hit[entry] <= grant_next_valid && grant_next_slot == delivery_slot;
      end else begin
        grant_hit[entry] <= grant_next_valid && grant_next_slot == entry_slot[entry];
      end
    end
  end

  always_comb begin
    for (int entry = 0; entry < DQ_CREDITS; entry++) begin
      arrive_hit[entry] = arrive_valid && arrive_slot == entry_slot[entry];
    end
  end

  // Ask for the generation checks in request order
  // The pointer stays on the entry until its check is done, so that the slot
  // and generation stay on the check port for a check that needs the metadata.
  // The request is registered, and the allocator leaves out an engine that it
  // selected in the cycle before.
  always_ff @(posedge clk) begin
    if (reset) begin
      check_req <= 1'b0;
    end else begin
      check_req <= entry_valid[check_pointer] && !entry_checked[check_pointer]
                   && !checking && !check_issue;
    end
  end

  always_ff @(posedge clk) begin
    check_slot <= entry_slot[check_pointer];
    check_gen <= entry_gen[check_pointer];
  end

  // Decide the head request's verdict
  // A served line is loaded from the load register in the cycle after the
  // verdict: a return bypasses in its entry cycle, and a bank read is used in
  // the cycle its data reaches the load register. A grant of the slot up to and
  // including the verdict cycle makes the verdict evicted, so that a served
  // verdict never follows the slot's eviction notice.
  // One bank read may start while the head's check is in flight. Its data is
  // used only if the check is done by then and the slot was known to be
  // written before the bank access, and is dropped otherwise.
  assign head_ready = entry_valid[head] && entry_checked[head] && !reading && !held;
  assign head_gone = entry_evicted[head] || grant_hit[head];
  assign head_cancel = cancel_mode && !entry_restart[head];
  assign read_arrived = reading && read_valid;
  assign read_unchecked = read_arrived && !entry_checked[head];

  // Track the staging lines on the request side
  // A line is busy from its load decision until the staging side releases it
  // with its last beat. The release reaches this side at the edge at which the
  // staging side clears the line, so both sides see the line free in the same
  // cycle. A line released by a commit in a phase-0 cycle still holds its last
  // beat until the clk_half falling edge at the end of the next phase-3 cycle.
  // A held divider repeats phase 0 in between, so that line is not loaded while
  // the phase is 0.
  always_ff @(posedge clk) begin
    if (reset) begin
      line_busy <= '0;
      line_late <= '0;
    end else begin
      for (int line = 0; line < 2; line++) begin
        if (line_release[line]) begin
          line_busy[line] <= 1'b0;
          line_late[line] <= phase == 2'd0;
        end else if (load && load_line == line[0]) begin
          line_busy[line] <= 1'b1;
        end else if (phase == 2'd3) begin
          line_late[line] <= 1'b0;
        end
      end
    end
  end

  assign line_free = !line_busy[load_line] && !(line_late[load_line] && phase == 2'd0);

  assign act_cancel = head_ready && head_cancel;
  assign act_evict = (head_ready && !head_cancel && head_gone)
                     || (read_arrived && entry_checked[head] && head_gone);
  assign act_bypass = head_ready && !head_cancel && !head_gone && !entry_filled[head]
                      && arrive_hit[head] && line_free && !read_busy;
  assign act_load = read_arrived && entry_checked[head] && !head_gone && read_fresh;
  assign act_any = act_cancel || act_evict || act_bypass || act_load;
  assign load = act_bypass || act_load;

  // Ask for a bank read
  // The scheduler registers the request, and the engine waits for the data.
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
      load_line <= 1'b0;
    end else begin
      for (int entry = 0; entry < DQ_CREDITS; entry++) begin
        if (grant_hit[entry]) begin
          entry_evicted[entry] <= 1'b1;
        end
        if (arrive_hit[entry]) begin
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
      end else if (read_req && !entry_checked[head]) begin
        early_read <= 1'b1;
      end

      if (read_req) begin
        reading <= 1'b1;
      end
      if (read_arrived) begin
        reading <= 1'b0;
      end
      if (read_access) begin
        read_fresh <= entry_filled[head] || (check_done && check_pointer == head && !check_busy);
      end

      if (act_any) begin
        entry_valid[head] <= 1'b0;
        head <= head + 1'b1;
        cancel_mode <= act_cancel || act_evict;
      end
      if (load) begin
        load_line <= !load_line;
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

  // Register the verdict and the load
  always_ff @(posedge clk) begin
    if (reset) begin
      verdict_valid <= 1'b0;
      load_pulse <= 1'b0;
    end else begin
      verdict_valid <= act_any;
      load_pulse <= load;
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
    if (load) begin
      load_index <= entry_index[head];
    end
  end

  // Load the staging lines through their clock gates
  // The staging side keeps its own copy of the line to fill, which steps with
  // the request side's copy one cycle later.
  for (genvar line = 0; line < 2; line++) begin : g_line
    logic                 line_clock;
    logic [LINE_BITS-1:0] stored;

    rgr_clock_gate u_gate (
      .clk(clk),
      .enable(load_pulse && fill_line == line[0]),
      .test_enable(scan_en),
      .gated_clk(line_clock)
    );

    always_ff @(posedge line_clock) begin
      stored <= load_data;
    end

    assign line_data[line] = stored;
  end

  // Commit one beat per clk_half cycle
  // A beat is committed at the edge that ends phase 2, or phase 0 after phase
  // 1, so its send select is stable at the next clk_half falling edge, where
  // the link flops take it. A held divider repeats phase 0, and the beat then
  // waits in the send select until the edge that ends phase 3.
  // A line is released with its last beat. The request side loads it no
  // earlier than the cycle after the release, and the load reaches the line
  // one cycle later again, so the line does not change at the edge that takes
  // the last beat.
  // The edges that end phase 2 and the first phase 0 follow the cycles with
  // phase 3 and 1, so the commit slot is registered from the phase copy.
  always_ff @(posedge clk) begin
    commit_cycle <= drain_phase[0];
  end

  assign commit = commit_cycle && line_valid[drain_line] && (!credit_empty || credit_return != '0);
  assign credit_next = credit - CREDIT_BITS'(commit) + CREDIT_BITS'(credit_return);
  assign line_release = (commit && drain_beat == 2'(BEATS - 1)) ? 2'(1) << drain_line : 2'd0;

  always_ff @(posedge clk) begin
    if (drain_reset) begin
      line_valid <= '0;
      fill_line <= 1'b0;
      drain_line <= 1'b0;
      drain_beat <= '0;
      credit <= CREDIT_BITS'(LINK_CREDITS);
      credit_empty <= 1'b0;
    end else begin
      if (load_pulse) begin
        line_valid[fill_line] <= 1'b1;
        line_index[fill_line] <= load_index;
        fill_line <= !fill_line;
      end
      if (commit) begin
        drain_beat <= drain_beat + 1'b1;
        if (drain_beat == 2'(BEATS - 1)) begin
          line_valid[drain_line] <= 1'b0;
          drain_line <= !drain_line;
        end
      end
      credit <= credit_next;
      credit_empty <= credit_next == '0;
    end
  end

  always_ff @(posedge clk) begin
    if (drain_reset) begin
      if (commit_cycle) begin
        beat_valid <= 1'b0;
      end
    end else if (commit_cycle) begin
      beat_valid <= commit;
    end
  end

  // Register the send position once for each slice of the beat
  // The two staging lines cover a wide area, so each copy drives the select
  // of one slice only, which keeps its fanout tree short.
  (* keep *)
  always_ff @(posedge clk) begin
    if (commit) begin
      for (int copy = 0; copy < SELECT_COPIES; copy++) begin
        send_select[copy] <= (2*BEATS)'(1) << {drain_line, drain_beat};
      end
      beat_index <= line_index[drain_line];
    end
  end

  // Select each slice of the beat from its registered one-hot send position
  for (genvar copy = 0; copy < SELECT_COPIES; copy++) begin : g_slice
    logic [SLICE_BITS-1:0] slice;

    always_comb begin
      slice = '0;
      for (int line = 0; line < 2; line++) begin
        for (int beat = 0; beat < BEATS; beat++) begin
          slice = slice
                  | (SLICE_BITS'(line_data[line] >> (beat * LINK_BITS + copy * SLICE_BITS))
                     & {SLICE_BITS{send_select[copy][line*BEATS + beat]}});
        end
      end
    end

    assign beat_data[copy*SLICE_BITS +: SLICE_BITS] = slice;
  end

  // Check the request and staging rules
  assert property (@(posedge clk) disable iff (!reset_seen || reset) delivery_push |-> !entry_valid[tail]);
  assert property (@(posedge clk) disable iff (!reset_seen || reset) load |-> line_free);
  assert property (@(posedge clk) disable iff (!reset_seen || drain_reset)
                   load_pulse |-> !line_valid[fill_line]);
  assert property (@(posedge clk) disable iff (!reset_seen || drain_reset)
                   (beat_valid && (drain_phase == 2'd3 || drain_phase == 2'd1
                                   || (drain_phase == 2'd0 && !commit_cycle)))
                   |-> !(load_pulse && fill_line == |send_select[0][2*BEATS-1:BEATS]));
  assert property (@(posedge clk) disable iff (!reset_seen || drain_reset) credit <= CREDIT_BITS'(LINK_CREDITS));
  assert property (@(posedge clk) disable iff (!reset_seen || reset)
                   $onehot0({act_cancel, act_evict, act_bypass, act_load}));
  assert property (@(posedge clk) disable iff (!reset_seen || reset) act_any |-> entry_valid[head]);
  assert property (@(posedge clk) disable iff (!reset_seen || reset) check_done |-> checking);
  assert property (@(posedge clk) disable iff (!reset_seen || reset) read_unchecked |-> checking);

  // Every flop, the reset's own register too, starts from an unknown value, so the
  // checks wait until the reset has been active once
  initial reset_seen = 1'b0;
  always @(posedge clk) begin
    if (reset) begin
      reset_seen <= 1'b1;
    end
  end
endmodule
