#!/usr/bin/env python3
"""The bench runs of design.json, and the verdict of each.

usage: bench_runs.py DESIGN files|inc|top|timescale|runs
       bench_runs.py result LOG EXIT_STATUS
A run is named after its plusargs (+test=ready +seed=2 gives test=ready,seed=2),
and passes when its last BENCH line is BENCH PASS and the simulator exited with 0."""
import json
import sys


def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split())


def result(log, status):
    name = log.rsplit("/", 1)[-1].removesuffix(".log")
    try:
        with open(log, errors="replace") as handle:
            lines = [line.strip() for line in handle if line.startswith("BENCH ")]
    except OSError:
        lines = []
    verdict = lines[-1] if lines else "no bench verdict"
    passed = verdict == "BENCH PASS" and status == "0"
    if status != "0":
        verdict += f" (exit status {status})"
    print(f"{name:24} {'pass' if passed else 'FAIL'}  {verdict}")
    return 0 if passed else 1


def main(argv):
    if len(argv) == 4 and argv[1] == "result":
        return result(argv[2], argv[3])
    if len(argv) != 3 or argv[2] not in ("files", "inc", "top", "timescale", "runs"):
        sys.exit(__doc__.strip())
    with open(argv[1]) as handle:
        design = json.load(handle)
    bench = design["bench"]
    if argv[2] == "files":
        print("\n".join(design["files"] + bench["files"]))
    elif argv[2] == "inc":
        print("\n".join(design["inc"] + bench["inc"]))
    elif argv[2] in ("top", "timescale"):
        print(bench[argv[2]])
    else:
        for plusargs in bench["plusargs"]:
            print(run_name(plusargs), plusargs)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
