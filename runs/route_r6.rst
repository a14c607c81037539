.. ==========================================================================
.. route_r6.rst : frozen RTL through routing, timing ECO and GDS
.. ==========================================================================

======================================================
Run R6: the frozen RTL through the timing ECO to GDS
======================================================

The frozen RTL (commit ``da26f97``) was taken from synthesis to GDS with
the flow of commit ``9119759`` on 8 threads, in one make run from an
empty build folder. The flow differs from run R5's by the macro supply
grid without a halo and with four cut rows, a port buffer on each
``scan_out``, clock clones renamed without ``/``, a 10% slew and load
margin in the repair after global routing, a hold margin of 14 ps, and the
timing ECO stage between detailed routing and fill. Stage times:

=======================  =========  =======================  =========
Stage                    Time       Stage                    Time
=======================  =========  =======================  =========
Synthesis                6 min      Global routing, repair   27 min
Floorplan and grid       1.5 min    Detailed routing         55 min
Global placement         7 min      Timing ECO               15 min
Detailed placement       2.5 min    Fill, report, GDS        10 min
Clock trees              12 min     Total                    2 h 18 min
=======================  =========  =======================  =========

1. Clock trees
==============

The branch balance of ``flow/cts.tcl`` ran four passes on ``core_clk``
and three on ``axi_clk``, and renamed 8 clones:

.. code-block:: text

   Clock: core_clk pass 4 platform/slow mean 583.0 ps, skew 49.9 ps (-8.8 to +41.1)
   Clock: core_clk pass 4 flow/slow     mean 501.6 ps, skew 51.8 ps (-16.0 to +35.8)
   Clock: axi_clk pass 3 platform/slow mean 581.0 ps, skew 24.5 ps (-13.2 to +11.3)
   Clock: mean arrival core_clk 490.4 ps, axi_clk 492.6 ps at the slow corner
   Clock: 8 names of clones without '/'

The tree left a worst setup slack of -163.4 ps and a worst hold slack of
-63.9 ps on the placement estimate (R5: -159.4 and -73.7 ps).

2. Global routing and repair
============================

Global routing left no overflow and 1,425,248 um of wire (R5: 1,427,483):

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              846837        414709           48.97%             0 /  0 /  0
   M3             1319492        644033           48.81%             0 /  0 /  0
   M4             1322723        437964           33.11%             0 /  0 /  0
   M5             1301085        338006           25.98%             0 /  0 /  0
   M6              958184        126906           13.24%             0 /  0 /  0
   M7              964238         35047            3.63%             0 /  0 /  0

The guides (``flow/route_maps.py guides``, 5 um tiles, busiest layer of
each tile, dark blue empty, yellow full) give the same picture as run R5's,
busiest in the centre:

.. code-block:: text

   Guides: busiest layer per tile, median 31.1%, 95th percentile 53.6%, highest 67.9%

.. image:: route_r6_guides.png
   :width: 360

Hold repair delayed 8,971 scan inputs and placed 1,517 buffers for 1,288
endpoints. The slew repair found 7 nets and inserted 13 buffers:

.. code-block:: text

   Repair: slow corner, setup -208.0 ps, hold 26.3 ps
   Repair: fast corner, setup 200.8 ps, hold 8.1 ps

3. Detailed routing
===================

The single pass took 47 minutes at a peak of 47.8 GB and left 49,407
violations, as many as run R5's 48,760 and in the same families:

.. code-block:: text

   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0      0    533      0    442      0     20      0     12      0
   EOL                  0      0   2794      0    399      0    287      0     25      0      8      0      0
   Metal Spacing      450      0   1114      0   2557      0    976      0    318      0     76      0      2
   Recheck             28      0   7424      0   4834      0   1409      0    165      0      3      0      2
   Short                0      1   3152    139    835     21    763     50    333      3     36      1      2
   eolKeepOut           0      0  17376      0   1335      0   1309      0    123      0     47      0      3
   Total wire length = 1172102 um.
   Total number of vias = 1724819.

