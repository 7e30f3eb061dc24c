# Release 2.2
# The frame-done flag is made in the metal layers of the release 2.1 layout. The main flow rebuilds
# that layout from the release 2.1 sources, which stay as they are, and the change is applied to a
# copy only when the rebuilt final DEF equals the released one.
.PHONY: base-check eco2-layout signoff-eco2

BASE_DEF_SHA256 := c5892ec67840630589c689aaba2acf7527f4b2aa7f311785b4b2f619999e282f
BASE_CHECKED := $(BUILD)/eco2/base_def.sha256

# Stop when the rebuilt layout is not the released one
$(BASE_CHECKED): $(FLOW_BUILD)/final.def
	@mkdir -p $(@D)
	@sum=$$(sha256sum < $< | cut -d' ' -f1); \
	if [ "$$sum" != "$(BASE_DEF_SHA256)" ]; then \
		echo "make: the rebuilt release 2.1 layout has final DEF $$sum, not $(BASE_DEF_SHA256), so the change is not made"; \
		exit 1; \
	fi; \
	echo "make: the rebuilt final DEF equals release 2.1's ($$sum)"; \
	echo $$sum > $@

base-check: $(BASE_CHECKED)

# The metal-only change of release 2.2 on the checked base, unless make is given another
ifeq ($(origin METAL_OUT),undefined)
METAL_OUT := $(BUILD)/eco2/layout
METAL_NAME := eco2
endif
METAL_BASE ?= $(FLOW_BUILD)
METAL_PATCH ?= eco/eco2.metal
METAL_BASE_CHECK ?= $(if $(filter $(abspath $(FLOW_BUILD)),$(abspath $(METAL_BASE))),$(BASE_CHECKED))

eco2-layout: $(METAL_OUT)/final.gds $(METAL_OUT)/final.def

# Sign-off of release 2.2: the changed layout against the patched copy of the sources, then the
# equivalence job and the own checks of the changed layout. Every check goes ahead when another
# fails, and the target fails if any did. SIGNOFF_FLAGS=--record renews its figures in
# runs/signoff.csv.
ECO2_CONFIG := signoff/$(TOP)_eco2.toml

signoff-eco2 signoff: $(METAL_OUT)/final.gds $(METAL_OUT)/final.def $(BUILD)/eco2/synth/$(TOP).v $(BUILD)/eco2/design.json
	@mkdir -p $(BUILD)/signoff
	@status=0; \
	echo "make: sign-off of $(TOP)_eco2, log in $(BUILD)/signoff/$(TOP)_eco2.log"; \
	signoff run $(ECO2_CONFIG) -D eco_build=$(BUILD)/eco2 -D flow_build=$(FLOW_BUILD) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) \
		--out $(BUILD)/signoff/$(TOP)_eco2 2>&1 | tee $(BUILD)/signoff/$(TOP)_eco2.log || status=1; \
	grep -E '^(FAIL|ERROR|SIGNOFF)' $(BUILD)/signoff/$(TOP)_eco2.log || status=1; \
	$(MAKE) --no-print-directory -k eco2-equiv eco2-checks || status=1; \
	if [ $$status -ne 0 ]; then echo "make: sign-off failed"; else echo "make: sign-off passed for $(TOP)_eco2"; fi; \
	exit $$status

# Pictures of the changed layout: the whole of it, and the change alone, with the macros, the used
# spares and the nets that the patch made
.PHONY: picture-eco2

doc/layout_eco2.png: $(METAL_OUT)/final.def flow/picture.tcl flow/settings/common.tcl
	@mkdir -p $(LOG_DIR)
	PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_WIDTH=1200 FLOW_DIR=flow QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit \
		flow/picture.tcl > $(LOG_DIR)/picture_eco2.log 2>&1
	@echo "make: picture in $@"

doc/layout_eco2_change.png: $(METAL_OUT)/final.def eco/eco2_spares.txt flow/picture.tcl flow/settings/common.tcl
	@mkdir -p $(LOG_DIR)
	PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_WIDTH=1200 PICTURE_KEEP_CELLS=eco/eco2_spares.txt PICTURE_KEEP_NETS=eco2_ \
		FLOW_DIR=flow QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit flow/picture.tcl > $(LOG_DIR)/picture_eco2_change.log 2>&1
	@grep '^picture:' $(LOG_DIR)/picture_eco2_change.log
	@echo "make: picture in $@"

picture-eco2: doc/layout_eco2.png doc/layout_eco2_change.png
