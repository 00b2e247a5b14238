#!/usr/bin/env python3
"""Hand-worked checks of the reference model against the DENC specification's encoding rules."""

import random
import sys
import traceback

from denc_decode import check_job
from denc_model import (BANK_CLASS, INDEX_CLASS, POISON_FLAG, TRACE_CLASS, TRACE_COPY_FLAG, Flip,
                        Injection, Memories, build_index, copy_entry, copy_op, emit_segment, encode,
                        encode_rules, hash_word, index_insert, lane_count, lane_read, literal_entry,
                        literal_op, load_banks, parse_segment, position_matches, segment_ops,
                        trace_word, walk_back, write_trace)

SEGMENT = bytes(range(256))


def parse(candidates, lit_weight, copy_weight):
    """Parse segment 0 whose byte b is b, with candidates {position: (first, second)}."""
    lanes = [candidates.get(position, ([], [])) for position in range(256)]
    trace, costs = parse_segment(SEGMENT, lanes, lit_weight, copy_weight)
    return trace, costs, segment_ops(0, trace)


def literals(first, last):
    return [literal_op(position, position & 0xFF) for position in range(first, last + 1)]


def show(value):
    if isinstance(value, int):
        return hex(value)
    if isinstance(value, (list, tuple)):
        return "[" + ", ".join(show(item) for item in value) + "]"
    return repr(value)


def expect(actual, expected, what):
    if actual != expected:
        raise AssertionError(f"{what}: got {show(actual)}, expected {show(expected)}")


# Formats

def test_hash():
    # 1 x 2654435761 = 0x9E3779B1: bucket 0x9E, tag 0b001101
    expect(hash_word(1), (158, 13), "hash of 01 00 00 00")
    # b3 = 1 shifts the product by 24 bits: 0xB1000000
    expect(hash_word(0x01000000), (177, 0), "hash of 00 00 00 01")
    # 2 x 0x9E3779B1 = 0x3C6EF362 mod 2^32
    expect(hash_word(2), (60, 27), "hash of 02 00 00 00")
    expect(hash_word(0), (0, 0), "hash of zeros")


def test_operation_format():
    expect(copy_op(3872, 1, 0x123, 8), 0x80000F2000112308, "interface example")
    expect(literal_op(0x123, 0xAB), 0x00000123000000AB, "literal")
    expect(copy_entry(2, 0xFFF, 32), 0x802FFF20, "copy trace entry")
    expect(literal_entry(0x5A, 256), 0x1005A, "literal trace entry")


# Parse

def test_copy_literal_tie():
    # L = 8, C = 32: a 4-byte copy costs exactly four literals, and the copy wins the tie.
    trace, costs, ops = parse({0: ([(0, 64, 4)], [])}, 8, 32)
    expect(costs[3], 24, "cost at 3")
    expect(costs[4], 32, "cost at 4")
    expect(trace[3], copy_entry(0, 64, 4), "boundary 4")
    expect(ops, [copy_op(0, 0, 64, 4)] + literals(4, 255), "operations")
    expect(costs[256], 32 + 252 * 8, "segment cost")

    # One more for the copy and the literals win, in one run of 256.
    trace, costs, ops = parse({0: ([(0, 64, 4)], [])}, 8, 33)
    expect(trace[3], literal_entry(3, 4), "boundary 4 at C = 33")
    expect(trace[255], literal_entry(255, 256), "boundary 256 at C = 33")
    expect(walk_back(trace), list(range(1, 257)), "walk-back of one run")
    expect(ops, literals(0, 255), "operations at C = 33")


def test_lane_tie():
    # Position 10: base 1 counts 6, base 2 counts 3 (no copy), base 3 counts 9. Lengths 4 to 6
    # go to base 1, the lowest base that reaches them, 7 to 9 to base 3.
    # Position 100: bases 0 and 2 both count 5, base 0 takes both lengths.
    candidates = {
        10: ([(1, 800, 6), (2, 40, 3), (3, 16, 9)], []),
        100: ([(0, 8, 5), (2, 24, 5)], []),
    }
    trace, costs, ops = parse(candidates, 9, 24)
    expect([trace[b - 1] for b in range(14, 20)],
           [copy_entry(1, 800, 4), copy_entry(1, 800, 5), copy_entry(1, 800, 6),
            copy_entry(3, 16, 7), copy_entry(3, 16, 8), copy_entry(3, 16, 9)], "boundaries 14 to 19")
    expect(costs[10], 90, "cost at 10")
    expect(costs[19], 114, "cost at 19")
    expect(trace[19], literal_entry(19, 1), "boundary 20")
    # c(100) = 114 + 81 x 9 = 843, both copies cost 867
    expect(trace[103], copy_entry(0, 8, 4), "boundary 104")
    expect(trace[104], copy_entry(0, 8, 5), "boundary 105")
    expect(ops, literals(0, 9) + [copy_op(10, 3, 16, 9)] + literals(19, 99)
           + [copy_op(100, 0, 8, 5)] + literals(105, 255), "operations")
    expect(costs[256], 867 + 151 * 9, "segment cost")


