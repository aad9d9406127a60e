"""Rewrites the except list of the output-pin revision's [frozen] table.

The list holds the stream's ports and the base cells that the revision's
script moved: the port cells that follow their pins, and cells that a repair
round resized in place and legalization shifted. The script writes them to its
report. The names come from the base layout's repair, so the list is renewed
whenever the base layout changes (make eco-frozen-update).
"""
import re
import sys

config_path, cells_path = sys.argv[1:3]
cells = [line.strip() for line in open(cells_path) if line.strip()]
if not cells:
    sys.exit(f"frozen_except: no moved cell in {cells_path}")
for cell in cells:
    if not re.fullmatch(r"[\w.\[\]\\$]+", cell):
        sys.exit(f"frozen_except: unexpected cell name {cell!r} in {cells_path}")

text = open(config_path).read()
match = re.search(r"(\[frozen\]\n(?:(?!\n\[).)*?\nexcept = \[\n)(.*?)(\n\])", text, flags=re.S)
if not match:
    sys.exit(f"frozen_except: no except list under [frozen] in {config_path}")
names = ['"out_*"'] + ['"%s"' % cell.replace("\\", "\\\\") for cell in sorted(cells, key=str.lower)]
lines = ["  " + names[0] + ","]
for start in range(1, len(names), 6):
    lines.append("  " + ", ".join(names[start:start + 6]) + ",")
lines[-1] = lines[-1].rstrip(",")
text = text[:match.start(2)] + "\n".join(lines) + text[match.end(2):]
open(config_path, "w").write(text)
print(f"frozen_except: {len(cells)} moved base cells listed in {config_path}")
