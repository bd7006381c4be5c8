# Own measurements of the finished levels

# The measurements read each level's sign-off outputs. With MEASURE_FROM set
# to placed, clocked, routed or final they read that stage of the flow
# instead, and make its parasitics here. A rule waits for a stage's database
# or a sign-off run's report.json, and reads the files beside it by name,
# because the stages' pattern rules would also take the sign-off folders'
# final.def and final.v for a stage of theirs. The lane's abstract, which
# the top's layout reads, is taken as it stands, so that no measurement
# writes new views. This file is read before the top's own, so the top's
# folder is named in full.
MEASURE_FROM ?= signoff
MEASURE := $(BUILD)/measure/$(MEASURE_FROM)
MEASURE_CORNERS := SS FF
MEASURE_MODES := func shift
measure_stages := placed clocked routed final
measure_signoff := $(BUILD)/signoff
measure_top_build := $(BUILD)/top_flow
measure_lane_lef := $(measure_top_build)/lane/eom_lane.lef
measure_typical_lib := $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib
measure_views := flow/measure/views.tcl flow/measure/clocks.tcl

# Inputs of a stage: what a rule waits for, layouts, netlists and the
# parasitics of one corner
measure_lane_done = $(if $(filter signoff,$(1)),$(measure_signoff)/eom_lane/report.json,$(BUILD)/eom_lane/$(1).odb)
measure_top_done = $(if $(filter signoff,$(1)),$(measure_signoff)/elara_eom/report.json,$(measure_top_build)/$(1).odb)
measure_lane_def = $(if $(filter signoff,$(1)),$(measure_signoff)/eom_lane/layout/final.def,$(BUILD)/eom_lane/$(1).def)
measure_top_def = $(if $(filter signoff,$(1)),$(measure_signoff)/elara_eom/layout/final.def,$(measure_top_build)/$(1).def)
measure_lane_netlist = $(if $(filter signoff,$(1)),$(measure_signoff)/eom_lane/layout/final.v,$(BUILD)/eom_lane/$(1).v)
measure_top_netlist = $(if $(filter signoff,$(1)),$(measure_signoff)/elara_eom/layout/final.v,$(measure_top_build)/$(1).v)
measure_lane_spef = $(if $(filter signoff,$(1)),$(measure_signoff)/eom_lane/parasitics/$(2).spef,$(BUILD)/measure/$(1)/eom_lane_$(2).spef)
measure_top_spef = $(if $(filter signoff,$(1)),$(measure_signoff)/elara_eom/parasitics/$(2).spef,$(BUILD)/measure/$(1)/elara_eom_$(2).spef)
measure_lane_spef_done = $(if $(filter signoff,$(1)),$(call measure_lane_done,$(1)),$(call measure_lane_spef,$(1),$(2)))
measure_top_spef_done = $(if $(filter signoff,$(1)),$(call measure_top_done,$(1)),$(call measure_top_spef,$(1),$(2)))
measure_tree = $(if $(filter placed,$(1)),0,1)

# Parasitics of a stage of the flow
define measure_parasitics
$(BUILD)/measure/$(1)/eom_lane_%.spef: $(BUILD)/eom_lane/$(1).odb flow/measure/parasitics.tcl flow/measure/views.tcl
	mkdir -p $$(@D)
	MEASURE_CORNER=$$* MEASURE_DB=$$< MEASURE_SPEF=$$@ \
		$$(call place_and_route,flow/measure/parasitics.tcl,$$(basename $$@).log)

$(BUILD)/measure/$(1)/elara_eom_%.spef: $(measure_top_build)/$(1).odb flow/measure/parasitics.tcl flow/measure/views.tcl
	mkdir -p $$(@D)
	MEASURE_CORNER=$$* MEASURE_DB=$$< MEASURE_LANE_LEF=$(measure_lane_lef) MEASURE_SPEF=$$@ \
		$$(call place_and_route,flow/measure/parasitics.tcl,$$(basename $$@).log)
endef
$(foreach stage,$(measure_stages),$(eval $(call measure_parasitics,$(stage))))

