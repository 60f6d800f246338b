.. ===========================================================================
.. routed_partitions.rst : lane and estimator routed and signed off
.. ===========================================================================

=================================================
Run Record: Routed Partitions
=================================================

1. Runs
=======

Both partitions were rebuilt from synthesis and taken to GDS with the flow
of commit e86252e (runs 6 and 7), and `signoff run` was run on each with
--record. Three changes went into these builds. The lane's delay port
carries its 10 bits only, so the two constant bits that crossed the top
without a timing arc are gone. The lane's core is sized at the plan's 0.67
aspect instead of square. Every partition output is loaded with the top's
wire to its farthest user (2 fF plus 0.19 fF/um, at least 10 fF), because
the top's channels hold no repeaters and the first top placement had found
slew violations on lane outputs driven by 2x buffers.

The estimator's sign-off run gave SIGNOFF PASS: 26 checks passed and the
rest do not apply. The lane's run passed every check except three, which
stand in signoff/pending (section 3).

2. Figures
==========

The main figures of the two sign-off runs are listed below. Slack is
sign-off's own, with extracted parasitics, 5% OCV and 27 ps setup
uncertainty.

==============================  =====================  =====================
figure                          tsa_lane (run 6)       tsa_estimator (run 7)
==============================  =====================  =====================
die                             98.496 x 68.040 um     67.932 x 68.040 um
utilization, final              62.2%                  63.6%
placed cells                    28,573                 20,946
setup slack, func, SS           +8.2 ps                +19.8 ps
hold slack, func, FF            +12.6 ps               +13.6 ps
setup and hold, shift           as func                as func
clock latency, SS               194 ps                 203 ps
clock skew, SS                  40 ps                  16 ps
port register skew              14.7 ps                6.8 ps
workload power                  13.8 mW                4.42 mW
static IR drop                  2.50% (limit 1.0%)     0.20% (limit 1.0%)
router and DRC violations       0 and 0                0 and 0
line and branch coverage        100% and 100%          100% and 100%
mutants, general and control    96.7% and 95%          100% and 95%
==============================  =====================  =====================

The lane's detailed routing needed five passes (9,412, 1,097, 751, 16 and
0 violations) and 50 minutes on 8 threads. Global routing had put 55% of M2
in use against 2% of M5 and M6, so most of the work was pin access on M2.
The estimator routed clean in three passes. The estimator's tree was padded
to the lane's latency (203 against 194 ps).

The coverage and mutants figures include each partition's unit testbench,
which runs as an extra bench of its sign-off configuration next to the
top-level bench. With the top-level bench alone the lane's draw caught 15 of
30 mutants.

3. Open at the Lane
===================

The lane's three open checks are given below with their causes.

==========  ================================================================
check       cause
==========  ================================================================
ir          2.43% on VDD and 2.50% on VSS, at the capture buffer in the
            south-east corner. The SRAM's 2 mW enters only where the core's
            M5 straps (5.4 um pitch) cross its M4 supply pins. The average
            drop is 0.05%. A denser M5 grid over the buffer is the fix.
structure   cfg_acquire[11:0] is a lane input that the lane never reads,
            since ACQUIRE is used by the sequencers only.
rtl         u_phase.base[8:0] and u_interpolator.tree_rows0/1[1:0] hold
            constants after their first load, and synthesis replaced them
            by constants. From a random start the RTL's copies differ, so 16
            registers are unmatched or undecided. The RTL is to store only
            the bits that vary.
==========  ================================================================

All three need a lane rebuild, which was left for the next pass so that the
top could be built on these views.

4. Not Checked
==============

The partitions were judged on their own budgets. Their crossings are judged
by the flat timing script once the top is routed. The lane's shift-mode
setup at scan_out[0] read -3.6 ps in an OpenSTA session of the lane alone
with its own SDC, while sign-off's shift-mode slack is +8.2 ps. The two
differ in the port drivers and loads they apply, and the difference was not
traced.
