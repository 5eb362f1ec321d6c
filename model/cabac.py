# CONTEXT INDEX MAP

CTX_COUNT = 154
CTX_SAO_MERGE = 0
CTX_SAO_TYPE = 1
CTX_SPLIT_CU = 2
CTX_TQ_BYPASS = 5
CTX_CU_SKIP = 6
CTX_PRED_MODE = 9
CTX_PART_MODE = 10
CTX_PREV_INTRA = 14
CTX_CHROMA_PRED = 15
CTX_RQT_ROOT_CBF = 16
CTX_MERGE_FLAG = 17
CTX_MERGE_IDX = 18
CTX_INTER_PRED = 19
CTX_REF_IDX = 24
CTX_MVP_FLAG = 26
CTX_SPLIT_TRANSFORM = 27
CTX_CBF_LUMA = 30
CTX_CBF_CHROMA = 32
CTX_MVD_GREATER0 = 36
CTX_MVD_GREATER1 = 37
CTX_CU_QP_DELTA = 38
CTX_TRANSFORM_SKIP = 40
CTX_LAST_X_PREFIX = 42
CTX_LAST_Y_PREFIX = 60
CTX_CODED_SUB_BLOCK = 78
CTX_SIG_COEFF = 82
CTX_GREATER1 = 124
CTX_GREATER2 = 148

UNUSED_INIT_VALUE = 154

# INITVALUE TABLES
# ITU-T H.265, Tables 9-5 to 9-37, one entry per syntax element: first index,
# then the values for initType 0, 1 and 2. None marks an initType that never
# uses the element.

_LAST_PREFIX = (
    [110, 110, 124, 125, 140, 153, 125, 127, 140, 109, 111, 143, 127, 111, 79, 108, 123, 63],
    [125, 110, 94, 110, 95, 79, 125, 111, 110, 78, 110, 111, 111, 95, 94, 108, 123, 108],
    [125, 110, 124, 110, 95, 94, 125, 111, 111, 79, 125, 126, 111, 111, 79, 108, 123, 93],
)

