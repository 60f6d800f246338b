.. ===========================================================================
.. budgets.rst : partition port budgets and their derivation
.. ===========================================================================

==================================
Reader Skew Aligner: Port Budgets
==================================

1. Partition Ports
==================

Every port of tsa_lane and tsa_estimator is timed against clk_core at the
partition boundary, as an input or output delay in the partition's own
constraints. Each delay counts from the mean clock arrival at the
partition's registers, so neither the top's trunk nor the partition's tree
is charged to it. The same figures hold in the func and flow modes and at
both corners.

1.1 Derivation
--------------

A path between two partitions has 909 ps less 27 ps of setup uncertainty,
which is 882 ps. Each partition keeps 200 ps of it on its own side of the
port: clock to output of the port flip-flop and its output buffer at an
output, and the input buffer, the small cone and the setup of the port
register or SRAM pin at an input. Every maximum is therefore 682 ps. In
shift mode the partition keeps the same 200 ps of the 10 ns period, and
every maximum is 9,773 ps. Between two partitions the top's wire and
repeaters get the remaining 482 ps. Where the other end is the top's own
logic, the top gets 682 ps for its register's clock to output, the wire and
the repeaters. The maximums do not depend on distance, and SS binds them.

Every partition output is held to change no earlier than 15 ps after the
mean clock arrival (an output minimum of -15 ps). A flip-flop and a BUFx4
give about 45 ps at FF, which leaves 30 ps for the port register's offset
from the mean. An input's minimum is the earliest arrival at the nearest of
its positions: 15 ps at the source, 10 ps for each repeater of the built
top on the way and the wire over the shortest distance, rounded down to
5 ps. A top port as the source counts 0 ps instead of 15 ps. FF binds
every minimum. Two exceptions apply. The capture buffer's read port needs 70 ps, because
fakeram7_64x28 holds its address for 50 ps, which becomes 55 ps under the
10% derate of its typical-only view, plus 8 ps of hold uncertainty and 7 ps
for the SRAM's clock arriving after the mean. The top adds delay on the
cap\_ crossings that fall short of it, so that the one lane abstract serves
all four positions. The partitions' core_rst_n comes from the last stage of
the top's reset pipeline, whose place is not fixed, so it assumes only
20 ps.

Each partition output is loaded with 2 fF of pins plus 0.19 fF/um over the
wire that its port driver sees, and the partition sizes that driver for the
load at SS. In lanes 0 and 2 every net that reaches east of the vertical
channel has a repeater in the channel beside the lane, a BUFx6f at an
output and a BUFx4f at an input, so a lane output there sees 2 to 3 um of
wire at its east edge and about 50 um at its south edge. Lanes 1 and 3
have no repeaters, and their outputs drive the whole wire to their
farthest user, which therefore sets every lane load. The estimator's
outputs to lanes 0 and 2 drive the wire to the repeater beside the lane, and
its other outputs the wire to their farthest user. Each distance is rounded
up to 5 um, because the top's own cells move from one run to the next, and
every load is at least 10 fF, the least that sign-off accepts at a
partition port.

The figures used for the wire and the repeaters are listed below.

=======================  ===========  ======================================
figure                   value        basis
=======================  ===========  ======================================
M4 resistance            20.3         ohm/um, the platform's RC figures
M4 capacitance           0.189        fF/um, the platform's RC figures
wire delay at SS         1.0          ps/um, with 40 ps for each
                                      repeater an upper bound (a BUFx6f
                                      stage of 40 to 120 um takes 44 to
                                      82 ps at an 80 ps input slew)
repeater at SS           40           ps
wire delay at FF         0.2          ps/um, a lower bound
repeater at FF           10           ps, BUFx6f at 2.88 fF and a 10 ps
                                      input slew (10.8 ps) less 5% OCV
clock to output at SS    63           ps, DFFHQNx1, for top registers as
                                      sources
=======================  ===========  ======================================

