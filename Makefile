# Futtsu-FRC sampler build

SHELL := bash
.SHELLFLAGS := -e -o pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := place

NUM_THREADS ?= 4
LONG_THREADS ?= 8
PYTHON ?= python3
OPENROAD ?= openroad
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
TOP := frc_sampler
empty :=
space := $(empty) $(empty)

# Part of the design: the standard die or the lower compact one. The part chooses its name, its
# settings folder, its sign-off configuration and limits, and its build folder. TOP stays the RTL's
# top module for both.
PART ?= standard
ifneq ($(words $(PART)) $(filter $(PART),standard compact),1 $(PART))
$(error PART must be standard or compact, not '$(PART)')
endif
PART_NAME_standard := frc_sampler
PART_NAME_compact := frc_sampler_compact
PART_NAME := $(PART_NAME_$(PART))
PART_BUILD_standard := build
PART_BUILD_compact := build/compact
BUILD ?= $(PART_BUILD_$(PART))
FLOW_SETTINGS := flow/settings/$(PART)
SIGNOFF_CONFIG := signoff/$(PART_NAME).toml
PART_LIMITS := signoff/$(PART_NAME).limits.toml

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
export FLOW_BUILD PLATFORM_DIR NUM_THREADS FLOW_SETTINGS
export NETLIST := $(SYNTH_NETLIST)
export SDC := $(FLOW_SDC)
export FUNC_SDC SHIFT_SDC

.PHONY: parts-picture congestion synth floorplan place timing cts route eco gds layout signoff-slack picture check-floorplan early equiv docs \
	clean-flow checks check-fourstate check-fourstate-netlist check-scan check-slvt check-clock-tree check-macro-power \
	check-selftest check-spares gated-share sram-hold sram-hold-gap sram-gates port-branches settings-selftest FORCE

# Kit views that the floorplan script and the check read
LEF_FILES := $(addprefix $(PLATFORM_DIR)/lef/,asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef \
	asap7sc7p5t_28_SL_1x_220121a.lef fakeram7_256x256.lef fakeram7_64x256.lef)
