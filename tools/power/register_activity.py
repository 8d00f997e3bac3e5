#!/usr/bin/env python3
"""Monitor of the cycles in which the registers of each group change, from the yosys JSON of the RTL"""
import argparse
import json
import sys

CLOCKS = ["core_clk", "ctl_clk", "phy_clk", "mac_clk", "fab_clk"]
TOP = "ftm_tb.dut"
PASS_THROUGH = {"$and", "$or", "$not", "$mux", "$buf", "$pos", "$logic_and", "$logic_or"}


def split_path(path):
    """Dotted RTL path into scope names and the variable, keeping brackets whole"""
    parts = []
    depth = 0
    current = ""
    for char in path:
        if char == "." and depth == 0:
            parts.append(current)
            current = ""
            continue
        depth += char == "["
        depth -= char == "]"
        current += char
    parts.append(current)
    return parts[:-1], parts[-1]


def under(path, prefix):
    return path == prefix or path.startswith(prefix + ".") or path.startswith(prefix + "[")


def group_file(path):
    """Lines of a groups file, NAME PREFIX ... with -PREFIX for a part left out"""
    entries = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#")[0].split()
            if words:
                keep = [p for p in words[1:] if not p.startswith("-")]
                drop = [p[1:] for p in words[1:] if p.startswith("-")]
                entries.append((f"{path}:{number}", words[0], keep, drop))
    return entries


def in_group(path, keep, drop):
    return any(under(path, p) for p in keep) and not any(under(path, p) for p in drop)


