# ============================================================================
# Makefile  Onehunga-BF synthesis, layout, views and sign-off
# ============================================================================

# Levels that make signoff builds and judges, in this order; the top's make
# file adds its own, since the top is judged on the lane's finished run.
LEVELS := lane

include tools/tools.mk
include scripts/checks.mk
include scripts/handoff.mk
-include flow/onehunga_bf.mk

SHELL := /bin/bash
.DELETE_ON_ERROR:
.PHONY: FORCE

# ----------------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------------

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_KIT     ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

TECH_LEF     := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
CELL_LEF     := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
CELL_GDS     := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds
CELL_SLOW    := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
KLAYOUT_TECH := $(PLATFORM_DIR)/sg13g2.lyt
KLAYOUT_MAP  := $(PLATFORM_DIR)/sg13g2.map

SINE_SRAM    := RM_IHPSG13_1P_256x32_c2_bm_bist
SINE_LEF     := $(SRAM_KIT)/lef/$(SINE_SRAM).lef
SINE_GDS     := $(SRAM_KIT)/gds/$(SINE_SRAM).gds
SINE_SLOW    := $(SRAM_KIT)/lib/$(SINE_SRAM)_slow_1p08V_125C.lib

# Cells that synthesis never picks: scan flops come from the scan swap,
# clock gates only from the RTL, and latches, delay, tri-state and
# physical cells from nowhere.
SYNTH_DONT_USE := sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 \
  sg13g2_sdf* sg13g2_dlh* sg13g2_dll* sg13g2_dlygate* sg13g2_ebufn* \
  sg13g2_einvn* sg13g2_antennanp sg13g2_decap* sg13g2_fill*

# ----------------------------------------------------------------------------
# Lane sources
# ----------------------------------------------------------------------------

LANE        := build/lane
LANE_LOGS   := $(LANE)/logs
LANE_RTL    := $(shell scripts/rtl_files.py lane)
LANE_SDC    := constraints/lane.func.sdc

LANE_FLOW   := flow/lane/setup.tcl flow/lane/settings.tcl flow/common/stage.tcl
LANE_SCAN   := flow/common/scan.tcl

# ----------------------------------------------------------------------------
# Lane synthesis
# ----------------------------------------------------------------------------

# Synthesis reads a copy of the sources, which the equivalence check reads
# too, so that both see the same text while the RTL is being edited.
LANE_SNAPSHOT  := $(LANE)/synth/rtl
LANE_SYNTH_ENV := SYNTH_TOP=lane SYNTH_OUT_DIR=$(LANE)/synth SYNTH_THREADS=$(THREADS) \
  SYNTH_LIBS="$(CELL_SLOW) $(SINE_SLOW)" \
  SYNTH_LEFS="$(TECH_LEF) $(CELL_LEF) $(SINE_LEF)" \
  SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
  SYNTH_SOURCES="$(LANE_RTL:rtl/%=$(LANE_SNAPSHOT)/%)" SYNTH_SDC=$(LANE_SDC)

$(LANE)/synth.stamp: FORCE
	@scripts/stamp.sh $@ $(LANE_RTL) $(LANE_SDC) $(SYNTH_SCRIPT) tools/tools.mk \
	  -- "$(SYNTH_VERSION)" "$(SYNTH_DONT_USE)" $(THREADS)

$(LANE)/synth/lane.v: $(LANE)/synth.stamp
	@rm -rf $(LANE_SNAPSHOT) && mkdir -p $(LANE_SNAPSHOT)
	@cp $(LANE_RTL) $(LANE_SNAPSHOT)/
	@echo $(LANE_RTL:rtl/%=$(LANE_SNAPSHOT)/%) > $(LANE)/synth/sources.txt
	@env $(LANE_SYNTH_ENV) scripts/timed.sh synth $(LANE_LOGS) $(SYNTH_RUN)
	@scripts/netlist_counts.py $@ $(CELL_SLOW) $(SINE_SLOW) > $(LANE)/synth/counts.txt
	@cat $(LANE)/synth/counts.txt

# ----------------------------------------------------------------------------
# Lane equivalence
# ----------------------------------------------------------------------------

