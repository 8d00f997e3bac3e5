"""Copies of a database with one planted fault each, for tools/test_own_checks.sh.

Run with: openroad -python -exit -no_init tools/bad_copy.py FAULT DB OUT [options]
"""

import argparse
import fnmatch
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("fault", choices=("sram-on-root", "delay-pin", "delay-root", "slvt", "hold-buffers",
                                      "small-core", "open-clock"))
parser.add_argument("database")
parser.add_argument("output")
parser.add_argument("--pin", help="instance/pin the fault acts on")
parser.add_argument("--clock", help="clock port the fault acts on")
parser.add_argument("--count", type=int, default=1)
parser.add_argument("--master", default="HB4xp67_ASAP7_75t_R")
args = parser.parse_args(sys.argv[1:])

db = odb.dbDatabase.create()
if odb.read_db(db, args.database) is None:
    sys.exit(f"cannot read {args.database}")
block = db.getChip().getBlock()


# A pin by its exact name, or the first in name order that matches a pattern
def find_iterm(text):
    inst_name, pin_name = text.rsplit("/", 1)
    names = [inst_name] if block.findInst(inst_name) else sorted(
        fnmatch.filter([inst.getName() for inst in block.getInsts()], inst_name))
    for name in names:
        inst = block.findInst(name)
        iterm = inst.findITerm(pin_name)
        if iterm is not None and iterm.getNet() is not None:
            # The band's flops and their clock nets are dont_touch, which would stop the edit
            inst.setDoNotTouch(False)
            iterm.getNet().setDoNotTouch(False)
            return iterm
    sys.exit(f"no connected pin {text}")


def clock_net(name):
    bterm = block.findBTerm(name)
    if bterm is None or bterm.getNet() is None:
        sys.exit(f"no clock port {name}")
    return bterm.getNet()


# A chain of delay cells between a net and some of its loads, placed at the first load
def delay_chain(net, loads, count, prefix):
    master = db.findMaster(args.master)
    if master is None:
        sys.exit(f"no master {args.master}")
    x, y = loads[0].getInst().getLocation()
    for index in range(count):
        cell = odb.dbInst.create(block, master, f"{prefix}_{index}")
        cell.setLocation(x, y)
        cell.setPlacementStatus("PLACED")
        cell.findITerm("A").connect(net)
        net = odb.dbNet.create(block, f"{prefix}_net_{index}")
        cell.findITerm("Y").connect(net)
    for iterm in loads:
        # odb refuses to rewire a held cell, such as the ctl_clk root padding
        iterm.getInst().setDoNotTouch(False)
        iterm.disconnect()
        iterm.connect(net)


if args.fault == "sram-on-root":
    # One SRAM clock pin straight on its clock port, ahead of every register
    iterm = find_iterm(args.pin)
    iterm.disconnect()
    iterm.connect(clock_net(args.clock))
elif args.fault == "delay-pin":
    delay_chain(find_iterm(args.pin).getNet(), [find_iterm(args.pin)], args.count, "late_clock")
elif args.fault == "delay-root":
    net = clock_net(args.clock)
    delay_chain(net, list(net.getITerms()), args.count, "root_delay")
elif args.fault == "open-clock":
    find_iterm(args.pin).disconnect()
elif args.fault == "slvt":
    swapped = 0
    for inst in block.getInsts():
        name = inst.getMaster().getName()
        if swapped == args.count or inst.getMaster().getType() != "CORE" or inst.isDoNotTouch():
            continue
        for flavor in ("_R", "_L"):
            twin = db.findMaster(name[: -len(flavor)] + "_SL") if name.endswith(flavor) else None
            if twin is not None:
                inst.swapMaster(twin)
                swapped += 1
                break
    if swapped < args.count:
        sys.exit(f"only {swapped} cells swapped to SLVT")
elif args.fault == "hold-buffers":
    master = db.findMaster(args.master)
    core = block.getCoreArea()
    for index in range(args.count):
        cell = odb.dbInst.create(block, master, f"hold{9000000 + index}")
        cell.setLocation(core.xMin(), core.yMin())
        cell.setPlacementStatus("PLACED")
elif args.fault == "small-core":
    # The core's top half taken away
    core = block.getCoreArea()
    block.setCoreArea(odb.Rect(core.xMin(), core.yMin(), core.xMax(), core.yMin() + core.dy() // 2))

odb.write_db(db, args.output)
print(f"{args.fault} written to {args.output}")
