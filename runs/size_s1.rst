.. ==========================================================================
.. size_s1.rst : cell count and outline of the RTL after d4b72da
.. ==========================================================================

=====================================================================
Runs S1 and S2: cell count and outline after the RTL of d4b72da
=====================================================================

The RTL frozen at ``d4b72da`` synthesized to 170,009 cells and 23,093 um2
with macros. The size check counted 152,760 cells without buffers and
ties against its 150,000, and the outline for 47% utilization once routed
came to 63,867 um2 against the 53,000 um2 goal. Three approaches were
tried, each measured with the flow's own synthesis: logic rewrites that
keep every register and its next state (run S1), ABC's area script in
place of the speed script (run S2), and the outline's growth factors
measured on the routed run R14. The RTL frozen at ``fb91ff8`` takes the
rewrites that were kept and passes the size check. The die goal is still
missed.

1. Rewrites with unchanged registers (S1)
=========================================

Each module was synthesized alone with the flow's settings and a 980 ps
clock, and its worst paths were timed with OpenSTA at the slow corner
without wires. Every rewrite kept the module's ports and registers, and
each kept rewrite was proven equivalent to ``d4b72da`` register by
register, with the clock gates and RAM macros exposed as ports and one
step per register. Each proof failed on a planted fault. A module's area
moves by 10 to 15 um2 from one synthesis to the next when an unrelated
line changes, so small gains were judged on the mean of four samples.
The following table gives the module figures.

======================  ===========================  ===========================  ============================
Module                  Change                       Area (um2), before to after  Worst path (ps)
======================  ===========================  ===========================  ============================
``rtr_sw_alloc``        input grants from the        529.8 to 348.6               433.5 to 411.2
                        output arbiters, first
                        request after the pointer
                        by masked ORs
``rtr_inj_unit``        FIFO read as a decoded       724.9 to 640.6               770.8 to 693.8
                        entry and one AND-OR a bit
``rtr_config``          register read and fault      574.3 to 538.2               365.5 to 372.5 (counter
                        lookups as AND-ORs, map                                   carry, logic unchanged)
                        data first in the read mux
``rtr_vc_queue``, 8     waiting-mark pairs compared  1,124.4 to 1,106.8           719.4 to 692.0
                        once, keep bits and pick
                        matches ahead of the
                        outcomes
``rtr_vc_alloc``        not kept (below)             3,832.1                      519.7
======================  ===========================  ===========================  ============================

Five rewrites of the VC allocator were proven equivalent. The smallest
took it to 3,553.8 um2 (-7.3%) with a per-port vector of the VCs that
plain requests name, split keep tests and arbiters on the encoded
pointer, but every one lengthened the allocator's paths by 14 to 55 ps,
and the block's worst routed path runs through it, so none was kept.
Tying parts off showed where the allocator's area goes: the 82 turn
selects over the waiting sets with their served inputs take about
1,330 um2, of which ABC's copies of logic on the critical turn loop are
more than half, the keep tests of both decisions about 590 um2, the turn
test of the second decision about 550 um2, the round-robin order about
400 um2 and the contest test about 350 um2. One turn select alone maps to
7 um2. Other forms of the turn select (one priority chain, a doubled
request vector, an index encoder, a kept module of its own) were larger
or slower. In the input queue the flops (1,024), clock gates and kept
selects are 475 of its 1,106 um2, fixed by the pipeline of section 3.3 of
the specification.

A rewrite of the input unit's launch select gained 3.9 um2 per unit alone
and lost 3.6 um2 over ten units in the block, and was reverted. The
switch allocator's rewrite lengthens its path from the queue's switch
request through the credit test into the VC allocator's busy bits from
787.4 to 811.7 ps on the block's synthesized netlist without wires, with
130 ps of slack left. That path is not on the block's worst list, and
its logic is unchanged; its select is mapped as a chain.

2. ABC's area script (S2)
=========================

With ``ABC_AREA = 1`` on the same RTL the flow's synthesis gave 206,683
cells and 26,551 um2 with macros, against 169,667 cells and 23,031 um2
with the speed script. The crossbar went from 802 to 1,830 um2 and the
allocator from 3,790 to 4,390 um2. ABC's area script maps against the
same clock period, and its buffering and sizing steps then add more than
its mapping saves. The speed script stays.

3. Outline growth
=================

The outline is sized from the synthesized area, grown by the placement
and routing growth factors, for 47% once routed. Run R14 measured both on
the RTL of ``d4b72da``:

.. code-block:: text

   floorplan (scanned netlist)     21,315.5 um2  (outline estimate 21,460)
   global placement                22,999.1 um2  +7.2%
   tree                            24,883.8 um2
   global routing                  25,133.1 um2  +9.3% from placement
   utilization after routing       45.28%

The routing growth had been set to 14% from earlier runs, which sized
R14's core 2.1 um too wide on a side. With 9.3% the outline of
``d4b72da`` is 244.08 um square (61,703 um2) in place of 248.40 um
(63,867 um2).

4. Result at fb91ff8
====================

Synthesis of the RTL frozen at ``fb91ff8`` (run R15) gives the following
figures against ``d4b72da``.

=======================  ================  ================
Figure                   ``d4b72da``       ``fb91ff8``
=======================  ================  ================
Synthesized cells        170,009           165,719
Area with macros         23,093 um2        22,684 um2
Size check count         152,760 (fail)    149,260 (pass)
Outline core side        248.40 um         241.92 um
Die                      63,867 um2        60,634 um2
=======================  ================  ================

The size check (``signoff run --only size``) passes against its 150,000
with 740 cells to spare. The die stays 14% over the 53,000 um2 goal.
Meeting it at 47% needs the scanned netlist near 18,100 um2 against
21,113 um2 now. The allocator's waiting sets and turn selects and the
second decision of its winners, which the interface's waiting-set rules
and the allocator's setup need, are most of the 3,336 um2 that the RTL
has gained since ``34acecf``.

5. Not tried
============

Keeping the route of queued flits in the buffer RAM rather than in flops,
fewer scan delay cells (9,008 on R14's tree database, about 640 um2, with
chains reordered by clock arrival after the tree), and sizing the outline
for 48% were not tried. The first changes the pipeline, and the last two
together would take about 5% off the die, short of the goal.
