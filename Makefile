include tools/tools.mk

TOP := pordenone_bb
BUILD := build/$(TOP)
SCRATCH := build/flow_scratch
THREADS ?= 8
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC := constraints/pordenone_bb.sdc
FLOW_COMMON := flow/settings.tcl flow/setup.tcl $(SDC)

export BUILD_DIR := $(BUILD)
export TOP SDC THREADS RTL_FILES

.PHONY: synth floorplan global_place place ci-flow eqcheck early check-floorplan check-floorplan-fault clean FORCE

synth: $(BUILD)/synth.v
floorplan: $(BUILD)/floorplan.odb
global_place: $(BUILD)/global_place.odb
place: $(BUILD)/place.odb

# a stage reruns when the content of its inputs changes: each stamp holds their hash and is
# rewritten only when that hash differs.
define stamp
	@mkdir -p $(@D)
	@{ echo '$(1)'; cat $(2); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(BUILD)/synth.stamp: FORCE
	$(call stamp,$(RTL_FILES),$(RTL_FILES) $(wildcard rtl/*.svh) $(SDC) tools/synth.tcl)

$(BUILD)/synth.v: $(BUILD)/synth.stamp
	$(SYNTHESIZE) > $(BUILD)/synth.log 2>&1 || { tail -20 $(BUILD)/synth.log; exit 1; }
	@$(COUNT_CELLS) $(BUILD)/synth.log | tee $(BUILD)/synth.cells

$(BUILD)/floorplan.stamp: $(BUILD)/synth.v FORCE
	$(call stamp,,$(BUILD)/synth.v $(FLOW_COMMON) flow/floorplan.tcl flow/scan_swap.tcl flow/pdn.tcl)

$(BUILD)/floorplan.odb: $(BUILD)/floorplan.stamp
	$(RUN_LAYOUT) flow/floorplan.tcl > $(BUILD)/floorplan.log 2>&1 || { tail -20 $(BUILD)/floorplan.log; exit 1; }

$(BUILD)/global_place.stamp: $(BUILD)/floorplan.odb FORCE
	$(call stamp,,$(BUILD)/floorplan.odb $(FLOW_COMMON) flow/global_place.tcl flow/scan_stitch.tcl flow/checks.tcl)

$(BUILD)/global_place.odb: $(BUILD)/global_place.stamp
	$(RUN_LAYOUT) flow/global_place.tcl > $(BUILD)/global_place.log 2>&1 || { tail -20 $(BUILD)/global_place.log; exit 1; }

$(BUILD)/place.stamp: $(BUILD)/global_place.odb FORCE
	$(call stamp,,$(BUILD)/global_place.odb $(FLOW_COMMON) flow/place.tcl flow/checks.tcl)

$(BUILD)/place.odb: $(BUILD)/place.stamp
	$(RUN_LAYOUT) flow/place.tcl > $(BUILD)/place.log 2>&1 || { tail -20 $(BUILD)/place.log; exit 1; }

eqcheck: $(BUILD)/global_place.odb
	$(PROVE_EQUAL) $(BUILD)/global_place.v $(SCRATCH)/eqcheck

early: $(BUILD)/global_place.odb
	signoff run signoff/$(TOP).toml --early $(BUILD)/global_place.def --out $(SCRATCH)/early

check-floorplan: $(BUILD)/global_place.odb
	CHECK_DATABASE=$(BUILD)/global_place.odb $(RUN_LAYOUT) scripts/check_floorplan.tcl

# the check must reject a layout whose memory faces the wrong way
check-floorplan-fault: $(BUILD)/global_place.odb
	! CHECK_DATABASE=$(BUILD)/global_place.odb CHECK_CHANGE=tests/cases/floorplan_flipped_memory.tcl \
	    $(RUN_LAYOUT) scripts/check_floorplan.tcl

ci-flow: global_place eqcheck early check-floorplan check-floorplan-fault

clean:
	rm -rf $(BUILD) $(SCRATCH)/eqcheck $(SCRATCH)/early
