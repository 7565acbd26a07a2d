from dataclasses import dataclass, field

# SIZES
NUM_SLICES = 8
TABLE_ENTRIES = 256
LANES = 4
CONTEXTS = 4
HOST_RECORDS_PER_BEAT = 4
HOST_RECORD_BITS = 128
FLIT_BITS = 512
FLIT_HEADER_BITS = 32
FLIT_BODY_BITS = FLIT_BITS - FLIT_HEADER_BITS
ROW_BITS = 160
ROWS_PER_BEAT = 3
ROW_TAG_LSB = 480
MAX_FLIT_RECORDS = 15

# HASH CONSTANTS
HASH_MASK = (
    0xE817947C, 0xC568A5AE, 0x5B77004F, 0xC87630E7,
    0xBC59C22E, 0x3DC8D057, 0x1B711575, 0x9B41DDC4,
    0x3D456D94, 0x82E664F6, 0x7ECE6910,
)
CONTEXT_SALT = (0x00000000, 0x164EE50B, 0x33C51C78, 0x68E31E22)

# OPCODES AND RESULTS
OP_SET_RANK = 1
OP_SET_MAP = 2
OP_SET_SEED = 3
OP_FLUSH = 4
OP_READ_STATUS = 5

RESULT_OK = 0
RESULT_REFUSED = 1
RESULT_BAD_OPCODE = 2

# ROW KINDS
ROW_EVICTION = 0
ROW_FLUSH = 1
ROW_RUN_END = 2

# NUMBER FORMATS
FP32_NAN = 0x7FC00000
BF16_NAN = 0x7FC0
FP32_SIGN = 0x80000000
FP32_INF = 0x7F800000
MASK32 = 0xFFFFFFFF


def bits(word, lsb, width):
    return (word >> lsb) & ((1 << width) - 1)


def place_bits(value, lsb, width):
    assert 0 <= value < (1 << width), (value, width)
    return value << lsb


# ARITHMETIC
def widen(bf16):
    return (bf16 & 0xFFFF) << 16


def fp32_is_nan(value):
    return (value & 0x7FFFFFFF) > FP32_INF


def _decode(value):
    sign = value >> 31
    exponent = (value >> 23) & 0xFF
    fraction = value & 0x7FFFFF
    return sign, exponent, fraction


def fp32_add(a, b):
    sign_a, exp_a, frac_a = _decode(a)
    sign_b, exp_b, frac_b = _decode(b)

    # nan and infinity
    if fp32_is_nan(a) or fp32_is_nan(b):
        return FP32_NAN
    if exp_a == 0xFF and exp_b == 0xFF:
        return a if sign_a == sign_b else FP32_NAN
    if exp_a == 0xFF:
        return a
    if exp_b == 0xFF:
        return b

    # subnormal inputs read as signed zero
    zero_a = exp_a == 0
    zero_b = exp_b == 0
    if zero_a and zero_b:
        return FP32_SIGN if sign_a and sign_b else 0
    if zero_a:
        return b
    if zero_b:
        return a

    # exact sum as integer times a power of two
    mant_a = (0x800000 | frac_a) * (-1 if sign_a else 1)
    mant_b = (0x800000 | frac_b) * (-1 if sign_b else 1)
    low = min(exp_a, exp_b)
    total = (mant_a << (exp_a - low)) + (mant_b << (exp_b - low))
    if total == 0:
        return 0
    sign = 1 if total < 0 else 0
    magnitude = -total if sign else total
    exponent = low - 150

    # round to 24 bits, nearest even
    width = magnitude.bit_length()
    if width > 24:
        shift = width - 24
        kept = magnitude >> shift
        rest = magnitude & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if rest > half or (rest == half and kept & 1):
            kept += 1
        if kept == 1 << 24:
            kept >>= 1
            shift += 1
        magnitude = kept
        exponent += shift
    else:
        magnitude <<= 24 - width
        exponent -= 24 - width

    # overflow and flush of tiny results
    biased = exponent + 150
    if biased >= 0xFF:
        return (sign << 31) | FP32_INF
    if biased <= 0:
        return sign << 31
    return (sign << 31) | (biased << 23) | (magnitude & 0x7FFFFF)


def fp32_to_bf16(value):
    if fp32_is_nan(value):
        return BF16_NAN
    rounded = value + 0x7FFF + ((value >> 16) & 1)
    return (rounded >> 16) & 0xFFFF


