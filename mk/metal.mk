# Metal-only change
# A patch that only reconnects pins of the cells that are there, spares among them, is applied to
# a copy of a routed layout, and the changed nets are routed again. Every cell, fill included,
# keeps its master and place. Nothing here runs as part of the main flow or its sign-off.
.PHONY: metal-change metal-change-config metal-change-selftest metal-equiv eco2-equiv eco2-equiv-selftest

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
	flow/eco_change/time.tcl flow/final.tcl flow/scan_listing.tcl flow/sram_clocks.tcl flow/settings/eco.tcl \
	flow/settings/route.tcl flow/settings/place.tcl flow/settings/scan.tcl $(COMMON)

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

$(METAL_CONFIG): $(METAL_OUT)/patch.json signoff/metal_template.toml.in signoff/$(TOP).toml scripts/metal_config.py
	$(PYTHON) scripts/metal_config.py --summary $(METAL_OUT)/patch.json --name $(METAL_NAME) --base $(METAL_BASE) \
		--folder $(METAL_OUT) --design $(METAL_DESIGN) --synth $(METAL_SYNTH) --out $@
	signoff validate $@

metal-change-config: $(METAL_CONFIG)
	@echo "make: sign-off configuration of $(METAL_NAME) in $(METAL_CONFIG)"

# The patch check and the figures must refuse their bad inputs
METAL_SELFTEST_DEF ?= $(FLOW_BUILD)/final.def

metal-change-selftest:
	$(PYTHON) scripts/metal_patch.py --selftest --def $(METAL_SELFTEST_DEF) --lef $(LEF_FILES)
	$(PYTHON) flow/eco_change/figures.py --selftest

# Own checks of the release 2.2 layout
# The checks of the main line, run on the layout that the metal-only change wrote, with the spares
# that it used. The four-state and scan checks and the power run read the patched copy of the
# sources, whose benches and models they simulate. The start layout's floorplan, listing and
# clock report are read as they are, and nothing here rebuilds it.
.PHONY: eco2-checks eco2-check-source eco2-check-fourstate eco2-check-fourstate-netlist eco2-check-scan \
	eco2-check-slvt eco2-check-clock-tree eco2-check-floorplan eco2-check-spares eco2-gated-share eco2-power-run \
	eco2-check-macro-power eco2-check-selftest

ECO2_LAYOUT ?= $(BUILD)/eco2/layout
ECO2_BASE ?= $(FLOW_BUILD)
ECO2_SPARES ?= eco/eco2_spares.txt
ECO2_COPY := $(BUILD)/eco2/src
ECO2_CHECKS ?= $(ECO2_LAYOUT)/checks
ECO2_POWER_OUT ?= $(ECO2_LAYOUT)/power
ECO2_POWER_BOUNDS ?= tests/power/bounds_2.2.json
ECO2_SIGNOFF ?= $(BUILD)/signoff/$(TOP)_eco2
ECO2_CONFIG := signoff/$(TOP)_eco2.toml
ECO2_COPIED_SCRIPTS := fourstate_reset.py scan_shift.py kit_cells.py used_spares.py power_run.py power_cells.tcl
ECO2_SPARES_ARG = --used-spares $(ECO2_SPARES)

# Stop when the changed layout or the list of used spares is missing
define eco2_inputs
	@test -f $(ECO2_LAYOUT)/final.def -a -f $(ECO2_LAYOUT)/final.v || { echo "make: no changed layout in $(ECO2_LAYOUT), \
		which make metal-change METAL_OUT=$(ECO2_LAYOUT) writes"; exit 1; }
	@test -f $(ECO2_SPARES) || { echo "make: no list of used spares $(ECO2_SPARES)"; exit 1; }
endef

# Patch a copy of the sources and put the current checks beside it
eco2-check-source:
	@$(MAKE) --no-print-directory eco-change-source ECO=eco2
	@mkdir -p $(ECO2_COPY)/scripts
	cp $(addprefix scripts/,$(ECO2_COPIED_SCRIPTS)) $(ECO2_COPY)/scripts/

eco2-check-fourstate: eco2-check-source
	$(PYTHON) $(ECO2_COPY)/scripts/fourstate_reset.py --work $(ECO2_CHECKS)/fourstate

eco2-check-fourstate-netlist: eco2-check-source
	$(eco2_inputs)
	$(PYTHON) $(ECO2_COPY)/scripts/fourstate_reset.py --netlist $(ECO2_LAYOUT)/final.v --work $(ECO2_CHECKS)/fourstate

