#!/usr/bin/env python3
import argparse
import functools
import random
import struct
from pathlib import Path

import cxe_model as m

HOLD_FOR_REPORTS = 0xFFF
NET_START_GAP = 0x400
REPOSITORY = Path(__file__).resolve().parent.parent


# VALUE HELPERS
def bf(number):
    word = struct.unpack(">I", struct.pack(">f", number))[0]
    assert word & 0xFFFF == 0, number
    return word >> 16


def bf_power(exponent, negative=False):
    return (int(negative) << 15) | ((exponent + 127) << 7)


def random_bf16(rng, zero_chance=0.08):
    if rng.random() < zero_chance:
        return rng.choice((0x0000, 0x8000))
    return (rng.getrandbits(1) << 15) | (rng.randint(120, 134) << 7) | rng.getrandbits(7)


def random_values(rng, zero_chance=0.08):
    return tuple(random_bf16(rng, zero_chance) for _ in range(m.LANES))


def small_integer_values(rng):
    return tuple(bf(float(rng.randint(-8, 8))) for _ in range(m.LANES))


# KEY HELPERS
@functools.lru_cache(maxsize=None)
def near_vectors():
    # Keys that differ by one of these land on the same slice and index in every context.
    return tuple(vector for vector in range(1, 1 << 16) if m.cxe_hash(vector, 0, 0) == 0)


def fresh_keys(count, rng, context_id, seed, taken, low=0, high=m.MASK32):
    keys = []
    while len(keys) < count:
        key = rng.randint(low, high)
        spot = m.place(key, context_id, seed)
        if spot in taken:
            continue
        taken.add(spot)
        keys.append(key)
    return keys


def key_for_slice(slice_id, rng, context_id, seed, taken):
    while True:
        key = rng.getrandbits(32)
        spot = m.place(key, context_id, seed)
        if spot[0] == slice_id and spot not in taken:
            taken.add(spot)
            return key


def merge_sequences(sequences, rng):
    # Random interleave that keeps the order inside each sequence.
    queues = [list(sequence) for sequence in sequences if sequence]
    merged = []
    while queues:
        queue = rng.choice(queues)
        merged.append(queue.pop(0))
        if not queue:
            queues.remove(queue)
    return merged


# CASE BUILDER
class Case:
    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.engine = m.Engine()
        self.host_in = []
        self.net_in = []
        self.looped = 0
        self.runs = []

    @property
    def loopback(self):
        return self.name.startswith("loopback")

    def beat(self, data, last, user, gap=0):
        self.host_in.append((data, last, user, gap))
        self.engine.host_beat(data, last, user)
        if self.loopback and last:
            self.loop_back()

    def command(self, opcode, gap=0, **fields):
        self.beat(m.command_beat(opcode, **fields), True, True, gap)

    def run(self, records, dest, empty_chance=0.0, gap_limit=0):
        slots = []
        for record in records:
            while self.rng.random() < empty_chance:
                slots.append(self.empty_slot())
            slots.append(record)
        if records:
            records[0].dest = dest
        beats = [slots[start:start + m.HOST_RECORDS_PER_BEAT] for start in range(0, len(slots), m.HOST_RECORDS_PER_BEAT)]
        beats = beats or [[]]
        for number, beat in enumerate(beats):
            gap = self.rng.randint(0, gap_limit) if gap_limit else 0
            self.beat(m.record_beat(beat), number == len(beats) - 1, False, gap)
        self.runs.append((dest, list(records)))

    def empty_slot(self):
        # Empty slots carry stray field values so that only the present bit decides.
        values = random_values(self.rng)
        return m.HostRecord(self.rng.getrandbits(32), values, self.rng.getrandbits(8), self.rng.getrandbits(8), False)

    def net(self, flits, first_gap=None, gap_limit=3):
        for number, flit in enumerate(flits):
            if number == 0 and first_gap is not None:
                gap = first_gap
            elif not self.net_in:
                gap = NET_START_GAP
            else:
                gap = self.rng.randint(0, gap_limit)
            word = m.encode_flit(flit)
            self.net_in.append((word, gap))
            self.engine.net_in_flit(word)

    def loop_back(self):
        for flit in self.engine.net_out[self.looped:]:
            self.engine.net_in_flit(m.encode_flit(flit))
        self.looped = len(self.engine.net_out)

    def write(self, root):
        folder = root / self.name
        folder.mkdir(parents=True, exist_ok=True)
        host_in = [data | (last << 512) | (user << 513) | (gap << 516) for data, last, user, gap in self.host_in]
        net_in = [word | (gap << 516) for word, gap in self.net_in]
        net_out = [m.encode_flit(flit) for flit in self.engine.net_out]
        host_out = [data | (user << 512) for data, user in m.host_out_beats(self.engine.host_out)]
        write_hex(folder / "host_in.hex", host_in, 528)
        write_hex(folder / "net_in.hex", net_in, 528)
        write_hex(folder / "expect_net_out.hex", net_out, 512)
        write_hex(folder / "expect_host_out.hex", host_out, 528)


def write_hex(path, entries, width):
    digits = width // 4
    lines = [f"{len(entries):0{digits}x}"] + [f"{entry:0{digits}x}" for entry in entries]
    path.write_text("\n".join(lines) + "\n")


def remote_flits(rank, seed, maps, runs):
    sender = m.Engine()
    sender.host_beat(m.command_beat(m.OP_SET_RANK, rank=rank), True, True)
    sender.host_beat(m.command_beat(m.OP_SET_SEED, seed=seed), True, True)
    for context_id, table_id in maps.items():
        sender.host_beat(m.command_beat(m.OP_SET_MAP, context_id=context_id, enable=1, table_id=table_id), True, True)
    for dest, records in runs:
        for start in range(0, len(records), m.HOST_RECORDS_PER_BEAT):
            beat = records[start:start + m.HOST_RECORDS_PER_BEAT]
            for record in beat:
                record.dest = dest
            sender.host_beat(m.record_beat(beat), start + m.HOST_RECORDS_PER_BEAT >= len(records), False)
    return sender.net_out


