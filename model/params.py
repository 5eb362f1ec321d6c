from dataclasses import dataclass, field

# PARAMETER WORD KINDS

PARAM_SLICE = 1
PARAM_ADDRESS = 2
PARAM_SEQUENCE = 3
PARAM_TILE_COLUMNS = 4
PARAM_TILE_ROWS = 5

MAX_TILE_COLUMNS = 20
MAX_TILE_ROWS = 22
MAX_TILE_START = 512

SLICE_B = 0
SLICE_P = 1
SLICE_I = 2

# RECORD TYPES

REC_SLICE = 0x01
REC_CTU = 0x02
REC_SAO = 0x03
REC_CU = 0x04
REC_PU = 0x05
REC_MVD = 0x06
REC_INTRA = 0x07
REC_PCM = 0x08
REC_TU = 0x09
REC_END_SUBSET = 0x0A
REC_END_SEGMENT = 0x0B
REC_ERROR = 0x3F


def _signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def _field(value, bits):
    if not -(1 << bits) < value < (1 << bits):
        raise ValueError(f"{value} does not fit {bits} bits")
    return value & ((1 << bits) - 1)


@dataclass
class SliceParams:
    first_slice_segment_in_pic_flag: int = 1
    dependent_slice_segment_flag: int = 0
    slice_type: int = SLICE_I
    slice_qp: int = 30
    cabac_init_flag: int = 0
    slice_sao_luma_flag: int = 0
    slice_sao_chroma_flag: int = 0
    num_ref_idx_l0_active_minus1: int = 0
    num_ref_idx_l1_active_minus1: int = 0
    mvd_l1_zero_flag: int = 0
    max_num_merge_cand: int = 5

    def word(self):
        return (PARAM_SLICE << 60 | self.first_slice_segment_in_pic_flag << 59
                | self.dependent_slice_segment_flag << 58 | self.slice_type << 56
                | _field(self.slice_qp, 7) << 49 | self.cabac_init_flag << 48
                | self.slice_sao_luma_flag << 47 | self.slice_sao_chroma_flag << 46
                | self.num_ref_idx_l0_active_minus1 << 42 | self.num_ref_idx_l1_active_minus1 << 38
                | self.mvd_l1_zero_flag << 37 | self.max_num_merge_cand << 34)

    @classmethod
    def from_word(cls, word):
        return cls((word >> 59) & 1, (word >> 58) & 1, (word >> 56) & 3, _signed(word >> 49, 7),
                   (word >> 48) & 1, (word >> 47) & 1, (word >> 46) & 1, (word >> 42) & 15,
                   (word >> 38) & 15, (word >> 37) & 1, (word >> 34) & 7)


@dataclass
class AddressParams:
    segment_address: int = 0      # CtbAddrInTs of the segment's first CTU
    slice_address: int = 0        # CtbAddrInTs of the slice's first CTU
    column: int = 0
    row: int = 0

    def word(self):
        return (PARAM_ADDRESS << 60 | self.segment_address << 38 | self.slice_address << 20
                | self.column << 10 | self.row)

    @classmethod
    def from_word(cls, word):
        return cls((word >> 38) & 0x3FFFF, (word >> 20) & 0x3FFFF, (word >> 10) & 0x3FF, word & 0x1FF)


