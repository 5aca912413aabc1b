import os
import sys
from pathlib import Path

import odb


def open_block(path):
    if not Path(path).is_file():
        sys.exit(f"flat wires: {path} is missing")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    chip = db.getChip()
    if chip is None:
        sys.exit(f"flat wires: {path} holds no design")
    return chip.getBlock()


# A netlist names an escaped net plainly, and the database keeps its brackets or slashes escaped.
def find_net(block, name):
    brackets = name.replace("[", "\\[").replace("]", "\\]")
    for candidate in (name, brackets, name.replace("/", "\\/"), brackets.replace("/", "\\/")):
        net = block.findNet(candidate)
        if net is not None:
            return net
    return None


def plain(name):
    return name.replace("\\", "")


out = Path(os.environ["FLAT_OUT"])
paths = {"top": os.environ.get("FLAT_TOP_DB", ""), "tile": os.environ.get("FLAT_TILE_DB", "")}

# net parts of the crossbar paths, as the SS session found them
parts = set()
data = out / "ss.data"
if not data.is_file():
    sys.exit(f"flat wires: {data} is missing")
for line in data.read_text().splitlines():
    fields = line.split("\t")
    if fields[0] == "xnet":
        parts.update(fields[5:])
if not parts:
    sys.exit(f"flat wires: {data} lists no crossbar net")

blocks = {level: open_block(path) for level, path in paths.items()}
lines = [f"db\t{level}\t{paths[level]}\t{block.getName()}" for level, block in blocks.items()]

# routed length and driver of each part in its own level
for part in sorted(parts):
    level, name = ("tile", part.split("/", 1)[1]) if part.startswith("u_tile") else ("top", part)
    block = blocks[level]
    net = find_net(block, name)
    if net is None:
        lines.append(f"wire\t{part}\t{level}\tmissing")
        continue
    wire = net.getWire()
    length = "unrouted" if wire is None else f"{wire.getLength() / block.getDbUnitsPerMicron():.2f}"
    drivers = [f"{plain(iterm.getInst().getName())}/{iterm.getMTerm().getName()}"
               for iterm in net.getITerms() if iterm.getIoType() == "OUTPUT"]
    drivers += [f"port:{plain(bterm.getName())}" for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
    lines.append(f"wire\t{part}\t{level}\t{length}\t{net.getSigType()}\t{','.join(drivers)}")
lines.append("end")
(out / "wires.data").write_text("\n".join(lines) + "\n")
