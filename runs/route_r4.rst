.. ==========================================================================
.. route_r4.rst : reworked RTL through routing to GDS
.. ==========================================================================

=====================================================
Run R4: the reworked RTL through routing to GDS
=====================================================

The RTL of commit ``ebc0b36`` was taken through the clock trees, global
routing with hold repair, one detailed routing pass and finishing, with the
flow of commit ``42e8f23`` on 8 threads. It is the first pass meant to reach
a GDS however dirty, so that sign-off sees every class of violation before
closure. Three settings were meant to make it fit a working day: setup repair after
global routing is off, because run R3 showed 3,843 failing endpoints where
the trial's rate of about 2.8 s an endpoint means hours; detailed routing
stops after one pass, because run R2's first pass took 2 h 9 min and its
second had covered 10% after 18 minutes; and antennas are repaired after
global routing only, because each repair after detailed routing runs the
router again.

Synthesis, floorplan and global placement were taken from a build of the
same RTL and flow settings whose only other input change was the bench
time in ``design.json``, which synthesis does not read. The stages from
detailed placement on were run here.

1. Clock trees
==============

The branch balance of ``flow/cts.tcl`` ran four passes on ``core_clk``
(978 branches) and three on ``axi_clk`` in 25 minutes of the 25.4-minute
stage. Its last readings, with the platform's wire model and with the clock
wire set as the flow sets it, are:

.. code-block:: text

   Clock: core_clk pass 4 platform/slow mean 601.3 ps, skew 47.5 ps (+13.8 to +61.3)
   Clock: core_clk pass 4 platform/fast mean 414.2 ps, skew 46.9 ps (+0.3 to +47.2)
   Clock: core_clk pass 4 flow/slow     mean 522.2 ps, skew 46.6 ps (+10.5 to +57.1)
   Clock: core_clk pass 4 flow/fast     mean 330.3 ps, skew 39.3 ps (+3.9 to +43.2)
   Clock: axi_clk pass 3 platform/slow mean 611.1 ps, skew 26.4 ps (-7.5 to +18.9)
   Clock: axi_clk pass 3 flow/slow     mean 529.0 ps, skew 25.3 ps (-5.9 to +19.4)
   Clock: mean arrival core_clk 511.4 ps, axi_clk 519.3 ps at the slow corner

In this reading the slow-corner skew of ``core_clk`` is under the 49 ps
limit (R3: 50.0 ps), and the two clocks' means are 7.9 ps apart. The ten
buffer macros are clocked 71.2 to 85.7 ps and the three maps 93.1 to
107.8 ps before the register mean. After the tree the worst setup slack was
-179.6 ps and the worst hold slack -81.6 ps, with placement parasitics. The
project's checks on the tree database read:

.. code-block:: text

   PASS utilization: utilization 44.46% (cells 20095, taps 173, macros 2604 of core 51438 um2), core 226.80 x 226.80 um, aspect 1.000
   PASS slvt share: 20.1% SLVT (29171 of 144993 cells, fill and taps left out)

2. Global routing and repair
============================

Global routing took 4 minutes and left no overflow. Usage by layer is
within 0.4 point of run R3's:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              866372        424596           49.01%             0 /  0 /  0
   M3             1346706        643316           47.77%             0 /  0 /  0
   M4             1348285        434282           32.21%             0 /  0 /  0
   M5             1328220        341226           25.69%             0 /  0 /  0
   M6              975651        133326           13.67%             0 /  0 /  0
   M7              982770         30174            3.07%             0 /  0 /  0
   Total          6848004       2006920           29.31%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1435710 um

The map of the global router's guides (``flow/route_maps.py guides``,
5 um tiles, share of tracks on the busiest layer of each tile, dark blue
empty, yellow full) shows the centre, where the crossbar and allocators
sit, as the busiest region, with no tile above 66.2%:

.. code-block:: text

   Guides: M2 242035 um, busiest tile 35.4% of its tracks
   Guides: M3 366710 um, busiest tile 51.1% of its tracks
   Guides: M4 241567 um, busiest tile 66.2% of its tracks
   Guides: M5 189868 um, busiest tile 64.2% of its tracks
   Guides: busiest layer per tile, median 29.1%, 95th percentile 52.4%, highest 66.2%

.. image:: route_r4_guides.png
   :width: 360

The antenna check found no violation, so no diode was needed (the platform
has none). Slew repair added 10 buffers on 5 nets. The first attempt of the
stage then stopped after 27 minutes, as soon as hold repair began:

.. code-block:: text

   Repair: 5959 scan inputs delayed
   [ERROR EST-0104] inconsistent parasitics state

The delay cells on the scan inputs are added through odb, and the
parasitics estimator marks every net so edited as stale. The global-route
estimate does not clear that mark, and the repair refuses to start while
any net carries it. Only the placement estimate clears it, so
``flow/grt.tcl`` now runs ``estimate_parasitics -placement`` before the
global-route estimate, and the stage was run again from the tree database.
Hold repair then met the 10 ps margin, and the repair script took 41
minutes in all:

.. code-block:: text

   [INFO RSZ-0046] Found 1359 endpoints with hold violations.
   Iteration | Resized | Buffers | Cloned Gates |   Area   |   WNS   |   TNS   | Endpoint
           0 |       0 |       0 |            0 |    +0.0% | -60.111 | -28131.082 | u_core_reset_sync.stage1$_DFF_PN0_/RESETN
       final |       0 |    1618 |            0 |    +0.7% |  10.002 |   0.000 | u_input_bn/u_queue/front[79]$_DFF_P_/SI
   Repair: slow corner, setup -199.5 ps, hold 17.8 ps
   Repair: fast corner, setup 221.7 ps, hold 2.3 ps

