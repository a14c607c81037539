.. ==========================================================================
.. route_r11.rst : first placement and tree of the new freeze
.. ==========================================================================

=====================================================
Run R11: placement and tree of the RTL of 02d0f15
=====================================================

Run R11 took the RTL frozen at commit ``02d0f15`` (VC allocation in turn,
owed credits round-robin, cut marks) from synthesis through the tree stage
on 8 threads with the flow of commit ``83b8335``. It stopped at the end of
the tree stage on the flow's own clock unit check, after the stage's
repairs had run. No tree database was written.

1. Placement
============

Synthesis gave 157,520 cells (14 min 45 s), against 134,860 for
``34acecf``. Global placement ended at 43.8% utilization (15 min 18 s).
The placement repair started far below the earlier freeze's -48 ps and
closed most of it with 2,421 threshold-voltage swaps:

.. code-block:: text

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -222.552 |   -73218.2 |  -406731.8 |   6788 | u_vc_alloc/g_port\[3\].waiting\[54\]$_SDFF_PN0_/D
    final |       0 |    3378 |      432 |     35 |   292 |    +0.3% |  -27.218 |   -10898.0 |    -1918.0 |   4364 | u_input_yp/u_queue/g_queue\[3\].s
   Repair: placement setup repair in 576 s
   Repair: placement, group core_clk, 157 failing endpoints, worst -27.2 ps, total -1.29 ns

OpenSTA on the global placement database (slow corner, placement
estimate, ideal clocks, scan enable left out) sorted the 3,228 worst
endpoints into two classes, both starting at an input's VA request
registers (``va_port``, ``va_vc``):

==========================================  ===================  ==============
Path                                        Worst slack          Arrival at
==========================================  ===================  ==============
VA request, winners, allocator state        -257 ps (waiting),   1,182 ps
(``waiting``, ``served``, ``busy``,         -214 ps (served)
``last``, ``handed``)
VA request, ``va_winner``, input queue      -169 ps              1,087 ps
state (``current_valid``, ``sa_*``)
==========================================  ===================  ==============

The allocator's state took the winners computed for the inputs from the
request registers themselves, so that each state path ran through the
port decode, the OR over ports and VCs, the rival masking and then the
state's own update. Between 100 and 250 ps of each path is wire and
buffering from the inputs on the die's edges to the allocator in its
middle, which the picture shows as the dense centre.

.. image:: route_r11.png

The picture shows the cell density after detailed placement (macros
orange).

2. Tree
=======

The tree stage took 48 min 47 s. Its balance reached 36.2 ps of
``core_clk`` skew at slow and 35.5 ps at fast, with the mean at 546.7 ps.
The setup repair then left a large miss, on the allocator's state again:

.. code-block:: text

   Clock: core_clk pass 6 flow/slow   mean 546.7 ps, skew 36.2 ps (+18.3 to +54.5)
       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -294.035 |  -169692.5 |  -395901.5 |   7088 | u_input_xn_u_queue_u_control_gate_u_icg_copy_4/ENA
    final |      31 |    2761 |      469 |     29 |   285 |    +0.3% | -102.619 |  -108368.9 |  -180798.5 |   4800 | u_vc_alloc/g_port\[2\].waiting\[64\]$_SDFF_PN0_/D
   Repair: 8620 scan inputs delayed
   Repair: 866 register inputs behind ports delayed
   worst slack max -110.37
   worst slack min 14.00
   [ERROR FLW-0950] 280 gates or registers left their unit gate's branch

The batch hold repair met hold (+14.0 ps at fast) as in run H1. The
stage then stopped on its check that every register stays below its own
unit gate. The 280 registers named were the allocator's port state,
whose gate enables the setup repair had buffered, so that the check saw
a gate with a new enable net.

3. Fixes
========

The check now names a gate by the enable net ahead of any buffers. The
allocator's port state now decides its own port's winners again from the
copies of the VA requests, and the requests carry their output port
one-hot, so that no state register waits for the winners. The change
keeps the behaviour cycle for cycle and adds about 12,500 synthesized
cells. The check then run (``make -C tests va-equiv``, since replaced)
modelled each clock gate as an AND gate, under which every gated register
loads at every step of the proof, so it could pass a fault confined to a
gated register. With the clock gates exposed and one step per register
(``make -C tests equiv``), the allocator of ``d4b72da`` proves equivalent
to that of ``83b8335`` (1,485 cells). The queues cannot be compared that
way, because 24 of their register bits exist only in ``d4b72da``. Run R12 takes it through
the flow.

4. Not done
===========

The tree database was not saved, so R11 gives no global routing figure.
The ``va_winner`` paths into the input queues are not shortened by the
change (751.8 against 768.3 ps on the synthesized netlist with no wire
load).
