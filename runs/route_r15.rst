.. ==========================================================================
.. route_r15.rst : RTL of fb91ff8 from synthesis through global routing
.. ==========================================================================

=============================================================
Run R15: the RTL of fb91ff8 from synthesis
=============================================================

Run R15 takes the RTL frozen at commit ``fb91ff8`` from an empty build
folder through the flow on 8 threads, with the flow of the same commit.
Against run R14 the flow places each port hold chain on the latest pin of
its path whose fan-in holds only ports, and sizes the outline with the
growth from placement to routing measured on R14 (9.3% in place of 14%).

1. Synthesis, floorplan and placement
=====================================

Synthesis gave 165,719 cells and 22,684 um2 with macros in 9 min 4 s
(run S1's figures, ``runs/size_s1.rst``). The outline script sized the
core for 47% once routed:

.. code-block:: text

   Outline: cells 18866 um2, scan +2117 um2 (18152 flops), ports +130 um2, macros 2604 um2
   Outline: 47% of a core of 241.92 um square once routed

Global placement took 14 min 7 s and its resize step 13 min 4 s, of
which the setup repair took 685 s. The repair started at -150.3 ps and
ended at -36.2 ps against its 40 ps margin, with 3,080 resizes:

.. code-block:: text

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -150.257 |   -39896.1 |  -259664.5 |   5967 | u_input_c/u_queue/sa_vc\[5\]$_DFF_P_/D
    final |       0 |    3080 |      600 |     74 |   360 |    +0.4% |  -36.240 |   -13829.5 |    -5924.5 |   3053 | u_input_yn/u_queue/g_queue\[1\].g_slot\[7\].g_ring.u_slot_gate.u_icg/ENA
   Repair: placement, group loops, 185 failing endpoints, worst -35.2 ps, total -1.37 ns
   Repair: placement, group core_clk, 360 failing endpoints, worst -36.2 ps, total -4.82 ns

The floorplan check (``make floorplan-check``) met every target:

.. code-block:: text

   Utilization: 43.16% placed, 46.73% projected once routed, target 47%, limit 48%
   Floorplan targets: all met

Detailed placement left 176,404 cells and 6,711 taps (22,577.8 um2 of
cells), against 184,054 cells and taps of run R12 on the RTL of
``d4b72da``. Placement grew the scanned netlist by 6.4%, against the 7.2%
of R14.

2. Tree
=======

The tree stage took 54 min. Its setup repair ended at -107.8 ps with
5,059 failing endpoints (R14: -110.5 ps and 5,648). The batch hold repair
delayed 8,925 scan inputs and 861 register inputs behind ports, each port
chain now on the latest pin whose fan-in holds only ports, and
``repair_timing -hold`` added 130 buffers (R14: 151):

.. code-block:: text

   Clock: mean arrival core_clk 567.2 ps, axi_clk 559.2 ps at the slow corner
    final |      46 |    4043 |      912 |     46 |   561 |    +0.4% | -107.822 |  -143738.6 |  -167685.0 |   5059 | u_input_c/u_queue/va_port_request_copy\[1\]$_DFF_P_/D
   Repair: 8925 scan inputs delayed
   Repair: 861 register inputs behind ports delayed
   [INFO RSZ-0032] Inserted 130 hold buffers.
   worst slack max -104.89
   worst slack min 14.01

The hold repair no longer costs setup: the stage ends at -104.9 ps
against R14's -147.5 ps, and 2.9 ps better than after its own setup
repair, as the trial on R14's tree database had shown (-117.6 ps there).

The worst endpoints on the tree database fall into two classes (OpenSTA,
slow corner, propagated clocks, placement estimate, pessimism removal
off, endpoints grouped by register name with the input unit and bit
left out):

.. code-block:: text

   -114.5 ps    86 endpoints  u_input_*/u_queue/va_vc[*] -> u_input_*/u_queue/va_port_request[*]
   -112.2 ps    10 endpoints  u_input_*/u_queue/va_pick[*] -> u_input_*/u_queue/va_port_request[*]
   -102.6 ps     8 endpoints  u_core_reset_sync.stage2 -> u_input_*/u_unit_gate.u_icg/ENA
    -99.1 ps    74 endpoints  u_input_*/u_queue/va_vc[*] -> u_input_*/u_queue/current_drop[*]
    -98.4 ps   295 endpoints  u_core_reset_sync.stage2 -> u_input_*/u_queue/...u_slot_gate.u_icg/ENA
    -91.2 ps    56 endpoints  u_core_reset_sync.stage2 -> u_input_*/u_queue/front[*]

The first is the VA loop: one queue's registered request runs through the
VC allocator's winners, across the die, into the next request of the
queue that it wins for. The second is the core reset from the synchronizer
at the west edge into the unit and slot gate enables and the front
registers' D logic.

3. Global routing
=================

Global routing found no overflow and needs 3% less wire than run R14 on a
core that is 5% smaller (58,525 against 61,703 um2):

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              988108        545596           55.22%             0 /  0 /  0
   M3             1538472        840214           54.61%             0 /  0 /  0
   M4             1541356        620843           40.28%             0 /  0 /  0
   M5             1505503        510578           33.91%             0 /  0 /  0
   M6             1101942        214890           19.50%             0 /  0 /  0
   M7             1116706         95239            8.53%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1977608 um

The guides map (``flow/route_maps.py guides``, 5 um tiles, busiest layer
of each tile) has a median of 34.1%, a 95th percentile of 60.0% and a
highest tile of 66.8% (R14: 33.3%, 61.7% and 69.0%), fullest in the centre
over the VC allocator:

.. image:: route_r15_guides.png
   :width: 45%

.. image:: route_r15.png
   :width: 45%

The second picture shows the cell density of the global-route database
(macros orange). The stage's setup repair on the global-route estimate
started at -137.6 ps and ended at -84.9 ps with 2,457 resizes and 431
buffers. Hold repair then delayed 185 scan inputs and 10 port-fed inputs
and added 33 buffers, and no slew, capacitance or fanout violation was
left. The stage took 35 min 46 s (R14: 1 h 18 min):

.. code-block:: text

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -137.567 |  -224460.4 |  -241844.0 |   6180 | u_input_bn/u_queue/va_vc\[1\]$_DFF_P_/D
    final |       5 |    2457 |      431 |     10 |   220 |    +0.2% |  -84.860 |  -154411.1 |  -174325.7 |   5715 | u_input_a/u_unit_gate.u_icg/ENA
   Repair: slow corner, setup -68.4 ps, hold 17.8 ps
   Repair: fast corner, setup 211.3 ps, hold 14.0 ps

The global-route database holds 193,530 cells without taps and macros
(R14: 200,134) at 46.60% utilization (``make own-utilization``: cells
24,470, taps 196, macros 2,604 of 58,525 um2), against the 47% that the
outline was sized for. The following table compares R15 with R14 at the
same points of the flow.

================================  ==================  ==================
Figure                            R14 (``d4b72da``)   R15 (``fb91ff8``)
================================  ==================  ==================
Synthesized cells                 170,009             165,719
Die                               63,867 um2          60,634 um2
Setup after placement repair      -32.9 ps (R12)      -36.2 ps
Setup at the end of the tree      -147.5 ps           -104.9 ps
Global-route wire                 2,041,146 um        1,977,608 um
Setup at the end of global route  -120.4 ps           -68.4 ps
Hold at the end of global route   +14.0 ps            +14.0 ps
Utilization at global route       45.28%              46.60%
================================  ==================  ==================

The same grouping on the global-route database, timed on the placement
estimate with pessimism removal off (so 41 ps worse than the stage's own
figure on the global-route estimate), keeps the two classes at the top:

.. code-block:: text

   -109.7 ps   108 endpoints  u_input_*/u_queue/va_vc[*] -> u_input_*/u_queue/va_port_request[*]
   -102.2 ps     8 endpoints  u_core_reset_sync.stage2 -> u_input_*/u_unit_gate.u_icg/ENA
    -89.5 ps   131 endpoints  u_core_reset_sync.stage2 -> u_input_*/u_queue/g_queue[*].settled[*]
    -88.8 ps    74 endpoints  u_input_*/u_queue/va_vc[*] -> u_input_*/u_queue/sa_pick[*]
    -88.2 ps   323 endpoints  u_core_reset_sync.stage2 -> u_input_*/u_queue/...u_slot_gate.u_icg/ENA

4. Not done
===========

Detailed routing, the timing ECO, fill and the sign-off of R15 have not
run. Detailed routing takes about two hours and the machine's whole
memory on 8 threads, so it was left for the next run of the flow, which
resumes from R15's global-route database.
