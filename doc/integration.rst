.. ===========================================================================
.. integration.rst : notes for chip integration
.. ===========================================================================

=======================================
Reader Skew Aligner: Integration Notes
=======================================

1. Block
========

tsa_top is a hard block on ASAP7 that aligns the two readers of each of two
heads and sends each head's bit-cell samples to the two-dimensional equalizer
as one 32-bit stream. It runs at 1.1 GHz at the SS corner (0.63 V, 100 C),
and its die is 301.0 x 150.5 um as built. The converter sits against its west
edge and the equalizer beyond its east edge. Ports, registers and reset
behaviour are specified in *Reader Skew Aligner: Ports and Registers*.

The four lanes form a 2 x 2 array at the west edge, with the south row
mirrored (MX). The estimator lies east of the array, and the two skew logs sit
at the east edge with the top's own logic between them. The levels are listed
below.

=============  =========  ==============  =================  ====================  =============
level          instances  outline (um)    placed cells       SRAM macros           signal layers
=============  =========  ==============  =================  ====================  =============
tsa_lane       4          98.28 x 68.04   28,713             fakeram7_64x28,       M1 to M6
                                          each               capture buffer
tsa_estimator  1          67.932 x 68.04  20,931             none                  M1 to M6
tsa_top        1          301.0 x 150.5   8,413 of           2 x fakeram7_256x32,  M1 to M7
                                          its own            skew logs
=============  =========  ==============  =================  ====================  =============

The block holds 144,196 placed cells in all. The six SRAMs are the
platform's fakeram macros, which it gives as LEF and Liberty only. Their
Liberty is a single typical view, used at all corners, and their cells are
empty in each GDS of the block. The chip must fill them with the real macro
layout.

M8 and M9 carry only the top's supply mesh, whose M9 straps are the block's
supply pins. The block thus uses all nine layers over its whole area, and
no chip wiring may cross it on any layer. The abstract LEF obstructs each
layer that the block occupies.

2. Hand-off Views
=================

`make handoff` writes the views below into build/handoff_1_5/, one folder
per level, from the final databases of one build. It stops when a database, GDS
or constraint file has changed since sign-off read it, when flat timing is
older than a final netlist or SPEF, or when a partition's GDS differs from
its copy in the top's.

===================  =============  ========================  ==================================================
view                 levels         corner or mode            contents
===================  =============  ========================  ==================================================
GDS                  each level     .                         final layout, the top's with both partitions
                                                              merged
abstract LEF         each level     .                         outline, pins and obstructions
Liberty              each level     SS, TT and FF, one file   timing model of the routed database with sign-off's
                                    each                      extraction
netlist              each level     .                         final Verilog
SPEF                 each level     SS, TT and FF             sign-off's extraction
SDC                  each level     func and shift            constraints as sign-off read them
flat timing reports  tsa_top and    func and shift at SS and  setup and hold reports, summary and the crossing
                     partitions     FF                        table
pin order            each level     .                         pin tables and a tab-separated list
===================  =============  ========================  ==================================================

The Liberty views are written in the flow mode, with scan_en and scan_mode
free, and with the clocks propagated, so their clock tree paths are those of
the routed tree. Their arcs carry no OCV derate. A partition's clk_core pin
takes the transition that the top's routed tree gives there at the same
corner, the largest over the placed copies for late arcs and the smallest for
early ones. The top's clock ports have an ideal input transition, so the
chip's clock driver and wire must be added in chip timing. The three SPEF
files of a level are identical, because ASAP7 has one RC set. The SDC of each
mode is the one that sign-off recorded at SS, since the corners differ only
in the register that stands for the mean clock arrival.

