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

# Runs of the top's testbench
# The RTL's clock gate takes its model from the kit's sequential cells.
bench_top := elara_eom_tb
bench_files := tb/models/fakeram_256x128.v tb/models/fakeram7_256x256.v \
	tb/eom_tb_pkg.sv tb/eom_tb_fit.sv tb/eom_tb_bench.sv tb/eom_tb_monitor.sv tb/elara_eom_tb.sv
bench_cells := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# Bench run: $(call bench_run,RTL_FILES,LOG,PLUSARGS)
# A run passes only on exit 0 with a BENCH PASS line and no BENCH FAIL or
# ERROR line.
bench_run = start=$$(date +%s); status=0; \
	timeout $(SIM_TIMEOUT_S) poppy sim -v $(bench_cells) $(1) $(bench_files) --top $(bench_top) --timescale 1ps/1fs \
		--threads $(SIM_THREADS) --build-threads $(SIM_THREADS) $(3) > $(2) 2>&1 || status=$$?; \
	grep -h -e 'mismatches' -e 'crossed tag' -e 'hits counted' -e ' ERROR ' -e '^BENCH' $(2) | tail -16; \
	echo "simulation: $(bench_top) $(3) exit $$status after $$(( $$(date +%s) - start )) s, log $(2)"; \
	[ $$status -eq 0 ] && grep -qx 'BENCH PASS' $(2) && ! grep -q -e 'BENCH FAIL' -e ' ERROR ' $(2)

# Acceptance against the reference model: $(call accept_check,RTL_FILES,DIR)
# The comparison runs after a failed simulation too, and the check fails if
# either fails.
ACCEPT := $(BUILD)/accept
ACCEPT_PLUSARGS ?= +test=accept_long +seed=1
accept_rtl = $(shell $(PYTHON) scripts/design_files.py design.json)
accept_check = rm -rf $(2) && mkdir -p $(2) && failed=0; \
	{ $(call bench_run,$(1),$(2)/sim.log,$(ACCEPT_PLUSARGS) +dump); } || failed=1; \
	$(PYTHON) scripts/accept_compare.py --log $(2)/sim.log $(2)/dump || failed=1; \
	exit $$failed

.PHONY: check-accept check-accept-bad
check-accept:
	@$(call accept_check,$(accept_rtl),$(ACCEPT)/run)

# A copy of the RTL whose elastic buffer loses one word, which must fail
check-accept-bad:
	@rm -rf $(ACCEPT)/bad && mkdir -p $(ACCEPT)/bad && cp -r rtl $(ACCEPT)/bad/ && \
		patch -p1 -s -d $(ACCEPT)/bad < tests/faults/accept_lost_word.patch
	@$(call accept_check,$(addprefix $(ACCEPT)/bad/,$(accept_rtl)),$(ACCEPT)/bad/run)
