-- Replay message model

const
  PORTS: 2;
  SLOTS: 2;
  WINDOW: 2;
  GENERATIONS: 2;
  CREDITS: 2;
  -- Notices in flight to one port. A step that would send a notice waits
  -- while a queue is near full, which bounds how far notices lag behind.
  NOTICES: 3;

  -- Grants that evict a line before it is sent, which bounds refetch loops
  OVERTAKES: 1;

  -- Grants to the fabric requests of the other ports, which move the ring
  BACKGROUND: 2;

  -- Gets offered to each port
  PSNS_0: 3;
  DUPLICATES_0: 2;
  PSNS_1: 1;
  DUPLICATES_1: 1;

  -- Check that every state can drain, which is slow at full size
  DRAIN_CHECK: false;

  -- Setting a switch to false brings back the fault that its rule closes
  CANCEL_AFTER_EVICT: true;
  HOLD_WINDOW_ENTRY: true;
  WATCH_HELD_REQUESTS: true;
  REFETCH_EVICTED_ENTRY: true;
  SLOT_GENERATION: true;

type
  port_t: 0..PORTS-1;
  slot_t: 0..SLOTS-1;
  slot_search_t: 0..SLOTS;
  psn_t: 0..PSNS_0-1;
  psn_count_t: 0..PSNS_0;
  duplicate_count_t: 0..DUPLICATES_0;
  index_t: 0..WINDOW-1;
  order_count_t: 0..WINDOW;
  gen_t: 0..GENERATIONS-1;
  credit_t: 0..CREDITS;
  credit_index_t: 0..CREDITS-1;
  notice_count_t: 0..NOTICES;
  notice_index_t: 0..NOTICES-1;

  -- A line is named by the get that first asked for it
  line_t: record
    port: port_t;
    psn: psn_t;
  end;

  fetch_t: enum { Idle, Want, WaitGrant, WaitFill, Filled };
  item_t: enum { NoItem, NewLine, Replay };
  notice_kind_t: enum { GrantNotice, FillNotice, EvictNotice, VerdictNotice };
  verdict_t: enum { Served, Evicted, Cancelled };

  entry_t: record
    psn: psn_t;
    item: item_t;
    fetch: fetch_t;
    granted: boolean;
    slot: slot_t;
    gen: gen_t;
    grant_evicted: boolean;
    served: boolean;
    responded: boolean;
    first_left: boolean;
    duplicate_expected: psn_count_t;
  end;

  pending_t: record
    index: index_t;
    expect_cancel: boolean;
  end;

  fabric_request_t: record
    index: index_t;
    line: line_t;
  end;

  delivery_request_t: record
    index: index_t;
    slot: slot_t;
    gen: gen_t;
    restart: boolean;
    regranted: boolean;
  end;

  notice_t: record
    kind: notice_kind_t;
    index: index_t;
    slot: slot_t;
    gen: gen_t;
    verdict: verdict_t;
  end;

  port_state_t: record
    -- partition
    expected: psn_count_t;
    duplicates_left: duplicate_count_t;
    entry: array[index_t] of entry_t;
    replay_valid: array[slot_t] of boolean;
    order: array[index_t] of index_t;
    order_count: order_count_t;
    order_next: order_count_t;
    restart_pending: boolean;
    fetch_pending: array[credit_index_t] of index_t;
    fetch_pending_count: credit_t;
    delivery_pending: array[credit_index_t] of pending_t;
    delivery_pending_count: credit_t;
    next_new_response: psn_count_t;
    -- top
    fabric_held: array[credit_index_t] of fabric_request_t;
    fabric_held_count: credit_t;
    delivery_held: array[credit_index_t] of delivery_request_t;
    delivery_held_count: credit_t;
    cancelling: boolean;
    notice: array[notice_index_t] of notice_t;
    notice_count: notice_count_t;
  end;

  slot_state_t: record
    busy: boolean;
    written: boolean;
    owner_port: port_t;
    owner_index: index_t;
    gen: gen_t;
    line: line_t;
    fabric_line: line_t;
  end;

