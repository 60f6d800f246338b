# Reader Skew Aligner (tsa)

The reader skew aligner sits between a dual-actuator hard-drive read channel's converter and its two-dimensional equalizer. Each head carries two readers, so the block has four lane partitions (tsa_lane). A lane takes two 7-bit samples per cycle at 1.1 GHz, keeps the first 256 preamble samples in a capture buffer, and passes the stream through an integer delay line, a 6-tap fractional interpolator with a 32-phase table and a data-aided second-order PLL. The estimator partition (tsa_estimator) cross-correlates each head's second reader against its first around a nominal offset, refines the peak by a parabolic fit and loads new delay settings into both lanes before the sync mark. The top level (tsa_top) holds the AHB-Lite register block, the read-gate sequencers, a 256 x 32 skew log per head and the packers that send each head's aligned samples to the equalizer as one 32-bit stream. The target is ASAP7 at SS, 0.63 V, 100 C.

![Top level, routed](runs/pictures/tsa_top_routed.png)

The picture is the top as routed in run 16 of [runs](runs/README.rst), with its power mesh: 301.0 x 150.5 um, the four lanes (blue) in a 2 x 2 array with the south row mirrored, the estimator east of them, the top's own logic (grey) and the two skew logs (green) at the east edge. The clock root sits in the centre channel's west mouth, the trunk's branch buffers in the clock island where the channels cross, and the repeaters of lanes 0 and 2 in two bays of the vertical channel beside them.

**Status: not signed off.** The lane and the estimator give SIGNOFF PASS. The top is OPEN on one check, electrical: 105 pins over the 320 ps slew limit at SS on the long runs between the east region and the repeater bays of lanes 0 and 2. Its setup, hold, DRC, LVS, crossings, IR and levels pass, and so do flat timing, the crossing table and scan shift. Every miss stands in signoff/pending.

## Targets and results

The figures below come from runs 12, 13 and 16 of runs/README.rst (lane and estimator with the flow of commit e8c95c6, top with that of commit fa61265), each level's sign-off run with extracted parasitics, and the project's own checks on the same databases. Figures that rest on the SRAMs' typical-only views carry a 10% derate and are estimates in that sense.

| target | specification | measured | run |
|---|---|---|---|
| clock, SS, func | 1.1 GHz (909 ps) | setup slack: lane +12.4 ps, estimator +17.9 ps, top +133.1 ps; flat +24.3 ps | runs 12, 13, 16 |
| hold, SS and FF | met | lane +11.7 ps, estimator +12.8 ps, top +7.8 ps (FF) and +25.8 ps (SS); flat +3.9 ps (FF) and +25.8 ps (SS) | runs 12, 13, 16 |
| throughput | at least 1.99 samples per lane per cycle | 1.9998 | bench workload |
| settings latency | at most 96 cycles | 63 | bench workload |
| PLL loop latency | at most 8 cycles | 7 | lane unit bench |
| lane size | 20,000 cells, 6 to 10 taps | 22,455 cells at 6 taps (trial synthesis), 28,631 placed with scan, tree and repair | trial synthesis, run 12 |
| estimator size | 20,000 cells | 20,138 cells (trial synthesis), 20,949 placed | trial synthesis, run 13 |
| top's own size | 10,000 cells | 4,533 cells (trial synthesis), 8,242 placed with scan, tree, hold buffers and 326 channel repeaters | trial synthesis, run 16 |
| SLVT share | at most 25% of cells | 0% in the partitions; 0.2% of the whole design's 143,715 cells | sign-off size check, top check |
| lane utilization | 56% | core sized at 56.0%, 62.4% final | run 12 |
| estimator utilization | 62% | core sized at 62.0%, 63.6% final | run 13 |
| channels | at most 10 um | 9.96 um | top check, run 16 |
| top outline | 2:1 rectangle | 301.0 x 150.5 um | top check, run 16 |
| layers | partitions M1 to M6, top to M7, M8 and M9 for power | partitions nothing above M6; top signals to M7, M8 and M9 supply only | sign-off routing, top check |
| static IR drop | 3% per rail (top 2.0%, partitions 1.0% each) | lane 0.659%, estimator 0.20%, top 1.27%; lane and top together 1.93% (top check); 77.2 mW for all levels | runs 12, 13, 16 |
| mutants | 26 of 30 general, 14 of 20 control | top bench 30 and 19; lane 29 and 19; estimator 30 and 19 | sign-off, CI |
| coverage | 90% of lines and branches | 100% and 100% at the partitions, 98.6% and 98.1% at the top | sign-off, CI |
| sign-off | SIGNOFF PASS at every level | lane PASS, estimator PASS, top OPEN (electrical) | runs 12, 13, 16 |

