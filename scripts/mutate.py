#!/usr/bin/env python3
import argparse
import csv
import random
import re
import shutil
import subprocess
import sys
from pathlib import Path

TABLE = Path("tests/mutations.csv")
FIELDS = ["id", "file", "line", "operator", "original", "mutated", "check", "status"]

# FAULT OPERATORS
# Each takes a source line and returns the faulty line, or None where it does not apply.
def _swap(pattern, replacement, condition_only=False):
    regex = re.compile(pattern)

    def apply(line):
        code = line.split("//")[0]
        # In SystemVerilog "<=" is also the nonblocking assignment, so relational faults
        # are drawn only inside conditions.
        if condition_only:
            if "if (" in code:
                code = code[: code.index("if (") + 4 + code[code.index("if (") + 4:].find(")") + 1]
            elif "?" in code:
                code = code[: code.index("?")]
            else:
                return None
        match = regex.search(code)
        if not match:
            return None
        return line[: match.start()] + match.expand(replacement) + line[match.end():]

    return apply


DECLARATION = re.compile(r"^\s*(logic|wire|reg|input|output|inout|localparam|parameter|typedef|int)\b")


def _constant_plus_one(line):
    code = line.split("//")[0]
    if DECLARATION.match(code):
        return None
    match = re.search(r"(?<![\w'.])(\d+)'d(\d+)\b|(?<![\w'.])\b([1-9]\d*)\b(?!')", code)
    if not match:
        return None
    if match.group(1):
        text = f"{match.group(1)}'d{int(match.group(2)) + 1}"
    else:
        text = str(int(match.group(3)) + 1)
    return line[: match.start()] + text + line[match.end():]


OPERATORS = {
    "less-equal-to-greater": _swap(r"(?<![<>=!])<=(?=\s*[\w(])", ">", True),
    "equality-invert": _swap(r"(?<![=!<>])==(?!=)", "!="),
    "inequality-invert": _swap(r"!=(?!=)", "=="),
    "less-to-less-equal": _swap(r"(?<![<=])<(?![<=])", "<=", True),
    "plus-to-minus": _swap(r"(?<=[\w)\]])\s*\+\s*(?=[\w(])", " - "),
    "and-to-or": _swap(r"&&", "||"),
    "constant-plus-one": _constant_plus_one,
    "lpf-io-type": _swap(r"IO_TYPE=LVDS\b", "IO_TYPE=LVCMOS25"),
    "lpf-frequency": _swap(r"FREQUENCY PORT \"(\w+)\" (\d+)", "FREQUENCY PORT \"\\1\" 4"),
}


def load():
    if not TABLE.exists():
        return []
    with TABLE.open() as handle:
        return list(csv.DictReader(handle))


def save(rows):
    with TABLE.open("w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=FIELDS, lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)


def draw(args):
    rows = load()
    lines = Path(args.file).read_text().splitlines()
    rng = random.Random(f"{args.seed}:{args.file}:{len(rows)}")
    taken = {(row["file"], row["line"]) for row in rows}
    candidates = []
    for number, text in enumerate(lines, start=1):
        if (args.file, str(number)) in taken or text.strip().startswith("//"):
            continue
        for name in args.operators:
            mutated = OPERATORS[name](text)
            if mutated is not None and mutated != text:
                candidates.append((number, name, text, mutated))
    if len(candidates) < args.count:
        sys.exit(f"mutate: only {len(candidates)} candidate lines in {args.file}")
    for number, name, text, mutated in rng.sample(candidates, args.count):
        rows.append({
            "id": str(len(rows) + 1), "file": args.file, "line": str(number), "operator": name,
            "original": text.strip(), "mutated": mutated.strip(), "check": args.check,
            "status": "open",
        })
    save(rows)


def tracked_files():
    listing = subprocess.run(["git", "ls-files"], capture_output=True, text=True, check=True)
    return [Path(p) for p in listing.stdout.splitlines()]


def run(args):
    rows = load()
    if not rows:
        sys.exit("mutate: the mutation table is empty")
    build = Path(args.build) / "mutants"
    escaped = 0
    for row in rows:
        if row["status"] in ("no-build", "line-gone"):
            print(f"mutant {row['id']}: {row['status']}, not run")
            continue
        copy = build / row["id"]
        if copy.exists():
            shutil.rmtree(copy)
        for path in tracked_files():
            target = copy / path
            target.parent.mkdir(parents=True, exist_ok=True)
            if path.is_file():
                shutil.copy2(path, target)
        source = copy / row["file"]
        lines = source.read_text().splitlines(keepends=True)
        index = int(row["line"]) - 1
        if index >= len(lines) or lines[index].strip() != row["original"]:
            print(f"mutant {row['id']}: FAILED, line {row['line']} of {row['file']} no longer matches")
            escaped += 1
            continue
        indent = lines[index][: len(lines[index]) - len(lines[index].lstrip())]
        lines[index] = indent + row["mutated"] + "\n"
        source.write_text("".join(lines))
        result = subprocess.run(
            ["make", "-C", str(copy), f"BUILD={copy.resolve()}/build", row["check"]],
            capture_output=True, text=True, timeout=args.timeout)
        if result.returncode == 0:
            print(f"mutant {row['id']}: ESCAPED, {row['check']} passed with "
                  f"{row['operator']} at {row['file']}:{row['line']}")
            escaped += 1
        else:
            print(f"mutant {row['id']}: caught by {row['check']} "
                  f"({row['operator']} at {row['file']}:{row['line']})")
    caught = sum(1 for row in rows if row["status"] not in ("no-build", "line-gone")) - escaped
    print(f"mutants: {caught} passed, {escaped} failed")
    sys.exit(1 if escaped else 0)


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    drawing = sub.add_parser("draw")
    drawing.add_argument("--file", required=True)
    drawing.add_argument("--check", required=True)
    drawing.add_argument("--seed", default="1")
    drawing.add_argument("--count", type=int, default=1)
    drawing.add_argument("--operators", nargs="+", default=sorted(OPERATORS), choices=sorted(OPERATORS))
    running = sub.add_parser("run")
    running.add_argument("--build", default="build")
    running.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()
    draw(args) if args.command == "draw" else run(args)


if __name__ == "__main__":
    main()
