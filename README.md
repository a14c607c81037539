# Denmark-RTR

Denmark-RTR is the network router of one node of a six-dimensional torus,
built in ASAP7 as one flat block, `denmark_rtr`. It has ten credit-based link
ports (X, Y, Z and B rings, A and C mesh axes), injection and ejection ports
to the node's network interfaces, and an AXI4-Lite slave for fault maps,
coordinate maps and counters. Packets are routed in the fixed order X, Y, Z,
B, A, C over 8 virtual channels per port, with dateline channels on every
ring and a one-step detour around failed nodes. The base revision targets
1.02 GHz (980 ps) at SS, 0.63 V, 100 C; the final revision is to reach
1.06 GHz (943 ps) by timing ECO rounds on the routed base database.

![Global placement of run T3: macros orange, cell density blue](runs/placement_t3.png)

The design is **not signed off**. This checkout holds the full-size RTL, the
testbench, the protocol models, the constraints and the flow through global
placement. Clock tree, routing, GDS, the sign-off run and the ECO rounds are
not done yet.

## Targets and results

The following table compares each target with the measured figure and names
the run that gave it. Runs are described in `runs/`. The bench figures come
from `signoff run --only design,bench` on commit `c7db76f`, and the layout
figures from run T3 on commit `70aedda`, whose RTL is unchanged since.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, fewest flits per output port in 1,000 cycles | >= 1,000 | 1,000 | bench `test=workload` |
| Head latency, link pin to pin | <= 7 cycles | 6 | bench `test=latency` |
| Head latency, injection to pin | <= 9 cycles | 8 | bench `test=latency` |
| Bench runs passing on RTL | all | 11 of 11 | signoff `bench` |
| Placed cells | about 50,000 (ceiling 100,000) | 158,540 after global placement | T3 |
| SLVT share of cells | <= 28% | 16.9% after global placement | T3 |
| Setup WNS at SS, 980 ps, global placement | >= -49 ps (trial goal) | -718.7 ps (-755.7 at 943 ps) | T3 |
| Utilization after routing | 46% | not routed | |
| Static IR drop per rail | <= 3% | not measured | |
| Idle power against full load | <= 15% | not measured | |
| Sign-off at 980 ps, every mode and corner | SIGNOFF PASS | not run | |
| Timing ECO to 943 ps | SIGNOFF PASS | not started | |

## Open items

- Setup timing at 980 ps is far from met. The VC allocation loop (input
  queue state, early request, per-port arbiter, grant back into the queue)
  is the worst path; see `runs/placement_t3.rst`. No RTL change tried so far
  has shortened the loop itself.
- The placed cell count (158,540) is above the ceiling of 100,000 and three
  times the planned 50,000; see `runs/trial_synthesis.rst`.
- A link with register stages of its own lengthens the credit loop beyond
  the 8 entries of a VC, so one VC over such a link carries 8/(8+n) flits
  per cycle. The specification states this; it is not fixed.
- Mutants run in CI but are below the bars; `signoff/pending` lists the
  figures. Scan chains are not stitched, and the scan shift simulation,
  four-state reset simulation and coverage are not run yet.
- The RTL is not frozen.
- `make ci` takes about 72 minutes from an empty build folder, against an
  aim of 20, because synthesis and global placement of 158,000 cells take
  most of it.

## Building

Tools the project needs: the installed `signoff` command (the project's
sign-off), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout, `jq`, and, for the protocol
models only, the Debian package `rumur`.

| Command | What it does |
|---|---|
| `make ci` | the test command: signoff's lock, design and bench checks, the flow through global placement with its checks, and `signoff run --early` on the placed database |
| `make synth`, `make floorplan`, `make place` | flow stages, saved per stage under `build/flow` |
| `make model` | both Murphi models (outside CI, about 8 minutes) |
| `make model-mutant` | each deliberately broken rule must make its model fail |

`build/` may be a link to a folder outside the checkout; every result is
rebuilt from committed files.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `rtl/macros/` holds the macro simulation models |
| `tb/` | top-level testbench and reference model |
| `model/` | Murphi message and pipeline models |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | ORFS configuration, Tcl hooks and placement checks |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table and run records |
