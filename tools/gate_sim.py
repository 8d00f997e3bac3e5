"""Cell models, netlist preparation and simulator runs for the gate-level simulations."""

import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
LIB_DIR = FLOW_HOME / "platforms/asap7/lib/NLDM"
VT_FLAVOURS = ["LVT", "RVT", "SLVT"]
LIB_GROUPS = ["AO", "INVBUF", "OA", "SIMPLE", "SEQ"]
ICG_TEMPLATE = ROOT / "tb/cells/ICGx1_ASAP7_75t_R.v"
MACRO_MODELS = sorted((ROOT / "tb/macros").glob("*.v"))

# exit codes shared by both simulations
PASS = 0
MISMATCH = 1
CANNOT_RUN = 2


class CannotRun(Exception):
    pass


def log(message):
    print(message, flush=True)


def require_tool(name):
    if shutil.which(name) is None:
        raise CannotRun(f"{name} is not installed")


def liberty_files():
    files = []
    for name in VT_FLAVOURS:
        for group in LIB_GROUPS:
            found = sorted(LIB_DIR.glob(f"asap7sc7p5t_{group}_{name}_TT_nldm_*.lib*"))
            if not found:
                raise CannotRun(f"no TT Liberty file for {group} {name} in {LIB_DIR}")
            files.append(found[0])
    return files


def build_cell_models(work):
    """Write models of every standard cell from the TT Liberty files, plus the clock gates."""
    require_tool("yosys")
    work.mkdir(parents=True, exist_ok=True)
    cells = work / "cells.v"
    script = work / "cells.ys"

    # Yosys has no reading of statetable cells, so the clock gates are skipped here
    # and take the project's own model below.
    lines = [f"read_liberty -ignore_miss_func {path}" for path in liberty_files()]
    lines += ["opt_clean", f"write_verilog -noattr {cells}"]
    script.write_text("\n".join(lines) + "\n")
    result = subprocess.run(["yosys", "-q", "-s", str(script)], capture_output=True, text=True,
                            env=dict(os.environ, TMPDIR="/tmp"))
    if result.returncode != 0 or not cells.exists():
        raise CannotRun("yosys could not write the cell models:\n" + result.stderr[-2000:])

    # clock gates of every size and flavour
    template = ICG_TEMPLATE.read_text()
    gates = []
    for path in sorted(LIB_DIR.glob("asap7sc7p5t_SEQ_*_TT_nldm_*.lib")):
        gates += re.findall(r"cell \((ICG\w+)\)", path.read_text())
    if "ICGx1_ASAP7_75t_R" not in gates:
        raise CannotRun("no ICGx1_ASAP7_75t_R in the SEQ Liberty files")
    with open(work / "clock_gates.v", "w") as out:
        for name in sorted(set(gates)):
            out.write(template.replace("ICGx1_ASAP7_75t_R", name) + "\n")
    return [cells, work / "clock_gates.v"]


MODULE_RE = re.compile(r"^\s*module\s+(\\\S+|\w+)", re.M)
INSTANCE_RE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule", "supply0",
            "supply1", "tri", "always", "initial", "function", "task", "begin", "end", "else"}


def defined_modules(paths):
    names = set()
    for path in paths:
        names.update(MODULE_RE.findall(Path(path).read_text()))
    return names


WIRE_RE = re.compile(r"^\s*wire\s+(?:\[[^\]]*\]\s*)?(\\\S+|\w+)\s*;", re.M)
PORT_RE = re.compile(r"^\s*(?:input|output|inout)\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?(\\\S+|\w+)",
                     re.M)


def rename_module_nets(text, taken):
    """Rename the nets of one module that share their name with one of its instances."""
    instances = {name for kind, name in INSTANCE_RE.findall(text) if kind not in KEYWORDS}
    clashes = sorted((instances & set(WIRE_RE.findall(text))) - set(PORT_RE.findall(text)))
    if not clashes:
        return text, []
    escaped = [name for name in clashes if name.startswith("\\")]
    if escaped:
        raise CannotRun(f"escaped net names shared with instances: {', '.join(escaped[:5])}")
    if any(name + "_net" in taken for name in clashes):
        raise CannotRun("cannot rename nets that clash with instances: the new name is taken")
    token = re.compile(r"(?<![\w$\\.])(" + "|".join(clashes) + r")(?![\w$])")

    # the instance name itself stays, every use as a net takes the new name
    def replace(match):
        line_start = text.rfind("\n", 0, match.start()) + 1
        declaration = re.fullmatch(r"\s*(\w+)\s+", text[line_start:match.start()])
        if declaration and declaration.group(1) not in KEYWORDS:
            return match.group(1)
        return match.group(1) + "_net"

    return token.sub(replace, text), clashes


