.. ===========================================================================
.. spares.rst : release 1.3 spare-cell plan
.. ===========================================================================

==================================
Reader Skew Aligner: Release 1.3
==================================

Release 1.3 adds spare cells to every level, so that a later change can be
made in the metal layers alone. It is a base-layer ECO on the released
databases: the lane's and the estimator's release databases and the
release 1.2 top (Release 1.2). The RTL, the scripts that build release 1.1
and the release 1.2 ECO stay as they are, so make still rebuilds releases
1.1 and 1.2 exactly. Apart from the spares, their tie cells and tie wires
and the filler and decap cells that make room for them, every level keeps
its release layout.

The figures below were read from the release databases of run 41's build
(release 1.1 of run 28, release 1.2 of run 41) with OpenROAD queries and
from the site planner's reports on them. The plan was reviewed before the
ECO ran (Design Review, section 8), and its fixes are part of it.

1. Amount
=========

1.1 What one change needed
--------------------------

Release 1.2 was one change of the top's function. Its patch copied 415 gates
for 183 changed endpoints, 2.3 gates an endpoint, and added 68 flops. The
ECO's own stages added 185 more cells: load-splitting buffers, leaf buffers,
hold cells and repair cells. The table gives the 668 cells that release 1.2
added to the top, by master family.

==============================  =====  ==================================
family                          cells  used for
==============================  =====  ==================================
BUFx4 (BUFx3 to BUFx12f: 23)    169    load splitting, repair, clock leaves
OA211x2                         87     patch logic
SDFHx1, SDFHx2                  68     new registers
NAND2x1                         56     patch logic
AND2x2                          46     patch logic
AO21x1, AO21x2                  38     patch logic
OR3x1                           35     patch logic
OA21x2                          25     patch logic
OAI21x1                         18     patch logic
INVx1, INVx2                    17     patch logic, repair
AOI211x1                        17     patch logic
OA22x2                          17     patch logic
HB1xp67, HB4xp67                16     hold repair
NOR2x1                          14     patch logic
AOI21x1                         11     patch logic
OA222x2                         10     patch logic
AND3, AND4, OR2, OR4, AO221,    24     patch logic
NAND3
==============================  =====  ==================================

A change made in metal only is smaller than a feature: it corrects the next
state of a few endpoints of one unit. One cluster of spares (section 2)
holds 21 gates and 2 flops, which at release 1.2's 2.3 gates an endpoint
serves about nine endpoints (a byte-wide register's next state, or one new
flag register with its decode) beside one unit.

1.2 Per level
-------------

The amount is about 1.5% of each level's placed cells (fill, decap and tap
cells aside), in whole clusters. The table gives the count per level.

=========  ============  ======  ===============  ========  =========  ===========
level      placed cells  1.5%    clusters         spares    tie cells  added
=========  ============  ======  ===============  ========  =========  ===========
lane       28,713        431     16               368       32         400, 1.39%
estimator  20,931        314     12               276       24         300, 1.43%
top        8,898         133     7 and 2 bays     173       16         189, 2.12%
=========  ============  ======  ===============  ========  =========  ===========

The top's placed count is that of the release 1.2 top. Its share is the
highest, since each of its seven units gets a cluster and its two bays
add 12 spare repeaters.

1.3 Room
--------

A logic cluster takes about 3.0 um2 (206 sites). The free area (filler and
decap cells) is 2,325 um2 in the lane (placed at 62.0%), 1,581 um2 in the
estimator (63.0%) and 5,236 um2 in the top's own rows. The spares take 48
um2 in the lane (62.0% to 62.8% of the core with spares), 36 um2 in the
estimator (63.0% to 63.6%) and 22 um2 at the top, about 2% of each level's
free area. A cluster displaces about 21 of the lane's 13,658 decap cells.

2. Mix
======

2.1 Logic clusters
------------------

The mix follows the masters that release 1.2 used (section 1.1). The top's
clusters take the control mix, which gives the patch's two most used
families two cells each. The partitions are arithmetic (the lane holds 835
MAJx2, 1,627 XNOR2 and 460 XOR2), so their datapath mix trades one OA211x2
and the OR3x1 for an XNOR2x1 and a MAJx2. ASAP7's library has no 2:1 mux
cell, so one AO22x1 and one INVx2 form the mux. The gates are RVT (R), as
521 of release 1.2's 668 added cells were, since a metal-only change cannot
change a threshold. The flops are SDFHx1 in LVT (L), the scan flop that the
floorplan step makes every flop at every level. SDFHx1 has only QN, so a
spare flop that is put to use may need one of the cluster's inverters.

