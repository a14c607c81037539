#!/usr/bin/env python3
# ============================================================================
# reset_x.py : four-state reset simulation of the final netlist
# ============================================================================

import argparse
import re
import subprocess
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist import Connectivity, NetlistError, pin_directions, read_netlist

LINKS = ["xp", "xn", "yp", "yn", "zp", "zn", "a", "bp", "bn", "c"]

# Outputs that carry a valid, a ready code or a handshake
CONTROL = re.compile(r"(valid|ready|_credit|_credit_vc|_tx_vc|resp)$|^(ej_vc|scan_out)$")
REQUIRED = ([f"{link}_{signal}" for link in LINKS for signal in ("rx_credit", "rx_credit_vc", "tx_valid", "tx_vc")]
            + ["inj_credit", "inj_credit_vc", "ej_valid", "ej_vc", "s_axi_awready", "s_axi_wready",
               "s_axi_arready", "s_axi_bvalid", "s_axi_rvalid", "s_axi_bresp", "s_axi_rresp", "scan_out"])

# Partner inputs that carry the ready code, and the credit strobes that
# must show link start and credit return at work
READY_INPUTS = ([f"{link}_{signal}" for link in LINKS for signal in ("rx_vc", "tx_credit_vc")]
                + ["inj_vc", "ej_credit_vc"])
CREDITS = [f"{link}_rx_credit" for link in LINKS] + ["inj_credit"]
READY_CODE = 7

CORE_HALF_NS = 0.49
RESET_AXI_CYCLES = 16
AFTER_CORE_CYCLES = 96

FLOP = re.compile(r"^(DFF|SDF)")
BUFFER = re.compile(r"^(BUFx|HB\dx)")
INVERTER = re.compile(r"^(INVx|CKINVDCx)")
FAULT_PORT = "xp_tx_vc[0]"


