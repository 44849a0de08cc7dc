#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("info", help="lcov tracefile from verilator_coverage --write-info")
    parser.add_argument("--prefix", default="rtl/")
    parser.add_argument("--minimum", type=float, default=90.0)
    args = parser.parse_args()

    files = {}
    current = None
    for line in Path(args.info).read_text().splitlines():
        if line.startswith("SF:"):
            path = line[3:]
            index = path.find(args.prefix)
            current = path[index:] if index >= 0 else None
            if current is not None:
                files.setdefault(current, {})
        elif line.startswith("DA:") and current is not None:
            number, hits = line[3:].split(",")[:2]
            lines = files[current]
            lines[int(number)] = lines.get(int(number), 0) + int(hits)
        elif line == "end_of_record":
            current = None
    if not files:
        sys.exit(f"coverage: no lines under {args.prefix} in {args.info}")

    total = hit = 0
    print("| File | Lines | Hit | Coverage |")
    print("|---|---|---|---|")
    for path in sorted(files):
        lines = files[path]
        covered = sum(1 for count in lines.values() if count > 0)
        total += len(lines)
        hit += covered
        print(f"| {path} | {len(lines)} | {covered} | {100.0 * covered / len(lines):.1f} % |")
    percent = 100.0 * hit / total
    print(f"| total | {total} | {hit} | {percent:.1f} % |")
    verdict = "met" if percent >= args.minimum else "missed"
    print(f"coverage: {percent:.1f} % of {total} lines, bound {args.minimum:.0f} %, {verdict}")
    sys.exit(0 if percent >= args.minimum else 1)


if __name__ == "__main__":
    main()
