#!/usr/bin/env python3
"""Tomatillo-BM reference model"""

import argparse
import random
import sys

UNIT_BYTES = 64
SEGMENT_BYTES = (64, 128, 512, 1024)
BLOCKS = 4096
BLOCK_UNITS = 64
DEFAULT_LIMIT = 4096
QUEUES = 256
TAG_MODULO = 256


def beats_of(length):
    return (length + UNIT_BYTES - 1) // UNIT_BYTES


def length_valid(length):
    return 64 <= length <= 2048


def cover(length):
    """Return the pools of the least-waste cover, larger segment first."""
    need = beats_of(length) * UNIT_BYTES
    best = None
    for first in range(4):
        options = [(SEGMENT_BYTES[first], (first,))]
        for second in range(first + 1):
            options.append((SEGMENT_BYTES[first] + SEGMENT_BYTES[second], (first, second)))
        for total, pools in options:
            if total < need:
                continue
            # Least waste, then the single segment
            rank = (total, len(pools))
            if best is None or rank < best[0]:
                best = (rank, pools)
    return best[1]


def units_of(pools):
    return sum(SEGMENT_BYTES[pool] // UNIT_BYTES for pool in pools)


def segment_beats(length, pools):
    beats = beats_of(length)
    first = min(beats, SEGMENT_BYTES[pools[0]] // UNIT_BYTES)
    return [first] if len(pools) == 1 else [first, beats - first]


def segments_per_block(pool):
    return 4096 // SEGMENT_BYTES[pool]


def segment_address(block, pool, index):
    size_units = SEGMENT_BYTES[pool] // UNIT_BYTES
    offset = ((index % 4) << 4) | ((index // 4) * size_units)
    return (block << 6) | offset


def segment_index(address, pool):
    offset = address & 0x3F
    size_units = SEGMENT_BYTES[pool] // UNIT_BYTES
    return ((offset & 0xF) // size_units) * 4 + (offset >> 4)


def bank_map(address):
    block = address >> 6
    offset = address & 0x3F
    chunk = (block << 2) | (offset >> 4)
    bank = (chunk & 0xF) ^ ((chunk >> 4) & 0xF)
    local = ((chunk >> 4) << 4) | (offset & 0xF)
    return bank, local


class Allocator:
    """Block and segment policy at transaction level, without cycle timing."""

    def __init__(self, blocks=BLOCKS):
        self.state = ["free"] * blocks
        self.bitmap = [0] * blocks
        self.pool_of = [None] * blocks
        self.lists = [[] for _ in range(4)]
        self.current = [None] * 4
        self.next = [None] * 4
        self.reserved = [0] * 4
        self.free_clear = 0

    def threshold(self, pool):
        return segments_per_block(pool) // 4

    def free_count(self, block):
        pool = self.pool_of[block]
        return segments_per_block(pool) - bin(self.bitmap[block]).count("1")

    def fetch(self, pool):
        if self.lists[pool]:
            block = self.lists[pool].pop(0)
        else:
            free = [index for index, state in enumerate(self.state) if state == "free"]
            if not free:
                return None
            block = free[0]
            self.bitmap[block] = 0
            self.pool_of[block] = pool
        self.state[block] = "in_use"
        return block

    def refill(self, pool):
        if self.current[pool] is None:
            self.current[pool] = self.fetch(pool)
        if self.next[pool] is None and self.current[pool] is not None:
            self.next[pool] = self.fetch(pool)

    def unreserved(self, pool):
        self.refill(pool)
        count = 0
        for block in (self.current[pool], self.next[pool]):
            if block is not None:
                count += self.free_count(block)
        return count - self.reserved[pool]

    def reserve(self, pools):
        need = [pools.count(pool) for pool in range(4)]
        if any(self.unreserved(pool) < need[pool] for pool in range(4)):
            return False
        for pool in pools:
            self.reserved[pool] += 1
        return True

    def allocate(self, pool):
        block = self.current[pool]
        if self.free_count(block) == 0:
            self.retire(pool)
            block = self.current[pool]
        bits = self.bitmap[block]
        index = 0
        while bits & (1 << index):
            index += 1
        self.bitmap[block] |= 1 << index
        self.reserved[pool] -= 1
        if self.free_count(block) == 0:
            self.retire(pool)
        return segment_address(block, pool, index)

    def retire(self, pool):
        full = self.current[pool]
        self.state[full] = "full"
        self.current[pool] = self.next[pool]
        self.next[pool] = self.fetch(pool)

    def free(self, address, pool):
        block = address >> 6
        index = segment_index(address, pool)
        if not self.bitmap[block] & (1 << index):
            self.free_clear += 1
            return
        self.bitmap[block] &= ~(1 << index)
        if self.state[block] == "in_use":
            return
        count = self.free_count(block)
        if self.state[block] == "full" and count >= self.threshold(pool):
            self.state[block] = "listed"
            self.lists[pool].append(block)
        if self.state[block] == "listed" and count == segments_per_block(pool):
            self.lists[pool].remove(block)
            self.state[block] = "free"
            self.pool_of[block] = None


class Slice:
    """Admission, descriptors and egress order of one slice."""

    def __init__(self):
        self.allocator = Allocator()
        self.headroom = [DEFAULT_LIMIT] * QUEUES
        self.limit = [DEFAULT_LIMIT] * QUEUES
        self.tag = 0
        self.counters = {name: 0 for name in
                         ("rx", "admitted", "drop_length", "drop_queue", "drop_buffer", "tx")}
        self.stored = {}

    def enqueue(self, queue, length, beats_data):
        self.counters["rx"] += 1
        if not length_valid(length):
            self.counters["drop_length"] += 1
            return None
        pools = cover(length)
        units = units_of(pools)
        if self.headroom[queue] < units:
            self.counters["drop_queue"] += 1
            return None
        if not self.allocator.reserve(list(pools)):
            self.counters["drop_buffer"] += 1
            return None
        self.headroom[queue] -= units
        segments = [self.allocator.allocate(pool) for pool in pools]
        tag = self.tag
        self.tag = (self.tag + 1) % TAG_MODULO
        self.counters["admitted"] += 1
        descriptor = pack_descriptor(queue, length, segments, tag)
        self.stored[descriptor] = list(beats_data)
        return descriptor

    def dequeue(self, descriptor):
        queue, length, segments, _ = unpack_descriptor(descriptor)
        pools = cover(length)
        self.headroom[queue] += units_of(pools)
        for address, pool in zip(segments, pools):
            self.allocator.free(address, pool)
        self.counters["tx"] += 1
        return queue, self.stored.pop(descriptor)

    def write_limit(self, queue, value):
        self.headroom[queue] += value - self.limit[queue]
        self.limit[queue] = value


def pack_descriptor(queue, length, segments, tag):
    second = segments[1] if len(segments) > 1 else 0
    return (queue << 56) | (length << 44) | (segments[0] << 26) | (second << 8) | tag


def unpack_descriptor(descriptor):
    queue = (descriptor >> 56) & 0xFF
    length = (descriptor >> 44) & 0xFFF
    first = (descriptor >> 26) & 0x3FFFF
    second = (descriptor >> 8) & 0x3FFFF
    tag = descriptor & 0xFF
    segments = [first] if len(cover(length)) == 1 else [first, second]
    return queue, length, segments, tag


def dequeue_waits(descriptor, pending):
    """True while the descriptor's own packet still has writes to issue.

    pending lists (tag, first segment) of the packets whose writes are not all
    issued. A tag alone is not enough, because an older packet's tag can be
    reused by a newer packet that is still arriving."""
    _, _, segments, tag = unpack_descriptor(descriptor)
    return (tag, segments[0]) in pending


def egress_keep(length, beat, beats):
    if beat < beats - 1:
        return (1 << 64) - 1
    return (1 << (length - 64 * (beats - 1))) - 1


def check(condition, message):
    if not condition:
        print("MODEL FAIL " + message)
        sys.exit(1)


def self_test(seed):
    print("model: segment covers")
    expected = {1: (0,), 2: (1,), 3: (1, 0), 4: (1, 1), 5: (2,), 8: (2,), 9: (2, 0),
                10: (2, 1), 11: (3,), 16: (3,), 17: (3, 0), 18: (3, 1), 19: (3, 2),
                24: (3, 2), 25: (3, 3), 32: (3, 3)}
    for beats, pools in expected.items():
        check(cover(beats * 64) == pools, "cover of %d beats is %s" % (beats, cover(beats * 64)))

    print("model: bank mapping")
    for block in range(BLOCKS):
        for pool in range(4):
            for index in range(segments_per_block(pool)):
                address = segment_address(block, pool, index)
                check(segment_index(address, pool) == index, "index round trip")
                bank, local = bank_map(address)
                last_bank, _ = bank_map(address + SEGMENT_BYTES[pool] // 64 - 1)
                check(bank == last_bank, "segment crosses a bank")
    banks = {bank_map(segment_address(5, 0, index))[0] for index in range(8)}
    check(len(banks) == 4, "64-byte segments of one block use %d banks" % len(banks))

    print("model: dequeue wait by tag and first segment")
    old = pack_descriptor(3, 64, [segment_address(9, 0, 0)], 7)
    slow = pack_descriptor(4, 2048, [segment_address(12, 3, 0), segment_address(12, 3, 1)], 7)
    pending = [(7, segment_address(12, 3, 0))]
    check(not dequeue_waits(old, pending), "an old packet waits behind a newer one of its tag")
    check(dequeue_waits(slow, pending), "a pending packet does not wait for its own writes")
    check(not dequeue_waits(slow, []), "a packet waits with no write pending")

    print("model: random traffic")
    generator = random.Random(seed)
    model = Slice()
    waiting = []
    for _ in range(20000):
        if waiting and generator.random() < 0.5:
            descriptor = waiting.pop(generator.randrange(len(waiting)))
            model.dequeue(descriptor)
            continue
        length = generator.choice((64, 100, 576, 1500, 2048, 63, 3000))
        queue = generator.randrange(QUEUES)
        descriptor = model.enqueue(queue, length, [queue] * beats_of(length))
        if descriptor is not None:
            waiting.append(descriptor)
    for descriptor in waiting:
        model.dequeue(descriptor)
    check(model.headroom == model.limit, "headroom returns to the limits")
    check(model.allocator.free_clear == 0, "no free of a clear bit")
    counters = model.counters
    check(counters["rx"] == counters["admitted"] + counters["drop_length"]
          + counters["drop_queue"] + counters["drop_buffer"], "packet conservation")
    print("model: %d packets, %d admitted" % (counters["rx"], counters["admitted"]))
    print("MODEL PASS")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--cover", type=int, help="print the cover of a length in bytes")
    arguments = parser.parse_args()
    if arguments.cover is not None:
        pools = cover(arguments.cover)
        print(" ".join(str(SEGMENT_BYTES[pool]) for pool in pools))
        return
    self_test(arguments.seed)


if __name__ == "__main__":
    main()
