#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

DEVICE = "LFE5U-85F"
PACKAGE = "CABGA554"

# BANK PLAN
# Must agree with the bank table of doc/pins.rst, which --doc checks.
BANK_VCCIO = {0: 3.3, 1: 3.3, 2: 2.5, 3: 3.3, 4: 3.3, 6: 2.5, 7: 2.5, 8: 3.3}
BANK_SIDE = {
    0: "top left", 1: "top right", 2: "right upper", 3: "right lower",
    4: "bottom right", 6: "left lower", 7: "left upper", 8: "bottom left",
}
CONFIG_BANKS = {8}
EDGE_BANKS = {2, 3, 6, 7}

# IO STANDARDS
SINGLE_ENDED = {"LVCMOS33": 3.3, "LVCMOS25": 2.5, "LVCMOS18": 1.8}
DIFFERENTIAL = {"LVDS"}
LVDS_OUTPUT_VCCIO = 2.5
COMPLEMENT = {"A": "B", "C": "D"}

ATTRIBUTES = {
    "IO_TYPE": None,
    "DIFFRESISTOR": {"100"},
    "SLEWRATE": {"FAST", "SLOW"},
    "DRIVE": {"4", "8", "12", "16"},
    "PULLMODE": {"UP", "DOWN", "NONE"},
}

NAME = r'"([^"]+)"'
LOCATE_RE = re.compile(r'^LOCATE\s+COMP\s+' + NAME + r'\s+SITE\s+' + NAME + r'\s*;$')
IOBUF_RE = re.compile(r'^IOBUF\s+PORT\s+' + NAME + r'((?:\s+[A-Z_]+=[A-Za-z0-9_.]+)+)\s*;$')
FREQUENCY_RE = re.compile(r'^FREQUENCY\s+PORT\s+' + NAME + r'\s+([0-9]+(?:\.[0-9]+)?)\s*(MHZ|KHZ|HZ)\s*;$')


class Faults:
    def __init__(self):
        self.messages = []

    def add(self, where, text):
        self.messages.append(f"{where}: {text}" if where else text)


def default_iodb():
    root = os.environ.get("TRELLIS_DB", "/usr/local/share/trellis/database")
    return os.path.join(root, "ECP5", DEVICE, "iodb.json")


# PACKAGE DATABASE
def load_package(path):
    with open(path) as handle:
        iodb = json.load(handle)
    if PACKAGE not in iodb.get("packages", {}):
        raise ValueError(f"{path} has no package {PACKAGE}")
    metadata = {(m["row"], m["col"], m["pio"]): m for m in iodb["pio_metadata"]}
    pins = {}
    by_site = {}
    for pin, place in iodb["packages"][PACKAGE].items():
        site = (place["row"], place["col"], place["pio"])
        if site not in metadata:
            raise ValueError(f"{path}: pin {pin} has no PIO metadata")
        meta = metadata[site]
        pins[pin] = {
            "site": site,
            "bank": meta["bank"],
            "pio": place["pio"],
            "function": meta.get("function", ""),
        }
        by_site[site] = pin
    for pin, info in pins.items():
        row, col, pio = info["site"]
        partner = COMPLEMENT.get(pio)
        info["complement"] = by_site.get((row, col, partner)) if partner else None
    return pins


# TOP-LEVEL PORTS
def load_ports(path, top):
    with open(path) as handle:
        netlist = json.load(handle)
    modules = netlist.get("modules", {})
    if top not in modules:
        raise ValueError(f"{path} has no module {top}")
    bits = {}
    for name, port in modules[top]["ports"].items():
        width = len(port["bits"])
        offset = port.get("offset", 0)
        if width == 1 and offset == 0 and not port.get("upto"):
            bits[name] = port["direction"]
            continue
        for index in range(width):
            bits[f"{name}[{offset + index}]"] = port["direction"]
    return bits


# LPF
def parse_lpf(path, faults):
    locates, iobufs, frequencies = [], [], []
    with open(path) as handle:
        lines = handle.read().splitlines()
    for number, raw in enumerate(lines, 1):
        line = raw.strip()
        where = f"{path}:{number}"
        if not line or line.startswith("#") or line.startswith("//"):
            continue
        match = LOCATE_RE.match(line)
        if match:
            locates.append((where, match.group(1), match.group(2)))
            continue
        match = IOBUF_RE.match(line)
        if match:
            attributes = {}
            for item in match.group(2).split():
                key, value = item.split("=", 1)
                if key in attributes:
                    faults.add(where, f"attribute {key} given twice")
                attributes[key] = value
            iobufs.append((where, match.group(1), attributes))
            continue
        match = FREQUENCY_RE.match(line)
        if match:
            frequencies.append((where, match.group(1)))
            continue
        faults.add(where, f"unparsed line: {line}")
    return locates, iobufs, frequencies


