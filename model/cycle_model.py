#!/usr/bin/env python3
"""Cycle model of the bifpn_neck front end, line buffers and pointwise array."""

import argparse
import sys
from collections import Counter, deque

import schedule

LEVEL = [6, 5, 4, 3, 4, 5, 6, 7]
NAMES = ["P6_td", "P5_td", "P4_td", "P3_out", "P4_out", "P5_out", "P6_out", "P7_out"]
KEY_OFFSET = list(schedule.KEY_OFFSET)
GROUPS = 8

# Latencies and sizes, as in the RTL
FUSION_LATENCY = 8
FUSION_UNITS = 2
DW_LATENCY = 4
FIFO_DEPTH = 8
JOB_QUEUE = 2
PARAM_LOAD = 3
TAP_LOAD = 12
ARRAY_START = 2
BLOCK_RELEASE = 0
RESULT_LATENCY = 8
TD_WRITE_DELAY = 0
POOL_WRITE_DELAY = 3

MACRO_WORDS = {"lb0": 512, "lb1": 512, "lb2": 512, "lb3": 512,
               "lb4": 512, "lb5": 512, "big0": 1024, "big1": 1024}

# Stores written by the array: top-down rows of nodes 0..2, pool accumulators of levels 4..7
TD_READERS = {0: (1, 6), 1: (2, 5), 2: (3, 4)}
POOL_TARGET = {3: 4, 4: 5, 5: 6, 6: 7}
POOL_READER = {4: 4, 5: 5, 6: 6, 7: 7}


def width(node):
    return 64 >> (LEVEL[node] - 3)


def level_width(level):
    return 64 >> (level - 3)


def job_order(offsets):
    return schedule.row_jobs(offsets)


def fusion_columns(w, k):
    if k == 0:
        return list(range(0, min(16, w - 1) + 1))
    return list(range(16 * k + 1, min(16 * k + 16, w - 1) + 1))


def emit_columns(w, k):
    if k == 0:
        return list(range(1, min(16, w) + 1))
    return list(range(16 * k + 1, min(16 * k + 16, w) + 1))


