.. ===========================================================================
.. design_review.rst : review findings, fixes and covering runs
.. ===========================================================================

===================================
Reader Skew Aligner: Design Review
===================================

1. Findings on the Architecture Plan
====================================

The architecture plan was reviewed against the requirements alone before any
design work, by working concrete cases through it and recomputing its budgets.
The findings are those of *Reader Skew Aligner: Design Review of the
Architecture Plan*, section 1, and every fix is now part of the specification.
Each row below gives the failing case, its severity, the fix and the run or
test that covers it.

Bench runs are those of the top-level testbench (workload, estimate_offsets,
contention, slow_rate, registers, core_reset, ahb_reset, gates, bad_reader,
delay_range and exact_cells). tests/lane and tests/estimator are the unit benches of the two
partitions. Timing is covered by the sign-off runs of each level and by the
flat timing script across both levels.

====  ====================================  ========  ========================================  ==========================
case  failing case                          severity  fix in the specification                  covered by
====  ====================================  ========  ========================================  ==========================
R1    At a bit-cell rate of 1.00 with d =   high      The two end sums are averaged into one    estimate_offsets (true
      0 and a true offset of +1.75, lags              point, neighbours are taken cyclically,   offsets d+1.75, d-1.9 and
      d-2 and d+2 give equal sums because             the lower lag wins a tie, and the offset  d+2.0), tests/estimator
      the preamble repeats every four                 is wrapped into d-2 to d+2. The same
      lags. Choosing d-2 and fitting                  case then gives +1.79.
      against d-1 gives about -2.2, four
      cells off, and an end peak has one
      neighbour only.
R2    With d = 10 and a true skew of 11.25  high      The offset is the absolute peak lag plus  estimate_offsets (d = 10,
      the peak lies at absolute lag 11                the fraction.                             -17 and 29),
      with fraction +0.25, and adding d                                                         tests/estimator
      once more gave 21.25.
R3    The lane that keeps delay 0 has its   high      Every lane has a fixed base delay of 2    delay_range (skew 0 with
      bit instants 0.25 sample after its              samples and a ring of at least 2 + 31 +   bit instants at 0.25 and
      samples. Its PLL must reach -8/32,              taps + 6 entries, and its read pointer    0.75 sample, skew 31.4),
      which reads a sample not yet                    is clamped at both ends with a sticky     tests/lane
      written, so the pointer wraps into              flag.
      the oldest entry or the integrator
      winds up. An offset of 31.5 fails
      the same way at the top of the
      range.
R4    At a rate of 1.00 a lane locked near  high      A one-entry backlog emits the third cell  workload (rate 1.00 with
      a sample boundary steps its phase               in the next cycle. Overrun is set only    phase dither, checked cell
      from 1/32 to 31/32, so three outputs            when the backlog is already full, and it  by cell, and
      fall in one sample pair. The third              raises rg_error.                          lane_samples_per_cycle),
      cell is dropped at every dither                                                           tests/lane
      across the boundary, and the packer
      does not see it.
R5    A write raises the bridge request,    high      The held address, data and direction      ahb_reset (hresetn in
      hresetn is asserted 1 ns later, and             registers have no reset and load only     mid-write at several
      the next hclk edge clears request,              when a transfer starts.                   phases)
      address and data. Two synchronizer
      stages later the core side still
      sees the request and writes 0 to
      address 0.
R6    A dead second reader with constant    medium    When the three points have no peak        bad_reader (constant
      samples makes all sums equal. The               curvature, or the peak lies below FLOOR,  second reader, noise
      fit divisor is then zero, the                   the divide is skipped, nothing loads,     alone), tests/estimator
      divider saturates, and the settings             and the log entry is flagged and raises
      still load.                                     rg_error.
R7    At SS a stage has about 725 ps of     high      The phase update selects both outputs'    lane sign-off slack at SS
      logic. The first PLL stage held the             coefficients in its own cycle, and they   after routing, with scan
      5-bit index fan-out (80 ps) and the             are registered beside the samples.        and OCV, and the loop
      32:1 coefficient selection (170 ps)             Products stay in carry-save form until    latency test in tests/lane
      ahead of an 8 x 7 multiply (500 to              the adder tree in stages 2 and 3.
      700 ps), 750 to 950 ps in all.
