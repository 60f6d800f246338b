.. ===========================================================================
.. lane.rst : lane partition specification
.. ===========================================================================

=====================================
Reader Skew Aligner: Lane Partition
=====================================

1. Design
=========

A lane takes two 7-bit converter samples per core cycle from one reader and
delivers up to two 8-bit bit-cell samples per cycle, aligned in time with the
other reader of its head. It keeps the first 256 samples after each capture
request for the estimator, delays the stream by a programmed amount, and
interpolates each bit cell at the position that a data-aided second-order PLL
tracks. The lane never stalls. The partition is placed four times, and every
copy is identical.

The units below are listed in data-flow order. Each is one module of the RTL.

====================  ======================  ===============================================
unit                  module                  function
====================  ======================  ===============================================
input register        tsa_lane_input          port registers of the sample pair and controls
capture               tsa_lane_capture        256 samples into the 64 x 28 capture buffer
delay line            tsa_lane_ring           64-sample ring, written two samples per cycle
phase table           tsa_lane_table          32 phases x TAPS coefficients in flip-flops
phase accumulator     tsa_lane_phase          cell positions, release, backlog, reposition
window select         tsa_lane_window         TAPS ring samples for each issued cell
interpolator          tsa_lane_interpolator   two TAPS-tap FIR outputs per cycle, slicer
detector              tsa_lane_detector       preamble decisions and Mueller-Muller error
loop filter           tsa_lane_loop           proportional and integral paths, lock detector
output register       tsa_lane_output         out\_ ports
====================  ======================  ===============================================

The ports are listed in Reader Skew Aligner: Ports and Registers, section 4.
scan_out is tied low in the RTL, and scan_in and scan_mode are unused,
because scan flip-flops are inserted after synthesis. Once the chains are
stitched, scan_out carries the last flip-flop of each chain, with scan_en
low too, so its value in functional use is not defined; the top gates it
with scan_mode. The lane's unit testbench does not compare it. scan_en drives only the test enable
of the phase table's clock gates. ACQUIRE is read by the
sequencer alone, which drives seq_acquire, so the lane has no port for it.

TAPS, the number of interpolator taps, is a parameter of the RTL. It is 6
(section 13).

2. Number Formats
=================

All arithmetic is two's complement or unsigned binary, with the widths given
below. Positions and periods are in samples, where one sample is the
converter's sample interval (half a core cycle).

=================  ======  ==========================================================
quantity           bits    format
=================  ======  ==========================================================
sample x           7       signed, converter LSB
coefficient h      8       signed, 64 is unity
cell y             8       signed, saturated, two output LSB per converter LSB
position P         21      unsigned modulo 128 samples, 14 fraction bits
phase index f      5       position bits [13:9]
residue            9       position bits [8:0]
integrator I       30      unsigned, 29 fraction bits, 0.5 <= I < 1.5
period T           15      I bits [29:15], 14 fraction bits
delay D            10      unsigned, 1/32 sample, 0 to 1023, on out_delay[9:0]
timing error e     11      signed, output LSB
correction u       15      signed, 2^-14 sample
integral step      26      signed, 2^-29 sample
lock level         14      unsigned
=================  ======  ==========================================================

The nominal converter signal puts the PR1 target's +2 level at 48 LSB. The
interpolator's gain of 2 places it at 96 output LSB, which is the reset
value of the slicer level.

3. Cycles, Reset and Start-up
=============================

Cycle n is the clock period that ends with rising edge n. An input driven in
cycle n is sampled at edge n, and a register loaded at edge n drives its
output in cycle n + 1.

Every input except cap_read and cap_addr is registered at the partition edge
before it is used. core_rst_n is registered too, and the lane's control
registers take their reset values at every edge at which the registered copy
is low. The lane therefore enters and leaves reset one cycle after
core_rst_n does, and a pulse on seq_capture, set_load, cap_read or the cfg\_
bus is accepted from the second cycle in which core_rst_n is high.

The reset values are listed below. Registers not listed (the ring, the
capture buffer, the sample, coefficient and position pipelines) have no
reset.

==================================  ==========================================
register                            reset value
==================================  ==========================================
out_valid, out_locked               0
out_overrun, out_clamp              0
out_delay (D)                       0
cfg_rdata                           0
phase table                         default table (section 6.2)
integrator I                        1.0
newest sample index S               127
fill counter                        31, filling
index counter N                     0
backlog, reposition, capture        idle
timing error, corrections           0
lock level                          16383
==================================  ==========================================

