.. ===========================================================================
.. release_1_5.rst : run 54, the bridge queue of four and its top
.. ===========================================================================

======================================
Reader Skew Aligner: Release 1.5 Runs
======================================

Release 1.5 mends a fault of the AHB bridge that releases 1.1 to 1.4 carry.
The mend changes the top's own logic, so the top was built again from the
RTL and given its spares by the release 1.3 stage. The partitions are those
of release 1.3, as built and signed off in run 52, whose build folder they
were copied from.

1. Fault and Mend
=================

A write whose address phase the slave had sampled could be lost at hresetn.
Releases 1.1 to 1.3 lost a write that waited in its data phase for the
previous handshake. Release 1.4 put such a write into a one-entry queue at
its first data-phase edge, which hresetn does not reset, but a write that
found the queue taken still waited in the slave's state machine, and a
further hresetn dropped it. Trains of short hresetn pulses with a write
after each lost the third or fourth write at nominal clocks, two pulses lost
the third write with clk_core at 800 MHz, and three pulses with clk_core
stopped lost the third write in every trial. This breaks the hresetn rule
of *Ports and Registers*, section 2.

Storage is finite and nothing drains the bridge while clk_core is stopped,
so release 1.5 bounds hresetn and holds every transfer within the bound.
The queue has four places, served in order, and the slave keeps the place
of its own transfer and waits for that place's launch, so it never takes
the response of a transfer left behind by hresetn. A transfer is put into
the queue at its first data-phase edge whenever the bridge is busy or the
queue is not empty. *Top Level*, section 3, derives the bound from the
longest handshake, 22 hclk periods of running clk_core, and the bridge's
five places: at most three hresetn assertions may begin in any stretch of
time in which clk_core runs for less than 110 hclk periods. A transfer that
finds the queue full, beyond the bound, waits in its data phase.

2. Tests
========

The top bench has four new tests in its ahb_reset run. Each holds the slave
in reset at exactly one hclk edge per pulse edge, releases hresetn
synchronously, keeps within the bound, lets clk_core run for 120 hclk
periods after each round and then reads back every register that can be
written. Three were run on the RTL of release 1.4 (commit de7ab29) and
fail there, and all four pass on the mend.

=================  ===================================================  ==================================================
test               stimulus                                             first failure on release 1.4
=================  ===================================================  ==================================================
ahb_reset_three    ACQUIRE, RATE at H, hresetn at H+1, SLICER at H+2,   0x020 (FLOOR) reads 0x00000100, expected
                   a pulse from its first data-phase edge, FLOOR after  0x0000eae2 (16 of 16 rounds fail)
                   it, the last pulse from FLOOR's data-phase edge 1
                   to 4; pulses of one or two edges, some rounds with
                   a closing read; 400 MHz and 1.1 GHz, 4 phases
ahb_reset_clocks   ACQUIRE, RATE at H, hresetn at H+1, SLICER at H+2,   0x018 (SLICER) reads 0x00000060, expected
                   hresetn at H+3 for one or two edges; clk_core 800    0x00000045 at clk_core 800 MHz (35 of 36 rounds
                   MHz with hclk 400 MHz, and 1.1 GHz with hclk 500     fail)
                   MHz to 1.1 GHz, three phases
ahb_reset_stopped  W0 sampled and clk_core stopped, a one-edge pulse,   0x018 (SLICER) reads 0x00000060, expected
                   W1, a pulse 2 to 5 edges later, W2, the third pulse  0x00000096 (16 of 16 rounds fail)
                   from W2's data-phase edge 1 to 4, clk_core again
                   10 edges later; half the rounds prove the order
                   through the phase tables
ahb_reset_full     clk_core stopped, five one-edge pulses each          not required; fails as well (the third write
                   followed by a write: the sixth write must wait       is lost)
                   until clk_core runs again, and all six land
=================  ===================================================  ==================================================

