.. ==========================================================================
.. specification.rst : Denmark-RTR block specification
.. ==========================================================================

=========================================
Denmark-RTR specification
=========================================

Denmark-RTR is the network router of one node of a six-dimensional torus. It
has ten link ports, one injection port and one ejection port to the node's
network interfaces, and an AXI4-Lite slave for configuration. It is built in
ASAP7 as one flat block, ``denmark_rtr``. The base revision is signed off at
1.02 GHz (980 ps, SS, 0.63 V, 100 C, all corners held). The final revision
reaches 1.06 GHz (943 ps) by timing ECO rounds on the routed base database.

Ports, flit formats, routing rules, registers and reset behaviour as seen
from outside are defined in the interface document (Denmark-RTR interface).
This document gives the structure that produces them.

1. Block
========

The block has one level. It is not partitioned, so that the timing ECO
works on one database. The plan sized the block at about 50,000 placed
cells, and the design is about 3.3 times that. The following table gives
the synthesized cells by unit at the present freeze (``fb91ff8``, run S1),
with the reason for each unit's size. Areas include the macros.

=========================  =======  ==========  ============================================
Unit                       Cells    Area (um2)  What sets the size
=========================  =======  ==========  ============================================
Link input units (10)      103,210  15,075      8 VCs per port for deadlock freedom with
                                                detours (message model); the marks and route
                                                of every queued flit in flops, so that any
                                                queued head has its route (review R2-3);
                                                kept selects and grant copies of the
                                                allocation loops; owed credits, waiting
                                                marks and cut marks; buffer macros
VC allocator               35,041   3,790       waiting sets, served inputs and turn selects
                                                of 82 output VCs, and each port's second
                                                decision of its winners
Injection unit             7,408    1,309       two 8-flit class FIFOs in flops, map merge,
                                                map macros
Crossbar                   6,518    802         11 x 11 of 72 bits
Output units (11)          5,420    726         output registers and credit counters
Configuration              4,155    535         registers, fault maps, 32-bit counters
Switch allocator           3,245    354         11 round-robin arbiters and credit tests
Top level                  722      91          port logic and synchronizers
Total                      165,719  22,684
=========================  =======  ==========  ============================================

The sizing parameter ``NUM_VC`` (virtual channels per link port) is 8:
two message classes, each with a dateline pair of ordinary channels and a
dateline pair of detour channels. Fewer channels would need the detour and
ordinary channels to share a dateline pair, which the message model shows
to deadlock (section 8).

1.1 RTL freeze
--------------

The RTL is frozen at commit ``fb91ff8``. After the freeze an RTL change
needs a reason from a report, a review or a failing test. The freeze before
it (``d4b72da``) mended misses of the bench runs ``va_fairness``,
``owed_credits`` and ``cut_marks`` and of the four-state reset check:
output VCs are granted in turn from a waiting set (section 3.3), owed
credits are returned round-robin with freed ones on every input (section
3.2), and packets cut by a partner's not-ready code are closed by cut
marks, with the owed-credit pointer now reset. Its allocator's port state
decides its own port's winners from the request copies, and the requests
carry their port one-hot, which keeps the behaviour cycle for cycle and
keeps the VA request registers' paths short. That RTL failed the size
check, so ``fb91ff8`` rewrites the logic of the switch allocator, the
injection unit, the configuration and the VC queue with every register and
its next state unchanged, each proven against ``d4b72da`` (run S1). The
following table gives the synthesized cells by module at the four commits
(``make synth``).

=====================  ==============  ==============  ==============  ==============
Module (all copies)    ``34acecf``     ``02d0f15``     ``d4b72da``     ``fb91ff8``
=====================  ==============  ==============  ==============  ==============
``rtr_vc_queue``       66,418          75,075          77,807          77,108
``rtr_vc_alloc``       13,167          26,499          35,041          35,041
``rtr_input_unit``     13,080          13,112          12,981          12,981
``rtr_grant_select``   11,997          12,249          12,249          12,249
``rtr_crossbar``       6,522           6,518           6,518           6,518
``rtr_output_unit``    5,420           5,420           5,420           5,420
``rtr_inj_unit``       4,992           4,991           4,991           3,713
``rtr_sw_alloc``       4,648           4,945           4,959           3,245
``rtr_config``         4,725           4,754           4,754           4,155
Other                  3,891           3,957           5,289           5,289
Total                  134,860         157,520         170,009         165,719
Area with macros       19,348 um2      21,778 um2      23,093 um2      22,684 um2
=====================  ==============  ==============  ==============  ==============

The size check counts 149,260 cells without buffers and ties at
``fb91ff8``, within its 150,000. The waiting sets, served inputs and turn
selects of the 82 output VCs double the VC allocator, and its second
decision of the winners in each port adds a third again. Rewrites of the
allocator with its registers unchanged saved at most 7.3% of it and
lengthened its paths, so none was taken. The turn marks of every queue,
the cut marks and the request copies add about 10,700 cells to the queues.

The flow sizes the outline from the synthesized area for 47% utilization
once routed, with the growth of placement and routing measured on run R14
(section 7.3). At ``fb91ff8`` that gives a core of 241.92 um and a die of
246.24 um square (60,634 um2), over the 53,000 um2 goal, which is listed
as a miss. The outline of ``182bd83`` (52,918 um2, 134,510 cells) met it.

2. Units
========

The following table lists the units.

======================  =====  ====================================================================
Module                  Count  Contents
======================  =====  ====================================================================
``rtr_input_unit``      10     input register, route computation, 64 x 64 buffer with bypass
                               register, marks and route of every entry in flops (two front
                               registers and a ring of six per VC), per-VC queue state and
                               allocation, registered VA and SA picks, launch register, credit
                               return
``rtr_inj_unit``        1      input register, three map reads, merge and hints, route
                               computation, one 8-flit FIFO per class, launch register, credit
                               return and withholding
