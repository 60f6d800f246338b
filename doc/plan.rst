.. ===========================================================================
.. plan.rst : specification overview, floorplan and clocking
.. ===========================================================================

=================================
Reader Skew Aligner: Design Plan
=================================

1. Design
=========

The reader skew aligner sits between the read channel's converter and its
two-dimensional equalizer. Each of the two actuators carries a head with two
readers, and the block serves all four readers through four identical lanes.
Lane L belongs to actuator L/2. It is the head's first reader (A) when L is
even and its second reader (B) when L is odd.

A lane takes two 7-bit samples per core cycle from the 2.2 GS/s converter and
keeps the first 256 preamble samples of a read in its capture buffer. The
stream then passes through an integer delay line, a fractional interpolator
and a data-aided second-order PLL, and leaves as up to two 8-bit bit-cell
samples per cycle. The lane never stalls. After a capture the estimator reads
the head's two buffers, cross-correlates the second reader against the first
at five lags around the nominal offset that firmware gives for the track,
refines the peak by a parabolic fit and loads new delay settings into both
lanes of the head before the sync mark. The top contains the AHB-Lite register
block, the read-gate sequencer, one skew log per actuator and the two packers,
each of which merges a head's two lanes into one 32-bit stream to the
equalizer.

The design has two levels. The lane and the estimator are hardened partitions,
and the top places the lane four times and the estimator once. The levels and
their SRAM macros are listed below.

=========  =============  ==================  ===============================
level      module         instances           SRAM macros
=========  =============  ==================  ===============================
lane       tsa_lane       u_lane0 to u_lane3  fakeram7_64x28, capture buffer
estimator  tsa_estimator  u_estimator         none
top        tsa_top        .                   2 x fakeram7_256x32, skew logs
=========  =============  ==================  ===============================

Ports, registers, resets and transfer rules are specified in *Reader Skew
Aligner: Ports and Registers*. The units of each level are described in
*Reader Skew Aligner: Lane Partition*, *Reader Skew Aligner: Estimator
Partition* and *Reader Skew Aligner: Top Level*, and the budget of every
partition port in *Reader Skew Aligner: Port Budgets*.

The limits refer to the levels (tsa_top, tsa_lane, tsa_estimator), the clocks
(clk_core, hclk), the modes (func, shift) and the top port prefixes (adc\_,
eq\_, rg\_, ahb\_, scan\_) by name, so these names must not change.

2. Clocks, Resets and Modes
===========================

2.1 Clocks
----------

Two clocks enter the top, and they are asynchronous to each other. Their
periods in each mode are given below.

========  ======================  ==============  ======  ==========================================
clock     source                  func            shift   domain
========  ======================  ==============  ======  ==========================================
clk_core  converter, west edge    0.909 ns        10 ns   lanes, estimator, sequencer, packers, logs,
                                  (1.1 GHz)               register file
hclk      AHB fabric, north edge  2.5 ns          10 ns   AHB-Lite slave, hclk side of the bridge
                                  (400 MHz)
========  ======================  ==============  ======  ==========================================

The converter divides its own clock by two and sends clk_core beside the
sample buses, so no clock is divided inside the block. Setup uncertainty is 27
ps and hold uncertainty 8 ps for both clocks in both modes. Timing is signed
off at SS (0.63 V, 100 C), and hold is also met at FF, with extracted
parasitics and 5% OCV.

The only crossing between the clocks is the AHB bridge, a four-phase request
and acknowledge handshake through two-flop synchronizers.

2.2 Resets
----------

Each domain has its own reset. rst_core_n is asserted asynchronously, released
through a two-flop synchronizer in the top, and reaches the partitions as the
registered synchronous reset core_rst_n. hresetn must be released
synchronously to hclk and is taken directly as a synchronous reset. Control
flip-flops have a synchronous reset because no ASAP7 scan flip-flop has an
asynchronous one, and datapath registers have none. What each reset does alone
is given in *Ports and Registers*, section 2.

2.3 Modes
---------

The block has two modes. In func, scan_en and scan_mode are low and both
clocks run at speed. In shift, both are high, both clocks run at 100 MHz, the
reset synchronizers are bypassed and every clock gate is enabled. Every timing
check is run in both modes.

