#!/usr/bin/env python3
"""Rebuild DENC targets from their operation streams and check the streams' form."""

import argparse
import os
import sys
from dataclasses import dataclass

BASE_COUNT = 4
BASE_BYTES = 4096
TARGET_BYTES = 4096
SEGMENT_BYTES = 256
BEATS = 512
MIN_COPY = 4
COPY_FLAG = 1 << 63
POISON_FLAG = 1 << 62
TLAST_FLAG = 1 << 64
META_HEADER = 4
META_PER_JOB = 8
PARITY_PER_JOB = 8
MAX_FLIPS = 4

LITERAL_RESERVED = ((1 << 64) - 1) & ~((0xFFF << 32) | 0xFF)
COPY_RESERVED = ((1 << 63) - 1) & ~((0xFFF << 32) | (0x3 << 20) | (0xFFF << 8) | 0xFF)


class DecodeError(Exception):
    pass


# Decoding

def split_jobs(words):
    """Split a stream of (tlast << 64 | tdata) words into jobs at each ops_tlast."""
    jobs = []
    current = []
    for word in words:
        current.append(word)
        if word & TLAST_FLAG:
            jobs.append(current)
            current = []
    if current:
        raise DecodeError(f"{len(current)} operations after the last ops_tlast")
    return jobs


def decode_job(words, bases, match_len=32):
    """Rebuild one target. words carry ops_tlast in bit 64."""
    target = bytearray()
    last = len(words) - 1
    for number, word in enumerate(words):
        where = f"operation {number} ({word:017x})"
        data = word & ((1 << 64) - 1)
        position = (data >> 32) & 0xFFF
        if position != len(target):
            raise DecodeError(f"{where}: position {position}, expected {len(target)}")
        if bool(word & TLAST_FLAG) != (number == last):
            raise DecodeError(f"{where}: ops_tlast is {int(bool(word & TLAST_FLAG))}")

        if data & COPY_FLAG:
            if data & COPY_RESERVED:
                raise DecodeError(f"{where}: reserved copy bits set")
            length = data & 0xFF
            offset = (data >> 8) & 0xFFF
            base = (data >> 20) & 0x3
            if not MIN_COPY <= length <= match_len:
                raise DecodeError(f"{where}: copy length {length} outside 4 to {match_len}")
            if offset + length > BASE_BYTES:
                raise DecodeError(f"{where}: copy runs past the end of base {base}")
            if position // SEGMENT_BYTES != (position + length - 1) // SEGMENT_BYTES:
                raise DecodeError(f"{where}: copy crosses a segment end")
            target.extend(bases[base][offset:offset + length])
        else:
            if data & LITERAL_RESERVED:
                raise DecodeError(f"{where}: reserved literal bits set")
            target.append(data & 0xFF)

    if len(target) != TARGET_BYTES:
        raise DecodeError(f"stream covers {len(target)} bytes, not {TARGET_BYTES}")
    return bytes(target)


def check_framing(words):
    """ops_tlast on the last operation only, for a stream that need not rebuild its target."""
    for number, word in enumerate(words):
        if bool(word & TLAST_FLAG) != (number == len(words) - 1):
            last = int(bool(word & TLAST_FLAG))
            raise DecodeError(f"operation {number} ({word:017x}): ops_tlast is {last}")


def check_job(words, bases, target, match_len=32):
    rebuilt = decode_job(words, bases, match_len)
    if rebuilt != bytes(target):
        first = next(n for n in range(TARGET_BYTES) if rebuilt[n] != target[n])
        raise DecodeError(f"rebuilt target differs from byte {first} on")
    return rebuilt


# Case files

def read_hex(path):
    values = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.split("//", 1)[0].strip()
            if not text:
                continue
            try:
                values.append(int(text, 16))
            except ValueError:
                raise DecodeError(f"{path}:{number}: not a hex word: {text!r}") from None
    return values


@dataclass
class Case:
    jobs: int
    match_len: int
    lit_weights: list
    copy_weights: list
    meta: list
    bases: list
    targets: list
    ops: list


def unpack_bases(beats):
    bases = [bytearray() for _ in range(BASE_COUNT)]
    for beat in beats:
        for base in range(BASE_COUNT):
            bases[base].extend(((beat >> (64 * base)) & ((1 << 64) - 1)).to_bytes(8, "little"))
    return [bytes(base) for base in bases]


def unpack_target(beats):
    return b"".join(beat.to_bytes(8, "little") for beat in beats)


