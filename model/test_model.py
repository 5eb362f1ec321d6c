import os
import random
import sys
import tempfile
from collections import Counter

import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import cabac
import derive
import encoder
import gen_cases
import gen_ctx_table
import params
import syntax
import vectors
from geometry import Geometry

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")
HEX_FILES = ("stimulus.hex", "syntax.hex", "coef.hex", "ring.hex", "segments.hex", "meta.hex")


# ENGINE

def test_engine_round_trip():
    rng = random.Random(7)
    for _ in range(40):
        operations = []
        for _ in range(rng.randint(1, 4000)):
            draw = rng.random()
            if draw < 0.6:
                operations.append(("regular", rng.randrange(cabac.CTX_COUNT), int(rng.random() < 0.3)))
            elif draw < 0.97:
                operations.append(("bypass", 0, rng.randrange(2)))
            else:
                operations.append(("terminate", 0, 0))
        operations.append(("terminate", 0, 1))
        init_type = rng.randrange(3)
        qp = rng.randint(-12, 51)

        writer = cabac.BitWriter()
        coder = cabac.ArithmeticEncoder(writer)
        coder.contexts = cabac.initial_contexts(init_type, qp)
        for kind, index, value in operations:
            if kind == "regular":
                coder.decision(index, value)
            elif kind == "bypass":
                coder.bypass(value)
            else:
                coder.terminate(value)
        flushed = writer.position
        writer.align_zero()

        decoder = cabac.ArithmeticDecoder(bytes(writer.bytes))
        decoder.contexts = cabac.initial_contexts(init_type, qp)
        decoder.start()
        for kind, index, value in operations:
            if kind == "regular":
                assert decoder.decision(index) == value
            elif kind == "bypass":
                assert decoder.bypass() == value
            else:
                assert decoder.terminate() == value
        # The decoder stops just past the flush's final 1, the stop bit
        assert decoder.position == flushed
        stop = flushed - 1
        assert writer.bytes[stop >> 3] >> (7 - (stop & 7)) & 1
        assert cabac.position_after_terminate(decoder.position) == 8 * len(writer.bytes)


def test_engine_tables():
    assert len(cabac.RANGE_TAB_LPS) == 64 and len(cabac.TRANS_IDX_LPS) == 64
    assert cabac.RANGE_TAB_LPS[0] == (128, 176, 208, 240)
    assert cabac.RANGE_TAB_LPS[12] == (77, 94, 111, 128)
    assert cabac.RANGE_TAB_LPS[62] == (6, 7, 8, 9)
    assert cabac.RANGE_TAB_LPS[63] == (2, 2, 2, 2)
    for state in range(62):
        assert all(a >= b for a, b in zip(cabac.RANGE_TAB_LPS[state], cabac.RANGE_TAB_LPS[state + 1]))
        assert all(a < b for a, b in zip(cabac.RANGE_TAB_LPS[state], cabac.RANGE_TAB_LPS[state][1:]))
    assert cabac.TRANS_IDX_LPS[:8] == [0, 0, 1, 2, 2, 4, 4, 5]
    assert cabac.TRANS_IDX_LPS[60:] == [37, 38, 38, 63]
    assert cabac.TRANS_IDX_MPS[61:] == [62, 62, 63]


# CONTEXT INITIALIZATION

def test_init_formula():
    # initValue 154 is the equiprobable state at every QP
    for qp in range(-12, 52):
        assert cabac.init_state(154, qp) == (0, 1)
    assert cabac.init_state(122, 30) == (18, 0)      # negative slope rounds down
    assert cabac.init_state(137, 30) == (17, 0)
    assert cabac.init_state(63, -5) == cabac.init_state(63, 0)
    assert cabac.init_type_for(params.SLICE_I, 0) == 0
    assert cabac.init_type_for(params.SLICE_P, 0) == 1
    assert cabac.init_type_for(params.SLICE_P, 1) == 2
    assert cabac.init_type_for(params.SLICE_B, 0) == 2
    assert cabac.init_type_for(params.SLICE_B, 1) == 1


