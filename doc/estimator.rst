.. ===========================================================================
.. estimator.rst : skew estimator partition specification
.. ===========================================================================

=========================================
Reader Skew Aligner: Estimator Partition
=========================================

1. Design
=========

tsa_estimator measures the skew between the two readers of each head and
returns delay settings to their lanes. It holds one correlation engine per
head, a fit unit and a settings unit shared by both heads, and a result stage
that drives the loads and the log entry. The engine of head a reads the
capture buffers of lane 2a (first reader) and lane 2a+1 (second reader),
correlates them at five lags around the nominal offset d and picks the peak.
The fit unit refines the peak by a parabolic fit to 1/32 sample, and the
settings unit turns the offset into delay increments for both lanes.

The units are listed below in data-flow order.

=============  =========  =========================================================
unit           instances  function
=============  =========  =========================================================
engine         2          read schedule, sample alignment, 20 products per cycle,
                          four accumulators
peak           2          merged end point, winner and its two neighbours
arbiter        1          grants the fit unit, head 0 first
fit            1          numerator, divisor, floor test and serial divider
settings       1          offset, then delay increments for the head's two lanes
result         1          set_load, set_delta, est_loaded and the log entry
=============  =========  =========================================================

The ports are listed in Ports and Registers, section 5. Every output is
driven by a flip-flop, and every input is registered at the partition edge
before any other logic. est_log_data bits [31:23] are tied to zero. scan_out
is tied low, and scan_en, scan_mode and scan_in are unused until scan is
inserted after synthesis. The partition has no clock gate.

Times are counted in cycles of clk_core. Cycle 0 is the cycle in which
est_start[a] is high, and an event in cycle n is seen at the rising edge
that ends cycle n. The table gives the cycle in which each input is taken
for an uncontended estimate.

================  =========  ================================================
input             cycle      note
================  =========  ================================================
est_start[a]      0          taken when est_busy[a] is low in cycle 1
cfg_nominalA      0          d for the whole estimate
capN_rdata        5 to 46    section 2.2
cfg_floor         49         two cycles before the fit starts
dlyN_delay        56         four cycles before the load, both lanes at once
est_abort[a]      any n      acts when est_busy[a] is high in cycle n + 1
================  =========  ================================================

2. Capture Buffer Reads
=======================

2.1 Word Layout and Read Timing
-------------------------------

A capture buffer holds 64 words of 28 bits. Sample 4w + i of the capture
(i = 0 to 3) is a 7-bit two's complement value at bits [7i+6:7i] of word w.
When the registered cap_read and cap_addr of the estimator are high in
cycle n, cap_rdata holds the word in cycle n + 2. The estimator registers
cap_rdata again at its input, so the word is used from cycle n + 3.

2.2 Window and Read Schedule
----------------------------

The first reader's window is its samples 48 to 207, which are 40 whole
words (12 to 51). The correlation at lags d-2 to d+2 needs the second
reader's samples 46 + d to 209 + d. They are read as 42 words from word
s = floor((46 + d) / 4), which always covers them, because the last needed
sample lies at most 166 samples after the first sample of word s and 42
words hold 168. With d from -29 to 29 the words lie between 4 and 59.

d is cfg_nominalA, a 6-bit two's complement value, in the cycle of
est_start, saturated to the range -29 to 29.

The second reader is read two words ahead of the first, so both reads end
in the same cycle. The schedule is given below.

========  ======  ============  ===========  ================
reader    lane    words         read cycles  input register
========  ======  ============  ===========  ================
second    2a+1    s to s + 41   2 to 43      5 to 46
first     2a      12 to 51      4 to 43      7 to 46
========  ======  ============  ===========  ================

cap_read is low and cap_addr holds its last value outside these cycles.

3. Correlation
==============

The correlation at absolute lag L is

    c(L) = sum over n = 48 to 207 of x1[n] * x2[n + L]

where x1 and x2 are the first and second reader's samples. L runs from d-2
to d+2. A positive lag means that the second reader sees the pattern later
than the first.

In the cycle in which the first reader's word 12 + k is in the input
register, the registers also hold the second reader's words s + k,
s + k + 1 and s + k + 2. With e = (46 + d) mod 4, the eight second-reader
samples at positions e to e + 7 of these three words form the window w[0]
to w[7]. First-reader sample i of the word meets w[i + j] at lag d - 2 + j
(j = 0 to 4), which is 20 products of 7 x 7 bits per cycle and engine.

