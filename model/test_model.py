import filecmp
import random
import shutil
import struct
import tempfile
import unittest
from fractions import Fraction
from pathlib import Path

import cxe_model as m
import make_cases

CASES = make_cases.REPOSITORY / "tests" / "cases"
CASE_FILES = ("host_in.hex", "net_in.hex", "expect_net_out.hex", "expect_host_out.hex")


def read_entries(path):
    lines = path.read_text().split()
    count = int(lines[0], 16)
    assert count == len(lines) - 1, f"{path}: count {count}, {len(lines) - 1} entries"
    return [int(line, 16) for line in lines[1:]]


def folder_differences(expected, actual):
    differences = []
    for name in sorted({folder.name for folder in expected.iterdir() if folder.is_dir()}
                       | {folder.name for folder in actual.iterdir() if folder.is_dir()}):
        for file_name in CASE_FILES:
            left = expected / name / file_name
            right = actual / name / file_name
            if not left.exists() or not right.exists() or not filecmp.cmp(left, right, shallow=False):
                differences.append(f"{name}/{file_name}")
    return differences


def bf16_value(word):
    if word & 0x7FFF == 0:
        return Fraction(0)
    sign = -1 if word & 0x8000 else 1
    exponent = (word >> 7) & 0xFF
    return sign * Fraction(0x80 | (word & 0x7F)) * Fraction(2) ** (exponent - 134)


class Fp32Add(unittest.TestCase):
    def check(self, a, b, expected):
        self.assertEqual(m.fp32_add(a, b), expected, f"{a:08x} + {b:08x}")
        self.assertEqual(m.fp32_add(b, a), expected, f"{b:08x} + {a:08x}")

    def test_ties(self):
        # 1 + 2^-24 is half an ulp above 1, so it rounds down to the even 1.0
        self.check(0x3F800000, 0x33800000, 0x3F800000)
        # 1 + 2^-23 + 2^-24 sits halfway to 1 + 2^-22, whose last bit is even
        self.check(0x3F800001, 0x33800000, 0x3F800002)

    def test_carry_into_exponent(self):
        # 2 - 2^-23 plus half an ulp ties to 2.0 and carries into the exponent
        self.check(0x3FFFFFFF, 0x33800000, 0x40000000)
        self.check(0x3FFF0000, 0x3C000000, 0x40000000)

    def test_overflow(self):
        # largest normal plus half an ulp (2^103) ties upward to 2^128
        self.check(0x7F7FFFFF, 0x73000000, m.FP32_INF)
        self.check(0x7F7FFFFF, 0x72800000, 0x7F7FFFFF)
        self.check(0xFF7F0000, 0xFF7F0000, 0xFF800000)

    def test_cancellation_and_zero_signs(self):
        self.check(0x3F800000, 0xBF800000, 0x00000000)
        self.check(0xC0400000, 0x40400000, 0x00000000)
        self.check(0x80000000, 0x80000000, 0x80000000)
        self.check(0x80000000, 0x00000000, 0x00000000)
        self.check(0x80000000, 0x40000000, 0x40000000)

    def test_subnormals(self):
        # inputs read as zero of their own sign
        self.check(0x00000001, 0x80000000, 0x00000000)
        self.check(0x80000001, 0x80000000, 0x80000000)
        self.check(0x007FFFFF, 0x3F800000, 0x3F800000)
        # 1.5 * 2^-126 - 2^-126 is subnormal and leaves as zero of its sign
        self.check(0x00C00000, 0x80800000, 0x00000000)
        self.check(0x80C00000, 0x00800000, 0x80000000)
        self.check(0x01000000, 0x80800000, 0x00800000)

    def test_nan_and_infinity(self):
        self.check(m.FP32_INF, 0xFF800000, m.FP32_NAN)
        self.check(0x7F810000, 0x3F800000, m.FP32_NAN)
        self.check(0xFFC10000, 0xFF800000, m.FP32_NAN)
        self.check(m.FP32_INF, 0xBF800000, m.FP32_INF)
        self.check(0xFF800000, 0xFF800000, 0xFF800000)

    def test_against_single_rounding(self):
        # A double sum of two floats with close exponents is exact, so one rounding to single is the answer.
        rng = random.Random(5)
        for _ in range(20000):
            exponent = rng.randint(60, 220)
            a = (rng.getrandbits(1) << 31) | (exponent << 23) | rng.getrandbits(23)
            b = (rng.getrandbits(1) << 31) | (rng.randint(exponent - 29, exponent + 29) << 23) | rng.getrandbits(23)
            exact = struct.unpack(">f", struct.pack(">I", a))[0] + struct.unpack(">f", struct.pack(">I", b))[0]
            expected = struct.unpack(">I", struct.pack(">f", exact))[0]
            self.assertEqual(m.fp32_add(a, b), expected, f"{a:08x} + {b:08x}")


