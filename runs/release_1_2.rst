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
rebuilt release 1.1 from an empty build folder, and runs 29 to 35 took the
ECO stage from its first patch to the database of record. Each ECO run
started from run 28's final top (6_final.odb) and its synthesized netlist,
and from the patched top synthesized with the release settings.

=====  ==========  =============  ===========================================================
run    commit      level          what ran
=====  ==========  =============  ===========================================================
28     4094bd2     all levels     make signoff from an empty build folder on this machine:
                                  every level SIGNOFF PASS, flat timing, the crossing table,
                                  scan and the unit benches equal to run 27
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
35     see README  tsa_top ECO    the ECO of record (section 4)
=====  ==========  =============  ===========================================================

Runs 29 to 34 left no database; their figures were read from the ECO's
reports and logs before the next run overwrote them.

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

4. The ECO of Record
====================

RESULTS_PLACEHOLDER
