#!/usr/bin/env python3
import argparse
import json
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent
MODELS = ["tb/models/ICGx1_ASAP7_75t_R.sv", "tb/models/fakeram_256x64.sv", "tb/models/fakeram_256x128.sv"]
TOP_FILE = "rtl/stereo_tracker.sv"
BUILD_LIMIT_S = 1200
RUN_LIMIT_S = 300

# register starts: Verilator's default of zeros, all ones, and a seeded random start
STARTS = {
    "zeros": [],
    "ones": ["+verilator+rand+reset+1"],
    "random": ["+verilator+rand+reset+2", "+verilator+seed+1"],
}

# every firing is printed, so that one run names all the assertions that fail in it
ERROR_LIMIT = "+verilator+error+limit+1000"
FIRING = re.compile(r"%Error: (\S+?:\d+): Assertion failed")


class Missing(Exception):
    pass


def build(folder, design, root, lanes, jobs):
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    top = PROJECT / root / TOP_FILE
    top_name = top
    if lanes is not None:
        text = top.read_text()
        pattern = re.compile(r"parameter int LANES = \d+$", re.M)
        if len(pattern.findall(text)) != 1:
            raise Missing(f"{TOP_FILE} has no single LANES default to set")
        top = folder / "stereo_tracker.sv"
        top.write_text(pattern.sub(f"parameter int LANES = {lanes}", text))
    sources = [PROJECT / root / name for name in MODELS]
    sources += [PROJECT / name if (PROJECT / name).resolve() != top_name.resolve() else top for name in design["files"]]
    sources += [PROJECT / name for name in design["bench"]["files"]]
    absent = [str(path) for path in sources if not path.is_file()]
    if absent:
        raise Missing(f"{', '.join(absent)} not found")
    if shutil.which("verilator") is None:
        raise Missing("verilator is not installed")
    command = [
        "verilator", "--binary", "--timing", "--assert", "--timescale", "1ns/1ps",
        "--x-initial", "unique", "--x-assign", "unique", "-O1", "-j", str(jobs),
        "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", design["bench"]["top"],
        "--Mdir", str(folder / "obj"), "-o", "bench", *[str(path) for path in sources],
    ]
    log = folder / "build.log"
    try:
        with open(log, "w") as stream:
            done = subprocess.run(command, cwd=PROJECT, stdout=stream, stderr=subprocess.STDOUT, timeout=BUILD_LIMIT_S)
    except subprocess.TimeoutExpired:
        raise Missing(f"verilator ran past {BUILD_LIMIT_S} s")
    if done.returncode != 0:
        tail = " | ".join(log.read_text(errors="replace").strip().splitlines()[-3:])
        raise Missing(f"verilator failed (exit {done.returncode}), see {log}: {tail}")
    return folder / "obj" / "bench"


def judge(bench, plusargs, start, period_ns, log):
    command = [str(bench), *STARTS[start], ERROR_LIMIT, *plusargs.split(), f"+period_ns={period_ns}"]
    try:
        with open(log, "w") as stream:
            done = subprocess.run(command, cwd=PROJECT, stdout=stream, stderr=subprocess.STDOUT, timeout=RUN_LIMIT_S)
    except subprocess.TimeoutExpired:
        return f"ran past {RUN_LIMIT_S} s"
    lines = log.read_text(errors="replace").splitlines()
    firings = sorted(set(FIRING.findall("\n".join(lines))))
    if firings:
        return "assertion failed at " + ", ".join(firings)
    errors = [line for line in lines if "%Error" in line or line.startswith("BENCH FAIL")]
    if errors:
        return errors[0].strip()
    if done.returncode != 0:
        return f"exit {done.returncode}"
    # Verilator's own closing lines begin with a dash
    bench_lines = [line for line in lines if line.strip() and not line.startswith("- ")]
    if not bench_lines or bench_lines[-1].strip() != "BENCH PASS":
        return "no BENCH PASS as the last line"
    return None


def main():
    parser = argparse.ArgumentParser(prog="bench_assertions.py")
    parser.add_argument("--build", default="build/bench_assertions")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--design", default="design.json", help="design whose RTL files and bench runs are used")
    parser.add_argument("--sources", default=".", help="folder that holds the cell models and the top's RTL")
    parser.add_argument("--four-lanes", nargs="*", default=[], metavar="PLUSARGS",
                        help="runs of a second bench whose top has four lanes")
    arguments = parser.parse_args()
    started = time.time()
    folder = (PROJECT / arguments.build).resolve()

    design = json.loads((PROJECT / arguments.design).read_text())
    period_ns = design["clocks"][0]["period_ns"]
    variants = {"two lanes": (None, design["bench"]["plusargs"])}
    if arguments.four_lanes:
        variants["four lanes"] = (4, arguments.four_lanes)

    # both benches build side by side
    build_jobs = max(1, arguments.jobs // len(variants))
    benches = {}
    failures = []
    with ThreadPoolExecutor(len(variants)) as pool:
        futures = {name: pool.submit(build, folder / name.replace(" ", "_"), design, arguments.sources, lanes, build_jobs)
                   for name, (lanes, _) in variants.items()}
        for name, future in futures.items():
            try:
                benches[name] = future.result()
            except (Missing, OSError) as error:
                failures.append(f"FAIL {name} build: {error}")
    for line in failures:
        print(line)

    cases = []
    for name, (_, runs) in variants.items():
        for index, plusargs in enumerate(runs, 1):
            for start in STARTS:
                cases.append((name, index, plusargs, start))

    def run_case(case):
        name, index, plusargs, start = case
        if name not in benches:
            return "not built"
        log = benches[name].parent.parent / f"run{index}_{start}.log"
        return judge(benches[name], plusargs, start, period_ns, log)

    with ThreadPoolExecutor(arguments.jobs) as pool:
        verdicts = list(pool.map(run_case, cases))

    passed = 0
    for (name, index, plusargs, start), problem in zip(cases, verdicts):
        label = f"{name} run {index} ({plusargs}) from {start}"
        if problem is None:
            passed += 1
            print(f"PASS {label}")
        else:
            print(f"FAIL {label}: {problem}")
    failed = len(cases) - passed + len(failures)
    print(f"bench_assertions: {time.time() - started:.0f} s")
    print(f"{passed} passed, {failed} failed")
    sys.exit(0 if failed == 0 and passed > 0 else 1)


if __name__ == "__main__":
    main()
