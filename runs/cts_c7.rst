.. ==========================================================================
.. cts_c7.rst : root balance with longer delay chains
.. ==========================================================================

=================================================
Run C7: root balance with chains of 24 buffers
=================================================

Run C7 took run R15's detailed placement (RTL of commit ``fb91ff8``)
through the tree stage alone, on 8 threads, with one change to the flow
of commit ``d412a62``. The root level of the branch balance in
``flow/cts.tcl`` may take chains of up to 24 delay buffers in place of 16:

.. code-block:: text

   set core_means [balance_branches core_clk [list [port_net core_clk]] {} -passes 6 -tolerance {8.0 2.0} \
       -window $core_window -max_chain 24]

The change is not in the flow, because run R15, which the README and the
sign-off describe, was built with 16. Nothing of C7 was routed or
extracted.

1. Cause
========

On run R15 the worst setup path after the timing ECO carries 130 ps of
clock skew, and the tree database's placement estimate already gives it
125 ps (section 5 of run record R15). R15's root balance ended at 69.7 ps
of spread on its own model, with the earliest branch,
``u_input_bp/ir_valid``, 13.7 ps below the mean at the limit of 16 delay
buffers. A branch at the limit cannot be brought into the 28 ps window.

2. Result
=========

The root balance now reaches its window at the slow corner. Its passes
on the flow's model:

.. code-block:: text

   Clock: core_clk pass 3 flow/slow   mean 582.0 ps, skew 53.3 ps (+16.4 to +69.7)
   Clock: core_clk pass 5 flow/slow   mean 578.0 ps, skew 39.7 ps (+15.7 to +55.4)
   Clock: core_clk pass 5 flow/fast   mean 372.0 ps, skew 57.2 ps (-17.4 to +39.9)
   Clock: core_clk pass 5 worst error 29.2 ps on u_input_yn/u_unit_gate.u_icg/CLK, chain of 17

The following table compares the tree stage of C7 with R15's. The path
figures come from an OpenROAD session on each tree database with the
placement estimate and clock wires at M5.

==========================================  =============  =============
Figure                                      R15            C7
==========================================  =============  =============
Root spread at slow, balance model          69.7 ps        39.7 ps
Root spread at fast, balance model          71.5 ps        57.2 ps
Setup before repair                         -435.8 ps      -418.0 ps
Setup after setup repair                    -107.8 ps      -101.4 ps
Setup after hold repair                     -104.9 ps      -97.5 ps
Hold after hold repair                      +14.0 ps       +14.0 ps
Hold buffers                                130            135
``u_input_yn`` va_vc[1] launch clock        630.1 ps       629.7 ps
``u_input_xp`` capture clock                505.1 ps       522.0 ps
Slack of that path                          -67.1 ps       -51.3 ps
==========================================  =============  =============

The path of R15's worst case gains 15.8 ps, but the stage as a whole
gains 7.4 ps. The worst endpoint is still in the VA loop
(``u_input_c/u_queue/va_port_request[3]``, -97.5 ps), and the unit branch
of ``u_input_yn`` is still the latest, now with a chain of 17 that the
balance does not shorten. At the fast corner the root spread stays
57.2 ps, because the delay buffers and the wires between them scale
differently between the corners.

3. Not done
===========

The unit branch of ``u_input_yn``, late at slow with a chain of 17, has
not been traced. Global routing, detailed routing and
extraction of C7 have not run, so its effect on the 86.8 ps of extracted
skew of R15 is not known.
