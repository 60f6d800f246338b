.. ===========================================================================
.. second_pass.rst : lane rebuild and balanced top clock
.. ===========================================================================

=================================================
Run Record: Second Pass at Every Level
=================================================

1. Runs
=======

Every level was built again from synthesis to GDS with the flow of commit
926176a, and `signoff run` was run on each with --record (runs 9 to 11).
Each level ran while another was routing, so the machine's 15 cores carried
up to 20 threads and the run times below are long.

The lane (run 9) took the RTL fixes of its three open checks: the unread
cfg_acquire port is gone, and the phase unit and the interpolator store only
the register bits that vary. Its capture buffer got M5 straps of its own at
1.08 um, and global routing spreads its wire over more layers. The
estimator (run 10) was rebuilt on the new lane's clock latency. The top
(run 11) got the balanced clock distribution of review finding T1 on the
final views of runs 9 and 10.

2. Lane
=======

The lane's sign-off is OPEN on one check. Its rtl and structure checks pass
now, and the static drop at the capture buffer fell from 2.50% to 1.0094%
on VDD (0.79% on VSS), against the limit of 1%.

::

    OPEN  ir    fail drop/VDD: 1.0094 % (at most 1), 7.07 mV at
                u_capture.u_ram.u_ram (89.885, 4.224)

The buffer lies between the VDD M6 straps at y 1.6 and 8.1 um, so its middle
rails are fed over 3 um of 0.12 um wide M5. Wider M5 straps over the buffer
are the fix at the next lane rebuild.

With the global-route adjustments (M2 0.65, M3 0.5, M4 0.4, M5 and M6 0.1),
global routing put 70% of the smaller M2 capacity in use and 7% and 14% of
M5 and M6, against 55% and 2% before. Detailed routing needed seven passes
(3,841, 511, 267, 2, 1, 1 and 0 violations) and 74 minutes, shared with the
estimator's and the top's runs, so its run time is not comparable with run
6's 50 minutes.

3. Top Clock
============

The trunk runs from the root at the west mouth to a clock island of 16 rows
where the centre and vertical channels cross. Buffers there start the lanes'
branch, the estimator's branch and the top's tap. After the tree is built,
a trial global route gives each branch's register arrival at SS, and buffers
go ahead of the early branches. The flow's log shows the balance:

::

    Clock balance 0: lanes 307.1 estimator 337.3 tap 406.4
    Clock balance 5: lanes 407.1 estimator 414.6 tap 399.9
    Clock balance: pads lanes 4 estimator 3 tap 0

Global routing then found 636 hold misses of up to 55 ps (with the 15 ps
margin), which 820 buffers repaired, where run 8 had found 858 misses of up
to 145 ps. Detailed routing reached no violation in five passes and 25
minutes (64 passes in run 8), with the trunk at the default width.

The arrivals on the routed top with extracted parasitics, from OpenSTA with
one corner loaded, are listed below. The partitions' register latency is
that of their views (lane 172.7 and 102.4 ps, estimator 199.2 and 115.9 ps
at SS and FF).

==============================  =============  =============
clock pin                       SS (ps)        FF (ps)
==============================  =============  =============
lanes 0 and 2                   208.5          134.6
lanes 1 and 3                   220.3          146.1
estimator                       196.8          137.2
top's registers, mean           349.8          237.8
==============================  =============  =============

The top's registers are now clocked about 40 ps before the lanes' at SS
(the mean includes the hclk registers), where run 8 had them about 150 ps
after. The routed tree below the tap came out faster than the trial route
had estimated it, so the balance is off by that much, and the hold repair
covers it.

4. Figures
==========

The main figures of the three sign-off runs are listed below. Slack is
sign-off's own, with extracted parasitics and 5% OCV.

==============================  =================  =================  ==================
figure                          tsa_lane (run 9)   tsa_estimator      tsa_top (run 11)
                                                   (run 10)
==============================  =================  =================  ==================
verdict                         OPEN (ir)          PASS               OPEN (slack,
                                                                      electrical, levels)
setup slack, func, SS           +12.8 ps           +17.9 ps           +116.8 ps, outputs
                                                                      -112.3 ps
hold slack, func, FF            +12.2 ps           +12.8 ps           +3.7 ps
clock latency, SS               195.7 ps           204.2 ps           345.8 ps
port register skew, SS          14.7 ps            6.7 ps             22.9 ps
workload power                  13.8 mW            4.41 mW            76.9 mW, all levels
static IR drop                  1.0094%            0.20%              1.65%
router and DRC violations       0 and 0            0 and 0            0 and 0
==============================  =================  =================  ==================

5. Own Checks
=============

Flat timing of both levels (make flat) meets hold in every mode and corner
(+30.5 ps at SS, +3.6 ps at FF, against -155.6 and -122.3 ps in run 8). One
setup path fails, the lane 2 chain output into the top's scan_out[4] port in
the functional mode at SS (-17.6 ps). The crossing table lists 21 failures:
that path, cfg_slice[0] of each lane, which no lane reads, and the
estimator's est_busy, which the top does not read.

Every scan chain of every level shifts, with the lane compare (make scan).

6. Open
=======

The top's open checks are given below with their causes.

==========  ================================================================
check       cause
==========  ================================================================
slack       Output setup at three scan ports in the functional mode, worst
            -112.3 ps at scan_out[4]. The partitions' chain outputs reach
            the south-edge ports on unbuffered wire and meet the 273 ps
            budget that the functional mode gives every port.
electrical  77 pins over the 320 ps slew limit at SS. The channels hold no
            repeaters, so the cfg\_ broadcast, scan_en and scan_in reach
            lanes 0 and 2, and the lanes' outputs reach the packers, from
            one driver over up to 200 um. OpenSTA reads up to 990 ps at the
            lanes' own input pins, which sign-off does not count.
levels      The lane's verdict is OPEN (ir).
==========  ================================================================

The top check, run on the final database with the partitions' views
written from their final databases, fails on two items. The centre
channel's west mouth holds 15 repair buffers of global routing on the long
nets to lanes 0 and 2, where only port and clock buffers are planned. Its
IR share fails on the lane's open ir check. Its ADC register skew across
the lanes passes at 5.7 ps. A first reading of 2.4 to 3.4 ns for that skew
came from a run of the check without ABSTRACT_SOURCE=6_final, which rebuilt
the partitions' views from their placed databases, whose clock pins carry
no tree; with the final views restored the check gives the figures above.

7. Not Checked
==============

The partitions' register latency in their views is taken with an ideal
clock edge at the pin, while the top's island drives the pins with a real
slope, so the balance leans a few picoseconds toward early lanes. The
global-route adjustments' effect on the lane's routing time was not judged,
since the machine was shared during the run.