def check(lpf_path, ports, pins, faults):
    locates, iobufs, frequencies = parse_lpf(lpf_path, faults)

    # NAMES
    site_of, io_of = {}, {}
    for where, port, pin in locates:
        if port not in ports:
            faults.add(where, f"LOCATE names {port}, which is not a port of the top module")
            continue
        if port in site_of:
            faults.add(where, f"{port} has more than one LOCATE")
            continue
        site_of[port] = (where, pin)
    for where, port, attributes in iobufs:
        if port not in ports:
            faults.add(where, f"IOBUF names {port}, which is not a port of the top module")
            continue
        if port in io_of:
            faults.add(where, f"{port} has more than one IOBUF")
            continue
        io_of[port] = (where, attributes)
    for where, port in frequencies:
        if port not in ports:
            faults.add(where, f"FREQUENCY names {port}, which is not a port of the top module")
        elif ports[port] != "input":
            faults.add(where, f"FREQUENCY on {port}, which is not an input")
    for port in ports:
        if port not in site_of:
            faults.add(lpf_path, f"{port} has no LOCATE")
        if port not in io_of or "IO_TYPE" not in io_of[port][1]:
            faults.add(lpf_path, f"{port} has no IO_TYPE")

    # PINS AND STANDARDS
    owner = {}
    placed = {}
    for port in ports:
        if port not in site_of:
            continue
        where, pin = site_of[port]
        direction = ports[port]
        attributes = io_of.get(port, (None, {}))[1]
        io_type = attributes.get("IO_TYPE")
        if pin not in pins:
            faults.add(where, f"{port} on {pin}, which is not a pin of {DEVICE} {PACKAGE}")
            continue
        info = pins[pin]
        bank = info["bank"]
        vccio = BANK_VCCIO[bank]
        placed[port] = (pin, bank, io_type)
        if bank in CONFIG_BANKS:
            faults.add(where, f"{port} on {pin} in bank {bank}, which holds configuration pins only")

        taken = [pin]
        if io_type in DIFFERENTIAL:
            if info["pio"] not in COMPLEMENT or not info["complement"]:
                faults.add(where, f"{port}: LVDS on {pin} (PIO {info['pio']}), which is not the true pin of a bonded pair")
            else:
                taken.append(info["complement"])
            if bank not in EDGE_BANKS:
                faults.add(where, f"{port}: LVDS on bank {bank}, but LVDS ports need a left or right bank (2, 3, 6, 7)")
            if direction == "inout":
                faults.add(where, f"{port}: LVDS on a bidirectional port")
            if direction == "output":
                if info["pio"] != "A":
                    faults.add(where, f"{port}: LVDS output on {pin} (PIO {info['pio']}), but true LVDS drivers exist only on A/B pairs")
                if vccio != LVDS_OUTPUT_VCCIO:
                    faults.add(where, f"{port}: LVDS output on bank {bank} at {vccio} V, but LVDS outputs need {LVDS_OUTPUT_VCCIO} V")
        elif io_type in SINGLE_ENDED:
            if SINGLE_ENDED[io_type] != vccio:
                faults.add(where, f"{port}: {io_type} on bank {bank}, which is at {vccio} V")
        elif io_type is not None:
            faults.add(where, f"{port}: IO_TYPE {io_type} is not a standard of this board")

        for key, value in attributes.items():
            if key not in ATTRIBUTES:
                faults.add(io_of[port][0], f"{port}: unknown IOBUF attribute {key}")
            elif ATTRIBUTES[key] is not None and value not in ATTRIBUTES[key]:
                faults.add(io_of[port][0], f"{port}: {key}={value} is not allowed")
        if "DIFFRESISTOR" in attributes and not (io_type in DIFFERENTIAL and direction == "input" and vccio == 2.5):
            faults.add(io_of[port][0], f"{port}: DIFFRESISTOR only on an LVDS input in a 2.5 V bank")
        for key in ("SLEWRATE", "DRIVE"):
            if key in attributes and (io_type not in SINGLE_ENDED or direction == "input"):
                faults.add(io_of[port][0], f"{port}: {key} only on a single-ended output")
        if "PULLMODE" in attributes and io_type not in SINGLE_ENDED:
            faults.add(io_of[port][0], f"{port}: PULLMODE only on a single-ended port")

        for index, used in enumerate(taken):
            how = "" if index == 0 else " (LVDS complement)"
            if used in owner:
                first = owner[used]
                faults.add(where, f"pin {used} used twice: {first[0]}{first[1]} and {port}{how}")
            else:
                owner[used] = (port, how)
    return placed, owner