INIT_TABLE = [
    (CTX_SAO_MERGE, [153], [153], [153]),
    (CTX_SAO_TYPE, [200], [185], [160]),
    (CTX_SPLIT_CU, [139, 141, 157], [107, 139, 126], [107, 139, 126]),
    (CTX_TQ_BYPASS, [154], [154], [154]),
    (CTX_CU_SKIP, None, [197, 185, 201], [197, 185, 201]),
    (CTX_PRED_MODE, None, [149], [134]),
    (CTX_PART_MODE, [184, None, None, None], [154, 139, 154, 154], [154, 139, 154, 154]),
    (CTX_PREV_INTRA, [184], [154], [183]),
    (CTX_CHROMA_PRED, [63], [152], [152]),
    (CTX_RQT_ROOT_CBF, None, [79], [79]),
    (CTX_MERGE_FLAG, None, [110], [154]),
    (CTX_MERGE_IDX, None, [122], [137]),
    (CTX_INTER_PRED, None, [95, 79, 63, 31, 31], [95, 79, 63, 31, 31]),
    (CTX_REF_IDX, None, [153, 153], [153, 153]),
    (CTX_MVP_FLAG, None, [168], [168]),
    (CTX_SPLIT_TRANSFORM, [153, 138, 138], [124, 138, 94], [224, 167, 122]),
    (CTX_CBF_LUMA, [111, 141], [153, 111], [153, 111]),
    (CTX_CBF_CHROMA, [94, 138, 182, 154], [149, 107, 167, 154], [149, 92, 167, 154]),
    (CTX_MVD_GREATER0, None, [140], [169]),
    (CTX_MVD_GREATER1, None, [198], [198]),
    (CTX_CU_QP_DELTA, [154, 154], [154, 154], [154, 154]),
    (CTX_TRANSFORM_SKIP, [139, 139], [139, 139], [139, 139]),
    (CTX_LAST_X_PREFIX, *_LAST_PREFIX),
    (CTX_LAST_Y_PREFIX, *_LAST_PREFIX),
    (CTX_CODED_SUB_BLOCK, [91, 171, 134, 141], [121, 140, 61, 154], [121, 140, 61, 154]),
    (CTX_SIG_COEFF,
     [111, 111, 125, 110, 110, 94, 124, 108, 124, 107, 125, 141, 179, 153, 125, 107, 125, 141, 179, 153, 125,
      107, 125, 141, 179, 153, 125,
      140, 139, 182, 182, 152, 136, 152, 136, 153, 136, 139, 111, 136, 139, 111],
     [155, 154, 139, 153, 139, 123, 123, 63, 153, 166, 183, 140, 136, 153, 154, 166, 183, 140, 136, 153, 154,
      166, 183, 140, 136, 153, 154,
      170, 153, 123, 123, 107, 121, 107, 121, 167, 151, 183, 140, 151, 183, 140],
     [170, 154, 139, 153, 139, 123, 123, 63, 124, 166, 183, 140, 136, 153, 154, 166, 183, 140, 136, 153, 154,
      166, 183, 140, 136, 153, 154,
      170, 153, 138, 138, 122, 121, 122, 121, 167, 151, 183, 140, 151, 183, 140]),
    (CTX_GREATER1,
     [140, 92, 137, 138, 140, 152, 138, 139, 153, 74, 149, 92, 139, 107, 122, 152,
      140, 179, 166, 182, 140, 227, 122, 197],
     [154, 196, 196, 167, 154, 152, 167, 182, 182, 134, 149, 136, 153, 121, 136, 137,
      169, 194, 166, 167, 154, 167, 137, 182],
     [154, 196, 167, 167, 154, 152, 167, 182, 182, 134, 149, 136, 153, 121, 136, 122,
      169, 208, 166, 167, 154, 152, 167, 182]),
    (CTX_GREATER2, [138, 153, 136, 167, 152, 152], [107, 167, 91, 122, 107, 167], [107, 167, 91, 107, 107, 167]),
]


def _build_init_values():
    values = [[UNUSED_INIT_VALUE] * CTX_COUNT for _ in range(3)]
    used = [[False] * CTX_COUNT for _ in range(3)]
    counts = {}
    for first, *per_type in INIT_TABLE:
        sizes = {len(entry) for entry in per_type if entry is not None}
        if len(sizes) != 1:
            raise ValueError(f"context {first}: initTypes disagree on the context count")
        counts[first] = sizes.pop()
        for init_type, entry in enumerate(per_type):
            if entry is None:
                continue
            for offset, value in enumerate(entry):
                if value is None:
                    continue
                values[init_type][first + offset] = value
                used[init_type][first + offset] = True

    # The elements must tile the index map exactly
    position = 0
    for first in sorted(counts):
        if first != position:
            raise ValueError(f"context map gap or overlap at {position}")
        position += counts[first]
    if position != CTX_COUNT:
        raise ValueError(f"context map holds {position} contexts, not {CTX_COUNT}")
    return values, used


INIT_VALUES, INIT_USED = _build_init_values()


def init_type_for(slice_type, cabac_init_flag):
    """initType of ITU-T H.265, clause 9.3.2.2 (slice_type 0 B, 1 P, 2 I)."""
    if slice_type == 2:
        return 0
    if slice_type == 1:
        return 2 if cabac_init_flag else 1
    return 1 if cabac_init_flag else 2


def init_state(init_value, slice_qp):
    """Return (pStateIdx, valMps) for an initValue and SliceQpY."""
    slope = init_value >> 4
    offset = init_value & 15
    m = slope * 5 - 45
    n = (offset << 3) - 16
    qp = min(max(slice_qp, 0), 51)
    pre = min(max(((m * qp) >> 4) + n, 1), 126)
    if pre <= 63:
        return 63 - pre, 0
    return pre - 64, 1


