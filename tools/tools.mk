# Tool commands for the Makefile: synthesis, layout, equivalence, simulation

SYNTH_TOOL := gatesyn
PNR_TOOL := laypnr
EQUIV_TOOL := eqcheck
SIM_TOOL := poppy

# Every tool that the flow calls, and the open ones beside them
FLOW_COMMANDS := $(SYNTH_TOOL) $(PNR_TOOL) $(EQUIV_TOOL) $(SIM_TOOL) signoff openroad klayout verilator
tools-present:
	@missing=""; for command in $(FLOW_COMMANDS); do command -v $$command > /dev/null || missing="$$missing $$command"; done; \
	test -z "$$missing" || { echo "missing tools:$$missing"; exit 1; }
	@echo "tools present: $(FLOW_COMMANDS)"
.PHONY: tools-present

TOOL_VERSIONS = $(shell $(SYNTH_TOOL) --version 2>&1 | head -1; $(PNR_TOOL) -version 2>&1 | head -1; $(EQUIV_TOOL) --version 2>&1 | head -1)

# synthesis
# Multi-Vt at the slow corner. LEAK_PRICE weighs the leakiest twin of a cell
# against its area and so bounds the SLVT share; 0.15 left about 20% SLVT.
SYNTH_VT := R L SL
SYNTH_EFFORT ?= medium
LEAK_PRICE ?= 0.15
SYNTH_SETTINGS = vt=$(SYNTH_VT) effort=$(SYNTH_EFFORT) leak=$(LEAK_PRICE) lanes=$(UPSCALE_LANES)
SYNTH_SCRIPT := tools/synth.tcl
# $(1) is the output folder, $(2) the sources if not the A0 copy
synth_run = RTL_FILES="$(if $(2),$(2),$(SYNTH_SOURCES))" RTL_DEFINES="$(RTL_DEFINES)" SDC_FUNC=$(IMPL_SDC_FUNC) OUT_DIR=$(1) THREADS=$(FLOW_THREADS) \
	UPSCALE_LANES=$(UPSCALE_LANES) VT_LIST="$(SYNTH_VT)" SYNTH_EFFORT=$(SYNTH_EFFORT) LEAK_PRICE=$(LEAK_PRICE) \
	$(SYNTH_TOOL) $(SYNTH_SCRIPT) > $(1)/synth.log 2>&1

# layout
# Each stage script reads the previous stage's database from BUILD_DIR.
pnr_run = BUILD_DIR=$(LAYOUT_DIR) NETLIST=$(SYNTH_NETLIST) SDC_FUNC=$(IMPL_SDC_FUNC) \
	SDC_SHIFT=constraints/shift.sdc THREADS=$(FLOW_THREADS) $(PNR_TOOL) -exit -threads $(FLOW_THREADS) $(1) > $(2) 2>&1

# equivalence
# The checker refuses paths through links and inputs in its working folder,
# so it runs in the real build folder with its inputs one folder below.
EQUIV_LIBS = $(foreach vt,$(SYNTH_VT),$(addprefix $(KIT_LIB_DIR)/asap7sc7p5t_,\
	INVBUF_$(vt)VT_SS_nldm_220122.lib.gz SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz \
	AO_$(vt)VT_SS_nldm_211120.lib.gz OA_$(vt)VT_SS_nldm_211120.lib.gz SEQ_$(vt)VT_SS_nldm_220123.lib))
EQUIV_BUDGET_S ?= 1200
equiv_reference = $(SYNTH_TOOL) ref --top tench_rop $(addprefix --lib ,$(EQUIV_LIBS) $(SRAM_LIBS)) \
	$(if $(UPSCALE_LANES),-G UPSCALE_LANES=$(UPSCALE_LANES)) $(addprefix -D ,$(RTL_DEFINES)) --remove-port scan_out --findings $(1).findings -o $(1) $(if $(2),$(2),$(SYNTH_SOURCES))
EQUIV_JOB_SCRIPT := tools/eqcheck_job.py
EQUIV_LOG := eqcheck.log
equiv_run = cd $(1) && $(EQUIV_TOOL) --config job.yaml > $(EQUIV_LOG) 2>&1
equiv_job = python3 $(EQUIV_JOB_SCRIPT) --folder $(1) --libs "$(EQUIV_LIBS) $(SRAM_LIBS)" \
	--threads $(THREADS) --budget $(EQUIV_BUDGET_S)

# netlist of a placed database, without physical-only cells
netlist_run = DATABASE=$(1) NETLIST_OUT=$(2) $(PNR_TOOL) -exit -threads $(THREADS) scripts/write_netlist.tcl > $(3) 2>&1

# reference model self-test, built as the testbench is
# $(1) is its folder, $(2) the model sources
MODEL_SIM_VERSION := $(shell verilator --version 2>&1 | head -1)
model_selftest_build = verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module tench_model_selftest \
	--Mdir $(1)/obj -j $(THREADS) -o selftest $(2) > $(1)/build.log 2>&1

# four-state simulation
sim4_run = $(SIM_TOOL) sim $(1) --top $(2) --seed $(3)
# Gate-level runs take the kit's cell models with their timing paths off;
# the check scripts add the file list, top and plusargs.
GATESIM = $(SIM_TOOL) sim -nospecify --seed 1 --threads $(THREADS) --build-threads $(THREADS)