def rename_clashing_nets(text, work):
    """Give a new name to every net named like an instance of its module, which Verilog forbids."""
    taken = set(re.findall(r"[A-Za-z_][\w$]*", text))
    modules = re.split(r"(?m)^(?=\s*module\s)", text)
    renamed = []
    for index, module in enumerate(modules):
        modules[index], clashes = rename_module_nets(module, taken)
        renamed += clashes
    if not renamed:
        return text
    log(f"renamed {len(renamed)} nets that share their name with an instance "
        f"(for example {renamed[0]}), list in {work / 'renamed_nets.txt'}")
    (work / "renamed_nets.txt").write_text("\n".join(renamed) + "\n")
    return "".join(modules)


def prepare_netlist(netlist, work, models):
    """Check that every cell type of the netlist has a model; give physical-only cells empty ones.

    Returns the netlist to simulate (a renamed copy where names clash) and the file of empty models.
    """
    text = Path(netlist).read_text()
    renamed = rename_clashing_nets(text, work)
    if renamed != text:
        netlist = work / "netlist.v"
        netlist.write_text(renamed)
        text = renamed
    own = set(MODULE_RE.findall(text))
    known = own | defined_modules(models)
    used = {}
    for kind, _ in INSTANCE_RE.findall(text):
        if kind not in KEYWORDS:
            used[kind] = used.get(kind, 0) + 1

    # A cell without a model may only be a tap, filler or decap, seen as an instance
    # with no connection at all.
    stubs = []
    for kind in sorted(set(used) - known):
        empty = len(re.findall(rf"^\s*{kind}\s+(?:\\\S+|\w+)\s*\(\s*\)\s*;", text, re.M))
        if empty != used[kind]:
            raise CannotRun(f"no model for cell {kind} ({used[kind] - empty} connected instances)")
        stubs.append(kind)
    path = work / "physical_cells.v"
    path.write_text("".join(f"module {kind} ();\nendmodule\n" for kind in stubs))
    instances = sum(count for kind, count in used.items() if kind not in own)
    log(f"netlist {netlist}: {instances} cell instances of {len(used)} types, "
        f"{len(stubs)} physical-only types without pins ({', '.join(stubs) or 'none'})")
    return netlist, path


def run(command, log_path, timeout):
    start = time.time()
    with open(log_path, "w") as out:
        try:
            result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CannotRun(f"{command[0]} ran past {timeout} s, see {log_path}")
    seconds = time.time() - start
    if result.returncode != 0:
        tail = Path(log_path).read_text()[-3000:]
        raise CannotRun(f"{command[0]} exited with {result.returncode}, see {log_path}\n{tail}")
    return seconds


def compile_and_run(simulator, top, sources, work, plusargs, timeout, threads):
    """Build the bench with Icarus or Verilator and run it; returns the log text and the times."""
    sources = [str(path) for path in sources]
    if simulator == "icarus":
        require_tool("iverilog")
        require_tool("vvp")
        image = work / f"{top}.vvp"
        build = run(["iverilog", "-g2012", "-o", str(image), "-s", top] + sources,
                    work / "build.log", timeout)
        command = ["vvp", "-n", str(image)] + plusargs
    elif simulator == "verilator":
        require_tool("verilator")
        objects = work / "obj"
        shutil.rmtree(objects, ignore_errors=True)

        # The C++ is compiled at -O0 because the build takes nearly all the time, and the
        # run still takes under a second at 130k cells.
        build = run(["verilator", "--binary", "--timing", "-j", str(threads), "-Wno-fatal",
                     "-Wno-lint", "-Wno-style", "-Wno-MULTITOP", "--top-module", top,
                     "-Mdir", str(objects), "--x-assign", "fast", "--x-initial", "fast",
                     "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"]
                    + sources, work / "build.log", timeout)
        command = [str(objects / f"V{top}")] + plusargs
    else:
        raise CannotRun(f"unknown simulator {simulator}")
    log(f"{simulator} build: {build:.1f} s")
    simulate = run(command, work / "run.log", timeout)
    log(f"{simulator} run: {simulate:.1f} s")
    return (work / "run.log").read_text(), build, simulate


def main_guard(body):
    """Run a simulation's main function; anything that stops it is exit code 2, never a pass."""
    try:
        sys.exit(body())
    except CannotRun as error:
        log(f"CANNOT RUN: {error}")
        sys.exit(CANNOT_RUN)
    except Exception as error:
        log(f"CANNOT RUN: {type(error).__name__}: {error}")
        sys.exit(CANNOT_RUN)
