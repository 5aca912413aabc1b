#!/usr/bin/env python3
import argparse
import gzip
import re
import sys
from pathlib import Path

NUMBER = re.compile(r"-?\d+(\.\d+)?(e-?\d+)?")
PIN = re.compile(r'^\s*pin\("([^"]+)"\) \{$')
TYPE = re.compile(r"^\s*timing_type : (\w+);$")
CHECK = re.compile(r"^(\s*)(rise|fall)_constraint\(scalar\) \{$")
DELAY = re.compile(r"^(\s*)(cell_rise|cell_fall|rise_transition|fall_transition)\(template_1\) \{$")
VALUES = re.compile(r'^\s*values\("([^"]*)"\);$')
INDEX = re.compile(r'^\s*index_1\("([^"]*)"\);$')
CHECK_TYPES = {"setup_rising": "setup", "hold_rising": "hold"}


def numbers(line, pattern):
    found = pattern.match(line)
    if not found:
        raise ValueError(f"expected {pattern.pattern}, read {line.strip()}")
    return [float(value) for value in found.group(1).split(",")]


def row(values):
    return ", ".join(f"{value:.5f}" for value in values)


def at_load(loads, values, load):
    """Reads values at a load by linear interpolation, extending the end segments beyond the loads."""
    segment = next((index for index in range(1, len(loads) - 1) if load < loads[index]), len(loads) - 1)
    low, high = loads[segment - 1], loads[segment]
    return values[segment - 1] + (values[segment] - values[segment - 1]) * (load - low) / (high - low)


def sweep_rows(sweep, side, pin, name, clock_slews, arc_loads, output_capacitance):
    """Rows of one clock-to-output table from the sweep. The top adds the pin's capacitance to its net, while
    the sweep's arrivals already hold the port's wire, so each value is read at its load less that capacitance,
    between the sweep's points, which start at no load."""
    edge = "rise" if "rise" in name else "fall"
    measure = 0 if name.startswith("cell_") else 1
    loads = [float(load) for load in arc_loads.split(",")]
    points = [0.0] + loads
    rows = []
    for clock in clock_slews:
        keys = [(pin, edge, clock, f"{load:.5f}") for load in points]
        missing = [key for key in keys if key not in sweep]
        if missing:
            sys.exit(f"VIEW FAIL no {side} path to a {edge} at {pin} at {missing[0][3]} fF in the sweep")
        values = [sweep[key][measure] for key in keys]
        rows.append([at_load(points, values, load - output_capacitance) for load in loads])
    return rows


def liberty_tables(path, cell):
    """The rising delay and slew tables of a buffer's arc from A to Y in a Liberty file: input slews, loads, rows."""
    text = (gzip.open(path, "rt") if path.suffix == ".gz" else open(path)).read()
    start = text.find(f"cell ({cell})")
    if start < 0:
        sys.exit(f"VIEW FAIL {path} has no cell {cell}")
    tables = {}
    for name in ("cell_rise", "rise_transition"):
        found = re.compile(name + r' \(\w+\) \{\s*index_1 \("([^"]+)"\);\s*index_2 \("([^"]+)"\);\s*values \(([^;]+)\);').search(text, start)
        if not found or not text[start:found.start()].count('related_pin : "A"'):
            sys.exit(f"VIEW FAIL no {name} table from A in {cell} of {path}")
        rows = [[float(value) for value in line.split(",")] for line in re.findall(r'"([^"]+)"', found.group(3))]
        tables[name] = ([float(value) for value in found.group(1).split(",")], [float(value) for value in found.group(2).split(",")], rows)
    return tables


def between(points, values, x):
    """Linear interpolation in a sorted index, extending the end segments, as OpenSTA reads tables."""
    segment = next((index for index in range(1, len(points) - 1) if x < points[index]), len(points) - 1)
    low, high = points[segment - 1], points[segment]
    return values[segment - 1] + (values[segment] - values[segment - 1]) * (x - low) / (high - low)