The stage took 58.9 minutes and 6.9 GB. It left 152,580 cells:

.. code-block:: text

   PASS utilization: utilization 45.60% (cells 20678, taps 173, macros 2604 of core 51438 um2), core 226.80 x 226.80 um, aspect 1.000
   PASS slvt share: 19.1% SLVT (29171 of 152580 cells, fill and taps left out)

The failing setup endpoints on the global-route estimate were grouped
after the run by an OpenSTA session on ``5_1_grt.odb`` (paths through the
allocators, then the enables of the 966 clock gates, then the rest;
script not committed):

.. code-block:: text

   Group slow loops setup: 3547 endpoints, worst -199.5 ps, total -257.5 ns
   Group slow gates setup: 749 endpoints, worst -199.5 ps, total -103.4 ns
   Group slow core_clk setup: 1513 endpoints, worst -187.2 ps, total -75.6 ns

The worst path is the SA loop into a slot's clock gate. It leaves a
credit register at 576 ps, crosses the switch allocator and the queue's
pop select, and must meet the gate's 70 ps setup at a clock pin reached at
400 ps, because the gate sits above the flops that it clocks:

.. code-block:: text

    1.7  576.1 ^ u_output_a/credit_available[7]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
   49.9  840.6 v u_sw_alloc/_5239_/Y (AO22x1_ASAP7_75t_R)
   21.0 1238.3 ^ u_sw_alloc/_8843_/Y (NOR2x1_ASAP7_75t_SL)
   96.5 1367.8 ^ u_input_c/u_queue/_12121_/Y (AND2x2_ASAP7_75t_R)
    1.3 1497.7 ^ u_input_c/u_queue/g_queue[1].g_slot[0].u_slot_gate.u_icg/ENA (ICGx1_ASAP7_75t_R)
    0.2 1380.4 ^ u_input_c/u_queue/g_queue[1].g_slot[0].u_slot_gate.u_icg/CLK (ICGx1_ASAP7_75t_R)
  -70.0 1298.2   library setup time
       -199.5   slack (VIOLATED)

The queue rework of run T8d takes every grant off the clock-gate enables
for this reason.

3. Detailed routing
===================

Pin access took 23.5 minutes and the first pass 2 h 3 min, at a peak of
47.0 GB on a 47 GB machine (run R2: 2 h 9 min, 39.2 GB, with 115,465
cells). The pass ended with 48,808 violations, two thirds of them on M2,
as in run R2:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 48808.
   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0      0    527      0    431      0     16      0     17      0
   EOL                  0      0   2861      0    372      0    242      0     28      0      9      0      0
   Metal Spacing      372      0   1160      0   2540      0    866      0    328      0     78      0      9
   Recheck             30      0   7493      0   4542      0   1382      0    276      0     14      0      2
   Short                0      2   2934     89    708     21    701     75    280      1     22      0      1
   eolKeepOut           0      0  17727      0   1312      0   1218      0    108      0     14      0      0
   [INFO DRT-0267] cpu time = 15:52:45, elapsed time = 02:03:15, memory = 44952.10 (MB), peak = 47038.92 (MB)
   Total wire length = 1171926 um.

The end iteration of 1 that the flow set turned out to name the last pass
counted from 0, so the router began a second pass. It covered its first
tenth in about 15 minutes, which put the end of the pass beyond the
working day, and the run was stopped there, without a routed database or
a GDS. The flow now sets the end iteration to 0.

The placement density of 0.52 spread the cells evenly (picture after
global routing below, macros orange, cells blue). Violations per cell
fell from 0.51 to 0.32, yet the share on M2 is the same as in run R2's
clustered placement, and end-of-line keep-outs on M2 alone are 36% of all.
That points at access to the cells' own pins rather than at crowding. No
map of the violations was drawn, because the pass wrote its report only
at the end of the run.

.. image:: route_r4.png
   :width: 480

4. Findings
===========

The table compares the runs at the stages they reached.

=========================================  ==============  ==============
Figure                                     R2              R4
=========================================  ==============  ==============
Core side                                  201.96 um       226.80 um
Cells after global routing and repair      115,465         152,580
Utilization after global routing           48.07%          45.60%
core_clk skew at the slow corner (hook)    53.3 ps (C3)    47.5 ps
Worst setup slack, global route            -501.6 ps       -199.5 ps
Worst hold slack, global route             -71.4 ps        +2.3 ps (fast)
Global routing overflow                    0               0
First detailed routing pass                2 h 9 min       2 h 3 min
Violations after the first pass            58,850          48,808
Share of violations on M2                  67%             66%
Peak memory of detailed routing            39.2 GB         47.0 GB
=========================================  ==============  ==============

Run R4 confirms the tree balance, the hold repair and the utilization
after repair, but not a path to a routed database in one working day.
Detailed routing at this size needs at least two passes of about two hours
each and all of the machine's memory. The next run therefore takes the
smaller RTL of run T8d (130,432 placed cells against 138,660) and one
routing pass to reach a GDS, and the size of the queues stays the main
lever on routing time.

5. Not done
===========

No routed database, GDS or sign-off run of a layout exists, so DRC, LVS,
antennas after routing, IR drop, power and the timing with extracted
parasitics remain unmeasured, as do the project's own checks on a final
database and the hand-off views. Setup repair was off, so the setup
figures are those of the unrepaired netlist.
