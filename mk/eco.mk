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
