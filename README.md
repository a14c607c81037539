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

![Run R4 after global routing: macros orange, cells blue](runs/route_r4.png)

The design is **not signed off**, and the RTL is **not frozen**. This
checkout holds the full-size RTL, the testbench, the protocol models, the
constraints, the flow to GDS with its own clock, scan and repair hooks, the
project's own sign-off scripts and the run records. No layout has been
routed in detail to the end yet, so no GDS and no sign-off run of a layout
exist. Run R4 (RTL `ebc0b36`) reached global routing with hold repair and
finished one detailed routing pass (2 h 3 min, 48,808 violations), and was
stopped in the second. The input queues have since been reworked again
(run T8d), which brings both allocation loops within the placement goal and
the placed cells to 130,432; that RTL has not been routed.

## Targets and results

The following table compares each target with the measured figure and names
the run that gave it. Runs are described in `runs/`. Function figures come
from `signoff run` (design, bench, coverage, mutants) on the RTL of commit
`00c631c` unless noted; layout figures name their run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, fewest flits per output port in 1,000 cycles | >= 1,000 | 1,000 | bench `test=workload` |
| Head latency, link pin to pin | <= 7 cycles | 6 | bench `test=latency` |
| Head latency, injection to pin | <= 9 cycles | 8 | bench `test=latency` |
| Bench runs passing on RTL | all | 16 of 16 | signoff `bench` |
| One VC over a link with a register stage each way | 1,000 flits per 1,000 cycles | 800 (open) | `make -C tests link-stages` |
| Design review R3 directed cases | all pass | 9 of 10 (R3-6 open) | `make review-cases` |
| Line and branch coverage | >= 90% | 100% of 1,082 lines, 99.7% of 302 branches | signoff `coverage` on `00c631c` |
| Mutants caught, all modules and control | 26 of 30, 14 of 20 | 24 of 30 (open), 16 of 20 | signoff `mutants` on the merged RTL of `00c631c` |
| Placed cells | about 50,000 (ceiling 100,000) | 130,432 after global placement | T8d |
| Setup WNS at SS, 980 ps, global placement | >= -49 ps (trial goal) | VA loop -48.8 ps, SA loop -33.8 ps | T8d |
| Routing overflow | 0 | 0 | R4 |
| Detailed routing violations | 0 | 48,808 after the first pass (stopped in the second) | R4 |
| SLVT share of cells | <= 28% | 19.1% after global routing and hold repair | R4 |
| Clock skew per clock, and gap between the two clocks | <= 49 ps, <= 30 ps | core_clk 47.5 ps at slow, 46.9 ps at fast; axi_clk 26.4 ps at slow; gap 7.9 ps (the balance hook's reading, placement estimate) | R4 |
| Utilization after routing | 46% (44% to 48%) | 45.60% after global routing and hold repair | R4 |
| Static IR drop per rail | <= 3% | not measured | |
| Idle power against full load | <= 15% | not measured | |
| Setup and hold at 980 ps, global-route estimate | >= 0 ps | setup -199.5 ps (setup repair off), hold +17.8 ps slow, +2.3 ps fast | R4 |
| Sign-off at 980 ps, every mode and corner | SIGNOFF PASS | not run on a layout | |
| Timing ECO to 943 ps | SIGNOFF PASS | not started | |

## Open items

- Detailed routing: the first pass takes about two hours on 8 threads and
  leaves about 50,000 violations, two thirds of them on M2 (run R2: 2 h
  9 min, 58,850, 39 GB; run R4: 2 h 3 min, 48,808, 47 GB at 152,580
  cells). The even placement of run R4 lowered the violations per cell
  from 0.51 to 0.32, but not their share on M2, where end-of-line
  keep-outs dominate. Run R4's second pass took about 15 minutes a tenth
  and was stopped (`runs/route_r4.rst`). The flow now stops after the
  first pass so that a GDS can be reached, and the size of the queues is
  the main lever left on routing time and memory.
- Setup timing at 980 ps: each input now forms its grants in kept copies,
  one for each group of loads, and no grant reaches a clock gate enable, so
  both allocation loops meet the trial goal at placement (run T8d, VA
  -48.8 ps, SA -33.8 ps; -58.4 and -38.4 ps on the RTL of `ebc0b36`, run
  T8a). The loops after the clock tree are not yet measured. The flow SDC
  (`constraints/flow.sdc`) gives the paths from `scan_en` and into
  `scan_out` the shift budget, so they no longer fail in the flow (record
  "Repair trials on run R2", section 1). See the records "Run T7: the VA
  and SA loops at global placement" and "Run T8: queue cells and the
  allocation loops".
- Size: 130,432 placed cells against the ceiling of 100,000 (run T8d,
  138,660 in run T8a). The ten link queues with their kept selects and
  grant copies hold about 73,000 cells, the VC allocator about 12,000. The
  shared gate of the front registers costs about 4,400 of them. The size
  also sets detailed routing's time and memory.
- Design review R3-6: the router's own core reset reloads 8 credits into
  receivers that still hold its flits. At the pins such receivers look like
  the empty ready receivers of bench run `reset_core`, which must get
  traffic after the reset, so the link start of the interface must change
  before the RTL can pass both.
- Clock trees (run R4): the branch balance gives `core_clk` 47.5 ps of
  skew at the slow corner and 46.9 ps at the fast one (balance hook's
  reading, placement estimate), and puts the buffer macros' clock pins 71
  to 86 ps and the maps' 93 to 108 ps before the register mean. The skew
  on extracted parasitics and the port-register window were not measured,
  because no layout was finished.
- Timing repair runs once, after global routing. Hold repair (the scan
  inputs first, in one batch of HB delay cells) met the 10 ps margin at
  both corners in run R4 with 5,959 batch cells and 1,618 buffers, after a
  fix for the stale-net mark that odb edits leave (EST-0104). Setup repair
  is off: run R3 had 3,843 failing endpoints on the global-route estimate,
  hours at the trial's rate, and run R4 left setup at -199.5 ps. Setup is
  to be closed by the loops in the RTL and by a scripted repair on the
  routed database.
- A link with register stages of its own lengthens the credit loop beyond
  the 8 entries of a VC, so one VC over such a link carries 8/(8+n) flits
  per cycle; the directed test fails at 800 and is listed in
  `signoff/pending`.
- Mutants: 24 of 30 caught over all modules against 26, on the reworked
  queues. Three survivors cannot show at the pins under the interface (a
  counter carry at 262,144 flits, a clock-gate enable of the ejection VC
  state, a class bit that is always 0). Three sit in the reworked queue's
  pop and state logic, and whether a bench input can reach them is not yet
  worked out. `signoff/pending` lists them.
- The project's own netlist simulations (scan shift through all 16 chains,
  four-state reset) passed on run R2's global-routed netlist, and the
  utilization and SLVT checks on run R4's global-routed database; the
  checks that need a final database (clock trees on extracted parasitics,
  idle power) have not run on a layout.