## What is closed and what is open

Closed: the specification (doc/); the reference models of the lane and the estimator; the RTL of every level at full size; the lane's and estimator's unit benches, bit-exact against their models and extra benches of their sign-off; the self-checking top-level bench (eleven runs); the four-state check of the control outputs after reset; constraints for the func and shift modes with written partition budgets; every level routed to GDS with full sign-off runs (drc and gatesim included) recorded in runs/signoff.csv, SIGNOFF PASS for the lane and the estimator, and setup, hold, DRC, LVS and IR met at the top; scan outputs held low in functional use; the top's clock distribution balanced to the partitions (review finding T1), with hold met at every level and flat; the RTL freeze at commit e98d2fa (doc/plan.rst, section 10); the project's own checks (placed partitions, the top against its floorplan targets, the lane abstract in all four positions (20 of 20 on the final views), flat timing with the crossing table, scan shift through every chain with the lane compare); and CI with every level's bench, coverage and mutants.

Open, each listed in signoff/pending where sign-off judges it:

- Top slew: 105 pins over 320 ps at SS (worst 646.5 ps), 68 of them at the inputs of the bay repeaters. Each lane 0 or 2 net now has its repeater beside the lane pin, but the run from the east region to the bays is still one wire of 110 to 200 um from a single driver that feeds both bays, since the channels have no rows in between. A repeater midway along the centre channel is the fix for the next pass (runs/third_pass.rst, section 4).
- The top check fails channel contents: five repair buffers of global routing sit in the centre channel's west mouth on long nets from the east region (15 in run 11).
- Survivor 98 of the top's mutants, the reset value of the packer's clear_q inverted, survives the top bench and the packer's reset bench. It is believed equivalent, since the packer's first valid registers are reset too, but that was shown only by a bounded check over 14 cycles.

## Build and test

The project needs the machine's `signoff` command (the sign-off tool), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys, Verilator, Icarus Verilog, KLayout and the ASAP7 platform. `.ci/run` installs the few Debian packages the flow also needs.

| command | what it does |
|---|---|
| `make test` | the test command that CI runs: bench and coverage at every level, every level's mutants, the lane through global placement with its floorplan and report checks, and early sign-off of every level |
| `make place LEVEL=tsa_lane` | one level through a stage (synth, floorplan, gp, place, cts, route, final, abstract) |
| `make check LEVEL=tsa_top` | the project's own floorplan and target checks of a placed level |
| `make check-abstract-tsa_lane` | the lane abstract in all four positions of the top |
| `make flat` | flat timing of the routed levels in both modes at SS and FF, and the crossing table |
| `make scan` | every scan chain of every final netlist, traced and shifted, with the lane compare |
| `make signoff` | every level to GDS and `signoff run` at every level, then flat timing and scan, for hours, outside CI |
| `bash tests/lane/run` | the lane's unit bench against its model |
| `bash tests/estimator/run` | the estimator's unit bench against its model |
| `bash tests/top/run` | the top's unit benches |
| `bash tests/xprop/run` | the four-state simulation of the control outputs after reset |

Thread counts are pinned per level in the Makefile, so a stage repeats exactly. build/ holds every result and is never committed.

All figures come from runs 12, 13 and 16, built with the flows of commits e8c95c6 (lane and estimator) and fa61265 (top); the own checks were rerun on the same databases with the scripts of the commit that adds this text, and the pending list and this text were written afterwards. The status is that of that commit. A clean-clone CI run of c88f513 passed 10 of 10 steps of make test in 15 minutes.