2.4 Top Port Timing
-------------------

The top ports are grouped by interface, and each group sits on one edge. The
budgets below are input or output delays against the interface's clock at the
block boundary, with a minimum of 0 ps.

=====================  =============================  =====  ====  ============  ===========================
group                  ports                          edge   pins  clock         budget
=====================  =============================  =====  ====  ============  ===========================
converter              adc_lane0 to adc_lane3,        west   57    clk_core      input 320 ps
                       clk_core
equalizer              eq_act0\_, eq_act1\_           east   66    clk_core      output 455 ps
read gates and status  rg\_                           north  8     clk_core      input and output 410 ps
AHB-Lite               ahb\_, hclk, hresetn           north  95    hclk          input and output 1.25 ns
core reset             rst_core_n                     north  1     asynchronous  two-flop synchronizer
scan                   scan\_                         south  28    both          input and output 3 ns, shift
=====================  =============================  =====  ====  ============  ===========================

The top has 255 signal pins. The data ports are timed with a BUFx4 driver and
a 10 fF load. Every budget counts from the mean clock arrival at the port
registers, except the converter's, which counts from the clk_core pin because
the converter launches its data beside that clock (section 6).

3. Size and Area
================

3.1 Reference Cells
-------------------

Cell areas are taken from the platform's LEF of the ASAP7 7.5-track RVT
library at 1x scale, in which every cell is 0.27 um tall on a 0.054 um site.
The LVT and SLVT cells have the same footprints, so the SLVT limit of 25% of
cells does not change the area. The cells and macros used in the estimates are
listed below.

====================  ==============  ==========  ============================================
cell                  size (um)       area (um²)  use in the estimate
====================  ==============  ==========  ============================================
DFFHQNx1_ASAP7_75t_R  1.080 x 0.270   0.2916      flip-flop before scan insertion
SDFHx1_ASAP7_75t_R    1.350 x 0.270   0.3645      flip-flop after scan insertion, used throughout
AOI22xp5_ASAP7_75t_R  0.324 x 0.270   0.0875      average logic cell (six sites)
FAx1_ASAP7_75t_R      0.756 x 0.270   0.2041      full adder, for comparison
fakeram7_64x28        14.63 x 6.00    87.78       capture buffer
fakeram7_256x32       8.36 x 42.00    351.12      skew log
====================  ==============  ==========  ============================================

An average logic cell of six sites is an estimate. The multiplier arrays
contain full adders and XOR gates of nine to fourteen sites, but inverters,
buffers and two-input gates of three to five sites outnumber them.

3.2 Estimate per Level
----------------------

The cell counts are the specification's estimates. The share of flip-flops is
estimated from what each level stores. At 8 taps the lane's phase table alone
holds 32 x 8 x 8 = 2,048 coefficient bits, and its delay ring 64 samples of 7
bits, where at least 2 + 31 + 8 + 6 = 47 are needed. About 4,000 of its cells
are therefore flip-flops once the pipeline registers are added. The estimator
holds its sample windows, product pipeline and eight 22-bit accumulators in
about 2,400, and the top holds about 1,500, mostly in the packer FIFOs and the
register file. Cell area is the flip-flops at 0.3645 um² plus the other cells
at 0.0875 um². Utilization is the standard-cell and macro area over the
partition's core area. The estimates per level are given below.

==============  =========  ==========  ==========  ==========  ==========  ===========  ==============
level           instances  cells       flip-flops  cell area   macro area  utilization  core area
                           each        each        each (um²)  each (um²)               each (um²)
==============  =========  ==========  ==========  ==========  ==========  ===========  ==============
lane            4          20,000      4,000       2,858       87.8        56%          5,260
estimator       1          20,000      2,400       2,414       0           62%          3,894
top, own logic  1          10,000      1,500       1,290       702.2       .            .
whole block     .          110,000     19,900      15,136      1,053.4     .            .
==============  =========  ==========  ==========  ==========  ==========  ===========  ==============

Every figure in the table except the macro areas is an estimate.