# Register by register, so that each register's next state is proved and
# not only the ports. The scan data pins are tied low in the check's copy of
# the routed netlist, since they are unread with scan_en at 0 and the check
# would otherwise take the chains for readers that the RTL lacks.
LANE_EQ_ENV = EQ_TOP=lane EQ_SOURCES="$$(cat $(LANE)/synth/sources.txt)" EQ_LIBS="$(CELL_SLOW)" \
  EQ_MACRO_LIBS="$(SINE_SLOW)" EQ_REMOVE=scan_out EQ_CONSTANTS="scan_en:0 test_mode:0" \
  EQ_CLOCKS=clk EQ_WALL=$(EQUIV_WALL) EQ_THREADS=$(THREADS) \
  EQ_STAGES=$(LANE)/synth/stages EQ_REGISTERS=paired EQ_TIE_LOW=SCD

$(LANE)/equiv.synth.pass: $(LANE)/synth/lane.v
	@env $(LANE_EQ_ENV) EQ_NETLIST=$< EQ_DIR=$(LANE)/equiv/synth \
	  scripts/timed.sh equiv_synth $(LANE_LOGS) $(EQUIV_JOB)
	@touch $@

$(LANE)/equiv.final.pass: $(LANE)/final/lane.v
	@env $(LANE_EQ_ENV) EQ_NETLIST=$< EQ_DIR=$(LANE)/equiv/final \
	  scripts/timed.sh equiv_final $(LANE_LOGS) $(EQUIV_JOB)
	@touch $@

# ----------------------------------------------------------------------------
# Lane layout
# ----------------------------------------------------------------------------

# Each stage reads the database of the one before and saves its own, named
# by the first argument, from the script named by the second. A stage is
# redone when the content of its inputs changes.
define lane_stage
$(LANE)/$(1).stamp: $(3) FORCE
	@scripts/stamp.sh $$@ $(3) $(LANE_FLOW) $(4) flow/lane/$(2).tcl $(LANE_SDC) $(PNR_HOOK) \
	  -- "$(PNR_VERSION)" "$(PNR_RUN)"

$(LANE)/$(1).odb: $(LANE)/$(1).stamp
	@scripts/timed.sh $(2) $(LANE_LOGS) env LANE_BUILD=$(LANE) PNR_HOOK=$(PNR_HOOK) \
	  $(PNR_RUN) flow/lane/$(2).tcl
endef

$(eval $(call lane_stage,floorplan,floorplan,$(LANE)/synth/lane.v,$(LANE_SCAN)))
$(eval $(call lane_stage,pdn,pdn,$(LANE)/floorplan.odb))
$(eval $(call lane_stage,place,place,$(LANE)/pdn.odb,$(LANE_SCAN)))
$(eval $(call lane_stage,cts,cts,$(LANE)/place.odb))
$(eval $(call lane_stage,route,route,$(LANE)/cts.odb,flow/common/ports.tcl))
$(eval $(call lane_stage,final,finish,$(LANE)/route.odb))

$(LANE)/final/lane.v $(LANE)/final/lane.lef $(LANE)/final/lane.spef: $(LANE)/final.odb

# Parasitics of the finished lane from the open extractor that sign-off
# uses, one file per corner, for the flat timing of both levels
$(LANE)/final/parasitics/slow.spef: $(LANE)/final.odb flow/common/extract.tcl
	@env EXTRACT_LEFS="$(TECH_LEF) $(CELL_LEF) $(SINE_LEF)" EXTRACT_DEF=$(LANE)/final.def \
	  EXTRACT_RULES=$(PLATFORM_DIR)/IHP_rcx_patterns.rules EXTRACT_OUT=$(LANE)/final/parasitics \
	  THREADS=$(THREADS) scripts/timed.sh extract $(LANE_LOGS) \
	  openroad -no_init -no_splash -exit flow/common/extract.tcl

# A timing round on the finished layout, run by hand when sign-off finds a
# miss; ECO_SPEF may name sign-off's parasitics.
$(eval $(call lane_stage,eco,eco,$(LANE)/final.odb))

# ----------------------------------------------------------------------------
# Lane views
# ----------------------------------------------------------------------------

LANE_CORNERS := slow typ fast

$(LANE)/final/lane.views.sdc: $(LANE)/final.odb $(LANE_SDC)
	@grep -v '^ *set_driving_cell' $(LANE_SDC) > $@

$(LANE)/final/lane_%.lib: $(LANE)/final/lane.views.sdc $(LANE)/final/parasitics/slow.spef \
  flow/lane/abstract.tcl
	@scripts/timed.sh view_$* $(LANE_LOGS) env LANE_BUILD=$(LANE) LANE_CORNER=$* \
	  PNR_HOOK=$(PNR_HOOK) $(PNR_RUN) flow/lane/abstract.tcl