The router's report holds 35,349 of the markers (at most 10,000 of one
type). Their map (``flow/route_maps.py violations``, 5 um tiles, full
scale at the busiest tile's 116) is spread over the core, denser in the
centre and in a vertical streak at x = 95 um:

.. code-block:: text

   Violations by layer: M2 21411, M3 7487, M4 3718, M5 894, V3 554, V4 492, M1 457, M6 154, V2 139, V5 23, V6 13, M7 6, V1 1
   Violations: 20.1% in the centre third of the die (10.6% of its area)
   Violations: 116 in the tile at x 95 um, y 125 um

.. image:: route_r6_violations.png
   :width: 360

The routed wires (``flow/route_maps.py wires``) fill at most 71.9% of a
tile's tracks, on M4:

.. code-block:: text

   Wires: busiest layer per tile, median 32.9%, 95th percentile 57.3%, highest 71.9%

.. image:: route_r6_wires.png
   :width: 360

4. Timing ECO
=============

The ECO stage extracted the routed database in 58 s and read the SPEF back
in about 50 s a corner. Its ten rounds ran about a minute each:

.. code-block:: text

   ECO before: setup -170.5 ps at slow, 5608 endpoints failing, TNS -284.9 ns; hold 2.1 ps at fast
   ECO round 1, 1000 endpoints, 275 swaps: setup -117.7 ps at slow, 5038 endpoints failing, TNS -163.3 ns; hold 2.1 ps at fast
   ECO round 4, 1000 endpoints, 334 swaps: setup -69.8 ps at slow, 2872 endpoints failing, TNS -36.2 ns; hold 2.1 ps at fast
   ECO round 6, 1000 endpoints, 415 swaps: setup -52.8 ps at slow, 1141 endpoints failing, TNS -11.1 ns; hold 2.1 ps at fast
   ECO round 10, 438 endpoints, 129 swaps: setup -52.7 ps at slow, 259 endpoints failing, TNS -3.0 ns; hold 2.1 ps at fast
   ECO: 2935 of 152642 instances swapped (1.92%), none moved or resized
   ECO: SLVT 33371 of 146882 cells (22.72%)

Of the swaps, 1,579 were RVT to LVT, 1,045 LVT to SLVT and 311 RVT to
SLVT. Before the ECO the frozen RTL starts 38 ps better than run R5
(-170.5 against -208.6 ps), since the claimant gates' loop is gone. After
it, the worst path runs from an input register's VC field through the
queue's write and the VA pick into the pick copy, 25 cells that are all
SLVT but the flops, so no swap is left on it:

.. code-block:: text

   494.8 ^ u_input_c/ir_vc[0]$_SDFF_PN0_/CLK (SDFHx1_ASAP7_75t_L)
   886.6 v u_input_c/u_queue/_5511_/Y (AOI211x1_ASAP7_75t_SL)
  1310.2 v u_input_c/u_queue/_9296_/Y (OR5x1_ASAP7_75t_SL)
  1420.8 v u_input_c/u_queue/va_vc[4]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
  1391.2 ^ u_input_c/u_queue/va_vc[4]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   -29.4 1361.8   clock uncertainty
    25.7 1387.6   clock reconvergence pessimism
   -19.5 1368.1   library setup time
   -52.7   slack (VIOLATED)

The capture flop is clocked 104 ps later than the launch flop, through the
queue's control gate, so the path already has the tree's help. Closing it
needs sizing or buffering on the routed database, with detailed routing of
the changed nets, which the stage does not yet do.

5. Layout
=========

The placement density of the routed database and the GDS:

.. image:: route_r6.png
   :width: 480

.. image:: route_r6_gds.png
   :width: 480

6. Lost wires of the first ECO output
=====================================

The first full sign-off of this run (started at 16:43) passed size,
structure, design, bench, placement, equivalence, coverage, rtl,
crossings, gatesim, power and grid, and then found 7,720 open nets in LVS:

.. code-block:: text

   fail opens: 7720 of 147392 nets open: ej_credit_vc[0] (hold39915/A on M1 at 7.651 148.698 um does not reach port ej_credit_vc[0]), ...

A count of signal nets without a wire in the three databases showed the
cause. The detailed router's output had none; the ECO stage's output had
7,720, every net on a cell that it swapped. ``global_route
-end_incremental``, which the stage opens so that ``replace_cell`` can
run on a routed database, removes the detailed wires of the nets that the
swaps marked. The same swaps, applied by ``swapMaster`` to a fresh copy of
the router's database, left every net wired:

.. code-block:: text

   5_2_droute.odb: 0 of 142894 signal nets without wire
   5_2_route.odb: 7720 of 142894 signal nets without wire
   fresh copy with the 2,935 swaps: nets without wire: 0

The stage now writes that copy and stops if any signal net has lost its
wires (commit ``52edcc8``), so the count that saw the 7,720 nets is the
check. Its other results are unchanged. The sign-off run was stopped, the
ECO stage and the later stages were rebuilt from the same detailed routing,
and sign-off ran again on the result. Run E1's database had the same fault,
which its record could not show, since no layout check ran on it.

7. Sign-off
===========

``signoff run signoff/denmark_rtr.toml --record -j 10`` ran on the GDS of
the corrected ECO stage from 17:41, beside the idle power run. It was
stopped after about 40 minutes, before the routing, clocks, sdc,
constrained, exceptions, levels, goals, faults and record checks had
reported, so it gave no verdict and recorded no figures. The checks that
reported:

===========  =======  ======================================================
Check        Verdict  Items
===========  =======  ======================================================
frozen       N/A      the configuration freezes nothing
rebuilt      N/A      no [[rebuilt]] view is listed
lock         PASS     2 of 2 items passed
antenna      N/A      the kit has no antenna rules
placement    PASS     4 of 4 items passed
size         PASS     2 of 2 items passed
design       PASS     14 of 14 items passed
structure    PASS     7 of 7 items passed
bench        PASS     16 of 16 items passed
grid         PASS     7 of 7 items passed
equiv        PASS     6 of 6 items passed
crossings    PASS     4 of 4 items passed
coverage     PASS     3 of 3 items passed
rtl          PASS     6 of 6 items passed
lvs          OPEN     6 of 7 items passed
macros       PASS     11 of 11 items passed
gatesim      PASS     24 of 24 items passed
electrical   FAIL     13 of 15 items passed
parasitics   PASS     3 of 3 items passed
slack        FAIL     47 of 49 items passed
corners      PASS     11 of 11 items passed
power        PASS     4 of 4 items passed
drc          OPEN     3 of 18 items passed
mutants      OPEN     1 of 2 items passed
ir           OPEN     0 of 2 items passed
===========  =======  ======================================================

Electrical and slack failed only on their pending rows, for misses of run
R5 that this run no longer has: hold is met at every corner, no pin
exceeds the slew limit, and every ``scan_out`` has its port buffer. Those
rows are removed. Setup misses as the ECO stage predicted, to the
picosecond:

.. code-block:: text

   fail setup/func/SS: -0.052695 ns (at least 0), u_input_c/ir_vc[0]$_SDFF_PN0_/QN to u_input_c/u_queue/va_vc[4]$_DFF_P_/D; 259 of 34763 endpoints miss, by 2.972 ns in all

LVS finds every net connected and 2,446 shorts (R5: 2,415). The DRC deck
fails 15 rules in the routing's spacing, end-of-line and bend families on
M2 to M7 and V3; the wires check and M6.W.2, which run R5 failed at the
macro grid's pads, now pass:

.. code-block:: text

   fail rule/M4.AUX.3: 218 of 'M4 may not bend' at (126.61, 124.73) in denmark_rtr, ...
   fail rule/M4.S.1: 182 of 'Min. vertical spacing between M4 : 24nm' at (126.66, 127.42) in denmark_rtr, ...
   fail rule/M4.S.2: 164 of 'Min. horizontal spacing between M4 : 40nm' at (123.58, 128.12) in denmark_rtr, ...

The static drop moved. The macro grid's new stacks took the maps off the
worst list, and the worst points are now two buffer macros on the north
edge; VSS rose:

=====  ==========================  ===================================
Rail   Run R5                      Run R6
=====  ==========================  ===================================
VDD    8.36%, u_map_x (west edge)  6.97% (48.8 mV), u_input_xn/u_buffer
VSS    9.08%, u_map_z (west edge)  10.55% (73.9 mV), u_input_a/u_buffer
=====  ==========================  ===================================

The supply path to the north-edge macros is the next thing to trace. The
drop map was not drawn, because the run was stopped before it wrote its
report.

8. The project's own checks
===========================

.. code-block:: text

   PASS utilization: utilization 45.30% (cells 20088, taps 168, macros 2604 of core 50463 um2), core 224.64 x 224.64 um, aspect 1.000
   PASS slvt share: 22.7% SLVT (33371 of 146882 cells, fill and taps left out)
   PASS scan shift: 16 chains, 15 on core_clk (1098 to 1099 flops), 1 on axi_clk (60 to 60 flops), 16536 scan flops, 1355 shift cycles
   PASS reset x: 41 control outputs (80 bits) over 64 core cycles after a reset of 16 axi_clk cycles, all 0 or 1
   FAIL clock tree: slow: core_clk 467 ps mean, 63 ps skew, axi_clk 463 ps mean, 25 ps skew, gap +4.4 ps; fast: core_clk 299 ps mean, 38 ps skew, axi_clk 290 ps mean, 15 ps skew, gap +9.5 ps; core_clk skew above 49 ps at slow

The clock tree check gave its first figure: with the clones renamed, every
clock net in sign-off's SPEF has parasitics. ``core_clk`` spreads 63 ps at
the slow corner against 49 ps, where the balance hook read 51.8 ps on its
own estimate. The idle power run drew 100.59 mW (R5: 101.09 mW); the
idle share was not computed, because it needs the full run's report.

9. Not done
===========

No sign-off run has finished every check. Only one detailed routing pass
ran, so the DRC and LVS misses are the router's. Setup is 52.7 ps short,
with no swap left on the worst path. The hand-off views were not written
from this database.
