#!/usr/bin/env python3
"""Decode streams of the x265 encoder with the model and check where every segment ends.

The streams are encoded from the project's own pictures into a scratch folder,
so nothing but the encoder's version ties a result to this machine.
"""

import argparse
import os
import re
import shutil
import subprocess
import sys
import tempfile
import time
from dataclasses import dataclass, field

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import bitstream
import pictures
import syntax

TIME_LIMIT = 180.0

REC_CTU = 0x02
REC_SAO = 0x03
REC_CU = 0x04
REC_PU = 0x05
REC_TU = 0x09
REC_END_SUBSET = 0x0A
REC_END_SEGMENT = 0x0B
REC_ERROR = 0x3F


@dataclass
class Stream:
    name: str
    width: int
    height: int
    frames: int
    options: list
    bit_depth: int = 8
    fps: int = 30
    scene: dict = field(default_factory=dict)
    expect: tuple = ()


# Picture sizes that are not CTB multiples exercise the implicit splits at the
# right and bottom edges.
STREAMS = [
    Stream("ctb64_wpp_sao", 208, 120, 3,
           ["--preset", "medium", "--ctu", "64", "--min-cu-size", "8", "--wpp", "--sao",
            "--bframes", "1", "--b-adapt", "0", "--qp", "27"],
           expect=("ctb64", "wpp", "sao", "bi", "skip", "intra_nxn", "min_cu8")),
    Stream("ctb32_slices", 192, 128, 2,
           ["--preset", "medium", "--ctu", "32", "--min-cu-size", "16", "--rect", "--wpp", "--slices", "3",
            "--sao", "--bframes", "0", "--qp", "30"],
           expect=("ctb32", "slices", "wpp", "sao", "min_cu16_nx2n")),
    Stream("ctb16_no_wpp", 144, 96, 2,
           ["--preset", "medium", "--ctu", "16", "--min-cu-size", "8", "--no-wpp", "--max-merge", "1",
            "--bframes", "0", "--qp", "32"],
           expect=("ctb16", "merge", "merge_cand1")),
    Stream("amp_rect", 176, 112, 5,
           ["--preset", "slow", "--ctu", "32", "--rect", "--amp", "--bframes", "0", "--ref", "4",
            "--max-merge", "5", "--qp", "24"],
           scene={"noise": 1.0}, expect=("amp", "rect", "ref_idx2")),
    Stream("tskip_signhide", 160, 96, 2,
           ["--preset", "slow", "--ctu", "32", "--tskip", "--signhide", "--tu-intra-depth", "3",
            "--tu-inter-depth", "3", "--bframes", "0", "--qp", "22"],
           expect=("tskip", "sign_hiding")),
    Stream("cu_lossless", 128, 96, 2,
           ["--preset", "medium", "--ctu", "16", "--cu-lossless", "--no-sao", "--bframes", "0",
            "--qp", "4"],
           scene={"noise": 0.0, "detail": 0.5}, expect=("lossless",)),
    Stream("aq_qp_delta", 192, 112, 3,
           ["--preset", "medium", "--ctu", "32", "--aq-mode", "2", "--aq-strength", "2.0",
            "--qg-size", "16", "--bframes", "1", "--b-adapt", "0", "--crf", "26"],
           expect=("qp_delta", "bi")),
    Stream("b_pyramid_tu", 160, 96, 4,
           ["--preset", "slow", "--ctu", "64", "--bframes", "2", "--b-adapt", "0", "--b-pyramid",
            "--ref", "3", "--weightb", "--max-tu-size", "16", "--tu-intra-depth", "4",
            "--tu-inter-depth", "4", "--max-merge", "4", "--qp", "28"],
           expect=("bi", "merge", "deep_tu")),
    Stream("main10", 176, 96, 3,
           ["--preset", "medium", "--ctu", "32", "--output-depth", "10", "--sao", "--aq-mode", "1",
            "--bframes", "1", "--b-adapt", "0", "--crf", "22"],
           bit_depth=10, expect=("main10", "sao", "qp_delta", "bi")),
    Stream("ctb16_min8_tskip", 112, 80, 2,
           ["--preset", "slower", "--ctu", "16", "--min-cu-size", "8", "--max-tu-size", "4",
            "--tskip", "--no-signhide", "--cu-lossless", "--bframes", "0", "--qp", "18"],
           expect=("ctb16", "min_cu8", "tskip", "intra_nxn")),
]


