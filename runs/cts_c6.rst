.. ==========================================================================
.. cts_c6.rst : shallow gated subtrees without the builder's delay buffers
.. ==========================================================================

=======================================================
Run C6: shallow gated subtrees and register gate copies
=======================================================

Run C6 took run R9's placement (RTL of commit ``34acecf``, flow of commit
``46458fa``) through the tree stage alone, on 4 threads, five times. Every
trial ran with ``SETUP_REPAIR_PASSES=0`` on the command line, so its
slack is that of the tree before repair. Trial 5 used the flow of this
record's commit. The reference is run R9's tree database without repair.
Nothing was routed or extracted.

All figures were timed on each stage database in one session with both
corners, the flow's placement estimate (clock wires at M5) and the SDC of
the stage. Mean insertion delay is quoted with the SDC's 5% derates, as
the setup checks see it. Skew is the range of the late arrival over every
register without derates, as the project's clock check reads it, and is
given with the derates as well.

1. Cause
========

The clock path of R9's registers below a unit gate and a register gate
splits as the following table shows (every fourth register, slow corner,
SDC derates, mean 692.9 ps):

==============================================  ========  =====
Segment                                         Delay     Cells
==============================================  ========  =====
Port and its repair buffers                     92.0 ps   1.4
Root tree buffers                               124.8 ps  2.6
Tree builder's delay buffers above the unit     147.6 ps  4.9
Balance chains above the unit gate              42.1 ps   2.0
Unit gate (ICGx1, RVT)                          37.0 ps   1
Unit gate's tree                                91.0 ps   2.6
Tree builder's delay buffers below the unit     35.2 ps   1.1
Balance chains below the unit gate              9.3 ps    0.3
Register gate (ICGx1, RVT)                      41.8 ps   1
Register gate's tree                            69.9 ps   2.0
==============================================  ========  =====

The tree builder's own latency balance pads every gated subtree up to the
deepest one, in BUFx24 steps of 23 ps at one corner. It gave 183 ps of
the 693 ps. The branch balance of ``flow/cts.tcl`` then aimed at the mean
of its first pass with chains that can only add delay, and each window
ended at the latest branch without a chain, so the root level rose from
562 ps in pass 1 to 663 ps in pass 6. The registers of the ungated root
branch sat behind ten such delay buffers as well.

An enable path of a gate runs from registers at the leaves to the gate's
own clock pin, so it loses the whole depth below the gate. The unit gates
were clocked at 376 to 480 ps and their registers at about 692 ps. Of the
284 ps below a unit gate, 35 ps were the builder's delay buffers and
112 ps the register gate and its tree, and even a register gate of ten
flops got two BUFx24 levels from the builder.

2. Fix
======

The changes are in ``flow/config.mk``, ``flow/cts_pre.tcl``,
``flow/cts.tcl`` and ``flow/clock_units.tcl``:

* The tree builder runs with ``-no_insertion_delay`` (``CTS_ARGS``), so
  the branch balance alone evens out the subtrees, with its finer chains.
* Every register and unit gate is sized from ICGx1 (RVT) to ICGx4 (LVT),
  which has the same clock and enable pin capacitance.
* The flops of each register gate below a unit gate are split into
  clusters of at most 24 within 35 um. The gate is moved to the centre of
  the first and a copy of it, on the same clock, enable and scan enable
  nets, to the centre of each other one. Each gate drives its cluster
  directly, and the builder's buffers below it are taken out after the
  tree. A copy is sized from ICGx1 to ICGx5 by its number of flops, so
  that it takes 39 to 50 ps at the slow corner. A copy shares the enable
  net of its original, so every register keeps its own gate and unit gate.
* The unit gates and the register gates on the root branch keep the
  builder's tree.
* The balance offers a gate's own output net for chains, since a gate
  without a tree has no other net in its subtree. The root level takes
  chains of up to 16 buffers.
* The second macro tap keeps the tree net of the first and changes only
  its chain, of up to six buffers.
* The ungated registers' section updates timing before each pass (its
  second pass stopped on stale arrivals in trial 1), rounds its counts to
  whole buffers and takes buffers out of the chain of a late register.

