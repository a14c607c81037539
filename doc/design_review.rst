.. ==========================================================================
.. design_review.rst : findings against the plan and their fixes
.. ==========================================================================

=========================================
Denmark-RTR design review
=========================================

The plan was reviewed against the block owner's requirements before design
work by working concrete cases through it. Each finding below came with a
failing case. The plan was fixed
before the RTL was written, and the last column names the test, model or run
that shows the fix. A second reading of the fixed plan gave findings R2-1 to
R2-6. The rework of the input queue and the allocators was reviewed in the
same way from the specification and the interface alone, which gave findings
R3-1 to R3-10. Each of these has a directed case in ``tests/`` that replays
its failing case at the ports (``make -C tests review-cases``). The next
rework of the input queue (front registers, ring, shared front gate, grant
copies, buffer read on every switch request) was reviewed the same way, again
from the specification and the interface alone, which gave findings R4-1 to
R4-9. An R4 finding has a directed case of its own where its failing case
shows at the ports and no earlier case or bench run covers it. The round
that changed the link start and added unit clock gates was reviewed from the
requirements, the specification and the interface alone before its RTL was
written, which gave findings R5-1 to R5-15. The plan was fixed before the
RTL.

1. Findings
===========

The following table lists every finding.

=====  ========  ==============================================  ===============================================  ==================================
ID     Severity  Failing case                                    Fix                                              Covered by
=====  ========  ==============================================  ===============================================  ==================================
DR-01  serious   One-flit packets on one input VC to one output  The next head is allocated while the tail ahead   Pipeline model; bench runs
                 VC: the next head waits for the tail to free    is at the front, and a freed output VC passes     ``workload`` and ``early_alloc``
                 the VC at SA, so the port sends one flit every  to the same input VC's next head without a free
                 two cycles                                      cycle (specification 3.3)
DR-02  serious   Credit loop counted edge by edge was 10         Credit registered at the SA grant, counters      Pipeline model; bench run
                 cycles, so 8 slots per VC gave 0.8 flit per     capture the tx credit pins directly: loop 8;     ``workload``
                 cycle on one VC                                 no stage may be added (specification 3.6)
DR-03  serious   Four flits of buffer per injection VC gave      Injection VCs are the two classes, each with an  Bench run ``workload``
                 half rate on one injection stream               8-flit FIFO as deep as its loop
DR-04  serious   A VC full of one-flit packets blocked on an     Marks and route of every entry kept in flops     Pipeline model; bench run
                 output: queued heads had no stored route        (specification 3.2)                              ``stress``
DR-05  minor     A body flit written to the buffer can be read   Stated: one edge; the macro model returns data   Macro model; bench run ``stress``
                 one edge later, not two                         written at the previous edge
DR-06  serious   Ring of four with A partners, failed (1,a0)     Detour channels have their own dateline pair     Message model; bench run
                 and (3,a1): a detour channel shared by both     and feed ordinary channels only in the A and C   ``detour``
                 sides of the dateline closed a cycle of         stages; ``NUM_VC`` = 8
                 channel waits
DR-07  serious   Failed (x1,a0,c0), destination (x1,a0,c1):      The step goes first on a mesh axis where the     Message model; bench run
                 a step on A and its undo entered the failed     destination differs (interface 3.3)              ``detour``
                 node
DR-08  serious   Power-up with the output unit's clock gate      Every gate's enable includes its domain's        Four-state simulation after reset;
                 closed: output registers saw no edge in reset   synchronized reset                               bench run ``reset_core``
DR-09  serious   A reset of one domain cleared one end of a      Four-phase level handshake; a reset only lowers  Bench runs ``reset_core`` and
                 request toggle pair, so an access was           a level; a pending access at a core reset is     ``reset_axi``
                 repeated or invented                            answered once, with SLVERR unless its response
                                                                 rose at the first edge (interface 6.1)
DR-10  serious   M2 rails and M8 straps both horizontal, so      Vertical straps join the rails, with an M8/M9    Flow check at global placement;
                 almost no rail reached the grid                 mesh above (specification 8)                     sign-off grid passes on run R6;
                                                                                                                  ir fails there (7.0% VDD, 10.6%
                                                                                                                  VSS at the buffer macros)
DR-11  minor     Macro view is typical only; a 10% derate        SDC derates the macros by 1.5 at the slow        Placement timing report (run T6);
                 understates the slow read                       corner and 10% elsewhere                         sign-off timing of run R6, paths
                                                                                                                  through macros marked estimates
DR-12  minor     Die-crossing lengths for XB and SA were short   XB and SA budgeted at 230 um and 95 um; trial    Placement timing report (runs T6
                                                                 run names the worst pairs                        and T7i)
