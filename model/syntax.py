from collections import Counter
from dataclasses import dataclass, field

import cabac
import derive
import params
from cabac import (BinStats, DecodeError, ERR_PARAMETER, ERR_RANGE, CTX_CBF_CHROMA, CTX_CBF_LUMA,
                   CTX_CHROMA_PRED, CTX_CODED_SUB_BLOCK, CTX_CU_QP_DELTA, CTX_CU_SKIP, CTX_GREATER1,
                   CTX_GREATER2, CTX_INTER_PRED, CTX_LAST_X_PREFIX, CTX_LAST_Y_PREFIX, CTX_MERGE_FLAG,
                   CTX_MERGE_IDX, CTX_MVD_GREATER0, CTX_MVD_GREATER1, CTX_MVP_FLAG, CTX_PART_MODE,
                   CTX_PRED_MODE, CTX_PREV_INTRA, CTX_REF_IDX, CTX_RQT_ROOT_CBF, CTX_SAO_MERGE, CTX_SAO_TYPE,
                   CTX_SIG_COEFF, CTX_SPLIT_CU, CTX_SPLIT_TRANSFORM, CTX_TQ_BYPASS, CTX_TRANSFORM_SKIP)
from derive import (PART_2Nx2N, PART_2NxN, PART_2NxnD, PART_2NxnU, PART_Nx2N, PART_NxN, PART_nLx2N, PART_nRx2N,
                    SCAN_ORDER, SCAN_VERTICAL)
from geometry import Availability, Geometry
from params import SLICE_B, SLICE_I

PRED_L0, PRED_L1, PRED_BI = 0, 1, 2

MAX_WIDTH = 8192
MAX_HEIGHT = 4352
MAX_LEVEL = 32768
MAX_REMAINING_PREFIX = 32


def remove_emulation_prevention(data):
    """Drop every 0x03 that follows two zero bytes; the count starts at the first byte."""
    out = bytearray()
    zeros = 0
    for byte in data:
        if zeros >= 2 and byte == 3:
            zeros = 0
            continue
        out.append(byte)
        zeros = zeros + 1 if byte == 0 else 0
    return bytes(out)


class _VisibilityWatch:
    """Passes decisions and bypass bins to the engine and notes when a block becomes visible."""

    def __init__(self, engine):
        self.engine = engine
        self.visible = False
        self.armed = False
        self.sub_block = None

    def reach_sub_block_zero(self, flags_known):
        if flags_known:
            self.visible = True
        else:
            self.armed = True

    def decision(self, context):
        value = self.engine.decision(context)
        if self.armed:
            self.visible = True
        return value

    def bypass(self):
        value = self.engine.bypass()
        if self.armed:
            self.visible = True
        return value


