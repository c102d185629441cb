#!/usr/bin/env python3
import random
import sys

# SIZES
LANES = 8
KEY_W = 32
GROUP_W = 14
VALUE_W = 32
SECTIONS = 4
SEED_ROWS = KEY_W
INDEX_W = 17
BANKS = 8
WORDS = 256
WORD_BITS = 64
AGG_BANKS = 4
SLOTS = 128
COUNT_W = 32
SUM_W = 64
COUNT_MAX = (1 << COUNT_W) - 1

# RECORD KINDS
RECORD_EVICT = 1
RECORD_DRAIN = 2
RECORD_MARKER = 3

KEY_MASK = (1 << KEY_W) - 1
GROUP_MASK = (1 << GROUP_W) - 1
VALUE_MASK = (1 << VALUE_W) - 1
INDEX_MASK = (1 << INDEX_W) - 1


# HASH

def index(seed_rows, key):
    result = 0
    for bit in range(KEY_W):
        if (key >> bit) & 1:
            result ^= seed_rows[bit]
    return result & INDEX_MASK


def split_index(value):
    return (value >> 14) & 0x7, (value >> 6) & 0xFF, value & 0x3F


def join_index(bank, word, bit):
    return (bank << 14) | (word << 6) | bit


def hash_key(seeds, key):
    """Index of key in every section; seeds holds one list of 32 rows per section."""
    return [index(seeds[section], key) for section in range(SECTIONS)]


# BIT FILTER

class BitFilter:
    def __init__(self, seeds):
        if len(seeds) != SECTIONS or any(len(rows) != SEED_ROWS for rows in seeds):
            raise ValueError("seeds must hold 4 sections of 32 rows")
        self.seeds = [[row & INDEX_MASK for row in rows] for rows in seeds]
        self.bits = [bytearray(1 << INDEX_W) for _ in range(SECTIONS)]

    def build(self, key):
        for section, value in enumerate(hash_key(self.seeds, key)):
            self.bits[section][value] = 1

    def probe(self, key):
        return all(self.bits[section][value]
                   for section, value in enumerate(hash_key(self.seeds, key)))

    def clear(self):
        for section in range(SECTIONS):
            self.bits[section] = bytearray(1 << INDEX_W)

    def word(self, section, bank, word):
        base = join_index(bank, word, 0)
        value = 0
        for bit in range(WORD_BITS):
            value |= self.bits[section][base + bit] << bit
        return value

    def bits_set(self, section):
        return sum(self.bits[section])


def build(seeds, keys):
    bit_filter = BitFilter(seeds)
    for key in keys:
        bit_filter.build(key)
    return bit_filter


def probe(bit_filter, rows):
    """Survivors among rows of (key, group, value), in row order."""
    return [row for row in rows if bit_filter.probe(row[0])]


def totals(survivors):
    """Per-group count and sum of survivors as {group: (count, sum)}."""
    result = {}
    for _, group, value in survivors:
        count, total = result.get(group, (0, 0))
        result[group] = (count + 1, total + value)
    return result


# RESULT RECORDS

def encode_record(kind, group=0, count=0, total=0):
    return (total << 64) | (count << 32) | (group << 18) | kind


def decode_record(record):
    return (record & 0x3,
            (record >> 18) & GROUP_MASK,
            (record >> 32) & 0xFFFFFFFF,
            (record >> 64) & ((1 << SUM_W) - 1))


def fold_records(records):
    """Per-group totals of a result stream that ends with its marker record."""
    result = {}
    if not records:
        raise ValueError("result stream is empty")
    for position, record in enumerate(records):
        kind, group, count, total = decode_record(record)
        if kind == RECORD_MARKER:
            if position != len(records) - 1:
                raise ValueError("marker record before the end of the stream")
            if (group, count, total) != (0, 0, 0):
                raise ValueError("marker record carries data")
            continue
        if kind not in (RECORD_EVICT, RECORD_DRAIN):
            raise ValueError("record kind %d" % kind)
        if position == len(records) - 1:
            raise ValueError("result stream has no marker record")
        old_count, old_total = result.get(group, (0, 0))
        result[group] = (old_count + count, old_total + total)
    return result


