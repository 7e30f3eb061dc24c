# Fill input window
# Each fill end's slack, hold cells and clock against the reference register of a layout, one
# corner and mode a session, on the sign-off's parasitics of that layout or on the flow's own
# extraction, and their summary by class of end. The layout and its sign-off are never rebuilt
# here, so the targets take them as they stand.
.PHONY: fill-window

WINDOW_LAYOUT ?= $(FLOW_BUILD)
WINDOW_SIGNOFF ?= $(BUILD)/signoff/$(PART_NAME)
WINDOW_OUT ?= $(BUILD)/window
WINDOW_SESSIONS := func_SS_spef func_SS_flow shift_SS_spef func_TT_spef func_TT_flow shift_TT_spef \
	func_FF_spef func_FF_flow shift_FF_spef

fill-window:
	@test -f $(WINDOW_LAYOUT)/final.odb || { echo "make: no layout $(WINDOW_LAYOUT)/final.odb"; exit 1; }
	@mkdir -p $(WINDOW_OUT)
	@for session in $(WINDOW_SESSIONS); do \
		set -- $$(echo $$session | tr _ ' '); mode=$$1; corner=$$2; parasitics=$$3; \
		case $$corner in SS) name=slow;; TT) name=typical;; FF) name=fast;; esac; \
		spef=; if [ $$parasitics = spef ]; then spef=$(WINDOW_SIGNOFF)/parasitics/$$corner.spef; \
			test -f $$spef || { echo "make: no sign-off parasitics $$spef"; exit 1; }; fi; \
		echo "make: fill window $$session"; \
		( FLOW_BUILD=$(WINDOW_OUT)/$$session WINDOW_CORNER=$$name WINDOW_DB=$(WINDOW_LAYOUT)/final.odb \
			WINDOW_SDC=constraints/$(TOP).$$mode.sdc WINDOW_SPEF=$$spef WINDOW_OUT=$(WINDOW_OUT)/$$session.txt \
			NUM_THREADS=1 $(LAYOUT_RUN) flow/fill_window.tcl > $(WINDOW_OUT)/$$session.log 2>&1 \
			|| { tail -n 20 $(WINDOW_OUT)/$$session.log; echo "make: fill window $$session failed"; exit 1; } ) & \
	done; status=0; for job in $$(jobs -p); do wait $$job || status=1; done; exit $$status
	$(PYTHON) scripts/fill_window.py --window $(addprefix $(WINDOW_OUT)/,$(addsuffix .txt,$(WINDOW_SESSIONS))) \
		--signoff $(WINDOW_SIGNOFF)/timing | tee $(WINDOW_OUT)/summary.txt