TRACKS := $(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Flow sources by stage
LAYOUT_HOOKS ?= tools/hooks/layout.tcl
export LAYOUT_HOOKS
SETTINGS := $(FLOW_SETTINGS)
COMMON := flow/load.tcl flow/read_settings.tcl $(SETTINGS)/common.tcl $(LAYOUT_HOOKS)
FLOORPLAN_SOURCES := flow/floorplan.py scripts/flow_settings.py flow/floorplan.tcl flow/pdn.tcl flow/scan_swap.tcl \
	$(SETTINGS)/floorplan.tcl $(SETTINGS)/pdn.tcl $(SETTINGS)/scan.tcl $(COMMON)
PLACE_SOURCES := flow/place.tcl $(SETTINGS)/place.tcl $(COMMON)
STITCH_SOURCES := flow/stitch.tcl flow/scan_stitch.tcl flow/spares.tcl $(SETTINGS)/place.tcl $(SETTINGS)/scan.tcl \
	$(SETTINGS)/spares.tcl $(SETTINGS)/floorplan.tcl $(COMMON)
TIMING_SOURCES := flow/timing.tcl $(SETTINGS)/timing.tcl $(COMMON)
CTS_SOURCES := flow/cts.tcl flow/sram_clocks.tcl flow/port_clocks.tcl flow/channel_regions.tcl $(SETTINGS)/cts.tcl $(SETTINGS)/place.tcl $(COMMON)
ROUTE_SOURCES := flow/route.tcl flow/sram_clocks.tcl flow/channel_regions.tcl $(SETTINGS)/route.tcl $(SETTINGS)/place.tcl $(COMMON)
ECO_SOURCES := flow/eco.tcl flow/edits.tcl flow/port_hold.tcl flow/port_aim.tcl flow/sram_clocks.tcl flow/channel_regions.tcl $(SETTINGS)/eco.tcl $(SETTINGS)/route.tcl $(SETTINGS)/place.tcl \
	$(SETTINGS)/scan.tcl flow/clock_tree.tcl flow/port_clocks.tcl $(SETTINGS)/cts.tcl $(COMMON)
CLOSE_SOURCES := flow/close.tcl flow/edits.tcl flow/port_hold.tcl flow/handoff_extract.tcl flow/final.tcl flow/sram_clocks.tcl \
	flow/channel_regions.tcl flow/scan_listing.tcl flow/clock_tree.tcl flow/port_clocks.tcl $(SETTINGS)/eco.tcl \
	$(SETTINGS)/route.tcl $(SETTINGS)/place.tcl $(SETTINGS)/scan.tcl $(SETTINGS)/cts.tcl $(COMMON)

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
		--settings $(SETTINGS)/floorplan.tcl $(SETTINGS)/scan.tcl \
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

# Global route of the placed design without repair, to judge a floorplan: the crowded places, the use
# of each region's tracks by layer, the nets across the queue columns, a map and where each unit stands
CONGESTION := $(FLOW_BUILD)/reports/congestion

congestion: $(FLOW_BUILD)/placed.odb flow/congestion.tcl scripts/congestion_map.py scripts/unit_places.py
	$(call layout_stage,congestion,$(LONG_THREADS))
	$(PYTHON) scripts/congestion_map.py --def $(CONGESTION)/placed.def --guides $(CONGESTION)/route.guide --lef $(LEF_FILES) \
		--settings $(SETTINGS) --png $(CONGESTION)/map.png | tee $(CONGESTION)/regions.txt
	$(PYTHON) scripts/unit_places.py $(FLOW_BUILD)/placed.def | tee $(CONGESTION)/units.txt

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

# Timing ECO on the routed design
$(FLOW_BUILD)/eco.stamp: $(FLOW_BUILD)/route.odb $(FLOW_SDC) $(SHIFT_SDC) $(ECO_SOURCES) FORCE
	$(stamp)

$(FLOW_BUILD)/eco.odb: $(FLOW_BUILD)/eco.stamp
	$(call layout_stage,eco,$(LONG_THREADS))

# Closing round of the fill inputs on the sign-off's kind of extraction, which gives the final
# database, netlist and chain listing, and the final timing reports
export EXTRACT_RUN := $(OPENROAD) -no_splash -no_init -threads $(NUM_THREADS) -exit
$(FLOW_BUILD)/close.stamp: $(FLOW_BUILD)/eco.odb $(FLOW_SDC) $(CLOSE_SOURCES) FORCE
	$(stamp)

$(FLOW_BUILD)/final.odb $(FLOW_BUILD)/final.def $(FLOW_BUILD)/final.v &: $(FLOW_BUILD)/close.stamp
	$(call layout_stage,close)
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
PICTURE_standard := doc/layout.png
PICTURE_compact := doc/layout_compact.png
PICTURE ?= $(PICTURE_$(PART))

$(PICTURE): $(FLOW_BUILD)/final.def flow/picture.tcl flow/read_settings.tcl $(SETTINGS)/common.tcl
	@mkdir -p $(@D) $(LOG_DIR)
	PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_WIDTH=1200 FLOW_DIR=flow QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit flow/picture.tcl > $(LOG_DIR)/picture.log 2>&1
	@echo "make: picture in $@"

picture: $(PICTURE)

# Both parts side by side at one scale for the README, from each part's picture. Both pictures are
# drawn 1200 pixels wide, and the parts are equally wide.
parts-picture: $(PICTURE_standard) $(PICTURE_compact)
	convert $(PICTURE_standard) \( $(PICTURE_compact) -background black -gravity west -splice 24x0 \) \
		-background black -gravity south +append -resize 960x doc/parts.png
	@echo "make: picture of both parts in doc/parts.png"

# Floorplan and scan targets on the placed design and the flow's settings
check-floorplan: $(FLOW_BUILD)/floorplan.def $(FLOW_BUILD)/placed.def
	$(PYTHON) scripts/check_floorplan.py --floorplan $(FLOW_BUILD)/floorplan.def --placed $(FLOW_BUILD)/placed.def \
		--lef $(LEF_FILES) --settings $(SETTINGS) --part $(PART_NAME) --limits $(PART_LIMITS)

# Constraints and taps of the placed design before routing
early: $(FLOW_BUILD)/placed.def
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_BUILD)/placed.def --out $(BUILD)/signoff_early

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
	$(PYTHON) scripts/check_slvt.py --settings $(SETTINGS) $<

# Spare islands of the final layout: mix, ties, places and the reach of every logic cell
check-spares: $(FLOW_BUILD)/final.def
	$(PYTHON) scripts/check_spares.py --def $< --lef $(LEF_FILES) --settings $(SETTINGS)

