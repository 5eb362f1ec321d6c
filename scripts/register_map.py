import argparse
import csv
import pathlib
import re
import sys

TABLE_TITLE = "Ring registers"
COLUMNS = ("Addr", "Name", "Access", "Reset", "Function")
ADDRESS_INPUT = "ring_in_addr"
DATA_INPUT = "ring_in_data"
RING_CLOCK = "ring_clk"
RING_RESET = "ring_reset"
NODE_STRAP = "ring_node_id"

# Bench table flags, bits 43:40 of each line
READABLE = 1 << 0
WRITABLE = 1 << 1
FOLLOWS_CORE = 1 << 2
NODE_ID = 1 << 3


class MapError(Exception):
    pass


def number(text):
    """Value of a sized or unsized SystemVerilog literal."""
    text = text.replace("_", "")
    if text == "'0":
        return 0
    match = re.fullmatch(r"(\d+)?'([hdb])([0-9a-fA-F]+)", text)
    if match:
        return int(match.group(3), {"h": 16, "d": 10, "b": 2}[match.group(2)])
    if re.fullmatch(r"\d+", text):
        return int(text)
    return None


def indent(line):
    return len(line) - len(line.lstrip())


def split_top(text, separator):
    """Split at separators outside brackets and parentheses."""
    parts = []
    depth = 0
    start = 0
    index = 0
    while index < len(text):
        char = text[index]
        if char in "([{":
            depth += 1
        elif char in ")]}":
            depth -= 1
        elif depth == 0 and text.startswith(separator * 2, index):
            index += 2 * len(separator)
            continue
        elif depth == 0 and text.startswith(separator, index):
            parts.append(text[start:index].strip())
            start = index + len(separator)
            index = start
            continue
        index += 1
    parts.append(text[start:].strip())
    return parts


