#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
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


def commit(checkout):
    head = subprocess.run(["git", "-C", checkout, "rev-parse", "--short", "HEAD"], capture_output=True, text=True)
    if head.returncode != 0:
        return None
    changed = subprocess.run(["git", "-C", checkout, "status", "--porcelain", "--untracked-files=no"],
                             capture_output=True, text=True)
    return head.stdout.strip() + ("-changed" if changed.stdout.strip() else "")


# the level's verdict and the hashes of the files that its run read
def verdict(signoff, level):
    path = os.path.join(signoff, level, "report.json")
    try:
        with open(path) as report:
            data = json.load(report)
        return data["verdict"], data.get("inputs", {})
    except (OSError, ValueError, KeyError) as error:
        print(f"HANDOFF FAIL no verdict for {level} in {path}: {error}")
        return None, {}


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
    revision = commit(checkout)
    if revision is None:
        print(f"HANDOFF FAIL {checkout} is no git checkout")
        failed = True
    levels = {}
    for level in sorted({view[0] for view in VIEWS}):
        levels[level] = verdict(arguments.signoff, level)
        failed |= levels[level][0] is None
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
    if failed:
        print("HANDOFF FAIL nothing copied")
        return 1

    if os.path.isdir(arguments.out):
        shutil.rmtree(arguments.out)
    os.makedirs(arguments.out)
    log = os.path.join(arguments.out, "handoff.log")
    recorded = {}
    for status, inputs in levels.values():
        for key, value in inputs.items():
            recorded.setdefault(key, value)

    rows = []
    for level, name, source, path, origin in plan:
        target = os.path.join(arguments.out, name)
        if path is not None:
            shutil.copy2(path, target)
        elif not derive(name, arguments.flow, arguments.out, checkout, log):
            failed = True
            continue
        digest = sha256(target)

        # a written view counts as signed when sign-off read the database that it comes from
        read = DERIVED[name][0] if path is None else source
        known = next((value for key, value in recorded.items() if key == read or key.endswith("/" + read)), None)
        if known is not None and path is None:
            digest_read = sha256(os.path.join(arguments.flow, read))
        else:
            digest_read = digest
        signed = "." if known is None else ("yes" if known == digest_read else "no")
        rows.append((name, os.path.getsize(target), digest, revision, level, levels[level][0], signed, origin))

    header = ("file", "bytes", "sha256", "commit", "level", "verdict", "signed", "source")
    widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header))]
    with open(os.path.join(arguments.out, "MANIFEST"), "w") as manifest:
        for row in [header] + rows:
            manifest.write("  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip() + "\n")

    if failed:
        print(f"HANDOFF FAIL {arguments.out} is incomplete")
        return 1
    for row in rows:
        if row[6] == "no":
            print(f"HANDOFF NOTE {row[0]} differs from the file that sign-off of {row[4]} read")
    print(f"HANDOFF PASS {len(rows)} files in {arguments.out}, commit {revision}, "
          + ", ".join(f"{level} {status}" for level, (status, _) in levels.items()))
    return 0


if __name__ == "__main__":
    sys.exit(main())
