#!/usr/bin/env python3
# Scan shift simulation of every chain

import argparse
import os
import re
import subprocess
import sys
from collections import Counter

LEVELS = ("cqe_slice", "moire_cqe")
SLICES = 8
SLICE_CHAINS = 4
TOP_CHAINS = range(32, 36)
MEMORY_MODELS = ("rtl/macros/fakeram_256x64.v", "rtl/macros/fakeregfile_128x64.v")
CLOCK_GATE_MODEL = "tb/scan_shift_icg.v"
TESTBENCH = "tb/scan_shift_tb.cpp"

# Cycles of 0011 and of random bits beyond the longest chain
MARGIN = 64


class CannotRun(Exception):
    pass


class Report:
    def __init__(self, name, path):
        self.name = name
        self.path = path
        os.makedirs(os.path.dirname(path) or ".", exist_ok=True)
        self.file = open(path, "w")

    def say(self, text):
        print(text, flush=True)
        self.file.write(text + "\n")
        self.file.flush()

    def finish(self, passed, figure, limit):
        result = "PASS" if passed else "FAIL"
        self.say(f"CHECK {self.name} {result} {figure} chains (limit {limit})")
        self.file.close()
        sys.exit(0 if passed else 1)


def progress(text):
    print(f"scan shift: {text}", flush=True)


# Read a chain list: a header, then chain, position and instance per line
def read_chains(path, expected):
    if not os.path.isfile(path):
        raise CannotRun(f"cannot read the chain list {path}")
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or not lines[0].startswith("# chain\tposition\tinstance"):
        raise CannotRun(f"{path}: the first line is not the header '# chain<TAB>position<TAB>instance'")

    chains = {}
    seen = set()
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 3 or not fields[0].isdigit() or not fields[1].isdigit() or not fields[2] or " " in fields[2]:
            raise CannotRun(f"{path}:{number}: expected chain, position and instance separated by tabs, got '{line}'")
        chain, position, instance = int(fields[0]), int(fields[1]), fields[2]
        members = chains.setdefault(chain, [])
        if position != len(members):
            raise CannotRun(f"{path}:{number}: chain {chain} has position {position} where {len(members)} is next")
        if instance in seen:
            raise CannotRun(f"{path}:{number}: {instance} is listed twice")
        seen.add(instance)
        members.append(instance)

    if sorted(chains) != sorted(expected):
        raise CannotRun(f"{path}: lists chains {sorted(chains)}, expected {sorted(expected)}")
    return chains


# Strip the escapes of Verilog and of the database from an instance name
def plain_name(name):
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\[", "[").replace("\\]", "]").replace("\\/", "/").strip()


INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)$")
MODULE = re.compile(r"^\s*module\s+([A-Za-z_][A-Za-z0-9_]*)")
# A clock gate model is one use of the model file's macro for each cell
CLOCK_GATE_CELL = re.compile(r"^\s*`SCAN_SHIFT_ICG\(([A-Za-z_][A-Za-z0-9_]*)\)")
SCAN_PORT = re.compile(r"^\s*(input|output)\s*\[(\d+):(\d+)\]\s*(scan_in|scan_out)\s*;")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"}


# Collect modules, cell masters, scan flops and scan port widths
def read_netlist(path):
    if not os.path.isfile(path):
        raise CannotRun(f"cannot read the netlist {path}")
    netlist = {"modules": [], "masters": Counter(), "connected": set(), "scan_flops": {}, "scan_width": {}}
    module = None
    with open(path) as handle:
        for line in handle:
            found = MODULE.match(line)
            if found:
                module = found.group(1)
                netlist["modules"].append(module)
                netlist["scan_width"][module] = {}
                continue
            found = SCAN_PORT.match(line)
            if found and module:
                netlist["scan_width"][module][found.group(4)] = abs(int(found.group(2)) - int(found.group(3))) + 1
                continue
            found = INSTANCE.match(line)
            if not found or found.group(1) in KEYWORDS:
                continue
            master, instance, rest = found.groups()
            netlist["masters"][master] += 1
            if not rest.startswith(")"):
                netlist["connected"].add(master)
            if master.startswith("SDFH"):
                netlist["scan_flops"].setdefault(module, set()).add(plain_name(instance))
    if not netlist["modules"]:
        raise CannotRun(f"{path} holds no module")
    return netlist


