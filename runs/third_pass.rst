.. ===========================================================================
.. third_pass.rst : lane grid fix, gated scan outputs, repeater bays
.. ===========================================================================

=================================================
Run Record: Third Pass at Every Level
=================================================

1. Runs
=======

Every level was built again from synthesis to GDS, and `signoff run` was run
on each with --record. The lane and the estimator (runs 12 and 13) used the
flow of commit e8c95c6, and the top (run 16) that of commit fa61265, on the
final views of runs 12 and 13. Runs 14 and 15 were top runs that were
stopped, and section 4 gives their causes.

The lane's capture buffer got M5 straps at 0.54 um. The top's scan outputs
are gated by scan_mode, and the channels beside lanes 0 and 2 got repeater
bays. The levels ran one after another or two side by side within 15
threads.

2. Lane
=======

The capture buffer's M5 straps stand at 0.54 um instead of 1.08 um, with
the same width and spacing. Its M4 rails now meet twice as many M5 straps
between the VDD M6 straps at y 1.6 and 8.1 um, where run 9 found its worst
drop. The lane's sign-off gives SIGNOFF PASS. Its routed picture is
runs/pictures/tsa_lane_routed.png.

::

    PASS  ir           2 of 2 items passed, 614 s
    drop/VDD: 0.65943 % (at most 1), 4.62 mV at u_capture.u_ram.u_ram (89.885, 4.224)
    drop/VSS: 0.58729 % (at most 1), 4.11 mV at place1954 (96.66, 23.22)
    SIGNOFF PASS tsa_lane: 27 passed

The static drop before and after is given below.

==========  =================  =================
rail        run 9 (1.08 um)    run 12 (0.54 um)
==========  =================  =================
VDD         1.0094%            0.659%
VSS         0.79%              0.587%
==========  =================  =================

The estimator (run 13) was rebuilt on the lane's clock latency (172.8 ps at
SS in the lane's view, as in run 9) and gives SIGNOFF PASS with the figures
of run 10.

3. Scan Outputs
===============

Run 11 timed the lane 2 compare path into scan_out[4] in the functional
mode and missed the scan ports' budget by 112 ps. Every scan_out bit now
passes an AND gate with scan_mode, in the RTL for the partitions' chains
and the lane compare, and after stitching for the top's own chains, so the
ports are low in functional use and carry no functional path. The top bench
fails when a scan_out bit is not low while scan_mode is low, and the
register bench reads the chains with scan_mode high. The scan shift
simulation traces a chain through such a gate when its other input comes
from scan_mode alone. On a copy of the top's netlist whose scan_out[12]
gate takes scan_en instead, it fails:

::

    tsa_top  clk_core chain 0  clk_core  0  FAIL: starts at scan_out_12_gate
             (AND2x2_ASAP7_75t_L), not gated by scan_mode alone
    SCAN FAIL