The number of interpolator taps sets the lane's size. It is 8 as planned and
may be set from 6 to 10 after trial synthesis, which is recorded in *Lane
Partition*, section 13.1. The outlines in section 4 are drawn for 8 taps and
are derived again from the measured area once the tap count is chosen.

3.3 Measured at First Synthesis
-------------------------------

The first synthesis of each level gave the figures below (run record "Trial
Synthesis of Every Level"). Cell counts are from the flat trial mapping, and
cell areas from the flow's synthesis with scan flip-flops, so they include
the flow's speed mapping. The SRAM views are typical only.

=========  ========================  ========  ===============================
level      figure                    estimate  measured at first synthesis
=========  ========================  ========  ===============================
lane       cells                     20,000    22,455 (27,661 in the flow)
lane       flip-flops                4,000     3,377
lane       interpolator taps         8         6
lane       cell area (um²)           2,858     3,458
estimator  cells                     20,000    20,138
estimator  flip-flops                2,400     1,602
estimator  cell area (um²)           2,414     2,659 placed
top        own cells                 10,000    4,533
top        own flip-flops            1,500     1,028
top        own cell area (um²)       1,290     712
=========  ========================  ========  ===============================

The lane takes the smallest tap count allowed and is still 12% over its
estimate, because the phase table in flip-flops is half of it. The top's
own logic is under half of its estimate, since it has no wide datapath.
Neither was padded or cut. The outlines of section 4 still rest on the
estimates, and the flow sizes each partition from its synthesized area.
The outlines that the flow derived from the synthesized areas are given
below (run record "Routed Partitions").

=========  =====================  ==================  =====================
level      outline (um)           core (um)           sized utilization
=========  =====================  ==================  =====================
lane       98.28 x 68.04          96.12 x 65.88       56.0%, ten row steps
estimator  67.93 x 68.04          65.77 x 65.88       62.0%
top        301.0 x 150.5          .                   .
=========  =====================  ==================  =====================

The lane's core is 0.68 as tall as it is wide, close to the 0.67 of section
4.1, and the die grows by 10% in each direction over the estimate.

4. Floorplan
============

4.1 Die and Partition Outlines
------------------------------

The lane sets the die. Its core is 5,260 um² at 56% utilization and sits
inside a margin of 1.08 um. Its height is 3.24 um plus a whole number of 6.48
um steps, for the track reasons given in section 4.2. At nine steps the lane
is 61.56 um tall, so its core is 59.40 um tall and 88.56 um wide and the lane
90.72 um wide (core aspect 0.67). The four lanes form a 2 x 2 array at the
west edge, separated by a vertical channel and the horizontal centre channel
of at most 10 um each, and kept 2 um from the die edge so that the top's edge
pins have room. The array is 191.4 um wide and 133.1 um tall, and with the
core snapped to rows the 2:1 die is 274.54 um by 137.27 um. East of the array
a further channel of at most 10 um separates it from an east region of about
69 um by 133 um. That region holds the estimator, the two skew logs and the
top's own logic. The estimator's core of 3,894 um² at 62% is planned at 11
steps, which makes the estimator 56.00 um wide and 74.52 um tall and leaves a
strip of about 13 um beside it for a log and its halo. The top's own cells and
logs then fill about 40% of what the estimator leaves. At eight steps the lane
array would leave only 21 um for the whole east region, and at ten steps the
die would grow by a fifth, so nine steps fit best. Every outline in this
section is an estimate that follows from section 3.2.

The floorplan is sketched below, where # marks the lanes' east pins.

::

                               north: ahb_, hclk, hresetn, rg_, rst_core_n
      +------------+  +------------+  +---------------------------+
      |            |  |            |  | AHB slave, register file, |
      |  u_lane0   |  |  u_lane1   |  | sequencer        +--------+
      |  R0       #|  |  R0       #|  +-------------+    | log 0  |
      |           #|  |           #|  |             |    +--------+
      +------------+  +------------+  |             |  packer 0 |
   adc_ ==> centre channel ========>  | u_estimator |   eq_ ==> | east
      +------------+  +------------+  |             |  packer 1 |
      |           #|  |           #|  |             |    +--------+
      |  MX       #|  |  MX       #|  +-------------+    | log 1  |
      |  u_lane2   |  |  u_lane3   |  | scan compare     +--------+
      |            |  |            |  |                           |
      +------------+  +------------+  +---------------------------+
                               south: scan_

The lanes of the south row are mirrored about the x axis (MX). Every lane
signal pin lies on the lane's east or south edge, and after mirroring the
south edges of all four lanes face the centre channel and the pin groups at
the low end of the east edges lie next to it. One lane abstract therefore
serves all four positions. The estimator sits at the centre channel's east end
with every pin on its west edge, so lanes 1 and 3 face it across the east
channel and lanes 0 and 2 reach it along the centre channel.

The planned positions are given below as the lower-left corner of each outline
in um from the die origin. Every origin is a multiple of 48 nm, which keeps
each channel just under 10 um.

===========  ===========  ======  =====  =====  ======
instance     orientation  x       y      width  height
===========  ===========  ======  =====  =====  ======
u_lane0      R0           2.02    73.68  90.72  61.56
u_lane1      R0           102.72  73.68  90.72  61.56
u_lane2      MX           2.02    2.16   90.72  61.56
u_lane3      MX           102.72  2.16   90.72  61.56
u_estimator  R0           203.42  31.44  56.00  74.52
===========  ===========  ======  =====  =====  ======

Each capture buffer sits in its lane's south-east corner beside the cap\_
pins, in R0 within the lane so that its pin edge faces the lane's logic. In
the mirrored lanes the buffer therefore lies next to the centre channel as
well. The skew logs sit in R0 in the east region's north-east and south-east
corners with their pin edges facing west toward the estimator, the AHB slave
and the sequencer. The eq\_ pins and the packers lie between the two logs on
the east edge, the AHB slave, register file and sequencer in the north part
under their pins, and the scan compare logic in the south part. Every macro
keeps a 2 um halo.

Partitions route on M1 to M6 and the top on M1 to M7. M8 and M9 carry power
only. The channels contain no cells, with three exceptions. The first 6 um of
the centre channel's west mouth hold the clock root buffer and the converter
ports' buffers, the clock island holds the trunk's buffers (section 6), and
two repeater bays in the vertical channel hold the repeaters of lanes 0 and
2 (section 5.3). Each bay spans the channel's width beside the east pins of
its lane, from the centre channel's edge to 1 um past the highest pin.

4.2 Pins
--------

Every partition pin is on the edge that faces its connection. The pins of each
partition are given below by edge.

=========  =====  ==================================================  ====  =====
partition  edge   groups (pins)                                       pins  layer
=========  =====  ==================================================  ====  =====
lane       east   cap\_ (35), set\_ (13), out\_ (37), cfg\_ (77)      162   M4
lane       south  adc\_ (14), clk_core (1), core_rst_n (1),           28    M5
                  seq\_ (2), scan\_ (10)
estimator  west   cap0\_ to cap3\_ (140), set0\_ to set3\_ (52),       314   M4
                  dly0\_ to dly3\_ (40), est\_ (42), cfg\_ (28),
                  clk_core (1), core_rst_n (1), scan\_ (10)
=========  =====  ==================================================  ====  =====

The lane's north and west edges and the estimator's other three edges carry no
signal pins.

On the lane's east edge the groups run upward from just above the capture
buffer in the order cap\_, set\_, out\_ and cfg\_, so the groups that the
estimator uses are nearest the centre channel in every copy. On the south edge
adc\_ sits at the west end followed by seq\_ and core_rst_n, clk_core sits at
the middle and scan\_ just east of it. The estimator's west edge runs from
north to south with est\_ and cfg\_, the groups of lane 1, those of lane 0,
clk_core and core_rst_n at the channel's end, those of lane 2, those of lane 3
and scan\_. At four M4 tracks (192 nm) per pin the lane's east pins take 31.1
um and the estimator's 60.3 um of its 74.52 um edge. On the top, the 57 west
pins at two M4 tracks (96 nm) each take 5.5 um of the centre channel's 10 um
mouth.

The east pins must land on the top's M4 tracks in both orientations. The
platform's M4 tracks lie at 12 nm plus a multiple of 48 nm. A lane height of
3.24 um plus a multiple of 6.48 um is a whole number of rows and leaves 24 nm
over a multiple of 48 nm, so with every copy's origin on a multiple of 48 nm
the pins of the R0 and MX copies both fall on tracks. The south pins are on M5
and need only the x origins on a multiple of 48 nm.

4.3 Centre Channel
------------------

Because lanes 1 and 3 face the estimator directly, the centre channel carries
the buses of lanes 0 and 2 only, beside the converter buses. Its tightest cut
lies just east of the crossing with the vertical channel, under lanes 1 and 3.
The nets through that cut are counted below.

===========================  ================================================  =====
nets                         groups                                            count
===========================  ================================================  =====
lane 0 east pins             cap\_ 35, set\_ 13, out\_ 37, cfg_select 1,       94
                             cfg_rdata 8
lane 2 east pins             as lane 0                                         94
cfg\_ broadcast              shared by all four lanes                          68
south pins of lanes 0 and 2  core_rst_n 2, seq\_ 4, scan_en, scan_mode and     20
                             scan_in 6, scan_out 8
converter buses              adc_lane1, adc_lane3                              28
clock                        clk_core trunk                                    1
total                        .                                                 305
===========================  ================================================  =====

The channel's horizontal layers are M4 at a 48 nm pitch and M6 at 64 nm, which
give 208 and 156 tracks across 10 um. M2 is left to rails and cell pins, and
M5 and M7 run across the channel. With the clock trunk at double spacing
(three M6 tracks) the cut needs 307 of 364 tracks, or 84%. The
platform's global routing derates every layer by 25%, which would leave 273
tracks and report overflow here, although the channel holds only straight runs
with no pin access inside it. The partitions block only M1 to M6, so the
top's global routing keeps the platform's derating everywhere and takes the
excess over the lanes on M7. The vertical channels carry fewer than 230 nets
each (estimate) on M5 and M7, which also give 364 tracks, and are not
critical.

5. Timing Budgets
=================

5.1 PLL Loop
------------

The loop from a sample registered at the interpolator's input to the phase
update that it causes takes at most 8 cycles, for loop stability. A stage has
about 700 ps of logic at SS after flip-flop overhead and uncertainty, and an 8
x 7 multiply alone takes 500 to 700 ps, so no stage holds both a coefficient
lookup and a whole multiply. The planned stages are listed below.

=====  ============================================================
cycle  work
=====  ============================================================
1      partial products of both outputs in carry-save form, with
       the coefficients already registered beside the samples
2, 3   adder tree
4      round and saturate
5      slicer and Mueller-Muller timing error
6, 7   loop filter, proportional and integral paths with
       power-of-two gains
8      phase update, with coefficient selection for both outputs
=====  ============================================================

5.2 Settings Latency
--------------------

New settings must reach all four lanes within 96 cycles of the last captured
sample, counted from the converter sample that the last capture word holds at
the adc\_ ports to the first cycle of rg_aligned, so that the estimate lands
before the sync mark. The planned steps are listed below.

==============================================================  ======  ==========
step                                                            cycles  cumulative
==============================================================  ======  ==========
sequencer start after the last captured sample                  2       2
buffer reads, with the SRAM and port registers                  45      47
multiply, add and accumulate pipeline                           5       52
peak and edge flag                                              2       54
fit, serial divider                                             10      64
settings and transport to both lanes                            4       68
wait for the fit unit when both heads finish together           10      78
==============================================================  ======  ==========

The read step is set by the second reader's window. Lags d-2 to d+2 over
first-reader samples 48 to 207 need second-reader samples 46 + d to 209 + d,
which span 42 words unless d is 2 modulo 4. The estimator therefore always
reads 42 words, one per cycle from its port register. The lane returns
cap_rdata two cycles after cap_read and the estimator registers it once more,
so the last word is registered 42 + 2 + 1 = 45 cycles after the step begins.
An uncontended estimate takes 68 cycles and leaves 28 cycles of margin. When
both heads need the fit unit at once, the second waits for one fit and lands
within 78.

5.3 Partition Ports
-------------------

A path between partitions has 909 ps less 27 ps of setup uncertainty, which is
882 ps. Each partition keeps about 200 ps of it for its own side, covering
clock to output of the port flip-flop at an output, and the small cone and
setup of the port register or SRAM pin at an input. The top's wire gets the
remaining 482 ps. Budgets count from the mean clock arrival at the port
registers, so the clock tree's latency is not charged to them.

A wire between lane 0 or 2 and the east region is about 110 um of channel,
and the cfg\_ broadcast to those lanes about 220 um. The channels have no
rows except in the bays, so these runs are planned as repeater chains and
not left to repair. The repeater spacing follows from the wire's RC. On M4
the platform gives 20.3 ohm and 0.189 fF per um, so a run of length L driven
by a BUFx6f (about 0.4 kohm at SS) into one input pin has a slew of about

    2.2 x (0.4 kohm x (0.189 L + 1.5 fF) + 20.3 ohm x L x (0.0945 L + 1.5 fF))

plus the driver's own 25 to 30 ps, which is 60 ps at 60 um and 250 ps at 200
um. Sign-off's extraction at SS, with the derates and the vias of a routed
net, read about 2.5 times the quadratic term in run 16, where one repair
buffer fed two bays over 110 to 200 um and the bays' inputs saw up to 646 ps.
Against the 320 ps limit less a 70 ps margin, that gives about 125 um as the
longest run from one driver to one load group, and half of it where a net
forks.

Every signal net between lane 0 or 2 and a terminal east of the vertical
channel therefore has two repeaters of its own. The first sits in the
repeater bay beside the lane pin in the vertical channel: a lane output
drives a BUFx6f there, and each lane input is driven by a BUFx4f. The second,
a BUFx6f, sits in a third bay halfway along the centre channel, 24 rows by
24.3 um between the clock island and the east channel. For an output it
drives the terminals east of it, and for an input it is driven from the
net's driver in the east region, so that the copies of a broadcast net to
lanes 0 and 2 each have their own. The longest stretch of channel wire is
then about 50 um along the centre channel plus up to 40 um down the vertical
channel to the lane pin, and about 60 um from the centre bay to the east
region, where the rows let repair buffer the rest. The south pins of lanes
1 and 3 also lie in the centre channel, 50 to 100 um west of the east
region, and each of their nets that reaches the east region gets a
repeater of its own in the centre bay as well. Nets that stay west of
the vertical channel, such as the converter buses from the west mouth, and
the clock trunk have none. The slew at the partitions' own input pins, which
sign-off of the top does not count, is read in the flat timing and held to
320 ps at SS.

Every budget also has a minimum for hold. The earliest arrival must cover the
hold time of the receiving register or SRAM pin plus 8 ps of uncertainty and
the OCV derate. The short crossings between the estimator and lanes 1 and 3
fall below it. For example, the capture buffer address of lane 1 needs about
68 ps (50 ps of SRAM hold, uncertainty and OCV), and the estimator's port
register across 20 um gives about 45 ps at FF. The top adds delay cells on
these crossings so that the one lane abstract serves every position. The cells
sit in the top's region just north and south of the estimator, because the
east channel holds none, and the affected nets are routed through them.

The SRAM macros have a single timing model for every corner, so each figure
that rests on SRAM timing is an estimate. The budget of each partition port is
given in *Reader Skew Aligner: Port Budgets*.

6. Clock Tree
=============

clk_core enters at the centre channel's west mouth, where the root buffer
(BUFx16f) drives the trunk east along the channel to a clock island where
the centre and vertical channels cross. The island is 16 rows tall (4.32 x
9.94 um), carries the grid's straps, and holds only the trunk's buffers, kept
there by an exclusive region. Three buffers in it start the branches:

=============  ==========  ==================================================
branch         buffer      sinks
=============  ==========  ==================================================
lanes          BUFx16f     the four lanes' clock pins, 54 um west and east
estimator      BUFx12f     the estimator's clock pin on its west edge
tap            BUFx12f     the top's tap at the centroid of its registers
=============  ==========  ==================================================

The lanes' clock pins lie at the middle of their south edges, so the island
reaches all four over equal wire. The trunk and branches keep the default
width at double spacing, and the channels hold no other cells, so these nets
are not buffered again. The top's own tree is built from the tap.

The four lanes have equal internal latency because they share one abstract.
Each partition's view comes with its mean register latency from the routed
database at each corner. After the tree is built, a trial global route gives
the arrival at each branch: the lanes' and estimator's pins plus their
internal latency, and the mean of the top's own registers. Buffers go ahead
of each early branch's first buffer until the three lie within 15 ps of the
latest at SS. SRAM clock pins are hung on the register tree of their level.

The port registers of each top interface sit on one branch within 30 ps of
their mean arrival, since the budgets count from that mean. The routed
repair (the eco stage) moves each tree buffer that feeds the leaf of a port
register more than 20 ps after the mean, and stands more than 20 um from
its loads, to the centroid of those loads. hclk enters on the
north edge and has its own small tree in the north part of the east region.
Clock gates are instances of the clock gate wrapper, enabled in shift mode.

The converter sends clk_core beside its data and launches each pair 0 to 320
ps after the rising edge at the pin, so the pair is valid at the lane pin from
320 ps plus the wire's longest delay until the next launch, 909 ps plus its
shortest. The lanes' registers see the clock only after the trunk and the
lane's own tree, which is about 407 ps at SS and 233 ps at FF (run 16, with
extracted parasitics 371 ps at SS). A rising-edge register at that latency
missed hold by 298 ps at SS and 207 ps at FF with the converter timed from the
pin, so the lane takes the pair on the falling edge instead and passes it to
its rising-edge register in the same cycle. The falling edge reaches the
register 454.5 ps later than the rising one, inside the valid window at both
corners, as the figures below show for the longest converter wire (lanes 1
and 3, about 120 um and 100 ps at SS).

