.. ===========================================================================
.. release_1_4.rst : runs 52 and 53, the bridge mend and the top built again
.. ===========================================================================

======================================
Reader Skew Aligner: Release 1.4 Runs
======================================

Release 1.4 mends three faults of the AHB slave, the bridge and the reset
control, which releases 1.1, 1.2 and 1.3 all carry. The mend adds flip-flops
to the top's own logic, so the top was built again from the RTL, which now
holds release 1.2's registers as well, and was given its spares by the same
stage as release 1.3. The partitions are those of release 1.3, built again
from the same sources and signed off on their release 1.3 configurations.
Run 52 is that build, made with the make targets of commit 9e3a765 and the
RTL of commit 282ac33 in a build folder that started empty. Run 53 repaired
the top's port register skew on run 52's routed database and signed off
the result.

1. Faults and Mend
==================

Three faults were found with directed tests at the top's ports, and each
breaks a rule of *Ports and Registers*, section 2.

- A write answered with ERROR could still take effect. The slave raised a
  request at the hclk edge at which its registered core-down flag was still
  low although rst_core_n had already fallen. After a short core reset the
  core domain left reset, saw the request low, armed, and then served the
  request that the slave was answering with ERROR. With hclk at 100 MHz an
  isolated write was exposed; at 400 MHz a write waiting for the previous
  handshake.
- A core reset with clk_core stopped hung the bus. The hclk flag was
  released two hclk edges after rst_core_n rose, whatever the core domain
  had done, so the slave accepted a transfer, and the core domain, resetting
  once clk_core ran, then ignored the request that was already high.
- A write waiting in its data phase for the previous handshake was lost at
  hresetn, because only the slave's state machine, which hresetn resets,
  could start it.

The mend has three parts. The hclk flag is now a synchronizer of the core
side's open flag (u_core_open), which the clk_core reset synchronizer
clears at once, so the slave answers ERROR until the core domain has left
reset, with clk_core stopped as well. The core side opens only after the
hclk side has reported the reset as taken with its request low
(reset_seen, through a new tsa_sync), and arms only while open, so a
request raised as the reset began is seen low before it can be served. A
transfer that meets a running handshake goes into a one-entry queue in the
bridge at its first data-phase edge, with its write data, and hresetn does
not reset the queue. The first transfer served after a core reset moves
from the fourth hclk edge after rst_core_n rises to the fourth hclk edge
after the core side opens, which is the fifth clk_core edge after the rise
at the earliest. The queue has one entry, so a transfer accepted after
hresetn that waits behind a queued one is dropped by a second hresetn
(*Top Level*, section 3).

2. Tests
========

The top bench has one test for each fault, and three of its checks moved to
the new bound. Each was run on the RTL before the mend (commit ba411b8) and
failed, and passes on the mend.

=====================  ==========================================  ================================================
test                   stimulus                                    first failure before the mend
=====================  ==========================================  ================================================
core_reset_error       80 and 300 ps rst_core_n pulses in 20 ps    write of 0x880 to RATE answered ERROR took
                       steps after H+1 and H+2 of a queued RATE    effect (80 ps pulse 10 ps after H+1)
                       write at 400 MHz, five phases; across the
                       cycle after an isolated ACQUIRE write at
                       100 MHz, two phases
core_reset_stopped     power-up with clk_core not started, then a  AHB transfer to 0x014 hung for 201 hclk cycles
                       LOOP write; 5 ns and 100 ps pulses with
                       clk_core stopped and a read waiting
ahb_reset_queued       ACQUIRE then RATE = 0x808, hresetn for two  RATE written behind ACQUIRE, hresetn from H+1:
                       cycles from each wait state, 400 MHz and    reads 0x00000000, expected 0x00000808
                       1.1 GHz hclk, three phases
core_reset, last_entry first transfer served after a core reset    transfer sampled at hclk edge 2 after the core
                       at every hclk edge                          domain left reset was served
first_access (unit)    the same, five clk_core phases              core flag still up at edge 4
=====================  ==========================================  ================================================

