# Testbench in the project's simulator
# The sign-off runs the testbench in its own simulator, and these targets run the same runs in
# the project's, from the main line's sources or from the patched copy of a change.
.PHONY: bench-sim bench-sim-selftest eco-change-bench-sim

bench-sim:
	$(PYTHON) scripts/bench_sim.py --design design.json --models models --jobs $(NUM_THREADS) \
		--work $(BUILD)/bench_sim

bench-sim-selftest:
	$(PYTHON) scripts/bench_sim.py --selftest --design design.json --models models --work $(BUILD)/bench_sim

eco-change-bench-sim: $(ECO_BUILD)/design.json
	$(PYTHON) scripts/bench_sim.py --design $(ECO_BUILD)/design.json --models $(ECO_COPY)/models \
		--jobs $(NUM_THREADS) --work $(ECO_BUILD)/bench_sim