class RingNode:
    def __init__(self, path):
        self.path = path
        self.lines = [line.split("//")[0].rstrip() for line in path.read_text().splitlines()]
        self.text = "\n".join(self.lines)
        self.constants = {}
        self.signals = {}
        self.instances = []
        self.reads = {}
        self.writes = {}
        self.read_default = None
        self.read_case_lines = set()
        self.parse_constants()
        self.parse_declarations()
        self.parse_instances()
        self.parse_read_decode()
        self.parse_write_decode()
        self.parse_other_uses()

    def fail(self, index, message):
        raise MapError(f"{self.path}:{index + 1}: {message}")

    # CONSTANTS
    def parse_constants(self):
        for index, line in enumerate(self.lines):
            if not re.search(r"\blocalparam\b.*\b(ADDR_\w+|NODE_INFO)\b", line):
                continue
            match = re.fullmatch(r"\s*localparam\s+logic\s*\[(\d+):0\]\s+(\w+)\s*=\s*(\d+'h[0-9A-Fa-f_]+)\s*;", line)
            if not match:
                self.fail(index, f"constant not understood: {line.strip()}")
            width, name, literal = int(match.group(1)) + 1, match.group(2), match.group(3)
            value = number(literal)
            if value >= 1 << width:
                self.fail(index, f"{name} = {literal} does not fit {width} bits")
            self.constants[name] = (value, width, index)
        self.addresses = {name[len("ADDR_"):]: value for name, (value, _, _) in self.constants.items()
                          if name.startswith("ADDR_")}
        if not self.addresses:
            raise MapError(f"{self.path}: no ADDR_ constants")
        seen = {}
        for name, value in self.addresses.items():
            if value in seen:
                raise MapError(f"{self.path}: ADDR_{name} and ADDR_{seen[value]} are both 0x{value:02X}")
            seen[value] = name

    # DECLARATIONS
    def parse_declarations(self):
        for line in self.lines:
            match = re.fullmatch(r"\s*(input|output)?\s*logic\s*(?:\[([^\]]+):0\])?\s+(\w+)\s*[,;]", line)
            if match:
                msb = match.group(2)
                width = int(msb) + 1 if msb and msb.isdigit() else (1 if msb is None else None)
                self.signals[match.group(3)] = {"kind": match.group(1) or "logic", "width": width}

    def parse_instances(self):
        for match in re.finditer(r"^\s*(\w+)\s+(?:#\([^;]*?\)\s*)?(u_\w+)\s*\((.*?)\);", self.text, re.M | re.S):
            pins = dict(re.findall(r"\.(\w+)\s*\(([^()]*)\)", match.group(3)))
            self.instances.append({"module": match.group(1), "name": match.group(2),
                                   "pins": {pin: value.strip() for pin, value in pins.items()}})

    # READ DECODE
    def parse_read_decode(self):
        starts = [index for index, line in enumerate(self.lines)
                  if re.fullmatch(rf"\s*case\s*\(\s*{ADDRESS_INPUT}\s*\)", line)]
        if len(starts) != 1:
            raise MapError(f"{self.path}: expected one case on {ADDRESS_INPUT}, found {len(starts)}")
        index = starts[0] + 1
        while index < len(self.lines) and self.lines[index].strip() != "endcase":
            line = self.lines[index]
            self.read_case_lines.add(index)
            if line.strip():
                match = re.fullmatch(r"\s*(\w+)\s*:\s*read_data\s*=\s*(.+);", line)
                if not match:
                    self.fail(index, f"read decode line not understood: {line.strip()}")
                label, expression = match.groups()
                if label == "default":
                    self.read_default = number(expression.strip())
                    if self.read_default is None:
                        self.fail(index, f"default read value not understood: {expression}")
                elif label.startswith("ADDR_") and label[len("ADDR_"):] in self.addresses:
                    name = label[len("ADDR_"):]
                    if name in self.reads:
                        self.fail(index, f"{label} is decoded twice for reads")
                    self.reads[name] = (expression.strip(), index)
                else:
                    self.fail(index, f"read decode of {label}, which is no ADDR_ constant")
            index += 1
        if index == len(self.lines):
            raise MapError(f"{self.path}: read decode has no endcase")
        self.read_case_lines.update({starts[0], index})
        if self.read_default is None:
            raise MapError(f"{self.path}: read decode has no default")

    # WRITE DECODE
    def enclosing(self, index):
        """Nearest line above with less indentation."""
        depth = indent(self.lines[index])
        for above in range(index - 1, -1, -1):
            if self.lines[above].strip() and indent(self.lines[above]) < depth:
                return above
        return None

    def clock_of(self, index):
        above = index
        while above is not None:
            match = re.fullmatch(r"\s*always_ff\s*@\(posedge\s+(\w+)\)\s*begin", self.lines[above])
            if match:
                return match.group(1)
            above = self.enclosing(above)
        return None

    def ring_domain(self, clock):
        if clock == RING_CLOCK:
            return True
        for instance in self.instances:
            if instance["module"] == "clock_gate" and instance["pins"].get("gated_clk") == clock:
                return instance["pins"].get("clk") == RING_CLOCK
        return False

    def parse_write_decode(self):
        for index, line in enumerate(self.lines):
            if index in self.read_case_lines or not re.search(rf"\b{ADDRESS_INPUT}\s*==", line):
                continue
            match = re.fullmatch(rf"\s*(?:end\s+)?(?:else\s+)?if\s*\((.*)\)\s*(begin)?", line)
            if not match:
                self.fail(index, f"address decode not understood: {line.strip()}")
            terms = [term.strip() for term in match.group(1).split("&&")]
            compare = [term for term in terms if term.startswith(ADDRESS_INPUT)]
            others = [term for term in terms if not term.startswith(ADDRESS_INPUT)]
            if len(compare) != 1:
                self.fail(index, f"address decode not understood: {line.strip()}")
            address = re.fullmatch(rf"{ADDRESS_INPUT}\s*==\s*(\w+)", compare[0])
            if not address:
                self.fail(index, f"decode of an address with no constant: {compare[0]}")
            label = address.group(1)
            if not label.startswith("ADDR_") or label[len("ADDR_"):] not in self.addresses:
                self.fail(index, f"decode of {label}, which is no ADDR_ constant")
            if others != ["write"]:
                if others:
                    self.fail(index, f"write decode condition not understood: {match.group(1)}")
                outer = self.enclosing(index)
                if outer is None or not re.fullmatch(r"\s*(?:end\s+)?(?:else\s+)?if\s*\(\s*write\s*\)\s*begin",
                                                     self.lines[outer]):
                    self.fail(index, f"decode of {label} outside a write")
            if match.group(2):
                self.fail(index, f"write decode of {label} with a block, expected one assignment")
            if not self.ring_domain(self.clock_of(index)):
                self.fail(index, f"write decode of {label} outside the {RING_CLOCK} domain")
            action = re.fullmatch(r"\s*(\w+)\s*<=\s*(.+);", self.lines[index + 1] if index + 1 < len(self.lines) else "")
            if not action:
                self.fail(index + 1, f"write action of {label} not understood")
            target, value = action.group(1), action.group(2).strip()
            field = re.fullmatch(rf"{DATA_INPUT}\[(\d+):(\d+)\]", value)
            if field:
                effect = f"{field.group(1)}:{field.group(2)} {target}"
            elif number(value) == 1:
                effect = f"any value sets {target}"
            else:
                self.fail(index + 1, f"write value of {label} not understood: {value}")
            self.writes.setdefault(label[len("ADDR_"):], []).append(effect)

    # Every other use of the address input or an address constant must be one that is known.
    def parse_other_uses(self):
        for index, line in enumerate(self.lines):
            if index in self.read_case_lines:
                continue
            for label in re.findall(r"\bADDR_\w+\b", line):
                if "localparam" not in line and not re.search(rf"{ADDRESS_INPUT}\s*==\s*{label}\b", line):
                    self.fail(index, f"use of {label} not understood: {line.strip()}")
            if re.search(rf"\b{ADDRESS_INPUT}\b", line) and not re.search(rf"{ADDRESS_INPUT}\s*==", line):
                if not re.fullmatch(rf"\s*input\s+logic\s*\[7:0\]\s+{ADDRESS_INPUT}\s*,", line) \
                        and not re.fullmatch(rf"\s*ring_out_addr\s*<=\s*{ADDRESS_INPUT}\s*;", line):
                    self.fail(index, f"use of {ADDRESS_INPUT} not understood: {line.strip()}")
        for name, (_, _, index) in self.constants.items():
            if name.startswith("ADDR_") and name[len("ADDR_"):] not in self.reads \
                    and name[len("ADDR_"):] not in self.writes:
                self.fail(index, f"{name} has no decode")

    # RESET VALUES
    def reset_assignments(self):
        """Reset value text of each register assigned in a ring-domain reset branch."""
        found = {}
        for index, line in enumerate(self.lines):
            clock = re.fullmatch(r"\s*always_ff\s*@\(posedge\s+(\w+)\)\s*begin", line)
            if not clock or not self.ring_domain(clock.group(1)):
                continue
            head = self.lines[index + 1]
            branch = re.fullmatch(r"\s*if\s*\((.*)\)\s*(begin)?", head)
            if not branch or RING_RESET not in [term.strip() for term in branch.group(1).split("||")]:
                continue
            body = []
            if branch.group(2):
                row = index + 2
                while not self.lines[row].strip().startswith("end"):
                    body.append((row, self.lines[row]))
                    row += 1
            else:
                body.append((index + 2, self.lines[index + 2]))
            for row, statement in body:
                assign = re.fullmatch(r"\s*(\w+)\s*<=\s*(.+);", statement)
                if not assign or number(assign.group(2).strip()) is None:
                    self.fail(row, f"reset assignment not understood: {statement.strip()}")
                found[assign.group(1)] = number(assign.group(2).strip())
        return found

    def synchronizer_reset(self):
        path = self.path.parent / "sync_bit.sv"
        if not path.is_file():
            raise MapError(f"{path} is missing, so the reset of a synchronized level is unknown")
        match = re.search(r"if\s*\(\s*reset\s*\)\s*begin(.*?)end", path.read_text(), re.S)
        value = re.search(r"\bq\s*<=\s*([^;]+);", match.group(1)) if match else None
        if not value or number(value.group(1).strip()) is None:
            raise MapError(f"{path}: reset value of q not found")
        return number(value.group(1).strip())

    def source(self, name, index):
        """Reset value, strap name and whether the level comes from the core domain."""
        if name in self.constants:
            return {"reset": self.constants[name][0], "strap": None, "core": False, "width": self.constants[name][1]}
        signal = self.signals.get(name)
        if signal is None:
            self.fail(index, f"read source {name} is not declared")
        if signal["kind"] == "input":
            return {"reset": 0, "strap": name, "core": False, "width": signal["width"]}
        for instance in self.instances:
            q = re.fullmatch(r"(\w+)(?:\[\w+\])?", instance["pins"].get("q", ""))
            if instance["module"] == "sync_bit" and q and q.group(1) == name:
                if instance["pins"].get("clk") != RING_CLOCK or instance["pins"].get("reset") != RING_RESET:
                    self.fail(index, f"read source {name} is synchronized outside the ring domain")
                return {"reset": self.synchronizer_reset(), "strap": None, "core": True, "width": signal["width"]}
        resets = self.reset_assignments()
        if name not in resets:
            self.fail(index, f"read source {name} has no ring reset")
        return {"reset": resets[name], "strap": None, "core": False, "width": signal["width"]}

    def fields(self, expression, index):
        """Fields of a read expression as (msb, lsb, text, reset, strap, core), lsb first."""
        cast = re.fullmatch(r"32'\((.*)\)", expression)
        if cast:
            expression = cast.group(1)
        parts = split_top(expression, "|")
        if len(parts) > 1:
            found = []
            for part in parts:
                found += self.fields(part, index)
            return found
        if expression.startswith("{") and expression.endswith("}"):
            elements = split_top(expression[1:-1], ",")
            found = []
            lsb = 0
            for element in reversed(elements):
                sources = [self.source(name, index) for name in (term.strip() for term in split_top(element, "|"))]
                if any(source["width"] != 1 for source in sources):
                    self.fail(index, f"concatenation element wider than one bit: {element}")
                found.append((lsb, lsb, element, max(source["reset"] for source in sources), None,
                              any(source["core"] for source in sources)))
                lsb += 1
            return found
        select = re.fullmatch(r"(\w+)\[(\d+)\s*\*\s*(\d+)\s*\+:\s*(\d+)\]", expression)
        if select:
            name = select.group(1)
            low = int(select.group(2)) * int(select.group(3))
            width = int(select.group(4))
            source = self.source(name, index)
            reset = (source["reset"] >> low) & ((1 << width) - 1)
            return [(width - 1, 0, f"{name}[{low + width - 1}:{low}]", reset, None, source["core"])]
        if re.fullmatch(r"\w+", expression):
            source = self.source(expression, index)
            if source["width"] is None:
                self.fail(index, f"width of {expression} unknown")
            return [(source["width"] - 1, 0, expression, source["reset"], source["strap"], source["core"])]
        self.fail(index, f"read expression not understood: {expression}")

    # MAP
    def registers(self):
        rows = []
        for name, address in sorted(self.addresses.items(), key=lambda item: item[1]):
            readable = name in self.reads
            writable = name in self.writes
            access = "RW" if readable and writable else "RO" if readable else "WO"
            row = {"address": address, "name": name, "access": access, "reset": None, "straps": [],
                   "core": False, "read_fields": "", "write_fields": "; ".join(self.writes.get(name, []))}
            if readable:
                expression, index = self.reads[name]
                fields = self.fields(expression, index)
                if any(msb > 31 for msb, *_ in fields):
                    self.fail(index, f"read of {name} is wider than 32 bits")
                row["reset"] = 0
                texts = []
                for msb, lsb, text, reset, strap, core in sorted(fields, key=lambda field: (-field[0], -field[1])):
                    span = f"{msb}:{lsb}" if msb != lsb else f"{msb}"
                    if text in self.constants:
                        text = f"{text} (0x{self.constants[text][0]:08X})"
                    texts.append(f"{span} {text}")
                    if strap:
                        row["straps"].append(strap)
                    else:
                        row["reset"] |= reset << lsb
                    row["core"] |= core
                row["read_fields"] = "; ".join(texts)
            rows.append(row)
        return rows


