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
S3    ADC hold is signed off with the       high      Open. A timing check that launches at     flat timing script (not
      clock tree's latency removed,                   the clk_core port and captures with the   yet run)
      although the converter sends its                full propagated latency, at SS and FF,
      clock beside the data. The lanes'               is part of the flat timing work. Hold
      input registers are clocked a whole             delay, if needed, is added in the top.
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

Case S3 is open until the flat timing script runs the ADC hold check with the
full capture latency at SS and FF. The only cells on the ADC route are the
port buffers in the first 6 um of the centre channel's mouth, because the
channels hold no others. Hold delay added in the top must fit beside them, for
56 bits, or else the converter must hold its data longer.

The numbering of S1 left one weakness. If the estimate's bias places a cell
within that bias of the release boundary at the load, the two lanes of a head
start numbering one cell apart, and the packer paired neighbouring cells for
the whole sector. The lane's model showed it in 1 to 4 of 40 loads with an
estimate error of 0.05 sample, and the bench's estimate_offsets run showed it
on the RTL. The packer now scores the two lanes' first 32 cells after each
clear at shifts of -1, 0 and +1 cell and corrects the pairing before it sends
a word (Reader Skew Aligner: Top Level, section 8). The cost is the first 36
to 42 cells of each lane after a load, which must still be preamble. A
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
found the fault below in the clock plan. It is open.

====  ====================================  ========  ========================================  ==========================
case  failing case                          severity  fix in the specification                  covered by
====  ====================================  ========  ========================================  ==========================
T1    The trunk is one unbuffered wire from high      Buffers in a clock island at the          sign-off slack at the top,
      the west mouth to the top's tap, and            crossing of the centre and vertical       flat timing, crossing
      the top's tree below the tap has five           channels start three branches: the four   table
      levels. The top's registers are                 lanes at equal length, the estimator and
      clocked about 150 ps after the                  the top's tap. After the tree, buffers
      partitions' registers, so crossings             ahead of the early branches bring the
      into the top miss hold by up to                 three within 15 ps at SS, measured on a
      155 ps.                                         trial global route with each
                                                      partition's routed latency.
====  ====================================  ========  ========================================  ==========================