After reset the lane fills its ring for 32 cycles and issues no cell. In the
last fill cycle it starts a reposition (section 10.2) whose remainder is
forced to zero, which places the first cell just after the release threshold
of the cycle before issue starts. With core_rst_n high from cycle r on, the
first cell is decided in cycle r + 40 and appears at the outputs in cycle
r + 46.

4. Capture
==========

seq_capture is sampled at edge c. The pair driven on adc_sample in cycle
c + 1 is captured first, as sample pair 0, and the next 127 pairs follow.
Pair 2w is held in a register for one cycle and written together with pair
2w + 1 as word w:

::

    word w = { pair 2w+1, pair 2w }       sample 4w+i at bits [7i+6:7i]

Word w is written at edge c + 3 + 2w, so the last word is written at edge
c + 129. A seq_capture during a capture starts it again from pair 0.

The capture buffer's read port is driven by cap_read and cap_addr directly.
cap_rdata is the macro's read data registered at the next edge, so a read in
cycle t returns its word in cycle t + 2, and cap_rdata holds its value
otherwise. A capture write and a read in the same cycle give the port to the
write, and that read returns an unspecified word. A word that has not been
written since power-up reads as an unknown value.

5. Delay Line
=============

The ring holds the 64 newest samples. The pair in the input register is
written at every edge, at ring entries (S + 1) mod 64 and (S + 2) mod 64
(earlier sample first), and S, the index of the newest sample, advances by 2
modulo 128. S is held at 127 in reset.

A cell reads its samples from at most TAPS + 8 samples before its release
point (section 8.3), which lies 2 to 33 samples behind the newest. The
oldest sample in use is therefore at most floor(D/32) + TAPS + 8 samples
old, 45 for TAPS = 6, and the ring keeps 64.

6. Phase Table
==============

6.1 Access
----------

The table holds 32 rows, one per phase index f, of TAPS coefficients. A
cfg_write with cfg_select high in cycle t writes cfg_wdata to row
cfg_index[9:5], tap cfg_index[4:0], at edge t + 1, and cells decided from
cycle t + 1 on use it. A cfg_read with cfg_select high in cycle t returns the
coefficient on cfg_rdata in cycle t + 2, read before any write at edge
t + 1. A tap index of TAPS or more reads as zero and ignores writes.
cfg_rdata holds its value between reads.

Each row is written through its own clock gate, which is enabled during
reset, for a write to the row, and in scan shift.

6.2 Default Table
-----------------

The table resets to a Hann-windowed sinc. For tap k and phase f, with the
centre tap k0 = floor((TAPS - 1) / 2) and t = k - k0 - f/32:

::

    w(k, f) = sinc(t) * cos^2(pi t / (TAPS + 1))      for |t| < (TAPS + 1) / 2
    h(k, f) = floor(64 w(k, f) / sum_k w(k, f) + 0.5)

The rounding residue 64 - sum_k h(k, f) is then added to the tap of largest
magnitude (the lowest such tap on a tie), so every row sums to exactly 64.
The table is generated for each TAPS from 6 to 10 by the project's phase
table script, into the RTL module tsa_lane_table_default.

7. Interpolator
===============

A cell at position P, with whole part n = floor(P) and phase index f, is
computed from the TAPS ring samples n - TAPS + 2 to n + 1:

::

    sum = sum_{k=0}^{TAPS-1} h(k, f) x(n - TAPS + 2 + k)
    y   = saturate((sum + 16) >> 5, -128, 127)

The default row for phase f interpolates the signal at n - TAPS + 2 + k0 +
f/32, which lies TAPS - 2 - k0 samples (2 for TAPS = 6) before P. The offset
is the same in every lane, so it does not enter the skew.

The cell's samples and its coefficient row are selected in the cycle after
it is decided and registered side by side, so a later table write does not
affect a cell in flight.

8. Cell Release
===============

8.1 Positions and Release
-------------------------

The phase accumulator holds P, the position of the next cell that has not
been issued. Cells lie on a grid of spacing T that the loop moves (section
9). A cell at position c is ready in cycle n when its position, delayed by
the base delay of 2 samples and by D, has been written:

::

    c <= S(n) - 2 - D/32                               (ready)

In each cycle n in which the lane is not halted, the candidates are

::

    c_k = P + step_k(n)          step_k(n) = u(n-1) + k T(n-1),  k = 0 .. 3