3. Result
=========

The five trials changed the following, each on the figures of the one
before:

=====  ============================================================  ==============================================
Trial  Change                                                        Outcome
=====  ============================================================  ==============================================
1      Builder's delay buffers off, gates sized to ICGx4 (LVT)       Sampled mean 460 ps before the balance (R9
                                                                     541 ps), 612 ps after; stopped in the ungated
                                                                     registers' section
2      Every register and unit gate split and driven directly        Mean 472 ps; 404 unit gates in all, their
       (16 flops in 30 um, 6 gates in 40 um)                         enables -290.6 ps on 385 endpoints
3      Unit gates keep their trees; 24 flops in 35 um; the second    Mean 551 ps, skew 43.6 ps; macros 70 to 125 ps
       macro tap keeps its net                                       early
4      Root branch gates keep their trees; copies sized by flops;    Mean 538 ps, skew 42.1 ps, fast 36.7 ps
       macro chains of up to six
5      Late ungated registers lose chain buffers                     Skew 36.6 ps, fast 39.2 ps
=====  ============================================================  ==============================================

In trial 2 the enable net of each unit gate reached up to 37 gates spread
over the unit. The OR5x1 that drives the enable of ``u_input_xn`` took
379 ps and its wire 89 ps:

.. code-block:: text

  121.4  998.7 ^ u_input_xn/_2120_/Y (INVx1_ASAP7_75t_R)
   51.3 1050.0 ^ u_input_xn/_2143_/Y (OR2x2_ASAP7_75t_SL)
  379.0 1428.9 ^ u_input_xn/_2144_/Y (OR5x1_ASAP7_75t_SL)
   88.5 1517.4 ^ u_input_xn_u_unit_gate_u_icg_copy_14/ENA (ICGx4_ASAP7_75t_L)
       -290.6   slack (VIOLATED)

The register gates' copies load their own enable nets less: in trial 5 a
copy of ``u_input_xp/u_queue/u_control_gate`` fails by up to 16.5 ps more
than its original (-84.6 against -68.1 ps). Trial 2 also tapped macro gates anew after the balance
onto upper tree nets, with up to 93 um of wire, and the registers below
those nets ended 26 ps later than the balance had left them. In trial 3
the register gates on the root branch, driven directly, sat about 130 ps
above the unit subtrees' registers and took chains of up to sixteen
buffers, which left the fast corner 42.1 ps wide in the balance's view.
A chain of BUFx6f (LVT) takes 0.52 of its slow delay at the fast corner,
the clock tree about 0.63.

The balance of trial 5 read as follows at the end of each level:

.. code-block:: text

   Clock: 777 register gates below the unit gates, 584 copies added
   Clock: 4692 buffers below the register gates removed
   Clock: 1394 subtrees pass 5 flow/slow   mean 451.4 ps, skew 24.6 ps (-1.4 to +23.1) on u_output_c/out_clk
   Clock: 14 subtrees pass 8 flow/slow   mean 494.1 ps, skew 28.1 ps (+9.7 to +37.8) on u_input_zn/u_bypass_gate.clk
   Clock: core_clk pass 6 flow/slow   mean 511.9 ps, skew 32.8 ps (+3.5 to +36.3)
   Clock: core_clk pass 6 flow/fast   mean 333.6 ps, skew 36.7 ps (-8.1 to +28.7)
   Clock: axi_clk pass 3 flow/slow   mean 498.1 ps, skew 16.6 ps (-29.0 to -12.3)
   Clock: ungated registers pass 1, 491.3 to 518.5 ps against the mean 501.5 ps, 0 delay buffers added, 10 taken out
   Clock: mean arrival core_clk 501.5 ps, axi_clk 489.9 ps at the slow corner

The following table compares run R9's tree with trials 3 to 5 of run C6.
Endpoint classes are those of the tree class script, with the unit gate
class widened to the unit gates' copies.

