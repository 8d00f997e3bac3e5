#!/usr/bin/env python3
"""Operations and expected events of the ftm_timebase unit bench, written to tests/cases/unit_timebase/.

ops.hex line: op[3:0] | fields. op 1 header: type[7:0] seq[7:0] count[47:0] rx;
op 2 result: void detect[3:0] tap[39:0] frac[35:0]. events.hex: rx seq[7:0] time[63:0] chains[3:0] first[1:0].
"""
import argparse
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.normpath(os.path.join(HERE, "..", ".."))
OUT = os.path.join(ROOT, "tests", "cases", "unit_timebase")
sys.path.insert(0, os.path.join(ROOT, "model"))

from ftm_model import timebase as tb  # noqa: E402


class Result:
    def __init__(self, detect, taps, fracs):
        self.detect = detect
        self.taps = taps
        self.fracs = fracs


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("seed", nargs="?", type=int, default=7)
    parser.add_argument("--out", default=OUT)
    args = parser.parse_args()
    seed = args.seed
    out = args.out
    rng = random.Random(seed)
    cal = [rng.randint(-2**31, 2**31 - 1) for _ in range(4)]
    cal[1] = -1234567
    tx_offset = rng.randint(-2**31, 2**31 - 1)
    rx_delay = 3_000_000
    ext = tb.CountExtender()
    queue = []
    ops = []
    events = []
    voids = 0
    overruns = 0
    count = 2**48 - 5_000_000
    seq = 0

    def header(kind, at=None):
        nonlocal count, seq, overruns
        if at is None:
            count = (count + rng.randint(1, 3_000_000)) & tb.MASK48
        else:
            count = at & tb.MASK48
        seq = (seq + 1) & 0xFF
        htype = {"rx": 0x01, "tx": 0x02, "other": rng.choice([0x00, 0x03, 0x7F, 0xFF])}[kind]
        e = ext.extend(count)
        ops.append((1 << 100) | (htype << 57) | (seq << 49) | (count << 1) | (1 if kind == "rx" else 0))
        if kind == "rx":
            if len(queue) == 2:
                queue.pop(0)
                overruns += 1
            queue.append((e, seq))
        elif kind == "tx":
            ev = tb.transmitted_event(e, seq, tx_offset)
            events.append((0, ev.seq, ev.time, 0, 0))

    def result(void=False, detect=None):
        nonlocal voids
        if detect is None:
            detect = rng.randrange(16)
        taps = [rng.choice([rng.randint(-32, -1), rng.randint(0, 479), -32, 479, 0]) for _ in range(4)]
        fracs = [rng.choice([rng.randint(-128, 128), -128, 128, 0, -1, 1]) for _ in range(4)]
        taps = [t if detect >> c & 1 else 0 for c, t in enumerate(taps)]
        fracs = [f if detect >> c & 1 else 0 for c, f in enumerate(fracs)]
        if rng.random() < 0.2 and detect:
            # equal times on two chains: the lower chain must win
            taps = [taps[0]] * 4
            fracs = [fracs[0]] * 4
        tap_field = sum((t & 0x3FF) << (10 * c) for c, t in enumerate(taps))
        frac_field = sum((f & 0x1FF) << (9 * c) for c, f in enumerate(fracs))
        ops.append((2 << 100) | (int(void) << 80) | (detect << 76) | (tap_field << 36) | frac_field)
        if void:
            voids += 1
        if queue:
            e, s = queue.pop(0)
            if not void:
                ev, _ = tb.received_event(e, s, Result(detect, taps, fracs), cal)
                events.append((1, ev.seq, ev.time, ev.chains, ev.first))

    # across the 2^48 wrap: transmitted, other and received frames
    for i in range(60):
        header(rng.choice(["rx", "tx", "tx", "other"]))
        if queue and rng.random() < 0.7:
            result(void=rng.random() < 0.15)
    while queue:
        result()
    # equal chain times and no detection
    header("rx")
    result(detect=0)
    header("rx")
    result(detect=0b1111)
    # overrun: three received headers, the oldest is dropped
    header("rx")
    header("rx")
    header("rx")
    result()
    result(void=True)
    # results that arrive while transmitted events wait
    for i in range(40):
        header(rng.choice(["rx", "rx", "tx"]))
        if rng.random() < 0.5:
            header("tx")
        while queue and rng.random() < 0.8:
            result(void=rng.random() < 0.1)
    while queue:
        result()
    # out of order: a transmitted header of a later frame ahead of a received one keeps the epoch
    latest = count
    header("tx", latest + 2_000_000)
    header("rx", latest + 1_000_000)
    result()
    header("rx", latest + 3_000_000)
    result()
    # two forward steps of just under 2^47 up to the next wrap, across it, and one count from before it
    latest = count
    header("tx", latest + 2**47 - 1)
    header("tx", latest + 2**48 - 10_000_000)
    header("tx", latest + 2**48 + 1_000)
    header("rx", latest + 2**48 - 5_000)
    result()
    header("tx", latest + 2**48 + 2_000)

    os.makedirs(out, exist_ok=True)
    with open(os.path.join(out, "tb_ops.hex"), "w") as f:
        for op in ops:
            f.write("%026x\n" % op)
    with open(os.path.join(out, "tb_events.hex"), "w") as f:
        for rx, s, t, chains, first in events:
            f.write("%020x\n" % ((rx << 78) | (s << 70) | (t << 6) | (chains << 2) | first))
    with open(os.path.join(out, "tb_params.txt"), "w") as f:
        f.write("%d %d %d %d %d\n" % (len(ops), len(events), voids, overruns, rx_delay))
        f.write("%08x %08x %08x %08x %08x\n" % (tx_offset & 0xFFFFFFFF, cal[0] & 0xFFFFFFFF,
                                                cal[1] & 0xFFFFFFFF, cal[2] & 0xFFFFFFFF, cal[3] & 0xFFFFFFFF))
    with open(os.path.join(out, "about.txt"), "w") as f:
        f.write("GENERATED by `python3 model/unit_vectors/timebase.py %d` from the repository root.\n"
                "Do not edit by hand. Read by the events mode of tb/unit/ftm_timebase_tb.sv: tb_ops.hex\n"
                "(headers and results), tb_events.hex (events) and tb_params.txt (counts and offsets).\n" % seed)
    print("timebase vectors: %d ops, %d events, %d voids, %d overruns" % (len(ops), len(events), voids, overruns))


if __name__ == "__main__":
    main()
