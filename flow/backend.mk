BACKEND_COMMON := $(COMMON) $(FLOW_LIB)/report.tcl

.PHONY: cts global-route route route-repair route-eco route-trim route-hold route-drv finish handoff

cts: place
	$(call stage,4_cts.odb,$(BUILD)/3_place.odb $(BACKEND_COMMON) $(FLOW_LIB)/cts.tcl $(FLOW_BLOCK)/clock.tcl,$(OPENROAD) $(FLOW_LIB)/cts.tcl)

global-route: cts
	$(call stage,5_1_grt.odb,$(BUILD)/4_cts.odb $(BACKEND_COMMON) $(FLOW_LIB)/route.tcl,ROUTE_STEP=global $(OPENROAD) $(FLOW_LIB)/route.tcl)

route: global-route
	$(call stage,5_route.odb,$(BUILD)/5_1_grt.odb $(BACKEND_COMMON) $(FLOW_LIB)/route.tcl,ROUTE_STEP=detailed $(OPENROAD) $(FLOW_LIB)/route.tcl)

route-repair: route
	$(call stage,5_2_repair.odb,$(BUILD)/5_route.odb $(BACKEND_COMMON) $(FLOW_LIB)/reroute.tcl $(FLOW_LIB)/route_repair.tcl,$(OPENROAD) $(FLOW_LIB)/route_repair.tcl)

# The ECO on the routed database times it with sign-off's own parasitics.
route-eco: route-repair
	$(call stage,5_3_eco.odb,$(BUILD)/5_2_repair.odb $(BACKEND_COMMON) $(FLOW_LIB)/reroute.tcl $(FLOW_LIB)/clock_trim.tcl $(FLOW_LIB)/route_eco.tcl,$(OPENROAD) $(FLOW_LIB)/route_eco.tcl)

# A second clock trim (gated branches, then SRAM pins measured again), a setup
# and hold round and a driver round on sign-off's parasitics, each in a
# session of its own.
ROUTED_TIMING := $(FLOW_LIB)/reroute.tcl $(FLOW_LIB)/signoff_timing.tcl

route-trim: route-eco
	$(call stage,5_4_1_trim.odb,$(BUILD)/5_3_eco.odb $(BACKEND_COMMON) $(ROUTED_TIMING) $(FLOW_LIB)/clock_trim.tcl $(FLOW_LIB)/route_trim.tcl,$(OPENROAD) $(FLOW_LIB)/route_trim.tcl)
	$(call stage,5_4_trim.odb,$(BUILD)/5_4_1_trim.odb $(BACKEND_COMMON) $(ROUTED_TIMING) $(FLOW_LIB)/clock_trim.tcl $(FLOW_LIB)/route_retrim.tcl,$(OPENROAD) $(FLOW_LIB)/route_retrim.tcl)

route-hold: route-trim
	$(call stage,5_5_hold.odb,$(BUILD)/5_4_trim.odb $(BACKEND_COMMON) $(ROUTED_TIMING) $(FLOW_LIB)/route_hold.tcl,$(OPENROAD) $(FLOW_LIB)/route_hold.tcl)

route-drv: route-hold
	$(call stage,5_6_drv.odb,$(BUILD)/5_5_hold.odb $(BACKEND_COMMON) $(ROUTED_TIMING) $(FLOW_LIB)/route_drv.tcl,$(OPENROAD) $(FLOW_LIB)/route_drv.tcl)

finish: route-drv
	$(call stage,6_final.odb,$(BUILD)/5_6_drv.odb $(BACKEND_COMMON) $(FLOW_LIB)/finish.tcl,$(OPENROAD) $(FLOW_LIB)/finish.tcl)

