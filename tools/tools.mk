# Tools of the sampler flow

# Executables
SYNTH_EXE ?= gatesyn
PNR_EXE ?= /usr/local/bin/laypnr
SIM_EXE ?= poppy
EQUIV_EXE ?= eqcheck
NUM_THREADS ?= 4

# RTL in the order of design.json
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# Synthesis
SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/frc_sampler.v
SYNTH_REPORT := $(SYNTH_DIR)/report.txt
SYNTH_STAGES := $(SYNTH_DIR)/stages
SYNTH_SDC := constraints/frc_sampler.func.sdc
SYNTH_INPUTS := design.json tools/synth.tcl $(SYNTH_SDC) $(RTL_FILES)
SYNTH_COMMAND = rm -f $(SYNTH_NETLIST) && mkdir -p $(SYNTH_DIR) && \
	$(SYNTH_EXE) tools/synth.tcl out=$(SYNTH_DIR) sdc=$(SYNTH_SDC) threads=$(NUM_THREADS) $(RTL_FILES) \
	> $(SYNTH_DIR)/synth.log 2>&1 || { tail -n 30 $(SYNTH_DIR)/synth.log; exit 1; }; \
	{ grep -E '^(Warning|ERROR)|FLOW-04' $(SYNTH_DIR)/synth.log || true; }; cat $(SYNTH_REPORT)

# Four-state simulation of the reset check, from a file list
# Gate netlists run with the kit's cell models, whose specify blocks are left out.
FOURSTATE_SIM = $(SIM_EXE) sim -f {files} --top {top} --seed 1 --threads $(NUM_THREADS)
FOURSTATE_GATE_SIM = $(SIM_EXE) sim -f {files} --top {top} --seed 1 --threads $(NUM_THREADS) -nospecify
export FOURSTATE_SIM FOURSTATE_GATE_SIM

# Testbench runs of a design description, one simulation each
BENCH_SIM = $(SIM_EXE) sim -f {files} --top {top} --seed 1 --threads 1 --timescale {timescale} {plusargs}
export BENCH_SIM

# Gate-level simulation and power report of the power run windows
POWER_SIM = $(SIM_EXE) sim -f {files} --top {top} --seed 1 --threads $(NUM_THREADS) -nospecify
POWER_PNR = $(PNR_EXE) -exit {script}
export POWER_SIM POWER_PNR

# Equivalence of two gate netlists, for the changed cone of a functional ECO
ECO_EQUIV = EQUIV_EXE=$(EQUIV_EXE) NUM_THREADS=$(NUM_THREADS) tools/equiv_netlists.sh {golden} {candidate} {work}
ECO_EQUIV_INPUTS := tools/equiv_netlists.sh tools/equiv_netlists.yaml
export ECO_EQUIV

# Equivalence with the RTL, of the synthesized netlist unless the flow names its last one
EQUIV_NETLIST ?= $(SYNTH_NETLIST)
EQUIV_DIR := $(BUILD)/equiv
EQUIV_COMMAND = SYNTH_EXE=$(SYNTH_EXE) EQUIV_EXE=$(EQUIV_EXE) tools/equiv.sh $(EQUIV_NETLIST) $(SYNTH_NETLIST) $(SYNTH_STAGES) $(EQUIV_DIR)

# Equivalence of a metal-only change with its patched RTL: the RTL against the patched copy's
# synthesized netlist, then that netlist against the changed layout's, with the registers free
METAL_EQUIV_COMMAND = DESIGN_JSON=$(METAL_DESIGN) EQUIV_GATES_JOB=tools/equiv_metal.yaml SYNTH_EXE=$(SYNTH_EXE) \
	EQUIV_EXE=$(EQUIV_EXE) tools/equiv.sh $(METAL_OUT)/final.v $(METAL_SYNTH) $(dir $(METAL_SYNTH))stages $(METAL_EQUIV_DIR)
METAL_EQUIV_INPUTS := tools/equiv.sh tools/equiv_rtl.yaml tools/equiv_metal.yaml tools/remove_ports.py
