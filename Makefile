# elara-EOM build

# The includes below expand BUILD at once, so it is set first.
BUILD := build
PYTHON ?= python3
LAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

include tools/tools.mk
include tools/sim.mk
include flow/stages.mk
include flow/measure.mk
include flow/elara_eom/elara_eom.mk
include formal/model.mk
include flow/handoff.mk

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
	$(PYTHON) scripts/check_layout.py --block $* --def $< --stage placed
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
FUNCTION_CHECKS_elara_eom ?= lock,design,bench,coverage,mutants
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
	equiv-eom_lane equiv-elara_eom flow-eom_lane flow-elara_eom
CHECKS := $(BUILD)/checks
SCAN_OUTPUTS := scan_out
SCAN_ENABLE := scan_en
eom_lane_STAGES = $(BUILD)/eom_lane/stages
eom_lane_CLOCKS := core_clk rx_clk scan_clk
elara_eom_STAGES = $(elara_eom_BUILD)/stages
elara_eom_CLOCKS := core_clk apb_clk $(addprefix rx_clk,0 1 2 3 4 5 6 7) scan_clk

# Equivalence of each level's final netlist with its RTL, both levels even if one fails
check-equiv:
	@status=0; for level in eom_lane elara_eom; do $(MAKE) --no-print-directory equiv-$$level || status=1; done; exit $$status

equiv-eom_lane: $(BUILD)/eom_lane/final.odb
	@$(call equivalence_inputs,eom_lane,$(CHECKS)/equiv/eom_lane,$(BUILD)/eom_lane/final.v)
	@$(call equivalence,$(CHECKS)/equiv/eom_lane)

equiv-elara_eom: $(elara_eom_BUILD)/final.odb
	@$(call equivalence_inputs,elara_eom,$(CHECKS)/equiv/elara_eom,$(elara_eom_BUILD)/final.v)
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

# Both levels' flows through the ECO: placed reports, and the final slack
# over every scene and the router's violations
.PHONY: check-flow-final
check-flow-final: $(BUILD)/eom_lane/final.odb $(elara_eom_BUILD)/final.odb
	$(PYTHON) scripts/check_flow.py --messages tools/flow_messages.toml --pending signoff/pending --final \
		--level eom_lane=$(BUILD)/eom_lane --level elara_eom=$(elara_eom_BUILD) \
		--lef elara_eom=$(elara_eom_LANE)/eom_lane.lef

# One level's placed reports as they stand, which makes nothing first
flow_lef_elara_eom := --lef elara_eom=$(elara_eom_LANE)/eom_lane.lef
flow-eom_lane flow-elara_eom: flow-%:
	$(PYTHON) scripts/check_flow.py --messages tools/flow_messages.toml --pending signoff/pending \
		--level $*=$(call sim_folder,$*) $(flow_lef_$*)

# Pending list with one row added: $(call stale_pending,ROW,COPY)
stale_pending = mkdir -p $(dir $(2)) && { cat signoff/pending; echo '$(1)'; } > $(2)

