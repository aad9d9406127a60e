"""Renews the spare flip-flop names in the metal-only revision's configuration.

The revision's script picks its spare groups by distance on the base layout
and writes the registers it made to its report. Their names go into the
[frozen] table's except list (new sinks on clock leaves) and into the
synchronizer crossing's source list (make meco-config-update).
"""
import re
import sys

config_path, registers_path = sys.argv[1:3]
registers = {}
for line in open(registers_path):
    fields = line.split()
    if len(fields) != 2 or not re.fullmatch(r"spare_\d+_flop\d", fields[1]):
        sys.exit(f"meco_config: unexpected line {line.strip()!r} in {registers_path}")
    registers[fields[0]] = fields[1]
if set(registers) != {"stopped", "stopped_first", "stopped_sync"}:
    sys.exit(f"meco_config: {registers_path} lists {sorted(registers)}")

text = open(config_path).read()
match = re.search(r"(\[frozen\]\n(?:(?!\n\[).)*?\nexcept = \[\n)(.*?)(\n\])", text, flags=re.S)
if not match:
    sys.exit(f"meco_config: no except list under [frozen] in {config_path}")
sinks = ", ".join(f'"{registers[role]}"' for role in ("stopped", "stopped_first", "stopped_sync"))
text = text[:match.start(2)] + "  " + sinks + text[match.end(2):]

crossing = re.search(r'(scheme = "synchroniser"\nfrom = \[)([^\]]*)(\])', text)
if not crossing:
    sys.exit(f"meco_config: no synchroniser crossing in {config_path}")
sources = [name for name in re.findall(r'"([^"]+)"', crossing.group(2)) if not re.fullmatch(r"spare_\d+_flop\d", name)]
sources.insert(sources.index("u_walker.done") + 1, registers["stopped"])
text = text[:crossing.start(2)] + ", ".join(f'"{name}"' for name in sources) + text[crossing.end(2):]
open(config_path, "w").write(text)
print(f"meco_config: {sinks} in {config_path}")
