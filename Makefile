# elara-EOM build

include tools/tools.mk
include flow/elara_eom/elara_eom.mk
include formal/model.mk

SHELL := bash
.DELETE_ON_ERROR:
.PHONY: FORCE
.SECONDARY:

BUILD := build
PYTHON ?= python3
LAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

# RTL of a block: the files that its design description lists, else all of rtl/
design_files = $(or $(shell $(PYTHON) scripts/design_files.py designs/$(1).json 2>/dev/null),rtl/eom_pkg.sv $(filter-out rtl/eom_pkg.sv,$(wildcard rtl/*.sv)))

# Blocks
eom_lane_RTL = $(call design_files,eom_lane)
eom_lane_PARAMETERS ?=
eom_lane_MACROS :=
eom_lane_UNITS := u_ports_rx u_front u_buffer_write u_buffer_read u_window u_decode u_array u_scanner u_ports_core

# Stage targets
synth-%: $(BUILD)/%/synth.v ;
floorplan-%: $(BUILD)/%/floorplan.odb ;
place-%: $(BUILD)/%/placed.odb ;
check-%: $(BUILD)/%/placed.def
	$(PYTHON) scripts/check_layout.py --block $* --def $<
picture-%: doc/images/%_placed.png ;

# Stamps: a stage's stamp changes only when the content of its inputs does,
# so a stage runs again only then, whatever the files' dates
stamp = mkdir -p $(@D) && { echo '$(1)'; sha256sum $(2); } > $@.new && \
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

flow_library = $(sort $(wildcard flow/lib/*.tcl)) tools/pnr_hooks.tcl

# Synthesis
$(BUILD)/%/synth.stamp: FORCE
	@$(call stamp,$(tool_versions) $($*_PARAMETERS),$($*_RTL) tools/synth.tcl constraints/$*.sdc)

$(BUILD)/%/synth.v: $(BUILD)/%/synth.stamp
	$(call synthesize,$*,$(BUILD)/$*,constraints/$*.sdc,$($*_RTL),$($*_PARAMETERS),$($*_MACROS))

# Floorplan, pins, taps, scan flip-flops and power grid
$(BUILD)/%/floorplan.stamp: $(BUILD)/%/synth.v FORCE
	@$(call stamp,$(tool_versions),$< $(flow_library) constraints/$*.sdc $(addprefix flow/$*/,setup.tcl floorplan.tcl pdn.tcl))

$(BUILD)/%/floorplan.odb $(BUILD)/%/floorplan.def: $(BUILD)/%/floorplan.stamp
	BUILD_DIR=$(BUILD)/$* $(call place_and_route,flow/$*/floorplan.tcl,$(BUILD)/$*/floorplan.log)

# Placement
$(BUILD)/%/placed.stamp: $(BUILD)/%/floorplan.odb FORCE
	@$(call stamp,$(tool_versions),$< $(flow_library) constraints/$*.sdc $(addprefix flow/$*/,setup.tcl place.tcl))

$(BUILD)/%/placed.odb $(BUILD)/%/placed.def: $(BUILD)/%/placed.stamp
	BUILD_DIR=$(BUILD)/$* $(call place_and_route,flow/$*/place.tcl,$(BUILD)/$*/place.log)

# Layout picture
doc/images/%_placed.png: $(BUILD)/%/placed.def scripts/render_layout.py
	$(LAYOUT_PYTHON) scripts/render_layout.py --def $< --out $@ --groups $($*_UNITS)
