#!/usr/bin/env python3
"""Four-state Icarus run of a netlist through reset: every control output must be 0 or 1."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import gate_sim  # noqa: E402

CONTROL_OUTPUTS = ["mac_desc_ready", "mac_rpt_valid", "mac_rpt_last", "axi_awready", "axi_wready",
                   "axi_bvalid", "axi_arready", "axi_rvalid", "irq"]
BENCH = gate_sim.ROOT / "tb/gate/ftm_reset_tb.sv"
CELL_RE = re.compile(r"^\s*(\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);", re.M | re.S)
PIN_RE = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")


def cut_output_flop(netlist, output, work):
    """Copy a flat netlist in which the flop behind one output holds its own value."""
    text = Path(netlist).read_text()
    drivers = {}
    for cell in CELL_RE.finditer(text):
        pins = {pin: net.strip() for pin, net in PIN_RE.findall(cell.group(3))}
        for pin in ("Y", "QN", "Q"):
            if pin in pins:
                drivers[pins[pin]] = (cell, pins)

    # back through buffers and inverters to the flop
    net = output
    while net in drivers:
        cell, pins = drivers[net]
        kind = cell.group(1)
        if kind.startswith(("SDFH", "DFFH")):
            break
        if not kind.startswith(("BUF", "HB", "INV")):
            raise gate_sim.CannotRun(f"{output} is driven by {kind}, not by a flop through buffers")
        net = pins["A"]
    else:
        raise gate_sim.CannotRun(f"no flop found behind {output} (a flat netlist is needed)")

    feedback = pins.get("QN", pins.get("Q"))
    if feedback.startswith("\\"):
        feedback += " "
    body, count = re.subn(r"\.D\s*\((?:[^()]*)\)", lambda match: f".D({feedback})", cell.group(3))
    if count != 1:
        raise gate_sim.CannotRun(f"flop {cell.group(2).strip()} has {count} D pins")
    copy = work / "cut.v"
    copy.write_text(text[:cell.start(3)] + body + text[cell.end(3):])
    gate_sim.log(f"cut copy {copy}: flop {cell.group(2).strip()} behind {output} takes D from "
                 f"its own output {feedback.strip()}")
    return copy


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", default=str(gate_sim.ROOT / "build/flow/results/6_final.v"))
    parser.add_argument("--work", default=str(gate_sim.ROOT / "build/sims/reset"))
    parser.add_argument("--no-reset", action="store_true",
                        help="keep the resets released from time zero (a run that must fail)")
    parser.add_argument("--cut-output", metavar="OUTPUT",
                        help="feed the flop behind this control output from itself (must fail)")
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    netlist = Path(args.netlist)
    if not netlist.exists():
        raise gate_sim.CannotRun(f"no netlist {netlist}")
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)

    if args.cut_output:
        netlist = cut_output_flop(netlist, args.cut_output, work)

    models = gate_sim.build_cell_models(work)
    models += gate_sim.MACRO_MODELS
    netlist, physical = gate_sim.prepare_netlist(netlist, work, models)
    plusargs = ["+no_reset"] if args.no_reset else []
    output, build, simulate = gate_sim.compile_and_run(
        "icarus", "ftm_reset_tb", [BENCH, netlist, physical] + models, work, plusargs,
        args.timeout, 1)

    # every control output printed once, after the bench's END
    lines = output.splitlines()
    if "END" not in lines:
        raise gate_sim.CannotRun("the bench stopped before its END line")
    values = {}
    for line in lines:
        fields = line.split()
        if fields and fields[0] in ("RESET", "TIME", "DATA"):
            gate_sim.log(line)
        if len(fields) == 3 and fields[0] == "CONTROL":
            values[fields[1]] = fields[2]
    missing = [name for name in CONTROL_OUTPUTS if name not in values]
    if missing:
        raise gate_sim.CannotRun(f"no value printed for {', '.join(missing)}")

    unknown = []
    for name in CONTROL_OUTPUTS:
        known = values[name] in ("0", "1")
        gate_sim.log(f"{name:16s} {values[name]}  {'known' if known else 'UNKNOWN'}")
        if not known:
            unknown.append(name)

    gate_sim.log(f"build {build:.1f} s, run {simulate:.1f} s")
    if unknown:
        gate_sim.log(f"RESET SIM FAIL: {len(unknown)} control outputs unknown after reset")
        return gate_sim.MISMATCH
    gate_sim.log(f"RESET SIM PASS: {len(CONTROL_OUTPUTS)} control outputs known after reset")
    return gate_sim.PASS


if __name__ == "__main__":
    gate_sim.main_guard(main)
