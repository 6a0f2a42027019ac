# ============================================================================
# onehunga_bf.toml  Sign-off configuration of the top level
# ============================================================================

include = "signoff/onehunga_bf.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/onehunga_bf/synth/onehunga_bf.v"
def   = "build/onehunga_bf/final/onehunga_bf.def"
gds   = "build/onehunga_bf/final/onehunga_bf.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/onehunga_bf.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/onehunga_bf.shift.sdc"]

# Macros
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "lane"
lef  = "build/lane/final/lane.lef"
gds  = "build/lane/final/lane.gds"
lib  = { slow = "build/lane/final/lane_slow.lib", typical = "build/lane/final/lane_typ.lib", fast = "build/lane/final/lane_fast.lib" }

# Scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by location after the first global placement"

# Resets
[[crossing]]
scheme = "reset"
from   = ["rst_n", "axi_rst_n"]
modes  = ["func"]
reason = "both resets enter through two-stage synchronizers on clk"

[[crossing]]
scheme = "other"
from   = ["rst_n", "axi_rst_n"]
modes  = ["shift"]
reason = "in shift mode test_mode bypasses the reset synchronizers and the tester holds both resets inactive"

# Power
[power]
workload = "test=workload"
