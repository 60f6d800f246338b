.. ===========================================================================
.. release_1_3.rst : runs 43 to 51, spare cells at every level
.. ===========================================================================

======================================
Reader Skew Aligner: Release 1.3 Runs
======================================

Release 1.3 adds spare cells to every level as a base-layer ECO on the
released databases (Release 1.3). Every run below started from run 41's
build: release 1.1 of run 28 for the partitions and release 1.2 of run 41
for the top. Runs 43 to 48 were trials in scratch folders, with the ECO
scripts as they then stood in the working tree on commit f44a806. Run 49
made the ECO with the make targets at commit fa01434 and was stopped after
the partitions' sign-off, and run 50 is the ECO of record, at commit
572effe. Run 51 is one make signoff at commit 1b142c1 in a fresh clone
with an empty build folder, which built the whole chain from the RTL and
gave run 50's results again (section 2.4).

1. Trial Runs
=============

The table gives each trial, its level and what stopped it.

=====  ================  ========================================  ====================================
run    level             method                                    outcome
=====  ================  ========================================  ====================================
43     lane              incremental global route, then detailed   every net routed again; stopped on
                         route on the routed database              DRT-1231 at an untouched flop
44     lane              release nets' guides removed, tie nets'   stopped on DRT-1231 at the same flop
                         own guides on M1 to M3
45     lane              scratch DEF with release nets as special  sign-off FAIL: 20 M2 shorts, 3 M3
                         signal nets                               corner-spacing faults
46     lane, estimator   scratch DEF with release wiring as        19 shorts at each level, at the
                         pinless ground nets                       spares' pins
47     lane, estimator   planner reads every M2 wire, keeps pins'  no short; 7 and 8 M3 corner-spacing
                         access tracks and the flop's M2 clear     faults
48     lane, estimator   router check with keep-out rounds         clean in round 2
=====  ================  ========================================  ====================================

1.1 Routing on the routed database
----------------------------------

Run 43 placed the lane's 400 spares and ties and ran global routing
incrementally, then the detailed router. With the signal layers set to M2
and M3, global routing stopped at once on the capture buffer's M4 pins
(GRT-0029). With the release's layers it went on, and the detailed router
took every net with guides as its own: track assignment read 131,019
vertical wires, and three minutes in it stopped with DRT-1231 on the SE pin
of u_table.phase_row[16].stored[40], 18.5 um from the nearest spare. The
router's layer limit on that database stopped earlier with DRT-0415 (net
adc_sample[0] already has routes).

Run 44 removed the release nets' guides and gave each tie net guides of
its own. Track assignment then held only the tie nets (708 vertical
wires), but the router still took the release nets in its workers, had
130 faults at 30% and stopped on the same pin. An ECO cannot route only its
own nets on the routed database with this router, as signoff help closing
says.

1.2 Scratch session
-------------------

Run 45 routed the tie nets in a scratch session read from a DEF in which
every release net was a special net with its wiring as special wires.
The router first stopped with a segmentation fault in updateNetRouting. A
bisection over the held nets found the cause in the converter: a
minimum-area patch written as a wire of 1 nm width, and a patch's anchor
point left as a one-point wire. With both fixed, the router routed the 32
tie nets with no fault of its own (586 um, 12 um of it on M4, after which
the router was kept to M2 and M3). Sign-off of that build failed:

.. code-block:: text

    FAIL  routing      4 of 7 items passed
            fail rules/Corner_Spacing/M3: 3 ... _14430_ and tie_table_c_lo at 59.859 50.898 um ...
            fail rules/Short/M2: 20 ... _00794_ and inst:spare_table_c_23_flop at 56.672 50.913 um ...
    FAIL  lvs          6 of 7 items passed
    FAIL  drc          3 of 4 items passed
            fail rule/M3.S.6: 3 of 'Min. corner-to-corner spacing between two M3 : 20nm'
    PASS  frozen       15 of 15 items passed
    PASS  goals        8 of 8 items passed

Every other check passed, with the frozen checks and the goals (400 cells
added, none moved or resized, 32 nets rerouted), and the timing figures
within 0.05 ps of the release's. The router had rerouted the special signal
nets in its own model, so it saw no fault where their real wiring crossed
a tie wire.

