"""Trace the scan chains of a database from scan_in to scan_out and hold them to the scan targets.

Run with: openroad -python -exit tools/check_scan_chains.py DB [--chains 24] [--balance 0.05]
"""

import argparse
import os
import re
import sys
from collections import Counter

import odb

parser = argparse.ArgumentParser()
parser.add_argument("database")
parser.add_argument("--chains", type=int, default=24)
parser.add_argument("--balance", type=float, default=0.05)
args = parser.parse_args(sys.argv[1:])

CLOCKS = ("core_clk", "ctl_clk", "phy_clk", "mac_clk", "fab_clk")
# Cells that hold repair and port buffering may leave on a scan path
PASS_THROUGH = re.compile(r"^(BUF|HB\d|INV)")
LOCKUP = re.compile(r"^DLL")
FIRST_STAGE = re.compile(r"(^|/)u_\w*sync/stage\\\[0\\\]|(^|/)u_rst_\w+/delay\\\[0\\\]")

failures = []


def fail(message):
    failures.append(message)


if not os.path.isfile(args.database):
    sys.exit(f"FAIL no database {args.database}")
db = odb.dbDatabase.create()
if odb.read_db(db, args.database) is None:
    sys.exit(f"FAIL cannot read {args.database}")
block = db.getChip().getBlock()


# Clock port behind a clock net
domain_cache = {}


