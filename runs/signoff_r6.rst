.. ==========================================================================
.. signoff_r6.rst : full sign-off of run R6, rebuilt from an empty folder
.. ==========================================================================

=================================================
Run R6: full sign-off on the rebuilt database
=================================================

1. Rebuild
==========

Run R6 (frozen RTL ``da26f97``, flow as in ``runs/route_r6.rst``) was
rebuilt on a new machine from an empty build folder with ``make finish
NUM_CORES=8`` on commit ``895360b``, whose flow files equal those of the
first R6 build. The rebuild repeated the first one exactly: 1,425,248 um
after global routing with no overflow, 49,407 violations after the single
detailed routing pass, and the same ten ECO rounds to -52.7 ps with 2,935
swaps and 22.72% SLVT. This machine is slower, so the stages took longer:

=======================  =========  =======================  =========
Stage                    Time       Stage                    Time
=======================  =========  =======================  =========
Synthesis                12.7 min   Global routing, repair   43.7 min
Floorplan and grid       1.7 min    Detailed routing         1 h 37 min
Global placement         12.5 min   Timing ECO               about 25 min
Detailed placement       1.8 min    Fill, report, GDS        about 13 min
Clock trees              18.8 min   Total                    3 h 48 min
=======================  =========  =======================  =========

The first ``make signoff NUM_CORES=12 CHECKS_CORES=2`` on the result began
to synthesize again: ``CHECKS_CORES`` on make's command line reaches the
variables that the stage stamps hash, so the synthesis stamp changed. It
was stopped within a minute, before any result file but the canonical RTL
had been written, the stamp was restored from the same inputs, and
``flow/stamp.py`` now leaves out the checks' settings (``CHECKS_CORES``,
``OWN_*``, ``VIEWS_*``). ``make finish`` then found every stage up to
date, and ``make signoff`` ran from 23:07.

2. Sign-off
===========

``make signoff`` ran ``signoff run signoff/denmark_rtr.toml --out
build/signoff/denmark_rtr -j 12 --record`` beside the idle power run on
2 threads. The checks, in the order in which they reported:

===========  =======  ======================================================
Check        Verdict  Items
===========  =======  ======================================================
rebuilt      N/A      no [[rebuilt]] view is listed
lock         PASS     2 of 2 items passed
frozen       N/A      the configuration freezes nothing
antenna      N/A      the kit has no antenna rules
size         PASS     2 of 2 items passed
structure    PASS     7 of 7 items passed
placement    PASS     4 of 4 items passed
design       PASS     14 of 14 items passed
bench        PASS     16 of 16 items passed
grid         PASS     7 of 7 items passed
equiv        PASS     6 of 6 items passed
crossings    PASS     4 of 4 items passed
coverage     PASS     3 of 3 items passed
rtl          PASS     6 of 6 items passed
gatesim      PASS     24 of 24 items passed
lvs          OPEN     6 of 7 items passed
macros       PASS     11 of 11 items passed
power        PASS     4 of 4 items passed
drc          OPEN     3 of 18 items passed
mutants      OPEN     1 of 2 items passed
electrical   PASS     13 of 13 items passed
parasitics   PASS     3 of 3 items passed
slack        OPEN     47 of 48 items passed
corners      PASS     11 of 11 items passed
ir           OPEN     0 of 2 items passed
===========  =======  ======================================================

The run had not finished when it was stopped at the end of the session, so it gave no verdict
and recorded no figures in ``runs/signoff.csv``. At 00:40, after 93
minutes, the sdc, constrained and exceptions checks were still in their
timing audits, one OpenROAD session on one thread for each mode, and
routing, clocks, levels, goals, faults and record had not reported. The
audit of the func mode at SS had written its facts for 871 of the block's
1,786 port bits, at 24 a minute between 00:18 and 00:23 and 11.5 a minute
between 00:23 and 00:39, so it would have needed more than another hour.
The routing check's first pass over 17 um tiles, written at 23:13, waited
until the mutant run ended at 23:32 and ran to 23:35 (4,108 markers); its
second pass, written at 23:35, had not started by 00:40, so it appears to
wait for the audits in the same way. A full run of this database
therefore takes more than three hours on this machine, after a flow of
3 h 48 min.

Every failed item was already listed, and each still stands with the
figures of the first R6 sign-off to the last digit: setup -52.695 ps at SS
in func on u_input_c/ir_vc[0] to u_queue/va_vc[4] (259 endpoints, -2.972
ns), 2,446 LVS shorts with opens clean, 15 DRC rules, VDD 6.966% and VSS
10.554% of drop, and mutants 25 of 30 (control 15 of 20).

No check that reported failed outside its pending row, and electrical
now passes with no row.

3. Static drop
==============

The drop maps are drawn from sign-off's ``ir/VDD.voltage.csv`` and
``ir/VSS.voltage.csv`` (``flow/route_maps.py drop``, 5 um tiles, full
scale at the specification's 3% of 0.7 V, black where no pin lies, such as
inside the macros):

.. image:: signoff_r6_drop_vdd.png
   :width: 45%

.. image:: signoff_r6_drop_vss.png
   :width: 45%

