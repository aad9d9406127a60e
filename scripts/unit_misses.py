#!/usr/bin/env python3
"""Checks the listed misses of a unit bench against the logs of their runs.

usage: unit_misses.py LIST LOG_DIR
LIST has one line per expected failure: the run's name (its plusargs joined
by commas, as in seed=1,readouts=40), a tab, and the text of a rule that the
bench counts. Lines starting with # are comments. Each listed run must end
with BENCH FAIL and count exactly the rules listed for it; a run that passes,
fails another rule, or has no log fails the check."""
import re
import sys
from collections import defaultdict


def main(argv):
    if len(argv) != 3:
        sys.exit(__doc__.strip())
    expected = defaultdict(set)
    with open(argv[1]) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line.strip() or line.startswith("#"):
                continue
            if "\t" not in line:
                sys.exit(f"{argv[1]}:{number}: no tab between run and rule")
            run, rule = line.split("\t", 1)
            expected[run].add(rule.strip())
    if not expected:
        sys.exit(f"{argv[1]}: no listed miss")

    failed = 0
    for run, rules in sorted(expected.items()):
        log = f"{argv[2]}/{run}.log"
        try:
            with open(log, errors="replace") as handle:
                text = handle.read()
        except OSError:
            print(f"{run:24} FAIL  no log")
            failed = 1
            continue
        verdicts = re.findall(r"^BENCH (\w+)", text, re.M)
        seen = set(re.findall(r"^regs status: \d+ x (.+)$", text, re.M))
        if not verdicts or verdicts[-1] != "FAIL":
            print(f"{run:24} FAIL  listed as a miss, but the run does not fail ({verdicts[-1] if verdicts else 'no verdict'})")
            failed = 1
        elif seen != rules:
            for rule in sorted(rules - seen):
                print(f"{run:24} FAIL  listed rule not counted: {rule}")
            for rule in sorted(seen - rules):
                print(f"{run:24} FAIL  rule not listed: {rule}")
            failed = 1
        else:
            print(f"{run:24} miss  as listed: {'; '.join(sorted(rules))}")
    return failed


if __name__ == "__main__":
    sys.exit(main(sys.argv))
