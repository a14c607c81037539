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

``make signoff NUM_CORES=12 CHECKS_CORES=2`` ran twice on this database.
The first run, from 23:07 on the day of the rebuild, was stopped at the
end of that session before its timing audits ended. The second ran on the
kept build folder, in which ``make finish`` found every stage up to date,
from 01:49 the next day: ``signoff run signoff/denmark_rtr.toml --out
build/signoff/denmark_rtr -j 12 --record`` beside the idle power run on 2
threads, then the project's own checks, the staged-link test and the
review cases. Every check reported, in 4 h 43 min (16,968 s to the routing
check, the last). The checks, in the order in which they reported:

===========  =======  ======================================================
Check        Verdict  Items
===========  =======  ======================================================
lock         PASS     2 of 2 items passed
rebuilt      N/A      no [[rebuilt]] view is listed
frozen       N/A      the configuration freezes nothing
antenna      N/A      the kit has no antenna rules
size         PASS     2 of 2 items passed
structure    PASS     7 of 7 items passed
design       PASS     14 of 14 items passed
placement    PASS     4 of 4 items passed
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
exceptions   PASS     3 of 3 items passed
constrained  PASS     19 of 19 items passed
clocks       FAIL     16 of 17 items passed; the failed item is the pending
                      row for clock slew, under which nothing failed
sdc          PASS     21 of 21 items passed
routing      FAIL     4 of 43 items passed
levels       N/A      no macro is a hardened block with a gds and no netlist
goals        PASS     3 of 3 items passed
faults       N/A      no [[fault]] is listed for this run
record       N/A      17 figures were written to runs/signoff.csv, not
                      compared
===========  =======  ======================================================

.. code-block:: text

   SIGNOFF FAIL denmark_rtr (not signed off): 21 passed; failed: routing, clocks;
   open: mutants, ir, drc, lvs, slack; not applicable: frozen, antenna, rebuilt,
   levels, faults, record

The verdict is FAIL for two reasons. The routing check, which had never
reported before, fails on 38 rule and layer items and on shorts, and had no
pending row. The clocks check passes every figure (clock slew 53.1 ps
against 60 ps at TT, port registers within 33.5 ps of the mean against
49 ps at SS, 22.2 ps at TT, 18.3 ps at FF; axi_clk within 18.2 ps), but
fails on its pending row for the clock slew of run R5, which nothing
failed under any more. The row is now removed, and the routing check's
misses now stand in two rows. ``signoff run signoff/denmark_rtr.toml
--only routing --out build/signoff/only_routing -j 8`` then read them:
``SIGNOFF PARTIAL denmark_rtr (not signed off): 0 passed; open: routing``,
with the same counts. The same run of the clocks check alone was stopped
after 27 minutes, because it waits for the func mode's timing audit of
about three and a half hours, so the removal of the clock slew row has not
been read by a run. The other five failing checks were on their
rows, each with the same figures as the first R6 sign-off to the last
digit: setup -52.695 ps at SS in func on u_input_c/ir_vc[0] to
u_queue/va_vc[4] (259 of 34,763 endpoints, -2.972 ns), 2,446 LVS shorts
with opens clean, 15 DRC rules, VDD 6.966% and VSS 10.554% of drop, and
mutants 25 of 30 (control 15 of 20). Hold is met at every corner (5.7 ps
the least).

The recorded figures (``runs/signoff.csv``): die 52,423 um2, core 50,463
um2, standard cells 20,088 um2, wire 1,172,102 um, power 125.5 mW at the
workload, setup -52.695 ps, hold +5.746 ps, 71,260 timed endpoints, 4
exceptions with no endpoint excepted, and the bench figures.

The routing check's items (sign-off's router check counts 33,759
violations, the detailed router itself 49,407 after its single pass):

.. code-block:: text

   pass inside      0 signal nets have a wire or pin wholly outside the die
   pass opens       0 of 147390 signal nets open
   fail shorts      4152 shorts, the most on M2 and V2
   pass top_layer   0 nets above M7
   pass top_supply_layer  0 nets above M9
   fail rules       Lef58EolKeepOut M2 17253, M3 1294, M4 1270, M5 123, M6 47, M7 3
                    Short M2 3069, M3 776, M4 757, M5 322, M6 36, M7 3
                    Lef58SpacingEndOfLine M2 2764, M3 384, M4 277, M5 25, M6 8
                    Metal_Spacing M1 450, M2 1005, M3 2097, M4 500, M5 38, M6 66, M7 2
                    Lef58CutSpacingTable V3 516, V4 438, V5 20, V6 12
                    Cut_Short V1 1, V2 122, V3 12, V4 3, V5 3, V6 1
                    Corner_Spacing M2 21, M3 20, M4 4; Min_Area M4 17

