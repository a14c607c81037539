.. ==========================================================================
.. route_r9.rst : load mark RTL through the tree and global routing
.. ==========================================================================

=====================================================
Run R9: the RTL of 34acecf to global routing
=====================================================

Run R9 took the RTL frozen at commit ``34acecf`` from synthesis to global
routing on 8 threads, with setup repair at placement, after the tree and
after global routing. The build was started empty. Against run R8 it has
four changes, each made for a cause that R8 or an earlier stage of R9
showed:

=================================================  ===========================================  ==============================
Change                                             Cause                                        Where
=================================================  ===========================================  ==============================
Route copies opened by a registered load mark      copy against configuration comparison into   ``rtr_config``, input units
                                                   the unit gates, -324.0 ps after R8's tree
Placement setup margin 40 ps                       R8 lost 92 ps on 4,488 register endpoints    ``flow/config.mk``
                                                   to the tree after meeting 980 ps at zero
Delay chains at early ungated registers            R9's root balance left them 113 ps early     ``flow/cts.tcl``
Clock reconvergence pessimism removal off for      42 s a timing update with it on, 0.2 s off   ``flow/cts.tcl``,
the tree's and global routing's repairs                                                         ``flow/grt.tcl``
=================================================  ===========================================  ==============================

1. Synthesis and placement
==========================

The load mark takes the comparison of each unit's route copy with the
configuration out of the unit gates' enables (specification, section 3.4).
It synthesizes to 134,860 cells and 19,348 um2 with the macros, against
134,510 cells and 19,370 um2 at ``182bd83`` (run R7). The bench passed 16
of 16 runs, coverage and mutants (26 of 30, 17 of 20 in control) as
before. With the mark taken off the copy gate, the new ``copy_current``
assertion stopped eleven of the sixteen bench runs:

.. code-block:: text

   %Error: rtr_input_unit.sv:156: Assertion failed in tb_denmark_rtr.dut.u_input_xp.copy_current: 'assert' failed.

Placement met 980 ps on every path group after its repair. At the 40 ps
margin the repair ended at +25.6 ps, with 65 endpoints inside the margin:

.. code-block:: text

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |  -48.377 |   -10735.8 |   -12353.7 |   3995 | u_vc_alloc/g_port\[9\].claimed\[4\]$_SDFF_PN0_/D
    final |       0 |    1717 |       48 |      0 |    11 |    +0.0% |   25.613 |   -10211.6 |        0.0 |     65 | u_vc_alloc/g_port\[7\].claimed\[6\]$_SDFF_PN0_/D
   Repair: placement setup repair in 61 s

The placed database holds 134,967 standard cells without taps and 18,142
um2, 25.6% of them SLVT. That is 417 more than run R7a and 3,375 more than
the previous freeze (run T10a), against the rule that the RTL round add
none.

2. Tree
=======

2.1 First tree, before the ungated register chains
--------------------------------------------------

The tree stage was first run without its setup repair, to read the
database. Its root balance drifted from a mean of 562 ps in its first pass
to 663 ps in its sixth and ended with 126 ps of skew in its own view:

.. code-block:: text

   Clock: core_clk pass 1 flow/slow   mean 562.0 ps, skew 195.2 ps (-48.9 to +146.3)
   Clock: core_clk pass 6 flow/slow   mean 662.8 ps, skew 126.0 ps (-7.3 to +118.7)
   Clock: core_clk pass 6 worst error 96.7 ps on u_input_bp/sender_ready$_DFF_P_/CLK, chain of 8

Every register's clock arrival was read on that database (slow corner,
flow's estimate, late derate). The gated registers arrive at 670.2 to
717.7 ps (47.5 ps apart), but nine of the 25 ungated registers, the
sender-state and input flops of the east link input units (A, B+, B-, C)
and of X-, arrive at 579.9 to 656.6 ps. They are port registers, and
their paths into the queues failed hold by up to 97 ps.

The load mark did what it was for. The input units' gates now fail only
on the reset synchronizer's output (worst -77.8 ps, ``u_input_bp``), and
the worst unit gate enable is that of the VC allocator:

=============================  =========  ==========  ==========
Endpoint                       Endpoints  Worst (ps)  TNS (ns)
=============================  =========  ==========  ==========
unit gate enables              6          -177.5      -0.5
other clock gate enables       381        -163.8      -17.9
register inputs                4,269      -73.4       -108.5
=============================  =========  ==========  ==========

The VC allocator's unit gate is clocked at 403 ps behind 14 delay buffers
at the root, and its enable starts at a switch request register clocked at
691.5 ps below two gates. The path reads:

.. code-block:: text

   691.5 ^ u_input_a/u_queue/sa_pick[4]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   808.5 ^ u_input_a/u_queue/sa_pick[4]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
  1104.0 v place29445/Y (BUFx5_ASAP7_75t_L)
  1228.2 v u_vc_alloc/_24955_/Y (AO22x1_ASAP7_75t_R)
  1482.1 v u_vc_alloc/u_unit_gate.u_icg/ENA (ICGx1_ASAP7_75t_R)
  1386.0 ^ u_vc_alloc/u_unit_gate.u_icg/CLK (ICGx1_ASAP7_75t_R)
     9.2 1365.8   clock reconvergence pessimism
   -61.3 1304.6   library setup time
  -177.5   slack (VIOLATED)

