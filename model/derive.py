# SCAN ORDERS (clauses 6.5.3 to 6.5.5)

SCAN_DIAGONAL = 0
SCAN_HORIZONTAL = 1
SCAN_VERTICAL = 2


def _diagonal(size):
    order = []
    x = y = 0
    while len(order) < size * size:
        while y >= 0:
            if x < size and y < size:
                order.append((x, y))
            y -= 1
            x += 1
        y = x
        x = 0
    return order


def _scan(size, scan_idx):
    if scan_idx == SCAN_HORIZONTAL:
        return [(x, y) for y in range(size) for x in range(size)]
    if scan_idx == SCAN_VERTICAL:
        return [(x, y) for x in range(size) for y in range(size)]
    return _diagonal(size)


# SCAN_ORDER[log2 size][scanIdx] lists (x, y) by scan position
SCAN_ORDER = [[_scan(1 << log2_size, scan_idx) for scan_idx in range(3)] for log2_size in range(4)]


# RESIDUAL CONTEXTS (clauses 9.3.4.2.3 to 9.3.4.2.7)

SIG_CTX_4X4 = (0, 1, 4, 5, 2, 3, 4, 5, 6, 6, 8, 8, 7, 7, 8)


def last_prefix_context(log2_size, cidx, bin_index):
    """ctxInc of bin bin_index of last_sig_coeff_x_prefix or last_sig_coeff_y_prefix."""
    if cidx == 0:
        offset = 3 * (log2_size - 2) + ((log2_size - 1) >> 2)
        shift = (log2_size + 1) >> 2
    else:
        offset = 15
        shift = log2_size - 2
    return offset + (bin_index >> shift)


def sig_context(log2_size, cidx, scan_idx, x, y, prev_csbf):
    """ctxInc of sig_coeff_flag at (x, y) of the block; prev_csbf is
    coded_sub_block_flag of the right neighbour plus twice that of the lower one."""
    if log2_size == 2:
        sig = SIG_CTX_4X4[(y << 2) + x]
    elif x + y == 0:
        sig = 0
    else:
        xp = x & 3
        yp = y & 3
        if prev_csbf == 0:
            sig = 2 if xp + yp == 0 else 1 if xp + yp < 3 else 0
        elif prev_csbf == 1:
            sig = 2 if yp == 0 else 1 if yp == 1 else 0
        elif prev_csbf == 2:
            sig = 2 if xp == 0 else 1 if xp == 1 else 0
        else:
            sig = 2
        if cidx == 0 and (x >> 2 or y >> 2):
            sig += 3
        if log2_size == 3:
            sig += 9 if scan_idx == SCAN_DIAGONAL else 15
        else:
            sig += 21 if cidx == 0 else 12
    return sig if cidx == 0 else 27 + sig


def csbf_context(cidx, right, below):
    return min(right + below, 1) + (2 if cidx else 0)


# LAST POSITION BINARIZATION (clause 9.3.3 and 7.4.9.11)

def last_position_split(value):
    """(prefix, suffix, suffix length) of a last significant coefficient coordinate."""
    if value < 4:
        return value, 0, 0
    length = value.bit_length() - 2
    prefix = 2 * (length + 1) + ((value >> length) & 1)
    return prefix, value & ((1 << length) - 1), length


def last_position_value(prefix, suffix):
    if prefix < 4:
        return prefix
    length = (prefix >> 1) - 1
    return (1 << length) * (2 + (prefix & 1)) + suffix


def last_suffix_length(prefix):
    return (prefix >> 1) - 1 if prefix > 3 else 0


# INTRA MODES (clauses 8.4.2, 8.4.3 and 7.4.9.11)

INTRA_PLANAR = 0
INTRA_DC = 1
INTRA_ANGULAR26 = 26


def mpm_list(cand_a, cand_b):
    if cand_a == cand_b:
        if cand_a < 2:
            return [INTRA_PLANAR, INTRA_DC, INTRA_ANGULAR26]
        return [cand_a, 2 + ((cand_a + 29) % 32), 2 + ((cand_a - 2 + 1) % 32)]
    if cand_a != INTRA_PLANAR and cand_b != INTRA_PLANAR:
        third = INTRA_PLANAR
    elif cand_a != INTRA_DC and cand_b != INTRA_DC:
        third = INTRA_DC
    else:
        third = INTRA_ANGULAR26
    return [cand_a, cand_b, third]


def mode_from_rem(candidates, rem):
    mode = rem
    for candidate in sorted(candidates):
        if mode >= candidate:
            mode += 1
    return mode


def rem_from_mode(candidates, mode):
    return mode - sum(1 for candidate in candidates if candidate < mode)


def chroma_mode(intra_chroma_pred_mode, luma_mode):
    if intra_chroma_pred_mode == 4:
        return luma_mode
    mode = (INTRA_PLANAR, 26, 10, INTRA_DC)[intra_chroma_pred_mode]
    return 34 if mode == luma_mode else mode


def scan_idx_for(intra, log2_size, cidx, mode):
    """scanIdx of a 4:2:0 block of size log2_size; mode is its intra prediction mode."""
    if intra and (log2_size == 2 or (log2_size == 3 and cidx == 0)):
        if 6 <= mode <= 14:
            return SCAN_VERTICAL
        if 22 <= mode <= 30:
            return SCAN_HORIZONTAL
    return SCAN_DIAGONAL


# PART MODES

PART_2Nx2N, PART_2NxN, PART_Nx2N, PART_NxN, PART_2NxnU, PART_2NxnD, PART_nLx2N, PART_nRx2N = range(8)


def prediction_blocks(part_mode, x0, y0, size):
    """(x, y, width, height) of each prediction block of a CU, in partIdx order."""
    half = size // 2
    quarter = size // 4
    if part_mode == PART_2Nx2N:
        return [(x0, y0, size, size)]
    if part_mode == PART_2NxN:
        return [(x0, y0, size, half), (x0, y0 + half, size, half)]
    if part_mode == PART_Nx2N:
        return [(x0, y0, half, size), (x0 + half, y0, half, size)]
    if part_mode == PART_2NxnU:
        return [(x0, y0, size, quarter), (x0, y0 + quarter, size, size - quarter)]
    if part_mode == PART_2NxnD:
        return [(x0, y0, size, size - quarter), (x0, y0 + size - quarter, size, quarter)]
    if part_mode == PART_nLx2N:
        return [(x0, y0, quarter, size), (x0 + quarter, y0, size - quarter, size)]
    if part_mode == PART_nRx2N:
        return [(x0, y0, size - quarter, size), (x0 + size - quarter, y0, quarter, size)]
    return [(x0, y0, half, half), (x0 + half, y0, half, half), (x0, y0 + half, half, half),
            (x0 + half, y0 + half, half, half)]


# BINARIZATION

def exp_golomb_bins(value, k):
    """Bins of the k-th order Exp-Golomb code of clause 9.3.3.3."""
    bins = []
    while value >= (1 << k):
        bins.append(1)
        value -= 1 << k
        k += 1
    bins.append(0)
    bins.extend((value >> shift) & 1 for shift in range(k - 1, -1, -1))
    return bins


def remaining_bins(value, rice):
    """Bins of coeff_abs_level_remaining (clause 9.3.3.11, no extended precision)."""
    prefix = value >> rice
    if prefix < 4:
        return [1] * prefix + [0] + [(value >> shift) & 1 for shift in range(rice - 1, -1, -1)]
    return [1, 1, 1, 1] + exp_golomb_bins(value - (4 << rice), rice + 1)
