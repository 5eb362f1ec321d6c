import argparse
import hashlib
import pathlib
import struct
import sys

# GDS record types whose data is a modification and an access date
DATED_RECORDS = {0x01: "BGNLIB", 0x05: "BGNSTR"}


def gds_without_dates(path):
    """The stream with the dates of the library and of each structure set to zero."""
    data = bytearray(path.read_bytes())
    position = 0
    zeroed = 0
    while position < len(data):
        if position + 4 > len(data):
            raise ValueError(f"{path}: record head cut off at byte {position}")
        length, kind = struct.unpack_from(">HB", data, position)
        if length < 4 or position + length > len(data):
            raise ValueError(f"{path}: record of length {length} at byte {position}")
        if kind in DATED_RECORDS:
            if length != 28:
                raise ValueError(f"{path}: {DATED_RECORDS[kind]} of length {length} at byte {position}")
            data[position + 4:position + 28] = bytes(24)
            zeroed += 1
        position += length
        if kind == 0x04:    # ENDLIB
            break
    if zeroed == 0:
        raise ValueError(f"{path}: no BGNLIB or BGNSTR record")
    return bytes(data[:position]), zeroed


def first_difference(one, other):
    for index, (a, b) in enumerate(zip(one, other)):
        if a != b:
            return index
    return min(len(one), len(other))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("build", type=pathlib.Path)
    parser.add_argument("other", type=pathlib.Path)
    parser.add_argument("--def-name", default="final.def")
    parser.add_argument("--gds-name", default="sagaing_cabac.gds")
    args = parser.parse_args()
    faults = []

    # DEF
    # The writer puts no date or path into the DEF, so it is compared as it stands.
    paths = [folder / args.def_name for folder in (args.build, args.other)]
    missing = [str(path) for path in paths if not path.is_file()]
    if missing:
        faults.append(f"missing {', '.join(missing)}")
    else:
        one, other = (path.read_bytes() for path in paths)
        digest = hashlib.sha256(one).hexdigest()[:16]
        if one == other:
            print(f"Layout comparison: {args.def_name} identical, {len(one)} bytes, sha256 {digest}")
        else:
            line = one[:first_difference(one, other)].count(b"\n") + 1
            faults.append(f"{args.def_name} differs from line {line} ({len(one)} against {len(other)} bytes)")

    # GDS
    # The stream holds a date in the library's and in each structure's head, and nothing else.
    paths = [folder / args.gds_name for folder in (args.build, args.other)]
    missing = [str(path) for path in paths if not path.is_file()]
    if missing:
        faults.append(f"missing {', '.join(missing)}")
    else:
        (one, zeroed), (other, _) = (gds_without_dates(path) for path in paths)
        digest = hashlib.sha256(one).hexdigest()[:16]
        if one == other:
            print(f"Layout comparison: {args.gds_name} identical with {zeroed} dates set to zero, {len(one)} bytes, sha256 {digest}")
        else:
            faults.append(f"{args.gds_name} differs from byte {first_difference(one, other)} with dates set to zero "
                          f"({len(one)} against {len(other)} bytes)")

    for fault in faults:
        print(f"Layout comparison: {fault}")
    print("LAYOUT COMPARISON " + ("FAIL" if faults else "PASS"))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
