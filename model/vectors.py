import os

from cabac import BinStats
from params import REC_ERROR
from syntax import Decoder

STIMULUS_DIGITS = 18
SYNTAX_DIGITS = 17
COEF_DIGITS = 44
RING_DIGITS = 12
SEGMENTS_DIGITS = 18
META_DIGITS = 16

SYNTAX_LAST = 1 << 64
SYNTAX_ADDRESS_UNDEFINED = 1 << 65

RING_PIC_WIDTH = 0x01
RING_PIC_HEIGHT = 0x02
RING_CTB_SIZE = 0x03


def _attribute(segment, *names, default=None):
    for name in names:
        if hasattr(segment, name):
            return getattr(segment, name)
    if default is None:
        raise AttributeError(f"segment has none of {names}")
    return default


def _words(segment):
    return _attribute(segment, "params", "words")


def _complete(segment):
    return bool(_attribute(segment, "last", "complete", default=True))


def _size(segment):
    return segment.width, segment.height, _attribute(segment, "log2_ctb", "ctb_log2")


def _sentinel(digits):
    return "8" + "0" * (digits - 1)


def _line(value, digits):
    if value >> (4 * digits - 1):
        raise ValueError(f"value {value:#x} reaches the sentinel bit of a {digits}-digit line")
    return f"{value:0{digits}x}"


def stimulus_lines(segment):
    """72-bit stimulus words of one segment: parameter words, then slice data words."""
    lines = [1 << 69 | word for word in _words(segment)]
    data = bytes(segment.data)
    complete = _complete(segment)
    if not complete and len(data) % 8:
        raise ValueError("a segment without a last word must hold whole 8-byte words")
    if complete and not data:
        raise ValueError("a complete segment needs at least one data byte")
    for start in range(0, len(data), 8):
        chunk = data[start:start + 8]
        last = complete and start + 8 >= len(data)
        value = int.from_bytes(chunk.ljust(8, b"\x00"), "big")
        lines.append(int(last) << 68 | len(chunk) << 64 | value)
    return lines


def syntax_lines(result):
    """syntax.hex lines of one segment's records, with the flag on an ERROR record whose address is not defined."""
    lines = [int(last) * SYNTAX_LAST | record for record, last in result.records]
    if result.address_undefined:
        if not lines or lines[-1] >> 58 & 0x3F != REC_ERROR:
            raise ValueError("an undefined address is marked on a segment that does not end in an ERROR record")
        lines[-1] |= SYNTAX_ADDRESS_UNDEFINED
    return lines


def decode_case(segments, check_bypass_runs=False):
    """Decode a case; returns the per-segment results, the pictures' sizes and the summed statistics."""
    decoder = Decoder(check_bypass_runs=check_bypass_runs)
    results = []
    sizes = []
    total = BinStats()
    for segment in segments:
        words = _words(segment)
        first_in_picture = (words[0] >> 60) == 1 and (words[0] >> 59) & 1
        if first_in_picture:
            sizes.append(_size(segment))
        decoder.set_picture_size(*_size(segment))
        result = decoder.decode_segment(words, bytes(segment.data), _complete(segment))
        results.append(result)
        total.merge(result.stats)
    return results, sizes, total


def write_case(folder, segments):
    """Write the six vector files of a case; returns (results, statistics).

    segments lists the case's slice segments in stream order. Each needs the
    attributes params (or words), data, width, height and log2_ctb (or
    ctb_log2), and may have last (or complete), False for a segment whose data
    stops without a last word because the next segment's parameter words follow
    early. The expected outputs are the model decoder's.
    """
    results, sizes, total = decode_case(segments)
    stimulus = []
    syntax = []
    coef = []
    segment_lines = []
    for segment, result in zip(segments, results):
        segment_lines.append(len(stimulus) << 48 | len(syntax) << 24 | len(coef))
        stimulus += stimulus_lines(segment)
        syntax += syntax_lines(result)
        coef += [info << 128 | data for info, data in result.beats]
    ring = []
    for picture, (width, height, ctb_log2) in enumerate(sizes):
        for address, value in ((RING_PIC_WIDTH, width), (RING_PIC_HEIGHT, height), (RING_CTB_SIZE, ctb_log2)):
            ring.append(picture << 40 | address << 32 | value)

    os.makedirs(folder, exist_ok=True)
    files = (("stimulus.hex", stimulus, STIMULUS_DIGITS), ("syntax.hex", syntax, SYNTAX_DIGITS),
             ("coef.hex", coef, COEF_DIGITS), ("ring.hex", ring, RING_DIGITS),
             ("segments.hex", segment_lines, SEGMENTS_DIGITS), ("meta.hex", total.meta_words(), META_DIGITS))
    for name, values, digits in files:
        if len(values) >= 1 << 23:
            raise ValueError(f"{name} is too long")
        text = "".join(_line(value, digits) + "\n" for value in values) + _sentinel(digits) + "\n"
        with open(os.path.join(folder, name), "w") as handle:
            handle.write(text)
    return results, total


