"""Clock-tree targets of a placed or routed database at one corner.

Run with: openroad -python -exit -no_init tools/check_clock.py --corner ss|ff [--spef FILE] DB SDC
Exit 0 when every target passes, 1 when one fails, 2 when something cannot be read or measured.
"""

import argparse
import os
import statistics
import sys

from openroad import Design, Tech

SKEW_LIMIT = 80.0
PAIR_LIMIT = 80.0
INSERTION_LIMIT = 350.0
SRAM_LEAD_RANGE = (0.0, 40.0)
FAB_PORT_LIMIT = 50.0

parser = argparse.ArgumentParser()
parser.add_argument("database")
parser.add_argument("sdc")
parser.add_argument("--corner", choices=("ss", "ff"), required=True)
parser.add_argument("--spef")
parser.add_argument("--threads", type=int, default=2)
args = parser.parse_args(sys.argv[1:])

failures = []


class Unmeasured(Exception):
    pass


def result(passed, text):
    print(("PASS " if passed else "FAIL ") + text)
    if not passed:
        failures.append(text)


# A Tcl error inside evalTclString crashes the process, so every command runs under catch.
def tcl(design, command):
    if design.evalTclString(f"catch {{{command}}} ::check_result") != "0":
        raise Unmeasured(f"{command.split()[0]}: {design.evalTclString('set ::check_result')}")
    return design.evalTclString("set ::check_result")


# Late arrivals at SS, early ones at FF, from the rising edge at the clock port. The Python timing
# API gives late arrivals only, so the clock pins are looked up by name in OpenSTA.
ARRIVALS = """
proc clock_arrivals {names side} {
  sta::worst_slack_cmd max
  set arrivals {}
  foreach name $names {
    set pin [get_pins -quiet $name]
    set path ""
    if {[llength $pin] == 1} {
      set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise $side]
    }
    lappend arrivals [expr {$path eq "" || $path eq "NULL" ? "none" : [$path arrival]}]
  }
  return $arrivals
}
"""


def load(design, tech):
    for path in [args.database, args.sdc] + ([args.spef] if args.spef else []):
        if not os.path.isfile(path):
            raise Unmeasured(f"missing file {path}")
    tcl(design, f"set_thread_count {args.threads}")
    design.readDb(args.database)
    block = design.getBlock()
    if block is None:
        raise Unmeasured(f"no block in {args.database}")

    # Every Vt flavor of the corner, since the flow mixes them, and the macros' typical views
    library = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lib", "NLDM")
    process = args.corner.upper()
    names = []
    for flavor in ("L", "R", "SL"):
        names += [
            f"asap7sc7p5t_AO_{flavor}VT_{process}_nldm_211120.lib.gz",
            f"asap7sc7p5t_INVBUF_{flavor}VT_{process}_nldm_220122.lib.gz",
            f"asap7sc7p5t_OA_{flavor}VT_{process}_nldm_211120.lib.gz",
            f"asap7sc7p5t_SEQ_{flavor}VT_{process}_nldm_220123.lib",
            f"asap7sc7p5t_SIMPLE_{flavor}VT_{process}_nldm_211120.lib.gz",
        ]
    names += sorted({f"{inst.getMaster().getName()}.lib" for inst in block.getInsts() if inst.getMaster().isBlock()})
    for name in names:
        path = os.path.join(library, name)
        if not os.path.isfile(path):
            raise Unmeasured(f"missing Liberty file {path}")
        tech.readLiberty(path)

    tcl(design, f"read_sdc {{{args.sdc}}}")
    tcl(design, "set_propagated_clock [all_clocks]")

    if args.spef:
        tcl(design, f"read_spef {{{args.spef}}}")
        report = tcl(design, "utl::redirectStringBegin; report_parasitic_annotation -report_unannotated; "
                             "utl::redirectStringEnd")
        return block, f"from {args.spef}", report
    # The flow's own estimate: the platform's layer values, and clock wires on M5 as the tree is built
    tcl(design, f"source {{{os.path.join(library, '..', '..', 'setRC.tcl')}}}")
    tcl(design, "set_wire_rc -clock -layer M5")
    tcl(design, "estimate_parasitics -placement")
    return block, "estimated from placement", ""


