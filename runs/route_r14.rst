.. ==========================================================================
.. route_r14.rst : RTL of d4b72da from the tree stage to GDS
.. ==========================================================================

=============================================================
Run R14: the RTL of d4b72da from the tree stage to GDS
=============================================================

Run R14 took the RTL frozen at commit ``d4b72da`` from run R13's
placement through the tree stage, global routing, one detailed routing
pass, the timing ECO and fill to GDS on 8 threads. Synthesis, floorplan and
placement were reused, because the stage stamps found their inputs
unchanged. The tree stage ran with the flow of commit ``f0b662c``, whose
only change against run R13 puts the port hold chains ahead of the reset
gates, and routing with that of commit ``acb991d``, which ends
detailed routing after the router's iteration 0.

1. Tree
=======

The tree was built exactly as in run R13, and the setup repair after it
ended at the same -110.5 ps with 5,648 failing endpoints. The batch hold
repair then delayed 855 register inputs behind ports (R13: 865) and
``repair_timing -hold`` added 151 buffers (R13: 103). The stage took
53 min 7 s:

.. code-block:: text

   Clock: mean arrival core_clk 564.5 ps, axi_clk 563.8 ps at the slow corner
   Clock: 19004 gates and registers below their own unit gates
    final |      23 |    3863 |      935 |     64 |   478 |    +0.4% | -110.458 |  -166240.6 |  -193144.6 |   5648 | u_input_xp/u_unit_gate.u_icg/ENA
   Repair: 9008 scan inputs delayed
   Repair: 855 register inputs behind ports delayed
   [INFO RSZ-0032] Inserted 151 hold buffers.
   worst slack max -147.53
   worst slack min 14.00

The reset to the rx flit registers no longer fails setup. The worst path
now runs from the ejection port's credit VC field into the credit count
of the ejection output (slow corner, propagated clocks, placement
estimate, pessimism removal off). The chain that the batch put on the
first gate after the port buffer, and the hold buffers that
``repair_timing`` added before the port buffer and after that gate, lie on
the port's long path as well as on its short one:

.. code-block:: text

   Startpoint: ej_credit_vc[1] (input port clocked by core_clk)
   Endpoint: u_output_ej.count[1]$_SDFFE_PP0P_
        442.0 1017.9 v input external delay
     1  150.2 1179.3 v hold71206/Y (HB4xp67_ASAP7_75t_R)
     3   47.7 1227.0 v input1237/Y (BUFx2_ASAP7_75t_L)
     1  103.1 1330.1 v scan_hold_10966/Y (HB3xp67_ASAP7_75t_R)
     4   19.5 1349.6 ^ _0713_/Y (NOR3x2_ASAP7_75t_SL)
     3  118.8 1468.3 ^ hold71176/Y (HB4xp67_ASAP7_75t_R)
     1   18.4 1571.8 ^ _0732_/Y (AND2x2_ASAP7_75t_SL)
              -147.5   slack (VIOLATED)

Behind it, the worst classes are those of run R13: the core reset into the
unit and slot gate enables (-117.6 ps on ``u_input_xp/u_unit_gate``) and
into the queues' settled marks, and the VA request's port decode in each
input queue (-90.5 ps).

2. Port chains on the latest port-only pin
==========================================

A hold chain belongs where only the port's own paths pass. The batch now
walks the hold path back from its endpoint and takes the latest pin whose
fan-in holds only ports, which is the input of the gate where the reset,
a unit enable or register state joins. ``flow/port_hold_trial.tcl`` takes the port chains and ``repair_timing``'s hold buffers
out of R14's tree database, runs the batch with that rule and the hold
repair again, and reports:

.. code-block:: text

   Trial: tree database, setup -147.5 ps, hold -0.7 ps
   Trial: 1771 port chain cells and hold buffers removed, setup -117.6 ps, hold -89.5 ps
   Trial: 850 register inputs behind ports delayed
   Trial: port batch and hold repair, setup -117.6 ps, hold 14.0 ps

The trial times both corners in one session with its own Liberty and
parasitic setting, so its hold figure on the tree database (-0.7 ps)
differs from the stage's +14.0 ps, and its figures compare with each other
only. The hold repair no longer costs setup, and the worst path is again
the reset into ``u_input_xp``'s unit gate. The rule is not yet in the
tree stage's batch, whose content the stage stamps of this run's database
count.

3. Global routing
=================

Global routing found no overflow after its extra iterations. The run
needs 43% more wire than run R6 (1,425,248 um) on a core that is 22%
larger (61,702 against 50,463 um2):

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1045973        560514           53.59%             0 /  0 /  0
   M3             1622954        858714           52.91%             0 /  0 /  0
   M4             1625906        649009           39.92%             0 /  0 /  0
   M5             1587283        528517           33.30%             0 /  0 /  0
   M6             1160020        215709           18.60%             0 /  0 /  0
   M7             1175649        101092            8.60%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 2041146 um

