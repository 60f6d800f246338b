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
every maximum is 9,773 ps. Between two partitions the top's wire gets the
remaining 482 ps. Where the other end is the top's own logic, the top gets
682 ps for its register's clock to output and the wire.

Every partition output is held to change no earlier than 15 ps after the
mean clock arrival (an output minimum of -15 ps). A flip-flop and a BUFx4
give about 45 ps at FF, which leaves 30 ps for the port register's offset
from the mean. An input's minimum is the earliest arrival at the nearest of
its positions: 15 ps at the source plus the wire over the shortest distance,
rounded down to 5 ps. A top port as the source counts 0 ps instead of
15 ps. Two exceptions apply. The capture buffer's read port needs 70 ps,
because fakeram7_64x28 holds its address for 50 ps, which becomes 55 ps
under the 10% derate of its typical-only view, plus 8 ps of hold
uncertainty and 7 ps for the SRAM's clock arriving after the mean. The top
adds delay on the cap\_ crossings that fall short of it, so that the one
lane abstract serves all four positions. The partitions' core_rst_n comes
from the last stage of the top's reset pipeline, whose place is not fixed,
so it assumes only 20 ps.

The wire figures used for each crossing are listed below.

=======================  =======  ==========================================
figure                   value    basis
=======================  =======  ==========================================
wire delay at SS         1.0      ps/um, BUFx4 (RVT) every 100 um on the
                                  platform's signal wire RC, 0.95 measured
wire delay at FF         0.2      ps/um, a lower bound for hold
clock to output at SS    63       ps, DFFHQNx1, for top registers as sources
=======================  =======  ==========================================

Distances are measured on the placed top, from the partition pin to the
first cell at the other end that is not a buffer. The short distance sets
the minimum and the long one is checked against the maximum. The longest
crossing to the top's logic, seq\_ to lane 2, needs 63 + 257 = 320 ps of
its 682 ps, and the longest between partitions, out_delay of lane 0 to the
estimator, needs 148 ps of 482 ps. The budgets therefore leave the top a
wide setup margin, and hold sets their minimums.