def read_case(prefix, ops_path=None):
    meta = read_hex(prefix + ".meta.hex")
    if len(meta) < META_HEADER:
        raise DecodeError(f"{prefix}.meta.hex is too short")
    jobs = meta[0]
    if len(meta) != META_HEADER + META_PER_JOB * jobs:
        raise DecodeError(f"{prefix}.meta.hex has {len(meta)} words for {jobs} jobs")
    base_beats = read_hex(prefix + ".bases.hex")
    target_beats = read_hex(prefix + ".target.hex")
    if len(base_beats) != BEATS * jobs or len(target_beats) != BEATS * jobs:
        raise DecodeError(f"{prefix}: base or target beats do not match {jobs} jobs")
    words = read_hex(ops_path or prefix + ".ops.hex")

    bases = [unpack_bases(base_beats[BEATS * job:BEATS * (job + 1)]) for job in range(jobs)]
    targets = [unpack_target(target_beats[BEATS * job:BEATS * (job + 1)]) for job in range(jobs)]
    per_job = [meta[META_HEADER + META_PER_JOB * job:META_HEADER + META_PER_JOB * (job + 1)]
               for job in range(jobs)]
    return Case(jobs, meta[3], [job_meta[6] for job_meta in per_job],
                [job_meta[7] for job_meta in per_job], meta, bases, targets, words)


@dataclass
class ParitySetting:
    inject: int
    flips: list
    errors: int
    status: int


def read_parity(prefix, jobs):
    """Settings and expected counts of a case's parity file, or None without one.

    Word 0 is the job count, then eight words a job: PARITY_INJECT, the number
    of flips, four flip words, the PARITY_ERRORS increment and the
    PARITY_STATUS bits.
    """
    path = prefix + ".parity.hex"
    if not os.path.exists(path):
        return None
    words = read_hex(path)
    if not words or words[0] != jobs or len(words) != 1 + PARITY_PER_JOB * jobs:
        raise DecodeError(f"{path} does not hold {jobs} jobs")
    settings = []
    for job in range(jobs):
        inject, count, *flips, errors, status = words[1 + PARITY_PER_JOB * job:1 + PARITY_PER_JOB * (job + 1)]
        if inject >> 16 or count > MAX_FLIPS or any(flips[count:]) or status >> 3:
            raise DecodeError(f"{path}: job {job} has a malformed word")
        settings.append(ParitySetting(inject, flips[:count], errors, status))
    return settings


def check_case(prefix, ops_path=None, report=print):
    """Decode every job of a case; returns the number of failing jobs.

    With a parity file, bit 62 is ignored, and a job with flipped bits is
    held only to its framing, since a flipped trace entry changes the stream.
    """
    case = read_case(prefix, ops_path)
    settings = read_parity(prefix, case.jobs)
    try:
        jobs = split_jobs(case.ops)
    except DecodeError as error:
        report(f"{prefix}: {error}")
        return max(case.jobs, 1)
    failures = 0
    if len(jobs) != case.jobs:
        report(f"{prefix}: {len(jobs)} jobs in the stream, {case.jobs} in the meta file")
        failures += 1
    for job, words in enumerate(jobs[:case.jobs]):
        meta = case.meta[META_HEADER + META_PER_JOB * job:]
        copies = sum(1 for word in words if word & COPY_FLAG)
        try:
            if settings and settings[job].flips:
                check_framing(words)
            else:
                plain = [word & ~POISON_FLAG for word in words] if settings else words
                check_job(plain, case.bases[job], case.targets[job], case.match_len)
            if (len(words), copies, len(words) - copies) != (meta[0], meta[2], meta[3]):
                raise DecodeError(f"counts {len(words)}/{copies}/{len(words) - copies} differ "
                                  f"from the meta file's {meta[0]}/{meta[2]}/{meta[3]}")
        except DecodeError as error:
            report(f"{prefix} job {job}: FAIL {error}")
            failures += 1
            continue
        report(f"{prefix} job {job}: ok, {len(words)} ops, {copies} copies")
    return failures


def main(argv=None):
    parser = argparse.ArgumentParser(description="Rebuild each job's target from its operations "
                                                 "and compare it with the case's target.")
    parser.add_argument("cases", nargs="+", help="case paths without suffix, e.g. tests/cases/workload")
    parser.add_argument("--ops", help="operation file to check in place of the case's own "
                                      "(one case only)")
    args = parser.parse_args(argv)
    if args.ops and len(args.cases) != 1:
        parser.error("--ops takes exactly one case")

    failures = 0
    for prefix in args.cases:
        for suffix in (".meta.hex", ".bases.hex", ".target.hex"):
            if not os.path.exists(prefix + suffix):
                print(f"{prefix}{suffix}: missing")
                return 1
        try:
            failures += check_case(prefix, args.ops)
        except (DecodeError, OSError) as error:
            print(f"{prefix}: FAIL {error}")
            failures += 1
    print("FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
