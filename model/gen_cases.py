import argparse
import os
import sys
from collections import Counter
from dataclasses import replace

import cabac
import vectors
from encoder import PRED_BI, PRED_L0, PRED_L1, Generator, PictureSpec, SegmentSpec
from params import (PARAM_ADDRESS, PARAM_SEQUENCE, PARAM_TILE_COLUMNS, PARAM_TILE_ROWS, REC_CU, REC_PU, SLICE_B,
                    SLICE_I, SLICE_P, AddressParams, SequenceParams, SliceParams, segment_words)

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES_FOLDER = os.path.join(ROOT, "tests", "cases")
CASE_BIN_LIMIT = 100_000
TOTAL_BIN_LIMIT = 400_000


def slice_params(slice_type, qp, **fields):
    return SliceParams(slice_type=slice_type, slice_qp=qp, **fields)


def picture(generator, width, height, ctb_log2, sequence, layout):
    """Generate one picture; layout lists (first CTU, CTU count, dependent, slice parameters, zero words)."""
    segments = []
    for entry in layout:
        first, count, dependent, slice_fields = entry[:4]
        zero_words = entry[4] if len(entry) > 4 else 0
        segments.append(SegmentSpec(first, count, dependent, slice_fields, zero_words))
    return generator.picture(PictureSpec(width, height, ctb_log2, sequence, segments))


# 32x32 luma blocks with every one of their 64 sub-blocks coded, one a CU
FULL_LUMA32 = (5, 0, 31, 31)
DC_LUMA32 = (5, 0, 0, 0)
FULL_BLOCK_KNOBS = dict(csbf=1.0, cbf_luma=1.0, cbf_chroma=0.0, dc_only=0.0, intra_nxn=0.0)
FULL_BLOCK_SEQUENCE = SequenceParams(log2_min_cb=5, log2_min_tb=2, log2_max_tb=5, max_depth_inter=0,
                                     max_depth_intra=0, sign_data_hiding_enabled_flag=1)


# CASES

def case_intra():
    generator = Generator(1101, dict(huge_level=0.01, large_level=0.05, pcm=0.15, tq_bypass=0.15))
    sequence_a = SequenceParams(log2_min_cb=3, log2_min_tb=2, log2_max_tb=5, max_depth_inter=1, max_depth_intra=2,
                                pcm_enabled_flag=1, log2_min_pcm=3, log2_max_pcm=4,
                                sign_data_hiding_enabled_flag=1, cu_qp_delta_enabled_flag=1,
                                diff_cu_qp_delta_depth=1, transform_skip_enabled_flag=1,
                                transquant_bypass_enabled_flag=1)
    first = picture(generator, 200, 136, 5, sequence_a, [
        (0, 18, 0, slice_params(SLICE_I, 30, slice_sao_luma_flag=1, slice_sao_chroma_flag=1)),
        (18, 17, 0, slice_params(SLICE_I, 22, slice_sao_luma_flag=1)),
    ])
    sequence_b = SequenceParams(log2_min_cb=3, log2_min_tb=2, log2_max_tb=4, max_depth_inter=0, max_depth_intra=1,
                                transform_skip_enabled_flag=1)
    second = picture(generator, 128, 72, 4, sequence_b, [
        (0, 40, 0, slice_params(SLICE_I, 37, slice_sao_chroma_flag=1)),
    ])

    # Largest transforms below the CU size, so that splits are inferred below depth 0
    chain_knobs = dict(split_cu=0.3, split_tu=0.5, cbf_luma=0.35, cbf_chroma=0.5, dc_only=0.4)
    sequence_c = SequenceParams(log2_min_cb=3, log2_min_tb=2, log2_max_tb=3, max_depth_inter=1, max_depth_intra=3)
    third = picture(Generator(1102, chain_knobs), 64, 64, 5, sequence_c, [
        (0, 4, 0, slice_params(SLICE_I, 32)),
    ])
    sequence_d = replace(sequence_c, log2_max_tb=4, max_depth_intra=1, sign_data_hiding_enabled_flag=1)
    fourth = picture(Generator(1103, chain_knobs), 128, 64, 6, sequence_d, [
        (0, 2, 0, slice_params(SLICE_I, 34, slice_sao_luma_flag=1)),
    ])
    sequence_e = replace(sequence_c, log2_min_cb=4, log2_max_tb=2, max_depth_intra=0)
    fifth = picture(Generator(1106, dict(chain_knobs, split_cu=0.4, cbf_luma=0.2)), 128, 64, 6, sequence_e, [
        (0, 2, 0, slice_params(SLICE_I, 36)),
    ])
    sequence_f = replace(sequence_c, log2_max_tb=2, max_depth_intra=1, transform_skip_enabled_flag=1)
    sixth = picture(Generator(1107, dict(chain_knobs, cbf_luma=0.25)), 64, 32, 5, sequence_f, [
        (0, 2, 0, slice_params(SLICE_I, 29)),
    ])
    return first + second + third + fourth + fifth + sixth