def per_slice_shuffle(flit_streams, rng):
    # Any order across slices and sources, but each source keeps its order per slice.
    queues = {}
    for stream_number, flits in enumerate(flit_streams):
        for flit in flits:
            queues.setdefault((stream_number, flit.slice_id), []).append(flit)
    return merge_sequences(queues.values(), rng)


# BASIC
def make_basic():
    case = Case("basic", 101)
    rng = case.rng
    case.command(m.OP_SET_MAP, tag=0x01, context_id=0, enable=1, table_id=0x05)
    case.command(m.OP_SET_RANK, tag=0x02, rank=3)

    taken = {(0, 0)}
    keys = [0] + fresh_keys(299, rng, 0, 0, taken)
    values = [(bf(1.0), bf(2.0), bf(-0.5), 0x0000)] + [random_values(rng) for _ in keys[1:]]
    records = [m.HostRecord(key, value, 0x05, rng.getrandbits(8)) for key, value in zip(keys, values)]
    case.run(records, dest=7)
    return case


# EVICTIONS
def collision_chain(case, context_id, taken, near):
    rng = case.rng
    base = key_for_slice(rng.randrange(m.NUM_SLICES), rng, context_id, 0, taken)
    first = base
    second, third = (base ^ vector for vector in rng.sample(near, 2))
    pattern = [first, second, first, first, third, second, second, first]
    return [m.HostRecord(key, random_values(case.rng), 0x10 + context_id) for key in pattern]


def make_evictions():
    case = Case("evictions", 202)
    rng = case.rng
    near = near_vectors()
    case.command(m.OP_SET_RANK, tag=0x01, rank=1)
    case.command(m.OP_SET_MAP, tag=0x02, context_id=0, enable=1, table_id=0x10)
    case.command(m.OP_SET_MAP, tag=0x03, context_id=1, enable=1, table_id=0x11)

    for dest in (2, 5):
        taken = set()
        groups = [collision_chain(case, rng.randrange(2), taken, near) for _ in range(14)]

        # victim cancelled to zero before eviction
        for _ in range(3):
            key = key_for_slice(rng.randrange(m.NUM_SLICES), rng, 0, 0, taken)
            values = random_values(rng, 0)
            negated = tuple(value ^ 0x8000 for value in values)
            evictor = key ^ rng.choice(near)
            groups.append([m.HostRecord(key, values, 0x10), m.HostRecord(key, negated, 0x10),
                           m.HostRecord(evictor, random_values(rng), 0x10)])

        # same index in two contexts
        for _ in range(4):
            key = key_for_slice(rng.randrange(m.NUM_SLICES), rng, 0, 0, taken)
            partner = key ^ m.CONTEXT_SALT[1] ^ rng.choice(near)
            groups.append([m.HostRecord(key, random_values(rng), 0x10), m.HostRecord(partner, random_values(rng), 0x11),
                           m.HostRecord(key, random_values(rng), 0x10), m.HostRecord(partner, random_values(rng), 0x11)])

        # same key in both contexts
        for _ in range(3):
            key = rng.getrandbits(32)
            if m.place(key, 0, 0) in taken or m.place(key, 1, 0) in taken:
                continue
            taken.update({m.place(key, 0, 0), m.place(key, 1, 0)})
            groups.append([m.HostRecord(key, random_values(rng), 0x10 + context_id) for context_id in (0, 1, 1, 0)])

        # long runs of hits
        for _ in range(4):
            key = key_for_slice(rng.randrange(m.NUM_SLICES), rng, 1, 0, taken)
            groups.append([m.HostRecord(key, small_integer_values(rng), 0x11) for _ in range(rng.randint(4, 10))])

        # fillers with short key deltas
        fillers = fresh_keys(60, rng, 0, 0, taken, 0x4000, 0x4FFF)
        groups += [[m.HostRecord(key, random_values(rng), 0x10)] for key in fillers]

        case.run(merge_sequences(groups, rng), dest=dest)
    return case


# PACKING
def next_key(start, slice_id, context_id, taken):
    key = start & m.MASK32
    while True:
        spot = m.place(key, context_id, 0)
        if spot[0] == slice_id and spot not in taken:
            taken.add(spot)
            return key
        key = (key + 1) & m.MASK32


def one_lane(rng, lane=0):
    values = [0x0000] * m.LANES
    values[lane] = random_bf16(rng, 0)
    return tuple(values)


def victims_in_order(keys, values, table_id, near):
    # Each key is evicted at once by a zero-valued partner, so the packer sees the keys in this
    # order and the partners vanish at the drain.
    records = []
    for key, value in zip(keys, values):
        records += [m.HostRecord(key, value, table_id), m.HostRecord(key ^ near, (0x0000,) * m.LANES, table_id)]
    return records


