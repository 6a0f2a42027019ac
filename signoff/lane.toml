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
# The lane's side of a boundary path is 1.05 ns of the 6.06 ns period less
# setup uncertainty for an input and 1.00 ns for an output (datasheet,
# section 9), so the outside takes 5.01 and 5.06 ns. The constraints add
# the spread of the lane's clock pin in the top to both.
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 5.01]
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

# The top's SRAMs, for the bench that tests the lane where it stands
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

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

# Coverage
[[coverage.exclude]]
module = "twiddle_rom"
text   = [
  "6'd17: cosine", "6'd19: cosine", "6'd23: cosine", "6'd25: cosine",
  "6'd29: cosine", "6'd31: cosine", "6'd32: cosine", "6'd34: cosine",
  "6'd35: cosine", "6'd37: cosine", "6'd38: cosine", "6'd40: cosine",
  "6'd41: cosine", "6'd43: cosine", "6'd44: cosine", "6'd46: cosine",
  "6'd47: cosine", "6'd48: cosine", "6'd49: cosine", "6'd50: cosine",
  "6'd51: cosine", "6'd52: cosine", "6'd53: cosine", "6'd54: cosine",
  "6'd55: cosine", "6'd56: cosine", "6'd57: cosine", "6'd58: cosine",
  "6'd59: cosine", "6'd60: cosine", "6'd61: cosine", "6'd62: cosine",
  "6'd63: cosine",
  "6'd17: sine", "6'd19: sine", "6'd23: sine", "6'd25: sine", "6'd29: sine",
  "6'd31: sine", "6'd32: sine", "6'd34: sine", "6'd35: sine", "6'd37: sine",
  "6'd38: sine", "6'd40: sine", "6'd41: sine", "6'd43: sine", "6'd44: sine",
  "6'd46: sine", "6'd47: sine", "6'd48: sine", "6'd49: sine", "6'd50: sine",
  "6'd51: sine", "6'd52: sine", "6'd53: sine", "6'd54: sine", "6'd55: sine",
  "6'd56: sine", "6'd57: sine", "6'd58: sine", "6'd59: sine", "6'd60: sine",
  "6'd61: sine", "6'd62: sine", "6'd63: sine"
]
reason = "the only instance is the 64-point step, whose exponent is a position 0 to 15 times a group 0 to 3, so these entries are never addressed"

[[coverage.exclude]]
module = "twiddle16_multiplier"
text   = ["result_i <= fits_i", "result_q <= fits_q"]
reason = "its inputs are partial sums of at most 16 inverse-frame samples of 2^13 or 8 weighted forward samples of 2^14 per component, so their magnitude stays below 2^17.5 and a rotated value always fits the 2^18 range"