class Bf16Round(unittest.TestCase):
    def test_values(self):
        self.assertEqual(m.fp32_to_bf16(0x3F808000), 0x3F80)
        self.assertEqual(m.fp32_to_bf16(0x3F818000), 0x3F82)
        self.assertEqual(m.fp32_to_bf16(0x3F808001), 0x3F81)
        self.assertEqual(m.fp32_to_bf16(0x3FFF8000), 0x4000)
        self.assertEqual(m.fp32_to_bf16(0x7F7F8000), 0x7F80)
        self.assertEqual(m.fp32_to_bf16(0xFF7F7FFF), 0xFF7F)
        self.assertEqual(m.fp32_to_bf16(0x7F810000), 0x7FC0)
        self.assertEqual(m.fp32_to_bf16(0xFFFFFFFF), 0x7FC0)
        self.assertEqual(m.fp32_to_bf16(0x80000000), 0x8000)


class Hash(unittest.TestCase):
    def test_key_one(self):
        # x = 1, so bit i is bit 0 of HASH_MASK[i]: c, e, f, 7, e, 7, 5, 4, 4, 6, 0 give 0,0,1,1,0,1,1,0,0,0,0.
        # Slice is bits [2:0] = 0b100, index is bits [10:3] = 0b00001101.
        self.assertEqual(m.place(1, 0, 0), (4, 13))

    def test_key_0x20(self):
        # Bit 5 of the masks: 1,1,0 for the slice (3) and 1,1,0,1,0,0,1,0 for index bits 0 to 7 (75).
        self.assertEqual(m.place(0x20, 0, 0), (3, 75))

    def test_seed_and_salt(self):
        self.assertEqual(m.cxe_hash(0x1234, 2, 0x5555), m.cxe_hash(0x1234 ^ 0x5555 ^ m.CONTEXT_SALT[2], 0, 0))


class Flits(unittest.TestCase):
    def test_round_trip_and_widths(self):
        records = [m.FlitRecord(1, 0x10, (0x3F80, None, None, None)),
                   m.FlitRecord(2, 0x0F, (0x3F80, 0x4000, 0x4040, 0x4080)),
                   m.FlitRecord(3, 0x01000010, (None, 0xC000, None, None))]
        self.assertEqual(m.record_width(records[0], 0), 32)
        self.assertEqual(m.record_width(records[1], 0x10), 104)
        self.assertEqual(m.record_width(records[2], 0x0F), 56)
        flit = m.Flit(3, 4, 5, True, records)
        word = m.encode_flit(flit)
        self.assertEqual(word & 0xFFFFFFFF, 0x003D0403)
        self.assertEqual(m.decode_flit(word), flit)

    def test_packer_closes_on_overflow(self):
        packer = m.Packer(0)
        closed = []
        for key in range(16):
            closed += packer.add(0, key, [0x3F800000, 0, 0, 0], 1, 2)
        self.assertEqual(len(closed), 1)
        self.assertEqual(len(closed[0].records), 15)
        last = packer.end_run(1, 2)
        self.assertTrue(last.last)
        self.assertEqual([record.key for record in last.records], [15])
        self.assertEqual(packer.end_run(1, 2).records, [])

    def test_packer_masks_and_drops(self):
        packer = m.Packer(0)
        packer.add(0, 7, [0x80000000, 0, 0, 0], 1, 2)
        packer.add(0, 8, [0, 0x3F800000, 0x80000000, m.FP32_NAN], 1, 2)
        last = packer.end_run(1, 2)
        self.assertEqual(last.records, [m.FlitRecord(0, 8, (None, 0x3F80, None, 0x7FC0))])