The channels hold no cells, so a partition output must drive the whole wire
to its farthest user without a repeater. Each partition output is therefore
loaded with 2 fF of pins plus 0.19 fF/um (the platform's M4 capacitance)
over the longer distance of its row in the tables below, and the partition
sizes its own port driver for that load. A lane's out_data0 at 189 um, for
example, is loaded with 38 fF.

1.2 Lane
--------

The budgets of the lane's port groups are given below. One abstract serves
u_lane0 to u_lane3, so the distance is given for the nearest and the
farthest position.

=====================================  ===  =============================  =========  =====  =====
ports                                  dir  other end                      distance   max    min
                                                                           (um)       (ps)   (ps)
=====================================  ===  =============================  =========  =====  =====
adc_sample                             in   top port adc_laneN             8, 114     682    0
seq_capture, seq_acquire               in   read-gate sequencer            135, 257   682    40
core_rst_n                             in   reset pipeline                 155, 265   682    20
cap_read, cap_addr                     in   estimator cap\ *N*\ _          12, 121    682    70
cap_rdata                              out  estimator cap\ *N*\ _rdata     10, 132    682    -15
set_load, set_delta                    in   estimator set\ *N*\ _          14, 138    682    15
out_delay                              out  estimator dly\ *N*\ _delay     12, 148    682    -15
out_data0, out_data1, out_valid,       out  packer FIFOs                   25, 189    682    -15
out_index0, out_index1
out_locked, out_overrun, out_clamp     out  status and error logic         22, 158    682    -15
cfg\_ inputs                           in   configuration bus and          14, 221    682    15
                                            register file
cfg_rdata                              out  configuration bus              14, 250    682    -15
scan_in                                in   top port scan_in[3:0]          119, 230   682    20
scan_out                               out  top port and lane compare      111, 231   682    -15
scan_en, scan_mode                     in   top ports                      119, 230   350    20
=====================================  ===  =============================  =========  =====  =====

scan_en and scan_mode are held by case analysis in func and shift and are
timed only in the flow mode, which only the flow uses. There their setup
check is moved to the eleventh core edge, since they change only while
shifting at 10 ns, and their hold check stays at the launch edge, so that
the flow still repairs hold on the shift paths. The multicycle path has no
effect on any signed-off figure, because both signed-off modes hold the two
ports constant.

1.3 Estimator
-------------

The budgets of the estimator's port groups are given below. Its ports are
separate for each lane, so each group has the distance to its own lane.

=====================================  ===  =============================  =========  =====  =====
ports                                  dir  other end                      distance   max    min
                                                                           (um)       (ps)   (ps)
=====================================  ===  =============================  =========  =====  =====
cap0_rdata, dly0_delay                 in   u_lane0                        122, 148   682    35
cap1_rdata, dly1_delay                 in   u_lane1                        10, 35     682    15
cap2_rdata, dly2_delay                 in   u_lane2                        119, 125   682    35
cap3_rdata, dly3_delay                 in   u_lane3                        12, 15     682    15
cap0\_ to cap3\_ read and addr         out  lane capture buffers           12, 121    682    -15
set0\_ to set3\_                       out  lane settings                  14, 138    682    -15
est_start, est_abort                   in   read-gate sequencers           21, 30     682    15
est_busy, est_loaded, est_log_valid,   out  sequencers and log control     23, 101    682    -15
est_log_data
cfg_nominal0, cfg_nominal1, cfg_floor  in   register file                  27, 48     682    20
core_rst_n                             in   reset pipeline                 74         682    20
scan_in                                in   top port scan_in[7:4]          39         682    5
scan_out                               out  top port scan_out[11:8]        41         682    -15
scan_en, scan_mode                     in   top ports                      39         150    5
=====================================  ===  =============================  =========  =====  =====

The cap\ *N*\ _read and cap\ *N*\ _addr crossings to lanes 1 and 3 reach
the lane after about 45 + 0.2 x 13 = 48 ps at FF, which is 22 ps short of
the lane's 70 ps. Those to lanes 0 and 2 reach about 69 ps. The top's hold
repair closes both against the lane abstract's own hold arcs.

2. Top Scan Ports
=================

The scan ports connect to the test controller outside the block, which
registers them on its side. That controller takes 30% of the period on
each side of a port, 3 ns in shift mode, so the block keeps 70% for the
wire across the die, the lane compare gates and its own port registers. At
the functional periods, which the flow times them at, the longest chain
end (lane 0's compare output) still has 609 ps for about 231 um of wire and
two gates. The budgets are given below.

======================================  =========  =====  ========  =====
ports                                   clock      func   shift     min
                                                   (ps)   (ps)      (ps)
======================================  =========  =====  ========  =====
scan_in[9:0], scan_out[13:0]            clk_core   273    3,000     0
scan_in[10], scan_out[14]               hclk       750    3,000     0
scan_en, scan_mode                      both       0      .         0
======================================  =========  =====  ========  =====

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

The distances of section 1 rest on the floorplan of *Reader Skew Aligner:
Design Plan*, section 4, as built by the top's floorplan scripts with the
planned partition outlines. Those outlines follow the partitions' outline
rule at the planned areas, a lane of 90.72 um by 61.56 um and an estimator
of 56.00 um by 74.52 um, so every distance is an estimate until the
partitions' abstracts replace them. The figures that the distances rest on
are given below.

=======================  ==================================================
figure                   value
=======================  ==================================================
die                      274.54 um by 137.27 um
channels                 9.96 um (centre), 9.98 um (between columns and
                         east of the array)
u_lane0, u_lane1         R0 at (2.064, 73.680) and (102.768, 73.680)
u_lane2, u_lane3         MX at (2.064, 2.160) and (102.768, 2.160)
u_estimator              R0 at (203.472, 31.440), pins facing west
skew logs                R0 at (264.144, 93.264) and (264.144, 2.160)
=======================  ==================================================

The budgets are derived again from the abstracts' pins and the placed top
when the partitions are hardened. A minimum rises only if every position
gains distance, and the maximums do not depend on distance.
