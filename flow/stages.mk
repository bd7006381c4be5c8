# Stages after placement

# Each stage reruns when the content of what it reads changes: the earlier
# stage's database, the flow library, the constraints and the block's own
# scripts. A block's timing.tcl, where it has one, holds its modes.
stage_scripts = $(wildcard $(addprefix flow/$(1)/,setup.tcl timing.tcl $(2)))

clock-%: $(BUILD)/%/clocked.odb ;
route-%: $(BUILD)/%/routed.odb ;
eco-%: $(BUILD)/%/final.odb ;
gds-%: $(BUILD)/%/final.gds ;
views-%: $(BUILD)/%/views/slow.lib $(BUILD)/%/views/typical.lib $(BUILD)/%/views/fast.lib $(BUILD)/%/views/abstract.lef ;

# Clock trees, and timing repair in every mode and corner
$(BUILD)/%/clocked.stamp: $(BUILD)/%/placed.odb FORCE
	@$(call stamp,$(tool_versions),$< $(flow_library) constraints/$*.sdc $(call stage_scripts,$*,clock.tcl))

$(BUILD)/%/clocked.odb $(BUILD)/%/clocked.def $(BUILD)/%/clocked.v: $(BUILD)/%/clocked.stamp
	BUILD_DIR=$(BUILD)/$* $(call place_and_route,flow/$*/clock.tcl,$(BUILD)/$*/clock.log)

# Global and detailed routing, fill and the extracted parasitics
$(BUILD)/%/routed.stamp: $(BUILD)/%/clocked.odb FORCE
	@$(call stamp,$(tool_versions),$< $(flow_library) constraints/$*.sdc $(call stage_scripts,$*,route.tcl))

$(BUILD)/%/routed.odb $(BUILD)/%/routed.def $(BUILD)/%/routed.v $(BUILD)/%/routed.spef: $(BUILD)/%/routed.stamp
	BUILD_DIR=$(BUILD)/$* $(call place_and_route,flow/$*/route.tcl,$(BUILD)/$*/route.log)

# ECO round on the routed database, which gives the final layout
$(BUILD)/%/final.stamp: $(BUILD)/%/routed.odb FORCE
	@$(call stamp,$(tool_versions),$< $(flow_library) constraints/$*.sdc $(call stage_scripts,$*,eco.tcl))

$(BUILD)/%/final.odb $(BUILD)/%/final.def $(BUILD)/%/final.v $(BUILD)/%/final.spef: $(BUILD)/%/final.stamp
	BUILD_DIR=$(BUILD)/$* $(call place_and_route,flow/$*/eco.tcl,$(BUILD)/$*/eco.log)

# GDS of the final layout, with the layouts of the kit's cells and of the
# block's macros (BLOCK_MACRO_LEF and BLOCK_MACRO_GDS)
kit_dir = $(FLOW_HOME)/platforms/asap7
kit_lyt = $(kit_dir)/KLayout/asap7.lyt
kit_lef = $(kit_dir)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(kit_dir)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
kit_gds = $(foreach vt,R L SL,$(kit_dir)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
layout_version := $(shell $(LAYOUT_PYTHON) -c 'import klayout; print("klayout", klayout.__version__)' 2>/dev/null)

$(BUILD)/%/gds.stamp: $(BUILD)/%/final.odb FORCE
	@$(call stamp,$(layout_version),$(BUILD)/$*/final.def scripts/merge_gds.py $(kit_lyt) $(kit_lef) $(kit_gds) \
		$($*_MACRO_LEF) $($*_MACRO_GDS))

$(BUILD)/%/final.gds: $(BUILD)/%/gds.stamp
	$(LAYOUT_PYTHON) scripts/merge_gds.py --def $(BUILD)/$*/final.def --lyt $(kit_lyt) \
		--lef $(kit_lef) $($*_MACRO_LEF) --gds $(kit_gds) $($*_MACRO_GDS) --out $@ > $(BUILD)/$*/gds.log 2>&1

# Timing views at each corner and mode, each in a session of its own, and
# the abstract, which the slow func session writes. The shift view's scan
# clock arcs join the func view, which the top reads in both of its modes.
$(BUILD)/%/views.stamp: $(BUILD)/%/final.odb FORCE
	@$(call stamp,$(tool_versions),$< $(BUILD)/$*/final.spef $(flow_library) constraints/$*.sdc \
		$(call stage_scripts,$*,views.tcl))

$(BUILD)/%/views/slow_func.lib $(BUILD)/%/views/abstract.lef: $(BUILD)/%/views.stamp
	mkdir -p $(BUILD)/$*/views
	BUILD_DIR=$(BUILD)/$* VIEW_CORNER=slow VIEW_MODE=func \
		$(call place_and_route,flow/$*/views.tcl,$(BUILD)/$*/views/slow_func.log)

define corner_view
$$(BUILD)/%/views/$(1)_$(2).lib: $$(BUILD)/%/views.stamp
	mkdir -p $$(BUILD)/$$*/views
	BUILD_DIR=$$(BUILD)/$$* VIEW_CORNER=$(1) VIEW_MODE=$(2) \
		$$(call place_and_route,flow/$$*/views.tcl,$$(BUILD)/$$*/views/$(1)_$(2).log)
endef
$(foreach corner,typical fast,$(eval $(call corner_view,$(corner),func)))
$(foreach corner,slow typical fast,$(eval $(call corner_view,$(corner),shift)))

define merged_view
$$(BUILD)/%/views/$(1).lib: $$(BUILD)/%/views/$(1)_func.lib $$(BUILD)/%/views/$(1)_shift.lib scripts/merge_views.py
	python3 scripts/merge_views.py --base $$(word 1,$$^) --extra $$(word 2,$$^) --clock scan_clk \
		--library $$*_$(1) --out $$@
endef
$(foreach corner,slow typical fast,$(eval $(call merged_view,$(corner))))

# Layout picture of the final routing
doc/images/%_routed.png: $(BUILD)/%/final.def flow/%/picture.tcl
	mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$@ \
		openroad -no_splash -no_init -exit flow/$*/picture.tcl > $(BUILD)/$*/picture.log 2>&1
