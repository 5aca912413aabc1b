#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

SKEW_TARGET_PS = 100.0
TREE_SINKS = 200
TILES = [f"u_tile{index}" for index in range(8)]
BANKS = [f"u_bank{index}" for index in range(8)]
GROUPS = {"top": "top registers", "sram": "SRAM clock pins", "tile": "tile registers"}


def read_corner(path):
    if not path.is_file():
        raise ValueError(f"{path} is missing")
    lines = [line.split("\t") for line in path.read_text().splitlines() if line]
    if not lines or lines[-1] != ["end"]:
        raise ValueError(f"{path} is incomplete, so its sta session did not finish")
    corner = {"crossbar": {}, "xnet": {}, "read": {}, "inputs": {}, "clock": {}, "design": {}, "group": {},
              "netlist": {}}
    for fields in lines[:-1]:
        kind = fields[0]
        if kind in ("corner", "clocks", "extra_sdc", "clock_net"):
            corner[kind] = fields[1]
        elif kind == "parasitics":
            corner[kind] = fields[1:]
        elif kind == "netlist":
            corner["netlist"][fields[1]] = fields[2]
        elif kind == "design":
            corner["design"][fields[1]] = (float(fields[2]), fields[3], fields[4])
        elif kind == "group":
            corner["group"][fields[1], fields[2]] = (float(fields[3]), fields[4], fields[5])
        elif kind in ("crossbar", "read"):
            corner[kind][fields[1], fields[2]] = (float(fields[3]), int(fields[4]), fields[5:])
        elif kind == "xnet":
            corner["xnet"][fields[1]] = (float(fields[2]), float(fields[3]), fields[4].split(","), fields[5:])
        elif kind == "inputs":
            corner["inputs"][fields[1]] = (float(fields[3]), fields[4])
        elif kind == "clock":
            corner["clock"][fields[1]] = (int(fields[2]), float(fields[3]), float(fields[4]))
    for kind in ("clocks", "parasitics", "clock_net"):
        if kind not in corner:
            raise ValueError(f"{path} has no {kind} line")
    for check in ("setup", "hold"):
        if check not in corner["design"]:
            raise ValueError(f"{path} has no worst {check} path of the design")
        if not any(key[0] == check for key in corner["group"]):
            raise ValueError(f"{path} lists no path group with {check} paths")
    for tile in TILES:
        for check in ("setup", "hold"):
            if (tile, check) not in corner["crossbar"]:
                raise ValueError(f"{path} has no {check} paths for {tile}")
    return corner


def read_wires(path):
    if not path.is_file():
        raise ValueError(f"{path} is missing")
    lines = [line.split("\t") for line in path.read_text().splitlines() if line]
    if not lines or lines[-1] != ["end"]:
        raise ValueError(f"{path} is incomplete, so its openroad session did not finish")
    databases = {}
    wires = {}
    for fields in lines[:-1]:
        if fields[0] == "db":
            databases[fields[1]] = fields[2]
        elif fields[0] == "wire":
            wires[fields[1]] = fields[2:]
    return databases, wires


# routed length of a crossbar net, summed over its parts in the top and tile databases
def net_length(driver, parts, wires):
    total = 0.0
    for part in parts:
        if part not in wires:
            return None, f"{part} has no entry in the wire data"
        level, length, *rest = wires[part]
        if length in ("missing", "unrouted"):
            return None, f"{part} is {length} in the {level} database"
        signal, drivers = rest[0], rest[1].split(",") if rest[1] else []
        if signal != "SIGNAL":
            return None, f"{part} is a {signal} net in the {level} database"
        inner = driver.split("/", 1)[1] if driver.startswith(part.split("/")[0] + "/") else None
        expected = driver if level == "top" else inner
        if expected not in drivers and not (level == "tile" and inner is None and any(
                name.startswith("port:") for name in drivers)):
            return None, f"{part} is driven by {','.join(drivers) or 'nothing'} in the {level} database, not {driver}"
        total += float(length)
    return total, ""