def test_init_values_spot():
    values = cabac.INIT_VALUES
    assert values[0][cabac.CTX_SAO_TYPE] == 200 and values[1][cabac.CTX_SAO_TYPE] == 185
    assert values[2][cabac.CTX_SAO_TYPE] == 160
    assert values[0][cabac.CTX_SPLIT_CU:cabac.CTX_SPLIT_CU + 3] == [139, 141, 157]
    assert values[1][cabac.CTX_CU_SKIP:cabac.CTX_CU_SKIP + 3] == [197, 185, 201]
    assert values[1][cabac.CTX_MVD_GREATER0] == 140 and values[2][cabac.CTX_MVD_GREATER0] == 169
    assert values[2][cabac.CTX_SPLIT_TRANSFORM:cabac.CTX_SPLIT_TRANSFORM + 3] == [224, 167, 122]
    assert values[0][cabac.CTX_LAST_X_PREFIX + 17] == 63 and values[1][cabac.CTX_LAST_Y_PREFIX + 17] == 108
    assert values[0][cabac.CTX_SIG_COEFF:cabac.CTX_SIG_COEFF + 3] == [111, 111, 125]
    assert values[1][cabac.CTX_SIG_COEFF] == 155 and values[2][cabac.CTX_SIG_COEFF] == 170
    # Rows of coeff_abs_level_greater1_flag confirmed on streams of an independent encoder
    assert values[1][cabac.CTX_GREATER1 + 15] == 137 and values[2][cabac.CTX_GREATER1 + 15] == 122
    assert values[1][cabac.CTX_GREATER1 + 17] == 194 and values[2][cabac.CTX_GREATER1 + 17] == 208
    assert values[1][cabac.CTX_GREATER1 + 21] == 167 and values[2][cabac.CTX_GREATER1 + 21] == 152
    assert values[0][cabac.CTX_GREATER2:cabac.CTX_GREATER2 + 6] == [138, 153, 136, 167, 152, 152]
    assert values[0][cabac.CTX_CU_SKIP] == cabac.UNUSED_INIT_VALUE
    assert not cabac.INIT_USED[0][cabac.CTX_PART_MODE + 1]


def test_generated_ctx_table_is_current():
    with open(os.path.join(ROOT, "rtl", "ctx_init_table.sv")) as handle:
        assert handle.read() == gen_ctx_table.module_text()
    assert gen_ctx_table.group_value(0, 9) >> 80 == int("9A" * 6, 16)
    assert gen_ctx_table.group_value(2, 0) & 0xFF == 153


# DERIVATIONS AND FORMATS

def test_scan_orders():
    assert derive.SCAN_ORDER[2][0][:6] == [(0, 0), (0, 1), (1, 0), (0, 2), (1, 1), (2, 0)]
    assert derive.SCAN_ORDER[1][1] == [(0, 0), (1, 0), (0, 1), (1, 1)]
    assert derive.SCAN_ORDER[1][2] == [(0, 0), (0, 1), (1, 0), (1, 1)]
    for log2_size in range(4):
        for scan in derive.SCAN_ORDER[log2_size]:
            assert sorted(scan) == sorted((x, y) for x in range(1 << log2_size) for y in range(1 << log2_size))


def test_last_position_binarization():
    for value in range(32):
        prefix, suffix, length = derive.last_position_split(value)
        assert derive.last_position_value(prefix, suffix) == value
        assert length == derive.last_suffix_length(prefix) and suffix < (1 << length)
    assert derive.last_prefix_context(5, 0, 8) == 14 and derive.last_prefix_context(4, 1, 6) == 16


def test_remaining_binarization():
    for rice in range(5):
        for value in list(range(300)) + [4095, 32766, 32767]:
            bins = derive.remaining_bins(value, rice)
            ones = bins.index(0)
            rest = bins[ones + 1:]
            if ones < 4:
                assert len(rest) == rice and (ones << rice) + int("".join(map(str, rest)) or "0", 2) == value
            else:
                assert len(rest) == rice + 1 + ones - 4
                assert (4 << rice) + (((1 << (ones - 4)) - 1) << (rice + 1)) + int("".join(map(str, rest)), 2) == value
    # The largest Main level with cRiceParam 0 needs a prefix of 17, well inside the RANGE limit of 32
    assert derive.remaining_bins(32767, 0).index(0) == 17


def test_mpm_rem_inverse():
    for a in range(35):
        for b in range(35):
            candidates = derive.mpm_list(a, b)
            assert len(set(candidates)) == 3
            others = [mode for mode in range(35) if mode not in candidates]
            assert [derive.mode_from_rem(candidates, derive.rem_from_mode(candidates, m)) for m in others] == others
            assert sorted(derive.rem_from_mode(candidates, m) for m in others) == list(range(32))


def test_parameter_words_round_trip():
    rng = random.Random(3)
    for _ in range(50):
        slice_params = params.SliceParams(rng.randrange(2), rng.randrange(2), rng.randrange(3), rng.randint(-12, 51),
                                          rng.randrange(2), rng.randrange(2), rng.randrange(2), rng.randrange(15),
                                          rng.randrange(15), rng.randrange(2), rng.randint(1, 5))
        columns = [0] + sorted(rng.sample(range(1, 200), rng.randint(0, 19)))
        rows = [0] + sorted(rng.sample(range(1, 100), rng.randint(0, 21)))
        sequence = params.SequenceParams(tiles_enabled_flag=1, column_starts=columns, row_starts=rows,
                                         bit_depth_luma=10, pcm_bit_depth_chroma=7, diff_cu_qp_delta_depth=3)
        address = params.AddressParams(rng.randrange(1 << 18), rng.randrange(1 << 18), rng.randrange(1024),
                                       rng.randrange(512))
        parsed = params.parse_words(params.segment_words(slice_params, address, sequence))
        assert parsed == (slice_params, address, sequence)


