.. ==========================================================================
.. runs.rst : table of flow runs
.. ==========================================================================

=========================================
Denmark-RTR runs
=========================================

The following table lists every run that decided something. Timing is setup
at the slow corner at 980 ps, with ideal clocks up to global placement and
propagated clocks after the tree. Hold, overflow and DRC counts come only
from later stages and are marked "--" before them. The commit is that of the
RTL.

=====  =======  =====  ========  ==========  ======  ========  ======  ===================  =================
Run    Commit   Stage  WNS (ps)  TNS (ns)    Hold    Overflow  DRC     Cells, area          Record
=====  =======  =====  ========  ==========  ======  ========  ======  ===================  =================
T1     354054f  synth  --        --          --      --        --      141,804, 17,365 um2  trial_synthesis
T2     354054f  gpl    -847.1    -2,488.0    --      --        --      not taken            trial_placement
T3     70aedda  gpl    -718.7    -2,142.8    --      --        --      158,540, 18,720 um2  placement_t3
T4     d8a0ac7  gpl    -213.5    -404.7      --      --        --      126,575              placement_t4
T5     0eece5d  gpl    -372.8    -392.5      --      --        --      111,247, 15,236 um2  placement_t5
T6     a02ee1a  gpl    -1,123.8  -388.0      --      --        --      111,247, 15,236 um2  placement_t5
T7a    5c58728  gpl    -988.3    -529.5      --      --        --      123,530, 16,325 um2  placement_t7
T7c    7d5c058  gpl    -1,009.6  -474.9      --      --        --      126,246, 16,750 um2  placement_t7
T7e    0609d5d  gpl    -1,024.3  -1,013.7    --      --        --      127,549, 16,875 um2  placement_t7
T7g    1fafa26  gpl    -1,005.9  -726.9      --      --        --      132,428, 17,616 um2  placement_t7
T7i    5a38835  gpl    -1,038.6  -1,442.8    --      --        --      137,465, 18,047 um2  placement_t7
R1     70aedda  grt    -776.2    --          -89.7   0         --      147,870, 19,759 um2  route_r1
R2     a02ee1a  drt    -501.6    --          -71.4   0         58,850  115,465              route_r2
C1     a02ee1a  cts    -656.7    -691.8      -85.4   --        --      120,794              cts_c1
C2     a02ee1a  cts    -656.7    -699.5      -87.2   --        --      120,776              cts_c1
C3     a02ee1a  cts    -656.7    -664.8      -68.2   --        --      120,749              cts_c1
R3     ebc0b36  cts    -176.7    --          -81.9   0         --      144,123, 20,018 um2  route_r3
R4     ebc0b36  drt    -199.5    --          +2.3    0         48,808  152,580, 20,678 um2  route_r4
T8a    ebc0b36  gpl    -58.4     -21.3       --      --        --      138,660, 18,143 um2  placement_t8
T8b    cc49bc4  gpl    -78.1     -53.0       --      --        --      125,712, 17,118 um2  placement_t8
T8c    0c64942  gpl    -57.6     -18.8       --      --        --      126,007, 17,184 um2  placement_t8
T8d    00c631c  gpl    -48.8     -16.9       --      --        --      130,432, 17,573 um2  placement_t8
R5     18fef84  final  -208.7    -388.8      -0.4    0         48,760  144,502, 19,953 um2  route_r5
T9     da26f97  gpl    -46.4     --          --      --        --      130,059 synthesized  route_r5
E1     18fef84  eco    -87.0     -6.2        -0.4    0         48,760  144,502, 19,953 um2  eco_e1
R6     da26f97  final  -52.7     -3.0        +2.1    0         49,407  146,882, 20,088 um2  route_r6
T10a   da26f97  dpl    +0.1      0.0         --      --        --      131,592              placement_t10
T10b   da26f97  dpl    +0.2      0.0         --      --        --      134,328 (943 ps)     placement_t10
T11    da26f97  dpl    -40.6     -4.2        --      --        --      142,632              placement_t10
G1     da26f97  cts    --        --          --      --        --      R6's tree            grid_g1
C4     0a2c1dc  cts    -252.9    --          -113.1  --        --      156,952              cts_c4
C5     182bd83  cts    -326.8    --          -106.9  --        --      --                   cts_c5
R7a    0a2c1dc  dpl    +0.2      0.0         --      --        --      134,550              route_r7
R7     182bd83  dpl    +0.2      0.0         --      --        --      --                   route_r7
R8     182bd83  drt    -365.7    --          -200.9  0         46,144  139,890, 19,891 um2  route_r8
R9     34acecf  cts    -21.9     -2.1        -92.4   0         --      141,318, 20,012 um2  route_r9
C6     34acecf  cts    -137.1    -27.4       -71.3   --        --      137,899              cts_c6
R10    34acecf  grt    +5.0      0.0         -76.5   0         --      138,894, 18,925 um2  route_r10
H1     34acecf  grt    -4.1      --          +14.0   0         --      149,197, 19,651 um2  hold_h1
R11    02d0f15  cts    -110.4    -108.4      +14.0   --        --      157,520 synthesized  route_r11
R12    d4b72da  cts    -106.1    -218.3      +14.0   --        --      170,009 synthesized  route_r12
R13    d4b72da  cts    -175.1    --          +14.0   --        --      170,009 synthesized  route_r12
R14    d4b72da  cts    -147.5    --          +14.0   --        --      170,009 synthesized  route_r14
R14    d4b72da  grt    -120.4    --          +14.0   0         --      200,134              route_r14
R14    d4b72da  eco    -61.4     -14.3       +5.9    0         86,050  200,134              route_r14
S2     f8b6113  synth  --        --          --      --        --      206,683, 26,551 um2  size_s1
S1     fb91ff8  synth  --        --          --      --        --      165,719, 22,684 um2  size_s1
R15    fb91ff8  dpl    -36.2     --          --      --        --      183,115              route_r15
R15    fb91ff8  cts    -104.9    --          +14.0   --        --      165,719 synthesized  route_r15
R15    fb91ff8  grt    -68.4     --          +14.0   0         --      193,530              route_r15
R15    fb91ff8  eco    -77.7     -32.1       -10.0   0         83,362  193,530              route_r15
C7     fb91ff8  cts    -97.5     --          +14.0   --        --      165,719 synthesized  cts_c7
R15r1  fb91ff8  eco    -59.6     -22.3       +2.0    --        --      not routed           eco_r15_round1
C8     fb91ff8  cts    -104.9    -118.8      +14.0   --        --      165,719 synthesized  cts_c8
T11a   fb91ff8  dpl    -138.9    --          --      --        --      not taken            placement_t11
T11b   fb91ff8  dpl    -36.2     --          --      --        --      not taken            placement_t11
T11c   fb91ff8  dpl    -30.5     --          --      --        --      taken by R16         placement_t11
C9     fb91ff8  cts    -98.2     --          +14.0   --        --      165,719 synthesized  cts_c9
C10    fb91ff8  grt    -133.7    --          +11.0   0         --      not taken            cts_c10
R16    fb91ff8  cts    -77.1     -32.3       +14.0   --        --      165,719 synthesized  route_r16
R16    fb91ff8  grt    -69.0     -11.7       +14.0   0         --      193,518              route_r16
R17    fb91ff8  dpl    -30.5     --          --      --        --      --                   route_r17
R17    fb91ff8  cts    -77.1     --          +14.0   --        --      165,719 synthesized  route_r17
R17    fb91ff8  grt    -69.0     -11.7       +14.0   0         --      193,518              route_r17
=====  =======  =====  ========  ==========  ======  ========  ======  ===================  =================

