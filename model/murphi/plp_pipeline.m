-- Phrae-PLP die scheduler: pick and issue pipeline, one rule firing per cycle

const
  DIES: 3;
  PORTS: 2;
  BEATS: 2;
  FOLD_DELAY: 2;
  PAGES: 3;
  STRIPES: 3;
  LOG: 6;
  HIGH_WATER: 4;
  BUDGET_MAX: 8;
  PRELOAD_MAX: 4;
  DELTAS: 1;
  FAILS: 1;
  QUEUE: 4;

  -- Rule choices where the specification is silent. Setting one to false
  -- gives back the written rule and its counterexample.
  PICKED_DIE_COUNTS_BUSY: true;
  FINAL_WAITS_FOR_RECORDS: true;
  DELTAS_STOP_AT_FINAL: true;

type
  die_t: 0..DIES-1;
  die_ref_t: 0..DIES;
  port_t: 0..PORTS-1;
  stripe_t: 0..STRIPES-1;
  stripe_ref_t: 0..STRIPES;
  count_t: 0..LOG;
  budget_t: 0..BUDGET_MAX;
  width_t: 0..DIES;
  beat_t: 0..BEATS;
  accumulator_t: 0..1;

  kind_t: enum { DATA, PARITY, MAP };
  page_state_t: enum { NONE, FLIGHT, PROGRAMMED, FAILED };
  stripe_state_t: enum { UNUSED, OPEN, CLOSED, PARITY_FLIGHT, PARITY_RETRY, SAFE, LOST, CANCELLED };
  record_kind_t: enum { DELTA, DATA_OK, DATA_FAIL, STRIPE_DONE, STRIPE_LOST };
  map_state_t: enum { MAP_IDLE, MAP_WAITING, MAP_FLIGHT, MAP_RETRY };
  engine_t: enum { FLUSHING, DONE };
  input_t: enum { NO_BEAT, BEAT, STREAM_END };

  record_t: record
    kind: record_kind_t;
    stripe: stripe_t;
    die: die_t;
  end;

  die_context_t: record
    busy: boolean;
    sent: boolean;
    failed: boolean;
    kind: kind_t;
    stripe: stripe_t;
  end;

  stripe_context_t: record
    state: stripe_state_t;
    planned: width_t;
    written: width_t;
    budget_held: width_t;
    log_held: width_t;
    page: array [die_t] of page_state_t;
  end;

  port_context_t: record
    left: beat_t;
    die: die_t;
    completed: boolean;
  end;

var
  engine: engine_t;
  taking: boolean;
  pages_sent: 0..PAGES;
  deltas_left: 0..DELTAS;
  fails_left: 0..FAILS;

  -- ingress and pick
  current_die: die_ref_t;
  current_beat: beat_t;
  next_die: die_ref_t;

  -- tables
  die: array [die_t] of die_context_t;
  stripe: array [stripe_t] of stripe_context_t;
  open_stripe: stripe_ref_t;
  next_stripe: stripe_ref_t;
  accumulator: array [accumulator_t] of stripe_ref_t;
  fold_wait: array [accumulator_t] of 0..FOLD_DELAY;
  port: array [port_t] of port_context_t;
  budget_left: budget_t;

  -- log and record queue
  log: array [0..LOG-1] of record_t;
  live: count_t;
  queue: array [0..QUEUE-1] of record_t;
  queued: 0..QUEUE;

  map_state: map_state_t;
  map_final: boolean;
  map_snapshot: count_t;
  map_lost: boolean;

-- Counts

function port_of(d: die_t): port_t;
begin
  return d % PORTS;
end;

function reserved_log(): 0..LOG*STRIPES;
var total: 0..LOG*STRIPES;
begin
  total := 0;
  for s: stripe_t do total := total + stripe[s].log_held; end;
  return total;
end;

function reserved_budget(): 0..DIES*STRIPES;
var total: 0..DIES*STRIPES;
begin
  total := 0;
  for s: stripe_t do total := total + stripe[s].budget_held; end;
  return total;