def case_inter():
    generator = Generator(1202, dict(huge_level=0.006, large_level=0.03, mvd_large=0.06, split_cu=0.55))
    sequence_a = SequenceParams(log2_min_cb=3, log2_min_tb=2, log2_max_tb=5, max_depth_inter=2, max_depth_intra=1,
                                amp_enabled_flag=1, sign_data_hiding_enabled_flag=1, cu_qp_delta_enabled_flag=1,
                                diff_cu_qp_delta_depth=2, transform_skip_enabled_flag=1)
    first = picture(generator, 256, 144, 6, sequence_a, [
        (0, 6, 0, slice_params(SLICE_B, 32, slice_sao_luma_flag=1, slice_sao_chroma_flag=1,
                               num_ref_idx_l0_active_minus1=3, num_ref_idx_l1_active_minus1=2,
                               max_num_merge_cand=5)),
        (6, 6, 0, slice_params(SLICE_P, 28, num_ref_idx_l0_active_minus1=1, max_num_merge_cand=2)),
    ])
    sequence_b = SequenceParams(log2_min_cb=4, log2_min_tb=2, log2_max_tb=4, max_depth_inter=0, max_depth_intra=1,
                                amp_enabled_flag=1, transquant_bypass_enabled_flag=1)
    second = picture(generator, 192, 112, 5, sequence_b, [
        (0, 24, 0, slice_params(SLICE_P, 33, cabac_init_flag=1, max_num_merge_cand=1, slice_sao_luma_flag=1)),
    ])
    sequence_c = SequenceParams(log2_min_cb=3, log2_min_tb=2, log2_max_tb=3, max_depth_inter=1, max_depth_intra=0,
                                sign_data_hiding_enabled_flag=1)
    third = picture(generator, 128, 96, 4, sequence_c, [
        (0, 48, 0, slice_params(SLICE_B, 40, cabac_init_flag=1, mvd_l1_zero_flag=1, max_num_merge_cand=3,
                                num_ref_idx_l0_active_minus1=1, num_ref_idx_l1_active_minus1=4)),
    ])

    # Slices with MaxNumMergeCand 1 after slices whose merged PUs have a merge_idx above 0
    sequence_merge = SequenceParams(log2_min_cb=3, log2_min_tb=2, log2_max_tb=4, max_depth_inter=1, max_depth_intra=1)

    def merge_picture(seed):
        return picture(Generator(seed, dict(skip=0.5, merge=0.6)), 64, 32, 4, sequence_merge, [
            (0, 3, 0, slice_params(SLICE_P, 30, cabac_init_flag=1, max_num_merge_cand=5)),
            (3, 2, 0, slice_params(SLICE_P, 24, cabac_init_flag=1, slice_sao_luma_flag=1, max_num_merge_cand=1)),
            (5, 1, 0, slice_params(SLICE_B, 31, max_num_merge_cand=4, num_ref_idx_l1_active_minus1=1)),
            (6, 2, 0, slice_params(SLICE_B, 33, max_num_merge_cand=1, num_ref_idx_l0_active_minus1=2)),
        ])

    merge_first = merge_picture(1214)
    merge_last = merge_picture(1213)

    # Largest transforms below the CU size, so that splits are inferred below depth 0 in inter and intra CUs
    chain_knobs = dict(split_cu=0.35, split_tu=0.5, cbf_luma=0.3, cbf_chroma=0.5, dc_only=0.4, skip=0.15, merge=0.3,
                       intra=0.15)
    sequence_d = SequenceParams(log2_min_cb=3, log2_min_tb=2, log2_max_tb=3, max_depth_inter=1, max_depth_intra=1,
                                amp_enabled_flag=1)
    fourth = picture(Generator(1211, chain_knobs), 128, 64, 6, sequence_d, [
        (0, 2, 0, slice_params(SLICE_P, 30, max_num_merge_cand=3, num_ref_idx_l0_active_minus1=2)),
    ])
    sequence_e = replace(sequence_d, log2_max_tb=2, max_depth_inter=0, amp_enabled_flag=0)
    fifth = picture(Generator(1212, chain_knobs), 128, 64, 6, sequence_e, [
        (0, 2, 0, slice_params(SLICE_B, 32, max_num_merge_cand=2, num_ref_idx_l0_active_minus1=1,
                               num_ref_idx_l1_active_minus1=1)),
    ])
    sequence_f = replace(sequence_d, log2_min_cb=4, max_depth_inter=2)
    sixth = picture(Generator(1205, chain_knobs), 64, 64, 5, sequence_f, [
        (0, 4, 0, slice_params(SLICE_B, 35, cabac_init_flag=1, max_num_merge_cand=5)),
    ])

    for merged in (merge_first, merge_last):
        if merge_after_nonzero(merged) != [1, 0]:
            raise RuntimeError("inter case: the slices with MaxNumMergeCand 1 do not start as the case needs")
    return merge_first + first + second + third + fourth + fifth + sixth + merge_last