R2-1   serious   Early allocation behind a tail blocked on       The next head is allocated early only while the  Message model (with a mutant run
                 credit closed a cycle of waits between two      tail ahead has a credit on its output VC         without the rule); bench run
                 adjacent routers                                (specification 3.2)                              ``early_alloc``
R2-2   serious   Port budgets imply a register stage in the      Not fixed. The specification states the          ``make -C tests link-stages``:
                 link; the loop then exceeds 8 slots per VC      one-cycle link the loop assumes and the rate of  fails at 800 flits per 1,000
                 and one VC carries 0.8 flit per cycle           one VC over a registered link                    cycles; listed in the README
R2-3   serious   Queued heads beyond the second had no stored    Route of every entry kept in flops, as DR-04     Bench run ``stress``
                 route, needing a second buffer read
R2-4   serious   Asynchronous assertion of one domain's reset    The other domain sees it only through a two-     Bench runs ``reset_core`` and
                 reached logic of the other domain               stage synchronizer of plain flops, and the       ``reset_axi``
                                                                 handshake levels make a late view harmless
R2-5   serious   Continuous one-flit injection kept the maps     After 16 waiting cycles injection credits are    Bench run ``axi_maps``
                 busy every cycle, so an AXI map access never    withheld until a free cycle comes (interface 5)
                 completed
R2-6   serious   A sender spent its initial credits while the    Ready code on the credit signals; a sender       Bench run ``reset_core``
                 receiver was still in reset                     loads its credits only after it sees ready
                                                                 (interface 1.4)
R3-1   serious   A head waits for an output VC that another      A request that finds its output VC busy claims   ``review-r3-1``: passes, the head
                 input's stream frees and takes again every      it for its input, in round-robin order, and a    leaves after 8 cycles
                 second cycle; it requests only when its         claimed VC is granted only to the claiming
                 input's VA pick comes round, so it starves      input (specification 3.3)
R3-2   serious   An input whose SA pick alternates between two   The SA pick stays on a credited VC that lost     ``review-r3-2``: passes, longest
                 VCs requests a port every second cycle and      the port's arbitration until it wins             wait 3 cycles
                 loses every round-robin decision to two         (specification 3.3)
                 inputs that request every cycle
R3-3   serious   A head that wins VA goes first in the SA        The VC whose head wins VA takes its turn in the  ``review-r3-3``: passes, longest
                 pick, so an input whose heads win VA every      round-robin order (specification 3.3)            wait 3 cycles
                 cycle starves its other ready VCs
R3-4   serious   Credit-blocked VCs take turns in the SA pick,   The pick skips VCs whose request found no        ``review-r3-4``: passes, 1,000
                 so a free VC beside two of them carries one     credit until one lookup per cycle finds their    flits per 1,000 cycles
                 flit in three cycles                            credit flag set (specification 3.3)
R3-5   serious   A head arrives on a VC whose packet never got   A head at the front of a VC with a valid,        ``review-r3-5``: passes, the head
                 its tail (upstream reset): it is sent on the    started allocation releases that output VC       is ejected in 7 cycles and the
                 open packet's output VC                         first (specification 3.2, interface 3.4)         later packet leaves on xp VC 0
R3-6   serious   The router's own core reset reloads 8 credits   Senders start from zero credits, and receivers   ``review-r3-6``: passes, full
                 while its earlier flits still fill the          return only their free slots once they see the   receivers get 0 flits and one
                 receiver, which overfills the region and        sender ready (interface 1.4, 6.1; specification  holding 3 gets 5; link model
                 wraps the counter                               3.2, 4)                                          passes on 0 to 6 stages
R3-7   minor     The release of the bypass register is not       The register takes a new flit no earlier than    ``review-r3-7``: passes, 26 flits
                 stated; a reading that frees it at the grant    its flit's read into the launch register;        compared
                 overwrites a flit                               to be stated in the specification
R3-8   minor     How the first early request of a one-flit       To be stated: the early request of the next SA   ``review-r3-8``: passes, 1,000
                 stream is picked is not stated                  pick's VC is taken from the VA or the SA pick    packets per 1,000 cycles
R3-9   minor     The end of withheld injection credits differs   The specification follows the interface          ``review-r3-9``: passes, write
                 between the specification and the interface                                                      done in 31 cycles
R3-10  minor     The idle code of the injection credit VC can    To be stated: the credit signals use the codes   ``review-r3-10``: passes, code 7
                 be read as 7 or 1                               of the link credits                              in 84 idle cycles
R4-1   serious   A router's core reset while its neighbour       As R3-6: the neighbour returns its 5 free        ``review-r3-6``: passes with 3
                 holds 3 of its flits on one VC that the         slots, not 8                                     flits held, 5 flits pass; bench
                 neighbour cannot send: the router loads 8                                                        run ``reset_core``: passes
                 credits when it sees ready and sends 8 more
                 flits, so the neighbour's region must hold 11