.. code-block:: text

   Drop: 361606 points, worst 48.76 mV (6.97% of 0.7 V), full scale 21.0 mV
   Drop: 361606 points, worst 73.88 mV (10.55% of 0.7 V), full scale 21.0 mV

The maps show two causes. On VDD no pin of a standard or fill cell drops
by more than 2.99%, and every point above the limit is a macro's supply
pin: the ten buffer macros read 4.1 to 7.0% and the three maps 5.1 to
6.2%. The path from the macro grid's M5 to M9 stacks into the macros' pins
therefore carries at least half of the macro drop. On VSS every macro is
above the limit (buffer macros 5.2 to 10.55%, maps 8.3 to 8.7%), and 6,684 of 360,919 cell pins (1.9%) are also above the
limit, the worst at 6.53% in the north-west corner. The VSS feed points lie
on a 4 by 4 grid of bumps at x = 40 to 190 um and y = 32 to 198 um, offset
by half a pitch from the 5 by 5 VDD grid at 15 to 215 um, so no VSS bump
lies within 30 um of the core's edges and the rim of the VSS map is above
the limit. The north-east corner, where u_input_a/u_buffer stands 35 um
from the nearest VSS bump, is the worst. Both fixes (more cuts or wider
straps at the macro pins, and VSS feed points nearer the edges or a wider
M9 under the outer VSS bumps) change the floorplan's grid and need the
flow from the floorplan again.

4. Clock spread
===============

``make clock-spread`` (``flow/clock_spread.tcl``) times the final database
with sign-off's slow SPEF and nominal derates, as the clock tree check
does, and lists the earliest and latest ``core_clk`` registers and leaf
nets:

.. code-block:: text

   Spread: 16478 registers, 430.1 to 493.3 ps, 2191 leaf nets
   Spread: early leaf   433.4 ps    10 registers  clknet_1_0__leaf_u_input_yn/control_clk
   Spread: early leaf   437.6 ps    11 registers  clknet_1_1__leaf_u_input_yn/control_clk
   Spread: early leaf   443.8 ps     9 registers  clknet_3_7_0_u_input_yp/u_queue/control_clk
   Spread: late leaf    491.6 ps     4 registers  clknet_1_0__leaf_u_input_a/u_queue/g_queue[2].g_slot[4].g_ring.slot_clk
   Spread: late leaf    492.0 ps    10 registers  clknet_1_0__leaf_u_input_zn/u_queue/g_queue[3].front_clk
   Spread: late leaf    492.7 ps    10 registers  clknet_1_1__leaf_u_input_zn/u_queue/g_queue[3].front_clk

The 63 ps has two parts. One gated branch, the control registers of
u_input_yn (21 registers behind its control clock gate), arrives about
10 ps before every other leaf. The other 2,189 leaf nets spread from
443.8 to 493.3 ps, 49.5 ps, which is itself at the 49 ps limit, and the
latest are gated queue branches in the input units on the north and east
edges. The balance hook of the tree stage reads the placement estimate
(51.8 ps), so it cannot see the extracted spread; a fix belongs in the
tree stage with extracted clock wires, and is not made here.

5. Own checks and idle power
============================

``make own-checks CHECKS_CORES=4 OWN_WORK=build/checks_early`` ran on the
final database while sign-off was running, with sign-off's SPEF for the
clock tree check:

.. code-block:: text

   PASS utilization: utilization 45.30% (cells 20088, taps 168, macros 2604 of core 50463 um2), core 224.64 x 224.64 um, aspect 1.000
   FAIL clock tree: slow: core_clk 467 ps mean, 63 ps skew, axi_clk 463 ps mean, 25 ps skew, gap +4.4 ps; fast: core_clk 299 ps mean, 38 ps skew, axi_clk 290 ps mean, 15 ps skew, gap +9.5 ps; core_clk skew above 49 ps at slow
   PASS slvt share: 22.7% SLVT (33371 of 146882 cells, fill and taps left out)
   FAIL idle power: build/signoff/denmark_rtr/report.json is missing
   PASS scan shift: 16 chains, 15 on core_clk (1098 to 1099 flops), 1 on axi_clk (60 to 60 flops), 16536 scan flops, 1355 shift cycles
   PASS reset x: 41 control outputs (80 bits) over 64 core cycles after a reset of 16 axi_clk cycles, all 0 or 1

The idle power check failed because it reads the full run's
``report.json``, which sign-off writes only at the end. The idle run
passed (100.62 mW, of which 92.81 mW macros). Summed from the power
check's ``power/instances.tsv`` of both runs instead, the standard cells
draw 7.81 mW at idle and 32.63 mW under the workload, 23.9% (run R5: 25.8%
by the check itself). The idle sum equals the idle report's standard-cell
figure, but the full-load figure is not the check's own reading.

6. Not done
===========

The full run has still not reported routing, clocks, sdc, constrained,
exceptions, levels, goals, faults and record, so there is no verdict line
and no recorded figure. ``make signoff`` ran its bumps check and the two
sign-off runs, and was stopped with them, so the own checks above come
from a separate ``make own-checks``, and the staged-link test and review
cases were not run again. The hand-off views were started beside sign-off
and stopped after the GDS copy to leave the memory to sign-off, so they
still come from run R5.
