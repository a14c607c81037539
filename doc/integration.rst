.. ==========================================================================
.. integration.rst : notes for the chip integration team
.. ==========================================================================

=========================================
Denmark-RTR integration notes
=========================================

Denmark-RTR is delivered as one hard block, ``denmark_rtr``, in two
revisions. Each comes with its GDS, LEF, netlist, Liberty views and SPEF at
the slow, typical and fast corners, and SDC for each mode (section 8). This
page states what the chip around it must provide.

1. Clocks
=========

The following table gives the clocks at the block's pins.

=============  ==============  ==============  ================================================
Clock          Base revision   Final revision  Requirement
=============  ==============  ==============  ================================================
``core_clk``   980 ps          943 ps          free running in every functional mode
``axi_clk``    1960 ps         1886 ps         exactly twice the core period, rising edges
                                               aligned with ``core_clk`` rising edges at the pins
=============  ==============  ==============  ================================================

Paths between the two clocks are timed as synchronous, with one core period
from a ``core_clk`` edge to the next ``axi_clk`` edge and the reverse. The
chip must therefore derive both clocks from one source and deliver them with
the skew that the block's SDC allows as uncertainty. Both trees inside the
block are balanced to one insertion delay. In scan shift both clocks run at
10 ns.

2. Resets
=========

``core_rst_n`` and ``axi_rst_n`` are asynchronous, active low, and each must
be held low for at least 8 ``axi_clk`` cycles with its clock running. Either
may be asserted alone. The interface document (Denmark-RTR interface,
section 6) states the behaviour of each. A reset of one router alone in a
running network loses the packets in flight through it. The routers that it
was sending to see its not-ready code and close the packets that it had
begun with cut marks, which free the output VCs of those packets along the
rest of their paths (Denmark-RTR interface, section 3.4). Flits of cut
packets that reach the reset router afterwards are consumed and counted as
orphans.

3. Links
========

A link joins the tx signals of one router to the rx signals of its
neighbour, and the neighbour's credit signals back. The credit loop of the
specification assumes that each direction is a plain connection that fits in
one core cycle together with the port budgets. A link with its own register
stages adds two cycles to the loop per stage pair, and one VC then carries
8/(8+n) flits per cycle (0.8 with one register each way), although a port
with traffic on two or more VCs keeps one flit per cycle.

The network interface on the injection and ejection ports must follow the
same credit and ready rules as a neighbouring router, with 8 credits per
class in each direction.

A packet on the ejection port can end in a cut mark in place of its tail
(Denmark-RTR interface, section 3.4). Such a packet was cut on its way, and
the flits before the mark are all of it that will arrive. The mark takes one
of the interface's credits like any flit. When the network interface shows
its not-ready code on injection, the router closes each packet that the
interface had begun with a cut mark of its own. The rest of such a packet
would be consumed as orphans, so after its not-ready code the interface
must begin every packet again from its head.

4. Pins
=======

Every port's pins form one contiguous group on one edge. Pins lie on M7 on
the north and south edges and on M6 on the east and west edges, on the
layer's tracks, 0.192 um deep from the die edge. Groups run west to east on
the north and south edges and north to south on the east and west edges,
with bus bits in index order. The following table gives each group's span
along its edge, in um from the die's lower left corner, on run R8's die of
230.04 um square.

======  ==========================================  =====  =====  ===============
Edge    Group                                       Layer  Pins   Span
======  ==========================================  =====  =====  ===============
north   ``xp_*``                                    M7     148    1.10 to 76.69
north   ``xn_*``                                    M7     148    77.20 to 152.85
north   ``yp_*``                                    M7     148    153.36 to 228.94
south   ``yn_*``                                    M7     148    1.10 to 76.69
south   ``zp_*``                                    M7     148    77.20 to 152.85
south   ``zn_*``                                    M7     148    153.36 to 228.94
east    ``a_*``                                     M6     148    228.94 to 172.30
east    ``bp_*``                                    M6     148    171.86 to 115.22
east    ``bn_*``                                    M6     148    114.83 to 58.19
east    ``c_*``                                     M6     148    57.74 to 1.10
west    ``inj_*``                                   M6     74     228.94 to 174.42
west    ``ej_*``                                    M6     74     173.65 to 119.12
west    ``s_axi_*``                                 M6     120    118.42 to 29.52
west    clocks, resets, ``test_mode``, ``scan_*``   M6     38     28.75 to 1.10
======  ==========================================  =====  =====  ===============