================================  ================  ================  ================  ================
Figure                            R9 (reference)    C6, trial 3       C6, trial 4       C6, trial 5
================================  ================  ================  ================  ================
core_clk mean, slow, SDC derates  692.5 ps          550.6 ps          538.2 ps          538.2 ps
core_clk mean, slow, nominal      659.6 ps          524.4 ps          512.6 ps          512.5 ps
core_clk skew, slow               131.2 ps          43.6 ps           42.1 ps           36.6 ps
core_clk skew, fast               85.4 ps           39.4 ps           36.7 ps           39.2 ps
core_clk skew, slow, SDC derates  137.8 ps          45.7 ps           44.2 ps           38.4 ps
axi_clk skew, slow                54.7 ps           17.9 ps           15.0 ps           15.0 ps
axi_clk skew, fast                22.9 ps           13.5 ps           11.3 ps           11.3 ps
Mean gap (axi less core), slow    -21.9 ps          -13.4 ps          -11.9 ps          -11.9 ps
Mean gap (axi less core), fast    -9.7 ps           -17.8 ps          -19.0 ps          -19.0 ps
Unit gate clock arrivals, ps      376.0 to 479.6    321.9 to 445.2    303.5 to 436.2    303.5 to 436.2
Unit gate enables failing         6                 3                 2                 2
Unit gate enables WNS, TNS        -177.5, -0.46 ns  -87.7, -0.10 ns   -96.7, -0.10 ns   -96.7, -0.10 ns
Other gate enables failing        381               140               104               104
Other gate enables WNS, TNS       -163.8, -17.9 ns  -119.4, -7.8 ns   -137.1, -8.0 ns   -137.1, -8.0 ns
Register endpoints failing        4,269             2,566             1,898             1,894
Register endpoints WNS, TNS       -73.4, -108.5 ns  -51.2, -39.6 ns   -38.5, -19.3 ns   -38.5, -19.3 ns
Hold failing endpoints, fast      4,216             2,989             2,739             2,735
Hold failing endpoints, slow      2,437             1,511             1,268             1,263
Clock buffers, core_clk, all      4,268             3,127             1,899             1,890
Clock gates, core_clk             847               1,552             1,431             1,431
Max slew violations               0                 422               400               400
Macro lead                        22.1 to 111.2 ps  70.4 to 124.6 ps  62.6 to 160.0 ps  62.6 to 160.0 ps
Stage runtime                     16:54, 8 threads  18:21, 4 threads  24:29, 4 threads  26:02, 4 threads
================================  ================  ================  ================  ================

WNS and TNS are in ps and ns. Buffer counts take in every level below
both gates, the delay chains and the axi_clk copy's buffers apart, and the
clock gates count the macro gates. The macro leads are the stage's own
figures against its sampled mean.

The clock path of the registers below two gates splits as the following
table shows, against R9's from section 1 (every fourth register, slow
corner, SDC derates):

==============================================  ==================  ==================
Segment                                         R9                  C6, trial 5
==============================================  ==================  ==================
Port and its repair buffers                     92.0 ps, 1.4 cells  81.3 ps, 1.0 cells
Root tree buffers and leaf copies               124.8 ps, 2.6       218.8 ps, 3.9
Delay buffers and chains above the unit gate    189.7 ps, 6.9       33.6 ps, 1.2
Unit gate                                       37.0 ps             34.3 ps
Unit gate's tree                                91.0 ps, 2.6        113.3 ps, 3.1
Delay buffers and chains below the unit gate    44.5 ps, 1.5        12.6 ps, 0.4
Register gate                                   41.8 ps             43.3 ps
Register gate's tree and leaf wire              72.1 ps, 2.0        1.1 ps, none
Mean arrival                                    692.9 ps            538.4 ps
==============================================  ==================  ==================

The root tree now takes 94 ps more than R9's, with 3.9 levels against 2.6,
so part of what the builder's delay buffers had given is back in its own
tree. A register below a unit gate now lies 205 ps below it, against
286 ps.

