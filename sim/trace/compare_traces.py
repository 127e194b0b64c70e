#!/usr/bin/env python3
import argparse
import concurrent.futures
import glob
import json
import os
import shutil
import subprocess
import sys
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
CELL_MODELS = ["sim/four_state/ICGx1_ASAP7_75t_L.sv"]
RUN_TIME_LIMIT = 600

# The bench's C++ at -O0 builds in one to two minutes instead of five, and a traced run still takes
# under 20 seconds.
CXX_OPTIMIZATION = "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"


class TraceError(Exception):
    pass


def read_design(tree):
    with open(os.path.join(tree, "design.json")) as handle:
        return json.load(handle)


def expand(tree, patterns):
    files = []
    for pattern in patterns:
        found = sorted(glob.glob(os.path.join(tree, pattern)))
        if not found:
            raise TraceError(f"{pattern} matches no file in {tree}")
        files += [os.path.abspath(path) for path in found]
    return files


# REFERENCE TREE
def extract_reference(commit, folder):
    sha = subprocess.run(["git", "rev-parse", "--verify", f"{commit}^{{commit}}"], cwd=ROOT,
                         capture_output=True, text=True)
    if sha.returncode != 0:
        raise TraceError(f"reference {commit} is not a commit: {sha.stderr.strip()}")
    sha = sha.stdout.strip()
    design = json.loads(subprocess.run(["git", "show", f"{sha}:design.json"], cwd=ROOT, check=True,
                                       capture_output=True, text=True).stdout)
    folders = sorted({pattern.split("/")[0] for pattern in design["files"] + design.get("inc", [])})
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    archive = subprocess.run(["git", "archive", sha, "design.json"] + folders, cwd=ROOT, check=True,
                             capture_output=True).stdout
    subprocess.run(["tar", "-x", "-C", folder], input=archive, check=True)
    return sha


# BUILD
def build(name, tree, folder, jobs, verilator):
    design = read_design(tree)
    bench = read_design(ROOT)["bench"]
    sources = (expand(ROOT, ["sim/macros/*.sv"]) + expand(ROOT, CELL_MODELS) + expand(tree, design["files"])
               + expand(ROOT, bench["files"]))
    includes = sorted({os.path.dirname(path) for path in sources}
                      | {os.path.join(tree, path) for path in design.get("inc", [])}
                      | {os.path.join(ROOT, path) for path in bench.get("inc", [])})
    command = [verilator, "--binary", "--timing", "--timescale", bench.get("timescale", "1ns/1ps"),
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--x-initial", "unique", "--x-assign", "unique",
               "--top-module", bench["top"], "-j", str(jobs), "--Mdir", os.path.join(folder, "obj"),
               "-o", "bench", "-MAKEFLAGS", CXX_OPTIMIZATION] + [f"-I{path}" for path in includes] + sources
    os.makedirs(folder, exist_ok=True)
    log = os.path.join(folder, "build.log")
    with open(log, "w") as handle:
        handle.write(" ".join(command) + "\n")
        handle.flush()
        status = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT).returncode
    binary = os.path.join(folder, "obj", "bench")
    if status != 0 or not os.path.exists(binary):
        raise TraceError(f"{name} bench build failed, see {log}")
    return binary


# RUNS
def select_runs(names):
    design = read_design(ROOT)
    runs = {}
    for entry in design["bench"]["plusargs"]:
        arguments = entry.split()
        for argument in arguments:
            if argument.startswith("+test="):
                runs[argument[len("+test="):]] = arguments
    missing = [name for name in names if name not in runs]
    if missing:
        raise TraceError(f"no bench run {' '.join(missing)} in design.json")
    period = design["clocks"][0]["period_ns"]
    return {name: ["+verilator+seed+1"] + runs[name] + ["+port_trace", f"+period_ns={period}"] for name in names}


