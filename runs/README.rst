Runs
====

One row for each run that decided something. Timing is setup at SS (0.63 V,
100 C) in mode func with 5% derates and 30 ps uncertainty; hold at FF. Before
the clock tree the clocks are ideal. Overflow is the global router's, at the
stage reached or estimated at placement.

=====  ==========  ==============  =========  =========  =========  ========  =====  =========  =========================
Run    Commit      Stage reached   WNS (ps)   TNS (ps)   Hold (ps)  Overflow  DRC    Area um2   Record
=====  ==========  ==============  =========  =========  =========  ========  =====  =========  =========================
R1     b3101c6     synthesis       -106 est.  n/a        n/a        n/a       n/a    18,815     `r01_synthesis_lanes.rst`
R2     b3101c6     placement       -1051      -1051      not run    5 est.    n/a    21,820     `r02_first_placement.rst`
R3     389e753     placement       -29.3      -29.3      not run    5 est.    n/a    21,820     `r02_first_placement.rst`
R4     389e753     placement       +30.9      0          not run    5 est.    n/a    21,820     `r02_first_placement.rst`
R5     d76df05     routed, GDS     +77.1 so   0          +4.9 so    0         0      23,071     `r05_first_route.rst`
R6     3a46cd7     routed, GDS     +52.4 so   0          +6.6 so    0         0      n/a        `r05_first_route.rst`
R7     61e6dfc     sign-off PASS   +51.4 so   0          +4.9 so    0         0      22,749     `r07_signoff.rst`
R8     24afd44     sign-off PASS   +55.0 so   0          +2.1 so    0         0      22,850     `r08_closure.rst`
R9     24afd44     ECO, PASS       +54.3 so   0          +3.9 so    0         0      22,850     `r09_eco.rst`
R10    d7455cb     release PASS    +55.0 so   0          +2.1 so    0         0      22,850     `r10_release.rst`
R11    5e25b41     synthesis       -136 est.  n/a        n/a        n/a       n/a    16,227     `r11_merge_tree.rst`
R12    558d224     sign-off PASS   +77.3 so   0          +4.6 so    0         0      19,453     `r12_release_1_1.rst`
R13    b40612f     ECO, test ban   +63.5      0          +6.0       0         0      n/a        `r13_test_ban.rst`
R14    558d224     ECO, frozen     +74.3 so   0          +4.9 so    0         0      19,453     `r12_release_1_1.rst`
                   check tool row
R15    f94456e     release bars    see rec.   n/a        n/a        n/a       n/a    n/a        `r15_release.rst`
R16    6a95e86     synthesis       -146 est.  n/a        n/a        n/a       n/a    17,774     `r16_merge_tree_places.rst`
R17    fe0e54e     sign-off FAIL:  +79.9 so   0          +5.2 so    0         0      n/a        `r17_release_1_1.rst`
                   4 timed out
R18    fe0e54e     ECO, frozen     +72.9 so   0          +5.7 so    0         0      n/a        `r17_release_1_1.rst`
                   check tool row
R19    ea340b6     sign-off PASS   +79.9 so   0          +5.2 so    0         0      21,595     `r19_signoff_1_1.rst`
R20    ea340b6     ECO OPEN,       +72.9 so   0          +5.7 so    0         0      21,595     `r19_signoff_1_1.rst`
                   frozen (tool)  
R21    8009d4c     release: PASS,  see rec.   n/a        n/a        n/a       n/a    n/a        `r19_signoff_1_1.rst`
                   ECO FAIL
R22    df6610a     sign-off FAIL:  n/a        n/a        n/a        0         n/a    n/a        `r22_release_1_2.rst`
                   crossings
R23    3a0adf6     sign-off FAIL:  n/a        n/a        n/a        0         n/a    n/a        `r22_release_1_2.rst`
                   crossings
R24    3145908     ECO, test ban   +54.1      0          +6.1       0         0      n/a        `r22_release_1_2.rst`
R25    3145908     sign-off PASS   +76.4 so   0          +5.2 so    0         0      21,622     `r22_release_1_2.rst`
R26    3145908     ECO PASS        +68.6 so   0          +6.0 so    0         0      21,643     `r22_release_1_2.rst`
R27    3107b94     release PASS,   see rec.   n/a        n/a        n/a       n/a    n/a        `r22_release_1_2.rst`
                   both