def make_packing():
    case = Case("packing", 808)
    rng = case.rng
    near = near_vectors()
    case.command(m.OP_SET_RANK, tag=0x01, rank=0x40)
    case.command(m.OP_SET_MAP, tag=0x02, context_id=0, enable=1, table_id=0x80)
    case.command(m.OP_SET_MAP, tag=0x03, context_id=1, enable=1, table_id=0x81)
    case.command(m.OP_SET_MAP, tag=0x04, context_id=2, enable=1, table_id=0x82)

    # exactly fifteen short records, the last flit full
    taken = set()
    keys = [next_key(0, 1, 0, taken)]
    while len(keys) < 15:
        keys.append(next_key(keys[-1] + 1, 1, 0, taken))
    assert keys[0] < 256 and max(b - a for a, b in zip(keys, keys[1:])) < 256
    records = victims_in_order(keys, [one_lane(rng, rng.randrange(m.LANES)) for _ in keys], 0x80, near[0])

    # long slice of short records, flits of fifteen
    keys = [next_key(0x3000, 2, 0, taken)]
    while len(keys) < 40:
        keys.append(next_key(keys[-1] + rng.randint(1, 30), 2, 0, taken))
    records += victims_in_order(keys, [one_lane(rng) for _ in keys], 0x80, near[1])

    # mixed sizes and every key length, so a record meets a body too short for it
    keys = [next_key(rng.getrandbits(32), 3, 0, taken)]
    while len(keys) < 45:
        step = rng.choice((1, 200, 0x3000, 0x2F0000, 0x50000000, -5))
        keys.append(next_key(keys[-1] + step, 3, 0, taken))
    values = []
    for _ in keys:
        lanes = rng.sample(range(m.LANES), rng.randint(1, m.LANES))
        values.append(tuple(random_bf16(rng, 0) if lane in lanes else 0x0000 for lane in range(m.LANES)))
    records += victims_in_order(keys, values, 0x80, near[2])

    # delta of zero: one key evicted from contexts 1 and 2 in a row, which share its slice
    key = next_key(0x100, 4, 1, taken)
    assert m.place(key, 1, 0)[0] == m.place(key, 2, 0)[0]
    records += [m.HostRecord(key, one_lane(rng), 0x81), m.HostRecord(key, one_lane(rng), 0x82),
                m.HostRecord(key ^ near[0], one_lane(rng), 0x81), m.HostRecord(key ^ near[1], one_lane(rng), 0x82)]

    case.run(records, dest=0x41)
    return case


# RECEIVE
def make_receive():
    case = Case("receive", 303)
    rng = case.rng
    local = 2
    maps = {0: 0x21, 2: 0x23}
    near = near_vectors()
    case.command(m.OP_SET_RANK, tag=0x01, rank=local)
    for number, (context_id, table_id) in enumerate(maps.items()):
        case.command(m.OP_SET_MAP, tag=0x02 + number, context_id=context_id, enable=1, table_id=table_id)

    # hand-checked key, alone at its receive index
    checked = 0x00000020
    taken = {m.place(checked, 0, 0)}
    checked_a = m.HostRecord(checked, (bf(1.0), bf(2.0), 0x0000, bf(-3.0)), 0x21)
    checked_b = m.HostRecord(checked, (bf(0.5), 0x8000, 0x0000, bf(1.0)), 0x21)

    # shared keys, hits across sources
    shared = [(key, 0x21) for key in fresh_keys(40, rng, 0, 0, taken)]
    shared += [(key, 0x23) for key in fresh_keys(40, rng, 2, 0, taken)]

    # keys that collide at the receiver
    colliding = []
    for _ in range(25):
        context_id = rng.choice((0, 2))
        key = key_for_slice(rng.randrange(m.NUM_SLICES), rng, context_id, 0, taken)
        colliding.append((key, key ^ rng.choice(near), maps[context_id]))

    def records(pairs):
        return [m.HostRecord(key, random_values(rng), table_id) for key, table_id in pairs]

    own_a = [(key, 0x21) for key in fresh_keys(60, rng, 0, 0, taken)] + [(key, 0x23) for key in fresh_keys(30, rng, 2, 0, taken)]
    own_b = [(key, 0x23) for key in fresh_keys(50, rng, 2, 0, taken)]
    run_a = records(shared + [(first, table_id) for first, _, table_id in colliding] + own_a) + [checked_a]
    run_b = records(rng.sample(shared, 30))
    run_c = records(shared + [(second, table_id) for _, second, table_id in colliding] + own_b)
    for run in (run_a, run_b, run_c):
        rng.shuffle(run)

    from_5 = remote_flits(5, 0, maps, [(local, run_a), (local, run_b)])
    from_9 = remote_flits(9, 0, maps, [(local, run_c), (local, [checked_b])])
    case.net(per_slice_shuffle([from_5, from_9], rng))

    case.command(m.OP_FLUSH, tag=0x10, context_id=0, gap=HOLD_FOR_REPORTS)
    case.command(m.OP_FLUSH, tag=0x11, context_id=2)
    case.command(m.OP_READ_STATUS, tag=0x12)
    return case


# LOOPBACK
def make_loopback():
    case = Case("loopback", 404)
    rng = case.rng
    local = 4
    seed = 0x5EED1234
    near = near_vectors()
    case.command(m.OP_SET_RANK, tag=0x01, rank=local)
    case.command(m.OP_SET_MAP, tag=0x02, context_id=1, enable=1, table_id=0x31)
    case.command(m.OP_SET_MAP, tag=0x03, context_id=3, enable=1, table_id=0x33)
    case.command(m.OP_SET_SEED, tag=0x04, seed=seed)

    taken = set()
    pool = [(key, 0x31) for key in fresh_keys(90, rng, 1, seed, taken)]
    pool += [(key, 0x33) for key in fresh_keys(60, rng, 3, seed, taken)]
    partners = [(key ^ rng.choice(near), table_id) for key, table_id in rng.sample(pool, 30)]

    first = pool + partners + rng.sample(pool, 40)
    rng.shuffle(first)
    case.run([m.HostRecord(key, random_values(rng), table_id) for key, table_id in first], dest=local)

    second = rng.sample(pool, 100) + rng.sample(partners, 15) + rng.sample(partners, 10)
    rng.shuffle(second)
    case.run([m.HostRecord(key, random_values(rng), table_id) for key, table_id in second], dest=local)

    case.command(m.OP_FLUSH, tag=0x10, context_id=1, gap=HOLD_FOR_REPORTS)
    case.command(m.OP_FLUSH, tag=0x11, context_id=3)
    case.command(m.OP_READ_STATUS, tag=0x12)
    return case


