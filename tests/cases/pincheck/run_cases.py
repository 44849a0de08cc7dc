#!/usr/bin/env python3
import argparse
import glob
import os
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.normpath(os.path.join(HERE, "..", "..", ".."))
PINCHECK = os.path.join(ROOT, "scripts", "pincheck.py")


def run_pincheck(lpf, ports, doc):
    command = [sys.executable, PINCHECK, "--lpf", lpf, "--ports", ports]
    if doc:
        command += ["--doc", doc]
    result = subprocess.run(command, capture_output=True, text=True, timeout=120)
    faults = [line[len("pincheck: error: "):] for line in result.stderr.splitlines()
              if line.startswith("pincheck: error: ")]
    return result.returncode, faults, result.stdout + result.stderr


# CASE FILES
# A case edits copies of the real LPF and document line by line:
#   target lpf|doc      file that the following edits apply to (lpf first)
#   check doc           also check the document, even if unedited
#   replace <line>      line that must occur exactly once
#   with <line>         its replacement (omit to delete it)
#   append <line>       line added at the end
#   expect <text>       text of one expected fault
def load_case(path):
    edits, expects, target, pending, with_doc = [], [], "lpf", None, False
    with open(path) as handle:
        for number, raw in enumerate(handle.read().splitlines(), 1):
            line = raw.rstrip()
            if not line or line.startswith("#"):
                continue
            keyword, _, rest = line.partition(" ")
            if keyword == "with" and pending is not None:
                edits[-1] = (target, "replace", pending, rest)
                pending = None
                continue
            pending = None
            if keyword == "target" and rest in ("lpf", "doc"):
                target = rest
                with_doc = with_doc or rest == "doc"
            elif keyword == "check" and rest == "doc":
                with_doc = True
            elif keyword == "replace":
                edits.append((target, "replace", rest, None))
                pending = rest
            elif keyword == "append":
                edits.append((target, "append", rest, None))
            elif keyword == "expect":
                expects.append(rest)
            else:
                raise ValueError(f"{path}:{number}: cannot read: {line}")
    if not expects:
        raise ValueError(f"{path}: no expected fault")
    return edits, expects, with_doc


def apply_edits(texts, edits, case):
    lines = {name: text.splitlines() for name, text in texts.items()}
    for target, kind, old, new in edits:
        body = lines[target]
        if kind == "append":
            body.append(old)
            continue
        hits = [index for index, line in enumerate(body) if line == old]
        if len(hits) != 1:
            raise ValueError(f"{case}: '{old}' occurs {len(hits)} times in the {target}, so the case no longer applies")
        if new is None:
            del body[hits[0]]
        else:
            body[hits[0]] = new
    return {name: "\n".join(body) + "\n" for name, body in lines.items()}


def main():
    parser = argparse.ArgumentParser(description="Run the pin check on the board LPF and on every bad variant.")
    parser.add_argument("--lpf", required=True)
    parser.add_argument("--doc", required=True)
    parser.add_argument("--ports", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    failures = []
    code, faults, output = run_pincheck(args.lpf, args.ports, args.doc)
    if code != 0:
        failures.append(f"board LPF: expected a pass, exit {code}\n{output}")
    print(f"{'board LPF':32s} exit {code}  {'pass' if code == 0 else 'FAIL'}")

    texts = {}
    for name, path in (("lpf", args.lpf), ("doc", args.doc)):
        with open(path) as handle:
            texts[name] = handle.read()

    cases = sorted(glob.glob(os.path.join(HERE, "*.case")))
    if len(cases) < 3:
        failures.append(f"only {len(cases)} bad variants found in {HERE}")
    for case in cases:
        name = os.path.splitext(os.path.basename(case))[0]
        try:
            edits, expects, with_doc = load_case(case)
            edited = apply_edits(texts, edits, name)
        except ValueError as error:
            failures.append(str(error))
            print(f"{name:32s} broken case  FAIL")
            continue
        lpf = os.path.join(args.out, f"{name}.lpf")
        with open(lpf, "w") as handle:
            handle.write(edited["lpf"])
        doc = None
        if with_doc:
            doc = os.path.join(args.out, f"{name}.rst")
            with open(doc, "w") as handle:
                handle.write(edited["doc"])

        code, faults, output = run_pincheck(lpf, args.ports, doc)
        missing = [text for text in expects if not any(text in fault for fault in faults)]
        unexpected = [fault for fault in faults if not any(text in fault for text in expects)]
        good = code == 1 and not missing and not unexpected
        print(f"{name:32s} exit {code}  {'caught' if good else 'FAIL'}")
        if not good:
            failures.append(f"{name}: exit {code}, missing {missing}, unexpected {unexpected}\n{output}")

    for failure in failures:
        print(f"pins-test: error: {failure}", file=sys.stderr)
    if failures:
        return 1
    print(f"pins-test: board LPF passes and all {len(cases)} bad variants are caught")
    return 0


if __name__ == "__main__":
    sys.exit(main())