def bf16_is_zero(value):
    return value & 0x7FFF == 0


# HASH
def cxe_hash(key, context_id, seed):
    mixed = key ^ seed ^ CONTEXT_SALT[context_id]
    result = 0
    for i, mask in enumerate(HASH_MASK):
        result |= (bin(mixed & mask).count("1") & 1) << i
    return result


def place(key, context_id, seed):
    hashed = cxe_hash(key, context_id, seed)
    return hashed & 0x7, hashed >> 3


# HOST-IN BEATS
@dataclass
class HostRecord:
    key: int
    values: tuple
    table_id: int
    dest: int = 0
    present: bool = True

    def encode(self):
        word = 0
        for lane, value in enumerate(self.values):
            word |= place_bits(value, 16 * lane, 16)
        word |= place_bits(self.key, 64, 32)
        word |= place_bits(self.dest, 96, 8)
        word |= place_bits(self.table_id, 104, 8)
        word |= place_bits(int(self.present), 112, 1)
        return word

    @classmethod
    def decode(cls, word):
        values = tuple(bits(word, 16 * lane, 16) for lane in range(LANES))
        return cls(bits(word, 64, 32), values, bits(word, 104, 8), bits(word, 96, 8), bool(bits(word, 112, 1)))


def record_beat(records):
    assert len(records) <= HOST_RECORDS_PER_BEAT
    word = 0
    for slot, record in enumerate(records):
        if record is not None:
            word |= record.encode() << (HOST_RECORD_BITS * slot)
    return word


def command_beat(opcode, tag=0, context_id=0, enable=0, table_id=0, rank=0, seed=0):
    return (place_bits(opcode, 0, 4) | place_bits(tag, 8, 8) | place_bits(context_id, 16, 2)
            | place_bits(enable, 24, 1) | place_bits(table_id, 32, 8) | place_bits(rank, 40, 8)
            | place_bits(seed, 64, 32))


# FLITS
@dataclass
class FlitRecord:
    context_id: int
    key: int
    lanes: tuple  # BF16 per lane, None where masked

    @property
    def mask(self):
        return sum(1 << lane for lane, value in enumerate(self.lanes) if value is not None)


@dataclass
class Flit:
    dest: int
    source: int
    slice_id: int
    last: bool
    records: list = field(default_factory=list)


def key_length_code(delta):
    for code in range(3):
        if delta < 1 << (8 * (code + 1)):
            return code
    return 3


def record_width(record, previous_key):
    delta = (record.key - previous_key) & MASK32
    present = sum(value is not None for value in record.lanes)
    return 8 + 8 * (key_length_code(delta) + 1) + 16 * present


def encode_flit(flit):
    assert len(flit.records) <= MAX_FLIT_RECORDS
    word = (place_bits(flit.dest, 0, 8) | place_bits(flit.source, 8, 8) | place_bits(flit.slice_id, 16, 3)
            | place_bits(int(flit.last), 19, 1) | place_bits(len(flit.records), 20, 4))
    position = FLIT_HEADER_BITS
    previous_key = 0
    for record in flit.records:
        delta = (record.key - previous_key) & MASK32
        code = key_length_code(delta)
        assert record.mask != 0
        word |= place_bits(record.mask | (code << 4) | (record.context_id << 6), position, 8)
        position += 8
        word |= place_bits(delta, position, 8 * (code + 1))
        position += 8 * (code + 1)
        for value in record.lanes:
            if value is not None:
                word |= place_bits(value, position, 16)
                position += 16
        previous_key = record.key
    assert position <= FLIT_BITS, "records overflow the flit body"
    return word


def decode_flit(word):
    flit = Flit(bits(word, 0, 8), bits(word, 8, 8), bits(word, 16, 3), bool(bits(word, 19, 1)))
    count = bits(word, 20, 4)
    position = FLIT_HEADER_BITS
    previous_key = 0
    for _ in range(count):
        descriptor = bits(word, position, 8)
        position += 8
        code = bits(descriptor, 4, 2)
        delta = bits(word, position, 8 * (code + 1))
        position += 8 * (code + 1)
        key = (previous_key + delta) & MASK32
        lanes = []
        for lane in range(LANES):
            if descriptor >> lane & 1:
                lanes.append(bits(word, position, 16))
                position += 16
            else:
                lanes.append(None)
        flit.records.append(FlitRecord(bits(descriptor, 6, 2), key, tuple(lanes)))
        previous_key = key
    return flit


