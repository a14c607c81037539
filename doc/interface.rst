.. ==========================================================================
.. interface.rst : Denmark-RTR ports, flit formats and registers
.. ==========================================================================

=========================================
Denmark-RTR interface
=========================================

This document defines what is seen at the pins and registers of
``denmark_rtr``. It is complete enough to build a testbench and a reference
model from. Pipeline, routing and clocking are in the specification; the
rules that a testbench checks are all stated here.

1. Ports
========

1.1 Port groups
---------------

Every port name begins with the prefix of its interface, and no other port
begins with one of these prefixes. The following table lists the groups.

=============================  ================================  ======  ==========
Interface                      Prefix                            Side    Clock
=============================  ================================  ======  ==========
Cabled links X+, X-, Y+        ``xp_`` ``xn_`` ``yp_``           north   core_clk
Cabled links Y-, Z+, Z-        ``yn_`` ``zp_`` ``zn_``           south   core_clk
Group links A, B+, B-, C       ``a_`` ``bp_`` ``bn_`` ``c_``     east    core_clk
Injection, ejection            ``inj_`` ``ej_``                  west    core_clk
AXI4-Lite slave                ``s_axi_``                        west    axi_clk
Clocks and resets              ``core_clk`` ``axi_clk``          west
                               ``core_rst_n`` ``axi_rst_n``
Test                           ``scan_en`` ``test_mode``         west    core_clk
                               ``scan_in`` ``scan_out``
=============================  ================================  ======  ==========

Port L+ of a ring axis connects to the neighbour whose coordinate on that axis
is one higher (modulo the ring size), and port L- to the one that is one
lower. A packet travelling in the plus direction leaves through ``xp_tx`` and
enters the next router through ``xn_rx``. The A and C axes have two nodes
each and one port each (``a_``, ``c_``), which connects to the partner node.

1.2 Link port signals
---------------------

Each link port L has an inbound channel (``rx``) and an outbound channel
(``tx``). The following table lists the signals of one port.

==========================  ===  =====  =================================================
Signal                      Dir  Width  Meaning
==========================  ===  =====  =================================================
``L_rx_valid``              in   1      flit valid
``L_rx_head``               in   1      first flit of a packet
``L_rx_tail``               in   1      last flit of a packet (a one-flit packet has both)
``L_rx_flit``               in   64     flit
``L_rx_vc``                 in   3      virtual channel of the flit
``L_rx_credit``             out  1      one buffer slot of ``L_rx_credit_vc`` freed
``L_rx_credit_vc``          out  3      VC of the credit, or the ready code (1.4)
``L_tx_valid``              out  1      flit valid
``L_tx_head``               out  1      first flit of a packet
``L_tx_tail``               out  1      last flit of a packet
``L_tx_flit``               out  64     flit
``L_tx_vc``                 out  3      virtual channel of the flit
``L_tx_credit``             in   1      credit from the downstream router
``L_tx_credit_vc``          in   3      VC of the credit, or the ready code
==========================  ===  =====  =================================================

The injection port uses the rx signal names with prefix ``inj_`` (``inj_valid``,
``inj_head``, ``inj_tail``, ``inj_flit``, ``inj_vc`` in, ``inj_credit``,
``inj_credit_vc`` out). The ejection port uses the tx names with prefix
``ej_`` (``ej_valid``, ``ej_head``, ``ej_tail``, ``ej_flit``, ``ej_vc`` out,
``ej_credit``, ``ej_credit_vc`` in). On both, a flit's or a credit's VC
field carries its message class, 0 or 1, with bits 2:1 zero. In other
cycles the whole field carries the ready code of section 1.4.

All link, injection and ejection signals are sampled and driven at rising
edges of ``core_clk``. Every output of these ports comes straight from a
register.

1.3 Other ports
---------------

The following table lists the remaining ports.

==================  ===  =====  ===========================================================
Signal              Dir  Width  Meaning
==================  ===  =====  ===========================================================
``core_clk``        in   1      router clock, 980 ps (base) or 943 ps (final revision)
``axi_clk``         in   1      AXI4-Lite clock, twice the core period, rising edges aligned
``core_rst_n``      in   1      core domain reset, asserted low, asynchronous assertion
``axi_rst_n``       in   1      AXI domain reset, asserted low, asynchronous assertion
``scan_en``         in   1      scan shift enable
``test_mode``       in   1      test mode, held at 1 in every test mode
``scan_in``         in   16     scan chain inputs
``scan_out``        out  16     scan chain outputs, low in functional mode
``s_axi_*``         --   --     AXI4-Lite slave, 16-bit byte address, 32-bit data (section 4)
==================  ===  =====  ===========================================================

