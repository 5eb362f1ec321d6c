"""HEVC Annex B stream reading: NAL units, parameter sets, slice segment headers.

parse_stream() turns a Main or Main 10 byte stream into the block's input: for
every slice segment its parameter words (see the interface note, section Bitstream input)
and its slice data bytes, with emulation prevention bytes still in place.
"""

from dataclasses import dataclass, field

NAL_IDR_W_RADL = 19
NAL_IDR_N_LP = 20
NAL_BLA_W_LP = 16
NAL_RSV_IRAP_23 = 23
NAL_VPS = 32
NAL_SPS = 33
NAL_PPS = 34

SLICE_B = 0
SLICE_P = 1
SLICE_I = 2

PARAM_SLICE = 1
PARAM_ADDRESS = 2
PARAM_SEQUENCE = 3
PARAM_TILE_COLUMNS = 4
PARAM_TILE_ROWS = 5


class StreamError(Exception):
    pass


def ceil_log2(value):
    return (value - 1).bit_length() if value > 1 else 0


# NAL UNITS

def split_nal_units(stream):
    """Return the NAL units of an Annex B byte stream, start codes and trailing zero bytes removed."""
    starts = []
    position = 0
    while True:
        found = stream.find(b"\x00\x00\x01", position)
        if found < 0:
            break
        starts.append(found + 3)
        position = found + 3
    if not starts:
        raise StreamError("no start code in the stream")
    if stream[:starts[0] - 3].strip(b"\x00"):
        raise StreamError("bytes before the first start code")

    units = []
    for index, start in enumerate(starts):
        end = starts[index + 1] - 3 if index + 1 < len(starts) else len(stream)
        unit = stream[start:end].rstrip(b"\x00")
        if len(unit) < 2:
            raise StreamError(f"NAL unit of {len(unit)} bytes at byte {start}")
        units.append(unit)
    return units


def remove_emulation_prevention(payload):
    """Return (rbsp, removed), where removed lists the payload offsets of the dropped 0x03 bytes."""
    rbsp = bytearray()
    removed = []
    zeros = 0
    for offset, byte in enumerate(payload):
        if zeros >= 2 and byte == 0x03:
            removed.append(offset)
            zeros = 0
            continue
        if zeros >= 2 and byte < 0x03:
            raise StreamError(f"start code emulation at payload byte {offset}")
        rbsp.append(byte)
        zeros = zeros + 1 if byte == 0 else 0
    return bytes(rbsp), removed


@dataclass
class NalUnit:
    nal_type: int
    layer_id: int
    temporal_id: int
    payload: bytes

    @classmethod
    def parse(cls, unit):
        if unit[0] & 0x80:
            raise StreamError("forbidden_zero_bit set")
        temporal_plus1 = unit[1] & 0x07
        if temporal_plus1 == 0:
            raise StreamError("nuh_temporal_id_plus1 is zero")
        return cls((unit[0] >> 1) & 0x3F, ((unit[0] & 1) << 5) | (unit[1] >> 3), temporal_plus1 - 1, unit[2:])


# BIT READER

class BitReader:
    def __init__(self, data):
        self.data = data
        self.position = 0
        self.length = 8 * len(data)

    def u(self, count):
        if self.position + count > self.length:
            raise StreamError("read past the end of the RBSP")
        value = 0
        for _ in range(count):
            byte = self.data[self.position >> 3]
            value = (value << 1) | ((byte >> (7 - (self.position & 7))) & 1)
            self.position += 1
        return value

    def flag(self):
        return self.u(1)

    def ue(self):
        zeros = 0
        while self.u(1) == 0:
            zeros += 1
            if zeros > 32:
                raise StreamError("Exp-Golomb prefix longer than 32 bits")
        return (1 << zeros) - 1 + self.u(zeros)

    def se(self):
        code = self.ue()
        return (code + 1) // 2 if code & 1 else -(code // 2)

    def byte_aligned(self):
        return self.position & 7 == 0

    def rbsp_trailing_bits(self):
        if self.u(1) != 1:
            raise StreamError("rbsp_stop_one_bit is zero")
        while not self.byte_aligned():
            if self.u(1) != 0:
                raise StreamError("rbsp_alignment_zero_bit is one")


# PARAMETER SETS