var
  port: array[port_t] of port_state_t;
  slot: array[slot_t] of slot_state_t;
  ring_pointer: slot_t;
  ring_lap: gen_t;
  overtakes_left: 0..OVERTAKES;
  background_left: 0..BACKGROUND;

-- Limits per port

function psn_limit(p: port_t): psn_count_t;
begin
  if p = 0 then
    return PSNS_0;
  end;
  return PSNS_1;
end;

function duplicate_limit(p: port_t): duplicate_count_t;
begin
  if p = 0 then
    return DUPLICATES_0;
  end;
  return DUPLICATES_1;
end;

-- Notice queue

procedure send_notice(p: port_t; kind: notice_kind_t; index: index_t; s: slot_t; gen: gen_t; verdict: verdict_t);
begin
  if port[p].notice_count = NOTICES then
    error "notice queue overflow";
  end;
  alias n: port[p].notice[port[p].notice_count] do
    n.kind := kind;
    n.index := index;
    if kind = GrantNotice | kind = EvictNotice then
      n.slot := s;
      n.gen := gen;
    end;
    if kind = VerdictNotice then
      n.verdict := verdict;
    end;
  end;
  port[p].notice_count := port[p].notice_count + 1;
end;

function notice_room(): boolean;
begin
  return forall p: port_t do port[p].notice_count + 2 <= NOTICES end;
end;

function eviction_in_flight(s: slot_t): boolean;
begin
  return exists p: port_t do
    exists k: notice_index_t do
      k < port[p].notice_count
      & port[p].notice[k].kind = EvictNotice
      & port[p].notice[k].slot = s
    end
  end;
end;

function fill_in_flight(p: port_t; i: index_t): boolean;
begin
  return exists k: notice_index_t do
    k < port[p].notice_count
    & port[p].notice[k].kind = FillNotice
    & port[p].notice[k].index = i
  end;
end;

-- Allocator

function grant_in_flight(p: port_t; i: index_t; s: slot_t): boolean;
begin
  return exists k: notice_index_t do
    k < port[p].notice_count
    & port[p].notice[k].kind = GrantNotice
    & port[p].notice[k].index = i
    & port[p].notice[k].slot = s
  end;
end;

-- The slot holds a line that its entry still has to send, or will hold one
-- once the entry's grant notice arrives
function holds_unsent_line(s: slot_t): boolean;
begin
  if isundefined(slot[s].owner_port) then
    return false;
  end;
  alias e: port[slot[s].owner_port].entry[slot[s].owner_index] do
    return e.item != NoItem & !e.served
      & ( ( e.fetch = WaitGrant & grant_in_flight(slot[s].owner_port, slot[s].owner_index, s) )
          | ( e.granted & e.slot = s & e.gen = slot[s].gen ) );
  end;
end;

-- Once the overtake budget is spent, slots whose line waits to be sent are
-- passed over like busy ones. This stands for a ring that is long compared
-- with the time a line waits.
function free_offset(): slot_search_t;
var offset: slot_search_t;
begin
  offset := 0;
  while offset < SLOTS
        & ( slot[(ring_pointer + offset) % SLOTS].busy
            | ( overtakes_left = 0 & holds_unsent_line((ring_pointer + offset) % SLOTS) ) ) do
    offset := offset + 1;
  end;
  return offset;
end;

function grant_possible(): boolean;
begin
  return notice_room()
    & free_offset() < SLOTS
    & !eviction_in_flight((ring_pointer + free_offset()) % SLOTS);
end;

-- Take the slot under the ring pointer: evict its old owner, mark held
-- delivery requests for it and issue the fabric read. The caller writes the
-- new owner.
function grant_slot(): slot_t;
var s: slot_t;
    offset: slot_search_t;
