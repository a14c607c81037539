# ============================================================================
# denmark_rtr.toml : sign-off configuration of the base revision
# ============================================================================

include = ["signoff/denmark_rtr.limits.toml", "signoff/power_sources.toml"]
design  = "design.json"
patience = 4

# axi_clk is core_clk divided by two outside the block, rising edges aligned
related_clocks = [["axi_clk", "core_clk"]]

[files]
synth = "build/flow/results/asap7/denmark_rtr/base/1_2_yosys.v"
odb   = "build/flow/results/asap7/denmark_rtr/base/6_final.odb"
gds   = "build/flow/results/asap7/denmark_rtr/base/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc", "constraints/func_scan_off.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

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