``rtr_route``           11     next port, output VC and route state from a registered head
``rtr_vc_alloc``        1      winner per input, busy bits, waiting set and turn per output VC, handoff
``rtr_sw_alloc``        1      input-first separable switch allocator, round-robin, credit test
``rtr_crossbar``        1      11 x 11, 72 bits, one-hot selects from the launch stage
``rtr_output_unit``     11     output register at the pins, credit counters, link start
``rtr_axi_slave``       1      AXI4-Lite protocol in ``axi_clk``, request and response handshake
``rtr_config``          1      registers, fault maps, counters, map access in ``core_clk``
``rtr_buffer_ram``      10     wrapper of ``fakeregfile_64x64``
``rtr_map_ram``         3      wrapper of ``fakeram7_64x28``
``rtr_grant_select``    --     select of register inputs by the grants of the cycle
``rtr_switch_select``   11     select of the switch pick registers, six choices
``rtr_grant_copy``      55     an input's switch grant, hold, pop and VA grant for one group of loads
``rtr_clock_gate``      --     wrapper of the ICG cell
``rtr_reset_sync``      2      reset synchronizer, asynchronous assertion
``rtr_sync``            --     two-stage synchronizer of a level
======================  =====  ====================================================================

3. Pipeline
===========

3.1 Link input to output
------------------------

The stages are counted in ``core_clk`` edges. At edge 0 the upstream router's
output register drives a flit onto this router's rx pins. Each stage below
does its work in the cycle before its edge and registers the result at that
edge.

====  =====  ==============  ==========================================================
Edge  Stage  Place           Work
====  =====  ==============  ==========================================================
1     IR     input unit      input register at the pins
2     RC     input unit      route computation on a head; the flit is written to its
                             VC's region of the buffer, or to the bypass register
3     VA     centre          output VC allocation of a head
4     SA     centre          switch allocation; the buffer captures the read address,
                             the credit is registered at the rx credit pins and the
                             output VC's credit counter is decremented
5     RD     input unit      buffer data, or the bypass register, into the launch register
6     XB     centre, output  crossbar into the output register at the tx pins
====  =====  ==============  ==========================================================

A head therefore needs 6 cycles pin to pin. Body and tail flits skip VA and
keep their VC's output VC; they can win SA in the cycle after RC.

3.2 Input unit
--------------

Each VC owns a fixed region of 8 entries of the buffer (entries 8v to 8v+7)
with a read pointer and a count, and the write pointer is their sum. Every
flit takes the next entry of its VC's region. Its head and tail marks and, for
a head, its route (output port, class, route state and a drop mark) are kept
in flops in 8 places per VC, so that any queued head has its route without a
buffer read. The front and second places are registers, and a pop moves the
second into the front. The six places behind them form a ring in the order
written, with a one-hot head position. A pop moves the ring's head into the
second register. A write fills the first free place, and in the ring that
place follows from the head position and the count alone, so a ring place is
clocked only by its write. The following table gives the place of a flit
written to a VC that held c flits, with h the ring's head position before the
edge and ring places counted modulo 6.

==========  ======================  ======================
Held (c)    Without a pop           With a pop
==========  ======================  ======================
0           front                   --
1           second                  front
2           ring place h            second
3 to 7      ring place h + c - 2    ring place h + c - 2
==========  ======================  ======================

The two front registers share one clock gate, opened while the VC is the
switch pick or a write may fill one of them, and the pop selects their data
(hold, fill or move up) through a kept select. No grant reaches a clock
enable, because a gate's clock pin is reached earlier than the flops behind
it. A flit whose VC has no queued flit, arriving while the bypass register is
free, is held in the bypass register instead of being written to the buffer.
It still takes its entry number, and it is read from the bypass register when
that entry reaches the front. The buffer is read at the address of the switch
request in every cycle in which that request is made and its flit is not in
the bypass register, granted or not, so that the read enable waits for no
grant. Only the read of a grant reaches the launch register. A buffer entry is
written again only a whole credit loop after it was read, and a flit written
at one edge can be read from the next, so read and write never meet on one
entry.

Each VC holds a current allocation (valid, drop, output port and the fields of
the output VC) for the packet at its front, a started bit that is set once a
flit of that packet has left, and a next-allocation valid bit for the head
behind a front tail. A VC is always granted the output VC that its front or
second place names, so the current allocation is loaded from that place. The
port and VC fields are loaded from the front place in every cycle in which no
allocation is valid and the VC holds a flit or takes one, and from the second
place when a front tail leaves, so a VA grant sets only the valid bits. The
VC's state is clocked only while it holds a flit or takes one, and no request
reads the fields of an empty VC. A VC requests VA for its front head when that
head has no current allocation, or for the head right behind its front when
the front flit is a tail that holds an output VC (early allocation). An early
request is made only by the VC that holds the input's switch request in the
same cycle, and it is granted only while that tail's output VC has a credit.
The switch allocator tests this credit for the switch request, and each input
masks its VC allocator winner with the result after arbitration (section 3.3).
An early request that wins its port's arbiter without a credit costs that port
the cycle, and the arbiter's pointer moves past it. The early request waits
while the tail lacks a credit, because a head that held an output VC behind a
tail blocked on credit can close a cycle of waits between two routers even
when the routes are acyclic.

A VC is ready for SA when its front flit has a current allocation. The switch
allocator tests the output VC's credit. A front flit of a dropped packet, or
an orphan, needs no credit. It is popped when its VC is the input's SA pick,
without a switch request and without using the crossbar. On a grant the entry
is popped and its credit is returned at the same edge. When a tail is granted,
the next allocation (if any) becomes current.

