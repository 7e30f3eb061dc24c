# Hand-off views for chip integration, written from the final database without changing it.
# HANDOFF_LAYOUT names the layout's build folder, whose final database, DEF, GDS and chain
# listing the views come from.
HANDOFF_LAYOUT ?= $(FLOW_BUILD)

# Cell name of every view: the part's name, whatever the RTL's top module is called
HANDOFF_CELL ?= $(PART_NAME)

# Name the views of another layout after its folder, or after the folder above for the layout of a
# change (build/NAME/layout is NAME), and read them back against that layout's sign-off
HANDOFF_NAME ?= $(if $(filter $(abspath $(FLOW_BUILD)),$(abspath $(HANDOFF_LAYOUT))),,$(notdir \
	$(patsubst %/layout,%,$(abspath $(HANDOFF_LAYOUT)))))
HANDOFF ?= $(BUILD)/handoff$(HANDOFF_NAME:%=_%)
HANDOFF_SIGNOFF ?= $(BUILD)/signoff/$(PART_NAME)$(HANDOFF_NAME:%=_%)
HANDOFF_FUNC_SDC ?= $(FUNC_SDC)
HANDOFF_SHIFT_SDC ?= $(SHIFT_SDC)
# Both parts are compared with release 1.1's LEF. The standard part keeps its outline and every pin
# shape. The compact part keeps its width, pin edges, layers and order, with the north and south pins
# at the same x, on the lower die of its settings.
HANDOFF_REFERENCE_LEF ?= tests/handoff/frc_sampler_1.1.lef
HANDOFF_REFERENCE_RULE_standard := exact
HANDOFF_REFERENCE_RULE_compact := order
HANDOFF_REFERENCE_RULE ?= $(HANDOFF_REFERENCE_RULE_$(PART))
HANDOFF_CHAINS := $(HANDOFF_LAYOUT)/reports/scan_chains.txt
HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_CHECK := $(HANDOFF)/check
HANDOFF_EXTRACTION := $(HANDOFF_WORK)/$(HANDOFF_CELL).spef
HANDOFF_SOURCES := flow/handoff.tcl $(COMMON)
HANDOFF_EXTRACT_SOURCES := flow/handoff_extract.tcl flow/read_settings.tcl $(SETTINGS)/common.tcl $(SETTINGS)/route.tcl
HANDOFF_MODELS := $(addprefix $(HANDOFF)/$(HANDOFF_CELL),_SS.lib _FF.lib _shift_SS.lib _shift_FF.lib)
HANDOFF_VIEWS := $(addprefix $(HANDOFF)/$(HANDOFF_CELL),.gds .lef .v _SS.spef _FF.spef .func.sdc .shift.sdc) $(HANDOFF_MODELS)
MACRO_LEFS := $(addprefix $(PLATFORM_DIR)/lef/,fakeram7_256x256.lef fakeram7_64x256.lef)

.PHONY: handoff handoff-check integration-figures

# Draw the kit's LEF abstract into the SRAM cells, which the layout stream leaves empty
$(HANDOFF)/$(HANDOFF_CELL).gds: $(HANDOFF_LAYOUT)/final.gds scripts/handoff_gds.py
	@mkdir -p $(@D)
	$(KLAYOUT_PYTHON) scripts/handoff_gds.py --gds $< --lyt $(LAYER_TECH) --macro-lef $(MACRO_LEFS) --cell $(HANDOFF_CELL) \
		--out $@

# Copy each mode's constraints as the sign-off read them
$(HANDOFF)/$(HANDOFF_CELL).func.sdc: $(HANDOFF_FUNC_SDC)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/$(HANDOFF_CELL).shift.sdc: $(HANDOFF_SHIFT_SDC)
	@mkdir -p $(@D)
	cp $< $@

# Drop the inputs' driving cell from each mode's constraints for its timing models, because a
# timing model can count the clock ports' driver into every arc
define model_sdc
	@mkdir -p $(@D)
	grep -v '^ *set_driving_cell' $< > $@
	@! grep -n set_driving_cell $@
endef

$(HANDOFF_WORK)/$(HANDOFF_CELL).func.model.sdc: $(HANDOFF_FUNC_SDC)
	$(model_sdc)

$(HANDOFF_WORK)/$(HANDOFF_CELL).shift.model.sdc: $(HANDOFF_SHIFT_SDC)
	$(model_sdc)

