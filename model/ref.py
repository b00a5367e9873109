#!/usr/bin/env python3
"""Reference model of Herse-MTC at its ports, in the order in which each slice handles its work."""

import random
from collections import namedtuple

KEY_W = 36
KEY_MASK = (1 << KEY_W) - 1
DATA_W = 720
SETS = 64
WAYS = 4
MISS_ENTRIES = 12
RAYS_PER_ENTRY = 4
PORTS = 4

ID_BASE = 0x4D544300
CTRL_INVALIDATE = 1
CTRL_INJECT = 2
CTRL_CLEAR = 4
STATUS_BUSY = 1
STATUS_INJECT_ARMED = 2

REGISTERS = {
    0x00: "ID",
    0x04: "CTRL",
    0x08: "STATUS",
    0x10: "LOOKUPS",
    0x14: "HITS",
    0x18: "MISSES",
    0x1C: "FILLS",
    0x20: "RETURNS",
    0x24: "MERGES",
    0x28: "REPLAYS",
    0x2C: "PARITY",
    0x30: "DROPPED",
}
COUNTERS = [name for name in REGISTERS.values() if name not in ("ID", "CTRL", "STATUS")]

Return = namedtuple("Return", "port tag hit data")
Miss = namedtuple("Miss", "key")
Ray = namedtuple("Ray", "port tag")


def key_mix(key):
    a = key ^ (key >> 18)
    b = (a ^ (a << 9)) & KEY_MASK
    return b ^ (b >> 5)


def key_unmix(h):
    b = h
    for shift in range(5, KEY_W, 5):
        b ^= h >> shift
    a = b
    for shift in range(9, KEY_W, 9):
        a ^= b << shift
    a &= KEY_MASK
    return a ^ (a >> 18)


def hash_slice(h, slices):
    return h & (slices - 1)


def hash_set(h):
    return (h >> 3) & (SETS - 1)


def hash_tag(h, slices):
    """Stored tag; with four slices h[2] is left out, so two keys can share a tag."""
    return h >> 9


def workload_key(index, slices):
    """Key of entry `index` of the workload pool, spread evenly over slices and sets."""
    spread = slices * SETS
    low = index % spread
    tag = index // spread
    if slices == 8:
        h = (tag << 9) | ((low >> 3) << 3) | (low & 7)
    else:
        h = (tag << 9) | ((low >> 2) << 3) | (low & 3)
    return key_unmix(h)


class Line:
    __slots__ = ("h", "data", "bad")

    def __init__(self, h, data, bad):
        self.h = h
        self.data = data
        self.bad = bad


class Slice:
    """One slice, taking lookups and fills in the order of its compare stage."""

    def __init__(self, block):
        self.block = block
        self.reset()

    def reset(self):
        self.ways = [[None] * WAYS for _ in range(SETS)]
        self.plru = [0] * SETS
        self.miss_table = {}
        self.replays = []
        self.armed = False

    def busy(self):
        return bool(self.miss_table or self.replays)

    def touch(self, index, way):
        bits = self.plru[index]
        if way < 2:
            bits |= 1
            bits = bits | 2 if way == 0 else bits & ~2
        else:
            bits &= ~1
            bits = bits | 4 if way == 2 else bits & ~4
        self.plru[index] = bits

    def victim(self, index):
        ways = self.ways[index]
        if None in ways:
            return ways.index(None)
        bits = self.plru[index]
        if bits & 1:
            return 2 + ((bits >> 2) & 1)
        return (bits >> 1) & 1

    def find(self, h):
        tag = hash_tag(h, self.block.slices)
        ways = self.ways[hash_set(h)]
        for way, line in enumerate(ways):
            if line is not None and hash_tag(line.h, self.block.slices) == tag:
                return way
        return None

    def lookup(self, h, ray, events):
        index = hash_set(h)
        way = self.find(h)
        if way is not None:
            line = self.ways[index][way]
            self.touch(index, way)
            if not line.bad and line.h == h:
                events.append(Return(ray.port, ray.tag, True, line.data))
                self.block.count("HITS")
                self.block.count("RETURNS")
                return
            self.ways[index][way] = None
            self.block.count("PARITY")
            self.block.count("REPLAYS")
            self.lookup(h, ray, events)
            return

        entry = self.miss_table.get(h)
        if entry is not None and len(entry) < RAYS_PER_ENTRY:
            entry.append(ray)
            self.block.count("MERGES")
        elif entry is None and len(self.miss_table) < MISS_ENTRIES:
            self.miss_table[h] = [ray]
            self.block.count("MISSES")
            events.append(Miss(key_unmix(h)))
        else:
            self.replays.append((h, ray))
            self.block.count("REPLAYS")

    def fill(self, h, data, events):
        entry = self.miss_table.pop(h, None)
        if entry is None:
            self.block.count("DROPPED")
            return

        index = hash_set(h)
        way = self.find(h)
        if way is None:
            way = self.victim(index)
        self.ways[index][way] = Line(h, data, self.armed)
        self.armed = False
        self.touch(index, way)
        for ray in entry:
            events.append(Return(ray.port, ray.tag, False, data))
            self.block.count("RETURNS")

        waiting = self.replays
        self.replays = []
        for replay_h, ray in waiting:
            self.lookup(replay_h, ray, events)


