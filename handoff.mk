# Hand-off views: GDS, LEF, Liberty and SPEF at SS, TT and FF, netlist, SDC

include tools/handoff_tools.mk

HANDOFF_DIR = $(BUILD)/handoff
HANDOFF_TOP := tench_rop
HANDOFF_CORNERS := slow typical fast
HANDOFF_VIEWS := $(HANDOFF_TOP).gds $(HANDOFF_TOP).lef $(HANDOFF_TOP).v \
	$(HANDOFF_TOP)_func.sdc $(HANDOFF_TOP)_shift.sdc \
	$(foreach process,ss tt ff,$(HANDOFF_TOP)_$(process).lib $(HANDOFF_TOP)_$(process).spef)

# Views of one revision
# $(1) holds final.odb and the GDS, $(2) receives the views. The folder is
# emptied first, so that a view left from an earlier run cannot pass the
# check. Each corner has a session of its own. Every delay of the timing
# models must be smaller at FF than at TT, and at TT than at SS
# (scripts/check_corner_order.py); the check must fail on three copies of
# the SS model, as if every model had taken the slow corner's delays.
define handoff_views
	rm -rf $(2) $(2).work
	mkdir -p $(2) $(2).work
	$(call handoff_run,$(1)/final.odb,$(1)/$(HANDOFF_TOP).gds,$(2),,$(2).work,$(2).work/views.log) \
		|| { tail -20 $(2).work/views.log; echo "hand-off views of $(1) failed"; exit 1; }
	for corner in $(HANDOFF_CORNERS); do \
		$(call handoff_run,$(1)/final.odb,$(1)/$(HANDOFF_TOP).gds,$(2),$$corner,$(2).work,$(2).work/$$corner.log) \
			|| { tail -20 $(2).work/$$corner.log; echo "hand-off timing views of $(1) at $$corner failed"; exit 1; }; \
	done
	missing=""; \
	for view in $(HANDOFF_VIEWS); do \
		test -s $(2)/$$view || missing="$$missing $$view"; \
	done; \
	test -z "$$missing" || { echo "hand-off views missing or empty in $(2):$$missing"; exit 1; }
	ls -l $(2)
	python3 scripts/check_corner_order.py $(2) --top $(HANDOFF_TOP)
	mkdir -p $(2).work/order_fault
	for process in ss tt ff; do cp $(2)/$(HANDOFF_TOP)_ss.lib $(2).work/order_fault/$(HANDOFF_TOP)_$$process.lib; done
	@status=0; python3 scripts/check_corner_order.py $(2).work/order_fault --top $(HANDOFF_TOP) \
		> $(2).work/order_fault/check.txt || status=$$?; \
	tail -1 $(2).work/order_fault/check.txt; \
	test $$status -eq 1 && grep -q '^FAIL check_corner_order: ' $(2).work/order_fault/check.txt \
		|| { echo "corner-order check did not fail on three copies of the SS model"; exit 1; }
endef

# The derivative has one revision so far.
ifeq ($(GRADE),square)
handoff: layout
	$(call handoff_views,$(LAYOUT_DIR),$(HANDOFF_DIR)/A0)
else
handoff: layout b0-layout c0-layout
	$(call handoff_views,$(LAYOUT_DIR),$(HANDOFF_DIR)/A0)
	$(call handoff_views,$(B0_LAYOUT),$(HANDOFF_DIR)/B0)
	$(call handoff_views,$(C0_LAYOUT),$(HANDOFF_DIR)/C0)
endif
.PHONY: handoff

# Both grades and the pin map
# The 1.2 GHz grade keeps the released footprint: its abstracts must give
# every pin on the same side, at the same place and on the same layer as the
# released grade's A0 (scripts/check_pin_map.py). The check is also run on
# a copy of the 1.2 GHz A0 abstract with one pin moved by a track, and must
# fail there.
PIN_REFERENCE := build/handoff/A0/$(HANDOFF_TOP).lef
PIN_CANDIDATES := $(foreach folder,build/handoff/B0 build/handoff/C0 build/fast/handoff/A0 build/fast/handoff/B0 build/fast/handoff/C0,$(folder)/$(HANDOFF_TOP).lef)
handoff-grades:
	$(MAKE) --no-print-directory GRADE=standard handoff
	$(MAKE) --no-print-directory GRADE=fast handoff
	$(MAKE) --no-print-directory pin-map
pin-map:
	for lef in $(PIN_CANDIDATES); do \
		python3 scripts/check_pin_map.py $(PIN_REFERENCE) $$lef || exit 1; \
	done
	mkdir -p build/fast/pin_map_fault
	python3 scripts/move_lef_pin.py build/fast/handoff/A0/$(HANDOFF_TOP).lef build/fast/pin_map_fault/moved.lef --pin m_axi_wready
	! python3 scripts/check_pin_map.py $(PIN_REFERENCE) build/fast/pin_map_fault/moved.lef \
		|| { echo "pin map check passed a moved pin"; exit 1; }
	@echo "pin map: every abstract matches the released A0, and a moved pin fails"
.PHONY: handoff-grades pin-map

# The derivative's pin map
# The square derivative has a footprint of its own, kept as
# layout/pin_map_square.tcl, which scripts/write_pin_map.py --grade square
# writes from its A0's final DEF. Its A0 abstract must match that map in
# size and in every signal pin, and a copy with one pin moved by a track
# must fail on that pin alone.
SQUARE_PIN_MAP := layout/pin_map_square.tcl
SQUARE_PIN_FAULT := $(BUILD)/pin_map_fault
pin-map-square:
	@test "$(GRADE)" = square || { echo "pin-map-square checks the derivative's abstract: run it with GRADE=square"; exit 1; }
	@test -f $(SQUARE_PIN_MAP) || { echo "$(SQUARE_PIN_MAP) is missing: write it from the derivative's final DEF with"; \
		echo "  python3 scripts/write_pin_map.py --grade square build/square/layout/final.def $(SQUARE_PIN_MAP)"; \
		echo "and commit it"; exit 1; }
	python3 scripts/check_pin_map.py $(SQUARE_PIN_MAP) $(HANDOFF_DIR)/A0/$(HANDOFF_TOP).lef
	rm -rf $(SQUARE_PIN_FAULT)
	mkdir -p $(SQUARE_PIN_FAULT)
	python3 scripts/move_lef_pin.py $(HANDOFF_DIR)/A0/$(HANDOFF_TOP).lef $(SQUARE_PIN_FAULT)/moved.lef --pin m_axi_wready
	@status=0; \
	python3 scripts/check_pin_map.py $(SQUARE_PIN_MAP) $(SQUARE_PIN_FAULT)/moved.lef > $(SQUARE_PIN_FAULT)/check.txt || status=$$?; \
	cat $(SQUARE_PIN_FAULT)/check.txt; \
	if [ $$status -ne 1 ] || ! grep -q '^  pin m_axi_wready ' $(SQUARE_PIN_FAULT)/check.txt \
		|| ! grep -q '^check_pin_map: FAIL 1 differences' $(SQUARE_PIN_FAULT)/check.txt; then \
		echo "pin map check did not fail on m_axi_wready alone in the moved-pin copy"; exit 1; \
	fi
	@echo "pin map of the derivative: its A0 abstract matches $(SQUARE_PIN_MAP), and a moved pin fails"
.PHONY: pin-map-square
