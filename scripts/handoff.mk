# ============================================================================
# handoff.mk  Hand-off views of the judged layouts
# ============================================================================

HANDOFF      ?= build/handoff
HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_LOGS := $(HANDOFF_WORK)/logs

HANDOFF_TOP_FINAL ?= $(TOP_FINAL)
HANDOFF_CHECKS    ?= $(CHECKS)
HANDOFF_BUDGETS   ?= doc/lane_budgets.rst
HANDOFF_TOP_LABEL ?= the top

# Sign-off runs of the layouts in HANDOFF_TOP_FINAL and LANE_FINAL, where
# make signoff leaves them. A layout is listed as the build in its folder, made
# from the checked-out commit, unless its run in runs/runs.csv is named
# (onehunga_bf-r42 with top-full7, lane-r10 with lane-full3).
HANDOFF_TOP_RUN      ?=
HANDOFF_LANE_RUN     ?=
HANDOFF_TOP_SIGNOFF  ?= build/signoff/onehunga_bf
HANDOFF_LANE_SIGNOFF ?= build/signoff/lane

HANDOFF_RECORDS = --runs runs/runs.csv --top-signoff $(HANDOFF_TOP_SIGNOFF) \
  --lane-signoff $(HANDOFF_LANE_SIGNOFF)
HANDOFF_SDC_ENV = HANDOFF_LANE_VIEWS=$(LANE_FINAL) HANDOFF_QUIET_WARNINGS="$(PNR_QUIET_WARNINGS)" \
  THREADS=$(THREADS)

.PHONY: handoff

# The layouts and the flat timing reports are read where the flow and
# make check-flat left them. They are no prerequisites, because their rules
# would rebuild them. The constraints are taken from git as sign-off read
# them, so that an edit in the working tree cannot reach the hand-off.
handoff:
	@rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)/sdc $(HANDOFF)/budgets $(HANDOFF_LOGS)
	@python3 scripts/handoff.py constraints --out $(HANDOFF_WORK)/constraints $(HANDOFF_RECORDS)

	@FLAT_OUT=$(HANDOFF_CHECKS)/flat BUDGET_OUT=$(HANDOFF)/budgets BUDGET_TABLE=$(HANDOFF)/budgets/lane_budgets.rst \
	  BUDGET_LANE_SDC=$(HANDOFF_WORK)/constraints/lane.%s.sdc \
	  BUDGET_TOP_SDC=$(HANDOFF_WORK)/constraints/onehunga_bf.%s.sdc \
	  tclsh scripts/budget_table.tcl > $(HANDOFF_LOGS)/budgets.log 2>&1; \
	  echo "budgets: $$(tail -n 1 $(HANDOFF_LOGS)/budgets.log)"

	@for level in onehunga_bf lane; do \
	  final=$(HANDOFF_TOP_FINAL); [ $$level = lane ] && final=$(LANE_FINAL); \
	  for mode in func shift; do \
	    sdc=$(HANDOFF)/sdc/$$level.$$mode.sdc; \
	    views="HANDOFF_LEVEL=$$level HANDOFF_NETLIST=$$final/$$level.v \
	      HANDOFF_SPEF_SLOW=$$final/parasitics/slow.spef HANDOFF_SPEF_FAST=$$final/parasitics/fast.spef \
	      HANDOFF_WARNINGS=$(HANDOFF_LOGS)/$$level.$$mode.warnings"; \
	    env $(HANDOFF_SDC_ENV) $$views HANDOFF_STEP=write \
	      HANDOFF_SDC=$(HANDOFF_WORK)/constraints/$$level.$$mode.sdc HANDOFF_OUT=$$sdc \
	      scripts/timed.sh sdc_write_$$level.$$mode $(HANDOFF_LOGS) $(PNR_RUN) scripts/handoff_sdc.tcl || exit 1; \
	    tclsh scripts/sdc_standalone.tcl $$sdc || exit 1; \
	    env $(HANDOFF_SDC_ENV) $$views HANDOFF_STEP=read HANDOFF_SDC=$$sdc \
	      HANDOFF_OUT=$(HANDOFF)/sdc/$$level.$$mode.ports.rpt \
	      scripts/timed.sh sdc_read_$$level.$$mode $(HANDOFF_LOGS) $(PNR_RUN) scripts/handoff_sdc.tcl || exit 1; \
	  done; \
	done

	@python3 scripts/handoff.py collect --out $(HANDOFF) $(HANDOFF_RECORDS) \
	  $(if $(HANDOFF_TOP_RUN),--top-run $(HANDOFF_TOP_RUN)) $(if $(HANDOFF_LANE_RUN),--lane-run $(HANDOFF_LANE_RUN)) \
	  --top-final $(HANDOFF_TOP_FINAL) --top-label "$(HANDOFF_TOP_LABEL)" --lane-final $(LANE_FINAL) \
	  --flat $(HANDOFF_CHECKS)/flat --budgets $(HANDOFF_BUDGETS)

# Flat timing of the hand-off views with their own constraints, which fix
# each port delay's reference register where the block's session chose it
HANDOFF_FLAT := $(CHECKS)/handoff-flat

.PHONY: handoff-flat

handoff-flat:
	@mkdir -p $(HANDOFF_FLAT)
	@status=0; for mode in func shift; do \
	  env FLAT_MODE=$$mode FLAT_OUT=$(HANDOFF_FLAT) \
	    FLAT_TOP_NETLIST=$(HANDOFF)/netlist/onehunga_bf.v FLAT_LANE_NETLIST=$(HANDOFF)/netlist/lane.v \
	    FLAT_TOP_SPEF=$(HANDOFF)/spef/onehunga_bf.slow.spef FLAT_TOP_SPEF_FAST=$(HANDOFF)/spef/onehunga_bf.fast.spef \
	    FLAT_LANE_SPEF=$(HANDOFF)/spef/lane.slow.spef FLAT_LANE_SPEF_FAST=$(HANDOFF)/spef/lane.fast.spef \
	    FLAT_SDC=$(HANDOFF)/sdc/onehunga_bf.$$mode.sdc \
	    FLAT_INSERTION_LIMIT=$(FLAT_INSERTION_LIMIT) FLAT_SKEW_LIMIT=$(FLAT_SKEW_LIMIT) \
	    FLAT_QUIET_WARNINGS="$(PNR_QUIET_WARNINGS)" timeout $(CHECK_TIMEOUT) $(PNR_RUN) scripts/flat_timing.tcl \
	    > $(HANDOFF_FLAT)/$$mode.log 2>&1; \
	  [ -s $(HANDOFF_FLAT)/$$mode.summary ] || echo "FLAT FAIL ($$mode): the session ended early" > $(HANDOFF_FLAT)/$$mode.summary; \
	  cat $(HANDOFF_FLAT)/$$mode.summary; echo; \
	  tail -n 1 $(HANDOFF_FLAT)/$$mode.summary | grep -q '^FLAT PASS' || status=1; \
	done; exit $$status
