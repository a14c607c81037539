.. ==========================================================================
.. route_r10.rst : shallow tree repaired, global routing
.. ==========================================================================

=====================================================
Run R10: run C6's tree with repair, global routing
=====================================================

Run R10 continued run R9's placement (RTL of commit ``34acecf``) with the
tree of run C6 and the stage's setup repair on, then global routing, on 8
threads with the flow of commit ``e39c77c``. Synthesis, floorplan and
placement were R9's own, which the content stamps found unchanged. Global
routing ran with ``GRT_HOLD_REPAIR=0`` on the command line, because R9's
hold repair on the global-route estimate had not finished its first pass
after 65 minutes (``runs/route_r9.rst``). R10 is therefore not a candidate
for detailed routing as it stands.

1. Tree
=======

The tree stage took 26 min 1 s. Its balance ended at 32.8 ps of
``core_clk`` skew at slow in its own view (R9 126.0 ps) and at a mean
about 140 ps earlier than R9's:

.. code-block:: text

   Clock: core_clk pass 6 flow/slow   mean 511.9 ps, skew 32.8 ps (+3.5 to +36.3)
   Clock: axi_clk pass 3 flow/slow   mean 498.1 ps, skew 16.6 ps (-29.0 to -12.3)
   Clock: ungated registers pass 1, 491.3 to 518.5 ps against the mean 501.5 ps, 0 delay buffers added, 10 taken out
   Clock: mean arrival core_clk 501.5 ps, axi_clk 489.9 ps at the slow corner
   Clock: 17749 gates and registers below their own unit gates

The setup repair, with pessimism removal off, started from less than R9's
and used fewer moves:

.. code-block:: text

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -152.910 |   -36372.7 |   -77619.6 |   4025 | u_vc_alloc_g_port_4__u_state_gate_u_icg_copy_6/ENA
    final |       1 |    1643 |      445 |      1 |    42 |    +0.2% |  -21.033 |   -15904.5 |    -3598.7 |    715 | u_vc_alloc/g_port\[1\].g_claimant\[1\].input_number\[
   [INFO RSZ-0051] Resized 1643 instances: 142 up, 0 up match, 0 down, 1501 VT
   worst slack max -6.91
   worst slack min -68.90

The following table compares the two repaired tree databases, timed in one
session each at slow (setup) and fast (hold) on the flow's estimate, with
propagated clocks and the removal on.

=============================  ===================  ===================
Figure                         R9                   R10
=============================  ===================  ===================
core_clk mean arrival (slow)   643.3 ps             501.5 ps
core_clk skew, balance's view  126.0 ps             32.8 ps
axi_clk skew, balance's view   54.4 ps              16.6 ps
Unit gate clock arrivals       340 to 460 ps        275 to 422 ps
Setup WNS                      -21.9 ps             -6.9 ps
Failing setup endpoints        314                  29
Setup TNS                      -2.1 ns              -0.1 ns
Hold WNS (fast)                -92.4 ps             -68.9 ps
Failing hold endpoints (fast)  4,186                2,674
Repair moves (resized, VT)     2,894 (2,430), 821   1,643 (1,501), 445
                               buffers              buffers
Cells without taps             141,318              138,344
SLVT share                     26.3%                26.1%
Stage runtime                  30 min 39 s          26 min 1 s
=============================  ===================  ===================

Every failing setup endpoint is a register input. The unit gates and the
other clock gates meet setup after the repair.

2. Global routing
=================

Global routing took 21 min 16 s and found no overflow. The following
table gives each layer's usage after the final pass.

=====  ==========  ========  ======
Layer  Resource    Demand    Usage
=====  ==========  ========  ======
M2     853,168     433,578   50.82%
M3     1,332,851   672,443   50.45%
M4     1,336,104   464,148   34.74%
M5     1,306,624   360,746   27.61%
M6     959,652     127,568   13.29%
M7     972,868     33,344    3.43%
=====  ==========  ========  ======

The slew repair buffered 33 nets (73 buffers), the copies' enable and scan
enable nets among them. The setup repair on the global-route estimate
(removal off) went from -74.3 to -14.9 ps, and with the removal on setup
is met at both corners:

.. code-block:: text

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |  -74.294 |   -32987.0 |   -55483.5 |   3287 | u_vc_alloc/g_port\[9\].g_claimant\[4\].input_number\[
    final |       8 |    2211 |      483 |      2 |    61 |    +0.2% |  -14.879 |   -15409.3 |     -209.6 |     61 | u_input_zn/u_queue/va_request$_DFF_P_/D
   [INFO RSZ-0051] Resized 2211 instances: 295 up, 0 up match, 0 down, 1916 VT
   Repair: slow corner, setup 5.0 ps, hold -76.5 ps
   Repair: fast corner, setup 219.0 ps, hold -64.6 ps

The database holds 138,894 standard cells without taps (18,925 um2), and
27.3% of them are SLVT, which leaves 0.7 points of the specification's 28%
to the final revision. The repairs took 1,672, 1,501 and 1,916 cells to
SLVT at placement, after the tree and after global routing.

.. image:: route_r10.png

The picture shows the cell density after global routing (macros orange).

A trial of the hold repair alone on R10's tree database (placement
estimate, removal on, margin 14 ps, HB delay cells allowed, 8 threads)
found 9,368 failing endpoints and inserted 107 buffers in its first four
minutes, on 80 of them:

.. code-block:: text

   [INFO RSZ-0046] Found 9368 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% | -68.896 | -36068.719 | u_core_reset_sync.stage1$_DFF_PN0_/RESETN
          30 |       0 |      28 |            0 |    +0.0% | -40.272 | -35144.164 | u_input_xn/launch_word[11]$_SDFF_PN0_/SI
          80 |       0 |     107 |            0 |    +0.1% | -35.645 | -33441.469 | u_input_xn/launch_word[21]$_SDFF_PN0_/SI

At that rate the repair would take about eight hours, so it was stopped. Most of
the endpoints are scan inputs, which the global-route stage delays in one
pass before its hold repair (``flow/scan_hold.tcl``), and how far that
pass brings the count on this tree was not measured.

3. Not done
===========

Hold is not repaired on R10 (-76.5 ps on the global-route estimate), so
detailed routing was not started, and no extraction or sign-off was run.
The skew figures are the balance's own, on the placement estimate, not
sign-off's on extracted parasitics. The SLVT share of 27.3% needs the
repairs to size and buffer before they swap threshold voltage.