def initial_contexts(init_type, slice_qp):
    """All 154 context states as a list of [pStateIdx, valMps]."""
    return [list(init_state(value, slice_qp)) for value in INIT_VALUES[init_type]]


# ENGINE TABLES

RANGE_TAB_LPS = [
    (128, 176, 208, 240), (128, 167, 197, 227), (128, 158, 187, 216), (123, 150, 178, 205),
    (116, 142, 169, 195), (111, 135, 160, 185), (105, 128, 152, 175), (100, 122, 144, 166),
    (95, 116, 137, 158), (90, 110, 130, 150), (85, 104, 123, 142), (81, 99, 117, 135),
    (77, 94, 111, 128), (73, 89, 105, 122), (69, 85, 100, 116), (66, 80, 95, 110),
    (62, 76, 90, 104), (59, 72, 86, 99), (56, 69, 81, 94), (53, 65, 77, 89),
    (51, 62, 73, 85), (48, 59, 69, 80), (46, 56, 66, 76), (43, 53, 63, 72),
    (41, 50, 59, 69), (39, 48, 56, 65), (37, 45, 54, 62), (35, 43, 51, 59),
    (33, 41, 48, 56), (32, 39, 46, 53), (30, 37, 43, 50), (29, 35, 41, 48),
    (27, 33, 39, 45), (26, 31, 37, 43), (24, 30, 35, 41), (23, 28, 33, 39),
    (22, 27, 32, 37), (21, 26, 30, 35), (20, 24, 29, 33), (19, 23, 27, 31),
    (18, 22, 26, 30), (17, 21, 25, 28), (16, 20, 23, 27), (15, 19, 22, 25),
    (14, 18, 21, 24), (14, 17, 20, 23), (13, 16, 19, 22), (12, 15, 18, 21),
    (12, 14, 17, 20), (11, 14, 16, 19), (11, 13, 15, 18), (10, 12, 15, 17),
    (10, 12, 14, 16), (9, 11, 13, 15), (9, 11, 12, 14), (8, 10, 12, 14),
    (8, 9, 11, 13), (7, 9, 11, 12), (7, 9, 10, 12), (7, 8, 10, 11),
    (6, 8, 9, 11), (6, 7, 9, 10), (6, 7, 8, 9), (2, 2, 2, 2),
]

TRANS_IDX_LPS = [
    0, 0, 1, 2, 2, 4, 4, 5, 6, 7, 8, 9, 9, 11, 11, 12,
    13, 13, 15, 15, 16, 16, 18, 18, 19, 19, 21, 21, 22, 22, 23, 24,
    24, 25, 26, 26, 27, 27, 28, 29, 29, 30, 30, 30, 31, 32, 32, 33,
    33, 33, 34, 34, 35, 35, 35, 36, 36, 36, 37, 37, 37, 38, 38, 63,
]

TRANS_IDX_MPS = [min(state + 1, 62) for state in range(63)] + [63]


class DecodeError(Exception):
    """A bitstream error; cause holds the ERROR_STATUS bit mask."""

    def __init__(self, cause, message=""):
        super().__init__(message or f"error cause {cause:#x}")
        self.cause = cause


ERR_OVERRUN = 1
ERR_EARLY_PARAM = 2
ERR_RANGE = 4
ERR_PARAMETER = 8