class Packer:
    def __init__(self, slice_id):
        self.slice_id = slice_id
        self.records = []
        self.used = 0

    def _close(self, dest, source, last):
        flit = Flit(dest, source, self.slice_id, last, self.records)
        self.records = []
        self.used = 0
        return flit

    def add(self, context_id, key, sums, dest, source):
        rounded = [fp32_to_bf16(value) for value in sums]
        lanes = tuple(None if bf16_is_zero(value) else value for value in rounded)
        if all(value is None for value in lanes):
            return []
        return self.add_record(FlitRecord(context_id, key, lanes), dest, source)

    def add_record(self, record, dest, source):
        closed = []
        previous_key = self.records[-1].key if self.records else 0
        if self.records and self.used + record_width(record, previous_key) > FLIT_BODY_BITS:
            closed.append(self._close(dest, source, False))
            previous_key = 0
        self.records.append(record)
        self.used += record_width(record, previous_key)
        return closed

    def end_run(self, dest, source):
        return self._close(dest, source, True)


# ROWS AND STATUS
@dataclass
class Row:
    kind: int
    context_id: int
    slice_id: int
    slot: int

    @property
    def tag(self):
        return 1 | (self.kind << 1) | (self.context_id << 3) | (self.slice_id << 5)


@dataclass
class Status:
    data: int


def row_slot(key, sums):
    word = key
    for lane, value in enumerate(sums):
        word |= value << (32 + 32 * lane)
    return word


def report_slot(source, slice_id):
    return source | (slice_id << 8)


# TABLES
@dataclass
class Entry:
    context_id: int
    key: int
    sums: list


class Slice:
    def __init__(self, slice_id):
        self.slice_id = slice_id
        self.send = {}
        self.receive = {}
        self.packer = Packer(slice_id)

    def send_record(self, index, context_id, key, values, dest, source):
        widened = [widen(value) for value in values]
        entry = self.send.get(index)
        if entry is not None and (entry.context_id, entry.key) == (context_id, key):
            entry.sums = [fp32_add(total, value) for total, value in zip(entry.sums, widened)]
            return []
        self.send[index] = Entry(context_id, key, widened)
        if entry is None:
            return []
        return self.packer.add(entry.context_id, entry.key, entry.sums, dest, source)

    def send_run_end(self, dest, source):
        flits = []
        for index in sorted(self.send):
            entry = self.send[index]
            flits += self.packer.add(entry.context_id, entry.key, entry.sums, dest, source)
        self.send.clear()
        flits.append(self.packer.end_run(dest, source))
        return flits

    def receive_flit(self, flit, seed):
        rows = []
        for record in flit.records:
            _, index = place(record.key, record.context_id, seed)
            entry = self.receive.get(index)
            if entry is not None and (entry.context_id, entry.key) == (record.context_id, record.key):
                for lane, value in enumerate(record.lanes):
                    if value is not None:
                        entry.sums[lane] = fp32_add(entry.sums[lane], widen(value))
                continue
            if entry is not None:
                rows.append(Row(ROW_EVICTION, entry.context_id, self.slice_id, row_slot(entry.key, entry.sums)))
            sums = [0 if value is None else widen(value) for value in record.lanes]
            self.receive[index] = Entry(record.context_id, record.key, sums)
        if flit.last:
            rows.append(Row(ROW_RUN_END, 0, self.slice_id, report_slot(flit.source, self.slice_id)))
        return rows

    def flush(self, context_id):
        rows = []
        for index in sorted(self.receive):
            entry = self.receive[index]
            if entry.context_id == context_id:
                rows.append(Row(ROW_FLUSH, context_id, self.slice_id, row_slot(entry.key, entry.sums)))
                del self.receive[index]
        return rows

    def send_busy(self):
        return {entry.context_id for entry in self.send.values()}

    def receive_busy(self):
        return {entry.context_id for entry in self.receive.values()}


