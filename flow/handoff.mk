# Hand-off views for chip integration

# Each level's folder holds its final GDS and netlist, the abstract, Liberty
# and SPEF at each corner, and the SDC of each mode. The flows' own outputs
# count by their content alone and are no prerequisites, so that a hand-off
# never builds a layout again. Make the level's GDS, and the lane's views,
# before its hand-off.
HANDOFF := $(BUILD)/handoff
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift
HANDOFF_LEVELS := eom_lane elara_eom

.PHONY: handoff $(addprefix handoff-,$(HANDOFF_LEVELS)) \
	check-handoff $(addprefix check-handoff-,$(HANDOFF_LEVELS)) check-handoff-bad

# Final databases, macro views and supply pin layers of each level
handoff_final_eom_lane := $(BUILD)/eom_lane
handoff_final_elara_eom := $(elara_eom_BUILD)
handoff_lef_eom_lane :=
handoff_lef_elara_eom = $(elara_eom_MACRO_LEF)
handoff_liberty_eom_lane :=
handoff_memory_lef = $(filter-out %/eom_lane.lef,$(elara_eom_MACRO_LEF))
handoff_memory_lib = $(platform_lib)/fakeram_256x128.lib $(platform_lib)/fakeram7_256x256.lib
handoff_liberty_elara_eom = $(handoff_memory_lib) $(elara_eom_LANE)/eom_lane_$(1).lib
handoff_supply_eom_lane := M5
handoff_supply_elara_eom := M7

# Views of a level, by file name
handoff_views = $(1).gds $(1).lef $(1).v $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).lib $(1)_$(corner).spef) \
	$(foreach mode,$(HANDOFF_MODES),$(1)_$(mode).sdc)

# Stop unless a stage's stamp names the current file: $(call handoff_current,FILE,STAMP)
handoff_current = { [ -f $(1) ] || { echo "handoff: no $(1)"; exit 1; }; }; \
	grep -q "^$$(sha256sum < $(1) | cut -c1-64) " $(2) || \
	{ echo "handoff: $(2) was not made from the current $(1), so remake that stage first"; exit 1; }

# Run a step and print its wall time: $(call handoff_timed,NAME,COMMAND)
handoff_timed = echo "handoff: $(1)"; start=$$(date +%s); status=0; $(2) || status=$$?; \
	echo "handoff: $(1) $$( [ $$status = 0 ] && echo done || echo "FAILED ($$status)") in $$(( $$(date +%s) - start )) s"; \
	exit $$status

# Environment of a level's sessions: $(call handoff_env,LEVEL)
handoff_env = HANDOFF_LEVEL=$(1) HANDOFF_DB=$(handoff_final_$(1))/final.odb HANDOFF_LEF='$(handoff_lef_$(1))' \
	$(foreach corner,$(HANDOFF_CORNERS),HANDOFF_LIBERTY_$(corner)='$(call handoff_liberty_$(1),$(corner))')

handoff: $(addprefix handoff-,$(HANDOFF_LEVELS))

# Build one step at a time, since every session takes THREADS of its own
.NOTPARALLEL: handoff $(addprefix handoff-,$(HANDOFF_LEVELS)) \
	$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(level)/$(level)_$(mode).sdc)) \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/elara_eom/elara_eom_$(corner).lib)

# Steps of each level
define handoff_level
handoff-$(1): $(addprefix $(HANDOFF)/$(1)/,$(call handoff_views,$(1)))
	@echo "handoff: $(1) complete, $$(words $$^) views in $(HANDOFF)/$(1)"

