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
    pin = None
    check_type = None
    line = 0
    while line < len(base):
        text = base[line]
        if PIN.match(text):
            pin = PIN.match(text).group(1)
        if TYPE.match(text):
            check_type = TYPE.match(text).group(1)
        check = CHECK.match(text)
        delay = DELAY.match(text)
        if pin in ranges and text.strip().startswith("capacitance :") and base[line - 1].strip() == "direction : input;" \
                or pin == "clk" and text.strip().startswith("capacitance :") and base[line - 1].strip() == "clock : true;":
            low, high = ranges[pin]
            output.append(text)
            output.append(f"{text[:len(text) - len(text.lstrip())]}rise_capacitance_range ({low:.4f}, {high:.4f});")
            output.append(f"{text[:len(text) - len(text.lstrip())]}fall_capacitance_range ({low:.4f}, {high:.4f});")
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
            rows = [numbers(models[clock][line + 2], VALUES) for clock in clock_slews]
            output.extend(table(delay.group(1), delay.group(2), "delay_template", clock_index, arc_loads, rows))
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
    arguments.output.write_text("\n".join(output))
    print(f"view: {len(used) // len(input_slews) // len(clock_slews)} check tables from {len(margins)} margins, {arguments.output}")


if __name__ == "__main__":
    main()
