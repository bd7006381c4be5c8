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
