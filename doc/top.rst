.. ===========================================================================
.. top.rst : the top level's own logic
.. ===========================================================================

==================================
Reader Skew Aligner: Top Level
==================================

1. Design
=========

tsa_top places the four lane partitions and the estimator partition and holds
the logic that joins them to the firmware, the read gates and the equalizer.
Lane L is placed as u_lane\ *L* and serves head L/2. Lanes 2a and 2a+1 are the
first (A) and second (B) reader of head a. The estimator is placed as
u_estimator. Neither partition takes a parameter override.

The units of the top are listed below, one module each.

===================  ==================  =========  ===========  ==============================================
unit                 module              instances  clock        function
===================  ==================  =========  ===========  ==============================================
AHB-Lite slave       tsa_ahb_slave       1          hclk         address decode, wait states, responses
bridge               tsa_ahb_bridge      1          both         four-phase handshake into clk_core
register file        tsa_register_file   1          clk_core     registers, error causes, read response
configuration bus    tsa_config_bus      1          clk_core     PHASE_ADDR and phase table accesses
sequencer            tsa_sequencer       2          clk_core     read gate of one head, rg_aligned, rg_locked
log controller       tsa_log_control     2          clk_core     skew log of one head around tsa_log_ram
packer               tsa_packer          2          clk_core     pairs a head's lanes onto eq_act\ *a*
packer FIFO          tsa_packer_fifo     4          clk_core     eight-cell FIFO of one lane, inside a packer
scan compare         tsa_scan_compare    1          none         lane chain compare in shift
reset control        tsa_reset_control   1          both         reset synchronizers, core_rst_n pipeline
===================  ==================  =========  ===========  ==============================================

The adc_lane\ *L* ports connect straight to the lanes' adc_sample, and the
lane's input register serves as the port register. The cap\_, set\_ and dly\_ buses
run between the estimator and the lanes without a register in the top. Every
other partition input is driven by a top flip-flop, and every top output
port except scan_out comes from a flip-flop: rg_aligned, rg_locked and
rg_error, eq_act0_data, eq_act0_valid, eq_act1_data and eq_act1_valid in
clk_core, and ahb_hreadyout, ahb_hresp and ahb_hrdata in hclk. rg_gate is
registered on entry.

2. AHB-Lite Slave
=================

The slave samples an address phase when ahb_hsel, ahb_hready and
ahb_htrans[1] are high and it is not busy with a transfer of its own. It
decodes the transfer in the same cycle and answers in the data phase that
follows. ahb_hburst and ahb_hprot are ignored. hresetn is taken directly as
a synchronous reset. A transfer whose address phase is sampled at the first
hclk edge with hresetn high is served.

A transfer is answered as shown below, the first matching row deciding.

==========================================================  ========================================
transfer                                                    response
==========================================================  ========================================
IDLE or BUSY, or ahb_hsel low                               OKAY, zero wait
ahb_hsize other than 2, or ahb_haddr[1:0] not zero          ERROR
unmapped word address                                       ERROR
core domain in reset, as seen by the hclk flag (section 9)  ERROR
mapped address                                              wait states, then OKAY
core domain enters reset during the wait states             ERROR, the request is dropped
==========================================================  ========================================

The mapped word addresses are 0x000 to 0x028, 0x030, 0x034, 0x040, 0x044 and
0x048 (release 1.2) and the two log windows 0x800 to 0xFFF. An ERROR takes two cycles, the first with
ahb_hresp high and ahb_hreadyout low, the second with both high. An address
phase presented in the second cycle is sampled, because ahb_hready is high
then.

3. Bridge
=========

The bridge carries one transfer at a time from hclk to clk_core with a
four-phase request and acknowledge, each synchronized by tsa_sync. In the
first data-phase cycle the hclk side loads the held address, direction and
write data and raises the request. If the previous handshake has not yet
returned to zero, or transfers already wait, it puts them at the back of a
queue of four in that cycle instead, and the queue's head is loaded into the
held registers as soon as the handshake has returned to zero. The slave
keeps the queue slot of its own transfer and waits for that slot's launch.
The held registers have no reset and load only then, so they are stable for
as long as clk_core can see the request. The core side
copies them into its command registers in the cycle in which the
synchronized request is first seen, answers from the register file, holds
the read data and raises the acknowledge. The hclk side takes the read data
when the synchronized acknowledge is high, ends the data phase and drops the
request, and the acknowledge falls once the core side sees the request low.

The data-phase length measured in the unit bench at 400 MHz and 1.1 GHz over
five clock phases is given below.