==============  =======  ========  ======  =========
master          control  datapath  inputs  tied to
==============  =======  ========  ======  =========
INVx2_R         2        2         1       TIEHI
BUFx4_R         2        2         1       TIELO
HB1xp67_R       1        1         1       TIELO
NAND2x1_R       2        2         2       TIEHI
NOR2x1_R        2        2         2       TIEHI
AND2x2_R        1        1         2       TIELO
OR3x1_R         1        .         3       TIELO
MAJx2_R         .        1         3       TIELO
AOI21x1_R       1        1         3       TIEHI
OAI21x1_R       1        1         3       TIEHI
AOI211x1_R      1        1         4       TIEHI
OAI22x1_R       1        1         4       TIEHI
OA211x2_R       2        1         4       TIELO
AO21x1_R        1        1         3       TIELO
OA21x2_R        1        1         3       TIELO
AO22x1_R        1        1         4       TIELO
XOR2x1_R        1        1         2       TIELO
XNOR2x1_R       .        1         2       TIEHI
SDFHx1_L        2        2         4       TIELO
TIEHIx1_R       1        1         .       .
TIELOx1_R       1        1         .       .
==============  =======  ========  ======  =========

A cluster is 23 spares and 2 tie cells, 25 cells.

2.2 Bay clusters
----------------

The north and south repeater bays each get the repeaters' own masters:
four BUFx6f (the lane outputs' repeater) and two BUFx4f (the lane inputs'
repeater), tied to the bay's own TIELOx1 (6 inputs), 7 cells a bay. They
serve a metal-only rebuffer of a lane 0 or lane 2 net in the vertical
channel. The centre bay gets none: the centre channel's nets run on M2
through it, and only 7 BUFx6f sites there meet the site rule of section
3.4, all in one fill run (review case P2).

A bay spare cannot shorten the top's worst slew wire. That net (315.1 ps at
the input of a centre-bay repeater of lane 0's scan_in[2]) runs from a
BUFx2 at the south edge through 45 um of the east channel and 49 um of M2
in the centre channel, and the bay spares stand at its load end. A
metal-only slew repair there moves the wire to M4 or gives it double width
and spacing, as release 1.1 did for the first chain input.

3. Clusters
===========

Each cluster's anchor is found by query: the median position of the
release cells whose names match the unit's patterns in the level's final
database. A unit with several clusters has its cells split into groups of
equal count along the longer side of their box (two by two for four), and
each group's median is an anchor.

3.1 Lane
--------

The lane's clusters follow the data flow from the delay line through the
interpolator and its phase table to the PLL loop, with one at the capture
control beside the capture buffer.

=================  =====================  =============  ========
unit               patterns               cells          clusters
=================  =====================  =============  ========
interpolator       u_interpolator.*       568            5
phase table        u_table.*              1,568          4
PLL loop           u_loop.*               168            3
delay line         samples*               448            3
capture control    u_capture.*            23             1
=================  =====================  =============  ========

3.2 Estimator
-------------

The estimator's clusters stand beside both correlators, the peak search,
the parabolic fit and the settings return.

=================  ======================================  =====  ========
unit               patterns                                cells  clusters
=================  ======================================  =====  ========
correlator 0       u_engine0.u_correlator*                 499    3
correlator 1       u_engine1.u_correlator*                 499    3
peak search        head0_centre* head0_lower* head0_upper  132    2
                   head1_centre* head1_lower* head1_upper
parabolic fit      u_fit.*                                 129    2
settings return    u_settings.*                            55     2
=================  ======================================  =====  ========

3.3 Top
-------

The top's clusters stand beside the register file and AHB slave, the
sequencers, both log controllers, both packers and the read side of log 1,
the only unit of the top's south part besides packer 1.

=========================  =========================================  ========
unit                       patterns                                   clusters
=========================  =========================================  ========
register file, AHB slave   u_register_file.* u_ahb_bridge.*           1
                           command_* response_* bridge_rdata*
read-gate sequencers       u_sequencer0.* u_sequencer1.*              1
log controller 0           u_log0.* last_entry0*                      1
log controller 1           u_log1.* last_entry1*                      1
log 1 read data            log_rdata1*                                1
packer 0                   u_packer0.*                                1
packer 1                   u_packer1.*                                1
repeater bays              north and south bay regions                2
=========================  =========================================  ========

3.4 Sites
---------

A spare goes on a run of filler and decap cells in a row, never over a
release cell. Release 1.2's trial run 32 placed its cells on free sites
without regard to the wires above them, and the router then kept 578
shorts and end-of-line faults on M2 beside the new cells. A spare's pins
are on M1 and are reached through V1 from M2, and the router picks each
pin's access point without regard to other nets' wires. A site is
therefore taken only where

