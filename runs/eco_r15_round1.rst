.. ==========================================================================
.. eco_r15_round1.rst : base ECO round of clock-chain trims on run R15
.. ==========================================================================

=============================================================
Run R15, round 1: clock-chain trims on the routed database
=============================================================

Round 1 is ``eco/round_tree.tcl`` on run R15's routed database after the
threshold swaps of the flow's ECO stage (``5_2_route.odb``, before fill),
at the base period of 980 ps, on 8 threads. It is the round that the base
flow's route stage now runs after the swaps (``Makefile``,
``BASE_ROUND``). The RTL is the freeze of ``fb91ff8``, unchanged.

1. The tree's chains on R15
===========================

Run R15's record (section 5) traced its worst setup path, and its SS hold
miss, to a chain of 16 delay buffers ahead of the unit gate of
``u_input_yn``. ``make skew-survey`` (``flow/skew_survey.tcl``) lists each
chain of the tree stage's delay buffers on R15's ``6_final.odb``, timed
with sign-off's SPEF of both corners (group ``r15_timing``) and the flow's
constraints at 980 ps: the registers below the chain, their mean and
latest clock arrival at slow (late derate included), and the worst setup
and hold slack of the paths that they launch (Q) and capture (D, SI, SE).
Paths inside a branch count on both sides. The survey found 1,113 chains
with registers below them. Those of the unit gates, with 600 registers or
more (ps):

.. code-block:: text

   tail               chain   step   regs     mean   latest  setup_q  setup_d   hold_q   hold_d  first_load
   clock_delay_3021      16   18.2   1227    591.9    618.1    -77.7     -4.3      8.0    -10.0  u_input_yn/u_unit_gate.u_icg
   clock_delay_3028       6   19.7    653    568.4    579.6     57.3     21.5      3.7     10.4  u_config/u_unit_gate.u_icg
   clock_delay_3786       4   18.8   1227    561.3    578.7    -68.7    -28.6      9.7      9.7  u_input_yp/u_unit_gate.u_icg
   clock_delay_3041       3   17.4   1227    550.6    562.5    -60.1    -29.9     12.9      9.0  u_input_bp/u_unit_gate.u_icg
   clock_delay_3792       3   15.7   1227    547.6    567.2    -51.6    -61.1      9.0      8.7  u_input_a/u_unit_gate.u_icg
   clock_delay_3187       3   23.3   1227    545.3    565.3    -39.5    -77.7     10.6     11.8  u_input_xp/u_unit_gate.u_icg
   clock_delay_3805       2   22.4   1438    544.7    560.2    -60.4    -20.4      8.4     11.3  u_vc_alloc/u_unit_gate.u_icg
   clock_delay_3789       3   19.6   1227    542.3    559.9    -60.6    -63.3     10.2     12.1  u_input_zn/u_unit_gate.u_icg
   clock_delay_3694       1   20.6   1227    537.8    559.7    -50.0    -72.0      8.7      8.7  u_input_xn/u_unit_gate.u_icg
   clock_delay_3831       2   18.5   1227    536.6    573.8    -59.0    -69.3     13.2      8.4  u_input_bn/u_unit_gate.u_icg

Only ``u_input_yn`` has a launch side far worse than its capture side
(-77.7 against -4.3 ps), with every register below it at least 591 ps.
The other input units fail setup on both sides, by 20 to 78 ps: the VC
allocation loop between the units is slower than the period whatever
their clocks, and moving a unit's clock trades one side against the other.
The unit branches' registers launch paths with 8 to 13 ps of hold slack,
so that a trim of one buffer (16 to 23 ps) needs hold repair after it.

2. Edits
========

The round (``make base-round``) extracted the database with the flow's
rules (76 s), read the SPEF for both corners and the flow's constraints,
and timed it as the survey did: setup -77.7 ps at slow, 1,006 endpoints
failing, TNS -32.1 ns; hold +1.8 ps at fast and -10.0 ps at slow.