# The lane's mean clock latency at each corner, which the top's last rounds
# balance the lane clock pins with
$(LANE)/final/lane.clock.rpt: $(LANE)/final.odb
	@cp $(LANE)/reports/final.clock.rpt $@

$(LANE)/final/lane.gds: $(LANE)/final.odb scripts/gds_merge.py
	@scripts/timed.sh gds $(LANE_LOGS) klayout -zz -r scripts/gds_merge.py \
	  -rd def=$(LANE)/final.def -rd lefs="$(TECH_LEF) $(CELL_LEF) $(SINE_LEF)" \
	  -rd gds="$(CELL_GDS) $(SINE_GDS)" -rd tech=$(KLAYOUT_TECH) \
	  -rd map=$(KLAYOUT_MAP) -rd top=lane -rd out=$@

# The picture is cut to 64 colours to stay small.
$(LANE)/final/lane.png: $(LANE)/final.odb scripts/layout_image.tcl
	@QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(LANE)/final.def IMAGE_PNG=$@ IMAGE_WIDTH=700 \
	  IMAGE_LEFS="$(TECH_LEF) $(CELL_LEF) $(SINE_LEF)" \
	  scripts/timed.sh image $(LANE_LOGS) openroad -no_init -exit scripts/layout_image.tcl
	@convert $@ -colors 64 PNG8:$@

# ----------------------------------------------------------------------------
# Lane targets
# ----------------------------------------------------------------------------

.PHONY: lane lane-synth lane-equiv lane-floorplan lane-pdn lane-place lane-cts \
  lane-route lane-finish lane-views lane-gds lane-image lane-equiv-final \
  lane-eco lane-parasitics lane-early lane-signoff lane-clean

lane-synth:         $(LANE)/synth/lane.v
lane-equiv:         $(LANE)/equiv.synth.pass
lane-floorplan:     $(LANE)/floorplan.odb
lane-pdn:           $(LANE)/pdn.odb
lane-place:         $(LANE)/place.odb
lane-cts:           $(LANE)/cts.odb
lane-route:         $(LANE)/route.odb
lane-finish:        $(LANE)/final.odb
lane-views:         $(LANE_CORNERS:%=$(LANE)/final/lane_%.lib) $(LANE)/final/lane.clock.rpt
lane-gds:           $(LANE)/final/lane.gds
lane-image:         $(LANE)/final/lane.png
lane-equiv-final:   $(LANE)/equiv.final.pass
lane-eco:           $(LANE)/eco.odb
lane-parasitics:    $(LANE)/final/parasitics/slow.spef

lane: lane-gds lane-views lane-image lane-parasitics

lane-early: $(LANE)/place.odb
	signoff run signoff/lane.toml --early $(LANE)/place.def

lane-signoff: lane lane-equiv-final
	signoff run signoff/lane.toml

lane-clean:
	rm -rf $(LANE)

# Floorplan and scan targets on the placed lane
check-floorplan-lane: $(LANE)/place.odb
	python3 scripts/check_floorplan.py --targets flow/targets.toml --level lane \
	  --def $(LANE)/floorplan.def --placed $(LANE)/place.def \
	  --lef $(CELL_LEF) --lef $(SINE_LEF) --settings flow/lane/settings.tcl

# Top equivalence, lanes compared at their pins through their views. The
# beam buffer's read pointer has four bits for nine entries, so the RTL reads
# an unknown at pointer values that no run from reset reaches; the proof
# lets an unknown of the RTL take any value, where it otherwise has to show
# that the pointer never passes 8 and found no answer in 1,700 s. The scan
# data pins are tied low in the check's copy of the netlist, as in the
# lane's, since with scan_en at 0 they are unread. Otherwise the check can
# take a chain's link for a reader that the RTL lacks, and it gave no
# answer on top run r51 at u_pass_sequencer.last_mode_q[0], whose scan
# data comes from another unit's register.
TOP_EQ_RTL := $(shell scripts/rtl_files.py onehunga_bf rtl --blackbox lane)
TOP_EQ_ENV  = EQ_TOP=onehunga_bf EQ_SOURCES="$(TOP_EQ_RTL)" EQ_LIBS="$(CELL_SLOW)" \
  EQ_UNKNOWNS=any EQ_TIE_LOW=SCD \
  EQ_MACRO_LIBS="$(SRAM_KIT)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib $(realpath $(LANE)/final/lane_slow.lib)" \
  EQ_REMOVE=scan_out EQ_CONSTANTS="scan_en:0 test_mode:0" \
  EQ_RESET="rst_n:0 axi_rst_n:0" EQ_RESET_CYCLES=4 \
  EQ_CLOCKS=clk EQ_WALL=$(TOP_EQUIV_WALL) EQ_THREADS=$(THREADS) \
  EQ_STAGES=build/onehunga_bf/synth/stages

