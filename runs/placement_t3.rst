.. ==========================================================================
.. placement_t3.rst : global placement after the allocator rework
.. ==========================================================================

===========================================
Run T3: placement of the reworked allocator
===========================================

The RTL of commit ``70aedda`` (one VA arbiter per output port, busy bits
and a keep flag, 10-bit queue entries) was taken through ``make place`` on
6 threads with the same flow as run T2. Synthesis took 13 minutes and
global placement 21 minutes.

1. Result
=========

The following table compares the two runs at the end of global placement,
slow corner, ideal clocks.

===========================================  ==============  ==============
Figure                                       T2              T3
===========================================  ==============  ==============
Synthesized cells                            141,804         125,792
``rtr_vc_alloc`` cells                       23,137          8,402
``rtr_vc_queue`` cells, one link input       7,716           7,621
Placed cells, taps aside                     not taken       158,540
Standard-cell area after placement           not taken       18,720 um2
Core                                         239.8 um sq.    234.4 um sq.
Setup WNS, ``core_clk`` at 980 ps            -847.1 ps       -718.7 ps
Setup TNS, ``core_clk`` at 980 ps            -2,488,042 ps   -2,142,797 ps
Setup WNS, ``core_clk`` at 943 ps            not run         -755.7 ps
Setup WNS, ``axi_clk`` (``scan_en`` paths)   -82.0 ps        -100.0 ps
SLVT share of placed cells                   not taken       16.9%
===========================================  ==============  ==============

The worst ``core_clk`` path of T3, from ``place_report_980.log``:

.. code-block:: text

   Startpoint: u_output_xn/credit_available[6]$_SDFF_PP0_
   Endpoint: u_input_bp/u_queue/current_port[24]$_SDFFE_PN0P_
      70.2   70.2 v u_output_xn/credit_available[6]$_SDFF_PP0_/QN
     174.1  376.8 ^ place45493/Y (BUFx2_ASAP7_75t_L)
      31.8  667.7 v u_input_yp/u_queue/_08818_/Y (AND4x1_ASAP7_75t_SL)
      28.1  816.2 ^ u_vc_alloc/place37787/Y (BUFx6f_ASAP7_75t_L)
      81.8  943.4 ^ u_vc_alloc/_09068_/Y (AND5x1_ASAP7_75t_SL)
      32.5 1376.2 v u_input_bp/u_queue/place33527/Y (BUFx6f_ASAP7_75t_L)
      35.0 1645.2 v u_input_bp/u_queue/_11379_/Y (OA211x2_ASAP7_75t_SL)
    1645.3 data arrival, 926.6 required, -718.7 slack

The worst path of each critical stage, from ``make stage-paths``
(``flow/stage_paths.tcl``) on the same database:

===================================================  ========  ==============================
Stage                                                Slack     Endpoint
===================================================  ========  ==============================
SA, grant into the buffer read address               +240.4    ``u_input_xp/u_buffer/u_ram``
XB, launch register into the output register         +172.7    ``u_output_c/tx_flit[8]``
MR to MX, map read into the translated head          +295.7    ``u_inj/mx_flit[20]``
RC, input register into the stored route             +142.2    ``u_input_yn/u_queue/...stored[3]``
SA loop, through the switch allocator                -691.1    ``u_input_bp/u_queue/...state[21]``
VA loop, through the VC allocator                    -718.7    ``u_input_bp/u_queue/current_port[24]``
===================================================  ========  ==============================

2. Diagnosis
============

The rework removed 16,000 cells and 128 ps, but the loop is the same: a
registered credit flag in one output unit fans out across the core into an
input queue, gates an early VA request there, goes through the port arbiter
and returns to a different input queue's allocation registers. The live
credit gate on the early request is needed to keep one flit per cycle for
back-to-back packets, so it cannot simply be registered a cycle earlier with
the present queue. The input queues themselves did not shrink, because the
early request after a pop needs the marks of the third entry.

The placed count (158,540) is above the specification's ceiling of 100,000
placed cells, and more than three times the planned 50,000.

3. Follow-up
============

The allocation loop must be restructured in the RTL before the floorplan
and clock work can be judged: each input computes its next-cycle request
candidates from registered state, and the grants only select among them, so
that the grant return is one mux before a register; the credit view for
early requests comes from a registered two-or-more flag in each output unit.
The cell count must be brought down with the same work. Both are open.