def profile_tier_level(reader, max_sub_layers_minus1):
    general = {
        "profile_space": reader.u(2),
        "tier": reader.flag(),
        "profile_idc": reader.u(5),
        "compatibility": reader.u(32),
    }
    reader.u(4)
    reader.u(43)
    reader.u(1)
    general["level_idc"] = reader.u(8)

    profile_present = []
    level_present = []
    for _ in range(max_sub_layers_minus1):
        profile_present.append(reader.flag())
        level_present.append(reader.flag())
    if max_sub_layers_minus1 > 0:
        for _ in range(max_sub_layers_minus1, 8):
            reader.u(2)
    for index in range(max_sub_layers_minus1):
        if profile_present[index]:
            reader.u(88)
        if level_present[index]:
            reader.u(8)
    return general


def scaling_list_data(reader):
    for size_id in range(4):
        for _matrix_id in range(0, 6, 3 if size_id == 3 else 1):
            if not reader.flag():
                reader.ue()
                continue
            if size_id > 1:
                reader.se()
            for _ in range(min(64, 1 << (4 + (size_id << 1)))):
                reader.se()


@dataclass
class ShortTermRps:
    negative: list = field(default_factory=list)
    positive: list = field(default_factory=list)

    @property
    def count(self):
        return len(self.negative) + len(self.positive)

    @property
    def used_count(self):
        return sum(used for _, used in self.negative) + sum(used for _, used in self.positive)


def st_ref_pic_set(reader, index, sets, num_sets):
    """Parse st_ref_pic_set(index) (ITU-T H.265, clause 7.3.7) against the sets already parsed."""
    inter_prediction = reader.flag() if index != 0 else 0
    if not inter_prediction:
        rps = ShortTermRps()
        num_negative = reader.ue()
        num_positive = reader.ue()
        if num_negative > 16 or num_positive > 16:
            raise StreamError("short-term reference picture set too large")
        poc = 0
        for _ in range(num_negative):
            poc -= reader.ue() + 1
            rps.negative.append((poc, reader.flag()))
        poc = 0
        for _ in range(num_positive):
            poc += reader.ue() + 1
            rps.positive.append((poc, reader.flag()))
        return rps

    delta_idx = reader.ue() + 1 if index == num_sets else 1
    if delta_idx > index:
        raise StreamError("delta_idx_minus1 points before the first set")
    sign = reader.flag()
    delta_rps = (1 - 2 * sign) * (reader.ue() + 1)
    reference = sets[index - delta_idx]

    used_by_curr = []
    use_delta = []
    for _ in range(reference.count + 1):
        used = reader.flag()
        used_by_curr.append(used)
        use_delta.append(1 if used else reader.flag())

    # Derivation of ITU-T H.265, equations 7-61 and 7-62
    ref_neg = reference.negative
    ref_pos = reference.positive
    count_neg = len(ref_neg)
    rps = ShortTermRps()
    for j in range(len(ref_pos) - 1, -1, -1):
        poc = ref_pos[j][0] + delta_rps
        if poc < 0 and use_delta[count_neg + j]:
            rps.negative.append((poc, used_by_curr[count_neg + j]))
    if delta_rps < 0 and use_delta[reference.count]:
        rps.negative.append((delta_rps, used_by_curr[reference.count]))
    for j in range(count_neg):
        poc = ref_neg[j][0] + delta_rps
        if poc < 0 and use_delta[j]:
            rps.negative.append((poc, used_by_curr[j]))

    for j in range(count_neg - 1, -1, -1):
        poc = ref_neg[j][0] + delta_rps
        if poc > 0 and use_delta[j]:
            rps.positive.append((poc, used_by_curr[j]))
    if delta_rps > 0 and use_delta[reference.count]:
        rps.positive.append((delta_rps, used_by_curr[reference.count]))
    for j in range(len(ref_pos)):
        poc = ref_pos[j][0] + delta_rps
        if poc > 0 and use_delta[count_neg + j]:
            rps.positive.append((poc, used_by_curr[count_neg + j]))
    return rps


def sub_layer_hrd_parameters(reader, cpb_count, sub_pic_params):
    for _ in range(cpb_count):
        reader.ue()
        reader.ue()
        if sub_pic_params:
            reader.ue()
            reader.ue()
        reader.flag()


