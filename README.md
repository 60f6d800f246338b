# Reader Skew Aligner (tsa)

The reader skew aligner sits between the converter and the two-dimensional equalizer of a dual-actuator hard-drive read channel. Each head carries two readers, so the block contains four lane partitions (tsa_lane). A lane takes two 7-bit samples per cycle at 1.1 GHz, keeps the first 256 preamble samples in a capture buffer, and passes the stream through an integer delay line, a 6-tap fractional interpolator with a 32-phase table and a data-aided second-order PLL. The estimator partition (tsa_estimator) cross-correlates each head's second reader against its first around a nominal offset, refines the peak by a parabolic fit and loads new delay settings into both lanes before the sync mark. The top level (tsa_top) holds the AHB-Lite register block, the read-gate sequencers, a 256 x 32 skew log per head and the packers that send each head's aligned samples to the equalizer as one 32-bit stream. The four capture buffers and the two skew logs are SRAM macros. The target is ASAP7 at SS, 0.63 V, 100 C.

![Top level, routed](runs/pictures/tsa_top_1_5_routed.png)

The picture shows the routed and spared top of release 1.5 (run 54) with its supply mesh. The die is 301.0 x 150.5 um, with the four lanes in a 2 x 2 array (south row mirrored), the estimator east of them, and the top's own logic and the two skew logs at the east edge.

## 1. Targets and Results

The specification's targets are set against the measured figures of release 1.5, the current release, in the table below. The top's timing, slew, skew, IR drop and sign-off figures come from run 54, which built the top from the RTL of commit bb3eec9 with the flow of commit f371a77 and signed it off at commit f371a77; the partitions are those of release 1.3, built again in run 52 and signed off on their release 1.3 configurations with the figures of runs 50 and 51. Size and utilization are given without the spares, as the releases before measured them, and the spares add 400, 300 and 189 cells to the lane, the estimator and the top (runs/release_1_3.rst, section 2.2). A figure that only release 1.1 measured is given with the run that made it. Figures that rest on the SRAMs' typical-only views carry a 10% derate and are estimates in that sense. Power and IR drop count the SRAMs at the specification's figures and are estimates as well.