def read_groups(path, registers):
    groups = {}
    for where, name, keep, drop in group_file(path):
        for prefix in keep + drop:
            if not any(under(r[0], prefix) for r in registers):
                sys.exit(f"register_activity: {where}: {prefix} matches no register")
        members = [r for r in registers if in_group(r[0], keep, drop)]
        clocks = {r[2] for r in members}
        if len(clocks) != 1:
            sys.exit(f"register_activity: {where}: group {name} spans clocks {sorted(clocks)}")
        groups[(name, clocks.pop())] = [r[3] for r in members]
    return groups


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="yosys JSON of the flattened RTL")
    parser.add_argument("output", help="SystemVerilog monitor to write")
    parser.add_argument("--groups", help="file of named groups besides the units and their instances")
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)
    if "ftm_top" not in design["modules"]:
        sys.exit("register_activity: no ftm_top in " + args.design)
    module = design["modules"]["ftm_top"]
    cells = module["cells"]

    # clock tracing
    names = {}
    for name, net in module["netnames"].items():
        for bit in net["bits"]:
            if isinstance(bit, int):
                names.setdefault(bit, set()).add(name)
    drivers = {}
    for cell in cells.values():
        for port, direction in cell.get("port_directions", {}).items():
            if direction == "output":
                for bit in cell["connections"][port]:
                    drivers[bit] = cell

    def root_clock(bit, seen=()):
        for clock in CLOCKS:
            if clock in names.get(bit, ()):
                return clock
        cell = drivers.get(bit)
        if cell is None or cell["type"] not in PASS_THROUGH or bit in seen:
            return None
        for port, direction in cell["port_directions"].items():
            if direction != "input":
                continue
            for source in cell["connections"][port]:
                if isinstance(source, int):
                    clock = root_clock(source, seen + (bit,))
                    if clock:
                        return clock
        return None

    # registers and register arrays, the SRAM models of tb/macros left out
    found = []
    clocked_arrays = {}
    for cell in cells.values():
        if cell["type"] == "$memwr_v2" and int(cell["parameters"]["CLK_ENABLE"], 2):
            clocked_arrays[cell["parameters"]["MEMID"].lstrip("\\")] = cell["connections"]["CLK"][0]
    for cell_name, cell in cells.items():
        if "dff" not in cell["type"]:
            continue
        if not cell_name.startswith("$driver$"):
            sys.exit(f"register_activity: flip-flop {cell_name} has no RTL name")
        if not cell["attributes"].get("src", "").startswith("tb/macros/"):
            found.append((cell_name[len("$driver$"):], len(cell["connections"]["Q"]), cell["connections"]["CLK"][0]))
    for array, memory in module.get("memories", {}).items():
        array = array.lstrip("\\")
        if array not in clocked_arrays or memory["attributes"].get("src", "").startswith("tb/macros/"):
            continue
        start = int(memory["start_offset"])
        for index in range(start, start + int(memory["size"])):
            found.append((f"{array}[{index}]", int(memory["width"]), clocked_arrays[array]))
    registers = []
    for path, width, clock_bit in sorted(found):
        clock = root_clock(clock_bit)
        if clock is None:
            sys.exit(f"register_activity: no block clock found for {path}")
        registers.append((path, width, clock, len(registers)))
    if not registers:
        sys.exit("register_activity: no registers found")

    # groups: unit, sub-instance and, where a unit has both, the unit's own registers, each within one clock
    groups = {}
    nested = set()
    for path, width, clock, index in registers:
        scope, _ = split_path(path)
        if not scope:
            keys = ["ftm_top"]
        elif len(scope) == 1:
            keys = [scope[0], scope[0] + "_own"]
        else:
            keys = [scope[0], ".".join(scope[:2])]
            nested.add(scope[0])
        for key in keys:
            groups.setdefault((key, clock), []).append(index)
    for key, clock in list(groups):
        if key.endswith("_own") and key[:-4] not in nested:
            del groups[(key, clock)]
    if args.groups:
        groups.update(read_groups(args.groups, registers))

    # monitor: one block per clock, every register compared with its value at the last edge
    lines = [
        "// Generated by tools/power/register_activity.py from the RTL under test; do not edit",
        "`timescale 1ns/1ps",
        "module ftm_register_activity (",
        ",\n".join(f"  input logic {clock}" for clock in CLOCKS),
        ");",
        "",
    ]
    for path, width, clock, index in registers:
        lines.append(f"  logic [{width - 1}:0] last_{index};")
        lines.append(f"  logic change_{index};")
        lines.append(f"  longint unsigned changed_{index} = 0;")
    for number in range(len(groups)):
        lines.append(f"  longint unsigned group_{number} = 0;")
    for clock in CLOCKS:
        lines.append(f"  longint unsigned cycles_{clock} = 0;")
    lines.append("")
    ordered = sorted(groups.items())
    for clock in CLOCKS:
        members = [r for r in registers if r[2] == clock]
        if not members:
            continue
        lines.append(f"  always @(posedge {clock}) begin")
        lines.append(f"    if (cycles_{clock} > 0) begin")
        for path, width, _, index in members:
            lines.append(f"      change_{index} = {TOP}.{path} != last_{index};")
            lines.append(f"      if (change_{index}) changed_{index}++;")
        for number, ((key, group_clock), indexes) in enumerate(ordered):
            if group_clock == clock:
                terms = " | ".join(f"change_{i}" for i in indexes)
                lines.append(f"      if ({terms}) group_{number}++;")
        lines.append("    end")
        for path, width, _, index in members:
            lines.append(f"    last_{index} = {TOP}.{path};")
        lines.append(f"    cycles_{clock}++;")
        lines.append("  end")
        lines.append("")

    # report, with the register of each group that changes most often
    lines.append("  final begin")
    lines.append("    longint unsigned most;")
    lines.append("    string busiest;")
    for number, ((key, clock), indexes) in enumerate(ordered):
        width = sum(registers[i][1] for i in indexes)
        lines.append("    most = 0;")
        lines.append('    busiest = "-";')
        for i in indexes:
            lines.append(f'    if (changed_{i} > most) begin most = changed_{i}; busiest = "{registers[i][0]}"; end')
        lines.append(f'    $display("REGISTERS {key} {clock} {width} %0d %0d %s %0d", cycles_{clock}, group_{number}, busiest, most);')
    lines += ["  end", "", "endmodule", ""]
    lines.append("bind ftm_top ftm_register_activity u_register_activity (" + ", ".join(f".{c}({c})" for c in CLOCKS) + ");")
    lines.append("")
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines))
    print(f"register_activity: {len(registers)} registers in {len(groups)} groups")


if __name__ == "__main__":
    main()
