#!/usr/bin/env python3
import argparse
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path


def known_misses(path):
    misses = {}
    for line in Path(path).read_text().splitlines():
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        target, _, reason = line.partition(" ")
        if not reason.strip():
            sys.exit(f"ci: known miss {target} has no reason in {path}")
        misses[target] = reason.strip()
    return misses


def run(target, logs):
    start = time.time()
    log = logs / f"{target}.log"
    with log.open("w") as handle:
        result = subprocess.run(["make", "--no-print-directory", target],
                                stdout=handle, stderr=subprocess.STDOUT)
    return target, result.returncode, time.time() - start, log


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--misses", default="tests/known_misses.txt")
    parser.add_argument("--logs", default="build/ci")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("targets", nargs="+", help="make targets, stages separated by ::")
    args = parser.parse_args()

    stages = [[]]
    for target in args.targets:
        if target == "::":
            stages.append([])
        else:
            stages[-1].append(target)
    misses = known_misses(args.misses)
    unknown = sorted(set(misses) - {t for stage in stages for t in stage})
    logs = Path(args.logs)
    logs.mkdir(parents=True, exist_ok=True)

    passed, failed, missed = [], [], []
    results = []
    for stage in stages:
        with ThreadPoolExecutor(max_workers=args.jobs) as pool:
            results += list(pool.map(lambda t: run(t, logs), stage))
    for target, code, seconds, log in results:
        if code == 0 and target in misses:
            failed.append(target)
            print(f"FAIL  {target} ({seconds:.0f} s): listed as a known miss but passes, update "
                  f"{args.misses}")
        elif code == 0:
            passed.append(target)
            print(f"pass  {target} ({seconds:.0f} s)")
        elif target in misses:
            missed.append(target)
            print(f"miss  {target} ({seconds:.0f} s): known miss, {misses[target]}")
        else:
            failed.append(target)
            print(f"FAIL  {target} ({seconds:.0f} s), last lines of {log}:")
            for line in log.read_text(errors="replace").splitlines()[-25:]:
                print(f"      {line}")
    for target in unknown:
        failed.append(target)
        print(f"FAIL  {target}: listed as a known miss but not run")

    print(f"known misses: {len(missed)} ({' '.join(missed) or 'none'})")
    print(f"ci: {len(passed)} passed, {len(failed)} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
