# ============================================================================
# denmark_rtr_final.toml : sign-off configuration of the final revision
# ============================================================================

include = ["signoff/denmark_rtr.limits.toml", "signoff/power_sources.toml"]
design  = "designs/denmark_rtr_final.json"
patience = 4

# axi_clk is core_clk divided by two outside the block, rising edges aligned
related_clocks = [["axi_clk", "core_clk"]]

# The final revision is the last timing ECO round on the signed-off base
# database, finished by make eco-finish
[vars]
base      = "build/flow/results/asap7/denmark_rtr/base"
final     = "build/flow/results/asap7/denmark_rtr/final"
final_odb = "build/flow/results/asap7/denmark_rtr/final/6_final.odb"

[files]
synth = "$base/1_2_yosys.v"
odb   = "$final_odb"
gds   = "$final/6_final.gds"

# ECO period: 1.06 GHz on core_clk, axi_clk at half the rate. Setup
# uncertainty stays at 3% of the base period.
[[timing.clock]]
name = ["axi_clk"]
modes = ["func"]
period_ns = 1.886
uncertainty_ns = [0.008, 0.0588]

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.0294]

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc", "constraints/func_scan_off.sdc"]
vars = { CORE_PERIOD = "943" }

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# Frozen since the signed-off base. The rounds resize cells where they
# stand, swap threshold flavours and add buffers, which the logic kind
# allows, and place every base cell where it was. The check does not count
# fill, which every round places again, so nothing is excepted.
[frozen]
start = "$base/6_final.odb"
keep  = ["ports", "logic", "clock_tree", "placement", "pins", "pin_order", "outline"]

# Macros
[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

[[macro]]
name  = "fakeram7_64x28"
model = ["rtl/macros/fakeram7_64x28.sv"]

# Scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops become scan flops at the floorplan and are stitched into chains after global placement"

# Clock-domain crossings
[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
modes  = ["func"]
reason = "asserted asynchronously; released through the core's reset synchronizer, and seen by the AXI slave only through a two-stage synchronizer in axi_clk"

[[crossing]]
scheme = "reset"
from   = ["axi_rst_n"]
modes  = ["func"]
reason = "asserted asynchronously and released through the AXI reset synchronizer"

# Inputs that the function does not read
[[allow]]
what   = "unread_input"
names  = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]"]
reason = "registers are 32-bit words, so the byte offset within a word is ignored"

[[allow]]
what   = "unread_input"
names  = ["s_axi_arprot", "s_axi_awprot"]
reason = "every access is served alike, whatever its protection type"
