.. ===========================================================================
.. eco.rst : release 1.2 functional ECO plan
.. ===========================================================================

==================================
Reader Skew Aligner: Release 1.2
==================================

Release 1.2 adds the last-entry registers LAST0 and LAST1 (Ports and
Registers, section 3.3) to release 1.1 as a functional ECO on the routed
top. The lanes and the estimator are unchanged and enter through their
release views and GDS. The RTL in rtl/ and the scripts that build release
1.1 stay as they are, so make still rebuilds release 1.1 exactly.

1. Logic Change
===============

1.1 Registers
-------------

Each log controller keeps a 32-bit register with the entry that it last
wrote into its log RAM. It loads in the cycle in which the entry takes the
RAM port (write_now), from the same sequence number and entry bits that the
RAM receives, with bit 23 set. A core reset clears it. hresetn does not
reach the core domain, so it leaves the register unchanged.

The register file decodes a read of word 17 or 18 in the command cycle into
a two-stage pipeline per head (last_pending, last_done). In the cycle of
last_done the response takes the head's last entry. The command reaches the
core (Ports and Registers, section 3.1) one cycle after the command cycle,
so the register is sampled at the end of the cycle after the one in which
the read reached the core, and it holds every entry whose write cycle is
that cycle or earlier. This gives the same outcome as a log read of the
entry's address. A read of LAST is not a plain access. A write to LAST is,
and changes nothing.

The AHB slave in the hclk domain adds words 17 and 18 to its map, so that
0x044 and 0x048 answer OKAY.

1.2 Added Logic Depth
---------------------

The table gives the depth that the change adds to each path that it
touches, counted in gates of the release netlist's mapping.

