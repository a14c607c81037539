.. ==========================================================================
.. route_r15.rst : RTL of fb91ff8 from synthesis to GDS and sign-off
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

4. Detailed routing
===================

Detailed routing resumed from the global-route database of section 3,
whose stage stamps matched the flow of ``bd26303``, with ``make finish
NUM_CORES=8`` from 19:35. The router's single pass took 83.8 min with pin
access (R14: 112 min) and peaked at 46.6 GB, the machine's memory; at 80% of the pass about
10 GB of its pages were in swap. It left 83,362 markers
(R14: 86,050) and 1,624,935 um of wire:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 83362.
   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Corner Spacing       0      0      2      0      0      0      0      0      0      0      0      0      0
   CutSpcTbl            0      0      0      0      0    941      0    606      0     22      0     36      0
   EOL                  0      0   4291      0    667      0    499      0     30      0     18      0      4
   Metal Spacing      452      0   7936      0   6133      0   1349      0    150      0    231      0     13
   Recheck             31      0   8136      0   5784      0   1906      0    410      0     32      0      6
   Short                0      3   5404    207   2445     64   1195     71    470      4     45      1      5
   eolKeepOut           0      0  28392      0   2676      0   2463      0    198      0     16      0     18

The router's report keeps at most 10,000 markers of one type (47,030 of
the 83,362). Their map (``flow/route_maps.py violations``, 5 um tiles,
full scale at the busiest tile of 144) spreads them over the core, 16.5%
in the centre third of the die on 11.6% of its area. The busiest tiles
lie at the west edge, x 15 to 35 um and y 130 to 140 um. The wires map
of the final DEF (``flow/route_maps.py wires``, busiest layer of each
tile) has a median of 35.8%, a 95th percentile of 62.1% and a highest
tile of 69.0% (M4):

.. image:: route_r15_violations.png
   :width: 45%

.. image:: route_r15_wires.png
   :width: 45%

5. Timing ECO
=============

``flow/eco.tcl`` timed the routed database on its own extraction and
swapped threshold voltages in ten rounds, with no cell moved or resized,
until a round gained less than 0.5 ps (19 min):

.. code-block:: text

   ECO before: setup -94.1 ps at slow, 4182 endpoints failing, TNS -112.9 ns; hold -1.0 ps at fast
   ECO round 1, 1000 endpoints, 309 swaps: setup -87.3 ps at slow, 3888 endpoints failing, TNS -88.1 ns; hold -1.0 ps at fast
   ECO round 4, 1000 endpoints, 197 swaps: setup -77.6 ps at slow, 2197 endpoints failing, TNS -45.1 ns; hold -1.0 ps at fast
   ECO round 10, 1000 endpoints, 111 swaps: setup -77.7 ps at slow, 1006 endpoints failing, TNS -32.1 ns; hold -1.0 ps at fast
   ECO: 1763 of 200254 instances swapped (0.88%), none moved or resized
   ECO: SLVT 50762 of 193530 cells (26.23%)

The extracted routed database is 25.7 ps worse than the global-route
estimate (-94.1 against -68.4 ps), where R14 was 46.4 ps worse (-166.8
against -120.4 ps). From round 4 the worst path did not move. It is the
VA loop of section 2, and 130 ps of it is clock skew: its launch register
below the unit gate of ``u_input_yn`` is clocked at 611.0 ps, behind a
chain of 16 delay buffers (``clock_delay_3006`` to ``clock_delay_3021``,
266 ps) that the branch balance of ``flow/cts.tcl`` put ahead of that
gate, and its capture register below the unit gate of ``u_input_xp``,
behind 3 delay buffers, at 481.0 ps (``eco_setup.rpt``, slow corner):