def test_earlier_position_keeps_a_tie():
    # Positions 204 and 205 are both reached at K = c(200) + 24 by the copy from 200, so their
    # copies cost the same. Boundaries 209 to 212 keep position 204's base 2 although base 0 at
    # 205 reaches them too. Boundaries 209 and 210 still go to literals (K + 9 and K + 18).
    candidates = {
        200: ([(1, 0, 8)], []),
        204: ([(2, 0, 8)], []),
        205: ([(0, 512, 10)], []),
    }
    trace, costs, ops = parse(candidates, 9, 24)
    k = 200 * 9 + 24
    expect(costs[205], k, "cost at 205")
    expect(trace[208], literal_entry(208, 1), "boundary 209")
    expect(trace[209], literal_entry(209, 2), "boundary 210")
    expect([trace[b - 1] for b in range(211, 216)],
           [copy_entry(2, 0, 7), copy_entry(2, 0, 8),
            copy_entry(0, 512, 8), copy_entry(0, 512, 9), copy_entry(0, 512, 10)], "boundaries 211 to 215")
    expect(ops, literals(0, 199) + [copy_op(200, 1, 0, 5), copy_op(205, 0, 512, 10)] + literals(215, 255),
           "operations")
    expect(costs[256], k + 24 + 41 * 9, "segment cost")


def test_second_candidate_extends_reach():
    # Position 0: base 0's first counts 8, its second 12, base 2's second 6. The second only
    # takes lengths 9 to 12; 4 to 8 stay with the first.
    # Position 50: base 2's first and base 0's second both count 10, base 2 keeps every length.
    candidates = {
        0: ([(0, 16, 8)], [(0, 200, 12), (2, 48, 6)]),
        50: ([(2, 0, 10)], [(0, 8, 10)]),
    }
    trace, costs, ops = parse(candidates, 9, 24)
    expect(trace[7], copy_entry(0, 16, 8), "boundary 8")
    expect(trace[8], copy_entry(0, 200, 9), "boundary 9")
    expect(trace[11], copy_entry(0, 200, 12), "boundary 12")
    expect(trace[53], copy_entry(2, 0, 4), "boundary 54")
    expect(trace[59], copy_entry(2, 0, 10), "boundary 60")
    expect(ops, [copy_op(0, 0, 200, 12)] + literals(12, 49) + [copy_op(50, 2, 0, 10)] + literals(60, 255),
           "operations")
    expect(costs[256], 24 + 38 * 9 + 24 + 196 * 9, "segment cost")


def test_literal_run_across_copy():
    # L = 5, C = 24. The copy from 3 (5 bytes) loses boundary 7 to a literal (35 < 39) and wins
    # boundary 8 (39 < 40). The run goes on to 7 under the copy, the walk-back jumps it, and
    # the run restarts after 8. The copy from 20 (4 bytes) loses to the run (119 < 123).
    candidates = {
        3: ([(1, 0, 5)], []),
        20: ([(2, 64, 4)], []),
    }
    trace, costs, ops = parse(candidates, 5, 24)
    expect(trace[6], literal_entry(6, 7), "boundary 7")
    expect(trace[7], copy_entry(1, 0, 5), "boundary 8")
    expect(trace[8], literal_entry(8, 1), "boundary 9")
    expect(trace[23], literal_entry(23, 16), "boundary 24")
    expect(trace[255], literal_entry(255, 248), "boundary 256")
    expect(walk_back(trace), [1, 2, 3] + list(range(8, 257)), "marked boundaries")
    expect(ops, literals(0, 2) + [copy_op(3, 1, 0, 5)] + literals(8, 255), "operations")
    expect(costs[256], 39 + 248 * 5, "segment cost")