# INTERFACE TABLE
def interface_table(path):
    lines = path.read_text().splitlines()
    starts = [index for index, line in enumerate(lines) if re.match(rf"\.\. list-table:: {TABLE_TITLE}\b", line)]
    if len(starts) != 1:
        raise MapError(f"{path}: expected one list-table titled '{TABLE_TITLE}', found {len(starts)}")
    index = starts[0] + 1
    header_rows = 0
    while index < len(lines) and re.match(r"\s+:\w[\w-]*:", lines[index]):
        option = re.match(r"\s+:header-rows:\s*(\d+)", lines[index])
        if option:
            header_rows = int(option.group(1))
        index += 1
    rows = []
    cell_indent = None
    while index < len(lines):
        line = lines[index]
        if not line.strip():
            index += 1
            continue
        if indent(line) == 0:
            break
        row = re.fullmatch(r"(\s+)\* - ?(.*)", line)
        cell = re.fullmatch(r"(\s+)- ?(.*)", line)
        if row:
            rows.append([row.group(2).strip()])
            cell_indent = len(row.group(1)) + 2
        elif cell and rows and len(cell.group(1)) == cell_indent:
            rows[-1].append(cell.group(2).strip())
        elif rows and cell_indent is not None and indent(line) > cell_indent:
            rows[-1][-1] = f"{rows[-1][-1]} {line.strip()}".strip()
        else:
            raise MapError(f"{path}:{index + 1}: line of the {TABLE_TITLE} table not understood: {line.strip()}")
        index += 1
    if header_rows != 1 or not rows:
        raise MapError(f"{path}: the {TABLE_TITLE} table needs one header row and at least one register")
    header = rows[0]
    if tuple(header) != COLUMNS:
        raise MapError(f"{path}: the {TABLE_TITLE} table has columns {header}, expected {list(COLUMNS)}")
    table = {}
    for cells in rows[1:]:
        if len(cells) != len(COLUMNS):
            raise MapError(f"{path}: {TABLE_TITLE} row {cells} has {len(cells)} cells, expected {len(COLUMNS)}")
        entry = dict(zip(COLUMNS, cells))
        address = number(entry["Addr"].replace("0x", "'h", 1)) if entry["Addr"].startswith("0x") else None
        if address is None:
            raise MapError(f"{path}: {TABLE_TITLE} address '{entry['Addr']}' not understood")
        if address in table:
            raise MapError(f"{path}: {TABLE_TITLE} lists 0x{address:02X} twice")
        table[address] = entry
    return table