# Clock trees outside the port branches, each port branch against its advance, and the SRAM clocks,
# at every corner of the final stage's report
check-clock-tree: $(FLOW_BUILD)/final.odb
	$(PYTHON) scripts/check_clock_tree.py --report $(FLOW_BUILD)/reports/final_clock_tree.txt \
		--sram-report $(FLOW_BUILD)/reports/final_sram_advance.txt --settings $(SETTINGS)

# Hold buffers in front of the SRAM inputs of a layout, by default the final one, and the hold slack
# of each SRAM input at FF on the flow's extraction
SRAM_HOLD_LAYOUT ?= $(FLOW_BUILD)

sram-hold: $(SRAM_HOLD_LAYOUT)/final.odb flow/sram_hold.tcl flow/sram_clocks.tcl
	@mkdir -p $(BUILD)/sram_hold
	SRAM_HOLD_DB=$< SRAM_HOLD_REPORT=$(BUILD)/sram_hold/$(notdir $(SRAM_HOLD_LAYOUT)).txt \
		SRAM_HOLD_SLACK=$(BUILD)/sram_hold/$(notdir $(SRAM_HOLD_LAYOUT))_slack.txt \
		$(LAYOUT_RUN) flow/sram_hold.tcl | grep '^flow:'
	@cat $(BUILD)/sram_hold/$(notdir $(SRAM_HOLD_LAYOUT)).txt

# SRAM input hold of the flow against the sign-off's at FF, pin by pin, after make sram-hold and make
# signoff-slack. It fails where the gap takes more of the SRAM hold margin than the chip's share leaves.
sram-hold-gap:
	@mkdir -p $(BUILD)/sram_hold
	$(PYTHON) scripts/sram_hold_gap.py --flow $(BUILD)/sram_hold/$(notdir $(SRAM_HOLD_LAYOUT))_slack.txt \
		--signoff $(BUILD)/signoff_slack/timing/func/FF/sta.tsv --out $(BUILD)/sram_hold/gap.txt

# Distance of each SRAM clock gate from its macro's clock pin, by default in the final layout
SRAM_GATES_DB ?= $(FLOW_BUILD)/final.odb

sram-gates: $(SRAM_GATES_DB) flow/sram_gates.tcl flow/sram_clocks.tcl
	SRAM_GATES_DB=$< SRAM_GATES_REPORT=$(FLOW_BUILD)/reports/sram_gates.txt NUM_THREADS=1 \
		$(LAYOUT_RUN) flow/sram_gates.tcl | grep '^flow:'
	@cat $(FLOW_BUILD)/reports/sram_gates.txt

# Port registers' clock against the register mean at SS, TT and FF, the hold cells on the port
# inputs and the port slacks, of the tree stage's layout unless another is named
PORT_DB ?= $(FLOW_BUILD)/cts.odb

port-branches: $(PORT_DB) flow/port_branches.tcl flow/port_clocks.tcl
	@mkdir -p $(LOG_DIR)
	PORT_DB=$(PORT_DB) $(LAYOUT_RUN) flow/port_branches.tcl 2>&1 | tee $(LOG_DIR)/port_branches.log | \
		{ grep -E '^(flow:|Error)' || true; }
	@cat $(FLOW_BUILD)/reports/port_branches.txt

# Hold buffers of the final layout by class, and the clock arrivals at the registers on either side of
# the register-to-register ones, at FF and SS in func and shift, one session each
HOLD_SESSIONS := func_FF func_SS shift_FF shift_SS

