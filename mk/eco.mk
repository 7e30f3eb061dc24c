# Functional ECO
# The change is synthesized from a patched copy of the sources and applied to a copy of the
# routed database of the main line, which the rules above rebuild from the committed sources
# first. ECO names the change, its patches eco/$(ECO)_*.patch, its build folder and its sign-off
# configuration.
.PHONY: eco-change-patches eco-change-source eco-change-synth eco-change-cone eco-change eco-change-config \
	eco-change-signoff

ECO ?=
ECO_PATCH_DIR ?= eco
ECO_BUILD := $(BUILD)/$(ECO)
ECO_COPY := $(ECO_BUILD)/src
ECO_LOGS := $(ECO_BUILD)/logs
ECO_PATCHES := $(sort $(wildcard $(ECO_PATCH_DIR)/$(ECO)_*.patch))
ECO_COPIED := rtl tb model models tests tools constraints design.json
ECO_CONFIG ?= signoff/$(TOP)_$(ECO).toml

# Stop every target of the change that has no patch, before anything is built
eco-change-patches:
	@test -n "$(ECO)" || { echo "make: ECO names no change"; exit 1; }
	@test -n "$(ECO_PATCHES)" || { echo "make: no patch $(ECO_PATCH_DIR)/$(ECO)_*.patch, so there is no change $(ECO)"; \
		exit 1; }

# Keep the wall time of a step in the log folder
define eco_timed
	@mkdir -p $(ECO_LOGS)
	@start=$$(date +%s.%N); $(2); echo "$$(date +%s.%N) - $$start" | bc > $(ECO_LOGS)/$(1).seconds
endef

# Copy the sources and apply every patch of the change
ECO_COPIED_FILES := $(shell find $(ECO_COPIED) -type f -not -name '*.pyc' -not -path '*/__pycache__/*' | sort)

$(ECO_BUILD)/source.stamp: private LOG_DIR = $(ECO_LOGS)
$(ECO_BUILD)/source.stamp: $(ECO_COPIED_FILES) $(ECO_PATCHES) FORCE | eco-change-patches
	$(stamp)

$(ECO_COPY)/patches.txt: $(ECO_BUILD)/source.stamp | eco-change-patches
	rm -rf $(ECO_COPY)
	mkdir -p $(ECO_COPY)
	cp -a --parents $(ECO_COPIED) $(ECO_COPY)/
	@for patch in $(ECO_PATCHES); do \
		echo "make: applying $$patch"; \
		patch -p1 --batch --forward --no-backup-if-mismatch -d $(ECO_COPY) < $$patch; \
	done
	sha256sum $(ECO_PATCHES) > $@

# Design description for the sign-off, with the copied files named by their path in the copy
$(ECO_BUILD)/design.json: $(ECO_COPY)/patches.txt scripts/eco_design.py | eco-change-patches
	$(PYTHON) scripts/eco_design.py --copy $(ECO_COPY) --out $@

eco-change-source: $(ECO_COPY)/patches.txt $(ECO_BUILD)/design.json

