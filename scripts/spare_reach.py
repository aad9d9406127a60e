import re
import sys

# every standard cell within reach of a spare group holding two flops, on a final DEF
if len(sys.argv) != 4:
    sys.exit("usage: spare_reach.py DEF CELL_LEF REACH_UM")
def_path, lef_path, reach = sys.argv[1], sys.argv[2], float(sys.argv[3])


def fail(message):
    print(f"spare_reach: FAIL {message}")
    sys.exit(1)


sizes = {}
macro = None
for line in open(lef_path):
    fields = line.split()
    if fields[:1] == ["MACRO"]:
        macro = fields[1]
    elif fields[:1] == ["SIZE"] and macro:
        sizes[macro] = (float(fields[1]), float(fields[3]))

units = None
cells = []
groups = {}
inside = False
for line in open(def_path):
    if line.startswith("UNITS DISTANCE MICRONS"):
        units = int(line.split()[3])
    elif line.startswith("COMPONENTS"):
        inside = True
    elif line.startswith("END COMPONENTS"):
        break
    elif inside and line.lstrip().startswith("- "):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
        if not match:
            fail(f"unparsed component line: {line.strip()}")
        name, master = match.group(1), match.group(2)
        if master not in sizes:
            if master.startswith("RM_IHPSG13_"):
                continue
            fail(f"no size for {master}")
        if "fill" in master or "decap" in master:
            continue
        width, height = sizes[master]
        x, y = int(match.group(3)) / units, int(match.group(4)) / units
        cells.append((name, x + width / 2, y + height / 2))
        spare = re.fullmatch(r"spare_(\d+)_(\w+)", name)
        if spare and not spare.group(2).startswith("tie"):
            groups.setdefault(spare.group(1), []).append((x, y, x + width, y + height, master))
if units is None or not cells:
    fail(f"no units or no cells in {def_path}")

boxes = []
for index, members in groups.items():
    if sum(1 for member in members if member[4] == "sg13g2_sdfrbpq_1") < 2:
        continue
    boxes.append((min(m[0] for m in members), min(m[1] for m in members),
                  max(m[2] for m in members), max(m[3] for m in members)))
if not boxes:
    fail("no spare group with two flops")

# bins of the groups' boxes keep the search short
bin_size = reach
bins = {}
for box in boxes:
    for column in range(int(box[0] // bin_size) - 1, int(box[2] // bin_size) + 2):
        for row in range(int(box[1] // bin_size) - 1, int(box[3] // bin_size) + 2):
            bins.setdefault((column, row), []).append(box)
worst = (0.0, "")
far = 0
for name, x, y in cells:
    nearest = None
    for box in bins.get((int(x // bin_size), int(y // bin_size)), []):
        dx = max(0.0, box[0] - x, x - box[2])
        dy = max(0.0, box[1] - y, y - box[3])
        distance = (dx * dx + dy * dy) ** 0.5
        nearest = distance if nearest is None else min(nearest, distance)
    if nearest is None or nearest > reach:
        far += 1
        nearest = float("inf") if nearest is None else nearest
    if nearest > worst[0]:
        worst = (nearest, name)
if far:
    fail(f"{far} of {len(cells)} standard cells farther than {reach:g} um from a group with two spare flops, "
         f"such as {worst[1]}")
print(f"spare_reach: PASS {len(cells)} standard cells within {reach:g} um of {len(boxes)} groups, "
      f"worst {worst[0]:.1f} um at {worst[1]}")