No view is committed. The repository holds the scripts that generate them,
and the release record in the README gives the run and commit that built
the views. Release 1.5 is the current release. Its partitions are the
spared partitions of release 1.3, and its top is built again from the RTL
with the bridge queue and the bound on hresetn of *Ports and Registers*,
section 2, and spared in the same way. Every port, the pin order, the
outline and the partitions' places are those of release 1.1. The views are
written from the spared levels' folders (build/tsa_lane_1_3,
build/tsa_estimator_1_3 and build/tsa_top_1_5) with their own sign-off
outputs and flat timing (runs/crossings_1_5.rst), and the folder also holds
the spare-cell list of section 7. Run 54 of runs/README.rst built release
1.5, and its views come from run 54's build. Its flat timing gives a worst
setup slack of +28.5 ps (func, SS) and a worst hold slack of +3.2 ps (func
and shift, FF), with every flat path meeting timing in both modes at SS
and FF.

Releases 1.1 to 1.3 carry the bridge faults that release 1.4 mends, and
releases 1.1 to 1.4 the loss of a write at hresetn that release 1.5 mends.
The views of releases 1.1 to 1.3 are written by `make handoff` at commit
c31b718, into build/handoff, build/handoff_1_2 and build/handoff_1_3, and
those of release 1.4 at commit de7ab29, into build/handoff_1_4.

The pin order of each level is given in *Reader Skew Aligner: Pin Order*,
which is generated from the final databases. `make handoff` fails when it
differs from them.

3. Clocks, Resets and Test Control
==================================

3.1 Clocks
----------

clk_core comes from the converter, which divides its 2.2 GHz sample clock by
two and sends the result beside the sample buses. It enters at the middle of
the west edge, where a BUFx16f root buffer drives the trunk, so the chip's
driver sees one buffer input. hclk enters on the north edge and is
asynchronous to clk_core. The clock periods are given below.

========  =================  ======  =====
clock     func               shift   edge
========  =================  ======  =====
clk_core  909 ps (1.1 GHz)   10 ns   west
hclk      2.5 ns (400 MHz)   10 ns   north
========  =================  ======  =====

In shift mode both clocks must run at 100 MHz, so the chip must replace the
converter's clock by the tester's. Sign-off drives all inputs, the clock
ports included, from a BUFx4 (BUFx4_ASAP7_75t_R) and applies 27 ps of setup
and 8 ps of hold uncertainty to both clocks. The AHB bridge relies on
clk_core running at least as fast as hclk, and a stopped clk_core leaves an
AHB transfer waiting.

The budgets of section 4, except the converter's, count from the mean clock
arrival at the top's registers. At SS that arrival is 344.5
ps after the clk_core pin and 72.0 ps after the hclk pin,
and the Liberty views carry it at each corner in their clock tree paths.

3.2 Converter
-------------

The converter must launch each sample pair 0 to 320 ps after a rising edge
at the clk_core pin and hold it until at least 0 ps after the next rising
edge at that pin. Both bounds apply at the block's pins, so the chip's wiring
between the converter and the block must preserve them. The lanes' registers
see clk_core only after the top's trunk and the lane's tree, about 407 ps
at SS, and in run 16 a rising-edge register there missed hold by 298 ps at
SS. Each lane therefore takes the pair on the falling edge and passes it to
its rising-edge register in the same cycle. The falling edge lies inside the
pair's valid window at both corners, as the arithmetic of *Reader Skew
Aligner: Design Plan*, section 6, shows. It is summarized below for the
longest converter wire (lanes 1 and 3, about 100 ps at SS), with the
register latencies of run 16.

======  ================  ============================  =============  =============
corner  register latency  falling edge at the register  setup margin   hold margin
======  ================  ============================  =============  =============
SS      407 ps            861 ps                        about +390 ps  about +60 ps
FF      233 ps            687 ps                        about +270 ps  about +230 ps
======  ================  ============================  =============  =============

The setup margin runs from the latest launch at 320 ps plus the wire to the
falling edge, and the hold margin from that edge to the next launch at 909
ps plus the shortest wire, each less uncertainty and the register's setup
or hold time. SS binds hold at the pins of lanes 0 and 2 beside the west
mouth, where the wire takes about 10 ps. The falling edge lies 454.5 ps
after the rising one because the constraints give clk_core a 50% duty
cycle, which the converter's divide by two provides. Duty-cycle distortion
on the way to the pin comes off these margins. The crossing table of the
release 1.5 build (run 54) gives +244.4 ps of setup slack and +20.5 ps of
hold slack at the lanes' adc_sample pins, worst over SS and FF.

