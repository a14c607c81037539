.. ==========================================================================
.. views_v1.rst : hand-off views of both revisions on run R6
.. ==========================================================================

=====================================================
Run V1: hand-off views of both revisions on run R6
=====================================================

The views of both revisions were written from run R6's routed database
(frozen RTL ``da26f97``) and read back at the slow, typical and fast
corners, one OpenROAD or OpenSTA session at a time on 2 threads. There is
no final-revision database yet, so R6's ``6_final.odb`` stood in for it as
well, passed as ``VIEWS_DB`` with its ``6_final.gds`` and ``6_final.spef``.
The final revision's views therefore differ from the base's only in the
943 ps period of their SDCs and models.

1. Views
========

``make views-base`` wrote the 11 views of the base revision in 26 minutes
(about 4 minutes a timing model, 2 minutes a SPEF). The netlist and LEF
equal those of the earlier two-corner views byte for byte. The insertion
delay that the models give the ``core_clk`` pin is 441.1 ps at the slow
corner, 345.0 ps at the typical corner and 288.1 ps at the fast corner.

2. Read-back of the base revision
=================================

``make views-check-base`` ran the 16 sessions of section 8.3 of the
integration notes. The ``model`` runs at the slow and typical corners of
that call failed, the first on an earlier bound that took no account of
the clock driver's offset, the second on a script read while it was being
changed. Both were run again with the committed script and passed. The
``timing`` runs at the slow and typical corners ran before the reference
registers were compared, so only the fast corner's runs print them.

.. code-block:: text

   timing:fast:func: Views fast func: setup 243.865, hold 5.746, TNS 0.000 ps, 0 unconstrained endpoints
   timing:fast:func: Views: core_clk refers to u_input_a/launch_select[10]$_SDFF_PN0_/CLK, the database to u_input_yn/u_queue/g_queue[7].g_slot[7].stored[1]$_DFF_P_/CLK, 1.822 ps apart
   timing:fast:shift: Shift: 24053 unconstrained endpoints, 22308 on registers behind 801 stopped clock gates, 1745 reached by no launch, 0 unexplained
   model:slow:func: Model: min arrivals on axi_clk, 41 outputs, model less netlist 31.81 to 171.94 ps, median 39.99

The following table compares the worst slacks of the views with the
database's, each read with its own corner's Liberty only.

=======  =====  ==================  ==================  ==================  ==================
Corner   Mode   Setup, views        Setup, database     Hold, views         Hold, database
=======  =====  ==================  ==================  ==================  ==================
slow     func   -52.695 ps          -52.695 ps          +20.891 ps          +20.891 ps
slow     shift  +1373.370 ps        +1373.370 ps        +51.832 ps          +51.832 ps
typical  func   +162.507 ps         +162.805 ps         +15.008 ps          +15.008 ps
typical  shift  +1478.253 ps        +1478.253 ps        +29.378 ps          +29.378 ps
fast     func   +243.865 ps         +245.687 ps         +5.746 ps           +5.746 ps
fast     shift  +1536.562 ps        +1536.562 ps        +11.135 ps          +11.135 ps
=======  =====  ==================  ==================  ==================  ==================

Setup TNS was -2,972.146 ps at the slow corner in the functional mode and 0
elsewhere, on both sides. Setup at SS and hold at FF equal sign-off's on R6
(-52.695 ps and +5.746 ps). The fast corner's setup gap is the 1.822 ps
between the clock arrivals of the two reference registers. The typical
corner's 0.298 ps gap is within the 0.5 ps bound. That run did not print
its cause, but the final revision's run on the same database printed a
core reference register 0.298 ps apart (section 4).

The shift mode's 24,053 unconstrained endpoints are the database's, name
for name, at every corner. A three-cell netlist showed the cause: with the
test input or the enable of ``ICGx1_ASAP7_75t_R`` held at 1, OpenSTA gives
the gate's output a falling clock edge and no rising one, so the registers
behind it neither launch nor capture.

The models' latest output arrivals were offset from the netlist's by the
clock port's driving cell, as the following table gives.

=======  ==================  ==============================  ==============================
Corner   Clock pin arrival   Latest, ``core_clk`` outputs    Earliest, ``core_clk`` outputs
=======  ==================  ==============================  ==============================
slow     22.9 ps             +7.23 to +11.53 ps              +33.13 to +42.60 ps
typical  14.6 ps             +7.33 to +9.57 ps               +25.75 to +32.34 ps
fast     10.3 ps             +5.97 to +7.84 ps               +20.84 to +25.77 ps
=======  ==================  ==============================  ==============================

The earliest arrivals of the models are later than the netlist's by far
more than the offset, up to 171.94 ps on the AXI outputs at the slow
corner, because each output arc holds one clock-to-output, the latest. The
integration notes give the margin (section 8.2).

3. Planted fault
================

``make views-check-faults REVISION=base`` wrote a fast model with the slow
Liberty loaded and ran the fast ``model`` check on both models:

.. code-block:: text

   Model: max arrivals on axi_clk, 41 outputs, model less netlist 233.42 to 336.96 ps, median 314.57
   Model: max arrivals on core_clk, 814 outputs, model less netlist 211.48 to 305.86 ps, median 243.08
   FAIL model fast
   wrong_corner_liberty: caught, and 765 more; max arrival at s_axi_bresp[0] is 234.89 ps off the netlist's, -79.68 off the median; ...

The real fast model passed in the same call.

4. Final revision
=================

``make views-final`` wrote the 11 views of the final revision from R6 in
60 minutes, beside a routing job that kept the load near 10. Their SDCs
carry the 943 ps period (``core_clk`` 943 ps, ``axi_clk`` 1886 ps, group
link budgets 425.293 ps). The three models equal the base revision's but
for their library names, since a model's arcs do not depend on the period,
and the netlist, LEF and SPEF are those of the same database.

``make views-check-final`` passed all 16 runs. The following table gives
their worst slacks.

=======  =====  ==================  ==================  ==================  ==================
Corner   Mode   Setup, views        Setup, database     Hold, views         Hold, database
=======  =====  ==================  ==================  ==================  ==================
slow     func   -89.694 ps          -89.694 ps          +20.891 ps          +20.891 ps
slow     shift  +1373.370 ps        +1373.370 ps        +51.832 ps          +51.832 ps
typical  func   +142.194 ps         +142.492 ps         +15.008 ps          +15.008 ps
typical  shift  +1478.253 ps        +1478.253 ps        +29.378 ps          +29.378 ps
fast     func   +223.552 ps         +225.374 ps         +5.746 ps           +5.746 ps
fast     shift  +1536.562 ps        +1536.562 ps        +11.135 ps          +11.135 ps
=======  =====  ==================  ==================  ==================  ==================

Setup TNS at the slow corner was -71,610.617 ps on both sides, and the slow
setup equals the -89.7 ps of run E2 before its round. The three ``model``
runs passed with the base revision's figures, and every shift
endpoint was explained as in section 2. The fast corner's setup gap is again
the 1.822 ps between its reference registers. At the typical corner the view's
``core_clk`` reference register and the database's were 0.298 ps apart,
which is the setup gap.

5. Not done
===========

``make views-check-faults`` was run for the base revision only. The
models' input arcs were not compared with the netlist. No view was
read into a chip-level netlist, and the GDS was only copied. The final
revision's views were written from R6, not from an ECO round, so their
netlist, LEF and SPEF say nothing of the final revision's own layout.
