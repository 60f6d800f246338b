# Reader Skew Aligner (tsa)

The reader skew aligner sits between a dual-actuator hard-drive read channel's converter and its two-dimensional equalizer. Each head carries two readers, so the block has four lane partitions (tsa_lane). A lane takes two 7-bit samples per cycle at 1.1 GHz, keeps the first 256 preamble samples in a capture buffer, and passes the stream through an integer delay line, a 6-tap fractional interpolator with a 32-phase table and a data-aided second-order PLL. The estimator partition (tsa_estimator) cross-correlates each head's second reader against its first around a nominal offset, refines the peak by a parabolic fit and loads new delay settings into both lanes before the sync mark. The top level (tsa_top) holds the AHB-Lite register block, the read-gate sequencers, a 256 x 32 skew log per head and the packers that send each head's aligned samples to the equalizer as one 32-bit stream. The target is ASAP7 at SS, 0.63 V, 100 C.

![Top level, routed](runs/pictures/tsa_top_routed.png)

The picture is the top as routed in run 11 of [runs](runs/README.rst): 301.0 x 150.5 um, the four lanes (blue) in a 2 x 2 array with the south row mirrored, the estimator east of them, the top's own logic (grey) and the two skew logs (green) at the east edge. The clock root sits in the centre channel's west mouth and the trunk's branch buffers in the clock island where the channels cross.

**Status: not signed off.** The estimator gives SIGNOFF PASS. The lane is OPEN on its static IR drop alone (1.0094% against 1%). The top is OPEN on output setup at three scan ports, slew on nets that cross the channels without repeaters, and the lane's open verdict; its hold, DRC, LVS, crossings and IR pass. Every miss stands in signoff/pending.

## Targets and results

The figures below come from runs 9 to 11 of runs/README.rst (flow of commit 926176a), each level's sign-off run with extracted parasitics, and the project's own checks on the same databases. Figures that rest on the SRAMs' typical-only views carry a 10% derate and are estimates in that sense.

| target | specification | measured | run |
|---|---|---|---|
| clock, SS, func | 1.1 GHz (909 ps) | setup slack: lane +12.8 ps, estimator +17.9 ps, top's own paths +116.8 ps; top output setup -112.3 ps at scan_out[4] (3 endpoints, open); flat -17.6 ps at the same path | runs 9, 10, 11 |
| hold, SS and FF | met | lane +12.2 ps, estimator +12.8 ps, top +3.7 ps (FF) and +30.5 ps (SS); flat +3.6 ps and +30.5 ps | runs 9, 10, 11 |
| throughput | at least 1.99 samples per lane per cycle | 1.9998 | bench workload |
| settings latency | at most 96 cycles | 63 | bench workload |
| PLL loop latency | at most 8 cycles | 7 | lane unit bench |
| lane size | 20,000 cells, 6 to 10 taps | 22,455 cells at 6 taps (trial synthesis), 28,631 placed with scan, tree and repair | trial synthesis, run 9 |
| estimator size | 20,000 cells | 20,138 cells (trial synthesis), 20,949 placed | trial synthesis, run 10 |
| top's own size | 10,000 cells | 4,533 cells (trial synthesis), 7,640 placed with scan, tree and hold buffers | trial synthesis, run 11 |
| SLVT share | at most 25% of cells | 0% in the partitions; 0.3% of the whole design's 143,113 cells | sign-off size check, top check |
| lane utilization | 56% | core sized at 56.0%, 62.4% final | run 9 |
| estimator utilization | 62% | core sized at 62.0%, 63.6% final | run 10 |
| channels | at most 10 um | 9.96 um | top check, run 11 |
| top outline | 2:1 rectangle | 301.0 x 150.5 um | top check, run 11 |
| layers | partitions M1 to M6, top to M7, M8 and M9 for power | partitions nothing above M6; top signals to M7, M8 and M9 supply only | sign-off routing, top check |
| static IR drop | 3% per rail (top 2.0%, partitions 1.0% each) | lane 1.0094% (open), estimator 0.20%, top 1.65%; 76.9 mW for all levels | runs 9, 10, 11 |
| mutants | 26 of 30 general, 14 of 20 control | top bench 30 and 19; lane 29 and 19; estimator 30 and 19 | sign-off, CI |
| coverage | 90% of lines and branches | 100% and 100% at the partitions, 98.6% and 98.1% at the top | sign-off, CI |
| sign-off | SIGNOFF PASS at every level | estimator PASS, lane OPEN (ir), top OPEN (slack, electrical, levels) | runs 9, 10, 11 |

## What is closed and what is open

Closed: the specification (doc/); the reference models of the lane and the estimator; the RTL of every level at full size; the lane's and estimator's unit benches, bit-exact against their models and extra benches of their sign-off; the self-checking top-level bench (eleven runs); the four-state check of the control outputs after reset; constraints for the func and shift modes with written partition budgets; every level routed to GDS and signed off with full sign-off runs (drc and gatesim included) recorded in runs/signoff.csv; the top's clock distribution balanced to the partitions (review finding T1), with hold met at every level and flat; the project's own checks (placed partitions, the top against its floorplan targets, the lane abstract in all four positions (20 of 20 on the final views), flat timing with the crossing table, scan shift through every chain with the lane compare); and CI with every level's bench, coverage and mutants.

Open, each listed in signoff/pending where sign-off judges it:

- Lane IR: 1.0094% on VDD at the capture buffer against 1%. The buffer's own M5 straps brought it down from 2.50%; wider straps over the buffer are the fix at the next lane rebuild, after which the estimator's tree and the top are rebuilt on the new views.
- Top slew: 77 pins over 320 ps at SS. The channels hold no repeaters, so the cfg_ broadcast, scan_en and scan_in reach lanes 0 and 2, and the lanes' outputs reach the packers, from a single driver over up to 200 um. OpenSTA on the same database reads up to 990 ps at the lanes' own input pins, which sign-off does not count. Repeaters in the clock island or the west mouth, or stronger drivers on M7, are the candidates.
- Top output setup: the partitions' chain outputs reach the south-edge scan ports on unbuffered wire, and in the functional mode they meet the 273 ps port budget of every port (-112.3 ps at scan_out[4]).
- The project's own checks that fail are listed in signoff/pending: flat timing (the same scan_out path), the crossing table (that path, the unread cfg_slice[0] of each lane and the unread est_busy), and the top check (15 repair buffers in the west mouth, and the lane's open IR).
- RTL freeze is not declared: est_busy is still an estimator output that the top does not read.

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

All figures come from runs 9 to 11, built with the flow of commit 926176a; the pending list and this text were written afterwards. The status is that of the commit that adds this text. A clean-clone CI run of 926176a passed 10 of 10 steps of make test in 29 minutes.
