# ==============================================================================
# mdet_wide.toml : sign-off configuration of the wide-memory derivative
# ==============================================================================

include = "signoff/mdet_wide.limits.toml"
design  = "design_wide.json"

[files]
synth = "build/wide/synth/mdet.v"
def   = "build/wide/flow/final.def"
gds   = "build/wide/flow/final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/mdet_wide_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/mdet_wide_shift.sdc"]

# ------------------------------------------------------------------------------
# Timing beside the specification's limits
# ------------------------------------------------------------------------------

# The chains stay wired in functional mode, where SE selects D.
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.47]
output_ns = [0.0, 0.47]

# In shift the tester holds the functional inputs and ignores the outputs.
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name      = ["core_clk", "scan_clk"]
driver    = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name      = ["*"]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 3

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# The kit's behavioural models OR each write into the old word. The wide
# macro's model also drives unknown outputs after an edge with the enable
# low, as the kit's does.
[[macro]]
name  = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flip-flops become scan flip-flops after the floorplan and are stitched into sixteen chains after global placement, and stitched again on the clock tree's leaves once the tree is built"

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
modes  = ["func"]
reason = "outside reset pin of the core_clk domain, taken in by a two-stage synchronizer on core_clk"

[[crossing]]
scheme = "reset"
from   = ["axil_rst_n"]
modes  = ["func"]
reason = "outside reset pin of the axil_clk domain, taken in by two-stage synchronizers on axil_clk and on core_clk"

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]",
          "s_vec_tdata[207]"]
reason = "the interface specification ignores the byte offset of AXI4-Lite addresses and the reserved bit 207 of the vector word"

# ------------------------------------------------------------------------------
# Frozen against the base revision
# ------------------------------------------------------------------------------

# The derivative must drop into the base floorplan's slot: its ports, pin
# shapes, pin order and outline are those of the routed base layout, while
# its macros and grid are its own.
[frozen]
start = "build/flow/final.def"
