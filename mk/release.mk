# Rebuilds of earlier releases
.PHONY: release-1.0 release-1.1 release-2.0 release-2.1 release-2.2

RELEASE_COMMIT_1.0 := a419d46
RELEASE_COMMIT_1.1 := f3a5529
RELEASE_COMMIT_2.0 := 3dc5f25
RELEASE_COMMIT_2.1 := f1f4201
RELEASE_COMMIT_2.2 := a5a86a1

# Layouts of each release, relative to its own build folder
RELEASE_LAYOUTS_1.0 := flow/final.def
RELEASE_LAYOUTS_1.1 := flow/final.def eco1/final.def
RELEASE_LAYOUTS_2.0 := flow/final.def
RELEASE_LAYOUTS_2.1 := flow/final.def
RELEASE_LAYOUTS_2.2 := flow/final.def eco2/layout/final.def

# Final DEFs that a release must give again, where its record names them. Release 2.2 is the
# release 2.1 layout with its metal-only change.
RELEASE_SHA256_2.2 := c5892ec67840630589c689aaba2acf7527f4b2aa7f311785b4b2f619999e282f \
	af9faee4dae6eb316886b76b290c0a18f77c4569696b99580f0fc70fb48e2654

# Keep these out of the release's make, which must run on its own defaults. Release 1.0 runs its
# sign-off with eight jobs whatever SIGNOFF_JOBS says.
RELEASE_UNSET := MAKEFLAGS MFLAGS MAKELEVEL MAKEOVERRIDES FLOW_DIR FLOW_BUILD FLOW_SETTINGS PLATFORM_DIR NUM_THREADS NETLIST SDC \
	FUNC_SDC SHIFT_SDC LAYOUT_HOOKS FOURSTATE_SIM FOURSTATE_GATE_SIM IDLE_POWER_SIM IDLE_POWER_PNR POWER_SIM POWER_PNR ECO_EQUIV
RELEASE_SETTINGS = BUILD=build NUM_THREADS=$(NUM_THREADS) LONG_THREADS=$(LONG_THREADS) SIGNOFF_JOBS=$(SIGNOFF_JOBS) \
	SIGNOFF_FLAGS=--release

# Export the commit into a fresh folder and run its whole sign-off there, from synthesis on, with
# the stages shown as they start. The verdicts are printed from the first sign-off run on. The
# target fails when the release's sign-off does.
release-1.0 release-1.1 release-2.0 release-2.1 release-2.2: release-%:
	@test -n "$(RELEASE_COMMIT_$*)" || { echo "make: no release $*"; exit 1; }
	rm -rf $(BUILD)/release-$*
	mkdir -p $(BUILD)/release-$*/src
	git archive --format=tar $(RELEASE_COMMIT_$*) | tar -x -C $(BUILD)/release-$*/src
	@echo "make: sign-off of release $* ($(RELEASE_COMMIT_$*)), log in $(BUILD)/release-$*/signoff.log"
	@start=$$(date +%s); status=0; \
	(cd $(BUILD)/release-$*/src && env $(addprefix -u ,$(RELEASE_UNSET)) \
		$(MAKE) --no-print-directory signoff $(RELEASE_SETTINGS)) 2>&1 | tee $(BUILD)/release-$*/signoff.log | \
		{ grep --line-buffered -E '^make: .*, log in' || true; } || status=$$?; \
	echo "make: release $* finished with status $$status after $$(( $$(date +%s) - start )) s"; \
	awk '/^make: sign-off of [^,]*:$$/ || /^signoff [^ ]*: / {on = 1} on && /^(FAIL|ERROR|SIGNOFF)|^make: /' \
		$(BUILD)/release-$*/signoff.log | grep . || echo "make: no verdict line in the log"; \
	expected=($(RELEASE_SHA256_$*)); index=0; \
	for layout in $(RELEASE_LAYOUTS_$*); do \
		def=$(BUILD)/release-$*/src/build/$$layout; \
		if [ -f $$def ]; then \
			sum=$$(sha256sum < $$def | cut -d' ' -f1); echo "make: $$layout sha256 $$sum"; \
			want=$${expected[$$index]:-}; \
			if [ -n "$$want" ] && [ "$$sum" != "$$want" ]; then echo "make: $$layout differs from the released $$want"; status=1; \
			elif [ -n "$$want" ]; then echo "make: $$layout equals the released DEF"; fi; \
		else echo "make: $$layout missing"; status=1; fi; \
		index=$$((index + 1)); \
	done; \
	exit $$status