Before the mend, core_reset_error failed in 74 of the 640 trials of the
queued write, at three of the five phases, and in 1,518 of the 2,000 trials
of the isolated write; ahb_reset_queued failed for hresetn from H+1 at 400
MHz and from H+1 to H+3 with both clocks at 1.1 GHz. On the mend, sign-off's
bench passed 16 of 16 items with 98.7% line and 97.8% branch coverage, and
the unit benches passed with every corrupted reference caught.

The tests leave these gaps. The queued write's pulse sweep covers the 640
ps after H+1 and H+2 only, and two of the five phases never met the fault
before the mend. The isolated write runs at 100 MHz and two phases only.
core_reset_stopped bounds a hang at 200 hclk cycles. The case that the
queue does not cover, a second hresetn behind a queued transfer, is not
tested. The top bench takes about 17.5 s of processor time instead of 6.5
s.

Sign-off's mutant check on the mended top (commit 546240b) passed, with
one survivor in the new logic: the bridge's queue registers loaded in every
hclk cycle (mutant 25, the condition of the queue's load stuck at 1). It
differs only when the master presents something new while a transfer
sampled before hresetn still waits in the queue. A read sampled at the first
edge after a two-cycle hresetn comes one edge after the queued write has
been launched at these clocks, so it cannot reach the queue. Commit 2a6a51e
therefore has the master drive new write data from the first edge with
hresetn low and read ACQUIRE right after hresetn. On a copy of the RTL with
that one edit the test failed in seven trials (at hclk 0.909 ns: RATE reads
0x7f7, expected 0x808), and it passes on the RTL, where the top bench
passed all 12 runs with 98.7% line and 98.0% branch coverage.

Sign-off on run 52's top (section 4) still left mutant 25 as a survivor in
the logic of the queue's held address alone. With both clocks running at
the bench's settings, the queued write is launched at H+2 (hclk 400 MHz) or
H+4 (hclk at the clk_core frequency), before or just after the next address
phase is sampled, so a queue that follows the slave's address never sends a
queued write elsewhere. ahb_reset_queued therefore gained 18 trials (commit
b1e10ba): clk_core stops half an hclk period before the RATE address phase
is sampled, so RATE stays queued, hresetn is pulsed from H+1, H+2 or H+3,
LOCK is read in the first cycle after it, and clk_core runs again six hclk
edges later. The LOCK read must end OKAY with LOCK's value after clk_core
restarts, and ACQUIRE, RATE and LOCK must then read as written. On a copy
of the RTL with only the held address loaded in every cycle, all 18 trials
failed (LOCK read 0x00000008, expected 0x00000046, and RATE 0); on the RTL
the bench passed 16 of 16 items, with the top's runs taking 18.0 s in all.

3. Run 52
=========

Run 52 built release 1.4 into an empty build folder on this machine with
the targets that make signoff runs, started one after the other: the
partitions with the targets of commit c31b718, whose partition sources and
flow are those of every later commit, the top with the RTL of commit
282ac33 and the flow of commit 9e3a765, and the sign-off runs as listed
below. Every stage key is a digest of its inputs' content, so make signoff
at the final commit finds each stage up to date. The times below are those
of the stages' final files.

==========================================================  ==============
step                                                        finished
==========================================================  ==============
lane to its clock tree                                      09:01
partitions routed, finished, views at three corners         10:17, 09:46
lane and estimator spares, views written again              10:44, 10:45
top built from the RTL, routed to GDS                       11:52
top spares                                                  12:01
sign-off of the spared lane and estimator                   11:22, 11:44
views against release 1.3's, lane abstract                  11:35
flat timing and crossings, scan shift                       12:16, 12:19
sign-off of the spared top, third run                       stopped unfinished
==========================================================  ==============

The partitions gave SIGNOFF PASS on their release 1.3 configurations
(tsa_lane_1_3 30 passed, tsa_estimator_1_3 29 passed), every figure of
runs/signoff.csv again within its rounding, VIEWS PASS at both levels and
20 of 20 lane abstract checks. The top's spare stage placed the plan's 9
clusters, 189 cells (173 spares and 16 ties) and 16 tie nets. Flat timing
passed in all four sessions, and the crossing table (runs/crossings_1_4.rst)
passed its 175 ports. Scan shift passed every chain.

The top's sign-off took three runs. The first failed crossings on one
entry alone: the bridge's reset_seen register drives a port of the bridge,
so the flattened netlist names it reset_seen, not u_ahb_bridge.reset_seen,
and the entry was renamed (commit 6ff8180). The second failed gatesim on
one bench run, core_reset_stopped, from the all-ones power-up state and
from one random state, at the final and the synthesized netlist: its
power-up case releases rst_core_n with clk_core stopped, and at the first
clk_core edges rg_aligned still held its power-up value, which the bench's
alignment monitor took for an alignment 99,871 cycles after the gate. The
monitor now waits until the core domain has left reset (commit 9fddff2).
Every other check of that run that had finished passed, and it was
stopped during its mutant check. The third run started at 13:28 from a
worktree of commit 9fddff2 with --record. It gave, before the session ended
and stopped it:

.. code-block:: text

    PASS  lock         1 of 1 items passed
    PASS  placement    4 of 4 items passed
    PASS  frozen       21 of 21 items passed
    PASS  slack        45 of 45 items passed
    PASS  crossings    8 of 8 items passed
    PASS  routing      6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  ir           2 of 2 items passed
    PASS  rtl          6 of 6 items passed
    PASS  bench        16 of 16 items passed
    PASS  gatesim      24 of 24 items passed
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules

with grid, size, structure, equiv, design, parasitics, electrical,
corners, constrained, clocks, exceptions, sdc, power, coverage and macros
passed as well, 26 checks in all. drc had finished 86 of its 100 windows
and the mutant check 33 of its 50 runs, and levels, goals, faults and
record had not run, so release 1.4's top has no verdict and runs/signoff.csv
holds no release 1.4 row. The top check, run on the spared top before the
third run, failed port_skew.clk_core.SS at 30.0 ps against the plan's 30
ps (rg_error[0] at +30.0 ps, u_packer1.score_behind[4], fed from scan_in,
at -16.7 ps), within the specification's 45 ps, and passed the other port
skews (28.0 ps at FF, 4.5 and 4.4 ps for hclk); its IR shares could not be
read without the top's sign-off report.

The table compares the top's figures, read from the third run's timing
and drop reports, with release 1.3's (run 50).

==================================  ==============  ==============
figure                              release 1.3     release 1.4
==================================  ==============  ==============
setup slack, func, SS               +66.6 ps        +85.8 ps
hold slack, func, SS                +23.4 ps        +28.8 ps
hold slack, func and shift, FF      +5.3 ps         +8.9 ps
worst slew, SS                      315.1 ps        312.4 ps
static IR drop, worst rail          1.274%          1.29%
flat setup, func, SS and FF         +28.2, +133.3   +29.3, +143.6
flat hold, func, SS and FF          +23.4, +5.3     +27.5, +8.2
port register skew, SS and FF       20.4, 18.9 ps   30.0, 28.0 ps
==================================  ==============  ==============

4. Run 53
=========

Run 52's third sign-off run was started again at commit 6a98eb2 on the same
build and gave SIGNOFF PASS at tsa_top_1_4 (30 checks passed, drc over 100
windows with no marker outside the stock blocks' rules, mutants 96.7% and
95.0%). Two mutants survived: the packer's clear_q reset constant, proved
equivalent (*Design Review*, case C13), and mutant 25 of the new logic, the
condition of the bridge's queue load stuck at 1 in the logic of its held
address alone. The top check still failed its port register skew at SS, so
run 53 mends the skew on the routed top and signs off the result.

The late port registers were the error and status registers behind rg_,
27 to 30 ps after the mean at SS. They lie on leaves of one tree buffer,
clkbuf_4_11__f, which the tree builder had left in the buffer column at x
288 um while its 18 leaves stand in the top row at x 221 to 243 um, so its
BUFx8 drove 50 to 66 um of wire (88 ps of slew at the farthest leaf). The
top's eco stage now moves each tree buffer that feeds the leaf of a port
register more than 20 ps late, and stands more than 20 um from its loads,
to their centroid (commit 653d2b3). The first ECO with the move left hold
at -8.8 ps at FF and was dropped, because the hold repair timed the moved
buffer's nets with their extracted wires from before the move. Those nets
are now joined again, which drops their parasitics, and their wire
capacitance is estimated from the new span (commit 1fc27da). The hold
repair then saw 72 endpoints, scan inputs behind the moved subtree, and
inserted 70 hold buffers.

.. code-block:: text

    ECO: clkbuf_4_11__f_clk_core_top moves 62.133 um to its 18 loads' centroid (233.982, 147.885)
    ECO: 87 cells new, resized or moved, 87 of them need routing
    before   setup    134.4 ps  hold      2.9 ps  slew     1  capacitance     0
    after    setup    132.8 ps  hold      9.0 ps  slew     0  capacitance     0

The final, spare and check stages then ran on the repaired top with the
targets of commit 5599c44. The spare stage placed the same 189 cells and
16 tie nets. The top check passed its 16 items once its links to the
spared levels' sign-off reports were mended (commit 5599c44). Flat timing
passed in all four sessions, the crossing table passed its 175 ports, and
scan shift passed every chain.

The spared top was signed off twice. The first run, with the bench of
commit 6a98eb2, gave SIGNOFF PASS with mutant 25 still surviving. The
second, at commit f2d0eb1 with the new queue trials (section 2) and
--record, started at 18:38 and gave:

.. code-block:: text

    PASS  frozen       21 of 21 items passed
    PASS  slack        45 of 45 items passed
    PASS  crossings    8 of 8 items passed
    PASS  bench        16 of 16 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed, 4793 s
    PASS  mutants      2 of 2 items passed, 4875 s
            note: survivor 98 (control): rtl/top/tsa_packer.v:119: bit 0 of a constant inverted in 'if (!core_rst_n) begin', in the logic of u_packer0.clear_q
    PASS  goals        10 of 10 items passed
    SIGNOFF PASS tsa_top_1_4: 30 passed; not applicable: antenna, rebuilt, faults, record

Mutant 25 is caught, so the general draw is 30 of 30, and the one control
survivor is the packer's clear_q constant that *Design Review*, case C13,
proves equivalent. The top check passed again with the top's report in
place (IR shares 1.937% on VDD and 1.808% on VSS against 3%), and `make
handoff` wrote the views and spare-cell lists of release 1.4 from this
build (HANDOFF PASS). CI (.ci/run in a fresh clone at f2d0eb1) passed its
14 steps in 35 minutes.

The table compares the top's figures with run 52's, each from sign-off's
report except the port register skew (top check) and flat timing.

==================================  ==============  ===================
figure                              run 52          run 53
==================================  ==============  ===================
setup slack, func, SS               +85.8 ps        +86.9 ps
hold slack, func, SS                +28.8 ps        +29.5 ps
hold slack, func and shift, FF      +8.9 ps         +9.0 ps
worst slew, SS                      312.4 ps        312.3 ps
clock skew, SS                      53.0 ps         46.5 ps
static IR drop, worst rail          1.29%           1.28%
port register skew, SS and FF       30.0, 28.0 ps   19.7, 17.1 ps
latest port register                rg_error[0]     u_sequencer1.gate_q
flat setup, func, SS and FF         +29.3, +143.6   +29.3, +143.4
flat hold, func, SS and FF          +27.5, +8.2     +27.5, +8.2
top's own cells, placed             9,117           9,186
mutants, general and control        29/30, 19/20    30/30, 19/20
==================================  ==============  ===================

Not run: one make signoff from a clean checkout of release 1.4, and the
mutant check with more than one worker.