Only the sum of the two end lags is used later, so one accumulator takes
c(d-2) + c(d+2) and three more take c(d-1), c(d) and c(d+1). A single
product is at most 4096 in magnitude, so a sum over 160 samples is at most
655,360 and the end-lag sum at most 1,310,720, which is below 2^21. The
accumulators are 22 bits wide and never overflow. Every sum is exact.

The engine pipeline has three stages after the input register. The table
gives them for the first-reader word 12 + k.

=======  ========  ====================================================
stage    cycle     contents
=======  ========  ====================================================
input    7 + k     first-reader word, last three second-reader words
align    8 + k     four first-reader samples, window w[0] to w[7]
tree     9 + k     each lag's 20 products as three carry-save rows
acc      10 + k    four accumulators include word 12 + k
=======  ========  ====================================================

The accumulators are final in cycle 49.

4. Peak
=======

The 2T preamble repeats every four lags, so the lags d-2 and d+2 describe
the same phase and form one point. The four points, indexed by r, are

    P(-2) = floor((c(d-2) + c(d+2)) / 2)
    P(-1) = c(d-1)
    P(0)  = c(d)
    P(1)  = c(d+1)

The largest point wins, and on a tie the lower index wins, with -2 the
lowest. The winner is P(w). Its neighbours are taken cyclically in the
order -2, -1, 0, 1, -2, so P(1) is the lower neighbour of P(-2) and P(-2)
is the upper neighbour of P(1). The lower neighbour is called y-, the
upper y+ and the winner y0. The peak registers are loaded in cycle 50,
when the engine requests the fit unit.

5. Parabolic Fit
================

The vertex of the parabola through y-, y0 and y+ lies N / (2 D) samples
from the winner, where

    N = y+ - y-
    D = 2 y0 - y- - y+

The fit returns the fraction f in 1/32 sample, rounded to the nearest value
with halves away from zero::

    q = floor((32 |N| + D) / (2 D))
    f = q when N >= 0, and -q when N < 0

Because y0 is the largest of the four points, D is never negative and ``|N|``
is at most D, so q lies between 0 and 16. A restoring divider finds the
five bits of q, one per cycle, from the dividend ``32 |N| + D`` (29 bits) and
the divisor 2 D (25 bits).

The fit guard flags the estimate when D is zero or less, or when the peak
is below the floor, that is when floor(y0 / 64) < FLOOR. This compares the
peak's bits [21:6], as a signed number, with cfg_floor as an unsigned one,
so a negative peak is always flagged. A flagged estimate uses f = 0 and
loads nothing. Equal points, as from a constant second reader, give D = 0.

6. Offset
=========

The offset of the second reader against the first, in 1/32 sample, is the
winner's absolute lag plus the fraction:

    offset = 32 (d + w) + f, plus 128 when w = -2 and f < 0

The added 128 (four samples) moves an end point fitted below d-2 to just
below d+2, so the offset always lies from 32 (d-2) to 32 (d+2) - 1. A true
offset of exactly d+2 therefore reads d-2, which is the same phase of the
preamble. With d from -29 to 29 the offset lies from -992 to 991 and fits
the 11 bits of the log entry.

7. Settings
===========

The lane that must be delayed more is called the leading lane. It is the
first reader's lane (2a) when the offset is zero or more, and the second
reader's lane (2a+1) otherwise. The other lane keeps its delay, and the
leading lane gets the increment that makes its delay exceed the other's by
``|offset|``. When that would take the leading lane beyond 1023, it is set to
1023 and the other lane takes the excess. With Lc and Oc the current delays
of the leading and the other lane, as read on dlyN_delay (unsigned, 0 to
1023), the settings are found in these steps:

#. The targets are TL = Oc + ``|offset|`` and TO = Oc.
#. When TL > 1023, TO becomes 1023 - ``|offset|`` and TL becomes 1023.