At 943 ps run T3 gives -755.7 ps and run T4 -250.5 ps. In run T6 the worst
slack is on scan outputs, which carry data only in shift; its worst register
endpoint is at -185.8 ps. The same holds from run T7a on, and the worst
register D pins are at -72.0 ps in run T7a, -47.9 ps in run T7c and -41.1 ps
in run T7e. Run T7g leaves the queue state selects to synthesis and is not
kept: its register D pins fail by up to -184.0 ps. In run T7i they are at
-68.4 ps. The DRC count of run R2 is that of its first detailed routing
pass; the run was stopped in the second. Runs C1 to C3 rebuilt the clock
trees on run R2's placement, and run C4 reports no setup TNS. Run C5 is
the tree stage alone on run R8's placement, with its setup repair held off
as in run C4, and counts no cells. Run R3's overflow is that of its global
routing, before repair. Run R4's timing is that of global routing after hold
repair (setup repair off), and its DRC count that of its first detailed
routing pass; it was stopped in the second. Run T8a places the RTL of commit
``ebc0b36`` again with the flow of runs T8b to T8d, whose SDC keeps the scan
paths on the shift budget, so from run T8a on the WNS is that of the
allocation loops.

Run R5's timing comes from sign-off on extracted parasitics at SS (setup)
and FF (hold), and its DRC count from the router's single pass; its area
is that of the standard cells without fill. Run T9 places the frozen RTL,
and its WNS is the VA loop's (SA loop -34.7 ps).

