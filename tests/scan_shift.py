#!/usr/bin/env -S openroad -python -no_init -exit
import argparse
import shutil
import subprocess
import sys
import time
from pathlib import Path

from openroad import Design, Tech

PROJECT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(PROJECT / "tests"))
import cell_models  # noqa: E402

CHAINS = 8
AHB_CHAIN = 7
MARGIN = 256
REPEATER_DEPTH = 16
TIME_LIMIT_S = 1200
MACROS = ("fakeram_256x64", "fakeram_256x128")


class Missing(Exception):
    pass


# chain trace in the database

def signal_iterms(inst, output):
    return [iterm for iterm in inst.getITerms()
            if iterm.getSigType() not in ("POWER", "GROUND")
            and (iterm.isOutputSignal() if output else iterm.isInputSignal())]


def repeater_kinds(cells):
    """Cells with one input and one output that is that input or its inverse."""
    kinds = {}
    for name, cell in cells.items():
        inputs = [pin.arguments[0] for pin in cell.children("pin") if pin.attributes.get("direction") == "input"]
        outputs = cell_models.output_functions(cell)
        if len(inputs) != 1 or len(outputs) != 1:
            continue
        function = next(iter(outputs.values()))
        if function == ("name", inputs[0]):
            kinds[name] = 0
        elif function == ("~", [("name", inputs[0])]):
            kinds[name] = 1
    return kinds


def is_scan_flop(master):
    return master.isSequential() and master.findMTerm("SI") is not None


