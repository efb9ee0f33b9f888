# String dictionary reference model

import argparse
import multiprocessing
import random
import sys
from dataclasses import dataclass, field

POLYNOMIAL = 0x82F63B78
MAX_LENGTH = 14
STRING_BYTES = 14
BYTES_MASK = (1 << 112) - 1
MAX_ROWS = 4096
MAX_DISTINCT = 256
ROWS_FIELD_MAX = 8191
SETS = 256
WAYS = 4
STASH_ENTRIES = 24
COLUMNS = 8
IDS_PER_WORD = 16

CLOSE_BIT = 119
COLUMN_SHIFT = 116
LENGTH_SHIFT = 112

FLAG_DISTINCT_OVERFLOW = 1
FLAG_STASH_FULL = 2
FLAG_ROWS_OVERFLOW = 4

KIND_ENTRY = 0
KIND_IDS = 1
KIND_STATUS = 2


# CRC-32C byte table
def _build_crc_table():
    table = []
    for index in range(256):
        value = index
        for _ in range(8):
            if value & 1:
                value = (value >> 1) ^ POLYNOMIAL
            else:
                value >>= 1
        table.append(value)
    return table


CRC_TABLE = _build_crc_table()


def crc32c(data):
    value = 0xFFFFFFFF
    for byte in data:
        value = (value >> 8) ^ CRC_TABLE[(value ^ byte) & 0xFF]
    return value ^ 0xFFFFFFFF


# Words and keys
def string_word(text, column=0, length_field=None, filler=b"", spare=0):
    text = bytes(text)
    if len(text) > STRING_BYTES:
        raise ValueError("string longer than 14 bytes")
    if length_field is None:
        length_field = len(text)
    padded = (text + bytes(filler))[:STRING_BYTES].ljust(STRING_BYTES, b"\0")
    word = int.from_bytes(padded, "big")
    word |= (length_field & 0xF) << LENGTH_SHIFT
    word |= (column & 0x7) << COLUMN_SHIFT
    word |= (spare & 0xFF) << 120
    return word


def close_word(column=0, noise=0, spare=0):
    word = noise & ((1 << 116) - 1)
    word |= (column & 0x7) << COLUMN_SHIFT
    word |= 1 << CLOSE_BIT
    word |= (spare & 0xFF) << 120
    return word


def word_is_close(word):
    return (word >> CLOSE_BIT) & 1 == 1


def word_column(word):
    return (word >> COLUMN_SHIFT) & 0x7


def word_key(word):
    length = min((word >> LENGTH_SHIFT) & 0xF, MAX_LENGTH)
    kept_bits = 8 * length
    data = word & BYTES_MASK
    data = (data >> (112 - kept_bits)) << (112 - kept_bits) if kept_bits else 0
    return (data << 4) | length


def text_key(text):
    return word_key(string_word(text))


def key_length(key):
    return key & 0xF


def key_bytes(key):
    return key >> 4


def key_text(key):
    length = key_length(key)
    return key_bytes(key).to_bytes(STRING_BYTES, "big")[:length]


def key_entry(key):
    return (key_length(key) << LENGTH_SHIFT) | key_bytes(key)


# Hash of a key
def hash_message(key):
    return bytes([key_length(key)]) + key_bytes(key).to_bytes(STRING_BYTES, "big")


def key_hash(key):
    return crc32c(hash_message(key))


def hash_set(crc):
    return crc & 0xFF


def hash_fingerprint(crc):
    return (crc >> 8) & 0x7FFFF


# Table-driven hash for long runs
class FastHash:
    def __init__(self):
        zero = crc32c(bytes(15))
        self.base = zero
        self.length_table = [crc32c(bytes([length]) + bytes(14)) ^ zero for length in range(16)]
        self.chunk_tables = []
        for chunk in range(7):
            images = []
            for bit in range(16):
                data = 1 << (16 * chunk + bit)
                images.append(crc32c(bytes(1) + data.to_bytes(STRING_BYTES, "big")) ^ zero)
            table = [0] * 65536
            for value in range(1, 65536):
                lowest = (value & -value).bit_length() - 1
                table[value] = table[value & (value - 1)] ^ images[lowest]
            self.chunk_tables.append(table)

    def __call__(self, key):
        data = key >> 4
        tables = self.chunk_tables
        return (self.base
                ^ self.length_table[key & 0xF]
                ^ tables[0][data & 0xFFFF]
                ^ tables[1][(data >> 16) & 0xFFFF]
                ^ tables[2][(data >> 32) & 0xFFFF]
                ^ tables[3][(data >> 48) & 0xFFFF]
                ^ tables[4][(data >> 64) & 0xFFFF]
                ^ tables[5][(data >> 80) & 0xFFFF]
                ^ tables[6][(data >> 96) & 0xFFFF])


