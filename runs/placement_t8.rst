.. ==========================================================================
.. placement_t8.rst : global placement of the smaller VC queue
.. ==========================================================================

=====================================================
Run T8: queue cells and the allocation loops
=====================================================

Each run placed one commit with ``make place NUM_CORES=4`` and then ran
``make stage-paths NUM_CORES=4`` and ``make place-report NUM_CORES=4``, in a
copy of the commit outside the checkout, with the flow of commit
``ec0e101``. Run T8a is the RTL of commit ``ebc0b36``, placed again so that
every figure below comes from the same flow. Runs T8b to T8d carry the
queue and grant changes listed in section 2. Placements of commits
``e51d9e8`` and ``d9f3357`` were stopped during synthesis in favour of later
commits and gave no figures. Further figures come from an OpenSTA session on
the placed database with the same libraries, SDC and layer parasitics as
``flow/stage_paths.tcl``.

1. Result
=========

The following table compares the runs at the end of global placement, slow
corner, ideal clocks, 980 ps.

=============================================  ============  ============  ============  ============
Figure                                         T8a           T8b           T8c           T8d
=============================================  ============  ============  ============  ============
RTL commit                                     ``ebc0b36``   ``cc49bc4``   ``0c64942``   ``00c631c``
Synthesized cells                              138,236       123,870       125,062       129,228
Placed cells, taps aside                       138,660       125,712       126,007       130,432
Standard-cell area, taps aside                 18,143 um2    17,118 um2    17,184 um2    17,573 um2
Setup WNS                                      -58.4 ps      -78.1 ps      -57.6 ps      -48.8 ps
Setup TNS                                      -21.3 ns      -53.0 ns      -18.8 ns      -16.9 ns
SA, grant into the buffer read address         +444.5        +348.5        +309.8        +317.0
XB, launch register into output register       +198.3        +240.3        +218.0        +244.1
MR to MX, map read into the translated head    +188.8        +249.5        +241.9        +217.9
RC, input register into the stored route       +24.6         +27.2         +29.2         +13.3
SA loop, through the switch allocator          -38.4         -78.1         -57.6         -33.8
VA loop, through the VC allocator              -58.4         -46.5         -46.1         -48.8
=============================================  ============  ============  ============  ============

The worst slack of each register group of the input units, from the same
session, shows where each loop ends:

=============================================  ============  ============  ============  ============
Endpoints                                      T8a           T8b           T8c           T8d
=============================================  ============  ============  ============  ============
VA pick registers                              -58.4         -12.6         -34.2         -25.3
VA request registers                           -50.6         -38.1         -44.1         -38.5
SA pick registers                              -52.0         -13.3         -17.8         -16.4
Queue state registers                          -37.2         -77.0         -47.8         -48.8
Front entry registers                          -6.4          +8.1          -8.4          -33.8
Clock gate enables in the queues               -25.8         -78.1         -51.5         +40.5
Buffer read enable                             -13.6         -75.0         -57.6         +271.5
Credit-blocked marks                           -38.4         +13.2         -5.5          -10.2
VC allocator state                             -35.2         -46.5         -26.9         -26.3
=============================================  ============  ============  ============  ============

Run T8d meets the trial goal on both loops, with no endpoint below -49 ps
(18 in run T8a), and has 8,228 fewer placed cells than run T8a (5.9%). At 943 ps it gives -85.8 ps (run T8a -95.4 ps). The ten link queues
with their kept selects and copies synthesize to 72,753 cells against 81,864
in run T8a. Run T8b, without the gate and read changes of section 2.3, had
the fewest cells (125,712 placed) but lost the SA loop.

2. Changes
==========

Every change was measured first by synthesizing ``rtr_input_unit`` alone
with the flow's synthesis settings. The following table gives those counts;
the bench passed 16 of 16 runs (``signoff run --only design,bench``) after
each commit.

=========  ================================================================  =============  ============
Commit     Change                                                            Cells of unit  of its queue
=========  ================================================================  =============  ============
ebc0b36    start                                                             9,440          7,022
34b2a60    grants formed in three kept copies per input                      9,605          7,151
ea87b66    grants low in reset, only the no-grant choice cleared             9,371          6,914
9cc18b5    two front registers and a ring of six per VC                      9,111          6,654
e51d9e8    switch pick select with six choices                               9,079          6,654
5039e3b    state after a pop prepared once, for the switch pick              8,482          6,057
cc49bc4    write entry and ring place found once, for the written VC         8,290          5,865
0c64942    pop formed in the state copy, buffer read from its own copy       8,287          5,848
d9f3357    front registers behind one gate, data selected by the pop         8,676          5,909
00c631c    buffer read on every request, grant and hold sent again           8,649          5,892
=========  ================================================================  =============  ============

2.1 Storage and logic of the queue
----------------------------------

The queue kept the marks and route of all eight entries of a VC in a shift
register. Each entry had a data select and its own clock gate, and the
gate's enable came through the kept pop select, so the switch grant reached
64 gate enables in every input. Only the front, second and third entries
are read by the picks. The entries behind the second now sit in a ring of
six that is written in place and never moves, and its head feeds the second
register on a pop. Writing in place without the front registers (a ring of
all eight, read at the pointer) was tried first and cost 1,368 more cells a
queue, because every read then needs an 8:1 select.