# Extract the final layout with the sign-off's extractor, rules and via resistance. The layout
# tool's own extraction gave single nets of the 1.1 layout 0.73 to 2.2 times the sign-off's
# capacitance and moved ends by up to 41 ps. The kit's rules hold one model, so both corners get
# the same file.
$(HANDOFF_EXTRACTION): $(HANDOFF_LAYOUT)/final.def $(HANDOFF_EXTRACT_SOURCES)
	@mkdir -p $(@D)
	@echo "make: extraction of $<, log in $(HANDOFF_WORK)/extract.log"
	@HANDOFF_DEF=$< HANDOFF_SPEF=$@ $(OPENROAD) -no_splash -no_init -threads $(NUM_THREADS) -exit \
		flow/handoff_extract.tcl 2>&1 | tee $(HANDOFF_WORK)/extract.log | \
		{ grep --line-buffered -E '^(extract:|Error|\[ERROR)' || true; }
	@test -s $@

$(HANDOFF)/$(HANDOFF_CELL)_SS.spef $(HANDOFF)/$(HANDOFF_CELL)_FF.spef: $(HANDOFF_EXTRACTION)
	cp $< $@

# Write one mode's timing model at one corner in a session of its own, because with several
# corners loaded the fast model takes the slow delays. The arguments are the mode, the flow's
# corner, its label, the model's file and any further settings.
define handoff_model
	@mkdir -p $(HANDOFF_WORK)
	@echo "make: $(1) model at $(3), log in $(HANDOFF_WORK)/$(1)_$(3).log"
	@FLOW_BUILD=$(HANDOFF_LAYOUT) HANDOFF_CELL=$(HANDOFF_CELL) HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) HANDOFF_SDC=$(HANDOFF_WORK)/$(HANDOFF_CELL).$(1).model.sdc \
		HANDOFF_SPEF=$(HANDOFF)/$(HANDOFF_CELL)_$(3).spef HANDOFF_LIBERTY=$(4) $(5) $(LAYOUT_RUN) flow/handoff.tcl 2>&1 | \
		tee $(HANDOFF_WORK)/$(1)_$(3).log | { grep --line-buffered -E '^(flow:|Error|\[ERROR)' || true; }
endef

# The abstract and the netlist come from the func session at SS
$(HANDOFF)/$(HANDOFF_CELL)_SS.lib $(HANDOFF)/$(HANDOFF_CELL).lef $(HANDOFF)/$(HANDOFF_CELL).v &: $(HANDOFF_LAYOUT)/final.odb \
		$(HANDOFF)/$(HANDOFF_CELL)_SS.spef $(HANDOFF_WORK)/$(HANDOFF_CELL).func.model.sdc $(HANDOFF_SOURCES)
	$(call handoff_model,func,slow,SS,$(HANDOFF)/$(HANDOFF_CELL)_SS.lib,HANDOFF_LEF=$(HANDOFF)/$(HANDOFF_CELL).lef HANDOFF_NETLIST=$(HANDOFF)/$(HANDOFF_CELL).v)

$(HANDOFF)/$(HANDOFF_CELL)_FF.lib: $(HANDOFF_LAYOUT)/final.odb $(HANDOFF)/$(HANDOFF_CELL)_FF.spef $(HANDOFF_WORK)/$(HANDOFF_CELL).func.model.sdc \
		$(HANDOFF_SOURCES)
	$(call handoff_model,func,fast,FF,$@)

$(HANDOFF)/$(HANDOFF_CELL)_shift_SS.lib: $(HANDOFF_LAYOUT)/final.odb $(HANDOFF)/$(HANDOFF_CELL)_SS.spef \
		$(HANDOFF_WORK)/$(HANDOFF_CELL).shift.model.sdc $(HANDOFF_SOURCES)
	$(call handoff_model,shift,slow,SS,$@)

$(HANDOFF)/$(HANDOFF_CELL)_shift_FF.lib: $(HANDOFF_LAYOUT)/final.odb $(HANDOFF)/$(HANDOFF_CELL)_FF.spef \
		$(HANDOFF_WORK)/$(HANDOFF_CELL).shift.model.sdc $(HANDOFF_SOURCES)
	$(call handoff_model,shift,fast,FF,$@)

handoff: $(HANDOFF_VIEWS)
	@echo "make: hand-off views in $(HANDOFF)"
	@ls -l $(HANDOFF_VIEWS)