# AGGREGATION PARTITION

# The unit's record order across banks depends on timing, so only the
# per-group fold of these records is exact.
class Aggregation:

    def __init__(self, count_max=COUNT_MAX):
        self.count_max = count_max
        self.slots = [[None] * SLOTS for _ in range(AGG_BANKS)]

    def update(self, group, value):
        records = []
        bank = group & 0x3
        slot = (group >> 2) & (SLOTS - 1)
        tag = group >> 9
        entry = self.slots[bank][slot]
        if entry is not None and (entry[0] != tag or entry[1] == self.count_max):
            records.append(encode_record(RECORD_EVICT, self._group(bank, slot, entry[0]),
                                         entry[1], entry[2]))
            entry = None
        if entry is None:
            entry = (tag, 0, 0)
        self.slots[bank][slot] = (tag, entry[1] + 1, entry[2] + value)
        return records

    def flush(self):
        records = []
        for bank in range(AGG_BANKS):
            for slot in range(SLOTS):
                entry = self.slots[bank][slot]
                if entry is not None:
                    records.append(encode_record(RECORD_DRAIN, self._group(bank, slot, entry[0]),
                                                 entry[1], entry[2]))
                self.slots[bank][slot] = None
        records.append(encode_record(RECORD_MARKER))
        return records

    @staticmethod
    def _group(bank, slot, tag):
        return (tag << 9) | (slot << 2) | bank


def aggregate(survivors, count_max=COUNT_MAX):
    unit = Aggregation(count_max)
    records = []
    for _, group, value in survivors:
        records.extend(unit.update(group, value))
    records.extend(unit.flush())
    return records


# SELF-TEST

def random_seeds(rng):
    return [[rng.getrandbits(INDEX_W) for _ in range(SEED_ROWS)] for _ in range(SECTIONS)]


def _test_known_index():
    seeds = [[0] * SEED_ROWS for _ in range(SECTIONS)]
    seeds[0][0] = 0x00001
    seeds[0][1] = 0x10000
    seeds[0][31] = 0x1FFFF
    seeds[1][5] = 0x0ABCD
    seeds[1][6] = 0x0ABCD
    assert index(seeds[0], 0x00000003) == 0x10001
    assert split_index(0x10001) == (4, 0, 1)
    assert index(seeds[0], 0x80000001) == 0x1FFFE
    assert split_index(0x1FFFE) == (7, 255, 62)
    assert index(seeds[1], 0x00000020) == 0x0ABCD
    assert index(seeds[1], 0x00000060) == 0
    assert hash_key(seeds, 0) == [0, 0, 0, 0]


def _test_linearity():
    rng = random.Random(11)
    seeds = random_seeds(rng)
    for _ in range(200):
        first = rng.getrandbits(KEY_W)
        second = rng.getrandbits(KEY_W)
        for section in range(SECTIONS):
            combined = index(seeds[section], first ^ second)
            assert combined == index(seeds[section], first) ^ index(seeds[section], second)


def _test_fields():
    rng = random.Random(12)
    for _ in range(200):
        value = rng.getrandbits(INDEX_W)
        assert join_index(*split_index(value)) == value


def _test_no_false_negative():
    rng = random.Random(13)
    seeds = random_seeds(rng)
    keys = [rng.getrandbits(KEY_W) for _ in range(500)]
    bit_filter = build(seeds, keys)
    assert all(bit_filter.probe(key) for key in keys)
    for section in range(SECTIONS):
        distinct = len({index(seeds[section], key) for key in keys})
        assert bit_filter.bits_set(section) == distinct


def _test_word_view():
    rng = random.Random(14)
    seeds = random_seeds(rng)
    key = rng.getrandbits(KEY_W)
    bit_filter = build(seeds, [key])
    for section in range(SECTIONS):
        bank, word, bit = split_index(index(seeds[section], key))
        assert bit_filter.word(section, bank, word) == 1 << bit