# Four-way table with stash
class Table:
    def __init__(self, stash_entries=STASH_ENTRIES):
        self.ways = [[None] * WAYS for _ in range(SETS)]
        self.stash = [None] * stash_entries

    def candidates(self, set_index, fingerprint, length):
        found = []
        for way, entry in enumerate(self.ways[set_index]):
            if entry is not None and entry[:2] == (fingerprint, length):
                found.append((("way", way), entry[2]))
        for slot, entry in enumerate(self.stash):
            if entry is not None and entry[:3] == (set_index, fingerprint, length):
                found.append((("stash", slot), entry[3]))
        return found

    def insert(self, set_index, fingerprint, length, identifier):
        for way, entry in enumerate(self.ways[set_index]):
            if entry is None:
                self.ways[set_index][way] = (fingerprint, length, identifier)
                return ("way", way)
        for slot, entry in enumerate(self.stash):
            if entry is None:
                self.stash[slot] = (set_index, fingerprint, length, identifier)
                return ("stash", slot)
        return None


@dataclass
class Stripe:
    rows: int = 0
    flags: int = 0
    heap: list = field(default_factory=list)
    row_ids: list = field(default_factory=list)
    placements: list = field(default_factory=list)
    flag_row: int = -1
    candidate_stalls: int = 0

    @property
    def distinct(self):
        return len(self.heap)

    # Front end cycles by the pipeline rules: a cycle per row, a bubble per insert, a stall for each heap
    # candidate after a row's first, and the close word. Candidates are counted once their insert is
    # written, so the figure is an upper bound where inserts are still in flight.
    @property
    def ingest_cycles(self):
        return self.rows + self.distinct + self.candidate_stalls + 1

    def sorted_keys(self):
        return sorted(self.heap)

    def ranks(self):
        order = sorted(range(len(self.heap)), key=lambda identifier: self.heap[identifier])
        rank = [0] * len(self.heap)
        for position, identifier in enumerate(order):
            rank[identifier] = position
        return rank

    def sorted_ids(self):
        rank = self.ranks()
        return [rank[identifier] for identifier in self.row_ids]

    def status_word(self):
        rows = min(self.rows, ROWS_FIELD_MAX)
        return rows | (self.distinct << 16) | (self.flags << 32)

    def results(self):
        if self.flags:
            return [(KIND_STATUS, 1, self.status_word())]
        output = []
        for key in self.sorted_keys():
            output.append((KIND_ENTRY, 0, key_entry(key)))
        identifiers = self.sorted_ids()
        for start in range(0, len(identifiers), IDS_PER_WORD):
            packed = 0
            for slot, identifier in enumerate(identifiers[start:start + IDS_PER_WORD]):
                packed |= identifier << (8 * slot)
            output.append((KIND_IDS, 0, packed))
        output.append((KIND_STATUS, 1, self.status_word()))
        return output


# One stripe through the lane
def encode_stripe(keys, stash_entries=STASH_ENTRIES, hasher=key_hash):
    table = Table(stash_entries)
    stripe = Stripe()
    identifiers = {}
    for key in keys:
        stripe.rows += 1

        # Count rows past the limit
        if stripe.rows > MAX_ROWS:
            if not stripe.flags:
                stripe.flag_row = stripe.rows - 1
            stripe.flags |= FLAG_ROWS_OVERFLOW
            continue
        if stripe.flags:
            continue

        # Look up and confirm
        crc = hasher(key)
        set_index = hash_set(crc)
        fingerprint = hash_fingerprint(crc)
        length = key_length(key)
        candidates = table.candidates(set_index, fingerprint, length)
        stripe.candidate_stalls += max(0, len(candidates) - 1)
        confirmed = [identifier for _, identifier in candidates if stripe.heap[identifier] == key]
        if len(confirmed) > 1:
            raise AssertionError("key held twice in the table")
        if confirmed:
            stripe.row_ids.append(confirmed[0])
            continue
        if key in identifiers:
            raise AssertionError("known key missed in the table")

        # Insert a new key
        if stripe.distinct == MAX_DISTINCT:
            stripe.flags |= FLAG_DISTINCT_OVERFLOW
            stripe.flag_row = stripe.rows - 1
            continue
        place = table.insert(set_index, fingerprint, length, stripe.distinct)
        if place is None:
            stripe.flags |= FLAG_STASH_FULL
            stripe.flag_row = stripe.rows - 1
            continue
        identifiers[key] = stripe.distinct
        stripe.row_ids.append(stripe.distinct)
        stripe.placements.append((set_index, place))
        stripe.heap.append(key)
    return stripe