def run_bench(binary, arguments, folder, name):
    log = os.path.join(folder, f"{name}.log")
    trace = os.path.join(folder, f"{name}.trace")
    start = time.monotonic()
    with open(log, "w") as handle:
        try:
            status = subprocess.run([binary] + arguments, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=RUN_TIME_LIMIT).returncode
        except subprocess.TimeoutExpired:
            status = "time-out"
    seconds = time.monotonic() - start
    passed = False
    failed = False
    lines = 0
    with open(log) as source, open(trace, "w") as target:
        for line in source:
            if line.startswith("PORTS "):
                target.write(line)
                lines += 1
            elif line.startswith("BENCH PASS"):
                passed = True
            elif line.startswith("BENCH FAIL"):
                failed = True
    problems = []
    if status != 0:
        problems.append(f"exit status {status}")
    if failed or not passed:
        problems.append("no BENCH PASS")
    if lines == 0:
        problems.append("no trace")
    return trace, lines, seconds, problems


# COMPARISON
def parse(line):
    fields = line.split()
    return fields[1], list(zip(fields[2::2], fields[3::2]))


def compare(current_path, reference_path):
    with open(current_path) as current, open(reference_path) as reference:
        cycle = 0
        while True:
            current_line = current.readline()
            reference_line = reference.readline()
            if not current_line and not reference_line:
                return cycle, None
            cycle += 1
            if not current_line or not reference_line:
                ended = "current" if not current_line else "reference"
                return cycle, f"cycle {cycle}: the {ended} trace ends"
            current_time, current_ports = parse(current_line)
            reference_time, reference_ports = parse(reference_line)
            if current_time != reference_time:
                return cycle, f"cycle {cycle}: sampled at {current_time} ps and {reference_time} ps"
            if current_ports == reference_ports:
                continue
            for (name, value), (reference_name, reference_value) in zip(current_ports, reference_ports):
                if name != reference_name:
                    return cycle, f"cycle {cycle}: port order differs ({name}, {reference_name})"
                if value != reference_value:
                    return cycle, (f"cycle {cycle} ({current_time} ps): {name} is {value} in the current RTL "
                                   f"and {reference_value} in the reference")
            return cycle, f"cycle {cycle}: the traces list different ports"


def main():
    parser = argparse.ArgumentParser(description="Compare srm_top port traces of the work tree and a reference.")
    parser.add_argument("--reference", default="HEAD", help="commit whose RTL is the reference")
    parser.add_argument("--reference-tree", help="an RTL tree to use as it is, instead of extracting --reference")
    parser.add_argument("--runs", nargs="+", default=["workload", "ties"])
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "trace"))
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--verilator", default="verilator")
    options = parser.parse_args()

    start = time.monotonic()
    failures = 0
    try:
        if shutil.which(options.verilator) is None:
            raise TraceError(f"{options.verilator} not found")
        runs = select_runs(options.runs)
        if options.reference_tree:
            reference_tree = os.path.abspath(options.reference_tree)
            print(f"trace: reference RTL from {reference_tree}")
        else:
            reference_tree = os.path.join(options.build, "reference")
            sha = extract_reference(options.reference, reference_tree)
            print(f"trace: reference RTL from {options.reference} ({sha[:12]})")

        binaries = {}
        for name, tree in (("current", ROOT), ("reference", reference_tree)):
            build_start = time.monotonic()
            binaries[name] = build(name, tree, os.path.join(options.build, name), options.jobs, options.verilator)
            print(f"trace: {name} bench built in {time.monotonic() - build_start:.0f} s")

        with concurrent.futures.ThreadPoolExecutor(max_workers=options.jobs) as pool:
            results = {(side, run): pool.submit(run_bench, binaries[side], arguments,
                                                os.path.join(options.build, side), run)
                       for side in binaries for run, arguments in runs.items()}
            results = {key: future.result() for key, future in results.items()}

        for run in runs:
            problems = []
            for side in binaries:
                _, lines, seconds, side_problems = results[(side, run)]
                print(f"trace: test={run} on the {side} RTL, {lines} cycles traced in {seconds:.1f} s")
                problems += [f"{side} run: {problem}" for problem in side_problems]
            cycles, difference = compare(results[("current", run)][0], results[("reference", run)][0])
            if difference:
                problems.insert(0, difference)
            if problems:
                failures += 1
                print(f"trace test={run}: FAIL, {cycles} cycles compared; " + "; ".join(problems))
            else:
                print(f"trace test={run}: PASS, {cycles} cycles compared")
    except (TraceError, OSError, subprocess.CalledProcessError) as error:
        print(f"trace: FAIL, {error}")
        return 1

    print(f"trace: {'FAIL' if failures else 'PASS'} in {time.monotonic() - start:.0f} s")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