Run R9's figures are those of its tree stage after repair, on the flow's
estimate. Its global routing found no overflow, but its hold repair was
stopped, so it saved no global-route database (the record gives the setup
repair's figures).

Run R10 continues R9's placement with run C6's tree and its repair. Its
figures are those of global routing, whose hold repair was held off.

Run E1 is the timing ECO on a copy of run R5's routed database, timed by
the ECO stage's own extraction, which equals sign-off's on R5 before the
swaps.

Run R6 is the frozen RTL through the timing ECO to GDS. Its setup and TNS
come from sign-off at SS after the ECO, its hold from the ECO stage's
extraction at the fast corner (sign-off found no hold miss), and its area
is that of the standard cells without fill or taps.

Run R6 was rebuilt on another machine from an empty build folder and gave
the same figures at every stage. The full sign-off of that rebuild is
recorded in ``signoff_r6``.
Runs T10a and T10b are taken after the setup repair of the placement stage,
T10b at 943 ps. Run T11 synthesizes without SLVT cells and is not kept.
Run G1 rebuilds only the supply grid and bumps on run R6's clock tree
database. Its figures are the flow's drop estimate, recorded in
``grid_g1``.
Run R8 is a routing trial: its tree stage and global routing ran without
setup or hold repair, so its timing is the unrepaired estimate at global
routing, and its DRC count is the router's after iteration 0.

Run C6 is the tree stage alone on run R9's placement, with its setup
repair held off, so its timing is that of the tree before repair.

Run R14 continues run R13's placement of the RTL of ``d4b72da`` to GDS.
Its rows give the end of the tree stage and of global routing on the
flow's estimates, and the timing ECO on the ECO stage's own extraction
after one detailed routing pass (hold at the fast corner), with the
router's marker count after that pass. Its cell count is that of the
global-route database without taps, fill or macros.

Runs S1 and S2 are synthesis only. S2 maps the RTL of ``f8b6113`` with
ABC's area script, and S1 is the synthesis of the RTL frozen at
``fb91ff8`` after the logic rewrites of its record.

Run R15 takes the RTL frozen at ``fb91ff8`` from synthesis. Its placement
row counts cells and taps after detailed placement, and its global-route
row the cells of that database without taps and macros. Its ECO row gives
sign-off's setup and hold at SS in func on the GDS database, with the
detailed router's marker count.

Run R15r1 is the base ECO round of clock-chain trims on R15's routed
database. Its figures are the timer's on the input's extraction with the
round's edits (hold at fast), before routing, which did not finish. Run
C8 is R15's tree stage with the chain trims between its repairs; its
figures come from ``make path-groups`` on the tree database, its TNS the
sum over the groups (R15's tree database gives -144.8 ns the same way).

Runs T11a to T11c place R15's synthesis with a move after global
placement (pick registers toward the allocators, a stronger net weight,
the reset synchronizer at the centre of its loads); their WNS is the
placement repair's. C9 is C8 with root chains of up to 24 buffers, and
C10 takes C8's tree through the global-route stage with chain trims. Run
R16 takes T11c's placement with the chain trims of C8 in its tree stage,
its tree and global-route TNS from ``make path-groups`` as C8's, and its
global-route cell count is the legalizer's total in that stage's log; its
detailed routing was stopped. Run R17 rebuilds R16 from synthesis with the
committed scripts and repeats its figures up to global routing; its TNS
at global routing is from ``make path-groups``, and its detailed routing
runs the rip-up iterations.