| target | specification | measured | run |
|---|---|---|---|
| clock, SS, func | 1.1 GHz (909 ps) | setup slack: top +101.1 ps, lane +16.5 ps, estimator +17.9 ps, flat +28.5 ps at SS and +130.9 ps at FF | 54 |
| hold, SS and FF | met | top +30.1 ps (SS) and +3.2 ps (FF), lane +11.0 and +12.7 ps, estimator +13.8 and +11.5 ps, flat +20.5 and +3.2 ps (shift mode +3.2 ps at FF) | 54 |
| converter input, timed at the clk_core pin | 0 to 320 ps | +244.4 ps of setup and +20.5 ps of hold slack at the lanes' adc_sample pins, worst over SS and FF (falling-edge capture in the lanes) | 54 (runs/crossings_1_5.rst) |
| throughput | at least 1.99 samples per lane per cycle | 1.9998 on the top bench's workload | 41 |
| settings latency | at most 96 cycles | 63 alone, 69 with both heads' gates in the fit unit at once (bound 78), top bench | 41 |
| PLL loop latency | at most 8 cycles | 7, lane unit bench | 27 (make units) |
| lane size | 20,000 cells, 6 to 10 taps | 25,221 cells at 6 taps (sign-off's count, buffers aside), 28,713 placed with scan, tree and repair | 27 |
| estimator size | 20,000 cells | 21,240 cells (sign-off's count), 20,931 placed | 27 |
| top's own size | 10,000 cells | 6,889 cells (sign-off's count), and 9,758 placed with scan, tree, hold buffers and 678 channel repeaters, without its 189 spares | 54 |
| outlines | lane 6,700, estimator 4,640, top 45,400 um2 | 6,687, 4,622 and 45,300 um2 (top 301.0 x 150.5 um, 2:1) | 41 (top), 27 (partitions) |
| SLVT share | at most 25% of cells | 0.4% of release 1.1's 144,196 placed cells | 27 (top check) |
| lane utilization | 56% | core sized at 56.25%, 62.0% placed | 20, repeated by 27 |
| estimator utilization | 62% | core sized at 62.0%, 63.0% placed | 21, repeated by 27 |
| channels | at most 10 um | 9.96 um | 27 (top check, passed again in 41) |
| layers | partitions M1 to M6, top to M7, M8 and M9 for power | nothing above M6 in the partitions, top signals up to M7, M8 and M9 supply only | 27 (sign-off routing, top check), 41 (top check) |
| port register skew | 5% of the period (45 ps), plan 30 ps | top 15.2 ps (SS) and 13.9 ps (FF), lane 15.3 ps, estimator 8.1 ps | 54 (top check), 50, 51 |
| slew | 320 ps | worst 305.8 ps at the top (SS), 287.5 ps in the lane, at most 287.6 ps at the partitions' input pins in release 1.1's flat timing; clock slew at TT 47.4 ps at the top and 45.2 ps in release 1.3's lane (limit 60) | 54; 50, 51; 27 (flat pins) |
| static IR drop | 3% per rail (top 2.0%, partitions 1.0% each) | top 1.28%, lane 0.660%, estimator 0.217%, lane and top together 1.94%, all estimates | 54; 50, 51 |
| mutants, own bench | 26 of 30 general, 14 of 20 control | top 30 and 19, lane 29 and 19, estimator 27 and 17 (30 and 19 with the extra benches), each survivor proved equivalent (*Design Review*, case C13) | 54 (top), 27 (partitions) |
| coverage, own bench | 90% of lines and branches | lane 100% and 100%, estimator 99.2% and 98.3%, top 98.7% and 98.0% | 27 (partitions), 54 (top) |
| sign-off | SIGNOFF PASS at every level | release 1.5: SIGNOFF PASS at tsa_top_1_5 (run 54, 30 checks passed, antenna, rebuilt, faults and record not applicable), at tsa_estimator_1_3 again in run 54 and at tsa_lane_1_3 (run 52); release 1.4: SIGNOFF PASS at every level (runs 52, 53) | 54, 52; 52, 53 |

Release 1.1's figures beside release 1.2's are given in runs/release_1_2.rst, section 5, and release 1.2's beside release 1.3's, with the ECO's goals, in runs/release_1_3.rst, section 2.2.

## 2. Releases

The releases are listed below with the commit and run that made each.

| release | commit | run | what changed | sign-off |
|---|---|---|---|---|
| 1.0 | 4ad43b8 | 24 | first release, every level closed and routed to GDS (runs/release.rst) | SIGNOFF PASS at every level under `--release`, with one own check open (flat setup -11.9 ps at SS on the first chain input) |
| 1.1 | cce2bc8 | 27, rebuilt by runs 28, 40 and 42 | the first chain input's channel wire at double width and spacing, and every level built from committed files into an empty build folder (runs/clean_build.rst) | SIGNOFF PASS at every level under `--release`, all own checks passed |
| 1.2 | 3f6a25f (ECO), 5703c2f (signed off) | 41, and 42 at 5703c2f | the LAST0 and LAST1 registers, added as a functional ECO on release 1.1's routed top (runs/release_1_2.rst) | SIGNOFF PASS on the ECO configuration, also under `--release`, all own checks passed |
| 1.3 | 572effe (ECO), 1b142c1 (signed off) | 50, and 51 at 1b142c1 | 400, 300 and 189 spare and tie cells in the lane, the estimator and the top for metal-only changes, every release wire kept (*Reader Skew Aligner: Release 1.3*, runs/release_1_3.rst) | SIGNOFF PASS at tsa_lane, tsa_estimator and tsa_top on the release 1.3 configurations, all own checks passed, on run 41's build (run 50) and in one `make signoff` from a clean checkout (run 51) |
| 1.4 | 282ac33 (RTL), 1fc27da (top ECO), f2d0eb1 (signed off) | 52, and 53 on run 52's build | the AHB bridge mend: no transfer answered with ERROR takes effect after a short core reset, a core reset with clk_core stopped gives ERROR instead of hanging the bus, and a write queued behind the previous handshake lands through hresetn; the top built again from the RTL, which now holds release 1.2's registers, and spared as in release 1.3; the partitions are release 1.3's; the top's port register skew repaired on its routed database (runs/release_1_4.rst) | SIGNOFF PASS at tsa_lane_1_3 and tsa_estimator_1_3 (run 52) and at tsa_top_1_4 (run 53), all own checks passed |

| 1.5 | bb3eec9 (RTL), f371a77 (flow, signed off) | 54 | the bridge's queue of four, kept through hresetn, with the slave waiting for its own slot, and the bound on hresetn (*Ports and Registers*, section 2); the top built again from the RTL and spared as in release 1.3; the partitions are release 1.3's (runs/release_1_5.rst) | SIGNOFF PASS at tsa_top_1_5 (run 54, 30 checks passed) and again at tsa_estimator_1_3, whose bench reads the top's RTL; tsa_lane_1_3 as run 52; all own checks passed |

Releases 1.1, 1.2 and 1.3 carry the three bridge faults that release 1.4 mends (runs/release_1_4.rst, section 1); the top bench's core_reset_error, core_reset_stopped and ahb_reset_queued runs fail on their RTL. Releases 1.1 to 1.4 lose a write sampled before hresetn when a further hresetn meets it while it waits for a place in the bridge: releases 1.1 to 1.3 whenever it waits for the previous handshake, release 1.4 when its one-entry queue is taken. Release 1.5 mends this with a queue of four and a bound on hresetn (runs/release_1_5.rst, section 1).

Release 1.2's `--release` run was made at commit a2e1626 on run 41's build, and commit 5703c2f records it. Run 42 is one `make signoff` at 5703c2f from a fresh clone into an empty build folder, which built both releases and gave SIGNOFF PASS at the lane, the estimator, the top and the ECO configuration. Run 51 is one `make signoff` at 1b142c1 in the same way: it built the chain from the RTL to release 1.3 in 3 hours 13 minutes on this 15-core machine and gave SIGNOFF PASS at the three release 1.3 configurations, with every own check passing and every recorded figure equal to run 50's (runs/release_1_3.rst, section 2.4).

Release 1.4 is built by the make targets of commit de7ab29, whose `make signoff` signs off signoff/tsa_top_1_4.toml; that configuration stays in the tree as its record and is no longer built or run in CI. Releases 1.1 to 1.3 are built by the make targets of commit c31b718: the release 1.2 ECO (eco/, `make eco-final`, signoff/tsa_top_eco.toml, designs/tsa_top_eco.json) and the release 1.3 top (signoff/tsa_top_1_3.toml) stay in the tree as their record but are no longer built or run in CI, because the sources now hold the ECO's patch and the bridge mend. `git checkout c31b718 && make signoff SIGNOFF_RELEASES="1.1 1.2 1.3"` builds and signs them off.

## 3. Closed and Open

The following is closed for release 1.1:

- the specification, and the reference models of the lane and the estimator
- the RTL of every level at full size, frozen at commit e98d2fa with the changes that a failing case admitted (*Design Review*)
- each partition's own bench, bit-exact against its model, and the self-checking top bench
- the four-state check
- constraints for the func and shift modes, with budgets derived again from the built floorplan (*Port Budgets*)
- the converter captured on the falling edge and signed off from the clk_core pin (review case S3)
- the three repeater bays
- a scripted ECO stage, which gives the first chain input's channel wire double width and spacing
- every level routed to GDS from an empty build folder and signed off under `--release`
- the project's own checks (placed partitions, the top against its floorplan targets, the lane abstract in all four positions, flat timing with the slew at the partitions' pins and the scan_en switch, the crossing table, scan shift through every chain with the lane compare, the unit benches and the equivalence proofs of the mutant survivors)
- the hand-off views (`make handoff`, *Integration Notes*) and the generated pin order (*Pin Order*)
- CI with the bench, coverage and mutants of every level