def segments(w):
    return max(1, w // 16)


# Store placement: each store lists the macros its slots go to in turn. The
# array writes td2 and pool4 in long bursts while the fusion side reads the
# other one, so each of them has a macro of its own.
STORE_MACROS = {
    "td2": ["lb2"],
    "pool4": ["lb3"],
    "td1": ["lb4"],
    "pool6": ["lb4"],
    "pool7": ["lb4"],
    "pool5": ["lb5"],
    "td0": ["lb5"],
    "p7in": ["lb5"],
}
STORE_WORDS = {"td2": 256, "pool4": 256, "td1": 128, "pool5": 128, "td0": 64,
               "pool6": 64, "pool7": 32, "p7in": 128, "seam": 16}
# Seam words (two a group) above the small windows, in both window banks
SEAM_BASE = 416
WINDOW_PLACE = {3: ("big", 0), 2: ("big", 512), 4: ("big", 768), 1: ("lb", 0),
                5: ("lb", 128), 0: ("lb", 256), 6: ("lb", 320), 7: ("lb", 384)}


def required_slots(order):
    """Fewest slots per store for which every writer finds its slot free."""
    position = {job: i for i, job in enumerate(order)}
    slots = {}
    for n in (0, 1, 2):
        finer, bottom_up = TD_READERS[n]
        s = 1
        while True:
            ok = True
            for row in range(s, width(n)):
                old = row - s
                writer = position[(n, row + 1)]
                if position[(finer, 2 * old + 1)] > writer or position[(bottom_up, old)] > writer:
                    ok = False
                    break
            if ok:
                break
            s += 1
        slots["td%d" % n] = s
    for n, level in POOL_TARGET.items():
        reader = POOL_READER[level]
        s = 1
        while True:
            ok = True
            for row in range(s, level_width(level)):
                writer = position[(n, 2 * row + 1)]
                if position[(reader, row - s)] > writer:
                    ok = False
                    break
            if ok:
                break
            s += 1
        slots["pool%d" % level] = s
    return slots


def build_map(slots, fit=True):
    """Place every window and store; returns {(store, slot): (macro, base)}."""
    place = {}
    fill = Counter()
    for node, (kind, base) in WINDOW_PLACE.items():
        for bank in (0, 1):
            macro = "%s%d" % (kind, bank)
            place[("win%d" % node, bank)] = (macro, base)
            fill[macro] = max(fill[macro], base + 8 * width(node))
    for store in ("td2", "pool4", "td1", "pool6", "pool7", "pool5", "td0", "p7in"):
        count = slots.get(store, 1)
        macros = STORE_MACROS[store]
        for s in range(count):
            macro = macros[s % len(macros)]
            place[(store, s)] = (macro, fill[macro])
            fill[macro] += STORE_WORDS[store]
    for bank in (0, 1):
        macro = "lb%d" % bank
        if fill[macro] > SEAM_BASE:
            raise SystemExit("map: %s windows reach word %d, over the seam" % (macro, fill[macro]))
        place[("seam", bank)] = (macro, SEAM_BASE)
        fill[macro] = SEAM_BASE + STORE_WORDS["seam"]
    for macro, used in fill.items():
        if fit and used > MACRO_WORDS[macro]:
            raise SystemExit("map: %s holds %d words, more than %d" % (macro, used, MACRO_WORDS[macro]))
    return place


class Violation(Exception):
    pass


class Model:
    def __init__(self, offsets, slots, fifo_depth, arbiter=True, slot_check=True, read_check=True,
                 fit=True, block_release=BLOCK_RELEASE, array_start=ARRAY_START, fusion_units=FUSION_UNITS,
                 seam_guard=True, seam_in_window=False):
        self.offsets = offsets
        self.slots = slots
        self.fifo_depth = fifo_depth
        self.arbiter = arbiter
        self.slot_check = slot_check
        self.read_check = read_check
        self.fusion_period = 4 // fusion_units
        self.block_release = block_release
        self.array_start = array_start
        self.seam_guard = seam_guard
        self.seam_in_window = seam_in_window
        self.place = build_map(slots, fit)
        self.order = job_order(offsets)
        self.errors = []

        # Progress counters
        self.f_done = [0] * 8
        self.rows_done = [0] * 8
        self.e_done = [0] * 8

        # Store ownership: (store, slot) -> row
        self.owner = {}
        self.live_max = Counter()

        # Scheduled array-side accesses: cycle -> list of (macro, what)
        self.array_access = {}
        self.events = {}

        # Fusion side
        self.f_index = 0
        self.f_state = "p7in"
        self.f_job = None
        self.f_items = []
        self.f_item = 0
        self.f_phase = 0
        self.f_wait = 0
        self.f_reason = "start"
        self.inflight = deque()
        self.fifo = deque()
        self.fifo_max = 0
        self.p7in_count = 0

        # Emit side
        self.e_queue = deque()
        self.e_job = None
        self.e_periods = []
        self.e_period = 0
        self.e_phase = 0
        self.e_reason = "start"
        self.e_tap_ready = 0
        self.block_free = 2
        self.releases = []
        self.block_beats = {}

        # Array
        self.blocks = deque()
        self.array_busy_until = 0
        self.array_started = False
        self.array_idle = Counter()
        self.e_stall = Counter()
        self.f_stall = Counter()
        self.segments_done = 0
        self.last_word = 0
        self.total_segments = sum(segments(width(n)) * width(n) for n in range(8))

    # Helpers

    def error(self, t, text):
        self.errors.append("cycle %d: %s" % (t, text))
        if len(self.errors) > 20:
            raise Violation("too many violations")

    def slot_of(self, store, row):
        return row % self.slots[store]

    def row_live(self, store, row):
        if store.startswith("td"):
            n = int(store[2])
            finer, bottom_up = TD_READERS[n]
            return self.f_done[finer] <= 2 * row + 1 or self.f_done[bottom_up] <= row
        if store.startswith("pool"):
            level = int(store[4])
            return self.f_done[POOL_READER[level]] <= row
        return True

    def write_row(self, t, store, row):
        slot = self.slot_of(store, row)
        previous = self.owner.get((store, slot))
        if previous is not None and previous != row and self.row_live(store, previous):
            self.error(t, "%s row %d overwrites live row %d in slot %d" % (store, row, previous, slot))
        self.owner[(store, slot)] = row
        live = sum(1 for (s, _), r in self.owner.items() if s == store and self.row_live(store, r))
        self.live_max[store] = max(self.live_max[store], live)

    def slot_free(self, store, row):
        if row < self.slots[store]:
            return True
        return not self.row_live(store, row - self.slots[store])

    # Dependencies of a row job

    def reads_ready(self, n, j):
        if j >= width(n) or not self.read_check:
            return True, ""
        if n in (1, 2, 3):
            if self.rows_done[n - 1] <= j // 2:
                return False, "up row"
        if n in (4, 5, 6):
            if self.rows_done[6 - n] <= j:
                return False, "td row"
        if n in (4, 5, 6, 7):
            if self.rows_done[n - 1] < 2 * j + 2:
                return False, "pool row"
        return True, ""

    def writes_free(self, n, j):
        if j == 0 or not self.slot_check:
            return True, ""
        row = j - 1
        if n in (0, 1, 2):
            if not self.slot_free("td%d" % n, row):
                return False, "td slot"
        if n in POOL_TARGET and row % 2 == 0:
            if not self.slot_free("pool%d" % POOL_TARGET[n], row // 2):
                return False, "pool slot"
        return True, ""

    # Addresses of the fusion inputs

    def fusion_reads(self, n, j, g, c):
        reads = []
        if n == 0:
            reads.append(("p7in", 0, j // 2, g * 4 + c // 2, None))
        elif n in (1, 2, 3):
            w = width(n - 1)
            reads.append(("td%d" % (n - 1), None, j // 2, g * w + c // 2, "td"))
        elif n in (4, 5, 6):
            w = width(n)
            reads.append(("td%d" % (6 - n), None, j, g * w + c, "td"))
            reads.append(("pool%d" % LEVEL[n], None, j, g * w + c, "pool"))
        else:
            reads.append(("p7in", 0, j, g * 4 + c, None))
            reads.append(("pool7", None, j, g * 4 + c, "pool"))
        out = []
        for store, slot, row, offset, kind in reads:
            if slot is None:
                slot = self.slot_of(store, row)
            macro, base = self.place[(store, slot)]
            out.append((macro, store, slot, row, kind))
        return out

    def check_read(self, t, store, slot, row, kind):
        if kind is None:
            return
        if self.owner.get((store, slot)) != row:
            self.error(t, "%s row %d read from slot %d that holds row %s" % (store, row, slot, self.owner.get((store, slot))))
        if kind == "pool":
            level = int(store[4])
            finer = {4: 3, 5: 4, 6: 5, 7: 6}[level]
            if self.rows_done[finer] < 2 * row + 2:
                self.error(t, "%s row %d read before it is complete" % (store, row))

    # Window addresses of the emit side

    def window(self, n, slot):
        return self.place[("win%d" % n, slot)][0]

    # Array outputs

    def schedule_outputs(self, t0, n, row, k, npx, last_segment):
        for og in range(8):
            for p in range(npx):
                t = t0 + 16 * og + RESULT_LATENCY + p
                self.last_word = max(self.last_word, t + 1)
                if n <= 2:
                    store = "td%d" % n
                    macro = self.place[(store, self.slot_of(store, row))][0]
                    tw = t + TD_WRITE_DELAY
                    self.array_access.setdefault(tw, []).append((macro, "td write"))
                    if og == 0 and p == 0 and k == 0:
                        self.events.setdefault(tw, []).append(("own", store, row))
                    if last_segment and og == 7 and p == npx - 1:
                        self.events.setdefault(tw + 1, []).append(("row", n, row))
                elif n <= 6:
                    store = "pool%d" % POOL_TARGET[n]
                    macro = self.place[(store, self.slot_of(store, row // 2))][0]
                    if p % 2 == 0:
                        if row % 2 == 1:
                            self.array_access.setdefault(t, []).append((macro, "pool read"))
                        tw = t + POOL_WRITE_DELAY
                        self.array_access.setdefault(tw, []).append((macro, "pool write"))
                        if og == 0 and p == 0 and k == 0 and row % 2 == 0:
                            self.events.setdefault(tw, []).append(("own", store, row // 2))
                    if last_segment and og == 7 and p == npx - 1:
                        self.events.setdefault(t + POOL_WRITE_DELAY + 1, []).append(("row", n, row))
                elif last_segment and og == 7 and p == npx - 1:
                    self.events.setdefault(t + 1, []).append(("row", n, row))

    # One cycle

    def step(self, t):
        access = Counter()
        for macro, what in self.array_access.pop(t, []):
            access[macro] += 1
        array_macros = set(access)

        for event in self.events.pop(t, []):
            if event[0] == "own":
                self.write_row(t, event[1], event[2])
            else:
                self.rows_done[event[1]] = event[2] + 1

        self.step_array(t)
        e_macros = self.step_emit(t, access)
        self.step_fusion(t, access, array_macros | e_macros)
        self.e_stall[self.e_reason] += 1
        self.f_stall[self.f_reason] += 1

        for macro, count in access.items():
            if count > 1:
                self.error(t, "%s gets %d accesses" % (macro, count))

    def step_array(self, t):
        if t < self.array_busy_until:
            return
        if self.blocks and self.blocks[0]["ready"] is not None and self.blocks[0]["ready"] + self.array_start <= t:
            block = self.blocks.popleft()
            self.array_started = True
            self.array_busy_until = t + 128
            self.releases.append(t + 112 + self.block_release)
            if block["ig"] == 3:
                n, row, k = block["node"], block["row"], block["k"]
                w = width(n)
                self.schedule_outputs(t, n, row, k, min(16, w), k == segments(w) - 1)
                self.segments_done += 1
            return
        if not self.array_started:
            cause = "start"
        elif self.segments_done == self.total_segments:
            cause = "done"
        elif self.e_reason in ("fused", "no job"):
            cause = "fusion side: " + self.f_reason
        elif self.e_reason == "running":
            cause = "emit side: block not complete"
        else:
            cause = "emit side: " + self.e_reason
        self.array_idle[cause] += 1

    def step_emit(self, t, access):
        used = set()
        if self.e_job is None:
            if not self.e_queue:
                self.e_reason = "no job"
                return used
            n, j, arrival = self.e_queue.popleft()
            self.e_job = (n, j)
            w = width(n)
            self.e_periods = []
            for k in range(segments(w)):
                for g in range(GROUPS):
                    cols = emit_columns(w, k)
                    for i, c in enumerate(cols):
                        self.e_periods.append((k, g, c, i == 0))
            self.e_period = 0
            self.e_phase = 0
            self.e_tap_ready = max(self.e_tap_ready, arrival + TAP_LOAD)
        n, j = self.e_job
        w = width(n)
        k, g, c, first = self.e_periods[self.e_period]
        top = (j % 2) if j >= 2 else None
        mid = (j - 1) % 2
        # The seam of the next group is read in p0 and p1 of a group's last step,
        # and the row-0 writer keeps off p0 even while the step waits.
        columns = emit_columns(w, k)
        seam = self.window(n, j % 2) if self.seam_in_window else self.place[("seam", mid)][0]
        seam_fetch = c == columns[-1] and (k > 0 if g < GROUPS - 1 else k < segments(w) - 1)
        seam_store = k < segments(w) - 1 and c >= columns[-1] - 1
        held = {seam} if seam_fetch and self.seam_guard else set()
        if self.e_phase == 0:
            if first and t < self.e_tap_ready:
                self.e_reason = "taps"
                return used | held
            if first and g % 2 == 0 and self.block_free == 0:
                self.e_reason = "block buffer"
                return used | held
            need = 0
            if j < w and c < w:
                need += 1
            if j < w and first and k == 0:
                need += 1
            ready = 0
            for when, direct in self.fifo:
                if direct or when > t:
                    break
                ready += 1
            if ready < need:
                self.e_reason = "fused"
                return used | held
            if first and g % 2 == 0:
                self.block_free -= 1
                self.blocks.append({"node": n, "row": j - 1, "k": k, "ig": g // 2, "ready": None})
                self.block_beats[(n, j, k, g // 2)] = self.blocks[-1]
            if first:
                self.e_tap_ready = t + TAP_LOAD
        self.e_reason = "running"

        def read(col):
            if top is not None:
                used.add(self.window(n, top))
            used.add(self.window(n, mid))

        if self.e_phase == 0 and first and k > 0:
            read(16 * k - 1)
        if self.e_phase == 1 and first:
            if k > 0:
                read(16 * k)
            else:
                read(0)
                if j < w:
                    self.fifo.popleft()
        if self.e_phase == 2:
            if c < w:
                read(c)
                if j < w:
                    self.fifo.popleft()
            elif j < w:
                used.add(self.window(n, j % 2))
        if self.e_phase == 3 and j < w and c >= 2:
            used.add(self.window(n, j % 2))
        for macro in used:
            access[macro] += 1
        # The seam words go through the small macro of the middle bank, counted
        # apart so that a clash with the window shows as a second access.
        if (self.e_phase in (0, 1) and seam_fetch) or (self.e_phase == 3 and seam_store):
            access[seam] += 1
            if self.seam_guard:
                used.add(seam)

        if self.e_phase == 2 and g % 2 == 1 and c == emit_columns(w, k)[-1]:
            block = self.block_beats.pop((n, j, k, g // 2))
            block["ready"] = t + 2 + DW_LATENCY + 4
        self.e_phase += 1
        if self.e_phase == 4:
            self.e_phase = 0
            self.e_period += 1
            if self.e_period == len(self.e_periods):
                self.e_done[n] += 1
                self.e_job = None
        return used

    def step_fusion(self, t, access, busy):
        # Fused words leave the fusion unit
        while self.inflight and self.inflight[0][0] <= t:
            self.fifo.append(self.inflight.popleft())
        self.fifo_max = max(self.fifo_max, len(self.fifo) + len(self.inflight))

        # Row 0 words go straight into window slot 0 in a cycle the emit side leaves free
        if self.fifo and self.fifo[0][1]:
            macro = self.window(self.fifo[0][1] - 1, 0)
            if macro not in busy:
                self.fifo.popleft()
                access[macro] += 1

        if self.f_state == "p7in":
            self.f_reason = "P7_in rows"
            self.p7in_count += 1
            access[self.place[("p7in", 0)][0]] += 1
            if self.p7in_count == 128:
                self.f_state = "open"
            return
        if self.f_wait > 0:
            self.f_wait -= 1
            return
        if self.f_state == "open":
            if self.f_index == len(self.order):
                self.f_state = "done"
                self.f_reason = "done"
                return
            n, j = self.order[self.f_index]
            w = width(n)
            ok, why = self.reads_ready(n, j)
            if ok:
                ok, why = self.writes_free(n, j)
            if not ok:
                self.f_reason = why
                return
            if j >= 1 and len(self.e_queue) >= JOB_QUEUE:
                self.f_reason = "job queue"
                return
            if j == 0 and (any(d for _, d in self.fifo) or any(d for _, d in self.inflight)):
                self.f_reason = "window write"
                return
            self.f_index += 1
            if j >= 1:
                self.e_queue.append((n, j, t))
            if j == w:
                self.f_done[n] += 1
                return
            self.f_job = (n, j)
            self.f_items = [(k, g, c) for k in range(segments(w)) for g in range(GROUPS) for c in fusion_columns(w, k)]
            self.f_item = 0
            self.f_phase = 0
            self.f_state = "run"
            self.f_wait = PARAM_LOAD
            self.f_reason = "parameters"
            return
        if self.f_state != "run":
            return
        n, j = self.f_job
        k, g, c = self.f_items[self.f_item]
        reads = self.fusion_reads(n, j, g, c)
        last = self.fusion_period - 1
        # Row 0 words carry their node (plus one) so that the writer finds the window
        direct = n + 1 if j == 0 else 0
        if self.f_phase == last:
            if len(self.fifo) + len(self.inflight) >= self.fifo_depth:
                self.f_reason = "fifo full"
                return
        if self.f_phase < len(reads):
            macro, store, slot, row, kind = reads[self.f_phase]
            if self.arbiter and macro in busy:
                self.f_reason = "store port"
                return
            access[macro] += 1
            self.check_read(t, store, slot, row, kind)
        self.f_reason = "running"
        if self.f_phase < last:
            self.f_phase += 1
            return
        # The last read's data arrives two cycles after phase 1
        self.inflight.append((t + max(0, 3 - last) + FUSION_LATENCY, direct))
        self.f_phase = 0
        self.f_item += 1
        if self.f_item == len(self.f_items):
            self.f_done[n] += 1
            self.f_job = None
            self.f_state = "open"

    def run(self, limit=400000):
        t = 0
        while t < limit:
            while t in self.releases:
                self.releases.remove(t)
                self.block_free += 1
            self.step(t)
            t += 1
            if self.segments_done == self.total_segments and t > self.last_word:
                return self.last_word
        self.error(t, "layer did not finish (deadlock or too slow): fusion side %s, emit side %s, next job %s"
                   % (self.f_reason, self.e_reason, self.order[self.f_index] if self.f_index < len(self.order) else None))
        return None


def parse_slots(items, offsets):
    slots = required_slots(job_order(offsets))
    for item in items or []:
        name, value = item.split("=")
        if name not in slots:
            raise SystemExit("unknown store %s" % name)
        slots[name] = int(value)
    return slots


def simulate(offsets, fifo=FIFO_DEPTH, **options):
    """Layer cycles for one set of offsets, or None if it does not fit or fails."""
    slots = required_slots(job_order(offsets))
    try:
        model = Model(offsets, slots, fifo, **options)
    except SystemExit:
        return None
    try:
        cycles = model.run()
    except Violation:
        return None
    if model.errors:
        return None
    return cycles


def search(offsets, fifo, rounds):
    """Coordinate descent over the offsets of every node but P3_out."""
    from multiprocessing import Pool
    best = list(offsets)
    best_cycles = simulate(best, fifo)
    print("start %s: %s" % (best, best_cycles), flush=True)
    with Pool(14) as pool:
        for _ in range(rounds):
            improved = False
            for node in (0, 1, 2, 4, 5, 6, 7):
                trials = []
                for delta in (-6, -4, -3, -2, -1, 1, 2, 3, 4, 6):
                    trial = list(best)
                    trial[node] += delta
                    trials.append(trial)
                results = pool.starmap(simulate, [(trial, fifo) for trial in trials])
                for trial, cycles in zip(trials, results):
                    if cycles is not None and (best_cycles is None or cycles < best_cycles):
                        best, best_cycles = trial, cycles
                        improved = True
                print("%s %s: %s" % (NAMES[node], best, best_cycles), flush=True)
            if not improved:
                break
    return best


def report(model, cycles):
    ideal = 436 * 512
    print("layer cycles           %s (array-bound ideal %d)" % (cycles, ideal))
    print("key offsets            %s" % ", ".join(str(x) for x in model.offsets))
    print("fused FIFO peak        %d of %d" % (model.fifo_max, model.fifo_depth))
    print("array idle cycles by cause (%d in all)" % sum(model.array_idle.values()))
    for cause, count in model.array_idle.most_common():
        print("  %-36s %7d" % (cause, count))
    print("emit side cycles by state")
    for cause, count in model.e_stall.most_common():
        print("  %-36s %7d" % (cause, count))
    print("fusion side cycles by state")
    for cause, count in model.f_stall.most_common():
        print("  %-36s %7d" % (cause, count))
    print("store rows live at once (peak / slots)")
    for store in sorted(model.slots):
        print("  %-8s %d / %d" % (store, model.live_max[store], model.slots[store]))
    print("macro fill (words)")
    fill = Counter()
    for (store, slot), (macro, base) in model.place.items():
        words = 8 * width(int(store[3])) if store.startswith("win") else STORE_WORDS[store]
        fill[macro] = max(fill[macro], base + words)
    for macro in sorted(MACRO_WORDS):
        print("  %-6s %5d / %d" % (macro, fill[macro], MACRO_WORDS[macro]))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--offsets", help="eight comma-separated key offsets")
    parser.add_argument("--slots", nargs="*", help="override slot counts, e.g. td1=2")
    parser.add_argument("--fifo", type=int, default=FIFO_DEPTH)
    parser.add_argument("--fusion-units", type=int, choices=(1, 2), default=FUSION_UNITS)
    parser.add_argument("--block-release", type=int, default=BLOCK_RELEASE,
                        help="cycles from the start of a block's last tile to blk_free")
    parser.add_argument("--array-start", type=int, default=ARRAY_START,
                        help="cycles from a full block to its first tile's compute")
    parser.add_argument("--no-arbiter", action="store_true", help="let fusion reads ignore the array's writes")
    parser.add_argument("--no-slot-check", action="store_true", help="start jobs without the slot-free condition")
    parser.add_argument("--no-read-check", action="store_true", help="start jobs before the rows they read exist")
    parser.add_argument("--no-fit", action="store_true", help="allow a map over the macro sizes (exploration only)")
    parser.add_argument("--no-seam-guard", action="store_true", help="let row-0 writes ignore the seam accesses")
    parser.add_argument("--seam-in-window", action="store_true", help="put the seam words in the top row's window macro")
    parser.add_argument("--search", type=int, metavar="ROUNDS", help="search the offsets from --offsets")
    parser.add_argument("--limit", type=int, default=230000)
    args = parser.parse_args()

    offsets = KEY_OFFSET if not args.offsets else [int(x) for x in args.offsets.split(",")]
    if args.search:
        offsets = search(offsets, args.fifo, args.search)
    model = Model(offsets, parse_slots(args.slots, offsets), args.fifo,
                  arbiter=not args.no_arbiter, slot_check=not args.no_slot_check,
                  read_check=not args.no_read_check, fit=not args.no_fit,
                  block_release=args.block_release, array_start=args.array_start, fusion_units=args.fusion_units,
                  seam_guard=not args.no_seam_guard, seam_in_window=args.seam_in_window)
    try:
        cycles = model.run()
    except Violation:
        cycles = None
    report(model, cycles)
    for line in model.errors:
        print("VIOLATION " + line)
    if model.errors or cycles is None:
        print("FAIL")
        return 1
    if cycles > args.limit:
        print("FAIL layer cycles %d over the limit %d" % (cycles, args.limit))
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
