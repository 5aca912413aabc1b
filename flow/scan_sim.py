#!/usr/bin/env python3
import argparse
import os
import random
import re
import subprocess
import sys
import time
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
MAX_FLOPS = 2000
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


class ChainError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []
        self.statements = []

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]


def expression_bits(module, tokens):
    bits = []
    position = 0
    while position < len(tokens):
        token = tokens[position]
        position += 1
        if token in "{},":
            continue
        if "'" in token:
            width, value = token.split("'")
            value = int(value[1:].replace("_", ""), {"b": 2, "h": 16, "d": 10}[value[0].lower()])
            bits += [f"const{(value >> i) & 1}" for i in reversed(range(int(width)))]
            continue
        name = token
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
        else:
            bits += module.bits(name)
    return bits


def read_netlists(paths):
    modules = {}
    for path in paths:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
        for chunk in re.split(r"\bendmodule\b", text):
            statements = [s.strip() for s in chunk.split(";") if s.strip()]
            if not statements:
                continue
            header = re.match(r"module\s+(\S+)", statements[0])
            if not header:
                raise ChainError(f"{path}: no module header before '{statements[0][:40]}'")
            module = Module(header.group(1))
            modules[module.name] = module
            module.statements.append(statements[0])
            for statement in statements[1:]:
                declaration = re.match(r"(input|output|inout|wire)\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", statement, re.S)
                if declaration:
                    kind, msb, lsb, names = declaration.groups()
                    for name in names.replace(",", " ").split():
                        if msb is not None:
                            module.ranges[name] = (int(msb), int(lsb))
                        if kind != "wire":
                            module.ports[name] = kind
                    module.statements.append(statement)
                elif statement.startswith("assign"):
                    module.statements.append(statement)
                    left, right = statement[6:].split("=", 1)
                    module.assigns.append((expression_bits(module, TOKEN.findall(left)),
                                           expression_bits(module, TOKEN.findall(right))))
                else:
                    tokens = TOKEN.findall(statement)
                    pins = {}
                    position = 3
                    while position < len(tokens) - 1:
                        if tokens[position] != ".":
                            position += 1
                            continue
                        depth, end = 0, position + 2
                        for end in range(position + 2, len(tokens)):
                            depth += {"(": 1, ")": -1}.get(tokens[end], 0)
                            if depth == 0:
                                break
                        pins[tokens[position + 1]] = expression_bits(module, tokens[position + 3:end])
                        position = end + 1
                    module.instances.append((tokens[0], tokens[1], pins, statement))
    return modules


def read_models(paths):
    outputs = {}
    for path in paths:
        text = Path(path).read_text()
        for name, body in re.findall(r"module\s+(\w+)(.*?)endmodule", text, re.S):
            names = re.findall(r"\boutput\s+(?:logic\s+)?(?:\[[^\]]*\]\s*)?([\w\s,]+?)\s*[;,)]", body)
            outputs[name] = {n for group in names for n in group.replace(",", " ").split()}
    return outputs


def convert_models(out):
    kit = Path(os.environ["FLOW_HOME"]) / "platforms/asap7/verilog/stdcell"
    converted = []

    # The kit's models only drive delayed_* from $setuphold, which neither simulator honours,
    # so the timing section is dropped and the delayed nets are tied to their pins. Flop outputs
    # get 50 ps because the zero-delay clock tree would otherwise race the shifted data.
    def variant(match, suffix):
        body = re.sub(r"\t// Timing.*?endspecify\n", "", match.group(0), flags=re.S)
        delayed = re.findall(r"\bdelayed_(\w+)", body.split("// Function")[0])
        ties = "".join(f"\tassign delayed_{pin} = {pin};\n" for pin in dict.fromkeys(delayed))
        body = body.replace("endmodule", ties + "endmodule")
        if not match.group(1).startswith("ICG"):
            body = re.sub(r"\t(buf|not) \((QN?), ", r"\t\1 #0.05 (\2, ", body)
        return body.replace("_ASAP7_75t_R", f"_ASAP7_75t_{suffix}")

    for path in sorted(kit.glob("asap7sc7p5t_*_RVT_TT_*.v")):
        text = re.sub(r"module (\w+)_ASAP7_75t_R\b.*?endmodule",
                      lambda m: variant(m, "L") + "\n" + variant(m, "SL"), path.read_text(), flags=re.S)
        target = out / path.name.replace("RVT", "LVT_SLVT")
        target.write_text(text)
        converted.append(target)
    return converted


