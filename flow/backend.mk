BACKEND_SETUP = flow/settings.tcl flow/backend.tcl
CTS_DB        = $(BUILD)/cts/$(DESIGN).odb
ROUTED_DB     = $(BUILD)/route/$(DESIGN).odb
ECO_DB        = $(BUILD)/eco/$(DESIGN).odb
FINAL_DB      = $(BUILD)/final/$(DESIGN).odb
FINAL_GDS     = $(BUILD)/final/$(DESIGN).gds
VIEW_CORNERS  = ss tt ff
VIEWS         = $(foreach corner,$(VIEW_CORNERS),$(BUILD)/final/$(DESIGN).$(corner).lib)

.PHONY: cts route eco final views

$(eval $(call content_stamp,cts,$(BACKEND_SETUP) flow/cts.tcl flow/shift_repair.tcl $(SDC_FUNC) $(SDC_SHIFT),$(PLACED)))
$(eval $(call content_stamp,route,$(BACKEND_SETUP) flow/route.tcl $(SDC_FUNC),$(CTS_DB)))
$(eval $(call content_stamp,eco,$(BACKEND_SETUP) flow/eco.tcl flow/shift_repair.tcl $(SDC_FUNC) $(SDC_SHIFT),$(ROUTED_DB)))
$(eval $(call content_stamp,final,$(BACKEND_SETUP) flow/final.tcl flow/gds_merge.py $(SDC_FUNC),$(ECO_DB)))
$(eval $(call content_stamp,views,$(BACKEND_SETUP) flow/views.tcl $(SDC_FUNC),$(FINAL_DB)))

# clock trees, setup and hold repair at both corners, then hold repair in scan shift
cts: $(CTS_DB)
$(CTS_DB): $(STAMPS)/cts.sum
	@mkdir -p $(@D)
	$(call pnr_cmd,flow/cts.tcl,$(@D)/cts.log) > /dev/null || (tail -20 $(@D)/cts.log; exit 1)
	for corner in ff ss; do \
	  STAGE=cts CORNERS=$$corner $(call pnr_cmd,flow/shift_repair.tcl,$(@D)/shift_repair_$$corner.log) > /dev/null || exit 1; \
	done
	@grep -E '^cts_repaired (core|cfg|fwd)_clk' $(@D)/cts.log

# global route, repair on its wires, detailed route
route: $(ROUTED_DB)
$(ROUTED_DB): $(STAMPS)/route.sum
	@mkdir -p $(@D)
	$(call pnr_cmd,flow/route.tcl,$(@D)/route.log) > /dev/null || (tail -20 $(@D)/route.log; exit 1)
	@grep -E 'GRT-9011|DRT-9910|^detailed_route (core|cfg|fwd)_clk' $(@D)/route.log || true

# repair rounds on extracted wires of the routed design, functional then scan shift
eco: $(ECO_DB)
$(ECO_DB): $(STAMPS)/eco.sum
	@mkdir -p $(@D)
	$(call pnr_cmd,flow/eco.tcl,$(@D)/eco.log) > /dev/null || (tail -20 $(@D)/eco.log; exit 1)
	for corner in ff ss; do \
	  STAGE=eco CORNERS=$$corner $(call pnr_cmd,flow/shift_repair.tcl,$(@D)/shift_repair_$$corner.log) > /dev/null || exit 1; \
	done

# fill, checks, layout, netlist, parasitics, and the GDS with the kit's cells
final: $(FINAL_GDS)
$(FINAL_DB): $(STAMPS)/final.sum
	@mkdir -p $(@D)
	$(call pnr_cmd,flow/final.tcl,$(@D)/final.log) > /dev/null || (tail -20 $(@D)/final.log; exit 1)
$(FINAL_GDS): $(FINAL_DB)
	python3 flow/gds_merge.py $(PLATFORM_DIR) $(BUILD)/final/$(DESIGN).def $@ > $(@D)/gds.log 2>&1 || (tail -20 $(@D)/gds.log; exit 1)

# timing models and the abstract, one corner a session, with each corner's timing and clocks alone
views: $(VIEWS)
$(VIEWS) &: $(STAMPS)/views.sum
	for corner in $(VIEW_CORNERS); do \
	  CORNERS=$$corner $(call pnr_cmd,flow/views.tcl,$(BUILD)/final/views_$$corner.log) > /dev/null || exit 1; \
	  grep -E "^views (core|cfg|fwd)_clk $$corner" $(BUILD)/final/views_$$corner.log; \
	done