def lookup(table, slew, load):
    slews, loads, rows = table
    return between(slews, [between(loads, row, load) for row in rows], slew)


def clock_pin(path):
    """The clock pin's capacitance range: for each clock buffer of the top and input slew, the lumped load at
    which its delay and slew into the pin, with the tile's register clock for that slew at the pin, give
    the register clock measured with the buffer on the routed net; the lowest early and the highest late.
    The pin's net has resistance ahead of its first buffers, so the driver sees less than its whole load."""
    ramps = {"min": [], "max": []}
    drivers = []
    library = None
    lines = path.read_text().splitlines()
    if lines == ["ideal"]:
        return None, ["an ideal clock, the extracted range kept"]
    for line in lines:
        fields = line.split("\t")
        if fields[0] == "library":
            library = Path(fields[1])
        elif fields[0] == "ramp":
            ramps["min"].append((float(fields[1]), float(fields[2])))
            ramps["max"].append((float(fields[1]), float(fields[3])))
        elif fields[0] == "driver":
            drivers.append((fields[1], float(fields[2]), {"min": float(fields[3]), "max": float(fields[4])}))
        else:
            sys.exit(f"VIEW FAIL {path} has an unknown line: {line}")
    if library is None or len(ramps["min"]) < 2 or not drivers:
        sys.exit(f"VIEW FAIL {path} lacks the library, the ramps or the drivers")
    bounds = {"min": None, "max": None}
    solved = []
    for cell, slew, measured in drivers:
        tables = liberty_tables(library, cell)
        for side in ("min", "max"):
            points = [ramp for ramp, _ in ramps[side]]
            latencies = [latency for _, latency in ramps[side]]

            # OpenSTA's arrival at a port with a driving cell counts the cell's delay beyond its delay at no load
            def error(load):
                delay = lookup(tables["cell_rise"], slew, load) - lookup(tables["cell_rise"], slew, 0.0)
                pin_slew = lookup(tables["rise_transition"], slew, load)
                return delay + between(points, latencies, pin_slew) - measured[side]

            low, high = 0.1, 100.0
            if not error(low) < 0 < error(high):
                sys.exit(f"VIEW FAIL no clock pin load between {low} and {high} fF gives the {side} register clock for {cell} at {slew} ps")
            for _ in range(60):
                middle = (low + high) / 2
                low, high = (middle, high) if error(middle) < 0 else (low, middle)
            load = (low + high) / 2
            solved.append(f"{cell} {slew:g} ps {side} {load:.3f} fF")
            if bounds[side] is None or (load < bounds[side] if side == "min" else load > bounds[side]):
                bounds[side] = load
    if bounds["min"] > bounds["max"]:
        sys.exit(f"VIEW FAIL the clock pin's early load {bounds['min']:.3f} fF exceeds its late load {bounds['max']:.3f} fF")
    return (bounds["min"], bounds["max"]), solved


