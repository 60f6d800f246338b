.. ===========================================================================
.. interface.rst : ports, registers and transfer rules
.. ===========================================================================

==========================================
Reader Skew Aligner: Ports and Registers
==========================================

1. Top Level
============

tsa_top takes two 7-bit converter samples per core cycle for each of four
readers, aligns the two readers of each head and sends each head's aligned
bit-cell samples to the equalizer as one 32-bit stream. Firmware reaches the
registers and the skew logs over AHB-Lite.

1.1 Ports
---------

The top ports are listed below by interface. Every input and output of an
interface is timed against that interface's clock at the block boundary.

=====================  =====  =====  ========  ===============================================
port                   dir    width  clock     function
=====================  =====  =====  ========  ===============================================
clk_core               in     1      .         core clock, 1.1 GHz, from the converter
rst_core_n             in     1      async     core domain reset, active low
adc_lane0              in     14     clk_core  reader samples of lane 0, earlier sample in [6:0]
adc_lane1              in     14     clk_core  lane 1
adc_lane2              in     14     clk_core  lane 2
adc_lane3              in     14     clk_core  lane 3
eq_act0_data           out    32     clk_core  head 0 stream word {B1, A1, B0, A0}
eq_act0_valid          out    1      clk_core  eq_act0_data holds a word
eq_act1_data           out    32     clk_core  head 1 stream word
eq_act1_valid          out    1      clk_core  eq_act1_data holds a word
rg_gate                in     2      clk_core  read gate per actuator
rg_aligned             out    2      clk_core  new settings in use by both lanes of the head
rg_locked              out    2      clk_core  both loops of the head locked
rg_error               out    2      clk_core  sticky error of the head, cleared over AHB
hclk                   in     1      .         AHB clock, 400 MHz
hresetn                in     1      hclk      AHB reset, active low, released synchronously to hclk
ahb_hsel               in     1      hclk      slave select
ahb_haddr              in     12     hclk      byte address
ahb_htrans             in     2      hclk      transfer type
ahb_hwrite             in     1      hclk      write
ahb_hsize              in     3      hclk      size, 32-bit transfers only
ahb_hburst             in     3      hclk      burst type, ignored
ahb_hprot              in     4      hclk      protection, ignored
ahb_hwdata             in     32     hclk      write data
ahb_hready             in     1      hclk      previous transfer done
ahb_hreadyout          out    1      hclk      slave ready
ahb_hresp              out    1      hclk      ERROR response
ahb_hrdata             out    32     hclk      read data
scan_en                in     1      .         scan shift enable
scan_mode              in     1      .         scan mode, bypasses reset synchronizers
scan_in                in     11     .         chain inputs
scan_out               out    15     .         chain outputs and lane compare
=====================  =====  =====  ========  ===============================================

Lane L serves actuator L/2. Its reader is the first reader (A) of the head
when L is even and the second reader (B) when L is odd.

Each converter sample is a 7-bit two's complement value. In the stream word
A0 and B0 are the two lanes' samples of one bit cell, and A1 and B1 those of
the next cell. Each is an 8-bit two's complement value in [7:0], [15:8],
[23:16] and [31:24] for A0, B0, A1 and B1.

1.2 Scan Chains
---------------

Every chain stays in one clock domain. The four lanes share their chain
inputs, and scan_out carries lane 0's chain outputs and a compare bit for each
lane chain, high in any shift cycle in which lane 1, 2 or 3 differs from
lane 0.

=========  ==================================  ===============================
bits       scan_in                             scan_out
=========  ==================================  ===============================
[3:0]      lane chains 0 to 3, all four lanes  lane 0 chains 0 to 3
[7:4]      estimator chains 0 to 3             lane compare, chains 0 to 3
[9:8]      top clk_core chains 0 and 1         .
[10]       top hclk chain                      .
[11:8]     .                                   estimator chains 0 to 3
[13:12]    .                                   top clk_core chains 0 and 1
[14]       .                                   top hclk chain
=========  ==================================  ===============================

In functional use scan_en and scan_mode are held low, and every scan_out bit
is then low. In shift mode both are high, both clocks run at 100 MHz, the reset synchronizers are bypassed and
every clock gate is enabled.

