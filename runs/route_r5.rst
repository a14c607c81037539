.. ==========================================================================
.. route_r5.rst : queue rework through routing to GDS and sign-off
.. ==========================================================================

=====================================================
Run R5: the reworked queues through GDS and sign-off
=====================================================

The RTL of commit ``18fef84`` (the queue rework of run T8d) was taken from
synthesis to GDS with the flow of that commit on 8 threads, and the full
sign-off ran on the result. The flow settings are those of run R4: setup
repair off after global routing, one detailed routing pass, antennas
repaired after global routing only. Synthesis and the floorplan were made
by the same make run before a stop and reused by their content stamps. The
stages from global placement on ran here: global placement 7 minutes,
detailed placement 4, the clock trees 18, global routing with repair 55.

1. Clock trees
==============

The branch balance of ``flow/cts.tcl`` took 15.5 minutes of the 18-minute
stage, with four passes on ``core_clk`` and two on ``axi_clk``:

.. code-block:: text

   Clock: core_clk pass 4 platform/slow mean 572.1 ps, skew 46.6 ps (-10.8 to +35.8)
   Clock: core_clk pass 4 platform/fast mean 398.8 ps, skew 48.9 ps (-12.9 to +36.0)
   Clock: core_clk pass 4 flow/slow     mean 491.6 ps, skew 43.9 ps (-16.1 to +27.7)
   Clock: axi_clk pass 2 platform/slow mean 573.8 ps, skew 34.6 ps (-30.8 to +3.7)
   Clock: mean arrival core_clk 480.5 ps, axi_clk 489.3 ps at the slow corner

The buffer macros' read clocks arrive 50.3 to 71.5 ps and the maps' 63.5
to 86.8 ps before the register mean (R4: 71 to 86 and 93 to 108 ps). The
tree left 135,420 cells, a worst setup slack of -159.4 ps and a worst hold
slack of -73.7 ps on the placement estimate. ``make path-groups
PATHS_STAGE=4_cts`` grouped the failing setup endpoints:

.. code-block:: text

   Group slow loops setup: 4806 endpoints, worst -159.4 ps, total -279.0 ns
   Group slow gates setup: 457 endpoints, worst -159.4 ps, total -22.3 ns
   Group slow core_clk setup: 380 endpoints, worst -71.5 ps, total -11.6 ns

The worst path is the VA loop into the clock gate of a claimant register
in the VC allocator. The gate's clock pin is reached at 368.3 ps, the
launching flop's at 527.4 ps, and the gate asks 75.2 ps of setup:

.. code-block:: text

   527.4 ^ u_input_a/u_queue/va_port[2]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
  1424.3 ^ u_vc_alloc/g_port[5].g_claimant[7].u_claim_gate.u_icg/ENA (ICGx1_ASAP7_75t_R)
  1348.3 ^ u_vc_alloc/g_port[5].g_claimant[7].u_claim_gate.u_icg/CLK (ICGx1_ASAP7_75t_R)
   -75.2 1264.9   library setup time
  -159.4   slack (VIOLATED)

A count of the failing loop endpoints by register (an OpenSTA session on
``4_cts.odb`` with the groups of ``flow/path_groups.tcl``) put the
claimant registers first (105 data pins and 82 gate enables), then the
allocator's busy and claimed flags (82 each) and, in every input, the
front and second registers and the ring (80 each).

2. Global routing and repair
============================

Global routing left no overflow and 1,427,483 um of wire, with layer
usage within 1.4 points of run R4's:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              846807        416262           49.16%             0 /  0 /  0
   M3             1319506        648982           49.18%             0 /  0 /  0
   M4             1322730        437071           33.04%             0 /  0 /  0
   M5             1301773        343249           26.37%             0 /  0 /  0
   M6              956710        128272           13.41%             0 /  0 /  0
   M7              964238         27894            2.89%             0 /  0 /  0

The guides of the first global route (before repair) give the map below
(``flow/route_maps.py guides``, 5 um tiles, busiest layer of each tile,
dark blue empty, yellow full). The centre is busiest, and no tile passes
65.7%:

.. code-block:: text

   Guides: busiest layer per tile, median 30.9%, 95th percentile 51.9%, highest 65.7%

.. image:: route_r5_guides.png
   :width: 360

Hold repair delayed 7,798 scan inputs in one batch and then placed 1,282
buffers for 1,227 endpoints, in 39 minutes of repair:

.. code-block:: text

   [INFO RSZ-0046] Found 1227 endpoints with hold violations.
       0 |       0 |       0 |            0 |    +0.0% | -48.197 | -25141.996 | u_input_yp/ir_flit[3]$_SDFF_PN0_/D
   final |       0 |    1282 |            0 |    +0.6% |  10.005 |   0.000 | u_input_c/u_queue/g_queue[6].g_slot[7].stored[5]$_DFF_P_/SI
   Repair: slow corner, setup -197.3 ps, hold 21.5 ps
   Repair: fast corner, setup 219.7 ps, hold 7.1 ps
   PASS utilization: utilization 45.03% (cells 19953, taps 168, macros 2604 of core 50463 um2), core 224.64 x 224.64 um, aspect 1.000
   PASS slvt share: 21.9% SLVT (31624 of 144502 cells, fill and taps left out)

Hold is met at both corners, 2.9 ps inside the 10 ps margin at the fast
one. On the global-route estimate (``make path-groups``):

.. code-block:: text

   Group slow loops setup: 4957 endpoints, worst -197.3 ps, total -351.0 ns
   Group slow gates setup: 557 endpoints, worst -197.3 ps, total -43.2 ns
   Group slow core_clk setup: 1316 endpoints, worst -196.1 ps, total -75.7 ns

The worst path is again a claimant gate's enable. The worst path outside
the loops runs from an input register's VC field through the queue's
write into the VA pick copy, and starts with a 137 ps hold cell that hold
repair put on the flop's output net, ahead of the branch to the setup
path:

.. code-block:: text

   546.6 ^ u_input_xn/ir_vc[2]$_SDFF_PN0_/CLK (SDFHx1_ASAP7_75t_L)
   137.4  757.3 v u_input_xn/hold38178/Y (HB4xp67_ASAP7_75t_R)
  1613.1 v u_input_xn/u_queue/va_vc_copy[1]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
  -196.1   slack (VIOLATED)

3. Detailed routing
===================

Pin access took 11.5 minutes and the single pass 1 h 49 min, at a peak of
47.6 GB (R4: 23.5 minutes, 2 h 3 min, 47.0 GB). The flow's end iteration
of 0 stopped the router after that pass, as intended. The pass left 48,760
violations, as many as run R4's, with the same two thirds on M2:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 48760.
   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0      0    537      0    452      0     27      0      8      0
   EOL                  0      0   2840      0    375      0    273      0     24      0      5      0      1
   Metal Spacing      480      0   1095      0   2637      0   1023      0    330      0     57      0      3
   Recheck             27      0   7106      0   4511      0   1354      0    233      0      8      0      0
   Short                0      1   3067     82    770     23    705     65    329      0     34      0      4
   eolKeepOut           0      0  17532      0   1390      0   1218      0    115      0     16      0      3
   [INFO DRT-0267] cpu time = 14:04:59, elapsed time = 01:49:03, memory = 46210.42 (MB), peak = 47630.33 (MB)
   Total wire length = 1173289 um.