Both ports of the X ring are on the north edge and both of the Z ring on the
south edge, while Y has one port on each. The cables of one ring therefore
leave the die on the edges that this table gives, whatever the node's place
in the ring.

5. Port budgets
===============

Each port is timed with the share of its clock's period in the following
table outside the block, as input delay before the block and as output delay
after it. The chip must deliver inputs and take outputs within these
figures. They count from the mean clock arrival at the block's registers,
which the views' SDC gives as the reference pin of each delay.

==========================  =======  ==============  ==============
Ports                       Share    Base, 980 ps    Final, 943 ps
==========================  =======  ==============  ==============
cabled links                40.3%    395 ps          380 ps
group links, inj, ej        45.1%    442 ps          425 ps
AXI4-Lite (``axi_clk``)     50.1%    982 ps          945 ps
scan, test, resets          40.0%    392 ps          377 ps
every port in shift         40.0%    4000 ps         4000 ps
==========================  =======  ==============  ==============

6. Power
========

The block has one supply, VDD at 0.7 V (0.63 V at the slow corner), and VSS.
Both are brought in on M9, whose straps are 1.4 um wide with one of each net
every 5 um. The static drop of the block is analysed with the block fed at
bump sites on a 50 um pitch for each rail, VDD and VSS sites offset by half
a pitch in both directions, so the chip's bump array must be aligned to the
block as the following table gives. Positions are bump centres in um from
the core's lower left corner, which lies 2.16 um inside the die's.

====  =========================  =========================  =====
Rail  x                          y                          Bumps
====  =========================  =========================  =====
VDD   -0.18, 49.82 ... 199.82    24.82, 74.82 ... 224.82    25
VSS   24.82, 74.82 ... 224.82    -0.18, 49.82 ... 199.82    25
====  =========================  =========================  =====

Every bump whose centre lies on the die belongs to the block, so a row or
column of bumps lies on each edge of the core, half of its 16 um pad over
the die's margin. Such a bump feeds only the straps inside the core. The
chip's own grid and package drop come on top of the block's share of the 3%
limit.

7. Test
=======

The block has 16 scan chains, ``scan_in[15:0]`` to ``scan_out[15:0]``, each in
one clock domain: chains 0 to 14 on ``core_clk`` and chain 15 on ``axi_clk``.
``scan_en`` and ``test_mode`` are held at 1 during shift, and ``test_mode``
also in capture. The reset synchronizers are not on the chains. While
``test_mode`` is 1 the block's internal resets follow ``core_rst_n`` and
``axi_rst_n`` directly, so the tester must hold both high during shift.
Every flop of a chain inverts, because the kit's scan flops have only an
inverted output. ``scan_out`` is low whenever ``scan_en`` is low.

8. Hand-off views
=================

8.1 Views
---------

The views of a revision are written from its routed database, each in an
OpenROAD session of its own with its log in the revision's ``logs`` folder.
``make views-base`` reads the flow's ``base/6_final.odb`` and writes
``build/views/base``. ``make views-final`` reads ``final/6_final.odb``,
which ``make eco-finish`` writes from the last ECO round, and writes
``build/views/final``. ``make views REVISION=base`` and ``REVISION=final``
are the same targets. A view is written again whenever its database is
newer than it. The following table lists the views of one revision, where
``<rev>`` is ``base`` or ``final``.

=====================================  =================================================================
View                                   Content
=====================================  =================================================================
``denmark_rtr_<rev>.gds``              layout, copied from the database's ``6_final.gds``
``denmark_rtr_<rev>.lef``              abstract by ``write_abstract_lef -bloat_occupied_layers``
``denmark_rtr_<rev>.v``                netlist by ``write_verilog``, without taps, fillers and decaps
``denmark_rtr_<rev>_<corner>.spef``    parasitics at the corner (``slow``, ``typical`` or ``fast``)
``denmark_rtr_<rev>_<corner>.lib``     timing model at the corner, library ``denmark_rtr_<rev>_<corner>``
``denmark_rtr_<rev>_func.sdc``         constraints of the functional mode
``denmark_rtr_<rev>_shift.sdc``        constraints of scan shift
=====================================  =================================================================

