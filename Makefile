# ============================================================================
# Makefile
# Synthesis, floorplan and placement of every level
# ============================================================================

LEVEL        ?= sort_lane
LEVELS       := sort_lane level_bank obr_engine
PARTITIONS   := sort_lane level_bank
FLOW_ROOT    ?= build/flow
FLOW_DIR     := $(FLOW_ROOT)/$(LEVEL)
FLOW_THREADS ?= 4

# The final stage reads the routed database through a scripted repair of
# slew, setup and hold (ECO=0 skips it).
ECO          ?= 1
ROUTED_DB     = $(FLOW_DIR)/$(if $(filter 1,$(ECO)),5_2_eco,5_route).odb

export FLOW_THREADS
export TMPDIR := /tmp

YOSYS        := yosys -q -l
OPENROAD     := openroad -no_init -exit -log

# ----------------------------------------------------------------------------
# Sources of each level
# ----------------------------------------------------------------------------
RTL_sort_lane  := rtl/obr_pkg.sv $(wildcard rtl/common/*.sv) $(wildcard rtl/sort_lane/*.sv)
RTL_level_bank := rtl/obr_pkg.sv $(wildcard rtl/common/*.sv) $(wildcard rtl/level_bank/*.sv)
RTL_obr_engine := rtl/obr_pkg.sv $(wildcard rtl/common/*.sv) $(wildcard rtl/sort_lane/*.sv) \
                  $(wildcard rtl/level_bank/*.sv) $(wildcard rtl/top/*.sv)

# A level's route settings are read by the route stage only, so that a
# change to them restarts the flow there; its tree and ECO settings likewise.
CTS_SETTINGS   := $(wildcard flow/levels/$(LEVEL)/cts_settings.tcl)
ROUTE_SETTINGS := $(wildcard flow/levels/$(LEVEL)/route_settings.tcl)
ECO_SETTINGS   := $(wildcard flow/levels/$(LEVEL)/eco_settings.tcl)
SETTINGS       := flow/platform.tcl $(filter-out $(CTS_SETTINGS) $(ROUTE_SETTINGS) $(ECO_SETTINGS),$(wildcard flow/levels/$(LEVEL)/*.tcl))
SDC            := constraints/$(LEVEL).func.sdc constraints/$(LEVEL).shift.sdc
OPEN           := flow/open.tcl $(SETTINGS) $(SDC)

ifeq ($(LEVEL),obr_engine)
GDS_PARTS      := $(foreach p,$(PARTITIONS),$(FLOW_ROOT)/$(p)/6_final.gds)
VIEWS          := $(foreach p,$(PARTITIONS),$(FLOW_ROOT)/$(p)/$(p).lef \
                    $(foreach c,slow typical fast,$(FLOW_ROOT)/$(p)/$(p)_$(c).lib))
PDN            := flow/levels/obr_engine/pdn.tcl
else
VIEWS          :=
PDN            := flow/pdn_partition.tcl
GDS_PARTS      :=
endif

# ----------------------------------------------------------------------------
# Stage inputs, hashed into stamps
# ----------------------------------------------------------------------------
INPUTS_1_synth     := flow/synth.tcl flow/scan_flops.v flow/abc_speed.script flow/platform.tcl \
                      flow/levels/$(LEVEL)/config.tcl $(RTL_$(LEVEL))
INPUTS_2_floorplan := flow/floorplan.tcl $(PDN) $(OPEN) $(FLOW_DIR)/1_synth.v $(VIEWS)
INPUTS_3_1_gplace  := flow/global_place.tcl flow/spares.tcl $(OPEN) $(FLOW_DIR)/2_floorplan.odb $(VIEWS)
INPUTS_3_place     := flow/place.tcl flow/layout_image.py $(OPEN) $(FLOW_DIR)/3_1_gplace.odb $(VIEWS)
INPUTS_4_cts       := flow/backend.tcl flow/cts.tcl flow/clock_gates.tcl flow/partition_clocks.tcl flow/scan_stitch.tcl $(CTS_SETTINGS) $(OPEN) $(FLOW_DIR)/3_place.odb $(VIEWS)
INPUTS_5_1_groute  := flow/backend.tcl flow/groute.tcl flow/route_layers.tcl $(ROUTE_SETTINGS) $(OPEN) $(FLOW_DIR)/4_cts.odb $(VIEWS)
INPUTS_5_route     := flow/backend.tcl flow/route.tcl flow/route_layers.tcl $(ROUTE_SETTINGS) $(OPEN) $(FLOW_DIR)/5_1_groute.odb $(VIEWS)
INPUTS_5_2_eco     := flow/backend.tcl flow/eco.tcl flow/route_layers.tcl $(ROUTE_SETTINGS) $(ECO_SETTINGS) $(OPEN) $(FLOW_DIR)/5_route.odb $(VIEWS)
INPUTS_6_final     := flow/backend.tcl flow/final.tcl $(OPEN) $(ROUTED_DB) $(VIEWS)
INPUTS_gds         := flow/backend.tcl $(FLOW_DIR)/6_final.def $(GDS_PARTS)
INPUTS_abstract    := flow/abstract.tcl $(OPEN) $(FLOW_DIR)/6_final.odb

.PHONY: synth floorplan gplace place cts groute route eco final gds abstract partitions ci-flow ci-early model FORCE
.DELETE_ON_ERROR:
FORCE:

$(FLOW_DIR)/%.stamp: FORCE
	@flow/stamp.sh $@ $(INPUTS_$*)

$(FLOW_DIR)/2_floorplan.stamp: $(FLOW_DIR)/1_synth.v
$(FLOW_DIR)/3_1_gplace.stamp: $(FLOW_DIR)/2_floorplan.odb
$(FLOW_DIR)/3_place.stamp: $(FLOW_DIR)/3_1_gplace.odb
$(FLOW_DIR)/4_cts.stamp: $(FLOW_DIR)/3_place.odb
$(FLOW_DIR)/5_1_groute.stamp: $(FLOW_DIR)/4_cts.odb
$(FLOW_DIR)/5_route.stamp: $(FLOW_DIR)/5_1_groute.odb
$(FLOW_DIR)/5_2_eco.stamp: $(FLOW_DIR)/5_route.odb
$(FLOW_DIR)/6_final.stamp: $(ROUTED_DB)
$(FLOW_DIR)/gds.stamp: $(FLOW_DIR)/6_final.odb
$(FLOW_DIR)/abstract.stamp: $(FLOW_DIR)/6_final.odb

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
synth: $(FLOW_DIR)/1_synth.v
floorplan: $(FLOW_DIR)/2_floorplan.odb
gplace: $(FLOW_DIR)/3_1_gplace.odb
cts: $(FLOW_DIR)/4_cts.odb
groute: $(FLOW_DIR)/5_1_groute.odb
route: $(FLOW_DIR)/5_route.odb
eco: $(FLOW_DIR)/5_2_eco.odb
final: $(FLOW_DIR)/6_final.odb
gds: $(FLOW_DIR)/6_final.gds
abstract: $(FLOW_DIR)/$(LEVEL).lef

# A missed floorplan target fails the stage but keeps the database, so that
# the miss can be read on it. The target is held on the global placement.
place: $(FLOW_DIR)/3_place.odb
	$(MAKE) --no-print-directory check-floorplan LEVEL=$(LEVEL) FLOW_ROOT=$(FLOW_ROOT) \
	  CHECK_DB=$(FLOW_DIR)/3_1_gplace.odb

$(FLOW_DIR)/1_synth.v: $(FLOW_DIR)/1_synth.stamp
	LEVEL=$(LEVEL) OUT_DIR=$(FLOW_DIR) $(YOSYS) $(FLOW_DIR)/1_synth.log -c flow/synth.tcl \
	  || { tail -n 30 $(FLOW_DIR)/1_synth.log; exit 1; }
	cat $(FLOW_DIR)/synth_report.txt

# OpenROAD prints a script's own error on stdout only, so stdout is kept
# beside each log and shown when a stage fails.
openroad_stage = LEVEL=$(LEVEL) OUT_DIR=$(FLOW_DIR) $(3) $(OPENROAD) $(FLOW_DIR)/$(1).log $(2) \
  > $(FLOW_DIR)/$(1).out || { grep -v STA-1212 $(FLOW_DIR)/$(1).out | tail -n 30; exit 1; }

$(FLOW_DIR)/2_floorplan.odb: $(FLOW_DIR)/2_floorplan.stamp
	$(call openroad_stage,2_floorplan,flow/floorplan.tcl)
	$(call openroad_stage,2_constraints_shift,flow/constraints.tcl,MODE=shift)
	cat $(FLOW_DIR)/floorplan_report.txt

$(FLOW_DIR)/3_1_gplace.odb: $(FLOW_DIR)/3_1_gplace.stamp
	$(call openroad_stage,3_1_gplace,flow/global_place.tcl)
	cat $(FLOW_DIR)/gplace_timing.txt

$(FLOW_DIR)/3_place.odb: $(FLOW_DIR)/3_place.stamp
	$(call openroad_stage,3_place,flow/place.tcl)
	cat $(FLOW_DIR)/place_report.txt

$(FLOW_DIR)/4_cts.odb: $(FLOW_DIR)/4_cts.stamp
	$(call openroad_stage,4_cts,flow/cts.tcl)

$(FLOW_DIR)/5_1_groute.odb: $(FLOW_DIR)/5_1_groute.stamp
	$(call openroad_stage,5_1_groute,flow/groute.tcl)
	cat $(FLOW_DIR)/groute_report.txt

$(FLOW_DIR)/5_route.odb: $(FLOW_DIR)/5_route.stamp
	$(call openroad_stage,5_route,flow/route.tcl)

$(FLOW_DIR)/5_2_eco.odb: $(FLOW_DIR)/5_2_eco.stamp
	$(call openroad_stage,5_2_eco,flow/eco.tcl)
	cat $(FLOW_DIR)/eco_report.txt

$(FLOW_DIR)/6_final.odb: $(FLOW_DIR)/6_final.stamp
	$(call openroad_stage,6_final,flow/final.tcl,ROUTED_DB=$(ROUTED_DB))

# KLayout finds the LEFs from the DEF's folder, so the technology file is
# written there. The memories have no layout of their own.
LEF_FILES = $(shell LEVEL=$(LEVEL) FLOW_ROOT=$(FLOW_ROOT) tclsh flow/lef_files.tcl)
$(FLOW_DIR)/6_final.gds: $(FLOW_DIR)/gds.stamp
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  --output $(FLOW_DIR)/klayout.lyt --lef-files $(LEF_FILES) \
	  --reference-dir $(FLOW_DIR) > $(FLOW_DIR)/6_gds.log
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$(LEVEL) \
	  -rd in_def=$(FLOW_DIR)/6_final.def \
	  -rd in_files="$(wildcard $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_*_220121a.gds) $(GDS_PARTS)" \
	  -rd seal_file="" -rd out_file=$@ -rd tech_file=$(FLOW_DIR)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py >> $(FLOW_DIR)/6_gds.log 2>&1 \
	  || { tail -n 30 $(FLOW_DIR)/6_gds.log; rm -f $@; exit 1; }
	grep -i "error" $(FLOW_DIR)/6_gds.log && { rm -f $@; exit 1; } || true

# One session a corner, so that no view takes another corner's delays.
$(FLOW_DIR)/$(LEVEL).lef: $(FLOW_DIR)/abstract.stamp
	$(call openroad_stage,7_abstract_slow,flow/abstract.tcl,CORNER=slow)
	$(call openroad_stage,7_abstract_typical,flow/abstract.tcl,CORNER=typical)
	$(call openroad_stage,7_abstract_fast,flow/abstract.tcl,CORNER=fast)

# Picture of the final layout for the run records
.PHONY: picture
picture:
	test -f $(FLOW_DIR)/6_final.def
	klayout -zz -r flow/layout_image.py -rd def_file=$(FLOW_DIR)/6_final.def \
	  -rd png_file=$(FLOW_DIR)/6_final.png -rd width=1000 -rd height=1000 \
	  -rd lef_files="$(LEF_FILES)"

# Hand-off views of one level: GDS, LEF, Liberty of three corners, netlist,
# SPEF and the SDC of both modes as the timer read them.
HANDOFF_DIR ?= build/handoff/$(LEVEL)

.PHONY: handoff
handoff: $(FLOW_DIR)/6_final.gds $(FLOW_DIR)/$(LEVEL).lef
	mkdir -p $(HANDOFF_DIR)
	cp $(FLOW_DIR)/6_final.gds $(HANDOFF_DIR)/$(LEVEL).gds
	cp $(FLOW_DIR)/6_final.v $(HANDOFF_DIR)/$(LEVEL).v
	cp $(FLOW_DIR)/6_final.spef $(HANDOFF_DIR)/$(LEVEL).spef
	cp $(FLOW_DIR)/$(LEVEL).lef $(foreach c,slow typical fast,$(FLOW_DIR)/$(LEVEL)_$(c).lib) $(HANDOFF_DIR)/
	$(foreach m,func shift,cp $(FLOW_DIR)/6_final_$(m).sdc $(HANDOFF_DIR)/$(LEVEL).$(m).sdc;)

# Views from a partition's clock-tree database, which let the top start
# while the partition is routed: make early-views LEVEL=... VIEW_DIR=...
.PHONY: early-views
early-views:
	$(call openroad_stage,7_early_slow,flow/abstract.tcl,CORNER=slow VIEW_STAGE=4_cts VIEW_DIR=$(VIEW_DIR))
	$(call openroad_stage,7_early_typical,flow/abstract.tcl,CORNER=typical VIEW_STAGE=4_cts VIEW_DIR=$(VIEW_DIR))
	$(call openroad_stage,7_early_fast,flow/abstract.tcl,CORNER=fast VIEW_STAGE=4_cts VIEW_DIR=$(VIEW_DIR))

# The top builds its partitions first, unless BUILD_PARTITIONS=0 names views
# that are already in place under FLOW_ROOT.
BUILD_PARTITIONS ?= 1

partitions:
	test "$(BUILD_PARTITIONS)" = 0 || for partition in $(PARTITIONS); do \
	  $(MAKE) --no-print-directory abstract gds LEVEL=$$partition FLOW_ROOT=$(FLOW_ROOT) || exit 1; \
	done

ifeq ($(LEVEL),obr_engine)
$(FLOW_DIR)/2_floorplan.stamp $(FLOW_DIR)/3_1_gplace.stamp $(FLOW_DIR)/3_place.stamp: partitions
endif

# ----------------------------------------------------------------------------
# Floorplan and scan targets
# ----------------------------------------------------------------------------
CHECK_DB   ?= $(FLOW_DIR)/3_place.odb
CHECK_OVERRIDE ?=

.PHONY: check-floorplan
check-floorplan:
	LEVEL=$(LEVEL) CHECK_DB=$(CHECK_DB) CHECK_OVERRIDE="$(CHECK_OVERRIDE)" $(OPENROAD) $(FLOW_DIR)/check_floorplan.log \
	  scripts/check_floorplan.tcl

# ----------------------------------------------------------------------------
# Project checks
# ----------------------------------------------------------------------------
LAYOUT_DB ?= $(FLOW_DIR)/6_final.odb

# The top shifts through the partitions' own final netlists.
SHIFT_LEVELS := $(if $(filter obr_engine,$(LEVEL)),$(LEVELS),$(LEVEL))

.PHONY: scan-shift reset-xcheck layout-figures rebuild-rate flat-timing clock-report bump-sources
flat-timing:
	FLAT_ROOT=$(FLOW_ROOT) FLAT_JOBS=$(FLOW_THREADS) scripts/flat_timing.sh timing

clock-report:
	FLAT_ROOT=$(FLOW_ROOT) FLAT_JOBS=$(FLOW_THREADS) scripts/flat_timing.sh clocks

scan-shift:
	$(PYTHON_EXE) scripts/scan_shift.py $(LEVEL) --work build/scan/$(LEVEL)/shift \
	  $(foreach level,$(SHIFT_LEVELS),--netlist $(level)=$(FLOW_ROOT)/$(level)/6_final.v \
	    --chains $(level)=$(FLOW_ROOT)/$(level)/scan_chains.txt)

reset-xcheck:
	scripts/reset_xcheck

layout-figures:
	mkdir -p build/checks/layout
	LEVEL=$(LEVEL) OUT_DIR=$(FLOW_DIR) LAYOUT_DB=$(LAYOUT_DB) $(OPENROAD) \
	  build/checks/layout/$(LEVEL).log scripts/layout_figures.tcl

rebuild-rate:
	scripts/rebuild_rate

# Feed points of the top's IR analysis under its bump pads, from its grid
bump-sources:
	mkdir -p build/checks
	BUMP_DB=$(FLOW_ROOT)/obr_engine/2_floorplan.odb BUMP_OUT=signoff/obr_engine.power.toml \
	  $(OPENROAD) build/checks/bump_sources.log scripts/bump_sources.tcl

# ----------------------------------------------------------------------------
# Full build and sign-off
# ----------------------------------------------------------------------------
# Every level to GDS, then sign-off of each and the project's own checks.
# A failed check does not stop the others, and the target fails at the end.
SIGNOFF_THREADS ?= 8

.PHONY: signoff
signoff:
	$(MAKE) --no-print-directory partitions FLOW_ROOT=$(FLOW_ROOT)
	$(foreach level,$(LEVELS),$(MAKE) --no-print-directory handoff LEVEL=$(level) FLOW_ROOT=$(FLOW_ROOT) &&) true
	failed=""; \
	$(foreach level,$(LEVELS),signoff run signoff/$(level).toml -j $(SIGNOFF_THREADS) || failed="$$failed $(level)"; ) \
	$(foreach level,$(LEVELS),$(MAKE) --no-print-directory scan-shift layout-figures LEVEL=$(level) || failed="$$failed checks-$(level)"; ) \
	$(MAKE) --no-print-directory flat-timing clock-report reset-xcheck rebuild-rate || failed="$$failed checks"; \
	test -z "$$failed" || { echo "sign-off or checks failed on:$$failed"; exit 1; }

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
ci-flow:
	$(MAKE) --no-print-directory gplace LEVEL=sort_lane FLOW_ROOT=$(FLOW_ROOT)
	$(MAKE) --no-print-directory check-floorplan LEVEL=sort_lane FLOW_ROOT=$(FLOW_ROOT) \
	  CHECK_DB=$(FLOW_ROOT)/sort_lane/3_1_gplace.odb

# The lane is judged on its globally placed database, which ci-flow has
# already built, and the bank and the top on their netlists. Every level
# runs, and the target fails at the end if any of them failed.
EARLY_sort_lane  := $(FLOW_ROOT)/sort_lane/3_1_gplace.odb
EARLY_level_bank := $(FLOW_ROOT)/level_bank/1_synth.v
EARLY_obr_engine := $(FLOW_ROOT)/obr_engine/1_synth.v

ci-early:
	$(MAKE) --no-print-directory gplace LEVEL=sort_lane FLOW_ROOT=$(FLOW_ROOT)
	$(MAKE) --no-print-directory synth LEVEL=level_bank FLOW_ROOT=$(FLOW_ROOT)
	$(MAKE) --no-print-directory synth LEVEL=obr_engine FLOW_ROOT=$(FLOW_ROOT)
	failed=""; \
	$(foreach level,$(LEVELS),signoff run signoff/$(level).toml --early $(EARLY_$(level)) \
	  --out $(FLOW_ROOT)/early/$(level) -j $(FLOW_THREADS) || failed="$$failed $(level)"; ) \
	test -z "$$failed" || { echo "early checks failed on:$$failed"; exit 1; }

# ----------------------------------------------------------------------------
# Protocol models
# ----------------------------------------------------------------------------
model:
	$(MAKE) -C formal model
