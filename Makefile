# Tench-ROP: synthesis, layout, checks and sign-off
# Tool commands are in tools/tools.mk; see tools/README.rst.

SHELL := bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:
MAKEFLAGS += --no-builtin-rules

THREADS ?= 4
# Synthesis and layout run on a fixed number of threads, whatever THREADS
# says, so that a run repeats exactly.
FLOW_THREADS := 8

# Python with the KLayout module, for the layout comparisons
PYTHON_EXE ?= python3

# The lane count comes from the RTL; set it here only for a trial.
UPSCALE_LANES ?=

# Mutants are part of CI: every bench run passes on the RTL.
CI_MUTANTS ?= 1

# speed grade
# The released 1.06 GHz grade (standard) builds in build/. The 1.2 GHz grade
# (GRADE=fast) has its own design file, which sets the W-port option, its
# own period, B0 reserve, sign-off configurations and build folder.
GRADE ?= standard
ifeq ($(GRADE),standard)
DESIGN_FILE := design.json
CLK_PERIOD_PS := 943
GRADE_FOLDER :=
SIGNOFF_NAME := tench_rop
B0_RESERVE_SDC := constraints/b0_reserve.sdc
else ifeq ($(GRADE),fast)
DESIGN_FILE := design_fast.json
CLK_PERIOD_PS := 833
GRADE_FOLDER := /fast
SIGNOFF_NAME := tench_rop_fast
B0_RESERVE_SDC := constraints/b0_reserve_fast.sdc
else ifeq ($(GRADE),square)
# The derivative for a square slot: the 1.06 GHz grade with C0's function.
# Its sources are the copy that B0's and C0's patches make (c0-source);
# B0's change is synthesized logic there, so no spare reserve is kept.
DESIGN_FILE := design.json
CLK_PERIOD_PS := 943
GRADE_FOLDER := /square
SIGNOFF_NAME := tench_rop_square
B0_RESERVE_SDC :=
else
$(error GRADE is standard, fast or square, not $(GRADE))
endif
# grades side by side in CI and sign-off, each in its build folder
ALL_GRADES := standard fast square
grade_folder = build$$(test $$grade = standard || echo /$$grade)
# Every SDC of the project reads the core period from here, and the layout
# stages read the grade.
export CLK_PERIOD_PS
export GRADE
GRADE_SETTINGS = period=$(CLK_PERIOD_PS) defines=$(RTL_DEFINES)

KIT_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SRAM_LIBS := $(addprefix $(KIT_LIB_DIR)/,fakeram_256x128.lib fakeram_256x64.lib fakeram7_128x64.lib fakeram7_64x256.lib)
design_list = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_FILE)"))$(1)))')
RTL_FILES := $(call design_list,["files"])
RTL_DEFINES := $(call design_list,.get("defines", []))
MISSING_RTL := $(filter-out $(wildcard $(RTL_FILES)),$(RTL_FILES))

include tools/tools.mk

# Stepping patches, and the sources that a grade builds from
# The released grades build from rtl/. The derivative builds from the copy
# that B0's and C0's patches make in its build folder, which c0-source
# writes, so its lint, bench, synthesis and sign-off wait for that copy.
B0_PATCHES := eco/apply.sh eco/b0_rtl.patch eco/b0_tb.patch
C0_PATCHES := $(B0_PATCHES) eco/c0_rtl.patch eco/c0_tb.patch
C0_LONG_RUN := +test=c0_counters +seed=13 +counters=long
ifeq ($(GRADE),square)
SOURCE_PREFIX = $(BUILD)/c0/source/
SOURCE_READY = $(STAMPS)/c0-source.done
SOURCE_PATCHES := $(C0_PATCHES)
BENCH_EXTRA := --extra "$(C0_LONG_RUN)"
else
SOURCE_PREFIX :=
SOURCE_READY :=
SOURCE_PATCHES :=
BENCH_EXTRA :=
endif
GRADE_RTL = $(addprefix $(SOURCE_PREFIX),$(RTL_FILES))

# build folder
# On a work machine build/ links to the cache; in CI and a release it
# starts out missing and is made here as a plain folder.
BUILD := build$(GRADE_FOLDER)
STAMPS := $(BUILD)/stamps
$(shell test -L $(BUILD) && mkdir -p "$$(readlink $(BUILD))")
$(shell mkdir -p $(STAMPS) $(BUILD)/synth $(BUILD)/layout $(BUILD)/lint $(BUILD)/sim)
BUILD_REAL := $(realpath $(BUILD))

.PHONY: all help rtl-lint sim synth floorplan place layout check-placed equivalence early \
	signoff-bench signoff-mutants check-floorplan ci signoff FORCE
all: synth

help:
	@echo "targets: rtl-lint sim model-selftest model-selftest-fault synth floorplan place layout check-placed equivalence early ci signoff"
	@echo "        handoff hold-report clock-correlation timing-correlation routing-use handoff-grades pin-map; GRADE=standard, fast or square picks the grade"
	@echo "square: check-floorplan-faults pin-map-square square-netlist-bench"
	@echo "B0: b0-source b0-synth b0-layout b0-timing b0-gates b0-gates-faults b0-xor b0-equivalence b0-bench b0-netlist-bench"
	@echo "C0: c0-source c0-synth c0-layout c0-supply c0-timing c0-gates c0-gates-faults c0-xor c0-bench c0-netlist-bench c0-netlist-bench-fault"
	@echo "settings: THREADS=$(THREADS) UPSCALE_LANES=$(UPSCALE_LANES) CI_MUTANTS=$(CI_MUTANTS)"

# content stamps
# A stage reruns when the hash of its inputs and settings changes, not their
# dates. The stamp is rewritten only when the hash differs. Each make writes
# its own temporary file, since lanes that run side by side check the same
# stamp, and a rename is atomic.
define content_stamp
$(STAMPS)/$(1).sig: FORCE $(2)
	@new=$$@.new.$$$$$$$$; { echo '$(3)'; sha256sum $(2); } | sha256sum > $$$$new; \
	if cmp -s $$$$new $$@; then rm -f $$$$new; else mv -f $$$$new $$@; echo "$(1): inputs changed"; fi
endef

rtl-present:
	@test -z "$(MISSING_RTL)" || { echo "$(DESIGN_FILE) names missing RTL: $(MISSING_RTL)"; exit 1; }
.PHONY: rtl-present

# lint
LINT_MODELS := $(addprefix tb/macros/,BUFx2_ASAP7_75t_R.sv ICGx1_ASAP7_75t_R.sv INVx1_ASAP7_75t_R.sv \
	AO22x1_ASAP7_75t_R.sv tench_sram_model.sv fakeram_256x128.sv fakeram_256x64.sv fakeram7_128x64.sv fakeram7_64x256.sv)