# Match the listed instances against the scan flops of the netlist
def compare_list(report, level, chains, netlist, module):
    flops = netlist["scan_flops"].get(module, set())
    listed = {plain_name(name) for members in chains.values() for name in members}
    missing = sorted(listed - flops)
    unlisted = sorted(flops - listed)
    good = True
    if missing:
        report.say(f"{level}: {len(missing)} listed flops are not scan flops of the netlist, first {missing[0]}")
        good = False
    if unlisted:
        report.say(f"{level}: {len(unlisted)} scan flops of the netlist are on no chain, first {unlisted[0]}")
        good = False
    if good:
        report.say(f"{level}: the chain list matches the {len(flops)} scan flops of the netlist")
    return good


# Write functional cell models from the Liberty
def build_cell_models(work, liberty_files):
    for path in liberty_files:
        if not os.path.isfile(path):
            raise CannotRun(f"cannot read the Liberty file {path}")
    cells = os.path.join(work, "cells.v")
    commands = "".join(f"read_liberty -ignore_miss_func {path}; " for path in liberty_files)
    commands += f"write_verilog -noattr {cells}"
    log = os.path.join(work, "cells.log")
    with open(log, "w") as handle:
        status = subprocess.run(["yosys", "-q", "-p", commands], stdout=handle, stderr=subprocess.STDOUT).returncode
    if status != 0 or not os.path.isfile(cells):
        raise CannotRun(f"yosys could not write the cell models, see {log}")
    with open(cells) as handle:
        modules = {found.group(1) for found in map(MODULE.match, handle) if found}
    return cells, modules


# Give cells without pins (taps, fill) empty modules, and refuse any other unknown cell
def write_stubs(work, level, netlists, cell_modules):
    with open(CLOCK_GATE_MODEL) as handle:
        gate_modules = {found.group(1) for found in map(CLOCK_GATE_CELL.match, handle) if found}
    defined = set(cell_modules) | gate_modules | {"fakeram_256x64", "fakeregfile_128x64"}
    for netlist in netlists:
        defined |= set(netlist["modules"])
    stubs = set()
    for netlist in netlists:
        for master in netlist["masters"]:
            if master in defined:
                continue
            if master in netlist["connected"]:
                raise CannotRun(f"no simulation model for cell {master}")
            stubs.add(master)
    path = os.path.join(work, f"{level}_stubs.v")
    with open(path, "w") as handle:
        handle.write("// Cells without pins, generated by scripts/check_scan_shift.py\n")
        for master in sorted(stubs):
            handle.write(f"module {master}();\nendmodule\n")
    return path


def run_logged(command, log, what):
    with open(log, "w") as handle:
        status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT).returncode
    if status != 0:
        raise CannotRun(f"{what} failed with status {status}, see {log}")