def picture_meta_words(segments, results):
    """pictures.hex values: the sixteen meta.hex counts of each picture in turn."""
    pictures = []
    for segment, result in zip(segments, results):
        words = _words(segment)
        first_in_picture = (words[0] >> 60) == 1 and (words[0] >> 59) & 1
        if first_in_picture or not pictures:
            pictures.append(BinStats())
        pictures[-1].merge(result.stats)
    return [word for stats in pictures for word in stats.meta_words()]


def write_pictures(folder, segments, results):
    """Write pictures.hex, the per-picture counts that the testbench reports the workload by."""
    values = picture_meta_words(segments, results)
    text = "".join(_line(value, META_DIGITS) + "\n" for value in values) + _sentinel(META_DIGITS) + "\n"
    with open(os.path.join(folder, "pictures.hex"), "w") as handle:
        handle.write(text)


# READING BACK

def read_hex(path, digits):
    """Values of a vector file up to its sentinel; fails on a malformed line or a missing sentinel."""
    values = []
    sentinel = 1 << (4 * digits - 1)
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if len(text) != digits or any(c not in "0123456789abcdefABCDEF" for c in text):
                raise ValueError(f"{path}:{number}: malformed line {text!r}")
            value = int(text, 16)
            if value == sentinel:
                rest = handle.read()
                if rest.strip():
                    raise ValueError(f"{path}: lines after the sentinel")
                return values
            if value & sentinel:
                raise ValueError(f"{path}:{number}: top bit set on a data line")
            values.append(value)
    raise ValueError(f"{path}: no sentinel")


class StimulusSegment:
    def __init__(self, words, data, complete, size):
        self.params = words
        self.data = data
        self.last = complete
        self.width, self.height, self.log2_ctb = size


def read_case(folder):
    """Rebuild a case's segments from stimulus.hex and ring.hex."""
    stimulus = read_hex(os.path.join(folder, "stimulus.hex"), STIMULUS_DIGITS)
    ring = read_hex(os.path.join(folder, "ring.hex"), RING_DIGITS)
    sizes = {}
    for value in ring:
        picture = value >> 40
        address = (value >> 32) & 0xFF
        sizes.setdefault(picture, {})[address] = value & 0xFFFFFFFF

    segments = []
    picture = -1
    index = 0
    while index < len(stimulus):
        if not stimulus[index] >> 69 & 1:
            raise ValueError(f"stimulus line {index}: slice data without parameter words")
        words = []
        while index < len(stimulus) and stimulus[index] >> 69 & 1:
            words.append(stimulus[index] & ((1 << 64) - 1))
            index += 1
        data = bytearray()
        complete = False
        while index < len(stimulus) and not stimulus[index] >> 69 & 1:
            value = stimulus[index]
            count = (value >> 64) & 15
            data += (value & ((1 << 64) - 1)).to_bytes(8, "big")[:count]
            index += 1
            if value >> 68 & 1:
                complete = True
                break
        if (words[0] >> 60) == 1 and (words[0] >> 59) & 1:
            picture += 1
        registers = sizes[picture]
        size = (registers[RING_PIC_WIDTH], registers[RING_PIC_HEIGHT], registers[RING_CTB_SIZE])
        segments.append(StimulusSegment(words, bytes(data), complete, size))
    return segments


def check_case(folder):
    """Decode a case folder's stimulus and compare with its expected files; returns a list of problems."""
    problems = []
    segments = read_case(folder)
    results, _, total = decode_case(segments)
    syntax = [line for result in results for line in syntax_lines(result)]
    coef = [info << 128 | data for result in results for info, data in result.beats]
    expected = {
        "syntax.hex": (read_hex(os.path.join(folder, "syntax.hex"), SYNTAX_DIGITS), syntax),
        "coef.hex": (read_hex(os.path.join(folder, "coef.hex"), COEF_DIGITS), coef),
        "meta.hex": (read_hex(os.path.join(folder, "meta.hex"), META_DIGITS), total.meta_words()),
    }
    pictures_path = os.path.join(folder, "pictures.hex")
    if os.path.exists(pictures_path):
        expected["pictures.hex"] = (read_hex(pictures_path, META_DIGITS), picture_meta_words(segments, results))
    for name, (written, decoded) in expected.items():
        if written != decoded:
            mismatch = next((k for k, (a, b) in enumerate(zip(written, decoded)) if a != b),
                            min(len(written), len(decoded)))
            problems.append(f"{name}: first difference at line {mismatch} "
                            f"({len(written)} lines written, {len(decoded)} decoded)")
    segment_lines = read_hex(os.path.join(folder, "segments.hex"), SEGMENTS_DIGITS)
    if len(segment_lines) != len(segments):
        problems.append(f"segments.hex lists {len(segment_lines)} segments, stimulus holds {len(segments)}")
    return problems
