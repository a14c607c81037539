.. ==========================================================================
.. route_r12.rst : allocator state from the request copies, tree stage
.. ==========================================================================

========================================================
Runs R12 and R13: the RTL of d4b72da to the tree stage
========================================================

Run R12 took the RTL frozen at commit ``d4b72da``, whose allocator port
state decides its own port's winners from the request copies, from
synthesis through the tree stage on 8 threads with the flow of commit
``3b739a6`` (the clock unit check following buffered enables). Like run
R11 it stopped at the end of the tree stage on the clock unit check, and
no tree database was written.

1. Placement
============

Synthesis gave 170,009 cells and 23,093 um2 with macros (11 min 9 s).
The outline script sized a core of 244.08 um square for 47% once routed.
The placement repair started from much less than R11's, and the worst
paths moved from the allocator's state to the input queues:

.. code-block:: text

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -144.711 |   -71276.7 |  -424413.7 |   6198 | u_input_yn/u_queue...
    final |       0 |    4091 |      636 |     74 |   315 |    +0.4% |  -32.878 |   -15966.1 |    -4500.1 |   3381 | u_input_zp/u_queue/current_drop\[0\]$_DFF_P_/D
   Repair: placement setup repair in 927 s
   Repair: placement, group loops, 311 failing endpoints, worst -32.9 ps, total -3.29 ns
   Repair: placement, group core_clk, 175 failing endpoints, worst -28.3 ps, total -1.75 ns

The floorplan check of the same flow, run on a clean checkout, failed:

.. code-block:: text

   Utilization: 43.6% placed, 49.0% projected once routed, target 47%
   FAIL: projected utilization 49.0% is above 47%

Global placement had grown the scanned netlist by 7.2% (25,975 um2 placed
with taps and macros on a core of 59,575 um2, against 21,460 um2 of
netlist), mostly buffers on the allocators' long nets, where the outline
allowed 3%.

.. image:: route_r12.png

The picture shows the cell density after detailed placement (macros
orange).

2. Tree
=======

The tree stage took 56 min 47 s. The worst paths after the tree were the
unit and control gate enables of the input units, whose gates sit near the
root of each unit's branch:

.. code-block:: text

   Clock: mean arrival core_clk 541.9 ps, axi_clk 530.3 ps at the slow corner
       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -458.219 |  -325328.2 |  -367971.2 |   6603 | u_input_a/u_queue/u_control_gate.u_icg/ENA
    final |      41 |    3230 |      758 |     40 |   459 |    +0.3% | -118.905 |  -218344.1 |  -211497.6 |   5344 | u_input_zn/u_unit_gate.u_icg/ENA
   Repair: 9006 scan inputs delayed
   Repair: 865 register inputs behind ports delayed
   worst slack max -106.08
   worst slack min 14.00
   [ERROR FLW-0950] 322 gates or registers left their unit gate's branch

The following table compares the two freezes at the tree stage.

==============================  ===================  ===================
Figure                          R11 (``02d0f15``)    R12 (``d4b72da``)
==============================  ===================  ===================
Synthesized cells               157,520              170,009
Setup WNS after placement       -27.2 ps             -32.9 ps
Setup WNS before tree repair    -294.0 ps            -458.2 ps
Setup WNS after tree repair     -102.6 ps            -118.9 ps
Failing endpoints after it      4,800                5,344
Worst endpoint after it         allocator waiting    input unit gate
                                set                  enable
Setup WNS at the stage's end    -110.4 ps            -106.1 ps
Hold after the batch repair     +14.0 ps             +14.0 ps
==============================  ===================  ===================

The allocator's state no longer limits the clock, but most of the gain
is taken by the unit gate enables. The stage ends 4.3 ps better on worst
slack and with twice the total. The enables are ORs of each unit's registers (``busy``, the
queues' empty flags, the input register's valid) that must reach a gate
clocked about 250 ps ahead of the registers.

3. Fixes
========

The stage's clock unit check now runs before the repairs. The setup
repair had cloned the control gates' enable logic, so that the enable net
no longer named its gate, and the check took 322 registers to have moved.
Repairs leave clock pins alone, so the check's finding before them holds
after them. The outline now allows for 7.2% of placement growth
(``PLACE_GROWTH``), which gives a core of 248.40 um and a die of 63,867
um2, against the 53,000 um2 goal (listed as a miss).

4. Run R13
==========

Run R13 repeated floorplan, placement and the tree stage with both fixes
(flow of commit ``ae8d662``, 8 threads). The core was 248.40 um square.
The placement repair ended at -30.7 ps (198 failing endpoints in the
loops group). The tree stage took 56 min 25 s, passed its clock unit
check and wrote the tree database:

.. code-block:: text

   Clock: core_clk pass 4 flow/slow   mean 575.7 ps, skew 29.4 ps (+24.0 to +53.4)
   Clock: core_clk pass 4 flow/fast   mean 370.1 ps, skew 35.9 ps (+2.5 to +38.4)
   Clock: 19004 gates and registers below their own unit gates
       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -486.634 |  -325891.6 |  -390979.0 |   7129 | u_input_a_u_queue_u_control_gate_u_icg_copy_1/ENA
    final |      23 |    3863 |      935 |     64 |   478 |    +0.4% | -110.458 |  -166240.6 |  -193144.6 |   5648 | u_input_xp/u_unit_gate.u_icg/ENA
   Repair: 9008 scan inputs delayed
   Repair: 865 register inputs behind ports delayed
   [INFO RSZ-0032] Inserted 103 hold buffers.
   worst slack max -175.11
   worst slack min 14.00

Hold is met at +14.0 ps at fast. Setup after the hold repair and the
last legalization is 64.7 ps worse than after the setup repair, against
12.8 ps worse in R12, and the mean clock arrival is 22.6 ps later on the
larger die. OpenSTA on the tree database (slow corner, propagated clocks,
placement estimate, pessimism removal off) shows the cause. The worst
628 endpoints start mostly at the core reset synchronizer, whose output
crosses the die through about 20 buffers. The rx flit registers take that
reset through an AND gate at their D pin, where the batch hold repair
puts its delay chain for the port-fed input, so the chain delays the
reset too:

.. code-block:: text

   Startpoint: u_core_reset_sync.stage2$_DFF_PN0_
   Endpoint: u_input_xp/ir_flit[62]$_SDFF_PN0_
        1   52.2  651.2 ^ u_core_reset_sync.stage2$_DFF_PN0_/QN (DFFASRHQNx1_ASAP7_75t_SL)
       73   62.9 1372.2 v u_input_xp/place68451/Y (BUFx6f_ASAP7_75t_L)
        1   78.4 1450.5 v u_input_xp/_1716_/Y (AND2x2_ASAP7_75t_R)
        1  106.0 1556.6 v scan_hold_10295/Y (HB4xp67_ASAP7_75t_R)
        1   60.2 1616.8 v scan_hold_10296/Y (HB2xp67_ASAP7_75t_R)
                 -191.5   slack (VIOLATED)

The other classes in that list are the unit and slot gate enables, which
also take the reset, and the VA request's port decode in each input
queue (-90.5 ps). The port delays belong on the port's own net ahead of
the reset gate, which the batch does not yet do.

.. image:: route_r13.png

The picture shows the cell density of R13's tree database (macros
orange).

5. Not done
===========

R13's global routing had started when the record was written and had
not finished. Moving the unit gates' enables
off the critical budget (a registered enable one cycle ahead, or gates
placed deeper in the tree) has not been tried.