2. Clocks and Resets
====================

clk_core and hclk are asynchronous. The only crossing is the AHB bridge,
a four-phase request and acknowledge handshake through two-flop
synchronizers, with a second handshake of the same kind that reopens the
bridge after a core reset. Address, data and direction are held stable while
the request is high.

rst_core_n is asserted asynchronously and released through a two-flop
synchronizer in clk_core. The partitions get the synchronized reset as the
registered synchronous reset core_rst_n. hresetn must be released
synchronously to hclk, as AHB-Lite requires, so the AHB slave takes it
directly as a synchronous reset and accepts a transfer in the first cycle
after its release. The hclk domain also keeps a flag that rst_core_n sets
asynchronously, so no core reset, however short, goes unseen by the slave.
The flag is released only after the core domain has left reset, so it stays
set while clk_core is stopped.

The table gives what each reset alone does.

==============  ===============================================  ===============================================
event           core domain                                      hclk domain
==============  ===============================================  ===============================================
rst_core_n      lanes, estimator, sequencer, packers and         every transfer to the block, including one in
alone           register file return to their reset values;      flight or queued, ends with an ERROR response
                eq\_ valid and rg\_ outputs are low from the     and has no effect, until the core side of the
                third clk_core rising edge after rst_core_n      bridge has opened and the slave has seen it
                falls; the skew log contents are kept and
                LOG_COUNT, LAST0 and LAST1 return to zero
hresetn alone   keeps running with its programmed registers;     the slave returns to idle with ahb_hreadyout
                a transfer whose address phase was sampled       high; the bridge's request, its queued
                before hresetn is asserted completes in the      transfers and the held address, data and
                core domain, so a write lands, and its           direction registers keep their values
                response is dropped
==============  ===============================================  ===============================================

The bridge holds five transfers, the one in its handshake and four queued
behind it, and serves them in order. With clk_core at or above the hclk
frequency a handshake takes at most 22 hclk periods of time in which clk_core
runs. Each hresetn assertion can leave behind one transfer whose response is
dropped, so hresetn is bounded as follows. Every transfer whose address
phase has been sampled reaches the core domain when at most three hresetn
assertions begin within any stretch of time in which clk_core runs for less
than 110 hclk periods in all. An assertion may be as short as one hclk edge.
With clk_core running this allows three assertions in any 110 hclk cycles,
and with clk_core stopped three until it has run for 110 hclk periods again.
Beyond the bound a transfer that finds the queue full waits in its data
phase until a place is free, and an hresetn during that wait drops it.

After a core reset the core side of the bridge opens at the fifth clk_core
rising edge after rst_core_n rises. After a shorter reset it opens later, at
the third clk_core rising edge after the hclk side has taken the reset, which
it does at the second hclk rising edge after rst_core_n falls, or at the
third if a request is high then. While clk_core is stopped the core side does
not open. The first transfer served is one whose address phase is sampled at
the fourth hclk rising edge after the core side opens, or at the fifth when
that rising edge falls within the resolution time of the synchronizer. A
transfer sampled at an earlier edge ends with an ERROR response.

rg_gate is sampled by a port register without reset. After a core reset the
sequencer takes a rise only when that register samples the gate high at the
fourth clk_core rising edge after rst_core_n rises or later, having sampled
it low at the edge before. A gate held high through the release, or first
sampled high at one of the first three edges, starts nothing, and the head
stays idle until the gate falls and rises again.

3. Register Map
===============

All registers are 32 bits wide and live in the clk_core domain. Only 32-bit
transfers (ahb_hsize = 2) to word addresses are accepted. A transfer of any
other size, and any transfer to an unmapped address, gets an ERROR
response. Reserved bits read as zero and ignore writes.