begin
  offset := free_offset();
  s := (ring_pointer + offset) % SLOTS;
  if !SLOT_GENERATION & ring_pointer + offset >= SLOTS then
    ring_lap := (ring_lap + 1) % GENERATIONS;
  end;

  if holds_unsent_line(s) then
    overtakes_left := overtakes_left - 1;
  end;

  -- Evict the old owner
  if slot[s].written & !isundefined(slot[s].owner_port) then
    send_notice(slot[s].owner_port, EvictNotice, slot[s].owner_index, s, slot[s].gen, Served);
  end;

  -- Mark held delivery requests for this slot
  if WATCH_HELD_REQUESTS then
    for q: port_t do
      for k: credit_index_t do
        if k < port[q].delivery_held_count & port[q].delivery_held[k].slot = s then
          port[q].delivery_held[k].regranted := true;
        end;
      end;
    end;
  end;

  if SLOT_GENERATION then
    slot[s].gen := (slot[s].gen + 1) % GENERATIONS;
  else
    slot[s].gen := ring_lap;
  end;
  slot[s].busy := true;
  undefine slot[s].owner_port;
  undefine slot[s].owner_index;
  undefine slot[s].line;

  if !SLOT_GENERATION & s = SLOTS - 1 then
    ring_lap := (ring_lap + 1) % GENERATIONS;
  end;
  ring_pointer := (s + 1) % SLOTS;
  return s;
end;

-- Delivery engine

function verdict_of(p: port_t): verdict_t;
begin
  alias d: port[p].delivery_held[0] do
    if CANCEL_AFTER_EVICT & port[p].cancelling & !d.restart then
      return Cancelled;
    end;
    if d.regranted | slot[d.slot].gen != d.gen then
      return Evicted;
    end;
    return Served;
  end;
end;

-- A request whose own return has not arrived yet waits for it
function delivery_waits(p: port_t): boolean;
begin
  alias d: port[p].delivery_held[0] do
    return verdict_of(p) = Served & slot[d.slot].busy;
  end;
end;

-- Tracker

function window_ready(p: port_t): boolean;
begin
  if port[p].expected = psn_limit(p) then
    return true;
  end;
  if HOLD_WINDOW_ENTRY then
    return port[p].entry[port[p].expected % WINDOW].item = NoItem;
  end;
  return port[p].entry[port[p].expected % WINDOW].item != NewLine;
end;

-- Replay-valid is kept for each slot, so a later line of the same port in
-- that slot sets it again. The generation check at the top catches that.
function replay_hit(p: port_t; i: index_t): boolean;
begin
  alias e: port[p].entry[i] do
    return e.granted & port[p].replay_valid[e.slot];
  end;
end;

function requested(p: port_t; i: index_t): boolean;
begin
  return exists k: index_t do
    k < port[p].order_next & port[p].order[k] = i
  end;
end;

procedure forget_grant(p: port_t; i: index_t);
begin
  alias e: port[p].entry[i] do
    e.granted := false;
    undefine e.slot;
    undefine e.gen;
    e.grant_evicted := false;
  end;
end;

procedure finish_item(p: port_t; i: index_t);
begin
  alias e: port[p].entry[i] do
    e.item := NoItem;
    e.served := false;
    e.responded := false;
    undefine e.duplicate_expected;
  end;
end;

procedure append_item(p: port_t; i: index_t);
begin
  port[p].order[port[p].order_count] := i;
  port[p].order_count := port[p].order_count + 1;
end;

-- Post every request that the tracker can post now: fabric requests first in
-- delivery order, then delivery requests in order. A line whose grant is
-- known to be evicted and that has not been requested is fetched again.
procedure tracker_post(p: port_t);
var i: index_t;
    k: order_count_t;
