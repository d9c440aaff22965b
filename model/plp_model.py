"""Reference model of the Phrae-PLP flush engine at page and transaction level.

Time counts core clock cycles. A page takes 1,024 cycles on its port, and the
model leaves out the few cycles of pipeline that the hardware adds, so a case
whose outcome hangs on a race closer than that is outside what it predicts.
Where the specification leaves the die free, a chooser picks one.
"""

import heapq
import random
from collections import deque
from dataclasses import dataclass, field

from model import pattern, records

DISARMED, ARMED, FLUSHING, DONE = range(4)
PORTS = 4
PAGE_CYCLES = pattern.BEATS
LOG_ENTRIES = records.LOG_ENTRIES

# End causes, STATUS[10:8]
END_NONE, END_WB_END, END_LAST_PAGE, END_BUDGET, END_LOG, END_DIES = range(6)


class SpecificationGap(Exception):
    """The case reaches a point that the specification does not settle."""


class Deadlock(Exception):
    pass


NUM_DIES = 32


def high_water(num_dies):
    return LOG_ENTRIES - 3 * num_dies - 2


def all_dies(num_dies=NUM_DIES):
    return (1 << num_dies) - 1


# Choosers

def lowest_die(candidates, purpose):
    return min(candidates)


def highest_die(candidates, purpose):
    return max(candidates)


class RandomChooser:
    def __init__(self, seed):
        self.generator = random.Random(seed)

    def __call__(self, candidates, purpose):
        return self.generator.choice(sorted(candidates))


# Pages and stripes

@dataclass(eq=False)
class Page:
    kind: str
    die: int
    address: int
    start: int
    end: int
    lpn: int = 0
    index: int = -1
    stripe: object = None
    sequence: int = -1
    attempt: int = 0


@dataclass(eq=False)
class Stripe:
    number: int
    planned: int
    budget_reserved: int
    log_reserved: int
    data: list = field(default_factory=list)
    dies: set = field(default_factory=set)
    full: bool = False
    ended_early: bool = False
    parity: str = "none"
    parity_attempts: int = 0
    parity_page: Page = None
    failed_pages: list = field(default_factory=list)
    records_appended: int = 0

    @property
    def accumulator(self):
        return self.number % 2

    @property
    def last_data_end(self):
        return max(page.end for page in self.data)


@dataclass(eq=False)
class MapPage:
    sequence: int
    entries: list
    first_index: int
    stripes_closed: int
    final: bool
    attempt: int = 0
    in_flight: bool = False
    failed_dies: set = field(default_factory=set)

    def beats(self):
        return records.map_page(self.sequence, self.entries, self.first_index, self.stripes_closed)


# Channel controllers

class Channel:
    """Program time and status of each page, picked from the page and not from its die."""

    def __init__(self, data=(400, 400), parity=(400, 400), map_cycles=(400, 400), seed=1,
                 slow=None, data_fail=(), parity_fail=None, map_fail=None):
        self.data = tuple(data)
        self.parity = tuple(parity)
        self.map_cycles = tuple(map_cycles)
        self.seed = seed
        self.slow = dict(slow or {})
        self.data_fail = set(data_fail)
        self.parity_fail = dict(parity_fail or {})
        self.map_fail = dict(map_fail or {})

    @classmethod
    def from_case(cls, case):
        program = case.get("program", {})
        fail = case.get("fail", {})
        return cls(
            data=program.get("data", (400, 400)),
            parity=program.get("parity", (400, 400)),
            map_cycles=program.get("map", (400, 400)),
            seed=program.get("seed", 1),
            slow={int(index): cycles for index, cycles in case.get("slow", {}).items()},
            data_fail=fail.get("data", []),
            parity_fail={stripe: count for stripe, count in fail.get("parity", [])},
            map_fail={sequence: count for sequence, count in fail.get("map", [])},
        )

    def cycles(self, page):
        if page.kind == "data":
            if page.index in self.slow:
                return self.slow[page.index]
            return pattern.spread(self.seed, page.index, *self.data)
        if page.kind == "parity":
            return pattern.spread(self.seed ^ 0x1000, page.stripe.number * 16 + page.attempt, *self.parity)
        return pattern.spread(self.seed ^ 0x2000, page.sequence * 16 + page.attempt, *self.map_cycles)

    def fails(self, page):
        if page.kind == "data":
            return page.index in self.data_fail
        if page.kind == "parity":
            return page.attempt < self.parity_fail.get(page.stripe.number, 0)
        return page.attempt < self.map_fail.get(page.sequence, 0)