# ENCODER

def x265_version():
    if shutil.which("x265") is None:
        raise RuntimeError("x265 is not installed (Debian package x265)")
    result = subprocess.run(["x265", "--version"], capture_output=True, text=True)
    text = result.stdout + result.stderr
    match = re.search(r"HEVC encoder version (\S+)", text)
    if not match:
        raise RuntimeError("x265 --version gave no version line")
    depths = re.search(r"(\d+bit(?:\+\d+bit)*)", text)
    return match.group(1), depths.group(1) if depths else "unknown depths"


def encode(stream, folder):
    """Write the stream's pictures and encode them; return the Annex B bytes."""
    raw = os.path.join(folder, stream.name + ".yuv")
    output = os.path.join(folder, stream.name + ".hevc")
    frames = pictures.sequence(stream.width, stream.height, stream.frames, stream.bit_depth, **stream.scene)
    pictures.write_yuv(raw, frames, stream.bit_depth)

    # Two worker threads at most, and no informational SEI in the stream
    command = ["x265", "--input", raw, "--input-res", f"{stream.width}x{stream.height}",
               "--input-csp", "i420", "--input-depth", str(stream.bit_depth), "--fps", str(stream.fps),
               "--frames", str(stream.frames), "--frame-threads", "1", "--pools", "2",
               "--lookahead-slices", "0", "--no-info", "--log-level", "error"]
    command += stream.options + ["--output", output]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        raise RuntimeError(f"x265 failed: {(result.stderr or result.stdout).strip()[-300:]}")
    with open(output, "rb") as handle:
        return handle.read()


# CHECKS

def trailing_problem(rbsp, end_position):
    """Describe what is wrong with the data after the stop bit, or return None."""
    if end_position is None:
        return "decoder gave no end position"
    if end_position <= 0 or end_position > 8 * len(rbsp):
        return f"end position {end_position} outside the {8 * len(rbsp)} data bits"
    stop = end_position - 1
    if not (rbsp[stop >> 3] >> (7 - (stop & 7))) & 1:
        return f"bit {stop} before the end position is not the rbsp_stop_one_bit"
    if end_position & 7:
        tail_bits = rbsp[stop >> 3] & ((1 << (7 - (stop & 7))) - 1)
        if tail_bits:
            return f"nonzero rbsp_alignment_zero_bit after bit {stop}"
    rest = rbsp[(end_position + 7) >> 3:]
    if len(rest) % 2 or any(rest):
        return f"{len(rest)} bytes after the trailing bits are not cabac_zero_words"
    return None


def record_type(record):
    return record >> 58


