# ============================================================================
# tsa_lane_1_3.toml : release 1.3 lane sign-off configuration
# ============================================================================

include = "signoff/tsa_lane.limits.toml"
design  = "designs/tsa_lane.json"

[files]
synth = "build/tsa_lane/results/1_2_yosys.v"
odb   = "build/tsa_lane_1_3/results/6_final.odb"
gds   = "build/tsa_lane_1_3/results/6_final.gds"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeram7_64x28"
model = ["sim/fakeram7_64x28.v"]

# The skew log sits in the top, which the testbench runs around the lane.
[[macro]]
name  = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.v"]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
# One SDC serves both modes. It reads SIGNOFF_MODE.
[[mode]]
name = "func"
sdc  = ["constraints/tsa_lane.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tsa_lane.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Every port gives the partition 200 ps of the cycle and the top the rest
# less setup uncertainty. Each minimum is the loosest one that the SDC
# writes for any port, so every port's own hold budget stays within it.
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.070, 0.682]
output_ns = [-0.015, 0.682]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.070, 9.773]
output_ns = [-0.015, 9.773]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["scan_mode"]
reason = "The lane has no reset synchronizer for scan_mode to bypass, and its clock gates take scan_en. The port stands in the RTL so that the abstract matches every partition's scan interface."

[[allow]]
what   = "unread_input"
names  = ["cfg_slice[0]"]
reason = "SLICER is set in output units and the lane slices at half of it, so the field's lowest bit is below the slicer's resolution, as the lane specification states."

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "Scan flops replace the flip-flops at the floorplan and four chains are stitched after global placement. The RTL declares the scan ports and ties scan_out low."

# ----------------------------------------------------------------------------
# Frozen layout
# ----------------------------------------------------------------------------
# Only the spares, their ties and the tie wiring differ from the release.
# The tie nets (tie_*) take V1, M2, V2 and M3, and M1 through their V1
# vias, so every other mask that a routed net reaches is kept.
[frozen]
start  = "build/tsa_lane/results/6_final.odb"
keep   = ["ports", "netlist", "pins", "pin_order", "outline", "placement", "logic", "clock_tree"]
layers = ["V3", "M4", "V4", "M5", "V5", "M6"]
except = ["spare_*"]
reason = "Release 1.3 adds spare cells and their tie cells (spare_*) on free sites, with inputs tied and outputs open, removes the filler and decap cells that they overlap and fills the gaps again. No release cell, net or wire changes."

# ----------------------------------------------------------------------------
# ECO targets
# ----------------------------------------------------------------------------
# Derived from the spare-cell plan before the ECO ran (Release 1.3,
# section 7.2).
[[goal]]
figure = "cells_added"
min    = 400
max    = 400

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "nets_rerouted"
min    = 32
max    = 32
