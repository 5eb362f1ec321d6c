import argparse
import pathlib
import re
import sys

MIN_COMPARED = 256      # bits compared at the longest delay searched


def read_trace(path):
    lines = path.read_text().split("\n")
    header = re.fullmatch(r"chains (\d+) cycles (\d+)", lines[0].strip())
    if not header:
        raise ValueError(f"{path}: first line '{lines[0]}' is not the trace header")
    chains, cycles = int(header.group(1)), int(header.group(2))
    outs, ins = [], []
    for number, line in enumerate(lines[1:], start=2):
        if not line.strip():
            continue
        match = re.fullmatch(rf"([01]{{{chains}}}) ([01]{{{chains}}})", line.strip())
        if not match:
            raise ValueError(f"{path}:{number}: unparsed line '{line.strip()[:80]}'")
        # Bit strings are written with the highest chain first.
        outs.append(match.group(1)[::-1])
        ins.append(match.group(2)[::-1])
    if len(outs) != cycles:
        raise ValueError(f"{path}: {len(outs)} lines for {cycles} cycles")
    return chains, outs, ins


def read_stitcher(path):
    lengths = {}
    for line in path.read_text().splitlines():
        match = re.match(r"Scan: chain (\d+) has (\d+) flip-flops", line)
        if match:
            lengths[int(match.group(1))] = int(match.group(2))
    if not lengths:
        raise ValueError(f"{path}: no chain lengths from the stitcher")
    return lengths


# The delays and polarities at which scan_out repeats scan_in on every compared cycle. Bit k of
# each integer is the value on line k.
def measure(outs, ins, chain):
    out_bits = sum(int(line[chain]) << cycle for cycle, line in enumerate(outs))
    in_bits = sum(int(line[chain]) << cycle for cycle, line in enumerate(ins))
    cycles = len(outs)
    matches = []
    for delay in range(1, cycles - MIN_COMPARED + 1):
        compared = ((1 << cycles) - 1) ^ ((1 << delay) - 1)
        difference = (out_bits ^ (in_bits << delay)) & compared
        if difference == 0:
            matches.append((delay, 0))
        elif difference == compared:
            matches.append((delay, 1))
    return matches


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("trace", type=pathlib.Path)
    parser.add_argument("stitcher_log", type=pathlib.Path)
    arguments = parser.parse_args()

    try:
        chains, outs, ins = read_trace(arguments.trace)
        expected = read_stitcher(arguments.stitcher_log)
    except (OSError, ValueError) as error:
        print(f"scan shift: {error}")
        print("SCAN SHIFT FAILED")
        return 1

    failures = 0
    if sorted(expected) != list(range(chains)):
        print(f"scan shift: the netlist has {chains} chains, the stitcher reported chains {sorted(expected)}")
        failures += 1
    for chain in range(chains):
        matches = measure(outs, ins, chain)
        length = expected.get(chain)
        if length is not None and length % 2:
            wanted = f"{length} flip-flops, inverted"
        else:
            wanted = f"{length} flip-flops, true"
        if len(matches) != 1:
            seen = "no shifted copy of scan_in" if not matches else f"{len(matches)} delays match"
            print(f"chain {chain:2d}: {seen}, expected {wanted}  FAIL")
            failures += 1
            continue
        delay, inverted = matches[0]
        seen = f"{delay} flip-flops, {'inverted' if inverted else 'true'}"
        good = delay == length and inverted == delay % 2
        print(f"chain {chain:2d}: {seen}, expected {wanted}  {'PASS' if good else 'FAIL'}")
        failures += not good

    print(f"scan shift: {chains} chains, {sum(expected.values())} flip-flops reported, "
          f"{len(outs)} shift cycles, {failures} failures")
    print("SCAN SHIFT FAILED" if failures else "SCAN SHIFT PASSED")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
