// Slot allocator
module rgr_alloc
  import rgr_pkg::*;
#(
  localparam int EPOCH_BITS = TAG_BITS - SLOT_BITS - PORT_BITS - INDEX_BITS
) (
  input  logic                                 clk,
  input  logic                                 core_rst_n,
  input  logic                                 scan_en,
  input  logic                                 pause,
  input  logic [PORTS-1:0]                     port_reset,
  input  logic [EPOCH_BITS-1:0]                epoch,
  input  logic                                 epoch_ready,

  // newest fabric request of each port, held at its partition edge
  input  logic [PORTS-1:0]                     request_push,
  input  logic [PORTS-1:0][ADDR_BITS-1:0]      request_addr,
  input  logic [PORTS-1:0][INDEX_BITS-1:0]     request_index,

  // fabric request pins
  output logic                                 fab_req_valid,
  input  logic                                 fab_req_ready,
  output logic [ADDR_BITS-1:0]                 fab_req_addr,
  output logic [TAG_BITS-1:0]                  fab_req_tag,

  // buffer writes
  input  logic                                 write_valid,
  input  logic [SLOT_BITS-1:0]                 write_slot,
  input  logic [PORT_BITS-1:0]                 write_port,

  // grant stage, one cycle ahead of the grant event bus
  output logic                                 grant_next_valid,
  output logic [SLOT_BITS-1:0]                 grant_next_slot,

  // grant event bus
  output logic                                 grant_valid,
  output logic [PORT_BITS-1:0]                 grant_port,
  output logic [INDEX_BITS-1:0]                grant_index,
  output logic [SLOT_BITS-1:0]                 grant_slot,
  output logic [GEN_BITS-1:0]                  grant_gen,

  // eviction event bus
  output logic                                 evict_valid,
  output logic [PORT_BITS-1:0]                 evict_port,
  output logic [SLOT_BITS-1:0]                 evict_slot,

  // generation and busy checks for the delivery engines
  input  logic [PORTS-1:0]                     check_req,
  input  logic [PORTS-1:0][SLOT_BITS-1:0]      check_slot,
  input  logic [PORTS-1:0][GEN_BITS-1:0]       check_gen,
  output logic [PORTS-1:0]                     check_issue,
  output logic [PORTS-1:0]                     check_done,
  output logic [PORTS-1:0]                     check_evicted,
  output logic [PORTS-1:0]                     check_busy,

  // returns still to come, per port
  output logic [PORTS-1:0]                     outstanding_zero
);

  // Set once the reset has acted; the checks below judge nothing before it.
  // Only the checks read it, so synthesis removes it with them.
  logic reset_seen;

  localparam int FREE_DEPTH = 4;
  localparam int OUT_DEPTH = 3;
  localparam int RING_DEPTH = OUT_DEPTH - 1;
  localparam int OUT_BITS = $clog2(OUT_DEPTH + 1);
  localparam int REQUEST_BITS = ADDR_BITS + TAG_BITS;
  localparam int CHECK_PORTS = 2;
  localparam int CHECK_BITS = $clog2(CHECK_PORTS);
  localparam int CHECK_ROWS = SLOTS / CHECK_PORTS;
  localparam int COUNT_BITS = SLOT_BITS + 1;

  // Pick the lowest requester
  function automatic logic [PORTS-1:0] lowest(input logic [PORTS-1:0] requests);
    logic [PORTS-1:0] below;
    below[0] = 1'b0;
    for (int port = 1; port < PORTS; port++) begin
      below[port] = below[port-1] | requests[port-1];
    end
    return requests & ~below;
  endfunction

  // Pick the first requester after the last one granted
  // The ports above the last grant are kept as a mask, so the pick is two
  // priority encoders side by side.
  function automatic logic [PORTS-1:0] round_robin(input logic [PORTS-1:0] requests,
                                                   input logic [PORTS-1:0] above);
    logic [PORTS-1:0] upper;
    upper = requests & above;
    return (|upper) ? lowest(upper) : lowest(requests);
  endfunction

  function automatic logic [PORT_BITS-1:0] encode_port(input logic [PORTS-1:0] onehot);
    logic [PORT_BITS-1:0] number;
    number = '0;
    for (int port = 0; port < PORTS; port++) begin
      if (onehot[port]) begin
        number = number | PORT_BITS'(port);
      end
    end
    return number;
  endfunction

  // registered copies of the resets
  logic                            rst_n;
  logic [PORTS-1:0]                reset;

  // slot tables
  logic [SLOTS-1:0]                busy;
  logic [SLOTS-1:0]                busy_set;
  logic [SLOTS-1:0]                busy_clear;

  // ring and free-slot queue
  logic [SLOT_BITS-1:0]            ring_slot;
  logic [GEN_BITS-1:0]             ring_lap;
  logic                            ring_first;
  logic                            ring_advance;
  logic                            look_valid;
  logic                            look_busy;
  logic                            look_first;
  logic [SLOT_BITS-1:0]            look_slot;
  logic [GEN_BITS-1:0]             look_gen;
  logic                            free_push;
  logic                            free_pop;
  logic [FREE_DEPTH-1:0]           free_valid;
  logic [FREE_DEPTH-1:0][SLOT_BITS-1:0] free_slot;
  logic [FREE_DEPTH-1:0][GEN_BITS-1:0]  free_gen;
  logic [FREE_DEPTH-1:0]           free_first;
  logic [FREE_DEPTH-1:0]           free_shifted;
  logic [FREE_DEPTH-1:0]           free_write;

  // requests held beside the arbiter, two per port
  logic [PORTS-1:0][1:0]           held_count;
  logic [PORTS-1:0]                request_valid;
  logic [PORTS-1:0]                request_take;
  logic [PORTS-1:0]                queue_write;
  logic [PORTS-1:0]                queue_read;
  logic [PORTS-1:0][ADDR_BITS-1:0] queue_addr;
  logic [PORTS-1:0][INDEX_BITS-1:0] queue_index;

  // arbitration
  logic [PORTS-1:0]                eligible;
  logic [PORTS-1:0]                other_group;
  logic [PORTS-1:0]                last_group;
  logic [PORTS-1:0]                pick;
  logic [PORTS-1:0]                last_above;
  logic                            parity_ok;
  logic                            out_space;
  logic                            grant;

  // grant stage, which also selects the granted request's fields
  logic                            grant1_valid;
  logic [PORTS-1:0]                grant1_pick;
  logic [PORT_BITS-1:0]            grant1_port;
  logic [ADDR_BITS-1:0]            pick_addr;
  logic [INDEX_BITS-1:0]           pick_index;
  logic [SLOT_BITS-1:0]            grant1_slot;
  logic [GEN_BITS-1:0]             grant1_gen;
  logic                            grant1_first;

  // metadata stage
  logic                            grant2_valid;
  logic [PORT_BITS-1:0]            grant2_port;
  logic [INDEX_BITS-1:0]           grant2_index;
  logic [SLOT_BITS-1:0]            grant2_slot;
  logic [GEN_BITS-1:0]             grant2_gen;
  logic                            grant2_first;
  logic [1:0]                      meta_read;
  logic [1:0]                      meta_write;
  logic [1:0]                      meta_enable;
  logic [1:0][63:0]                meta_rdata;
  logic [1:0][ROW_BITS-1:0]        meta_address;
  logic [63:0]                     meta_wdata;
  logic [PORT_BITS-1:0]            owner_port;

  // fabric request queue: a register on the pins behind a two-entry ring
  logic [REQUEST_BITS-1:0]         grant1_request;
  logic                            out_valid;
  logic [REQUEST_BITS-1:0]         out_data;
  logic                            out_pop;
  logic                            out_load;
  logic                            out_clock;
  logic [RING_DEPTH-1:0][REQUEST_BITS-1:0] ring_data;
  logic [1:0]                      ring_count;
  logic                            ring_write_pointer;
  logic                            ring_read_pointer;
  logic                            ring_push;
  logic                            ring_pop;

  // outstanding returns
  logic [PORTS-1:0][COUNT_BITS-1:0] outstanding;
  logic [PORTS-1:0]                count_up;
  logic [PORTS-1:0]                count_down;

  // check ports
  logic [PORTS-1:0]                        selected;
  logic [CHECK_PORTS-1:0]                  select_valid;
  logic [CHECK_PORTS-1:0][PORT_BITS-1:0]   select_id;
  logic [CHECK_PORTS-1:0][PORTS-1:0]       select_pick;
  logic [CHECK_PORTS-1:0][PORTS-1:0]      select_above;
  logic [CHECK_PORTS-1:0]                  fetch_valid;
  logic [CHECK_PORTS-1:0][PORT_BITS-1:0]   fetch_id;
  logic [CHECK_PORTS-1:0][SLOT_BITS-CHECK_BITS-1:0] fetch_row;
  logic [CHECK_PORTS-1:0][GEN_BITS-1:0]    fetch_gen;
  logic [CHECK_PORTS-1:0]                  result_valid;
  logic [CHECK_PORTS-1:0][PORT_BITS-1:0]   result_id;
  logic [CHECK_PORTS-1:0]                  result_stale;
  logic [CHECK_PORTS-1:0]                  result_busy;

  // checks that read the metadata
  logic [PORTS-1:0]                        slow_pending;
  logic [PORTS-1:0]                        slow_next;
  logic [PORTS-1:0]                        slow_busy;
  logic [PORTS-1:0]                        slow_pick;
  logic [PORTS-1:0]                        slow_above;
  logic                                    slow_active;
  logic                                    slow_loaded;
  logic                                    slow_read;
  logic                                    slow_data;
  logic [PORT_BITS-1:0]                    slow_engine;
  logic [SLOT_BITS-1:0]                    slow_slot;
  logic [GEN_BITS-1:0]                     slow_gen;
  logic                                    slow_done;
  logic                                    slow_evicted;

  // Copy the resets
  // Each copy follows its source by one cycle, which keeps the synchronizer's
  // net and the soft-reset register off the arbiter's paths.
  (* keep *)
  always_ff @(posedge clk) begin
    rst_n <= core_rst_n;
    reset <= port_reset;
  end

  // Walk the ring
  // The walk looks one slot ahead per cycle and queues the free ones with
  // their lap. Only grants set busy bits, and they take slots from behind the
  // walk, so a queued slot stays free until its grant.
  assign ring_advance = !free_valid[FREE_DEPTH-1] && !(free_valid[FREE_DEPTH-2] && look_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_slot <= '0;
      ring_lap <= '0;
      ring_first <= 1'b1;
      look_valid <= 1'b0;
    end else begin
      look_valid <= ring_advance;
      if (ring_advance) begin
        ring_slot <= ring_slot + 1'b1;
        if (ring_slot == SLOT_BITS'(SLOTS - 1)) begin
          ring_lap <= ring_lap + 1'b1;
          ring_first <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    look_slot <= ring_slot;
    look_gen <= ring_lap;
    look_first <= ring_first;
    look_busy <= busy[ring_slot];
  end

  // Queue the free slots
  assign free_push = look_valid && !look_busy;
  assign free_pop = grant;

  always_comb begin
    free_shifted = free_pop ? (free_valid >> 1) : free_valid;
  end

  always_comb begin
    for (int entry = 0; entry < FREE_DEPTH; entry++) begin
      free_write[entry] = free_push && !free_shifted[entry]
                          && (entry == 0 || free_shifted[entry-1]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_valid <= '0;
    end else begin
      free_valid <= free_shifted | free_write;
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < FREE_DEPTH; entry++) begin
      if (free_write[entry]) begin
        free_slot[entry] <= look_slot;
        free_gen[entry] <= look_gen;
        free_first[entry] <= look_first;
      end else if (free_pop && entry < FREE_DEPTH - 1) begin
        free_slot[entry] <= free_slot[(entry + 1) % FREE_DEPTH];
        free_gen[entry] <= free_gen[(entry + 1) % FREE_DEPTH];
        free_first[entry] <= free_first[(entry + 1) % FREE_DEPTH];
      end
    end
  end

  // Queue two requests for each port
  // The port channel holds its newest request and reports the push one cycle
  // after it, and the queue copies the fields at the end of that cycle, when
  // the occupancy counts it. The grant stage reads the oldest entry, and the
  // read pointer moves at the end of that cycle. A popped entry keeps its
  // fields until the next push into it, which the port's credits place long
  // after the grant stage has read them.
  for (genvar port = 0; port < PORTS; port++) begin : g_held
    logic [FQ_CREDITS-1:0][ADDR_BITS-1:0]  entry_addr;
    logic [FQ_CREDITS-1:0][INDEX_BITS-1:0] entry_index;

    always_ff @(posedge clk) begin
      if (reset[port]) begin
        held_count[port] <= '0;
        queue_write[port] <= 1'b0;
        queue_read[port] <= 1'b0;
      end else begin
        held_count[port] <= held_count[port] + 2'(request_push[port]) - 2'(request_take[port]);
        if (request_push[port]) begin
          queue_write[port] <= !queue_write[port];
        end
        if (grant1_valid && grant1_pick[port]) begin
          queue_read[port] <= !queue_read[port];
        end
      end
    end

    for (genvar entry = 0; entry < FQ_CREDITS; entry++) begin : g_entry
      logic entry_clock;

      rgr_clock_gate u_gate (
        .clk(clk),
        .enable(request_push[port] && queue_write[port] == entry[0]),
        .test_enable(scan_en),
        .gated_clk(entry_clock)
      );

      always_ff @(posedge entry_clock) begin
        entry_addr[entry] <= request_addr[port];
        entry_index[entry] <= request_index[port];
      end
    end

    assign queue_addr[port] = entry_addr[queue_read[port]];
    assign queue_index[port] = entry_index[queue_read[port]];
    assign request_valid[port] = held_count[port] != '0;

    // Check the fabric request credits
    assert property (@(posedge clk) disable iff (!reset_seen || reset[port])
                     request_push[port] |-> (held_count[port] < 2'(FQ_CREDITS) || request_take[port]));
  end

  // Arbitrate among the ports
  // Grants stop while the divider is held, and already from the cycle that
  // samples an out-of-phase div_sync. Grants in flight then reach the eviction
  // bus before the hold starts, so that a stretched port cycle collects no more
  // evictions for a port than its four lanes launch.
  // Consecutive grants must use opposite metadata macros, because the grant in
  // the metadata stage writes the macro that the next grant would read.
  // Grants alternate bank groups, so eight ports taken strictly in turn would
  // keep each port's lines in one group. With latency jitter the returns then
  // write one group in runs while the lines waiting for bank reads sit in that
  // same group. The round robin therefore prefers the ports whose last grant
  // went to the other group.
  assign eligible = request_valid & ~reset;
  assign other_group = eligible & (last_group ^ {PORTS{free_slot[0][0]}});
  assign pick = (|other_group) ? round_robin(other_group, last_above) : round_robin(eligible, last_above);
  assign parity_ok = !(grant1_valid && free_slot[0][0] == grant1_slot[0]);
  assign out_space = 3'(out_valid) + 3'(ring_count) + 3'(grant1_valid) < 3'(OUT_DEPTH);
  assign grant = rst_n && epoch_ready && !pause && free_valid[0] && parity_ok && out_space
                 && !slow_active && |eligible;
  assign request_take = grant ? pick : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant1_valid <= 1'b0;
      last_above <= '0;
      last_group <= '0;
    end else begin
      grant1_valid <= grant;
      if (grant) begin
        last_above <= ~((pick << 1) - PORTS'(1));
        last_group <= (last_group & ~pick) | (pick & {PORTS{free_slot[0][0]}});
      end
    end
  end

  always_ff @(posedge clk) begin
    grant1_pick <= pick;
    grant1_port <= encode_port(pick);
    grant1_slot <= free_slot[0];
    grant1_gen <= free_gen[0];
    grant1_first <= free_first[0];
  end

  // Select the granted request's fields
  // The arbiter registers its one-hot pick, so this select has a cycle of its
  // own.
  always_comb begin
    pick_addr = '0;
    pick_index = '0;
    for (int port = 0; port < PORTS; port++) begin
      pick_addr = pick_addr | (queue_addr[port] & {ADDR_BITS{grant1_pick[port]}});
      pick_index = pick_index | (queue_index[port] & {INDEX_BITS{grant1_pick[port]}});
    end
  end

  // Mark the slot busy until its return is written
  always_comb begin
    busy_set = '0;
    busy_clear = '0;
    busy_set[grant1_slot] = grant1_valid;
    busy_clear[write_slot] = write_valid;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= '0;
    end else begin
      busy <= (busy | busy_set) & ~busy_clear;
    end
  end

  // Read the old owner, then write the new one
  // A generation check that needs the metadata reads it when the grants
  // have drained from its macro.
  assign slow_read = slow_active && slow_loaded && !slow_data
                     && !meta_read[slow_slot[0]] && !meta_write[slow_slot[0]];

  for (genvar macro = 0; macro < 2; macro++) begin : g_meta
    logic check_read;

    assign meta_read[macro] = grant1_valid && grant1_slot[0] == macro[0];
    assign meta_write[macro] = grant2_valid && grant2_slot[0] == macro[0];
    assign check_read = slow_read && slow_slot[0] == macro[0];
    assign meta_enable[macro] = meta_read[macro] || meta_write[macro] || check_read;

    always_comb begin
      if (meta_write[macro]) begin
        meta_address[macro] = grant2_slot[SLOT_BITS-1:1];
      end else if (meta_read[macro]) begin
        meta_address[macro] = grant1_slot[SLOT_BITS-1:1];
      end else begin
        meta_address[macro] = slow_slot[SLOT_BITS-1:1];
      end
    end
  end

  assign meta_wdata = 64'({grant2_port, grant2_index, grant2_gen});

  rgr_meta_ram u_meta_g0 (
    .clk(clk),
    .enable(meta_enable[0]),
    .write(meta_write[0]),
    .address(meta_address[0]),
    .write_data(meta_wdata),
    .read_data(meta_rdata[0])
  );

  rgr_meta_ram u_meta_g1 (
    .clk(clk),
    .enable(meta_enable[1]),
    .write(meta_write[1]),
    .address(meta_address[1]),
    .write_data(meta_wdata),
    .read_data(meta_rdata[1])
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant2_valid <= 1'b0;
    end else begin
      grant2_valid <= grant1_valid;
    end
  end

  always_ff @(posedge clk) begin
    grant2_port <= grant1_port;
    grant2_index <= pick_index;
    grant2_slot <= grant1_slot;
    grant2_gen <= grant1_gen;
    grant2_first <= grant1_first;
  end

  // Broadcast the grant
  // The grant stage goes out as well, so that the delivery engines can compare
  // their slots with the next grant a cycle ahead.
  assign grant_next_valid = rst_n && grant1_valid;
  assign grant_next_slot = grant1_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_valid <= 1'b0;
    end else begin
      grant_valid <= grant1_valid;
    end
  end

  always_ff @(posedge clk) begin
    grant_port <= grant1_port;
    grant_index <= pick_index;
    grant_slot <= grant1_slot;
    grant_gen <= grant1_gen;
  end

  // Broadcast the eviction of the old owner
  // In the first lap after reset no slot has been written, and the metadata
  // is unknown, so no eviction is sent. The ports need only the owner's
  // number and the slot, so the rest of the old record is not read out.
  assign owner_port = PORT_BITS'(meta_rdata[grant2_slot[0]] >> (INDEX_BITS + GEN_BITS));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evict_valid <= 1'b0;
    end else begin
      evict_valid <= grant2_valid && !grant2_first;
    end
  end

  always_ff @(posedge clk) begin
    evict_port <= owner_port;
    evict_slot <= grant2_slot;
  end

  // Queue the fabric requests
  // Three entries let grants continue while the request on the pins waits
  // one cycle for fab_req_ready: a register that drives the pins, and a ring
  // of two behind it. fab_req_ready reaches only the register's clock gate
  // and the ring's pointers. The queue takes the synchronizer's reset, which
  // clears out_valid at the next edge, and the synchronizer's output also
  // masks the pin, so that fab_req_valid is 0 from the fall of rst_n.
  assign grant1_request = {pick_addr, epoch, grant1_slot, grant1_port, pick_index};
  assign out_pop = out_valid && fab_req_ready;
  assign out_load = (!out_valid || fab_req_ready) && (ring_count != '0 || grant1_valid);
  assign ring_pop = out_load && ring_count != '0;
  assign ring_push = grant1_valid && !(out_load && ring_count == '0);

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      out_valid <= 1'b0;
      ring_count <= '0;
      ring_write_pointer <= 1'b0;
      ring_read_pointer <= 1'b0;
    end else begin
      out_valid <= out_load || (out_valid && !fab_req_ready);
      ring_count <= ring_count + 2'(ring_push) - 2'(ring_pop);
      if (ring_push) begin
        ring_write_pointer <= !ring_write_pointer;
      end
      if (ring_pop) begin
        ring_read_pointer <= !ring_read_pointer;
      end
    end
  end

  for (genvar entry = 0; entry < RING_DEPTH; entry++) begin : g_ring
    logic                    ring_clock;
    logic [REQUEST_BITS-1:0] stored;

    rgr_clock_gate u_gate (
      .clk(clk),
      .enable(ring_push && ring_write_pointer == entry[0]),
      .test_enable(scan_en),
      .gated_clk(ring_clock)
    );

    always_ff @(posedge ring_clock) begin
      stored <= grant1_request;
    end

    assign ring_data[entry] = stored;
  end

  // Load the pin register from the ring, or from the grant stage when the
  // ring is empty
  rgr_clock_gate u_out_gate (
    .clk(clk),
    .enable(out_load),
    .test_enable(scan_en),
    .gated_clk(out_clock)
  );

  always_ff @(posedge out_clock) begin
    out_data <= (ring_count != '0) ? ring_data[ring_read_pointer] : grant1_request;
  end

  assign fab_req_valid = out_valid & core_rst_n;
  assign {fab_req_addr, fab_req_tag} = out_data;

  // Count the returns still to come
  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      count_up[port] = grant1_valid && grant1_port == PORT_BITS'(port);
      count_down[port] = write_valid && write_port == PORT_BITS'(port);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= '0;
    end else begin
      for (int port = 0; port < PORTS; port++) begin
        if (count_up[port] && !count_down[port]) begin
          outstanding[port] <= outstanding[port] + 1'b1;
        end else if (count_down[port] && !count_up[port]) begin
          outstanding[port] <= outstanding[port] - 1'b1;
        end
      end
    end
  end

  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      outstanding_zero[port] = outstanding[port] == '0 && !count_up[port];
    end
  end

  // Serve the generation checks
  // Each check port reads the busy bits of half of the slots, chosen by the
  // slot's low bit. At full load consecutive grants alternate halves, so the
  // eight engines spread over the two ports, each asked about once in two
  // cycles. A check takes the engine's slot and generation one cycle after its
  // selection and reads the table in the next, and the engine watches grants
  // and writes from its capture on, so whatever the table misses in between
  // is seen on the buses.
  // Grants follow the ring, so a slot cannot have been granted again while
  // the ring has not passed it in a later lap than the request's generation.
  // Only a request older than that, which is rare, reads the generation from
  // the metadata.
  // The engines register their check requests, so an engine selected in the
  // last cycle still asks in this one and is left out.
  // The selections are also kept one-hot, so that the engines' issue flags,
  // which start their early bank reads, need no decoder.
  always_comb begin
    selected = '0;
    for (int share = 0; share < CHECK_PORTS; share++) begin
      selected = selected | select_pick[share];
    end
  end

  for (genvar share = 0; share < CHECK_PORTS; share++) begin : g_check
    logic [PORTS-1:0]                   requests;
    logic [PORTS-1:0]                   picked;
    logic [CHECK_ROWS-1:0]              half_busy;
    logic                               row_busy;
    logic [SLOT_BITS-1:0]               select_slot;
    logic [GEN_BITS-1:0]                lap_distance;
    logic                               passed;

    for (genvar row = 0; row < CHECK_ROWS; row++) begin : g_row
      assign half_busy[row] = busy[row*CHECK_PORTS + share];
    end

    always_comb begin
      for (int engine = 0; engine < PORTS; engine++) begin
        requests[engine] = check_req[engine] && !selected[engine]
                           && CHECK_BITS'(check_slot[engine]) == CHECK_BITS'(share);
      end
    end

    assign picked = round_robin(requests, select_above[share]);

    // Read the busy bit as an AND-OR of decoded selects
    always_comb begin
      row_busy = 1'b0;
      for (int row = 0; row < CHECK_ROWS; row++) begin
        if (fetch_row[share] == (SLOT_BITS-CHECK_BITS)'(row)) begin
          row_busy = row_busy | half_busy[row];
        end
      end
    end

    // Find whether the ring has passed the slot since the request's lap
    assign select_slot = {fetch_row[share], CHECK_BITS'(share)};
    assign lap_distance = ring_lap - fetch_gen[share];
    assign passed = !(lap_distance == '0 || (lap_distance == GEN_BITS'(1) && select_slot >= ring_slot));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        select_valid[share] <= 1'b0;
        select_pick[share] <= '0;
        select_above[share] <= '0;
        fetch_valid[share] <= 1'b0;
        result_valid[share] <= 1'b0;
      end else begin
        select_valid[share] <= |picked;
        select_pick[share] <= picked;
        if (|picked) begin
          select_above[share] <= ~((picked << 1) - PORTS'(1));
        end
        fetch_valid[share] <= select_valid[share];
        result_valid[share] <= fetch_valid[share];
      end
    end

    always_ff @(posedge clk) begin
      select_id[share] <= encode_port(picked);
      fetch_id[share] <= select_id[share];
      fetch_row[share] <= (SLOT_BITS-CHECK_BITS)'(check_slot[select_id[share]] >> CHECK_BITS);
      fetch_gen[share] <= check_gen[select_id[share]];
      result_id[share] <= fetch_id[share];
      result_stale[share] <= passed;
      result_busy[share] <= row_busy;
    end
  end

  // Hand the stale checks to the metadata reader
  // A port in reset drops its stale check, and the reader's answer for it is
  // not returned.
  always_comb begin
    slow_next = slow_pending;
    for (int share = 0; share < CHECK_PORTS; share++) begin
      if (result_valid[share] && result_stale[share]) begin
        slow_next[result_id[share]] = 1'b1;
      end
    end
    if (slow_done) begin
      slow_next[slow_engine] = 1'b0;
    end
    slow_next = slow_next & ~reset;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slow_pending <= '0;
    end else begin
      slow_pending <= slow_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int share = 0; share < CHECK_PORTS; share++) begin
      if (result_valid[share] && result_stale[share]) begin
        slow_busy[result_id[share]] <= result_busy[share];
      end
    end
  end

  // Read the metadata for one stale check at a time
  // Grants stop while the check waits, so that a macro becomes free within
  // two cycles. The check holds its slot and generation until it is done, and
  // they are taken one cycle after the pick.
  assign slow_pick = slow_active ? '0 : round_robin(slow_pending, slow_above);

  assign slow_done = slow_active && slow_data;
  assign slow_evicted = GEN_BITS'(meta_rdata[slow_slot[0]]) != slow_gen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slow_active <= 1'b0;
      slow_loaded <= 1'b0;
      slow_data <= 1'b0;
      slow_above <= '0;
    end else begin
      slow_data <= slow_read;
      if (slow_done) begin
        slow_active <= 1'b0;
        slow_loaded <= 1'b0;
      end else if (|slow_pick) begin
        slow_active <= 1'b1;
        slow_above <= ~((slow_pick << 1) - PORTS'(1));
      end else if (slow_active) begin
        slow_loaded <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (|slow_pick) begin
      slow_engine <= encode_port(slow_pick);
    end
    if (slow_active && !slow_loaded) begin
      slow_slot <= check_slot[slow_engine];
      slow_gen <= check_gen[slow_engine];
    end
  end

  // Return each engine's check from the port or the reader that served it
  always_comb begin
    check_issue = selected;
    check_done = '0;
    check_evicted = '0;
    check_busy = '0;
    for (int share = 0; share < CHECK_PORTS; share++) begin
      for (int engine = 0; engine < PORTS; engine++) begin
        if (result_valid[share] && !result_stale[share] && result_id[share] == PORT_BITS'(engine)) begin
          check_done[engine] = 1'b1;
          check_busy[engine] = result_busy[share];
        end
      end
    end
    for (int engine = 0; engine < PORTS; engine++) begin
      if (slow_done && slow_engine == PORT_BITS'(engine) && !reset[engine]) begin
        check_done[engine] = 1'b1;
        check_evicted[engine] = slow_evicted;
        check_busy[engine] = slow_busy[engine];
      end
    end
  end

  // Check the grant rules
  assert property (@(posedge clk) disable iff (!reset_seen || !rst_n) $onehot0(request_take));
  assert property (@(posedge clk) disable iff (!reset_seen || !rst_n) !(meta_read[0] && meta_write[0]));
  assert property (@(posedge clk) disable iff (!reset_seen || !rst_n) slow_read |-> slow_active);
  assert property (@(posedge clk) disable iff (!reset_seen || !rst_n) !(meta_read[1] && meta_write[1]));
  assert property (@(posedge clk) disable iff (!reset_seen || !rst_n) grant1_valid |-> !busy[grant1_slot]);
  assert property (@(posedge clk) disable iff (!reset_seen || !rst_n) write_valid |-> busy[write_slot]);
  assert property (@(posedge clk) disable iff (!reset_seen || !rst_n)
                   free_push |-> !(free_valid[FREE_DEPTH-1] && !free_pop));
  assert property (@(posedge clk) disable iff (!reset_seen || !rst_n)
                   ring_push |-> (ring_count < 2'(RING_DEPTH) || ring_pop));

  // Every flop, the reset's own register too, starts from an unknown value, so the
  // checks wait until the reset has been active once
  initial reset_seen = 1'b0;
  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end
endmodule
