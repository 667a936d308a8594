ECO_BUILD := build/pordenone_bb_eco
ECO_BASE ?= $(BUILD)
ECO_THREADS ?= 4
ECO_SDC := constraints/pordenone_bb_eco.sdc

.PHONY: eco eco-eqcheck eco-signoff-timing check-floorplan-eco check-floorplan-eco-fault

eco: $(ECO_BUILD)/$(TOP).gds

# like the base stages, the ECO reruns when the content of its inputs changes
$(ECO_BUILD)/eco.stamp: $(ECO_BASE)/route.odb FORCE
	$(call stamp,$(ECO_BASE),$(ECO_BASE)/route.odb eco/pin_move.tcl $(ECO_SDC) $(FLOW_COMMON))

$(ECO_BUILD)/eco.odb: $(ECO_BUILD)/eco.stamp
	@mkdir -p $(ECO_BUILD)
	BUILD_DIR=$(ECO_BASE) ECO_DIR=$(ECO_BUILD) THREADS=$(ECO_THREADS) $(RUN_LAYOUT) eco/pin_move.tcl \
	    > $(ECO_BUILD)/eco.log 2>&1 || { tail -20 $(ECO_BUILD)/eco.log; exit 1; }

$(ECO_BUILD)/gds.stamp: $(ECO_BUILD)/eco.odb FORCE
	$(call stamp,,$(ECO_BUILD)/eco.def flow/gds.py)

$(ECO_BUILD)/$(TOP).gds: $(ECO_BUILD)/gds.stamp
	$(KLAYOUT) -zz -r flow/gds.py -rd def_file=$(ECO_BUILD)/eco.def -rd gds_file=$@ > $(ECO_BUILD)/gds.log 2>&1 || \
	    { tail -20 $(ECO_BUILD)/gds.log; exit 1; }

eco-eqcheck: $(ECO_BUILD)/eco.odb
	BUILD_DIR=$(ECO_BASE) THREADS=$(ECO_THREADS) $(PROVE_EQUAL) $(ECO_BUILD)/eco.v $(ECO_BUILD)/eqcheck

eco-signoff-timing: eco
	signoff run signoff/$(TOP)_eco.toml -D base=$(ECO_BASE) --only slack,electrical,clocks,frozen,goals \
	    --out $(ECO_BUILD)/signoff_timing

# pin sides of the revision, against the base's pins
ECO_FLOORPLAN = CHECK_DATABASE=$(ECO_BUILD)/eco.odb CHECK_REVISION=eco CHECK_BASE_DATABASE=$(ECO_BASE)/route.odb \
    $(RUN_LAYOUT) scripts/check_floorplan.tcl

check-floorplan-eco: $(ECO_BUILD)/eco.odb
	$(ECO_FLOORPLAN)

# the check must reject a sample pin out of bit order, another pin away from its base position,
# and a signal wire above Metal5
ECO_FLOORPLAN_FAULTS := eco_sample_pins_swapped:is.out.of.bit.order eco_pin_moved:is.not.where.the.base.revision.has.it \
    signal_wire_on_topmetal1:is.routed.on.TopMetal1

check-floorplan-eco-fault: $(ECO_BUILD)/eco.odb
	@mkdir -p $(SCRATCH)
	@for fault in $(ECO_FLOORPLAN_FAULTS); do \
	    name=$${fault%%:*}; reason=$${fault#*:}; \
	    if CHECK_CHANGE=tests/cases/$$name.tcl $(ECO_FLOORPLAN) > $(SCRATCH)/check_floorplan_$$name.log 2>&1; then \
	        echo "check-floorplan passed $$name"; exit 1; \
	    fi; \
	    grep -E "^FAIL.*$$reason" $(SCRATCH)/check_floorplan_$$name.log || \
	        { echo "check-floorplan failed $$name for another reason"; exit 1; }; \
	done