======  ========  ==================  ==============================  ==============================
corner  latency   falling edge at     setup: 909/2 + latency - 27     hold: shortest path + 909/2
                  the register        - setup - 320 - path            - latency - 8 - hold
======  ========  ==================  ==============================  ==============================
SS      407 ps    861 ps              about +390 ps                   about +60 ps
FF      233 ps    687 ps              about +270 ps                   about +230 ps
======  ========  ==================  ==============================  ==============================

SS binds hold, at the lane 0 and 2 pins beside the west mouth, where the
shortest path is about 10 ps. No delay cells are needed in the mouth. The
converter must hold each pair for at least 0 ps after the next rising edge at
the pin and launch it no later than 320 ps after it, as *Reader Skew Aligner:
Ports and Registers* states. The lane's own budget for adc_sample counts from
the falling edge: the top delivers the pair between 40 and 760 ps after it,
which leaves the lane 122 ps less setup uncertainty for its path to the
register (*Reader Skew Aligner: Port Budgets*). This closes *Design Review*
case S3: sign-off of the top passes with the converter timed from the pin
(run 27), and flat timing of run 27 gives +332.1 ps of setup and +50.2 ps
of hold at SS and +238.6 ps and +203.6 ps at FF at the lanes' adc_sample
pins, where the margins above were estimated from run 16's latencies.