begin
  if REFETCH_EVICTED_ENTRY then
    for j: index_t do
      alias e: port[p].entry[j] do
        if e.item != NoItem & !e.served & e.fetch = Filled & e.grant_evicted & !requested(p, j) then
          e.fetch := Want;
          forget_grant(p, j);
        end;
      end;
    end;
  end;

  k := 0;
  while k < port[p].order_count do
    i := port[p].order[k];
    if port[p].entry[i].fetch = Want & port[p].fetch_pending_count < CREDITS then
      port[p].entry[i].fetch := WaitGrant;
      port[p].fetch_pending[port[p].fetch_pending_count] := i;
      port[p].fetch_pending_count := port[p].fetch_pending_count + 1;
      alias f: port[p].fabric_held[port[p].fabric_held_count] do
        f.index := i;
        f.line.port := p;
        f.line.psn := port[p].entry[i].psn;
      end;
      port[p].fabric_held_count := port[p].fabric_held_count + 1;
    end;
    k := k + 1;
  end;

  while port[p].delivery_pending_count < CREDITS
        & port[p].order_next < port[p].order_count
        & ( port[p].entry[port[p].order[port[p].order_next]].fetch = WaitFill
            | port[p].entry[port[p].order[port[p].order_next]].fetch = Filled )
        & !( REFETCH_EVICTED_ENTRY & port[p].entry[port[p].order[port[p].order_next]].grant_evicted ) do
    i := port[p].order[port[p].order_next];
    alias d: port[p].delivery_held[port[p].delivery_held_count] do
      d.index := i;
      d.slot := port[p].entry[i].slot;
      d.gen := port[p].entry[i].gen;
      d.restart := port[p].restart_pending;
      d.regranted := false;
    end;
    port[p].delivery_held_count := port[p].delivery_held_count + 1;
    alias q: port[p].delivery_pending[port[p].delivery_pending_count] do
      q.index := i;
      q.expect_cancel := false;
    end;
    port[p].delivery_pending_count := port[p].delivery_pending_count + 1;
    port[p].restart_pending := false;
    port[p].order_next := port[p].order_next + 1;
  end;
end;

-- Send a served line at once. A delivery engine that waits stands for
-- response backpressure, so the staging lines and the link are left out.
procedure send_response(p: port_t; i: index_t; line: line_t);
begin
  alias e: port[p].entry[i] do
    if e.item = NoItem | e.responded then
      error "line served for an entry with nothing to send";
    end;

    -- Check data and order
    if line.port != p | line.psn != e.psn then
      error "response carries another PSN's line";
    end;
    if e.item = NewLine then
      if e.psn != port[p].next_new_response then
        error "response to a new get out of PSN order";
      end;
      for k: index_t do
        if port[p].entry[k].item = Replay
           & !port[p].entry[k].responded
           & port[p].entry[k].duplicate_expected <= e.psn then
          error "new line overtook an earlier replay";
        end;
      end;
      port[p].next_new_response := port[p].next_new_response + 1;
      e.first_left := true;
    end;
    e.responded := true;
    if e.served then
      finish_item(p, i);
    end;
  end;
end;

function quiescent(): boolean;
begin
  return forall s: slot_t do !slot[s].busy end
    & forall p: port_t do
        port[p].fabric_held_count = 0
        & port[p].delivery_held_count = 0
        & port[p].notice_count = 0
        & port[p].fetch_pending_count = 0
        & port[p].delivery_pending_count = 0
        & port[p].order_count = 0
        & forall i: index_t do port[p].entry[i].item = NoItem end
      end;
end;

function slot_referenced(s: slot_t): boolean;
begin
  return exists p: port_t do
    ( exists i: index_t do port[p].entry[i].granted & port[p].entry[i].slot = s end )
    | ( exists k: credit_index_t do
          k < port[p].delivery_held_count & port[p].delivery_held[k].slot = s
        end )
    | ( exists k: notice_index_t do
          k < port[p].notice_count
          & ( port[p].notice[k].kind = GrantNotice | port[p].notice[k].kind = EvictNotice )
          & port[p].notice[k].slot = s
        end )
  end;
end;