A sender-state flop beside the input register's valid flop registers the
sender's ready code in every cycle. Each VC has an owed-credit count of 4
bits. While the flop shows the sender not ready, and in reset, each count is
loaded with 8 less the entries that the VC holds after the edge (its count
with that edge's write, cut mark and pop applied), and no credit is
returned. While it shows the sender ready, the credit register takes one
owed credit in every cycle in which a count is above zero, of the VC that a
round-robin pointer picks among those counts, and that count is decremented.
A pop's credit goes straight to the credit register only while every count
is zero, which keeps the credit loop of section 3.6 in steady traffic.
Otherwise the pop's credit is added to its VC's count and waits for its
turn, so that a VC that pops in every cycle cannot hold back the others. The
injection unit keeps the same counts for its two class FIFOs. Its withheld
credits (section 3.5) are owed credits of the same kind, which are not
returned while withholding lasts.

A cut mark (section 3.4 of the interface) is an entry without a buffer
word. While the sender-state flop shows the sender not ready, every VC whose
open flag is set (the last entry written was not a tail) is due a mark. One
due VC per cycle, the lowest first, gets its mark at the edge if it held
fewer than 8 entries before that edge. A due bit per VC keeps a VC due
after the sender is ready again. The mark's entry has head 0, tail 1 and
route state 010, so the picks, the switch request and the VC allocator treat
it as the packet's tail. The RD stage sets the head mark of a non-head
entry whose dt bit is set, and the output unit then writes st 0, dt 1 and
dl 0 into bits 26:24. Entries other than heads therefore keep only the dt
bit of their route state. A mark that arrives on the rx pins is written
like a flit, with its head mark cleared, or as an orphan if its VC has no
open packet. The picks see a placed mark one cycle late, which keeps the
placement off the pick logic.

A due VC takes no part in the owed-credit round-robin, and its pops'
credits go to its count, so that its sender gets no credit of the VC before
the mark is placed. A mark placed while the sender is ready takes one of
the slots that its count owes. The injection unit places its marks only
once MR and MX hold no flit, so that every flit sent before the network
interface's not-ready code is written ahead of them.

A head that reaches the front while the current allocation is valid and
started has cut the packet ahead of it without a mark (the guard of section
3.4 of the interface). The VC then requests neither VA nor SA until its
allocation is cleared. One cut VC per input is cleared per cycle, the
lowest first, and at the same edge its output port and output VC are
registered as a release, which frees that output VC in the VC allocator at
the next edge without a tail. The head then requests VA like any other. A
cut packet of a dropped allocation only clears the allocation.

3.3 Picks and allocation
------------------------

Each input unit holds one registered VA pick and one registered SA pick, each
one VC or none, together with the requests they make. A switch request carries
the output port and output VC. A flit that is only consumed makes no switch
request, and the SA pick pops it at the end of its cycle. A VA request carries
the output port and output VC, the early and keep bits and the waiting mark of
its head. Both requests name the output VC one-hot, so that a credit flag or
busy bit is found with one AND-OR level per port, and the VA request also
names its output port one-hot, decoded for each outcome ahead of the pick
select. The VA request is registered twice: the winners returned to the
inputs read one copy, and the port state and waiting sets of the VC allocator
read the other, from which each port decides its own winners again. No
register of the allocator therefore waits for the winners, and the load of
each request register stays small. The allocators start from flops and see no
credit fan-out. During each cycle the unit chooses the picks of the next cycle
from its queue state after the coming edge. Only the two picked VCs depend on
the cycle's grants, so their candidates are prepared for each outcome, and the
grants select among them with one mux level before the pick and state
registers. Only the switch pick can pop, so its state after a pop is prepared
once, from the picked VC's state, and offered to the pop select of every VC,
while each VC prepares its own state without a pop. The popped state includes
a flit written to the picked VC at the same edge and the VA grant of the same
cycle, under which the next allocation becomes current as the front tail
leaves. The selects are instances of ``rtr_grant_select`` and
``rtr_switch_select``, which synthesis keeps as modules, because a module
mapped with all inputs at time zero would fold the late grants back into the
logic that prepares the candidates. Leaving the queue state selects to
synthesis saved about 11,500 cells in run T7g, but the SA loop then ended at
the queue counts.

The allocators return to each input its switch grant, its hold, its switch
credit test and its unmasked VA winner. The input takes its grants in five
kept copies of ``rtr_grant_copy``, one for each group of loads: the queue
state, the front registers, the RD stage and the pop, the switch select and
the VA select. Each copy forms the pop (grant or consumed flit) and the VA
grant (winner, and for an early request the credit) in one gate, so that no
grant drives every select of the input. The copies hold every grant low while
the reset is asserted, so that each select takes its no-grant choice, and only
that choice is reset ahead of the select. There the count and the valid bits
clear, and the ring's head position is set to its first place so that it is
one-hot from the first write. The read pointer is not reset, because the write
place follows from it and the count. No reset gate follows a grant. A VC is
marked credit-blocked from the credit test alone.

The following rules choose the next picks. The other VCs are taken
round-robin, starting after the current pick, ahead of the picked VCs,
whose state depends on the grants.

=====  ============================================================================
Pick   Order
=====  ============================================================================
SA     the current SA pick alone while its request had a credit and lost its
       port's arbitration; otherwise the other ready VCs that are not marked
       credit-blocked and a head that wins VA in this cycle round-robin, then
       the current SA pick if it is still ready
VA     first the heads at the front of the other VCs round-robin, except
       heads whose output VC another VC of the input holds the waiting mark
       for, then the request of the current SA pick (its front head or an
       early request), then the current VA pick: the early request for its
       next head if its front head wins VA in this cycle, otherwise its
       request if it still requests
=====  ============================================================================

The picks treat a head written at the coming edge as routed, to keep route
computation off the pick logic. A head that route computation drops therefore
makes one VA request, which no arbiter grants, and it is consumed from the
following cycle on. That request names no output port, so it wins nothing,
joins no waiting set and moves no pointer. An early request goes out only in a
cycle in which its VC is also the SA pick, because only that VC's tail credit
is tested. A head that wins VA joins the SA order, and when its VC is the SA
pick in the next cycle, the early request for the head behind it goes out in
that cycle too. Since the current pick comes last in each order, a VC that
waits for a busy output VC or for a credit cannot hold back the others. A pick
that had its credit is held after a lost arbitration, because an input whose
pick moved on would ask for that port only in some cycles and could lose every
round-robin decision of the port to inputs that ask in every cycle. The port's
round-robin then bounds the wait. The held pick's VA request goes out only if
it is a plain request or the held VC's own early request.

A switch request that finds no credit marks its VC as credit-blocked, and
the SA pick passes marked VCs over, so that VCs waiting for credits do not
take turns beside a VC that has them. In each cycle one marked VC,
round-robin, looks up the registered credit flag of its output VC, and it is
unmarked at the next edge if the flag is set. A VC is unmarked when it loses
its allocation. Orphans and flits of dropped packets make no switch request,
so they never mark their VC.

Each input unit offers at most one head per cycle with the output VC that its
route names. Each output VC keeps a busy bit, a handed-over bit, a waiting set
of input ports and the number of the input that it was last granted to. A
plain request from a head at the front of its VC that is not granted puts its
input into the waiting set of that output VC. While the set is empty, a
request takes part when its output VC is free, and each output port grants at
most one such head per cycle, round-robin over the inputs from a pointer of
the port that moves on these winners. While the set holds inputs, the VC is
granted only to the first of them after the input that it was last granted
to, and only once the VC is free and that input asks for it with its marked
head. The input then leaves the set. The VC stays free until that head asks,
so a head whose input asks for its VC only in some cycles cannot be passed
over by a VC that is freed and taken again in the other cycles. An early
request joins no set. Its head joins once it reaches the front.

Several VCs of one input can want the same output VC, and the input has one
place in its set for all of them. Each VC holds a waiting mark, which a head
at the front takes when it is refused and no other VC of its class holds the
mark for the same output VC. Only a marked head takes its input's turn, and
the request carries the mark, because a head written at the edge before its
request asks before its unit can compare its route with the others. When a
head at the front is granted while another VC of its class has a head at the
front for the same output VC, the mark passes to the next such VC after it,
in VC order, and the request tells the allocator so, which keeps the input in
the set or puts it there. These VCs therefore take their input's turns
round-robin. Only heads of one class can
want the same output VC, so the input compares its VCs within a class, and
the injection unit, whose two queues hold one class each, compares none.

An input in a waiting set is granted the VC after at most ten grants
(NUM_PORTS - 1) to other inputs. A head at the front of its VC is granted in
one of the next four turns of its input, after at most three other VCs of its
class, so at most 43 grants of its output VC go to other heads between the
cycle in which it is first refused and its own grant.

An early request that names the output VC which the requesting VC's own
front tail holds carries a keep bit. It is granted, outside the round-robin
and with no free cycle between the packets, when no other head requests that
output VC in the same cycle and its waiting set is empty (self-handoff). A
waiting head on another VC of the same input therefore also ends the
handoff. The VC is freed at the edge at which its owner's tail is granted,
unless a keep request for it has been granted. The winner returned to each
input is decided at each port, against the inputs that name that port, from
the registered requests and port state (busy bits, waiting sets, the inputs
last granted and the pointers), and one OR across the ports takes the winner
of each input. For a free VC it is the choice that a round-robin arbiter of
the port would make. A winner's busy or handed-over bit is set only if its
input takes the grant, which for an early request needs the input's switch
credit test (section 3.2), so a winner refused for lack of credit leaves its
output VC as it was.

Back-to-back one-flit packets P1, P2 on one input VC to one output VC then
move one per cycle: P2 is written at the edge at which P1 is allocated, P2
is allocated by handoff in the cycle in which P1 wins SA, and P2 wins SA in
the next cycle.

3.4 Route computation
---------------------

``rtr_route`` reads only registered head fields (section 2.1 of the
interface), the input port number and static configuration: own coordinates,
ring sizes and one failed flag per output port, derived in ``rtr_config``
from the fault registers. It applies sections 3.1 to 3.3 of the interface and
returns the output port, the output VC, the route state (dl, dt, st) and a
drop mark. Each unit that computes routes holds its own copy of this
configuration, loaded one cycle after the registers change, because the
configuration's fan-out across the block would otherwise start the RC stage
late. A write therefore reaches route computation one cycle later than the
registers, which is within the delay that the interface allows.

The copies load, and the unit gates open, in the cycle after each load of
the configuration registers, which ``rtr_config`` marks with a flop of its
own (``route_update``). Only in that cycle can the configuration change.
The gates were first opened by comparing each copy with the configuration,
and that comparison ran through the fault lookup and across the die into
gates near the clock root, 324 ps short of setup after the tree (run R8).
An assertion in each unit (``copy_current``) requires the copy to equal the
configuration in every other cycle out of reset.

3.5 Injection
-------------

An injected head adds two stages ahead of RC.

====  =====  ==========================================================================
Edge  Stage  Work
====  =====  ==========================================================================
1     IR     input register at the ``inj_`` pins
2     MR     the three maps are read at the logical coordinates of a head in IR
3     MX     map words merged, hints computed, translated head registered
4     RC     route computation; flit and route written to its class FIFO
5     VA     output VC allocation
6     SA     switch allocation, credit at the ``inj_credit`` pins
7     RD     FIFO entry into the launch register
8     XB     crossbar into the output register
====  =====  ==========================================================================

Body and tail flits pass MR and MX unchanged, so order is kept. An injected
head needs 8 cycles pin to pin. Each class FIFO holds 8 flits, as deep as the
injection credit loop.

An AXI map access uses a cycle in which IR holds no head. The wait for such
a cycle is bounded as the interface states: after 16 cycles the unit
withholds injection credits until the network interface runs out of credits
and a free cycle comes.

3.6 Credit loop
---------------

The credit loop of a link VC, counted edge by edge from an upstream grant at
edge -2: RD at -1, XB at 0, IR at 1, RC at 2, VA at 3, SA at 4 with the
credit registered at the rx credit pins, the upstream counter incremented at
5, and the next upstream grant on that credit at 6. The loop is 8 edges for a
head and 7 for a body flit, so a region of 8 entries carries one flit per
cycle on a single VC. No stage may be added to this loop. The injection loop
is the same length for a network interface that drives a flit in the second
cycle after its credit appears on ``inj_credit``. Behind an output unit,
which takes four cycles from credit to flit, it is 10 edges for a head and 9
for a body flit, because an injected flit's credit leaves at SA two edges
later than a link flit's (section 3.5).

The loop assumes that a link joins two routers' pins within one cycle each
way. A link with its own register stages adds two edges per stage pair, and a
single VC then carries 8/(8+n) flits per cycle; a port with traffic on two or
more VCs still carries one flit per cycle.

4. Allocators and crossbar
==========================

The switch allocator is input-first separable: each input port offers one VC
(section 3.3), and each output port grants one of the inputs that request
it, round-robin. A request takes part only while the output unit's
registered credit flag for its output VC is set, and this test is also the
tail credit of an early VA request from the same input. As in the VC
allocator, the outcome for each input is decided per input against the
inputs that request the same output, so a request passes one gate and a wide
NOR on its way to the grant. A request that has its credit and loses is
returned to its input as held, from the same gate level as the grant. The
grant is registered at SA, and the launch register of the input unit holds
the flit, its marks and a one-hot select of its output port. The select is
cleared in cycles without a flit, so each output's crossbar mux reads the
launch registers with the selects alone and writes the output register.

Each output unit counts credits for each VC of its receiver (4 bits, 0 to 8).
A counter is decremented at the SA grant and incremented at the edge after a
credit reaches the tx credit pins, so a grant is never made past credit. The
tx credit pins drive the counters, their flags and the enable of the counters'
clock gate with no input register, because a register there would add an edge
to the credit loop (section 3.6). This path has the cycle less the input delay
of its port group (section 7.1), at least 518 ps at 943 ps. Each VC also has a
registered flag that is set while it holds a credit, and only the allocators
read these flags. The counters are cleared in reset and while the receiver
shows the not-ready code, and otherwise count the credits that it returns
from zero. The output register holds the not-ready code (valid low, VC 0) in
reset and the idle code (VC 7) in cycles without a flit. Its gate is also
open while it holds the not-ready code, so that the first edge after reset
loads the idle code. When the not-ready code and a grant meet, the counter
is cleared.

5. Configuration
================

``rtr_axi_slave`` runs on ``axi_clk``. It accepts one access, holds its
address, data and strobes in registers, and raises a request level. The
core side samples the level at ``core_clk``, performs the access and raises
an acknowledge level with the read data and response. The slave then
completes the AXI response and drops the request, and the core side drops the
acknowledge. Because the clocks are synchronous with aligned edges, these
paths are timed by STA with one core period, and no synchronizer is needed.

A four-phase handshake of levels is used, not toggles, so that a reset of
either side cannot create or repeat an access: a reset only lowers a level.
The slave learns of a core reset from ``core_rst_n`` synchronized into
``axi_clk`` by a two-stage ``rtr_sync`` (both edges synchronized, plain
flops), answers a pending access with SLVERR and holds its ready outputs low
while the synchronized reset is asserted.

``rtr_config`` holds the registers of the interface's section 4. Map accesses
go to ``rtr_inj_unit``. The counters count flits sent on each output port,
dropped heads and orphan flits.

6. Clocks, resets and modes
===========================

6.1 Clocks
----------

``core_clk`` runs at 980 ps in the base revision and 943 ps in the final
one. ``axi_clk`` is an input at exactly twice the period with its rising
edges on ``core_clk`` rising edges. Both trees are balanced to one insertion
delay, because their edges are aligned at the pins.

6.2 Resets
----------

Each reset is asserted asynchronously and released through an
``rtr_reset_sync`` of two flops with asynchronous reset, in its own domain.
All other flops have a synchronous reset, because ASAP7's scan flops have
none. Every clock gate's enable includes its domain's synchronized reset, so
that gated registers see the reset. While ``test_mode`` is 1, each
synchronizer's output follows its reset pin directly, so a tester controls
every reset in the scan modes. The behaviour of each reset alone is
given in section 6 of the interface.

6.3 Modes, scan and clock gating
--------------------------------

There are two modes: ``func``, and ``shift`` at 10 ns with ``scan_en`` and
``test_mode`` held at 1. Scan is full: every flop except those of the two
reset synchronizers, which have an asynchronous reset, is a scan flop. The
chains are stitched from the global placement, one clock domain per chain:
15 chains of about 1,000 flops on ``core_clk`` and one of about 60 on
``axi_clk``. A synchronizer's first stage is always followed on its chain by
its own second stage. Each ``scan_out`` is driven through an AND with
``scan_en``, so that it stays low in functional operation, and a port
buffer at the pin, as every other output has. Clock gates are
ICG cells behind ``rtr_clock_gate``, with ``scan_en`` on their test input.

Clock gating has two levels. A unit gate at the root of a unit's branch
drives the register gates and the plain flops of that unit: one for each
link input unit, the injection unit, the VC allocator, the switch allocator
and the configuration. The AXI slave's gate on ``axi_clk`` and the two
register gates of each output unit (output register, credit counters) sit
on the root branch themselves and serve as those units' unit gates, because
their enables come from the unit's own pins, from the crossbar word and from
the grant, which must not reach a gate nearer the clock root. Every term of
a unit gate's enable is registered in the block or comes from the unit's own
input pins, and is never a grant. Every register gate's enable below a unit
gate implies the unit gate's enable. The following table gives the terms.

======================  ===================================================================
Gate                    Open while
======================  ===================================================================
link input unit         the input register holds a flit, the queue, bypass, RD or launch
                        stage holds one, the sender-state flop shows the sender ready and
                        an owed count is above zero, a VC is due a cut mark, the credit
                        register holds a credit or the not-ready code, the sender-state
                        flop changes, the configuration's load mark is set, reset
injection unit          as a link input unit, and while a map access waits or is made
VC allocator            a registered VA request, a registered switch request for a tail, a
                        release, reset
switch allocator        a registered switch request, reset
configuration           an AXI request or acknowledge level is high, a registered counter
                        event, reset
output register         a crossbar word arrives, the register holds a flit or the not-ready
                        code, reset
credit counters         a grant, a credit or a change of the ready code at the tx credit
                        pins, reset
AXI slave               ``s_axi_awvalid``, ``s_axi_wvalid``, ``s_axi_arvalid``, an access
                        in progress or a response not yet taken, reset
======================  ===================================================================

Below the unit gates, every register group whose contents change only with
traffic or configuration sits behind its own gate, as before: each input
unit's queue, marks and routes, its pick and request registers and its
credit return register, each VC's allocation state, the allocators'
priority state, the counters and the configuration registers. The input
register's flit flops stay on the root branch, behind a gate opened by the
``rx_valid`` pin, because the flit must be captured at the edge at which it
arrives. Each of the 23 macro clock pins (the buffer's read and write clocks
and each map's clock) has its own gate in its wrapper, opened by that pin's
access: the buffer's write enable (from the input register), its read enable
(from the registered switch request) and the map's chip enable (a head in
the input register or an AXI access). These enables are registered a cycle
ahead, so the earlier clock of the macro gates costs them nothing. Every
gate has ``scan_en`` on its test input.

At idle only the root trunk to the unit gates, the output units' and the AXI
slave's gates, the input registers' gates, the valid and sender-state flops,
the macro gates and the synchronizers is clocked. A port whose sender stays
in reset (a failed neighbour) does not keep its input unit clocked, because
the owed counts hold their values while nothing is written or popped. The macros' read and write enables are low at idle.

7. Timing
=========

7.1 Budgets
-----------

The SDC is in ps, one file per mode, arranged by clock and interface. The
following table derives the port budgets from the shares that the limits
give, at both periods.

==========================  =======  ==============  ==============
Ports                       Share    At 980 ps       At 943 ps
==========================  =======  ==============  ==============
cabled links                40.3%    395 ps          380 ps
group links, inj, ej        45.1%    442 ps          425 ps
AXI4-Lite (``axi_clk``)     50.1%    982 ps          945 ps
scan, test, resets          40.0%    392 ps          377 ps
every port in shift         40.0%    4000 ps         4000 ps
==========================  =======  ==============  ==============

Input and output delays count from the mean clock arrival at the registers,
so a port register has the rest of the cycle less its own clock-to-output or
setup. Setup uncertainty is 3% of the base period (29.4 ps, 58.8 ps on
``axi_clk``) and hold uncertainty 8 ps, at both periods. Cells and nets are
derated by 5% early and late. The macros have only a typical view, so their
delays and checks are derated by 1.5 late at the slow corner and by 10% early
and late elsewhere, and every figure through a macro is an estimate.

7.2 Critical stages
-------------------

The stages that set the clock are SA and VA (the request read from the pick
registers, the credit flag test and the output port's arbiter at the centre,
and the grant back across up to 95 um from a corner input into one mux
before the pick and state registers), XB (launch register to the output
register on the far side, up to about 230 um of Manhattan wire and an 11:1
AND-OR), MR to MX on an injected head (the map's read derated to about
330 ps, then the merge and the hint subtraction) and RC. XB must fit one
cycle, because the credit loop has no spare stage.

Placed with setup repair on the placement estimate (run T10), the RTL of the
last freeze met 980 ps after 175 cells were resized and 25 buffers added,
and 943 ps after 595 resized cells and 58 buffers, from -46.4 and -56.8 ps
before repair. The allocation loops therefore miss 943 ps by less than 5% of
the period at placement and keep their structure. The skew of the tree and
the extracted wires, which the estimate leaves out, set the real gap.

7.3 Floorplan and power grid
----------------------------

The core is square, sized from the synthesized cell area so that cells and
macros fill 47% of it once routed, inside the 44% to 48% that the crossbar's
wiring allows, with room for the growth that placement repair, the clock
tree and hold repair bring (7.2% and 9.3%, measured on run R14). Ports are placed as the following table
gives, each port's pins in one contiguous group.

=========  =====  ==================================================
Side       Layer  Ports, in edge order
=========  =====  ==================================================
north      M7     X+, X-, Y+
south      M7     Y-, Z+, Z-
east       M6     A, B+, B-, C
west       M6     injection, ejection, AXI4-Lite, clocks, resets, test
=========  =====  ==================================================

Each buffer macro is flush with its port's edge, within the port's pin span,
in R0 or MY so that its M4 pins are on a vertical edge and face the core.
The three maps are stacked against the west edge beside the injection pins.
A soft keep-out along each macro's pin edge leaves room for the buffers
that the macro inputs need for hold. The centre of the core is kept free of
macros for the crossbar and the allocators. The core reset synchronizer is
placed at the centre of its loads rather than beside the reset pin,
because its output reaches every unit's synchronous reset and every clock
gate's enable within the cycle, while the pin's path into it is
asynchronous.

The grid has the M1 and M2 rails, vertical M5 straps every 5.4 um that
join them (each VDD and VSS pair 0.216 um apart, six M3 pitches, so that
the M3 pads of their via stacks lie centred on M3 tracks), and a mesh of M8 and M9 straps 1.4 um wide with a strap of each
net every 5 um, VDD and VSS alternating. Wherever an M5 strap crosses an M8
strap of its net, four rows of cuts join them. Each macro has a grid of its
own, which lays pairs of M5 straps across the macro's M4 supply pins, every
2.16 um over a buffer macro and every 1.08 um over a map, and joins them to
the pins below and to every M8 strap of their net above. M8 runs on over
the macros, so the mesh carries a macro's current from the bumps along the
edge. Signals are routed on M2 to M7, and M8 and M9 carry only the supply.

Detailed routing runs in two calls that each save their database. The
first runs the router's iteration 0 and its full rip-up iterations 1 and 2,
the second repairs the markers left up to iteration 64.
AO221x1 and AO33x2 are not used, and AO222x2 and AO32x1 get one site of
padding on each side, because their five or six input pins share three M2
tracks and held most of the M2 end-of-line markers of run R6.

The supply is fed at bumps on a 50 um pitch for each rail, VSS offset from
VDD by half a pitch in both directions, and the drop is judged from those
bumps. The bump grid is placed so that each edge of the core has a row of
bumps of one rail on it and a row of the other rail 25 um inside it, as the
following table gives. At placement the flow's drop estimate (``make
ir-trial``) reads 2.35% on VDD and 2.53% on VSS in run G1, both at macro
pins.