Trims. Each pass takes, for every chain, the number of buffers off its end
that gives the branch the best estimate of its worse side, more while the
branch's latest register lies above the specification's spread over the
earliest flop (5% of 980 ps, less 4 ps) and the estimate stays within
1 ps of that best or above 20 ps, and never so many that the branch's
launch side would fall below -30 ps of hold or its earliest register
below the earliest flop. A pass trims no chain below another that it
trims. The loads of a trimmed chain move to the output of the last buffer
kept, and the buffers after it are removed once the timer has judged the
pass.

.. code-block:: text

   Round 1 trim pass 1: core_clk flops arrive from 527.0 to 618.1 ps at slow (late derate), trims aim below 572.0 ps
   Round 1 trim pass 1: clock_delay_3006..clock_delay_3021, 2 of 16 buffers off, 1227 registers, mean 591.9 latest 618.1 ps, setup Q -77.7 D -4.3, hold Q 8.0 ps, step 18.2 ps
   Round 1 trim pass 1, 175 chains: setup -68.7 ps at slow, 1013 endpoints failing, TNS -25.0 ns; hold -16.3 ps at fast, 15 endpoints failing
   Round 1 trim pass 1, 175 chains: hold 11.5 ps at slow
   Round 1 trim pass 2: core_clk flops arrive from 516.8 to 579.6 ps at slow (late derate), trims aim below 561.8 ps
   Round 1 trim pass 2, 179 chains: setup -68.7 ps at slow, 1032 endpoints failing, TNS -25.0 ns; hold -16.3 ps at fast, 34 endpoints failing
   Round 1 trim pass 2, 179 chains: hold -9.3 ps at slow
   Round 1 trim pass 3: core_clk flops arrive from 507.0 to 578.9 ps at slow (late derate), trims aim below 552.0 ps
   Round 1 trim pass 3: clock_delay_3783..clock_delay_3786, 1 of 4 buffers off, 1227 registers, mean 554.9 latest 578.7 ps, setup Q -68.7 D -22.7, hold Q -3.6 ps, step 18.8 ps
   Round 1 trim pass 3, 145 chains: setup -60.4 ps at slow, 1067 endpoints failing, TNS -24.3 ns; hold -16.3 ps at fast, 60 endpoints failing
   Round 1: 532 delay buffers trimmed

The first pass took two buffers off the chain of ``u_input_yn`` and gained
9.0 ps of worst slack and 7.1 ns of TNS; the third took one off that of
``u_input_yp`` for another 8.3 ps. Most trims of each pass (81, 103 and
72) took one buffer ahead of a leaf gate with 10 registers; the second
pass's 179 trims changed neither figure. The spread of the flops' arrivals
on the timer went from 91.1 ps before the first pass to 71.9 ps before
the third: the latest fell by 39 ps, and the earliest by 20 ps although
no trim aimed below it, since a moved net keeps no parasitics until the
round's own extraction and the removed buffer's delay is only an
estimate of the step.

Then, on the same session:

.. code-block:: text

   Round 1 pass 1, 300 endpoints, 33 changes: setup -59.1 ps at slow, 1048 endpoints failing, TNS -22.2 ns; hold -16.3 ps at fast, 60 endpoints failing
   Round 1 pass 2 undone: setup -59.1 ps at slow, 1048 endpoints failing, TNS -22.2 ns; hold -16.3 ps at fast, 60 endpoints failing
   Round 1: time box of 30 minutes reached before pass 1
   [INFO RSZ-0034] Found 6 slew violations.
   [INFO RSZ-0038] Inserted 9 buffers in 6 nets.
   Round 1 repair_design: setup -59.6 ps at slow, 1057 endpoints failing, TNS -22.3 ns; hold -16.4 ps at fast, 73 endpoints failing
   [INFO RSZ-0032] Inserted 140 hold buffers.
   Round 1 repair_timing -hold: setup -59.6 ps at slow, 1057 endpoints failing, TNS -22.3 ns; hold 2.0 ps at fast, 0 endpoints failing
   Round 1 repair_timing -hold: hold 10.0 ps at slow
   Round 1: 182 instances touched, resized 8, vt_swapped 25, buffer_inserted 149, moved 0, clock_trimmed 532, removed 0
   Round 1: 631 nets to reroute
   Round 1: edits and legalization 54.9 min