The following is closed for release 1.2:

- the specification of the registers (*Ports and Registers*, section 3.3)
- the ECO plan with its depth and target derivations (*Reader Skew Aligner: Release 1.2*)
- its review and the faults that the ECO's sign-off found after it (*Design Review*, section 7, E1 to E9)
- the patch, with the top bench's last_entry run and the unit benches
- a patch generator that proves each reused net
- the scripted ECO stage and its sign-off configuration
- the ECO of record (run 41), with SIGNOFF PASS on the ECO configuration and all own checks passing on the ECO'd top
- one `make signoff` from a clean checkout that builds and signs off release 1.1 and the ECO together (run 42)
- CI with the bench, coverage and mutants of the ECO configuration

The following is closed for release 1.3:

- the spare-cell plan with its derivations (*Reader Skew Aligner: Release 1.3*) and its review (*Design Review*, section 8, P1 to P13)
- the scripted stage at every level: sites planned clear of the release wiring, spares and ties placed on free sites, tie nets routed alone in a scratch session with every release wire held, their wiring spliced back, the router's own check with keep-out rounds
- the release 1.3 configurations with frozen masks and exact goals, SIGNOFF PASS at every level (run 50, and run 51 from a clean checkout), and every own check on the spared levels: the views against the release's, the lane abstract, the top check, flat timing with the crossing table, scan shift and the unit benches
- the spare-cell list of the hand-off, with each spare input's place in its tie tree and each spare flop's allowed clock leaf (*Integration Notes*, section 7)
- the spare flops (32 in each lane, 24 in the estimator, 14 in the top's own logic) stay out of the scan chains with their clock, D, SI and SE tied low; every chain keeps its length, and scan shift counts the spares apart

The following is closed for release 1.4:

- the mend of the three bridge faults in the slave, the bridge and the reset control: the hclk flag released from the core side's open flag, the core side opening only after the hclk side has taken the reset with its request low, and a one-entry queue that keeps a waiting transfer through hresetn (*Ports and Registers*, section 2, and *Top Level*, sections 3 and 9, with the new bound on the first transfer served after a core reset)
- a top bench run for each fault (core_reset_error, core_reset_stopped, ahb_reset_queued), each seen to fail on the RTL before the mend, and the new bound in the core_reset, last_entry and first_access checks
- the top built again from the RTL and spared by the release 1.3 stage, with the release 1.4 configuration (signoff/tsa_top_1_4.toml) and its frozen masks and goals, and the partitions of release 1.3 built again from the same sources
- SIGNOFF PASS at tsa_lane_1_3 and tsa_estimator_1_3 in run 52, with the views against release 1.3's and the lane abstract on the spared partitions
- the top's port register skew repaired in its eco stage, which moves a tree buffer that feeds a late port register's leaf to its loads (*Design Plan*, section 6), and SIGNOFF PASS at tsa_top_1_4 in run 53, with the top check (all 16 items, port register skew 19.7 ps at SS), flat timing with the crossing table (runs/crossings_1_4.rst) and scan shift on the spared levels
- a top bench trial that holds a write in the bridge's queue with clk_core stopped while another register is read, which catches a queue that takes a new address while it waits
- the hand-off views and spare-cell lists of release 1.4 (`make handoff`, HANDOFF PASS on run 53's build)

The following is closed for release 1.5:

- the bridge's queue of four transfers, which hresetn does not reset, with the slave keeping the slot of its own transfer, and the bound on hresetn derived from the handshake time: at most three assertions within any stretch in which clk_core runs for less than 110 hclk periods (*Ports and Registers*, section 2, *Top Level*, section 3, *Integration Notes*, section 3.3)
- four top bench tests (ahb_reset_three, ahb_reset_clocks, ahb_reset_stopped, ahb_reset_full) with one-edge hresetn pulses at nominal clocks, at 800 MHz and other ratios, and with clk_core stopped, each seen to fail on release 1.4's RTL
- the top's channel repeaters placed for drivers that global placement leaves over a partition, and the top's eco stage buffering nets within 10 ps of the slew limit
- the hand-off views and spare-cell lists of release 1.5 (`make handoff`, HANDOFF PASS on run 54's build)
- the top built again from the RTL and spared, with the release 1.5 configuration (signoff/tsa_top_1_5.toml), SIGNOFF PASS at tsa_top_1_5 in run 54 with the top check (16 items), flat timing with the crossing table (runs/crossings_1_5.rst) and scan shift on the spared levels, and the estimator's release 1.3 configuration signed off again because its bench reads the top's RTL

The following is open:

- Release 1.5 has not been built by one `make signoff` from a clean checkout. Run 54 built the top with the make targets one after the other in run 52's build folder, whose partitions it kept (runs/release_1_5.rst, section 3), and release 1.4 was not built in one run either (runs 52 and 53).
- CI takes 35 to 40 minutes, about twice its aim of 20: the top's mutant check runs on one core (2,111 s at commit f2d0eb1), because more workers stopped one CI run in three on "Text file busy".
- The estimator's two settings-return clusters spread to 38 and 60 um from their anchors, where the west pins' wiring leaves few free sites.

The following was noticed and left alone:

- Release 1.2's ECO rerouted every signal net, because routing only the changed nets left hundreds of M2 violations beside the new cells, and its setup repair only sized new cells, because pin swaps, buffering, cloning and buffer removal stopped on pins of held release cells (ODB-0370, ODB-0373). Release 1.4 rebuilt the top instead.
- A write that the core domain had already executed when a core reset arrives is also answered with ERROR. The same reset returns the register file and the phase tables to their reset values, so such a write leaves no effect; no test looks at that order of events.
- The top's size table in *Top Level*, section 12, gives the trial synthesis of the first RTL, not the present logic; the signed-off count is in the table above.
- The estimator's synthesized netlist differs between builds in cell names and order (the same 55,448 cells and the same count of every master), and the final .odb files of runs 40 and 42 differ from run 28's in the order of some internal id lists. Their netlists, DEFs, SPEF and GDS geometry are the same. Neither cause was looked into.
- The partitions' views give setup and hold as scalars, so a slow slew at a partition pin shows only in flat timing, where it passes.
- The lane's power figure comes from the first case of its own bench, not from the top's workload.
- The router's own check (drt::check_drc) counts 282, 161 and 114 faults (end-of-line keep-out, metal and corner spacing) in the released lane, estimator and top themselves, which sign-off's drc does not count. The spare stage requires only that none lies at the tie wiring, and the release's faults were not looked into.
- In release 1.3's hand-off lists, 25, 20 and 12 spare inputs of the lane, the estimator and the top are "through": their tie wire runs over the pin's own M2 shapes to the next pin, so such an input cannot be cut from its tie alone (*Integration Notes*, section 7).
- In the top of releases 1.3 to 1.5, the spare flops of the two log clusters, the log 1 read-data cluster and the packer 1 cluster (8 of the 14) have no hclk leaf within the leaf rules, so a metal-only change that needs an hclk flop there must take one from another cluster.
- The tree builder left the top's level-four clock buffers in a column at the east edge, up to 66 um from leaves in the top and bottom rows. The eco stage moves only a buffer that feeds a late port register's leaf (one in runs 53 and 54). The top's own clock skew is 45.3 ps at SS in sign-off.
- `make check LEVEL=tsa_top` without `ABSTRACT_SOURCE=6_final` writes the lane's views again from its placed database, as the early top needs, and so starts the top again from synthesis on a routed build. The spared targets (`make spares-check-top`) read the routed views.
- Release 1.5's top keeps 3.2 ps of hold at FF, in sign-off and flat timing alike, on the scan link from u_sequencer1.seq_capture to u_packer0.first_data0_q[6], whose long branch the eco stage's slew round moved onto a buffer. The converter pins' hold slack fell from +49.8 ps in release 1.4 to +20.5 ps at lanes 0 and 2; neither was looked into.
- The top's mutant check on the RTL as the check reads it had failed before any mutant when the bridge's queue was written at a variable part-select offset, which the check's netlist gives as a select at a negative base that Verilator misreads. The RTL now writes each slot at a constant index; the tool's reading was not reported further.
- Release 1.1's top keeps 4.6 ps of hold at FF, in sign-off and flat timing alike, and its worst slew (317.0 ps at a centre-bay repeater input) is 3 ps under the limit. Release 1.2 gives 5.3 ps and 315.1 ps.

## 4. Build and Test

The project needs the machine's `signoff` command (the sign-off tool), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys, Verilator, Icarus Verilog, SymbiYosys with Yices, KLayout and the ASAP7 platform. `.ci/run` installs the few Debian packages that the flow also needs. A level counts as signed off only when `signoff` gives SIGNOFF PASS for it.

The make targets are listed below.

| command | what it does |
|---|---|
| `make test` | the test command that CI runs: bench and coverage at every level, the mutants of every level, the unit benches and proofs (`make units`), the lane through global placement with its floorplan and report checks, early sign-off of every level, and the lock and design checks of the release 1.5 configurations |
| `make place LEVEL=tsa_lane` | one level through a stage (synth, floorplan, gp, place, cts, route, eco, final, abstract) |
| `make check LEVEL=tsa_top` | the project's own floorplan and target checks of a placed level, and at the top also the port register skew at SS and FF and the IR shares |
| `make check-abstract-tsa_lane` | the lane abstract in all four positions of the top |
| `make flat` | flat timing of the routed levels in both modes at SS and FF, with the slew at every partition input, the scan_en switch in shift mode and the crossing table |
| `make scan` | every scan chain of every final netlist, traced and shifted, with the lane compare |
| `make units` | the unit benches of the lane (with the loop-latency probe), the estimator and the top, the lane proof, the four-state check, the mutant equivalence proofs, the scan and flat-timing cases (tied spare flops among them), the hand-off and spare-stage cases |
| `make signoff` | every level to GDS and the spares at every level, then release 1.5's sign-off (tsa_lane_1_3, tsa_estimator_1_3, tsa_top_1_5) with every own check (views, lane abstract, top check, flat timing, scan, unit benches). It fails at the end if any step failed, and `SIGNOFF_FLAGS="--record -j 4"` records the figures |
| `make spares` | the spare-cell stage of every level on its final database (`make spares-tsa_lane` and so on), into build/tsa_lane_1_3, build/tsa_estimator_1_3 and build/tsa_top_1_5, with the partitions' views written again there |
| `make spares-signoff` | `signoff run` on the three release 1.5 configurations and the top check on the spared top; `make spares-views`, `spares-check-abstract`, `spares-flat`, `spares-scan` and `spares-picture-LEVEL` give the other own checks and the pictures |
| `make handoff` | the hand-off views, flat reports, pin order and spare-cell lists of release 1.5 into build/handoff_1_5 (*Integration Notes*) |

The eco stage repairs a routed database from its own extraction in the functional mode and keeps the repair only if no figure got worse. Thread counts are pinned per level in the Makefile, so a stage repeats exactly, and each stage reruns only when the content of its inputs changes. build/ holds every result and is never committed.

`.ci/run` in a fresh clone at commit bb3eec9 took 35 minutes (14 of 14 steps passed) at low priority beside run 54's placement and routing, set by the top's mutants (2,094 s). At commit f2d0eb1 it took 35 minutes (14 of 14 steps passed) at low priority beside run 53's sign-off, set by the top's mutants (2,111 s). At commit 546240b, with release 1.4's test steps, it took 38 minutes (14 of 14 steps passed), run at low priority beside run 52's sign-off and flat timing; the top's mutants (2,310 s) set it, since the top bench's new runs take about 17.5 s of processor time instead of 6.5 s. CI took 1,405 s (23 minutes) as the landing run of commit f44a806, and 940 s (16 minutes) as that of commit 5703c2f; release 1.3 adds only the lock and design checks of its three configurations, about 20 s each. `.ci/run` in a fresh clone at commit a00114a took 19 minutes (16 of 16 steps passed) with the machine otherwise idle, at commit a38412d 27 minutes (16 of 16 steps passed), run at low priority beside run 51, and at commit a98b096 24 minutes, set by the mutants. At commit 301fa3c it measured 21 minutes (13 of 13 steps passed, beside run 40 on the same machine), set by the mutants of the ECO configuration (1,278 s) and of the top (1,218 s). At commit d79c3e6, with the machine otherwise idle, it measured 18 minutes.

## 5. Source of the Figures

The release 1.5 figures in this README are those of run 54 (runs/release_1_5.rst, sections 3 and 4), which built the top from the RTL of commit bb3eec9 with the flow of commit f371a77 in run 52's build folder, spared it and signed it off at commit f371a77 with the own checks. The partitions are release 1.3's as run 52 built them, with the figures of runs 50 and 51. Release 1.4's figures are those of runs 52 and 53 (runs/release_1_4.rst). Release 1.3's figures are those of run 50 and run 51 (runs/release_1_3.rst), release 1.2's top figures those of run 41 (commit 3f6a25f), which run 42 gave again at commit 5703c2f. Figures that only release 1.1 measured are those of run 27 at commit cce2bc8 unless the table names another run. runs/README.rst lists every run, and the records in runs/ give the history of each.