def test_parameter_errors():
    sequence = params.SequenceParams(bit_depth_luma=12)
    words = params.segment_words(params.SliceParams(), params.AddressParams(), sequence)
    with pytest.raises(params.ParameterError):
        params.parse_words(words)
    words = params.segment_words(params.SliceParams(), params.AddressParams(), params.SequenceParams())
    with pytest.raises(params.ParameterError):
        params.parse_words([words[1], words[0], words[2]])
    result = syntax.Decoder(64, 64, 4).decode_segment([words[1], words[0], words[2]], b"\x80")
    assert result.error == cabac.ERR_PARAMETER
    assert result.records[-1][0] >> 58 == params.REC_ERROR and result.records[-1][1]
    assert result.address_undefined


def test_undefined_address_in_vectors():
    words = params.segment_words(params.SliceParams(slice_qp=52), params.AddressParams(5, 5, 5, 0),
                                 params.SequenceParams())
    result = syntax.Decoder(128, 64, 4).decode_segment(words, b"\x80")
    assert vectors.syntax_lines(result) == [vectors.SYNTAX_ADDRESS_UNDEFINED | vectors.SYNTAX_LAST
                                            | params.rec_error(cabac.ERR_PARAMETER, 0)]
    result = syntax.Decoder(64, 64, 4).decode_segment(params.segment_words(
        params.SliceParams(), params.AddressParams(5, 5, 5, 0), params.SequenceParams()), b"\x80")
    assert vectors.syntax_lines(result) == [vectors.SYNTAX_LAST | params.rec_error(cabac.ERR_PARAMETER, 5)]


