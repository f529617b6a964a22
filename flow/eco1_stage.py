#!/usr/bin/env python3
"""Run one step of the release 1.2 change when the content of its inputs has changed.

A step's key hashes the previous step's key, the thread count, and the content of
every file that it reads: the start database and netlists, and its scripts.
"""

import argparse
import hashlib
import os
import shutil
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from stage import FLOW_HOME, PROJECT, log_summary, num_cores  # noqa: E402

LIBERTY = "asap7sc7p5t_*_LVT_TT_nldm_*.lib*"


def steps(start, synth, flow):
    eco = flow / "eco"
    results = flow / "results"
    orfs = [
        "make", "--no-print-directory", "-f", str(FLOW_HOME / "Makefile"),
        f"DESIGN_CONFIG={PROJECT / 'flow' / 'config.mk'}", f"WORK_HOME={flow}", f"RESULTS_DIR={results}",
        f"LOG_DIR={flow / 'logs'}", f"REPORTS_DIR={flow / 'reports'}", f"OBJECTS_DIR={flow / 'objects'}",
        f"NUM_CORES={num_cores()}", "DONT_USE_CELLS=$(FLOW_DONT_USE_CELLS)",
    ]
    return {
        "netlist": {
            "previous": None,
            "inputs": [start / "6_final.odb", start / "1_2_yosys.v", synth / "1_2_yosys.v"],
            "scripts": ["flow/eco1_netlist.py", "flow/eco1_keep.txt", "flow/a1_eco.py", "flow/check_layout.py",
                        "flow/wire_shapes.py"],
            "command": ["openroad", "-python", "-no_init", "-no_splash", "-exit", "flow/eco1_netlist.py",
                        "--odb", start / "6_final.odb", "--old", start / "1_2_yosys.v",
                        "--new", synth / "1_2_yosys.v", "--keep", "flow/eco1_keep.txt",
                        "--liberty", str(FLOW_HOME / "platforms/asap7/lib/NLDM" / LIBERTY),
                        "--out", eco / "eco1_netlist.odb", "--changes", eco / "eco1_changes.json"],
            "results": [eco / "eco1_netlist.odb", eco / "eco1_changes.json"],
        },
        "place": {
            "previous": "netlist",
            "inputs": [start / "6_final.sdc"],
            "scripts": ["flow/eco1_place.py", "flow/wire_shapes.py", "flow/config.mk", "flow/set_rc.tcl"],
            "command": [*orfs, f"ECO1_NETLIST_ODB={eco / 'eco1_netlist.odb'}",
                        f"ECO1_CHANGES={eco / 'eco1_changes.json'}", f"ECO1_SDC={start / '6_final.sdc'}",
                        f"ECO1_WORK={results}", "run", f"RUN_SCRIPT={PROJECT / 'flow' / 'eco1_place.py'}",
                        "RUN_LOG_NAME_STEM=5_eco1_place"],
            "results": [results / "eco1_place.odb", results / "eco1_cells.txt", results / "eco1_nets.txt"],
        },
        "route": {
            "previous": "place",
            "inputs": [],
            "scripts": ["flow/eco1_route.tcl", "flow/eco1_extract.tcl", "flow/eco.mk", "flow/config.mk", "flow/global_route.mk",
                        "flow/global_route_pre.tcl", "flow/route.mk"],
            # OpenROAD reads a script as it runs it, so the step runs copies that an edit of
            # the checkout cannot change under it
            "copies": ["flow/eco1_route.tcl", "flow/eco1_extract.tcl"],
            # sessions in turn, each naming the next in results/eco1_next.txt (flow/eco1_route.tcl)
            "phases": True,
            "command": [*orfs, "-f", str(PROJECT / "flow" / "eco.mk"), "run",
                        f"RUN_SCRIPT={flow / 'scripts' / 'eco1_route.tcl'}"],
            "results": [results / "5_3_fillcell.odb", results / "5_1_grt.sdc"],
        },
        "final": {
            "previous": "route",
            "inputs": [],
            "scripts": ["flow/eco1_final.tcl", "flow/eco.tcl", "flow/eco.mk", "flow/netlist_procs.tcl", "flow/final.mk",
                        "flow/final_report_pre.tcl", "flow/config.mk"],
            # the flow's own post-route stage (threshold swaps, none on the clock tree), then
            # the final stage and GDS
            "command": ["sh", "-c", " ".join(f"'{part}'" for part in
                        [*orfs, "-f", str(PROJECT / "flow" / "eco.mk"), "run",
                         f"RUN_SCRIPT={PROJECT / 'flow' / 'eco1_final.tcl'}", "RUN_LOG_NAME_STEM=5_4_eco"])
                        + " && " + " ".join(f"'{part}'" for part in [*orfs, "do-final", "do-gds"])],
            "results": [results / "6_final.odb", results / "6_final.gds"],
        },
    }