=====================================  =====================================  ===========
path                                   change                                 added depth
=====================================  =====================================  ===========
command_address to error1 and error0   none in the logic; two more loads on   0
(the top's worst path in release 1.1)  each of command_address[4:0]
command_address to last_pending        new 5-bit compare with the access and  new, 3
                                       read terms, flop to flop
command_address to response_valid      plain_access gains one term            1
register read mux to response_data     two more priority legs, whose selects  0 to 1
                                       (last_done) and data (last entries)
                                       are flops
write_now to last entries              load enable and reset of each bit      new, 2
ahb_haddr to the slave's state         two 5-bit compares join mapped         1
=====================================  =====================================  ===========

The new read data thus comes from flops and meets the read mux only at its
last level, and the decode of LAST ends in its own flops, so the
register-file path that sets the top's margin keeps its gates. Its only
cost is the added load on command_address[4:0], about one gate input per
bit.

2. Layout
=========

2.1 Patch
---------

The patched sources are synthesized with the release settings. Two
netlists, the release's synthesized top and the patched one, are compared
endpoint by endpoint (every flip-flop input, every macro input and every
output port). A net is matched across the two by its values over random
patterns of the sources of its cone (flops, ports, macro pins) and by the
set of those sources, and every match is then proved with Yices. An
endpoint whose function changed gets the patched netlist's fan-in cone,
copied down to nets that the routed database already drives: flop outputs,
ports, macro pins, and release gates that the database still holds with the
same function. Gates that then drive nothing are removed.

Against release 1.1's synthesized netlist the patch has 183 changed
endpoints: the 68 new flops (32 last-entry bits per head and the four
read-pipeline flops), response_data[31:0], response_valid, and the
slave's state, ahb_hresp, request_address[9:0] and request_write. It copies
415 gates and adds the 68 flops, so the patch is 483 cells.

2.2 Placement, Clock and Scan
-----------------------------

Each new cell starts at the mean position of the placed cells that it
connects to and is legalized with every release cell locked. The new flops
get clock leaves of their own: they are grouped by place, about ten to a
group and twelve at most, and each group gets a leaf buffer of the release
leaves' cell (BUFx8) at its centre, fed from the net that feeds the
free-running clk_core leaf buffer nearest to that centre, so that the leaf
wire stays short and the new flops see their siblings' latency. Only a
leaf buffer that a tree buffer at least as strong as itself feeds may
serve, not one behind the tree's BUFx2 latency pads: in trial run 39 two
new leaves on a pad's net made that pad's own leaf about 30 ps later, and
the port register eq_act0_data[9] broke the port register skew limit
(55.6 ps at SS against 45.5). Two other ways were tried first. Hung on release leaves (the nearest release flop's leaf,
four new flops at most a leaf, run 35), the new flops doubled those
leaves' wire capacitance and took seven clock pins to 61.6 ps at TT
against the limit of 60. With the new leaf buffers beside their siblings,
as the release's tree stands its own (trial run 38), a leaf wire out to a
group 30 um away read 60.8 ps in the ECO's extraction. The new flops are
scan flops (SDFH, as the floorplan step makes every flop) and form one
segment at the end of the top's clk_core chain whose end lies nearest to
them, ahead of the AND gate with scan_mode that keeps scan_out low in the
functional mode. A new link whose hold slack with scan_en high is under 15
ps gets a hold cell at its SI pin.

A release net that gained four new loads or more, or one further than 25 um
from its driver, keeps its own loads and wires, and its new loads move
behind a BUFx4 beside its driver. write_now of each log controller gains 55
new loads, which gave 450 ps of slew at SS on the release flop alone. The
new logic is then repaired for slew and capacitance from placement
parasitics, with every release cell and every net with a release pin held
out.

2.3 Routing and Repair
----------------------

Global routing runs incrementally around the edits. Detailed routing then
routes every signal net again along its guides, as the release's own ECO
stage does, while the clock nets keep their wires except the new leaves
and the nets that feed their buffers. With only the 985 changed nets open, the router kept 578
violations (shorts and end-of-line spacing on M2 beside the new cells)
through four rounds that also opened every net that it reported, because
the untouched wires there stayed fixed. A pin that loses its access point
beside the new cells (DRT-1231) opens its net as well, and the router runs
again.

The ECO'd database is then extracted and judged in the functional mode.
While a figure misses, a repair round follows, at most two, each from the
last kept database and its own extraction, and a round is kept only if no
figure gets worse. A round first gives each release net over the slew
limit in that extraction a BUFx4 beside its driver for the loads within
20 um of its worst pin, since the full reroute can lengthen a release net
that was near the limit (a BUFx2 with eleven loads read 336.5 ps at SS in
run 35, where this step came after repair_design and saw only its
wire-load estimates). It then repairs with the release's ECO rules: slew
and capacitance to 10% under their limits, hold to 5 ps, new cells alone
legalized. Setup is repaired up to the release's own worst slack judged in
the same way (108.1 ps), not to zero, so that the ECO does not set the
top's margin: in run 35 a repair to zero left the copied read data mux on
the top's worst path at +10.1 ps. Since every release path was judged at
108.1 ps or more, only paths through new cells fall under that target.
Release cells are held out of every repair, so that none is resized in
place. The setup repair only sizes new cells and swaps their threshold:
its pin swaps, buffering, cloning and buffer removal rewire pins of held
cells and stopped it (ODB-0370, trial run 39), as did holding the nets
with release pins as well (ODB-0373, trial runs 37 and 38). A second round
also follows while setup stays under the release's own worst slack.
Until run 41 the repair rounds read the release's cell names as a Tcl
list, which drops the escapes of bus bits, so every release flop of a bus
was left out of the hold and the legalizer's lock: sign-off counted two
release cells resized in run 35 and five in run 40, where legalization
also moved one. The names are now read as written, and any release cell
that a repair still resizes gets its own cell back before legalization.

3. Targets
==========

The targets below are derived from the patch's size before the ECO runs.
The target for rerouted nets was derived again after the trial runs of
section 2.3 had shown that the changed nets alone could not be routed. The
first derivation, three nets for each patch cell (1,450), assumed that they
could.

============================  ========  ==================================================
figure                        target    derivation
============================  ========  ==================================================
cells added                   <= 966    twice the patch's 483 cells, which leaves one
                                        buffer or repair cell for each patch cell
start cells moved             0         every release cell is locked through legalization
nets rerouted                 <= 9,672  every signal net of release 1.1's top (8,706) and
                                        one for each added cell
pins, pin order, outline      kept      no port is added and the die is unchanged
============================  ========  ==================================================

The count of removed cells is not a target. The patch generator finds 172
gates of the release's synthesized netlist without loads once the patch is
in, and the database also holds the flow's buffers on their nets.

The limits of release 1.1 apply unchanged. The top's thin margins in
release 1.1 were hold at FF (+4.6 ps) and the worst slew (317.0 ps against
320 ps). Both are reported before and after the ECO.