==========  ============  ======  ========================================
offset      name          access  function
==========  ============  ======  ========================================
0x000       ID            RO      0x5453_4101
0x004       CONTROL       RW      head enables
0x008       STATUS        RO      sequencer states and head status
0x00C       ERROR         W1C     sticky error causes
0x010       NOMINAL       RW      nominal offset d per head
0x014       LOOP          RW      loop filter gains
0x018       SLICER        RW      slicer level
0x01C       RATE          RW      nominal bit-cell period
0x020       FLOOR         RW      correlation peak floor
0x024       ACQUIRE       RW      preamble decision time
0x028       LOCK          RW      lock detector level
0x030       PHASE_ADDR    RW      phase table index and lane select
0x034       PHASE_DATA    RW      phase table coefficient
0x040       LOG_COUNT     RO      next log entry of each head
0x044       LAST0         RO      head 0's most recent log entry (release 1.2)
0x048       LAST1         RO      head 1's most recent log entry (release 1.2)
0x800       LOG0          RO      head 0 skew log, 256 words
0xC00       LOG1          RO      head 1 skew log, 256 words
==========  ============  ======  ========================================

3.1 Fields
----------

The fields of each register are listed below.

============  =======  =====  ===========================================================
register      bits     reset  field
============  =======  =====  ===========================================================
CONTROL       [0]      1      enable head 0; while 0 its read gate is ignored
CONTROL       [1]      1      enable head 1
STATUS        [1:0]    0      rg_aligned
STATUS        [3:2]    0      rg_locked
STATUS        [5:4]    0      rg_error
STATUS        [9:8]    0      head 0 state: 0 idle, 1 capture, 2 estimate, 3 track
STATUS        [11:10]  0      head 1 state
STATUS        [19:16]  0      out_locked of lanes 0 to 3
ERROR         [0]      0      head 0 lane overrun (either lane)
ERROR         [1]      0      head 0 pointer clamp (either lane)
ERROR         [2]      0      head 0 flagged estimate (fit guard or floor)
ERROR         [3]      0      head 0 packer slip
ERROR         [11:8]   0      the same four causes for head 1
NOMINAL       [5:0]    0      d of head 0, signed, -29 to 29 (stored saturated)
NOMINAL       [13:8]   0      d of head 1
LOOP          [3:0]    3      proportional gain, a right shift
LOOP          [11:8]   8      integral gain, a right shift
SLICER        [7:0]    96     slicer level in output units
RATE          [11:0]   0      bit-cell period is 1 + RATE / 16384 samples
FLOOR         [15:0]   256    smallest accepted peak, compared with peak bits [21:6]
ACQUIRE       [11:0]   320    cycles from gate rise with preamble decisions
LOCK          [7:0]    24     lock detector error level
PHASE_ADDR    [4:0]    0      tap index, 0 to taps - 1
PHASE_ADDR    [9:5]    0      phase, 0 to 31
PHASE_ADDR    [19:16]  0      lane select mask, bit L for lane L
PHASE_DATA    [7:0]    .      coefficient, signed, 64 is unity
LOG_COUNT     [7:0]    0      sequence number of head 0's next entry
LOG_COUNT     [15:8]   0      sequence number of head 1's next entry
LAST0         [22:0]   0      bits [22:0] of head 0's most recent log entry
LAST0         [23]     0      1 once head 0 has written an entry since the core reset
LAST0         [31:24]  0      sequence number of that entry
LAST1         [31:0]   0      the same for head 1
============  =======  =====  ===========================================================

An ERROR bit is set by hardware at the end of the cycle after the event and
cleared by writing 1 to it. When firmware clears a bit in the same cycle as
hardware sets it, the bit stays set. rg_error[a] is the OR of head a's four
bits, one cycle later. A disabled head (CONTROL) sees its read gate as low,
and enabling a head whose gate is already high waits for the next rise.

A write to PHASE_DATA writes the coefficient at PHASE_ADDR into every lane
whose select bit is set. A read returns the coefficient of the lowest
selected lane, or zero when no lane is selected. Each access to PHASE_DATA
then advances the index by one, tap first, from the last tap of a phase (or
any tap index at or above the tap count) to tap 0 of the next phase, and
from phase 31 to phase 0. The phase table is reset to the built-in table
that the project's generator gives for the lane's tap count.

