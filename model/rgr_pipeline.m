-- Allocator, eviction and lookup pipeline

const
  -- One modelled slot and the slots of other ports that the ring passes
  -- before it comes back. A real lap takes at least 512 core cycles. The model
  -- needs a lap longer than the notice path, or a slot is granted twice while
  -- the notice of its first grant is still on the way.
  SLOTS: 1;
  GAP: 19;
  WINDOW: 2;
  GENERATIONS: 2;
  CREDITS: 2;
  LANES: 4;
  FILL_QUEUE: 3;
  BOUND: 16;
  PULSES: 1;

  -- One run checks the port's tables with its own traffic. The other loads
  -- the notice lanes with evictions and fills of lines in unmodelled slots.
  PORT_TRAFFIC: true;
  OTHER_LINES: false;

  -- Setting a switch to false brings back the fault that its rule closes
  HOLD_STOPS_WORK: true;
  FILL_QUEUE_USED: true;
  REFETCH_EVICTED_ENTRY: true;

type
  slot_t: 0..SLOTS-1;
  ring_t: 0..SLOTS+GAP-1;
  index_t: 0..WINDOW-1;
  gen_t: 0..GENERATIONS-1;
  serial_t: 0..3;
  phase_t: 0..3;
  credit_t: 0..CREDITS;
  credit_index_t: 0..CREDITS-1;
  lane_count_t: 0..LANES;
  age_t: 0..BOUND;

  grant_input_t: enum { NoGrant, OtherGrant, OtherGrantEvictsPort, PortGrant };
  return_input_t: enum { NoReturn, SlotReturn, GapReturn0, GapReturn1, GapFill0, GapFill1 };
  get_input_t: enum { NoGet, NewGet, DuplicateGet };
  verdict_t: enum { Served, Evicted };
  entry_state_t: enum { Free, Fetch, WaitGrant, Granted, Requested, Done };

  owner_t: record
    mine: boolean;
    index: index_t;
  end;

  -- The serial counts every grant of the slot and names the line in the bank
  slot_state_t: record
    busy: boolean;
    written: boolean;
    gen: gen_t;
    owner: owner_t;
    serial: serial_t;
    content_serial: serial_t;
  end;

  grant_event_t: record
    index: index_t;
    slot: slot_t;
    gen: gen_t;
    serial: serial_t;
  end;

  eviction_event_t: record
    valid: boolean;
    index: index_t;
    gen: gen_t;
  end;

  verdict_event_t: record
    index: index_t;
    verdict: verdict_t;
  end;

  -- Notices of one port cycle, in lanes
  bundle_t: record
    grant: array[credit_index_t] of grant_event_t;
    grant_count: credit_t;
    eviction: array[slot_t] of eviction_event_t;
    eviction_count: lane_count_t;
    verdict: array[credit_index_t] of verdict_event_t;
    verdict_count: credit_t;
    fill_count: lane_count_t;
  end;

  fill_pending_t: 0..LANES+FILL_QUEUE;

  metadata_stage_t: record
    valid: boolean;
    slot: slot_t;
    evicts_abstract: boolean;
    evicts_entry: boolean;
    old_index: index_t;
    old_gen: gen_t;
    new_mine: boolean;
    new_index: index_t;
    new_gen: gen_t;
    new_serial: serial_t;
  end;

  delivery_request_t: record
    index: index_t;
    slot: slot_t;
    gen: gen_t;
    serial: serial_t;
    regranted: boolean;
  end;

  entry_t: record
    state: entry_state_t;
    slot: slot_t;
    gen: gen_t;
    serial: serial_t;
    grant_evicted: boolean;
  end;

