# Gate-level power of a layout and the checks of its macro clocks
# The targets take the layout folder as POWER_LAYOUT and never rebuild it, so that a layout from
# an earlier release can be measured as it stands.
.PHONY: power-run power-run-selftest power-check-selftest

POWER_LAYOUT ?= $(FLOW_BUILD)
POWER_OUT ?= $(POWER_LAYOUT)/power
POWER_MODE ?= judge
POWER_REFERENCE ?=
POWER_BOUNDS ?=
POWER_SPARE_PREFIX ?= spare_
POWER_TIMEOUT ?= 1200

POWER_ARGS = --netlist $(POWER_LAYOUT)/final.v --odb $(POWER_LAYOUT)/final.odb --out $(POWER_OUT) \
	--timeout $(POWER_TIMEOUT) --spare-prefix $(POWER_SPARE_PREFIX)

# Steady state of the workload and an idle stretch; POWER_MODE=measure for a layout without
# macro clock gates
power-run:
	$(PYTHON) scripts/power_run.py $(POWER_ARGS) --mode $(POWER_MODE) $(if $(POWER_REFERENCE),--reference $(POWER_REFERENCE)) \
		$(if $(POWER_BOUNDS),--bounds $(POWER_BOUNDS))

# The checks must fail on a copy with one macro clock gate always enabled
power-run-selftest: power-check-selftest
	$(PYTHON) scripts/power_run.py $(POWER_ARGS) --selftest

# The band, report, split and bound checks must fail on doctored copies of a passing run, with no
# layout needed. The fixture is made by tests/power/make_fixture.py from the release 2.0 run.
POWER_FIXTURE ?= tests/power/fixture_2.0.json
power-check-selftest:
	$(PYTHON) scripts/power_run.py --check-selftest $(POWER_FIXTURE) --bounds tests/power/bounds_2.1.json