Each VC prepared its state for all four outcomes of the two grants,
although only the switch pick can pop. The popped state is now formed once
from the picked VC's state and offered to every VC's pop select. This cut
597 cells of each queue, the largest single saving. A probe that made the
four outcomes of the pick logic equal showed that the pick candidates still
cost about 1,150 cells of the 5,865, which no change here touched.

2.2 Grants
----------

In run T8a the VA loop ended at -58.4 ps after the masked VA grant had
passed three buffers (145 ps) to reach the two pick selects and the eight
queue selects of its input:

.. code-block:: text

    1   52.1  751.6 ^ _1077_/Y (OA21x2_ASAP7_75t_R)
   10   28.3  779.9 ^ u_input_zp/u_queue/place27631/Y (BUFx6f_ASAP7_75t_L)
   29   53.5  833.4 ^ u_input_zp/u_queue/place27630/Y (BUFx10_ASAP7_75t_L)
   39   63.4  896.8 ^ u_input_zp/u_queue/u_va_select/place27626/Y (BUFx6f_ASAP7_75t_L)
        -58.4 slack (VIOLATED)

Each input now forms its grants in kept copies (``rtr_grant_copy``), one for
each group of loads, from the unmasked VA winner and the switch outcome. Run
T8b brought the VA pick registers from -58.4 to -12.6 ps. Its copies took
the credit test and a beaten flag, and the pop was formed after the copy's
grant by two more gates and a buffer, which put the SA loop at -78.1 ps on a
front register's clock gate. Run T8c formed the pop inside the copy, in
three gate levels (INV, AO21, AND2, 99 ps), and gave the buffer read a copy
of its own, which left the read enable at -57.6 ps behind two gates and the
wire to the macro:

.. code-block:: text

    2   27.0  727.9 ^ u_input_yn/u_queue/u_read_grants/_10_/Y (AND3x2_ASAP7_75t_SL)
    1   65.7  793.6 ^ u_input_yn/u_queue/_9454_/Y (AND2x2_ASAP7_75t_R)
    1   45.9  839.5 v u_input_yn/_2221_/Y (INVx1_ASAP7_75t_R)
    1   48.2  887.7 ^ u_input_yn/_2222_/Y (NOR2x1_ASAP7_75t_R)
    1   37.5  925.2 ^ u_input_yn/u_buffer/place24751/Y (BUFx6f_ASAP7_75t_L)
         8.0  933.2 ^ u_input_yn/u_buffer/u_ram/ren_in (fakeregfile_64x64)
        -57.6 slack (VIOLATED)

Commit ``00c631c`` reads the buffer on every switch request, since a read
that loses is never used, and sends grant and hold again, so that a copy
forms each grant in one gate.

2.3 Clock gates of the entries
------------------------------

The clock gate's setup is 54 ps against 28 ps for a flop, and after the tree
its clock pin is reached earlier than the flops behind it. In run T8a the
entry gates ended the SA loop at -25.8 ps with ideal clocks. With the ring,
only the two front registers of a VC see the pop. Commit ``d9f3357`` gives
them one gate per VC, opened by the pick or a write, and selects their data
by the pop instead, so that no grant reaches any gate enable. This costs
389 cells an input (8,676 against 8,287) and saves eight gates of 78. A
gate per VC for all eight shifting entries, measured on commit ``34b2a60``
before the ring, had cost 1,042 cells an input (8,193 against 7,151 for the
queue alone).

3. Function
===========

The bench passed 16 of 16 runs after every commit. On commit ``00c631c``
(the RTL of run T8d) line coverage is 100% (1,082 of 1,082) and branch
coverage 99.7% (301 of 302, the uncovered branch in ``rtr_reset_sync``), and
the review cases of design review R3 pass 9 of 10, with R3-6 failing as
before. The mutant check (``signoff run --only mutants``) on commit
``fe9bdf8``, which differs from commit ``00c631c`` only in its grant copies,
caught 24 of 30 over all modules, against the bar of 26 and as before, and
16 of 20 in control logic. Three of the six survivors over all modules are
in the queue: two change the state prepared for a pop and a VA grant of the
same VC, and one sets the started flag on a cleared allocation. The other
three are the counter carry, the ejection state gate and the release class
bit that the open mutant item already names.

The buffer is now read in cycles in which a switch request loses or lacks
its credit. Such a read is never used, and it costs read power only under
load. The idle power run is not affected, because an idle input makes no
request.

4. Open
=======

- Clock tree and routing were not run. The clock gate enables of the
  queues no longer carry a grant (+40.5 ps at placement), but their slack
  after the tree is not measured.
- The VA loop meets the goal by 0.2 ps, on the allocation select of a VC
  behind the input's VA grant copy and a pick gate loaded with ten select
  inputs. Commit ``fe9bdf8`` gives every VC its own copies with the pick on
  the copy's enable (8,837 cells for one ``rtr_input_unit`` against 8,649,
  130,366 synthesized in all), but it was not placed, because the machine
  had less than 12 GB free while a detailed routing run held about 40 GB.
  It is reverted, so the branch carries the RTL of run T8d.
- Size: 130,432 placed cells against the ceiling of 100,000. The front
  gate of section 2.3 costs about 4,400 of them, and commit ``d9f3357``
  alone can be reverted to trade them against gate enables that carry the
  pop. The pick candidates still cost about 1,150 cells of each queue, and
  the VC allocator has 12,079 cells (11,764 in run T8a).
