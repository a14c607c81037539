.. ==========================================================================
.. hold_h1.rst : batch hold delays on the tree database
.. ==========================================================================

=====================================================
Run H1: hold repair on the tree database in batches
=====================================================

Run H1 rebuilt run R10's tree database from synthesis (RTL of commit
``34acecf``, flow of commit ``1b0df0a``, 8 threads) and repaired hold on it
with a trial script, on the placement estimate with propagated clocks and
clock reconvergence pessimism removal on. The rebuild repeated R10's tree
stage exactly (setup -6.91 ps, hold -68.90 ps after its repair, 69 min 31 s
from synthesis).

1. Cause
========

R10's hold repair had to handle 9,368 endpoints under the 14 ps margin,
one buffer at a time, at about 2 s a buffer. H1 sorted the endpoints under
the margin at the fast corner by pin:

==============  ======================  ============================
Pin             Under the margin        After the batch delays
==============  ======================  ============================
SI              8,421                   38
D               940                     943 (91 in all under 14 ps,
                                        of which 7 failing)
RESETN          4                       0
SE              8                       8
==============  ======================  ============================

The D pins were almost all register inputs fed straight from a port: the
rx flit registers (``ir_flit``) and the AXI request registers, whose
minimum input delay of 0 ps is counted from the mean clock arrival while
their own clock arrives up to 45 ps later. Only scan inputs were delayed
in a batch by the global-route stage, and the port-fed D pins were left to
``repair_timing``.

2. Fix
======

``flow/scan_hold.tcl`` now delays the port-fed register inputs in a batch
as it does the scan inputs, one delay cell chain per pin sized to its
shortfall, and the tree stage runs both batches and then ``repair_timing
-hold`` (``SKIP_HOLD_REPAIR`` 0). The global-route stage runs the same
batches again for what its estimate adds.

.. code-block:: text

   Batch: 8423 scan, 869 port pins in 147 s
   Batch fast: setup 208.7 hold -7.96
   Batch: 31 setup, 7 hold failing
   Batch: 91 hold endpoints under the margin
   [INFO RSZ-0046] Found 91 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 73 hold buffers.
   Repair: 148 s

The following table compares the tree database before and after.

==============================  ===================  ===================
Figure                          Tree (R10 rebuilt)   After H1's repair
==============================  ===================  ===================
Hold WNS, fast                  -68.9 ps             +14.0 ps
Setup WNS, slow                 -6.9 ps              -10.0 ps
Hold repair time                about 8 h (R10       147 s + 148 s
                                trial rate)
Delay cells and buffers added   --                   9,365
Cells with taps                 --                   148,601
==============================  ===================  ===================

Global routing then ran on the repaired tree database (flow of commit
``82b0420``, 8 threads, 41 min 3 s, peak 9.6 GB). It found no overflow
(M2 51.3%, M3 50.6%). Its setup repair went from -74.0 to -16.9 ps with
the removal off, and its hold pass had little left:

.. code-block:: text

   Repair: 218 scan inputs delayed
   Repair: 12 register inputs behind ports delayed
   [INFO RSZ-0046] Found 73 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 31 hold buffers.
   Repair: slow corner, setup -4.1 ps, hold 15.2 ps
   Repair: fast corner, setup 221.1 ps, hold 14.0 ps

The global-route database holds 149,197 standard cells without taps
(19,651 um2), 25.4% of them SLVT (R10: 138,894, 18,925 um2, 27.3%, hold
unrepaired).

.. image:: hold_h1.png

The picture shows the cell density of the repaired tree database (macros
orange).

3. Open
=======

The 8,423 scan input delays add 6.1% to the placed cells, which the
size limit of the open items in the README does not allow for. Most are
short (HB1), since a scan hop between neighbouring flops has 20 to 30 ps
of data path against the 8 ps hold uncertainty and the flow's 14 ps
margin. Ordering the chains by leaf cluster after the tree would remove
the skew part of the shortfall and was not tried. Setup lost 3.1 ps on 31
endpoints at the tree stage, and after global routing setup misses by
4.1 ps at slow on the estimate with the removal on. The database was not
detail-routed.
