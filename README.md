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

![Run R15, GDS of the routed base revision: metal layers](runs/route_r15_gds.png)

The design is **not signed off**. The RTL is frozen at commit `fb91ff8`
(specification 1.1). Against the freeze at `34acecf` it grants each
output VC in turn from a waiting set, returns a link input's owed credits
round-robin beside its freed ones, closes every packet open at a sender's
not-ready code with a cut mark, and resets the credit pointer, and its
allocator's port state decides its own port's winners from the request
copies (the freeze at `d4b72da`). Against `d4b72da` the logic of the
switch allocator, the injection unit, the configuration registers and the
VC queue is rewritten with every register and its next state unchanged,
which the register equivalence check proves with the clock gates and RAM
macros as blackboxes (`make -C tests equiv`). The size check passes
(149,255 cells without buffers and ties against 150,000), and the outline
of 60,634 um2 misses the 53,000 um2 goal (`runs/size_s1.rst`).

Run R15 took this RTL from synthesis to GDS with the flow of commit
`bd26303`, one detailed routing pass and the timing ECO, and its sign-off
ran in groups of checks side by side (`runs/route_r15.rst`). It is the
last finished layout. The function checks (lock, design, bench,
coverage, mutants), size, structure, placement, grid, macros, parasitics,
corners, equivalence, the RTL match, crossings, gate-level simulation,
power and IR drop pass. The misses, each listed in `signoff/pending` with
its figure and cause:

- setup -77.7 ps at SS in func, 130 ps of it clock skew on the worst path;
- hold -10.0 ps at SS on one scan path, and -0.6 ps at FF in shift on a
  reset port path;
- 5 pins over the 320 ps slew limit at SS (328.0 ps at worst);
- the single routing pass's residue: 6,598 shorts and 37 rule and layer
  items in the router check, 20 DRC rules in the 125 of 625 windows that
  the deck ran, and 3,376 LVS shorts;
- the die area, and `core_clk` skew of 86.8 ps at slow against 49 ps
  (`make own-clock-tree`).

The flow of this commit differs from R15's in three places. The core
reset synchronizer is placed at the centre of its loads rather than
beside the reset pin (`flow/reset_place.tcl`, run T11c), the tree stage
trims its delay chains between its setup and hold repair (run C8), and
detailed routing runs the router's rip-up iterations rather than its
first pass alone. Run R17 builds it from synthesis on a new machine
(`runs/route_r17.rst`) and repeats run R16 figure for figure up to
global routing. On the tree database the root balance ends at 31.8 ps at
slow on its own model, where R15's ended at 69.7 ps with a branch at its
chain limit, and setup is -77.1 ps with 32.3 ns of negative slack over
the path groups, against R15's -104.9 ps and 144.8 ns. After the
global-route stage's repair setup is -69.0 ps at slow, where R15's stood
at -68.4 ps, with hold +14.0 ps and no overflow, and the worst path is
R15's pair of input units again. R16's detailed routing pass was stopped
at 70% of the block after 50 min, holding the machine's 47 GB and 21 GB
of swap, and R17's first routing call was stopped as its iteration 1
began, after iteration 0 had left 82,832 markers, so neither has a
routed database, GDS or sign-off.