.PHONY: hold-classes
hold-classes:
	@for file in final.v final.odb reports/final_timing.txt; do \
		test -f $(FLOW_BUILD)/$$file || { echo "make: no $(FLOW_BUILD)/$$file"; exit 1; }; done
	@mkdir -p $(FLOW_BUILD)/reports/hold_paths $(LOG_DIR)
	@for session in $(HOLD_SESSIONS); do \
		mode=$${session%_*}; corner=$${session#*_}; \
		case $$corner in SS) name=slow;; FF) name=fast;; esac; \
		echo "make: hold paths $$session, log in $(LOG_DIR)/hold_classes_$$session.log"; \
		HOLD_DB=$(FLOW_BUILD)/final.odb HOLD_CORNER=$$name HOLD_SDC=constraints/$(TOP).$$mode.sdc \
			HOLD_OUT=$(FLOW_BUILD)/reports/hold_paths/$$session.txt $(LAYOUT_RUN) flow/hold_classes.tcl \
			> $(LOG_DIR)/hold_classes_$$session.log 2>&1 || { tail -n 20 $(LOG_DIR)/hold_classes_$$session.log; exit 1; }; \
		grep '^flow:' $(LOG_DIR)/hold_classes_$$session.log; \
	done
	$(PYTHON) scripts/hold_classes.py --netlist $(FLOW_BUILD)/final.v --lef $(LEF_FILES) \
		--stage $(FLOW_BUILD)/reports/final_timing.txt --paths $(FLOW_BUILD)/reports/hold_paths \
		--out $(FLOW_BUILD)/reports/hold_classes.txt

# Share of flops behind a clock gate of the final layout
gated-share: $(FLOW_BUILD)/final.v
	$(PYTHON) scripts/gated_share.py --settings $(SETTINGS) $<

# Macro power of the sign-off run, each with its adder, against the specified power
check-macro-power:
	$(PYTHON) scripts/check_macro_power.py --report $(BUILD)/signoff/$(PART_NAME)/power/instances.tsv \
		--configuration $(SIGNOFF_CONFIG)

# Compare points of the sign-off's RTL check, proved or left to random cycles, by register family
.PHONY: rtl-points
RTL_POINTS_FLAGS ?=

rtl-points:
	$(PYTHON) scripts/rtl_points.py $(BUILD)/signoff/$(PART_NAME) $(RTL_POINTS_FLAGS)

# Each check must fail on its committed bad inputs
check-selftest: $(FLOW_BUILD)/final.v $(FLOW_BUILD)/final.def
	$(PYTHON) scripts/fourstate_reset.py --selftest --work $(CHECKS)/fourstate
	$(PYTHON) scripts/scan_shift.py --selftest --netlist $(FLOW_BUILD)/final.v --chains $(CHAINS) --work $(CHECKS)/scan
	$(PYTHON) scripts/check_slvt.py --selftest --settings $(SETTINGS) $(FLOW_BUILD)/final.def
	$(PYTHON) scripts/clock_tree_cases.py --check
	$(PYTHON) scripts/check_clock_tree.py --selftest --netlist $(FLOW_BUILD)/final.v --settings $(SETTINGS)
	$(PYTHON) scripts/check_macro_power.py --selftest
	$(PYTHON) scripts/hold_classes.py --selftest
	$(PYTHON) scripts/model_hold.py --selftest
	$(PYTHON) scripts/gated_share.py --selftest --settings $(SETTINGS)
	$(MAKE) --no-print-directory power-run-selftest
	$(PYTHON) scripts/channel_registers.py --selftest
	$(PYTHON) scripts/check_spares.py --selftest --def $(FLOW_BUILD)/final.def --lef $(LEF_FILES) --settings $(SETTINGS)
	$(PYTHON) scripts/check_floorplan.py --selftest --floorplan $(FLOW_BUILD)/floorplan.def --placed $(FLOW_BUILD)/placed.def \
		--lef $(LEF_FILES) --settings $(SETTINGS) --part $(PART_NAME) --limits $(PART_LIMITS)
	$(MAKE) --no-print-directory settings-selftest

# Both settings readers must stop on each bad input at its line and read the parts' folders alike
settings-selftest:
	$(PYTHON) scripts/settings_selftest.py --bad tests/settings --good flow/settings/standard flow/settings/compact

# Checks of the layout, run one after the other so that every result is printed
checks: $(FLOW_BUILD)/final.v $(FLOW_BUILD)/final.def
	@failed=; for check in check-fourstate check-fourstate-netlist check-scan check-slvt check-clock-tree sram-gates \
		check-floorplan check-spares gated-share power-run check-selftest; do $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; done; \
		if [ -n "$$failed" ]; then echo "make: failed:$$failed"; exit 1; fi

# Setup, hold and limits of the final layout alone, between layouts
signoff-slack: $(FLOW_BUILD)/final.def
	signoff run $(SIGNOFF_CONFIG) --only slack,electrical --out $(BUILD)/signoff_slack

