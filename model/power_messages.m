-- Power manager, top and slice messages

const
  ADDRESSES: 1;
  DEPTHS: 3;
  TOP_SLOTS: 2;
  LINK_ENTRIES: 4;
  UPDATE_ENTRIES: 2;
  DRAIN_WAITS_FOR_LEVEL1: false;
  DRAIN_WAITS_FOR_CREDITS: false;
  DRAIN_IGNORES_SLICE_UPDATES: false;
  ACK_FROM_STATE: false;
  DRAIN_ON_CREDITS: false;
  RESET_RESTORES_CREDITS: true;
  CLEAR_WAITS_FOR_UPDATES: true;

type
  address_t: 0..ADDRESSES-1;
  depth_t: 0..DEPTHS-1;
  kind_t: enum { TILE_PACKET, CLEAR_PACKET };
  packet_t: record
    kind: kind_t;
    addr: address_t;
    value: depth_t;
  end;
  update_t: record
    addr: address_t;
    value: depth_t;
  end;
  top_slot_t: 0..TOP_SLOTS-1;
  top_count_t: 0..TOP_SLOTS;
  link_slot_t: 0..LINK_ENTRIES-1;
  link_count_t: 0..LINK_ENTRIES;
  update_slot_t: 0..UPDATE_ENTRIES-1;
  update_count_t: 0..UPDATE_ENTRIES;
  power_t: enum { ON, DRAIN, CLAMP, CLOCK_OFF, SLICE_RESET, OFF, WAKE, OPEN, REFILL };

  -- port choice: 0 none, 1 to DEPTHS a tile, then a CLEAR per pair
  choice_t: 0..2 * DEPTHS;

var
  -- power manager
  pwr_req: boolean;
  rail_on: boolean;

  -- power control in the top
  power: power_t;
  pwr_ack: boolean;
  in_reset: boolean;
  refill_needed: boolean;
  refill_next: address_t;

  -- slice supply, clock, reset and clamps
  slice_clock: boolean;
  slice_reset: boolean;
  clamps: boolean;

  -- top queue and link
  top_queue: array [top_slot_t] of packet_t;
  top_count: top_count_t;
  credits: link_count_t;
  outstanding: 0..LINK_ENTRIES + UPDATE_ENTRIES + 1;
  link: array [link_slot_t] of packet_t;
  link_count: link_count_t;
  credit_returns: link_count_t;
  updates: array [update_slot_t] of update_t;
  update_count: update_count_t;

  -- update register in the top, past the clamps
  top_update: update_t;
  top_update_valid: boolean;

  -- leaf in the slice
  leaf: array [address_t] of depth_t;
  leaf_cleared: array [address_t] of boolean;
  leaf_pair: depth_t;

  -- level 1 in the top
  level1: array [address_t] of depth_t;
  level1_cleared: array [address_t] of boolean;
  level1_pair: depth_t;

  -- reference
  reference: array [address_t] of depth_t;

  -- one block reset per run, so that liveness cannot lean on it
  reset_allowed: boolean;

function larger(x: depth_t; y: depth_t): depth_t;
begin
  if x > y then
    return x;
  endif;
  return y;
end;

function slice_running(): boolean;
begin
  return rail_on & slice_clock & !slice_reset & !clamps;
end;

function level1_value(a: address_t): depth_t;
begin
  if level1_cleared[a] then
    return level1_pair;
  endif;
  return level1[a];
end;

function leaf_value(a: address_t): depth_t;
begin
  if leaf_cleared[a] then
    return leaf_pair;
  endif;
  return leaf[a];
end;

function nothing_in_flight(): boolean;
begin
  return top_count = 0 & link_count = 0 & update_count = 0 & !top_update_valid
         & credit_returns = 0 & outstanding = 0;
end;

function tile_queued(): boolean;
begin
  return exists i: link_slot_t do i < link_count & link[i].kind = TILE_PACKET endexists;
end;

