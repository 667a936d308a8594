# hand-off views of the routed block: LEF, Liberty and SPEF at each corner, netlist
views: $(BUILD)/views/$(TOP)_slow.lib $(BUILD)/views/$(TOP)_fast.lib

$(BUILD)/views/$(TOP)_%.lib: $(BUILD)/route.odb flow/views.tcl flow/settings.tcl $(SDC)
	@mkdir -p $(@D)
	VIEW_CORNER=$* $(RUN_LAYOUT) flow/views.tcl > $(BUILD)/views/$*.log 2>&1 || { tail -20 $(BUILD)/views/$*.log; exit 1; }
