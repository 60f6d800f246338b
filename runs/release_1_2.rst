.. ===========================================================================
.. release_1_2.rst : release 1.1 rebuilt and the release 1.2 ECO
.. ===========================================================================

=================================================
Run Record: Release 1.2 ECO
=================================================

1. Runs
=======

Release 1.2 adds LAST0 and LAST1 (Ports and Registers, section 3.3) as a
functional ECO on release 1.1's routed top (Release 1.2 ECO plan). Run 28
rebuilt release 1.1 from an empty build folder, runs 29 to 41 took the ECO
stage from its first patch to the database of record (run 41), and run 40
rebuilt release 1.1 from an empty build folder once more, in a fresh
clone, with its own ECO. The ECO runs other than run 40's started from run
28's final top (6_final.odb) and its synthesized netlist, and from the
patched top synthesized with the release settings.

=====  ==========  =============  ===========================================================
run    commit      level          what ran
=====  ==========  =============  ===========================================================
28     4094bd2     all levels     make signoff from an empty build folder on this machine:
                                  every level SIGNOFF PASS; the top's sign-off figures, flat
                                  timing and the crossing table equal to run 27's; scan and
                                  the unit benches passed
29     eb1de01     tsa_top ECO    first patch: 483 cells, the sweep took every cell without
                                  loads (322, with the tree's 130 dummy loads), the segment
                                  after the scan_mode gate; stopped in routing on the
                                  review's findings E1 to E4
30     eb1de01     tsa_top ECO    sweep from the released nets (192), segment ahead of the
       + script                   gate, 51 fanout buffers, 9 scan hold cells, the 897
                                  changed nets open; routing stopped on DRT-1231
31     eb1de01     tsa_top ECO    routing rerun after DRT-1231 ended with 544 violations;
       + script                   judged setup +0.8 ps, hold -5.8 ps, 50 slew pins; the
                                  repair resized 13 release cells in place and legalization
                                  stopped (DPL-0033)
32     eb1de01     tsa_top ECO    isolation buffers, the new logic repaired with the release
       + script                   held; 578 routing violations through four rounds that
                                  opened every reported net; stopped
33     eb1de01     tsa_top ECO    every signal net rerouted: no violation after four
       + script                   iterations; patched setup -1.3 ps, hold -20.3 ps, 34 slew
                                  pins; stopped in the repair
34     c34e7f3     tsa_top ECO    far release loads isolated, repair with release cells
       + script                   held: repaired setup +25.5 ps, hold +5.5 ps, 10 slew pins;
                                  sign-off FAIL on slew (324 ps on a release net) and on ten
                                  ahb_haddr ports meeting new logic without a buffer
35     d79c3e6     tsa_top ECO    first sign-off of the ECO (section 4): FAIL on slew (336.5 ps
                                  on one release net) and clock slew (61.6 ps at TT on 7 pins)
36     15331e0     tsa_top ECO    new flops on leaf buffers of their own beside their siblings;
       + script                   stopped after the patch step: the groups (k-means seeded by
                                  the farthest flop) held 1 to 25 flops
37     15331e0     tsa_top ECO    groups of at most twelve; stopped in the first repair round:
       + script                   the slew split read each violating pin's net after the
                                  earlier splits, so it chained 34 BUFx4 on one new net, and
                                  the setup repair stopped (ODB-0373) with the release's nets
                                  held
38     15331e0     tsa_top ECO    split of release nets only, read before any change; two
       + script                   rounds: patched setup -11.3 ps, hold -20.0 ps, 35 slew pins;
                                  round 1 +14.0, +5.1, 4 pins; round 2 +35.7, +5.0, none; the
                                  setup repair stopped (ODB-0373) in both; a new leaf wire out
                                  to a group 30 um from its buffer read 60.8 ps at TT
39     15331e0     tsa_top ECO    leaf buffers at their groups' centres; patched -2.5 ps,
       + script                   -20.5 ps, 26 slew pins; round 1 +31.8, +5.2, none; the setup
                                  repair stopped (ODB-0370, a pin of a held cell); sign-off:
                                  slew and clock slew (47.0 ps) pass, FAIL on port register
                                  skew (55.6 ps at SS on eq_act0_data[9], whose leaf's latency
                                  pad fed two new leaves) and on the recorded setup figure
40     de8a8d3     all levels     make signoff in a fresh clone: release 1.1 from an empty
                                  build folder, every level SIGNOFF PASS; the ECO FAIL on
                                  frozen placement (section 5)
41     3f6a25f     tsa_top ECO    the ECO of record (section 5)
42     5703c2f     all levels     make signoff in a fresh clone from an empty build folder:
                                  release 1.1 and the ECO, SIGNOFF PASS at all four
                                  configurations, every own check passed (section 6)
=====  ==========  =============  ===========================================================

A run started between runs 38 and 39 with the new leaf buffers beside
their siblings and the setup repair holding release cells alone was stopped
during its patch step, once run 38's figures showed the leaf wire.

Runs 29 to 34 and 36 to 38 left no database; their figures were read from
the ECO's reports and logs before the next run overwrote them.

2. Patch
========

The generator compares the two synthesized netlists endpoint by endpoint.
Its report for every run reads:

.. code-block:: text

   release netlist: 6287 cells, 1239 registers
   patched netlist: 6649 cells, 1307 registers
   changed endpoints: 183
   registers added: 68, removed: 0
   gates copied: 415 (OA211 87, NAND2 56, AND2 46, AO21 38, OR3 35, OA21 25, ...)
   copied gate inputs by source: register 569, copy 391, gate 267, port 27
   patch size: 483 cells
   equivalence queries: 1588
   release gates left without loads: 172

The 183 endpoints are exactly those that the RTL change reaches: the D and
clock pins of the 68 new flops, response_data[31:0], response_valid, and
the slave's state, ahb_hresp, request_address[9:0] and request_write. A
structural comparison alone had found 837, because ABC maps the unchanged
logic differently once the netlist changes, and random patterns alone
missed the slave's registers, whose change needs 18 address and control
literals at once.

3. Cause and Fix
================

The review of the plan (Design Review, section 7) found that run 29 put the
new scan segment behind the scan_mode gate (E1), swept the tree's dummy
loads (E2), hung up to 55 new loads on one release flop (E3) and left the
new chain links untimed for hold (E4). Each was fixed in the ECO script
before run 30.

With only the changed nets open, detailed routing first stopped on two
untouched flop pins whose access points the new cells had taken
(DRT-1231), and after those nets were opened too it kept 544 to 578
violations, shorts and end-of-line spacing on M2 beside the new cells,
because the untouched wires there stayed fixed. From run 33 every signal
net is routed again along its guides, as the release's own ECO stage does,
and routing ends clean within a few iterations. Clock nets keep their
wires except the leaves that gained flops.

The release's repair resized 13 release flops in place, which then
overlapped their neighbours. From run 34 release cells are held out of
every repair. A release net near the limit can still come out of the full
reroute over it (a BUFx2 with eleven loads at 324 ps in run 34), so such a
net gets a BUFx4 beside its driver for the loads near its worst pin, as in
the release's own ECO. The copied decode of ahb_haddr took the port nets
themselves where each port's only load was a hold buffer, which sign-off
reports as a port meeting logic; from run 35 the patch connects behind that
buffer.

The new flops also load the clock leaves that they join. In run 33 the log
RAM of head 0, on a leaf that gained four flops, read -20.3 ps of hold at
its write data at FF, which the hold repair mended.

Run 35's sign-off failed on two counts (section 4), and runs 36 to 39 fixed
them and a third miss (Design Review, section 7, E6 to E8):

- Clock slew. Hung on release leaves, the new flops doubled those leaves'
  wire capacitance (clknet_leaf_62: 6.95 to 13.34 fF, 28.9 to 61.6 ps at
  TT). From run 36 the new flops are grouped by place and each group gets a
  leaf buffer of its own. Beside its sibling, as the release's tree stands
  its leaf buffers, a leaf wire out to a group 30 um away read 60.8 ps
  (run 38); at the group's centre, with the feeding net carrying the long
  branch, the worst clock pin read 47.0 ps at sign-off (run 39). Run 39
  also fed two new leaves from the net of a BUFx2 latency pad, whose own
  leaf then came 30 ps late and broke the port register skew at
  eq_act0_data[9]; from run 40 only a net that a tree buffer drives feeds a
  new leaf.
- Slew. The release-net split now runs first in each repair round, from
  that round's extraction, on release nets only, with every violating net
  read before any is changed (run 37 chained 34 buffers on one new net
  without that), and a second round follows while a figure misses. In run
  38 the second round's extraction found two more release nets over the
  limit, and the split cleared them.
- Setup. The setup repair aims at the release's own worst slack (108.1 ps
  judged), not zero, so that the ECO stays off the top's margin. With the
  release cells held, its pin swaps, buffering, cloning and buffer removal
  stopped it on pins of held cells (ODB-0370 in run 39; ODB-0373 in runs
  37 and 38, with nets held as well), so from run 40 it only sizes and
  swaps thresholds of new cells.