end;

function free_budget(): -DIES*STRIPES..BUDGET_MAX;
begin
  return budget_left - reserved_budget();
end;

function healthy_count(): width_t;
var n: width_t;
begin
  n := 0;
  for d: die_t do if !die[d].failed then n := n + 1; end; end;
  return n;
end;

function unused_healthy(s: stripe_t): width_t;
var n: width_t;
begin
  n := 0;
  for d: die_t do
    if !die[d].failed & stripe[s].page[d] = NONE then n := n + 1; end;
  end;
  return n;
end;

function stripe_can_open(): boolean;
var width: width_t;
    need: 0..BUDGET_MAX + DIES + 4;
begin
  width := healthy_count();
  if width < 2 then return false; end;
  need := width + 2;
  if map_state = MAP_WAITING then need := need + 1; end;
  if live + reserved_log() + width >= HIGH_WATER then need := need + 1; end;
  return free_budget() >= need & LOG - live - reserved_log() >= width;
end;

function any_busy(): boolean;
begin
  return exists d: die_t do die[d].busy endexists;
end;

function stripe_pending(s: stripe_t): boolean;
begin
  return stripe[s].state = OPEN | stripe[s].state = CLOSED
       | stripe[s].state = PARITY_FLIGHT | stripe[s].state = PARITY_RETRY;
end;

function port_free(p: port_t): boolean;
begin
  return port[p].left = 0 & (current_die = DIES | port_of(current_die) != p);
end;

-- A die that parity or map pages may take
function spare_die(d: die_t): boolean;
begin
  return !die[d].failed & !die[d].busy & port_free(port_of(d))
       & (!PICKED_DIE_COUNTS_BUSY | next_die != d);
end;

function durable(r: record_t): boolean;
begin
  switch r.kind
  case DATA_OK:
    return stripe[r.stripe].page[r.die] = PROGRAMMED;
  case DATA_FAIL:
    return stripe[r.stripe].page[r.die] = FAILED & stripe[r.stripe].state = SAFE;
  case STRIPE_DONE:
    return stripe[r.stripe].state = SAFE;
  else
    return true;
  end;
end;

function snapshot_durable(): boolean;
begin
  return forall i: 0..LOG-1 do i >= map_snapshot | durable(log[i]) endforall;
end;

-- Records wait in the queue and reach the log one a cycle. Their log
-- entries stay reserved until then.
procedure enqueue(kind: record_kind_t; s: stripe_t; d: die_t);
begin
  assert queued < QUEUE "record queue overflow";
  queue[queued].kind := kind;
  queue[queued].stripe := s;
  queue[queued].die := d;
  queued := queued + 1;
end;

procedure spend(from_stripe: boolean; s: stripe_t);
begin
  assert budget_left > 0 "budget overdrawn";
  budget_left := budget_left - 1;
  if from_stripe then
    assert stripe[s].budget_held > 0 "stripe page without reservation";
    stripe[s].budget_held := stripe[s].budget_held - 1;
  end;
end;

procedure start_page(d: die_t; kind: kind_t; s: stripe_t);
begin
  assert !die[d].busy "page to a busy die";
  assert !die[d].failed "page to a failed die";
  die[d].busy := true;
  die[d].sent := false;
  die[d].kind := kind;
  if kind = MAP then undefine die[d].stripe; else die[d].stripe := s; end;
end;

procedure release(d: die_t);
begin
  die[d].busy := false;
  undefine die[d].sent;
  undefine die[d].kind;
  undefine die[d].stripe;
end;

procedure close_stripe(s: stripe_t);
var unused: width_t;
begin
  unused := stripe[s].planned - stripe[s].written;
  if stripe[s].written = 0 then
    stripe[s].state := CANCELLED;
    stripe[s].budget_held := 0;
    stripe[s].log_held := 0;
    accumulator[s % 2] := STRIPES;
  else
    stripe[s].state := CLOSED;
    stripe[s].budget_held := stripe[s].budget_held - unused;
    stripe[s].log_held := stripe[s].log_held - unused;
  end;
  open_stripe := STRIPES;
  next_die := DIES;