=====  ===========  ============
Edge   On the edge  25 um inside
=====  ===========  ============
west   VDD          VSS
north  VDD          VSS
south  VSS          VDD
east   VSS          VDD
=====  ===========  ============

The grid has 3,490 M5-M8 stacks in the core and 580 over and beside the
macros, against 1,758 and 132 in run R6. It takes a signal track where one
of its shapes on M5 to M7 comes within spacing of the track. The following
table gives the tracks taken over one macro and over a 100 um square of the
core in run G1, against run R6. An M6 or M7 track counts once a stack's pad
cuts it anywhere in the area, and in the core such a track remains usable
between stacks 5.4 um apart.

=======================  =====  ==============  ==============
Area                     Layer  Run R6          Run G1
=======================  =====  ==============  ==============
Buffer macro             M5     12 of 174       36 of 174
Buffer macro             M6     36 of 438       65 of 438
Buffer macro             M7     7 of 131        20 of 131
Map                      M5     26 of 305       119 of 305
Map                      M6     6 of 94         12 of 94
Map                      M7     7 of 229        64 of 229
Core, 100 um square      M5     161 of 2,084    161 of 2,084
Core, 100 um square      M6     120 of 1,562    238 of 1,562
Core, 100 um square      M7     86 of 1,562     86 of 1,562
=======================  =====  ==============  ==============