# Sessions of a stage, one corner each: the lane alone, and the flat top in
# each mode. The top's copies name the lanes u_lane_0 to u_lane_7.
define measure_sessions
$(BUILD)/measure/$(1)/lane_%.tsv: $(call measure_lane_done,$(1)) $(call measure_lane_spef_done,$(1),%) \
		flow/measure/lane.tcl $(measure_views) constraints/eom_lane.sdc
	mkdir -p $$(@D)
	MEASURE_CORNER=$$* MEASURE_LANE_NETLIST=$(call measure_lane_netlist,$(1)) \
		MEASURE_LANE_SPEF=$$(call measure_lane_spef,$(1),$$*) MEASURE_TREE=$(call measure_tree,$(1)) MEASURE_TABLE=$$@ \
		$$(call place_and_route,flow/measure/lane.tcl,$$(basename $$@).log)

$(BUILD)/measure/$(1)/flat/elara_eom.v: $(call measure_top_done,$(1)) scripts/measure_rename.py
	mkdir -p $$(@D)
	$$(PYTHON) scripts/measure_rename.py $(call measure_top_netlist,$(1)) $$@

$(BUILD)/measure/$(1)/flat/elara_eom_%.spef: $(call measure_top_spef_done,$(1),%) scripts/measure_rename.py
	mkdir -p $$(@D)
	$$(PYTHON) scripts/measure_rename.py $$(call measure_top_spef,$(1),$$*) $$@

$(BUILD)/measure/$(1)/flat_%.tsv: $(BUILD)/measure/$(1)/flat/elara_eom.v $(call measure_lane_done,$(1)) \
		$(foreach corner,$(MEASURE_CORNERS),$(BUILD)/measure/$(1)/flat/elara_eom_$(corner).spef \
			$(call measure_lane_spef_done,$(1),$(corner))) \
		flow/measure/flat.tcl $(measure_views) constraints/elara_eom.sdc constraints/eom_lane.sdc
	SIGNOFF_MODE=$$(firstword $$(subst _, ,$$*)) MEASURE_CORNER=$$(lastword $$(subst _, ,$$*)) \
		MEASURE_TOP_NETLIST=$$< MEASURE_TOP_SPEF=$$(@D)/flat/elara_eom_$$(lastword $$(subst _, ,$$*)).spef \
		MEASURE_LANE_NETLIST=$(call measure_lane_netlist,$(1)) \
		MEASURE_LANE_SPEF=$$(call measure_lane_spef,$(1),$$(lastword $$(subst _, ,$$*))) \
		MEASURE_TREE=$(call measure_tree,$(1)) MEASURE_TABLE=$$@ \
		$$(call place_and_route,flow/measure/flat.tcl,$$(basename $$@).log)
endef
$(foreach stage,$(measure_stages) signoff,$(eval $(call measure_sessions,$(stage))))

.PHONY: measure-eom_lane measure-elara_eom flat-timing measure-bad

# Utilization, threshold mix, clock trees and Gray pointers of the lane
measure-eom_lane: $(call measure_lane_done,$(MEASURE_FROM)) $(foreach corner,$(MEASURE_CORNERS),$(MEASURE)/lane_$(corner).tsv)
	@status=0; \
	$(PYTHON) scripts/measure_layout.py --level eom_lane --def $(call measure_lane_def,$(MEASURE_FROM)) \
		--stage $(MEASURE_FROM) || status=1; \
	$(PYTHON) scripts/measure_clocks.py $(addprefix --lane ,$(filter %.tsv,$^)) --stage $(MEASURE_FROM) || status=1; \
	exit $$status

# Channels, threshold mix and clock trees of the top, flat, and the drop of
# both levels, which only the sign-off outputs give
measure-elara_eom: $(call measure_top_done,$(MEASURE_FROM)) \
		$(foreach corner,$(MEASURE_CORNERS),$(MEASURE)/flat_func_$(corner).tsv)
	@status=0; \
	$(PYTHON) scripts/measure_layout.py --level elara_eom --def $(call measure_top_def,$(MEASURE_FROM)) \
		--lef $(measure_lane_lef) --stage $(MEASURE_FROM) || status=1; \
	$(PYTHON) scripts/measure_clocks.py $(addprefix --flat ,$(filter %.tsv,$^)) --stage $(MEASURE_FROM) || status=1; \
	$(PYTHON) scripts/measure_ir.py --lane-report $(measure_signoff)/eom_lane/report.json \
		--top-report $(measure_signoff)/elara_eom/report.json --top-ir $(measure_signoff)/elara_eom/ir \
		--liberty $(measure_typical_lib) || status=1; \
	exit $$status