set_delta of the leading lane carries TL - Lc and that of the other lane
TO - Oc, which is zero unless step 2 applied. Both lanes load in the same
cycle, even when an increment is zero. Because ``|offset|`` is at most 992,
both targets lie in 0 to 1023 and every increment lies in -1023 to 1023,
so set_delta (12-bit two's complement) carries it exactly and is never
saturated.

8. Result
=========

A completed estimate drives, in one cycle, both set_load outputs of the
head with their set_delta, est_loaded[a], and est_log_valid[a] with the log
entry on est_log_data. A flagged estimate drives only est_log_valid[a] and
its entry, in the cycle in which its load would have been. set_delta and
est_log_data are valid only in these cycles. At most one bit of
est_log_valid is high in a cycle.

The log entry has the fields below. The top adds the sequence number.

=======  ==========================================================
bits     field
=======  ==========================================================
[10:0]   offset, two's complement, 1/32 sample
[20:11]  y0 bits [21:12]
[21]     aborted
[22]     fit guard
[23]     reserved, zero
[31:24]  zero
=======  ==========================================================

An aborted estimate writes the entry 0x0020_0000, with offset and peak
zero. A flagged estimate has the offset 32 (d + w).

9. Control
==========

9.1 Start and Busy
------------------

est_start[a] in cycle 0 starts an estimate when est_busy[a] is low in
cycle 1, and is ignored otherwise. est_busy[a] rises in cycle 2 and falls
in the cycle of the head's log entry, or two cycles after an abort.

9.2 Fit Unit Sharing
--------------------

An engine requests the fit unit from cycle 50 until its fit starts. A fit
that starts in cycle g loads in cycle g + 9, and the next fit can start in
cycle g + 6 at the earliest. A request in cycle n starts the fit in cycle
n + 1 when the unit is free. When both heads request, head 0 starts first.
Head 1 does not start in a cycle after one in which head 0 requested, even
when head 0 was being aborted in that cycle, so in that case head 1 starts
one cycle later. A head that is being aborted does not start. Because a
head needs 50 cycles from its own start to request again, the fixed order
also serves the heads first come first served.

9.3 Abort
---------

est_abort[a] in cycle n aborts the head's estimate when est_busy[a] is
still high in cycle n + 1. From cycle n + 2 est_busy[a] is low, the head
reads no more words, and its request or fit is dropped. A fit slot that the
aborted head held is still kept for its six cycles. The aborted entry
leaves in cycle n + 2. When a completed or flagged entry leaves in that
cycle, or head 0 also has an aborted entry to write, it leaves in cycle
n + 3 instead. An abort two cycles before the load cancels the load, while
one in the cycle before the load is ignored, because est_busy is already
low in the load cycle.

9.4 Reset
---------

core_rst_n is registered once in the partition, and that register resets
the control logic. est_start and est_abort are registered with core_rst_n
itself, so they are ignored in a cycle in which core_rst_n is low, and one
in the first cycle after core_rst_n rises is taken. When core_rst_n is low
in cycle n, every estimate, request and pending entry is dropped, and
est_busy, est_loaded, est_log_valid, cap_read and set_load are low from
cycle n + 2. Outputs in cycle n + 1 follow normal operation. An estimate
that a reset ends writes no log entry.

10. Latency
===========

The cycles of an uncontended estimate are listed below, counted from
est_start in cycle 0.

=======  ================================================================
cycle    event
=======  ================================================================
0        est_start, d taken
1        est_start registered
2        est_busy high, second reader read of word s
4        first reader read of word 12
43       last reads of both readers
46       last words in the input registers
49       accumulators final
50       peak registers loaded, fit requested
51       fit start: N, D and floor test (FLOOR from cycle 49)
52       dividend and divisor loaded, fit guard
57       quotient complete, after one bit in each of cycles 52 to 56
58       offset, leading lane, ``|offset|`` and current delays (from cycle 56)
59       target delays
60       set_load, set_delta, est_loaded and est_log_valid, est_busy low
=======  ================================================================

The plan allows 68 cycles from the last captured sample to new settings in
all four lanes. The sequencer takes 2 and the transport to the lanes about
4, which leaves 62 for the estimator from est_start to set_load. The
estimator needs 60. Its split against the plan's budget is shown below.

=========================================  ======  =========
step                                       plan    estimator
=========================================  ======  =========
start register, reads, SRAM and port       45      46
registers
multiply, add and accumulate               5       3
peak                                       2       1
fit and serial divider                     10      7
settings                                   .       3
total from est_start to set_load           62      60
=========================================  ======  =========

When both heads request the fit unit in the same cycle, head 1 starts six
cycles later and loads in cycle 66. An aborted entry leaves two or three
cycles after est_abort.

11. Implementation
==================

Each lag sum of four products is formed as modified Baugh-Wooley partial
products, 28 unsigned rows of at most 7 bits, which a carry-save tree
reduces to three rows in the tree stage. The accumulate stage adds the
rows to the accumulator with one more carry-save level and a prefix adder.
The unsigned rows of each product fall short of the product by 8064, so the
accumulators are cleared in cycle 8 to the deficit of 160 products modulo
2^22 (0x2C5000 for one lag, 0x18A000 for the end-lag pair) instead of zero.

Adders and compares wider than 11 bits are Kogge-Stone prefix networks.
Their levels, and the levels of the carry-save trees, carry the keep
attribute. Without it, logic optimization folds them into ripple carry
chains, which at SS take about 750 ps for 22 bits. The accumulator controls
are registered once for each accumulator, to hold their fanout to 22.

The table gives the trial synthesis of the unplaced netlist with Yosys and
ABC (-D 909) against the ASAP7 RVT and LVT SS libraries, with the units'
hierarchy kept and timed by OpenSTA at 909 ps with 27 ps uncertainty. The
ports were given 200 ps inside the partition. These figures are estimates
that placement and routing will change.

==============================  =========  ============================
unit                            cells      note
==============================  =========  ============================
engine control, each of 2       157
correlator, each of 2           7,059      alignment, trees, accumulators
peak, each of 2                 1,277      six 22-bit compares
fit                             1,676
divider                         631
settings                        612
result                          619
arbiter and partition edge      104
total                           20,628     plan 20,000
total, flattened                20,138
flip-flops                      1,602
==============================  =========  ============================

With ABC's default script the worst setup slack is +49 ps on a lag tree,
the end-lag accumulator follows at +58 ps, and every other path has at
least +117 ps. These two paths move by about 20 ps between runs. With the
flow's delay script (abc_speed) every register-to-register path has at
least +140 ps, and the worst path is an output port at +78 ps against its
assumed 200 ps.

12. Verification
================

The reference model (model/estimator_model.py) gives the log entry,
increments and the cycle of every output for a sequence of inputs. Its
generator (model/estimator_cases.py) writes the cases in
tests/cases/estimator/, each a list of timed inputs and expected outputs.
The unit testbench in tests/estimator/ replays each case against
tsa_estimator. It compares est_busy, est_loaded, est_log_valid, set_load
and cap_read in every cycle, and est_log_data, set_delta and cap_addr in
the cycles in which they are valid, and checks each load against the
latency bound of the case. A case that sets a delay beyond 1023 is refused,
because such a delay cannot reach the port. tests/estimator/run also
regenerates the cases to check that they match the model, and runs one case
with a wrong expectation and one with a delay of 1024, which must both fail.

The test signals are the PR1 (1 + D) 2T preamble, the pattern ++-- at one
sample per bit cell with the +2 level at 48 LSB. Band-limited, it is the
sinusoid 48 sin(pi (t + phase) / 2), which the generator samples at each
reader's own delay and rounds. The cases are listed below.

===========  ====================================================================
case         contents
===========  ====================================================================
offsets      true offsets d+1.75, d-1.9 and d+2.0 at several d, and d = -29,
             -17, 0, 1, 10 and 29, on both heads
guard        constant second reader, noise alone, exact ties between two points,
             quotients on an exact half, a peak below and at FLOOR, a negative
             peak
settings     either lane leading, the other lane taking the excess, delays
             at 0 and 1023, an increment of -1023, NOMINAL beyond -29 and 29
contention   both heads started in one cycle, one cycle apart, and five to seven
             cycles apart
abort        aborts through the whole estimate, while holding or waiting for
             the fit unit, in head 0's request cycle, in the two cycles before
             the load, on both heads at once, and est_start while busy
reset        resets in mid-estimate and just before the load, est_start in the
             first cycle after
random       60 estimates with random d, offset, phase, noise, level, delays,
             floor and aborts
===========  ====================================================================