4. First Sign-off (run 35)
==========================

Run 35 is make eco-final at commit d79c3e6 on run 28's release top, with
the patched top synthesized earlier in the session from the same patch. The
route stage's make step ended with an error after the ECO had written its
database and report, because the driver script was edited while it ran;
that database went on unchanged, and its stage keys were written for the
committed script, which is the one that ran. Sign-off, flat timing and scan
followed with make eco-signoff, eco-flat and eco-scan. The ECO's own
report reads:

.. code-block:: text

   release  setup    108.1 ps  hold      4.6 ps  slew     0  capacitance     0
   patched  setup    -30.2 ps  hold    -20.0 ps  slew    12  capacitance     0
   repaired setup     10.1 ps  hold      5.2 ps  slew    10  capacitance     0
   repair kept

   cells created: 483          dead gates removed: 183
   isolation buffers: 147      scan hold cells: 8
   start cells moved or resized: 0
   nets changed: 1004          nets rerouted: 9197

The sign-off of the ECO configuration reads, in part:

.. code-block:: text

   PASS  frozen       7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        42 of 42 items passed
   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 10 pins over; worst _09431_/A1 0.3365 ns (at most 0.32)
   FAIL  clocks       14 of 16 items passed
           fail slew/func/TT: 61.57 ps (at most 60), u_packer0.first_data0_q[0]$_DFF_P_/CLK; 7 of 1307 pins over
   SIGNOFF FAIL tsa_top_eco (not signed off): 28 passed; failed: clocks, electrical