var
  -- divider
  counter: phase_t;
  reference: phase_t;
  pulses_left: 0..PULSES;

  -- allocator and buffer
  ring: ring_t;
  slot: array[slot_t] of slot_state_t;
  metadata_read: metadata_stage_t;
  metadata_out: metadata_stage_t;

  -- event buses and the port's notice path
  fill_bus: boolean;
  verdict_bus_valid: boolean;
  verdict_bus: verdict_event_t;
  collector: bundle_t;
  fills_pending: fill_pending_t;
  launch: bundle_t;
  capture: bundle_t;

  -- the port's requests at the top
  fabric_held: array[credit_index_t] of index_t;
  fabric_held_count: credit_t;
  delivery_held: array[credit_index_t] of delivery_request_t;
  delivery_held_count: credit_t;

  -- partition
  entry: array[index_t] of entry_t;
  replay_valid: array[slot_t] of boolean;
  fabric_out_valid: boolean;
  fabric_out: index_t;
  delivery_out_valid: boolean;
  delivery_out: delivery_request_t;
  fabric_credits: credit_t;
  delivery_credits: credit_t;

  -- checks
  replay_valid_gen: array[slot_t] of gen_t;
  evicted_gen: array[slot_t] of gen_t;
  evict_age: array[slot_t] of age_t;
  port_cycle_length: 0..8;

-- Divider

function next_reference(pulse: boolean): phase_t;
begin
  if pulse then
    return 3;
  end;
  return (reference + 3) % 4;
end;

function next_counter(pulse: boolean): phase_t;
begin
  if counter = 0 & next_reference(pulse) != 3 then
    return 0;
  end;
  return (counter + 3) % 4;
end;

function divider_held(pulse: boolean): boolean;
begin
  return counter = 0 & next_reference(pulse) != 3;
end;

-- Bundles

procedure clear_bundle(var b: bundle_t);
begin
  undefine b;
  b.grant_count := 0;
  b.eviction_count := 0;
  b.verdict_count := 0;
  b.fill_count := 0;
  for s: slot_t do
    b.eviction[s].valid := false;
  end;
end;

procedure collect_eviction(concrete: boolean; s: slot_t; index: index_t; gen: gen_t);
begin
  if collector.eviction_count = LANES then
    error "eviction notice lost: lanes full";
  end;
  collector.eviction_count := collector.eviction_count + 1;
  if concrete then
    if collector.eviction[s].valid then
      error "two evictions of one slot in a port cycle";
    end;
    collector.eviction[s].valid := true;
    collector.eviction[s].index := index;
    collector.eviction[s].gen := gen;
  end;
end;

procedure collect_fill();
begin
  if fills_pending = LANES + FILL_QUEUE | ( !FILL_QUEUE_USED & fills_pending = LANES ) then
    error "fill notice lost: lanes and queue full";
  end;
  fills_pending := fills_pending + 1;
end;

-- Launch at the clk_port fall. Fills beyond the lanes wait in the queue and go
-- first in the next bundle.
procedure launch_bundle();
begin
  launch := collector;
  if fills_pending > LANES then
    fills_pending := fills_pending - LANES;
  else
    fills_pending := 0;
  end;

  -- Only the collector's counts can overflow, so the launched counts are dropped
  undefine launch.eviction_count;
  undefine launch.fill_count;
  clear_bundle(collector);
end;

-- Partition

procedure apply_bundle();
begin
  -- Grants first
  for k: credit_index_t do
    if k < capture.grant_count then
      alias g: capture.grant[k] do
        if entry[g.index].state != WaitGrant then
          error "grant notice for an entry that waits for no grant";
        end;
        entry[g.index].state := Granted;
        entry[g.index].slot := g.slot;
        entry[g.index].gen := g.gen;
        entry[g.index].serial := g.serial;
        entry[g.index].grant_evicted := false;
        fabric_credits := fabric_credits + 1;
      end;
    end;
  end;

  -- Verdicts before evictions
  for k: credit_index_t do
    if k < capture.verdict_count then
      alias v: capture.verdict[k] do
        alias e: entry[v.index] do
          if e.state != Requested then
            error "verdict for an entry with no request";
          end;
          if v.verdict = Served then
            if e.grant_evicted then
              error "eviction notice overtook the served verdict of its grant";
            end;
            e.state := Done;
            replay_valid[e.slot] := true;
            replay_valid_gen[e.slot] := e.gen;
          else
            e.state := Fetch;
            undefine e.slot;
            undefine e.gen;
            undefine e.serial;
            undefine e.grant_evicted;
          end;
          delivery_credits := delivery_credits + 1;
        end;
      end;
    end;
  end;

  for s: slot_t do
    alias n: capture.eviction[s] do
      if n.valid then
        replay_valid[s] := false;
        undefine replay_valid_gen[s];
        undefine evicted_gen[s];
        undefine evict_age[s];
        alias e: entry[n.index] do
          if e.state = Granted | e.state = Requested | e.state = Done then
            if e.slot = s & e.gen = n.gen then
              e.grant_evicted := true;
            end;
          end;
        end;
      end;
    end;
  end;
