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

