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
# check. Each corner has a session of its own. No delay of the timing
# models may be larger at FF than at TT, or at TT than at SS
# (scripts/check_corner_order.py).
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
endef

handoff: layout b0-layout
	$(call handoff_views,$(LAYOUT_DIR),$(HANDOFF_DIR)/A0)
	$(call handoff_views,$(B0_LAYOUT),$(HANDOFF_DIR)/B0)
.PHONY: handoff
