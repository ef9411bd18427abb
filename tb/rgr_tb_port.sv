// Port stream driver and checker
module rgr_tb_port
  import rgr_tb_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic clk_core,
  input  int core_cycle,
  input  line_event_t line_event,
  input  logic tick,
  input  int port_cycle,
  input  logic judge,
  input  logic rst_n,
  input  logic rst_low_q,
  input  int rst_high_edges,
  input  int reset_serial,
  input  logic [63:0] seed,
  input  int soft_serial,
  input  logic soft_window,
  input  logic soft_release_sent,
  input  int old_outstanding,
  input  int depth,
  input  int cfg_count,
  input  int cfg_timer,
  input  int cfg_serial,
  input  int finish_serial,
  input  int idle_serial,
  input  port_knobs_t knobs,

  output logic get_valid,
  input  logic get_ready,
  output logic [127:0] get_hdr,
  input  logic rsp_valid,
  output logic rsp_ready,
  input  logic [511:0] rsp_data,
  input  logic [23:0] rsp_psn,
  input  logic rsp_last,
  input  logic ack_valid,
  output logic ack_ready,
  input  logic ack_nak,
  input  logic [23:0] ack_psn,

  output port_status_t status
);

  localparam int HISTORY = 4096;
  localparam int RECORDS = 32;
  localparam int PSN_MASK = 24'hFF_FFFF;

  // port states
  localparam int RUN = 0;
  localparam int HELD_RESET = 1;
  localparam int HELD_SOFT = 2;

  // Duplicate record states. A duplicate is classified some time after it is
  // taken, so only a duplicate taken two or more port cycles after the end of
  // its first response (or of an earlier replay) must be replayed, and only one
  // taken right behind its new get or behind such a duplicate must be dropped.
  localparam int ST_GONE = 0;
  localparam int ST_MUST = 1;
  localparam int ST_MAYBE = 2;
  localparam int ST_DEP = 4;

  logic [63:0] rng;
  bit seeded = 0;

  // port model
  int expected_psn = 0;
  int next_rsp = 0;
  int phase = 0;
  int beats = 0;
  int lines = 0;
  int gets = 0;
  int dups = 0;
  int dup_drops = 0;
  int replays = 0;
  int buffer_replays = 0;
  int drops = 0;
  int naks = 0;
  int last_ack = -1;
  int errors = 0;
  int offered = 0;
  int state = HELD_RESET;
  int held_since = -1;
  bit held_reported = 0;
  bit reset_reported = 0;
  logic [40:0] address_of [HISTORY];
  int take_pc [HISTORY];
  int left_pc [HISTORY];

  // core cycles of the latest fetch, loss of its slot and send of each PSN
  int fetch_core [HISTORY];
  int lost_core [HISTORY];
  int sent_core [HISTORY];
  int echo_next = 0;
  bit echo_all_on = 0;
  int extra_seen = 0;
  bit sweep_on = 0;
  int sweep_next = 0;

  // duplicates of lost lines sent, and fetches again before and after a first response left
  int lost_seen = 0;
  int pick_seen = 0;
  int waiting_refetches = 0;
  int sent_refetches = 0;

  // Age rule reference. The timer ticks every 8,192 port cycles from the
  // release of the port's reset. The margin covers the reset synchronizer,
  // the wait for get_ready and the way from a fabric request to the port's
  // grant notice, so a tick within it of either end is not counted.
  localparam int TICK_CYCLES = 8192;
  localparam int TICK_MARGIN = 32;
  localparam int TURNS = 64;
  int run_pc = 0;
  int aged_refetches = 0;

  // latest fetch of each PSN, and the port cycle after which its delivery turn comes
  int grant_pc [HISTORY];
  int turn_pc [HISTORY];

  // waiting lines fetched again, oldest first
  int turn_n = 0;
  int turn_psn [TURNS];
  int turn_at [TURNS];

  // duplicates waiting for their outcome, in the order taken
  int rec_n = 0;
  int rec_next_id = 0;
  int rec_psn [RECORDS];
  int rec_take [RECORDS];
  int rec_take_core [RECORDS];
  int rec_new [RECORDS];
  int rec_state [RECORDS];
  int rec_id [RECORDS];
  int rec_dep [RECORDS];
  int work_n = 0;
  int work_id [RECORDS];
  int work_time [RECORDS];

  // NAKs owed, oldest first
  int nak_n = 0;
  int nak_psn [16];
  int nak_pc [16];
  int nak_later [16];
  int nak_expected = -1;

  // line assembly and held transfers
  bit line_open = 0;
  int line_psn = 0;
  bit rsp_wait = 0;
  logic [511:0] rsp_data_q;
  logic [23:0] rsp_psn_q;
  logic rsp_last_q;
  bit ack_wait = 0;
  logic ack_nak_q;
  logic [23:0] ack_psn_q;
  int last_take_pc = -100;
  int last_take_psn = -1;
  bit last_take_new = 0;
  bit last_take_must = 0;

  // drive state
  bit header_busy = 0;
  logic [127:0] header = '0;
  int forced_n = 0;
  int forced_kind [2];
  int forced_psn [2];
  int next_offer_pc = 0;
  int midline_left = 0;
  logic rsp_ready_next = 0;
  logic ack_ready_next = 0;
  int ack_ready_run = 0;
  bit liveness_reported = 0;
  int cfg_seen = 0;
  int cfg_change_pc = 0;
  int seen_reset_serial = 0;
  int seen_soft_serial = 0;
  int seen_finish_serial = 0;
  int seen_idle_serial = 0;

  // output change watch
  logic [52:0] watch_prev = '0;
  bit watch_prev_ok = 0;
  bit prev_edge_tick = 0;
  int watch_reports = 0;

  // acknowledgement log for directed checks
  int ack_log_n = 0;
  int ack_log_psn [64];
  int ack_log_nak [64];
  int ack_log_pc [64];

  // optional transfer trace of one port
  int trace_port = -1;
  initial
    void'($value$plusargs("trace_port=%d", trace_port));

  function automatic void fail(string message);
    errors++;
    if (errors <= 12)
      $display("BENCH FAIL [%0t] port %0d pc %0d: %s", $realtime, PORT, port_cycle, message);
  endfunction

  function automatic int unsigned random32();
    rng = rng ^ (rng << 13);
    rng = rng ^ (rng >> 7);
    rng = rng ^ (rng << 17);
    return rng[31:0] ^ rng[63:32];
  endfunction

  function automatic int below(int limit);
    if (limit <= 1)
      return 0;
    return int'(random32() % unsigned'(limit));
  endfunction

  function automatic int history(int psn);
    return psn % HISTORY;
  endfunction

  // Ticks that fell between two port cycles, whatever the margin
  function automatic int ticks_between(int from, int to);
    int first;
    int last;
    if (to - TICK_MARGIN - run_pc < TICK_CYCLES)
      return 0;
    first = (from + TICK_MARGIN - run_pc + TICK_CYCLES - 1) / TICK_CYCLES;
    if (first < 1)
      first = 1;
    last = (to - TICK_MARGIN - run_pc) / TICK_CYCLES;
    return (last >= first) ? last - first + 1 : 0;
  endfunction

  // A waiting line that is fetched again has reached its delivery turn, so
  // every line that leaves after it comes to its own turn later still
  function automatic void note_turn(int psn);
    for (int later = psn + 1; later < expected_psn; later++)
      turn_pc[history(later)] = port_cycle;
    turn_psn[turn_n % TURNS] = psn;
    turn_at[turn_n % TURNS] = port_cycle;
    turn_n++;
  endfunction

  // A line sent from a grant two ticks older than its delivery turn should
  // have been fetched again
  function automatic void check_age(int psn, int turn, string what);
    int grant;
    grant = grant_pc[history(psn)];
    if (grant >= 0 && ticks_between(grant, turn) >= 2)
      fail($sformatf("%s of PSN %0d sent from its fetch at pc %0d, but its delivery turn came after pc %0d, two ticks later, and the line was not fetched again",
                     what, psn, grant, turn));
  endfunction

  // Restart the model after rst_n or a soft reset of this port
  function automatic void restart(int held_state);
    expected_psn = 0;
    next_rsp = 0;
    phase = (phase + 1) % 256;
    gets = 0;
    dups = 0;
    dup_drops = 0;
    replays = 0;
    buffer_replays = 0;
    echo_next = 0;
    echo_all_on = 0;
    turn_n = 0;
    aged_refetches = 0;
    drops = 0;
    naks = 0;
    last_ack = -1;
    rec_n = 0;
    nak_n = 0;
    nak_expected = -1;
    line_open = 0;
    rsp_wait = 0;
    ack_wait = 0;
    forced_n = 0;
    last_take_pc = -100;
    last_take_new = 0;
    last_take_must = 0;
    offered = 0;
    state = held_state;
    held_since = -1;
    held_reported = 0;
    reset_reported = 0;
    liveness_reported = 0;
    next_offer_pc = 0;
    ack_log_n = 0;
    header_busy = 0;
    if (knobs.offer != 0)
      set_header(KIND_NEW, 0, 0);
  endfunction

  function automatic void set_header(int kind, int psn, int salt);
    logic [40:0] address;
    logic [7:0] opcode;
    logic [54:0] reserved;
    address = line_address(PORT, phase, psn, salt);
    opcode = GET_OPCODE;
    reserved = '0;
    if (kind == KIND_MALFORMED) begin
      if (below(2) == 0)
        opcode = 8'h0D + 8'(below(200));
      else
        reserved[below(55)] = 1'b1;
    end
    header = {reserved, opcode, address, psn[23:0]};
    header_busy = 1;
    offered++;
  endfunction

  function automatic int salt_value();
    return 1 + below(63);
  endfunction

  function automatic bit has_record(int psn);
    for (int i = 0; i < rec_n; i++)
      if (rec_psn[i] == psn && rec_state[i] != ST_GONE)
        return 1;
    return 0;
  endfunction

  function automatic void new_header();
    set_header(KIND_NEW, expected_psn, 0);
  endfunction

  // A sent PSN well inside the window whose slot was granted again after its
  // latest fetch, at least 16 core cycles ago, so that it must be fetched again
  function automatic int lost_line();
    int low;
    int span;
    int start;
    int psn;
    low = expected_psn - ((depth > 0) ? depth : 256) + 8;
    if (low < 0)
      low = 0;
    span = next_rsp - low;
    if (span <= 0 || rec_n >= RECORDS - 4)
      return -1;
    start = below(span);
    for (int i = 0; i < span; i++) begin
      psn = low + (start + i) % span;
      if (left_pc[history(psn)] >= 0 && port_cycle >= left_pc[history(psn)] + 2 && lost_core[history(psn)] >= 0 &&
          core_cycle > lost_core[history(psn)] + 16 && !has_record(psn))
        return psn;
    end
    return -1;
  endfunction

  function automatic void duplicate_header(int range);
    int psn;
    int span;
    if (expected_psn == 0) begin
      new_header();
      return;
    end
    span = (expected_psn < range) ? expected_psn : range;
    psn = expected_psn - 1 - below(span);
    if (has_record(psn)) begin
      new_header();
      return;
    end
    set_header(KIND_DUP, psn, knobs.salt_dups != 0 ? salt_value() : 0);
  endfunction

  // Choose the next get header
  function automatic void choose_header();
    int slot_phase;
    int pick;
    int sum;
    int psn;
    if (knobs.echo_all == 0)
      echo_all_on = 0;
    else if (!echo_all_on) begin
      echo_all_on = 1;
      echo_next = expected_psn;
      extra_seen = knobs.extra_serial;
    end
    if (knobs.pair_sweep == 0)
      sweep_on = 0;
    else if (!sweep_on) begin
      sweep_on = 1;
      sweep_next = (expected_psn > knobs.pair_sweep) ? expected_psn - knobs.pair_sweep : 0;
    end
    if (knobs.offer == 0)
      return;
    if (knobs.budget >= 0 && offered >= knobs.budget)
      return;
    if (port_cycle < next_offer_pc)
      return;
    if (forced_n > 0) begin
      psn = (forced_psn[0] < 0) ? expected_psn : forced_psn[0];
      set_header(forced_kind[0], psn, forced_kind[0] == KIND_NEW ? 0 : salt_value());
      forced_kind[0] = forced_kind[1];
      forced_psn[0] = forced_psn[1];
      forced_n--;
      return;
    end

    // one duplicate of PSN pick_psn - 1 for each new value of pick_psn
    if (knobs.pick_psn != 0 && knobs.pick_psn != pick_seen) begin
      pick_seen = knobs.pick_psn;
      set_header(KIND_DUP, knobs.pick_psn - 1, salt_value());
      return;
    end

    // one duplicate of a lost line for each step of lost_serial, and nothing
    // else while one is owed
    if (lost_seen != knobs.lost_serial) begin
      psn = lost_line();
      if (psn >= 0) begin
        set_header(KIND_DUP, psn, salt_value());
        lost_seen++;
      end
      return;
    end

    // Walk the last pair_sweep PSNs from the oldest, sending each twice back
    // to back: the first is replayed and the second, which meets the replay
    // still outstanding, is dropped. Fewer than three replays are left owed,
    // so that the tracker's replay queue never holds back the second one.
    if (knobs.pair_sweep != 0) begin
      psn = sweep_next;
      if (psn < next_rsp && left_pc[history(psn)] >= 0 && port_cycle >= left_pc[history(psn)] + 2 &&
          !has_record(psn) && rec_n < 3) begin
        set_header(KIND_DUP, psn, salt_value());
        forced_kind[0] = KIND_DUP;
        forced_psn[0] = psn;
        forced_n = 1;
        sweep_next++;
      end
      return;
    end

    // Follow every new get with a duplicate of it, taken once its first
    // response has left, with new gets up to 32 lines ahead. New gets come
    // only in port cycles of offer_phase modulo offer_period, and one more in
    // the next cycle for each step of extra_serial. With echo_all at 2 the
    // port only repeats its remaining lines, and at 3 it takes new gets alone.
    if (knobs.echo_all != 0) begin
      slot_phase = (port_cycle - knobs.offer_phase) % knobs.offer_period;
      if (knobs.echo_all == 3)
        echo_next = expected_psn;
      if (knobs.echo_all != 2 && slot_phase == 1 && extra_seen != knobs.extra_serial) begin
        extra_seen = knobs.extra_serial;
        new_header();
      end else if (knobs.echo_all != 2 && slot_phase == 0) begin
        if (expected_psn - echo_next < 32)
          new_header();
      end else if (knobs.echo_all != 3 && echo_next < next_rsp && port_cycle >= left_pc[history(echo_next)] + 2 &&
                   rec_n < RECORDS - 4) begin
        set_header(KIND_DUP, echo_next, salt_value());
        echo_next++;
      end
      return;
    end
    if (below(100) < knobs.idle_pct)
      return;
    if (rec_n >= RECORDS - 4) begin
      new_header();
      return;
    end
    pick = below(1000);
    sum = knobs.dup_recent_pm;
    if (pick < sum) begin
      duplicate_header(16);
      return;
    end
    sum += knobs.dup_old_pm;
    if (pick < sum) begin
      duplicate_header(128);
      return;
    end
    sum += knobs.dup_oldest_pm;
    if (pick < sum) begin
      psn = expected_psn - depth;
      if (depth > 0 && psn >= 0 && !has_record(psn)) begin
        set_header(KIND_DUP, psn, salt_value());
        forced_kind[0] = KIND_NEW;
        forced_psn[0] = -1;
        forced_n = 1;
      end else
        new_header();
      return;
    end
    sum += knobs.dup_pair_pm;
    if (pick < sum) begin
      psn = expected_psn - 1 - below(expected_psn < 64 ? expected_psn : 64);
      if (expected_psn > 0 && left_pc[history(psn)] >= 0 && port_cycle >= left_pc[history(psn)] + 2 &&
          !has_record(psn)) begin
        set_header(KIND_DUP, psn, salt_value());
        forced_kind[0] = KIND_DUP;
        forced_psn[0] = psn;
        forced_n = 1;
      end else
        new_header();
      return;
    end
    sum += knobs.dup_echo_pm;
    if (pick < sum) begin
      if (echo_next < next_rsp - 24)
        echo_next = next_rsp - 24;
      psn = echo_next;
      if (psn >= 0 && psn < next_rsp && left_pc[history(psn)] >= 0 && port_cycle >= left_pc[history(psn)] + 2 &&
          !has_record(psn)) begin
        set_header(KIND_DUP, psn, salt_value());
        echo_next++;
      end else
        new_header();
      return;
    end
    sum += knobs.new_dup_pm;
    if (pick < sum) begin
      forced_kind[0] = KIND_DUP;
      forced_psn[0] = expected_psn;
      forced_n = 1;
      new_header();
      return;
    end
    sum += knobs.gap_pm;
    if (pick < sum) begin
      set_header(KIND_GAP, (expected_psn + 1 + below(32)) & PSN_MASK, salt_value());
      return;
    end
    sum += knobs.outside_pm;
    if (pick < sum) begin
      if (depth > 0 && expected_psn > depth + 8 && below(2) == 0)
        psn = expected_psn - depth - 1 - below(4);
      else
        psn = (expected_psn + (1 << 23) + below(4096)) & PSN_MASK;
      set_header(KIND_OUTSIDE, psn, salt_value());
      return;
    end
    sum += knobs.malformed_pm;
    if (pick < sum) begin
      set_header(KIND_MALFORMED, expected_psn, salt_value());
      return;
    end
    new_header();
  endfunction

  // Classify a header as the port must, against the current E
  function automatic int classify(logic [127:0] value);
    int psn;
    int ahead;
    int back;
    int window;
    if (value[72:65] != GET_OPCODE || value[127:73] != '0)
      return KIND_MALFORMED;
    psn = int'(value[23:0]);
    ahead = (psn - expected_psn) & PSN_MASK;
    if (ahead == 0)
      return KIND_NEW;
    if (ahead < (1 << 23))
      return KIND_GAP;
    back = (expected_psn - psn) & PSN_MASK;
    window = (depth > 0) ? depth : 256;
    if (back <= window && back <= expected_psn)
      return KIND_DUP;
    return KIND_OUTSIDE;
  endfunction

  function automatic void compact_records();
    int kept;
    kept = 0;
    for (int i = 0; i < rec_n; i++) begin
      if (rec_state[i] != ST_GONE) begin
        rec_psn[kept] = rec_psn[i];
        rec_take[kept] = rec_take[i];
        rec_take_core[kept] = rec_take_core[i];
        rec_new[kept] = rec_new[i];
        rec_state[kept] = rec_state[i];
        rec_id[kept] = rec_id[i];
        rec_dep[kept] = rec_dep[i];
        kept++;
      end
    end
    rec_n = kept;
  endfunction

  // Outcome of a duplicate from its first response alone
  function automatic int first_rule(int i);
    int left;
    left = left_pc[history(rec_psn[i])];
    if (left >= 0 && rec_take[i] >= left + 2)
      return ST_MUST;
    return ST_MAYBE;
  endfunction

  function automatic void queue_work(int id, int time_pc);
    if (work_n < RECORDS) begin
      work_id[work_n] = id;
      work_time[work_n] = time_pc;
      work_n++;
    end
  endfunction

  // Give a new state to a record; a dropped one releases its dependants
  function automatic void settle(int i, int next_state);
    rec_state[i] = next_state;
    if (next_state == ST_GONE) begin
      dup_drops++;
      queue_work(rec_id[i], -1);
    end
  endfunction

  // Release records that waited on a finished or dropped replay
  function automatic void run_work();
    int id;
    int done_pc;
    while (work_n > 0) begin
      id = work_id[0];
      done_pc = work_time[0];
      for (int k = 1; k < work_n; k++) begin
        work_id[k-1] = work_id[k];
        work_time[k-1] = work_time[k];
      end
      work_n--;
      for (int j = 0; j < rec_n; j++) begin
        if (rec_state[j] == ST_DEP && rec_dep[j] == id) begin
          if (done_pc < 0 || rec_take[j] >= done_pc + 2)
            settle(j, first_rule(j));
          else
            settle(j, ST_MAYBE);
        end
      end
    end
  endfunction

  function automatic void take_duplicate(int psn);
    int i;
    int dep;
    bit behind_must;
    dups++;
    behind_must = last_take_must;
    last_take_must = 0;
    if (last_take_psn == psn && last_take_pc == port_cycle - 1 && (last_take_new || behind_must)) begin
      dup_drops++;
      return;
    end
    if (rec_n >= RECORDS) begin
      fail("bench duplicate table full");
      return;
    end
    i = rec_n;
    rec_n++;
    rec_psn[i] = psn;
    rec_take[i] = port_cycle;
    rec_take_core[i] = core_cycle;
    rec_new[i] = expected_psn;
    rec_id[i] = rec_next_id;
    rec_next_id++;
    rec_dep[i] = -1;
    dep = -1;
    for (int j = 0; j < i; j++)
      if (rec_psn[j] == psn && (rec_state[j] == ST_MUST || rec_state[j] == ST_MAYBE))
        dep = j;
    if (dep >= 0) begin
      rec_state[i] = ST_DEP;
      rec_dep[i] = rec_id[dep];
    end else
      rec_state[i] = first_rule(i);
    last_take_must = (rec_state[i] == ST_MUST);
    run_work();
    compact_records();
  endfunction

  function automatic void take_get(logic [127:0] value);
    int kind;
    int psn;
    for (int k = 0; k < nak_n; k++) begin
      if (nak_pc[k] < 0) begin
        nak_later[k]++;
        if (nak_later[k] == 8)
          nak_pc[k] = port_cycle;
      end
    end
    kind = classify(value);
    psn = int'(value[23:0]);
    case (kind)
      KIND_NEW: begin
        address_of[history(psn)] = value[64:24];
        take_pc[history(psn)] = port_cycle;
        left_pc[history(psn)] = -1;
        fetch_core[history(psn)] = -1;
        lost_core[history(psn)] = -1;
        sent_core[history(psn)] = -1;
        grant_pc[history(psn)] = -1;
        turn_pc[history(psn)] = -1;
        expected_psn++;
        gets++;
      end
      KIND_DUP:
        take_duplicate(psn);
      KIND_GAP: begin
        drops++;
        if (nak_expected != expected_psn) begin
          nak_expected = expected_psn;
          if (nak_n < 16) begin
            nak_psn[nak_n] = expected_psn;
            nak_pc[nak_n] = -1;
            nak_later[nak_n] = 0;
            nak_n++;
          end
        end
      end
      default:
        drops++;
    endcase
    if (kind != KIND_DUP)
      last_take_must = 0;
    last_take_pc = port_cycle;
    last_take_psn = psn;
    last_take_new = (kind == KIND_NEW);
    next_offer_pc = port_cycle + knobs.spacing;
  endfunction

  // Check a new response's place against the duplicates before it
  function automatic void place_new_response(int psn);
    for (int i = 0; i < rec_n; i++) begin
      if (rec_state[i] != ST_GONE && rec_new[i] <= psn) begin
        case (rec_state[i])
          ST_MUST: begin
            fail($sformatf("replay of PSN %0d (duplicate taken at pc %0d) did not leave before the new response of PSN %0d",
                           rec_psn[i], rec_take[i], psn));
            rec_state[i] = ST_GONE;
            queue_work(rec_id[i], -1);
          end
          ST_MAYBE:
            settle(i, ST_GONE);
          default:
            fail($sformatf("duplicate of PSN %0d unresolved at the new response of PSN %0d", rec_psn[i], psn));
        endcase
        run_work();
      end
    end
    compact_records();
  endfunction

  function automatic void first_response_left(int psn);
    left_pc[history(psn)] = port_cycle;
    sent_core[history(psn)] = core_cycle;
    check_age(psn, turn_pc[history(psn)], "first response");
  endfunction

  // A replay comes to its turn after its duplicate, and after every waiting
  // line fetched again while it waited whose first response left ahead of it
  function automatic int replay_turn(int found);
    int turn;
    turn = rec_take[found];
    for (int k = (turn_n > TURNS) ? turn_n - TURNS : 0; k < turn_n; k++)
      if (turn_at[k % TURNS] > turn && turn_psn[k % TURNS] < next_rsp)
        turn = turn_at[k % TURNS];
    return turn;
  endfunction

  function automatic void replay_left(int psn);
    int found;
    found = -1;
    for (int i = 0; i < rec_n; i++)
      if (found < 0 && rec_psn[i] == psn && (rec_state[i] == ST_MUST || rec_state[i] == ST_MAYBE))
        found = i;
    if (found < 0) begin
      fail($sformatf("unexpected response for PSN %0d: no duplicate allows a replay (next new PSN %0d)", psn, next_rsp));
      return;
    end
    replays++;

    // A fetch after the duplicate and after the last send of the PSN serves
    // this duplicate; without one the line came from the buffer, which it
    // may not once the slot's loss has had 16 core cycles to reach the port.
    if (fetch_core[history(psn)] > sent_core[history(psn)] && fetch_core[history(psn)] > rec_take_core[found]) begin
      if (trace_port == PORT)
        $display("[%0t] port %0d: PSN %0d replayed after a fetch at cycle %0d", $realtime, PORT, psn,
                 fetch_core[history(psn)]);
    end else begin
      buffer_replays++;
      if (lost_core[history(psn)] >= 0 && lost_core[history(psn)] + 16 < rec_take_core[found])
        fail($sformatf("PSN %0d replayed from the buffer, but its slot was granted again at cycle %0d, before the duplicate at cycle %0d",
                       psn, lost_core[history(psn)], rec_take_core[found]));
    end
    sent_core[history(psn)] = core_cycle;
    check_age(psn, replay_turn(found), "replay");
    rec_state[found] = ST_GONE;
    queue_work(rec_id[found], port_cycle);
    run_work();
    compact_records();
  endfunction

  function automatic void check_beat(int psn, logic [511:0] data, bit second);
    logic [1023:0] line;
    logic [511:0] want;
    if (psn >= expected_psn) begin
      fail($sformatf("response beat for PSN %0d, which was not taken (E %0d)", psn, expected_psn));
      return;
    end
    line = line_data(address_of[history(psn)]);
    want = second ? line[1023:512] : line[511:0];
    if (data != want) begin
      for (int word = 0; word < 8; word++) begin
        if (data[64*word +: 64] != want[64*word +: 64]) begin
          fail($sformatf("PSN %0d beat %0d word %0d carries %s, expected %s", psn, second, word,
                         describe_word(data[64*word +: 64]), describe_word(want[64*word +: 64])));
          break;
        end
      end
    end
  endfunction

  function automatic void take_beat();
    int psn;
    psn = int'(rsp_psn);
    beats++;
    if (!rsp_last) begin
      if (line_open)
        fail($sformatf("first beat of PSN %0d while the line of PSN %0d is open", psn, line_psn));
      line_open = 1;
      line_psn = psn;
      check_beat(psn, rsp_data, 0);
      if (below(100) < knobs.midline_pct)
        midline_left = 1 + below(6);
      return;
    end
    if (!line_open) begin
      fail($sformatf("second beat of PSN %0d without a first beat", psn));
      return;
    end
    line_open = 0;
    if (psn != line_psn) begin
      fail($sformatf("second beat carries PSN %0d, first beat PSN %0d", psn, line_psn));
      return;
    end
    check_beat(psn, rsp_data, 1);
    if (psn >= expected_psn)
      return;
    lines++;
    if (psn == next_rsp) begin
      place_new_response(psn);
      next_rsp++;
      first_response_left(psn);
    end else if (psn < next_rsp)
      replay_left(psn);
    else
      fail($sformatf("response of PSN %0d overtakes the response of PSN %0d", psn, next_rsp));
  endfunction

  function automatic void take_ack();
    int psn;
    psn = int'(ack_psn);
    if (ack_log_n < 64) begin
      ack_log_psn[ack_log_n] = psn;
      ack_log_nak[ack_log_n] = ack_nak;
      ack_log_pc[ack_log_n] = port_cycle;
      ack_log_n++;
    end
    if (ack_nak) begin
      naks++;
      if (nak_n == 0)
        fail($sformatf("NAK for PSN %0d with no gap owed one (E %0d)", psn, expected_psn));
      else begin
        if (psn != nak_psn[0])
          fail($sformatf("NAK names PSN %0d, expected %0d", psn, nak_psn[0]));
        for (int k = 1; k < nak_n; k++) begin
          nak_psn[k-1] = nak_psn[k];
          nak_pc[k-1] = nak_pc[k];
          nak_later[k-1] = nak_later[k];
        end
        nak_n--;
      end
      return;
    end
    if (psn >= expected_psn)
      fail($sformatf("ACK for PSN %0d, beyond the gets taken (E %0d)", psn, expected_psn));

    // check a timer-only ACK against the first get that it covers
    if (knobs.ack_timer_check != 0 && cfg_count == 0 && cfg_timer > 0 && psn > last_ack) begin
      if (port_cycle < take_pc[history(last_ack + 1)] + cfg_timer - 3 ||
          port_cycle > take_pc[history(last_ack + 1)] + cfg_timer + 16)
        fail($sformatf("ACK of PSN %0d at %0d port cycles after the get of PSN %0d, with ack_timer %0d", psn,
                       port_cycle - take_pc[history(last_ack + 1)], last_ack + 1, cfg_timer));
      else
        $display("[%0t] port %0d pc %0d: timer ACK of PSN %0d at %0d port cycles with ack_timer %0d", $realtime, PORT,
                 port_cycle, psn, port_cycle - take_pc[history(last_ack + 1)], cfg_timer);
    end
    if (last_ack >= 0 && psn < last_ack)
      fail($sformatf("ACK PSN decreased from %0d to %0d", last_ack, psn));
    last_ack = psn;
  endfunction

  // ACK and NAK deadlines, counted from moments at which the get must have
  // been classified: its first response has left, or eight later headers
  // were taken behind it.
  function automatic void check_liveness();
    int unacked;
    int oldest;
    int deadline;
    if (state != RUN || liveness_reported || ack_ready_run < 32 || port_cycle - cfg_change_pc < 64)
      return;
    unacked = next_rsp - (last_ack + 1);
    if (cfg_count > 0 && unacked > cfg_count + 24) begin
      fail($sformatf("%0d answered new gets unacknowledged with ack_count %0d", unacked, cfg_count));
      liveness_reported = 1;
    end
    oldest = last_ack + 1;
    if (cfg_timer > 0 && oldest < next_rsp) begin
      deadline = take_pc[history(oldest)] + cfg_timer;
      if (left_pc[history(oldest)] > deadline)
        deadline = left_pc[history(oldest)];
      if (port_cycle > deadline + 48) begin
        fail($sformatf("PSN %0d (taken at pc %0d, answered at pc %0d) unacknowledged with ack_timer %0d", oldest,
                       take_pc[history(oldest)], left_pc[history(oldest)], cfg_timer));
        liveness_reported = 1;
      end
    end
    if (nak_n > 0 && nak_pc[0] >= 0 && port_cycle - nak_pc[0] > 48) begin
      fail($sformatf("NAK for PSN %0d not sent within 48 port cycles of eight later gets", nak_psn[0]));
      liveness_reported = 1;
    end
  endfunction

  // End of run: every owed response, replay and NAK must have been seen
  function automatic void finish_checks();
    for (int i = 0; i < rec_n; i++) begin
      case (rec_state[i])
        ST_MAYBE:
          settle(i, ST_GONE);
        ST_MUST:
          fail($sformatf("replay of PSN %0d (duplicate taken at pc %0d) never left", rec_psn[i], rec_take[i]));
        ST_GONE: ;
        default:
          fail($sformatf("duplicate of PSN %0d taken at pc %0d never resolved", rec_psn[i], rec_take[i]));
      endcase
    end
    work_n = 0;
    rec_n = 0;
    if (state != RUN)
      return;
    if (next_rsp != expected_psn)
      fail($sformatf("%0d responses missing, first PSN %0d", expected_psn - next_rsp, next_rsp));
    if (line_open)
      fail($sformatf("line of PSN %0d left half sent", line_psn));
    if (nak_n != 0)
      fail($sformatf("%0d NAKs never sent, first for PSN %0d", nak_n, nak_psn[0]));
    if (cfg_timer > 0 && expected_psn > 0 && last_ack != expected_psn - 1)
      fail($sformatf("last ACK names PSN %0d, expected %0d once idle", last_ack, expected_psn - 1));
  endfunction

  // Per-edge checks and model steps
  int reset_edges = 0;
  int fall_edges = 3;

  always @(posedge clk_core) begin
    logic [52:0] watch_now;
    bit watch_ok;
    int owed;
    if (!seeded) begin
      rng = seed ^ (64'h9E37_79B9_7F4A_7C15 * 64'(PORT + 1));
      if (rng == 0)
        rng = 64'h1;
      seeded = 1;
      for (int i = 0; i < HISTORY; i++) begin
        left_pc[i] = -1;
        fetch_core[i] = -1;
        lost_core[i] = -1;
        sent_core[i] = -1;
        grant_pc[i] = -1;
        turn_pc[i] = -1;
      end
    end

    // fetches and slot losses of this port's lines
    if (line_event.fetch && line_event.port == PORT && line_event.phase == phase) begin
      if (line_event.refetch && line_event.psn < next_rsp)
        sent_refetches++;
      else if (line_event.refetch)
        waiting_refetches++;

      // a fetch again two ticks after the last one, from a slot still held, is the age rule's
      if (grant_pc[history(line_event.psn)] >= 0) begin
        if (lost_core[history(line_event.psn)] < 0 && ticks_between(grant_pc[history(line_event.psn)], port_cycle) >= 2)
          aged_refetches++;
        if (line_event.psn >= next_rsp)
          note_turn(line_event.psn);
      end
      grant_pc[history(line_event.psn)] = port_cycle;
      fetch_core[history(line_event.psn)] = line_event.cycle;
      lost_core[history(line_event.psn)] = -1;
    end
    if (line_event.evict && line_event.evict_port == PORT && line_event.evict_phase == phase)
      lost_core[history(line_event.evict_psn)] = line_event.cycle;

    // count port edges since rst_n was asserted
    if (rst_n)
      reset_edges = 0;
    else if (tick)
      reset_edges = reset_edges + 1;

    // no transfer from the third port edge after rst_n is asserted
    if (tick && judge && rst_low_q && !rst_n && reset_edges >= 3) begin
      if ((get_ready || rsp_valid || ack_valid) && !reset_reported) begin
        fail($sformatf("get_ready %0d rsp_valid %0d ack_valid %0d at a clk_port edge while rst_n is asserted",
                       get_ready, rsp_valid, ack_valid));
        reset_reported = 1;
      end
    end

    // outputs may change only at modeled clk_port rising edges
    watch_now = {get_ready, rsp_valid, rsp_last, rsp_psn, ack_valid, ack_nak, ack_psn};
    watch_ok = judge && rst_high_edges >= 3 && !soft_window;
    if (watch_ok && watch_prev_ok && watch_now != watch_prev && !prev_edge_tick) begin
      watch_reports++;
      if (watch_reports <= 3)
        fail($sformatf("stream outputs changed at a clk_core edge that is not a modeled clk_port rising edge (get_ready %0d to %0d, rsp_valid %0d to %0d, ack_valid %0d to %0d)",
                       watch_prev[52], watch_now[52], watch_prev[51], watch_now[51], watch_prev[25], watch_now[25]));
    end
    watch_prev = watch_now;
    watch_prev_ok = watch_ok;
    prev_edge_tick = tick;

    if (reset_serial != seen_reset_serial) begin
      seen_reset_serial = reset_serial;
      restart(HELD_RESET);
      fall_edges = 0;
    end

    // The port may still complete transfers at the first two clk_port edges
    // after rst_n falls, which a short pulse can put after its release.
    if (tick && fall_edges < 3)
      fall_edges++;
    if (soft_serial != seen_soft_serial) begin
      seen_soft_serial = soft_serial;
      restart(HELD_SOFT);
    end
    if (cfg_serial != cfg_seen) begin
      cfg_seen = cfg_serial;
      cfg_change_pc = port_cycle;
    end
    // once idle, a duplicate whose replay never came was dropped
    if (idle_serial != seen_idle_serial) begin
      seen_idle_serial = idle_serial;
      if (next_rsp == expected_psn) begin
        for (int i = 0; i < rec_n; i++)
          if (rec_state[i] == ST_MAYBE)
            settle(i, ST_GONE);
        run_work();
        compact_records();
      end
    end
    if (finish_serial != seen_finish_serial) begin
      seen_finish_serial = finish_serial;
      finish_checks();
    end

    if (tick && judge) begin
      ack_ready_run = ack_ready ? ack_ready_run + 1 : 0;

      // held after rst_n: get_ready must come within 16 port cycles and the synchronizer
      if (state == HELD_RESET && rst_n && rst_low_q == 0 && fall_edges >= 3) begin
        if (held_since < 0)
          held_since = port_cycle;
        if (rsp_valid || ack_valid)
          fail("rsp_valid or ack_valid before the first get after rst_n");
        if (get_ready) begin
          state = RUN;
          run_pc = port_cycle;
        end else if (port_cycle - held_since > 19 && !held_reported) begin
          fail("get_ready not raised within 16 port cycles of the rst_n release (3 allowed for its synchronizer)");
          held_reported = 1;
        end
      end

      // held in soft reset: no transfer until the release and the last old return
      if (state == HELD_SOFT) begin
        if ((rsp_valid || ack_valid) && !held_reported) begin
          fail("rsp_valid or ack_valid while the port is in soft reset");
          held_reported = 1;
        end
        if (get_ready) begin
          if (!soft_release_sent)
            fail("get_ready raised while SOFT_RESET is still set");
          else if (old_outstanding > 0)
            fail($sformatf("port released with %0d fabric returns of its own still outstanding", old_outstanding));
          state = RUN;
          run_pc = port_cycle;
        end else if (soft_release_sent && old_outstanding == 0) begin
          if (held_since < 0)
            held_since = port_cycle;
          if (port_cycle - held_since > 64 && !held_reported) begin
            fail("port not released within 64 port cycles of its last outstanding return");
            held_reported = 1;
          end
        end
      end

      if (state == RUN) begin
        // responses
        if (rsp_wait && !soft_window) begin
          if (!rsp_valid)
            fail("rsp_valid fell before its transfer");
          else if (rsp_psn != rsp_psn_q || rsp_last != rsp_last_q || rsp_data != rsp_data_q)
            fail("response changed while waiting for rsp_ready");
        end
        rsp_wait = rsp_valid && !rsp_ready;
        rsp_data_q = rsp_data;
        rsp_psn_q = rsp_psn;
        rsp_last_q = rsp_last;
        if (rsp_valid && rsp_ready)
          take_beat();

        // acknowledgements
        if (ack_wait && !soft_window) begin
          if (!ack_valid)
            fail("ack_valid fell before its transfer");
          else if (ack_nak != ack_nak_q || ack_psn != ack_psn_q)
            fail("ACK or NAK changed while waiting for ack_ready");
        end
        ack_wait = ack_valid && !ack_ready;
        ack_nak_q = ack_nak;
        ack_psn_q = ack_psn;
        if (ack_valid && ack_ready)
          take_ack();

        // gets
        if (trace_port == PORT)
          $display("[%0t] port %0d pc %0d: get_valid %0d get_ready %0d psn %0d, rsp_valid %0d rsp_ready %0d psn %0d last %0d, ack_valid %0d",
                   $realtime, PORT, port_cycle, get_valid, get_ready, get_hdr[23:0], rsp_valid, rsp_ready, rsp_psn,
                   rsp_last, ack_valid);
        if (get_valid && get_ready) begin
          take_get(get_hdr);
          header_busy = 0;
        end
        check_liveness();
      end

      // next drive values
      if (!header_busy)
        choose_header();
      if (midline_left > 0) begin
        rsp_ready_next = 0;
        midline_left--;
      end else
        rsp_ready_next = (knobs.rsp_hold == 0) && (below(100) >= knobs.rsp_low_pct);
      ack_ready_next = (knobs.ack_hold == 0) && (below(100) >= knobs.ack_low_pct);
    end

    owed = 0;
    for (int i = 0; i < rec_n; i++)
      if (rec_state[i] != ST_MAYBE && rec_state[i] != ST_GONE)
        owed++;
    status <= '{expected: expected_psn, next_rsp: next_rsp, phase: phase, beats: beats, lines: lines, gets: gets,
                dups: dups, dup_drops: dup_drops, replays: replays, buffer_replays: buffer_replays, drops: drops,
                naks: naks, last_ack: last_ack, records: owed, nak_pending: nak_n, errors: errors, held: state, offered: offered,
                header_busy: header_busy, sweep_left: sweep_on ? expected_psn - sweep_next : 0,
                aged: aged_refetches};
  end

  initial begin
    get_valid = 0;
    get_hdr = '0;
    rsp_ready = 0;
    ack_ready = 0;
  end

  // Drive inputs half a core cycle after the edge
  always @(negedge clk_core) begin
    get_valid <= header_busy;
    get_hdr <= header;
    rsp_ready <= rsp_ready_next;
    ack_ready <= ack_ready_next;
  end

endmodule