3.3 Resets
----------

rst_core_n may be asserted at any time and for any length, and it is
released through a two-flop synchronizer in clk_core. The eq\_ valid and rg\_
outputs are low from the third clk_core rising edge after rst_core_n falls.
The bound counts clk_core edges, so it holds only while clk_core runs. While
the core domain is in reset, and after rst_core_n until clk_core has run for
five cycles, every AHB transfer ends with an ERROR response and has no
effect. The first transfer served is one whose address phase is sampled at
the fourth hclk rising edge after the fifth clk_core rising edge after
rst_core_n rises, or later. *Ports and Registers*, section 2, gives the
later cases, which follow a short reset.

rg_gate is sampled by a port register without reset. After a core reset a
rise is taken only when that register samples the gate high at the fourth
clk_core rising edge after rst_core_n rises or later, having sampled it low
at the edge before. A gate held high through the release, or first sampled
high at one of the first three edges, starts nothing until it falls and
rises again.

hresetn must be released synchronously to hclk, as AHB-Lite requires, and
it is timed as an AHB input. The slave accepts a transfer in the first cycle
after the release. A write whose address phase was sampled before hresetn
was asserted still lands in the core domain, also when it waited behind
earlier transfers, and its response is dropped. This holds when at most
three hresetn assertions, each as short as one hclk edge, begin within any
stretch of time in which clk_core runs for less than 110 hclk periods in
all: three in any 110 hclk cycles with clk_core running, and three with
clk_core stopped until it has run for 110 hclk periods again.
What each reset does alone is given in *Ports and Registers*, section 2.

3.4 Scan
--------

In functional use scan_en and scan_mode must be held low, and all scan_out
bits are then low. In shift both are high, both clocks run at 100 MHz, the
reset synchronizers are bypassed and all clock gates are enabled.

The four lanes are identical, so scan_in[3:0] drive the same chain in all
four. scan_out[3:0] unload lane 0, and scan_out[7:4] carry one compare bit
per lane chain, high in any shift cycle in which lane 1, 2 or 3 differs from
lane 0. On a good part the compare bits stay low for the whole unload, and
the tester must check them. The bit assignment of each chain is given in
*Ports and Registers*, section 1.2.

The ASAP7 scan flip-flop has only a QN output. Each stage inverts, and a
chain of odd length unloads its pattern inverted. Each lane's chain 0 starts
with the 14 falling-edge converter registers, so scan_in[0] is taken first
on a falling edge. In the functional mode that input carries no data, since
scan_en low deselects every SI pin, but the constraints still time it with
a 50 ps budget against the falling edge, half a cycle away. The wire from
the south port to the centre bay, 142 um on M2 and M3, has double width
and spacing for that reason; flat timing of run 24, before that, missed
the path by 11.9 ps at SS, and flat timing of run 27 meets it.

The chain ports are timed against the test controller, which takes 3 ns (30%
of the 10 ns shift period) on each side of a port. scan_en is constant in
both signed-off modes, so its switch between shift and capture is timed in
the shift sessions of flat timing. The test controller must launch it within
3 ns of the clock edge, and it must reach every SE pin and clock gate of
both clocks by the next edge.

4. Port Budgets
===============

The top's port groups are timed as below in sign-off. Inputs are driven by a
BUFx4 and outputs loaded with 10 fF, and the minimums are 0 ps. The adc\_
budget counts from the rising edge at the clk_core pin and the others from
the mean clock arrival at the top's registers (section 3.1).

=====================  =============================  =====  ====  ==================  ============================
group                  ports                          edge   pins  clock               budget
=====================  =============================  =====  ====  ==================  ============================
converter              adc_lane0 to adc_lane3,        west   57    clk_core, at the    input 0 to 320 ps
                       clk_core                                    pin