Each reset must be held asserted for at least 8 cycles of ``axi_clk``.

1.4 Credits and link start
--------------------------

Flow control is credit based, per virtual channel. A sender holds one credit
counter per VC of the receiver and sends a flit on a VC only while that
counter is above zero. The receiver returns one credit, on its credit
signals, for every slot that it frees and for every free slot that it gives
at link start, at most one per cycle. A sender never starts with credits of
its own: every credit that it uses was returned to it.

Each direction also carries a ready code. The following table gives the
encoding seen in one cycle, on the flit signals (``valid``, ``vc``) and on
the credit signals (``credit``, ``credit_vc``).

===========  ============  ========================================================
Strobe       VC field      Meaning
===========  ============  ========================================================
1            v             a flit (or one credit) for VC v, and the side is ready
0            1 to 7        no flit (or no credit), and the side is ready
0            0             not ready (in reset or not yet started)
===========  ============  ========================================================

A ready side drives the VC field to 7 in cycles without a flit or credit.
Each side drives its not-ready code from the first ``core_clk`` edge after
its reset is asserted through the cycle that begins at the edge that
releases its internal reset.

A sender clears every credit counter of a port in its own reset and while
it sees the receiver's not-ready code, and from the first cycle in which it
sees the ready code it counts the credits returned. A flit that was granted
before the not-ready code arrived may still appear on the tx pins up to
three cycles after the code reaches the tx credit pins, and it is lost in
the receiver's reset.

A receiver owes its sender, on each VC, the slots that it has free and has
not yet returned. While the receiver sees its sender's not-ready code, and
in its own reset, it returns no credit, and the credits owed on each VC are
the VC's free slots: its initial credits (section 1.5) less the flits that
it holds on that VC after the current edge, so that a slot freed at that
edge is owed too. A cut mark counts as a held flit (section 3.4). Once it
sees the sender ready it returns one credit in every cycle in which it owes
any, a freed slot's credit included, except while injection credits are
withheld (section 5). If the sender's ready code is at the receiver's pins
in cycle c, and the receiver is out of reset, the first credit is at its
credit pins in cycle c + 2. After the receiver's own reset, with its sender
already ready, the first credit comes in the first cycle after its
not-ready code, with no idle cycle between.

While a receiver owes no credit, the credit of a freed slot is registered
at its credit pins at the edge that frees the slot. While it owes any, a
freed slot is owed as well, and the owed credits are returned round-robin
over the VCs that owe them. A VC that owes credits therefore gets one back
at least once in every 8 cycles on a link and in every 2 on injection,
while credits are not withheld. A VC whose cut mark waits for a slot
(section 5) returns none until the mark is placed.

So, whichever side resets, and however long either waits, the sender's
counter, the credits and flits on their way and the flits that the receiver
holds on a VC never add up to more than the VC's initial credits. Credits on
their way to a sender in reset are left out of that sum, since the sender
drops them and a cut mark can take their slots. Flits that a sender has
already sent into a receiver that then resets are lost. Flits that a
receiver holds when its sender resets are forwarded as usual, and their
slots are owed and returned after link start. Every packet that the sender
had not finished when the receiver sees its not-ready code is cut, and the
receiver closes it with a cut mark (section 3.4).

A credit on its way when the sender enters reset must reach the sender
before it leaves reset, and a flit on its way when the receiver enters
reset must reach the receiver before it leaves reset. Every partner of the
router (a neighbour router or a network interface) must therefore hold its
not-ready code for at least 16 core cycles at a time, and a link, injection
or ejection channel may have at most 6 register stages each way. The
router's own resets meet the first rule, since each lasts at least 8
``axi_clk`` cycles.

1.5 Initial credits
-------------------

The following table gives the credits per VC.

