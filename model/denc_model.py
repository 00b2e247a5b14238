#!/usr/bin/env python3
"""Reference model of the DENC encoding rules and memory parity (DENC specification)."""

import argparse
import sys
from dataclasses import dataclass, field

BASE_COUNT = 4
BASE_BYTES = 4096
TARGET_BYTES = 4096
ANCHOR_COUNT = 512
ANCHOR_STRIDE = 8
BUCKET_COUNT = 256
SLOTS_PER_BUCKET = 2
SEGMENT_BYTES = 256
SEGMENT_COUNT = TARGET_BYTES // SEGMENT_BYTES
MIN_COPY = 4
LAST_HASHED = TARGET_BYTES - 4
HASH_MULTIPLIER = 2654435761
MATCH_LEN_RANGE = (16, 32)
DEFAULT_MATCH_LEN = 32
DEFAULT_LIT_WEIGHT = 9
DEFAULT_COPY_WEIGHT = 24
COPY_FLAG = 1 << 63
POISON_FLAG = 1 << 62
TRACE_COPY_FLAG = 1 << 31
ROW_BYTES = 32
ROW_COUNT = BASE_BYTES // ROW_BYTES
BANK_WORDS = ROW_COUNT // 2
HALFWORDS = ROW_BYTES // 2


# Hash

def hash_word(word):
    product = (word * HASH_MULTIPLIER) & 0xFFFFFFFF
    return product >> 24, (product >> 18) & 0x3F


def hash_window(data, start):
    word = data[start] | data[start + 1] << 8 | data[start + 2] << 16 | data[start + 3] << 24
    return hash_word(word)


# Index

@dataclass
class Index:
    buckets: list
    dropped: int

    def bucket_word(self, bucket):
        """Bucket as the loader leaves it in the macro (empty slots read as 0)."""
        word = 0
        for slot, (anchor, tag) in enumerate(self.buckets[bucket]):
            word |= (1 << 15 | anchor << 6 | tag) << (16 * slot)
        return word


def build_index(base):
    buckets = [[] for _ in range(BUCKET_COUNT)]
    dropped = 0
    for anchor in range(ANCHOR_COUNT):
        bucket, tag = hash_window(base, anchor * ANCHOR_STRIDE)
        if len(buckets[bucket]) < SLOTS_PER_BUCKET:
            buckets[bucket].append((anchor, tag))
        else:
            dropped += 1
    return Index(buckets, dropped)


# Candidates and lanes

def position_matches(indexes, target, position):
    """Matching anchors of every base at a position, in slot order."""
    if position > LAST_HASHED:
        return tuple(() for _ in indexes)
    bucket, tag = hash_window(target, position)
    return tuple(tuple(anchor for anchor, slot_tag in index.buckets[bucket] if slot_tag == tag)
                 for index in indexes)