The mean register insertion delay falls from 692.5 to 538.2 ps at the
slow corner with the SDC's derates, and the unit gates are clocked 102 to
235 ps before their registers, where R9 clocked them 213 to 316 ps before.
The skew over all ``core_clk`` registers is 36.6 ps at slow, inside the
38 ps aimed at, and 39.2 ps at fast. ``axi_clk`` keeps 15.0 and 11.3 ps of
skew and lies 11.9 and 19.0 ps before ``core_clk``'s mean, within the
project's clock check (49 ps and 30 ps). Every class of setup endpoint and
both hold counts are lower than R9's, with 2,378 fewer clock buffers, and
the worst register endpoint moves from -73.4 to -38.5 ps.

The R9 column's setup and hold figures are those of the tree class script
on R9's own SDC. Its clock figures were read again on the reference
database with the placement SDC, which differs from the stage's only in
the port budgets.

The unit gate check passes on trial 5's database and fails on its planted
wrong move:

.. code-block:: text

   PASS: 17749 gates and registers below their own gates, 17649 of them below a unit gate
   Fault wrong_unit applied: u_config/g_counter\[0\].u_clock_gate.u_icg moved to clknet_4_9_0_u_inj\/g_entry\[0\].u_entry_gate.clk
   wrong_unit: caught, FAIL: 18 gates or registers left their unit gate's branch

The copies' enable and scan enable nets break the library's 320 ps slew
limit on 400 pins, all of them gate enables and scan enables of the
copied register gates and the flops beside them, up to 658 ps on
``u_input_xp/u_queue/u_control_gate``'s copies. The global-route stage's
``repair_design`` buffers such nets before its setup repair.

4. Open points
==============

* The fast corner reads 39.2 ps of ``core_clk`` skew and the slow corner
  38.4 ps with the SDC's derates, against 38 ps aimed at. The earliest
  register at the fast corner moved from 319.4 to 316.9 ps when trial 5
  shortened the ungated registers' chains, and the root level's chains of
  up to sixteen buffers still speed up more than the trees at the fast
  corner.
* The root tree took 218.8 ps to the unit gates' chains in trial 5,
  against 124.8 ps in R9, with a level more. Without its latency balance
  the builder puts the 72 root sinks (gates and ungated registers) in one
  tree of three levels over the die, where R9's build gave the 47 gates a
  tree of their own, clustered to 22 sinks in groups of up to 4 within
  56 um, and the 25 registers another. The builder's clustering settings
  for this root tree were not tried.
* The unit subtrees are the builder's trees. In trial 4 they started the
  unit level 54.6 ps wide, and the chains that closed them raised their
  mean by about 30 ps. The unit gates are clocked 102 to 235 ps before
  their registers, and the enable paths from ``u_input_a/u_queue/sa_pick``
  to ``u_vc_alloc``'s unit gate and state gates (790 ps of logic) still
  fail. A tree built for each unit from clusters of its register gates,
  with fewer levels than the builder's, was not tried.
* Unit gate copies near their register gates were tried (trial 2) and
  dropped for their enable load. They would pay only with the enable nets
  buffered, which the tree stage does not do.
* A register gate's copies add pins and wire to its enable and scan
  enable nets, which hold the 400 slew violations above until the
  global-route stage's repair. The tree stage's setup repair would time
  them unbuffered. It was held off in every trial, and its run time on
  this tree was not measured.
* The macro pins lead the register mean by 62.6 to 160.0 ps, against 60 ps.
  The taps' wire and gate delay are modelled low for taps on upper tree
  nets.
* The stage took 26:02 on 4 threads, against 16:54 for R9 on 8.
  The register gate level now balances 1,394 subtrees.
* All figures come from the flow's placement estimate. Nothing was routed
  or extracted, and ``make clock-spread`` needs sign-off's SPEF and was not
  run.
* The tree figures, endpoint classes and buffer counts were read by a
  session script kept outside the repository. Its endpoint classes follow
  the tree class script, with the unit gate class widened to the copies'
  names.
* The stage's content stamp counts ``flow/cts_pre.tcl`` and
  ``flow/cts.tcl`` but not ``flow/clock_units.tcl``, which both source, so
  a change to that file alone does not redo the tree stage.