Runs 46 to 48 held each release net's wiring as a ground net of its own
without pins, which the router only avoids. Its rule check on the routed
database (drt::check_drc) gives the release's own faults under its rules,
282 in the lane and 161 in the estimator, none of which sign-off counts, so
each run's faults are read against those. Run 46 left 19 shorts on M2 at
each level, all at the spares: tie wires from pins whose every access track
a release wire took, and release wires over the scan flop's own M2. The
planner had also missed many M2 wires, because its pattern took a via name
after a point for the next point of the wire. In run 47 the planner read
every wire, kept every access track of a tied pin clear for 200 nm beyond
the pin and the flop's M2 40 nm from release M2, and no short remained. The
router check still found 7 corner-spacing faults on M3 between a tie wire
and a release wire in the lane and 8 in the estimator, since the router did
not judge corner spacing against the held wiring. In run 48 each such fault
became a keep-out in the scratch DEF for a second round, which left the
lane at 282 faults and the estimator at 161, the release's own.

Run 49 made the ECO with the make targets at commit fa01434: both
partitions gave SIGNOFF PASS (29 and 28 checks passed) and the top's stage
ran clean. The views' compare then found the estimator's abstract
obstructions 81 nm higher than the release's (67.244 against 67.163 um), from
a tie wire routed on M2 at y = 67.230 um, between the core's top row and the
die's edge. The tie nets' guides now stop at the core (commit 572effe), and
a scratch trial gave the release's LEF again. The run was stopped, and its
lane abstract check read a folder that another make call was rebuilding at
the time, so it counts for nothing.

2. The ECO of Record
====================

Run 50 is the release 1.3 ECO and its sign-off on run 41's build at commit
572effe, made by these targets one after the other (17:56 to 19:23, 1 h
27 min, with the fixes of section 3 and their reruns after it):

.. code-block:: text

    make -j2 -O spares-tsa_lane spares-tsa_estimator                 16 min
    make -j4 -O spares-tsa_top spares-views spares-signoff-tsa_lane \
        spares-signoff-tsa_estimator SIGNOFF_FLAGS="--record -j 4"     15 min
    make spares-check-abstract
    make spares-signoff-tsa_top SIGNOFF_FLAGS="--record -j 4"
    make spares-check-top; make spares-flat; make spares-scan
    make spares-picture-LEVEL (each level); make units; make eco-units

2.1 The ECO's own report
------------------------

Each level's stage planned its sites, placed the spares and ties, and
routed the tie nets in two rounds, the second with a keep-out at each
fault that the router's check had found at a tie wire in the first. The
check's own count of the release's faults (282, 161 and 114) stood after
the second round at every level.

.. code-block:: text

    tsa_lane: 16 clusters, 400 cells (368 spares, 32 ties), 32 tie nets
    cells added: 400   fill cells removed: 504   tie nets: 32
    hold_nets: 7 faults of the tie wiring, 289 in all        (round 1)
    hold_nets: 0 faults of the tie wiring, 282 in all        (round 2)
    tsa_estimator: 12 clusters, 300 cells (276 spares, 24 ties), 24 tie nets
    cells added: 300   fill cells removed: 385   tie nets: 24
    hold_nets: 9 faults of the tie wiring, 170 in all
    hold_nets: 0 faults of the tie wiring, 161 in all
    tsa_top: 9 clusters, 189 cells (173 spares, 16 ties), 16 tie nets
    cells added: 189   fill cells removed: 168   tie nets: 16
    hold_nets: Lef58EolKeepOut on M2 at 251.3970 124.0200: net:tie_pack0_lo
    hold_nets: 0 faults of the tie wiring, 114 in all

The clusters lie within a median of 2 to 12 um of their anchors. The
estimator's settings-return clusters spread furthest, to 38 and 60 um, since
their anchors sit among the west pins' wiring, where few sites meet the
site rule. The partitions' views kept the release's LEF, and their
Liberty figures moved by at most 0.29 ps (lane) and 0.44 ps (estimator),
with the mean latency within 0.1 ps:

.. code-block:: text

    tsa_lane LEF: 180 pins, the same as the release
    tsa_lane slow: largest Liberty change 0.286 (out_data1[1]), area 3917.086 to 3966.899 um2, latency 173.4 to 173.4 ps
    tsa_estimator LEF: 316 pins, the same as the release
    tsa_estimator slow: largest Liberty change 0.437 (cap3_read), area 2730.818 to 2768.124 um2, latency 197.8 to 197.9 ps

2.2 Before and after
--------------------

The table gives each level's figures in the release (the sign-off reports
of run 41's build: release 1.1's partitions and release 1.2's top) and in
release 1.3 (run 50), from sign-off unless the row names the top check.
Slack and slew are functional at the corner named. Every figure met its
limit, and none got worse by more than 0.7 ps.