function tiles_queued(): link_count_t;
var
  count: link_count_t;
begin
  count := 0;
  for i: link_slot_t do
    if i < link_count & link[i].kind = TILE_PACKET then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

function updates_in_top(): 0..1;
begin
  return top_update_valid ? 1 : 0;
end;

function level1_complete(): boolean;
begin
  return forall a: address_t do level1_value(a) = reference[a] endforall;
end;

-- End of the drain as the top sees it. The drain may end while the last
-- update sits in the top's update register, because the clamps cannot stop
-- its write. Release 1.1 waited for every update to land in level 1, and
-- release 1.0 also for every credit.
function drained(): boolean;
begin
  if DRAIN_ON_CREDITS then
    return top_count = 0 & credits = LINK_ENTRIES;
  endif;
  if DRAIN_WAITS_FOR_CREDITS then
    return top_count = 0 & outstanding = 0 & credits = LINK_ENTRIES;
  endif;
  if DRAIN_WAITS_FOR_LEVEL1 then
    return top_count = 0 & outstanding = 0;
  endif;
  if DRAIN_IGNORES_SLICE_UPDATES then
    return top_count = 0 & outstanding = update_count + updates_in_top();
  endif;
  return top_count = 0 & outstanding = updates_in_top();
end;

-- CLEAR released once every earlier update is in the top
function clear_can_go(): boolean;
begin
  return top_count > 0 & top_queue[0].kind = CLEAR_PACKET & credits = LINK_ENTRIES
         & (outstanding = updates_in_top() | !CLEAR_WAITS_FOR_UPDATES)
         & (power = ON | power = DRAIN) & !in_reset;
end;

function clear_waiting(): boolean;
begin
  return exists i: top_slot_t do i < top_count & top_queue[i].kind = CLEAR_PACKET endexists;
end;

function ports_ready(): boolean;
begin
  return power = ON & !in_reset & !clear_waiting() & top_count = 0;
end;

procedure set_ack(value: boolean);
begin
  if value & !pwr_ack & !pwr_req then
    error "pwr_ack rose without pwr_req";
  endif;
  if !value & pwr_ack & pwr_req then
    error "pwr_ack fell while pwr_req is high";
  endif;
  pwr_ack := value;
end;

procedure push_top(entry: packet_t);
begin
  top_queue[top_count] := entry;
  top_count := top_count + 1;
end;

procedure pop_top();
begin
  for i: top_slot_t do
    if i + 1 < top_count then
      top_queue[i] := top_queue[i + 1];
    endif;
  endfor;
  undefine top_queue[top_count - 1];
  top_count := top_count - 1;
end;

procedure push_link(entry: packet_t);
begin
  if !slice_running() then
    error "packet sent to a slice that is not on";
  endif;
  if link_count = LINK_ENTRIES then
    error "input queue overflow";
  endif;
  credits := credits - 1;
  link[link_count] := entry;
  link_count := link_count + 1;
end;

procedure pop_link();
begin
  for i: link_slot_t do
    if i + 1 < link_count then
      link[i] := link[i + 1];
    endif;
  endfor;
  undefine link[link_count - 1];
  link_count := link_count - 1;
end;

procedure pop_update();
begin
  for i: update_slot_t do
    if i + 1 < update_count then
      updates[i] := updates[i + 1];
    endif;
  endfor;
  undefine updates[update_count - 1];
  update_count := update_count - 1;
end;

procedure empty_top_update();
begin
  undefine top_update;
  top_update_valid := false;
end;

procedure empty_paths();
begin
  undefine top_queue;
  top_count := 0;
  undefine link;
  link_count := 0;
  credit_returns := 0;
  undefine updates;
  update_count := 0;
  empty_top_update();
  outstanding := 0;
  credits := LINK_ENTRIES;
end;

procedure clear_level1(pair: depth_t);
begin
  undefine level1;
  for a: address_t do
    level1_cleared[a] := true;
  endfor;
  level1_pair := pair;