=================================  ====================================
access                             data-phase cycles, last one included
=================================  ====================================
register read or write             6 to 7
PHASE_DATA read                    7
log window read                    7 to 8
LAST read (release 1.2)            not measured
=================================  ====================================

A LAST read answers in the core domain two clk_core cycles later than a
register read and one earlier than an uncontended log read, so its data
phase lies between theirs at these clocks.

Two rules keep the handshake whole across a reset of one side.

- hresetn resets neither the request nor the queue. A request already raised
  completes its four phases in the background, the queued transfers are
  launched in order, the writes land in the core domain, and the responses
  are dropped. A transfer accepted after hresetn takes its place behind
  them at its first data-phase edge. This avoids a short request pulse that
  the core side could acknowledge after a new request has been raised.
- The hclk flag of a core reset drops the request and the queued transfers
  and ends the transfer with ERROR. The hclk side then reports the reset as
  taken (reset_seen) once its request is low. The core side opens only when
  it has left reset and sees reset_seen, and it arms for a request only when
  it is open and sees the request low. A request raised at the hclk edge at
  which the flag is first registered is therefore seen low again before the
  core side arms, and a request dropped late is never served. The hclk flag
  is released from the core side's open flag, so the slave accepts nothing
  while the core domain is in reset.

Both rules hold at any ratio of the two clocks and with clk_core stopped. A
stopped clk_core without a core reset leaves a transfer waiting.

The bound on hresetn in *Ports and Registers*, section 2, follows from the
handshake time and the bridge's five places. The longest handshake, from
one launch to the next, is listed below for the slowest access, a log read
that meets a log write.

=================================================  ======================
step                                               edges, at most
=================================================  ======================
request through tsa_sync into clk_core             3 clk_core
command cycle, log read, response, acknowledge     7 clk_core
acknowledge through tsa_sync, request dropped      4 hclk
request low through tsa_sync, acknowledge dropped  4 clk_core
acknowledge low through tsa_sync, next launch      4 hclk
=================================================  ======================

The sum is 14 clk_core and 8 hclk periods, so 22 hclk periods with clk_core
at the hclk frequency and fewer above it. Without hresetn the bridge holds
at most two transfers, the slave's own and the one before it returning to
zero. Each hresetn assertion can add one more that nobody waits for. The
transfers are served in order, so the oldest of these was captured less than
five handshakes, 110 hclk periods of running clk_core, before any later
moment at which it still waits, and every one of them was left behind by an
assertion since then. Three assertions within that time bring the bridge to
its five places and never beyond. A transfer that finds the queue full waits
in STATE_ACCESS until a place is free.

4. Register File
================

The register map and fields are those of Reader Skew Aligner: Ports and
Registers, section 3. The register file decodes one command a cycle after the
bridge's start and answers one cycle later for a register, or when the
configuration bus or a log controller has the data. A write takes effect at
the end of the command cycle.

The rules that the map leaves open are settled as follows.

=============  ==============================================================================
register       rule
=============  ==============================================================================
CONTROL        A disabled head sees its read gate as low. A rise while disabled starts
               nothing, and enabling a head whose gate is already high waits for the next rise.
STATUS         [19:16] and the lane error causes come through one register stage.
ERROR          A lane pulse or log entry in cycle m sets its bit at the end of cycle m+1.
               rg_error[a] follows the OR of the four bits of head a one cycle later.
NOMINAL        A written value outside -29 to 29 is stored as the nearer limit and read back so.
PHASE_ADDR     A tap index at or above the last tap moves to tap 0 of the next phase on the
               next PHASE_DATA access. The tap count is the parameter TAPS of tsa_config_bus,
               6, and must match the lane's. The phase wraps from 31 to 0.
LOG_COUNT      A core reset returns the sequence counters to zero. hresetn leaves them.
               The log contents are kept through both resets.
LAST0, LAST1   (Release 1.2.) A read is decoded in the command cycle into two pipeline
               stages and takes the head's last entry in the second, so it answers three
               cycles after the command cycle and holds every entry written up to the
               cycle after the command cycle. A core reset clears both. hresetn leaves them.
RO registers   Writes to ID, STATUS, LOG_COUNT, LAST0 and LAST1 end with OKAY and change
               nothing.
log windows    Writes end with OKAY and change nothing.
=============  ==============================================================================

5. Configuration Bus
====================

The configuration bus owns PHASE_ADDR and turns each PHASE_DATA access into
one bus cycle on the lanes' cfg\_ inputs. The settings cfg_gain_p,
cfg_gain_i, cfg_slice, cfg_rate and cfg_lock, and the
estimator's cfg_nominal0, cfg_nominal1 and cfg_floor, are driven directly by
the register flip-flops.

