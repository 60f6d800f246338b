# Reader Skew Aligner (tsa)

The reader skew aligner sits between a dual-actuator hard-drive read channel's converter and its two-dimensional equalizer. Each head carries two readers, so the block has four lane partitions (tsa_lane). A lane takes two 7-bit samples per cycle at 1.1 GHz, keeps the first 256 preamble samples in a capture buffer, and passes the stream through an integer delay line, a 6-tap fractional interpolator with a 32-phase table and a data-aided second-order PLL. The estimator partition (tsa_estimator) cross-correlates each head's second reader against its first around a nominal offset, refines the peak by a parabolic fit and loads new delay settings into both lanes before the sync mark. The top level (tsa_top) holds the AHB-Lite register block, the read-gate sequencers, a 256 x 32 skew log per head and the packers that send each head's aligned samples to the equalizer as one 32-bit stream. The target is ASAP7 at SS, 0.63 V, 100 C.

![Top level, routed](runs/pictures/tsa_top_routed.png)

The picture is the top of run 27, the release 1.1 build (runs/clean_build.rst), with its power mesh: 301.0 x 150.5 um, the four lanes in a 2 x 2 array with the south row mirrored, the estimator east of them, the top's own logic and the two skew logs at the east edge. The clock root sits in the centre channel's west mouth, the trunk's branch buffers in the clock island where the channels cross, and the repeaters in three bays: two in the vertical channel beside lanes 0 and 2, one halfway along the centre channel.

**Status: release 1.1 signed off at every level; release 1.2, the ECO that adds the LAST0 and LAST1 registers, signed off (SIGNOFF PASS on its own configuration, also under `--release`); one `make signoff` at commit 5703c2f from a fresh clone builds and signs off both (run 42).** `signoff run --release` gives SIGNOFF PASS at the lane, the estimator and the top on the build of run 27 (runs/clean_build.rst), which `make signoff` made at commit cce2bc8 from an empty build folder on a fresh machine. Runs 28 and 40 rebuilt release 1.1 from other empty build folders (commits 4094bd2 and 15331e0, run 40 in a fresh clone): every level SIGNOFF PASS with run 27's top figures, the same flat timing and crossing table, and run 40's final netlists, DEFs and GDS geometry of all three levels those of run 28. Every project check passes on it: flat timing in both modes at SS and FF, the crossing table, the top and abstract checks, scan shift and the unit benches and proofs. The ECO'd top of release 1.2 (run 41 at commit 3f6a25f, section Release 1.2 below) passes sign-off of its configuration, with the frozen checks and goals, and every own check: flat timing, the crossing table, the top check, scan shift and the unit benches on the patched sources. `signoff run --release` on it gives SIGNOFF PASS (31 passed, the recorded figures compared). Run 42 is `make signoff SIGNOFF_FLAGS="--record -j 4"` at commit 5703c2f in a fresh clone into an empty build folder (3 h 14 min): SIGNOFF PASS at tsa_lane, tsa_estimator, tsa_top and the ECO configuration, every own check passing on both tops, every sign-off figure equal to those recorded here, and `make handoff` passing for both releases (runs/release_1_2.rst, section 6).

## Targets and results

The figures come from run 27 of runs/README.rst: one `make signoff SIGNOFF_FLAGS="--record -j 4"` at commit cce2bc8 into an empty build folder, every stage of every level from synthesis, each level's sign-off run with extracted parasitics, and the project's own checks on the same databases. The partitions' figures equal those of runs 20 and 21, which the same RTL and flow gave before. Figures that rest on the SRAMs' typical-only views carry a 10% derate and are estimates in that sense; so are power and IR drop, which count the SRAMs at the specification's figures.