Where the round changed the block (``flow/change_map.tcl`` on the input
database for the trimmed buffers and on the placed one for the rest, then
``flow/change_map.py``, 2 um tiles; red: trimmed delay buffers, yellow:
new buffers, cyan: resized and swapped cells):

.. image:: eco_r15_round1_changes.png
   :width: 60%

The trims lie all over the block, more of them towards the edges, where
the input units stand; the 33 resized and swapped cells are all in the
VC allocator, at the centre.

The size passes' second pass lost 1.2 ps and was undone. The buffer
passes did not run: the round's time box of 30 minutes counts from its
start, and the trims had taken it. The figures of this section are the
timer's on the input's extraction, with the moved and new nets
unextracted; section 4 gives the extracted figures.

The round ran with the scripts of commit ``446c4ab`` (edits) and
``d9e25fd`` (routing); the trims have since moved, unchanged in what they
decide, into ``trim_chains`` of ``eco/clock_chains.tcl``, which prints its
pass summaries in one line.

3. Detailed routing
===================

The edits left 631 nets to reroute: those to which the 499 trims moved
loads, and those of the new and resized cells. The route step
(``eco/round_route.tcl``, 8 threads) did not finish in three attempts:

.. code-block:: text

   attempt  start  iterations  pin access  first iteration                          stopped
   1        03:27  8           7 min       DRT-1231 on 5 pins within 3 min           03:40
   2        03:41  8           7 min       10% at 7 min 7 s, 31.1 GB                 04:02
   3        04:04  1           7 min       10% at 7 min 20 s, 31.2 GB;               04:32
                                           20% at 16 min, 42.4 GB, 9 DRT-1231 pins

- The router reports DRT-1231 (a pin without an access point) on flops
  that no edit touched, such as
  ``u_inj/g_entry\[5\].stored\[5\]$_DFF_P_/SI``. The first attempt was
  stopped because its retry looked the pins up without the escaped
  brackets that the database keeps, and would have found none; the step
  now tries both spellings, reads the pins from its own log, and destroys
  ahead of its first attempt the nets on pins that stopped attempts named
  (``ROUND_ROUTE_PIN_LOGS``). The third attempt destroyed 7 such nets
  and met 2 more pins by its fifth of the iteration.
- On a routed database the router's first iteration still visits the
  whole block. R15's own first pass (from guides, no wires) reached 10%
  at 2 min 45 s and 20% at 5 min 41 s. The round's reached them at
  7 min 20 s and 16 min, with more memory at each point. Eight
  iterations, of which five would repair markers, would not have ended
  within the session; the third attempt ran one.
- At 16 min the third attempt held 42.4 GB, and with sign-off's timing
  audit of R15 (7 GB) beside it the machine's 47 GB and 31 GB of swap
  were in use. It was stopped to let the audit finish.

The placed database (``eco_round_1_placed.odb``) is kept in the build
folder; it was not routed, extracted or signed off, so the figures of
section 2 are the timer's only. The base flow's route stage does not run
the round (``Makefile``, ``BASE_ROUND``).

4. Not done
===========

- Detailed routing, extraction and sign-off of the round's database.
  Routing it needs either the whole machine for the router (no sign-off
  beside it) and about three times the first pass's 84 minutes for one
  iteration at the pace seen, or a router session that holds only the
  changed nets.
- The buffer passes of the round (time box spent by the trims).
- The survey shows that the VA loop between the input units fails setup on
  both sides of most unit branches, so the trims move the worst slack
  only while one side has room: after them the estimate is -59.6 ps. The
  loop's logic depth, an RTL matter, remains the cause of the rest.