def _test_false_positive():
    rng = random.Random(15)
    seeds = random_seeds(rng)
    for section in range(SECTIONS):
        seeds[section][31] = seeds[section][30]
    key = rng.getrandbits(KEY_W)
    alias = key ^ 0xC0000000
    bit_filter = build(seeds, [key])
    assert bit_filter.probe(alias)
    assert hash_key(seeds, key) == hash_key(seeds, alias)


def _test_clear():
    rng = random.Random(16)
    seeds = random_seeds(rng)
    keys = [rng.getrandbits(KEY_W) for _ in range(100)]
    bit_filter = build(seeds, keys)
    bit_filter.clear()
    assert not any(bit_filter.probe(key) for key in keys)
    assert all(bit_filter.bits_set(section) == 0 for section in range(SECTIONS))


def _test_totals():
    rows = [(1, 7, 0xFFFFFFFF), (2, 7, 0xFFFFFFFF), (3, 9, 5), (4, 7, 1)]
    assert totals(rows) == {7: (3, 0x1FFFFFFFF), 9: (1, 5)}
    assert totals(list(reversed(rows))) == totals(rows)


def _test_records():
    record = encode_record(RECORD_DRAIN, 0x3FFF, 0xFFFFFFFF, (1 << 64) - 1)
    assert decode_record(record) == (RECORD_DRAIN, 0x3FFF, 0xFFFFFFFF, (1 << 64) - 1)
    assert record >> 128 == 0
    assert (record >> 2) & 0xFFFF == 0
    assert encode_record(RECORD_MARKER) == 3


def _test_aggregation_fold():
    rng = random.Random(17)
    groups = [rng.getrandbits(GROUP_W) for _ in range(700)]
    survivors = [(0, groups[rng.randrange(len(groups))], rng.getrandbits(VALUE_W))
                 for _ in range(3000)]
    expected = totals(survivors)
    for order in range(3):
        records = aggregate(survivors)
        kinds = [decode_record(record)[0] for record in records]
        assert kinds.count(RECORD_EVICT) > 0
        assert kinds[-1] == RECORD_MARKER
        assert fold_records(records) == expected
        rng.shuffle(survivors)


def _test_full_count():
    survivors = [(0, 0x1234, 10)] * 7
    records = aggregate(survivors, count_max=3)
    assert [decode_record(record) for record in records] == [
        (RECORD_EVICT, 0x1234, 3, 30),
        (RECORD_EVICT, 0x1234, 3, 30),
        (RECORD_DRAIN, 0x1234, 1, 10),
        (RECORD_MARKER, 0, 0, 0),
    ]


def _test_hot_group():
    survivors = [(0, 0x0005, 0xFFFFFFFF)] * 64
    records = aggregate(survivors)
    assert [decode_record(record) for record in records] == [
        (RECORD_DRAIN, 0x0005, 64, 64 * 0xFFFFFFFF),
        (RECORD_MARKER, 0, 0, 0),
    ]


def _test_bad_streams():
    good = [encode_record(RECORD_EVICT, 1, 1, 1), encode_record(RECORD_MARKER)]
    for stream in (good[:1], [good[1], good[0]], [encode_record(0, 1, 1, 1), good[1]],
                   [good[0], encode_record(RECORD_MARKER, 0, 1, 0)]):
        try:
            fold_records(stream)
        except ValueError:
            continue
        raise AssertionError("bad stream accepted")


TESTS = [
    _test_known_index,
    _test_linearity,
    _test_fields,
    _test_no_false_negative,
    _test_word_view,
    _test_false_positive,
    _test_clear,
    _test_totals,
    _test_records,
    _test_aggregation_fold,
    _test_full_count,
    _test_hot_group,
    _test_bad_streams,
]


def self_test():
    passed = 0
    failed = 0
    for test in TESTS:
        try:
            test()
        except Exception as error:
            failed += 1
            print("FAIL %s: %r" % (test.__name__.lstrip("_"), error))
        else:
            passed += 1
            print("pass %s" % test.__name__.lstrip("_"))
    print("self-test: %d passed, %d failed" % (passed, failed))
    return failed == 0


if __name__ == "__main__":
    sys.exit(0 if self_test() else 1)