def merge_after_nonzero(segments):
    """cu_skip_flag of the first merged PU of each slice with MaxNumMergeCand 1 that follows, in stream order,
    a merged PU whose merge_idx is above 0."""
    skips = []
    last_index = 0
    for segment in segments:
        waiting = SliceParams.from_word(segment.words[0]).max_num_merge_cand == 1
        skip = 0
        for record, _ in segment.records:
            kind = record >> 58
            if kind == REC_CU:
                skip = record >> 27 & 1
            elif kind == REC_PU and record >> 55 & 1:
                if waiting and last_index:
                    skips.append(skip)
                waiting = False
                last_index = record >> 52 & 7
    return skips


def case_wpp_dependent():
    generator = Generator(1303, dict(split_cu=0.4))
    sequence = SequenceParams(log2_min_cb=3, log2_min_tb=2, log2_max_tb=4, max_depth_inter=1, max_depth_intra=1,
                              sign_data_hiding_enabled_flag=1, entropy_coding_sync_enabled_flag=1,
                              dependent_slice_segments_enabled_flag=1)
    # Rows of ten CTBs: slices that start inside a row end in that row, as WPP requires
    first = picture(generator, 160, 96, 4, sequence, [
        (0, 13, 0, slice_params(SLICE_P, 30, slice_sao_luma_flag=1, slice_sao_chroma_flag=1)),
        (13, 7, 1, None),
        (20, 15, 1, None),
        (35, 5, 0, slice_params(SLICE_B, 35, slice_sao_chroma_flag=1)),
        (40, 10, 0, slice_params(SLICE_I, 27)),
        (50, 10, 1, None),
    ])
    # One CTB wide: the above-right CTB never exists, so every row start initializes
    narrow = replace(sequence, log2_max_tb=5, max_depth_intra=2)
    second = picture(generator, 64, 192, 6, narrow, [
        (0, 1, 0, slice_params(SLICE_I, 32)),
        (1, 1, 1, None),
        (2, 1, 1, None),
    ])
    plain = replace(sequence, dependent_slice_segments_enabled_flag=0, log2_max_tb=5)
    third = picture(generator, 96, 64, 5, plain, [
        (0, 6, 0, slice_params(SLICE_B, 31, slice_sao_luma_flag=1, max_num_merge_cand=4)),
    ])
    return first + second + third


def case_tiles():
    generator = Generator(1404, dict(split_cu=0.45))
    sequence_a = SequenceParams(log2_min_cb=3, log2_min_tb=2, log2_max_tb=5, max_depth_inter=1, max_depth_intra=1,
                                tiles_enabled_flag=1, dependent_slice_segments_enabled_flag=1,
                                column_starts=[0, 1, 4, 8], row_starts=[0, 2, 3])
    first = picture(generator, 320, 192, 5, sequence_a, [
        (0, 20, 0, slice_params(SLICE_I, 30, slice_sao_luma_flag=1, slice_sao_chroma_flag=1)),
        (20, 1, 0, slice_params(SLICE_P, 31, slice_sao_luma_flag=1)),
        (21, 2, 0, slice_params(SLICE_P, 29)),
        (23, 1, 0, slice_params(SLICE_B, 33, slice_sao_chroma_flag=1)),
        (24, 4, 0, slice_params(SLICE_P, 26, slice_sao_luma_flag=1, slice_sao_chroma_flag=1)),
        (28, 2, 1, None),
        (30, 3, 0, slice_params(SLICE_B, 34, max_num_merge_cand=3)),
        (33, 9, 1, None),
        (42, 6, 1, None),
        (48, 6, 1, None),
        (54, 6, 1, None),
    ])
    sequence_b = replace(sequence_a, entropy_coding_sync_enabled_flag=1, column_starts=[0, 1, 5],
                         row_starts=[0, 2])
    second = picture(generator, 256, 160, 5, sequence_b, [
        (0, 16, 0, slice_params(SLICE_P, 30, slice_sao_luma_flag=1)),
        (16, 3, 1, None),
        (19, 21, 1, None),
    ])
    return first + second


