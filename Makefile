# Futtsu-FRC sampler build

SHELL := bash
.SHELLFLAGS := -e -o pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := place

NUM_THREADS ?= 4
LONG_THREADS ?= 8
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
SHIFT_SDC ?= constraints/frc_sampler.shift.sdc

LOG_DIR := $(FLOW_BUILD)/logs
export FLOW_DIR := flow
export FLOW_BUILD PLATFORM_DIR NUM_THREADS
export NETLIST := $(SYNTH_NETLIST)
export SDC := $(FLOW_SDC)
export FUNC_SDC SHIFT_SDC

.PHONY: synth floorplan place timing cts route eco gds layout signoff-slack picture check-floorplan early equiv docs \
	clean-flow checks check-fourstate check-fourstate-netlist check-scan check-slvt check-clock-tree check-macro-power \
	check-selftest gated-share idle-power FORCE

# Kit views that the floorplan script and the check read
LEF_FILES := $(addprefix $(PLATFORM_DIR)/lef/,asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef \
	asap7sc7p5t_28_SL_1x_220121a.lef fakeram7_256x256.lef fakeram7_64x256.lef)
TRACKS := $(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Flow sources by stage
LAYOUT_HOOKS ?= tools/hooks/layout.tcl
export LAYOUT_HOOKS
COMMON := flow/load.tcl flow/settings/common.tcl $(LAYOUT_HOOKS)
FLOORPLAN_SOURCES := flow/floorplan.py flow/floorplan.tcl flow/pdn.tcl flow/scan_swap.tcl \
	flow/settings/floorplan.tcl flow/settings/pdn.tcl flow/settings/scan.tcl $(COMMON)
PLACE_SOURCES := flow/place.tcl flow/settings/place.tcl $(COMMON)
STITCH_SOURCES := flow/stitch.tcl flow/scan_stitch.tcl flow/settings/place.tcl flow/settings/scan.tcl $(COMMON)
TIMING_SOURCES := flow/timing.tcl flow/settings/timing.tcl $(COMMON)
CTS_SOURCES := flow/cts.tcl flow/sram_clocks.tcl flow/settings/cts.tcl flow/settings/place.tcl $(COMMON)
ROUTE_SOURCES := flow/route.tcl flow/settings/route.tcl flow/settings/place.tcl $(COMMON)
ECO_SOURCES := flow/eco.tcl flow/final.tcl flow/sram_clocks.tcl flow/settings/eco.tcl flow/settings/route.tcl flow/settings/place.tcl flow/scan_listing.tcl \
	flow/settings/scan.tcl $(COMMON)

# Rewrite a stage's stamp only when its inputs' content or the commands change, so that
# dates alone never rerun a stage
define stamp
	@mkdir -p $(@D) $(LOG_DIR)
	@{ echo '$(LAYOUT_RUN) $(PLATFORM_DIR)'; sha256sum /dev/null $(filter-out FORCE,$^); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "make: $(notdir $(basename $@)) inputs changed"; fi
endef

# Run one stage in the layout tool, keep its log, and show its progress. A second argument sets
# the thread count.
define layout_stage
	@echo "make: $(1) stage, log in $(LOG_DIR)/$(1).log"
	@NUM_THREADS=$(or $(2),$(NUM_THREADS)) $(LAYOUT_RUN) flow/$(1).tcl 2>&1 | tee $(LOG_DIR)/$(1).log | \
		{ grep --line-buffered -E '^(flow:|Error|\[ERROR)' || true; }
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

# Clock trees, SRAM clocks, cfg_clk matched to core_clk, setup and hold repair
$(FLOW_BUILD)/cts.stamp: $(FLOW_BUILD)/placed.odb $(FLOW_SDC) $(SHIFT_SDC) $(CTS_SOURCES) FORCE
	$(stamp)

$(FLOW_BUILD)/cts.odb $(FLOW_BUILD)/cts.def &: $(FLOW_BUILD)/cts.stamp
	$(call layout_stage,cts,$(LONG_THREADS))

# Global route with repair, fill and detailed route
$(FLOW_BUILD)/route.stamp: $(FLOW_BUILD)/cts.odb $(FLOW_SDC) $(ROUTE_SOURCES) FORCE
	$(stamp)

$(FLOW_BUILD)/route.odb $(FLOW_BUILD)/route.def $(FLOW_BUILD)/route.v &: $(FLOW_BUILD)/route.stamp
	$(call layout_stage,route,$(LONG_THREADS))

# Timing ECO on the routed design, which gives the final database, netlist and chain listing
$(FLOW_BUILD)/eco.stamp: $(FLOW_BUILD)/route.odb $(FLOW_SDC) $(SHIFT_SDC) $(ECO_SOURCES) FORCE
	$(stamp)

$(FLOW_BUILD)/final.odb $(FLOW_BUILD)/final.def $(FLOW_BUILD)/final.v &: $(FLOW_BUILD)/eco.stamp
	$(call layout_stage,eco,$(LONG_THREADS))
	$(call layout_stage,final)

# Layout stream: the kit's cell layouts merged into the final DEF. The SRAMs have no layout in
# the kit and stay black boxes.
GDS_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(LEF_FILES)
CELL_GDS := $(addprefix $(PLATFORM_DIR)/gds/,asap7sc7p5t_28_R_220121a.gds asap7sc7p5t_28_L_220121a.gds \
	asap7sc7p5t_28_SL_220121a.gds)
LAYER_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

$(FLOW_BUILD)/gds.stamp: $(FLOW_BUILD)/final.def flow/gds.py FORCE
	$(stamp)

$(FLOW_BUILD)/final.gds: $(FLOW_BUILD)/gds.stamp
	@echo "make: gds stage, log in $(LOG_DIR)/gds.log"
	@$(KLAYOUT_PYTHON) flow/gds.py --def $(FLOW_BUILD)/final.def --lyt $(LAYER_TECH) --lef $(GDS_LEF) --cells $(CELL_GDS) \
		--black-box fakeram7_256x256 fakeram7_64x256 --out $@ 2>&1 | tee $(LOG_DIR)/gds.log

cts: $(FLOW_BUILD)/cts.odb
route: $(FLOW_BUILD)/route.odb
eco: $(FLOW_BUILD)/final.odb
gds: $(FLOW_BUILD)/final.gds
layout: $(FLOW_BUILD)/final.gds

# Picture of the final layout for the README
PICTURE ?= doc/layout.png

$(PICTURE): $(FLOW_BUILD)/final.def flow/picture.tcl flow/settings/common.tcl
	@mkdir -p $(@D) $(LOG_DIR)
	PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_WIDTH=1200 FLOW_DIR=flow QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit flow/picture.tcl > $(LOG_DIR)/picture.log 2>&1
	@echo "make: picture in $@"

picture: $(PICTURE)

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

# Project's own checks on the final layout and netlist
CHECKS := $(BUILD)/checks
CHAINS := $(FLOW_BUILD)/reports/scan_chains.txt

check-fourstate:
	$(PYTHON) scripts/fourstate_reset.py --work $(CHECKS)/fourstate

check-fourstate-netlist: $(FLOW_BUILD)/final.v
	$(PYTHON) scripts/fourstate_reset.py --netlist $< --work $(CHECKS)/fourstate

check-scan: $(FLOW_BUILD)/final.v
	$(PYTHON) scripts/scan_shift.py --netlist $< --chains $(CHAINS) --work $(CHECKS)/scan

check-slvt: $(FLOW_BUILD)/final.def
	$(PYTHON) scripts/check_slvt.py $<

check-clock-tree: $(FLOW_BUILD)/final.odb
	$(PYTHON) scripts/check_clock_tree.py --report $(FLOW_BUILD)/reports/clock_tree.txt \
		--sram-report $(FLOW_BUILD)/reports/final_sram_advance.txt

# Share of flops behind a clock gate, and power of an idle stretch of the final layout
gated-share: $(FLOW_BUILD)/final.v
	$(PYTHON) scripts/gated_share.py $<

idle-power: $(FLOW_BUILD)/final.v $(FLOW_BUILD)/final.odb
	$(PYTHON) scripts/idle_power.py --netlist $(FLOW_BUILD)/final.v --odb $(FLOW_BUILD)/final.odb --extract --clock-tree \
		--work $(CHECKS)/idle_power

check-macro-power:
	$(PYTHON) scripts/check_macro_power.py --report $(BUILD)/signoff/$(TOP)/power/instances.tsv

# Each check must fail on its committed bad inputs
check-selftest: $(FLOW_BUILD)/final.v
	$(PYTHON) scripts/fourstate_reset.py --selftest --work $(CHECKS)/fourstate
	$(PYTHON) scripts/scan_shift.py --selftest --netlist $(FLOW_BUILD)/final.v --chains $(CHAINS) --work $(CHECKS)/scan
	$(PYTHON) scripts/check_slvt.py --selftest
	$(PYTHON) scripts/check_clock_tree.py --selftest
	$(PYTHON) scripts/check_macro_power.py --selftest
	$(PYTHON) scripts/gated_share.py --selftest

# Checks of the layout, run one after the other so that every result is printed
checks: $(FLOW_BUILD)/final.v $(FLOW_BUILD)/final.def
	@failed=; for check in check-fourstate check-fourstate-netlist check-scan check-slvt check-clock-tree \
		check-floorplan check-selftest; do $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; done; \
		if [ -n "$$failed" ]; then echo "make: failed:$$failed"; exit 1; fi

# Setup, hold and limits of the final layout alone, between layouts
signoff-slack: $(FLOW_BUILD)/final.def
	signoff run signoff/$(TOP).toml --only slack,electrical --out $(BUILD)/signoff_slack

# Documents, rendered with warnings as errors
docs:
	@mkdir -p $(BUILD)/doc
	@test -n "$(wildcard doc/*.rst)" || { echo "make: no documents in doc/"; exit 1; }
	@for file in doc/*.rst; do \
		echo "make: rendering $$file"; \
		$(PYTHON) -m docutils --halt=warning $$file $(BUILD)/doc/$$(basename $$file .rst).html; \
	done

clean-flow:
	rm -rf $(LOG_DIR) $(FLOW_BUILD)/reports $(addprefix $(FLOW_BUILD)/,*.stamp *.odb *.def *.v *.gds *.png floorplan.json \
		floorplan_plan.tcl)

# Hand-off views for chip integration, written from the final database without changing it.
# HANDOFF_LAYOUT names the layout's build folder, whose final database, DEF, GDS and chain
# listing the views come from.
HANDOFF_LAYOUT ?= $(FLOW_BUILD)
HANDOFF ?= $(BUILD)/handoff
HANDOFF_FUNC_SDC ?= $(FUNC_SDC)
HANDOFF_SHIFT_SDC ?= $(SHIFT_SDC)
HANDOFF_SIGNOFF ?= $(BUILD)/signoff/$(TOP)
HANDOFF_CHAINS := $(HANDOFF_LAYOUT)/reports/scan_chains.txt
HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_CHECK := $(HANDOFF)/check
HANDOFF_SDC := $(HANDOFF_WORK)/$(TOP).model.sdc
HANDOFF_SOURCES := flow/handoff.tcl flow/settings/route.tcl $(COMMON)
HANDOFF_VIEWS := $(addprefix $(HANDOFF)/$(TOP),.gds .lef .v _SS.lib _FF.lib _SS.spef _FF.spef .func.sdc .shift.sdc)
MACRO_LEFS := $(addprefix $(PLATFORM_DIR)/lef/,fakeram7_256x256.lef fakeram7_64x256.lef)

.PHONY: handoff handoff-check integration-figures

# Draw the kit's LEF abstract into the SRAM cells, which the layout stream leaves empty
$(HANDOFF)/$(TOP).gds: $(HANDOFF_LAYOUT)/final.gds scripts/handoff_gds.py
	@mkdir -p $(@D)
	$(KLAYOUT_PYTHON) scripts/handoff_gds.py --gds $< --lyt $(LAYER_TECH) --macro-lef $(MACRO_LEFS) --out $@

# Copy each mode's constraints as the sign-off read them
$(HANDOFF)/$(TOP).func.sdc: $(HANDOFF_FUNC_SDC)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/$(TOP).shift.sdc: $(HANDOFF_SHIFT_SDC)
	@mkdir -p $(@D)
	cp $< $@

# Drop the inputs' driving cell from the timing models' constraints, because a timing model can
# count the clock ports' driver into every arc
$(HANDOFF_SDC): $(HANDOFF_FUNC_SDC)
	@mkdir -p $(@D)
	grep -v '^ *set_driving_cell' $< > $@
	@! grep -n set_driving_cell $@

# Write one corner's parasitics and timing model in a session of its own, and the abstract with
# the slow corner. The arguments are the flow's corner, its label and any further settings.
define handoff_corner
	@mkdir -p $(HANDOFF_WORK)
	@echo "make: hand-off views at $(2), log in $(HANDOFF_WORK)/$(2).log"
	@FLOW_BUILD=$(HANDOFF_LAYOUT) HANDOFF_CORNER=$(1) HANDOFF_SDC=$(HANDOFF_SDC) HANDOFF_SPEF=$(HANDOFF)/$(TOP)_$(2).spef \
		HANDOFF_LIBERTY=$(HANDOFF)/$(TOP)_$(2).lib $(3) $(LAYOUT_RUN) flow/handoff.tcl 2>&1 | \
		tee $(HANDOFF_WORK)/$(2).log | { grep --line-buffered -E '^(flow:|Error|\[ERROR)' || true; }
endef

$(HANDOFF)/$(TOP)_SS.lib $(HANDOFF)/$(TOP)_SS.spef $(HANDOFF)/$(TOP).lef $(HANDOFF)/$(TOP).v &: \
		$(HANDOFF_LAYOUT)/final.odb $(HANDOFF_SDC) $(HANDOFF_SOURCES)
	$(call handoff_corner,slow,SS,HANDOFF_LEF=$(HANDOFF)/$(TOP).lef HANDOFF_NETLIST=$(HANDOFF)/$(TOP).v)

$(HANDOFF)/$(TOP)_FF.lib $(HANDOFF)/$(TOP)_FF.spef &: $(HANDOFF_LAYOUT)/final.odb $(HANDOFF_SDC) $(HANDOFF_SOURCES)
	$(call handoff_corner,fast,FF)

handoff: $(HANDOFF_VIEWS)
	@echo "make: hand-off views in $(HANDOFF)"
	@ls -l $(HANDOFF_VIEWS)

# Read every view back with the tool that consumes it, and run each check on bad copies of the
# views, which must fail. Every check runs even when one before it fails.
LAYOUT_CHECK = $(KLAYOUT_PYTHON) scripts/handoff_layout.py --def $(HANDOFF_LAYOUT)/final.def --lef $(HANDOFF)/$(TOP).lef \
	--gds $(HANDOFF)/$(TOP).gds --lyt $(LAYER_TECH) --macro-lef $(MACRO_LEFS) --settings flow/settings/floorplan.tcl \
	--limits signoff/$(TOP).limits.toml
TIMING_CHECK = $(PYTHON) scripts/handoff_timing.py --layout-run "$(LAYOUT_RUN)" --views $(HANDOFF) --sdc $(HANDOFF_FUNC_SDC) \
	--def $(HANDOFF_LAYOUT)/final.def --chains $(HANDOFF_CHAINS)

handoff-check: SPEF_CHECK = $(PYTHON) scripts/handoff_spef.py --layout-run "$(LAYOUT_RUN)" --netlist $(HANDOFF)/$(TOP).v \
	--spef SS=$(HANDOFF)/$(TOP)_SS.spef FF=$(HANDOFF)/$(TOP)_FF.spef --sdc func=$(HANDOFF_FUNC_SDC) shift=$(HANDOFF_SHIFT_SDC) \
	--signoff $(HANDOFF_SIGNOFF) --def $(HANDOFF_LAYOUT)/final.def
handoff-check: $(HANDOFF_VIEWS) $(HANDOFF_LAYOUT)/final.def flow/handoff_readback.tcl flow/handoff_spef.tcl
	@mkdir -p $(HANDOFF_CHECK)
	@status=0; \
	$(LAYOUT_CHECK) --work $(HANDOFF_CHECK)/layout --json $(HANDOFF_CHECK)/layout.json || status=1; \
	$(TIMING_CHECK) --work $(HANDOFF_CHECK)/timing --json $(HANDOFF_CHECK)/timing.json || status=1; \
	$(SPEF_CHECK) --work $(HANDOFF_CHECK)/spef --json $(HANDOFF_CHECK)/spef.json || status=1; \
	$(LAYOUT_CHECK) --work $(HANDOFF_CHECK)/layout_selftest --selftest || status=1; \
	$(TIMING_CHECK) --work $(HANDOFF_CHECK)/timing_selftest --selftest || status=1; \
	$(SPEF_CHECK) --work $(HANDOFF_CHECK)/spef_selftest --selftest || status=1; \
	if [ $$status -ne 0 ]; then echo "make: hand-off check failed"; else echo "make: hand-off check passed"; fi; \
	exit $$status

# Figures of the integration notes, from the final DEF, the sign-off report and the read-back
integration-figures: $(HANDOFF_LAYOUT)/final.def
	$(PYTHON) scripts/integration_figures.py --def $(HANDOFF_LAYOUT)/final.def --signoff $(HANDOFF_SIGNOFF) \
		--readback $(HANDOFF_CHECK) --settings flow/settings --limits signoff/$(TOP).limits.toml \
		--sdc $(HANDOFF_FUNC_SDC) $(HANDOFF_SHIFT_SDC) --out doc/integration_figures.rst

# Functional ECO 1
# The change is synthesized from a patched copy of the sources and applied to a copy of the
# routed 1.0 database, which the rules above rebuild from the committed sources first.
.PHONY: eco1-source eco1-synth eco1-cone eco1

ECO1_BUILD := $(BUILD)/eco1
ECO1_SOURCE := $(ECO1_BUILD)/src
ECO1_LOGS := $(ECO1_BUILD)/logs
ECO1_PATCHES := $(sort $(wildcard eco/eco1_*.patch))
ECO1_COPIED := rtl tb model models tests tools constraints design.json
ECO1_COPIED_FILES := $(shell find $(ECO1_COPIED) -type f -not -name '*.pyc' -not -path '*/__pycache__/*' | sort)

# Keep the wall time of a step in the log folder
define eco1_timed
	@mkdir -p $(ECO1_LOGS)
	@start=$$(date +%s.%N); $(2); echo "$$(date +%s.%N) - $$start" | bc > $(ECO1_LOGS)/$(1).seconds
endef

# Copy the sources and apply every patch of the change
$(ECO1_BUILD)/source.stamp: private LOG_DIR = $(ECO1_LOGS)
$(ECO1_BUILD)/source.stamp: $(ECO1_COPIED_FILES) $(ECO1_PATCHES) FORCE
	$(stamp)

$(ECO1_SOURCE)/patches.txt: $(ECO1_BUILD)/source.stamp
	@test -n "$(ECO1_PATCHES)" || { echo "make: no patch eco/eco1_*.patch"; exit 1; }
	rm -rf $(ECO1_SOURCE)
	mkdir -p $(ECO1_SOURCE)
	cp -a --parents $(ECO1_COPIED) $(ECO1_SOURCE)/
	@for patch in $(ECO1_PATCHES); do \
		echo "make: applying $$patch"; \
		patch -p1 --batch --forward --no-backup-if-mismatch -d $(ECO1_SOURCE) < $$patch; \
	done
	sha256sum $(ECO1_PATCHES) > $@

# Design description for the sign-off, with the copied files named by their path in the copy
$(ECO1_BUILD)/design.json: $(ECO1_SOURCE)/patches.txt scripts/eco_design.py
	$(PYTHON) scripts/eco_design.py --copy $(ECO1_SOURCE) --out $@

eco1-source: $(ECO1_SOURCE)/patches.txt $(ECO1_BUILD)/design.json

# Synthesize the patched copy with the 1.0 script and settings. The stamp covers the synthesis
# inputs alone, so that a patch of the testbench does not start the ECO again.
ECO1_SYNTH_DIR := $(abspath $(ECO1_BUILD))/synth
ECO1_SYNTH := $(ECO1_BUILD)/synth/$(TOP).v
ECO1_RTL_FILES = $(shell cd $(ECO1_SOURCE) && $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

$(ECO1_BUILD)/synth.stamp: $(ECO1_SOURCE)/patches.txt $(TOOLS_MK) FORCE
	@{ echo '$(SYNTH_EXE)'; sha256sum $(TOOLS_MK); cd $(ECO1_SOURCE) && sha256sum tools/synth.tcl $(SYNTH_SDC) $(ECO1_RTL_FILES); } | \
		sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "make: eco1 synthesis inputs changed"; fi

$(ECO1_SYNTH): private SYNTH_DIR = $(ECO1_SYNTH_DIR)
$(ECO1_SYNTH): private SYNTH_NETLIST = $(ECO1_SYNTH_DIR)/$(TOP).v
$(ECO1_SYNTH): private SYNTH_REPORT = $(ECO1_SYNTH_DIR)/report.txt
$(ECO1_SYNTH): private RTL_FILES = $(ECO1_RTL_FILES)
$(ECO1_SYNTH): $(ECO1_BUILD)/synth.stamp
	@echo "make: synthesis of the patched copy, log in $(ECO1_SYNTH_DIR)/synth.log"
	$(call eco1_timed,synth,(cd $(ECO1_SOURCE) && $(SYNTH_COMMAND)))

eco1-synth: $(ECO1_SYNTH)

# Changed cone between the 1.0 netlist and the patched one
$(ECO1_BUILD)/cone.json $(ECO1_BUILD)/cone.txt $(ECO1_BUILD)/cone.tcl &: $(ECO1_SYNTH) $(SYNTH_NETLIST) \
		$(FLOW_BUILD)/final.v scripts/eco_cone.py $(ECO_EQUIV_INPUTS)
	rm -rf $(ECO1_BUILD)/cone_work
	$(call eco1_timed,cone,$(PYTHON) scripts/eco_cone.py --start $(SYNTH_NETLIST) --changed $(ECO1_SYNTH) \
		--layout $(FLOW_BUILD)/final.v --json $(ECO1_BUILD)/cone.json --report $(ECO1_BUILD)/cone.txt \
		--tcl $(ECO1_BUILD)/cone.tcl --work $(ECO1_BUILD)/cone_work 2>&1 | tee $(ECO1_LOGS)/cone.log)

eco1-cone: $(ECO1_BUILD)/cone.json

# The change on a copy of the routed 1.0 database: time the start in both modes, apply the cone
# and the scan_en delay, write the final database, netlist and chain listing, report them as 1.0
# did, and time them in both modes again
ECO1_START := $(FLOW_BUILD)/final.odb
ECO1_SHIFT_SDC := constraints/eco1/$(TOP).shift.sdc
ECO1_SOURCES := $(wildcard flow/eco1/*.tcl) flow/final.tcl flow/scan_listing.tcl flow/sram_clocks.tcl \
	flow/settings/eco.tcl flow/settings/route.tcl flow/settings/place.tcl flow/settings/scan.tcl $(COMMON)

# Run one step of the ECO in the layout tool with its own settings
define eco1_stage
	@echo "make: eco1 $(2) step, log in $(ECO1_LOGS)/$(2).log"
	$(call eco1_timed,$(2),FLOW_BUILD=$(ECO1_BUILD) SHIFT_SDC=$(ECO1_SHIFT_SDC) NUM_THREADS=$(3) $(4) \
		$(LAYOUT_RUN) $(1) 2>&1 | tee $(ECO1_LOGS)/$(2).log | { grep --line-buffered -E '^(flow:|Error|\[ERROR)' || true; })
endef

$(ECO1_BUILD)/eco.stamp: private LOG_DIR = $(ECO1_LOGS)
$(ECO1_BUILD)/eco.stamp: $(ECO1_BUILD)/cone.tcl $(ECO1_START) $(FLOW_SDC) $(ECO1_SHIFT_SDC) $(ECO1_SOURCES) FORCE
	$(stamp)

$(ECO1_BUILD)/final.odb $(ECO1_BUILD)/final.def $(ECO1_BUILD)/final.v &: $(ECO1_BUILD)/eco.stamp
	rm -f $(ECO1_BUILD)/final.odb $(ECO1_BUILD)/final.def $(ECO1_BUILD)/final.v
	$(call eco1_stage,flow/eco1/time.tcl,before,$(NUM_THREADS),ECO1_TIMING_DB=$(ECO1_START) ECO1_TIMING_LABEL=eco1_before)
	$(call eco1_stage,flow/eco1/apply.tcl,apply,$(LONG_THREADS),ECO1_START=$(ECO1_START) ECO1_CONE=$(ECO1_BUILD)/cone.tcl)
	$(call eco1_stage,flow/final.tcl,final,$(NUM_THREADS))
	$(call eco1_stage,flow/eco1/time.tcl,after,$(NUM_THREADS),ECO1_TIMING_DB=$(ECO1_BUILD)/final.odb ECO1_TIMING_LABEL=eco1_after)

# Layout stream of the change, as for 1.0
$(ECO1_BUILD)/gds.stamp: private LOG_DIR = $(ECO1_LOGS)
$(ECO1_BUILD)/gds.stamp: $(ECO1_BUILD)/final.def flow/gds.py FORCE
	$(stamp)

$(ECO1_BUILD)/final.gds: $(ECO1_BUILD)/gds.stamp
	@echo "make: eco1 gds step, log in $(ECO1_LOGS)/gds.log"
	$(call eco1_timed,gds,$(KLAYOUT_PYTHON) flow/gds.py --def $(ECO1_BUILD)/final.def --lyt $(LAYER_TECH) --lef $(GDS_LEF) \
		--cells $(CELL_GDS) --black-box fakeram7_256x256 fakeram7_64x256 --out $@ 2>&1 | tee $(ECO1_LOGS)/gds.log)

# Cells added, removed, resized and moved, and nets rerouted, against the 1.0 layout
$(ECO1_BUILD)/figures.json $(ECO1_BUILD)/figures.txt &: $(ECO1_BUILD)/final.def $(FLOW_BUILD)/final.def flow/eco1/figures.py
	$(call eco1_timed,figures,$(PYTHON) flow/eco1/figures.py --start $(FLOW_BUILD)/final.def \
		--final $(ECO1_BUILD)/final.def --reports $(ECO1_BUILD)/reports --json $(ECO1_BUILD)/figures.json \
		--text $(ECO1_BUILD)/figures.txt)

ECO1_STEPS := synth cone before apply final after gds figures

eco1: $(ECO1_BUILD)/final.gds $(ECO1_BUILD)/figures.json $(ECO1_BUILD)/design.json
	@for step in $(ECO1_STEPS); do \
		if [ -f $(ECO1_LOGS)/$$step.seconds ]; then printf 'make: eco1 %-8s %7.1f s\n' $$step $$(cat $(ECO1_LOGS)/$$step.seconds); fi; \
	done

# The bench of release 1.1 on the RTL of release 1.0, in a copy that gets the bench patch alone.
# The realign run must fail there, because the 1.0 size check takes frames of one and two tiles,
# and the target fails if it passes.
.PHONY: eco1-bench-on-1.0

ECO1_ON10 := $(BUILD)/eco1_on10

eco1-bench-on-1.0: scripts/eco_design.py
	rm -rf $(ECO1_ON10)
	mkdir -p $(ECO1_ON10)/src
	cp -a --parents $(ECO1_COPIED) $(ECO1_ON10)/src/
	patch -p1 --batch --forward --no-backup-if-mismatch -d $(ECO1_ON10)/src < eco/eco1_bench.patch
	$(PYTHON) scripts/eco_design.py --copy $(ECO1_ON10)/src --out $(ECO1_ON10)/design.json
	@status=0; signoff run signoff/$(TOP)_eco1.toml -D design_json=$(ECO1_ON10)/design.json -j $(NUM_THREADS) \
		--only design,bench --out $(ECO1_ON10)/signoff > $(ECO1_ON10)/signoff.log 2>&1 || status=$$?; \
		grep -E '^(PASS|FAIL|ERROR|SIGNOFF)|fail run' $(ECO1_ON10)/signoff.log; \
		if [ $$status -ne 1 ] || ! grep -q 'fail run/test=realign' $(ECO1_ON10)/signoff.log; then \
			echo "make: the 1.1 bench did not fail its realign run on the 1.0 RTL"; exit 1; fi; \
		echo "make: the 1.1 bench fails on the 1.0 RTL, as it must"

# Own checks of the ECO's layout, as for 1.0. The four-state and scan checks run from the patched
# copy, whose design.json, models and benches they read.
.PHONY: eco1-checks eco1-check-fourstate eco1-check-fourstate-netlist eco1-check-scan eco1-check-slvt \
	eco1-check-clock-tree eco1-check-floorplan eco1-check-selftest eco1-check-macro-power

ECO1_CHECKS := $(ECO1_BUILD)/checks
ECO1_REPORTS := $(ECO1_BUILD)/reports
ECO1_SCRIPTS := $(addprefix $(ECO1_SOURCE)/scripts/,fourstate_reset.py scan_shift.py kit_cells.py)

$(ECO1_SOURCE)/scripts/%.py: scripts/%.py $(ECO1_SOURCE)/patches.txt
	@mkdir -p $(@D)
	cp $< $@

eco1-check-fourstate: $(ECO1_SCRIPTS)
	$(PYTHON) $(ECO1_SOURCE)/scripts/fourstate_reset.py --work $(ECO1_CHECKS)/fourstate

eco1-check-fourstate-netlist: $(ECO1_SCRIPTS) $(ECO1_BUILD)/final.v
	$(PYTHON) $(ECO1_SOURCE)/scripts/fourstate_reset.py --netlist $(ECO1_BUILD)/final.v --work $(ECO1_CHECKS)/fourstate

eco1-check-scan: $(ECO1_SCRIPTS) $(ECO1_BUILD)/final.v
	$(PYTHON) $(ECO1_SOURCE)/scripts/scan_shift.py --netlist $(ECO1_BUILD)/final.v --chains $(ECO1_REPORTS)/scan_chains.txt \
		--work $(ECO1_CHECKS)/scan

eco1-check-slvt: $(ECO1_BUILD)/final.def
	$(PYTHON) scripts/check_slvt.py $<

eco1-check-clock-tree: $(ECO1_BUILD)/final.odb
	$(PYTHON) scripts/check_clock_tree.py --report $(ECO1_REPORTS)/clock_tree.txt \
		--sram-report $(ECO1_REPORTS)/final_sram_advance.txt

# The floorplan check reads connections from a placed DEF, where a routed one would give it wire
# points as pins, so it gets the ECO's final DEF without its wiring
eco1-check-floorplan: $(FLOW_BUILD)/floorplan.def $(ECO1_BUILD)/final.def
	$(PYTHON) scripts/def_placement.py --def $(ECO1_BUILD)/final.def --out $(ECO1_CHECKS)/placed.def
	$(PYTHON) scripts/check_floorplan.py --floorplan $(FLOW_BUILD)/floorplan.def --placed $(ECO1_CHECKS)/placed.def \
		--lef $(LEF_FILES) --settings flow/settings

eco1-check-macro-power:
	$(PYTHON) scripts/check_macro_power.py --report $(BUILD)/signoff/$(TOP)_eco1/power/instances.tsv \
		--configuration signoff/$(TOP)_eco1.toml

# The checks that read the patched copy or the ECO's netlist, and the ECO's own scripts, must
# fail on their bad inputs
eco1-check-selftest: $(ECO1_SCRIPTS) $(ECO1_BUILD)/final.v
	$(PYTHON) $(ECO1_SOURCE)/scripts/fourstate_reset.py --selftest --work $(ECO1_CHECKS)/fourstate
	$(PYTHON) $(ECO1_SOURCE)/scripts/scan_shift.py --selftest --netlist $(ECO1_BUILD)/final.v \
		--chains $(ECO1_REPORTS)/scan_chains.txt --work $(ECO1_CHECKS)/scan
	$(PYTHON) scripts/eco_cone.py --selftest --work $(ECO1_CHECKS)/cone
	$(PYTHON) flow/eco1/figures.py --selftest

eco1-checks: $(ECO1_BUILD)/final.v $(ECO1_BUILD)/final.def
	@failed=; for check in eco1-check-fourstate eco1-check-fourstate-netlist eco1-check-scan eco1-check-slvt \
		eco1-check-clock-tree eco1-check-floorplan eco1-check-selftest; do \
		$(MAKE) --no-print-directory $$check || failed="$$failed $$check"; done; \
		if [ -n "$$failed" ]; then echo "make: failed:$$failed"; exit 1; fi

# Picture of the 1.1 layout for the README
PICTURE_ECO1 ?= doc/layout_eco1.png

.PHONY: picture-eco1

$(PICTURE_ECO1): $(ECO1_BUILD)/final.def flow/picture.tcl flow/settings/common.tcl
	@mkdir -p $(@D) $(ECO1_LOGS)
	PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_WIDTH=1200 FLOW_DIR=flow QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit flow/picture.tcl \
		> $(ECO1_LOGS)/picture.log 2>&1
	@echo "make: picture in $@"

picture-eco1: $(PICTURE_ECO1)

# Hand-off views of release 1.1, from the ECO's layout, and their read-back
.PHONY: handoff-eco1 handoff-check-eco1 integration-figures-eco1

HANDOFF_ECO1 := HANDOFF_LAYOUT=$(ECO1_BUILD) HANDOFF=$(BUILD)/handoff_eco1 HANDOFF_SHIFT_SDC=$(ECO1_SHIFT_SDC) \
	HANDOFF_SIGNOFF=$(BUILD)/signoff/$(TOP)_eco1

handoff-eco1: $(ECO1_BUILD)/final.odb $(ECO1_BUILD)/final.gds
	$(MAKE) --no-print-directory handoff $(HANDOFF_ECO1)

handoff-check-eco1: $(ECO1_BUILD)/final.odb $(ECO1_BUILD)/final.gds
	$(MAKE) --no-print-directory handoff-check $(HANDOFF_ECO1)

integration-figures-eco1: $(ECO1_BUILD)/final.def
	$(MAKE) --no-print-directory integration-figures $(HANDOFF_ECO1)

# Whole sign-off from a clean checkout: release 1.0 to GDS, the ECO of release 1.1 on it, the
# sign-off run of each, then the own checks of both layouts and the 1.1 bench on the 1.0 RTL. Every run and check goes ahead when
# another fails, and the target fails if any did. The two runs go side by side, each with half
# the jobs, except with SIGNOFF_FLAGS=--record, which renews the figures in runs/signoff.csv
# and runs them one after the other so that each writes the file alone.
.PHONY: signoff

SIGNOFF_FLAGS ?=
SIGNOFF_JOBS ?= 8
SIGNOFF_CONFIGS := $(TOP) $(TOP)_eco1

signoff: $(FLOW_BUILD)/final.gds $(FLOW_BUILD)/final.def $(ECO1_BUILD)/final.gds $(ECO1_BUILD)/final.def \
		$(ECO1_BUILD)/figures.json $(ECO1_BUILD)/design.json
	@mkdir -p $(BUILD)/signoff
	@status=0; pids=; \
	if [[ " $(SIGNOFF_FLAGS) " == *" --record "* ]]; then side=0; jobs=$(SIGNOFF_JOBS); \
	else side=1; jobs=$$(( ($(SIGNOFF_JOBS) + 1) / 2 )); fi; \
	for config in $(SIGNOFF_CONFIGS); do \
		echo "make: sign-off of $$config, log in $(BUILD)/signoff/$$config.log"; \
		run="signoff run signoff/$$config.toml -j $$jobs $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$$config"; \
		if [ $$side -eq 1 ]; then $$run > $(BUILD)/signoff/$$config.log 2>&1 & pids="$$pids $$!"; \
		else $$run 2>&1 | tee $(BUILD)/signoff/$$config.log || status=1; fi; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for config in $(SIGNOFF_CONFIGS); do \
		echo "make: sign-off of $$config:"; grep -E '^(FAIL|ERROR|SIGNOFF)' $(BUILD)/signoff/$$config.log || status=1; \
	done; \
	$(MAKE) --no-print-directory -k checks check-macro-power || status=1; \
	$(MAKE) --no-print-directory -k eco1-checks eco1-check-macro-power || status=1; \
	$(MAKE) --no-print-directory eco1-bench-on-1.0 || status=1; \
	if [ $$status -ne 0 ]; then echo "make: sign-off failed"; else echo "make: sign-off passed for $(SIGNOFF_CONFIGS)"; fi; \
	exit $$status
