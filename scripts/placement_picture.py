#!/usr/bin/env python3
import argparse
import json
import re
import struct
import sys
import zlib
from collections import Counter
from pathlib import Path

UNITS = [
    ("receivers", (31, 119, 180), ["receiver", "frame_check", "spies"], ["rtl/link/"]),
    ("sectors", (255, 127, 14), ["sectors"], ["rtl/cluster/", "rtl/sector/"]),
    ("fifos", (44, 160, 44), ["frame_fifo", "read_fifo", "output_fifo"], []),
    ("buffer", (214, 39, 40), ["buffer"], ["rtl/buffer/"]),
    ("matchers", (148, 103, 189), ["matcher"], ["rtl/match/"]),
    ("framer", (140, 86, 75), ["framer", "lane_ddr"], ["rtl/output/"]),
    ("registers", (227, 119, 194), ["registers"], ["rtl/control/"]),
    ("clocks", (188, 189, 34), ["clocks"], ["clock_reset.sv"]),
]
OTHER = ("other", (140, 140, 140))
BACKGROUND = (255, 255, 255)
DIE = (232, 232, 232)
TEXT = (0, 0, 0)

TILE = 6
SLICE_OFFSETS = {"A": (0, 0), "B": (3, 0), "C": (0, 3), "D": (3, 3)}

# 5 x 7 GLYPHS, ONE BYTE PER ROW
FONT = {
    "A": (0x0E, 0x11, 0x11, 0x1F, 0x11, 0x11, 0x11), "B": (0x1E, 0x11, 0x11, 0x1E, 0x11, 0x11, 0x1E),
    "C": (0x0E, 0x11, 0x10, 0x10, 0x10, 0x11, 0x0E), "D": (0x1C, 0x12, 0x11, 0x11, 0x11, 0x12, 0x1C),
    "E": (0x1F, 0x10, 0x10, 0x1E, 0x10, 0x10, 0x1F), "F": (0x1F, 0x10, 0x10, 0x1E, 0x10, 0x10, 0x10),
    "G": (0x0E, 0x11, 0x10, 0x17, 0x11, 0x11, 0x0F), "H": (0x11, 0x11, 0x11, 0x1F, 0x11, 0x11, 0x11),
    "I": (0x0E, 0x04, 0x04, 0x04, 0x04, 0x04, 0x0E), "J": (0x07, 0x02, 0x02, 0x02, 0x02, 0x12, 0x0C),
    "K": (0x11, 0x12, 0x14, 0x18, 0x14, 0x12, 0x11), "L": (0x10, 0x10, 0x10, 0x10, 0x10, 0x10, 0x1F),
    "M": (0x11, 0x1B, 0x15, 0x15, 0x11, 0x11, 0x11), "N": (0x11, 0x11, 0x19, 0x15, 0x13, 0x11, 0x11),
    "O": (0x0E, 0x11, 0x11, 0x11, 0x11, 0x11, 0x0E), "P": (0x1E, 0x11, 0x11, 0x1E, 0x10, 0x10, 0x10),
    "Q": (0x0E, 0x11, 0x11, 0x11, 0x15, 0x12, 0x0D), "R": (0x1E, 0x11, 0x11, 0x1E, 0x14, 0x12, 0x11),
    "S": (0x0F, 0x10, 0x10, 0x0E, 0x01, 0x01, 0x1E), "T": (0x1F, 0x04, 0x04, 0x04, 0x04, 0x04, 0x04),
    "U": (0x11, 0x11, 0x11, 0x11, 0x11, 0x11, 0x0E), "V": (0x11, 0x11, 0x11, 0x11, 0x11, 0x0A, 0x04),
    "W": (0x11, 0x11, 0x11, 0x15, 0x15, 0x15, 0x0A), "X": (0x11, 0x11, 0x0A, 0x04, 0x0A, 0x11, 0x11),
    "Y": (0x11, 0x11, 0x0A, 0x04, 0x04, 0x04, 0x04), "Z": (0x1F, 0x01, 0x02, 0x04, 0x08, 0x10, 0x1F),
    "0": (0x0E, 0x11, 0x13, 0x15, 0x19, 0x11, 0x0E), "1": (0x04, 0x0C, 0x04, 0x04, 0x04, 0x04, 0x0E),
    "2": (0x0E, 0x11, 0x01, 0x02, 0x04, 0x08, 0x1F), "3": (0x1F, 0x02, 0x04, 0x02, 0x01, 0x11, 0x0E),
    "4": (0x02, 0x06, 0x0A, 0x12, 0x1F, 0x02, 0x02), "5": (0x1F, 0x10, 0x1E, 0x01, 0x01, 0x11, 0x0E),
    "6": (0x06, 0x08, 0x10, 0x1E, 0x11, 0x11, 0x0E), "7": (0x1F, 0x01, 0x02, 0x04, 0x08, 0x08, 0x08),
    "8": (0x0E, 0x11, 0x11, 0x0E, 0x11, 0x11, 0x0E), "9": (0x0E, 0x11, 0x11, 0x0F, 0x01, 0x02, 0x0C),
    " ": (0, 0, 0, 0, 0, 0, 0), "-": (0, 0, 0, 0x1F, 0, 0, 0), ".": (0, 0, 0, 0, 0, 0x0C, 0x0C),
    "/": (0, 0x01, 0x02, 0x04, 0x08, 0x10, 0), "_": (0, 0, 0, 0, 0, 0, 0x1F),
    "(": (0x02, 0x04, 0x08, 0x08, 0x08, 0x04, 0x02), ")": (0x08, 0x04, 0x02, 0x02, 0x02, 0x04, 0x08),
    ":": (0, 0x0C, 0x0C, 0, 0x0C, 0x0C, 0), ",": (0, 0, 0, 0, 0x0C, 0x04, 0x08),
}