# Slack of the flat top in both modes at both corners, and the reference of
# each port budget, against the interface timing table
flat-timing: $(foreach mode,$(MEASURE_MODES),$(foreach corner,$(MEASURE_CORNERS),$(MEASURE)/flat_$(mode)_$(corner).tsv))
	$(PYTHON) scripts/measure_flat.py $(addprefix --table ,$^) --stage $(MEASURE_FROM) \
		--modes $(MEASURE_MODES) --corners $(MEASURE_CORNERS)

# Bad inputs, planted in the placed stage, which the flow builds first
MEASURE_BAD := $(BUILD)/measure/bad
measure_base := $(BUILD)/measure/placed
measure_gray_pin := u_write_pointer_sync.u_sync.stage[0][2]$$_DFF_P_:D

$(MEASURE_BAD)/elara_eom_moved.def: $(measure_top_build)/placed.def tests/measure/move_lane.py
	mkdir -p $(@D)
	$(PYTHON) tests/measure/move_lane.py $< $@ --lane 3 --east-um 30

$(MEASURE_BAD)/eom_lane_gray_SS.spef: $(measure_base)/eom_lane_SS.spef tests/measure/long_net.py
	mkdir -p $(@D)
	$(PYTHON) tests/measure/long_net.py $< $@ --pin '$(measure_gray_pin)' --scale 60

$(MEASURE_BAD)/eom_lane_spill_SS.spef: $(measure_base)/eom_lane_SS.spef tests/measure/long_net.py
	mkdir -p $(@D)
	$(PYTHON) tests/measure/long_net.py $< $@ --pin spill_valid --scale 60

$(MEASURE_BAD)/lane_gray_SS.tsv: $(BUILD)/eom_lane/placed.odb $(MEASURE_BAD)/eom_lane_gray_SS.spef \
		flow/measure/lane.tcl $(measure_views) constraints/eom_lane.sdc
	MEASURE_CORNER=SS MEASURE_LANE_NETLIST=$(BUILD)/eom_lane/placed.v MEASURE_LANE_SPEF=$(word 2,$^) \
		MEASURE_TREE=0 MEASURE_TABLE=$@ \
		$(call place_and_route,flow/measure/lane.tcl,$(basename $@).log)

$(MEASURE_BAD)/flat_func_SS.tsv: $(measure_base)/flat/elara_eom.v $(measure_base)/flat/elara_eom_SS.spef \
		$(BUILD)/eom_lane/placed.odb $(MEASURE_BAD)/eom_lane_spill_SS.spef \
		flow/measure/flat.tcl $(measure_views) constraints/elara_eom.sdc constraints/eom_lane.sdc
	SIGNOFF_MODE=func MEASURE_CORNER=SS MEASURE_TOP_NETLIST=$< MEASURE_TOP_SPEF=$(word 2,$^) \
		MEASURE_LANE_NETLIST=$(BUILD)/eom_lane/placed.v MEASURE_LANE_SPEF=$(word 4,$^) MEASURE_TREE=0 MEASURE_TABLE=$@ \
		$(call place_and_route,flow/measure/flat.tcl,$(basename $@).log)

$(MEASURE_BAD)/signoff/elara_eom/report.json: tests/measure/ir_outputs.py
	$(PYTHON) tests/measure/ir_outputs.py $(MEASURE_BAD)/signoff --top-pct 2.7 2.1

# Each measurement on its bad input, which must fail: a lane moved 30 um
# east, one Gray bit's net and the lane's spill_valid net made 60 times as
# long, and a top that drops 2.7% at lane 5. The pending list holds no row
# of a planted fault, and one row of a target that each bad input still
# meets, which must fail as stale. The target fails only when every planted
# fault and every stale row was caught. Where the bad inputs can't be made it
# passes, so that the bad-input step reports it.
.PHONY: measure-bad-inputs
measure-bad-inputs: $(MEASURE_BAD)/elara_eom_moved.def $(MEASURE_BAD)/lane_gray_SS.tsv \
	$(MEASURE_BAD)/flat_func_SS.tsv $(MEASURE_BAD)/signoff/elara_eom/report.json ;