# ENGINE
class Engine:
    def __init__(self):
        self.rank = 0
        self.seed = 0
        self.table_ids = [0] * CONTEXTS
        self.enables = [0] * CONTEXTS
        self.dropped = 0
        self.slices = [Slice(number) for number in range(NUM_SLICES)]
        self.run_dest = None
        self.net_out = []   # Flit, in production order
        self.host_out = []  # Row or Status, in production order

    def context_of(self, table_id):
        for context_id in range(CONTEXTS):
            if self.enables[context_id] and self.table_ids[context_id] == table_id:
                return context_id
        return None

    def busy_mask(self, send):
        mask = 0
        for slice_ in self.slices:
            for context_id in (slice_.send_busy() if send else slice_.receive_busy()):
                mask |= 1 << context_id
        return mask

    def status(self, opcode, tag, result):
        word = (place_bits(opcode, 0, 4) | place_bits(tag, 8, 8) | place_bits(result, 16, 2)
                | place_bits(self.rank, 40, 8) | place_bits(self.seed, 64, 32))
        for context_id in range(CONTEXTS):
            word |= place_bits(self.enables[context_id], 96 + context_id, 1)
            word |= place_bits(self.table_ids[context_id], 104 + 8 * context_id, 8)
        word |= place_bits(self.dropped, 136, 32)
        word |= place_bits(self.busy_mask(send=False), 168, 4)
        word |= place_bits(self.busy_mask(send=True), 172, 4)
        return Status(word)

    def host_beat(self, data, last, user):
        if user:
            self.command(data)
            return
        for slot in range(HOST_RECORDS_PER_BEAT):
            record = HostRecord.decode(data >> (HOST_RECORD_BITS * slot))
            if not record.present:
                continue
            if self.run_dest is None:
                self.run_dest = record.dest
            context_id = self.context_of(record.table_id)
            if context_id is None:
                self.dropped = min(self.dropped + 1, MASK32)
                continue
            slice_id, index = place(record.key, context_id, self.seed)
            self.net_out += self.slices[slice_id].send_record(
                index, context_id, record.key, record.values, self.run_dest, self.rank)
        if last and self.run_dest is not None:
            for slice_ in self.slices:
                self.net_out += slice_.send_run_end(self.run_dest, self.rank)
            self.run_dest = None

    def command(self, data):
        opcode = bits(data, 0, 4)
        tag = bits(data, 8, 8)
        context_id = bits(data, 16, 2)
        result = RESULT_OK
        if opcode == OP_SET_RANK:
            self.rank = bits(data, 40, 8)
        elif opcode == OP_SET_MAP:
            table_id = bits(data, 32, 8)
            enable = bits(data, 24, 1)
            changed = (table_id, enable) != (self.table_ids[context_id], self.enables[context_id])
            held = (self.busy_mask(send=True) | self.busy_mask(send=False)) >> context_id & 1
            if changed and held:
                result = RESULT_REFUSED
            else:
                self.table_ids[context_id] = table_id
                self.enables[context_id] = enable
        elif opcode == OP_SET_SEED:
            if self.busy_mask(send=True) | self.busy_mask(send=False):
                result = RESULT_REFUSED
            else:
                self.seed = bits(data, 64, 32)
        elif opcode == OP_FLUSH:
            for slice_ in self.slices:
                self.host_out += slice_.flush(context_id)
        elif opcode != OP_READ_STATUS:
            result = RESULT_BAD_OPCODE
        self.host_out.append(self.status(opcode, tag, result))

    def net_in_flit(self, word):
        flit = decode_flit(word)
        self.host_out += self.slices[flit.slice_id].receive_flit(flit, self.seed)


# HOST-OUT BEATS
def host_out_beats(items):
    beats = []
    pending = []

    def close_rows():
        if pending:
            word = 0
            for slot, row in enumerate(pending):
                word |= row.slot << (ROW_BITS * slot)
                word |= row.tag << (ROW_TAG_LSB + 8 * slot)
            beats.append((word, False))
            pending.clear()

    for item in items:
        if isinstance(item, Status):
            close_rows()
            beats.append((item.data, True))
        else:
            pending.append(item)
            if len(pending) == ROWS_PER_BEAT:
                close_rows()
    close_rows()
    return beats


def split_host_out(word):
    rows = []
    for slot in range(ROWS_PER_BEAT):
        tag = bits(word, ROW_TAG_LSB + 8 * slot, 8)
        if tag & 1:
            rows.append(Row(bits(tag, 1, 2), bits(tag, 3, 2), bits(tag, 5, 3), bits(word, ROW_BITS * slot, ROW_BITS)))
    return rows