# Each check of the interface's parameter table, with a value just outside and one just inside
PCM = dict(pcm_enabled_flag=1)
TILES = dict(tiles_enabled_flag=1)
PARAMETER_CHECKS = [
    ("slice_type", dict(slice=dict(slice_type=3)), dict(slice=dict(slice_type=2))),
    ("SliceQpY high", dict(slice=dict(slice_qp=52)), dict(slice=dict(slice_qp=51))),
    ("SliceQpY low", dict(slice=dict(slice_qp=-13)), dict(slice=dict(slice_qp=-12))),
    ("MaxNumMergeCand low", dict(slice=dict(max_num_merge_cand=0)), dict(slice=dict(max_num_merge_cand=1))),
    ("MaxNumMergeCand high", dict(slice=dict(max_num_merge_cand=6)), dict(slice=dict(max_num_merge_cand=5))),
    ("num_ref_idx_l0", dict(slice=dict(slice_type=0, num_ref_idx_l0_active_minus1=15)),
     dict(slice=dict(slice_type=0, num_ref_idx_l0_active_minus1=14))),
    ("num_ref_idx_l1", dict(slice=dict(slice_type=0, num_ref_idx_l1_active_minus1=15)),
     dict(slice=dict(slice_type=0, num_ref_idx_l1_active_minus1=14))),
    ("BitDepthY low", dict(sequence=dict(bit_depth_luma=7)), dict(sequence=dict(bit_depth_luma=8))),
    ("BitDepthY high", dict(sequence=dict(bit_depth_luma=11)), dict(sequence=dict(bit_depth_luma=10))),
    ("BitDepthC low", dict(sequence=dict(bit_depth_chroma=7)), dict(sequence=dict(bit_depth_chroma=8))),
    ("BitDepthC high", dict(sequence=dict(bit_depth_chroma=11)), dict(sequence=dict(bit_depth_chroma=10))),
    # A minimum coding block of 4 leaves no legal minimum transform block, so that value breaks two checks
    ("min CB low", dict(sequence=dict(log2_min_cb=2)), dict(sequence=dict(log2_min_cb=3))),
    ("min CB high", dict(sequence=dict(log2_min_cb=7), size=(128, 128, 6)),
     dict(sequence=dict(log2_min_cb=6), size=(128, 128, 6))),
    ("min TB low", dict(sequence=dict(log2_min_tb=1)), dict(sequence=dict(log2_min_tb=2))),
    ("min TB not below min CB", dict(sequence=dict(log2_min_tb=3)), dict(sequence=dict(log2_min_cb=4, log2_min_tb=3))),
    ("max TB below min TB", dict(sequence=dict(log2_min_cb=4, log2_min_tb=3, log2_max_tb=2)),
     dict(sequence=dict(log2_min_cb=4, log2_min_tb=3, log2_max_tb=3))),
    ("max TB high", dict(sequence=dict(log2_max_tb=6), size=(64, 64, 6)),
     dict(sequence=dict(log2_max_tb=5), size=(64, 64, 6))),
    ("PcmBitDepthY zero", dict(sequence=dict(PCM, pcm_bit_depth_luma=0)),
     dict(sequence=dict(PCM, pcm_bit_depth_luma=1))),
    ("PcmBitDepthY high", dict(sequence=dict(PCM, pcm_bit_depth_luma=9)),
     dict(sequence=dict(PCM, pcm_bit_depth_luma=8))),
    ("PcmBitDepthC zero", dict(sequence=dict(PCM, pcm_bit_depth_chroma=0)),
     dict(sequence=dict(PCM, pcm_bit_depth_chroma=1))),
    ("PcmBitDepthC high", dict(sequence=dict(PCM, bit_depth_chroma=10, pcm_bit_depth_chroma=11)),
     dict(sequence=dict(PCM, bit_depth_chroma=10, pcm_bit_depth_chroma=10))),
    ("Log2MinIpcmCbSizeY low", dict(sequence=dict(PCM, log2_min_pcm=2)), dict(sequence=dict(PCM, log2_min_pcm=3))),
    ("Log2MaxIpcmCbSizeY high", dict(sequence=dict(PCM, log2_max_pcm=6), size=(64, 64, 6)),
     dict(sequence=dict(PCM, log2_max_pcm=5), size=(64, 64, 6))),
    ("Log2MaxIpcmCbSizeY below min", dict(sequence=dict(PCM, log2_min_pcm=4, log2_max_pcm=3)),
     dict(sequence=dict(PCM, log2_min_pcm=4, log2_max_pcm=4))),
    ("tile columns", dict(sequence=dict(TILES, column_starts=list(range(21))), size=(336, 16, 4)),
     dict(sequence=dict(TILES, column_starts=list(range(20))), size=(336, 16, 4))),
    ("tile rows", dict(sequence=dict(TILES, row_starts=list(range(23))), size=(16, 368, 4)),
     dict(sequence=dict(TILES, row_starts=list(range(22))), size=(16, 368, 4))),
    ("first tile column", dict(sequence=dict(TILES, column_starts=[1, 2])),
     dict(sequence=dict(TILES, column_starts=[0, 2]))),
    ("tile rows rise", dict(sequence=dict(TILES, row_starts=[0, 2, 2])),
     dict(sequence=dict(TILES, row_starts=[0, 2, 3]))),
    ("tile column start", dict(sequence=dict(TILES, column_starts=[0, 512]), size=(8192, 16, 4)),
     dict(sequence=dict(TILES, column_starts=[0, 511]), size=(8192, 16, 4))),
    ("tile row start", dict(sequence=dict(TILES, row_starts=[0, 1, 512]), size=(16, 4352, 4)),
     dict(sequence=dict(TILES, row_starts=[0, 1, 271]), size=(16, 4352, 4))),
    ("CtbLog2SizeY low", dict(size=(64, 64, 3)), dict(size=(64, 64, 4))),
    ("CtbLog2SizeY high", dict(size=(128, 128, 7)), dict(size=(128, 128, 6))),
    ("width zero", dict(size=(0, 64, 4)), dict(size=(8, 64, 4))),
    ("width high", dict(size=(8200, 64, 4)), dict(size=(8192, 64, 4))),
    ("height zero", dict(size=(64, 0, 4)), dict(size=(64, 8, 4))),
    ("height high", dict(size=(64, 4360, 4)), dict(size=(64, 4352, 4))),
    ("first CTB column", dict(address=(4, 4, 4, 0)), dict(address=(3, 3, 3, 0))),
    ("first CTB row", dict(address=(4, 4, 0, 4)), dict(address=(12, 12, 0, 3))),
    ("last tile column", dict(sequence=dict(TILES, column_starts=[0, 4])),
     dict(sequence=dict(TILES, column_starts=[0, 3]))),
    ("last tile row", dict(sequence=dict(TILES, row_starts=[0, 4])), dict(sequence=dict(TILES, row_starts=[0, 3]))),
    ("min CB above CTB", dict(sequence=dict(log2_min_cb=5)), dict(sequence=dict(log2_min_cb=4))),
    ("cu_qp_delta depth", dict(sequence=dict(diff_cu_qp_delta_depth=2)),
     dict(sequence=dict(diff_cu_qp_delta_depth=1))),
]