The two misses were then listed in signoff/pending with their figures and
causes, and a run of the two checks alone (--only electrical,clocks) gives
both as open, so a whole run would give SIGNOFF OPEN. Every other check
passed, among them the goals (cells added 663, no start cell moved, 5,962
nets rerouted).

The table below sets release 1.1 (run 28's sign-off of the top) beside
the ECO'd top (run 35's sign-off of the ECO configuration).

==================================  =====================  ======================
figure                              release 1.1 (run 28)   release 1.2 (run 35)
==================================  =====================  ======================
cells added (goal at most 966)      .                      663
cells removed                       .                      183
cells resized                       .                      2
start cells moved (goal 0)          .                      0
nets rerouted (goal at most 9,672)  .                      5,962
top's own cells, sign-off's count   5,861                  6,154
registers                           1,239                  1,307
setup, func, SS                     +67.0 ps               +10.1 ps
setup, func, FF                     +144.3 ps              +147.2 ps
hold, FF                            +4.6 ps                +5.2 ps
hold, SS                            +23.9 ps               +24.1 ps
worst slew, SS (limit 320 ps)       317.0 ps               336.5 ps, 10 pins over
clock slew, TT (limit 60 ps)        under 60 ps            61.6 ps, 7 pins over
port register skew, SS and FF       23.5 and 20.7 ps       23.4 and 20.7 ps
static IR drop                      1.274%                 1.274%
power on the workload               78.56 mW               78.71 mW
die area                            45,300 um2             45,300 um2
flat, func, SS setup and hold       +26.5 and +23.9 ps     +10.1 and +24.1 ps
flat, func, FF setup and hold       +131.8 and +4.6 ps     +134.1 and +5.2 ps
crossing table                      175 ports, 0 failures  175 ports, 0 failures
==================================  =====================  ======================

