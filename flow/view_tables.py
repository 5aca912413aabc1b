#!/usr/bin/env python3
import argparse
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
            output.append(text)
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
    print(f"view: {len(used) // len(input_slews) // len(clock_slews)} check tables from {len(margins)} margins, "
          f"{len(late_pins)} late arcs from the sweep, {len(early_pins)} early arcs ({capped[0]} delays and {capped[1]} slews held at the late arc's), {arguments.output}")


if __name__ == "__main__":
    main()