- `make ci` took about 60 minutes from an empty build folder, against an
  aim of 20: synthesis and global placement of the block and the mutant
  run take most of it.

## Building

Tools the project needs: the installed `signoff` command (the project's
sign-off), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout, Python 3, `jq`, and, for
the protocol models only, the Debian package `rumur`.

| Command | What it does |
|---|---|
| `make ci` | the test command: signoff's lock, design, bench and mutant checks, the flow through global placement with its floorplan, scan-chain, scan-output and placement checks and their planted faults, and `signoff run --early` on the placed database |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make grt`, `make route`, `make finish` | flow stages, saved per stage under `build/flow`; a stage is redone when the content of its inputs changes |
| `make signoff` | from a clean checkout: the flow to GDS, `signoff run` with `--record`, the idle power run, the project's own checks and the staged-link test |
| `make own-checks`, `make check-own-faults` | the project's own checks of utilization, clock trees, SLVT share, idle power, scan shift and four-state reset, and their planted faults (`checks/README.md`) |
| `make -C tests link-stages` | the directed test of a link with register stages (fails, listed) |
| `make review-cases` | the directed cases of design review R3, one run each (R3-6 fails, listed) |
| `make views`, `make views-check` | the hand-off views of the routed block (GDS, LEF, netlist, SPEF and Liberty per corner, mode SDCs), and their read-back |
| `make model`, `make model-mutant` | both Murphi models, and each deliberately broken rule (outside CI) |

`build/` may be a link to a folder outside the checkout; every result is
rebuilt from committed files.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `rtl/macros/` holds the macro simulation models |
| `tb/` | top-level testbench, reference model and the staged-link bench |
| `tests/` | directed tests outside the sign-off bench |
| `model/` | Murphi message and pipeline models |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | ORFS configuration, Tcl hooks and the flow's placement and floorplan checks |
| `checks/` | the project's own sign-off scripts |
| `signoff/` | sign-off configurations, the locked limits, the bump feed points and the pending list |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table and run records |