equalizer              eq_act0\_, eq_act1\_           east   66    clk_core            output 455 ps
read gates and status  rg\_                           north  8     clk_core            input and output 410 ps
AHB-Lite               ahb\_, hclk, hresetn           north  95    hclk                input and output 1.25 ns
core reset             rst_core_n                     north  1     asynchronous        two-flop synchronizer
scan chains            scan_in, scan_out              south  26    clk_core, hclk for  input and output 3 ns in
                                                                   scan_in[10] and     shift
                                                                   scan_out[14]
scan control           scan_en, scan_mode             south  2     .                   constant, switched within
                                                                                       3 ns in shift
=====================  =============================  =====  ====  ==================  ============================

An output budget of 455 ps leaves the equalizer 455 ps of the cycle for its
wiring and setup, and the other budgets give their neighbours the stated
share in the same way. In the functional mode the clk_core chain inputs
keep 50 ps and outputs 273 ps, and the hclk chain ports 750 ps, although
scan_out is then low.

The partition ports are budgeted in *Reader Skew Aligner: Port Budgets*, from
distances measured on the routed top. Each partition port is timed against
clk_core from the mean clock arrival at the partition's registers, with the
figures summarized below. In shift the maximums are 9,773 ps.

=======================================  ============================  ===========  ===============
ports                                    maximum                       minimum      load
=======================================  ============================  ===========  ===============
partition outputs                        682 ps                        -15 ps       10.0 to 29.6 fF
partition inputs                         682 ps                        10 to 70 ps  .
lane adc_sample, from the falling edge   760 ps                        40 ps        .
scan_en and scan_mode, flow mode only    350 ps lane, 150 ps           10 to 25 ps  .
                                         estimator
=======================================  ============================  ===========  ===============

A path between two partitions has 882 ps after uncertainty. Each partition
keeps 200 ps of it, which leaves 482 ps for the top's wire and repeaters.
The 70 ps minimum belongs to the capture buffer's read port, and the top
adds delay on the short crossings that fall below it, so one lane abstract
serves all four positions.

5. Power
========

The block has one supply, VDD at 0.70 V typical and 0.63 V at SS, with
ground VSS. The top's M8 and M9 straps are 1.6 um wide, one of each rail
every 8 um, and the M9 straps run north to south. Supply enters through
bumps whose 16 um pads each cover two M9 straps of their rail. The bumps lie
on a 40 um grid per rail, centred on the die, with VSS offset from VDD by
20 um in x and y, at the positions given below in um from the die origin.

=====  =====  ====================  =====================
rail   bumps  x                     y
=====  =====  ====================  =====================
VDD    32     10.5 to 290.5 by 40   15.25 to 135.25 by 40
VSS    21     30.5 to 270.5 by 40   35.25 to 115.25 by 40
=====  =====  ====================  =====================

Sign-off feeds each covered M9 strap at three points under each bump, so the
drop figures assume a bump at each of these positions. A chip that feeds
the block otherwise needs the drop analysis run again with its feed
points. The drop in the chip's grid up to the bumps is not included.

The static drop limit is 3% per rail from the bumps, shared between the
levels because their drops add. The shares and the worst rail of each level
in the release 1.5 build (run 54) are given below.

=====================  =====  ===================
level                  share  drop, worst rail
=====================  =====  ===================
tsa_top                2.0%   1.28%
tsa_lane, each         1.0%   0.660%
tsa_estimator          1.0%   0.217%
lane and top together  3.0%   1.94%
=====================  =====  ===================

The block takes 78.94 mW on the testbench's workload at TT, all levels
included. The estimator takes 4.43 mW on the same workload, and a lane
14.14 mW on the first case of its own bench (rate 1.00 with two loads). The activity comes from a simulation without
cell delays, and glitch power is left out. The SRAMs are counted at the
specification's 2 mW per capture buffer and 3 mW per skew log in place of a
real model, and the power and drop figures are estimates for that reason.

6. Neighbours
=============

6.1 Expectations
----------------

The block's assumptions about its surroundings are summarized below.