@dataclass
class FlushResult:
    data_pages: int = 0
    parity_pages: int = 0
    map_pages: int = 0
    stripes_closed: int = 0
    stripes_lost: int = 0
    map_lost: bool = False
    flush_done: bool = False
    budget_left: int = 0
    budget_reserved: int = 0
    failed_dies: tuple = ()
    live: int = 0
    map_sequence: int = 0
    end_cause: int = END_NONE
    parity_lost: bool = False
    end_cycle: int = 0
    stripe_sizes: list = field(default_factory=list)
    maps: list = field(default_factory=list)
    pages: list = field(default_factory=list)

    def totals(self):
        return {
            "data_pages": self.data_pages,
            "parity_pages": self.parity_pages,
            "map_pages": self.map_pages,
            "stripes": self.stripes_closed,
            "stripes_lost": self.stripes_lost,
            "map_lost": int(self.map_lost),
            "flush_done": int(self.flush_done),
            "budget_left": self.budget_left,
            "failed_dies": len(self.failed_dies),
            "live": self.live,
            "map_sequence": self.map_sequence,
            "end_cause": self.end_cause,
            "parity_lost": int(self.parity_lost),
        }


class PlpModel:
    def __init__(self, num_dies=NUM_DIES, chooser=lowest_die):
        if num_dies % 4 or not 24 <= num_dies <= 48:
            raise ValueError("NUM_DIES is a multiple of 4 from 24 to 48")
        self.num_dies = num_dies
        self.chooser = chooser
        self.high_water = high_water(num_dies)
        self.core_reset()
        self.config_budget = 0
        self.config_start_page = 0
        self.config_die_mask = 0

    # Configuration and normal operation

    def core_reset(self):
        self.state = DISARMED
        self.log = deque()
        self.head = 0
        self.log_reserved = 0
        self.budget_left = 0
        self.pointer = [0] * self.num_dies
        self.failed = set()
        self.map_sequence = 0
        self.power_fail_disarmed = False
        self.final_snapshot = False
        self.end_cause = END_NONE
        self.parity_lost = False

    def configure(self, budget=None, start_page=None, die_mask=None):
        if self.state in (FLUSHING, DONE):
            return
        if budget is not None:
            self.config_budget = budget & 0xFFFF
        if start_page is not None:
            self.config_start_page = start_page & 0xFFFFFF
        if die_mask is not None:
            self.config_die_mask = die_mask & ((1 << self.num_dies) - 1)

    def arm(self):
        if self.state not in (DISARMED, ARMED):
            return
        self.state = ARMED
        self.budget_left = self.config_budget
        self.pointer = [self.config_start_page] * self.num_dies
        self.failed = set()
        self.map_sequence = 0
        self.end_cause = END_NONE
        self.parity_lost = False

    @property
    def live(self):
        return len(self.log)

    def append_delta(self, value):
        if self.state not in (ARMED, FLUSHING) or self.final_snapshot:
            return False
        if (value >> 62) != 0:
            raise ValueError("an FTL delta carries kind 00")
        if self.live + self.log_reserved >= LOG_ENTRIES:
            return False
        self.log.append(value)
        return True

    def retire(self, count):
        if self.state != ARMED:
            return 0
        count = min(count, self.live)
        for _ in range(count):
            self.log.popleft()
        self.head = (self.head + count) % LOG_ENTRIES
        return count

    def power_fail(self):
        if self.state == DISARMED:
            self.power_fail_disarmed = True
            return False
        return self.state == ARMED

    # Flush

    def present(self, die):
        return (self.config_die_mask >> die) & 1 == 1

    def healthy(self, die):
        return self.present(die) and die not in self.failed

    def flush(self, buffer, end="wb_end", channel=None, deltas=(), deltas_after_page=None, delta_cycle=0,
              end_delay=0, pause=None):
        """Run one flush to its end.

        buffer lists the write buffer's pages as (logical page number, last flag).
        end is "wb_end" when wb_end rises after the last page, "last" when
        the last page carries the flag, or "both" when the last page carries
        the flag and wb_end rises while it streams. deltas are appended by
        the FTL as the flush starts, at cycle delta_cycle, or once data page
        deltas_after_page has been issued. With end="wb_end", wb_end rises
        end_delay cycles after the last page has streamed. pause is (page, cycles): the write buffer
        offers that page only so many cycles after the page before it.
        """
        if not self.power_fail():
            return None
        self.state = FLUSHING
        run = _Flush(self, list(buffer), end, channel or Channel())
        run.end_delay = end_delay
        run.pause = pause
        if deltas_after_page is not None:
            run.late_deltas = (deltas_after_page, list(deltas))
        elif delta_cycle > 0:
            run.timed_deltas = (delta_cycle, list(deltas))
        else:
            for value in deltas:
                self.append_delta(value)
        return run.run()