A base ECO round of clock-chain trims on R15's routed database (`make
base-round`, `runs/eco_r15_round1.rst`) took setup on the timer from
-77.7 to -59.6 ps with hold met, and its detailed routing did not finish
within the machine's memory, so it is neither routed nor signed off. The
table below gives R15's figures, and R16's only where a row names it.

The sdc, constrained, exceptions and clocks checks wait for a timing
audit of each mode, run one after the other. The func mode's took 2 h
43 min, and the shift mode's had not ended when the run was stopped, so
these four checks did not report and the run has no verdict line of its
own. A second run of the four checks alone on R15's database
(`--out build/signoff/r15_audit2`) took 2 h 50 min for the func audit,
beside the ECO round, and its shift audit had traced 1,519 of 1,757
ports once, of two times, after 1 h 15 min, about a third of the func
audit's pace; it was stopped at landing, and the four checks again did
not report. Where R15 has no figure, the table gives R14's or R6's.

## Targets and results

The following table compares each target with the measured figure and names
the run that gave it. Runs are described in `runs/`. Function figures come
from `signoff run` (design, bench, coverage, mutants) on the RTL frozen at
`fb91ff8` and its bench. Layout figures come from run R15 (the RTL of
`fb91ff8` to GDS) and the sign-off groups on its database, and from run R6
(the RTL of `da26f97`) only where the row names it.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, fewest flits per output port in 1,000 cycles | >= 1,000 | 1,000 | bench `test=workload` |
| Head latency, link pin to pin | <= 7 cycles | 6 | bench `test=latency` |
| Head latency, injection to pin | <= 9 cycles | 8 | bench `test=latency` |
| Bench runs passing on RTL and on the routed netlist | all | 16 of 16 items on the RTL of `fb91ff8`; 24 of 24 on the synthesized and the routed netlist of R15 | signoff `bench`, `gatesim` (R15) |
| One VC over a link with a register stage each way | 1,000 flits per 1,000 cycles | 800 (open) | `make -C tests link-stages` |
| Design review R3 to R5 directed cases | all pass | 18 of 18 | `make review-cases` |
| Link start model, all resets and 0 to 6 register stages, and cut packets | no violation | passes; 7 mutants of the rule fail as they must | `make model`, `make model-mutant` |
| Line and branch coverage | >= 90% | 100% of 1,269 lines, 99.4% of 326 branches | signoff `coverage` |
| Mutants caught, all modules and control | 26 of 30, 14 of 20 | 29 of 30 (96.7%), 19 of 20 (95%) | signoff `mutants` |
| Synthesized cells | about 50,000 (size check ceiling 100,000) | 165,706 in R15 (165,719 in S1; 170,009 at `d4b72da`, 134,860 at `34acecf`); the size check passes at 149,255 without buffers and ties against 150,000 | R15 sign-off `size`, S1 |
| Placed cells, RTL round against the previous freeze | not raised | 183,115 against 184,054 at `d4b72da`, cells and taps after detailed placement | R15, R12 |
| Die area | <= 53,000 um2 | 60,634 um2 (246.24 um square, 47% routed utilization) for `fb91ff8` (open, listed); 52,918 um2 for `182bd83` | R15 (R7) floorplan |
| Cells after routing | | 193,530 without fill, taps or macros (R14: 200,134; R6: 146,882) | R15 |
| Routing overflow | 0 | 0 (R14: 0, R6: 0) | R15 |
| Detailed routing violations | 0 | 83,362 after the one pass (router; R14: 86,050). Sign-off `routing`: 6,598 shorts and 37 rule and layer items, no open (listed) | R15, R15 sign-off |
| DRC, rules that stock blocks do not break | none | 20 rules in the 125 of 625 windows that the deck ran (listed) | R15 sign-off `drc` |
| LVS | clean | 3,376 shorts, among them VDD to VSS; opens, ports and wells pass (listed) | R15 sign-off `lvs` |
| Setup at 980 ps, SS, extracted | >= 0 ps | -77.7 ps in func after the timing ECO, 1,006 of 38,831 endpoints and -32.06 ns (listed); the ECO stage's extraction gives the same figure, -94.1 ps before its swaps; TT +148.8 ps, FF +211.2 ps | R15 sign-off `slack`, ECO stage |
| Hold, every corner | >= 0 ps | func: -10.0 ps at SS on one scan path (listed), +3.4 ps TT, +2.3 ps FF; shift: -10.0 ps SS, +3.4 ps TT, -0.6 ps FF on a reset port path (listed) | R15 sign-off `slack` |
| Slew, data and clock | <= 320 ps, <= 60 ps | data: 5 pins over at SS, worst 328.0 ps (listed), met at TT and FF; clock slew is judged by the clocks check, which had not reported (R6: 53.1 ps at TT) | R15 sign-off `electrical`; R6 sign-off |
| SLVT share of cells | <= 28% | 26.2% after the ECO (50,762 of 193,530 cells) | R15, `make own-slvt` |
| Port registers around their clock's mean arrival | <= 49 ps (core_clk at SS) | judged by the clocks check, which had not reported on R15; R6: core_clk 33.5 ps SS, 22.2 ps TT, 18.3 ps FF; axi_clk 18.2 ps SS | R6 sign-off `clocks` |
| Clock skew per clock, and gap between the two clocks | <= 49 ps, <= 30 ps | core_clk 86.8 ps slow, 59.5 ps fast (listed); axi_clk 8.7 and 3.1 ps; gap -17.0 and +8.6 ps, on sign-off's SPEF | R15, `make own-clock-tree` |
| Utilization after routing | 46% (44% to 48%) | 46.60% (R14: 45.28%, R6: 45.30%) | R15, `make own-utilization` |
| Static IR drop per rail | <= 3% | VDD 2.66%, VSS 2.22% (18.6 and 15.5 mV, worst at u_input_a/u_buffer), passed | R15 sign-off `ir` |
| Idle power against full load, standard cells | <= 15% | 14.6% (5.120 of 34.967 mW), passed (R6: 23.9%) | R15, `make own-idle-power` |
| Scan shift through every chain, routed netlist | all chains | 16 chains, 18,152 flops, 1,463 shift cycles, passed | R15, `make own-scan-shift` |
| No unknown control output after reset (four-state) | none | 52 of 52 outputs (113 bits) known over 96 cycles with every partner ready from release, all 656 initial credits returned, passed on the synthesized netlist of `fb91ff8` and on R15's routed netlist | `make own-reset-x` (S1, R15) |
| Sign-off at 980 ps, every mode and corner | SIGNOFF PASS | R15, in groups: lock, design, bench, coverage, mutants, size, structure, placement, grid, macros, parasitics, corners, equiv, rtl, crossings, gatesim, power and ir pass; slack, electrical, routing, drc, lvs and goals fail only on listed rows; the timing audits (sdc, constrained, exceptions, clocks) had not reported | R15 (`runs/route_r15.rst`) |
| Timing ECO to 943 ps | SIGNOFF PASS | rounds exist (`make eco-round`); one sizing round on R6 touched 399 instances, passed equiv, frozen and the ECO limits check, and was not routed within 12 GB (`runs/eco_trial_r6.rst`) | E2 |
| Setup at 980 ps on the global-route estimate, RTL of `fb91ff8` | >= 0 ps | -68.4 ps at slow, hold +14.0 ps at fast, no overflow (R14 on `d4b72da`: -120.4 ps); with the flow of this commit -69.0 ps, hold +14.0 ps, no overflow, in both runs | R15, R16, R17 |
| Setup on the tree database, RTL of `fb91ff8` | >= 0 ps | -104.9 ps (R15); -77.1 ps with the flow of this commit, 1,813 failing endpoints | R15, R16 |
| Setup at 980 ps on the global-route estimate, RTL of `34acecf` | >= 0 ps | +5.0 ps at slow, hold -76.5 ps unrepaired, no overflow | R10 |
| Setup at placement, 980 and 943 ps, repaired | >= 0 ps | +0.1 and +0.2 ps on `da26f97`; +0.2 ps at 980 on the RTL round | T10, R7a |
| Hand-off views of both revisions, read back against the database | every corner (SS, TT, FF) and mode | read-back passes at every corner in both modes on R6, with R6 standing in for the final revision; the models' earliest output arrivals are 20 to 172 ps late, so hold from the block's outputs needs the netlist (`runs/views_v1.rst`) | V1 |

## Open items

- Setup of the RTL frozen at `fb91ff8` (run R15): -104.9 ps after the
  tree stage, -68.4 ps after the global-route stage's repair on the
  flow's estimates, -94.1 ps on the routed database's extraction and
  -77.7 ps after the timing ECO, by sign-off and by the ECO stage alike.
  The worst path is the VA loop, from one queue's request registers
  through the VC allocator's winners into the next request of the queue
  it wins for, and 130 ps of it is clock skew, which the tree stage
  already leaves on its own placement estimate (125 ps on the tree
  database). The stage's top-level branch balance (`flow/cts.tcl`) ends
  at 69.7 ps of spread on its model, with its earliest branch at the
  limit of 16 delay buffers, and it put 16 delay buffers (266 ps) ahead
  of the unit gate of `u_input_yn`, whose registers are the latest of
  the block once extracted (588.6 ps against a mean of 526.0 ps at
  slow), while the capture register below `u_input_xp` arrives at 481
  ps. With chains of up to 24 buffers at the root (run C7, tree stage
  only) the balance reaches 39.7 ps on its model, but the stage gains
  only 7.4 ps (-97.5 ps after hold repair), since the VA loop stays the
  worst class. On the tree database the core reset into the unit and
  slot gate enables follows the VA loop (-102.6 ps with pessimism
  removal off). With the core reset synchronizer at the centre of its
  loads (run R16) no reset path fails at placement, the root balance
  ends at 31.8 ps within its chain limit, the unit gate of `u_input_yn`
  has one delay buffer, and setup on the tree database is -77.1 ps.
  R16's worst path there runs from the VC allocator's waiting state into
  a queue's request copy, with about 55 ps of nominal clock skew between
  the allocator's registers and the queue's. On the global-route
  estimate of runs R16 and R17 setup is -69.0 ps, as on R15's, and the
  worst path is R15's pair again, from `u_input_yn` on the south edge
  into `u_input_xp` on the north edge. Its data path takes 903.1 of the
  927.5 ps left after uncertainty and setup time, and its registers'
  clocks lie 93.4 ps apart, about 38 ps of it from the derates and 55 ps
  nominal skew, so without that skew the path would still miss by about
  14 ps. `make clock-estimates` times the clock network on the
  placement and the global-route estimate: the registers' means move by
  12 to 27 ps by unit, the change below the unit gates is 3 to 11 ps,
  and 12 of the 13 ps that the worst path's units drift apart already
  stand at their unit gates (record R17, section 2). A balance judged on
  extracted or calibrated clock wires, a registered enable, gates placed
  deeper in the tree and a reset tree built for the enables' cones have
  not been tried. Chain trims on the global route's estimate (run C10)
  gained setup, but the hold repair after them took the stage to -133.7
  ps.
- Hold: the tree stage delays every scan input and every register input
  fed from a port in one batch before `repair_timing -hold`: 8,925 scan
  inputs and 861 port-fed inputs in run R15, 5% of the cells, because the
  chains are stitched by location and adjacent flops sit on one clock
  leaf. Sign-off of R15 finds two misses: -10.0 ps at SS on one scan path
  inside `u_input_yn`, whose capture register is clocked 88 ps after its
  launch register by the same delay chain as the worst setup path, and
  -0.6 ps at FF in shift on `axi_rst_n` into `u_axi.read_offer`. The
  flow's hold repair met both on its estimates. Reordering the chains to
  cut the short shift paths has not been tried.
- SLVT share: 26.2% after the timing ECO of run R15 (26.59% on R14),
  against the 28% that the base and the final revision's rounds share, so
  the final revision's rounds have 1.8 points left.
- Clock tree depth: in run R9 the gated registers arrive about 690 ps
  after the clock port at slow, and the constraints' 5% derate on both
  clock paths costs each path between units some 45 ps that placement does
  not see. The unit gates sit at 340 to 460 ps, so their enables lose the
  rest of that depth. The tree stage's repair closed most of it (setup
  -21.9 ps after the tree), but with 2,430 threshold-voltage swaps. Run C6 takes the tree builder's delay
  buffers out and drives every register gate below a unit gate without a
  tree, through copies of the gate near its flops: on run R9's placement
  the mean insertion delay falls from 692 to 538 ps, `core_clk` skew to
  36.6 ps at slow, and the worst unit gate enable from -177.5 to -96.7 ps
  before repair, with 1,894 failing register endpoints against 4,269 (run
  record C6).
- Timing repair: with clock reconvergence pessimism removal on, each timing
  update after a move takes about 40 s on this design, so the repairs after
  the tree run with it off (0.2 s), which makes them slightly pessimistic.
  The ECO rounds in `eco/` and `flow/eco.tcl` still time with it on.
- Timing ECO: on run R15 the flow's threshold-voltage swaps
  (`flow/eco.tcl`) took setup from -94.1 to -77.7 ps on their own
  extraction in ten rounds (1,763 swaps), and the worst path did not move
  from round 4, since its skew is in the tree. The ECO swaps no cell that
  changes an outline, so it cannot mend the hold and slew misses either.
  A round of `eco/round_tree.tcl` on R15's swapped database
  (`make base-round`, run record R15 round 1) trims the tree stage's
  delay chains where a branch's launch side fails against its capture
  side or its registers lie above the specification's spread, then sizes,
  repairs slew and repairs hold: -59.6 ps and -22.3 ns on the timer, hold
  met. Its detailed routing was stopped in its first iteration (8
  threads: 10% of the block in 7 min 20 s, 42.4 GB at 20%), and the
  router named flops that no edit touched as pins without access points
  (DRT-1231), whose nets the route step now destroys and routes again.
  The round is not in the flow's route stage. The same trims run in
  the tree stage between its setup and hold repair (`CTS_TRIM_PASSES=3`,
  from run R16 on; R15 was built without them): on R15's placement they
  cleared most failing gate enables and other core_clk endpoints on the
  tree database (TNS -144.8 to -118.8 ns, run C8) and left the VA loop's
  worst path at -104.9 ps. `make skew-survey` lists each delay chain's
  registers, arrivals and launch and capture slack, on sign-off's SPEF
  or, with `SURVEY_SPEF=placement`, on a tree database's placement
  estimate. On R15 the VA loop fails on both sides of most input units'
  branches (by 20 to 78 ps), so moving their clocks alone cannot close
  it.
- Detailed routing: the flow runs the router's iteration 0 and its
  full rip-up iterations 1 and 2 in a first call
  (`DROUTE_FIRST_END_ITERATION=2`) and repairs to iteration 64 in a
  second (`DETAILED_ROUTE_END_ITERATION=64`). No call has ended on this
  freeze. Run R16's single pass was stopped at 70% of the block after
  50 min, with the machine's memory full and 21 GB in swap. Run R17's
  first call on the same global-route database ran on 6 threads and
  reached R16's markers and memory at each step of iteration 0 (34,453
  markers and 47.1 GB at 60%), only more slowly, so the router's memory
  does not follow its thread count (record R17, section 3).
  On run R15 the pass left 83,362 markers (R14: 86,050, R6: 49,407) in
  84 min with a peak of 46.6 GB on 8 threads, the machine's memory, and
  they lie all over the core rather than where the wiring is densest.
  M2 end-of-line keep-out markers (28,392) are still the largest class, and
  their cause has not been mapped. Sign-off reads them as 6,598 shorts and
  37 rule and layer items, 20 DRC rules and 3,376 LVS shorts, all listed.
  A stopped first call resumes from the snapshot of its last finished
  iteration (`make droute-first-resume SNAPSHOT=N`).
- IR drop: the flow's supply grid and bump feed points pass sign-off's
  drop check on run R15 (VDD 2.66%, VSS 2.22% against 3%, both worst at
  the buffer macro of `u_input_a` in the north-east corner). The margin is
  0.34 points.
- Clock skew: 86.8 ps on `core_clk` at the slow corner and 59.5 ps at
  the fast one on run R15 against 49 ps (R6: 63 ps). `make clock-spread`
  on sign-off's SPEF puts the ten latest leaf nets, 577 to 589 ps, all
  below the unit gate of `u_input_yn`, behind the 16 delay buffers that the
  tree stage's balance put ahead of that gate, and the earliest, 502 to
  505 ps, in the injection unit and `u_input_xn`. The tree stage's
  top-level balance ended at 69.7 ps of spread on its own model, with
  the earliest branch at the limit of 16 delay buffers, so the skew is
  left by the balance itself and not by the extraction. On run R16's tree
  database the balance ends at 31.8 ps at slow and 37.6 ps at fast on its
  own model, and the timer puts the flops from 523.1 to 580.0 ps at slow
  with the late derate before the trims; R16's skew after routing has not
  been measured.
- Idle power: 14.6% of full load on run R15 (5.120 of 34.967 mW of
  standard-cell power), within 15%, against 23.9% on R6.
- Die area: the RTL frozen at `fb91ff8` synthesizes to 22,684 um2 with
  the macros, against 19,348 um2 at `34acecf`. The VC allocator's waiting
  sets, served inputs and turn selects, which the waiting-set rules of
  interface 5 need, and its second decision of the winners in each port,
  which its setup needs, took it from 13,167 to 35,041 cells. Rewrites of
  the allocator with its registers unchanged saved at most 7.3% of it and
  lengthened its paths, ABC's area script made the block 15% larger, and
  the outline's growth factors now come from run R14's measurement
  (`runs/size_s1.rst`). The outline that holds 47% once routed is 246.24
  um square (60,634 um2) against the 53,000 um2 goal, listed in
  `signoff/pending`. Keeping the route of queued flits in the buffer RAM
  and fewer scan delay cells have not been tried.
- A link with register stages of its own lengthens the credit loop beyond
  the 8 entries of a VC, so one VC over such a link carries 8/(8+n) flits
  per cycle; the directed test fails at 800 and is listed in
  `signoff/pending`.
- Mutants pass both bars (29 of 30, 19 of 20) and two survive. Both can
  be argued equivalent but are not proved (sign-off's proof step gives up
  on each within its time limit). Survivor 21, in the pop grant's view of
  `rtr_vc_queue`, acts only when a VC pops a head that is not a tail in
  the cycle in which its own VA request is granted, which no request can
  bring about: a head without an allocation cannot win the switch, an
  early request has a tail at the front, and a dropped head's request is
  never granted (21,670 cycles over the twelve bench runs in which a
  queue popped while its own VA request was granted, none changed by the
  mutant). Survivor 103 forces C port VC 7's credit count, and route
  computation never sends a flit on C port VC 7, which interface 3.3
  rules out. The bench run `switch_rounds` was added for three survivors
  of the first draw of this RTL, in the rewritten switch allocator (a
  port match and the round-robin order over inputs). It covers VCs 0, 2,
  4 and 6 of the ring ports and VCs 0 and 4 of A and C. No run checks the
  counters' carries into bits 18 and 25, which need 2^18 and 2^25 flits
  after a clear. The bench's random choices change with the simulator's
  initial-value setting, so the bench check and the mutant check cover
  slightly different cases.
- One-line faults of the RTL outside the mutant draw are listed in
  `tests/bench_faults.txt`, and `make -C tests bench-faults` plants each
  in a scratch copy and requires its bench run to fail in the case that
  the list names. It lists a wrong value for each of the 16 neighbour
  coordinates that route computation compares with a destination (each
  ring, each direction, inside the ring and across its wraparound), and
  run detour has a case for each, in which the failed neighbour is the
  destination and the head must be dropped. No directed case has a failed
  Z or B- neighbour that is not the destination while A and C equal the
  node's, and whether a random run reaches one was not measured, so a
  fault that makes the last-hop comparison match too often on those
  directions may pass the bench.
- With every register random before reset (`+verilator+rand+reset+2`),
  the assertion `mark_alone` in `rtr_vc_queue` fires at time 0, before
  reset, in 2 of 10 seeds. The sign-off bench starts from zero
  (`+verilator+rand+reset+1`) and passes.
- Run R7 reached placement only: its tree stage, with the first commits of
  the reworked balance, stopped on a register missing from the balance's
  table. Run C4 then built that RTL's tree with the full rework:
  55.9 ps of `core_clk` skew at slow on the flow's estimate and about 67 ps
  extracted (calibrated estimate), against 49 ps, because each unit
  subtree keeps 36 to 40 ps of spread (`runs/cts_c4.rst`).
- Sign-off time: the full run of run R6 took 4 h 43 min, most of it in
  the timing audits of the sdc, constrained and exceptions checks. On R15
  the audit of the func mode started 43 min into its group and took 2 h
  43 min, and the shift mode's audit starts only after it. Run R15's
  flow took 2 h 11 min from synthesis to the global-route database and
  2 h 5 min from there to GDS (detailed routing 84 min, ECO 19 min), so
  with a sign-off as long as R6's `make signoff` from an empty folder
  takes about 9 hours on this machine.
- `make ci` took 71 min from an empty build folder with NUM_CORES=4
  (a clean clone at `1b7efd3`), against an aim of 20: the function checks
  took 13 min, the 17 bench builds of the bench faults 15 min, and
  synthesis and global placement of the block most of the rest.

## Building

Tools the project needs: the installed `signoff` command (the project's
sign-off), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout, Python 3, `jq`, and, for
the protocol models only, the Debian package `rumur`.

| Command | What it does |
|---|---|
| `make ci` | the test command: signoff's lock, design, bench, coverage and mutant checks, the bench faults, the flow through global placement with its floorplan, scan-chain, scan-output and placement checks and their planted faults, and `signoff run --early` on the placed database |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make grt`, `make droute-first`, `make droute`, `make route`, `make finish` | flow stages, saved per stage under `build/flow`; a stage is redone when the content of its inputs changes. `make droute-first` is the router's first call (iterations 0 to 2, `5_2_droute_a.odb`), which `make droute` resumes to the end. `make route` runs the timing ECO (`flow/eco.tcl`: threshold-voltage swaps on the detailed router's database) and fill |
| `make signoff` | from a clean checkout: the flow to GDS, `signoff run` with `--record` beside the idle power run, the project's own checks, the staged-link test and the review cases |
| `make clock-spread` | the earliest and latest `core_clk` registers and leaf nets on sign-off's slow SPEF |
| `make own-checks`, `make check-own-faults` | the project's own checks of utilization, clock trees, SLVT share, idle power, scan shift and four-state reset, and their planted faults (`checks/README.md`) |
| `make -C tests link-stages` | the directed test of a link with register stages (fails, listed) |
| `make -C tests bench-faults`, `make -C tests bench-faults-bad` | the one-line RTL faults of `tests/bench_faults.txt`, each of which must fail its bench run in its named case, and the script seen to miss an equivalent fault, a fault caught in another case and a line that does not match |
| `make -C tests equiv`, `make -C tests equiv-faults` | register equivalence of the changed modules against the RTL of `abf098a`, and the planted faults that each check must fail on |
| `make review-cases` | the directed cases of design review R3, one run each (R3-6 fails, listed) |
| `make eco-round ROUND=N ROUND_KIND=size\|buffer` | one timing ECO round of the final revision at 943 ps on round N-1's database (round 0 is the base's `6_final.odb`), with `make eco-check`, `eco-check-faults`, `eco-netlist` and `eco-logic` (sign-off's equivalence and frozen checks) on its database, and `make eco-finish ROUND_LAST=N` for the final revision's `6_final.odb` and GDS |
| `make views-base`, `make views-final` | the hand-off views of each revision in `build/views/base` and `build/views/final` (GDS, LEF, netlist, SPEF and Liberty at the slow, typical and fast corners, SDC per mode), also `make views REVISION=base\|final` |
| `make views-check-base`, `make views-check-final`, `make views-check-faults` | the read-back of a revision's views against its database at every corner in both modes, and the check seen to fail on a fast model written with the slow Liberty |
| `make model`, `make model-mutant` | the three Murphi models, and each deliberately broken rule (outside CI) |

`build/` may be a link to a folder outside the checkout; every result is
rebuilt from committed files.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `rtl/macros/` holds the macro simulation models |
| `tb/` | top-level testbench, reference model and the staged-link bench |
| `tests/` | directed tests outside the sign-off bench |
| `model/` | Murphi message, pipeline and link models |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | ORFS configuration, Tcl hooks and the flow's placement and floorplan checks |
| `checks/` | the project's own sign-off scripts |
| `signoff/` | sign-off configurations, the locked limits, the bump feed points and the pending list |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table and run records |