R8    With d = 0, lags -2 to +2 over        medium    42 words are read from word floor((46 +   estimate_offsets (d = -29,
      first-reader samples 48 to 207 need             d) / 4). The estimate budget becomes 68   0, 1 and 29),
      second-reader samples 46 to 209,                cycles, or 78 with fit contention.        settings_latency_cycles,
      which are words 11 to 52. The                                                             tests/estimator
      planned 41 words suffice only when d
      is 2 modulo 4.
R9    The cap\_ address runs from the       medium    Every partition budget has a minimum.     flat timing script at FF
      estimator's port register across 20             Hold delay for the short crossings is     in both modes
      um into the SRAM of u_lane1. Hold               added in the top, so one lane abstract
      needs about 68 ps (50 ps SRAM hold,             serves every position.
      8 ps uncertainty and OCV), and clock
      to output at FF with the wire gives
      about 45 ps.
R10   About 300 ps of clock tree latency    none      Not a fault. Budgets count from the mean  top sign-off, clocks and
      was charged to the 427 ps that the              clock arrival at the port registers, and  sdc checks
      455 ps eq\_ output budget leaves in             the registers of each interface sit on
      the cycle.                                      one branch within 30 ps of their mean.
R11   At a rate of 0.98 lane B has had its  high      Both FIFOs of a head are cleared at its   slow_rate (load at 0.98
      one-output cycle and lane A not yet.            load. Case S1 extends the fix.            with the one-output cycles
      After a load both emit two cells per                                                      apart)
      cycle, and A's cell j is paired with
      B's cell j+1 for the whole sector,
      below the slip threshold.