eco2-check-scan: eco2-check-source
	$(eco2_inputs)
	$(PYTHON) $(ECO2_COPY)/scripts/scan_shift.py --netlist $(ECO2_LAYOUT)/final.v \
		--chains $(ECO2_LAYOUT)/reports/scan_chains.txt --work $(ECO2_CHECKS)/scan $(ECO2_SPARES_ARG)

eco2-check-slvt:
	$(eco2_inputs)
	$(PYTHON) scripts/check_slvt.py $(ECO2_LAYOUT)/final.def $(ECO2_SPARES_ARG)

eco2-check-clock-tree:
	$(eco2_inputs)
	$(PYTHON) scripts/check_clock_tree.py --report $(ECO2_LAYOUT)/reports/clock_tree.txt \
		--sram-report $(ECO2_LAYOUT)/reports/final_sram_advance.txt --netlist $(ECO2_LAYOUT)/final.v \
		--base-report $(ECO2_BASE)/reports/clock_tree.txt $(ECO2_SPARES_ARG)

# The floorplan items judge the start layout's placed design, as for the main line, because the
# change moves no cell. The scan items read the changed DEF without its wiring, since a routed
# DEF would give the check wire points as pins.
eco2-check-floorplan:
	$(eco2_inputs)
	$(PYTHON) scripts/def_placement.py --def $(ECO2_LAYOUT)/final.def --out $(ECO2_CHECKS)/placed.def
	$(PYTHON) scripts/check_floorplan.py --floorplan $(ECO2_BASE)/floorplan.def --placed $(ECO2_BASE)/placed.def \
		--scan-def $(ECO2_CHECKS)/placed.def --lef $(LEF_FILES) --settings flow/settings $(ECO2_SPARES_ARG)

eco2-check-spares:
	$(eco2_inputs)
	$(PYTHON) scripts/check_spares.py --def $(ECO2_LAYOUT)/final.def --lef $(LEF_FILES) $(ECO2_SPARES_ARG)

eco2-gated-share:
	$(eco2_inputs)
	$(PYTHON) scripts/gated_share.py $(ECO2_LAYOUT)/final.v $(ECO2_SPARES_ARG)

# Power of the workload and the idle stretch, judged against the release's target
ECO2_POWER_ARGS = --netlist $(ECO2_LAYOUT)/final.v --odb $(ECO2_LAYOUT)/final.odb --out $(ECO2_POWER_OUT) \
	--timeout $(POWER_TIMEOUT) --spare-prefix $(POWER_SPARE_PREFIX) $(ECO2_SPARES_ARG)

eco2-power-run: eco2-check-source
	$(eco2_inputs)
	$(PYTHON) $(ECO2_COPY)/scripts/power_run.py $(ECO2_POWER_ARGS) --mode judge --bounds $(ECO2_POWER_BOUNDS)

eco2-check-macro-power:
	$(PYTHON) scripts/check_macro_power.py --report $(ECO2_SIGNOFF)/power/instances.tsv --configuration $(ECO2_CONFIG)

# Each check must fail on its bad inputs, the lists of used spares that do not match the layout among them
eco2-check-selftest: eco2-check-source
	$(eco2_inputs)
	$(PYTHON) $(ECO2_COPY)/scripts/fourstate_reset.py --selftest --work $(ECO2_CHECKS)/fourstate
	$(PYTHON) $(ECO2_COPY)/scripts/scan_shift.py --selftest --netlist $(ECO2_LAYOUT)/final.v \
		--chains $(ECO2_LAYOUT)/reports/scan_chains.txt --work $(ECO2_CHECKS)/scan $(ECO2_SPARES_ARG)
	$(PYTHON) scripts/check_slvt.py --selftest $(ECO2_LAYOUT)/final.def $(ECO2_SPARES_ARG)
	$(PYTHON) scripts/check_clock_tree.py --selftest --netlist $(ECO2_LAYOUT)/final.v $(ECO2_SPARES_ARG)
	$(PYTHON) scripts/check_macro_power.py --selftest
	$(PYTHON) scripts/gated_share.py --selftest
	$(PYTHON) $(ECO2_COPY)/scripts/power_run.py $(ECO2_POWER_ARGS) --selftest
	$(PYTHON) $(ECO2_COPY)/scripts/power_run.py --check-selftest $(POWER_FIXTURE) --bounds tests/power/bounds_2.1.json
	$(PYTHON) scripts/channel_registers.py --selftest
	$(PYTHON) scripts/check_spares.py --selftest --def $(ECO2_LAYOUT)/final.def --lef $(LEF_FILES) $(ECO2_SPARES_ARG)
	$(PYTHON) scripts/def_placement.py --def $(ECO2_LAYOUT)/final.def --out $(ECO2_CHECKS)/placed.def
	$(PYTHON) scripts/check_floorplan.py --selftest --floorplan $(ECO2_BASE)/floorplan.def --placed $(ECO2_BASE)/placed.def \
		--scan-def $(ECO2_CHECKS)/placed.def --lef $(LEF_FILES) --settings flow/settings $(ECO2_SPARES_ARG)
	$(PYTHON) scripts/metal_patch.py --selftest --def $(ECO2_BASE)/final.def --lef $(LEF_FILES)
	$(PYTHON) flow/eco_change/figures.py --selftest