# Checks of the picture size, whose ERROR record gives the segment's first CTU. The others fail the parameter
# words themselves, which leaves the record's address field undefined.
PICTURE_SIZE_CHECKS = {"CtbLog2SizeY low", "CtbLog2SizeY high", "width zero", "width high", "height zero",
                       "height high", "first CTB column", "first CTB row", "last tile column", "last tile row",
                       "min CB above CTB", "cu_qp_delta depth"}


def parameter_outcome(slice=None, sequence=None, size=(64, 64, 4), address=(0, 0, 0, 0)):
    """Decode a picture start with the given parameter fields and one byte of data."""
    words = params.segment_words(params.SliceParams(**(slice or {})), params.AddressParams(*address),
                                 params.SequenceParams(**(sequence or {})))
    return syntax.Decoder(*size).decode_segment(words, b"\x80")


@pytest.mark.parametrize("name, outside, inside", PARAMETER_CHECKS, ids=[check[0] for check in PARAMETER_CHECKS])
def test_parameter_checks(name, outside, inside):
    result = parameter_outcome(**outside)
    picture_size = name in PICTURE_SIZE_CHECKS
    address = outside.get("address", (0,))[0] if picture_size else 0
    assert result.error == cabac.ERR_PARAMETER
    assert result.records == [(params.rec_error(cabac.ERR_PARAMETER, address), True)]
    assert result.address_undefined != picture_size
    assert not result.beats
    assert parameter_outcome(**inside).error != cabac.ERR_PARAMETER


def test_parameter_words_in_order():
    sequence = params.SequenceParams(tiles_enabled_flag=1, column_starts=list(range(7)))
    words = params.segment_words(params.SliceParams(), params.AddressParams(), sequence)
    assert params.parse_words(words)[2].column_starts == list(range(7))
    wrong_index = words[:4] + [words[4] ^ 15 << 50] + words[5:]
    wrong_count = words[:4] + [words[4] ^ 1 << 55] + words[5:]
    for changed in (wrong_index, wrong_count):
        with pytest.raises(params.ParameterError):
            params.parse_words(changed)
    # PCM fields count only with pcm_enabled_flag
    sequence = params.SequenceParams(pcm_bit_depth_luma=0, pcm_bit_depth_chroma=15, log2_min_pcm=7, log2_max_pcm=0)
    params.parse_words(params.segment_words(params.SliceParams(), params.AddressParams(), sequence))


def test_emulation_prevention():
    rng = random.Random(5)
    for _ in range(200):
        rbsp = bytes(rng.choice((0, 0, 0, 1, 2, 3, rng.randrange(256))) for _ in range(rng.randint(1, 60)))
        data = encoder.add_emulation_prevention(rbsp)
        assert b"\x00\x00\x00" not in data and b"\x00\x00\x01" not in data and b"\x00\x00\x02" not in data
        assert syntax.remove_emulation_prevention(data) == rbsp


# RANDOM STREAMS