The insertion delay and skew of each level are measured at its first clock
tree run and replace the estimates above.

7. Power Grid and IR Drop
=========================

Partitions use M1 and M2 rails with M5 and M6 straps, and their M6 straps are
their supply pins. The top's own region has the same rails and straps. The top
adds M7 straps over the whole die, and M8 and M9 form a power-only mesh.
Supply reaches the block through bumps on M9 at a 40 um pitch for each rail.
The two grids are centred on the die and offset from each other by 20 um in x
and y, and on the planned die they hold 28 VDD and 18 VSS bumps (estimate).
Their positions are given to sign-off as feed points.

The power estimate takes each flip-flop at about 2 uW, which is roughly 1 fJ
per cycle at its clock pin in the typical library plus its share of clock
wiring, and each other cell at about 0.2 uW at an activity of 0.2. Each
capture buffer adds the specification's 2 mW and each log macro 3 mW. The
resulting power and current at the typical corner's 0.70 V are given below.

==============  =========  ==========  ============  ===========
level           instances  power each  current each  total power
==============  =========  ==========  ============  ===========
lane            4          13.6 mW     19 mA         54.4 mW
estimator       1          8.6 mW      12 mA         8.6 mW
top, own logic  1          10.9 mW     16 mA         10.9 mW
whole block     .          .           105 mA        73.8 mW
==============  =========  ==========  ============  ===========