At FF a BUFx4 adds 0.67 ps/fF, which is 0.13 ps/um of M4, and the wire's
own distributed resistance and capacitance add 1.9e-3 ps/um² times the
square of the length. An unrepeated wire therefore passes 0.2 ps/um beyond
37 um, and below that the figure is at most 0.7 ps too high. Every minimum
that the built top raises was also checked against the flat hold slack of
run 16 (section 1.6).

The longest crossing to the top's logic, cfg\_ to lane 2 over 223 um, needs
63 + 223 + 3 x 40 = 406 ps of its 682 ps with the two planned repeaters and
one repair buffer. The longest between partitions, out_delay of lane 2 to
the estimator over 155 um, needs 155 + 2 x 40 = 235 ps of 482 ps. The
budgets therefore leave the top a wide setup margin, and hold sets their
minimums.

1.2 Distances
-------------

Distances are measured on the routed top of run 16 by
scripts/port_distances.tcl, along the channels around the partition
outlines, from each partition pin to the pin of its first cell in the top
(its driver, or its nearest load) and to its far end (its source, or its
farthest user, traced through every buffer). Each entry below gives the
range over the group's bits of the first distance and of the far one in
um, and how many bits have a bay repeater as their first cell. The script
runs in OpenROAD on the database that TOP_ODB names, by default the top's
final database.

.. Generated by scripts/port_distances.tcl from 6_final.odb.

==================================  ===  ============================  =================  ============================  =================
ports                               dir  u_lane0                       u_lane1            u_lane2                       u_lane3
==================================  ===  ============================  =================  ============================  =================
adc_sample                          in   7-8 / 9-11                    116-118 / 119-120  6-9 / 8-12                    115-119 / 118-121
seq_capture, seq_acquire            in   92-94 / 256-268 (2 repeated)  135 / 148-160      92-94 / 248-275 (2 repeated)  138-144 / 140-167
core_rst_n                          in   92 / 272 (1 repeated)         141 / 164          92 / 282 (1 repeated)         131 / 174
cap_read, cap_addr                  in   2-3 / 136-137 (7 repeated)    19 / 19            2-3 / 129-131 (7 repeated)    10 / 10
cap_rdata                           out  2-3 / 137-138 (28 repeated)   19-20 / 19-20      2-3 / 131-140 (28 repeated)   10-12 / 10-12
set_load, set_delta                 in   2-3 / 139-140 (13 repeated)   21-22 / 21-22      2-3 / 142-146 (13 repeated)   13 / 13
out_delay                           out  2-3 / 145-146 (10 repeated)   28 / 28            2-3 / 152-155 (10 repeated)   19 / 19
out_data, out_valid, out_index      out  2-3 / 178-226 (24 repeated)   21-44 / 35-45      2-3 / 181-197 (24 repeated)   21-30 / 23-31
out_locked, out_overrun, out_clamp  out  2-3 / 182-199 (3 repeated)    19-24 / 22-35      2-3 / 184-204 (3 repeated)    19-92 / 19-96
cfg\_ inputs                        in   2-4 / 173-216 (57 repeated)   11-108 / 12-108    2-4 / 185-223 (57 repeated)   14-115 / 15-115
cfg_rdata                           out  2-3 / 185-189 (8 repeated)    14-15 / 14-15      2-3 / 186-189 (8 repeated)    13-14 / 13-14
scan_in                             in   51-53 / 247 (4 repeated)      101 / 139          51-53 / 237 (4 repeated)      91 / 129
scan_out                            out  49-52 / 221-238 (4 repeated)  113-118 / 113-118  49-52 / 212-217 (4 repeated)  103-108 / 103-109
scan_en, scan_mode                  in   50-51 / 247 (2 repeated)      102-112 / 139      50-51 / 237 (2 repeated)      92-102 / 129
==================================  ===  ============================  =================  ============================  =================