The two bus cycles are listed below, counted from the cycle n in which
cfg_write or cfg_read is high.

==============  =====================================================  ==========================================
access          cycle n                                                return
==============  =====================================================  ==========================================
write           cfg_write, cfg_select = lane mask, cfg_index,          response in cycle n
                cfg_wdata
read            cfg_read, cfg_select = lowest selected lane only,      cfg_rdata of that lane sampled in cycle
                cfg_index                                              n+2, response in n+3
read, no lane   no bus cycle                                           zero, at once
==============  =====================================================  ==========================================

cfg_index is {phase, tap} from PHASE_ADDR, which advances by one tap in the
cycle of the access.

6. Read-Gate Sequencer
======================

Each head has a sequencer with the four states of Ports and Registers,
section 6. rg_gate is registered on entry without reset, as is the edge
detector behind it. A gate that stays high through a reset is therefore not
taken as a rise. A rise of the registered gate moves the head to capture in the
next cycle. Let c be the cycle in which seq_capture is high.

The events of a normal sector are listed below.

========================================  ====================  ======================================
event                                     cycle                 note
========================================  ====================  ======================================
rg_gate high at the port                  c-2
seq_capture and seq_acquire rise          c                     both lanes of the head
samples captured at the adc\_ ports        c+1 to c+128          256 samples, as the lanes define it
est_start                                 c+130                 estimate state from c+130
rg_aligned rises                          one after est_loaded
track                                     one after the entry   on est_log_valid of the head
seq_acquire falls                         c+ACQUIRE             ACQUIRE is read in cycle c-1, and the
                                                                fall comes at the return to idle if
                                                                that is earlier
========================================  ====================  ======================================

The capture state lasts 130 cycles, which leaves the lanes one cycle after
the last captured sample to write their last buffer word before est_start.
The special cases are handled as follows.

- rg_gate low, or the head disabled, in capture returns the head to idle
  without an estimate.
- In estimate the head waits for its log entry. If the gate is then low the
  head returns to idle, otherwise it enters track.
- A rise in estimate sends est_abort and starts a new capture in the same
  cycle. A rise that meets the log entry in one cycle still wins, because
  the new sector's preamble is already passing. The estimator must therefore
  accept an abort for a head that has just finished.
- rg_aligned is set by est_loaded in estimate or track and cleared when the
  head goes to idle or capture. The clear wins over an est_loaded in the
  same cycle. rg_locked is the AND of the two lanes' out_locked, registered.
- est_busy is not used by the top.

7. Skew Logs
============

Each head's log controller registers est_log_valid and est_log_data[23:0]
and writes {sequence number, data} into tsa_log_ram in the next cycle, at the
address given by the sequence number, which then advances and wraps from 255
to 0. A read from the register file is held until the RAM port is free and
returns its word two cycles after it is issued. An entry with bit 22 (fit
guard) set raises the head's flagged-estimate cause. From release 1.2 the
controller also holds last_entry, which loads {sequence number, 1, data[22:0]}
at the end of the cycle in which the entry is written into the RAM and which
a core reset clears. It is the source of the LAST register of its head.

The outcomes of a read request in cycle n against an entry are given below.
The latency is counted from the request to the read response.

==================================  =========  ==================================
entry on est_log_valid              latency    data read
==================================  =========  ==================================
none                                3          stored word
cycle n, same address               4          the new entry
cycle n, other address              4          stored word
cycle n-1                           3          the new entry when the address matches
cycle n+1                           3          the old word, the read goes first
==================================  =========  ==================================

The RAM port is therefore ordered hardware write first, and a read that meets
a write completes one cycle later.

8. Packers
==========

The packer of head a pairs the cells of lanes 2a (A) and 2a+1 (B) by their
out_index and sends a word {B1, A1, B0, A0} on eq_act\ *a*. The lane outputs
pass two register stages. The second stage carries the start index, which is
the later of the two lanes' first cells after a clear, taking the 3-bit
indices as a window of four around each other. From then on each lane's FIFO
expects consecutive indices.

The per-cell rules are listed below.

=========================================  ==========================================
cell index against the expected one        action
=========================================  ==========================================
equal                                      enters the lane's FIFO
lower (1 to 4 behind)                      discarded, the partner has passed it
higher (1 to 3 ahead)                      slip, the lane dropped a cell
=========================================  ==========================================