The tree's insertion delay of about 690 ps is itself a cause of the
register misses. With the constraints' 5% derate on both clock paths, each
path between units pays about 5% of the two clock paths below their common
point, some 45 ps on the path above, which placement with ideal clocks
cannot see.

2.2 Tree with the register chains and the repair
------------------------------------------------

The new pass gives each early ungated register a delay chain at its clock
pin and leaves every other branch where it is:

.. code-block:: text

   Clock: ungated registers pass 1, 543.9 to 653.9 ps against the mean 643.3 ps, 19 delay buffers added
   Clock: ungated registers pass 2, 607.6 to 653.9 ps against the mean 643.3 ps, 3 delay buffers added
   Clock: ungated registers pass 3, 622.8 to 653.9 ps against the mean 643.3 ps, 1 delay buffers added

(the balance's own measure, without derates). With the pass's second
reading fixed (a stale vertex had stopped it), the stage ran to its end.
The ungated registers then arrive at 643.4 to 675.6 ps on the derated
reading, inside the gated registers' range.

The stage's setup repair first ran as in run R8 and had not printed its
second progress line after 13 minutes. A sample of its stack showed it in
required-time searches, and a session on the same database measured the
cost of a timing update after one resized cell:

.. code-block:: text

   BENCH first full                    101.4 s
   BENCH change + wns                   42.3 s
   BENCH crpr off first                  4.0 s
   BENCH crpr off change + tns           0.2 s

With clock reconvergence pessimism removal off, the worst setup path loses
its 9.2 ps credit (-186.8 against -177.5 ps) and the worst hold path 25 ps
(-122.1 against -97.2 ps), so a repair with it off repairs slightly more
than sign-off needs and never less. The flow now turns it off for the
repairs of the tree stage and of global routing, and on again for their
reports. The tree stage then took 30 min 39 s in all on 8 threads:

.. code-block:: text

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -186.333 |   -67981.1 |  -208341.2 |   5702 | u_vc_alloc/u_unit_gate.u_icg/ENA
    final |       4 |    2894 |      821 |      5 |   104 |    +0.4% |  -41.847 |   -21893.2 |   -11818.7 |   1140 | u_input_yp/u_queue/va_request_copy$_DFF_P_/D
   [INFO RSZ-0051] Resized 2894 instances: 464 up, 0 up match, 0 down, 2430 VT
   worst slack max -21.95
   worst slack min -92.39

The following table compares the tree stage's database with run R8's, both
at slow on the flow's estimate with propagated clocks and the removal on.

=============================  ===================  ===================
Figure                         R8 (no repair)       R9 (repaired)
=============================  ===================  ===================
Setup WNS                      -324.0 ps            -21.9 ps
Failing setup endpoints        4,904                314
Setup TNS                      -167.4 ns            -2.1 ns
Unit gate enables, worst       -324.0 ps            -6.4 ps
Other gate enables, worst      -153.8 ps            -8.2 ps
Hold WNS (fast)                --                   -92.4 ps
Failing hold endpoints (fast)  --                   4,186
Cells without taps             --                   141,318, 26.3% SLVT
=============================  ===================  ===================

3. Global routing
=================

Global routing found no overflow (M2 49.8%, M3 49.3%). On its estimate
the setup repair, again without the pessimism removal, went from -86.8 to
-38.5 ps with 610 endpoints left:

.. code-block:: text

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |  -86.812 |   -55332.7 |   -80896.0 |   3886 | u_vc_alloc/g_port\[9\].claimed\[4\]$_SDFF_PN0_/D
    final |       8 |    3363 |      821 |     18 |   172 |    +0.4% |  -38.494 |   -21312.2 |    -4988.5 |    610 | u_vc_alloc/g_port\[7\].claimed\[6\]$_SDFF_PN0_/D
   [INFO RSZ-0051] Resized 3363 instances: 649 up, 0 up match, 0 down, 2714 VT

The stage's first run kept the removal off for hold as well. Its scan
input pass then delayed every one of the 16,892 scan inputs, and the hold
repair still found 18,486 failing endpoints, because a shift path between
neighbouring flops pays the derate of the clock path that both share (some
600 ps). That run was stopped, and hold now keeps the removal. The second
run delayed 9,308 scan inputs and found 1,544 hold endpoints, but every
buffer that the hold repair inserts is followed by an incremental global
route and a timing update with the removal on (about 50 s each). After
65 minutes it had not reported its first pass, and it was stopped, so R9
saved no global-route database. The setup figures above are the repair's
own, without the removal.

4. Not done
===========

No detailed routing, extraction or sign-off was run on R9, and its global
routing stage did not finish its hold repair. The tree of run C6 replaced
R9's in the flow, and run R10 continued on it. The tree's skew was not measured against the specification's
limit on extracted parasitics. The SLVT share (26.3% after the tree) leaves
little of the specification's 28% to the final revision's swaps.
