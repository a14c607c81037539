.. ==========================================================================
.. route_r17.rst : RTL of fb91ff8 rebuilt, clock estimates, rip-up routing
.. ==========================================================================

=====================================================================
Run R17: the RTL of fb91ff8 rebuilt and routed with rip-up iterations
=====================================================================

Run R17 takes the RTL frozen at commit ``fb91ff8`` from an empty build
folder on a new machine with the committed flow (``make grt``, 8
threads), and then runs the detailed router with its rip-up iterations
for the first time on this freeze. Against run R16 only the detailed
routing settings differ.

1. Synthesis to global routing
==============================

Every stage repeats run R16 to the figure. R16 took its placement from
run T11c, made in a worktree with stage stamps rewritten afterwards. The
committed scripts give the same placement repair, to the tenth of a
picosecond:

.. code-block:: text

   Reset place: 30 cells of the core reset synchronizer to 117.9 153.2 um, the centre of 166 loads
   Repair: placement, group loops, 67 failing endpoints, worst -13.5 ps, total -0.28 ns
   Repair: placement, group core_clk, 51 failing endpoints, worst -30.5 ps, total -0.48 ns

The tree stage ends as R16's did (330 delay buffers trimmed, 91 hold
buffers, setup -77.12 ps, hold +14.00 ps), and so does the global-route
stage, whose setup repair starts at the same -105.015 ps:

.. code-block:: text

   Repair: slow corner, setup -69.0 ps, hold 16.0 ps
   Repair: fast corner, setup 200.3 ps, hold 14.0 ps

The database holds 193,518 cells, as R16's, and its cell density picture
is byte for byte R16's (``runs/route_r16.png``). The guides map
(``flow/route_maps.py guides``, 5 um tiles) has a median of 34.1%, a
95th percentile of 59.8% and a highest tile of 67.2%, where R16's record
gives 60.2% and 66.2%. R16's guide file was not kept, so that difference
was not traced.

The following table gives the stage times on 8 threads.

=========================  ==========  ===========
Stage                      Time        Peak memory
=========================  ==========  ===========
synthesis                  10 min 30   0.9 GB
floorplan                  1 min 10    1.7 GB
global placement           17 min 41   3.2 GB
resize and setup repair    16 min 35   2.1 GB
detailed placement         3 min 5     1.9 GB
tree                       1 h 36 min  11.0 GB
global route and repair    1 h 23 min  12.9 GB
=========================  ==========  ===========

.. image:: route_r17_guides.png
   :width: 45%

2. Clock arrivals on the two estimates
======================================

R16's record put the loss of the tree stage's gain on the clock wires
below the unit gates, which the tree database (placement estimate, clock
wires at M5's resistance) and the global route's estimate were thought
to time differently. ``make clock-estimates`` times the clock network of
R17's global-route database on both estimates and lists the change of
every net, cell, unit and unit gate. The largest change of one net's
wire delay is 17.6 ps (a VC allocator state-gate net of 180 um of guides),
and of one cell 7.1 ps. By unit, the register clock pins move as follows
(slow corner, mean arrivals in ps):

================  =========  ============  ======  =========  ==========
Unit              Placement  Global route  Change  Unit gate  Below gate
================  =========  ============  ======  =========  ==========
``u_input_xn``    537.5      549.8         +12.3   +4.7       +7.6
``u_inj``         528.8      542.1         +13.3   +6.1       +7.2
``u_input_zn``    533.2      546.9         +13.7   +6.8       +6.9
``u_input_xp``    541.1      555.0         +13.8   +5.4       +8.4
``u_vc_alloc``    531.8      551.3         +19.5   +8.4       +11.1
``u_input_c``     541.9      562.7         +20.8   +12.0      +8.8
``u_sw_alloc``    524.8      547.0         +22.1   +19.0      +3.1
``u_input_bp``    555.0      577.6         +22.6   +14.8      +7.8
``u_input_a``     557.8      581.0         +23.2   +15.4      +7.8
``u_input_bn``    547.3      570.7         +23.3   +14.9      +8.4
``u_input_yp``    557.6      582.5         +25.0   +17.8      +7.2
``u_input_zp``    537.1      562.9         +25.8   +17.6      +8.2
``u_config``      539.5      565.9         +26.4   +19.4      +7.0
``u_input_yn``    539.6      566.4         +26.8   +17.4      +9.4
================  =========  ============  ======  =========  ==========

Below the unit gates the change is 3.1 to 11.1 ps. Above them, in the
root distribution and its delay chains, it runs from +4.7 to +19.4 ps.
Between the units of the worst path the register means drift apart by
13 ps, of which 12 ps stand at the unit gates. The difference is
therefore above the unit gates. The units' means span 33.0 ps on the
placement estimate and 40.4 ps on the global route's.

The worst path on the global route's estimate (``make path-groups``) is
R16's, from ``u_input_yn`` (Y-, south edge) through the VC allocator
into ``u_input_xp`` (X+, north edge). Its data path takes 903.1 ps of
the 927.5 ps that the period leaves after uncertainty and setup time.
The launch register is clocked at 575.7 ps with the late derate and the
capture register at 465.8 ps with the early one (16.5 ps of pessimism
removed), so the path fails by 69.0 ps where it would pass by 24.4 ps
if both registers were clocked at the same time without derates:

.. code-block:: text

   Group slow loops setup: 746 endpoints, worst -69.0 ps, total -11.2 ns
   Group slow gates setup: 2 endpoints, worst -22.3 ps, total -0.0 ns
   Group slow core_clk setup: 65 endpoints, worst -31.0 ps, total -0.5 ns
    23.4  353.7 ^ u_input_yn/u_unit_gate.u_icg/GCLK (ICGx4_ASAP7_75t_L)
     1.3  575.7 ^ u_input_yn/u_queue/va_vc[1]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     0.7 1478.8 ^ u_input_xp/u_queue/va_vc_copy[2]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
    20.3 1288.2 ^ u_input_xp/u_unit_gate.u_icg/GCLK (ICGx4_ASAP7_75t_L)
     0.6 1445.8 ^ u_input_xp/u_queue/va_vc_copy[2]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
           -69.0   slack (VIOLATED)

The 222 ps from ``u_input_yn``'s unit gate to the launch register are
the unit's own subtree (four BUFx24 levels, a delay buffer and a gate
copy), which the capture side also has below ``u_input_xp``'s unit gate
(157.6 ps, with its three delay buffers above the gate instead). Of the
93.4 ps between the two registers' clocks, about 38 ps come from the
derates on the clock paths below the root buffer and about 55 ps from
nominal skew. With no nominal skew the path would still fail by about
14 ps, so the loop needs a shorter data path between the edge units and
the allocator as well as closer clocks.

