#!/usr/bin/env python3
"""Mutants of the two-bank segment table and its SRAM wrapper, run on the unit bench."""
import argparse
import concurrent.futures
import hashlib
import os
import re
import shutil
import signal
import subprocess
import sys
import time
from pathlib import Path

SOURCES = {"rtl/seg512/roe_segtab.sv": "segtab", "rtl/seg512/roe_sram_sp512x64.sv": "sram"}

# printed by the bench once it runs, so a run without it never built
STARTED = re.compile(r"^bench start: ", re.M)


class Mutant:
    def __init__(self, source, line, operator, new, key, change):
        self.source = source
        self.line = line
        self.operator = operator
        self.new = new
        self.change = change
        digest = hashlib.sha1("|".join([Path(source).name, operator] + key).encode()).hexdigest()[:8]
        self.id = f"{SOURCES[source]}-{operator}-{digest}"
        self.verdict = "not run"
        self.failing_run = ""


# expressions

PAIRS = {"(": ")", "[": "]", "{": "}"}


def closing(text, start):
    depth = 0
    for position in range(start, len(text)):
        if text[position] in PAIRS:
            depth += 1
        elif text[position] in PAIRS.values():
            depth -= 1
            if depth == 0:
                return position
    raise ValueError(f"unbalanced: {text}")


def chains(text, start, end):
    """Operands and operators of every && / || chain in text[start:end]."""
    operands, operators, groups = [], [], []
    position, begin = start, start
    while position < end:
        character = text[position]
        if character in PAIRS:
            close = closing(text, position)
            if character == "(":
                groups.append((position + 1, close))
            position = close + 1
            continue
        if text.startswith("&&", position) or text.startswith("||", position):
            operators.append(position)
            operands.append((begin, position))
            begin = position + 2
            position += 2
            continue
        position += 1
    operands.append((begin, end))
    found = []
    if operators:
        found.append(([trim(text, *span) for span in operands], operators))
    for group in groups:
        found.extend(chains(text, *group))
    return found


def trim(text, start, end):
    while start < end and text[start].isspace():
        start += 1
    while end > start and text[end - 1].isspace():
        end -= 1
    return start, end


def negated(operand):
    if re.fullmatch(r"[\w\[\]:]+", operand) or (operand.startswith("(") and closing(operand, 0) == len(operand) - 1):
        return "!" + operand
    return f"!({operand})"


def ternaries(text, start, end):
    """Condition and arms of every ternary in text[start:end]."""
    found = []
    question = None
    position = start
    while position < end:
        character = text[position]
        if character in "([{":
            close = closing(text, position)
            if character == "(":
                found.extend(ternaries(text, position + 1, close))
            position = close + 1
            continue
        if character == "?" and question is None:
            question = position
        elif character == ":" and question is not None:
            found.append((trim(text, start, question), trim(text, question + 1, position),
                          trim(text, position + 1, end)))
            question = None
        position += 1
    return found


# generation

