"""Write a copy of a stitched database with one scan connection broken, for the chain check to fail on.

Run with: openroad -python -exit tools/break_scan_chain.py DB OUT.odb --mode si|lockup
Prints the line EXPECT TEXT, where TEXT must stand in a FAIL line of the check on OUT.odb.
"""

import argparse
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("database")
parser.add_argument("output")
parser.add_argument("--mode", choices=("si", "lockup"), required=True)
args = parser.parse_args(sys.argv[1:])

db = odb.dbDatabase.create()
if odb.read_db(db, args.database) is None:
    sys.exit(f"FAIL cannot read {args.database}")
block = db.getChip().getBlock()
insts = sorted(block.getInsts(), key=lambda inst: inst.getName())

if args.mode == "si":
    # The first flop by name, outside the through-bus band, that takes its scan input straight from another flop goes back to a tie
    for inst in insts:
        if not inst.getMaster().getName().startswith("SDF") or inst.isDoNotTouch():
            continue
        driver = inst.findITerm("SI").getNet().getFirstOutput()
        if driver is not None and driver.getInst().getMaster().getName().startswith("SDF"):
            break
    else:
        sys.exit("FAIL no flop takes its scan input from another flop")
    launch = driver.getInst().getName()
    tie = odb.dbInst.create(block, db.findMaster("TIELOx1_ASAP7_75t_L"), "broken_scan_tie")
    net = odb.dbNet.create(block, "broken_scan_tie")
    tie.findITerm("L").connect(net)
    inst.findITerm("SI").disconnect()
    inst.findITerm("SI").connect(net)
    print(f"cut the scan input of {inst.getName()} from {launch}")
    print(f"EXPECT after {launch} reaches 0 scan inputs")
else:
    # The first lockup latch by name is taken out and its receiving flop fed straight from the launching one
    lockups = [inst for inst in insts if inst.getMaster().getName().startswith("DLL")]
    if not lockups:
        sys.exit("FAIL no lockup latch to take out")
    lockup = lockups[0]
    name = lockup.getName()
    feed = lockup.findITerm("D").getNet()
    launch = feed.getFirstOutput().getInst().getName()
    receivers = [iterm for iterm in lockup.findITerm("Q").getNet().getITerms() if iterm.isInputSignal()]
    odb.dbNet.destroy(lockup.findITerm("Q").getNet())
    odb.dbInst.destroy(lockup)
    for iterm in receivers:
        iterm.connect(feed)
    print(f"took out {name}, which followed {launch}")
    print(f"EXPECT 0 lockup latches, expected 1, from {launch} (")

odb.write_db(db, args.output)