The two revisions differ in the core period of their constraints and
models (980 ps and 943 ps, section 1). The corners are those of the
standard cell Liberty given in the next table. The macros have only a
typical view, which the SDC derates.

=======  =======  ======  ===========  =============================
Corner   Library  Supply  Temperature  Macro derate, late and early
=======  =======  ======  ===========  =============================
slow     SS       0.63 V  100 C        1.5 and 0.9
typical  TT       0.70 V  25 C         1.1 and 0.9
fast     FF       0.77 V  0 C          1.1 and 0.9
=======  =======  ======  ===========  =============================

The macro derates apply to delays, and to checks with 1.1 early. The SDC
takes the corner from ``FLOW_ROLE`` or ``SIGNOFF_ROLE``, and every role
other than ``slow`` gets the 10% derate, so the typical corner uses the
role ``typical`` without a change to the constraints.

8.2 What the views model
------------------------

The SPEF is extracted by OpenRCX with the platform's rules. These hold a
single process corner, so the three files carry the same wire RC and the
corners differ only in their cell models. A database before detailed
routing has no wires to extract, and ``VIEWS_PARASITICS=estimate`` then
writes the global-route estimate instead.

Each timing model is written by ``write_timing_model`` with only its own
corner's Liberty loaded, because with several corners in one session the
fast model takes the slow clock-to-output and hides hold misses at the top.
The functional constraints (``func.sdc`` with ``func_scan_off.sdc``) are
read without their driving cells, since ``write_timing_model`` would
otherwise add the driver of the clock port to every arc. The clock pins
carry the insertion delay as minimum and maximum clock tree paths. Note
that ``write_timing_model`` sets every derate of the SDC aside while it
works, so the arcs are nominal and the top must derate the block as one of
its own cells. No port path passes through a macro, so the macros' own
derates do not enter the models. The pins that the functional mode holds
constant (``scan_en``, ``test_mode``) have no arcs, so scan shift at the
top must be timed with the netlist, the SPEF and the shift SDC. The models
hold no power, noise or signal integrity data.

The output arcs of a model carry the latest clock-to-output of each output
only. Its earliest arrivals are therefore later than the netlist's, by the
amounts in the following table (run V1, base revision on run R6), which
include the driving cell's offset of 7 to 10 ps (section 8.3). Hold at the
top on paths that start at the block's outputs is optimistic by nearly as
much. Such paths must be timed with the netlist and SPEF, or with the
table's margin added to their hold requirement.

=======  ===========================  ===========================
Corner   Outputs on ``core_clk``      Outputs on ``axi_clk``
=======  ===========================  ===========================
slow     33.1 to 42.6 ps later        31.8 to 171.9 ps later
typical  25.8 to 32.3 ps later        24.3 to 117.1 ps later
fast     20.8 to 25.8 ps later        19.6 to 93.4 ps later
=======  ===========================  ===========================


The mode SDCs are written by ``write_sdc`` at the slow corner after the
mode's constraints have been read on the routed database with propagated
clocks. Their port delays refer to the clock pin of a register near the
mean clock arrival at the slow corner, and their macro derates are those of
the slow corner. At the other corners the constraints of the source would
choose a neighbouring register, whose clock arrives up to 3 ps apart (run
V1), so the port budgets of the views are that much off at those corners.
At the typical and fast corners the top must set the macros' late derate
to 1.1 after reading them:

.. code-block:: tcl

   set macros [get_lib_cells {*/fakeregfile_64x64 */fakeram7_64x28}]
   set_timing_derate -late -cell_delay 1.1 $macros
   set_timing_derate -late -cell_check 1.1 $macros

In scan shift the clock gates' test inputs are held at 1. OpenSTA then
passes only the falling clock edge through a gate, so the rising-edge
registers behind the gates neither launch nor capture, and the shift SDC
leaves their pins and everything that only they reach unconstrained. A top
level timed in OpenSTA with the shift SDC leaves them untimed in the same
way.

8.3 Read-back
-------------

``make views-check-base`` and ``make views-check-final`` (or
``make views-check REVISION=...``) read the views of a revision back, one
corner and mode a session, and compare them with the database. The
following table lists the runs. Each ends in ``PASS`` or ``FAIL`` in its
log, with a ``Problem:`` line for every miss.