def connectivity(module, outputs, modules):
    loads = defaultdict(list)
    drivers = defaultdict(list)
    for name, kind in module.ports.items():
        for bit in module.bits(name):
            (drivers if kind == "input" else loads)[bit].append(("port", bit))
    for index, (left, right) in enumerate(module.assigns):
        for target, source in zip(left, right):
            drivers[target].append(("assign", index))
            loads[source].append(("assign", target))
    expanded_pins = {}
    inputs = {}
    for cell, name, pins, _ in module.instances:
        if cell in modules:
            child = modules[cell]
            pin_outputs = {bit for p, kind in child.ports.items() if kind == "output" for bit in child.bits(p)}
            expanded = {bit: net for pin, nets in pins.items() for bit, net in zip(child.bits(pin), nets)}
        else:
            pin_outputs = outputs.get(cell, set())
            expanded = {pin: nets[0] for pin, nets in pins.items() if len(nets) == 1}
        expanded_pins[name] = expanded
        inputs[name] = set(expanded) - pin_outputs
        for pin, net in expanded.items():
            (drivers if pin in pin_outputs else loads)[net].append((cell, name, pin))
    for net in list(drivers):
        if net.startswith("const"):
            del drivers[net]
    return loads, drivers, expanded_pins, inputs


def next_stops(level, net, problems):
    module, loads, drivers, pins, _ = level
    stops = []
    frontier = [(net, 0)]
    while frontier:
        net, inverted = frontier.pop()
        if len(drivers[net]) > 1:
            problems.append(f"{module.name} net {net} has {len(drivers[net])} drivers")
        for load in loads[net]:
            if load[0] == "port":
                if load[1].startswith("scan_out"):
                    stops.append(("port", load[1], inverted))
            elif load[0] == "assign":
                frontier.append((load[1], inverted))
            else:
                cell, name, pin = load
                if cell.startswith("SDFH") and pin == "SI":
                    stops.append(("flop", name, inverted))
                elif re.match(r"(BUF|HB)", cell) and pin == "A":
                    frontier.append((pins[name].get("Y"), inverted))
                elif cell.startswith("INV") and pin == "A":
                    frontier.append((pins[name].get("Y"), inverted ^ 1))
                elif cell in levels and pin.startswith("scan_in"):
                    stops.append(("child", (cell, name, pin), inverted))
    return stops


def trace(cell, port, problems):
    if (cell, port) in traced:
        flops, inversions, end, child_problems = traced[(cell, port)]
        problems += child_problems
        return flops, inversions, end
    level = levels[cell]
    module, loads, drivers, pins, _ = level
    own_problems = []
    net, flops, inversions, seen = port, 0, 0, set()
    while True:
        stops = next_stops(level, net, own_problems)
        if len(stops) != 1:
            where = f"{cell} net {net} after {flops} flops"
            raise ChainError(f"{where} reaches no scan input" if not stops else f"{where} forks to {len(stops)} scan inputs")
        kind, target, inverted = stops[0]
        inversions += inverted
        if kind == "port":
            end = target
            break
        if kind == "flop":
            if target in seen:
                raise ChainError(f"{cell} chain from {port} loops at {target}")
            seen.add(target)
            flops += 1
            inversions += 1
            net = pins[target].get("QN")
        else:
            child, name, pin = target
            child_flops, child_inversions, child_end = trace(child, pin, own_problems)
            flops += child_flops
            inversions += child_inversions
            net = pins[name].get(child_end)
        if net is None:
            raise ChainError(f"{cell} flop {target} has no scan output")
    traced[(cell, port)] = (flops, inversions, end, own_problems)
    problems += own_problems
    return flops, inversions, end