$(HANDOFF)/$(1)/sessions.stamp: FORCE
	@$$(call stamp,$$(tool_versions),$(handoff_final_$(1))/final.odb constraints/$(1).sdc \
		$$(filter-out %/readback.tcl,$$(sort $$(wildcard flow/handoff/*.tcl))) scripts/merge_views.py $(handoff_lef_$(1)) \
		$$(sort $$(foreach corner,$(HANDOFF_CORNERS),$$(call handoff_liberty_$(1),$$(corner)))))

$(HANDOFF)/$(1)/$(1).gds: $(HANDOFF)/$(1)/copies.stamp
	@$$(call handoff_timed,$$@,cp $(handoff_final_$(1))/final.gds $$@)

$(HANDOFF)/$(1)/$(1).v: $(HANDOFF)/$(1)/copies.stamp
	@$$(call handoff_timed,$$@,cp $(handoff_final_$(1))/final.v $$@)

# Parasitics at each corner, each in a session of its own
$(HANDOFF)/$(1)/$(1)_%.spef: $(HANDOFF)/$(1)/sessions.stamp
	@mkdir -p $(HANDOFF)/$(1)/logs
	@$$(call handoff_timed,$$@,$(call handoff_env,$(1)) HANDOFF_CORNER=$$* HANDOFF_SPEF=$$@ \
		$$(call place_and_route,flow/handoff/parasitics.tcl,$(HANDOFF)/$(1)/logs/spef_$$*.log))

# Constraints of each mode as the timer writes them, with every corner loaded
$(HANDOFF)/$(1)/$(1)_%.sdc: $(HANDOFF)/$(1)/sessions.stamp $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(1)_$(corner).spef)
	@mkdir -p $(HANDOFF)/$(1)/logs
	@$$(call handoff_timed,$$@,$(call handoff_env,$(1)) HANDOFF_MODE=$$* HANDOFF_SDC=$$@ \
		$(foreach corner,$(HANDOFF_CORNERS),HANDOFF_SPEF_$(corner)=$(HANDOFF)/$(1)/$(1)_$(corner).spef) \
		$$(call place_and_route,flow/handoff/constraints.tcl,$(HANDOFF)/$(1)/logs/sdc_$$*.log))
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(level))))

# Lane: the abstract and the merged timing views of its views stage
handoff_copies_eom_lane = $(addprefix $(BUILD)/eom_lane/,final.gds final.v views/abstract.lef \
	$(addprefix views/,$(addsuffix .lib,$(HANDOFF_CORNERS))))

$(HANDOFF)/eom_lane/copies.stamp: FORCE
	@$(call handoff_current,$(BUILD)/eom_lane/final.def,$(BUILD)/eom_lane/gds.stamp)
	@$(call handoff_current,$(BUILD)/eom_lane/final.odb,$(BUILD)/eom_lane/views.stamp)
	@$(call stamp,hand-off copies,$(handoff_copies_eom_lane))

$(HANDOFF)/eom_lane/eom_lane.lef: $(HANDOFF)/eom_lane/copies.stamp
	@$(call handoff_timed,$@,cp $(BUILD)/eom_lane/views/abstract.lef $@)

$(HANDOFF)/eom_lane/eom_lane_%.lib: $(HANDOFF)/eom_lane/copies.stamp
	@$(call handoff_timed,$@,cp $(BUILD)/eom_lane/views/$*.lib $@)

# Top: timing views at each corner and mode, each in a session of its own,
# and the abstract, which the slow func session writes. The shift view's
# scan clock arcs join the func view, so that one view serves both modes.
handoff_copies_elara_eom = $(addprefix $(elara_eom_BUILD)/,final.gds final.v)
handoff_top := $(HANDOFF)/elara_eom

$(handoff_top)/copies.stamp: FORCE
	@$(call handoff_current,$(elara_eom_BUILD)/final.def,$(elara_eom_BUILD)/gds.stamp)
	@$(call stamp,hand-off copies,$(handoff_copies_elara_eom))

define handoff_top_view
$(handoff_top)/modes/$(1)_$(2).lib $(3)&: $(handoff_top)/sessions.stamp $(handoff_top)/elara_eom_$(1).spef
	@mkdir -p $(handoff_top)/modes $(handoff_top)/logs
	@$$(call handoff_timed,$(handoff_top)/modes/$(1)_$(2).lib,$(call handoff_env,elara_eom) \
		HANDOFF_CORNER=$(1) HANDOFF_MODE=$(2) HANDOFF_SPEF=$(handoff_top)/elara_eom_$(1).spef \
		HANDOFF_VIEWS=$(handoff_top)/modes HANDOFF_ABSTRACT=$(3) \
		$$(call place_and_route,flow/handoff/views.tcl,$(handoff_top)/logs/view_$(1)_$(2).log))
endef
$(eval $(call handoff_top_view,slow,func,$(handoff_top)/elara_eom.lef))
$(foreach corner,typical fast,$(eval $(call handoff_top_view,$(corner),func)))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_top_view,$(corner),shift)))

$(handoff_top)/elara_eom_%.lib: $(handoff_top)/modes/%_func.lib $(handoff_top)/modes/%_shift.lib scripts/merge_views.py
	@$(call handoff_timed,$@,$(PYTHON) scripts/merge_views.py --base $(word 1,$^) --extra $(word 2,$^) \
		--clock scan_clk --library elara_eom_$* --out $@)

# Read-back of a level's hand-off: $(call handoff_check,LEVEL,FOLDER,WORK)
# The top links against the lane's hand-off, as integration does, and the
# lane views that the top was built with must equal it.
handoff_check = $(LAYOUT_PYTHON) scripts/check_handoff.py --level $(1) --dir $(2) --work $(3) \
	--def $(handoff_final_$(1))/final.def --supply-layer $(handoff_supply_$(1)) \
	$(if $(filter elara_eom,$(1)),--macro-lef $(handoff_memory_lef) $(HANDOFF)/eom_lane/eom_lane.lef \
		--macro-liberty $(handoff_memory_lib) '$(HANDOFF)/eom_lane/eom_lane_{corner}.lib' \
		--built-with $(HANDOFF)/eom_lane/eom_lane.lef=$(elara_eom_LANE)/eom_lane.lef \
		$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/eom_lane/eom_lane_$(corner).lib=$(elara_eom_LANE)/eom_lane_$(corner).lib)) \
	--timer '$(call place_and_route,{script},{log})'

# Read-back of both levels as they stand, both even if one fails
check-handoff:
	@status=0; for level in $(HANDOFF_LEVELS); do \
		$(MAKE) --no-print-directory check-handoff-$$level || status=1; done; exit $$status

$(addprefix check-handoff-,$(HANDOFF_LEVELS)): check-handoff-%:
	@$(call handoff_check,$*,$(HANDOFF)/$*,$(HANDOFF)/check/$*)

# The lane's hand-off with its typical Liberty cut short, which must fail
check-handoff-bad:
	@rm -rf $(HANDOFF)/bad && mkdir -p $(HANDOFF)/bad/eom_lane
	@cp $(addprefix $(HANDOFF)/eom_lane/,$(call handoff_views,eom_lane)) $(HANDOFF)/bad/eom_lane/
	@$(PYTHON) tests/faults/handoff_cut_view.py $(HANDOFF)/bad/eom_lane/eom_lane_typical.lib
	@$(call handoff_check,eom_lane,$(HANDOFF)/bad/eom_lane,$(HANDOFF)/bad/check)
