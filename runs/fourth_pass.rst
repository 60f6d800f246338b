.. ===========================================================================
.. fourth_pass.rst : ADC capture on the falling edge, centre repeater bay, ECO
.. ===========================================================================

=================================================
Run Record: Fourth Pass at Every Level
=================================================

1. Runs
=======

Runs 17 (lane), 18 (estimator) and 19 (top) were one `make signoff` with
--record from a clone at commit 98306f0. Later commits were pulled into that
clone while it ran: the top's SDC and configuration, the top bench and the
ECO stage. The run is therefore not one build of one commit, and its
figures are not the closure's. The machine's session ended before the lane's
ECO had been run again and before the top's drc and mutants checks had
ended, so the run left no records of its own. The figures below were read
from its sign-off reports while it ran.

The pass brought the changes that the closure keeps: the lanes take the
converter pair on the falling edge, the centre channel has a repeater bay,
the port register balance has pads at the leaves, the flat timing checks
the slew at the partitions' input pins and the scan_en switch, and a
scripted ECO stage repairs each routed database from its own extraction.

2. Figures
==========

=====================================  ==========================================================
level                                  outcome
=====================================  ==========================================================
tsa_estimator (run 18)                 SIGNOFF PASS: setup +17.9 ps at SS, hold +11.5 ps at FF,
                                       IR drop 0.217%, 4.43 mW, 20,931 placed cells, 63.5% final
                                       utilization; the ECO stage found nothing to repair
tsa_lane (run 17)                      not passed: functional setup -4.6 ps at SS into
                                       scan_out[2], the chain's output; the ECO's threshold swap
                                       (BUFx2 from L to SL) gave +12.6 ps but left two nets open,
                                       since the two flavours differ in pin shapes
tsa_top (run 19, on run 17's views)    setup +119.4 ps and hold +5.9 ps after the ECO; routing,
                                       LVS, IR, clocks, gatesim, bench, coverage, equivalence and
                                       crossings passed; electrical failed on one pin
                                       (place1190/A at 328.4 ps at SS, against 105 pins and
                                       646.5 ps in run 16); sdc failed on the converter ports in
                                       shift mode; drc and mutants had not ended
=====================================  ==========================================================

3. What Followed
================

- The ECO routes every new, resized or moved cell again, a threshold swap
  too (commit 2fec147).
- The lane's flow repairs setup with 10 ps to spare, and the top buffers
  to 10% under the slew and capacitance limits, so that the flow's
  estimates leave margin for sign-off's extraction (commit 706763b).
- In shift mode the converter ports count from the mean arrival, as every
  port in that mode does, since only the locked limits may give a port
  pin timing (commit b27ee9a). The functional mode keeps pin timing.

The closure runs of runs/closure.rst rebuilt every level from a clean
checkout with these changes.
