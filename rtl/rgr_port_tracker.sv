// Port read tracker
module rgr_port_tracker
  import rgr_pkg::*;
#(
  parameter int WINDOW_DEPTH = 256,
  localparam int IW = $clog2(WINDOW_DEPTH)
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // intake
  input  logic                        take_new,
  input  logic                        take_duplicate,
  input  logic [IW-1:0]               head_index,
  input  logic [ADDR_BITS-1:0]        head_addr,
  output logic                        fetch_ready,
  output logic                        replay_ready,

  // window
  output logic                        grant_write,
  output logic [IW-1:0]               grant_index,
  output logic [SLOT_BITS-1:0]        grant_slot,
  output logic [GEN_BITS-1:0]         grant_gen,
  output logic [IW-1:0]               read_index,
  input  logic [ADDR_BITS-1:0]        read_addr,
  input  logic [SLOT_BITS-1:0]        read_slot,
  input  logic [GEN_BITS-1:0]         read_gen,

  // replay-valid table
  output logic [SLOT_BITS-1:0]        check_slot,
  input  logic                        check_owned,
  output logic [DQ_CREDITS-1:0]           served_valid,
  output logic [DQ_CREDITS*SLOT_BITS-1:0] served_slot,

  // response
  input  logic                        line_done,

  // fabric requests
  output logic                        fq_valid,
  output logic [ADDR_BITS-1:0]        fq_addr,
  output logic [IW-1:0]               fq_index,

  // delivery and replay requests
  output logic                        dq_valid,
  output logic [SLOT_BITS-1:0]        dq_slot,
  output logic [GEN_BITS-1:0]         dq_gen,
  output logic [IW-1:0]               dq_index,
  output logic                        dq_restart,

  // notices
  input  logic [FQ_CREDITS-1:0]            nt_grant_valid,
  input  logic [FQ_CREDITS*IW-1:0]         nt_grant_index,
  input  logic [FQ_CREDITS*SLOT_BITS-1:0]  nt_grant_slot,
  input  logic [FQ_CREDITS*GEN_BITS-1:0]   nt_grant_gen,
  input  logic [LANES-1:0]                 nt_fill_valid,
  input  logic [LANES*IW-1:0]              nt_fill_index,
  input  logic [DQ_CREDITS-1:0]            nt_verdict_valid,
  input  logic [DQ_CREDITS*2-1:0]          nt_verdict_code,

  // fetch-ahead and counters
  output logic [7:0]                  fetch_ahead,
  output logic [15:0]                 fetch_latency,
  output logic                        count_refetch,
  output logic [2:0]                  count_replay
);

  // Set once the reset has acted; the checks below judge nothing before it.
  // Only the checks read it, so synthesis removes it with them.
  logic reset_seen;

  // Lines between a delivery request and its last response beat. A request may wait
  // at the top for a staging line as long as rsp_ready stays low, which is safe
  // because the delivery engine watches the slot's grants while it waits.
  localparam int COMMIT_LINES = 8;

  // Fetch-ahead from the measured request-to-fill time
  localparam int AHEAD_LIMIT = 56;
  localparam int AHEAD_MARGIN = 6;
  localparam int LATENCY_RESET = 100;

  // New-line pointers only need to span two tick periods of grants
  localparam int MARK_BITS = 16;
  localparam int TICK_BITS = 13;
  localparam int REPLAY_DEPTH = 4;
  localparam int KIND_DEPTH = 4;
  localparam int COUNT_BITS = $clog2(DQ_CREDITS + 1);

  localparam logic [1:0] KIND_NEW = 2'd0;
  localparam logic [1:0] KIND_REPLAY = 2'd1;
  localparam logic [1:0] KIND_RESTART = 2'd2;

  localparam logic [2:0] ITEM_IDLE = 3'd0;
  localparam logic [2:0] ITEM_CHECK = 3'd1;
  localparam logic [2:0] ITEM_FETCH = 3'd2;
  localparam logic [2:0] ITEM_GRANT = 3'd3;
  localparam logic [2:0] ITEM_READY = 3'd4;

  // Ages count ticks and stop at 2, which asks for a fetch again
  function automatic logic [1:0] aged(logic [1:0] age, logic step);
    return (step & !age[1]) ? age + 2'd1 : age;
  endfunction

  // captured notices
  logic [FQ_CREDITS-1:0] grant_valid_q;
  logic [IW-1:0]         grant_index_q [FQ_CREDITS];
  logic [SLOT_BITS-1:0]  grant_slot_q [FQ_CREDITS];
  logic [GEN_BITS-1:0]   grant_gen_q [FQ_CREDITS];
  logic [DQ_CREDITS-1:0] verdict_valid_q;
  logic [1:0]            verdict_code_q [DQ_CREDITS];
  logic                  fill_hit_q;
  logic [LANES-1:0]      fill_match;

  // grant serializer
  logic [1:0]            held_valid;
  logic [IW-1:0]         held_index [2];
  logic [SLOT_BITS-1:0]  held_slot [2];
  logic [GEN_BITS-1:0]   held_gen [2];

  // request kinds in fabric request order
  logic [2:0]            kind_count;
  logic [2:0]            kind_position;
  logic [KIND_DEPTH-1:0] kind_refetch;
  logic [KIND_DEPTH-1:0] kind_live;
  logic [KIND_DEPTH-1:0] kind_refetch_next;
  logic [KIND_DEPTH-1:0] kind_live_next;
  logic                  refetch_grant;
  logic                  new_grant;

  // credits
  logic [1:0]            fq_credit;
  logic [3:0]            committed;
  logic [1:0]            grant_count;
  logic [COUNT_BITS-1:0] verdict_count;
  logic [COUNT_BITS-1:0] lost_count;
  logic                  fq_room;
  logic                  dq_room;
  logic                  commit_room;

  // fabric request selection
  logic                  fetch_post;
  logic                  post;

  // current item
  logic [2:0]            item_state;
  logic [2:0]            load_state;
  logic [IW-1:0]         item_index;
  logic [1:0]            item_kind;
  logic [1:0]            load_kind;
  logic                  item_refetched;
  logic [1:0]            item_age;
  logic [1:0]            load_age;
  logic [ADDR_BITS-1:0]  item_addr;
  logic [SLOT_BITS-1:0]  item_slot;
  logic [GEN_BITS-1:0]   item_gen;
  logic                  item_addr_clk;
  logic                  item_free;
  logic                  item_load;
  logic                  issue;

  // item sources
  logic                  restart_valid;
  logic [IW-1:0]         restart_index;
  logic [COUNT_BITS-1:0] reissue_count;
  logic [IW-1:0]         reissue_index [DQ_CREDITS];
  logic [DQ_CREDITS-1:0] reissue_fetched;
  logic [1:0]            reissue_age [DQ_CREDITS];
  logic [COUNT_BITS-1:0] rewound_count;
  logic [1:0]            rewound_age [DQ_CREDITS];
  logic [2:0]            replay_count;
  logic [IW-1:0]         replay_index [REPLAY_DEPTH];
  logic                  pick_restart;
  logic                  pick_reissue;
  logic                  pick_replay;
  logic                  pick_new;
  logic                  pick_rewound;
  logic                  new_waiting;

  // new-line pointers and age marks
  logic [MARK_BITS-1:0]  deliver_psn;
  logic [MARK_BITS-1:0]  granted_psn;
  logic [MARK_BITS-1:0]  granted_last;
  logic [MARK_BITS-IW-1:0] replay_high;
  logic [MARK_BITS-1:0]  replay_psn;
  logic [MARK_BITS-1:0]  load_psn;
  logic [MARK_BITS-1:0]  mark_recent;
  logic [MARK_BITS-1:0]  mark_old;
  logic [MARK_BITS-1:0]  since_recent;
  logic [MARK_BITS-1:0]  since_old;
  logic [1:0]            new_age;
  logic [TICK_BITS-1:0]  tick_count;
  logic                  tick;

  // outstanding delivery requests, oldest at position 0
  logic [COUNT_BITS-1:0] request_count;
  logic [COUNT_BITS-1:0] request_left;
  logic [IW-1:0]         request_index [DQ_CREDITS];
  logic [SLOT_BITS-1:0]  request_slot [DQ_CREDITS];
  logic [1:0]            request_kind [DQ_CREDITS];
  logic [1:0]            request_age [DQ_CREDITS];
  logic [DQ_CREDITS-1:0] request_buffer;
  logic [DQ_CREDITS-1:0] request_doomed;
  logic [DQ_CREDITS-1:0] served;
  logic [DQ_CREDITS-1:0] evicted;
  logic [DQ_CREDITS-1:0] cancelled;
  logic [DQ_CREDITS-1:0] evicted_before;
  logic [DQ_CREDITS-1:0] follower;
  logic [COUNT_BITS-1:0] rewind_count;
  logic [DQ_CREDITS-1:0] requeue_valid;
  logic [IW-1:0]         requeue_index [DQ_CREDITS];
  logic [DQ_CREDITS-1:0] requeue_fetched;
  logic [1:0]            requeue_age [DQ_CREDITS];
  logic [COUNT_BITS-1:0] requeue_position [DQ_CREDITS+1];
  logic [DQ_CREDITS-1:0] rewind_valid;
  logic [1:0]            rewind_age [DQ_CREDITS];
  logic [COUNT_BITS-1:0] rewind_position [DQ_CREDITS+1];
  logic [1:0]            flush_age;
  logic                  evict_now;
  logic                  flush_new;
  logic                  flush_replay;
  logic                  flush_grant;

  // fetch latency measurement
  logic                  measure_active;
  logic [IW-1:0]         measure_index;
  logic [15:0]           measure_count;
  logic [16:0]           latency_half;
  logic [7:0]            ahead_next;

  // fabric request address
  logic                  fq_addr_clk;

  // Capture notice lanes; a fill lane is compared before capture
  for (genvar lane = 0; lane < LANES; lane++) begin : g_fill
    assign fill_match[lane] = nt_fill_valid[lane] & (nt_fill_index[lane*IW +: IW] == measure_index);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_valid_q <= '0;
      verdict_valid_q <= '0;
      fill_hit_q <= 1'b0;
    end else begin
      grant_valid_q <= nt_grant_valid;
      verdict_valid_q <= nt_verdict_valid;
      fill_hit_q <= measure_active & (|fill_match);
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < FQ_CREDITS; lane++) begin
      grant_index_q[lane] <= nt_grant_index[lane*IW +: IW];
      grant_slot_q[lane] <= nt_grant_slot[lane*SLOT_BITS +: SLOT_BITS];
      grant_gen_q[lane] <= nt_grant_gen[lane*GEN_BITS +: GEN_BITS];
    end
    for (int lane = 0; lane < DQ_CREDITS; lane++) begin
      verdict_code_q[lane] <= nt_verdict_code[lane*2 +: 2];
    end
  end

  assign grant_count = {1'b0, grant_valid_q[0]} + {1'b0, grant_valid_q[1]};

  // Serialize grants into one window write per cycle, oldest first
  assign grant_write = held_valid[0] | grant_valid_q[0];
  assign grant_index = held_valid[0] ? held_index[0] : grant_index_q[0];
  assign grant_slot = held_valid[0] ? held_slot[0] : grant_slot_q[0];
  assign grant_gen = held_valid[0] ? held_gen[0] : grant_gen_q[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= '0;
    end else begin
      held_valid[0] <= held_valid[1] | (held_valid[0] & grant_valid_q[0]) | grant_valid_q[1];
      held_valid[1] <= held_valid[1] ? grant_valid_q[0] : (held_valid[0] & grant_valid_q[1]);
    end
  end

  always_ff @(posedge clk) begin
    if (held_valid[1]) begin
      held_index[0] <= held_index[1];
      held_slot[0] <= held_slot[1];
      held_gen[0] <= held_gen[1];
      held_index[1] <= grant_index_q[0];
      held_slot[1] <= grant_slot_q[0];
      held_gen[1] <= grant_gen_q[0];
    end else if (held_valid[0]) begin
      held_index[0] <= grant_index_q[0];
      held_slot[0] <= grant_slot_q[0];
      held_gen[0] <= grant_gen_q[0];
      held_index[1] <= grant_index_q[1];
      held_slot[1] <= grant_slot_q[1];
      held_gen[1] <= grant_gen_q[1];
    end else begin
      held_index[0] <= grant_index_q[1];
      held_slot[0] <= grant_slot_q[1];
      held_gen[0] <= grant_gen_q[1];
    end
  end

  // Match each written grant to the kind of its fabric request
  assign refetch_grant = grant_write & kind_refetch[0] & kind_live[0];
  assign new_grant = grant_write & !kind_refetch[0];
  assign kind_position = kind_count - {2'b0, grant_write};

  always_comb begin
    kind_refetch_next = kind_refetch;
    kind_live_next = kind_live;
    if (grant_write) begin
      kind_refetch_next = {1'b0, kind_refetch[KIND_DEPTH-1:1]};
      kind_live_next = {1'b0, kind_live[KIND_DEPTH-1:1]};
    end
    if (flush_grant) begin
      kind_live_next = '0;
    end
    if (post) begin
      kind_refetch_next[kind_position[1:0]] = fetch_post;
      kind_live_next[kind_position[1:0]] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      kind_count <= '0;
      kind_refetch <= '0;
      kind_live <= '0;
    end else begin
      kind_count <= kind_position + {2'b0, post};
      kind_refetch <= kind_refetch_next;
      kind_live <= kind_live_next;
    end
  end

  // Decode verdicts; lane n answers outstanding request n
  for (genvar lane = 0; lane < DQ_CREDITS; lane++) begin : g_verdict
    assign served[lane] = verdict_valid_q[lane] & (verdict_code_q[lane] == VERDICT_SERVED);
    assign evicted[lane] = verdict_valid_q[lane] & (verdict_code_q[lane] == VERDICT_EVICTED);
    assign cancelled[lane] = verdict_valid_q[lane] & (verdict_code_q[lane] == VERDICT_CANCELLED);
    assign served_slot[lane*SLOT_BITS +: SLOT_BITS] = request_slot[lane];
  end

  always_comb begin
    verdict_count = '0;
    lost_count = '0;
    count_replay = '0;
    for (int lane = 0; lane < DQ_CREDITS; lane++) begin
      verdict_count = verdict_count + COUNT_BITS'(verdict_valid_q[lane]);
      lost_count = lost_count + COUNT_BITS'(evicted[lane] | cancelled[lane]);
      count_replay = count_replay + 3'(served[lane] & request_buffer[lane]);
    end
  end

  assign evict_now = |evicted;
  assign served_valid = served;

  // An evicted request dooms every request behind it and the item in hand. They go
  // back to their sources, so the restart is the next request and no later line
  // overtakes it. New lines rewind the delivery pointer, replays are queued again.
  assign evicted_before[0] = 1'b0;

  for (genvar position = 1; position < DQ_CREDITS; position++) begin : g_evicted_before
    assign evicted_before[position] = evicted_before[position-1] | evicted[position-1];
  end

  for (genvar position = 0; position < DQ_CREDITS; position++) begin : g_follower
    assign follower[position] = (COUNT_BITS'(position) < request_count) & evicted_before[position];
  end

  assign flush_new = evict_now & (item_state != ITEM_IDLE) & (item_kind == KIND_NEW);
  assign flush_replay = evict_now & (item_state != ITEM_IDLE) & (item_kind == KIND_REPLAY);
  assign flush_grant = evict_now & (item_state == ITEM_GRANT);

  always_comb begin
    rewind_count = COUNT_BITS'(flush_new);
    for (int position = 1; position < DQ_CREDITS; position++) begin
      rewind_count = rewind_count + COUNT_BITS'(follower[position] & (request_kind[position] == KIND_NEW));
    end
  end

  // A line sent back keeps its age, counted from its latest grant. A fetch that was
  // posted but not yet granted will be granted before the restart, so its line comes
  // back with age 0 and its window entry holding that grant.
  assign flush_age = (item_state == ITEM_GRANT) ? 2'd0 : aged(item_age, tick);

  // A replay that was fetched again keeps the slot and generation of that fetch's
  // grant, which its window entry holds by the time it is reissued (the restart
  // goes first and waits for a later grant), so it skips the slot-bit check and
  // stays counted as a refetch.
  for (genvar position = 1; position < DQ_CREDITS; position++) begin : g_requeue
    assign requeue_valid[position-1] = follower[position] & (request_kind[position] == KIND_REPLAY);
    assign requeue_index[position-1] = request_index[position];
    assign requeue_fetched[position-1] = !request_buffer[position];
    assign requeue_age[position-1] = aged(request_age[position], tick);
    assign rewind_valid[position-1] = follower[position] & (request_kind[position] == KIND_NEW);
    assign rewind_age[position-1] = aged(request_age[position], tick);
  end

  assign requeue_valid[DQ_CREDITS-1] = flush_replay;
  assign requeue_index[DQ_CREDITS-1] = item_index;
  assign requeue_fetched[DQ_CREDITS-1] = item_refetched;
  assign requeue_age[DQ_CREDITS-1] = flush_age;
  assign rewind_valid[DQ_CREDITS-1] = flush_new;
  assign rewind_age[DQ_CREDITS-1] = flush_age;

  // Check credits and the commit window
  assign fq_room = (fq_credit != '0) | grant_valid_q[0];
  assign dq_room = (request_count != COUNT_BITS'(DQ_CREDITS)) | verdict_valid_q[0];
  assign commit_room = committed < 4'(COMMIT_LINES);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fq_credit <= 2'(FQ_CREDITS);
      committed <= '0;
    end else begin
      fq_credit <= fq_credit + grant_count - {1'b0, post};
      committed <= committed + 4'(issue) - 4'(lost_count) - 4'(line_done);
    end
  end

  // Give a refetch the fabric request channel ahead of new gets
  assign fetch_post = (item_state == ITEM_FETCH) & fq_room & !evict_now;
  assign fetch_ready = fq_room & (item_state != ITEM_FETCH);
  assign post = fetch_post | take_new;
  assign count_refetch = fetch_post;

  rgr_clock_gate u_fq_addr_gate (
    .clk(clk),
    .enable(post),
    .test_enable(scan_en),
    .gated_clk(fq_addr_clk)
  );

  always_ff @(posedge fq_addr_clk) begin
    fq_addr <= fetch_post ? item_addr : head_addr;
    fq_index <= fetch_post ? item_index : head_index;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fq_valid <= 1'b0;
    end else begin
      fq_valid <= post;
    end
  end

  // Pick the next item: restart, reissued replays, new replays, then new lines
  assign new_waiting = deliver_psn[IW-1:0] != granted_psn[IW-1:0];
  assign pick_restart = restart_valid;
  assign pick_reissue = !restart_valid & (reissue_count != '0);
  assign pick_replay = !restart_valid & (reissue_count == '0) & (replay_count != '0);
  assign pick_new = !restart_valid & (reissue_count == '0) & (replay_count == '0) & new_waiting;
  assign pick_rewound = pick_new & (rewound_count != '0);
  assign item_free = (item_state == ITEM_IDLE) | issue;
  assign item_load = item_free & !evict_now & (pick_restart | pick_reissue | pick_replay | pick_new);

  always_comb begin
    if (pick_restart) begin
      read_index = restart_index;
    end else if (pick_reissue) begin
      read_index = reissue_index[0];
    end else if (pick_replay) begin
      read_index = replay_index[0];
    end else begin
      read_index = deliver_psn[IW-1:0];
    end
  end

  // Age a line loaded for the first time by the ticks seen since its grant, and a
  // line sent back by the age it carried. A line granted before the tick before
  // last is fetched again, so that no generation check comes near the 256 laps
  // after which the 8-bit generation repeats. A replay's PSN is rebuilt from its
  // index, since it lies in the W PSNs below the grant pointer while its entry is
  // busy.
  assign granted_last = granted_psn - 1'b1;
  assign replay_high = granted_last[MARK_BITS-1:IW] - (MARK_BITS-IW)'(read_index > granted_last[IW-1:0]);
  assign replay_psn = {replay_high, read_index};
  assign load_psn = pick_new ? deliver_psn : replay_psn;
  assign since_recent = load_psn - mark_recent;
  assign since_old = load_psn - mark_old;

  always_comb begin
    if (tick) begin
      new_age = since_recent[MARK_BITS-1] ? 2'd2 : 2'd1;
    end else if (since_old[MARK_BITS-1]) begin
      new_age = 2'd2;
    end else begin
      new_age = since_recent[MARK_BITS-1] ? 2'd1 : 2'd0;
    end
  end

  always_comb begin
    if (pick_restart) begin
      load_kind = KIND_RESTART;
      load_state = ITEM_FETCH;
      load_age = 2'd0;
    end else if (pick_reissue & reissue_fetched[0]) begin
      load_kind = KIND_REPLAY;
      load_age = aged(reissue_age[0], tick);
      load_state = load_age[1] ? ITEM_FETCH : ITEM_READY;
    end else if (pick_reissue) begin
      load_kind = KIND_REPLAY;
      load_age = aged(reissue_age[0], tick);
      load_state = load_age[1] ? ITEM_FETCH : ITEM_CHECK;
    end else if (pick_replay) begin
      load_kind = KIND_REPLAY;
      load_state = new_age[1] ? ITEM_FETCH : ITEM_CHECK;
      load_age = new_age;
    end else if (pick_rewound) begin
      load_kind = KIND_NEW;
      load_age = aged(rewound_age[0], tick);
      load_state = load_age[1] ? ITEM_FETCH : ITEM_READY;
    end else begin
      load_kind = KIND_NEW;
      load_state = new_age[1] ? ITEM_FETCH : ITEM_READY;
      load_age = new_age;
    end
  end

  // Run the current item
  assign issue = (item_state == ITEM_READY) & !item_age[1] & dq_room & commit_room & !evict_now;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      item_state <= ITEM_IDLE;
    end else if (evict_now) begin
      item_state <= ITEM_IDLE;
    end else if (item_load) begin
      item_state <= load_state;
    end else if (issue) begin
      item_state <= ITEM_IDLE;
    end else begin
      case (item_state)
        ITEM_CHECK: item_state <= check_owned ? ITEM_READY : ITEM_FETCH;
        ITEM_FETCH: item_state <= fetch_post ? ITEM_GRANT : ITEM_FETCH;
        ITEM_GRANT: item_state <= refetch_grant ? ITEM_READY : ITEM_GRANT;
        ITEM_READY: item_state <= item_age[1] ? ITEM_FETCH : ITEM_READY;
        default: item_state <= ITEM_IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (item_load) begin
      item_index <= read_index;
      item_kind <= load_kind;
      item_refetched <= pick_reissue & reissue_fetched[0];
      item_age <= load_age;
    end else begin
      item_refetched <= item_refetched | fetch_post;
      if (refetch_grant) begin
        item_age <= {1'b0, tick};
      end else if (tick & !item_age[1]) begin
        item_age <= item_age + 1'b1;
      end
    end
  end

  // Register the window lookup; a refetch grant replaces slot and generation
  rgr_clock_gate u_item_addr_gate (
    .clk(clk),
    .enable(item_load),
    .test_enable(scan_en),
    .gated_clk(item_addr_clk)
  );

  always_ff @(posedge item_addr_clk) begin
    item_addr <= read_addr;
  end

  always_ff @(posedge clk) begin
    if (item_load) begin
      item_slot <= read_slot;
      item_gen <= read_gen;
    end else if (refetch_grant) begin
      item_slot <= grant_slot;
      item_gen <= grant_gen;
    end
  end

  assign check_slot = item_slot;

  // Post delivery requests
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dq_valid <= 1'b0;
    end else begin
      dq_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      dq_slot <= item_slot;
      dq_gen <= item_gen;
      dq_index <= item_index;
      dq_restart <= (item_kind == KIND_RESTART);
    end
  end

  // Keep the outstanding requests in verdict order; a bundle retires its lanes
  // from the front and an issue joins behind the requests that are left
  assign request_left = request_count - verdict_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_count <= '0;
    end else begin
      request_count <= request_left + COUNT_BITS'(issue);
    end
  end

  always_ff @(posedge clk) begin
    for (int position = 0; position < DQ_CREDITS; position++) begin
      if (issue & (COUNT_BITS'(position) == request_left)) begin
        request_index[position] <= item_index;
        request_slot[position] <= item_slot;
        request_kind[position] <= item_kind;
        request_age[position] <= aged(item_age, tick);
        request_buffer[position] <= (item_kind == KIND_REPLAY) & !item_refetched;
        request_doomed[position] <= 1'b0;
      end else if (position + int'(verdict_count) < DQ_CREDITS) begin
        request_index[position] <= request_index[position + int'(verdict_count)];
        request_slot[position] <= request_slot[position + int'(verdict_count)];
        request_kind[position] <= request_kind[position + int'(verdict_count)];
        request_age[position] <= aged(request_age[position + int'(verdict_count)], tick);
        request_buffer[position] <= request_buffer[position + int'(verdict_count)];
        request_doomed[position] <= request_doomed[position + int'(verdict_count)] | evict_now;
      end
    end
  end

  // Hold the restart
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      restart_valid <= 1'b0;
    end else begin
      restart_valid <= evict_now | (restart_valid & !(item_load & pick_restart));
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = DQ_CREDITS - 1; lane >= 0; lane--) begin
      if (evicted[lane]) begin
        restart_index <= request_index[lane];
      end
    end
  end

  // Queue doomed replays for reissue, in request order
  assign requeue_position[0] = reissue_count;

  for (genvar entry = 1; entry <= DQ_CREDITS; entry++) begin : g_requeue_position
    assign requeue_position[entry] = requeue_position[entry-1] + COUNT_BITS'(requeue_valid[entry-1]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reissue_count <= '0;
    end else if (evict_now) begin
      reissue_count <= requeue_position[DQ_CREDITS];
    end else if (item_load & pick_reissue) begin
      reissue_count <= reissue_count - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    for (int position = 0; position < DQ_CREDITS; position++) begin
      if (evict_now) begin
        reissue_age[position] <= aged(reissue_age[position], tick);
        for (int entry = 0; entry < DQ_CREDITS; entry++) begin
          if (requeue_valid[entry] & (requeue_position[entry] == COUNT_BITS'(position))) begin
            reissue_index[position] <= requeue_index[entry];
            reissue_fetched[position] <= requeue_fetched[entry];
            reissue_age[position] <= requeue_age[entry];
          end
        end
      end else if (item_load & pick_reissue & (position < DQ_CREDITS - 1)) begin
        reissue_index[position] <= reissue_index[position + 1];
        reissue_fetched[position] <= reissue_fetched[position + 1];
        reissue_age[position] <= aged(reissue_age[position + 1], tick);
      end else begin
        reissue_age[position] <= aged(reissue_age[position], tick);
      end
    end
  end

  // Keep the ages of rewound new lines in PSN order, ahead of any still waiting
  assign rewind_position[0] = '0;

  for (genvar entry = 1; entry <= DQ_CREDITS; entry++) begin : g_rewind_position
    assign rewind_position[entry] = rewind_position[entry-1] + COUNT_BITS'(rewind_valid[entry-1]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rewound_count <= '0;
    end else if (evict_now) begin
      rewound_count <= rewound_count + rewind_count;
    end else if (item_load & pick_rewound) begin
      rewound_count <= rewound_count - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    for (int position = 0; position < DQ_CREDITS; position++) begin
      if (evict_now) begin
        for (int shift = 1; shift <= position; shift++) begin
          if (rewind_count == COUNT_BITS'(shift)) begin
            rewound_age[position] <= aged(rewound_age[position - shift], tick);
          end
        end
        if (rewind_count == '0) begin
          rewound_age[position] <= aged(rewound_age[position], tick);
        end
        for (int entry = 0; entry < DQ_CREDITS; entry++) begin
          if (rewind_valid[entry] & (rewind_position[entry] == COUNT_BITS'(position))) begin
            rewound_age[position] <= rewind_age[entry];
          end
        end
      end else if (item_load & pick_rewound & (position < DQ_CREDITS - 1)) begin
        rewound_age[position] <= aged(rewound_age[position + 1], tick);
      end else begin
        rewound_age[position] <= aged(rewound_age[position], tick);
      end
    end
  end

  // Queue accepted duplicates
  assign replay_ready = replay_count != 3'(REPLAY_DEPTH);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay_count <= '0;
    end else begin
      replay_count <= replay_count + {2'b0, take_duplicate} - {2'b0, item_load & pick_replay};
    end
  end

  always_ff @(posedge clk) begin
    for (int position = 0; position < REPLAY_DEPTH; position++) begin
      if (item_load & pick_replay) begin
        if (take_duplicate & (3'(position + 1) == replay_count)) begin
          replay_index[position] <= head_index;
        end else if (position < REPLAY_DEPTH - 1) begin
          replay_index[position] <= replay_index[position + 1];
        end
      end else if (take_duplicate & (3'(position) == replay_count)) begin
        replay_index[position] <= head_index;
      end
    end
  end

  // Move the new-line pointers; a cancelled new line rewinds the delivery pointer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      deliver_psn <= '0;
      granted_psn <= '0;
    end else begin
      deliver_psn <= deliver_psn + MARK_BITS'(item_load & pick_new) - MARK_BITS'(rewind_count);
      granted_psn <= granted_psn + MARK_BITS'(new_grant);
    end
  end

  // Tick every 8,192 port cycles and remember how far grants had reached
  assign tick = &tick_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tick_count <= '0;
      mark_recent <= '0;
      mark_old <= '0;
    end else begin
      tick_count <= tick_count + 1'b1;
      if (tick) begin
        mark_recent <= granted_psn;
        mark_old <= mark_recent;
      end
    end
  end

  // Measure one fetch at a time from request to fill notice
  assign latency_half = ({1'b0, measure_count} + 17'd1) >> 1;
  assign ahead_next = (latency_half >= 17'(AHEAD_LIMIT - AHEAD_MARGIN)) ? 8'(AHEAD_LIMIT) : 8'(latency_half + 17'(AHEAD_MARGIN));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      measure_active <= 1'b0;
      fetch_latency <= 16'(LATENCY_RESET);
      fetch_ahead <= 8'(AHEAD_LIMIT);
    end else if (take_new & !measure_active) begin
      measure_active <= 1'b1;
    end else if (fill_hit_q) begin
      measure_active <= 1'b0;
      fetch_latency <= measure_count;
      fetch_ahead <= ahead_next;
    end
  end

  always_ff @(posedge clk) begin
    if (take_new & !measure_active) begin
      measure_index <= head_index;
      measure_count <= '0;
    end else if (measure_active & (measure_count != '1)) begin
      measure_count <= measure_count + 1'b1;
    end
  end

  // Protocol and credit checks
  fq_credit_max: assert property (@(posedge clk) disable iff (!reset_seen || !rst_n) fq_credit <= 2'(FQ_CREDITS));
  request_count_max: assert property (@(posedge clk) disable iff (!reset_seen || !rst_n) request_count <= COUNT_BITS'(DQ_CREDITS));
  commit_max: assert property (@(posedge clk) disable iff (!reset_seen || !rst_n) committed <= 4'(COMMIT_LINES));
  grant_lanes: assert property (@(posedge clk) disable iff (!reset_seen || !rst_n) grant_valid_q[0] || !grant_valid_q[1]);
  verdict_lanes: assert property (@(posedge clk) disable iff (!reset_seen || !rst_n) (verdict_valid_q & (verdict_valid_q + 1'b1)) == '0);
  verdict_order: assert property (@(posedge clk) disable iff (!reset_seen || !rst_n) verdict_count <= request_count);
  grant_queue_room: assert property (@(posedge clk) disable iff (!reset_seen || !rst_n) !(held_valid[1] & grant_valid_q[1]));
  grant_has_request: assert property (@(posedge clk) disable iff (!reset_seen || !rst_n) !(grant_write & kind_count == '0));
  kind_queue_room: assert property (@(posedge clk) disable iff (!reset_seen || !rst_n) kind_count <= 3'(KIND_DEPTH));
  refetch_grant_awaited: assert property (@(posedge clk) disable iff (!reset_seen || !rst_n) !refetch_grant || (item_state == ITEM_GRANT));
  one_eviction: assert property (@(posedge clk) disable iff (!reset_seen || !rst_n) (evicted & (evicted - 1'b1)) == '0);
  eviction_restarted: assert property (@(posedge clk) disable iff (!reset_seen || !rst_n) !(evict_now & restart_valid));
  restart_not_flushed: assert property (@(posedge clk) disable iff (!reset_seen || !rst_n) !evict_now || (item_kind != KIND_RESTART) || (item_state == ITEM_IDLE));
  reissue_room: assert property (@(posedge clk) disable iff (!reset_seen || !rst_n) !evict_now || (requeue_position[DQ_CREDITS] <= COUNT_BITS'(DQ_CREDITS)));
  rewound_room: assert property (@(posedge clk) disable iff (!reset_seen || !rst_n) !evict_now || ({1'b0, rewound_count} + {1'b0, rewind_count} <= (COUNT_BITS+1)'(DQ_CREDITS)));
  rewind_counted: assert property (@(posedge clk) disable iff (!reset_seen || !rst_n) !evict_now || (rewind_position[DQ_CREDITS] == rewind_count));

  for (genvar lane = 0; lane < DQ_CREDITS; lane++) begin : g_verdict_check
    if (lane == 0) begin : g_first
      cancel_doomed: assert property (@(posedge clk) disable iff (!reset_seen || !rst_n) !cancelled[lane] || request_doomed[lane]);
    end else begin : g_later
      cancel_doomed: assert property (@(posedge clk) disable iff (!reset_seen || !rst_n) !cancelled[lane] || request_doomed[lane] || (|evicted[lane-1:0]));
      follower_not_restart: assert property (@(posedge clk) disable iff (!reset_seen || !rst_n) !follower[lane] || (request_kind[lane] != KIND_RESTART));
    end
    verdict_code: assert property (@(posedge clk) disable iff (!reset_seen || !rst_n) !verdict_valid_q[lane] || (verdict_code_q[lane] != 2'd3));
  end

  // Every flop, the reset's own register too, starts from an unknown value, so the
  // checks wait until the reset has been active once
  initial reset_seen = 1'b0;
  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end
endmodule