# Lanes and the whole job

def clamp_job():
    rng = random.Random(4)
    base0 = bytes(rng.randrange(0xD0) for _ in range(4096))
    windows = [base0[n:n + 4] for n in range(4093)]
    if len(set(windows)) != len(windows):
        raise AssertionError("precondition: base 0 repeats a 4-byte window")
    bases = [base0] + [bytes([0xDD]) * 4096] * 3
    target = bytearray([0xEE]) * 4096
    target[250:270] = base0[16:36]
    target[1100:1140] = base0[4072:4096] + base0[0:16]
    return bases, bytes(target)


def test_segment_end_clamp():
    bases, target = clamp_job()
    stored = {anchor for bucket in build_index(bases[0]).buckets for anchor, _ in bucket}
    if not {0, 2, 3, 509} <= stored:
        raise AssertionError("precondition: base 0 keeps anchors 0, 2, 3 and 509")

    # 250 + 6 is the segment end; 258 reaches 270 where the 0xEE filler starts.
    expect(lane_count(bases[0], 16, target, 250, 32), 6, "count at 250")
    expect(lane_count(bases[0], 24, target, 258, 32), 12, "count at 258")
    # Anchor 509 stops at the base end (24 bytes), though the target goes on with row 0.
    expect(lane_count(bases[0], 4072, target, 1100, 32), 24, "count at 1100")
    expect(lane_count(bases[0], 0, target, 1124, 32), 16, "count at 1124")
    expect(lane_count(bases[0], 0, target, 1124, 16), 16, "count at 1124 with MATCH_LEN 16")
    expect(lane_count(bases[0], 4072, target, 1100, 16), 16, "count at 1100 with MATCH_LEN 16")

    result = encode(bases, target, 9, 24, 32)
    expected = ([literal_op(n, 0xEE) for n in range(250)] + [copy_op(250, 0, 16, 6)]
                + [literal_op(256, target[256]), literal_op(257, target[257]), copy_op(258, 0, 24, 12)]
                + [literal_op(n, 0xEE) for n in range(270, 1100)]
                + [copy_op(1100, 0, 4072, 24), copy_op(1124, 0, 0, 16)]
                + [literal_op(n, 0xEE) for n in range(1140, 4096)])
    expect(result.ops, expected, "operations")
    words = result.stream_words()
    expect([n for n, word in enumerate(words) if word >> 64], [len(words) - 1], "ops_tlast")
    check_job(words, bases, target, 32)


def test_insert_policy():
    # Anchors 3, 7 and 9 hold 01 00 00 00 (bucket 158, tag 13), anchor 12 holds EA 00 00 00
    # (bucket 158, tag 45), anchors 20 and 21 hold 02 00 00 00 and EB 00 00 00 (bucket 60,
    # tags 27 and 59). Every other anchor is zero (bucket 0, tag 0).
    words = {3: 0x01, 7: 0x01, 9: 0x01, 12: 0xEA, 20: 0x02, 21: 0xEB}
    expect(hash_word(0xEA), (158, 45), "hash of EA 00 00 00")
    expect(hash_word(0xEB), (60, 59), "hash of EB 00 00 00")
    base = bytearray(4096)
    for anchor, word in words.items():
        base[8 * anchor:8 * anchor + 4] = word.to_bytes(4, "little")
    index = build_index(bytes(base))

    expect(index.buckets[0], [(0, 0), (1, 0)], "zero bucket")
    expect(index.buckets[158], [(3, 13), (7, 13)], "full bucket")
    expect(index.buckets[60], [(20, 27), (21, 59)], "bucket 60")
    expect(index.bucket_word(158), 0x81CD80CD, "bucket 158 word")
    # 506 zero anchors less the two kept, then anchors 9 and 12
    expect(index.dropped, 504 + 2, "dropped anchors")

    # Lookups: two candidates, none (tag differs), one from slot 1 only (it is the first)
    target = bytearray(4096)
    target[0:4] = (1).to_bytes(4, "little")
    target[8:12] = (0xEA).to_bytes(4, "little")
    target[16:20] = (0xEB).to_bytes(4, "little")
    target[4092:4096] = (1).to_bytes(4, "little")
    indexes = [index] * 4
    expect(position_matches(indexes, target, 0)[0], (3, 7), "window 01 00 00 00")
    expect(position_matches(indexes, target, 8)[0], (), "window EA 00 00 00")
    expect(position_matches(indexes, target, 16)[0], (21,), "window EB 00 00 00")
    expect(position_matches(indexes, target, 4092)[0], (3, 7), "position 4092")
    for position in (4093, 4094, 4095):
        expect(position_matches(indexes, target, position), ((), (), (), ()), f"position {position}")

    # Slot 1 alone gives a first candidate: position 16 copies from anchor 21 without a second.
    bases = [bytes(base)] * 4
    target = bytearray([0xEE]) * 4096
    target[16:48] = base[168:200]
    result = encode(bases, target, 9, 24, 32)
    expect(result.matches[16], ((21,),) * 4, "matches at 16")
    expect(result.ops, [literal_op(n, 0xEE) for n in range(16)] + [copy_op(16, 0, 168, 32)]
           + [literal_op(n, 0xEE) for n in range(48, 4096)], "operations")
    expect(result.dropped, 4 * 506, "dropped in the job")
    # Zero windows at 17 to 44 meet anchors 0 and 1, both tag 0, in every base
    expect(result.second_positions, 28, "second-candidate positions")
    expect(result.matches[17], ((0, 1),) * 4, "matches at 17")