end;

procedure reset_slice();
begin
  undefine leaf;
  for a: address_t do
    leaf_cleared[a] := true;
  endfor;
  leaf_pair := DEPTHS - 1;
  undefine link;
  link_count := 0;
  credit_returns := 0;
end;

procedure drop_leaf_pair();
begin
  if forall a: address_t do !leaf_cleared[a] endforall then
    undefine leaf_pair;
  endif;
end;

procedure drop_level1_pair();
begin
  if forall a: address_t do !level1_cleared[a] endforall then
    undefine level1_pair;
  endif;
end;

procedure write_top_update();
begin
  if outstanding = 0 then
    error "update without a tile";
  endif;
  level1[top_update.addr] := top_update.value;
  level1_cleared[top_update.addr] := false;
  drop_level1_pair();
  outstanding := outstanding - 1;
  empty_top_update();
end;

procedure accept(choice: choice_t);
var
  entry: packet_t;
begin
  if !slice_running() then
    error "footprint accepted while the slices are not on";
  endif;
  undefine entry;
  if choice <= DEPTHS then
    entry.kind := TILE_PACKET;
    entry.addr := 0;
    entry.value := choice - 1;
    reference[0] := larger(reference[0], choice - 1);
  else
    entry.kind := CLEAR_PACKET;
    entry.value := choice - DEPTHS - 1;
    for a: address_t do
      reference[a] := choice - DEPTHS - 1;
    endfor;
  endif;
  push_top(entry);
end;

ruleset allowed: boolean do
startstate "reset released with the rail on"
begin
  reset_allowed := allowed;
  pwr_req := false;
  rail_on := true;
  power := WAKE;
  pwr_ack := false;
  in_reset := false;
  refill_needed := false;
  undefine refill_next;
  slice_clock := true;
  slice_reset := true;
  clamps := true;
  empty_paths();
  reset_slice();
  clear_level1(DEPTHS - 1);
  for a: address_t do
    reference[a] := DEPTHS - 1;
  endfor;
end;
endruleset;

-- shader export
ruleset first: choice_t; second: choice_t do
  rule "footprint ports"
    ports_ready() & (first != 0 | second != 0)
  ==>
  begin
    -- tiles of the cycle go ahead of its CLEARs
    if first >= 1 & first <= DEPTHS then
      accept(first);
    endif;
    if second >= 1 & second <= DEPTHS then
      accept(second);
    endif;
    if first > DEPTHS then
      accept(first);
    endif;
    if second > DEPTHS then
      accept(second);
    endif;
  end;
endruleset;

-- crossbar and CLEAR barrier
rule "send tile"
  top_count > 0 & top_queue[0].kind = TILE_PACKET & credits > 0 & (power = ON | power = DRAIN) & !in_reset
==>
begin
  push_link(top_queue[0]);
  outstanding := outstanding + 1;
  pop_top();
end;

rule "send clear"
  clear_can_go()
==>
begin
  if tile_queued() | update_count > 0 then
    error "CLEAR released ahead of an update";
  endif;

  -- drop the level-1 write of this cycle, which the CLEAR covers
  if top_update_valid then
    outstanding := outstanding - 1;
    empty_top_update();
  endif;

  clear_level1(top_queue[0].value);
  push_link(top_queue[0]);
  pop_top();
end;

-- slice input queue head
rule "slice takes packet"
  link_count > 0 & update_count < UPDATE_ENTRIES & slice_clock & !slice_reset
==>
var
  entry: packet_t;
  merged: depth_t;
begin
  if !rail_on then
    error "slice clocked without power";
  endif;
  entry := link[0];
  if entry.kind = TILE_PACKET then
    merged := larger(leaf_value(entry.addr), entry.value);
    leaf[entry.addr] := merged;
    leaf_cleared[entry.addr] := false;
    drop_leaf_pair();
    updates[update_count].addr := entry.addr;
    updates[update_count].value := merged;
    update_count := update_count + 1;
  else
    undefine leaf;
    leaf_pair := entry.value;
    for a: address_t do
      leaf_cleared[a] := true;
    endfor;
  endif;
  pop_link();
  credit_returns := credit_returns + 1;
