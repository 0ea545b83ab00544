BACKEND_COMMON := $(COMMON) $(FLOW_LIB)/report.tcl

.PHONY: cts global-route route route-repair route-eco finish handoff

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

finish: route-eco
	$(call stage,6_final.odb,$(BUILD)/5_3_eco.odb $(BACKEND_COMMON) $(FLOW_LIB)/finish.tcl,$(OPENROAD) $(FLOW_LIB)/finish.tcl)

# HAND-OFF VIEWS
# One session for each corner, so each timing view sees its own corner alone.
VIEW_INPUTS := $(BUILD)/6_final.odb $(FLOW_BLOCK)/setup.tcl $(FLOW_LIB)/views.tcl $(wildcard constraints/*.sdc)

handoff: finish
	@mkdir -p $(BUILD)/logs/views $(BUILD)/stamps/views $(BUILD)/views
	$(call stage,views/$(DESIGN)_slow.lib,$(VIEW_INPUTS),VIEW_CORNER=slow $(OPENROAD) $(FLOW_LIB)/views.tcl)
	$(call stage,views/$(DESIGN)_typ.lib,$(VIEW_INPUTS),VIEW_CORNER=typ $(OPENROAD) $(FLOW_LIB)/views.tcl)
	$(call stage,views/$(DESIGN)_fast.lib,$(VIEW_INPUTS),VIEW_CORNER=fast $(OPENROAD) $(FLOW_LIB)/views.tcl)