# Checks of the changed layout, one after the other so that every result is printed
eco2-checks:
	@failed=; for check in eco2-check-fourstate eco2-check-fourstate-netlist eco2-check-scan eco2-check-slvt \
		eco2-check-clock-tree eco2-check-floorplan eco2-check-spares eco2-gated-share eco2-power-run \
		eco2-check-macro-power eco2-check-selftest; do $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; done; \
		if [ -n "$$failed" ]; then echo "make: failed:$$failed"; exit 1; fi

# Equivalence of a changed layout's netlist with the patched RTL, through the patched copy's
# synthesized netlist. A pass is a proof alone.
METAL_EQUIV_DIR = $(METAL_OUT)/equiv

metal-equiv:
	@test -f $(METAL_OUT)/final.v || { echo "make: no changed netlist $(METAL_OUT)/final.v"; exit 1; }
	@test -f $(METAL_DESIGN) -a -f $(METAL_SYNTH) || { echo "make: no $(METAL_DESIGN) or $(METAL_SYNTH)"; exit 1; }
	$(METAL_EQUIV_COMMAND)

# Release 2.2, the frame-done change on the release 2.1 layout, in build/eco2/layout
ECO2_BUILD := $(BUILD)/eco2

eco2-equiv: METAL_OUT = $(ECO2_BUILD)/layout
eco2-equiv: METAL_DESIGN = $(ECO2_BUILD)/design.json
eco2-equiv: METAL_SYNTH = $(ECO2_BUILD)/synth/$(TOP).v
eco2-equiv: $(ECO2_BUILD)/design.json $(ECO2_BUILD)/synth/$(TOP).v
	$(MAKE) --no-print-directory metal-equiv METAL_OUT=$(METAL_OUT) METAL_DESIGN=$(METAL_DESIGN) METAL_SYNTH=$(METAL_SYNTH)

# The job must find a difference in the change with one pin on the wrong net, read data bit 0
# taken from bit 1. METAL_BASE names a copy of the release 2.1 layout.
ECO2_BAD_PATCH := tests/metal/eco2_wrong_bit.metal
ECO2_BAD := $(ECO2_BUILD)/bad_bit

eco2-equiv-selftest: $(ECO2_BUILD)/design.json $(ECO2_BUILD)/synth/$(TOP).v
	@test -n "$(METAL_BASE)" || { echo "make: METAL_BASE names no copy of the release 2.1 layout"; exit 1; }
	$(MAKE) --no-print-directory metal-change METAL_BASE=$(METAL_BASE) METAL_PATCH=$(ECO2_BAD_PATCH) METAL_OUT=$(ECO2_BAD)
	@if $(MAKE) --no-print-directory metal-equiv METAL_OUT=$(ECO2_BAD) METAL_DESIGN=$(ECO2_BUILD)/design.json \
		METAL_SYNTH=$(ECO2_BUILD)/synth/$(TOP).v > $(ECO2_BAD)/equiv.log 2>&1; then \
		echo "make: eco2 equivalence selftest FAILED, $(ECO2_BAD_PATCH) passed"; exit 1; fi
	@tail -n 3 $(ECO2_BAD)/equiv.log
	@grep -q '^equiv: DIFFERENT in .*/gates$$' $(ECO2_BAD)/equiv.log || \
		{ echo "make: eco2 equivalence selftest FAILED, the job found no difference"; exit 1; }
	@echo "make: eco2 equivalence selftest passed, $(ECO2_BAD_PATCH) is not equivalent"
