// Memory fabric model and request checker
module rgr_tb_fabric
  import rgr_tb_pkg::*;
(
  input  logic clk_core,
  input  int core_cycle,
  input  logic judge,
  input  logic rst_n,
  input  logic rst_low_q,
  input  logic [63:0] seed,
  input  fabric_knobs_t knobs,
  input  logic [7:0][31:0] phase,
  input  logic [7:0][31:0] taken,
  input  logic [7:0] soft_window,

  input  logic fab_req_valid,
  output logic fab_req_ready,
  input  logic [40:0] fab_req_addr,
  input  logic [21:0] fab_req_tag,
  output logic fab_rsp_valid,
  output logic [21:0] fab_rsp_tag,
  output logic [1023:0] fab_rsp_data,

  output fabric_status_t status,
  output logic [7:0][31:0] old_outstanding,
  output logic [7:0][31:0] live_outstanding,
  output logic [7:0][31:0] port_requests,
  output line_event_t line_event
);

  localparam int CAPACITY = 2048;
  localparam int SLOTS = 512;
  localparam int NEVER = -1000000;
  localparam int HISTORY = 4096;

  // The age rules fetch a line again only after 8,192 port cycles, and a
  // port cycle is at least four core cycles.
  localparam int AGE_CYCLES = 4 * 8192;

  logic [63:0] rng;
  bit seeded = 0;
  int errors = 0;

  // requests not yet returned
  int count = 0;
  int sequence_number = 0;
  logic [40:0] entry_address [CAPACITY];
  logic [21:0] entry_tag [CAPACITY];
  int entry_due [CAPACITY];
  int entry_sequence [CAPACITY];
  int entry_taken [CAPACITY];
  bit entry_stale [CAPACITY];
  int entry_port [CAPACITY];
  int entry_phase [CAPACITY];
  bit entry_pass [CAPACITY];
  int last_due [8];

  // requests of a held port that are returned anyway, counted per port
  int pass_left [8];

  // the return on the pins this cycle
  bit return_valid = 0;
  logic [40:0] return_address;
  logic [21:0] return_tag;
  bit return_stale = 0;
  bit return_guarded = 0;
  int return_port = 0;
  int return_phase = 0;
  int return_taken = 0;
  bit ready_next = 1;

  // slot use in the current epoch
  bit slot_busy [SLOTS];
  bit slot_written [SLOTS];
  int evictions = 0;
  int slot_free_time [SLOTS];
  bit have_last_grant = 0;
  int last_grant_slot = 0;
  int last_grant_time = 0;
  int ring_reports = 0;

  // tag layout
  localparam int index_bits = rgr_pkg::INDEX_BITS;
  bit epoch_known = 0;
  int epoch = 0;
  bit previous_epoch_known = 0;
  int previous_epoch = 0;
  int epoch_history [8];
  int epoch_reset [8];
  int epochs_seen = 0;

  // held request
  bit request_wait = 0;
  logic [40:0] request_address_q;
  logic [21:0] request_tag_q;

  int requests = 0;
  int stale_after = 0;
  int stale_during = 0;
  int lat_seen_min = 1 << 30;
  int lat_seen_max = 0;
  int per_port_requests [8];
  int per_port_phase [8];
  int reset_events = 0;
  int reset_handled = 0;
  int tag_reports = 0;

  // line held by each slot, and the slot of each port's latest fetch of a PSN
  bit owner_valid [SLOTS];
  int owner_port [SLOTS];
  int owner_phase [SLOTS];
  int owner_psn [SLOTS];
  bit line_seen [8][HISTORY];
  int line_epoch [8][HISTORY];
  int line_slot [8][HISTORY];
  bit line_lost [8][HISTORY];
  int line_grant [8][HISTORY];
  int line_grant_cycle [8][HISTORY];
  int line_fetches [8][HISTORY];
  int refetch_reports = 0;

  // request-to-return time of each port's latest return, in core cycles
  int last_latency [8];
  int window_min [8];
  int window_max [8];
  line_event_t event_next;

  function automatic void fail(string message);
    errors++;
    if (errors <= 12)
      $display("BENCH FAIL [%0t] fabric cycle %0d: %s", $realtime, core_cycle, message);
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

  function automatic int tag_slot(logic [21:0] tag);
    return int'((tag >> (index_bits + 3)) & 22'h1FF);
  endfunction

  function automatic int tag_epoch(logic [21:0] tag);
    return int'(tag >> (index_bits + 12));
  endfunction

  // Index and port fields of the tag
  function automatic void check_tag_fields(logic [21:0] tag, int port, int psn);
    logic [21:0] mask;
    mask = (22'h1 << index_bits) - 1;
    if ((tag & mask) != (22'(psn) & mask) || ((tag >> index_bits) & 22'h7) != 22'(port)) begin
      tag_reports++;
      if (tag_reports <= 3)
        fail($sformatf("tag %06h for port %0d PSN %0d: index or port field wrong", tag, port, psn));
    end
  endfunction

  function automatic string ordinal(int number);
    if (number % 100 >= 11 && number % 100 <= 13)
      return "th";
    case (number % 10)
      1: return "st";
      2: return "nd";
      3: return "rd";
      default: return "th";
    endcase
  endfunction

  // A line is fetched again only after the slot of its previous fetch was
  // granted again, or once an age rule may apply: a duplicate is replayed
  // while its slot holds the line, a delivery is evicted only by a later
  // grant of its slot, and a cancelled request keeps its slot.
  function automatic void track_line(int port, int line_phase, int psn, int slot);
    int h;
    int old;
    h = psn % HISTORY;
    if (line_seen[port][h] && line_epoch[port][h] == line_phase) begin
      line_fetches[port][h]++;
      if (!line_lost[port][h] && core_cycle - line_grant_cycle[port][h] < AGE_CYCLES) begin
        refetch_reports++;
        if (refetch_reports <= 3)
          fail($sformatf("port %0d PSN %0d fetched for the %0d%s time although slot %0d of its last fetch (cycle %0d) was not granted again",
                         port, psn, line_fetches[port][h], ordinal(line_fetches[port][h]), line_slot[port][h],
                         line_grant_cycle[port][h]));
      end
      event_next.refetch = 1;
    end else
      line_fetches[port][h] = 1;
    event_next.fetch = 1;
    event_next.port = port;
    event_next.psn = psn;
    event_next.phase = line_phase;
    event_next.cycle = core_cycle;

    // the slot's previous line is lost to its port
    if (owner_valid[slot]) begin
      old = owner_psn[slot] % HISTORY;
      if (line_seen[owner_port[slot]][old] && line_epoch[owner_port[slot]][old] == owner_phase[slot] &&
          line_slot[owner_port[slot]][old] == slot && !line_lost[owner_port[slot]][old]) begin
        line_lost[owner_port[slot]][old] = 1;
        event_next.evict = 1;
        event_next.evict_port = owner_port[slot];
        event_next.evict_psn = owner_psn[slot];
        event_next.evict_phase = owner_phase[slot];
      end
    end
    owner_valid[slot] = 1;
    owner_port[slot] = port;
    owner_phase[slot] = line_phase;
    owner_psn[slot] = psn;
    line_seen[port][h] = 1;
    line_epoch[port][h] = line_phase;
    line_slot[port][h] = slot;
    line_grant[port][h] = requests;
    line_grant_cycle[port][h] = core_cycle;
    line_lost[port][h] = 0;
  endfunction

  // Check one request taken at this edge and queue its return
  function automatic void take_request(logic [40:0] address, logic [21:0] tag);
    int port;
    int psn;
    int line_phase;
    int salt;
    int slot;
    int latency;
    int due;
    port = address_port(address);
    psn = address_psn(address);
    line_phase = address_phase(address);
    salt = address_salt(address);
    requests++;

    // address: a line that this port took, from its own get
    if (salt != 0)
      fail($sformatf("request for address %011h, the address field of a header that must not be fetched", address));
    else if (line_phase == int'(phase[port][7:0])) begin
      if (psn >= int'(taken[port]))
        fail($sformatf("request for port %0d PSN %0d, which the port has not taken (E %0d)", port, psn, taken[port]));
      per_port_requests[port]++;
    end else if (!(soft_window[port] && line_phase == ((int'(phase[port]) + 255) % 256)))
      fail($sformatf("request for port %0d PSN %0d of an earlier reset (phase %0d, now %0d)", port, psn, line_phase,
                     phase[port][7:0]));

    // tag: index, port, epoch and slot
    if (salt == 0)
      check_tag_fields(tag, port, psn);
    begin
      if (!epoch_known) begin
        epoch = tag_epoch(tag);
        epoch_known = 1;
        epochs_seen++;
        if (previous_epoch_known && epoch == previous_epoch)
          fail($sformatf("tag epoch %0d did not change across rst_n", epoch));

        // a three-bit epoch that advances at every rst_n repeats only after eight
        for (int back = 1; back < 8 && back < epochs_seen; back++)
          if (epoch_history[(epochs_seen - back) % 8] == epoch &&
              reset_handled - epoch_reset[(epochs_seen - back) % 8] < 8)
            fail($sformatf("tag epoch %0d repeats the epoch of %0d resets before", epoch,
                           reset_handled - epoch_reset[(epochs_seen - back) % 8]));
        epoch_history[epochs_seen % 8] = epoch;
        epoch_reset[epochs_seen % 8] = reset_handled;
      end else if (tag_epoch(tag) != epoch)
        fail($sformatf("tag epoch %0d differs from %0d within one reset", tag_epoch(tag), epoch));
      slot = tag_slot(tag);
      if (slot_busy[slot])
        fail($sformatf("slot %0d granted again before its return was written", slot));
      if (have_last_grant) begin
        for (int x = (last_grant_slot + 1) % SLOTS; x != slot; x = (x + 1) % SLOTS) begin
          if (!slot_busy[x] && slot_free_time[x] < last_grant_time - 16) begin
            ring_reports++;
            if (ring_reports <= 3)
              fail($sformatf("slot %0d skipped between grants of slots %0d and %0d although free since cycle %0d", x,
                             last_grant_slot, slot, slot_free_time[x]));
            break;
          end
        end
      end
      have_last_grant = 1;
      last_grant_slot = slot;
      last_grant_time = core_cycle;
      if (slot_written[slot])
        evictions++;
      slot_busy[slot] = 1;
      if (salt == 0 && line_phase == int'(phase[port][7:0]))
        track_line(port, line_phase, psn, slot);
    end

    // schedule the return
    // a fixed latency for each port when lat_step is set
    if (knobs.lat_step != 0)
      latency = knobs.lat_min + port * knobs.lat_step;
    else
      latency = knobs.lat_min + below(knobs.lat_max - knobs.lat_min + 1);
    if (latency < 1)
      latency = 1;
    due = core_cycle + latency;
    if (knobs.in_order != 0 && due <= last_due[port])
      due = last_due[port] + 1;
    last_due[port] = due;
    if (count >= CAPACITY) begin
      fail("fabric model full");
      return;
    end
    entry_address[count] = address;
    entry_tag[count] = tag;
    entry_due[count] = due;
    entry_sequence[count] = sequence_number;
    entry_taken[count] = core_cycle;
    entry_stale[count] = 0;
    entry_port[count] = port;
    entry_phase[count] = line_phase;
    entry_pass[count] = pass_left[port] > 0;
    if (pass_left[port] > 0)
      pass_left[port]--;
    sequence_number++;
    count++;
  endfunction

  function automatic bit eligible(int i);
    if (entry_due[i] > core_cycle + 1)
      return 0;
    if (knobs.hold_ports[entry_port[i]] && !entry_pass[i])
      return 0;
    if (entry_stale[i] && knobs.stale_guard != 0)
      return 0;
    return 1;
  endfunction

  // Pick the return for the next edge: earliest due first, or any due one
  function automatic int pick_return();
    int best;
    int ready_count;
    int choice;
    best = -1;
    if (knobs.in_order != 0) begin
      for (int i = 0; i < count; i++)
        if (eligible(i) && (best < 0 || entry_due[i] < entry_due[best] ||
            (entry_due[i] == entry_due[best] && entry_sequence[i] < entry_sequence[best])))
          best = i;
      return best;
    end
    ready_count = 0;
    for (int i = 0; i < count; i++)
      if (eligible(i))
        ready_count++;
    if (ready_count == 0)
      return -1;
    choice = below(ready_count);
    for (int i = 0; i < count; i++) begin
      if (eligible(i)) begin
        if (choice == 0)
          return i;
        choice--;
      end
    end
    return -1;
  endfunction

  function automatic void remove_entry(int i);
    count--;
    entry_address[i] = entry_address[count];
    entry_tag[i] = entry_tag[count];
    entry_due[i] = entry_due[count];
    entry_sequence[i] = entry_sequence[count];
    entry_taken[i] = entry_taken[count];
    entry_stale[i] = entry_stale[count];
    entry_port[i] = entry_port[count];
    entry_phase[i] = entry_phase[count];
    entry_pass[i] = entry_pass[count];
  endfunction

  // List the requests still outstanding, for a report
  function automatic void dump();
    for (int i = 0; i < count && i < 16; i++)
      $display("  outstanding: port %0d phase %0d psn %0d tag %06h taken at cycle %0d, due %0d%s%s",
               entry_port[i], entry_phase[i], address_psn(entry_address[i]), entry_tag[i], entry_taken[i],
               entry_due[i], entry_stale[i] ? ", stale" : "", knobs.hold_ports[entry_port[i]] ? ", held" : "");
  endfunction

  always @(negedge rst_n)
    reset_events <= reset_events + 1;

  always @(posedge clk_core) begin
    int pick;
    int stale_count;
    if (!seeded) begin
      rng = seed ^ 64'hD1B5_4A32_D192_ED03;
      if (rng == 0)
        rng = 64'h1;
      seeded = 1;
      for (int s = 0; s < SLOTS; s++) begin
        slot_busy[s] = 0;
        slot_written[s] = 0;
        slot_free_time[s] = NEVER;
        owner_valid[s] = 0;
      end
      for (int p = 0; p < 8; p++) begin
        last_latency[p] = 0;
        window_min[p] = 1 << 30;
        window_max[p] = 0;
        for (int h = 0; h < HISTORY; h++)
          line_seen[p][h] = 0;
        last_due[p] = 0;
        pass_left[p] = 0;
        per_port_requests[p] = 0;
        per_port_phase[p] = 0;
      end
    end

    // rst_n: outstanding requests become stale, slots and epoch start again
    if (reset_events != reset_handled) begin
      reset_handled = reset_events;
      for (int i = 0; i < count; i++)
        entry_stale[i] = 1;

      // the return on the pins at this edge arrives in reset, so it is dropped too
      if (return_valid)
        return_stale = 1;

      for (int s = 0; s < SLOTS; s++) begin
        slot_busy[s] = 0;
        slot_written[s] = 0;
        slot_free_time[s] = NEVER;
        owner_valid[s] = 0;
      end
      evictions = 0;
      have_last_grant = 0;
      if (epoch_known) begin
        previous_epoch = epoch;
        previous_epoch_known = 1;
      end
      epoch_known = 0;
      request_wait = 0;
      requests = 0;
      stale_after = 0;
      stale_during = 0;
    end

    // count requests per port since that port's last reset
    for (int p = 0; p < 8; p++) begin
      if (per_port_phase[p] != int'(phase[p])) begin
        per_port_phase[p] = int'(phase[p]);
        per_port_requests[p] = 0;
      end
    end

    // the return on the pins is taken at this edge
    if (return_valid) begin
      if (return_stale) begin
        if (rst_n && !return_guarded)
          stale_after++;
        else
          stale_during++;
      end else begin
        slot_busy[tag_slot(return_tag)] = 0;
        slot_written[tag_slot(return_tag)] = 1;
        slot_free_time[tag_slot(return_tag)] = core_cycle;
      end
      if (!return_stale) begin
        last_latency[return_port] = core_cycle - return_taken;
        if (core_cycle - return_taken < window_min[return_port])
          window_min[return_port] = core_cycle - return_taken;
        if (core_cycle - return_taken > window_max[return_port])
          window_max[return_port] = core_cycle - return_taken;
        if (core_cycle - return_taken < lat_seen_min)
          lat_seen_min = core_cycle - return_taken;
        if (core_cycle - return_taken > lat_seen_max)
          lat_seen_max = core_cycle - return_taken;
      end
      return_valid = 0;
    end

    // requests
    event_next = '0;
    // no request at any edge while rst_n is low, the first one included
    if (judge && !rst_n && fab_req_valid)
      fail(rst_low_q ? "fab_req_valid while rst_n is asserted" :
           $sformatf("fab_req_valid at the first clk_core edge after rst_n fell (fab_req_ready %0d)", fab_req_ready));
    if (judge && rst_n && rst_low_q == 0) begin
      if (request_wait && (!fab_req_valid || fab_req_addr != request_address_q || fab_req_tag != request_tag_q))
        fail("fabric request changed or withdrawn before fab_req_ready");
      request_wait = fab_req_valid && !fab_req_ready;
      request_address_q = fab_req_addr;
      request_tag_q = fab_req_tag;
      if (fab_req_valid && fab_req_ready)
        take_request(fab_req_addr, fab_req_tag);
    end

    // choose the return for the next edge
    pick = pick_return();
    if (pick >= 0) begin
      return_valid = 1;
      return_address = entry_address[pick];
      return_tag = entry_tag[pick];
      return_stale = entry_stale[pick];
      return_guarded = knobs.stale_guard != 0;
      return_port = entry_port[pick];
      return_phase = entry_phase[pick];
      return_taken = entry_taken[pick];
      remove_entry(pick);
    end
    ready_next = below(100) >= knobs.ready_low_pct;

    // export counts; a return on the pins still counts as outstanding
    stale_count = 0;
    begin
      int old_count [8];
      int live_count [8];
      for (int p = 0; p < 8; p++) begin
        old_count[p] = 0;
        live_count[p] = 0;
      end
      for (int i = 0; i < count; i++) begin
        if (entry_stale[i])
          stale_count++;
        else if (entry_phase[i] != int'(phase[entry_port[i]][7:0]))
          old_count[entry_port[i]]++;
        else
          live_count[entry_port[i]]++;
      end
      if (return_valid && !return_stale && return_phase != int'(phase[return_port][7:0]))
        old_count[return_port]++;
      else if (return_valid && !return_stale)
        live_count[return_port]++;
      for (int p = 0; p < 8; p++) begin
        old_outstanding[p] <= 32'(old_count[p]);
        live_outstanding[p] <= 32'(live_count[p]);
        port_requests[p] <= 32'(per_port_requests[p]);
      end
    end
    line_event <= event_next;
    status <= '{requests: requests, outstanding: count - stale_count + ((return_valid && !return_stale) ? 1 : 0),
                stale_outstanding: stale_count, stale_after: stale_after, stale_during: stale_during,
                index_bits: index_bits, epoch: epoch, epochs_seen: epochs_seen, lat_seen_min: lat_seen_min,
                lat_seen_max: lat_seen_max, evictions: evictions, errors: errors};
  end

  initial begin
    line_event = '0;
    fab_req_ready = 0;
    fab_rsp_valid = 0;
    fab_rsp_tag = '0;
    fab_rsp_data = '0;
  end

  // Drive the return and fab_req_ready half a cycle after the edge
  always @(negedge clk_core) begin
    fab_req_ready <= ready_next;
    if (return_valid) begin
      fab_rsp_valid <= 1;
      fab_rsp_tag <= return_tag;
      fab_rsp_data <= line_data(return_address);
    end else begin
      fab_rsp_valid <= 0;
      if (knobs.junk_idle != 0) begin
        fab_rsp_tag <= 22'(random32());
        fab_rsp_data <= {16{random32(), random32()}};
      end
    end
  end

endmodule