Many of the cut and upper-layer markers pair a clock net with VDD or VSS
at the straps, and the note of the check says that nets with a
non-default rule (the clock roots) were held to the LEF's spacing. They
are the residue of the single detailed routing pass, like the DRC rules
and the LVS shorts.

Why the run is long: the sdc, constrained and exceptions checks share one
timing audit for each mode, an OpenROAD session on one thread that lists
the paths of every one of the 1,786 port bits before and after the SDC's
exceptions. Here the audits ran from 02:24 to about 06:10, at 6 to 28
port bits a minute. The routing check ran two passes over 17 um tiles by
02:26, and the rest from 06:00, as the audits ended: three more over 17 um
tiles and five each over 21 and 13 um tiles, about 2 minutes a pass on 4
threads, to 06:32.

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

``make signoff`` ran the own checks on the final database after both
sign-off runs, with sign-off's SPEF for the clock tree check and the full
run's report for the idle power check:

.. code-block:: text

   PASS utilization: utilization 45.30% (cells 20088, taps 168, macros 2604 of core 50463 um2), core 224.64 x 224.64 um, aspect 1.000
   FAIL clock tree: slow: core_clk 467 ps mean, 63 ps skew, axi_clk 463 ps mean, 25 ps skew, gap +4.4 ps; fast: core_clk 299 ps mean, 38 ps skew, axi_clk 290 ps mean, 15 ps skew, gap +9.5 ps; core_clk skew above 49 ps at slow
   PASS slvt share: 22.7% SLVT (33371 of 146882 cells, fill and taps left out)
   FAIL idle power: idle standard-cell power 7.812 mW is 23.9% of full load 32.627 mW, above 15%
   PASS scan shift: 16 chains, 15 on core_clk (1098 to 1099 flops), 1 on axi_clk (60 to 60 flops), 16536 scan flops, 1355 shift cycles
   PASS reset x: 41 control outputs (80 bits) over 64 core cycles after a reset of 16 axi_clk cycles, all 0 or 1
   own checks: 4 passed, 2 failed

``make signoff`` then ran the staged-link test, which fails as listed
(``FIGURE link_stage_flits_per_kcycle 800``, 1,000 required), and the
review cases, of which R3-6 fails as listed and the other 13 pass. Its
summary line was ``1 passed, 4 failed``: the bumps check passed, and the
sign-off runs (verdict FAIL), the own checks, the staged-link test and
the review cases failed. This is the first time ``make signoff`` has run
every one of its steps, here on a kept build folder, so its flow step
found every stage up to date.

The idle power figure now comes from the check itself and equals the sum
from the power check's instance tables that was made by hand on the
stopped run (7.81 of 32.63 mW, 23.9%). The clock tree figures are those of
the separate own-check run on the same database and SPEF.

6. Not done
===========

No detailed routing pass was added, so the routing, DRC and LVS misses
stand as the single pass left them. ``make signoff`` has not run from an
empty build folder, which takes about 9 hours here. The hand-off views are now written
from this database (``make views``; the mode SDCs were the two views left
after the first attempt), and their read-back is in section 7.

7. Hand-off views
=================

``make views VIEWS_CORES=2`` ran beside the sign-off run. The GDS, LEF,
netlist, both SPEFs and both timing models had been written from this
database on the day of the rebuild, and make found them up to date; it
wrote the two mode SDCs. ``make views-check`` then read them back, one
corner a session:

.. code-block:: text

   lef:slow:func: LEF: denmark_rtr 228.960 x 228.960 um, 1786 signal pins, supplies VDD VSS
   timing:slow:func: Parasitics: 1143 drivers unannotated, 0 of them with loads
   timing:slow:func: worst slack max -52.69
   timing:slow:func: worst slack min 20.89
   timing:fast:func: worst slack max 243.87
   timing:fast:func: worst slack min 5.75
   timing:slow:shift: Warning: There are 24053 unconstrained endpoints.
   timing:slow:shift: worst slack max 1373.37
   timing:slow:shift: worst slack min 51.83
   views-check: 4 passed, 0 failed

The read-back's setup at the slow corner and hold at the fast corner equal
sign-off's (-52.695 ps and +5.746 ps). The shift view leaves 24,053
endpoints unconstrained, as its mode times only the chains; this was not
compared with sign-off's shift mode endpoint by endpoint.