# Read every view back with the tool that consumes it, and run each check on bad copies of the
# views, which must fail. Every check runs even when one before it fails.
LAYOUT_CHECK = $(KLAYOUT_PYTHON) scripts/handoff_layout.py --def $(HANDOFF_LAYOUT)/final.def --lef $(HANDOFF)/$(HANDOFF_CELL).lef \
	--gds $(HANDOFF)/$(HANDOFF_CELL).gds --lyt $(LAYER_TECH) --macro-lef $(MACRO_LEFS) --settings $(SETTINGS)/floorplan.tcl \
	--limits $(PART_LIMITS) --cell $(HANDOFF_CELL) --reference-lef $(HANDOFF_REFERENCE_LEF) \
	--reference-rule $(HANDOFF_REFERENCE_RULE)
TIMING_CHECK = $(PYTHON) scripts/handoff_timing.py --layout-run "$(LAYOUT_RUN)" --views $(HANDOFF) --cell $(HANDOFF_CELL) \
	--sdc func=$(HANDOFF_FUNC_SDC) shift=$(HANDOFF_SHIFT_SDC) --def $(HANDOFF_LAYOUT)/final.def --chains $(HANDOFF_CHAINS)

# Time the block on the hand-off SPEF with the sign-off's timer. The layout tool's timer gives a net
# that a mode holds constant no slew at its driver, where the sign-off's carries the driver's slew
# into the gate that the net meets. On the 2.1 layout a NOR2 whose other input scan_mode holds gave
# 29.7 ps of output slew against the sign-off's 40.3 ps, and the shift setup of spare_read[0] and
# [1] 3.2 ps more slack.
HANDOFF_TIMER_RUN ?= $(OPENROAD) -no_splash -no_init -threads $(NUM_THREADS) -exit
SPEF_CHECK = $(PYTHON) scripts/handoff_spef.py --timer-run "$(HANDOFF_TIMER_RUN)" --netlist $(HANDOFF)/$(HANDOFF_CELL).v \
	--cell $(HANDOFF_CELL) \
	--spef SS=$(HANDOFF)/$(HANDOFF_CELL)_SS.spef FF=$(HANDOFF)/$(HANDOFF_CELL)_FF.spef --sdc func=$(HANDOFF_FUNC_SDC) shift=$(HANDOFF_SHIFT_SDC) \
	--signoff $(HANDOFF_SIGNOFF) --def $(HANDOFF_LAYOUT)/final.def

handoff-check: $(HANDOFF_VIEWS) $(HANDOFF_LAYOUT)/final.def $(HANDOFF_REFERENCE_LEF) flow/handoff_readback.tcl \
		flow/handoff_spef.tcl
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

# Figures of the integration notes, from the final DEF, the sign-off report, the hand-off
# netlist, the read-back and the spares that a metal-only change put to use, in a file for each
# part. The figures stop when the list does not match the DEF, so give the list of any other
# changed layout.
INTEGRATION_USED_SPARES ?=
INTEGRATION_FIGURES_standard := doc/integration_figures.rst
INTEGRATION_FIGURES_compact := doc/integration_figures_compact.rst
INTEGRATION_FIGURES ?= $(INTEGRATION_FIGURES_$(PART))

integration-figures: $(HANDOFF_LAYOUT)/final.def $(HANDOFF)/$(HANDOFF_CELL).v $(INTEGRATION_USED_SPARES)
	$(PYTHON) scripts/integration_figures.py --def $(HANDOFF_LAYOUT)/final.def --signoff $(HANDOFF_SIGNOFF) \
		--netlist $(HANDOFF)/$(HANDOFF_CELL).v --readback $(HANDOFF_CHECK) --settings $(SETTINGS) \
		--limits $(PART_LIMITS) --cell $(HANDOFF_CELL) --sdc $(HANDOFF_FUNC_SDC) $(HANDOFF_SHIFT_SDC) \
		--part $(PART) $(INTEGRATION_USED_SPARES:%=--used-spares %) --out $(INTEGRATION_FIGURES)

# Two parts of the block at one chip, the standard part and the compact part: both parts' LEF and
# Liberty in one session of the layout tool, and both GDS merged into one layout
TWO_PARTS_STANDARD ?= $(PART_BUILD_standard)/handoff
TWO_PARTS_STANDARD_CELL ?= $(PART_NAME_standard)
TWO_PARTS_COMPACT ?= $(PART_BUILD_compact)/handoff
TWO_PARTS_COMPACT_CELL ?= $(PART_NAME_compact)
TWO_PARTS_WORK ?= $(PART_BUILD_standard)/two_parts
TWO_PARTS_CHECK = $(KLAYOUT_PYTHON) scripts/two_parts.py --layout-run "$(LAYOUT_RUN)" \
	--tech-lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef

.PHONY: two-parts two-parts-selftest

