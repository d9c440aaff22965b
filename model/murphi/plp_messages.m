-- Phrae-PLP flush: messages between the engine and the flash dies

const
  DIES: 3;
  PAGES: 3;
  STRIPES: 3;
  LOG: 6;
  HIGH_WATER: 4;
  BUDGET_MAX: 9;
  PRELOAD_MAX: 4;
  DELTAS: 1;
  FAILS: 2;

  -- Rule choices where the specification is silent or wrong. Setting one to
  -- false gives back the written rule and its counterexample.
  LATE_FAIL_RECORD: true;
  RETURN_ON_EVERY_CLOSE: true;
  HIGH_WATER_NEEDS_BUDGET: true;
  DELTAS_STOP_AT_FINAL: true;

type
  die_t: 0..DIES-1;
  stripe_t: 0..STRIPES-1;
  stripe_ref_t: 0..STRIPES;
  count_t: 0..LOG;
  budget_t: 0..BUDGET_MAX;
  width_t: 0..DIES;
  accumulator_t: 0..1;

  kind_t: enum { DATA, PARITY, MAP };
  page_state_t: enum { NONE, FLIGHT, PROGRAMMED, FAILED };
  stripe_state_t: enum { UNUSED, OPEN, CLOSED, PARITY_FLIGHT, PARITY_RETRY, SAFE, LOST, CANCELLED };
  record_kind_t: enum { DELTA, DATA_OK, DATA_FAIL, STRIPE_DONE, STRIPE_LOST };
  map_state_t: enum { MAP_IDLE, MAP_WAITING, MAP_FLIGHT, MAP_RETRY };
  engine_t: enum { FLUSHING, DONE };

  record_t: record
    kind: record_kind_t;
    stripe: stripe_t;
    die: die_t;
  end;

  die_context_t: record
    busy: boolean;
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

var
  engine: engine_t;
  taking: boolean;
  page_ready: boolean;
  pages_sent: 0..PAGES;
  deltas_left: 0..DELTAS;
  fails_left: 0..FAILS;
  reissues: 0..FAILS;
  stripe_opened: boolean;

  die: array [die_t] of die_context_t;
  stripe: array [stripe_t] of stripe_context_t;
  open_stripe: stripe_ref_t;
  next_stripe: stripe_ref_t;
  accumulator: array [accumulator_t] of stripe_ref_t;
  budget_left: budget_t;

  log: array [0..LOG-1] of record_t;
  live: count_t;

  map_state: map_state_t;
  map_final: boolean;
  map_snapshot: count_t;
  map_lost: boolean;

-- Counts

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

function healthy(d: die_t): boolean;
begin
  return !die[d].failed;
end;

function healthy_count(): width_t;
var n: width_t;
begin
  n := 0;
  for d: die_t do if healthy(d) then n := n + 1; end; end;
  return n;
end;

function unused_healthy(s: stripe_t): width_t;
var n: width_t;
begin
  n := 0;
  for d: die_t do
    if healthy(d) & stripe[s].page[d] = NONE then n := n + 1; end;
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

-- Log and budget

procedure append(kind: record_kind_t; s: stripe_t; d: die_t);
begin
  assert live < LOG "log overflow";
  assert stripe[s].log_held > 0 "engine record without reservation";
  log[live].kind := kind;
  log[live].stripe := s;
  log[live].die := d;
  live := live + 1;
  stripe[s].log_held := stripe[s].log_held - 1;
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

procedure issue(d: die_t; kind: kind_t; s: stripe_t);
begin
  assert !die[d].busy "page to a busy die";
  assert healthy(d) "page to a failed die";
  die[d].busy := true;
  die[d].kind := kind;
  if kind = MAP then undefine die[d].stripe; else die[d].stripe := s; end;
end;

procedure release(d: die_t);
begin
  die[d].busy := false;
  undefine die[d].kind;
  undefine die[d].stripe;
end;

-- Stripe close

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
    if RETURN_ON_EVERY_CLOSE | taking = false then
      stripe[s].budget_held := stripe[s].budget_held - unused;
      stripe[s].log_held := stripe[s].log_held - unused;
    end;
  end;
  open_stripe := STRIPES;