# Documents, rendered with warnings as errors
docs:
	@mkdir -p $(BUILD)/doc
	@test -n "$(wildcard doc/*.rst)" || { echo "make: no documents in doc/"; exit 1; }
	@for file in doc/*.rst; do \
		echo "make: rendering $$file"; \
		$(PYTHON) -m docutils --halt=warning $$file $(BUILD)/doc/$$(basename $$file .rst).html; \
	done

SIGNOFF_FLAGS ?=
SIGNOFF_JOBS ?= 8

clean-flow:
	rm -rf $(LOG_DIR) $(FLOW_BUILD)/reports $(addprefix $(FLOW_BUILD)/,*.stamp *.odb *.def *.v *.spef *.gds *.png floorplan.json \
		floorplan_plan.tcl)

# Hand-off views and their read-back, the ECO machinery, the metal-only change, and the rebuilds of
# earlier releases
include mk/handoff.mk mk/eco.mk mk/power.mk mk/metal.mk mk/window.mk
include mk/release.mk
include mk/bench.mk

# Sign-off of one part's layout: the layout to GDS, the sign-off run, then the own checks of the
# layout. Every check goes ahead when another fails, and the target fails if any did.
# SIGNOFF_FLAGS=--record renews the part's figures in runs/signoff.csv.
.PHONY: signoff signoff-part

signoff-part: $(FLOW_BUILD)/final.gds $(FLOW_BUILD)/final.def
	@mkdir -p $(BUILD)/signoff
	@status=0; \
	echo "make: sign-off of $(PART_NAME), log in $(BUILD)/signoff/$(PART_NAME).log"; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$(PART_NAME) \
		2>&1 | tee $(BUILD)/signoff/$(PART_NAME).log || status=1; \
	grep -E '^(FAIL|ERROR|SIGNOFF)' $(BUILD)/signoff/$(PART_NAME).log || status=1; \
	$(MAKE) --no-print-directory -k checks check-macro-power || status=1; \
	if [ $$status -ne 0 ]; then echo "make: sign-off failed"; else echo "make: sign-off passed for $(PART_NAME)"; fi; \
	exit $$status

# The project's sign-off: every part from synthesis to its own checks, in its own build folder, one
# part after the other. Each part keeps the thread counts that its released DEF was built with, and
# two parts side by side would need twice the long stages' threads. PART on the command line signs
# off that part alone.
ifeq ($(origin PART),command line)
SIGNOFF_PARTS ?= $(PART)
else
SIGNOFF_PARTS ?= standard compact
endif
ifneq ($(filter-out standard compact,$(SIGNOFF_PARTS)),)
$(error SIGNOFF_PARTS holds only standard and compact, not '$(SIGNOFF_PARTS)')
endif
SIGNOFF_NAMES := $(foreach part,$(SIGNOFF_PARTS),$(PART_NAME_$(part)))
part_folder = $(if $(filter command line,$(origin BUILD)),$(BUILD),$(PART_BUILD_$(1)))

signoff:
	@if [ $(words $(SIGNOFF_PARTS)) -gt 1 ] && [ "$(origin BUILD)" = "command line" ]; then \
		echo "make: BUILD names one part's folder, so give PART with it"; exit 1; fi
	@status=0; passed=(); failed=(); \
	for entry in $(foreach part,$(SIGNOFF_PARTS),$(part):$(PART_NAME_$(part)):$(call part_folder,$(part))); do \
		IFS=: read -r part name folder <<< "$$entry"; \
		echo "make: part $$part ($$name) in $$folder"; \
		rm -f $$folder/signoff/$$name.log; \
		if $(MAKE) --no-print-directory signoff-part PART=$$part; then passed+=($$name); else failed+=($$name); status=1; fi; \
	done; \
	echo "make: verdicts of $(SIGNOFF_NAMES)"; \
	for entry in $(foreach part,$(SIGNOFF_PARTS),$(PART_NAME_$(part)):$(call part_folder,$(part))); do \
		IFS=: read -r name folder <<< "$$entry"; \
		grep -E '^SIGNOFF ' $$folder/signoff/$$name.log 2>/dev/null || { echo "make: no verdict line for $$name"; status=1; }; \
	done; \
	if [ $$status -eq 0 ]; then echo "make: sign-off passed for $(subst $(space), and ,$(SIGNOFF_NAMES))"; \
	else echo "make: sign-off failed for $${failed[*]:-no part}; passed for $${passed[*]:-no part}"; fi; \
	exit $$status