def documented_reset(text):
    """Number and strap names of a reset cell such as '0x26500100 | id'."""
    if not text:
        return None, []
    value = 0
    straps = []
    for term in (term.strip() for term in text.split("|")):
        literal = number(term.replace("0x", "'h", 1)) if term.startswith("0x") else number(term)
        if literal is not None:
            value |= literal
        elif re.fullmatch(r"\w+", term):
            straps.append(term)
        else:
            raise MapError(f"reset value '{text}' of the {TABLE_TITLE} table not understood")
    return value, straps


def compare(rows, table, rtl_path, doc_path):
    faults = []
    mapped = {row["address"]: row for row in rows}
    for address in sorted(set(mapped) | set(table)):
        row = mapped.get(address)
        entry = table.get(address)
        where = f"0x{address:02X}"
        if entry is None:
            faults.append(f"{where} {row['name']} is decoded in {rtl_path} but not listed in {doc_path}")
            continue
        if row is None:
            faults.append(f"{where} {entry['Name']} is listed in {doc_path} but has no ADDR_ constant in {rtl_path}")
            continue
        if entry["Name"] != row["name"]:
            faults.append(f"{where} is {row['name']} in {rtl_path} and {entry['Name']} in {doc_path}")
        if entry["Access"] != row["access"]:
            faults.append(f"{where} {row['name']} is {row['access']} in {rtl_path} and {entry['Access']} in {doc_path}")
        value, straps = documented_reset(entry["Reset"])
        if value is None and row["reset"] is None:
            continue
        if value is None or row["reset"] is None:
            faults.append(f"{where} {row['name']} has reset {format_reset(row) or 'none'} in {rtl_path} "
                          f"and {entry['Reset'] or 'none'} in {doc_path}")
        elif value != row["reset"] or len(straps) != len(row["straps"]) \
                or not all(strap.endswith(term) for strap, term in zip(row["straps"], straps)):
            faults.append(f"{where} {row['name']} has reset {format_reset(row)} in {rtl_path} "
                          f"and {entry['Reset']} in {doc_path}")
    return faults