end;

procedure close_if_full();
begin
  if open_stripe != STRIPES then
    if unused_healthy(open_stripe) <= 1 then close_stripe(open_stripe); end;
  end;
end;

procedure stop_taking();
begin
  taking := false;
  next_die := DIES;
  if open_stripe != STRIPES then close_stripe(open_stripe); end;
end;

-- Start

ruleset budget: 5..BUDGET_MAX do
ruleset preload: 0..PRELOAD_MAX do
startstate "armed then power fail"
begin
  engine := FLUSHING;
  taking := true;
  pages_sent := 0;
  deltas_left := DELTAS;
  fails_left := FAILS;
  budget_left := budget;

  current_die := DIES;
  current_beat := 0;
  next_die := DIES;

  for d: die_t do
    die[d].busy := false;
    die[d].failed := false;
    undefine die[d].sent;
    undefine die[d].kind;
    undefine die[d].stripe;
  end;

  for s: stripe_t do
    stripe[s].state := UNUSED;
    stripe[s].planned := 0;
    stripe[s].written := 0;
    stripe[s].budget_held := 0;
    stripe[s].log_held := 0;
    for d: die_t do stripe[s].page[d] := NONE; end;
  end;
  open_stripe := STRIPES;
  next_stripe := 0;
  for a: accumulator_t do
    accumulator[a] := STRIPES;
    fold_wait[a] := 0;
  end;

  for p: port_t do
    port[p].left := 0;
    port[p].completed := false;
    undefine port[p].die;
  end;

  undefine log;
  for i: 0..LOG-1 do
    if i < preload then log[i].kind := DELTA; end;
  end;
  live := preload;
  undefine queue;
  queued := 0;

  map_state := MAP_IDLE;
  map_final := false;
  map_snapshot := 0;
  map_lost := false;
end;
end;
end;

-- Pick for the next data page

-- The pick may take any number of cycles. When the previous stripe is full
-- the next one is opened here, while its last data page still streams. Dies,
-- budget and log room are checked ahead of the accumulator, because a
-- stripe whose parity waits for budget holds its accumulator to the end.
ruleset d: die_t do
rule "pick next data die"
  engine = FLUSHING & taking & next_die = DIES & pages_sent < PAGES
  & !die[d].failed & !die[d].busy
  & (open_stripe = STRIPES
     & (accumulator[next_stripe % 2] = STRIPES | !stripe_can_open())
     | open_stripe != STRIPES & stripe[open_stripe].page[d] = NONE)
==>
var width: width_t;
    s: stripe_t;
begin
  if open_stripe = STRIPES then
    if !stripe_can_open() then
      stop_taking();
    else
      width := healthy_count();
      s := next_stripe;
      stripe[s].state := OPEN;
      stripe[s].planned := width - 1;
      stripe[s].budget_held := width;
      stripe[s].log_held := width;
      accumulator[s % 2] := s;
      open_stripe := s;
      next_stripe := next_stripe + 1;
    end;
  end;
  if taking then next_die := d; end;
end;
end;

-- Completions, at most one a port in a cycle

ruleset d: die_t do
ruleset failed: boolean do
rule "completion"
  engine = FLUSHING & die[d].busy & die[d].sent & !port[port_of(d)].completed
  & (!failed | fails_left > 0)