Flat timing of the ECO'd top with the release partitions passes in both
modes at SS and FF (func +10.1 ps setup and +24.1 ps hold at SS, +134.1 and
+5.2 ps at FF), and the crossing table lists 175 ports with no failure
(runs/crossings_1_2.rst). Its worst setup path is now the ECO's copied read
mux, command_address[4] to response_data[6]; release 1.1's was the first
chain input into the lanes (+26.5 ps). The top check passes 16 of 16 on the ECO'd top, among them the port
register skew at SS and FF (23.4 and 20.7 ps) and the IR shares. Scan
shift passes on every chain of
the ECO'd netlist with the lane compare; the top's clk_core chain 0 has 643
flops, 68 more than before. The top's unit benches and the four-state check
pass on the patched sources (make eco-units), and so do the top bench's 12
runs with coverage and the mutants (30 of 30 general, 19 of 20 control,
the survivor being release 1.1's in the packer's reset).

5. Release 1.1 Rebuilt and the ECO of Record (runs 40 and 41)
==============================================================

Run 40 is make signoff SIGNOFF_FLAGS="--record -j 4" in a fresh clone.
It began at commit 15331e0 into an empty build folder and built every
stage of every level from synthesis; the lane and the estimator passed
sign-off. The run was held before its ECO step while the ECO script was
being fixed (runs 38 and 39), resumed at 19d0690 and stopped when run 39's
sign-off showed the latency pad, then started again at c0aba6b in the same
clone. That second make signoff found every release 1.1 stage up to date,
and the clone was moved to de8a8d3, which differs from c0aba6b only in
the pending list and documents, before its ECO sign-off read them. No file
that release 1.1's stages read differs between 15331e0 and de8a8d3.

- Release 1.1: the final databases, netlists and DEFs of all three levels
  have run 28's final netlists, DEFs and SDCs byte for byte, the same
  SPEF but for its date line and the same GDS geometry (klayout's layout
  compare); the .odb files of the lane and the estimator differ from run
  28's in the order of some internal id lists, and the estimator's
  synthesized netlist in cell names and order (the same 55,448 cells and
  the same count of every master). An earlier version of this record
  called the databases byte for byte identical, which held for the top's
  .odb only. Sign-off: tsa_lane, tsa_estimator and
  tsa_top SIGNOFF PASS with run 27's figures (top +67.0 ps setup at SS,
  +4.6 ps hold at FF, 1.274% IR drop); flat timing passes with +26.5 and
  +23.9 ps at SS and +131.8 and +4.6 ps at FF, the crossing table lists
  175 ports with no failure, and the top and abstract checks pass.
- The ECO (at c0aba6b): patched setup -16.5 ps, hold -20.4 ps, 26 slew
  pins; round 1 +108.5, +5.0, 4 pins; round 2 +105.2, +6.0, none, kept.
  Sign-off of the ECO configuration: SIGNOFF FAIL with 27 checks passed,
  among them slack (+64.4 ps at SS, on a release path, scan_in[0] into
  lane 0), clocks (45.3 ps worst clock pin at TT, port register skew 20.6
  ps), electrical (313.8 ps worst slew) and DRC; failed frozen placement
  and the goal of no start cell moved: the setup repair had resized five
  release flops (command_address, SDFHx1 L to SDFHx2 SL) in spite of their
  hold, and legalization moved command_address[4] by 0.216 um. The lock
  check had nothing to compare in that clone's folder.

The cause was the repair rounds' reading of the release's cell names,
which dropped the escapes of bus bits, so that no release flop of a bus
was held or locked (Design Review, section 7, E9). Run 41 is the ECO with
that fixed and with every release cell that a repair still resizes given
back its own cell (commit 3f6a25f): make eco-final, eco-signoff with
SIGNOFF_FLAGS="--record -j 4", eco-flat, eco-scan and eco-units in this
checkout's build folder, whose release 1.1 databases are run 28's and byte
for byte run 40's. The ECO's reports read (eco.rpt whole, then lines of
eco_patch.rpt and of eco_repair_repaired_1.rpt):