# Word stream through the lane
def split_stripes(words):
    stripes = []
    keys = []
    for word in words:
        if word_is_close(word):
            stripes.append(keys)
            keys = []
        else:
            keys.append(word_key(word))
    return stripes, keys


def run_lane(words, stash_entries=STASH_ENTRIES):
    stripes, _ = split_stripes(words)
    output = []
    for keys in stripes:
        output.extend(encode_stripe(keys, stash_entries).results())
    return output


# Case file lines
def input_line(gap, word):
    return f"{gap & 0xFF:02x}{word:032x}"


def input_end_line():
    return "ff" + "0" * 32


def result_line(kind, last, data):
    return f"{(kind << 1) | last:x}{data:032x}"


def result_end_line():
    return "f" * 33


def read_hex_lines(path):
    lines = []
    with open(path) as handle:
        for text in handle:
            text = text.split("//")[0].strip()
            if text:
                lines.append(text)
    return lines


def read_input_file(path):
    entries = []
    for text in read_hex_lines(path):
        value = int(text, 16)
        gap = value >> 128
        if gap == 0xFF:
            break
        entries.append((gap, value & ((1 << 128) - 1)))
    return entries


def read_result_file(path):
    results = []
    for text in read_hex_lines(path):
        if text == result_end_line():
            break
        value = int(text, 16)
        results.append(((value >> 129) & 0x3, (value >> 128) & 1, value & ((1 << 128) - 1)))
    return results


# Distributor steering
class ProtocolError(Exception):
    pass


def steer(slots):
    lanes = {}
    for valid, word in slots:
        if not valid:
            continue
        column = word_column(word)
        if column in lanes:
            raise ProtocolError(f"two strings for column {column} in one beat")
        lanes[column] = word
    return lanes


def distribute(beats):
    streams = [[] for _ in range(COLUMNS)]
    for slots in beats:
        for column, word in steer(slots).items():
            streams[column].append(word)
    return streams


def combine_columns(streams, slots_per_beat=4):
    positions = [0] * len(streams)
    beats = []
    while any(position < len(stream) for position, stream in zip(positions, streams)):
        beat = []
        for column, stream in enumerate(streams):
            if len(beat) == slots_per_beat:
                break
            if positions[column] < len(stream):
                beat.append((1, stream[positions[column]]))
                positions[column] += 1
        beat.extend([(0, 0)] * (slots_per_beat - len(beat)))
        beats.append(beat)
    return beats


# Collector output trace check
def check_collector_trace(trace, expected, credits=None, credit_latency=1):
    errors = []
    positions = [0] * COLUMNS
    sent = 0
    granted = [0]
    if credits is not None:
        for count in credits:
            granted.append(granted[-1] + count)
    for cycle, slots in enumerate(trace):
        if len(slots) > 2:
            errors.append(f"cycle {cycle}: more than two result slots")
        for slot, result in enumerate(slots):
            if result is None:
                continue
            column, kind, last, data = result
            where = f"cycle {cycle} slot {slot} column {column}"
            if not 0 <= column < COLUMNS:
                errors.append(f"{where}: no such column")
                continue
            if kind == 3:
                errors.append(f"{where}: kind 3")
            if last != (1 if kind == KIND_STATUS else 0):
                errors.append(f"{where}: last flag {last} on kind {kind}")
            queue = expected[column]
            if positions[column] >= len(queue):
                errors.append(f"{where}: unexpected result {result_line(kind, last, data)}")
                continue
            wanted = queue[positions[column]]
            if (kind, last, data) != tuple(wanted):
                errors.append(f"{where}: result {positions[column]} is {result_line(kind, last, data)},"
                              f" expected {result_line(*wanted)}")
            positions[column] += 1
            sent += 1
        if credits is not None:
            allowed = granted[max(0, min(len(granted) - 1, cycle + 1 - credit_latency))]
            if sent > allowed:
                errors.append(f"cycle {cycle}: {sent} results sent against {allowed} credits")
    for column in range(COLUMNS):
        missing = len(expected[column]) - positions[column]
        if missing > 0:
            errors.append(f"column {column}: {missing} results missing")
    return errors


