.. ==========================================================================
.. eco_e1.rst : threshold-voltage ECO on run R5's routed database
.. ==========================================================================

=========================================================
Run E1: threshold-voltage swaps on run R5's routed design
=========================================================

Run R5 left setup 208.7 ps short at SS with setup repair off, and the
routed database had no repair stage. Run E1 tried the timing ECO of
``flow/eco.tcl`` on a copy of R5's detailed router's database
(``5_2_route.odb``, RTL of commit ``18fef84``), with the settings that
``flow/config.mk`` now holds: a 5 ps margin, up to 10 rounds, the worst
path to each of up to 1,000 endpoints, three cells a path, and an SLVT
ceiling of 28%.

1. Correlation
==============

The stage's timing matched sign-off only once the extracted parasitics
were written as SPEF and read back for each corner. ``extract_parasitics`` alone leaves the timer on its placement
estimate in this OpenROAD, and the first trial then read -16.5 ps. The
technology LEF gives the cuts no resistance, so the stage sets the
platform's via values (17.2 ohm on V1 to V3, 11.8 on V4 and V5, 8.2 on V6
and V7, 6.3 on V8 and V9) before extraction. With both, the stage's
figures before any swap equal the sign-off figures of run R5:

=================  =============  ==============
Figure             Sign-off R5    ECO stage, E1
=================  =============  ==============
Setup, SS          -208.7 ps      -208.6 ps
Failing endpoints  5,765          5,765
TNS, SS            -388.8 ns      -388.8 ns
Hold, FF           -0.4 ps        -0.4 ps
=================  =============  ==============

Extraction took 137 s, the SPEF 21 s to write and about 100 s per corner
to read back. The resizer's own ``repair_timing -sequence vt_swap`` was
tried first on the same database and made no progress in 25 minutes, so
the stage swaps by its own rounds.

2. Rounds
=========

Each round took about 4.5 minutes. The worst slack after each of the ten
rounds:

=====  =========  =====  =========
Round  WNS (ps)   Round  WNS (ps)
=====  =========  =====  =========
1      -160.5     6      -91.5
2      -134.2     7      -86.8
3      -116.7     8      -86.9
4      -97.7      9      -86.9
5      -91.3      10     -87.0
=====  =========  =====  =========

The rounds gained under 5 ps from round 5 on, so the stage now stops after
a round that gains less than 0.5 ps and 2% of TNS.

=====================  ===========  ==========
Figure                 Before       After
=====================  ===========  ==========
Setup, SS              -208.6 ps    -87.0 ps
Failing endpoints      5,765        292
TNS, SS                -388.8 ns    -6.2 ns
Hold, FF               -0.4 ps      -0.4 ps
Instances swapped      --           3,074 of 150,262 (2.05%)
SLVT share             --           33,111 of 144,502 (22.91%)
=====================  ===========  ==========

Of the swaps, 1,587 were RVT to LVT, 1,058 LVT to SLVT and 429 RVT to
SLVT, the last among them hold-delay cells (``HB4``) on paths that also
carry setup. No swap changed an outline or a pin shape. The worst 87 ps
that remain are the VA loop into the claimant clock gates, a path that the
frozen RTL removes.

3. Not kept
===========

The database, the SPEF and the reports of this run lay in the build folder
only and were lost with the build machine, so this record gives the
figures of its log and no excerpts or picture. Swaps move no wire, so the
layout picture of run R5 stands for it. No sign-off ran on the result, and
the stage first runs inside the flow in run R6.
The stage's output database then also lost the detailed wires of every net
on a swapped cell, a fault that run R6's sign-off found and the stage now
avoids; the timing figures above are those of the stage's own session,
where the wires were still extracted.
