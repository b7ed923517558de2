# ============================================================================
# prach_slice.toml
# Sign-off configuration of the beam slice
# ============================================================================

include = "signoff/prach_slice.limits.toml"
design  = "designs/prach_slice.json"

[vars]
build = "build"

[files]
synth = "$build/prach_slice/synth/prach_slice.v"
def   = "$build/prach_slice/final.def"
gds   = "$build/prach_slice/final.gds"

# ----------------------------------------------------------------------------
# Pins of release 1.3
# ----------------------------------------------------------------------------

# Release 1.4 lays the slice out again from its RTL, with spare islands, on
# release 1.3's floorplan. Its pins, their order and its outline stay those
# of release 1.3, so the top's routes to them stay valid. The start is release 1.3's
# slice rebuilt from history up to its power grid (make start), whose
# abstract equals release 1.3's hand-off abstract (make start-check).
[frozen]
start  = "$build/release_1_3/src/build/prach_slice/pdn.def"
keep   = ["pins", "pin_order", "outline"]
reason = """The slice of release 1.4 is laid out again with spare cells (plan,
Spare cells) for metal-only changes. Placement, routing and the clock tree
change; chip integration keeps release 1.3's abstract."""

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# Power at TT with the workload, by the power plan's targets
[[goal]]
figure = "power_mw"
max = 110

# ----------------------------------------------------------------------------
# SRAM macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/prach_slice.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/prach_slice.shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets (plan, Port budgets)
# ----------------------------------------------------------------------------

[[timing.port]]
name     = "rst_n"
modes    = ["func"]
input_ns  = [0.0, 0.170]
driver   = "BUFx2_ASAP7_75t_R"
load_ff  = 5.0

[[timing.port]]
name     = "thru_in_*"
modes    = ["func"]
input_ns  = [0.0, 0.170]
driver   = "BUFx2_ASAP7_75t_R"
load_ff  = 5.0

[[timing.port]]
name     = "cmd_in_data*"
modes    = ["func"]
input_ns  = [0.0, 0.170]
driver   = "BUFx2_ASAP7_75t_R"
load_ff  = 5.0

[[timing.port]]
name     = "thru_out_*"
modes    = ["func"]
output_ns = [0.0, 0.140]
driver   = "BUFx2_ASAP7_75t_R"
load_ff  = 5.0

[[timing.port]]
name     = "cmd_out_data*"
modes    = ["func"]
output_ns = [0.0, 0.140]
driver   = "BUFx2_ASAP7_75t_R"
load_ff  = 5.0

[[timing.port]]
name     = "smp*"
modes    = ["func"]
input_ns  = [0.0, 0.250]
output_ns = [0.0, 0.250]
driver   = "BUFx2_ASAP7_75t_R"
load_ff  = 5.0

[[timing.port]]
name     = "scan_in*"
modes    = ["func"]
input_ns  = [0.0, 0.320]
driver   = "BUFx2_ASAP7_75t_R"
load_ff  = 5.0

[[timing.port]]
name     = "*"
modes    = ["func"]
input_ns  = [0.0, 0.300]
output_ns = [0.0, 0.528]
driver   = "BUFx2_ASAP7_75t_R"
load_ff  = 5.0

[[timing.port]]
name     = "*"
modes    = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver   = "BUFx2_ASAP7_75t_R"
load_ff  = 5.0

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flow swaps the flops for scan flops and stitches 4 chains after global placement"