$(eval $(call content_stamp,lint,$(RTL_FILES) $(LINT_MODELS) $(SOURCE_PATCHES),lanes=$(UPSCALE_LANES) defines=$(RTL_DEFINES)))
$(STAMPS)/lint.done: $(STAMPS)/lint.sig $(SOURCE_READY) | rtl-present
	verilator --lint-only -Wall --top-module tench_rop $(if $(UPSCALE_LANES),-GUPSCALE_LANES=$(UPSCALE_LANES)) $(addprefix +define+,$(RTL_DEFINES)) \
		$(addprefix -v ,$(LINT_MODELS)) $(GRADE_RTL) 2>&1 | tee $(BUILD)/lint/verilator.log
	touch $@
rtl-lint: $(STAMPS)/lint.done

# testbench in Verilator
BENCH_FILES := $(call design_list,["bench"]["files"])
$(eval $(call content_stamp,sim,$(RTL_FILES) $(BENCH_FILES) $(DESIGN_FILE) scripts/run_bench.py $(SOURCE_PATCHES),threads=$(THREADS)$(if $(BENCH_EXTRA), extra=$(BENCH_EXTRA))))
$(STAMPS)/sim.done: $(STAMPS)/sim.sig $(SOURCE_READY) | rtl-present
	$(if $(SOURCE_PREFIX),cd $(SOURCE_PREFIX) && )python3 scripts/run_bench.py --design $(DESIGN_FILE) --out $(BUILD_REAL)/sim \
		--threads $(THREADS) $(BENCH_EXTRA)
	touch $@
sim: $(STAMPS)/sim.done