R4-2   serious   A VA winner refused for its tail's credit set   Busy and handed-over bits and claims take an     ``review-r4-2``: passes, G leaves
                 a busy bit, or on a keep request a handed-over  early winner only with its input's credit test,  in 6 cycles and ahead of H2 on the
                 bit, with no owner: an early request from xn    the pointer moves on the unmasked winner, and a  kept VC. ``review-r4-2-claim``:
                 for the free zp VC 4, behind a tail that waits  dropped head's request names no port             passes, G granted in 6 cycles
                 for a credit of yp VC 0, left zp VC 4 busy for  (specification 3.3). The RTL's claim took no     (failed before the RTL fix: not
                 good                                            credit test and was changed to take it           granted in 200 cycles)
R4-3   minor     Interface 5 passes a freed VC to the next head  Interface 5 states claims, and a self-handoff    ``review-r4-3``: passes, the
                 of the same input VC when no other input asks   yields to a claim                                claimant first in 6 of 6 rounds
                 in that cycle, though another input claimed
                 the VC two cycles before the tail
R4-4   minor     Read literally, the VA order took early         The VA order takes the early request of a VA     ``review-r3-8``: passes, 1,000
                 requests only from the SA pick, so one-flit     pick whose head wins VA (specification 3.3)      packets per 1,000 cycles
                 packets on one VC would leave every second
                 cycle, against the example in the
                 specification
R4-5   minor     Reset cleared each select's no-grant choice,    Reset sets the head position to the ring's       Text. The position is not seen at
                 and a cleared one-hot ring head position names  first place, and the read pointer is not reset   the pins and the bench binds no
                 no place, so ring writes would be lost          (specification 3.3)                              assertions. With the position
                                                                                                                  reset to no place, 8 of the 12
                                                                                                                  bench runs fail, ``stress`` and
                                                                                                                  ``reset_core`` among them
R4-6   minor     Allocation fields loaded in every cycle         Loaded only while the VC holds or takes a flit,  Text only; idle power not yet
                 without a valid allocation would clock the      and specification 6.3 lists the gated pick,      measured
                 field flops of every VC at idle, against the    request and credit return registers and the
                 clock gating of the specification               macro clock pins
R4-7   minor     The credit input flops named among the idle     Stated: the tx credit pins drive the counters    ``review-r3-8``: passes, 1,000
                 clock loads suggested a register at the tx      and flags directly, within the cycle less the    packets per 1,000 cycles on one VC
                 credit pins, which would make the loop 9 edges  port's input delay (specification 4)
                 and let one VC carry 8/9 flit per cycle
R4-8   minor     A consumed flit has no credit test, so read     Stated: a consumed flit makes no switch request  ``review-r4-8``: passes, D
                 literally it marked its VC credit-blocked, and  and never marks its VC (specification 3.3)       consumed 4 cycles after its tail
                 beside a streaming VC a dropped packet then
                 waited without bound
R4-9   minor     The popped state was prepared from the picked   Stated: the popped state includes the same       ``review-r3-8``: passes, with a
                 VC's state, so read literally a write to that   edge's write and VA grant, and a table gives     write and a pop on one VC in every
                 VC at the same edge was lost                    the written flit's place (specification 3.2,     cycle
                                                                 3.3)
R5-1   serious   After the router's own reset, with its          The output register's gate and the credit        review-r5-1: passes, credit at the
                 partners ready, no term opens the output        register's gate are open while they hold the     first edge after the release
                 register's gate, so it keeps the not-ready      not-ready code (specification 4, 6.3)
                 code and the partner never returns credits
R5-2   serious   A unit gate above the credit counters needs     The output unit's two register gates stay on     review-r5-2: passes, the ninth
                 the SA grant as a term, which then meets a      the root branch as its unit gates, with the      flit leaves 3 cycles after the
                 gate near the clock root, or a registered       grant in the counters' enable as before          first credit
                 grant opens it one edge late and a ninth flit   (specification 6.3)
                 passes 8 credits
R5-3   serious   A unit gate above the output register takes     As R5-2: no gate above the output register       Sign-off timing of the XB paths:
                 the crossbar word from 11 launch registers up   (specification 6.3)                              not yet run
                 to 230 um away onto an earlier clock pin, in a
                 stage with no spare cycle
R5-4   serious   A tail that leaves with no next head never      The VC allocator's gate is also open for a       review-r5-4: passes, the second
                 clears its output VC's busy bit, since the VC   registered switch request of a tail              packet leaves 2 cycles after the
                 allocator's gate is closed at the tail's SA     (specification 6.3)                              first
                 edge
