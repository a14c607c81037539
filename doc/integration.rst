.. ==========================================================================
.. integration.rst : notes for the chip integration team
.. ==========================================================================

=========================================
Denmark-RTR integration notes
=========================================

Denmark-RTR is delivered as one hard block, ``denmark_rtr``, with its GDS,
LEF, Liberty views and SPEF at the slow and fast corners, netlist, and SDC
for each mode (section 8). This page states what the chip around it must provide.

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
running network loses the packets in flight through it. Orphan flits that
reach it afterwards are consumed and counted, but a packet whose tail was
lost keeps its output VCs at the downstream routers, so a reset of one
router in mid-traffic must be followed by a reset of the routers that it was
sending to, or done only on a drained network.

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

The views of the block are written from the routed database by ``make
views`` into ``build/views``, each in an OpenROAD session of its own with its
log in ``build/views/logs``. A view is written again whenever the database is
newer than it. The following table lists them.

=========================  ==============================================================
View                       Content
=========================  ==============================================================
``denmark_rtr.gds``        layout, copied from the flow's ``6_final.gds``
``denmark_rtr.lef``        abstract by ``write_abstract_lef -bloat_occupied_layers``
``denmark_rtr.v``          netlist by ``write_verilog``, without taps, fillers and decaps
``denmark_rtr_slow.spef``  parasitics for the slow corner
``denmark_rtr_fast.spef``  parasitics for the fast corner
``denmark_rtr_slow.lib``   timing model at the slow corner
``denmark_rtr_fast.lib``   timing model at the fast corner
``denmark_rtr_func.sdc``   constraints of the functional mode
``denmark_rtr_shift.sdc``  constraints of scan shift
=========================  ==============================================================

The corners are those of the standard cell Liberty given in the next table.
The macros have only a typical view, which the SDC derates.

======  =======  ======  ===========
Corner  Library  Supply  Temperature
======  =======  ======  ===========
slow    SS       0.63 V  100 C
fast    FF       0.77 V  0 C
======  =======  ======  ===========

The SPEF is extracted by OpenRCX with the platform's rules. These hold a
single process corner, so both files carry the same wire RC and the corners
differ only in their cell models. A database before detailed routing has no
wires to extract, and ``VIEWS_PARASITICS=estimate`` then writes the
global-route estimate instead.

Each timing model is written by ``write_timing_model`` with only its own
corner's Liberty loaded, because with both corners in one session the fast
model takes the slow clock-to-output and hides hold misses at the top. The
functional constraints (``func.sdc`` with ``func_scan_off.sdc``) are read
without their driving cells, since ``write_timing_model`` would otherwise
add the driver of the clock port to every arc. The clock pins carry the
insertion delay as minimum and maximum clock tree paths. Note that
``write_timing_model`` sets every derate of the SDC aside while it works, so
the arcs are nominal and the top must derate the block as one of its own
cells. No port path passes through a macro, so the macros' own derates do not
enter the models. The pins that the functional mode holds constant
(``scan_en``, ``test_mode``) have no arcs, so scan shift at the top must be
timed with the netlist, the SPEF and the shift SDC.

The mode SDCs are written by ``write_sdc`` after the mode's constraints have
been read on the routed database with propagated clocks. Their port delays
refer to the clock pin of a register near the mean clock arrival, and their
macro derates are those of the slow corner (1.5 late), which is pessimistic
for setup through the macros at the fast corner. OpenSTA passes no clock
edge through a clock gate whose test input is held at 1, so with the shift
SDC it leaves the registers behind the gates untimed. Sign-off times them.

The target takes the variables in the following table.

====================  =========================================================  ====================================
Variable              Default                                                    Use
====================  =========================================================  ====================================
``VIEWS_DB``          ``build/flow/results/asap7/denmark_rtr/base/6_final.odb``  routed database
``VIEWS_GDS``         ``VIEWS_DB`` with the extension ``.gds``                   layout to copy
``VIEWS_OUT``         ``build/views``                                            output folder
``VIEWS_PARASITICS``  ``extract``                                                ``estimate`` before detailed routing
``VIEWS_CORES``       2                                                          threads of each session
``CORE_PERIOD``       980                                                        core clock period in ps
====================  =========================================================  ====================================

``make views-check`` reads every view back: the LEF in OpenROAD, and in
OpenSTA the netlist, SPEF, functional SDC and timing model at each corner,
and the shift SDC at the slow corner. It fails when the netlist does not
link, when a driver with loads has no parasitics, or when the model's pins
differ from the netlist's ports. After ``VIEWS_DB`` has been pointed at an
older database, ``build/views`` must be removed so that every view is written
again.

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
