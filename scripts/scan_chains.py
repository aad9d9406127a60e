import re
import sys

from netlist import INVERTER, PASS_THROUGH, Netlist, NetlistError

CHAINS = 8
SCAN_FLOP = re.compile(r"sg13g2_sdf\w+")
LOCKUP = re.compile(r"sg13g2_dll\w+")
SPARE = re.compile(r"spare_\d+_flop\d")
SCAN_GATE = re.compile(r"sg13g2_and2_\w+")


def fail(message):
    print(f"scan_chains: FAIL {message}")
    sys.exit(1)


# a net that scan_en drives, true, through buffers and inverters alone
def from_scan_en(netlist, net, drivers):
    inverted = False
    for _ in range(64):
        net = netlist.resolve(net)
        if net == "scan_en":
            return not inverted
        driver = drivers.get(net)
        if driver is None:
            return False
        cell, pins = netlist.instances[driver]
        if INVERTER.fullmatch(cell):
            inverted = not inverted
        elif not PASS_THROUGH.fullmatch(cell):
            return False
        net = pins.get("A", "")
    return False


# next chain stage; an AND gate passes the chain where its other input is scan_en
def next_stage(netlist, net, drivers):
    found = []
    pending = [(netlist.resolve(net), False)]
    seen = set()
    while pending:
        net, inverted = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in netlist.ports["output"] and net.startswith("scan_out["):
            found.append(("port", net, inverted))
        for name, pin in netlist.fanout(net):
            cell, pins = netlist.instances[name]
            if SCAN_FLOP.fullmatch(cell) and pin == "SCD":
                found.append(("flop", name, inverted))
            elif LOCKUP.fullmatch(cell) and pin == "D":
                found.append(("lockup", name, inverted))
            elif PASS_THROUGH.fullmatch(cell) and pin == "A":
                pending.append((netlist.resolve(pins.get("X", "")), inverted))
            elif INVERTER.fullmatch(cell) and pin == "A":
                pending.append((netlist.resolve(pins.get("Y", "")), not inverted))
            elif SCAN_GATE.fullmatch(cell) and pin in ("A", "B"):
                other = pins.get("B" if pin == "A" else "A", "")
                if from_scan_en(netlist, other, drivers):
                    pending.append((netlist.resolve(pins.get("X", "")), inverted))
    return found


def trace(netlist, chain, drivers):
    net = f"scan_in[{chain}]"
    if net not in netlist.ports["input"]:
        fail(f"no port {net}")
    flops = []
    lockups = []
    inverted = False
    while True:
        found = next_stage(netlist, net, drivers)
        if len(found) != 1:
            where = flops[-1] if flops else net
            fail(f"chain {chain} forks or stops after {where}: {found[:4]}")
        kind, name, flip = found[0]
        inverted ^= flip
        if kind == "port":
            if name != f"scan_out[{chain}]":
                fail(f"chain {chain} ends on {name}")
            return flops, lockups, inverted
        if name in flops or name in lockups:
            fail(f"chain {chain} loops at {name}")
        if kind == "flop":
            flops.append(name)
        else:
            lockups.append(name)
        net = netlist.instances[name][1].get("Q", "")


try:
    netlist = Netlist(sys.argv[1] if len(sys.argv) > 1 else "")
except NetlistError as error:
    fail(error)
output = sys.argv[2] if len(sys.argv) > 2 else None

plusargs = []
members = set()
drivers = {}
for name, (cell, pins) in netlist.instances.items():
    for pin in ("X", "Y", "Q"):
        if pin in pins:
            drivers[netlist.resolve(pins[pin])] = name
for chain in range(CHAINS):
    flops, lockups, inverted = trace(netlist, chain, drivers)
    members.update(flops)
    print(f"chain {chain}: {len(flops)} flops, {len(lockups)} lockup latches, "
          f"{'inverted' if inverted else 'true'}, {flops[0]} to {flops[-1]}")
    plusargs += [f"+length{chain}={len(flops)}", f"+inverted{chain}={int(inverted)}"]

# unchained scan flops; unused spare flops stay off the chains
scan_flops = {name for name, (cell, pins) in netlist.instances.items() if SCAN_FLOP.fullmatch(cell)}
idle_spares = {name for name in scan_flops - members if SPARE.fullmatch(name)}
missing = scan_flops - members - idle_spares
if missing:
    fail(f"{len(missing)} scan flops on no chain, such as {sorted(missing)[0]}")
if output:
    with open(output, "w") as handle:
        handle.write("\n".join(plusargs) + "\n")
lengths = [int(arg.split("=")[1]) for arg in plusargs if arg.startswith("+length")]
if max(lengths) - min(lengths) > 0.05 * max(lengths):
    fail(f"chain lengths {min(lengths)} to {max(lengths)} differ by more than 5%")
print(f"scan_chains: PASS {len(members)} flops on {CHAINS} chains, {len(idle_spares)} unused spare flops off them")
