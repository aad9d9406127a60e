import re

# buffers and inverters
PASS_THROUGH = re.compile(r"sg13g2_(buf|dlygate\w*)_\w+")
INVERTER = re.compile(r"sg13g2_inv_\w+")

STATEMENT = re.compile(r"(\w+)\s+(\\\S+|\w+)\s*\((\s*\..*?)\)\s*;", flags=re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")
DECLARATION = re.compile(r"\b(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);")


class NetlistError(Exception):
    pass


def net_name(expression):
    expression = expression.strip()
    if expression.startswith("\\"):
        return expression.split()[0]
    return expression


class Netlist:
    def __init__(self, path):
        try:
            text = open(path).read()
        except OSError as error:
            raise NetlistError(f"cannot read {path}: {error.strerror}")
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        match = re.search(r"\bmodule\s+(\w+)\s*(\(.*?\))?\s*;(.*?)\bendmodule", text, flags=re.S)
        if not match:
            raise NetlistError(f"no module in {path}")
        self.module = match.group(1)
        body = match.group(3)

        # ports, bit by bit
        self.ports = {"input": set(), "output": set()}
        for direction, high, low, names in DECLARATION.findall(body):
            for name in (name.strip() for name in names.split(",")):
                if high:
                    step = 1 if int(low) <= int(high) else -1
                    for bit in range(int(low), int(high) + step, step):
                        self.ports[direction].add(f"{name}[{bit}]")
                else:
                    self.ports[direction].add(name)

        self.aliases = {}
        for left, right in re.findall(r"\bassign\s+(\S+)\s*=\s*(\S+)\s*;", body):
            self.aliases[net_name(left)] = net_name(right)

        # instances and net loads
        self.instances = {}
        self.loads = {}
        for cell, name, pins in STATEMENT.findall(body):
            if cell in ("module", "input", "output", "wire", "assign"):
                continue
            connections = {pin: net_name(net) for pin, net in PIN.findall(pins)}
            self.instances[name] = (cell, connections)
            for pin, net in connections.items():
                self.loads.setdefault(net, []).append((name, pin))
        if not self.instances:
            raise NetlistError(f"no instance in {path}")

    def resolve(self, net):
        seen = set()
        while net in self.aliases and net not in seen:
            seen.add(net)
            net = self.aliases[net]
        return net

    # loads, through assigns
    def fanout(self, net):
        result = list(self.loads.get(net, []))
        for left, right in self.aliases.items():
            if right == net:
                result += self.fanout(left)
        return result
