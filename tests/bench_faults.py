#!/usr/bin/env python3
# ============================================================================
# bench_faults.py : plants each fault of tests/bench_faults.txt in a scratch
# copy of the RTL and runs the sign-off bench on it
# ============================================================================
# The bench is built with Verilator from design.json's files, as the
# sign-off bench check builds it, plus the clock gate model of tests/, with
# the C++ compiled unoptimized to save build time. Runs add +verbose, so
# that the bench announces each case. The unchanged RTL is built and run
# first: each run that a fault names must end with BENCH PASS there. A fault
# is caught when its run then fails (a BENCH FAIL line, an error or failed
# assertion, a last bench line other than BENCH PASS, or a non-zero exit)
# and the last case announced before the first failure is the fault's case.
# A run that does not end within the time-out, a line that does not match,
# a failed build or a failure in another case is a miss. The script exits
# non-zero unless every fault is caught.

import argparse
import concurrent.futures
import json
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
VERILATOR = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal",
             "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
             "--top-module"]
KEYS = ("fault", "run", "case", "file", "line", "old", "new")


def read_faults(path):
    faults, block = [], {}
    for number, text in enumerate(path.read_text().splitlines(), 1):
        text = text.strip()
        if not text or text.startswith("#"):
            continue
        key, sep, value = text.partition(":")
        if not sep or key not in KEYS:
            sys.exit(f"{path}:{number}: unparsed line: {text}")
        if key == "fault" and block:
            faults.append(block)
            block = {}
        if key in block:
            sys.exit(f"{path}:{number}: {key} given twice")
        block[key] = value.strip()
    if block:
        faults.append(block)
    for block in faults:
        missing = [key for key in KEYS if key not in block]
        if missing:
            sys.exit(f"{path}: fault {block.get('fault', '?')} lacks {', '.join(missing)}")
        block["line"] = int(block["line"])
    if not faults:
        sys.exit(f"{path}: no fault")
    return faults


def copy_sources(dest, design):
    """The files that the bench build reads, at their paths under dest."""
    bench = design["bench"]
    files = ["design.json", "tests/icg_model.sv"] + design["files"] + bench["files"]
    for name in files:
        target = dest / name
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(ROOT / name, target)


def plant(source, fault):
    path = source / fault["file"]
    lines = path.read_text().splitlines(keepends=True)
    index = fault["line"] - 1
    if index >= len(lines) or lines[index].strip() != fault["old"]:
        found = lines[index].strip() if index < len(lines) else "(no such line)"
        raise RuntimeError(f"line {fault['line']} of {fault['file']} is: {found}")
    indent = lines[index][:len(lines[index]) - len(lines[index].lstrip())]
    lines[index] = indent + fault["new"] + "\n"
    path.write_text("".join(lines))


def build(source, out, design, jobs, log):
    bench = design["bench"]
    command = (VERILATOR + [bench["top"], "-j", str(jobs), "--Mdir", str(out), "-o", "bench",
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"]
               + design["files"] + ["tests/icg_model.sv"] + bench["files"])
    with open(log, "w") as handle:
        status = subprocess.run(command, cwd=source, stdout=handle, stderr=subprocess.STDOUT)
    if status.returncode != 0 or not (out / "bench").exists():
        raise RuntimeError(f"bench build failed, see {log}")


def run(source, out, plusargs, period, timeout, log):
    """Returns (None, None) when the run passes, else what it ended with and
    the last case announced before that."""
    command = ([str(out / "bench")] + plusargs.split() + ["+verbose"]
               + [f"+period_ns={period}"])
    try:
        status = subprocess.run(command, cwd=source, capture_output=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        return f"no end within {timeout} s", "timeout"
    text = (status.stdout + status.stderr).decode(errors="replace")
    Path(log).write_text(text)
    lines = text.splitlines()
    case = None
    for line in lines:
        if line.startswith("note ") and ": case " in line:
            case = line.split(": case ", 1)[1].rsplit(": ", 1)[0]
        if line.startswith("BENCH FAIL") or "%Error" in line or "Assertion failed" in line:
            return line.strip(), case
    bench_lines = [line for line in lines if line.startswith("BENCH")]
    if status.returncode != 0:
        return f"exit status {status.returncode}", case
    if not bench_lines or bench_lines[-1].strip() != "BENCH PASS":
        return "last bench line: " + (bench_lines[-1] if bench_lines else "(none)"), case
    return None, None


def try_fault(fault, work, design, period, jobs, timeout):
    """Plants, builds and runs one fault; returns (caught, text)."""
    name = fault["fault"]
    place = work / name
    try:
        copy_sources(place / "src", design)
        plant(place / "src", fault)
        build(place / "src", place / "obj", design, jobs, place / "build.log")
    except RuntimeError as error:
        return False, f"{name}: error, {error}"
    ended, case = run(place / "src", place / "obj", fault["run"], period, timeout,
                      place / "run.log")
    where = f"{fault['file']} line {fault['line']}"
    if ended is None:
        return False, f"{name} ({where}): not caught, run {fault['run']} passes"
    if case == "timeout":
        return False, f"{name} ({where}): not judged, {ended}"
    if case != fault["case"]:
        return False, (f"{name} ({where}): fails in case {case!r}, not in {fault['case']!r}: "
                       f"{ended}")
    return True, f"{name} ({where}): caught in case {case!r}: {ended}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--faults", default=str(ROOT / "tests/bench_faults.txt"))
    parser.add_argument("--build", required=True)
    parser.add_argument("--jobs", type=int, default=4, help="threads in all")
    parser.add_argument("--timeout", type=int, default=300)
    args = parser.parse_args()

    design = json.loads((ROOT / "design.json").read_text())
    period = design["clocks"][0]["period_ns"]
    faults = read_faults(Path(args.faults))
    work = Path(args.build).resolve()
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)

    # The unchanged RTL passes every run that a fault names
    clean = work / "clean"
    copy_sources(clean / "src", design)
    try:
        build(clean / "src", clean / "obj", design, args.jobs, clean / "build.log")
    except RuntimeError as error:
        print(f"clean: {error}")
        return 1
    runs = sorted({fault["run"] for fault in faults})
    for index, plusargs in enumerate(runs):
        ended, _ = run(clean / "src", clean / "obj", plusargs, period, args.timeout,
                       clean / f"run{index}.log")
        if ended is not None:
            print(f"clean: run {plusargs} fails on the unchanged RTL: {ended}")
            return 1
        print(f"clean: run {plusargs} passes")

    # Faults two threads each, side by side: a build's first half is serial
    side = max(1, args.jobs // 2)
    with concurrent.futures.ThreadPoolExecutor(side) as pool:
        results = list(pool.map(lambda fault: try_fault(fault, work, design, period,
                                                        max(1, args.jobs // side),
                                                        args.timeout), faults))
    for caught, text in results:
        print(text)
    missed = sum(1 for caught, text in results if not caught)
    print(f"{len(faults) - missed} of {len(faults)} faults caught")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