end;

startstate "reset"
begin
  counter := 3;
  reference := 3;
  pulses_left := PULSES;
  ring := 0;
  for s: slot_t do
    undefine slot[s];
    slot[s].busy := false;
    slot[s].written := false;
    slot[s].gen := 0;
    slot[s].serial := 0;
    replay_valid[s] := false;
    undefine replay_valid_gen[s];
    undefine evicted_gen[s];
    undefine evict_age[s];
  end;
  undefine metadata_read;
  metadata_read.valid := false;
  undefine metadata_out;
  metadata_out.valid := false;
  fill_bus := false;
  verdict_bus_valid := false;
  undefine verdict_bus;
  clear_bundle(collector);
  fills_pending := 0;
  if PORT_TRAFFIC then
    undefine port_cycle_length;
  else
    port_cycle_length := 0;
  end;
  clear_bundle(launch);
  clear_bundle(capture);
  undefine launch.eviction_count;
  undefine launch.fill_count;
  undefine capture.eviction_count;
  undefine capture.fill_count;
  undefine fabric_held;
  fabric_held_count := 0;
  undefine delivery_held;
  delivery_held_count := 0;
  for i: index_t do
    undefine entry[i];
    entry[i].state := Free;
  end;
  fabric_out_valid := false;
  undefine fabric_out;
  delivery_out_valid := false;
  undefine delivery_out;
  fabric_credits := CREDITS;
  delivery_credits := CREDITS;
end;

ruleset pulse: boolean;
        grant_input: grant_input_t;
        return_input: return_input_t;
        return_slot: slot_t;
        staging_free: boolean;
        get_input: get_input_t;
        get_index: index_t do
rule "core cycle"
  ( !pulse | pulses_left > 0 )
  & ( grant_input != PortGrant | ( fabric_held_count > 0 & ring < SLOTS & PORT_TRAFFIC ) )
  & ( grant_input != OtherGrantEvictsPort | ( OTHER_LINES & ( ring >= SLOTS | !PORT_TRAFFIC ) ) )
  & ( ( return_input != GapFill0 & return_input != GapFill1 ) | OTHER_LINES )
  & ( get_input = NoGet | PORT_TRAFFIC )
  & ( grant_input != PortGrant | !slot[ring].busy )
  & ( return_input = SlotReturn | return_slot = 0 )
  & ( return_input != SlotReturn | slot[return_slot].busy )
  & ( get_input != NoGet | get_index = 0 )
  & ( get_input = NoGet | ( counter = 0 & next_counter(pulse) = 3 ) )
  & ( get_input != NewGet | entry[get_index].state = Free | entry[get_index].state = Done )
  & ( get_input != DuplicateGet | entry[get_index].state = Done )
==>
var held: boolean;
    rise: boolean;
    fall: boolean;
    written_group: array[0..1] of boolean;
    returned_slot: boolean;
    returned: slot_t;
    old_metadata_out: metadata_stage_t;
    old_fill_bus: boolean;
    old_verdict_bus_valid: boolean;
    old_verdict_bus: verdict_event_t;
    old_fabric_out_valid: boolean;
    old_fabric_out: index_t;
    old_delivery_out_valid: boolean;
    old_delivery_out: delivery_request_t;
    s: slot_t;