R28    41a3db0     sign-off FAIL:  n/a        n/a        n/a        0         n/a    n/a        `r28_release_1_3.rst`
                   ECO slew
R29    25b7bee     sign-off PASS   +81.9 so   0          +4.9 so    0         0      22,018     `r28_release_1_3.rst`
R30    25b7bee     ECO PASS        +69.6 so   0          +5.4 so    0         0      22,039     `r28_release_1_3.rst`
R31    6273700     release PASS,   see rec.   n/a        n/a        n/a       n/a    n/a        `r28_release_1_3.rst`
                   both
R32    0626dfa     hold trace of   n/a        n/a        n/a        n/a       n/a    n/a        `r32_release_1_4.rst`
                   R29's layout
R33    742717b     routed, trial   see rec.   n/a        see rec.   0         0      n/a        `r32_release_1_4.rst`
R34    742717b     routed, trial   see rec.   n/a        see rec.   0         0      n/a        `r32_release_1_4.rst`
R35    0626dfa     sign-off PASS   +76.7 so   0          +7.1 so    0         0      21,585     `r32_release_1_4.rst`
R36    0626dfa     ECO PASS        +71.4 so   0          +10.1 so   0         0      21,605     `r32_release_1_4.rst`
R37    45730fd     release,        n/a        n/a        n/a        n/a       n/a    n/a        `r32_release_1_4.rst`
                   stopped
R38    6a1cefe     trials on       see rec.   n/a        see rec.   0         0      n/a        `r32_release_1_4.rst`
                   R35's layout
R39    a647e10     sign-off FAIL:  n/a        n/a        n/a        0         n/a    n/a        `r32_release_1_4.rst`
                   lvs, old GDS
R40    fa0f464     sign-off,       +83.5 so   0          +7.3 so    0         n/a    n/a        `r32_release_1_4.rst`
                   stopped: ECO
                   setup +53.5
R41    449854b     sign-off PASS   +83.5 so   0          +7.3 so    0         0      21,533     `r32_release_1_4.rst`
R42    449854b     ECO PASS        +62.6 so   0          +7.7 so    0         0      21,555     `r32_release_1_4.rst`
R43    73139d4     release PASS,   see rec.   n/a        n/a        n/a       n/a    n/a        `r32_release_1_4.rst`
                   both
R44    7810470     A1 (first), A0  +46.4      0          +8.6       0         0      n/a        `r44_release_1_5.rst`
                   byte-equal
R45    7810470     A1 slack PASS   +62.6 so   0          n/a        0         0      n/a        `r44_release_1_5.rst`
R46    e4f63df     sign-off PASS   +83.5 so   0          +7.3 so    0         0      21,533     `r44_release_1_5.rst`
R47    40ba0fb     ECO PASS        +62.6 so   0          +7.7 so    0         0      21,555     `r44_release_1_5.rst`
R48    e4f63df     A1 PASS         +62.6 so   0          +7.7 so    0         0      21,555     `r44_release_1_5.rst`
R49    f8e0f08     A1 slack PASS   +62.6 so   0          +9.4 so    0         0      n/a        `r44_release_1_5.rst`
R50    4350714     release, out    n/a        n/a        n/a        n/a       n/a    n/a        `r44_release_1_5.rst`
                   of memory
R51    4350714     A1 release      +62.6 so   0          +9.4 so    0         0      21,555     `r44_release_1_5.rst`
                   PASS
R52    11b8759     release,        n/a        n/a        n/a        n/a       n/a    n/a        `r44_release_1_5.rst`
                   stopped
R53    be5c94f     record PASS,    see rec.   0          see rec.   0         0      see rec.   `r44_release_1_5.rst`
                   all three
R54    e38c183     release PASS,   see rec.   0          see rec.   0         0      see rec.   `r44_release_1_5.rst`
                   all three
R55    c25b6fa     routed, GDS,    +68.1      0          +10.1      0         0      n/a        `r55_release_1_6.rst`
                   ECO
R56    c25b6fa     sign-off,       n/a        n/a        n/a        0         n/a    n/a        `r55_release_1_6.rst`
                   stopped
R57    b0042fb     record,         n/a        n/a        n/a        n/a       n/a    n/a        `r55_release_1_6.rst`
                   stopped: bench
R58    922d52c     record PASS,    +68.0 so   0          +10.1 so   0         0      21,541     `r55_release_1_6.rst`
                   both
R59    6fb1fa4     release PASS,   see rec.   n/a        n/a        n/a       n/a    n/a        `r55_release_1_6.rst`
                   both
=====  ==========  ==============  =========  =========  =========  ========  =====  =========  =========================

Area is the standard-cell and macro area (synthesis), or the placed area with
taps and macros (placement and later). "so" marks a figure from the sign-off
command with extracted parasitics; the others are the flow's own reports. R9
is the late kit update's ECO on R8's database, timed with the updated
extraction rules. R10 is the release bars on both, with R8's figures shown.
R11 to R15 are release 1.1: R11 the merge tree's synthesis (estimate of the
synthesis tool), R12 and R14 the frozen design and its ECO from one clean
``make signoff --record``, R13 the ECO with a test ban (flow figures, updated
extraction rules), and R15 the release bars. R12 to R15 describe the first
tree of release 1.1 (one queue a leaf), which R16 replaced: R16 is the search
for the tree with two lanes a leaf and its synthesis, R17 and R18 the frozen
design and its ECO on the outline derived from R16 (built at fe0e54e, signed
off on 4003859 with the same design inputs; four checks timed out), and the test ban of R13 was run again on R17's
database. R19 and R20 are the same design inputs built again from a clean
checkout and signed off with ``--record`` and a longer time-out, and R21 the
release bars on that build. R22 to R27 are release 1.2 (spare cells, the frozen
design on the installed kit, an ECO that replaces the banned cells in place):
R22 and R23 record runs stopped on a scan-chain fault that ``crossings``
found, R24 the test ban run on the cells the update widens, R25 and R26 the
record of the frozen design and its ECO, and R27 the release bars on that
build. R28 to R31 are release 1.3 (macro clock gating): R28 a record run
stopped on a clock-pin slew fault of the ECO, R29 and R30 the record of the
frozen design and its ECO, and R31 the release bars on that build.

R32 to R43 are release 1.4 (scan chains in the order of the clock tree):
R32 the hold trace of R29's routed frozen design (``make hold-trace``: 11,869
hold buffers, 9,250 on scan-in paths), R33 and R34 trial builds of the
reorder, R35 and R36 the first record of the frozen design and its ECO on
0626dfa (SIGNOFF PASS both, but power and hold at SS worse than release
1.3's), R37 its release bars, stopped, R38 trials on R35's placement (leaf
drivers of the tree, hold of the input ports at SS, the ECO's setup), R39 and
R40 record runs stopped on an old GDS and on the ECO's setup at SS, R41 and
R42 the record of the frozen design and its ECO on 449854b, and R43 the
release bars on that build.

R44 to R54 are release 1.5 (metal revision A1 on the spare cells, and tests
for the surviving mutants): R44 the build from an empty folder, whose A0
layouts equal R41's and R42's byte for byte, with A1's first patch, R45 a
slack check of that A1, R46 and R47 the record of the frozen design and the
ECO (R47 from a make signoff call whose frozen run the kernel's out-of-memory
killer stopped and whose A1 run failed electrical on its first patch; R46 the
frozen design's record run again alone), R48 A1's record run alone on the
mended patch, R49 a slack check after A1's hold buffer, R50 the release bars
of the three levels side by side, stopped by the out-of-memory killer, R51
A1's release bars alone, R52 a release call stopped to keep the order record
then release, R53 the record of all three levels from one make signoff
call, and R54 the release bars of all three levels from the next.

R55 to R59 are release 1.6 (revision B0, a new layout from RTL with three
repairs and A1's function): R55 the build from an empty folder, with the
clock tree stage's lockup-latch leaves and the ECO stage's wiring faults
mended on the way, R56 a sign-off run of the frozen design stopped to start
the record, R57 a record call stopped on the bench's breach of sign-off's
bench rules, R58 the record of both levels from one make signoff call, and
R59 the release bars from the next.

R60 to R62 are release 1.7 (revision C0, a new layout from RTL with the repair
of ERR after a core reset): R60 the build, R61 the record of both levels from
one make signoff call, and R62 the release bars from the next.
