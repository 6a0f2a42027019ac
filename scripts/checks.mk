# ============================================================================
# checks.mk  The project's own checks beside sign-off
# ============================================================================

CHECKS      := build/checks
TOP_FINAL   ?= build/onehunga_bf/final
LANE_FINAL  ?= build/lane/final
CELL_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# Clock targets of the specification across both levels (ns)
FLAT_INSERTION_LIMIT := 5.1
FLAT_SKEW_LIMIT      := 0.6

# A simulation or layout session that runs longer than this fails (s)
CHECK_TIMEOUT ?= 600

.PHONY: checks check-flat check-budgets check-scan check-scan-lane check-scan-top \
  check-x check-x-rtl check-x-netlist check-flow-gate

checks: check-flat check-budgets check-scan check-x check-flow-gate

# ----------------------------------------------------------------------------
# Flat timing and lane port budgets
# ----------------------------------------------------------------------------

# Both levels' parasitics come from the open extractor that sign-off uses,
# one file for the slow corner and one for the fast.
FLAT_SPEFS = $(TOP_FINAL)/parasitics/slow.spef $(TOP_FINAL)/parasitics/fast.spef \
  $(LANE_FINAL)/parasitics/slow.spef $(LANE_FINAL)/parasitics/fast.spef
FLAT_FILES = $(TOP_FINAL)/onehunga_bf.v $(LANE_FINAL)/lane.v $(FLAT_SPEFS) scripts/flat_timing.tcl

# One session a mode, run again only when an input is newer than the mode's
# summary. The built files are no prerequisites, because their rules in the
# flow would rebuild the layout. The summary is written even when timing
# fails, so that the budget table reads the same session, and its last line
# is the verdict.
define flat_sessions
mkdir -p $(CHECKS)/flat; \
for mode in func shift; do \
  summary=$(CHECKS)/flat/$$mode.summary; \
  fresh=1; \
  for file in $(FLAT_FILES) constraints/onehunga_bf.$$mode.sdc; do \
    { [ -s $$summary ] && [ -e $$file ] && [ ! $$file -nt $$summary ]; } || fresh=0; \
  done; \
  [ $$fresh = 1 ] && continue; \
  rm -f $$summary; \
  env FLAT_MODE=$$mode FLAT_OUT=$(CHECKS)/flat TOP_FINAL=$(TOP_FINAL) LANE_FINAL=$(LANE_FINAL) \
    FLAT_TOP_SPEF=$(word 1,$(FLAT_SPEFS)) FLAT_TOP_SPEF_FAST=$(word 2,$(FLAT_SPEFS)) \
    FLAT_LANE_SPEF=$(word 3,$(FLAT_SPEFS)) FLAT_LANE_SPEF_FAST=$(word 4,$(FLAT_SPEFS)) \
    FLAT_INSERTION_LIMIT=$(FLAT_INSERTION_LIMIT) FLAT_SKEW_LIMIT=$(FLAT_SKEW_LIMIT) \
    FLAT_QUIET_WARNINGS="$(PNR_QUIET_WARNINGS)" timeout $(CHECK_TIMEOUT) $(PNR_RUN) scripts/flat_timing.tcl > $(CHECKS)/flat/$$mode.log 2>&1; \
  [ -s $$summary ] || echo "FLAT FAIL ($$mode): the session ended early, see $(CHECKS)/flat/$$mode.log" > $$summary; \
done
endef

check-flat:
	@$(flat_sessions)
	@status=0; for mode in func shift; do \
	  cat $(CHECKS)/flat/$$mode.summary; echo; \
	  tail -n 1 $(CHECKS)/flat/$$mode.summary | grep -q '^FLAT PASS' || status=1; \
	done; exit $$status

check-budgets:
	@$(flat_sessions)
	@FLAT_OUT=$(CHECKS)/flat BUDGET_OUT=$(CHECKS)/budgets BUDGET_TABLE=doc/lane_budgets.rst \
	  tclsh scripts/budget_table.tcl

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------

SCAN_CELLS = --library $(CELL_MODELS)/sg13g2_udp.v --library $(CELL_MODELS)/sg13g2_stdcell.v \
  --library $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v
SCAN_RUN   = scripts/scan_shift.py --testbench scripts/scan_shift_tb.sv \
  --timeout $(CHECK_TIMEOUT) --simulator "$(SIM_RUN) $(SIM_THREADS)"

SCAN_LANE = $(SCAN_RUN) --top $(LANE_FINAL)/lane.v --chains 4 $(SCAN_CELLS) \
  --library $(SRAM_MODELS)/RM_IHPSG13_1P_256x32_c2_bm_bist.v --out $(CHECKS)/scan/lane
SCAN_TOP  = $(SCAN_RUN) --top $(TOP_FINAL)/onehunga_bf.v --block $(LANE_FINAL)/lane.v --chains 20 \
  $(SCAN_CELLS) --library $(SRAM_MODELS)/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
  --library $(SRAM_MODELS)/RM_IHPSG13_1P_256x64_c2_bm_bist.v --out $(CHECKS)/scan/onehunga_bf

check-scan-lane:
	@$(SCAN_LANE)

check-scan-top:
	@$(SCAN_TOP)

check-scan:
	@status=0; $(SCAN_LANE) || status=1; $(SCAN_TOP) || status=1; exit $$status

# ----------------------------------------------------------------------------
# Control outputs after reset
# ----------------------------------------------------------------------------

XCHECK_RUN = SIM="$(SIM_RUN) $(SIM_THREADS)" XCHECK_TIMEOUT=$(CHECK_TIMEOUT) \
  XCHECK_TOP_NETLIST=$(TOP_FINAL)/onehunga_bf.v XCHECK_LANE_NETLIST=$(LANE_FINAL)/lane.v scripts/xcheck.sh

check-x-rtl:
	@$(XCHECK_RUN) rtl $(CHECKS)/xcheck/rtl

check-x-netlist:
	@$(XCHECK_RUN) netlist $(CHECKS)/xcheck/netlist

check-x:
	@status=0; \
	$(XCHECK_RUN) rtl $(CHECKS)/xcheck/rtl || status=1; \
	$(XCHECK_RUN) netlist $(CHECKS)/xcheck/netlist || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Flow reports
# ----------------------------------------------------------------------------

check-flow-gate:
	@scripts/flow_gate.py lane onehunga_bf --build build --pending signoff/pending