def clock_domain(net):
    start = net.getName()
    if start in domain_cache:
        return domain_cache[start]
    inverted = False
    domain = None
    for _ in range(1000):
        inputs = [bterm for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        if inputs:
            port = inputs[0].getName()
            if port not in CLOCKS:
                raise RuntimeError(f"clock net {start} reaches port {port}, which is not a clock")
            domain = port + (" inverted" if inverted else "")
            break
        driver = net.getFirstOutput()
        if driver is None:
            raise RuntimeError(f"clock net {start} has no driver at {net.getName()}")
        inst = driver.getInst()
        master = inst.getMaster().getName()
        if master.startswith("ICG"):
            net = inst.findITerm("CLK").getNet()
        elif PASS_THROUGH.match(master):
            inverted ^= master.startswith("INV")
            net = inst.findITerm("A").getNet()
        else:
            raise RuntimeError(f"clock net {start} passes {inst.getName()} ({master})")
        if net is None:
            raise RuntimeError(f"clock net {start} ends at an open input of {inst.getName()}")
    if domain is None:
        raise RuntimeError(f"clock net {start} did not reach a port in 1000 cells")
    domain_cache[start] = domain
    return domain


def element_domain(inst):
    net = inst.findITerm("CLK").getNet()
    if net is None:
        raise RuntimeError(f"{inst.getName()} has no clock")
    return clock_domain(net)


# Scan successors of a net: flop SI pins, lockup D pins and scan_out ports, through buffers and inverters
def successors(net):
    found = []
    pending = [net]
    seen = set()
    while pending:
        net = pending.pop()
        if net.getId() in seen:
            continue
        seen.add(net.getId())
        for bterm in net.getBTerms():
            if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out["):
                found.append(("port", bterm.getName()))
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            pin = iterm.getMTerm().getName()
            if master.startswith("SDF") and pin == "SI":
                found.append(("flop", inst))
            elif LOCKUP.match(master) and pin == "D":
                found.append(("lockup", inst))
            elif PASS_THROUGH.match(master):
                output = inst.findITerm("Y")
                if output is not None and output.getNet() is not None:
                    pending.append(output.getNet())
    return found


def output_net(inst, pin):
    iterm = inst.findITerm(pin)
    return None if iterm is None else iterm.getNet()


# Trace each chain
scan_flops = {inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("SDF")}
placed = Counter()
chains = []
for index in range(args.chains):
    scan_in = block.findBTerm(f"scan_in[{index}]")
    scan_out = block.findBTerm(f"scan_out[{index}]")
    if scan_in is None or scan_out is None:
        fail(f"chain {index}: port scan_in[{index}] or scan_out[{index}] is missing")
        chains.append(None)
        continue
    elements = []
    net = scan_in.getNet()
    where = f"scan_in[{index}]"
    ended = None
    visited = set()
    while net is not None:
        found = successors(net)
        if len(found) != 1:
            names = ", ".join(item[1] if item[0] == "port" else item[1].getName() for item in found[:4])
            fail(f"chain {index}: net {net.getName()} after {where} reaches {len(found)} scan inputs ({names or 'none'})")
            break
        kind, item = found[0]
        if kind == "port":
            ended = item
            break
        name = item.getName()
        if name in visited:
            fail(f"chain {index}: loops back to {name}")
            break
        visited.add(name)
        try:
            domain = element_domain(item)
        except RuntimeError as error:
            fail(f"chain {index}: {error}")
            break
        elements.append((kind, name, domain))
        where = name
        net = output_net(item, "QN" if kind == "flop" else "Q")
        if net is None:
            fail(f"chain {index}: {name} has an open output")
    if ended is not None and ended != f"scan_out[{index}]":
        fail(f"chain {index}: ends at {ended}")
    chains.append(elements if ended is not None else None)
    for kind, name, _ in elements:
        if kind == "flop":
            placed[name] += 1

# Every scan flop on exactly one chain
for name, count in placed.items():
    if count > 1:
        fail(f"{name} is on {count} chains")
missing = sorted(scan_flops - set(placed))
for name in missing[:10]:
    fail(f"{name} is on no chain")
if len(missing) > 10:
    fail(f"{len(missing)} scan flops in all are on no chain")

# Lockups at each change of domain and nowhere else, and no chain ending on a first stage
rows = []
for index, elements in enumerate(chains):
    if elements is None:
        continue
    flops = [element for element in elements if element[0] == "flop"]
    if not flops:
        fail(f"chain {index}: holds no scan flop")
        continue
    if elements[0][0] != "flop" or elements[-1][0] != "flop":
        fail(f"chain {index}: begins or ends with a lockup latch")
    previous = None
    latches = []
    for kind, name, domain in elements:
        if kind == "lockup":
            latches.append((name, domain))
            continue
        if previous is not None:
            change = previous[2] != domain
            if change and len(latches) != 1:
                fail(f"chain {index}: {len(latches)} lockup latches, expected 1, from {previous[1]} ({previous[2]}) to {name} ({domain})")
            if change and len(latches) == 1 and latches[0][1] != previous[2]:
                fail(f"chain {index}: lockup {latches[0][0]} is on {latches[0][1]}, expected the launching {previous[2]}")
            if not change and latches:
                fail(f"chain {index}: lockup {latches[0][0]} between two {domain} flops")
        previous = (kind, name, domain)
        latches = []
    last = flops[-1][1]
    if FIRST_STAGE.search(last):
        fail(f"chain {index}: ends on synchronizer first stage {last}")
    runs = []
    for _, _, domain in flops:
        if runs and runs[-1][0] == domain:
            runs[-1][1] += 1
        else:
            runs.append([domain, 1])
    lockups = len(elements) - len(flops)
    rows.append((index, len(flops), lockups, ", ".join(f"{domain} {count}" for domain, count in runs)))

# Balance
lengths = [row[1] for row in rows]
if len(rows) != args.chains:
    fail(f"{len(rows)} of {args.chains} chains traced from scan_in to scan_out")
if lengths:
    mean = sum(lengths) / len(lengths)
    spread = (max(lengths) - min(lengths)) / mean
    if spread > args.balance:
        fail(f"chain lengths {min(lengths)} to {max(lengths)} spread {100 * spread:.2f}% of the mean, over {100 * args.balance:.0f}%")

print(f"{'chain':>5} {'flops':>6} {'lockups':>7}  domains")
for index, length, lockups, domains in rows:
    print(f"{index:>5} {length:>6} {lockups:>7}  {domains}")
if lengths:
    print(f"{len(rows)} chains, {sum(lengths)} of {len(scan_flops)} scan flops, {min(lengths)} to {max(lengths)} long,"
          f" spread {100 * spread:.2f}% of the mean, {sum(row[2] for row in rows)} lockup latches")
for message in failures[:40]:
    print("FAIL", message)
if failures:
    print(f"FAIL {len(failures)} problems in the scan chains", flush=True)
    sys.exit(1)
print("PASS scan chains", flush=True)