def case_main10_pcm():
    generator = Generator(1505, dict(pcm=0.45, qp_delta_extreme=0.3, sao_max_offset=0.3, huge_level=0.01))
    sequence_a = SequenceParams(log2_min_cb=3, log2_min_tb=2, log2_max_tb=5, max_depth_inter=1, max_depth_intra=1,
                                pcm_enabled_flag=1, log2_min_pcm=3, log2_max_pcm=5, pcm_bit_depth_luma=10,
                                pcm_bit_depth_chroma=10, bit_depth_luma=10, bit_depth_chroma=10,
                                cu_qp_delta_enabled_flag=1, transquant_bypass_enabled_flag=1)
    first = picture(generator, 128, 96, 5, sequence_a, [
        (0, 12, 0, slice_params(SLICE_I, -12, slice_sao_luma_flag=1, slice_sao_chroma_flag=1)),
    ])
    sequence_b = replace(sequence_a, log2_max_pcm=4, pcm_bit_depth_luma=8, pcm_bit_depth_chroma=5,
                         bit_depth_chroma=8, transform_skip_enabled_flag=1, sign_data_hiding_enabled_flag=1)
    second = picture(generator, 96, 64, 4, sequence_b, [
        (0, 24, 0, slice_params(SLICE_P, 20, slice_sao_luma_flag=1, slice_sao_chroma_flag=1)),
    ])
    sequence_c = replace(sequence_a, log2_min_pcm=5, log2_max_pcm=5, pcm_bit_depth_luma=8, pcm_bit_depth_chroma=8,
                         bit_depth_luma=8, bit_depth_chroma=8)
    third = picture(Generator(1506, dict(pcm=0.6, split_cu=0.3)), 64, 64, 6, sequence_c, [
        (0, 1, 0, slice_params(SLICE_I, 34)),
    ])
    return first + second + third


def case_dc32():
    generator = Generator(1606, dict(dc_only=1.0, cbf_luma=0.9, cbf_chroma=0.8, tq_bypass=0.1, intra_nxn=0.0))
    sequence = SequenceParams(log2_min_cb=5, log2_min_tb=2, log2_max_tb=5, max_depth_inter=0, max_depth_intra=0,
                              transquant_bypass_enabled_flag=1)
    pictures = []
    for qp in (26, 38):
        pictures += picture(generator, 416, 224, 5, sequence, [(0, 91, 0, slice_params(SLICE_I, qp))])

    # Blocks of 129 FIFO entries each, mostly back to back, with DC-only blocks between
    targets = [FULL_LUMA32, FULL_LUMA32, DC_LUMA32, FULL_LUMA32, FULL_LUMA32, FULL_LUMA32, DC_LUMA32, FULL_LUMA32]
    full = Generator(1607, dict(FULL_BLOCK_KNOBS, last_targets=targets))
    pictures += picture(full, 128, 64, 5, FULL_BLOCK_SEQUENCE, [(0, 8, 0, slice_params(SLICE_I, 30))])
    return pictures


def case_last_suffix():
    targets = [(5, 0, i, (7 * i + 3) % 32) for i in range(32)]
    targets += [(4, 1, i % 16, (5 * i + 2) % 16) for i in range(32)]
    generator = Generator(1707, dict(last_targets=targets, cbf_luma=1.0, cbf_chroma=1.0, sig=0.15, csbf=0.1,
                                     dc_only=0.0, intra_nxn=0.0))
    sequence = SequenceParams(log2_min_cb=5, log2_min_tb=2, log2_max_tb=5, max_depth_inter=0, max_depth_intra=0,
                              sign_data_hiding_enabled_flag=1)
    return picture(generator, 256, 128, 5, sequence, [(0, 32, 0, slice_params(SLICE_I, 32))])


def case_resolution():
    generator = Generator(1808)
    sequence_a = SequenceParams(log2_min_cb=3, log2_min_tb=2, log2_max_tb=4, max_depth_inter=1, max_depth_intra=1)
    first = picture(generator, 96, 64, 4, sequence_a, [(0, 24, 0, slice_params(SLICE_I, 30, slice_sao_luma_flag=1))])
    sequence_b = replace(sequence_a, log2_max_tb=5, amp_enabled_flag=1)
    second = picture(generator, 208, 120, 6, sequence_b, [
        (0, 4, 0, slice_params(SLICE_P, 29, slice_sao_chroma_flag=1)),
        (4, 4, 0, slice_params(SLICE_P, 31)),
    ])
    # The full 8,192-sample width at CTB 16 gives 512 CTB columns, and the second slice wraps past the last one.
    # Mostly skipped CUs keep the 1,024 CTUs short.
    wide = Generator(1818, dict(skip=0.95, split_cu=0.05, intra=0.02))
    third = picture(wide, 8192, 32, 4, sequence_a, [
        (0, 509, 0, slice_params(SLICE_P, 32, max_num_merge_cand=1)),
        (509, 515, 0, slice_params(SLICE_P, 34, max_num_merge_cand=1)),
    ])
    return first + second + third


def case_short():
    generator = Generator(1909)
    sequence = SequenceParams(log2_min_cb=3, log2_min_tb=2, log2_max_tb=4, max_depth_inter=1, max_depth_intra=1)
    return picture(generator, 64, 64, 4, sequence, [
        (0, 5, 0, slice_params(SLICE_I, 30)),
        (5, 6, 0, slice_params(SLICE_P, 31, slice_sao_luma_flag=1)),
        (11, 5, 0, slice_params(SLICE_B, 32, max_num_merge_cand=2)),
    ])


# ERROR CASE

def robust(segments):
    """The outputs do not depend on how bypass bins are grouped for the error checks."""
    first, _, _ = vectors.decode_case(segments)
    second, _, _ = vectors.decode_case(segments, check_bypass_runs=True)
    return all(a.records == b.records and a.beats == b.beats for a, b in zip(first, second))


