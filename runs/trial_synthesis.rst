.. ==========================================================================
.. trial_synthesis.rst : first synthesis of the full RTL
.. ==========================================================================

=========================================
Run T1: first synthesis
=========================================

The full RTL at ``NUM_VC`` = 8 was synthesized with the project's flow
(``make synth``, hierarchical Yosys and ABC at 980 ps, SS corner, LVT, RVT
and SLVT cells) at commit ``354054f``. The first attempt with flat
synthesis spent over an hour in one ABC call on the whole block and was
stopped; hierarchical synthesis took 18 minutes.

1. Result
=========

The following table gives the counts from the synthesis report.

===========================================  ==============
Figure                                       Value
===========================================  ==============
Cells (synthesized, macros included)         141,804
Flip-flops                                   18,092
Clock gates (ICG)                            953
Cell area, standard cells                    17,365 um2
Cell area, 13 macros                         2,604 um2
SLVT cells                                   27.2%
===========================================  ==============

The following table lists the largest modules.

=================================  =========  ==========  =============================
Module                             Instances  Cells each  Note
=================================  =========  ==========  =============================
``rtr_vc_queue`` (link inputs)     10         7,700       entry marks and routes in flops
``rtr_vc_alloc``                   1          23,137      82 output-VC arbiters, owner table
``rtr_crossbar``                   1          7,491       11 x 11 x 72 AND-OR
``rtr_inj_unit`` and its queue     1          6,920       two 8-flit FIFOs, map merge
``rtr_config``                     1          4,864       13 counters of 32 bits
``rtr_output_unit``                11         589
``rtr_sw_alloc``                   1          3,244
=================================  =========  ==========  =============================

2. Diagnosis
============

The count is 2.8 times the planned 50,000. Deadlock freedom fixes
``NUM_VC`` at 8, so the size cannot be set by the channel count. Two
modules carry most of the excess. The VC allocator arbitrates each of the
82 output VCs separately and stores each owner's input port and input VC
for the handoff check. Each link input keeps 13 bits of marks and route per
buffer entry (832 flops) and reads the front and next route of all eight
VCs every cycle. Both are structure, not function: one arbiter per output
port grants at most one head per port per cycle, which is all a port can
use, and a busy bit per output VC with a keep flag from the requester
replaces the owner compare.

3. Follow-up
============

The allocator and the queue storage are being reworked in the RTL (run
T2). The specification's planned size stays at 50,000 until the reworked
count is known. The ceiling in the limits (100,000 placed cells, 150,000
synthesized) is not exceeded by this synthesis.