====================  =====  ========================================================
neighbour             edge   expected
====================  =====  ========================================================
converter             west   clk_core beside the samples at a 50% duty cycle, each
                             pair launched 0 to 320 ps after a rising edge at the
                             clk_core pin and held until at least 0 ps after the
                             next, and the tester's 100 MHz clock in its place in
                             shift
equalizer             east   takes every valid word, since the stream has no ready,
                             allows 455 ps of the cycle for its path, and
                             ignores eq\_ valid until the third clk_core edge of a
                             core reset
read-gate controller  north  rg_gate synchronous to clk_core within 410 ps and
                             raised only after the third clk_core edge after a core
                             reset ends, and the sync mark leaving the lanes at least
                             40 cycles after the settings load, which comes at most
                             207 cycles after rg_gate is first high at the port
AHB fabric            north  hresetn released synchronously to hclk, 32-bit
                             transfers only, 6 to 8 data-phase cycles per register
                             or log access, and clk_core at least as fast as hclk
tester                south  scan_en and scan_mode low in functional use, both
                             clocks at 100 MHz in shift, scan_en switched within
                             3 ns of the edge, and the compare bits checked low
                             during each unload
package and chip      M9     a bump at each position of section 5
power grid
chip routing          all    no wire over the block on any layer
====================  =====  ========================================================

6.2 Typical-only Views
----------------------

The fakeram7_64x28 and fakeram7_256x32 views hold one typical model, so
sign-off derates their cell delays and timing checks by 10% at all
corners. The following rest on these views and are estimates:

- timing through the SRAMs, which covers the capture buffer reads, the skew
  log reads over AHB and the arcs of the handed-over Liberty that pass
  through them
- the 70 ps hold minimum of the capture buffer's read port
- the power and static drop figures of section 5
- DRC and LVS of the block, which see the SRAMs' LEF only

The chip must time the block again with the real macros' models, and check
their layout once it replaces the empty cells.

7. Spare Cells
==============

7.1 Ties
--------

From release 1.3 every level holds spare cells in clusters beside its
units. Each cluster has its own TIEHIx1 and TIELOx1 (spare_<cluster>_tiehi
and spare_<cluster>_tielo), whose nets tie_<cluster>_hi and tie_<cluster>_lo
are routed on M2 and M3 only. Every spare input is tied and every spare
output is open. The spare flops (SDFHx1_ASAP7_75t_L) have D, SI, SE and CLK
tied low. They hold an unknown state, since their clock never rises, and
they stay out of the scan chains.
The clusters, their mix and the rules of their use are given in *Release
1.3*, sections 2 to 6.

A change made in metal only takes a spare by cutting the tie wire at the
spare's inputs and routing its new nets on the same layers. The change must
be signed off again at its level, and the chip must time the block with the
changed views.

7.2 Spare-cell List
-------------------

`make handoff` writes the list into build/handoff_1_5/spares/ from each
level's final DEF, the LEF pin shapes, the planner's list of the spares and
the level's sign-off outputs. It stops when a spare of the plan is missing
from the DEF or differs from it in master or placement, when the DEF and
the database differ, when a tie net has no routing or does not reach all of
its inputs, or when a line of its inputs cannot be read. The files are
listed below.

====================  =========================================================
file                  rows
====================  =========================================================
<level>.csv           one per tie cell output and per spare input
<level>_clock.csv     one per spare flop and clock
tsa_top_copies.csv    one per partition instance of the top
README.txt            the columns and rules of this section
====================  =========================================================

The lists of release 1.3 were written from run 50's build, and run 51's
build from a clean checkout gave the same lists. Of the tied inputs, 25 in
the lane, 20 in the estimator and 12 at the top are through, and the rest
are leaves. Release 1.5's lists were written from run 54's build. The
partitions give the same counts, and 5 of the top's tied inputs are
through.

Locations are in um in the level's own coordinates and give the placement
point (the lower left corner of the placed cell) and the orientation, as in
the DEF. The columns of <level>.csv are given below.

===================  ======================================================
column               contents
===================  ======================================================
level                tsa_lane, tsa_estimator or tsa_top
name, master         the spare or tie cell
x_um, y_um, orient   its placement point and orientation
tie_net, pin         the tie net and the pin on it
place                driver, leaf or through
floating             the number of inputs that a cut at this pin leaves
                     without a tie