7.4 Clock trees
---------------

``core_clk`` gets one tree from the tree builder, with the clock wires
estimated at M5's resistance and without the builder's own latency
balance. Its BUFx24 delay buffers padded every gated subtree to the
deepest one and gave 183 ps of the 693 ps mean insertion delay of run R9.
The register and unit gates are ICGx4 (LVT), which has the clock and
enable pin capacitance of the RTL's ICGx1.

Each register gate below a unit gate drives its flops directly. Its flops
are split into clusters of at most 24 within 35 um, and every cluster
after the first gets a copy of the gate at its centre, on the same clock,
enable and scan enable nets. Each of these gates is sized from ICGx1 to
ICGx5 by its number of flops, so that it takes 39 to 50 ps at the slow
corner, and the builder's buffers below it are taken out after the tree.
An enable path of a gate loses the depth below the gate, which was 284 ps
below a unit gate in run R9. The unit gates are not copied, because the
copies' pins and wire on a unit's enable net cost more than the depth
they save. The register gates on the root branch keep the builder's tree,
so that their registers need no longer chains than a unit subtree's
depth, since a chain speeds up more than a tree from the slow to the fast
corner.

The builder clusters sinks only on nets of
over 200 of them, so a gate whose registers are scattered gets leaf nets
of up to 270 um. Every leaf buffer's registers are therefore halved until
each part spans at most 40 um (half perimeter), and each part gets a copy
of the leaf buffer at its centre on the same input net, so that no
register changes its depth in the tree. The 23 macro clock gates (ICGx4)
are kept off the tree while it is built and are then connected, one gate
to a net, to the tree buffer at which the macro pin is clocked nearest
60 ps before the registers' mean arrival, behind up to six delay
buffers at the gate. The tree buffer is sought within 40 um, then 80 um
and 160 um where none comes within 10 ps of the target, and the wire's
delay is fitted on the root tree's gates. The delay from the gate's clock
input to its macro pin is taken as 40 ps for a first tap, measured there,
and every gate is tapped again with its own figure on the same tree net
once the branches are balanced.
The early clock gives the about 800 macro inputs hold margin and the read
data more time to the launch register, and costs the read address path,
which has the most slack in the SA stage.