class Image:
    def __init__(self, width, height, colour):
        self.width = width
        self.height = height
        self.rows = [bytearray(bytes(colour) * width) for _ in range(height)]

    def fill(self, x, y, width, height, colour):
        for row in range(max(y, 0), min(y + height, self.height)):
            for column in range(max(x, 0), min(x + width, self.width)):
                self.rows[row][3 * column:3 * column + 3] = bytes(colour)

    def text(self, x, y, string, colour):
        for character in string.upper():
            glyph = FONT.get(character, FONT[" "])
            for row, bits in enumerate(glyph):
                for column in range(5):
                    if bits & (0x10 >> column):
                        self.fill(x + column, y + row, 1, 1, colour)
            x += 6

    def png(self):
        def chunk(kind, data):
            body = kind + data
            return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

        raw = b"".join(b"\x00" + bytes(row) for row in self.rows)
        header = struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)
        return (b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                + chunk(b"IEND", b""))


def unit_of(name, cell):
    first = re.split(r"[.\[]", name, maxsplit=1)[0]
    for label, colour, prefixes, _ in UNITS:
        if first in prefixes:
            return label, colour
    for part in cell.get("attributes", {}).get("src", "").split("|"):
        path = part.split(":")[0]
        if "/share/yosys/" in path:
            continue
        for label, colour, _, places in UNITS:
            if any(place in path for place in places):
                return label, colour
    return OTHER


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("routed", help="routed.json written by nextpnr")
    parser.add_argument("output", help="PNG file")
    parser.add_argument("--title", default="")
    args = parser.parse_args()

    try:
        design = json.loads(Path(args.routed).read_text())
        cells = next(iter(design["modules"].values()))["cells"]
    except (FileNotFoundError, json.JSONDecodeError, KeyError, StopIteration) as error:
        print(f"placement_picture: cannot read {args.routed}: {error}", file=sys.stderr)
        return 2

    placed = []
    for name, cell in cells.items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL", "")
        match = re.match(r"X(\d+)/Y(\d+)/(\S+)", bel)
        if match:
            placed.append((int(match.group(1)), int(match.group(2)), match.group(3), unit_of(name, cell)))
    if not placed:
        print(f"placement_picture: no placed cells in {args.routed}", file=sys.stderr)
        return 2

    columns = max(p[0] for p in placed) + 1
    rows = max(p[1] for p in placed) + 1
    slices = {}
    blocks = {}
    counts = Counter()
    for x, y, bel, unit in placed:
        counts[unit] += 1
        match = re.match(r"SLICE([A-D])", bel)
        key = (x, y, match.group(1)) if match else (x, y)
        (slices if match else blocks).setdefault(key, Counter())[unit] += 1

    legend_rows = (len(UNITS) + 2) // 3 + (2 if args.title else 1)
    width = columns * TILE
    height = rows * TILE + 14 * legend_rows + 8
    image = Image(width, height, BACKGROUND)
    image.fill(0, 0, width, rows * TILE, DIE)

    # CELLS
    for (x, y, letter), units in slices.items():
        colour = units.most_common(1)[0][0][1]
        dx, dy = SLICE_OFFSETS[letter]
        image.fill(x * TILE + dx, y * TILE + dy, 2, 2, colour)
    for (x, y), units in blocks.items():
        colour = units.most_common(1)[0][0][1]
        image.fill(x * TILE, y * TILE, TILE - 1, TILE - 1, colour)

    # LEGEND
    top = rows * TILE + 6
    if args.title:
        image.text(4, top, args.title, TEXT)
        top += 14
    entries = UNITS + [(OTHER[0], OTHER[1], [], [])]
    for index, (label, colour, _, _) in enumerate(entries):
        x = 4 + (index % 3) * (width // 3)
        y = top + (index // 3) * 14
        image.fill(x, y, 8, 8, colour)
        image.text(x + 12, y + 1, f"{label} {counts[(label, colour)]}", TEXT)

    Path(args.output).parent.mkdir(parents=True, exist_ok=True)
    Path(args.output).write_bytes(image.png())
    print(f"{args.output}: {width} x {height}, {Path(args.output).stat().st_size} bytes, "
          f"{len(placed)} cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