# OUTPUTS
def format_reset(row):
    if row["reset"] is None:
        return ""
    return " | ".join([f"0x{row['reset']:08X}"] + row["straps"])


def write_csv(path, rows, table):
    path.parent.mkdir(parents=True, exist_ok=True)
    with path.open("w", newline="") as handle:
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(["address", "name", "access", "reset", "read_fields", "write_fields", "description"])
        for row in rows:
            entry = table.get(row["address"], {})
            writer.writerow([f"0x{row['address']:02X}", row["name"], row["access"], format_reset(row),
                             row["read_fields"], row["write_fields"], entry.get("Function", "").replace("``", "")])


def bench_table(rows):
    lines = []
    for row in rows:
        flags = 0
        if row["reset"] is not None:
            flags |= READABLE
        if row["write_fields"]:
            flags |= WRITABLE
        if row["core"]:
            flags |= FOLLOWS_CORE
        if row["straps"]:
            if row["straps"] != [NODE_STRAP]:
                raise MapError(f"{row['name']} reads strap {row['straps']}, which the bench table cannot express")
            flags |= NODE_ID
        lines.append(f"0{flags:X}{row['address']:02X}{row['reset'] or 0:08X}")
    lines.append(f"8{0:011X}")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("rtl", type=pathlib.Path, help="the ring node's RTL")
    parser.add_argument("interface", type=pathlib.Path, help="the interface document with the register table")
    parser.add_argument("csv", type=pathlib.Path, help="register map to write")
    parser.add_argument("--bench", type=pathlib.Path, help="write the testbench's register table here")
    parser.add_argument("--check-bench", type=pathlib.Path, help="compare the testbench's register table here with a fresh one")
    args = parser.parse_args()

    try:
        node = RingNode(args.rtl)
        rows = node.registers()
        table = interface_table(args.interface)
        fresh = bench_table(rows)
    except MapError as error:
        print(f"Register map: {error}\nREGISTER MAP FAIL")
        return 1

    write_csv(args.csv, rows, table)
    print(f"Register map: {len(rows)} registers from {args.rtl} written to {args.csv}, "
          f"{sum(row['access'] == 'RW' for row in rows)} RW, {sum(row['access'] == 'RO' for row in rows)} RO, "
          f"{sum(row['access'] == 'WO' for row in rows)} WO, other addresses read 0x{node.read_default:X}")

    faults = compare(rows, table, args.rtl, args.interface)
    print(f"Register map: {len(table)} registers in the {TABLE_TITLE} table of {args.interface}, {len(faults)} differences")

    if args.bench:
        args.bench.write_text(fresh)
        print(f"Register map: testbench table written to {args.bench}")
    if args.check_bench:
        if not args.check_bench.is_file():
            faults.append(f"{args.check_bench} is missing")
        elif args.check_bench.read_text() != fresh:
            faults.append(f"{args.check_bench} differs from the table generated from {args.rtl}; "
                          f"run scripts/register_map.py with --bench {args.check_bench}")
        else:
            print(f"Register map: {args.check_bench} matches the RTL")

    # A map that disagrees is not left among the views.
    if faults:
        args.csv.unlink()
        print(f"Register map: {args.csv} removed")
    print("\n".join(faults + ["REGISTER MAP " + ("FAIL" if faults else "PASS")]))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
