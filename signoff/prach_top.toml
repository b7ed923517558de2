# ============================================================================
# prach_top.toml
# Sign-off configuration of the top level
# ============================================================================

include = "signoff/prach_top.limits.toml"
design  = "designs/prach_top.json"

# stage = "place" judges the placed layout where a check allows it
[vars]
build = "build"
stage = "final"

[files]
synth = "$build/prach_top/synth/prach_top.v"
def   = "$build/prach_top/$stage.def"
gds   = "$build/prach_top/final.gds"

# ----------------------------------------------------------------------------
# Partitions and SRAM macros
# ----------------------------------------------------------------------------

[[macro]]
name = "prach_slice"
lef  = "$build/prach_slice/views/prach_slice.lef"
gds  = "$build/prach_slice/final.gds"
lib  = { slow = "$build/prach_slice/views/prach_slice_slow.lib", typical = "$build/prach_slice/views/prach_slice_typical.lib", fast = "$build/prach_slice/views/prach_slice_fast.lib" }

[[macro]]
name = "prach_detector"
lef  = "$build/prach_detector/views/prach_detector.lef"
gds  = "$build/prach_detector/final.gds"
lib  = { slow = "$build/prach_detector/views/prach_detector_slow.lib", typical = "$build/prach_detector/views/prach_detector_typical.lib", fast = "$build/prach_detector/views/prach_detector_fast.lib" }

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name  = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/prach_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/prach_top.shift.sdc"]

# ----------------------------------------------------------------------------
# Ports beyond the specification's budgets
# ----------------------------------------------------------------------------

# Scan ports carry nothing in functional mode and take the report budget
[[timing.port]]
name      = "scan_in*"
modes     = ["func"]
input_ns  = [0.0, 0.300]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 0.300]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

# Clocks, asynchronous resets and the test controls, which case analysis
# holds in functional mode, need only their drivers
[[timing.port]]
name      = "clk"
modes     = ["func"]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = "ring_clk"
modes     = ["func"]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = "*rst_n"
modes     = ["func"]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = "scan_en"
modes     = ["func"]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = "test_mode"
modes     = ["func"]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "ring_rst_n"]
modes  = ["func"]
reason = "both resets assert asynchronously and are released by their own cell_reset_sync2"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_hub.u_request_fifo.write_gray", "u_ring_hub.u_response_fifo.write_gray"]
reason = "Gray write pointers of the hub's request and response FIFOs, one bit changing at a time"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_hub.u_ring_link.request", "u_ring_hub.u_ring_link.engaged",
          "u_ring_hub.u_core_link.request", "u_ring_hub.u_core_link.engaged"]
reason = "stop and clear handshake of the two sides of the hub, each a registered level held until the other side answers"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_hub.u_request_fifo.*", "u_ring_hub.u_response_fifo.*"]
reason = "FIFO words are written before the Gray pointer that makes them visible and held until it is read back"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flow swaps the flops for scan flops and stitches the top's two chains, one for each clock, after global placement"
