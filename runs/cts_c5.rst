.. ==========================================================================
.. cts_c5.rst : fine delay steps, bounded leaf nets and macro chains
.. ==========================================================================

=================================================
Run C5: fine delay steps and bounded leaf nets
=================================================

Run C5 took run R8's placement (RTL of commit ``182bd83``, flow of commit
``db10049``) through the tree stage alone, on 4 threads, twice. Trial 1
used the flow of commit ``f7cb1b0`` and was stopped in the stage's setup
repair, so it left no database. Trial 2 used the flow of this record's
commit and ran with ``SETUP_REPAIR_PASSES=0`` on the command line, as run
C4's flow had it. Nothing was routed or extracted.

1. Cause
========

Run C4's unit subtrees kept 36 to 40 ps of spread after their own balance.
Its tree database shows why. Below the unit gates the latency from a
register gate's clock pin to its registers runs from 90 to 150 ps, and
the late gates are those whose registers are scattered: the queue control
gate of ``u_input_xp`` (103 registers over 150 um) took 146 ps, its slot
gates 93 ps. Such a gate sits early in its subtree and needs one chain
buffer, but a whole BUFx4 (28 to 30 ps at the slow corner, 16 ps at the
fast) overshot the 30 ps window at one corner or the other, so the balance
left it where it was:

.. code-block:: text

   offset  registers   leaf nets  latency  chain  span     gate
   -23.1   [-25.5 -16.4]  8       146.3    0      149.5    u_input_xp/u_queue/u_control_gate
   -19.8   [-24.0 -11.6]  8       150.5    0      192.4    u_input_xp/u_launch_gate
    +9.8   [ +8.4 +11.1]  2       101.2    0       50.2    u_input_xp/u_queue/g_queue[2].u_queue_gate

The scattered registers come from the tree builder, which clusters sinks
only on nets of over 200 of them. Every gated net of this block is
smaller, so the builder halves the gate's region down to 15 sinks, and
C4's tree had 62 leaf nets over 40 um and 13 over 80 um (up to 267 um,
half perimeter with the leaf buffer). ``CTS_CLUSTER_DIAMETER`` and
``CTS_CLUSTER_SIZE`` act only above that threshold and were left unset.

The macro taps had one tree buffer within 40 um to choose from and no
chain, and the 1.2 ps a micron taken for the wire was fitted to 0.12 ps a
micron on the root tree's gates of this run.

2. Fix
======

All changes are in ``flow/cts.tcl``:

* A delay chain is built of BUFx6f (LVT) and ends in one of twelve LVT
  and RVT buffers of 20.5 to 38.8 ps at the slow corner (10.7 to 19.3 ps
  at the fast), so a chain takes steps of 1 to 4 ps. RVT buffers slow
  down more from the fast to the slow corner, which also lets a branch fit
  both corners. The balance measures each master on the chains of earlier
  passes.
* Leaf nets over 40 um are split before the balance: each leaf buffer's
  registers are halved until every part spans at most 40 um, and each part
  gets a copy of the leaf buffer at its centre on the same input, so no
  register changes its depth.
* Windows of 10, 18 and 28 ps at the three levels (16, 30 and 36 ps
  before). Trial 2 ran 5, 8 and 6 passes (3, 6 and 6 in trial 1) and up
  to 8 chain buffers at the root level.
* Macro gates take a chain of up to three delay buffers at the gate, the
  tree buffer is sought within 40, 80 and 160 um, and the wire's delay a
  micron is fitted on the root tree's gates.
* ``axi_clk`` branches may take a net of the copied path within 200 um
  (80 um before).

3. Result
=========

The balance of trial 2 read as follows at the end of each level:

.. code-block:: text

   Clock: 58 leaf nets over 40.0 um split, 121 leaf buffers added
   Clock: 810 subtrees pass 5 flow/slow   mean 570.2 ps, skew 22.8 ps (-6.2 to +16.6) on u_output_a/out_clk
   Clock: 14 subtrees pass 8 flow/slow   mean 569.0 ps, skew 27.4 ps (+2.9 to +30.3) on u_input_xn/u_bypass_gate.clk
   Clock: core_clk pass 6 flow/slow   mean 603.2 ps, skew 46.4 ps (-8.3 to +38.1)
   Clock: core_clk pass 6 flow/fast   mean 373.3 ps, skew 33.0 ps (-2.5 to +30.5)
   Clock: core_clk pass 6 worst error 16.5 ps on u_input_zn/ir_valid$_SDFF_PN0_/CLK, chain of 8
   Clock: axi_clk pass 3 flow/slow   mean 589.8 ps, skew 34.0 ps (-15.6 to +18.4)
   Clock: mean arrival core_clk 587.9 ps, axi_clk 579.7 ps at the slow corner

The following table compares run C4 with both trials. The tree figures
are timed on the stage's database with the flow's estimate and nominal
derates, and the extracted skew is run C4's estimate (R6's leaf errors,
scaled by 1.3, median of 400 draws). Trial 1's figures are the balance's
own from its log, which samples eight registers a gate and every
sixteenth for the means: on trial 2 they read 46.4 ps of skew and a gap
of +8.2 ps. Its setup WNS is that at the start of the stage's repair.

