VIEW_CORNERS := slow typ fast
VIEW_MODES := func shift
view_files = $(addprefix $(1)/views/$(TOP),.gds .v .lef .sdc .pins \
    $(foreach corner,$(VIEW_CORNERS),_$(corner).spef $(foreach mode,$(VIEW_MODES),_$(mode)_$(corner).lib)))

.PHONY: views eco-views pin-order-doc

# the base layout's 150 MHz grade: its SDC and func timing views, beside the 133 MHz ones
grade_files = $(addprefix $(1)/views/$(TOP)_150,.sdc $(foreach corner,$(VIEW_CORNERS),_func_$(corner).lib))

views: $(call view_files,$(BUILD)) $(call grade_files,$(BUILD))
eco-views: $(call view_files,$(ECO_BUILD))

# hand-off views of one revision
# $(1) build folder, $(2) its layout stage, $(3) its constraints. The timing views take a session for each
# mode and corner, and rerun when the content of their inputs changes.
define revision_views
$(1)/views/$(TOP).gds: $(1)/$(TOP).gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(1)/views/$(TOP).v: $(1)/$(2).odb
	@mkdir -p $$(@D)
	cp $(1)/$(2).v $$@

$(1)/views/$(TOP).pins: $(1)/$(2).odb flow/pin_order.py
	@mkdir -p $$(@D)
	python3 flow/pin_order.py $(1)/$(2).def --out $$@

# the ECO constraints source the base file, which the copy takes in
$(1)/views/$(TOP).sdc: $(3) $(SDC)
	@mkdir -p $$(@D)
	awk '$$$$1 == "source" && $$$$2 ~ /^constraints\// { while ((getline line < $$$$2) > 0) print line; next } { print }' \
	    $$< > $$@

$(1)/views/abstract.stamp: $(1)/$(2).odb FORCE
	$$(call stamp,,$(1)/$(2).odb flow/abstract_view.tcl flow/settings.tcl)

$(1)/views/$(TOP).lef: $(1)/views/abstract.stamp
	BUILD_DIR=$(1) VIEW_STAGE=$(2) $$(RUN_LAYOUT) flow/abstract_view.tcl > $(1)/views/abstract.log 2>&1 || \
	    { tail -20 $(1)/views/abstract.log; exit 1; }

# a corner's func session extracts its SPEF, and its shift session reads that SPEF
$(foreach mode,$(VIEW_MODES),$(VIEW_CORNERS:%=$(1)/views/$(mode)_%.stamp)): $(1)/$(2).odb FORCE
	$$(call stamp,$$(basename $$(@F)),$(1)/$(2).odb flow/views.tcl flow/settings.tcl $(3) $(SDC))

$(1)/views/$(TOP)_func_%.lib $(1)/views/$(TOP)_%.spef: $(1)/views/func_%.stamp
	BUILD_DIR=$(1) VIEW_STAGE=$(2) VIEW_SDC=$(3) VIEW_MODE=func VIEW_CORNER=$$* $$(RUN_LAYOUT) flow/views.tcl \
	    > $(1)/views/func_$$*.log 2>&1 || { tail -20 $(1)/views/func_$$*.log; exit 1; }

$(1)/views/$(TOP)_shift_%.lib: $(1)/views/shift_%.stamp $(1)/views/$(TOP)_%.spef
	BUILD_DIR=$(1) VIEW_STAGE=$(2) VIEW_SDC=$(3) VIEW_MODE=shift VIEW_CORNER=$$* $$(RUN_LAYOUT) flow/views.tcl \
	    > $(1)/views/shift_$$*.log 2>&1 || { tail -20 $(1)/views/shift_$$*.log; exit 1; }
endef

$(eval $(call revision_views,$(BUILD),route,$(SDC)))

# the grade's SDC carries its period in place of the 133 MHz default
$(BUILD)/views/$(TOP)_150.sdc: $(SDC)
	@mkdir -p $(@D)
	sed 's/^    set core_period 7.5$$/    set core_period 6.667/' $< > $@
	grep -q '^    set core_period 6.667$$' $@

$(VIEW_CORNERS:%=$(BUILD)/views/func_150_%.stamp): $(BUILD)/route.odb FORCE
	$(call stamp,$(basename $(@F)),$(BUILD)/route.odb flow/views.tcl flow/settings.tcl $(SDC))

$(BUILD)/views/$(TOP)_150_func_%.lib: $(BUILD)/views/func_150_%.stamp $(BUILD)/views/$(TOP)_%.spef
	BUILD_DIR=$(BUILD) VIEW_STAGE=route VIEW_SDC=$(SDC) VIEW_MODE=func VIEW_CORNER=$* VIEW_GRADE=150 CORE_PERIOD=6.667 \
	    $(RUN_LAYOUT) flow/views.tcl > $(BUILD)/views/func_150_$*.log 2>&1 || { tail -20 $(BUILD)/views/func_150_$*.log; exit 1; }
$(eval $(call revision_views,$(ECO_BUILD),eco,$(ECO_SDC)))

# pin tables of both revisions for the integration notes
pin-order-doc: $(BUILD)/route.odb $(ECO_BUILD)/eco.odb
	python3 flow/pin_order.py --rst $(BUILD)/route.def --out doc/pin_order_base.inc
	python3 flow/pin_order.py --rst $(ECO_BUILD)/eco.def --out doc/pin_order_eco.inc