two-parts:
	$(TWO_PARTS_CHECK) --part $(TWO_PARTS_STANDARD) $(TWO_PARTS_STANDARD_CELL) \
		--part $(TWO_PARTS_COMPACT) $(TWO_PARTS_COMPACT_CELL) --work $(TWO_PARTS_WORK)

# Renamed copies of the standard views in the work folder: the pair with the renamed copy must pass,
# and the standard views twice, a wrong LEF size, another SRAM abstract and a missing view must fail
two-parts-selftest:
	$(TWO_PARTS_CHECK) --selftest --part $(TWO_PARTS_STANDARD) $(TWO_PARTS_STANDARD_CELL) --work $(TWO_PARTS_WORK)/selftest

# Input hold of the timing model sessions: each mode at SS and FF, once with the SDC's stated driving
# cells and once without them, as the models are written, on the hand-off extraction. Each session
# times one corner alone. The figures of both parts go into the integration notes.
MODEL_HOLD := $(HANDOFF)/model_hold
MODEL_HOLD_SESSIONS := $(foreach mode,func shift,$(foreach corner,SS FF,$(foreach drivers,stated none,$(mode)_$(corner)_$(drivers))))
MODEL_HOLD_INPUTS := $(HANDOFF_LAYOUT)/final.odb $(HANDOFF)/$(HANDOFF_CELL)_SS.spef $(HANDOFF)/$(HANDOFF_CELL)_FF.spef \
	$(HANDOFF_FUNC_SDC) $(HANDOFF_SHIFT_SDC) $(HANDOFF_WORK)/$(HANDOFF_CELL).func.model.sdc \
	$(HANDOFF_WORK)/$(HANDOFF_CELL).shift.model.sdc flow/model_hold.tcl $(COMMON)
INPUT_HOLD_FIGURES := doc/integration_input_hold.rst

.PHONY: model-hold input-hold model-hold-selftest

$(MODEL_HOLD)/%.txt: $(MODEL_HOLD_INPUTS)
	@mkdir -p $(@D)
	@session=$*; mode=$${session%%_*}; rest=$${session#*_}; label=$${rest%_*}; drivers=$${rest#*_}; \
	case $$label in SS) corner=slow;; FF) corner=fast;; *) echo "make: no corner $$label"; exit 1;; esac; \
	case $$mode:$$drivers in \
		func:stated) sdc=$(HANDOFF_FUNC_SDC);; shift:stated) sdc=$(HANDOFF_SHIFT_SDC);; \
		func:none|shift:none) sdc=$(HANDOFF_WORK)/$(HANDOFF_CELL).$$mode.model.sdc;; \
		*) echo "make: no session $$session"; exit 1;; esac; \
	echo "make: input hold $$session, log in $(@D)/$$session.log"; \
	FLOW_BUILD=$(HANDOFF_LAYOUT) NUM_THREADS=1 MODEL_HOLD_CORNER=$$corner MODEL_HOLD_DB=$(HANDOFF_LAYOUT)/final.odb \
		MODEL_HOLD_SPEF=$(HANDOFF)/$(HANDOFF_CELL)_$$label.spef MODEL_HOLD_SDC=$$sdc MODEL_HOLD_MODE=$$mode MODEL_HOLD_OUT=$@ \
		$(LAYOUT_RUN) flow/model_hold.tcl > $(@D)/$$session.log 2>&1 || { tail -n 20 $(@D)/$$session.log; exit 1; }; \
	test -s $@

$(MODEL_HOLD)/def.sha256: $(HANDOFF_LAYOUT)/final.def
	@mkdir -p $(@D)
	sha256sum < $< | cut -d' ' -f1 > $@

model-hold: $(MODEL_HOLD_SESSIONS:%=$(MODEL_HOLD)/%.txt) $(MODEL_HOLD)/def.sha256
	@grep -h '^group' $(MODEL_HOLD_SESSIONS:%=$(MODEL_HOLD)/%.txt) | grep -v registers | sort -k4 -g | head -n 3

# Both parts' sessions, four at a time, then their table in the integration notes
input-hold:
	$(MAKE) --no-print-directory -j 4 model-hold PART=standard
	$(MAKE) --no-print-directory -j 4 model-hold PART=compact
	$(PYTHON) scripts/model_hold.py --part $(PART_NAME_standard) $(PART_BUILD_standard)/handoff/model_hold \
		--part $(PART_NAME_compact) $(PART_BUILD_compact)/handoff/model_hold --out $(INPUT_HOLD_FIGURES)

model-hold-selftest:
	$(PYTHON) scripts/model_hold.py --selftest