begin
  held := divider_held(pulse);
  rise := counter = 0 & next_counter(pulse) = 3;
  fall := counter = 2 & next_counter(pulse) = 1;
  old_metadata_out := metadata_out;
  old_fill_bus := fill_bus;
  old_verdict_bus_valid := verdict_bus_valid;
  if verdict_bus_valid then
    old_verdict_bus := verdict_bus;
  end;
  old_fabric_out_valid := fabric_out_valid;
  if fabric_out_valid then
    old_fabric_out := fabric_out;
  end;
  old_delivery_out_valid := delivery_out_valid;
  if delivery_out_valid then
    old_delivery_out := delivery_out;
  end;

  -- Age pending evictions
  for t: slot_t do
    if !isundefined(evict_age[t]) & evict_age[t] < BOUND then
      evict_age[t] := evict_age[t] + 1;
    end;
  end;

  -- Collect the buses of the previous cycle into the port's collector
  if fall then
    launch_bundle();
  end;
  if old_metadata_out.valid then
    if old_metadata_out.evicts_abstract then
      collect_eviction(false, 0, 0, 0);
    elsif old_metadata_out.evicts_entry then
      collect_eviction(true, old_metadata_out.slot, old_metadata_out.old_index, old_metadata_out.old_gen);
    end;
    if old_metadata_out.new_mine then
      alias g: collector.grant[collector.grant_count] do
        g.index := old_metadata_out.new_index;
        g.slot := old_metadata_out.slot;
        g.gen := old_metadata_out.new_gen;
        g.serial := old_metadata_out.new_serial;
      end;
      collector.grant_count := collector.grant_count + 1;
    end;
  end;
  if old_fill_bus then
    collect_fill();
  end;
  if old_verdict_bus_valid then
    collector.verdict[collector.verdict_count] := old_verdict_bus;
    collector.verdict_count := collector.verdict_count + 1;
  end;
  metadata_out := metadata_read;

  -- Take the partition's requests once per port cycle
  if old_fabric_out_valid then
    fabric_held[fabric_held_count] := old_fabric_out;
    fabric_held_count := fabric_held_count + 1;
    fabric_out_valid := false;
    undefine fabric_out;
  end;
  if old_delivery_out_valid then
    delivery_held[delivery_held_count] := old_delivery_out;
    delivery_held_count := delivery_held_count + 1;
    delivery_out_valid := false;
    undefine delivery_out;
  end;

  -- Fabric return, written in its arrival cycle
  written_group[0] := return_input = GapReturn0 | return_input = GapFill0;
  written_group[1] := return_input = GapReturn1 | return_input = GapFill1;
  returned_slot := return_input = SlotReturn;
  fill_bus := return_input = GapFill0 | return_input = GapFill1;
  if returned_slot then
    returned := return_slot;
    written_group[returned % 2] := true;
    slot[returned].busy := false;
    slot[returned].written := true;
    slot[returned].content_serial := slot[returned].serial;
    fill_bus := slot[returned].owner.mine;
  end;

  -- Delivery engine: one verdict per cycle, none while the divider is held
  verdict_bus_valid := false;
  undefine verdict_bus;
  if delivery_held_count > 0 & ( !held | !HOLD_STOPS_WORK ) then
    alias d: delivery_held[0] do
      s := d.slot;
      if d.regranted | slot[s].gen != d.gen then
        verdict_bus_valid := true;
        verdict_bus.verdict := Evicted;
      elsif staging_free & slot[s].busy = false & ( !written_group[s % 2] | ( returned_slot & returned = s ) ) then
        -- bank read, or bypass of this cycle's return
        if slot[s].content_serial != d.serial then
          error "line served from a slot that was granted again";
        end;
        verdict_bus_valid := true;
        verdict_bus.verdict := Served;
      end;
      if verdict_bus_valid then
        verdict_bus.index := d.index;
        if delivery_held_count > 1 then
          delivery_held[0] := delivery_held[1];
        else
          undefine delivery_held[0];
        end;
        undefine delivery_held[1];
        delivery_held_count := delivery_held_count - 1;
      end;
    end;
  end;

  -- Allocator: one grant per cycle, none while the divider is held
  undefine metadata_read;
  metadata_read.valid := false;
  if grant_input != NoGrant & ( !held | !HOLD_STOPS_WORK ) then
    if ring >= SLOTS | !PORT_TRAFFIC then
      -- another port's slot, whose old line may be one of this port's
      metadata_read.valid := true;
      metadata_read.slot := 0;
      metadata_read.evicts_abstract := grant_input = OtherGrantEvictsPort;
      metadata_read.evicts_entry := false;
      metadata_read.new_mine := false;
      if PORT_TRAFFIC then
        ring := (ring + 1) % (SLOTS + GAP);
      end;
    elsif slot[ring].busy then
      -- skip, one cycle per busy slot
      ring := (ring + 1) % (SLOTS + GAP);
    else
      s := ring;
      metadata_read.valid := true;
      metadata_read.slot := s;
      metadata_read.evicts_abstract := false;
      metadata_read.evicts_entry := false;
      if slot[s].written then
        if slot[s].owner.mine then
          metadata_read.evicts_entry := true;
          metadata_read.old_index := slot[s].owner.index;
          metadata_read.old_gen := slot[s].gen;
          evicted_gen[s] := slot[s].gen;
          evict_age[s] := 0;
        end;
      end;

      -- Mark held delivery requests for this slot
      for k: credit_index_t do
        if k < delivery_held_count then
          if delivery_held[k].slot = s then
            delivery_held[k].regranted := true;
          end;
        end;
      end;

      slot[s].gen := (slot[s].gen + 1) % GENERATIONS;
      slot[s].serial := (slot[s].serial + 1) % 4;
      slot[s].busy := true;
      slot[s].owner.mine := grant_input = PortGrant;
      metadata_read.new_mine := grant_input = PortGrant;
      metadata_read.new_gen := slot[s].gen;
      metadata_read.new_serial := slot[s].serial;
      if grant_input = PortGrant then
        metadata_read.new_index := fabric_held[0];
        slot[s].owner.index := fabric_held[0];
        if fabric_held_count > 1 then
          fabric_held[0] := fabric_held[1];
        else
          undefine fabric_held[0];
        end;
        undefine fabric_held[1];
        fabric_held_count := fabric_held_count - 1;
      else
        undefine slot[s].owner.index;
      end;
      ring := (ring + 1) % (SLOTS + GAP);
    end;
  end;

  -- Partition, on the clk_port rise
  if rise then
    apply_bundle();
    capture := launch;

    -- Take a get and look it up
    if get_input = NewGet then
      entry[get_index].state := Fetch;
      undefine entry[get_index].slot;
      undefine entry[get_index].gen;
      undefine entry[get_index].serial;
      undefine entry[get_index].grant_evicted;
    elsif get_input = DuplicateGet then
      alias e: entry[get_index] do
        if replay_valid[e.slot] & !( REFETCH_EVICTED_ENTRY & e.grant_evicted ) then
          e.state := Granted;
        else
          e.state := Fetch;
          undefine e.slot;
          undefine e.gen;
          undefine e.serial;
          undefine e.grant_evicted;
        end;
      end;
    end;

    -- Fetch again a line whose grant is known to be evicted
    if REFETCH_EVICTED_ENTRY then
      for j: index_t do
        if entry[j].state = Granted then
          if entry[j].grant_evicted then
            entry[j].state := Fetch;
            undefine entry[j].slot;
            undefine entry[j].gen;
            undefine entry[j].serial;
            undefine entry[j].grant_evicted;
          end;
        end;
      end;
    end;

    -- Post one fabric and one delivery request
    for j: index_t do
      if !fabric_out_valid & fabric_credits > 0 & entry[j].state = Fetch then
        fabric_out_valid := true;
        fabric_out := j;
        fabric_credits := fabric_credits - 1;
        entry[j].state := WaitGrant;
      end;
    end;
    for j: index_t do
      if !delivery_out_valid & delivery_credits > 0 & entry[j].state = Granted then
        delivery_out_valid := true;
        delivery_out.index := j;
        delivery_out.slot := entry[j].slot;
        delivery_out.gen := entry[j].gen;
        delivery_out.serial := entry[j].serial;
        delivery_out.regranted := false;
        delivery_credits := delivery_credits - 1;
        entry[j].state := Requested;
      end;
    end;
  end;

  -- Divider
  if !PORT_TRAFFIC then
    if rise then
      if port_cycle_length > 7 then
        error "port cycle longer than seven core cycles";
      end;
      port_cycle_length := 1;
    elsif port_cycle_length < 8 then
      port_cycle_length := port_cycle_length + 1;
    end;
  end;
  counter := next_counter(pulse);
  reference := next_reference(pulse);
  if pulse then
    pulses_left := pulses_left - 1;
  end;
end;
end;

invariant "eviction reaches replay-valid within the bound"
  forall s: slot_t do
    ( replay_valid[s]
      & !isundefined(evict_age[s])
      & replay_valid_gen[s] = evicted_gen[s] )
    -> evict_age[s] < BOUND
  end;