# The placed lane with a missing pin, a deleted clock, a tight clock, two
# stray memories and an unpowered buffer; the lane's own placed reports
# under a row for the unconstrained endpoints, which they don't have; and
# the lane's final reports with a setup miss and a routing violation. All
# three runs must fail, and the target fails only when all three did.
check-flow-bad: $(BUILD)/eom_lane/placed.odb
	rm -rf $(CHECKS)/flow_bad && mkdir -p $(CHECKS)/flow_bad
	cp $(BUILD)/eom_lane/floorplan.log $(CHECKS)/flow_bad/
	BUILD_DIR=$(BUILD)/eom_lane FLOW_BAD_DIR=$(CHECKS)/flow_bad \
		$(call place_and_route,tests/cases/flow_bad.tcl,$(CHECKS)/flow_bad/place.log)
	@$(call stale_pending,eom_lane.place.unconstrained  stale row of the bad-input case,$(CHECKS)/flow_bad/pending)
	@caught=0; \
	$(PYTHON) scripts/check_flow.py --messages tools/flow_messages.toml --pending signoff/pending \
		--level flow_bad=$(CHECKS)/flow_bad > $(CHECKS)/flow_bad/faults.txt; status=$$?; cat $(CHECKS)/flow_bad/faults.txt; \
	[ $$status -ne 0 ] && grep -q "^check_flow: FAIL flow_bad " $(CHECKS)/flow_bad/faults.txt && caught=$$((caught + 1)); \
	$(PYTHON) scripts/check_flow.py --messages tools/flow_messages.toml --pending $(CHECKS)/flow_bad/pending \
		--level eom_lane=$(BUILD)/eom_lane > $(CHECKS)/flow_bad/stale.txt; status=$$?; cat $(CHECKS)/flow_bad/stale.txt; \
	[ $$status -ne 0 ] && grep -q "^check_flow: FAIL eom_lane stale pending row: eom_lane.place.unconstrained " \
		$(CHECKS)/flow_bad/stale.txt && caught=$$((caught + 1)); \
	rm -rf $(CHECKS)/flow_bad_final && mkdir -p $(CHECKS)/flow_bad_final/reports; \
	cp -p $(BUILD)/eom_lane/floorplan.log $(BUILD)/eom_lane/place.log $(BUILD)/eom_lane/placed.def $(CHECKS)/flow_bad_final/; \
	cp -p $(BUILD)/eom_lane/reports/placed_* $(BUILD)/eom_lane/reports/final_scenes.txt $(CHECKS)/flow_bad_final/reports/; \
	sed -i 's/^slow_setup_wns_ps .*/slow_setup_wns_ps -12.5/' $(CHECKS)/flow_bad_final/reports/final_scenes.txt; \
	printf 'violation type: Short\n  srcs: net1 net2\n' > $(CHECKS)/flow_bad_final/reports/final_drc.txt; \
	$(PYTHON) scripts/check_flow.py --messages tools/flow_messages.toml --pending signoff/pending --final \
		--level eom_lane=$(CHECKS)/flow_bad_final > $(CHECKS)/flow_bad_final/final.txt; status=$$?; \
	grep "final\|routing" $(CHECKS)/flow_bad_final/final.txt; \
	[ $$status -ne 0 ] && grep -q "^check_flow: FAIL eom_lane final setup slack" $(CHECKS)/flow_bad_final/final.txt && \
		grep -q "^check_flow: FAIL eom_lane routing violations" $(CHECKS)/flow_bad_final/final.txt && caught=$$((caught + 1)); \
	echo "check-flow-bad: $$caught of 3 cases caught"; \
	[ $$caught -ne 3 ]

# Floorplan and scan targets of both placed levels
check-floorplan: $(BUILD)/eom_lane/placed.odb $(elara_eom_BUILD)/placed.odb
	@status=0; \
	$(PYTHON) scripts/check_layout.py --block eom_lane --def $(BUILD)/eom_lane/placed.def --stage placed || status=1; \
	$(PYTHON) scripts/check_layout.py --block elara_eom --def $(elara_eom_BUILD)/placed.def \
		--lef $(elara_eom_LANE)/eom_lane.lef --stage placed || status=1; \
	exit $$status

# The top's placed DEF with pins, macros and cells out of place, and the
# same DEF under a row for its threshold mix, which it meets. Both runs must
# fail, the second on the stale row, and the target fails only when both did.
check-floorplan-bad: $(elara_eom_BUILD)/placed.odb
	mkdir -p $(CHECKS)
	$(PYTHON) tests/cases/bad_top_def.py $(elara_eom_BUILD)/placed.def $(CHECKS)/elara_eom_bad.def
	@$(call stale_pending,elara_eom.layout.slvt_share  stale row of the bad-input case,$(CHECKS)/elara_eom_bad.pending)
	@caught=0; \
	$(PYTHON) scripts/check_layout.py --block elara_eom --def $(CHECKS)/elara_eom_bad.def \
		--lef $(elara_eom_LANE)/eom_lane.lef --stage placed > $(CHECKS)/elara_eom_bad.txt; status=$$?; \
	cat $(CHECKS)/elara_eom_bad.txt; \
	[ $$status -ne 0 ] && grep -q "^check pin_sides: FAIL" $(CHECKS)/elara_eom_bad.txt && caught=$$((caught + 1)); \
	$(PYTHON) scripts/check_layout.py --block elara_eom --def $(CHECKS)/elara_eom_bad.def \
		--lef $(elara_eom_LANE)/eom_lane.lef --stage placed --pending $(CHECKS)/elara_eom_bad.pending \
		> $(CHECKS)/elara_eom_stale.txt; status=$$?; grep "slvt_share" $(CHECKS)/elara_eom_stale.txt; \
	[ $$status -ne 0 ] && grep -q "^check slvt_share: FAIL pending row elara_eom.layout.slvt_share " \
		$(CHECKS)/elara_eom_stale.txt && caught=$$((caught + 1)); \
	echo "check-floorplan-bad: $$caught of 2 cases caught"; \
	[ $$caught -ne 2 ]

