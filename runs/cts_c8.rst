.. ==========================================================================
.. cts_c8.rst : chain trims at the tree stage
.. ==========================================================================

=============================================================
Run C8: chain trims between the tree stage's repairs
=============================================================

Run C8 took run R15's detailed placement (RTL of commit ``fb91ff8``)
through the tree stage alone, on 8 threads, with the flow of commit
``1164e7d`` and ``CTS_TRIM_PASSES=3`` (ORFS's ``do-cts`` in a worktree
whose build folder held R15's placement). ``flow/cts.tcl`` then runs
``trim_chains`` of ``eco/clock_chains.tcl`` between its setup and hold
repair, on the placement estimate: delay buffers come off the ends of the
branch balance's chains where a branch's launch side fails setup against
its capture side, or where its registers lie above 5% of the period less
4 ps over the earliest flop, with launch-side hold allowed down to
-30 ps for the hold repair after it (section 2 of run record R15 round 1
gives the rule). The flow keeps ``CTS_TRIM_PASSES = 0``, with which run
R15 was built. Nothing of C8 was routed or extracted.

1. Trims
========

.. code-block:: text

   Clock trim pass 1: core_clk flops arrive from 551.2 to 627.9 ps at slow (late derate), trims aim below 596.2 ps
   Clock trim pass 1, 146 chains: setup -98.2 ps at slow, 3327 endpoints failing, TNS -92.9 ns; hold -63.0 ps at fast, -107.4 ps at slow
   Clock trim pass 2, 52 chains: setup -98.2 ps at slow, 3294 endpoints failing, TNS -92.1 ns; hold -62.5 ps at fast, -107.4 ps at slow
   Clock trim pass 3: core_clk flops arrive from 540.1 to 628.4 ps at slow (late derate), trims aim below 585.1 ps
   Clock trim pass 3, 141 chains: setup -98.2 ps at slow, 3323 endpoints failing, TNS -91.7 ns; hold -62.5 ps at fast, -107.4 ps at slow
   Clock: 346 delay buffers trimmed

The trimmed buffers, found as the delay buffers of R15's tree database
that C8's lacks (346, the same count as the log's) and placed on R15's
(``flow/change_map.tcl`` and ``change_map.py``, 2 um tiles):

.. image:: cts_c8_trims.png
   :width: 60%

They lie along the edges of the block, where the input units stand, and
few in the centre.

Hold before the trims was already short (the scan and port inputs are
delayed only after them), so the pass floor was the hold before. No unit
gate's chain was trimmed; most trims took the one buffer ahead of a leaf
gate with 10 registers. The latest flop stayed at 628 ps and the earliest
fell by 11 ps, so the spread on the timer grew from 76.7 ps before the
first pass to 88.3 ps before the third.
The setup repair before the trims ended at -107.8 ps, as in R15, and the
hold repair after them inserted 174 buffers (R15: 130) and ended at
+14.0 ps.

2. Result
=========

``make path-groups PATHS_STAGE=4_cts`` on each tree database (placement
estimate, slow corner):

==========================================  =====================  =====================
Group                                       R15                    C8
==========================================  =====================  =====================
loops (through the allocators)              3,647, -104.9 ps,      3,589, -104.9 ps,
                                            -110.9 ns              -108.9 ns
clock-gate enables                          441, -86.2 ps,         75, -45.9 ps,
                                            -11.7 ns               -1.3 ns
other core_clk endpoints                    990, -74.8 ps,         415, -54.2 ps,
                                            -22.2 ns               -8.6 ns
all groups, total negative slack            -144.8 ns              -118.8 ns
==========================================  =====================  =====================

The trims clear most failing gate enables and other core_clk endpoints
and take 26.0 ns off the total, but the worst path is the same VA loop
path in both (``u_input_yn/u_queue/va_vc[4]`` to
``u_input_c/u_queue/va_port_request_copy[1]``, -104.9 ps): the loops
group fails on both sides of the unit branches, and no trim helps it.

3. Not done
===========

Global and detailed routing of C8 have not run, so the trims' effect on
the extracted skew (own clock tree check) and on sign-off is not known;
the timer's spread grew at the tree stage. The flow's default stays 0
until a full run has taken the trims to sign-off.
