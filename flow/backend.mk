# ==============================================================================
# backend.mk    Koto-WCB clock tree, routing, finish, ECO and sign-off
# ==============================================================================

# ------------------------------------------------------------------------------
# Folders and threads
# ------------------------------------------------------------------------------

BACKEND_RESULTS  ?= build/flow/results
BACKEND_REPORTS  ?= build/flow/reports
BACKEND_LOGS     ?= build/flow/logs
BACKEND_VIEWS    ?= build/flow/views
BACKEND_PLACED   ?= $(BACKEND_RESULTS)/3_place.odb
# The detailed router's result depends on its thread count, so the back end
# runs at a fixed count: 8, the count at which run 014 placed and routed.
BACKEND_THREADS  ?= 8
SIGNOFF_OUT      ?= build/signoff/full
# Sign-off's timing sessions go to a pool of this many workers in the order
# func SS, TT, FF, bist SS and so on, and the corners of a mode wait on one
# audit of that mode, so four workers run two audits side by side. On run
# 018's final layout a timing session peaked at 3.07 GB and an audit at
# 2.86 GB, but sign-off's own process (14 GB early, 19.6 GB late) and
# the rtl check's reads of the RTL (11.2 GB each, two at once) decide the
# count: 13 ran the 49.5 GB machine out of memory, and 4 leaves 6 GB spare.
SIGNOFF_THREADS  ?= 4
# --record renews runs/signoff.csv, the figures that the record check compares.
SIGNOFF_FLAGS    ?=

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

BACKEND_PLATFORM := $(FLOW_HOME)/platforms/asap7
BACKEND_LIB_DIR  := $(BACKEND_PLATFORM)/lib/NLDM
BACKEND_VT       := L SL
MACRO_LIB        := $(BACKEND_LIB_DIR)/fakeregfile_64x64.lib
MACRO_LEF        := $(BACKEND_PLATFORM)/lef/fakeregfile_64x64.lef