# CONFIG
def make_config():
    case = Case("config", 505)
    rng = case.rng
    first_seed = 0x13579BDF
    second_seed = 0x2468ACE0

    # reset state, map and bad opcodes
    case.command(m.OP_READ_STATUS, tag=0x01)
    case.command(m.OP_SET_RANK, tag=0x02, rank=1)
    case.command(m.OP_SET_MAP, tag=0x03, context_id=0, enable=1, table_id=0x10)
    case.command(m.OP_SET_MAP, tag=0x04, context_id=1, enable=1, table_id=0x20)
    case.command(m.OP_SET_MAP, tag=0x05, context_id=2, enable=0, table_id=0x40)
    case.command(0, tag=0x06, context_id=1)
    case.command(7, tag=0x07)
    case.command(15, tag=0x08, context_id=3, rank=0x55)
    case.command(m.OP_SET_SEED, tag=0x09, seed=first_seed)

    # unmapped and disabled table IDs are dropped
    taken = set()
    tables = [0x10] * 8 + [0x20] * 8 + [0x30] * 4 + [0x40] * 3
    rng.shuffle(tables)
    tables = [0x10] + tables
    keys = fresh_keys(len(tables), rng, 0, first_seed, taken)
    case.run([m.HostRecord(key, random_values(rng), table_id, 6) for key, table_id in zip(keys, tables)], dest=6)
    case.command(m.OP_SET_RANK, tag=0x0A, rank=1)
    case.command(m.OP_READ_STATUS, tag=0x0B)

    # receive entries from rank 6
    keys_0 = fresh_keys(20, rng, 0, first_seed, set())
    keys_1 = fresh_keys(20, rng, 1, first_seed, set())
    incoming = [m.HostRecord(key, random_values(rng), 0x10) for key in keys_0]
    incoming += [m.HostRecord(key, random_values(rng), 0x20) for key in keys_1]
    rng.shuffle(incoming)
    flits = remote_flits(6, first_seed, {0: 0x10, 1: 0x20}, [(1, incoming)])
    case.net(per_slice_shuffle([flits], rng), first_gap=0xC00)

    # map and seed refused while entries are held
    case.command(m.OP_SET_MAP, tag=0x0C, context_id=0, enable=1, table_id=0x50, gap=HOLD_FOR_REPORTS)
    case.command(m.OP_SET_SEED, tag=0x0D, seed=second_seed)
    case.command(m.OP_SET_MAP, tag=0x0E, context_id=0, enable=1, table_id=0x10)
    case.command(m.OP_SET_MAP, tag=0x0F, context_id=0, enable=0, table_id=0x10)
    case.command(m.OP_FLUSH, tag=0x10, context_id=0)
    case.command(m.OP_SET_MAP, tag=0x11, context_id=0, enable=1, table_id=0x50)
    case.command(m.OP_SET_SEED, tag=0x12, seed=second_seed)
    case.command(m.OP_FLUSH, tag=0x13, context_id=1)
    case.command(m.OP_SET_SEED, tag=0x14, seed=second_seed)
    case.command(m.OP_SET_RANK, tag=0x15, rank=0x21)

    # traffic under the new map, seed and rank
    tables = [0x50] * 6 + [0x20] * 6 + [0x10] * 3
    rng.shuffle(tables)
    tables = [0x50] + tables
    keys = fresh_keys(len(tables), rng, 0, second_seed, set())
    case.run([m.HostRecord(key, random_values(rng), table_id, 9) for key, table_id in zip(keys, tables)], dest=9)
    case.command(m.OP_SET_RANK, tag=0x16, rank=0x21)
    case.command(m.OP_FLUSH, tag=0x17, context_id=3)
    return case


# ARITHMETIC
POS_INF = 0x7F80
NEG_INF = 0xFF80
BF16_MAX = 0x7F7F
BF16_MIN_NORMAL = 0x0080

SEND_SEQUENCES = [
    # ties after the sum, carry, rounding up to infinity
    [(bf(1.0), bf(1.0078125), bf(1.9921875), BF16_MAX),
     (bf_power(-8), bf_power(-8), bf_power(-8), bf_power(119))],
    # double rounding through FP32
    [(bf(1.0), bf(-1.0), bf(3.0), bf(3.015625)),
     (bf_power(-8), bf_power(-8, True), bf_power(-7), bf_power(-7)),
     (bf_power(-24), bf_power(-24, True), 0x0000, 0x0000)],
    # NaN and infinities
    [(POS_INF, bf(1.0), POS_INF, NEG_INF),
     (NEG_INF, 0x7F81, bf(1.0), NEG_INF)],
    # overflow, cancellation of the largest values
    [(BF16_MAX, BF16_MAX | 0x8000, BF16_MAX, bf(1.0)),
     (BF16_MAX, BF16_MAX | 0x8000, BF16_MAX | 0x8000, 0x0000)],
    # lanes cancelled to zero
    [(bf(1.0), bf(-2.0), bf(0.5), bf(3.0)),
     (bf(-1.0), bf(2.0), bf(-0.5), bf(1.0))],
    # every lane cancelled, record dropped
    [(bf(1.0), bf(2.0), bf(3.0), bf(4.0)),
     (bf(-1.0), bf(-2.0), bf(-3.0), bf(-4.0))],
    # zeros only, record dropped
    [(0x0000, 0x8000, 0x0000, 0x8000)],
    [(0x8000, 0x8000, 0x0000, 0x0000), (0x0000, 0x8000, 0x8000, 0x0000)],
    # subnormal operands and results
    [(0x00C0, 0x80C0, bf(1.0), 0x0100),
     (0x8080, 0x0080, 0x0001, 0x8080),
     (0x8001, 0x0001, 0x807F, 0x0001)],
    # single record with zero lanes
    [(bf(1.0), 0x0000, 0x8000, bf(2.0))],
    [(0x0000, 0x0000, 0x0000, bf(-6.5))],
    # large exponent gap
    [(bf_power(100), bf(1.0), bf_power(-100), bf(-1.0)),
     (bf(1.0), bf_power(-100), bf(1.0), bf_power(30))],
]

