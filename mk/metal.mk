# Metal-only change
# A patch that only reconnects pins of the cells that are there, spares among them, is applied to
# a copy of a routed layout, and the changed nets are routed again. Every cell, fill included,
# keeps its master and place. Nothing here runs as part of the main flow or its sign-off.
.PHONY: metal-change metal-change-config metal-change-selftest metal-equiv

METAL_BASE ?=
METAL_PATCH ?=
METAL_OUT ?=
METAL_NAME ?= $(notdir $(abspath $(METAL_OUT)))
METAL_LOGS := $(METAL_OUT)/logs
METAL_CONFIG := $(METAL_OUT)/signoff.toml

# Stop before anything is built when the change lacks its patch or folders
ifneq ($(filter metal-change metal-change-config,$(MAKECMDGOALS)),)
ifeq ($(strip $(METAL_PATCH)),)
$(error METAL_PATCH names no patch, so there is no metal-only change to make)
endif
ifeq ($(wildcard $(METAL_PATCH)),)
$(error no patch $(METAL_PATCH))
endif
ifeq ($(wildcard $(METAL_BASE)/final.odb $(METAL_BASE)/final.def),)
$(error METAL_BASE must name a routed layout folder with final.odb and final.def)
endif
ifeq ($(strip $(METAL_OUT)),)
$(error METAL_OUT names no folder for the changed layout)
endif
ifneq ($(filter $(abspath $(METAL_BASE)) $(abspath $(FLOW_BUILD)),$(abspath $(METAL_OUT))),)
$(error METAL_OUT must be a folder of its own, not the start layout's or the main flow's)
endif
endif

# Keep the wall time of a step in the log folder
define metal_timed
	@mkdir -p $(METAL_LOGS)
	@start=$$(date +%s.%N); $(2); echo "$$(date +%s.%N) - $$start" | bc > $(METAL_LOGS)/$(1).seconds
endef

# Run one step in the layout tool
define metal_stage
	@echo "make: $(METAL_NAME) $(2) step, log in $(METAL_LOGS)/$(2).log"
	$(call metal_timed,$(2),FLOW_BUILD=$(METAL_OUT) ECO_NAME=$(METAL_NAME) NUM_THREADS=$(NUM_THREADS) $(3) \
		$(LAYOUT_RUN) $(1) 2>&1 | tee $(METAL_LOGS)/$(2).log | { grep --line-buffered -E '^(flow:|Error|\[ERROR)' || true; })
endef

# Check the patch against the start layout and write its edits
$(METAL_OUT)/patch.tcl $(METAL_OUT)/patch.json &: $(METAL_PATCH) $(METAL_BASE)/final.def scripts/metal_patch.py \
		$(METAL_BASE_CHECK)
	@mkdir -p $(METAL_OUT)
	$(call metal_timed,patch,$(PYTHON) scripts/metal_patch.py --patch $(METAL_PATCH) --def $(METAL_BASE)/final.def \
		--lef $(LEF_FILES) --tcl $(METAL_OUT)/patch.tcl --json $(METAL_OUT)/patch.json)

# Time the start in both modes, reconnect and route, report as the main flow does, and time the
# change in both modes
METAL_STAGE_SOURCES := flow/metal_change.tcl flow/eco_change/settings.tcl flow/eco_change/edit.tcl \
	flow/eco_change/time.tcl flow/final.tcl flow/scan_listing.tcl flow/sram_clocks.tcl $(SETTINGS)/eco.tcl \
	$(SETTINGS)/route.tcl $(SETTINGS)/place.tcl $(SETTINGS)/scan.tcl flow/clock_tree.tcl flow/port_clocks.tcl \
	$(SETTINGS)/cts.tcl $(COMMON)