.. code-block:: text

   release  setup    108.1 ps  hold      4.6 ps  slew     0  capacitance     0
   patched  setup    -16.5 ps  hold    -20.4 ps  slew    26  capacitance     0
   repaired_1 setup    110.5 ps  hold      5.3 ps  slew     0  capacitance     0
   repaired_1 kept
   the ECO goes on with 5_4_repaired_1.odb

   cells created: 483
   dead gates removed: 183
   clock leaf eco_clock_leaf_1: 4 new flops within 11.4 um of it, fed as clkbuf_leaf_44_clk_core_top, 25.9 um away
   clock leaf eco_clock_leaf_2: 12 new flops within 7.0 um of it, fed as clkbuf_leaf_71_clk_core_top, 25.0 um away
   clock leaf eco_clock_leaf_3: 12 new flops within 16.8 um of it, fed as clkbuf_leaf_95_clk_core_top, 23.3 um away
   clock leaf eco_clock_leaf_4: 12 new flops within 3.9 um of it, fed as clkbuf_leaf_88_clk_core_top, 23.0 um away
   clock leaf eco_clock_leaf_5: 8 new flops within 9.1 um of it, fed as clkbuf_leaf_95_clk_core_top, 29.3 um away
   clock leaf eco_clock_leaf_6: 12 new flops within 3.9 um of it, fed as clkbuf_leaf_62_clk_core_top, 32.7 um away
   clock leaf eco_clock_leaf_7: 8 new flops within 11.7 um of it, fed as clkbuf_leaf_77_clk_core_top, 16.9 um away
   isolation buffers: 145
   scan hold cells: 4
   start cells moved or resized: 0
   nets changed: 983
   nets rerouted: 9178

   release nets over the slew limit buffered: 2
   setup before repair -16.5 ps, target 108.1 ps
   setup after repair 108.7 ps (estimates)
   cells added by repair: 17
   release cells given back their own cell: 0
   nets changed: 32
   nets rerouted: 9184

The sign-off of the ECO configuration reads, in part:

.. code-block:: text

   PASS  lock         1 of 1 items passed
   PASS  frozen       7 of 7 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   PASS  equiv        6 of 6 items passed
   PASS  clocks       16 of 16 items passed
   PASS  lvs          7 of 7 items passed
   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        6 of 6 items passed
   SIGNOFF PASS tsa_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

The table below sets release 1.1 (run 40's sign-off of the top) beside
the ECO'd top (run 41's sign-off of the ECO configuration).

=========================================  ==========================================  =================================================
figure                                     release 1.1 (run 40)                        release 1.2 (run 41)
=========================================  ==========================================  =================================================
cells added (goal at most 966)             .                                           668
cells removed                              .                                           183
cells resized                              .                                           0
start cells moved (goal 0)                 .                                           0
nets rerouted (goal at most 9,672)         .                                           5,925
top's own cells, sign-off's count          5,861                                       6,154
registers                                  1,239                                       1,307
setup, func, SS                            +67.0 ps (command_address[2] to error1[0])  +67.3 ps (scan_in[0] into lane 2, a release path)
setup, func, FF                            +144.3 ps                                   +143.7 ps
hold, FF                                   +4.6 ps                                     +5.3 ps
hold, SS                                   +23.9 ps                                    +23.5 ps
worst slew, SS (limit 320 ps)              317.0 ps                                    315.1 ps
clock slew, TT (limit 60 ps)               42.7 ps                                     45.2 ps
port register skew, SS and FF (top check)  23.5 and 20.7 ps                            20.4 and 18.8 ps
static IR drop                             1.274%                                      1.274%
power on the workload                      78.56 mW                                    78.75 mW
die area                                   45,300 um2                                  45,300 um2
flat, func, SS setup and hold              +26.5 and +23.9 ps                          +28.1 and +23.5 ps
flat, func, FF setup and hold              +131.8 and +4.6 ps                          +132.9 and +5.3 ps
flat, shift, FF hold                       +4.6 ps                                     +4.9 ps
crossing table                             175 ports, 0 failures                       175 ports, 0 failures
=========================================  ==========================================  =================================================