==>
var s: stripe_t;
begin
  port[port_of(d)].completed := true;
  if failed then fails_left := fails_left - 1; end;

  switch die[d].kind
  case DATA:
    s := die[d].stripe;
    if !failed then
      stripe[s].page[d] := PROGRAMMED;
      enqueue(DATA_OK, s, d);
    else
      stripe[s].page[d] := FAILED;
      die[d].failed := true;
      if stripe[s].state = SAFE then
        enqueue(DATA_FAIL, s, d);
      elsif stripe[s].state = LOST then
        stripe[s].log_held := stripe[s].log_held - 1;
      end;
      if next_die = d then next_die := DIES; end;
    end;

  case PARITY:
    s := die[d].stripe;
    if !failed then
      stripe[s].state := SAFE;
      accumulator[s % 2] := STRIPES;
      enqueue(STRIPE_DONE, s, 0);
      for e: die_t do
        if stripe[s].page[e] = FAILED then enqueue(DATA_FAIL, s, e); end;
      end;
    else
      stripe[s].state := PARITY_RETRY;
    end;

  case MAP:
    assert snapshot_durable() "map page completes over a page that is not durable";
    if !failed then
      for i: 0..LOG-1 do
        if i + map_snapshot < live then
          log[i] := log[i + map_snapshot];
        else
          undefine log[i];
        end;
      end;
      live := live - map_snapshot;
      map_state := MAP_IDLE;
      map_snapshot := 0;
      if map_final then engine := DONE; end;
    elsif map_final then
      if budget_left > 0 then
        map_state := MAP_RETRY;
      else
        map_lost := true;
        engine := DONE;
      end;
    elsif free_budget() >= 1 then
      map_state := MAP_RETRY;
    else
      map_state := MAP_IDLE;
      map_snapshot := 0;
    end;
  end;

  release(d);
  close_if_full();
end;
end;
end;

-- Clock cycle

ruleset input: input_t do
ruleset delta: boolean do
rule "cycle"
  engine = FLUSHING
  & (input != STREAM_END | taking & current_die = DIES)
  & (input != BEAT | current_die != DIES | taking & next_die != DIES)
  & (!delta | deltas_left > 0)
==>
var started: array [port_t] of boolean;
    s: stripe_t;
    done_map: boolean;