# The macro has a typical view only, which serves both corners.
backend_libs = $(foreach vt,$(BACKEND_VT), \
                 $(BACKEND_LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
                 $(BACKEND_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
                 $(BACKEND_LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
                 $(BACKEND_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib \
                 $(BACKEND_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz) \
               $(MACRO_LIB)

BACKEND_FILL     := $(foreach vt,$(BACKEND_VT),$(foreach cell,FILLERxp5 FILLER DECAPx1 DECAPx2 \
                      DECAPx4 DECAPx6 DECAPx10,$(cell)_ASAP7_75t_$(vt)))
BACKEND_LEFS     := $(BACKEND_PLATFORM)/lef/asap7_tech_1x_201209.lef \
                    $(foreach vt,$(BACKEND_VT),$(BACKEND_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                    $(MACRO_LEF)
BACKEND_GDS      := $(foreach vt,$(BACKEND_VT),$(BACKEND_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# ------------------------------------------------------------------------------
# Stage settings
# ------------------------------------------------------------------------------

BACKEND_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* ICG*
BACKEND_SDC      := constraints/wcb_flow.sdc
SETUP_MARGIN     ?= 10
HOLD_MARGIN      ?= 10
# Hold repair after the clock tree works on placement estimates. The scan-in
# and shift paths of run 006 lost about 17 ps of hold margin from this
# stage's estimate to sign-off's extracted parasitics (runs/010).
CTS_HOLD_MARGIN  ?= 20

BACKEND_ENV = env PLATFORM_DIR=$(BACKEND_PLATFORM) \
                  SLOW_LIB_FILES="$(strip $(call backend_libs,SS))" \
                  FAST_LIB_FILES="$(strip $(call backend_libs,FF))" \
                  DONT_USE_CELLS="$(BACKEND_DONT_USE)" \
                  FLOW_SDC=$(BACKEND_SDC) \
                  SETUP_MARGIN=$(SETUP_MARGIN) \
                  HOLD_MARGIN=$(HOLD_MARGIN) \
                  CTS_HOLD_MARGIN=$(CTS_HOLD_MARGIN) \
                  RESULTS_DIR=$(BACKEND_RESULTS) \
                  REPORTS_DIR=$(BACKEND_REPORTS)

BACKEND_OPENROAD = openroad -no_init -exit -threads $(BACKEND_THREADS)
STAGE_TCL   = $(BACKEND_SDC) constraints/wcb_common.tcl

.PHONY: cts grt route eco hold clock_fix finish views pictures production_test signoff

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

cts: $(BACKEND_RESULTS)/4_cts.odb

# The tree with both corners, then repair one corner a session (flow/cts.tcl).
$(BACKEND_RESULTS)/4_1_cts_tree.odb: $(BACKEND_PLACED) \
                                      $(call sources,flow/cts.tcl flow/scan_stitch.tcl flow/scan_reorder.tcl $(STAGE_TCL))
	@mkdir -p $(BACKEND_RESULTS) $(BACKEND_REPORTS) $(BACKEND_LOGS)
	$(BACKEND_ENV) CTS_STEP=tree PLACED_ODB=$< $(BACKEND_OPENROAD) -log $(BACKEND_LOGS)/4_1_cts_tree.log flow/cts.tcl

$(BACKEND_RESULTS)/4_2_cts_slow.odb: $(BACKEND_RESULTS)/4_1_cts_tree.odb
	$(BACKEND_ENV) CTS_STEP=slow $(BACKEND_OPENROAD) -log $(BACKEND_LOGS)/4_2_cts_slow.log flow/cts.tcl

$(BACKEND_RESULTS)/4_cts.odb: $(BACKEND_RESULTS)/4_2_cts_slow.odb $(call sources,flow/port_nets.tcl)
	$(BACKEND_ENV) CTS_STEP=fast $(BACKEND_OPENROAD) -log $(BACKEND_LOGS)/4_3_cts_fast.log flow/cts.tcl

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

grt: $(BACKEND_RESULTS)/5_1_grt.odb

$(BACKEND_RESULTS)/5_1_grt.odb: $(BACKEND_RESULTS)/4_cts.odb $(call sources,flow/route.tcl $(STAGE_TCL))
	$(BACKEND_ENV) ROUTE_STEP=global $(BACKEND_OPENROAD) -log $(BACKEND_LOGS)/5_1_grt.log flow/route.tcl

route: $(BACKEND_RESULTS)/5_route.odb

$(BACKEND_RESULTS)/5_route.odb: $(BACKEND_RESULTS)/5_1_grt.odb
	$(BACKEND_ENV) ROUTE_STEP=detail $(BACKEND_OPENROAD) -log $(BACKEND_LOGS)/5_2_route.log flow/route.tcl

# ------------------------------------------------------------------------------
# Timing ECO
# ------------------------------------------------------------------------------

eco: $(BACKEND_RESULTS)/5_eco.odb

# The steps are in flow/eco.tcl. The check step times the routed and the
# repaired database at each corner for the run record, and fails where the
# repair left setup worse than the route; sign-off judges the finished layout.
ECO_DIR     = $(BACKEND_RESULTS)/eco
ECO_DEPS    = flow/eco.tcl flow/macro_lead.tcl flow/port_nets.tcl $(STAGE_TCL)
ECO_ENV     = $(BACKEND_ENV) ECO_DIR=$(ECO_DIR) ECO_OUT=$(ECO_DIR)/eco.odb
# The ECO runs with nothing beside it, at the back end's fixed count, so that
# its route repeats exactly (run 016 routed it at 4 threads in 13.6 GB).
ECO_THREADS ?= $(BACKEND_THREADS)
eco_run     = openroad -no_init -exit -threads $(ECO_THREADS) -log $(BACKEND_LOGS)/5_3_eco_$(1).log flow/eco.tcl
eco_check   = $(ECO_ENV) ECO_STEP=check CHECK_CORNER=$(1) CHECK_ROLE=$(2) CHECK_ODB=$(3) CHECK_SPEF=$(4) \
                CHECK_LIB_FILES="$(strip $(call backend_libs,$(1)))" $(call eco_run,check_$(2)_$(1))

$(ECO_DIR)/route.spef: $(BACKEND_RESULTS)/5_route.odb $(call sources,$(ECO_DEPS))
	@mkdir -p $(ECO_DIR) $(BACKEND_REPORTS) $(BACKEND_LOGS)
	$(ECO_ENV) ECO_STEP=extract ECO_ODB=$< ECO_SPEF=$@ $(call eco_run,extract)

# The lead step's two sessions, at SS and TT, run side by side at four
# threads each before the fast step.
$(ECO_DIR)/fast.odb: $(ECO_DIR)/route.spef
	printf '%s\n' SS TT | xargs -P 2 -I{} $(MAKE) --no-print-directory eco_lead ECO_CORNER={}
	$(ECO_ENV) ECO_STEP=fast $(call eco_run,fast)

.PHONY: eco_lead
eco_lead:
	$(ECO_ENV) ECO_STEP=lead LEAD_CORNER=$(ECO_CORNER) \
	  LEAD_LIB_FILES="$(strip $(call backend_libs,$(ECO_CORNER)))" \
	  openroad -no_init -exit -threads 4 -log $(BACKEND_LOGS)/5_3_eco_lead_$(ECO_CORNER).log flow/eco.tcl

$(ECO_DIR)/route_slow.spef: $(ECO_DIR)/fast.odb $(call sources,flow/spef_drop_nets.py)
	python3 flow/spef_drop_nets.py $(ECO_DIR)/route.spef $(ECO_DIR)/fast_nets.txt $@

$(ECO_DIR)/slow.odb: $(ECO_DIR)/route_slow.spef
	$(ECO_ENV) ECO_STEP=slow $(call eco_run,slow)

$(ECO_DIR)/eco.odb: $(ECO_DIR)/slow.odb
	$(ECO_ENV) ECO_STEP=route $(call eco_run,route)

# The repair times the flow's merged constraints; each of sign-off's modes is
# then timed at each corner on its own constraints, four sessions at a time,
# for the record (5_3_eco_mode_MODE_CORNER.log).
ECO_MODES   = func bist shift jtag

$(BACKEND_RESULTS)/5_eco.odb: $(ECO_DIR)/eco.odb
	$(ECO_ENV) ECO_STEP=extract ECO_ODB=$< ECO_SPEF=$(ECO_DIR)/eco.spef \
	  $(call eco_run,extract_repaired)
	$(foreach corner,SS TT FF, \
	  $(call eco_check,$(corner),routed,$(BACKEND_RESULTS)/5_route.odb,$(ECO_DIR)/route.spef) && \
	  $(call eco_check,$(corner),repaired,$<,$(ECO_DIR)/eco.spef) &&) true
	printf '%s\n' $(foreach mode,$(ECO_MODES),$(foreach corner,SS TT FF,$(mode):$(corner))) | \
	  xargs -P 4 -I{} sh -c 'mode=$${1%:*}; corner=$${1#*:}; $(MAKE) --no-print-directory eco_mode ECO_MODE=$$mode ECO_CORNER=$$corner' sh {}
	cp $< $@

# One mode at one corner on the repaired database
.PHONY: eco_mode
eco_mode:
	$(ECO_ENV) ECO_STEP=check CHECK_CORNER=$(ECO_CORNER) CHECK_ROLE=repaired CHECK_MODE=$(ECO_MODE) \
	  CHECK_ODB=$(ECO_DIR)/eco.odb CHECK_SPEF=$(ECO_DIR)/eco.spef \
	  CHECK_LIB_FILES="$(strip $(call backend_libs,$(ECO_CORNER)))" \
	  $(call eco_run,mode_$(ECO_MODE)_$(ECO_CORNER))

# ------------------------------------------------------------------------------
# Hold fix in each sign-off mode
# ------------------------------------------------------------------------------

hold: $(BACKEND_RESULTS)/5_hold.odb

# The ECO repairs the flow's merged constraints, which hold scan_mode low;
# this stage times each of sign-off's modes on its own constraints at SS, TT
# and FF and puts delay cells on the paths that miss hold (flow/hold_fix.sh).
HOLD_DIR  = $(BACKEND_RESULTS)/hold
HOLD_DEPS = flow/hold_fix.sh flow/hold_fix.tcl flow/eco.tcl flow/liberty.tcl \
            $(foreach mode,$(ECO_MODES),constraints/wcb_$(mode).sdc) $(STAGE_TCL)

$(BACKEND_RESULTS)/5_hold.odb: $(BACKEND_RESULTS)/5_eco.odb $(call sources,$(HOLD_DEPS))
	$(ECO_ENV) HOLD_DIR=$(HOLD_DIR) BACKEND_LOGS=$(BACKEND_LOGS) HOLD_THREADS=$(ECO_THREADS) \
	  HOLD_LIBS_SS="$(strip $(call backend_libs,SS))" HOLD_LIBS_TT="$(strip $(call backend_libs,TT))" \
	  HOLD_LIBS_FF="$(strip $(call backend_libs,FF))" \
	  bash flow/hold_fix.sh $(ECO_DIR)/eco.odb $(ECO_DIR)/eco.spef $@

# ------------------------------------------------------------------------------
# Trunk tap split and macro lead
# ------------------------------------------------------------------------------

clock_fix: $(BACKEND_RESULTS)/5_clock.odb

# The steps are described in flow/clock_fix.tcl: the hold fix's database is
# extracted, its trunk taps split and the macro leads set again, and the
# changed nets routed and extracted. flow/hold_fix.sh then times every mode
# at SS, TT and FF on that extraction, and puts delay cells where hold is
# missed; it fails where setup at SS is missed in any mode.
CLOCK_FIX_DIR  = $(BACKEND_RESULTS)/clock
CLOCK_FIX_TAPS ?= 4
CLOCK_FIX_DEPS = flow/clock_fix.tcl flow/eco.tcl flow/macro_lead.tcl flow/spef_drop_nets.py $(HOLD_DEPS)
CLOCK_FIX_ENV  = $(ECO_ENV) CLOCK_FIX_DIR=$(CLOCK_FIX_DIR) CLOCK_FIX_TAPS=$(CLOCK_FIX_TAPS)
clock_fix_run  = openroad -no_init -exit -threads $(ECO_THREADS) -log $(BACKEND_LOGS)/5_5_clock_$(1).log $(2)
# The hold fix after the split routes at a fixed 14 threads, the count at
# which run 020's layout was routed. Each of the router's first three
# iterations walks the whole design in about 40 minutes at 8 threads and
# at 14 alike.
CLOCK_HOLD_THREADS ?= 14

$(BACKEND_RESULTS)/5_clock.odb: $(BACKEND_RESULTS)/5_hold.odb $(call sources,$(CLOCK_FIX_DEPS))
	@mkdir -p $(CLOCK_FIX_DIR) $(BACKEND_LOGS)/clock
	$(CLOCK_FIX_ENV) ECO_STEP=extract ECO_ODB=$< ECO_SPEF=$(CLOCK_FIX_DIR)/hold.spef \
	  $(call clock_fix_run,extract_hold,flow/eco.tcl)
	$(CLOCK_FIX_ENV) CLOCK_FIX_STEP=split CLOCK_FIX_ODB=$< $(call clock_fix_run,split,flow/clock_fix.tcl)
	python3 flow/spef_drop_nets.py $(CLOCK_FIX_DIR)/hold.spef $(CLOCK_FIX_DIR)/split_nets.txt \
	  $(CLOCK_FIX_DIR)/split.spef
	$(CLOCK_FIX_ENV) CLOCK_FIX_STEP=lead $(call clock_fix_run,lead,flow/clock_fix.tcl)
	$(CLOCK_FIX_ENV) CLOCK_FIX_STEP=route CLOCK_FIX_OUT=$(CLOCK_FIX_DIR)/routed.odb \
	  $(call clock_fix_run,route,flow/clock_fix.tcl)
	$(CLOCK_FIX_ENV) ECO_STEP=extract ECO_ODB=$(CLOCK_FIX_DIR)/routed.odb ECO_SPEF=$(CLOCK_FIX_DIR)/routed.spef \
	  $(call clock_fix_run,extract_routed,flow/eco.tcl)
	$(ECO_ENV) HOLD_DIR=$(CLOCK_FIX_DIR)/hold BACKEND_LOGS=$(BACKEND_LOGS)/clock HOLD_THREADS=$(CLOCK_HOLD_THREADS) \
	  HOLD_LIBS_SS="$(strip $(call backend_libs,SS))" HOLD_LIBS_TT="$(strip $(call backend_libs,TT))" \
	  HOLD_LIBS_FF="$(strip $(call backend_libs,FF))" \
	  bash flow/hold_fix.sh $(CLOCK_FIX_DIR)/routed.odb $(CLOCK_FIX_DIR)/routed.spef $@

# ------------------------------------------------------------------------------
# Fill, final database and GDS
# ------------------------------------------------------------------------------

finish: $(BACKEND_RESULTS)/6_final.gds

# The finished layout is the tap split's. FINISH_FROM=5_hold.odb finishes
# from the hold fix's database, FINISH_FROM=5_eco.odb from the timing ECO's
# and FINISH_FROM=5_route.odb from the routed database without either.
FINISH_FROM ?= 5_clock.odb

$(BACKEND_RESULTS)/6_final.gds: $(BACKEND_RESULTS)/$(FINISH_FROM) $(call sources,flow/finish.tcl)
	$(BACKEND_ENV) FINISH_ODB=$< FILL_CELLS="$(BACKEND_FILL)" \
	  GDS_LEF_FILES="$(BACKEND_LEFS)" GDS_CELL_FILES="$(BACKEND_GDS)" \
	  $(BACKEND_OPENROAD) -log $(BACKEND_LOGS)/6_finish.log flow/finish.tcl

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

# The steps are described in flow/views.tcl. Each corner's parasitics and
# timing model are written in a session of their own, and each mode's
# constraints are written from the slow corner's parasitics.
VIEW_ENV  = $(BACKEND_ENV) VIEWS_DIR=$(BACKEND_VIEWS) FINAL_ODB=$(BACKEND_RESULTS)/6_final.odb
view_run  = $(BACKEND_OPENROAD) -log $(BACKEND_LOGS)/6_views_$(1).log flow/views.tcl
VIEW_MODES = func bist shift jtag

views: $(BACKEND_RESULTS)/6_final.gds
	@mkdir -p $(BACKEND_VIEWS) $(BACKEND_LOGS)
	$(VIEW_ENV) VIEW_STEP=abstract $(call view_run,abstract)
	$(foreach corner,SS TT FF,$(VIEW_ENV) VIEW_STEP=corner VIEW_CORNER=$(corner) \
	  VIEW_LIB_FILES="$(strip $(call backend_libs,$(corner)))" \
	  $(call view_run,$(corner)) &&) true
	$(foreach mode,$(VIEW_MODES),$(VIEW_ENV) VIEW_STEP=mode VIEW_MODE=$(mode) \
	  VIEW_LIB_FILES="$(strip $(call backend_libs,SS))" VIEW_SPEF=$(BACKEND_VIEWS)/wcb_SS.spef \
	  $(call view_run,$(mode)) &&) true
	cp $(BACKEND_RESULTS)/6_final.gds $(BACKEND_VIEWS)/wcb.gds
	env FLOW_HOME=$(FLOW_HOME) VIEW_LEFS="$(BACKEND_LEFS)" \
	  VIEW_LIB_FILES="$(strip $(call backend_libs,TT))" \
	  bash scripts/check_views.sh $(BACKEND_VIEWS) $(BACKEND_LOGS)

# ------------------------------------------------------------------------------
# Pictures for the README
# ------------------------------------------------------------------------------

# The routed picture is drawn from the final GDS by the KLayout module of the
# installed Python, which needs no display.
PICTURE_PYTHON ?= $(or $(PYTHON_EXE),python3)

pictures: $(BACKEND_RESULTS)/6_final.gds
	$(PICTURE_PYTHON) scripts/layout_picture.py $< $(BACKEND_PLATFORM)/KLayout/asap7.lyp \
	  $(BACKEND_RESULTS)/6_final.png 1200
	openroad -python -exit scripts/placement_picture.py $(BACKEND_PLACED) $(BACKEND_RESULTS)/3_place.png

# ------------------------------------------------------------------------------
# Production test on the final netlist
# ------------------------------------------------------------------------------

# Memory BIST from the TAP with planted faults, BIST requests around a core
# reset, the TAP's own tests and the scan chains (scripts/production_test.sh).
production_test: $(BACKEND_RESULTS)/6_final.gds
	bash scripts/production_test.sh $(BACKEND_RESULTS)/6_final.odb

# ------------------------------------------------------------------------------
# Clock gating against placement
# ------------------------------------------------------------------------------

# Every clock pin of the final layout keeps the clock, inversions and clock
# gates (by original, with their enable logic) that it had at placement,
# before the tree copied gates and drivers (scripts/check_clock_gating.tcl).
CLOCK_GATING_OUT ?= build/clock_gating
CLOCK_GATING_RUN  = env CLOCK_GATING_REF=$(BACKEND_PLACED) CLOCK_GATING_ODB=$(BACKEND_RESULTS)/6_final.odb \
                      CLOCK_GATING_OUT=$(CLOCK_GATING_OUT) openroad -no_init -exit scripts/check_clock_gating.tcl

.PHONY: clock_gating
clock_gating: $(BACKEND_RESULTS)/6_final.gds
	$(CLOCK_GATING_RUN)

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

# Every check runs even after one fails, and the target fails at the end.
signoff: $(BACKEND_RESULTS)/6_final.gds
	@mkdir -p $(SIGNOFF_OUT)-own
	status=0; \
	signoff run $(CONFIG) -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) || status=1; \
	SCAN_ODB=$(BACKEND_RESULTS)/6_final.odb \
	  openroad -no_init -exit -threads $(BACKEND_THREADS) scripts/scan_report.tcl || status=1; \
	bash scripts/scan_shift_sim.sh $(BACKEND_RESULTS)/6_final.odb build/dft/scan_chains.txt || status=1; \
	SCAN_ODB=$(BACKEND_RESULTS)/6_final.odb \
	  openroad -no_init -exit -threads $(BACKEND_THREADS) scripts/check_chains.tcl || status=1; \
	bash scripts/reset_x_sim.sh $(BACKEND_RESULTS)/1_2_yosys.v || status=1; \
	bash scripts/production_test.sh $(BACKEND_RESULTS)/6_final.odb || status=1; \
	$(CLOCK_GATING_RUN) || status=1; \
	env FLOW_HOME=$(FLOW_HOME) CLOCK_ODB=$(BACKEND_RESULTS)/6_final.odb \
	  CLOCK_SPEF_DIR=$(SIGNOFF_OUT)/parasitics CLOCK_OUT=$(SIGNOFF_OUT)-own/clock \
	  openroad -no_init -exit -threads $(BACKEND_THREADS) scripts/clock_report.tcl || status=1; \
	env DESIGN_ODB=$(BACKEND_RESULTS)/6_final.odb \
	  openroad -no_init -exit scripts/design_report.tcl || status=1; \
	exit $$status
