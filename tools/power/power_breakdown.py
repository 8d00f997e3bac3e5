#!/usr/bin/env python3
"""Power of the sign-off power check by kind, unit, macro and register group, with SRAM gating estimates"""
import argparse
import csv
import glob
import gzip
import json
import re
import sys
from collections import defaultdict

from register_activity import group_file, in_group, split_path

CLOCKS = ["core_clk", "ctl_clk", "phy_clk", "mac_clk", "fab_clk"]
SEQUENTIAL = re.compile(r"(SDF|DFF|DHL|DLL)")
BUFFER = re.compile(r"(BUF|INV|CKINV|HB)")
ICG = re.compile(r"ICG")
MACRO = re.compile(r"fake")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\{[^}]*\}|\\\S+|[^\s)]*)\s*\)")


def mw(watts):
    return watts * 1e3


def table(header, rows, formats):
    """reStructuredText simple table"""
    cells = [header] + [[f.format(v) if isinstance(v, (int, float)) else str(v) for f, v in zip(formats, row)] for row in rows]
    widths = [max(len(row[i]) for row in cells) for i in range(len(header))]
    rule = "  ".join("=" * w for w in widths)
    lines = [rule, "  ".join(c.ljust(w) for c, w in zip(cells[0], widths)), rule]
    lines += ["  ".join(c.ljust(w) for c, w in zip(row, widths)) for row in cells[1:]]
    lines.append(rule)
    return "\n".join(lines)


def netlist_path(path):
    """RTL path as the flat netlist names it: a generate block joins the next name with a dot"""
    parts = re.findall(r"[^.\[]+(?:\[[^\]]*\])*", path)
    name = parts[0]
    for previous, part in zip(parts, parts[1:]):
        name += ("." if previous.startswith("g_") else "/") + part
    return name


def read_netlist(path):
    """Instances of a flat Verilog netlist: name -> (cell, {pin: net})"""
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    body = text[text.index(");") + 2:]
    instances = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith(("wire", "input", "output", "assign", "endmodule")):
            continue
        match = INSTANCE.match(statement)
        if not match:
            continue
        cell, name, pins = match.groups()
        instances[name.lstrip("\\")] = (cell, {pin: net.lstrip("\\") for pin, net in PIN.findall(pins)})
    if not instances:
        sys.exit("power_breakdown: no instance read from " + path)
    return instances


def clock_network(instances):
    """Clock cells and register or macro clock sinks, traced from the clock ports"""
    sinks_of = defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            sinks_of[net].append((name, pin))
    clock_cells = {}
    clock_sinks = {}
    frontier = [(clock, clock) for clock in CLOCKS]
    seen = set()
    while frontier:
        net, root = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in sinks_of[net]:
            cell, pins = instances[name]
            if ICG.match(cell) and pin == "CLK":
                output = pins.get("GCLK")
            elif BUFFER.match(cell) and pin == "A":
                output = pins.get("Y")
            else:
                clock_sinks[(name, pin)] = (root, net)
                continue
            clock_cells[name] = (root, net)
            if output:
                frontier.append((output, root))
    return clock_cells, clock_sinks, sinks_of