==============================  ==================  =================  ==================
Figure                          C4                  C5, trial 1        C5, trial 2
==============================  ==================  =================  ==================
core_clk skew, slow             55.9 ps             44.2 ps            46.9 ps
core_clk skew, fast             47.5 ps             32.3 ps            34.5 ps
core_clk skew, slow, extracted  67.4 ps             --                 57.6 ps
axi_clk skew, slow              34.6 ps             291.6 ps           34.9 ps
axi_clk skew, fast              26.3 ps             199.2 ps           17.2 ps
Mean gap, slow                  +11.3 ps            -0.6 ps            +13.5 ps
Mean gap, fast                  +3.7 ps             --                 +7.9 ps
Clock buffers, all levels       3,915               --                 4,377
Delay buffers of the balance    398                 --                 807
Macro lead                      11.7 to 128.7 ps    -74.3 to 77.4 ps   26.6 to 76.5 ps
Setup WNS after the tree        -252.9 ps           -325.2 ps          -326.8 ps
Hold WNS after the tree         -113.1 ps           --                 -106.9 ps
Unit gate check                 pass, 17,759 cells  --                 pass, 17,748 cells
Stage runtime                   29:32, 4 threads    stopped            53:31, 4 threads
==============================  ==================  =================  ==================

``axi_clk`` skew (34.9 and 17.2 ps) and the mean gap (+13.5 and +7.9 ps)
stay within the project's clock check (5% of the period, 49 ps, and
30 ps) at both corners.

The target is not met. Trial 2 ends at 46.9 ps at slow in the stage's
view, against about 38 ps aimed at, and the extracted estimate of 57.6 ps
lies above the limit of 49 ps. The unit subtrees came down from 28 to
37 ps (C4) to 19 to 31 ps in the link input and injection units, and the
longest leaf net from 267 to 94 um (24 leaf nets over 40 um, one over
80 um). The spread is now set by three ungated registers near the root,
which stay early behind eight chain buffers, the longest chain allowed:

.. code-block:: text

   -29.3 ps  u_input_zn/sender_ready$_DFF_P_/CLK  clock_delay_1621_net
   -28.9 ps  u_input_zn/ir_valid$_SDFF_PN0_/CLK   clock_delay_1586_net
   -27.4 ps  u_inj/sender_ready$_DFF_P_/CLK       clock_delay_1601_net
   -19.3 ps  u_input_zp/sender_ready$_DFF_P_/CLK  clock_delay_1553_net
   +17.6 ps  u_inj/launch_word[16]$_SDFF_PN0_/CLK clock_delay_584_net

Without the first three the range is 36.9 ps. Trial 1's root balance
ended 2.2 ps lower with fewer passes, so the extra passes of trial 2 did
not help at the root.

The windows of levels 1 and 2 were not reached either. Level 1 ended at
22.8 ps on ``u_output_a/out_clk`` and moved 190 to 210 registers in each
of its passes, and level 2 at 27.4 ps, moving 19 to 200 branches a pass.
Each chain buffer loads the net it hangs on (BUFx6f has 1.16 fF of input
against 0.53 fF of BUFx4), which moves that net's other branches, so the
passes trade moves without settling. The leaf split makes level 1 harder
at first: a copied leaf buffer far from its input's driver adds wire to
the whole input net, and ``u_output_xp/out_clk`` started level 1 with
36.4 ps of internal spread.

The unit gate check, run as ``make cts-check``'s recipe on trial 2's
database (the make target would have rebuilt the stage, since its stamp
differs from the command line's ``SETUP_REPAIR_PASSES=0``), passes, and
fails on the planted wrong move:

.. code-block:: text

   PASS: 17748 gates and registers below their own gates, 17649 of them below a unit gate
   Fault wrong_unit applied: u_config/g_counter\[0\].u_clock_gate.u_icg moved to clknet_2_0_0_u_inj\/g_entry\[0\].u_entry_gate.clk
   FAIL: 36 gates or registers left their unit gate's branch

Trial 1 tapped two map gates on copied leaf buffers of the root tree,
50 um away and 71 to 74 ps after the registers' mean, and left the AXI
reset synchronizer's flop 285 ps early, since no late net of the copied
path lay within 80 um. Trial 2's wider reaches fixed both.

The tree stage's setup repair on this placement starts from -325.2 ps
with 5,181 failing endpoints (worst on ``u_input_xn/u_unit_gate``'s
enable) and had not finished its first iteration after 15 minutes on 4
threads, so trial 1 was stopped there.

4. Open points
==============

* ``core_clk`` still misses 49 ps in the extracted estimate (57.6 ps). The
  ungated registers near the root (``sender_ready``, ``ir_valid``) need a
  net of their own later in the root tree, or a wider reach than 40 um,
  rather than longer chains.
* Levels 1 and 2 do not settle. A chain base with less input load (BUFx3,
  0.61 fF) and a tolerance that grows with the passes may let them reach
  their windows. Neither was tried.
* The extracted estimate draws R6's leaf errors regardless of leaf
  length, so it gives the split no credit for the shorter leaf nets.
* The setup repair of the tree stage did not finish on this placement
  (trial 1), and trial 2's slack is that before repair.
* ``make clock-spread`` needs sign-off's SPEF and was not run. The leaf
  spread above comes from the flow's estimate on trial 2's database.