def table(indent, name, template, first, second, rows):
    lines = [f"{indent}{name}({template}) {{", f'{indent}  index_1("{first}");', f'{indent}  index_2("{second}");']
    joined = f'", \\\n{indent}         "'.join(row(values) for values in rows)
    lines.append(f'{indent}  values("{joined}");')
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("sweep", type=Path, help="folder of slews, checks.tsv and model_CLOCK.lib")
    parser.add_argument("output", type=Path)
    arguments = parser.parse_args()

    slews = dict(line.split(maxsplit=1) for line in (arguments.sweep / "slews").read_text().splitlines() if line)
    clock_slews = slews["clock"].split()
    input_slews = slews["input"].split()
    models = {clock: (arguments.sweep / f"model_{clock}.lib").read_text().split("\n") for clock in clock_slews}
    ranges = {}
    for line in (arguments.sweep / "capacitance.tsv").read_text().splitlines():
        port, low, high = line.split("\t")
        ranges[port] = (float(low), float(high))
    if "clk" not in ranges:
        sys.exit("VIEW FAIL capacitance.tsv has no clk")
    bound, solved = clock_pin(arguments.sweep / "clock.tsv")
    if bound is not None:
        ranges["clk"] = bound
    swept = {}
    for side in ("early", "late"):
        swept[side] = {}
        for line in (arguments.sweep / f"{side}.tsv").read_text().splitlines():
            clock, load, port, edge, arrival, slew = line.split("\t")
            swept[side][(port, edge, clock, f"{float(load):.5f}")] = (float(arrival), float(slew))
    early = swept["early"]
    margins = {}
    for line in (arguments.sweep / "checks.tsv").read_text().splitlines():
        clock, data, port, edge, check, value = line.split("\t")
        margins[(port, check, edge, clock, data)] = float(value)

    # every model must have the same pins and arcs, since only the clock slew differs between them
    def skeleton(lines):
        return [NUMBER.sub("#", line) if "values(" in line else line for line in lines]

    base = models[clock_slews[1]]
    for clock, lines in models.items():
        if skeleton(lines) != skeleton(base):
            sys.exit(f"VIEW FAIL the model at a clock slew of {clock} ps differs in its pins or arcs")

    clock_index = ", ".join(clock_slews)
    input_index = ", ".join(input_slews)
    loads = row(numbers(base[base.index("  lu_table_template(template_1) {") + 2], INDEX))
    templates = [
        "  lu_table_template(check_template) {",
        "    variable_1 : related_pin_transition;",
        "    variable_2 : constrained_pin_transition;",
        f'    index_1("{clock_index}");',
        f'    index_2("{input_index}");',
        "  }",
        "  lu_table_template(delay_template) {",
        "    variable_1 : input_net_transition;",
        "    variable_2 : total_output_net_capacitance;",
        f'    index_1("{clock_index}");',
        f'    index_2("{loads}");',
        "  }",
    ]

    output = []
    used = set()
    used_ranges = set()
    early_pins = set()
    late_pins = set()
    capped = [0, 0]
    late = {}
    timing_indent = None
    related = None
    output_capacitance = None
    pin = None
    check_type = None
    line = 0
    while line < len(base):
        text = base[line]
        if PIN.match(text):
            pin = PIN.match(text).group(1)
        if TYPE.match(text):
            check_type = TYPE.match(text).group(1)
            late = {}
        if text.strip().startswith("capacitance :") and base[line - 1].strip() == "direction : output;":
            output_capacitance = float(NUMBER.search(text).group(0))
        if text.strip() == "timing() {":
            timing_indent = text[:len(text) - len(text.lstrip())]
        if text.strip().startswith("related_pin :"):
            related = text
        if check_type == "rising_edge" and text == f"{timing_indent}}}":
            if len(late) != 4:
                sys.exit(f"VIEW FAIL the arc from clk to {pin} has {len(late)} delay tables, not 4")
            # OpenSTA takes every arc between two pins that share type and condition for the first of them,
            # so the early arc gets an sdf_cond of its own. Its late analysis then takes the larger of the
            # two arcs, and the larger slew, so the early values are held at the late arc's.
            indent = timing_indent
            output.extend([text, f"{indent}timing() {{", related, f"{indent}  timing_type : rising_edge;", f'{indent}  sdf_cond : "early";'])
            for name, (arc_loads, rows) in late.items():
                measure = 0 if name.startswith("cell_") else 1
                values = []
                measured_rows = sweep_rows(early, "early", pin, name, clock_slews, arc_loads, output_capacitance)
                for measured, late_row in zip(measured_rows, rows):
                    capped[measure] += sum(value > bound for value, bound in zip(measured, late_row))
                    values.append([min(value, bound) for value, bound in zip(measured, late_row)])
                output.extend(table(indent + "  ", name, "delay_template", clock_index, arc_loads, values))
                output.append(f"{indent}  }}")
            output.append(text)
            early_pins.add(pin)
            late = {}
            check_type = None
            line += 1
            continue
        check = CHECK.match(text)
        delay = DELAY.match(text)
        if pin in ranges and text.strip().startswith("capacitance :") and base[line - 1].strip() == "direction : input;" \
                or pin == "clk" and text.strip().startswith("capacitance :") and base[line - 1].strip() == "clock : true;":
            low, high = ranges[pin]
            indent = text[:len(text) - len(text.lstrip())]
            # the clock pin's single capacitance is its late bound
            output.append(f"{indent}capacitance : {high:.4f};" if pin == "clk" and bound is not None else text)
            output.append(f"{indent}rise_capacitance_range ({low:.4f}, {high:.4f});")
            output.append(f"{indent}fall_capacitance_range ({low:.4f}, {high:.4f});")
            # The tables hold slews up to the last of their index, so a pin's slew limit is that slew: the top's
            # repair and sign-off then hold the nets into the tile to what the view was measured at.
            limit = clock_slews[-1] if pin == "clk" else input_slews[-1]
            output.append(f"{indent}max_transition : {limit};")
            used_ranges.add(pin)
        elif text == "  lu_table_template(template_1) {":
            output.extend(templates)
            output.append(text)
        elif check:
            if check_type not in CHECK_TYPES:
                sys.exit(f"VIEW FAIL {pin} has a {check_type} check, which the sweep does not measure")
            kind = CHECK_TYPES[check_type]
            rows = []
            for clock in clock_slews:
                keys = [(pin, kind, check.group(2), clock, data) for data in input_slews]
                missing = [key for key in keys if key not in margins]
                if missing:
                    sys.exit(f"VIEW FAIL no {kind} path from a {check.group(2)} at {pin} in the sweep, but the model has one")
                used.update(keys)
                rows.append([margins[key] for key in keys])
            output.extend(table(check.group(1), f"{check.group(2)}_constraint", "check_template", clock_index, input_index, rows))
            line += 2
            continue
        elif delay:
            arc_loads = row(numbers(base[line + 1], INDEX))
            if check_type == "rising_edge":
                # write_timing_model's own values hold the load at which the parasitics were first timed
                rows = sweep_rows(swept["late"], "late", pin, delay.group(2), clock_slews, arc_loads, output_capacitance)
                late_pins.add(pin)
            else:
                rows = [numbers(models[clock][line + 2], VALUES) for clock in clock_slews]
            output.extend(table(delay.group(1), delay.group(2), "delay_template", clock_index, arc_loads, rows))
            if check_type == "rising_edge":
                late[delay.group(2)] = (arc_loads, rows)
            line += 3
            continue
        else:
            output.append(text)
        line += 1

    if used_ranges != set(ranges):
        sys.exit(f"VIEW FAIL {len(set(ranges) - used_ranges)} inputs have no pin in the model, first {sorted(set(ranges) - used_ranges)[0]}")
    extra = sorted({key[:3] for key in margins} - {key[:3] for key in used})
    if extra:
        sys.exit(f"VIEW FAIL the sweep has checks that the model lacks, first {extra[0]}")
    for side, pins in (("early", early_pins), ("late", late_pins)):
        extra = sorted({key[0] for key in swept[side]} - pins)
        if extra:
            sys.exit(f"VIEW FAIL the sweep has {side} paths to outputs that have no arc in the model, first {extra[0]}")
    arguments.output.write_text("\n".join(output))
    print(f"view: clock pin {ranges['clk'][0]:.4f} to {ranges['clk'][1]:.4f} fF from " + ", ".join(solved))
    print(f"view: {len(used) // len(input_slews) // len(clock_slews)} check tables from {len(margins)} margins, "
          f"{len(late_pins)} late arcs from the sweep, {len(early_pins)} early arcs ({capped[0]} delays and {capped[1]} slews held at the late arc's), {arguments.output}")


if __name__ == "__main__":
    main()
