"""Renews the spare flip-flop names in the metal-only revision's configuration.

The revision's script picks its spare groups by distance on the base layout
and writes the registers it made to its report. Their names go into the
[frozen] table's except list (new sinks on clock leaves) and into the
status snapshot's crossing, as held and copied bits (make meco-config-update).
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
if set(registers) != {"stopped", "stopped_held", "stopped_copy"}:
    sys.exit(f"meco_config: {registers_path} lists {sorted(registers)}")

text = open(config_path).read()
match = re.search(r"(\[frozen\]\n(?:(?!\n\[).)*?\nexcept = \[\n)(.*?)(\n\])", text, flags=re.S)
if not match:
    sys.exit(f"meco_config: no except list under [frozen] in {config_path}")
sinks = ", ".join(f'"{registers[role]}"' for role in ("stopped", "stopped_held", "stopped_copy"))
text = text[:match.start(2)] + "  " + sinks + text[match.end(2):]

crossing = re.search(r'(scheme = "qualified"\nfrom = \[)([^\]]*"u_regs.status_held"[^\]]*)(\]\nto = \[)([^\]]*)(\])', text)
if not crossing:
    sys.exit(f"meco_config: no status snapshot crossing in {config_path}")
def renewed(names, spare):
    kept = [name for name in re.findall(r'"([^"]+)"', names) if not re.fullmatch(r"spare_\d+_flop\d", name)]
    return ", ".join(f'"{name}"' for name in kept + [spare])
text = (text[:crossing.start(2)] + renewed(crossing.group(2), registers["stopped_held"]) + crossing.group(3)
        + renewed(crossing.group(4), registers["stopped_copy"]) + text[crossing.end(4):])
open(config_path, "w").write(text)
print(f"meco_config: {sinks} in {config_path}")