3. Detailed routing
===================

The flow now runs the router's iterations. The first call
(``make droute-first``) runs iteration 0 and the full rip-up iterations
1 and 2, with a snapshot after each, and the second resumes to iteration
64. The first call ran from 13:57 on 6 threads, in place of R16's 8,
to keep the router out of swap. Pin access took 9 min 46 s and left the
router at 5.5 GB. The following table compares iteration 0 with R16's.

=============  ==========================  ==========================
Iteration 0    R16, 8 threads              R17, 6 threads
=============  ==========================  ==========================
10%            --                          4 min 45 s, 19.2 GB
20%            6 min 30 s, 36.3 GB         9 min 58 s, 35.9 GB
30%            11 min 50 s, 43.6 GB        17 min 6 s, 43.1 GB
50%            27 min 13 s, 46.5 GB        34 min 45 s, 46.9 GB
60%            38 min 30 s, 47.2 GB        47 min 29 s, 47.1 GB
70%            50 min 19 s, 47.3 GB        1 h 0 min, 47.4 GB
80%            stopped                     1 h 15 min, 47.0 GB
90%            --                          1 h 31 min, 46.9 GB
end            --                          1 h 50 min, peak 47.8 GB
markers, 60%   34,453                      34,453
markers, 80%   --                          51,163
markers, end   R15: 83,362                 82,832
=============  ==========================  ==========================

The markers at each step are the same on both thread counts, and so is
the memory: the router grows by some 40 GB in the first half of
iteration 0 whether it runs 6 or 8 threads, and from 50% it pages to
swap on both, R17 with some 21 GB in swap from 70% on. Fewer threads
only made the call slower. The growth follows the work done, not the
threads, which points at the work units that the router keeps between
its batches rather than at each thread's own work unit. That was not
confirmed in the installed router.

Iteration 0 ended after 1 h 50 min with the following markers by layer
and type:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 82832.
   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0      0    905      0    519      0     21      0     22      0
   EOL                  0      0   4332      0    676      0    423      0     33      0     18      0      2
   Metal Spacing      518      0   7975      0   6241      0   1398      0    143      0    180      0      7
   Recheck             21      0   8197      0   5789      0   2010      0    390      0     23      0      6
   Short                0      2   5313    193   2394     50   1150     59    449      0     54      2      5
   eolKeepOut           0      0  28188      0   2667      0   2227      0    186      0     26      0     16

4. Not done
===========

Iteration 0 ended with 82,832 markers and 1,626,104 um of wire, close
to R15's single pass, and the call was stopped as iteration 1 began, so
no rip-up iteration has run on this freeze. R17 has no detailed routing
to the end, timing ECO, fill, GDS, extraction or sign-off, so none of
its figures is a sign-off figure, and the README's table keeps R15's.