def chain_loads(net, repeaters, inversions=0, depth=0):
    """The scan inputs and scan_out ports that a net reaches through repeaters, with the inversions on the way."""
    loads = []
    for bterm in net.getBTerms():
        if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out["):
            loads.append((bterm.getName(), None, inversions))
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        master = inst.getMaster()
        if iterm.getMTerm().getName() == "SI" and is_scan_flop(master):
            loads.append((inst.getName(), inst, inversions))
        elif master.getName() in repeaters and depth < REPEATER_DEPTH:
            for output in signal_iterms(inst, True):
                if output.getNet() is not None:
                    loads += chain_loads(output.getNet(), repeaters, inversions + repeaters[master.getName()], depth + 1)
    return loads


def trace_chain(block, index, repeaters):
    chain = {"flops": [], "inverters": 0, "fault": None}
    bterm = block.findBTerm(f"scan_in[{index}]")
    net = bterm.getNet() if bterm is not None else None
    if net is None:
        chain["fault"] = f"scan_in[{index}] is missing or unconnected"
        return chain
    seen = set()
    while True:
        loads = chain_loads(net, repeaters)
        after = chain["flops"][-1].getName() if chain["flops"] else f"scan_in[{index}]"
        if len(loads) != 1:
            names = ", ".join(name for name, _, _ in loads[:3])
            chain["fault"] = f"{after} reaches {len(loads)} scan inputs or outputs" + (f" ({names})" if names else "")
            return chain
        name, inst, inversions = loads[0]
        chain["inverters"] += inversions
        if inst is None:
            if name != f"scan_out[{index}]":
                chain["fault"] = f"ends at {name}"
            return chain
        if name in seen:
            chain["fault"] = f"loops back to {name}"
            return chain
        seen.add(name)
        chain["flops"].append(inst)
        outputs = signal_iterms(inst, True)
        net = outputs[0].getNet() if len(outputs) == 1 else None
        if net is None:
            chain["fault"] = f"{name} has no connected output"
            return chain


# stimulus

def prbs(seed, count):
    state = (seed * 0x1F35 + 0x2AD1) & 0x7FFF or 1
    bits = []
    for _ in range(count):
        bit = ((state >> 14) ^ (state >> 13)) & 1
        state = ((state << 1) | bit) & 0x7FFF
        bits.append(str(bit))
    return "".join(bits)


def chain_stimulus(index, cycles):
    # alternating, paired, walking one, walking zero, then pseudo-random bits
    pattern = "01" * 16 + "0011" * 8 + "1" + "0" * 31 + "0" + "1" * 31
    return (pattern + prbs(index + 1, cycles))[:cycles]


def measured_latency(stimulus, response, least_compared):
    """The delay and inversion under which the response repeats the stimulus, or None."""
    cycles = len(stimulus)
    inverse = stimulus.translate(str.maketrans("01", "10"))
    for latency in range(cycles - least_compared + 1):
        tail = response[latency:]
        for inverted, source in ((False, stimulus), (True, inverse)):
            if tail == source[:cycles - latency]:
                return latency, inverted
    return None


# simulation

def run(command, log, cwd):
    try:
        with open(log, "w") as stream:
            done = subprocess.run(command, cwd=cwd, stdout=stream, stderr=subprocess.STDOUT, timeout=TIME_LIMIT_S)
    except subprocess.TimeoutExpired:
        raise Missing(f"{command[0]} ran past {TIME_LIMIT_S} s, see {log}")
    if done.returncode != 0:
        tail = Path(log).read_text(errors="replace").strip().splitlines()[-5:]
        raise Missing(f"{command[0]} failed (exit {done.returncode}), see {log}: " + " | ".join(tail))


def simulate(simulator, build, netlist, models, cycles, jobs):
    sources = [str(PROJECT / "tb" / "scan_shift_tb.sv"), str(netlist), str(models)]
    sources += [str(PROJECT / "tb" / "models" / f"{macro}.sv") for macro in MACROS]
    plusargs = [f"+stimulus={build / 'stimulus.txt'}", f"+response={build / 'response.txt'}", f"+cycles={cycles}"]
    if simulator == "icarus":
        run(["iverilog", "-g2012", "-o", str(build / "scan_shift.vvp"), "-s", "scan_shift_tb", *sources],
            build / "compile.log", build)
        run(["vvp", "-n", str(build / "scan_shift.vvp"), *plusargs], build / "simulate.log", build)
    else:
        # the C++ is compiled without optimization, which takes a third of the time and
        # still shifts the few thousand cycles in about a second
        run(["verilator", "--binary", "--timing", "-j", str(jobs), "-O1",
             "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT",
             "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
             "--top-module", "scan_shift_tb", "--Mdir", str(build / "obj"), "-o", "scan_shift", *sources],
            build / "compile.log", build)
        run([str(build / "obj" / "scan_shift"), *plusargs], build / "simulate.log", build)
    lines = (build / "response.txt").read_text().split()
    if len(lines) != cycles:
        raise Missing(f"the simulation wrote {len(lines)} of {cycles} response cycles")
    return lines


def main():
    parser = argparse.ArgumentParser(prog="scan_shift.py")
    parser.add_argument("--database", default="build/flow/results/3_place.odb")
    parser.add_argument("--netlist", help="simulate this netlist instead of one written from the database")
    parser.add_argument("--simulator", choices=("verilator", "icarus"), default="verilator")
    parser.add_argument("--build", default="build/scan_shift")
    parser.add_argument("--jobs", type=int, default=2)
    arguments = parser.parse_args()

    build = (PROJECT / arguments.build).resolve()
    database = (PROJECT / arguments.database).resolve()
    results = []
    chains = {}
    started = time.time()

    try:
        if not database.is_file():
            raise Missing(f"{arguments.database} does not exist")
        tool = "iverilog" if arguments.simulator == "icarus" else "verilator"
        if shutil.which(tool) is None:
            raise Missing(f"{tool} is not installed")
        if build.exists():
            shutil.rmtree(build)
        build.mkdir(parents=True)

        tech = Tech()
        design = Design(tech)
        design.readDb(str(database))
        block = design.getBlock()
        libraries = cell_models.kit_libraries()

        # a net named like an instance makes the netlist illegal Verilog, so it is reported,
        # then renamed in memory only, so that the chains can still be simulated
        instance_names = {inst.getName() for inst in block.getInsts()}
        clashes = sorted(net.getName() for net in block.getNets() if net.getName() in instance_names)
        results.append((not clashes, f"names: {len(clashes)} nets share their name with an instance"
                        + (f" ({', '.join(clashes[:3])})" if clashes else "")))
        for name in clashes:
            block.findNet(name).rename(f"{name}_net")

        # netlist and cell models
        netlist = build / "netlist.v"
        if arguments.netlist:
            netlist = (PROJECT / arguments.netlist).resolve()
            if not netlist.is_file():
                raise Missing(f"{arguments.netlist} does not exist")
        else:
            design.evalTclString(f"write_verilog {netlist}")
        used = cell_models.netlist_cells([netlist])
        for macro in MACROS:
            used.pop(macro, None)
        masters = {inst.getMaster().getName() for inst in block.getInsts()}
        cells = cell_models.read_cells(libraries, set(used) | masters)
        cell_models.write_models(build / "cells.v", cells, used)

        # chains in the database
        repeaters = repeater_kinds(cells)
        for index in range(CHAINS):
            chains[index] = trace_chain(block, index, repeaters)
        scan_flops = [inst for inst in block.getInsts() if is_scan_flop(inst.getMaster())]
        on_chains = [inst.getName() for chain in chains.values() for inst in chain["flops"]]
        results.append((len(on_chains) == len(set(on_chains)) == len(scan_flops),
                        f"membership: {len(set(on_chains))} of {len(scan_flops)} scan flops on the eight chains"))
        lengths = [len(chain["flops"]) for chain in chains.values() if chain["fault"] is None]
        cycles = (max(lengths) if lengths else len(scan_flops)) + MARGIN

        # shift
        stimulus = {index: chain_stimulus(index, cycles) for index in range(CHAINS)}
        rows = ["".join(stimulus[index][cycle] for index in reversed(range(CHAINS))) for cycle in range(cycles)]
        (build / "stimulus.txt").write_text("\n".join(rows) + "\n")
        response_rows = simulate(arguments.simulator, build, netlist, build / "cells.v", cycles, arguments.jobs)
        elapsed = time.time() - started

        for index in range(CHAINS):
            chain = chains[index]
            response = "".join(row[CHAINS - 1 - index] for row in response_rows)
            traced = len(chain["flops"])
            expected_inverted = (traced + chain["inverters"]) % 2 == 1
            found = measured_latency(stimulus[index], response, MARGIN)
            unknown = sum(bit not in "01" for bit in response)
            clock = "clk_ahb" if index == AHB_CHAIN else "clk_core"
            if chain["fault"]:
                ok, text = False, f"traced: {chain['fault']} after {traced} flops"
            else:
                text = f"{traced} flops and {chain['inverters']} inverters traced"
                ok = found is not None and found == (traced, expected_inverted)
            if found is None:
                text += f"; scan_out[{index}] never repeats scan_in[{index}] ({unknown} unknown bits in {cycles} {clock} cycles)"
            else:
                latency, inverted = found
                text += (f"; scan_out[{index}] repeats scan_in[{index}] {'inverted' if inverted else 'true'} "
                         f"after {latency} {clock} cycles, {cycles - latency} bits compared")
                if not chain["fault"] and not ok:
                    text += f", expected {traced} cycles {'inverted' if expected_inverted else 'true'}"
            results.append((ok, f"chain {index}: {text}"))
    except Exception as error:
        reason = error if isinstance(error, Missing) else f"{type(error).__name__}: {error}"
        results.append((False, f"shift: {reason}"))
        for index in range(CHAINS):
            results.append((False, f"chain {index}: not simulated"))
        elapsed = time.time() - started

    for ok, text in results:
        print(f"{'PASS' if ok else 'FAIL'} {text}")
    passed = sum(ok for ok, _ in results)
    print(f"scan_shift: {arguments.database} with {arguments.simulator} in {elapsed:.0f} s")
    print(f"{passed} passed, {len(results) - passed} failed")
    sys.exit(0 if passed == len(results) else 1)


main()