class _Flush:
    def __init__(self, model, buffer, end, channel):
        self.model = model
        self.buffer = buffer
        self.end = end
        self.channel = channel
        self.now = 0
        self.result = FlushResult()
        self.port_free = [0] * PORTS
        self.data_free = 0
        self.parity_free = 0
        self.streaming = True
        self.next_page = 0
        self.last_seen = False
        self.stripes = []
        self.busy = {}
        self.completions = []
        self.order = 0
        self.map = None
        self.final_started = False
        self.lost_stripes = []
        self.late_deltas = None
        self.timed_deltas = None
        self.end_delay = 0
        self.end_time = None
        self.pause = None
        self.checked = False

    # Budget and log

    def stripe_budget_reserved(self):
        return sum(stripe.budget_reserved for stripe in self.stripes)

    def free_budget(self):
        return self.model.budget_left - self.stripe_budget_reserved()

    def take_budget(self, stripe=None):
        if self.model.budget_left <= 0:
            raise AssertionError("budget overdrawn")
        self.model.budget_left -= 1
        if stripe is not None and stripe.budget_reserved > 0:
            stripe.budget_reserved -= 1

    def append_record(self, stripe, value):
        if stripe.log_reserved <= 0:
            raise AssertionError("record outside its stripe's reservation")
        stripe.log_reserved -= 1
        self.model.log_reserved -= 1
        stripe.records_appended += 1
        self.model.log.append(value)

    # Pages

    def die_idle(self, die):
        return die not in self.busy

    def port_idle(self, die):
        return self.port_free[die % PORTS] <= self.now

    def issue(self, kind, die, **fields):
        model = self.model
        if not model.healthy(die) or not self.die_idle(die):
            raise AssertionError("page issued to a busy or unhealthy die")
        page = Page(kind=kind, die=die, address=model.pointer[die], start=self.now,
                    end=self.now + PAGE_CYCLES, **fields)
        model.pointer[die] = (model.pointer[die] + 1) & 0xFFFFFF
        self.busy[die] = page
        self.port_free[die % PORTS] = page.end
        status = "fail" if self.channel.fails(page) else "done"
        heapq.heappush(self.completions, (page.end + 1 + self.channel.cycles(page), die, self.order, page, status))
        self.order += 1
        self.result.pages.append(page)
        return page

    def complete(self, page, status):
        model = self.model
        del self.busy[page.die]
        if page.kind == "data":
            stripe = page.stripe
            if status == "done":
                offset = (page.address - model.config_start_page) & 0xFFFF
                self.append_record(stripe, records.data_record(page.die, stripe.number, offset, page.lpn))
            else:
                model.failed.add(page.die)
                if stripe.parity == "done":
                    # Parity is already durable, so the page can be rebuilt and its record goes in at once.
                    offset = (page.address - model.config_start_page) & 0xFFFF
                    self.append_record(stripe, records.data_record(page.die, stripe.number, offset, page.lpn,
                                                                   failed=True))
                else:
                    stripe.failed_pages.append(page)
                for other in self.stripes:
                    if not other.full:
                        self.check_full(other)
        elif page.kind == "parity":
            stripe = page.stripe
            if status == "done":
                stripe.parity = "done"
                self.close_stripe(stripe, page, lost=False)
            else:
                stripe.parity = "reissue"
        else:
            entry = self.map
            entry.in_flight = False
            if status == "done":
                for _ in range(len(entry.entries)):
                    model.log.popleft()
                model.head = (model.head + len(entry.entries)) % LOG_ENTRIES
                self.map = None
                if entry.final:
                    self.finish()
            else:
                entry.attempt += 1
                entry.failed_dies.add(page.die)

    def close_stripe(self, stripe, parity_page, lost):
        # A parity page lost before its first issue names no die or page, so the record carries zeros there
        parity_die = parity_page.die if parity_page else 0
        offset = (parity_page.address - self.model.config_start_page) & 0xFFFF if parity_page else 0
        for page in stripe.failed_pages:
            data_offset = (page.address - self.model.config_start_page) & 0xFFFF
            self.append_record(stripe, records.data_record(page.die, stripe.number, data_offset, page.lpn, failed=True))
        self.append_record(stripe, records.stripe_record(parity_die, stripe.number, offset, len(stripe.data), lost))
        self.result.stripes_closed += 1
        if lost:
            self.result.stripes_lost += 1

    def check_full(self, stripe):
        model = self.model
        free_dies = [die for die in range(model.num_dies) if model.healthy(die) and die not in stripe.dies]
        if len(free_dies) <= 1:
            self.mark_full(stripe)

    def mark_full(self, stripe):
        # The unused part of the reservation goes back once the data pages are known.
        if not stripe.data:
            # A stripe opened ahead of its first page and left without one is cancelled
            self.model.log_reserved -= stripe.log_reserved
            self.stripes.remove(stripe)
            return
        stripe.full = True
        parity_issued = 1 if stripe.parity_attempts else 0
        stripe.budget_reserved = 1 - parity_issued
        appended = stripe.records_appended
        needed = len(stripe.data) + 1 - appended
        self.model.log_reserved -= stripe.log_reserved - needed
        stripe.log_reserved = needed

    # Steps, in the order the hardware gives them within one cycle

    def step_completions(self):
        moved = False
        while self.completions and self.completions[0][0] <= self.now:
            _, _, _, page, status = heapq.heappop(self.completions)
            self.complete(page, status)
            moved = True
        return moved

    def step_high_water(self):
        model = self.model
        if self.map is not None or self.final_started or model.state != FLUSHING:
            return False
        if model.live + model.log_reserved < model.high_water:
            return False
        # This page, the final map page and the spare
        if self.free_budget() < 3:
            return False
        # A page started with no healthy die would be dropped at once, and started again
        if not self.any_healthy():
            return False
        self.start_map(final=False)
        return True

    def start_map(self, final):
        model = self.model
        # The number is taken at the first issue, so a final map page with no
        # budget to go out leaves the next number unchanged.
        self.map = MapPage(sequence=model.map_sequence, entries=list(model.log), first_index=model.head,
                           stripes_closed=self.result.stripes_closed, final=final)
        self.result.maps.append(self.map)

    def step_final(self):
        if self.final_started or self.streaming or self.busy:
            return False
        waiting = self.map is not None and not self.map.in_flight and self.map.attempt == 0
        if self.map is not None and not waiting:
            return False
        if any(stripe.parity not in ("done", "lost") for stripe in self.stripes):
            return False
        if self.lost_stripes:
            return False
        self.final_started = True
        # A delta taken after this snapshot would be in no map page
        self.model.final_snapshot = True
        if waiting:
            # A high-water page never issued becomes the final one with a new snapshot.
            entry = self.map
            entry.entries = list(self.model.log)
            entry.first_index = self.model.head
            entry.stripes_closed = self.result.stripes_closed
            entry.final = True
        else:
            self.start_map(final=True)
        return True

    def step_map(self):
        entry = self.map
        if entry is None or entry.in_flight:
            return False
        model = self.model
        keep = 0 if entry.final else 1
        if self.free_budget() - keep < 1:
            if entry.final:
                self.result.map_lost = True
                self.map = None
                self.finish()
                return True
            if entry.attempt == 0:
                raise SpecificationGap("a high-water map page started without budget to issue it")
            # Its entries stay live for the final map page.
            self.map = None
            return True
        if not self.any_healthy():
            # With no healthy die left the map page is lost
            self.map = None
            if entry.final:
                self.result.map_lost = True
                self.finish()
            return True
        candidates = [die for die in range(model.num_dies)
                      if model.healthy(die) and self.die_idle(die) and self.port_idle(die)
                      and die not in entry.failed_dies]
        if not candidates:
            return False
        die = model.chooser(candidates, "map")
        if entry.attempt == 0:
            model.map_sequence += 1
        self.issue("map", die, sequence=entry.sequence, attempt=entry.attempt)
        self.take_budget()
        entry.in_flight = True
        return True

    def any_healthy(self):
        return any(self.model.healthy(die) for die in range(self.model.num_dies))

    def step_parity(self):
        if self.parity_free > self.now:
            return False
        model = self.model
        for stripe in self.stripes:
            if not stripe.full or stripe.parity not in ("none", "reissue") or not stripe.data:
                continue
            if stripe.last_data_end > self.now:
                continue
            if not self.any_healthy():
                # With no healthy die left the parity page cannot go anywhere, and a page
                # never issued gives its part of the reservation back
                stripe.budget_reserved = 0
                self.lose_parity(stripe, END_DIES)
                continue
            if stripe.parity == "reissue" and self.free_budget() - self.final_reserve() < 1:
                self.lose_parity(stripe, END_BUDGET)
                continue
            candidates = self.parity_candidates(stripe)
            if not candidates:
                continue
            die = model.chooser(candidates, "parity")
            page = self.issue("parity", die, stripe=stripe, attempt=stripe.parity_attempts)
            self.take_budget(stripe)
            stripe.parity_attempts += 1
            stripe.parity = "issued"
            stripe.parity_page = page
            self.parity_free = page.end
            return True
        return False

    def lose_parity(self, stripe, cause):
        stripe.parity = "lost"
        self.lost_stripes.append(stripe)
        self.model.parity_lost = True
        self.stop_stream(cause)

    def final_reserve(self):
        return 0 if self.final_started else 1

    def parity_candidates(self, stripe):
        model = self.model
        idle = [die for die in range(model.num_dies)
                if model.healthy(die) and self.die_idle(die) and self.port_idle(die)]
        if stripe.parity == "reissue":
            # Issued again elsewhere, unless the die that failed it is the only healthy one
            tried = stripe.parity_page.die
            if any(model.healthy(die) and die != tried for die in range(model.num_dies)):
                return [die for die in idle if die != tried]
            return idle
        remaining = [die for die in range(model.num_dies) if model.healthy(die) and die not in stripe.dies]
        if len(remaining) > 1 and not stripe.ended_early:
            raise AssertionError("parity planned for a stripe that is not full")
        free = [die for die in remaining if self.die_idle(die)]
        if not free:
            # No die outside the stripe, or every one is busy with another page
            return idle
        return [die for die in free if self.port_idle(die)]

    def wb_end_seen(self):
        if self.end == "last" or self.next_page < len(self.buffer):
            return False
        if self.end_time is None:
            self.end_time = self.data_free + self.end_delay
        return self.now >= self.end_time

    def step_open(self):
        # While wb_end is low the next stripe opens, or the flush stops, as soon as the previous
        # stripe is full. The first check comes before wb_end is looked at.
        if not self.streaming:
            return False
        if self.stripes and not self.stripes[-1].full:
            return False
        if self.checked and self.wb_end_seen():
            return False
        self.checked = True
        opened = self.open_stripe()
        if opened is None:
            return False
        if isinstance(opened, int):
            self.stop_stream(opened)
        return True

    def step_data(self):
        model = self.model
        if not self.streaming or self.data_free > self.now:
            return False
        if self.last_seen:
            self.stop_stream(END_LAST_PAGE)
            return True
        if self.next_page >= len(self.buffer):
            if self.end == "last":
                raise SpecificationGap("the buffer ran out with neither wb_end nor a last page")
            if not self.wb_end_seen():
                return False
            self.stop_stream(END_WB_END)
            return True
        if self.pause is not None and self.pause[0] == self.next_page:
            if self.now < self.data_free + self.pause[1]:
                return False
            self.pause = None
        if not self.stripes or self.stripes[-1].full:
            return False
        stripe = self.stripes[-1]
        candidates = [die for die in range(model.num_dies)
                      if model.healthy(die) and self.die_idle(die) and die not in stripe.dies
                      and self.port_idle(die)]
        if not candidates:
            return False
        # Ports that a parity page is about to take, from the remaining die of a full stripe
        held = {die % PORTS for other in self.stripes if other.full and other.parity == "none" and other.data
                for die in range(model.num_dies) if model.healthy(die) and die not in other.dies}
        preferred = [die for die in candidates if die % PORTS not in held]
        die = model.chooser(preferred or candidates, "data")
        lpn, last = self.buffer[self.next_page]
        page = self.issue("data", die, lpn=lpn, index=self.next_page, stripe=stripe)
        self.take_budget(stripe)
        stripe.data.append(page)
        stripe.dies.add(die)
        self.data_free = page.end
        self.next_page += 1
        self.last_seen = bool(last)
        self.result.data_pages += 1
        self.check_full(stripe)
        if self.late_deltas is not None and self.late_deltas[0] == page.index:
            for value in self.late_deltas[1]:
                model.append_delta(value)
            self.late_deltas = None
        return True

    def open_stripe(self):
        """Return the new stripe, None to wait for its accumulator, or the end cause that refuses it.

        A check that fails on more than one count gives the first of healthy dies, budget, log room.
        """
        model = self.model
        healthy = sum(1 for die in range(model.num_dies) if model.healthy(die))
        planned = healthy - 1
        if healthy < 2:
            return END_DIES
        pending_map = 1 if self.map is not None and not self.map.in_flight and self.map.attempt == 0 else 0
        reaches_mark = 1 if model.live + model.log_reserved + planned + 1 >= model.high_water else 0
        needed = planned + 1 + pending_map + reaches_mark + 1 + 1
        if self.free_budget() < needed:
            return END_BUDGET
        if model.live + model.log_reserved + planned + 1 > LOG_ENTRIES:
            return END_LOG
        number = len(self.stripes)
        if number >= 2 and self.stripes[number - 2].parity != "done":
            return None
        stripe = Stripe(number=number, planned=planned, budget_reserved=planned + 1, log_reserved=planned + 1)
        model.log_reserved += planned + 1
        self.stripes.append(stripe)
        return stripe

    def step_timed_deltas(self):
        if self.timed_deltas is None or self.timed_deltas[0] > self.now:
            return False
        for value in self.timed_deltas[1]:
            self.model.append_delta(value)
        self.timed_deltas = None
        return True

    def stop_stream(self, cause):
        if not self.streaming:
            return
        self.streaming = False
        if self.model.end_cause == END_NONE:
            self.model.end_cause = cause
        if self.stripes and not self.stripes[-1].full:
            stripe = self.stripes[-1]
            if stripe.data:
                stripe.ended_early = True
                self.mark_full(stripe)
            else:
                self.model.log_reserved -= stripe.log_reserved
                self.stripes.pop()

    def finish(self):
        self.model.state = DONE
        self.result.flush_done = True

    def append_lost(self):
        # Lost stripes go out in stripe order, so one waits while an older stripe's parity is undecided
        for stripe in self.stripes:
            if stripe.parity == "lost" and stripe in self.lost_stripes:
                self.lost_stripes.remove(stripe)
                self.close_stripe(stripe, stripe.parity_page, lost=True)
            elif stripe.parity != "done" and stripe.parity != "lost":
                break

    def run(self):
        model = self.model
        while model.state == FLUSHING:
            moved = True
            while moved and model.state == FLUSHING:
                moved = False
                moved |= self.step_timed_deltas()
                moved |= self.step_completions()
                moved |= self.step_high_water()
                if not self.streaming and not self.busy and self.map is None:
                    self.append_lost()
                moved |= self.step_final()
                moved |= self.step_map()
                moved |= self.step_parity()
                moved |= self.step_open()
                moved |= self.step_data()
            if model.state != FLUSHING:
                break
            times = [time for time in self.port_free + [self.data_free, self.parity_free] if time > self.now]
            if self.timed_deltas is not None:
                times.append(self.timed_deltas[0])
            if self.streaming and self.end_time is not None and self.end_time > self.now:
                times.append(self.end_time)
            if self.streaming and self.pause is not None and self.data_free + self.pause[1] > self.now:
                times.append(self.data_free + self.pause[1])
            if self.completions:
                times.append(self.completions[0][0])
            if not times:
                raise Deadlock(f"no event left at cycle {self.now}")
            self.now = min(times)
        return self.summary()

    def summary(self):
        model = self.model
        result = self.result
        result.data_pages = sum(1 for page in result.pages if page.kind == "data")
        result.parity_pages = sum(1 for page in result.pages if page.kind == "parity")
        result.map_pages = sum(1 for page in result.pages if page.kind == "map")
        result.budget_left = model.budget_left
        result.budget_reserved = self.stripe_budget_reserved()
        result.failed_dies = tuple(sorted(model.failed))
        result.live = model.live
        result.map_sequence = model.map_sequence
        result.end_cause = model.end_cause
        result.parity_lost = model.parity_lost
        result.end_cycle = self.now
        result.stripe_sizes = [len(stripe.data) for stripe in self.stripes]
        return result


