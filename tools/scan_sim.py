#!/usr/bin/env python3
"""Scan shift simulation of a stitched netlist, checked chain by chain against its chain file."""

import argparse
import random
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import gate_sim  # noqa: E402

CHAINS = 24
BENCH = gate_sim.ROOT / "tb/gate/ftm_shift_tb.sv"


def read_chains(path):
    chains = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 5 or not fields[0].isdigit() or not fields[1].isdigit() \
                or fields[3] not in ("flop", "lockup"):
            raise gate_sim.CannotRun(f"{path}:{number}: cannot parse '{line}'")
        chain, position = int(fields[0]), int(fields[1])
        elements = chains.setdefault(chain, [])
        if position != len(elements):
            raise gate_sim.CannotRun(f"{path}:{number}: chain {chain} position {position} "
                                     f"out of order")
        elements.append((fields[2], fields[3], fields[4]))
    if sorted(chains) != list(range(CHAINS)):
        raise gate_sim.CannotRun(f"{path} holds chains {sorted(chains)}, not 0 to {CHAINS - 1}")
    return chains


def verilog_name(name):
    plain = name.replace("\\", "")
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", plain):
        return plain
    return "\\" + plain + " "


def break_chain(netlist, chains, chain, work):
    """Copy the netlist with the SI pin of the middle flop of one chain tied low."""
    flops = [name for name, kind, _ in chains[chain] if kind == "flop"]
    victim = flops[len(flops) // 2]
    text = Path(netlist).read_text()
    found = re.search(r"^\s*\w+\s+" + re.escape(verilog_name(victim)) + r"\s*\(", text, re.M)
    if not found:
        raise gate_sim.CannotRun(f"no instance {victim} in {netlist}")
    start = found.start()
    end = text.index(";", start)
    cell = text[start:end]
    broken, count = re.subn(r"\.SI\s*\((?:[^()]*)\)", ".SI(1'b0)", cell)
    if count != 1:
        raise gate_sim.CannotRun(f"instance {victim} has {count} SI pins")
    copy = work / "broken.v"
    copy.write_text(text[:start] + broken + text[end:])
    gate_sim.log(f"broken copy {copy}: chain {chain}, SI of {victim} tied low")
    return copy


def delay_match(pattern, samples, bit):
    """Find the chain length and polarity that the output does follow, for the diagnosis."""
    cycles = len(samples)
    for delay in range(cycles // 2):
        for invert in (0, 1):
            if all(samples[cycle][bit] == str(pattern[cycle - delay] ^ invert)
                   for cycle in range(cycles // 2, cycles)):
                return delay + 1, invert
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", default=str(gate_sim.ROOT / "build/flow/results/6_final.v"))
    parser.add_argument("--chains",
                        default=str(gate_sim.ROOT / "build/flow/results/scan_chains.txt"))
    parser.add_argument("--work", default=str(gate_sim.ROOT / "build/sims/scan"))
    parser.add_argument("--simulator", choices=["verilator", "icarus"], default="verilator")
    parser.add_argument("--threads", type=int, default=3, help="Verilator build jobs")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--extra", type=int, default=64,
                        help="pattern bits beyond the longest chain")
    parser.add_argument("--break-chain", type=int, metavar="CHAIN",
                        help="simulate a copy with one SI of this chain tied low (must fail)")
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    netlist = Path(args.netlist)
    for path in (netlist, Path(args.chains)):
        if not path.exists():
            raise gate_sim.CannotRun(f"no file {path}")
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    chains = read_chains(args.chains)
    lengths = {chain: sum(kind == "flop" for _, kind, _ in chains[chain]) for chain in chains}
    if min(lengths.values()) == 0:
        raise gate_sim.CannotRun("a chain without flops")
    if args.break_chain is not None:
        netlist = break_chain(netlist, chains, args.break_chain, work)

    # pattern, one random stream per chain
    longest = max(lengths.values())
    cycles = longest + args.extra + longest
    generator = random.Random(args.seed)
    streams = [[generator.getrandbits(1) for _ in range(cycles)] for _ in range(CHAINS)]
    with open(work / "pattern.hex", "w") as out:
        for cycle in range(cycles):
            word = sum(streams[chain][cycle] << chain for chain in range(CHAINS))
            out.write(f"{word:06x}\n")

    models = gate_sim.build_cell_models(work)
    models += gate_sim.MACRO_MODELS
    netlist, physical = gate_sim.prepare_netlist(netlist, work, models)
    plusargs = [f"+pattern={work / 'pattern.hex'}", f"+cycles={cycles}"]
    output, build, simulate = gate_sim.compile_and_run(
        args.simulator, "ftm_shift_tb", [BENCH, netlist, physical] + models, work, plusargs,
        args.timeout, args.threads)

    # scan_out per cycle, bit 0 last in each printed word
    samples = []
    for line in output.splitlines():
        fields = line.split()
        if fields and fields[0] == "OUT":
            if len(fields) != 3 or int(fields[1]) != len(samples) or len(fields[2]) != CHAINS:
                raise gate_sim.CannotRun(f"cannot parse '{line}'")
            samples.append(fields[2][::-1])
    if "END" not in output.splitlines() or len(samples) != cycles:
        raise gate_sim.CannotRun(f"{len(samples)} of {cycles} cycles printed, no END")

    # After rising edge j the last flop of an n-flop chain holds scan_in of cycle j - n + 1,
    # inverted once per flop.
    failed = 0
    gate_sim.log(f"{cycles} shift cycles, seed {args.seed}, longest chain {longest} flops")
    for chain in range(CHAINS):
        length = lengths[chain]
        lockups = len(chains[chain]) - length
        domains = []
        for _, _, domain in chains[chain]:
            if not domains or domains[-1] != domain:
                domains.append(domain)
        invert = length % 2
        wrong = 0
        first = None
        for cycle in range(length - 1, cycles):
            expected = str(streams[chain][cycle - length + 1] ^ invert)
            if samples[cycle][chain] != expected:
                wrong += 1
                if first is None:
                    first = (cycle, expected, samples[cycle][chain])
        label = f"chain {chain:2d}  length {length:4d}  lockups {lockups}  {'>'.join(domains):40s}"
        if first is None:
            gate_sim.log(f"{label}  OK ({cycles - length + 1} bits)")
            continue
        failed += 1
        match = delay_match(streams[chain], samples, chain)
        seen = (f", output follows a chain of {match[0]} flops{', inverted' if match[1] else ''}"
                if match else "")
        gate_sim.log(f"{label}  MISMATCH at cycle {first[0]}: expected {first[1]}, got {first[2]}, "
                     f"{wrong} of {cycles - length + 1} bits wrong{seen}")

    gate_sim.log(f"build {build:.1f} s, run {simulate:.1f} s")
    if failed:
        gate_sim.log(f"SCAN SIM FAIL: {failed} of {CHAINS} chains mismatch")
        return gate_sim.MISMATCH
    gate_sim.log(f"SCAN SIM PASS: {CHAINS} chains shift their pattern")
    return gate_sim.PASS


if __name__ == "__main__":
    gate_sim.main_guard(main)
