# Tool command lines

THREADS ?= 4

# Versions, part of every stage's stamp
tool_versions := $(shell gatesyn --version 2>/dev/null) $(shell laypnr --version 2>/dev/null | head -1)

# Synthesis: $(call synthesize,TOP,DIR,SDC,FILES,PARAMETERS,MACRO_LIBERTY)
synthesize = gatesyn --run-record $(2)/synth.run.json tools/synth.tcl \
	top $(1) out $(2) sdc $(3) files "$(4)" params "$(5)" macros "$(6)" threads $(THREADS) \
	> $(2)/synth.log 2>&1

# Place and route: $(call place_and_route,SCRIPT,LOG)
place_and_route = FLOW_HOOKS=tools/pnr_hooks.tcl laypnr -threads $(THREADS) -no_splash -exit $(1) > $(2) 2>&1

# Slow-corner cell libraries, as synthesis reads them
cell_liberty := $(foreach vt,RVT LVT SLVT,$(addprefix $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_, \
	SEQ_$(vt)_SS_nldm_220123.lib INVBUF_$(vt)_SS_nldm_220122.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
	AO_$(vt)_SS_nldm_211120.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz))

# Equivalence inputs: $(call equivalence_inputs,LEVEL,DIR,NETLIST)
# The level's variables give its RTL, parameters, macro Liberty, clocks and
# synthesis stages. The checker refuses inputs in its working folder, so they
# go one folder below DIR. The scan outputs leave both sides, since the chains
# are not part of the RTL.
EQUIV_BUDGET_S ?= 600
equivalence_inputs = rm -rf $(2) && mkdir -p $(2)/in && \
	echo "equivalence $(1): reference of the RTL" && \
	gatesyn ref --top $(1) $(addprefix --lib ,$(cell_liberty) $($(1)_MACROS)) \
		$(addprefix --remove-port ,$(SCAN_OUTPUTS)) $(addprefix -G ,$($(1)_PARAMETERS)) \
		--findings $(2)/in/reference.findings --threads $(THREADS) -o $(2)/in/reference.v $($(1)_RTL) \
		> $(2)/reference.log 2>&1 && \
	$(PYTHON) scripts/drop_ports.py --top $(1) $(addprefix --port ,$(SCAN_OUTPUTS)) $(3) $(2)/in/netlist.v && \
	cp -r $($(1)_STAGES) $(2)/in/stages && \
	$(PYTHON) scripts/equiv_job.py --template tools/equiv_job.yaml --top $(1) \
		--liberty $(cell_liberty) $($(1)_MACROS) --clocks $($(1)_CLOCKS) --hold $(SCAN_ENABLE) \
		--budget $(EQUIV_BUDGET_S) --threads $(THREADS) --out $(2)/job.yaml

# Equivalence check in DIR: $(call equivalence,DIR)
# It runs in the real folder, since the checker refuses a path through a link
# (build/ is one). Exit 0 alone passes: 1 is a difference, 2 no answer.
equivalence = cd "$$(realpath $(1))" && { \
	echo "equivalence: checking in $(1), at most $(EQUIV_BUDGET_S) s"; \
	start=$$(date +%s); status=0; eqcheck --config job.yaml > run.log 2>&1 || status=$$?; \
	grep -h "Verdict" run.log || tail -5 run.log; \
	echo "equivalence: exit $$status after $$(( $$(date +%s) - start )) s"; exit $$status; }