=============================  ==================  ==================  ==================
figure                         lane                estimator           top
=============================  ==================  ==================  ==================
cells added                    400                 300                 189
cells removed, resized, moved  0, 0, 0             0, 0, 0             0, 0, 0
nets rerouted                  32 (the tie nets)   24                  16
masks changed                  V1, M2, V2, M3      V1, M2, V2, M3      V1, M2, V2, M3
                               (V3 to M6 kept)     (V3 to M6 kept)     (V3 to M9 kept)
setup, SS                      +16.6 / +16.5 ps    +17.9 / +17.9 ps    +67.3 / +66.6 ps
setup, FF                      +75.8 / +75.7 ps    +103.0 / +102.9 ps  +143.7 / +143.8 ps
hold, SS                       +10.9 / +11.0 ps    +13.9 / +13.8 ps    +23.5 / +23.4 ps
hold, FF                       +12.6 / +12.7 ps    +11.5 / +11.5 ps    +5.3 / +5.3 ps
worst slew, SS (320 ps)        287.4 / 287.5 ps    228.4 / 228.5 ps    315.1 / 315.1 ps
clock slew, TT (60 ps)         46.1 / 46.1 ps      16.8 / 16.8 ps      45.2 / 45.2 ps
port register skew, SS         15.3 / 15.3 ps      8.1 / 8.1 ps        20.4 / 20.4 ps (top
                                                                       check, FF 18.9 ps)
static IR drop                 0.660 / 0.660%      0.217 / 0.217%      1.274 / 1.274%
leakage, TT                    146.9 / 147.1 uW    20.9 / 21.0 uW      266.8 / 266.8 uW
utilization                    62.4 / 63.2%        63.5 / 64.4%        76.8 / 76.8%
placed cells                   28,713 / 29,113     20,931 / 21,231     8,898 / 9,087
=============================  ==================  ==================  ==================

Utilization is sign-off's (cell area over the core less macros), so the
release's figure is the level without spares and release 1.3's with them.
The frozen checks passed at every level: ports, netlist, pins, pin order,
outline, placement, logic and clock tree unchanged apart from the spare\_
cells, and no change on any kept mask. The goals passed exactly (cells
added 400, 300 and 189, nets rerouted 32, 24 and 16, none removed, moved or
resized), so no release net was rerouted. Power and IR drop count the
SRAMs at the specification's figures and are estimates in that sense.

The pictures runs/pictures/tsa_lane_spares.png,
runs/pictures/tsa_estimator_spares.png and runs/pictures/tsa_top_spares.png
show each level with its spares and ties highlighted.

2.3 Sign-off and own checks
---------------------------

The sign-off runs gave:

.. code-block:: text

    SIGNOFF PASS tsa_lane_1_3: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tsa_estimator_1_3: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tsa_top_1_3: 30 passed; not applicable: antenna, rebuilt, faults, record

The record rows of the three configurations were written by that run
(runs/signoff.csv). The project's own checks on the spared levels gave:

========================  ==========================================================
check                     result
========================  ==========================================================
views (spares-views)      PASS: LEF the same as the release's, Liberty within 0.29
                          ps (lane) and 0.44 ps (estimator), latency within 0.1 ps
lane abstract             20 passed, 0 failed, in all four positions
top check                 16 passed after the fix of section 3 (port register skew
                          20.4 ps at SS and 18.9 ps at FF, IR shares 1.934% and
                          1.681%)
flat timing               FLAT PASS after the fix of section 3: func +28.2 ps setup
                          and +23.4 ps hold at SS, +133.3 and +5.3 ps at FF; shift
                          +4.9 ps hold at FF
