# ============================================================================
# tsa_estimator_1_3.toml : release 1.3 estimator sign-off configuration
# ============================================================================

include = "signoff/tsa_estimator.limits.toml"
design  = "designs/tsa_estimator.json"

[files]
synth = "build/tsa_estimator/results/1_2_yosys.v"
odb   = "build/tsa_estimator_1_3/results/6_final.odb"
gds   = "build/tsa_estimator_1_3/results/6_final.gds"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# The testbench runs the estimator where it stands, beside the lanes'
# capture buffers and the top's skew logs.
[[macro]]
name  = "fakeram7_64x28"
model = ["sim/fakeram7_64x28.v"]

[[macro]]
name  = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.v"]

# ----------------------------------------------------------------------------
# Unit testbench
# ----------------------------------------------------------------------------
# Cases from the reference model, checked at every output in every cycle.
[[extra_bench]]
top      = "tb_estimator"
files    = ["tests/estimator/tb_estimator.sv"]
plusargs = ["+case=tests/cases/estimator/offsets.txt",
            "+case=tests/cases/estimator/random.txt",
            "+case=tests/cases/estimator/guard.txt",
            "+case=tests/cases/estimator/settings.txt",
            "+case=tests/cases/estimator/contention.txt",
            "+case=tests/cases/estimator/abort.txt",
            "+case=tests/cases/estimator/reset.txt",
            "+case=tests/cases/estimator/small.txt",
            "+case=tests/cases/estimator/large.txt"]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
# One SDC serves both modes. It reads SIGNOFF_MODE.
[[mode]]
name = "func"
sdc  = ["constraints/tsa_estimator.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tsa_estimator.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Every port gives the partition 200 ps of the cycle and the top the rest
# less setup uncertainty. Each minimum is the loosest one that the SDC
# writes for any port, so every port's own hold budget stays within it.
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.035, 0.682]
output_ns = [-0.015, 0.682]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.035, 9.773]
output_ns = [-0.015, 9.773]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "constant_output"
names  = ["est_log_data[23]",
          "est_log_data[24]", "est_log_data[25]", "est_log_data[26]", "est_log_data[27]",
          "est_log_data[28]", "est_log_data[29]", "est_log_data[30]", "est_log_data[31]"]
reason = "The log entry's sequence number field is zero at the estimator's port, since the top inserts the sequence number, as the interface specification states for est_log_data. Bit 23 is reserved and zero, since an increment between two delays in 0 to 1023 is never cut."

[[allow]]
what   = "unread_input"
names  = ["scan_mode"]
reason = "The estimator has no reset synchronizer or clock gate for scan_mode to bypass. The port stands in the RTL so that the abstract matches every partition's scan interface."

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
start  = "build/tsa_estimator/results/6_final.odb"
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
min    = 300
max    = 300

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
min    = 24
max    = 24