======================  ===  ===============================
ports                   dir  u_estimator
======================  ===  ===============================
cap0_rdata, dly0_delay  in   133-144 / 137-146 (38 repeated)
cap1_rdata, dly1_delay  in   19-28 / 19-28
cap2_rdata, dly2_delay  in   128-152 / 131-155 (38 repeated)
cap3_rdata, dly3_delay  in   10-19 / 10-19
cap0_read, cap0_addr    out  133-134 / 136-137 (7 repeated)
cap1_read, cap1_addr    out  19 / 19
cap2_read, cap2_addr    out  126-129 / 129-131 (7 repeated)
cap3_read, cap3_addr    out  10 / 10
set0_load, set0_delta   out  136-137 / 139-140 (13 repeated)
set1_load, set1_delta   out  21-22 / 21-22
set2_load, set2_delta   out  139-143 / 142-146 (13 repeated)
set3_load, set3_delta   out  13 / 13
est_start, est_abort    in   27-36 / 27-36
est\_ outputs           out  20-105 / 41-118
cfg\_ inputs            in   18-38 / 18-38
core_rst_n              in   38 / 74
scan_in                 in   51-52 / 53-54
scan_out                out  50-52 / 50-52
scan_en, scan_mode      in   49 / 52
======================  ===  ===============================

1.3 Lane
--------

The budgets of the lane's port groups are given below. One abstract serves
u_lane0 to u_lane3, so the far end is given at the nearest and the farthest
position, and an output's load is set by the longest wire that its driver
sees in any position.

=====================================  ===  ===========================  ========  ======  =====  =====  ======
ports                                  dir  other end                    far end   driven  max    min    load
                                                                         (um)      (um)    (ps)   (ps)   (fF)
=====================================  ===  ===========================  ========  ======  =====  =====  ======
adc_sample                             in   top port adc_laneN           8, 121    .       760    40     .
seq_capture, seq_acquire               in   read-gate sequencer          140, 275  .       682    40     .
core_rst_n                             in   reset pipeline               164, 282  .       682    20     .
cap_read, cap_addr                     in   estimator cap\ *N*\ _        10, 137   .       682    70     .
cap_rdata                              out  estimator cap\ *N*\ _rdata   10, 140   20      682    -15    10.0
set_load, set_delta                    in   estimator set\ *N*\ _        13, 146   .       682    15     .
out_delay                              out  estimator dly\ *N*\ _delay   19, 155   30      682    -15    10.0
out_data0, out_data1, out_valid,       out  packer FIFOs                 23, 226   45      682    -15    10.6
out_index0, out_index1
out_locked, out_overrun, out_clamp     out  status and error logic       19, 204   100     682    -15    21.0
cfg\_ inputs                           in   configuration bus and        12, 223   .       682    15     .
                                            register file
cfg_rdata                              out  configuration bus            13, 189   15      682    -15    10.0
scan_in                                in   top port scan_in[3:0]        129, 247  .       682    25     .
scan_out                               out  top port and lane compare    103, 238  120     682    -15    24.8
scan_en, scan_mode                     in   top ports                    129, 247  .       350    25     .
=====================================  ===  ===========================  ========  ======  =====  =====  ======

adc_sample is taken on the falling edge, and its two figures count from a
falling edge (section 1.5). scan_en and scan_mode are held by case analysis
in func and shift and are timed only in the flow mode, which only the flow
uses. There their setup check is moved to the eleventh core edge, since they
change only while shifting at 10 ns, and their hold check stays at the
launch edge, so that the flow still repairs hold on the shift paths. The
multicycle path has no effect on any signed-off figure, because both
signed-off modes hold the two ports constant.

1.4 Estimator
-------------

The budgets of the estimator's port groups are given below. Its ports are
separate for each lane, so each group has the distance to its own lane.

=====================================  ===  ===========================  ========  ======  =====  =====  ======
ports                                  dir  other end                    far end   driven  max    min    load
                                                                         (um)      (um)    (ps)   (ps)   (fF)
