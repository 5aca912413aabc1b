#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys

# (level, file in the hand-off, source folder, source file); the folder is flow, signoff or the checkout,
# and a view without a source file is always written from the routed database
VIEWS = [
    ("smu_tile", "smu_tile.gds", "flow", "tile/smu_tile.gds"),
    ("smu_tile", "smu_tile.lef", "flow", "tile/smu_tile.lef"),
    ("smu_tile", "smu_tile.v", "flow", "tile/final.v"),
    ("smu_tile", "smu_tile_physical.v", "flow", None),
    ("smu_tile", "smu_tile_ss.lib", "flow", "tile/smu_tile_ss.lib"),
    ("smu_tile", "smu_tile_ff.lib", "flow", "tile/smu_tile_ff.lib"),
    ("smu_tile", "smu_tile_tt.lib", "flow", "tile/smu_tile_tt.lib"),
    ("smu_tile", "smu_tile_func.sdc", "checkout", "constraints/smu_tile_func.sdc"),
    ("smu_tile", "smu_tile_shift.sdc", "checkout", "constraints/smu_tile_shift.sdc"),
    ("smu_top", "smu_top.gds", "flow", "top/smu_top.gds"),
    ("smu_top", "smu_top.lef", "flow", "top/smu_top.lef"),
    ("smu_top", "smu_top.v", "flow", "top/final.v"),
    ("smu_top", "smu_top_physical.v", "flow", None),
    ("smu_top", "smu_top_func.sdc", "checkout", "constraints/smu_top_func.sdc"),
    ("smu_top", "smu_top_shift.sdc", "checkout", "constraints/smu_top_shift.sdc"),
    ("smu_top", "smu_top_ss.spef", "signoff", "smu_top/parasitics/SS.spef"),
    ("smu_top", "smu_top_ff.spef", "signoff", "smu_top/parasitics/FF.spef"),
    ("smu_top", "smu_top_tt.spef", "signoff", "smu_top/parasitics/TT.spef"),
]

FOLDERS = {"smu_tile": "tile", "smu_top": "top"}

# views made here from the routed database when the build has no file of them
DERIVED = {
    "smu_tile_physical.v": ("tile/final.odb", "flow/physical_netlist.tcl", "NETLIST"),
    "smu_top_physical.v": ("top/final.odb", "flow/physical_netlist.tcl", "NETLIST"),
    "smu_top.lef": ("top/final.odb", "flow/top_abstract.tcl", "ABSTRACT"),
}


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# commit of the level's build, as its finish stage recorded it
def build_commit(flow, level):
    path = os.path.join(flow, FOLDERS[level], "finish.commit")
    try:
        with open(path) as record:
            text = record.read().strip()
    except OSError as error:
        print(f"HANDOFF FAIL no build commit for {level}: {error}")
        return None
    if not re.fullmatch(r"[0-9a-f]{7,40}(-changed)?", text):
        print(f"HANDOFF FAIL no build commit for {level} in {path}: {text!r}")
        return None
    return text


# the level's verdict and the hashes of the files that its run read
def verdict(signoff, level):
    path = os.path.join(signoff, level, "report.json")
    try:
        with open(path) as report:
            data = json.load(report)
        status = data["verdict"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"HANDOFF FAIL no verdict for {level} in {path}: {error}")
        return None, {}
    if status != "PASS":
        print(f"HANDOFF FAIL verdict for {level} is {status} in {path}, not PASS")
        status = None
    inputs = data.get("inputs")
    if not isinstance(inputs, dict) or not inputs:
        print(f"HANDOFF FAIL sign-off of {level} in {path} names no file that it read")
        return None, {}
    return status, inputs


def derive(name, flow, out, checkout, log):
    database, script, kind = DERIVED[name]
    target = os.path.join(out, name)
    environment = dict(os.environ)
    if kind == "NETLIST":
        environment.update(NETLIST_DB=os.path.join(flow, database), NETLIST_OUT=target)
    else:
        environment.update(ABSTRACT_DB=os.path.join(flow, database), ABSTRACT_LEF=target)
    with open(log, "a") as output:
        run = subprocess.run(["openroad", "-no_init", "-threads", "4", "-exit", os.path.join(checkout, script)],
                             env=environment, stdout=output, stderr=subprocess.STDOUT)
    if run.returncode != 0 or not os.path.exists(target):
        print(f"HANDOFF FAIL {script} did not write {name}, see {log}")
        return False
    return True


