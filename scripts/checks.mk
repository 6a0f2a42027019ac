# ============================================================================
# checks.mk  The project's own checks beside sign-off
# ============================================================================

CHECKS      ?= build/checks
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
  check-x check-x-rtl check-x-netlist check-flow-gate check-supply-vias \
  check-reset-clears check-grid-layers

checks: check-flat check-budgets check-scan check-x check-flow-gate check-supply-vias \
  check-reset-clears check-grid-layers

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
    FLAT_QUIET_WARNINGS="$(PNR_QUIET_WARNINGS)" timeout $(CHECK_TIMEOUT) $(PNR_RUN) scripts/flat_timing.tcl > $(CHECKS)/flat/session-$$mode.log 2>&1; \
  [ -s $$summary ] || echo "FLAT FAIL ($$mode): the session ended early, see $(CHECKS)/flat/session-$$mode.log" > $$summary; \
done
endef

check-flat:
	@$(flat_sessions)
	@status=0; for mode in func shift; do \
	  cat $(CHECKS)/flat/$$mode.summary; echo; \
	  tail -n 1 $(CHECKS)/flat/$$mode.summary | grep -q '^FLAT PASS' || status=1; \
	done; exit $$status

# The committed table, which a trial run can write elsewhere
BUDGET_TABLE ?= doc/lane_budgets.rst

check-budgets:
	@$(flat_sessions)
	@FLAT_OUT=$(CHECKS)/flat BUDGET_OUT=$(CHECKS)/budgets BUDGET_TABLE=$(BUDGET_TABLE) \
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

# The gate's reports that no stage writes are made from each level's
# finished database, and made again when an input changes in content. A
# session that fails leaves none of them, so the gate names them missing.
GATE_BUILD   ?= build
GATE_SCRIPT  := flow/common/gate_reports.tcl
gate_reports  = $(foreach name,check_setup sdc placement wiring,$(GATE_BUILD)/$(1)/reports/final.$(name).rpt)

GATE_LANE_LIBS = $(CELL_SLOW) $(SINE_SLOW)
GATE_TOP_LIBS  = $(TOP_CELL_SLOW) $(TOP_SRAM_SLOW) $(LANE_FINAL)/lane_slow.lib

# Level, its constraints, and the variable that lists its Liberty files
define gate_level
$(CHECKS)/gate/$(1).stamp: FORCE
	@scripts/stamp.sh $$@ $(GATE_BUILD)/$(1)/final.odb $(2) $(GATE_SCRIPT) $(PNR_HOOK) $$($(3)) -- "$$(PNR_VERSION)"

$(call gate_reports,$(1)) &: $(CHECKS)/gate/$(1).stamp
	@env GATE_DB=$(GATE_BUILD)/$(1)/final.odb GATE_SDC=$(2) GATE_LIBS="$$($(3))" \
	  GATE_REPORTS=$(GATE_BUILD)/$(1)/reports PNR_HOOK=$(PNR_HOOK) timeout $$(CHECK_TIMEOUT) $$(PNR_RUN) $(GATE_SCRIPT) \
	  > $(CHECKS)/gate/$(1).log 2>&1 || { rm -f $(call gate_reports,$(1)); tail -n 3 $(CHECKS)/gate/$(1).log; exit 1; }
endef

$(eval $(call gate_level,lane,constraints/lane.func.sdc,GATE_LANE_LIBS))
$(eval $(call gate_level,onehunga_bf,constraints/onehunga_bf.func.sdc,GATE_TOP_LIBS))

check-flow-gate: $(call gate_reports,lane) $(call gate_reports,onehunga_bf)
	@scripts/flow_gate.py lane onehunga_bf --build $(GATE_BUILD) --pending signoff/pending

# ----------------------------------------------------------------------------
# Lane supply pins
# ----------------------------------------------------------------------------

# The lanes' supply pins are TopMetal1 straps, which the top's grid joins
# from TopMetal2, and each strap must carry at least one via. The lanes'
# Metal1 rail ends at their outline are pin shapes too, fed inside the lane,
# and are counted but not judged.
SUPPLY_REPORT = $(CHECKS)/supply/onehunga_bf.supply_vias.rpt

