#!/usr/bin/env python3
"""Cycle-level performance model of Herse-MTC, edge by edge along the plan's pipeline."""

import argparse
from collections import deque

import numpy as np

# sizes chosen with this model
INPUT_QUEUE_DEPTH = 16
REQUEST_CREDITS = INPUT_QUEUE_DEPTH
RETURN_QUEUE_DEPTH = 8
FILL_BUFFER_DEPTH = 3
FILL_CREDITS = FILL_BUFFER_DEPTH
REPLAY_QUEUE_DEPTH = 4
LONGEST_FIRST = True
PORT_BUFFER_DEPTH = 2
TAG_WRITE_BUFFER = 3

# fixed by the plan
PORTS = 4
SETS = 64
WAYS = 4
MISS_ENTRIES = 12
RAYS_PER_ENTRY = 4
DECODER_LATENCY = 24

# workload
HIT_RATE = 0.70
POOL_SIZE = {8: 2926, 4: 1463}
WARMUP_CYCLES = 20000
MEASURE_CYCLES = 100000
SEED = 1

# predicted figures, from `python3 model/perf.py --slices N`
TARGET = {8: 3.15, 4: 2.625}
PREDICTED = {8: 3.60, 4: 2.68}
HIT_LATENCY = 10

# spine delays in edges, upper half (pairs next to the head) and lower half
LANE_DELAY = 2
REQUEST_CREDIT_DELAY = {True: 1, False: 2}
FILL_DELAY = {True: 2, False: 1}
FILL_CREDIT_DELAY = {True: 2, False: 1}
MISS_PULSE_DELAY = {True: 2, False: 1}
MISS_GRANT_TO_PORT = 5
RETURN_GRANT_TO_SEND = {True: 3, False: 2}
RETURN_GRANT_TO_HEAD = 4


def pool_hash(index, slices):
    """Mixed key of pool entry `index`; the pool covers every slice and set evenly."""
    spread = slices * SETS
    low = index % spread
    tag = index // spread
    if slices == 8:
        slice_bits = low & 7
        set_bits = low >> 3
    else:
        slice_bits = low & 3
        set_bits = low >> 2
    return (tag << 9) | (set_bits << 3) | slice_bits


def hash_slice(h, slices):
    return h & (slices - 1)


def hash_set(h):
    return (h >> 3) & (SETS - 1)


class Lookup:
    __slots__ = ("h", "port", "start", "replays")

    def __init__(self, h, port, start):
        self.h = h
        self.port = port
        self.start = start
        self.replays = 0


class Fill:
    __slots__ = ("h", "state", "rays")

    def __init__(self, h):
        self.h = h
        self.state = "waiting"
        self.rays = []


class Slot:
    __slots__ = ("kind", "lookup", "fill", "ray")

    def __init__(self, kind, lookup=None, fill=None, ray=None):
        self.kind = kind
        self.lookup = lookup
        self.fill = fill
        self.ray = ray


def plru_victim(bits):
    if bits & 1:
        return 2 + ((bits >> 2) & 1)
    return (bits >> 1) & 1


def plru_touch(bits, way):
    if way < 2:
        bits |= 1
        bits = bits | 2 if way == 0 else bits & ~2
    else:
        bits &= ~1
        bits = bits | 4 if way == 2 else bits & ~4
    return bits


class Slice:
    def __init__(self, index, slices):
        self.index = index
        self.upper = index < slices // 2
        self.input_queue = deque()
        self.replay_queue = []
        self.fill_buffer = deque()
        self.tags = [[None] * WAYS for _ in range(SETS)]
        self.plru = [0] * SETS
        self.miss_table = {}
        self.return_reserved = 0
        self.replay_reserved = 0
        self.compare_slot = None
        self.return_queue = [deque() for _ in range(PORTS)]
        self.busy_slots = 0
        self.tag_write_edge = -1
        self.pending_writes = [0] * WAYS

    def preload(self, hashes):
        for h in hashes:
            ways = self.tags[hash_set(h)]
            for way in range(WAYS):
                if ways[way] is None:
                    ways[way] = h
                    break


