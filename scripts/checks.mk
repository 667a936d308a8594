include tools/checks.mk

CHECK_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CHECK_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# the revision under check: base, or eco for the layout with the sample bus on the south edge.
# The ECO keeps the base's floorplan and scan chains, so those come from the base build.
REVISION ?= base
ifeq ($(REVISION),eco)
CHECKS := build/checks/eco
CHECK_STAGES := build/pordenone_bb_eco
CHECK_STAGE := eco
CHECK_CONFIG := signoff/pordenone_bb_eco.toml
CHECK_SDC := constraints/pordenone_bb_eco.sdc
SIGNOFF_OUT := build/signoff/pordenone_bb_eco
else ifeq ($(REVISION),base)
CHECKS := build/checks
CHECK_STAGES := build/pordenone_bb
CHECK_CONFIG := signoff/pordenone_bb.toml
CHECK_SDC := constraints/pordenone_bb.sdc
SIGNOFF_OUT := build/signoff/pordenone_bb
# the latest layout stage with both a database and a netlist
CHECK_STAGE = $(firstword $(foreach stage,final route cts place global_place,$(if $(and $(wildcard $(CHECK_STAGES)/$(stage).odb),$(wildcard $(CHECK_STAGES)/$(stage).v)),$(stage))))
else
$(error REVISION is base or eco)
endif
CHECK_BASE_STAGES := build/pordenone_bb
CHECK_DATABASE = $(CHECK_STAGES)/$(CHECK_STAGE).odb
CHECK_DEF = $(CHECK_STAGES)/$(CHECK_STAGE).def