def check_segments(segments, results):
    """Problems of the decoded segments, as lines of text.

    A segment must end in END_SEGMENT with only trailing bits and
    cabac_zero_words after the stop bit, cover exactly the CTUs up to the next
    segment, and start its subsets where the entry points say.
    """
    problems = []
    first_addresses = [(segment.params[1] >> 38) & 0x3FFFF for segment in segments]
    for index, (segment, result) in enumerate(zip(segments, results)):
        label = f"picture {segment.picture} segment at CTB {first_addresses[index]}"
        records = result["records"]
        if not records:
            problems.append(f"{label}: no records")
            continue
        last_record, last_flag = records[-1]
        if record_type(last_record) == REC_ERROR:
            causes = (last_record >> 54) & 0xF
            where = (last_record >> 36) & 0x3FFFF
            problems.append(f"{label}: ERROR record, causes {causes:#x} at CTB {where}")
            continue
        if record_type(last_record) != REC_END_SEGMENT or not last_flag:
            problems.append(f"{label}: last record is type {record_type(last_record):#04x}, not END_SEGMENT")
            continue

        problem = trailing_problem(segment.rbsp_data, result["end_position"])
        if problem:
            problems.append(f"{label}: {problem}")

        width_ctbs = -(-segment.width >> segment.log2_ctb)
        height_ctbs = -(-segment.height >> segment.log2_ctb)
        same_picture = index + 1 < len(segments) and segments[index + 1].picture == segment.picture
        expected_last = first_addresses[index + 1] - 1 if same_picture else width_ctbs * height_ctbs - 1
        last_ctb = (last_record >> 40) & 0x3FFFF
        if last_ctb != expected_last:
            problems.append(f"{label}: ends at CTB {last_ctb}, next segment needs {expected_last}")
        ctus = sum(1 for record, _ in records if record_type(record) == REC_CTU)
        if ctus != expected_last - first_addresses[index] + 1:
            problems.append(f"{label}: {ctus} CTU records for {expected_last - first_addresses[index] + 1} CTUs")

        subsets = sum(1 for record, _ in records if record_type(record) == REC_END_SUBSET)
        if subsets != len(segment.header.entry_points):
            problems.append(f"{label}: {subsets} subset ends for {len(segment.header.entry_points)} entry points")
        else:
            expected = entry_point_offsets(segment)
            if list(result["subset_ends"]) != expected:
                problems.append(f"{label}: subsets start at RBSP bytes {list(result['subset_ends'])}, "
                                f"entry points give {expected}")
    return problems


def entry_point_offsets(segment):
    """RBSP byte offsets of the subset starts given by the entry points.

    Entry point offsets count the emulation prevention bytes of the slice data,
    so each is converted by the bytes removed before it.
    """
    _, removed = bitstream.remove_emulation_prevention(segment.data)
    starts = []
    position = 0
    for size in segment.header.entry_points:
        position += size
        starts.append(position - sum(1 for offset in removed if offset < position))
    return starts


def scan_order(scan_index):
    """Positions (x, y) of a 4x4 sub-block in scan order: diagonal, horizontal, vertical."""
    if scan_index == 1:
        return [(x, y) for y in range(4) for x in range(4)]
    if scan_index == 2:
        return [(x, y) for x in range(4) for y in range(4)]
    return [(x, diagonal - x) for diagonal in range(7) for x in range(diagonal + 1) if x < 4 and diagonal - x < 4]