class PictureState:
    """Decoded data of one picture that later segments may use, on a 4x4 grid."""

    def __init__(self, width, height, ctb_log2):
        self.width = width
        self.height = height
        self.ctb_log2 = ctb_log2
        self.stride = -(-width // 4)
        units = self.stride * -(-height // 4)
        self.depth = bytearray(units)
        self.skip = bytearray(units)
        self.intra = bytearray(units)
        self.pcm = bytearray(units)
        self.luma_mode = bytearray(units)
        self.wpp_contexts = None
        self.dependent_contexts = None

    def unit(self, x, y):
        return (y >> 2) * self.stride + (x >> 2)

    def fill(self, array, x0, y0, width, height, value):
        for y in range(y0 >> 2, (y0 + height) >> 2):
            start = y * self.stride + (x0 >> 2)
            array[start:start + (width >> 2)] = bytes([value]) * (width >> 2)


@dataclass
class SegmentResult:
    """Outputs of one segment. end_position is the RBSP bit position just past
    end_of_slice_segment_flag equal to 1, where the rbsp_stop_one_bit has
    already been read (None after an error). subset_ends lists the RBSP byte
    offsets at which the subsets after each end_of_subset_one_bit start."""

    records: list = field(default_factory=list)      # (record, last)
    beats: list = field(default_factory=list)        # (info, data)
    error: int = 0
    end_position: int = None
    subset_ends: list = field(default_factory=list)
    rbsp: bytes = b""
    stats: BinStats = field(default_factory=BinStats)
    coverage: Counter = field(default_factory=Counter)
    dropped: bool = False
    error_block: tuple = None      # (cIdx, log2 size, sub-block scan index, visible) of a block an error ended
    address_undefined: bool = False  # the ERROR record's CtbAddrInTs field is not defined and is written as 0


class SegmentDecoder:
    def __init__(self, picture, geometry, slice_params, address, sequence, rbsp, complete, result,
                 check_bypass_runs):
        self.picture = picture
        self.geometry = geometry
        self.slice = slice_params
        self.address = address
        self.sequence = sequence
        self.result = result
        self.stats = result.stats
        self.coverage = result.coverage
        self.engine = cabac.ArithmeticDecoder(rbsp, complete, self.stats, check_bypass_runs)
        self.available = Availability(geometry, address.slice_address)
        self.ctu_address = address.segment_address
        self.init_type = cabac.init_type_for(slice_params.slice_type, slice_params.cabac_init_flag)
        self.log2_min_cu_qp_delta = geometry.ctb_log2 - sequence.diff_cu_qp_delta_depth
        self.qp_bd_offset = 6 * (sequence.bit_depth_luma - 8)
        self.qp_delta_coded = False
        self.qp_delta = 0

    def emit(self, record, last=False):
        self.result.records.append((record, last))

    # SLICE SEGMENT DATA
    def run(self):
        geometry = self.geometry
        sequence = self.sequence
        ts = self.address.segment_address
        self.emit(params.rec_slice(ts, self.slice.dependent_slice_segment_flag, self.slice.slice_type,
                                   self.slice.slice_qp))
        self.stats.segments += 1
        start_substream = True
        while True:
            self.ctu_address = ts
            self.available.current = ts
            column, row = geometry.column_row(ts)
            self.emit(params.rec_ctu(column, row, ts))
            self.stats.ctus += 1
            if start_substream:
                self.setup_contexts(ts, column, row)
                self.engine.start()
            self.coding_tree_unit(column, row)
            if sequence.entropy_coding_sync_enabled_flag and geometry.wpp_storage_after(ts):
                self.picture.wpp_contexts = [list(context) for context in self.engine.contexts]

            if self.engine.terminate():
                if sequence.dependent_slice_segments_enabled_flag:
                    self.picture.dependent_contexts = [list(context) for context in self.engine.contexts]
                self.result.end_position = self.engine.position
                self.engine.finish()
                self.emit(params.rec_end_segment(ts), True)
                return

            ts += 1
            if ts >= geometry.count:
                raise DecodeError(ERR_RANGE, "end_of_slice_segment_flag is 0 after the last CTU of the picture")
            start_substream = bool((sequence.tiles_enabled_flag and geometry.tile_id[ts] != geometry.tile_id[ts - 1])
                                   or (sequence.entropy_coding_sync_enabled_flag and geometry.row_start_in_tile(ts)))
            if start_substream:
                if not self.engine.terminate():
                    raise DecodeError(ERR_RANGE, "end_of_subset_one_bit is 0")
                self.emit(params.rec_end_subset(ts - 1))
                self.engine.align()
                self.result.subset_ends.append(self.engine.position >> 3)

    def setup_contexts(self, ts, column, row):
        """Context variables at the start of a substream (ITU-T H.265, clause 9.3.1)."""
        geometry = self.geometry
        picture = self.picture
        restore = None
        if geometry.first_in_tile(ts):
            pass
        elif self.sequence.entropy_coding_sync_enabled_flag and geometry.row_start_in_tile(ts):
            size = geometry.ctb_size
            if self.available((column + 1) * size, (row - 1) * size):
                restore = picture.wpp_contexts
                self.coverage["wpp_sync"] += 1
            else:
                self.coverage["wpp_init"] += 1
        elif ts == self.address.segment_address and self.slice.dependent_slice_segment_flag:
            if picture.dependent_contexts is None:
                raise DecodeError(ERR_PARAMETER, "dependent slice segment without a preceding segment")
            restore = picture.dependent_contexts
            self.coverage["dependent_restore"] += 1
        if restore is None:
            self.engine.contexts = cabac.initial_contexts(self.init_type, self.slice.slice_qp)
            self.stats.initializations += 1
        else:
            self.engine.contexts = [list(context) for context in restore]
            self.stats.restores += 1

    def coding_tree_unit(self, column, row):
        if self.slice.slice_sao_luma_flag or self.slice.slice_sao_chroma_flag:
            self.sao(column, row)
        size_log2 = self.geometry.ctb_log2
        self.coding_quadtree(column << size_log2, row << size_log2, size_log2, 0)

    # SAO
    def sao(self, column, row):
        geometry = self.geometry
        engine = self.engine
        ts = self.ctu_address
        rs = geometry.ts_to_rs[ts]
        slice_address = self.address.slice_address
        merge_left = merge_up = 0
        if column > 0:
            left = geometry.rs_to_ts[rs - 1]
            if left >= slice_address and geometry.tile_id[left] == geometry.tile_id[ts]:
                merge_left = engine.decision(CTX_SAO_MERGE)
        if row > 0 and not merge_left:
            up = geometry.rs_to_ts[rs - geometry.width_ctbs]
            if up >= slice_address and geometry.tile_id[up] == geometry.tile_id[ts]:
                merge_up = engine.decision(CTX_SAO_MERGE)
        components = ([0] if self.slice.slice_sao_luma_flag else []) + \
            ([1, 2] if self.slice.slice_sao_chroma_flag else [])
        if merge_left or merge_up:
            self.coverage["sao_merge"] += 1
            for cidx in components:
                self.emit(params.rec_sao(cidx, merge_left, merge_up))
            return

        chroma_type = chroma_class = 0
        for cidx in components:
            if cidx < 2:
                type_idx = 0
                if engine.decision(CTX_SAO_TYPE):
                    type_idx = 1 + engine.bypass()
                if cidx == 1:
                    chroma_type = type_idx
            else:
                type_idx = chroma_type
            band_position = eo_class = 0
            offsets = [0, 0, 0, 0]
            if type_idx:
                depth = self.sequence.bit_depth_luma if cidx == 0 else self.sequence.bit_depth_chroma
                largest = (1 << (min(depth, 10) - 5)) - 1
                magnitudes = [self.truncated_unary_bypass(largest) for _ in range(4)]
                if type_idx == 1:
                    offsets = [-m if m and engine.bypass() else m for m in magnitudes]
                    band_position = engine.bypass_bits(5)
                else:
                    if cidx < 2:
                        eo_class = engine.bypass_bits(2)
                        if cidx == 1:
                            chroma_class = eo_class
                    else:
                        eo_class = chroma_class
                    offsets = [magnitudes[0], magnitudes[1], -magnitudes[2], -magnitudes[3]]
                self.coverage[f"sao_type{type_idx}"] += 1
                if largest in magnitudes:
                    self.coverage[f"sao_offset_max{largest}"] += 1
            self.emit(params.rec_sao(cidx, 0, 0, type_idx, band_position, eo_class, offsets))

    def truncated_unary_bypass(self, largest):
        value = 0
        while value < largest and self.engine.bypass():
            value += 1
        return value

    # CODING QUADTREE
    def coding_quadtree(self, x0, y0, log2_size, depth):
        sequence = self.sequence
        picture = self.picture
        size = 1 << log2_size
        if x0 + size <= picture.width and y0 + size <= picture.height and log2_size > sequence.log2_min_cb:
            context = CTX_SPLIT_CU
            if self.available(x0 - 1, y0) and picture.depth[picture.unit(x0 - 1, y0)] > depth:
                context += 1
            if self.available(x0, y0 - 1) and picture.depth[picture.unit(x0, y0 - 1)] > depth:
                context += 1
            split = self.engine.decision(context)
        else:
            split = int(log2_size > sequence.log2_min_cb)
            if split:
                self.coverage["implicit_split"] += 1
        if sequence.cu_qp_delta_enabled_flag and log2_size >= self.log2_min_cu_qp_delta:
            self.qp_delta_coded = False
            self.qp_delta = 0
        if split:
            half = size >> 1
            for x, y in ((x0, y0), (x0 + half, y0), (x0, y0 + half), (x0 + half, y0 + half)):
                if x < picture.width and y < picture.height:
                    self.coding_quadtree(x, y, log2_size - 1, depth + 1)
        else:
            self.coding_unit(x0, y0, log2_size, depth)

    # CODING UNIT
    def coding_unit(self, x0, y0, log2_size, depth):
        sequence = self.sequence
        picture = self.picture
        engine = self.engine
        size = 1 << log2_size
        self.stats.cus += 1
        tq_bypass = engine.decision(CTX_TQ_BYPASS) if sequence.transquant_bypass_enabled_flag else 0
        skip = 0
        if self.slice.slice_type != SLICE_I:
            context = CTX_CU_SKIP
            if self.available(x0 - 1, y0) and picture.skip[picture.unit(x0 - 1, y0)]:
                context += 1
            if self.available(x0, y0 - 1) and picture.skip[picture.unit(x0, y0 - 1)]:
                context += 1
            skip = engine.decision(context)
        self.cu = dict(x0=x0, y0=y0, log2_size=log2_size, depth=depth, tq_bypass=tq_bypass)
        picture.fill(picture.depth, x0, y0, size, size, depth)
        picture.fill(picture.skip, x0, y0, size, size, skip)
        if tq_bypass:
            self.coverage["tq_bypass"] += 1

        if skip:
            picture.fill(picture.intra, x0, y0, size, size, 0)
            picture.fill(picture.pcm, x0, y0, size, size, 0)
            self.emit(params.rec_cu(x0, y0, log2_size, tq_bypass, 1, 0, PART_2Nx2N, 0))
            self.coverage["skip"] += 1
            self.prediction_unit(x0, y0, size, size, 0, True)
            return

        intra = 1 if self.slice.slice_type == SLICE_I else engine.decision(CTX_PRED_MODE)
        part_mode = PART_2Nx2N
        if not intra or log2_size == sequence.log2_min_cb:
            part_mode = self.part_mode(intra, log2_size)
        pcm = 0
        if (intra and part_mode == PART_2Nx2N and sequence.pcm_enabled_flag
                and sequence.log2_min_pcm <= log2_size <= sequence.log2_max_pcm):
            pcm = engine.terminate()
        picture.fill(picture.intra, x0, y0, size, size, intra)
        picture.fill(picture.pcm, x0, y0, size, size, pcm)
        self.emit(params.rec_cu(x0, y0, log2_size, tq_bypass, 0, intra, part_mode, pcm))
        self.coverage[f"{'intra' if intra else 'inter'}_part{part_mode}"] += 1
        self.cu.update(intra=intra, part_mode=part_mode)

        if pcm:
            self.pcm_sample(log2_size)
            return
        merge_2nx2n = False
        if intra:
            self.intra_modes(x0, y0, log2_size, part_mode)
        else:
            for part_idx, (x, y, width, height) in enumerate(derive.prediction_blocks(part_mode, x0, y0, size)):
                merge = self.prediction_unit(x, y, width, height, part_idx, False)
                if part_idx == 0 and part_mode == PART_2Nx2N and merge:
                    merge_2nx2n = True
        root_cbf = 1
        if not intra and not merge_2nx2n:
            root_cbf = engine.decision(CTX_RQT_ROOT_CBF)
        if root_cbf:
            intra_split = intra and part_mode == PART_NxN
            if intra:
                self.max_trafo_depth = sequence.max_depth_intra + intra_split
            else:
                self.max_trafo_depth = sequence.max_depth_inter
            self.intra_split = intra_split
            self.transform_tree(x0, y0, x0, y0, log2_size, 0, 0, 0, 0)

    def part_mode(self, intra, log2_size):
        engine = self.engine
        if intra:
            return PART_2Nx2N if engine.decision(CTX_PART_MODE) else PART_NxN
        if engine.decision(CTX_PART_MODE):
            return PART_2Nx2N
        if log2_size == self.sequence.log2_min_cb:
            if engine.decision(CTX_PART_MODE + 1):
                return PART_2NxN
            if log2_size == 3:
                return PART_Nx2N
            return PART_Nx2N if engine.decision(CTX_PART_MODE + 2) else PART_NxN
        if not self.sequence.amp_enabled_flag:
            return PART_2NxN if engine.decision(CTX_PART_MODE + 1) else PART_Nx2N
        if engine.decision(CTX_PART_MODE + 1):
            if engine.decision(CTX_PART_MODE + 3):
                return PART_2NxN
            return PART_2NxnD if engine.bypass() else PART_2NxnU
        if engine.decision(CTX_PART_MODE + 3):
            return PART_Nx2N
        return PART_nRx2N if engine.bypass() else PART_nLx2N

    def pcm_sample(self, log2_size):
        engine = self.engine
        sequence = self.sequence
        self.stats.pcm_cus += 1
        self.coverage[f"pcm_depth{sequence.pcm_bit_depth_luma}_{sequence.pcm_bit_depth_chroma}"] += 1
        self.coverage[f"pcm_size{log2_size}"] += 1
        engine.align()
        luma = 1 << (2 * log2_size)
        pending = []
        for k in range(luma + (luma >> 1)):
            pending.append(engine.raw(sequence.pcm_bit_depth_luma if k < luma else sequence.pcm_bit_depth_chroma))
            if len(pending) == 5:
                self.emit(params.rec_pcm(pending))
                pending = []
        if pending:
            self.emit(params.rec_pcm(pending))
        engine.start()

    # INTRA MODES
    def intra_modes(self, x0, y0, log2_size, part_mode):
        engine = self.engine
        picture = self.picture
        count = 4 if part_mode == PART_NxN else 1
        prev = [0] * 4
        mpm_idx = [0] * 4
        rem = [0] * 4
        for k in range(count):
            prev[k] = engine.decision(CTX_PREV_INTRA)
        for k in range(count):
            if prev[k]:
                mpm_idx[k] = engine.bypass() and 1 + engine.bypass()
            else:
                rem[k] = engine.bypass_bits(5)

        size = 1 << log2_size
        block = size >> 1 if count == 4 else size
        ctb_mask = ~((1 << self.geometry.ctb_log2) - 1)
        modes = []
        for k in range(count):
            x = x0 + block * (k & 1)
            y = y0 + block * (k >> 1)
            candidates = []
            for xn, yn in ((x - 1, y), (x, y - 1)):
                mode = derive.INTRA_DC
                if self.available(xn, yn):
                    unit = picture.unit(xn, yn)
                    if picture.intra[unit] and not picture.pcm[unit] and (yn == y or yn >= (y & ctb_mask)):
                        mode = picture.luma_mode[unit]
                candidates.append(mode)
            mpm = derive.mpm_list(*candidates)
            mode = mpm[mpm_idx[k]] if prev[k] else derive.mode_from_rem(mpm, rem[k])
            picture.fill(picture.luma_mode, x, y, block, block, mode)
            modes.append(mode)

        chroma_syntax = 4
        if engine.decision(CTX_CHROMA_PRED):
            chroma_syntax = engine.bypass_bits(2)
        self.cu["chroma_mode"] = derive.chroma_mode(chroma_syntax, modes[0])
        self.coverage[f"chroma_syntax{chroma_syntax}"] += 1
        if any(prev[:count]):
            self.coverage["mpm"] += 1
        if not all(prev[:count]):
            self.coverage["rem"] += 1
        self.emit(params.rec_intra(prev, mpm_idx, rem, chroma_syntax))

    # PREDICTION UNIT
    def prediction_unit(self, x0, y0, width, height, part_idx, skip):
        engine = self.engine
        slice_params = self.slice
        merge_flag = 1 if skip else engine.decision(CTX_MERGE_FLAG)
        merge_idx = 0
        direction = PRED_L0
        ref_idx = [0, 0]
        mvp = [0, 0]
        mvds = []
        if merge_flag:
            if slice_params.max_num_merge_cand > 1:
                if engine.decision(CTX_MERGE_IDX):
                    merge_idx = 1
                    while merge_idx < slice_params.max_num_merge_cand - 1 and engine.bypass():
                        merge_idx += 1
            else:
                self.coverage["merge_single_skip" if skip else "merge_single"] += 1
            self.coverage[f"merge_idx{merge_idx}"] += 1
        else:
            if slice_params.slice_type == SLICE_B:
                if width + height == 12:
                    direction = engine.decision(CTX_INTER_PRED + 4)
                elif engine.decision(CTX_INTER_PRED + self.cu["depth"]):
                    direction = PRED_BI
                else:
                    direction = engine.decision(CTX_INTER_PRED + 4)
            self.coverage[f"inter_pred_idc{direction}"] += 1
            for list_idx in (0, 1):
                if direction == (PRED_L1 if list_idx == 0 else PRED_L0):
                    continue
                largest = (slice_params.num_ref_idx_l0_active_minus1 if list_idx == 0
                           else slice_params.num_ref_idx_l1_active_minus1)
                if largest > 0:
                    ref_idx[list_idx] = self.ref_idx(largest)
                if list_idx == 1 and slice_params.mvd_l1_zero_flag and direction == PRED_BI:
                    self.coverage["mvd_l1_zero"] += 1
                else:
                    mvds.append((list_idx, self.mvd_coding()))
                mvp[list_idx] = engine.decision(CTX_MVP_FLAG)
        self.emit(params.rec_pu(part_idx, merge_flag, merge_idx, direction, ref_idx[0], ref_idx[1], mvp[0], mvp[1]))
        for list_idx, (mvd_x, mvd_y) in mvds:
            self.emit(params.rec_mvd(list_idx, mvd_x, mvd_y))
        return merge_flag

    def ref_idx(self, largest):
        engine = self.engine
        value = 0
        while value < largest:
            if value < 2:
                bin_value = engine.decision(CTX_REF_IDX + value)
            else:
                bin_value = engine.bypass()
            if not bin_value:
                break
            value += 1
        return value

    def mvd_coding(self):
        engine = self.engine
        greater0 = [engine.decision(CTX_MVD_GREATER0), engine.decision(CTX_MVD_GREATER0)]
        greater1 = [engine.decision(CTX_MVD_GREATER1) if flag else 0 for flag in greater0]
        values = []
        for component in range(2):
            value = 0
            if greater0[component]:
                value = 1
                if greater1[component]:
                    value = 2 + self.exp_golomb(1)
                if engine.bypass():
                    value = -value
            if not -(1 << 15) <= value < (1 << 15):
                self.coverage[f"mvd_range{component}"] += 1
                raise DecodeError(ERR_RANGE, f"MVD {value} outside 16 bits")
            if abs(value) >= 1 << 14:
                self.coverage["mvd_large"] += 1
            values.append(value)
        return values

    def exp_golomb(self, k):
        engine = self.engine
        value = 0
        while engine.bypass():
            value += 1 << k
            k += 1
        return value + engine.bypass_bits(k)

    # TRANSFORM TREE
    def transform_tree(self, x0, y0, x_base, y_base, log2_size, depth, block_index, parent_cb, parent_cr):
        sequence = self.sequence
        engine = self.engine
        cu = self.cu
        if (log2_size <= sequence.log2_max_tb and log2_size > sequence.log2_min_tb
                and depth < self.max_trafo_depth and not (self.intra_split and depth == 0)):
            split = engine.decision(CTX_SPLIT_TRANSFORM + 5 - log2_size)
        else:
            inter_split = (sequence.max_depth_inter == 0 and not cu["intra"] and cu["part_mode"] != PART_2Nx2N
                           and depth == 0)
            split = int(log2_size > sequence.log2_max_tb or (self.intra_split and depth == 0) or inter_split)
            if inter_split:
                self.coverage["inter_split"] += 1
            if log2_size > sequence.log2_max_tb and depth > 0:
                self.coverage[f"max_tb_split_{'intra' if cu['intra'] else 'inter'}{depth}"] += 1
                self.coverage[f"max_tb_split_parent_chroma{int(bool(parent_cb or parent_cr))}"] += 1
        cbf_cb = cbf_cr = 0
        if log2_size > 2:
            if depth == 0 or parent_cb:
                cbf_cb = engine.decision(CTX_CBF_CHROMA + depth)
            if depth == 0 or parent_cr:
                cbf_cr = engine.decision(CTX_CBF_CHROMA + depth)
        if split:
            half = 1 << (log2_size - 1)
            for k, (x, y) in enumerate(((x0, y0), (x0 + half, y0), (x0, y0 + half), (x0 + half, y0 + half))):
                self.transform_tree(x, y, x0, y0, log2_size - 1, depth + 1, k, cbf_cb, cbf_cr)
            return
        cbf_luma = 1
        if cu["intra"] or depth != 0 or cbf_cb or cbf_cr:
            cbf_luma = engine.decision(CTX_CBF_LUMA + (1 if depth == 0 else 0))
        self.transform_unit(x0, y0, x_base, y_base, log2_size, depth, block_index, cbf_luma,
                            cbf_cb if log2_size > 2 else parent_cb, cbf_cr if log2_size > 2 else parent_cr)

    def transform_unit(self, x0, y0, x_base, y_base, log2_size, depth, block_index, cbf_luma, cbf_cb, cbf_cr):
        sequence = self.sequence
        engine = self.engine
        cu = self.cu
        coded_here = 0
        if (cbf_luma or cbf_cb or cbf_cr) and sequence.cu_qp_delta_enabled_flag and not self.qp_delta_coded:
            value = 0
            while value < 5 and engine.decision(CTX_CU_QP_DELTA + (1 if value else 0)):
                value += 1
            if value == 5:
                value += self.exp_golomb(0)
            if value and engine.bypass():
                value = -value
            limit = 26 + self.qp_bd_offset // 2
            if not -limit <= value <= limit - 1:
                raise DecodeError(ERR_RANGE, f"CuQpDeltaVal {value} out of range")
            self.qp_delta_coded = True
            self.qp_delta = value
            coded_here = 1
            self.coverage["qp_delta"] += 1
            if value in (-limit, limit - 1):
                self.coverage["qp_delta_extreme"] += 1
        chroma_here = log2_size > 2 or block_index == 3
        self.emit(params.rec_tu(x0, y0, log2_size, depth, cbf_luma, cbf_cb if chroma_here else 0,
                                cbf_cr if chroma_here else 0, coded_here, self.qp_delta))
        intra = cu["intra"]
        if cbf_luma:
            mode = self.picture.luma_mode[self.picture.unit(x0, y0)] if intra else 0
            self.residual_coding(x0, y0, log2_size, 0, derive.scan_idx_for(intra, log2_size, 0, mode))
        if chroma_here:
            if log2_size > 2:
                x, y, log2_chroma = x0 >> 1, y0 >> 1, log2_size - 1
            else:
                x, y, log2_chroma = x_base >> 1, y_base >> 1, 2
                self.coverage["chroma_4x4_parent"] += 1
            scan_idx = derive.scan_idx_for(intra, log2_chroma, 1, cu.get("chroma_mode", 0))
            if cbf_cb:
                self.residual_coding(x, y, log2_chroma, 1, scan_idx)
            if cbf_cr:
                self.residual_coding(x, y, log2_chroma, 2, scan_idx)

    # RESIDUAL CODING
    def residual_coding(self, x0, y0, log2_size, cidx, scan_idx):
        engine = self.engine
        sequence = self.sequence
        tq_bypass = self.cu["tq_bypass"]
        transform_skip = 0
        if sequence.transform_skip_enabled_flag and not tq_bypass and log2_size == 2:
            transform_skip = engine.decision(CTX_TRANSFORM_SKIP + (1 if cidx else 0))

        largest = (log2_size << 1) - 1
        prefixes = []
        for base in (CTX_LAST_X_PREFIX, CTX_LAST_Y_PREFIX):
            prefix = 0
            while prefix < largest and engine.decision(base + derive.last_prefix_context(log2_size, cidx, prefix)):
                prefix += 1
            prefixes.append(prefix)
        suffixes = [engine.bypass_bits(derive.last_suffix_length(prefix)) for prefix in prefixes]
        if log2_size == 5 and (prefixes[0] > 3 or prefixes[1] > 3):
            self.stats.last_suffix_events += 1
        last_x = derive.last_position_value(prefixes[0], suffixes[0])
        last_y = derive.last_position_value(prefixes[1], suffixes[1])
        if scan_idx == SCAN_VERTICAL:
            last_x, last_y = last_y, last_x
        self.coverage[f"last_c{min(cidx, 1)}_s{log2_size}_x{last_x}"] += 1
        self.coverage[f"last_c{min(cidx, 1)}_s{log2_size}_y{last_y}"] += 1

        blocks = 1 << (log2_size - 2)
        sub_block_scan = SCAN_ORDER[log2_size - 2][scan_idx]
        position_scan = SCAN_ORDER[2][scan_idx]
        last_sub_block = sub_block_scan.index((last_x >> 2, last_y >> 2))
        last_position = position_scan.index((last_x & 3, last_y & 3))
        coded = [[0] * blocks for _ in range(blocks)]
        sdh = sequence.sign_data_hiding_enabled_flag and not tq_bypass
        sub_blocks = []
        previous_greater1 = None       # whether the last sub-block with greater1 flags had a 1

        # A block becomes visible at the output once its coded sub-block flags are all known,
        # when sub-block 0 starts (for a block of one sub-block, once its first bin is decoded).
        # An error after that point ends the block with sub-block 0 as zeros.
        engine = _VisibilityWatch(self.engine)
        try:
            self._sub_blocks(engine, last_sub_block, last_position, sub_block_scan, position_scan, blocks,
                             coded, cidx, log2_size, scan_idx, sdh, sub_blocks)
        except DecodeError:
            self.result.error_block = (cidx, log2_size, engine.sub_block, engine.visible)
            if engine.visible:
                self.result.beats.extend(params.block_beats(cidx, log2_size, x0, y0, scan_idx, transform_skip,
                                                            tq_bypass, sub_blocks + [(0, 0, [0] * 16)]))
            raise

        if transform_skip:
            self.coverage["transform_skip"] += 1
        if tq_bypass:
            self.coverage["tq_bypass_block"] += 1
        self.coverage[f"scan{scan_idx}_c{min(cidx, 1)}_s{log2_size}"] += 1
        self.result.beats.extend(params.block_beats(cidx, log2_size, x0, y0, scan_idx, transform_skip, tq_bypass,
                                                    sub_blocks))

    def _sub_blocks(self, engine, last_sub_block, last_position, sub_block_scan, position_scan, blocks, coded,
                    cidx, log2_size, scan_idx, sdh, sub_blocks):
        previous_greater1 = None       # whether the last sub-block with greater1 flags had a 1
        for i in range(last_sub_block, -1, -1):
            engine.sub_block = i
            if i == 0:
                engine.reach_sub_block_zero(last_sub_block > 0)
            xs, ys = sub_block_scan[i]
            right = coded[xs + 1][ys] if xs + 1 < blocks else 0
            below = coded[xs][ys + 1] if ys + 1 < blocks else 0
            infer_dc = False
            if 0 < i < last_sub_block:
                coded[xs][ys] = engine.decision(CTX_CODED_SUB_BLOCK + derive.csbf_context(cidx, right, below))
                infer_dc = True
            else:
                coded[xs][ys] = 1
            if not coded[xs][ys]:
                continue

            prev_csbf = right + 2 * below
            significant = [0] * 16
            start = 15
            if i == last_sub_block:
                significant[last_position] = 1
                start = last_position - 1
            for n in range(start, -1, -1):
                if n > 0 or not infer_dc:
                    xc = (xs << 2) + position_scan[n][0]
                    yc = (ys << 2) + position_scan[n][1]
                    context = CTX_SIG_COEFF + derive.sig_context(log2_size, cidx, scan_idx, xc, yc, prev_csbf)
                    significant[n] = engine.decision(context)
                    if significant[n]:
                        infer_dc = False
                else:
                    significant[n] = 1
                    self.coverage["dc_inferred"] += 1

            positions = [n for n in range(15, -1, -1) if significant[n]]
            levels = [0] * 16
            if positions:
                context_set = 0 if (i == 0 or cidx > 0) else 2
                if previous_greater1:
                    context_set += 1
                greater1_context = 1
                greater1 = {}
                first_greater1 = None
                for n in positions[:8]:
                    context = CTX_GREATER1 + 4 * context_set + min(3, greater1_context) + (16 if cidx else 0)
                    flag = engine.decision(context)
                    greater1[n] = flag
                    if flag and first_greater1 is None:
                        first_greater1 = n
                    if greater1_context > 0:
                        greater1_context = 0 if flag else greater1_context + 1
                previous_greater1 = any(greater1.values())
                greater2 = 0
                if first_greater1 is not None:
                    greater2 = engine.decision(CTX_GREATER2 + context_set + (4 if cidx else 0))

                first_significant = positions[-1]
                sign_hidden = sdh and positions[0] - first_significant > 3
                signs = {}
                for n in positions:
                    if not (sign_hidden and n == first_significant):
                        signs[n] = engine.bypass()
                if sign_hidden:
                    self.coverage["sign_hidden"] += 1

                rice = 0
                total = 0
                for count, n in enumerate(positions):
                    base = 1 + greater1.get(n, 0) + (greater2 if n == first_greater1 else 0)
                    if count < 8:
                        threshold = 3 if n == first_greater1 else 2
                    else:
                        threshold = 1
                    level = base
                    if base == threshold:
                        level = base + self.coeff_abs_level_remaining(rice)
                        if level > 3 * (1 << rice):
                            rice = min(rice + 1, 4)
                    if level > MAX_LEVEL:
                        raise DecodeError(ERR_RANGE, f"coefficient level {level} beyond 16 bits")
                    value = -level if signs.get(n, 0) else level
                    if sign_hidden:
                        total += level
                        if n == first_significant and total & 1:
                            value = -value
                    if value == MAX_LEVEL:
                        raise DecodeError(ERR_RANGE, "coefficient level 32768 beyond 16 bits")
                    if level >= 1 << 14:
                        self.coverage["level_large"] += 1
                    levels[n] = value

            raster = [0] * 16
            for n in range(16):
                px, py = position_scan[n]
                raster[py * 4 + px] = levels[n]
            sub_blocks.append((xs, ys, raster))

    def coeff_abs_level_remaining(self, rice):
        engine = self.engine
        prefix = 0
        while engine.bypass():
            prefix += 1
            if prefix > MAX_REMAINING_PREFIX:
                raise DecodeError(ERR_RANGE, "coeff_abs_level_remaining prefix longer than 32")
        if prefix < 4:
            return (prefix << rice) + engine.bypass_bits(rice)
        unary = prefix - 4
        if unary >= 8:
            self.coverage["remaining_long"] += 1
        return (4 << rice) + (((1 << unary) - 1) << (rice + 1)) + engine.bypass_bits(rice + 1 + unary)


class Decoder:
    """Reference decoder of slice_segment_data() (ITU-T H.265, clause 7.3.8)
    for Main and Main 10.

    Segments are decoded in stream order, each from its parameter words and
    its slice data bytes with emulation prevention bytes in place. The result
    holds the syntax records, coefficient beats and bin statistics that the
    block must produce. Neighbour data and the WPP and dependent-slice context
    snapshots are kept across the segments of a picture.

    The picture size plays the role of the ring registers: set_picture_size()
    changes it, and a segment with first_slice_segment_in_pic_flag takes a copy.
    check_bypass_runs moves the error checks of bypass bins to the first bin
    of each run (see cabac.ArithmeticDecoder).

    Some segments are dropped whole, with no record and no beat: after a
    segment that ends in an error, every dependent segment up to the next
    independent one, because the failed segment never wrote the context
    snapshot and above-row data they need; and after reset(), every segment up
    to the next picture start, where the picture size copy is taken.
    """

    def __init__(self, width=7680, height=4320, ctb_log2=6, check_bypass_runs=False):
        self.registers = (width, height, ctb_log2)
        self.size = self.registers
        self.check_bypass_runs = check_bypass_runs
        self.picture = None
        self.geometry = None
        self.after_error = False
        self.after_reset = False

    def set_picture_size(self, width, height, ctb_log2):
        self.registers = (width, height, ctb_log2)

    def reset(self):
        """Core reset: segments are dropped up to the next picture start."""
        self.picture = None
        self.after_error = False
        self.after_reset = True

    def _drops(self, words):
        """Whether a segment that starts with these parameter words is dropped."""
        slice_word = len(words) > 0 and words[0] >> 60 == params.PARAM_SLICE
        if self.after_reset:
            if not (slice_word and words[0] >> 59 & 1):
                return True
            self.after_reset = False
        if self.after_error:
            if slice_word and words[0] >> 58 & 1:
                return True
            self.after_error = False
        return False

    def decode_segment(self, words, data, complete=True):
        """Decode one slice segment.

        words are the segment's parameter words, data its slice data bytes
        with emulation prevention bytes in place. complete is False for a
        segment whose last word never came because the next segment's
        parameter words followed early. Returns a SegmentResult.
        """
        result = SegmentResult()
        result.stats.data_bits = 8 * len(data)
        if self._drops(words):
            result.dropped = True
            return result
        rbsp = remove_emulation_prevention(data)
        result.rbsp = rbsp
        try:
            slice_params, address, sequence = params.parse_words(words)
        except params.ParameterError:
            # The parameter words themselves failed, so no CTU address belongs to the segment
            self._fail(result, ERR_PARAMETER, 0)
            result.address_undefined = True
            return result

        if slice_params.first_slice_segment_in_pic_flag:
            self.size = self.registers
            self.picture = None
        width, height, ctb_log2 = self.size
        problem = None
        if not 4 <= ctb_log2 <= 6 or not 0 < width <= MAX_WIDTH or not 0 < height <= MAX_HEIGHT:
            problem = "unsupported picture size"
        elif sequence.log2_min_cb > ctb_log2 or sequence.diff_cu_qp_delta_depth > ctb_log2 - sequence.log2_min_cb:
            problem = "coding block sizes do not fit the CTB size"
        elif width % (1 << sequence.log2_min_cb) or height % (1 << sequence.log2_min_cb):
            problem = "picture size not a multiple of the minimum coding block"
        else:
            try:
                geometry = Geometry(width, height, ctb_log2, sequence.column_starts, sequence.row_starts)
            except ValueError as error:
                problem = str(error)
        if problem is None and (address.column >= geometry.width_ctbs or address.row >= geometry.height_ctbs):
            problem = "first CTB of the segment outside the picture"
        if problem is None and address.segment_address >= geometry.count:
            problem = "segment address outside the picture"
        if problem is None and self.picture is None and not slice_params.first_slice_segment_in_pic_flag:
            problem = "no picture started"
        if problem is not None:
            self._fail(result, ERR_PARAMETER, address.segment_address)
            return result

        if self.picture is None:
            self.picture = PictureState(width, height, ctb_log2)
        decoder = SegmentDecoder(self.picture, geometry, slice_params, address, sequence, rbsp, complete, result,
                                 self.check_bypass_runs)
        try:
            decoder.run()
        except DecodeError as error:
            decoder.engine.finish()
            self._fail(result, error.cause, decoder.ctu_address)
        return result

    def _fail(self, result, cause, address):
        result.error = cause
        result.records.append((params.rec_error(cause, address), True))
        self.after_error = True


# ENTRY POINTS FOR STREAM CHECKS

def _decode_all(segments):
    decoder = Decoder()
    results = []
    for segment in segments:
        decoder.set_picture_size(segment.width, segment.height, segment.log2_ctb)
        results.append(decoder.decode_segment(segment.params, segment.data, getattr(segment, "last", True)))
    return results


def decode_for_check(segments):
    """Decode segments (objects with params, data, width, height, log2_ctb) in order.

    Returns one dictionary a segment: records, beats, end_position (RBSP bit
    position just past end_of_slice_segment_flag equal to 1, where the
    rbsp_stop_one_bit is already consumed, or None), subset_ends (RBSP byte
    offsets where the subsets after each end_of_subset_one_bit start), error
    (cause bits) and stats (BinStats).
    """
    return [dict(records=result.records, beats=result.beats, end_position=result.end_position,
                 subset_ends=result.subset_ends, error=result.error, stats=result.stats)
            for result in _decode_all(segments)]


def decode_for_workload(segments):
    """Decode segments in order and return the summed bin statistics as a dictionary."""
    total = BinStats()
    for result in _decode_all(segments):
        total.merge(result.stats)
    summary = dict(regular=total.regular, terminate=total.terminate, bypass=total.bypass,
                   runs=dict(total.run_lengths), ideal={lanes: total.ideal_cycles(lanes) for lanes in (2, 3, 4)})
    for name in BinStats.EVENTS:
        summary[name] = getattr(total, name)
    return summary