# Verilate the netlist with the testbench, run it and read back the trace
def simulate(work, level, sources, chain_count, pattern_cycles, total_cycles, seed, jobs):
    directory = os.path.join(work, level)
    objects = os.path.join(directory, "obj")
    os.makedirs(objects, exist_ok=True)
    defines = "-O1" + (" -DSCAN_SHIFT_TOP" if level == "moire_cqe" else "")

    progress(f"verilating {level}, log in {directory}/verilator.log")
    command = [
        "verilator", "--cc", "--exe", "--build", "-j", str(jobs),
        "--top-module", level, "--prefix", "Vdut", "--Mdir", objects, "-o", "scan_shift_tb",
        "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-LATCH",
        "--x-assign", "fast", "--x-initial", "fast", "--output-split", "20000",
        "-CFLAGS", defines, *sources, os.path.abspath(TESTBENCH),
    ]
    run_logged(command, os.path.join(directory, "verilator.log"), f"verilator on {level}")

    progress(f"simulating {level} for {total_cycles} cycles")
    trace = os.path.join(directory, "trace.txt")
    command = [os.path.join(objects, "scan_shift_tb"), str(chain_count), str(pattern_cycles),
               str(total_cycles), str(seed), trace]
    log = os.path.join(directory, "simulation.log")
    with open(log, "w") as handle:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            handle.write(line)
            print(f"  {line.rstrip()}", flush=True)
        status = process.wait()
    if status != 0:
        raise CannotRun(f"the simulation of {level} failed with status {status}, see {log}")

    inputs = [0] * chain_count
    outputs = [0] * chain_count
    cycles = 0
    with open(trace) as handle:
        for line in handle:
            if line.startswith("#"):
                continue
            cycle, scan_in, scan_out = line.split()
            if int(cycle) != cycles:
                raise CannotRun(f"{trace}: cycle {cycle} out of order")
            scan_in, scan_out = int(scan_in, 16), int(scan_out, 16)
            for chain in range(chain_count):
                inputs[chain] |= ((scan_in >> chain) & 1) << cycles
                outputs[chain] |= ((scan_out >> chain) & 1) << cycles
            cycles += 1
    if cycles != total_cycles:
        raise CannotRun(f"{trace} holds {cycles} cycles, expected {total_cycles}")
    return inputs, outputs


# Find the smallest delay at which the output repeats the source, as it is or inverted
def find_delay(source, output, cycles, longest):
    for delay in range(longest + 1):
        width = cycles - delay
        mask = (1 << width) - 1
        seen = (output >> delay) & mask
        sent = source & mask
        if seen == sent:
            return delay, 0
        if seen == sent ^ mask:
            return delay, 1
    return None


