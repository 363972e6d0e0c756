# Tool command for the hand-off views

# One session of the hand-off stage: database, GDS, output folder, corner
# (empty for the views that have none), work folder and log.
handoff_run = DATABASE=$(1) GDS=$(2) OUT_DIR=$(3) CORNER=$(4) BUILD_DIR=$(5) \
	SDC_FUNC=constraints/func.sdc SDC_SHIFT=constraints/shift.sdc THREADS=$(THREADS) \
	$(PNR_TOOL) -exit -threads $(THREADS) layout/handoff.tcl > $(6) 2>&1
