"""Hold figures of the final database by mode and corner, and the report that gathers them.

Measure one mode at one corner (a session each, as sign-off times them):
    openroad -python -exit -no_init tools/handoff/hold_report.py measure --mode func --corner SS \
        --sdc constraints/ftm_func.sdc --db DB --spef SPEF --band-height 25.92 --out FILE.json
Write the report from the six measurements:
    python3 tools/handoff/hold_report.py write --out runs/hold-report.rst FILE.json ...
Exit 0 when the figures are written, 2 when something cannot be read or measured.
"""

import argparse
import json
import os
import re
import sys

TOOLS = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
HOLD_LIMIT = 0.10
KINDS = ("core to ctl", "two-clock macro pins", "scan shift between trees", "scan shift within a tree", "other")
MULTIPLIER = re.compile(r"^u_ifft/.*u_rotator/u_k[123]/")


class Unmeasured(Exception):
    pass


def tcl(design, command):
    # A Tcl error inside evalTclString ends the process, so every command runs under catch.
    if design.evalTclString(f"catch {{{command}}} ::hold_result") != "0":
        raise Unmeasured(f"{command.split()[0]}: {design.evalTclString('set ::hold_result')}")
    return design.evalTclString("set ::hold_result")


# Earliest rising arrival at each pin, in seconds, or none
ARRIVALS = """
proc hold_arrivals {names} {
  set arrivals {}
  foreach name $names {
    set pin [get_pins -quiet $name]
    set path ""
    if {[llength $pin] == 1} {
      set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise min]
    }
    lappend arrivals [expr {$path eq "" || $path eq "NULL" ? "none" : [$path arrival]}]
  }
  return $arrivals
}
"""