RECEIVE_SEQUENCES = [
    # FP32 ties down, up and into the exponent
    [(bf(1.0), bf(1.0), bf(2.0), bf(1.0)),
     (bf_power(-24), bf_power(-23), bf_power(-23, True), bf_power(-24)),
     (None, bf_power(-24), bf_power(-24), 0x3390)],
    # overflow to infinity
    [(BF16_MAX, BF16_MAX, BF16_MAX | 0x8000, BF16_MAX),
     (bf_power(119), BF16_MAX, BF16_MAX | 0x8000, bf_power(119)),
     (bf_power(119), None, None, None)],
    # NaN and infinities
    [(POS_INF, bf(1.0), POS_INF, 0x7FC0),
     (NEG_INF, 0x7F81, bf(1.0), bf(1.0)),
     (None, 0xFFC1, NEG_INF, None)],
    # cancellation and signed zero
    [(bf(1.0), bf(-1.0), 0x80C0, 0x80C0),
     (bf(-1.0), bf(1.0), BF16_MIN_NORMAL, BF16_MIN_NORMAL),
     (None, None, 0x8001, 0x0001)],
    # absent lanes keep their sums
    [(bf(1.0), None, None, bf(2.0)),
     (None, bf(3.0), None, bf(1.0)),
     (bf(0.25), None, None, None)],
    # subnormal results and operands
    [(0x00C0, 0x0100, bf(2.0), BF16_MIN_NORMAL),
     (0x8080, 0x8080, 0x0001, BF16_MIN_NORMAL),
     (0x0001, None, 0x807F, None)],
    # large exponent gap
    [(bf(1.0), bf_power(100), bf(-1.0), bf_power(-126)),
     (bf_power(-100), bf(1.0), bf_power(-30), bf_power(-126))],
]


def make_arithmetic():
    case = Case("arithmetic", 606)
    rng = case.rng
    local = 0x0A
    source = 0x0C
    near = near_vectors()
    case.command(m.OP_SET_RANK, tag=0x01, rank=local)
    case.command(m.OP_SET_MAP, tag=0x02, context_id=0, enable=1, table_id=0x01)
    case.command(m.OP_SET_MAP, tag=0x03, context_id=3, enable=1, table_id=0x03)

    # send side, seen as BF16 in flits
    taken = set()
    groups = []
    for sequence in SEND_SEQUENCES:
        context_id = rng.choice((0, 3))
        key = fresh_keys(1, rng, context_id, 0, taken)[0]
        groups.append([m.HostRecord(key, values, 0x01 if context_id == 0 else 0x03) for values in sequence])
    case.run(merge_sequences(groups, rng), dest=0x0B)

    # receive side, seen as FP32 in rows
    taken = set()
    per_slice = [[] for _ in range(m.NUM_SLICES)]
    for number, sequence in enumerate(RECEIVE_SEQUENCES):
        context_id = (0, 3)[number % 2]
        key = fresh_keys(1, rng, context_id, 0, taken)[0]
        slice_id = m.place(key, context_id, 0)[0]
        records = [m.FlitRecord(context_id, key, lanes) for lanes in sequence]
        if number in (0, 4):
            evictor = key ^ rng.choice(near)
            records.append(m.FlitRecord(context_id, evictor, (bf(5.0), None, bf(-5.0), None)))
        per_slice[slice_id] += records

    streams = []
    for slice_id, records in enumerate(per_slice):
        packer = m.Packer(slice_id)
        flits = []
        for record in records:
            flits += packer.add_record(record, local, source)
        flits.append(packer.end_run(local, source))
        streams.append(flits)
    case.net(merge_sequences(streams, rng))

    case.command(m.OP_SET_RANK, tag=0x04, rank=local, gap=HOLD_FOR_REPORTS)
    case.command(m.OP_FLUSH, tag=0x05, context_id=0)
    case.command(m.OP_FLUSH, tag=0x06, context_id=3)
    case.command(m.OP_READ_STATUS, tag=0x07)
    return case


# SHORT RUNS
def make_short_runs():
    case = Case("short_runs", 707)
    rng = case.rng
    local = 7
    seed = 0x00C0FFEE
    case.command(m.OP_SET_RANK, tag=0x01, rank=local)
    case.command(m.OP_SET_MAP, tag=0x02, context_id=0, enable=1, table_id=0x70)
    case.command(m.OP_SET_MAP, tag=0x03, context_id=1, enable=1, table_id=0x71)
    case.command(m.OP_SET_SEED, tag=0x04, seed=seed)

    pool = [(key, 0x70) for key in range(0x100, 0x100 + 24)]
    pool += [(key, 0x71) for key in range(0x100, 0x100 + 16)]
    pool += [(rng.getrandbits(32), rng.choice((0x70, 0x71))) for _ in range(12)]
    destinations = (1, 2, 3, 9, local)
    for number in range(44):
        if number == 17:
            case.beat(m.record_beat([]), True, False)
            case.beat(m.record_beat([case.empty_slot(), None, case.empty_slot()]), True, False)
            continue
        length = rng.choice((1, 1, 2, 3, 5, 8, 13, 20, rng.randint(1, 20)))
        records = [m.HostRecord(key, small_integer_values(rng), table_id, rng.getrandbits(8))
                   for key, table_id in (rng.choice(pool) for _ in range(length))]
        case.run(records, dest=rng.choice(destinations), empty_chance=0.15, gap_limit=3)
    case.command(m.OP_SET_RANK, tag=0x05, rank=local)
    return case


# KEY PLACEMENT
@functools.lru_cache(maxsize=None)
def low_keys_by_hash():
    # Keys below 2^16 for every hash value; the hash is linear, so a high half can be corrected with one of these.
    table = {}
    for key in range(1 << 16):
        table.setdefault(m.cxe_hash(key, 0, 0), []).append(key)
    return table


def key_at(slice_id, index, context_id, seed, rng):
    offset = m.cxe_hash(0, context_id, seed)
    high = rng.getrandbits(16) << 16
    target = (slice_id | (index << 3)) ^ offset ^ m.cxe_hash(high, 0, 0)
    key = high | rng.choice(low_keys_by_hash()[target])
    assert m.place(key, context_id, seed) == (slice_id, index)
    return key


# RANDOM SUMS
def wide_bf16(rng, exponent):
    exponent = max(1, min(0xFE, exponent))
    return (rng.getrandbits(1) << 15) | (exponent << 7) | rng.getrandbits(7)