==========================  ========  ===================  =========================
Channel                     VCs       Credits per VC       Receiver's buffer
==========================  ========  ===================  =========================
link rx (into this router)  0 to 7    8                    64 x 64 buffer, 8 per VC
injection                   0, 1      8                    one 8-flit FIFO per class
ejection (network inter-    0, 1      8 (the network       the interface's own
face receives)                        interface's buffer)
link tx (neighbour)         0 to 7    8                    the neighbour's buffer
==========================  ========  ===================  =========================

2. Flit formats
===============

2.1 Link head
-------------

A flit is 64 bits. The head flit of a packet on a link, and on ejection,
has the following fields.

========  =====  =====================================================================
Bits      Name   Meaning
========  =====  =====================================================================
4:0       dx     destination X
9:5       dy     destination Y
14:10     dz     destination Z
15        da     destination A
17:16     db     destination B
18        dc     destination C
19        hx     direction hint on X: 0 plus, 1 minus
20        hy     direction hint on Y
21        hz     direction hint on Z
22        hb     direction hint on B
23        cls    message class
24        dl     dateline crossed on the current axis
25        dt     on the detour channels
26        st     mesh step taken
63:27     --     payload, carried unchanged
========  =====  =====================================================================

Body and tail flits are payload and are carried unchanged. The router
rewrites only bits 26:24 of a head (section 3.4 of the specification) and the
VC field.

2.2 Injected head
-----------------

An injected head carries logical coordinates. The following table gives its
fields.

========  =====  =====================================================================
Bits      Name   Meaning
========  =====  =====================================================================
5:0       lx     logical x, index into the X map
11:6      ly     logical y, index into the Y map
17:12     lz     logical z, index into the Z map
26:18     --     ignored
63:27     --     payload, carried unchanged
========  =====  =====================================================================

The message class is ``inj_vc[0]``. The injection unit replaces bits 26:0
with a link head: the destination is the bitwise OR of bits 18:0 of the three
map words ``MAP_X[lx]``, ``MAP_Y[ly]`` and ``MAP_Z[lz]``, the hints are
computed as in section 2.3, ``cls`` is ``inj_vc[0]``, and ``dl``, ``dt`` and
``st`` are 0.

2.3 Direction hints
-------------------

For each ring axis (X, Y, Z and B) with ring size k, own coordinate o and
destination coordinate t, the distance in the plus direction is
d = (t - o) mod k. The hint is plus (0) when 2d <= k and minus (1)
otherwise, so that a tie goes plus. When d = 0 the hint is 0.

2.4 Crossbar word
-----------------

Inside the router a flit travels with its marks as a 72-bit word: flit (64),
head, tail, output VC (3) and route state (3: dl, dt, st). The output unit
writes the route state into bits 26:24 of a head.

3. Routing and virtual channels
===============================

3.1 Route
---------

Routing is deterministic in the axis order X, Y, Z, B, A, C. A head's
next hop is on the first axis in that order where its destination differs
from the node's own coordinate (``NODE_COORD``). On a ring axis the hop goes
in the direction of the head's hint. On A or C it goes through the ``a_`` or
``c_`` port. A head whose destination equals the node's own coordinates on
every axis is ejected on VC = ``cls``. An ejected head leaves with ``dl`` = 0
and with ``dt`` and ``st`` as they arrived.

3.2 Virtual channels
--------------------

The output VC of a link hop is ``4 * cls + 2 * detour + dateline``. The
following table gives the map.

=====  =====  =======================================================================
VC     Class  Use
=====  =====  =======================================================================
0, 4   0, 1   ordinary ring hop before the wraparound link of the current ring, and
              every ordinary hop on A or C
1, 5   0, 1   ordinary ring hop over or after the wraparound link of the current ring
2, 6   0, 1   detour channel before the dateline, and the mesh step itself
3, 7   0, 1   detour channel over or after the wraparound link of the current ring
=====  =====  =======================================================================

The wraparound link of a ring of size k is the one between coordinate k-1
and coordinate 0. A hop through port L+ from coordinate k-1, or through L-
from coordinate 0, is a wraparound hop. The dateline bit of a hop is 1 if
the hop is a wraparound hop, or if the head arrived on a port of the same
axis with ``dl`` = 1. Otherwise it is 0. The head leaves with ``dl`` set to
the hop's dateline bit. Hops on A and C have no wraparound link and always
leave with ``dl`` = 0.

3.3 Failed nodes
----------------

The fault registers mark nodes as failed along each axis through this node
(section 4.3). A head whose next hop would enter a failed node does not take
that hop. If the failed node is the head's destination (the hop is the last
one), the packet is dropped. Otherwise, if ``st`` = 0, the head takes one mesh
step, chosen in this order:

1. on A, if the destination's A differs from the own A and the A partner is not failed;
2. on C, if the destination's C differs from the own C and the C partner is not failed;
3. on A, if the A partner is not failed;
4. on C, if the C partner is not failed.

If no step is possible, or if ``st`` = 1, the packet is dropped. The step
hop uses VC ``4 * cls + 2`` and leaves with ``dt`` = 1, ``st`` = 1 and
``dl`` = 0. From then on ring hops use the detour channels (``dt`` = 1),
and hops in the A and C stages use the ordinary channel ``4 * cls`` and
leave with ``dt`` = 0. Plain dimension order undoes a step taken on an axis
in which the destination did not differ, in that axis's own stage. ``st``
stays 1 until the packet is ejected.

A dropped packet is consumed at the input unit: each of its flits frees its
slot and returns its credit, and nothing is sent. ``DROPPED_PACKETS``
counts dropped heads.

3.4 Cut packets and orphan flits
--------------------------------

A packet is open on an input VC from the acceptance of its head until its
tail or a cut mark is accepted or placed. When an input (a link rx or the injection port) sees its sender's
not-ready code, every packet open on that input is cut, and its missing
flits are never sent. The input closes each cut packet with a cut mark,
which it places on the packet's VC behind the flits of that packet that it
holds. The mark takes a slot of the VC without a credit. Flits that the
sender sends after its not-ready code therefore always follow the mark.

A cut mark leaves the router as the tail of its packet would: on the
packet's output VC, behind every flit of the packet that the router holds,
on one credit of that VC, and it frees the output VC. If the packet's head
was dropped (section 3.3), the mark is consumed instead. On the tx pins and
at the ejection port a cut mark has the values in the following table, and
its other flit bits are undefined.

===================  =====
Signal               Value
===================  =====
``head``             1
``tail``             1
flit bit 26 (st)     0
flit bit 25 (dt)     1
flit bit 24 (dl)     0
``vc``               the output VC of the cut packet
===================  =====

No head that a router sends has ``dt`` = 1 with ``st`` = 0, since only a
mesh step sets ``dt``, and it sets ``st`` as well. A cut mark counts in
``FLITS_OUT`` of its port like any flit.

A cut mark that arrives on a link rx on a VC with an open packet closes that
packet in the same way. It is held as the packet's last flit and forwarded
behind the rest, so every router on the packet's path frees its output VC,
and the network interface receives the packet's flits up to the cut
followed by the mark. The injection port takes no cut marks. An injected
head ignores bits 26:18 (section 2.2), so a one-flit injected packet is a
packet whatever those bits hold.

A body flit, tail or cut mark that arrives on a VC with no open packet is an
orphan. It is consumed like a dropped flit and counted in
``ORPHAN_FLITS``. Orphans occur after a reset of the router itself, when a
neighbour goes on with a packet that the reset cut.

A head that arrives on a VC with an open packet also cuts that packet. This
is a guard only, since a sender that follows section 1.4 closes its packets
with its not-ready code before it sends a new head. The earlier
packet is closed without a cut mark, the output VC that it holds is freed
once the new head reaches the front of its VC, and its missing flits are
never sent. The next router sees that cut only when a later head arrives on
its own input VC.

4. AXI4-Lite registers
======================

4.1 Protocol
------------

The slave follows AXI4-Lite with a 16-bit byte address and a 32-bit data bus.
It performs one access at a time. A write starts when ``s_axi_awvalid`` and
``s_axi_wvalid`` are both high; ``s_axi_awready`` and ``s_axi_wready`` are
then asserted together for one cycle. A read starts on ``s_axi_arvalid``.
When a write and a read are both presented while the slave is idle, the write
is performed first. Address bits 1:0 are ignored. ``s_axi_awprot`` and
``s_axi_arprot`` are ignored. Registers honour ``s_axi_wstrb`` per byte; map
entries are written whole and ignore it.

A write to a register is performed at the first ``core_clk`` edge after the
``axi_clk`` edge at which its handshake completes, and ``s_axi_bvalid``
rises at the next ``axi_clk`` edge. The following table gives these edges,
counted in ``core_clk`` edges from the handshake.

====  ==================================================================================
Edge  Event
====  ==================================================================================
0     handshake: ``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_wvalid`` and
      ``s_axi_wready`` high at an ``axi_clk`` edge
