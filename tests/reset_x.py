#!/usr/bin/env python3
import argparse
import json
import shutil
import subprocess
import sys
import time
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent
BENCH = "tb/reset_x_tb.sv"
MODELS = ["tb/models/ICGx1_ASAP7_75t_R.sv", "tb/models/fakeram_256x64.sv", "tb/models/fakeram_256x128.sv"]
PHASES = ["power-up", "core reset alone", "register reset alone"]
OUTPUTS = ["pix_l_tready", "pix_r_tready", "res_tvalid", "res_tlast", "ahb_hreadyout", "ahb_hresp"]
TIME_LIMIT_S = 300


class Missing(Exception):
    pass


def run(command, log):
    try:
        with open(log, "w") as stream:
            done = subprocess.run(command, cwd=PROJECT, stdout=stream, stderr=subprocess.STDOUT, timeout=TIME_LIMIT_S)
    except subprocess.TimeoutExpired:
        raise Missing(f"{command[0]} ran past {TIME_LIMIT_S} s")
    text = Path(log).read_text(errors="replace")
    if done.returncode != 0:
        tail = " | ".join(text.strip().splitlines()[-4:])
        raise Missing(f"{command[0]} failed (exit {done.returncode}), see {log}: {tail}")
    return text


def simulate(build, design_file, sources_root):
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            raise Missing(f"{tool} is not installed")
    design = json.loads((PROJECT / design_file).read_text())
    sources = design["files"] + [f"{sources_root}/{name}" for name in MODELS + [BENCH]]
    absent = [name for name in sources if not (PROJECT / name).is_file()]
    if absent:
        raise Missing(f"{', '.join(absent)} not found")
    if build.exists():
        shutil.rmtree(build)
    build.mkdir(parents=True)
    image = build / "reset_x.vvp"
    run(["iverilog", "-g2012", "-o", str(image), "-s", "reset_x_tb", *[str(PROJECT / name) for name in sources]],
        build / "compile.log")
    return run(["vvp", "-n", str(image)], build / "simulate.log")


def main():
    parser = argparse.ArgumentParser(prog="reset_x.py")
    parser.add_argument("--build", default="build/reset_x")
    parser.add_argument("--design", default="design.json", help="design whose RTL files are simulated")
    parser.add_argument("--sources", default=".", help="folder that holds the bench and cell models")
    arguments = parser.parse_args()
    started = time.time()

    # every phase and output must be reported exactly once
    reported = {}
    notes = []
    broken = False
    try:
        for line in simulate((PROJECT / arguments.build).resolve(), arguments.design, arguments.sources).splitlines():
            if line.startswith("note:"):
                notes.append(line)
            elif line.startswith(("PASS ", "FAIL ")):
                item = next((f"{phase} {name}" for phase in PHASES for name in OUTPUTS
                             if line[5:].startswith(f"{phase} {name}:")), None)
                if item is None or item in reported:
                    raise Missing(f"the bench printed an unexpected line: {line}")
                reported[item] = line
    except (Missing, OSError) as error:
        print(f"FAIL simulation: {error}")
        broken = True

    lines = list(notes)
    for phase in PHASES:
        for name in OUTPUTS:
            lines.append(reported.get(f"{phase} {name}", f"FAIL {phase} {name}: not reported"))
    for line in lines:
        print(line)
    passed = sum(line.startswith("PASS ") for line in lines)
    failed = len(PHASES) * len(OUTPUTS) - passed + broken
    print(f"reset_x: {time.time() - started:.0f} s")
    print(f"{passed} passed, {failed} failed")
    sys.exit(0 if failed == 0 else 1)


if __name__ == "__main__":
    main()
