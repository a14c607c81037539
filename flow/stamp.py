#!/usr/bin/env python3
# ============================================================================
# stamp.py : content stamp of one flow stage's inputs
# ============================================================================
"""Rewrite STAMP only when the inputs of the named stages have changed.

usage: stamp.py STAMP VARIABLES PREVIOUS STAGE...

VARIABLES holds ORFS's settings ('make print-ISSUE_VARIABLES'), PREVIOUS the
stamp of the stage before, or '-'.
"""

import hashlib
import os
import re
import sys

import yaml

# Threads, shells, tool paths and make's own bookkeeping. Settings of the
# checks given on make's command line reach ORFS's variables too.
RUN_SETTINGS = re.compile(
    r"^(CURDIR|MAKE\w*|NUM_CORES|CHECKS_CORES|OWN_\w+|VIEWS_\w+|SHELL|QT_QPA_PLATFORM|UNSET_VARIABLES_NAMES|RUN_LOG_NAME_STEM"
    r"|TIME_\w+|OPENROAD_ARGS|RESULTS_\w+|\w+_CMD|\w+_EXE|\w+_IS_VALID)$"
)


def stages_of(paths):
    stages = {}
    for path in paths:
        with open(path) as file:
            for name, entry in (yaml.safe_load(file) or {}).items():
                if isinstance(entry, dict) and "stages" in entry:
                    stages[name] = set(entry["stages"] or [])
    return stages


def fingerprint(path, root):
    full = os.path.realpath(path)
    if full.startswith(root + os.sep):
        with open(full, "rb") as file:
            return hashlib.sha256(file.read()).hexdigest()
    status = os.stat(full)
    return f"{status.st_size}:{status.st_mtime_ns}"


def sourced(path, root, seen):
    """Project Tcl files that PATH sources, directly or through others."""
    full = os.path.realpath(path)
    if not full.startswith(root + os.sep) or not full.endswith(".tcl") or full in seen:
        return []
    seen.add(full)
    found = []
    with open(full) as file:
        text = file.read()
    names = re.findall(r"^\s*source\s+(flow/\S+\.tcl)\s*$", text, re.MULTILINE)
    for name in re.findall(r"^\s*source\s+\[file join \[file dirname \[info script\]\] (\S+\.tcl)\]", text, re.MULTILINE):
        names.append(os.path.join(os.path.dirname(path), name))
    for name in names:
        if os.path.isfile(name):
            found.append(name)
            found.extend(sourced(name, root, seen))
    return found


def main():
    stamp, variables, previous, wanted = sys.argv[1], sys.argv[2], sys.argv[3], set(sys.argv[4:])
    root = os.path.realpath(os.getcwd())
    flow_home = os.environ["FLOW_HOME"]
    stages = stages_of([os.path.join(flow_home, "scripts", "variables.yaml"), "flow/variables.yaml"])

    values = {}
    with open(variables) as file:
        for line in file:
            match = re.match(r"^(?:ISSUE_VARIABLES:)?\s*(\w+)=(.*)$", line.rstrip("\n"))
            if match and not RUN_SETTINGS.match(match.group(1)):
                values[match.group(1)] = match.group(2)
    work_home = os.path.normpath(values.get("WORK_HOME", "build"))

    # A variable counts for the stages that ORFS's variables.yaml or
    # flow/variables.yaml give it, or for all when neither names it. Files
    # that a value names count by content inside the project and by size and
    # date outside it (the installed kit), with the project's Tcl files that
    # they source. Values inside the build folder
    # are left out, so file dates after a fresh checkout change nothing.
    digest = hashlib.sha256()
    for name in sorted(values):
        value = values[name]
        counted = stages.get(name, {"All stages"})
        if not ({"All stages"} & counted or wanted & counted):
            continue
        words = value.split()
        if any(os.path.normpath(word).startswith(work_home + os.sep) or word == work_home for word in words):
            continue
        digest.update(f"{name}={value}\n".encode())
        for word in words:
            if os.path.isfile(word):
                digest.update(f"  {word} {fingerprint(word, root)}\n".encode())
                for name in sourced(word, root, set()):
                    digest.update(f"  {name} {fingerprint(name, root)}\n".encode())

    # The tools themselves, and ORFS's stage scripts
    tools = os.path.join(flow_home, "..", "tools", "install")
    for path in (os.path.join(tools, "OpenROAD", "bin", "openroad"), os.path.join(tools, "yosys", "bin", "yosys")):
        if os.path.isfile(path):
            digest.update(f"{path} {fingerprint(path, root)}\n".encode())
    scripts = os.path.join(flow_home, "scripts")
    for name in sorted(os.listdir(scripts)):
        digest.update(f"{name} {fingerprint(os.path.join(scripts, name), root)}\n".encode())

    if previous != "-":
        with open(previous) as file:
            digest.update(file.read().encode())

    content = digest.hexdigest() + "\n"
    if os.path.exists(stamp):
        with open(stamp) as file:
            if file.read() == content:
                return
    os.makedirs(os.path.dirname(stamp), exist_ok=True)
    with open(stamp, "w") as file:
        file.write(content)
    print(f"{stamp}: inputs changed")


if __name__ == "__main__":
    main()