def hrd_parameters(reader, common_info, max_sub_layers_minus1):
    nal_hrd = vcl_hrd = sub_pic_params = 0
    if common_info:
        nal_hrd = reader.flag()
        vcl_hrd = reader.flag()
        if nal_hrd or vcl_hrd:
            sub_pic_params = reader.flag()
            if sub_pic_params:
                reader.u(8)
                reader.u(5)
                reader.u(1)
                reader.u(5)
            reader.u(4)
            reader.u(4)
            if sub_pic_params:
                reader.u(4)
            reader.u(5)
            reader.u(5)
            reader.u(5)
    for _ in range(max_sub_layers_minus1 + 1):
        fixed_general = reader.flag()
        fixed_within_cvs = 1 if fixed_general else reader.flag()
        low_delay = 0
        if fixed_within_cvs:
            reader.ue()
        else:
            low_delay = reader.flag()
        cpb_count = 1
        if not low_delay:
            cpb_count = reader.ue() + 1
        if nal_hrd:
            sub_layer_hrd_parameters(reader, cpb_count, sub_pic_params)
        if vcl_hrd:
            sub_layer_hrd_parameters(reader, cpb_count, sub_pic_params)


def vui_parameters(reader, max_sub_layers_minus1):
    if reader.flag():
        if reader.u(8) == 255:
            reader.u(16)
            reader.u(16)
    if reader.flag():
        reader.flag()
    if reader.flag():
        reader.u(3)
        reader.flag()
        if reader.flag():
            reader.u(24)
    if reader.flag():
        reader.ue()
        reader.ue()
    reader.u(3)
    if reader.flag():
        for _ in range(4):
            reader.ue()
    if reader.flag():
        reader.u(32)
        reader.u(32)
        if reader.flag():
            reader.ue()
        if reader.flag():
            hrd_parameters(reader, 1, max_sub_layers_minus1)
    if reader.flag():
        reader.u(3)
        for _ in range(5):
            reader.ue()


@dataclass
class Sps:
    sps_id: int = 0
    chroma_format_idc: int = 1
    width: int = 0
    height: int = 0
    bit_depth_luma: int = 8
    bit_depth_chroma: int = 8
    log2_max_poc_lsb: int = 4
    log2_min_cb: int = 3
    log2_ctb: int = 4
    log2_min_tb: int = 2
    log2_max_tb: int = 5
    max_depth_inter: int = 0
    max_depth_intra: int = 0
    amp: int = 0
    sao: int = 0
    pcm: int = 0
    pcm_bit_depth_luma: int = 0
    pcm_bit_depth_chroma: int = 0
    log2_min_pcm: int = 0
    log2_max_pcm: int = 0
    short_term_sets: list = field(default_factory=list)
    long_term_present: int = 0
    num_long_term_sps: int = 0
    long_term_used: list = field(default_factory=list)
    temporal_mvp: int = 0
    profile_idc: int = 0

    @property
    def width_in_ctbs(self):
        return -(-self.width >> self.log2_ctb)

    @property
    def height_in_ctbs(self):
        return -(-self.height >> self.log2_ctb)