# DOCUMENT TABLES
def simple_tables(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    border = re.compile(r"^=+( +=+)+$")
    tables, index = [], 0
    while index < len(lines):
        if not border.match(lines[index]):
            index += 1
            continue
        spans = [m.span() for m in re.finditer(r"=+", lines[index])]
        rows, edges = [], 1
        index += 1
        while index < len(lines) and edges < 3:
            line = lines[index]
            if border.match(line):
                edges += 1
            elif line.strip():
                cells = []
                for number, (start, end) in enumerate(spans):
                    stop = spans[number + 1][0] if number + 1 < len(spans) else len(line)
                    cells.append(line[start:stop].strip())
                rows.append(cells)
            index += 1
        if rows:
            tables.append(rows)
    return tables


def check_doc(doc_path, ports, placed, owner, pins, faults):
    tables = simple_tables(doc_path)
    bank_table = next((t for t in tables if t[0][:3] == ["Bank", "Side", "VCCIO"]), None)
    port_table = next((t for t in tables if t[0][:3] == ["Port", "Pin", "Complement"]), None)
    if bank_table is None:
        faults.add(doc_path, "no bank table (header Bank, Side, VCCIO, I/O, Used)")
    else:
        count = {bank: 0 for bank in BANK_VCCIO}
        used = {bank: 0 for bank in BANK_VCCIO}
        for info in pins.values():
            count[info["bank"]] += 1
        for pin in owner:
            used[pins[pin]["bank"]] += 1
        seen = set()
        for row in bank_table[1:]:
            if not row[0].isdigit():
                continue
            bank = int(row[0])
            seen.add(bank)
            if bank not in BANK_VCCIO:
                faults.add(doc_path, f"bank table lists bank {bank}, which the package does not have")
                continue
            expected = [BANK_SIDE[bank], f"{BANK_VCCIO[bank]:.1f} V", str(count[bank]), str(used[bank])]
            if row[1:5] != expected:
                faults.add(doc_path, f"bank table row {bank} says {row[1:5]}, the plan gives {expected}")
        for bank in sorted(set(BANK_VCCIO) - seen):
            faults.add(doc_path, f"bank table has no row for bank {bank}")
    if port_table is None:
        faults.add(doc_path, "no port table (header Port, Pin, Complement, Bank, IO_TYPE)")
    else:
        documented = {row[0]: row[1:6] for row in port_table[1:]}
        for port, (pin, bank, io_type) in placed.items():
            complement = pins[pin]["complement"] if io_type in DIFFERENTIAL else None
            expected = [pin, complement or "", str(bank), io_type or "", ports[port]]
            if port not in documented:
                faults.add(doc_path, f"port table has no row for {port}")
            elif documented[port] != expected:
                faults.add(doc_path, f"port table row {port} says {documented[port]}, the LPF gives {expected}")
        for port in documented:
            if port not in placed:
                faults.add(doc_path, f"port table lists {port}, which the LPF does not place")


# TABLE OUTPUT
def write_table(placed, ports, pins):
    rows = [("Port", "Pin", "Complement", "Bank", "IO_TYPE", "Direction")]
    for port in sorted(placed, key=lambda p: (placed[p][1], pins[placed[p][0]]["site"])):
        pin, bank, io_type = placed[port]
        complement = pins[pin]["complement"] if io_type in DIFFERENTIAL else ""
        rows.append((port, pin, complement or "", str(bank), io_type or "", ports[port]))
    widths = [max(len(row[i]) for row in rows) for i in range(len(rows[0]))]
    border = "  ".join("=" * w for w in widths)
    lines = [border, "  ".join(c.ljust(w) for c, w in zip(rows[0], widths)).rstrip(), border]
    lines += ["  ".join(c.ljust(w) for c, w in zip(row, widths)).rstrip() for row in rows[1:]]
    lines.append(border)
    print("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=f"Check an LPF against the top module and the {DEVICE} {PACKAGE} pins.")
    parser.add_argument("--lpf", required=True)
    parser.add_argument("--ports", required=True, help="yosys write_json netlist holding the top module")
    parser.add_argument("--top", default="barwing_top")
    parser.add_argument("--iodb", default=default_iodb())
    parser.add_argument("--doc", help="also check the bank and port tables of this document")
    parser.add_argument("--table", action="store_true", help="print the port table for the document")
    args = parser.parse_args()

    try:
        pins = load_package(args.iodb)
        ports = load_ports(args.ports, args.top)
    except (OSError, ValueError, KeyError) as error:
        print(f"pincheck: cannot run: {error}", file=sys.stderr)
        return 2
    if not ports:
        print(f"pincheck: cannot run: {args.top} has no ports", file=sys.stderr)
        return 2

    faults = Faults()
    try:
        placed, owner = check(args.lpf, ports, pins, faults)
        if args.doc:
            check_doc(args.doc, ports, placed, owner, pins, faults)
    except OSError as error:
        print(f"pincheck: cannot run: {error}", file=sys.stderr)
        return 2

    if args.table:
        write_table(placed, ports, pins)
    for message in faults.messages:
        print(f"pincheck: error: {message}", file=sys.stderr)
    if faults.messages:
        print(f"pincheck: {len(faults.messages)} fault(s) in {args.lpf}", file=sys.stderr)
        return 1
    summary = sys.stderr if args.table else sys.stdout
    print(f"pincheck: {args.lpf}: {len(ports)} port bits on {len(owner)} pins, no faults", file=summary)
    return 0


if __name__ == "__main__":
    sys.exit(main())