def hidden_sign(beats, scan_index):
    """True when a sub-block of two beats spans more than three scan positions."""
    levels = {}
    for half, data in beats:
        for i in range(8):
            levels[(i % 4, 2 * half + i // 4)] = (data >> (16 * i)) & 0xFFFF
    positions = [n for n, where in enumerate(scan_order(scan_index)) if levels[where]]
    return bool(positions) and positions[-1] - positions[0] > 3


def features(segments, results):
    """Coding tools seen in the decoded records and coefficient beats."""
    seen = set()
    for segment, result in zip(segments, results):
        sequence = segment.params[2]
        header = segment.header
        seen.add(f"ctb{1 << segment.log2_ctb}")
        if header.slice_type != bitstream.SLICE_I and header.max_num_merge_cand == 1:
            seen.add("merge_cand1")
        if header.mvd_l1_zero:
            seen.add("mvd_l1_zero")
        if header.cabac_init:
            seen.add("cabac_init")
        if (sequence >> 25) & 0xF == 10:
            seen.add("main10")
        if header.entry_points and (sequence >> 14) & 1:
            seen.add("wpp")
        if not header.first_in_pic and not header.dependent:
            seen.add("slices")

        for record, _ in result["records"]:
            kind = record_type(record)
            if kind == REC_SAO and (record >> 52) & 3:
                seen.add("sao")
            elif kind == REC_CU:
                part_mode = (record >> 23) & 7
                intra = (record >> 26) & 1
                if (record >> 29) & 7 == 3:
                    seen.add("min_cu8")
                if (record >> 28) & 1:
                    seen.add("lossless")
                if (record >> 27) & 1:
                    seen.add("skip")
                if intra and part_mode == 3:
                    seen.add("intra_nxn")
                if not intra and part_mode in (1, 2):
                    seen.add("rect")
                    if part_mode == 2 and (record >> 29) & 7 == 4 and (sequence >> 57) & 7 == 4:
                        seen.add("min_cu16_nx2n")
                if not intra and part_mode >= 4:
                    seen.add("amp")
            elif kind == REC_PU:
                if (record >> 55) & 1:
                    seen.add("merge")
                elif (record >> 50) & 3 == 2:
                    seen.add("bi")
                if (record >> 46) & 15 >= 2 or (record >> 42) & 15 >= 2:
                    seen.add("ref_idx2")
            elif kind == REC_TU:
                if (record >> 22) & 1 and (record >> 15) & 0x7F:
                    seen.add("qp_delta")
                if (record >> 26) & 7 >= 3:
                    seen.add("deep_tu")

        sign_hiding = (sequence >> 20) & 1
        pending = []
        for info, data in result["beats"]:
            if (info >> 33) & 1:
                seen.add("tskip")
            pending.append(((info >> 41) & 1, data))
            if len(pending) == 2:
                if sign_hiding and not (info >> 34) & 1 and hidden_sign(pending, (info >> 31) & 3):
                    seen.add("sign_hiding")
                pending = []
    return seen


def stream_summary(segments, results):
    slice_types = "".join("BPI"[segment.header.slice_type] for segment in segments
                          if segment.header.first_in_pic)
    records = [record for result in results for record, _ in result["records"]]
    ctus = sum(1 for record in records if record_type(record) == REC_CTU)
    bins = sum(result["stats"].total for result in results)
    tools = " ".join(sorted(features(segments, results)))
    return f"pictures {slice_types}, {len(segments)} segments, {ctus} CTUs, {bins} bins, tools {tools}"


def run(selected, folder, verbose):
    failures = 0
    for stream in selected:
        try:
            data = encode(stream, folder)
            segments = bitstream.parse_stream(data)
            results = syntax.decode_for_check(segments)
            problems = check_segments(segments, results)
            missing = [name for name in stream.expect if name not in features(segments, results)]
            if missing:
                problems.append(f"coding tools not used by the stream: {', '.join(missing)}")
            summary = stream_summary(segments, results)
        except Exception as error:
            problems = [f"{type(error).__name__}: {error}"]
            summary = ""
        if problems:
            failures += 1
            more = f" (and {len(problems) - 1} more)" if len(problems) > 1 else ""
            print(f"FAIL {stream.name}: {problems[0]}{more}")
            for problem in problems[1:] if verbose else []:
                print(f"  {problem}")
        else:
            print(f"PASS {stream.name}: {summary}")
        sys.stdout.flush()
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--keep", metavar="FOLDER", help="write the pictures and streams here and keep them")
    parser.add_argument("--only", metavar="NAME", action="append", help="check only the named stream")
    parser.add_argument("--verbose", action="store_true", help="print every problem of a failing stream")
    args = parser.parse_args()

    start = time.monotonic()
    try:
        version, depths = x265_version()
    except RuntimeError as error:
        print(f"FAIL x265: {error}")
        return 1
    print(f"x265 {version} ({depths})")

    selected = [stream for stream in STREAMS if not args.only or stream.name in args.only]
    if args.only and len(selected) != len(args.only):
        print(f"FAIL unknown stream name in {args.only}")
        return 1

    if args.keep:
        os.makedirs(args.keep, exist_ok=True)
        failures = run(selected, args.keep, args.verbose)
    else:
        with tempfile.TemporaryDirectory(prefix="x265_check_") as folder:
            failures = run(selected, folder, args.verbose)

    passed = len(selected) - failures
    elapsed = time.monotonic() - start
    if elapsed > TIME_LIMIT:
        print(f"FAIL time: {elapsed:.0f} s, above the {TIME_LIMIT:.0f} s limit")
        failures += 1
    print(f"{passed} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
