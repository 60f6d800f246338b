# Reader Skew Aligner (tsa)

The reader skew aligner sits between a dual-actuator hard-drive read channel's converter and its two-dimensional equalizer. Each head carries two readers, so the block has four lane partitions (tsa_lane). A lane takes two 7-bit samples per cycle at 1.1 GHz, keeps the first 256 preamble samples in a capture buffer, and passes the stream through an integer delay line, a 6-tap fractional interpolator with a 32-phase table and a data-aided second-order PLL. The estimator partition (tsa_estimator) cross-correlates each head's second reader against its first around a nominal offset, refines the peak by a parabolic fit and loads new delay settings into both lanes before the sync mark. The top level (tsa_top) holds the AHB-Lite register block, the read-gate sequencers, a 256 x 32 skew log per head and the packers that send each head's aligned samples to the equalizer as one 32-bit stream. The target is ASAP7 at SS, 0.63 V, 100 C.

![Lane partition, routed](runs/pictures/tsa_lane_routed.png)

The picture is one lane partition as routed in run 6 of [runs](runs/README.rst): 98.5 x 68.0 um, the capture buffer in its south-east corner beside the east pins.

**Status: not signed off.** The estimator partition gives SIGNOFF PASS. The lane partition is routed and OPEN on three listed checks. The top is routed on the partitions' final views, with hold misses on the crossings into the top that its clock trunk causes, and its sign-off is partial. Every miss stands in signoff/pending.

## Targets and results

The figures below come from the runs named in the last column (runs 6 to 8 of runs/README.rst, at commits e86252e and d2ada0c). Figures that rest on the SRAMs' typical-only views carry a 10% derate and are estimates in that sense.

| target | specification | measured | run |
|---|---|---|---|
| clock, SS, func | 1.1 GHz (909 ps) | lane +8.2 ps, estimator +19.8 ps setup slack, sign-off with extracted parasitics; top: -30.6 ps (2 endpoints, scan_in into lane 0), flat -14.5 ps | runs 6, 7, 8 |
| hold, FF | met | lane +12.6 ps, estimator +13.6 ps; top: -110.2 ps at SS, -98.2 ps at FF, flat -155.6 ps (open) | runs 6, 7, 8 |
| throughput | at least 1.99 samples per lane per cycle | 1.9998 | bench workload |
| settings latency | at most 96 cycles | 63 | bench workload |
| PLL loop latency | at most 8 cycles | 7 | lane unit bench |
| lane size | 20,000 cells, 6 to 10 taps | 22,455 cells at 6 taps (trial synthesis), 28,573 placed with scan, tree and repair | trial synthesis, run 6 |
| estimator size | 20,000 cells | 20,138 cells (trial synthesis), 20,946 placed | trial synthesis, run 7 |
| top's own size | 10,000 cells | 4,533 cells (trial synthesis) | trial synthesis |
| SLVT share | at most 25% of cells | 0% in the partitions; 0.3% of the whole design's 142,067 cells | sign-off size check, top check |
| lane utilization | 56% | core sized at 56.0%, 62.2% final | run 6 |
| estimator utilization | 62% | core sized at 62.0%, 63.6% final | run 7 |
| channels | at most 10 um | 9.96 to 9.98 um | top check, run 8 |
| top outline | 2:1 rectangle | 301.54 x 150.77 um | top check, run 8 |
| layers | partitions M1 to M6, top to M7, M8 and M9 for power | partitions nothing above M6; top signals to M7, M8 and M9 supply only | sign-off routing, top check |
| static IR drop | 3% per rail (top 2.0%, partitions 1.0% each) | lane 2.50% (open), estimator 0.20%; top 1.25% (limit 2.0%), 76.8 mW for all levels | runs 6, 7, 8 |
| mutants | 26 of 30 general, 14 of 20 control | top bench 30 and 19; lane 29 and 19; estimator 30 and 19 | CI |
| coverage | 90% of lines and branches | 100% and 100% at the partitions, 98.6% and 98.1% at the top | CI |
| sign-off | SIGNOFF PASS at every level | estimator PASS, lane OPEN, top partial run FAIL (slack, electrical, structure, crossings), drc not run | runs 6, 7, 8 |

## What is closed and what is open

Closed: the specification (doc/); the reference models of the lane and the estimator; the RTL of every level at full size; the lane's and estimator's unit benches, bit-exact against their models and extra benches of their sign-off; the self-checking top-level bench (eleven runs); the four-state check of the control outputs after reset; constraints for the func and shift modes with written partition budgets; the lane and the estimator routed to GDS with sign-off runs recorded in runs/signoff.csv; the top routed to GDS on the partitions' final views; the project's own checks (placed partitions, the top against its floorplan targets, the lane abstract in all four positions (20 of 20 on the final views), flat timing with the crossing table, scan shift through every chain); and CI with every level's bench, coverage and mutants.

Open, each listed in signoff/pending where sign-off judges it:

- Top clock: the trunk is one unbuffered wire from the west mouth, so the top's own registers are clocked about 150 ps after the partitions' registers, and crossings from the partitions into the top miss hold (-110.2 ps at SS and -98.2 ps at FF in sign-off, -155.6 ps flat). Hold repair of that size at global routing was too slow to finish and is left out of the flow. The fix is a balanced distribution: a buffer at the channel crossing feeding the four lanes at equal length, and a shallower top tree tapped so that its registers sit at the partitions' latency.
- Top routing reached no violation only after 64 passes, because the double-width trunk makes M5 "rect only" shapes at each lane's clock pin. The trunk's rule is to keep M5 at its default width.
- Lane: static drop 2.50% at the capture buffer against 1% (the SRAM's supply reaches only three M5 straps); the unread cfg_acquire port; RTL registers that hold constants and that synthesis replaced (u_phase.base[8:0], u_interpolator.tree_rows[1:0]). All three need a lane rebuild.
- Top sign-off configuration: the AHB bridge's and the reset synchronizers' crossings have no [[crossing]] entries, the AHB inputs that the slave ignores are not listed under [[allow]], and scan_in[10:8] have no port buffers. The top's sign-off run left out drc, gatesim, bench, coverage and mutants (CI runs the last three); its goals check errs for want of the bench's figures in that partial run.
- The project's own checks that fail are listed in signoff/pending: flat timing, the crossing table and the top check (two wire buffers in the west mouth, the ADC registers' 35 ps spread across the lanes, and the lane's open IR).
- Gate-level simulation of the top bench on the top's final netlist (sign-off's gatesim) was not run. The partitions' gatesim passed.
- RTL freeze is not declared.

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

The partitions' figures come from the flow and sign-off runs of commit e86252e, the lane's verdict from its sign-off rerun with the pending list of 2472396. The top's figures come from commit d2ada0c, whose flow equals that of the run (run 8). The status is that of the commit that adds this text. CI on a clean clone of 3ac9ade passed 10 of 10 steps of make test in 10 minutes. A clean-clone run of b218924 passed every step but the top's mutants, whose run stopped on "Text file busy" (a race between the sign-off command's parallel workers, which write and start their run scripts), so the mutants checks now run on one core. A clean-clone run of 23e6b25 then passed 10 of 10 steps in 28 minutes.
