#!/usr/bin/env python3
import argparse
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PARAMETER = re.compile(r"(parameter\s+int\s+GATHER_ENTRIES\s*=\s*)\d+")
FIGURE = re.compile(r"^FIGURE stores_per_cycle (\S+)$", re.MULTILINE)


def stop(message):
    print(f"gather_depths: FAIL {message}")
    sys.exit(1)


def build(depth, design, work, jobs):
    source = (ROOT / "rtl/l1d.sv").read_text()
    changed, count = PARAMETER.subn(rf"\g<1>{depth}", source)
    if count != 1:
        stop(f"rtl/l1d.sv holds {count} GATHER_ENTRIES defaults, expected one")
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)
    (work / "l1d.sv").write_text(changed)

    # the copy stands in for rtl/l1d.sv, every other file is the project's own
    files = [str(work / "l1d.sv") if name == "rtl/l1d.sv" else name for name in design["files"]]
    models = sorted(str(path.relative_to(ROOT)) for path in (ROOT / "models").glob("*.sv"))
    bench = design["bench"]
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-j", str(jobs),
               "--output-split", "20000", "--top-module", bench["top"],
               "-Mdir", str(work / "obj"), "-o", "bench"] + models + files + bench["files"]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    (work / "build.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        stop(f"depth {depth}: Verilator build failed, see {work / 'build.log'}")
    return work / "obj" / "bench"


# returns the figure, or None, and a problem, or None
def run(depth, binary, period, work):
    command = [str(binary), "+test=workload", f"+period_ns={period}"]
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=300)
    except subprocess.TimeoutExpired:
        return None, f"depth {depth}: workload run timed out"
    (work / "workload.log").write_text(result.stdout + result.stderr)
    figures = FIGURE.findall(result.stdout)
    figure = float(figures[0]) if len(figures) == 1 else None
    lines = [line for line in result.stdout.splitlines() if line.startswith("BENCH")]
    if result.returncode != 0 or not lines or lines[-1] != "BENCH PASS" or any("FAIL" in line for line in lines):
        return figure, f"depth {depth}: workload run did not pass, see {work / 'workload.log'}"
    if figure is None:
        return None, f"depth {depth}: no stores_per_cycle figure in the workload run"
    return figure, None


def main():
    parser = argparse.ArgumentParser(description="Builds the testbench at every gather buffer depth and "
                                     "checks the store throughput of its workload run.")
    parser.add_argument("--minimum", type=float, default=1.0, help="stores per cycle each depth must reach")
    parser.add_argument("--depths", default="1,2,3,4")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--build", default="build/bench/gather_depths")
    args = parser.parse_args()

    if shutil.which("verilator") is None:
        stop("verilator not found")
    design = json.loads((ROOT / "design.json").read_text())
    period = design["clocks"][0]["period_ns"]

    # every depth is measured before the verdict
    problems = []
    for depth in [int(value) for value in args.depths.split(",")]:
        work = ROOT / args.build / f"depth{depth}"
        binary = build(depth, design, work, args.jobs)
        figure, problem = run(depth, binary, period, work)
        if problem:
            problems.append(problem)
        if figure is None:
            print(f"GATHER_ENTRIES {depth}: stores_per_cycle missing", flush=True)
            continue
        print(f"GATHER_ENTRIES {depth}: stores_per_cycle {figure:.3f}", flush=True)
        if figure < args.minimum:
            problems.append(f"depth {depth}: {figure:.3f} stores per cycle, below {args.minimum}")

    if problems:
        stop("; ".join(problems))
    print(f"gather_depths: PASS, at least {args.minimum} stores per cycle at every depth")


if __name__ == "__main__":
    main()