check-supply-vias:
	@mkdir -p $(CHECKS)/supply && rm -f $(SUPPLY_REPORT)
	@env SUPPLY_DEF=$(TOP_FINAL)/onehunga_bf.def SUPPLY_BLOCK=lane SUPPLY_LAYER=TopMetal1 \
	  SUPPLY_LEFS="$(TOP_TECH_LEF) $(TOP_CELL_LEF) $(TOP_SRAM_LEF) $(LANE_FINAL)/lane.lef" \
	  SUPPLY_REPORT=$(SUPPLY_REPORT) timeout $(CHECK_TIMEOUT) $(PNR_RUN) scripts/supply_vias.tcl \
	  > $(CHECKS)/supply/onehunga_bf.log 2>&1; status=$$?; \
	if [ -s $(SUPPLY_REPORT) ]; then cat $(SUPPLY_REPORT); \
	else echo "SUPPLY VIAS FAIL: the session ended early, see $(CHECKS)/supply/onehunga_bf.log"; status=1; fi; \
	exit $$status

# ----------------------------------------------------------------------------
# Reset sources of asynchronous pins
# ----------------------------------------------------------------------------

# Each asynchronous set or clear must trace back to exactly one reset source,
# in the synthesized and the final netlist of each level. The test-mode and
# scan-enable ports only select the synchronizers' bypass and are no sources.
LANE_SYNTH    ?= build/lane/synth
TOP_SYNTH     ?= build/onehunga_bf/synth
RESET_BYPASS   = --bypass test_mode --bypass scan_en

RESET_LANE = scripts/check_reset_clears.py --level lane --reset rst_n $(RESET_BYPASS) \
  --liberty $(CELL_SLOW) --liberty $(SINE_SLOW) $(LANE_SYNTH)/lane.v $(LANE_FINAL)/lane.v
RESET_TOP  = scripts/check_reset_clears.py --level onehunga_bf --design design.json $(RESET_BYPASS) \
  --liberty $(TOP_CELL_SLOW) --liberty $(TOP_SRAM_SLOW) --liberty $(LANE_FINAL)/lane_slow.lib \
  $(TOP_SYNTH)/onehunga_bf.v $(TOP_FINAL)/onehunga_bf.v

check-reset-clears:
	@status=0; $(RESET_LANE) || status=1; $(RESET_TOP) || status=1; exit $$status

# ----------------------------------------------------------------------------
# Supply grid layers
# ----------------------------------------------------------------------------

# The lane's grid is on Metal5 and TopMetal1, the top's on TopMetal1 and
# TopMetal2, and both keep their cell rails on Metal1.
GRID_LANE = scripts/check_grid_layers.py --level lane --lef $(TECH_LEF) $(LANE_FINAL)/lane.def
GRID_TOP  = scripts/check_grid_layers.py --level onehunga_bf --lef $(TOP_TECH_LEF) $(TOP_FINAL)/onehunga_bf.def

check-grid-layers:
	@status=0; $(GRID_LANE) || status=1; $(GRID_TOP) || status=1; exit $$status

# ----------------------------------------------------------------------------
# Crossings of the SRAM rows
# ----------------------------------------------------------------------------

# Nets across each SRAM row of the band against the upright tracks there.
# It is an analysis and stays out of checks, but it fails when it finds no
# regions, SRAMs, tracks or rows.
ROWS_DB     ?= $(TOP_FINAL)/../final.odb
ROWS_OUT     = $(CHECKS)/rows
ROWS_REPORT  = $(ROWS_OUT)/row_crossings.rpt

.PHONY: row-crossings

row-crossings:
	@mkdir -p $(ROWS_OUT) && rm -f $(ROWS_REPORT)
	@env ROWS_DB=$(ROWS_DB) ROWS_OUT=$(ROWS_OUT) TOP_BUILD=$(ROWS_OUT) LANE_VIEWS=$(LANE_FINAL) \
	  timeout $(CHECK_TIMEOUT) $(PNR_RUN) scripts/row_crossings.tcl > $(ROWS_OUT)/row_crossings.log 2>&1; status=$$?; \
	if [ -s $(ROWS_REPORT) ]; then cat $(ROWS_REPORT); \
	else echo "ROW CROSSINGS FAIL: the session ended early, see $(ROWS_OUT)/row_crossings.log"; status=1; fi; \
	tail -n 1 $(ROWS_REPORT) 2>/dev/null | grep -q '^ROW CROSSINGS DONE' || status=1; \
	exit $$status