The router's report lists at most 10,000 markers of one type, so it holds
35,247 of them. Their map (``flow/route_maps.py violations``, 5 um tiles,
full scale at the busiest tile's 134) shows them spread over the whole
core, denser north of the centre, where the crossbar and allocators
meet the north ports' logic, and in short vertical streaks at the north and
south edges, at about x = 95 um, where a north and a south buffer macro have
their pin edges:

.. code-block:: text

   Violations: 35247 markers, tiles of 5 um, 46 x 46, busiest tile 134
   Violations by layer: M2 21422, M3 7505, M4 3572, M5 940, V3 560, V4 517, M1 493, M6 109, V2 82, V5 27, M7 11, V6 8, V1 1
   Violations: 20.9% in the centre third of the die (10.6% of its area)

.. image:: route_r5_violations.png
   :width: 360

The routed wires (``flow/route_maps.py wires``) fill at most 68.9% of a
tile's tracks on its busiest layer, with a median of 32.7%, so the
violations do not come from a lack of tracks:

.. code-block:: text

   Wires: M2 227457 um, busiest tile 33.7% of its tracks
   Wires: M4 270481 um, busiest tile 68.9% of its tracks
   Wires: busiest layer per tile, median 32.7%, 95th percentile 56.0%, highest 68.9%

.. image:: route_r5_wires.png
   :width: 360

Fill cells and the GDS followed in 16 minutes. The layout picture shows
the cells (blue) and macros (orange), and the GDS picture every layer:

.. image:: route_r5.png
   :width: 480

.. image:: route_r5_gds.png
   :width: 480

4. Sign-off
===========

``signoff run signoff/denmark_rtr.toml --record`` ran on the GDS on 11
cores, in both modes at SS, TT and FF, beside the idle power run. After
2 h 20 min its routing check (the router's checker on sampled tiles, about
15 minutes a tile) was still running, and the levels, goals, faults and
record checks had not reported, so the run gave no verdict and recorded no
figures. The checks that reported:

The following table lists each check's verdict.

===========  =======  ======================================================
Check        Verdict  Items
===========  =======  ======================================================
rebuilt      N/A      no [[rebuilt]] view is listed
lock         PASS     2 of 2 items passed
frozen       N/A      the configuration freezes nothing
antenna      N/A      the kit has no antenna rules
size         PASS     2 of 2 items passed
design       PASS     14 of 14 items passed
structure    PASS     7 of 7 items passed
placement    PASS     4 of 4 items passed
bench        PASS     16 of 16 items passed
grid         PASS     7 of 7 items passed
coverage     PASS     3 of 3 items passed
equiv        PASS     6 of 6 items passed
rtl          PASS     6 of 6 items passed
gatesim      PASS     24 of 24 items passed
lvs          FAIL     6 of 7 items passed
crossings    PASS     4 of 4 items passed
parasitics   PASS     3 of 3 items passed
electrical   FAIL     6 of 13 items passed
slack        FAIL     45 of 48 items passed
corners      PASS     11 of 11 items passed
macros       PASS     11 of 11 items passed
power        PASS     4 of 4 items passed
drc          FAIL     3 of 20 items passed
mutants      OPEN     1 of 2 items passed
ir           FAIL     0 of 2 items passed
exceptions   PASS     3 of 3 items passed
constrained  PASS     19 of 19 items passed
clocks       FAIL     14 of 16 items passed
sdc          PASS     21 of 21 items passed
===========  =======  ======================================================

Setup misses by 208.7 ps at SS in mode ``func``, on 5,765 of 34,845
endpoints, with setup repair off in the flow. The worst path is the one
that the tree stage already showed, into a claimant gate:

.. code-block:: text

   fail setup/func/SS: -0.20865 ns (at least 0), u_input_a/u_queue/va_port[2]$_DFF_P_/QN to u_vc_alloc/g_port[5].g_claimant[7].u_claim_gate.u_icg/ENA; 5765 of 34845 endpoints miss, by 388.8 ns in all
   fail hold/func/FF: -0.000419 ns (at least 0), u_output_a/tx_flit[51]$_SDFF_PN0_/QN to u_output_bp/tx_flit[14]$_SDFF_PN0_/SI; 1 of 34845 endpoints miss, by 0.000419 ns in all

Hold misses on one scan input at FF by 0.4 ps, so the 10 ps margin of
the flow's repair on the global-route estimate left 10.4 ps on that
endpoint with extracted parasitics. Slew exceeds the 320 ps limit on up to
30 pins in the VC allocator (337 ps at FF), and the 16 ``scan_out`` ports
are driven from logic without a port buffer. Clock slew at TT passes the
60 ps limit on 4 of 16,540 clock pins, by 0.9 ps at most. The clock checks'
other 14 items pass.

The DRC deck ran on 106 of the die's 529 windows. Of its markers, 40,063
lie in 18 rules that stock blocks break too and are not judged; 17 other
rules fail, all but one in the router's spacing and end-of-line families on
M2 to M6 and their vias, where the violations of the single routing pass
lie:

.. code-block:: text

   fail rule/M4.AUX.3: 217 of 'M4 may not bend' at (94.40, 130.94) in denmark_rtr, ...
   fail rule/M4.S.1: 170 of 'Min. vertical spacing between M4 : 24nm' at (94.45, 136.87) in denmark_rtr, ...
   fail rule/M4.S.2: 142 of 'Min. horizontal spacing between M4 : 40nm' at (93.92, 135.13) in denmark_rtr, ...
   fail rule/M6.W.2: 5 of 'Max. vertical width of M6 : 640nm' at (218.46, 199.66) in denmark_rtr, (94.26, 199.66) in denmark_rtr, (223.86, 99.66) in denmark_rtr and 2 more; stock blocks have none

The one rule outside that family is M6.W.2. Its five markers lie over
buffer macros, where the macro grid joins M5 to M8 through M6 and M7 pads
with no limit on their rows, unlike the core grid's ``-max_rows 4``. LVS
traced opens, ports and wells clean and found 2,415 shorts, the router's
short violations among them:

.. code-block:: text

   fail shorts: 2415 shorts: axi_clk to scan_out_gated_1, VDD to VSS to clknet_0_u_config/register_clk to clknet_0_u_inj/control_clk, ...

Static IR drop, with each rail fed at its bump sites (125 for VDD, 80 for
VSS), is 8.36% on VDD and 9.08% on VSS against 3%, worst at two of the
maps on the west edge:

.. code-block:: text

   fail drop/VDD: 8.363 % (at most 3), 58.5 mV at u_inj/u_map_x/u_ram (9.475, 207.888)
   fail drop/VSS: 9.0763 % (at most 3), 63.5 mV at u_inj/u_map_z/u_ram (9.475, 193.296)

The cause has not been traced. The maps are placed against the west edge,
so the supply path from the nearest bumps to their pins is the first thing
to check.

The gate-level bench passed all 24 items on the routed netlist, as did
equivalence (with ``scan_en`` at 0), crossings, placement, the power grid's
structure, the macros' checks and the constraint checks (sdc, constrained,
exceptions). The constraint checks' audit of every endpoint and port took
most of the run's 1 h 48 min to that point.