@dataclass
class SequenceParams:
    log2_min_cb: int = 3
    log2_min_tb: int = 2
    log2_max_tb: int = 5
    max_depth_inter: int = 1
    max_depth_intra: int = 1
    amp_enabled_flag: int = 0
    pcm_enabled_flag: int = 0
    log2_min_pcm: int = 3
    log2_max_pcm: int = 3
    pcm_bit_depth_luma: int = 8
    pcm_bit_depth_chroma: int = 8
    bit_depth_luma: int = 8
    bit_depth_chroma: int = 8
    sign_data_hiding_enabled_flag: int = 0
    cu_qp_delta_enabled_flag: int = 0
    diff_cu_qp_delta_depth: int = 0
    transform_skip_enabled_flag: int = 0
    transquant_bypass_enabled_flag: int = 0
    entropy_coding_sync_enabled_flag: int = 0
    tiles_enabled_flag: int = 0
    dependent_slice_segments_enabled_flag: int = 0
    column_starts: list = field(default_factory=lambda: [0])   # first CTB column of each tile column
    row_starts: list = field(default_factory=lambda: [0])

    def words(self):
        sequence = (PARAM_SEQUENCE << 60 | self.log2_min_cb << 57 | self.log2_min_tb << 54
                    | self.log2_max_tb << 51 | self.max_depth_inter << 48 | self.max_depth_intra << 45
                    | self.amp_enabled_flag << 44 | self.pcm_enabled_flag << 43 | self.log2_min_pcm << 40
                    | self.log2_max_pcm << 37 | self.pcm_bit_depth_luma << 33 | self.pcm_bit_depth_chroma << 29
                    | self.bit_depth_luma << 25 | self.bit_depth_chroma << 21
                    | self.sign_data_hiding_enabled_flag << 20 | self.cu_qp_delta_enabled_flag << 19
                    | self.diff_cu_qp_delta_depth << 17 | self.transform_skip_enabled_flag << 16
                    | self.transquant_bypass_enabled_flag << 15 | self.entropy_coding_sync_enabled_flag << 14
                    | self.tiles_enabled_flag << 13 | self.dependent_slice_segments_enabled_flag << 12)
        words = [sequence]
        if self.tiles_enabled_flag:
            for kind, starts in ((PARAM_TILE_COLUMNS, self.column_starts), (PARAM_TILE_ROWS, self.row_starts)):
                for first in range(0, len(starts), 5):
                    word = kind << 60 | (len(starts) - 1) << 55 | first << 50
                    for k, start in enumerate(starts[first:first + 5]):
                        word |= start << (40 - 10 * k)
                    words.append(word)
        return words

    @classmethod
    def from_word(cls, word):
        return cls((word >> 57) & 7, (word >> 54) & 7, (word >> 51) & 7, (word >> 48) & 7, (word >> 45) & 7,
                   (word >> 44) & 1, (word >> 43) & 1, (word >> 40) & 7, (word >> 37) & 7, (word >> 33) & 15,
                   (word >> 29) & 15, (word >> 25) & 15, (word >> 21) & 15, (word >> 20) & 1, (word >> 19) & 1,
                   (word >> 17) & 3, (word >> 16) & 1, (word >> 15) & 1, (word >> 14) & 1, (word >> 13) & 1,
                   (word >> 12) & 1)


def segment_words(slice_params, address, sequence):
    """Parameter words of one slice segment, in interface order."""
    return [slice_params.word(), address.word()] + sequence.words()


class ParameterError(Exception):
    pass


def parse_words(words):
    """Split a segment's parameter words into (SliceParams, AddressParams, SequenceParams).

    Raises ParameterError when words are missing, out of order or unsupported.
    """
    kinds = [word >> 60 for word in words]
    if kinds[:3] != [PARAM_SLICE, PARAM_ADDRESS, PARAM_SEQUENCE]:
        raise ParameterError("SLICE, ADDRESS and SEQUENCE words must come first, in that order")
    slice_params = SliceParams.from_word(words[0])
    address = AddressParams.from_word(words[1])
    sequence = SequenceParams.from_word(words[2])
    _check_slice(slice_params)
    _check_sequence(sequence)

    groups = {PARAM_TILE_COLUMNS: [], PARAM_TILE_ROWS: []}
    last_kind = PARAM_SEQUENCE
    for word in words[3:]:
        kind = word >> 60
        if kind not in groups or kind < last_kind or not sequence.tiles_enabled_flag:
            raise ParameterError(f"unexpected parameter word kind {kind}")
        last_kind = kind
        groups[kind].append(word)
    if sequence.tiles_enabled_flag:
        sequence.column_starts = _tile_starts(groups[PARAM_TILE_COLUMNS], MAX_TILE_COLUMNS)
        sequence.row_starts = _tile_starts(groups[PARAM_TILE_ROWS], MAX_TILE_ROWS)
    return slice_params, address, sequence


def _check_slice(slice_params):
    if slice_params.slice_type == 3:
        raise ParameterError("slice_type 3")
    if not -12 <= slice_params.slice_qp <= 51:
        raise ParameterError("SliceQpY outside -12 to 51")
    if not 1 <= slice_params.max_num_merge_cand <= 5:
        raise ParameterError("MaxNumMergeCand outside 1 to 5")
    if 15 in (slice_params.num_ref_idx_l0_active_minus1, slice_params.num_ref_idx_l1_active_minus1):
        raise ParameterError("num_ref_idx_active_minus1 of 15")


def _check_sequence(sequence):
    if not 8 <= sequence.bit_depth_luma <= 10 or not 8 <= sequence.bit_depth_chroma <= 10:
        raise ParameterError("bit depth outside 8 to 10")
    if not 3 <= sequence.log2_min_cb <= 6:
        raise ParameterError("log2_min_luma_coding_block_size outside 3 to 6")
    if not 2 <= sequence.log2_min_tb < sequence.log2_min_cb:
        raise ParameterError("log2_min_luma_transform_block_size below 2 or not below the minimum coding block")
    if not sequence.log2_min_tb <= sequence.log2_max_tb <= 5:
        raise ParameterError("log2_max_luma_transform_block_size outside its range")
    if not sequence.pcm_enabled_flag:
        return
    if not 1 <= sequence.pcm_bit_depth_luma <= sequence.bit_depth_luma \
            or not 1 <= sequence.pcm_bit_depth_chroma <= sequence.bit_depth_chroma:
        raise ParameterError("PCM bit depth of 0 or above the bit depth")
    if not 3 <= sequence.log2_min_pcm <= sequence.log2_max_pcm <= 5:
        raise ParameterError("PCM block sizes outside their range")