Every figure in the table is an estimate, and the sign-off power run on the
workload replaces it. At 105 mA the average current per bump is about 4 mA on
VDD and 6 mA on VSS.

The static drop limit of 3% per rail is shared between the levels, because
their drops add. The split is given below, with each drop taken at the typical
corner's 0.70 V, at which static drop is analysed.

==============  =====  =========  =================================================
level           share  drop       consequence
==============  =====  =========  =================================================
top             2.0%   14 mV      from the bumps to the partitions' M6 pins
each partition  1.0%   7 mV       a lane at 19 mA needs at most about 0.36 ohm from
                                  its M6 pins to its farthest cell
total per rail  3.0%   21 mV      .
==============  =====  =========  =================================================

8. Scan
=======

Each clock domain has its own chains, so no chain changes clock. Each lane has
four chains, the estimator four, the top's clk_core domain two and its hclk
domain one. The assignment of scan_in and scan_out bits is given in *Ports and
Registers*, section 1.2. The estimated length of each chain is given below.

=======================  ======  ===================================
domain                   chains  flip-flops per chain (estimate)
=======================  ======  ===================================
lane, each of four       4       1,000
estimator                4       600
top, clk_core            2       675
top, hclk                1       150
=======================  ======  ===================================

The lanes are identical, so their chains take the same shift data and must
unload the same values. The top therefore broadcasts the four lane chain
inputs to all four lanes, unloads lane 0's chains on scan_out, and gives each
lane chain a compare output that is high in any shift cycle in which lane 1, 2
or 3 differs from lane 0. A fault in lanes 1 to 3 shows on the compare
outputs, and a fault in lane 0 shows both there and in its unload. This
follows the broadcast and compare test of identical cores in *Testing Embedded
Cores in NoC*, section "Testing All Routers".