class Model:
    def __init__(self, slices, seed=SEED, pool_size=None, offer=True):
        self.slices = slices
        self.pool_size = POOL_SIZE[slices] if pool_size is None else pool_size
        self.rng = np.random.default_rng(seed)
        self.draws = deque()
        self.offer = offer
        self.edge = 0
        self.schedule = {}

        self.port_buffer = [deque() for _ in range(PORTS)]
        self.port_ready = [True] * PORTS
        self.port_key = [None] * PORTS
        self.request_credit = [REQUEST_CREDITS] * slices
        self.units = [Slice(s, slices) for s in range(slices)]

        self.return_pending = [[0] * PORTS for _ in range(slices)]
        self.return_pointer = [0] * PORTS
        self.return_start = 0

        self.miss_pending = [0] * slices
        self.miss_queue = [deque() for _ in range(slices)]
        self.miss_pointer = 0
        self.decoder = deque()
        self.fill_port = deque()
        self.fill_ready = True
        self.fill_credit = [FILL_CREDITS] * slices

        self.measuring = False
        self.counts = dict(lookups=0, returns=0, hits=0, misses=0, merges=0,
                           replays=0, fills=0, drops=0)
        self.latencies = []

    def later(self, delay, action, *args):
        self.schedule.setdefault(self.edge + delay, []).append((action, args))

    def count(self, name):
        if self.measuring:
            self.counts[name] += 1

    def draw(self):
        if not self.draws:
            self.draws.extend(self.rng.integers(0, self.pool_size, 65536).tolist())
        return pool_hash(self.draws.popleft(), self.slices)

    # request ports and head
    def step_ports(self):
        for p in range(PORTS):
            buffer = self.port_buffer[p]
            if buffer:
                lookup = buffer[0]
                s = hash_slice(lookup.h, self.slices)
                if self.request_credit[s] > 0:
                    self.request_credit[s] -= 1
                    buffer.popleft()
                    self.later(LANE_DELAY, self.lane_arrive, s, lookup)

        for p in range(PORTS):
            if self.port_ready[p] and self.port_key[p] is not None:
                self.port_buffer[p].append(Lookup(self.port_key[p], p, self.edge))
                self.count("lookups")
                self.port_key[p] = None
            if self.offer and self.port_key[p] is None:
                self.port_key[p] = self.draw()
            self.port_ready[p] = len(self.port_buffer[p]) < PORT_BUFFER_DEPTH

    def lane_arrive(self, s, lookup):
        self.units[s].input_queue.append(lookup)

    def credit_arrive(self, s):
        self.request_credit[s] += 1

    # slice issue, at the tag read edge
    def issue(self, unit):
        slot = self.choose(unit)
        if slot is None or slot.kind == "forward":
            unit.pending_writes = [max(count - 1, 0) for count in unit.pending_writes]
        return slot

    def choose(self, unit):
        if unit.return_reserved >= RETURN_QUEUE_DEPTH:
            return None

        for fill in unit.fill_buffer:
            if fill.state == "forwarding":
                ray = fill.rays.pop(0)
                if not fill.rays:
                    self.free_fill(unit, fill)
                unit.return_reserved += 1
                return Slot("forward", fill=fill, ray=ray)
        if self.edge == unit.tag_write_edge:
            return None
        for fill in unit.fill_buffer:
            if fill.state == "waiting":
                fill.state = "issued"
                unit.return_reserved += 1
                return Slot("fill", fill=fill)

        for index, (lookup, blocked) in enumerate(unit.replay_queue):
            if not blocked:
                del unit.replay_queue[index]
                unit.return_reserved += 1
                return Slot("lookup", lookup=lookup)

        if unit.input_queue and unit.replay_reserved < REPLAY_QUEUE_DEPTH:
            lookup = unit.input_queue.popleft()
            unit.return_reserved += 1
            unit.replay_reserved += 1
            self.later(REQUEST_CREDIT_DELAY[unit.upper], self.credit_arrive, unit.index)
            return Slot("lookup", lookup=lookup)
        return None

    def free_fill(self, unit, fill):
        unit.fill_buffer.remove(fill)
        self.later(FILL_CREDIT_DELAY[unit.upper], self.fill_credit_arrive, unit.index)

    # slice compare stage
    def compare(self, unit, slot):
        if slot.kind == "forward":
            self.queue_return(unit, slot.ray[0], slot.ray[1], False)
            return

        if slot.kind == "fill":
            self.compare_fill(unit, slot.fill)
            return

        lookup = slot.lookup
        h = lookup.h
        index = hash_set(h)
        ways = unit.tags[index]
        if h in ways:
            way = ways.index(h)
            unit.plru[index] = plru_touch(unit.plru[index], way)
            unit.replay_reserved -= 1
            self.queue_return(unit, lookup.port, lookup.start, True)
            return

        unit.return_reserved -= 1
        entry = unit.miss_table.get(h)
        if entry is not None and len(entry) < RAYS_PER_ENTRY:
            entry.append((lookup.port, lookup.start))
            unit.replay_reserved -= 1
            self.count("merges")
        elif entry is None and len(unit.miss_table) < MISS_ENTRIES:
            unit.miss_table[h] = [(lookup.port, lookup.start)]
            unit.replay_reserved -= 1
            self.count("misses")
            self.miss_queue[unit.index].append(h)
            self.later(MISS_PULSE_DELAY[unit.upper], self.miss_pulse, unit.index)
        else:
            lookup.replays += 1
            unit.replay_queue.append((lookup, True))
            self.count("replays")

    def compare_fill(self, unit, fill):
        entry = unit.miss_table.pop(fill.h, None)
        if entry is None:
            unit.return_reserved -= 1
            self.count("drops")
            self.free_fill(unit, fill)
            return

        index = hash_set(fill.h)
        ways = unit.tags[index]
        if fill.h in ways:
            way = ways.index(fill.h)
        elif None in ways:
            way = ways.index(None)
        else:
            way = plru_victim(unit.plru[index])
        ways[way] = fill.h
        unit.plru[index] = plru_touch(unit.plru[index], way)
        unit.pending_writes[way] += 1
        if unit.pending_writes[way] == TAG_WRITE_BUFFER:
            unit.tag_write_edge = self.edge + 1

        unit.replay_queue = [(lookup, False) for lookup, _ in unit.replay_queue]
        self.queue_return(unit, entry[0][0], entry[0][1], False)
        if len(entry) > 1:
            fill.rays = entry[1:]
            fill.state = "forwarding"
        else:
            self.free_fill(unit, fill)

    def queue_return(self, unit, port, start, hit):
        unit.return_queue[port].append((start, hit))
        self.return_pending[unit.index][port] += 1

    # return arbiter at the mid station, a matching of slices to ports
    def arbitrate_returns(self):
        taken = [False] * self.slices
        for offset in range(PORTS):
            p = (self.return_start + offset) % PORTS
            best = None
            for step in range(self.slices):
                s = (self.return_pointer[p] + step) % self.slices
                if taken[s] or self.return_pending[s][p] == 0:
                    continue
                if best is None or (LONGEST_FIRST and self.return_pending[s][p] > self.return_pending[best][p]):
                    best = s
            if best is None:
                continue
            taken[best] = True
            self.return_pending[best][p] -= 1
            self.return_pointer[p] = (best + 1) % self.slices
            self.later(RETURN_GRANT_TO_SEND[self.units[best].upper], self.send_return, best, p)
        self.return_start = (self.return_start + 1) % PORTS

    def send_return(self, s, p):
        unit = self.units[s]
        start, hit = unit.return_queue[p].popleft()
        unit.return_reserved -= 1
        self.later(RETURN_GRANT_TO_HEAD - RETURN_GRANT_TO_SEND[unit.upper], self.head_return, start, hit)

    def head_return(self, start, hit):
        if self.measuring:
            self.counts["returns"] += 1
            self.counts["hits"] += hit
            if hit:
                self.latencies.append(self.edge - start)

    # miss arbiter at the foot and the decoder
    def miss_pulse(self, s):
        self.miss_pending[s] += 1

    def arbitrate_misses(self):
        for step in range(self.slices):
            s = (self.miss_pointer + step) % self.slices
            if self.miss_pending[s] > 0:
                self.miss_pending[s] -= 1
                self.miss_pointer = (s + 1) % self.slices
                h = self.miss_queue[s].popleft()
                self.later(MISS_GRANT_TO_PORT, self.decoder_take, h)
                return

    def decoder_take(self, h):
        self.decoder.append((self.edge + DECODER_LATENCY, h))

    def step_fill_port(self):
        buffer = self.fill_port
        if buffer:
            h = buffer[0]
            s = hash_slice(h, self.slices)
            if self.fill_credit[s] > 0:
                self.fill_credit[s] -= 1
                buffer.popleft()
                self.later(FILL_DELAY[self.units[s].upper], self.fill_arrive, s, h)

        if self.fill_ready and self.decoder and self.decoder[0][0] <= self.edge:
            buffer.append(self.decoder.popleft()[1])
            self.count("fills")
        self.fill_ready = len(buffer) < PORT_BUFFER_DEPTH

    def fill_arrive(self, s, h):
        self.units[s].fill_buffer.append(Fill(h))

    def fill_credit_arrive(self, s):
        self.fill_credit[s] += 1

    # one rising edge of clk_core
    def step(self):
        self.arbitrate_returns()
        self.arbitrate_misses()
        self.step_fill_port()
        for unit in self.units:
            slot = self.issue(unit)
            if unit.compare_slot is not None:
                self.compare(unit, unit.compare_slot)
                unit.busy_slots += self.measuring
            unit.compare_slot = slot
        self.step_ports()

        for action, args in self.schedule.pop(self.edge, []):
            action(*args)
        self.edge += 1

    def warm(self):
        hashes = [pool_hash(i, self.slices) for i in range(self.pool_size)]
        for unit in self.units:
            mine = [h for h in hashes if hash_slice(h, self.slices) == unit.index]
            unit.preload(mine)

    def run(self, warmup, cycles):
        self.warm()
        for _ in range(warmup):
            self.step()
        self.measuring = True
        for _ in range(cycles):
            self.step()
        self.measuring = False