=====================================  ===  ===========================  ========  ======  =====  =====  ======
cap0_rdata, dly0_delay                 in   u_lane0, one repeater        137, 146  .       682    35     .
cap1_rdata, dly1_delay                 in   u_lane1                      19, 28    .       682    15     .
cap2_rdata, dly2_delay                 in   u_lane2, one repeater        131, 155  .       682    35     .
cap3_rdata, dly3_delay                 in   u_lane3                      10, 19    .       682    15     .
cap0\_ and cap2\_ read and addr        out  repeaters of lanes 0 and 2   129, 137  135     682    -15    27.7
cap1\_ and cap3\_ read and addr        out  capture buffers of lanes     10, 19    20      682    -15    10.0
                                            1 and 3
set0\_ and set2\_                      out  repeaters of lanes 0 and 2   139, 146  145     682    -15    29.6
set1\_ and set3\_                      out  settings of lanes 1 and 3    13, 22    25      682    -15    10.0
est_start, est_abort                   in   read-gate sequencers         27, 36    .       682    20     .
est_busy, est_loaded, est_log_valid,   out  sequencers and log control   41, 118   120     682    -15    24.8
est_log_data
cfg_nominal0, cfg_nominal1, cfg_floor  in   register file                18, 38    .       682    15     .
core_rst_n                             in   reset pipeline               74        .       682    20     .
scan_in                                in   top port scan_in[7:4]        53, 54    .       682    10     .
scan_out                               out  top port scan_out[11:8]      50, 52    55      682    -15    12.5
scan_en, scan_mode                     in   top ports                    52        .       150    10     .
=====================================  ===  ===========================  ========  ======  =====  =====  ======

The earliest arrival at cap0_rdata and dly0_delay is
15 + 10 + 0.2 x 137 = 52.4 ps, and at cap2_rdata and dly2_delay
15 + 10 + 0.2 x 131 = 51.2 ps. The repeater counted is the lane's output
repeater, which drives the whole run of 130 um or more to the estimator
(about 25 fF, or 19.5 ps at FF), so 10 ps leaves a margin. Their minimum
stays at 35 ps, because the estimator's sign-off configuration holds the
minimum of every input to at most 35 ps, and the 15 ps between the two
figures is left to the top.

The cap\ *N*\ _read and cap\ *N*\ _addr crossings to lanes 1 and 3 reach
the lane after about
15 + 0.2 x 10 = 17 ps, which is 53 ps short of the lane's 70 ps, and those
to lanes 0 and 2 after about 15 + 10 + 0.2 x 129 = 51 ps. The top's hold
repair closes both against the lane abstract's own hold arcs.

The centre bay of the next top (section 4) puts a second repeater on every
net between lanes 0 or 2 and the east region. The estimator's outputs to
those lanes will then drive 47 to 89 um to the centre bay instead of 126 to
143 um, which gives 2 + 0.19 x 90 = 19.1 fF, and the earliest arrival at
the two repeated input groups will rise by another 10 ps. The load is not
reduced until a top with the centre bay has been routed and measured, so
that the budgets also hold on the top of run 16.

1.5 Converter Input
-------------------

The converter launches each sample pair 0 to 320 ps after a rising edge at
the top's clk_core pin (*Reader Skew Aligner: Design Plan*, section 2.4).
The lanes' registers see that edge only after the top's trunk and the
lane's own tree, so the lane takes adc_sample on the falling edge. The
clock's arrival at the lanes' registers, in ps after the rising edge at the
top's pin, is given below.

======  ==============  ===========  ==============
corner  top, to the     lane's own   lane registers
        lane pins       tree
======  ==============  ===========  ==============
SS      234.5           172.8        407.3
SS      198.6           172.8        371.4
FF      130.1           102.5        232.6
======  ==============  ===========  ==============