def truncate(segment, length, complete):
    return replace(segment, data=segment.data[:length], complete=complete)


def first_cut(segment, cause, step, complete, before=()):
    """Shortest robust cut, from 60% of the data on, that ends the segment with the given cause.

    before lists the segments of the picture that come ahead of it.
    """
    for length in range(len(segment.data) * 6 // 10 // step * step, len(segment.data), step):
        cut = truncate(segment, length, complete)
        results, _, _ = vectors.decode_case(list(before) + [cut])
        if results[-1].error == cause and len(results[-1].records) > 2 and robust(list(before) + [cut]):
            return cut
    raise RuntimeError(f"no robust cut gives error cause {cause}")


def cut_in_block(segment, cause, step, complete, sub_blocks):
    """Robust cut, from half of the data on, whose error strikes in the segment's last 32x32 luma block
    while it parses a sub-block whose scan index is in sub_blocks."""
    results, _, _ = vectors.decode_case([segment])
    before = max(k for k, (info, _) in enumerate(results[0].beats) if info & FIRST_BEAT and info & 0x1F == 5 << 2)

    def outcome_at(length):
        cut = truncate(segment, length, complete)
        results, _, _ = vectors.decode_case([cut])
        place = results[0].error_block
        inside = results[0].error == cause and place is not None and place[:2] == (0, 5)
        return cut, results[0], inside and len(results[0].beats) >= before and place[2] in sub_blocks

    # A coarse pass finds where the decoder first gets that far, and a fine pass the first cut from there
    coarse = 8 * step
    start = len(segment.data) // 2 // step * step
    for length in range(start, len(segment.data), coarse):
        _, result, _ = outcome_at(length)
        place = result.error_block
        if len(result.beats) > before or (place is not None and place[2] <= max(sub_blocks)
                                          and len(result.beats) >= before):
            break
        start = length
    for length in range(start, len(segment.data), step):
        cut, _, wanted = outcome_at(length)
        if wanted and robust([cut]):
            return cut
    raise RuntimeError(f"no robust cut gives error cause {cause} in sub-blocks {sub_blocks}")


def cut_before_emulation_byte(segment):
    """Shortest robust truncated cut, from 60% of the data on, that ends in 00 00 03.

    The final 0x03 is an emulation prevention byte and is removed, so the decoder reads the two zero bytes
    and then zeros. The cut is taken only where keeping the 0x03 as data would change the outputs.
    """
    for length in range(len(segment.data) * 6 // 10, len(segment.data)):
        head = segment.data[:length]
        if head[-1] == 0:
            continue
        cut = replace(segment, data=head + b"\x00\x00\x03", complete=True)
        # 00 00 03 03 leaves the second 0x03 in the RBSP, as a front end that kept a final 0x03 would
        kept = replace(segment, data=head + b"\x00\x00\x03\x03", complete=True)
        results, _, _ = vectors.decode_case([cut])
        other, _, _ = vectors.decode_case([kept])
        if (results[0].error == cabac.ERR_OVERRUN and len(results[0].records) > 2
                and (results[0].records, results[0].beats) != (other[0].records, other[0].beats) and robust([cut])):
            return cut
    raise RuntimeError("no robust cut ending in an emulation prevention byte changes the outputs")


def case_errors():
    sequence = SequenceParams(log2_min_cb=3, log2_min_tb=2, log2_max_tb=4, max_depth_inter=1, max_depth_intra=1,
                              sign_data_hiding_enabled_flag=1)

    def pair(seed, knobs=None, zero_words=0):
        return picture(Generator(seed, knobs), 64, 64, 4, sequence, [
            (0, 8, 0, slice_params(SLICE_P, 30, slice_sao_luma_flag=1), zero_words),
            (8, 8, 0, slice_params(SLICE_I, 32)),
        ])

    overrun = pair(2001)
    overrun[0] = first_cut(overrun[0], cabac.ERR_OVERRUN, 1, True)
    value_range = pair(2002, dict(range_error_block=9))
    early = pair(2003)
    early[0] = first_cut(early[0], cabac.ERR_EARLY_PARAM, 8, False)
    padded = pair(2004, zero_words=3)
    segments = overrun + value_range + early + padded

    # Errors inside 32x32 luma blocks of 64 coded sub-blocks, the CU before it holding another such block
    def full_pair(seed, knobs=None):
        knobs = dict(FULL_BLOCK_KNOBS, last_targets=[FULL_LUMA32] * 4, **(knobs or {}))
        return picture(Generator(seed, knobs), 64, 64, 5, FULL_BLOCK_SEQUENCE, [
            (0, 2, 0, slice_params(SLICE_I, 30)),
            (2, 2, 0, slice_params(SLICE_I, 33)),
        ])

    full_overrun = full_pair(2005)
    full_overrun[0] = cut_in_block(full_overrun[0], cabac.ERR_OVERRUN, 1, True, range(38, 43))
    full_range = full_pair(2006, dict(range_error_block=2, range_error_sub_block=0))
    full_early = full_pair(2007)
    full_early[0] = cut_in_block(full_early[0], cabac.ERR_EARLY_PARAM, 8, False, range(10, 31))
    full_overrun_zero = full_pair(2008)
    full_overrun_zero[0] = cut_in_block(full_overrun_zero[0], cabac.ERR_OVERRUN, 1, True, range(0, 1))
    segments += full_overrun + full_range + full_early + full_overrun_zero

    # Dependent segments that follow an error are dropped up to the next independent segment
    dependent = replace(sequence, dependent_slice_segments_enabled_flag=1)
    after_overrun = picture(Generator(2009), 64, 64, 4, dependent, [
        (0, 6, 0, slice_params(SLICE_P, 30, slice_sao_luma_flag=1)),
        (6, 3, 1, None),
        (9, 2, 1, None),
        (11, 3, 0, slice_params(SLICE_I, 31)),
        (14, 2, 1, None),
    ])
    after_overrun[0] = first_cut(after_overrun[0], cabac.ERR_OVERRUN, 1, True)
    after_early = picture(Generator(2010), 64, 64, 4, dependent, [
        (0, 5, 0, slice_params(SLICE_B, 29, max_num_merge_cand=3)),
        (5, 4, 1, None),
        (9, 3, 1, None),
        (12, 4, 0, slice_params(SLICE_P, 32)),
    ])
    after_early[1] = first_cut(after_early[1], cabac.ERR_EARLY_PARAM, 8, False, after_early[:1])
    segments += after_overrun + after_early

    # A truncated segment whose data ends in an emulation prevention byte
    final_byte = pair(2011)
    final_byte[0] = cut_before_emulation_byte(final_byte[0])
    segments += final_byte

    # Cut points, found by moving the cut across the data, that each showed a fault of its own: the ERROR
    # record never sent, the next segment stalled after its SLICE record (after OVERRUN and after
    # EARLY_PARAM), sub-block 0 of a visible block not sent as zeros, and a block ended before sub-block 0
    # whose beats did not match.
    for seed, length, complete, maker in ((2001, 6, True, pair), (5006, 519, True, full_pair),
                                          (5006, 256, False, full_pair), (2001, 61, True, pair),
                                          (2003, 14, True, pair)):
        found = maker(seed)
        found[0] = truncate(found[0], length, complete)
        segments += found

    # Parameter checks, each broken by one value just outside its range in a copy of a picture that is then
    # sent intact and must decode
    small = replace(sequence, log2_max_tb=3, max_depth_intra=0, max_depth_inter=0)
    pcm = replace(small, pcm_enabled_flag=1, log2_min_pcm=3, log2_max_pcm=4)
    tiles = replace(small, tiles_enabled_flag=1, column_starts=[0, 1, 2])
    for seed, layout, slice_fields, broken in (
            (2012, (32, 32, 4, small), slice_params(SLICE_P, 51), dict(slice_qp=52)),
            (2013, (32, 32, 4, small), slice_params(SLICE_B, 30, num_ref_idx_l1_active_minus1=14),
             dict(num_ref_idx_l1_active_minus1=15)),
            (2014, (32, 32, 4, small), slice_params(SLICE_I, 30), dict(log2_min_tb=3)),
            (2015, (64, 64, 6, replace(small, log2_max_tb=5)), slice_params(SLICE_I, 30), dict(log2_max_tb=6)),
            (2016, (32, 32, 4, pcm), slice_params(SLICE_I, 30), dict(pcm_bit_depth_luma=9)),
            # A start that wraps to 2 in nine bits
            (2017, (64, 16, 4, tiles), slice_params(SLICE_P, 30), dict(column_starts=[0, 1, 514])),
            (2018, (32, 32, 4, small), slice_params(SLICE_I, 30), dict(log2_min_cb=5)),
            (2019, (32, 32, 4, replace(small, cu_qp_delta_enabled_flag=1, diff_cu_qp_delta_depth=1)),
             slice_params(SLICE_I, 30), dict(diff_cu_qp_delta_depth=2)),
            (2020, (32, 32, 4, small), slice_params(SLICE_P, 30), dict(width=8200))):
        width, height, ctb_log2, picture_sequence = layout
        count = (width >> ctb_log2) * (height >> ctb_log2)
        intact = picture(Generator(seed), width, height, ctb_log2, picture_sequence, [(0, count, 0, slice_fields)])
        segments += [rejected(intact[0], picture_sequence, **broken)] + intact

    # The second segment starts in CTB row 2 of a picture that is two CTB rows high in the ring registers, and
    # the first segment holds exactly those two rows.
    rows = picture(Generator(2021), 64, 48, 4, small, [
        (0, 8, 0, slice_params(SLICE_P, 30)),
        (8, 4, 0, slice_params(SLICE_I, 31)),
    ])
    segments += [replace(segment, height=32) for segment in rows] + rows

    # MVD components just and far outside 16 bits, in either list, in the first or the second prediction unit
    # of a CU. The slice after each must decode.
    for seed, slice_type, planted in (
            (2022, SLICE_P, (PRED_L0, 0, 0, 32768, 0)),
            (2023, SLICE_P, (PRED_L0, 0, 1, -32769, 0)),
            (2024, SLICE_B, (PRED_L1, 1, 0, 40000, 0)),
            (2025, SLICE_B, (PRED_BI, 1, 1, -40000, 0)),
            (2026, SLICE_P, (PRED_L0, 0, 1, 40000, 1)),
            (2027, SLICE_B, (PRED_BI, 0, 0, -40000, 1)),
            (2028, SLICE_B, (PRED_L1, 1, 0, -32769, 1)),
            (2029, SLICE_B, (PRED_BI, 1, 1, 32768, 1))):
        knobs = dict(mvd_range_error=planted, skip=0.1, intra=0.05)
        segments += picture(Generator(seed, knobs), 32, 32, 4, small, [
            (0, 3, 0, slice_params(slice_type, 30, num_ref_idx_l0_active_minus1=1, num_ref_idx_l1_active_minus1=1)),
            (3, 1, 0, slice_params(SLICE_I, 31)),
        ])

    # Segments that lack parameter words, each followed by the same picture intact and by another picture
    for seed, layout, slice_fields, kinds in (
            (2030, (32, 32, 4, small), slice_params(SLICE_I, 30), {PARAM_SEQUENCE}),
            (2031, (32, 32, 4, small), slice_params(SLICE_P, 30), {PARAM_ADDRESS}),
            (2032, (64, 16, 4, tiles), slice_params(SLICE_P, 30), {PARAM_TILE_COLUMNS, PARAM_TILE_ROWS}),
            (2033, (64, 16, 4, tiles), slice_params(SLICE_I, 30), {PARAM_TILE_ROWS})):
        width, height, ctb_log2, picture_sequence = layout
        count = (width >> ctb_log2) * (height >> ctb_log2)
        intact = picture(Generator(seed), width, height, ctb_log2, picture_sequence, [(0, count, 0, slice_fields)])
        following = picture(Generator(seed + 100), 32, 16, 4, small, [
            (0, 1, 0, slice_params(SLICE_P, 29)),
            (1, 1, 0, slice_params(SLICE_B, 31)),
        ])
        broken = replace(intact[0], words=[word for word in intact[0].words if word >> 60 not in kinds])
        segments += [broken] + intact + following

    if not robust(segments):
        raise RuntimeError("error case outputs depend on the bypass check grouping")
    return segments


def rejected(segment, sequence, width=None, **fields):
    """Copy of a segment with one parameter field or the picture width changed."""
    slice_fields = {name: value for name, value in fields.items() if hasattr(SliceParams, name)}
    sequence_fields = {name: value for name, value in fields.items() if name not in slice_fields}
    words = segment_words(replace(SliceParams.from_word(segment.words[0]), **slice_fields),
                          AddressParams.from_word(segment.words[1]), replace(sequence, **sequence_fields))
    return replace(segment, words=words, width=width or segment.width)


CASES = {
    "intra": case_intra,
    "inter": case_inter,
    "wpp_dependent": case_wpp_dependent,
    "tiles": case_tiles,
    "main10_pcm": case_main10_pcm,
    "errors": case_errors,
    "dc32": case_dc32,
    "last_suffix": case_last_suffix,
    "resolution": case_resolution,
    "short": case_short,
}

DROPPED = "dropped"
EXPECTED_ERRORS = {"errors": [1, 0, 4, 0, 2, 0, 0, 0,
                              1, 0, 4, 0, 2, 0, 1, 0,
                              1, DROPPED, DROPPED, 0, 0, 0, 2, DROPPED, 0,
                              1, 0,
                              1, 0, 1, 0, 2, 0, 1, 0, 1, 0,
                              8, 0, 8, 0, 8, 0, 8, 0, 8, 0, 8, 0, 8, 0, 8, 0, 8, 0,
                              0, 8, 0, 0,
                              4, 0, 4, 0, 4, 0, 4, 0, 4, 0, 4, 0, 4, 0, 4, 0,
                              8, 0, 0, 0, 8, 0, 0, 0, 8, 0, 0, 0, 8, 0, 0, 0]}


def outcome(result):
    return DROPPED if result.dropped else result.error


# CHECKS

def round_trip(name, segments, results):
    """Every segment decodes to the generator's own outputs; an error segment to a prefix of them."""
    expected_errors = EXPECTED_ERRORS.get(name, [0] * len(segments))
    for index, (segment, result, cause) in enumerate(zip(segments, results, expected_errors)):
        if outcome(result) != cause:
            raise RuntimeError(f"{name} segment {index}: outcome {outcome(result)}, expected {cause}")
        if cause == DROPPED:
            if result.records or result.beats:
                raise RuntimeError(f"{name} segment {index}: a dropped segment has outputs")
            continue
        if cause == 0:
            if result.records != segment.records or result.beats != segment.beats:
                raise RuntimeError(f"{name} segment {index}: decoded outputs differ from the generator's")
            continue
        if cause == cabac.ERR_OVERRUN:
            # The decoder reads zeros past the cut, so its last outputs are its own
            continue
        records = result.records[:-1]
        if [record for record, _ in records] != [record for record, _ in segment.records[:len(records)]]:
            raise RuntimeError(f"{name} segment {index}: records before the error differ from the generator's")
        if not beats_before_error_match(result.beats, segment.beats):
            raise RuntimeError(f"{name} segment {index}: beats before the error differ from the generator's")


FIRST_BEAT = 1 << 42


def beats_before_error_match(decoded, generated):
    """Beats of a segment that ends in an error against the generator's beats of that segment.

    Every block but the last must match whole. The last block may be one that the error ended
    early: its beats then match the generator's except the final two, which carry sub-block 0
    as zeros.
    """
    starts = [k for k, (info, _) in enumerate(decoded) if info & FIRST_BEAT]
    if not starts:
        return not decoded
    last = starts[-1]
    if decoded[:last] != generated[:last]:
        return False
    tail = decoded[last:]
    if tail == generated[last:last + len(tail)]:
        return True
    return (len(tail) >= 2 and all(data == 0 for _, data in tail[-2:])
            and tail[:-2] == generated[last:last + len(tail) - 2])


REQUIRED_COVERAGE = [
    "implicit_split", "skip", "tq_bypass", "tq_bypass_block", "transform_skip", "sign_hidden", "dc_inferred",
    "qp_delta", "qp_delta_extreme", "sao_merge", "sao_type1", "sao_type2", "sao_offset_max7", "sao_offset_max31",
    "mpm", "rem", "mvd_large", "mvd_l1_zero", "inter_split", "chroma_4x4_parent", "level_large", "remaining_long",
    "wpp_sync", "wpp_init", "dependent_restore", "pcm_depth10_10", "pcm_depth8_5", "pcm_depth8_8", "pcm_size3",
    "pcm_size4", "pcm_size5", "max_tb_split_parent_chroma0", "max_tb_split_parent_chroma1", "merge_single",
    "merge_single_skip", "mvd_range0", "mvd_range1",
] + [f"max_tb_split_{kind}{depth}" for kind in ("intra", "inter") for depth in (1, 2, 3)] + \
    [f"intra_part{mode}" for mode in (0, 3)] + [f"inter_part{mode}" for mode in range(8)] + \
    [f"chroma_syntax{k}" for k in range(5)] + [f"merge_idx{k}" for k in range(5)] + \
    [f"inter_pred_idc{k}" for k in range(3)] + \
    [f"scan{scan}_c{c}_s{size}" for scan in range(3) for c, size in ((0, 2), (0, 3), (1, 2))] + \
    [f"last_c0_s5_{axis}{value}" for axis in "xy" for value in range(32)] + \
    [f"last_c1_s4_{axis}{value}" for axis in "xy" for value in range(16)]


def missing_coverage(coverage):
    return [item for item in REQUIRED_COVERAGE if not coverage[item]]


def main():
    parser = argparse.ArgumentParser(description="Write the testbench cases into tests/cases/.")
    parser.add_argument("cases", nargs="*", help="cases to write (default all)")
    parser.add_argument("--output", default=CASES_FOLDER, help="folder that holds the case folders")
    args = parser.parse_args()
    names = args.cases or list(CASES)
    unknown = [name for name in names if name not in CASES]
    if unknown:
        print(f"unknown case {', '.join(unknown)}")
        return 1

    coverage = Counter()
    total_bins = 0
    failed = False
    for name in names:
        segments = CASES[name]()
        results, statistics = vectors.write_case(os.path.join(args.output, name), segments)
        round_trip(name, segments, results)
        for result in results:
            coverage.update(result.coverage)
        total_bins += statistics.total
        share = statistics.bypass / max(statistics.total, 1)
        errors = sum(1 for result in results if result.error)
        print(f"{name:14s} segments {statistics.segments:3d} CTUs {statistics.ctus:4d} CUs {statistics.cus:5d} "
              f"bins {statistics.total:6d} bypass {share:.3f} records {sum(len(r.records) for r in results):6d} "
              f"beats {sum(len(r.beats) for r in results):6d} errors {errors}")
        if statistics.total > CASE_BIN_LIMIT:
            print(f"FAIL {name}: {statistics.total} bins, above {CASE_BIN_LIMIT}")
            failed = True
    if not args.cases:
        missing = missing_coverage(coverage)
        if missing:
            print(f"FAIL coverage: {' '.join(missing)}")
            failed = True
        if total_bins > TOTAL_BIN_LIMIT:
            print(f"FAIL total: {total_bins} bins, above {TOTAL_BIN_LIMIT}")
            failed = True
        print(f"all cases: {total_bins} bins")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
