.. ===========================================================================
.. README.rst : table of flow runs
.. ===========================================================================

=====================================
Reader Skew Aligner: Flow Runs
=====================================

1. Runs
=======

Each run that decided something has a record in this folder. The table
gives the furthest stage each run reached and its figures there. Slack is
functional-mode setup slack at SS with 5% derates and 27 ps uncertainty.
Runs 1 to 4 give the flow's own timer at placement (detailed placement
where it was reached, else global placement) with ideal clocks. From run 5
on, a run that reached sign-off gives sign-off's figures, with propagated
clocks and extracted parasitics, unless the notes below say otherwise.
Overflow is that of global routing where it ran, else the placer's final
density overflow. Area is the
placed design area reported by the flow. A dot means that the run did not
produce the figure.

=====  ==========  =============  ==============  ========  =========  ======  ========  =====  ===========
run    commit      level          stage reached   WNS (ps)  TNS (ps)   hold    overflow  DRC    area (um2)
=====  ==========  =============  ==============  ========  =========  ======  ========  =====  ===========
1      3d91748     tsa_lane       global route    +0.1      0          .       0         .      3,699
2      3d91748     tsa_estimator  clock tree      +1.65     0          .       0.00      .      2,659
3      5c40fd2     tsa_top        global route    -166      .          +9      0         .      712
4      d099d73     tsa_lane       global place    +19.35    0          .       0.195     .      3,670
5      7f29c3b     tsa_estimator  sign-off        +17.9     0          +14.1   0         0      2,735
6      e86252e     tsa_lane       sign-off        +8.2      0          +12.6   0         0      3,835
7      e86252e     tsa_estimator  sign-off        +19.8     0          +13.6   0         0      2,733
8      d2ada0c     tsa_top        sign-off        -30.6     -55.6      -110.2  0         0      1,003
9      926176a     tsa_lane       sign-off        +12.8     0          +12.2   0         0      3,839
10     926176a     tsa_estimator  sign-off        +17.9     0          +12.8   0         0      2,733
11     926176a     tsa_top        sign-off        -112.3    -173.6     +3.7    0         0      1,067
12     e8c95c6     tsa_lane       sign-off        +12.4     0          +11.7   0         0      3,839
13     e8c95c6     tsa_estimator  sign-off        +17.9     0          +12.8   0         0      2,733
14     ea3311e     tsa_top        global route    .         .          -131    .         .      .
15     25f3a51     tsa_top        sign-off        +94.3     0          +2.5    0         .      1,141
16     fa61265     tsa_top        sign-off        +133.1    0          +7.8    0         0      1,165
17     98306f0     tsa_lane       sign-off        -4.6      .          .       0         .      .
18     98306f0     tsa_estimator  sign-off        +17.9     0          +11.5   0         .      .
19     98306f0     tsa_top        sign-off        +119.4    0          +5.9    0         .      .
20     b27ee9a     tsa_lane       sign-off        +16.6     0          +10.9   0         0      3,841
21     b27ee9a     tsa_estimator  sign-off        +17.9     0          +11.5   0         0      2,731
22     b27ee9a     tsa_top        global route    .         .          .       .         .      .
23     a2d8e2b     tsa_top        sign-off        +28.8     0          +3.5    0         0      .     
24     4ad43b8     tsa_top        sign-off        +23.3       0          +4.4    0         0      1,162
25     8ce0936     tsa_top        trial ECO       .         .          +4.6    .         .      .
26     8ce0936     tsa_top        trial ECO       .         .          +4.6    .         .      .
27     cce2bc8     tsa_top        sign-off        +67.0     0          +4.6    0         0      1,162
28     4094bd2     all levels     sign-off        +67.0     0          +4.6    0         0      1,162
29     eb1de01     tsa_top ECO    detailed route  .         .          .       .         .      .
30     eb1de01     tsa_top ECO    detailed route  .         .          .       .         .      .
31     eb1de01     tsa_top ECO    ECO repair      +0.8      .          -5.8    .         544    .
32     eb1de01     tsa_top ECO    detailed route  .         .          .       .         578    .
33     eb1de01     tsa_top ECO    ECO repair      -1.3      .          -20.3   .         0      .
34     c34e7f3     tsa_top ECO    sign-off        +25.5     .          +5.5    .         0      .
35     d79c3e6     tsa_top ECO    sign-off        +10.1     0          +5.2    0         0      1,229
36     15331e0     tsa_top ECO    patch           .         .          .       .         .      .
37     15331e0     tsa_top ECO    ECO repair      .         .          .       .         .      .
38     15331e0     tsa_top ECO    ECO repair      +35.7     .          +5.0    .         0      .
39     15331e0     tsa_top ECO    sign-off        +31.8     0          +5.2    0         0      1,230
40     de8a8d3     all levels     sign-off        +64.4     0          +6.0    0         0      1,230
41     3f6a25f     tsa_top ECO    sign-off        +67.3     0          +5.3    0         0      1,230
42     5703c2f     all levels     sign-off        +67.3     0          +5.3    0         0      1,230
43     f44a806     tsa_lane 1.3   tie routing     .         .          .       .         .      .
44     f44a806     tsa_lane 1.3   tie routing     .         .          .       .         130    .
45     f44a806     tsa_lane 1.3   sign-off        +16.6     0          +10.9   .         23     3,891
46     f44a806     partitions     tie routing     .         .          .       .         19     .
       1.3
47     f44a806     partitions     tie routing     .         .          .       .         7      .
       1.3
48     f44a806     partitions     tie routing     .         .          .       .         0      .
       1.3
49     fa01434     partitions     sign-off        +16.5     0          +11.0   .         0      3,891
       1.3
50     572effe     all levels     sign-off        +66.6     0          +5.3    .         0      1,252
       1.3
51     1b142c1     all levels     sign-off        +66.6     0          +5.3    .         0      1,252
       1.3
52     9fddff2     all levels     sign-off        +85.8     0          +8.9    0         .      .
53     f2d0eb1     tsa_top 1.4    sign-off        +86.9     0          +9.0    0         0      1,280
       1.4
54     f371a77     tsa_top 1.5    sign-off        +101.1    0          +3.2    0         0      1,377
=====  ==========  =============  ==============  ========  =========  ======  ========  =====  ===========

Hold is the worst hold slack in ps after the tree's hold repair. Run 3 used
planned partition views (size and port budgets from the plan,
not the placed partitions), so its figures are estimates. Its slack is
flow-mode setup at the top after the clock tree, and its hold figure is
after hold repair. Run 4 is the lane as CI builds it, at the commit named.
Run 5 took the estimator to a routed GDS and through a whole sign-off run.
Its figures are sign-off's own, with extracted parasitics: setup at SS and
the worst hold over the corners (FF). Runs 6 and 7 rebuilt both partitions
from synthesis and took them through sign-off, whose figures they give in
the same way. Run 8 is the top on the final views of runs 6 and 7. Its
DRC figure is the detailed router's count, since its sign-off run left drc
out, and its area is the top's own cell area. Runs 9 to 11 rebuilt every
level with the lane's RTL fixes and the top's balanced clock, with full
sign-off runs. Run 11's setup figure is output setup at three scan ports;
its own register paths have +116.8 ps. Runs 12 to 16 form the third pass.
Run 14 was stopped during hold repair at global routing, whose worst miss
its hold figure gives, with the commit's flow and the tap fix of commit
25f3a51 uncommitted. Run 15 was placed and routed on the planned partition
views, so its figures are not comparable, and its DRC failed where the
built lanes' GDS overlapped at the planned places.

Runs 17 to 19 form the fourth pass, one make signoff that later commits
were pulled into while it ran, so their figures were read from the sign-off
reports before the session ended and are not records (a dot where none was
read). Run 17's setup figure is before its ECO. Runs 20 to 24 form the
closure and release, on a fresh machine: run 24 signed off the partitions
of runs 20 and 21 again, whose stages it found current, and reran the top's
eco and final stages on run 23's routed database. Setup of runs 23 and 24
is functional at SS into the lanes' falling-edge chain input (scan_in[0]),
the top's worst path.

Runs 25 and 26 were trial ECOs on a copy of run 24's routed top, on the
first chain input's channel wire, each with an uncommitted change to the
top's ECO script at commit 8ce0936 (run 25's was committed as cce2bc8); their hold figure is the ECO's own, at
FF. Run 27 built every level from synthesis in an empty build folder on a
fresh machine; its partitions gave the figures of runs 20 and 21 again,
and its setup figure is sign-off's worst at SS, inside the top.

Run 28 rebuilt every level from an empty build folder on this machine
and repeated run 27's top figures, flat timing and crossing table. Its
commit, 4094bd2, records release 1.1 and changes only documents, run
records, the recorded figures (runs/signoff.csv), the crossing table, the
pictures and the picture script. Runs 29 to 41 are the release 1.2 ECO on run
28's top, and run 42 is one make signoff of both releases (runs/release_1_2.rst). Runs 30 to 33 and 36 to 39 ran with
changes to the ECO script beyond the commit named, which the later commits
hold. The setup and hold figures of runs 31, 33, 34 and 38 are the ECO's
own judge of the functional mode after its repair (run 34: sign-off was
stopped before its report), the DRC figure is the detailed router's
violation count, and the figures of runs 35, 39, 40 and 41 are sign-off's
of the ECO configuration (runs 40 and 42 give the ECO configuration's
figures in this table; their release 1.1 levels are listed in
runs/release_1_2.rst). Run 40 is make signoff in a fresh clone: release
1.1 rebuilt from an empty build folder, every level SIGNOFF PASS, and its
ECO failing the frozen placement. Run 41 is the ECO of record, on run 28's
release 1.1 build, whose netlists, DEFs and GDS geometry run 40 repeated
(runs/release_1_2.rst, section 5). make handoff on run 41's build wrote
the views of both releases, those of the ECO'd top into build/handoff_1_2,
with HANDOFF PASS for both. Run 42 is make signoff at commit
5703c2f in a fresh clone from an empty build folder: SIGNOFF PASS at the
lane, the estimator, the top and the ECO configuration, every own check
passed, and every sign-off figure equal to runs 28 and 41
(runs/release_1_2.rst, section 6).

Runs 43 to 50 are the release 1.3 spare-cell ECO on run 41's build
(runs/release_1_3.rst). Runs 43 to 48 were trials in scratch folders with
the ECO scripts then in the working tree: their DRC figure is the count of
faults at the tie wiring, in the detailed router's own count for runs 44
and 45 (sign-off found 20 shorts and 3 corner-spacing faults in run 45)
and in the router's check of the routed database for runs 46 to 48, of
the lane where one figure is given for both partitions (the estimator's
were 19, 8 and 0). The figures of runs 45, 49 and 50 are sign-off's, the
lane's in runs 45 and 49 and the top's in run 50, with the area of the
level's cells. Run 49 was stopped after the partitions' sign-off, and run
50 is the ECO of record. Run 51 is make signoff at commit 1b142c1 in a
fresh clone from an empty build folder: the chain from the RTL to release
1.3 in 3 hours 13 minutes, SIGNOFF PASS at the three release 1.3
configurations, every own check passed, and every recorded figure equal to
run 50's (runs/release_1_3.rst, section 2.4). Run 52 built release 1.4, the
top built again from the mended RTL and the partitions of release 1.3, from
an empty build folder with the make targets started one after the other
(runs/release_1_4.rst); its figures are the top's, read from its third
sign-off run, which was stopped before drc finished. That run, repeated at
commit 6a98eb2 on the same build, gave SIGNOFF PASS. Run 53 ran the top's
eco stage again on run 52's routed top with the port register skew repair
of commit 1fc27da, spared it, and signed it off at commit f2d0eb1; its
figures are sign-off's, with the area of the top's own cells. Run 54 built
the top of release 1.5 from the RTL in run 52's build folder, with the flow
fixes of three stopped attempts (runs/release_1_5.rst, section 3), spared
it, and signed it off at commit f371a77; its figures are sign-off's, with
the area of the top's own cells.

2. Records
==========

The records are listed below.

==========================================  ==========================================================
record                                      subject
==========================================  ==========================================================
trial_synthesis.rst                         tap count, cells per unit and unplaced timing
first_placement.rst                         runs 1 to 4, placement of every level
estimator_signoff.rst                       run 5, the estimator routed and signed off
routed_partitions.rst                       runs 6 and 7, both partitions rebuilt and signed off
top_first_pass.rst                          run 8, the top routed on the final views, flat timing
second_pass.rst                             runs 9 to 11, lane rebuild and the balanced top clock
third_pass.rst                              runs 12 to 16, lane grid, gated scan outputs, repeater bays
fourth_pass.rst                             runs 17 to 19, falling-edge converter capture, centre bay, ECO
release.rst                                 runs 20 to 24, closure, the release run and release 1.0
clean_build.rst                             runs 25 to 27, the chain input's wire, release 1.1
release_1_2.rst                             runs 28 to 42, release 1.1 rebuilt and the release 1.2 ECO
crossings.rst                               the crossing table of the release run, generated
release_1_3.rst                             runs 43 to 51, the release 1.3 spare cells
crossings_1_2.rst                           the crossing table of the ECO'd top (run 41), generated
crossings_1_3.rst                           the crossing table of the spared levels (run 50), generated
release_1_4.rst                             runs 52 and 53, the bridge mend and the top built again
crossings_1_4.rst                           the crossing table of release 1.4 (run 53), generated
release_1_5.rst                             run 54, the bridge queue of four and its top
crossings_1_5.rst                           the crossing table of release 1.5 (run 54), generated
==========================================  ==========================================================
