.. ==========================================================================
.. trial_placement.rst : first global placement of the full RTL
.. ==========================================================================

=========================================
Run T2: first global placement
=========================================

The netlist of run T1 (commit ``354054f``, before the allocator rework) was
taken through floorplan, macro placement, power grid, scan flop swap and
timing-driven global placement with ``make place`` on 8 threads. Global
placement took 41 minutes and 3.0 GB. The outline script sized the core at
239.8 um square (57,485 um2) from the synthesized area, so that cells and
macros would fill 46% once routed.

1. Result
=========

The following table gives the figures at the end of global placement, at the
slow corner with ideal clocks.

===========================================  ==============
Figure                                       Value
===========================================  ==============
Setup WNS, ``core_clk`` at 980 ps            -847.1 ps
Setup TNS, ``core_clk``                      -2,488,042 ps
Setup WNS, ``axi_clk``                       -82.0 ps
Utilization after placement                  41.6%
Utilization projected after routing          49.0%
Scan flops                                   18,092
===========================================  ==============

The worst ``core_clk`` path, from the placement report (slow corner):

.. code-block:: text

   Startpoint: u_output_zn/credit_available[3]$_SDFF_PP0_
   Endpoint: u_input_a/u_queue/g_queue[0].flags[4]$_SDFF_PN0_
       71.9   71.9 v u_output_zn/credit_available[3]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
      134.4  376.7 v u_input_a/u_queue/_07932_/Y (INVx1_ASAP7_75t_R)
       47.0  546.8 ^ u_input_a/u_queue/_08314_/Y (AND5x1_ASAP7_75t_L)
       30.3  683.8 ^ u_input_a/u_queue/_13381_/Y (OR4x1_ASAP7_75t_SL)
      104.6  877.2 ^ u_vc_alloc/_24752_/Y (AND4x1_ASAP7_75t_SL)
      ...
     1774.3 data arrival, 927.2 required, -847.1 slack

The worst ``axi_clk`` paths start at ``scan_en`` and end at scan enable pins
through a buffer tree of 8, 38 and 49 loads.

The layout picture (``placement_t2.png``) shows the cells drawn to the
centre of the core by timing-driven placement, with the macros on their
sides and the west edge of the core nearly empty.

2. Diagnosis
============

The allocation loop sets the clock. In one cycle a path runs from an output
unit's registered credit flag across the die into an input queue, through
the live 88:1 credit selection of an early VA request, the queue's request
choice, the VC allocator's arbiter and the grant return, and back into the
queue's registered flags. That is about 22 cells and two crossings of the
core. The SA loop has the same shape with fewer cells. No buffering or
sizing recovers 850 ps; the loop itself must be shortened in the RTL.

The ``axi_clk`` misses are ``scan_en`` paths in ``func`` mode. The flow
leaves ``scan_en`` free so that shift paths are repaired, and sign-off holds
it at 0 in ``func`` by case analysis, so these paths do not exist there.

3. Follow-up
============

The allocator rework (commit ``70aedda``) removes the per-VC arbiters and
the owner compare, and takes the live credit selection out of every VA
request except the early one behind a tail. It shortens the loop but does
not remove it. The next RTL step is to pre-decode each input's request for
the next cycle from registered state, with the grant selecting among a few
precomputed candidates, so that the grant return is one mux before a
register. Run T3 places the reworked RTL.