# Floorplan and scan targets of both final layouts, both levels even if one
# fails. The per-level targets read the DEF as it stands and make nothing.
.PHONY: check-layout-final check-layout-final-bad layout-final-eom_lane layout-final-elara_eom
layout_lef_elara_eom := --lef $(elara_eom_LANE)/eom_lane.lef
check-layout-final:
	@status=0; for level in eom_lane elara_eom; do $(MAKE) --no-print-directory layout-final-$$level || status=1; done; exit $$status

layout-final-eom_lane layout-final-elara_eom: layout-final-%:
	$(PYTHON) scripts/check_layout.py --block $* --def $(call sim_folder,$*)/final.def $(layout_lef_$*) --stage final

# The lane's final DEF with two links of chain 2 swapped, a buffer of a
# link made an inverter, and its output gate held by scan_en, each of which
# must fail the chain walk. The target fails only when all three did.
LAYOUT_BAD := $(CHECKS)/layout_bad
check-layout-final-bad:
	@mkdir -p $(LAYOUT_BAD); caught=0; \
	for mode in swap invert ungate; do \
		$(PYTHON) tests/cases/break_def_chain.py --report $(BUILD)/eom_lane/scan_chains.txt --chain 2 --mode $$mode \
			$(BUILD)/eom_lane/final.def $(LAYOUT_BAD)/eom_lane_$$mode.def || continue; \
		$(PYTHON) scripts/check_layout.py --block eom_lane --def $(LAYOUT_BAD)/eom_lane_$$mode.def --stage final \
			--pending /dev/null > $(LAYOUT_BAD)/eom_lane_$$mode.txt; status=$$?; \
		grep -e "^check scan_chains:" -e "passed," $(LAYOUT_BAD)/eom_lane_$$mode.txt; \
		[ $$status -ne 0 ] && grep -q "^check scan_chains: FAIL" $(LAYOUT_BAD)/eom_lane_$$mode.txt && caught=$$((caught + 1)); \
	done; \
	echo "check-layout-final-bad: $$caught of 3 broken chains caught"; \
	[ $$caught -ne 3 ]

# Scan shift and reset simulations
# They take the netlists and chain reports of the stage that stitches the
# chains (SIM_STAGE) at both levels, and the top runs with the lane's netlist.
.PHONY: check-scan check-scan-bad check-reset check-reset-bad
SIM := $(BUILD)/checks/sim
SIM_STAGE ?= clocked
sim_folder = $(if $(filter elara_eom,$(1)),$(elara_eom_BUILD),$(BUILD)/$(1))
sim_netlist = $(call sim_folder,$(1))/$(SIM_STAGE).v
sim_chains = $(call sim_folder,$(1))/scan_chains.txt
sim_cells := $(SIM)/models/cells.f
sim_memories := tb/models/fakeram_256x128.v tb/models/fakeram7_256x256.v
sim_clocks_eom_lane := core_clk rx_clk
sim_clocks_elara_eom := core_clk apb_clk $(addprefix rx_clk,0 1 2 3 4 5 6 7)
sim_bad_chain_eom_lane := 2
sim_bad_chain_elara_eom := 41
sim_bad_port_eom_lane := sts_busy
sim_bad_port_elara_eom := apb_pslverr
reset_bench_eom_lane := lane_reset_tb
reset_bench_elara_eom := top_reset_tb
sim_rtl_eom_lane = $(eom_lane_RTL)
sim_rtl_elara_eom = $(call design_files,elara_eom) $(sim_memories)

# Files of a level's netlist run: $(call sim_files,LEVEL,NETLIST)
sim_files = -f $(sim_cells) $(if $(filter elara_eom,$(1)),$(sim_memories) $(call sim_netlist,eom_lane)) $(2)

# Chain table of the shift testbench: $(call scan_table,LEVEL,NETLIST,DIR)
scan_table = mkdir -p $(3) && $(PYTHON) scripts/scan_bench.py --netlist $(2) --top $(1) --report $(call sim_chains,$(1)) \
	$(if $(filter elara_eom,$(1)),--partition-report eom_lane=$(call sim_chains,eom_lane)) \
	--clocks $(sim_clocks_$(1)) --out $(3)/scan_chains.svh

$(sim_cells): scripts/cell_models.py
	$(PYTHON) scripts/cell_models.py --models $(FLOW_HOME)/platforms/asap7/verilog/stdcell --out $(@D)

# Every chain of both levels, both levels even if one fails
check-scan:
	@status=0; for level in eom_lane elara_eom; do $(MAKE) --no-print-directory scan-$$level || status=1; done; exit $$status