begin
  for p: port_t do started[p] := false; end;

  -- record or delta into the log
  if queued > 0 then
    s := queue[0].stripe;
    assert live < LOG "log overflow";
    assert queue[0].kind = DELTA | stripe[s].log_held > 0 "record without reservation";
    log[live] := queue[0];
    live := live + 1;
    stripe[s].log_held := stripe[s].log_held - 1;
    for i: 0..QUEUE-2 do queue[i] := queue[i + 1]; end;
    undefine queue[QUEUE-1];
    queued := queued - 1;
  elsif delta & live + reserved_log() < LOG & !(DELTAS_STOP_AT_FINAL & map_final) then
    log[live].kind := DELTA;
    undefine log[live].stripe;
    undefine log[live].die;
    live := live + 1;
    deltas_left := deltas_left - 1;
  end;

  -- map start
  if map_state = MAP_IDLE & !map_final & live + reserved_log() >= HIGH_WATER
     & free_budget() >= 3 then
    map_state := MAP_WAITING;
    map_snapshot := live;
  end;
  if !taking & !map_final & !any_busy() & current_die = DIES
     & (map_state = MAP_IDLE | map_state = MAP_WAITING)
     & (!FINAL_WAITS_FOR_RECORDS | queued = 0)
     & forall t: stripe_t do !stripe_pending(t) endforall then
    map_final := true;
    map_state := MAP_WAITING;
    map_snapshot := live;
    if budget_left = 0 then
      map_lost := true;
      engine := DONE;
    end;
  end;

  -- map pages go first at a port boundary
  if engine = FLUSHING & (map_state = MAP_WAITING | map_state = MAP_RETRY) & budget_left > 0 then
    done_map := false;
    for d: die_t do
      if !done_map & spare_die(d) then
        assert snapshot_durable() "map page issued over a page that is not durable";
        spend(false, 0);
        start_page(d, MAP, 0);
        port[port_of(d)].left := BEATS;
        port[port_of(d)].die := d;
        started[port_of(d)] := true;
        map_state := MAP_FLIGHT;
        done_map := true;
      end;
    end;
  end;

  -- parity after the last fold
  for t: stripe_t do
    for d: die_t do
      if (stripe[t].state = CLOSED & fold_wait[t % 2] = 0
          & !(current_die != DIES & die[current_die].stripe = t)
          & (stripe[t].page[d] = NONE
             | !exists e: die_t do
                  !die[e].failed & stripe[t].page[e] = NONE
                  & !(die[e].busy & die[e].kind = MAP)
                endexists)
          | stripe[t].state = PARITY_RETRY & free_budget() >= 1)
         & spare_die(d) & !started[port_of(d)] then
        spend(stripe[t].state = CLOSED, t);
        start_page(d, PARITY, t);
        stripe[t].state := PARITY_FLIGHT;
        port[port_of(d)].left := BEATS;
        port[port_of(d)].die := d;
        started[port_of(d)] := true;
      end;
    end;
    if stripe[t].state = PARITY_RETRY & !taking & !any_busy() & free_budget() < 1 then
      stripe[t].state := LOST;
      accumulator[t % 2] := STRIPES;
      enqueue(STRIPE_LOST, t, 0);
      for e: die_t do
        if stripe[t].page[e] = FAILED then
          stripe[t].log_held := stripe[t].log_held - 1;
        end;
      end;
    end;
  end;

  -- parity and map drains
  for p: port_t do
    port[p].completed := false;
    if port[p].left > 0 then
      port[p].left := port[p].left - 1;
      if port[p].left = 0 then
        die[port[p].die].sent := true;
        undefine port[p].die;
      end;
    end;
  end;

  -- fold writes
  for a: accumulator_t do
    if fold_wait[a] > 0 then fold_wait[a] := fold_wait[a] - 1; end;
  end;

  -- write-buffer beat
  if input = STREAM_END then
    stop_taking();
  elsif input = BEAT & current_die != DIES then
    current_beat := current_beat + 1;
  elsif input = BEAT & !started[port_of(next_die)] & port_free(port_of(next_die)) then
    s := open_stripe;
    spend(true, s);
    start_page(next_die, DATA, s);
    stripe[s].page[next_die] := FLIGHT;
    stripe[s].written := stripe[s].written + 1;
    current_die := next_die;
    current_beat := 1;
    next_die := DIES;
    pages_sent := pages_sent + 1;
    close_if_full();
  end;
  if current_die != DIES & current_beat = BEATS then
    s := die[current_die].stripe;
    die[current_die].sent := true;
    current_die := DIES;
    current_beat := 0;
    fold_wait[s % 2] := FOLD_DELAY;
    if pages_sent = PAGES then stop_taking(); end;
  end;

end;
end;
end;

rule "flush done"
  engine = DONE
==>
begin
end;

-- Properties

invariant "log never over-committed"
  live + reserved_log() <= LOG;

invariant "free budget never negative"
  free_budget() >= 0;

invariant "accumulator held by its stripe until parity is programmed"
  forall s: stripe_t do
    stripe_pending(s) -> accumulator[s % 2] = s
  endforall;

invariant "map snapshot within the log"
  map_snapshot <= live;

invariant "one page a port"
  forall p: port_t do
    !(port[p].left > 0 & current_die != DIES & port_of(current_die) = p)
  endforall;

invariant "every record and delta reaches a programmed map page"
  engine = DONE & !map_lost -> (live = 0 & queued = 0);

invariant "reservations returned at the end"
  engine = DONE -> (reserved_log() = 0 & reserved_budget() = 0);

liveness "flush can always finish"
  engine = DONE;

-- Reachability

cover "two stripes programmed"
  stripe[0].state = SAFE & stripe[1].state = SAFE;

cover "map page and data page stream together"
  map_state = MAP_FLIGHT & current_die != DIES;

cover "next stripe opened while the last page streams"
  current_die != DIES & stripe[0].state = CLOSED & open_stripe = 1;

cover "parity page reissued"
  exists d: die_t do die[d].busy & die[d].kind = PARITY endexists
  & fails_left = 0 & exists s: stripe_t do stripe[s].state = PARITY_FLIGHT endexists
  & !exists d: die_t do die[d].failed endexists;

cover "flush done after a data page failed"
  engine = DONE & exists d: die_t do die[d].failed endexists;