def key_path(flow, step):
    return flow / "keys" / f"eco1_{step}.sha256"


def step_key(step, table, flow):
    digest = hashlib.sha256()
    previous = table[step]["previous"]
    if previous:
        path = key_path(flow, previous)
        digest.update(path.read_text().encode() if path.is_file() else b"no previous key")
    for path in table[step]["inputs"] + [PROJECT / name for name in table[step]["scripts"]]:
        digest.update(str(path).encode())
        digest.update(Path(path).read_bytes() if Path(path).is_file() else b"missing")
    digest.update(" ".join(str(part) for part in table[step]["command"]).encode())
    digest.update(f"NUM_CORES={num_cores()}".encode())
    return digest.hexdigest()


MAX_SESSIONS = 24


def run_phases(command, flow, resume=None):
    """Run the routing step's sessions until one names no next phase. resume names a
    later phase to start at on the databases that an earlier run left (a development
    aid: a build runs every phase)."""
    following = flow / "results" / "eco1_next.txt"
    following.unlink(missing_ok=True)
    phase, label, round_, attempt = (resume or "guide placed 0 1").split()
    for session in range(1, MAX_SESSIONS + 1):
        environment = dict(os.environ, ECO1_PHASE=phase, ECO1_LABEL=label, ECO1_ROUND=round_, ECO1_ATTEMPT=attempt)
        stem = f"5_eco1_route_{session:02d}_{phase}" + (f"_{label}_{round_}_{attempt}" if phase == "detail" else "")
        print(f"eco1 route: session {session}, {phase} {label} round {round_} attempt {attempt}", flush=True)
        following.unlink(missing_ok=True)
        done = subprocess.run([str(part) for part in command] + [f"RUN_LOG_NAME_STEM={stem}"], cwd=PROJECT, env=environment)
        if done.returncode != 0:
            return done.returncode
        if not following.is_file():
            print(f"eco1 route: session {session} ({phase}) named no next phase")
            return 1
        words = following.read_text().split()
        if words[0] == "done":
            return 0
        phase, label, round_, attempt = words
    print(f"eco1 route: more than {MAX_SESSIONS} sessions")
    return 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("step", choices=["netlist", "place", "route", "final"])
    parser.add_argument("--start", default="build/flow/results", help="results of the finished start build")
    parser.add_argument("--synth", default="build/eco1/synth/results", help="results of the changed netlist's synthesis")
    parser.add_argument("--flow", default="build/eco1/flow")
    parser.add_argument("--force", action="store_true")
    parser.add_argument("--resume", help="route step only: 'PHASE LABEL ROUND ATTEMPT' to start at, for development")
    arguments = parser.parse_args()
    start = (PROJECT / arguments.start).resolve()
    synth = (PROJECT / arguments.synth).resolve()
    flow = (PROJECT / arguments.flow).resolve()
    table = steps(start, synth, flow)
    step = arguments.step

    key = step_key(step, table, flow)
    stored = key_path(flow, step).read_text().strip() if key_path(flow, step).is_file() else ""
    if not arguments.force and key == stored and all(Path(path).is_file() for path in table[step]["results"]):
        print(f"eco1 {step}: up to date")
        return
    order = list(table)
    for later in order[order.index(step):]:
        key_path(flow, later).unlink(missing_ok=True)
    for folder in ("eco", "results", "logs", "reports", "objects", "keys", "scripts"):
        (flow / folder).mkdir(parents=True, exist_ok=True)
    for name in table[step].get("copies", []):
        shutil.copyfile(PROJECT / name, flow / "scripts" / Path(name).name)
    print(f"eco1 {step}: running")
    begin = time.time()
    if table[step].get("phases"):
        returncode = run_phases(table[step]["command"], flow, arguments.resume)
    else:
        returncode = subprocess.run([str(part) for part in table[step]["command"]], cwd=PROJECT).returncode
    print(f"eco1 {step}: {time.time() - begin:.0f} s")
    log_summary(flow / "logs", begin)
    if returncode != 0:
        sys.exit(returncode)
    if arguments.resume:
        print(f"eco1 {step}: resumed at {arguments.resume}, so no key is written and a build runs the step again")
    else:
        key_path(flow, step).write_text(key + "\n")
    for path in table[step]["results"]:
        digest = hashlib.sha256(Path(path).read_bytes()).hexdigest()
        print(f"  {Path(path).name} sha256 {digest[:20]}")


if __name__ == "__main__":
    main()
