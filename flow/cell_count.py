#!/usr/bin/env python3
import argparse
import re
import sys

MACROS = {"fakeram_256x128", "smu_tile"}

# top instance of each unit row, in the order of the table
UNITS = [
    ("walker", ["u_walker"]),
    ("line units", ["u_walker/u_line_fwd", "u_walker/u_line_rev"]),
    ("merge", ["u_merge"]),
    ("crossbar", ["u_xbar"]),
    ("bank registers", [f"u_bank{bank}" for bank in range(8)]),
    ("map queue", ["u_map_in"]),
    ("configuration registers", ["u_apb_regs", "u_cfg_sync"]),
    ("other units", ["u_kp_in", "u_match_out", "u_rst_core", "u_rst_apb"]),
    ("top level", [""]),
]

# cells that the layout adds, by instance name. Hold buffers carry the prefix of the unit that they
# were put in, while the tree builder names a gated tree's buffers after its net, slashes included.
ADDED = [
    ("hold buffers", re.compile(r"(.*/)?hold\d+$")),
    ("clock tree buffers", re.compile(r"clkbuf_|delaybuf_")),
    ("clock balance buffers", re.compile(r"clkbal_")),
    ("clock dummy loads", re.compile(r"clkload\d+$")),
]

INSTANCE = re.compile(r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(")
MODULE = re.compile(r"^module\s+(\\\S+|[A-Za-z_][\w$]*)")


def plain(name):
    return name[1:] if name.startswith("\\") else name


def read_modules(path):
    modules = {}
    current = None
    try:
        netlist = open(path)
    except OSError as error:
        sys.exit(f"COUNT FAIL {error}")
    with netlist:
        for line in netlist:
            found = MODULE.match(line)
            if found:
                current = plain(found.group(1))
                modules[current] = []
                continue
            if line.startswith("endmodule"):
                current = None
                continue
            if current is None:
                continue
            found = INSTANCE.match(line)
            if found and found.group(1) not in ("module", "input", "output", "inout", "wire", "assign"):
                modules[current].append((plain(found.group(1)), plain(found.group(2))))
    if not modules:
        sys.exit(f"COUNT FAIL no module in {path}")
    return modules


def unit_of(path):
    best = None
    for row, prefixes in UNITS:
        for prefix in prefixes:
            if prefix == "":
                if best is None:
                    best = (row, 0)
            elif path == prefix or path.startswith(prefix + "/"):
                if best is None or len(prefix) > best[1]:
                    best = (row, len(prefix))
    return best[0]


# cells below each instance path of the hierarchical netlist, without the macros
def synthesized(path, top):
    modules = read_modules(path)
    if top not in modules:
        sys.exit(f"COUNT FAIL {path} has no module {top}")
    cells = {}

    def walk(module, where):
        for master, name in modules[module]:
            if master in modules:
                walk(master, f"{where}/{name}" if where else name)
            elif master not in MACROS:
                cells[where] = cells.get(where, 0) + 1

    walk(top, "")
    return cells


# cells of the flat netlist by the hierarchy prefix of their names, and the cells that the layout added
def routed(path, top):
    modules = read_modules(path)
    if top not in modules:
        sys.exit(f"COUNT FAIL {path} has no module {top}")
    cells = {}
    added = {row: 0 for row, _ in ADDED}
    for master, name in modules[top]:
        if master in MACROS:
            continue
        kind = next((row for row, pattern in ADDED if pattern.match(name)), None)
        if kind:
            added[kind] += 1
            continue
        where = name.replace("\\/", "/").rsplit("/", 1)[0] if "/" in name else ""
        cells[where] = cells.get(where, 0) + 1
    return cells, added


def by_unit(cells):
    rows = {row: 0 for row, _ in UNITS}
    for where, count in cells.items():
        rows[unit_of(where)] += count
    return rows


def main():
    parser = argparse.ArgumentParser(description="cells of the top by unit")
    parser.add_argument("--synth", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--top", default="smu_top")
    parser.add_argument("--expect-synth", type=int, help="total that the synthesized count must give")
    parser.add_argument("--rst", help="write the table here as reStructuredText")
    arguments = parser.parse_args()

    synth_rows = by_unit(synthesized(arguments.synth, arguments.top))
    routed_cells, added = routed(arguments.routed, arguments.top)
    routed_rows = by_unit(routed_cells)
    synth_total = sum(synth_rows.values())
    routed_total = sum(routed_rows.values()) + sum(added.values())

    width = max(len(row) for row, _ in UNITS + ADDED) + 2
    lines = ["=" * width + "  ===========  ========", "unit".ljust(width) + "  synthesized  routed", "=" * width + "  ===========  ========"]
    for row, _ in UNITS:
        lines.append(f"{row.ljust(width)}  {synth_rows[row]:>11,}  {routed_rows[row]:>8,}")
    for row, _ in ADDED:
        lines.append(f"{row.ljust(width)}  {'.':>11}  {added[row]:>8,}")
    lines.append(f"{'total'.ljust(width)}  {synth_total:>11,}  {routed_total:>8,}")
    lines.append(lines[0])
    table = "\n".join(lines) + "\n"
    print(table, end="")
    if arguments.rst:
        with open(arguments.rst, "w") as output:
            output.write(table)

    if arguments.expect_synth is not None and synth_total != arguments.expect_synth:
        print(f"COUNT FAIL {synth_total} synthesized cells counted, {arguments.expect_synth} expected")
        return 1
    if routed_total == 0 or synth_total == 0:
        print("COUNT FAIL a netlist without cells")
        return 1
    print(f"COUNT PASS {synth_total} synthesized, {routed_total} routed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