where u and T are the loop filter registers of section 9.3. The candidates
are ready in order, so r, the number of ready ones among c_0, c_1 and c_2,
takes the values 0 to 3. P then moves to c_r and the index counter N
advances by r, modulo 8.

8.2 Slots and Backlog
---------------------

The interpolator has two slots per cycle. Slot 0 is filled first. A ready
cell that finds both slots taken waits in the one-entry backlog and leaves
from slot 0 in the next cycle. The table gives the issue in each case. An
empty field is an empty slot or backlog.

=======  ===  ============  ============  ============  =========
backlog  r    slot 0        slot 1        backlog next  dropped
=======  ===  ============  ============  ============  =========
empty    0
empty    1    c_0
empty    2    c_0           c_1
empty    3    c_0           c_1           c_2
full     0    backlog
full     1    backlog       c_0
full     2    backlog       c_0           c_1
full     3    backlog       c_0           c_1           c_2
=======  ===  ============  ============  ============  =========

The index of c_k is N + k, and the backlog keeps its index. A dropped cell
pulses out_overrun in the next cycle, and its index is not used by any cell.

8.3 Clamp
---------

The next cell is behind when it lies more than 4 samples past its release
threshold, with its position taken before the cycle's correction:

::

    P < S(n) - 2 - D/32 - 4                            (behind)

In a cycle in which it is behind, no new cell is issued, a waiting backlog
cell still leaves from slot 0, the whole part of P is set to
S(n) - floor(D/32) - 4 and its fraction is kept, and out_clamp pulses in the
next cycle. N is unchanged, so out_index is not meaningful after a clamp
until the next set_load.

The bound keeps every issued cell within TAPS + 8 samples before its release
point, which the lane registers from the ring in the cycle of the decision.
In normal operation the next cell lies at most 2 samples past its
threshold. A clamp occurs when the period and the corrections keep the grid
slower than the samples, for example with both loop gains at 0 and a signal
far from the programmed rate.

8.4 Halted Cycles
-----------------

No cell is issued while the ring is filling after reset, in the cycle after
set_load is sampled, and during a reposition. P and N are held then, except
where section 10.2 sets them.

9. Timing Recovery
==================

9.1 Decisions
-------------

A cell's slicer decision is made as it enters the cell register, with the
level registered in the cycle before:

::

    d = +1 if y > L/2,   -1 if y < -L/2,   0 otherwise

with L = cfg_slice (unsigned) and L/2 rounded down. When seq_acquire is low,
each cell's decision is the slicer's.

When seq_acquire is high, decisions follow the 2T preamble, whose PR1 levels
at the bit instants repeat +2, 0, -2, 0. The pattern has a phase, and its
decisions for phases 0 to 3 are +1, 0, -1 and 0. The phase is trained from
the first cell that the slicer decides as nonzero: +1 gives that cell phase
0 and -1 gives it phase 2. Until then the slicer decides. Training stores
the difference b between that phase and the two low bits of the cell's
index, and from then on a cell of index j has phase (j + b) mod 4. Training
is cleared whenever seq_acquire is low, at a restart and at a flush. The
detector uses the seq_acquire value sampled at the edge before it handles
the cells.

The phase follows the index rather than a count of the cells that reach the
detector, because a cell dropped by an overrun (section 8.2) still takes an
index. A lane whose backlog is full when the read gate rises, for example
after a sector read with a DC offset, drops a cell at the first phase
advance of the acquisition. A count of the delivered cells would then hold
the pattern one cell off the signal. The timing error would then keep one
sign and the period would keep falling, because a period below one sample
drops further cells and each drop renews the offset.

9.2 Timing Error
----------------

The Mueller-Muller timing error of a cell pairs it with the cell before it
in issue order:

::

    e_j = y_j d_(j-1) - y_(j-1) d_j

A cell is paired only with a predecessor of the previous index (modulo 8),
so no error is taken across a dropped cell. The first cell after a restart,
a flush or reset has no predecessor and gives no error. The timing error of
a cycle, e, is the sum over the cells that the detector handles in that
cycle. It is negative when the cells lie late.

9.3 Loop Filter
---------------

The loop filter has two register stages. g_p is cfg_gain_p and g_i is
cfg_gain_i, each a right shift, and e(n) is the timing error register in
cycle n.

::

    u(n+1)    = (16 e(n)) >> g_p                            2^-14 sample
    s(n+1)    = e(n) * 2^(15 - g_i)                         2^-29 sample
    I(n+1)    = saturate(I(n) + s(n), 2^28, 3 * 2^28 - 1)   0.5 <= I < 1.5
    T(n+1)    = I(n) >> 15

The shift of u rounds toward minus infinity. A restart or a flush clears u
and s. With the preamble at its nominal level, e changes by about 300 per
sample of timing offset, so the default gains give a proportional gain of
0.037 and an integral gain of 0.00014 per cycle.

9.4 Lock Detector
-----------------

The lock level is a leaky sum of the timing error's magnitude. It is updated
every cycle and runs a cycle behind the loop:

::

    m(n+1)      = |e(n)|
    level(n+1)  = level(n) - (level(n) >> 4) + m(n)
    locked(n+1) = level(n) < 16 cfg_lock

out_locked is the locked register. A restart sets the level to 16383, which
reads as unlocked, and a flush leaves it.

10. Settings Load
=================

10.1 Delay
----------

set_load sampled at edge L adds set_delta (signed) to D at edge L + 1, and
the sum saturates at 0 and 1023. out_delay shows the new value from cycle
L + 2. The loop's positions are not changed by the load, so a cell's release
moves by exactly the change of D.

10.2 Flush and Reposition
-------------------------

In the cycle after set_load is sampled (cycle L + 1), the lane halts its
issue and flushes every cell in flight. The cells in the output register in
cycle L + 1 still leave, and out_valid is low from cycle L + 2. The flush
also clears the timing error, the corrections, the detector's predecessor
and the pattern training. The integrator keeps its period, and the lock
level is kept.

The lane then moves its next-cell pointer along its own grid, by a whole
number of cells, to the first cell that is not ready in cycle c0 - 1, where
c0 = L + 9 is the first cycle that issues again. With P frozen, T the period
register of cycle L + 2 and Q the ready threshold of cycle c0:

::

    z   = P - Q + 2                 signed, modulo 128 samples
    y   = z - 2^-14 + 256 T
    rem = y mod T                   restoring steps of T * 2^j, j = 8 .. 0
    P   = Q - 2 + rem + 2^-14,   N = 0

The new P lies in (Q - 2, Q - 2 + T] and on the old grid, so the loop keeps
its phase. Cells that became ready in cycles L + 1 to L + 8 are skipped and
numbered by nobody, and the cell issued first in cycle c0 has index 0. It
appears at the outputs in cycle L + 15, so out_valid is low in cycles L + 2
to L + 14.

The reposition runs in cycles L + 2 to L + 8: z in the first, y in the
second, two quotient bits in each of the next four and the last bit and the
new P in the seventh. A set_load during it starts it again, so loads must be
at least 9 cycles apart for each to be followed by issue. The reposition at
the end of the fill after reset is the same with rem forced to 0.

Both lanes of a head loaded in the same cycle skip the same cells and
number the same cells alike, provided that no cell's release falls within
the two lanes' alignment error of the boundary between cycles c0 - 1 and c0.
If one does, the lanes decide on either side of it and their indices differ
by one for the rest of the track.

11. Restart
===========

seq_capture sampled at edge c starts a capture (section 4) and, at edge
c + 1, restarts the loop: I is set to 1 + cfg_rate/16384, the timing error,
corrections, predecessor and pattern training are cleared, and the lock level
is set to 16383. Cell positions, the delay, the index counter, the backlog
and cells in flight are not affected. A lane can therefore start its
acquisition with a full backlog and drop a cell early in it, which the
index-based pattern phase of section 9.1 tolerates.

12. Pipeline and Latency
========================

12.1 Stages
-----------

A cell decided in cycle c passes the registers below. The PLL loop closes
from one position update to the next in 8 cycles. A sample registered at the
interpolator input reaches the position update it causes 7 cycles later
through the proportional path and 9 cycles later through the integral path.

=====  ===================  =========================================================
edge   register             content
=====  ===================  =========================================================
c      position, slots      P, backlog, N, and each slot's valid, index and position
c + 1  issue                TAPS samples and the coefficient row of each slot
c + 2  products             each tap's product in carry-save form
c + 3  tree                 carry-save sum of all taps, two rows
c + 4  cell                 rounded and saturated y, slicer decision
c + 5  error, output        timing error e, out_data, out_valid and out_index
c + 6  loop filter 1        u, the integral step and the error magnitude
c + 7  loop filter 2        I, the candidate steps for the next cycle, lock level
c + 8  position             P of the next decisions
=====  ===================  =========================================================

A cell appears on out_data in cycle c + 6.

12.2 Port Latency
-----------------