end;

-- slice outputs into the top
-- A credit that meets the clamps is held low and never counted. The drain
-- expects this for a CLEAR sent late in it, and release 1.0 never.
rule "credit returns"
  credit_returns > 0 & rail_on & slice_clock & !slice_reset
==>
begin
  if clamps then
    if DRAIN_WAITS_FOR_CREDITS then
      error "credit lost at the clamps";
    endif;
  else
    if credits = LINK_ENTRIES then
      error "credit counted twice";
    endif;
    credits := credits + 1;
  endif;
  credit_returns := credit_returns - 1;
end;

rule "update reaches the top"
  update_count > 0 & !top_update_valid
==>
begin
  if clamps then
    error "update lost at the clamps";
  endif;
  if outstanding = 0 then
    error "update without a tile";
  endif;
  top_update := updates[0];
  top_update_valid := true;
  pop_update();
end;

-- update register into level 1, always on
rule "update lands"
  top_update_valid
==>
begin
  write_top_update();
end;

-- power-down
rule "request sampled"
  power = ON & pwr_req & !in_reset
==>
begin
  power := DRAIN;
end;

rule "drain done, clamp"
  power = DRAIN & drained() & !in_reset
==>
begin
  -- land the update register at the end of the last drain cycle
  if top_update_valid then
    write_top_update();
  endif;

  if tile_queued() | update_count > 0 | outstanding > 0 | !level1_complete() then
    error "update lost at the clamps";
  endif;
  clamps := true;
  power := CLAMP;
end;

rule "stop slice clock"
  power = CLAMP & !in_reset
==>
begin
  if tile_queued() then
    error "slice clock stopped with a tile queued";
  endif;
  if DRAIN_WAITS_FOR_CREDITS & link_count > 0 then
    error "slice clock stopped with a CLEAR queued";
  endif;
  slice_clock := false;
  power := CLOCK_OFF;
end;

rule "assert slice reset"
  power = CLOCK_OFF & !in_reset
==>
begin
  slice_reset := true;
  if RESET_RESTORES_CREDITS then
    credits := LINK_ENTRIES;
  endif;
  power := SLICE_RESET;
end;

rule "acknowledge"
  power = SLICE_RESET & !in_reset
==>
begin
  set_ack(true);
  refill_needed := true;
  power := OFF;
end;

-- power-up
rule "release sampled"
  power = OFF & !pwr_req & !in_reset
==>
begin
  if !rail_on then
    error "power-up without the rail";
  endif;
  slice_clock := true;
  reset_slice();
  if ACK_FROM_STATE then
    set_ack(true);
  endif;
  power := WAKE;
end;

rule "open"
  power = WAKE & !in_reset
==>
begin
  if credits != LINK_ENTRIES then
    error "link short of credits after power-up";
  endif;
  if link_count > 0 | credit_returns > 0 | update_count > 0 | top_update_valid | outstanding > 0
     | top_count > 0 then
    error "link not empty after power-up";
  endif;
  slice_reset := false;
  clamps := false;
  if refill_needed then
    refill_next := 0;
    power := REFILL;
  else
    set_ack(false);
    power := ON;
  endif;
end;

rule "refill beat"
  power = REFILL & !in_reset
==>
begin
  if !slice_running() then
    error "refill beat to a slice that is not on";
  endif;
  if link_count > 0 | update_count > 0 | top_update_valid then
    error "refill beat behind a packet";
  endif;
  leaf[refill_next] := level1_value(refill_next);
  leaf_cleared[refill_next] := false;
  drop_leaf_pair();
  if refill_next = ADDRESSES - 1 then
    undefine refill_next;
    refill_needed := false;
    set_ack(false);
    power := ON;
  else
    refill_next := refill_next + 1;
  endif;
