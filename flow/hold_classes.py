#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter, defaultdict

HOLD = re.compile(r"(.*/)?hold\d+$")
STREAM_PORT = re.compile(r"(map|kp)_")
BANK_READ = re.compile(r"u_bank\d+/rdata\[\d+\]")
SRAM = "fakeram_256x128"
TILE = "smu_tile"

# Scan enable goes with scan, because its chains come from the scan_en port and the tiles' scan_en pin
# is no crossbar input.
SCAN_PINS = {"SI", "SE", "scan_in", "scan_en"}

# output pins of the kit's cells and of the two macros
CELL_OUTPUTS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L"}
MACRO_OUTPUTS = {
    SRAM: {"rd_out"},
    TILE: {"res_data", "res_valid", "res_walk", "scan_out"},
}

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")
DECLARATION = re.compile(r"(input|output|inout|wire)\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", re.S)
INSTANCE = re.compile(r"(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", re.S)

CLASSES = ["stream inputs", "SRAM inputs", "crossbar", "scan"]


class NetlistError(Exception):
    pass


def plain(name):
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self):
        self.ports = {}
        self.ranges = {}
        self.masters = {}
        self.pins = {}
        self.drivers = {}
        self.loads = defaultdict(list)

    def bits(self, tokens):
        bits = []
        position = 0
        while position < len(tokens):
            token = tokens[position]
            position += 1
            if token in "{},":
                continue
            if "'" in token:
                bits += ["constant"] * int(token.split("'")[0])
                continue
            if not (token[0].isalpha() or token[0] in "_\\"):
                raise NetlistError(f"unexpected '{token}' in a connection")
            name = plain(token)
            if position < len(tokens) and tokens[position] == "[":
                close = tokens.index("]", position)
                select = tokens[position + 1:close]
                position = close + 1
                if ":" in select:
                    msb, lsb = int(select[0]), int(select[2])
                    step = -1 if msb >= lsb else 1
                    bits += [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
                else:
                    bits.append(f"{name}[{select[0]}]")
            elif name in self.ranges:
                msb, lsb = self.ranges[name]
                step = -1 if msb >= lsb else 1
                bits += [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
            else:
                bits.append(name)
        return bits

    def add_instance(self, master, name, body):
        tokens = TOKEN.findall(body)
        pins = {}
        position = 0
        while position < len(tokens):
            if tokens[position] != "." or position + 2 >= len(tokens) or tokens[position + 2] != "(":
                raise NetlistError(f"{name}: unexpected '{tokens[position]}' among the pins")
            depth = 0
            for end in range(position + 2, len(tokens)):
                depth += {"(": 1, ")": -1}.get(tokens[end], 0)
                if depth == 0:
                    break
            pins[tokens[position + 1]] = self.bits(tokens[position + 3:end])
            position = end + 1
            if position < len(tokens):
                if tokens[position] != ",":
                    raise NetlistError(f"{name}: unexpected '{tokens[position]}' after pin {tokens[end - 1]}")
                position += 1
        self.masters[name] = master
        self.pins[name] = pins

    def add_assign(self, number, statement):
        left, right = statement[len("assign"):].split("=", 1)
        left_bits = self.bits(TOKEN.findall(left))
        right_bits = self.bits(TOKEN.findall(right))
        if len(left_bits) != len(right_bits):
            raise NetlistError(f"assign of {len(right_bits)} bits to {len(left_bits)}")
        for bit, (target, source) in enumerate(zip(left_bits, right_bits)):
            name = f"assign {number}.{bit}"
            self.masters[name] = "assign"
            self.pins[name] = {"A": [source], "Y": [target]}

    def outputs(self, name):
        master = self.masters[name]
        if master == "assign":
            return {"Y"}
        if master in MACRO_OUTPUTS:
            return MACRO_OUTPUTS[master]
        if "_ASAP7_75t_" in master:
            return CELL_OUTPUTS
        raise NetlistError(f"{name}: master {master} has no known pin directions")

    def connect(self):
        for port, direction in self.ports.items():
            if direction == "input":
                self.drivers[port] = ("port", port)
            elif direction == "output":
                self.loads[port].append(("port", port))
        for name, pins in self.pins.items():
            outputs = self.outputs(name)
            for pin, bits in pins.items():
                for bit in bits:
                    if bit == "constant":
                        continue
                    if pin in outputs:
                        if bit in self.drivers:
                            raise NetlistError(f"net {bit} has two drivers, {self.drivers[bit]} and {name}/{pin}")
                        self.drivers[bit] = (name, pin)
                    else:
                        self.loads[bit].append((name, pin))


def read_netlist(path, top):
    try:
        with open(path) as netlist_file:
            text = netlist_file.read()
    except OSError as error:
        raise NetlistError(str(error))
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    found = re.search(rf"\bmodule\s+{re.escape(top)}\b(.*?)\bendmodule\b", text, re.S)
    if not found:
        raise NetlistError(f"{path} has no module {top}")

    netlist = Netlist()
    statements = [statement.strip() for statement in found.group(1).split(";")]
    for number, statement in enumerate(statements[1:]):
        if not statement:
            continue
        declaration = DECLARATION.match(statement)
        if declaration:
            kind, msb, lsb, names = declaration.groups()
            for name in names.replace(",", " ").split():
                name = plain(name)
                if msb is not None:
                    netlist.ranges[name] = (int(msb), int(lsb))
                if kind == "wire":
                    continue
                for bit in netlist.bits([name]):
                    netlist.ports[bit] = kind
            continue
        if statement.startswith("assign"):
            netlist.add_assign(number, statement)
            continue
        instance = INSTANCE.match(statement)
        if not instance:
            raise NetlistError(f"cannot read the statement '{statement[:60]}'")
        netlist.add_instance(plain(instance.group(1)), plain(instance.group(2)), instance.group(3))
    netlist.connect()
    return netlist


def is_hold(name):
    return HOLD.match(name) is not None


def is_buffer(netlist, name):
    master = netlist.masters.get(name, "")
    return (master == "assign" or master.startswith("BUF")) and not is_hold(name)


def unit(name):
    if "/" not in name:
        return "top level"
    return re.sub(r"^u_bank\d+$", "u_bankN", name.split("/")[0])


def passes(netlist, name):
    return is_hold(name) or is_buffer(netlist, name)


def output_net(netlist, name):
    bits = netlist.pins[name].get("Y", [])
    return bits[0] if bits else None


# The port buffers and the repair's own buffers can sit between two hold chains, so the driver and
# the end pins are looked up past every buffer of either kind.
def source(netlist, driver):
    seen = set()
    while driver[0] != "port" and passes(netlist, driver[0]) and driver[0] not in seen:
        seen.add(driver[0])
        net = netlist.pins[driver[0]]["A"][0]
        if net not in netlist.drivers:
            raise NetlistError(f"{driver[0]} has no driver on {net}")
        driver = netlist.drivers[net]
    return driver


def sinks(netlist, buffers):
    ends = []
    seen = set(buffers)
    pending = list(buffers)
    while pending:
        name = pending.pop()
        net = output_net(netlist, name)
        loads = netlist.loads.get(net, [])
        if not loads:
            raise NetlistError(f"{name} drives nothing on {net}")
        for load in loads:
            if load[0] != "port" and passes(netlist, load[0]) and netlist.loads.get(output_net(netlist, load[0])):
                if load[0] not in seen:
                    seen.add(load[0])
                    pending.append(load[0])
            else:
                ends.append(load)
    return ends


def chains(netlist):
    holds = [name for name in netlist.masters if is_hold(name)]
    if not holds:
        raise NetlistError("no hold buffers")

    roots = {}
    for name in holds:
        if sorted(netlist.pins[name]) != ["A", "Y"] or [len(bits) for bits in netlist.pins[name].values()] != [1, 1]:
            raise NetlistError(f"{name} is not connected as a buffer (pins {sorted(netlist.pins[name])})")
        chain = [name]
        while True:
            net = netlist.pins[chain[-1]]["A"][0]
            driver = netlist.drivers.get(net)
            if driver is None or not is_hold(driver[0]):
                break
            if driver[0] in chain:
                raise NetlistError(f"hold buffers {chain[0]} to {driver[0]} form a loop")
            chain.append(driver[0])
        roots[name] = chain[-1]

    members = defaultdict(list)
    for name, root in roots.items():
        members[root].append(name)
    return members


def classify(netlist, root, buffers):
    net = netlist.pins[root]["A"][0]
    if net not in netlist.drivers:
        raise NetlistError(f"{root} has no driver on {net}")
    start = source(netlist, netlist.drivers[net])
    ends = sinks(netlist, buffers)

    def master(end):
        return "port" if end[0] == "port" else netlist.masters[end[0]]

    if start[0] == "port" and STREAM_PORT.match(start[1]):
        return "stream inputs", start[1]
    if any(master(end) == SRAM for end in ends):
        return "SRAM inputs", None
    if any(master(end) == TILE and end[1] not in SCAN_PINS for end in ends):
        return "crossbar", None
    if BANK_READ.match(start[0]) and ends and all(master(end) == TILE or end[0].startswith("u_xbar/") for end in ends):
        return "crossbar", None
    if any(end[1] in SCAN_PINS for end in ends):
        return "scan", None
    units = {"output ports" if end[0] == "port" else unit(end[0]) for end in ends}
    return "other", units.pop() if len(units) == 1 else "several units"


def table(rows):
    width = max(len(row[0]) for row in rows) + 2
    rule = "=" * width + "  ======  =======" + "\n"
    text = rule + "class".ljust(width) + "  chains  buffers\n" + rule
    for label, chain_count, buffer_count in rows:
        text += f"{label.ljust(width)}  {chain_count:>6,}  {buffer_count:>7,}\n"
    return text + rule


def main():
    parser = argparse.ArgumentParser(description="hold buffers of the routed top by class")
    parser.add_argument("netlist")
    parser.add_argument("--top", default="smu_top")
    parser.add_argument("--rst", help="write the table here as reStructuredText")
    arguments = parser.parse_args()

    try:
        netlist = read_netlist(arguments.netlist, arguments.top)
        members = chains(netlist)
        chain_counts = Counter()
        buffer_counts = Counter()
        other_chains = Counter()
        other_buffers = Counter()
        stream_ports = set()
        for root, buffers in members.items():
            kind, detail = classify(netlist, root, buffers)
            chain_counts[kind] += 1
            buffer_counts[kind] += len(buffers)
            if kind == "stream inputs":
                stream_ports.add(detail)
            elif kind == "other":
                other_chains[detail] += 1
                other_buffers[detail] += len(buffers)
    except NetlistError as error:
        print(f"HOLDS FAIL {error}")
        return 1

    rows = [(kind, chain_counts[kind], buffer_counts[kind]) for kind in CLASSES]
    for units in sorted(other_chains, key=lambda units: (-other_buffers[units], units)):
        rows.append((f"other, {units}", other_chains[units], other_buffers[units]))
    rows.append(("total", sum(chain_counts.values()), sum(buffer_counts.values())))
    text = table(rows)
    print(text, end="")
    if arguments.rst:
        with open(arguments.rst, "w") as output:
            output.write(text)
    inputs = [port for port, direction in netlist.ports.items() if direction == "input" and STREAM_PORT.match(port)]
    print(f"{len(stream_ports)} of {len(inputs)} map and keypoint inputs carry hold buffers")
    print(f"HOLDS PASS {rows[-1][2]} hold buffers in {rows[-1][1]} chains, "
          f"{buffer_counts['other']} of them in other units")
    return 0


if __name__ == "__main__":
    sys.exit(main())