-- Undefine what no later step can read. A finished entry drops its grant once
-- no duplicate can come or the grant is known to be evicted, since a duplicate
-- would then be fetched again. A slot forgets its owner and line once nothing
-- refers to them; an eviction notice for it would be ignored, so none is sent.
procedure tidy();
var referenced: boolean;
begin
  for p: port_t do
    if port[p].duplicates_left = 0 then
      for s: slot_t do
        port[p].replay_valid[s] := false;
      end;
    end;
    for i: index_t do
      alias e: port[p].entry[i] do
        if e.item = NoItem then
          if port[p].duplicates_left = 0 then
            undefine e.psn;
            e.first_left := false;
            if e.granted then
              forget_grant(p, i);
            end;
          elsif REFETCH_EVICTED_ENTRY & e.granted & e.grant_evicted then
            forget_grant(p, i);
          end;
        end;
      end;
    end;
  end;

  for s: slot_t do
    if !slot[s].busy & !isundefined(slot[s].owner_port) then
      alias e: port[slot[s].owner_port].entry[slot[s].owner_index] do
        referenced := ( e.granted & e.slot = s & e.gen = slot[s].gen )
                      | e.fetch = WaitGrant | e.fetch = WaitFill
                      | port[slot[s].owner_port].replay_valid[s];
      end;
      for q: port_t do
        for k: credit_index_t do
          if k < port[q].delivery_held_count & port[q].delivery_held[k].slot = s then
            referenced := true;
          end;
        end;
      end;
      if !referenced then
        undefine slot[s].owner_port;
        undefine slot[s].owner_index;
        undefine slot[s].line;
      end;
    end;

    -- Generations are only compared for equality, so the generation of a
    -- slot that nothing refers to is renamed to 0
    if SLOT_GENERATION & !slot_referenced(s) then
      slot[s].gen := 0;
    end;
  end;
end;

startstate "reset"
begin
  for p: port_t do
    undefine port[p];
    port[p].expected := 0;
    port[p].duplicates_left := duplicate_limit(p);
    for i: index_t do
      port[p].entry[i].item := NoItem;
      port[p].entry[i].fetch := Idle;
      port[p].entry[i].granted := false;
      port[p].entry[i].grant_evicted := false;
      port[p].entry[i].served := false;
      port[p].entry[i].responded := false;
      port[p].entry[i].first_left := false;
    end;
    for s: slot_t do
      port[p].replay_valid[s] := false;
    end;
    port[p].order_count := 0;
    port[p].order_next := 0;
    port[p].restart_pending := false;
    port[p].fetch_pending_count := 0;
    port[p].delivery_pending_count := 0;
    port[p].next_new_response := 0;
    port[p].fabric_held_count := 0;
    port[p].delivery_held_count := 0;
    port[p].cancelling := false;
    port[p].notice_count := 0;
  end;
  for s: slot_t do
    undefine slot[s];
    slot[s].busy := false;
    slot[s].written := false;
    slot[s].gen := 0;
  end;
  ring_pointer := 0;
  ring_lap := 0;
  overtakes_left := OVERTAKES;
  background_left := BACKGROUND;
end;

