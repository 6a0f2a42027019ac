# ============================================================================
# eco.mk  Functional ECO of the routed top from an RTL patch
# ============================================================================

# The Makefile includes this file only at commit 8ec6b06 and before, where
# the RTL is the base that the patch applies to.
# The frozen RTL is copied and patched under build/, synthesized with the
# top's own settings, and the registers whose next state changed are copied
# into the routed base. The base's files are read through content stamps
# and never named as prerequisites, since their rules would rebuild the
# layout.

ECO_NAME      ?= discard_counters
ECO_PATCH     ?= eco/$(ECO_NAME)/rtl.patch
ECO_TB_PATCH  ?= eco/$(ECO_NAME)/tb.patch
ECO_TESTS     ?= eco/$(ECO_NAME)/tests.txt
ECO_SETTINGS  ?= $(wildcard eco/$(ECO_NAME)/settings.tcl)
ECO           ?= build/onehunga_bf-discard
ECO_BASE      ?= $(TOP)
ECO_LOGS       = $(ECO)/logs
ECO_CHECKS    ?= build/checks-discard
# Router settings of the ECO's repair, beside the flow's hook
PNR_ECO_HOOK  ?= tools/pnr_eco_hook.tcl
# Threads of the ECO stage alone, whose detailed-route calls take most of
# its time; its result is repeatable at this count
ECO_THREADS   ?= 8

LEVELS     += onehunga_bf-discard
ECO_LEVELS := onehunga_bf-discard

ECO_BASE_FILES = $(ECO_BASE)/final.odb $(ECO_BASE)/final/parasitics/slow.spef \
  $(ECO_BASE)/final/parasitics/fast.spef $(ECO_BASE)/synth/onehunga_bf.v

# ----------------------------------------------------------------------------
# Patched sources and their synthesis
# ----------------------------------------------------------------------------