end;

procedure close_if_full();
begin
  if open_stripe != STRIPES then
    if unused_healthy(open_stripe) <= 1 then close_stripe(open_stripe); end;
  end;
end;

procedure parity_programmed(s: stripe_t);
begin
  stripe[s].state := SAFE;
  accumulator[s % 2] := STRIPES;
  append(STRIPE_DONE, s, 0);
  for d: die_t do
    if stripe[s].page[d] = FAILED then append(DATA_FAIL, s, d); end;
  end;
end;

-- Start

ruleset budget: budget_t do
ruleset preload: 0..PRELOAD_MAX do
startstate "armed then power fail"
begin
  engine := FLUSHING;
  taking := true;
  page_ready := false;
  pages_sent := 0;
  deltas_left := DELTAS;
  fails_left := FAILS;
  reissues := 0;
  stripe_opened := false;
  budget_left := budget;

  for d: die_t do
    die[d].busy := false;
    die[d].failed := false;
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
  for a: accumulator_t do accumulator[a] := STRIPES; end;

  undefine log;
  for i: 0..LOG-1 do
    if i < preload then log[i].kind := DELTA; end;
  end;
  live := preload;

  map_state := MAP_IDLE;
  map_final := false;
  map_snapshot := 0;
  map_lost := false;
end;
end;
end;

-- Write buffer and FTL

rule "page arrives"
  engine = FLUSHING & taking & !page_ready & pages_sent < PAGES
==>
begin
  page_ready := true;
  pages_sent := pages_sent + 1;
end;

rule "stream ends"
  engine = FLUSHING & taking & !page_ready
==>
begin
  taking := false;
  if open_stripe != STRIPES then close_stripe(open_stripe); end;
end;

rule "FTL delta"
  engine = FLUSHING & deltas_left > 0 & live + reserved_log() < LOG
  & !(DELTAS_STOP_AT_FINAL & map_final)
==>
begin
  log[live].kind := DELTA;
  live := live + 1;
  deltas_left := deltas_left - 1;
end;

-- Stripe open

-- Dies, budget and log room are checked ahead of the accumulator. A stripe
-- whose parity waits for budget holds its accumulator to the end of the
-- flush, so waiting on it first would stall the stream for good.
rule "stripe opens or flush stops"
  engine = FLUSHING & taking & page_ready & open_stripe = STRIPES
  & (accumulator[next_stripe % 2] = STRIPES | !stripe_can_open())
==>
var width: width_t;
    s: stripe_t;
begin
  if !stripe_can_open() then
    taking := false;
    page_ready := false;
  else
    width := healthy_count();
    s := next_stripe;
    stripe[s].state := OPEN;
    stripe[s].planned := width - 1;
    stripe[s].budget_held := width;
    stripe[s].log_held := width;
    accumulator[s % 2] := s;
    open_stripe := s;
    stripe_opened := true;
    next_stripe := next_stripe + 1;
  end;
end;

-- Data pages

ruleset d: die_t do
rule "data page issued"
  engine = FLUSHING & taking & page_ready & open_stripe != STRIPES
  & healthy(d) & !die[d].busy & stripe[open_stripe].page[d] = NONE
==>
var s: stripe_t;
begin
  s := open_stripe;
  spend(true, s);
  issue(d, DATA, s);
  stripe[s].page[d] := FLIGHT;
  stripe[s].written := stripe[s].written + 1;
  page_ready := false;
  close_if_full();
end;
end;

-- Parity pages

ruleset s: stripe_t do
ruleset d: die_t do
rule "parity page issued"
  engine = FLUSHING & healthy(d) & !die[d].busy
  & ( stripe[s].state = CLOSED
      & ( stripe[s].page[d] = NONE
          | !exists e: die_t do
               healthy(e) & stripe[s].page[e] = NONE
               & !(die[e].busy & die[e].kind = MAP)
             endexists )
    | stripe[s].state = PARITY_RETRY
      & free_budget() >= 1 )
==>
begin
  if stripe[s].state = CLOSED then
    spend(true, s);
  else
    spend(false, s);
  end;
  issue(d, PARITY, s);
  stripe[s].state := PARITY_FLIGHT;