ruleset p: port_t do

  -- Take a new get
  rule "new get"
    port[p].expected < psn_limit(p) & window_ready(p)
  ==>
  var i: index_t;
  begin
    i := port[p].expected % WINDOW;
    alias e: port[p].entry[i] do
      -- Without the window hold a busy entry is overwritten in place
      if e.item = NoItem then
        append_item(p, i);
      end;
      e.psn := port[p].expected;
      e.item := NewLine;
      e.fetch := Want;
      forget_grant(p, i);
      e.served := false;
      e.responded := false;
      e.first_left := false;
      undefine e.duplicate_expected;
    end;
    port[p].expected := port[p].expected + 1;
    tracker_post(p);
    tidy();
  end;

  -- Take a duplicate of a PSN in the window
  ruleset i: index_t do
    rule "duplicate get"
      port[p].duplicates_left > 0
      & window_ready(p)
      & !isundefined(port[p].entry[i].psn)
      & port[p].entry[i].psn + WINDOW >= port[p].expected
    ==>
    begin
      port[p].duplicates_left := port[p].duplicates_left - 1;
      alias e: port[p].entry[i] do
        -- A duplicate ahead of its first response or of its own replay is dropped
        if e.first_left & e.item = NoItem then
          e.item := Replay;
          e.duplicate_expected := port[p].expected;
          append_item(p, i);
          if replay_hit(p, i) then
            e.fetch := Filled;
          else
            e.fetch := Want;
            forget_grant(p, i);
          end;
        end;
      end;
      tracker_post(p);
      tidy();
    end;
  end;

  -- Grant a slot to the oldest held fabric request
  rule "grant"
    port[p].fabric_held_count > 0 & grant_possible()
  ==>
  var s: slot_t;
  begin
    s := grant_slot();
    alias f: port[p].fabric_held[0] do
      slot[s].owner_port := p;
      slot[s].owner_index := f.index;
      slot[s].fabric_line := f.line;
      send_notice(p, GrantNotice, f.index, s, slot[s].gen, Served);
    end;
    for k: credit_index_t do
      if k < port[p].fabric_held_count - 1 then
        port[p].fabric_held[k] := port[p].fabric_held[k + 1];
      end;
    end;
    port[p].fabric_held_count := port[p].fabric_held_count - 1;
    undefine port[p].fabric_held[port[p].fabric_held_count];
    tidy();
  end;

  -- Answer the oldest held delivery request
  rule "delivery verdict"
    port[p].delivery_held_count > 0
    & notice_room()
    & !delivery_waits(p)
  ==>
  var verdict: verdict_t;
  begin
    verdict := verdict_of(p);
    alias d: port[p].delivery_held[0] do
      if d.restart then
        port[p].cancelling := false;
      end;
      if verdict = Evicted & CANCEL_AFTER_EVICT then
        port[p].cancelling := true;
      end;

      -- Send the line
      if verdict = Served then
        if isundefined(slot[d.slot].owner_port) then
          error "served line is owned by no request";
        end;
        if slot[d.slot].owner_port != p | slot[d.slot].owner_index != d.index then
          error "served line is owned by another request";
        end;
        send_response(p, d.index, slot[d.slot].line);
      end;
      send_notice(p, VerdictNotice, d.index, d.slot, d.gen, verdict);
    end;
    for k: credit_index_t do
      if k < port[p].delivery_held_count - 1 then
        port[p].delivery_held[k] := port[p].delivery_held[k + 1];
      end;
    end;
    port[p].delivery_held_count := port[p].delivery_held_count - 1;
    undefine port[p].delivery_held[port[p].delivery_held_count];
    tidy();
  end;

  -- Apply the oldest notice in the partition
  rule "apply notice"
    port[p].notice_count > 0
  ==>
  var n: notice_t;
  begin
    n := port[p].notice[0];
    for k: notice_index_t do
      if k < port[p].notice_count - 1 then
        port[p].notice[k] := port[p].notice[k + 1];
      end;
    end;
    port[p].notice_count := port[p].notice_count - 1;
    undefine port[p].notice[port[p].notice_count];

    alias e: port[p].entry[n.index] do

      if n.kind = GrantNotice then
        if port[p].fetch_pending_count = 0 | port[p].fetch_pending[0] != n.index then
          error "grant notice for a request that is not the oldest";
        end;
        if e.fetch != WaitGrant then
          error "grant notice for an entry that waits for no grant";
        end;
        for k: credit_index_t do
          if k < port[p].fetch_pending_count - 1 then
            port[p].fetch_pending[k] := port[p].fetch_pending[k + 1];
          end;
        end;
        port[p].fetch_pending_count := port[p].fetch_pending_count - 1;
        undefine port[p].fetch_pending[port[p].fetch_pending_count];
        e.fetch := WaitFill;
        e.granted := true;
        e.slot := n.slot;
        e.gen := n.gen;
        e.grant_evicted := false;

      elsif n.kind = FillNotice then
        if e.fetch != WaitFill then
          error "fill notice for an entry that waits for no fill";
        end;
        e.fetch := Filled;

      elsif n.kind = EvictNotice then
        port[p].replay_valid[n.slot] := false;

        -- The entry only takes a notice for its own grant
        if e.granted & e.slot = n.slot & e.gen = n.gen then
          if e.fetch = WaitFill then
            error "eviction of a grant that was never filled";
          end;
          e.grant_evicted := true;
        end;

      else
        if port[p].delivery_pending_count = 0 | port[p].delivery_pending[0].index != n.index then
          error "verdict for a request that is not the oldest";
        end;
        if port[p].delivery_pending[0].expect_cancel then
          if n.verdict != Cancelled then
            error "verdict other than cancelled for a request behind an evicted one";
          end;
        else
          if n.verdict = Cancelled then
            error "cancelled verdict with no eviction ahead of it";
          end;
          if port[p].order[0] != n.index then
            error "verdict for an item that is not the oldest";
          end;
          if n.verdict = Served then
            if e.grant_evicted then
              error "eviction notice overtook the served verdict of its grant";
            end;
            e.served := true;
            port[p].replay_valid[e.slot] := true;
            for k: index_t do
              if k < port[p].order_count - 1 then
                port[p].order[k] := port[p].order[k + 1];
              end;
            end;
            port[p].order_count := port[p].order_count - 1;
            undefine port[p].order[port[p].order_count];
            port[p].order_next := port[p].order_next - 1;
            if e.responded then
              finish_item(p, n.index);
            end;
          else
            -- Fetch the line again and cancel every request behind it
            e.fetch := Want;
            forget_grant(p, n.index);
            port[p].order_next := 0;
            port[p].restart_pending := true;
            for k: credit_index_t do
              if k > 0 & k < port[p].delivery_pending_count then
                port[p].delivery_pending[k].expect_cancel := true;
              end;
            end;
          end;
        end;
        for k: credit_index_t do
          if k < port[p].delivery_pending_count - 1 then
            port[p].delivery_pending[k] := port[p].delivery_pending[k + 1];
          end;
        end;
        port[p].delivery_pending_count := port[p].delivery_pending_count - 1;
        undefine port[p].delivery_pending[port[p].delivery_pending_count];
      end;
    end;
    tracker_post(p);
    tidy();
  end;

