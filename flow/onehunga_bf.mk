# ============================================================================
# onehunga_bf.mk  Top-level synthesis, layout and hand-off targets
# ============================================================================

LEVELS += onehunga_bf

TOP         := build/onehunga_bf
TOP_LOGS    := $(TOP)/logs
TOP_SRAM    := RM_IHPSG13_1P_256x64_c2_bm_bist

# The top and its SRAM, from the kit; the lane as the lane flow hands it over
TOP_PLATFORM  = $(FLOW_HOME)/platforms/ihp-sg13g2
TOP_SRAM_KIT  = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
TOP_TECH_LEF  = $(TOP_PLATFORM)/lef/sg13g2_tech.lef
TOP_CELL_LEF  = $(TOP_PLATFORM)/lef/sg13g2_stdcell.lef
TOP_CELL_GDS  = $(TOP_PLATFORM)/gds/sg13g2_stdcell.gds
TOP_CELL_SLOW = $(TOP_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
TOP_SRAM_LEF  = $(TOP_SRAM_KIT)/lef/$(TOP_SRAM).lef
TOP_SRAM_GDS  = $(TOP_SRAM_KIT)/gds/$(TOP_SRAM).gds
TOP_SRAM_SLOW = $(TOP_SRAM_KIT)/lib/$(TOP_SRAM)_slow_1p08V_125C.lib

LANE_VIEWS  ?= build/lane/final
LANE_LEF    ?= $(LANE_VIEWS)/lane.lef
LANE_GDS    ?= $(LANE_VIEWS)/lane.gds
LANE_LIBS   := $(LANE_VIEWS)/lane_slow.lib $(LANE_VIEWS)/lane_fast.lib $(LANE_VIEWS)/lane_typ.lib \
  $(LANE_VIEWS)/lane.clock.rpt

# ----------------------------------------------------------------------------
# Top sources
# ----------------------------------------------------------------------------

# The lane is a hardened block here: its top module is left out, and
# synthesis takes the cell from its Liberty view. The lane's units are read
# but not built, since nothing else instantiates them.
TOP_RTL     := rtl/onehunga_pkg.sv \
  $(filter-out rtl/onehunga_pkg.sv rtl/lane.sv,$(wildcard rtl/*.sv))
TOP_SDC     := constraints/onehunga_bf.func.sdc constraints/onehunga_bf.shift.sdc

TOP_FLOW    := flow/onehunga_bf/setup.tcl flow/onehunga_bf/settings.tcl \
  flow/onehunga_bf/channels.tcl flow/common/stage.tcl $(TOP_SDC)
TOP_SCAN    := flow/common/scan.tcl

# ----------------------------------------------------------------------------
# Top synthesis
# ----------------------------------------------------------------------------

TOP_SYNTH_ENV = SYNTH_TOP=onehunga_bf SYNTH_OUT_DIR=$(TOP)/synth SYNTH_THREADS=$(THREADS) \
  SYNTH_LIBS="$(TOP_CELL_SLOW) $(TOP_SRAM_SLOW) $(LANE_VIEWS)/lane_slow.lib" \
  SYNTH_LEFS="$(TOP_TECH_LEF) $(TOP_CELL_LEF) $(TOP_SRAM_LEF) $(LANE_LEF)" \
  SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
  SYNTH_SOURCES="$(TOP_RTL)" SYNTH_SDC=constraints/onehunga_bf.func.sdc

$(TOP)/synth.stamp: FORCE
	@scripts/stamp.sh $@ $(TOP_RTL) $(TOP_SDC) $(SYNTH_SCRIPT) tools/tools.mk \
	  $(LANE_LEF) $(LANE_VIEWS)/lane_slow.lib -- "$(SYNTH_VERSION)" "$(SYNTH_DONT_USE)" $(THREADS)

$(TOP)/synth/onehunga_bf.v: $(TOP)/synth.stamp
	@mkdir -p $(TOP)/synth
	@env $(TOP_SYNTH_ENV) scripts/timed.sh synth $(TOP_LOGS) $(SYNTH_RUN)
	@scripts/netlist_counts.py $@ $(TOP_CELL_SLOW) $(TOP_SRAM_SLOW) $(LANE_VIEWS)/lane_slow.lib \
	  > $(TOP)/synth/counts.txt
	@cat $(TOP)/synth/counts.txt

# ----------------------------------------------------------------------------
# Top layout
# ----------------------------------------------------------------------------

# Each stage reads the database of the one before and saves its own, named
# by the first argument, from the script named by the second. A stage is
# redone when the content of its inputs changes, the lane's views included.
define top_stage
$(TOP)/$(1).stamp: $(3) FORCE
	@scripts/stamp.sh $$@ $(3) $(TOP_FLOW) $(4) flow/onehunga_bf/$(2).tcl $(PNR_HOOK) \
	  $(LANE_LEF) $(LANE_LIBS) -- "$(PNR_VERSION)" $(THREADS) $(5)

$(TOP)/$(1).odb: $(TOP)/$(1).stamp
	@scripts/timed.sh $(1) $(TOP_LOGS) env TOP_BUILD=$(TOP) LANE_VIEWS=$(LANE_VIEWS) \
	  LANE_LEF=$(LANE_LEF) PNR_HOOK=$(PNR_HOOK) $(5) $(PNR_RUN) flow/onehunga_bf/$(2).tcl
endef

# Parasitics of a routed stage's DEF, one file per corner, written by the
# open extractor that sign-off uses
TOP_EXTRACT_LEFS = $(TOP_TECH_LEF) $(TOP_CELL_LEF) $(TOP_SRAM_LEF) $(LANE_LEF)

define top_extract
$(2)/slow.spef: $(TOP)/$(1).odb flow/common/extract.tcl
	@env EXTRACT_LEFS="$(TOP_EXTRACT_LEFS)" EXTRACT_DEF=$(TOP)/$(1).def \
	  EXTRACT_RULES=$(TOP_PLATFORM)/IHP_rcx_patterns.rules EXTRACT_OUT=$(2) THREADS=$(THREADS) \
	  scripts/timed.sh extract_$(1) $(TOP_LOGS) openroad -no_init -no_splash -exit flow/common/extract.tcl
endef

$(eval $(call top_stage,floorplan,floorplan,$(TOP)/synth/onehunga_bf.v,$(TOP_SCAN) flow/onehunga_bf/pdn.tcl))
$(eval $(call top_stage,place,place,$(TOP)/floorplan.odb,$(TOP_SCAN) flow/common/reset_tree.tcl))
$(eval $(call top_stage,cts,cts,$(TOP)/place.odb))
$(eval $(call top_stage,route,route,$(TOP)/cts.odb,flow/onehunga_bf/pdn.tcl))
$(eval $(call top_stage,fill,finish,$(TOP)/route.odb))

# Four rounds of repair on the extracted files, each on the extraction of
# the one before; the last writes the hand-off views. A round whose input
# meets timing passes it on. The first two may move clock gates and
# leaves (clock_gate_rounds), the third repairs in function on the
# extraction of those moves (top r61: a leaf moved in eco2 clocked
# u_pass_sequencer.u_coefficients.carry_q 0.4 ns earlier, and the shift
# round after it left -0.192 ns), and the last repairs in the scan shift
# mode, whose input hold is the narrower.
$(eval $(call top_extract,fill,$(TOP)/parasitics/fill))
$(eval $(call top_stage,eco1,eco,$(TOP)/fill.odb $(TOP)/parasitics/fill/slow.spef,flow/common/ports.tcl flow/onehunga_bf/sizing.tcl,ECO_INPUT=fill ECO_OUTPUT=eco1 ECO_PARASITICS=$(TOP)/parasitics/fill))
$(eval $(call top_extract,eco1,$(TOP)/parasitics/eco1))
$(eval $(call top_stage,eco2,eco,$(TOP)/eco1.odb $(TOP)/parasitics/eco1/slow.spef,flow/common/ports.tcl flow/onehunga_bf/sizing.tcl,ECO_INPUT=eco1 ECO_OUTPUT=eco2 ECO_PARASITICS=$(TOP)/parasitics/eco1))
$(eval $(call top_extract,eco2,$(TOP)/parasitics/eco2))
$(eval $(call top_stage,eco3,eco,$(TOP)/eco2.odb $(TOP)/parasitics/eco2/slow.spef,flow/common/ports.tcl flow/onehunga_bf/sizing.tcl,ECO_INPUT=eco2 ECO_OUTPUT=eco3 ECO_PARASITICS=$(TOP)/parasitics/eco2))
$(eval $(call top_extract,eco3,$(TOP)/parasitics/eco3))
$(eval $(call top_stage,final,eco,$(TOP)/eco3.odb $(TOP)/parasitics/eco3/slow.spef,flow/common/ports.tcl flow/onehunga_bf/sizing.tcl,ECO_INPUT=eco3 ECO_OUTPUT=final ECO_PARASITICS=$(TOP)/parasitics/eco3 ECO_MODE=shift))
$(eval $(call top_extract,final,$(TOP)/final/parasitics))

$(TOP)/final/onehunga_bf.def $(TOP)/final/onehunga_bf.v: $(TOP)/final.odb

# Reports, power and drop of the finished layout on its extraction
$(TOP)/reports/final.metrics: $(TOP)/final/parasitics/slow.spef flow/onehunga_bf/report.tcl
	@scripts/timed.sh report $(TOP_LOGS) env TOP_BUILD=$(TOP) LANE_VIEWS=$(LANE_VIEWS) \
	  LANE_LEF=$(LANE_LEF) LANE_REPORTS=$(LANE)/reports PNR_HOOK=$(PNR_HOOK) $(PNR_RUN) flow/onehunga_bf/report.tcl

# Shift mode, timed on the finished layout in a session of its own
$(TOP)/reports/shift.metrics: $(TOP)/final/parasitics/slow.spef flow/onehunga_bf/shift.tcl
	@scripts/timed.sh shift $(TOP_LOGS) env TOP_BUILD=$(TOP) LANE_VIEWS=$(LANE_VIEWS) \
	  LANE_LEF=$(LANE_LEF) PNR_HOOK=$(PNR_HOOK) $(PNR_RUN) flow/onehunga_bf/shift.tcl

# ----------------------------------------------------------------------------
# Top GDS and picture
# ----------------------------------------------------------------------------

$(TOP)/final/onehunga_bf.gds: $(TOP)/final.odb $(LANE_GDS) scripts/gds_merge.py
	@scripts/timed.sh gds $(TOP_LOGS) klayout -zz -r scripts/gds_merge.py \
	  -rd def=$(TOP)/final/onehunga_bf.def \
	  -rd lefs="$(TOP_TECH_LEF) $(TOP_CELL_LEF) $(TOP_SRAM_LEF) $(abspath $(LANE_LEF))" \
	  -rd gds="$(TOP_CELL_GDS) $(TOP_SRAM_GDS) $(abspath $(LANE_GDS))" \
	  -rd tech=$(TOP_PLATFORM)/sg13g2.lyt -rd map=$(TOP_PLATFORM)/sg13g2.map \
	  -rd top=onehunga_bf -rd out=$@

$(TOP)/final/onehunga_bf.png: $(TOP)/final.odb scripts/layout_image.tcl
	@QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(TOP)/final/onehunga_bf.def IMAGE_PNG=$@ IMAGE_WIDTH=600 \
	  IMAGE_LEFS="$(TOP_TECH_LEF) $(TOP_CELL_LEF) $(TOP_SRAM_LEF) $(LANE_LEF)" \
	  scripts/timed.sh image $(TOP_LOGS) openroad -no_init -exit scripts/layout_image.tcl

# A smaller picture of the merged GDS, lanes and SRAMs as frames, cut to
# 16 colours; runs/onehunga_bf-layout.png is a copy of it.
$(TOP)/final/onehunga_bf.frames.png: $(TOP)/final/onehunga_bf.gds scripts/layout_picture.py
	@scripts/timed.sh picture $(TOP_LOGS) $(PYTHON_EXE) scripts/layout_picture.py $< $@ 420
	@convert $@ -colors 16 PNG8:$@

# ----------------------------------------------------------------------------
# Top targets
# ----------------------------------------------------------------------------

.PHONY: onehunga_bf onehunga_bf-synth onehunga_bf-floorplan onehunga_bf-place \
  onehunga_bf-cts onehunga_bf-route onehunga_bf-finish onehunga_bf-gds \
  onehunga_bf-image onehunga_bf-picture onehunga_bf-eco onehunga_bf-report onehunga_bf-shift onehunga_bf-early onehunga_bf-signoff onehunga_bf-clean

onehunga_bf-synth:     $(TOP)/synth/onehunga_bf.v
onehunga_bf-floorplan: $(TOP)/floorplan.odb
onehunga_bf-place:     $(TOP)/place.odb
onehunga_bf-cts:       $(TOP)/cts.odb
onehunga_bf-route:     $(TOP)/route.odb
onehunga_bf-finish:    $(TOP)/fill.odb
onehunga_bf-gds:       $(TOP)/final/onehunga_bf.gds
onehunga_bf-image:     $(TOP)/final/onehunga_bf.png
onehunga_bf-picture:   $(TOP)/final/onehunga_bf.frames.png
onehunga_bf-eco:       $(TOP)/final.odb
onehunga_bf-report:    $(TOP)/reports/final.metrics
onehunga_bf-shift:     $(TOP)/reports/shift.metrics

onehunga_bf: onehunga_bf-gds onehunga_bf-image onehunga_bf-report onehunga_bf-shift

onehunga_bf-early: $(TOP)/place.odb
	signoff run signoff/onehunga_bf.toml --early $(TOP)/place.def

onehunga_bf-signoff: onehunga_bf
	signoff run signoff/onehunga_bf.toml

onehunga_bf-clean:
	rm -rf $(TOP)

# ----------------------------------------------------------------------------
# Clock tree ahead of routing
# ----------------------------------------------------------------------------

# Clock gates whose registers stand on both sides of an SRAM row, placed and
# after the tree, and the flat clock arrival across both levels at the tree
# and at global route on the stages' estimated parasitics. The estimates
# leave nets without wires unannotated, and against them the timer also
# reports the lane's looped net as loads without resistors, which these
# judgements of the tree read past.
TREE_CHECKS := $(TOP)/tree
TREE_QUIET  := $(PNR_QUIET_WARNINGS) STA-3366 STA-3192

.PHONY: onehunga_bf-tree

onehunga_bf-tree:
	@mkdir -p $(TREE_CHECKS)
	@for stage in place cts; do \
	  SPANS_DB=$(TOP)/$$stage.odb SPANS_REPORT=$(TREE_CHECKS)/$$stage.spans.rpt \
	    $(PNR_RUN) scripts/gate_spans.tcl > $(TREE_CHECKS)/$$stage.spans.log 2>&1 || exit 1; \
	  tail -n 1 $(TREE_CHECKS)/$$stage.spans.log; \
	done
	@for stage in cts grt; do \
	  env FLAT_MODE=func FLAT_OUT=$(TREE_CHECKS)/$$stage LANE_FINAL=$(LANE_FINAL) \
	    FLAT_TOP_NETLIST=$(TOP)/$$stage/onehunga_bf.v \
	    FLAT_TOP_SPEF=$(TOP)/$$stage/estimated_slow.spef FLAT_TOP_SPEF_FAST=$(TOP)/$$stage/estimated_fast.spef \
	    FLAT_INSERTION_LIMIT=$(FLAT_INSERTION_LIMIT) FLAT_SKEW_LIMIT=$(FLAT_SKEW_LIMIT) \
	    FLAT_QUIET_WARNINGS="$(TREE_QUIET)" timeout $(CHECK_TIMEOUT) $(PNR_RUN) scripts/flat_timing.tcl \
	    > $(TREE_CHECKS)/$$stage.log 2>&1; \
	  grep -q '^clock arrival' $(TREE_CHECKS)/$$stage/func.summary || { tail -n 3 $(TREE_CHECKS)/$$stage/func.summary; exit 1; }; \
	  echo "$$stage:"; sed -n '/^clock arrival/,/^$$/p' $(TREE_CHECKS)/$$stage/func.summary | grep -E 'skew|top |u_lane0'; \
	done
