"""Clock network power of a layout, from the sign-off's per-instance power.

The clock network is every buffer, inverter and clock gate reached from the
clk and pclk ports through buffers, inverters and clock-gate clock pins. Its
power is the sum of their internal, switching and leakage power in the
per-instance table of the sign-off's power run (typical corner, workload
activity, the sign-off's own parasitics). Each instance's switching power
holds that of the net it drives, so the leaf buffers carry the register clock
pins' load.
"""
import argparse
import csv
import sys

from netlist import INVERTER, PASS_THROUGH, Netlist, NetlistError

CLOCK_PORTS = ("clk", "pclk")
GATE_CELL = "sg13g2_slgcp_1"
DRIVER_PINS = ("X", "Y", "GCLK")
COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")

parser = argparse.ArgumentParser()
parser.add_argument("netlist", help="final netlist of the layout")
parser.add_argument("table", help="per-instance power table of the sign-off's power run")
parser.add_argument("--limit-mw", type=float, default=6.0)
parser.add_argument("--out", help="file for the per-group table")
args = parser.parse_args()


def fail(message):
    print(f"clock_power: FAIL {message}")
    sys.exit(1)


try:
    netlist = Netlist(args.netlist)
except NetlistError as error:
    fail(error)

# the network, level by level from each port
network = {}
levels = {}
sinks = {port: 0 for port in CLOCK_PORTS}
for port in CLOCK_PORTS:
    if not netlist.fanout(port):
        fail(f"port {port} drives nothing in {args.netlist}")
    front = [(port, 0)]
    while front:
        net, depth = front.pop()
        for name, pin in netlist.fanout(netlist.resolve(net)):
            if pin in DRIVER_PINS:
                continue
            cell, pins = netlist.instances[name]
            if PASS_THROUGH.fullmatch(cell) or INVERTER.fullmatch(cell):
                output = pins.get("X", pins.get("Y"))
            elif cell == GATE_CELL and pin == "CLK":
                output = pins.get("GCLK")
            else:
                sinks[port] += 1
                continue
            if name in network:
                fail(f"{name} is reached twice")
            if output is None:
                fail(f"{name} ({cell}) has no output in {args.netlist}")
            network[name] = (cell, port)
            levels[name] = depth + 1
            front.append((output, depth + 1))
if not network:
    fail("no clock network instance found")

# per-instance power
try:
    rows = list(csv.DictReader(open(args.table), delimiter="\t"))
except OSError as error:
    fail(f"cannot read {args.table}: {error.strerror}")
if not rows or tuple(rows[0].keys()) != COLUMNS:
    fail(f"{args.table} does not have the columns {' '.join(COLUMNS)}")
table = {}
for number, row in enumerate(rows, start=2):
    try:
        table[row["instance"]] = (row["cell"], float(row["internal_w"]), float(row["switching_w"]),
                                  float(row["leakage_w"]))
    except (TypeError, ValueError):
        fail(f"{args.table} line {number} does not parse")

# the table must come from this layout
for name, (cell, _) in netlist.instances.items():
    key = name.lstrip("\\")
    if key in table and table[key][0] != cell:
        fail(f"{key} is {cell} in the netlist and {table[key][0]} in the table: another layout")
missing = [name for name in network if name.lstrip("\\") not in table]
if missing:
    fail(f"{len(missing)} clock network instances are not in the table, {missing[0]} first")

# leaves drive sinks only
drives_network = set()
for name, (cell, _) in network.items():
    pins = netlist.instances[name][1]
    output = pins.get("X", pins.get("Y", pins.get("GCLK")))
    for load, pin in netlist.fanout(netlist.resolve(output)):
        if load in network and pin not in DRIVER_PINS:
            drives_network.add(name)

groups = {}
total = [0.0, 0.0, 0.0]
for name, (cell, port) in network.items():
    _, internal, switching, leakage = table[name.lstrip("\\")]
    if cell == GATE_CELL:
        kind = "clock gates"
    elif name in drives_network:
        kind = "buffers above the leaves"
    else:
        kind = "leaf buffers"
    key = (port, kind, cell)
    group = groups.setdefault(key, [0, 0.0, 0.0, 0.0])
    group[0] += 1
    for index, value in enumerate((internal, switching, leakage)):
        group[index + 1] += value
        total[index] += value

lines = ["clock  kind                      cell                count  internal_mW  switching_mW  leakage_mW"]
for (port, kind, cell), (count, internal, switching, leakage) in sorted(groups.items()):
    lines.append(f"{port:6} {kind:25} {cell:18} {count:6} {internal * 1e3:12.3f} {switching * 1e3:13.3f}"
                 f" {leakage * 1e3:11.4f}")
for port in CLOCK_PORTS:
    count = sum(1 for _, p in network.values() if p == port)
    depth = max((levels[n] for n, (_, p) in network.items() if p == port), default=0)
    lines.append(f"{port}: {count} network cells, {depth} levels, {sinks[port]} sinks")
power_mw = sum(total) * 1e3
lines.append(f"clock network: internal {total[0] * 1e3:.3f}, switching {total[1] * 1e3:.3f},"
             f" leakage {total[2] * 1e3:.4f}, total {power_mw:.3f} mW")
if args.out:
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
print("\n".join(lines))
verdict = "PASS" if power_mw <= args.limit_mw else "FAIL"
print(f"clock_power: {verdict} clock network {power_mw:.3f} mW of {len(network)} cells (at most {args.limit_mw:.1f} mW)")
sys.exit(0 if verdict == "PASS" else 1)