# Cases

def case_die_mask(case, num_dies=NUM_DIES):
    if "die_mask" not in case:
        return all_dies(num_dies)
    return int(str(case["die_mask"]), 0)


def run_case(case, chooser=lowest_die, num_dies=NUM_DIES):
    """Run one case of tests/cases and return the model and the flush result."""
    model = PlpModel(num_dies=num_dies, chooser=chooser)
    model.configure(budget=case["budget"], start_page=case.get("start_page", 0),
                    die_mask=case_die_mask(case, num_dies))
    model.arm()
    preload = case.get("preload", 0)
    for index in range(preload):
        if not model.append_delta(pattern.delta_value(index)):
            raise SpecificationGap("preload beyond the log")
    model.retire(case.get("retire", 0))
    model.step_results = []
    sent = preload
    for action, count in case.get("steps", []):
        if action == "append":
            accepted = 0
            for index in range(count):
                if not model.append_delta(pattern.delta_value(sent)):
                    break
                sent += 1
                accepted += 1
            model.step_results.append(accepted)
        elif action == "retire":
            model.step_results.append(model.retire(min(count, LOG_ENTRIES)))
        else:
            raise ValueError(f"unknown step {action}")
    model.deltas_sent = sent
    base = case.get("lpn_base", 0x1000)
    pages = case.get("pages", 0)
    end = case.get("end", "wb_end")
    buffer = [(base + index, end in ("last", "both") and index == pages - 1) for index in range(pages)]
    deltas = [pattern.delta_value(sent + index) for index in range(case.get("flush_deltas", 0))]
    result = model.flush(buffer, end=end, channel=Channel.from_case(case), deltas=deltas,
                         deltas_after_page=case.get("deltas_after_page"), delta_cycle=case.get("delta_delay", 0),
                         end_delay=case.get("end_delay", 0), pause=case.get("pause"))
    return model, result