The guides map (``flow/route_maps.py guides``, 5 um tiles, busiest layer
of each tile, dark blue empty, yellow full) has a median of 33.3%, a 95th
percentile of 61.7% and a highest tile of 69.0% (R8: 31.2%, 53.1% and
64.5%). The fullest tiles lie in the centre of the die, where the
intermediate congestion reports of the global router name the VC
allocator's nets:

.. image:: route_r14_guides.png
   :width: 45%

.. image:: route_r14.png
   :width: 45%

The second picture shows the cell density of the global-route database
(macros orange). The stage's setup repair on the global-route estimate
started at -174.1 ps on the ejection credit count and ended at -103.0 ps,
with 3,610 threshold-voltage swaps among its 5,062 resizes. Hold repair
then delayed 299 scan inputs and 8 port-fed inputs and added 63 buffers.
The stage took 1 h 18 min:

.. code-block:: text

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -174.087 |  -283854.6 |  -257166.5 |   6443 | u_output_ej.count\[1\]$_SDFFE_PP0P_/D
    final |      60 |    5062 |     1575 |     89 |   915 |    +0.7% | -103.020 |  -163810.4 |   -93742.2 |   4169 | u_input_bn/u_queue/va_port_request\[0\]$_DFF_P_/D
   Repair: slow corner, setup -120.4 ps, hold 23.5 ps
   Repair: fast corner, setup 175.6 ps, hold 14.0 ps
   u_input_xp_u_launch_gate_u_icg_copy_6/ENA  320.00  325.75   -5.75 (VIOLATED)

One clock gate enable is left 5.75 ps over the 320 ps slew limit. The
run went on to detailed routing with setup 120.4 ps short, because the
freeze must reach sign-off and the rest of the setup gap lies in the
reset and enable paths that no repair at this stage shortens.


4. Detailed routing
===================

Detailed routing now ends after the router's iteration 0 (commit
``acb991d``), and the second call keeps the first call's routing. The pass
took 112 min with pin access, with a peak of 46.7 GB, which is the
machine's memory: from 80% of the pass on the router ran with up to 12 GB
of its pages in swap. It left 86,050 markers, against 46,144 in run R8 and
49,407 in run R6, and 1,677,160 um of wire:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 86050.
   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Corner Spacing       0      0      1      0      0      0      1      0      0      0      0      0      0
   CutSpcTbl            0      0      0      0      0    970      0    554      0     28      0     36      0
   EOL                  0      0   4399      0    715      0    540      0     46      0     23      0      5
   Metal Spacing      505      0   8238      0   6178      0   1388      0    181      0    225      0     11
   Recheck             27      0   8819      0   6085      0   2087      0    499      0     48      0     10
   Short                0      2   5510    196   2434     51   1204     44    429      1     64      0     12
   eolKeepOut           0      0  28608      0   2936      0   2653      0    240      0     24      0     23

The router's report keeps at most 10,000 markers of one type (47,265 of
the 86,050). Their map (``flow/route_maps.py violations``, 5 um tiles,
full scale at the busiest tile of 115) shows them spread over the whole
core: the centre third of the die, where the guides are fullest, holds
16.9% of them on 11.1% of the area. They therefore follow the density of
pins more than the global congestion, as the M2 end-of-line keep-out
markers of runs R6 and R8 did. The block has 36% more cells than R6
(200,134 against 146,882, without taps and macros) at 11% more per um2
of core.

.. image:: route_r14_violations.png
   :width: 45%

5. Timing ECO
=============

``flow/eco.tcl`` timed the routed database on its own extraction and
swapped threshold voltages in nine rounds, with no cell moved or resized,
until a round gained less than 0.5 ps:

.. code-block:: text

   ECO before: setup -166.8 ps at slow, 3190 endpoints failing, TNS -112.0 ns; hold 5.9 ps at fast
   ECO round 1, 1000 endpoints, 227 swaps: setup -102.2 ps at slow, 2596 endpoints failing, TNS -51.0 ns; hold 5.9 ps at fast
   ECO round 4, 1000 endpoints, 314 swaps: setup -69.2 ps at slow, 1182 endpoints failing, TNS -18.6 ns; hold 5.9 ps at fast
   ECO round 9, 1000 endpoints, 128 swaps: setup -61.4 ps at slow, 866 endpoints failing, TNS -14.3 ns; hold 5.9 ps at fast
   ECO: 2149 of 207021 instances swapped (1.04%), none moved or resized
   ECO: SLVT 53212 of 200134 cells (26.59%)

The worst path left runs from one input queue's VA request through the VC
allocator into another queue's allocation select. Its capture register,
below a queue gate of ``u_input_xn``, is clocked 111 ps before its launch
register, below a control gate copy of ``u_input_zn``:

.. code-block:: text

   Startpoint: u_input_zn/u_queue/va_vc[6]$_DFF_P_
   Endpoint: u_input_xn/u_queue/current_drop[4]$_DFF_P_
                 42.8    1.3  552.5 ^ u_input_zn/u_queue/va_vc[6]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
      4    7.9   17.5   18.5  736.7 v u_vc_alloc/place57773/Y (BUFx6f_ASAP7_75t_SL)
      1    6.5   41.7   55.9 1035.1 v u_vc_alloc/_63789_/Y (OR4x2_ASAP7_75t_SL)
      1    2.1   28.9   26.9 1211.3 ^ u_vc_alloc/_63896_/Y (AO21x1_ASAP7_75t_SL)
      5    9.5   61.8   57.3 1290.0 ^ u_input_xn/u_queue/u_state_grants/_6_/Y (OA211x2_ASAP7_75t_SL)
                 14.1    0.0 1444.6 ^ u_input_xn/u_queue/current_drop[4]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                 25.4    0.1 1421.6 ^ u_input_xn/u_queue/current_drop[4]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                       13.9 1406.0   clock reconvergence pessimism
                              -61.4   slack (VIOLATED)

The following table compares run R14 with run R6, the last routed run,
at the same points of the flow.

================================  ==================  ==================
Figure                            R6 (``da26f97``)    R14 (``d4b72da``)
================================  ==================  ==================
Global-route wire                 1,425,248 um        2,041,146 um
Router markers after one pass     49,407              86,050
Setup at slow before the ECO      -170.5 ps           -166.8 ps
Setup at slow after the ECO       -52.7 ps            -61.4 ps
Threshold-voltage swaps           2,935               2,149
SLVT share after the ECO          22.72%              26.59%
================================  ==================  ==================

6. GDS and own checks
=====================

Fill, the final report and the GDS merge ended at 11:28, 4 h 53 min
after the tree stage started. The project's own checks on
``6_final.odb`` and its netlist:

========================  ===========================================================  =======
Check                     Figure                                                       Verdict
========================  ===========================================================  =======
``make own-utilization``  45.28% (cells 25,133, taps 200, macros 2,604 of 61,703 um2)  PASS
``make own-slvt``         26.6% SLVT (53,212 of 200,134 cells)                         PASS
``make own-reset-x``      52 outputs (113 bits) known over 96 cycles, 656 credits      PASS
``make own-scan-shift``   16 chains, 18,152 scan flops, 1,463 shift cycles             PASS
========================  ===========================================================  =======

7. Partial sign-off
===================

``signoff run signoff/denmark_rtr.toml --only ...`` ran in four groups
side by side, each with its own ``--out`` under ``build/signoff``, from
11:28. The sdc, constrained, exceptions and clocks checks, which wait for
the timing audits of about three and a half hours, were left out, and so
were the RTL checks that CI runs (lock, design, bench, coverage, mutants).
The checks that had reported when this record was written:

===========  =======  ======================================================
Check        Verdict  Items
===========  =======  ======================================================
size         OPEN     1 of 2; 152,760 cells without buffers and ties against
                      150,000, on its pending row
structure    PASS     7 of 7
placement    PASS     4 of 4
equiv        PASS     6 of 6
crossings    PASS     4 of 4
rtl          PASS     6 of 6
gatesim      PASS     24 of 24, on the synthesized and the final netlist
lvs          OPEN     6 of 7; 3,601 shorts, among them VDD to VSS, with
                      opens, ports and wells passing
power        PASS     4 of 4
ir           FAIL     2 of 3; both drop items pass (VDD 2.72%, VSS 2.76%
                      of 0.7 V), and the third fails because nothing fails
                      under run R6's pending row for the drop any more
frozen       N/A      the configuration freezes nothing
antenna      N/A      the kit has no antenna rules
===========  =======  ======================================================

The drop maps (``flow/route_maps.py drop``, 5 um tiles, full scale at
3% of 0.7 V) are drawn from the ir check's voltage files. Both rails are
worst at the buffer macro of ``u_input_a`` in the north-east corner
(19.1 and 19.4 mV). The pending row for the drop is removed.

.. image:: route_r14_drop_vdd.png
   :width: 45%

.. image:: route_r14_drop_vss.png
   :width: 45%

The routing and drc checks of the layout group and the grid, macros, electrical, parasitics, slack, corners, goals
and levels checks of the timing group had not reported.

The timing group writes one STA session per mode and corner. Its func
sessions at SS and FF had ended. The SS setup report gives -61.4 ps on the
path of section 5, equal to the ECO stage's figure, and the FF hold
report +1.8 ps at least (the ECO stage's extraction: +5.9 ps). Its slew report lists 49
pins over the 320 ps limit at SS, the worst 369.3 ps on
``u_sw_alloc/_9289_/A1``, and 35 pins at FF, so the electrical check is
expected to fail;
the global-route stage's repair had left one pin over the limit on its
estimate.

8. Not done
===========

The full sign-off of this database, with its timing audits, and the
restatement of every pending row from it. The rip-up iterations of the
detailed router. The port hold rule of section 2 in the flow. The
extracted clock skew (``make own-clock-tree``, which reads sign-off's
SPEF). The timing ECO rounds of the final revision in ``eco/``.