$(METAL_OUT)/final.odb $(METAL_OUT)/final.def $(METAL_OUT)/final.v &: $(METAL_OUT)/patch.tcl $(METAL_BASE)/final.odb \
		$(FLOW_SDC) $(SHIFT_SDC) $(METAL_STAGE_SOURCES)
	rm -f $(METAL_OUT)/final.odb $(METAL_OUT)/final.def $(METAL_OUT)/final.v
	$(call metal_stage,flow/eco_change/time.tcl,before,ECO_TIMING_DB=$(METAL_BASE)/final.odb ECO_TIMING_LABEL=before)
	$(call metal_stage,flow/metal_change.tcl,apply,METAL_START=$(METAL_BASE)/final.odb METAL_EDITS=$(METAL_OUT)/patch.tcl)
	$(call metal_stage,flow/final.tcl,final)
	$(call metal_stage,flow/eco_change/time.tcl,after,ECO_TIMING_DB=$(METAL_OUT)/final.odb ECO_TIMING_LABEL=after)

# Layout stream, as for the main line
$(METAL_OUT)/final.gds: $(METAL_OUT)/final.def flow/gds.py
	@echo "make: $(METAL_NAME) gds step, log in $(METAL_LOGS)/gds.log"
	$(call metal_timed,gds,$(KLAYOUT_PYTHON) flow/gds.py --def $(METAL_OUT)/final.def --lyt $(LAYER_TECH) --lef $(GDS_LEF) \
		--cells $(CELL_GDS) --black-box fakeram7_256x256 fakeram7_64x256 --out $@ 2>&1 | tee $(METAL_LOGS)/gds.log)

# Cells changed, which must be none, nets rerouted, and ends that the change broke, which must be none
$(METAL_OUT)/figures.json $(METAL_OUT)/figures.txt &: $(METAL_OUT)/final.def $(METAL_BASE)/final.def \
		flow/eco_change/figures.py
	$(call metal_timed,figures,$(PYTHON) flow/eco_change/figures.py --metal-only --start $(METAL_BASE)/final.def \
		--final $(METAL_OUT)/final.def --reports $(METAL_OUT)/reports --label $(METAL_NAME) \
		--json $(METAL_OUT)/figures.json --text $(METAL_OUT)/figures.txt)

METAL_STEPS := patch before apply final after gds figures

metal-change: $(METAL_OUT)/final.gds $(METAL_OUT)/figures.json
	@for step in $(METAL_STEPS); do \
		if [ -f $(METAL_LOGS)/$$step.seconds ]; then printf 'make: $(METAL_NAME) %-8s %7.1f s\n' $$step $$(cat $(METAL_LOGS)/$$step.seconds); fi; \
	done

# Sign-off configuration of the change, rendered for its folders. METAL_DESIGN and METAL_SYNTH
# name the patched copy's design description and netlist for a functional change.
METAL_DESIGN ?= design.json
METAL_SYNTH ?= $(SYNTH_NETLIST)

$(METAL_CONFIG): $(METAL_OUT)/patch.json signoff/metal_template.toml.in $(SIGNOFF_CONFIG) scripts/metal_config.py
	$(PYTHON) scripts/metal_config.py --summary $(METAL_OUT)/patch.json --name $(METAL_NAME) --base $(METAL_BASE) \
		--main $(SIGNOFF_CONFIG) --part $(PART_NAME) \
		--folder $(METAL_OUT) --design $(METAL_DESIGN) --synth $(METAL_SYNTH) --out $@
	signoff validate $@

metal-change-config: $(METAL_CONFIG)
	@echo "make: sign-off configuration of $(METAL_NAME) in $(METAL_CONFIG)"

# The patch check and the figures must refuse their bad inputs
METAL_SELFTEST_DEF ?= $(FLOW_BUILD)/final.def

metal-change-selftest:
	$(PYTHON) scripts/metal_patch.py --selftest --def $(METAL_SELFTEST_DEF) --lef $(LEF_FILES)
	$(PYTHON) flow/eco_change/figures.py --selftest

# Equivalence of a changed layout's netlist with the patched RTL, through the patched copy's
# synthesized netlist. A pass is a proof alone.
METAL_EQUIV_DIR = $(METAL_OUT)/equiv

metal-equiv:
	@test -f $(METAL_OUT)/final.v || { echo "make: no changed netlist $(METAL_OUT)/final.v"; exit 1; }
	@test -f $(METAL_DESIGN) -a -f $(METAL_SYNTH) || { echo "make: no $(METAL_DESIGN) or $(METAL_SYNTH)"; exit 1; }
	$(METAL_EQUIV_COMMAND)