def parse_sps(rbsp):
    reader = BitReader(rbsp)
    sps = Sps()
    reader.u(4)
    max_sub_layers_minus1 = reader.u(3)
    reader.flag()
    sps.profile_idc = profile_tier_level(reader, max_sub_layers_minus1)["profile_idc"]
    sps.sps_id = reader.ue()
    sps.chroma_format_idc = reader.ue()
    if sps.chroma_format_idc != 1:
        raise StreamError(f"chroma_format_idc {sps.chroma_format_idc}: only 4:2:0 is supported")
    sps.width = reader.ue()
    sps.height = reader.ue()
    if reader.flag():
        for _ in range(4):
            reader.ue()
    sps.bit_depth_luma = reader.ue() + 8
    sps.bit_depth_chroma = reader.ue() + 8
    sps.log2_max_poc_lsb = reader.ue() + 4
    ordering_info_present = reader.flag()
    for _ in range(0 if ordering_info_present else max_sub_layers_minus1, max_sub_layers_minus1 + 1):
        reader.ue()
        reader.ue()
        reader.ue()
    sps.log2_min_cb = reader.ue() + 3
    sps.log2_ctb = sps.log2_min_cb + reader.ue()
    sps.log2_min_tb = reader.ue() + 2
    sps.log2_max_tb = sps.log2_min_tb + reader.ue()
    sps.max_depth_inter = reader.ue()
    sps.max_depth_intra = reader.ue()
    if reader.flag() and reader.flag():
        scaling_list_data(reader)
    sps.amp = reader.flag()
    sps.sao = reader.flag()
    sps.pcm = reader.flag()
    if sps.pcm:
        sps.pcm_bit_depth_luma = reader.u(4) + 1
        sps.pcm_bit_depth_chroma = reader.u(4) + 1
        sps.log2_min_pcm = reader.ue() + 3
        sps.log2_max_pcm = sps.log2_min_pcm + reader.ue()
        reader.flag()
    num_sets = reader.ue()
    if num_sets > 64:
        raise StreamError("num_short_term_ref_pic_sets above 64")
    for index in range(num_sets):
        sps.short_term_sets.append(st_ref_pic_set(reader, index, sps.short_term_sets, num_sets))
    sps.long_term_present = reader.flag()
    if sps.long_term_present:
        sps.num_long_term_sps = reader.ue()
        for _ in range(sps.num_long_term_sps):
            reader.u(sps.log2_max_poc_lsb)
            sps.long_term_used.append(reader.flag())
    sps.temporal_mvp = reader.flag()
    reader.flag()
    if reader.flag():
        vui_parameters(reader, max_sub_layers_minus1)
    if reader.flag():
        if reader.u(8):
            raise StreamError("SPS extensions are outside Main and Main 10")
    reader.rbsp_trailing_bits()
    return sps


@dataclass
class Pps:
    pps_id: int = 0
    sps_id: int = 0
    dependent_slices: int = 0
    output_flag_present: int = 0
    extra_slice_header_bits: int = 0
    sign_data_hiding: int = 0
    cabac_init_present: int = 0
    num_ref_idx_l0_default: int = 1
    num_ref_idx_l1_default: int = 1
    init_qp: int = 26
    transform_skip: int = 0
    cu_qp_delta: int = 0
    diff_cu_qp_delta_depth: int = 0
    slice_chroma_qp_offsets_present: int = 0
    weighted_pred: int = 0
    weighted_bipred: int = 0
    transquant_bypass: int = 0
    tiles: int = 0
    entropy_coding_sync: int = 0
    num_tile_columns: int = 1
    num_tile_rows: int = 1
    uniform_spacing: int = 1
    column_widths: list = field(default_factory=list)
    row_heights: list = field(default_factory=list)
    loop_filter_across_slices: int = 0
    deblocking_override_enabled: int = 0
    deblocking_disabled: int = 0
    lists_modification_present: int = 0
    slice_header_extension_present: int = 0


def parse_pps(rbsp):
    reader = BitReader(rbsp)
    pps = Pps()
    pps.pps_id = reader.ue()
    pps.sps_id = reader.ue()
    pps.dependent_slices = reader.flag()
    pps.output_flag_present = reader.flag()
    pps.extra_slice_header_bits = reader.u(3)
    pps.sign_data_hiding = reader.flag()
    pps.cabac_init_present = reader.flag()
    pps.num_ref_idx_l0_default = reader.ue() + 1
    pps.num_ref_idx_l1_default = reader.ue() + 1
    pps.init_qp = 26 + reader.se()
    reader.flag()
    pps.transform_skip = reader.flag()
    pps.cu_qp_delta = reader.flag()
    if pps.cu_qp_delta:
        pps.diff_cu_qp_delta_depth = reader.ue()
    reader.se()
    reader.se()
    pps.slice_chroma_qp_offsets_present = reader.flag()
    pps.weighted_pred = reader.flag()
    pps.weighted_bipred = reader.flag()
    pps.transquant_bypass = reader.flag()
    pps.tiles = reader.flag()
    pps.entropy_coding_sync = reader.flag()
    if pps.tiles:
        pps.num_tile_columns = reader.ue() + 1
        pps.num_tile_rows = reader.ue() + 1
        pps.uniform_spacing = reader.flag()
        if not pps.uniform_spacing:
            pps.column_widths = [reader.ue() + 1 for _ in range(pps.num_tile_columns - 1)]
            pps.row_heights = [reader.ue() + 1 for _ in range(pps.num_tile_rows - 1)]
        reader.flag()
    pps.loop_filter_across_slices = reader.flag()
    if reader.flag():
        pps.deblocking_override_enabled = reader.flag()
        pps.deblocking_disabled = reader.flag()
        if not pps.deblocking_disabled:
            reader.se()
            reader.se()
    if reader.flag():
        scaling_list_data(reader)
    pps.lists_modification_present = reader.flag()
    reader.ue()
    pps.slice_header_extension_present = reader.flag()
    if reader.flag():
        if reader.u(8):
            raise StreamError("PPS extensions are outside Main and Main 10")
    reader.rbsp_trailing_bits()
    return pps