def clock_root(design, net, roots):
    """Clock port that drives a net, through buffers, inverters and clock gates."""
    trail = []
    root = None
    while net is not None:
        if net.getName() in roots:
            root = roots[net.getName()]
            break
        trail.append(net.getName())
        ports = [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        driver = net.getFirstOutput()
        if ports or driver is None:
            root = ports[0] if ports else None
            break
        inst = driver.getInst()
        if inst.getMaster().getName().startswith("ICG"):
            net = inst.findITerm("CLK").getNet()
        elif design.isBuffer(inst.getMaster()) or design.isInverter(inst.getMaster()):
            inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
            net = inputs[0].getNet() if len(inputs) == 1 else None
        else:
            break
    for name in trail:
        roots[name] = root
    return root


def find_sinks(design, block, clocks):
    """Register, latch and SRAM clock pins, and the clock gates apart, as [clock, kind, pin, arrival]."""
    sinks = []
    problems = []
    roots = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            pins = [iterm for iterm in inst.getITerms() if "clk" in iterm.getMTerm().getName()]
            kind = "sram"
        elif master.getName().startswith("ICG"):
            pins = [inst.findITerm("CLK")]
            kind = "gate"
        elif design.isSequential(master):
            pins = [inst.findITerm("CLK")]
            kind = "latch" if master.getName().startswith(("DLL", "DHL")) else "register"
        else:
            continue
        for iterm in pins:
            if iterm is None or iterm.getNet() is None:
                problems.append(f"{inst.getName()} ({master.getName()}) has no clock net")
                continue
            pin = f"{inst.getName()}/{iterm.getMTerm().getName()}"
            clock = clock_root(design, iterm.getNet(), roots)
            if clock not in clocks:
                problems.append(f"{pin} is clocked from {clock}, which is not a clock of the SDC")
                continue
            sinks.append([clock, kind, pin, None])

    tcl(design, ARRIVALS)
    side = "max" if args.corner == "ss" else "min"
    names = " ".join("{" + sink[2] + "}" for sink in sinks)
    arrivals = tcl(design, f"clock_arrivals [list {names}] {side}").split()
    if len(arrivals) != len(sinks):
        raise Unmeasured(f"{len(arrivals)} arrivals for {len(sinks)} clock pins")
    edges = {clock: float(tcl(design, f"[sta::find_clock {clock}] time rise")) for clock in clocks}
    for sink, arrival in zip(sinks, arrivals):
        if arrival == "none":
            problems.append(f"{sink[2]} has no clock arrival")
        else:
            sink[3] = (float(arrival) - edges[sink[0]]) * 1e12

    for message in problems[:20]:
        print(f"ERROR {message}")
    if problems:
        raise Unmeasured(f"{len(problems)} clock pins not measured")
    return sinks


def unannotated_clock_nets(design, block, sinks, report):
    """Clock nets that the SPEF leaves out, from the annotation report."""
    counts = [line for line in report.splitlines() if "unannotated" in line.lower()]
    if not counts:
        raise Unmeasured("no annotation summary from report_parasitic_annotation")
    clock_nets = set()
    for _, _, pin, _ in sinks:
        inst_name, pin_name = pin.rsplit("/", 1)
        net = block.findInst(inst_name).findITerm(pin_name).getNet()
        while net is not None and net.getName() not in clock_nets:
            clock_nets.add(net.getName())
            driver = net.getFirstOutput()
            inputs = [iterm for iterm in driver.getInst().getITerms() if iterm.isInputSignal()] if driver else []
            clock_inputs = [iterm for iterm in inputs if iterm.getMTerm().getName() in ("A", "CLK")]
            net = clock_inputs[0].getNet() if clock_inputs else None
    drivers = []
    for line in report.splitlines():
        words = line.split()
        if len(words) == 1 and "/" in words[0]:
            inst = block.findInst(words[0].rsplit("/", 1)[0])
            iterm = inst.findITerm(words[0].rsplit("/", 1)[1]) if inst else None
            if iterm is not None and iterm.getNet() is not None and iterm.getNet().getName() in clock_nets:
                drivers.append(words[0])
        elif len(words) == 1 and block.findBTerm(words[0]) is not None:
            if block.findBTerm(words[0]).getNet().getName() in clock_nets:
                drivers.append(words[0])
    return counts[0].strip(), drivers


def main():
    tech = Tech()
    design = Design(tech)
    block, parasitics, report = load(design, tech)
    clocks = tcl(design, "join [lmap clock [all_clocks] {get_full_name $clock}]").split()
    if not clocks:
        raise Unmeasured(f"no clock in {args.sdc}")
    for pair_clock in ("core_clk", "ctl_clk"):
        if pair_clock not in clocks:
            raise Unmeasured(f"{pair_clock} is not a clock of {args.sdc}")
    sinks = find_sinks(design, block, clocks)
    if args.spef:
        summary, drivers = unannotated_clock_nets(design, block, sinks, report)
        print(f"SPEF annotation: {summary}")
        for driver in drivers[:20]:
            print(f"ERROR clock net of {driver} is not in the SPEF")
        if drivers:
            raise Unmeasured(f"{len(drivers)} clock nets without parasitics")

    def group(clock, kinds):
        return [arrival for sink_clock, kind, _, arrival in sinks if sink_clock == clock and kind in kinds]

    for clock in clocks:
        if not group(clock, ("register", "latch")):
            raise Unmeasured(f"no register clocked by {clock}")
    fab = [arrival for _, kind, pin, arrival in sinks if kind == "register" and pin.startswith("u_fab_pipe/")]
    if not fab:
        raise Unmeasured("no u_fab_pipe register found")

    # Table by clock
    arrival_kind = "late" if args.corner == "ss" else "early"
    print(f"database {args.database}, {args.corner.upper()}, {arrival_kind} arrivals, parasitics {parasitics}")
    print()
    print(f"{'clock':<10}{'registers':>10}{'latches':>8}{'SRAM pins':>10}{'min':>8}{'mean':>8}{'max':>8}"
          f"{'skew':>8}{'gates':>7}{'gate min':>9}{'gate max':>9}")
    means = {}
    for clock in clocks:
        measured = group(clock, ("register", "latch", "sram"))
        gates = group(clock, ("gate",))
        means[clock] = statistics.fmean(group(clock, ("register", "latch")))
        gate_text = f"{len(gates):>7}{min(gates):>9.1f}{max(gates):>9.1f}" if gates else f"{0:>7}{'-':>9}{'-':>9}"
        print(f"{clock:<10}{len(group(clock, ('register',))):>10}{len(group(clock, ('latch',))):>8}"
              f"{len(group(clock, ('sram',))):>10}{min(measured):>8.1f}{means[clock]:>8.1f}{max(measured):>8.1f}"
              f"{max(measured) - min(measured):>8.1f}{gate_text}")
    print()

    # SRAM clock pins against the mean of their clock's registers
    leads = {}
    print(f"{'SRAM clock pin':<84}{'clock':<10}{'arrival':>8}{'lead':>8}")
    for clock, kind, pin, arrival in sinks:
        if kind == "sram":
            lead = means[clock] - arrival
            leads.setdefault(clock, []).append(lead)
            print(f"{pin:<84}{clock:<10}{arrival:>8.1f}{lead:>8.1f}")
    print()

    # Targets
    for clock in clocks:
        measured = group(clock, ("register", "latch", "sram"))
        skew = max(measured) - min(measured)
        result(skew <= SKEW_LIMIT, f"skew {clock} {skew:.1f} ps (limit {SKEW_LIMIT:.0f})")
    for clock in clocks:
        insertion = max(group(clock, ("register", "latch", "sram")))
        result(insertion <= INSERTION_LIMIT, f"insertion {clock} {insertion:.1f} ps (limit {INSERTION_LIMIT:.0f})")
    difference = means["ctl_clk"] - means["core_clk"]
    result(abs(difference) <= PAIR_LIMIT,
           f"pair ctl_clk mean {difference:+.1f} ps from core_clk mean (limit {PAIR_LIMIT:.0f} either way)")
    low, high = SRAM_LEAD_RANGE
    for clock, values in leads.items():
        text = f"sram_lead {clock} {min(values):.1f} to {max(values):.1f} ps ahead"
        if args.corner == "ss":
            result(low <= min(values) and max(values) <= high, f"{text} (limit {low:.0f} to {high:.0f})")
        else:
            # The lead is a target at SS only
            print(f"INFO {text}")
    fab_mean = statistics.fmean(fab)
    fab_spread = max(abs(arrival - fab_mean) for arrival in fab)
    result(fab_spread <= FAB_PORT_LIMIT,
           f"fab_ports {len(fab)} registers within {fab_spread:.1f} ps of their mean {fab_mean:.1f} ps "
           f"(limit {FAB_PORT_LIMIT:.0f})")

    if failures:
        print(f"FAIL {len(failures)} clock targets missed", flush=True)
        sys.exit(1)
    print("PASS every clock target", flush=True)


try:
    main()
except Exception as error:
    print(f"ERROR {error}")
    print("ERROR clock check could not measure the database", flush=True)
    sys.exit(2)
