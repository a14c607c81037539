.. ==========================================================================
.. route_r8.rst : routing trial of the frozen RTL with the pin fixes
.. ==========================================================================

=====================================================
Run R8: routing trial of the RTL frozen at 182bd83
=====================================================

Run R8 took the RTL frozen at commit ``182bd83`` from the floorplan to
detailed routing on 8 threads, with three changes against the first pass of
run R6 (flow of commit ``db10049``). Synthesis was reused from run R7, whose
netlist the stamps found unchanged. The tree stage used run C4's balance.

1. Changes
==========

The following table gives the changes and the marker class of run R6 that
each one addresses.

===========================================  ==========================================  ==============================
Change                                       R6 markers addressed                        Where
===========================================  ==========================================  ==============================
M5 strap pair 0.216 um apart, offset 0.297   M3 and M4 spacing and shorts at the straps  ``flow/pdn.tcl``
One site of padding on AO222x2 and AO32x1    M2 end-of-line keep-out inside the masters  ``flow/cell_padding.tcl``
First router call ends after iteration 2     markers on iteration 0's work-unit seams    ``flow/droute_steps.tcl``
===========================================  ==========================================  ==============================

The strap offset was read back from the floorplan database, not taken from
the arithmetic of the routing study. The study's line (spacing 0.096 um,
offset 0.285 um) put every M3 pad of the 65,010 strap stacks 24 nm right of
an M3 track. With the offset at 0.297 um all of them sit on a track:

.. code-block:: text

   offset 0.285   VDD M3 pads 32454: 24,80 16227 24,90 16227
                  VSS M3 pads 32556: 24,80 16278 24,90 16278
   offset 0.297   VDD M3 pads 32454: 0,80 16227 0,90 16227
                  VSS M3 pads 32556: 0,80 16278 0,90 16278

(offset from the nearest M3 track in nm, pad width in nm, count). The first
detailed placement stopped on the padding line, because
``set_placement_padding -masters`` matches master names and the study's line
passed Liberty cells:

.. code-block:: text

   [ERROR DPL-0039] "_80aaae34cb550000_p_LibertyCell ..." did not match any masters.

The hook now names the masters, and counts for the detailed placement stage
alone, so that a change to it no longer redoes global placement.

2. Placement and tree
=====================

Placement met 980 ps after its setup repair (0 failing endpoints in every
group, 41 s of repair). The tree stage then balanced ``core_clk`` to 47.6 ps
at slow on the flow's estimate, but ``axi_clk`` kept one branch 238 ps early
(skew 255.6 ps), which run C5 traced to the AXI reset synchronizer's flop
and fixed with a wider search:

.. code-block:: text

   Clock: core_clk pass 6 flow/slow   mean 592.8 ps, skew 47.6 ps (-9.9 to +37.6)
   Clock: axi_clk pass 2 flow/slow   mean 586.5 ps, skew 255.6 ps (-238.1 to +17.5)
   Clock: mean arrival core_clk 577.5 ps, axi_clk 576.5 ps at the slow corner

Setup after the tree was -324.0 ps with 4,904 failing endpoints. The stage's
setup repair had not reported its first iteration after 50 minutes, so the
run was stopped and the tree stage and global routing were run again with
setup repair and global-route hold repair off (``SETUP_REPAIR_PASSES=0
GRT_SETUP_REPAIR_PASSES=0 GRT_HOLD_REPAIR=0`` on the command line). Run R8
is therefore a routing trial and not a candidate for sign-off.