def parse_vps(rbsp):
    reader = BitReader(rbsp)
    vps_id = reader.u(4)
    reader.u(2)
    reader.u(6)
    max_sub_layers_minus1 = reader.u(3)
    reader.flag()
    if reader.u(16) != 0xFFFF:
        raise StreamError("vps_reserved_0xffff_16bits is not 0xFFFF")
    profile = profile_tier_level(reader, max_sub_layers_minus1)
    return {"vps_id": vps_id, "max_sub_layers": max_sub_layers_minus1 + 1, "profile_idc": profile["profile_idc"]}


# TILES AND SCANS

def tile_boundaries(sps, pps):
    """First CTB column of every tile column and first CTB row of every tile row, with the end appended."""
    columns = pps.num_tile_columns
    rows = pps.num_tile_rows
    width = sps.width_in_ctbs
    height = sps.height_in_ctbs
    if pps.uniform_spacing:
        column_bounds = [(i * width) // columns for i in range(columns + 1)]
        row_bounds = [(j * height) // rows for j in range(rows + 1)]
    else:
        column_bounds = [0]
        for size in pps.column_widths:
            column_bounds.append(column_bounds[-1] + size)
        row_bounds = [0]
        for size in pps.row_heights:
            row_bounds.append(row_bounds[-1] + size)
        if column_bounds[-1] >= width or row_bounds[-1] >= height:
            raise StreamError("explicit tile sizes exceed the picture")
        column_bounds.append(width)
        row_bounds.append(height)
    return column_bounds, row_bounds


def raster_to_tile_scan(sps, pps):
    """CtbAddrRsToTs of ITU-T H.265, equation 6-5."""
    column_bounds, row_bounds = tile_boundaries(sps, pps)
    width = sps.width_in_ctbs
    to_tile_scan = [0] * (width * sps.height_in_ctbs)
    address = 0
    for tile_row in range(len(row_bounds) - 1):
        for tile_column in range(len(column_bounds) - 1):
            for y in range(row_bounds[tile_row], row_bounds[tile_row + 1]):
                for x in range(column_bounds[tile_column], column_bounds[tile_column + 1]):
                    to_tile_scan[y * width + x] = address
                    address += 1
    return to_tile_scan


# SLICE SEGMENT HEADER

@dataclass
class SliceHeader:
    first_in_pic: int = 0
    dependent: int = 0
    pps_id: int = 0
    segment_address: int = 0
    slice_address: int = 0
    slice_type: int = SLICE_I
    sao_luma: int = 0
    sao_chroma: int = 0
    num_ref_idx_l0: int = 0
    num_ref_idx_l1: int = 0
    mvd_l1_zero: int = 0
    cabac_init: int = 0
    max_num_merge_cand: int = 5
    slice_qp: int = 26
    entry_points: list = field(default_factory=list)
    data_offset: int = 0


def pred_weight_table(reader, header):
    reader.ue()
    reader.se()
    lists = [header.num_ref_idx_l0]
    if header.slice_type == SLICE_B:
        lists.append(header.num_ref_idx_l1)
    for count in lists:
        luma_flags = [reader.flag() for _ in range(count)]
        chroma_flags = [reader.flag() for _ in range(count)]
        for index in range(count):
            if luma_flags[index]:
                reader.se()
                reader.se()
            if chroma_flags[index]:
                for _ in range(4):
                    reader.se()


def parse_slice_header(rbsp, nal_type, sps_by_id, pps_by_id, previous):
    """Parse slice_segment_header() (ITU-T H.265, clause 7.3.6.1).

    previous is the header of the last independent slice segment of the picture,
    from which a dependent segment takes its slice fields. Returns (header, pps, sps)
    with header.data_offset giving the RBSP byte where slice_segment_data() starts.
    """
    reader = BitReader(rbsp)
    header = SliceHeader()
    header.first_in_pic = reader.flag()
    if NAL_BLA_W_LP <= nal_type <= NAL_RSV_IRAP_23:
        reader.flag()
    header.pps_id = reader.ue()
    if header.pps_id not in pps_by_id:
        raise StreamError(f"slice refers to missing PPS {header.pps_id}")
    pps = pps_by_id[header.pps_id]
    if pps.sps_id not in sps_by_id:
        raise StreamError(f"PPS {pps.pps_id} refers to missing SPS {pps.sps_id}")
    sps = sps_by_id[pps.sps_id]
    picture_ctbs = sps.width_in_ctbs * sps.height_in_ctbs

    if not header.first_in_pic:
        if pps.dependent_slices:
            header.dependent = reader.flag()
        header.segment_address = reader.u(ceil_log2(picture_ctbs))
        if header.segment_address >= picture_ctbs:
            raise StreamError("slice_segment_address outside the picture")

    if header.dependent:
        if previous is None or previous.pps_id != header.pps_id:
            raise StreamError("dependent slice segment without its independent segment")
        for name in ("slice_address", "slice_type", "sao_luma", "sao_chroma", "num_ref_idx_l0",
                     "num_ref_idx_l1", "mvd_l1_zero", "cabac_init", "max_num_merge_cand", "slice_qp"):
            setattr(header, name, getattr(previous, name))
    else:
        header.slice_address = header.segment_address
        reader.u(pps.extra_slice_header_bits)
        header.slice_type = reader.ue()
        if header.slice_type > SLICE_I:
            raise StreamError(f"slice_type {header.slice_type}")
        if pps.output_flag_present:
            reader.flag()

        temporal_mvp = 0
        used_pictures = 0
        if nal_type not in (NAL_IDR_W_RADL, NAL_IDR_N_LP):
            reader.u(sps.log2_max_poc_lsb)
            num_sets = len(sps.short_term_sets)
            if not reader.flag():
                rps = st_ref_pic_set(reader, num_sets, sps.short_term_sets, num_sets)
            else:
                if num_sets == 0:
                    raise StreamError("short_term_ref_pic_set_sps_flag set but the SPS has no sets")
                set_index = reader.u(ceil_log2(num_sets)) if num_sets > 1 else 0
                if set_index >= num_sets:
                    raise StreamError("short_term_ref_pic_set_idx out of range")
                rps = sps.short_term_sets[set_index]
            used_pictures = rps.used_count
            if sps.long_term_present:
                num_long_term_sps = reader.ue() if sps.num_long_term_sps > 0 else 0
                num_long_term_pics = reader.ue()
                for index in range(num_long_term_sps + num_long_term_pics):
                    if index < num_long_term_sps:
                        lt_index = reader.u(ceil_log2(sps.num_long_term_sps)) if sps.num_long_term_sps > 1 else 0
                        used_pictures += sps.long_term_used[lt_index]
                    else:
                        reader.u(sps.log2_max_poc_lsb)
                        used_pictures += reader.flag()
                    if reader.flag():
                        reader.ue()
            if sps.temporal_mvp:
                temporal_mvp = reader.flag()

        if sps.sao:
            header.sao_luma = reader.flag()
            header.sao_chroma = reader.flag()

        if header.slice_type != SLICE_I:
            header.num_ref_idx_l0 = pps.num_ref_idx_l0_default
            if header.slice_type == SLICE_B:
                header.num_ref_idx_l1 = pps.num_ref_idx_l1_default
            if reader.flag():
                header.num_ref_idx_l0 = reader.ue() + 1
                if header.slice_type == SLICE_B:
                    header.num_ref_idx_l1 = reader.ue() + 1
            if header.num_ref_idx_l0 > 15 or header.num_ref_idx_l1 > 15:
                raise StreamError("more than 15 active reference indices")
            if used_pictures == 0:
                raise StreamError("inter slice without reference pictures")
            if pps.lists_modification_present and used_pictures > 1:
                entry_bits = ceil_log2(used_pictures)
                if reader.flag():
                    reader.u(entry_bits * header.num_ref_idx_l0)
                if header.slice_type == SLICE_B and reader.flag():
                    reader.u(entry_bits * header.num_ref_idx_l1)
            if header.slice_type == SLICE_B:
                header.mvd_l1_zero = reader.flag()
            if pps.cabac_init_present:
                header.cabac_init = reader.flag()
            if temporal_mvp:
                from_l0 = reader.flag() if header.slice_type == SLICE_B else 1
                if (header.num_ref_idx_l0 if from_l0 else header.num_ref_idx_l1) > 1:
                    reader.ue()
            if (pps.weighted_pred and header.slice_type == SLICE_P) or \
                    (pps.weighted_bipred and header.slice_type == SLICE_B):
                pred_weight_table(reader, header)
            header.max_num_merge_cand = 5 - reader.ue()
            if not 1 <= header.max_num_merge_cand <= 5:
                raise StreamError("five_minus_max_num_merge_cand out of range")

        header.slice_qp = pps.init_qp + reader.se()
        low_qp = -6 * (sps.bit_depth_luma - 8)
        if not low_qp <= header.slice_qp <= 51:
            raise StreamError(f"SliceQpY {header.slice_qp} out of range")
        if pps.slice_chroma_qp_offsets_present:
            reader.se()
            reader.se()
        deblocking_disabled = pps.deblocking_disabled
        if pps.deblocking_override_enabled and reader.flag():
            deblocking_disabled = reader.flag()
            if not deblocking_disabled:
                reader.se()
                reader.se()
        if pps.loop_filter_across_slices and (header.sao_luma or header.sao_chroma or not deblocking_disabled):
            reader.flag()

    if pps.tiles or pps.entropy_coding_sync:
        count = reader.ue()
        if count:
            offset_bits = reader.ue() + 1
            if offset_bits > 32:
                raise StreamError("offset_len_minus1 above 31")
            header.entry_points = [reader.u(offset_bits) + 1 for _ in range(count)]
    if pps.slice_header_extension_present:
        reader.u(8 * reader.ue())

    if reader.u(1) != 1:
        raise StreamError("alignment_bit_equal_to_one is zero")
    while not reader.byte_aligned():
        if reader.u(1) != 0:
            raise StreamError("alignment_bit_equal_to_zero is one")
    header.data_offset = reader.position >> 3
    return header, pps, sps


# PARAMETER WORDS

def slice_word(header):
    return ((PARAM_SLICE << 60) | (header.first_in_pic << 59) | (header.dependent << 58)
            | (header.slice_type << 56) | ((header.slice_qp & 0x7F) << 49) | (header.cabac_init << 48)
            | (header.sao_luma << 47) | (header.sao_chroma << 46)
            | (max(header.num_ref_idx_l0 - 1, 0) << 42) | (max(header.num_ref_idx_l1 - 1, 0) << 38)
            | (header.mvd_l1_zero << 37) | (header.max_num_merge_cand << 34))


def address_word(header, sps, to_tile_scan):
    column = header.segment_address % sps.width_in_ctbs
    row = header.segment_address // sps.width_in_ctbs
    return ((PARAM_ADDRESS << 60) | (to_tile_scan[header.segment_address] << 38)
            | (to_tile_scan[header.slice_address] << 20) | (column << 10) | row)


def sequence_word(sps, pps):
    pcm_fields = 0
    if sps.pcm:
        pcm_fields = ((1 << 43) | (sps.log2_min_pcm << 40) | (sps.log2_max_pcm << 37)
                      | (sps.pcm_bit_depth_luma << 33) | (sps.pcm_bit_depth_chroma << 29))
    return ((PARAM_SEQUENCE << 60) | (sps.log2_min_cb << 57) | (sps.log2_min_tb << 54)
            | (sps.log2_max_tb << 51) | (sps.max_depth_inter << 48) | (sps.max_depth_intra << 45)
            | (sps.amp << 44) | pcm_fields | (sps.bit_depth_luma << 25) | (sps.bit_depth_chroma << 21)
            | (pps.sign_data_hiding << 20) | (pps.cu_qp_delta << 19) | (pps.diff_cu_qp_delta_depth << 17)
            | (pps.transform_skip << 16) | (pps.transquant_bypass << 15) | (pps.entropy_coding_sync << 14)
            | (pps.tiles << 13) | (pps.dependent_slices << 12))


def tile_words(kind, bounds):
    words = []
    for first in range(0, len(bounds), 5):
        word = (kind << 60) | ((len(bounds) - 1) << 55) | (first << 50)
        for slot, value in enumerate(bounds[first:first + 5]):
            word |= value << (40 - 10 * slot)
        words.append(word)
    return words


def parameter_words(header, sps, pps, to_tile_scan):
    words = [slice_word(header), address_word(header, sps, to_tile_scan), sequence_word(sps, pps)]
    if pps.tiles:
        column_bounds, row_bounds = tile_boundaries(sps, pps)
        words += tile_words(PARAM_TILE_COLUMNS, column_bounds[:-1])
        words += tile_words(PARAM_TILE_ROWS, row_bounds[:-1])
    return words


def check_supported(sps, pps):
    """Reject what the block does not take (see the interface note, section Bitstream errors)."""
    if sps.bit_depth_luma > 10 or sps.bit_depth_chroma > 10:
        raise StreamError("bit depth above 10")
    if sps.log2_ctb not in (4, 5, 6):
        raise StreamError(f"CTB size {1 << sps.log2_ctb}")
    if sps.width > 8192 or sps.height > 4352:
        raise StreamError(f"picture {sps.width}x{sps.height} above 8192x4352")
    if pps.num_tile_columns > 20 or pps.num_tile_rows > 22:
        raise StreamError("more than 20 tile columns or 22 tile rows")


# STREAM

@dataclass
class Segment:
    params: list
    data: bytes
    picture: int
    width: int
    height: int
    log2_ctb: int
    nal_type: int
    header: SliceHeader
    rbsp_data: bytes


def parse_stream(stream):
    """Split an Annex B stream into slice segments, in stream order."""
    vps_by_id = {}
    sps_by_id = {}
    pps_by_id = {}
    segments = []
    picture = -1
    independent = None

    for unit in split_nal_units(stream):
        nal = NalUnit.parse(unit)
        if nal.layer_id != 0:
            continue
        if nal.nal_type >= 32:
            rbsp, _ = remove_emulation_prevention(nal.payload)
            if nal.nal_type == NAL_VPS:
                vps = parse_vps(rbsp)
                vps_by_id[vps["vps_id"]] = vps
            elif nal.nal_type == NAL_SPS:
                sps = parse_sps(rbsp)
                sps_by_id[sps.sps_id] = sps
            elif nal.nal_type == NAL_PPS:
                pps = parse_pps(rbsp)
                pps_by_id[pps.pps_id] = pps
            continue
        if 10 <= nal.nal_type <= 15 or nal.nal_type >= 22:
            raise StreamError(f"reserved VCL NAL unit type {nal.nal_type}")

        rbsp, removed = remove_emulation_prevention(nal.payload)
        header, pps, sps = parse_slice_header(rbsp, nal.nal_type, sps_by_id, pps_by_id, independent)
        check_supported(sps, pps)
        if header.first_in_pic:
            picture += 1
        elif picture < 0:
            raise StreamError("stream starts inside a picture")
        if not header.dependent:
            independent = header

        data_start = payload_offset(header.data_offset, removed)
        to_tile_scan = raster_to_tile_scan(sps, pps)
        segments.append(Segment(
            params=parameter_words(header, sps, pps, to_tile_scan),
            data=nal.payload[data_start:],
            picture=picture,
            width=sps.width,
            height=sps.height,
            log2_ctb=sps.log2_ctb,
            nal_type=nal.nal_type,
            header=header,
            rbsp_data=rbsp[header.data_offset:],
        ))
    if not segments:
        raise StreamError("no slice segment in the stream")
    return segments


def payload_offset(rbsp_offset, removed):
    """Map an RBSP byte offset to the payload offset of the same byte."""
    offset = rbsp_offset
    for position in removed:
        if position <= offset:
            offset += 1
        else:
            break
    return offset