R5-5   serious   A pop in the last cycle in which the sender     The owed count is loaded from the VC's count     Link model (load-before-pop mutant
                 shows not ready is lost from the owed count if  after the edge (specification 3.2, interface     fails); review-r5-5: passes at 15
                 the count is loaded from before the edge, one   1.4)                                             offsets
                 slot per sender reset
R5-6   serious   A network interface that shows not-ready for    Every partner holds its not-ready code for at    Link model: 16-cycle reset passes
                 one cycle gets a freed slot's credit twice,     least 16 core cycles, and every channel has at   on 6 stages, 14 fails; bench
                 and a ninth flit enters an 8-flit FIFO          most 6 register stages each way (interface 1.4)  partners hold 16 cycles
R5-7   serious   The tree's branch balance can move a register   Moves stay within the unit gate's own subtree,   Tree stage check: not yet run on
                 gate onto another unit's gated branch, which    unit gates are one level of the root tree, and   the new RTL
                 clocks it from that unit's enable and loses a   the flow checks every register's unit gate
                 write                                           after the tree (specification 7.4)
R5-8   minor     Withheld injection credits, read as ordinary    Withheld credits are not returned while          Bench run axi_maps: passes
                 owed credits, leave in any cycle without a      withholding lasts (specification 3.2, interface
                 pop, which the interface forbids                5)
R5-9   minor     A port whose sender stays in reset keeps its    The owed-count term needs the sender ready, and  make own-idle-power: not yet run
                 input unit clocked, because the owed counts     the counts hold while nothing changes
                 are reloaded with 8 in every cycle              (specification 6.3)
R5-10  minor     The 64-cycle bound for owed credits does not    The first credit's cycle is given at the pins,   review-r5-1: passes, 64 credits in
                 say from which cycle it counts and misses by    and one credit follows in every cycle while any  consecutive cycles
                 two cycles of pipeline                          is owed (interface 1.4)
R5-11  minor     The outcome of a grant in the cycle in which    The clear wins, and a flit granted before the    Link model; bench run reset_core:
                 the not-ready code arrives is not stated, and   code can still leave up to three cycles later    passes
                 a decrement from 0 would wrap the counter       and is lost (interface 1.4, 5)
R5-12  minor     An input-pin enable at a unit gate near the     No pin term reaches a unit gate except the link  Sign-off port timing: not yet run
                 root loses the insertion delay below that gate  and injection units' own valid pin, which feeds
                 from its budget, which the plan does not give   the input register's gate on the root branch as
                                                                 before (specification 6.3)
R5-13  minor     Macro clock gates conflict with the macro       One gate per macro clock pin, tapped so that     Sign-off timing of the macro
                 clock tap 60 ps early, and the buffer's two     the pin stays 60 ps early, with enables          paths: not yet run
                 clock pins are not said to have a gate each     registered a cycle ahead (specification 6.3,
                                                                 7.4)
R5-14  minor     The rule that VC bits 2:1 are zero on           The rule holds for flits only (interface 1.2)    Bench pin checks of ej_vc: pass
                 injection and ejection conflicts with the idle
                 code 7
R5-15  minor     The gate table breaks its own rule on where     Terms are registered in the block or come from   Bench runs reset_axi and axi_maps:
                 terms come from and has no terms for the AXI    the unit's own pins and are never a grant; the   pass
                 slave's gate                                    AXI slave's terms are given (specification 6.3)
=====  ========  ==============================================  ===============================================  ==================================

2. Requirements met with a stated exception
===========================================

The following table gives each case in which the ports depart from the
plain wording of a requirement, and how the requirement is still met.

===========================  ==============================================  ===============================================  ==================================
Requirement                  Case at the ports                               How it is met                                    Covered by
===========================  ==============================================  ===============================================  ==================================
No port accepts a transfer   The AXI slave sees ``core_rst_n`` through a     The slave behind the AXI port is out of reset    None. Bench run ``reset_core``
while the logic behind it    two-stage synchronizer, so a handshake can      and answers the access at the third edge with    covers a map read accepted before
is in reset                  complete at the first two ``axi_clk`` edges     SLVERR (read data 0). The register logic never   the reset (SLVERR) and ready held
                             after ``core_rst_n`` falls, while the register  performs it, because the request falls at that   low later in the reset, but no
                             logic is already in reset                       edge and a core reset lasts at least 8           run presents an access at the
                                                                             ``axi_clk`` cycles (interface 6.1). Ready is     first two edges
                                                                             not dropped by the asynchronous reset itself,
                                                                             because master and slave could then see the
                                                                             handshake differently, and an access could be
                                                                             lost without an answer
===========================  ==============================================  ===============================================  ==================================
