# Rebuilds of earlier releases
.PHONY: release-1.0 release-1.1 release-2.0 release-2.1 release-2.2 release-3.0 release-3.1 release-4.0

RELEASE_COMMIT_1.0 := a419d46
RELEASE_COMMIT_1.1 := f3a5529
RELEASE_COMMIT_2.0 := 3dc5f25
RELEASE_COMMIT_2.1 := f1f4201
RELEASE_COMMIT_2.2 := a5a86a1
RELEASE_COMMIT_3.0 := 9d2a46b
RELEASE_COMMIT_3.1 := ba41836
RELEASE_COMMIT_4.0 := e148408

# Layouts of each release, relative to its own build folder
RELEASE_LAYOUTS_1.0 := flow/final.def
RELEASE_LAYOUTS_1.1 := flow/final.def eco1/final.def
RELEASE_LAYOUTS_2.0 := flow/final.def
RELEASE_LAYOUTS_2.1 := flow/final.def
RELEASE_LAYOUTS_2.2 := flow/final.def eco2/layout/final.def
RELEASE_LAYOUTS_3.0 := flow/final.def
RELEASE_LAYOUTS_3.1 := flow/final.def
RELEASE_LAYOUTS_4.0 := flow/final.def compact/flow/final.def

# Parts of a release that has them, each signed off by the release's own make with PART
RELEASE_PARTS_4.0 := standard compact

# Final DEFs that a release must give again, where its record names them. Release 2.2 is the
# release 2.1 layout with its metal-only change.
RELEASE_SHA256_2.2 := c5892ec67840630589c689aaba2acf7527f4b2aa7f311785b4b2f619999e282f \
	af9faee4dae6eb316886b76b290c0a18f77c4569696b99580f0fc70fb48e2654

# Release 3.0's record gives the first eight digits of its DEF alone, so only those are compared.
# Its sign-off missed setup at SS, so its rebuild fails as the release did.
RELEASE_SHA256_3.0 := cb3a7428
RELEASE_SHA256_3.1 := fdf8fda6deecd3bff7cce7454759a16d1569a1109bb73649fd87b09cf0f09498
RELEASE_SHA256_4.0 := fdf8fda6deecd3bff7cce7454759a16d1569a1109bb73649fd87b09cf0f09498 \
	071a731cee657d52af50cadce7e543e10dde3a541a5bfab730570836edfd9f58

# Keep these out of the release's make, which must run on its own defaults. Release 1.0 runs its
# sign-off with eight jobs whatever SIGNOFF_JOBS says.
RELEASE_UNSET := MAKEFLAGS MFLAGS MAKELEVEL MAKEOVERRIDES FLOW_DIR FLOW_BUILD FLOW_SETTINGS PLATFORM_DIR NUM_THREADS NETLIST SDC \
	BUILD PART SIGNOFF_PARTS FUNC_SDC SHIFT_SDC LAYOUT_HOOKS FOURSTATE_SIM FOURSTATE_GATE_SIM IDLE_POWER_SIM IDLE_POWER_PNR POWER_SIM POWER_PNR ECO_EQUIV \
	EXTRACT_RUN
RELEASE_SETTINGS = NUM_THREADS=$(NUM_THREADS) LONG_THREADS=$(LONG_THREADS) SIGNOFF_JOBS=$(SIGNOFF_JOBS) \
	SIGNOFF_FLAGS=--release

# Export the commit into a fresh folder and run its whole sign-off there, from synthesis on, with
# the stages shown as they start. The verdicts are printed from the first sign-off run on. The
# target fails when the release's sign-off does.
release-1.0 release-1.1 release-2.0 release-2.1 release-2.2 release-3.0 release-3.1 release-4.0: release-%:
	@test -n "$(RELEASE_COMMIT_$*)" || { echo "make: no release $*"; exit 1; }
	rm -rf $(BUILD)/release-$*
	mkdir -p $(BUILD)/release-$*/src
	git archive --format=tar $(RELEASE_COMMIT_$*) | tar -x -C $(BUILD)/release-$*/src
	@echo "make: sign-off of release $* ($(RELEASE_COMMIT_$*)), log in $(BUILD)/release-$*/signoff.log"
	@start=$$(date +%s); status=0; \
	for part in $(or $(RELEASE_PARTS_$*),default); do \
		(cd $(BUILD)/release-$*/src && env $(addprefix -u ,$(RELEASE_UNSET)) \
			$(MAKE) --no-print-directory signoff $(RELEASE_SETTINGS) $(if $(RELEASE_PARTS_$*),PART=$$part)) 2>&1 | \
			tee -a $(BUILD)/release-$*/signoff.log | { grep --line-buffered -E '^make: .*, log in' || true; } || status=1; \
	done; \
	echo "make: release $* finished with status $$status after $$(( $$(date +%s) - start )) s"; \
	awk '/^make: sign-off of [^,]*:$$/ || /^signoff [^ ]*: / {on = 1} on && /^(FAIL|ERROR|SIGNOFF)|^make: / && !/, log in/' \
		$(BUILD)/release-$*/signoff.log | grep . || echo "make: no verdict line in the log"; \
	expected=($(RELEASE_SHA256_$*)); index=0; \
	for layout in $(RELEASE_LAYOUTS_$*); do \
		def=$(BUILD)/release-$*/src/build/$$layout; \
		if [ -f $$def ]; then \
			sum=$$(sha256sum < $$def | cut -d' ' -f1); echo "make: $$layout sha256 $$sum"; \
			want=$${expected[$$index]:-}; \
			if [ -n "$$want" ] && [ "$${sum:0:$${#want}}" != "$$want" ]; then echo "make: $$layout differs from the released $$want"; status=1; \
			elif [ -n "$$want" ]; then echo "make: $$layout equals the released DEF"; fi; \
		else echo "make: $$layout missing"; status=1; fi; \
		index=$$((index + 1)); \
	done; \
	exit $$status
