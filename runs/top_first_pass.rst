.. ===========================================================================
.. top_first_pass.rst : top routed on the partitions' final views
.. ===========================================================================

=================================================
Run Record: Top Routed on Final Partition Views
=================================================

1. Run
======

The top was built from synthesis to GDS (run 8) on the views that the
partitions' routed databases gave in runs 6 and 7, each Liberty view
written in a session of its own corner. Four lanes and the estimator were
placed as planned in a 301.54 x 150.77 um die, with channels of 9.96 to
9.98 um. Global routing had no overflow. Detailed routing needed 64
passes to reach no violation, because 9 M5 "rect only" shapes, where the
double-width clock trunk meets the lanes' clock pins, stayed from the
eighth pass to the sixtieth. The final report and the GDS merge were run
with the M8 and M9 resistance hook and the partitions' GDS given on the
command line, before both were committed in the top's configuration
(commit d2ada0c), because the stock final report stopped at PSM-0021 and
the merge found no cell for the partitions.

A sign-off run of the top left out drc, gatesim, bench, coverage and
mutants, to fit the session. CI runs the last three on every landing.

2. Clock
========

The trunk is one wire from the root buffer at the centre channel's west
mouth to the top's tap north of the estimator, routed at double width.
With extracted parasitics at FF it reaches lane 3's clock pin after 127
ps with a 424 ps slew, and the tap after 159 ps. The top's own tree then
adds five buffer levels (about 240 ps at FF), so its registers are clocked
about 150 ps after the partitions' registers. The lines below are from the
flow's final report.

::

    155.98 ^ u_lane3/clk_core (tsa_lane)
    416.06 v u_lane3/out_index0[2] (tsa_lane)
    192.53 ^ clk_core_top_tap/A (BUFx12_ASAP7_75t_L)
    515.18 ^ u_packer1.second_index0_q[2]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    -110.21   slack (VIOLATED)

At the clock tree step the placement estimate (single-width M5) made the
trunk three times as slow again, and hold repair there needed 1,667
buffers before it stopped at RSZ-0060. Hold repair at global routing then
added about ten buffers a minute against 858 misses, so it is left out of
the flow until the tree is balanced.

3. Figures
==========

The figures below are sign-off's, with extracted parasitics, and those of
the project's own scripts on the same databases.

==============================  ==================================================
figure                          value
==============================  ==================================================
setup slack, func, SS           -30.6 ps, 2 endpoints (scan_in[0] into u_lane0)
hold slack, func, SS and FF     -110.2 ps (114 endpoints) and -98.2 ps (281)
flat timing, func, SS           setup -14.5 ps (8 endpoints), hold -155.6 ps (120)
flat timing, func, FF           hold -122.3 ps (312 endpoints)
slew                            89 pins over 320 ps at SS, the trunk among them
static IR drop                  1.25% (top's limit 2.0%), 76.8 mW for all levels
lvs                             pass
routing, power, rtl, equiv      pass
clocks, sdc, constrained        pass
scan shift simulation           every chain of all levels and the lane compare pass
==============================  ==================================================

The crossing table (make flat, build/flat/crossings.rst) gives every
partition pin's flat slack beside its two budgets. Its worst rows are the
lane outputs into the top (out_index, out_data, about -150 ps of hold), the
capture buffer reads of lanes 0 and 2 into the estimator (-48 ps of hold at
FF), and the unread lane ports cfg_acquire and cfg_slice[0], which have no
timing.

4. Fixes for the Next Pass
==========================

The next pass needs these changes, in order of effect.

#. A balanced clock distribution: a buffer at the crossing of the centre
   and vertical channels that feeds the four lanes at equal wire length,
   and the top's tap taken so that its registers sit at the partitions'
   register latency, with a shallower tree (larger clusters, BUFx16).
#. The trunk's rule kept at the default width on M5, which spares the
   router 50 passes at the lanes' clock pins.
#. Hold repair at global routing once the tree is balanced.
#. [[crossing]] entries for the AHB bridge and the reset synchronizers,
   and [[allow]] entries for the AHB inputs that an AHB-Lite slave does
   not use.
#. Port buffers on scan_in[10:8].