def judge_chain(report, level, chain, label, expected, inputs, outputs, cycles, longest):
    found = find_delay(inputs[chain], outputs[chain], cycles, longest)
    if found:
        delay, inverted = found
        parity = expected & 1
        if delay == expected and inverted == parity:
            polarity = "inverted" if inverted else "not inverted"
            report.say(f"{level} chain {chain}{label}: PASS length {delay}, {polarity}, as listed")
            return True
        if delay != expected:
            report.say(f"{level} chain {chain}{label}: FAIL the pattern arrives after {delay} cycles, "
                       f"the list gives {expected}")
        else:
            report.say(f"{level} chain {chain}{label}: FAIL the pattern arrives after {delay} cycles "
                       f"{'inverted' if inverted else 'not inverted'}, against the parity of its length")
        return False

    # Look for another chain's pattern, as after swapped or crossed chains
    for other in range(len(inputs)):
        if other == chain:
            continue
        found = find_delay(inputs[other], outputs[chain], cycles, longest)
        if found:
            report.say(f"{level} chain {chain}{label}: FAIL scan_out[{chain}] shows the pattern of "
                       f"scan_in[{other}] after {found[0]} cycles, the list gives {expected}")
            return False

    tail = outputs[chain] >> (cycles - longest)
    if tail == 0:
        state = "stays at 0"
    elif tail == (1 << longest) - 1:
        state = "stays at 1"
    else:
        state = "toggles without the pattern"
    report.say(f"{level} chain {chain}{label}: FAIL the pattern does not reach scan_out[{chain}] "
               f"within {longest} cycles, the output {state} (list {expected})")
    return False


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation through every chain")
    parser.add_argument("--name", default="scan-shift")
    parser.add_argument("--report", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--levels", nargs="+", choices=LEVELS, default=list(LEVELS))
    parser.add_argument("--slice-netlist", required=True)
    parser.add_argument("--slice-chains", required=True)
    parser.add_argument("--top-netlist")
    parser.add_argument("--top-chains")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=3)
    options = parser.parse_args()

    report = Report(options.name, options.report)
    total_chains = sum(SLICE_CHAINS if level == "cqe_slice" else SLICES * SLICE_CHAINS + len(TOP_CHAINS)
                       for level in options.levels)
    passed_chains = 0
    good = True
    os.makedirs(options.work, exist_ok=True)
    try:
        progress("reading the chain lists and netlists")
        slice_chains = read_chains(options.slice_chains, range(SLICE_CHAINS))
        slice_netlist = read_netlist(options.slice_netlist)
        if "cqe_slice" not in slice_netlist["modules"]:
            raise CannotRun(f"{options.slice_netlist} holds no module cqe_slice")
        for port in ("scan_in", "scan_out"):
            if slice_netlist["scan_width"]["cqe_slice"].get(port) != SLICE_CHAINS:
                raise CannotRun(f"{options.slice_netlist}: {port} of cqe_slice is not {SLICE_CHAINS} bits wide")
        good &= compare_list(report, "cqe_slice", slice_chains, slice_netlist, "cqe_slice")

        progress("building the cell models from the Liberty")
        cells, cell_modules = build_cell_models(options.work, options.liberty)
        memories = [os.path.abspath(path) for path in MEMORY_MODELS]
        common = [os.path.abspath(cells), os.path.abspath(CLOCK_GATE_MODEL), *memories]

        for level in options.levels:
            if level == "cqe_slice":
                expected = {chain: len(slice_chains[chain]) for chain in range(SLICE_CHAINS)}
                labels = {chain: "" for chain in expected}
                netlists = [slice_netlist]
                sources = [os.path.abspath(options.slice_netlist)]
                chain_count = SLICE_CHAINS
            else:
                if not options.top_netlist or not options.top_chains:
                    raise CannotRun("the top needs --top-netlist and --top-chains")
                top_chains = read_chains(options.top_chains, TOP_CHAINS)
                top_netlist = read_netlist(options.top_netlist)
                if "moire_cqe" not in top_netlist["modules"]:
                    raise CannotRun(f"{options.top_netlist} holds no module moire_cqe")
                chain_count = SLICES * SLICE_CHAINS + len(TOP_CHAINS)
                for port in ("scan_in", "scan_out"):
                    if top_netlist["scan_width"]["moire_cqe"].get(port) != chain_count:
                        raise CannotRun(f"{options.top_netlist}: {port} of moire_cqe is not {chain_count} bits wide")
                if top_netlist["masters"]["cqe_slice"] != SLICES:
                    raise CannotRun(f"{options.top_netlist} holds {top_netlist['masters']['cqe_slice']} slices, "
                                    f"expected {SLICES}")
                good &= compare_list(report, "moire_cqe", top_chains, top_netlist, "moire_cqe")
                expected = {}
                labels = {}
                for index in range(SLICES):
                    for chain in range(SLICE_CHAINS):
                        expected[SLICE_CHAINS * index + chain] = len(slice_chains[chain])
                        labels[SLICE_CHAINS * index + chain] = f" (u_slice_{index} chain {chain})"
                for chain in TOP_CHAINS:
                    expected[chain] = len(top_chains[chain])
                    labels[chain] = ""
                netlists = [slice_netlist, top_netlist]
                sources = [os.path.abspath(options.slice_netlist), os.path.abspath(options.top_netlist)]

            stubs = write_stubs(options.work, level, netlists, cell_modules)
            longest = 2 * max(expected.values()) + MARGIN
            pattern_cycles = max(expected.values()) + MARGIN
            total_cycles = longest + 2 * pattern_cycles
            inputs, outputs = simulate(options.work, level, [*common, os.path.abspath(stubs), *sources],
                                       chain_count, pattern_cycles, total_cycles, options.seed, options.jobs)

            progress(f"comparing {chain_count} chains of {level}")
            for chain in range(chain_count):
                if judge_chain(report, level, chain, labels[chain], expected[chain],
                               inputs, outputs, total_cycles, longest):
                    passed_chains += 1
                else:
                    good = False
    except (CannotRun, OSError) as problem:
        report.say(f"cannot run: {problem}")
        report.finish(False, "-", total_chains)

    report.finish(good and passed_chains == total_chains, passed_chains, total_chains)


if __name__ == "__main__":
    main()