# Synthesize the patched copy with the main line's script and settings. The stamp covers the
# synthesis inputs alone, so that a patch of the testbench does not start the ECO again.
ECO_SYNTH_DIR := $(abspath $(ECO_BUILD))/synth
ECO_SYNTH := $(ECO_BUILD)/synth/$(TOP).v
ECO_RTL_FILES = $(shell cd $(ECO_COPY) && $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

$(ECO_BUILD)/synth.stamp: $(ECO_COPY)/patches.txt $(TOOLS_MK) FORCE | eco-change-patches
	@{ echo '$(SYNTH_EXE)'; sha256sum $(TOOLS_MK); cd $(ECO_COPY) && sha256sum tools/synth.tcl $(SYNTH_SDC) $(ECO_RTL_FILES); } | \
		sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "make: $(ECO) synthesis inputs changed"; fi

$(ECO_SYNTH): private SYNTH_DIR = $(ECO_SYNTH_DIR)
$(ECO_SYNTH): private SYNTH_NETLIST = $(ECO_SYNTH_DIR)/$(TOP).v
$(ECO_SYNTH): private SYNTH_REPORT = $(ECO_SYNTH_DIR)/report.txt
$(ECO_SYNTH): private RTL_FILES = $(ECO_RTL_FILES)
$(ECO_SYNTH): $(ECO_BUILD)/synth.stamp | eco-change-patches
	@echo "make: synthesis of the patched copy, log in $(ECO_SYNTH_DIR)/synth.log"
	$(call eco_timed,synth,(cd $(ECO_COPY) && $(SYNTH_COMMAND)))

eco-change-synth: $(ECO_SYNTH)

# Changed cone between the main line's netlist and the patched one
$(ECO_BUILD)/cone.json $(ECO_BUILD)/cone.txt $(ECO_BUILD)/cone.tcl &: $(ECO_SYNTH) $(SYNTH_NETLIST) \
		$(FLOW_BUILD)/final.v scripts/eco_cone.py $(ECO_EQUIV_INPUTS) | eco-change-patches
	rm -rf $(ECO_BUILD)/cone_work
	$(call eco_timed,cone,$(PYTHON) scripts/eco_cone.py --start $(SYNTH_NETLIST) --changed $(ECO_SYNTH) \
		--layout $(FLOW_BUILD)/final.v --prefix $(ECO)_ --json $(ECO_BUILD)/cone.json --report $(ECO_BUILD)/cone.txt \
		--tcl $(ECO_BUILD)/cone.tcl --work $(ECO_BUILD)/cone_work 2>&1 | tee $(ECO_LOGS)/cone.log)

eco-change-cone: $(ECO_BUILD)/cone.json

# The change on a copy of the routed database: time the start in both modes, apply the cone,
# write the final database, netlist and chain listing, report them as the main flow does, and
# time them in both modes again. ECO_SCAN_EN_DELAY=1 also puts the scan_en delay of release 1.1
# behind the port buffer.
ECO_START := $(FLOW_BUILD)/final.odb
ECO_SCAN_EN_DELAY ?=
ECO_STAGE_SOURCES := $(wildcard flow/eco_change/*.tcl) flow/final.tcl flow/scan_listing.tcl flow/sram_clocks.tcl \
	$(SETTINGS)/eco.tcl $(SETTINGS)/route.tcl $(SETTINGS)/place.tcl $(SETTINGS)/scan.tcl flow/clock_tree.tcl \
	flow/port_clocks.tcl $(SETTINGS)/cts.tcl $(COMMON)

# Run one step of the ECO in the layout tool with its own settings
define eco_stage
	@echo "make: $(ECO) $(2) step, log in $(ECO_LOGS)/$(2).log"
	$(call eco_timed,$(2),FLOW_BUILD=$(ECO_BUILD) ECO_NAME=$(ECO) NUM_THREADS=$(3) $(4) \
		$(LAYOUT_RUN) $(1) 2>&1 | tee $(ECO_LOGS)/$(2).log | { grep --line-buffered -E '^(flow:|Error|\[ERROR)' || true; })
endef

$(ECO_BUILD)/eco.stamp: private LOG_DIR = $(ECO_LOGS)
$(ECO_BUILD)/eco.stamp: $(ECO_BUILD)/cone.tcl $(ECO_START) $(FLOW_SDC) $(SHIFT_SDC) $(ECO_STAGE_SOURCES) FORCE \
		| eco-change-patches
	@mkdir -p $(@D) $(ECO_LOGS)
	@{ echo '$(LAYOUT_RUN) $(PLATFORM_DIR) scan_en delay $(ECO_SCAN_EN_DELAY)'; sha256sum /dev/null $(filter-out FORCE,$^); } | \
		sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "make: $(ECO) stage inputs changed"; fi

$(ECO_BUILD)/final.odb $(ECO_BUILD)/final.def $(ECO_BUILD)/final.v &: $(ECO_BUILD)/eco.stamp | eco-change-patches
	rm -f $(ECO_BUILD)/final.odb $(ECO_BUILD)/final.def $(ECO_BUILD)/final.v
	$(call eco_stage,flow/eco_change/time.tcl,before,$(NUM_THREADS),ECO_TIMING_DB=$(ECO_START) ECO_TIMING_LABEL=before)
	$(call eco_stage,flow/eco_change/apply.tcl,apply,$(LONG_THREADS),ECO_START=$(ECO_START) \
		ECO_CONE=$(ECO_BUILD)/cone.tcl ECO_SCAN_EN_DELAY=$(ECO_SCAN_EN_DELAY))
	$(call eco_stage,flow/final.tcl,final,$(NUM_THREADS))
	$(call eco_stage,flow/eco_change/time.tcl,after,$(NUM_THREADS),ECO_TIMING_DB=$(ECO_BUILD)/final.odb ECO_TIMING_LABEL=after)

# Layout stream of the change, as for the main line
$(ECO_BUILD)/gds.stamp: private LOG_DIR = $(ECO_LOGS)
$(ECO_BUILD)/gds.stamp: $(ECO_BUILD)/final.def flow/gds.py FORCE | eco-change-patches
	$(stamp)

$(ECO_BUILD)/final.gds: $(ECO_BUILD)/gds.stamp | eco-change-patches
	@echo "make: $(ECO) gds step, log in $(ECO_LOGS)/gds.log"
	$(call eco_timed,gds,$(KLAYOUT_PYTHON) flow/gds.py --def $(ECO_BUILD)/final.def --lyt $(LAYER_TECH) --lef $(GDS_LEF) \
		--cells $(CELL_GDS) --black-box fakeram7_256x256 fakeram7_64x256 --out $@ 2>&1 | tee $(ECO_LOGS)/gds.log)

# Cells added, removed, resized and moved, and nets rerouted, against the start layout
$(ECO_BUILD)/figures.json $(ECO_BUILD)/figures.txt &: $(ECO_BUILD)/final.def $(FLOW_BUILD)/final.def \
		flow/eco_change/figures.py | eco-change-patches
	$(call eco_timed,figures,$(PYTHON) flow/eco_change/figures.py --start $(FLOW_BUILD)/final.def \
		--final $(ECO_BUILD)/final.def --reports $(ECO_BUILD)/reports --label $(ECO) --json $(ECO_BUILD)/figures.json \
		--text $(ECO_BUILD)/figures.txt)

ECO_STEPS := synth cone before apply final after gds figures

eco-change: $(ECO_BUILD)/final.gds $(ECO_BUILD)/figures.json $(ECO_BUILD)/design.json
	@for step in $(ECO_STEPS); do \
		if [ -f $(ECO_LOGS)/$$step.seconds ]; then printf 'make: $(ECO) %-8s %7.1f s\n' $$step $$(cat $(ECO_LOGS)/$$step.seconds); fi; \
	done

# Sign-off configuration of the change, written once from the template and the cone. It is
# never written over, because it is checked and committed with the bounds of the change.
$(ECO_CONFIG): | eco-change-patches $(ECO_BUILD)/cone.json
	$(PYTHON) scripts/eco_design.py --template signoff/eco_template.toml.in --main $(SIGNOFF_CONFIG) --cone $(ECO_BUILD)/cone.json \
		--eco $(ECO) $(if $(ECO_SCAN_EN_DELAY),--scan-en-delay) --out $@
	signoff validate $@

eco-change-config: $(ECO_CONFIG)
	@echo "make: sign-off configuration of $(ECO) in $(ECO_CONFIG)"

# Sign-off of the change alone. The configuration names the folders of the default build, and
# these settings point it at the build that make is given.
eco-change-signoff: $(ECO_BUILD)/final.gds $(ECO_BUILD)/final.def $(ECO_BUILD)/figures.json $(ECO_BUILD)/design.json \
		$(FLOW_BUILD)/final.def | eco-change-patches
	@test -f $(ECO_CONFIG) || { echo "make: no $(ECO_CONFIG), which make eco-change-config writes"; exit 1; }
	@mkdir -p $(BUILD)/signoff
	@echo "make: sign-off of $(TOP)_$(ECO), log in $(BUILD)/signoff/$(TOP)_$(ECO).log"
	@status=0; signoff run $(ECO_CONFIG) -D eco_build=$(ECO_BUILD) -D flow_build=$(FLOW_BUILD) -j $(SIGNOFF_JOBS) \
		$(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$(TOP)_$(ECO) > $(BUILD)/signoff/$(TOP)_$(ECO).log 2>&1 || status=1; \
	grep -E '^(FAIL|ERROR|SIGNOFF)' $(BUILD)/signoff/$(TOP)_$(ECO).log || status=1; \
	exit $$status

# Own checks of the ECO's layout, as for the main line. The four-state and scan checks run from
# the patched copy, whose design.json, models and benches they read.
.PHONY: eco-change-checks eco-change-check-fourstate eco-change-check-fourstate-netlist eco-change-check-scan \
	eco-change-check-slvt eco-change-check-clock-tree eco-change-check-floorplan eco-change-check-selftest \
	eco-change-check-macro-power

ECO_CHECKS := $(ECO_BUILD)/checks
ECO_REPORTS := $(ECO_BUILD)/reports
ECO_SCRIPTS := $(addprefix $(ECO_COPY)/scripts/,fourstate_reset.py scan_shift.py kit_cells.py)

$(ECO_COPY)/scripts/%.py: scripts/%.py $(ECO_COPY)/patches.txt | eco-change-patches
	@mkdir -p $(@D)
	cp $< $@

eco-change-check-fourstate: $(ECO_SCRIPTS)
	$(PYTHON) $(ECO_COPY)/scripts/fourstate_reset.py --work $(ECO_CHECKS)/fourstate

eco-change-check-fourstate-netlist: $(ECO_SCRIPTS) $(ECO_BUILD)/final.v
	$(PYTHON) $(ECO_COPY)/scripts/fourstate_reset.py --netlist $(ECO_BUILD)/final.v --work $(ECO_CHECKS)/fourstate

eco-change-check-scan: $(ECO_SCRIPTS) $(ECO_BUILD)/final.v
	$(PYTHON) $(ECO_COPY)/scripts/scan_shift.py --netlist $(ECO_BUILD)/final.v --chains $(ECO_REPORTS)/scan_chains.txt \
		--work $(ECO_CHECKS)/scan

eco-change-check-slvt: $(ECO_BUILD)/final.def
	$(PYTHON) scripts/check_slvt.py --settings $(SETTINGS) $<

eco-change-check-clock-tree: $(ECO_BUILD)/final.odb
	$(PYTHON) scripts/check_clock_tree.py --report $(ECO_REPORTS)/final_clock_tree.txt \
		--sram-report $(ECO_REPORTS)/final_sram_advance.txt --settings $(SETTINGS)

# The floorplan check reads connections from a placed DEF, where a routed one would give it wire
# points as pins, so it gets the ECO's final DEF without its wiring
eco-change-check-floorplan: $(FLOW_BUILD)/floorplan.def $(ECO_BUILD)/final.def
	$(PYTHON) scripts/def_placement.py --def $(ECO_BUILD)/final.def --out $(ECO_CHECKS)/placed.def
	$(PYTHON) scripts/check_floorplan.py --floorplan $(FLOW_BUILD)/floorplan.def --placed $(ECO_CHECKS)/placed.def \
		--lef $(LEF_FILES) --settings $(SETTINGS) --part $(PART_NAME) --limits $(PART_LIMITS)

eco-change-check-macro-power: | eco-change-patches
	$(PYTHON) scripts/check_macro_power.py --report $(BUILD)/signoff/$(TOP)_$(ECO)/power/instances.tsv \
		--configuration $(ECO_CONFIG)

# The checks that read the patched copy or the ECO's netlist, and the ECO's own scripts, must
# fail on their bad inputs
eco-change-check-selftest: $(ECO_SCRIPTS) $(ECO_BUILD)/final.v
	$(PYTHON) $(ECO_COPY)/scripts/fourstate_reset.py --selftest --work $(ECO_CHECKS)/fourstate
	$(PYTHON) $(ECO_COPY)/scripts/scan_shift.py --selftest --netlist $(ECO_BUILD)/final.v \
		--chains $(ECO_REPORTS)/scan_chains.txt --work $(ECO_CHECKS)/scan
	$(PYTHON) scripts/eco_cone.py --selftest --work $(ECO_CHECKS)/cone
	$(PYTHON) flow/eco_change/figures.py --selftest

eco-change-checks: $(ECO_BUILD)/final.v $(ECO_BUILD)/final.def
	@failed=; for check in eco-change-check-fourstate eco-change-check-fourstate-netlist eco-change-check-scan \
		eco-change-check-slvt eco-change-check-clock-tree eco-change-check-floorplan eco-change-check-selftest; do \
		$(MAKE) --no-print-directory $$check || failed="$$failed $$check"; done; \
		if [ -n "$$failed" ]; then echo "make: failed:$$failed"; exit 1; fi