A transfer reaches the core domain in the clk_core cycle that begins at the
fourth rising edge after hclk edge H + 1, where H is the hclk edge that
samples its address phase, when no earlier transfer is still in the bridge.
A write to a RW register is in effect from that cycle. The cycle before it
is the transfer's command cycle, and a read of any register but PHASE_DATA,
LAST0 and LAST1 returns the register's value in that cycle. The sequencer
and the lanes read the registers every cycle. An estimate reads NOMINAL in
its est_start cycle (section 6) and FLOOR 49 cycles later, in the cycle
before its fit starts, or later by the wait when the other head holds the
fit unit. A write that takes effect after the cycle in which the estimate
reads the register leaves that estimate unchanged and is used by the next
one.

3.2 Skew Log
------------

Each estimate, aborted or flagged ones too, writes one entry into its head's
log at the address given by its sequence number, which then advances by one
and wraps from 255 to 0. The log RAM keeps its contents through both resets,
and a core reset returns the sequence numbers to zero. An entry whose
est_log_valid comes in a cycle that ends by the second clk_core rising edge
after rst_core_n falls is still written, and one whose est_log_valid comes
later is not.
Entries not yet written since power-up read as unknown values.

=======  ==========================================================
bits     field
=======  ==========================================================
[10:0]   offset, signed, in 1/32 sample (second reader against first)
[20:11]  peak, bits [21:12] of the winning correlation point
[21]     aborted: the read gate rose again during the estimate
[22]     fit guard: divisor zero or more, or peak below FLOOR
[23]     reserved, zero
[31:24]  sequence number
=======  ==========================================================

The hardware write of an entry takes the log RAM port in the cycle after
est_log_valid, which is the first cycle of rg_aligned[a] for an estimate
that loads. An AHB read takes the port in the cycle in which it reaches the
core domain (section 3.1). A hardware write and an AHB read of the same log
in one cycle are ordered write first, and the read takes the port one cycle
later. The outcomes of a read of the entry's address are therefore fixed as
follows: a read that reaches the core before the write's cycle returns the
old word, and one that reaches it in that cycle or later returns the new
entry. A read of another address in the write's cycle returns its stored
word. AHB writes to the log windows end with an OKAY response and change
nothing.

3.3 Last Entry Registers
------------------------

Release 1.2 adds LAST0 and LAST1, so that firmware can read each head's
latest estimate in one access, without LOG_COUNT and without the log RAM's
port. Up to release 1.1, offsets 0x044 and 0x048 were unmapped and gave an
ERROR response. From release 1.2 on they answer OKAY.

LAST of a head holds the entry that was last written into that head's log,
in the log-entry format of section 3.2, with bit 23 set. Every entry
written updates it, aborted and flagged estimates included. LAST is loaded
at the end of the cycle in which the entry takes the log RAM port, so the
new value stands from the next cycle on. A read of LAST that reaches the
core domain (section 3.1) before the write's cycle returns the previous
value, and one that reaches it in that cycle or later returns the new one,
as for a read of the entry's log address. The read does not take the log
RAM port and never waits for a write.

A core reset clears both registers, bit 23 included, so an all-zero entry
can be told from no entry. hresetn alone leaves them unchanged. Writes to
them end with an OKAY response and change nothing, as for the other RO
registers. The core domain answers a read of LAST three clk_core cycles
after its command cycle, where it answers a plain register read after one
and an uncontended log read after four.

4. Lane Partition
=================

tsa_lane is placed four times. Every output is driven by a flip-flop, and
every input reaches a flip-flop or an SRAM pin through at most a small cone.