R12   With bit instants 0.49 sample after   high      Each lane reports its delay, and the      estimate_offsets (bit
      lane B's samples and an estimate                load is an increment that makes the       instants near 0.5 sample,
      0.03 high, B starts 0.49 off and                head's two delays differ by the offset    same cell in each word),
      settles on cell k while A starts                while the other lane keeps its phase, so  tests/lane
      0.52 off and settles on cell k-1.               both loops start with the same error.
      Both loops are stable and the packer
      sees nothing.
R13   An offset of -31 to +31 samples in    medium    The entry holds an 11-bit signed offset,  registers and
      1/32 sample needs 11 bits and the               the upper 10 bits of the peak, 3 flags    estimate_offsets (log
      peak 22, which is 33 bits before the            and an 8-bit sequence number.             reads at both ends of the
      flags and the sequence number.                                                            offset range)
====  ====================================  ========  ========================================  ==========================

2. Findings of the Second Review
================================

The plan was reviewed a second time after the fixes above, in the same way.
Its cases are listed below.

====  ====================================  ========  ========================================  ==========================
case  failing case                          severity  fix in the specification                  covered by
====  ====================================  ========  ========================================  ==========================
S1    At a rate of 0.98 one lane has a      high      Each lane numbers its cells from          slow_rate
      one-output cycle during the pipeline            set_load, counting invalid and dropped
      refill after a load and the other               ones (out_index), and the packer pairs
      does not. Clearing the FIFOs at the             only equal numbers.
      load still lets the packer pair the
      two readers one cell apart for a
      whole sector.                                   The packer also corrects a one-cell
                                                      start by the data (section 3).
S2    The settings increment was computed   high      out_delay is a setting that only          slow_rate at rates 0.98
      from delays that can change by a                set_load changes, and the loop moves      and 0.99
      whole cell before the load.                     only the cell positions. The delays
                                                      therefore cannot change between the
                                                      snapshot and the load.
S3    ADC hold is signed off with the       high      The converter is timed from the clk_core  top sign-off (adc\_ against
      clock tree's latency removed,                   pin, and the lanes take the pair on the   the pin) and flat timing at
      although the converter sends its                falling edge (section 6, case C1).        SS and FF in both modes
      clock beside the data. The lanes'
      input registers are clocked a whole
      tree latency after the data may
      change.
S4    The first AHB transfer after hresetn  high      hresetn must be released synchronously    ahb_reset
      was accepted and lost while the                 to hclk, as AHB-Lite requires, and the
      reset synchronizer still held the               slave takes it directly as a synchronous
      slave in reset.                                 reset.
S5    A core reset shorter than an hclk     high      rst_core_n sets an hclk-domain flag       core_reset
      period could pass unseen by the                 asynchronously through a reset
      slave and hang the bus.                         synchronizer, which releases it two hclk
                                                      edges after rst_core_n rises. The slave
                                                      ends the transfer in flight with ERROR
                                                      and drops its request.
S6    With every lane signal pin on the     high      The lane's cap\_, set\_, out\_ and cfg\_  floorplan check script,
      south edge, about 480 nets of all               pins move to its east edge, which the R0  top-level global routing
      four lanes had to pass the east end             and MX copies share. Lanes 1 and 3 reach
      of the centre channel, which has 364            the estimator directly, and the channel
      tracks on M4 and M6.                            carries lanes 0 and 2 only (309 nets).
====  ====================================  ========  ========================================  ==========================

3. Open Items and Residual Weaknesses
=====================================

The numbering of S1 left one weakness. If the estimate's bias places a cell
within that bias of the release boundary at the load, the two lanes of a head
start numbering one cell apart, and the packer paired neighbouring cells for
the whole sector. The lane's model showed it in 1 to 4 of 40 loads with an
estimate error of 0.05 sample, and the bench's estimate_offsets run showed it
on the RTL. The packer now scores the two lanes' first 32 cells after each
clear at shifts of -1, 0 and +1 cell and corrects the pairing before it sends
a word (Reader Skew Aligner: Top Level, section 8). The cost is the first 36
to 41 cells of each lane after a load, which must still be preamble. A
misalignment of two cells or more is not corrected by this rule.

4. Findings of the Bench
========================

The top-level bench found two faults in the design that the reviews had
not. Both are fixed.

====  ====================================  ========  ========================================  ==========================
case  failing case                          severity  fix in the specification                  covered by
====  ====================================  ========  ========================================  ==========================
B1    The lanes still deliver cells of the  high      The packer holds its clear for three      every bench run that loads
      old numbering in the load cycle and             cycles after est_loaded.                  settings
      the next one, so the first word
      after every load paired stale cells
      with new ones.
B2    A lane whose backlog was left full    high      The preamble pattern phase and the        bad_reader; the lane's
      by the previous sector dropped a                timing error's pairing follow the cell    unit bench, case reacquire
      cell at the first phase advance                 index, which counts dropped cells.
      after a restart. Its pattern phase
      then ran one cell off, and the loop
      never locked.
====  ====================================  ========  ========================================  ==========================

The centre channel's tightest cut needs 85% of its horizontal tracks after the
fix of S6. The partitions block only M1 to M6, so the top routes the excess
over the lanes on M7 (*Reader Skew Aligner: Design Plan*, section 4.3).
Top-level global routing must show no overflow there before the floorplan is
frozen.

5. Findings of the First Top Pass
=================================

The first routed top (run record "Top Routed on Final Partition Views")
found the fault below in the clock plan. It was closed in the second pass.

====  ====================================  ========  ========================================  ==========================
case  failing case                          severity  fix in the specification                  covered by
====  ====================================  ========  ========================================  ==========================
T1    The trunk is one unbuffered wire      high      Buffers in a clock island at the          top sign-off hold of runs
      from the west mouth to the top's                crossing of the centre and vertical       11 and 16 (+3.7 and +7.8
      tap, and the top's tree below the               channels start three branches: the four   ps at FF), flat timing and
      tap has five levels. The top's                  lanes at equal length, the estimator and  the crossing table
      registers are clocked about 150 ps              the top's tap. After the tree, buffers
      after the partitions' registers, so             ahead of the early branches bring the
      crossings into the top miss hold by             three within 15 ps at SS, measured on a
      up to 155 ps.                                   trial global route with each partition's
                                                      routed latency.
====  ====================================  ========  ========================================  ==========================

6. Findings of the Closure
==========================

The closure of every level found the cases below. Each was fixed at its
cause, and none relaxed a limit. Cases C1 to C6 come from the sign-off and
flat timing of runs 12, 13 and 16, C7 to C10 from reading the bench against
the specification, C11 and C12 from this closure's own runs and benches,
C13 lists the mutant survivors, and C14 and C15 come from the release
checks.

====  ====================================  ========  ========================================  ==========================
case  failing case                          severity  fix                                       covered by
====  ====================================  ========  ========================================  ==========================
C1    Timed from the clk_core pin, the      high      The lane takes the pair on the falling    top sign-off with adc\_
      lanes' rising-edge converter                    edge and passes it to its rising-edge     against the pin, flat
      registers missed hold by 298 ps at              register in the same cycle. The falling   timing of both modes at
      SS and 207 ps at FF on run 16                   edge lies inside the pair's valid window  SS and FF, lane bench at
      (review case S3).                               at both corners (*Design Plan*, section   0, 160 and 320 ps launch
                                                      6).
C2    105 top pins over the 320 ps slew     high      A third repeater bay halfway along the    top sign-off electrical,
      limit at SS, worst 646.5 ps, on                 centre channel gives each net between     flat slew check at every
      runs of 110 to 200 um from one                  lanes 0 and 2 and the east region a       partition input
      buffer that fed both bays.                      second repeater of its own (*Design
                                                      Plan*, section 5.3).
C3    -cell_delay does not scale the        medium    The typical-only SRAMs also carry a 10%   flat timing, crossing
      setup and hold checks of the                    -cell_check derate at every level.        table rows cap\_
      typical-only SRAMs, so their 50 ps
      hold was timed where the budgets
      assume 55 ps.
C4    The top's port register skew was      medium    Each leaf buffer of a port register more  top check, port register
      30.8 ps at SS against the plan's                than 12 ps early gets a pad after the     skew at SS and FF from
      30 ps. The equalizer registers sit              tree is built.                            the routed parasitics
      beside the tap's column, so their
      leaves were short and early, while
      the top check read 10.8 ps from the
      partitions' ideal-edge views.
C5    The partition budgets and loads       medium    Every budget and load was derived again   port distance script,
      rested on the planned die and                   from the distances on the routed top      crossing table
      lane, not the built ones.                       (*Port Budgets*).
C6    scan_en is constant in both signed-   medium    Flat timing's shift sessions time its     flat timing, shift mode
      off modes, so its change between                change from the test controller, within
      shift and capture was never timed.              30% of the shift period, to every SE pin
                                                      and clock gate.
C7    The bench allowed 106 cycles of       high      The contended bound is 78 cycles. Every   top bench, run contention
      settings latency with contention                load is held to its exact latency, 63
      and held any estimate within 40                 alone and 69 - k for gates k cycles
      cycles of the other gate only to                apart within the fit unit's 6 cycles.
      that.
C8    The bench accepted old or new data    medium    The specification fixes each outcome and  top bench, runs ahb_reset
      for a write in flight at hresetn                the bench requires it, and fails when no  and registers
      and for a log write colliding with              collision occurred.
      an AHB read.
C9    The behaviour of rg_gate at a core    medium    A gate is seen only once sampled low at   top bench, run core_reset
      reset, the reset bound of the                   the third edge after the release. The
      outputs and the first AHB transfer              bound is three edges, and the first
      served after it were not specified.             transfer is served at the fourth hclk
                                                      edge (*Ports and Registers*).
C10   The unit benches and the four-state   medium    make units runs them, with the proofs     CI, make signoff
      check ran neither in CI nor in make             and the scan cases, in both.
      signoff.
C11   period_triple was 16 bits, and 3T     high      17 bits. RTL change admitted by the       lane case slow_loads
      overflowed for periods above 4/3                failing case.
      sample, so the lane placed its next
      cell wrongly after a settings load.
C12   With the falling-edge registers at    high      The falling-edge flops lead chain 0, and  lane sign-off in both
      the head of a chain, the lane's                 that chain's scan_in counts from the      modes, scan shift check
      scan_in was timed against a half                falling edge in the lane's budgets.
      cycle (-331 ps in the flow mode).
C14   A release counts only a design's      medium    The lane's own bench is its unit bench    lane sign-off, bench,
      own bench, and the lane's was the               against the model, with a case that       mutants and gatesim
      top bench, which caught 15 of 30                trains on odd indices in slot 0           checks
      lane mutants. The unit cases never              (gate_parity). scan_out is not compared,
      trained on a cell with an odd index             since the stitched chains drive it.
      in slot 0 (survivor 7).
C15   The lane abstract check required      low       Those 15 inputs are held to falling-edge  lane abstract check in
      rising-edge setup and hold on the               setup and hold, every other input to      all four positions
      14 converter inputs and scan_in[0],             rising-edge ones.
      which the lane takes on the falling
      edge, so it failed correct views.
====  ====================================  ========  ========================================  ==========================

The mutant survivors of every level are listed below with their outcome
(case C13).

=========  ===  ======================================  ==========================================
level      id   mutation                                outcome
=========  ===  ======================================  ==========================================
tsa_lane   1    u_loop.negative_limit[11] stuck at 0    equivalent, by k-induction of a readiness
                                                        margin (tests/lane/prove), which fails on
                                                        the RTL before the fix of C11
tsa_lane   7    bit 0 of the detector's training        caught by the lane case gate_parity (C14);
                base (train_phase0 - cell_index0)       the other lane cases train slot 0 on even
                stuck at 0                              indices only, the top bench caught it
tsa_lane   106  cell_valid[0] stuck at 1 in the         equivalent, by k-induction
                detector's history write                (tests/lane/prove)
tsa_est    108  enable of sum_centre stuck at 1 in      equivalent, by induction on a miter of the
                engine 0                                engine with its product trees cut to
                                                        shared inputs (tests/equivalence/run)
tsa_top    98   reset value of tsa_packer clear_q       equivalent, by induction on a miter of
                inverted                                both packers (tests/equivalence/run)
=========  ===  ======================================  ==========================================

Sign-off counts no committed proof, so its mutant figures still list these
survivors. make units runs every proof.

7. Findings of the Release 1.2 Review
=====================================

Release 1.2 adds LAST0 and LAST1 as a functional ECO on the routed top. Its
specification, RTL patch and ECO scripts were reviewed by working cases
through them, by running cone_patch.py on the release and patched
synthesized netlists, and by reading the top's clock tree database. The
register decode in both clock domains, the update and collision rules of
LAST, both resets, the sequence number wrap and aborted or flagged entries
agree with the specification, and the patch's 183 changed endpoints and
483 cells were reproduced. The faults found are listed below.

====  ====================================  ========  ========================================  ==========================
case  failing case                          severity  fix                                       covered by
====  ====================================  ========  ========================================  ==========================
E1    Each top chain reaches its port       high      Fixed in the ECO script: the segment is   eco-scan (shift through
      through an AND2 with scan_mode                  stitched between the chain's last         the segment), sign-off of
      (scan_out_13_gate) ahead of the port            release flop and the A pin of its         the ECO in the functional
      buffer. The ECO takes the buffer's              scan_mode gate, which keeps driving the   mode (scan_mode low leaves
      input net, which is the gate's                  port buffer. The plan (Release 1.2,       no path to scan_out)
      output, as the chain end, so the 68             section 2.2) says so.
      new flops follow the gate and the
      last one's QN drives the port buffer
      itself. With scan_mode low,
      scan_out[12] or [13] then follows a
      LAST or read-pipeline bit, against
      section 1.2 of Ports and Registers,
      and the functional mode again has a
      flop-to-port path with its 273 ps
      budget. Head 0's log controller lies
      about 116 um from the scan_out[13]
      buffer.
E2    The dead-gate sweep removes every     high      Fixed in the ECO script: the sweep        eco_patch.rpt removed
      core cell whose outputs drive                   starts from the nets that the patch       list, frozen clock_tree
      nothing. The top's clock tree holds             released, follows their drivers only,     check of the ECO's sign-
      130 CTS dummy loads (clkload0 to                and never takes a cell on a clock net.    off
      clkload129) with open outputs, 123              In the run of record it removed 192
      on clk_core nets and 7 on hclk nets.            cells against the generator's 172
      All go in the first pass, so 130                release gates without loads, the rest
      clock nets lose the load that the               being the flow's buffers on those nets.
      tree was balanced with and are                  The removed count is reported, not a
      routed again, while the top keeps               target.
      4.6 ps of hold at FF. Their names
      enter the frozen exception list, so
      the clock_tree check excuses them.
      The target of at most 415 removed
      cells assumes that every removed
      gate comes from a replaced cone, and
      130 of them do not.
E3    The patch hangs copied gates          high      Fixed in the ECO script: a release net    eco.rpt slew counts,
      straight on release drivers. On the             with four new loads or more, or one       electrical checks of the
      present netlists write_now                      further than 25 um, moves its new loads   ECO's sign-off
      (u_log0.entry_valid_q and                       behind a BUFx4 beside its driver, and
      u_log1.entry_valid_q, SDFHx1 in the             far release loads of a new driver (the
      database) gains 55 gate inputs of               chain's end) likewise. The new logic is
      38.8 fF per head, u_log0.read_done              then repaired for slew from placement
      33 (26.0 fF) beside its 14 loads,               parasitics with the release's cells and
      u_log1.read_done and last_done[1] 36            nets held out, and after routing with
      each, core_rst_n 21. The                        release cells held, so none is resized
      SDFHx1_ASAP7_75t_L QN rise                      in place.
      transition at SS is 272 ps at 23 fF
      and 535 ps at 46 fF, so 38.8 fF
      alone gives about 450 ps against the
      320 ps limit, before any wire. The
      plan counts only one more input per
      command_address bit. The repair that
      must follow is the stock
      repair_design, which the release's
      top ECO replaced because it took the
      slew misses from 6 to 18, and
      functional_eco.tcl does not load
      that replacement.
E4    The 69 new scan links (the chain end  medium    Fixed in the ECO script: each new link    shift mode at FF in the
      to the first new flop, then QN to SI            is timed for hold with scan_en high       ECO's sign-off and in eco-
      along the segment) are made after               after placement, and one under 15 ps      flat
      the release's flow-mode hold repair,            gets a hold cell at its SI pin.
      in nearest-neighbour order across
      clock leaves. The ECO's judge and
      repair read the SDC in the
      functional mode, where scan_en is
      held 0 by case analysis and the SDFH
      SI hold checks (when SE) are
      disabled, so no ECO step times these
      links. A short QN-to-SI link from an
      early leaf to a late one is first
      seen at sign-off, in the shift mode
      at FF, where flat hold of release
      1.1 was +4.6 ps.
E5    Ports and Registers, section 3.3,     low       Fixed in Ports and Registers, section     last_entry run of the top
      gives a LAST read two clk_core                  3.3, which now gives the core domain's    bench
      cycles more than a read of the other            answer three cycles after the command
      registers. With the command in cycle            cycle, against one for a plain register
      C a plain read has response_valid in            and four for an uncontended log read.
      C+1 and LAST in C+3, but a
      PHASE_DATA read with a lane selected
      has it in C+5 (cfg_read, two cycles
      of lane read, done), and a
      PHASE_DATA write in C+2. A bench
      that checks latency from the text
      fails on PHASE_DATA.
====  ====================================  ========  ========================================  ==========================

The ECO's own sign-off then found four faults that the review had not
named, each fixed in the ECO script (Release 1.2 ECO plan, sections 2.2
and 2.3) and covered by the ECO's sign-off.

====  ====================================  ========  ========================================  ==========================
case  failing case                          severity  fix                                       covered by
====  ====================================  ========  ========================================  ==========================
E6    New flops hung on release clock       high      The new flops are grouped by place, at    clocks check of the ECO's
      leaves (four at most a leaf) doubled            most twelve to a group, and each group    sign-off (clock slew at
      those leaves' wire capacitance, and             gets a leaf buffer of its own at its      TT)
      seven clock pins read 61.6 ps at TT             centre, fed from the net that feeds the
      against 60 (run 35).                            nearest release leaf buffer that a
                                                      tree buffer, not a BUFx2 latency pad,
                                                      feeds (trial run 39: a pad's net broke
                                                      the port register skew).
E7    The release-net slew split ran after  medium    The split runs first, from the round's    electrical check of the
      repair_design, whose wire-load                  extraction, on release nets only, with    ECO's sign-off (slew at
      estimates had replaced the                      every net read before any is changed,     SS)
      extraction, so a release net at                 and a second repair round follows while
      336.5 ps at SS (limit 320) stayed               a figure misses.
      (run 35).
E8    Setup was repaired to zero, so the    medium    Setup is repaired up to the release's     slack check of the ECO's
      copied read data mux set the top's              own worst slack judged in the same way    sign-off and flat timing
      worst path at +10.1 ps (run 35),                (108.1 ps), with the release's cells      (worst path and its slack)
      against the plan's aim of keeping               held.
      the ECO off the top's margin.
E9    The repair rounds read the release's  high      The names are read as written, and a      frozen placement check and
      cell names as a Tcl list, which                 release cell that a repair still          cells_moved goal of the
      drops the escapes of bus bits, so               resizes gets its own cell back before     ECO's sign-off
      every release bus flop was left out             legalization.
      of the hold and the lock: five
      command_address flops were resized
      and one moved 0.216 um (run 40),
      breaking the frozen placement.
====  ====================================  ========  ========================================  ==========================

8. Findings of the Release 1.3 Review
=====================================

Release 1.3 adds spare cells at every level (Release 1.3). Its plan was
reviewed before any ECO ran, against the specification, the release 1.2
records and the locked limits, by working cases with OpenROAD and OpenSTA
queries on the release databases of run 41's build: a model of the site
rule, a track-grid router for the tie nets, a tie net in OpenSTA, the
clock leaves and their TT figures, and leakage from the Liberty states.
The model router ignores end-of-line, minimum-area and cut rules, and the
leaf estimate rests on one leaf of run 35. The findings below are each
fixed in the plan, which the table's last column covers.

====  ====================================  ========  ========================================  ==========================
case  failing case                          severity  fix                                       covered by
====  ====================================  ========  ========================================  ==========================
P1    Routing the tie nets on the routed    high      The tie nets are routed in a scratch      frozen layer checks and
      database, with every other wire                 session whose DEF holds every release     the exact nets_rerouted
      kept, is run 32's set-up (578 M2                net as a special net, and only their      goal at each level
      faults). The router reroutes                    wiring is spliced into the placed DEF
      neighbours and stops on untouched               (Release 1.3, section 7.1).
      pins (DRT-1231), so neither a bound
      of 64 rerouted nets nor unchanged
      masks from V3 up could be held.
P2    The centre bay holds 6,306 free       high      The centre bay gets no cluster, and the   cells_added goal of the
      sites, but the centre channel's nets            planner stops when a cluster does not     top (exact)
      run on M2 through it: only 7 BUFx6f             fit whole.
      sites meet the site rule, all in one
      fill run, and a greedy placement
      fits one of four BUFx6f and no
      BUFx4f.
P3    The top's worst slew (315.1 ps at a   medium    The plan states that channel slew is      electrical check of the
      centre-bay repeater of lane 0's                 repaired in metal by moving the wire to   top (worst slew before and
      scan_in[2]) comes from 45 um of east            M4 or giving it double width and          after)
      channel and 49 um of M2 in the                  spacing, not by a bay spare.
      centre channel. A bay spare stands
      at the load end and shortens no
      wire.