def fail(message, problems=None):
    for problem in problems or [message]:
        print(f"Problem: {problem}")
    print(f"FAIL reset x: {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------------

def plant_fault(netlist_path, models, fault):
    text = netlist_path.read_text()
    if fault == "core_reset_open":
        return core_reset_open(text)
    if fault == "tx_vc_reset_lost":
        return tx_vc_reset_lost(text, netlist_path, models)
    fail(f"unknown fault {fault}")


# The core reset synchronizer's flops never see core_rst_n, so the core
# domain is never reset and keeps its unknown start
def core_reset_open(text):
    statement = re.compile(r"(DFFASRHQNx\d_ASAP7_75t_\w+\s+\\?u_core_reset_sync\S*\s*\()(.*?)(\);)", re.S)
    count = 0

    def tie(match):
        nonlocal count
        body, found = re.subn(r"\.RESETN\([^()]*\)", ".RESETN(1'b1)", match.group(2))
        count += found
        return match.group(1) + body + match.group(3)

    text = statement.sub(tie, text)
    if count == 0:
        fail("fault core_reset_open: no core reset synchronizer flop found")
    print(f"Fault core_reset_open applied: RESETN of {count} synchronizer flops tied high")
    return text


# The flop behind one tx VC bit loads its own output, as a register without
# reset that is never loaded would, so it keeps its unknown start
def tx_vc_reset_lost(text, netlist_path, models):
    try:
        netlist = read_netlist(netlist_path)
        connectivity = Connectivity(netlist, pin_directions(models))
    except NetlistError as error:
        fail(f"fault tx_vc_reset_lost: {error}")

    net = connectivity.find(FAULT_PORT)
    flop = None
    for _ in range(16):
        drivers = connectivity.drivers.get(net, [])
        if len(drivers) != 1 or drivers[0][0] == "":
            break
        instance = drivers[0][0]
        cell = netlist.instances[instance][0]
        if FLOP.match(cell):
            flop = instance
            break
        if not (BUFFER.match(cell) or INVERTER.match(cell)):
            break
        net = connectivity.net_of(instance, "A")
    if flop is None:
        fail(f"fault tx_vc_reset_lost: no flop drives {FAULT_PORT} through buffers and inverters")

    cell = netlist.instances[flop][0]
    name = flop if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", flop) else "\\" + flop + " "
    statement = re.compile(rf"({re.escape(cell)}\s+{re.escape(name)}\s*\()(.*?)(\);)", re.S)
    match = statement.search(text)
    output = match and re.search(r"\.QN?\(([^()]*)\)", match.group(2))
    if not output:
        fail(f"fault tx_vc_reset_lost: statement of {flop} not found")
    body, count = re.subn(r"\.D\([^()]*\)", lambda _: f".D({output.group(1)})", match.group(2))
    if count != 1:
        fail(f"fault tx_vc_reset_lost: {flop} has no D pin")
    print(f"Fault tx_vc_reset_lost applied: D of {flop} ({FAULT_PORT}) fed from its own output")
    return text[:match.start(2)] + body + text[match.end(2):]


# ----------------------------------------------------------------------------
# Bench
# ----------------------------------------------------------------------------

def write_bench(netlist, controls, path):
    lines = ["`timescale 1ns/10ps", "module reset_x_tb;"]
    connections = []
    for name, (direction, msb, lsb) in sorted(netlist.ports.items()):
        width = "" if msb is None else f"[{msb}:{lsb}] "
        kind = "reg" if direction == "input" else "wire"
        lines.append(f"  {kind} {width}{name};")
        connections.append(f".{name}({name})")
    lines.append("  reg checking;")
    lines.append(f"  {netlist.top} dut ({', '.join(connections)});")

    # Clocks with aligned rising edges, axi_clk at half the rate
    lines += [
        "  initial begin",
        "    core_clk = 0;",
        "    axi_clk = 0;",
        "    checking = 0;",
        "  end",
        f"  always #{CORE_HALF_NS} core_clk = ~core_clk;",
        "  always @(posedge core_clk) axi_clk = ~axi_clk;",
    ]

    # Every control output is sampled between edges once the resets are released
    lines.append("  always @(negedge core_clk) if (checking) begin")
    for name in controls:
        lines.append(f'    if (^{name} === 1\'bx) $display("UNKNOWN %0.2f {name} %b", $realtime, {name});')
    for name in CREDITS:
        lines.append(f'    if ({name} === 1\'b1) $display("CREDIT %0.2f {name}", $realtime);')
    lines.append('    $display("SAMPLE %0.2f", $realtime);')
    lines.append("  end")

    lines.append("  initial begin")
    for name, (direction, _, _) in sorted(netlist.ports.items()):
        if direction == "input" and name not in ("core_clk", "axi_clk"):
            lines.append(f"    {name} = 0;")
    lines += [
        "    s_axi_bready = 1;",
        "    s_axi_rready = 1;",
        f"    repeat ({RESET_AXI_CYCLES}) @(posedge axi_clk);",
        "    @(negedge core_clk);",
        "    core_rst_n = 1;",
        "    axi_rst_n = 1;",
    ]
    # Every partner comes out of reset with the router and drives its ready code
    lines += [f"    {name} = {READY_CODE};" for name in READY_INPUTS]
    lines += [
        "    checking = 1;",
        '    $display("RELEASED %0.2f", $realtime);',
        f"    repeat ({AFTER_CORE_CYCLES}) @(posedge core_clk);",
        "    #0.1;",
        '    $display("RESET DONE");',
        "    $finish;",
        "  end",
        "endmodule",
    ]
    Path(path).write_text("\n".join(lines) + "\n")


def run(command, log):
    with open(log, "w") as stream:
        result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        tail = Path(log).read_text().splitlines()[-5:]
        fail(f"{command[0]} stopped ({result.returncode}): {' | '.join(tail)}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--models", required=True, nargs="+")
    parser.add_argument("--work", required=True)
    parser.add_argument("--fault")
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    netlist_path = Path(args.netlist)
    if not netlist_path.is_file():
        fail(f"{netlist_path} is missing")
    if args.fault:
        damaged = work / "netlist_fault.v"
        damaged.write_text(plant_fault(netlist_path, args.models, args.fault))
        netlist_path = damaged

    try:
        netlist = read_netlist(netlist_path)
    except NetlistError as error:
        fail(f"{netlist_path}: {error}")
    controls = sorted(name for name, (direction, _, _) in netlist.ports.items()
                      if direction == "output" and CONTROL.search(name))
    missing = [name for name in REQUIRED if name not in controls]
    if missing:
        fail(f"the netlist lacks the outputs {', '.join(missing)}")
    missing = [name for name in READY_INPUTS if netlist.ports.get(name, ("",))[0] != "input"]
    if missing:
        fail(f"the netlist lacks the inputs {', '.join(missing)}")

    bench = work / "reset_x_tb.v"
    write_bench(netlist, controls, bench)
    vvp = work / "reset_x.vvp"
    run(["iverilog", "-g2012", "-o", str(vvp), "-s", "reset_x_tb", str(bench), str(netlist_path),
         *args.models], work / "compile.log")
    run(["vvp", "-n", str(vvp)], work / "sim.log")

    samples = 0
    done = False
    unknown = {}
    credits = {name: 0 for name in CREDITS}
    for line in (work / "sim.log").read_text().splitlines():
        fields = line.split()
        if line.startswith("UNKNOWN "):
            unknown.setdefault(fields[2], []).append((fields[1], fields[3]))
        elif line.startswith("CREDIT "):
            credits[fields[2]] += 1
        elif line.startswith("SAMPLE "):
            samples += 1
        elif line.startswith("RESET DONE"):
            done = True
    if not done or samples < AFTER_CORE_CYCLES:
        fail(f"the simulation ended after {samples} of {AFTER_CORE_CYCLES} samples")

    bits = sum(len(netlist.port_bits(name)) for name in controls)
    figure = (f"{len(controls)} control outputs ({bits} bits) over {samples} core cycles after "
              f"a reset of {RESET_AXI_CYCLES} axi_clk cycles, partners ready from release")
    returned = sum(credits.values())
    print(f"Credits returned: {returned} on {len(CREDITS)} credit outputs, "
          f"{min(credits.values())} to {max(credits.values())} each")

    # A credit output that never went unknown must have returned credits,
    # or link start did not run
    silent = [name for name in CREDITS if credits[name] == 0 and name not in unknown]
    problems = [f"{name} returned no credit" for name in silent]
    names = sorted(unknown, key=lambda name: -len(unknown[name]))
    for name in names:
        time, value = unknown[name][0]
        print(f"{name:24} unknown in {len(unknown[name])} samples, first at {time} ns: {value}")
    problems += [f"{name} unknown" for name in names]
    if names:
        fail(f"{len(names)} of {figure} unknown at some sample, such as {', '.join(names[:4])}", problems)
    if silent:
        fail(f"{len(silent)} credit outputs returned no credit after release, such as {', '.join(silent[:4])}",
             problems)
    print(f"PASS reset x: {figure}, all 0 or 1, {returned} credits returned")


if __name__ == "__main__":
    main()
