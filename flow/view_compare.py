#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

# the scan ports are compared in shift mode, where their paths are active, and the rest in function mode
GROUPS = (("op_*", "op_", "func"), ("cfg_temp", "cfg_temp", "func"), ("rst_n", "rst_n", "func"),
          ("res_*", "res_", "func"), ("scan_*", "scan_", "shift"))
CHECKS = (("SS", "setup"), ("FF", "hold"), ("SS", "hold"), ("FF", "setup"))


def read_slacks(path):
    if not path.is_file():
        raise ValueError(f"{path} is missing")
    lines = path.read_text().splitlines()
    if not lines or lines[-1] != "end":
        raise ValueError(f"{path} is incomplete, so its sta session did not finish")
    slacks = {}
    for line in lines[:-1]:
        tile, pin, direction, check, slack = line.split("\t")
        slacks[(tile, pin, check)] = float(slack)
    return slacks


def group_of(pin, constraints):
    for name, prefix, mode in GROUPS:
        if pin.startswith(prefix) and mode == constraints:
            return name
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=Path, help="folder of CORNER_CONSTRAINTS_MODE.tsv, such as ss_func_flat.tsv")
    parser.add_argument("--kinder", type=float, required=True, help="ps by which the view may read more slack than flat timing")
    parser.add_argument("--harsher", type=float, required=True, help="ps by which the view may read less slack than flat timing")
    parser.add_argument("--text", type=Path, required=True)
    arguments = parser.parse_args()

    try:
        data = {(corner, constraints, mode): read_slacks(arguments.folder / f"{corner.lower()}_{constraints}_{mode}.tsv")
                for corner in ("SS", "FF") for constraints in ("func", "shift") for mode in ("flat", "view")}
    except ValueError as error:
        print(f"VIEW COMPARE FAIL {error}")
        return 1

    lines = ["Tile views against flat timing, slack through each tile pin (view minus flat, ps; positive is kinder)",
             f"tolerance: at most {arguments.kinder:.1f} ps kinder and {arguments.harsher:.1f} ps harsher",
             "",
             f"{'corner':<7}{'check':<7}{'group':<10}{'pins':>6}{'kinder':>9}{'harsher':>9}  worst pin"]
    misses = []
    for corner, check in CHECKS:
        for name, _, constraints in GROUPS:
            flat = {key[:2]: value for key, value in data[(corner, constraints, "flat")].items()
                    if key[2] == check and group_of(key[1], constraints) == name}
            view = {key[:2]: value for key, value in data[(corner, constraints, "view")].items()
                    if key[2] == check and group_of(key[1], constraints) == name}
            for only, other, where in ((flat, view, "flat timing"), (view, flat, "the view")):
                for key in sorted(set(only) - set(other)):
                    misses.append(f"{'/'.join(key)} {check} at {corner} is timed only in {where}")
            pins = sorted(set(flat) & set(view))
            if not pins:
                lines.append(f"{corner:<7}{check:<7}{name:<10}{0:>6}  no timed pin")
                continue
            differences = {key: view[key] - flat[key] for key in pins}
            kindest = max(pins, key=lambda key: differences[key])
            harshest = min(pins, key=lambda key: differences[key])
            kinder = max(differences[kindest], 0.0)
            harsher = max(-differences[harshest], 0.0)
            worst = kindest if kinder >= harsher else harshest
            lines.append(f"{corner:<7}{check:<7}{name:<10}{len(pins):>6}{kinder:>9.1f}{harsher:>9.1f}  "
                         f"{'/'.join(worst)} flat {flat[worst]:.1f} view {view[worst]:.1f}")
            if kinder > arguments.kinder:
                misses.append(f"{name} {check} at {corner}: {'/'.join(kindest)} is {kinder:.1f} ps kinder in the view")
            if harsher > arguments.harsher:
                misses.append(f"{name} {check} at {corner}: {'/'.join(harshest)} is {harsher:.1f} ps harsher in the view")

    lines.append("")
    lines.extend(misses)
    lines.append(f"VIEW COMPARE FAIL {len(misses)} misses" if misses else "VIEW COMPARE PASS")
    arguments.text.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
