# ============================================================================
# onehunga_bf.common.toml  Top-level sign-off settings of base and ECO
# ============================================================================

# The kit's extra rules run on one core and took over an hour on this die;
# they are left out as at a release.
[decks]
extra_rules = false

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/onehunga_bf.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/onehunga_bf.shift.sdc"]

# Port budgets beside the specification's
# beam_ready and rst_n are launched like the element data (2.8 ns), and
# elem_ready and ctl_phase are captured like the beams (3.1 ns).
[[timing.port]]
name     = "beam_ready"
modes    = ["func"]
input_ns = [0.0, 2.8]

[[timing.port]]
name     = "rst_n"
modes    = ["func"]
input_ns = [0.0, 2.8]

[[timing.port]]
name      = "elem_ready"
modes     = ["func"]
output_ns = [0.0, 3.1]

[[timing.port]]
name      = "ctl_phase"
modes     = ["func"]
output_ns = [0.0, 3.1]

[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 2.8]
output_ns = [0.0, 3.1]
driver    = "sg13g2_buf_4"
load_ff   = 10

# Shift: half the 40 ns period on each side of every port
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 19.9]
output_ns = [0.0, 19.9]
driver    = "sg13g2_buf_4"
load_ff   = 10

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

# Unused inputs
[[allow]]
what   = "unread_input"
names  = ["axi_araddr[0]", "axi_araddr[1]", "axi_awaddr[0]", "axi_awaddr[1]"]
reason = "every register is a 32-bit word, so the two byte-address bits of the AXI4-Lite read and write addresses select nothing"

# Resets
[[crossing]]
scheme = "reset"
from   = ["rst_n", "axi_rst_n"]
modes  = ["func"]
reason = "both resets enter through two-stage synchronizers on clk"

# Scan data
[[crossing]]
scheme = "other"
from   = ["scan_in"]
to     = ["u_lane*.scan_in"]
modes  = ["func"]
reason = "the lanes' chains take scan data only with scan_en high in shift mode; in functional mode scan_en holds every scan flop on its functional input, and the SDC times scan_in for hold only"

# Power
[power]
workload = "test=workload"

# Coverage exclusions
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

[[coverage.exclude]]
module = "beam_output"
text   = ["assign shift_clamped"]
reason = "every column exponent of a drain is the plane maximum after P2 plus a P3 and a P4 frame shift of 0 to 7, so the drain shift is at most 14, which equals IQ_WIDTH"

[[coverage.exclude]]
module = "pass_sequencer"
text   = ["lane_in_shift <= (shift_wide > 6'd31)"]
reason = "the P3 input shift is the plane B maximum minus an exponent of the same P2, at most 14"

[[coverage.exclude]]
module = "coefficient_unit"
text   = ["default: begin"]
reason = "outside scan shift the datapath clock is enabled only while the unit is busy, so no datapath edge sees the idle state"

[[coverage.exclude]]
module = "kernel_store"
text   = ["end else if (!kern_req) begin"]
reason = "a core reset lasts at least two cycles and the control side drops kern_req at the ctl_clk edge inside it, so the port never leaves reset with a request held"