def scan_flops(cell):
    module = levels[cell][0]
    return sum(1 if c.startswith("SDFH") else scan_flops(c) if c in levels else 0 for c, _, _, _ in module.instances)


# Only the fan-in of SI, SE, clock pins and scan_out is simulated, and D is left floating. A flop whose
# SE is not 1 then returns x, so the cut can make a chain fail but never pass.
def shift_cone(cell):
    if cell in cones:
        return cones[cell]
    module, loads, drivers, pins, inputs = levels[cell]
    kept, ports = set(), set()
    frontier = module.bits("scan_out")
    for child, name, _, _ in module.instances:
        if child.startswith(("SDFH", "ICG")) or child in levels:
            kept.add(name)
            wanted = shift_cone(child)[1] if child in levels else {"SI", "SE", "CLK"}
            frontier += [net for pin, net in pins[name].items() if pin in inputs[name] & wanted]
    seen = set()
    while frontier:
        net = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        for driver in drivers[net]:
            if driver[0] == "port":
                ports.add(driver[1])
            elif driver[0] == "assign":
                frontier += module.assigns[driver[1]][1]
            elif driver[1] not in kept:
                kept.add(driver[1])
                frontier += [pins[driver[1]][pin] for pin in inputs[driver[1]]]
    cones[cell] = (kept, ports)
    return cones[cell]


def write_cone(path, names):
    with open(path, "w") as handle:
        for name in names:
            module = levels[name][0]
            cone = shift_cone(name)[0]
            handle.write(" ;\n".join(module.statements) + " ;\n")
            for _, instance, _, text in module.instances:
                if instance in cone:
                    handle.write(f" {text} ;\n")
            handle.write("endmodule\n\n")
            print(f"scan: {name} keeps {len(cone)} of {len(module.instances)} cells for the shift")


def write_bench(out, module, chains, cycles, period):
    lines = [f"localparam int CHAINS = {chains};", f"localparam int CYCLES = {cycles};",
             f"localparam realtime HALF = {period / 2};",
             "logic [CHAINS-1:0] scan_in;", "wire [CHAINS-1:0] scan_out;", "", f"{module.name} dut ("]
    connections = []
    for name, kind in module.ports.items():
        if name in ("clk", "pclk"):
            connections.append(f"  .{name}(clock)")
        elif name.startswith("scan"):
            connections.append(f"  .{name}({name})")
        else:
            connections.append(f"  .{name}('0)" if kind == "input" else f"  .{name}()")
    lines += [",\n".join(connections), ");", ""]
    (out / "scan_dut.svh").write_text("\n".join(lines))


