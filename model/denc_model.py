#!/usr/bin/env python3
"""Reference model of the DENC encoding rules (DENC specification, Encoding rules)."""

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
TRACE_COPY_FLAG = 1 << 31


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

    def stream_words(self):
        """Operations as (ops_tlast << 64 | ops_tdata)."""
        last = len(self.ops) - 1
        return [(1 << 64 if n == last else 0) | op for n, op in enumerate(self.ops)]


def check_job_inputs(bases, target, match_len):
    if len(bases) != BASE_COUNT or any(len(base) != BASE_BYTES for base in bases):
        raise ValueError("a job needs four bases of 4096 bytes")
    if len(target) != TARGET_BYTES:
        raise ValueError("a job needs a target of 4096 bytes")
    if not MATCH_LEN_RANGE[0] <= match_len <= MATCH_LEN_RANGE[1]:
        raise ValueError(f"MATCH_LEN {match_len} is outside 16 to 32")


def encode(bases, target, lit_weight=DEFAULT_LIT_WEIGHT, copy_weight=DEFAULT_COPY_WEIGHT,
           match_len=DEFAULT_MATCH_LEN):
    bases = [bytes(base) for base in bases]
    target = bytes(target)
    check_job_inputs(bases, target, match_len)
    if not (0 <= lit_weight <= 255 and 0 <= copy_weight <= 255):
        raise ValueError("weights are 8-bit fields")

    indexes = [build_index(base) for base in bases]
    matches = [position_matches(indexes, target, position) for position in range(TARGET_BYTES)]

    ops = []
    traces = []
    for segment in range(SEGMENT_COUNT):
        start = segment * SEGMENT_BYTES
        lanes = []
        for position in range(start, start + SEGMENT_BYTES):
            first = []
            second = []
            for base_number, anchors in enumerate(matches[position]):
                for slot_order, anchor in enumerate(anchors):
                    offset = anchor * ANCHOR_STRIDE
                    count = lane_count(bases[base_number], offset, target, position, match_len)
                    (first if slot_order == 0 else second).append((base_number, offset, count))
            lanes.append((first, second))
        trace, _ = parse_segment(target[start:start + SEGMENT_BYTES], lanes, lit_weight, copy_weight)
        traces.append(trace)
        ops.extend(segment_ops(segment, trace))

    dropped_per_base = [index.dropped for index in indexes]
    return JobResult(ops, sum(dropped_per_base), dropped_per_base, lit_weight, copy_weight,
                     match_len, matches, traces, indexes)


# Command line: encode a job given as case files

def main(argv=None):
    parser = argparse.ArgumentParser(description="Encode jobs from a case's base and target files "
                                                 "and print the operation words.")
    parser.add_argument("case", help="case path without suffix, e.g. tests/cases/workload")
    parser.add_argument("--match-len", type=int, default=None,
                        help="MATCH_LEN (default: the one in the case's meta file)")
    args = parser.parse_args(argv)

    from denc_decode import read_case
    case = read_case(args.case)
    match_len = args.match_len or case.match_len
    for job in range(case.jobs):
        result = encode(case.bases[job], case.targets[job], case.lit_weights[job],
                        case.copy_weights[job], match_len)
        for word in result.stream_words():
            print(f"{word:017x}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