# Cross-check of the parse's cost against a plain shortest path

def shortest(candidates, lit_weight, copy_weight):
    best = [0] + [None] * 256
    for boundary in range(256):
        step = best[boundary] + lit_weight
        if best[boundary + 1] is None or step < best[boundary + 1]:
            best[boundary + 1] = step
        first, second = candidates.get(boundary, ([], []))
        for _, _, count in first + second:
            for length in range(4, count + 1):
                cost = best[boundary] + copy_weight
                if best[boundary + length] is None or cost < best[boundary + length]:
                    best[boundary + length] = cost
    return best[256]


def test_costs_are_minimal():
    rng = random.Random(11)
    for trial in range(300):
        lit_weight = rng.randrange(256)
        copy_weight = rng.randrange(256)
        candidates = {}
        for position in rng.sample(range(256), rng.randrange(80)):
            room = min(32, 256 - position)
            firsts = [(base, 8 * rng.randrange(512), rng.randrange(room + 1))
                      for base in range(4) if rng.random() < 0.5]
            seconds = [(base, 8 * rng.randrange(512), rng.randrange(room + 1))
                       for base, _, _ in firsts if rng.random() < 0.3]
            candidates[position] = (firsts, seconds)
        trace, costs, ops = parse(candidates, lit_weight, copy_weight)
        expect(costs[256], shortest(candidates, lit_weight, copy_weight), f"trial {trial} cost")
        path_cost = sum(copy_weight if op >> 63 else lit_weight for op in ops)
        expect(path_cost, costs[256], f"trial {trial} path cost")


# Parity words, checks and poison (release 4.0)

def test_parity_words():
    slot = 1 << 15 | 3 << 6 | 13                       # anchor 3, tag 13: six ones
    other = 1 << 15 | 7 << 6 | 13                      # anchor 7: seven ones
    stale = 0x3_ABCD_1234
    expect(index_insert(stale, False, other, False), (other | 1 << 32, (0, 0)),
           "first insert writes slot 1 as 0 with parity 0")
    expect(index_insert(stale, False, slot, True), (slot | 1 << 32, (0, 0)), "first insert injected")

    # Slot 0 failing: counted, kept with its stored bit, the anchor goes to slot 1
    word, failures = index_insert(slot | 1 << 32, True, other, False)
    expect((word, failures), (slot | 1 << 32 | other << 16 | 1 << 33, (1, 0)),
           "second insert over a failing slot 0")
    expect(index_insert(slot, True, other, True)[0], slot | other << 16, "second insert injected")

    # Slot 1 empty but failing counts as used, so the anchor is dropped
    expect(index_insert(slot | 1 << 33, True, other, False), (None, (0, 1)), "failing empty slot 1")

    expect(trace_word(copy_entry(2, 0xFFF, 32), False), 0xC02FFF20, "copy entry, 15 ones")
    expect(trace_word(literal_entry(0x5A, 1), True), 0x15A, "literal entry injected")
    for flip in (Flip(TRACE_CLASS, 1, 200, 31, 15), Flip(BANK_CLASS, 7, 63, 276),
                 Flip(INDEX_CLASS, 3, 255, 33)):
        expect(Flip.from_word(flip.word()), flip, "flip word round trip")
    expect(Flip(TRACE_CLASS, 1, 0xAB, 17, 9).word(), 2 << 30 | 1 << 27 | 9 << 23 | 0xAB << 15 | 17 << 6,
           "flip word fields")
    expect([Injection(0x3F52).hits(kind, 5, 0x3F) for kind in range(3)], [False, True, False],
           "bank takes macro bits 2 to 0 and address bits 5 to 0")
    expect([Injection(0x3F57).hits(kind, 1, 0x3F) for kind in range(3)], [True, False, True],
           "index and trace take the low bits of macro 5")