MEMORY_MODELS := $(CHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $(CHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
    $(CHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v
CELL_LIBRARY_MODELS := $(CHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
    $(CHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v

CHECK_CORNERS := slow typ fast
MAX_INSERTION_NS := 3.0
MAX_SKEW_NS := 0.6

.PHONY: checks check-bench-fault check-scan-shift check-xprop check-clock-tree check-idle-power check-targets \
    check-faults check-idle-power-fault check-idle-power-simulated check-idle-power-simulated-fault check-scan-shift-fault check-xprop-fault check-clock-tree-fault check-targets-fault

# the floorplan and pin sides of the revision
CHECK_FLOORPLAN := $(if $(filter eco,$(REVISION)),check-floorplan-eco,check-floorplan)

checks: check-scan-shift check-xprop check-clock-tree check-idle-power check-idle-power-simulated check-targets $(CHECK_FLOORPLAN)

# two-state cell models from the typical Liberty, which gives the clock gate cell no function
CELL_MODELS := build/checks/cells/stdcell_models.v

$(CELL_MODELS):
	@mkdir -p $(@D)
	yosys -q -p "read_liberty -ignore_miss_func $(CHECK_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib; write_verilog -noattr $@"

# scan shift through every chain
SCAN_NAME ?= scan_shift
SCAN_EDIT ?=

check-scan-shift: $(CELL_MODELS)
	@COMPILE_TWO_STATE="$(COMPILE_TWO_STATE)" scripts/scan_shift.sh $(CHECK_STAGES)/$(CHECK_STAGE).v $(CHECK_BASE_STAGES)/global_place.log \
	    $(CHECKS)/$(SCAN_NAME) $(CHECKS)/$(SCAN_NAME).txt $(SCAN_EDIT)

# four-state simulation of the RTL
XPROP_NAME ?= xprop
XPROP_RTL ?= $(CHECK_RTL)

check-xprop:
	@mkdir -p $(CHECKS)/xprop
	@$(SIMULATE_FOUR_STATE) --top xprop_tb -I rtl $(XPROP_RTL) scripts/xprop_tb.sv \
	    $(addprefix -v ,$(CELL_LIBRARY_MODELS) $(MEMORY_MODELS)) > $(CHECKS)/xprop/$(XPROP_NAME).log 2>&1; \
	status=$$?; \
	figure=$$(sed -n 's/^xprop: \([0-9]* cycles with an unknown control output\)/\1/p' $(CHECKS)/xprop/$(XPROP_NAME).log); \
	if [ $$status -eq 0 ] && [ -n "$$figure" ]; then verdict=PASS; else verdict=FAIL; fi; \
	echo "$$verdict xprop: $${figure:-no result, see $(CHECKS)/xprop/$(XPROP_NAME).log}" | tee $(CHECKS)/$(XPROP_NAME).txt; \
	[ $$verdict = PASS ]

# insertion delay and skew over every clk_core sink
CLOCK_TREE_NAME ?= clock_tree
CHECK_PARASITICS = $(if $(filter final route eco,$(CHECK_STAGE)),$(SIGNOFF_OUT)/parasitics)

check-clock-tree:
	@mkdir -p $(CHECKS)/$(CLOCK_TREE_NAME)
	@for corner in $(CHECK_CORNERS); do \
	    CHECK_CORNER=$$corner CHECK_DATABASE=$(CHECK_DATABASE) CHECK_PARASITICS=$(CHECK_PARASITICS) \
	    CHECK_RESULT=$(CHECKS)/$(CLOCK_TREE_NAME)/$$corner.txt \
	    $(RUN_LAYOUT) scripts/clock_tree.tcl > $(CHECKS)/$(CLOCK_TREE_NAME)/$$corner.log 2>&1 & \
	done; \
	wait
	@cat $(foreach corner,$(CHECK_CORNERS),$(CHECKS)/$(CLOCK_TREE_NAME)/$(corner).txt) 2>/dev/null | \
	awk -v corners=$(words $(CHECK_CORNERS)) -v insertion_limit=$(MAX_INSERTION_NS) \
	    -v skew_limit=$(MAX_SKEW_NS) -v stage=$(CHECK_STAGE) ' \
	    / insertion / { measured++; parasitics = $$2; if ($$9 > insertion) insertion = $$9; if ($$12 > skew) skew = $$12 } \
	    /^no |sinks, of them/ { problems++ } \
	    END { \
	        verdict = (measured == corners && !problems && insertion <= insertion_limit && skew <= skew_limit) ? "PASS" : "FAIL"; \
	        printf "%s clock_tree: insertion %.3f ns (limit %.1f), skew %.3f ns (limit %.1f), %d of %d corners, %s, %s parasitics\n", \
	            verdict, insertion, insertion_limit, skew, skew_limit, measured, corners, stage, parasitics }' | \
	tee $(CHECKS)/$(CLOCK_TREE_NAME).txt
	@cat $(foreach corner,$(CHECK_CORNERS),$(CHECKS)/$(CLOCK_TREE_NAME)/$(corner).txt) >> $(CHECKS)/$(CLOCK_TREE_NAME).txt 2>/dev/null; \
	grep -q "^PASS" $(CHECKS)/$(CLOCK_TREE_NAME).txt

# idle against full-load standard-cell power, from the sign-off command's power of each run
IDLE_LIMIT_PERCENT := 15

$(CHECKS)/power_%/power/instances.tsv: $(CHECK_DEF)
	@mkdir -p $(CHECKS)
	signoff run $(CHECK_CONFIG) -D workload=$* --only power --out $(CHECKS)/power_$* > $(CHECKS)/power_$*.log 2>&1

check-idle-power: $(CHECKS)/power_idle/power/instances.tsv $(CHECKS)/power_workload/power/instances.tsv
	@scripts/power_ratio.py $^ $(IDLE_LIMIT_PERCENT) $(CHECKS)/idle_power.txt

# the same ratio must fail when the idle table is the workload's
check-idle-power-fault: $(CHECKS)/power_workload/power/instances.tsv
	@! scripts/power_ratio.py $< $< $(IDLE_LIMIT_PERCENT) $(CHECKS)/idle_power_fault.txt

# idle power from the project's own netlist simulation
IDLE_SIMULATED_NAME ?= idle_power_simulated
IDLE_SIMULATED_EDIT ?=

check-idle-power-simulated: $(CELL_MODELS)
	@RUN_LAYOUT="$(RUN_LAYOUT)" COMPILE_TWO_STATE="$(COMPILE_TWO_STATE)" scripts/idle_power.sh \
	    $(CHECK_STAGES) $(CHECK_STAGE) $(CHECKS)/$(IDLE_SIMULATED_NAME) $(CHECKS)/$(IDLE_SIMULATED_NAME).txt \
	    "$(CHECK_PARASITICS)" $(IDLE_SIMULATED_EDIT)

# the simulated ratio must fail with every unit and channel gate held open
check-idle-power-simulated-fault:
	@! $(CHECK_MAKE) check-idle-power-simulated IDLE_SIMULATED_NAME=idle_power_simulated_fault \
	    IDLE_SIMULATED_EDIT=tests/cases/idle_gates_open.awk

# the bench's bus timing must reject a slave whose acknowledge passes one more flop (registers run)
# and one whose acknowledge passes four more (workload run, past the bus budget)
BENCH_FAULTS := ahb_slave_late_acknowledge:registers ahb_slave_slow_acknowledge:workload
BENCH_FILES := $(addprefix -v ,$(CELL_LIBRARY_MODELS) $(MEMORY_MODELS)) -I rtl -I tb -I . tb/pordenone_bb_tb.sv

check-bench-fault:
	@mkdir -p $(CHECKS)/bench_fault
	@for fault in $(BENCH_FAULTS); do \
	    name=$${fault%%:*}; run=$${fault#*:}; \
	    $(SIMULATE_FOUR_STATE) --timescale 1ns/1ps --top pordenone_bb_tb \
	        $(subst rtl/ahb_slave.sv,tests/cases/$$name.sv,$(CHECK_RTL)) $(BENCH_FILES) +test=$$run \
	        > $(CHECKS)/bench_fault/$$name.log 2>&1; status=$$?; \
	    if grep -q '^BENCH PASS' $(CHECKS)/bench_fault/$$name.log || ! grep -q '^BENCH FAIL' $(CHECKS)/bench_fault/$$name.log; then \
	        echo "FAIL bench did not fail with $$name (status $$status)"; exit 1; \
	    fi; \
	    echo "PASS bench fails with $$name:$$(grep -m 1 ' FAIL \[' $(CHECKS)/bench_fault/$$name.log)"; \
	done

# utilization and clock gating
TARGETS_NAME ?= targets

check-targets:
	@mkdir -p $(CHECKS)/$(TARGETS_NAME)
	@for database in $(CHECK_BASE_STAGES)/floorplan.odb $(CHECK_DATABASE); do \
	    stage=$$(basename $$database .odb); \
	    CHECK_DATABASE=$$database CHECK_RESULT=$(CHECKS)/$(TARGETS_NAME)/$$stage.txt \
	    $(RUN_LAYOUT) scripts/block_targets.tcl > $(CHECKS)/$(TARGETS_NAME)/$$stage.log 2>&1; \
	done
	@cat $(CHECKS)/$(TARGETS_NAME)/floorplan.txt $(CHECKS)/$(TARGETS_NAME)/$(CHECK_STAGE).txt 2>/dev/null | \
	awk '{ verdicts = verdicts $$1 " "; sub(/^[A-Z]+ /, ""); text = text (text ? "; " : "") $$0 } \
	    END { print ((verdicts == "PASS PASS ") ? "PASS" : "FAIL") " targets: " (text ? text : "no result") }' | \
	tee $(CHECKS)/$(TARGETS_NAME).txt
	@grep -q "^PASS" $(CHECKS)/$(TARGETS_NAME).txt

# each check must fail on its planted fault
CHECK_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

check-scan-shift-fault:
	@! $(CHECK_MAKE) check-scan-shift SCAN_NAME=scan_shift_fault SCAN_EDIT=tests/cases/scan_enable_lost.awk

check-xprop-fault:
	@! $(CHECK_MAKE) check-xprop XPROP_NAME=xprop_fault \
	    XPROP_RTL="$(subst rtl/reset_sync.sv,tests/cases/reset_sync_no_reset.sv,$(CHECK_RTL))"

check-clock-tree-fault:
	@! CHECK_CHANGE=tests/cases/clock_tree_loaded_leaf.tcl $(CHECK_MAKE) check-clock-tree CLOCK_TREE_NAME=clock_tree_fault

check-targets-fault:
	@! CHECK_CHANGE=tests/cases/targets_ungated_register.tcl $(CHECK_MAKE) check-targets TARGETS_NAME=targets_fault

check-faults: check-bench-fault $(CHECK_FLOORPLAN)-fault check-idle-power-fault check-idle-power-simulated-fault check-scan-shift-fault check-xprop-fault check-clock-tree-fault check-targets-fault