def _tile_starts(words, limit):
    if not words:
        raise ParameterError("tile words missing")
    count = ((words[0] >> 55) & 31) + 1
    if count > limit:
        raise ParameterError("too many tiles")
    starts = []
    for index, word in enumerate(words):
        if ((word >> 55) & 31) + 1 != count or (word >> 50) & 31 != 5 * index:
            raise ParameterError("tile words disagree or out of order")
        starts.extend((word >> (40 - 10 * k)) & 0x3FF for k in range(5))
    if len(words) != -(-count // 5):
        raise ParameterError("tile word count does not match the tile count")
    starts = starts[:count]
    if starts[0] != 0 or any(b <= a for a, b in zip(starts, starts[1:])):
        raise ParameterError("tile boundaries not increasing from 0")
    if starts[-1] >= MAX_TILE_START:
        raise ParameterError("tile start of 512 or more")
    return starts


# SYNTAX RECORDS

def rec_slice(address, dependent, slice_type, slice_qp):
    return REC_SLICE << 58 | address << 40 | dependent << 39 | slice_type << 37 | _field(slice_qp, 7) << 30


def rec_ctu(column, row, address):
    return REC_CTU << 58 | column << 48 | row << 39 | address << 21


def rec_sao(cidx, merge_left, merge_up, type_idx=0, band_position=0, eo_class=0, offsets=(0, 0, 0, 0)):
    word = (REC_SAO << 58 | cidx << 56 | merge_left << 55 | merge_up << 54 | type_idx << 52
            | band_position << 47 | eo_class << 45)
    for k, offset in enumerate(offsets):
        word |= _field(offset, 6) << (18 - 6 * k)
    return word


def rec_cu(x0, y0, log2_size, tq_bypass, skip, intra, part_mode, pcm):
    return (REC_CU << 58 | x0 << 45 | y0 << 32 | log2_size << 29 | tq_bypass << 28 | skip << 27
            | intra << 26 | part_mode << 23 | pcm << 22)


def rec_pu(part_idx, merge_flag, merge_idx, inter_pred_idc, ref_idx_l0, ref_idx_l1, mvp_l0, mvp_l1):
    return (REC_PU << 58 | part_idx << 56 | merge_flag << 55 | merge_idx << 52 | inter_pred_idc << 50
            | ref_idx_l0 << 46 | ref_idx_l1 << 42 | mvp_l0 << 41 | mvp_l1 << 40)


def rec_mvd(list_idx, mvd_x, mvd_y):
    return REC_MVD << 58 | list_idx << 57 | _field(mvd_x, 16) << 41 | _field(mvd_y, 16) << 25


def rec_intra(prev_flags, mpm_idx, rem_modes, chroma_mode):
    word = REC_INTRA << 58 | chroma_mode << 23
    for k in range(4):
        word |= prev_flags[k] << (57 - k) | mpm_idx[k] << (52 - 2 * k) | rem_modes[k] << (41 - 5 * k)
    return word


def rec_pcm(samples):
    word = REC_PCM << 58 | len(samples) << 55
    for k, sample in enumerate(samples):
        word |= sample << (40 - 10 * k)
    return word


def rec_tu(x0, y0, log2_size, depth, cbf_luma, cbf_cb, cbf_cr, qp_delta_coded, qp_delta):
    return (REC_TU << 58 | x0 << 45 | y0 << 32 | log2_size << 29 | depth << 26 | cbf_luma << 25
            | cbf_cb << 24 | cbf_cr << 23 | qp_delta_coded << 22 | _field(qp_delta, 7) << 15)


def rec_end_subset(address):
    return REC_END_SUBSET << 58 | address << 40


def rec_end_segment(address):
    return REC_END_SEGMENT << 58 | address << 40


def rec_error(causes, address):
    return REC_ERROR << 58 | causes << 54 | address << 36


# COEFFICIENT BEATS

def block_beats(cidx, log2_size, x, y, scan_idx, transform_skip, tq_bypass, sub_blocks):
    """Beats of one transform block.

    sub_blocks lists (xS, yS, sixteen coefficients in raster order) in output order.
    """
    beats = []
    base = (cidx | log2_size << 2 | x << 5 | y << 18 | scan_idx << 31 | transform_skip << 33
            | tq_bypass << 34)
    last_index = 2 * len(sub_blocks) - 1
    for k, (xs, ys, coefficients) in enumerate(sub_blocks):
        for half in range(2):
            data = 0
            for i in range(8):
                data |= (coefficients[8 * half + i] & 0xFFFF) << (16 * i)
            index = 2 * k + half
            info = base | xs << 35 | ys << 38 | half << 41 | (index == 0) << 42 | (index == last_index) << 43
            beats.append((info, data))
    return beats