The crossing table lists the pins that carry no timed path by design with
their reasons (the functional scan_out pins, the lanes' unread
cfg_slice[0] and the estimator's est_busy) and fails on any other pin
without timing and on a listed entry that no pin matches. It was seen to
fail on two copies of the flat results, one with a timed lane 0 cfg_slice
bit marked untimed and one with est_busy given timing:

::

    FAIL func slow: u_lane0/cfg_slice has no timing (untimed)
    FAIL all: u_estimator/est_busy[[]* is listed as without timing but no such pin lacks it

4. Repeater Bays
================

Run 11 had 77 pins over the 320 ps slew limit, on nets that cross the empty
channels between lanes 0 and 2 and the east region. Two bays in the
vertical channel beside those lanes now hold a repeater for each such net
(163 per lane). A lane output drives a BUFx6f in the bay, which drives the
rest of the net, and each lane input is driven by a BUFx4f of its own.

Two top runs were stopped before run 16. Run 14 reached global routing
with the bays as regions without groups. The legalizer had then filled
free bay sites with repair buffers and five packer input registers, whose
leaves stretched the top's tree over the whole die. The tap branch reached
537 ps at SS and hold repair stalled at -131 ps. Each bay is now an
exclusive region with an empty group, as the clock island is, and its
repeaters join the region fixed, each with its own width free beside it
for sizing. The tap branch came to 393 ps. Run 15 was routed, but
sign-off's macros and lvs checks found the planned 90.72 x 61.56 um lane
in its database. The top had been synthesized while only the planned views
existed, and the synthesized database holds the LEF masters, which later
stages never read again. The views now enter at synthesis.

The trunk buffers also step past taps and end caps, since the top's tap at
the centroid of its registers had landed on a row's end cap (DPL-0033).

In run 16 the lanes' own input pins are driven from the bays, but the long
runs remain between the bays and the east region. Sign-off counts 105 pins
over the limit at SS:

::

    fail slew/func/SS: 105 pins over; worst u_packer1.first_index1_q[1]$_DFF_P_/D
         0.6465 ns (at most 0.32), _07339_/B 0.6392 ns (at most 0.32)

===================================  ============  ============
pins over 320 ps at SS               run 11        run 16
===================================  ============  ============
inputs of bay repeaters              .             68
packer registers                     .             8
repair buffers and other top cells   .             29
all                                  77            105
worst                                682 ps        646.5 ps
===================================  ============  ============

In run 16 such a net is driven by one repair buffer, a BUFx16f at the east
region's west edge, which feeds the bays of both lanes over 110 to 200 um
of wire (wire1420 at x 219.9 um feeds the cfg_gain_p[3] repeaters at y 34.6
and 115.6 um, both at x 103 um). The
channels have no rows between the east region and the bays, so the
resizer's own buffers land at either end. A repeater midway along the
centre channel, which would halve every run, is the fix for the next pass.

The routed top of run 16 is shown below, first with its supply mesh, then
with cells alone, where the bays, the clock island and the west mouth show
as the cell columns in the channels.

.. image:: pictures/tsa_top_routed.png

.. image:: pictures/tsa_top_routed_cells.png

5. Figures
==========

The main figures of the three sign-off runs are listed below. Slack is
sign-off's own, with extracted parasitics and 5% OCV.

==============================  =================  =================  ==================
figure                          tsa_lane (run 12)  tsa_estimator      tsa_top (run 16)
                                                   (run 13)
==============================  =================  =================  ==================
verdict                         PASS               PASS               OPEN (electrical)
setup slack, func, SS           +12.4 ps           +17.9 ps           +133.1 ps
hold slack, func, FF            +11.7 ps           +12.8 ps           +7.8 ps
clock latency, SS               195.9 ps           204.2 ps           331.2 ps
port register skew, SS          14.4 ps            6.7 ps             30.8 ps
workload power                  13.8 mW            4.41 mW            77.2 mW, all levels
static IR drop                  0.659%             0.20%              1.27%
router and DRC violations       0 and 0            0 and 0            0 and 0
==============================  =================  =================  ==================

The top's sign-off run also failed slack and levels, only because their
pending rows had nothing left to excuse. With those rows removed, a run of
those checks alone gives the verdicts of section 7.

The clock balance of run 16 at SS, from the trial global route after the
tree, is given below.

::

    Clock balance 0: lanes 307.2 estimator 337.3 tap 409.1
    Clock balance 5: lanes 407.3 estimator 414.6 tap 402.5
    Clock balance: pads lanes 4 estimator 3 tap 0

Global routing found 683 hold misses, which 966 buffers repaired.
Detailed routing reached no violation in four passes.

6. Own Checks
=============

Flat timing of both levels (make flat) passes in every mode and corner:
functional setup +24.3 ps at SS, hold +25.8 ps at SS and +3.9 ps at FF. The
crossing table has no failure over 175 partition ports (runs/crossings.rst).
Every scan chain of every level shifts, with the lane compare (make scan).

The top check passes 15 of 16 items. Its IR shares are 1.933% on VDD and
1.741% on VSS (limit 3%), its port register skews at most 10.8 ps, and the
channels 9.96 um. Channel contents fails, with five repair buffers of global
routing in the centre channel's west mouth on long nets from the east
region, where run 11 had 15. On a copy of the database with a register
moved into the north bay the check counts it:

::

    FAIL channel_contents  ... 326 repeaters and 1 other cells in 2 bays

7. Open
=======

The open items are listed below.

====================  ==========================================================
item                  cause
====================  ==========================================================
tsa_top electrical    105 pins over 320 ps of slew at SS, on the runs between
                      the bays of lanes 0 and 2 and the east region (section 4).
check_top             Five repair buffers in the centre channel's west mouth,
                      on long nets from the east region.
====================  ==========================================================

8. Not Checked
==============

The partitions' register latency in their views is still taken with an
ideal clock edge at the pin. The effect of the repeaters on the lanes' own
input slew was not read separately, since sign-off does not count pins of
the hardened blocks. Survivor 98 of the top's mutants (the reset value of
the packer's clear_q inverted) survives the top bench and the packer's new
reset bench. The packer's first valid registers are reset as well, so no
cell reaches the FIFOs in the cycle that the mutant leaves unclear. A
bounded equivalence check over 14 cycles found no difference, and the full
proof did not finish, so the mutant is believed equivalent but not proved.
