# Stepping C0: saturating drop, error and error-response counts
# Built on B0's final database in each grade. The patches of B0 and C0 apply,
# in that order, to a copy of the sources; rtl/, tb/ and B0's database stay
# as they are.

C0_DIR := $(BUILD)/c0
C0_SOURCE := $(C0_DIR)/source
C0_LAYOUT := $(C0_DIR)/layout
$(eval $(call content_stamp,c0-source,$(C0_PATCHES) $(RTL_FILES) $(BENCH_FILES) $(wildcard tb/*.sv tb/*.svh) $(DESIGN_FILE) scripts/run_bench.py scripts/rebase_design.py,))
$(STAMPS)/c0-source.done: $(STAMPS)/c0-source.sig
	bash eco/apply.sh $(C0_SOURCE) c0
	python3 scripts/rebase_design.py $(C0_SOURCE)/$(DESIGN_FILE) $(C0_SOURCE) $(C0_SOURCE)/design_signoff.json
	touch $@
c0-source: $(STAMPS)/c0-source.done

# The patched RTL synthesized, as sign-off's reference netlist for C0
C0_SYNTH := $(C0_DIR)/synth
C0_SYNTH_SOURCES = $(addprefix $(C0_SOURCE)/,$(RTL_FILES))
$(eval $(call content_stamp,c0-synth,$(STAMPS)/c0-source.sig constraints/func.sdc $(SYNTH_SCRIPT) tools/tools.mk,$(SYNTH_SETTINGS) $(TOOL_VERSIONS) $(GRADE_SETTINGS)))
$(C0_SYNTH)/tench_rop.v: $(STAMPS)/c0-synth.sig $(STAMPS)/c0-source.done
	rm -rf $(C0_SYNTH)
	mkdir -p $(C0_SYNTH)
	$(call synth_run,$(C0_SYNTH),$(C0_SYNTH_SOURCES)) || { tail -30 $(C0_SYNTH)/synth.log; exit 1; }
	python3 scripts/cell_report.py $@ > $(C0_SYNTH)/cells.txt
c0-synth: $(C0_SYNTH)/tench_rop.v

# The ECO on B0's final database
C0_ECO_SCRIPTS := eco/c0.tcl eco/c0_procs.tcl eco/spare_procs.tcl
$(eval $(call content_stamp,c0-layout,$(C0_ECO_SCRIPTS) layout/platform.tcl constraints/func.sdc scripts/stream_gds.py $(STAMPS)/b0-layout.sig,$(TOOL_VERSIONS) $(GRADE_SETTINGS)))
$(STAMPS)/c0-layout.done: $(STAMPS)/c0-layout.sig $(STAMPS)/b0-layout.done
	rm -rf $(C0_LAYOUT)
	mkdir -p $(C0_LAYOUT)
	B0_DATABASE=$(B0_LAYOUT)/final.odb OUT_DIR=$(C0_LAYOUT) SDC_FUNC=constraints/func.sdc \
		$(PNR_TOOL) -exit -threads $(FLOW_THREADS) eco/c0.tcl > $(C0_LAYOUT)/c0.log 2>&1 \
		|| { tail -20 $(C0_LAYOUT)/c0.log; echo "C0 ECO failed"; exit 1; }
	cat $(C0_LAYOUT)/c0_eco.rpt
	touch $@
c0-layout: $(STAMPS)/c0-layout.done

# Spare supply round the counters on B0's database (a table, not a check)
c0-supply: b0-layout
	mkdir -p $(C0_DIR)
	DATABASE=$(B0_LAYOUT)/final.odb REPORT=$(C0_DIR)/survey.tsv \
		$(PNR_TOOL) -exit -threads $(THREADS) eco/c0_survey.tcl > $(C0_DIR)/survey.log 2>&1 \
		|| { tail -20 $(C0_DIR)/survey.log; echo "C0 survey failed"; exit 1; }
	python3 scripts/c0_supply.py $(GRADE)=$(C0_DIR)/survey.tsv

# Slack of the paths that C0 creates, in both modes, and the worst of them
# beside the margins that B0's new paths keep
c0-timing: c0-layout b0-timing
	DATABASE=$(C0_LAYOUT)/final.odb OUT_DIR=$(C0_LAYOUT) SDC_FUNC=constraints/func.sdc SDC_SHIFT=constraints/shift.sdc \
		$(PNR_TOOL) -exit -threads $(THREADS) eco/c0_timing.tcl > $(C0_LAYOUT)/c0_timing.log 2>&1 \
		|| { tail -60 $(C0_LAYOUT)/c0_timing.log; echo "C0 paths miss or are untimed"; exit 1; }
	cat $(C0_LAYOUT)/c0_timing.rpt
	awk '{ if (setup == "" || $$4 < setup) setup = $$4; if (hold == "" || $$6 < hold) hold = $$6 } \
		END { printf "B0 new paths, worst: setup SS %s ps, hold FF %s ps (func)\n", setup, hold }' $(B0_LAYOUT)/b0_timing.rpt
	awk 'NR > 1 { if (setup == "" || $$3 < setup) setup = $$3; if (hold == "" || $$4 < hold) hold = $$4; \
		if (shift_hold == "" || $$6 < shift_hold) shift_hold = $$6 } \
		END { printf "C0 new paths, worst: setup SS %s ps, hold FF %s ps (func); hold FF %s ps (shift)\n", setup, hold, shift_hold }' \
		$(C0_LAYOUT)/c0_timing.rpt

# Gates and flops of each counter, the masks through M1 against A0, and the
# metal layers that differ from B0
c0-gates: c0-layout
	python3 scripts/count_eco_gates.py --stepping c0 $(B0_LAYOUT)/final.v $(C0_LAYOUT)/final.v
c0-gates-faults:
	$(call gate_faults,c0,tests/cases/c0_eco,b0.v,c0.v)
c0-xor: c0-layout
	$(PYTHON_EXE) scripts/xor_gds.py $(FINAL_GDS) $(C0_LAYOUT)/tench_rop.gds --top tench_rop --names A0 C0 \
		--report $(C0_LAYOUT)/xor.rpt
	$(PYTHON_EXE) scripts/xor_gds.py $(B0_LAYOUT)/tench_rop.gds $(C0_LAYOUT)/tench_rop.gds --top tench_rop --names B0 C0 \
		--above --report $(C0_LAYOUT)/xor_b0.rpt | tail -2

# The bench on the patched sources, and the counter test's long form
# (FRAME_COUNT across its wrap, BRESP_COUNT past 0xFFFF), which would add a
# million cycles to each of sign-off's netlist runs and so is not among the
# design file's runs
c0-bench: c0-source
	cd $(C0_SOURCE) && python3 scripts/run_bench.py --design $(DESIGN_FILE) --out $(BUILD_REAL)/c0/sim \
		--threads $(THREADS) --extra "$(C0_LONG_RUN)"

# The long form and B0's own tests on C0's final netlist; the long form must
# fail on B0's final netlist
c0-netlist-bench: c0-layout c0-source
	$(call netlist_bench,$(C0_SOURCE),$(BUILD_REAL)/c0/layout/final.v,$(BUILD_REAL)/checks/c0/netlist_bench,\
		$(B0_NETLIST_RUNS) --run "$(C0_LONG_RUN)")
# The derivative carries C0's function: the same runs on its final netlist
square-netlist-bench: layout c0-source
	$(call netlist_bench,$(C0_SOURCE),$(BUILD_REAL)/layout/final.v,$(BUILD_REAL)/checks/a0/netlist_bench,\
		$(B0_NETLIST_RUNS) --run "$(C0_LONG_RUN)")
c0-netlist-bench-fault: b0-layout c0-source
	$(call netlist_bench,$(C0_SOURCE),$(BUILD_REAL)/b0/layout/final.v,$(BUILD_REAL)/checks/c0/netlist_bench_fault,\
		--run "$(C0_LONG_RUN)" --expect fail)
.PHONY: c0-source c0-synth c0-layout c0-supply c0-timing c0-gates c0-gates-faults c0-xor c0-bench c0-netlist-bench c0-netlist-bench-fault \
	square-netlist-bench

# Sign-off and the own checks of B0, on C0
SIGNOFF_C0_CONFIG := signoff/$(SIGNOFF_NAME)_c0.toml
c0-signoff: c0-layout c0-synth c0-source
	flock $(SIGNOFF_LOCK) signoff run $(SIGNOFF_C0_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS)
c0-checks: c0-layout
	@failed=""; \
	for check in c0-timing c0-gates c0-xor c0-bench c0-netlist-bench c0-netlist-bench-fault check-clock check-scan check-xprop check-vt check-spares; do \
		$(MAKE) --no-print-directory $$check CHECK_REV=c0 || failed="$$failed $$check"; \
	done; \
	test -z "$$failed" || { echo "C0 checks failed:$$failed"; exit 1; }
.PHONY: c0-signoff c0-checks