crossing table            175 ports, 0 failures (runs/crossings_1_3.rst)
scan shift                SCAN PASS after the fix of section 3: every chain, the
                          lane compare, the spare flops counted apart (32 in each
                          lane, 24 in the estimator, 14 at the top, 166 in the
                          top's whole netlist)
unit benches, four-state  make units 9 of 9 PASS (the spares' and hand-off cases
check                     among them), make eco-units 2 of 2 PASS
hand-off                  HANDOFF PASS into build/handoff_1_3 with the spare-cell
                          lists: 25, 20 and 12 spare inputs "through" in the lane,
                          the estimator and the top (the rest leaves); every
                          spare flop has an allowed clk_core leaf, and those of
                          the logs, log 1's read data and packer 1 have no hclk
                          leaf within the rules
========================  ==========================================================

2.4 The chain from a clean checkout (run 51)
--------------------------------------------

Run 51 is one make signoff at commit 1b142c1, in a fresh clone of the
repository with an empty build folder:

.. code-block:: text

    make signoff SIGNOFF_FLAGS="--record -j 4"       21:06 to 00:19, exit status 0
    Elapsed (wall clock) time: 3:12:47               (GNU time; largest process 24 GB)

It built release 1.1 at every level from the RTL, the release 1.2 ECO on
that top and the release 1.3 spares at every level, and signed off release
1.3 with every own check; releases 1.1 and 1.2 were built but not signed
off, as a plain make signoff does (SIGNOFF_RELEASES). The times below are
those of the stages' final files in the build folder.

==========================================================  ==============
step                                                        finished
==========================================================  ==============
lane to its clock tree                                      21:15
partitions routed, finished, views at three corners         21:44, 21:59
lane and estimator spares, views written again              22:15, 22:16
release 1.1 top routed to GDS                               22:47
sign-off of the spared lane and estimator                   22:58, 23:01
release 1.2 ECO on the top                                  23:14
top spares                                                  23:22
sign-off of the spared top                                  00:02
top check, flat timing and crossings, scan shift            00:05 to 00:13
unit benches (make units, make eco-units)                   00:19
==========================================================  ==============

The run gave:

.. code-block:: text

    SIGNOFF PASS tsa_lane_1_3: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tsa_estimator_1_3: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
    VIEWS PASS tsa_lane
    VIEWS PASS tsa_estimator
    check_abstract: 20 passed, 0 failed
    SIGNOFF PASS tsa_top_1_3: 30 passed; not applicable: antenna, rebuilt, faults, record
    check_top: 16 passed, 0 failed
    FLAT PASS
    crossing_table: 175 ports, 0 failures, table in build/flat_1_3/crossings.rst
    SCAN PASS
    units: 9 of 9 PASS; eco-units: 2 of 2 PASS

Its --record left runs/signoff.csv unchanged, so every recorded figure of
the three configurations equals run 50's. The frozen checks passed all 15,
15 and 21 of their items in the lane, the estimator and the top (ports,
netlist, pins, pin order, outline, placement, logic, clock tree and every
kept mask, 0 changes each), and the goals all 8, 8 and 10 (cells added
400, 300 and 189, nets rerouted 32, 24 and 16). Against run 50's build, the spared levels' netlists,
DEFs and SPEF files are the same apart from their date lines, their GDS
files the same apart from the dates in the library and structure records,
and the flat timing summary, the crossing table and the top check's lines
the same. make handoff on run 51's build gave HANDOFF PASS, with spare-cell
lists equal to run 50's. make units at commit 1b142c1 ran nine scripts;
the flat-timing and scan cases for tied spare flops came in the next
commit and were run by make units in CI on a fresh clone at a38412d.

3. Faults Found by the Own Checks
=================================

Three of the project's checks were written before any level held a spare,
and each failed on run 50 for that reason alone:

- The top check failed channel_contents on the two bay clusters' TIELO
  cells (other cells in a repeater bay). Spare cells in the north and south
  bays are now counted apart, and any spare in another bay still fails,
  which a copy of run 50's top with one bay spare moved into the centre bay
  showed.
- Flat timing failed every session on check_setup's 166 unclocked register
  pins, the spare flops' tied clocks. Unclocked pins of spare\_ cells are
  now counted apart, and any other unclocked pin still fails.
- Scan shift failed each level on its spare flops, which lie in no chain
  and have SE tied low. Spare flops whose SE is tied to a spare TIELO are
  now counted apart, and every other unchained flop still fails.

The check was then run again on run 50's databases, which did not change.
The top check's new rule was seen to fail on that copy. The other two were
given small cases afterwards, which make units runs: tests/flat/run times a
small design with a tied spare flop (passes, the pin counted apart) and the
same flop named without the spare stem (fails in all four sessions), and
tests/scan/run traces a lane netlist with a tied spare flop out of the
chains (passes), a tied flop without the stem (fails) and a spare flop with
its scan enable tied high (fails).

4. Not Checked
==============

- The spare-cell list's clock leaf estimate rests on run 35's slope from
  one leaf, and no spare flop has been joined to a leaf.
- The router check (drt::check_drc) and sign-off's routing and drc checks
  judge the tie wiring; no other deck was run.
- The estimator's settings-return clusters spread to 38 and 60 um, which
  leaves long tie nets there (P5).