The bench passed all 16 items with 98.7% line and 98.0% branch coverage,
the ahb_reset run taking 2.1 s instead of 0.6 s. The tests leave these
gaps. No read in the trains was ever answered with another transfer's data
on release 1.4, so the read check is not known to catch anything. One
trial of ahb_reset_clocks (hclk 1 GHz, phase 0.5, a second pulse of two
edges) passes on release 1.4. In ahb_reset_three the first pulse is always
one edge and the second and third share their width. In ahb_reset_stopped
the first pulse is always at W0's second data-phase edge. No test asserts
hresetn while a write beyond the bound waits for a place, which the
documents say drops it, and the slave's branch for a core reset while a
transfer waits to enter the bridge is still not covered.

3. Run 54
=========

Run 54 built the top of release 1.5 from the RTL in the build folder of
run 52, whose partitions, views and sign-off outputs it kept, with the make
targets of each commit named below. Synthesis gave 7,453 cells against run
52's 6,820.

Three attempts stopped before sign-off, and each left a fix in the tree.

- At commit 0bccfbc global routing stopped in its slew repair on DPL-0036:
  two buffers on cfg_select[0] and cfg_select[2] found no site within the
  legalizer's reach in the centre channel. Their drivers, two INVx1, had no
  repeater in the centre bay, because global placement had left them over
  lane 1 and lane 3, west of the bay, and legalization then took them to
  the east region, 117 um from the lanes' repeaters (525 ps of slew there).
  A standard cell that global placement leaves over a partition now counts
  as east of the bays (commit 3e2e1d7). The centre bay took 352 repeaters
  instead of 327.
- At commit 3e2e1d7 the top routed cleanly, but sign-off's mutant check
  failed before drawing a mutant: with no mutant, the registers, last_entry,
  core_reset and ahb_reset runs failed on the RTL as the check reads it,
  where back-to-back reads returned ID for the second read. The check writes
  the queue's writes at a variable offset as part-selects at a negative
  base, which Verilator misreads, so every slot but the first stored zero.
  The queue's slots are now written and read through loops over constant
  indices (commit bb3eec9), the same logic, and the top was built again
  from synthesis. The mutant check then passed at 30 of 30 and 19 of 20
  (777 s with four workers), the one survivor being the packer constant of
  *Design Review*, case C13.
- At commit bb3eec9 the eco stage left one pin over the slew limit:

  .. code-block:: text

      before   setup     42.8 ps  hold     -3.2 ps  slew     6  capacitance     0
      after    setup    137.9 ps  hold      6.1 ps  slew     1  capacitance     0

  The pin was on a scan link from u_sequencer1.seq_capture (SDFHx1) to an
  inverter 75 um away, at 314.6 ps before the round and 329.7 ps after its
  reroute, so the round had not chosen it. The round now buffers every net
  within 10 ps of the limit as well (commit fb3b6e3).
- At commit fb3b6e3 the stage left no pin over the limit, but flat timing
  failed at SS in the functional mode on the first chain input, -41.9 ps
  into the falling-edge flops of lane 0 and -28.0 ps into lane 2. The
  centre repeaters of scan_in[0] had 321 ps at their inputs before the
  round, so the slew round put a BUFx4 behind the chain input's own BUFx6f,
  and the BUFx4 drove the double-width channel wire (230 ps at the centre
  repeater). The slew round now leaves that net to the chain input's step
  (commit f371a77), as in run 53, and the stage gave:

  .. code-block:: text

      before   setup     42.8 ps  hold     -3.2 ps  slew     6  capacitance     0
      after    setup    136.1 ps  hold      3.1 ps  slew     0  capacitance     0

  The port register skew step moved clkbuf_4_11__f_clk_core_top 78.6 um to
  its 16 loads, as in run 53, and the slew round buffered four nets. The
  spare stage placed the plan's 9 clusters, 189 cells and 16 tie nets.

4. Sign-off
===========

The spared top was signed off at commit f371a77 with --record. The first
run passed 29 checks and failed levels alone: the estimator's sign-off of
run 52 had read the top's RTL and the top bench, since the estimator's own
bench is the top bench, and those files had changed since. The estimator's
release 1.3 configuration was therefore signed off again on the same
database (SIGNOFF PASS, 28 checks, every figure as recorded but its power,
4.43337 against 4.43347 mW). The second top run was started five minutes
after the estimator's and again passed 29 checks and failed levels alone,
now with "no run of its own has judged this GDS": it had looked for the
estimator's report while that run was still writing it. `--only levels`
after both runs passed 2 of 2 items. The figures below are those of the
first top run, which read the same database, netlist and bench as the
later ones.