The first SS row is the balance that the top's clock step reached on its
trial global route in run 16, and the other two rows are the mean over the
four lane pins with the top's extracted parasitics of run 16, at the
midpoint of the early and late arrival. The pins of lanes 1 and 3 see the
clock 11 ps after those of lanes 0 and 2. The lane's own tree is the mean
register latency in the lane's routed view. The FF arrival is 57% of the
SS figure of 407.3 ps.

A pair launched at a rising edge is valid at the lane pin from 320 ps plus
the top's longest path after that edge until 909 ps plus the top's shortest
path. The falling edge that takes it reaches the lane's registers 454.5 ps
after their rising edge, which is 861.8 ps after the pin's edge at SS and
687.1 ps at FF. It therefore lies inside the valid window at both corners,
47.2 ps plus the top's shortest path before its end at SS and 367.1 ps less
the top's longest path after its start at FF.

The budget counts from the falling edge before the one that takes the pair,
which reaches the registers L - 454.5 ps after the pin's rising edge, where
L is the register arrival above. The pair's latest arrival is then
774.5 - L ps plus the top's longest path, 367 ps at SS and 542 ps at FF.
FF binds the maximum of 760 ps, which leaves 218 ps for the top's path at
FF, over 8 to 12 um to lanes 0 and 2 and 118 to 121 um to lanes 1 and 3.
The pair's earliest arrival is 454.5 - L ps plus the top's shortest path,
47 ps at SS and 222 ps at FF. SS binds the minimum, and the lane's budget
takes 40 ps of the 47 ps: with a minimum of 0 ps the lane needed about
30 ps of hold delay at every converter register, which its flow's repair
left undone. The lane keeps 909 - 760 = 149 ps, or 122 ps after setup
uncertainty, for its own path to the register, in the shift mode too
(9,851 ps at the 10 ns period). Flat timing of run 27, with the converter
launched at the clk_core pin, gives +332.1 ps of setup and +50.2 ps of hold
at SS and +238.6 ps and +203.6 ps at FF, the worst over the 56 adc_sample
pins of the four lanes (runs/crossings.rst).

1.6 Changes to the Constraints
------------------------------

Every maximum in the partitions' constraints is kept, and so is every
minimum not listed below. The loads follow from the built top's distances,
and those that change are given below in um of wire.

=========  ===============================================  =======  =======
partition  ports                                            present  derived
=========  ===============================================  =======  =======
lane       cap_rdata                                        132      20
lane       out_delay                                        148      30
lane       out_data0, out_data1, out_valid, out_index0,     189      45
           out_index1
lane       out_locked, out_overrun, out_clamp               158      100
lane       cfg_rdata                                        250      15
lane       scan_out                                         231      120
estimator  cap0\_ and cap2\_ read and addr                  121      135
estimator  cap1\_ and cap3\_ read and addr                  121      20
estimator  set0\_ and set2\_                                138      145
estimator  set1\_ and set3\_                                138      25
estimator  est\_ outputs                                    101      120
estimator  scan_out                                         41       55
=========  ===============================================  =======  =======

The lane loads fall because lanes 0 and 2 now drive a repeater beside the
pin, and lanes 1 and 3 lie next to the east region. The present figures
assumed an unrepeated wire from lane 0 or 2 to the east region. The lane's
load then needs the same floor of 10 fF as the estimator's, which lifts
cap_rdata, out_delay and cfg_rdata from 5.8, 7.7 and 4.9 fF. The
estimator's outputs to lanes 0 and 2 reach the repeaters beside those lanes
over a longer path than planned, because the built die is 9.6% wider.

The minimums that change are given below, with the worst flat hold slack of
run 16 on those ports at either corner and in either mode. A raised minimum
lets the partition give up as much hold margin at its port, which that
slack covers in every case.

=========  ======================================  =======  =======  ==========
partition  ports                                   present  derived  flat hold
                                                   (ps)     (ps)     (ps)