end;

-- block reset
rule "reset asserted"
  reset_allowed & !in_reset
==>
begin
  reset_allowed := false;
  in_reset := true;
  power := OFF;
  clamps := true;
  slice_clock := false;
  slice_reset := true;
  undefine refill_next;
  empty_paths();
  clear_level1(DEPTHS - 1);
  for a: address_t do
    reference[a] := DEPTHS - 1;
  endfor;
end;

rule "pwr_ack follows pwr_req in reset"
  in_reset & pwr_ack != pwr_req
==>
begin
  pwr_ack := pwr_req;
end;

rule "reset released"
  in_reset
==>
begin
  in_reset := false;
  set_ack(pwr_req);
  if pwr_req then
    refill_needed := true;
    power := OFF;
  else
    if !rail_on then
      error "reset released onto an unpowered slice";
    endif;
    refill_needed := false;
    slice_clock := true;
    reset_slice();
    if ACK_FROM_STATE then
      set_ack(true);
    endif;
    power := WAKE;
  endif;
end;

-- power manager
rule "raise pwr_req"
  !pwr_req & !pwr_ack
==>
begin
  pwr_req := true;
end;

-- Slice flops come back from a power cut with any value, so the queue and
-- the credit register take any count here and only the slice reset clears them.
ruleset queued: link_count_t; pending: 0..1 do
  rule "remove VDD_SW"
    pwr_req & pwr_ack & rail_on
  ==>
  begin
    if !(clamps & !slice_clock & slice_reset) then
      error "VDD_SW removed while a slice runs";
    endif;
    rail_on := false;
    undefine leaf;
    undefine leaf_cleared;
    undefine leaf_pair;
    undefine link;
    link_count := queued;
    credit_returns := pending;
  end;
endruleset;

rule "restore VDD_SW"
  pwr_req & pwr_ack & !rail_on
==>
begin
  rail_on := true;
end;

rule "lower pwr_req"
  pwr_req & pwr_ack & rail_on
==>
begin
  pwr_req := false;
end;

invariant "level 1 matches reference"
  (power = ON | power = DRAIN) & !in_reset & nothing_in_flight()
  -> forall a: address_t do level1_value(a) = reference[a] endforall;

invariant "leaf matches reference"
  (power = ON | power = DRAIN) & !in_reset & nothing_in_flight()
  -> forall a: address_t do leaf_value(a) = reference[a] endforall;

invariant "every tile without a landed update is counted"
  !clamps -> outstanding = tiles_queued() + update_count + updates_in_top();

invariant "credits balance"
  !clamps -> credits + link_count + credit_returns = LINK_ENTRIES;

invariant "clamps on while the slice is stopped"
  (!rail_on | !slice_clock | slice_reset) -> clamps;

-- show that the drain reaches the new cases
cover "clamps close with a credit out"
  DRAIN_WAITS_FOR_CREDITS | (power = CLAMP & credits < LINK_ENTRIES);

cover "slice clock stops with a CLEAR queued"
  DRAIN_WAITS_FOR_CREDITS | (power = CLOCK_OFF & link_count > 0);

cover "credit held low at the clamps"
  DRAIN_WAITS_FOR_CREDITS | (clamps & rail_on & credits + link_count + credit_returns < LINK_ENTRIES);

cover "drain ends with an update in the top"
  DRAIN_WAITS_FOR_LEVEL1 | DRAIN_WAITS_FOR_CREDITS
  | (power = DRAIN & !in_reset & drained() & top_update_valid);

cover "CLEAR goes with an update in the top"
  !CLEAR_WAITS_FOR_UPDATES | (clear_can_go() & top_update_valid);

liveness "traffic drains"
  nothing_in_flight();

liveness "handshake completes"
  pwr_req = pwr_ack;

liveness "slices come back on"
  power = ON;
