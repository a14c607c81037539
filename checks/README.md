# Own checks of the routed block

These checks judge the requirements of the Denmark-RTR specification that
sign-off does not measure. They read the routed database, the final netlist
and the reports of two sign-off runs, and each prints one PASS or FAIL line
with its figure. A check that cannot read its input fails.

## 1. Checks

The following table lists each make target with its figure and limit.

| Target | Figure | Limit |
|---|---|---|
| `own-utilization` | cells, taps and macros over the core area, and the core aspect ratio | 46% +/- 2 points, and 1.05 |
| `own-clock-tree` | mean, min and max clock arrival at the registers of `core_clk` and `axi_clk`, slow and fast corners | means within 30 ps of each other, skew at most 5% of the core period |
| `own-slvt` | SLVT cells among standard cells, fill and taps left out | 28% |
| `own-idle-power` | standard-cell power (total less macros) of the idle run against the workload run | 15% |
| `own-scan-shift` | every chain traced from `scan_in` to `scan_out` in the netlist and shifted in Icarus | every bit as expected |
| `own-reset-x` | valid, VC and credit outputs of every link, injection and ejection port, AXI handshake and response, and `scan_out` after reset, four-state | never X or Z, and every rx and injection credit output returns credits |

`make own-checks` runs all six and fails if any fails.

The final revision's timing ECO rounds have a check of their own,
`make eco-check ROUND=N`, which compares round N's database with the base
revision's routed database and so counts all rounds up to N together. It
fails if more than 5% of the base's instances are touched (resized, swapped,
moved or new), if any base cell moves more than 5 um (Manhattan distance of
its origin), if the SLVT share exceeds 28%, if any instance is removed, if a
new instance is anything but a buffer or a changed cell has another
function, or if the outline, a pin, a macro, a tap or a clock tree changes.
A clock tree is every net from `core_clk` and `axi_clk` through buffers,
inverters and clock gates, and it must keep its cells, their places and
every pin on it, so no buffer may be inserted on a clock net and no clock
pin rewired. Fill is placed again after each round and is not compared.
The rounds never remove an instance: a pass that is undone for hold removes
only the buffers it has just inserted, before any database is written. Fill and decap cells
are not counted as cells. Clock arrivals are nominal (derates set to 1), and
are read with sign-off's SPEF of each corner unless `OWN_CLOCK_SLOW` or
`OWN_CLOCK_FAST` is set to `extract` (OpenROAD extraction with the platform's
rules) or `estimate` (placement estimate, before routing only).

The simulations use the cell models of the kit, copied under `build/` with a
module for each threshold flavour. Flop outputs there change 10 ps after the
clock edge, because the clock buffers have no delay and a flop deep in the
tree would otherwise take the new value of its neighbour. The scan shift holds
`scan_en` and `test_mode` at 1 with both resets released and both clocks at
10 ns, and checks 256 bits at each `scan_out` after the longest chain has
filled.

The reset simulation starts from X and holds both resets for 16 `axi_clk`
cycles with the clocks running and every input at 0, which is the not-ready
code of every partner. At release every partner drives its ready code (valid
or credit 0, VC 7) on the rx, injection, tx credit and ejection credit
inputs, so the router starts its links and returns its initial credits. The
outputs are sampled at every `core_clk` cycle for 96 cycles after release,
long enough for a link's 64 initial credits. A credit output that stays
known but returns no credit fails the check too, since link start then did
not run.

## 2. Inputs

The following table lists the make variables and their defaults.

| Variable | Default |
|---|---|
| `OWN_DB` | `build/flow/results/asap7/denmark_rtr/base/6_final.odb` |
| `OWN_NETLIST` | the `.v` file beside `OWN_DB` (`make own-netlist` writes one to `build/checks/netlist.v`) |
| `OWN_SIGNOFF` | `build/signoff/denmark_rtr`, the main sign-off run |
| `OWN_IDLE` | `build/signoff/denmark_rtr_idle`, written by `make own-idle-signoff` |
| `CHECKS_CORES` | 4 |

The idle run's power comes from `signoff/denmark_rtr_idle.toml`, which
includes the main configuration and names the bench run `test=idle` with
its quiet window as the workload. Both reports must name the same database.

## 3. Faults

`make check-own-faults` runs each check clean, then with a fault planted in
a copy of its input. A fault is caught when the check fails for a reason
that the clean run does not give.

| Check | Fault |
|---|---|
| utilization | a copy of every other logic cell placed on top of it |
| clock tree | every `axi_clk` tree buffer swapped for a hold buffer |
| SLVT share | every cell swapped for its SLVT twin |
| idle power | the workload report read as the idle report |
| scan shift | SE of one scan flop tied low; SI of one scan flop tied low |
| reset X | the core reset synchronizer's reset input tied high; the flop of `xp_tx_vc[0]` loading its own output, so it keeps its unknown start |
| ECO limits | one `core_clk` tree buffer given a stronger drive; one logic cell moved 6 um east |

`make eco-check-faults ROUND=N` plants the two ECO faults in round N's
database in memory and runs the same comparison.