The tree builder gives each clock gate a subtree of its own and balances
the subtrees only coarsely, so the flow balances the branches itself, in
three levels and from the leaves up:

=====  ======================================  ==============================  ======
Level  Branches                                Moved among the nets of         Window
=====  ======================================  ==============================  ======
1      registers of one gate                   that gate's own subtree         10 ps
2      register gates and plain flops of a     that unit gate's own subtree    18 ps
       unit gate
3      unit gates, gates on the root branch,   the root tree                   28 ps
       ungated registers
=====  ======================================  ==============================  ======

A gate or register below a unit gate is never moved onto another unit's
branch, because it would then be clocked from that unit's enable. Levels 1
and 2 aim each subtree at its own mean, and level 3 aims every branch at
the mean of all registers. A unit subtree enters level 3 as one branch
with its own spread, so the unit window lies 10 ps inside the root window.
At each level a branch is first moved to the tree net, behind a chain of
up to six delay buffers (sixteen at level 3), that brings its registers
nearest the target at both corners. A chain is built of BUFx6f (LVT) and
ends in one of twelve LVT and RVT buffers of 20.5 to 38.8 ps at the slow
corner, which gives steps of 1 to 4 ps. Later passes mostly change the
branch's own chain: early branches are lengthened into the window, and
late branches with a chain are shortened, since the window ends at the
latest branch without one. A gate that drives its flops directly offers
its own output net for a chain. The balance reads the flow's clock wire
alone. On run
R6 the flow's estimate missed sign-off's extracted leaf arrivals by 3.2 ps
(standard deviation, 12.7 ps at most, on the longest leaf nets), which
widened the skew from 52.0 ps in the estimate to 63.2 ps extracted, so the
root window lies 21 ps below the limit of 49 ps. The platform's clock wire
missed by 8.0 ps and is not used. After the tree is built, the stage
checks that every gate and register is still clocked below the gate and
the unit gate that it had at placement, and stops if one is not.

