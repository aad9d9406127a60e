#!/usr/bin/env python3
"""Compare a block's timing models with the timing of its layout, port by port."""

import argparse
import os
import sys

FIGURES = ("setup", "hold", "out_max", "out_min")
EDGES = ("rise", "fall")


def read_rows(path, side, problems):
    rows = {}
    arcs = set()
    if not os.path.isfile(path):
        problems.append(f"missing {path}")
        return rows, arcs
    with open(path) as file:
        lines = file.read().splitlines()
    if not lines or lines[0].split("\t")[:2] != ["side", side]:
        problems.append(f"{path} is not the {side} side's table")
        return rows, arcs
    if lines[-1] != "end":
        problems.append(f"{path} ends early")
    for number, line in enumerate(lines[1:-1], 2):
        fields = line.split("\t")
        kind = fields[0]
        try:
            if kind == "row" and len(fields) == 7 and fields[2] in FIGURES and fields[4] in EDGES:
                key = tuple(fields[1:5])
                if key in rows:
                    raise ValueError
                rows[key] = (float(fields[5]), fields[6])
            elif kind == "arc" and len(fields) == 4 and fields[2] in FIGURES:
                arcs.add(tuple(fields[1:4]))
            elif kind == "slew" and len(fields) == 5:
                float(fields[4])
            elif kind == "port_delay" and len(fields) == 4:
                float(fields[3])
            else:
                raise ValueError
        except ValueError:
            problems.append(f"{path}:{number}: unparsed line '{line}'")
    return rows, arcs


def compare(corner, layout_path, model_path, tolerance, table, problems):
    layout, _ = read_rows(layout_path, "layout", problems)
    model, arcs = read_rows(model_path, "model", problems)
    if not arcs:
        problems.append(f"{corner}: no arcs listed in {model_path}")

    # every model arc timed on both sides, and nothing timed without an arc
    timed = {}
    for side, rows in (("layout", layout), ("model", model)):
        for key in rows:
            timed.setdefault(key[:3], set()).add(side)
    for arc in sorted(arcs):
        sides = timed.get(arc, set())
        if sides != {"layout", "model"}:
            missing = " and ".join(sorted({"layout", "model"} - sides))
            problems.append(f"{corner}: {arc[0]} {arc[1]} to {arc[2]} has a model arc but no {missing} timing")
    for arc in sorted(set(timed) - arcs):
        problems.append(f"{corner}: {arc[0]} {arc[1]} to {arc[2]} is timed on the {' and '.join(sorted(timed[arc]))} side without a model arc")
    for key in sorted(set(layout) ^ set(model)):
        side = "layout" if key in layout else "model"
        if key[:3] in arcs:
            problems.append(f"{corner}: {' '.join(key)} is timed on the {side} side only")

    worst = None
    count = 0
    for key in sorted(set(layout) & set(model)):
        difference = (model[key][0] - layout[key][0]) * 1000.0
        count += 1
        table.append((corner, *key, model[key][0], layout[key][0], difference, layout[key][1]))
        if worst is None or abs(difference) > abs(worst[0]):
            worst = (difference, key)
        if abs(difference) > tolerance:
            problems.append((abs(difference), f"{corner}: {' '.join(key)} differs by {difference:+.1f} ps"))
    return worst, count


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="folder with layout_CORNER.tsv and model_CORNER.tsv")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--tolerance-ps", type=float, required=True)
    parser.add_argument("--table", required=True)
    arguments = parser.parse_args()

    problems = []
    table = []
    results = []
    for corner in arguments.corners:
        layout = os.path.join(arguments.folder, f"layout_{corner}.tsv")
        model = os.path.join(arguments.folder, f"model_{corner}.tsv")
        before = len(problems)
        worst, count = compare(corner, layout, model, arguments.tolerance_ps, table, problems)
        results.append((corner, worst, count, len(problems) - before))

    with open(arguments.table, "w") as file:
        file.write("corner\tport\tfigure\tclock\tedge\tmodel_ns\tlayout_ns\tdifference_ps\tlayout_end\n")
        for row in table:
            file.write("{}\t{}\t{}\t{}\t{}\t{:.4f}\t{:.4f}\t{:+.1f}\t{}\n".format(*row))

    for corner, worst, count, failed in results:
        if worst is None:
            print(f"model_check: {corner} no rows compared")
            continue
        difference, key = worst
        print(f"model_check: {corner} worst {difference:+.1f} ps at {key[0]} ({key[1]}, {key[2]}, {key[3]}), "
              f"{count} rows, {failed} problems")
    # structural problems first, then the largest differences
    listed = [problem for problem in problems if isinstance(problem, str)]
    listed += [text for _, text in sorted((problem for problem in problems if not isinstance(problem, str)), reverse=True)]
    for problem in listed[:20]:
        print(f"model_check: {problem}")
    if len(listed) > 20:
        print(f"model_check: and {len(listed) - 20} more problems")
    rows = len(table)
    if problems:
        print(f"model_check: FAIL {len(problems)} problems in {rows} rows, tolerance {arguments.tolerance_ps:g} ps")
        return 1
    print(f"model_check: PASS {rows} rows in {len(arguments.corners)} corners within {arguments.tolerance_ps:g} ps, "
          f"table {arguments.table}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