def generate(source, text):
    lines = text.split("\n")
    mutants = []
    seen_lines = {}
    stack = []
    in_ff = False

    for number, line in enumerate(lines, 1):
        stripped = line.strip()
        seen_lines[stripped] = seen_lines.get(stripped, 0) + 1
        base_key = [stripped, str(seen_lines[stripped])]

        def add(operator, new_line, change):
            mutants.append(Mutant(source, number, operator, new_line,
                                  base_key + [new_line.strip()], change))

        def replace(start, end, new):
            return line[:start] + new + line[end:]

        code = line.split("//")[0]

        # conditions: if, and assigns with && or ||
        spans = []
        match = re.search(r"\bif\s*\(", code)
        if match:
            open_at = match.end() - 1
            spans.append(("if", open_at + 1, closing(code, open_at)))
        match = re.match(r"\s*assign\s+[\w\[\]]+\s*=\s*", code)
        if match and re.search(r"&&|\|\|", code):
            spans.append(("assign", match.end(), code.rindex(";")))

        for kind, start, end in spans:
            operand_sets = chains(code, start, end)
            if kind == "if" and not any(operators for _, operators in operand_sets):
                operand_sets = [([trim(code, start, end)], [])]
            for operands, operators in operand_sets:
                for site, position in enumerate(operators):
                    old = code[position:position + 2]
                    swapped = "||" if old == "&&" else "&&"
                    left = code[slice(*operands[site])]
                    right = code[slice(*operands[site + 1])]
                    add("and-or", replace(position, position + 2, swapped),
                        f"{left} {old} {right} -> {left} {swapped} {right}")
                for left, right in operands:
                    operand = code[left:right]
                    if operand.startswith("!"):
                        add("not-removed", replace(left, left + 1, ""), f"{operand} -> {operand[1:]}")
                    else:
                        add("not-added", replace(left, right, negated(operand)),
                            f"{operand} -> {negated(operand)}")
                    for value in ("1'b0", "1'b1"):
                        add("constant", replace(left, right, value), f"{operand} -> {value}")
            if kind == "if" and len(operand_sets) and operand_sets[0][1]:
                for value in ("1'b0", "1'b1"):
                    add("constant", replace(start, end, value), f"if ({code[start:end]}) -> if ({value})")

        # a negated port connection
        for match in re.finditer(r"\.\w+\s*\(\s*(~)\w+\s*\)", code):
            add("not-removed", replace(match.start(1), match.end(1), ""),
                f"{match.group(0)} -> {match.group(0).replace('~', '')}")

        # bank select bit
        if SOURCES[source] == "segtab":
            for match in re.finditer(r"\w+(\[9\])", code):
                add("bank-bit", replace(match.start(1), match.end(1), "[8]"),
                    f"{match.group(0)} -> {match.group(0)[:-3]}[8]")

        # one-bit constants in assignments and port ties
        if re.search(r"<=|\bassign\b|^\s*\w[\w\[\]]*\s*=[^=]|^\s*\.\w+\s*\(", code):
            target = re.match(r"\s*(assign\s+)?\.?(\w+(\[\w+\])?)", code).group(2)
            constants = list(re.finditer(r"1'b[01]|(?<![\w'])'[01]", code))
            for site, match in enumerate(constants):
                flipped = match.group(0)[:-1] + ("1" if match.group(0).endswith("0") else "0")
                where = f", constant {site + 1} of {len(constants)}" if len(constants) > 1 else ""
                add("flip", replace(match.start(), match.end(), flipped),
                    f"{target}: {match.group(0)} -> {flipped}{where}")

        # ternary arms
        match = re.match(r"\s*(assign\s+)?[\w\[\]]+\s*(<=|=)\s*", code)
        if match and "?" in code:
            for condition, first, second in ternaries(code, match.end(), code.rindex(";")):
                swapped = (line[:first[0]] + line[second[0]:second[1]] + line[first[1]:second[0]]
                           + line[first[0]:first[1]] + line[second[1]:])
                add("ternary", swapped, f"arms of {code[condition[0]:condition[1]]} ? swapped")

        # reset and register assignments of always_ff blocks
        if re.search(r"\balways_ff\b", code):
            in_ff = True
            stack = []
        if in_ff:
            if "<=" in code and stack:
                add("reset-drop" if "reset" in stack else "hold", "", f"{code.strip()} removed")
            for word in re.findall(r"\b(begin|end)\b", code):
                if word == "begin":
                    stack.append("reset" if re.search(r"\bif\s*\(\s*!\s*rst_n\s*\)", code) else "block")
                else:
                    stack.pop()
                    if not stack:
                        in_ff = False

    return mutants


def mutated_text(text, mutant):
    lines = text.split("\n")
    lines[mutant.line - 1] = mutant.new
    return "\n".join(lines)


# runs

def run_folders(folders, overrides, timeout, make):
    """Runs the bench on each folder in turn, through make. False if stopped at the time limit."""
    command = [make, "--no-print-directory", "-s", "seg512-unit-mutant",
               "SEG512_UNIT_FOLDERS=" + " ".join(str(folder) for folder in folders)]
    command += [f"{name}={value}" for name, value in overrides.items()]
    with open(folders[0] / "make.log", "w") as log:
        process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, start_new_session=True)
        try:
            process.wait(timeout=max(timeout, 0.1))
            return True
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            return False


def judge(folder):
    """Verdict and first failing run of one folder."""
    runs_file = folder / "runs.txt"
    if not runs_file.exists():
        return "not run", ""
    runs = [run.replace("+", ",") for run in runs_file.read_text().split()]
    for number, run in enumerate(runs):
        log_file, status_file = folder / f"{run}.log", folder / f"{run}.status"
        if not status_file.exists():
            return "unparsed", f"{run} has no exit status"
        log = log_file.read_text(errors="replace") if log_file.exists() else ""
        status = status_file.read_text().strip()
        verdicts = [line.strip() for line in log.splitlines() if line.startswith("BENCH ")]
        if status in ("124", "137"):
            return "killed", f"{run} (run time limit)"
        if status == "0" and verdicts and verdicts[-1] == "BENCH PASS":
            continue
        if not STARTED.search(log):
            return "invalid", run
        if not verdicts:
            return "crashed", f"{run} (exit status {status}, no bench verdict)"
        if number + 1 < len(runs) and (folder / f"{runs[number + 1]}.log").exists():
            return "unparsed", f"runs went on after {run} failed"
        return "killed", run
    return "survived", ""


