# Simulator command lines

SIM_THREADS ?= $(THREADS)
SIM_TIMEOUT_S ?= 900

# Netlists run from X with zero delays: no path delays and no timing checks
netlist_sim_options := -nospecify

# Simulation: $(call simulate,TOP,FILES,INCLUDE_DIRS,LOG,OPTIONS)
# FILES may hold -f lists. A run passes only on exit 0 with the testbench's
# PASS line: a crash, a time-out or a missing line fails.
simulate = start=$$(date +%s); status=0; \
	timeout $(SIM_TIMEOUT_S) poppy sim $(2) $(addprefix +incdir+,$(3)) --top $(1) $(5) --threads $(SIM_THREADS) \
		> $(4) 2>&1 || status=$$?; \
	grep -h -e ': PASS' -e ': FAIL' -e '^ERROR' $(4); \
	echo "simulation: $(1) exit $$status after $$(( $$(date +%s) - start )) s, log $(4)"; \
	[ $$status -eq 0 ] && grep -q ': PASS' $(4)

# Simulation of a bad input: $(call simulate_bad,TOP,FILES,INCLUDE_DIRS,LOG,OPTIONS)
# It passes only where the testbench itself reports the failure, so a run
# that stops for another reason is not taken for a catch.
simulate_bad = if { $(call simulate,$(1),$(2),$(3),$(4),$(5)); }; then \
		echo "simulation: $(1) passed a bad input"; exit 1; fi; \
	grep -q ': FAIL' $(4) && echo "simulation: $(1) failed the bad input, as it must"