Every goal passed: 668 cells added (at most 966), no start cell moved,
5,925 nets rerouted (at most 9,672), and sign-off counted no release cell
resized. The worst setup path at SS is a release path, the first chain
input into lane 2 (+67.3 ps), and the worst hold path at FF is a scan
link, command_wdata[6] to core_rst_n's flop (+5.3 ps). Slew and clock slew have
margin (315.1 ps worst at SS against 320, 45.2 ps worst clock pin at TT
against 60, at last_entry1[11]).

Flat timing of the ECO'd top with the release partitions passes in both
modes at SS and FF (func +28.1 ps setup and +23.5 ps hold at SS, +132.9
and +5.3 ps at FF; shift +4.9 ps hold at FF), and the crossing table lists
175 ports with no failure (runs/crossings_1_2.rst). The worst flat setup
path is again the first chain input into lane 0, as in release 1.1
(+26.5 ps there). The top check passes 16 of 16 on the ECO'd top, among
them the port register skew at SS and FF (20.4 and 18.8 ps) and the IR
shares. Scan shift passes on every chain of the ECO'd netlist with the
lane compare; the top's clk_core chain 0 has 643 flops, 68 more than
before. The top's unit benches and the four-state check pass on the
patched sources (make eco-units), and the top bench's 12 runs pass with
coverage; mutants caught 30 of 30 general and 19 of 20 control, the
survivor being release 1.1's in the packer's reset.

signoff run --release on the ECO configuration, on the same build at
commit a2e1626 (which records run 41's figures), gives SIGNOFF PASS with 31
checks passed, the record among them.

The picture (make eco-picture) shows the east part of the ECO'd top of run
41 with the ECO's cells and new flops highlighted: most sit in the region
north of the estimator, beside the register file and head 0's log
controller, and in the east strip beside the log RAMs.

.. image:: pictures/tsa_top_eco_region.png

6. One make signoff from a Clean Checkout (run 42)
==================================================

Run 42 is make signoff SIGNOFF_FLAGS="--record -j 4" at commit 5703c2f in
a fresh clone, into an empty build folder, with the lock folder beside
the clone. It began at 09:04 and ended at 12:18 (3 h 14 min) with exit
status 0, and built every stage of every level from synthesis, then the
ECO stage, its sign-off and every own check on both tops:

.. code-block:: text

   SIGNOFF PASS tsa_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tsa_estimator: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tsa_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS tsa_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   check_abstract: 20 passed, 0 failed
   check_top: 16 passed, 0 failed        (release 1.1 top and ECO'd top)
   FLAT PASS, CROSSINGS PASS             (release 1.1 top and ECO'd top)
   SCAN PASS                             (release 1.1 top and ECO'd top)
   units: 7 of 7 PASS; eco-units: tests/top/run and tests/xprop/run PASS

The lock check passed at every level (2 of 2 at the partitions and the
top, 1 of 1 in the ECO configuration). The ECO's report (eco.rpt) reads
as in run 41, line for line. After the run the clone's checkout was
unchanged: the figures that --record wrote into runs/signoff.csv equal
the committed ones, and the flat summaries and both crossing tables equal
runs/crossings.rst and runs/crossings_1_2.rst. Every figure of the four
sign-off reports equals that of run 41's build (run 28's release 1.1 with
run 41's ECO) except the bench's simulation time, and the top check gives
the same port register skew (release 1.1: 23.5 and 20.7 ps; ECO'd top:
20.4 and 18.8 ps). The results of all four configurations have run 28's
and run 41's final netlists, DEFs and SDCs byte for byte, the same SPEF
but for its date line, and the same GDS geometry by klayout's layout
compare; the .odb files differ in the order of some internal id lists,
and the estimator's synthesized netlist in cell names and order (the same
55,448 cells and the same count of every master), as in run 40. make
handoff on run 42's build gave HANDOFF PASS for both releases.

The tables of section 5 therefore stand for run 42, and the picture of
section 5 shows its layout.

7. Not Checked
==============

- The lock check in run 40, whose clone had no lock folder beside it; it
  ran in runs 41 and 42.
- Hand-off views of run 42 were written and passed the hand-off's own
  checks; they were not compared file by file with run 41's.
- The cause of the differing internal id order in the .odb files and of
  the estimator's synthesized netlist names between builds was not looked
  into.
