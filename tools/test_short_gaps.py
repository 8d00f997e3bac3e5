"""Runs tools/check_short_gaps.py on the layouts of tests/cases/short_gaps/cases.txt.

Each case is written as a GDS into the work folder; the check must exit with the case's code and print
a FAIL line for each rule that the case names. Prints 'ok' or 'MISS' for each case and exits 1 on any miss.

    python3 tools/test_short_gaps.py [WORK]
"""

import pathlib
import re
import subprocess
import sys

import klayout.db as kdb

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASES = ROOT / "tests/cases/short_gaps/cases.txt"
LAYERS = {"M1": 19, "M2": 20, "M3": 30, "M8": 80, "M9": 90}


def read_cases():
    cases = []
    for number, line in enumerate(CASES.read_text().splitlines(), 1):
        line = line.split("#", 1)[0].split()
        if not line:
            continue
        if line[0] == "case":
            cases.append({"name": line[1], "exit": int(line[2]), "rules": line[3:], "top": [], "kit": []})
        elif line[0] == "kit" and len(line) == 6 and line[1] in LAYERS:
            cases[-1]["kit"].append((line[1], *map(int, line[2:])))
        elif len(line) == 5 and line[0] in LAYERS:
            cases[-1]["top"].append((line[0], *map(int, line[1:])))
        else:
            raise SystemExit(f"{CASES}:{number}: cannot read '{' '.join(line)}'")
    return cases


def write(case, path):
    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("TOP")
    kit = layout.create_cell("KIT_CELL")
    layers = {name: layout.layer(number, 0) for name, number in LAYERS.items()}
    for layer, *box in case["top"]:
        top.shapes(layers[layer]).insert(kdb.Box(*box))
    if case["kit"]:
        kit.shapes(layout.layer(11, 0)).insert(kdb.Box(0, 0, 10, 10))
        for layer, *box in case["kit"]:
            kit.shapes(layers[layer]).insert(kdb.Box(*box))
        top.insert(kdb.CellInstArray(kit.cell_index(), kdb.Trans()))
    else:
        layout.delete_cell(kit.cell_index())
    if case["exit"] != 2:
        for name, layer in layers.items():
            top.shapes(layer).insert(kdb.Box(50000, 50000, 51000, 51000))
    layout.write(str(path))


def main():
    work = pathlib.Path(sys.argv[1] if len(sys.argv) > 1 else ROOT / "build/short_gaps_test")
    work.mkdir(parents=True, exist_ok=True)
    misses = 0
    for case in read_cases():
        gds = work / f"{case['name']}.gds"
        write(case, gds)
        run = subprocess.run([sys.executable, str(ROOT / "tools/check_short_gaps.py"), str(gds)],
                             capture_output=True, text=True, timeout=300)
        (work / f"{case['name']}.log").write_text(run.stdout + run.stderr)
        failed = set(re.findall(r"^FAIL (\S+):", run.stdout, re.M))
        problems = []
        if run.returncode != case["exit"]:
            problems.append(f"exit {run.returncode}, expected {case['exit']}")
        if failed != set(case["rules"]):
            problems.append(f"FAIL lines for {sorted(failed)}, expected {case['rules']}")
        print(f"{'MISS' if problems else 'ok  '} {case['name']}: exit {run.returncode}"
              + (f" ({'; '.join(problems)})" if problems else "") + (f" {sorted(failed)}" if failed else ""))
        misses += bool(problems)
    print(f"{'FAIL' if misses else 'PASS'} short-gap check tests: {misses} missed")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
