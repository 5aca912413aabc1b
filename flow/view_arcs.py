#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path


def arrivals(path):
    if not path.exists():
        sys.exit(f"VIEW ARCS FAIL {path} is missing")
    found = {}
    for line in path.read_text().splitlines():
        clock_slew, load, port, edge, side, arrival, slew = line.split("\t")
        found[(clock_slew, load, port, edge, side)] = float(arrival)
    if not found:
        sys.exit(f"VIEW ARCS FAIL {path} is empty")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=Path, help="folder of CORNER_flat.tsv and CORNER_view.tsv")
    parser.add_argument("--corners", nargs="+", default=["ss", "ff", "tt"])
    parser.add_argument("--kinder", type=float, required=True, help="ps that a view's arrival may be kinder than flat")
    parser.add_argument("--harsher", type=float, required=True, help="ps that an early arrival may be harsher")
    parser.add_argument("--late-harsher", type=float, required=True, help="ps that a late arrival may be harsher")
    parser.add_argument("--text", type=Path, required=True)
    arguments = parser.parse_args()

    # Early arrivals are kinder when the view is later, late ones when it is earlier.
    lines = ["corner  side   kinder  harsher  worst pin"]
    misses = []
    for corner in arguments.corners:
        flat = arrivals(arguments.folder / f"{corner}_flat.tsv")
        view = arrivals(arguments.folder / f"{corner}_view.tsv")
        if set(flat) != set(view):
            sys.exit(f"VIEW ARCS FAIL {corner}: flat and view time different pins or loads")
        for side, sign, name, harsher in (("min", 1, "early", arguments.harsher), ("max", -1, "late", arguments.late_harsher)):
            worst = {"kinder": (0.0, "-"), "harsher": (0.0, "-")}
            for key in sorted(flat):
                if key[4] != side:
                    continue
                kinder = sign * (view[key] - flat[key])
                label = f"{key[2]} {key[3]} at {key[0]} ps and {key[1]} fF"
                if kinder > worst["kinder"][0]:
                    worst["kinder"] = (kinder, label)
                if -kinder > worst["harsher"][0]:
                    worst["harsher"] = (-kinder, label)
                if kinder > arguments.kinder:
                    misses.append(f"{corner.upper()} {name}: {label} is {kinder:.1f} ps kinder in the view")
                elif -kinder > harsher:
                    misses.append(f"{corner.upper()} {name}: {label} is {-kinder:.1f} ps harsher in the view")
            worst_pin = max(worst.values())[1]
            lines.append(f"{corner.upper():6s}  {name:5s}  {worst['kinder'][0]:6.1f}  {worst['harsher'][0]:7.1f}  {worst_pin}")
    arguments.text.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    if misses:
        for miss in misses[:10]:
            print(miss)
        sys.exit(f"VIEW ARCS FAIL {len(misses)} arrivals beyond {arguments.kinder} ps kinder, or harsher than "
                 f"{arguments.harsher} ps early and {arguments.late_harsher} ps late")
    print("VIEW ARCS PASS")


if __name__ == "__main__":
    main()
