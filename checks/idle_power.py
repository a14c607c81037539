#!/usr/bin/env python3
# ============================================================================
# idle_power.py : idle standard-cell power against full load
# ============================================================================

import argparse
import json
import sys
from pathlib import Path

LIMIT_PCT = 15.0


def fail(message, problem=None):
    print(f"Problem: {problem or message}")
    print(f"FAIL idle power: {message}")
    sys.exit(1)


def power_of(path):
    if not path.is_file():
        fail(f"{path} is missing")
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        fail(f"{path}: {error}")
    check = report.get("checks", {}).get("power")
    if check is None:
        fail(f"{path} has no power check")
    if check.get("status") != "pass":
        fail(f"{path}: the power check did not pass ({check.get('status')})")
    figures = dict(report.get("figures", {}))

    # A check's own figures carry their value in a table of their own
    for key, entry in check.get("figures", {}).items():
        figures[key] = entry.get("value") if isinstance(entry, dict) else entry
    missing = [key for key in ("power_mw", "macro_power_mw") if key not in figures]
    if missing:
        fail(f"{path} lacks {', '.join(missing)}")
    return report, figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--full", required=True, help="report.json of the workload run")
    parser.add_argument("--idle", required=True, help="report.json of the idle run")
    parser.add_argument("--fault")
    args = parser.parse_args()

    full_path = Path(args.full)
    idle_path = Path(args.idle)

    # Fault: the full-load report stands in for the idle one
    if args.fault:
        if args.fault != "full_as_idle":
            fail(f"unknown fault {args.fault}")
        idle_path = full_path
        print("Fault full_as_idle applied: the full-load report is read as the idle one")

    full_report, full = power_of(full_path)
    idle_report, idle = power_of(idle_path)

    # Both runs must judge one layout
    full_inputs = full_report.get("inputs", {})
    idle_inputs = idle_report.get("inputs", {})
    layouts = [key for key in full_inputs if key.endswith((".odb", ".def")) and key in idle_inputs]
    if not layouts:
        fail("the reports name no common layout")
    for key in layouts:
        if full_inputs[key] != idle_inputs[key]:
            fail(f"the reports were made from different versions of {key}")

    full_cells = full["power_mw"] - full["macro_power_mw"]
    idle_cells = idle["power_mw"] - idle["macro_power_mw"]
    if full_cells <= 0:
        fail(f"full-load standard-cell power is {full_cells:.3f} mW")
    ratio = 100.0 * idle_cells / full_cells

    print(f"{'':12} {'total mW':>10} {'macros mW':>10} {'cells mW':>10}")
    print(f"{'full load':12} {full['power_mw']:10.3f} {full['macro_power_mw']:10.3f} {full_cells:10.3f}")
    print(f"{'idle':12} {idle['power_mw']:10.3f} {idle['macro_power_mw']:10.3f} {idle_cells:10.3f}")

    figure = (f"idle standard-cell power {idle_cells:.3f} mW is {ratio:.1f}% of full load "
              f"{full_cells:.3f} mW")
    if ratio > LIMIT_PCT:
        fail(f"{figure}, above {LIMIT_PCT:.0f}%", f"idle power above {LIMIT_PCT:.0f}% of full load")
    print(f"PASS idle power: {figure}")


if __name__ == "__main__":
    main()