- no release wire or via on M1 or V1 lies over the spare's cell plus one
  site on each side, and at least two of the row's M2 tracks are free of
  release wires and vias along that span;
- every M2 track that crosses a pin to be tied (or the tie cell's output)
  is free of release M2 for 200 nm beyond the pin on either side;
- the spare's own M2 shapes (the scan flop's D, SI and SE pins and its
  obstructions) keep 40 nm from release M2.

The planner searches outward from each anchor, nearest first, ties first
and the widest spares next. No spare goes within 2.5 um of a macro (the
2 um halo and a margin), in a placement blockage (the top's channels
outside the bays), in the clock island or in the centre bay. A bay
cluster goes only on sites inside its own bay. Only the filler and decap
cells that a spare overlaps are removed, and the gaps are filled again
with the flow's filler and decap cells before the tie nets are routed, so
that no decap cell lands beside a new wire.

4. Tie-off
==========

Every spare input is tied to a tie cell of its own cluster, and every spare
output is left open. Inverting gates (inverters, NAND, NOR, AOI, OAI,
XNOR) are tied to TIEHI and the others and the flops to TIELO, which splits
a cluster's 60 inputs into 24 or 26 on the TIEHI and 34 or 36 on the TIELO.
A tied spare flop holds an unknown state, since its clock never rises.

The locks set no fanout limit, and neither the ASAP7 Liberty nor the
constraints set one for a tie cell, which has no timing arc and no
capacitance limit. The TIEHI's 24 inputs are 23.1 fF and the TIELO's 36 are
19.9 fF at SS, before the wire. A tie net is static, and the only slew
that sign-off sees on it is at its loads.

Tie nets are routed on M2 and M3 only, the lowest layers that reach a pin
on M1 across rows: M2 runs along the rows and M3 joins them. A later change
that uses a spare cuts the tie wire at that spare's pin and routes its new
net on the same layers. The router may pass a tie net through one spare's
pin on its way to another, and then a cut at that pin leaves the spares
beyond it floating; the hand-off list therefore gives each spare input's
tie topology (section 8).

5. Spare Flops
==============

5.1 Clock pin
-------------

The spare flops' clock pins are tied low through their cluster's TIELO,
not hung on a clock leaf. A leaf with a spare flop on it carries its pin
capacitance and wire in every later release, and release 1.2's trial runs
showed what that costs: hung on release leaves, new flops took seven clock
pins to 61.6 ps at TT (limit 60 ps, run 35), and on a latency pad's net
they made a port register 30 ps late (55.6 ps of port register skew at SS
against 45, run 39). A tied flop changes no leaf, no latency and no skew
figure, and sign-off's clock analysis leaves it out of the mean arrival
that the port budgets count from.

5.2 Leaves that a spare flop may join
-------------------------------------

A later change that uses a spare flop cuts its clock tie and joins it to a
leaf of the clock that its logic needs (clk_core, or hclk for the AHB
slave). A leaf may take it if