def random_picture(rng):
    ctb_log2 = rng.choice((4, 5, 6))
    min_cb = rng.randint(3, ctb_log2)
    min_tb = rng.randint(2, min_cb - 1)
    depth_luma = rng.choice((8, 10))
    depth_chroma = rng.choice((8, 10))
    pcm_min = rng.randint(3, min(ctb_log2, 5))
    width = (1 << min_cb) * rng.randint(max(1, 32 >> min_cb), 160 >> min_cb)
    height = (1 << min_cb) * rng.randint(max(1, 32 >> min_cb), 128 >> min_cb)
    sequence = params.SequenceParams(
        log2_min_cb=min_cb, log2_min_tb=min_tb, log2_max_tb=rng.randint(min_tb, min(ctb_log2, 5)),
        max_depth_inter=rng.randint(0, ctb_log2 - min_tb), max_depth_intra=rng.randint(0, ctb_log2 - min_tb),
        amp_enabled_flag=rng.randrange(2), pcm_enabled_flag=rng.randrange(2), log2_min_pcm=pcm_min,
        log2_max_pcm=rng.randint(pcm_min, min(ctb_log2, 5)), pcm_bit_depth_luma=rng.randint(1, depth_luma),
        pcm_bit_depth_chroma=rng.randint(1, depth_chroma), bit_depth_luma=depth_luma, bit_depth_chroma=depth_chroma,
        sign_data_hiding_enabled_flag=rng.randrange(2), cu_qp_delta_enabled_flag=rng.randrange(2),
        diff_cu_qp_delta_depth=rng.randint(0, ctb_log2 - min_cb), transform_skip_enabled_flag=rng.randrange(2),
        transquant_bypass_enabled_flag=rng.randrange(2), entropy_coding_sync_enabled_flag=rng.randrange(2),
        tiles_enabled_flag=rng.randrange(2), dependent_slice_segments_enabled_flag=rng.randrange(2))
    geometry = Geometry(width, height, ctb_log2)
    if sequence.tiles_enabled_flag:
        sequence.column_starts = [0] + sorted(rng.sample(range(1, geometry.width_ctbs),
                                                         rng.randint(0, min(geometry.width_ctbs - 1, 4))))
        sequence.row_starts = [0] + sorted(rng.sample(range(1, geometry.height_ctbs),
                                                      rng.randint(0, min(geometry.height_ctbs - 1, 3))))
    layout = []
    first = 0
    while first < geometry.count:
        count = min(rng.randint(1, max(1, geometry.count // 3)), geometry.count - first)
        dependent = int(first > 0 and sequence.dependent_slice_segments_enabled_flag and rng.random() < 0.5)
        slice_type = rng.randrange(3)
        slice_params = None if dependent else params.SliceParams(
            slice_type=slice_type, slice_qp=rng.randint(-6 * (depth_luma - 8), 51),
            cabac_init_flag=rng.randrange(2) if slice_type != params.SLICE_I else 0,
            slice_sao_luma_flag=rng.randrange(2), slice_sao_chroma_flag=rng.randrange(2),
            num_ref_idx_l0_active_minus1=rng.randint(0, 4), num_ref_idx_l1_active_minus1=rng.randint(0, 4),
            mvd_l1_zero_flag=rng.randrange(2), max_num_merge_cand=rng.randint(1, 5))
        layout.append(encoder.SegmentSpec(first, count, dependent, slice_params))
        first += count
    return encoder.PictureSpec(width, height, ctb_log2, sequence, layout)


@pytest.mark.parametrize("seed", range(12))
def test_random_round_trip(seed):
    rng = random.Random(1000 + seed)
    spec = random_picture(rng)
    segments = encoder.Generator(seed).picture(spec)
    decoder = syntax.Decoder(spec.width, spec.height, spec.ctb_log2)
    for segment in segments:
        result = decoder.decode_segment(segment.words, segment.data)
        assert result.error == 0
        assert result.records == segment.records
        assert result.beats == segment.beats
        assert cabac.position_after_terminate(result.end_position) == 8 * len(result.rbsp)


# ERRORS

def short_picture():
    sequence = params.SequenceParams(log2_min_cb=3, log2_min_tb=2, log2_max_tb=4, max_depth_intra=1)
    spec = encoder.PictureSpec(64, 64, 4, sequence,
                               [encoder.SegmentSpec(0, 16, 0, params.SliceParams(params.SLICE_I, 30))])
    return encoder.Generator(11).picture(spec)[0]


def decode(segment, complete=True, data=None):
    return syntax.Decoder(64, 64, 4).decode_segment(segment.words, segment.data if data is None else data, complete)


def test_truncated_segment_overruns():
    segment = short_picture()
    result = decode(segment, data=segment.data[:len(segment.data) // 2])
    assert result.error == cabac.ERR_OVERRUN
    record, last = result.records[-1]
    assert record >> 58 == params.REC_ERROR and last and (record >> 54) & 15 == cabac.ERR_OVERRUN


def test_cut_segment_early_param():
    segment = short_picture()
    cut = segment.data[:8 * (len(segment.data) // 16)]
    result = decode(segment, complete=False, data=cut)
    assert result.error == cabac.ERR_EARLY_PARAM
    assert [r for r, _ in result.records[:-1]] == [r for r, _ in segment.records[:len(result.records) - 1]]
    assert result.beats == segment.beats[:len(result.beats)]


def test_corrupted_level_range():
    sequence = params.SequenceParams(log2_min_cb=3, log2_min_tb=2, log2_max_tb=4, max_depth_intra=1)
    spec = encoder.PictureSpec(64, 64, 4, sequence,
                               [encoder.SegmentSpec(0, 16, 0, params.SliceParams(params.SLICE_I, 30))])
    segment = encoder.Generator(11, dict(range_error_block=5)).picture(spec)[0]
    result = decode(segment)
    assert result.error == cabac.ERR_RANGE
    assert gen_cases.beats_before_error_match(result.beats, segment.beats)
    assert result.beats != segment.beats


def inter_picture(planted):
    sequence = params.SequenceParams(log2_min_cb=3, log2_min_tb=2, log2_max_tb=4, max_depth_inter=1)
    slice_params = params.SliceParams(slice_type=params.SLICE_B, slice_qp=30, num_ref_idx_l0_active_minus1=1,
                                      num_ref_idx_l1_active_minus1=1)
    spec = encoder.PictureSpec(64, 64, 4, sequence, [encoder.SegmentSpec(0, 16, 0, slice_params)])
    return encoder.Generator(15, dict(mvd_range_error=planted, skip=0.1, intra=0.05)).picture(spec)[0]


# The limits 32767 and -32768 decode, one step beyond them is RANGE, and the unit's PU and MVD records are not sent
@pytest.mark.parametrize("planted, cause", [
    ((encoder.PRED_L0, 0, 0, 32767, 0), 0),
    ((encoder.PRED_L1, 1, 1, -32768, 1), 0),
    ((encoder.PRED_L0, 0, 0, 32768, 0), cabac.ERR_RANGE),
    ((encoder.PRED_BI, 0, 1, -32769, 0), cabac.ERR_RANGE),
    ((encoder.PRED_BI, 1, 0, 40000, 1), cabac.ERR_RANGE),
    ((encoder.PRED_L1, 1, 1, -40000, 1), cabac.ERR_RANGE),
])
def test_mvd_range(planted, cause):
    segment = inter_picture(planted)
    result = decode(segment)
    assert result.error == cause
    if cause == 0:
        assert result.records == segment.records and result.beats == segment.beats
        return
    records = [record for record, _ in result.records[:-1]]
    assert records == [record for record, _ in segment.records[:len(records)]]
    assert result.records[-1] == (params.rec_error(cabac.ERR_RANGE, result.records[-1][0] >> 36 & 0x3FFFF), True)
    last_cu = max(k for k, record in enumerate(records) if record >> 58 == params.REC_CU)
    units = [record >> 56 & 3 for record in records[last_cu:] if record >> 58 == params.REC_PU]
    assert units == list(range(planted[4]))


# Segments that lack a word give only their ERROR record, with no address, and the next picture decodes
@pytest.mark.parametrize("kinds, tiles", [
    ({params.PARAM_SEQUENCE}, False),
    ({params.PARAM_ADDRESS}, False),
    ({params.PARAM_TILE_COLUMNS, params.PARAM_TILE_ROWS}, True),
    ({params.PARAM_TILE_ROWS}, True),
    ({params.PARAM_TILE_COLUMNS}, True),
])
def test_missing_parameter_words(kinds, tiles):
    sequence = params.SequenceParams(log2_min_cb=3, log2_min_tb=2, log2_max_tb=4, tiles_enabled_flag=int(tiles),
                                     column_starts=[0, 2] if tiles else [0])
    spec = encoder.PictureSpec(64, 64, 4, sequence,
                               [encoder.SegmentSpec(0, 16, 0, params.SliceParams(slice_type=params.SLICE_P))])
    segment = encoder.Generator(16).picture(spec)[0]
    decoder = syntax.Decoder(64, 64, 4)
    result = decoder.decode_segment([word for word in segment.words if word >> 60 not in kinds], segment.data)
    assert result.error == cabac.ERR_PARAMETER and result.address_undefined
    assert result.records == [(params.rec_error(cabac.ERR_PARAMETER, 0), True)] and not result.beats
    result = decoder.decode_segment(segment.words, segment.data)
    assert result.error == 0 and result.records == segment.records and result.beats == segment.beats


def test_final_emulation_byte_removed():
    segment = short_picture()
    head = segment.data[:len(segment.data) // 2].rstrip(b"\x00")
    assert syntax.remove_emulation_prevention(head + b"\x00\x00\x03") == head + b"\x00\x00"
    result = decode(segment, data=head + b"\x00\x00\x03")
    assert result.error == cabac.ERR_OVERRUN and result.rbsp == head + b"\x00\x00"


def dependent_picture(seed):
    sequence = params.SequenceParams(log2_min_cb=3, log2_min_tb=2, log2_max_tb=4, max_depth_intra=1,
                                     dependent_slice_segments_enabled_flag=1)
    spec = encoder.PictureSpec(64, 64, 4, sequence, [
        encoder.SegmentSpec(0, 4, 0, params.SliceParams(slice_type=params.SLICE_I, slice_qp=30)),
        encoder.SegmentSpec(4, 4, 1),
        encoder.SegmentSpec(8, 4, 1),
        encoder.SegmentSpec(12, 2, 0, params.SliceParams(slice_type=params.SLICE_P, slice_qp=31)),
        encoder.SegmentSpec(14, 2, 1),
    ])
    return encoder.Generator(seed).picture(spec)


def test_dependent_segments_after_error_dropped():
    segments = dependent_picture(13)
    decoder = syntax.Decoder(64, 64, 4)
    first = decoder.decode_segment(segments[0].words, segments[0].data[:len(segments[0].data) // 2])
    assert first.error == cabac.ERR_OVERRUN
    for segment in segments[1:3]:
        result = decoder.decode_segment(segment.words, segment.data)
        assert result.dropped and not result.records and not result.beats and result.stats.segments == 0
    for segment in segments[3:]:
        result = decoder.decode_segment(segment.words, segment.data)
        assert not result.dropped and result.error == 0
        assert result.records == segment.records and result.beats == segment.beats


def test_segments_after_reset_dropped_to_picture_start():
    segments = dependent_picture(14)
    decoder = syntax.Decoder(64, 64, 4)
    decoder.decode_segment(segments[0].words, segments[0].data)
    decoder.reset()
    decoder.set_picture_size(128, 64, 5)
    for segment in segments[1:]:
        assert decoder.decode_segment(segment.words, segment.data).dropped
    decoder.set_picture_size(64, 64, 4)
    for segment in segments:
        result = decoder.decode_segment(segment.words, segment.data)
        assert not result.dropped and result.records == segment.records and result.beats == segment.beats


def test_zero_words_dropped():
    sequence = params.SequenceParams(log2_min_cb=3, log2_min_tb=2, log2_max_tb=4)
    spec = encoder.PictureSpec(64, 64, 4, sequence,
                               [encoder.SegmentSpec(0, 16, 0, params.SliceParams(params.SLICE_I, 30), 4)])
    segment = encoder.Generator(12).picture(spec)[0]
    assert segment.data.endswith(b"\x00\x00\x03")
    result = decode(segment)
    assert result.error == 0 and result.records == segment.records


# CASES

def case_folders():
    return sorted(name for name in os.listdir(CASES) if os.path.isdir(os.path.join(CASES, name)))


def test_every_case_present():
    for name in gen_cases.CASES:
        for file in HEX_FILES:
            assert os.path.isfile(os.path.join(CASES, name, file)), f"{name}/{file} missing"


@pytest.mark.parametrize("name", case_folders())
def test_case_decodes(name):
    assert vectors.check_case(os.path.join(CASES, name)) == []


def test_cases_up_to_date():
    with tempfile.TemporaryDirectory() as folder:
        for name, build in gen_cases.CASES.items():
            vectors.write_case(os.path.join(folder, name), build())
            for file in HEX_FILES:
                with open(os.path.join(folder, name, file)) as fresh, open(os.path.join(CASES, name, file)) as kept:
                    assert fresh.read() == kept.read(), f"{name}/{file} differs from model/gen_cases.py output"


def test_case_coverage():
    coverage = Counter()
    for name in gen_cases.CASES:
        results, _, _ = vectors.decode_case(vectors.read_case(os.path.join(CASES, name)))
        for result in results:
            coverage.update(result.coverage)
    assert gen_cases.missing_coverage(coverage) == []


def test_case_sizes():
    total = 0
    for name in gen_cases.CASES:
        meta = vectors.read_hex(os.path.join(CASES, name, "meta.hex"), vectors.META_DIGITS)
        assert len(meta) == 16
        assert meta[0] == meta[1] + meta[2] + meta[3]
        assert meta[5] >= meta[6] >= meta[7] >= meta[1] + meta[2]
        assert meta[0] <= gen_cases.CASE_BIN_LIMIT
        total += meta[0]
    assert total <= gen_cases.TOTAL_BIN_LIMIT
    meta = vectors.read_hex(os.path.join(CASES, "last_suffix", "meta.hex"), vectors.META_DIGITS)
    assert meta[14] > 0
    meta = vectors.read_hex(os.path.join(CASES, "main10_pcm", "meta.hex"), vectors.META_DIGITS)
    assert meta[13] > 0
    meta = vectors.read_hex(os.path.join(CASES, "wpp_dependent", "meta.hex"), vectors.META_DIGITS)
    assert meta[11] > 0


def test_error_case_outcomes():
    segments = vectors.read_case(os.path.join(CASES, "errors"))
    results, _, _ = vectors.decode_case(segments)
    assert [gen_cases.outcome(result) for result in results] == gen_cases.EXPECTED_ERRORS["errors"]
    for result in results:
        if result.dropped:
            assert not result.records and not result.beats
            continue
        assert result.records[-1][1] and sum(last for _, last in result.records) == 1
    # Ten segments fail their parameter words (six a value check, four a missing word), four a picture size check
    lines = vectors.read_hex(os.path.join(CASES, "errors", "syntax.hex"), vectors.SYNTAX_DIGITS)
    marked = [line for line in lines if line & vectors.SYNTAX_ADDRESS_UNDEFINED]
    assert len(marked) == 10
    for line in marked:
        assert line >> 58 & 0x3F == params.REC_ERROR and line >> 54 & 15 == cabac.ERR_PARAMETER
        assert line >> 64 & 1 and not line >> 36 & 0x3FFFF
    again, _, _ = vectors.decode_case(segments, check_bypass_runs=True)
    assert [r.records for r in again] == [r.records for r in results]