5. The project's own checks
===========================

The project's scripts ran on ``6_final.odb`` and its netlist:

.. code-block:: text

   PASS utilization: utilization 45.03% (cells 19953, taps 168, macros 2604 of core 50463 um2), core 224.64 x 224.64 um, aspect 1.000
   PASS slvt share: 21.9% SLVT (31624 of 144502 cells, fill and taps left out)
   PASS scan shift: 16 chains, 15 on core_clk (1098 to 1099 flops), 1 on axi_clk (60 to 60 flops), 16536 scan flops, 1355 shift cycles
   PASS reset x: 41 control outputs (80 bits) over 64 core cycles after a reset of 16 axi_clk cycles, all 0 or 1
   FAIL idle power: idle standard-cell power 8.282 mW is 25.8% of full load 32.057 mW, above 15%

Full load is the power check's figure for the workload (124.95 mW, of it
92.90 mW in the macros), read from a power-only sign-off run on the same
database, because the full run had not written its report. The idle run
draws 101.09 mW, 92.81 mW of it in the macros and 7.71 mW in the clock
network. ``checks/idle_power.py`` first stopped on the report's new layout,
in which a check's figures carry their value in a table, and was fixed to
read it.

The clock tree check did not run to a figure. With sign-off's SPEF, two
clock nets had no parasitics: a clone of input xp's control gate, made in
placement, whose flat name holds a ``/`` (``clonenet_1_u_input_xp/control_clk``)
that the reader takes as a hierarchy divider. With OpenROAD's own
extraction on the final database, 4,786 clock nets had none. Both runs
fail as they must, and skew on extracted parasitics is still unmeasured.

6. RTL changes after the run
============================

Two changes to the VC allocator followed, and the RTL was then frozen at
commit ``da26f97``. A review of the queue rework from the specification
alone (design review R4) showed that a claim made by an early request that
its tail's credit refuses bars the other inputs from the freed VC; claims
now take the credit test like busy and handover bits
(``review-r4-2-claim``: granted in 6 cycles, before the fix not in 200).
The worst path of this run enters a claimant's clock gate, so the claimant
is now loaded through a select on the port's gated clock. Run T9 placed
the frozen RTL with the same flow: 130,059 synthesized cells, 136,322
movable instances, VA loop -46.4 ps and SA loop -34.7 ps at global
placement (T8d: -48.8 and -33.8 ps), and ``make flow-ci`` and
``signoff --early`` passed on it. The gain after the tree is not yet
measured.

7. Not done
===========

Setup repair was off and no repair ran on the routed database, so the
setup figures are those of the unrepaired netlist. Only one detailed
routing pass ran. The clock tree check gave no figure, and the hand-off
views were not written from this database. The frozen RTL has not been
routed.