| target | specification | measured | source |
|---|---|---|---|
| clock, SS, func | 1.1 GHz (909 ps) | setup slack: lane +16.6 ps, estimator +17.9 ps, top +67.0 ps; flat +26.5 ps, +131.8 ps at FF | run 27 |
| hold, SS and FF | met | lane +10.9 ps (SS) and +12.6 ps (FF), estimator +13.9 and +11.5 ps, top +23.9 and +4.6 ps; flat +23.9 ps (SS) and +4.6 ps (FF) | run 27 |
| converter input, timed at the clk_core pin | 0 to 320 ps | flat: setup +332.1 ps and hold +50.2 ps at SS, +238.6 and +203.6 ps at FF (falling-edge capture in the lanes) | run 27, runs/crossings.rst |
| throughput | at least 1.99 samples per lane per cycle | 1.9998 | top bench workload |
| settings latency | at most 96 cycles | 63 alone, 69 with both heads' gates in the fit unit at once (bound 78) | top bench |
| PLL loop latency | at most 8 cycles | 7 | lane unit bench |
| lane size | 20,000 cells, 6 to 10 taps | 25,221 cells at 6 taps (sign-off's count, buffers aside), 28,713 placed with scan, tree and repair | run 20 |
| estimator size | 20,000 cells | 21,240 cells (sign-off's count), 20,931 placed | run 21 |
| top's own size | 10,000 cells | 5,861 cells (sign-off's count), 8,413 placed with scan, tree, hold buffers and 632 channel repeaters | run 27 |
| outlines | lane 6,700, estimator 4,640, top 45,400 um2 | 6,687, 4,622 and 45,300 um2 (top 301.0 x 150.5 um, 2:1) | run 27 |
| SLVT share | at most 25% of cells | 0.4% of the whole design's 144,196 cells | top check |
| lane utilization | 56% | core sized at 56.25%, 62.0% placed | run 20 |
| estimator utilization | 62% | core sized at 62.0%, 63.0% placed | run 21 |
| channels | at most 10 um | 9.96 um | top check |
| layers | partitions M1 to M6, top to M7, M8 and M9 for power | partitions nothing above M6; top signals to M7, M8 and M9 supply only | sign-off routing, top check |
| port register skew | 5% of the period (45 ps), plan 30 ps | top 23.5 ps (SS) and 20.7 ps (FF), lane 15.3 ps, estimator 8.1 ps | run 27, top check |
| slew | 320 ps | worst 317.0 ps at the top, 287.4 ps in the lane; partition input pins at most 287.6 ps (flat) | run 27 |
| static IR drop | 3% per rail (top 2.0%, partitions 1.0% each) | top 1.274%, lane 0.660%, estimator 0.217%; lane and top together 1.934% (top check); 78.56 mW on the workload (estimate) | run 27 |
| mutants, own bench | 26 of 30 general, 14 of 20 control | top 30 and 19, lane 29 and 19, estimator 27 and 17 (30 and 19 with the extra benches); every survivor proved equivalent | run 27, design review C13 |
| coverage, own bench | 90% of lines and branches | lane 100% and 100%, estimator 99.2% and 98.3%, top 98.7% and 98.1% | run 27 |
| sign-off | SIGNOFF PASS at every level | lane, estimator and top PASS under `--release` | release runs of run 27 |

## What is closed and what is open

Closed: the specification (doc/); the reference models of the lane and the estimator; the RTL of every level at full size, frozen at commit e98d2fa with the changes that a failing case admitted (doc/design_review.rst); each partition's own bench bit-exact against its model and the self-checking top bench; the four-state check; constraints for the func and shift modes with budgets re-derived from the built floorplan (doc/budgets.rst); the converter captured on the falling edge and signed off from the clk_core pin (review case S3); the three repeater bays; a scripted ECO stage, with the first chain input's channel wire at double width and spacing; every level routed to GDS from an empty build folder and signed off under `--release`; the project's own checks (placed partitions, the top against its floorplan targets, the lane abstract in all four positions, flat timing with the slew at the partitions' pins and the scan_en switch, the crossing table, scan shift through every chain with the lane compare, the unit benches and the equivalence proofs of every mutant survivor); the hand-off views (`make handoff`, doc/integration.rst) and the generated pin order (doc/pin_order.rst); CI with every level's bench, coverage and mutants.

Closed for release 1.2: the registers' specification (doc/interface.rst, section 3.3), the ECO plan with its depth and target derivations (doc/eco.rst), its review and the faults that the ECO's sign-off found after it (doc/design_review.rst, section 7, E1 to E9), the patch with the top bench's last_entry run and the unit benches, a patch generator that proves every reused net, the scripted ECO stage, its sign-off configuration, the ECO of record (run 41) with SIGNOFF PASS on the ECO configuration and every own check passing on the ECO'd top, one `make signoff` from a clean checkout that builds and signs off release 1.1 and the ECO together (run 42), and CI with the ECO configuration's bench, coverage and mutants.

Open for release 1.2: nothing of its list. Run 40, an earlier `make signoff` in a fresh clone, failed the ECO's frozen placement at commit c0aba6b (a release flop moved 0.216 um); the fault is fixed (doc/design_review.rst, E9) and run 42 passed.