class Netlist:
    """Hold-buffer chains of the block: where each starts and what it feeds, by connectivity."""

    def __init__(self, design, block, is_hold_buffer):
        self.design = design
        self.block = block
        self.hold = {inst.getName(): inst for inst in block.getInsts() if is_hold_buffer(inst)}
        self.roots = {}

    def signal_iterms(self, inst, output):
        return [iterm for iterm in inst.getITerms()
                if (iterm.isOutputSignal() if output else iterm.isInputSignal()) and iterm.getNet() is not None]

    def passes(self, inst):
        """A hold buffer, or another buffer or inverter that the receiving pins lie beyond."""
        if inst.getName() in self.hold:
            return True
        master = inst.getMaster()
        return (not master.isBlock() and not self.sequential(inst)
                and len(self.signal_iterms(inst, False)) == 1 and len(self.signal_iterms(inst, True)) == 1)

    def receivers(self, inst, seen=None):
        """(instance, pin) pairs past the hold buffers, buffers and inverters that follow inst."""
        seen = seen if seen is not None else set()
        found = []
        for output in self.signal_iterms(inst, True):
            for iterm in output.getNet().getITerms():
                if not iterm.isInputSignal():
                    continue
                load = iterm.getInst()
                if load.getName() in seen:
                    continue
                if self.passes(load) and len(seen) < 1000:
                    seen.add(load.getName())
                    found += self.receivers(load, seen)
                else:
                    found.append((load, iterm.getMTerm().getName()))
        return found

    def driver(self, inst):
        """The instance or port that drives the chain of hold buffers that ends at inst."""
        for _ in range(1000):
            inputs = self.signal_iterms(inst, False)
            if len(inputs) != 1:
                return None
            net = inputs[0].getNet()
            source = net.getFirstOutput()
            if source is None:
                ports = [bterm for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
                return ports[0] if ports else None
            if source.getInst().getName() not in self.hold:
                return source.getInst()
            inst = source.getInst()
        return None

    # Flops and latches by their clock pin, with the database alone
    def sequential(self, inst):
        master = inst.getMaster()
        return (not master.isBlock() and not master.getName().startswith("ICG")
                and master.findMTerm("CLK") is not None)

    def clock_root(self, inst):
        """Clock port of a register or latch, through single-input cells and clock gates."""
        iterm = inst.findITerm("CLK")
        net = iterm.getNet() if iterm is not None else None
        trail = []
        root = None
        while net is not None:
            if net.getName() in self.roots:
                root = self.roots[net.getName()]
                break
            trail.append(net.getName())
            ports = [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
            source = net.getFirstOutput()
            if ports or source is None:
                root = ports[0] if ports else None
                break
            driver = source.getInst()
            inputs = self.signal_iterms(driver, False)
            if driver.getMaster().getName().startswith("ICG"):
                net = driver.findITerm("CLK").getNet()
            elif len(inputs) == 1 and not self.sequential(driver):
                net = inputs[0].getNet()
            else:
                break
        for name in trail:
            self.roots[name] = root
        return root

    def launch_root(self, start):
        """Clock of the register or port that starts a scan link, through single-input cells."""
        for _ in range(100):
            if start is None:
                return None
            if not hasattr(start, "getMaster"):
                # scan_in is timed against core_clk in both modes
                return "core_clk" if start.getName().startswith("scan_in") else start.getName()
            if self.sequential(start):
                return self.clock_root(start)
            inputs = self.signal_iterms(start, False)
            if len(inputs) != 1:
                return None
            net = inputs[0].getNet()
            source = net.getFirstOutput() if net is not None else None
            if source is None:
                ports = [bterm for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"] if net else []
                start = ports[0] if ports else None
            else:
                start = source.getInst()
        return None

    def fanin_roots(self, start, limit=20000):
        """Clock roots of the registers in the fan-in cone of an instance, or None past the limit."""
        roots = set()
        stack = [start]
        seen = set()
        while stack:
            inst = stack.pop()
            if inst is None or inst.getName() in seen:
                continue
            seen.add(inst.getName())
            if len(seen) > limit:
                return None
            if not hasattr(inst, "getMaster"):
                continue
            if self.sequential(inst) or inst.getMaster().isBlock():
                roots.add(self.clock_root(inst) if self.sequential(inst) else "macro")
                continue
            for iterm in self.signal_iterms(inst, False):
                source = iterm.getNet().getFirstOutput()
                if source is not None:
                    stack.append(source.getInst())
        return roots

    def kind(self, inst):
        receivers = self.receivers(inst)
        kinds = set()
        for load, pin in receivers:
            master = load.getMaster()
            if master.isBlock():
                clocks = [mterm for mterm in master.getMTerms() if "clk" in mterm.getName().lower()]
                kinds.add("two-clock macro pins" if len(clocks) >= 2 else "other")
            elif pin == "SI" or (load.getName().split("/")[-1].startswith("scan_lockup") and pin == "D"):
                launch = self.launch_root(self.driver(inst))
                capture = self.clock_root(load)
                between = launch is not None and capture is not None and launch != capture
                kinds.add("scan shift between trees" if between else "scan shift within a tree")
            elif self.sequential(load) and self.clock_root(load) == "ctl_clk":
                roots = self.fanin_roots(self.driver(inst))
                kinds.add("core to ctl" if roots and "core_clk" in roots else "other")
            else:
                kinds.add("other")
        for kind in KINDS:
            if kind in kinds:
                return kind, receivers
        return "other", receivers


def held_open_gates(design, block):
    """Clock gates whose SE the mode holds at 1, each given SE = 0 for OpenSTA; returns their count.

    OpenSTA passes no rising edge through an ASAP7 clock gate that is held open, since the true condition
    of its falling arc disables the gate's default arc. In shift scan_en holds every gate's SE at 1, which
    would leave every register behind a gate untimed. With SE at 0 the enable stays free and the clock
    takes the same arc through the gate.
    """
    pins = []
    for inst in block.getInsts():
        if inst.getMaster().getName().startswith("ICG"):
            pins.append(f"{inst.getName()}/SE")
    if not pins:
        raise Unmeasured("no clock gate in the database")
    values = tcl(design, "join [lmap name [list " + " ".join("{" + pin + "}" for pin in pins) + "] "
                         "{sta::pin_sim_logic_value [get_pins $name]}]").split()
    if len(values) != len(pins):
        raise Unmeasured(f"{len(values)} logic values for {len(pins)} clock-gate SE pins")
    held = [pin for pin, value in zip(pins, values) if value == "1"]
    for pin in held:
        tcl(design, f"set_case_analysis 0 [get_pins {{{pin}}}]")
    return len(held)


def measure(args):
    sys.path.insert(0, TOOLS)
    from check_cells import is_hold_buffer, tally
    from openroad import Design, Tech

    tech = Tech()
    design = Design(tech)
    for path in [args.db, args.spef] + args.sdc:
        if not os.path.isfile(path):
            raise Unmeasured(f"missing file {path}")
    tcl(design, f"set_thread_count {args.threads}")
    design.readDb(args.db)
    block = design.getBlock()
    if block is None:
        raise Unmeasured(f"no block in {args.db}")
    tcl(design, f"source {{{os.path.join(TOOLS, 'handoff', 'corner_libs.tcl')}}}")
    tcl(design, f"read_corner {args.corner}")
    tcl(design, f"read_spef {{{args.spef}}}")
    # As sign-off reads it: the tree is built and every clock is propagated
    tcl(design, "set ::clock_tree_built 1")
    for path in args.sdc:
        tcl(design, f"read_sdc {{{path}}}")
    tcl(design, "set_propagated_clock [all_clocks]")
    gates = held_open_gates(design, block)


    worst = float(tcl(design, "worst_slack -min"))
    total = float(tcl(design, "total_negative_slack -min"))
    failing = int(tcl(design, "llength [find_timing_paths -path_delay min -group_path_count 1000000 "
                              "-endpoint_path_count 1 -slack_max -0.001]"))

    counts, areas, unknown = tally(block)
    if unknown:
        raise Unmeasured(f"{len(unknown)} instances of unknown masters, such as {unknown[0]}")
    netlist = Netlist(design, block, is_hold_buffer)
    dbu = block.getDbUnitsPerMicron()
    band_top = block.getCoreArea().yMin() + round(args.band_height * dbu)

    tcl(design, ARRIVALS)
    names = sorted(netlist.hold)
    pins = []
    for name in names:
        inst = netlist.hold[name]
        inputs = netlist.signal_iterms(inst, False)
        outputs = netlist.signal_iterms(inst, True)
        if len(inputs) != 1 or len(outputs) != 1:
            raise Unmeasured(f"hold buffer {name} has {len(inputs)} inputs and {len(outputs)} outputs")
        pins += [f"{name}/{inputs[0].getMTerm().getName()}", f"{name}/{outputs[0].getMTerm().getName()}"]
    arrivals = tcl(design, "hold_arrivals [list " + " ".join("{" + pin + "}" for pin in pins) + "]").split()
    if len(arrivals) != len(pins):
        raise Unmeasured(f"{len(arrivals)} arrivals for {len(pins)} pins")

    kinds = {kind: {"buffers": 0, "area": 0.0, "delay_ps": 0.0} for kind in KINDS}
    unmeasured = []
    untimed = []
    multiplier = []
    multiplier_scan = []
    band = []
    for index, name in enumerate(names):
        inst = netlist.hold[name]
        kind, receivers = netlist.kind(inst)
        entry = kinds[kind]
        entry["buffers"] += 1
        master = inst.getMaster()
        entry["area"] += master.getWidth() * master.getHeight() / dbu / dbu
        start, end = arrivals[2 * index:2 * index + 2]
        # A buffer that no timed path of the mode crosses (a D input with scan_en at 1) has no arrival
        if start == end == "none":
            untimed.append(name)
        elif "none" in (start, end):
            unmeasured.append(name)
        else:
            entry["delay_ps"] += (float(end) - float(start)) * 1e12
        driver = netlist.driver(inst)
        touched = [load.getName() for load, _ in receivers]
        touched += [driver.getName()] if driver is not None else []
        touched += [iterm.getNet().getName() for iterm in inst.getITerms() if iterm.getNet() is not None]
        if any(MULTIPLIER.match(item) for item in touched):
            scan = all(pin == "SI" or pin == "D" and load.getName().split("/")[-1].startswith("scan_lockup")
                       for load, pin in receivers)
            (multiplier_scan if scan else multiplier).append(name)
        if inst.getBBox().yMin() < band_top:
            band.append(name)

    return {
        "mode": args.mode, "corner": args.corner, "database": args.db, "spef": args.spef, "sdc": args.sdc,
        "worst_ps": worst, "total_ps": total, "failing": failing, "gates_held_open": gates,
        "hold_buffers": counts["hold"], "hold_area": areas["hold"], "cell_area": areas["cells"],
        "kinds": kinds, "unmeasured": unmeasured, "untimed": untimed, "multiplier": multiplier, "multiplier_scan": multiplier_scan,
        "band": band,
    }


def write(args):
    runs = []
    for path in args.measurements:
        with open(path) as handle:
            runs.append(json.load(handle))
    order = [(mode, corner) for mode in ("func", "shift") for corner in ("SS", "TT", "FF")]
    found = {(run["mode"], run["corner"]): run for run in runs}
    missing = [f"{mode} {corner}" for mode, corner in order if (mode, corner) not in found]
    if missing:
        raise Unmeasured(f"no measurement for {', '.join(missing)}")
    first = found[order[0]]
    share = first["hold_area"] / first["cell_area"]
    problems = []
    for key in order:
        run = found[key]
        if run["unmeasured"]:
            problems.append(f"{key[0]} {key[1]}: {len(run['unmeasured'])} hold buffers with an arrival at one pin only, "
                            f"such as {run['unmeasured'][0]}")
        if run["hold_buffers"] != first["hold_buffers"]:
            problems.append(f"{key[0]} {key[1]} counts {run['hold_buffers']} hold buffers, "
                            f"{order[0]} {first['hold_buffers']}")

    title = "Hold by corner and mode"
    lines = [title, "=" * len(title), ""]
    lines += [
        f"Measured by ``tools/handoff/hold_report.py`` (``{args.command}``) on ``{first['database']}`` "
        f"with ``{first['spef']}``, one OpenROAD session a mode and corner, clocks propagated. "
        "Every min-delay check counts (hold, removal, and hold at the outputs).",
        "",
    ]
    if args.note:
        lines += [args.note, ""]
    header = ("mode", "corner", "worst ps", "total ps", "failing", "untimed hold buffers")
    rows = [(mode, corner, f"{found[(mode, corner)]['worst_ps']:.1f}", f"{found[(mode, corner)]['total_ps']:.1f}",
             str(found[(mode, corner)]["failing"]), str(len(found[(mode, corner)]["untimed"])))
            for mode, corner in order]
    lines += table(header, rows) + [""]

    lines += ["Hold buffers", "------------", ""]
    lines += [
        f"{first['hold_buffers']} hold buffers (hold<N>, scan_hold_<N> and HB cells) take "
        f"{first['hold_area']:.1f} um2, {100 * share:.2f}% of the standard-cell area of "
        f"{first['cell_area']:.1f} um2, against the limit of {100 * HOLD_LIMIT:.0f}% "
        f"({'met' if share <= HOLD_LIMIT else 'missed'}).",
        "",
        "Each buffer is given the kind of the pins that it feeds, through any further buffers and "
        "inverters: a fakeregfile's pins (two clock pins on core_clk), a scan input or lockup latch whose "
        "launching register is on another clock tree or on the same one, a ctl_clk register with core_clk "
        "registers in its fan-in, or anything else. Delay is the earliest rising arrival at the buffer's "
        "output less that at its input, summed over the buffers of a kind. A buffer that no timed path "
        "of the mode crosses has no arrival and adds nothing (the untimed column above).",
        "",
    ]
    held = {key: found[key].get("gates_held_open") for key in order}
    if any(value is None for value in held.values()):
        problems.append("a measurement without its count of clock gates held open")
    lines += [
        "OpenSTA passes no rising edge through an ASAP7 clock gate whose SE is held at 1, because the true "
        "condition of the gate's falling arc disables its default arc, and every register behind such a "
        "gate would then go untimed. Each gate that a mode holds open is measured with SE at 0 instead, "
        "which leaves its enable free and its clock arc unchanged: "
        + ", ".join(f"{mode} {held[(mode, 'SS')]}" for mode in ("func", "shift")) + " gates.",
        "",
    ]
    header = ("kind", "buffers", "area um2") + tuple(f"{mode} {corner} ps" for mode, corner in order)
    rows = []
    for kind in KINDS:
        entry = first["kinds"][kind]
        rows.append((kind, str(entry["buffers"]), f"{entry['area']:.1f}")
                    + tuple(f"{found[key]['kinds'][kind]['delay_ps']:.0f}" for key in order))
    lines += table(header, rows) + [""]

    multiplier = sorted({name for run in runs for name in run["multiplier"]})
    multiplier_scan = sorted({name for run in runs for name in run["multiplier_scan"]})
    band = sorted({name for run in runs for name in run["band"]})
    lines += [
        "A buffer is on an IFFT multiplier net when the net into it or out of it, its chain's driver or a "
        "pin that it feeds belongs to a rotator's u_k1, u_k2 or u_k3. Those that feed only scan "
        "inputs sit on a branch of a multiplier register's output to the next flop of its chain, and are "
        "counted apart.",
        "",
        f"- Hold buffers on an IFFT multiplier's data path: {len(multiplier)}"
        + (f", such as {', '.join(multiplier[:5])}." if multiplier else "."),
        f"- Hold buffers on a scan link from or to an IFFT multiplier register: {len(multiplier_scan)}"
        + (f", such as {', '.join(multiplier_scan[:5])}." if multiplier_scan else "."),
        f"- Hold buffers in the through-bus band: {len(band)}" + (f", such as {', '.join(band[:5])}." if band else "."),
        "",
    ]
    if problems:
        lines += ["Not measured", "------------", ""] + [f"- {problem}" for problem in problems] + [""]
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines))
    print(f"wrote {args.out}")
    for problem in problems:
        print(f"ERROR {problem}")
    return 2 if problems else 0


def table(header, rows):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    text = [rule, " ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    text += [" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return text + [rule]


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="step", required=True)
    one = commands.add_parser("measure")
    one.add_argument("--mode", required=True)
    one.add_argument("--corner", choices=("SS", "TT", "FF"), required=True)
    one.add_argument("--sdc", nargs="+", required=True)
    one.add_argument("--db", required=True)
    one.add_argument("--spef", required=True)
    one.add_argument("--band-height", type=float, required=True)
    one.add_argument("--threads", type=int, default=2)
    one.add_argument("--out", required=True)
    report = commands.add_parser("write")
    report.add_argument("--out", required=True)
    report.add_argument("--command", default="make hold-report")
    report.add_argument("--note", default="")
    report.add_argument("measurements", nargs="+")
    args = parser.parse_args(sys.argv[1:])
    try:
        if args.step == "measure":
            figures = measure(args)
            with open(args.out, "w") as handle:
                json.dump(figures, handle, indent=1)
            print(f"{args.mode} {args.corner}: worst hold {figures['worst_ps']:.1f} ps, total {figures['total_ps']:.1f} ps, "
                  f"{figures['failing']} failing, {figures['hold_buffers']} hold buffers", flush=True)
            sys.exit(0)
        sys.exit(write(args))
    except Unmeasured as problem:
        print(f"ERROR {problem}", flush=True)
        sys.exit(2)


main()