class BinStats:
    """Bin and event counts of decoded slice data.

    Bypass runs are maximal sequences of bypass bins between two other engine
    operations; run_lengths maps a run length to the number of such runs.
    """

    EVENTS = ("segments", "ctus", "cus", "restores", "initializations", "pcm_cus",
              "last_suffix_events", "data_bits")

    def __init__(self):
        self.regular = 0
        self.terminate = 0
        self.bypass = 0
        self.run_lengths = {}
        for name in self.EVENTS:
            setattr(self, name, 0)

    @property
    def total(self):
        return self.regular + self.terminate + self.bypass

    @property
    def runs(self):
        return sum(self.run_lengths.values())

    def add_run(self, length):
        if length:
            self.run_lengths[length] = self.run_lengths.get(length, 0) + 1

    def ideal_cycles(self, lanes):
        """Regular and terminate bins plus ceil(k / lanes) for every bypass run of k bins."""
        cycles = self.regular + self.terminate
        for length, count in self.run_lengths.items():
            cycles += count * -(-length // lanes)
        return cycles

    def merge(self, other):
        self.regular += other.regular
        self.terminate += other.terminate
        self.bypass += other.bypass
        for length, count in other.run_lengths.items():
            self.run_lengths[length] = self.run_lengths.get(length, 0) + count
        for name in self.EVENTS:
            setattr(self, name, getattr(self, name) + getattr(other, name))

    def meta_words(self):
        """The sixteen words of meta.hex, in file order."""
        return [self.total, self.regular, self.terminate, self.bypass, self.runs,
                self.ideal_cycles(2), self.ideal_cycles(3), self.ideal_cycles(4)] + \
            [getattr(self, name) for name in self.EVENTS]


# DECODING ENGINE

class ArithmeticDecoder:
    """Arithmetic decoder of ITU-T H.265, clause 9.3.4.3, over RBSP bytes
    (emulation prevention already removed). It reads one bit at a time, so its
    position is exactly that of the standard's read_bits() pointer.

    complete tells whether the segment ended with its last word; past the end
    the data reads as zeros. Before every engine operation the error rules are
    applied: OVERRUN when the position lies more than 32 bits past the end of a
    complete segment, EARLY_PARAM when fewer than 32 bits remain ahead in an
    incomplete one. With check_bypass_runs set, a bypass bin is checked only
    when it starts a run (the latest point any lane grouping can check).
    """

    def __init__(self, rbsp, complete=True, stats=None, check_bypass_runs=False):
        self.data = rbsp
        self.size = 8 * len(rbsp)
        self.complete = complete
        self.position = 0
        self.range = 510
        self.offset = 0
        self.contexts = None
        self.stats = stats if stats is not None else BinStats()
        self.check_bypass_runs = check_bypass_runs
        self.run = 0

    # Bit access
    def _bit(self):
        position = self.position
        self.position = position + 1
        if position >= self.size:
            return 0
        return (self.data[position >> 3] >> (7 - (position & 7))) & 1

    def _check(self):
        if self.complete:
            if self.position > self.size + 32:
                raise DecodeError(ERR_OVERRUN, "read more than 32 bits past the segment end")
        elif self.size - self.position < 32:
            raise DecodeError(ERR_EARLY_PARAM, "segment data ran out before its last word")

    def _end_run(self):
        if self.run:
            self.stats.add_run(self.run)
            self.run = 0

    # Operations
    def start(self):
        """INIT: ivlCurrRange = 510 and ivlOffset from the next 9 bits."""
        self._end_run()
        self._check()
        self.range = 510
        offset = 0
        for _ in range(9):
            offset = (offset << 1) | self._bit()
        self.offset = offset

    def decision(self, index):
        self._end_run()
        self._check()
        context = self.contexts[index]
        state, mps = context
        lps = RANGE_TAB_LPS[state][(self.range >> 6) & 3]
        self.range -= lps
        if self.offset >= self.range:
            value = 1 - mps
            self.offset -= self.range
            self.range = lps
            if state == 0:
                context[1] = 1 - mps
            context[0] = TRANS_IDX_LPS[state]
        else:
            value = mps
            context[0] = TRANS_IDX_MPS[state]
        while self.range < 256:
            self.range <<= 1
            self.offset = (self.offset << 1) | self._bit()
        self.stats.regular += 1
        return value

    def bypass(self):
        if not self.check_bypass_runs or self.run == 0:
            self._check()
        self.offset = (self.offset << 1) | self._bit()
        self.stats.bypass += 1
        self.run += 1
        if self.offset >= self.range:
            self.offset -= self.range
            return 1
        return 0

    def bypass_bits(self, count):
        value = 0
        for _ in range(count):
            value = (value << 1) | self.bypass()
        return value

    def terminate(self):
        """Terminating bin. After a 1 the position is just past the last bit of
        the encoder's flush, which is the rbsp_stop_one_bit or the
        alignment_bit_equal_to_one of the syntax that follows."""
        self._end_run()
        self._check()
        self.range -= 2
        self.stats.terminate += 1
        if self.offset >= self.range:
            return 1
        while self.range < 256:
            self.range <<= 1
            self.offset = (self.offset << 1) | self._bit()
        return 0

    def raw(self, count):
        """RAW: read count bits (1 to 16) outside the arithmetic code."""
        self._end_run()
        self._check()
        value = 0
        for _ in range(count):
            value = (value << 1) | self._bit()
        return value

    def align(self):
        """ALIGN after a terminate bin equal to 1: skip the zero bits up to the byte boundary."""
        self._end_run()
        self._check()
        self.position = position_after_terminate(self.position)

    def finish(self):
        self._end_run()


def position_after_terminate(position):
    """RBSP bit position at which the syntax after a terminate bin equal to 1
    resumes: the decoder has already consumed the flush's final 1, so only the
    zero bits up to the byte boundary remain of byte_alignment() or
    rbsp_slice_segment_trailing_bits()."""
    return (position + 7) & ~7


# ENCODING ENGINE

class BitWriter:
    def __init__(self):
        self.bytes = bytearray()
        self.current = 0
        self.count = 0

    @property
    def position(self):
        return 8 * len(self.bytes) + self.count

    def bit(self, value):
        self.current = (self.current << 1) | value
        self.count += 1
        if self.count == 8:
            self.bytes.append(self.current)
            self.current = 0
            self.count = 0

    def bits(self, value, count):
        for shift in range(count - 1, -1, -1):
            self.bit((value >> shift) & 1)

    def align_zero(self):
        while self.count:
            self.bit(0)


class ArithmeticEncoder:
    """Arithmetic encoder of ITU-T H.265, clause 9.3.5, writing into a BitWriter."""

    def __init__(self, writer):
        self.writer = writer
        self.contexts = None
        self.start()

    def start(self):
        self.low = 0
        self.range = 510
        self.first_bit = True
        self.outstanding = 0

    def _put(self, value):
        if self.first_bit:
            self.first_bit = False
        else:
            self.writer.bit(value)
        while self.outstanding:
            self.writer.bit(1 - value)
            self.outstanding -= 1

    def _renormalize(self):
        while self.range < 256:
            if self.low < 256:
                self._put(0)
            elif self.low >= 512:
                self.low -= 512
                self._put(1)
            else:
                self.low -= 256
                self.outstanding += 1
            self.range <<= 1
            self.low <<= 1

    def decision(self, index, value):
        context = self.contexts[index]
        state, mps = context
        lps = RANGE_TAB_LPS[state][(self.range >> 6) & 3]
        self.range -= lps
        if value != mps:
            self.low += self.range
            self.range = lps
            if state == 0:
                context[1] = 1 - mps
            context[0] = TRANS_IDX_LPS[state]
        else:
            context[0] = TRANS_IDX_MPS[state]
        self._renormalize()

    def bypass(self, value):
        self.low <<= 1
        if value:
            self.low += self.range
        if self.low >= 1024:
            self._put(1)
            self.low -= 1024
        elif self.low < 512:
            self._put(0)
        else:
            self.low -= 512
            self.outstanding += 1

    def bypass_bits(self, value, count):
        for shift in range(count - 1, -1, -1):
            self.bypass((value >> shift) & 1)

    def terminate(self, value):
        self.range -= 2
        if value:
            self.low += self.range
            self._flush()
        else:
            self._renormalize()

    def _flush(self):
        # The last bit written is 1; it doubles as the rbsp_stop_one_bit or the
        # alignment_bit_equal_to_one that follows the terminate bin.
        self.range = 2
        self._renormalize()
        self._put((self.low >> 9) & 1)
        self.writer.bits(((self.low >> 7) & 3) | 1, 2)
