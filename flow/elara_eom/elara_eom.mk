# elara_eom build

elara_eom_BUILD := $(BUILD)/top_flow
elara_eom_LANE := $(elara_eom_BUILD)/lane
elara_eom_STUB := $(BUILD)/top/stub
elara_eom_FLOW = $(sort $(wildcard flow/lib/*.tcl)) tools/pnr_hooks.tcl \
	$(addprefix flow/elara_eom/,setup.tcl query.tcl repeaters.tcl figures.tcl)
platform_lib := $(FLOW_HOME)/platforms/asap7/lib/NLDM

# The lane's hand-off views, written from its final layout, and its GDS.
# Given LANE_DB, the views are written here from that database instead, as
# from a placed lane before the hand-off.
LANE_HANDOFF := $(BUILD)/eom_lane/views
LANE_GDS := $(BUILD)/eom_lane/final.gds

# RTL of the top, with the lanes as black boxes
elara_eom_RTL = rtl/eom_pkg.sv $(filter-out rtl/eom_pkg.sv rtl/eom_lane%,$(call design_files,elara_eom))
elara_eom_MACROS = $(platform_lib)/fakeram_256x128.lib $(platform_lib)/fakeram7_256x256.lib \
	$(elara_eom_LANE)/eom_lane_slow.lib

.PHONY: synth-elara_eom floorplan-elara_eom place-elara_eom picture-elara_eom \
	lane-views-elara_eom floorplan-elara_eom-stub drop-elara_eom \
	clock-elara_eom route-elara_eom eco-elara_eom gds-elara_eom signoff-elara_eom

synth-elara_eom: $(elara_eom_BUILD)/synth.v ;
floorplan-elara_eom: $(elara_eom_BUILD)/floorplan.odb ;
place-elara_eom: $(elara_eom_BUILD)/placed.odb ;
clock-elara_eom: $(elara_eom_BUILD)/clocked.odb ;
route-elara_eom: $(elara_eom_BUILD)/routed.odb ;
eco-elara_eom: $(elara_eom_BUILD)/final.odb ;
gds-elara_eom: $(elara_eom_BUILD)/final.gds ;
picture-elara_eom: doc/images/elara_eom_placed.png doc/images/elara_eom_routed.png ;
lane-views-elara_eom: $(elara_eom_LANE)/eom_lane.lef $(elara_eom_LANE)/eom_lane_typical.lib $(elara_eom_LANE)/eom_lane_fast.lib ;

ifdef LANE_DB
# Lane views, one corner a session; the slow one also writes the abstract
$(elara_eom_LANE)/eom_lane_%.lib: $(LANE_DB) flow/elara_eom/lane_views.tcl constraints/eom_lane.sdc
	mkdir -p $(@D)
	LANE_CORNER=$* LANE_DB=$(LANE_DB) LANE_VIEWS=$(@D) \
		$(call place_and_route,flow/elara_eom/lane_views.tcl,$(@D)/views_$*.log)

$(elara_eom_LANE)/eom_lane.lef: $(elara_eom_LANE)/eom_lane_slow.lib ;
else
# Lane views, copied under the names that the top's flow reads
# The hand-off files count by their content alone and are no prerequisites,
# so that a build of the top never builds the lane again.
$(elara_eom_LANE)/handoff.stamp: FORCE
	@$(call stamp,lane hand-off,$(addprefix $(LANE_HANDOFF)/,abstract.lef slow.lib typical.lib fast.lib) $(LANE_GDS))

$(elara_eom_LANE)/eom_lane_%.lib: $(elara_eom_LANE)/handoff.stamp
	cp $(LANE_HANDOFF)/$*.lib $@

$(elara_eom_LANE)/eom_lane.lef: $(elara_eom_LANE)/handoff.stamp
	cp $(LANE_HANDOFF)/abstract.lef $@
endif

# Synthesis
# The stamp reads the lane's timing view, so the view is made first.
$(elara_eom_BUILD)/synth.stamp: $(elara_eom_LANE)/eom_lane_slow.lib FORCE
	@$(call stamp,$(tool_versions),$(elara_eom_RTL) $(elara_eom_MACROS) tools/synth.tcl constraints/elara_eom.sdc)

$(elara_eom_BUILD)/synth.v: $(elara_eom_BUILD)/synth.stamp $(elara_eom_LANE)/eom_lane_slow.lib
	$(call synthesize,elara_eom,$(elara_eom_BUILD),constraints/elara_eom.sdc,$(elara_eom_RTL),,$(elara_eom_MACROS))

# Floorplan, pins, taps, scan flip-flops, fences and power grid
$(elara_eom_BUILD)/floorplan.stamp: $(elara_eom_BUILD)/synth.v lane-views-elara_eom FORCE
	@$(call stamp,$(tool_versions),$< $(elara_eom_LANE)/* $(elara_eom_FLOW) constraints/elara_eom.sdc \
		$(addprefix flow/elara_eom/,floorplan.tcl pdn.tcl))

$(elara_eom_BUILD)/floorplan.odb $(elara_eom_BUILD)/floorplan.def &: $(elara_eom_BUILD)/floorplan.stamp
	BUILD_DIR=$(elara_eom_BUILD) $(call place_and_route,flow/elara_eom/floorplan.tcl,$(elara_eom_BUILD)/floorplan.log)

# Placement
$(elara_eom_BUILD)/placed.stamp: $(elara_eom_BUILD)/floorplan.odb FORCE
	@$(call stamp,$(tool_versions),$< $(elara_eom_FLOW) constraints/elara_eom.sdc flow/elara_eom/place.tcl)

$(elara_eom_BUILD)/placed.odb $(elara_eom_BUILD)/placed.def &: $(elara_eom_BUILD)/placed.stamp
	BUILD_DIR=$(elara_eom_BUILD) $(call place_and_route,flow/elara_eom/place.tcl,$(elara_eom_BUILD)/place.log)

# Views that the stages after placement read besides their database
elara_eom_VIEWS = $(addprefix $(elara_eom_LANE)/,eom_lane.lef eom_lane_slow.lib eom_lane_fast.lib)

# Clock trees, and repair in both modes
$(elara_eom_BUILD)/clocked.stamp: $(elara_eom_BUILD)/placed.odb FORCE
	@$(call stamp,$(tool_versions),$< $(elara_eom_VIEWS) $(elara_eom_FLOW) constraints/elara_eom.sdc flow/elara_eom/clock.tcl)

$(elara_eom_BUILD)/clocked.odb $(elara_eom_BUILD)/clocked.def &: $(elara_eom_BUILD)/clocked.stamp
	BUILD_DIR=$(elara_eom_BUILD) $(call place_and_route,flow/elara_eom/clock.tcl,$(elara_eom_BUILD)/clock.log)

# Global and detailed routing, fill
$(elara_eom_BUILD)/routed.stamp: $(elara_eom_BUILD)/clocked.odb FORCE
	@$(call stamp,$(tool_versions),$< $(elara_eom_VIEWS) $(elara_eom_FLOW) constraints/elara_eom.sdc flow/elara_eom/route.tcl)

$(elara_eom_BUILD)/routed.odb $(elara_eom_BUILD)/routed.def &: $(elara_eom_BUILD)/routed.stamp
	BUILD_DIR=$(elara_eom_BUILD) $(call place_and_route,flow/elara_eom/route.tcl,$(elara_eom_BUILD)/route.log)

# Last repairs on the routed database
$(elara_eom_BUILD)/final.stamp: $(elara_eom_BUILD)/routed.odb FORCE
	@$(call stamp,$(tool_versions),$< $(elara_eom_VIEWS) $(elara_eom_FLOW) constraints/elara_eom.sdc flow/elara_eom/eco.tcl)

$(elara_eom_BUILD)/final.odb $(elara_eom_BUILD)/final.def &: $(elara_eom_BUILD)/final.stamp
	BUILD_DIR=$(elara_eom_BUILD) $(call place_and_route,flow/elara_eom/eco.tcl,$(elara_eom_BUILD)/eco.log)

# GDS of the final layout, with the kit's cells and the lane's layout; the
# kit has no layout of the memories, which stay empty cells
elara_eom_MACRO_LEF = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,fakeram_256x128.lef fakeram7_256x256.lef) \
	$(elara_eom_LANE)/eom_lane.lef

$(elara_eom_BUILD)/gds.stamp: $(elara_eom_BUILD)/final.odb FORCE
	@$(call stamp,$(layout_version),$(elara_eom_BUILD)/final.def scripts/merge_gds.py $(kit_lyt) $(kit_lef) $(kit_gds) \
		$(elara_eom_MACRO_LEF) $(LANE_GDS))

$(elara_eom_BUILD)/final.gds: $(elara_eom_BUILD)/gds.stamp
	$(LAYOUT_PYTHON) scripts/merge_gds.py --def $(elara_eom_BUILD)/final.def --lyt $(kit_lyt) \
		--lef $(kit_lef) $(elara_eom_MACRO_LEF) --gds $(kit_gds) $(LANE_GDS) --allow-empty 'fakeram.*' \
		--out $@ > $(elara_eom_BUILD)/gds.log 2>&1

# Whole sign-off of the top, one run at a time
TOP_SIGNOFF_CORES ?= 6
signoff-elara_eom: $(elara_eom_BUILD)/final.gds
	signoff run signoff/elara_eom.toml -j $(TOP_SIGNOFF_CORES) --out $(elara_eom_BUILD)/signoff

# Feed points of the supplies, for the sign-off configuration
$(elara_eom_BUILD)/power_sources.toml: $(elara_eom_BUILD)/placed.def scripts/top_power_sources.py
	$(PYTHON) scripts/top_power_sources.py --def $< --toml $@ --vsrc $(elara_eom_BUILD)/sources

# Static drop estimate at the planned powers
drop-elara_eom: $(elara_eom_BUILD)/power_sources.toml
	BUILD_DIR=$(elara_eom_BUILD) $(call place_and_route,flow/elara_eom/drop.tcl,$(elara_eom_BUILD)/drop.log)

# Layout picture
doc/images/elara_eom_placed.png: $(elara_eom_BUILD)/placed.def flow/elara_eom/picture.tcl
	mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen LANE_LEF=$(elara_eom_LANE)/eom_lane.lef PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_WIDTH=700 \
		openroad -no_splash -no_init -exit flow/elara_eom/picture.tcl > $(elara_eom_BUILD)/picture.log 2>&1

doc/images/elara_eom_routed.png: $(elara_eom_BUILD)/final.def flow/elara_eom/picture.tcl
	mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen LANE_LEF=$(elara_eom_LANE)/eom_lane.lef PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_WIDTH=700 \
		PICTURE_ROUTES=1 openroad -no_splash -no_init -exit flow/elara_eom/picture.tcl > $(elara_eom_BUILD)/picture_routed.log 2>&1

# Floorplan and grid with stub views, before the lane abstract and the top netlist exist
$(elara_eom_STUB)/eom_lane.lef $(elara_eom_STUB)/elara_eom.v: scripts/top_stub_views.py
	$(PYTHON) scripts/top_stub_views.py --out $(elara_eom_STUB)

floorplan-elara_eom-stub: $(elara_eom_STUB)/eom_lane.lef
	mkdir -p $(elara_eom_BUILD)/stub
	TOP_STUB=1 BUILD_DIR=$(elara_eom_BUILD)/stub \
		$(call place_and_route,flow/elara_eom/floorplan.tcl,$(elara_eom_BUILD)/stub/floorplan.log)