``axi_clk`` has about 60 registers. Its port drives a copy of the core
tree's path to the register gate on the root branch nearest the AXI gate,
and its branches are balanced in the same way to the mean arrival of
``core_clk``, because the two clocks' edges are aligned at the pins. A
copied path follows the corner as the core tree does, which a chain of
root buffers does not. Its branches may take a net of the copied path
within 200 um. The SDC is read again once the trees exist, so that
port delays count from the measured mean arrival.

7.5 Timing repair and ECO of the base revision
----------------------------------------------

Setup is repaired at three stages: on the placement estimate after the
resize step (``flow/place_repair.tcl``), after the tree once the SDC has
been read again with the measured clock arrivals (``flow/cts.tcl``), and on
the global-route estimate (``flow/grt.tcl``), five passes each. The
placement repair works to a margin of 40 ps, which is what the tree's skew
and derated clock paths took from the registers in run R8, and the later
two to none. Hold is repaired once, on the global-route estimate.

The setup repairs after the tree run with clock reconvergence pessimism
removal off, because with it on each timing update after a move takes
about 40 s on this design against 0.2 s off (run R9). Without the removal
a path also pays the derate on its common clock path, so the repair works
to a slightly stricter slack than sign-off's. Hold repair keeps the
removal, since a shift path between neighbouring flops shares most of its
clock path and would otherwise be repaired by about 60 ps too much.

Synthesis maps
to all three threshold voltages, which gave 24% SLVT cells at placement in
run T10, and a trial without SLVT in synthesis (run T11) missed 980 ps by
40.6 ps with 11,040 more placed cells. The SLVT share is therefore watched
at every stage against the 28% that the base and the final revision's
rounds share.

What extraction adds after detailed routing is repaired on the detailed
router's database by a stage of its own (``flow/eco.tcl``, between
detailed routing and fill). It extracts the routed wires with the
platform's rules and via resistances, times them with the SDC's derates on
launch and capture clocks, and then swaps the slowest cells of the worst
paths for the same cell at a lower threshold voltage, in rounds, within the
SLVT share of the limits. Such a cell has the same outline and pins, so no
wire changes. Flops, latches, clock gates and the tree's buffers are not
swapped. The final revision's rounds (``eco/``) also resize and buffer, with
incremental detailed routing of the nets that they touch.