The failing endpoints of the tree stage's database fall into four classes
(slow corner, flow's estimate, propagated clocks):

=============================  =========  ==========  ==========
Endpoint                       Endpoints  Worst (ps)  TNS (ns)
=============================  =========  ==========  ==========
unit gate enables              13         -324.0      -3.3
other clock gate enables       412        -153.8      -21.7
register inputs                4,488      -92.5       -142.4
macro inputs                   1          -5.3        -0.005
=============================  =========  ==========  ==========

The worst paths end on the unit gates' enables and start on the
configuration's node coordinate registers (``u_config/node_x[1]``). They run
through 900 ps of logic and wire: the configuration's route fields, four
repeaters across the die, and the input unit's comparison of its route copy
with those fields (``copy_stale``), which feeds ``unit_enable``. The tree
adds 332 ps to that, because the launching register sits below two gates
and six balance buffers (clock at 614 ps) while the unit gate is clocked at
282 ps, near the root, and the ICG's setup at slow is 55 ps:

.. code-block:: text

   614.0 ^ u_config/node_x[1]$_SDFFE_PN0P_/CLK (SDFHx1_ASAP7_75t_L)
  1194.3 v place29102/Y (BUFx6f_ASAP7_75t_SL)
  1320.9 v u_input_yp/_2178_/Y (XNOR2x2_ASAP7_75t_R)
  1523.3 v u_input_yp/u_unit_gate.u_icg/ENA (ICGx1_ASAP7_75t_R)
  1262.2 ^ u_input_yp/u_unit_gate.u_icg/CLK (ICGx1_ASAP7_75t_R)
   -55.2 1199.4   library setup time
  -324.0   slack (VIOLATED)

The following table gives every unit gate's worst enable path on the same
database: the gate's clock arrival, the launching register's and the slack.

==========================  ====================================  ==========  ==========  ==========
Unit gate                   Worst startpoint                      Gate clock  Launch      Slack
==========================  ====================================  ==========  ==========  ==========
``u_input_yp``              ``u_config/node_x[1]``                282.2 ps    614.0 ps    -324.0 ps
``u_input_xn``              ``u_config/node_z[1]``                256.4 ps    614.8 ps    -318.8 ps
``u_input_a``               ``u_config/node_x[1]``                284.2 ps    614.0 ps    -311.8 ps
``u_input_c``               ``u_config/node_y[2]``                280.8 ps    614.3 ps    -309.7 ps
``u_input_bn``              ``u_config/node_y[2]``                318.5 ps    614.3 ps    -303.5 ps
``u_input_bp``              ``u_config/node_x[1]``                320.6 ps    614.0 ps    -301.3 ps
``u_input_zp``              ``u_config/node_z[1]``                287.3 ps    614.8 ps    -298.2 ps
``u_input_zn``              ``u_config/node_z[1]``                307.0 ps    614.8 ps    -290.9 ps
``u_input_xp``              ``u_config/node_y[2]``                285.4 ps    614.3 ps    -234.8 ps
``u_input_yn``              ``u_config/node_y[2]``                268.7 ps    614.3 ps    -226.6 ps
``u_inj``                   ``u_config/node_x[1]``                309.9 ps    614.0 ps    -194.3 ps
``u_vc_alloc``              ``u_input_a/u_queue/sa_pick[2]``      351.2 ps    623.8 ps    -156.3 ps
``u_config``                ``u_core_reset_sync.stage2``          338.5 ps    612.9 ps    -26.4 ps
``u_sw_alloc``              ``u_core_reset_sync.stage2``          377.0 ps    612.9 ps    +76.9 ps
==========================  ====================================  ==========  ==========  ==========

Every unit gate enable is a full-cycle path from registers at the leaves to
a gate near the root, so each loses the depth of the gate's own subtree
(about 300 ps at slow). The register gates inside a unit lose less (the slot
gates of ``u_input_xn/u_queue`` at -130 ps). Neither is a loop that the
setup repair can shorten much. The fix belongs to the tree or the RTL: unit
gates placed as late as their subtree allows, with the balance's delay
buffers above them rather than below, and a comparison of the route copy
that does not reach the enable through a full cycle of logic.

3. Global routing
=================

Global routing found no overflow. The following table gives each layer's
usage after the final pass.

=====  ==========  ========  ======
Layer  Resource    Demand    Usage
=====  ==========  ========  ======
M2     853,794     424,174   49.68%
M3     1,332,851   659,913   49.51%
M4     1,336,104   453,607   33.95%
M5     1,306,624   340,235   26.04%
M6     959,652     129,262   13.47%
M7     972,868     35,983    3.70%
=====  ==========  ========  ======

The database holds 139,890 standard cells without taps (19,891 um2, 24.3%
SLVT) and 13 macros on a core of 50,950 um2, 44.2% full. Setup at slow on
the global-route estimate was -365.7 ps and hold -200.9 ps, with no repair.
The guides map (5 um tiles, busiest layer per tile) has a median of 31.2%,
a 95th percentile of 53.1% and a highest tile of 64.5%.

.. image:: route_r8_guides.png

.. image:: route_r8.png

4. Detailed routing
===================

The first call started with four malloc arenas for the router, meant to
bound the memory growth of run R6. It left the growth as it was and slowed
the router, so it was stopped in iteration 0 and started again without
them:

==========================  ===========  ====================  ===================
Step                        Run R6       R8, four arenas       R8, stock malloc
==========================  ===========  ====================  ===================
pin access                  9 min 11 s   22 min 47 s           9 min 27 s
iteration 0, 10%            3 min 9 s    6 min 16 s, 16.3 GB   5 min 19 s, 16.3 GB
iteration 0, 20%            6 min 51 s   --                    10 min 33 s, 30.3 GB
iteration 0, 30%            10 min 57 s  --                    18 min 8 s, 35.9 GB
violations at 30%           10,742       --                    9,560
iteration 0, 60%            34 min 7 s   --                    54 min 46 s, 39.9 GB
violations at 60%           20,285       --                    18,724
iteration 0, 70%            44 min 49 s  --                    1 h 12 min, 40.5 GB
==========================  ===========  ====================  ===================

The router's memory therefore grows with the routed work and not with
freed heap. The stock call shared the machine with the flow's placement
checks and a sign-off run of two threads each while it reached 30%.
Iteration 0 of the stock call ended with 46,144 violations (R6 49,407)
after 2 h 10 min, with a peak of 47.8 GB, the same as R6's:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 46144.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    548      0    525      0     12      0     10      0
   EOL                  0   2741      0    374      0    256      0     25      0      9      0      1
   Metal Spacing      464   1127      0    901      0    996      0    305      0     89      0      5
   Recheck             22   7254      0   4405      0   1282      0    254      0     13      0      1
   Short                0   2881     95    464     28    772     57    356      4     31      2      4
   eolKeepOut           0  17061      0   1313      0   1326      0     94      0     30      0      7
   [INFO DRT-0267] cpu time = 16:53:33, elapsed time = 02:10:28, memory = 45912.59 (MB), peak = 47775.54 (MB)

The following table compares the classes that the two changes were meant
to move with run R6's first pass.

=========================  ======  ======  ======
Class                      R6      R8      Change
=========================  ======  ======  ======
M3 metal spacing           2,557   901     -65%
M3 shorts                  835     464     -44%
M4 metal spacing           976     996     +2%
V3 cut spacing             533     548     +3%
M2 end-of-line keep-out    17,376  17,061  -2%
M2 EOL                     2,794   2,741   -2%
all                        49,407  46,144  -7%
=========================  ======  ======  ======

The strap pads on the M3 grid removed two thirds of the M3 spacing markers,
as the study predicted for M3. M4 and V3 did not move, because the M4 pads
cannot be put on the M4 grid. The M2 end-of-line keep-out markers hardly
changed, although AO221x1 and AO33x2 are barred and AO222x2 and AO32x1 are
padded, so the study's attribution of 44% of them to those masters does
not hold on this netlist. Where they sit now has not been read, because the
router writes its marker report only at the end of the call.

The session ended in iteration 1, so the call saved no database, and the
convergence of iterations 1 and 2 is still not known.

5. Not done
===========

No extraction, sign-off, idle power or gate-level simulation was run on R8,
and its timing is not repaired after placement. The markers of iteration 0
were counted by class only, not mapped.
