import re
import sys

from netlist import INVERTER, PASS_THROUGH, Netlist, NetlistError

MINIMUM_PCT = 95.0
CLOCK_PORTS = ("clk", "pclk")
GATE_CELL = "sg13g2_slgcp_1"
FLOP = re.compile(r"sg13g2_s?df\w+")
SPARE = re.compile(r"\\?spare_\d+_flop\d")
TIE_CELLS = ("sg13g2_tielo", "sg13g2_tiehi")


def fail(message):
    print(f"clock_gating: FAIL {message}")
    sys.exit(1)


try:
    netlist = Netlist(sys.argv[1] if len(sys.argv) > 1 else "")
except NetlistError as error:
    fail(error)

# clock drivers and flop clocks
drivers = {}
flops = {}
ties = set()
for name, (cell, pins) in netlist.instances.items():
    if FLOP.fullmatch(cell):
        flops[name] = pins.get("CLK", "")
    elif cell == GATE_CELL:
        drivers[pins.get("GCLK", "")] = (name, cell, None)
    elif PASS_THROUGH.fullmatch(cell) or INVERTER.fullmatch(cell):
        drivers[pins.get("X", pins.get("Y", ""))] = (name, cell, pins.get("A", ""))
    elif cell in TIE_CELLS:
        ties.add(netlist.resolve(pins.get("L_LO", pins.get("L_HI", ""))))
if not flops:
    fail(f"no flip-flop in {sys.argv[1]}")


def trace(net):
    seen = set()
    while net not in seen:
        seen.add(net)
        net = netlist.resolve(net)
        if net in CLOCK_PORTS:
            return "free", net
        if net not in drivers:
            return "untraced", net
        name, cell, source = drivers[net]
        if cell == GATE_CELL:
            return "gated", name
        net = source
    return "untraced", net


# unused spare flops have their clock pins tied
idle_spares = {name for name, clock in flops.items() if SPARE.fullmatch(name) and netlist.resolve(clock) in ties}
for name in idle_spares:
    del flops[name]

gated = 0
free = []
untraced = []
for name, clock in sorted(flops.items()):
    kind, where = trace(clock)
    if kind == "gated":
        gated += 1
    elif kind == "free":
        free.append((name, where))
    else:
        untraced.append((name, where))

total = len(flops)
share = 100.0 * gated / total
print(f"flops {total}, behind clock gates {gated}, free-running {len(free)}, untraced {len(untraced)}, "
      f"unused spares with tied clocks {len(idle_spares)}")
for name, port in free:
    print(f"  free  {port:5} {name}")
for name, net in untraced:
    print(f"  untraced at {net}: {name}")

if untraced:
    fail(f"{len(untraced)} flop clocks reach neither a clock gate nor a clock port")
if share < MINIMUM_PCT:
    fail(f"{share:.2f}% of {total} flops behind clock gates, below {MINIMUM_PCT:.0f}%")
print(f"clock_gating: PASS {share:.2f}% of {total} flops behind clock gates, at least {MINIMUM_PCT:.0f}%")