A word leaves when both FIFOs hold at least two cells. A slip is also raised
when the two occupancies differ by more than 2. A slip clears both FIFOs one
cycle after it is found and sets the head's slip cause at the end of that
clearing cycle, and the next cells set a new start. The cycle of the first
word after a slip clear, or after the shift clear when the lanes do not
deliver two cells in every cycle, is free. Both FIFOs are also cleared while
the head is not in track and in the three cycles that start with
est_loaded, because the lanes still deliver cells of the old numbering in
the load cycle and the one after it.
Once the start alignment below is done, a lane cell presented in cycle n
leaves on eq_act\ *a* in cycle n+4 at the earliest.

Each FIFO writes two slots past its tail every cycle and keeps those that
its count admits. Outside a clear at most five of the eight slots are in use,
so the written slots are always free.

8.1 Start Alignment
-------------------

Each lane decides alone which cell is its first after set_load. When a
cell's release falls within the estimate's error of the reposition boundary,
the two lanes number the sector one cell apart (Reader Skew Aligner: Lane
Partition, section 10.2), and pairing by index would then pair every cell
with its neighbour. The packer corrects this from the data before it sends
the first word.

After a clear at est_loaded or at the entry to track, the first 16 words
that the FIFOs release, 32 cells of each lane, are scored and not sent. Each
cell is sliced as the lane slices it, to +1 above SLICER/2, to -1 below
-SLICER/2 and to 0 otherwise. Over these cells the packer sums three scores,
with dA and dB the decisions of lanes A and B and j the cell index:

::

    S(s) = sum_j dA(j) dB(j + s)        s = -1, 0, +1

S(0) has 32 products and the shifted scores 31, because the first word has
no cell before it. The expected scores over the 32 cells of a correct pairing
are given below.

=================  ======  ===============
data               S(0)    S(-1), S(+1)
=================  ======  ===============
2T preamble        16      0
random PR1 data    16      8
=================  ======  ===============

Without noise S(0) of the true pairing is never below a shifted score, so a
shift is taken only when its score is above both others, and a tie keeps
the pairing. A win of S(+1) means that lane B numbers every cell one higher
than lane A, and 1 is then subtracted from every later index of lane B. A
win of S(-1) adds 1. The shift is applied ahead of the start index, and
both FIFOs are cleared once more so that the next cells set a new start.

The slicing is registered with the word, the scores one cycle later and
the result one cycle after that. The two words released in the meantime
cannot be held by the eight-cell FIFOs and are dropped. The table gives the
first word after a clear, for lanes that deliver two cells in every cycle
from cycle n on.

==============================  ====================  ======================
case                            first word on eq_act  cells unsent, A and B
==============================  ====================  ======================
pairing kept                    cycle n+22            36 and 36
shift taken, S(-1) wins         cycle n+25            41 and 40
shift taken, S(+1) wins         cycle n+25            40 and 41
==============================  ====================  ======================

The lanes' first cells after a load appear 15 cycles after est_loaded, so
the cells held back lie in the preamble when the sync mark leaves the lanes
at least 40 cycles after est_loaded. The shift holds through slip clears,
which leave the lanes' numbering as it was, and returns to zero at the next
clear by est_loaded or track entry. A slip during the scoring starts the
scoring again. The alignment adds 59 flip-flops and about 490 cells to each
packer.

9. Resets
=========

rst_core_n is synchronized twice, and hresetn is used as it comes. The
synchronizers and the reset pipeline are listed below.

=========================  ========  ==========================  ===========================================
instance                   clock     output                      release after rst_core_n rises
=========================  ========  ==========================  ===========================================
u_core_reset_sync          clk_core  core reset, synchronized    second clk_core edge
core_rst_n pipeline        clk_core  core_rst_n, two stages      fourth clk_core edge
u_core_open                clk_core  core side open              fifth clk_core edge at the earliest
u_core_flag_sync           hclk      hclk flag of a core reset   second hclk edge after u_core_open rises
flag register in slave     hclk      core_down                   third hclk edge after u_core_open rises
=========================  ========  ==========================  ===========================================

Both tsa_reset_sync instances assert asynchronously, so a core reset of any
length is seen in both domains, and scan_mode bypasses them. u_core_open is
cleared by the clk_core synchronizer's output, so it falls at once as well.
It rises when the pipeline has passed the reset and the hclk side's
reset_seen has arrived through its own tsa_sync (Ports and Registers,
section 2, gives the edges). core_rst_n is the synchronous reset of the
partitions and of every clk_core unit in the top, and its last stage is
meant to be buffered out as a tree. The hclk flag is registered once more in
the slave because its assertion is asynchronous to hclk. A transfer whose
address phase is sampled at the fourth hclk edge after u_core_open rises is
the first one served.

The reset of each part of the top is given below.