.. code-block:: text

   Startpoint: u_input_yn/u_queue/va_vc[1]$_DFF_P_
   Endpoint: u_input_xp/u_queue/va_port_request_copy[0]$_DFF_P_
        1    1.3   10.2   40.5  101.8 ^ clock_delay_3006/Y (BUFx6f_ASAP7_75t_L)
        1    0.9    7.3   15.8  333.2 ^ clock_delay_3020/Y (BUFx6f_ASAP7_75t_L)
        1    2.2   18.3   34.5  367.8 ^ clock_delay_3021/Y (BUFx4_ASAP7_75t_R)
        1    2.9   15.1   25.2  393.0 ^ u_input_yn/u_unit_gate.u_icg/GCLK (ICGx4_ASAP7_75t_L)
                   31.1    0.4  611.0 ^ u_input_yn/u_queue/va_vc[1]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
        1    0.9   19.7   31.8  927.0 ^ u_vc_alloc/_62472_/Y (AO32x1_ASAP7_75t_SL)
        2    5.6   91.9   44.0 1480.5 ^ u_input_xp/u_queue/u_switch_select/_695_/Y (AOI211x1_ASAP7_75t_SL)
                   92.2    3.1 1483.5 ^ u_input_xp/u_queue/va_port_request_copy[0]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
        1    1.5   13.5   23.5 1264.7 ^ clock_delay_3187/Y (BUFx4_ASAP7_75t_L)
        1    2.0   12.6   20.2 1284.9 ^ u_input_xp/u_unit_gate.u_icg/GCLK (ICGx4_ASAP7_75t_L)
                   33.5    1.1 1461.0 ^ u_input_xp/u_queue/va_port_request_copy[0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                         -29.4 1431.6   clock uncertainty
                           7.3 1438.8   clock reconvergence pessimism
                               -77.7   slack (VIOLATED)

The skew is the tree stage's, not the extraction's. The same path on the
tree database, timed on the placement estimate (an OpenROAD session with
``estimate_parasitics -placement``), clocks its launch register at
630.1 ps and its capture register at 505.1 ps, and misses by 67.1 ps.
The tree stage's top-level balance of ``flow/cts.tcl`` ended its five
passes at 69.7 ps of spread on its own model (-13.7 to +56.0 ps around
the mean), with the earliest branch, ``u_input_bp/ir_valid``, at the
chain limit of 16 delay buffers; its second pass added 755 delay buffers
and moved the latest branch from +51.4 to +69.7 ps:

.. code-block:: text

   Clock: core_clk pass 2 flow/slow   mean 540.9 ps, skew 271.0 ps (-219.6 to +51.4)
   Clock: core_clk pass 2 moved 68 branches, 755 delay buffers added
   Clock: core_clk pass 3 flow/slow   mean 581.8 ps, skew 83.4 ps (-13.7 to +69.7)
   Clock: core_clk pass 5 flow/slow   mean 578.4 ps, skew 69.7 ps (-13.7 to +56.0)
   Clock: core_clk pass 5 worst error 43.5 ps on u_input_bp/ir_valid$_SDFF_PN0_/CLK, chain of 16

Hold at the fast corner is 1.0 ps short on two port paths, from
``yp_tx_credit_vc[2]`` into ``u_output_yp/credit_available[0]`` and
``[2]`` (-1.0 and -0.8 ps, ``eco_hold.rpt``); the port hold chains of the
tree stage were sized on the placement estimate with a margin that the
extracted wires took.

6. GDS and own checks
=====================

Fill, the final report and the GDS merge ended at 21:40, 2 h 5 min after
detailed routing started. The GDS (``flow/gds_picture.py``, metal layers only):

.. image:: route_r15_gds.png
   :width: 60%

The project's own checks on ``6_final.odb`` and its netlist:

==========================  ==============================================================  =======
Check                       Figure                                                          Verdict
==========================  ==============================================================  =======
``make own-utilization``    46.60% (cells 24,470, taps 196, macros 2,604 of 58,525 um2)     PASS
``make own-slvt``           26.2% SLVT (50,762 of 193,530 cells)                            PASS
``make own-reset-x``        52 outputs (113 bits) known over 96 cycles, 656 credits         PASS
``make own-scan-shift``     16 chains, 18,152 scan flops, 1,463 shift cycles                PASS
``make own-idle-power``     idle cells 5.120 mW, 14.6% of full load 34.967 mW               PASS
``make own-clock-tree``     core_clk skew 86.8 ps slow, 59.5 ps fast (limit 49 ps)          FAIL
==========================  ==============================================================  =======

The clock tree and idle power checks read sign-off's SPEF and power
reports of section 7 (``OWN_SIGNOFF`` set to the group's folder). At the
slow corner the 18,094 core_clk registers arrive from 501.9 to 588.6 ps
(mean 526.0 ps); axi_clk has 8.7 ps of skew, and the gap between the
clocks' means is -17.0 ps at slow and +8.6 ps at fast. The idle power
figure passes (R6: 23.9%).

7. Sign-off
===========

``signoff run signoff/denmark_rtr.toml --only ...`` ran in groups side by
side, each with its own ``--out`` under ``build/signoff``. The function
group (lock, design, bench, coverage, mutants) ran on the frozen RTL
during detailed routing, on 4 threads; the other five groups started on
``6_final.odb`` and its GDS at 21:41, on 2 to 3 threads each, and the idle
power run (``make own-idle-signoff``) joined once the logic group had
ended. A group's goals check lacks the bench figures of the function
group, which ran apart, so the timing group was run again with the bench
(section 7.1). The checks that had reported:

===========  =======  ======================================================
Check        Verdict  Items
===========  =======  ======================================================
lock         PASS     2 of 2
design       PASS     14 of 14
bench        PASS     16 of 16; 1,000 flits per port in 1,000 cycles, head
                      latency 6 and 8 cycles
coverage     PASS     3 of 3
mutants      PASS     2 of 2; survivors 21 and 103, as on the frozen RTL
size         PASS     2 of 2; 165,706 synthesized cells, 149,255 without
                      buffers and ties
structure    PASS     7 of 7
placement    PASS     4 of 4
grid         PASS     7 of 7
macros       PASS     11 of 11
parasitics   PASS     3 of 3
corners      PASS     11 of 11
equiv        PASS     6 of 6
rtl          PASS     6 of 6
crossings    PASS     4 of 4
gatesim      PASS     24 of 24, on the synthesized and the final netlist
power        PASS     4 of 4; 104.7 mW on the workload at TT, 69.7 mW of it
                      in the macros
ir           PASS     2 of 2; VDD 2.66%, VSS 2.22% (18.6 and 15.5 mV at
                      u_input_a/u_buffer/u_ram)
slack        FAIL     44 of 48; the four misses below
electrical   FAIL     11 of 13; 5 pins over the slew limit at SS in func
                      and in shift
lvs          OPEN     6 of 7; 3,376 shorts, among them VDD to VSS, on the
                      row of R14's 3,601
routing      FAIL     4 of 44; 6,598 shorts and 37 rule and layer items,
                      no signal net open; the rows of run R6 for
                      Cut_Short/V6 and Min_Area/M4 had nothing under them
drc          FAIL     3 of 23; 20 rules in the 125 of 625 windows that the
                      deck ran, 3 of them on rows
goals        FAIL     die area 60,634 um2 on its row
frozen       N/A      the configuration freezes nothing
antenna      N/A      the kit has no antenna rules
===========  =======  ======================================================

The misses of the slack and electrical checks:

.. code-block:: text

   fail setup/func/SS: -0.077673 ns (at least 0), u_input_yn/u_queue/va_vc[1]$_DFF_P_/QN to u_input_xp/u_queue/va_port_request_copy[0]$_DFF_P_/D; 1006 of 38831 endpoints miss, by 32.06 ns in all
   fail hold/func/SS: -0.009958 ns (at least 0), u_input_yn/ir_flit[7]$_SDFF_PN0_/QN to u_input_yn/u_queue/g_queue[3].g_slot[7].stored[4]$_DFF_P_/SI; 1 of 38831 endpoints miss, by 0.009958 ns in all
   fail hold/shift/SS: -0.009958 ns (at least 0), u_input_yn/ir_flit[7]$_SDFF_PN0_/QN to u_input_yn/u_queue/g_queue[3].g_slot[7].stored[4]$_DFF_P_/SI; 1 of 38831 endpoints miss, by 0.009958 ns in all
   fail hold/shift/FF: -0.000613 ns (at least 0), axi_rst_n to u_axi.read_offer$_SDFF_PN0_/D; 2 of 38831 endpoints miss, by 0.000893 ns in all
   fail slew/func/SS: 5 pins over; worst u_vc_alloc/_37641_/B 0.328 ns (at most 0.32), u_vc_alloc/place54344/A 0.3278 ns (at most 0.32)

Setup is met at TT (+148.8 ps) and FF (+211.2 ps), and hold in func at
TT (+3.4 ps) and FF (+2.3 ps). Sign-off's hold at FF is 3.3 ps better than
the ECO stage's own extraction (-1.0 ps on ``yp_tx_credit_vc[2]``). The
hold miss at SS is a scan connection inside ``u_input_yn``: its launch
register, below the input gate, is clocked at 501.2 ps, and its capture
register, below the unit gate behind the 16 delay buffers of section 5,
at 588.9 ps. The slew misses lie in the VC allocator, where the
global-route stage's repair had met the limit on its estimate.

Every miss is listed in ``signoff/pending`` with this run's figure, one
row for each item: the slack and slew items by mode and corner, each DRC
rule, each routing rule and layer, the routing and LVS shorts and the die
area. The rows of run R6 that had nothing under them are removed, as is
the row of the idle power figure, which now passes.

7.1 Rows read back
------------------

With the restated rows, ``signoff run ... --only routing,drc,lvs`` and
``--only bench,size,structure,placement,grid,macros,electrical,parasitics,slack,corners,goals``
ran again on the same database, each in its own ``--out``:

.. code-block:: text

   OPEN  lvs          6 of 7 items passed, 296 s
   OPEN  routing      4 of 42 items passed, 3052 s
   OPEN  drc          3 of 23 items passed, 3610 s
   OPEN  electrical   11 of 13 items passed, 2742 s
   OPEN  slack        44 of 48 items passed, 2749 s
   OPEN  goals        3 of 4 items passed, 0 s
   SIGNOFF PARTIAL denmark_rtr (not signed off): 8 passed; open: slack, electrical, goals; not run: ...

Every miss now lies under its own row, and no row is left without a miss.
With the bench in the group, the goals check has its figures and misses
only the die area.

8. Not done
===========

- The sdc, constrained, exceptions and clocks checks wait for a timing
  audit of each mode, run one after the other in the audit group. The
  func mode's audit ran from 22:24 to 01:07, and the shift mode's, which
  started then, was stopped with the run, so these four checks did not
  report. The clock slew and port register figures of the clocks check
  are therefore R6's, and the run has no verdict line of its own. A
  second run of the four checks alone (``--out
  build/signoff/r15_audit2``, from 01:55 the next day) ran the func audit
  from 02:38 to 05:28, beside the ECO round of run record R15 round 1,
  and its shift audit had traced 1,519 of the 1,757 ports once (it
  traces each twice) by 06:43; it was stopped at landing.
- The misses of slack and slew need a change of the tree stage's balance
  (the 130 ps of skew on the worst path and the 88 ps on the hold miss are
  the same chain of 16 delay buffers) and an ECO that may resize and add
  buffers; the flow's ECO swaps threshold voltages only. The ECO rounds
  of ``eco/`` have not been run on this database.
- The router's rip-up iterations, which the DRC, routing and LVS rows
  wait for.