def read_trace_file(path):
    trace = []
    for text in read_hex_lines(path):
        fields = text.split()
        cycle = int(fields[0])
        slot = int(fields[1])
        result = (int(fields[2]), int(fields[3]), int(fields[4]), int(fields[5], 16))
        while len(trace) <= cycle:
            trace.append([None, None])
        trace[cycle][slot] = result
    return trace


# Stash occupancy over random stripes
def random_distinct_keys(generator, count):
    keys = set()
    ordered = []
    while len(ordered) < count:
        length = generator.randrange(MAX_LENGTH + 1)
        data = generator.getrandbits(8 * length) << (8 * (STRING_BYTES - length))
        key = (data << 4) | length
        if key not in keys:
            keys.add(key)
            ordered.append(key)
    return ordered


def stash_excess(keys, hasher):
    counts = [0] * SETS
    for key in keys:
        counts[hasher(key) & 0xFF] += 1
    return sum(count - WAYS for count in counts if count > WAYS)


def _stash_worker(arguments):
    seed, stripes = arguments
    hasher = FastHash()
    generator = random.Random(seed)
    histogram = {}
    for _ in range(stripes):
        excess = stash_excess(random_distinct_keys(generator, MAX_DISTINCT), hasher)
        histogram[excess] = histogram.get(excess, 0) + 1
    return histogram


def stash_statistics(stripes, seed=2024, jobs=1):
    shares = [stripes // jobs + (1 if index < stripes % jobs else 0) for index in range(jobs)]
    work = [(seed * 1000 + index, share) for index, share in enumerate(shares) if share]
    if jobs > 1:
        with multiprocessing.Pool(jobs) as pool:
            parts = pool.map(_stash_worker, work)
    else:
        parts = [_stash_worker(item) for item in work]
    histogram = {}
    for part in parts:
        for excess, count in part.items():
            histogram[excess] = histogram.get(excess, 0) + count
    return histogram


def print_stash_statistics(stripes, seed, jobs):
    print(f"hashing {stripes} stripes of {MAX_DISTINCT} distinct random strings (lengths 0-14)")
    histogram = stash_statistics(stripes, seed, jobs)
    total = sum(histogram.values())
    print("stash entries needed  stripes")
    for excess in sorted(histogram):
        print(f"{excess:20d}  {histogram[excess]}")
    for size in (8, STASH_ENTRIES):
        over = sum(count for excess, count in histogram.items() if excess > size)
        print(f"stripes needing more than {size} stash entries: {over} of {total}")
    print(f"largest stash need: {max(histogram)}")


# Command line
def compare_case(stem):
    words = [word for _, word in read_input_file(stem + ".in.hex")]
    expected = read_result_file(stem + ".out.hex")
    actual = run_lane(words)
    if actual == expected:
        print(f"{stem}: {len(actual)} results match")
        return True
    for index, (got, wanted) in enumerate(zip(actual, expected)):
        if got != wanted:
            print(f"{stem}: result {index} is {result_line(*got)}, file has {result_line(*wanted)}")
            break
    else:
        print(f"{stem}: model gives {len(actual)} results, file has {len(expected)}")
    return False


def main(arguments):
    parser = argparse.ArgumentParser(description="String dictionary reference model")
    commands = parser.add_subparsers(dest="command", required=True)
    stash = commands.add_parser("stash", help="stash occupancy over random stripes")
    stash.add_argument("--stripes", type=int, default=100000)
    stash.add_argument("--seed", type=int, default=2024)
    stash.add_argument("--jobs", type=int, default=4)
    compare = commands.add_parser("compare", help="run case inputs and compare with their results")
    compare.add_argument("stems", nargs="+", help="case path without .in.hex")
    trace = commands.add_parser("trace", help="check a collector output trace")
    trace.add_argument("trace_file", help="lines: cycle slot column kind last data")
    trace.add_argument("stems", nargs=COLUMNS, help="case path for each column, without .in.hex")
    options = parser.parse_args(arguments)

    if options.command == "stash":
        print_stash_statistics(options.stripes, options.seed, options.jobs)
        return 0
    if options.command == "compare":
        results = [compare_case(stem) for stem in options.stems]
        return 0 if all(results) else 1
    expected = [read_result_file(stem + ".out.hex") for stem in options.stems]
    errors = check_collector_trace(read_trace_file(options.trace_file), expected)
    for error in errors:
        print(error)
    print(f"trace check: {len(errors)} errors")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