===================  ======================================================

7.3 Tie Topology
----------------

The router may pass a tie net through one spare's pin on its way to others,
and a cut there leaves those spares floating, with crowbar current in
silicon and unknowns in gate-level simulation (*Reader Skew Aligner: Design
Review*, case P7). Each input is therefore judged on the routed net. Its
pin shapes are taken out of the net, together with every piece of tie wire
or via that is drawn over them on the same layer. If the tie cell still
reaches every other input, the pin is a leaf and can be cut alone.
Otherwise it is marked through, and floating gives the number of inputs
beyond it. Those inputs must be tied again by another path before the pin
is cut, or a leaf input of another spare of the same kind used instead. A
tie cell's row gives the number of inputs on its net.

The pins with M2 shapes of their own (D, SI and SE of SDFHx1 and both
inputs of XOR2x1 and XNOR2x1) are the likeliest to be through, since a tie
wire on M2 that touches them joins their shapes. The other spare pins lie
on M1 and are reached through a via.

7.4 Clock Leaves
----------------

A spare flop that is put to use must be joined to a leaf of its clock
(clk_core, or hclk for the AHB slave at the top). For each spare flop and
clock, <level>_clock.csv names the nearest leaf net that meets every rule
below, with its driver, the distance from the flop's clock pin to the
leaf's nearest sink, the leaf's worst clock pin slew at TT and the estimate
of that slew after the join. At the top it names one leaf of each clock.
The distance is measured between pin centres along x and y. The rules are
those of *Release 1.3*, section 5.2, all four applied, and the list adds
the ones on inverters and partition clock pins.

==============  ==============================================  ===========================
rule            a leaf qualifies when                           because
==============  ==============================================  ===========================
free-running    only buffers and an even number of inverters    the flop must be clocked
                lie between the clock port and the leaf         every cycle on the rising
                                                                edge
port registers  none of its registers is a port register        the port budgets count
                                                                from the mean arrival
hold            none of its registers ends a path with under    the join slows the leaf
                10 ps of hold at FF
partitions      no partition clock pin hangs on it              the join would move the
                                                                partition's own arrival
clock slew      its estimate is at most 55 ps                   5 ps under the 60 ps limit
==============  ==============================================  ===========================

A port register is one that captures a timed path from an input or launches
one to an output, as in the top check. The estimate is the worst clock pin
slew of the leaf at TT plus 5.1 ps a fF for 0.46 fF of clock pin and 0.19
fF an um of wire. The slews and hold figures are timed in OpenSTA on
sign-off's parasitics and effective constraints of the functional mode, one
corner a session. A flop for which no leaf qualifies gets the leaf none.
The estimate is not a sign-off figure, and the change's own sign-off judges
the clock slew and the port register skew.

7.5 Partition Copies
--------------------

A partition's list gives its spares once, in the partition's coordinates.
tsa_top_copies.csv gives the placement of each partition instance in the
top, which every release keeps from release 1.1, as below.

===========  =============  ================  ======
instance     master         placement (um)    orient
===========  =============  ================  ======
u_lane0      tsa_lane       2.064, 80.160     R0
u_lane1      tsa_lane       110.304, 80.160   R0
u_lane2      tsa_lane       2.064, 2.160      MX
u_lane3      tsa_lane       110.304, 2.160    MX
u_estimator  tsa_estimator  218.544, 41.184   R0
===========  =============  ================  ======

A spare at x, y with orientation o in a partition of height H placed at X,
Y lies in the top as given below, h being the cell's height (0.27 um). The
lane's H is 68.04 um.

===========  ====================  ======================
copy orient  placement in the top  orientation in the top
===========  ====================  ======================
R0           X + x, Y + y          o
MX           X + x, Y + H - y - h  MX for R0, R0 for MX
===========  ====================  ======================

For example, a lane spare placed at 10.0, 20.0 with R0 lies in u_lane2 at
12.064, 49.930 with MX.