measure_stale_rows := elara_eom.measure.slvt_share eom_lane.measure.read_gray_skew \
	elara_eom.measure.boundary_hold elara_eom.measure.ir_drop_VSS
measure_stale = grep -q "^FAIL $(1): .*pending row $(1) is no longer needed" $(2)

measure-bad:
	@if ! $(MAKE) --no-print-directory measure-bad-inputs; then \
		echo "measure-bad: the bad inputs could not be made, so no planted fault was checked"; exit 0; fi; \
	for row in $(measure_stale_rows); do echo "$$row  stale row of the bad-input case"; done > $(MEASURE_BAD)/stale.pending; \
	caught=0; stale=0; \
	$(PYTHON) scripts/measure_layout.py --level elara_eom --def $(MEASURE_BAD)/elara_eom_moved.def --lef $(measure_lane_lef) \
		--stage "placed, lane 3 moved" --pending $(MEASURE_BAD)/stale.pending > $(MEASURE_BAD)/layout.txt; status=$$?; \
	cat $(MEASURE_BAD)/layout.txt; \
	[ $$status -ne 0 ] && grep -q "^FAIL elara_eom.measure.lane_channels" $(MEASURE_BAD)/layout.txt && caught=$$((caught + 1)); \
	[ $$status -ne 0 ] && $(call measure_stale,elara_eom.measure.slvt_share,$(MEASURE_BAD)/layout.txt) && stale=$$((stale + 1)); \
	$(PYTHON) scripts/measure_clocks.py --lane $(MEASURE_BAD)/lane_gray_SS.tsv --stage "placed, long Gray bit" \
		--pending $(MEASURE_BAD)/stale.pending > $(MEASURE_BAD)/clocks.txt; status=$$?; cat $(MEASURE_BAD)/clocks.txt; \
	[ $$status -ne 0 ] && grep -q "^FAIL eom_lane.measure.write_gray_skew" $(MEASURE_BAD)/clocks.txt && caught=$$((caught + 1)); \
	[ $$status -ne 0 ] && $(call measure_stale,eom_lane.measure.read_gray_skew,$(MEASURE_BAD)/clocks.txt) && stale=$$((stale + 1)); \
	$(PYTHON) scripts/measure_flat.py --table $(MEASURE_BAD)/flat_func_SS.tsv --stage "placed, long spill_valid" \
		--pending $(MEASURE_BAD)/stale.pending > $(MEASURE_BAD)/flat.txt; status=$$?; cat $(MEASURE_BAD)/flat.txt; \
	[ $$status -ne 0 ] && grep -q "^FAIL elara_eom.measure.boundary_setup: .*spill_valid" $(MEASURE_BAD)/flat.txt && caught=$$((caught + 1)); \
	[ $$status -ne 0 ] && $(call measure_stale,elara_eom.measure.boundary_hold,$(MEASURE_BAD)/flat.txt) && stale=$$((stale + 1)); \
	$(PYTHON) scripts/measure_ir.py --lane-report $(MEASURE_BAD)/signoff/eom_lane/report.json \
		--top-report $(MEASURE_BAD)/signoff/elara_eom/report.json --top-ir $(MEASURE_BAD)/signoff/elara_eom/ir \
		--liberty $(measure_typical_lib) --pending $(MEASURE_BAD)/stale.pending > $(MEASURE_BAD)/ir.txt; status=$$?; \
	cat $(MEASURE_BAD)/ir.txt; \
	[ $$status -ne 0 ] && grep -q "^FAIL elara_eom.measure.ir_drop_VDD" $(MEASURE_BAD)/ir.txt && caught=$$((caught + 1)); \
	[ $$status -ne 0 ] && $(call measure_stale,elara_eom.measure.ir_drop_VSS,$(MEASURE_BAD)/ir.txt) && stale=$$((stale + 1)); \
	echo "measure-bad: $$caught of 4 planted faults and $$stale of 4 stale rows caught"; \
	[ $$caught -ne 4 ] || [ $$stale -ne 4 ]