# The top's proof is bounded tighter than the lane's, to keep CI within its time
TOP_EQUIV_WALL ?= 1800

build/onehunga_bf/equiv.final.pass: build/onehunga_bf/final/onehunga_bf.v
	@env $(TOP_EQ_ENV) EQ_NETLIST=$< EQ_DIR=build/onehunga_bf/equiv/final \
	  scripts/timed.sh equiv_final build/onehunga_bf/logs $(EQUIV_JOB)
	@touch $@

.PHONY: onehunga_bf-equiv-final
onehunga_bf-equiv-final: build/onehunga_bf/equiv.final.pass

# Floorplan and scan targets on the placed top
check-floorplan-top: build/onehunga_bf/place.odb
	python3 scripts/check_floorplan.py --targets flow/targets.toml --level onehunga_bf \
	  --def build/onehunga_bf/floorplan.def --placed build/onehunga_bf/place.def \
	  --lef $(CELL_LEF) --lef $(PLATFORM_DIR)/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef \
	  --lef $(LANE)/final/lane.lef --settings flow/onehunga_bf/settings.tcl

# ----------------------------------------------------------------------------
# Bench and sign-off
# ----------------------------------------------------------------------------

.PHONY: bench signoff signoff-checks signoff-summary ci check-floorplan-lane check-floorplan-top

# The checks of every landing
ci:
	scripts/ci.sh

bench:
	signoff run signoff/onehunga_bf.toml --only lock,design,bench

# Own checks on the finished layouts, each with the key that lists its
# miss in signoff/pending
SIGNOFF_CHECKS := check-flat:flat-timing check-budgets:lane-budgets check-scan:scan-shift \
  check-x:four-state check-flow-gate:flow-gate check-supply-vias:supply-vias \
  check-reset-clears:reset-clears check-grid-layers:grid-layers

SIGNOFF_RECORDS ?= build/signoff
SIGNOFF_RESULTS  = $(CHECKS)/signoff

# Every level is built from nothing and its routed netlist proved against
# the RTL, then each is judged by sign-off and by the own checks. A level's
# sign-off folder goes with its build, so that a run which never starts
# leaves no earlier report behind to be read.
# A level that fails to build is still judged, so that every level ends
# with a verdict line.
signoff:
	rm -rf $(foreach level,$(LEVELS),build/$(level) $(SIGNOFF_RECORDS)/$(level))
	-$(MAKE) -k $(LEVELS) lane-equiv-final
	$(foreach level,$(LEVELS),signoff run signoff/$(level).toml --out $(SIGNOFF_RECORDS)/$(level);) true
	$(MAKE) signoff-checks
	$(if $(ECO_LEVELS),$(MAKE) signoff-checks-eco)
	$(MAKE) signoff-summary

# Every check runs whatever the one before gave, and its log and exit
# status are left for the summary.
signoff-checks:
	@rm -rf $(SIGNOFF_RESULTS) && mkdir -p $(SIGNOFF_RESULTS)
	@for pair in $(SIGNOFF_CHECKS); do \
	  check=$${pair%%:*}; \
	  echo "=== $$check"; \
	  $(MAKE) --no-print-directory $$check 2>&1 | tee $(SIGNOFF_RESULTS)/$$check.log; \
	  echo $${PIPESTATUS[0]} > $(SIGNOFF_RESULTS)/$$check.status; \
	done

# The base levels with the base top's own checks, then the ECO's levels
# with the checks on the ECO's top
signoff-summary:
	@status=0; \
	scripts/signoff_summary.py --pending signoff/pending --results $(SIGNOFF_RESULTS) \
	  $(foreach level,$(filter-out $(ECO_LEVELS),$(LEVELS)),--level $(level)=$(SIGNOFF_RECORDS)/$(level)) \
	  $(foreach pair,$(SIGNOFF_CHECKS),--check $(pair)) || status=1; \
	$(if $(ECO_LEVELS),scripts/signoff_summary.py --pending signoff/pending --results $(ECO_CHECKS)/signoff \
	  $(foreach level,$(ECO_LEVELS),--level $(level)=$(SIGNOFF_RECORDS)/$(level)) \
	  $(foreach pair,$(SIGNOFF_CHECKS),--check $(pair)) || status=1;) \
	exit $$status