# reference model self-test
# It passes only with its pass line and no error line. Each patch in
# tests/cases/model_selftest breaks a copy of the model, and the self-test
# must then fail with the check that the copy's "// expect:" line names.
MODEL_DIR := $(BUILD)/model
MODEL_SOURCES := model/tench_model_pkg.sv model/tench_model_selftest.sv
MODEL_FAULTS := $(wildcard tests/cases/model_selftest/*.patch)
MODEL_PASS := MODEL SELFTEST PASS
$(eval $(call content_stamp,model-selftest,$(MODEL_SOURCES) tools/tools.mk,$(MODEL_SIM_VERSION)))
$(STAMPS)/model-selftest.done: $(STAMPS)/model-selftest.sig
	rm -rf $(MODEL_DIR)/selftest
	mkdir -p $(MODEL_DIR)/selftest
	$(call model_selftest_build,$(MODEL_DIR)/selftest,$(MODEL_SOURCES)) \
		|| { tail -20 $(MODEL_DIR)/selftest/build.log; echo "model self-test does not build"; exit 1; }
	status=0; $(MODEL_DIR)/selftest/obj/selftest > $(MODEL_DIR)/selftest/selftest.log 2>&1 || status=$$?; \
		test $$status -eq 0 || { tail -5 $(MODEL_DIR)/selftest/selftest.log; echo "model self-test exits $$status"; exit 1; }
	! grep -i -E "error|fail" $(MODEL_DIR)/selftest/selftest.log || { echo "model self-test reports an error"; exit 1; }
	grep -x "$(MODEL_PASS)" $(MODEL_DIR)/selftest/selftest.log || { echo "model self-test gives no pass line"; exit 1; }
	head -1 $(MODEL_DIR)/selftest/selftest.log
	touch $@
model-selftest: $(STAMPS)/model-selftest.done

$(eval $(call content_stamp,model-selftest-fault,$(MODEL_SOURCES) $(MODEL_FAULTS) tools/tools.mk,$(MODEL_SIM_VERSION)))
$(STAMPS)/model-selftest-fault.done: $(STAMPS)/model-selftest-fault.sig
	@test -n "$(MODEL_FAULTS)" || { echo "no fault case in tests/cases/model_selftest"; exit 1; }
	@failed=""; \
	for fault in $(MODEL_FAULTS); do \
		folder=$(MODEL_DIR)/faults/$$(basename $$fault .patch); \
		rm -rf $$folder; mkdir -p $$folder; \
		patch -s --fuzz=0 -o $$folder/tench_model_pkg.sv model/tench_model_pkg.sv $$fault || { failed="$$failed $$fault"; continue; }; \
		expected=$$(sed -n 's|^// expect: ||p' $$folder/tench_model_pkg.sv); \
		if ! $(call model_selftest_build,$$folder,$$folder/tench_model_pkg.sv model/tench_model_selftest.sv); then \
			tail -20 $$folder/build.log; echo "$$fault: model copy does not build"; failed="$$failed $$fault"; continue; \
		fi; \
		status=0; \
		$$folder/obj/selftest > $$folder/selftest.log 2>&1 || status=$$?; \
		if [ $$status -ne 0 ] && [ -n "$$expected" ] && grep -qF -- "$$expected" $$folder/selftest.log \
			&& ! grep -qx "$(MODEL_PASS)" $$folder/selftest.log; then \
			echo "$$fault: exit $$status, $$expected"; \
		else \
			echo "$$fault: exit $$status, expected: $$expected"; \
			tail -5 $$folder/selftest.log; \
			failed="$$failed $$fault"; \
		fi; \
	done; \
	test -z "$$failed" || { echo "model self-test not failed as expected:$$failed"; exit 1; }
	touch $@
model-selftest-fault: $(STAMPS)/model-selftest-fault.done
.PHONY: model-selftest model-selftest-fault

# implementation constraints
# Synthesis and layout read the functional constraints with the margins
# kept for stepping B0; sign-off and the checks read constraints/func.sdc.
# The stages' content stamps cover both sources, so the joined file is
# only an order-only prerequisite.
IMPL_SDC_FUNC := $(BUILD)/constraints/func_impl.sdc
IMPL_SDC_SOURCES := constraints/func.sdc $(B0_RESERVE_SDC)
$(shell mkdir -p $(BUILD)/constraints)
$(IMPL_SDC_FUNC): $(IMPL_SDC_SOURCES)
	cat $(IMPL_SDC_SOURCES) > $@

# synthesis
# Synthesis reads a copy of the RTL, and the equivalence reference is made
# from that copy, so an edit made while the flow runs cannot split the two.
SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/tench_rop.v
SYNTH_SOURCES := $(addprefix $(SYNTH_DIR)/rtl/,$(notdir $(RTL_FILES)))
$(eval $(call content_stamp,synth,$(RTL_FILES) $(IMPL_SDC_SOURCES) $(SYNTH_SCRIPT) tools/tools.mk $(SOURCE_PATCHES),$(SYNTH_SETTINGS) $(TOOL_VERSIONS) $(GRADE_SETTINGS)))
$(SYNTH_NETLIST): $(STAMPS)/synth.sig $(SOURCE_READY) | rtl-present $(IMPL_SDC_FUNC)
	rm -rf $(SYNTH_DIR)/stages $(SYNTH_DIR)/rtl
	mkdir -p $(SYNTH_DIR)/rtl
	cp $(GRADE_RTL) $(SYNTH_DIR)/rtl/
	$(call synth_run,$(SYNTH_DIR)) || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -h "FLOW-040\|PROOF-001" $(SYNTH_DIR)/synth.log
	python3 scripts/cell_report.py $@ > $(SYNTH_DIR)/cells.txt
	cat $(SYNTH_DIR)/cells.txt
synth: $(SYNTH_NETLIST)

# layout stages
# Each line of layout/stages.txt gives a stage's name, its script, the
# database it reads from build/layout and the one it writes, in order.
LAYOUT_DIR := $(BUILD)/layout
STAGE_TABLE := $(shell test -f layout/stages.txt && sed -e 's/\#.*//' layout/stages.txt | awk 'NF >= 4 {print $$1 ":" $$2 ":" $$4}')
STAGES := $(foreach row,$(STAGE_TABLE),$(word 1,$(subst :, ,$(row))))
stage_script = $(word 2,$(subst :, ,$(filter $(1):%,$(STAGE_TABLE))))
stage_output = $(word 3,$(subst :, ,$(filter $(1):%,$(STAGE_TABLE))))
# The derivative's pin map is only the reference of its abstract's check,
# written from its final DEF, and no stage reads it.
LAYOUT_HELPERS := $(filter-out $(foreach stage,$(STAGES),$(call stage_script,$(stage))) layout/picture.tcl layout/handoff.tcl \
	layout/pin_map_square.tcl,$(wildcard layout/*.tcl))
CI_LAST_STAGE ?= detail_place
CI_LAST_INDEX := $(shell echo $(STAGES) | tr ' ' '\n' | grep -n -x '$(CI_LAST_STAGE)' | cut -d: -f1)
CI_STAGES := $(if $(CI_LAST_INDEX),$(wordlist 1,$(CI_LAST_INDEX),$(STAGES)))
PREVIOUS_STAGES := none $(STAGES)
PLACED_DB := $(LAYOUT_DIR)/$(call stage_output,$(CI_LAST_STAGE))
PLACED_DEF := $(basename $(PLACED_DB)).def
PLACED_NETLIST := $(LAYOUT_DIR)/placed.v

define layout_stage
$(call content_stamp,layout-$(1),$(call stage_script,$(1)) $(LAYOUT_HELPERS) $(IMPL_SDC_SOURCES) constraints/shift.sdc $(if $(2),$(STAMPS)/layout-$(2).sig,$(SYNTH_NETLIST)),$(TOOL_VERSIONS) $(GRADE_SETTINGS))
$(STAMPS)/layout-$(1).done: $(STAMPS)/layout-$(1).sig $(if $(2),$(STAMPS)/layout-$(2).done,$(SYNTH_NETLIST)) | $(IMPL_SDC_FUNC)
	$$(call pnr_run,$(call stage_script,$(1)),$(LAYOUT_DIR)/$(1).log) || { tail -30 $(LAYOUT_DIR)/$(1).log; echo "layout stage $(1) failed"; exit 1; }
	test -f $(LAYOUT_DIR)/$(call stage_output,$(1)) || { echo "layout stage $(1) wrote no $(call stage_output,$(1))"; exit 1; }
	touch $$@
.PHONY: $(1)
$(1): $(STAMPS)/layout-$(1).done
endef
$(foreach index,$(shell seq $(words $(STAGES))),$(eval $(call layout_stage,$(word $(index),$(STAGES)),$(filter-out none,$(word $(index),$(PREVIOUS_STAGES))))))

layout-stages-present:
	@test -n "$(STAGES)" || { echo "layout/stages.txt is missing or empty: no layout stage to run"; exit 1; }
	@test -n "$(filter $(CI_LAST_STAGE),$(STAGES))" || { echo "layout/stages.txt has no stage $(CI_LAST_STAGE)"; exit 1; }
.PHONY: layout-stages-present

layout: layout-stages-present $(foreach stage,$(STAGES),$(STAMPS)/layout-$(stage).done)
place: layout-stages-present $(STAMPS)/layout-$(CI_LAST_STAGE).done

placed-design: layout-stages-present $(STAMPS)/layout-$(CI_LAST_STAGE).done
	@test -f $(PLACED_DEF) || { echo "stage $(CI_LAST_STAGE) wrote no $(PLACED_DEF)"; exit 1; }
.PHONY: placed-design

$(PLACED_NETLIST): $(STAMPS)/layout-$(CI_LAST_STAGE).done | layout-stages-present
	$(call netlist_run,$(PLACED_DB),$@,$(LAYOUT_DIR)/placed_netlist.log) || { tail -20 $(LAYOUT_DIR)/placed_netlist.log; exit 1; }

# gate on the placed design
# Fails on an unconstrained endpoint, a constraint that matches nothing, an
# illegal or loose macro and an unconnected supply.
UNMATCHED := not found\.|does nothing|STA-0366|STA-0363|STA-0364|STA-0365
check-placed: placed-design
	for mode in func shift; do \
		MODE=$$mode DATABASE=$(PLACED_DB) SDC=constraints/$$mode.sdc REPORT=$(LAYOUT_DIR)/check_$$mode.rpt \
			$(PNR_TOOL) -exit -threads $(THREADS) scripts/check_placed.tcl > $(LAYOUT_DIR)/check_$$mode.log 2>&1 \
			|| { grep -h "FAIL\|ERROR" $(LAYOUT_DIR)/check_$$mode.log; echo "placed design fails in $$mode"; exit 1; }; \
	done
	! grep -E -H "$(UNMATCHED)" $(addprefix $(LAYOUT_DIR)/,$(addsuffix .log,$(CI_STAGES))) \
		$(LAYOUT_DIR)/check_func.log $(LAYOUT_DIR)/check_shift.log \
		|| { echo "a constraint matches nothing"; exit 1; }
	@echo "placed design: constraints, macros and supplies pass"

# equivalence of the placed netlist with the RTL
EQUIV_DIR := $(BUILD_REAL)/equivalence
$(eval $(call content_stamp,equivalence,$(RTL_FILES) $(PLACED_NETLIST) $(SYNTH_NETLIST) $(EQUIV_JOB_SCRIPT) tools/tools.mk,$(TOOL_VERSIONS) budget=$(EQUIV_BUDGET_S) $(GRADE_SETTINGS)))
$(STAMPS)/equivalence.done: $(STAMPS)/equivalence.sig
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	$(call equiv_reference,$(EQUIV_DIR)/in/ref.v) > $(EQUIV_DIR)/reference.log 2>&1 || { tail -20 $(EQUIV_DIR)/reference.log; exit 1; }
	$(call equiv_job,$(EQUIV_DIR)) --netlist $(PLACED_NETLIST) --stages $(SYNTH_DIR)/stages
	$(call equiv_run,$(EQUIV_DIR)) || { tail -30 $(EQUIV_DIR)/$(EQUIV_LOG); echo "placed netlist not proved equal to the RTL"; exit 1; }
	tail -3 $(EQUIV_DIR)/$(EQUIV_LOG)
	touch $@
equivalence: $(STAMPS)/equivalence.done

# sign-off command
SIGNOFF_CONFIG := signoff/$(SIGNOFF_NAME).toml
SIGNOFF_B0_CONFIG := signoff/$(SIGNOFF_NAME)_b0.toml
signoff-bench: $(SOURCE_READY)
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --only lock,design,bench,coverage --out $(BUILD)/signoff-bench
signoff-mutants: $(SOURCE_READY)
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --only mutants --out $(BUILD)/signoff-mutants
early: placed-design $(SOURCE_READY)
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --early $(PLACED_DEF) --out $(BUILD)/signoff-early

# floorplan and scan targets
check-floorplan: placed-design
	@script=$$(ls scripts/check_floorplan.* 2>/dev/null | head -1); \
	test -n "$$script" || { echo "scripts/check_floorplan.* is missing: floorplan and scan targets unchecked"; exit 1; }; \
	case $$script in \
		*.py) BUILD_DIR=$(LAYOUT_DIR) PLACED_DEF=$(PLACED_DEF) python3 $$script ;; \
		*.tcl) BUILD_DIR=$(LAYOUT_DIR) PLACED_DEF=$(PLACED_DEF) DATABASE=$(PLACED_DB) $(PNR_TOOL) -exit -threads $(THREADS) $$script ;; \
		*) bash $$script ;; \
	esac

# the floorplan check seen failing on the derivative
# Each faulty copy of the derivative's placed DEF and floorplan report must
# fail the check with exactly one FAIL line that the placed design does not
# give. The die of 206.6 x 208.6 um is within 1% of square and under the
# slot's area, so only its height over the slot's side can fail it.
FLOORPLAN_FAULTS_DIR := $(BUILD)/floorplan_faults
FLOORPLAN_FAULT_die := --die 206.6 208.6
FLOORPLAN_EXPECT_die := FAIL die height 208.600 um, over the slot's side of 207.6 um
FLOORPLAN_FAULT_order := --swap 'frag_cmd[0]' 'frag_cmd[1]'
FLOORPLAN_EXPECT_order := FAIL west pin 1 from the south is frag_cmd[1], the released order has frag_cmd[0]
define floorplan_fault
	python3 scripts/floorplan_fault.py $(PLACED_DEF) $(LAYOUT_DIR)/1_floorplan.rpt $(FLOORPLAN_FAULTS_DIR)/$(1) $(FLOORPLAN_FAULT_$(1))
	@status=0; \
	python3 scripts/check_floorplan.py --grade square $(FLOORPLAN_FAULTS_DIR)/$(1)/5_placed.def $(FLOORPLAN_FAULTS_DIR)/$(1)/1_floorplan.rpt \
		> $(FLOORPLAN_FAULTS_DIR)/$(1).txt || status=$$?; \
	added=$$(comm -13 <(grep '^FAIL' $(FLOORPLAN_FAULTS_DIR)/placed.txt | sort || true) \
		<(grep '^FAIL' $(FLOORPLAN_FAULTS_DIR)/$(1).txt | sort || true)); \
	if [ $$status -eq 1 ] && [ "$$added" = "$(FLOORPLAN_EXPECT_$(1))" ]; then \
		echo "$(1): $$added"; \
	else \
		echo "$(1): exit $$status, new FAIL lines: $${added:-none}; expected: $(FLOORPLAN_EXPECT_$(1))"; exit 1; \
	fi
endef
check-floorplan-faults: placed-design
	@test "$(GRADE)" = square || { echo "check-floorplan-faults holds the square outline: run it with GRADE=square"; exit 1; }
	rm -rf $(FLOORPLAN_FAULTS_DIR)
	mkdir -p $(FLOORPLAN_FAULTS_DIR)
	@status=0; \
	python3 scripts/check_floorplan.py --grade square $(PLACED_DEF) $(LAYOUT_DIR)/1_floorplan.rpt \
		> $(FLOORPLAN_FAULTS_DIR)/placed.txt || status=$$?; \
	grep -q '^chain lengths' $(FLOORPLAN_FAULTS_DIR)/placed.txt && [ $$status -le 1 ] \
		|| { cat $(FLOORPLAN_FAULTS_DIR)/placed.txt; echo "floorplan check did not run through on $(PLACED_DEF)"; exit 1; }
	@sed -n 's/^\(PASS\|FAIL\)/placed design: &/p' $(FLOORPLAN_FAULTS_DIR)/placed.txt
	$(call floorplan_fault,die)
	$(call floorplan_fault,order)
	@echo "floorplan check: a die taller than the slot and two swapped west pins fail"
.PHONY: check-floorplan-faults

# continuous integration
# Each grade's checks run in three lanes side by side: the flow from lint
# through the early sign-off, the bench with coverage, and the mutants.
# The bench and the mutants read only the sources, so they start at once
# and need not wait for the layout. Within a lane each target runs even
# when an earlier one fails, so that every check reports.
CI_FLOW := rtl-lint synth place check-placed equivalence early check-floorplan
CI_LANES := flow bench
ifeq ($(CI_MUTANTS),1)
CI_LANES += mutants
endif
# The derivative's mutants took 20 min in CI, twice the grades', and so
# are left to make signoff, whose sign-off of tench_rop_square runs them.
CI_LANES_square := flow bench
CI_LANE_flow = $(if $(filter standard,$(GRADE)),tools-present model-selftest model-selftest-fault b0-gates-faults c0-gates-faults) $(CI_FLOW) \
	$(if $(filter square,$(GRADE)),check-floorplan-faults)
# The derivative's configuration adds the counter test's long form (about
# a million cycles) to sign-off's bench, which took 28 min in CI, so its
# bench lane runs the design file's runs on the patched sources with the
# project's runner, and make signoff runs the rest.
CI_LANE_bench = $(if $(filter square,$(GRADE)),sim,signoff-bench)
CI_ARGS_bench = $(if $(filter square,$(GRADE)),BENCH_EXTRA=)
CI_LANE_mutants := signoff-mutants
CI_TARGETS = $(foreach lane,$(if $(filter square,$(GRADE)),$(CI_LANES_square),$(CI_LANES)),$(CI_LANE_$(lane)))

# cores of each lane
# The sign-off command builds one simulation model at a time on four
# cores, so the bench and the mutants get eight to build their two models
# at once. The early run times six mode and corner views, which six cores
# take in one round.
CI_CORES_flow ?= 6
CI_CORES_bench ?= 8
CI_CORES_mutants ?= 8

CI_LANE ?= flow
ci-lane:
	@failed=""; \
	for target in $(CI_LANE_$(CI_LANE)); do \
		echo "=== $(GRADE) $$target"; start=$$(date +%s); \
		$(MAKE) --no-print-directory $$target THREADS=$(CI_CORES_$(CI_LANE)) $(CI_ARGS_$(CI_LANE)) || failed="$$failed $$target"; \
		echo "=== $(GRADE) $$target took $$(( $$(date +%s) - start )) s"; \
	done; \
	test -z "$$failed" || { echo "ci of grade $(GRADE), lane $(CI_LANE), failed:$$failed"; exit 1; }; \
	echo "ci of grade $(GRADE), lane $(CI_LANE): $(strip $(CI_LANE_$(CI_LANE))) passed"
# The derivative's lanes all read its patched sources, which are made once
# before the lanes start: made by three lanes at once, their content stamp
# collided.
ci-sources: $(SOURCE_READY)
	@echo "sources of grade $(GRADE) ready"
ci:
	@start=$$(date +%s); pids=""; logs=""; \
	for grade in $(ALL_GRADES); do \
		$(MAKE) --no-print-directory GRADE=$$grade ci-sources || exit 1; \
	done; \
	for grade in $(ALL_GRADES); do \
		mkdir -p $(grade_folder); \
		lanes="$(CI_LANES)"; test $$grade != square || lanes="$(CI_LANES_square)"; \
		for lane in $$lanes; do \
			log=$(grade_folder)/ci-$$lane.log; logs="$$logs $$log"; \
			$(MAKE) --no-print-directory GRADE=$$grade CI_LANE=$$lane ci-lane > $$log 2>&1 & pids="$$pids $$!"; \
		done; \
	done; \
	failed=0; for pid in $$pids; do wait $$pid || failed=1; done; \
	cat $$logs; \
	echo "=== times"; grep -h "^=== .* took " $$logs; \
	echo "ci took $$(( $$(date +%s) - start )) s"; \
	test $$failed -eq 0 || { grep -h "^ci of grade .* failed:" $$logs; echo "ci failed"; exit 1; }; \
	echo "ci: grades $(ALL_GRADES) passed"
.PHONY: ci-lane ci-sources
ci-targets:
	@echo $(CI_TARGETS)
.PHONY: ci-targets

# whole sign-off from a clean checkout
# The routed database, its DEF and the GDS come from the last stages of
# layout/stages.txt; until those stages exist this target stops here.
FINAL_DEF := $(LAYOUT_DIR)/final.def
FINAL_GDS := $(LAYOUT_DIR)/tench_rop.gds
# The project's own checks of a routed revision
# CHECK_REV=a0 (the default), b0 or c0 picks the layout they read.
CHECK_REV ?= a0
CHECK_LAYOUT = $(if $(filter b0,$(CHECK_REV)),$(B0_LAYOUT),$(if $(filter c0,$(CHECK_REV)),$(C0_LAYOUT),$(LAYOUT_DIR)))
CHECK_NEEDS = $(if $(filter b0,$(CHECK_REV)),b0-layout,$(if $(filter c0,$(CHECK_REV)),c0-layout,layout))
CHECKS_DIR = $(BUILD)/checks/$(CHECK_REV)

# clock insertion and skew
check-clock: $(CHECK_NEEDS)
	mkdir -p $(CHECKS_DIR)
	DATABASE=$(CHECK_LAYOUT)/final.odb SDC_FUNC=constraints/func.sdc REPORT=$(CHECKS_DIR)/check_clock.rpt \
		$(PNR_TOOL) -exit -threads $(THREADS) scripts/check_clock.tcl > $(CHECKS_DIR)/check_clock.log 2>&1 \
		|| { tail -20 $(CHECKS_DIR)/check_clock.log; echo "clock insertion or skew misses its limit"; exit 1; }
	cat $(CHECKS_DIR)/check_clock.rpt

# scan shift through every chain and the four-state reset, on the netlist
check-scan: $(CHECK_NEEDS)
	python3 scripts/check_scan.py --netlist $(CHECK_LAYOUT)/final.v --placed-report $(LAYOUT_DIR)/5_placed.rpt \
		--out $(CHECKS_DIR)/scan --simulator "$(GATESIM)"
check-xprop: $(CHECK_NEEDS)
	python3 scripts/check_xprop.py --netlist $(CHECK_LAYOUT)/final.v --out $(CHECKS_DIR)/xprop --simulator "$(GATESIM)"

# SLVT share and the spares left
check-vt: $(CHECK_NEEDS)
	python3 scripts/check_vt.py $(CHECK_LAYOUT)/final.def
check-spares: $(CHECK_NEEDS)
	python3 scripts/check_spares.py $(CHECK_LAYOUT)/final.def

# hold buffers on each SRAM's inputs, the hold slack at FF of the pins that
# hold buffers drive and of the paths from the input ports (reports, not
# checks)
hold-report: $(CHECK_NEEDS)
	mkdir -p $(CHECKS_DIR)
	DATABASE=$(CHECK_LAYOUT)/final.odb REPORT=$(CHECKS_DIR)/macro_hold_buffers.rpt \
		$(PNR_TOOL) -exit -threads $(THREADS) scripts/macro_hold_buffers.tcl > $(CHECKS_DIR)/macro_hold_buffers.log 2>&1 \
		|| { tail -20 $(CHECKS_DIR)/macro_hold_buffers.log; echo "hold buffer report not written"; exit 1; }
	cat $(CHECKS_DIR)/macro_hold_buffers.rpt
	DATABASE=$(CHECK_LAYOUT)/final.odb SDC_FUNC=constraints/func.sdc SDC_SHIFT=constraints/shift.sdc \
		REPORT=$(CHECKS_DIR)/hold_slack_histogram.rpt \
		$(PNR_TOOL) -exit -threads $(THREADS) scripts/hold_slack_histogram.tcl > $(CHECKS_DIR)/hold_slack_histogram.log 2>&1 \
		|| { tail -20 $(CHECKS_DIR)/hold_slack_histogram.log; echo "hold slack histogram not written"; exit 1; }
	cat $(CHECKS_DIR)/hold_slack_histogram.rpt
	DATABASE=$(CHECK_LAYOUT)/final.odb SDC_FUNC=constraints/func.sdc REPORT=$(CHECKS_DIR)/port_hold.rpt \
		$(PNR_TOOL) -exit -threads $(THREADS) scripts/port_hold.tcl > $(CHECKS_DIR)/port_hold.log 2>&1 \
		|| { tail -20 $(CHECKS_DIR)/port_hold.log; echo "port hold report not written"; exit 1; }
	cat $(CHECKS_DIR)/port_hold.rpt

# global-route use against capacity, per gcell edge, from the route guides
# and the router's own capacity in its database (a picture and a table by
# layer, not a check)
routing-use: layout
	DATABASE=$(LAYOUT_DIR)/7_global_route.odb OUT=$(LAYOUT_DIR)/7_gcell_grid.txt \
		$(PNR_TOOL) -exit -threads $(THREADS) scripts/gcell_grid.tcl > $(LAYOUT_DIR)/7_gcell_grid.log 2>&1 \
		|| { tail -20 $(LAYOUT_DIR)/7_gcell_grid.log; echo "gcell grid not read"; exit 1; }
	python3 scripts/routing_use_map.py $(FINAL_DEF) $(LAYOUT_DIR)/7_global_route.guide $(LAYOUT_DIR)/7_gcell_grid.txt \
		$(LAYOUT_DIR)/7_routing_use.png | tee $(LAYOUT_DIR)/7_routing_use.txt
.PHONY: routing-use

# the routed layout's timing against sign-off's, end by end, on the worst 50
# setup ends at SS and hold ends at FF of a sign-off run (a table, not a
# check; it fails when an end cannot be timed in some view)
CORRELATION_SIGNOFF ?= build/signoff/$(SIGNOFF_NAME)
CORRELATION_DIR = $(BUILD)/checks/a0/correlation
timing-correlation: layout
	@test -f $(CORRELATION_SIGNOFF)/timing/func/SS/sta.tsv || { echo "no sign-off timing in $(CORRELATION_SIGNOFF)"; exit 1; }
	rm -rf $(CORRELATION_DIR)
	mkdir -p $(CORRELATION_DIR)
	for check in setup hold; do \
		for view in signoff extracted layout; do \
			DATABASE=$(LAYOUT_DIR)/final.odb SDC_FUNC=constraints/func.sdc SDC_IMPL=$(IMPL_SDC_FUNC) SDC_SHIFT=constraints/shift.sdc \
			SIGNOFF=$(CORRELATION_SIGNOFF) VIEW=$$view CHECK=$$check REPORT=$(CORRELATION_DIR)/$${view}_$$check.tsv \
			$(PNR_TOOL) -exit -threads 2 scripts/timing_correlation.tcl > $(CORRELATION_DIR)/$${view}_$$check.log 2>&1 & \
		done; \
	done; \
	failed=0; for job in $$(jobs -p); do wait $$job || failed=1; done; \
	test $$failed -eq 0 || { tail -5 $(CORRELATION_DIR)/*.log; echo "a view of the timing correlation failed"; exit 1; }
	rm -f $(CORRELATION_DIR)/*.spef
	python3 scripts/timing_correlation.py $(CORRELATION_DIR) --check setup | tee $(CORRELATION_DIR)/setup.txt
	python3 scripts/timing_correlation.py $(CORRELATION_DIR) --check hold | tee $(CORRELATION_DIR)/hold.txt
.PHONY: timing-correlation

# clock arrivals at FF that the hold repairs estimated, against extraction
# (a check: every compared pin within 10 ps at the last repair stage)
clock-correlation: layout
	mkdir -p $(BUILD)/checks/a0
	DATABASE=$(LAYOUT_DIR)/final.odb SDC_FUNC=constraints/func.sdc \
		ESTIMATES="placement:$(LAYOUT_DIR)/6_clock_arrivals.txt global_route:$(LAYOUT_DIR)/7_clock_arrivals.txt" \
		REPORT=$(BUILD)/checks/a0/clock_correlation.rpt \
		$(PNR_TOOL) -exit -threads $(THREADS) scripts/clock_correlation.tcl > $(BUILD)/checks/a0/clock_correlation.log 2>&1 \
		|| { tail -20 $(BUILD)/checks/a0/clock_correlation.log; echo "clock estimates off extraction, or not compared"; exit 1; }
	cat $(BUILD)/checks/a0/clock_correlation.rpt

# the B0 design-in of A0
check-b0: layout
	mkdir -p $(BUILD)/checks/a0/b0
	rm -f $(BUILD)/checks/a0/b0/b0_layout.rpt
	DATABASE=$(LAYOUT_DIR)/final.odb SDC_FUNC=constraints/func.sdc REPORT=$(BUILD)/checks/a0/b0/b0_layout.rpt \
		$(PNR_TOOL) -exit -threads $(THREADS) scripts/check_b0.tcl > $(BUILD)/checks/a0/b0/b0_layout.log 2>&1 \
		|| { tail -20 $(BUILD)/checks/a0/b0/b0_layout.log; echo "B0 layout figures not written"; exit 1; }
	python3 scripts/check_b0.py --netlist $(LAYOUT_DIR)/final.v --layout-report $(BUILD)/checks/a0/b0/b0_layout.rpt
.PHONY: check-clock check-scan check-xprop check-vt check-spares check-b0 hold-report clock-correlation

# Stepping B0
# The RTL and testbench patches apply to a copy of the sources, and the ECO
# rewires spare cells of A0's final database; rtl/, tb/ and A0's database
# stay as they are.
B0_DIR := $(BUILD)/b0
B0_SOURCE := $(B0_DIR)/source
B0_LAYOUT := $(B0_DIR)/layout
$(eval $(call content_stamp,b0-source,$(B0_PATCHES) $(RTL_FILES) $(BENCH_FILES) $(wildcard tb/*.sv tb/*.svh) $(DESIGN_FILE) scripts/run_bench.py scripts/rebase_design.py,))
$(STAMPS)/b0-source.done: $(STAMPS)/b0-source.sig
	bash eco/apply.sh $(B0_SOURCE)
	python3 scripts/rebase_design.py $(B0_SOURCE)/$(DESIGN_FILE) $(B0_SOURCE) $(B0_SOURCE)/design_signoff.json
	touch $@
b0-source: $(STAMPS)/b0-source.done

# The patched RTL synthesized, as sign-off's reference netlist for B0
B0_SYNTH := $(B0_DIR)/synth
B0_SYNTH_SOURCES = $(addprefix $(B0_SOURCE)/,$(RTL_FILES))
$(eval $(call content_stamp,b0-synth,$(STAMPS)/b0-source.sig constraints/func.sdc $(SYNTH_SCRIPT) tools/tools.mk,$(SYNTH_SETTINGS) $(TOOL_VERSIONS) $(GRADE_SETTINGS)))
$(B0_SYNTH)/tench_rop.v: $(STAMPS)/b0-synth.sig $(STAMPS)/b0-source.done
	rm -rf $(B0_SYNTH)
	mkdir -p $(B0_SYNTH)
	$(call synth_run,$(B0_SYNTH),$(B0_SYNTH_SOURCES)) || { tail -30 $(B0_SYNTH)/synth.log; exit 1; }
	python3 scripts/cell_report.py $@ > $(B0_SYNTH)/cells.txt
b0-synth: $(B0_SYNTH)/tench_rop.v

$(eval $(call content_stamp,b0-layout,eco/b0.tcl eco/spare_procs.tcl layout/platform.tcl constraints/func.sdc scripts/stream_gds.py $(STAMPS)/layout-final.sig,$(TOOL_VERSIONS) $(GRADE_SETTINGS)))
$(STAMPS)/b0-layout.done: $(STAMPS)/b0-layout.sig $(STAMPS)/layout-final.done
	rm -rf $(B0_LAYOUT)
	mkdir -p $(B0_LAYOUT)
	A0_DATABASE=$(LAYOUT_DIR)/final.odb OUT_DIR=$(B0_LAYOUT) SDC_FUNC=constraints/func.sdc \
		$(PNR_TOOL) -exit -threads $(FLOW_THREADS) eco/b0.tcl > $(B0_LAYOUT)/b0.log 2>&1 \
		|| { tail -20 $(B0_LAYOUT)/b0.log; echo "B0 ECO failed"; exit 1; }
	cat $(B0_LAYOUT)/b0_eco.rpt
	touch $@
b0-layout: $(STAMPS)/b0-layout.done

# Slack of the paths that the two changes create
b0-timing: b0-layout
	DATABASE=$(B0_LAYOUT)/final.odb OUT_DIR=$(B0_LAYOUT) SDC_FUNC=constraints/func.sdc \
		$(PNR_TOOL) -exit -threads $(THREADS) eco/b0_timing.tcl > $(B0_LAYOUT)/b0_timing.log 2>&1 \
		|| { tail -30 $(B0_LAYOUT)/b0_timing.log; echo "B0 paths miss or are untimed"; exit 1; }
	cat $(B0_LAYOUT)/b0_timing.rpt

# Gates that each change uses, from the netlist difference, and the masks
# through M1, which must not change
b0-gates: b0-layout
	python3 scripts/count_eco_gates.py $(LAYOUT_DIR)/final.v $(B0_LAYOUT)/final.v
b0-gates-faults:
	$(call gate_faults,b0,tests/cases/b0_eco,a0.v,b0.v)
b0-xor: b0-layout
	$(PYTHON_EXE) scripts/xor_gds.py $(FINAL_GDS) $(B0_LAYOUT)/tench_rop.gds --top tench_rop --report $(B0_LAYOUT)/xor.rpt

# B0's netlist against the patched RTL
# As for A0, the checker compares a placed netlist: eco/b0.tcl wires the same
# spares into A0's placed database and stops before routing. Both runs of the
# script must pick the same spare for each role. The patched RTL's synthesis
# gives the hints, and the spare flop takes the name of the register that it
# holds (eco/b0_registers.txt). The routed netlist rests on sign-off's equiv.
B0_LOGIC := $(B0_DIR)/logic
$(eval $(call content_stamp,b0-logic,eco/b0.tcl eco/spare_procs.tcl layout/platform.tcl constraints/func.sdc $(STAMPS)/layout-$(CI_LAST_STAGE).sig,$(TOOL_VERSIONS) $(GRADE_SETTINGS)))
$(STAMPS)/b0-logic.done: $(STAMPS)/b0-logic.sig $(STAMPS)/layout-$(CI_LAST_STAGE).done
	rm -rf $(B0_LOGIC)
	mkdir -p $(B0_LOGIC)
	A0_DATABASE=$(PLACED_DB) OUT_DIR=$(B0_LOGIC) SDC_FUNC=constraints/func.sdc B0_LOGIC_ONLY=1 \
		$(PNR_TOOL) -exit -threads $(FLOW_THREADS) eco/b0.tcl > $(B0_LOGIC)/b0.log 2>&1 \
		|| { tail -20 $(B0_LOGIC)/b0.log; echo "B0 wiring of the placed database failed"; exit 1; }
	touch $@
B0_EQUIV_DIR := $(BUILD_REAL)/b0/equivalence
b0-equivalence: $(STAMPS)/b0-logic.done b0-layout b0-synth
	diff <(awk 'NF == 4' $(B0_LOGIC)/b0_eco.rpt) <(awk 'NF == 4' $(B0_LAYOUT)/b0_eco.rpt) \
		|| { echo "the placed and the routed B0 wiring use different spares"; exit 1; }
	rm -rf $(B0_EQUIV_DIR)
	mkdir -p $(B0_EQUIV_DIR)/in
	$(call equiv_reference,$(B0_EQUIV_DIR)/in/ref.v,$(B0_SYNTH_SOURCES)) > $(B0_EQUIV_DIR)/reference.log 2>&1 \
		|| { tail -20 $(B0_EQUIV_DIR)/reference.log; exit 1; }
	$(call equiv_job,$(B0_EQUIV_DIR)) --netlist $(B0_LOGIC)/logic.v --stages $(B0_SYNTH)/stages \
		--eco-report $(B0_LOGIC)/b0_eco.rpt --eco-registers eco/b0_registers.txt
	$(call equiv_run,$(B0_EQUIV_DIR)) || { tail -30 $(B0_EQUIV_DIR)/$(EQUIV_LOG); echo "B0 netlist not proved equal to the patched RTL"; exit 1; }
	tail -3 $(B0_EQUIV_DIR)/$(EQUIV_LOG)

# The bench on the patched sources
b0-bench: b0-source
	cd $(B0_SOURCE) && python3 scripts/run_bench.py --design $(DESIGN_FILE) --out $(BUILD_REAL)/b0/sim --threads $(THREADS)

# B0's own tests on B0's final netlist, in four states. B0's bench patch puts
# them into two of the twelve runs of both grades' design files, so sign-off
# runs them on the netlists as well and these repeat two of its runs.
B0_NETLIST_RUNS := --run "+test=same_word,b0_arbiter +seed=2" --run "+test=registers,b0_seam_flag +seed=6"
netlist_bench = cd $(1) && python3 $(CURDIR)/scripts/netlist_bench.py --design $(DESIGN_FILE) --netlist $(2) \
	--out $(3) --simulator "$(GATESIM)" $(4)
b0-netlist-bench: b0-layout b0-source
	$(call netlist_bench,$(B0_SOURCE),$(BUILD_REAL)/b0/layout/final.v,$(BUILD_REAL)/checks/b0/netlist_bench,$(B0_NETLIST_RUNS))
.PHONY: b0-source b0-synth b0-layout b0-timing b0-gates b0-gates-faults b0-xor b0-bench b0-netlist-bench b0-equivalence

# Gate count on small netlists
# The passing netlist must pass. Each patch in the folder makes a copy of it
# that must fail (exit 1) with the FAIL line given in the copy's
# "// expect:" header.
define gate_faults
	python3 scripts/count_eco_gates.py --stepping $(1) $(2)/$(3) $(2)/$(4)
	@rm -rf $(BUILD_REAL)/gate_faults/$(1); mkdir -p $(BUILD_REAL)/gate_faults/$(1); \
	failed=""; \
	for fault in $(wildcard $(2)/*.patch); do \
		case=$(BUILD_REAL)/gate_faults/$(1)/$$(basename $$fault .patch).v; \
		patch -s --fuzz=0 -o $$case $(2)/$(4) $$fault || { failed="$$failed $$fault"; continue; }; \
		expected=$$(sed -n 's|^// expect: ||p' $$case); \
		status=0; \
		output=$$(python3 scripts/count_eco_gates.py --stepping $(1) $(2)/$(3) $$case) || status=$$?; \
		if [ $$status -eq 1 ] && [ -n "$$expected" ] && grep -qxF -- "$$expected" <<< "$$output"; then \
			echo "$$fault: $$expected"; \
		else \
			echo "$$fault: exit $$status, expected: $$expected"; \
			grep -E '^(FAIL|PASS|ERROR)' <<< "$$output" || true; \
			failed="$$failed $$fault"; \
		fi; \
	done; \
	test -z "$$failed" || { echo "gate count not failed as expected:$$failed"; exit 1; }
endef

include c0.mk

# Whole sign-off of every revision and the project's own checks
# Every step runs even when an earlier one fails, and the target fails at
# the end if any did. SIGNOFF_FLAGS passes --record or --release.
SIGNOFF_FLAGS ?=
# The derivative has no stepping of its own yet: its own checks stand in for
# B0's design-in check, and add the counter test's long form on its final
# netlist and the timing correlation against its sign-off run.
ifeq ($(GRADE),square)
SIGNOFF_STEPS := a0-signoff a0-checks
A0_CHECKS := check-floorplan check-clock clock-correlation check-scan check-xprop check-vt check-spares \
	square-netlist-bench timing-correlation
else
SIGNOFF_STEPS := a0-signoff a0-checks b0-signoff b0-checks c0-signoff c0-checks
A0_CHECKS := check-floorplan check-clock clock-correlation check-scan check-xprop check-vt check-spares check-b0
endif
SIGNOFF_GRADES ?= $(ALL_GRADES)
# The grades run side by side, each in a make of its own with its log under
# its build folder, but one sign-off command at a time: each takes this lock.
SIGNOFF_LOCK := build/signoff.lock
signoff:
	@start=$$(date +%s); pids=""; \
	for grade in $(SIGNOFF_GRADES); do \
		mkdir -p $(grade_folder); \
		$(MAKE) --no-print-directory GRADE=$$grade signoff-grade > $(grade_folder)/signoff.log 2>&1 & pids="$$pids $$!"; \
	done; \
	failed=""; index=1; \
	for pid in $$pids; do \
		grade=$$(echo $(SIGNOFF_GRADES) | cut -d' ' -f$$index); index=$$((index + 1)); \
		wait $$pid || failed="$$failed $$grade"; \
	done; \
	for grade in $(SIGNOFF_GRADES); do \
		echo "=== grade $$grade"; cat $(grade_folder)/signoff.log; \
	done; \
	echo "=== hand-off views and pin map"; \
	for grade in $(SIGNOFF_GRADES); do \
		$(MAKE) --no-print-directory GRADE=$$grade handoff || failed="$$failed handoff-$$grade"; \
	done; \
	if [ "$(filter standard fast,$(SIGNOFF_GRADES))" = "standard fast" ]; then $(MAKE) --no-print-directory pin-map || failed="$$failed pin-map"; fi; \
	if [ -n "$(filter square,$(SIGNOFF_GRADES))" ]; then $(MAKE) --no-print-directory GRADE=square pin-map-square || failed="$$failed pin-map-square"; fi; \
	echo "signoff took $$(( $$(date +%s) - start )) s"; \
	test -z "$$failed" || { echo "signoff failed:$$failed"; exit 1; }; \
	echo "signoff: grades $(SIGNOFF_GRADES) and the hand-off passed"
signoff-grade:
	@failed=""; \
	for step in $(SIGNOFF_STEPS); do \
		echo "=== $(GRADE) $$step"; \
		$(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	test -z "$$failed" || { echo "signoff of grade $(GRADE) failed:$$failed"; exit 1; }; \
	echo "signoff of grade $(GRADE): $(SIGNOFF_STEPS) passed"
.PHONY: signoff-grade
a0-signoff: layout check-placed equivalence $(SOURCE_READY)
	@test -f $(FINAL_DEF) || { echo "no routed design: layout/stages.txt ends at '$(lastword $(STAGES))', which writes no $(FINAL_DEF)"; exit 1; }
	@test -f $(FINAL_GDS) || { echo "no GDS: $(FINAL_GDS) is not written by any layout stage yet"; exit 1; }
	flock $(SIGNOFF_LOCK) signoff run $(SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS)
a0-checks: layout
	@failed=""; \
	for check in $(A0_CHECKS); do \
		$(MAKE) --no-print-directory $$check CHECK_REV=a0 || failed="$$failed $$check"; \
	done; \
	test -z "$$failed" || { echo "A0 checks failed:$$failed"; exit 1; }
b0-signoff: b0-layout b0-synth b0-source
	flock $(SIGNOFF_LOCK) signoff run $(SIGNOFF_B0_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS)
b0-checks: b0-layout
	@failed=""; \
	for check in b0-equivalence b0-timing b0-gates b0-xor b0-bench b0-netlist-bench check-clock check-scan check-xprop check-vt check-spares; do \
		$(MAKE) --no-print-directory $$check CHECK_REV=b0 || failed="$$failed $$check"; \
	done; \
	test -z "$$failed" || { echo "B0 checks failed:$$failed"; exit 1; }
.PHONY: a0-signoff a0-checks b0-signoff b0-checks

include handoff.mk

FORCE:
