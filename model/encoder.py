import random
from dataclasses import dataclass, field

import cabac
import derive
import params
from cabac import (CTX_CBF_CHROMA, CTX_CBF_LUMA, CTX_CHROMA_PRED, CTX_CODED_SUB_BLOCK, CTX_CU_QP_DELTA, CTX_CU_SKIP,
                   CTX_GREATER1, CTX_GREATER2, CTX_INTER_PRED, CTX_LAST_X_PREFIX, CTX_LAST_Y_PREFIX,
                   CTX_MERGE_FLAG, CTX_MERGE_IDX, CTX_MVD_GREATER0, CTX_MVD_GREATER1, CTX_MVP_FLAG, CTX_PART_MODE,
                   CTX_PRED_MODE, CTX_PREV_INTRA, CTX_REF_IDX, CTX_RQT_ROOT_CBF, CTX_SAO_MERGE, CTX_SAO_TYPE,
                   CTX_SIG_COEFF, CTX_SPLIT_CU, CTX_SPLIT_TRANSFORM, CTX_TQ_BYPASS, CTX_TRANSFORM_SKIP)
from derive import (PART_2Nx2N, PART_2NxN, PART_2NxnD, PART_2NxnU, PART_Nx2N, PART_NxN, PART_nLx2N, PART_nRx2N,
                    SCAN_ORDER, SCAN_VERTICAL)
from geometry import Geometry
from params import SLICE_B, SLICE_I

PRED_L0, PRED_L1, PRED_BI = 0, 1, 2

DEFAULT_KNOBS = dict(
    split_cu=0.5,            # split_cu_flag where coded
    tq_bypass=0.1,
    skip=0.25,
    intra=0.2,               # pred_mode_flag in P and B slices
    amp=0.5,                 # share of AMP among inter part modes where allowed
    intra_nxn=0.5,
    pcm=0.25,
    mpm=0.5,
    merge=0.4,
    root_cbf=0.8,
    split_tu=0.4,
    cbf_luma=0.7,
    cbf_chroma=0.4,
    qp_delta_extreme=0.1,
    transform_skip=0.4,
    dc_only=0.15,
    far_last=0.3,            # last position drawn over the whole block instead of the first sub-block
    csbf=0.35,
    sig=0.3,
    large_level=0.02,
    huge_level=0.004,
    mvd_large=0.05,
    sao_merge=0.3,
    sao_max_offset=0.15,
)


@dataclass
class SegmentSpec:
    """One slice segment: its first CTU in tile scan, its CTU count, and the slice
    parameters (taken from the slice's first segment when dependent)."""
    first: int
    count: int
    dependent: int = 0
    slice_params: params.SliceParams = None
    zero_words: int = 0      # cabac_zero_words appended after the trailing bits


@dataclass
class PictureSpec:
    width: int
    height: int
    ctb_log2: int
    sequence: params.SequenceParams
    segments: list


@dataclass
class GeneratedSegment:
    words: list
    data: bytes
    records: list = field(default_factory=list)
    beats: list = field(default_factory=list)
    complete: bool = True
    width: int = 0
    height: int = 0
    ctb_log2: int = 0


def add_emulation_prevention(rbsp):
    out = bytearray()
    zeros = 0
    for byte in rbsp:
        if zeros >= 2 and byte <= 3:
            out.append(3)
            zeros = 0
        out.append(byte)
        zeros = zeros + 1 if byte == 0 else 0
    # Data ending in cabac_zero_words gets a final 0x03
    if zeros >= 2:
        out.append(3)
    return bytes(out)


class Grid:
    """Generator-side copy of the per-4x4 data that contexts and intra modes depend on."""

    def __init__(self, width, height):
        self.stride = -(-width // 4)
        self.cells = {}

    def set(self, x0, y0, width, height, **values):
        for y in range(y0 >> 2, (y0 + height) >> 2):
            for x in range(x0 >> 2, (x0 + width) >> 2):
                self.cells.setdefault((x, y), {}).update(values)

    def get(self, x, y, name):
        return self.cells[(x >> 2, y >> 2)][name]


class Generator:
    """Random syntax generator and CABAC encoder of slice segment data.

    Syntax values are drawn at random within the standard's constraints,
    encoded, and the records and beats that a decoder must return are kept
    with each segment. The generator tracks every state the syntax depends on
    itself, apart from the decoder, so that decoding its streams checks one
    against the other. knobs override DEFAULT_KNOBS; last_targets forces last
    positions (log2 size, chroma, x, y) and range_error_block plants a level
    beyond 16 bits in the given block, in its sub-block of scan index
    range_error_sub_block where that is given. mvd_range_error, given as
    (inter_pred_idc, list, component, value, partIdx), plants an MVD component
    outside 16 bits in the first prediction unit of that partIdx that can
    take the prediction direction.
    """

    def __init__(self, seed, knobs=None):
        self.rng = random.Random(seed)
        self.knobs = dict(DEFAULT_KNOBS)
        if knobs:
            extra = {"last_targets", "range_error_block", "range_error_sub_block", "pcm_sizes", "mvd_range_error"}
            unknown = set(knobs) - set(DEFAULT_KNOBS) - extra
            if unknown:
                raise ValueError(f"unknown knobs {sorted(unknown)}")
            self.knobs.update(knobs)
        self.last_targets = list(self.knobs.get("last_targets", []))
        self.block_count = 0
        self.mvd_error = self.knobs.get("mvd_range_error")

    def chance(self, name):
        return self.rng.random() < self.knobs[name]

    # PICTURE
    def picture(self, spec):
        sequence = spec.sequence
        geometry = Geometry(spec.width, spec.height, spec.ctb_log2, sequence.column_starts, sequence.row_starts)
        self.spec = spec
        self.geometry = geometry
        self.sequence = sequence
        self.grid = Grid(spec.width, spec.height)
        self.wpp_contexts = None
        self.dependent_contexts = None
        segments = []
        slice_params = None
        slice_first = 0
        expected_first = 0
        for index, segment in enumerate(spec.segments):
            if segment.first != expected_first:
                raise ValueError("segments must cover the picture in tile scan order")
            expected_first += segment.count
            if not segment.dependent:
                slice_params = segment.slice_params
                slice_first = segment.first
            current = params.SliceParams(**vars(slice_params))
            current.first_slice_segment_in_pic_flag = int(index == 0)
            current.dependent_slice_segment_flag = segment.dependent
            segments.append(self.segment(segment, current, slice_first))
        if expected_first != geometry.count:
            raise ValueError("segments do not cover the picture")
        return segments

    # SEGMENT
    def segment(self, segment, slice_params, slice_first):
        geometry = self.geometry
        sequence = self.sequence
        column, row = geometry.column_row(segment.first)
        address = params.AddressParams(segment.first, slice_first, column, row)
        words = params.segment_words(slice_params, address, sequence)
        self.slice = slice_params
        self.slice_first = slice_first
        self.segment_first = segment.first
        self.init_type = cabac.init_type_for(slice_params.slice_type, slice_params.cabac_init_flag)
        self.qp_bd_offset = 6 * (sequence.bit_depth_luma - 8)
        self.log2_min_cu_qp_delta = geometry.ctb_log2 - sequence.diff_cu_qp_delta_depth
        self.qp_delta_coded = False
        self.qp_delta = 0
        self.records = [params.rec_slice(segment.first, slice_params.dependent_slice_segment_flag,
                                         slice_params.slice_type, slice_params.slice_qp)]
        self.beats = []
        self.writer = cabac.BitWriter()
        self.coder = cabac.ArithmeticEncoder(self.writer)

        last = segment.first + segment.count - 1
        start_substream = True
        for ts in range(segment.first, last + 1):
            self.ts = ts
            column, row = geometry.column_row(ts)
            self.records.append(params.rec_ctu(column, row, ts))
            if start_substream:
                self.substream_contexts(ts, column, row)
                self.coder.start()
            self.ctu(column, row)
            if sequence.entropy_coding_sync_enabled_flag and geometry.wpp_storage_after(ts):
                self.wpp_contexts = [list(context) for context in self.coder.contexts]
            if ts == last:
                self.coder.terminate(1)
                if sequence.dependent_slice_segments_enabled_flag:
                    self.dependent_contexts = [list(context) for context in self.coder.contexts]
                self.records.append(params.rec_end_segment(ts))
                self.writer.align_zero()
                break
            self.coder.terminate(0)
            following = ts + 1
            new_tile = geometry.tile_id[following] != geometry.tile_id[ts]
            new_row = geometry.tile_first_column(geometry.column_row(following)[0]) == \
                geometry.column_row(following)[0]
            start_substream = bool((sequence.tiles_enabled_flag and new_tile)
                                   or (sequence.entropy_coding_sync_enabled_flag and new_row))
            if start_substream:
                self.coder.terminate(1)
                self.records.append(params.rec_end_subset(ts))
                self.writer.align_zero()

        rbsp = bytes(self.writer.bytes) + b"\x00\x00" * segment.zero_words
        records = [(record, False) for record in self.records]
        records[-1] = (records[-1][0], True)
        return GeneratedSegment(words, add_emulation_prevention(rbsp), records, self.beats, True,
                                self.spec.width, self.spec.height, self.spec.ctb_log2)

    def neighbour(self, x, y):
        """Availability of the block holding (x, y), by picture, slice and tile."""
        geometry = self.geometry
        if x < 0 or y < 0 or x >= geometry.width or y >= geometry.height:
            return False
        ts = geometry.rs_to_ts[(y >> geometry.ctb_log2) * geometry.width_ctbs + (x >> geometry.ctb_log2)]
        return self.slice_first <= ts <= self.ts and geometry.tile_id[ts] == geometry.tile_id[self.ts]

    def substream_contexts(self, ts, column, row):
        geometry = self.geometry
        size = geometry.ctb_size
        source = None
        first_in_tile = ts == 0 or geometry.tile_id[ts] != geometry.tile_id[ts - 1]
        if first_in_tile:
            pass
        elif self.sequence.entropy_coding_sync_enabled_flag and geometry.tile_first_column(column) == column:
            if self.neighbour((column + 1) * size, (row - 1) * size):
                source = self.wpp_contexts
        elif ts == self.segment_first and self.slice.dependent_slice_segment_flag:
            source = self.dependent_contexts
        if source is None:
            self.coder.contexts = cabac.initial_contexts(self.init_type, self.slice.slice_qp)
        else:
            self.coder.contexts = [list(context) for context in source]

    # CTU
    def ctu(self, column, row):
        log2_ctb = self.geometry.ctb_log2
        if self.slice.slice_sao_luma_flag or self.slice.slice_sao_chroma_flag:
            self.sao(column, row)
        self.quadtree(column << log2_ctb, row << log2_ctb, log2_ctb, 0)

    def sao(self, column, row):
        geometry = self.geometry
        coder = self.coder
        rs = geometry.ts_to_rs[self.ts]
        merge_left = merge_up = 0
        if column > 0:
            left = geometry.rs_to_ts[rs - 1]
            if left >= self.slice_first and geometry.tile_id[left] == geometry.tile_id[self.ts]:
                merge_left = int(self.chance("sao_merge"))
                coder.decision(CTX_SAO_MERGE, merge_left)
        if row > 0 and not merge_left:
            up = geometry.rs_to_ts[rs - geometry.width_ctbs]
            if up >= self.slice_first and geometry.tile_id[up] == geometry.tile_id[self.ts]:
                merge_up = int(self.chance("sao_merge"))
                coder.decision(CTX_SAO_MERGE, merge_up)
        components = []
        if self.slice.slice_sao_luma_flag:
            components.append(0)
        if self.slice.slice_sao_chroma_flag:
            components += [1, 2]
        if merge_left or merge_up:
            for cidx in components:
                self.records.append(params.rec_sao(cidx, merge_left, merge_up))
            return

        chroma_type = chroma_class = 0
        for cidx in components:
            if cidx < 2:
                type_idx = self.rng.randrange(3)
                coder.decision(CTX_SAO_TYPE, int(type_idx > 0))
                if type_idx:
                    coder.bypass(type_idx - 1)
                if cidx == 1:
                    chroma_type = type_idx
            else:
                type_idx = chroma_type
            band_position = eo_class = 0
            offsets = [0, 0, 0, 0]
            if type_idx:
                depth = self.sequence.bit_depth_luma if cidx == 0 else self.sequence.bit_depth_chroma
                largest = (1 << (min(depth, 10) - 5)) - 1
                magnitudes = [largest if self.chance("sao_max_offset") else self.rng.randint(0, min(largest, 4))
                              for _ in range(4)]
                for magnitude in magnitudes:
                    coder.bypass_bits((1 << magnitude) - 1, magnitude)
                    if magnitude < largest:
                        coder.bypass(0)
                if type_idx == 1:
                    for k, magnitude in enumerate(magnitudes):
                        if magnitude:
                            negative = self.rng.randrange(2)
                            coder.bypass(negative)
                            offsets[k] = -magnitude if negative else magnitude
                    band_position = self.rng.randrange(32)
                    coder.bypass_bits(band_position, 5)
                else:
                    if cidx < 2:
                        eo_class = self.rng.randrange(4)
                        coder.bypass_bits(eo_class, 2)
                        chroma_class = eo_class
                    else:
                        eo_class = chroma_class
                    offsets = [magnitudes[0], magnitudes[1], -magnitudes[2], -magnitudes[3]]
            self.records.append(params.rec_sao(cidx, 0, 0, type_idx, band_position, eo_class, offsets))

    # CODING QUADTREE
    def quadtree(self, x0, y0, log2_size, depth):
        sequence = self.sequence
        geometry = self.geometry
        size = 1 << log2_size
        if x0 + size <= geometry.width and y0 + size <= geometry.height and log2_size > sequence.log2_min_cb:
            split = int(self.chance("split_cu"))
            context = CTX_SPLIT_CU
            for x, y in ((x0 - 1, y0), (x0, y0 - 1)):
                if self.neighbour(x, y) and self.grid.get(x, y, "depth") > depth:
                    context += 1
            self.coder.decision(context, split)
        else:
            split = int(log2_size > sequence.log2_min_cb)
        if sequence.cu_qp_delta_enabled_flag and log2_size >= self.log2_min_cu_qp_delta:
            self.qp_delta_coded = False
            self.qp_delta = 0
        if split:
            half = size >> 1
            for x, y in ((x0, y0), (x0 + half, y0), (x0, y0 + half), (x0 + half, y0 + half)):
                if x < geometry.width and y < geometry.height:
                    self.quadtree(x, y, log2_size - 1, depth + 1)
        else:
            self.coding_unit(x0, y0, log2_size, depth)

    # CODING UNIT
    def coding_unit(self, x0, y0, log2_size, depth):
        sequence = self.sequence
        coder = self.coder
        size = 1 << log2_size
        tq_bypass = 0
        if sequence.transquant_bypass_enabled_flag:
            tq_bypass = int(self.chance("tq_bypass"))
            coder.decision(CTX_TQ_BYPASS, tq_bypass)
        skip = 0
        if self.slice.slice_type != SLICE_I:
            skip = int(self.chance("skip"))
            context = CTX_CU_SKIP
            for x, y in ((x0 - 1, y0), (x0, y0 - 1)):
                if self.neighbour(x, y) and self.grid.get(x, y, "skip"):
                    context += 1
            coder.decision(context, skip)
        self.cu_depth = depth
        self.tq_bypass = tq_bypass
        self.grid.set(x0, y0, size, size, depth=depth, skip=skip, intra=0, pcm=0, mode=derive.INTRA_DC)

        if skip:
            self.records.append(params.rec_cu(x0, y0, log2_size, tq_bypass, 1, 0, PART_2Nx2N, 0))
            self.prediction_unit(0, size, size, True)
            return

        intra = 1
        if self.slice.slice_type != SLICE_I:
            intra = int(self.chance("intra"))
            coder.decision(CTX_PRED_MODE, intra)
        part_mode = PART_2Nx2N
        if intra:
            if log2_size == sequence.log2_min_cb:
                part_mode = PART_NxN if self.chance("intra_nxn") else PART_2Nx2N
                coder.decision(CTX_PART_MODE, int(part_mode == PART_2Nx2N))
        else:
            part_mode = self.choose_inter_part(log2_size)
            self.encode_inter_part(part_mode, log2_size)
        pcm = 0
        if (intra and part_mode == PART_2Nx2N and sequence.pcm_enabled_flag
                and sequence.log2_min_pcm <= log2_size <= sequence.log2_max_pcm):
            pcm = int(self.chance("pcm"))
            coder.terminate(pcm)
        self.grid.set(x0, y0, size, size, intra=intra, pcm=pcm)
        self.records.append(params.rec_cu(x0, y0, log2_size, tq_bypass, 0, intra, part_mode, pcm))
        self.intra = intra
        self.part_mode = part_mode

        if pcm:
            self.pcm_samples(log2_size)
            return
        merge_2nx2n = False
        if intra:
            self.intra_modes(x0, y0, size, part_mode)
        else:
            for part_idx, (x, y, width, height) in enumerate(derive.prediction_blocks(part_mode, x0, y0, size)):
                merge = self.prediction_unit(part_idx, width, height, False)
                merge_2nx2n = merge_2nx2n or (part_mode == PART_2Nx2N and merge)
        root_cbf = 1
        if not intra and not merge_2nx2n:
            root_cbf = int(self.chance("root_cbf"))
            coder.decision(CTX_RQT_ROOT_CBF, root_cbf)
        if root_cbf:
            self.intra_split = intra and part_mode == PART_NxN
            if intra:
                self.max_trafo_depth = sequence.max_depth_intra + int(self.intra_split)
            else:
                self.max_trafo_depth = sequence.max_depth_inter
            self.transform_tree(x0, y0, x0, y0, log2_size, 0, 0, 0, 0)

    def choose_inter_part(self, log2_size):
        sequence = self.sequence
        if log2_size == sequence.log2_min_cb:
            options = [PART_2Nx2N, PART_2NxN, PART_Nx2N] + ([PART_NxN] if log2_size > 3 else [])
            return self.rng.choice(options)
        if sequence.amp_enabled_flag and self.chance("amp"):
            return self.rng.choice((PART_2NxnU, PART_2NxnD, PART_nLx2N, PART_nRx2N))
        return self.rng.choice((PART_2Nx2N, PART_2NxN, PART_Nx2N))

    def encode_inter_part(self, part_mode, log2_size):
        coder = self.coder
        coder.decision(CTX_PART_MODE, int(part_mode == PART_2Nx2N))
        if part_mode == PART_2Nx2N:
            return
        horizontal = part_mode in (PART_2NxN, PART_2NxnU, PART_2NxnD)
        if log2_size == self.sequence.log2_min_cb:
            coder.decision(CTX_PART_MODE + 1, int(horizontal))
            if not horizontal and log2_size > 3:
                coder.decision(CTX_PART_MODE + 2, int(part_mode == PART_Nx2N))
            return
        coder.decision(CTX_PART_MODE + 1, int(horizontal))
        if not self.sequence.amp_enabled_flag:
            return
        symmetric = part_mode in (PART_2NxN, PART_Nx2N)
        coder.decision(CTX_PART_MODE + 3, int(symmetric))
        if not symmetric:
            coder.bypass(int(part_mode in (PART_2NxnD, PART_nRx2N)))

    def pcm_samples(self, log2_size):
        sequence = self.sequence
        self.writer.align_zero()
        luma = 1 << (2 * log2_size)
        pending = []
        for k in range(luma + (luma >> 1)):
            depth = sequence.pcm_bit_depth_luma if k < luma else sequence.pcm_bit_depth_chroma
            sample = self.rng.choice((0, (1 << depth) - 1, self.rng.randrange(1 << depth)))
            self.writer.bits(sample, depth)
            pending.append(sample)
            if len(pending) == 5:
                self.records.append(params.rec_pcm(pending))
                pending = []
        if pending:
            self.records.append(params.rec_pcm(pending))
        self.coder.start()

    # INTRA MODES
    def intra_modes(self, x0, y0, size, part_mode):
        coder = self.coder
        count = 4 if part_mode == PART_NxN else 1
        block = size >> 1 if count == 4 else size
        ctb_top_mask = ~((1 << self.geometry.ctb_log2) - 1)
        prev = [0] * 4
        mpm_idx = [0] * 4
        rem = [0] * 4
        modes = []
        for k in range(count):
            x = x0 + block * (k & 1)
            y = y0 + block * (k >> 1)
            left = derive.INTRA_DC
            if self.neighbour(x - 1, y) and self.grid.get(x - 1, y, "intra") and not self.grid.get(x - 1, y, "pcm"):
                left = self.grid.get(x - 1, y, "mode")
            above = derive.INTRA_DC
            if (self.neighbour(x, y - 1) and y - 1 >= (y & ctb_top_mask) and self.grid.get(x, y - 1, "intra")
                    and not self.grid.get(x, y - 1, "pcm")):
                above = self.grid.get(x, y - 1, "mode")
            candidates = derive.mpm_list(left, above)
            if self.chance("mpm"):
                prev[k] = 1
                mpm_idx[k] = self.rng.randrange(3)
                mode = candidates[mpm_idx[k]]
            else:
                mode = self.rng.choice([m for m in range(35) if m not in candidates])
                rem[k] = derive.rem_from_mode(candidates, mode)
            self.grid.set(x, y, block, block, mode=mode)
            modes.append(mode)
        for k in range(count):
            coder.decision(CTX_PREV_INTRA, prev[k])
        for k in range(count):
            if prev[k]:
                coder.bypass(int(mpm_idx[k] > 0))
                if mpm_idx[k]:
                    coder.bypass(int(mpm_idx[k] > 1))
            else:
                coder.bypass_bits(rem[k], 5)
        chroma_syntax = self.rng.randrange(5)
        coder.decision(CTX_CHROMA_PRED, int(chroma_syntax != 4))
        if chroma_syntax != 4:
            coder.bypass_bits(chroma_syntax, 2)
        self.chroma_mode = derive.chroma_mode(chroma_syntax, modes[0])
        self.records.append(params.rec_intra(prev, mpm_idx, rem, chroma_syntax))

    # PREDICTION UNIT
    def planted_mvd(self, part_idx, width, height, skip):
        """The planted MVD error, when this prediction unit takes it."""
        if self.mvd_error is None or skip:
            return None
        direction, list_idx, _, _, target_part = self.mvd_error
        if part_idx != target_part:
            return None
        if direction != PRED_L0 and self.slice.slice_type != SLICE_B:
            return None
        if direction == PRED_BI and (width + height == 12 or (list_idx == 1 and self.slice.mvd_l1_zero_flag)):
            return None
        planted = self.mvd_error
        self.mvd_error = None
        return planted

    def prediction_unit(self, part_idx, width, height, skip):
        coder = self.coder
        slice_params = self.slice
        planted = self.planted_mvd(part_idx, width, height, skip)
        merge_flag = 1
        if not skip:
            merge_flag = 0 if planted else int(self.chance("merge"))
            coder.decision(CTX_MERGE_FLAG, merge_flag)
        merge_idx = 0
        direction = PRED_L0
        ref_idx = [0, 0]
        mvp = [0, 0]
        mvds = []
        if merge_flag:
            largest = slice_params.max_num_merge_cand - 1
            if largest > 0:
                merge_idx = self.rng.randint(0, largest)
                coder.decision(CTX_MERGE_IDX, int(merge_idx > 0))
                for k in range(1, largest):
                    if merge_idx < k:
                        break
                    coder.bypass(int(merge_idx > k))
        else:
            if slice_params.slice_type == SLICE_B:
                if width + height == 12:
                    direction = planted[0] if planted else self.rng.choice((PRED_L0, PRED_L1))
                    coder.decision(CTX_INTER_PRED + 4, direction)
                else:
                    direction = planted[0] if planted else self.rng.choice((PRED_L0, PRED_L1, PRED_BI))
                    coder.decision(CTX_INTER_PRED + self.cu_depth, int(direction == PRED_BI))
                    if direction != PRED_BI:
                        coder.decision(CTX_INTER_PRED + 4, direction)
            for list_idx in (0, 1):
                if direction == (PRED_L1 if list_idx == 0 else PRED_L0):
                    continue
                largest = (slice_params.num_ref_idx_l0_active_minus1 if list_idx == 0
                           else slice_params.num_ref_idx_l1_active_minus1)
                if largest > 0:
                    ref_idx[list_idx] = self.rng.randint(0, largest)
                    self.encode_ref_idx(ref_idx[list_idx], largest)
                if not (list_idx == 1 and slice_params.mvd_l1_zero_flag and direction == PRED_BI):
                    mvd = [self.mvd_component(), self.mvd_component()]
                    if planted and planted[1] == list_idx:
                        mvd[planted[2]] = planted[3]
                    self.encode_mvd(mvd)
                    mvds.append((list_idx, mvd))
                mvp[list_idx] = self.rng.randrange(2)
                coder.decision(CTX_MVP_FLAG, mvp[list_idx])
        self.records.append(params.rec_pu(part_idx, merge_flag, merge_idx, direction, ref_idx[0], ref_idx[1],
                                          mvp[0], mvp[1]))
        for list_idx, (mvd_x, mvd_y) in mvds:
            self.records.append(params.rec_mvd(list_idx, mvd_x, mvd_y))
        return merge_flag

    def encode_ref_idx(self, value, largest):
        for k in range(largest):
            bin_value = int(value > k)
            if k < 2:
                self.coder.decision(CTX_REF_IDX + k, bin_value)
            else:
                self.coder.bypass(bin_value)
            if not bin_value:
                break

    def mvd_component(self):
        draw = self.rng.random()
        if draw < 0.3:
            return 0
        if draw < 0.3 + self.knobs["mvd_large"]:
            return self.rng.choice((-(1 << 15), (1 << 15) - 1, self.rng.randint(-(1 << 15), (1 << 15) - 1)))
        if draw < 0.8:
            return self.rng.choice((-1, 1)) * self.rng.randint(1, 8)
        return self.rng.randint(-1000, 1000)

    def encode_mvd(self, mvd):
        coder = self.coder
        magnitudes = [abs(value) for value in mvd]
        for magnitude in magnitudes:
            coder.decision(CTX_MVD_GREATER0, int(magnitude > 0))
        for magnitude in magnitudes:
            if magnitude > 0:
                coder.decision(CTX_MVD_GREATER1, int(magnitude > 1))
        for value, magnitude in zip(mvd, magnitudes):
            if magnitude > 0:
                if magnitude > 1:
                    for bin_value in derive.exp_golomb_bins(magnitude - 2, 1):
                        coder.bypass(bin_value)
                coder.bypass(int(value < 0))

    # TRANSFORM TREE
    def transform_tree(self, x0, y0, x_base, y_base, log2_size, depth, block_index, parent_cb, parent_cr):
        sequence = self.sequence
        coder = self.coder
        if (sequence.log2_min_tb < log2_size <= sequence.log2_max_tb and depth < self.max_trafo_depth
                and not (self.intra_split and depth == 0)):
            split = int(self.chance("split_tu"))
            coder.decision(CTX_SPLIT_TRANSFORM + 5 - log2_size, split)
        else:
            inter_split = (sequence.max_depth_inter == 0 and not self.intra and self.part_mode != PART_2Nx2N
                           and depth == 0)
            split = int(log2_size > sequence.log2_max_tb or (self.intra_split and depth == 0) or inter_split)
        cbf_cb = cbf_cr = 0
        if log2_size > 2:
            if depth == 0 or parent_cb:
                cbf_cb = int(self.chance("cbf_chroma"))
                coder.decision(CTX_CBF_CHROMA + depth, cbf_cb)
            if depth == 0 or parent_cr:
                cbf_cr = int(self.chance("cbf_chroma"))
                coder.decision(CTX_CBF_CHROMA + depth, cbf_cr)
        else:
            cbf_cb, cbf_cr = parent_cb, parent_cr
        if split:
            half = 1 << (log2_size - 1)
            for k, (x, y) in enumerate(((x0, y0), (x0 + half, y0), (x0, y0 + half), (x0 + half, y0 + half))):
                self.transform_tree(x, y, x0, y0, log2_size - 1, depth + 1, k, cbf_cb, cbf_cr)
            return
        cbf_luma = 1
        if self.intra or depth != 0 or cbf_cb or cbf_cr:
            cbf_luma = int(self.chance("cbf_luma"))
            coder.decision(CTX_CBF_LUMA + (1 if depth == 0 else 0), cbf_luma)
        self.transform_unit(x0, y0, x_base, y_base, log2_size, depth, block_index, cbf_luma, cbf_cb, cbf_cr)

    def transform_unit(self, x0, y0, x_base, y_base, log2_size, depth, block_index, cbf_luma, cbf_cb, cbf_cr):
        sequence = self.sequence
        coder = self.coder
        coded_here = 0
        if (cbf_luma or cbf_cb or cbf_cr) and sequence.cu_qp_delta_enabled_flag and not self.qp_delta_coded:
            limit = 26 + self.qp_bd_offset // 2
            if self.chance("qp_delta_extreme"):
                value = self.rng.choice((-limit, limit - 1))
            else:
                value = self.rng.randint(-3, 3)
            magnitude = abs(value)
            for k in range(min(magnitude, 5) + (1 if magnitude < 5 else 0)):
                coder.decision(CTX_CU_QP_DELTA + (1 if k else 0), int(k < magnitude))
            if magnitude >= 5:
                for bin_value in derive.exp_golomb_bins(magnitude - 5, 0):
                    coder.bypass(bin_value)
            if magnitude:
                coder.bypass(int(value < 0))
            self.qp_delta_coded = True
            self.qp_delta = value
            coded_here = 1
        chroma_here = log2_size > 2 or block_index == 3
        self.records.append(params.rec_tu(x0, y0, log2_size, depth, cbf_luma, cbf_cb if chroma_here else 0,
                                          cbf_cr if chroma_here else 0, coded_here, self.qp_delta))
        if cbf_luma:
            mode = self.grid.get(x0, y0, "mode")
            scan_idx = derive.scan_idx_for(self.intra, log2_size, 0, mode)
            self.residual(x0, y0, log2_size, 0, scan_idx)
        if chroma_here:
            if log2_size > 2:
                x, y, log2_chroma = x0 >> 1, y0 >> 1, log2_size - 1
            else:
                x, y, log2_chroma = x_base >> 1, y_base >> 1, 2
            scan_idx = derive.scan_idx_for(self.intra, log2_chroma, 1, self.chroma_mode if self.intra else 0)
            if cbf_cb:
                self.residual(x, y, log2_chroma, 1, scan_idx)
            if cbf_cr:
                self.residual(x, y, log2_chroma, 2, scan_idx)

    # RESIDUAL CODING
    def level(self):
        draw = self.rng.random()
        if draw < self.knobs["huge_level"]:
            return self.rng.choice((32767, 32768, self.rng.randint(16384, 32767)))
        if draw < self.knobs["huge_level"] + self.knobs["large_level"]:
            return self.rng.randint(11, 3000)
        if draw < 0.6:
            return 1
        if draw < 0.8:
            return 2
        return self.rng.randint(3, 10)

    def choose_coefficients(self, log2_size, cidx, scan_idx):
        """Coefficient array (raster order) of a block with at least one nonzero coefficient."""
        size = 1 << log2_size
        blocks = 1 << (log2_size - 2)
        sub_block_scan = SCAN_ORDER[log2_size - 2][scan_idx]
        position_scan = SCAN_ORDER[2][scan_idx]
        coefficients = [0] * (size * size)

        target = None
        for k, (target_size, target_cidx, x, y) in enumerate(self.last_targets):
            if target_size == log2_size and target_cidx == min(cidx, 1):
                target = (x, y)
                del self.last_targets[k]
                break
        if target is not None:
            last_sub_block = sub_block_scan.index((target[0] >> 2, target[1] >> 2))
            last_position = position_scan.index((target[0] & 3, target[1] & 3))
        elif self.chance("dc_only"):
            last_sub_block = last_position = 0
        elif self.chance("far_last"):
            last_sub_block = self.rng.randrange(blocks * blocks)
            last_position = self.rng.randrange(16)
        else:
            last_sub_block = 0
            last_position = self.rng.randrange(16)

        for i in range(last_sub_block + 1):
            xs, ys = sub_block_scan[i]
            if i == last_sub_block:
                top = last_position
                chosen = [n for n in range(top) if self.chance("sig")] + [top]
            elif i == 0 or self.chance("csbf"):
                chosen = [n for n in range(16) if self.chance("sig")]
                if not chosen and i > 0:
                    chosen = [0]
            else:
                chosen = []
            for n in chosen:
                x = (xs << 2) + position_scan[n][0]
                y = (ys << 2) + position_scan[n][1]
                level = self.level()
                negative = self.rng.randrange(2)
                if level == 32768 and not negative:
                    level = 32767
                coefficients[y * size + x] = -level if negative else level
        return coefficients

    def residual(self, x0, y0, log2_size, cidx, scan_idx):
        sequence = self.sequence
        coder = self.coder
        size = 1 << log2_size
        blocks = 1 << (log2_size - 2)
        transform_skip = 0
        if sequence.transform_skip_enabled_flag and not self.tq_bypass and log2_size == 2:
            transform_skip = int(self.chance("transform_skip"))
            coder.decision(CTX_TRANSFORM_SKIP + (1 if cidx else 0), transform_skip)

        coefficients = self.choose_coefficients(log2_size, cidx, scan_idx)
        sub_block_scan = SCAN_ORDER[log2_size - 2][scan_idx]
        position_scan = SCAN_ORDER[2][scan_idx]

        def at(i, n):
            xs, ys = sub_block_scan[i]
            x = (xs << 2) + position_scan[n][0]
            y = (ys << 2) + position_scan[n][1]
            return y * size + x

        # Sign data hiding: the first coefficient's sign must follow the parity
        if sequence.sign_data_hiding_enabled_flag and not self.tq_bypass:
            for i in range(blocks * blocks):
                positions = [n for n in range(15, -1, -1) if coefficients[at(i, n)]]
                if positions and positions[0] - positions[-1] > 3:
                    first = at(i, positions[-1])
                    magnitude = min(abs(coefficients[first]), 32767)
                    coefficients[first] = magnitude
                    total = sum(abs(coefficients[at(i, n)]) for n in positions)
                    coefficients[first] = -magnitude if total & 1 else magnitude

        range_error = self.knobs.get("range_error_block")
        self.block_count += 1
        if range_error is not None and self.block_count == range_error:
            target = self.knobs.get("range_error_sub_block")
            if target is None:
                index = next(k for k, value in enumerate(coefficients) if value)
            else:
                index = next((at(target, n) for n in range(16) if coefficients[at(target, n)]), at(target, 0))
            coefficients[index] = 40000

        # Last significant coefficient
        last_sub_block = last_position = None
        for i in range(blocks * blocks - 1, -1, -1):
            for n in range(15, -1, -1):
                if coefficients[at(i, n)]:
                    last_sub_block, last_position = i, n
                    break
            if last_sub_block is not None:
                break
        xs, ys = sub_block_scan[last_sub_block]
        last_x = (xs << 2) + position_scan[last_position][0]
        last_y = (ys << 2) + position_scan[last_position][1]
        if scan_idx == SCAN_VERTICAL:
            last_x, last_y = last_y, last_x
        largest = (log2_size << 1) - 1
        splits = [derive.last_position_split(last_x), derive.last_position_split(last_y)]
        for base, (prefix, _, _) in zip((CTX_LAST_X_PREFIX, CTX_LAST_Y_PREFIX), splits):
            for k in range(min(prefix + 1, largest)):
                coder.decision(base + derive.last_prefix_context(log2_size, cidx, k), int(k < prefix))
        for prefix, suffix, length in splits:
            coder.bypass_bits(suffix, length)

        coded = [[0] * blocks for _ in range(blocks)]
        sub_blocks = []
        previous_greater1 = None
        for i in range(last_sub_block, -1, -1):
            xs, ys = sub_block_scan[i]
            values = [coefficients[at(i, n)] for n in range(16)]
            right = coded[xs + 1][ys] if xs + 1 < blocks else 0
            below = coded[xs][ys + 1] if ys + 1 < blocks else 0
            infer_dc = False
            if 0 < i < last_sub_block:
                coded[xs][ys] = int(any(values))
                coder.decision(CTX_CODED_SUB_BLOCK + derive.csbf_context(cidx, right, below), coded[xs][ys])
                infer_dc = True
            else:
                coded[xs][ys] = 1
            if not coded[xs][ys]:
                continue
            start = last_position - 1 if i == last_sub_block else 15
            for n in range(start, -1, -1):
                if n > 0 or not infer_dc:
                    x = (xs << 2) + position_scan[n][0]
                    y = (ys << 2) + position_scan[n][1]
                    significant = int(values[n] != 0)
                    coder.decision(CTX_SIG_COEFF + derive.sig_context(log2_size, cidx, scan_idx, x, y,
                                                                       right + 2 * below), significant)
                    if significant:
                        infer_dc = False
                elif not values[0]:
                    raise AssertionError("inferred DC coefficient is zero")

            positions = [n for n in range(15, -1, -1) if values[n]]
            if positions:
                context_set = 0 if (i == 0 or cidx > 0) else 2
                if previous_greater1:
                    context_set += 1
                greater1_context = 1
                first_greater1 = None
                flags = []
                for n in positions[:8]:
                    flag = int(abs(values[n]) > 1)
                    coder.decision(CTX_GREATER1 + 4 * context_set + min(3, greater1_context) + (16 if cidx else 0),
                                   flag)
                    flags.append(flag)
                    if flag and first_greater1 is None:
                        first_greater1 = n
                    if greater1_context > 0:
                        greater1_context = 0 if flag else greater1_context + 1
                previous_greater1 = any(flags)
                if first_greater1 is not None:
                    coder.decision(CTX_GREATER2 + context_set + (4 if cidx else 0),
                                   int(abs(values[first_greater1]) > 2))
                hidden = (sequence.sign_data_hiding_enabled_flag and not self.tq_bypass
                          and positions[0] - positions[-1] > 3)
                for n in positions:
                    if not (hidden and n == positions[-1]):
                        coder.bypass(int(values[n] < 0))
                rice = 0
                for count, n in enumerate(positions):
                    magnitude = abs(values[n])
                    if count < 8:
                        greater1 = int(magnitude > 1)
                        base = 1 + greater1 + (int(magnitude > 2) if n == first_greater1 else 0)
                        threshold = 3 if n == first_greater1 else 2
                    else:
                        base = threshold = 1
                    if base == threshold:
                        for bin_value in derive.remaining_bins(magnitude - base, rice):
                            coder.bypass(bin_value)
                        if magnitude > 3 * (1 << rice):
                            rice = min(rice + 1, 4)
            raster = [0] * 16
            for n in range(16):
                px, py = position_scan[n]
                raster[py * 4 + px] = values[n]
            sub_blocks.append((xs, ys, raster))
        self.beats.extend(params.block_beats(cidx, log2_size, x0, y0, scan_idx, transform_skip, self.tq_bypass,
                                             sub_blocks))