Noticed and left alone: the ECO reroutes every signal net, since routing only the changed nets left hundreds of M2 violations beside the new cells, so its bound on rerouted nets (9,672) is the whole top's; its setup repair only sizes new cells and swaps their threshold, because pin swaps, buffering, cloning and buffer removal stopped on pins of held release cells (ODB-0370, ODB-0373); the estimator's synthesized netlist differs between builds in cell names and order (runs 40 and 42 against run 28: the same 55,448 cells and the same count of every master), and the final .odb files of runs 40 and 42 differ from run 28's in the order of some internal id lists while their netlists, DEFs, SPEF and GDS geometry are the same; neither cause was looked into. The partitions' views give setup and hold as scalars, so a slow slew at a partition pin shows only in flat timing (it passes there); the lane's power figure comes from its own bench's first case, not from the top's workload; release 1.1's top keeps 4.6 ps of hold at FF, in sign-off and flat alike, and its worst slew, 317.0 ps at a centre-bay repeater input, is 3 ps under the limit.

## Build and test

The project needs the machine's `signoff` command (the sign-off tool), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys, Verilator, Icarus Verilog, SymbiYosys with Yices, KLayout and the ASAP7 platform. `.ci/run` installs the few Debian packages the flow also needs.

| command | what it does |
|---|---|
| `make test` | the test command that CI runs: bench and coverage at every level and of the ECO configuration, the mutants of every level and of the ECO configuration, the unit benches and proofs (`make units`), the lane through global placement with its floorplan and report checks, and early sign-off of every level |
| `make place LEVEL=tsa_lane` | one level through a stage (synth, floorplan, gp, place, cts, route, eco, final, abstract) |
| `make check LEVEL=tsa_top` | the project's own floorplan and target checks of a placed level; at the top also the port register skew at SS and FF and the IR shares |
| `make check-abstract-tsa_lane` | the lane abstract in all four positions of the top |
| `make flat` | flat timing of the routed levels in both modes at SS and FF, with the slew at every partition input, the scan_en switch in shift mode and the crossing table |
| `make scan` | every scan chain of every final netlist, traced and shifted, with the lane compare |
| `make units` | the unit benches of the lane (with the loop-latency probe), the estimator and the top, the lane proof, the four-state check, the mutant equivalence proofs and the scan cases |
| `make signoff` | every level to GDS and `signoff run` at every level (the top's flow beside the partitions' sign-off runs), the release 1.2 ECO beside the top's sign-off and then its own sign-off, the lane abstract check, and flat timing, scan and the unit benches of both tops; it fails at the end if any step failed; `SIGNOFF_FLAGS="--record -j 4"` records the figures |
| `make eco-final` | the release 1.2 ECO on the release 1.1 top that the stages above build: the patch in eco/ applied to a copy of the sources (`make eco-source`), the patched top synthesized with the release settings (`make eco-synth`), the ECO on the routed database (`make eco-route`) and the finishing steps |
| `make eco-signoff` | `signoff run signoff/tsa_top_eco.toml` and the top check on the ECO'd top; `make eco-flat`, `make eco-scan` and `make eco-units` give its flat timing with the crossing table, its scan shift and the top's unit benches and four-state check on the patched sources |
| `make eco-picture` | the ECO'd top's changed region with the ECO's cells highlighted, copied to runs/pictures/tsa_top_eco_region.png |
| `make handoff` | the hand-off views, flat reports and pin order from the final build into build/handoff (doc/integration.rst), and those of the ECO'd top into build/handoff_1_2 |

The eco stage repairs a routed database from its own extraction in the functional mode and keeps the repair only if no figure got worse. Thread counts are pinned per level in the Makefile, so a stage repeats exactly, and each stage reruns only when the content of its inputs changes. build/ holds every result and is never committed.

## Release

Release 1.1 is the build of run 27, made by `make signoff` at commit cce2bc8 into an empty build folder on a fresh machine, and signed off by `signoff run --release` at every level (runs/clean_build.rst, section 6). It differs from release 1.0 (run 24, runs/release.rst) in the top's ECO, which gives the first chain input's channel wire double width and spacing, and in having been built whole from committed files. The commit that records it changes only documents, run records, the recorded figures (runs/signoff.csv), the crossing table, the pictures and the picture script. The figures in this README are those of run 27. The views that `make handoff` writes from that build are described in doc/integration.rst.

## Release 1.2