================  ==========================  ==================================================================
Run               Reads                       Fails when
================  ==========================  ==================================================================
``lef``           LEF with the technology     the abstract has no macro ``denmark_rtr``
``database``      database, its own SPEF and  a figure cannot be read
                  the mode's source SDC
``timing``        netlist, SPEF and mode SDC  the netlist does not link, a driver with loads has no parasitics,
                  of the views                check_setup warns of anything but unconstrained endpoints, setup,
                                              hold or setup TNS differ from the database's by more than 0.5 ps
                                              beyond the move of the reference registers,
                                              the unconstrained endpoints differ from the database's, one of
                                              them is not explained (below), or the model's pins differ from
                                              the netlist's ports
``model``         timing model alone, under   the latest arrivals of one clock's outputs sit more than 15 ps from
                  the functional SDC's        the netlist's as a group (median), one of them more than 3 ps from
                  clocks, drivers and loads   the median, an earliest arrival is more than 15 ps before the
                                              netlist's, or one side has an arrival that the other has not
================  ==========================  ==================================================================

The ``database`` and ``timing`` runs cover every corner in both modes, and
the ``model`` run every corner in the functional mode. The ``database``
run reads ``VIEWS_DB_SPEF``, by default the ``6_final.spef`` that ORFS
extracted beside the database. For the ``model`` run the ``timing`` run
keeps the netlist's arrival at every output without derates, and the model
is timed under the same clocks, driving cells, loads and output clocks. The
model's clock tree paths are scalars taken with an ideal clock at the port,
so the driving cell moves every output of a clock alike (7 to 10 ps on run
V1). Corners differ by 20% or more of arrivals of about 600 ps, so a model
of another corner fails the group bound. The input arcs of the models are
not compared.

When the database's SDC chooses another reference register than the view's,
the ``timing`` run prints both and the difference of their clock arrivals,
and widens the setup and hold bound by that difference.

An unconstrained endpoint of the shift mode is explained when its register
is clocked through a clock gate whose output has no rising clock edge, or
when no launch reaches it at all. Every other unconstrained endpoint fails
the run, for example an output that has lost its output delay. The
functional mode must have none.

``make views-check-faults REVISION=...`` writes a fast model with the slow
Liberty loaded into the ``check/fault`` folder, then runs the fast ``model``
check on the real model and on that one. It passes only when the real
model passes and the planted one fails for a reason that the real one does
not give. It needs the fast ``timing`` run of ``make views-check``.

8.4 Settings
------------

The targets take the variables in the following table.

====================  =============================================================  ====================================
Variable              Default                                                        Use
====================  =============================================================  ====================================
``REVISION``          ``base``                                                       ``base`` or ``final``
``VIEWS_DB``          ``build/flow/results/asap7/denmark_rtr/<rev>/6_final.odb``     routed database
``VIEWS_GDS``         ``VIEWS_DB`` with the extension ``.gds``                       layout to copy
``VIEWS_DB_SPEF``     ``VIEWS_DB`` with the extension ``.spef``                      the database's parasitics
``VIEWS_PERIOD``      980 (base), 943 (final)                                        core clock period in ps
``VIEWS_OUT``         ``build/views/<rev>``                                          output folder
``VIEWS_PARASITICS``  ``extract``                                                    ``estimate`` before detailed routing
``VIEWS_CORES``       2                                                              threads of each session
====================  =============================================================  ====================================

After ``VIEWS_DB`` has been pointed at an older database, the output folder
must be removed so that every view is written again.

9. Final revision
=================

The final revision runs ``core_clk`` at 943 ps and ``axi_clk`` at 1886 ps.
It is the base revision's routed database after timing ECO rounds, which
resize cells, swap their threshold voltage and insert buffers on the paths
that fail at 943 ps. The rounds change no RTL logic, port, pin, macro,
floorplan or clock tree cell, touch at most 5% of the base's instances and
move none by more than 5 um. The two revisions therefore have the same
outline, pins, LEF abstract, supply grid, scan chains and reset behaviour,
and the chip can take either GDS into the same place. Their timing views,
SPEF, netlists and port budgets differ, and each revision's views must be
used with its own clock periods (section 5).