end;
end;

rule "parity lost at end of flush"
  engine = FLUSHING & stripe[s].state = PARITY_RETRY & !taking & !any_busy()
  & free_budget() < 1
==>
var failed: width_t;
begin
  failed := 0;
  for d: die_t do
    if stripe[s].page[d] = FAILED then failed := failed + 1; end;
  end;
  stripe[s].state := LOST;
  accumulator[s % 2] := STRIPES;
  append(STRIPE_LOST, s, 0);
  stripe[s].log_held := stripe[s].log_held - failed;
end;
end;

-- Completions

ruleset d: die_t do
rule "program done"
  engine = FLUSHING & die[d].busy
==>
var s: stripe_t;
begin
  switch die[d].kind
  case DATA:
    s := die[d].stripe;
    stripe[s].page[d] := PROGRAMMED;
    append(DATA_OK, s, d);
  case PARITY:
    parity_programmed(die[d].stripe);
  case MAP:
    assert snapshot_durable() "map page completes over a page that is not durable";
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
  end;
  release(d);
end;

rule "program fail"
  engine = FLUSHING & die[d].busy & fails_left > 0
==>
var s: stripe_t;
begin
  fails_left := fails_left - 1;
  if die[d].kind != DATA then reissues := reissues + 1; end;
  switch die[d].kind
  case DATA:
    s := die[d].stripe;
    stripe[s].page[d] := FAILED;
    die[d].failed := true;
    if stripe[s].state = SAFE then
      if LATE_FAIL_RECORD then append(DATA_FAIL, s, d); end;
    elsif stripe[s].state = LOST then
      stripe[s].log_held := stripe[s].log_held - 1;
    end;
  case PARITY:
    stripe[die[d].stripe].state := PARITY_RETRY;
  case MAP:
    if map_final then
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

-- Map pages

rule "high-water map page starts"
  engine = FLUSHING & map_state = MAP_IDLE & !map_final
  & live + reserved_log() >= HIGH_WATER
  & (!HIGH_WATER_NEEDS_BUDGET | free_budget() >= 3)
==>
begin
  map_state := MAP_WAITING;
  map_snapshot := live;
end;

rule "final map page starts"
  engine = FLUSHING & !taking & !map_final & !any_busy()
  & (map_state = MAP_IDLE | map_state = MAP_WAITING)
  & forall s: stripe_t do !stripe_pending(s) endforall
==>
begin
  map_final := true;
  map_state := MAP_WAITING;
  map_snapshot := live;
  if budget_left = 0 then
    map_lost := true;
    engine := DONE;
  end;
end;

ruleset d: die_t do
rule "map page issued"
  engine = FLUSHING & (map_state = MAP_WAITING | map_state = MAP_RETRY)
  & healthy(d) & !die[d].busy & budget_left > 0
==>
begin
  assert snapshot_durable() "map page issued over a page that is not durable";
  spend(false, 0);
  issue(d, MAP, 0);
  map_state := MAP_FLIGHT;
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

-- Without a stripe nothing promised a spare page.
invariant "single reissue never costs the final map page"
  map_lost & stripe_opened -> reissues >= 2;

invariant "every record and delta reaches a programmed map page"
  engine = DONE & !map_lost -> live = 0;

invariant "reservations returned at the end"
  engine = DONE -> (reserved_log() = 0 & reserved_budget() = 0);

invariant "failed die takes no page"
  forall d: die_t do die[d].failed -> !die[d].busy endforall;

liveness "flush can always finish"
  engine = DONE;

-- Reachability

cover "two stripes"
  next_stripe = 2;

cover "done with a failed data page rebuilt"
  engine = DONE & exists s: stripe_t do stripe[s].state = SAFE
    & exists d: die_t do stripe[s].page[d] = FAILED endexists endexists;

cover "parity page reissued"
  exists s: stripe_t do stripe[s].state = PARITY_RETRY endexists;

cover "high-water map page programmed before the final one"
  map_final & map_state = MAP_WAITING & live < LOG & stripe_opened;