def liberty_clock_energy(path):
    """Clock pins of a macro Liberty with their rise and fall energy, and the signal pin energy"""
    with open(path) as handle:
        text = handle.read()
    cell = re.search(r"cell\s*\(\s*(\w+)\s*\)", text).group(1)
    pins = {}
    for match in re.finditer(r"pin\s*\(\s*(\w+)\s*\)\s*\{", text):
        depth = 1
        index = match.end()
        while depth:
            depth += {"{": 1, "}": -1}.get(text[index], 0)
            index += 1
        block = text[match.end():index]
        rise = re.search(r"rise_power\s*\([^)]*\)\s*\{[^}]*values\s*\(\s*\"([^\"]+)\"", block)
        fall = re.search(r"fall_power\s*\([^)]*\)\s*\{[^}]*values\s*\(\s*\"([^\"]+)\"", block)
        if rise and fall:
            pins[match.group(1)] = ("clock : true" in block, rise.group(1), fall.group(1))
    leakage = float(re.search(r"^\s*cell_leakage_power\s*:\s*([\d.]+)", text, re.M).group(1))
    return cell, pins, leakage


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--power", required=True, help="folder of the power check: instances.tsv, macro*.lib")
    parser.add_argument("--netlist", required=True, help="the netlist that the power check read")
    parser.add_argument("--report", required=True, help="report.json of the same sign-off run")
    parser.add_argument("--access", help="output of tools/power/sram_access.sh on the same RTL")
    parser.add_argument("--groups", help="named register groups, as tools/power/register_groups.txt")
    parser.add_argument("--gate-mw", type=float, help="cost of one added SRAM clock gate, default from the ICG and sram_clock buffers")
    args = parser.parse_args()

    with open(f"{args.power}/instances.tsv") as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    with open(args.report) as handle:
        figures = json.load(handle)["figures"]
    power = {r["instance"]: r for r in rows}
    total = {r["instance"]: float(r["total_w"]) for r in rows}
    leakage = {r["instance"]: float(r["leakage_w"]) for r in rows}
    cells = {r["instance"]: r["cell"] for r in rows}
    instances = read_netlist(args.netlist)
    missing = [name for name in cells if name not in instances and not re.match(r"(FILLER|DECAP|TAPCELL)", cells[name])]
    if missing:
        sys.exit(f"power_breakdown: {len(missing)} instances of instances.tsv not in the netlist, first {missing[0]}")
    clock_cells, clock_sinks, sinks_of = clock_network(instances)
    workload_ns = figures["workload_ns"]
    added_mw = figures["macro_power_mw"] - mw(sum(total[n] for n in cells if MACRO.match(cells[n])))

    # kinds
    def kind(name):
        cell = cells[name]
        if MACRO.match(cell):
            return "SRAM macros"
        if name in clock_cells:
            return "clock network"
        if SEQUENTIAL.match(cell):
            return "registers"
        return "combinational"

    kinds = defaultdict(lambda: [0.0, 0.0])
    for name in cells:
        kinds[kind(name)][0] += total[name] - leakage[name]
        kinds[kind(name)][1] += leakage[name]
    kind_rows = []
    for label in ["SRAM macros", "clock network", "registers", "combinational"]:
        dynamic, leak = kinds[label]
        kind_rows.append([label, mw(dynamic), mw(leak), mw(dynamic + leak)])
    kind_rows.append(["SRAM allowance added by the command", added_mw, 0.0, added_mw])
    all_dynamic = sum(k[0] for k in kinds.values())
    all_leakage = sum(k[1] for k in kinds.values())
    kind_rows.append(["total", mw(all_dynamic), mw(all_leakage), mw(all_dynamic + all_leakage) + added_mw])
    print("Power by kind, mW\n")
    print(table(["kind", "internal+switching", "leakage", "total"], kind_rows, ["{}", "{:.3f}", "{:.3f}", "{:.3f}"]))
    loads = [n for n in clock_cells if not instances[n][1].get("Y") and not instances[n][1].get("GCLK")]
    print(f"\nclock cells {len(clock_cells)}, of which {len(loads)} loads without output "
          f"({mw(sum(total[n] for n in loads)):.3f} mW), ICG {sum(1 for n in clock_cells if ICG.match(cells[n]))}")
    print(f"report.json: clock {figures['clock_power_mw']:.3f}, sequential {figures['sequential_power_mw']:.3f}, "
          f"combinational {figures['combinational_power_mw']:.3f}, macro {figures['macro_power_mw']:.3f}, "
          f"leakage {figures['leakage_power_mw']:.3f}, total {figures['power_mw']:.3f}")
    print(f"clock network less loads without output {mw(sum(total[n] for n in clock_cells) - sum(total[n] for n in loads)):.3f}")

    # units
    units = defaultdict(lambda: defaultdict(float))
    for name in cells:
        owner = re.match(r"(u_\w+)/", name) or re.search(r"_(u_[a-z]+(?:_[a-z]+)*)/", name)
        unit = owner.group(1) if owner else "top level"
        units[unit][kind(name)] += total[name]
    unit_rows = []
    for unit, parts in sorted(units.items(), key=lambda item: -sum(item[1].values())):
        unit_rows.append([unit, mw(parts["SRAM macros"]), mw(parts["clock network"]), mw(parts["registers"]),
                          mw(parts["combinational"]), mw(sum(parts.values()))])
    print("\nPower by unit (instance name prefix), mW, leakage included\n")
    print(table(["unit", "SRAM", "clock", "registers", "combinational", "total"], unit_rows,
                ["{}", "{:.3f}", "{:.3f}", "{:.3f}", "{:.3f}", "{:.3f}"]))
    classes = [("clock tree", None), ("through-bus repeaters and stage buffers", r"(repeater_fab|fab_stage|band)"),
               ("port buffers", r"(input|output)\d"), ("hold buffers", r"(hold|scan_hold)\d"),
               ("resizer buffers", r"(place|rebuffer|split)\d"), ("scan", r"scan_"), ("other", r"")]
    top_level = defaultdict(lambda: [0, 0.0])
    for name in cells:
        if "/" in name or total[name] == 0:
            continue
        label = "clock tree" if name in clock_cells else next(c for c, p in classes[1:] if re.match(p, name))
        top_level[label][0] += 1
        top_level[label][1] += total[name]
    print("\nTop level (no unit in the name), mW\n")
    print(table(["cells", "count", "mW"], [[c, top_level[c][0], mw(top_level[c][1])] for c, _ in classes if c in top_level],
                ["{}", "{:d}", "{:.3f}"]))

    # macros and their clock pins
    energy = {}
    for path in sorted(glob.glob(f"{args.power}/macro*.lib")):
        cell, pins, leak = liberty_clock_energy(path)
        energy[cell] = (pins, leak)
        clock_pins = ", ".join(f"{p} rise ({v[1]}) fall ({v[2]})" for p, v in pins.items() if v[0])
        signal = sorted({(v[1], v[2]) for v in pins.values() if not v[0]})
        print(f"\n{cell}: clock pins {clock_pins}; signal pins {signal}; leakage {leak} uW")
    macro_rows = []
    for name in sorted(n for n in cells if MACRO.match(cells[n])):
        row = power[name]
        driven = [f"{pin}<-{clock_sinks.get((name, pin), ('?', '?'))[1]}" for pin in ("clk", "wclk", "rclk") if (name, pin) in clock_sinks]
        macro_rows.append([name, cells[name], mw(float(row["internal_w"])), mw(float(row["switching_w"])),
                           mw(float(row["leakage_w"])), mw(total[name]), " ".join(driven)])
    print("\nMacros, mW\n")
    print(table(["instance", "cell", "internal", "switching", "leakage", "total", "clock nets"], macro_rows,
                ["{}", "{}", "{:.4f}", "{:.4f}", "{:.4f}", "{:.4f}", "{}"]))

    # gate cost from the existing ICG cells and SRAM clock buffers
    icg = [total[n] for n in cells if ICG.match(cells[n])]
    sram_buffers = [total[n] for n in cells if n.startswith("sram_clock_")]
    gate_mw = args.gate_mw if args.gate_mw is not None else mw(max(icg) + max(sram_buffers))
    print(f"\nICG cells {len(icg)}: {mw(min(icg)) * 1e3:.2f} to {mw(max(icg)) * 1e3:.2f} uW; "
          f"sram_clock buffers {len(sram_buffers)}: {mw(min(sram_buffers)) * 1e3:.2f} to {mw(max(sram_buffers)) * 1e3:.2f} uW; "
          f"gate estimate {gate_mw * 1e3:.2f} uW")

    # SRAM ports on the workload
    text = ""
    if args.access:
        with open(args.access) as handle:
            text = handle.read()
        port_rows = []
        for match in re.finditer(r"^(u_\S+)\s+(clk|write|read)\s+(\w+)\s+(\d+)\s+(\d+)\s+(\d+)\s+([\d.]+)%$", text, re.M):
            path, port, clock, edges, at_pin, accesses = match.group(1), match.group(2), match.group(3), *map(int, match.groups()[3:6])
            netlist_name = netlist_path(path)
            if netlist_name not in cells:
                sys.exit(f"power_breakdown: {netlist_name} of {args.access} is not in the instance table")
            pin = {"clk": "clk", "write": "wclk", "read": "rclk"}[port]
            pins, _ = energy[cells[netlist_name]]
            per_cycle_pj = float(pins[pin][1].split(",")[0]) + float(pins[pin][2].split(",")[0])
            pin_mw = at_pin * per_cycle_pj / workload_ns
            idle_mw = (at_pin - accesses) * per_cycle_pj / workload_ns
            port_rows.append([netlist_name, port, clock, edges, at_pin, accesses, 100 * accesses / edges, pin_mw, idle_mw, idle_mw - gate_mw])
        if len(port_rows) == 0:
            sys.exit("power_breakdown: no port line in " + args.access)
        print(f"\nSRAM ports on the workload ({workload_ns} ns), clock power from the Liberty energy per cycle, mW\n")
        print(table(["instance", "port", "clock", "edges", "at pin", "accesses", "share %", "clock mW", "idle mW", "saving mW"],
                    port_rows, ["{}", "{}", "{}", "{:d}", "{:d}", "{:d}", "{:.2f}", "{:.3f}", "{:.3f}", "{:.3f}"]))

    # register groups as tools/power/register_activity.py forms them, with their leaf clock cells
    named = group_file(args.groups) if args.groups else []
    register_path = {}
    for name in cells:
        if SEQUENTIAL.match(cells[name]):
            register_path[name] = re.sub(r"\$.*$", "", name).replace("/", ".")
    groups_of = defaultdict(set)
    nested = set()
    for name, path in register_path.items():
        scope, _ = split_path(path)
        clock = clock_sinks.get((name, "CLK"), ("no clock",))[0]
        if not scope:
            keys = ["ftm_top"]
        elif len(scope) == 1:
            keys = [scope[0], scope[0] + "_own"]
        else:
            keys = [scope[0], ".".join(scope[:2])]
            nested.add(scope[0])
        keys += [group for _, group, keep, drop in named if in_group(path, keep, drop)]
        groups_of[name] = {(key, clock) for key in keys}
    members = defaultdict(list)
    for name, keys in groups_of.items():
        for key in keys:
            if not (key[0].endswith("_own") and key[0][:-4] not in nested):
                members[key].append(name)
    leaf = defaultdict(float)
    for buffer in clock_cells:
        output = instances[buffer][1].get("Y") or instances[buffer][1].get("GCLK")
        if not output:
            continue
        registers = [n for n, pin in sinks_of[output] if n in register_path and pin == "CLK"]
        if not registers:
            continue
        loads = [n for n, pin in sinks_of[output] if n in clock_cells and not (instances[n][1].get("Y") or instances[n][1].get("GCLK"))]
        cost = total[buffer] + sum(total[n] for n in loads)
        for register in registers:
            for key in groups_of[register]:
                leaf[key] += cost / len(registers)
    activity = {}
    if args.access:
        for match in re.finditer(r"^(\S+)\s+(\w+_clk)\s+(\d+)\s+(\d+)\s+(\d+)\s+[\d.]+%\s+(\S+) \(([\d.]+)%\)$", text, re.M):
            activity[(match.group(1), match.group(2))] = (int(match.group(4)), int(match.group(5)), match.group(6))
    group_rows = []
    for key in sorted(members):
        registers_mw = mw(sum(total[n] for n in members[key]))
        power_mw = registers_mw + mw(leaf[key])
        row = [key[0], key[1], len(members[key]), registers_mw, mw(leaf[key]), power_mw]
        if key in activity:
            cycles, changed, _ = activity[key]
            row += [100 * changed / cycles, (1 - changed / cycles) * power_mw - mw(max(icg))]
        else:
            row += ["-", "-"]
        group_rows.append(row)
    print("\nRegister groups: sequential cells and the leaf clock cells that drive them (shared by register count), mW\n")
    print(table(["group", "clock", "registers", "register mW", "leaf mW", "total mW", "active %", "saving mW"], group_rows,
                ["{}", "{}", "{:d}", "{:.3f}", "{:.3f}", "{:.3f}", "{:.2f}", "{:.3f}"]))
    unnamed = [n for n, p in register_path.items() if not split_path(p)[0]]
    print(f"\nregisters outside every unit: {len(unnamed)} ({', '.join(sorted(unnamed)[:6])})")


if __name__ == "__main__":
    main()