Release 1.2 adds the LAST0 and LAST1 registers (doc/interface.rst, section 3.3), each head's latest skew-log entry in one read, as a functional ECO on the routed top of release 1.1 (doc/eco.rst). rtl/ and the scripts that build release 1.1 are unchanged; the RTL and test change is eco/release_1_2.patch, which make applies to a copy of the sources. The ECO stage synthesizes the patched top with the release settings, finds the 183 changed endpoints against the release netlist by simulation and Yices proofs, copies their cones (483 cells, 68 of them scan flops) into the routed top, removes the release gates left without loads, gives the new flops seven clock leaves of their own, stitches them into a clk_core chain ahead of its scan_mode gate, reroutes and repairs in up to two rounds with every release cell held. Its sign-off configuration, signoff/tsa_top_eco.toml, includes the top's locked limits, a [frozen] table against release 1.1's top and the ECO's own goals. The partitions enter with their release 1.1 views and GDS.

The figures below come from run 41 of runs/README.rst (runs/release_1_2.rst, section 5), and run 42, one `make signoff` at commit 5703c2f from a fresh clone into an empty build folder, gave every one of them again (section 6 there): the ECO stages at commit 3f6a25f (make eco-final, eco-signoff with `--record -j 4`, eco-flat, eco-scan, eco-units) on the release 1.1 build of run 28, beside run 40's sign-off of the release 1.1 top. Run 40 is `make signoff` in a fresh clone that rebuilt release 1.1 from an empty build folder, with run 28's netlists, DEFs and GDS geometry, with every level SIGNOFF PASS and every own check passing; its ECO, at commit c0aba6b, failed the frozen placement (runs/release_1_2.rst, section 5). Power and IR drop count the SRAMs at the specification's figures and are estimates in that sense.

| figure | release 1.1 (run 40) | release 1.2 (run 41) |
|---|---|---|
| cells added (goal at most 966) | . | 668 |
| cells removed | . | 183 |
| cells resized | . | 0 |
| start cells moved (goal 0) | . | 0 |
| nets rerouted (goal at most 9,672) | . | 5,925 |
| top's own cells, sign-off's count | 5,861 | 6,154 |
| registers | 1,239 | 1,307 |
| setup, func, SS | +67.0 ps (command_address[2] to error1[0]) | +67.3 ps (scan_in[0] into lane 2, a release path) |
| setup, func, FF | +144.3 ps | +143.7 ps |
| hold, FF | +4.6 ps | +5.3 ps |
| hold, SS | +23.9 ps | +23.5 ps |
| worst slew, SS (limit 320 ps) | 317.0 ps | 315.1 ps |
| clock slew, TT (limit 60 ps) | 42.7 ps | 45.2 ps |
| port register skew, SS and FF (top check) | 23.5 and 20.7 ps | 20.4 and 18.8 ps |
| static IR drop | 1.274% | 1.274% |
| power on the workload | 78.56 mW | 78.75 mW |
| die area | 45,300 um2 | 45,300 um2 |
| flat, func, SS setup and hold | +26.5 and +23.9 ps | +28.1 and +23.5 ps |
| flat, func, FF setup and hold | +131.8 and +4.6 ps | +132.9 and +5.3 ps |
| flat, shift, FF hold | +4.6 ps | +4.9 ps |
| crossing table | 175 ports, 0 failures | 175 ports, 0 failures |

Release 1.2 is signed off: run 41's sign-off of the ECO configuration gives SIGNOFF PASS with 30 checks passed (antenna, rebuilt views and faults not applicable, the record written), among them the lock, the frozen checks (ports, pins, pin order, outline, placement and clock tree against release 1.1's top, with the new flops, their seven leaf buffers and the 183 removed gates excepted), equivalence with the resynthesized patched RTL, timing in both modes at every corner, slew and clock slew, DRC, LVS, IR drop, the bench with coverage and mutants (30 of 30 general, 19 of 20 control), gate-level simulation and the ECO's goals. The ECO stays off the top's margin: the worst setup path at SS is a release path, the first chain input into lane 2 (+67.3 ps in sign-off, +28.1 ps flat into lane 0), and the read data paths that the ECO copied were repaired to the release's own worst slack. On the ECO'd top every own check passes: flat timing in both modes at SS and FF, the crossing table (175 ports, runs/crossings_1_2.rst), the top check (16 of 16, with the port register skew and the IR shares), scan shift through every chain with the lane compare (clk_core chain 0 now 643 flops), and the top's unit benches and the four-state check on the patched sources. `make handoff` on run 41's build wrote its views into build/handoff_1_2 beside release 1.1's (HANDOFF PASS for both).

CI took 940 s (16 minutes) on commit 5703c2f, as its landing run; it measured 21 minutes at commit 301fa3c (13 of 13 steps passed, run beside run 40 on the same machine), set by the ECO configuration's mutants (1,278 s) beside the top's (1,218 s); at commit d79c3e6 it measured 18 minutes with the machine otherwise idle.
