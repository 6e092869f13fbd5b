# ==============================================================================
# flow.mk    Koto-WCB synthesis, floorplan, placement and early sign-off
# ==============================================================================

FLOW_DIR      := build/flow
FLOW_RESULTS  := $(FLOW_DIR)/results
FLOW_LOGS     := $(FLOW_DIR)/logs
FLOW_THREADS  := 8

OPENROAD_RUN   = env WCB_FLOW_DIR=$(FLOW_DIR) openroad -no_init -exit -threads $(FLOW_THREADS)

# The platform overwrites DONT_USE_CELLS, so it is set here for synthesis.
# SLVT is held back for timing repair after placement.
SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* \
                 DFFLQx4_ASAP7_75t_* *_ASAP7_75t_SL

ORFS_MAKE      = $(MAKE) -f $(FLOW_HOME)/Makefile \
                 DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
                 WORK_HOME=$(CURDIR)/$(FLOW_DIR) \
                 RESULTS_DIR=$(CURDIR)/$(FLOW_RESULTS) \
                 LOG_DIR=$(CURDIR)/$(FLOW_LOGS) \
                 REPORTS_DIR=$(CURDIR)/$(FLOW_DIR)/reports \
                 OBJECTS_DIR=$(CURDIR)/$(FLOW_DIR)/objects \
                 NUM_CORES=$(FLOW_THREADS) \
                 DONT_USE_CELLS="$(SYNTH_DONT_USE)"

RTL_FILES     := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC_FILES     := $(wildcard constraints/wcb_*.sdc constraints/wcb_common.tcl)
STAGE_COMMON  := flow/setup.tcl flow/settings.tcl flow/reports.tcl $(SDC_FILES)

# A stage depends on the contents of its source files, not on their dates: a
# checkout laid anew over a kept build folder gives every file a new date, and
# a stage whose inputs are unchanged must not run again. Each source has a
# checksum file under $(STAMP_DIR), which is written only when the checksum
# changes, and the stages depend on those. `make -n` lists every stage whose
# source has a newer date, whether or not its checksum changed.
STAMP_DIR     := build/stamps
sources        = $(patsubst %,$(STAMP_DIR)/%.sum,$(1))

$(STAMP_DIR)/%.sum: % FORCE
	@mkdir -p $(@D)
	@sum=$$(sha256sum < $< | cut -d' ' -f1); \
	  [ -f $@ ] && [ "$$(cat $@)" = "$$sum" ] || echo $$sum > $@

FORCE: ;

# An unmatched name in a constraint is only a warning in OpenSTA: fail on it.
CHECK_LOG      = ! grep -E "(WARNING|ERROR) STA-[0-9]+\].* not found"

.PHONY: synth floorplan place place_global early check_floorplan check_chains scan_report clean_flow

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

synth: $(FLOW_RESULTS)/1_2_yosys.v

$(FLOW_RESULTS)/1_2_yosys.v: $(call sources,$(RTL_FILES) flow/config.mk flow/synth_keep.tcl design.json)
	$(ORFS_MAKE) do-yosys-canonicalize do-yosys

# ------------------------------------------------------------------------------
# Floorplan and placement
# ------------------------------------------------------------------------------

floorplan: $(FLOW_RESULTS)/2_floorplan.odb

$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_RESULTS)/1_2_yosys.v \
                                 $(call sources,flow/floorplan.tcl flow/scan_swap.tcl flow/pdn.tcl $(STAGE_COMMON))
	@mkdir -p $(FLOW_LOGS)
	$(OPENROAD_RUN) -log $(FLOW_LOGS)/2_floorplan.log flow/floorplan.tcl || (rm -f $@; false)
	$(CHECK_LOG) $(FLOW_LOGS)/2_floorplan.log || (rm -f $@; false)

place: $(FLOW_RESULTS)/3_place.odb
place_global: $(FLOW_RESULTS)/3_2_place_stitched.odb

$(FLOW_RESULTS)/3_2_place_stitched.odb: $(FLOW_RESULTS)/2_floorplan.odb \
                                        $(call sources,flow/place.tcl flow/scan_stitch.tcl $(STAGE_COMMON))
	PLACE_STEP=global $(OPENROAD_RUN) -log $(FLOW_LOGS)/3_1_place_global.log flow/place.tcl || (rm -f $@; false)
	$(CHECK_LOG) $(FLOW_LOGS)/3_1_place_global.log || (rm -f $@; false)

$(FLOW_RESULTS)/3_place.odb: $(FLOW_RESULTS)/3_2_place_stitched.odb
	PLACE_STEP=detail $(OPENROAD_RUN) -log $(FLOW_LOGS)/3_3_place_detail.log flow/place.tcl || (rm -f $@; false)
	$(CHECK_LOG) $(FLOW_LOGS)/3_3_place_detail.log || (rm -f $@; false)
	WCB_CHECK_DB=$@ $(OPENROAD_RUN) scripts/check_floorplan.tcl || (rm -f $@; false)

scan_report: $(FLOW_RESULTS)/6_final.gds
	SCAN_ODB=$(FLOW_RESULTS)/6_final.odb $(OPENROAD_RUN) scripts/scan_report.tcl

# ------------------------------------------------------------------------------
# Placed design checks and early sign-off
# ------------------------------------------------------------------------------

# CI gives the globally placed database here (CHECK_DB=.../3_2_place_stitched.odb).
CHECK_DB      ?= $(FLOW_RESULTS)/3_place.odb

check_floorplan: $(CHECK_DB)
	WCB_CHECK_DB=$(CHECK_DB) $(OPENROAD_RUN) scripts/check_floorplan.tcl

check_chains: $(CHECK_DB)
	SCAN_ODB=$(CHECK_DB) $(OPENROAD_RUN) scripts/check_chains.tcl

early: $(CHECK_DB)
	signoff run signoff/wcb.toml -j $(FLOW_THREADS) --early $(CHECK_DB) --out $(FLOW_DIR)/signoff_early

clean_flow:
	rm -rf $(FLOW_DIR)