.. code-block:: text

    PASS  slack        45 of 45 items passed
    PASS  electrical   13 of 13 items passed
    PASS  bench        16 of 16 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed, 2915 s
            note: survivor 98 (control): rtl/top/tsa_packer.v:119: bit 0 of a constant inverted in 'if (!core_rst_n) begin', in the logic of u_packer0.clear_q
    PASS  drc          3 of 3 items passed, 3014 s
    FAIL  levels       1 of 2 items passed, 0 s
            fail tsa_estimator: build/signoff/tsa_estimator_1_3/report.json says PASS, but changed since: rtl/top/tsa_ahb_bridge.v, rtl/top/tsa_ahb_slave.v, rtl/top/tsa_top.v
    PASS  goals        10 of 10 items passed, 0 s

A third whole run, started once both earlier runs had ended, gave:

.. code-block:: text

    PASS  electrical   13 of 13 items passed, 51 s
    PASS  slack        45 of 45 items passed, 52 s
    PASS  bench        16 of 16 items passed, 476 s
    PASS  gatesim      24 of 24 items passed, 577 s
    PASS  mutants      2 of 2 items passed, 1763 s
            note: survivor 98 (control): rtl/top/tsa_packer.v:119: bit 0 of a constant inverted in 'if (!core_rst_n) begin', in the logic of u_packer0.clear_q
    PASS  drc          3 of 3 items passed, 1885 s
    PASS  levels       2 of 2 items passed, 0 s
    PASS  goals        10 of 10 items passed, 0 s
    SIGNOFF PASS tsa_top_1_5: 30 passed; not applicable: antenna, rebuilt, faults, record

`make handoff` then wrote release 1.5's views and spare-cell lists from
this build (HANDOFF PASS).

The top check passed its 16 items on the spared top (port register skew
15.2 ps at SS and 13.9 ps at FF, IR shares 1.935% on VDD and 1.682% on VSS
against 3%), flat timing passed in all four sessions, the crossing table
(runs/crossings_1_5.rst) passed its 175 ports, and scan shift passed every
chain. CI (.ci/run in a fresh clone at commit bb3eec9, whose bench and RTL
are those signed off) passed its 14 steps in 35 minutes.

The table compares the top's figures with run 53's, each from sign-off's
report except the port register skew (top check) and flat timing.

==================================  ======================  ======================
figure                              run 53, release 1.4     run 54, release 1.5
==================================  ======================  ======================
setup slack, func, SS               +86.9 ps                +101.1 ps
hold slack, func, SS                +29.5 ps                +30.1 ps
hold slack, func and shift, FF      +9.0 ps                 +3.2 ps
worst slew, SS                      312.3 ps                305.8 ps
clock skew, SS                      46.5 ps                 45.3 ps
static IR drop, worst rail          1.28%                   1.28%
port register skew, SS and FF       19.7, 17.1 ps           15.2, 13.9 ps
flat setup, func, SS and FF         +29.3, +143.4 ps        +28.5, +130.9 ps
flat hold, func, SS and FF          +27.5, +8.2 ps          +20.5, +3.2 ps
converter pins, setup and hold      +224.7, +49.8 ps        +244.4, +20.5 ps
synthesized cells (sign-off)        6,813                   7,446
top's own cells, placed             9,186                   9,947
mutants, general and control        30/30, 19/20            30/30, 19/20
==================================  ======================  ======================

The worst hold at FF, in sign-off and flat timing alike, is the scan link
from u_sequencer1.seq_capture to u_packer0.first_data0_q[6], whose long
branch the slew round moved onto a buffer, leaving the flop's own input
on a short net. The converter pins' hold fell from +49.8 to +20.5 ps at
lanes 0 and 2 and was not looked into. Not run: one make signoff from a
clean checkout of release 1.5.