==============  =====  =====  ===================================================
port            dir    width  function
==============  =====  =====  ===================================================
clk_core        in     1      core clock
core_rst_n      in     1      synchronous reset, active low
adc_sample      in     14     two samples, earlier in [6:0]
seq_capture     in     1      pulse: capture the next 256 samples, restart the loop
seq_acquire     in     1      level: decisions from the 2T preamble pattern
cap_read        in     1      capture buffer read enable
cap_addr        in     6      capture buffer word address
cap_rdata       out    28     capture buffer word, two cycles after cap_read
set_load        in     1      pulse: add set_delta to the delay
set_delta       in     12     signed delay increment, 1/32 sample
out_data0       out    8      earlier bit-cell sample
out_data1       out    8      later bit-cell sample
out_valid       out    2      out_data0 and out_data1 valid; [1] only with [0]
out_index0      out    3      number of out_data0's cell since set_load, modulo 8
out_index1      out    3      number of out_data1's cell
out_delay       out    10     delay, unsigned, 1/32 sample
out_locked      out    1      loop locked
out_overrun     out    1      pulse: a cell was dropped
out_clamp       out    1      pulse: the read pointer was clamped
cfg_select      in     1      this lane takes the phase table access
cfg_write       in     1      phase table write
cfg_read        in     1      phase table read
cfg_index       in     10     {phase[4:0], tap[4:0]}
cfg_wdata       in     8      coefficient
cfg_rdata       out    8      coefficient, two cycles after cfg_read
cfg_gain_p      in     4      LOOP[3:0]
cfg_gain_i      in     4      LOOP[11:8]
cfg_slice       in     8      SLICER[7:0]
cfg_rate        in     12     RATE[11:0]
cfg_lock        in     8      LOCK[7:0]
scan_en         in     1      scan shift enable
scan_mode       in     1      scan mode
scan_in         in     4      chain inputs
scan_out        out    4      chain outputs
==============  =====  =====  ===================================================

4.1 Capture
-----------

seq_capture is high for one cycle. The sample pair registered by the input
register in the cycle after seq_capture is sampled high is captured first.
The next 256 samples are written four to a word, sample 4w + i of the
capture at bits [7i+6:7i] of word w, one write every other cycle. Both lanes
of a head receive seq_capture in the same cycle, so their captures start on
the same converter sample.

A capture write and an estimator read in the same cycle give the port to the
write, and the read returns an unspecified word. The sequencer starts an
estimate only after the capture has ended, and aborts it before a new
capture starts, so the case only occurs in an aborted estimate.

4.2 Delay, Loop and Output
--------------------------

The delay (out_delay) is the lag, beyond a fixed base delay of 2 samples, at
which the lane releases a bit cell after the converter delivered the sample
at the cell's position. It ranges from 0 to 1023 (31 31/32 samples), resets
to 0 and changes only by set_load, which adds set_delta in one cycle and
saturates at both ends of the range. The loop moves only the cell
positions, so a load does not disturb its phase. A cell is released in the
first cycle in which its position, delayed by the base and the delay, has
been written; two cells leave in a cycle when two are ready, and a third
waits in the one-entry backlog for the next cycle. A cell is dropped, and
out_overrun pulses, only when the backlog is already full. A cell that falls
behind the oldest sample that the ring keeps is skipped, and out_clamp
pulses.

After set_load, out_valid is low for the lane's pipeline depth. out_index
numbers every cell from the first one released after set_load, counting the
cells released while out_valid is low and the cells dropped, so two lanes of
one head number the same cell alike.

4.3 Phase Table Access
----------------------

A write with cfg_select high stores cfg_wdata at cfg_index. A read with
cfg_select high returns the coefficient on cfg_rdata two cycles later. Both
are single-cycle pulses from the top's configuration bus.

5. Estimator Partition
======================

tsa_estimator is placed once. Every output is driven by a flip-flop.

==============  =====  =====  ===================================================
port            dir    width  function
==============  =====  =====  ===================================================
clk_core        in     1      core clock
core_rst_n      in     1      synchronous reset, active low
cap0_read       out    1      lane 0 capture buffer read (cap1\_ to cap3\_ alike)
cap0_addr       out    6      lane 0 capture buffer word address
cap0_rdata      in     28     lane 0 capture buffer word
set0_load       out    1      lane 0 settings load (set1\_ to set3\_ alike)
set0_delta      out    12     lane 0 delay increment
dly0_delay      in     10     lane 0 out_delay (dly1\_ to dly3\_ alike)
est_start       in     2      pulse per head: capture ended, start the estimate
est_abort       in     2      pulse per head: read gate rose again, abort
est_busy        out    2      estimate of the head running
est_loaded      out    2      pulse per head: set_load driven to both lanes
est_log_valid   out    2      pulse per head: est_log_data holds its log entry
est_log_data    out    32     log entry without the sequence number
cfg_nominal0    in     6      NOMINAL[5:0]
cfg_nominal1    in     6      NOMINAL[13:8]
cfg_floor       in     16     FLOOR[15:0]
scan_en         in     1      scan shift enable
scan_mode       in     1      scan mode
scan_in         in     4      chain inputs
scan_out        out    4      chain outputs
==============  =====  =====  ===================================================

At most one bit of est_log_valid is high in a cycle. est_log_data bits
[31:24] are zero; the top adds the sequence number. est_loaded is high in the
same cycle as the two set_load outputs of its head.

When both heads finish their correlation in the same cycle, head 0 takes the
fit unit first and head 1 waits for one fit. An abort ends the head's
estimate within two cycles, loads nothing and leaves an entry with the
aborted bit set and offset and peak zero.

6. Operation of a Head
======================

Each head has a read-gate sequencer with four states. The table gives what
moves it. rg_gate is sampled by a port register, and the state follows one
cycle later. est_start is high 132 cycles after the first cycle in which
rg_gate is high at the port.

==========  ================================  ===========================================
state       entered when                      actions
==========  ================================  ===========================================
idle        reset, or rg_gate low             packer FIFOs cleared and eq\_ valid low
                                              from the fourth cycle of idle
capture     rg_gate rises and the head is     seq_capture to both lanes, seq_acquire
            enabled                           high, 128 cycles
estimate    capture ends                      est_start; waits for the log entry
track       the log entry arrives             packer runs; seq_acquire falls ACQUIRE + 2
                                              cycles after rg_gate is first high at the
                                              port, or at the return to idle if earlier
==========  ================================  ===========================================

rg_gate falling in capture ends the capture and returns the head to idle
without an estimate or log entry. rg_gate falling during an estimate lets
the estimate finish and load, and the head then returns to idle. rg_gate
rising again during an estimate aborts it (est_abort), which writes an
aborted log entry, and starts a new capture at once.

rg_aligned[a] rises in the cycle after est_loaded[a], the first cycle in
which both lanes of head a use the new settings, and falls when the head
leaves track. An est_loaded[a] in the cycle in which the head leaves
estimate for idle or capture leaves rg_aligned[a] low. A flagged or aborted
estimate loads nothing, leaves rg_aligned low and, when flagged, sets the
ERROR cause. rg_locked[a] is high while both lanes of head a report
out_locked.

The packer of head a keeps an 8-cell FIFO for each of its two lanes and
pairs the lanes' cells by out_index. After a clear, the later of the two
lanes' first cells sets the start index, and each FIFO then takes only
consecutive indices. A cell whose index is behind the expected one is
discarded, because its partner was passed before the start. A cell whose
index is ahead means that a cell was lost, which is a slip. Both FIFOs are
cleared while the head is not in track and in the three cycles that start
with est_loaded[a]. A 32-bit word leaves, with eq_act valid high, in each
cycle in which both FIFOs hold at least two cells. A slip, or occupancies
that differ by more than 2, sets the slip cause and clears both FIFOs.

The two lanes of a head can start their numbering one cell apart after a
load, so the packer checks the pairing against the data before it sends a
word. After a clear at est_loaded[a] or at the entry to track, the first 16
words (N = 32 cells of each lane) are sliced at half the SLICER level and
are not sent. The packer sums the products of lane A's decision at index j
and lane B's at j + s over them for s = -1, 0 and +1. A shift whose sum is
above both others moves lane B's indices by -s for the rest of the track,
and both FIFOs are cleared once more. Otherwise the pairing is kept. The two
words released while the result is formed are dropped. With both lanes
delivering two cells a cycle from cycle n, the first word leaves in cycle
n+22 when the pairing is kept and in cycle n+25 after a shift, against n+4
without the check. A slip clear keeps the shift, and a slip during the
scoring starts it again.

The settings latency is counted from the converter sample that the last
capture word holds, at the adc\_ ports, to the first cycle of rg_aligned.
Every uncontended estimate gives 63 cycles, against the requirement's 96.

A fit holds the estimator's fit unit for six cycles, so two estimates
compete for it only when their gates are first high at the port less than
six cycles apart. The head whose gate came second, or head 1 when both came
in one cycle, then waits for the rest of the other head's fit, and its
latency is 69 - k cycles for gates k cycles apart. The other head keeps 63
cycles. The bound with contention is 78 cycles, the budget of Reader Skew
Aligner: Design Plan, section 5.2.