def zero_anchor_job():
    # Base 0 holds 01 00 00 00 (bucket 158, tag 13) at anchors 3, 4 and 9 and zeros elsewhere;
    # target position 0 alone hashes to bucket 158.
    base = bytearray(4096)
    for anchor in (3, 4, 9):
        base[8 * anchor:8 * anchor + 4] = (1).to_bytes(4, "little")
    target = bytearray([0xEE]) * 4096
    target[0:4] = (1).to_bytes(4, "little")
    return [bytes(base)] + [bytes([0xDD]) * 4096] * 3, bytes(target)


def test_index_injection_and_forward():
    bases, target = zero_anchor_job()
    clean = encode(bases, target)
    expect(clean.matches[0], ((3, 4), (), (), ()), "matches at 0 without injection")

    # Beat 4 takes beat 3's word from the write register with slot 0's inverted bit, so
    # it fails once; beat 9 fails on both slots and is dropped; position 0 fails twice.
    result = encode(bases, target, inject=158 << 8 | 0x01)
    expect(result.parity_counts, [1 + 2 + 2, 0, 0], "counts")
    expect(result.parity_status, 0b001, "status")
    expect(result.matches[0], ((), (), (), ()), "matches at 0")
    expect(result.dropped_per_base[0], clean.dropped_per_base[0], "dropped anchors")
    expect(result.poisoned, 0, "poisoned operations")


def test_bank_used_halfwords():
    rng = random.Random(5)
    base = bytes(rng.randrange(256) for _ in range(4096))
    bases = [base] * 4

    def read(inject, offset, target_bytes, position):
        memories = Memories()
        load_banks(bases, Injection(inject), memories)
        target = bytearray(4096)
        target[position:position + len(target_bytes)] = target_bytes
        return lane_read(memories, 0, offset, bytes(target), position, 32)[:2]

    # Row 127 reads the even bank's wrapped word 0 and uses none of it
    expect(read(0x0002, 4064, base[4064:4096], 100), (32, False), "anchor 508, word 0 injected")
    expect(read(0x0002, 0, base[0:32], 100), (32, True), "anchor 0, word 0 injected")
    # Odd word 20 is row 41; anchor 160 (row 40, p mod 32 = 0) never reaches it
    expect(read(0x1412, 1280, base[1280:1312], 100), (32, False), "anchor 160, row 41 injected")
    # Anchor 161 reaches bytes 32 and 33 of the pair with a limit of 32, not with 24
    expect(read(0x1412, 1288, base[1288:1320], 100), (32, True), "anchor 161, limit 32")
    expect(read(0x1412, 1288, base[1288:1312], 232), (24, False), "anchor 161, limit 24")
    expect(read(0x1412, 1296, base[1296:1313], 239), (17, True), "anchor 162, limit 17")
    expect(read(0x1412, 1296, base[1296:1312], 240), (16, False), "anchor 162, limit 16")
    # A failing candidate gives nothing; a good word gives the count
    expect(read(0x1402, 1280, base[1280:1290], 100), (10, True), "anchor 160, row 40 injected")
    expect(read(0x0000, 1280, base[1280:1290], 100), (10, False), "no injection")


def test_bank_injection_in_a_job():
    # Clamp job: anchor 509 at 1100 reads wrapped word 0 unused and keeps its copy, anchor 0
    # at 1124 uses halfword 0 and loses its copy.
    bases, target = clamp_job()
    result = encode(bases, target, inject=0x0002)
    expect(result.parity_counts, [0, 1, 0], "counts")
    expect(result.parity_status, 0b010, "status")
    expect(copy_op(1100, 0, 4072, 24) in result.ops, True, "copy from anchor 509")
    expect([op for op in result.ops if (op >> 32) & 0xFFF == 1124], [literal_op(1124, target[1124])],
           "position 1124")
    expect(result.poisoned, 0, "poisoned operations")