# The source list follows the base's rule: the package first, then every
# file but the lane's. The bench is copied and patched beside the RTL, and
# the copy's design description names both.
$(ECO)/rtl.stamp: FORCE
	@scripts/stamp.sh $@ $(TOP_RTL) $(wildcard tb/*.sv tb/*.rst tb/cell_models/*.v) design.json \
	  $(ECO_PATCH) $(ECO_TB_PATCH) $(ECO_TESTS) scripts/eco_design.py

$(ECO)/rtl/sources.txt: $(ECO)/rtl.stamp
	@rm -rf $(ECO)/rtl $(ECO)/tb && mkdir -p $(ECO)/rtl $(ECO_LOGS)
	@cp rtl/*.sv $(ECO)/rtl/
	@cp -r tb $(ECO)/tb && : > $(ECO_LOGS)/patch.log
	@for patch in $(ECO_PATCH) $(ECO_TB_PATCH); do \
	  patch -d $(ECO) -p1 --batch --no-backup-if-mismatch -i $(abspath .)/$$patch \
	    >> $(ECO_LOGS)/patch.log 2>&1 || { cat $(ECO_LOGS)/patch.log; exit 1; }; \
	done
	@cat $(ECO_LOGS)/patch.log
	@python3 scripts/eco_design.py --design design.json --copy $(ECO) --tests $(ECO_TESTS) \
	  --out $(ECO)/design.json
	@{ echo $(ECO)/rtl/onehunga_pkg.sv; ls $(ECO)/rtl/*.sv | grep -v -e '/onehunga_pkg.sv$$' -e '/lane.sv$$'; } \
	  | tr '\n' ' ' > $@

ECO_SYNTH_ENV = $(TOP_SYNTH_ENV) SYNTH_OUT_DIR=$(ECO)/synth SYNTH_SOURCES="$$(cat $(ECO)/rtl/sources.txt)"

$(ECO)/synth.stamp: $(ECO)/rtl/sources.txt FORCE
	@scripts/stamp.sh $@ $(ECO)/rtl.stamp $(TOP_SDC) $(SYNTH_SCRIPT) tools/tools.mk \
	  $(LANE_LEF) $(LANE_VIEWS)/lane_slow.lib -- "$(SYNTH_VERSION)" "$(SYNTH_DONT_USE)" $(THREADS)

$(ECO)/synth/onehunga_bf.v: $(ECO)/synth.stamp
	@mkdir -p $(ECO)/synth
	@env $(ECO_SYNTH_ENV) scripts/timed.sh synth $(ECO_LOGS) $(SYNTH_RUN)
	@scripts/netlist_counts.py $@ $(TOP_CELL_SLOW) $(TOP_SRAM_SLOW) $(LANE_VIEWS)/lane_slow.lib \
	  > $(ECO)/synth/counts.txt
	@cat $(ECO)/synth/counts.txt

# ----------------------------------------------------------------------------
# Changed cones
# ----------------------------------------------------------------------------

ECO_LIBS = $(TOP_CELL_SLOW) $(TOP_SRAM_SLOW) $(LANE_VIEWS)/lane_slow.lib

$(ECO)/cones.stamp: $(ECO)/synth/onehunga_bf.v FORCE
	@scripts/stamp.sh $@ $(ECO_BASE)/synth/onehunga_bf.v $(ECO)/synth/onehunga_bf.v \
	  $(ECO_BASE)/final/onehunga_bf.v scripts/eco_cones.py $(ECO_LIBS)

$(ECO)/cones/edits.tcl: $(ECO)/cones.stamp
	@scripts/timed.sh cones $(ECO_LOGS) python3 scripts/eco_cones.py \
	  --base $(ECO_BASE)/synth/onehunga_bf.v --patched $(ECO)/synth/onehunga_bf.v \
	  --reuse $(ECO_BASE)/final/onehunga_bf.v \
	  $(foreach lib,$(ECO_LIBS),--liberty $(lib)) --out $(ECO)/cones
	@cat $(ECO)/cones/summary.txt | sed -n '4,18p'

# ----------------------------------------------------------------------------
# ECO on the routed base
# ----------------------------------------------------------------------------

# The stage runs in two steps, each with its own stamp. The first edits,
# places, hooks, repairs and routes the changed nets; it reads a copy of
# the base database, so that a rebuild of the base during the run cannot
# mix two layouts. The second times its own extraction, repairs and routes
# again, fills and writes the views, and starts from the first's routed
# database and state file.
ECO_COMMON = $(TOP_FLOW) $(TOP_SCAN) flow/onehunga_bf/eco_common.tcl $(ECO_SETTINGS) $(PNR_HOOK) \
  $(PNR_ECO_HOOK) flow/onehunga_bf/sizing.tcl
ECO_FLOW   = $(ECO_COMMON) flow/onehunga_bf/functional_eco.tcl scripts/spef_drop.py
ECO_ROUNDS = $(ECO_COMMON) flow/onehunga_bf/functional_eco_rounds.tcl flow/common/extract.tcl
ECO_ENV    = TOP_BUILD=$(ECO) LANE_VIEWS=$(LANE_VIEWS) LANE_LEF=$(LANE_LEF) PNR_HOOK=$(PNR_HOOK) \
  PNR_ECO_HOOK=$(PNR_ECO_HOOK) ECO_SETTINGS=$(ECO_SETTINGS) THREADS=$(ECO_THREADS)

$(ECO)/routed.stamp: $(ECO)/cones/edits.tcl FORCE
	@scripts/stamp.sh $@ $(ECO)/cones/edits.tcl $(ECO_BASE_FILES) $(ECO_FLOW) $(LANE_LEF) \
	  $(LANE_VIEWS)/lane_slow.lib $(LANE_VIEWS)/lane_fast.lib -- "$(PNR_VERSION)" $(ECO_THREADS)

$(ECO)/final_routed.odb: $(ECO)/routed.stamp
	@mkdir -p $(ECO)/base
	@cp $(ECO_BASE)/final.odb $(ECO)/base.odb
	@cp $(ECO_BASE)/final/parasitics/slow.spef $(ECO_BASE)/final/parasitics/fast.spef $(ECO)/base/
	@scripts/timed.sh functional_eco $(ECO_LOGS) env $(ECO_ENV) ECO_EDITS=$(ECO)/cones/edits.tcl \
	  ECO_PARASITICS=$(ECO)/base $(PNR_RUN) flow/onehunga_bf/functional_eco.tcl
	@rm -rf $(ECO)/base.odb $(ECO)/base
	@grep '^eco:' $(ECO_LOGS)/functional_eco.log

$(ECO)/final_routed.state.tcl: $(ECO)/final_routed.odb

$(ECO)/final.stamp: $(ECO)/final_routed.odb FORCE
	@scripts/stamp.sh $@ $(ECO)/final_routed.odb $(ECO)/final_routed.state.tcl $(ECO_ROUNDS) $(LANE_LEF) \
	  $(LANE_VIEWS)/lane_slow.lib $(LANE_VIEWS)/lane_fast.lib -- "$(PNR_VERSION)" $(ECO_THREADS)

$(ECO)/final.odb: $(ECO)/final.stamp
	@scripts/timed.sh functional_eco_rounds $(ECO_LOGS) env $(ECO_ENV) \
	  $(PNR_RUN) flow/onehunga_bf/functional_eco_rounds.tcl
	@grep '^eco:' $(ECO_LOGS)/functional_eco_rounds.log

$(ECO)/final.def $(ECO)/final/onehunga_bf.def $(ECO)/final/onehunga_bf.v: $(ECO)/final.odb

# Parasitics of the finished ECO, from the same extractor as the base's
$(ECO)/final/parasitics/slow.spef: $(ECO)/final.odb flow/common/extract.tcl
	@env EXTRACT_LEFS="$(TOP_EXTRACT_LEFS)" EXTRACT_DEF=$(ECO)/final.def \
	  EXTRACT_RULES=$(TOP_PLATFORM)/IHP_rcx_patterns.rules EXTRACT_OUT=$(ECO)/final/parasitics \
	  THREADS=$(THREADS) scripts/timed.sh extract_final $(ECO_LOGS) \
	  openroad -no_init -no_splash -exit flow/common/extract.tcl

# Reports of the finished ECO on its own extraction
$(ECO)/reports/final.metrics: $(ECO)/final/parasitics/slow.spef flow/onehunga_bf/report.tcl
	@scripts/timed.sh report $(ECO_LOGS) env TOP_BUILD=$(ECO) LANE_VIEWS=$(LANE_VIEWS) \
	  LANE_LEF=$(LANE_LEF) LANE_REPORTS=$(LANE)/reports PNR_HOOK=$(PNR_HOOK) $(PNR_RUN) flow/onehunga_bf/report.tcl

# The lane's GDS enters by its stamp, since its own rule would rebuild the
# lane.
$(ECO)/gds.stamp: $(ECO)/final.odb FORCE
	@scripts/stamp.sh $@ $(ECO)/final/onehunga_bf.def $(LANE_GDS) scripts/gds_merge.py

$(ECO)/final/onehunga_bf.gds: $(ECO)/gds.stamp
	@scripts/timed.sh gds $(ECO_LOGS) klayout -zz -r scripts/gds_merge.py \
	  -rd def=$(ECO)/final/onehunga_bf.def \
	  -rd lefs="$(TOP_TECH_LEF) $(TOP_CELL_LEF) $(TOP_SRAM_LEF) $(abspath $(LANE_LEF))" \
	  -rd gds="$(TOP_CELL_GDS) $(TOP_SRAM_GDS) $(abspath $(LANE_GDS))" \
	  -rd tech=$(TOP_PLATFORM)/sg13g2.lyt -rd map=$(TOP_PLATFORM)/sg13g2.map \
	  -rd top=onehunga_bf -rd out=$@

# ----------------------------------------------------------------------------
# Equivalence of the ECO netlist with the patched RTL
# ----------------------------------------------------------------------------

# The top's own job, on the patched sources, with the hints of the patched
# synthesis
$(ECO)/equiv.final.pass: $(ECO)/final/onehunga_bf.v $(ECO)/synth/onehunga_bf.v
	@env $(TOP_EQ_ENV) EQ_SOURCES="$$(scripts/rtl_files.py onehunga_bf $(ECO)/rtl --blackbox lane)" \
	  EQ_STAGES=$(ECO)/synth/stages EQ_NETLIST=$< EQ_DIR=$(ECO)/equiv/final \
	  scripts/timed.sh equiv_final $(ECO_LOGS) $(EQUIV_JOB)
	@touch $@

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

.PHONY: onehunga_bf-discard onehunga_bf-discard-rtl onehunga_bf-discard-synth \
  onehunga_bf-discard-cones onehunga_bf-discard-routed onehunga_bf-discard-eco onehunga_bf-discard-parasitics \
  onehunga_bf-discard-report onehunga_bf-discard-gds onehunga_bf-discard-equiv \
  onehunga_bf-discard-clean

onehunga_bf-discard-rtl:         $(ECO)/rtl/sources.txt
onehunga_bf-discard-synth:       $(ECO)/synth/onehunga_bf.v
onehunga_bf-discard-cones:       $(ECO)/cones/edits.tcl
onehunga_bf-discard-eco:         $(ECO)/final.odb
onehunga_bf-discard-routed:      $(ECO)/final_routed.odb
onehunga_bf-discard-parasitics:  $(ECO)/final/parasitics/slow.spef
onehunga_bf-discard-report:      $(ECO)/reports/final.metrics
onehunga_bf-discard-gds:         $(ECO)/final/onehunga_bf.gds
onehunga_bf-discard-equiv:       $(ECO)/equiv.final.pass

onehunga_bf-discard: onehunga_bf-discard-gds onehunga_bf-discard-parasitics onehunga_bf-discard-report

onehunga_bf-discard-clean:
	rm -rf $(ECO)

# ----------------------------------------------------------------------------
# Removed start cells in the frozen check's exceptions
# ----------------------------------------------------------------------------

# The ECO stage lists the start cells that it removed. The configuration's
# except list is written from it, and the check fails where the two differ.
ECO_REMOVED = $(ECO)/reports/final.removed_cells.txt

.PHONY: onehunga_bf-discard-except check-eco-except
onehunga_bf-discard-except: $(ECO)/final.odb
	python3 scripts/eco_except.py --removed $(ECO_REMOVED) --config signoff/onehunga_bf-discard.toml

check-eco-except:
	python3 scripts/eco_except.py --check --removed $(ECO_REMOVED) --config signoff/onehunga_bf-discard.toml

# ----------------------------------------------------------------------------
# Patched testbench
# ----------------------------------------------------------------------------

.PHONY: bench-discard
bench-discard: $(ECO)/rtl/sources.txt
	signoff run signoff/onehunga_bf-discard.toml --only lock,design,bench --out build/signoff/bench-discard

# ----------------------------------------------------------------------------
# Own checks on the ECO's top
# ----------------------------------------------------------------------------

# The checks read the ECO's top with the base's lane, and write the ECO's
# budget table beside their logs, so that the committed table stays the
# base's. Without a finished ECO layout none of them can run, and each is
# left as failed.
.PHONY: signoff-checks-eco
signoff-checks-eco:
	@if [ -f $(ECO)/final/onehunga_bf.gds ] && [ -f $(ECO)/final/parasitics/slow.spef ]; then \
	  $(MAKE) --no-print-directory signoff-checks CHECKS=$(ECO_CHECKS) TOP_FINAL=$(ECO)/final \
	    BUDGET_TABLE=$(ECO_CHECKS)/lane_budgets.rst; \
	else \
	  rm -rf $(ECO_CHECKS)/signoff && mkdir -p $(ECO_CHECKS)/signoff; \
	  for pair in $(SIGNOFF_CHECKS); do \
	    echo "no finished ECO layout in $(ECO)/final" > $(ECO_CHECKS)/signoff/$${pair%%:*}.log; \
	    echo 2 > $(ECO_CHECKS)/signoff/$${pair%%:*}.status; \
	  done; \
	  echo "signoff-checks-eco: no finished ECO layout in $(ECO)/final"; \
	fi