class Block:
    """mtc_top at its ports: lookups, fills, the register map, invalidate and core reset."""

    def __init__(self, slices=8):
        assert slices in (4, 8)
        self.slices = slices
        self.units = [Slice(self) for _ in range(slices)]
        self.counters = dict.fromkeys(COUNTERS, 0)
        self.invalidating = False
        self.latest = {}

    def count(self, name):
        self.counters[name] = (self.counters[name] + 1) & 0xFFFFFFFF

    def unit(self, h):
        return self.units[hash_slice(h, self.slices)]

    def req_ready(self):
        return not self.invalidating

    def request(self, port, key, tag):
        """A lookup taken on `port`; gives the returns and misses it causes at once."""
        assert self.req_ready(), "no lookup is taken during an invalidate"
        events = []
        h = key_mix(key)
        self.count("LOOKUPS")
        self.unit(h).lookup(h, Ray(port, tag), events)
        return events

    def fill(self, key, data):
        """A fill taken on the fill port; gives its forwarded returns and any replayed misses."""
        events = []
        h = key_mix(key)
        self.count("FILLS")
        if h in self.unit(h).miss_table:
            self.latest[key] = data
        self.unit(h).fill(h, data, events)
        self.finish_invalidate()
        return events

    def busy(self):
        return any(unit.busy() for unit in self.units)

    def finish_invalidate(self):
        if self.invalidating and not self.busy():
            for unit in self.units:
                unit.ways = [[None] * WAYS for _ in range(SETS)]
            self.invalidating = False
            self.latest = {}

    def csr_read(self, address):
        name = REGISTERS.get(address & 0xFC)
        if name == "ID":
            return ID_BASE | self.slices
        if name == "STATUS":
            armed = any(unit.armed for unit in self.units)
            return (STATUS_BUSY if self.busy() else 0) | (STATUS_INJECT_ARMED if armed else 0)
        if name in self.counters:
            return self.counters[name]
        return 0

    def csr_write(self, address, value):
        """Gives True when the write is acknowledged at once, False while an invalidate waits."""
        if REGISTERS.get(address & 0xFC) != "CTRL":
            return True
        if value & CTRL_CLEAR:
            self.counters = dict.fromkeys(COUNTERS, 0)
        if value & CTRL_INJECT:
            for unit in self.units:
                unit.armed = True
        if value & CTRL_INVALIDATE:
            self.invalidating = True
            self.finish_invalidate()
            return not self.invalidating
        return True

    def core_reset(self):
        """Every lookup in flight is dropped; the decoder must discard its misses and held fills."""
        for unit in self.units:
            unit.reset()
        self.counters = dict.fromkeys(COUNTERS, 0)
        self.invalidating = False
        self.latest = {}


def self_test():
    rng = random.Random(7)
    keys = [0, 1, KEY_MASK, 1 << 35, 0x5A5A5A5A5] + [rng.getrandbits(KEY_W) for _ in range(100000)]
    for key in keys:
        assert key_unmix(key_mix(key)) == key
        assert key_mix(key_unmix(key)) == key
    assert key_mix(1) == 0x211

    block = Block(8)
    key = workload_key(5, 8)
    miss = block.request(0, key, 11)
    assert miss == [Miss(key)]
    assert block.request(1, key, 12) == []
    returns = block.fill(key, 0xABC)
    assert returns == [Return(0, 11, False, 0xABC), Return(1, 12, False, 0xABC)]
    assert block.request(2, key, 13) == [Return(2, 13, True, 0xABC)]

    other = workload_key(6, 8)
    assert block.fill(other, 1) == []
    assert block.csr_read(0x30) == 1

    for tag in range(1, 6):
        block.request(tag % PORTS, other, tag)
    assert block.counters["REPLAYS"] == 1
    returns = block.fill(other, 2)
    assert [event.tag for event in returns] == [1, 2, 3, 4, 5] and returns[-1].hit

    assert block.csr_write(0x04, CTRL_INJECT)
    third = workload_key(7, 8)
    block.request(0, third, 1)
    block.fill(third, 3)
    assert block.csr_read(0x08) & STATUS_INJECT_ARMED
    assert block.request(0, third, 2) == [Miss(third)]
    assert block.csr_read(0x2C) == 1

    assert not block.csr_write(0x04, CTRL_INVALIDATE)
    assert not block.req_ready()
    block.fill(third, 4)
    assert block.req_ready()
    assert block.request(0, key, 9) == [Miss(key)]

    assert block.csr_read(0x00) == 0x4D544308
    assert block.csr_read(0x40) == 0
    print("ref self-test passed")


if __name__ == "__main__":
    self_test()