end;

-- Grant a slot to another port's fabric request
rule "background grant"
  background_left > 0 & grant_possible()
==>
var s: slot_t;
begin
  background_left := background_left - 1;
  s := grant_slot();
  undefine slot[s].fabric_line;
  tidy();
end;

-- Fabric return into its slot
ruleset s: slot_t do
  rule "fabric return"
    slot[s].busy & notice_room()
  ==>
  begin
    slot[s].busy := false;
    slot[s].written := true;
    if !isundefined(slot[s].owner_port) then
      slot[s].line := slot[s].fabric_line;
      undefine slot[s].fabric_line;
      send_notice(slot[s].owner_port, FillNotice, slot[s].owner_index, s, slot[s].gen, Served);
    end;
    tidy();
  end;
end;

rule "idle"
  quiescent()
==>
begin
end;

invariant "a replay-valid slot holds a line of its port"
  forall p: port_t do
    forall s: slot_t do
      port[p].replay_valid[s]
      -> ( ( slot[s].written
             & !slot[s].busy
             & !isundefined(slot[s].owner_port)
             & slot[s].owner_port = p )
           | eviction_in_flight(s) )
    end
  end;

invariant "a granted slot stays with its entry until the fill"
  forall p: port_t do
    forall i: index_t do
      port[p].entry[i].fetch = WaitFill
      -> ( ( slot[port[p].entry[i].slot].busy
             & !isundefined(slot[port[p].entry[i].slot].owner_port)
             & slot[port[p].entry[i].slot].owner_port = p
             & slot[port[p].entry[i].slot].owner_index = i
             & slot[port[p].entry[i].slot].gen = port[p].entry[i].gen )
           | fill_in_flight(p, i) )
    end
  end;

liveness "drains to quiescence"
  quiescent() | !DRAIN_CHECK;