- no clock gate lies between the clock's root and the leaf, so that the
  flop is clocked every cycle (128 of the lane's 339 clock nets lie behind
  the phase table's clock gates);
- none of its flops is a port register, since the port budgets count from
  the mean arrival and every port register must stay within 30 ps of it
  (the limit is 45 ps);
- none of its flops ends a path with under 10 ps of hold at FF, since the
  join slows the leaf;
- the leaf's worst clock pin at TT, plus the added load at run 35's slope
  (5.1 ps a fF, with 0.46 fF for the flop's clock pin and 0.19 fF an um of
  wire from the flop to the leaf's nearest sink), stays 5 ps or more under
  the 60 ps limit.

The spare-cell list of the hand-off (section 8) names, for each spare flop,
the nearest leaf that meets the first three rules, with the distance to its
nearest sink and the estimate of the fourth. The change's own sign-off then
judges the clock slew and the port register skew.

5.3 Scan
--------

Spare flops stay out of the scan chains: their scan inputs and enables are
tied low. The scan check counts chained flops only, so each chain keeps its
length, and the README gives the spare flops apart. A later change that
puts a spare flop to use adds it to a chain or lists it as unscanned.

6. Names
========

Every cell that the ECO adds carries the stem spare\_:
spare_<cluster>_<nn>_<family> for a spare (spare_interp_a_07_oa211), and
spare_<cluster>_tiehi and spare_<cluster>_tielo for its ties. Scripts, the
[frozen] exceptions and the hand-off list find them by the query spare\_*.
The tie nets are named tie_<cluster>_hi and tie_<cluster>_lo, so that the
frozen layer check judges their wiring rather than excusing it with the
cells.

7. ECO and Sign-off
===================

7.1 Stage
---------

One scripted make stage a level. It plans the sites (section 3.4) from the
release's final DEF, removes the overlapping filler and decap cells,
creates the spares and ties on their sites with every release cell
unchanged, connects the tie nets and the supply, and fills the gaps.

The router reroutes neighbours of the nets that it routes, whatever their
wire type, and stops on pins of untouched nets (DRT-1231). It also reroutes
special nets of signal type in its own model while their wiring stays in
the database, which left 20 shorts on M2 in a trial. The tie nets are
therefore routed in a scratch session of their own. Its DEF holds each
release net's wiring as a ground net of its own without pins, which the
router only avoids, and each tie net gets route guides on M1 to M3 over
its pins and may leave them only on M2 and M3. The guides stay inside the
core, since a partition's abstract covers only the core with its
obstructions (a tie wire above the estimator's top row grew them by 81 nm
in a trial). The router keeps the
release's own faults under its rules (282 in the lane, none of which
sign-off counts), so it stops after eight iterations.

Only the tie nets' wiring from that session is spliced into the placed
DEF, which then becomes the level's routed database, and the router's own
rule check runs on it. It sees the corner spacing between a tie wire and a
release wire, which the router did not judge against the held wiring. Each
fault at a tie wire or a spare becomes a keep-out in the scratch DEF, and
the tie nets are routed again, three rounds at most. The stage fails if
faults remain. No release net's wiring changes.

The finishing steps of the flow then write the final database, GDS,
netlist and parasitics. The lane's and the estimator's timing views (LEF,
Liberty at each corner, one session a corner) are written again from their
spared databases into build folders of their own, so that releases 1.1 and
1.2 keep reading theirs, and the release 1.3 top takes those views and
GDS. No pin, outline, power grid or pin order changes at any level.

Timing is not repaired by resizing release cells. If a figure of a level
gets worse beyond its limit, the cluster that caused it moves.

7.2 Configurations and goals
----------------------------

Each level has its own configuration that includes the level's locked
limits unchanged, with a [frozen] table against the level's release
database. It keeps ports, the netlist, pins, pin order, outline,
placement, logic and the clock tree, with the spare\_ cells under except.

The tie wiring touches V1, M2, V2 and M3, and M1 too, since the frozen
check files each V1 via under M1 as well. The kept masks are every other
mask that a routed net reaches: V3, M4, V4, M5, V5 and M6 at every level,
and V6, M7, V7, M8, V8 and M9 at the top as well. The goals below are
derived from the plan before the ECO runs.

=============  =======  =========  =====  =====================================
figure         lane     estimator  top    derivation
=============  =======  =========  =====  =====================================
cells_added    400      300        189    spares and ties of section 1.2,
                                          as min and max
cells_removed  0        0          0      fill and decap cells are not counted
cells_moved    0        0          0      release cells unchanged
cells_resized  0        0          0      no repair
nets_rerouted  32       24         16     the tie nets alone, as min and max
=============  =======  =========  =====  =====================================

7.3 Checks
----------

Each level gets SIGNOFF PASS on its release 1.3 configuration, and the
project's own checks run on the spared levels: the lane abstract in all
four positions, flat timing in both modes at SS and FF with the crossing
table, the top check (port register skew at SS and FF, IR shares), scan
shift through every chain with the lane compare, the four-state check and
the unit benches. The partitions' views are compared with release 1.1's:
the LEF must have the same pins, outline and obstructions (the latter
already cover the whole core on M1 to M6), and every figure of each
corner's Liberty file and latency file must lie within 1 ps of the
release's, a fifth of the top's thinnest hold margin. The Liberty area
grows by the spares' area.

The thin margins are recorded per level and corner before and after: hold
at FF (+5.3 ps at the top in release 1.2) and at SS (+10.9 ps in the
lane), worst slew (315.1 ps at the top against 320 ps), clock slew (45.2
ps), port register skew, IR drop and leakage. No release net is rerouted,
so hold can move only through a tie wire's coupling to its neighbours,
about 0.3 fF for a 5 um parallel run. The spares draw leakage only, about
8 nW a cluster at TT (0.09% of the lane's leakage), and static IR drop
moves by less than 0.01%.

8. Hand-off
===========

make handoff writes release 1.3's views at every level and a generated list
of the spare cells: level, name, master, location and orientation (in the
level's own coordinates, with each lane copy's placement and orientation
given once), tie net, and for a spare flop the nearest leaf that section
5.2 allows.