Scan flip-flops are swapped in after synthesis. The ASAP7 scan flip-flop
(SDFH) has only a QN output, so the data inverts at every stage and a chain of
odd length unloads its pattern inverted. The 14 falling-edge converter
registers of each lane become SDFL and lead their chain, right after scan_in,
so each still holds its own bit for a cycle. A falling-edge flop that followed
a rising-edge one would take that flop's new bit in the same cycle and the
chain would lose a bit.

Both signed-off modes hold scan_en constant, so its change between shift and
capture is timed in the flat timing's shift sessions. Like the chain ports, it
is launched by the test controller within 30% of the 10 ns shift period and
must reach every SE pin and clock gate of both clocks by the next edge. The scan ports stand in each
partition's RTL so that every abstract matches it. The longest chain, about
1,000 flip-flops in a lane, loads in 10 us at 100 MHz (estimate). Chain
lengths are measured at scan insertion.

9. Verification
===============

A self-checking top-level testbench, written from the specification, runs in
Verilator and covers every lane and the estimator where they stand. Unit
benches (tests/lane and tests/estimator) exercise each partition alone. The
workload run keeps all four lanes tracking for at least 10,000 cycles at a
bit-cell rate equal to the sample rate and prints the two figures below.

=======================  ==================================================  =============
FIGURE line              meaning                                             goal
=======================  ==================================================  =============
lane_samples_per_cycle   valid bit-cell samples per lane per cycle on the    at least 1.99
                         eq\_ streams, averaged over the four lanes
settings_latency_cycles  cycles from the last captured sample at the adc\_   at most 96
                         ports to rg_aligned, uncontended estimates only
=======================  ==================================================  =============

The goal on settings_latency_cycles is checked against the largest value that
any run prints, so every run that prints it counts uncontended estimates only.
The run or test that covers each review finding is named in *Reader Skew
Aligner: Design Review*.

10. RTL Freeze
==============

The RTL of every level is frozen at commit e98d2fa, whose change gates each
scan_out bit with scan_mode. Every later change to rtl/ needs a reason from
a sign-off report, a review finding or a failing test, given in its commit.
The estimator's est_busy output stays unread at the top, as the sequencers
do not need it, and the crossing table lists it with that reason.