=========  ======================================  =======  =======  ==========
lane       scan_in                                 20       25       87.0
lane       scan_en, scan_mode (flow mode)          20       25       .
estimator  est_start, est_abort                    15       20       26.9
estimator  cfg_nominal0, cfg_nominal1, cfg_floor   20       15       22.4
estimator  scan_in                                 5        10       7.0
estimator  scan_en, scan_mode (flow mode)          5        10       .
=========  ======================================  =======  =======  ==========

The estimator's cfg\_ inputs are the only minimum that falls. The nearest
register file bit sits 18 um from the pin, 9 um closer than planned, which
gives 15 + 0.2 x 18 = 18.6 ps, so the present 20 ps is more than the rule
guarantees. scan_en and scan_mode are constant in both signed-off modes,
so flat timing gives no slack for them. Their minimums follow scan_in,
which comes from the same south edge over the same distance.

2. Top Scan Ports
=================

The scan ports connect to the test controller outside the block, which
registers them on its side. That controller takes 30% of the period on
each side of a port, 3 ns in shift mode, so the block keeps 70% for the
wire across the die, the lane compare gates and its own port registers. At
the functional periods, which the flow times them at, the longest chain
end (lane 0's compare output) still has 609 ps for about 238 um of wire and
two gates. The budgets are given below.

======================================  =========  =====  ========  =====
ports                                   clock      func   shift     min
                                                   (ps)   (ps)      (ps)
======================================  =========  =====  ========  =====
scan_in[9:0]                            clk_core   50     3,000     0
scan_out[13:0]                          clk_core   273    3,000     0
scan_in[10], scan_out[14]               hclk       750    3,000     0
scan_en, scan_mode                      both       0      .         0
======================================  =========  =====  ========  =====

The clk_core chain inputs keep only 50 ps in func, because scan_in[0] still
reaches the lanes' falling-edge converter registers, half a cycle away.

scan_en and scan_mode are held low in func and high in shift by case
analysis. In the flow mode they are left free and get the whole cycle, so
that the flow builds their trees and repairs the shift paths.

3. Asynchronous Bounds
======================

The top's two asynchronous cases are bounded rather than cut, and each has
its hold check removed. The bounds are given below.

==========================  ===========================  =======  ========
from                        to                           func     shift
                                                         (ps)     (ps)
==========================  ===========================  =======  ========
rst_core_n                  every endpoint               909      10,000
hclk registers              clk_core registers           909      10,000
clk_core registers          hclk registers               909      10,000
==========================  ===========================  =======  ========

One core period keeps the bridge's held address, data and direction
settled before the synchronized request is seen, and brings the reset to
both synchronizers, and to the bypass muxes in shift mode, within a cycle.

4. Floorplan Basis
==================

The distances of section 1 are measured on the routed top of run 16, which
holds the partitions' abstracts of runs 12 and 13 (a lane of 98.28 um by
68.04 um and an estimator of 67.932 um by 68.04 um) in the floorplan of
*Reader Skew Aligner: Design Plan*, section 4. The figures that they rest on
are given below, in um from the die origin.

=======================  ==================================================
figure                   value
=======================  ==================================================
die                      301.0 by 150.5
channels                 9.96 (centre, vertical and east)
u_lane0, u_lane1         R0 at (2.064, 80.160) and (110.304, 80.160)
u_lane2, u_lane3         MX at (2.064, 2.160) and (110.304, 2.160)
u_estimator              R0 at (218.544, 41.184), pins facing west
skew logs                R0 at (290.592, 106.464) and (290.592, 2.160)
repeater bays            (100.386, 80.190) to (110.268, 123.120) beside
                         lane 0 and (100.386, 27.270) to (110.268, 70.200)
                         beside lane 2, 326 repeaters
centre bay, next top     (147.258, 72.090) to (171.558, 78.570)
=======================  ==================================================

The budgets are derived again when a partition's outline or pins, the
array's positions or the repeater plan change. A minimum rises only if every
position gains distance, and the maximums do not depend on distance.