def wide_values(rng, base):
    # Most values sit within a few binades of the key's base, so significands overlap and carries run far.
    values = []
    for _ in range(m.LANES):
        choice = rng.random()
        if choice < 0.75:
            values.append(wide_bf16(rng, base + rng.randint(-3, 3)))
        elif choice < 0.9:
            values.append(wide_bf16(rng, base + rng.choice((-1, 1)) * rng.randint(8, 40)))
        elif choice < 0.95:
            values.append(wide_bf16(rng, rng.randint(1, 0xFE)))
        else:
            values.append(rng.choice((0x0000, 0x8000)))
    return tuple(values)


POS_INF_BF16 = 0x7F80
NEG_INF_BF16 = 0xFF80


def special_groups(slice_id, context_id, table_id, used, rng):
    # Key groups for one slice: FP32 sums that sit exactly on a BF16 tie, so the rounding
    # depends on the lowest sum bit, and infinities and NaNs that arrive as the addend.
    def fresh_key():
        while True:
            index = rng.randrange(m.TABLE_ENTRIES)
            if (slice_id, index) not in used:
                used.add((slice_id, index))
                return key_at(slice_id, index, context_id, 0, rng)

    def records(key, rows):
        return [m.HostRecord(key, values, table_id) for values in rows]

    near = near_vectors()[0]
    ties = [(0x3F80, 0x3F81, 0xBF80, 0x4000), (0x3B80, 0x3B80, 0xBB80, 0x3C00)]
    odd_ties = [(0x3F81, 0x4001, 0xC000, 0xBF83), (0x3B80, 0x3C00, 0xBC00, 0xBB80)]
    groups = []

    # ties evicted at once, so the sum leaves through the victim path
    for rows in (ties, odd_ties):
        key = fresh_key()
        groups.append(records(key, rows) + records(key ^ near, [(0x0000,) * m.LANES]))

    # ties left for the drain
    groups.append(records(fresh_key(), ties[::-1]))

    # infinities and NaNs as the addend, NaN payloads with a single low bit
    finite = wide_values(rng, 127)
    finite = tuple(value if value & 0x7FFF else 0x3F80 for value in finite)
    groups.append(records(fresh_key(), [finite, (POS_INF_BF16, NEG_INF_BF16, POS_INF_BF16, NEG_INF_BF16), finite]))
    groups.append(records(fresh_key(), [finite, (0x7F82, 0xFF81, 0x7F84, 0x7F82), finite]))
    groups.append(records(fresh_key(), [finite, (0xFF82, 0x7F82, 0xFFC0, 0x7F81)]))
    groups.append(records(fresh_key(), [(POS_INF_BF16, NEG_INF_BF16, NEG_INF_BF16, POS_INF_BF16),
                                        (NEG_INF_BF16, NEG_INF_BF16, POS_INF_BF16, POS_INF_BF16)]))
    return groups


def make_random_sums():
    case = Case("random_sums", 909)
    rng = case.rng
    local = 0x15
    maps = {0: 0x60, 2: 0x62}
    case.command(m.OP_SET_RANK, tag=0x01, rank=local)
    for number, (context_id, table_id) in enumerate(maps.items()):
        case.command(m.OP_SET_MAP, tag=0x02 + number, context_id=context_id, enable=1, table_id=table_id)

    # send side, many hits per key, keys spread over every slice
    for dest in (0x16, 0x17):
        groups = []
        used = set()
        for slice_id in range(m.NUM_SLICES):
            context_id = rng.choice(tuple(maps))
            groups += special_groups(slice_id, context_id, maps[context_id], used, rng)
        for number in range(20):
            context_id = rng.choice(tuple(maps))
            slice_id = (number + dest) % m.NUM_SLICES
            while True:
                index = rng.randrange(m.TABLE_ENTRIES)
                if (slice_id, index) not in used:
                    used.add((slice_id, index))
                    break
            key = key_at(slice_id, index, context_id, 0, rng)
            base = rng.randint(90, 165)
            groups.append([m.HostRecord(key, wide_values(rng, base), maps[context_id]) for _ in range(rng.randint(20, 40))])
        case.run(merge_sequences(groups, rng), dest=dest)

    # every slice sends a NaN and an infinity in every lane
    specials = {(flit.slice_id, lane, value & 0x7FFF) for flit in case.engine.net_out for record in flit.records
                for lane, value in enumerate(record.lanes) if value is not None}
    for slice_id in range(m.NUM_SLICES):
        for lane in range(m.LANES):
            assert {(slice_id, lane, 0x7FC0), (slice_id, lane, 0x7F80)} <= specials, (slice_id, lane)

    # receive side, rows in FP32
    used = set()
    streams = []
    for source in (0x21, 0x22):
        per_slice = [[] for _ in range(m.NUM_SLICES)]
        groups = []
        for slice_id in range(m.NUM_SLICES):
            context_id = rng.choice(tuple(maps))
            for records in special_groups(slice_id, context_id, maps[context_id], used, rng):
                flit_records = []
                for record in records:
                    lanes = tuple(None if value in (0x0000, 0x8000) else value for value in record.values)
                    if all(value is None for value in lanes):
                        lanes = (0x3F80, None, None, None)
                    flit_records.append(m.FlitRecord(context_id, record.key, lanes))
                groups.append((slice_id, flit_records))
        for number in range(12):
            context_id = rng.choice(tuple(maps))
            slice_id = (number + source) % m.NUM_SLICES
            while True:
                index = rng.randrange(m.TABLE_ENTRIES)
                if (slice_id, index) not in used:
                    used.add((slice_id, index))
                    break
            key = key_at(slice_id, index, context_id, 0, rng)
            base = rng.randint(90, 165)
            records = []
            for _ in range(rng.randint(25, 45)):
                lanes = [None if value in (0x0000, 0x8000) or rng.random() < 0.15 else value
                         for value in wide_values(rng, base)]
                if all(value is None for value in lanes):
                    lanes[2] = wide_bf16(rng, base)
                records.append(m.FlitRecord(context_id, key, tuple(lanes)))
            groups.append((slice_id, records))
        for slice_id, records in groups:
            per_slice[slice_id].append(records)
        for slice_id in range(m.NUM_SLICES):
            packer = m.Packer(slice_id)
            flits = []
            for record in merge_sequences(per_slice[slice_id], rng):
                flits += packer.add_record(record, local, source)
            flits.append(packer.end_run(local, source))
            streams.append(flits)
    case.net(merge_sequences(streams, rng))

    case.command(m.OP_FLUSH, tag=0x10, context_id=0, gap=HOLD_FOR_REPORTS)
    case.command(m.OP_FLUSH, tag=0x11, context_id=2)
    case.command(m.OP_READ_STATUS, tag=0x12)
    return case


