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

![Run R2 after global routing: macros orange, cells blue](runs/route_r2.png)

The design is **not signed off**, and the RTL is **not frozen**. This
checkout holds the full-size RTL, the testbench, the protocol models, the
constraints, the flow to GDS with its own clock, scan and repair hooks, the
project's own sign-off scripts and the run records. No layout has been
routed in detail yet: run R2 (RTL `a02ee1a`) reached detailed routing and
was stopped after its first pass, so no GDS and no sign-off run of a layout
exist. The RTL has since been reworked (allocation loops, design review R3),
and run R3 took it to global routing with timing repair, where setup repair
did not finish.

## Targets and results

The following table compares each target with the measured figure and names
the run that gave it. Runs are described in `runs/`. Function figures come
from `signoff run` (design, bench, coverage, mutants) on the RTL of commit
`ebc0b36` unless noted; layout figures name their run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, fewest flits per output port in 1,000 cycles | >= 1,000 | 1,000 | bench `test=workload` |
| Head latency, link pin to pin | <= 7 cycles | 6 | bench `test=latency` |
| Head latency, injection to pin | <= 9 cycles | 8 | bench `test=latency` |
| Bench runs passing on RTL | all | 16 of 16 | signoff `bench` |
| One VC over a link with a register stage each way | 1,000 flits per 1,000 cycles | 800 (open) | `make -C tests link-stages` |
| Design review R3 directed cases | all pass | 9 of 10 (R3-6 open) | `make review-cases` |
| Line and branch coverage | >= 90% | 100% of 1,082 lines, 99.7% of 302 branches | signoff `coverage` on `00c631c` |
| Mutants caught, all modules and control | 26 of 30, 14 of 20 | 24 of 30 (open), 16 of 20 | signoff `mutants` on the bench of `ef5bd58` |
| Placed cells | about 50,000 (ceiling 100,000) | 130,432 after global placement | T8d |
| Setup WNS at SS, 980 ps, global placement | >= -49 ps (trial goal) | VA loop -48.8 ps, SA loop -33.8 ps | T8d |
| Routing overflow | 0 | 0 | R2 |
| Detailed routing violations | 0 | 58,850 after the first pass (stopped) | R2 |
| SLVT share of cells | <= 28% | 20.2% after the clock tree (16.6% after global routing in R2) | R3 |
| Clock skew per clock, and gap between the two clocks | <= 49 ps, <= 30 ps | core_clk 50.0 ps at slow, 39.0 ps at fast; gap 3.9 ps (the balance hook's reading, placement estimate) | R3 |
| Utilization after routing | 46% (44% to 48%) | 48.07% after global routing in R2 (open); 44.74% after the clock tree in R3 | R2, R3 |
| Static IR drop per rail | <= 3% | not measured | |
| Idle power against full load | <= 15% | not measured | |
| Sign-off at 980 ps, every mode and corner | SIGNOFF PASS | not run on a layout | |
| Timing ECO to 943 ps | SIGNOFF PASS | not started | |

## Open items

- Detailed routing: run R2's first pass took 2 hours 9 minutes and 39 GB on
  8 threads and left 58,850 violations, two thirds of them on M2 among the
  clustered cells, and its second pass was slower still, so the run was
  stopped (`runs/route_r2.rst`). The flow now places at a density of 0.52,
  takes more of M2's and M3's capacity from the global router and allows
  14% of growth after placement. Run R3 (reworked RTL) placed the cells
  evenly and moved wire from M2 and M3 up to M4 and M5 in global routing,
  but was stopped in setup repair (`runs/route_r3.rst`), so the effect on
  detailed routing has not been measured.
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
- Clock trees (run C3): the branch balance leaves `core_clk` 4.3 ps over
  the skew limit at the slow corner (53.3 ps); the fast corner and the gap
  between the clocks pass. It puts the macro clock pins 50 to 97 ps before
  the register mean, and the port-register window was not measured. See
  `runs/cts_c1.rst`.
- Timing repair runs once, after global routing: setup with five passes on
  every failing endpoint, and hold with HB delay cells, the scan inputs in
  one batch first. On copies of run R2's databases setup repair cleared the
  register paths outside the loops, and hold was met at both corners on the
  tree database, at a setup cost of 76 ps outside the loops (record "Repair
  trials on run R2", sections 2 to 5). In run R3, with the loops in,
  3,843 endpoints failed on the global-route estimate (WNS -213.3 ps) and
  the repair had not finished its first report after ten minutes, so the
  stage as set does not fit until the loops close or the repair is limited
  to a share of the endpoints.
- The clock pin of the map `u_inj/u_map_z` hung on a 115 fF net from a
  tree buffer in run R2, so at the fast corner it saw a 203 ps slew and was
  clocked 84 ps after its launching flops.
- A link with register stages of its own lengthens the credit loop beyond
  the 8 entries of a VC, so one VC over such a link carries 8/(8+n) flits
  per cycle; the directed test fails at 800 and is listed in
  `signoff/pending`.
- Mutants: 24 of 30 caught over all modules against 26. No input that the
  interface allows shows any of the six survivors at the pins (two need a
  pop and a VA grant of a non-tail in one cycle, one a reset of pick fields
  read only under a pick, one a class bit that is always 0, one a counter
  carry at 262,144 flits, one a clock-gate enable); `signoff/pending` lists
  them.
- The project's own netlist simulations (scan shift through all 16 chains,
  four-state reset) passed on run R2's global-routed netlist; the checks
  that need a final database (clock trees on extracted parasitics, idle
  power) have not run on a layout.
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