7.6 Timing ECO rounds of the final revision
-------------------------------------------

The final revision reaches 943 ps from the signed-off base revision's routed
database by rounds of timing ECO, with no change to the RTL, floorplan,
pins, macros or clock trees. A round is one of two kinds. A sizing round
swaps the slowest stages of the worst failing paths one threshold lower
within the SLVT share, and gives an SLVT stage the next stronger drive of
its own flavour where that fits at the cell's own origin, so that no cell
of the base moves. A buffering round moves the loads with slack to spare
off high-fanout nets of failing paths behind a new buffer, and puts a
repeater on long nets of one or two loads. Flops, latches, clock gates, tie
cells and every cell on a clock tree net are left alone.

Each round reads the previous round's database (the base's for the first),
times it at 943 ps on extracted parasitics at both corners, and makes its
edits inside an incremental global route. Unchanged cells are locked while
the new buffers are legalized, the wires of every net on a touched cell are
destroyed and routed again, and fill and supply connections are restored.
A pass of edits is undone if hold at the fast corner falls below its value
before the round, or the worst setup slack falls by more than 1 ps. The
limits over all rounds together are given in the following table and are
checked against the base database after every round.

==================================  ======================================
Quantity                            Limit
==================================  ======================================
instances touched                   5% of the base's, fill not counted
displacement of a base cell         5 um
SLVT share of standard cells        28%
removed instances                   none
clock tree cells and clock pins     unchanged
==================================  ======================================

Sign-off of the final revision compares the last round's netlist with the
base revision's synthesized netlist, and its frozen check compares its
layout with the base's routed database.

8. Verification
===============

The three protocol models under ``model/`` (``make model``, outside CI) come
before the RTL of the affected units. The message model is a ring of four
nodes with their A partners, both directions and both classes' channels,
credits and up to four failed nodes. It checks order, loss, credit overflow,
that no packet enters a failed node, and deadlock, and includes the cases of
DR-06, DR-07 and R2-1. The pipeline model is one input unit with its
allocators, cycle by cycle, with the bypass, the VC handoff and the credit
loop of section 3.

The link model is one link, edge by edge, from a sender's credit counters
through its SA, RD and output registers and n register stages to a
receiver's input register, sender-state flop, owed counts and credit
register, and back through n stages. It has two VCs of 2 or 3 slots, n of 0,
1, 2 and 6, up to three resets of either side (two at 6 stages) that start
at any edge and last any time above the minimum, and a receiver that pops a
held flit in any cycle or never. The minimum is 4 + 2n core cycles, with the
internal reset released 2 edges after the pin. This is the 16 cycles of
section 1.4 of the interface less 2 for each stage left out of each
direction, so every run keeps the margin of a 6-stage link. The model checks
that a VC's counter, flits and credits on their way and held flits never
exceed its credits, that no flit is accepted past credit, that flits
reaching the receiver keep their order per VC, and that a drained link
leaves the sender with all its credits. A credit on its way to a sender in
reset is left out of the first sum, because the sender drops it and a cut
mark can take its slot, and the model asserts that no such credit is ever
counted. A liveness property requires that
every state can lead back to a sender with all its credits, which also
stands for the deadlock check, because the clock rule never leaves a state
without a successor. The rule of section 1.4 of the interface holds in every
run. The 6-stage run passes with a reset of 15 cycles as well, so the reset
has one cycle of margin there. It is set by the last flit that the sender
grants as the receiver's not-ready code reaches it. Five mutants must fail:
the old link start and a receiver that returns owed credits while it sees
the sender not ready (a credit from before the sender's reset counted after
it), a reset 2 cycles short on the 6-stage link (a flit accepted past
credit), owed counts loaded from the held count before that cycle's pop (a
lost credit), and an owed-credit pointer held on VC 0 (liveness).

Two runs add packets of three flits and the cut marks of section 3.2: one
VC over one register stage each way, and two VCs over a direct link, each
VC with two slots, so that a packet fills its VC. The sender's reset loses
the rest of its open packets. The receiver keeps each VC's entries in
order, its open flags, the VCs whose mark waits for a slot, and the output
VC that each VC's packet holds, which a forwarded head takes and a
forwarded tail or mark frees. The next router is one flag per VC that the
forwarded head sets and the forwarded tail or mark clears. These runs also
check that no head arrives on a VC with an open packet, that no flit arrives
on a VC whose mark waits or at the edge that places it, so that no flit
passes a mark, that a mark finds a slot whose credit is owed, and that a
drained link with no packet open at the sender leaves no open flag, waiting
mark or output VC held, here or at the next router. Every run must place a
mark, make one wait for a slot, forward one and consume an orphan. Two more
mutants must fail: a receiver that places no mark (an output VC held) and
one that returns the credit of the slot that a waiting mark takes (a mark on
a returned slot).

A flit is numbered for the order check when it enters the sender's output
register, because a sender's reset drops the flits in its SA and RD
registers. The owed counts are loaded from the flits held after the cycle's
pop, since that pop's credit is not returned while the sender is seen not
ready. The sender-state flop may or may not sample its pins during the
receiver's reset, and the receiver may pop a flit from the cycle after its
arrival, which is earlier than the pipeline allows and only adds behaviour.
One run lets the receiver withhold credits in any cycle, as the injection
unit does during a map access (section 5 of the interface), with the network
interface sending as a link output unit does. The owed credit returned is
any VC that owes one, which covers the round-robin pointer, so the bound of
section 1.4 of the interface on an owed credit's wait is not checked, only
that the credits are returned.

In the packet runs the next router's own marks, which close its packets
when this receiver resets, are taken to act at once, and the output never
lacks a credit, so a head never waits for its output VC. The sender sends
no cut marks, so a mark arriving on a link is covered only by the next
router's flag. Dropped packets, the guard's release, injection's MR and MX
stages, the other six VCs and the receiver's pipeline behind its input
register are left out.

The top-level testbench is self-checking and written from the interface and
this document, with a reference model (``tb/rtr_reference_model.sv``) for
routes, translation and register contents. Its runs are listed in the
README with their results. The three figures that the limits bound are
printed by the bench: the fewest flits delivered by any output port in
1,000 cycles of the workload, and the worst uncontended head latency from a
link and from injection.
