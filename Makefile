# elara-EOM build

# The includes below expand BUILD at once, so it is set first.
BUILD := build
PYTHON ?= python3
LAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

include tools/tools.mk
include flow/stages.mk
include flow/measure.mk
include flow/elara_eom/elara_eom.mk
include formal/model.mk

SHELL := bash
.DELETE_ON_ERROR:
.PHONY: FORCE
.SECONDARY:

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

# Continuous integration: the steps that scripts/ci.py runs in order
.PHONY: ci check-function-eom_lane check-function-elara_eom check-early-eom_lane check-early-elara_eom
SIGNOFF_CORES ?= 8
# The lane is tested where it stands, by the top's bench, and the top's
# mutant draw covers the lane's modules too, so the lane's run leaves it out.
FUNCTION_CHECKS_elara_eom ?= lock,design,bench,mutants
FUNCTION_CHECKS_eom_lane ?= lock,design,bench

ci:
	$(PYTHON) scripts/ci.py

check-function-eom_lane check-function-elara_eom: check-function-%:
	signoff run signoff/$*.toml --only $(FUNCTION_CHECKS_$*) -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/$*.function

check-early-eom_lane: $(BUILD)/eom_lane/placed.odb
	signoff run signoff/eom_lane.toml --early $(basename $<).def -j $(SIGNOFF_CORES)

check-early-elara_eom: $(BUILD)/top_flow/placed.odb
	signoff run signoff/elara_eom.toml --early $(basename $<).def -j $(SIGNOFF_CORES)

# Flow checks
# The pattern check-% above takes any other name, so each check has a rule of its own.
# They depend on placed.odb, which the same run writes with the DEF and the
# netlist. A request for the lane's placed.def beside the top's chain, which
# reads the lane's placed.odb, makes make place the lane again.
.PHONY: check-equiv check-equiv-bad check-flow check-flow-bad check-floorplan check-floorplan-bad \
	equiv-eom_lane equiv-elara_eom
CHECKS := $(BUILD)/checks
SCAN_OUTPUTS := scan_out
SCAN_ENABLE := scan_en
eom_lane_STAGES = $(BUILD)/eom_lane/stages
eom_lane_CLOCKS := core_clk rx_clk scan_clk
elara_eom_STAGES = $(elara_eom_BUILD)/stages
elara_eom_CLOCKS := core_clk apb_clk $(addprefix rx_clk,0 1 2 3 4 5 6 7) scan_clk

# Equivalence of each level's placed netlist with its RTL, both levels even if one fails
check-equiv:
	@status=0; for level in eom_lane elara_eom; do $(MAKE) --no-print-directory equiv-$$level || status=1; done; exit $$status

equiv-eom_lane: $(BUILD)/eom_lane/placed.odb
	@$(call equivalence_inputs,eom_lane,$(CHECKS)/equiv/eom_lane,$(BUILD)/eom_lane/placed.v)
	@$(call equivalence,$(CHECKS)/equiv/eom_lane)

equiv-elara_eom: $(elara_eom_BUILD)/placed.odb
	@$(call equivalence_inputs,elara_eom,$(CHECKS)/equiv/elara_eom,$(elara_eom_BUILD)/placed.v)
	@$(call equivalence,$(CHECKS)/equiv/elara_eom)

# The top's netlist with one gate swapped, which must fail
check-equiv-bad: $(elara_eom_BUILD)/placed.odb
	@$(call equivalence_inputs,elara_eom,$(CHECKS)/equiv/elara_eom_bad,$(elara_eom_BUILD)/placed.v)
	$(PYTHON) tests/cases/swap_gate.py $(CHECKS)/equiv/elara_eom_bad/in/netlist.v $(CHECKS)/equiv/elara_eom_bad/in/netlist.v
	@$(call equivalence,$(CHECKS)/equiv/elara_eom_bad)

# Placed reports and logs of both levels against signoff/pending
check-flow: $(BUILD)/eom_lane/placed.odb $(elara_eom_BUILD)/placed.odb
	$(PYTHON) scripts/check_flow.py --messages tools/flow_messages.toml --pending signoff/pending \
		--level eom_lane=$(BUILD)/eom_lane --level elara_eom=$(elara_eom_BUILD) \
		--lef elara_eom=$(elara_eom_LANE)/eom_lane.lef

# The placed lane with a missing pin, a deleted clock, a tight clock, two
# stray memories and an unpowered buffer, which must fail
check-flow-bad: $(BUILD)/eom_lane/placed.odb
	rm -rf $(CHECKS)/flow_bad && mkdir -p $(CHECKS)/flow_bad
	cp $(BUILD)/eom_lane/floorplan.log $(CHECKS)/flow_bad/
	BUILD_DIR=$(BUILD)/eom_lane FLOW_BAD_DIR=$(CHECKS)/flow_bad \
		$(call place_and_route,tests/cases/flow_bad.tcl,$(CHECKS)/flow_bad/place.log)
	$(PYTHON) scripts/check_flow.py --messages tools/flow_messages.toml --pending signoff/pending \
		--level flow_bad=$(CHECKS)/flow_bad

# Floorplan and scan targets of both placed levels
check-floorplan: $(BUILD)/eom_lane/placed.odb $(elara_eom_BUILD)/placed.odb
	@status=0; \
	$(PYTHON) scripts/check_layout.py --block eom_lane --def $(BUILD)/eom_lane/placed.def || status=1; \
	$(PYTHON) scripts/check_layout.py --block elara_eom --def $(elara_eom_BUILD)/placed.def \
		--lef $(elara_eom_LANE)/eom_lane.lef || status=1; \
	exit $$status

# The top's placed DEF with pins, macros and cells out of place, which must fail
check-floorplan-bad: $(elara_eom_BUILD)/placed.odb
	mkdir -p $(CHECKS)
	$(PYTHON) tests/cases/bad_top_def.py $(elara_eom_BUILD)/placed.def $(CHECKS)/elara_eom_bad.def
	$(PYTHON) scripts/check_layout.py --block elara_eom --def $(CHECKS)/elara_eom_bad.def \
		--lef $(elara_eom_LANE)/eom_lane.lef