# UNPACKING
def delta_for(code, rng):
    low = 0 if code == 0 else 1 << (8 * code)
    return rng.randint(low, (1 << (8 * (code + 1))) - 1)


def combos_all():
    return [(mask, code) for mask in range(1, 16) for code in range(4)]


def record_bytes(mask, code):
    return 2 + code + 2 * bin(mask).count("1")


def flit_records(slice_id, previous, position, mask, code, context_id, seed, rng):
    # A key whose delta from the previous one needs exactly this key length and which lands in the slice.
    while True:
        key = (previous + delta_for(code, rng)) & m.MASK32
        if m.place(key, context_id, seed)[0] == slice_id and m.key_length_code((key - previous) & m.MASK32) == code:
            break
    lanes = tuple(wide_bf16(rng, rng.randint(120, 134)) if mask >> lane & 1 else None for lane in range(m.LANES))
    return m.FlitRecord(context_id, key, lanes)


def unpacking_flits(slice_id, source, dest, seed, rng, coverage, flit_count):
    body = m.FLIT_BODY_BITS // 8
    combos = [(mask, code) for mask in range(1, 16) for code in range(4)]
    flits = []
    for number in range(flit_count):
        records = []
        position = 0
        previous = 0
        limit = rng.choice((15, 15, 15, rng.randint(1, 15)))
        while len(records) < limit:
            fitting = [combo for combo in combos if position + record_bytes(*combo) <= body]
            if not fitting:
                break
            open_combos = [combo for combo in fitting if (position, combo) not in coverage]
            mask, code = rng.choice(open_combos or fitting)
            coverage.add((position, (mask, code)))
            record = flit_records(slice_id, previous, position, mask, code, rng.randrange(2), seed, rng)
            records.append(record)
            position += record_bytes(mask, code)
            previous = record.key
        flits.append(m.Flit(dest, source, slice_id, number == flit_count - 1, records))
    return flits


def full_short_flit(slice_id, source, dest, seed, rng, last):
    records = []
    previous = 0
    for _ in range(m.MAX_FLIT_RECORDS):
        record = flit_records(slice_id, previous, 0, 1 << rng.randrange(m.LANES), 0, 0, seed, rng)
        records.append(record)
        previous = record.key
    return m.Flit(dest, source, slice_id, last, records)


def make_unpacking():
    case = Case("unpacking", 1010)
    rng = case.rng
    local = 0x33
    # bit 10 and the top bit of the seed move the index of every key
    seed = 0x8BADCEFE
    case.command(m.OP_SET_RANK, tag=0x01, rank=local)
    case.command(m.OP_SET_SEED, tag=0x02, seed=seed)
    case.command(m.OP_SET_MAP, tag=0x03, context_id=0, enable=1, table_id=0x90)
    case.command(m.OP_SET_MAP, tag=0x04, context_id=1, enable=1, table_id=0x91)

    # every start byte with every mask and key length, streams taken in turn by the slices;
    # each slice also sees every mask and key length and every start byte
    coverage = set()
    slice_coverage = [set() for _ in range(m.NUM_SLICES)]
    streams = []
    body = m.FLIT_BODY_BITS // 8
    wanted = {(position, (mask, code)) for position in range(body) for mask in range(1, 16) for code in range(4)
              if position + record_bytes(mask, code) <= body}
    wanted -= {(position, combo) for position in (1, 2, 3) for combo in combos_all()}
    slice_wanted = {combo for _, combo in wanted} | {position for position, _ in wanted}

    def covered():
        return wanted <= coverage and all(slice_wanted <= seen for seen in slice_coverage)

    while not covered():
        assert len(streams) < 200, f"unpacking misses {len(wanted - coverage)} start, mask and length combinations"
        slice_id = len(streams) % m.NUM_SLICES
        flits = unpacking_flits(slice_id, 0x41 + len(streams) % 3, local, seed, rng, coverage, 12)
        for flit in flits:
            position = 0
            previous = 0
            for record in flit.records:
                mask = record.mask
                code = m.key_length_code((record.key - previous) & m.MASK32)
                slice_coverage[slice_id].update({(mask, code), position})
                position += record_bytes(mask, code)
                previous = record.key
        streams.append(flits)

    # last-of-run flits exactly full or empty, each followed at once by the next run's flit of the same slice
    tail = []
    for slice_id in (0, 6, 7):
        for number in range(6):
            full = full_short_flit(slice_id, 0x44, local, seed, rng, True)
            assert sum(m.record_width(r, p) for r, p in zip(full.records, [0] + [x.key for x in full.records])) == m.FLIT_BODY_BITS
            if number % 2:
                tail.append(m.Flit(local, 0x44, slice_id, False, full.records))
                tail.append(m.Flit(local, 0x44, slice_id, True, []))
            else:
                tail.append(full)

    # sources keep their flit order per slice; the run ends of one source go back to back
    words = merge_sequences(streams, rng)
    for flit in words:
        case.net([flit])
    case.net(tail, gap_limit=0)

    case.command(m.OP_FLUSH, tag=0x10, context_id=0, gap=HOLD_FOR_REPORTS)
    case.command(m.OP_FLUSH, tag=0x11, context_id=1)
    case.command(m.OP_READ_STATUS, tag=0x12)
    return case