def simulate(out, sources, pattern, chains):
    with open(out / "pattern.txt", "w") as handle:
        for word in pattern:
            handle.write("".join(str(word[c]) for c in reversed(range(chains))) + "\n")
    compile_command = ["iverilog", "-g2012", "-o", str(out / "scan.vvp"), "-s", "scan_bench", "-I", str(out)] + [str(s) for s in sources]
    run_command = ["vvp", "-n", str(out / "scan.vvp"), f"+pattern={out / 'pattern.txt'}", f"+trace={out / 'trace.txt'}"]
    with open(out / "sim.log", "w") as log:
        for command in (compile_command, run_command):
            log.write(" ".join(command) + "\n")
            log.flush()
            if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=3600).returncode:
                raise ChainError(f"{command[0]} failed, see {out / 'sim.log'}")
    rows = (out / "trace.txt").read_text().split()
    if len(rows) != len(pattern):
        raise ChainError(f"simulation gave {len(rows)} of {len(pattern)} cycles")
    return [row[::-1] for row in rows]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design")
    parser.add_argument("out", type=Path)
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--model", action="append", default=[])
    parser.add_argument("--bits", type=int, default=64)
    parser.add_argument("--period", type=float, default=10.0)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    arguments.out.mkdir(parents=True, exist_ok=True)
    start = time.time()
    failed = False

    # netlists and cell pins
    try:
        cells = convert_models(arguments.out)
        modules = read_netlists(arguments.netlists)
        if arguments.design not in modules:
            raise ChainError(f"no module {arguments.design} in {' '.join(arguments.netlists)}")
        outputs = read_models(cells + arguments.model)
    except (ChainError, OSError, KeyError, ValueError, IndexError) as error:
        print(f"scan: cannot read the netlist ({error})")
        print("SCAN FAIL")
        return 1
    for name, module in modules.items():
        levels[name] = (module, *connectivity(module, outputs, modules))
    top = levels[arguments.design][0]
    for port in ("scan_en", "scan_in", "scan_out"):
        if port not in top.ports:
            print(f"scan: {arguments.design} has no port {port}")
            failed = True
    if failed:
        print("SCAN FAIL")
        return 1
    loads, drivers = levels[arguments.design][1:3]
    for port in ("scan_en", "scan_in", "scan_out"):
        for bit in top.bits(port):
            if not (drivers if port == "scan_out" else loads)[bit]:
                print(f"scan: port {bit} is unconnected")
                failed = True

    # chains from scan_in to scan_out
    chains = len(top.bits("scan_in"))
    results = {}
    for chain in range(chains):
        problems = []
        try:
            flops, inversions, end = trace(arguments.design, f"scan_in[{chain}]", problems)
            if end != f"scan_out[{chain}]":
                problems.append(f"ends on {end}")
            if flops > MAX_FLOPS:
                problems.append(f"longer than {MAX_FLOPS} flops")
            results[chain] = [flops, inversions % 2, problems]
        except ChainError as error:
            results[chain] = [None, 0, problems + [str(error)]]
    chained = sum(r[0] for r in results.values() if r[0] is not None)
    total = scan_flops(arguments.design)
    print(f"scan: {chained} of {total} scan flops on {chains} chains")
    if chained != total:
        print(f"scan: {total - chained} scan flops are on no chain")
        failed = True

    # shift a random pattern through every chain at once
    traced_lengths = [r[0] for r in results.values() if r[0] is not None]
    if traced_lengths:
        generator = random.Random(arguments.seed)
        cycles = max(traced_lengths) + arguments.bits
        pattern = [[generator.randint(0, 1) for _ in range(chains)] for _ in range(cycles)]
        write_bench(arguments.out, top, chains, cycles, arguments.period)
        write_cone(arguments.out / "shift_netlist.v", list(modules))
        sources = cells + arguments.model + [arguments.out / "shift_netlist.v", ROOT / "tb/scan_bench.sv"]
        try:
            trace_rows = simulate(arguments.out, sources, pattern, chains)
            for chain, (flops, inverted, problems) in results.items():
                if flops is None:
                    continue
                wrong = [t for t in range(flops, cycles) if trace_rows[t][chain] != str(pattern[t - flops][chain] ^ inverted)]
                if wrong:
                    problems.append(f"{len(wrong)} of {cycles - flops} bits wrong, first in cycle {wrong[0]}")
        except (ChainError, subprocess.TimeoutExpired, OSError) as error:
            print(f"scan: simulation failed ({error})")
            failed = True
        print(f"scan: {cycles} shift cycles, seed {arguments.seed}, {time.time() - start:.0f} s")

    for chain, (flops, inverted, problems) in results.items():
        length = "?" if flops is None else flops
        print(f"chain {chain:2d} {length:>5} flops {'FAIL' if problems else 'PASS'}" + "".join(f", {p}" for p in problems))
        failed = failed or bool(problems)
    print("SCAN FAIL" if failed else "SCAN PASS")
    return 1 if failed else 0


levels = {}
traced = {}
cones = {}

if __name__ == "__main__":
    sys.exit(main())
