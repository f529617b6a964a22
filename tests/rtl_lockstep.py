#!/usr/bin/env -S openroad -python -no_init -exit
import argparse
import json
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(PROJECT / "tests"))
import cell_models  # noqa: E402

BENCH = "tb/rtl_lockstep_tb.sv"
MODELS = ["tb/models/ICGx1_ASAP7_75t_R.sv", "tb/models/fakeram_256x64.sv", "tb/models/fakeram_256x128.sv"]
MACROS = ("fakeram_256x64", "fakeram_256x128")
PREFIX = "netlist_"
BUILD_LIMIT_S = 1800
RUN_LIMIT_S = 1200

# least activity that a passing run must show: a floor, and a share per million clk_core cycles that is
# about 40% of what seeds 1 and 2 reached on release 1.2's synthesized netlist (the resets 30%)
MINIMUM = {
    "frames": (4, 12),
    "frames_with_features": (3, 10),
    "features": (20, 260),
    "reads": (1000, 90000),
    "crc_reads_set": (20, 11000),
    "frame_count_reads_set": (10, 2500),
    "core_resets": (1, 2),
    "ahb_resets": (1, 2),
    "both_resets": (1, 2),
}


class Missing(Exception):
    pass


def run(command, log, limit):
    try:
        with open(log, "w") as stream:
            done = subprocess.run(command, cwd=log.parent, stdout=stream, stderr=subprocess.STDOUT, timeout=limit)
    except subprocess.TimeoutExpired:
        raise Missing(f"{Path(command[0]).name} ran past {limit} s, see {log}")
    text = log.read_text(errors="replace")
    if done.returncode != 0:
        tail = " | ".join(text.strip().splitlines()[-4:])
        raise Missing(f"{Path(command[0]).name} failed (exit {done.returncode}), see {log}: {tail}")
    return text


# gate netlist beside the rtl

def write_netlist(database, build, top):
    try:
        from openroad import Design, Tech
    except ImportError:
        raise Missing("the openroad module is missing; the script runs under openroad -python")
    tech = Tech()
    design = Design(tech)
    design.readDb(str(database))
    block = design.getBlock()
    if block is None or block.getName() != top:
        raise Missing(f"{database} holds no block named {top}")

    # a net named like an instance makes the netlist illegal Verilog, so it is renamed in memory only
    instance_names = {inst.getName() for inst in block.getInsts()}
    for net in list(block.getNets()):
        if net.getName() in instance_names:
            net.rename(f"{net.getName()}_net")

    written = build / "netlist_written.v"
    design.evalTclString(f"write_verilog {written}")
    masters = {inst.getMaster().getName() for inst in block.getInsts()}
    return written, masters, len(instance_names)


def rename_netlist(written, masters, build, top):
    used = cell_models.netlist_cells([written])
    for macro in MACROS:
        used.pop(macro, None)
    cells = cell_models.read_cells(cell_models.kit_libraries(), set(used) | (masters - set(MACROS)))
    models = build / "cells_written.v"
    cell_models.write_models(models, cells, used)

    # the kit's clock gate and the rtl top share names with the rtl's own modules
    cell_pattern = re.compile(r"^(\s*)(" + "|".join(re.escape(name) for name in sorted(used, key=len, reverse=True)) + r")(?=\s)", re.M)
    text = written.read_text()
    text, modules = re.subn(rf"^module {re.escape(top)}\b", f"module {top}_netlist", text, flags=re.M)
    if modules != 1:
        raise Missing(f"the written netlist has {modules} modules named {top}")
    if len(re.findall(r"^module\s", text, re.M)) != 1:
        raise Missing("the written netlist is not flat")
    text = cell_pattern.sub(lambda match: match.group(1) + PREFIX + match.group(2), text)
    netlist = build / "netlist.v"
    netlist.write_text(text)
    models_text = re.sub(r"^module (\S+)", lambda match: f"module {PREFIX}{match.group(1)}", models.read_text(), flags=re.M)
    (build / "cells.v").write_text(models_text)
    return netlist, build / "cells.v", len(used)


def build_simulation(build, rtl_files, netlist, models, jobs):
    if shutil.which("verilator") is None:
        raise Missing("verilator is not installed")
    sources = [str(PROJECT / BENCH)] + [str(PROJECT / name) for name in MODELS] + rtl_files + [str(netlist), str(models)]
    # the model's C++ is about 48 MB, so it is compiled at low optimization, which takes about two minutes at -j 4
    run(["verilator", "--binary", "--timing", "-j", str(jobs), "--threads", "1",
         "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT",
         "-MAKEFLAGS", "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1",
         "--top-module", "rtl_lockstep_tb", "--Mdir", str(build / "obj"), "-o", "rtl_lockstep", *sources],
        build / "compile.log", BUILD_LIMIT_S)
    return build / "obj" / "rtl_lockstep"


def parse_counts(text, mismatched):
    lines = [line for line in text.splitlines() if line.startswith("lockstep: core_cycles=")]
    if len(lines) != 1 and not (mismatched and lines):
        raise Missing(f"the simulation printed {len(lines)} count lines, expected one")
    return {key: int(value) for key, value in re.findall(r"(\w+)=(\d+)", lines[-1])}