def hit_latency(slices):
    model = Model(slices, offer=False)
    model.warm()
    model.measuring = True
    model.port_key[0] = pool_hash(0, slices)
    for _ in range(40):
        model.step()
    return model.latencies[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--slices", type=int, choices=(4, 8), default=8)
    parser.add_argument("--cycles", type=int, default=MEASURE_CYCLES)
    parser.add_argument("--warmup", type=int, default=WARMUP_CYCLES)
    parser.add_argument("--seed", type=int, default=SEED)
    args = parser.parse_args()

    model = Model(args.slices, seed=args.seed)
    model.run(args.warmup, args.cycles)
    counts = model.counts
    rate = counts["lookups"] / args.cycles
    latencies = sorted(model.latencies)

    print(f"slices {args.slices}, pool {model.pool_size} keys, "
          f"{args.warmup} warm-up and {args.cycles} measured cycles, seed {args.seed}")
    print(f"sizes: input queue {INPUT_QUEUE_DEPTH}, request credits {REQUEST_CREDITS}, "
          f"return queue {RETURN_QUEUE_DEPTH}, fill buffer {FILL_BUFFER_DEPTH}, "
          f"replay queue {REPLAY_QUEUE_DEPTH}")
    print(f"lookups_per_cycle {rate:.3f} (target {TARGET[args.slices]})")
    print(f"returns_per_cycle {counts['returns'] / args.cycles:.3f}")
    print(f"hit_rate {counts['hits'] / max(counts['returns'], 1):.3f}")
    print(f"misses_per_cycle {counts['misses'] / args.cycles:.3f}, "
          f"merges {counts['merges']}, replays {counts['replays']}, drops {counts['drops']}")
    print(f"slot_use {sum(u.busy_slots for u in model.units) / args.cycles / args.slices:.3f}")
    print(f"hit_latency_loaded mean {np.mean(latencies):.1f} p99 {latencies[int(0.99 * len(latencies))]}")
    print(f"hit_latency_cycles {hit_latency(args.slices)} (plan {HIT_LATENCY})")
    return 0 if rate >= TARGET[args.slices] else 1


if __name__ == "__main__":
    raise SystemExit(main())