def lane_count(base, offset, target, position, match_len):
    segment_end = (position // SEGMENT_BYTES + 1) * SEGMENT_BYTES
    limit = min(match_len, BASE_BYTES - offset, segment_end - position)
    count = 0
    while count < limit and base[offset + count] == target[position + count]:
        count += 1
    return count


# Operations and trace entries

def literal_op(position, byte):
    return position << 32 | byte


def copy_op(position, base, offset, length):
    return COPY_FLAG | position << 32 | base << 20 | offset << 8 | length


def literal_entry(byte, run):
    return run << 8 | byte


def copy_entry(base, offset, length):
    return TRACE_COPY_FLAG | base << 20 | offset << 8 | length


# Parse

def fold(arrivals, boundary, cost, copy_weight, candidates):
    """Fold one set of candidates (base, offset, count), listed by base, into the arrivals."""
    copies = [candidate for candidate in candidates if candidate[2] >= MIN_COPY]
    if not copies:
        return
    copy_cost = cost + copy_weight
    longest = max(candidate[2] for candidate in copies)
    for length in range(MIN_COPY, longest + 1):
        arrival = arrivals[boundary + length]
        if arrival is None or copy_cost < arrival[0]:
            base, offset, _ = next(candidate for candidate in copies if candidate[2] >= length)
            arrivals[boundary + length] = (copy_cost, base, offset, length)


def parse_segment(segment_bytes, lanes, lit_weight, copy_weight):
    """Parse one segment. lanes[b] is (first candidates, second candidates) of position b.

    Returns the trace entries of boundaries 1 to 256 and the costs of boundaries 0 to 256.
    """
    arrivals = [None] * (SEGMENT_BYTES + 1)
    costs = [0] * (SEGMENT_BYTES + 1)
    trace = []
    run = 0
    for boundary in range(SEGMENT_BYTES):
        first, second = lanes[boundary]
        fold(arrivals, boundary, costs[boundary], copy_weight, first)
        fold(arrivals, boundary, costs[boundary], copy_weight, second)

        arrival = arrivals[boundary + 1]
        literal_cost = costs[boundary] + lit_weight
        if arrival is not None and arrival[0] <= literal_cost:
            cost, base, offset, length = arrival
            costs[boundary + 1] = cost
            trace.append(copy_entry(base, offset, length))
            run = 0
        else:
            costs[boundary + 1] = literal_cost
            run += 1
            trace.append(literal_entry(segment_bytes[boundary], run))
    return trace, costs


def walk_back(trace):
    """Boundaries on the chosen path, in target order."""
    marks = []
    boundary = SEGMENT_BYTES
    while boundary > 0:
        entry = trace[boundary - 1]
        if entry & TRACE_COPY_FLAG:
            marks.append(boundary)
            boundary -= entry & 0xFF
        else:
            run = (entry >> 8) & 0x1FF
            if run == 0 or run > boundary:
                raise ValueError(f"literal run {run} at boundary {boundary}")
            marks.extend(range(boundary, boundary - run, -1))
            boundary -= run
    if boundary != 0:
        raise ValueError(f"walk-back overshoots to boundary {boundary}")
    return marks[::-1]


def segment_ops(segment, trace):
    start = segment * SEGMENT_BYTES
    ops = []
    for boundary in walk_back(trace):
        entry = trace[boundary - 1]
        if entry & TRACE_COPY_FLAG:
            length = entry & 0xFF
            offset = (entry >> 8) & 0xFFF
            base = (entry >> 20) & 0x3
            ops.append(copy_op(start + boundary - length, base, offset, length))
        else:
            ops.append(literal_op(start + boundary - 1, entry & 0xFF))
    return ops


# Memory words with parity
# The macros are kept word by word as the release 4.0 RTL stores them, so
# that an injected parity bit or a bit flipped in an array is read back and
# checked exactly where the RTL reads it.

INDEX_CLASS = 0
BANK_CLASS = 1
TRACE_CLASS = 2
CLASS_NAMES = ("index", "bank", "trace")
MAX_FLIPS = 4
TRACE_PARITY_BIT = 30
TRACE_COVERED = TRACE_COPY_FLAG | 0x3FFFFF
BANK_PARITY_BITS = 21
WALK_LIMIT = SEGMENT_BYTES


def parity(value):
    return bin(value).count("1") & 1


@dataclass(frozen=True)
class Injection:
    """A job's copy of PARITY_INJECT."""
    setting: int = 0

    # Low bits of the macro number and word address that each class compares
    FIELDS = ((0x3, 0xFF), (0x7, 0x3F), (0x1, 0xFF))

    def hits(self, kind, macro, address):
        macro_bits, address_bits = self.FIELDS[kind]
        return bool(self.setting >> kind & 1
                    and macro == (self.setting >> 4) & macro_bits
                    and address == (self.setting >> 8) & address_bits)


@dataclass(frozen=True)
class Flip:
    """One bit flipped in a macro's array.

    Index: macro j, bucket, bit 0 to 33. Bank: macro 2j or 2j + 1, address
    0 to 63, bit 0 to 255 of the bank word or 256 + h for bit h of its parity
    word. Trace: macro s mod 2, segment s, position, bit 0 to 31.
    """
    kind: int
    macro: int
    address: int
    bit: int
    segment: int = 0

    LIMITS = ((4, BUCKET_COUNT, 34), (8, BANK_WORDS, 256 + BANK_PARITY_BITS), (2, SEGMENT_BYTES, 32))

    def __post_init__(self):
        if self.kind not in (INDEX_CLASS, BANK_CLASS, TRACE_CLASS):
            raise ValueError(f"flip class {self.kind}")
        macros, addresses, bits = self.LIMITS[self.kind]
        if not (0 <= self.macro < macros and 0 <= self.address < addresses and 0 <= self.bit < bits):
            raise ValueError(f"{self} is outside its macro")
        if self.kind == TRACE_CLASS:
            if not (0 <= self.segment < SEGMENT_COUNT and self.segment % 2 == self.macro):
                raise ValueError(f"{self}: segment {self.segment} is not in trace macro {self.macro}")
        elif self.segment:
            raise ValueError(f"{self}: only a trace flip names a segment")

    def word(self):
        return (self.kind << 30 | self.macro << 27 | self.segment << 23 | self.address << 15
                | self.bit << 6)

    @classmethod
    def from_word(cls, word):
        if word & 0x3F:
            raise ValueError(f"flip word {word:08x} has bits 5 to 0 set")
        return cls(word >> 30 & 0x3, word >> 27 & 0x7, word >> 15 & 0xFF, word >> 6 & 0x1FF,
                   word >> 23 & 0xF)


class Memories:
    def __init__(self):
        self.index = [[0] * BUCKET_COUNT for _ in range(BASE_COUNT)]
        self.banks = [[0] * BANK_WORDS for _ in range(2 * BASE_COUNT)]
        self.bank_parity = [[0] * BANK_WORDS for _ in range(2 * BASE_COUNT)]

    def flip(self, flip):
        if flip.kind == INDEX_CLASS:
            self.index[flip.macro][flip.address] ^= 1 << flip.bit
        elif flip.bit < 256:
            self.banks[flip.macro][flip.address] ^= 1 << flip.bit
        else:
            self.bank_parity[flip.macro][flip.address] ^= 1 << (flip.bit - 256)


# Index words

def index_slot_failures(word):
    return (parity(word & 0xFFFF) ^ (word >> 32 & 1), parity(word >> 16 & 0xFFFF) ^ (word >> 33 & 1))


def index_insert(word, flag, slot, inverted):
    """One base's read-modify-write of a bucket.

    Returns the word to write (None when nothing is written) and the two slot
    checks. A failing slot 1 counts as used, so the anchor is dropped.
    """
    if not flag:
        return slot | (parity(slot) ^ inverted) << 32, (0, 0)
    failures = index_slot_failures(word)
    if word >> 31 & 1 or failures[1]:
        return None, failures
    kept = word & (0xFFFF | 1 << 32)
    return kept | slot << 16 | (parity(slot) ^ inverted) << 33, failures


def load_indexes(bases, injection, memories, counts):
    """Insert every anchor; returns the bucket flags and the anchors dropped per base."""
    flags = [[False] * BUCKET_COUNT for _ in range(BASE_COUNT)]
    dropped = [0] * BASE_COUNT
    write_register = [None] * BASE_COUNT
    for anchor in range(ANCHOR_COUNT):
        for base_number, base in enumerate(bases):
            bucket, tag = hash_window(base, anchor * ANCHOR_STRIDE)
            words = memories.index[base_number]

            # The write register holds the last word written with its parity
            # bits as written, in place of the stale word read.
            last = write_register[base_number]
            word = last[1] if last and last[0] == bucket else words[bucket]

            slot = 1 << 15 | anchor << 6 | tag
            inverted = injection.hits(INDEX_CLASS, base_number, bucket)
            new_word, failures = index_insert(word, flags[base_number][bucket], slot, inverted)
            counts[INDEX_CLASS] += sum(failures)
            flags[base_number][bucket] = True
            if new_word is None:
                dropped[base_number] += 1
            else:
                words[bucket] = new_word
                write_register[base_number] = (bucket, new_word)
    return flags, dropped


def look_up(memories, flags, target, position, counts, lost):
    """Matching anchors of every base at a position, from the index words."""
    if position > LAST_HASHED:
        return tuple(() for _ in range(BASE_COUNT))
    bucket, tag = hash_window(target, position)
    matches = []
    for base_number in range(BASE_COUNT):
        anchors = []
        if flags[base_number][bucket]:
            word = memories.index[base_number][bucket]
            failures = index_slot_failures(word)
            counts[INDEX_CLASS] += sum(failures)
            for slot in range(2):
                value = word >> (16 * slot) & 0xFFFF
                if value >> 15 and value & 0x3F == tag:
                    if failures[slot]:
                        lost.append((INDEX_CLASS, position, base_number, slot, value >> 6 & 0x1FF))
                    else:
                        anchors.append(value >> 6 & 0x1FF)
        matches.append(tuple(anchors))
    return tuple(matches)


# Bank words

def bank_place(base_number, row):
    """Macro number and address of a row; row 128 wraps to the even bank's word 0."""
    return 2 * base_number + row % 2, (row // 2) % BANK_WORDS


def load_banks(bases, injection, memories):
    for base_number, base in enumerate(bases):
        for row in range(ROW_COUNT):
            macro, address = bank_place(base_number, row)
            data = int.from_bytes(base[ROW_BYTES * row:ROW_BYTES * (row + 1)], "little")
            check = 0
            for half in range(HALFWORDS):
                check |= parity(data >> (16 * half) & 0xFFFF) << half
            if injection.hits(BANK_CLASS, macro, address):
                check ^= 1
            memories.banks[macro][address] = data
            memories.bank_parity[macro][address] = check


def used_halfwords(offset, limit):
    """Halfwords of the row pair that hold a compared byte, 0 to 15 in row r."""
    start = offset % ROW_BYTES
    return {(start + byte) // 2 for byte in range(limit)}


def lane_read(memories, base_number, offset, target, position, match_len):
    """Count of one candidate from the bank words, and whether a used halfword failed."""
    segment_end = (position // SEGMENT_BYTES + 1) * SEGMENT_BYTES
    limit = min(match_len, BASE_BYTES - offset, segment_end - position)
    row = offset // ROW_BYTES
    pair = b""
    failing = set()
    for part, pair_row in enumerate((row, row + 1)):
        macro, address = bank_place(base_number, pair_row)
        data = memories.banks[macro][address]
        check = memories.bank_parity[macro][address]
        pair += data.to_bytes(ROW_BYTES, "little")
        for half in range(HALFWORDS):
            if parity(data >> (16 * half) & 0xFFFF) ^ (check >> half & 1):
                failing.add(HALFWORDS * part + half)

    start = offset % ROW_BYTES
    count = 0
    while count < limit and pair[start + count] == target[position + count]:
        count += 1
    return count, bool(failing & used_halfwords(offset, limit)), bool(failing)


# Trace words and the emitter

def trace_word(entry, inverted):
    return entry | (parity(entry & TRACE_COVERED) ^ inverted) << TRACE_PARITY_BIT


def trace_failure(word):
    return parity(word & (TRACE_COVERED | 1 << TRACE_PARITY_BIT))


def write_trace(segment, trace, injection, flips):
    """The segment's entries as its trace macro holds them when the emitter reads them."""
    words = [trace_word(entry, injection.hits(TRACE_CLASS, segment % 2, address))
             for address, entry in enumerate(trace)]
    for flip in flips:
        if flip.kind == TRACE_CLASS and flip.segment == segment:
            words[flip.address] ^= 1 << flip.bit
    return words


def step_length(entry):
    return entry & 0xFF if entry & TRACE_COPY_FLAG else entry >> 8 & 0x1FF


def walk_reads(words, last_entry):
    """Addresses that the walk-back reads after its first step, and the forward pass.

    The walk ends on a step of 0 or one that reaches or passes boundary 0. A
    copy that ends it is sent from its own address, a literal makes the
    forward pass read every address below its boundary; the marks of the
    earlier steps, all at or above that boundary, follow in order.
    """
    steps = []
    marks = []
    boundary = SEGMENT_BYTES
    entry = last_entry
    for _ in range(WALK_LIMIT):
        length = step_length(entry)
        if length == 0 or length >= boundary:
            first = [boundary - 1] if entry & TRACE_COPY_FLAG else list(range(boundary))
            return steps, first + sorted(marks)
        if entry & TRACE_COPY_FLAG:
            marks.append(boundary - 1)
        else:
            marks.extend(range(boundary - length, boundary))
        boundary -= length
        steps.append(boundary - 1)
        entry = words[boundary - 1]
    raise ValueError("walk-back did not end within 256 steps")


def operation(segment, address, word):
    start = segment * SEGMENT_BYTES
    if word & TRACE_COPY_FLAG:
        length = word & 0xFF
        return COPY_FLAG | (start + ((address + 1 - length) & 0xFF)) << 32 | word & 0x3FFFFF
    return (start + address) << 32 | word & 0xFF


def emit_segment(segment, words, last_entry, poisoned, counts):
    """Operations of one segment with bit 62; returns them and the job's poison flag."""
    steps, forward = walk_reads(words, last_entry)
    for address in steps:
        failed = trace_failure(words[address])
        counts[TRACE_CLASS] += failed
        poisoned |= bool(failed)
    ops = []
    for address in forward:
        failed = trace_failure(words[address])
        counts[TRACE_CLASS] += failed
        poisoned |= bool(failed)
        ops.append(operation(segment, address, words[address]) | (POISON_FLAG if poisoned else 0))
    return ops, poisoned


# Job

@dataclass
class JobResult:
    ops: list
    dropped: int
    dropped_per_base: list
    lit_weight: int
    copy_weight: int
    match_len: int
    matches: list = field(repr=False)
    traces: list = field(repr=False)
    indexes: list = field(repr=False)
    parity_counts: list = field(default_factory=lambda: [0, 0, 0])
    lost: list = field(default_factory=list, repr=False)
    unused_failures: int = 0

    @property
    def copies(self):
        return sum(1 for op in self.ops if op & COPY_FLAG)

    @property
    def literals(self):
        return len(self.ops) - self.copies

    @property
    def second_positions(self):
        return sum(1 for per_base in self.matches if any(len(anchors) > 1 for anchors in per_base))

    @property
    def candidate_positions(self):
        return sum(1 for per_base in self.matches if any(per_base))

    @property
    def parity_errors(self):
        """PARITY_ERRORS increment of the job."""
        return sum(self.parity_counts)

    @property
    def parity_status(self):
        """PARITY_STATUS bits that the job sets."""
        return sum(1 << kind for kind, count in enumerate(self.parity_counts) if count)

    @property
    def poisoned(self):
        return sum(1 for op in self.ops if op & POISON_FLAG)

    def stream_words(self):
        """Operations as (ops_tlast << 64 | ops_tdata)."""
        last = len(self.ops) - 1
        return [(1 << 64 if n == last else 0) | op for n, op in enumerate(self.ops)]


def check_job_inputs(bases, target, match_len, lit_weight, copy_weight):
    if len(bases) != BASE_COUNT or any(len(base) != BASE_BYTES for base in bases):
        raise ValueError("a job needs four bases of 4096 bytes")
    if len(target) != TARGET_BYTES:
        raise ValueError("a job needs a target of 4096 bytes")
    if not MATCH_LEN_RANGE[0] <= match_len <= MATCH_LEN_RANGE[1]:
        raise ValueError(f"MATCH_LEN {match_len} is outside 16 to 32")
    if not (0 <= lit_weight <= 255 and 0 <= copy_weight <= 255):
        raise ValueError("weights are 8-bit fields")


def encode_rules(bases, target, lit_weight=DEFAULT_LIT_WEIGHT, copy_weight=DEFAULT_COPY_WEIGHT,
                 match_len=DEFAULT_MATCH_LEN):
    """Operations by the encoding rules alone, without memory words (release 3.1)."""
    bases = [bytes(base) for base in bases]
    target = bytes(target)
    check_job_inputs(bases, target, match_len, lit_weight, copy_weight)
    indexes = [build_index(base) for base in bases]
    ops = []
    for segment in range(SEGMENT_COUNT):
        start = segment * SEGMENT_BYTES
        lanes = []
        for position in range(start, start + SEGMENT_BYTES):
            first = []
            second = []
            for base_number, anchors in enumerate(position_matches(indexes, target, position)):
                for slot_order, anchor in enumerate(anchors):
                    offset = anchor * ANCHOR_STRIDE
                    count = lane_count(bases[base_number], offset, target, position, match_len)
                    (first if slot_order == 0 else second).append((base_number, offset, count))
            lanes.append((first, second))
        trace, _ = parse_segment(target[start:start + SEGMENT_BYTES], lanes, lit_weight, copy_weight)
        ops.extend(segment_ops(segment, trace))
    return ops


def loaded_index(memories, flags, dropped, base_number):
    """The loader's buckets as the rule-level Index, valid slots in order."""
    buckets = []
    for bucket in range(BUCKET_COUNT):
        word = memories.index[base_number][bucket] if flags[base_number][bucket] else 0
        slots = [word >> (16 * slot) & 0xFFFF for slot in range(2)]
        buckets.append([(value >> 6 & 0x1FF, value & 0x3F) for value in slots if value >> 15])
    return Index(buckets, dropped[base_number])


def encode(bases, target, lit_weight=DEFAULT_LIT_WEIGHT, copy_weight=DEFAULT_COPY_WEIGHT,
           match_len=DEFAULT_MATCH_LEN, inject=0, flips=()):
    """Encode one job through the memory words.

    inject is the job's PARITY_INJECT value and flips the bits flipped in the
    arrays. An index or bank flip acts after the load, a trace flip after its
    segment's entry is written.
    """
    bases = [bytes(base) for base in bases]
    target = bytes(target)
    check_job_inputs(bases, target, match_len, lit_weight, copy_weight)
    flips = [flip if isinstance(flip, Flip) else Flip.from_word(flip) for flip in flips]
    if len(flips) > MAX_FLIPS:
        raise ValueError(f"{len(flips)} flips in one job, at most {MAX_FLIPS}")
    injection = Injection(inject)
    memories = Memories()
    counts = [0, 0, 0]
    lost = []
    unused_failures = 0

    # Load
    flags, dropped_per_base = load_indexes(bases, injection, memories, counts)
    load_banks(bases, injection, memories)
    for flip in flips:
        if flip.kind != TRACE_CLASS:
            memories.flip(flip)

    # Lookup, lanes, parse and emitter
    matches = [look_up(memories, flags, target, position, counts, lost)
               for position in range(TARGET_BYTES)]
    ops = []
    traces = []
    poisoned = False
    for segment in range(SEGMENT_COUNT):
        start = segment * SEGMENT_BYTES
        lanes = []
        for position in range(start, start + SEGMENT_BYTES):
            first = []
            second = []
            for base_number, anchors in enumerate(matches[position]):
                for slot_order, anchor in enumerate(anchors):
                    offset = anchor * ANCHOR_STRIDE
                    count, failed, any_failed = lane_read(memories, base_number, offset, target,
                                                          position, match_len)
                    if failed:
                        counts[BANK_CLASS] += 1
                        lost.append((BANK_CLASS, position, base_number, offset, count))
                        count = 0
                    elif any_failed:
                        unused_failures += 1
                    (first if slot_order == 0 else second).append((base_number, offset, count))
            lanes.append((first, second))
        trace, _ = parse_segment(target[start:start + SEGMENT_BYTES], lanes, lit_weight, copy_weight)
        traces.append(trace)
        words = write_trace(segment, trace, injection, flips)
        segment_ops_words, poisoned = emit_segment(segment, words, trace[-1], poisoned, counts)
        ops.extend(segment_ops_words)

    indexes = [loaded_index(memories, flags, dropped_per_base, base_number)
               for base_number in range(BASE_COUNT)]
    return JobResult(ops, sum(dropped_per_base), dropped_per_base, lit_weight, copy_weight,
                     match_len, matches, traces, indexes, counts, lost, unused_failures)


# Command line: encode a job given as case files

def main(argv=None):
    parser = argparse.ArgumentParser(description="Encode jobs from a case's base and target files "
                                                 "and print the operation words.")
    parser.add_argument("case", help="case path without suffix, e.g. tests/cases/workload")
    parser.add_argument("--match-len", type=int, default=None,
                        help="MATCH_LEN (default: the one in the case's meta file)")
    args = parser.parse_args(argv)

    from denc_decode import read_case, read_parity
    case = read_case(args.case)
    settings = read_parity(args.case, case.jobs)
    match_len = args.match_len or case.match_len
    for job in range(case.jobs):
        inject, flips = (settings[job].inject, settings[job].flips) if settings else (0, ())
        result = encode(case.bases[job], case.targets[job], case.lit_weights[job],
                        case.copy_weights[job], match_len, inject, flips)
        for word in result.stream_words():
            print(f"{word:017x}")
        if settings:
            print(f"// job {job}: PARITY_ERRORS +{result.parity_errors}, "
                  f"PARITY_STATUS {result.parity_status:03b}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