P4    Each frozen layer item is judged by   high      Tie nets are named tie_<cluster>_hi and   frozen checks of each
      net name against except, so tie nets            _lo, the kept masks are V3 to M6 (and V6  release 1.3 configuration
      named spare_* would be excused on               to M9 at the top), M1 is left out,
      every layer. The check files each V1            netlist is kept, cells_removed has a
      via under M1, the top's V7 to M9                goal of 0 and nets_rerouted is exact.
      were not listed, and cells_removed
      had no goal.
P5    The lane's phase table (1,568 named   medium    The lane's clusters are 5 interpolator,   the planner's report of
      cells) got no cluster, 35% of the               4 phase table, 3 loop, 3 delay line and   each cluster's spread
      lane's cells lay over 20 um from a              1 capture. The top gets a seventh
      cluster, four capture clusters                  cluster at log 1's read data in its
      spread up to 33 um, and 5 of the                south part.
      top's 6 clusters lay in its north-
      east.
P6    The leaf rules allowed gated leaves   medium    A leaf must be free-running, hold no      the hand-off list's leaf
      (128 of the lane's 339 clock nets),             port register and no endpoint under 10    column, and the clocks
      priced 10 um of wire while allowing             ps of FF hold, and its TT slew with the   check of the change's own
      20 um (about 22 ps at run 35's slope            added load at run 35's slope must stay 5  run
      of 5.1 ps a fF), measured to the                ps under 60. Distance is to the leaf's
      leaf buffer (the top's stand in the             nearest sink, and hclk leaves serve the
      edge rows, 32.5 um from packer 1),              AHB slave.
      and left hclk out.
P7    A tie net is one tree through its     medium    The hand-off list gives each spare        the hand-off list
      spares' pins. Cutting the wire into             input's place in its tie tree, so that a
      one spare can float those beyond it,            change cuts only a leaf stub.
      with crowbar current in silicon and
      X in gate-level simulation.
P8    Decap cells refilled after routing    medium    The gaps are filled, decaps included,     routing and drc checks of
      can break spacing to the new wires,             before the tie nets are routed, and the   each level
      and a database written after                    database is written before any
      extraction loses min-area patches.              extraction.
P9    Spared partition views written into   medium    Release 1.3's partitions build into       make signoff of releases
      the release folders would change                folders of their own, and only the        1.1 and 1.2 after 1.3,
      what release 1.2's configuration                release 1.3 configurations name them.     against run 42's figures
      reads.
P10   Hold can move through a tie wire's    medium    No release net is rerouted (P1), and      slack check at SS, TT and
      coupling (under 1 ps for a 5 um run)            hold is recorded per level and corner     FF and flat timing, before
      or a rerouted release net (up to 7              before and after. The lane's thinnest     and after
      ps); the plan quoted the lane's FF              hold is +10.9 ps at SS.
      hold, not its thinnest.
P11   The plan's input capacitance (0.6     low       Figures corrected: 23.1 fF on a TIEHI,    electrical, power and ir
      fF) and decap counts were wrong, and            19.9 fF on a TIELO, 13,658 lane decaps,   checks
      its leakage bound loose: a cluster              about 8 nW a cluster.
      leaks about 8 nW at TT, 0.09% of the
      lane's leakage.
P12   The lane's views must stay those the  low       The LEF is compared byte for byte, and    check_abstract on the
      top reads in four positions. The                each corner's Liberty and latency file    spared lane and a compare
      LEF's obstructions cover the core on            figure by figure. The hand-off list       of its views
      M1 to M6, so tie wires must stay in             gives lane coordinates and each copy's
      the core.                                       placement.
P13   The mix copied the top's control      low       The partitions take a datapath mix with   the ECO report's count by
      logic, while the lane is arithmetic;            an XNOR2x1 and a MAJx2, and the plan      master
      the plan said the library had no                states that a spare flop's state is
      XNOR; a tied flop's output does not             unknown.
      rest low.
====  ====================================  ========  ========================================  ==========================
