#!/usr/bin/env python3
"""Crossing bounds of the functional SDC against the rule for Gray and toggle crossings.

A Gray-coded pointer crosses safely only while the skew between its bits at the synchronizer stays
below the time between two changes of the pointer at the source. Otherwise the capture can take some
bits from one value and the rest from a later one, which gives a value that was never sent. The bits'
skew is at most the bound of set_max_delay -ignore_clock_latency, so each bound must be no longer than
the capture clock's period and no longer than the shortest time between two changes of any signal
that it covers. The sources and their change intervals come from the RTL and stand in SOURCES below.
"""

import argparse
import re
import sys

# The SDC's set of paths -> (capture clock, [(signal, source clock, source cycles between changes, why)])
# A reset's assertion is one signal with no successor value, so only the capture period applies to it.
SOURCES = {
    "core_synchronizers": ("core_clk", [
        ("u_ingress wr_gray", "phy_clk", 1, "steps at most once a write cycle"),
        ("u_ingress drain_req", "phy_clk", 1, "one toggle a drain, registered in phy_clk"),
        ("u_ingress overflow and framing toggles", "phy_clk", 1, "each bit toggles alone, registered"),
        ("u_mac_if freed_gray", "mac_clk", 1, "steps at most once a read cycle"),
        ("u_mac_if desc_req", "mac_clk", 1, "one toggle a descriptor, registered in mac_clk"),
    ]),
    "tsf_synchronizers": ("core_clk", [
        ("mac_tsf_gray", "mac_clk", 1, "registered in mac_clk; a TSF write is covered by the agreement rule"),
    ]),
    "phy_synchronizers": ("phy_clk", [
        ("u_ingress rd_gray", "core_clk", 1, "registered from rd_ptr, which can step in every core cycle"),
        ("u_ingress drain_ack", "core_clk", 1, "one toggle a drain, registered in core_clk"),
    ]),
    "mac_synchronizers": ("mac_clk", [
        ("u_mac_if written_gray", "core_clk", 4, "steps once a complete report of four words"),
        ("u_mac_if desc_ack", "core_clk", 5,
         "one toggle a descriptor; two mac_clk and three core_clk synchronizer stages lie between two"),
    ]),
    "descriptor_hold": ("core_clk", [
        ("u_mac_if desc_hold", "mac_clk", 1, "loaded at most once a mac cycle, taken two core cycles later"),
    ]),
    "core_resets": ("core_clk", []),
    "ctl_resets": ("ctl_clk", []),
    "phy_resets": ("phy_clk", []),
    "mac_resets": ("mac_clk", []),
    "fab_resets": ("fab_clk", []),
}

CLOCK = re.compile(r"^\s*create_clock\s+-name\s+(\w+)\s+-period\s+([\d.]+)")
MAX_DELAY = re.compile(
    r"^\s*set_max_delay\s+-ignore_clock_latency\s+([\d.]+)\s+"
    r"(?:-through\s+\$(\w+)\s+-to\s+\[get_clocks\s+(\w+)\]|-to\s+\$(\w+))\s*$")


def check(path):
    periods = {}
    bounds = {}
    problems = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            match = CLOCK.match(line)
            if match:
                periods[match.group(1)] = float(match.group(2))
                continue
            if "set_max_delay" not in line or line.lstrip().startswith("#"):
                continue
            match = MAX_DELAY.match(line)
            if not match:
                problems.append(f"line {number}: set_max_delay not understood: {line.strip()}")
                continue
            bound, through, clock, target = match.groups()
            name = through or target
            if name in bounds:
                problems.append(f"line {number}: {name} bounded twice")
            bounds[name] = (float(bound), clock, number)

    for name in sorted(set(bounds) - set(SOURCES)):
        problems.append(f"{name}: bounded in the SDC, but no sources are listed for it")
    for name in sorted(set(SOURCES) - set(bounds)):
        problems.append(f"{name}: sources are listed, but the SDC has no bound for it")

    for name in sorted(set(bounds) & set(SOURCES)):
        bound, clock, number = bounds[name]
        capture, sources = SOURCES[name]
        if clock is not None and clock != capture:
            problems.append(f"{name}: captured by {clock} in the SDC, by {capture} here")
        if capture not in periods:
            problems.append(f"{name}: no period for {capture}")
            continue
        limit, reason = periods[capture], f"{capture} period"
        for signal, source, cycles, _ in sources:
            if source not in periods:
                problems.append(f"{name}: no period for {source}")
                continue
            interval = cycles * periods[source]
            if interval < limit:
                limit, reason = interval, f"{signal} changes {interval:.1f} ps apart"
        verdict = "ok  " if bound <= limit + 0.001 else "FAIL"
        print(f"{verdict} {name:20s} bound {bound:8.3f} ps, limit {limit:8.3f} ps ({reason})")
        if verdict == "FAIL":
            problems.append(f"{name}: bound {bound} ps on line {number} exceeds {limit:.3f} ps ({reason})")

    for problem in problems:
        print(f"FAIL {problem}")
    print(f"crossing bounds: {len(bounds)} read, {len(problems)} problems")
    return not problems and bounds


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("sdc")
    args = parser.parse_args()
    sys.exit(0 if check(args.sdc) else 1)


if __name__ == "__main__":
    main()