def main():
    parser = argparse.ArgumentParser(prog="rtl_lockstep.py")
    parser.add_argument("--design", default="designs/stereo_tracker_eco1.json")
    parser.add_argument("--odb", default="build/eco1/synth/results/1_synth.odb")
    parser.add_argument("--build", default="build/lockstep/run")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--cycles", type=int, default=2000000, help="clk_core cycles")
    parser.add_argument("--frame-rows", type=int, default=16)
    parser.add_argument("--long-frame-rows", type=int, default=56, help="rows of the frames that every other round sends")
    parser.add_argument("--jobs", type=int, default=4)
    arguments = parser.parse_args()

    build = (PROJECT / arguments.build).resolve()
    database = (PROJECT / arguments.odb).resolve()
    design_file = PROJECT / arguments.design
    started = time.time()
    lines = []
    counts = {}
    verdict = None

    try:
        if not 1 <= arguments.jobs <= 4:
            raise Missing("--jobs must be 1 to 4")
        for path, name in ((database, arguments.odb), (design_file, arguments.design)):
            if not path.is_file():
                raise Missing(f"{name} does not exist")
        design = json.loads(design_file.read_text())
        top = design["top"]
        rtl_files = [str(PROJECT / name) for name in design["files"]]
        absent = [name for name in design["files"] + MODELS + [BENCH] if not (PROJECT / name).is_file()]
        if absent:
            raise Missing(f"{', '.join(absent)} not found")
        if build.exists():
            shutil.rmtree(build)
        build.mkdir(parents=True)

        written, masters, instances = write_netlist(database, build, top)
        netlist, models, kinds = rename_netlist(written, masters, build, top)
        lines.append(f"netlist: {arguments.odb}, {instances} instances of {kinds} cell kinds, modules renamed with {PREFIX}")
        lines.append(f"rtl: {len(rtl_files)} files of {arguments.design}")

        compile_started = time.time()
        binary = build_simulation(build, rtl_files, netlist, models, arguments.jobs)
        lines.append(f"build: {time.time() - compile_started:.0f} s")

        simulate_started = time.time()
        # every variable of both tops, memories included, powers up random and different on the two sides, so
        # only state that the resets set may reach a compared output
        text = run([str(binary), f"+seed={arguments.seed}", f"+cycles={arguments.cycles}",
                    f"+frame_rows={arguments.frame_rows}",
                    f"+long_frame_rows={arguments.long_frame_rows}", "+verilator+rand+reset+2", f"+verilator+seed+{arguments.seed}"],
                   build / "simulate.log", RUN_LIMIT_S)
        lines.append(f"simulation: {time.time() - simulate_started:.0f} s, log in {arguments.build}/simulate.log")

        mismatches = [line for line in text.splitlines() if line.startswith("MISMATCH")]
        counts = parse_counts(text, bool(mismatches))
        if mismatches:
            verdict = mismatches[0]
        else:
            least = {key: max(floor, per_million * arguments.cycles // 1000000) for key, (floor, per_million) in MINIMUM.items()}
            short = [f"{key} {counts.get(key, 0)} < {least[key]}" for key in MINIMUM if counts.get(key, 0) < least[key]]
            if counts.get("core_cycles", 0) < arguments.cycles:
                short.insert(0, f"core_cycles {counts.get('core_cycles', 0)} < {arguments.cycles}")
            if short:
                verdict = "too little compared: " + ", ".join(short)
    except Exception as error:
        verdict = str(error) if isinstance(error, Missing) else f"{type(error).__name__}: {error}"

    for line in lines:
        print(line)
    if counts:
        print(f"compared: {counts['core_compared']} clk_core cycles (pix_l_tready, pix_r_tready, res_tdata, res_tvalid, res_tlast)"
              f" and {counts['ahb_compared']} clk_ahb cycles (ahb_hrdata, ahb_hreadyout, ahb_hresp)")
        print(f"before the first record: res_tdata and res_tlast compared only with res_tvalid,"
              f" and unequal without it in {counts['idle_data_differs']} cycles")
        print(f"traffic: {counts['beats_left']} and {counts['beats_right']} beats taken, {counts['records']} records"
              f" ({counts['features']} features, {counts['frames']} frames, {counts['frames_with_features']} with features,"
              f" {counts['frames_with_drops']} with drops)")
        print(f"registers: {counts['reads']} reads, {counts['writes']} writes, {counts['errors']} ERROR responses,"
              f" {counts['crc_reads']} CRC reads ({counts['crc_reads_set']} not zero),"
              f" {counts['frame_count_reads_set']} FRAME_COUNT reads not zero")
        print(f"resets after power-up: {counts['core_resets']} core alone, {counts['ahb_resets']} register alone,"
              f" {counts['both_resets']} both")
    print(f"power-up state: random, from +verilator+seed+{arguments.seed}, and different in the two tops")
    print("not compared: scan_out, since the chains exist only in the layout; scan_en is held at 0")
    print(f"rtl_lockstep: seed {arguments.seed}, {arguments.cycles} cycles, {time.time() - started:.0f} s in all")
    if verdict is None:
        print("RTL LOCKSTEP PASS")
        sys.exit(0)
    print(f"RTL LOCKSTEP FAIL: {verdict}")
    sys.exit(1)


main()