1     the write is performed
2     ``s_axi_bvalid`` rises
====  ==================================================================================

A register read takes the value that the register holds in the cycle
before edge 1, and ``s_axi_rvalid`` rises at edge 2, as for a write. A map
read or write is performed at edge 2 and answered at edge 4 when no
injected head reads the maps at edge 2. Otherwise it waits for a cycle
without a head read as section 5 states, and it is answered by edge 32 at
the latest.

An access to an address that the map below does not list returns SLVERR (2)
and read data 0, and changes nothing. A write to a read-only register is
ignored and returns OKAY.

4.2 Register map
----------------

The following table lists the registers. Reset values apply after a reset of
the core domain; the maps are RAM and keep their contents across resets but
are undefined after power-up.

=========  =================  ====  ============  ==================================================
Offset     Name               Type  Reset         Fields
=========  =================  ====  ============  ==================================================
0x000      ID                 RO    0x4452_0001   identification
0x004      NODE_COORD         RW    0             4:0 x, 9:5 y, 14:10 z, 15 a, 17:16 b, 18 c
0x008      RING_SIZE          RW    0x0320_2020   5:0 kx, 13:8 ky, 21:16 kz, 26:24 kb (each 1 to 32, kb 1 to 4)
0x00C      CONTROL            W1    0             0: write 1 to clear every counter; reads 0
0x010      FAULT_X            RW    0             bit i: the node at X = i on this node's X ring is failed
0x014      FAULT_Y            RW    0             as FAULT_X for Y
0x018      FAULT_Z            RW    0             as FAULT_X for Z
0x01C      FAULT_MESH         RW    0             3:0 B positions, 9:8 A positions, 17:16 C positions
0x040+4p   FLITS_OUT[p]       RO    0             flits sent on output port p (p = 0 to 10), wraps
0x070      DROPPED_PACKETS    RO    0             heads dropped by section 3.3, wraps
0x074      ORPHAN_FLITS       RO    0             orphan flits consumed, wraps
0x400+4i   MAP_X[i]           RW    --            27:0 map word, i = 0 to 63; 31:28 read 0
0x500+4i   MAP_Y[i]           RW    --            as MAP_X
0x600+4i   MAP_Z[i]           RW    --            as MAP_X
=========  =================  ====  ============  ==================================================

Unused bits of the RW registers read 0 and ignore writes. Output ports are
numbered 0 ``xp``, 1 ``xn``, 2 ``yp``, 3 ``yn``, 4 ``zp``, 5 ``zn``, 6 ``a``,
7 ``bp``, 8 ``bn``, 9 ``c``, 10 ejection. Input ports use the same numbers,
with 10 for injection. A ring size outside its range gives undefined routes.

``FLITS_OUT[p]`` counts a flit at the edge that ends the cycle in which the
flit is on the port's tx pins (the ``ej_`` pins for port 10).
``DROPPED_PACKETS`` and ``ORPHAN_FLITS`` count a flit at the second edge
after it is consumed at the front of its VC, so one queued behind a waiting
packet is counted only once it reaches the front.
A write of 1 to ``CONTROL`` bit 0 clears the counters at edge 2 of its
write (section 4.1), one edge after other register writes take effect, and
the increments due at that edge are lost.

4.3 Fault maps
--------------

A node N is failed for this router when its bit is set in the map of an axis
along which N lies from this node: for the X+ neighbour (X = x+1 mod kx),
``FAULT_X`` bit x+1 mod kx; for the A partner, ``FAULT_MESH`` bit 8 + (1 - a);
for the C partner, bit 16 + (1 - c); for B, bit (b +- 1 mod kb). Only the
neighbour of each port is ever looked up, so only those bits matter. A write
to a fault register, to ``NODE_COORD`` or to ``RING_SIZE`` takes effect for
heads that reach route computation from the second core cycle after the
write is performed, and heads that reach it earlier are routed with the old
value. A link head reaches route computation in the second core cycle after
the edge at which it is driven onto the rx pins. A link head driven at edge
0 of the write (section 4.1) is therefore routed with the old value, and one
driven from edge 1 on with the new value. Software changes these registers
only while the router is idle.

5. Where requests meet
======================

The following table states the outcome wherever two requests can meet on one
address or resource in one cycle.