def main():
    parser = argparse.ArgumentParser(description="hand-off views of both levels with their manifest")
    parser.add_argument("--flow", required=True, help="the build's flow folder")
    parser.add_argument("--signoff", required=True, help="the build's sign-off folder")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    checkout = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    folders = {"flow": arguments.flow, "signoff": arguments.signoff, "checkout": checkout}

    # everything is looked up before anything is copied
    failed = False
    levels = {}
    commits = {}
    for level in FOLDERS:
        levels[level] = verdict(arguments.signoff, level)
        commits[level] = build_commit(arguments.flow, level)
        failed |= levels[level][0] is None or commits[level] is None
    plan = []
    for level, name, folder, source in VIEWS:
        path = os.path.join(folders[folder], source) if source else None
        if path and os.path.exists(path):
            plan.append((level, name, source, path, os.path.join(folder, source)))
        elif name in DERIVED and os.path.exists(os.path.join(arguments.flow, DERIVED[name][0])):
            plan.append((level, name, source, None, "written from flow/" + DERIVED[name][0]))
        else:
            print(f"HANDOFF FAIL missing {path or os.path.join(arguments.flow, DERIVED[name][0])}")
            failed = True

    # files that sign-off read
    # A view written here counts as signed when sign-off read the database that it comes from.
    signed = {}
    for level, name, source, path, origin in plan:
        read = DERIVED[name][0] if path is None else source
        known = [(reader, key, value) for reader, (status, inputs) in levels.items() for key, value in inputs.items()
                 if key == read or key.endswith("/" + read)]
        if not known:
            signed[name] = "."
            continue
        digest = sha256(path if path is not None else os.path.join(arguments.flow, read))
        signed[name] = "yes"
        for reader, key, value in known:
            if value != digest:
                label = name if path is not None else f"{name} (from {read})"
                print(f"HANDOFF FAIL {label} differs from the file that sign-off of {reader} read as {key}")
                signed[name] = "no"
                failed = True
    for level in FOLDERS:
        if levels[level][1] and not any(signed.get(name) == "yes" for owner, name, *_ in plan if owner == level):
            print(f"HANDOFF FAIL sign-off read none of the {level} views, so none of them is signed")
            failed = True
    if failed:
        print("HANDOFF FAIL nothing copied")
        return 1

    if os.path.isdir(arguments.out):
        shutil.rmtree(arguments.out)
    os.makedirs(arguments.out)
    log = os.path.join(arguments.out, "handoff.log")

    rows = []
    for level, name, source, path, origin in plan:
        target = os.path.join(arguments.out, name)
        if path is not None:
            shutil.copy2(path, target)
        elif not derive(name, arguments.flow, arguments.out, checkout, log):
            failed = True
            continue
        rows.append((name, os.path.getsize(target), sha256(target), commits[level], level, levels[level][0],
                     signed[name], origin))

    header = ("file", "bytes", "sha256", "commit", "level", "verdict", "signed", "source")
    widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header))]
    with open(os.path.join(arguments.out, "MANIFEST"), "w") as manifest:
        for row in [header] + rows:
            manifest.write("  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip() + "\n")

    if failed:
        print(f"HANDOFF FAIL {arguments.out} is incomplete")
        return 1
    if len(set(commits.values())) == 1:
        built = f"commit {commits['smu_top']}"
    else:
        built = "commits " + ", ".join(f"{level} {commit}" for level, commit in commits.items())
    print(f"HANDOFF PASS {len(rows)} files in {arguments.out}, {built}, "
          + ", ".join(f"{level} {status}" for level, (status, _) in levels.items()))
    return 0


if __name__ == "__main__":
    sys.exit(main())