def sram_mark(pin):
    return " (estimate)" if "/u_sram/" in pin else ""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ss", type=Path, required=True)
    parser.add_argument("--ff", type=Path, required=True)
    parser.add_argument("--wires", type=Path, required=True)
    parser.add_argument("--rst", type=Path, required=True)
    parser.add_argument("--text", type=Path, required=True)
    arguments = parser.parse_args()

    try:
        ss = read_corner(arguments.ss)
        ff = read_corner(arguments.ff)
        databases, wires = read_wires(arguments.wires)
    except (ValueError, IndexError) as error:
        print(f"FLAT FAIL {error}")
        return 2
    if ss.get("corner") != "SS" or ff.get("corner") != "FF":
        print(f"FLAT FAIL the data files hold corners {ss.get('corner')} and {ff.get('corner')}, not SS and FF")
        return 2
    if ss["netlist"] != ff["netlist"] or ss.get("clocks") != ff.get("clocks"):
        print("FLAT FAIL the two corners were timed on different netlists or clocks")
        return 2
    corners = {"SS": ss, "FF": ff}
    failures = []
    lines = []

    # inputs and conditions
    lines.append("Flat timing of smu_top in function mode, with u_tile0 to u_tile7 linked as smu_tile modules.")
    lines.append(f"Top netlist: {ss['netlist']['top']}")
    lines.append(f"Tile netlist: {ss['netlist']['tile']}")
    for name, corner in corners.items():
        parasitics = corner["parasitics"]
        if parasitics[0] == "none":
            lines.append(f"{name}: no SPEF, so the timing is wire-load-free (pin capacitance only, no wire delay).")
        else:
            lines.append(f"{name}: SPEF {parasitics[4]} on the top and {parasitics[5]} on every tile, with "
                         f"{parasitics[1]} loaded drivers unannotated ({parasitics[2]} drivers in all, "
                         f"{parasitics[3]} partially annotated).")
        if "extra_sdc" in corner:
            lines.append(f"{name}: extra constraints from {corner['extra_sdc']}.")
    clocks = ss["clocks"]
    tree = max(int(ss["clock_net"]), int(ff["clock_net"]))
    lines.append(f"Clocks are {clocks}. The widest clock net drives {tree} register clock pins.")
    if tree > TREE_SINKS and clocks == "propagated":
        lines.append("The netlists have no clock tree, so with propagated clocks every slack and clock figure "
                     "below is meaningless.")
    if tree > TREE_SINKS:
        failures.append(f"no clock tree, the widest clock net drives {tree} register clock pins, over {TREE_SINKS}")
    lines.append("")

    # whole design
    lines.append("Whole design          SS (ps)     FF (ps)")
    for check in ("setup", "hold"):
        values = [corner["design"][check] for corner in corners.values()]
        lines.append(f"worst {check:<15} " + "  ".join(f"{value[0]:>10.1f}" for value in values))
    for name, corner in corners.items():
        for check in ("setup", "hold"):
            slack, start, end = corner["design"][check]
            lines.append(f"  {name} {check}: {start} to {end}{sram_mark(start + ' ' + end)}")
    lines.append("")

    # worst path of each path group
    checks = [("setup", "SS"), ("setup", "FF"), ("hold", "SS"), ("hold", "FF")]
    groups = sorted({group for corner in corners.values() for _, group in corner["group"]})
    width = max(len(group) for group in groups) + 2
    lines.append(f"{'Path group':<{width}} " + " ".join(f"{check + ' ' + name:>10}" for check, name in checks))
    for group in groups:
        cells = [corners[name]["group"].get((check, group)) for check, name in checks]
        lines.append(f"{group:<{width}} " + " ".join(f"{cell[0]:>10.1f}" if cell else f"{'.':>10}" for cell in cells))
    lines.append("")
    for check, name in checks:
        corner = corners[name]
        missed = False
        for group in groups:
            if (check, group) not in corner["group"]:
                continue
            slack, start, end = corner["group"][check, group]
            if slack < 0:
                missed = True
                failures.append(f"path group {group} {check} at {name} misses by {-slack:.1f} ps, "
                                f"{start} to {end}{sram_mark(start + ' ' + end)}")
        slack, start, end = corner["design"][check]
        if slack < 0 and not missed:
            failures.append(f"design {check} at {name} misses by {-slack:.1f} ps, "
                            f"{start} to {end}{sram_mark(start + ' ' + end)}")

    # crossbar nets with their routed length
    lengths = {}
    unrouted = []
    if set(ss["xnet"]) != set(ff["xnet"]):
        failures.append("the two corners found different crossbar nets")
    for driver, (wire, total, tiles, parts) in ss["xnet"].items():
        length, reason = net_length(driver, parts, wires)
        if length is None:
            unrouted.append(f"crossbar net of {driver} to {','.join(tiles)}: {reason}")
        else:
            lengths[driver] = length
    if unrouted:
        failures.append(f"{len(unrouted)} crossbar nets have no routed length, first {unrouted[0]}")
    longest = {}
    for tile in TILES:
        candidates = [driver for driver, entry in ss["xnet"].items() if tile in entry[2] and driver in lengths]
        if not candidates:
            failures.append(f"{tile} has no routed crossbar net")
            continue
        longest[tile] = max(candidates, key=lambda driver: lengths[driver])

    # crossbar table
    worst_setup = min(TILES, key=lambda tile: ss["crossbar"][tile, "setup"][0])
    worst_hold = min(TILES, key=lambda tile: ff["crossbar"][tile, "hold"][0])
    rows = []
    misses = []
    slack_failures = set()
    for tile in TILES:
        marks = [check for check, worst in (("setup", worst_setup), ("hold", worst_hold)) if tile == worst]
        row = {"tile": tile, "paths": ss["crossbar"][tile, "setup"][1], "worst": ", ".join(marks), "slack": {}}
        for name, corner in corners.items():
            for check in ("setup", "hold"):
                slack, _, (start, _) = corner["crossbar"][tile, check]
                row["slack"][check, name] = (slack, start.split("/")[0])
                if slack < 0:
                    misses.append((slack, f"{tile} {check} at {name}"))
                    failures.append(f"{tile} crossbar {check} at {name} misses by {-slack:.1f} ps")
                    slack_failures.add(failures[-1])
        driver = longest.get(tile)
        if driver is not None:
            parts = ss["xnet"][driver][3]
            row.update({
                "driver": driver,
                "length": lengths[driver],
                "capacitance": (ss["xnet"][driver][0], ff["xnet"].get(driver, (float("nan"),))[0]),
                "net": next((part for part in parts if wires[part][0] == "top"), parts[0]),
                "shared": len(ss["xnet"][driver][2]),
            })
        rows.append(row)

    lines.append("Crossbar cycle (E4), bank read registers to the tile input registers, slack (ps) and source bank")
    lines.append(f"{'tile':<8} " + " ".join(f"{check + ' ' + name:>17}" for check, name in checks) + f" {'paths':>6} worst")
    for row in rows:
        cells = [f"{row['slack'][key][0]:>8.1f} {row['slack'][key][1]:<8}" for key in checks]
        lines.append(f"{row['tile']:<8} " + " ".join(cells) + f" {row['paths']:>6} {row['worst']}")
    lines.append("The crossbar cycle starts at the bank read registers, so the SRAM clock-to-output lies in the E2 "
                 "cycle below and on none of these paths.")
    lines.append("")
    lines.append("Longest routed data net on each tile's crossbar paths")
    lines.append(f"{'tile':<8} {'um':>8} {'fF SS':>7} {'fF FF':>7}  {'driver':<28} {'net':<22} tiles")
    for row in rows:
        if "driver" in row:
            lines.append(f"{row['tile']:<8} {row['length']:>8.2f} {row['capacitance'][0]:>7.2f} "
                         f"{row['capacitance'][1]:>7.2f}  {row['driver']:<28} {row['net']:<22} {row['shared']}")
    lines.append(f"{len(lengths)} data nets on the crossbar paths, with their routed wire from {databases.get('top')} "
                 f"(top) and {databases.get('tile')} (tile parts), and wire capacitance from the SPEF. A net that "
                 f"enters a tile counts its wire in both levels. Clock nets are on none of these paths.")
    lines.append("")

    # any source into the tile inputs
    lines.append("Worst setup into each tile's op_* pins from any register (SS)")
    for tile in TILES:
        slack, start = ss["inputs"][tile]
        lines.append(f"{tile:<8} {slack:>9.1f}  {start}")
    lines.append("")

    # SRAM read
    lines.append("SRAM read (E2) into the bank read registers, estimates from the typical-only SRAM model")
    lines.append(f"{'bank':<8} {'setup SS':>9} {'hold FF':>8}")
    for bank in BANKS:
        setup = ss["read"].get((bank, "setup"))
        hold = ff["read"].get((bank, "hold"))
        if setup is None or hold is None:
            failures.append(f"{bank} has no SRAM read path")
            continue
        lines.append(f"{bank:<8} {setup[0]:>9.1f} {hold[0]:>8.1f}")
    lines.append("")

    # clock arrival
    skew = {}
    if clocks == "propagated":
        lines.append("Clock arrival of clk, propagated latency (ps)")
        lines.append(f"{'group':<32} {'pins':>6} {'SS min':>8} {'SS max':>8} {'FF min':>8} {'FF max':>8}")
        for group, label in GROUPS.items():
            if group == "sram":
                label += " (estimate)"
            values = [corner["clock"][group] for corner in corners.values()]
            lines.append(f"{label:<32} {values[0][0]:>6} {values[0][1]:>8.1f} {values[0][2]:>8.1f} "
                         f"{values[1][1]:>8.1f} {values[1][2]:>8.1f}")
        for name, corner in corners.items():
            low = min(value[1] for value in corner["clock"].values())
            high = max(value[2] for value in corner["clock"].values())
            skew[name] = high - low
            lines.append(f"spread at {name}: {skew[name]:.1f} ps against {SKEW_TARGET_PS:.0f} ps")
            if skew[name] > SKEW_TARGET_PS:
                failures.append(f"clock spread at {name} is {skew[name]:.1f} ps, over {SKEW_TARGET_PS:.0f} ps")
    else:
        lines.append("Clock arrival of clk: not measured, because the clocks are ideal.")
        failures.append("clock spread not measured with ideal clocks")
    lines.append("")

    if failures:
        lines.append("Misses")
        lines += [f"  {failure}" for failure in failures]
        lines.append("")
    summary = []
    if misses:
        slack, where = min(misses)
        summary.append(f"{len(misses)} crossbar entries miss, worst {where} {slack:.1f} ps")
    summary += [failure for failure in failures if failure not in slack_failures]
    verdict = "FLAT PASS" if not failures else "FLAT FAIL " + "; ".join(summary)
    lines.append(verdict)
    text = "\n".join(lines) + "\n"
    arguments.text.write_text(text)

    # reStructuredText table
    basis = "without SPEF" if ss["parasitics"][0] == "none" else "with extracted parasitics"
    table = [
        f".. list-table:: Crossbar paths from the bank read registers to the tile input registers, "
        f"timed {basis} and with {clocks} clocks",
        "   :header-rows: 1",
        "",
        "   * - Tile",
    ]
    table += [f"     - {check.capitalize()} slack at {name} (ps)" for check, name in checks]
    table += ["     - Longest net (um)", "     - Net capacitance (fF)", "     - Net driver", "     - Worst"]
    for row in rows:
        table.append(f"   * - ``{row['tile']}``")
        table += [f"     - {row['slack'][key][0]:.1f} from ``{row['slack'][key][1]}``" for key in checks]
        if "driver" in row:
            capacitance = row["capacitance"]
            figure = f"{capacitance[0]:.2f}" if capacitance[0] == capacitance[1] else \
                f"{capacitance[0]:.2f} at SS, {capacitance[1]:.2f} at FF"
            table += [f"     - {row['length']:.1f}", f"     - {figure}", f"     - ``{row['driver']}``"]
        else:
            table += ["     - none", "     - none", "     - none"]
        table.append(f"     - {row['worst']}".rstrip())
    table += ["", "The crossbar cycle starts at the bank read registers, so the SRAM clock-to-output is on none of "
                  "these paths. The longest net is the longest routed data net on the tile's crossbar paths, with its "
                  "wire read from the routed databases (in both levels where it enters the tile) and its wire "
                  "capacitance from the SPEF. Clock nets lie on none of these paths."]
    if skew:
        spread = ", ".join(f"{value:.1f} ps at {name}" for name, value in skew.items())
        table += ["", f"The clock spread over the top registers, the SRAM clock pins and the tile registers is "
                      f"{spread}, against {SKEW_TARGET_PS:.0f} ps. The SRAM clock pins rest on the typical-only "
                      f"SRAM model, so the spread is an estimate."]
    if tree > 200 and clocks == "propagated":
        table += ["", "The netlists have no clock tree, so with propagated clocks these figures are meaningless."]
    elif clocks == "ideal":
        table += ["", "The clocks are ideal, so the clock spread is not measured."]
    table += ["", verdict]
    arguments.rst.write_text("\n".join(table) + "\n")

    print(text, end="")
    return 0 if not failures else 1


if __name__ == "__main__":
    sys.exit(main())