def walk_trace():
    """Literal runs to boundary 20, copies of 4, 20 and 32 to boundary 76, then one literal run.

    The walk-back reads addresses 75, 43, 23 and 19; the forward pass reads 0 to 19, 23, 43
    and 75 to 255.
    """
    trace = [literal_entry(address, address + 1) for address in range(20)]
    trace += [copy_entry(1, 8 * address, 4) for address in range(20, 76)]
    trace += [literal_entry(address, address - 75) for address in range(76, 256)]
    trace[23] = copy_entry(1, 64, 4)
    trace[43] = copy_entry(2, 640, 20)
    trace[75] = copy_entry(3, 3200, 32)
    return trace


def emit(trace, flips=()):
    flips = [Flip(TRACE_CLASS, 0, address, bit, 0) for address, bit in flips]
    words = write_trace(0, trace, Injection(0), flips)
    counts = [0, 0, 0]
    ops, poisoned = emit_segment(0, words, trace[255], False, counts)
    return ops, counts[TRACE_CLASS], poisoned


CLEAN_WALK = (literals(0, 19) + [copy_op(20, 1, 64, 4), copy_op(24, 2, 640, 20), copy_op(44, 3, 3200, 32)]
              + literals(76, 255))


def poisoned(ops):
    return [POISON_FLAG | op for op in ops]


def test_walk_end_conditions():
    trace = walk_trace()
    expect(emit(trace), (CLEAN_WALK, 0, False), "clean segment")

    # Step of 0 at boundary 24: a copy of length 0 sent from its own address, then the marks
    ops, count, flag = emit(trace, [(23, 2)])
    expect(ops, poisoned([copy_op(24, 1, 64, 0)] + CLEAN_WALK[21:]), "step of 0")
    expect(count, 2, "the last walk read counted as a step and as an operation")

    # Copy of 20 + 128 at boundary 44 passes boundary 0: sent from its own address at 44 - 148
    ops, count, flag = emit(trace, [(43, 7)])
    expect(ops, poisoned([copy_op(152, 2, 640, 148)] + CLEAN_WALK[22:]), "copy past boundary 0")
    expect(count, 2, "copy past boundary 0, count")

    # Run 20 + 256 at boundary 20 passes boundary 0: the forward pass is unchanged
    ops, count, flag = emit(trace, [(19, 16)])
    expect((ops, count), (poisoned(CLEAN_WALK), 2), "run past boundary 0")


def test_poison_order():
    trace = walk_trace()
    at_100 = CLEAN_WALK.index(literal_op(100, 100))

    # A literal read only by the forward pass poisons its own operation and the later ones
    ops, count, flag = emit(trace, [(100, 0)])
    expect(count, 1, "forward read count")
    expect(ops, CLEAN_WALK[:at_100] + poisoned([literal_op(100, 101)] + CLEAN_WALK[at_100 + 1:]),
           "failing forward read")
    expect(flag, True, "job flag")

    # A failing walk step poisons every operation of the segment, and its entry is read
    # again as an operation
    expect(emit(trace, [(75, 30)]), (poisoned(CLEAN_WALK), 2, True), "failing walk step")

    # Bits 29 to 22 are not covered
    expect(emit(trace, [(75, 25)]), (CLEAN_WALK, 0, False), "uncovered bit")


def test_trace_injection_every_segment_of_its_macro():
    trace = walk_trace()
    for segment in range(16):
        words = write_trace(segment, trace, Injection(0x6404), [])
        failing = [address for address, word in enumerate(words) if bin(word & 0xC03FFFFF).count("1") & 1]
        expect(failing, [100] if segment % 2 == 0 else [], f"segment {segment}")


def test_no_setting_gives_the_rules():
    for bases, target in (clamp_job(), zero_anchor_job()):
        result = encode(bases, target)
        expect(result.ops, encode_rules(bases, target), "operations")
        expect((result.parity_errors, result.parity_status, result.poisoned), (0, 0, 0), "parity")


def main():
    tests = [(name, function) for name, function in globals().items()
             if name.startswith("test_") and callable(function)]
    failures = 0
    for name, function in tests:
        try:
            function()
            print(f"PASS {name}")
        except Exception:
            failures += 1
            print(f"FAIL {name}")
            traceback.print_exc(limit=1)
    print(f"{len(tests) - failures} of {len(tests)} passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