===============================================  ======================================================
Requests                                         Outcome
===============================================  ======================================================
AXI map access and an injected head's map read   The head reads first. The AXI access waits for a
in one cycle                                     cycle without a head read. If it has waited 16 core
                                                 cycles, injection credits are withheld (both classes,
                                                 no credit is returned) until a cycle without a head
                                                 read comes, the access is made then, and the
                                                 withheld credits are returned one per cycle
                                                 afterwards. While both classes are owed, the
                                                 returned classes alternate; which class comes first
                                                 is free. An AXI write to a map entry is seen by
                                                 heads whose map read comes after the write.
AXI write and read presented together            The write is performed first.
Two AXI accesses to one register                 In the order accepted; one access at a time.
Counter increment and CONTROL clear together     The clear wins; that cycle's increment is lost.
Sender's not-ready code while the VC of an open  The cut mark takes the first slot that is freed,
packet holds 8 flits                             and that slot's credit is not returned. The VC
                                                 returns no credit until the mark is placed.
Credit returned and a grant on one VC counter    Both apply: the counter is unchanged.
in one cycle
Receiver's not-ready code and a grant on one     The clear wins. The granted flit is sent and lost
VC counter in one cycle                          in the receiver's reset.
Several heads request one output VC              One is granted. While no input waits for the VC
                                                 (next row), a free VC goes to a requesting head,
                                                 round-robin over input ports.
A head at the front of its VC requests an        Its input joins the VC's waiting set. While the
output VC and is not granted it                  set holds inputs, the VC is granted only to the
                                                 next of them in port order after the input that
                                                 it was last granted to, once the VC is free and
                                                 that input's waiting head asks for it. The input
                                                 then leaves the set, and the VC stays free until
                                                 that head asks. An input in the set is granted
                                                 the VC after at most 10 grants to other inputs.
Heads on several VCs of one input request one    The input waits in the set once for all of them,
output VC                                        and stays there while one of them still waits.
                                                 Its turns go round-robin over those VCs in VC
                                                 order, so a head at the front is granted after at
                                                 most 43 grants of the VC to other heads, counted
                                                 from the cycle in which it is first refused.
Several inputs request one output port           One is granted per cycle, round-robin over inputs.
Several VCs of one input want the switch         One is chosen per cycle, round-robin over VCs.
A tail leaves and the next head of the same      The output VC passes to that head without a free
input VC wants the same output VC                cycle, unless another head requests that output
                                                 VC in the same cycle or any input waits for it,
                                                 the same input included. The VC is then freed
                                                 and granted from the next cycle on as above.
Flit on a VC whose credit was never given        Undefined; a sender never does this.
AXI access while the core domain is in reset     Accepted at the first two ``axi_clk`` edges after
                                                 ``core_rst_n`` falls, then not accepted (ready
                                                 low). Accepted accesses are answered as section
                                                 6.1 states.
AXI access in the first cycle after a reset      Accepted and performed normally.
ends
===============================================  ======================================================

6. Resets
=========

6.1 Core domain
---------------

``core_rst_n`` resets the core domain: every buffer, queue, allocation,
credit counter, register and counter. From the first ``core_clk`` edge after
``core_rst_n`` falls until the internal reset is released, every link,
injection and ejection port drives its not-ready code on both directions,
and inputs are ignored. The internal reset is
released at the second ``core_clk`` edge after ``core_rst_n`` rises. From
then on every port drives the ready code. Each rx and the injection port
return their initial credits once they see their sender ready, and each tx
and the ejection port count the credits that their receivers return
(section 1.4).

The AXI slave learns of a core reset through a two-stage synchronizer, so a
handshake can still complete at the first two ``axi_clk`` edges after
``core_rst_n`` falls. Such an access is not performed. From the third edge
the slave holds ``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready``
low, and at that edge it answers with SLVERR (read data 0) every accepted
access whose response has not yet risen. An access accepted before
``core_rst_n`` fell may or may not have been performed. Its response can
still rise at the first edge with the answer that the core domain gave
before its reset, OKAY included, and no response rises at the second edge.
Accesses are accepted again from the third ``axi_clk`` edge after
``core_rst_n`` rises.

6.2 AXI domain
--------------

``axi_rst_n`` resets the AXI slave only. Traffic continues. While it is
asserted and until it is released at the second ``axi_clk`` edge after
``axi_rst_n`` rises, the slave holds every ready and valid output low. An
access that was accepted before is abandoned without a response; it may or
may not have been performed. No access is performed that the master did not
issue, and none is performed twice.
