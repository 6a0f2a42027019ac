# ============================================================================
# lane.toml  Sign-off configuration of the lane partition
# ============================================================================

include = "signoff/lane.limits.toml"
design = "designs/lane.json"

[files]
synth = "build/lane/synth/lane.v"
def   = "build/lane/final/lane.def"
gds   = "build/lane/final/lane.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/lane.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/lane.shift.sdc"]

# Port budgets
# The lane's side of every boundary path is at most 1.0 ns of the 6.06 ns
# period less setup uncertainty, so the outside takes 5.06 ns.
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 5.06]
output_ns = [0.0, 5.06]
driver    = "sg13g2_buf_4"
load_ff   = 10

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 19.9]
output_ns = [0.0, 19.9]
driver    = "sg13g2_buf_4"
load_ff   = 10

# Ports the lane does not read
[[allow]]
what   = "unread_input"
names  = ["kern_valid", "pass_mode[1]"]
reason = "kernel samples come at a fixed offset from the frame start and the lane's arithmetic is the same on both axes, so these ports of the plan's lane interface carry nothing the lane needs"

# Macros
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# Scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by location after the first global placement"

# Resets
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "the lane reset enters through a two-stage synchronizer on clk"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["shift"]
reason = "in shift mode test_mode bypasses the reset synchronizer and the tester holds the reset inactive"