scan-%: $(sim_cells)
	@$(call scan_table,$*,$(call sim_netlist,$*),$(SIM)/scan_$*)
	@$(call simulate,scan_shift_tb,$(call sim_files,$*,$(call sim_netlist,$*)) tests/scan/scan_shift_tb.sv,$(SIM)/scan_$*,$(SIM)/scan_$*/sim.log,$(netlist_sim_options))

# Netlist copies with two links of a chain swapped, or one cut, which must fail
check-scan-bad:
	@status=0; for case in eom_lane-swap eom_lane-cut elara_eom-swap elara_eom-cut; do \
		$(MAKE) --no-print-directory scan-bad-$$case || status=1; done; exit $$status

# The stem is the level and the mode, such as eom_lane-swap.
bad_level = $(word 1,$(subst -, ,$(1)))
bad_mode = $(word 2,$(subst -, ,$(1)))
scan-bad-%: $(sim_cells)
	@mkdir -p $(SIM)/scan_bad_$*
	@$(PYTHON) tests/cases/break_chain.py --report $(call sim_chains,$(call bad_level,$*)) \
		--chain $(sim_bad_chain_$(call bad_level,$*)) --mode $(call bad_mode,$*) \
		$(call sim_netlist,$(call bad_level,$*)) $(SIM)/scan_bad_$*/netlist.v
	@$(call scan_table,$(call bad_level,$*),$(SIM)/scan_bad_$*/netlist.v,$(SIM)/scan_bad_$*)
	@$(call simulate_bad,scan_shift_tb,$(call sim_files,$(call bad_level,$*),$(SIM)/scan_bad_$*/netlist.v) \
		tests/scan/scan_shift_tb.sv,$(SIM)/scan_bad_$*,$(SIM)/scan_bad_$*/sim.log,$(netlist_sim_options))

# Control outputs after reset, netlist and RTL of both levels
check-reset:
	@status=0; for level in eom_lane elara_eom; do \
		$(MAKE) --no-print-directory reset-$$level reset-rtl-$$level || status=1; done; exit $$status

# The RTL of both levels alone, which needs no layout
.PHONY: check-reset-rtl
check-reset-rtl:
	@status=0; for level in eom_lane elara_eom; do $(MAKE) --no-print-directory reset-rtl-$$level || status=1; done; exit $$status

reset-rtl-%: $(sim_cells)
	@mkdir -p $(SIM)/reset_rtl_$*
	@$(call simulate,$(reset_bench_$*),-f $(sim_cells) $(sim_rtl_$*) tests/reset/$(reset_bench_$*).sv,tests/reset,$(SIM)/reset_rtl_$*/sim.log)

reset-%: $(sim_cells)
	@mkdir -p $(SIM)/reset_$*
	@$(call simulate,$(reset_bench_$*),$(call sim_files,$*,$(call sim_netlist,$*)) tests/reset/$(reset_bench_$*).sv,tests/reset,$(SIM)/reset_$*/sim.log,$(netlist_sim_options))

# Netlist copies with the register behind a control output left without reset, which must fail
check-reset-bad:
	@status=0; for level in eom_lane elara_eom; do $(MAKE) --no-print-directory reset-bad-$$level || status=1; done; exit $$status

reset-bad-%: $(sim_cells)
	@mkdir -p $(SIM)/reset_bad_$*
	@$(PYTHON) tests/cases/drop_reset.py --port $(sim_bad_port_$*) $(call sim_netlist,$*) $(SIM)/reset_bad_$*/netlist.v
	@$(call simulate_bad,$(reset_bench_$*),$(call sim_files,$*,$(SIM)/reset_bad_$*/netlist.v) tests/reset/$(reset_bench_$*).sv,tests/reset,$(SIM)/reset_bad_$*/sim.log,$(netlist_sim_options))

# Whole sign-off from a clean checkout: both levels to GDS, the command on
# each level in turn (the top's levels check reads the lane's run), then the
# own checks of the final layouts. Each part runs even if one before it
# fails, and the target fails if any did.
.PHONY: signoff
SIGNOFF_OUT := $(BUILD)/signoff
# Extra options for both sign-off runs, such as --record
SIGNOFF_FLAGS ?=
signoff:
	@status=0; \
	$(MAKE) --no-print-directory gds-eom_lane views-eom_lane || exit 1; \
	signoff run signoff/eom_lane.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/eom_lane || status=1; \
	$(MAKE) --no-print-directory gds-elara_eom || exit 1; \
	signoff run signoff/elara_eom.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/elara_eom || status=1; \
	for target in check-scan check-reset measure-eom_lane measure-elara_eom flat-timing; do \
		$(MAKE) --no-print-directory SIM_STAGE=final $$target || status=1; \
	done; \
	exit $$status