==============================================  ==============  ==========================================
flip-flops                                      reset           kept through the other reset
==============================================  ==============  ==========================================
slave state, ahb_hreadyout, ahb_hresp           hresetn         yes
bridge request, queue pointers                  hclk flag       yes, through hresetn
held and queued address, data, direction        none            loaded only by a transfer
own queue slot in slave                         none            loaded only by a transfer
held read data                                  none            loaded only by a transfer
reset_seen                                      none            follows the flag and the request
core side open flag                             core reset      yes, through hresetn
registers, sequencers, packers, log control     core_rst_n      yes, through hresetn
log sequence numbers                            core_rst_n      yes, through hresetn
log RAM                                         none            both resets
rg_gate port register, edge detector            none            sampled every cycle
==============================================  ==============  ==========================================

10. Scan
========

The four lanes are identical. Their chains share inputs and are compared
against lane 0 with XOR gates, as described for identical routers in Testing
Embedded Cores in NoC, section Testing All Routers. The compare bit of chain
i is high in any shift cycle in which lane 1, 2 or 3 differs from lane 0 on
that chain.

The scan ports are assigned as shown below.

=========  ==============================  ===============================================
bits       scan_in                         scan_out
=========  ==============================  ===============================================
[3:0]      lane chains, all four lanes     lane 0 chains 0 to 3
[7:4]      estimator chains 0 to 3         compare bits of lane chains 0 to 3
[10:8]     top chains, unused in the RTL   .
[11:8]     .                               estimator chains 0 to 3
[14:12]    .                               top chains, tied low in the RTL
=========  ==============================  ===============================================

The chains of the top are stitched after synthesis and then use
scan_in[10:8] and scan_out[14:12]. scan_en and scan_mode go to every partition.
Every scan_out bit passes an AND gate with scan_mode, in the RTL for [11:0]
and in the stitched netlist for [14:12], so the ports stay low in functional
use and carry no path in the functional mode. Run 11 had timed the chain
ends in that mode against the scan ports' 273 ps budget, and the lane 2
compare path into scan_out[4] missed it by 112 ps.

11. Latency
===========

The settings latency is counted from the last captured sample at the adc\_
ports to the first cycle of rg_aligned, and its budget is that of Reader Skew
Aligner: Design Plan, section 5.2. The share of the top is given below.

==================================================  ======  =============================================
step                                                cycles  path
==================================================  ======  =============================================
last captured sample to est_start                   2       sequencer, est_start from a flip-flop
cap_read, cap_addr and cap_rdata                    0       wires and hold buffers, no register
set_load and set_delta to the lanes                 0       wires and hold buffers, no register
est_loaded to rg_aligned                            1       sequencer, rg_aligned from a flip-flop
==================================================  ======  =============================================

The remaining cycles of the budget belong to the estimator and the lanes.

12. Size and Timing
===================

The logic of the top was synthesized with Yosys and abc against the ASAP7 RVT
SS Liberty (0.63 V, 100 C), the partitions kept as black boxes. The skew log
macros use the typical-only fakeram7_256x32 model, and the figures that
involve them are estimates. The cell counts per unit are listed below.

===================  ==========  =================================
unit                 cells       note
===================  ==========  =================================
AHB-Lite slave       223
bridge               457         two tsa_sync instances included
register file        700
configuration bus    254
sequencers           320         two
log controllers      624         two, plus two SRAM macros
packers              2,484       two, four FIFOs included
reset control        16          four DFFASRHQNx1 included
scan compare         16
top level            6
total                5,100       1,132 flip-flops
===================  ==========  =================================

Flattened, the same logic maps to 4,533 cells with 655 um² of cell area,
besides the two macros of 344 um² each. The total is about half of the
planned 10,000 cells. The packers take half of it, mostly in the FIFO slots
and their two input stages.

Timing at SS, with clk_core at 909 ps, hclk at 2,500 ps and 27 ps setup
uncertainty, is given below for the flattened netlist. The first row is
OpenSTA on the netlist as synthesized. The others follow OpenROAD's
repair_design on a rough global placement, with ideal wires and then with
estimated wire parasitics.

=====================================================  ===========  ========
netlist                                                worst setup  hold
=====================================================  ===========  ========
as synthesized, no buffering                           -311 ps      +44 ps
fanout buffered by repair_design, ideal wires          +190 ps      +44 ps
same, with parasitics of a rough global placement      +75 ps       +45 ps
=====================================================  ===========  ========

All 113 failing endpoints of the unbuffered netlist start at the last
core_rst_n stage, whose fanout is left for the flow to buffer. hclk paths
have more than 850 ps of slack. Paths into and out of the partitions are not
timed here.