class CaseFiles(unittest.TestCase):
    def test_cases_up_to_date(self):
        with tempfile.TemporaryDirectory() as folder:
            for case in make_cases.build_all():
                case.write(Path(folder))
            self.assertEqual(folder_differences(CASES, Path(folder)), [])

    def test_difference_is_seen(self):
        with tempfile.TemporaryDirectory() as folder:
            copy = Path(folder) / "cases"
            shutil.copytree(CASES, copy)
            target = copy / "basic" / "expect_net_out.hex"
            lines = target.read_text().split("\n")
            lines[1] = lines[1][:-1] + ("0" if lines[1][-1] != "0" else "1")
            target.write_text("\n".join(lines))
            self.assertEqual(folder_differences(CASES, copy), ["basic/expect_net_out.hex"])

    def test_counts_and_widths(self):
        widths = {"host_in.hex": 132, "net_in.hex": 132, "expect_net_out.hex": 128, "expect_host_out.hex": 132}
        folders = [folder for folder in CASES.iterdir() if folder.is_dir()]
        self.assertGreaterEqual(len(folders), 7)
        for folder in folders:
            for file_name, digits in widths.items():
                path = folder / file_name
                read_entries(path)
                self.assertTrue(all(len(line) == digits for line in path.read_text().split()), path)

    def test_basic_hand_checked(self):
        flits = read_entries(CASES / "basic" / "expect_net_out.hex")
        first = next(word for word in flits if (word >> 16) & 7 == 0)
        # Key 0 hashes to slice 0, index 0 (x = 0, every parity 0), so it leads slice 0's first flit.
        # Header: dest 7, source 3, slice 0, not last; the count is left out of this check.
        # Record: descriptor 0x07 (lanes 0 to 2, L = 0, context 0), key byte 0x00, then 0x3F80 (1.0),
        # 0x4000 (2.0), 0xBF00 (-0.5); lane 3 held +0 and is masked.
        self.assertEqual(first & 0x000FFFFF, 0x00000307)
        self.assertIn((first >> 20) & 0xF, range(1, 16))
        self.assertEqual((first >> 32) & ((1 << 64) - 1), 0xBF00_4000_3F80_00_07)

        beats = read_entries(CASES / "basic" / "expect_host_out.hex")
        # SET_MAP: opcode 2, tag 0x01, OK, rank still 0, seed 0, enables 0b0001, context 0 table 0x05.
        self.assertEqual(beats[0], (1 << 512) | 0x2 | (0x01 << 8) | (1 << 96) | (0x05 << 104))

    def test_receive_hand_checked(self):
        flits = [word & ((1 << 512) - 1) for word in read_entries(CASES / "receive" / "net_in.hex")]
        # Rank 9's second run holds only key 0x20, context 0, in slice 3: header dest 2, source 9, slice 3,
        # last, count 1 (0x001B0902). Lanes 1 and 2 were -0 and +0, so the mask is 0b1001 and the descriptor
        # 0x09; the key byte is 0x20; lane 0 is 0x3F00 (0.5) and lane 3 is 0x3F80 (1.0). Nothing follows.
        self.assertIn(0x3F80_3F00_20_09_001B0902, flits)

        rows = [row for word in read_entries(CASES / "receive" / "expect_host_out.hex") if not word >> 512 & 1
                for row in m.split_host_out(word)]
        checked = [row for row in rows if row.slot & m.MASK32 == 0x20 and row.kind == m.ROW_FLUSH]
        # Rank 5 sent (1.0, 2.0, -, -3.0) and rank 9 (0.5, -, -, 1.0): sums 1.5, 2.0, +0, -2.0.
        # Tag: present, kind 1 (flush), context 0, slice 3, so 0b011_00_01_1 = 0x63.
        self.assertEqual(len(checked), 1)
        self.assertEqual(checked[0].tag, 0x63)
        self.assertEqual(checked[0].slot, 0x20 | (0x3FC00000 << 32) | (0x40000000 << 64) | (0xC0000000 << 128))

    def test_short_runs_delivered_once(self):
        case = make_cases.make_short_runs()
        by_slice = {slice_id: [] for slice_id in range(m.NUM_SLICES)}
        for flit in case.engine.net_out:
            by_slice[flit.slice_id].append(flit)
        runs = [(dest, records) for dest, records in case.runs if records]

        for slice_id, flits in by_slice.items():
            delivered = [{}]
            dests = [set()]
            for flit in flits:
                dests[-1].add(flit.dest)
                for record in flit.records:
                    sums = delivered[-1].setdefault((record.context_id, record.key), [Fraction(0)] * m.LANES)
                    for lane, value in enumerate(record.lanes):
                        if value is not None:
                            sums[lane] += bf16_value(value)
                if flit.last:
                    delivered.append({})
                    dests.append(set())
            self.assertEqual(len(delivered) - 1, len(runs))

            for number, (dest, records) in enumerate(runs):
                expected = {}
                for record in records:
                    context_id = case.engine.context_of(record.table_id)
                    if m.place(record.key, context_id, case.engine.seed)[0] != slice_id:
                        continue
                    sums = expected.setdefault((context_id, record.key), [Fraction(0)] * m.LANES)
                    for lane, value in enumerate(record.values):
                        sums[lane] += bf16_value(value)
                expected = {tag: sums for tag, sums in expected.items() if any(sums)}
                self.assertEqual(delivered[number], expected, f"slice {slice_id} run {number}")
                self.assertEqual(dests[number], {dest})


if __name__ == "__main__":
    unittest.main()