The latency from each input to the outputs it affects is listed below,
counted from the cycle in which the input is driven.

=================================  =========  ============================================
input                              cycles     effect
=================================  =========  ============================================
adc_sample pair                    2          newest samples usable by the release decision
seq_capture                        1          first captured pair driven (section 4)
seq_capture                        2          loop registers restarted
seq_acquire                        1          decisions of the cells in the detector
cap_read                           2          cap_rdata
cfg_read                           2          cfg_rdata
cfg_write                          1          cells decided with the new coefficient
set_load                           2          out_delay
set_load                           2 to 14    out_valid low
set_load                           15         first cell of the new numbering
cfg_gain_p, cfg_gain_i, cfg_lock   1          registered, used from the next cycle
cfg_slice, cfg_rate                1          registered, used from the next cycle
core_rst_n                         1          reset of the control registers
=================================  =========  ============================================

13. Implementation
==================

13.1 Tap Count
--------------

The tap count was chosen by trial synthesis of the lane at TAPS = 6, 8 and
10. Each was flattened, its flip-flops and logic were mapped to the ASAP7 RVT
and LVT cells at the SS corner with a 909 ps delay target, and carry chains
were built as Kogge-Stone adders. The count excludes the capture macro. Each
tap adds about 2,500 cells, mostly in the phase table, its row selection and
the products. TAPS = 6 comes nearest the planned 20,000 cells. The flow's
speed mapping adds about 4,000 cells of buffering and sizing to these counts
(26,365 cells at TAPS = 6), and the choice stands with either.

=====  =======  ===========  ==================================
TAPS   cells    flip-flops   note
=====  =======  ===========  ==================================
6      22,455   3,377        chosen
8      27,531   4,051
10     32,593   4,729
=====  =======  ===========  ==================================

The interpolation error of the default table, with a noise-free PR1 signal,
is 3.5 to 5.7 output LSB rms of the 96 LSB level at TAPS = 6, against 2.8 to
4.3 LSB at TAPS = 8.

The units of the chosen lane have the sizes below, from a synthesis that
keeps each unit's boundary, so their sum exceeds the flattened count.

======================  =======  ===========
unit                    cells    flip-flops
======================  =======  ===========
phase table             10,084   1,544
interpolator            4,638    572
window select           2,368    108
phase accumulator       2,252    219
loop filter             1,516    313
delay line              1,434    454
detector                312      24
capture                 175      50
input register          92       87
output register         49       24
======================  =======  ===========

13.2 Timing
-----------

The trial netlist of the chosen lane was synthesized with the flow's speed
mapping, given a quick global placement, buffered for fanout, and then timed
without wires at SS with a 909 ps clock and 27 ps uncertainty. Inputs were
given 709 ps of the cycle and outputs need 200 ps inside the lane. The
figures are estimates, because wires, scan flip-flops and OCV are not
included.

The table gives the worst slack of each stage. The design meets timing in
this trial with a worst slack of +34 ps. Repeated trials after small RTL
changes elsewhere moved the figures by about 40 ps, and one of them left
-10 ps on the position update.

================================================  ===========
stage                                             slack (ps)
================================================  ===========
position update, readiness carry chain            34
scan_en to the row clock gates                    67
cap_read and cap_addr to the capture buffer       70
reach rotation of the window select               73
reposition divider step                           74
loop filter 2, candidate steps                    143
table readback                                    143
interpolator carry propagation and saturation     154
loop filter 1, gain shifts                        157
detector, preamble decisions                      157
lock level                                        189
================================================  ===========

Every stage holds at most one adder of up to 25 bits and two or three levels
of selection after it. The position update is the lane's one single-cycle
recursion, and it falls short of the 100 ps margin that placement, scan and
OCV will take because the mapping builds its readiness carry chains as
ripple chains. Its own delay estimate, which leaves out the buffering, finds
them fast enough.

The same RTL synthesized with the flow's defaults for the platform is far
slower, as the table below shows. The defaults map for the fast corner, and
they extract full adders into library cells before mapping, which turns
every adder into a ripple chain of full adder cells. The lane's synthesis
must therefore map at the SS corner, leave full adders to the mapping and
let it use the LVT cells.

=================================================  =======  ==========
synthesis                                          cells    slack (ps)
=================================================  =======  ==========
SS, RVT and LVT, full adders left to the mapping   26,365   34
SS, RVT only, full adders left to the mapping      27,637   -158
SS, RVT only, full adder cells extracted           26,503   -856
=================================================  =======  ==========