# FLUSHES
def make_flushes():
    case = Case("flushes", 1111)
    rng = case.rng
    local = 0x05
    source = 0x06
    case.command(m.OP_SET_RANK, tag=0x01, rank=local)
    case.command(m.OP_SET_MAP, tag=0x02, context_id=0, enable=1, table_id=0xA0)
    case.command(m.OP_SET_MAP, tag=0x03, context_id=1, enable=1, table_id=0xA1)
    case.command(m.OP_FLUSH, tag=0x04, context_id=3)

    # slice 0: context 0 alone at index 0, context 1 everywhere else; slice 1: context 0 alone at index 255
    # slices 6 and 7: both contexts at the ends of the table
    placed = {0: [(0, 0)] + [(1, index) for index in range(1, m.TABLE_ENTRIES)], 1: [(0, 255)], 2: [(0, 0), (0, 255)],
              6: [(0, 0), (1, 1), (1, 254), (0, 255)], 7: [(1, 0), (0, 128), (1, 255)]}
    keys = {}
    for slice_id, spots in placed.items():
        for context_id, index in spots:
            keys[(slice_id, context_id, index)] = key_at(slice_id, index, context_id, 0, rng)

    def send(rounds, first_gap):
        streams = []
        for slice_id in placed:
            packer = m.Packer(slice_id)
            flits = []
            records = []
            for _ in range(rounds):
                spots = list(placed[slice_id])
                rng.shuffle(spots)
                for context_id, index in spots:
                    records.append(m.FlitRecord(context_id, keys[(slice_id, context_id, index)], one_lane_record(rng)))
            for record in records:
                flits += packer.add_record(record, local, source)
            flits.append(packer.end_run(local, source))
            streams.append(flits)
        flits = merge_sequences(streams, rng)
        case.net(flits[:1], first_gap=first_gap)
        case.net(flits[1:])

    send(2, NET_START_GAP)
    case.command(m.OP_FLUSH, tag=0x05, context_id=0, gap=HOLD_FOR_REPORTS)
    case.command(m.OP_FLUSH, tag=0x06, context_id=0)
    case.command(m.OP_READ_STATUS, tag=0x07)
    case.command(m.OP_FLUSH, tag=0x08, context_id=1)
    case.command(m.OP_FLUSH, tag=0x09, context_id=1)
    case.command(m.OP_FLUSH, tag=0x0A, context_id=2)

    # the same indices hit again after their drain steps start new entries
    send(1, 0xC00)
    case.command(m.OP_FLUSH, tag=0x0B, context_id=1, gap=HOLD_FOR_REPORTS)
    case.command(m.OP_FLUSH, tag=0x0C, context_id=0)
    case.command(m.OP_READ_STATUS, tag=0x0D)
    return case


def one_lane_record(rng):
    lanes = [None] * m.LANES
    lanes[rng.randrange(m.LANES)] = wide_bf16(rng, rng.randint(124, 130))
    if rng.random() < 0.5:
        lanes[2] = wide_bf16(rng, rng.randint(124, 130))
    return tuple(lanes)


# STATUS TIMING
def make_status_timing():
    case = Case("status_timing", 1212)
    rng = case.rng
    case.command(m.OP_SET_RANK, tag=0x01, rank=0x0C)
    case.command(m.OP_SET_MAP, tag=0x02, context_id=0, enable=1, table_id=0xB0)
    case.command(m.OP_SET_MAP, tag=0x03, context_id=1, enable=1, table_id=0xB1)

    def beats(records, dest, last):
        for start in range(0, len(records), m.HOST_RECORDS_PER_BEAT):
            beat = records[start:start + m.HOST_RECORDS_PER_BEAT]
            beat[0].dest = dest
            end = last and start + m.HOST_RECORDS_PER_BEAT >= len(records)
            case.beat(m.record_beat(beat), end, False)

    tag = 0x10
    for round_number in range(6):
        index_keys = [key_at(0, rng.randrange(m.TABLE_ENTRIES), 0, 0, rng) for _ in range(3)]
        # context 0 keeps slice 0 busy with hits on a few indices; context 1 comes last
        busy = [m.HostRecord(rng.choice(index_keys), small_integer_values(rng), 0xB0) for _ in range(4 * rng.randint(2, 8))]
        late = [m.HostRecord(key_at(0, rng.randrange(m.TABLE_ENTRIES), 1, 0, rng), small_integer_values(rng), 0xB1)
                for _ in range(rng.randint(1, 4))]
        for record in late:
            record.values = tuple(value if value & 0x7FFF else bf(1.0) for value in record.values)
        dest = rng.randint(1, 0x20)
        beats(busy + late, dest, False)
        case.command(m.OP_SET_MAP, tag=tag, context_id=1, enable=1, table_id=0xC1)
        case.command(m.OP_READ_STATUS, tag=tag + 1, gap=40)
        beats([m.HostRecord(rng.choice(index_keys), small_integer_values(rng), 0xB0) for _ in range(4)], dest, True)
        case.command(m.OP_SET_MAP, tag=tag + 2, context_id=1, enable=1, table_id=0xB1 + (round_number % 2))
        case.command(m.OP_SET_SEED, tag=tag + 3, seed=0)
        case.command(m.OP_READ_STATUS, tag=tag + 4)
        if round_number % 2 == 1:
            case.command(m.OP_SET_MAP, tag=tag + 5, context_id=1, enable=1, table_id=0xB1)
        tag += 8
    return case


CASES = (make_basic, make_evictions, make_packing, make_receive, make_loopback, make_config, make_arithmetic, make_short_runs,
         make_random_sums, make_unpacking, make_flushes, make_status_timing)


def build_all():
    return [maker() for maker in CASES]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", type=Path, default=REPOSITORY / "tests" / "cases")
    arguments = parser.parse_args()
    for case in build_all():
        case.write(arguments.out)
        print(f"{case.name:12s} host_in {len(case.host_in):5d}  net_in {len(case.net_in):5d}  "
              f"net_out {len(case.engine.net_out):5d}  host_out {len(m.host_out_beats(case.engine.host_out)):5d}")


if __name__ == "__main__":
    main()
