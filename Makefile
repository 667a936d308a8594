include tools/tools.mk

TOP := pordenone_bb
BUILD := build/$(TOP)
SCRATCH := build/flow_scratch
THREADS ?= 8
KLAYOUT ?= klayout
OPENROAD ?= openroad
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC := constraints/pordenone_bb.sdc
FLOW_COMMON := flow/settings.tcl flow/setup.tcl flow/interfaces.tcl $(SDC) $(wildcard $(LAYOUT_HOOKS)/*.tcl)

export BUILD_DIR := $(BUILD)
export TOP SDC THREADS RTL_FILES

# the base layout is built for the 150 MHz grade, and sign-off times it at both grades. Only synthesis
# and the base layout's stages get the period, since the ECO revision and sign-off at 133 MHz take the
# SDC's own 7.5 ns.
LAYOUT_PERIOD ?= 6.667
GRADE := CORE_PERIOD=$(LAYOUT_PERIOD)

.PHONY: synth floorplan global_place place cts route gds picture congestion-picture final views ci ci-flow signoff eqcheck early \
    check-floorplan check-floorplan-fault clean FORCE

synth: $(BUILD)/synth.v
floorplan: $(BUILD)/floorplan.odb
global_place: $(BUILD)/global_place.odb
place: $(BUILD)/place.odb
cts: $(BUILD)/cts.odb
route: $(BUILD)/route.odb
gds: $(BUILD)/$(TOP).gds
picture: $(BUILD)/place.png $(BUILD)/route.png congestion-picture
final: gds picture views

# a stage reruns when the content of its inputs changes: each stamp holds their hash and is
# rewritten only when that hash differs.
define stamp
	@mkdir -p $(@D)
	@{ echo '$(1)'; cat $(2); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(BUILD)/synth.stamp: FORCE
	$(call stamp,$(GRADE) $(RTL_FILES),$(RTL_FILES) $(wildcard rtl/*.svh) $(SDC) tools/synth.tcl)

$(BUILD)/synth.v: $(BUILD)/synth.stamp
	$(GRADE) $(SYNTHESIZE) > $(BUILD)/synth.log 2>&1 || { tail -20 $(BUILD)/synth.log; exit 1; }
	@$(COUNT_CELLS) $(BUILD)/synth.log | tee $(BUILD)/synth.cells

$(BUILD)/floorplan.stamp: $(BUILD)/synth.v FORCE
	$(call stamp,$(GRADE),$(BUILD)/synth.v $(FLOW_COMMON) flow/floorplan.tcl flow/scan_swap.tcl flow/pdn.tcl)

$(BUILD)/floorplan.odb: $(BUILD)/floorplan.stamp
	$(GRADE) $(RUN_LAYOUT) flow/floorplan.tcl > $(BUILD)/floorplan.log 2>&1 || { tail -20 $(BUILD)/floorplan.log; exit 1; }

$(BUILD)/global_place.stamp: $(BUILD)/floorplan.odb FORCE
	$(call stamp,$(GRADE),$(BUILD)/floorplan.odb $(FLOW_COMMON) flow/global_place.tcl flow/scan_stitch.tcl flow/checks.tcl)

$(BUILD)/global_place.odb: $(BUILD)/global_place.stamp
	$(GRADE) $(RUN_LAYOUT) flow/global_place.tcl > $(BUILD)/global_place.log 2>&1 || { tail -20 $(BUILD)/global_place.log; exit 1; }

$(BUILD)/place.stamp: $(BUILD)/global_place.odb FORCE
	$(call stamp,$(GRADE),$(BUILD)/global_place.odb $(FLOW_COMMON) flow/place.tcl flow/checks.tcl)

$(BUILD)/place.odb: $(BUILD)/place.stamp
	$(GRADE) $(RUN_LAYOUT) flow/place.tcl > $(BUILD)/place.log 2>&1 || { tail -20 $(BUILD)/place.log; exit 1; }

$(BUILD)/cts.stamp: $(BUILD)/place.odb FORCE
	$(call stamp,$(GRADE),$(BUILD)/place.odb $(FLOW_COMMON) flow/cts.tcl flow/shift_hold.tcl)

$(BUILD)/cts.odb: $(BUILD)/cts.stamp
	$(GRADE) $(RUN_LAYOUT) flow/cts.tcl > $(BUILD)/cts.log 2>&1 || { tail -20 $(BUILD)/cts.log; exit 1; }
	$(GRADE) $(RUN_LAYOUT) flow/shift_hold.tcl > $(BUILD)/shift_hold.log 2>&1 || { tail -20 $(BUILD)/shift_hold.log; exit 1; }

$(BUILD)/route.stamp: $(BUILD)/cts.odb FORCE
	$(call stamp,$(GRADE),$(BUILD)/cts.odb $(FLOW_COMMON) flow/route.tcl)

$(BUILD)/route.odb: $(BUILD)/route.stamp
	$(GRADE) $(RUN_LAYOUT) flow/route.tcl > $(BUILD)/route.log 2>&1 || { tail -20 $(BUILD)/route.log; exit 1; }

$(BUILD)/gds.stamp: $(BUILD)/route.odb FORCE
	$(call stamp,,$(BUILD)/route.def flow/gds.py)

$(BUILD)/$(TOP).gds: $(BUILD)/gds.stamp
	$(KLAYOUT) -zz -r flow/gds.py -rd def_file=$(BUILD)/route.def -rd gds_file=$@ > $(BUILD)/gds.log 2>&1 || \
	    { tail -20 $(BUILD)/gds.log; exit 1; }

# the placed block, each unit in its own colour and the memories named
$(BUILD)/place.png: $(BUILD)/place.odb flow/picture.py
	$(KLAYOUT) -zz -r flow/picture.py -rd def_file=$(BUILD)/place.def -rd image_file=$@ > $(BUILD)/place_picture.log 2>&1 || \
	    { tail -20 $(BUILD)/place_picture.log; exit 1; }

$(BUILD)/%.png: $(BUILD)/%.odb flow/picture.tcl
	PICTURE_STAGE=$* QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -exit flow/picture.tcl > $(BUILD)/$*_picture.log 2>&1 || \
	    { tail -20 $(BUILD)/$*_picture.log; exit 1; }

# the congestion map of the last global route, also where routing stopped at its gate
congestion-picture:
	$(KLAYOUT) -zz -r flow/congestion.py -rd def_file=$(BUILD)/cts.def -rd report_file=$(BUILD)/congestion.rpt \
	    -rd image_file=$(BUILD)/congestion.png > $(BUILD)/congestion_picture.log 2>&1 || \
	    { tail -20 $(BUILD)/congestion_picture.log; exit 1; }

eqcheck: $(BUILD)/global_place.odb
	$(PROVE_EQUAL) $(BUILD)/global_place.v $(SCRATCH)/eqcheck

early: $(BUILD)/global_place.odb
	signoff run signoff/$(TOP).toml --early $(BUILD)/global_place.def --out $(SCRATCH)/early
	signoff run signoff/$(TOP)_150.toml --early $(BUILD)/global_place.def --out $(SCRATCH)/early_150

check-floorplan: $(BUILD)/global_place.odb
	CHECK_DATABASE=$(BUILD)/global_place.odb $(RUN_LAYOUT) scripts/check_floorplan.tcl

# The check must reject a memory that faces the wrong way, a chain that passes from hclk into clk_core,
# a register whose clock reaches no clock port, a bus out of bit order and an interface split by another
# interface's pin. Each log is searched for its reason, because an error in the case file would also end
# the check with 1.
FLOORPLAN_FAULTS := floorplan_flipped_memory:has.orientations scan_chain_hclk_into_core:passes.from.hclk.register \
    register_clock_unknown:trace.back.to.neither pins_bus_scrambled:is.out.of.bit.order \
    pins_group_split:pins.are.not.contiguous

check-floorplan-fault: $(BUILD)/global_place.odb
	@mkdir -p $(SCRATCH)
	@for fault in $(FLOORPLAN_FAULTS); do \
	    name=$${fault%%:*}; reason=$${fault#*:}; \
	    if CHECK_DATABASE=$(BUILD)/global_place.odb CHECK_CHANGE=tests/cases/$$name.tcl \
	        $(RUN_LAYOUT) scripts/check_floorplan.tcl > $(SCRATCH)/check_floorplan_$$name.log 2>&1; then \
	        echo "check-floorplan passed $$name"; exit 1; \
	    fi; \
	    grep -E "^FAIL.*$$reason" $(SCRATCH)/check_floorplan_$$name.log || \
	        { echo "check-floorplan failed $$name for another reason"; exit 1; }; \
	done

ci-flow: global_place eqcheck early check-floorplan check-floorplan-fault

ci:
	python3 -m pytest -q -p no:cacheprovider model
	signoff run signoff/$(TOP).toml --only lock,design,bench,coverage,mutants --out build/signoff_ci
	signoff run signoff/$(TOP)_150.toml --only lock,design,bench --out build/signoff_ci_150
	$(MAKE) ci-flow

# Both revisions from a clean checkout to GDS, then the whole sign-off runs one after the other: the base
# layout at 133 MHz, the ECO revision with the base layout's project checks beside it, and the base layout
# at 150 MHz with the ECO layout's checks beside it. The checks read their revision's sign-off
# parasitics, so each waits for its own run. Two whole runs side by side hold about twice the memory of one
# (runs/signoff.rst, Memory).
# build/signoff/memory.txt holds the peak resident memory of the runs and of the whole target.
# RECORD=1 renews runs/signoff.csv.
SIGNOFF_JOBS ?= 7
SIGNOFF_RUN = signoff run signoff/$(1).toml -j $(SIGNOFF_JOBS) $(if $(RECORD),--record) --out build/signoff/$(1) \
    > build/signoff/$(1).log 2>&1; echo $$? > build/signoff/$(1).status
SIGNOFF_CHECKS = $(MAKE) --no-print-directory checks REVISION=$(1) > build/signoff/checks_$(1).log 2>&1; \
    echo $$? > build/signoff/checks_$(1).status

signoff: final eco eco-views build/checks/cells/stdcell_models.v
	@mkdir -p build/signoff
	@rm -f build/signoff/*.status build/signoff/memory.txt build/signoff/memory.txt.trace
	@python3 scripts/peak_memory.py --pid $$$$ --out build/signoff/memory.txt > build/signoff/memory.log 2>&1 & \
	date -u +"%F %T base run start"; \
	$(call SIGNOFF_RUN,$(TOP)); \
	date -u +"%F %T base run end, ECO run and base checks start"; \
	{ $(call SIGNOFF_CHECKS,base); } & checks=$$!; \
	$(call SIGNOFF_RUN,$(TOP)_eco); \
	date -u +"%F %T ECO run end"; \
	wait $$checks; \
	date -u +"%F %T base checks end, 150 MHz run and ECO checks start"; \
	{ $(call SIGNOFF_CHECKS,eco); } & checks=$$!; \
	$(call SIGNOFF_RUN,$(TOP)_150); \
	date -u +"%F %T 150 MHz run end"; \
	wait $$checks; \
	date -u +"%F %T ECO checks end"
	@for second in $$(seq 30); do [ -s build/signoff/memory.txt ] && break; sleep 1; done; \
	cat build/signoff/memory.txt || { echo "build/signoff/memory.txt: the memory sampler wrote nothing"; \
	    cat build/signoff/memory.log; exit 1; }
	@for run in $(TOP) $(TOP)_eco $(TOP)_150; do tail -n 1 build/signoff/$$run.log; done
	@grep -h '^\(PASS\|FAIL\) ' build/signoff/checks_base.log | sed 's/^/base: /'
	@grep -h '^\(PASS\|FAIL\) ' build/signoff/checks_eco.log | sed 's/^/eco: /'
	@for status in build/signoff/*.status; do [ "$$(cat $$status)" = 0 ] || { echo "$$status: $$(cat $$status)"; exit 1; }; done

clean:
	rm -rf $(BUILD) $(SCRATCH)/eqcheck $(SCRATCH)/early $(SCRATCH)/early_150

include scripts/checks.mk
include eco/eco.mk
include flow/views.mk