# HAND-OFF VIEWS
# The views of VIEW_DB go to VIEW_OUT, with sign-off's parasitics of that
# database. The sign-off configuration finds its layout as build/msr/STAGE.odb,
# so the stage is VIEW_DB's path below BUILD. A path up and back through
# build/msr/../.. left a symlinked build folder and read another checkout's
# database (the clean run of make signoff found it). A VIEW_DB outside BUILD
# needs VIEW_SIGNOFF_ARGS of its own, as the ECO's views give. The 120 MHz ECO builds its own:
#   make handoff VIEW_DB=build/msr_eco120/6_final.odb VIEW_OUT=build/msr_eco120/views VIEW_CLK_PERIOD=8.333
# One session for each corner, so each timing view sees its own corner alone.
VIEW_DB ?= $(BUILD)/6_final.odb
VIEW_OUT ?= $(BUILD)/views
VIEW_SIGNOFF ?= signoff/msr.toml
VIEW_SIGNOFF_ARGS ?= -D stage=$(patsubst $(BUILD)/%,%,$(basename $(VIEW_DB)))
VIEW_CLK_PERIOD ?=
VIEW_SIGNOFF_OUT := $(VIEW_OUT)/signoff
VIEW_SPEF_slow := signoff/parasitics/slow_1p08V_125C.spef
VIEW_SPEF_typ := signoff/parasitics/typ_1p20V_25C.spef
VIEW_SPEF_fast := signoff/parasitics/fast_1p32V_m40C.spef
VIEW_INPUTS := $(VIEW_DB) $(FLOW_BLOCK)/setup.tcl $(FLOW_LIB)/views.tcl $(wildcard constraints/*.sdc)
VIEW_ENV := VIEW_DB=$(VIEW_DB) VIEW_OUT=$(VIEW_OUT) VIEW_PARASITICS=$(VIEW_SIGNOFF_OUT)/parasitics VIEW_CLK_PERIOD=$(VIEW_CLK_PERIOD)

.PHONY: view-parasitics check-views

# The base database is made by the flow first; another one must exist.
view-parasitics: $(if $(filter $(BUILD)/6_final.odb,$(VIEW_DB)),finish)
	@test -f $(VIEW_DB) || { echo "handoff: $(VIEW_DB) does not exist"; exit 1; }
	$(call stage,$(VIEW_SPEF_typ),$(VIEW_DB) $(VIEW_SIGNOFF),signoff run $(VIEW_SIGNOFF) --only parasitics $(VIEW_SIGNOFF_ARGS) -j 1 --out $(VIEW_SIGNOFF_OUT),$(VIEW_OUT))

handoff: view-parasitics
	$(call stage,$(DESIGN)_slow.lib,$(VIEW_INPUTS) $(VIEW_OUT)/$(VIEW_SPEF_slow),VIEW_CORNER=slow $(VIEW_ENV) $(OPENROAD) $(FLOW_LIB)/views.tcl,$(VIEW_OUT))
	$(call stage,$(DESIGN)_typ.lib,$(VIEW_INPUTS) $(VIEW_OUT)/$(VIEW_SPEF_typ),VIEW_CORNER=typ $(VIEW_ENV) $(OPENROAD) $(FLOW_LIB)/views.tcl,$(VIEW_OUT))
	$(call stage,$(DESIGN)_fast.lib,$(VIEW_INPUTS) $(VIEW_OUT)/$(VIEW_SPEF_fast),VIEW_CORNER=fast $(VIEW_ENV) $(OPENROAD) $(FLOW_LIB)/views.tcl,$(VIEW_OUT))
	$(call stage,$(DESIGN)_shift.sdc,$(VIEW_INPUTS) $(VIEW_OUT)/$(VIEW_SPEF_typ),VIEW_MODE=shift VIEW_CORNER=typ $(VIEW_ENV) $(OPENROAD) $(FLOW_LIB)/views.tcl,$(VIEW_OUT))

# VIEW CHECK
# Each corner's Liberty against flat timing of the database with that corner's
# SPEF. CHECK_LIB puts another view in the place of each corner's own.
CHECK_CORNERS ?= slow typ fast
CHECK_LIB ?=

check-views: handoff
	@mkdir -p $(VIEW_OUT)/check
	@status=0; \
	for corner in $(CHECK_CORNERS); do \
	  CHECK_CORNER=$$corner CHECK_LIB=$(or $(CHECK_LIB),$(VIEW_OUT)/$(DESIGN)_$$corner.lib) \
	    CHECK_SPEF=$(VIEW_OUT)/$(DESIGN)_$$corner.spef CHECK_WORK=$(VIEW_OUT)/check $(VIEW_ENV) \
	    $(OPENROAD) scripts/check_views.tcl > $(VIEW_OUT)/check/$$corner.txt 2>&1 || status=1; \
	  grep -E "^(PASS|FAIL)|^views" $(VIEW_OUT)/check/$$corner.txt || { tail -5 $(VIEW_OUT)/check/$$corner.txt; status=1; }; \
	done; \
	exit $$status
