# Futtsu-FRC sampler build

SHELL := bash
.SHELLFLAGS := -e -o pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := place

NUM_THREADS ?= 4
BUILD ?= build
PYTHON ?= python3
OPENROAD ?= openroad
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
TOP := frc_sampler

FLOW_BUILD := $(BUILD)/flow

# Tool commands and the synthesis and equivalence recipes. Equivalence proves the placed netlist.
EQUIV_NETLIST := $(FLOW_BUILD)/placed.v
TOOLS_MK ?= tools/tools.mk
include $(TOOLS_MK)
LAYOUT_RUN ?= $(PNR_EXE) -exit

# Constraints for the layout steps and for placed timing in func
FLOW_SDC ?= constraints/frc_sampler.func.sdc
FUNC_SDC ?= constraints/frc_sampler.func.sdc

LOG_DIR := $(FLOW_BUILD)/logs
export FLOW_DIR := flow
export FLOW_BUILD PLATFORM_DIR NUM_THREADS
export NETLIST := $(SYNTH_NETLIST)
export SDC := $(FLOW_SDC)
export FUNC_SDC

.PHONY: synth floorplan place timing picture check-floorplan early equiv docs clean-flow FORCE

# Kit views that the floorplan script and the check read
LEF_FILES := $(addprefix $(PLATFORM_DIR)/lef/,asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef \
	asap7sc7p5t_28_SL_1x_220121a.lef fakeram7_256x256.lef fakeram7_64x256.lef)
TRACKS := $(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Flow sources by stage
COMMON := flow/load.tcl flow/settings/common.tcl
FLOORPLAN_SOURCES := flow/floorplan.py flow/floorplan.tcl flow/pdn.tcl flow/scan_swap.tcl \
	flow/settings/floorplan.tcl flow/settings/pdn.tcl flow/settings/scan.tcl $(COMMON)
PLACE_SOURCES := flow/place.tcl flow/settings/place.tcl $(COMMON)
STITCH_SOURCES := flow/stitch.tcl flow/scan_stitch.tcl flow/settings/place.tcl flow/settings/scan.tcl $(COMMON)
TIMING_SOURCES := flow/timing.tcl flow/settings/timing.tcl $(COMMON)

# Rewrite a stage's stamp only when its inputs' content or the commands change, so that
# dates alone never rerun a stage
define stamp
	@mkdir -p $(@D) $(LOG_DIR)
	@{ echo '$(LAYOUT_RUN) $(PLATFORM_DIR)'; sha256sum /dev/null $(filter-out FORCE,$^); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "make: $(notdir $(basename $@)) inputs changed"; fi
endef

# Run one stage in the layout tool, keep its log, and show its progress
define layout_stage
	@echo "make: $(1) stage, log in $(LOG_DIR)/$(1).log"
	@$(LAYOUT_RUN) flow/$(1).tcl 2>&1 | tee $(LOG_DIR)/$(1).log | { grep --line-buffered -E '^(flow:|Error|\[ERROR)' || true; }
endef

# Synthesis
$(FLOW_BUILD)/synth.stamp: $(SYNTH_INPUTS) $(TOOLS_MK) FORCE
	$(stamp)

$(SYNTH_NETLIST): $(FLOW_BUILD)/synth.stamp
	$(SYNTH_COMMAND)

synth: $(SYNTH_NETLIST)

# Floorplan: outline, macros, pins, taps, grid and scan flops
$(FLOW_BUILD)/floorplan.stamp: $(SYNTH_NETLIST) $(FLOW_SDC) $(FLOORPLAN_SOURCES) FORCE
	$(stamp)

$(FLOW_BUILD)/floorplan.odb $(FLOW_BUILD)/floorplan.def &: $(FLOW_BUILD)/floorplan.stamp
	$(PYTHON) flow/floorplan.py --netlist $(SYNTH_NETLIST) --top $(TOP) --lef $(LEF_FILES) --tracks $(TRACKS) \
		--settings flow/settings/floorplan.tcl flow/settings/scan.tcl \
		--tcl $(FLOW_BUILD)/floorplan_plan.tcl --json $(FLOW_BUILD)/floorplan.json
	$(call layout_stage,floorplan)

# Global placement, timing driven
$(FLOW_BUILD)/place.stamp: $(FLOW_BUILD)/floorplan.odb $(FLOW_SDC) $(PLACE_SOURCES) FORCE
	$(stamp)

$(FLOW_BUILD)/place.odb: $(FLOW_BUILD)/place.stamp
	$(call layout_stage,place)

# Scan chains stitched by location, repair and legal placement
$(FLOW_BUILD)/stitch.stamp: $(FLOW_BUILD)/place.odb $(FLOW_SDC) $(STITCH_SOURCES) FORCE
	$(stamp)

$(FLOW_BUILD)/placed.odb $(FLOW_BUILD)/placed.def $(FLOW_BUILD)/placed.v &: $(FLOW_BUILD)/stitch.stamp
	$(call layout_stage,stitch)

# Placed timing at the slow corner in func
$(FLOW_BUILD)/timing.stamp: $(FLOW_BUILD)/placed.odb $(FUNC_SDC) $(TIMING_SOURCES) FORCE
	$(stamp)

$(FLOW_BUILD)/reports/placed_timing.txt: $(FLOW_BUILD)/timing.stamp
	$(call layout_stage,timing)
	@cat $@

floorplan: $(FLOW_BUILD)/floorplan.odb
place: $(FLOW_BUILD)/reports/placed_timing.txt
timing: $(FLOW_BUILD)/reports/placed_timing.txt

# Picture of the placed layout
$(FLOW_BUILD)/placed.png: $(FLOW_BUILD)/placed.def flow/picture.tcl flow/settings/common.tcl
	PICTURE_DEF=$< PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit flow/picture.tcl > $(LOG_DIR)/picture.log 2>&1
	@echo "make: picture in $@"

picture: $(FLOW_BUILD)/placed.png

# Floorplan and scan targets on the placed design and the flow's settings
check-floorplan: $(FLOW_BUILD)/floorplan.def $(FLOW_BUILD)/placed.def
	$(PYTHON) scripts/check_floorplan.py --floorplan $(FLOW_BUILD)/floorplan.def --placed $(FLOW_BUILD)/placed.def \
		--lef $(LEF_FILES) --settings flow/settings

# Constraints and taps of the placed design before routing
early: $(FLOW_BUILD)/placed.def
	signoff run signoff/$(TOP).toml --early $(FLOW_BUILD)/placed.def --out $(BUILD)/signoff_early

# Equivalence of the placed netlist with the RTL
equiv: $(EQUIV_NETLIST)
	$(EQUIV_COMMAND)

# Documents, rendered with warnings as errors
docs:
	@mkdir -p $(BUILD)/doc
	@test -n "$(wildcard doc/*.rst)" || { echo "make: no documents in doc/"; exit 1; }
	@for file in doc/*.rst; do \
		echo "make: rendering $$file"; \
		$(PYTHON) -m docutils --halt=warning $$file $(BUILD)/doc/$$(basename $$file .rst).html; \
	done

clean-flow:
	rm -rf $(LOG_DIR) $(FLOW_BUILD)/reports $(addprefix $(FLOW_BUILD)/,*.stamp *.odb *.def *.v *.png floorplan.json floorplan_plan.tcl)