def read_survivors(path):
    listed, errors = {}, []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split(None, 1)
        if len(fields) < 2:
            errors.append(f"{path}:{number}: no reason for {fields[0]}")
            continue
        if fields[0] in listed:
            errors.append(f"{path}:{number}: {fields[0]} listed twice")
        listed[fields[0]] = fields[1].strip()
    return listed, errors


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--survivors", default="tests/seg512_survivors.txt")
    parser.add_argument("--out", default="build/unit_seg512/mutants")
    parser.add_argument("--runs", help="bench runs in place of the make file's, e.g. test=edges")
    parser.add_argument("--only", nargs="+", metavar="ID", help="these mutants only")
    parser.add_argument("--limit", type=float, default=300.0, help="seconds for the whole check")
    parser.add_argument("--list", action="store_true", help="print the mutants and stop")
    options = parser.parse_args()
    started = time.monotonic()
    deadline = started + options.limit
    make = os.environ.get("MAKE", "make")

    texts = {source: Path(source).read_text() for source in SOURCES}
    mutants, duplicates, seen = [], 0, {}
    for source, text in texts.items():
        for mutant in generate(source, text):
            variant = (source, mutated_text(text, mutant))
            if variant in seen or variant[1] == text:
                duplicates += 1
                continue
            if mutant.id in {other.id for other in seen.values()}:
                sys.exit(f"unit_mutants: id {mutant.id} is not unique")
            seen[variant] = mutant
            mutants.append(mutant)

    if options.list:
        for mutant in mutants:
            print(f"{mutant.id:24} {mutant.source}:{mutant.line:<4} {mutant.change}")
        return 0
    if options.only:
        unknown = set(options.only) - {mutant.id for mutant in mutants}
        if unknown:
            sys.exit(f"unit_mutants: no mutant {' '.join(sorted(unknown))}")
        mutants = [mutant for mutant in mutants if mutant.id in options.only]

    listed, problems = read_survivors(options.survivors)
    out = Path(options.out)
    out.mkdir(parents=True, exist_ok=True)
    overrides = {"SEG512_UNIT_RUNS": options.runs} if options.runs else {}

    # the unmutated table first, every run must pass
    unmutated = out / "unmutated"
    unmutated.mkdir(parents=True, exist_ok=True)
    for stale in unmutated.iterdir():
        stale.unlink()
    run_folders([unmutated], overrides, deadline - time.monotonic(), make)
    verdict, failing = judge(unmutated)
    if verdict != "survived":
        print(f"unit_mutants: FAIL, the unmutated table does not pass ({verdict} at {failing}), see {unmutated}")
        return 1

    # mutants in batches, to spread the start-up of make
    for mutant in mutants:
        folder = out / mutant.id
        if folder.exists():
            shutil.rmtree(folder)
        folder.mkdir(parents=True)
        (folder / Path(mutant.source).name).write_text(mutated_text(texts[mutant.source], mutant))
    size = max(1, min(16, len(mutants) // (options.jobs * 4)))
    batches = [mutants[first:first + size] for first in range(0, len(mutants), size)]
    in_time = []

    def run_batch(batch):
        remaining = deadline - time.monotonic()
        if remaining > 0:
            in_time.append(run_folders([out / mutant.id for mutant in batch], overrides, remaining, make))
        for mutant in batch:
            mutant.verdict, mutant.failing_run = judge(out / mutant.id)

    with concurrent.futures.ThreadPoolExecutor(max_workers=options.jobs) as pool:
        list(pool.map(run_batch, batches))
    out_of_time = not all(in_time) or len(in_time) < len(batches)

    # table
    table = out / "table.txt"
    with open(table, "w") as handle:
        handle.write(f"{'id':24} {'file:line':34} {'verdict':10} {'first failing run':26} change\n")
        for mutant in mutants:
            handle.write(f"{mutant.id:24} {mutant.source + ':' + str(mutant.line):34} {mutant.verdict:10} "
                         f"{mutant.failing_run or '-':26} {mutant.change}\n")

    # verdicts against the list
    count = {verdict: sum(mutant.verdict == verdict for mutant in mutants)
             for verdict in ("killed", "invalid", "survived", "unparsed", "crashed", "not run")}
    ran = {mutant.id: mutant for mutant in mutants}
    for mutant in mutants:
        if mutant.verdict == "survived" and mutant.id not in listed:
            problems.append(f"survivor not listed: {mutant.id} {mutant.source}:{mutant.line} {mutant.change}")
        elif mutant.verdict in ("killed", "invalid") and mutant.id in listed:
            problems.append(f"listed survivor {mutant.verdict} ({mutant.failing_run}): {mutant.id}, the list is stale")
        elif mutant.verdict == "invalid":
            problems.append(f"invalid mutant, does not build ({mutant.failing_run}): {mutant.id} {mutant.change}")
        elif mutant.verdict in ("unparsed", "crashed", "not run") and not out_of_time:
            problems.append(f"{mutant.verdict}: {mutant.id} {mutant.failing_run}")
    if not options.only:
        for identifier in listed:
            if identifier not in ran:
                problems.append(f"listed survivor {identifier} is no mutant of the table, the list is stale")
    if out_of_time:
        problems.append(f"time limit of {options.limit:.0f} s reached, {count['not run']} mutants not run")

    for problem in problems:
        print(f"unit_mutants: {problem}")
    elapsed = time.monotonic() - started
    print(f"unit_mutants: {'PASS' if not problems else 'FAIL'}, {len(mutants)} mutants ({duplicates} duplicates left out): "
          f"{count['killed']} killed, {count['invalid']} invalid, {count['survived']} survived "
          f"({sum(mutant.id in listed for mutant in mutants if mutant.verdict == 'survived')} listed), "
          f"{count['unparsed'] + count['crashed'] + count['not run']} without verdict; "
          f"{len(problems)} problems, {elapsed:.0f} s with {options.jobs} jobs, table {table}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
