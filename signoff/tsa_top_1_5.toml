# ============================================================================
# tsa_top_1_5.toml : release 1.5 top sign-off configuration
# ============================================================================

include = "signoff/tsa_top.limits.toml"
design  = "designs/tsa_top.json"

# The top built from the RTL, and the database that the spare stage made
# from its final database.
[files]
synth = "build/tsa_top/results/1_2_yosys.v"
odb   = "build/tsa_top_1_5/results/6_final.odb"
gds   = "build/tsa_top_1_5/results/6_final.gds"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeram7_64x28"
model = ["sim/fakeram7_64x28.v"]

[[macro]]
name  = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.v"]

# The spared partitions' views, one session a corner, and their GDS.
[[macro]]
name = "tsa_lane"
lef  = "build/tsa_lane_1_3/results/tsa_lane.lef"
gds  = "build/tsa_lane_1_3/results/6_final.gds"
lib  = { slow = "build/tsa_lane_1_3/results/tsa_lane_slow.lib", typical = "build/tsa_lane_1_3/results/tsa_lane_typical.lib", fast = "build/tsa_lane_1_3/results/tsa_lane_fast.lib" }

[[macro]]
name = "tsa_estimator"
lef  = "build/tsa_estimator_1_3/results/tsa_estimator.lef"
gds  = "build/tsa_estimator_1_3/results/6_final.gds"
lib  = { slow = "build/tsa_estimator_1_3/results/tsa_estimator_slow.lib", typical = "build/tsa_estimator_1_3/results/tsa_estimator_typical.lib", fast = "build/tsa_estimator_1_3/results/tsa_estimator_fast.lib" }

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
# One SDC serves both modes. It reads SIGNOFF_MODE.
[[mode]]
name = "func"
sdc  = ["constraints/tsa_top.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tsa_top.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# The specification's budgets bind the adc_, eq_, rg_ and ahb_ ports in the
# functional mode. The entries below cover the other ports, and every port
# in shift, where the SDC keeps the functional budgets at the slower clock.
[[timing.port]]
name      = "hresetn"
modes     = ["func"]
input_ns  = [0.0, 1.25]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# In the functional mode the chain inputs carry no data, and scan_in[0]
# reaches the lanes' falling-edge converter flops through their views, half
# a cycle away, so the other inputs (the chain inputs and rst_core_n) keep
# only 50 ps outside.
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.05]
output_ns = [0.0, 0.273]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 0.273]
output_ns = [0.0, 0.273]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "The top's own scan flops are swapped in at the floorplan and stitched by clock domain after global placement. The partitions arrive with their chains stitched."

# ----------------------------------------------------------------------------
# Unread inputs
# ----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["ahb_hburst*", "ahb_hprot*"]
reason = "The slave serves each transfer on its own, whatever burst it belongs to, and grants every access alike, so HBURST and HPROT carry nothing that it uses."

[[allow]]
what   = "unread_input"
names  = ["ahb_htrans[0]"]
reason = "The slave accepts a transfer whenever HTRANS[1] is high (NONSEQ or SEQ) and treats IDLE and BUSY alike, so HTRANS[0] is not needed."

[[allow]]
what   = "unread_input"
names  = ["ahb_hwdata[31]", "ahb_hwdata[30]", "ahb_hwdata[29]", "ahb_hwdata[28]", "ahb_hwdata[27]", "ahb_hwdata[26]", "ahb_hwdata[25]", "ahb_hwdata[24]", "ahb_hwdata[23]", "ahb_hwdata[22]", "ahb_hwdata[21]", "ahb_hwdata[20]"]
reason = "No register field lies above bit 19 (PHASE_DATA mask at 19:16), so HWDATA[31:20] reach no register and synthesis removes the bridge's copies of them."

# ----------------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb_bridge.request", "u_ahb_bridge.acknowledge"]
reason = "Four-phase handshake of the AHB bridge. Each level is held until the other side's two-flop synchronizer has returned it."

[[crossing]]
scheme = "qualified"
from   = ["u_ahb_bridge.held_address", "u_ahb_bridge.held_write", "u_ahb_bridge.held_wdata"]
reason = "The hclk side loads the command only while the request is low and holds it until the acknowledge returns, and clk_core takes it only on the synchronized request."

[[crossing]]
scheme = "qualified"
from   = ["bridge_rdata"]
reason = "The core side holds the read data from raising the acknowledge until the request falls, and hclk takes it only on the synchronized acknowledge."

[[crossing]]
scheme = "synchroniser"
from   = ["reset_seen"]
reason = "The hclk side reports that it has taken a core reset with its request low. The level holds until the core side has opened, and a two-flop synchronizer carries it into clk_core."

[[crossing]]
scheme = "synchroniser"
from   = ["u_reset_control.u_core_open"]
reason = "The core side's open flag, cleared with the clk_core reset synchronizer's output and set once the core domain has left reset, releases the hclk flag through the two stages of u_core_flag_sync, which rst_core_n clears."

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["rst_core_n"]
reason = "rst_core_n is asserted asynchronously and released through two-flop synchronizers in clk_core and, as the core-down flag, in hclk."

# ----------------------------------------------------------------------------
# Frozen layout
# ----------------------------------------------------------------------------
# Only the spares, their ties and the tie wiring differ from the final top.
# The tie nets (tie_*) take V1, M2, V2 and M3, and M1 through their V1
# vias, so every other mask that a routed net reaches is kept.
[frozen]
start  = "build/tsa_top/results/6_final.odb"
keep   = ["ports", "netlist", "pins", "pin_order", "outline", "placement", "logic", "clock_tree"]
layers = ["V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
except = ["spare_*"]
reason = "The spare stage adds spare cells and their tie cells (spare_*) on free sites, with inputs tied and outputs open, removes the filler and decap cells that they overlap and fills the gaps again. No cell, net or wire of the top's final database changes."

# ----------------------------------------------------------------------------
# ECO targets
# ----------------------------------------------------------------------------
# Derived from the spare-cell plan, which places the same cells on any
# layout of the top (Release 1.3, section 7.2).
[[goal]]
figure = "cells_added"
min    = 189
max    = 189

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
min    = 16
max    = 16
